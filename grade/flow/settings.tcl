# settings of the 1.1 GHz grade: those of releases 1.0 and 1.1 with the changes below. Clocks and fill are set
# for the constraints here and in the environment, which programs started from a stage inherit.
source flow/base_settings.tcl

# clocks, in ps
foreach {name value} {core_period 909 core_setup_uncertainty 27.3 cfg_period 1818 cfg_setup_uncertainty 54.6} {
    set ::$name $value
    set ::env($name) $value
}

# placement
# scan_en tree: tile edge in um and cell of each level, from the leaves up to one root
set scan_enable_tree {8 BUFx12f_ASAP7_75t_R 32 BUFx12f_ASAP7_75t_R 96 BUFx16f_ASAP7_75t_R 1000 BUFx16f_ASAP7_75t_R}

# clock trees
# the core_clk tree lands at the mean of releases 1.0 and 1.1, which the top balances its own registers to,
# and after the tree at 1.0's mean of the same step, on placement estimates. Delay cells behind the mux can
# only make it later, so the tree builder must bring it in early enough.
set clock_mean_target 308.4
set clock_mean_target_tree 325.2
set clock_least_cell BUFx12_ASAP7_75t_L

# skew schedule
# each SRAM's leaf driver stands where it taps the tree, so that its wire to the SRAM loads the leaf and not
# the tree net, which slowed every register on that net by up to 19 ps
set sram_tap_at_tree 1

# repair
# SLVT cells for setup repair after placement, on the combinational cells of failing paths only: never on a
# register or clock gate, whose scan hop and clock pin they would speed, nor on hold or delay cells. The clock
# tree names its LVT cells in the settings.
set threshold_flavours {L R SL}
set setup_only_cells {*_ASAP7_75t_SL}
set setup_never_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
    HB*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# setup repair aims 20 ps past zero, since detailed routing took up to 18 ps from an output path that met
# on global routes
set setup_margin 20

# fill, with that of the SLVT cells' own implant
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
