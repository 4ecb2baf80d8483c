Port buffers before the electrical repair
=========================================

The placement stage first ran ``repair_design`` and then ``buffer_ports``. The port buffers stand at the pins,
so the wire from the logic to each new output buffer was never repaired, and the stage ended with slew
violations on those inputs::

    Pin                                    Limit    Slew   Slack
    output8026/A                          320.00  713.63 -393.63 (VIOLATED)
    output8025/A                          320.00  710.72 -390.72 (VIOLATED)
    output8024/A                          320.00  642.50 -322.50 (VIOLATED)

Fix
---

The port buffers now go in first, and the repair that follows also builds the ``scan_en`` tree (largest
leaf net 48 pins) and covers the new wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair, then port buffers
     - Port buffers, then repair
   * - Slew violations after the stage
     - 10
     - 0
   * - WNS (ps)
     - -20.5
     - -21.5
   * - TNS (ps)
     - -86.2
     - -119.6
   * - Placed cells
     - 43,564
     - 43,590

The worst setup path is the same in both runs, from ``u_slot_table.slot_state[1]`` to
``u_steer.g_bank[4].data[41]``.
