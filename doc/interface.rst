Ebro-XPE interface
==================

Ebro-XPE folds the beats of two page-write streams into eight banks of parity
rows, sends finished parity pages to the NAND channels, parks idle parity
pages in DRAM and follows every open word line until its pages may leave the
write buffer. This chapter gives every port and register, the formats on them
and the outcome wherever two requests can meet on one address or resource. A
testbench can be written from it alone.

All ports are synchronous to the clock named in their table and sampled on
its rising edge. A transfer on a valid/ready pair happens at an edge where
both are high. Every output valid is driven from a register, and no ready
output depends combinationally on the matching valid input.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz engine clock
   * - ``cfg_clk``
     - in
     - 1
     - 500 MHz, divided from the source of ``core_clk``, rising edges aligned
       with every second ``core_clk`` edge
   * - ``nand_clk``
     - in
     - 1
     - 400 MHz, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz shift clock, used when ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - reset of the ``core_clk`` domain, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low, asynchronous at the pin
   * - ``nand_rst_n``
     - in
     - 1
     - reset of the ``nand_clk`` domain, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register and macro; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains and holds every SRAM and register file
       disabled; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - serial inputs of the 16 scan chains
   * - ``scan_out``
     - out
     - 16
     - serial outputs of the 16 scan chains

Each reset pin is sampled by two registers of its own clock, whose output
is the domain's reset. The reset rises at the second rising edge after the
pin falls, and every register of the domain is cleared at the next edge, all
on the same edge. From that edge until the reset has fallen again (the
second edge after the pin rises), every ready and valid output of the domain
is 0, and the domain takes nothing. A ready output is still cleared at the
edge at which the reset falls and can rise at the next, so the first transfer
completes at the fourth edge after the pin rises at the earliest. A transfer
that completes at the edge at which the registers clear is lost with the rest
of the domain's state. The shortest reset pulse is three cycles of the
domain's clock, with the clock running. A ``core_rst_n`` pulse must also last
longer than one ``nand_clk`` period, because the NAND side of the egress FIFO
samples the core reset on ``nand_clk``. Three core cycles are 3.0 ns at
1.0 GHz and 2.73 ns at 1.1 GHz, against a ``nand_clk`` period of 2.5 ns.

Host and relocation write streams
---------------------------------

Both ports are AXI4-Stream slaves on ``core_clk`` with the same signals,
``host_`` for host writes and ``reloc_`` for relocation writes.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_tvalid``
     - in
     - 1
     - beat valid
   * - ``host_tready``
     - out
     - 1
     - beat accepted when both are 1
   * - ``host_tdata``
     - in
     - 128
     - page data
   * - ``host_tuser``
     - in
     - 24
     - beat tag, below

