source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# this corner's libraries alone, so that every arc of the view comes from it
foreach vt $threshold_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db build/flow/final/ebro_xpe.odb

# functional constraints without the neighbours' driving cells, which the top brings itself
file mkdir build/handoff/work
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set sdc build/handoff/work/func_$corner.sdc
set target [open $sdc w]
puts -nonewline $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# flow/extract.tcl names the SPEF after this DEF, which is never written
set def build/handoff/ebro_xpe_$corner.def
source flow/extract.tcl

# derates off, since the model takes them into its checks but not into its output arcs, and the top applies
# its own to every arc
unset_timing_derate

# arrival at one output, for the read-back check of the view
set port [get_ports {readret_out_data[0]}]
set arrivals {}
foreach delay {min max} {
    sta::redirect_string_begin
    report_checks -to $port -path_delay $delay -digits 2
    regexp {(-?[0-9.]+)\s+data arrival time} [sta::redirect_string_end] -> arrival
    lappend arrivals $arrival
}
set record [open build/handoff/work/arrival_$corner.txt w]
puts $record $arrivals
close $record
puts "handoff $corner: readret_out_data\[0\] arrives at [join $arrivals { to }] ps after core_clk"

write_timing_model -library_name ebro_xpe_[string tolower $corner] build/handoff/ebro_xpe_$corner.lib
