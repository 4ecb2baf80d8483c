Ebro-XPE verification
=====================

The top-level testbench ``ebro_xpe_tb`` (``tb/ebro_xpe_tb.sv``) stands in for
every neighbour of ``ebro_xpe`` and checks every output against the reference
model, the package ``xpe_ref_model`` (``model/xpe_ref_model.sv``). Both were
written from the Ebro-XPE interface chapter. Reset and pipeline timing are
taken from the Ebro-XPE microarchitecture chapter. The bench sees the design
only at its ports, overrides no parameter and writes no file. A run is chosen
by plusargs (``+test=NAME``, and ``+seed=N`` for the random runs) and ends
with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that is still
busy after a fixed time and prints where it stopped.

Two short checks stand beside the bench. The scan shift check sends a
pattern through every chain of the placed netlist, and the four-state reset
check shows that no control output is unknown once reset has acted.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Bench role
     - Checked
   * - ``host_``, ``reloc_``
     - page writer, one beat queue a port, gaps on request
     - acceptance, refusals against ``STRIPE_ERROR`` records
   * - ``spill_``, ``fill_``
     - DRAM, keeps each spilled page by stripe and returns it on a fill
       request in offset order with ``fill_tlast`` on the last beat
     - spill order, stripe, ``spill_tlast``, spilled page against the
       model, ``fill_tready`` only during a refill
   * - ``egress_``
     - NAND channel on ``nand_clk``, ``egress_tready`` by a per-run policy
     - ``egress_tlast``, each whole page against the model when its
       ``PARITY_SENT`` arrives
   * - ``sched_cmd_``, ``sched_status_``
     - scheduler, spends a credit on every ``FOGGY`` it means to be taken
     - every ``CMD_DONE`` record in command order, every other record kind
   * - ``release_``
     - buffer manager
     - every notice in order against the model
   * - ``readret_``
     - drives a new random value every cycle
     - output data two cycles later, sideband reset behaviour
   * - ``csr_``
     - AXI4-Lite master on ``cfg_clk``, random address and data while the
       matching valid is low
     - register values and responses
   * - ``scan_clk``, ``test_mode``
     - held at 0, except in the last phase of ``readret``
     - the design on ``scan_clk`` alone

The reference model holds the parity page of every stripe that has beats
(a first-page beat writes its row, any other beat folds into it by XOR) and a
scoreboard model that carries out each command in order and gives its
expected ``CMD_DONE`` record, the mask of the fields it checks and its
release notices. A beat is folded into the model when the port accepts it,
unless the run sent it to be refused. When DRAM is asked for a stripe that it
never held, the bench returns random parity and folds it into the model page
of that stripe. Random data and choices come from a xorshift generator in the
package, one for each process, so that every simulator produces the same
stimulus and the same log.

Clocks and resets
~~~~~~~~~~~~~~~~~

Every clock runs at its own period, which a plusarg can set.

.. list-table::
   :header-rows: 1

   * - Clock
     - Plusarg
     - Default
     - Phase
   * - ``core_clk``
     - ``+period_ns``
     - 1.0 ns
     - first rising edge half a period after time 0
   * - ``cfg_clk``
     - none
     - twice ``core_clk``
     - toggles at every rising ``core_clk`` edge
   * - ``nand_clk``
     - ``+nand_period_ns``
     - 2.5 ns
     - starts 0.37 ``core_clk`` periods late
   * - ``scan_clk``
     - ``+scan_period_ns``
     - 10 ns
     - runs only in the scan clock phase, while the functional clocks are
       stopped

The bench's time step is 1 fs, so a 0.909 ns period is kept exactly and no
``nand_clk`` edge falls on a ``core_clk`` edge at 1.0 or 0.909 ns.
``scan_en`` and ``scan_in`` are held at 0.

A wait that covers work paced by ``nand_clk`` or ``scan_clk`` counts that
clock: the window after a core reset in which egress beats are ignored (ten
``nand_clk`` cycles), the hand-over to and from ``scan_clk`` (half a
``scan_clk`` period, and three ``nand_clk`` cycles of reset before the
functional clocks run again), and the watchdog. The watchdog limits are
``core_clk`` cycles at 1.0 GHz beside a 400 MHz ``nand_clk``, and stretch with
whichever clock is slower than that. A core reset is lengthened where it would
not outlast a ``nand_clk`` period, as the interface chapter requires.

All three resets are held for the first 18 core cycles. No output is judged
until 12 cycles into that reset, so a netlist that starts from a random state
is not failed before its reset has acted. Reset pins change at falling clock
edges. The microarchitecture chapter places two synchronizer registers ahead
of a synchronous reset, so a domain registers its reset at the third of its
rising edges after the pin falls and runs again from the third edge after the
pin rises. The bench therefore requires every ready and valid output of a
domain to be 0 at each rising edge of that domain from the third after the
pin falls through the second after it rises. ``readret_out_side`` must be 0
for one edge longer.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- Every egress page equals the model page of the stripe named by its
  ``PARITY_SENT``, and ``PARITY_READY``, ``FLUSH_RESTART`` and
  ``PARITY_SENT`` follow each other as the interface chapter states.
- Every spilled page equals the model page of its stripe, short of at most
  its nine newest beats, which were taken while the spill ran and wait for
  the refill (never a first-page beat).
- Every status record, release notice and expected refusal arrives, in
  order, and nothing arrives that was not expected.
- ``readret_out_data`` equals the input sampled two edges earlier, and
  ``readret_out_side`` follows the reset rule above.
- The ports of a domain in reset offer and accept nothing. While the core is
  in reset, ``csr_awready``, ``csr_wready`` and ``csr_arready`` are 0.
- No handshake output is unknown once the first reset has acted.

Runs
----

Interface sections are those of the Ebro-XPE interface chapter. Review
findings are numbered as in the design review table. Model findings are the
cases of the protocol models chapter (Findings), named by their trace.

