--- a/tb/ebro_xpe_tb.sv
+++ b/tb/ebro_xpe_tb.sv
@@ -14,6 +14,8 @@
   localparam bit [11:0] REG_PAGES_PARKED = 12'h018;
   localparam bit [11:0] REG_STATUS = 12'h01c;
 
+  localparam bit [7:0] ID_VERSION = 8'h01;
+
   localparam int ORDER_SEQUENTIAL = 0;
   localparam int ORDER_BANK_MAJOR = 1;
   localparam int ORDER_SHUFFLED = 2;
@@ -1234,7 +1236,7 @@
     $display("stripes: %0d spills, %0d refills, %0d refusals, %0d pages sent", spills, fills, refused_seen, pages_sent);
     check_register(REG_PAGES_PARKED, {fills[15:0], spills[15:0]});
     check_register(REG_PAGES_SENT, pages_sent[15:0]);
-    check_register(REG_STRIPE_ERRORS, refused_seen[15:0]);
+    check_register(REG_STRIPE_ERRORS, saturated_errors(refused_seen));
   endtask
 
   // refusals from the slot that the relocation port opened first
@@ -1795,7 +1797,7 @@
     check_register(12'hffc, 32'h0);
     csr_write(REG_ID, 32'hffff_ffff);
     csr_write(12'h040, 32'hffff_ffff);
-    check_register(REG_ID, {16'h5845, 8'h00, word_lines[7:0]});
+    check_register(REG_ID, {16'h5845, ID_VERSION, word_lines[7:0]});
     csr_write(REG_CONTROL, 32'h0);
     check_register(REG_CONTROL, 32'h0);
 
@@ -1904,6 +1906,149 @@
     csr_write(REG_COMMAND, 32'h0);
     settle_command();
     check_register(REG_COMMANDS, 32'd1);
+
+    test_error_saturation();
+  endtask
+
+  // each port sends beats of the stripe that the other port holds
+  function automatic void push_refused_pairs(int host_stripe, int reloc_stripe, int pairs);
+    for (int index = 0; index < pairs; index++) begin
+      push_refused(0, reloc_stripe, index % PAGE_BEATS, CODE_OTHER_PORT);
+      push_refused(1, host_stripe, index % PAGE_BEATS, CODE_OTHER_PORT);
+    end
+  endfunction
+
+  task automatic wait_refusals_counted();
+    wait_port_idle(0);
+    wait_port_idle(1);
+    repeat (20) @(negedge core_clk);
+  endtask
+
+  // both ports refuse at once, so that 65,534 refusals take about as many cycles
+  task automatic refuse_from_to(int host_stripe, int reloc_stripe, int first, int last);
+    longint start;
+    start = core_cycle;
+    push_refused_pairs(host_stripe, reloc_stripe, (last - first) / 2);
+    if ((last - first) % 2 != 0) push_refused(0, reloc_stripe, 0, CODE_OTHER_PORT);
+    wait_refusals_counted();
+    $display("%0d refusals in %0d cycles", last - first, core_cycle - start);
+    check_register(REG_STRIPE_ERRORS, saturated_errors(last));
+  endtask
+
+  // one refused beat on each port, taken at the same edge, so that both count in one cycle
+  task automatic refuse_together(int host_stripe, int reloc_stripe, int gap = 0);
+    push_refused(0, reloc_stripe, 5, CODE_OTHER_PORT, gap);
+    beats[0][beats[0].size() - 1].mark = 9;
+    push_refused(1, host_stripe, 5, CODE_OTHER_PORT, gap);
+    beats[1][beats[1].size() - 1].mark = 10;
+    wait_marks(9, 10);
+    if (mark_cycle[9] != mark_cycle[10])
+      fail($sformatf("refused beats taken at cycles %0d and %0d, expected one cycle", mark_cycle[9], mark_cycle[10]));
+    mark_cycle.delete(9);
+    mark_cycle.delete(10);
+    wait_refusals_counted();
+  endtask
+
+  // A clear write, with one refused beat on each port offered together some cycles after the start. The
+  // beats are queued at a falling core_clk edge of a fixed cfg_clk phase, clear of the port drivers.
+  int clears;
+
+  task automatic clear_with_refusals(int host_stripe, int reloc_stripe, int delay);
+    @(negedge cfg_clk);
+    @(negedge core_clk);
+    fork
+      csr_write(REG_COMMAND, 32'h1);
+      refuse_together(host_stripe, reloc_stripe, delay);
+    join
+    settle_command();
+    clears++;
+  endtask
+
+  // The cycle in which a clear acts is found from the counter, not assumed. Refusals offered before it
+  // are wiped, and those offered in its cycle or later are kept, so the first delay that keeps both is
+  // the one at which the clear meets them.
+  localparam int MEETING_SEARCH = 12;
+
+  task automatic find_clear_meeting(int host_stripe, int reloc_stripe, output int meeting);
+    bit [31:0] value;
+    meeting = -1;
+    for (int delay = 0; delay <= MEETING_SEARCH && meeting < 0; delay++) begin
+      push_refused(0, reloc_stripe, 3, CODE_OTHER_PORT);
+      wait_refusals_counted();
+      clear_with_refusals(host_stripe, reloc_stripe, delay);
+      csr_read(REG_STRIPE_ERRORS, value);
+      if (value == 32'd2) meeting = delay;
+      else if (value != 32'd0)
+        fail($sformatf("clear with two refusals %0d cycles after the write: STRIPE_ERRORS %h, expected 0 or 2",
+                       delay, value));
+    end
+    if (meeting == 0) fail("refusals offered as the clear write starts already count after the clear");
+    if (meeting < 0) fail($sformatf("no clear met refusals offered up to %0d cycles after its write", MEETING_SEARCH));
+    $display("a clear meets refusals offered %0d cycles after its write starts", meeting);
+
+    // a cycle later the refusals still count
+    clear_with_refusals(host_stripe, reloc_stripe, meeting + 1);
+    check_register(REG_STRIPE_ERRORS, 32'd2);
+  endtask
+
+  // STRIPE_ERRORS stops at 0xFFFF
+  task automatic test_error_saturation();
+    int host_a;
+    int reloc_b;
+    int meeting;
+    host_a = next_stripe;
+    reloc_b = next_stripe + 1;
+    next_stripe += 2;
+    clears = 0;
+
+    phase = "open a stripe on each port for refusals";
+    push_range(0, host_a, 1'b1, 1'b0, 0, 1);
+    push_range(1, reloc_b, 1'b1, 1'b0, 0, 1);
+    wait_port_idle(0);
+    wait_port_idle(1);
+    repeat (20) @(negedge core_clk);
+    check_register(REG_STRIPE_ERRORS, 32'h0);
+
+    phase = "the cycle in which a clear meets refusals";
+    find_clear_meeting(host_a, reloc_b, meeting);
+
+    phase = "both ports refuse up to 0xFFFE";
+    refuse_from_to(host_a, reloc_b, 2, 32'hfffe);
+
+    phase = "two refusals in one cycle at 0xFFFE";
+    refuse_together(host_a, reloc_b);
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+
+    phase = "refusals at 0xFFFF";
+    push_refused(0, reloc_b, 7, CODE_OTHER_PORT);
+    wait_refusals_counted();
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+    push_refused(1, host_a, 7, CODE_OTHER_PORT);
+    wait_refusals_counted();
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+    refuse_together(host_a, reloc_b);
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+    push_refused_pairs(host_a, reloc_b, 100);
+    wait_refusals_counted();
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+
+    phase = "clear at 0xFFFF, two refusals in the cycle before";
+    clear_with_refusals(host_a, reloc_b, meeting - 1);
+    check_register(REG_STRIPE_ERRORS, 32'h0);
+
+    phase = "both ports refuse up to 0xFFFE again, then the host port alone";
+    refuse_from_to(host_a, reloc_b, 0, 32'hfffe);
+    push_refused(0, reloc_b, 9, CODE_OTHER_PORT);
+    wait_refusals_counted();
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+    push_refused(0, reloc_b, 10, CODE_OTHER_PORT);
+    wait_refusals_counted();
+    check_register(REG_STRIPE_ERRORS, 32'hffff);
+
+    phase = "clear at 0xFFFF meets two refusals";
+    clear_with_refusals(host_a, reloc_b, meeting);
+    check_register(REG_STRIPE_ERRORS, 32'd2);
+    check_register(REG_COMMANDS, 32'(1 + clears));
   endtask
 
   // read-return pass-through across resets
@@ -1999,7 +2144,7 @@
     value = csr_rdata;
     @(negedge scan_clk);
     csr_rready = 1'b0;
-    if (value !== {16'h5845, 8'h00, word_lines[7:0]}) fail($sformatf("ID reads %h on scan_clk", value));
+    if (value !== {16'h5845, ID_VERSION, word_lines[7:0]}) fail($sformatf("ID reads %h on scan_clk", value));
 
     phase = "one page through the banks and egress on scan_clk";
     stripe = next_stripe;
@@ -2235,7 +2380,7 @@
       "core_reset": limit = 60000;
       "cfg_reset": limit = 60000;
       "nand_reset": limit = 80000;
-      "csr": limit = 60000;
+      "csr": limit = 240000;
       "readret": limit = 60000;
       default: limit = 200000;
     endcase
@@ -2336,7 +2481,7 @@
 
     csr_read(REG_ID, identity);
     word_lines = int'(identity[7:0]);
-    if (identity[31:8] !== 24'h5845_00 || word_lines < 32 || word_lines > 80) begin
+    if (identity[31:8] !== {16'h5845, ID_VERSION} || word_lines < 32 || word_lines > 80) begin
       fail($sformatf("ID reads %h", identity));
       word_lines = 64;
     end
--- a/model/xpe_ref_model.sv
+++ b/model/xpe_ref_model.sv
@@ -45,6 +45,11 @@
     return command;
   endfunction
 
+  // STRIPE_ERRORS after a number of refusals since the last clear
+  function automatic bit [31:0] saturated_errors(longint refusals);
+    return refusals > 64'hffff ? 32'h0000_ffff : 32'(refusals);
+  endfunction
+
   // deterministic random source, the same in every simulator
   class random_source;
     bit [63:0] state;
