1.1 GHz grade: record run
=========================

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