.. list-table::
   :header-rows: 1
   :widths: 12 44 24 10

   * - Run
     - Stimulus and checks
     - Interface section
     - Review
   * - ``workload``
     - Four pages of one stripe on each port, sequential offsets, the
       relocation port four cycles (four banks) behind, ``egress_tready``
       high. Prints ``page_cycles``. Each port then opens a new stripe of two
       pages while both slots are held by the completed stripes, and the run
       prints ``stripe_change_cycles``. Every page is checked at egress, and
       no egress cycle may lack a beat after the 16th beat of a page.
     - Throughput, Stripes and slots, Parity egress
     - 9
   * - ``banks``
     - Both ports write one bank at a time (bank-major order), so that the
       reorder queues fill and ``tready`` falls. Three pages interleaved
       offset by offset give back-to-back beats on one row. The last pages
       complete behind queued beats. A new stripe on each port sends its
       first and second page interleaved while it waits for a slot, so that
       first-page and second-page beats of one offset are queued together.
       Fails if either port stalls for fewer than 1,024 cycles in the
       conflict phase.
     - Ordering, Host and relocation write streams
     - 8, 16
   * - ``banks``, contested stripe
     - With both slots free, both ports send two first-page beats of one new
       stripe in the same cycles (the host offsets 0 and 1, the relocation
       port offsets 2 and 3). ``STATUS`` must then show exactly one open
       slot, whose port is taken as the winner. Only the winner's beats fold
       into the model, no status record may arrive for the loser's beats,
       and the winner completes the stripe.
     - Host and relocation write streams, Stripes and slots
     - 8
   * - ``stripes``
     - Both ports refuse a beat for the stripe open on the other port in one
       cycle (code 1). The relocation stripe completes behind queued beats,
       is held in egress, and refuses a beat of its own (code 2). With both
       slots open, a new host stripe parks the open one, and returning to it
       parks the new one and refills the old one with ``fill_tlast`` also on
       beat 300 (one ``FILL_ERROR``). Expects 2 spills, 2 refills, 4 pages
       sent and 3 stripe errors in the counters. Then the parking phases
       below, and the counters once more against everything seen.
     - Stripes and slots, Spill and fill streams
     - 8
   * - ``stripes``, swapped slots
     - The relocation port opens its stripe first, so each port refuses the
       other's stripe from the other slot. The refusals come while a
       ``GROUP_CLOSE`` of a free group is taken every cycle, first with
       ``sched_status_ready`` always high and then high 30% of the time, so
       that refusal records and ``CMD_DONE`` records reach a nearly full
       status queue in one cycle. The host then refuses a beat of its own
       stripe in egress (code 2).
     - Stripes and slots, Scheduler command and status
     - 8
   * - ``stripes``, park behind
     - Both slots open. The host sends one beat of a stripe that DRAM never
       held and, right behind it, one beat of its open stripe. The open
       stripe must be parked with that beat in its spilled page, and the new
       stripe refilled. ``fill_req_ready`` is held low until the refill
       request has waited 8 cycles. The old stripe then resumes (it is
       refilled and the new one parked), and all three stripes complete.
       Expects 2 spills and 3 refills.
     - Stripes and slots, Spill and fill streams
     - models, draining stripe
   * - ``stripes``, park and refill
     - The relocation port opens two stripes and a third, which parks one of
       them. The other completes. Three beats of the parked stripe start its
       refill, and one first-page beat of a new stripe follows. That beat
       must park the relocation port's open stripe within 4,000 cycles, while
       the refill holds the lowest reorder-queue entries. All three stripes
       then complete. Expects 2 spills and 2 refills.
     - Stripes and slots, Ordering
     - models, parked first page
   * - ``scoreboard``
     - ``WORD_LINES`` is read from ``ID``. Every die (``WORD_LINES`` / 2, at
       most 32) programs lines 0 to 7 in step at full depth, line 7 last in
       its block and line *n* in group *n* mod 4, so neighbours are in
       different groups. A ``FOGGY`` without a credit is refused.
       ``FINE_FAIL`` of die 0 line 0 has no held line. ``FINE_FAIL`` of line
       3 on dies 1 and 2 holds line 2, which ``RESOLVE`` releases on die 1
       and drops on die 2. Groups are closed and freed. With
       ``release_ready`` low, six ``FINE_PASS`` commands of last lines that
       each release two lines come back to back, so the release queue fills
       and ``sched_cmd_ready`` falls. The same follows for
       ``sched_status_ready``, and every refusal code is produced. Last,
       every group but one is closed with a line waiting (one die a group),
       the last line of each of those dies is allocated in the remaining
       group, and all lines clear.
     - Scheduler command and status, Release notices
     - 1, 2, 3, 15, 17, models, every group closed
   * - ``core_reset``
     - A 3-cycle core reset while a page is in egress (after 300 beats), with
       both ports and the scheduler busy, and a 6-cycle one while both ports
       stream, 10 cycles after 40 scheduler commands are queued. New pages,
       commands and a CSR read are offered during the reset, so they are
       taken in the first cycle that allows it.
       ``egress_tvalid`` must fall, and ``PAGES_SENT`` restarts from 0.
     - Resets of one domain alone
     - 4, 5
   * - ``cfg_reset``
     - With the host port disabled by ``CONTROL`` = 2, a 3-cycle cfg reset
       while traffic runs. A read of ``CONTROL`` is offered during the
       reset and must return 3, and the host port must start again.
     - Resets of one domain alone, Configuration registers
     - 4
   * - ``nand_reset``
     - A 3-cycle nand reset after 400 beats of a page, with the next host
       stripe waiting for that slot, then a 4-cycle one after 700 beats of
       that stripe with nothing waiting, then a 3-cycle one after 960
       beats, when the whole page is in the FIFO. The relocation stripe must
       still be open at the 4-cycle reset, so the relocation port holds its
       last 64 beats back if egress is slow to reach 700 beats. The run fails
       if the relocation stripe has landed at that reset, or if the next
       host stripe is no longer queued at the first. The last
       3-cycle reset comes after 100 beats of a page whose ``PARITY_READY``
       still waits behind a full status queue (``sched_status_ready`` low,
       commands queued). Each gives one ``FLUSH_RESTART``, the page is sent
       again from offset 0 and must match. Relocation traffic must go on
       during the reset. Then a reset with the flush unit idle, two while a
       waiting stripe is announced behind a ``PARITY_SENT`` held by a full
       status queue, one in the copy step followed by a second while its
       ``FLUSH_RESTART`` record waits, and one in the finish step with a
       stripe waiting. Wherever the status queue must be full, commands are
       sent until one stalls, and the reset fails the run if none is stalled.
       Only the copy and finish steps may restart (6 ``FLUSH_RESTART`` in
       all), and ``PAGES_SENT`` must read 10.
     - Resets of one domain alone, Parity egress
     - 5, 14
   * - ``csr``
     - Reset values, unused addresses, writes to read-only registers, the
       port enables, two refused beats in one cycle (``STRIPE_ERRORS`` = 2),
       the clear command, ``COMMAND`` writes each counted once,
       ``PAGES_SENT`` and free entries in ``STATUS``. Sixteen ``COMMAND``
       writes offer the address and the data up to three cycles apart, in
       either order, while the idle data bus shows the opposite clear bit,
       and ``STRIPE_ERRORS`` is read after each. After an odd number of
       ``COMMAND`` writes a cfg reset alone and then a 12-cycle core reset
       alone must neither repeat nor invent a command, and a read offered
       during the core reset must wait for it to end.
     - Configuration registers, Resets of one domain alone
     - 4, 6, 18
   * - ``readret``
     - Core resets of 3, 9 and 4 cycles and a cfg and a nand reset, with
       the read-return check running throughout. Then the scan clock phase
       below.
     - Read-return pass-through
     - 4
   * - ``readret``, scan clock
     - The functional clocks stop, ``test_mode`` rises with ``scan_en`` low,
       and all three domains are reset and run on ``scan_clk``. The phase
       checks 40 cycles of read return, a read of ``ID``, and one page sent
       with both page flags, which must leave at egress unchanged between a
       ``PARITY_READY`` and a ``PARITY_SENT``. The design is then reset on
       the functional clocks, for at least three ``nand_clk`` cycles.
     - Clocks, resets and test
     -
   * - ``random`` (seeds 1, 2, 3)
     - Up to two stripes open on each port, 2 to 4 pages each, 8 pages a
       port. Offsets sequential, bank-major, reversed or shuffled, random
       gaps, random back-pressure on every output, random fill latency. The
       scheduler runs legal foggy-fine sequences on 8 dies with 15%
       ``FINE_FAIL`` and 5% refused commands. All pages are checked at
       egress and the counters at the end.
     - all of the above
     - 1, 8

