Skew schedule margin
====================

The layout of commit ``cd65cbd`` passed the schedule check, but with little room. After routing, the clock
pins of banks 2 and 3 landed 10.2 and 12.2 ps late against the 15 ps allowed, and they were already 6.1 and
7.6 ps late after the tree, where the stage aims at 5 ps. The check after the tree read::

    PASS  schedule  g_bank[2].u_bank.u_sram.u_macro/clk planned -60 ps (265.0), achieved -53.9 ps (271.1), off by +6.1 ps
    PASS  schedule  g_bank[3].u_bank.u_sram.u_macro/clk planned -60 ps (265.0), achieved -52.4 ps (272.6), off by +7.6 ps
    PASS  schedule  g_bank[4].u_bank.u_sram.u_macro/clk planned -60 ps (265.0), achieved -70.0 ps (255.0), off by -10.0 ps

Diagnosis
---------

The tree stage logged each pin as it was landed::

    cts: g_bank[2]...clk tapped from clknet_3_2__f_... 18.0 um away at 249.0 ps, 272.0 ps with 1 delay cells, plan 266.0
    cts: g_bank[3]...clk tapped from clknet_3_2__f_... 10.3 um away at 250.7 ps, 271.3 ps with 1 delay cells, plan 266.0
    cts: g_bank[4]...clk tapped from clknet_3_2__f_... 19.3 um away at 257.4 ps, 256.6 ps with 0 delay cells, plan 266.0

The tap and its leaf driver left banks 2 and 3 about 16 ps early, and the fastest delay cell (a BUFx2 of
28 ps behind that tap) put them 5 to 6 ps late. Without the cell they were further off, so the stage kept
the cell. Bank 4 was 9 ps early, and any delay cell would have overshot by more, so it got none. The delay
cells are too coarse a step, and the stage had no finer one.

After routing, the trim could only swap a delay cell to a faster size, on the reasoning that a smaller cell
fits where the larger one stands. Banks 2 and 3 already had the fastest, so nothing was swapped, and their
leaf nets, routed partly below M5, came out another 4 ps late against the extracted mean.

Fix
---

The leaf driver's size is the finer step. Between BUFx3 and BUFx16f it moves a pin by 2 to 5 ps a size
with the SRAM pin's 25 fF on it. ``flow/schedule_tune.tcl`` sizes the leaf driver and each delay cell of a
pin in turn to the size that brings the pin nearest its plan, in either direction, until a pass gains
nothing. The tree stage runs it after the delay cells are placed, on estimated wires, and the routed trim
runs it on extracted wires, with BUFx3 and BUFx4f added to the delay cells' sizes. A larger cell may not
fit where the old one stood, so the trim legalizes and routes again every net of a resized or moved cell.

Results
-------

Distance from plan at SS, from ``scripts/check_clocks.tcl``. Before is the layout of commit ``cd65cbd``,
after is the layout of commit ``702f804`` (the grid of that commit, before the change to the power grid).

.. list-table::
   :header-rows: 1

   * - Pin
     - After the tree, before
     - After the tree, after
     - Routed, before
     - Routed, after
   * - bank 0
     - -5.6 ps
     - -1.1 ps
     - -5.8 ps
     - +2.0 ps
   * - bank 1
     - -5.5 ps
     - -1.0 ps
     - -5.3 ps
     - -3.6 ps
   * - bank 2
     - +6.1 ps
     - +0.2 ps
     - +10.2 ps
     - +1.2 ps
   * - bank 3
     - +7.6 ps
     - +2.0 ps
     - +12.2 ps
     - -0.1 ps
   * - bank 4
     - -10.0 ps
     - +0.9 ps
     - -7.3 ps
     - +2.5 ps
   * - bank 5
     - -1.7 ps
     - +0.5 ps
     - -4.8 ps
     - -3.7 ps
   * - bank 6
     - +4.4 ps
     - -2.4 ps
     - -1.9 ps
     - -0.6 ps
   * - bank 7
     - +5.3 ps
     - -1.4 ps
     - -1.0 ps
     - -0.0 ps

The trim's own reading against the extracted wires before it routes again was within 3.1 ps on every pin.
Routing the 24 changed nets again moved banks 1 and 5 by about 1 ps more. The ``cfg_clk`` mean sits 7.8 ps
after ``core_clk``'s after the tree and 5.5 ps before it once routed, within the 15 ps allowed. The tree
stage takes about 20 s longer, the trim a few seconds.
