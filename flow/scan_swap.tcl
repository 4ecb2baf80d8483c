set stage_input build/flow/grid/ebro_xpe.odb
source flow/open_stage.tcl

# flops to their SDFH twins
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} continue
    $inst getName
}]
if {[llength $left]} {
    error "scan: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}
puts "scan: $swapped flops swapped to SDFH"
global_connect

file mkdir build/flow/scan
write_db build/flow/scan/ebro_xpe.odb
write_def build/flow/scan/ebro_xpe.def
