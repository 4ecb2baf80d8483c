Protocol models
===============

Two Murphi models check the parts of Ebro-XPE whose ordering rules carry the
design: the release protocol between the scheduler, the scoreboard and the
buffer manager, and the parity bank pipeline that reads a row and writes it
two edges later. Both are checked with rumur at the smallest sizes at which
requests collide. ``make model`` builds and runs them outside CI. The C that
rumur generates is compiled with ``-O2 -mcx16``, and each verifier runs on two
threads.

Results
-------

Measured with ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - States
     - Rules fired
     - Time
     - Result
   * - Release protocol
     - ``model/murphi/release.m``
     - 11,808,129
     - 26,279,358
     - 164 s
     - pass
   * - Parity bank pipeline
     - ``model/murphi/bank.m``
     - 59,217
     - 473,736
     - 14 s
     - pass

Release protocol
----------------

The model follows the scoreboard commands of the interface chapter (Scheduler
command and status) and the scoreboard of the microarchitecture chapter. The
scheduler sends commands over a queue, the scoreboard answers each with one
``CMD_DONE`` record over a second queue, and release notices go to the buffer
manager over a third. The scoreboard takes a command only when the record
queue has room for one record and the notice queue for two, which stands for
the rule that a command is taken only when its results fit. Each command is
one atomic step, because the match-and-release loop closes in one cycle and
commands act in order.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Dies
     - 2 (scalarset)
   * - Scoreboard entries
     - 4, two a die (scalarset)
   * - Parity groups
     - 2 (scalarset)
   * - Word lines a die
     - 4, lines 0 to 3
   * - Block ends
     - line 3, and line 1 in half of the runs
   * - Queue depth
     - 2 for commands, records and notices
   * - ``FINE_FAIL`` in one run
     - at most 2

Each die programs its lines in the order foggy(*n*\ +1), fine(*n*),
foggy(*n*\ +2), fine(*n*\ +1). A ``FOGGY`` needs a credit, and fine(*n*)
needs foggy(*n*\ +1) unless line *n* ends its block. Every fine verify passes
or fails by free choice. A ``RESOLVE`` with release set or cleared is sent at
any time after the ``HELD`` record arrives. The scheduler adds lines to its
one open group, opens a free group when none is open, and closes the open
group at any time while another group is free.

The scheduler and the buffer manager treat every message that their state
does not expect as an error. Every refusal code is unexpected, since the
scheduler only sends legal commands. ``HELD`` is expected from ``FINE_FAIL``
of line *n* exactly when line *n*-1 passed and does not end its block, and it
must name the group of line *n*-1. The credit in each record must match its
command, and a freed group must be one that the scheduler closed. The buffer
manager refuses a second notice for a line, a notice for a failed line and a
notice that names another group than the line's own.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - A line is released only after its own fine verify passed and its upper
       neighbor's passed, or it ends its block, or a ``RESOLVE`` released it
     - assertion when the scoreboard sends the notice
   * - No line is released twice, and a failed line is never released
     - assertion in the buffer manager, invariant
   * - Every group count equals the number of lines of that group that are
       allocated and not yet released, failed or dropped
     - invariant
   * - A group is freed only when it is closed and its count is zero
     - invariant, assertion when the record arrives
   * - Credits held by the scheduler, in records and in queued ``FOGGY``
       commands, plus used entries, equal the number of entries
     - invariant
   * - The scheduler can always go on until every line is cleared
     - deadlock check (a state with no rule enabled)
   * - When all lines are cleared, every entry is free, every count is zero,
       and exactly the releasable lines were released
     - invariant

Both cases of held releases are reached. A ``FINE_FAIL`` of line *n*\ +1 while
line *n*'s release is held in its entry gives ``HELD``, keeps the entry and
is resolved either way. Lines *n* and *n*\ +1 fall into different groups
whenever a group is closed between their ``FOGGY`` commands, and the held
release then lowers the count of line *n*'s group.

