# pin slots of one edge as {port layer x y}, interface by interface. North and south end with the read-return
# bits, which share one span over banks 4 to 7 in the same order, so each bit runs straight across the die.
proc edge_slots {edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_left [expr {[$die xMin] / double($scale)}]
    set die_right [expr {[$die xMax] / double($scale)}]
    set die_bottom [expr {[$die yMin] / double($scale)}]
    set die_top [expr {[$die yMax] / double($scale)}]

    switch $edge {
        north {
            set groups {release_ spill_ fill_ host_ reloc_}
            set crossing readret_out_
            set layers {M5 M7}
        }
        south {
            set groups {sched_cmd_ sched_status_ egress_}
            set crossing readret_in_
            set layers {M5 M7}
        }
        west {
            set groups {csr_}
            set lower {{core_clk cfg_clk nand_clk scan_clk} {core_rst_n cfg_rst_n nand_rst_n} {test_mode scan_en scan_in scan_out}}
            set layers {M4 M6}
        }
    }

    set names [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        $bterm getName
    }]]
    set ordered {}
    foreach group $groups {
        lappend ordered {*}[lsearch -all -inline -glob $names ${group}*]
    }

    if {$edge eq "west"} {
        set lower_ordered {}
        foreach group $lower {
            foreach stem $group {
                lappend lower_ordered {*}[lsearch -all -inline -regexp $names "^${stem}(\\\[|$)"]
            }
        }
        set middle [expr {($die_bottom + $die_top) / 2}]
        set slots [spread_slots $ordered $layers x $die_left [expr {$die_top - 5}] [expr {$middle + 5}]]
        lappend slots {*}[spread_slots $lower_ordered $layers x $die_left [expr {$middle - 1}] [expr {$die_bottom + 5}]]
        return $slots
    }

    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            dict set banks $bank [$inst getBBox]
        }
    }
    set crossing_left [expr {[[dict get $banks 4] xMin] / double($scale)}]
    set crossing_right [expr {[[dict get $banks 7] xMax] / double($scale)}]
    set edge_y [expr {$edge eq "north" ? $die_top : $die_bottom}]
    set slots [spread_slots $ordered $layers y $edge_y [expr {$die_left + 5}] [expr {$crossing_left - 2}]]
    set crossing_names [lsearch -all -inline -glob $names ${crossing}*]
    lappend slots {*}[spread_slots $crossing_names $layers y $edge_y $crossing_left $crossing_right]
    return $slots
}

# evenly from start to end along the edge, alternating layers, each centre on a track of its layer
proc spread_slots {names layers fixed_axis fixed start end} {
    set count [llength $names]
    if {$count == 0} {
        return {}
    }
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set tech [ord::get_db_tech]
    set scale [$tech getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set slots {}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set position [expr {$start + $index * $step}]
        if {$fixed_axis eq "y"} {
            set origin [lindex [$grid getGridPatternX 0] 0]
            set pitch [lindex [$grid getGridPatternX 0] 2]
        } else {
            set origin [lindex [$grid getGridPatternY 0] 0]
            set pitch [lindex [$grid getGridPatternY 0] 2]
        }
        set track [expr {round(($position * $scale - $origin) / double($pitch))}]
        set snapped [expr {($origin + $track * $pitch) / double($scale)}]
        if {$fixed_axis eq "y"} {
            lappend slots [list $name $layer $snapped $fixed]
        } else {
            lappend slots [list $name $layer $fixed $snapped]
        }
        incr index
    }
    return $slots
}