Figures
~~~~~~~

``page_cycles`` is taken for each port over its four sustained pages, from
the cycle in which the first beat is accepted to the cycle of the last,
inclusive, divided by four and rounded up. Gaps between pages count. The
figure is the larger of the two ports and is read as ``bench_page_cycles``,
whose goal is at most 1,024.

``stripe_change_cycles`` is taken for each port from the cycle in which the
last beat of the old stripe is accepted to the cycle in which the last beat
of the new stripe's first page is accepted, minus 1,024. The figure is the
larger of the two ports. Both ports change stripe together and the flush
unit sends one page at a time, so the second port waits for two egress pages
and the first for one. The run also prints both ports' figures in
``nand_clk`` cycles, in which the specification states them (about 2,063 and
1,032).

Interpretations
~~~~~~~~~~~~~~~

Where the interface chapter leaves a choice open, the bench takes the
following reading.

- A refused ``FOGGY`` frees no entry, so its record returns no credit.
- The reference model checks a refused ``FOGGY`` for ``FULL`` before
  ``BAD_GROUP``, the reverse of the interface chapter's order. No run
  refuses a ``FOGGY`` for both reasons, so the difference is not seen.
- When ``FINE_PASS`` frees two groups, the first is the group of line n-1.
- Not checked: the group field of a ``RESOLVE`` record and of a record
  refused with ``NO_ENTRY``, and die, line and group of ``BAD_OPCODE``.
- ``fill_tready`` may stay high for one cycle after the last refill beat.
- ``readret_out_data`` is also checked during a core reset, because the
  data registers are not reset.
- Beats are sent only to open stripes. A random run returns to a stripe it
  left only when the flush unit has been idle for 64 cycles, because a
  stripe left for another can still wait behind an egress to be parked, and
  the outcome of a beat for a stripe that is being parked is not specified.
  The parking phases send a beat of the old stripe only before the park has
  begun, or after the spill has ended.
- Which of a port's two open stripes is parked is not predicted from the
  slot numbers. The bench reads it from the spill stream.
- A beat accepted before the park of its stripe is decided belongs to the
  spilled page.

Running
~~~~~~~

