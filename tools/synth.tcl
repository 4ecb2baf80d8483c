set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 8

# slow-corner libraries, macros last
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {L R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# every flop must have an SDFH twin for the scan swap after the floorplan, so the flops with Q, set or clear
# are barred. Scan flops come later, and the half-size cells are barred for routability as the platform does.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# design
read_rtl -top ebro_xpe $rtl_files

# registers keep their names and polarity, and constant or equal ones stay, so that the RTL check and
# the scan chains see every register that the RTL writes.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# clock gates and clock muxes stay as instantiated
link_design
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates
set_dont_touch [get_cells {u_core_clock_mux u_cfg_clock_mux u_nand_clock_mux}]

# functional constraints, with the port-budget procedures of the sign-off command
set signoff_sdc $env(SIGNOFF_HOME)/sdc.tcl
read_sdc -read_dir [file dirname $signoff_sdc] constraints/func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/ebro_xpe.v
