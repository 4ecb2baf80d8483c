# floorplan
# the outline is frozen at the figures derived for 54% starting utilization
set die_width 228.42
set die_height 152.28
set core_utilization 0.54
set core_margin 1.08
set macro_halo 1.08
set west_column 15.0
set least_channel 15.0
set tap_distance 25

# placement
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* *DFFASRHQN* ICG*}

# scan
set core_chains 14
set chain_balance 0.02

# clock trees
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_cell ICGx3_ASAP7_75t_L
set clock_port_cell BUFx8_ASAP7_75t_L
set clock_cluster_size 40
set clock_cluster_diameter 50
set clock_tree_skew 40
set clock_least_cell {}

# unscheduled core_clk register mean at SS that the top balances to, in ps, on extracted wires after routing
# and on placement estimates after the tree, and how far the tree may land from it; none for the
# configuration that set it
set clock_mean_target {}
set clock_mean_target_tree {}
set clock_mean_window 10

# skew schedule
set leaf_cell BUFx6f_ASAP7_75t_L
set delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set tap_lead 30
set sram_tap_at_tree 0
set schedule_tolerance 15

# repair
set hold_margin 10
set slew_margin 25
set slew_limit 320

# routing
set lowest_signal_layer M2
set highest_signal_layer M7
set clock_lowest_layer M4
set layer_adjustment 0.25

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# threshold voltages
# the flavours whose cells the layout reads. Cells named in setup_only_cells are barred from every step but
# setup repair, which may use them on failing paths, except the cells of setup_never_cells.
set threshold_flavours {L R}
set setup_only_cells {}
set setup_never_cells {}

# setup repair, with the cells that only it may use and the slack in ps that it aims for, where the
# settings give one
set setup_margin {}

proc repair_setup {} {
    if {[llength $::setup_only_cells]} {
        unset_dont_use $::setup_only_cells
        set_dont_use [concat $::dont_use_cells $::setup_never_cells]
    }
    set margin {}
    if {$::setup_margin ne ""} {
        set margin [list -setup_margin $::setup_margin]
    }
    repair_timing -setup -skip_pin_swap {*}$margin
    if {[llength $::setup_only_cells]} {
        set_dont_use $::setup_only_cells
    }
}
