set stage_input build/flow/pins/ebro_xpe.odb
source flow/open_stage.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 under every row, a fine mesh on M5 and M6, M7 between them and the top, and M8 and M9 at
# the pitch of the controller's grid. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# the rows between the two register files meet the mesh's M5 only at their east end, and a clock buffer at
# their west end drops over 2 mV along its rails. One more pair of M5 straps runs just inside their west end.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set regfile_east_edges [lsort -real [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    expr {[[$inst getBBox] xMax] / double($scale)}
}]]
set core_left [expr {[[$block getCoreArea] xMin] / double($scale)}]
set channel_offset [expr {[lindex $regfile_east_edges 0] + $macro_halo + 0.3 - $core_left}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $channel_offset -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default vias between M6 and M7 put their cuts 34 nm apart, under the 45 nm that V6 spacing needs, and
# the default cuts between M8 and M9 break the wire rules of the GDS. Both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}

# register files
# a register file is narrower than two pitches of the core mesh, so it would meet one or two M5 straps of each
# net and feed its whole current through their few M5 to M6 cuts. Its own straps on M5 and M7 take it to the
# M6 mesh and the M8 straps from every part of its pins. Their halo is kept at 0.3 um, because at the
# placement halo of 1.08 um the grid cut the only M7 strap over the rows between the two register files.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0.3
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

file mkdir build/flow/grid
write_db build/flow/grid/ebro_xpe.odb
write_def build/flow/grid/ebro_xpe.def
