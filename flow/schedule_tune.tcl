# sizes tried for the leaf driver of a scheduled pin and for the delay cells ahead of it
set leaf_cells {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tune_delay_cells [concat $delay_cells {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}]

# each cell of a schedule item in turn takes the size of its family that brings the measure nearest the
# target, in both directions, until a pass gains nothing. The leaf driver moves a pin by a few ps a size,
# finer than any delay cell, so it takes up what the delay cells leave.
proc tune {measure target cells refresh} {
    global leaf_cells tune_delay_cells
    set changed {}
    foreach pass {1 2 3} {
        set gained 0
        foreach cell $cells {
            set master [get_property [get_cells $cell] ref_name]
            set family [expr {[lsearch $leaf_cells $master] >= 0 ? $leaf_cells : $tune_delay_cells}]
            set best $master
            set best_error [expr {abs([{*}$measure] - $target)}]
            foreach size $family {
                if {$size eq $master} continue
                replace_cell [get_cells $cell] $size
                {*}$refresh
                set error [expr {abs([{*}$measure] - $target)}]
                if {$error < $best_error - 0.05} {
                    set best $size
                    set best_error $error
                }
            }
            replace_cell [get_cells $cell] $best
            {*}$refresh
            if {$best ne $master} {
                lappend changed $cell
                set gained 1
            }
        }
        if {!$gained} break
    }
    return [lsort -unique $changed]
}
