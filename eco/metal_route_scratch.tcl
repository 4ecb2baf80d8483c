source eco/metal_route_lef.tcl
set out $::env(METAL_ROUTE_OUT)
read_def $out/patched.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set channel [open $out/nets.txt]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
    dict set routed $name 1
}
close $channel

# held nets as special wires
# every net but the changed ones becomes special, with its shapes copied as special boxes, so that the
# router takes it as fixed metal. Wires of ordinary nets are moved aside by the router, whatever their
# wire type or dont_touch, and a net without wire would be routed again.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "metal_route: $held nets held as $boxes special shapes, [dict size $routed] nets to route"

# route
set layers $::env(METAL_ROUTE_LAYERS)
lassign [split $layers -] lowest highest
set_routing_layers -signal $layers
global_route -verbose
detailed_route -output_drc $out/scratch_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -bridge_antennas -no_timing -verbose 1

# antenna cures by diodes would add cells, which the splice cannot carry
if {[llength [$block getInsts]] != $cells} {
    error "metal_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
write_def $out/routed.def
