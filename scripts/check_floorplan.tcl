source flow/settings.tcl
source flow/libraries.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/place/ebro_xpe.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc judge {rule passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / $::scale}]
}

# starting utilization
set cell_area 0.0
set macro_area 0.0
set netlist [open build/flow/synth/ebro_xpe.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} continue
    regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} $master_name {SDFH\1} master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# spare cells of the layout, which the synthesized netlist never holds, stated beside it
set placed_area 0.0
set placed_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    incr placed_cells
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
}
set spares ""
if {$spare_cells} {
    set spares [format ", spares outside it: %d cells, %.1f um2, %.2f%% of the placed standard-cell area and %.2f%% of the cells" \
        $spare_cells $spare_area [expr {100 * $spare_area / $placed_area}] [expr {100.0 * $spare_cells / $placed_cells}]]
}
judge utilization [expr {abs($utilization - 100 * $core_utilization) <= 1.0 && $core_utilization == 0.54}] \
    [format "%.2f%% of a %.0f um2 core (target %.0f%% within a point)%s" $utilization $core_area [expr {100 * $core_utilization}] $spares]

# outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001 && abs($ratio - 1.5) < 0.001}] \
    [format "die %.3f x %.3f um, ratio %.4f (frozen %.2f x %.2f um)" [microns [$die dx]] [microns [$die dy]] $ratio $die_width $die_height]

# macro row and orientations
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend regfiles $inst
    }
}
judge macro_count [expr {[dict size $banks] == 8 && [llength $regfiles] == 2}] "[dict size $banks] SRAMs, [llength $regfiles] register files"
set wrong {}
dict for {bank inst} $banks {
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        lappend wrong "bank $bank is [$inst getOrient], not $expected"
    }
}
judge orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "even banks MY, odd banks R0"}]

set narrow {}
set row_y [[[dict get $banks 0] getBBox] yMin]
set uneven 0
for {set bank 0} {$bank < 8} {incr bank 2} {
    set west [[dict get $banks $bank] getBBox]
    set east [[dict get $banks [expr {$bank + 1}]] getBBox]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$channel < $least_channel} {
        lappend narrow [format "banks %d and %d: %.2f um" $bank [expr {$bank + 1}] $channel]
    }
    if {[$west yMin] != $row_y || [$east yMin] != $row_y} {
        set uneven 1
    }
}
judge channels [expr {![llength $narrow] && !$uneven}] [expr {[llength $narrow] ? [join $narrow {; }] : "four channels of $least_channel um or more, one row"}]

set south_band [expr {$row_y - [$core yMin]}]
set low {}
foreach inst $regfiles {
    if {[[$inst getBBox] yMax] > $row_y} {
        lappend low [$inst getName]
    }
}
judge register_files [expr {![llength $low]}] [format "in the south band of %.2f um" [microns $south_band]]

# halos and blockages
set halo [expr {round($macro_halo * $scale) - 1}]
set crowded {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst [concat [dict values $banks] $regfiles] {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend crowded "[$row getName] at [$inst getName]"
        }
    }
}
set open_gaps {}
foreach bank {1 3 5} {
    set left [[[dict get $banks $bank] getBBox] xMax]
    set right [[[dict get $banks [expr {$bank + 1}]] getBBox] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $row_y} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_gaps "banks $bank and [expr {$bank + 1}]"
    }
}
judge keep_outs [expr {![llength $crowded] && ![llength $open_gaps]}] \
    [expr {[llength $crowded] || [llength $open_gaps] ? "[llength $crowded] rows in halos, gaps open: $open_gaps" : "halos of $macro_halo um, three blocked gaps"}]

