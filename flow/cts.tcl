set stage_input build/flow/place/ebro_xpe.odb
source flow/open_corners.tcl
read_sdc constraints/func.sdc
source flow/skew_schedule.tcl
source flow/schedule_tune.tcl
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# latency at SS, midway between early and late as the port budgets count it
proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc clock_mean {clock} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    return [mean_clock_arrival $clock SS]
}

# clock wires on M5
set_wire_rc -clock -layer M5

# clock gates at a larger drive
# synthesis keeps the gates at ICGx1, which is slow behind a tree and stands before every register of its
# branch, so the gate sets the longest insertion delay.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# clock muxes beside their ports
set core [$block getCoreArea]
foreach clock {core_clk cfg_clk nand_clk} {
    set net [$block findNet "u_[string map {_clk {}} $clock]_clock_mux.clk_out"]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
        }
    }
    set port [[$block findBTerm $clock] getBBox]
    $mux setLocation [expr {[$core xMin] + 4 * 54}] [expr {[$port yMin] - [$port yMin] % 270}]
    $mux setPlacementStatus PLACED
}
detailed_placement

# SRAM clock pins off the macro tree
set sram_pins [dict keys $skew_schedule]
foreach pin $sram_pins {
    [$block findITerm $pin] disconnect
}

# options of the place-and-route tool's own come from its hook
set clock_tree_options {}
if {[file exists tools/hooks/cts.tcl]} {
    source tools/hooks/cts.tcl
}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options

# registers that the settings hold once they are sinks of the tree
if {[info exists held_after_tree]} {
    set held [get_cells $held_after_tree]
    set_dont_touch $held
    puts "cts: [llength $held] cells held after the tree"
}

# the tree builder also buffers the short wire from each clock port to its mux, which only adds latency. One
# buffer beside each clock port takes their place, scan_clk's too, so that no port meets logic bare.
set port_buffers [lmap inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_(core|cfg|nand)_clk$} [$inst getName]]} continue
    $inst getName
}]
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}
foreach clock {core_clk cfg_clk nand_clk scan_clk} {
    set port [[$block findBTerm $clock] getBBox]
    set location [list [expr {[$core xMin] / double($scale) + 0.5}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $scale}]]
    insert_buffer -net [get_nets $clock] -buffer_cell $clock_port_cell -location $location \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}

# tree buffers of at least the size that the settings name, where they name one. The tree builder gives
# lightly loaded leaves its smallest cell, which then sets the latest sinks on long leaf wires.
if {$clock_least_cell ne ""} {
    set least [lsearch $clock_cells $clock_least_cell]
    set upsized 0
    foreach inst [$block getInsts] {
        set size [lsearch $clock_cells [[$inst getMaster] getName]]
        if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size >= $least} continue
        $inst swapMaster [[ord::get_db] findMaster $clock_least_cell]
        incr upsized
    }
    puts "cts: $upsized tree buffers upsized to $clock_least_cell"
}
detailed_placement
set core_mean [clock_mean core_clk]
puts [format "cts: core_clk mean latency %.1f ps at SS" $core_mean]

# a late tree
# delay cells can only make the tree later, so a tree that lands past its window is brought in at the top:
# the tree's buffers take the flavour that the settings name for them, one depth from the root at a time,
# since every sink passes one buffer of each depth, until the mean lands within a third of the window
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

if {$clock_mean_target_tree ne "" && [info exists early_tree_flavour]} {
    set depth 0
    set level [tree_loads [$block findNet u_core_clock_mux.clk_out]]
    while {[llength $level] && $core_mean > $clock_mean_target_tree + $clock_mean_window / 3.0} {
        set next {}
        foreach inst $level {
            set faster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$early_tree_flavour]]
            if {$faster ne "NULL"} {
                $inst swapMaster $faster
            }
            lappend next {*}[tree_loads [[$inst findITerm Y] getNet]]
        }
        set before $core_mean
        set core_mean [clock_mean core_clk]
        puts [format "cts: core_clk tree depth %d, %d buffers to %s, mean %.1f to %.1f ps" $depth [llength $level] \
            $early_tree_flavour $before $core_mean]
        set level $next
        incr depth
    }
}

