Clock trees and skew schedule
=============================

The block has three functional clock trees, one for each of ``core_clk``, ``cfg_clk`` and ``nand_clk``.
Every clock enters on the west edge, passes a port buffer and its clock mux, both placed beside the port at
mid-height, and fans out from a tree of LVT buffers. ``scan_clk`` has only its port buffer, because in shift
it reaches every register through the muxes and the functional trees behind them. The trees are built by
``flow/cts.tcl`` after placement and trimmed against extracted wires by ``flow/eco.tcl`` after routing.

Structure
---------

The ``core_clk`` root sits in the west column at mid-height, beside its port. The tree builder sets the
levels from there and places the buffers in the bands, the channels and the west column, since no cell can
stand on a macro. The 45 clock gates of the design are ICGx3 LVT cells, sized
up from the ICGx1 of synthesis, because a gate stands before every register of its branch and its delay
sets the longest insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Tree buffers
     - Levels
     - Wire (um)
   * - ``core_clk``
     - 10,745
     - 417
     - 2 to 10
     - 18,924
   * - ``cfg_clk``
     - 44
     - 9, and 3 delay cells at its root
     - 2 to 6
     - 144
   * - ``nand_clk``
     - 178
     - 19
     - 2 to 9
     - 446

The buffers are BUFx8, BUFx12 and BUFx16f, the root a BUFx16f. Clock wires are estimated as M5 during the
build and routed on M4 to M7 with the builder's non-default rule on the upper levels.

The SRAM clock pins are not left to the tree builder, which would put them on a tree of their own. They
are taken off before the build and each is hung on the register tree afterwards through a leaf driver
(BUFx3 to BUFx16f, sized to land the pin) of its own, placed beside the pin, because the pin loads 25 fF. The regfile write clocks stay on
the tree.

Latency
-------

Latency is measured at SS from the ``core_clk`` port to a clock pin, midway between the early and the late
arrival, as the port budgets count it. The unscheduled mean is the mean over the ``core_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - After the tree (estimated wires)
     - After routing (extracted wires)
   * - Latest ``core_clk`` sink
     - 350 ps
     - 343.6 ps
     - 320.8 ps
   * - Skew among unscheduled sinks
     - 80 ps
     - 28.2 ps
     - 28.0 ps
   * - Unscheduled mean
     -
     - 325.0 ps
     - 305.0 ps
   * - ``cfg_clk`` mean against ``core_clk`` mean
     - 15 ps
     - +9.1 ps
     - -0.6 ps

The placement estimate prices clock wires higher than extraction does. The ``core_clk`` tree, mostly wire,
comes out 20 ps earlier once routed, while the ``cfg_clk`` tree, mostly delay cells at its root, moves less.
The trim after routing therefore sizes the ``cfg_clk`` delay cells again against extracted wires.

Skew schedule
-------------

The eight SRAM clock pins are scheduled early, and no other sink is. Each offset is measured from the
unscheduled mean and must land within 15 ps of its plan and within 120 ps of the mean. The plan is held in
``flow/skew_schedule.tcl`` and checked by ``scripts/check_clocks.tcl`` after the tree and after routing.

.. list-table::
   :header-rows: 1

   * - Pin
     - Planned offset at SS
     - Planned latency at SS, routed
     - Achieved after the tree
     - Achieved after routing
     - Justifying path
   * - ``g_bank[0].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -65.6 ps
     - -65.8 ps (239.1 ps)
     - hold at FF, ``g_bank[0].u_bank.beat_row[1]`` to ``addr_in[1]``, +11.5 ps placed
   * - ``g_bank[1].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -65.5 ps
     - -65.3 ps (239.7 ps)
     - hold at FF, ``g_bank[1].u_bank.beat_row[7]`` to ``addr_in[7]``, +7.6 ps placed
   * - ``g_bank[2].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -53.9 ps
     - -49.8 ps (255.1 ps)
     - hold at FF, ``g_bank[2].u_bank.beat_row[6]`` to ``addr_in[6]``, +8.2 ps placed
   * - ``g_bank[3].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -52.4 ps
     - -47.8 ps (257.2 ps)
     - hold at FF, ``g_bank[3].u_bank.beat_row[1]`` to ``addr_in[1]``, +7.3 ps placed
   * - ``g_bank[4].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -70.0 ps
     - -67.3 ps (237.7 ps)
     - hold at FF, ``g_bank[4].u_bank.beat_row[1]`` to ``addr_in[1]``, +5.8 ps placed
   * - ``g_bank[5].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -61.7 ps
     - -64.8 ps (240.2 ps)
     - hold at FF, ``g_bank[5].u_bank.beat_row[6]`` to ``addr_in[6]``, +9.1 ps placed
   * - ``g_bank[6].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -55.6 ps
     - -61.9 ps (243.1 ps)
     - hold at FF, ``g_bank[6].u_bank.beat_row[7]`` to ``addr_in[7]``, +6.0 ps placed
   * - ``g_bank[7].u_bank.u_sram.u_macro/clk``
     - -60 ps
     - 245.0 ps
     - -54.7 ps
     - -61.0 ps (244.0 ps)
     - hold at FF, ``g_bank[7].u_bank.beat_row[0]`` to ``addr_in[0]``, +11.3 ps placed

