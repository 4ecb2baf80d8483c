1.1 GHz grade: record run and release run
=========================================

The record run of the grade ran the sign-off command on the layout of commit ``4168e09`` (run 9 of
``runs/grade_layout.rst``) in the working build, with ``signoff run signoff/ebro_xpe_1100.toml -j 8
--record``, from 02:46 UTC. The project's own checks ran beside it on the same layout (``make -k
grade-checks check-release-defs eco-check-release-def``), and so did CI from a clean clone of commit
``bb8fe4a``.

The run ended at 05:55 UTC, after 3 h 9 min, in

.. code-block:: text

   SIGNOFF PASS ebro_xpe_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_page_cycles=1024 bench_stripe_change_cycles=5674 synth_cells=37816 die_area_um2=34784
     core_area_um2=33966 cell_area_um2=7655.2 wire_length_um=6.252e+05 power_mw=76.227 period_ns=0.909
     setup_slack_ns=0.045191 hold_slack_ns=0.010075 timed_endpoints=47844 exceptions=16
     excepted_endpoints=112 max_delays_ns=3.909 die_aspect=1.5

and wrote those 16 figures to ``runs/signoff.csv`` (the record check is not applicable on a recording run).
Most of the time went to the constraint audit, one thread for each mode, which ran from 03:03 to 05:55.

Checks of the command
---------------------

============ ========== ================================================================================
Check        Result     Time from the start (s), notes
============ ========== ================================================================================
lock         pass       0
size         pass       75
design       pass       86, the bench at 0.909, 1.818, 2.5 and 10 ns
structure    pass       114
crossings    pass       345
lvs          pass       754, black boxes as their LEF pins, metal traced to the cells' pins
placement    pass       871
equiv        pass       998, with ``scan_en`` and ``test_mode`` at 0
electrical   pass       1058
parasitics   pass       1061
corners      pass       1068
slack        pass       1068, 36 of 36 items
grid         pass       1178
bench        pass       1235, ``bench_page_cycles`` 1,024
rtl          pass       1319
coverage     pass       1481
power        pass       1547
macros       pass       1678
routing      pass       2068
ir           pass       2142
gatesim      pass       2261, 24 of 24 runs of the routed and synthesized netlists at 0.909 ns
drc          pass       2578, on 74 of 368 windows, 48,497 markers in 14 rules that stock blocks break too
mutants      pass       2694, the same survivors (7 and 98) as 1.0 and 1.1
clocks       pass       11341, ``core_clk`` port skew 18.6 ps at SS (45.5 ps allowed), clock slew 53.9 ps at TT
constrained  pass       11342, the resets timed by ``set_max_delay`` alone
exceptions   pass       11342, 16 exceptions on 112 of 47,844 endpoints
sdc          pass       11343
goals        pass       0, ``bench_page_cycles`` and the outline
record       n/a        16 figures written to ``runs/signoff.csv``
============ ========== ================================================================================

The checks rebuilt, frozen and antenna are not applicable (no rebuilt view, nothing frozen, no antenna
rules in the kit).

The worst paths:

- setup at SS in functional mode, +45.2 ps: ``release_ready`` to ``u_release_if.queue_notice[33]``, an
  input of the north edge, against +17.6 ps at 1.0 ns in 1.0 (``sched_status_ready`` there);
- hold at FF, +10.1 ps: the scan hop from ``g_port[1].u_queue.g_entry[0].data[96]`` to
  ``g_port[0].u_queue.g_entry[7].data[114]``, between the two ports' queue and ingress registers as in
  1.0 (+8.2 ps there);
- IR drop at TT with the workload's power: 6.46 mV (0.92%) on VDD and 6.68 mV (0.95%) on VSS, inside the
  block's 7 mV share (1.0: 6.1 and 5.8 mV).

Power on the bench's workload at TT, from the command's instance table: 50.2 mW from the Liberty views,
of which 33.4 mW are the macros' and 1.37 mW leakage (1.0: 47.1 mW, 30.8 mW and 1.31 mW), before the
specification's 26 mW of added macro power. The standard cells' leakage at TT alone, from ``make
grade-leakage``, is 62.1 uW against 15.6 uW in 1.0, because of the 4,327 SLVT cells.

Own checks
----------

Every own check passed on the layout: the floorplan check, the clock check after the tree and after
routing, the hold-buffer and SLVT shares, the scan shift through all 16 chains (973 cycles), the
four-state reset check on the patched RTL, its synthesized netlist and the grade's routed netlist, the
CSR and flush unit proofs on 1.1's units, and the comparison of the grade's abstract with 1.1's (and its
refusal of a copy with ``cfg_rst_n`` moved by a track). The routed equivalence first failed to run,
because the equivalence job read no SLVT Liberty (``INVx1_ASAP7_75t_SL is defined nowhere``); with the
SLVT Liberty added (commit ``4c1dc26``) it proved the routed netlist equal to the patched RTL in 17 s.
Every stage's DEF of the rebuilt 1.0 and the rebuilt 1.1 DEF were equal to the released ones, with the
flow of commit ``4168e09``. The ECO's plan made with the new Liberty list equals the one made before.

