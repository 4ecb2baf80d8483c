Spare kinds and the metal patch of revision 1.2
===============================================

The spare clusters of release 1.3 hold the kinds that a trial synthesis of two small changes asked for. Each
change is written as the logic that an ECO adds between nets that the base netlist already has
(``eco/spares/rev_1_1_change.sv`` and ``eco/spares/rev_1_2_change.sv``), and synthesis maps it with only the
candidate kinds allowed, at the drives that the flow allows and in the LVT flavour (``make spare-kinds``).
The mapper refuses a library without a buffer, so BUFx2 is allowed and the run fails if a result holds one.

Trial mapping
-------------

Revision 1.1's change is the carry out of ``STRIPE_ERRORS`` with an increment of 0, 1 or 2, forced onto the
16 sum bits of the existing adder, and the ID row term of read bit 8. Revision 1.2's change is the all-ones
term of ``COMMANDS`` on the first carry of its increment and the ID row term of read bit 9. Its bit 8 needs no
gate, because the ID row reaches bit 8 through one input of ``_52181_``, which moves to a tie-high net.

.. list-table::
   :header-rows: 1

   * - Kind
     - Revision 1.1
     - Revision 1.2
   * - INV
     - 19
     - 2
   * - NAND2
     - 16
     - 2
   * - NOR2
     - 1
     - 0
   * - OR4
     - 5
     - 5
   * - AO21
     - 1
     - 0
   * - OA21
     - 1
     - 0
   * - TIEHI
     - 0
     - 1
   * - AND4, AOI22, OAI22, XOR2
     - 0
     - 0
   * - Cells
     - 43
     - 10

::

    spares: rev_1_1_change takes 43 cells
    spares: rev_1_2_change takes 10 cells

The first run of revision 1.2 stopped on a buffer that synthesis had put after the tie cell as a port buffer
(``spares: the mapping of rev_1_2_change holds a buffer, which is no spare kind``). The script now asks for
no port buffers.

Every wide term comes out as OR4, because the scan flops give QN only. AND4 found no use. The saturation of
1.1 forces each of the 16 sum bits with an OR, which the mapper builds from an inverter and a NAND2, so that
change takes 35 of its 43 cells in those two kinds.

Flavour
-------

The spare logic is LVT. A metal-only change cannot swap a flavour later, and the changed endpoints must meet
the grade's 909 ps with the spares' own drive. At SS, with a 20 ps input slew and 5.76 fF of load, a NOR2x1
rises in 50.8 ps as RVT, 38.8 ps as LVT and 31.2 ps as SLVT. Its leakage at TT, averaged over input states,
is 82 pW as RVT, 807 pW as LVT and 8.3 nW as SLVT. SLVT would therefore multiply the leakage of the idle
reserve by ten for a fifth less delay, and it stays reserved for setup repair.

Cluster content
---------------

The proposed cluster holds 13 cells. Kinds that neither trial used are left out, and the x2 drives are there
for a long hop. Areas are from the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - OR4x1_ASAP7_75t_L
     - 2
     - 0.204
   * - OR4x2_ASAP7_75t_L
     - 1
     - 0.117
   * - INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_L
     - 1 each
     - 0.102
   * - NAND2x1_ASAP7_75t_L, NAND2x2_ASAP7_75t_L
     - 1 each
     - 0.233
   * - NOR2x1_ASAP7_75t_L
     - 1
     - 0.087
   * - AO21x1_ASAP7_75t_L
     - 1
     - 0.087
   * - OA21x2_ASAP7_75t_L
     - 1
     - 0.102
   * - SDFHx1_ASAP7_75t_R
     - 1
     - 0.365
   * - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - 0.087
   * - Cluster
     - 13
     - 1.385

Sixty clusters hold 780 cells and 83.1 um2. Against the grade's routed layout, with 7,655.2 um2 of standard
cells and about 48,950 standard cells (4,327 SLVT cells at 8.84%), that is 1.09% of the area (limit 3%) and
1.59% of the cells (plan about 1.5%).

The plan asks that the clusters within reach of the CSR's core-side registers hold twice the trial's count of
each kind. With four clusters in reach, the content holds twice revision 1.2's count of every kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Twice revision 1.2
     - Four clusters
   * - OR4
     - 10
     - 12
   * - INV
     - 4
     - 8
   * - NAND2
     - 4
     - 8
   * - TIEHI
     - 2
     - 4

Three clusters in reach hold only 9 OR4, so the spare check must find at least four within 30 um of route of
``u_csr.commands``. Revision 1.1's counts of NOR2, OR4, AO21 and OA21 are also held twice, but its 19
inverters and 16 NAND2 are not: a change that forces all 16 bits of a counter needs about ten clusters' worth
of those two kinds, or gates used with inputs left on the cluster's tie cells.

Patch of revision 1.2
---------------------

The patch is ``eco/metal_patch_1_2.txt``, the trial's netlist of revision 1.2 with its ports bound to pins of
the base netlist (revision 1.1 as synthesized for 1.0). The increment of ``COMMANDS`` enters at the first
carry, ``_25920_`` (``command_run`` and bit 0, from ``_52710_``), and its inverse ``_25921_`` from
``_52711_``. Every higher carry is built from these two, and bit 0 holds by itself when the carry is gated.
The ID row is ``_25335_`` (the row select, low on the ID row, from ``_52125_``).

