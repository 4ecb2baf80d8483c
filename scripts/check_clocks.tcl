source flow/settings.tcl
source flow/libraries.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/cts/ebro_xpe.def"}]
set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "flow/skew_schedule.tcl"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def
source $platform/setRC.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_EXTRACT)]} {
    source flow/extract.tcl
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source $plan

set insertion_limit 350
set skew_limit 80
set offset_limit 120
set failures 0

proc judge {rule passed detail} {
    puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
    if {!$passed} {
        incr ::failures
    }
}

# latency at SS, midway between early and late, as the port budgets count it
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# every core_clk sink
set scheduled {}
foreach {name offset} $skew_schedule {
    dict set scheduled $name $offset
}
set sinks [get_pins [all_registers -clock core_clk -clock_pins]]
foreach {macro pin} {fakeram_256x128 clk fakeregfile_64x64 wclk} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
        lappend sinks [get_pins [get_full_name $cell]/$pin]
    }
}
set latencies {}
foreach pin $sinks {
    set name [string map {\\ {}} [get_full_name $pin]]
    set value [latency $pin]
    if {$value ne ""} {
        dict set latencies $name $value
    }
}
set listing [open [file rootname $def].clocks.txt w]
dict for {name value} $latencies {
    puts $listing [format "%8.1f %s" $value $name]
}
close $listing
lassign [lsort -real -stride 2 -index 1 -decreasing $latencies] slowest_pin slowest
judge insertion [expr {$slowest <= $insertion_limit}] \
    [format "%d core_clk sinks, latest %.1f ps at %s (limit %d ps)" [dict size $latencies] $slowest $slowest_pin $insertion_limit]

# skew among unscheduled sinks, and their mean over the registers
set plain {}
set registers {}
dict for {name value} $latencies {
    if {[dict exists $scheduled $name]} continue
    lappend plain $value
    if {![string match *fakeregfile* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
        lappend registers $value
    }
}
set earliest [tcl::mathfunc::min {*}$plain]
set latest [tcl::mathfunc::max {*}$plain]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
judge skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%d unscheduled sinks from %.1f to %.1f ps, skew %.1f ps (limit %d ps), register mean %.1f ps" \
        [llength $plain] $earliest $latest [expr {$latest - $earliest}] $skew_limit $mean]

# the register mean against the one that the top balances to, where the configuration gives one. Placement
# estimates price clock wires higher than extraction, so the tree is held to the mean of the same step.
if {![info exists ::env(CHECK_EXTRACT)]} {
    set clock_mean_target $clock_mean_target_tree
}
if {$clock_mean_target ne ""} {
    judge mean [expr {abs($mean - $clock_mean_target) <= $clock_mean_window}] \
        [format "core_clk register mean %.1f ps, target %.1f ps, off by %+.1f ps (limit %.0f ps)" \
            $mean $clock_mean_target [expr {$mean - $clock_mean_target}] $clock_mean_window]
}

# each scheduled pin against its plan
dict for {name planned} $scheduled {
    if {![dict exists $latencies $name]} {
        judge schedule 0 "$name is not a core_clk sink"
        continue
    }
    set achieved [expr {[dict get $latencies $name] - $mean}]
    judge schedule [expr {abs($achieved) <= $offset_limit && abs($achieved - $planned) <= $schedule_tolerance}] \
        [format "%s planned %+d ps (%.1f), achieved %+.1f ps (%.1f), off by %+.1f ps" $name $planned \
            [expr {$mean + $planned}] $achieved [dict get $latencies $name] [expr {$achieved - $planned}]]
}

# cfg_clk against core_clk
set cfg {}
foreach pin [get_pins [all_registers -clock cfg_clk -clock_pins]] {
    set value [latency $pin]
    if {$value ne ""} {
        lappend cfg $value
    }
}
set cfg_mean [expr {[tcl::mathop::+ {*}$cfg] / [llength $cfg]}]
judge cfg_clk [expr {abs($cfg_mean - $mean) <= $schedule_tolerance}] \
    [format "cfg_clk mean %.1f ps over %d registers, core_clk mean %.1f ps, apart %+.1f ps" \
        $cfg_mean [llength $cfg] $mean [expr {$cfg_mean - $mean}]]

if {$failures} {
    error "check_clocks: $failures rules failed on $def"
}
puts "check_clocks: every rule passed on $def"
