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
stand on a macro. The table below was taken on the first routed layout (commit ``cd65cbd``). The 45 clock gates of the design are ICGx3 LVT cells, sized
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
     - 346.0 ps
     - 340.6 ps
   * - Skew among unscheduled sinks
     - 80 ps
     - 30.9 ps
     - 44.6 ps
   * - Unscheduled mean
     -
     - 325.2 ps
     - 308.4 ps
   * - ``cfg_clk`` mean against ``core_clk`` mean
     - 15 ps
     - +7.8 ps
     - -6.8 ps

The figures come from ``scripts/check_clocks.tcl`` on the layout of the release run of commit ``547b1f2``. The latest sinks after
routing are the ``u_flush.entry_data`` registers behind the clock gate of flush entry 2, whose branch runs
through the south band beside the register files. They are 32 ps after the mean, against 16 ps on the layout
before the register files got their own grid, because the branch's leaf nets came out longer once the
placement moved. The sign-off command's port-skew check allows 50 ps there.

The placement estimate prices clock wires higher than extraction does. The ``core_clk`` tree, mostly wire,
comes out 20 ps earlier once routed, while the ``cfg_clk`` tree, mostly delay cells at its root, moves less.
The trim after routing therefore sizes the ``cfg_clk`` delay cells again against extracted wires.

Landing the tree
~~~~~~~~~~~~~~~~

Where the settings give a target mean after the tree, delay cells between the ``core_clk`` mux and the root
of its tree bring the mean to it, so every sink moves together. They can only make the tree later. A tree
that lands more than a third of the window past its target is first brought in at the top: the tree
builder's buffers take their SLVT twins one depth from the root at a time, since every sink passes one
buffer of each depth, until the mean lands within a third of the window. The base with spare cells of
release 1.3 turns this on. Its placement landed late, and two depths, one buffer each, brought it in
(``runs/spares_base.rst``):

.. list-table::
   :header-rows: 1

   * - Step on the base with spare cells
     - ``core_clk`` mean after the tree (estimated wires)
   * - tree built
     - 333.7 ps
   * - root buffer SLVT
     - 329.4 ps
   * - second depth SLVT
     - 322.5 ps
   * - SRAM taps and landing, no delay cell
     - 326.3 ps, target 325.2 ps


Skew schedule
-------------

The eight SRAM clock pins are scheduled early, and no other sink is. Each offset is measured from the
unscheduled mean and must land within 15 ps of its plan and within 120 ps of the mean. The plan is held in
``flow/skew_schedule.tcl`` and checked by ``scripts/check_clocks.tcl`` after the tree and after routing.

The table is the schedule view of the hand-off (``ebro_xpe_schedule.csv``), written by
``flow/schedule_view.tcl`` from the routed and extracted layout of the release run of commit ``547b1f2``, one session at SS and one
at FF. Latency is from the ``core_clk`` pin, offsets are from the unscheduled mean (308.4 ps at SS and
187.8 ps at FF), and each slack is given as built and as it would be with the pin at the mean, which is the
built slack moved by the pin's offset at that corner. Startpoints are the bank's own registers unless a unit
is named.