CI, ``.ci/run`` from a clean clone of commit ``bb8fe4a`` with an empty HOME, passed in 22 min 53 s while
the record run and the own checks shared the machine.

A clean clone of commit ``41ca305``, laid out from an empty build folder with ``make grade-final`` at eight
threads, gave every stage's DEF of the grade equal to those of the layout that the record run judged.
``runs/grade-defs.md5`` holds them, and ``make grade-check-defs`` (part of ``make grade-signoff``) compares a
rebuilt grade with them, so a release run can show that it judges the same layout.

Release run
-----------

The release run of 1.2 ran ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ``04e7946`` with the build folder empty, from 11:20:24 UTC on 2026-12-22. The target built 1.0 and
1.1 to GDS and the grade to its hand-off, ran the project's own checks on the three layouts, and then the
sign-off command on the grade with the release bars, ``signoff run signoff/ebro_xpe_1100.toml -j 8
--release``.

============================================ ===========
Part                                         Ended (UTC)
============================================ ===========
layouts of 1.0, 1.1 and the grade, and views 11:42:16
own checks on the three layouts              11:46:03
sign-off command (2 h 39 min)                14:25:16
============================================ ===========

The command ended in

.. code-block:: text

   SIGNOFF PASS ebro_xpe_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_page_cycles=1024 bench_stripe_change_cycles=5674 synth_cells=37816 die_area_um2=34784
     core_area_um2=33966 cell_area_um2=7655.2 wire_length_um=6.252e+05 power_mw=76.227 period_ns=0.909
     setup_slack_ns=0.045191 hold_slack_ns=0.010075 timed_endpoints=47844 exceptions=16
     excepted_endpoints=112 max_delays_ns=3.909 die_aspect=1.5

with the record check passing on 18 of 18 items: the 16 figures equal those of the record run. Times of
the checks from the command's start, in seconds: lock 0, size 58, structure 76, placement 120, design 129,
equiv 270, grid 272, lvs 383, crossings 445, parasitics and electrical 458, slack (36 of 36) and corners
460, rtl 521, coverage 619, macros 622, bench (18 of 18) 629, power 1254, ir 1428, routing 1434, gatesim
(24 of 24) 1463, drc 1597, mutants 1716, clocks, exceptions, constrained and sdc 9543 to 9544 (the
constraint audit), goals and record 0 after it.

Every own check passed: the floorplan check on the grade's placement (53.98% starting utilization); the
clock check after the tree (latest sink 342.6 ps, mean 321.5 ps against a target of 325.2 ps, each SRAM
offset within 10.7 ps of plan) and after routing (latest 325.6 ps, unscheduled skew 32.3 ps, mean 307.9
ps against 308.4 ps); hold buffers 5.61% of the standard-cell area; SLVT 8.84% of the cells; the scan
shift through 16 chains in 973 cycles; the four-state reset check, 0 unknown in 7,343 checks on the
patched RTL, the grade's synthesized and routed netlists; the routed equivalence with the patched RTL
(EQUIVALENT); the restart and command unit proofs; the abstract equal to 1.1's, and the copy with
``cfg_rst_n`` moved by a track refused. Every stage's DEF of the rebuilt 1.0 (ten), the rebuilt 1.1 DEF and
every stage's DEF of the grade (ten, against ``runs/grade-defs.md5``) were equal to the released ones and
to those that the record run judged. The checkout was still clean after the run.

Two earlier attempts at this run count for nothing. One of commit ``1fd4f60`` stopped at once, because the
target did not make the grade's design description before the command read it (commit ``04e7946`` adds it
as a prerequisite). One of commit ``04e7946`` from 07:05 UTC the same day had passed every check of the
command but the constraint audit when the machine was replaced and the run ended with it.

``make signoff``, which runs 1.0, 1.1 and the grade together with the own checks on each, was not run for
this release: the three one-thread constraint audits of each of 1.0 and 1.1 (175 to 198 minutes each in
the release run of 1.1) beside the grade's would not have ended within a session. Release 1.2 is therefore
the grade's whole sign-off from a clean checkout, with 1.0 and 1.1 rebuilt to GDS and every stage's DEF
equal to the released ones; 1.0's and 1.1's sign-off stands from the release run of 1.1
(``runs/eco_1_1.rst``).
