set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# flops by clock domain, under the functional clocks
set domains {}
foreach clock {core_clk cfg_clk nand_clk} {
    dict set domains $clock [lmap cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }]
}
set chained 0
dict for {clock flops} $domains {
    incr chained [llength $flops]
}
set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
if {$chained != [llength $scan_flops]} {
    error "scan: [llength $scan_flops] scan flops, but [expr {$chained}] of them found in the three clock domains"
}

# serpentine order in 5 um bands
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / 5000)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# a synchronizer's first stage is followed by its own second stage, which keeps it feeding nothing else and
# no chain ending on it. Second stages are taken out before the chains are cut and put back behind their pair.
proc synchronizer_pairs {flops} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst $flops {
        if {[regsub {\.stage1(\\?\[|\$)} [$inst getName] {.stage2\1} partner_name]} {
            set partner [$block findInst $partner_name]
            if {$partner ne "NULL"} {
                dict set pairs $inst $partner
            }
        }
    }
    return $pairs
}

proc with_partners {flops pairs} {
    set ordered {}
    foreach inst $flops {
        lappend ordered $inst
        if {[dict exists $pairs $inst]} {
            lappend ordered [dict get $pairs $inst]
        }
    }
    return $ordered
}

proc without_partners {flops pairs} {
    set seconds [dict values $pairs]
    return [lmap inst $flops {
        if {$inst in $seconds} continue
        set inst
    }]
}

# 14 core_clk chains cut from vertical strips of equal count, then the whole cfg_clk and nand_clk domains
set chains {}
set core_pairs [synchronizer_pairs [dict get $domains core_clk]]
set core_flops [without_partners [dict get $domains core_clk] $core_pairs]
set keyed [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]
set by_x [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [with_partners [serpentine [lrange $by_x $first $last]] $core_pairs]
}
foreach clock {cfg_clk nand_clk} {
    set pairs [synchronizer_pairs [dict get $domains $clock]]
    lappend chains [with_partners [serpentine [without_partners [dict get $domains $clock] $pairs]] $pairs]
}

# stitch each chain
set index 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # the RTL ties scan_out low through a port buffer, which the chain end replaces
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set source [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
                odb::dbNet_destroy $source
            }
        }
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied
    $scan_out connect $previous
    puts "scan: chain $index has [llength $flops] flops"
    incr index
}
