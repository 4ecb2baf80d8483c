Ebro-XPE microarchitecture
==========================

The engine is one flat level, ``ebro_xpe``, built from the units below. All
of them but the configuration registers and the NAND side of the egress FIFO
run on ``core_clk``. Every register is a plain flip-flop with a synchronous
reset or none, every bus between units is driven from a register unless a
row below says otherwise, and ``rst`` is the synchronized, active-high reset
of the unit's own domain.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Ingress
     - ``xpe_ingress``
     - 2
     - port register, tag check against the slot table, write into the queue
   * - Reorder queue
     - ``xpe_reorder_queue``
     - 2
     - eight entries, picks the oldest beat that may issue
   * - Bank arbiter and steering
     - ``xpe_steer``
     - 1
     - port conflict, one steering register a bank
   * - Parity bank
     - ``xpe_parity_bank``
     - 8
     - read-XOR-write pipeline with same-row forwarding, SRAM
   * - Open-stripe table
     - ``xpe_slot_table``
     - 1
     - binds stripes to slots and ports, counts landed beats, starts jobs
   * - Flush unit
     - ``xpe_flush``
     - 1
     - egress read-out, spill, fill, bank access in idle cycles
   * - Egress FIFO
     - ``xpe_egress_fifo``
     - 1
     - 64 x 128 bits in two register files, Gray pointers
   * - Scoreboard
     - ``xpe_scoreboard``
     - 1
     - ``WORD_LINES`` entries and the parity group table
   * - Scheduler interface
     - ``xpe_sched_if``
     - 1
     - command register and status queue
   * - Release interface
     - ``xpe_release_if``
     - 1
     - release-notice queue
   * - Configuration registers
     - ``xpe_csr``
     - 1
     - AXI4-Lite slave on ``cfg_clk`` and the core-side counters
   * - Read-return pass-through
     - ``xpe_readret_pipe``
     - 1
     - 272 bits through two register stages
   * - Wrappers
     - ``xpe_sram_256x128``, ``xpe_regfile_64x64``, ``xpe_clock_gate``,
       ``xpe_clock_mux``, ``xpe_reset_sync``, ``xpe_sync``
     -
     - macros, clock cells and synchronizers

Beat pipeline
-------------

A beat accepted at edge E0 is written into the reorder queue at E1. During
the cycle after E1 the queue offers its pick and the arbiter grants it, and
at E2 the beat is in its bank's steering register. At E3 the bank reads the
row and takes the beat into its own pipeline registers. At E4 the XOR result
is written. A bank is busy for a beat of another row in the cycle after a
grant (the SRAM is then reading or writing), so it takes such a beat every
second cycle. A beat for the row that is in the steering register may be
granted in that cycle. It then skips its read, and its write uses the result
of the beat ahead of it.

Ingress
~~~~~~~

The port register takes a beat when ``tready`` is high. ``tready`` is a
register, set for the next cycle only when the port is enabled, the core is
out of reset, no refused beat's status record is waiting, and the queue can
take both the beat in the port register and a new one. In the next cycle the
tag is checked against the slot table view. A beat whose stripe sits in a
slot bound to the other port, or in a slot that is complete or in egress
(``SLOT_COMPLETE``, ``SLOT_EGRESS``), is dropped: ``err_event`` pulses once
and ``err_record`` (a ``STRIPE_ERROR`` record) is held valid until
``err_ready``. Every other beat is written into the queue (``enq_valid``),
including beats whose stripe has no slot yet.

Reorder queue
~~~~~~~~~~~~~

Each entry holds data, offset, stripe and both page flags, with one clock
gate for each entry's data, opened by the write into that entry. An entry may
issue when all of these hold:

- its stripe equals the stripe of a slot in ``SLOT_OPEN`` that is bound to
  this port (a slot starts to drain only when none of its beats is queued,
  and takes no beat while it drains, so no beat can land after its row has
  been spilled);
