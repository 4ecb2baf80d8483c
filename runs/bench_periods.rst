Bench at each clock's own period
================================

The 1.1 GHz grade is judged by the bench of revision 1.1, so the bench has to run ``core_clk`` at 0.909 ns
while ``nand_clk`` stays at 2.5 ns and ``scan_clk`` at 10 ns. It derived both from ``+period_ns`` before
(2.5 and 10 core periods), which at 0.909 ns would have run ``nand_clk`` at 2.27 ns. A few waits also
counted core periods for work paced by ``nand_clk`` or ``scan_clk``, and some steps reached the state that
their phase names only at the 1.0 GHz ratio. No RTL, constraint or layout input changed, so releases 1.0 and
1.1 and their figures stand as released.

Changes
-------

- ``nand_clk`` and ``scan_clk`` run at their own periods (``+nand_period_ns``, ``+scan_period_ns``, 2.5 and
  10 ns by default) with their old phases. The time step is 1 fs, which keeps 0.909 ns exact and keeps
  ``nand_clk`` edges off ``core_clk`` edges.
- The egress window after a core reset, the hand-over to and from ``scan_clk`` and the watchdog count the
  clock that paces them. A core reset is lengthened where it would not outlast a ``nand_clk`` period.
- ``stripes`` holds a refill request for 8 cycles. At 1.0 ns only ``random`` seed 1 reached that branch of
  the flush unit, and at 0.909 ns no run did.
- ``nand_reset``: the relocation port holds its last 64 beats back if egress is slow, so that its stripe is
  still open at the restart that expects nothing waiting. Steps that need a full status queue send commands
  until one stalls and fail if none is stalled at the reset. The reset in the finish step now has a stripe
  waiting, and ``PAGES_SENT`` reads 10.
- ``core_reset``: the 6-cycle reset comes 10 cycles after 40 scheduler commands are queued, so the scheduler
  is busy as the step says. Before, the commands were done 350 cycles ahead of the reset.
- Revision 1.1's ``csr`` run searches for the cycle in which a clear meets refusals, instead of using an
  offset measured on the RTL.

A reading of the bench for ratio and depth assumptions found the relocation stripe of "restart with nothing
waiting" already landed at 0.909 ns, the status queue's depth taken from the RTL, only two ``nand_clk``
cycles of reset after the ``scan_clk`` run at 0.909 ns, and the two steps whose names the run did not meet
at any ratio. Each is fixed above. Checks in the bench's own copy showed 187 relocation beats left at the
restart at 1.0 ns and the hold taking effect at 582 egress beats at 0.909 ns.

The new checks were each seen to fail once, on a copy of the bench with the step they guard undone, at
0.909 ns:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Failure
   * - relocation hold removed
     - ``nand_reset``
     - ``the relocation stripe had landed before the reset``
   * - second batch of scheduler commands removed
     - ``core_reset``
     - ``scheduler idle at the reset``
   * - ``sched_status_ready`` left high in the full-queue step
     - ``nand_reset``
     - ``status queue not full at the reset``

The search for the clear's meeting cycle fails on ``tests/cases/csr_clear_drops_relocation_refusal.patch``
(``make bench-cases``). The check that the next host stripe still waits at the first restart, the one
that the stripe waiting in the finish step has landed and the one that the refill request stays up while
held were not seen to fail.

Sign-off runs
-------------

Three runs of commit ``69c3389``, whose bench is the one of this record, from a tree with the layouts of
release 1.1:

