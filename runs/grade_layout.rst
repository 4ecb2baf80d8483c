1.1 GHz grade: layout runs
==========================

The grade's layout was closed in nine runs of the whole flow from the same netlist, each started from the
floorplan because every change sat in the settings or in a stage script. Timing figures below are the
flow's own (OpenSTA on placement estimates after the tree, on extracted wires after routing) at SS in
functional mode unless a corner is named. Sign-off figures are in the record of the sign-off runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree: WNS (ps)
     - Tree: mean and latest (ps)
     - Routed mean (ps)
     - Routed latest (ps)
     - Final setup (ps)
     - Final hold (ps)
   * - 1
     - 1.0's flow at the grade's clocks
     - -12.7
     - 336.2
     - not routed
     - not measured
     - not measured
     - not measured
   * - 2
     - SLVT for setup repair
     - met
     - 336.0, 349.5
     - 313.3
     - 328.8
     - fill failed
     - not measured
   * - 3
     - scan_en tree by 16 um tiles, leaf clusters of 30 within 35 um, SLVT fill
     - met
     - 347.8
     - 325.1
     - not measured
     - met
     - +0.9
   * - 4
     - leaf clusters as 1.0, scan_en tiles of 8 um
     - met
     - 340.7, 358.8
     - 320.1
     - not measured
     - met
     - -1.4
   * - 5
     - core_clk mux amid its registers, a root buffer with delay cells, stronger scan_en leaves
     - met
     - 352.7
     - 336.7
     - not measured
     - -0.0
     - +8.6
   * - 6
     - mux back at the west edge, landing by delay only, tuned again after routing
     - met
     - 325.1, 350.4
     - 308.0
     - not measured
     - +13.6
     - +9.2
   * - 7
     - tree buffers of BUFx12 or more
     - met
     - 323.5, 352.3
     - 309.0
     - 336.1
     - +10.9
     - +6.2
   * - 8
     - SRAM leaf drivers at their taps
     - met
     - 321.4, 342.8
     - 307.9
     - not measured
     - -17.9
     - +10.0
   * - 9
     - setup repair aims 20 ps past zero
     - met
     - 321.5, 342.6
     - 307.9
     - 325.6
     - +40.2
     - +10.4

Means after the tree come from the clock check, or from the tree stage's own log where the check was
not run (a mean alone). The routed mean must lie within 10 ps of 308.4 ps, the mean that the top balances to, and the mean after
the tree within 10 ps of 325.2 ps, 1.0's mean at the same step on placement estimates. No sink may be later
than 350 ps at either step.

Threshold voltage
-----------------

With 1.0's flow unchanged, the tree and its repair left 103 endpoints short, by 12.7 ps at worst
(``runs/grade_first_run.rst``). Setup repair with SLVT allowed on the combinational cells of failing paths
closed every class at the tree in run 2 and in every run after it. Registers, clock gates, latches, hold
and delay cells never take SLVT, and the clock tree is built from LVT cells named in the settings. Run 4
ended with 4,339 SLVT cells, 8.45% of the standard cells, against 35% allowed.

Scan-enable tree
----------------

In 1.0 the electrical repair grew the ``scan_en`` tree from the port outwards and left buffers up to 120 um
from their loads, whose slew at SS (up to 370 ps against a 320 ps limit) was only mended by upsizing the
drivers after routing. Run 2 showed the same, ten drivers upsized in the trim. The grade's placement takes
those buffers out and drives the 11,023 scan enables from a tree of tiles: a leaf at the middle of the loads
of each 8 um tile, then one buffer for the buffers of each 32 um and 96 um tile, and a root. With BUFx4f
leaves (run 4) the leaves themselves reached 447 ps, and 60 of them were upsized after routing. With
BUFx12f leaves (runs 5 to 8) the trim found no driver to upsize.

``core_clk`` mean
-----------------

The tree builder lands the mean wherever its structure falls. On the grade's placements, trees built with
the same settings came out between 321 and 339 ps before the SRAM taps, and neither leaf clusters of other
sizes, larger clock gates, a tighter skew bound, a longer buffer distance nor a mux amid the registers moved
it one way on every placement:

============================================== =========== =========== =========== ===========
Tree on placement of run                       2           3           4           5
============================================== =========== =========== =========== ===========
1.0's settings (40 sinks within 50 um)         333.0       327.3       338.3       321.0
30 sinks within 35 um                          320.4       343.6
mux amid its registers                                                 321.6       329.8
ICGx8DC clock gates                                                    326.2       336.3
============================================== =========== =========== =========== ===========

The grade therefore lands the mean in two steps. After the tree, delay cells between the mux and the root
of the tree bring the mean up to 325.2 ps if it is early. They cannot bring a late tree forward, and run 5
showed that a root buffer added for them costs 20 ps. After routing, the trim sizes the root and those
cells again against extracted wires, towards 308.4 ps. In run 6 the routed mean came to 308.0 ps with the
root resized.

Latest sink
-----------

After the tree, run 6 had a latest sink of 350.4 ps and run 7 352.3 ps, both at registers near the SRAM
row (the read-return second stage and the relocation port's beat registers). Before the SRAM taps the same
tree's latest sink was 333.6 ps. Each SRAM's leaf driver stood beside the SRAM pin, so its 25 um wire to the
tap hung on the tree net and slowed every register on that net. Run 8 places the leaf driver at its tap,
and the latest sink after the tree fell to 342.8 ps.

Tree buffers of less than BUFx12 were upsized in run 7, since the tree builder gives lightly loaded leaves
BUFx8, which then set the latest sinks on long leaf wires.

Output paths of the flush unit
------------------------------

Run 8 ended 17.9 ps short on ``spill_tdata[25]``, and 62.7 ps short on ``spill_tdata[85]`` after the repair
on global routes. The flush unit's entry registers stand in the south band and drive the north-edge spill
pins across the SRAM row, through a chain of small inverters and buffers that the repair had left. They
are also the latest sinks of the tree, 18 to 28 ps after the mean, and an output budget counts from the
mean. Setup repair now aims 20 ps past zero in both of its rounds. In run 9 every path met on global routes,
and the routed design has +40.2 ps, its worst path now in the busy-bank loop
(``u_slot_table.slot_stripe[3]`` to ``g_port[0].u_queue.bank_blocked[5]``).

Run 9
-----

The project's own checks on run 9:

======================================== ================= =================
Check                                    After the tree    After routing
======================================== ================= =================
Latest ``core_clk`` sink (350 ps)        342.6 ps          325.6 ps
Skew among unscheduled sinks (80 ps)     32.6 ps           32.3 ps
Register mean (325.2 / 308.4 ps, 10 ps)  321.5 ps          307.9 ps
``cfg_clk`` against ``core_clk`` (15 ps) -0.3 ps           -5.2 ps
SRAM offsets (plan -60 ps, 15 ps)        every pin within  every pin within
Hold buffers (under 8%)                                    5.61%
SLVT cells (35%)                                           8.84% (4,327)
Starting utilization (54%)               53.98%
======================================== ================= =================

The latest sinks after routing are still the flush unit's entry registers (``u_flush.entry_data``), now
17.7 ps after the mean and 24.4 ps inside the limit, against 32 ps and 9.4 ps in 1.0.