# tree nodes of core_clk ahead of the clock gates, with the places of every pin on their nets
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_*_u_core_clock_mux_clk_out [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set places [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
    lappend taps [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $places]
}

# delay cells ahead of a driver until a latency lands within a third of the tolerance of its target. Each
# new cell takes the size that comes closest, and a late latency has its cells swapped down first.
proc land {measure target load location prefix} {
    global delay_cells schedule_tolerance scheduled_cells
    set margin [expr {$schedule_tolerance / 3.0}]
    foreach buffer [lreverse [lsearch -all -inline $scheduled_cells ${prefix}_*]] {
        if {[{*}$measure] <= $target + $margin} break
        set sizes [lrange $delay_cells [expr {[lsearch $delay_cells [get_property [get_cells $buffer] ref_name]] + 1}] end]
        foreach cell $sizes {
            replace_cell [get_cells $buffer] $cell
            estimate_parasitics -placement
            if {[{*}$measure] <= $target + $margin} break
        }
    }
    set count [llength [lsearch -all $scheduled_cells ${prefix}_*]]
    while {[{*}$measure] < $target - $margin && $count < 12} {
        set before [expr {abs([{*}$measure] - $target)}]
        set buffer [insert_buffer -load_pins [get_pins $load] -buffer_cell [lindex $delay_cells end] \
            -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
        lappend scheduled_cells [get_full_name $buffer]
        set best ""
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set error [expr {abs([{*}$measure] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        if {$best_error >= $before} {
            remove_buffers [get_full_name $buffer]
            set scheduled_cells [lrange $scheduled_cells 0 end-1]
            estimate_parasitics -placement
            break
        }
        replace_cell $buffer $best
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# each early pin gets its own leaf driver beside it, or at its tap where the settings ask, hung on the tree
# net that passes nearest among those whose driver is at least tap_lead ahead of the plan. A branch from a
# net that already runs close by adds little load to the tree. Delay cells ahead of the leaf driver bring the pin to its plan. The SRAM clock
# pin loads 25 fF, which a delay cell cannot drive at a steady delay.
set index 0
set scheduled_cells {}
set leaves {}
dict for {pin offset} $skew_schedule {
    set target [expr {$core_mean + $offset}]
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    set best ""
    foreach tap $taps {
        lassign $tap net arrival places
        if {$arrival > $target - $tap_lead} continue
        foreach place $places {
            lassign $place x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($scale)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
                set best_place $place
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tree node is $tap_lead ps ahead of the plan for $pin"
    }
    set net [lindex $best 0]
    [$block findITerm $pin] connect $net
    set location [list [expr {$pin_x / double($scale)}] [expr {$pin_y / double($scale)}]]
    if {$sram_tap_at_tree} {
        set location [lmap value $best_place { expr {$value / double($scale)} }]
    }
    set driver [insert_buffer -load_pins [get_pins $pin] -buffer_cell $leaf_cell -location $location \
        -buffer_name sram_leaf_$index -net_name sram_leaf_net_$index]
    lappend scheduled_cells [get_full_name $driver]
    estimate_parasitics -placement
    dict set leaves $pin [list $driver $location sram_delay_$index [$net getName] [latency $pin] $best_distance]
    incr index
}

# core_clk to the mean that the top balances to, where the settings give one. Delay cells go in between the
# mux and the root of its tree, so every sink moves together. They can only make the tree later.
if {$clock_mean_target_tree ne ""} {
    set root [get_pins -of_objects [get_nets u_core_clock_mux.clk_out] -filter "direction == input"]
    if {[llength $root] != 1} {
        error "cts: the core_clk mux drives [llength $root] pins, not the root of its tree alone"
    }
    lassign [[sta::sta_to_db_pin $root] getAvgXY] found root_x root_y
    set location [list [expr {$root_x / double($scale)}] [expr {$root_y / double($scale)}]]
    set cells [land {clock_mean core_clk} $clock_mean_target_tree [get_full_name $root] $location core_delay]
    puts [format "cts: core_clk mean latency %.1f ps with %d delay cells, target %.1f" [clock_mean core_clk] $cells \
        $clock_mean_target_tree]
}

# the new loads move the mean a little, so every pin is landed twice. Delay cells come within a step of the
# plan, and the sizes of the leaf driver and the delay cells then take it the rest of the way.
foreach pass {1 2} {
    set core_mean [clock_mean core_clk]
    dict for {pin leaf} $leaves {
        lassign $leaf driver location prefix
        set target [expr {$core_mean + [dict get $skew_schedule $pin]}]
        land [list latency $pin] $target [get_full_name $driver]/A $location $prefix
        tune [list latency $pin] $target [concat [get_full_name $driver] [lsearch -all -inline $scheduled_cells ${prefix}_*]] \
            {estimate_parasitics -placement}
    }
}
dict for {pin leaf} $leaves {
    lassign $leaf driver location prefix tap start distance
    puts [format "cts: %s tapped from %s %.1f um away at %.1f ps, %.1f ps with %d delay cells, plan %.1f" $pin $tap $distance $start \
        [latency $pin] [llength [lsearch -all $scheduled_cells ${prefix}_*]] [expr {$core_mean + [dict get $skew_schedule $pin]}]]
}

# cfg_clk to the mean latency of core_clk
# delay cells go in between the cfg_clk mux and its tree, so every cfg_clk register moves together.
set cfg_load [lindex [get_pins -of_objects [get_nets u_cfg_clock_mux.clk_out] -filter "direction == input"] 0]
lassign [[$block findITerm [get_full_name $cfg_load]] getAvgXY] found cfg_x cfg_y
set cells [land {clock_mean cfg_clk} $core_mean [get_full_name $cfg_load] \
    [list [expr {$cfg_x / double($scale)}] [expr {$cfg_y / double($scale)}]] cfg_delay]
puts [format "cts: cfg_clk mean latency %.1f ps with %d delay cells, core_clk %.1f ps" [clock_mean cfg_clk] $cells $core_mean]
set_dont_touch [get_cells [concat $scheduled_cells {*_clk_port_buffer*}]]
file mkdir build/flow/cts
write_def build/flow/cts/scheduled.def

# port budgets against the built trees, then repair
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/flow/cts/setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > build/flow/cts/hold_ff.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > build/flow/cts/hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/cts/electrical.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db build/flow/cts/ebro_xpe.odb
write_def build/flow/cts/ebro_xpe.def
write_verilog build/flow/cts/ebro_xpe.v
