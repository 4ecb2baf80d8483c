# functional mode, in ps and fF

# clock periods and setup uncertainties
# each configuration sets them as variables of its modes, and the flow of each configuration in its settings.
# The defaults are those of releases 1.0 and 1.1: core_clk at 1.0 GHz with 3% of its period, cfg_clk divided
# 2:1 from it, nand_clk at 400 MHz.
foreach {name value} {core_period 1000 core_setup_uncertainty 30 cfg_period 2000 cfg_setup_uncertainty 60
        nand_period 2500 nand_setup_uncertainty 75} {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
    }
}

# clocks
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name cfg_clk -period $::cfg_period -waveform [list 0 [expr {$::cfg_period / 2.0}]] [get_ports cfg_clk]
create_clock -name nand_clk -period $::nand_period [get_ports nand_clk]

set_clock_uncertainty -setup $::core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $::cfg_setup_uncertainty [get_clocks cfg_clk]
set_clock_uncertainty -setup $::nand_setup_uncertainty [get_clocks nand_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk nand_clk}]

# cfg_clk is divided from the source of core_clk, so their paths are timed. The integration notes allow 20 ps of
# phase error between the two clock pins, which is added to the larger setup uncertainty and to the hold uncertainty.
set cross_setup_uncertainty [expr {max($::core_setup_uncertainty, $::cfg_setup_uncertainty) + 20}]
set_clock_uncertainty -setup $cross_setup_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup $cross_setup_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# test pins held in functional use, with scan_clk held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM and register-file macros have a typical view only and get twice the margin on their own delays.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
# every neighbour drives the block from a BUFx2, clocks included, and loads each output with one BUFx2 input
# behind about 15 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
if {![info exists signoff_sdc]} {
    set signoff_sdc [lindex [auto_execok signoff] 0]
    while {[file type $signoff_sdc] eq "link"} {
        set signoff_sdc [file join [file dirname $signoff_sdc] [file readlink $signoff_sdc]]
    }
    set signoff_sdc [file join [file dirname [file dirname $signoff_sdc]] sdc.tcl]
}
source $signoff_sdc

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set nand_outside [at_mean_arrival nand_clk]

# north edge, buffer manager
set north_inputs [get_ports {host_* reloc_* spill_* fill_* release_*} -filter "direction == input"]
set north_outputs [get_ports {host_* reloc_* spill_* fill_* release_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 400 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# read-return pass-through, south in and north out
set_input_delay {*}$core_outside -max 500 [get_ports readret_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports readret_in_*]
set_output_delay {*}$core_outside -max 500 [get_ports readret_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports readret_out_*]

# south edge, channel scheduler
set sched_inputs [get_ports {sched_cmd_* sched_status_*} -filter "direction == input"]
set sched_outputs [get_ports {sched_cmd_* sched_status_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $sched_inputs
set_input_delay {*}$core_outside -min 0 $sched_inputs
set_output_delay {*}$core_outside -max 450 $sched_outputs
set_output_delay {*}$core_outside -min 0 $sched_outputs

# south edge, parity egress
set_input_delay {*}$nand_outside -max 1100 [get_ports egress_* -filter "direction == input"]
set_input_delay {*}$nand_outside -min 0 [get_ports egress_* -filter "direction == input"]
set_output_delay {*}$nand_outside -max 1100 [get_ports egress_* -filter "direction == output"]
set_output_delay {*}$nand_outside -min 0 [get_ports egress_* -filter "direction == output"]

# west edge, configuration
set_input_delay {*}$cfg_outside -max 1100 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$cfg_outside -min 0 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$cfg_outside -max 1100 [get_ports csr_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -min 0 [get_ports csr_* -filter "direction == output"]

# resets
# the reset pins are asynchronous at the pin and reach only the first register of their reset synchronizer.
# the bound keeps that wire short, and hold is left out because the synchronizer takes any arrival.
set reset_ports [get_ports {core_rst_n cfg_rst_n nand_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# nand_clk crossings
# Gray pointers and reset copies of the egress FIFO cross between core_clk and nand_clk only into the first
# stage of a synchronizer. One core_clk period keeps the pointer bits within one count of each other at the
# far side, and hold there has no meaning because the first stage may resolve either way.
set crossing_stages [get_pins -hierarchical u_egress_fifo.*.stage1*/D]
set_max_delay $::core_period -ignore_clock_latency -to $crossing_stages
set_false_path -hold -to $crossing_stages

# scan ports
# in functional use scan_in is held still and scan_out is not read, and their paths are timed in shift mode.
# a loose bound keeps the wires short, and hold is left out because nothing samples them here.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
