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
     - What it leaves out
   * - ``ebro_xpe.odb``
     - the routed database, for an ECO or a flat run in the place-and-route tool
     - copy of the final stage's database
     - the constraints, and it is read only by the place-and-route tool
   * - ``ebro_xpe.def``
     - the routed design for the open tools, flat antenna and timing checks of the top
     - copy of the final stage's DEF
     - the constraints, and the cells and macros, which come from the kit's LEF
   * - ``ebro_xpe.gds``
     - layout merge for tape-out
     - copy of the final stage's GDS
     - the macros' layout, since they stand as their LEF outlines and pins
   * - ``ebro_xpe.lef``
     - floorplan, placement and routing
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (``flow/handoff.tcl``)
     - antenna data and every shape inside the block
   * - ``ebro_xpe_SS.lib``, ``ebro_xpe_TT.lib``, ``ebro_xpe_FF.lib``
     - timing and synthesis of the top
     - ``write_timing_model``, one layout session a corner (``flow/handoff_corner.tcl``)
     - derates, exceptions given with ``-through`` or ``-to``, the scan shift mode, and the macros'
       own corners, as the macros' views are typical only
   * - ``ebro_xpe_SS.spef``, ``ebro_xpe_TT.spef``, ``ebro_xpe_FF.spef``
     - flat timing of the top with the netlist
     - extracted in the same session by ``flow/extract.tcl``, as the final stage extracts
     - corner-dependent wires, since the kit has one set of extraction rules
   * - ``ebro_xpe.v``
     - flat timing, gate-level simulation and equivalence
     - copy of the final stage's netlist, which is written before fill, so it holds the tap cells and no
       filler cells
     - the filler cells
   * - ``func.sdc``, ``shift.sdc``
     - the block's own constraints in functional use and scan shift
     - copies of ``constraints/``
     - the port-budget procedures that both source from the sign-off command
   * - ``ebro_xpe_schedule.csv``
     - the skew schedule, for clock planning and hold review at the top
     - one layout session at SS and one at FF (``flow/schedule_view.tcl``), joined by
       ``flow/schedule_merge.tcl``
     - every sink that is not scheduled, and the macros' own corners
   * - ``ebro_xpe_scan.csv``
     - scan chains, for test integration and pattern mapping
     - ``scripts/scan_chains.py`` on the final stage's netlist
     - the scan enable and clock, which are ``scan_en`` and ``scan_clk`` for every chain

The abstract writer cannot carry antenna data, and the kit's LEF has none to carry. How the top checks the
block's input pins is given under Antennas in the integration notes.

Abstract
--------

Every layer that the block uses is closed over the whole outline, and only the pins are open. The signal pins
stand on the north, south and west edges on M4 to M7, where the pin-order script puts them. VDD and VSS are
the block's M9 straps, which continue the top's grid at its pitch (see the power-grid chapter). M8 and M9 are
closed as well, so the top routes nothing across the block and reaches its supply only through the M9 pin
shapes. The implant layers of the LVT and RVT cells also appear as obstructions.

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

Skew schedule
-------------

The schedule is written from the final database with extracted wires and the functional constraints, derates
included, in one session that loads only the SS libraries and one that loads only the FF libraries. Each
session measures the unscheduled mean over the ``core_clk`` registers and the latency of every pin of the
plan in ``flow/skew_schedule.tcl``, both midway between the early and the late arrival, as the clock check
measures them. A small step then joins the two corners into one row a pin.

.. list-table::
   :header-rows: 1

   * - Columns
     - Content, times in ps
   * - ``pin``, ``planned_offset_ps``, ``planned_latency_ss_ps``
     - the clock pin, its offset in the plan, and the SS mean plus that offset
   * - ``latency_ss_ps``, ``offset_ss_ps``, ``offset_ss_from_plan_ps``
     - the latency at SS, its offset from the SS mean, and that offset less the plan
   * - ``latency_ff_ps``, ``offset_ff_ps``
     - the latency at FF and its offset from the FF mean
   * - ``hold_in_ff_*``
     - the justifying path, the worst hold path into the macro's inputs at FF
   * - ``setup_in_ss_*``
     - the worst setup path into the macro's inputs at SS, which the offset costs
   * - ``hold_out_ff_*``
     - the worst hold path from the macro's outputs at FF, which the offset also costs

