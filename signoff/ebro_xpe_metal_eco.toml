include = "signoff/ebro_xpe_1100.limits.toml"
name = "ebro_xpe_metal_eco"
design = "build/rev12/design.json"
# the exception audit traces each of about 1,500 ports one by one on the extracted design, as for 1.0
patience = 20
related_clocks = [["cfg_clk", "core_clk"]]

# revision 1.2 as a metal-only ECO on the routed database of the spare-cell base
[files]
synth = "build/rev12/synth/ebro_xpe.v"
def = "build/metal_eco/final/ebro_xpe.def"
gds = "build/metal_eco/final/ebro_xpe.gds"

# the constraints of 1.0 with the grade's periods and setup uncertainties, in ps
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
model = ["build/rev12/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/rev12/src/tb/models/fakeregfile_64x64.v"]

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

# a hold term one count off in the patched copy, so that 0xFFFF wraps, must fail the bench
[[fault]]
patch = "tests/cases/rev12_commands_wraps.patch"
fails = "bench"

# revision 1.2 is a metal-only ECO on the routed database of the spare-cell base: the same cells in the same
# places, and no wire or via from M5 up changes
[frozen]
start = "build/spares/root/build/flow/final/ebro_xpe.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is mapped onto spare cells that the base already holds, and only M1 to M4 and their vias are routed again"

# goals from the ECO plan: no cell added, removed, moved or resized, and the 34 nets whose pins change, of
# which 9 are new spare outputs, 4 the tie nets of the two clusters used, and two left with their driver
# alone, the bypassed inverter's output and a repair buffer's
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# an ECO that adds a cell, and one that moves a held M5 wire, must each fail the frozen check
[[fault]]
name = "cell_added"
build = "sh eco/metal_route_fault.sh cell build/metal_eco/final/ebro_xpe.def build/metal_eco/final/nets.txt"
fails = "frozen"

[[fault]]
name = "held_wire_moved"
build = "sh eco/metal_route_fault.sh wire build/metal_eco/final/ebro_xpe.def build/metal_eco/final/nets.txt"
fails = "frozen"
