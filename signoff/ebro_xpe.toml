include = "signoff/ebro_xpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ebro_xpe.v"
def = "build/flow/final/ebro_xpe.def"
gds = "build/flow/final/ebro_xpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.*"]
reason = "Gray-coded FIFO pointers between core_clk and nand_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "nand_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous outside the block and enter through two-register synchronizers"
