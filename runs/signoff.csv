name,figure,value
ebro_xpe,bench_page_cycles,1024
ebro_xpe,bench_stripe_change_cycles,5156
ebro_xpe,cell_area_um2,7847.07
ebro_xpe,core_area_um2,33966.2
ebro_xpe,die_area_um2,34783.8
ebro_xpe,die_aspect,1.5
ebro_xpe,excepted_endpoints,112
ebro_xpe,exceptions,16
ebro_xpe,hold_slack_ns,0.008238
ebro_xpe,max_delays_ns,3
ebro_xpe,period_ns,1
ebro_xpe,power_mw,73.0665
ebro_xpe,setup_slack_ns,0.017601
ebro_xpe,synth_cells,38320
ebro_xpe,timed_endpoints,47844
ebro_xpe,wire_length_um,723148
ebro_xpe_1100,bench_page_cycles,1024
ebro_xpe_1100,bench_stripe_change_cycles,5674
ebro_xpe_1100,cell_area_um2,7655.17
ebro_xpe_1100,core_area_um2,33966.2
ebro_xpe_1100,die_area_um2,34783.8
ebro_xpe_1100,die_aspect,1.5
ebro_xpe_1100,excepted_endpoints,112
ebro_xpe_1100,exceptions,16
ebro_xpe_1100,hold_slack_ns,0.010075
ebro_xpe_1100,max_delays_ns,3.909
ebro_xpe_1100,period_ns,0.909
ebro_xpe_1100,power_mw,76.227
ebro_xpe_1100,setup_slack_ns,0.045191
ebro_xpe_1100,synth_cells,37816
ebro_xpe_1100,timed_endpoints,47844
ebro_xpe_1100,wire_length_um,625204
ebro_xpe_eco,bench_page_cycles,1024
ebro_xpe_eco,bench_stripe_change_cycles,5156
ebro_xpe_eco,cell_area_um2,7848.17
ebro_xpe_eco,core_area_um2,33966.2
ebro_xpe_eco,die_area_um2,34783.8
ebro_xpe_eco,die_aspect,1.5
ebro_xpe_eco,excepted_endpoints,112
ebro_xpe_eco,exceptions,16
ebro_xpe_eco,hold_slack_ns,0.008238
ebro_xpe_eco,max_delays_ns,3
ebro_xpe_eco,period_ns,1
ebro_xpe_eco,power_mw,73.067
ebro_xpe_eco,setup_slack_ns,0.019525
ebro_xpe_eco,synth_cells,37816
ebro_xpe_eco,timed_endpoints,47844
ebro_xpe_eco,wire_length_um,723372
ebro_xpe_metal_eco,bench_page_cycles,1024
ebro_xpe_metal_eco,bench_stripe_change_cycles,5674
ebro_xpe_metal_eco,cell_area_um2,7778.59
ebro_xpe_metal_eco,core_area_um2,33966.2
ebro_xpe_metal_eco,die_area_um2,34783.8
ebro_xpe_metal_eco,die_aspect,1.5
ebro_xpe_metal_eco,excepted_endpoints,112
ebro_xpe_metal_eco,exceptions,16
ebro_xpe_metal_eco,hold_slack_ns,0.00306
ebro_xpe_metal_eco,max_delays_ns,3.909
ebro_xpe_metal_eco,period_ns,0.909
ebro_xpe_metal_eco,power_mw,76.5868
ebro_xpe_metal_eco,setup_slack_ns,0.051531
ebro_xpe_metal_eco,synth_cells,37706
ebro_xpe_metal_eco,timed_endpoints,47920
ebro_xpe_metal_eco,wire_length_um,630386
ebro_xpe_rev13,bench_page_cycles,1024
ebro_xpe_rev13,bench_stripe_change_cycles,5671
ebro_xpe_rev13,cell_area_um2,7805.68
ebro_xpe_rev13,core_area_um2,33966.2
ebro_xpe_rev13,die_area_um2,34783.8
ebro_xpe_rev13,die_aspect,1.5
ebro_xpe_rev13,excepted_endpoints,112
ebro_xpe_rev13,exceptions,16
ebro_xpe_rev13,hold_slack_ns,0.00224
ebro_xpe_rev13,max_delays_ns,3.909
ebro_xpe_rev13,period_ns,0.909
ebro_xpe_rev13,power_mw,77.0043
ebro_xpe_rev13,setup_slack_ns,0.041798
ebro_xpe_rev13,synth_cells,38012
ebro_xpe_rev13,timed_endpoints,48048
ebro_xpe_rev13,wire_length_um,625195
ebro_xpe_spares,bench_page_cycles,1024
ebro_xpe_spares,bench_stripe_change_cycles,5674
ebro_xpe_spares,cell_area_um2,7778.59
ebro_xpe_spares,core_area_um2,33966.2
ebro_xpe_spares,die_area_um2,34783.8
ebro_xpe_spares,die_aspect,1.5
ebro_xpe_spares,excepted_endpoints,112
ebro_xpe_spares,exceptions,16
ebro_xpe_spares,hold_slack_ns,0.00306
ebro_xpe_spares,max_delays_ns,3.909
ebro_xpe_spares,period_ns,0.909
ebro_xpe_spares,power_mw,76.5865
ebro_xpe_spares,setup_slack_ns,0.051547
ebro_xpe_spares,synth_cells,37816
ebro_xpe_spares,timed_endpoints,47920
ebro_xpe_spares,wire_length_um,630188