The offset is derived from placed timing with ideal clocks. The row and data registers of each bank reach
its SRAM inputs with only 6 to 12 ps of hold slack at FF, against 50 ps of hold in the macro's view and a
10% derate on it. Any tree skew that puts the SRAM clock later than its registers would need two or three
hold buffers on each of its 138 inputs. At FF an offset is about half its SS value, so 60 ps early at SS
gives the inputs some 30 ps more. After routing the SRAMs are 34 to 43 ps early at FF and their inputs hold
with 35 to 53 ps at FF. The cost falls on setup into the SRAM inputs, which had 125 to 298 ps at SS when
placed (the least on banks 5 to 7, from ``u_flush.bank_wdata``) and keeps 171 ps or more when routed. The
SRAM outputs to the flush unit gain the same amount and hold with 166 ps or more at FF.

An offset of 80 ps was tried first. Near the east banks no tree node led such a plan by 30 ps, and a branch
from the root reached the pins 30 to 50 ps late. At 60 ps every pin is tapped from a third-level node of
the tree whose net passes 5 to 38 um from the pin.

Building the schedule
---------------------

Each early pin is tapped from the tree net that passes nearest the pin among those whose driver is at
least 30 ps ahead of the planned latency. The leaf driver is inserted with ``insert_buffer -load_pins`` on
the pin alone, and delay cells go in ahead of it, one at a time, each of the size that brings the pin
nearest its plan, until a further cell would miss by more. The delay cells are steps of 15 to 30 ps, so
the leaf driver and the delay cells are then sized in turn, in either direction, to the size that brings
the pin nearest its plan. The leaf driver moves a pin by 2 to 5 ps a size between BUFx3 and BUFx16f, which
lands it within 5 ps. The new loads move the mean a little, so every pin is landed twice. After routing,
the same sizing runs again against extracted wires, with BUFx3 and BUFx4f added to the delay cells' sizes,
and every net of a resized cell, or of a cell that legalization moved, is routed again. The ``cfg_clk`` tree is brought to the ``core_clk`` mean the same way, with delay cells
between its mux and its root buffer. The schedule is built ahead of timing repair, and its cells are kept
from every later repair.

The pass-through registers and the scan neighbours of every register stay on unscheduled leaves, because
no register is scheduled. The SRAMs are on no scan chain.

Checks
------

.. list-table::
   :header-rows: 1

   * - Script
     - Rule
     - Limit
   * - ``scripts/check_clocks.tcl``
     - latest ``core_clk`` sink, skew among unscheduled sinks, each offset against its plan, ``cfg_clk`` mean
       against ``core_clk`` mean
     - 350 ps, 80 ps, 120 ps and 15 ps, 15 ps
   * - ``scripts/check_hold_share.tcl``
     - area of hold buffers over standard-cell area, taps and fill left out
     - under 8%
   * - ``scripts/check_vt_share.tcl``
     - SLVT cells over standard cells, taps and fill left out
     - 35%

``make check-clocks`` runs the clock check on the tree with estimated wires and on the routed design with
extracted wires, and ``make check-cells`` runs the other two on the routed design. The routed design has
hold buffers on 6.17% of the standard-cell area and no SLVT cell, since the flow reads LVT and RVT only.