# pin edges and layers
set sides {
    north {M5 M7} {host_ reloc_ spill_ fill_ release_ readret_out_}
    south {M5 M7} {sched_cmd_ sched_status_ egress_ readret_in_}
    west {M4 M6} {csr_ core_clk cfg_clk nand_clk scan_clk core_rst_n cfg_rst_n nand_rst_n test_mode scan_en scan_in scan_out}
}
set misplaced {}
set crossing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x <= [$die xMin] + 1000 ? "west" : "east"}]
    set expected ""
    foreach {side layers prefixes} $sides {
        foreach prefix $prefixes {
            if {[string match ${prefix}* $name]} {
                set expected $side
                set allowed $layers
            }
        }
    }
    if {$expected ne $edge || $layer ni $allowed} {
        lappend misplaced "$name on $edge $layer"
    }
    if {[regexp {^readret_(in|out)_(.*)$} $name -> way bit]} {
        dict set crossing $bit $way $x
    }
}
judge pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] wrong, such as [lindex $misplaced 0]" : "every port on its edge and layers"}]
set skewed 0
dict for {bit ways} $crossing {
    if {![dict exists $ways in] || ![dict exists $ways out] || [dict get $ways in] != [dict get $ways out]} {
        incr skewed
    }
}
judge read_return [expr {$skewed == 0 && [dict size $crossing] == 272}] "[dict size $crossing] bits, $skewed not straight across"

# scan chains
set domain {}
foreach clock {core_clk cfg_clk nand_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        dict set domain [string map {\\ {}} [get_full_name $cell]] $clock
    }
}

# scan inputs and ports behind buffers and inverter pairs. Repair after the tree splits some high-fanout
# outputs, a reset synchronizer's among them, with inverter pairs that the scan path passes too.
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm isInputSignal] && [string match INV* $master]} {
                foreach second [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$second isInputSignal] && [string match INV* [[[$second getInst] getMaster] getName]]} {
                        lappend nets [[[$second getInst] findITerm Y] getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

set lengths {}
set chain_faults {}
set seen {}
for {set chain 0} {$chain < $core_chains + 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set ends_at_port 0
    while {1} {
        set next [reached $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after [llength $flops] flops"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$chain\]"} {
            set ends_at_port 1
            break
        }
        if {[string match scan_out* $next] || [dict exists $seen [$next getName]]} {
            lappend chain_faults "chain $chain runs into $next"
            break
        }
        lappend flops $next
        dict set seen [$next getName] $chain
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends_at_port} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $flops] && [regexp {\.stage1(\\?\[|\$)} [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $chain ends on the first stage [[lindex $flops end] getName]"
    }
    set clocks [lsort -unique [lmap inst $flops { dict get $domain [string map {\\ {}} [$inst getName]] }]]
    set expected [expr {$chain < $core_chains ? "core_clk" : $chain == $core_chains ? "cfg_clk" : "nand_clk"}]
    if {$clocks ne $expected} {
        lappend chain_faults "chain $chain holds $clocks, not $expected alone"
    }
    lappend lengths [llength $flops]
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {($longest - $shortest) > $chain_balance * $longest} {
    lappend chain_faults "core_clk chains from $shortest to $longest flops"
}
foreach clock {cfg_clk nand_clk} chain [list $core_chains [expr {$core_chains + 1}]] {
    set whole [llength [lsearch -all [dict values $domain] $clock]]
    if {[lindex $lengths $chain] != $whole} {
        lappend chain_faults "chain $chain holds [lindex $lengths $chain] of the $whole $clock flops"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $seen] != $scan_flops} {
    lappend chain_faults "[dict size $seen] of $scan_flops scan flops are on chains"
}
judge scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "16 chains, core_clk $shortest to $longest flops, cfg_clk [lindex $lengths $core_chains], nand_clk [lindex $lengths end]"}]

# routing layers
judge routing_layers [expr {$highest_signal_layer eq "M7" && $lowest_signal_layer in {M1 M2}}] \
    "signals on $lowest_signal_layer to $highest_signal_layer"

if {$failures} {
    error "check_floorplan: $failures rules failed on $def"
}
puts "check_floorplan: every rule passed on $def"
