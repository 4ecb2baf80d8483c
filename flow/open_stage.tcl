source flow/settings.tcl
source flow/libraries.tcl
read_db $stage_input
source $platform/setRC.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
set_dont_use [concat $dont_use_cells $setup_only_cells]
