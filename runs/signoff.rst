Sign-off of the routed block
============================

The routed block was judged by the sign-off command with a private copy of the project's configuration,
whose ``files.def`` names ``build/flow/final/ebro_xpe.def`` in place of the placed DEF. The GDS and the
synthesized netlist are the configuration's own.

First timing run
----------------

``--only slack,electrical,clocks`` on the first routed design failed three ways::

    fail hold/shift/SS: -0.039297 ns (at least 0), scan_in[14] to u_csr.csr_rdata[30]$_DFFE_PP_/SI; 12 of 23210
         endpoints miss, by 0.27 ns in all
    fail slew/func/SS: 32 pins over; worst g_bank[2].u_bank.beat_data[98]$_DFF_P_/SE 0.41 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_clk, core_clk, nand_clk, scan_clk

Hold in shift mode had never been repaired, since the layout stages read the functional constraints
alone. In shift every clock is ``scan_clk``, so the synchronizer paths of the egress FIFO become timed paths
of one clock, and the scan inputs reach the first ``SI`` pins with no delay. The route stage now times
both modes at both corners, and its repair on global routes took the worst hold, -38.2 ps in shift
mode, to +10.1 ps.
The ``scan_en`` tree had been repaired against estimated wires with no margin, and the extracted wires
slowed its longest nets past the limit, so repair on global routes now keeps 25% of every slew and load
limit in hand. The clock ports had lost their only buffers when the tree stage removed the buffers of the
port nets, and each clock port now has one.

.. list-table::
   :header-rows: 1

   * - Item
     - First routed design
     - After the fixes
   * - Hold in shift mode at SS, TT and FF
     - -39.3, -32.4 and -36.4 ps
     - +36.2, +19.6 and +8.7 ps
   * - Slew at SS, both modes
     - 32 pins over, worst 0.41 ns
     - none over
   * - Clock ports without a buffer
     - 4
     - 0

Whole run
---------

The whole run took the routed design after the fixes, in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +24.8
     - +36.2
   * - func
     - TT
     - +178.2
     - +19.6
   * - func
     - FF
     - +260.2
     - +8.7
   * - shift
     - SS
     - +811.2
     - +36.2
   * - shift
     - TT
     - +876.8
     - +19.6
   * - shift
     - FF
     - +910.8
     - +8.7

The worst setup path at SS runs from ``sched_status_ready`` to ``u_sched_if.queue_record[324]``, a port
path on its 450 ps budget. The worst hold path at FF is a scan hop from
``g_port[1].u_queue.g_entry[0].data[92]`` to ``g_port[0].u_ingress.beat_data[10]/SI``.

Every check that judged the layout passed. The run ended ``SIGNOFF FAIL`` on three other causes::

    ERROR sdc          0 of 1 items passed, 3926 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    OPEN  clocks       0 of 1 items passed, 3926 s
    ERROR constrained  0 of 1 items passed, 3926 s
    ERROR exceptions   0 of 1 items passed, 3926 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ebro_xpe: run once with --record, and commit it
    SIGNOFF FAIL ebro_xpe (not signed off): 16 passed; failed: routing, antenna, power, ir, drc, lvs,
        parasitics, slack, electrical, sdc, constrained, exceptions, record; open: clocks

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - every item passes, and routing, antenna, power and ir fail only on their pending rows
   * - decks
     - drc, lvs
     - every item passes with no DRC marker beside the 46,275 of stock rules, and both fail only on their
       pending rows
   * - timing
     - corners, parasitics, slack, electrical
     - every item passes, and parasitics, slack and electrical fail only on their pending rows
   * - timing
     - sdc, constrained, exceptions, clocks
     - not judged: the constraint audit at SS ran past its 60 minutes
   * - logic and function
     - size, structure, crossings, equiv, rtl, design, bench, coverage, mutants, gatesim
     - pass
   * - project
     - lock, goals
     - pass, but record has no row yet

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_page_cycles`` (goal at most 1,024)
     - 1,024
   * - ``bench_stripe_change_cycles``
     - 5,156
   * - Placed cells, synthesized cells
     - 50,311 and 38,320
   * - Utilization of the core
     - 57.8%
   * - Power at TT, of it the macros
     - 72.1 mW, 56.7 mW
   * - Worst IR drop
     - 16.1 mV (2.30%)
   * - Wire, vias
     - 616,586 um, 542,992
   * - Router violations, DRC violations
     - 0 and 0

