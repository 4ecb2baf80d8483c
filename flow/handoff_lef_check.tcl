set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef build/handoff/ebro_xpe.lef

set master [[ord::get_db] findMaster ebro_xpe]
if {$master eq "NULL"} {
    error "handoff lef: no macro ebro_xpe"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "handoff lef: %s %.3f x %.3f um, class %s" [$master getName] $width $height [$master getType]]

# ports of the netlist, one name a bit
set netlist [open build/handoff/ebro_xpe.v]
set text [read $netlist]
close $netlist
set ports {}
foreach {- - range msb lsb names} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
    foreach name [split [string map {, " "} $names]] {
        if {$name eq ""} {
            continue
        }
        if {$range eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
}

# signal pins by layer and edge
set layers [dict create]
set edges [dict create]
set supplies {}
set bare {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set supply_layer [[$box getTechLayer] getName]
            }
        }
        lappend supplies "$name $shapes on $supply_layer"
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
        lappend bare $name
        continue
    }
    set box [lindex $boxes 0]
    dict incr layers [[$box getTechLayer] getName]
    if {[$box xMin] == 0} {
        dict incr edges west
    } elseif {[$box xMax] == [$master getWidth]} {
        dict incr edges east
    } elseif {[$box yMax] == [$master getHeight]} {
        dict incr edges north
    } elseif {[$box yMin] == 0} {
        dict incr edges south
    } else {
        dict incr edges inside
    }
    set pins($name) 1
}
set missing {}
foreach port $ports {
    if {![info exists pins($port)]} {
        lappend missing $port
    }
}
set signal_count [array size pins]
puts "handoff lef: $signal_count signal pins for [llength $ports] netlist ports, by layer [lsort -stride 2 [dict get $layers]], by edge $edges"
puts "handoff lef: supply pins [join $supplies {, }]"

set closed {}
foreach box [$master getObstructions] {
    lappend closed [[$box getTechLayer] getName]
}
puts "handoff lef: obstructions on [lsort -unique $closed]"

# failures
if {[llength $bare] > 0 || [llength $missing] > 0 || $signal_count != [llength $ports]} {
    error "handoff lef: pins without shapes [llength $bare], netlist ports without a pin [llength $missing] (such as [lindex $missing 0])"
}
if {[llength $supplies] != 2} {
    error "handoff lef: supply pins are [llength $supplies], not 2"
}
foreach layer [dict keys $layers] {
    if {$layer ni {M4 M5 M6 M7}} {
        error "handoff lef: signal pins on $layer"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $closed} {
        error "handoff lef: $layer is open over the block"
    }
}
puts "handoff lef: PASS"
