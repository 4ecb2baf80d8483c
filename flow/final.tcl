set stage_input build/flow/eco/ebro_xpe.odb
source flow/open_modes.tcl

# netlist without fill, then fill in every row and the database as routed
file mkdir build/flow/final
write_verilog build/flow/final/ebro_xpe.v
filler_placement $fill_cells
global_connect
check_placement
write_db build/flow/final/ebro_xpe.odb
write_def build/flow/final/ebro_xpe.def

# timing on extracted wires
set def build/flow/final/ebro_xpe.def
source flow/extract.tcl
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/flow/final/setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > build/flow/final/hold_ff.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > build/flow/final/hold_ss.txt
report_checks -path_delay min -corner shift_FF -group_path_count 5 -digits 1 > build/flow/final/hold_shift_ff.txt
report_checks -path_delay min -corner shift_SS -group_path_count 5 -digits 1 > build/flow/final/hold_shift_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/final/electrical.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