Each path has its start point, its end point, its slack as built and its slack with the pin at the
unscheduled mean. The plan is stated at SS only, so only the SS offset is compared with it. The slack at the
mean is the built slack moved by the pin's offset at the same corner, the capture clock later for paths
into the macro and the launch later for paths out of it. Every path into or out of one macro shares its clock
pin, so the worst path at the mean is the same path. Setting the pin's latency to the mean with
``set_clock_latency`` was tried instead, but it makes the pin an ideal clock, which drops the pin's derate and
the reconvergence credit. On bank 3 it gave -0.4 ps where the shift gives +1.8 ps.

On the routed database named under Checks, the run gave an SS mean of 305.0 ps and an FF mean of 185.7 ps over
10,742 registers, the SS figures equal to those of the routed clock check. Banks are those of
``g_bank[N].u_bank.u_sram.u_macro/clk``, every plan is -60 ps, and each hold path into a bank starts at a
``beat_row`` register of that bank.

.. list-table::
   :header-rows: 1

   * - Bank
     - Offset at SS (from plan)
     - Offset at FF
     - Hold into inputs at FF, built (at mean)
     - Setup into inputs at SS, built (at mean)
     - Hold from outputs at FF, built (at mean)
   * - 0
     - -65.8 (-5.8)
     - -42.0
     - 52.5 (10.5)
     - 186.3 (252.1)
     - 166.6 (208.6)
   * - 1
     - -65.3 (-5.3)
     - -41.6
     - 50.0 (8.4)
     - 186.7 (251.9)
     - 174.4 (216.0)
   * - 2
     - -49.8 (+10.2)
     - -34.6
     - 40.0 (5.4)
     - 205.6 (255.4)
     - 169.7 (204.3)
   * - 3
     - -47.8 (+12.2)
     - -33.5
     - 35.3 (1.8)
     - 270.4 (318.2)
     - 168.4 (201.9)
   * - 4
     - -67.3 (-7.3)
     - -42.6
     - 46.2 (3.5)
     - 170.7 (238.1)
     - 165.9 (208.6)
   * - 5
     - -64.8 (-4.8)
     - -39.5
     - 41.3 (1.7)
     - 228.7 (293.4)
     - 166.0 (205.5)
   * - 6
     - -61.9 (-1.9)
     - -36.8
     - 41.9 (5.1)
     - 217.5 (279.4)
     - 174.2 (211.0)
   * - 7
     - -61.0 (-1.0)
     - -36.0
     - 51.6 (15.5)
     - 209.7 (270.8)
     - 176.6 (212.6)

The offsets buy 34 to 43 ps of hold into the SRAM inputs at FF, where the same netlist at the mean would keep
only 1.7 to 15.5 ps. They cost 48 to 67 ps of setup into the inputs at SS and 34 to 43 ps of hold from the
outputs at FF, which keep at least 170.7 ps and 165.9 ps. The macros' views are typical only, so every slack
through a macro is an estimate.

Scan chains
-----------

The chains are traced through the final stage's netlist by ``scripts/scan_chains.py``, the same code that
the scan shift check runs, and every chain is followed from its ``scan_in`` bit through buffers, inverters
and scan registers to its ``scan_out`` bit. The view has one row a register, with the chain, its two ports,
its length, the register's position (1 is the register nearest ``scan_in``), the register's instance name,
and whether a bit at ``scan_in`` reaches the register's scan input inverted. The script fails when a chain
branches, loops or stops, or when a scan register is on no chain. Every chain shifts on ``scan_clk`` with
``scan_en`` high and ``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
   * - 0 to 13
     - the ``core_clk`` domain, balanced
     - 766 to 774
   * - 14
     - the ``cfg_clk`` domain
     - 43
   * - 15
     - the ``nand_clk`` domain
     - 175

The 16 chains hold 10,960 registers, every scan register of the netlist.

Checks
------

Each timing view and the abstract are read back by ``make handoff``. The abstract is read by OpenROAD in a
fresh session with the kit's technology LEF, and its pins are compared with the ports of the netlist. The
check fails on a port without a pin, a pin without a shape, a signal pin off M4 to M7, a missing supply pin,
or an open layer among M1 to M7. Each timing view is read alone by OpenSTA, which reports the arc from
``core_clk`` to ``readret_out_data[0]`` at the constraints' load of 4 fF. The corner's session records the
arrival at the same port in the routed design, with the same load and without derates, and the check fails
when either end of the arc is more than 1 ps away from it.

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

