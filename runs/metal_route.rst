Routing of a metal-only ECO
===========================

Revision 1.2 is made on the routed database of the spare-cell base, and only the nets whose pins change may
be routed again. Every other net keeps its wiring, and no wire or via from M5 up may change. The
place-and-route tool cannot do this on the database itself: its detailed router moves the wires of
neighbouring nets and clock trunks out of the way, whatever their wire type or dont_touch, and lowering the
top routing layer on a routed database stops at the old guides (DRT-0155). ``eco/metal_route.tcl`` therefore
routes the changed nets in a second, scratch session in which every held net is special wiring, and brings
their new wires back into the database.

Method
------

The script reads the routed base (database or DEF), applies the connection edits if a script is given, and
takes the changed nets from a list. A changed net that only gained pins in the session keeps its wire, and
the router adds the branches to its new pins. Every other changed net loses its wire, and the script warns
when that wire reached above the routing layers. The patched design is written as a DEF.

The scratch session starts from that DEF, copies the shapes of every held net into special wires and marks the
net special, then runs global and detailed routing on M2 to M4 with antenna cures by metal only. It fails if
the cell count changes. Back in the first session, the changed nets' routing is read from the scratch DEF and
written into their wires with the database's wire encoder, so the held nets are never touched. The complete
result is then checked by the router (``detailed_route -check_only``) and for opens (``check_wiring``), and
any violation fails the stage before a file is written. Each changed net's routing in the written DEF must
equal the scratch route's.

.. list-table:: Inputs (environment)
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``METAL_ROUTE_INPUT``
     - routed base, or a copy with its connections already edited (``.odb`` or ``.def``)
   * - ``METAL_ROUTE_EDITS``
     - optional Tcl script that edits the connections in the same session
   * - ``METAL_ROUTE_NETS``
     - file of the changed nets, one a line; it is read after the edits, which may write it
   * - ``METAL_ROUTE_OUT``
     - result folder, ``build/metal_eco/final`` by default
   * - ``METAL_ROUTE_LAYERS``
     - routing layers, ``M2-M4`` by default

The result folder holds ``ebro_xpe.odb``, ``ebro_xpe.def`` and ``ebro_xpe.v`` (without fill), the patched and
scratch DEFs, both violation reports, ``antenna.txt`` and ``nets.txt``. The database should be given rather
than the DEF: from the DEF the NETS section comes out the same, but the members of GROUPS and the declarations
of the netlist are written in another order.

Demonstrations
--------------

Both ran on the 1.1 GHz grade's routed layout, which has no spares, with 4 threads. The first destroys and
routes again three short nets near x = 100 um, y = 72 um that had only changed wires. The second moves one
load (``_40852_/B``) from ``_03411_`` to the nearby ``_03405_``, with the patch procedures of
``eco/metal_patch.tcl`` and the single statement ``load _40852_/B _40828_/B``.

::

    metal_route: _03405_ had wire on M2 M3, kept
    metal_route: _03411_ had wire on M2 M3 M4
    metal_route: routed _03405_ on M2 M3 M4, 5.74 um
    metal_route: routed _03411_ on M2 M3 M4, 3.29 um
    metal_route: 2 nets routed, 9.04 um of wire, 0 routing violations (0 in the scratch route), 0 wiring faults, 6.5 s

.. list-table::
   :header-rows: 1

   * - Net
     - Base layers, length
     - Result layers, length
   * - ``_03402_``
     - M2 M3 M4, 4.04 um
     - M2 M3 M4, 4.04 um (other tracks)
   * - ``_03399_``
     - M2 M3, 4.90 um
     - M2 M3 M4, 4.93 um
   * - ``_03400_``
     - M2 M3, 4.19 um
     - M2 M3 M4, 4.21 um
   * - ``_03405_`` (gains ``_40852_/B``)
     - M2 M3, 4.68 um
     - M2 M3 M4, 5.74 um, old wire kept and one branch added
   * - ``_03411_`` (loses ``_40852_/B``)
     - M2 M3 M4, 6.30 um
     - M2 M3 M4, 3.29 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Rerouted nets
     - Moved load
   * - DEF lines that differ from the base outside the changed nets' NETS entries
     - 0 of 1,741,577
     - 0 of 1,741,581
   * - Lines of the changed nets on M5 and up, or with a via from V4 up
     - 0
     - 0
   * - Router violations on the complete result, and in the scratch route
     - 0 and 0
     - 0 and 0
   * - Wiring faults, antenna violations
     - 0, 0
     - 0, 0
   * - Netlist against the base
     - equal
     - one pin (``_40852_ .B``) on ``_03405_``
   * - Wall time of the stage, of which detailed route in the scratch session
     - 8.0 s, 3.7 s
     - 7.3 s, 3.1 s
   * - Peak memory, first session and scratch session
     - 0.8 GB, 0.8 GB
     - 0.8 GB, 0.8 GB

The comparison removed the changed nets' entries from both DEFs and compared the remaining files whole, so the
special nets, the held nets and every other section are equal to the base byte for byte. The three nets also
routed without violations on M2 and M3 alone. Two runs, one from the database and one from the DEF, gave the
same NETS section.

Bad-ECO faults
--------------

``eco/metal_route_fault.sh`` damages a result DEF in place, for the configuration's fault entries. The
``wire`` kind moves the first vertical M5 wire of a net outside the changed nets by 48 nm, and the ``cell``
kind adds a BUFx2 on the first changed net, on the place of one of that net's cells::

    sh eco/metal_route_fault.sh wire build/metal_eco/final/ebro_xpe.def build/metal_eco/final/nets.txt
    sh eco/metal_route_fault.sh cell build/metal_eco/final/ebro_xpe.def build/metal_eco/final/nets.txt

On the moved-load result the first moved the M5 wire of ``_00002_`` from x = 14.172 to 14.220 um, which the
router's check reports as 13 violations and 11 wiring faults. The second added ``eco_fault_buffer`` at
(100.710, 75.330) on ``_03405_``, with 11 violations and 1 wiring fault. Both DEFs read without error. Given
the first DEF as input, the stage failed with 13 violations and wrote no result.

What failed on the way
----------------------

* ``read_def -incremental`` of a DEF that holds only the changed nets leaves their wires empty, so the new
  routing is encoded by the script instead.
* A changed net that keeps its wire cannot take a second wire, so its old one is removed just before the new
  routing is encoded.
* The netlist first kept about 15,000 SLVT fill cells, because the fill list of the base settings lacks them.
  Fill is now found by the masters' CORE_SPACER type.
* Routing on M2 alone stops in global routing (GRT-0229, no vertical layer), and the stage fails with the
  scratch log's last lines.

Unchecked
---------

* The sign-off frozen check was not run on these results or on the fault builds, and no GDS was made.
* The rerouted nets were not extracted or timed.
* The spare-cell base and the revision 1.2 patch were not routed, because the base was not yet built. On the
  grade's layout the QN net of ``u_csr.commands[5]`` reaches M5. In the patch such nets only gain a spare
  input, so they keep their wire. A net that loses a pin and has wire above M4 would lose it, which the stage
  reports as a warning and the frozen check would fail.
* The crash of the scratch conversion on a session read from the database was not tried.
