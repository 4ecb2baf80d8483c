Integration notes
=================

Ebro-XPE is placed once in the controller as a hard block, beside the write-buffer manager, with its north
edge facing the buffer manager, its south edge facing the channel scheduler and the NAND channels, and its
west edge facing the clock and reset block and the configuration bus. The views that the top reads are listed
in the hand-off chapter. Figures below come from the release run of commit ``547b1f2`` recorded in ``runs/signoff.rst`` unless
another run is named.

Outline and pins
----------------

The outline is 228.42 x 152.28 um (34,783.8 um2), frozen at RTL freeze. Nothing of the top may be placed or
routed over it, since the abstract closes every layer from M1 to M9 across the whole outline apart from the
pins. Signal pins stand on three edges, on M5 and M7 along the north and south edges and on M4 and M6 along
the west edge, alternating between the two layers of an edge bit by bit. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from west to east or from south to north
     - Span (um)
   * - south
     - ``sched_cmd_``, ``sched_status_``
     - x 5.0 to 62.7
   * - south
     - ``egress_``
     - x 63.1 to 120.4
   * - south
     - ``readret_in_data``, ``readret_in_side``
     - x 122.4 to 226.5
   * - north
     - ``release_``, ``spill_``, ``fill_``
     - x 5.0 to 63.9
   * - north
     - ``host_``, ``reloc_``
     - x 64.0 to 120.3
   * - north
     - ``readret_out_data``, ``readret_out_side``
     - x 122.4 to 226.5
   * - west
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``
     - y 5.0 to 62.9
   * - west
     - resets, then ``scan_clk``, ``nand_clk``, ``cfg_clk``, ``core_clk``
     - y 64.6 to 75.1
   * - west
     - ``csr_``
     - y 81.2 to 147.3

Within an interface the bits of a bus are in ascending order. Bit n of ``readret_out_`` stands at the same x
as bit n of ``readret_in_``, so the top's wires to both edges can run straight. The exact place of every pin
is in the abstract.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What the top must provide
   * - ``core_clk``
     - 1.0 GHz
     - the reference
   * - ``cfg_clk``
     - 500 MHz
     - divided from the source of ``core_clk``, rising edges aligned with every second ``core_clk`` edge,
       within 20 ps of phase error at the pins at every corner
   * - ``nand_clk``
     - 400 MHz
     - any phase, asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - used only with ``test_mode`` high

Each clock pin loads one BUFx8 beside the pin. The insertion delay from the ``core_clk`` pin to the mean
of its registers is 308.4 ps at SS, and no ``core_clk`` sink is later than 350 ps. The ``cfg_clk`` tree is
balanced to the same mean. The top balances its own ``core_clk`` registers that talk to the block against
this mean, since the port budgets count from it. The block's constraints carry the 20 ps cfg/core phase
error as inter-clock uncertainty (80 ps setup and 28 ps hold between the two clocks). A larger error at the
top needs new constraints and a new timing run.

The eight parity SRAM clock pins inside the block are scheduled 60 ps early at SS. That schedule is
internal and needs nothing from the top. It is given, pin by pin with the paths it buys and costs, in the
schedule view of the hand-off.

Resets
------

The three reset pins are asynchronous at the block's edge and active low, and each enters through a
two-register synchronizer of its own clock. Each may be asserted alone. The pulse must last at least three
cycles of its domain's clock with the clock running, and a ``core_rst_n`` pulse also longer than one
``nand_clk`` period, because the NAND side of the egress FIFO samples the core reset. The outcome of each reset alone is tabled in the
interface chapter.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, in and out
   * - ``host_``, ``reloc_``, ``spill_``, ``fill_``, ``release_``
     - north
     - ``core_clk``
     - 400 ps
   * - ``readret_out_``
     - north
     - ``core_clk``
     - 500 ps
   * - ``readret_in_``
     - south
     - ``core_clk``
     - 500 ps
   * - ``sched_cmd_``, ``sched_status_``
     - south
     - ``core_clk``
     - 450 ps
   * - ``egress_``
     - south
     - ``nand_clk``
     - 1.1 ns
   * - ``csr_``
     - west
     - ``cfg_clk``
     - 1.1 ns

Outside delays count from the mean clock arrival at the block's registers. The minimum is 0 ps on every
port, so hold is met against a neighbor that launches at its clock edge. Every input is assumed to be driven
by a BUFx2 and every output to see 4 fF, one BUFx2 input behind about 15 um of wire. A stronger load or a
weaker driver at the top must be timed again with the block's netlist and SPEF.

