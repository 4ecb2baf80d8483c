Base layout with spare cells
============================

The base of release 1.3 (configuration ``ebro_xpe_spares``) is revision 1.1 as synthesized for 1.0, laid
out with the 1.1 GHz grade's settings and clocks, with spare clusters inserted between global placement and
the scan stitch (``make spares-final``). The figures below are from the layout of commit ``7dcc2e3``,
built at eight and ten threads with every stage from a clean build folder.

Spare placement
---------------

The first trials put a spare flop in every cluster of the bands. The cluster pitch was chosen from five
grids on the grade's placement, as the coarsest whose worst second-nearest cluster stays within 30 um of
M2 to M4 route:

.. list-table::
   :header-rows: 1

   * - Pitch across, up (um)
     - Clusters
     - Spare flops
     - Spare cells at placement
     - Worst second-nearest route
   * - 24, 16
     - 73
     - 53
     - 945 (2.11%)
     - 26.75 um
   * - 26, 16
     - 67
     - 47
     - 867 (1.94%)
     - 28.75 um
   * - 26, 20 (kept)
     - 62
     - 46
     - 806 (1.80%)
     - 28.75 um
   * - 28, 20
     - 60
     - 44
     - 780 (1.75%)
     - 29.75 um
   * - 32, 16
     - 61
     - 41
     - 789 (1.77%)
     - 31.50 um (fails)

Those trials held ten logic kinds a cluster. The trial synthesis (``runs/spare_kinds.rst``) then set the
content to nine logic cells and two ties, which brought the share near the planned 1.5%. A trial tree on
the kept grid landed at 328.7 ps, with a spare flop as the latest sink (``spare_21_flop_0`` at 346.4 ps of
350 ps) and three more between 343.7 and 345.6 ps, all in the sparse east end of the south band. A spare
flop there starts a leaf of its own. Spare flops now stand only where at least eight functional registers
lie within 10 um, which left 38 of them.

.. code-block:: text

   spares: 62 clusters, 38 with a flop, 724 cells, 71.2 um2, 1.01% of the standard-cell area and 1.70% of the cells
   PASS  spare_area             62 clusters, 71.2 of 7282.5 um2, 0.98% of the standard-cell area (limit 3%)
   PASS  spare_cells            724 of 44618 standard cells, 1.62% (planned about 1.5%, limit 2%)
   PASS  spare_ties             every input on a tie net of its own cluster, every logic output open
   PASS  spare_flop_bands       38 spare flops, none in a bank channel
   PASS  spare_flop_chains      38 spare flops, each between a flop or scan_in and a flop or scan_out
   PASS  spare_flop_clock       38 spare flops clocked from u_core_clock_mux.clk_out or its tree
   PASS  spare_reach            10960 registers, 0 with a second cluster over 30 um of M2 to M4 route; worst
                                28.75 um from g_bank\[2\].u_bank.written\[125\]$_DFF_P_ to clusters 39 and 34

The first line is the insertion step's, counted against the cells after global placement. The spare check
counts against the placed design. On three broken copies of the placed DEF (one cluster moved 60 um, one
spare flop cut from its chain, one spare input taken off its tie) it fails the matching rule
(``make spares-check-spares-bad``):

.. code-block:: text

   moved: FAIL  spare_reach   10960 registers, 119 with a second cluster over 30 um of M2 to M4 route; worst 35.75 um
   cut: FAIL  spare_flop_chains      1 faults, such as spare_57_flop_0/SI from None
   untied: FAIL  spare_ties             1 faults, such as spare_57_nand2_0/A on None

A late tree
-----------

On this placement the tree landed late, 333.7 ps against a target of 325.2 ps after the tree, more than the
third of the 10 ps window that the landing allows. Delay cells cannot bring a tree in, so the clock-tree
stage now swaps the tree builder's buffers to SLVT one depth from the root at a time while the mean is late
(clock-trees chapter):

.. code-block:: text

   cts: core_clk mean latency 333.7 ps at SS
   cts: core_clk tree depth 0, 1 buffers to SL, mean 333.7 to 329.4 ps
   cts: core_clk tree depth 1, 1 buffers to SL, mean 329.4 to 322.5 ps
   cts: core_clk mean latency 326.3 ps with 0 delay cells, target 325.2

The SRAM leaf drivers then moved the mean by +3.8 ps, within the window, and no delay cell was needed.
The 1.0, 1.1 and 1.1 GHz grade layouts set no flavour for it, and every stage's DEF of the three still
equals its released or recorded one.

Clock and cells
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - After the tree
     - After routing
   * - ``core_clk`` register mean
     - 325.2 / 308.4 ps, within 10 ps
     - 325.6 ps
     - 304.7 ps
   * - Latest ``core_clk`` sink
     - 350 ps
     - 343.9 ps
     - 317.9 ps
   * - Skew among unscheduled sinks
     - 80 ps
     - 35.1 ps
     - 27.1 ps
   * - SRAM offsets, planned -60 ps
     - within 15 ps
     - -57.4 to -60.9 ps
     - -52.7 to -61.8 ps
   * - ``cfg_clk`` mean against ``core_clk``
     - 15 ps
     - +6.7 ps
     - -5.5 ps

The latest sink is ``g_port[1].u_ingress.record_stripe[0]`` at both steps, a functional register, and no
spare flop is among the latest. Once routed, hold buffers take 6.15% of the standard-cell area without the
spares (limit under 8%), and SLVT cells are 9.49% of the cells without them (limit 35%), against 5.61% and
8.84% on the grade's layout. The spares take 0.92% of the area and 1.44% of the cells. Setup repair
met the grade's period at every stage from the tree on (flow's own timing), from -97.8 ps after placement.

Own checks
----------

The floorplan check passes on the placed design with a starting utilization of 53.98%, the spares stated
beside it. Scan shift passes through all 16 chains in 976 cycles (973 in the grade), the four-state reset
simulation leaves no unknown in 7,343 checks of the RTL, the synthesized and the routed netlists, and the
routed netlist proves equivalent to revision 1.1's RTL.

Not done: the spare check is run on the placed design only, and dont_touch, which a DEF does not carry, is
seen only in the flow's log (``cts: 724 cells held after the tree``).

Sign-off
--------

The record run (``signoff run signoff/ebro_xpe_spares.toml -j 4 --record``, beside the ECO's at four jobs,
about 84 min) passed and wrote the base's 16 figures to ``runs/signoff.csv``:

.. code-block:: text

   pass setup/func/SS | 0.051547 ns (at least 0), g_port[1].u_ingress.err_event$_DFF_P_/QN to u_csr.stripe_errors[1]$_DFF_P_/D
   pass hold/func/FF | 0.00306 ns (at least 0), g_port[1].u_queue.g_entry[5].stripe[10]$_DFF_P_/QN to g_port[1].u_ingress.beat_tag[21]$_DFFE_PP_/SI
   pass port_skew/func/SS/core_clk | 0.012122 ns (at most 0.04545)
   pass slew/func/TT | 45.649 ps (at most 60), u_flush.entry_data[315]$_DFF_P_/CLK; 0 of 10998 pins over
   pass drop/VDD | 0.93571 % (at most 3), 6.55 mV
   pass total | 76.59 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS ebro_xpe_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold slack at FF, +3.1 ps on a scan hop, is the least margin of the run. The clock slew at TT is
45.6 ps, against 53.9 ps on the grade's layout.
