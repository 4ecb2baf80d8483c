First routed run
================

The first detailed route stopped at once. Every signal pin of the eight SRAMs, 2,136 pins, had no access
point, because none lay on an M4 track. The macros stood on the row grid at y = 34.02 um, where their M4
pins fall 12 nm off the 48 nm track pitch.

Rows of 0.27 um and M4 tracks meet again every 2.16 um, so ``flow/floorplan.tcl`` now raises the bank row by
whole rows until the placer leaves a trial macro where it was put. The row moved up two rows to
y = 34.56 um. The south band grew to 33.48 um and the north band shrank to 32.64 um, and the floorplan check
still passes. The register files at y = 2.16 um were already on both grids.

The fill stage then failed on the LVT cells, for which RVT fill does not serve, and now places the LVT and
RVT fill cells of the kit in every row.

Global route
------------

Signals run on M2 to M7 and clocks on M4 to M7, with the platform's adjustment of 0.25 on every layer.
Global routing ended without overflow. Repair on global routes saw the scan paths too, since the route
stage times both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS, functional mode
     - 0.0 ps
     - 0.0 ps
   * - Worst hold, both modes at FF and SS
     - -38.2 ps, shift mode
     - +10.1 ps
   * - Hold buffers added
     -
     - 1,541

Detailed route
--------------

The router reached no violation at its sixth pass, from 3,626 at the first, and the antenna check found
nothing. The schedule trim of ``flow/eco.tcl`` then routed two nets again.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 58,010
   * - M3
     - 121,096
   * - M4
     - 108,204
   * - M5
     - 154,004
   * - M6
     - 117,205
   * - M7
     - 58,064
   * - total, with 542,984 vias
     - 616,585

No signal wire lies on M1, M8 or M9.

Final design
------------

The final stage fills the rows (430,942 fill cells) and writes the database, the DEF and the netlist
before any extraction. Timing is then taken on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, functional mode at SS
     - 0.0 ps
   * - Worst hold, both modes at FF and SS
     - +9.6 ps
   * - Standard cells, taps and fill left out
     - 50,311
   * - Area, macros included
     - 19,629 um2, 58% of the core

``scripts/merge_gds.py`` streams the final DEF with KLayout and the platform's layer map and puts in the
drawn layout of each standard cell from the kit's GDS. The two macros have no layout in the kit and stay as
empty cells, which sign-off takes for black boxes. The GDS holds 100.9 MB.

.. image:: route.png
   :alt: routed block with the bank row across the middle and the signal wires on M2 to M7

What was not checked
--------------------

The kit's DRC deck and LVS were not run here, only in the sign-off run. The picture hides the power grid,
M1, M8 and M9.