.. list-table::
   :header-rows: 1

   * - Spares
     - Inputs
     - Loads moved onto the output
   * - 4 OR4, then 1 OR4
     - QN of ``u_csr.commands[15:0]``
     - the NAND2 below
   * - NAND2
     - the carry on ``_52711_/A``, the OR4 above
     - ``_52712_/B``, ``_52713_/B``
   * - INV
     - the NAND2
     - ``_52715_/A1``
   * - NAND2, INV
     - ``_52125_/Y`` and ``_52184_/Y`` (bit 9's term of the other rows)
     - ``_52185_/C2``
   * - TIEHI of a cluster
     -
     - ``_52181_/B`` (bit 8)

The inverter ``_52711_`` is bypassed and stays with its input connected and its output unloaded. On the
grade's routed netlist, which comes from the same synthesis, the carry reaches ``_52715_/A1`` and
``_52711_/A`` through a hold buffer (``hold9375``), so the spares read the carry at ``_52711_/A`` and keep
it in their path. ``_52181_/B`` hangs there behind a repair buffer (``rebuffer1897``), which the patch leaves
unloaded. Every other pin named by the patch is found on the same net as in the synthesized netlist.

A statement of the description names a spare by a label and its kind, moves one input of a spare, or moves
one load pin of the base::

    spare LABEL KIND
    pin LABEL PIN SOURCE
    load INSTANCE/PIN SOURCE

A source is ``INSTANCE/PIN``, meaning the net on that pin of the base, or the label of a spare, whose output
then drives a new net ``eco_LABEL``. A tie cell given as a spare (TIEHI or TIELO) lends its existing net.
``eco/metal_patch.tcl`` reads a description and applies it to the open database with a binding of labels
to spare instances, which the plan chooses by slack and route. It refuses a spare of another kind, a spare
whose output is already used, a pin that is missing or not an input, and a spare pin given as a load, and it
lifts dont_touch only for each move. It returns the nets whose pins changed.

Proof
-----

``make spare-patch-proof`` applies the patch in the place-and-route tool to the synthesized base with four
unplaced clusters of the CSR's content from the spare settings, the labels bound to the first free spare of
each kind, and proves the netlist against the RTL of revision 1.2 by the routed rule, with no cell dropped or
guessed::

    metal_patch: 10 spares used, 34 nets whose pins change
    0 tap cells deleted from build/spare_trial/patched/ebro_xpe.v
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    boxes, compared at their pins alone: 10; no_guess: nothing was dropped or guessed but what READ.md 8 excuses
    proof took 37 s

The unused spares, with their outputs open, did not stop the proof. ``make spare-patch-proof-bad`` applies
the patch without the load of bit 9, which must not pass, and it does not::

    diagnosis: suspect: u_csr.csr_rdata[9]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) net at its data, should be the
    complement of the golden's _6340_[9]; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

Given a binding with an OR4 for the NAND2 of the carry, or one NAND2 for two labels, the patch script stops::

    metal_patch: carry_held_n needs a NAND2, spare_3_or4_0 is a OR4x1_ASAP7_75t_L
    metal_patch: spare_0_nand2_0 is bound twice

Nets of the change
------------------

The 34 nets are the 16 QN nets of ``COMMANDS``, the carry and its inverse, the two nets of the ID row's term
and the term of bit 9, nine new nets, and five tie nets of the three clusters that the binding used (a spare
input leaves its tie net, and bit 8 joins a tie-high net). That is 29 signal nets and one or two tie nets a
cluster used. On the routed base a repair buffer between ``_52125_`` and ``_52181_`` adds one net, so the
ECO's goal for nets rerouted is 30 plus the tie nets of the clusters that the binding takes. The patch script
prints the exact count on the routed database.

Slack of the changed endpoints
------------------------------

The base with spares is not routed yet. On the grade's routed layout, which comes from the same synthesis
and has no spares, the changed endpoints have this slack with extracted wires:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_csr.commands[15:0]``, worst
     - +161.1 (bit 11)
     - +36.3 (bit 1)
   * - ``u_csr.csr_rdata[8]``
     - +228.6
     - +25.9
   * - ``u_csr.csr_rdata[9]``
     - +247.1
     - +25.1

The worst path into ``COMMANDS`` starts at ``u_csr.command_toggle`` in the cfg_clk domain and runs through
``_52710_``, the two hold buffers and ``_52711_`` into the carry chain::

    37.4  536.4 ^ _52710_/Y (AND5x1_ASAP7_75t_SL)
    28.5  565.0 ^ hold9374/Y (BUFx2_ASAP7_75t_R)
    27.2  592.2 ^ hold9375/Y (BUFx2_ASAP7_75t_R)
     9.1  601.3 v _52711_/Y (INVx1_ASAP7_75t_SL)
    ...
   163.2   slack (MET)

The patch replaces ``_52711_`` on that path with a NAND2 and, for bit 1, an inverter, and adds the hops to
and from their cluster. At about 50 ps for each 30 um hop, two hops and two gates stay within the 161 ps.
The all-ones term starts at core_clk flops and passes two OR4 levels before the NAND2. These are estimates
from the grade's layout, not timing of the patch.

Open
----

The patch has been applied to a netlist only, not to a routed database, so its timing is estimated above and
not measured. The count of clusters within reach of the CSR is assumed, not measured. The stand-in clusters
of the proof take their content from the current spare settings, not from the content proposed here.