Read-return pass-through
------------------------

The 272 ``readret_`` bits cross the block from the south edge to the north edge with two ``core_clk``
registers each, so a value appears at the north pins exactly two cycles after it was presented at the south
pins. The registers stand in the south and the north band, and the wires between them run straight over the
eastern macro pairs on M5 and M7. ``readret_out_side`` is 0 while the core domain is in reset and for two
cycles after, and the data bits are not reset.

Test
----

``test_mode`` high selects ``scan_clk`` for every register and macro, and ``scan_en`` high shifts the chains
and holds every SRAM and register file disabled. Both must be 0 in functional use. The 16 chains are stitched
by location and are written out, register by register, in the scan view of the hand-off.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
   * - ``scan_in[13:0]`` to ``scan_out[13:0]``
     - ``core_clk`` registers
     - 766 to 774
   * - ``scan_in[14]`` to ``scan_out[14]``
     - ``cfg_clk`` registers
     - 43
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``nand_clk`` registers
     - 175

The chains shift on ``scan_clk`` at 100 MHz, with 2 ns of the period left to the top on every scan port.
The scan flop has only an inverted output, so a bit may leave a chain inverted. The view gives the inversion
at each register. Each chain was flushed through the routed netlist by the project's scan shift check. No
capture test was run, and no pattern set comes with the block.

Supply
------

VDD and VSS are the block's M9 straps, 1.6 um wide, 21.6 um apart for each net and 10.8 um apart between the
nets, vertical across the whole height. The M8 straps under them are horizontal at the same pitch. The top
continues its own M8 and M9 grid at this pitch over the block and feeds the block through the M9 strap shapes
alone. Signals of the block use M2 to M7, so M8 and M9 belong to the grid.

The limit for static IR drop is 3% of 0.7 V, 21 mV, on each net from the bump to any cell, shared between the
top and the block. The block is designed for 7 mV of it, which leaves 14 mV to the top's bumps and grid down
to the block's M9 straps. Fed over its whole M9 straps, the block drops at most 6.1 mV on VDD, at a register file
of the egress FIFO, and 5.8 mV on VSS, in the north band, so the split holds. How the drop was found and brought down
is in the power-grid chapter.

Power
-----

On the bench's sustained workload the block draws 73.1 mW at TT and 0.7 V, of which 56.8 mW are the eight
SRAMs and two register files. This is an estimate, because the macros have typical views only and their power
is the view's figure with the specification's added power per macro. Leakage at SS is several times that at
TT, so the power at the slow corner is higher.

Antennas
--------

The block's abstract carries no antenna data. The abstract writer has no
option for it, and the kit's LEF gives no gate or diffusion area for any cell
and no antenna rule for any layer, so there is nothing to carry. An antenna
check of the top against the abstract therefore sees no gate behind the
block's input pins.

Of the 868 signal inputs, 793 reach cells inside the block and 75 are unread.
Each reaches at most six cell inputs, mostly a BUFx2 to BUFx4 port buffer,
and none reaches a diode, a cell output or a macro pin, so the block adds gate
area to a top net and no diffusion.

The top must check the nets that end at the block's input pins flat. It reads
the routed DEF from the hand-off views in place of the abstract, so that each
net is counted from the top's driver through the pin to the block's gates,
and applies the antenna rules that the top signs off with. A violation must be
mended on the top's side, with a jumper to a higher layer or a diode next to the
pin, because the block's wires are frozen.

Known limitations
-----------------

- The SRAM and register-file views are typical only. Timing into and out of the macros carries a 10%
  derate in the block's constraints, and power and IR drop rest on the views' figures, so both are estimates.
- The block's timing views leave out derates and the exceptions given with ``-through`` or ``-to``. The top
  applies its own derates, and flat timing with the block's netlist and SPEF is the reference.
- The routed database is readable by the project's place-and-route tool only. The DEF serves the open tools.
- Scan is checked in shift alone. No capture, no at-speed test and no pattern set come with the block.
- Two mutants of the RTL survive the testbench. Each is proved equivalent on its own unit, under the assumptions that
  the verification chapter gives, but not on the whole design.

Revision 1.1
------------

Revision 1.1 changes ``STRIPE_ERRORS``, which saturates, and ``ID``, which reads version 1 (see the interface
chapter). It is made as an ECO on the routed database of 1.0. The outline, pins, pin order, clock tree and
the place of every cell of 1.0 stay as they are, and the abstract, the constraints, the scan-chain view and
the skew schedule view are the files of 1.0. A top that has placed 1.0 takes the new netlist, DEF, GDS,
Liberty and SPEF views and times the block again, and has nothing to move or route. The new cells sit in
the CSR logic near the west edge, and every net that they touch lies inside the block.

