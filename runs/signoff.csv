name,figure,value
ebro_xpe,cell_area_um2,7776.94
ebro_xpe,core_area_um2,33966.2
ebro_xpe,die_area_um2,34783.8
ebro_xpe,hold_slack_ns,0.008652
ebro_xpe,period_ns,1
ebro_xpe,power_mw,72.0715
ebro_xpe,setup_slack_ns,0.024805
ebro_xpe,wire_length_um,616586
