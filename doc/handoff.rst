Hand-off views
==============

Ebro-XPE goes to chip integration as a hard block. Its views are made by ``make handoff`` from the final
stage of the layout (``build/flow/final``) into ``build/handoff``. The rules are in ``flow/handoff.mk``, and
each view is made again when the MD5 sum of one of its inputs changes. No view is kept in the repository.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Use at the top
     - How it is made
   * - ``ebro_xpe.gds``
     - layout merge for tape-out
     - copy of the final stage's GDS
   * - ``ebro_xpe.lef``
     - floorplan, placement and routing
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (``flow/handoff.tcl``)
   * - ``ebro_xpe_SS.lib``, ``ebro_xpe_TT.lib``, ``ebro_xpe_FF.lib``
     - timing and synthesis of the top
     - ``write_timing_model``, one layout session a corner (``flow/handoff_corner.tcl``)
   * - ``ebro_xpe_SS.spef``, ``ebro_xpe_TT.spef``, ``ebro_xpe_FF.spef``
     - flat timing of the top with the netlist
     - extracted in the same session by ``flow/extract.tcl``, as the final stage extracts
   * - ``ebro_xpe.v``
     - flat timing, gate-level simulation and equivalence
     - copy of the final stage's netlist, which is written before fill, so it holds the tap cells and no
       filler cells
   * - ``func.sdc``, ``shift.sdc``
     - the block's own constraints in functional use and scan shift
     - copies of ``constraints/``

The two macro types have no drawn layout in the kit, so they stand in the GDS as their LEF outlines and pins.

Abstract
--------

Every layer that the block uses is closed over the whole outline, and only the pins are open. The signal pins
stand on the north, south and west edges on M4 to M7, where the pin-order script puts them. VDD and VSS are
the block's M9 straps, which continue the top's grid at its pitch (see the power-grid chapter). M8 and M9 are
closed as well, so the top routes nothing across the block and reaches its supply only through the M9 pin
shapes. The implant layers of the LVT and RVT cells also appear as obstructions. The abstract carries no antenna
data, so an antenna check at the top does not see the gates behind the block's input pins.

Timing views
------------

Each corner is written in a layout session of its own that loads only that corner's Liberty, with the
macros' typical views. A view written with several corners loaded can carry the slow corner's clock-to-output
at every corner, which hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Library name
     - Voltage
     - Temperature
   * - SS
     - ``ebro_xpe_ss``
     - 0.63 V
     - 100 C
   * - TT
     - ``ebro_xpe_tt``
     - 0.70 V
     - 25 C
   * - FF
     - ``ebro_xpe_ff``
     - 0.77 V
     - 0 C

The session reads the functional constraints without their ``set_driving_cell`` line, so that no arc can
include the neighbour's driver. Every arc is a table over the transition at the pin, and the top brings its
own drivers. The TT view came out the same with the line kept, but a model writer that honoured the line
would add the driver's delay to every arc. Clocks are propagated through the built trees, and the
wires are those extracted in the same session.

The views carry no derates, and the top applies its own to every arc of the block. The derates are removed
before the model is written, because the tool writes them into the checks and pulse widths but not into the
clock-to-output arcs. At TT, for example, the ``cfg_clk`` minimum period was 502.3 ps with them and 480.4 ps
without, while the arc to ``readret_out_data[0]`` stayed at 409.5 ps. No port path starts at a macro output,
so the macros' extra 10% derate would reach no arc.

Each view holds the 1,584 signal pins of the block, and 1,493 of them have timing. The other 91 are
``scan_clk``, ``scan_en`` and ``test_mode``, the unread input bits and the constant output bits that the
sign-off configuration lists. Inputs have setup and hold checks against their clock, except the reset and
``scan_in`` bits, which have setup checks only, as the constraints leave out their hold. Outputs have
clock-to-output arcs, and each functional clock pin has its tree path, minimum period and minimum pulse
width. The early arc of a pin stands in a second timing group marked ``sdf_cond : "1'b1"``. OpenSTA reads
both groups and takes the later for setup and the earlier for hold.

Parasitics
----------

The kit has one set of extraction rules, so the three SPEF files hold the same extraction, as sign-off's own
corners do. In the run below every one of the 52,354 nets had the same total capacitance in all three files,
and the files differed only in how a few nets were split into nodes.

Checks
------

Each view is read back by ``make handoff``. The abstract is read by OpenROAD in a fresh session with the
kit's technology LEF, and its pins are compared with the ports of the netlist. The check fails on a port
without a pin, a pin without a shape, a signal pin off M4 to M7, a missing supply pin, or an open layer
among M1 to M7. Each timing view is read alone by OpenSTA, which reports the arc from ``core_clk`` to
``readret_out_data[0]`` at the constraints' load of 4 fF. The corner's session records the arrival at the same
port in the routed design, with the same load and without derates, and the check fails when either end of
the arc is more than 1 ps away from it.

The figures below come from the routed database of the run recorded as First routed run, whose
``ebro_xpe.odb`` has the MD5 sum ``62f4cb0db8c320b086ee3a0a48623258``.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Result
   * - Outline
     - 228.42 x 152.28 um, class BLOCK, as the die area of the routed DEF
   * - Signal pins
     - 1,584, one for each port of the netlist
   * - Pins by layer
     - M4 74, M5 719, M6 73, M7 718
   * - Pins by edge
     - north 902, south 535, west 147
   * - Supply pins
     - VDD with 10 straps and VSS with 11 straps on M9
   * - Obstructions
     - M1 to M9 and the four implant layers, each over the whole outline

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``readret_out_data[0]`` in the view (ps)
     - Same port in the routed design (ps)
     - ``core_clk`` tree path in the view (ps)
     - ``core_clk`` minimum period in the view (ps)
   * - SS
     - 535.5 to 576.9
     - 535.6 to 576.6
     - 222.2 to 323.9
     - 918.5 (estimate)
   * - TT
     - 383.9 to 409.5
     - 384.2 to 408.9
     - 166.3 to 245.3
     - 637.5 (estimate)
   * - FF
     - 297.5 to 315.1
     - 297.6 to 314.9
     - 135.0 to 200.7
     - 493.5 (estimate)

The tree path is that of a rising edge with no input slew. The minimum periods include internal paths through
the macros, whose views are typical only, so they are estimates. The SS view, checked in place of the FF one,
failed at 535.5 ps against 297.6 ps.

Limits
------

Path exceptions given with ``-through`` or ``-to`` do not reach the views, which can make them tighter than
the block. The ``scan_out`` bits therefore have ordinary clock-to-output arcs of their chain's clock in the
views, and the top must leave them untimed in functional use, as the block's own constraints do. The other
exceptions of that kind end inside the block, at the first stages of the synchronizers.

The views are of the functional mode only. Scan shift is timed with the block's own ``shift.sdc``.

The ``area`` of each timing view is the cell area that the tool counts (19,243 um2), not the outline
(34,784 um2). The LEF gives the outline.

Both SDC copies source the port-budget procedures of the sign-off command (``at_mean_arrival``), so a top
that reads them needs those procedures or must replace the outside delays with its own clock references.

Not checked
-----------

No top was placed, routed or timed with these views, and they were read only by OpenROAD and OpenSTA. Of
each timing view, only the one arc above was compared with the routed design, and the setup and hold checks
at the inputs were not compared. The GDS was compared byte for byte with the final stage's, and its DRC and
LVS are left to sign-off. Each SPEF file was read back only by the session that wrote it. Whether the
database that the views come from is signed off is stated in the README.
