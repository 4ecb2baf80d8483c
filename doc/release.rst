Release notes
=============

Revision 1.3
------------

Revision 1.3 is revision 1.2 with the open-stripe table mended (configuration ``ebro_xpe_rev13``). In 1.2
and every release before it, a park could begin while a stripe's first or last page had only partly landed.
The refill then brought back neither the cut first page nor the count of the landed last-page beats, the
stripe was never sent, and its parity was lost, under inputs that keep every rule of the interface. In 1.3 a
park waits for the stripe's whole first page to land and for none of its last page to have landed, and a
freed slot is taken one cycle later so that the port's oldest request is served first
(``runs/park_cuts.rst``). Its RTL and bench changes are ``eco/rtl_1_3.patch`` and ``eco/bench_1_3.patch``,
applied after revision 1.2's. ``ID`` reads 0x5845_0240, as in 1.2.

The change adds 32 flops and a net from each bank to the slot table, so revision 1.3 is a new layout, not an
ECO: the 1.1 GHz grade's flow with 724 spare cells, from revision 1.3's netlist as synthesized for 1.0, in
the grade's outline and with its pins, clocks and constraints (``runs/rev13_layout.rst``). Its abstract
equals 1.1's. It holds revision 1.2's change, so the metal-only ECO of revision 1.2 below is no longer
needed.

Status
~~~~~~

Revision 1.3 is not released and has no tag. Its layout was made from the inputs of commit ``f667b5c``,
and a clean clone of commit ``98f3327`` laid it out again with every stage's DEF equal
(``runs/rev13-defs.md5``). Its record run (``signoff run signoff/ebro_xpe_rev13.toml -j 8 --record`` at
commit ``e8043d7``, from 08:47 UTC, in the working build) ended in

.. code-block:: text

   SIGNOFF PASS ebro_xpe_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the configuration's figures to ``runs/signoff.csv``. Setup slack at SS is +41.8 ps at 0.909 ns
and hold slack +2.2 ps at FF, and the mutant check caught 28 of 30 and 19 of 20. Every own check passed on
the layout (``runs/rev13_layout.rst``), and CI passed on a clean clone of commit ``e8043d7``.

Limitations
~~~~~~~~~~~

- The first-page term of the park test has no bench case that fails without it. With a freed slot taken
  one cycle later, no legal input was found that parks a stripe inside its first page, and the reasoning in
  ``runs/park_cuts.rst`` says that none can, which is not a proof. Mutants of the first-page count survive.
- ``ID`` does not tell revision 1.3 from 1.2.
- The spilled-page check of the bench accepts a page short of at most its nine newest beats, which were
  taken while the spill ran and wait for the refill.
- The floorplan and spare checks judge the placed design only, as for the earlier base.
- Hold slack at FF is +2.2 ps, on the scan hop into ``u_flush.entry_data[52]``.
- No release run (from a clean checkout, with the release bars) has been made.

Spare-cell base and metal-only ECO (not released)
-------------------------------------------------

These two layouts gave the 1.1 GHz grade an ECO reserve and used it. The grade is laid out again from revision
1.1's netlist as synthesized for 1.0 with 724 spare cells in 62 clusters (configuration
``ebro_xpe_spares``), and revision 1.2 is made on that routed database as a metal-only ECO (configuration
``ebro_xpe_metal_eco``). Both keep the grade's outline, pins, clocks and constraints and sign off against
the grade's locked limits, and both abstracts equal 1.1's. Releases 1.0, 1.1 and 1.2 stay as released and
still rebuild with every stage's DEF equal to the released ones.

Revision 1.2 differs from 1.1 in two registers. ``COMMANDS`` holds at 0xFFFF until a core reset, and ``ID``
reads 0x5845_0240. Its RTL and bench changes are patches in ``eco/`` applied after revision 1.1's.