Sign-off builds the bench in Verilator with the RTL, the macro models
``tb/models/fakeram_256x128.v`` and ``tb/models/fakeregfile_64x64.v`` and
runs each plusargs entry with ``+period_ns`` added, 1 for releases 1.0 and
1.1 and 0.909 for the 1.1 GHz grade (``signoff/ebro_xpe_1100.toml``, whose
design description is made from the patched copy of revision 1.1 with the
grade's clocks):

.. code-block:: text

   +test=workload      +test=core_reset   +test=readret
   +test=banks         +test=cfg_reset    +test=random +seed=1
   +test=stripes       +test=nand_reset   +test=random +seed=2
   +test=scoreboard    +test=csr          +test=random +seed=3

``tools/sim/run_bench.sh`` runs the same entries in the four-state simulator
(see ``tools/``), at the period in ``PERIOD_NS`` and on another source tree
of the same layout named by ``BENCH_ROOT``. The kit's model of the clock-gate cell drives its output
through nets that only its timing checks drive, and Verilator leaves them
undriven, so ``tb/models/ICGx1_ASAP7_75t_R.v`` holds a behavioural model (a
latch open while ``CLK`` is low, ``GCLK`` = ``CLK`` and the latched
``ENA`` or ``SE``) for runs outside sign-off.

Results
-------

The bench has run every clock at its own period since commit ``12fed1d``,
and its steps reach what they name at any clock ratio since ``bf2e348``.
The results below are those of the bench of ``69c3389``. Every run passes at ``+period_ns=1`` and
at ``+period_ns=0.909``, in Verilator and in the four-state simulator, whose
logs are the same line for line. Counts are those of the 1.0 ns runs, with the 0.909 ns value where it
differs.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures and counts
   * - ``workload``
     - ``page_cycles`` 1024, ``stripe_change_cycles`` 5156 (host 2582,
       relocation 5156), or 2,062 and 1,033 ``nand_clk`` cycles. At 0.909 ns
       5674 (host 5674, relocation 2835), or 2,063 and 1,031.
   * - ``banks``
     - host stalled 2502 cycles, relocation 2608, contested stripe bound
       to the relocation port (the host port at 0.909 ns)
   * - ``stripes``
     - 6 spills, 7 refills, 1 ``FILL_ERROR``, 64 refusals, 13 pages
   * - ``scoreboard``
     - 728 commands, 328 notices
   * - ``core_reset``
     - 100 commands taken, 20 notices, 2 pages
   * - ``cfg_reset``
     - 30 commands, 6 notices, 2 pages
   * - ``nand_reset``
     - 6 ``FLUSH_RESTART``, 10 pages. At 0.909 ns the relocation port held
       its last 64 beats back before the 4-cycle reset, and at 1.0 ns 187
       beats were still to send.
   * - ``csr``
     - 3 commands, no page
   * - ``readret``
     - 856 cycles checked across 3 core resets, then 40 cycles, 1,024
       egress beats and 2 records on ``scan_clk``
   * - ``random`` seed 1
     - 7 stripes, 2 spills, 800 commands, 277 notices
   * - ``random`` seed 2
     - 5 stripes, 3 spills, 800 commands, 262 notices
   * - ``random`` seed 3
     - 5 stripes, 2 spills (1 at 0.909 ns), 800 commands, 272 notices

The twelve runs take 7.7 s together in sign-off at 1.0 ns, 11.4 s with
revision 1.1 at 1.0 ns and 10.8 s with revision 1.1 at 0.909 ns, against the
40 s that the sign-off allows. The
sign-off bench and coverage checks pass at both periods. Coverage reaches
99.5% of lines (838 of 842) and 99.4% of branches (343 of 345). What is left
is the ``default`` arm of the flush step and slot state cases, which no state
reaches. The ``readret`` run toggles ``scan_clk``, so design.json gives
``scan_clk`` a ``period_ns`` of 10, which that run applies. The random run
also passes for seeds 4 to 15 at both periods.

At 1.0 ns the bench of this tree drives the design exactly as the bench of
release 1.1 did in nine of the twelve runs (eight of revision 1.1's, whose
``csr`` run has the search). Each run was traced at every signal of ``dut``
with both benches, and the traces are equal. The ``stripes``,
``core_reset`` and ``nand_reset`` runs changed on purpose (a held refill
request, a busy scheduler at the reset, a stripe waiting in the finish
step), and their figures and counts are those above. ``runs/bench_periods.rst``
records these comparisons.

Coverage of the two periods was also compared line by line for each run. At
0.909 ns no line or branch of a module is lost. A held refill request was
reached only by the timing of ``random`` seed 1 at 1.0 ns and not at
0.909 ns, so the ``stripes`` run now holds one on purpose.

Mutants
~~~~~~~

The first mutant check left eight survivors, each answered by a test. They
are numbered as in the check's list.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - No.
     - Mutant
     - Test
     - Result
   * - 7
     - ``command_clear`` loads ``csr_wdata[0]`` at every ``cfg_clk`` edge,
       whatever the address and the valids
     - ``csr``, random ``csr_wdata`` while ``csr_wvalid`` is low, and the
       16 split ``COMMAND`` writes
     - survives, see below
   * - 14
     - ``scan_clk`` of the nand clock mux stuck at 1
     - ``readret``, scan clock phase
     - caught (no egress)
   * - 20
     - entry 3 of the relocation reorder queue asks for a slot only for a
       stripe that already has one
     - ``stripes``, park and refill
     - caught (no park)
   * - 97
     - eighth release-queue entry dropped when not popped
     - ``scoreboard``, six two-notice commands back to back
     - caught (notice lost)
   * - 98
     - egress restart on a NAND-side reset in every flush step, not only
       in the copy and finish steps
     - ``nand_reset``, resets in the idle, announce, copy, restart and
       finish steps with a stripe waiting
     - survives, see below
   * - 99
     - second status record of a cycle lost when six records stay queued
     - ``stripes``, nearly full status queue
     - caught (refusal record lost)
   * - 100
     - host ingress blind to slot 0
     - ``stripes``, swapped slots
     - caught (beat not refused)
   * - 110
     - status queue puts the second record of a cycle into entry 3
     - ``stripes``, swapped slots
     - caught (records out of order)

Both survivors are equivalent to the RTL under legal inputs, and each has a
property proof on its unit (``make proofs``, about three seconds). Each proof
file also has a cover task that reaches the conditions it talks about, so
neither holds by an empty premise. ``make proofs-bad`` runs each proof on a
copy of its unit with a known fault, from ``tests/cases/``, and requires a
failing trace from reset.

Mutant 98 widens the restart to the idle, announce and restart steps of an
egress job. The restart clears the bank request, the read in flight, the
buffer count and valid flags and the FIFO write valid, and changes the step
only in the copy and finish steps. The proof shows that in the three added
steps no bank request is pending or loaded, no read is in flight and the
buffer count and valid flags stay 0 without the restart, so the widened
restart changes no register. It is a k-induction proof on the flush unit
with every input free, except that a job never has the fourth kind, which
the slot table cannot issue. Twenty-one invariants make it inductive, among
them that in the copy step of a read the request offset equals the sent
offset plus the buffered, in-flight and requested words, and that in a fill
the words taken equal the request offset plus the buffered words. The faulty
copy keeps the buffer count through a restart and fails 13 steps from reset.
The earlier attempt with the equivalence tool (``make mutant-proofs``, see
``tools/``) compared a mutated copy with the RTL and stays undecided after
1,500 s, because it must find the same invariants unaided.

Mutant 7 loads ``command_clear`` from ``csr_wdata[0]`` at every ``cfg_clk``
edge. The core reads the flag only in the cycle of ``command_run``. The proof
shows that in that cycle the last ``cfg_clk`` edge is always the one that
took the ``COMMAND`` write, so the mutant's flag and the RTL's were loaded
from the same data. It runs on the CSR unit with ``cfg_clk`` divided 2:1 from
``core_clk`` and each reset made by a register of its domain, as the reset
synchronizers make it, and holds the core reset for two ``core_clk`` edges
at least, which the shortest reset pulse of the interface chapter gives. The
last condition is needed. With a core reset of one cycle between two
``cfg_clk`` edges, the core clears ``command_seen`` while ``command_toggle``
keeps its value, and a command taken before the reset runs a second time
after the next ``cfg_clk`` edge, where the mutant's flag can differ. The
faulty copy passes ``command_toggle`` through two synchronizer registers in
the core domain, so that the command runs after the next ``cfg_clk`` edge,
and fails 19 steps from reset.

The same proof holds a second property: after a clear, ``STRIPE_ERRORS``
equals the refusals of the clear's own cycle. The bench cannot tell a clear
that drops them from a legal clear one cycle later (see Revision 1.1), so
the unit proof keeps that fault out of the RTL. Its cover task reaches a
clear that meets two refusals, and ``make proofs-bad`` runs it on a copy
whose clear drops them (``tests/cases/csr_clear_drops_refusals.patch``),
which fails one step from the start. The proof runs on 1.0's CSR unit and,
through ``make eco-proofs``, on 1.1's.

The check was run again with the new tests (``--only
lock,design,bench,coverage,mutants``, about seven minutes on four threads).
Mutants 7 and 98 are still its only survivors, and coverage is unchanged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First check
     - Now
   * - all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
   * - control logic
     - 14 of 20
     - 15 of 20
     - 19 of 20

Gate level
~~~~~~~~~~

The sign-off gate-level check ran the twelve runs on the synthesized netlist
and on the placed, scan-stitched netlist, each from three random start states
and from all ones. All 24 items passed in about five minutes, the scan clock
phase included. No bench fault showed. The bench judges no output before 12
cycles of the first reset, and the scan clock phase resets all three domains
before it judges anything.

Scan shift check
----------------

``scripts/scan_shift_check.sh`` writes the netlist of the placed DEF
(``build/flow/place/ebro_xpe.def`` unless another DEF or netlist is given)
with OpenROAD, traces every chain from ``scan_in`` to ``scan_out`` through
buffers and inverters (``scripts/scan_chains.py``), and simulates the netlist
in Verilator with ``test_mode`` and ``scan_en`` high, the functional clocks
stopped and ``scan_clk`` at 10 ns. Cell models are made from the slow-corner
Liberty of the LVT and RVT cells. Every clock gate, whatever its size, uses
the bench's model of ``ICGx1_ASAP7_75t_R``, and the macros use the project's
models. Tap, fill and decap cells are left out. Every chain is fed its own
random pattern for its length plus 200 cycles, and each bit must leave at
``scan_out`` exactly one chain length later, inverted when the chain inverts
an odd number of times (every SDFH inverts, since its only output is QN). The
check fails when a chain does not trace, when a scan flop is on no chain, or
when one bit is wrong.

.. list-table:: Chains of the placed design
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0, 2, 4, 7, 11
     - ``core_clk``
     - 766
   * - 3, 5, 6, 8, 12, 13
     - ``core_clk``
     - 767
   * - 1, 9
     - ``core_clk``
     - 768
   * - 10
     - ``core_clk``
     - 774
   * - 14
     - ``cfg_clk``
     - 43
   * - 15
     - ``nand_clk``
     - 175

The placed DEF and the routed DEF (``build/flow/final/ebro_xpe.def``) give the
same chains. All 10,960 scan flops are on them, and all 16 chains pass on
both. No chain holds an inverter, so a chain inverts when its length is odd.
The 14 ``core_clk`` chains differ by at most 8 flops (1.0%). The whole check
takes about two minutes, nearly all of it the Verilator build.

The check was seen to fail on a copy of the netlist in which ``SE`` of one
flop (``g_bank[0].u_bank.beat_data[100]``) was tied low:

.. code-block:: text

   chain 2: 766 flops, 209 bits checked, 118 wrong, first at cycle 766
   SCAN SHIFT FAIL: 1 of 16 chains

With that flop's ``SI`` tied low instead, the trace stops and the check fails
before simulation (``chain 2: 0 successors after 636 flops``).

Four-state reset check
----------------------

``tools/sim/reset_x_check.sh`` runs ``scripts/reset_x_tb.sv`` in the
four-state simulator, on the RTL and on netlists with the kit's cell models
and timing paths off. With no arguments it checks the RTL and the synthesized
netlist. The harness applies the bench's reset (all three pins low for 18 core
cycles, released mid-cycle). It then sends one whole page with both page flags
on the host port, which must leave at egress, 24 first-page beats on the
relocation port, a ``FOGGY`` and a ``GROUP_CLOSE`` command and a read of
``ID``, and last resets each domain alone. From the edge at which a domain's
registers take their reset (the third after its pin falls) until the end,
every control output below is sampled at each falling edge of its clock and
must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - Domain
     - Control outputs
   * - ``core_clk``
     - ``host_tready``, ``reloc_tready``, ``spill_tvalid``, ``spill_tlast``,
       ``fill_req_valid``, ``fill_tready``, ``release_valid``,
       ``sched_cmd_ready``, ``sched_status_valid``
   * - ``cfg_clk``
     - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``,
       ``csr_rvalid``
   * - ``nand_clk``
     - ``egress_tvalid``, ``egress_tlast``

