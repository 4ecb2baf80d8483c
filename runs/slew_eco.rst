Slew on long scan-enable branches
=================================

The first whole sign-off run, from commit ``5e23520``, passed every check that had finished when it was
stopped (bench, coverage, mutants, gate-level simulation, equivalence, crossings, placement, macros, grid,
routing, power, IR, DRC and LVS), but failed the electrical check at SS in both modes::

    FAIL  electrical   11 of 13 items passed, 263 s
        fail slew/func/SS: 67 pins over; worst u_scoreboard.entry_pending_group[144]$_DFFE_PP_/SE 0.3742 ns (at most 0.32)

It was stopped there, before its constraint audit, because the fix changes the layout that the audit reads.

Diagnosis
---------

Every failing pin hangs on a branch of the ``scan_en`` tree or on a buffer that the placement stage's repair
put in. The worst net, ``net444``, has a BUFx3 at x = 149 um driving 18 scan-enable pins at x = 50 to 59 um,
with 31 fF and 4.1 kohm of wire. The place-and-route timer puts the far pins at 234 ps, while OpenSTA on the
same DEF and SPEF puts them at 392 ps, close to the sign-off command's 374 ps. The parasitics agree within
10%, so the gap lies in how the slew degrades along a long resistive wire. The flow's repair at global
routing works with a 25% slew margin against its own timer, which covers short nets but not these.

The same placement gave another layout (``runs/ir_grid.rst``) a clean electrical check. The two layouts part
at the timing repair after the clock tree, and only this one routed the long branches this way.

Fix
---

The trim after routing (``flow/eco.tcl``) writes the routed DEF and its SPEF, and OpenSTA
(``flow/slew_targets.tcl``) lists the driver of every pin whose slew at SS is within a tenth of the 320 ps
limit. Each buffer or inverter among the drivers takes the strongest size of its kind (BUFx12f or INVx8),
and its nets are routed again with the schedule's. Clock and schedule cells are never touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over 288 ps (OpenSTA, SS)
     - 191 on 25 drivers
     - 6 on 4 drivers
   * - Worst slew on a switching pin (OpenSTA, SS)
     - 392.1 ps
     - 292.0 ps
   * - Drivers upsized
     -
     - 23 (two others are gates and are left as they are)
   * - Sign-off electrical check
     - 67 pins over 320 ps
     - 13 of 13 items passed
   * - Sign-off setup and hold slack
     - +17.0 ps, +8.2 ps
     - +17.6 ps, +8.2 ps

The four drivers left are a NOR2 behind ``test_mode`` whose output is constant in both modes, which the
command does not judge (365 ps), and three at 289 to 292 ps. The figures after come from the routed layout of
commit ``ac9aef8`` with a run of the command's slack and electrical checks. The root cause, a tree buffer
placed far from its loads, is left in the placement stage.
