set start [clock milliseconds]
set input $::env(METAL_ROUTE_INPUT)
set out [expr {[info exists ::env(METAL_ROUTE_OUT)] ? $::env(METAL_ROUTE_OUT) : "build/metal_eco/final"}]
set layers [expr {[info exists ::env(METAL_ROUTE_LAYERS)] ? $::env(METAL_ROUTE_LAYERS) : "M2-M4"}]
file mkdir $out

# routed base, or a copy whose connections are already edited
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    source eco/metal_route_lef.tcl
    read_def $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pins of a net
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# connection edits made in this session
set pins_before {}
if {[info exists ::env(METAL_ROUTE_EDITS)]} {
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    source $::env(METAL_ROUTE_EDITS)
}

# changed nets
set channel [open $::env(METAL_ROUTE_NETS)]
set changed {}
foreach name [split [read $channel] \n] {
    set name [string trim [regsub {#.*$} $name {}]]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "metal_route: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_route: $name is a supply or special net"
    }
    dict set changed [$net getName] $net
}
close $channel
set channel [open $out/nets.txt w]
puts $channel [join [dict keys $changed] \n]
close $channel

# layers of a net's wire, from the lowest up
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} continue
        set layer [$::shape getTechLayer]
        dict set found [$layer getRoutingLevel] [$layer getName]
    }
    return [lmap level [lsort -integer [dict keys $found]] { dict get $found $level }]
}

# old wiring off the changed nets
# a net that only gained pins in this session keeps its wire, and the router adds the branches to the new
# pins, so that its wire on held layers stays. Every other changed net is routed again from its pins.
set highest_level [[$tech findLayer [lindex [split $layers -] 1]] getRoutingLevel]
dict for {name net} $changed {
    set old [wire_layers $net]
    set kept 0
    if {[dict exists $pins_before $name] && [$net getWire] ne "NULL"} {
        set before [dict get $pins_before $name]
        set after [net_pins $net]
        set kept [expr {[llength $after] > [llength $before]}]
        foreach pin $before {
            if {$pin ni $after} {
                set kept 0
            }
        }
    }
    puts "metal_route: $name had wire on [expr {[llength $old] ? $old : {no layer}}][expr {$kept ? ", kept" : ""}]"
    if {$kept} continue
    foreach layer $old {
        if {[[$tech findLayer $layer] getRoutingLevel] > $highest_level} {
            puts "metal_route: warning: $name loses wire on $layer, above the routing layers $layers"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
write_def $out/patched.def

# route in a scratch session
# the scratch session turns every held net into special wiring, which the router cannot move. It starts
# from the patched DEF because the same conversion on a session read from the database crashed.
set env(METAL_ROUTE_OUT) $out
set env(METAL_ROUTE_LAYERS) $layers
if {[catch {exec [info nameofexecutable] -exit -no_init -threads [ord::thread_count] eco/metal_route_scratch.tcl \
        > $out/scratch.log 2>@1} message]} {
    puts [exec tail -20 $out/scratch.log]
    error "metal_route: the scratch route failed, see $out/scratch.log"
}

# NETS entries of the changed nets in a DEF file
proc net_entries {file} {
    set channel [open $file]
    set entries {}
    set section {}
    set keep 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^(END )?([A-Z]+)} $line -> end word]} {
            set section [expr {$end eq "" ? $word : ""}]
            set keep 0
        } elseif {$section eq "NETS" && [regexp {^    - (\S+)} $line -> name]} {
            set keep [dict exists $::changed $name]
        }
        if {$keep} {
            dict append entries $name "$line\n"
        }
    }
    close $channel
    return $entries
}

# new wiring, read back from the scratch DEF
set entries [net_entries $out/routed.def]

set encoder [odb::new_dbWireEncoder]
dict for {name net} $changed {
    if {![dict exists $entries $name]} {
        error "metal_route: $name is missing from the scratch DEF"
    }
    set words [regexp -all -inline {\S+} [dict get $entries $name]]
    set index [lsearch -exact $words ROUTED]
    if {$index < 0 && [llength [net_pins $net]] < 2} {
        puts "metal_route: $name is left with one pin and no wire"
        continue
    }
    if {$index < 0} {
        error "metal_route: $name was not routed"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set layer [$tech findLayer [lindex $words [incr index]]]
    $encoder newPath $layer ROUTED
    set x {}
    set y {}
    while {[set word [lindex $words [incr index]]] ni {; +}} {
        switch -- $word {
            NEW {
                set layer [$tech findLayer [lindex $words [incr index]]]
                $encoder newPath $layer ROUTED
            }
            ( {
                set point {}
                while {[set word [lindex $words [incr index]]] ne ")"} {
                    lappend point $word
                }
                lassign $point point_x point_y extension
                if {$point_x ne "*"} {
                    set x $point_x
                }
                if {$point_y ne "*"} {
                    set y $point_y
                }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
            }
            RECT {
                $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
                incr index 6
            }
            default {
                set via [$tech findVia $word]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $word]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "metal_route: $name: cannot read '$word' in its routing"
                }
            }
        }
    }
    $encoder end
}

# violations of the scratch route, and of the complete result with every held net back in place
proc violations {file} {
    if {![file exists $file] || [file size $file] == 0} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
set scratch_violations [violations $out/scratch_drc.rpt]
detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
set violations [violations $out/drc.rpt]
set wiring_faults [check_wiring]
check_antennas -report_file $out/antenna.txt

# summary
set scale [expr {double([$tech getDbUnitsPerMicron])}]
set length 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {$length + [$wire getLength]}]
    puts [format "metal_route: routed %s on %s, %.2f um" $name [wire_layers $net] [expr {[$wire getLength] / $scale}]]
}
puts [format "metal_route: %d nets routed, %.2f um of wire, %d routing violations (%d in the scratch route),\
 %d wiring faults, %.1f s" [dict size $changed] [expr {$length / $scale}] $violations $scratch_violations $wiring_faults \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$violations > 0 || $scratch_violations > 0 || $wiring_faults > 0} {
    error "metal_route: routing violations or wiring faults, see $out/drc.rpt and $out/scratch_drc.rpt"
}

# result
write_db $out/ebro_xpe.odb
write_def $out/ebro_xpe.def
# the netlist leaves out fill, as the flow writes it before filling
set fill {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $out/ebro_xpe.v

# check that each changed net reads back as the router wrote it
set written [net_entries $out/ebro_xpe.def]
dict for {name net} $changed {
    regexp {\+ ROUTED.*} [dict get $entries $name] routing
    regexp {\+ ROUTED.*} [dict get $written $name] written_routing
    if {$routing ne $written_routing} {
        file delete $out/ebro_xpe.odb $out/ebro_xpe.def $out/ebro_xpe.v
        error "metal_route: the wiring of $name differs from the scratch route"
    }
}
