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

# cells by threshold flavour, the suffix of the master name, without taps and fill, and with spare cells
# counted apart
set limit 35.0
set counts {L 0 R 0 SL 0}
set spare_cells 0
set all_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr all_cells
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set spares ""
if {$spare_cells} {
    set spares [format ", spares apart: %d cells, %.2f%% of all cells" $spare_cells [expr {100.0 * $spare_cells / $all_cells}]]
}
puts [format "%s  slvt_share  %d SLVT, %d LVT, %d RVT cells, SLVT %.2f%% (limit %.0f%%)%s" \
    $verdict [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $limit $spares]
if {$verdict eq "FAIL"} {
    error [format "check_vt_share: SLVT takes %.2f%% of the cells on %s" $share $def]
}