``scan_out`` is left out, because the chains are stitched in the layout and
carry no function in functional use. ``csr_bresp`` and ``csr_rresp`` are
constant.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - RTL
     - pass, 7,343 samples, none unknown
   * - synthesized netlist (LVT cells simulated with the RVT models of the
       same function)
     - pass, 7,343 samples, none unknown
   * - placed and stitched netlist, as the scan shift check writes it
     - pass, 7,343 samples, none unknown
   * - routed netlist (``build/flow/final/ebro_xpe.v``)
     - pass, 7,343 samples, none unknown
   * - RTL copy with the reset of the release queue's valid flags removed
     - fails with ``release_valid`` unknown from core edge 3,
       ``sched_cmd_ready`` from edge 21 and ``sched_status_valid`` from
       edge 30

Equivalence with the RTL
------------------------

Two proofs show the netlists of the layout equal to the RTL in functional
use, with ``scan_en`` held at 0 and ``scan_out`` left out of both sides.
Registers need not be paired one to one. ``make equivalence`` (in CI) proves
the stitched netlist of the global placement stage. ``make
equivalence-routed`` proves the routed netlist, ``build/flow/final/ebro_xpe.v``,
which the final stage writes after clock trees, repair and trim and before
fill. ``make signoff`` runs it next to the other checks of the project. Only a
proof that ends in ``EQUIVALENT`` passes, so an undecided proof fails. The
tool and its job are described in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Proof time
   * - routed design of the layout before the closure changes
     - equivalent, no cell dropped or guessed (tap cells deleted first)
     - 11 s on four threads, 12 s for the whole target
   * - routed design of the whole runs of commits ``7d36297`` and ``6402505``
     - equivalent, no cell dropped or guessed (tap cells deleted first)
     - 9 s on eight threads
   * - the same layout in the release run of commit ``547b1f2``
     - equivalent, no cell dropped or guessed (tap cells deleted first)
     - 6 s on eight threads
   * - the same with one ``AND2x2`` turned into ``OR2x2``
     - fails, ``csr_arready`` differs
     - 69 s

