set db [ord::get_db]
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# core, macros with their halos, placement blockages, and the bank row
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $scale)}]
set keep_outs {}
set west_right [$core xMax]
set bank_bottom [$core yMax]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set west_right [expr {min($west_right, [$box xMin] - $halo)}]
        set bank_bottom [expr {min($bank_bottom, [$box yMin] - $halo)}]
        set bank_top [expr {max($bank_top, [$box yMax] + $halo)}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the CSR holds the west column above the scoreboard's share of it, as the placement regions set it
set csr_bottom [expr {([$core yMin] + [$core yMax]) / 2 + round(8 * $scale)}]

# rows by height, and the fixed cells in them
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set origin_x [lindex [$row getOrigin] 0]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $origin_x [$row getSpacing] [$row getOrient] [$box yMax]]
}
set row_heights [lsort -integer [dict keys $rows_at]]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach y $row_heights {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# the free window nearest a point in one row, on its sites, clear of fixed cells and keep-outs
proc free_spot {y width centre} {
    foreach segment [dict get $::rows_at $y] {
        lassign $segment left right origin spacing orient top
        set start [expr {$origin + round(double($centre - $width / 2 - $origin) / $spacing) * $spacing}]
        for {set step 0} {$step < 200} {incr step} {
            set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $spacing}]
            if {$x < $left || $x + $width > $right} continue
            set clear 1
            if {[dict exists $::taken $y]} {
                foreach span [dict get $::taken $y] {
                    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                        set clear 0
                        break
                    }
                }
            }
            foreach box $::keep_outs {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $top} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [list $x $orient]
            }
        }
    }
    return {}
}

# cluster sites on a regular grid
# the south band, the bank row and the north band each take rows at the pitch, centred in their height. Each
# row is cut into the free spans at its height, and a span gets a cluster at each end and between them at the
# pitch, or one in its middle where it is narrower than the pitch. Clusters at the ends keep the corners and
# edges of the bands in reach of two. The channels between the banks hold the latest clock sinks, so their
# clusters hold logic only.
lassign $spare_pitch pitch_x pitch_y
set inset [expr {round($spare_line_width * $scale / 2)}]
set sites {}
foreach {zone_bottom zone_top bank_zone} [list [$core yMin] $bank_bottom 0 $bank_bottom $bank_top 1 $bank_top [$core yMax] 0] {
    set grid_rows [expr {max(1, round(($zone_top - $zone_bottom) / ($pitch_y * $scale)))}]
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set y [expr {$zone_bottom + round(($grid_row + 0.5) * ($zone_top - $zone_bottom) / $grid_rows)}]
        set spans {}
        foreach row_y $row_heights {
            foreach segment [dict get $rows_at $row_y] {
                if {$row_y <= $y && $y < [lindex $segment 5]} {
                    lappend spans [lrange $segment 0 1]
                }
            }
        }
        foreach box $keep_outs {
            lassign $box x0 y0 x1 y1
            if {$y < $y0 || $y >= $y1} continue
            set spans [concat {*}[lmap span $spans {
                lassign $span left right
                if {$right <= $x0 || $left >= $x1} {
                    list $span
                } else {
                    set parts {}
                    if {$left < $x0} { lappend parts [list $left $x0] }
                    if {$right > $x1} { lappend parts [list $x1 $right] }
                    set parts
                }
            }]]
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            lassign $span left right
            if {$right - $left < 2 * $inset} continue
            set band [expr {!$bank_zone || $left - [$core xMin] < $scale || [$core xMax] - $right < $scale}]
            set reach [expr {$right - $left - 2 * $inset}]
            if {$right - $left <= $pitch_x * $scale} {
                set columns [list [expr {($left + $right) / 2}]]
            } else {
                set steps [expr {int(ceil($reach / ($pitch_x * $scale)))}]
                set columns {}
                for {set index 0} {$index <= $steps} {incr index} {
                    lappend columns [expr {$left + $inset + round($index * $reach / double($steps))}]
                }
            }
            foreach x $columns {
                lappend sites [list $x $y $band [expr {$x < $west_right && $y >= $csr_bottom}]]
            }
        }
    }
}

