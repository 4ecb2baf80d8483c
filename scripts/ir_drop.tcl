source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IR_DB)
source $platform/setRC.tcl

# the kit gives no values above M7. The M8 and M9 straps take the sheet resistance of the Power grid chapter
# (Drop budget), 0.34 ohm per square, at the layers' 40 nm minimum width.
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {0.34 / 0.04 / 1000.0}]
}

# instance power
# each line of the table is an instance, its cell and four powers in watts, the last the total. Macros add the
# power that the limits of the specification count for them.
set macro_power {fakeram_256x128 0.003 fakeregfile_64x64 0.001}
set block [ord::get_db_block]
set table [open $::env(IR_POWER)]
gets $table header
if {[lindex [split $header \t] end] ne "total_w"} {
    error "ir_drop: $::env(IR_POWER) is not a table of instance power"
}
set total 0.0
set matched 0
set missing 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "ir_drop: unparsed line in $::env(IR_POWER): $line"
    }
    lassign $fields name cell internal switching leakage power
    if {[dict exists $macro_power $cell]} {
        set power [expr {$power + [dict get $macro_power $cell]}]
    }
    if {$power <= 0.0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set missing [expr {$missing + $power}]
        continue
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr matched
}
close $table
if {$matched == 0} {
    error "ir_drop: no instance of $::env(IR_POWER) is in $::env(IR_DB)"
}
puts [format "ir_drop: %d instances with %.2f mW, %.2f mW of instances not in this database" \
    $matched [expr {$total * 1000}] [expr {$missing * 1000}]]

# the M9 straps are the block's supply pins, and the parent feeds every one of them along its length
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
    analyze_power_grid -net $net -fed_at_ports \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
