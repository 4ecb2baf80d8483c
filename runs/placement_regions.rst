Placement regions for the plan's bands
======================================

The placed block missed the stage's bar of -50 ps by 8 ps, all in the busy-bank loop, from
``u_steer.g_bank[*].row`` through the reorder queues' same-row compare and the oldest pick to the candidate
data multiplexer and ``u_steer.g_bank[*].data``. The placer had spread the steering registers over the
whole bank row and into the south band (5% of them below y = 23 um), far from the queues that feed them,
and read-return stage 2 sat among the banks at mid-height.

``flow/regions.tcl`` now gives global placement one region for each unit or group of units, in the bands
of the plan. The placer keeps a region's cells inside it and every other cell outside, whatever the region
type, so a region that holds only the registers of a unit pushes the unit's own logic out of it. Each
region therefore holds the unit's registers, found by instance name, and the logic that feeds nothing but
them. The regions are destroyed again after global placement, so that the repairs and the clock tree can
use every row.

Trials
------

Every trial ran global placement and the placement stage again from the same netlist.

.. list-table::
   :header-rows: 1

   * - Regions
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - none
     - -58.0
     - -1,163.5
     - busy-bank loop, ``u_steer.g_bank[2].row[2]`` to ``u_steer.g_bank[2].data[40]``
   * - steering, port 0 and port 1 apart, scoreboard in the south band and the west column
     - -128.8
     - -34,772.4
     - ``u_sched_if.command_fields[53]``, left outside, to ``u_scoreboard.group_count[75]``
   * - the same, command queue with the scoreboard
     - -117.8
     - -40,890.0
     - ``g_port[0].u_queue.g_entry[0].bank[7]`` to ``u_steer.g_bank[4].data[100]``
   * - steering and both ports in one region at the middle of the band
     - -26.0
     - -319.1
     - ``u_slot_table.slot_stripe[3]``, left outside, into the steering registers
   * - the same, slot table in it
     - -279.9
     - -17,420.0
     - ``release_ready`` to ``u_release_if.queue_notice[113]``, pulled away from its pins
   * - release queue and CSR block in the west column, slot table out
     - -35.8
     - -764.4
     - busy-bank loop, ``u_steer.g_bank[7].row[5]``, -32.2 ps
   * - the same, slot table in the beat path again
     - -27.6
     - -261.5
     - scoreboard, ``u_scoreboard.entry_line[639]`` to ``u_scoreboard.group_count[190]``

Separate regions for the steering unit and each port's queue cost more than they saved. The loop runs
from the steering registers through both queues and back in one cycle, and a bank's busy compare for a far
bank landed outside every region (at x = 169 um for bank 7) with a wire of 210 um there and back. One
region for the whole beat path, 130 um wide across the north band, lets the placer set the queues beside the
steering registers, and the busy-bank loop now meets timing with 48.9 ps to spare. The last trial also
had the bank row two rows higher (see the first routed run), so the columns are not from one floorplan.

Final regions
-------------

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place
     - Cells
     - Fill of the region
   * - ``beat_path``
     - steering, slot table, both ingress registers and reorder queues
     - north band, 130 um about the middle of the bank row
     - 10,634
     - 54%
   * - ``readret_2``
     - read-return stage 2
     - north band, east of the beat path
     - 544
     - 6%
   * - ``channel_0`` to ``channel_3``
     - the two bank pipelines of each pair
     - each bank channel
     - 1,898 each
     - 25%
   * - ``scoreboard``
     - scoreboard and command queue
     - south band from the west edge to bank 2, and the west column up to mid-height
     - 14,520
     - 66%
   * - ``flush``
     - flush unit
     - south band under the egress pins, around the register files
     - 2,100
     - 29%
   * - ``readret_1``
     - read-return stage 1
     - south band, 8 um over the ``readret_in_`` pins
     - 288
     - 12%
   * - ``west_column``
     - CSR block and release queue
     - west column above mid-height
     - 1,215
     - 22%

The floorplan check passes on the placed design, and the stage ends at -27.6 ps, inside its bar. The
worst path is now the scoreboard's match-and-release loop, 22 cells from ``entry_line`` to ``group_count``
within the region, which the clock tree stage closes by repair.
