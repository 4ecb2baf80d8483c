# settings of the base layout with spare cells: those of the 1.1 GHz grade, and the spares
source flow/grade_settings.tcl
source flow/spare_settings.tcl

# clock trees
# the spare flops join the core_clk tree as sinks and are held once it is built, since the tree builder stops
# on a dont_touch register
set held_after_tree {spare_*}

# a tree that lands late takes SLVT buffers at its top levels
set early_tree_flavour SL