The model leaves out the command encoding and ``BAD_OPCODE``, the refusal
paths (which a legal scheduler never reaches), resets, line numbers used a
second time in a later block, and more than two failures in one run. With at
most one failure the model has 2,385,931 states and runs in 41 s.

Parity bank pipeline
--------------------

The model steps ``core_clk`` one edge at a time. At each edge it computes the
queue picks, the arbiter grants, the access of each bank, the flush unit and
the open-stripe table from the registers of the cycle before, then updates
all registers together. It contains both ports with their port registers and
``tready``, the reorder queues, the arbiter with its loser register, each
bank's steering register, stage R with its forward flag, register W, the SRAM
with its read output, the open-stripe table with its job queue, and the flush
unit. The stalls and bypasses are exactly those of the microarchitecture
chapter (Beat pipeline, Reorder queue, Bank arbiter and steering, Parity bank,
Open-stripe table). Each row holds a bitmask of beat identifiers, and a fold
flips the beat's bit, so the XOR of a row is exact.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Banks
     - 2 (bank is offset bit 0)
   * - Rows a slot
     - 2, so a page has 4 beats
   * - Slots
     - 2
   * - Ports
     - 2, reorder queue of 2 entries each
   * - Stripes
     - 3
   * - Beats
     - at most 20 in one run

.. list-table:: Scenarios (one start state each)
   :header-rows: 1

   * - Scenario
     - Host port
     - Relocation port
   * - Fold
     - stripe 0: first page, with each middle-page beat sent right after the
       first-page beat of its offset, then the last page
     - stripe 1: first page, then the last page in reverse offset order
   * - Park
     - stripe 0 first page, one beat of stripe 2, then stripe 0 last page
     - one beat of stripe 1

Each port offers its next beat or not by free choice at every edge, and the
egress job waits any number of cycles for ``fifo_empty``. In the fold scenario
same-row beats are forwarded, the middle page folds behind the first page at
the same offset, both ports meet on one bank, and both stripes go to egress. The park
scenario spills stripe 0 for stripe 2, then spills stripe 2 and refills
stripe 0 when its last page arrives. Cover counts in the log show that
forwarded writes, egress, spill, fill and flush accesses next to port beats
are all reached.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - A bank never needs two SRAM accesses at one edge (a stage R write and
       a steering register read)
     - assertion at every edge
   * - A port write that neither overwrites nor forwards uses the read of its
       own row at the edge before
     - assertion at every write
   * - Every beat is folded into its row exactly once, a first-page beat
       overwrites and every other beat flips its bit in the old value
     - assertion at every write
   * - A first-page beat never overwrites a landed beat of its own stripe
     - assertion at every write
   * - A port beat is written only into a slot in ``SLOT_OPEN``, or into a
       slot in ``SLOT_DRAIN`` when it issued before the drain began, never
       into a slot in egress, spill or fill
     - assertion at every write
   * - Parity that leaves at egress is the XOR of every beat of the stripe at
       that offset, and spilled parity is the XOR of the landed beats
     - assertion when the flush unit takes the row
   * - A parked stripe is never opened without its fill, and a fill is made
       only for a parked stripe
     - assertion when a slot is taken
   * - A legal beat is never refused, and no reorder queue overflows
     - assertion at ingress
   * - From every state, all queues, pipelines and jobs can drain
     - liveness property

The model leaves out the data path width, the egress FIFO and the NAND side
(the flush unit hands each row over in the cycle after its read), spill
backpressure, fill request and fill timing (fill data is ready at once),
``STRIPE_ERROR`` records and their one-cycle ``tready`` gap, resets, and the
``FILL_ERROR`` check. ``tready`` is computed from the queue fill after the
edge, whereas the RTL uses a registered ``free_count``. Stripes that a port
leaves open at the end of its script are not completed.

Decisions
---------