The spare cells, their kinds, places and connections are given in the specification (Spare cells). The
ECO bound the ten gates of the change to spares of two clusters in the west column's CSR rows, routed the
34 nets whose pins change on M2 to M4 with every other net's wiring held, and changed the masks of M1 to M4
and V1 to V3 alone (``runs/metal_eco_plan.rst``, ``runs/metal_eco.rst``). The base and ECO layouts, their
own checks and the run records are of commit ``7dcc2e3`` for the base and ``d770d29`` for the ECO.

Status
~~~~~~

Neither layout was released, and revision 1.3 replaces both. Their scripts and patches (``eco/metal_eco.mk``,
``eco/metal_*.tcl``, ``eco/metal_patch_1_2.txt``, ``eco/metal_route_fault.sh``, ``eco/changed_masks.py``,
the spare-kind and patch trials of ``tools/spares.mk`` with ``eco/spares/``, the configuration
``ebro_xpe_spares`` and the layout part of ``ebro_xpe_metal_eco``) stay in the tree outside the build and
CI, and run at commit ``cca060d``. ``make rev12-bench`` still runs revision 1.2's function checks with the
function part of ``ebro_xpe_metal_eco``. The flow of the base with spare cells (``spares/``) lays out
revision 1.3. The layouts were built and checked in the working build, and the record runs of both
configurations ran side by side at four jobs each (``signoff run
signoff/ebro_xpe_spares.toml -j 4 --record`` and the same for ``ebro_xpe_metal_eco``):

.. code-block:: text

   SIGNOFF PASS ebro_xpe_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ebro_xpe_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The base's run took about 84 min and the ECO's about 94 min, and both wrote their 16 figures to ``runs/signoff.csv``.
The ECO's frozen check found no change of base layers, placement, clock tree, pins, pin order, outline or
ports and none on V4 and M5 up, its goals held (0 cells added, removed, moved or resized, 34 nets rerouted),
and its three faults were caught: a cell added and a held M5 wire moved by the frozen check, and a hold
term one count off by the ``csr`` run. Every own check passed on both layouts, and 1.0, 1.1 and the grade
were rebuilt with every stage's DEF equal to their released or recorded ones. A clean clone of commit
``331a790``, with an empty build folder, laid out the base and the ECO again with every stage's DEF equal to
the recorded ones (``make spares-check-defs`` against ``runs/spares-defs.md5``, 7 min at eight threads).

Their release run (``make spares-signoff SIGNOFF_FLAGS=--release`` at commit ``cca060d``) was not made.

Limitations
~~~~~~~~~~~

- The base's hold slack at FF is +3.1 ps, on the scan hop into ``g_port[1].u_ingress.beat_tag[21]``.
- The spares were bound by the shortest connections, and no other mapping was estimated, because the first
  met with +107.9 ps of setup at SS on ``COMMANDS``.
- The ECO's goals were written into its configuration after the first run of its stage, from the count of
  34 nets that the netlist trial of the patch had given, and before its first sign-off.
- The spare check judges the placed base only, and the spares' dont_touch is seen only in the flow's log.
- The floorplan check judges placed designs only, since its chain rule does not follow the odd inverter
  chains of repair on routed layouts.
- After the record runs, revision 1.2's ``csr`` run gained a write and a read each offered while the
  previous response waits, which kill mutant 104 of the first seed-2 draw and the read-side mutant of the
  second. The function checks passed again on it (lock, design, bench, coverage, mutants). The seed-2 draw
  on the final bench passed (27 of 30 and 15 of 20 caught) and left eight survivors without a test:
  ``~kept_below`` in ``u_release_if``, ``test_mode`` of the ``cfg_clk`` mux, one scoreboard group bit,
  ``u_slot_table.drain_slot`` and ``&waiting`` in its pick, the ingress ``closed`` and ``slot_hit`` terms,
  and the scoreboard's ``line_hit`` match.
- The spare flops are 38, fewer than the plan's estimate of about 60, because only clusters near functional
  registers hold one.

Release 1.2
-----------

