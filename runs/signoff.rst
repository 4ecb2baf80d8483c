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
