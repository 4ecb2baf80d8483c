source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# this corner's libraries alone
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

# the block's own constraints, derates included, as sign-off times it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

file mkdir build/handoff/work
set def build/handoff/work/schedule_$corner.def
source flow/extract.tcl
source flow/skew_schedule.tcl

# latency midway between early and late, as the port budgets count it
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# unscheduled mean over the core_clk registers, the register files left out
set scheduled [dict keys $skew_schedule]
set latencies {}
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {$name in $scheduled} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} continue
    set value [latency $pin]
    if {$value ne ""} {
        lappend latencies $value
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "schedule %s: unscheduled mean %.1f ps over %d registers" $corner $mean [llength $latencies]]

# worst path of one kind as start, end and slack
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "schedule_view: no $delay path $args"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [string map {\\ {}} $start] [string map {\\ {}} $end] [get_property $path slack]]
}

# each early pin with the paths through its macro
# setup into the inputs is taken at SS, hold into the inputs and hold from the outputs at FF
set listing build/handoff/work/schedule_$corner.csv
set table [open $listing.new w]
puts $table "pin,planned,mean,latency,offset,path,startpoint,endpoint,slack,slack_at_mean"
foreach {name planned} $skew_schedule {
    set pin [get_pins $name]
    set value [latency $pin]
    if {$value eq ""} {
        error "schedule_view: no core_clk arrival at $name"
    }
    set offset [expr {$value - $mean}]
    set macro [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $pin]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]

    # the slack at the mean is the built slack moved by the pin's offset at this corner, with the capture
    # clock later for paths into the macro and the launch later for paths out of it. every such path shares
    # the one clock pin, so the worst path stays the worst.
    if {$corner eq "SS"} {
        set paths [list setup_in [worst_path max -to $inputs] [expr {-$offset}]]
    } else {
        set paths [list hold_in [worst_path min -to $inputs] $offset \
            hold_out [worst_path min -through $outputs] [expr {-$offset}]]
    }
    foreach {kind path shift} $paths {
        lassign $path start end slack
        puts $table [format "%s,%d,%.1f,%.1f,%.1f,%s,%s,%s,%.1f,%.1f" $name $planned $mean $value $offset $kind \
            $start $end $slack [expr {$slack + $shift}]]
    }
}
close $table
file rename -force $listing.new $listing
puts "schedule $corner: [expr {[llength $skew_schedule] / 2}] pins written"