.. list-table:: Beat tag (``tuser``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - offset
     - beat within the 16 KiB page, 0 to 1,023
   * - 21:10
     - stripe
     - stripe number
   * - 22
     - last_page
     - the beat belongs to the last page of the stripe
   * - 23
     - first_page
     - the beat belongs to the first page of the stripe

The parity page of a stripe is the XOR of all of its pages. Its beat at
offset *k* is kept in bank *k* mod 8, row {slot, *k* div 8}, where the slot
(0 or 1) is the one that holds the stripe. A first-page beat writes its row;
any other beat is folded into it by XOR. A page may have its beats in any
order, and pages of one stripe may overlap in time, but every beat of a
stripe's first page must be sent before any other beat of that stripe with the
same offset. The last page may be sent only after every other page of the
stripe has been sent in full, and a port must send the whole first page and
the whole last page of a stripe before any beat of another stripe. Beats that both ports send for one
stripe that is in no slot are taken by whichever port the stripe is bound to
first; the other port's queued beats of that stripe are dropped without a
record. A first-page beat for a parked stripe starts the stripe afresh, and
its parked parity is not refilled.

``tready`` is 0 while the core domain is in reset, while the port is
disabled in ``CONTROL``, while the port's reorder queue cannot take a beat,
and after a refused beat until its ``STRIPE_ERROR`` record has entered the
status queue. A beat offered at the first edge after the refused beat is
still taken. From the second edge no beat is taken until the record has
entered the queue, which is one cycle when the queue has room.

Stripes and slots
~~~~~~~~~~~~~~~~~

The two slots hold the parity pages of two stripes. Each stripe in a slot is
bound to the port that opened it. A beat is handled by its stripe's state:

.. list-table::
   :header-rows: 1

   * - Stripe of the beat
     - Outcome
   * - in a slot, bound to this port, open
     - the beat waits in the reorder queue until its bank is free and then
       folds into the row
   * - in a slot, bound to the other port, in any state
     - the beat is accepted and discarded, and a ``STRIPE_ERROR`` status
       record with code 1 reports it; the parity store is unchanged
   * - in a slot, bound to this port, complete or in egress
     - the same, with code 2
   * - in no slot, first-page beat
     - a slot is found for the stripe (below), then the beat proceeds
   * - in no slot, any other beat
     - the stripe is taken as parked: a slot is found, the page is refilled
       from DRAM over the fill stream, then the beat proceeds

Port *p* requests a slot for its oldest queued beat whose stripe has no
slot. A free slot is taken at once, except that a slot that has just become
free is taken one cycle later, so that an older request of the port is
served ahead of a younger one. Otherwise an open slot of port *p* is parked.
It may be parked only once every beat of its stripe's first page has landed,
while no beat of its last page has landed, and while none of its beats is
queued or in the bank pipelines. When port *p* holds two open slots, the
lower-numbered one that may be parked is parked. A request that finds no such
slot waits. The parked page is sent out over the spill stream, and the slot is
free when the last spill beat has been accepted. A park therefore never cuts
a first or last page, no landed beat is lost, and every stripe whose last
page lands in full is sent to egress. A slot in egress is free only after the
last beat of its page has been accepted at the ``egress_`` port and that has
been seen in the core domain, so that a reset of the NAND side can always send
the page again from its first beat.

A stripe is complete when all 1,024 beats of its last page have landed in the
parity store, not when they are accepted. Its page is then sent to egress.

Ordering
~~~~~~~~

Within one port, beats can land out of order: the reorder queue issues its
oldest beat whose bank is free, whose stripe has an open slot, and behind
which no older queued beat has the same stripe and offset. Beats of one
stripe and offset therefore land in the order in which they were accepted.
When both ports offer a beat for the same bank in one cycle, the port that
lost the last such conflict wins. The outcome of two beats for one row is
their XOR, in any order, so the order between the two ports is free.

A beat that wins its bank at cycle *t* reads its row at *t+1* and writes it at
*t+2*. The bank then takes another beat from cycle *t+2*, or from *t+1* when
that beat is for the same row; the second beat is then folded into the
result of the first without a read. Without contention a beat accepted at
cycle 0 is written into the parity store at cycle 4.

The flush unit reads rows for egress and spill, and writes rows for fill, only
in cycles in which no port beat uses the bank, so it never delays a port. It
holds one bank request at a time, in offset order, and waits on it for as
long as the ports keep that bank busy (bank-major offsets, for example).

Throughput
~~~~~~~~~~

With sequential offsets on both ports and no bank conflict between them,
each port takes one beat per cycle and a 16 KiB page takes 1,024 cycles. A
port that opens a new stripe waits until a slot is free, which takes the
egress of the old page when no slot is free (about 1,032 ``nand_clk``
cycles). The flush unit sends one page at a time, so when both ports change
stripe together the second waits for two pages (about 2,063 ``nand_clk``
cycles, which is about 5,160 core cycles at 1.0 GHz and 5,670 at 1.1 GHz;
``stripe_change_cycles`` in the workload run).

Spill and fill streams
----------------------

``spill_`` is an AXI4-Stream master and ``fill_`` a request channel and an
AXI4-Stream slave, all on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``spill_tvalid``
     - out
     - 1
     - parked parity beat valid
   * - ``spill_tready``
     - in
     - 1
     - beat taken
   * - ``spill_tdata``
     - out
     - 128
     - parity beat
   * - ``spill_tuser``
     - out
     - 22
     - offset in bits 9:0, stripe in bits 21:10
   * - ``spill_tlast``
     - out
     - 1
     - last beat of the page (offset 1,023)
   * - ``fill_req_valid``
     - out
     - 1
     - request for a parked page
   * - ``fill_req_ready``
     - in
     - 1
     - request taken
   * - ``fill_req_stripe``
     - out
     - 12
     - stripe whose page is wanted
   * - ``fill_tvalid``
     - in
     - 1
     - refill beat valid
   * - ``fill_tready``
     - out
     - 1
     - beat taken
   * - ``fill_tdata``
     - in
     - 128
     - parity beat
   * - ``fill_tlast``
     - in
     - 1
     - last beat of the page

A spilled page leaves in offset order 0 to 1,023. A refill must return the
page in the same order, 1,024 beats with ``fill_tlast`` on the last; the
engine counts the offsets itself and ignores ``fill_tlast`` but for a check
that reports one ``FILL_ERROR`` for a refill in which it is on a wrong beat,
however many beats carry it wrongly. DRAM that was never
given a stripe may return anything, and that becomes the stripe's parity.
``fill_tready`` is 1 only while a refill is in progress.

The flush unit runs one job at a time (an egress, a spill or a refill),
oldest first. An egress job holds it from its ``PARITY_READY``, which waits
for room in the status queue, until its last beat has been accepted at the
``egress_`` port, the core domain has seen that, and its ``PARITY_SENT`` is
queued. A refill, even into a free slot, and the spill of a park therefore
wait while ``egress_tready`` or ``sched_status_ready`` is held low.

Release notices
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``release_valid``
     - out
     - 1
     - notice valid
   * - ``release_ready``
     - in
     - 1
     - notice taken
   * - ``release_die``
     - out
     - 5
     - die of the released word line
   * - ``release_line``
     - out
     - 12
     - word line
   * - ``release_group``
     - out
     - 5
     - parity group of the line

A notice tells the buffer manager that the four pages of the word line may
leave the write buffer. Notices leave in command order. When one
``FINE_PASS`` releases two lines, the notice of line n-1 leaves first.

Read-return pass-through
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``readret_in_data``
     - in
     - 256
     - host read data, south edge
   * - ``readret_in_side``
     - in
     - 16
     - sideband, south edge
   * - ``readret_out_data``
     - out
     - 256
     - the same data, north edge
   * - ``readret_out_side``
     - out
     - 16
     - the same sideband, north edge

Each value appears on the outputs exactly two ``core_clk`` cycles after it
was presented at the inputs. ``readret_out_side`` is 0 while the core domain
is in reset and for two cycles after; the data bits are not reset.

Scheduler command and status
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sched_cmd_valid``
     - in
     - 1
     - command valid
   * - ``sched_cmd_ready``
     - out
     - 1
     - command taken
   * - ``sched_cmd_data``
     - in
     - 64
     - command, below
   * - ``sched_status_valid``
     - out
     - 1
     - status record valid
   * - ``sched_status_ready``
     - in
     - 1
     - record taken
   * - ``sched_status_data``
     - out
     - 64
     - status record, below

.. list-table:: Command
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode: 1 ``FOGGY``, 2 ``FINE_PASS``, 3 ``FINE_FAIL``, 4 ``RESOLVE``,
       5 ``GROUP_CLOSE``; any other value is an error
   * - 59:55
     - die
   * - 54:43
     - word line
   * - 42:38
     - parity group (``FOGGY``, ``GROUP_CLOSE``)
   * - 37
     - ``FOGGY``: the line is the last of its block; ``RESOLVE``: 1 releases
       the held line, 0 drops it
   * - 36:0
     - reserved, ignored

Every command gives exactly one ``CMD_DONE`` record, in command order. The
record echoes the command's die and line (0 for ``GROUP_CLOSE``). Its group
field is the command's group for ``FOGGY`` and ``GROUP_CLOSE``, and the lower
line's group with code ``HELD``. For every other command it is the group of
line n's entry (the held entry for ``RESOLVE``), or 0 when there is none.
Freed groups fill the first field first, the lower line's group ahead of the
line's own, and an unused field is 0. A refused command changes nothing and
returns no credit, so the scheduler keeps the credit of a refused ``FOGGY``.
``sched_cmd_ready`` does not depend on the number of free scoreboard entries,
so a command that frees an entry is never held up by a full scoreboard.

The scoreboard has ``WORD_LINES`` entries (64 in this build; the ``ID``
register gives the figure). After a core reset the scheduler holds one
credit for each entry. A ``FOGGY`` command takes one, and every record's
credit field gives back the entries that its command freed. A ``FOGGY``
without a credit is refused.

Each die programs its lines in the order foggy(*n*\ +1), fine(*n*),
foggy(*n*\ +2), fine(*n*\ +1). A line has an entry from its ``FOGGY`` to its
own ``FINE_PASS``. At that point its release waits for the fine verify of the
line above it and is held in that line's entry, with its group, unless it is
the last line of its block.

.. list-table:: Scoreboard commands
   :header-rows: 1

   * - Command
     - Outcome
     - Code
   * - ``FOGGY`` d, n, g, last
     - an entry is allocated for line n of die d in group g; group g is
       opened if free and its count of uncleared lines rises by one
     - ``OK``, or refused with ``DUPLICATE`` if the line already has an
       entry, ``BAD_GROUP`` if g is closed, ``FULL`` if no entry is free,
       checked in this order
   * - ``FINE_PASS`` d, n
     - if line n's entry holds line n-1, n-1 is released (notice) and its
       group's count falls. If line n is the last of its block it is
       released at once and its group's count falls; otherwise its release
       and group move into the entry of line n+1. Line n's entry is freed.
     - ``OK``, or refused with ``NO_ENTRY`` if line n has no entry,
       ``NO_UPPER`` if it is not last and line n+1 has no entry
   * - ``FINE_FAIL`` d, n
     - line n is not released, its pages stay in the buffer, and its group's
       count falls. If line n's entry holds line n-1, the entry is kept as a
       held entry for n-1 and the record says so (code ``HELD``); the
       scheduler must then decide with ``RESOLVE``. Otherwise the entry is
       freed.
     - ``OK`` or ``HELD``, or refused with ``NO_ENTRY`` if line n has no
       entry
   * - ``RESOLVE`` d, n, release
     - the held entry kept by ``FINE_FAIL`` of line n is freed; with release
       set, line n-1 is released; either way the count of n-1's group falls
     - ``OK``, or refused with ``NO_ENTRY`` if there is no such held entry
   * - ``GROUP_CLOSE`` g
     - group g takes no more lines and is freed as soon as its count is zero
       (at once if it is zero)
     - ``OK``, or refused with ``BAD_GROUP`` if g is free or already closed
   * - any other opcode
     - refused
     - ``BAD_OPCODE``

The scheduler must keep at least one group open or free while any die still
has a ``FOGGY`` to send, because a die's next fine verify waits for the
foggy program of the line above. The scheduler must not send ``FOGGY`` for a
line that already has an entry
or a held entry, nor a second ``FINE_PASS`` or ``FINE_FAIL`` for a line; the
engine refuses a ``FOGGY`` for a line with an entry (``DUPLICATE``) but does
not check the other cases, whose outcome is undefined.

A group whose count reaches zero while it is closed is freed, and the record
of the command that freed it names it. One command can free two groups
(``FINE_PASS`` of a last line that also releases its lower neighbor).

Commands are taken at most one a cycle and act in order. A command is taken
only while the status queue and the release queue both have room for its
results, so it never waits inside the engine. From empty queues, eight
commands are taken while ``sched_status_ready`` is held low, and five
commands that each release one line while ``release_ready`` is held low.

.. list-table:: Status record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - kind: 1 ``CMD_DONE``, 2 ``STRIPE_ERROR``, 3 ``PARITY_READY``,
       4 ``PARITY_SENT``, 5 ``FLUSH_RESTART``, 6 ``FILL_ERROR``
   * - 59:56
     - code (``CMD_DONE``): 0 ``OK``, 1 ``HELD``, 8 ``BAD_OPCODE``,
       9 ``NO_ENTRY``, 10 ``FULL``, 11 ``BAD_GROUP``, 12 ``DUPLICATE``,
       13 ``NO_UPPER``; (``STRIPE_ERROR``): 1 other port, 2 stripe closed
   * - 55:54
     - credits returned (``CMD_DONE``)
   * - 53:49
     - die (``CMD_DONE``)
   * - 48:37
     - word line (``CMD_DONE``)
   * - 36:32
     - group: of the command's line, or of line n-1 with code ``HELD``
   * - 31
     - first freed group valid (``CMD_DONE``)
   * - 30:26
     - first freed group
   * - 25
     - second freed group valid
   * - 24:20
     - second freed group
   * - 31:20
     - stripe (every other kind)
   * - 19
     - port: 0 host, 1 relocation (``STRIPE_ERROR``)
   * - 9:0
     - offset (``STRIPE_ERROR``)

Unused fields are 0. ``PARITY_READY`` is sent when a complete stripe starts
egress, and ``PARITY_SENT`` when its last beat has been accepted at the
egress port. ``FLUSH_RESTART`` means that a NAND-side reset came before the
last beat of the page was accepted at the egress port. The page is then sent
again from offset 0 and is followed by a new ``PARITY_READY``. A page whose
last beat has been accepted counts as sent, and a later NAND-side reset gives
it no ``FLUSH_RESTART`` and no second copy. When several records are ready in
one cycle they are queued in the order ``CMD_DONE``, ``STRIPE_ERROR`` (host,
then relocation), ``FILL_ERROR``, then the flush unit's kinds.

Parity egress
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egress_tvalid``
     - out
     - 1
     - parity beat valid, ``nand_clk``
   * - ``egress_tready``
     - in
     - 1
     - beat taken
   * - ``egress_tdata``
     - out
     - 128
     - parity beat
   * - ``egress_tlast``
     - out
     - 1
     - last beat of the page (offset 1,023)

A page leaves in offset order, one beat per ``nand_clk`` cycle at most. While
the ports send sequential offsets, it leaves with no gap once its first beats
have crossed the FIFO. Other offset orders can leave gaps in an egress page
and slow spill and fill, with no bound that the engine sets.

Configuration registers
-----------------------

``csr_`` is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit address and
32-bit data. ``csr_awready``, ``csr_wready`` and ``csr_arready`` are 0 while
either the configuration or the core domain is in reset. ``csr_awready`` and
``csr_wready`` rise one cycle after both valids are seen, so a write takes its
address and data together, and ``csr_arready`` rises one cycle after
``csr_arvalid`` is seen. A write answers one cycle after it is taken, and a
read one cycle after its address. ``csr_awready`` and ``csr_wready`` stay 0 while a
write response waits for ``csr_bready``, and ``csr_arready`` stays 0 while a
read response waits for ``csr_rready``, with ``csr_rdata`` held until that
response is accepted, so no response is lost. Writes to read-only or unused addresses, and reads
of unused addresses, answer ``OKAY`` and have no effect. Unused addresses,
``COMMAND`` and bits that the table does not list read 0. A read taken at the
edge of a write to the same register returns the value from before the write.
``csr_wstrb`` and address bits 1:0 are ignored: every access is a full
word. The port sees a core reset one ``cfg_clk`` edge late, so a ``COMMAND``
write that completes within two core cycles of the core entering reset is
answered ``OKAY`` and dropped with the rest of the core's state.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1, 1
   * - ``csr_awaddr``
     - in
     - 12
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1, 1
   * - ``csr_wdata``
     - in
     - 32
   * - ``csr_wstrb``
     - in
     - 4
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1, 1
   * - ``csr_bresp``
     - out
     - 2
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1, 1
   * - ``csr_araddr``
     - in
     - 12
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1, 1
   * - ``csr_rdata``
     - out
     - 32
   * - ``csr_rresp``
     - out
     - 2

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5845_0040 in 1.0, 0x5845_0140 in 1.1, 0x5845_0240 in 1.2
     - 31:16 0x5845, 15:8 version (0 in 1.0, 1 in 1.1, 2 in 1.2), 7:0
       ``WORD_LINES``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - 0 host port enabled, 1 relocation port enabled
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - 0 clear the error counters; every write is one command, and a write
       of 0 is counted but does nothing
   * - 0x00C
     - ``COMMANDS``
     - RO
     - 0
     - 15:0 commands carried out by the core since its reset, wrapping in
       1.0 and 1.1 and held at 0xFFFF in 1.2
   * - 0x010
     - ``STRIPE_ERRORS``
     - RO
     - 0
     - 15:0 beats refused since the last clear or core reset, wrapping in
       1.0 and held at 0xFFFF in 1.1
   * - 0x014
     - ``PAGES_SENT``
     - RO
     - 0
     - 15:0 parity pages sent to egress since the core reset
   * - 0x018
     - ``PAGES_PARKED``
     - RO
     - 0
     - 15:0 pages spilled, 31:16 pages refilled, since the core reset
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - 1:0 slot 0 state, 3:2 slot 1 state (0 free, 1 open, 2 busy moving,
       3 egress), 4 slot 0 port, 5 slot 1 port (for a free slot, that of
       its last stripe, and 0 after a core reset), 14:8 free scoreboard
       entries

The table gives revisions 1.0, 1.1 and 1.2. Revision 1.1 differs from 1.0
only in ``ID`` and ``STRIPE_ERRORS``, and 1.2 differs from 1.1 only in ``ID``
and ``COMMANDS``. ``PAGES_SENT`` and both halves of ``PAGES_PARKED`` wrap at
16 bits in all three revisions, ``COMMANDS`` wraps in 1.0 and 1.1, and
``STRIPE_ERRORS`` wraps in 1.0. In 1.1 ``STRIPE_ERRORS`` saturates instead.
An update that would take it past 0xFFFF leaves it at 0xFFFF, whether one
port or both refuse a beat in that cycle, so two refusals in one cycle from
0xFFFE read 0xFFFF. It then holds 0xFFFF until a clear or a core reset.

In 1.2 ``COMMANDS`` holds at 0xFFFF. A command at 0xFFFF is still carried out
(a clear still clears ``STRIPE_ERRORS``) but leaves the count at 0xFFFF. Only
a core reset returns it to 0. No ``COMMAND`` write clears it, and a
configuration reset alone leaves it as it is.

The counters are kept in the core domain and read through the synchronous
2:1 crossing, so the crossing neither loses nor repeats an event however close
together events fall. A ``COMMAND`` write is carried out once by the core
within three ``core_clk`` cycles of its write response. ``STRIPE_ERRORS``
counts a refused beat when its ``STRIPE_ERROR`` record is loaded into the
port's record register. That is the cycle after the beat's transfer, or later
while the port's previous record still waits for room in the status queue.
Beats dropped without a record are not counted. In all revisions a clear in
the cycle in which a refused beat is counted clears the old count and keeps
the new event, so ``STRIPE_ERRORS`` reads 1 (or 2 when a refusal of each
port is counted in that cycle).

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domains
   * - ``core_rst_n``
     - queues, slots, scoreboard, counters and status are cleared; parity
       in the SRAMs is lost; ports take and offer nothing
     - the NAND side of the egress FIFO is cleared with it, and
       ``egress_tvalid`` falls at the third ``nand_clk`` edge after the
       core domain's reset rises (beats can still be accepted at the two
       edges before); a pending ``COMMAND`` is dropped; CSR
       transfers wait until the core is out of reset
   * - ``cfg_rst_n``
     - ``CONTROL`` returns to 0x3; the CSR port takes nothing
     - a ``COMMAND`` not yet carried out is dropped; traffic goes on
   * - ``nand_rst_n``
     - ``egress_tvalid`` is 0
     - the core side of the egress FIFO is cleared; a page in egress whose
       last beat has not been accepted is reported with ``FLUSH_RESTART``
       and sent again from offset 0 once both sides are out of reset; host,
       relocation, scheduler and spill traffic go on
