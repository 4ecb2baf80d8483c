set stage_input build/flow/floorplan/ebro_xpe.odb
source flow/open_stage.tcl
source flow/edges.tcl

# pin order by edge
foreach edge {north south west} {
    foreach slot [edge_slots $edge] {
        lassign $slot name layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: no slot for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}

file mkdir build/flow/pins
write_db build/flow/pins/ebro_xpe.odb
write_def build/flow/pins/ebro_xpe.def
