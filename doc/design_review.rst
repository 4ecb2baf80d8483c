Design review
=============

The plan was reviewed against the requirements before design work began.
The reviewers had no part in the plan and worked by reading and by hand
calculation from the kit's LEF and Liberty views. A second reading of the
plan raised cases 14 to 18. Every finding below is answered in the
specification, and the table names the bench run, model check or flow run
that covers it. Bench runs are named by their plusargs (see the test plan in
the verification chapter).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An entry that lives from foggy program to the upper neighbor's fine
       verify needs three entries a die just before fine(n+1). With 64
       entries and 32 dies in step, foggy(n+2) finds no entry and blocks the
       command that would free one.
     - serious
     - An entry lives from foggy program to its own fine verify, and the
       pending release rides in the upper neighbor's entry. Free entries go
       back as credits in every command record, and commands that do not
       allocate are never held up by a full scoreboard.
     - release protocol model (deadlock); ``test=scoreboard`` with every die
       in step at full depth
   * - 2
     - The last line of a block has no upper neighbor, so its release never
       comes and one entry a die leaks at every block end.
     - serious
     - ``FOGGY`` carries a last-in-block flag, and such a line is released
       at its own fine verify.
     - release protocol model; ``test=scoreboard``
   * - 3
     - A line that fails fine verify never clears and its entry is never
       freed.
     - serious
     - ``FINE_FAIL`` frees the entry without a release, reports it, and
       takes the line out of its group's count. The pages stay in the buffer.
     - ``test=scoreboard``
   * - 4
     - A reset pin that falls just before an edge resets near registers at
       that edge and far ones at the next, so for one cycle a queue offers a
       stale notice and a port can take a beat that is then lost.
     - serious
     - Each reset pin is sampled by two registers of its domain, so the
       whole domain enters and leaves reset on one edge. Ports take and offer
       nothing in reset. The shortest pulse is three cycles.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=nand_reset``;
       netlist runs of the bench
   * - 5
     - A NAND-side reset alone restarts the read pointer at 0 while the
       write pointer stays, so entries are sent again and the core side sees
       a multi-bit Gray jump.
     - serious
     - Each FIFO side is reset by its own reset or a synchronized copy of the
       other's. The flush unit waits until both are out of reset and sends
       the page again from offset 0, with ``FLUSH_RESTART``.
     - ``test=nand_reset``, ``test=core_reset``
   * - 6
     - A one-cycle strobe across the 2:1 cfg/core crossing acts twice, or is
       missed in the odd core cycle.
     - minor
     - Commands cross as a toggle sampled at the cfg phase. Core events are
       counted in the core domain and read over the timed crossing.
     - ``test=csr``
   * - 7
     - A cfg_clk pin 40 ps late turns a 17 ps hold slack into a miss, and an
       unbalanced cfg tree costs hold padding on every crossing bit.
     - minor
     - The cfg_clk tree is built to core_clk's mean latency. The integration
       notes allow 20 ps of phase error, which the constraints carry as
       inter-clock uncertainty.
     - clock check after the tree and after routing (cfg_clk mean 0.6 ps
       from core_clk's); constraints
   * - 8
     - Two ports writing one stripe make the first-page and last-page flags
       depend on the order between ports, and a relocation page can be lost.
     - serious
     - A stripe is bound to the port that opened it. A beat for a stripe
       open on the other port is discarded and reported with
       ``STRIPE_ERROR``. A stripe is complete when its last-page beats have
       landed, not when they are accepted.
     - ``test=stripes``
   * - 9
     - A per-page throughput figure hides the stall when a port changes
       stripe.
     - serious
     - ``page_cycles`` is taken per port over the whole stream, gaps
       included, and ``stripe_change_cycles`` is printed and recorded
       against the specification's figure.
     - ``test=workload``
   * - 10
     - A leaf at 300 ps cannot be made early with delay cells, so an early
       SRAM clock lands late and the SRAM inputs need hold buffers.
     - serious
     - An early pin is tapped from a tree node at least 30 ps before its
       planned latency and padded to land. Offsets are planned at SS and
       justified at the corner where they matter.
     - clock check after the tree and after routing (every SRAM pin within
       12.2 ps of its -60 ps plan); hold-buffer check (6.17% of cell area)
   * - 11
     - The cfg and nand chains cannot balance with the core chains within
       2%.
     - serious
     - The 2% rule applies to the 14 core_clk chains. The cfg_clk and
       nand_clk chains hold their whole domains.
     - floorplan and scan check in CI; scan shift check through every chain
   * - 12
     - The grid must carry the macros' Liberty power plus the added 3 mW and
       1 mW.
     - minor
     - The power grid is sized for the sum.
     - power grid chapter; sign-off IR drop (2.30% on the routed design)
   * - 13
     - Steering-bus lengths, SRAM input count, band heights and read-return
       layers were misstated.
     - minor
     - Corrected in the plan.
     - none needed
   * - 14
     - A NAND-side reset during egress resends a page whose rows a new
       stripe has already overwritten, so the NAND receives a mixed page.
     - serious
     - A slot in egress is freed only after the last beat of its page has
       been accepted at the egress port and that has been seen in the core
       domain. The stripe-change cost includes that wait.
     - ``test=nand_reset`` with a following stripe waiting for the slot
   * - 15
     - A fine-verify failure of line n+1 deletes the held release of line n,
       so line n and both groups stay open for good.
     - serious
     - The failing line's entry is kept as a held entry for line n and
       reported (code ``HELD``). ``RESOLVE`` then releases or drops line n
       and takes it out of its group.
     - release protocol model; ``test=scoreboard``
   * - 16
     - A second-page beat can overtake the waiting first-page beat of the
       same row, corrupting both stripes.
     - serious
     - A beat issues only when its stripe has an open slot, and never ahead
       of an older queued beat with the same stripe and offset.
     - bank pipeline model; ``test=banks``
   * - 17
     - The held-release flag does not say which group the held line belongs
       to, so the wrong group's count falls.
     - serious
     - The held line's group is stored beside the flag in the upper
       neighbor's entry.
     - release protocol model; ``test=scoreboard``
   * - 18
     - A reset of the core or cfg domain alone replays an old command
       through the toggle crossing, and the CSR port takes commands while
       the core is in reset.
     - serious
     - Both ends of the command toggle are cleared while either domain is in
       reset, and the CSR port takes nothing while either is in reset.
     - ``test=csr``

1.1 GHz grade
-------------

The plan of the 1.1 GHz grade, revision 1.1 laid out again for a 0.909 ns
core clock in the same outline, was reviewed in the same way. Its findings
continue the numbering of the first review, so they are cited as grade
findings 14 to 18, apart from the cases of the second reading above.
Findings 17 and 18 were answered with the grade's bench. The fixes of 14
to 16 belong to the grade's layout, and their checks were run on the layout
of commit ``4168e09`` (``runs/grade_layout.rst``, run 9).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - The ``core_clk`` mean latency that the top balances against is left
       free. The integration notes give the top a mean of 308.4 ps at SS,
       and every port budget counts from it. A new tree that lands at
       290 ps passes the block's own sign-off, yet ``sched_status_ready``
       then arrives 18.4 ps later than its 450 ps budget assumes in flat
       timing at the top.
     - serious
     - The unscheduled ``core_clk`` mean at SS lands within 10 ps of
       308.4 ps, held by the clock check after the tree and after routing,
       and the integration notes state it.
     - clock check after the tree and after routing on the grade's layout:
       321.5 ps after the tree against 1.0's 325.2 ps at the same step on
       placement estimates, and 307.9 ps after routing against 308.4 ps.
       The tree builder alone landed between 321 and 339 ps on the grade's
       placements, so delay cells behind the mux land the tree and the
       trim sizes them again on extracted wires.
   * - 15
     - A netlist synthesized for the shorter period grows by about 8%, which
       takes the starting utilization of the fixed outline from 53.98% to
       about 55.5%, so the floorplan check fails from the first synthesis.
     - serious
     - The grade starts from revision 1.1's netlist as synthesized for
       1.0 GHz. Speed comes from threshold-voltage swaps that keep the
       footprint and from sizing after placement, and SLVT is not offered
       to synthesis. An RTL change that moves the starting utilization goes
       back to review.
     - floorplan check on the grade's placement, in CI: 53.98%. The
       netlist is revision 1.1's as synthesized for 1.0, and the grade
       ends with 8.84% SLVT cells, all put in by setup repair.
   * - 16
     - The late reach and the hold cost of a skew offset were misstated.
       With a mean of 308.4 ps and an insertion limit of 350 ps, a late
       offset reaches only 41.6 ps, and at FF an offset is 0.59 to 0.68 of
       its SS value. A register 40 ps late at SS loses 24 to 27 ps of FF
       hold on every path into it, so the scan hop into it (+8.2 ps in
       1.0) goes to about -17 ps.
     - minor
     - Late reach is 350 ps less the landed mean, and an FF offset is taken
       as two thirds of its SS value. The scan hop into a late register
       gets a hold buffer or is stitched from a register on the same leaf.
     - the grade schedules no register late, only the eight SRAM clock
       pins early, so no scan hop loses hold to an offset. Clock check
       (every SRAM offset within 15 ps of plan), hold at FF in sign-off and
       the hold-buffer share (5.61%) on the grade's layout.
   * - 17
     - The stripe change was counted in core cycles (5,156 at 1.0 GHz), but
       it is two pages through egress at 400 MHz, about 5,670 core cycles
       at 1.1 GHz. The bench derived ``nand_clk`` and ``scan_clk`` from the
       core period, so at 0.909 ns it would have run ``nand_clk`` at
       2.27 ns, and the workload's power would not be taken at the stated
       clocks.
     - minor
     - The specification states the stripe change in ``nand_clk`` cycles
       (Data flow), and the bench runs every clock at its own period.
     - function checks of ``ebro_xpe_1100``: the runs apply 0.909, 1.818,
       2.5 and 10 ns, and ``stripe_change_cycles`` is 5,674 (2,063
       ``nand_clk`` cycles), against 5,156 (2,062) from the same bench at
       1.0 ns
   * - 18
     - The ``cfg_clk`` setup uncertainty was rounded down. 3% of 1.818 ns is
       54.54 ps, and 54.5 ps would allow less than the requirement.
     - minor
     - 54.6 ps, rounded up as 27.3 ps is for ``core_clk``.
     - the grade's limits give 0.0546 ns, and the lock check of
       ``ebro_xpe_1100`` finds them as locked. The sdc check of the grade's
       constraints against them comes with the grade's layout.

Spare cells and a metal-only ECO
--------------------------------

The plan of release 1.3, the 1.1 GHz grade laid out again with spare cells
and revision 1.2 made as a metal-only ECO on it, was reviewed in the same way.
Its findings continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The change does not fit the spare mix. The all-ones term of
       ``COMMANDS`` is a NOR of 16 QN nets, which takes at least 8 gates
       of three inputs or fewer, and revision 1.1's cone used kinds that the
       mix lacks.
     - serious
     - The kinds come from a trial synthesis of revisions 1.1's and 1.2's
       changes with only the candidates allowed. Every wide term came out as
       OR4, so a cluster holds three OR4, and the CSR clusters one more.
       The change is written in spare kinds alone.
     - trial mapping (``runs/spare_kinds.rst``): revision 1.2 takes five OR4,
       two inverters, two NAND2 and a tie-high. The patched netlist proves
       equivalent to revision 1.2's RTL, and the ECO on the base used ten
       spares of two CSR clusters with no cell added, removed, moved or
       resized (frozen check 19 of 19).
   * - 20
     - "Within 30 um" of the CSR cannot be routed below M5, since the
       nearest clusters lay behind bank 0, and base layers alone would pass
       an M6 crossing.
     - serious
     - Clusters also in the west column's CSR rows, distance counted along
       an M2 to M4 route round the macros, and the held layers listed under
       ``layers``.
     - spare check: every register within 30 um of route of two clusters,
       worst 28.75 um. The ECO took clusters 42 and 52 in the CSR rows and
       changed only M1 to M4 and V1 to V3, with V4 and M5 to Pad held under
       ``layers`` (``runs/metal_eco.rst``).
   * - 21
     - The rebuilt clock tree can land late with no way back, and spare
       flops mid-channel would be the latest sinks.
     - serious
     - Spare flops only where functional registers are and never in a bank
       channel. A late tree takes SLVT buffers from the root down, one
       depth at a time.
     - the base's placement landed at 333.7 ps after the tree, and two
       depths brought it to 322.5 ps, 326.3 ps once landed against 325.2 ps.
       Clock check after routing: mean 304.7 ps against 308.4 ps, latest
       sink 317.9 ps, a functional register (``runs/spares_base.rst``).
   * - 22
     - Five configurations cannot be signed off in one run within the
       memory and a session.
     - serious
     - The release run of 1.3 rebuilds 1.0 to 1.2 with their DEFs compared
       and signs off the two new configurations side by side at four jobs
       each. The five-configuration ``make signoff`` is not made.
     - the record runs of both new configurations ran side by side at four
       jobs each. The release run of 1.3 has not been made yet.
   * - 23
     - A 60 ps setup margin on the CSR is neither enough nor reachable.
     - serious
     - No margin is kept in the base. The ECO plan reads the changed
       endpoints' slack on the routed base and the spares are chosen from
       it, and a miss that the spares cannot close stays listed.
     - ECO plan (``runs/metal_eco_plan.rst``): ``commands[15:0]`` +136.2 ps
       at SS on the base and +107.9 ps on the ECO, hold at FF +29.1 ps,
       ``csr_rdata[9:8]`` nearly unchanged. The candidate mappings were not
       each estimated, because the first met with that margin.
