Sizing of scan flops in placement
=================================

After the scoreboard changed again with the testbench landing (37,623 cells), the placed block missed the
stage's target of -50 ps. The worst endpoints were the scoreboard's group counts::

    wns max -56.0
    tns max -4261.3
    Startpoint: u_scoreboard.entry_line[754]$_DFFE_PP_
    Endpoint: u_scoreboard.group_count[253]$_DFF_P_
         4    8.6  114.8  130.9  130.9 v u_scoreboard.entry_line[754]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         5    7.5  113.8   80.8  211.7 ^ _47768_/Y (INVx1_ASAP7_75t_L)

Diagnosis
---------

The path starts at an SDFHx1 that drives four compares with a 115 ps slew. The layout stages barred every
``SDF*`` cell, which synthesis needs so that it maps no scan flop, but which in layout also kept the repairs
from sizing the scan flops that the swap had put in. No flop of the block could grow.

Fix
---

The layout settings bar the flops without a scan twin but no longer the SDFH cells. Repair then sized 251
scan flops up, and the scoreboard's worst endpoint came to +6.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SDFH barred
     - SDFH sized
   * - WNS (ps)
     - -56.0
     - -58.0
   * - TNS (ps)
     - -4,261.3
     - -1,163.5
   * - Worst scoreboard endpoint (ps)
     - -56.0
     - +6.2
   * - Placed cells
     - 43,652
     - 43,187
   * - Area with macros (um2)
     - 19,025
     - 18,999

The worst path is now in the busy-bank loop, from ``u_steer.g_bank[2].row[2]`` through the reorder
queues' same-row test and the oldest-entry pick to the candidate data multiplexer and
``u_steer.g_bank[2].data[40]``. Its pick drives 27 and more loads behind three buffers, and the last
AO22x1 of the multiplexer drives a long wire to the steering register (114 ps). All 1,163.5 ps of TNS lie on
``u_steer.g_bank[*].data``. That is the RTL's to shorten, so the stage still misses its target by 8 ps.