Spare check
-----------

``scripts/check_spares.py`` judges the spare cells of the placed base of release 1.3 from its DEF and the
kit's LEFs. It counts the spares by kind with their area and cell shares (at most 3% of the standard-cell
area and 2% of the cells), requires every logic input on a tie net of its own cluster and every logic output
open, every spare flop outside the bank channels, between a flop or ``scan_in`` and a flop or ``scan_out``
on a chain, and clocked from the ``core_clk`` mux or its tree, and measures for every functional register
the route to its two nearest clusters. The route is a maze on a 0.25 um grid over the core with every macro
blocking, as M2 to M4 are blocked over the SRAMs, and the second-nearest cluster must lie within 30 um.
``make spares-check-spares-bad`` breaks three copies of the placed DEF (a cluster moved 60 um, a spare flop
cut from its chain, a spare input taken off its tie), and each must fail its rule. A missing file, a short
section or an unknown master fails the check. On the base it passes with a worst route of 28.75 um
(``runs/spares_base.rst``).

Revision 1.1
------------

Revision 1.1 is checked with a patched copy of the bench (``eco/bench.patch``), applied with the RTL change
to a copy of the sources under ``build/eco/src``. The runs are those of 1.0. ``ID`` is expected to read
version 1 wherever the bench reads it. The reference model gives ``STRIPE_ERRORS`` as the number of
refusals held at 0xFFFF, and the ``stripes`` run checks the register against it. The ``csr`` run ends with
the saturation sequence below. Every refusal in it is a real beat that a port sends to the other port's
stripe, and both ports refuse in the same cycle wherever the sequence allows, so the 65,532 refusals of a
fill take 65,553 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected ``STRIPE_ERRORS``
   * - a clear with a refusal on each port in one cycle, offered 0, 1, 2 and more cycles after the
       write starts, until the refusals are kept, then once more a cycle later
     - 0 until the meeting cycle, 2 from it
   * - both ports refuse until the count is 0xFFFE
     - 0xFFFE
   * - one refusal on each port at the same edge
     - 0xFFFF, not 0x0000
   * - refusals on the host port alone, the relocation port alone, both, then 100 pairs
     - 0xFFFF
   * - a clear, with both ports refusing one cycle before the meeting cycle
     - 0
   * - a second fill to 0xFFFE, then two host refusals one after the other
     - 0xFFFF after the first and after the second
   * - a clear at 0xFFFF with a refusal on both ports in the meeting cycle
     - 2, and ``COMMANDS`` counts every clear

The interface chapter allows a command to act up to three cycles after its write response, so the bench
does not assume the cycle in which a clear meets refusals. It searches for it from the counter. Each try
starts at the same ``cfg_clk`` phase, and the first delay at which the clear keeps both refusals is the
meeting cycle (three cycles after the write starts on this RTL, in both simulators). The search fails the
run if a try reads anything but 0 or 2, if the first try already keeps the refusals, or if none does within
12 cycles. ``make bench-cases`` shows both sides. With the command path one cycle deeper
(``tests/cases/csr_command_one_cycle_later.patch``) the search finds the meeting a cycle later and the run
passes, where the bench of release 1.1 failed (``register 010 reads 00000000, expected 00000002``). A
clear that keeps only the host port's refusal of its cycle
(``tests/cases/csr_clear_drops_relocation_refusal.patch``) fails the search (``STRIPE_ERRORS 00000001,
expected 0 or 2``).

The same target runs two more faulty copies of revision 1.1, each of which must fail its run with the
message of the check that it was made for.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Run and message
   * - ``tests/cases/fill_request_one_cycle.patch``
     - the flush unit raises ``fill_req_valid`` for one cycle instead of holding it until ``fill_req_ready``
     - ``stripes``: ``fill_req_valid fell before fill_req_ready rose``
   * - ``tests/cases/new_stripe_waits_for_idle_flush.patch``
     - the slot table gives a free slot to a new stripe only while the flush unit is idle
     - ``nand_reset``: ``the waiting stripe had not landed at the reset``

