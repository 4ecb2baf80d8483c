read_db $::env(METAL_BASE)
source eco/metal_patch.tcl
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set statements [metal_patch_read $::env(METAL_PATCH)]

# free spares by kind
# a logic spare is free while its output drives nothing, and any tie cell of a cluster may be shared
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_flop_* [$inst getName]]} continue
    set kind [metal_patch_kind [$inst getMaster]]
    if {$kind ni {TIEHI TIELO}} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    }
    dict lappend free $kind $inst
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_place {reference} {
    lassign [[metal_patch_iterm $reference] getAvgXY] found x y
    return [list $x $y]
}

# the places that each spare connects to: the pins of its sources, its loads, and the spares that it drives
# or that drive it, once they are bound
proc partners {label binding} {
    set places {}
    foreach statement $::statements {
        lassign $statement verb first second third
        switch -- $verb {
            pin {
                if {$first eq $label} {
                    set source $third
                } elseif {$third eq $label && [dict exists $binding $first]} {
                    lappend places [place_of [dict get $binding $first]]
                    continue
                } else {
                    continue
                }
                if {[dict exists $binding $source]} {
                    lappend places [place_of [dict get $binding $source]]
                } elseif {[string first / $source] > 0} {
                    lappend places [iterm_place $source]
                }
            }
            load {
                if {$second eq $label} {
                    lappend places [iterm_place $first]
                }
            }
        }
    }
    return $places
}

proc wire_length {inst places} {
    lassign [place_of $inst] x y
    set length 0
    foreach place $places {
        lassign $place px py
        incr length [expr {abs($px - $x) + abs($py - $y)}]
    }
    return $length
}

# each spare goes where its connections are shortest, twice over, so that the second pass sees the spares
# bound in the first. A spare whose connections come to more than the long-hop length takes an x2 cell where
# a free one is as near.
set long_hop [expr {$::env(METAL_LONG_HOP) * $scale}]
set labels {}
foreach statement $statements {
    lassign $statement verb label kind
    if {$verb eq "spare"} {
        dict set labels $label $kind
    }
}
set binding {}
foreach pass {1 2} {
    foreach {label kind} $labels {
        dict unset binding $label
        set taken [dict values $binding]
        set places [partners $label $binding]
        set best ""
        foreach inst [dict get $free $kind] {
            if {$inst in $taken && $kind ni {TIEHI TIELO}} continue
            set length [wire_length $inst $places]
            set strong [regexp {x2_} [[$inst getMaster] getName]]
            set score [expr {$length - ($length > $long_hop && $strong ? $scale : 0)}]
            if {$best eq "" || $score < $best_score} {
                set best $inst
                set best_score $score
                set best_length $length
            }
        }
        if {$best eq ""} {
            error "metal_pick: no free $kind for $label"
        }
        dict set binding $label $best
        dict set lengths $label [expr {$best_length / double($scale)}]
    }
}

set channel [open $::env(METAL_BINDING) w]
foreach {label kind} $labels {
    set inst [dict get $binding $label]
    puts $channel [format "%-20s %-28s # %s, %.1f um of connections by Manhattan distance" $label [$inst getName] \
        [[$inst getMaster] getName] [dict get $lengths $label]]
}
close $channel
puts "metal_pick: [dict size $labels] spares bound in $::env(METAL_BINDING)"
