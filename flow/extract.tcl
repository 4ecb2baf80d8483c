# routed wires, extracted as the sign-off timing extracts them: cut resistances of the kit's wire tables, then
# through a SPEF file, which is what brings the wires into timing.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
set spef_file [file rootname $def].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
