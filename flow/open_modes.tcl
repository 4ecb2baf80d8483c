source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach corner {SS FF} {
    foreach vt $threshold_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty $file
                dict lappend corner_libraries $corner $file
            }
        }
    }

    # the macros have a typical view only, which serves both corners
    dict lappend corner_libraries $corner $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $stage_input
source $platform/setRC.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer -clock $clock_lowest_layer-$highest_signal_layer
set_dont_use [concat $dont_use_cells $setup_only_cells]

# both modes at both corners, so that repairs also see the scan paths in shift
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} prefix {{} shift_} {
    foreach corner {SS FF} {
        define_scene $prefix$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_rc -clock -layer M5

# cells of the skew schedule
set_dont_touch [get_cells -quiet {sram_leaf_* sram_delay_* cfg_delay_* *_clk_port_buffer*}]
