source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $threshold_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(TIMING_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
file mkdir $out
set def $out/$corner.def
source flow/extract.tcl

# the endpoints of the change: the COMMANDS register and read data bits 9 and 8
set groups [list commands [get_pins -hierarchical u_csr.commands*/D] \
    csr_rdata [get_ports {csr_rdata[8] csr_rdata[9]}]]
foreach {name endpoints} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where [get_full_name [get_property $path endpoint]]
            }
        }
        puts [format "metal_timing: %s %s %-9s %d endpoints, worst %+.1f ps at %s" $corner $check $name [llength $paths] \
            $worst $where]
        report_checks -to $endpoints -path_delay $delay -digits 1 -fields {slew cap} > $out/${corner}_${check}_$name.txt
    }
}