What was not judged
-------------------

The constraint audit at SS, which the checks sdc, constrained, exceptions and clocks share, passes the
1,455 timed ports twice at about 25 ports a minute in each mode, so it needs about two hours on the routed
block. A second run of those four checks with ``patience = 6`` in the private configuration was stopped
after 17 minutes and 401 ports, since it could not end within the session. The constraints themselves are
those that the early run judged on the placed block.

The substance of the clocks check was measured by the project's own means instead, on extracted wires. At
SS the ``core_clk`` registers lie within 16 ps of their mean, the ``cfg_clk`` registers within 0.6 ps and the
``nand_clk`` registers within 5.8 ps, against 30 ps or 5% of the period, and the slowest clock pin edge is
46 ps at SS, against 60 ps at TT. This is no sign-off verdict.

Second run of the audit checks
------------------------------

The four checks ran again on the same routed block with ``patience = 10`` in the project's configuration,
as ``--only clocks,sdc,constrained,exceptions``. The audit took 98 minutes and all four passed; each
failed only on its pending row, which the run showed to be empty::

    FAIL  clocks       16 of 17 items passed, 5862 s
            fail pending/*: nothing fails under the pending row ebro_xpe:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 5862 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, nand_rst_n
    FAIL  exceptions   3 of 4 items passed, 5862 s
    FAIL  sdc          23 of 24 items passed, 5864 s
    figures: timed_endpoints=47844 exceptions=16 excepted_endpoints=112 max_delays_ns=3

Its clock figures are a mean ``core_clk`` latency of 303.7 ps at SS, a port skew of 64.2 ps and a clock
slew of 36.3 ps. The rows were removed from ``signoff/pending``. Every check has now passed on this block,
but in two runs; one whole run that ends in SIGNOFF PASS has not been made.

Whole runs of the closure
-------------------------

The layout was changed three ways before the whole run: the outline was frozen at its RTL-freeze figures,
the register files got their own grid (``runs/ir_grid.rst``), and the skew schedule is landed by sizing its
leaf drivers (``runs/schedule_margin.rst``). It was built from an empty folder in a clean checkout, stage by
stage identical to the working build, and ``make signoff`` was run there. The checkout was built again from
an empty folder at commit ``b8ed8ae``, after the slew fix, and later commits changed no input of the layout,
so the second and third runs found every stage up to date.

The first whole run, from commit ``5e23520`` with the release bars, failed the electrical check on long
scan-enable branches and was stopped before its constraint audit. ``runs/slew_eco.rst`` gives the cause and
the fix in the routed trim.

The second whole run, from commit ``7d36297`` with the release bars (``make signoff
SIGNOFF_FLAGS=--release``, 88 minutes for the command), passed every check but one. The audit of the
constraints took 83 minutes in each mode at SS, within the time-out that ``patience = 10`` gives, and its
four checks passed in the same run as the rest. The record check failed because ``runs/signoff.csv`` had
been written by a run of the placement, routing, power, IR and slack checks alone, which leaves out the
figures of the bench, the goals and the audit::

    PASS  clocks       16 of 16 items passed, 5008 s
    PASS  constrained  19 of 19 items passed, 5008 s
    PASS  exceptions   3 of 3 items passed, 5008 s
    PASS  sdc          23 of 23 items passed, 5009 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       9 of 10 items passed, 0 s
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): bench_page_cycles,
            bench_stripe_change_cycles, die_aspect, excepted_endpoints, exceptions and 3 more
    SIGNOFF FAIL ebro_xpe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
        rebuilt, levels, faults

Every figure that it did compare lay on the recorded value, so the layout was the one recorded. The
project's own checks that ``make signoff`` runs after the command all passed: floorplan, clocks after the
tree and after routing, hold buffers, SLVT share, the scan shift through all 16 chains (974 cycles, no
wrong bit), the four-state reset check on the RTL, the synthesized and the routed netlist, and the
equivalence of the routed netlist with the RTL (proved in 9 s).

The command refuses ``--record`` together with ``--release``, since a release compares its figures with the
record. The third whole run, from commit ``6402505``, is therefore ``make signoff SIGNOFF_FLAGS=--record``,
which writes every figure.

It ended in ``SIGNOFF PASS``, with every figure equal to the second run's (the RTL simulation time aside),
and the project's own checks passed again after it::

    PASS  clocks       16 of 16 items passed, 4594 s
    PASS  constrained  19 of 19 items passed, 4594 s
    PASS  exceptions   3 of 3 items passed, 4594 s
    PASS  sdc          23 of 23 items passed, 4595 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ebro_xpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is signed off on this run. A run with the release bars, which compares every figure with this
record, followed as the release run below. The tables below hold the figures of the second and third runs, which
the release run repeated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +17.6
     - +34.3
   * - func
     - TT
     - +175.0
     - +17.5
   * - func
     - FF
     - +257.6
     - +8.2
   * - shift
     - SS
     - +748.6
     - +34.3
   * - shift
     - TT
     - +834.4
     - +17.5
   * - shift
     - FF
     - +880.0
     - +8.2

The worst setup path at SS runs from ``sched_status_ready`` to ``u_sched_if.queue_record[151]``, on its
450 ps port budget. The worst hold path at FF is a scan hop from ``g_port[1].u_queue.g_entry[3].data[17]``
to ``g_port[0].u_ingress.beat_data[114]/SI``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of commit ``cd65cbd``
     - Layout of the closure
   * - ``bench_page_cycles`` (goal at most 1,024)
     - 1,024
     - 1,024
   * - ``bench_stripe_change_cycles``
     - 5,156
     - 5,156
   * - Die, aspect (goals at most 34,800 um2, 1.499 to 1.501)
     - 34,783.8 um2, 1.5
     - 34,783.8 um2, 1.5
   * - Placed cells, synthesized cells
     - 50,311 and 38,320
     - 51,204 and 38,320
   * - Utilization of the core
     - 57.8%
     - 58.0%
   * - Power at TT, of it the macros
     - 72.1 mW, 56.7 mW
     - 73.1 mW, 56.8 mW
   * - Worst IR drop
     - 16.1 mV (2.30%)
     - 6.1 mV (0.87%)
   * - Mean ``core_clk`` latency at SS, clock slew at TT
     - 303.7 ps, 36.3 ps
     - 306.1 ps, 38.1 ps
   * - Port skew at SS, ``core_clk`` (at most 50 ps) and ``scan_clk`` (at most 500 ps)
     - 16.1 ps, 64.2 ps
     - 33.0 ps, 57.8 ps
   * - Wire, vias
     - 616,586 um, 542,992
     - 723,148 um, 592,472
   * - Router violations, DRC violations beside the stock markers
     - 0 and 0
     - 0 and 0
   * - Coverage of lines and branches, mutants caught (all, control)
     - 99.5%, 99.4%, 96.7%, 95.0%
     - 99.5%, 99.4%, 96.7%, 95.0%

The ``core_clk`` port skew doubled because the flush entries behind one clock gate now come 32 ps after the
mean (see the clock-tree chapter). The wire grew by 17%
with 548 more hold buffers and 318 more repair buffers, which the timing repair after the clock tree put
in on this placement. Both layouts started from the same placement, and the repair took different turns.

Release run
-----------

Commit ``547b1f2`` adds the property proofs of the two surviving mutants to the project's own checks and
changes no input of the layout, the constraints or the bench. From a clean checkout of it, with the build
folder empty, ``make signoff SIGNOFF_FLAGS=--release JOBS=8`` built the layout to GDS and the hand-off views,
ran the command with the release bars and then the project's own checks. The whole target took 88 minutes,
78 of them in the command. Every stage's DEF equals that of the signed-off layout, and the record check
compared all 16 figures of ``runs/signoff.csv`` and found each one exactly equal::

    PASS  clocks       16 of 16 items passed, 4682 s
    PASS  constrained  19 of 19 items passed, 4682 s
    PASS  exceptions   3 of 3 items passed, 4682 s
    PASS  sdc          23 of 23 items passed, 4686 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ebro_xpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report names the run a release run with nothing left unrun. The own checks that followed all passed:
floorplan, clocks after the tree and after routing (latest sink 340.6 ps, skew 44.6 ps, banks -57.0 to
-63.6 ps against a plan of -60 ps), hold buffers 6.49%, SLVT 0%, the scan shift through all 16 chains,
the four-state reset check on the RTL and both netlists (0 unknown in 7,343 checks each), the equivalence
of the routed netlist (6 s) and the two property proofs with their cover tasks. The skew schedule view of
this run equals the table in the clock-tree chapter. Release 1.0 is marked at commit ``547b1f2``.

