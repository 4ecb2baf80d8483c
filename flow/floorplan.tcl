source flow/settings.tcl
source flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog build/flow/synth/ebro_xpe.v
link_design ebro_xpe
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $setup_only_cells]

set db [ord::get_db]
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# starting area, flops counted at the size of their scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# frozen outline, the core four rows in from the die on every side
set margin $core_margin
set row_height 0.27
set site_width 0.054
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
if {abs($core_height + 2 * $margin - $die_height) > 1e-6} {
    error "floorplan: a die height of $die_height um is not a whole number of rows inside its margins"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($scale)}]
set core_bottom [expr {[$core yMin] / double($scale)}]
set core_right [expr {[$core xMax] / double($scale)}]
set core_top [expr {[$core yMax] / double($scale)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# parity SRAMs in four face-to-face pairs
# even banks are mirrored (pins east) and odd banks are not (pins west), and each pair faces its own channel.
# pairs stand back to back, two halos apart, after the west column. The channel takes what the row leaves
# over, and must keep a 14 um row between the halos so that it gets taps.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 8} {
    error "floorplan: found [dict size $banks] parity SRAMs, not 8"
}
set sram_width 16.72
set sram_height 84.0
set halo $macro_halo
set back_gap [expr {2 * $halo}]
set row_left [expr {$core_left + round($west_column / $site_width) * $site_width}]
set row_room [expr {$core_right - 1.0 - $row_left}]
set channel [expr {floor(($row_room - 8 * $sram_width - 3 * $back_gap) / 4 / $site_width) * $site_width}]
if {$channel < $least_channel || $channel - 2 * $halo < 14.0} {
    error "floorplan: a bank channel of $channel um is too narrow for the pipelines and their taps"
}
set row_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $sram_height) / 2 / $row_height) * $row_height}]

# the SRAMs' M4 pins must lie on M4 tracks for the router to reach them, and the macros on the row grid. The
# bank row moves up by whole rows until the placer leaves a trial macro where it was put.
set trial [lindex [dict values $banks] 0]
foreach rows {0 1 2 3 4 5 6 7} {
    set candidate [expr {$row_bottom + $rows * $row_height}]
    $trial setPlacementStatus PLACED
    place_macro -macro_name [$trial getName] -location [list $row_left $candidate] -orientation MY
    if {abs([[$trial getBBox] yMin] - round($candidate * $scale)) == 0} {
        set row_bottom $candidate
        break
    }
}
$trial setPlacementStatus PLACED

# each lower-left corner is rounded up onto the site grid, which keeps every gap at its nominal width or more.
set x $row_left
dict for {bank inst} [lsort -stride 2 -integer -index 0 $banks] {
    if {$bank % 2 == 0} {
        set orientation MY
    } else {
        set orientation R0
    }
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set bank_left $bank $x
    set x [expr {$x + $sram_width + ($bank % 2 == 0 ? $channel : $back_gap)}]
}
puts [format "floorplan: bank row from x %.3f, channel %.3f um, south band %.2f um, north band %.2f um" \
    $row_left $channel [expr {$row_bottom - $core_bottom}] [expr {$core_top - $row_bottom - $sram_height}]]

# back-to-back gaps between pairs
foreach bank {1 3 5} {
    set x [expr {[dict get $bank_left $bank] + $sram_width}]
    set next [dict get $bank_left [expr {$bank + 1}]]
    create_blockage -region [list $x [expr {$row_bottom - $halo}] $next [expr {$row_bottom + $sram_height + $halo}]]
}

# FIFO register files under the egress pins
source flow/edges.tcl
set egress_x {}
foreach slot [edge_slots south] {
    if {[string match egress_* [lindex $slot 0]]} {
        lappend egress_x [lindex $slot 2]
    }
}
set egress_middle [expr {([tcl::mathfunc::min {*}$egress_x] + [tcl::mathfunc::max {*}$egress_x]) / 2}]
set regfiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getName
}]]
if {[llength $regfiles] != 2} {
    error "floorplan: found [llength $regfiles] register files, not 2"
}
set regfile_width 8.36
set regfile_height 28.0
set regfile_channel [expr {round(6.0 / $site_width) * $site_width}]
set regfile_bottom [expr {$core_bottom + round($halo / $row_height) * $row_height}]
if {$regfile_bottom + $regfile_height + 2 * $halo > $row_bottom} {
    error "floorplan: the south band is too low for the register files"
}
set left_x [expr {$core_left + round(($egress_middle - $regfile_channel / 2 - $regfile_width - $core_left) / $site_width) * $site_width}]
place_macro -macro_name [lindex $regfiles 0] -location [list $left_x $regfile_bottom] -orientation MY
set right_x [expr {$core_left + ceil(($left_x + $regfile_width + $regfile_channel - $core_left) / $site_width - 1e-6) * $site_width}]
place_macro -macro_name [lindex $regfiles 1] -location [list $right_x $regfile_bottom] -orientation R0
foreach name $regfiles {
    [$block findInst $name] setPlacementStatus FIRM
}

# rows cut around the macros, taps every 25 um
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

file mkdir build/flow/floorplan
set report [open build/flow/floorplan/floorplan.txt w]
puts $report [format "cell_area_um2 %.2f\nmacro_area_um2 %.2f\ncore_area_um2 %.2f\nutilization_pct %.2f\ndie_um %.3f %.3f\nchannel_um %.3f" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $die_width $die_height $channel]
close $report
write_db build/flow/floorplan/ebro_xpe.odb
write_def build/flow/floorplan/ebro_xpe.def
