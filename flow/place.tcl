set stage_input build/flow/global/ebro_xpe.odb
source flow/open_stage.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# legal rows and port buffers, then the scan_en tree and the electrical repairs, which also cover the new
# wires from the logic to the port buffers
detailed_placement
buffer_ports
repair_design -case_ports
detailed_placement
check_placement

# timing at the slow corner, functional mode, ideal clocks
estimate_parasitics -placement
file mkdir build/flow/place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/flow/place/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > build/flow/place/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/place/electrical.txt
report_wns -digits 1 > build/flow/place/summary.txt
report_tns -digits 1 >> build/flow/place/summary.txt
report_design_area >> build/flow/place/summary.txt
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set summary [open build/flow/place/summary.txt a]
puts $summary "placed cells $cells, taps excluded"
close $summary
report_wns -digits 1
report_tns -digits 1
report_design_area
puts "placed cells $cells, taps excluded"

write_db build/flow/place/ebro_xpe.odb
write_def build/flow/place/ebro_xpe.def
write_verilog build/flow/place/ebro_xpe.v