.. list-table::
   :header-rows: 1

   * - Bank
     - Latency at SS, plan and achieved
     - Offset at SS, off plan
     - Offset at FF
     - Hold into the SRAM at FF, as built and at the mean
     - Setup into the SRAM at SS, as built and at the mean
     - Hold from the SRAM at FF, as built and at the mean
   * - 0
     - 248.4 / 250.3 ps
     - -58.0 ps, +2.0 ps
     - -39.4 ps
     - 47.2 / 7.8 ps (``beat_row[5]`` to ``addr_in[5]``)
     - 229.9 / 288.0 ps (``u_flush.bank_wdata[102]`` to ``wd_in[102]``)
     - 171.1 / 210.5 ps (``rd_out[2]`` to ``written[2]``)
   * - 1
     - 248.4 / 244.8 ps
     - -63.6 ps, -3.6 ps
     - -39.4 ps
     - 45.6 / 6.1 ps (``beat_row[7]`` to ``addr_in[7]``)
     - 229.9 / 293.5 ps (``u_flush.bank_wdata[102]`` to ``wd_in[102]``)
     - 177.8 / 217.3 ps (``rd_out[52]`` to ``written[52]``)
   * - 2
     - 248.4 / 250.5 ps
     - -57.8 ps, +2.2 ps
     - -35.9 ps
     - 37.7 / 1.8 ps (``beat_row[6]`` to ``addr_in[6]``)
     - 237.4 / 295.3 ps (``u_flush.bank_wdata[102]`` to ``wd_in[102]``)
     - 160.1 / 196.0 ps (``rd_out[67]`` to ``u_flush.entry_data[323]``)
   * - 3
     - 248.4 / 248.0 ps
     - -60.4 ps, -0.4 ps
     - -36.5 ps
     - 36.9 / 0.5 ps (``beat_row[3]`` to ``addr_in[3]``)
     - 196.3 / 256.7 ps (``g_bank[3].u_bank.beat_first`` to ``wd_in[8]``)
     - 162.0 / 198.5 ps (``rd_out[36]`` to ``u_flush.entry_data[292]``)
   * - 4
     - 248.4 / 251.3 ps
     - -57.0 ps, +3.0 ps
     - -38.0 ps
     - 40.9 / 2.9 ps (``beat_row[1]`` to ``addr_in[1]``)
     - 202.5 / 259.5 ps (``g_bank[4].u_bank.beat_valid`` to ``addr_in[7]``)
     - 172.0 / 210.1 ps (``rd_out[9]`` to ``written[9]``)
   * - 5
     - 248.4 / 248.4 ps
     - -59.9 ps, +0.1 ps
     - -35.2 ps
     - 36.6 / 1.4 ps (``beat_row[1]`` to ``addr_in[1]``)
     - 189.8 / 249.7 ps (``u_flush.bank_wdata[100]`` to ``wd_in[100]``)
     - 171.2 / 206.5 ps (``rd_out[3]`` to ``written[3]``)
   * - 6
     - 248.4 / 245.3 ps
     - -63.1 ps, -3.1 ps
     - -37.7 ps
     - 40.0 / 2.4 ps (``beat_row[7]`` to ``addr_in[7]``)
     - 178.5 / 241.6 ps (``u_flush.bank_wdata[100]`` to ``wd_in[100]``)
     - 172.8 / 210.5 ps (``rd_out[102]`` to ``written[102]``)
   * - 7
     - 248.4 / 246.0 ps
     - -62.4 ps, -2.4 ps
     - -37.0 ps
     - 50.5 / 13.5 ps (``beat_row[0]`` to ``addr_in[0]``)
     - 176.7 / 239.1 ps (``u_flush.bank_wdata[100]`` to ``wd_in[100]``)
     - 176.9 / 213.8 ps (``rd_out[2]`` to ``written[2]``)

The offset was derived from placed timing with ideal clocks. The row and data registers of each bank reach
its SRAM inputs with little hold slack at FF, against 50 ps of hold in the macro's view and a 10% derate on
it, and with the pins at the mean the routed block would hold them by only 0.5 to 13.5 ps. Any tree skew that
put the SRAM clock later than its registers would need two or three hold buffers on each of its 138 inputs.
At FF an offset is about two thirds of its SS value, so 60 ps early at SS buys 35 to 39 ps there, and the
inputs hold with 36.6 to 50.5 ps. The cost falls on setup into the SRAM inputs, mostly from
``u_flush.bank_wdata``, which keeps 176.7 ps or more at SS, and on hold from the SRAM outputs, which keeps
160.1 ps or more at FF.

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
extracted wires, and ``make check-cells`` runs the other two on the routed design. The routed design of the
whole run has hold buffers on 6.49% of the standard-cell area and no SLVT cell, since the flow reads LVT and
RVT only.
