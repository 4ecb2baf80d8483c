Clock trees and the SRAM schedule
=================================

The first tree from the placed block reached the ``core_clk`` registers 430 to 466 ps after the port, by
late arrival at SS, against the limit of 350 ps. The worst clock path showed where the time went::

     1    4.6   40.0   16.3   16.3 ^ core_clk (in)
     1   11.4   16.3   36.8   53.2 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
     2    3.8   12.5   39.1   92.3 ^ clkbuf_1_0__f_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    0.6   10.0   23.9  116.2 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    6.4   50.9   59.9  176.1 ^ _38753_/Y (OA222x2_ASAP7_75t_L)
     ...
     1    2.4   41.2   43.3  406.7 ^ g_bank[0].u_bank.u_beat_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Diagnosis
---------

Synthesis maps each clock mux to an OA222x2 with the clock on two of its pins. The tree builder took the
port net for a clock net of two sinks and gave it three buffers, 100 ps before the mux, and the mux stood
far from its port. Behind it, every gated branch waits for an ICGx1 RVT gate of 43 to 60 ps and two more
levels, and the builder balances every register to those branches.

Fix
---

``flow/cts.tcl`` moves each clock mux beside its port, sizes the 45 clock gates up to ICGx3 LVT, removes the
buffers that the builder puts on the port nets and puts one BUFx8 beside each clock port in their place. The
sign-off check of port buffers wants that one. Sinks are clustered up to 40 within 50 um.

The SRAM clock pins are taken off before the build. The first schedule, 80 ps early, hung each pin on a
second-level net through a leaf driver beside the pin. Those long branches loaded the tree and moved the
register mean by 17 ps, so the pins came out up to 19 ps early against the moved mean. With the leaf driver
at the tap instead, the pins far from their node were 26 to 55 ps late, and no node near the east banks
leads an 80 ps plan by 30 ps. The plan is now 60 ps early. Each pin hangs on the net that passes nearest it among the
nodes that lead its plan by 30 ps, the leaf driver stands beside the pin, and every pin is landed twice.

Wires were estimated as M5 during the build, and the routed tree came out 20 ps earlier once extracted,
while the ``cfg_clk`` tree, mostly delay cells, moved only 4 ps. The first routed run ended with
``cfg_clk`` 25.6 ps late against ``core_clk``::

    FAIL  cfg_clk              cfg_clk mean 330.5 ps over 43 registers, core_clk mean 305.0 ps, apart +25.6 ps

``flow/eco.tcl`` now trims the schedule against extracted wires after routing. It swaps delay cells to
smaller sizes where they fit and routes their nets again, and it took one cell of the ``cfg_clk`` root.
Timing is also extracted through a SPEF file, as sign-off does, because extracted wires reach timing only
that way. Before this the check read 197 ps of mean latency, timed without wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - After the tree
     - After routing
   * - Latest ``core_clk`` sink (limit 350 ps)
     - 466 ps, late arrival
     - 343.6 ps
     - 320.8 ps
   * - Skew among unscheduled sinks (limit 80 ps)
     - 32 ps, late arrival
     - 28.2 ps
     - 28.0 ps
   * - SRAM offsets against a plan of -60 ps (within 15 ps)
     - not scheduled
     - -70.0 to -52.4 ps
     - -67.3 to -47.8 ps
   * - ``cfg_clk`` against ``core_clk`` (within 15 ps)
     - -250 ps
     - +9.1 ps
     - -0.6 ps
   * - Hold buffers, share of cell area (under 8%)
     - 9,714 cells, about 11%
     - 4.55%
     - 6.17%
   * - SLVT cells (at most 35%)
     - 0%
     - 0%
     - 0%

The figures after the tree and after routing are midway between early and late arrival, as the port
budgets count them. The hold buffers of the first tree were counted from the repair's log, not by the
script.

Checks on bad input
-------------------

Each check was run once on an input that must fail. A plan with bank 3 at -90 ps::

    FAIL  schedule             g_bank[3].u_bank.u_sram.u_macro/clk planned -90 ps (215.0), achieved -47.8 ps (257.2), off by +42.2 ps
    Error: check_clocks.tcl, 117 check_clocks: 1 rules failed on build/flow/final/ebro_xpe.def

A copy of the routed DEF with the 3,948 ``rebuffer`` cells named as hold buffers::

    FAIL  hold_buffers  10165 cells, 859.3 of 7776.9 um2, 11.05% of standard-cell area (limit under 8%)

A copy with every RVT cell turned into its SLVT twin::

    FAIL  slvt_share  46118 SLVT, 4193 LVT, 0 RVT cells, SLVT 91.67% (limit 35%)

All three stopped with exit code 1, and passed on the real design.
