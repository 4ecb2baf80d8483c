Clock slew of the 1.1 GHz grade
===============================

The grade's sign-off reads its worst clock slew at TT as 53.9 ps against the 60 ps limit, where 1.0 read
38.1 ps. The grade was rebuilt from commit ``0926d40`` with every stage's DEF equal to its record layout
(``runs/grade-defs.md5``), and the slew at each clock pin was read at TT on the routed database with its
extracted SPEF and the grade's constraints, clocks propagated.

The five worst pins all belong to one leaf net:

.. code-block:: text

   53.63 u_flush.entry_data[280]$_DFF_P_/CLK
   53.62 u_flush.entry_data[381]$_DFF_P_/CLK
   53.59 u_flush.entry_data[337]$_DFF_P_/CLK
   53.58 u_flush.entry_data[377]$_DFF_P_/CLK
   53.36 u_flush.entry_data[265]$_DFF_P_/CLK
   46.05 clkbuf_5_3__f_u_core_clock_mux_clk_out/A   (worst trunk input)
   44.84 clkbuf_leaf_85_u_core_clock_mux_clk_out/A

   Net clknet_leaf_0__12132_
    Pin capacitance: 11.3-15.3
    Wire capacitance: 18.0
    Number of loads: 32
   Driver pins
    clkbuf_leaf_0__12132_/Y output (BUFx12_ASAP7_75t_L) (93, 7)

The net is a leaf of the branch behind the clock gate of the flush unit's entry registers (net ``_12132_``),
not the tree's trunk and not a landing delay cell. Its BUFx12 drives 32 entry registers spread over
14 x 17 um at the block's south edge, through 18 fF of wire, much of it on M2 and M3 (66 segments each, with
33 on M1), so the far registers see the resistance of the thin layers. No trunk buffer input is above
46.1 ps, and the delay cells that land the tree drive no clock pin of a register. The base layout of
release 1.3 therefore keeps the tree's trunk and landing as they are, and the slew is watched on its layout
by the sign-off's clock slew check.

Not done: the leaf was not split or rebuilt, because the slew is within its limit and a change to leaf
clustering would move every sink of the tree.
