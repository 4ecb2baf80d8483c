lassign $argv slow fast view

proc read_rows {file} {
    set source [open $file]
    set lines [lrange [split [string trim [read $source]] \n] 1 end]
    close $source
    set rows {}
    foreach line $lines {
        set fields [split $line ,]
        if {[llength $fields] != 10} {
            error "schedule_merge: $file: unparsed line '$line'"
        }
        lassign $fields pin planned mean latency offset kind start end slack at_mean
        dict set rows $pin planned $planned
        dict set rows $pin mean $mean
        dict set rows $pin latency $latency
        dict set rows $pin offset $offset
        dict set rows $pin $kind [list $start $end $slack $at_mean]
    }
    if {![dict size $rows]} {
        error "schedule_merge: $file holds no pin"
    }
    return $rows
}

set slow_rows [read_rows $slow]
set fast_rows [read_rows $fast]
if {[lsort [dict keys $slow_rows]] ne [lsort [dict keys $fast_rows]]} {
    error "schedule_merge: the corners list different pins"
}

set columns {
    pin planned_offset_ps planned_latency_ss_ps
    latency_ss_ps offset_ss_ps offset_ss_from_plan_ps latency_ff_ps offset_ff_ps
    hold_in_ff_startpoint hold_in_ff_endpoint hold_in_ff_slack_ps hold_in_ff_slack_at_mean_ps
    setup_in_ss_startpoint setup_in_ss_endpoint setup_in_ss_slack_ps setup_in_ss_slack_at_mean_ps
    hold_out_ff_startpoint hold_out_ff_endpoint hold_out_ff_slack_ps hold_out_ff_slack_at_mean_ps
}
set target [open $view.new w]
puts $target [join $columns ,]
dict for {pin slow_row} $slow_rows {
    set fast_row [dict get $fast_rows $pin]
    foreach {row kind} {fast_row hold_in slow_row setup_in fast_row hold_out} {
        if {![dict exists [set $row] $kind]} {
            error "schedule_merge: no $kind path for $pin"
        }
    }
    set planned [dict get $slow_row planned]
    set offset [dict get $slow_row offset]
    set fields [list $pin $planned [format %.1f [expr {[dict get $slow_row mean] + $planned}]] \
        [dict get $slow_row latency] $offset [format %+.1f [expr {$offset - $planned}]] \
        [dict get $fast_row latency] [dict get $fast_row offset]]
    lappend fields {*}[dict get $fast_row hold_in] {*}[dict get $slow_row setup_in] {*}[dict get $fast_row hold_out]
    puts $target [join $fields ,]
}
close $target
file rename -force $view.new $view
puts "schedule: [dict size $slow_rows] pins written to $view"
