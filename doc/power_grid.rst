Power grid
==========

The grid carries VDD and VSS from the controller's M9 straps down to the cell rails and the macro pins. It is
built by ``flow/power_grid.tcl`` after the pins are placed, and its M9 straps are the block's supply pins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails under every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - fine mesh, and the straps over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - fine mesh
   * - M7
     - vertical
     - 0.544
     - 10.8
     - between the fine mesh and the top's grid
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - the top's grid
   * - M9
     - vertical
     - 1.6
     - 21.6
     - the top's grid and the block's supply pins

M3 and M4 carry no straps. M4 holds the supply pins of both macro types, which run across each macro at a
pitch of 0.768 um for each net, and the M5 straps that pass over a macro are joined to them. Signals use M2
to M7, so the M8 and M9 straps share no layer with routing.

The vias between M6 and M7 are cut at a pitch of 0.078 um, and those between M7 and M8 and between M8 and
M9 at 0.114 um. At the default pitch the cuts of the M6 to M7 vias stand 34 nm apart, under the 45 nm that
the V6 spacing rule needs.

Current
-------

The grid is sized for 110 mW at 0.7 V, the top of the block's estimate, which is 157 mA on each net. Of
this, 56 mW are the macros as the sign-off command counts them (5.8 mW for each of the eight SRAMs and
4.8 mW for each of the two register files, its added power included). Spread over the core of 33,840 um2
the mean density is 4.64 uA/um2. An SRAM draws 5.9 uA/um2 over its own area, which is the densest part of the
block.

Drop budget
-----------

The specification allows 3% of the supply, 21 mV, on each net. The block and the controller's grid above it
share that limit, since their drops add. The block is designed for a third of it, 7 mV, which leaves 14 mV for
the bumps and the top's M9 straps.

Each level is a set of parallel straps fed by the level above at the crossings. A strap of width w and sheet
resistance r that collects the current of a band as wide as its pitch p, and is fed at points L apart, drops
J p (r / w) L^2 / 8 halfway between them. Sheet resistances are those of the kit's wire tables at minimum
width (1.27, 0.83, 0.46, 0.38, 0.40 and 0.34 ohm per square on M1, M2, M5, M6, M7 and M8), and a via cut is
17.2 ohm on V2 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.

.. list-table::
   :header-rows: 1

   * - Part
     - Fed every (um)
     - Drop, mean density (mV)
     - Drop, over an SRAM (mV)
   * - Rails on M1 and M2 together
     - 5.4
     - 0.25
     - (M4 pins) 0.08
   * - Via stack from M2 to M5, one cut each
     - 5.4
     - 0.63
     - (V4) 0.29
   * - M5 straps
     - 5.4
     - 0.35
     - 0.45
   * - Vias M5 to M6, two cuts
     - 5.4
     - 0.80
     - 1.01
   * - M6 straps
     - 10.8
     - 0.48
     - 0.61
   * - Vias M6 to M7
     - 10.8
     - 0.11
     - 0.13
   * - M7 straps
     - 21.6
     - 2.15
     - 2.73
   * - Vias M7 to M8
     - 21.6
     - 0.16
     - 0.20
   * - M8 straps
     - 21.6
     - 1.24
     - 1.58
   * - Vias M8 to M9
     - 21.6
     - 0.07
     - 0.09
   * - Total
     -
     - 6.2
     - 7.2

M7 and M8 take most of the drop, and their widths set the total. The rails and the fine mesh keep the stock
pitch of the platform, which fits the row pairs and the 0.54 um rail spacing.

Feed points
-----------

The block is fed over its M9 straps, which are its supply pins and are continued by the controller's M9
straps at the same 21.6 um pitch. The top's own drop from the bumps to those straps belongs to its share of
the limit, so feeding the block along the whole of each M9 strap stands for the top's grid as seen at the
block edge. The figures above are estimates from the wire tables. The sign-off IR check measures the drop on
the routed block at the power that its workload gives.

Measured drop
-------------

The sign-off IR check on the routed block, at the 72.1 mW that its workload gives at TT with the macros'
added power, fed over every M9 pin shape with ideal supplies, found the following.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Mean drop
     - Worst place
   * - VDD
     - 16.1 mV
     - 2.30%
     - 1.8 mV
     - the VDD pin of the register file ``u_egress_fifo.u_low``
   * - VSS
     - 13.0 mV
     - 1.86%
     - 1.5 mV
     - the south band under the register files

Both nets pass the 3% limit, but the worst drop is twice the 7 mV that the block was designed for, and it
lies at the register files and the bottom rows of the south band, where the mean density of the estimate
does not hold. The budget split with the controller's grid (7 mV here, 14 mV above) is therefore not met
there, and the M8 straps near the south edge and the register files' supply pins are the first places to
strengthen.
