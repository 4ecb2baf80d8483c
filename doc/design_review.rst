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