The ``nand_reset`` check that the next host stripe is still waiting for the slot at the first restart has
no such copy. That stripe still has about 2,040 beats to offer when egress reaches beat 400, about 1,010
core cycles after ``PARITY_READY``, and a port takes at most one beat a cycle, so no single design fault can
empty the queue in time. A copy that frees the slot as soon as egress starts still left 1,055 beats waiting
and failed on the egress page compare instead.

The sign-off's mutant check drew no mutant in the saturation logic. Five faulty copies made by hand were run
on the ``csr`` run. Four fail it: plain wrapping, a compare above 0x10000, saturation at 0xFFFE and a clear
that keeps 0xFFFF. The fifth, a clear that drops both refusals of its own cycle, passes since the search was
added. At the ports it behaves as a correct clear one cycle later, which the interface chapter allows, so a
bench that accepts every legal command latency cannot reject it. The bench of release 1.1 caught it only
because it assumed the latency. The unit proof of the CSR (see Mutants) now fails on it. A second draw of mutants (seed 2) passed exactly at the bars, with 26 of 30
and 14 of 20 caught, and none of its survivors lies in the new logic. That draw was made with the bench of
release 1.1.

The ECO's routed netlist is proved equal to the patched RTL by the sign-off command (``equiv`` and ``rtl``)
and by ``make eco-equivalence-routed``. Two faults of the ECO configuration show that a bad ECO fails:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``tests/cases/eco_saturation_off_by_one.patch``, a compare that lets 0xFFFE + 2 wrap
     - the bench, ``csr`` run: ``register 010 reads 00000000, expected 0000ffff``
   * - ``cone_left_uncopied``, the ECO built from a plan without the cone of ``STRIPE_ERRORS`` bit 15
     - the equivalence: ``u_csr.stripe_errors[15]`` differs from the synthesized netlist

``make eco-bad-cone`` runs the project's routed equivalence on the second fault's netlist. The rule fails on
it, but undecided after about 640 s and not with a trace.

Revision 1.2
------------

Revision 1.2 is checked with a second patch of the bench (``eco/bench_1_2.patch``), applied after the
patches of 1.1 to a copy of the sources under ``build/rev12/src``. Its design description runs the clocks of
the 1.1 GHz grade, and its configuration is ``signoff/ebro_xpe_metal_eco.toml``. ``ID`` is expected to read
version 2 wherever the bench reads it, so every run fails at its first read on the RTL of 1.1. The
reference model gives ``COMMANDS`` as the number of commands since the core reset, held at 0xFFFF.

The ``csr`` run ends with the sequence below, after the saturation sequence of 1.1. ``COMMANDS`` can only be
moved by ``COMMAND`` writes, and the bench does not reach inside the design, so the count is filled with real
writes. They go back to back, with both valids and ``csr_bready`` held high, and the port then takes one
write every third ``cfg_clk`` cycle, the fastest that it allows. Back to back therefore means consecutive
command slots, six core cycles apart, not adjacent core cycles. The fill of 65,507 commands took 393,043
core cycles. The ``csr`` run now covers 487 us and takes 5 to 6 s in the sign-off's Verilator build (the
twelve runs 9 to 10 s together), and its watchdog limit was raised from 240,000 to 700,000 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected ``COMMANDS``
   * - 40 commands back to back, with a core reset of six cycles after the twelfth response and the
       valids held high across it, so that the first write after the reset is offered in its first cycle
     - the number of writes answered after the reset (27), the earlier ones being cleared. The first write
       after the reset is taken 4 core cycles after ``core_rst_n`` rises, at the first edge at which the
       port is ready
   * - commands back to back until the count is 0xFFFE
     - 0xFFFE
   * - three commands back to back
     - 0xFFFF, not 0x0001
   * - one command, a clear, then 100 commands back to back
     - 0xFFFF, with ``STRIPE_ERRORS`` cleared by the clear
   * - a configuration reset alone
     - 0xFFFF
   * - a core reset, then one command
     - 0, then 1

A hold term one count off (``tests/cases/rev12_commands_wraps.patch``), with which 0xFFFF + 1 wraps to 0,
is a fault of the configuration that must fail the bench. ``make rev12-bench-case`` runs it on the ``csr``
run, which fails with ``register 00c reads 00000001, expected 0000ffff``.

The ``csr`` run of revision 1.2 also offers a second ``CONTROL`` write while the response to the first
waits with ``csr_bready`` low. The write must stay untaken until that response is accepted, both responses
must arrive in order, and both writes must take effect. It costs 44 core cycles. A copy with mutant 104 of
the seed-2 draw made by hand (``~csr_bvalid`` in ``u_csr.write_ready`` replaced by 1) fails it with
``CONTROL write taken while the previous write response waited``.

In the same way it offers a ``CONTROL`` read while the response to an ``ID`` read waits with ``csr_rready``
low. The read must stay untaken and ``csr_rdata`` unchanged until the response is accepted, and both
responses must arrive in order with their values, at a cost of 22 core cycles. A copy with ``~csr_rvalid``
in the read ready replaced by 1 fails it with ``CONTROL read taken while the previous read response
waited``.

Neither draw of the sign-off's mutant check put a mutant in the hold logic of ``COMMANDS`` or in the
``ID`` value. The default draw caught 29 of 30 and 19 of 20, and its two survivors are mutants 7 and 98
(see Mutants). A second draw (seed 2) passed exactly at the bars, with 26 of 30 and 14 of 20 caught, and
none of its survivors lies in the changed logic either. Six faulty copies were therefore made by hand and run
on the ``csr`` run, and every one fails it.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing check
   * - the counter of 1.1, which wraps
     - ``register 00c reads 00000001, expected 0000ffff``
   * - the hold term on bits 15:1, which holds at 0xFFFE
     - ``register 00c reads 0000fffe, expected 0000ffff``
   * - the hold term on bits 14:0, which holds at 0x7FFF
     - ``register 00c reads 00007fff, expected 0000fffe``
   * - a clear that also zeroes ``COMMANDS``
     - ``register 00c reads 00000000, expected 00000001``
   * - a command at 0xFFFF that sets the count to 0
     - ``register 00c reads 00000001, expected 0000ffff``
   * - ``ID`` left at version 1
     - ``ID reads 58450140``

