set stage_input build/flow/route/ebro_xpe.odb
source flow/open_modes.tcl
source flow/skew_schedule.tcl
set block [ord::get_db_block]
file mkdir build/flow/eco
set def build/flow/eco/ebro_xpe.def
source flow/extract.tcl

proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
    regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

# delay cells of a schedule item swapped, one at a time, to the size that brings its latency nearest its
# target, while that gains. Only smaller sizes are taken, which fit where the cell stands.
proc trim {measure target cells} {
    global delay_cells schedule_tolerance
    set swapped {}
    while {abs([{*}$measure] - $target) > $schedule_tolerance / 3.0} {
        set error [expr {abs([{*}$measure] - $target)}]
        set best ""
        foreach cell $cells {
            set master [get_property [get_cells $cell] ref_name]
            foreach size [lrange $delay_cells [expr {[lsearch $delay_cells $master] + 1}] end] {
                replace_cell [get_cells $cell] $size
                set trial [expr {abs([{*}$measure] - $target)}]
                if {$trial < $error} {
                    set best [list $cell $size]
                    set error $trial
                }
            }
            replace_cell [get_cells $cell] $master
        }
        if {$best eq ""} break
        replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
        lappend swapped [lindex $best 0]
    }
    return $swapped
}

# schedule against extracted wires
# the placement estimate prices clock wires higher than extraction does, and the cfg_clk tree, which is
# mostly delay cells, comes out late against core_clk once routed. Both are trimmed here.
unset_dont_touch [get_cells {sram_delay_* cfg_delay_*}]
set core_mean [mean_clock_arrival core_clk SS]
set changed [trim {mean_clock_arrival cfg_clk SS} $core_mean [lmap inst [get_cells cfg_delay_*] { get_full_name $inst }]]
puts [format "eco: cfg_clk mean %.1f ps against core_clk %.1f ps, %d cells swapped" [mean_clock_arrival cfg_clk SS] $core_mean [llength $changed]]
set index 0
dict for {pin offset} $skew_schedule {
    set cells [lmap inst [get_cells -quiet sram_delay_${index}_*] { get_full_name $inst }]
    set swapped [trim [list latency $pin] [expr {$core_mean + $offset}] $cells]
    lappend changed {*}$swapped
    puts [format "eco: %s at %.1f ps against a plan of %.1f, %d cells swapped" $pin [latency $pin] [expr {$core_mean + $offset}] [llength $swapped]]
    incr index
}

set_dont_touch [get_cells {sram_delay_* cfg_delay_*}]

# wires of every net on a changed cell are routed again
global_route -start_incremental
detailed_placement
set nets {}
foreach name [lsort -unique $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $net 1
        }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc build/flow/eco/drc.rpt -verbose 1
check_antennas -report_file build/flow/eco/antenna.txt

write_db build/flow/eco/ebro_xpe.odb
write_def build/flow/eco/ebro_xpe.def
