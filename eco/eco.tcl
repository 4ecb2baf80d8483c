set stage_input build/flow/final/ebro_xpe.odb
source flow/open_modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco/final"}]
set plan_file [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "build/eco/plan/plan.txt"}]
file mkdir $out
set changes [open $out/changes.txt w]

# start cells and their places
remove_fillers
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start] start cells without fill"

global_route -start_incremental

# copied cones
set touched {}
set added {}
set added_names {}
set plan [open $plan_file]
set lines [split [string trim [read $plan]] \n]
close $plan
proc plan_net {kind name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: routed net $name is not in the database"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
foreach line $lines {
    set fields [split $line]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master source
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend added $inst
            lappend added_names $name
            puts $changes "added $name $master copy of $source"
        }
        connect {
            lassign $fields - name pin kind net_name
            set net [plan_net $kind $net_name]
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
        sink {
            lassign $fields - name pin kind net_name old_name
            set iterm [[$block findInst $name] findITerm $pin]
            if {[[$iterm getNet] getName] ne $old_name} {
                error "eco: $name/$pin is on [[$iterm getNet] getName], the plan expects $old_name"
            }
            $iterm disconnect
            set net [plan_net $kind $net_name]
            $iterm connect $net
            dict set touched $old_name 1
            dict set touched [$net getName] 1
            puts $changes "rewired $name/$pin from $old_name to $net_name"
        }
    }
}
puts "eco: [llength $added] cells copied"

# gates that nothing reads any more
proc is_swept {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set removed 0
set queue [dict keys $touched]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_swept $inst]} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
                dict set touched [$pin_net getName] 1
                if {[$pin isInputSignal]} {
                    lappend inputs [$pin_net getName]
                }
            }
        }
        puts $changes "removed [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr removed
        lappend queue {*}$inputs
        break
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts $changes "removed net $name"
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco: $removed cells swept"
set added [lmap name $added_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set inst
}]

# new cells at the middle of the cells that drive them and that they drive, then legalized with every
# start cell locked
foreach pass {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
                if {[$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}
# a later try starts the new cells from places moved by ECO_SHIFT (x y in nm)
if {[info exists ::env(ECO_SHIFT)]} {
    lassign $::env(ECO_SHIFT) dx dy
    foreach inst $added {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# two free sites on each side of a new cell leave its pins room on M2 between the held wires
set_placement_padding -instances [lmap inst $added { get_cells [$inst getName] }] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 0]
    }
}
check_placement
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $changes [format "placed %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# start cells that moved or changed size
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] status location master
    if {[$inst getLocation] ne $location} {
        puts $changes "moved $name"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts $changes "resized $name $master [[$inst getMaster] getName]"
    }
}
puts "eco: $moved start cells moved"

# wires of every net whose pins changed are routed again
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $changes "rerouted $name"
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# the router rips up neighbours to repair its first routes, so every other net near the changed ones is held
# as special wiring while they are routed, and its own wire is put back afterwards
set xs {}
set ys {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin 15000
set window [odb::Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![$window intersects [$wire getBBox]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $special
}
puts "eco: [expr {[llength $held] / 3}] nets near the change held while it is routed"

detailed_route -output_drc $out/drc.rpt -verbose 1

foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        error "eco: held net [$net getName] was routed"
    }
    $wire attach $net
}
check_antennas -report_file $out/antenna.txt
close $changes

# netlist without fill, then fill and the database as routed
write_verilog $out/ebro_xpe.v
filler_placement $fill_cells
global_connect
check_placement
write_db $out/ebro_xpe.odb
write_def $out/ebro_xpe.def

# timing on extracted wires
set def $out/ebro_xpe.def
source flow/extract.tcl
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $out/hold_ff.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $out/hold_ss.txt
report_checks -path_delay min -corner shift_FF -group_path_count 5 -digits 1 > $out/hold_shift_ff.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] -corner SS -group_path_count 5 -digits 1 > $out/setup_eco.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] -corner FF -group_path_count 5 -digits 1 > $out/hold_eco.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
