# laypnr's tree builder spends skew on the timing of data paths unless -max_skew bounds it, so the bound of
# the flow's settings goes to it here.
lappend clock_tree_options -max_skew $clock_tree_skew
