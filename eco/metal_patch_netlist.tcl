source flow/settings.tcl
source spares/flow/spare_settings.tcl
source eco/metal_patch.tcl
set out $::env(METAL_OUT)
file mkdir $out

# base netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source flow/libraries.tcl
read_verilog $::env(METAL_NETLIST)
link_design ebro_xpe
set block [ord::get_db_block]
set db [ord::get_db]

# unplaced clusters of the CSR's content, tied as the spare insertion ties them
set clusters [expr {[info exists ::env(METAL_CLUSTERS)] ? $::env(METAL_CLUSTERS) : 4}]
set free {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set high_net [odb::dbNet_create $block spare_${cluster}_tie_hi]
    set low_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set numbers {}
    foreach {name count} [concat $spare_cluster $spare_cluster_csr [list $spare_tie_high 1 $spare_tie_low 1]] {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster $name]
            set kind [metal_patch_kind $master]
            set base [string tolower $kind]
            set number [expr {[dict exists $numbers $base] ? [dict get $numbers $base] : 0}]
            dict set numbers $base [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${base}_$number]
            switch -- $kind {
                TIEHI { [$inst findITerm H] connect $high_net }
                TIELO { [$inst findITerm L] connect $low_net }
                default {
                    set net [expr {[regexp {^(NOR|OR|OA)} $kind] ? $high_net : $low_net}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $net
                        }
                    }
                }
            }
            $inst setDoNotTouch 1
            dict lappend free $kind [$inst getName]
        }
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
}

# each label on the first free spare of its kind, unless a binding file names them
set statements [metal_patch_read $::env(METAL_PATCH)]
if {[info exists ::env(METAL_BINDING)]} {
    set binding [metal_patch_binding $::env(METAL_BINDING)]
} else {
    set binding {}
    foreach statement $statements {
        lassign $statement verb label kind
        if {$verb ne "spare"} continue
        if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
            error "metal_patch: $clusters clusters hold too few of $kind for $label"
        }
        set rest [lassign [dict get $free $kind] inst]
        dict set free $kind $rest
        dict set binding $label $inst
    }
}
set binding_file [open $out/binding.txt w]
dict for {label inst} $binding {
    puts $binding_file "$label $inst"
}
close $binding_file

set touched [metal_patch_apply $statements $binding]
set nets_file [open $out/nets.txt w]
puts $nets_file [join $touched \n]
close $nets_file
puts "metal_patch: [dict size $binding] spares used, [llength $touched] nets whose pins change"

write_verilog $out/ebro_xpe.v
