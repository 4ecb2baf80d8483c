source flow/settings.tcl
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/flow/place/ebro_xpe.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/place.png"}]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
read_def $def

# placed cells and macros without the power grid, and the signal wires once routed
set options [list -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_LAYERS)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
    foreach layer {M1 M8 M9} {
        lappend options -display_option [list Layers/$layer false]
    }
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution 0.2 {*}$options $picture
