# A patch description has one statement a line, and # starts a comment:
#   spare LABEL KIND        a spare gate (INV, NAND2, OR4 ...) or tie cell (TIEHI, TIELO), bound to an instance
#   pin LABEL PIN SOURCE    an input of a spare moved off its tie onto SOURCE
#   load INST/PIN SOURCE    a load pin of the base moved onto SOURCE
# SOURCE is INST/PIN, the net on that pin of the base, or the LABEL of a spare, whose output drives a new net
# eco_LABEL. Instance names are written as in the Verilog netlist.

proc metal_patch_read {file} {
    set channel [open $file]
    set statements {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            spare - load {
                if {[llength $words] != 3} {
                    error "metal_patch: $file: bad statement: $line"
                }
            }
            pin {
                if {[llength $words] != 4} {
                    error "metal_patch: $file: bad statement: $line"
                }
            }
            default {
                error "metal_patch: $file: unknown statement: $line"
            }
        }
        lappend statements $words
    }
    close $channel
    return $statements
}

# a binding file has one label and its instance a line
proc metal_patch_binding {file} {
    set channel [open $file]
    set binding {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        if {[llength $line] != 2} {
            error "metal_patch: $file: bad binding: $line"
        }
        dict set binding {*}$line
    }
    close $channel
    return $binding
}

proc metal_patch_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal_patch: no instance $name"
    }
    return $inst
}

proc metal_patch_iterm {reference} {
    set slash [string last / $reference]
    set inst [metal_patch_instance [string range $reference 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_patch: no pin $reference"
    }
    return $iterm
}

proc metal_patch_kind {master} {
    return [regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} [$master getName] {}]
}

# moves an iterm from its net onto another, with dont_touch lifted for the move alone
proc metal_patch_move {iterm net touched_name} {
    upvar $touched_name touched
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
        dict set touched [$old getName] 1
    }
    set held_new [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_new
    $inst setDoNotTouch $held_inst
    dict set touched [$net getName] 1
}

# applies the statements with the spares bound as a dict of label and instance name, and returns the names of
# the nets whose pins changed
proc metal_patch_apply {statements binding} {
    set block [ord::get_db_block]
    set spares {}
    set labels {}
    set outputs {}
    set touched {}

    # spares, each free and of its kind
    foreach statement $statements {
        lassign $statement verb label kind
        if {$verb ne "spare"} continue
        if {![dict exists $binding $label]} {
            error "metal_patch: spare $label is bound to no instance"
        }
        set inst [metal_patch_instance [dict get $binding $label]]
        if {[metal_patch_kind [$inst getMaster]] ne $kind} {
            error "metal_patch: $label needs a $kind, [$inst getName] is a [[$inst getMaster] getName]"
        }
        if {[dict exists $spares [$inst getName]]} {
            error "metal_patch: [$inst getName] is bound twice"
        }
        dict set spares [$inst getName] $label
        if {$kind in {TIEHI TIELO}} {
            set net [[$inst findITerm [expr {$kind eq "TIEHI" ? "H" : "L"}]] getNet]
            if {$net eq "NULL"} {
                error "metal_patch: tie cell [$inst getName] drives no net"
            }
        } else {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                error "metal_patch: [$inst getName] is not free, its output drives [[$output getNet] getName]"
            }
            set net [odb::dbNet_create $block eco_$label]
            if {$net eq "NULL"} {
                error "metal_patch: net eco_$label exists"
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $output connect $net
            $inst setDoNotTouch $held
            dict set touched [$net getName] 1
        }
        dict set outputs $label $net
        dict set labels $label $inst
    }

    # spare inputs and base loads
    foreach statement $statements {
        set verb [lindex $statement 0]
        if {$verb eq "spare"} continue
        set source [lindex $statement end]
        if {[dict exists $outputs $source]} {
            set net [dict get $outputs $source]
        } else {
            set net [[metal_patch_iterm $source] getNet]
            if {$net eq "NULL"} {
                error "metal_patch: $source is on no net"
            }
        }
        if {$verb eq "pin"} {
            lassign $statement - label pin
            set iterm [[dict get $labels $label] findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                error "metal_patch: $label has no input $pin"
            }
        } else {
            set iterm [metal_patch_iterm [lindex $statement 1]]
            if {![$iterm isInputSignal]} {
                error "metal_patch: [lindex $statement 1] is no input"
            }
            if {[dict exists $spares [[$iterm getInst] getName]]} {
                error "metal_patch: [lindex $statement 1] is a spare's pin, give it as pin"
            }
        }
        metal_patch_move $iterm $net touched
    }
    return [lsort [dict keys $touched]]
}
