set stage_input build/flow/route/ebro_xpe.odb
source flow/open_modes.tcl
source flow/skew_schedule.tcl
source flow/schedule_tune.tcl
set block [ord::get_db_block]
file mkdir build/flow/eco
set def build/flow/eco/routed.def
write_def $def
source flow/extract.tcl

proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
    regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

# schedule against extracted wires
# the placement estimate prices clock wires higher than extraction does, and the cfg_clk tree, which is
# mostly delay cells, comes out late against core_clk once routed. Both are tuned here, each pin to within a
# third of the tolerance, by sizes of its leaf driver and delay cells in either direction.
unset_dont_touch [get_cells {sram_leaf_* sram_delay_* cfg_delay_*}]
set changed {}
if {$clock_mean_target ne ""} {
    set root [get_cells -of_objects [get_pins -of_objects [get_nets u_core_clock_mux.clk_out] -filter "direction == input"]]
    set cells [lsort -unique [concat [get_full_name $root] [lmap inst [get_cells -quiet core_delay_*] { get_full_name $inst }]]]
    unset_dont_touch [get_cells $cells]
    set changed [tune {mean_clock_arrival core_clk SS} $clock_mean_target $cells {}]
    puts [format "eco: core_clk mean %.1f ps against a target of %.1f, %d cells resized" [mean_clock_arrival core_clk SS] \
        $clock_mean_target [llength $changed]]
    set_dont_touch [get_cells $cells]
}
set core_mean [mean_clock_arrival core_clk SS]
lappend changed {*}[tune {mean_clock_arrival cfg_clk SS} $core_mean [lmap inst [get_cells cfg_delay_*] { get_full_name $inst }] {}]
puts [format "eco: cfg_clk mean %.1f ps against core_clk %.1f ps, %d cells resized" [mean_clock_arrival cfg_clk SS] $core_mean [llength $changed]]
set index 0
dict for {pin offset} $skew_schedule {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set cells [concat [get_full_name [get_cells -of_objects $driver]] [lmap inst [get_cells -quiet sram_delay_${index}_*] { get_full_name $inst }]]
    set target [expr {$core_mean + $offset}]
    set resized [tune [list latency $pin] $target $cells {}]
    lappend changed {*}$resized
    set error [expr {[latency $pin] - $target}]
    puts [format "eco: %s at %.1f ps against a plan of %.1f, off by %+.1f ps, %d cells resized" $pin [latency $pin] $target $error [llength $resized]]
    if {abs($error) > $schedule_tolerance / 3.0} {
        puts "eco: $pin stays more than [expr {$schedule_tolerance / 3.0}] ps off its plan"
    }
    incr index
}

set_dont_touch [get_cells {sram_leaf_* sram_delay_* cfg_delay_*}]

# slew on long nets
# the place-and-route timer prices the slew at the far end of a long resistive net well under OpenSTA, which
# the sign-off timing uses (234 against 392 ps at SS on a scan_en branch of 95 um). OpenSTA lists the drivers
# whose loads come within a tenth of the limit on the extracted wires, and each buffer or inverter among them
# takes the strongest size of its kind. Clock and schedule cells are left alone.
set ::env(SLEW_DEF) $def
set ::env(SLEW_SPEF) [file rootname $def].spef
set ::env(SLEW_OUT) build/flow/eco/slew_targets.txt
set log [exec openroad -no_init -exit flow/slew_targets.tcl 2>@1]
puts [lsearch -inline -regexp [split $log \n] {^slew_targets}]
set targets [open build/flow/eco/slew_targets.txt]
set upsized 0
foreach line [split [string trim [read $targets]] \n] {
    if {$line eq ""} continue
    lassign $line name slew
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
        puts "eco: $name ($master) at $slew ps is not resized"
        continue
    }
    set stronger [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx8_ASAP7_75t_$vt"}]
    replace_cell [get_cells [string map {\[ \\[ \] \\]} $name]] $stronger
    lappend changed $name
    incr upsized
    puts "eco: $name $master -> $stronger for $slew ps"
}
close $targets
puts "eco: $upsized drivers upsized for slew"

# wires of every net on a resized cell, and on any cell that legalization moved, are routed again
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
        lappend changed [$inst getName]
    }
}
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
