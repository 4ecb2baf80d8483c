Revision 1.1 ECO
================

Revision 1.1 makes ``STRIPE_ERRORS`` saturate at 0xFFFF and ``ID`` read version 1. The RTL change is
``eco/rtl.patch``, applied to a copy of the frozen sources, and the layout change is ``eco/eco.tcl`` on the
routed database of release 1.0. Every figure below comes from the whole run of commit ``0efdd36`` unless
another run is named; the release run of commit ``bf6d5b4`` (last section) gave the same figures.

Plan
----

The patched copy synthesized with the script of 1.0 gave 37,816 cells against 38,320 (the sign-off's
count), so synthesis
restructured far more than the change. A comparison by names and structure alone would have called most of
the design changed. ``eco/compare_netlists.py`` therefore gives every net of the two syntheses and of the
routed netlist a signature, its value under 8,192 random patterns on the registers, macro outputs and
ports, which are matched by name. Half of the blocks of patterns are biased towards all ones or all zeros,
because the saturation differs from the wrapping sum only at 0xFFFE and 0xFFFF. With unbiased patterns the
first comparison missed all 16 counter bits and found only ``csr_rdata[8]``.

.. code-block:: text

    compare_netlists: 17 of 24171 sinks changed
    compare_netlists: 43 cells to copy, 55 routed nets reused
    compare_netlists: 33 cells to sweep, 146 nets whose pins change

The 17 changed sinks are the D pins of ``u_csr.stripe_errors[15:0]`` and ``u_csr.csr_rdata[8]``. The cones
are copied from the new synthesis down to nets whose signature the routed design already carries, so the
saturation reuses the sum bits of the old incrementer. The goals of ``signoff/ebro_xpe_eco.toml`` were set
from these figures before the first run: at most 43 cells added, 33 removed, none moved and 146 nets
rerouted. The 33 gates to sweep are listed under ``[frozen] except``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Nets rerouted
     - Result
   * - changed nets routed with every other wire free
     - 0 violations after 4 iterations
     - 148, two of them neighbours (``_00931_``, ``_25672_``)
     - goal missed by 2
   * - neighbours in a window 15 um around the change held as special wiring
     - 14 violations (end of line and spacing on M2) after 44 iterations, all at the pins of ``eco_43``
     - 146
     - not clean
   * - the same with one or three free sites on each side of the new cells, or with the new cells moved
       1 um left or right or a row up
     - 14 violations at the same pins
     - 146
     - not clean
   * - the same with the new cells started a row lower
     - 0 violations
     - 146
     - taken

``eco_43`` is an ``OA331x1`` whose A1 and B1 share one net and A2 and A3 another, so its own pins need M2
straps inside the cell. With the neighbours held, the router found no end-of-line spacing for them in that
place. The stage now retries from places a row apart until a route is clean, and logs each try.

Changes
-------

.. code-block:: text

    eco: 56305 start cells without fill
    eco: 43 cells copied
    eco: 33 cells swept
    eco: 0 start cells moved
    eco: 113 nets to route again
    eco: 22377 nets near the change held while it is routed

``build/eco/final/changes.txt`` lists every cell added, removed, placed and every net routed again; the
record run's list is kept as ``runs/eco_1_1_changes.txt``. No cell was resized. The 113 nets are the 146 of the plan less the 33 nets of swept gates, which are deleted.

Whole runs
----------

Three whole runs of ``make signoff`` came before the record run and did not end in a verdict:

- At commit ``e88620c`` the project's floorplan check failed on the routed 1.0 layout: its scan-chain rule
  traced chains from flop to flop and lost them at the inverter pairs that the routed layout puts in the
  chains. The rule now traces through inverters and buffers (commit ``e4ff83f``), and was seen failing on a
  DEF with one scan input cut.
- At commit ``e4ff83f`` the two commands ran beside the own checks at seven jobs each, and the ECO's command
  was killed for want of memory (47 GB). The target now runs the own checks first and then both commands at
  four jobs each (commit ``80499fc``).
- The run of commit ``80499fc`` passed every check that had ended when the machine stopped, with only the
  constraint audits still running; no verdict came of it.

Record run
----------

