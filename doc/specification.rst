Ebro-XPE specification
======================

Ebro-XPE is the parity engine of the controller's QLC write path. Page data
arrive on two 128-bit AXI4-Stream ports, one for host writes and one for
relocation writes, and every beat is folded by XOR into the parity page of
its stripe. The parity pages live in eight single-port SRAM banks of 256 x
128 bits. Finished parity leaves through an asynchronous FIFO to the NAND
channels, and idle parity pages are parked in DRAM and refilled over a 128-bit
spill/fill stream. A dependency scoreboard follows every open word line
through foggy program, fine verify and the fine verify of its upper neighbor,
tells the write-buffer manager when the line's four pages may leave the
buffer, and frees a parity group once all of its lines have cleared.

The block is one flat level, ``ebro_xpe``, on ASAP7 at a 1.0 GHz core clock,
with full scan and clock gating. The ports and registers are specified in the
interface chapter, the units and their pipeline in the microarchitecture
chapter.

The RTL is frozen. A change to it from here on needs a reason from a
report, a review or a failing test, named in its commit, and coverage is
checked on every landing.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Parity store
     - 32 KiB in 8 banks of 256 x 128 bits
     - two slots of one 16 KiB page (1,024 beats of 16 bytes)
   * - Bank of a beat
     - offset bits 2:0
     - sequential offsets visit every bank once in eight beats
   * - Row of a beat
     - {slot, offset bits 9:3}
     - 128 rows a slot in each bank
   * - Reorder queue
     - 8 entries a port
     - covers the four-cycle beat pipeline and one bank conflict
   * - Scoreboard
     - ``WORD_LINES`` = 64 entries, 32 groups
     - two entries a die for 32 dies in foggy-fine order
   * - Egress FIFO
     - 64 x 128 bits
     - two 64 x 64 two-clock register files side by side
   * - Status and release queues
     - 8 records each
     - absorb a burst of commands while the scheduler or buffer manager
       stalls

``WORD_LINES`` sets how many dies can be active at once (half its value). The
accepted range is 32 to 80, and the value is chosen after trial synthesis to
come nearest 50,000 placed cells.

Data flow
---------

A beat is taken into its port register, checked against the open-stripe
table and written into the port's reorder queue. The queue offers its oldest
beat that may issue, and the bank arbiter steers it into the steering
register of its bank. The bank reads the row, folds the beat in and writes the
row back two cycles after the grant. Without contention a beat lands four
cycles after it was accepted, within the seven that the requirements allow.

With sequential offsets each port reaches a given bank once every eight
cycles, so two ports at full rate use four of every eight cycles of each
bank. The flush unit takes the other cycles for egress and spill reads and
for fill writes, and never takes a cycle from a port.

A stripe is written through one port only, and its pages arrive in order. A
first-page beat writes its row without reading it. When the last page of a
stripe has landed, the flush unit reads the page out in offset order into the
egress FIFO. A slot is reused only when its page has left completely: for
egress, when the last beat has been accepted at the egress port and that has
been seen in the core domain; for a park, when the last spill beat has been
taken. A stripe change therefore costs the port the egress time of the old
page when no slot is free, and up to two pages when both ports change stripe
at once, because the flush unit sends one page at a time. Egress is paced by
``nand_clk``, so the cost is fixed in ``nand_clk`` cycles and grows in core
cycles with the core clock.

.. list-table:: Stripe change
   :header-rows: 1

   * - Pages waited for
     - ``nand_clk`` cycles
     - Core cycles at 1.0 GHz
     - Core cycles at 1.1 GHz
   * - one
     - about 1,032
     - about 2,580
     - about 2,840
   * - two
     - about 2,063
     - about 5,160
     - about 5,670

Each page is 1,024 egress beats, and the rest is the crossing of the last
beat's acceptance into the core domain and the release of the slot.

