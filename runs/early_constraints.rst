Constraints in the early sign-off run
=====================================

The placed DEF was run through ``signoff run --early`` with the project's sign-off configuration. Two
groups failed::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
            fail input_delay/shift: 3 inputs have no set_input_delay: cfg_clk, core_clk, nand_clk
    FAIL  sdc          17 of 23 items passed
            fail driver/func: cfg_clk, core_clk, nand_clk and 1 more: driven by BUFx4_ASAP7_75t_R, and no
                 [[timing.port]] gives its driver; ...
            fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 2] ns ...)

Diagnosis
---------

A clock port that a mode does not use is an input without a delay, so it must be held by case analysis:
``scan_clk`` in functional use and the three functional clocks in shift. The ``sdc`` group wants every
driver, load and shift budget that the SDC sets to stand in a ``[[timing.port]]`` entry of the
configuration. A single driver for every port keeps that to one entry, so the clock ports lost their
separate BUFx4.

Fix
---

Both SDC files hold the idle clocks at 0 and drive every input from a BUFx2. A private copy of the
configuration with two more entries (every port: driver BUFx2_ASAP7_75t_R and 4 fF; shift mode: inputs and
outputs at 0 to 2 ns) was used to check the rest.

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After the SDC change
   * - constrained
     - 17 of 19
     - 19 of 19
   * - sdc, project configuration
     - 17 of 23
     - 17 of 23
   * - sdc, with the two port entries
     - not run
     - 23 of 23
   * - exceptions
     - 3 of 3
     - 3 of 3

With the two entries the run ended ``SIGNOFF PARTIAL``, the best verdict of an early run. The six ``sdc``
items that still fail with the project's own configuration are those entries, which belong in
``signoff/ebro_xpe.toml``.
