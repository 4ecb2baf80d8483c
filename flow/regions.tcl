set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# bands from the bank row
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($scale)}]
set core_bottom [expr {[$core yMin] / double($scale)}]
set core_right [expr {[$core xMax] / double($scale)}]
set core_top [expr {[$core yMax] / double($scale)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        dict set bank_left $bank [expr {[$box xMin] / double($scale)}]
        dict set bank_right $bank [expr {[$box xMax] / double($scale)}]
        set row_bottom [expr {[$box yMin] / double($scale)}]
        set row_top [expr {[$box yMax] / double($scale)}]
    }
}
set north_bottom [expr {$row_top + $macro_halo}]
set south_top [expr {$row_bottom - $macro_halo}]
set west_right [expr {[dict get $bank_left 0] - $macro_halo}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
set row_middle [expr {([dict get $bank_left 0] + [dict get $bank_right 7]) / 2}]
set readret_left [dict get $bank_left 4]

# the registers of a unit, found by name, and the logic that feeds nothing but them
proc unit_cells {patterns} {
    set block [ord::get_db_block]
    set owned {}
    set queue {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                dict set owned $inst 1
                lappend queue $inst
                break
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || [dict exists $owned $driver]} continue
            set master [$driver getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL)} [$master getName]]} continue
            set exclusive 1
            foreach output [$driver getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]]} {
                    set exclusive 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $owned [$load getInst]]} {
                        set exclusive 0
                    }
                }
            }
            if {$exclusive} {
                dict set owned $driver 1
                lappend queue $driver
            }
        }
    }
    return [lmap inst [dict keys $owned] {
        if {[[$inst getMaster] isBlock]} continue
        set inst
    }]
}

# the placer keeps a region's cells inside it and every other cell outside, so each region holds its unit's
# registers and their private logic, sized for the placement density, and the regions are taken away again
# once the cells are placed.
proc place_region {name boxes patterns} {
    set block [ord::get_db_block]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells [unit_cells $patterns]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    }
    set room 0.0
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $scale)} }]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "regions: %-11s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" $name [llength $cells] $area $room [expr {100 * $area / $room}]]
    lappend ::placement_regions $region
}
set placement_regions {}

# north band
# the busy-bank loop runs from the steering registers through both reorder queues and back in one cycle, so
# the steering unit, the ingress registers and the queues share one region at the middle of the band, and
# the placer sets them out within it. Read-return stage 2 takes the east end under its pins.
set beat_left [expr {$row_middle - 80}]
set beat_right [expr {$row_middle + 50}]
place_region beat_path [list [list $beat_left $north_bottom $beat_right $core_top]] \
    {u_steer.* u_slot_table.* g_port?0?.u_ingress.* g_port?0?.u_queue.* g_port?1?.u_ingress.* g_port?1?.u_queue.*}
place_region readret_2 [list [list $beat_right $north_bottom $core_right $core_top]] {u_readret.stage2*}

# bank pipelines in their channels
for {set pair 0} {$pair < 4} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {$even + 1}]
    set channel [list [expr {[dict get $bank_right $even] + $macro_halo}] $row_bottom \
        [expr {[dict get $bank_left $odd] - $macro_halo}] $row_top]
    place_region channel_$pair [list $channel] [list "g_bank?$even?.u_bank.*" "g_bank?$odd?.u_bank.*"]
}

# south band and west column
# the scoreboard and its command queue take the south band from the west edge to the register files, and
# the west column up to the middle. The release queue and the CSR block take the rest of the column.
set scoreboard_right [expr {[dict get $bank_left 2] + 11}]
place_region scoreboard [list [list $core_left $core_bottom $scoreboard_right $south_top] \
    [list $core_left $south_top $west_right [expr {$middle_y + 8}]]] {u_scoreboard.* u_sched_if.*}
place_region flush [list [list $scoreboard_right $core_bottom [expr {$readret_left - 2}] $south_top]] {u_flush.*}
place_region readret_1 [list [list $readret_left $core_bottom $core_right [expr {$core_bottom + 8}]]] {u_readret.stage1*}
place_region west_column [list [list $core_left [expr {$middle_y + 8}] $west_right $core_top]] {u_csr.* u_release_if.*}