- its bank (offset bits 2:0) is not busy, or is busy with the same row
  (``bank_busy_row`` equals {slot, offset bits 9:3});
- no older valid entry has the same stripe and offset. Such an entry has the
  same slot, bank and row and so is eligible in the same cycles, and the
  oldest-first pick keeps this rule without a term of its own.

The oldest such entry is offered as the candidate, with its bank, row and
slot, and leaves the queue in the cycle in which ``cand_grant`` is high. The
oldest entry whose stripe is in no slot asks the slot table for one
(``slot_req_*``). ``slot_queued[s]`` is high while any entry belongs to the
stripe of slot *s*. ``free_count`` is registered. Both ports can queue beats
of a new stripe before the slot table binds it to one of them. The losing
port's beats could never issue, so the queue drops them, one a cycle.

Bank arbiter and steering
~~~~~~~~~~~~~~~~~~~~~~~~~

When the two candidates name different banks both are granted. When they
name the same bank one is granted, and a one-bit register remembers which
port lost so that it wins the next such conflict. A grant loads the bank's
steering register (valid, row, data, page flags, slot) at the next edge;
``steer_valid`` falls at the edge after unless a new grant reloads it. The
steering registers' data bits are behind one clock gate each bank. The path
from the busy flags through the queues' picks and the grant back to the
steering registers is the busy-bank loop, and it closes in one cycle. To keep
the row compare out of that loop, each queue entry holds a registered
blocked flag, computed one cycle ahead from the banks being loaded
(``bank_load``), the port that loads each (``bank_from_reloc``) and both
candidates' rows. An entry whose stripe is not yet open has no slot bit to
compare and is taken as another row for that cycle.

Parity bank
~~~~~~~~~~~

Stage R holds the beat that was in the steering register one edge before
(valid, row, data, first, last, slot, and a forward flag that is set when
its row equals the row of the beat then in R). The SRAM access at each edge
is chosen in this order:

#. R valid: write row R.row with
   ``R.first ? R.data : (R.forward ? W : rd_out) ^ R.data``, and keep that
   value in register W;
#. steering register valid, not a first-page beat, and not for the row in R:
   read the steering register's row;
#. ``flush_req``: the flush unit's access (``flush_ack`` is high in this
   cycle, and read data is on ``rd_data`` in the cycle after the edge).

``land_valid``, ``land_slot`` and ``land_last`` are R's fields, so a beat is
counted at the edge at which it is written. ``slot_busy[s]`` is high while
the steering register or R holds a beat of slot *s*. The SRAM's chip enable
is low in idle cycles and whenever ``scan_en`` is high.

Open-stripe table
~~~~~~~~~~~~~~~~~

Each slot has a state, a stripe, a port and a count of landed last-page
beats (0 to 1,024).

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves for
   * - ``SLOT_FREE``
     - no stripe
     - ``SLOT_OPEN`` on a first-page request, ``SLOT_FILL`` on any other
   * - ``SLOT_OPEN``
     - takes beats of its port
     - ``SLOT_COMPLETE`` when the count reaches 1,024; ``SLOT_DRAIN`` when
       its port asks for another stripe, no slot is free, none of its beats
       is queued on its port, and the port has no other slot draining or
       spilling
   * - ``SLOT_FILL``
     - fill job queued or running
     - ``SLOT_OPEN`` when the job is done
   * - ``SLOT_DRAIN``
     - waits until no beat of the slot is in a bank or about to land
     - ``SLOT_SPILL``, or ``SLOT_COMPLETE`` if the count reaches 1,024
   * - ``SLOT_SPILL``
     - spill job queued or running
     - ``SLOT_FREE`` when the job is done
   * - ``SLOT_COMPLETE``
     - egress job queued
     - ``SLOT_EGRESS`` when the job is taken
   * - ``SLOT_EGRESS``
     - egress job running
     - ``SLOT_FREE`` when the job is done