# cells of each cluster
set clock_net [$block findNet u_core_clock_mux.clk_out]
if {$clock_net eq "NULL"} {
    error "spares: no core_clk net u_core_clock_mux.clk_out"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set flop_master [$db findMaster $spare_flop]
set high_master [$db findMaster $spare_tie_high]
set low_master [$db findMaster $spare_tie_low]
foreach {name count} [concat $spare_cluster $spare_cluster_csr] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
}

# functional registers where global placement put them
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [$inst getLocation]
    }
}
lassign $spare_flop_neighbours neighbour_radius neighbour_count
proc neighbours {x y radius} {
    set count 0
    set reach [expr {$radius * $::scale}]
    foreach place $::registers {
        lassign $place px py
        if {abs($px - $x) <= $reach && abs($py - $y) <= $reach && hypot($px - $x, $py - $y) <= $reach} {
            incr count
        }
    }
    return $count
}

set cluster 0
set placed {}
foreach site $sites {
    lassign $site x y band csr
    set masters {}
    if {$band && [neighbours $x $y $neighbour_radius] >= $neighbour_count} {
        lappend masters $flop_master
    }
    foreach {name count} [concat $spare_cluster [expr {$csr ? $spare_cluster_csr : {}}]] {
        lappend masters {*}[lrepeat $count [$db findMaster $name]]
    }
    lappend masters $high_master $low_master

    # lines of cells, filled up to the line width and stacked about the grid point
    set lines {}
    set line {}
    set line_width 0
    foreach master $masters {
        if {[llength $line] && $line_width + [$master getWidth] > $spare_line_width * $scale} {
            lappend lines $line
            set line {}
            set line_width 0
        }
        lappend line $master
        incr line_width [$master getWidth]
    }
    lappend lines $line
    set centre_row [lindex $row_heights 0]
    foreach row_y $row_heights {
        if {$row_y <= $y} {
            set centre_row $row_y
        }
    }
    set centre_index [lsearch -exact $row_heights $centre_row]
    set offsets {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6}

    set high_net [odb::dbNet_create $block spare_${cluster}_tie_hi]
    set low_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set numbers {}
    foreach line $lines {
        set width 0
        foreach master $line {
            incr width [$master getWidth]
        }
        set spot {}
        while {![llength $spot] && [llength $offsets]} {
            set offsets [lassign $offsets offset]
            set row_y [lindex $row_heights [expr {$centre_index + $offset}]]
            if {$row_y ne "" && $centre_index + $offset >= 0} {
                set spot [free_spot $row_y $width $x]
            }
        }
        if {![llength $spot]} {
            error "spares: no room for cluster $cluster at ([expr {$x / double($scale)}], [expr {$y / double($scale)}])"
        }
        lassign $spot left orient
        dict lappend taken $row_y [list $left [expr {$left + $width}]]

        foreach master $line {
            set base [string tolower [regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} [$master getName] {}]]
            set kind [expr {$base eq "sdfh" ? "flop" : $base}]
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            lappend placed $inst

            # ties, and inputs tied to the level that turns off the series stack, which leaks least
            switch -- $kind {
                tiehi { [$inst findITerm H] connect $high_net }
                tielo { [$inst findITerm L] connect $low_net }
                flop {
                    [$inst findITerm D] connect $low_net
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $scan_enable
                }
                default {
                    set net [expr {[regexp {^(nor|or|oa)} $kind] ? $high_net : $low_net}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $net
                        }
                    }
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr cluster
}
global_connect

# summary by kind against every standard cell but taps and fill
set kinds {}
foreach inst $placed {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    incr cells
}
set spare_area 0.0
dict for {name count} $kinds {
    set master [$db findMaster $name]
    set area [expr {$count * [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    set spare_area [expr {$spare_area + $area}]
    puts [format "spares: %-22s %4d cells %7.2f um2" $name $count $area]
}
set flops [expr {[dict exists $kinds $spare_flop] ? [dict get $kinds $spare_flop] : 0}]
puts [format "spares: %d clusters, %d with a flop, %d cells, %.1f um2, %.2f%% of the standard-cell area and %.2f%% of the cells" \
    $cluster $flops [llength $placed] $spare_area [expr {100 * $spare_area / $cell_area}] [expr {100.0 * [llength $placed] / $cells}]]
