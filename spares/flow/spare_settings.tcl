# spare cells
# cells of each cluster by master and count, from the trial synthesis of the changes of revisions 1.1 and 1.2
# on the candidate kinds. Every wide term there came out as OR4, and AND4, AOI22, OAI22 and XOR2 found no use.
# The x2 drives serve a long hop. The clusters in the west column's CSR rows hold one OR4 more, so that any
# three of them hold twice the five OR4 of revision 1.2's change.
set spare_cluster {
    OR4x1_ASAP7_75t_L 2
    OR4x2_ASAP7_75t_L 1
    INVx1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1
    NAND2x2_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 1
}
set spare_cluster_csr {
    OR4x1_ASAP7_75t_L 1
}

# spare flops only where functional registers are, within the radius in um and at least the count given, so
# that a spare flop joins a leaf of the tree that is already there and does not become its latest sink
set spare_flop_neighbours {10.0 8}

# a metal-only change can never swap a threshold flavour, and it must meet timing with the spares' own drive,
# so the logic is LVT, the faster of the base flavours. SLVT stays reserved for setup repair. The spare flop
# takes the flavour of most functional flops, so that its scan hop has the hold of its neighbours.
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L

# grid pitch across and up the core in um, and the widest line of cells in a cluster
set spare_pitch {26.0 20.0}
set spare_line_width 3.0
