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

The two register files have straps of their own, which replace the mesh over each of them and 0.3 um
around it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Joined to
   * - M5
     - vertical
     - 0.216
     - 1.08
     - the M4 pins and the M6 mesh
   * - M7
     - vertical
     - 0.544
     - 2.16
     - the M6 mesh and the M8 straps

A register file is 8.36 um wide, less than two pitches of the mesh, so the mesh alone crosses it with one or
two M5 straps of each net. Its straps take 40% of the M5 tracks and half of the M7 tracks over the two
register files, which is 1.4% of the core, and leave the mesh elsewhere as it is. The margin of 0.3 um
is kept below the placement halo, because at 1.08 um the register file grid cut the mesh's M7 strap over
the rows between the two register files out of the south band.

Those rows are 3.8 um long and met the mesh's M5 only at their east end. One more pair of M5 straps of the
mesh's width runs 0.3 um inside their west end, over the whole height of the core, so no cell there is more
than 1.5 um of rail from an M5 strap.

The vias between M6 and M7 are cut at a pitch of 0.078 um, and those between M7 and M8 and between M8 and
M9 at 0.114 um. At the default pitch the cuts of the M6 to M7 vias stand 34 nm apart, under the 45 nm that
the V6 spacing rule needs.

Current
-------

The grid is sized for 110 mW at 0.7 V, the top of the block's estimate, which is 157 mA on each net. Of
this, 56 mW are the macros as the sign-off command counts them (5.8 mW for each of the eight SRAMs and
4.8 mW for each of the two register files, its added power included). Spread over the core of 33,840 um2
the mean density is 4.64 uA/um2. An SRAM draws 5.9 uA/um2 over its own area.

The workload's power on the routed block places the densest current elsewhere. Each register file draws
4.93 mW with its added power, 7.0 mA on 234 um2, which is 30 uA/um2 and five times an SRAM.

.. list-table::
   :header-rows: 1

   * - Part of the core
     - Power (mW)
     - Area (um2)
     - Density (uA/um2)
   * - South band, 33.48 um high
     - 16.96
     - 7,575
     - 3.20
   * - South band without the register files
     - 7.10
     - 7,107
     - 1.43
   * - Each register file
     - 4.93
     - 234
     - 30.1
   * - Bank row, SRAMs included
     - 49.83
     - 19,006
     - 3.75
   * - North band
     - 5.28
     - 7,385
     - 1.02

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

Register files
--------------

The table above holds for the mean density and for an SRAM. At a register file the current of one small
area must pass the vias between M4 and M7, so the number of cuts sets the drop there. The mesh alone gave
the west register file (``u_egress_fifo.u_high``) two M5 straps of each net and the east one
(``u_egress_fifo.u_low``) one. The figures below are for the VDD pin of the east register file at 7.0 mA,
with the cut resistances above.

.. list-table::
   :header-rows: 1

   * - Part
     - Mesh alone
     - Own straps
     - Drop, mesh alone (mV)
     - Drop, own straps (mV)
   * - Vias M4 to M5
     - 18 of two cuts
     - 144 of two or three cuts
     - 2.3
     - 0.3
   * - Vias M5 to M6
     - 5 of two cuts
     - 40 of four cuts
     - 8.3
     - 0.5
   * - Vias M6 to M7
     - 5 of 28 cuts
     - 20 of 28 cuts
     - 0.4
     - 0.1
   * - M7 straps over the register file
     - at most one of each net
     - four of each net
     -
     -

The sign-off IR check saw 6.1 mA of the 7.0 mA pass the five vias from M5 to M6, and 1.5 mA in the worst of
them. Without M7 straps over it the register file also fed the M6 mesh sideways to M7 straps up to 6.6 um
away. In the rows between the register files a buffer of the core clock tree drew 30 uA along
3.4 um of rail to the one M5 strap, which is about 2 mV on its own.

Measured drop
-------------

The sign-off IR check runs on the routed block at the power that its workload gives at TT with the macros'
added power (72.1 mW on the first layout, 73.1 mW on the signed-off layout), fed over every M9 pin shape with
ideal supplies. The first column is the layout of commit ``cd65cbd``, with the mesh alone, and the second the
signed-off layout of the release run of commit ``547b1f2``.

.. list-table::
   :header-rows: 1

   * - Net
     - Mesh alone
     - With the register file and channel straps
     - Share of 0.7 V
     - Worst place
   * - VDD
     - 16.1 mV
     - 6.1 mV
     - 0.87%
     - the VDD pin of the register file ``u_egress_fifo.u_high``
   * - VSS
     - 13.0 mV
     - 5.8 mV
     - 0.83%
     - a cell of the north band at x = 172 um, y = 120 um

With the mesh alone the worst drop was at the register files and twice the block's share. Their own straps
and the channel straps bring both nets within the 7 mV of the block, so the split of the 21 mV limit holds
as designed, with 14 mV left to the controller's grid. The worst VDD drop is still at the register files,
where the cuts and straps between M4 and M8 take most of it, and the worst VSS drop is now in the logic of
the north band, at the density that the grid was sized for.
