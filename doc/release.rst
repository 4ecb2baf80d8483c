Release notes
=============

Release 1.2
-----------

Release 1.2 is the 1.1 GHz speed grade of revision 1.1 (configuration ``ebro_xpe_1100``): the
function, registers, ports, pin positions, outline and macros of 1.1, laid out again for a ``core_clk`` of
0.909 ns, with ``cfg_clk`` at 1.818 ns and ``nand_clk`` and ``scan_clk`` unchanged. It drops into the slot
of 1.0 and 1.1, since its abstract equals 1.1's pin for pin, and its ``core_clk`` mean at SS (307.9 ps)
lies within 10 ps of the 308.4 ps that the top balances to. The layout uses SLVT cells on 8.84% of the
standard cells, all put in by setup repair on failing paths, and comes from revision 1.1's netlist as
synthesized for 1.0 (``runs/grade_layout.rst``).

Status: release 1.2 is commit ``04e7946``. The grade's layout is closed in the flow at commit ``4168e09``,
and its record run ended in ``SIGNOFF PASS`` (28 checks passed) and wrote the grade's figures to
``runs/signoff.csv``. One ``make grade-signoff GRADE_SIGNOFF_FLAGS=--release`` from a clean checkout of
``04e7946``, with the build folder empty, rebuilt 1.0 and 1.1 to GDS with every stage's DEF equal to the
released ones and the grade equal to the recorded layout, passed every own check, and ended in ``SIGNOFF
PASS ebro_xpe_1100: 29 passed`` with the release bars, all 16 figures equal to the record
(``runs/grade_signoff.rst``). ``make signoff`` of the three configurations together was not run; 1.0's and
1.1's sign-off stands from the release run of 1.1.

Release 1.1
-----------

Revision 1.1 is a functional ECO on the routed database of release 1.0. ``STRIPE_ERRORS`` saturates at
0xFFFF instead of wrapping, and ``ID`` reads version 1 in bits 15:8 (see the specification, Revision 1.1,
and the interface chapter's register table). No port, register, flop, clock or placed cell of 1.0 changes,
and the hand-off keeps 1.0's abstract, constraints, scan chains and skew schedule. The RTL and bench
changes are ``eco/rtl.patch`` and ``eco/bench.patch`` on a copy of the frozen sources, and the layout is
``eco/eco.tcl`` on the routed 1.0 database: 43 gates copied into free sites, 33 swept, none of the start
cells moved, and 146 nets whose pins changed routed again (``runs/eco_1_1.rst``).

Status: release 1.1 is commit ``bf6d5b4``. The record run of commit ``0efdd36`` (``make signoff
ECO_SIGNOFF_FLAGS=--record``, clean checkout, empty build folder) ended in ``SIGNOFF PASS`` at both
configurations and wrote 1.1's figures to ``runs/signoff.csv``; commit ``bf6d5b4`` holds that record. One
whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``bf6d5b4``, with the build folder
empty, then ended in ``SIGNOFF PASS`` at both configurations with the release bars (1.0: 29 passed; 1.1: 31
passed, the frozen, goals, faults and record checks among them), each record check finding all 16 figures
equal, and every own check passed on both layouts (``runs/eco_1_1.rst``, section Release run).

What 1.1 hands over beside 1.0's views: ``make eco-handoff`` writes the ECO's routed database and DEF,
GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist, both SDC files, skew schedule and scan chains
into ``build/eco/handoff/`` (see the hand-off chapter, Revision 1.1). The abstract, both SDC files, the scan
chains and the skew schedule are equal to 1.0's; the Liberty views, SPEF, netlist, DEF and GDS are new.

Run on 1.1: every check of the sign-off command with the ECO's configuration, including the frozen check
against 1.0's routed DEF and the two faults of a bad ECO; the project's floorplan, clock, hold-buffer and
SLVT checks, the scan shift through all 16 chains, the four-state reset check on the patched RTL and both
ECO netlists, the equivalence proof of the ECO's routed netlist with the patched RTL, the property proofs of
the two surviving mutants on the patched units, and the comparison of the skew schedule with 1.0's. Not
run on 1.1, as on 1.0: a scan capture test, flat timing with a top, and the antenna check of the top's nets
into the block.

Known limitations of 1.1 beside those of 1.0 below: the saturation logic drew no mutant of its own from the
sign-off command's draw; the bench places the clear that meets a refusal at an offset measured on the RTL,
so a change of the CSR pipeline's depth would move it; and the project's own routed equivalence ends
undecided, not with a trace, on the bad ECO whose cone was left out, which the sign-off command's
equivalence rejects.

Release 1.0
-----------

Release 1.0 is the first hand-off of Ebro-XPE to chip integration: the frozen RTL, its testbench and
models, the routed block on ASAP7 at 1.0 GHz and the views that the top reads.

Status
~~~~~~

Release 1.0 is commit ``547b1f2``. One whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of it, with the build folder empty, ended in ``SIGNOFF PASS`` with the release bars, and every check of the
project passed after it (``runs/signoff.rst``). The record check of that run compared every figure with the
record that the whole run of commit ``6402505`` had written on the same layout, and found each one equal.

Contents
~~~~~~~~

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
and the run's tables in ``runs/signoff.rst``. In short: setup slack +17.6 ps and hold slack +8.2 ps at
the worst corner, IR drop 6.1 mV of the 21 mV allowed, no DRC, LVS, antenna or router violation, 1,024
cycles a page on the workload, 73.1 mW on the workload at TT (an estimate, since the macros have typical
views only), on a die of 228.42 x 152.28 um with 51,204 placed cells.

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
