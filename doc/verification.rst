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
busy after a fixed number of cycles and prints where it stopped.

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
     - AXI4-Lite master on ``cfg_clk``
     - register values and responses

The reference model holds the parity page of every stripe that has beats
(a first-page beat writes its row, any other beat folds into it by XOR) and a
scoreboard model that carries out each command in order and gives its
expected ``CMD_DONE`` record, the mask of the fields it checks and its
release notices. A beat is folded into the model when the port accepts it,
unless the run sent it to be refused. Random data and choices come from a
xorshift generator in the package, one for each process, so that every
simulator produces the same stimulus and the same log.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` has the period given by ``+period_ns``. ``cfg_clk`` toggles at
every rising ``core_clk`` edge, which gives twice the period with rising edges
aligned to every second ``core_clk`` edge. ``nand_clk`` has 2.5 times the
period and starts 0.37 periods late, so its edges never meet those of
``core_clk``. ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are
held at 0.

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
- Every spilled page equals the model page of its stripe.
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
findings are numbered as in the design review table.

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
     - 8
   * - ``stripes``
     - Both ports refuse a beat for the stripe open on the other port in one
       cycle (code 1). The relocation stripe completes behind queued beats,
       is held in egress, and refuses a beat of its own (code 2). With both
       slots open, a new host stripe parks the open one, and returning to it
       parks the new one and refills the old one with ``fill_tlast`` also on
       beat 300 (one ``FILL_ERROR``). Expects 2 spills, 2 refills, 4 pages
       sent and 3 stripe errors in the counters.
     - Stripes and slots, Spill and fill streams
     - 8
   * - ``scoreboard``
     - ``WORD_LINES`` is read from ``ID``. Every die (``WORD_LINES`` / 2, at
       most 32) programs lines 0 to 7 in step at full depth, line 7 last in
       its block and line *n* in group *n* mod 4, so neighbours are in
       different groups. A ``FOGGY`` without a credit is refused.
       ``FINE_FAIL`` of die 0 line 0 has no held line. ``FINE_FAIL`` of line
       3 on dies 1 and 2 holds line 2, which ``RESOLVE`` releases on die 1
       and drops on die 2. Groups are closed and freed. Then
       ``release_ready`` and ``sched_status_ready`` are held low until
       ``sched_cmd_ready`` falls, and every refusal code is produced.
     - Scheduler command and status, Release notices
     - 1, 2, 3
   * - ``core_reset``
     - A 3-cycle core reset while a page is in egress (after 300 beats), with
       both ports and the scheduler busy, and a 6-cycle one while both ports
       stream. New pages, commands and a CSR read are offered during the
       reset, so they are taken in the first cycle that allows it.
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
       that stripe with nothing waiting. Each gives one ``FLUSH_RESTART``,
       the page is sent again from offset 0 and must match. Relocation
       traffic must go on during the reset.
     - Resets of one domain alone, Parity egress
     - 5
   * - ``csr``
     - Reset values, unused addresses, writes to read-only registers, the
       port enables, two refused beats in one cycle (``STRIPE_ERRORS`` = 2),
       the clear command, ``COMMAND`` writes each counted once,
       ``PAGES_SENT`` and free entries in ``STATUS``. After an odd number of
       ``COMMAND`` writes a cfg reset alone and then a 12-cycle core reset
       alone must neither repeat nor invent a command, and a read offered
       during the core reset must wait for it to end.
     - Configuration registers, Resets of one domain alone
     - 4, 6
   * - ``readret``
     - Core resets of 3, 9 and 4 cycles and a cfg and a nand reset, with
       the read-return check running throughout.
     - Read-return pass-through
     - 4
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
(about 2 x 2,560 cycles) and the first for one.

Interpretations
~~~~~~~~~~~~~~~

Where the interface chapter leaves a choice open, the bench takes the
following reading.

- A refused ``FOGGY`` frees no entry, so its record returns no credit.
- Of a ``FOGGY`` refused for more than one reason, ``DUPLICATE`` comes
  before ``FULL`` and ``FULL`` before ``BAD_GROUP``. No run combines them.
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

Running
~~~~~~~

Sign-off builds the bench in Verilator with the RTL, the macro models
``tb/models/fakeram_256x128.v`` and ``tb/models/fakeregfile_64x64.v`` and
runs each plusargs entry with ``+period_ns=1`` added:

.. code-block:: text

   +test=workload      +test=core_reset   +test=readret
   +test=banks         +test=cfg_reset    +test=random +seed=1
   +test=stripes       +test=nand_reset   +test=random +seed=2
   +test=scoreboard    +test=csr          +test=random +seed=3

``tools/sim/run_bench.sh`` runs the same entries in the four-state simulator
(see ``tools/``). The kit's model of the clock-gate cell drives its output
through nets that only its timing checks drive, and Verilator leaves them
undriven, so ``tb/models/ICGx1_ASAP7_75t_R.v`` holds a behavioural model (a
latch open while ``CLK`` is low, ``GCLK`` = ``CLK`` and the latched
``ENA`` or ``SE``) for runs outside sign-off.

Results
-------

Run on the RTL as it stood at its first complete landing, with
``+period_ns=1``. Times are wall-clock seconds of the simulation alone, one
run after another.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Seconds
     - Four-state
     - Figures and counts
   * - ``workload``
     - pass
     - 0.20
     - fail (assertion)
     - ``page_cycles`` 1024, ``stripe_change_cycles`` 5156 (host 2582,
       relocation 5156)
   * - ``banks``
     - pass
     - 0.28
     - fail (assertion)
     - host stalled 2502 cycles, relocation 2608
   * - ``stripes``
     - pass
     - 0.30
     - fail (assertion)
     - 2 spills, 2 refills, 1 ``FILL_ERROR``, 3 refusals
   * - ``scoreboard``
     - pass
     - 0.02
     - fail (assertion)
     - 564 commands, 262 notices
   * - ``core_reset``
     - pass
     - 0.21
     - fail (assertion)
     -
   * - ``cfg_reset``
     - pass
     - 0.07
     - fail (assertion)
     -
   * - ``nand_reset``
     - pass
     - 0.16
     - fail (assertion)
     - 2 ``FLUSH_RESTART``
   * - ``csr``
     - pass
     - 0.07
     - fail (assertion)
     -
   * - ``readret``
     - pass
     - 0.02
     - fail (assertion)
     - 856 cycles checked across 3 core resets
   * - ``random`` seed 1
     - pass
     - 0.51
     - fail (assertion)
     - 7 stripes, 2 spills, 800 commands, 277 notices
   * - ``random`` seed 2
     - pass
     - 0.38
     - fail (assertion)
     - 5 stripes, 3 spills, 800 commands, 262 notices
   * - ``random`` seed 3
     - pass
     - 0.45
     - fail (assertion)
     - 5 stripes, 2 spills, 800 commands, 272 notices

All twelve Verilator runs take 2.7 s together. In the four-state simulator
every run prints the same log as in Verilator, ends with ``BENCH PASS`` and
exits 1, because the scoreboard's concurrent assertions (``disable iff
(rst)``) are evaluated at the first ``core_clk`` edge, while ``rst`` is still
unknown. With assertions left out all twelve pass there too. Every run also
passed in Verilator from two random start states (``--x-initial unique``,
assertions left out for the same reason), and the random run passed for
seeds 4 to 15.

Eight hand-made faults in a copy of the RTL were tried, one at a time. Seven
were caught by at least one run: no same-row forwarding, the two refusal codes
swapped, the wrong line in a held release notice, no ``FLUSH_RESTART``,
``egress_tlast`` one beat early, no alternation between conflicting ports and
a reset synchronizer one stage short. Acting on a ``COMMAND`` write one core
cycle before the cfg edge was not caught, as it changes no port behaviour in
a zero-delay simulation.

Not covered
~~~~~~~~~~~

- Scan shift, ``test_mode`` and ``scan_clk`` are not exercised.
- No run tests two core events other than refusals in one cycle (a spill
  and a refill ending together, for example).
- A ``COMMAND`` write dropped by a reset before the core carries it out is
  not timed on purpose. The runs only show that no command is repeated or
  invented.
- Spill and fill back-pressure and random ``egress_tready`` appear only in
  the random runs, and nand resets only in ``nand_reset`` and ``readret``.
- Gate-level runs are left to sign-off.