.. code-block:: text

   signoff run signoff/ebro_xpe.toml -j 5 --only lock,design,bench,coverage,mutants,gatesim
   PASS  bench        18 of 18 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 778 s
   figures: bench_page_cycles=1024 bench_stripe_change_cycles=5156
   SIGNOFF PARTIAL ebro_xpe (not signed off): 6 passed; not run: size, equiv, ...

   signoff run signoff/ebro_xpe_eco.toml -j 5 --only lock,design,bench,coverage,mutants,gatesim
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 889 s
   figures: bench_page_cycles=1024 bench_stripe_change_cycles=5156
   SIGNOFF PARTIAL ebro_xpe_eco (not signed off): 6 passed; not run: size, equiv, ...

   signoff run signoff/ebro_xpe_1100.toml -j 4 --only lock,design,bench,coverage,mutants
   bench clock/core_clk pass period_ns is 0.909; the runs applied 0.909 ns
   bench clock/cfg_clk pass period_ns is 1.818; the runs applied 1.818 ns
   bench clock/nand_clk pass period_ns is 2.5; the runs applied 2.5 ns
   bench clock/scan_clk pass period_ns is 10.0; the runs applied 10.0 ns
   figures: bench_page_cycles=1024 bench_stripe_change_cycles=5674
   SIGNOFF PARTIAL ebro_xpe_1100 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, release run
     - 1.0, this bench
     - 1.1, release run
     - 1.1, this bench
     - 1.1 GHz grade
   * - ``bench_page_cycles``
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - 1,024
   * - ``bench_stripe_change_cycles``
     - 5,156
     - 5,156
     - 5,156
     - 5,156
     - 5,674 (2,063 ``nand_clk`` cycles)
   * - Lines, branches covered
     - 838 of 842, 343 of 345
     - 838 of 842, 343 of 345
     - 838 of 842, 345 of 347
     - 838 of 842, 345 of 347
     - 838 of 842, 345 of 347
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Twelve runs together
     - 7.4 s
     - 7.7 s
     - 8.9 s
     - 11.4 s
     - 10.8 s

The release columns are those of the release run of ``bf6d5b4``, whose bench figures equal
``runs/signoff.csv``. The same mutants 7 and 98 survive in all three. Gate-level runs were made for 1.0 and
1.1 only, since the grade has no netlist yet.

At 1.0 ns
---------

Each run of the bench of release 1.1 and of commit ``bf2e348`` was traced at every signal of ``dut``
(Verilator, ``$dumpvars`` from a bound module outside the repository) and the traces compared after scaling
the time step. Of the 1.0 runs, ``workload``, ``banks``, ``scoreboard``, ``cfg_reset``, ``csr``, ``readret``
and the three random runs are equal, about 83 million value changes in all. Of revision 1.1's, the same runs
but ``csr`` are equal. ``stripes``, ``core_reset``, ``nand_reset`` and 1.1's ``csr`` differ by the steps
listed above. The printed lines of the equal runs are the same apart from the new line with the stripe
change in ``nand_clk`` cycles. Commit ``69c3389`` only adds two checks to ``nand_reset``, and every run
prints the same lines as with ``bf2e348``.

At other clock ratios
---------------------

Both benches were run at ``core_clk`` periods of 0.8 to 1.25 ns against ``nand_clk`` periods of 2.3, 2.5
and 2.7 ns. An earlier state of the bench failed one run, ``core_reset`` at 0.8 ns against 2.5 ns, with
``egress_tvalid did not fall after a core reset``. A 3-cycle core reset of 2.4 ns can fall between two
``nand_clk`` edges, and the NAND side of the egress FIFO then never sees it. The interface chapter now
states that a core reset must outlast a ``nand_clk`` period (2.73 ns against 2.5 ns at 1.1 GHz), and the
bench lengthens a shorter pulse. With the bench of ``69c3389`` every run of both benches passes at every
point of the grid (24 points, 576 runs).

Coverage of each run was compared line by line between 1.0 and 0.909 ns. No line or branch of a module is
lost at 0.909 ns. One branch of the reorder queue is reached on the relocation port's instance instead of
the host port's, because the contested stripe goes to the other port.

Both simulators
---------------

``tools/sim/run_bench.sh`` passes all twelve runs in the four-state simulator at ``PERIOD_NS=1`` and at
``PERIOD_NS=0.909`` with the bench of ``69c3389``, and its logs equal Verilator's line for line at both. An earlier state of the search
for the clear's meeting cycle queued its refusals at a falling ``cfg_clk`` edge, which is a rising
``core_clk`` edge, and the two simulators found different cycles (3 and 4). The refusals are now queued at
a falling ``core_clk`` edge, and both find 3.

Open
----

- A clear that drops both refusals of its own cycle passes the ``csr`` run, because at the ports it behaves
  as a legal clear one cycle later. The bench of release 1.1 caught it by assuming the latency. The command
  proof of the CSR unit now holds a clear to the refusals of its cycle and fails on that copy
  (``make proofs-bad``), but that proof is not part of the locked bench.
- The status queue is filled with twelve commands as before, and more are sent only where a deeper queue
  would take them all. The steps that rely on a full queue now check it, but the queue's depth is still
  not given in the interface chapter.
- The comparison at 1.0 ns rests on traces of signals at ``dut`` and below as Verilator dumps them, and on
  the printed lines. It was not repeated in the four-state simulator.
- The grid of clock ratios and the trace comparison were run from a folder outside the repository and are
  not part of ``make``.
