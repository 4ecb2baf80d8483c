source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/cts/ebro_xpe.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def

# hold buffers are the cells that hold repair names hold*, against every standard cell but taps and fill
set limit 8.0
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
# spare cells are counted apart and left out of the share
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
set spares ""
if {$spare_cells} {
    set spares [format ", spares apart: %d cells, %.1f um2, %.2f%% of all standard-cell area" \
        $spare_cells $spare_area [expr {100 * $spare_area / ($cell_area + $spare_area)}]]
}
puts [format "%s  hold_buffers  %d cells, %.1f of %.1f um2, %.2f%% of standard-cell area (limit under %.0f%%)%s" \
    $verdict $hold_cells $hold_area $cell_area $share $limit $spares]
if {$verdict eq "FAIL"} {
    error [format "check_hold_share: hold buffers take %.2f%% on %s" $share $def]
}
