IR drop at the register files
=============================

The sign-off IR check on the routed block found the worst drop at the egress FIFO's east register file,
twice the 7 mV share of the block::

    Net              : VDD
    Total power      : 7.21e-02 W
    Worstcase IR drop: 1.61e-02 V
    Percentage drop  : 2.30 %

    u_egress_fifo.u_low.u_macro,VDD,M1,98.9500,16.0800,0.683880
    u_egress_fifo.u_low.u_macro,VSS,M1,98.9500,16.0800,0.013050

Cause
-----

Each register file draws 4.93 mW with its counted macro power, 7.0 mA on 234 um2 (30 uA/um2, five times an
SRAM). It is 8.36 um wide, so the 5.4 um M5 mesh crossed the east one with a single strap of each net and the
west one with two. Counted in the routed database, the east register file's 18 VDD pins had one two-cut via
each to M5, and that strap reached M6 through five two-cut vias. The sign-off check's current table shows
6.1 mA in those five vias and 1.5 mA in the worst, about 8 mV of drop in the cuts alone. The west register
file had one M7 strap over it, of VDD only, and the east one had one of each net.

The rows of the 6 um channel between the register files met the mesh's M5 only at their east end. A buffer
of the core clock tree at their west end (``clkbuf_5_4__f_u_core_clock_mux_clk_out``) drew 30 uA along
3.4 um of rail. The sign-off check put its row at 8.4 mV at the east end and 10.3 mV at the west end on VDD,
and the buffer at 9.7 mV on VSS.

The south band draws 16.96 mW in 7,575 um2 (3.2 uA/um2), under the grid's design density of 4.64 uA/um2.
The M7 and M8 straps near the south edge are those of the rest of the core, with M8 VSS at y = 5.1 and
26.7 um and M8 VDD at 15.9 um over the register files, and were not the limit.

Fix
---

``flow/power_grid.tcl`` gives the register files a macro grid of their own, with M5 straps of 0.216 um at
1.08 um and M7 straps of 0.544 um at 2.16 um for each net, joined to the pins, to the M6 mesh and to the M8
straps. Each M4 pin now has eight vias to M5, and 40 four-cut vias take each net to M6. The grid reaches
0.3 um past each register file, because at the placement halo of 1.08 um it cut the mesh's M7 strap over
the channel out of the south band. One more pair of mesh M5 straps runs 0.3 um inside the west end of the
channel rows, placed from the register files' positions.

Measured drop
-------------

The figures below marked "screen" come from a static analysis in OpenROAD (``analyze_power_grid``), used
only to rank grid variants between layouts and not kept in the project, since the sign-off IR check is the
measure of the drop. It loaded a stage's database, gave M8 and M9 the 0.34 ohm per square of the Power grid
chapter (Drop budget), set every instance to its power on the workload at TT (the macros with their counted
power added, 72.07 mW) and fed each net at its M9 pins. The placed databases lack the 4.3 mW of the clock
tree and the hold buffers. On the routed base it read 21.9 mV where the sign-off check read 16.1 mV at the
same pin, and within 10% of it in the mean of each band, so only its ranking of variants is used.

.. list-table::
   :header-rows: 1

   * - Grid
     - Stage
     - Run
     - VDD worst (mV)
     - VSS worst (mV)
   * - Mesh alone
     - routed
     - sign-off IR check
     - 16.1
     - 13.0
   * - Mesh alone
     - routed
     - screen
     - 21.9
     - 18.4
   * - Mesh alone
     - placed
     - screen
     - 21.5
     - 18.2
   * - Register file straps, halo 1.08 um
     - placed
     - screen
     - 6.5
     - 4.6
   * - Register file straps, halo 1.08 um
     - routed
     - screen
     - 8.2
     - 7.5
   * - Register file straps and channel straps
     - placed
     - screen
     - 6.4
     - 4.5
   * - Register file straps and channel straps
     - routed
     - screen
     - 6.6
     - 5.2
   * - Register file straps and channel straps
     - routed
     - sign-off IR check
     - 6.1
     - 5.0

With the register file straps alone the routed worst moved to the channel's clock buffers (8.2 mV on VDD,
7.5 mV on VSS). With both changes the sign-off check passes at 0.87% and 0.72% of the supply, at 72.3 mW::

    PASS  ir           2 of 2 items passed, 446 s
    u_egress_fifo.u_high.u_macro,VDD,M1,84.5860,16.0800,0.693903
    u_egress_fifo.u_low.u_macro,VSS,M1,98.9500,16.0800,0.005042

The screen read 6.6 mV on VDD at the same pin, and 5.2 mV on VSS at clock buffers on the north edge.

Routing and timing
------------------

The final variant was routed through ``make final``, with the grid change alone on the base of commit
``a41a48b`` (the leaf-driver sizing of the skew schedule came later, and the whole sign-off run records the
layout with both).

.. list-table::
   :header-rows: 1

   * - Figure
     - Mesh alone
     - Register file and channel straps
   * - Router violations, first pass
     - 3,626
     - 3,774
   * - Router violations, last pass
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Setup WNS and TNS at SS (ps)
     - 0.0, 0.0
     - 0.0, 0.0
   * - Worst setup slack at SS (ps)
     - +19.8
     - +26.9
   * - Worst hold slack, both modes at FF and SS (ps)
     - +9.6
     - +11.3
   * - Wire on M5, M6, M7 (um)
     - 154,004, 117,205, 58,064
     - 160,050, 121,002, 61,910
   * - Design area (um2)
     - 19,629
     - 19,586

The flow's figures above are its own. The sign-off command's grid, routing, electrical and slack checks also
pass on the new layout::

    PASS  grid         7 of 7 items passed, 317 s
    PASS  routing      5 of 5 items passed, 417 s
    PASS  electrical   13 of 13 items passed, 448 s
    PASS  slack        36 of 36 items passed, 449 s
    figures: wire_length_um=6.3752e+05 period_ns=1 setup_slack_ns=0.024886 hold_slack_ns=0.010148

Not run
-------

Of the sign-off checks only ir, grid, routing, electrical and slack were run on the new layout, so DRC and
LVS of the new straps, antennas as the sign-off command sees them and the rest are unchecked. A single M8
strap pair over the south band was tried as a second M8 strap set of the core grid with one strap, and the
grid generator drew no shape for it. It was not needed after the register file straps. The screen's
instance power for the new layouts is that of the base layout's workload run, matched by instance name, and
the 0.2 mW of cells that only the new layout holds took the grid tool's own estimate. The sign-off IR check
of the new layout ran its own workload and power (72.3 mW).
