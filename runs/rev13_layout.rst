Layout and sign-off of revision 1.3
===================================

Revision 1.3 adds 32 flops to the slot table and a net from each of the eight banks to it, which the spare
reserve cannot give in metal alone, so it is laid out again. The layout is the 1.1 GHz grade's flow with
spare cells (``make spares-gds``, eight threads) on revision 1.3's netlist as synthesized for 1.0, in the
grade's outline and with its pins. Synthesis gave 38,022 cells, 10,992 of them registers, against 37,706
for revision 1.2. No setting of the flow changed, and the layout ran once, from floorplan to GDS in 13 min.

.. code-block:: text

   spares: 62 clusters, 38 with a flop, 724 cells, 71.2 um2, 1.00% of the standard-cell area and 1.71% of the cells
   cts: core_clk mean latency 342.9 ps at SS
   cts: core_clk tree depth 0, 1 buffers to SL, mean 342.9 to 338.7 ps
   cts: core_clk tree depth 1, 1 buffers to SL, mean 338.7 to 332.1 ps
   cts: core_clk tree depth 2, 2 buffers to SL, mean 332.1 to 325.5 ps
   cts: core_clk mean latency 327.8 ps with 0 delay cells, target 325.2
   [INFO RSZ-0032] Inserted 5036 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: core_clk mean 307.9 ps against a target of 308.4, 0 cells resized
   eco: 24 nets to route again

The tree landed 17.7 ps late, as the earlier spare-cell base did, and the late-tree step brought it in
with four SLVT buffers on the top three depths. Detailed routing ended with no violation.

Own checks
----------

Every own check passed (``make spares-handoff`` and the checks of ``make rev13-signoff``, four threads):

.. code-block:: text

   PASS  utilization            54.13% of a 33966 um2 core (target 54% within a point), spares outside it: 724 cells, 71.2 um2, 0.97% of the placed standard-cell area and 1.63% of the cells
   PASS  insertion            10822 core_clk sinks, latest 335.7 ps at u_flush.entry_data[71]$_DFF_P_/CLK (limit 350 ps)
   PASS  skew                 10814 unscheduled sinks from 297.4 to 335.7 ps, skew 38.3 ps (limit 80 ps), register mean 307.6 ps
   PASS  mean                 core_clk register mean 307.6 ps, target 308.4 ps, off by -0.8 ps (limit 10 ps)
   PASS  cfg_clk              cfg_clk mean 313.6 ps over 43 registers, core_clk mean 307.6 ps, apart +6.0 ps
   PASS  hold_buffers  5783 cells, 446.3 of 7734.5 um2, 5.77% of standard-cell area (limit under 8%), spares apart: 724 cells, 71.2 um2, 0.91% of all standard-cell area
   PASS  slvt_share  7572 SLVT, 7809 LVT, 33930 RVT cells, SLVT 15.36% (limit 35%), spares apart: 724 cells, 1.45% of all cells
   PASS  spare_reach            10992 registers, 0 with a second cluster over 30 um of M2 to M4 route; worst 29.00 um from u_sched_if.queue_record\[425\]$_DFFE_PP_ to clusters 22 and 11
   SCAN SHIFT PASS: 16 chains, 976 cycles
   7343 checks of 16 control outputs, 0 unknown, 1024 egress beats
   PASS  abstract  ebro_xpe 228.42 x 152.28 um, 1586 pins with the same names, directions, layers and positions as the reference

The SRAM clock pins landed between -57.6 and -61.8 ps of the unscheduled mean, at most 2.4 ps off the
plan. The four-state reset check passed on revision 1.3's RTL, its synthesized netlist and the routed
netlist, and the routed netlist was proved equivalent to revision 1.3's RTL. The three broken copies of the
spare check failed as they must (a cluster moved, a chain cut, an input untied). SLVT is 15.36% of the
cells against 9.49% on the earlier base, all of it from setup repair, within the 35% limit.

The floorplan and spare checks judge the placed design only, as before.

A clean clone of commit ``98f3327`` laid the design out again at four threads in 13 min, with every stage's DEF
equal to ``runs/rev13-defs.md5`` (``make spares-check-defs``).

Sign-off
--------

A first run of the configuration (commit ``dade8cd``) was refused by the design check with 13 bench runs
(``bench/runs: 13 runs (at most 12)``), and the parks cases moved into the ``stripes`` run. A second one
(same commit) passed every check that it reached and left mutant 3, which the fourth parks case answers,
and it was stopped during its constraint audit. The record run (``signoff run signoff/ebro_xpe_rev13.toml
-j 8 --record``, commit ``e8043d7``) started at 08:47 UTC and ended in

.. code-block:: text

   SIGNOFF PASS ebro_xpe_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst slacks from its timing check, at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +41.8 ps
     - +149.5 ps
     - +206.6 ps
   * - setup, shift
     - +800.5 ps
     - +866.2 ps
     - +899.9 ps
   * - hold, func and shift
     - +32.9 ps
     - +14.7 ps
     - +2.2 ps

The setup path at SS runs from ``sched_status_ready`` to ``u_sched_if.queue_record[326]``, and the hold
path at FF is the scan hop from ``u_flush.entry_data[329]`` into ``u_flush.entry_data[52]``. The constraint
audit took most of the run, one thread per mode. No release run has been made.

