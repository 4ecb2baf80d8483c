First synthesis
===============

The first synthesis of the whole RTL, once every unit had more than its port list, gave the count from which
the scoreboard depth is chosen. ``WORD_LINES`` was 64. Synthesis reported 37,227 cells, 10,926 of them
registers, and 17,278.8 um2, and its estimate of the layout met the 1,000 ps clock with 5 ps to spare.

The area includes the 11,704 um2 of the ten macros, so the standard cells take 5,575 um2 by their Liberty
areas. The floorplan counts cell outlines, with every flop at the size of its SDFH twin, and put them at
6,620 um2. That sizes the core at 226 x 150 um for 54% utilization, close to the estimate of the
specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesis
   * - Cells
     - 33,700
     - 37,227
   * - Registers
     - 10,800
     - 10,926
   * - Standard-cell area with scan (um2)
     - 6,500
     - 6,620

The count went to the scoreboard depth decision. Later landings of the RTL moved it to 37,456 cells and
10,944 registers. The worst path of the estimate ran from ``u_sched_if.command_fields`` to
``u_scoreboard.group_closed``, which the first placement then showed as the worst path of the block.