Release 1.2 is the 1.1 GHz speed grade of revision 1.1 (configuration ``ebro_xpe_1100``). It keeps the
function, registers, ports, pin positions, outline and macros of 1.1, laid out again for a ``core_clk`` of
0.909 ns, with ``cfg_clk`` at 1.818 ns and ``nand_clk`` and ``scan_clk`` unchanged. It drops into the slot
of 1.0 and 1.1, since its abstract equals 1.1's pin for pin, and its ``core_clk`` mean at SS after routing
(307.9 ps) lies within 10 ps of the 308.4 ps that the top balances to. The latest sink is at 325.6 ps.

The layout comes from revision 1.1's netlist as synthesized for 1.0. SLVT cells make up 8.84% of the
standard cells, all of them put in by setup repair on failing paths, and the ``scan_en`` tree is built by
tiles (``runs/grade_first_run.rst``, ``runs/grade_layout.rst``). The grade's settings, its placement stage,
the make rules that run 1.0's flow in a folder of its own with them, the endpoint classes of a stage and
the abstract comparison are kept in ``grade/``.

The shared flow, constraints and checks changed for the grade only through settings whose defaults are
1.0's. Releases 1.0 and 1.1 and their figures therefore stand as released, and the rebuild of both with
every stage's DEF equal to the released ones confirms it.

Status
~~~~~~

Release 1.2 is commit ``04e7946`` (tag ``v1.2``). The grade's layout was closed in the flow at commit
``4168e09``. A clean clone lays it out again with every stage's DEF equal to that layout's, which ``make
grade-check-defs`` checks against ``runs/grade-defs.md5``.

The record run of that layout (``signoff run signoff/ebro_xpe_1100.toml --record``, from 02:46 to 05:55
UTC in the working build) ended in ``SIGNOFF PASS ebro_xpe_1100: 28 passed``. It measured a setup slack of
+45.2 ps at SS at 0.909 ns, a hold slack of +10.1 ps, a ``core_clk`` port skew of 18.6 ps of the 45.5 ps
allowed and 76.2 mW at TT, and wrote the grade's 16 figures to ``runs/signoff.csv``
(``runs/grade_signoff.rst``).

The release run was ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release`` from a clean checkout of
``04e7946`` with the build folder empty. It rebuilt 1.0 and 1.1 to GDS with every stage's DEF equal to the
released ones and the grade with every stage's DEF equal to the layout of the record run. It passed every
own check on the three layouts and ended in ``SIGNOFF PASS ebro_xpe_1100: 29 passed`` with the release
bars, its record check finding all 16 figures equal to the record run's. The whole target took 3 h 5 min,
2 h 39 min of it in the sign-off command (``runs/grade_signoff.rst``, section Release run).

``make signoff`` of the three configurations together was not run for this release, because the
one-thread constraint audits of 1.0 and 1.1 take about three hours each. The sign-off of 1.0 and 1.1 stands
from the release run of 1.1. Side by side with the release run, the sign-off command's constraint check
(``--only sdc``) ran on the configurations of 1.0 and 1.1 with the constraints that now take their periods
from variables. It passed 23 of 23 items at each, on layouts of commit ``04e7946`` whose every DEF equals
the released ones, in about 5 h 6 min each.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the sign-off command ran with the grade's configuration. The project's own checks ran on
the grade's layout: floorplan, clocks after the tree and after routing, hold buffers, SLVT share, scan
shift, four-state reset, equivalence of the routed netlist with the patched RTL, and the abstract against
1.1's. ``make signoff`` of the three configurations together was not run.

Known limitations
~~~~~~~~~~~~~~~~~

The limitations of 1.0 and 1.1 below hold for 1.2 as well. Beside them:

- The tree builder lands the ``core_clk`` mean anywhere from 321 to 339 ps on placement estimates as the
  placement changes, and the delay cells behind the clock mux can only make an early tree later. A change
  that moves the placement can therefore push the mean out of its window, and only the clock check will
  show it.
- The flush unit's entry registers are still the latest ``core_clk`` sinks, 17.7 ps after the mean, which
  the spill outputs pay for. Their clock slew at TT is 53.9 ps of the 60 ps allowed (38.1 ps in 1.0).
