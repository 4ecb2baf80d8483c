# scan shift mode, in ps and fF

# clock period and setup uncertainty
# each configuration sets them as variables of its modes; the defaults are the tester's 100 MHz and 3%.
foreach {name value} {scan_period 10000 scan_setup_uncertainty 300} {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
    }
}

# clock
# scan_clk reaches every register and macro clock pin through the clock muxes.
create_clock -name scan_clk -period $::scan_period [get_ports scan_clk]
set_clock_uncertainty -setup $::scan_setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins held in shift, where the functional clocks stand still low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk cfg_clk nand_clk}]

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

set scan_outside [at_mean_arrival scan_clk]

# scan chains
# the tester drives scan_in and strobes scan_out with 20% of the period on each side.
set scan_budget [expr {0.2 * $::scan_period}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# the surrounding logic shifts on scan_clk too, and every other port keeps the same 20% budget.
set other_inputs [delete_from_list [all_inputs] [get_ports {core_clk cfg_clk nand_clk scan_clk core_rst_n cfg_rst_n nand_rst_n test_mode scan_en scan_in*}]]
set other_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$scan_outside -max $scan_budget $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max $scan_budget $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

# resets
# the reset pins are asynchronous at the pin and reach only the first register of their reset synchronizer.
# the bound keeps that wire short, and hold is left out because the synchronizer takes any arrival.
set reset_ports [get_ports {core_rst_n cfg_rst_n nand_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
