include = "signoff/ebro_xpe_1100.limits.toml"
name = "ebro_xpe_rev13"
design = "build/rev13/design.json"
# the exception audit traces each of about 1,500 ports one by one on the extracted design, as for 1.0
patience = 20
related_clocks = [["cfg_clk", "core_clk"]]

# revision 1.3 laid out with spare cells in the grade's flow
[files]
synth = "build/rev13/root/build/flow/synth/ebro_xpe.v"
def = "build/rev13/root/build/flow/final/ebro_xpe.def"
gds = "build/rev13/root/build/flow/final/ebro_xpe.gds"

# the grade's constraints, periods and setup uncertainties, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "909", core_setup_uncertainty = "27.3", cfg_period = "1818", cfg_setup_uncertainty = "54.6", nand_period = "2500", nand_setup_uncertainty = "75" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { scan_period = "10000", scan_setup_uncertainty = "300" }

[[macro]]
name = "fakeram_256x128"
model = ["build/rev13/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/rev13/src/tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# ports that switch get the buffer manager's and scheduler's typical driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports in shift, 20% of the scan clock period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.*"]
reason = "Gray-coded FIFO pointers between core_clk and nand_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "nand_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous outside the block and enter through two-register synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_nand_reset_sync.stage2"]
reason = "each side of the egress FIFO is also reset by the other side's reset, brought over by a two-register synchronizer"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "sched_status_data[10]", "sched_status_data[11]", "sched_status_data[12]", "sched_status_data[13]", "sched_status_data[14]", "sched_status_data[15]", "sched_status_data[16]", "sched_status_data[17]", "sched_status_data[18]"]
reason = "every AXI4-Lite access answers OKAY, and status record bits 18:10 are reserved and always 0"

[[allow]]
what = "unread_input"
names = [
    "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wdata[2]", "csr_wdata[3]",
    "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]",
    "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
    "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
    "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
    "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb", "sched_cmd_data[0]",
    "sched_cmd_data[1]", "sched_cmd_data[2]", "sched_cmd_data[3]", "sched_cmd_data[4]",
    "sched_cmd_data[5]", "sched_cmd_data[6]", "sched_cmd_data[7]", "sched_cmd_data[8]",
    "sched_cmd_data[9]", "sched_cmd_data[10]", "sched_cmd_data[11]", "sched_cmd_data[12]",
    "sched_cmd_data[13]", "sched_cmd_data[14]", "sched_cmd_data[15]", "sched_cmd_data[16]",
    "sched_cmd_data[17]", "sched_cmd_data[18]", "sched_cmd_data[19]", "sched_cmd_data[20]",
    "sched_cmd_data[21]", "sched_cmd_data[22]", "sched_cmd_data[23]", "sched_cmd_data[24]",
    "sched_cmd_data[25]", "sched_cmd_data[26]", "sched_cmd_data[27]", "sched_cmd_data[28]",
    "sched_cmd_data[29]", "sched_cmd_data[30]", "sched_cmd_data[31]", "sched_cmd_data[32]",
    "sched_cmd_data[33]", "sched_cmd_data[34]", "sched_cmd_data[35]", "sched_cmd_data[36]",
]
reason = "registers are whole words, only bits 1:0 of a write are defined, and command bits 36:0 are reserved"

# a park that may cut a last page, as in revision 1.2, must fail the bench
[[fault]]
patch = "tests/cases/park_cuts_last_page.patch"
fails = "bench"
