Metal-only ECO of revision 1.2
==============================

Revision 1.2 was made on the routed base with spare cells by the plan in ``runs/metal_eco_plan.rst``
(``make metal-layout``, commit ``d770d29``, four threads). The stage reads the routed base, binds the
patch's ten gates to their spares, moves the pins, takes the old wire off the nets that lose a pin, and
routes the 34 changed nets on M2 to M4 in a scratch session in which every other net is special wiring. The
new routes are then written into the base database, where no other net was touched.

.. code-block:: text

   metal_patch: 34 nets whose pins change
   metal_route: 34 nets routed, 315.32 um of wire, 0 routing violations (0 in the scratch route), 0 wiring faults, 8.1 s

The first run stopped on the output of the bypassed inverter, which the patch leaves with its driver alone
and which the router therefore does not route (``metal_route: _25921_ was not routed``). Such a net now keeps
no wire, and the stage says so.

Changed masks
-------------

Shapes that differ from the base, in the signal and special nets (``make metal-masks``):

.. code-block:: text

   M1       56 shapes added     49 removed
   M2      166 shapes added     88 removed
   M3      224 shapes added     21 removed
   M4       61 shapes added      2 removed
   V1       56 shapes added     49 removed
   V2       80 shapes added     25 removed
   V3      112 shapes added      0 removed
   changed_masks: 7 layers differ: M1 M2 M3 M4 V1 V2 V3

The M1 shapes are the landing of V1 vias on the cell pins. No route needed M5, so the held set was not
lowered. The sign-off's frozen check, run alone on this layout before the whole run, passed 19 of 19 items:
base layers, placement, clock tree, pins, pin order, outline and ports kept, and nothing changed on V4 and
M5 up.

Changed endpoints
-----------------

Slack on the flow's own extraction, one corner loaded a session (``make metal-timing``):

.. list-table::
   :header-rows: 1

   * - Endpoints and check
     - Base
     - ECO
   * - ``u_csr.commands[15:0]`` setup at SS
     - +136.2 ps (bit 14)
     - +107.9 ps (bit 14)
   * - ``u_csr.commands[15:0]`` hold at SS
     - +109.8 ps (bit 10)
     - +120.5 ps (bit 15)
   * - ``u_csr.commands[15:0]`` setup at FF
     - +477.9 ps (bit 15)
     - +463.2 ps (bit 15)
   * - ``u_csr.commands[15:0]`` hold at FF
     - +27.4 ps (bit 1)
     - +29.1 ps (bit 0)
   * - ``csr_rdata[9:8]`` setup at SS
     - +409.4 ps (bit 8)
     - +408.9 ps (bit 8)
   * - ``csr_rdata[9:8]`` hold at SS
     - +164.4 ps (bit 9)
     - +164.9 ps (bit 9)
   * - ``csr_rdata[9:8]`` setup at FF
     - +549.7 ps (bit 8)
     - +549.5 ps (bit 8)
   * - ``csr_rdata[9:8]`` hold at FF
     - +73.6 ps (bit 9)
     - +73.8 ps (bit 9)

The any-zero tree and the held carry cost the counter 28.3 ps of setup at SS, and no endpoint of the change
misses.

Own checks
----------

The clock check after routing gives the base's figures unchanged (mean 304.7 ps, latest sink 317.9 ps, skew
27.1 ps, every SRAM offset within 15 ps of plan), since no clock net changed. Hold buffers are 6.15% and
SLVT cells 9.49% without the spares. Scan shift passes through all 16 chains in 976 cycles, the four-state
reset simulation leaves no unknown in 7,343 checks of revision 1.2's RTL, its synthesized netlist and the
ECO's netlist, and the ECO's netlist proves equivalent to revision 1.2's RTL. That proof ended inconclusive
with the hints of revision 1.1's synthesis (``no relation between the registers was found``) and passed in
28 s with those of revision 1.2's. The abstract equals 1.1's. Of the 724 spares the ECO used 10, in clusters
42 and 52 (``build/metal_eco/handoff/ebro_xpe_spares.csv``).

Not run on the ECO: the floorplan check, whose chain tracer follows buffers and inverter pairs but not the
odd inverter chains that repair leaves on routed layouts (it fails the same way on the grade's routed
layout), and the spare check, whose rule that every spare output is open does not hold for used spares.

Sign-off
--------

The record run (``signoff run signoff/ebro_xpe_metal_eco.toml -j 4 --record``, beside the base's at four
jobs, about 94 min) passed and wrote the ECO's 16 figures to ``runs/signoff.csv``. Its least setup slack at
SS, +51.5 ps, lies on a path outside the change, so every changed endpoint has at least that.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 166 s
   PASS  goals        9 of 9 items passed, 0 s
   pass rev12_commands_wraps | caught by bench:run/test=csr: BENCH FAIL, after: ERROR cycle 534878: register 00c reads 00000001, expected 0000ffff
   pass held_wire_moved | caught by frozen:layer/M5: 1 changes: _00002_ (wire new at 11.532 117.084)
   pass cell_added | caught by frozen:base_layers: 1 changes: eco_fault_buffer (BUFx2_ASAP7_75t_R new at 8.1 137.97 MX)
   SIGNOFF PASS ebro_xpe_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures of the goals were 0 cells added, removed, moved and resized and 34 nets rerouted. The fault
copies of the project leave out built files over 1 MB unless a fault names them, and each fault above was
caught by the rule it was made for, not by a missing file.
