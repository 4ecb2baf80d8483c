set stage_input build/flow/global/ebro_xpe.odb
source flow/open_stage.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# legal rows and port buffers
detailed_placement
buffer_ports

# scan_en tree by location
# the electrical repair grows the scan_en tree from the port outwards, and in 1.0 it left buffers up to 120 um
# from their loads, whose slew was only mended by upsizing after routing. The buffers that global placement
# put on the net are taken out, and the scan enables are driven by a tree of tiles instead: a leaf buffer at
# the middle of the loads of each small tile, and at each level above a buffer for the buffers of a larger
# tile, up to one root.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_buffers {}
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend tree_buffers [get_full_name $cell]
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
if {[llength $tree_buffers]} {
    remove_buffers {*}$tree_buffers
}

proc tree_level {pins tile cell prefix} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict lappend groups "[expr {int($x / ($tile * $scale))}] [expr {int($y / ($tile * $scale))}]" [list $pin $x $y]
    }
    set inputs {}
    set index 0
    dict for {key members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set location [list [expr {$x / [llength $members] / $scale}] [expr {$y / [llength $members] / $scale}]]
        set buffer [insert_buffer -load_pins [lmap member $members { lindex $member 0 }] -buffer_cell $cell \
            -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
        incr index
    }
    puts "place: $index $prefix buffers for [llength $pins] loads"
    return $inputs
}

set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set level 0
foreach {tile cell} $scan_enable_tree {
    set loads [tree_level $loads $tile $cell scan_en_level${level}]
    incr level
}

# electrical repairs, which also cover the new wires from the logic to the port buffers
repair_design -case_ports
detailed_placement
check_placement

# timing at the slow corner, functional mode, ideal clocks
estimate_parasitics -placement
file mkdir build/flow/place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/flow/place/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > build/flow/place/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/place/electrical.txt
report_wns -digits 1 > build/flow/place/summary.txt
report_tns -digits 1 >> build/flow/place/summary.txt
report_design_area >> build/flow/place/summary.txt
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set summary [open build/flow/place/summary.txt a]
puts $summary "placed cells $cells, taps excluded"
close $summary
report_wns -digits 1
report_tns -digits 1
report_design_area
puts "placed cells $cells, taps excluded"

write_db build/flow/place/ebro_xpe.odb
write_def build/flow/place/ebro_xpe.def
write_verilog build/flow/place/ebro_xpe.v
