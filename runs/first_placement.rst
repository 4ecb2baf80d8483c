First placement
===============

The first run of all stages, on the RTL of the first synthesis, placed the block and missed the stage's
target of -50 ps.

::

    wns max -112.0
    tns max -10931.8
    Design area 19007 um^2 56% utilization.

All twenty worst endpoints lay in the scoreboard, from one entry's stored line to the group table. The head
and tail of the worst path::

    Startpoint: u_scoreboard.entry_line[117]$_DFFE_PP_
    Endpoint: u_scoreboard.group_closed[27]$_DFFE_PP_
         3    6.8   95.8  121.2  121.2 v u_scoreboard.entry_line[117]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         4    6.8  100.7   68.8  190.0 ^ _46942_/Y (INVx1_ASAP7_75t_L)
         3    6.5   86.9   83.1  273.2 ^ _46943_/Y (AO32x1_ASAP7_75t_L)
         ...
         1    1.3   24.1   43.8 1022.2 v _63356_/Y (OR4x1_ASAP7_75t_L)
         1    0.8   36.4   16.7 1039.0 ^ _63357_/Y (OAI22x1_ASAP7_75t_L)
                              1039.0   data arrival time
                               927.0   data required time
                              -112.0   slack (VIOLATED)

Diagnosis
---------

This is the match-and-release loop, which the specification fixes at one cycle: the line and the line
above are matched against every entry, the pick chooses the release, and the group's count and closed flag
are updated in the same cycle. The path has 22 cells behind a scan flop whose clock-to-output is 121 ps. No
flow setting can shorten it, so the path went back to the RTL with the figures above.

Fix
---

The scoreboard was reworked in the RTL. With the next landing the same flow placed the block at -20.5 ps,
and the scoreboard's worst path came to -2.5 ps (``u_scoreboard.entry_line[189]`` to
``u_scoreboard.group_count[189]``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst scoreboard path (ps)
   * - First placement
     - -112.0
     - -10,931.8
     - -112.0
   * - After the scoreboard change
     - -20.5
     - -86.2
     - -2.5

The cell count of the first placement was not recorded, since the stage did not count cells then.