- A later repair shrank one ``scan_en`` leaf driver to BUFx2, and the trim after routing upsized it again.
  Its slew is 288.7 ps against 320 ps.
- The timer warns that ``core_clk`` at 0.909 ns and ``nand_clk`` at 2.5 ns have no common period. The
  bounds of the crossings cover it, but the warning was not looked into further.
- The bench check that the next host stripe is still waiting at the first restart has never been seen to
  fail (see the verification chapter, Revision 1.1).

Release 1.1
-----------

Revision 1.1 is a functional ECO on the routed database of release 1.0 (configuration ``ebro_xpe_eco``).
``STRIPE_ERRORS`` saturates at 0xFFFF instead of wrapping, and ``ID`` reads version 1 in bits 15:8 (see the
specification, Revision 1.1, and the interface chapter's register table). No port, register, flop, clock or
placed cell of 1.0 changes, and the hand-off keeps 1.0's abstract, constraints, scan chains and skew
schedule.

The RTL and bench changes are ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy of the frozen
sources. The layout change is ``eco/eco.tcl``, a scripted stage on the routed 1.0 database that copies 43
gates into free sites, sweeps 33 that nothing reads any more, moves none of the start cells and routes
again only the 146 nets whose pins change (``runs/eco_1_1.rst``). The netlist comparison and the make rules
of the ECO are also kept in ``eco/``.

Status
~~~~~~

Release 1.1 is commit ``bf6d5b4`` (tag ``v1.1``), which holds the record of commit ``0efdd36``.

The record run of commit ``0efdd36`` (``make signoff ECO_SIGNOFF_FLAGS=--record JOBS=8`` from a clean
checkout, with the build folder empty) rebuilt 1.0 and the ECO and ended in ``SIGNOFF PASS`` at both
configurations. 1.0 passed 29 checks, its record check equal to 1.0's figures. 1.1 passed 30, with its
frozen figures at the goals set from the plan and both faults of a bad ECO caught. Every own check passed
on both layouts, and every stage's DEF of the rebuilt 1.0 equals the release's. The whole target took 4 h
0 min, 3 h 34 min of it in the two sign-off commands side by side. The run wrote 1.1's figures to
``runs/signoff.csv``.

The release run was ``make signoff SIGNOFF_FLAGS=--release JOBS=8`` from a clean checkout of ``bf6d5b4``
with the build folder empty. It ended in ``SIGNOFF PASS`` at both configurations with the release bars,
1.0 with 29 checks passed and 1.1 with 31 (the frozen, goals, faults and record checks among them). Each
record check found all 16 figures equal to the record run's, and every own check passed again on both
layouts. The whole target took 4 h 19 min, 3 h 45 min of it in the two commands (``runs/eco_1_1.rst``,
section Release run).

Most of that time is spent in the four constraint audits (functional and shift mode at SS for each
configuration), which run on one thread each. Each took 175 to 198 minutes in the two runs, against the
400 minutes that ``patience = 20`` gives it.

Hand-off
~~~~~~~~

``make eco-handoff`` writes the ECO's routed database and DEF, GDS, abstract, Liberty and SPEF at SS, TT
and FF, netlist, both SDC files, skew schedule and scan chains into ``build/eco/handoff/`` (see the
hand-off chapter, Revision 1.1). The abstract, both SDC files, the scan chains and the skew schedule are
equal to 1.0's. The Liberty views, SPEF, netlist, DEF and GDS are new.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the sign-off command ran with the ECO's configuration, including the frozen check against
1.0's routed DEF and the two faults of a bad ECO. The project's floorplan, clock, hold-buffer and SLVT
checks ran, with the scan shift through all 16 chains, the four-state reset check on the patched RTL and
both ECO netlists, the equivalence proof of the ECO's routed netlist with the patched RTL, the property
proofs of the two surviving mutants on the patched units, and the comparison of the skew schedule with
1.0's. As on 1.0, a scan capture test, flat timing with a top and the antenna check of the top's nets into
the block were not run.

Known limitations
~~~~~~~~~~~~~~~~~

The limitations of 1.0 below hold for 1.1 as well. Beside them:

- The saturation logic drew no mutant of its own from the sign-off command's draw.
- A clear that drops both refusals of its own cycle passes the bench, since at the ports it looks like a
  legal clear one cycle later. The property proof of the CSR unit rejects it.
- The bench places the clear that meets a refusal at an offset measured on the RTL, so a change of the CSR
  pipeline's depth would move it.
- The project's own routed equivalence ends undecided, not with a trace, on the bad ECO whose cone was left
  out. The sign-off command's equivalence rejects that ECO.
- A whole ``make signoff`` of 1.0 and 1.1 takes more than four hours, most of it in the constraint audits.

Release 1.0
-----------

Release 1.0 is the first hand-off of Ebro-XPE to chip integration: the frozen RTL, its testbench and
models, the routed block on ASAP7 at 1.0 GHz and the views that the top reads (configuration
``ebro_xpe``).

Status
~~~~~~

Release 1.0 is commit ``547b1f2`` (tag ``v1.0``). One whole ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of it, with the build folder empty, ended in ``SIGNOFF PASS`` with the release bars, and
every check of the project passed after it (``runs/signoff.rst``). The record check of that run compared
every figure with the record that the whole run of commit ``6402505`` had written on the same layout, and
found each one equal. ``make signoff`` still rebuilds 1.0 with every stage's DEF equal to the release's
(``runs/release-1.0-defs.md5``).

Contents
~~~~~~~~

The outline is frozen since RTL freeze.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen since commit ``a266ad3``
     - ``rtl/``
   * - Testbench of 12 runs, macro models, reference model, Murphi models
     - ``tb/``, ``model/``
   * - Constraints for functional use and scan shift
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Flow from synthesis to GDS, with the routed trim
     - ``flow/``, ``tools/``
   * - Hand-off views: routed database and DEF, GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist,
       both SDC files, skew schedule and scan chains
     - ``make handoff`` into ``build/handoff/``, listed in the hand-off chapter
   * - Specification, interface, microarchitecture, verification, clock trees, power grid, integration notes
     - ``doc/``

Figures
~~~~~~~

The figures are those of the release run named under Status, with the table of every target in the README
and the run's tables in ``runs/signoff.rst``. In short, the setup slack is +17.6 ps and the hold slack
+8.2 ps at the worst corner, the IR drop is 6.1 mV of the 21 mV allowed, and there is no DRC, LVS, antenna
or router violation. The workload takes 1,024 cycles a page and 73.1 mW at TT (an estimate, since the
macros have typical views only), on a die of 228.42 x 152.28 um with 51,204 placed cells.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release layout: every check of the sign-off command, the project's floorplan, clock,
hold-buffer and SLVT checks, the scan shift through all 16 chains, the four-state reset check on the RTL and
both netlists, the equivalence proof of the routed netlist, and the property proofs of the two surviving
mutants on their units. Not run: a scan capture test or any pattern set, flat timing with a top, antenna
checks of the top's nets into the block's pins, and a proof of the two mutants on the whole design.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM and register-file views are typical only, so timing at their pins, power and IR drop are
  estimates.
- The Liberty views of the block carry no derates and none of the exceptions given with ``-through`` or
  ``-to``.
- Mutants 7 and 98 survive the testbench. Each is proved equivalent on its unit, under the assumptions
  that the verification chapter gives (2:1 clocks and a core reset of two cycles at least for 7, legal job
  kinds for 98).
- The equivalence proofs hold ``scan_en`` at 0, and scan is checked in shift alone.
- The Murphi models leave out resets, the FIFO's NAND side and the timing of spill and fill.
- The ``core_clk`` port skew is 33 ps of the 50 ps allowed, at the flush entries behind one clock gate, and
  the latest ``core_clk`` sink is 9.4 ps inside its 350 ps limit.
- The interface chapter does not give the depth of the status queue. The bench checks that the queue is
  full wherever a step needs it to be.