Firmware that must work with both revisions reads ``ID`` first. In 1.0 a ``STRIPE_ERRORS`` value says how
many refusals happened modulo 65,536, and in 1.1 a value of 0xFFFF means that 65,535 or more happened.

1.1 GHz grade
-------------

The 1.1 GHz grade is revision 1.1 laid out again for a ``core_clk`` of 0.909 ns. It has the outline, pins,
pin order, pin positions and macros of 1.0 and 1.1, and its abstract equals 1.1's in every pin's name,
direction, layer and position (``make grade-abstract``), so it drops into the same slot. Its function, its
registers and its behaviour at the ports are those of revision 1.1. Everything inside the outline is new:
placement, clock trees, scan chains and routing. The grade's views are made by ``make grade-handoff`` and
have the names of 1.0's views.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What the top must provide
   * - ``core_clk``
     - 1.1 GHz (0.909 ns)
     - the reference
   * - ``cfg_clk``
     - 550 MHz (1.818 ns)
     - divided 2:1 from the source of ``core_clk`` as before, within 20 ps of phase error at the pins
   * - ``nand_clk``, ``scan_clk``
     - 400 MHz and 100 MHz
     - as for 1.0

The constraints in the grade's views begin with the grade's periods and setup uncertainties (27.3 ps on
``core_clk``, 54.6 ps on ``cfg_clk``, 74.6 ps between the two). Port budgets are the same in picoseconds as
for 1.0, so the block's own share of each port path is 91 ps shorter. The insertion delay from the
``core_clk`` pin to the mean of its registers is 307.9 ps at SS on the routed grade, against 308.4 ps for
1.0 and 1.1, so a top balanced to 1.0 needs no new balance. The latest ``core_clk`` sink is at 325.6 ps.
The eight SRAM clock pins are again scheduled 60 ps early.

The read-return pass-through still leaves exactly two ``core_clk`` cycles after a value enters, now
1.818 ns. The stripe change depends on ``nand_clk``, so it takes about 2,063 ``nand_clk`` cycles as before,
5,674 ``core_clk`` cycles at the grade's period on the bench's workload.

At 0.909 ns the timer finds no common period of ``core_clk`` and ``nand_clk`` within its search and
warns once (``STA-1010 No common period was found between clocks core_clk and nand_clk``). The warning does
not change a check. The only paths between the two clocks are the 18 that end on the first stage of an
egress FIFO synchronizer (nine each way: Gray pointers and the reset copies), and each is timed against its
own ``set_max_delay`` of one ``core_clk`` period with clock latency ignored (path group ``path delay``,
required time 0.909 ns less setup) and has its hold check removed, so no clock edge pair is used for
them. On the grade's routed layout the least of these slacks at SS is +635.7 ps
(``u_nand_reset_sync.stage2`` to ``u_egress_fifo.u_reset_to_core.stage1[0]``). At 1.0 ns the two periods have a
common period of 5 ns.

The grade uses SLVT cells on 8.84% of its standard cells, all on paths that setup repair found short. Power
at TT and the IR drop on the grade are given in the README's table with the sign-off run that measured them.

Revision 1.3
------------

Revision 1.3 is revision 1.2 with the open-stripe table mended: a park never cuts a stripe's first or last
page, so no landed beat is lost and every complete stripe reaches egress. Releases 1.0, 1.1 and 1.2 park by
the older rule and can lose a stripe's parity under inputs that keep every rule of the interface
(``runs/park_cuts.rst``). Revision 1.2's ``COMMANDS``, which holds at 0xFFFF until a core reset, is in it,
and ``ID`` reads 0x5845_0240 as in 1.2, so firmware cannot tell 1.2 from 1.3 by ``ID``.

Its layout is new, in the 1.1 GHz grade's outline, pins, pin order, clocks and constraints, with 724 spare
cells, and its abstract equals 1.1's, so the top needs no change of floorplan or pin access. Its
``core_clk`` tree lands at a routed mean of 307.6 ps at SS against the 308.4 ps that the top balances to,
with the latest sink at 335.7 ps and the SRAM clock pins within 2.4 ps of their 60 ps plan. Hold buffers are
5.77% of the standard-cell area and SLVT cells 15.36% of the cells, both without the spares.