The scoreboard holds two entries for each active die. An entry is allocated
at a line's foggy program and freed at its own fine verify, and the line's
release is then held in the entry of the line above it, with its group. A
line that fails fine verify is taken out of its group's count and keeps its
pages in the buffer. If it held the release of the line below, its entry is
kept for that line until the scheduler decides with ``RESOLVE``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Relation
   * - ``core_clk``
     - 1.0 ns
     - engine, SRAMs, FIFO write side, pass-through
     - reference
   * - ``cfg_clk``
     - 2.0 ns
     - AXI4-Lite slave and ``CONTROL``
     - synchronous 2:1 with ``core_clk``, rising edges aligned; timed
       without synchronizers
   * - ``nand_clk``
     - 2.5 ns
     - FIFO read side and egress port
     - asynchronous; Gray pointers through two-register synchronizers
   * - ``scan_clk``
     - 10 ns
     - every register and macro in shift
     - selected by ``test_mode`` in place of the other three

Setup uncertainty is 3% of each period (30, 60, 75 and 300 ps) and hold
uncertainty 8 ps. The constraints derate cells and nets by 5% early and late,
and the macros, which have typical views only, by 10%. Paths between
``core_clk`` and ``cfg_clk`` carry another 20 ps of inter-clock uncertainty,
the phase error between the two clock pins that the integration notes allow.

Signals between ``cfg_clk`` and ``core_clk`` are levels or toggles. A command
write flips a toggle that the core samples at the cfg phase, and core events
are counted in the core domain and read as levels.

Each domain has its own reset pin, sampled by two registers of that domain,
so the domain enters and leaves reset on one edge. Every reset in the logic is
synchronous. The egress FIFO's core side is reset by ``core_rst_n`` or by a
synchronized copy of the NAND side's reset, and the NAND side likewise, so
both pointers restart together. What a reset of each domain alone does is
tabled in the interface chapter.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``, ``nand_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every register and macro clock pin

Every register is a scan register (SDFH, whose only output is QN, so chains
invert). There are 16 chains: 14 in the ``core_clk`` domain, balanced within
2%, one holding the whole ``cfg_clk`` domain and one the whole ``nand_clk``
domain, so no chain crosses between clock roots and none needs a lockup
latch. Chains are stitched by location after global placement and end on no
synchronizer's first stage. The clock gates take ``scan_en`` on their test
enable, and the SRAM and register-file enables are held off while ``scan_en``
is high.

Floorplan
---------

The die is a 3:2 rectangle with its long edges north and south, sized for
54% starting utilization: the synthesized standard-cell area with scan
registers plus the macro area (11,704 um2), over the core area. The core
keeps 1.08 um (four rows) from the die on every side, its height is a whole
number of rows and its width a whole number of sites. At RTL freeze this gave
a die of 228.42 x 152.28 um (34,783.8 um2) and a core of 226.26 x 150.12 um,
and the outline is frozen at these figures, so that a later synthesis moves
only the starting utilization, which the floorplan check still reports and
holds within a point of 54%.

The eight parity SRAMs stand in one row across the middle of the core, in
four face-to-face pairs, their lower edges 34.56 um above the core's, where
the rows and the M4 tracks of the SRAM pins line up. That leaves a south band
of 33.48 um and a north band of 32.64 um, halos included. The even bank is mirrored (pins east) and the odd
bank is not (pins west), and a channel of at least 15 um between them holds
both banks' pipelines. Pairs abut back to back with only a halo, covered by a
placement blockage. The north band holds the ingress registers and reorder
queues under the ``host_`` and ``reloc_`` pins, the arbiter and steering
registers at the centre of the bank row, the spill/fill path, and read-return
stage 2 under the ``readret_out_`` pins. The south band holds the scoreboard
under the scheduler pins, the flush unit and both FIFO macros under the
``egress_`` pins, and read-return stage 1 over the ``readret_in_`` pins. The
west column holds the clock ports and muxes, the reset synchronizers and the
CSR block under the ``csr_`` pins.

The ``readret_in_`` and ``readret_out_`` bits take the same x positions on
both edges, in the same order, so the 272 wires run straight north over the
eastern macro pairs on M5 and M7. Pins on the north and south edges are on
M5 and M7, pins on the west edge on M4 and M6. Signals use M1 to M7, and M8
and M9 carry the top's power grid.