Requests are served one a cycle, the host port first when both wait and the
relocation port first in the next cycle. A request for a stripe that already
has a slot is ignored. Jobs are offered one at a time (``job_valid`` until
``job_ready``), oldest state change first. The landed count of a slot is
cleared when the slot is taken.

Flush unit
~~~~~~~~~~

The flush unit runs one job at a time and walks the page in offset order,
bank ``offset[2:0]``, row ``{slot, offset[9:3]}``. It holds one bank request
at a time (``bank_req`` one-hot, with a shared row, write flag and write
data, all registered) and moves to the next offset in the cycle in which the
bank acknowledges, so it can move one row a cycle while the banks are idle.
Read data are taken from ``bank_rd_data`` of the acknowledged bank one cycle
after the acknowledgement into a small output buffer, and requests are only
made while that buffer has room.

- Egress: ``PARITY_READY`` is queued before the first read; rows go into
  the egress FIFO. After the last row, the job waits for ``fifo_empty``,
  then queues ``PARITY_SENT``, pulses ``page_sent_event`` and ends. If
  ``fifo_reset`` rises during the job, the buffer is dropped,
  ``FLUSH_RESTART`` is queued, and the job starts again from offset 0 (with
  a new ``PARITY_READY``) once ``fifo_reset`` is low.
- Spill: rows go out on ``spill_*`` with ``{stripe, offset}`` in
  ``spill_tuser``; the job ends when the last beat is taken
  (``spill_done_event``).
- Fill: one request on ``fill_req_*``, then each beat of ``fill_*`` is
  written to its row; ``FILL_ERROR`` is queued if ``fill_tlast`` is on any
  beat but the last; the job ends after the last write
  (``fill_done_event``).

Egress FIFO
~~~~~~~~~~~

Two ``xpe_regfile_64x64`` hold the low and high halves of 64 entries. The
write pointer and the pointer of beats accepted at the egress port cross as
7-bit Gray codes through ``xpe_sync``. ``core_empty`` is high when the
accepted pointer seen in the core equals the write pointer. The NAND side
reads ahead into an output register and counts accepted beats modulo 1,024
to drive ``egress_tlast``. Each side is reset by its own reset or by a
synchronized copy of the other side's, and ``core_side_reset`` reports the
core side's reset to the flush unit.

Scoreboard
~~~~~~~~~~

Each entry holds valid, held (kept by ``FINE_FAIL`` for a lower line), die,
line, group, last-in-block, and the lower line's pending release with its
group. The group table holds a state (free, open, closed) and a count of
uncleared lines for each of the 32 groups. A command is registered on entry
(``cmd_valid``); in the next cycle its line and the line above are matched
against every entry, the result is chosen, and entries, group table,
release outputs and the ``CMD_DONE`` record are updated at the edge that
ends that cycle. That is the match-and-release loop, and it closes in one
cycle, so a command can act on the result of the one before it.

Scheduler and release interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status queue holds eight records and the release queue eight notices. A
command is taken only when both queues can hold the results of it and of
every command still inside the scoreboard, counting two notices a command.
Records from other sources wait in their own registers until the queue takes
them, in the fixed order of the interface chapter.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and ``CONTROL`` run on ``cfg_clk``. Each ``COMMAND``
write flips a toggle and holds its data in a register. The core side keeps
the cfg phase (a flag set in the core cycle that ends on a ``cfg_clk`` edge),
compares the toggle with its own copy at that edge, and acts once when they
differ. Both toggles are cleared while either domain is in reset, and no
command is taken until both are out of reset. The counters live in the core
domain and are read by the cfg side over the timed, synchronous crossing.

Read-return pass-through
~~~~~~~~~~~~~~~~~~~~~~~~

Stage 1 (``stage1_data``, ``stage1_side``) sits by the south pins and stage 2
(``stage2_data``, ``stage2_side``) by the north pins. Only the sideband is
reset.
