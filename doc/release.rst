Release 1.0
===========

Release 1.0 is the first hand-off of Ebro-XPE to chip integration: the frozen RTL, its testbench and
models, the routed block on ASAP7 at 1.0 GHz and the views that the top reads.

Status
------

Release 1.0 is commit ``547b1f2``. One whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of it, with the build folder empty, ended in ``SIGNOFF PASS`` with the release bars, and every check of the
project passed after it (``runs/signoff.rst``). The record check of that run compared every figure with the
record that the whole run of commit ``6402505`` had written on the same layout, and found each one equal.

Contents
--------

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
-------

The figures are those of the release run named under Status, with the table of every target in the README
and the run's tables in ``runs/signoff.rst``. In short: setup slack +17.6 ps and hold slack +8.2 ps at
the worst corner, IR drop 6.1 mV of the 21 mV allowed, no DRC, LVS, antenna or router violation, 1,024
cycles a page on the workload, 73.1 mW on the workload at TT (an estimate, since the macros have typical
views only), on a die of 228.42 x 152.28 um with 51,204 placed cells.

What was run and what was not
-----------------------------

Run on the release layout: every check of the sign-off command, the project's floorplan, clock,
hold-buffer and SLVT checks, the scan shift through all 16 chains, the four-state reset check on the RTL and
both netlists, the equivalence proof of the routed netlist, and the property proofs of the two surviving
mutants on their units. Not run: a scan capture test or any pattern set, flat timing with a top, antenna
checks of the top's nets into the block's pins, and a proof of the two mutants on the whole design.

Known limitations
-----------------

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
