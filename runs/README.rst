Runs
====

Each run below decided something, and its record holds the report lines, the diagnosis and the fix. Timing is
at the slow corner in functional mode with ideal clocks, scan flops, clock gates, derates and uncertainty.
Overflow is the density overflow at the end of global placement, since nothing is routed yet. Hold is the
worst hold slack with ideal clocks.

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

Area counts standard cells, the taps once placed, and the 11,704 um2 of macros. Cells are placed standard
cells without the taps, or the synthesized cells before placement.

.. image:: place.png
   :alt: placed block with the eight parity SRAMs across the middle and the two register files in the south band
