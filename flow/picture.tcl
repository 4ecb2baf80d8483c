source flow/settings.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
read_def build/flow/place/ebro_xpe.def

# placed cells and macros, without the power grid
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden -display_option {Instances/Physical/* false} runs/place.png