Clock tree and skew schedule
----------------------------

Every clock enters on the west edge. The ``core_clk`` root, after its clock
mux, sits in the west column at mid-height and feeds trunks along the north
and south bands, with drops into each bank channel. The SRAM clock pins are
taken off the tree builder's macro tree, hung on the register tree and given
their scheduled latency by placed delay cells on their own leaf nets.

.. list-table::
   :header-rows: 1

   * - Target at SS
     - Value
   * - ``core_clk`` insertion delay, every sink
     - at most 350 ps
   * - skew among unscheduled ``core_clk`` sinks
     - at most 80 ps
   * - each deliberate offset from the unscheduled mean
     - at most 120 ps, landing within 15 ps of plan
   * - ``cfg_clk`` mean latency
     - that of ``core_clk``

The first candidates for offsets are the eight SRAM clock pins, early by a
planned amount: an early SRAM clock removes most of the hold buffering on the
138 input pins of each SRAM (50 ps of hold each) and gives the SRAM output
paths to the flush unit more time, at the cost of setup time on the steering
bus. An early pin is tapped from a tree node at least 30 ps earlier than its
planned latency and padded with delay cells to land. The schedule, fixed
from placed timing, puts all eight SRAM clock pins 60 ps ahead of the mean of
the unscheduled sinks at SS, and no other sink is offset. The clock-trees
chapter tables each pin's planned and achieved latency and the hold path at
FF that justifies it.

Power grid
----------

M1 rails run under every row, straps on M2 to M7 follow the power-grid
chapter, and M8 and M9 straps continue the top's grid. The SRAMs' M4 power
pins are reached by M5 straps over each macro. The power-grid chapter derives
the strap widths and pitches from the 3% drop limit with the macro power
counted as sign-off counts it.

Revision 1.1
------------

Revision 1.1 changes two registers of release 1.0 and nothing else. The
Configuration registers section of the interface chapter gives both
revisions.

``STRIPE_ERRORS`` saturates at 0xFFFF instead of wrapping. Firmware reads it
after a burst of refused beats to learn how many were refused, and in 1.0 a
count that passed 0xFFFF wrapped to a small number, which under-reported the
errors. A count of 0xFFFF now means that at least that many beats were refused
since the last clear or core reset. The clear, including its rule for a
refused beat in the same cycle, is that of 1.0, and the other counters still
wrap.

``ID`` reads version 1 in bits 15:8, where 1.0 reads 0, so that firmware and
tests can tell the two revisions apart and expect the counter rule that
applies.

Both changes are combinational. The version is a constant, and the saturation
is a carry test in front of the existing counter register, so no flop is
added. The ports, the register map, the flops, the clocks and the floorplan
stay those of 1.0, so that chip integration keeps its views of the block
(outline, pins and clocks). For the same reason the change is made as an ECO
on the placed and routed database of release 1.0 rather than as a new layout.
The new cells go into free sites, every other cell keeps its place, and only
the nets whose pins change are routed again. The frozen RTL of 1.0 is not
edited, and 1.1 is built from a patched copy of it.

Revision 1.2
------------

Revision 1.2 changes two registers of revision 1.1 and nothing else. The
Configuration registers section of the interface chapter gives all three
revisions.

``COMMANDS`` holds at 0xFFFF instead of wrapping, so that a count that has
passed 0xFFFF is not read as a small one. A command at 0xFFFF is still carried
out, and a clear still clears ``STRIPE_ERRORS``, but the count stays at
0xFFFF until a core reset. As in 1.1, no ``COMMAND`` write clears
``COMMANDS``.

``ID`` reads version 2 in bits 15:8 (0x5845_0240 with 64 word lines).

The hold is the counter's all-ones term gating its increment, and the version
is a constant, so no flop is added and the ports, the register map and the
cycle behaviour stay those of 1.1. Revision 1.2 is built from the patched copy
of 1.1 with a second patch and is checked at the clocks of the 1.1 GHz grade.
It has no layout of its own, and revision 1.3's layout holds the change.

