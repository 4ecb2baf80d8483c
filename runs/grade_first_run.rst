1.1 GHz grade: first run and the plan from it
=============================================

The first layout of the grade ran the flow of releases 1.0 and 1.1 unchanged, from revision 1.1's netlist
as synthesized for 1.0 (37,826 cells, 10,960 registers; the same netlist, byte for byte, as the ECO's
synthesis), with the clocks of the grade: ``core_clk`` 0.909 ns with 27.3 ps of setup uncertainty,
``cfg_clk`` 1.818 ns with 54.6 ps, ``nand_clk`` 2.5 ns and ``scan_clk`` 10 ns. Only the constraints
changed, and only in the variables that now carry the periods and uncertainties. It was run at commit
``bf2c6a7`` with those variables added (landed in the next commit), and the tables come from
``grade/flow/classes.tcl`` on the saved databases: every failing setup endpoint at SS in functional mode,
each counted once with its worst path, by class.

Placement (ideal clocks, before any timing repair; 44,062 placed cells, 56% of the core)
----------------------------------------------------------------------------------------

============================= ===== ======== ========== ==================================================
Class                         Ends  WNS ps   TNS ps     Worst path
============================= ===== ======== ========== ==================================================
scoreboard (group table)      198   -55.6    -4,586.8   ``u_scoreboard.entry_line`` to ``group_count``
steering registers            134   -32.7    -1,811.1   queue stripe to ``u_steer.g_bank[7].data``
north edge inputs             23    -66.2    -238.9     ``spill_tready`` to ``u_flush.fifo_wr_valid``
busy-bank loop                16    -40.7    -416.3     queue stripe to ``bank_blocked``
scheduler outputs             3     -90.6    -262.2     ``u_sched_if.queue_record`` to ``sched_status_data``
north edge outputs            5     -11.4    -32.5      ``u_flush.entry_data`` to ``spill_tdata``
CSR                           2     -21.3    -42.6      ingress error event to ``u_csr.stripe_errors``
pass-through outputs          1     -15.5    -15.5      ``u_readret.stage2_side`` to ``readret_out_side``
slot table                    1     -94.7    -94.7      ``u_steer.steer_valid`` to ``u_slot_table.older``
============================= ===== ======== ========== ==================================================

383 endpoints fail, WNS -94.7 ps, TNS -7,500.6 ps. With ideal clocks the output ports count from a mean
arrival of zero, so the port rows here are not yet those of the tree. The busy-bank loop has -40.7 ps and
the match-and-release loop +80.5 ps.

After the tree and 1.0's setup and hold repair (LVT and RVT only)
-----------------------------------------------------------------

============================= ===== ======== ========== ==================================================
Class                         Ends  WNS ps   TNS ps     Worst path
============================= ===== ======== ========== ==================================================
scoreboard (group table)      100   -12.7    -369.2     ``u_sched_if.command_fields[48]`` to ``u_scoreboard.group_closed[14]``
north edge inputs             2     -5.5     -9.7       ``spill_tready`` to ``u_flush.fifo_wr_valid``
busy-bank endpoint            1     -0.8     -0.8       ``u_slot_table.slot_state[0]`` to ``g_port[0].u_queue.bank_blocked[4]``
============================= ===== ======== ========== ==================================================

103 endpoints fail, WNS -12.7 ps, TNS -381.3 ps; 58% of the core after repair, 5,194 hold buffers (1.0's
flow inserts 4,869 at the same step). Every port interface but the spill input, the steering bus to the
SRAMs, the SRAM outputs, flush, CSR and the pass-through meet. The busy-bank loop has +6.8 ps and the
match-and-release loop +48.2 ps, so both one-cycle loops close at 0.909 ns without an RTL change.

The ``core_clk`` tree lands at a mean of 336.2 ps at SS on placement estimates, 10.1 ps later than 1.0's
326.1 ps at the same step (1.0 then landed at 308.4 ps after routing). The tree has the same six levels
and cells as 1.0's; a sampled register sits 6 ps later on its path. Landed so, the routed mean would be
about 318 ps, at the edge of the 10 ps window of the integration notes.

Plan, in the order of the levers
--------------------------------

1. Threshold voltage and sizing after placement. The layout reads the SLVT Liberty, and setup repair after
   the tree and on global routes may use SLVT cells on the combinational cells of failing paths. SLVT stays
   barred from every other step, so that hold buffers, delay cells, the clock tree (its LVT cells are named
   in the settings) and the port and scan-enable buffers never take it, and from registers, clock gates
   and latches in every step, since a faster register would take hold from its scan hop. This is expected
   to close the scoreboard class (the group-table update from a scheduler command, about 13 ps short), the
   spill input (6 ps) and the busy-bank endpoint (1 ps), with the margin that routing needs. The SLVT
   share is counted by the project's check against 35%.
2. Placement. No class needs it on this run: the port paths that fail are a single spill input. If lever
   1 leaves ``spill_tready`` short, its register in the flush unit moves to the north edge.
3. Skew schedule. The SRAM offsets stay at -60 ps: the steering bus into the SRAMs and the SRAM outputs
   both meet after repair, so no new offset is justified. The ``core_clk`` mean is measured after routing
   against 308.4 ps; if it lands more than 10 ps off, the trunk of the tree is sized to bring it back,
   which moves every sink together and leaves the offsets and internal timing as they are.
4. RTL. Not needed on this evidence: both one-cycle loops meet on the first run without SLVT.

The review findings of 1.0 that this layout fixes at their cause (latest sink in the flush entry-2 gate
branch, the scan-enable tree buffer placed far from its loads, hold at FF on the scan hops between the two
ports' queue and ingress registers) are measured on the grade's routed layout before any change is made
for them.
