set stage_input build/flow/global/ebro_xpe.odb
source flow/open_stage.tcl
set faults {}

# every query of the constraints must match something. The queries are wrapped while the file is read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found]} {
            lappend ::faults "constraints: %1$s $args matches nothing"
        }
        return $found
    } $query]
}
read_sdc constraints/func.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}

# every endpoint timed
# an endpoint that only a set_max_delay from an asynchronous port reaches is listed by check_setup, but it is
# bounded, so it counts only where no path at all ends on it.
file mkdir build/flow/checks
check_setup -verbose -unconstrained_endpoints -no_clock > build/flow/checks/setup.txt
set report [open build/flow/checks/setup.txt]
set section ""
while {[gets $report line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[string match unconstrained* $section] && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} continue
    lappend faults "constraints: $section: $pin"
}
close $report

# macros placed, fixed, on the row grid, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "macro $name is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply: $net grid is broken: $message"
    }
}

set summary [open build/flow/checks/faults.txt w]
puts $summary [join $faults \n]
close $summary
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies are clean"