No top was placed, routed or timed with these views, and they were read only by OpenROAD and OpenSTA. Of each
timing view, only the one arc above was compared with the routed design, and the setup and hold checks at the
inputs were not compared. The GDS was compared byte for byte with the final stage's, and its DRC and LVS are
left to sign-off. Each SPEF file was read back only by the session that wrote it. The database and DEF copies
were compared with the final stage's by MD5 sum only. The schedule is not read back, and its SS latencies were
compared by hand with the routed clock check, which stays the judge of the schedule. The scan view is not
simulated, but the scan shift check traces the same chains with the same code before it shifts through them.
Whether the database that the views come from is signed off is stated in the README.

Revision 1.1
------------

The views of revision 1.1 come from the ECO's database (``build/eco/final``) into ``build/eco/handoff``. ``make
eco-handoff`` runs the same rules of ``flow/handoff.mk`` in a folder whose ``build/flow/final`` is the ECO's,
so each view is made as for 1.0. The table gives how the views of the two revisions compare, as built from
the same checkout.

.. list-table::
   :header-rows: 1

   * - View
     - 1.1 against 1.0
   * - ``ebro_xpe.lef``
     - the same file
   * - ``func.sdc``, ``shift.sdc``
     - the same files
   * - ``ebro_xpe_scan.csv``
     - the same file, since no register was added, removed or restitched
   * - ``ebro_xpe_schedule.csv``
     - the same file, so every SRAM clock pin keeps its latency and offset at SS and FF
       (``make eco-schedule-check``)
   * - ``ebro_xpe_SS.lib``, ``ebro_xpe_TT.lib``, ``ebro_xpe_FF.lib``
     - written again, with table indexes that differ in the fourth digit. The read-back arrival at
       ``readret_out_data[0]`` is that of 1.0 within 0.1 ps at every corner
   * - ``ebro_xpe_SS.spef`` and the other two, ``ebro_xpe.v``, ``ebro_xpe.def``, ``ebro_xpe.gds``,
       ``ebro_xpe.odb``
     - written again from the ECO's database, with 43 cells added, 33 removed and 146 nets whose wires
       changed

1.1 GHz grade
-------------

``make grade-handoff`` writes the grade's views by the same rules into ``build/grade/root/build/handoff/``,
from the grade's final database. Every file has the name of 1.0's. The timing views and the schedule view
are written at the grade's clocks, and the two constraint files begin with the grade's periods and setup
uncertainties, set as the variables that the constraints read:

.. code-block:: tcl

   set ::core_period 909
   set ::core_setup_uncertainty 27.3
   set ::cfg_period 1818
   set ::cfg_setup_uncertainty 54.6

The abstract is compared with 1.1's by ``make grade-abstract`` (``grade/compare_lef.py``): the outline and
every pin's name, direction, layer and shapes must be equal. ``make grade-abstract-bad`` shows the
comparison refusing a copy of the grade's abstract with ``cfg_rst_n`` moved by one track. The scan view
differs from 1.0's, since the grade's chains are stitched on its own placement.

Revision 1.3
------------

``make spares-handoff`` writes the views of revision 1.3's layout into ``build/rev13/root/build/handoff/``,
by the grade's rules and with the grade's clocks at the head of both constraint files, and adds the spare
map ``ebro_xpe_spares.csv``. The abstract is compared with 1.1's by ``make spares-abstract``. Against release
1.2 the views differ as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Revision 1.3
   * - GDS, DEF, database, netlist
     - revision 1.3's netlist on a new placement, with 724 spare cells (``spare_*``) in 62 clusters
   * - Abstract
     - equal to 1.1's
   * - Liberty and SPEF at SS, TT and FF
     - new, from the new layout
   * - Scan chains
     - new order, 11,030 registers on the 16 chains, 38 of them spare flops
   * - Skew schedule
     - new achieved latencies, same plan
   * - Spare map (``ebro_xpe_spares.csv``)
     - every spare with master, cluster and place, all free

A spare map row gives the spare's instance, master, cluster and place in um, and last ``free`` or the label
of the ECO change that uses it (``spare_0_inv_0,INVx1_ASAP7_75t_L,0,3.726,9.180,free``).
