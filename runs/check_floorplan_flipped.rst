Floorplan check on a flipped macro
==================================

The floorplan check must fail when the layout leaves the plan. It was run on a copy of the placed DEF in
which bank 2 was turned from ``FN`` (mirrored, pins east) to ``N``::

    - g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 69228 34020 ) N ;

It stopped with exit code 1 on the orientation rule alone::

    FAIL  orientation            bank 2 is R0, not MY
    Error: check_floorplan.tcl, 277 check_floorplan: 1 rules failed on build/flow/scratch/flipped.def

On the placed DEF itself every rule passed:

.. list-table::
   :header-rows: 1

   * - Rule
     - Placed DEF
     - Flipped copy
   * - orientation
     - PASS
     - FAIL
   * - the ten other rules
     - PASS
     - PASS

The flipped copy keeps the macro's box where it was, so the channel, halo and pin rules still pass on it. A
macro moved off its place was not tried.
