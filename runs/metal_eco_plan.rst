ECO plan of revision 1.2 on the spare-cell base
===============================================

Revision 1.2 is made on the routed database of the spare-cell base (configuration ``ebro_xpe_spares``,
commit ``7dcc2e3``) as a metal-only change. The plan fixes what changes before the change is laid out:
the endpoints, the gates in spare kinds, the spares that take them, the nets that are routed again and the
layers that stay.

Changed endpoints
-----------------

The change reaches the 16 flops of ``COMMANDS`` through their D inputs and the read data bits 9 and 8
through ``csr_rdata[9]`` and ``csr_rdata[8]``. Their slack on the routed base, on the flow's own extraction
with the grade's constraints and one corner loaded a session (``make metal-timing``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``u_csr.commands[15:0]``
     - +136.2 ps (bit 14)
     - +109.8 ps (bit 10)
     - +477.9 ps (bit 15)
     - +27.4 ps (bit 1)
   * - ``csr_rdata[9:8]``
     - +409.4 ps (bit 8)
     - +164.4 ps (bit 9)
     - +549.7 ps (bit 8)
     - +73.6 ps (bit 9)

The base was repaired to the grade's uniform margin, with no margin kept for the change.

Gates in spare kinds
--------------------

The change was synthesized with the spare kinds alone (``runs/spare_kinds.rst``) and written as a patch
description of ten gates between existing pins (``eco/metal_patch_1_2.txt``): four OR4 over the 16 QN
outputs of ``COMMANDS`` and a fifth over those four (the counter's any-zero term), a NAND2 of that term with
the increment's first carry and an inverter after it, which take the three loads of the bypassed inverter
``_52711_``, and for the ID row a NAND2 and an inverter on bit 9 and a tie-high on one input of
``_52181_`` for bit 8. The bypassed inverter stays in place with its input connected and its output
unloaded. The patched synthesized netlist with stand-in spares proved equivalent to revision 1.2's RTL,
and the same patch without bit 9's load did not (``make spare-patch-proof spare-patch-proof-bad``).

Spares
------

Each gate was bound to the free spare of its kind whose connections are shortest by Manhattan distance on
the routed base, in two passes so that the second sees the spares bound in the first, with an x2 cell
taken where the connections pass 20 um and one is as near (``make metal-plan``). Both clusters in use lie in
the west column's CSR rows, cluster 42 at (1.8 to 3.7, 127.4 um) and cluster 52 at (1.8 to 3.7, 143.1 um).

.. code-block:: text

   any_zero_low         spare_52_or4_2     # OR4x2_ASAP7_75t_L, 50.3 um of connections
   any_zero_mid_low     spare_42_or4_0     # OR4x1_ASAP7_75t_L, 49.3 um of connections
   any_zero_mid_high    spare_42_or4_2     # OR4x2_ASAP7_75t_L, 35.4 um of connections
   any_zero_high        spare_42_or4_3     # OR4x1_ASAP7_75t_L, 25.0 um of connections
   any_zero             spare_42_or4_1     # OR4x1_ASAP7_75t_L, 18.5 um of connections
   carry_held_n         spare_42_nand2_1   # NAND2x2_ASAP7_75t_L, 50.4 um of connections
   carry_held           spare_42_inv_0     # INVx1_ASAP7_75t_L, 16.0 um of connections
   version_9_n          spare_52_nand2_1   # NAND2x2_ASAP7_75t_L, 15.9 um of connections
   version_9            spare_52_inv_0     # INVx1_ASAP7_75t_L, 10.7 um of connections
   version_high         spare_42_tiehi_0   # TIEHIx1_ASAP7_75t_L, 7.0 um of connections

The plan called for each candidate mapping to be estimated at SS with its routes. That was not done for
alternatives: the binding above was routed and timed, and its least setup slack on the changed endpoints
(+107.9 ps at SS, in the ECO's record ``runs/metal_eco.rst``) left no reason to try another.

Nets and layers
---------------

Applying the patch changes the pins of 34 nets: the 16 QN nets of ``COMMANDS`` (each gains a spare input),
the carry at ``_52711_/A`` (``net9912``, which gains the NAND2 and hands ``_52715_/A1`` to the inverter after
it), the ID row select ``_25335_`` (gains an input), bit 9's other-row term ``_25393_`` (hands
``_52185_/C2`` over and gains an input), the output of ``_52711_`` and the repair net ``net1897`` ahead of
``_52181_/B`` (each left with its driver alone), the nine new spare outputs, and the tie-high and tie-low
nets of clusters 42 and 52 (their spare inputs leave them, and ``_52181_/B`` joins one). These are the nets to
route again, on M2 to M4. A net that only gains pins keeps its old wire and gains a branch. Every other net's
wiring, and every wire and via from V4 and M5 up, is held.

Goals
-----

The configuration ``ebro_xpe_metal_eco`` holds the plan's goals: no cell added, removed, moved or resized,
at most 34 nets rerouted, and ``[frozen]`` keeping base layers, placement, clock tree, pins, pin order,
outline and ports, with V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad held under ``layers``. The count of
34 was known from the netlist trial of the patch (``metal_patch: 10 spares used, 34 nets whose pins
change``) before the ECO stage ran, but it was written into the configuration after the first run of the
stage, which routed those 34 nets, and before the first sign-off run.
