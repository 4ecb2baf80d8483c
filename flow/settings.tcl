# floorplan
set core_utilization 0.54
set core_margin 1.08
set macro_halo 1.08
set west_column 15.0
set least_channel 15.0
set tap_distance 25

# routing
set lowest_signal_layer M2
set highest_signal_layer M7

# placement
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* *DFFASRHQN* ICG*}

# scan
set core_chains 14
set chain_balance 0.02
