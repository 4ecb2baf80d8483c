# failing setup endpoints at SS in functional mode, by class: each port interface, the two one-cycle loops,
# the steering bus to the SRAMs, SRAM outputs, flush, CSR, pass-through and the rest by unit. Each endpoint is
# counted once, with its worst path. The stage comes from CLASS_STAGE (default place), and the table goes to
# CLASS_OUT. Clocks are ideal before the tree and propagated from it on.
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "place"}]
set out [expr {[info exists ::env(CLASS_OUT)] ? $::env(CLASS_OUT) : "build/flow/$stage/classes.txt"}]
set stage_input build/flow/$stage/ebro_xpe.odb
source flow/open_corners.tcl
if {$stage ni {floorplan pins grid scan global place}} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$stage ni {floorplan pins grid scan global place}} {
    set_propagated_clock [all_clocks]
}
if {$stage in {route eco final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc port_class {name direction} {
    foreach {pattern class} {
        host_* "north edge" reloc_* "north edge" spill_* "north edge" fill_* "north edge" release_* "north edge"
        readret_* "pass-through ports" sched_* "scheduler" egress_* "egress" csr_* "AXI4-Lite" scan_* "scan"
    } {
        if {[string match $pattern $name]} {
            return "$class $direction"
        }
    }
    return "other $direction"
}

proc classify {start end} {
    if {[string first / $start] < 0} {
        return [port_class $start inputs]
    }
    if {[string first / $end] < 0} {
        return [port_class $end outputs]
    }
    if {[string match *u_queue.bank_blocked* $end] && [string match *u_queue.* $start]} {
        return "busy-bank loop"
    }
    if {[string match u_scoreboard.entry_* $end] && [string match u_scoreboard.* $start]} {
        return "match-and-release loop"
    }
    if {[string match *.u_sram.u_macro/* $end]} {
        return [expr {[string match u_steer.* $start] ? "steering bus to the SRAMs" : "SRAM inputs, other"}]
    }
    if {[string match *.u_macro/clk $start]} {
        return "SRAM outputs"
    }
    foreach {pattern class} {u_flush.* flush u_csr.* CSR u_readret* pass-through u_steer.* steering} {
        if {[string match $pattern $end]} {
            return $class
        }
    }
    regexp {^([^./]+)} $end -> unit
    return "other: $unit"
}

set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
set table {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [classify $start $end]
    if {![dict exists $table $class]} {
        dict set table $class [list 0 0.0 0.0 $start $end]
    }
    lassign [dict get $table $class] count worst total worst_start worst_end
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
    }
    dict set table $class [list [incr count] $worst [expr {$total + $slack}] $worst_start $worst_end]
}

# slack of each one-cycle loop, failing or not
proc loop_slack {end_pattern start_pattern} {
    set pins {}
    foreach pin [get_pins -hierarchical */D] {
        set name [get_full_name $pin]
        if {[string match $end_pattern $name]} {
            lappend pins $pin
        }
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -corner SS -to $pins -group_path_count 100000 -endpoint_path_count 20] {
        if {![string match $start_pattern [get_full_name [get_property $path startpoint]]]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set report [open $out w]
puts $report "failing setup endpoints at SS, func mode, stage $stage ([llength $paths] endpoints)"
puts $report [format "%-28s %6s %9s %11s  %s" class count "WNS ps" "TNS ps" "worst path"]
foreach class [lsort [dict keys $table]] {
    lassign [dict get $table $class] count worst total start end
    puts $report [format "%-28s %6d %9.1f %11.1f  %s -> %s" $class $count $worst $total $start $end]
}
foreach {name end start} {"busy-bank loop" *u_queue.bank_blocked*/D *u_queue.* "match-and-release loop" u_scoreboard.entry_*/D u_scoreboard.*} {
    lassign [loop_slack $end $start] slack from to
    puts $report [format "%s slack %.1f ps: %s -> %s" $name $slack $from $to]
}
close $report
puts [exec cat $out]
