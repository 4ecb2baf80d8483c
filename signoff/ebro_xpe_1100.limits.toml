# Ebro-XPE 1.1 GHz grade: limits of the specification, flat block on ASAP7
kind = "block"
kit = "asap7"
cells = 50000                    # the specification's estimate of placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                 # M8 and M9 carry the power grid only

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.0 }

# corners: setup at SS 0.63 V 100 C, hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks: core_clk at 1.1 GHz and cfg_clk divided 2:1 from its source, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "nand_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# north edge: buffer manager, 400 ps
[[timing.port]]
name = ["host_*", "reloc_*", "spill_*", "fill_*", "release_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# read-return pass-through, 500 ps on each side
[[timing.port]]
name = ["readret_in_*", "readret_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge: channel scheduler, 450 ps
[[timing.port]]
name = ["sched_cmd_*", "sched_status_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# south edge: parity egress, 1.1 ns of nand_clk
[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# west edge: AXI4-Lite, 1.1 ns of cfg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# throughput: a 16 KiB page in 1,024 cycles on each port
[[goal]]
figure = "bench_page_cycles"
max = 1024

# the outline of releases 1.0 and 1.1: 228.42 x 152.28 um, 54% starting utilization, 3:2 with the long edges north and south
[[goal]]
figure = "die_area_um2"
max = 34800

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
