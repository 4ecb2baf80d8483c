Scan stitching of synchronizer pairs
====================================

The floorplan check traced the chains of the first placement from each ``scan_in`` and failed::

    FAIL  scan_chains            chain 0 forks or stops after 321 flops; chain 0 does not reach scan_out[0];
        chain 0 ends on the first stage u_core_reset_sync.stage1$_DFF_P_; chain 2 forks or stops after 198
        flops; chain 2 does not reach scan_out[2]; core_clk chains from 198 to 765 flops; chain 15 holds 175
        of the 177 nand_clk flops; 9916 of 10926 scan flops are on chains

Diagnosis
---------

A synchronizer's first stage is stitched straight into its own second stage, so that it feeds nothing else
and no chain ends on it. The pairs were formed inside each chain after the core_clk flops had been cut into
fourteen strips. Where the two stages of a pair fell into different strips, the second stage stayed in its
own chain and was also appended behind its first stage. Its SI pin was then moved to the later chain, and the
first stage's QN drove no scan input at all::

    u_core_reset_sync.stage1$_DFF_P_ QN net _10874_: {{u_core_reset_sync.stage1$_DFF_P_} QN} {rebuffer4862 A}
    u_core_reset_sync.stage2$_DFF_P_ QN net _10387_: {{u_core_reset_sync.stage2$_DFF_P_} QN} {_50180_ A}
        {{u_scoreboard.entry_pending_group\[46\]$_DFFE_PP_} SI} {{u_scoreboard.entry_line\[289\]$_DFFE_PP_} SI}

Fix
---

Second stages are now taken out of their domain before the chains are cut, and put back behind their first
stage afterwards. The check also counted the two register files among the nand_clk flops, and now counts
scan flops alone. It then passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Scan flops on chains
     - 9,916 of 10,926
     - 10,926 of 10,926
   * - core_clk chain lengths
     - 198 to 765
     - 765 to 772
   * - Chains ending on a first stage
     - 1
     - 0
