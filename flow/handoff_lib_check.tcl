set corner $::env(HANDOFF_CORNER)
read_liberty build/handoff/ebro_xpe_$corner.lib

# one instance of the view, with the constraints' output load
set wrapper build/handoff/work/view_$corner.v
set netlist [open $wrapper w]
puts $netlist "module view_check (core_clk, data);"
puts $netlist "  input core_clk;"
puts $netlist "  output \[255:0\] data;"
puts $netlist "  ebro_xpe u_block (.core_clk(core_clk), .readret_out_data(data));"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design view_check
set_load 4 [get_ports {data[0]}]

# clock to output of the view, early and late
set delays {}
foreach edge [get_timing_edges -from u_block/core_clk -to {u_block/readret_out_data[0]}] {
    foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
        lappend delays [get_property $edge $property]
    }
}
if {[llength $delays] == 0} {
    error "handoff lib $corner: no arc from core_clk to readret_out_data\[0\]"
}
set early [tcl::mathfunc::min {*}$delays]
set late [tcl::mathfunc::max {*}$delays]

# the same port in the routed design, timed at this corner when the view was written
set record [open build/handoff/work/arrival_$corner.txt]
lassign [read $record] routed_early routed_late
close $record
puts [format "handoff lib %s: core_clk to readret_out_data\[0\] at 4 fF %.1f to %.1f ps, routed design %.1f to %.1f ps" \
    $corner $early $late $routed_early $routed_late]

# a view that took another corner's delays is off by tens of ps
if {abs($early - $routed_early) > 1.0 || abs($late - $routed_late) > 1.0} {
    error "handoff lib $corner: the view is more than 1 ps off the routed design"
}
puts "handoff lib $corner: PASS"
