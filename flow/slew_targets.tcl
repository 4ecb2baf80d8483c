# drivers of pins whose slew at SS, as OpenSTA computes it on the extracted wires, comes within a tenth of the
# library limit. The place-and-route timer prices the slew on long resistive nets lower than OpenSTA does.
source flow/settings.tcl
source flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

set_max_transition [expr {0.9 * $slew_limit}] [current_design]
with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
set drivers {}
set pins 0
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
    incr pins
    set pattern [string map {\[ \\[ \] \\]} $name]
    set pin [get_pins -quiet $pattern]
    set driver ""
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_property $pin direction] eq "output"} {
        set net ""
        set driver $pin
    } else {
        set net [get_nets -of_objects $pin]
    }
    if {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {$driver eq ""} continue
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew} {
        dict set drivers $cell $slew
    }
}
set out [open $::env(SLEW_OUT) w]
dict for {cell slew} $drivers {
    puts $out "$cell $slew"
}
close $out
puts "slew_targets: $pins pins over [expr {0.9 * $slew_limit}] ps, [dict size $drivers] drivers"
