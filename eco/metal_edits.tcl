source eco/metal_patch.tcl
set nets [metal_patch_apply [metal_patch_read $::env(METAL_PATCH)] [metal_patch_binding $::env(METAL_BINDING)]]
set channel [open $::env(METAL_ROUTE_NETS) w]
puts $channel [join $nets \n]
close $channel
puts "metal_patch: [llength $nets] nets whose pins change"