These points are not fixed by the interface or microarchitecture chapters.
The models use the choice shown.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the model
   * - What the scheduler does after ``FINE_FAIL``
     - the die goes on with its order, and the next line's release is held
       as usual
   * - When the scheduler sends ``RESOLVE``
     - only after the ``HELD`` record has arrived
   * - Which group a ``FOGGY`` joins
     - the open group, or a free one when none is open
   * - Which slot is drained when the requesting port holds two open slots
     - the lower-numbered slot
   * - Order of jobs that start at one edge
     - completion before drain, oldest first after that
   * - SRAM read output after a write
     - unknown, so a write may only follow a read of its own row
   * - Landing of beats already issued when their slot enters ``SLOT_DRAIN``
     - allowed, the drain waits for them
   * - When a slot may start to drain
     - only when none of its beats is queued; a beat that arrives during the
       drain waits in its queue for the refill

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Answer in the specification
   * - Scheduler closes every group
     - 12 steps. Die 1 allocates line 0 in group 1 and closes it, die 0
       allocates line 0 in group 0 and closes it. No group can take line 1,
       and fine(0) of either die needs foggy(1), so no rule is enabled.
     - The interface must require the scheduler to keep one group open or
       free while any die still has a ``FOGGY`` to send. Bench test: every
       group but one closed with lines waiting, then the last line of each
       die in the remaining group.
   * - A beat of a draining stripe arrives after the drain has started
     - 11 edges, park scenario. Stripe 0 opens slot 0 on the host port and
       stripe 1 takes slot 1. The stripe 2 beat asks for a slot and slot 0
       enters ``SLOT_DRAIN``. The next host beat (stripe 0, last page) then
       enters the queue. It cannot issue because slot 0 is not open, and the
       drain waits for it, so nothing moves again.
     - This was a fault in the first open-stripe table rules. The
       specification now starts a drain only when none of the slot's beats
       is queued, and a beat that arrives during the drain waits for the
       refill (``DRAIN_ISSUES`` false); the model then passes. Letting beats
       of a draining slot issue also passed the model but lets a beat land
       after its row has been spilled in the RTL, where the drain and the
       grant are decided in the same cycle. Bench test: a stripe change on
       one port with a beat of the old stripe right behind the new stripe's
       first beat.
   * - A stripe is parked in the middle of its first page
     - 22 edges, park scenario with the host sending stripe 0 offsets 0 and
       1, one beat of stripe 2, then stripe 0 offsets 2 and 3, all first
       page. Stripe 0 is spilled, then stripe 2 is spilled to make room, and
       the first-page beat at offset 2 opens stripe 0 again without a fill.
       The landed beats at offsets 0 and 1 stay in DRAM and are lost.
     - This was a fault in the interface (Stripes and slots). A port must
       now send a stripe's first page and last page each in full before any
       beat of another stripe. The passing scenarios keep first pages whole.
       Bench test: the trace above, which must now be sent as two whole
       first pages.
   * - A middle-page beat queued right behind the first-page beat of the same
       stripe and offset
     - No counterexample. With the rule "no older valid entry has the same
       stripe and offset" removed, the model still passes, because two such
       entries always have the same slot, bank and row and the oldest
       eligible entry issues first.
     - The rule is kept as a guard. Bench test: the fold scenario's order on
       one port.

The assertions were also checked against faulty copies of each model, built
under ``build/models``. Each fault was found in a few steps.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Found as
   * - Held release lowers line *n*\ +1's group instead of line *n*'s
     - group count underflow, 13 steps
   * - ``FINE_FAIL`` frees the entry that holds line *n*-1
     - ``HELD`` expected, 12 steps
   * - Arbiter ignores the busy bank
     - two accesses wanted at one edge, 13 edges
   * - Stage R ignores its forward flag
     - write without its read, 7 edges

Open points
-----------

When one port holds both slots open, the other port's request waits until one
of those stripes completes. Neither model covers a port whose stripes never
complete, and the interface does not say how long that wait may be.
