Integration notes
=================

Ebro-XPE is placed once in the controller, beside the write-buffer manager,
with its north edge facing the buffer manager, its south edge facing the
channel scheduler and the NAND channels, and its west edge facing the clock
and reset block and the configuration bus.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What the top must provide
   * - ``core_clk``
     - 1.0 GHz
     - the reference; insertion delay inside the block is at most 350 ps,
       matching the neighbors
   * - ``cfg_clk``
     - 500 MHz
     - divided from ``core_clk``'s source, rising edges aligned with every
       second ``core_clk`` edge; the phase error between the two pins must
       stay within 20 ps at both corners
   * - ``nand_clk``
     - 400 MHz
     - any phase; asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - used only with ``test_mode`` high

The block's constraints carry the 20 ps cfg/core phase error as inter-clock
uncertainty. A larger error at the top needs new constraints and a new
timing run.

Resets
------

The three reset pins are asynchronous at the block's edge and active low.
Each may be asserted alone. The pulse must last at least three cycles of its
domain's clock with the clock running. The outcome of each reset alone is
tabled in the interface chapter.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, in and out
   * - ``host_``, ``reloc_``, ``spill_``, ``fill_``, ``release_``
     - north
     - ``core_clk``
     - 400 ps
   * - ``readret_out_``
     - north
     - ``core_clk``
     - 500 ps
   * - ``readret_in_``
     - south
     - ``core_clk``
     - 500 ps
   * - ``sched_cmd_``, ``sched_status_``
     - south
     - ``core_clk``
     - 450 ps
   * - ``egress_``
     - south
     - ``nand_clk``
     - 1.1 ns
   * - ``csr_``
     - west
     - ``cfg_clk``
     - 1.1 ns

Outside delays count from the mean clock arrival at the block's registers.
The minimum is 0 ps on every port, so hold is met against a neighbor that
launches at its clock edge.

Power
-----

The block's grid continues the top's M8 and M9 straps at the top's pitch.
The block's share of the static IR-drop budget is given in the power-grid
chapter, and the top's own drop adds to it.

Antennas
--------

The block's abstract carries no antenna data. The abstract writer has no
option for it, and the kit's LEF gives no gate or diffusion area for any cell
and no antenna rule for any layer, so there is nothing to carry. An antenna
check of the top against the abstract therefore sees no gate behind the
block's input pins.

Of the 868 signal inputs, 793 reach cells inside the block and 75 are unread.
Each reaches at most six cell inputs, mostly a BUFx2 to BUFx4 port buffer,
and none reaches a diode, a cell output or a macro pin, so the block adds gate
area to a top net and no diffusion.

The top must check the nets that end at the block's input pins flat. It reads
the routed DEF from the hand-off views in place of the abstract, so that each
net is counted from the top's driver through the pin to the block's gates,
and applies the antenna rules that the top signs off with. A violation must be
mended on the top's side, with a jumper to a higher layer or a diode next to the
pin, because the block's wires are frozen.
