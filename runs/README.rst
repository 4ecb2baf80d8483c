Runs
====

Each run below decided something, and its record holds the report lines, the diagnosis and the fix. Timing is
at the slow corner in functional mode, with scan flops, clock gates, derates and uncertainty, and with ideal
clocks up to placement. Overflow is the density overflow at the end of global placement up to placement and
the overflow of global routing after it. Hold is the worst hold slack, with ideal clocks up to placement, at
FF and SS after the clock tree, and in both modes at FF and SS once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `First synthesis <first_synthesis.rst>`_
     - synthesis
     - +5 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 17,278.8
     - 37,227
   * - `First placement <first_placement.rst>`_
     - placement
     - -112.0
     - -10,931.8
     - not recorded
     - not recorded
     - not routed
     - 19,007
     - not counted
   * - `Scan stitching of synchronizer pairs <scan_stitch.rst>`_
     - placement
     - -112.0
     - -10,931.8
     - not recorded
     - not recorded
     - not routed
     - 19,007
     - not counted
   * - `Constraints in the early sign-off run <early_constraints.rst>`_
     - placement
     - -20.5
     - -86.2
     - 34.5
     - 0.099
     - not routed
     - 19,024
     - 43,564
   * - `Floorplan check on a flipped macro <check_floorplan_flipped.rst>`_
     - placement
     - -20.5
     - -86.2
     - 34.5
     - 0.099
     - not routed
     - 19,024
     - 43,564
   * - `Scoreboard depth against the cell count <word_lines.rst>`_
     - synthesis
     - +2 to +4 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 16,585.0 to 17,661.1
     - 32,543 to 39,880
   * - `Port buffers before the electrical repair <port_buffers.rst>`_
     - placement
     - -21.5
     - -119.6
     - 34.5
     - 0.099
     - not routed
     - 19,026
     - 43,590
   * - `Sizing of scan flops in placement <scan_flop_sizing.rst>`_, before
     - placement
     - -56.0
     - -4,261.3
     - not recorded
     - not recorded
     - not routed
     - 19,025
     - 43,652
   * - `Sizing of scan flops in placement <scan_flop_sizing.rst>`_, after
     - placement
     - -58.0
     - -1,163.5
     - 34.5
     - 0.099
     - not routed
     - 18,999
     - 43,187
   * - `Placement regions for the plan's bands <placement_regions.rst>`_
     - placement
     - -27.6
     - -261.5
     - 34.2
     - 0.096
     - not routed
     - 18,978
     - 43,977
   * - `Clock trees and the SRAM schedule <clock_tree.rst>`_
     - clock tree
     - 0.0
     - 0.0
     - 13.5
     - not routed
     - not routed
     - 19,424
     - 48,601
   * - `First routed run <first_route.rst>`_
     - routed, extracted
     - 0.0
     - 0.0
     - 9.6
     - 0
     - 0
     - 19,629
     - 50,311
   * - `Sign-off of the routed block <signoff.rst>`_
     - sign-off
     - +24.8
     - 0.0
     - +8.7
     - 0
     - 0
     - 19,629
     - 50,311
   * - `Skew schedule margin <schedule_margin.rst>`_
     - routed, extracted
     - 0.0
     - 0.0
     - 9.1
     - 0
     - 0
     - 19,687
     - not counted
   * - `IR drop at the register files <ir_grid.rst>`_
     - routed, extracted
     - 0.0
     - 0.0
     - 11.3
     - 0
     - 0
     - 19,586
     - not counted
   * - `Slew on long scan-enable branches <slew_eco.rst>`_
     - sign-off, stopped
     - +17.6
     - 0.0
     - +8.2
     - 0
     - 0
     - 19,700
     - not counted
   * - `Whole run of the closure, SIGNOFF PASS <signoff.rst>`_
     - sign-off
     - +17.6
     - 0.0
     - +8.2
     - 0
     - 0
     - 19,551
     - 51,204
   * - `Release run of 1.0, SIGNOFF PASS with the release bars <signoff.rst>`_
     - sign-off
     - +17.6
     - 0.0
     - +8.2
     - 0
     - 0
     - 19,551
     - 51,204
   * - `Revision 1.1 ECO, routing trials <eco_1_1.rst>`_
     - ECO route
     - not timed
     - not timed
     - not timed
     - not recorded
     - 14 router violations, then 0
     - 19,552
     - 51,214
   * - `Record run of 1.0 and 1.1, SIGNOFF PASS at both <eco_1_1.rst>`_
     - sign-off
     - +19.5 (1.1), +17.6 (1.0)
     - 0.0
     - +8.2
     - 0
     - 0
     - 19,552 (1.1)
     - 51,214 (1.1)
   * - `Release run of 1.0 and 1.1, SIGNOFF PASS at both with the release bars <eco_1_1.rst>`_
     - sign-off
     - +19.5 (1.1), +17.6 (1.0)
     - 0.0
     - +8.2
     - 0
     - 0
     - 19,552 (1.1)
     - 51,214 (1.1)
   * - `Bench at each clock's own period, for the 1.1 GHz grade <bench_periods.rst>`_
     - function checks (bench, coverage, mutants, gate level)
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - unchanged
     - unchanged
   * - `1.1 GHz grade, first run with 1.0's flow <grade_first_run.rst>`_
     - clock tree
     - -12.7
     - -381.3
     - not recorded
     - not recorded
     - not routed
     - 19,720
     - 44,062 at placement
   * - `1.1 GHz grade, nine layout runs to closure <grade_layout.rst>`_
     - routed (run 9)
     - +40.2 (flow)
     - 0.0
     - +10.4 (flow)
     - 204 congested gcells at global routing (1.0: 299)
     - 0 router violations
     - 19,508
     - 48,971
   * - `1.1 GHz grade, record run, SIGNOFF PASS <grade_signoff.rst>`_
     - sign-off
     - +45.2
     - 0.0
     - +10.1
     - as run 9
     - 0 beside a stock block's markers
     - 19,508
     - 48,971
   * - `1.1 GHz grade, release run of 1.2, SIGNOFF PASS with the release bars <grade_signoff.rst>`_
     - sign-off
     - +45.2
     - 0.0
     - +10.1
     - as run 9
     - 0 beside a stock block's markers
     - 19,508
     - 48,971
   * - `Grade's clock slew traced to a leaf <grade_clock_slew.rst>`_
     - routed (grade, rebuilt)
     - as the record run
     - as the record run
     - as the record run
     - as run 9
     - as run 9
     - 19,508
     - 48,971
   * - `Spare kinds by trial synthesis, and revision 1.2 as a patch on them <spare_kinds.rst>`_
     - synthesis of the changes
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 3.0 and 0.8 (the changes)
     - 43 and 10 (the changes)
   * - `Metal-only routing with every other net held, trials on the grade <metal_route.rst>`_
     - routed (grade)
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 router violations
     - 19,508
     - 48,971
   * - `Base with spare cells, spare grid, late tree brought in <spares_base.rst>`_
     - routed
     - -97.8 at placement, 0.0 from the tree on (flow)
     - -7,684.6 at placement, 0.0 routed
     - +3.9 (flow)
     - 903 overflow after the first incremental pass, rerouted
     - 0 router violations
     - 19,483
     - 50,175 with 724 spares
   * - `ECO plan of revision 1.2 <metal_eco_plan.rst>`_
     - plan on the routed base
     - +136.2 on ``commands[15:0]`` (flow)
     - not recorded
     - +27.4 at FF on ``commands[15:0]`` (flow)
     - as the base
     - as the base
     - 19,483
     - 50,175
   * - `Metal-only ECO of revision 1.2 <metal_eco.rst>`_
     - routed ECO
     - +107.9 on ``commands[15:0]`` (flow)
     - not recorded
     - +29.1 at FF on ``commands[15:0]`` (flow)
     - not recorded
     - 0 router violations
     - 19,483
     - 50,175
   * - `Base with spare cells, record run, SIGNOFF PASS <spares_base.rst>`_
     - sign-off
     - +51.5
     - 0.0
     - +3.1
     - as the base
     - 0 beside a stock block's markers
     - 19,483
     - 50,175
   * - `Metal-only ECO of revision 1.2, record run, SIGNOFF PASS <metal_eco.rst>`_
     - sign-off
     - +51.5
     - 0.0
     - +3.1
     - as the base
     - 0 beside a stock block's markers
     - 19,483
     - 50,175
   * - `Parks that cut a first or last page, and revision 1.3's mend <park_cuts.rst>`_
     - function checks (bench, faulty copies)
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - unchanged
     - 38,022 at synthesis

Area counts standard cells, the taps once placed, and the 11,704 um2 of macros, without fill. Cells are
placed standard cells without the taps and fill, or the synthesized cells before placement.

.. image:: place.png
   :alt: placed block with the eight parity SRAMs across the middle and the two register files in the south band

.. image:: route.png
   :alt: routed block with the signal wires on M2 to M7 over the bank row

.. image:: grade_route.png
   :alt: routed 1.1 GHz grade in the same outline, with the signal wires on M2 to M7 over the bank row

.. image:: spares_route.png
   :alt: routed base with spare cells in the same outline, with the signal wires on M2 to M7 over the bank row

.. image:: rev13_route.png
   :alt: routed revision 1.3 with spare cells in the same outline, with the signal wires on M2 to M7 over the bank row
