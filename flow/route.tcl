set stage_input build/flow/cts/ebro_xpe.odb
source flow/open_modes.tcl

# global route
set_global_routing_layer_adjustment $lowest_signal_layer-$highest_signal_layer $layer_adjustment
file mkdir build/flow/route
global_route -congestion_report_file build/flow/route/congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global routes, with room in the slew limits for the extracted wires
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/flow/route/setup_global.txt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > build/flow/route/hold_global.txt
report_checks -path_delay min -corner shift_SS -group_path_count 5 -digits 1 > build/flow/route/hold_shift_global.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db build/flow/route/global.odb

# detailed route
detailed_route -output_drc build/flow/route/drc.rpt -verbose 1
check_antennas -report_file build/flow/route/antenna.txt

write_db build/flow/route/ebro_xpe.odb
write_def build/flow/route/ebro_xpe.def