Revision 1.3
------------

Revision 1.3 changes the open-stripe table of revision 1.2 and nothing else.
A park never cuts a stripe's first or last page, so every landed beat is kept
and every stripe whose last page lands in full is sent (interface chapter,
Stripes and slots). A freed slot serves the port's oldest request. The ports,
the register map and ``ID`` stay those of 1.2, so ``ID`` does not tell the two
revisions apart.

Each slot gains a count of the first-page beats that have landed, and each
bank reports whether a landing beat belongs to a first page. That adds 32
flops to the slot table and a net from each of the eight banks to it, more
than the spare reserve can give in metal alone near the slot table, so revision
1.3 is a new layout of the 1.1 GHz grade with spare cells (configuration
``ebro_xpe_rev13``), in the same outline and with the same pins. It is built
from the patched copy of 1.2 with a third patch and is checked at the clocks of
the 1.1 GHz grade.

Spare cells
-----------

Revision 1.3's layout holds an ECO reserve of spare cells, so that a later
functional fix can be made in metal alone. The spares are a reserve of the
layout, inserted after global placement. They are no logic of the RTL, and no
released layout holds them.

Spares stand in clusters on a grid of 26 um across and 20 um up the core, in
the north and south bands, in the free spans of the bank row and in the west
column's CSR rows, and never inside a macro or its halo. A span holds a
cluster at each end and more between them, so that the registers at the band
corners also reach two clusters. Distance is counted along an M2 to M4 route
that goes round the SRAMs, because the macros block M1 to M4, and every
register must lie within 30 um of route from two clusters. The grid above gives
62 clusters and a worst second-nearest cluster 29.00 um from a register.

Each cluster holds two OR4x1, one OR4x2, an INVx1 and an INVx2, a NAND2x1 and
a NAND2x2, a NOR2x1 and an AO21x1, with a tie-high and a tie-low cell, and the
four clusters in the CSR rows hold one OR4x1 more. The kinds come from a trial
synthesis of revision 1.1's and revision 1.2's changes with only the candidate
kinds allowed. The scan flops give QN only, so every wide term came out as OR4,
and AND4, AOI22, OAI22 and XOR2 found no use. The x2 cells drive a long hop.
Any three of the CSR clusters hold twice revision 1.2's five OR4, two
inverters and two NAND2.

The logic spares are LVT. A metal-only change can never swap a threshold
flavour, and a changed endpoint must meet the grade's period with the spares'
own drive, which LVT gives at a tenth of SLVT's leakage. SLVT stays with setup
repair. The spare flop is an SDFHx1 in RVT, the flavour of most functional
flops, so that its scan hops keep their neighbours' hold.

A cluster holds a spare flop only where at least eight functional registers
stand within 10 um of it, and never in a bank channel, where the latest clock
sinks are. A spare flop in a sparse corner became the tree's latest sink
(346.4 of 350 ps) in the first trial. Each spare flop has its D on the
cluster's tie-low net and its clock on ``core_clk`` before the tree is built,
so the tree takes it as a sink and the scan stitch puts it on a chain. It is
held once the tree is built, since the tree builder stops on a held register.
Logic inputs are tied to the cluster's own tie cells, high for OR, NOR and OA
kinds and low for the rest, and the outputs are left open. Logic and tie
cells are held and fixed in place as soon as they are inserted.

Spares take sites only, and the starting utilization is measured before they
are inserted. They come to 0.97% of the standard-cell area and 1.63% of the
cells at placement (724 cells, 38 of them flops) and 0.91% and 1.45% once
routed, against a budget of 3% of the area and about 1.5% of the cells. The
hold-buffer and SLVT shares are counted without them.

A metal-only ECO maps its change onto free spares. No cell is added, removed,
moved or resized, only the nets whose pins change are routed again on M2 to
M4, and every other net's wiring and every wire and via from M5 up are held.