From a clean checkout of commit ``0efdd36`` with the build folder empty, ``make signoff
ECO_SIGNOFF_FLAGS=--record JOBS=8`` built 1.0 and the ECO and judged both. The times are the target's own
stamps (UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - synthesis, 1.0 layout, the ECO, GDS and hand-off views of both, the bad ECO's DEF
     - 12:24:39
     - 12:39:27
     - 14 min 48 s
   * - own checks on both layouts and the release DEFs
     - 12:39:27
     - 12:50:23
     - 10 min 56 s
   * - the sign-off command on 1.0 and on 1.1, side by side at four jobs each
     - 12:50:23
     - 16:24:42
     - 3 h 34 min
   * - whole target
     - 12:24:39
     - 16:24:42
     - 4 h 0 min

Every check of the commands but the constraint audits had ended after 5,060 s (the ECO's mutants, the last).
The four audit sessions, functional and shift mode at SS for each configuration, one thread each, ran
side by side: 1.1's from 13:13, 1.0's from 13:27, and they ended between 16:08 and 16:24, 175 to 187
minutes each. Patience 20 gives each of them 400 minutes, so a machine half as fast again (about 280
minutes) stays inside it. The whole target took far
longer than the release run of 1.0 (88 minutes, whose command ended after 78): the audits took 175 to 187
minutes each here. This run does not tell how much of that is the machine, whose layout part took
14 min 48 s against 8 min 54 s for the same part in the stopped run of commit ``80499fc`` on an earlier
machine, and how much is the four audits slowing each other.

.. code-block:: text

    ebro_xpe_eco:
    PASS  frozen       7 of 7 items passed, 400 s
            note: placement: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  bench        18 of 18 items passed, 1104 s
    PASS  slack        36 of 36 items passed, 1407 s
    PASS  gatesim      24 of 24 items passed, 4407 s
    PASS  drc          3 of 3 items passed, 4577 s
    PASS  mutants      2 of 2 items passed, 5060 s
    PASS  exceptions   3 of 3 items passed, 12593 s
    PASS  clocks       16 of 16 items passed, 12594 s
    PASS  constrained  19 of 19 items passed, 12594 s
    PASS  sdc          23 of 23 items passed, 12596 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 249 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ebro_xpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

    ebro_xpe:
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ebro_xpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both configurations ended in ``SIGNOFF PASS``. The 1.0 configuration's record check found its 16 figures
equal to those of the 1.0 record, and every stage's DEF of the rebuilt 1.0 equals the release's
(``runs/release-1.0-defs.md5``, ten stages). The record run added the 16 rows of ``ebro_xpe_eco`` to
``runs/signoff.csv`` and changed none of 1.0's.

Frozen figures against the goals set from the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 43
     - 43
   * - cells_removed
     - at most 33
     - 33
   * - cells_moved
     - at most 0
     - 0
   * - cells_resized
     - recorded
     - 0
   * - nets_rerouted
     - at most 146
     - 146

Slack from the sign-off command, 1.0 and 1.1 in the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0 (ps)
     - Setup 1.1 (ps)
     - Hold 1.0 (ps)
     - Hold 1.1 (ps)
   * - func
     - SS
     - +17.6
     - +19.5
     - +34.3
     - +34.3
   * - func
     - TT
     - +175.0
     - +174.6
     - +17.5
     - +17.5
   * - func
     - FF
     - +257.6
     - +257.7
     - +8.2
     - +8.2
   * - shift
     - SS
     - +748.6
     - +748.6
     - +34.3
     - +34.3
   * - shift
     - TT
     - +834.4
     - +834.4
     - +17.5
     - +17.5
   * - shift
     - FF
     - +880.0
     - +880.0
     - +8.2
     - +8.2

The worst setup path at SS is the same in both, ``sched_status_ready`` to
``u_sched_if.queue_record[151]``, with every gate delay equal. Its 1.9 ps comes from the input delay's
clock reference: the report starts the port's 450 ps budget at a register's clock pin, and it took
another register in 1.1 (``g_port[1].u_ingress.record_stripe[11]``, 331.1 ps, against
``g_port[1].u_queue.g_entry[0].data[92]``, 333.0 ps, in 1.0). The changed
endpoints themselves, from the ECO stage's timing report on the extracted ECO database: setup at SS
31.5 ps into ``u_csr.stripe_errors[1]`` and 197.5 ps into ``u_csr.csr_rdata[8]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Placed cells, synthesized cells
     - 51,204 and 38,320
     - 51,214 and 37,816
   * - Standard-cell area, utilization
     - 7,847.1 um2, 58.0%
     - 7,848.2 um2, 58.0%
   * - Wire, vias
     - 723,148 um, 592,472
     - 723,372 um, 592,771
   * - Worst IR drop
     - 6.1 mV (0.87%)
     - 6.1 mV (0.87%)
   * - DRC violations beside the 49,545 stock markers, router violations
     - 0 and 0
     - 0 and 0
   * - Power at TT on the workload, of it the macros (estimate)
     - 73.07 mW, 56.77 mW
     - 73.07 mW, 56.77 mW
   * - Clock latency at SS, port skew, clock slew at TT
     - 306.6 ps, 57.8 ps, 38.1 ps
     - 306.7 ps, 57.8 ps, 38.1 ps
   * - Coverage of lines and branches
     - 99.52%, 99.42%
     - 99.52%, 99.42%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - ``bench_page_cycles``, ``bench_stripe_change_cycles``
     - 1,024, 5,156
     - 1,024, 5,156

The project's own checks on the ECO layout all passed: every floorplan rule; ``core_clk`` latest sink
340.6 ps and skew 44.7 ps among unscheduled sinks (1.0: 44.6 ps), the eight SRAM clock pins -57.0 to
-63.6 ps against the plan's -60 ps, ``cfg_clk`` mean 6.8 ps before ``core_clk``'s; hold buffers 6.49% of
standard-cell area (6,554 cells); SLVT 0% (6,521 LVT and 44,693 RVT cells); the scan shift through all 16
chains, 974 cycles, no wrong bit; the four-state reset check on the patched RTL and both ECO netlists, 0
unknown in 7,343 checks each; the ECO's routed netlist proved equivalent to the patched RTL in 33 s; the
property proofs of mutants 7 and 98 on the patched units; and the skew schedule of the ECO's hand-off equal
to 1.0's at every SRAM clock pin at SS and FF.

.. image:: eco.png
   :alt: copied cells in red and the wires of the nets routed again, in the CSR logic near the west edge

Release run
-----------

Commit ``bf6d5b4`` holds the record of the run above and changes no input of either layout, the
constraints or the bench. From a clean checkout of it, with the build folder empty, ``make signoff
SIGNOFF_FLAGS=--release JOBS=8`` rebuilt 1.0 and the ECO and judged both with the release bars. The times
are the target's own stamps (UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - synthesis, 1.0 layout, the ECO, GDS and hand-off views of both, the bad ECO's DEF
     - 16:57:50
     - 17:19:14
     - 21 min 24 s
   * - own checks on both layouts and the release DEFs
     - 17:19:14
     - 17:31:10
     - 11 min 56 s
   * - the sign-off command on 1.0, beside the one on 1.1, four jobs each
     - 17:31:10
     - 21:09:14
     - 3 h 38 min
   * - the sign-off command on 1.1
     - 17:31:10
     - 21:16:26
     - 3 h 45 min
   * - whole target
     - 16:57:50
     - 21:16:26
     - 4 h 19 min

The four constraint audits (functional and shift mode at SS for each configuration, one thread each) started
between 17:56 and 17:58 and ran about 193 minutes for 1.0 and 198 for 1.1, against 175 to 187 in the record
run; patience 20 gives each 400 minutes. The same layout work took 21 min 24 s against 14 min 48 s in the
record run, so the machine ran slower in this run; the run does not tell why.

.. code-block:: text

    ebro_xpe:
    PASS  exceptions   3 of 3 items passed, 13068 s
    PASS  clocks       16 of 16 items passed, 13069 s
    PASS  constrained  19 of 19 items passed, 13069 s
    PASS  sdc          23 of 23 items passed, 13072 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ebro_xpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ebro_xpe_eco:
    PASS  frozen       7 of 7 items passed, 408 s
    PASS  exceptions   3 of 3 items passed, 13235 s
    PASS  clocks       16 of 16 items passed, 13236 s
    PASS  constrained  19 of 19 items passed, 13236 s
    PASS  sdc          23 of 23 items passed, 13239 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 263 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ebro_xpe_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both reports name the run a release run with nothing left unrun. The record check of each configuration
compared its 16 figures with ``runs/signoff.csv`` and found each one equal to the record run's: the ECO's
frozen figures (43 added, 33 removed, 0 moved, 0 resized, 146 nets routed again), the slack of every mode
and corner in the table above, IR drop 6.1 mV, DRC 0 and the power are unchanged. Every own check passed
again on both layouts with the figures of the record run: the ten stage DEFs of the rebuilt 1.0 equal the
release's, the ECO's clocks (latest sink 340.6 ps, skew 44.7 ps, SRAM pins -57.0 to -63.6 ps), hold
buffers 6.49%, SLVT 0%, the scan shift, the four-state reset check, the ECO's routed equivalence
(``EQUIVALENT``), the property proofs, and the skew schedule equal to 1.0's at all eight SRAM clock pins.
Release 1.1 is marked at commit ``bf6d5b4``.