Revision 1.2 has no layout of its own in the build, since revision 1.3's layout holds its change.

Revision 1.3
------------

Revision 1.3 is checked with a third patch of the bench (``eco/bench_1_3.patch``), applied after those of
1.1 and 1.2 to a copy under ``build/rev13/src``, at the clocks of the 1.1 GHz grade. Its configuration is
``signoff/ebro_xpe_rev13.toml``. The patch adds four parks cases, which end the ``stripes`` run after a
core reset (the sign-off takes twelve runs at most) and which ``+test=parks`` runs alone, ``+case=N`` one
of them. In each case every stripe that the case completes must reach egress within 30,000 cycles, with its
page equal to the model's, and ``STATUS`` must then show both slots free. On a miss the bench reports each
missing stripe, resets the core and goes on with the next case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Revision 1.2
   * - last page
     - The relocation port opens stripe a and the host port stripe b. The relocation port then sends stripe
       c's first page back to back in bank-major order, which parks a, then six middle-page beats of a,
       then c's last page in random order, one beat every second cycle with an 8-cycle pause after 28
       beats, and the rest of a. b's last page goes with c's first page, so that b's egress ends during
       c's last page, and a new host stripe waits for a slot.
     - c is parked at the pause, refilled, and its landed count stops at 996 (``stripe 274 never reached
       egress``)
   * - first page
     - Stripe a opens, one-page stripe b goes to egress and one-page stripe c parks a, with
       ``spill_tready`` held low after 1,020 beats of a's spill. Two middle-page beats of a and then
       one-page stripe d are queued, the spill is released, and a completes.
     - d takes the slot freed by a's spill, is parked in the next cycle with one beat landed, and its
       count stops at 1,023
   * - first page with a pause
     - As the first-page case, with a 40-cycle pause after 64 beats of d.
     - as the first-page case
   * - second slot
     - The host opens stripe a in slot 0 and the relocation port stripe b in slot 1. The relocation port
       then sends c's first page, b's last page and c's last page, and the host a's last page. c parks b
       and b's refill parks c, both in slot 1, and the case expects 2 spills and 2 refills.
     - passes (it answers a mutant that keeps slot 1 of one bank busy, so that slot 1 is never parked)

Within the ``stripes`` run at 0.909 ns, revision 1.2 fails the first three cases and revision 1.3 sends
every stripe of the four by cycle 139,056. A park of revision 1.2's kind for
the last page (``tests/cases/park_cuts_last_page.patch``) is a fault of the configuration that must fail the
bench. ``make rev13-bench-case`` runs it on the parks run, which fails with ``last page: stripe 274 never
reached egress``. The twelve runs pass on revision 1.3, with ``stripe_change_cycles`` 5,671 against 5,674
for 1.2. ``runs/park_cuts.rst`` has the copies of the mend that were tried.

Not covered
-----------

- The bench runs the design on ``scan_clk`` only in functional use. Shift
  is covered by the scan shift check alone, which does not capture.
- No run tests two core events other than refusals in one cycle (a spill
  and a refill ending together, for example).
- A ``COMMAND`` write dropped by a reset before the core carries it out is
  not timed on purpose. The runs only show that no command is repeated or
  invented.
- Spill and fill back-pressure and random ``egress_tready`` appear only in
  the random runs, and nand resets only in ``nand_reset`` and ``readret``.
- A port whose two stripes never complete, so that the other port waits for
  a slot without end, is not tried.
- The four-state check sends one page to egress but reaches neither the
  spill nor the fill path.
- Mutants 7 and 98 survive the bench. Both are proved equivalent on their
  unit under the assumptions given under Mutants, not on the whole design.
- The equivalence proofs hold ``scan_en`` at 0. Scan mode is covered only by
  the scan shift check.
- The ``nand_reset`` check that the next host stripe is still waiting at
  the first restart has never been seen to fail (see Revision 1.1).
- In revision 1.1 the saturation logic had no mutant of its own, and a
  clear that drops both refusals of its own cycle passes the bench, because
  it looks at the ports like a legal clear one cycle later (see Revision
  1.1). Only the unit proof of the CSR rejects it.
- In the second draw of mutants on revision 1.2 (seed 2), mutant 104
  (``~csr_bvalid`` stuck at 1 in ``u_csr.write_ready``) survived, because
  no run offered a new write while a write response waited with
  ``csr_bready`` low. The ``csr`` run of revision 1.2 now does (see
  Revision 1.2), and a copy with the mutant made by hand fails it. A
  seed-2 draw on that bench left ``~csr_rvalid`` stuck at 1 in the read
  ready, the read-side twin, and the ``csr`` run now also offers a read
  while a read response waits. The seed-2 draw on the final bench passed
  (27 of 30, 15 of 20) with eight survivors that no test answers yet, in
  the release unit, the ``cfg_clk`` mux's test mode, the scoreboard, the
  slot table and the ingress units.
- The spare check judges the placed base only. dont_touch on the spares is
  set in the database, which a DEF does not carry, and is seen only in the
  flow's log.
- The first-page term of revision 1.3's park test has no case that fails
  without it. With a freed slot taken one cycle later, no legal input was
  found that parks a stripe inside its first page, and the reasoning in
  ``runs/park_cuts.rst`` says that none can, but that is not a proof, and
  mutants of the first-page count survive.
- The reference model checks a refused ``FOGGY`` for ``FULL`` before
  ``BAD_GROUP``, unlike the design.
- The floorplan check's chain rule follows buffers and inverter pairs but
  not the odd inverter chains that repair leaves on routed layouts, so it
  is run on placed designs only. Scan shift covers the routed chains.
