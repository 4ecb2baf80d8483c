set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 2

# slow corner of the spares' flavour only
set platform $env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# candidate spare kinds at the drives that the flow allows, and the tie cells. The mapper refuses a
# library without a buffer, so BUFx2 is allowed and the run fails if the result holds one.
set kinds {INV NAND2 NOR2 AND4 OR4 AOI22 OAI22 AO21 OA21 XOR2}
set allowed {}
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    set kind [regsub {x[0-9p]+(f)?_ASAP7_75t_L$} $name {}]
    if {($kind in $kinds && ![regexp {x(p|1p)} $name]) || [string match TIE* $name] || $name eq "BUFx2_ASAP7_75t_L"} {
        lappend allowed $name
    } else {
        lappend barred $name
    }
}
set_dont_use $barred
puts "spares: [llength $allowed] cells allowed: [lsort $allowed]"

read_rtl -top $top $rtl_files
set_port_buffer -none
set_tie_cells -per_port
synthesize -goal area

report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$top.v

# count of each kind
set counts [dict create]
foreach cell [get_cells *] {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    dict incr counts [regsub {x[0-9p]+(f)?_ASAP7_75t_L$} $name {}]
}
set total 0
foreach kind [lsort [dict keys $counts]] {
    puts [format "spares: %-8s %3d" $kind [dict get $counts $kind]]
    incr total [dict get $counts $kind]
}
puts "spares: $top takes $total cells"
if {[dict exists $counts BUF]} {
    error "spares: the mapping of $top holds a buffer, which is no spare kind"
}
