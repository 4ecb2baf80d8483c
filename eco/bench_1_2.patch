--- a/tb/ebro_xpe_tb.sv
+++ b/tb/ebro_xpe_tb.sv
@@ -14,7 +14,7 @@
   localparam bit [11:0] REG_PAGES_PARKED = 12'h018;
   localparam bit [11:0] REG_STATUS = 12'h01c;
 
-  localparam bit [7:0] ID_VERSION = 8'h01;
+  localparam bit [7:0] ID_VERSION = 8'h02;
 
   localparam int ORDER_SEQUENTIAL = 0;
   localparam int ORDER_BANK_MAJOR = 1;
@@ -1823,6 +1823,12 @@
     wait_port_idle(1);
     repeat (20) @(negedge core_clk);
 
+    phase = "write offered while a write response waits";
+    write_behind_response();
+
+    phase = "read offered while a read response waits";
+    read_behind_response();
+
     phase = "two refused beats in one cycle count twice";
     push_refused(0, reloc_b, 100, CODE_OTHER_PORT);
     push_refused(1, host_a, 200, CODE_OTHER_PORT);
@@ -1908,6 +1914,7 @@
     check_register(REG_COMMANDS, 32'd1);
 
     test_error_saturation();
+    test_command_hold();
   endtask
 
   // each port sends beats of the stripe that the other port holds
@@ -2051,6 +2058,236 @@
     check_register(REG_COMMANDS, 32'(1 + clears));
   endtask
 
+  // COMMAND writes of 0 back to back, with both valids and bready held high, so that the core carries out one
+  // command every third cfg_clk cycle. Writes answered once a core reset has ended are counted apart.
+  int burst_answered;
+  int burst_after_reset;
+  longint burst_first_after_reset;
+
+  task automatic command_burst(int count);
+    int taken;
+    int resets_before;
+    longint start;
+    start = core_cycle;
+    resets_before = core_resets;
+    taken = 0;
+    burst_answered = 0;
+    burst_after_reset = 0;
+    burst_first_after_reset = -1;
+    @(negedge cfg_clk);
+    csr_awaddr = REG_COMMAND;
+    csr_wdata = 32'h0;
+    csr_wstrb = 4'hf;
+    csr_awvalid = 1'b1;
+    csr_wvalid = 1'b1;
+    csr_bready = 1'b1;
+    while (burst_answered < count) begin
+      if (csr_awvalid && csr_awready === 1'b1) begin
+        if (csr_wready !== 1'b1) fail("COMMAND address taken without its data");
+        taken++;
+        if (core_resets != resets_before && burst_first_after_reset < 0) burst_first_after_reset = core_cycle;
+      end
+      if (csr_bvalid === 1'b1) begin
+        if (csr_bresp !== 2'b00) fail($sformatf("COMMAND write answered %b", csr_bresp));
+        burst_answered++;
+        if (core_resets != resets_before) burst_after_reset++;
+      end
+      @(negedge cfg_clk);
+      if (taken == count) begin
+        csr_awvalid = 1'b0;
+        csr_wvalid = 1'b0;
+      end
+    end
+    csr_bready = 1'b0;
+    $display("%0d commands in %0d cycles", count, core_cycle - start);
+    @(negedge core_clk);
+  endtask
+
+  // COMMANDS holds at 0xFFFF until a core reset
+  task automatic test_command_hold();
+    longint total;
+    longint release_cycle;
+
+    phase = "core reset while commands stream";
+    fork
+      command_burst(40);
+      begin
+        while (burst_answered < 12) @(negedge core_clk);
+        pulse_core_reset(6);
+        release_cycle = core_cycle;
+      end
+    join
+    if (burst_after_reset == 0 || burst_after_reset >= 40)
+      fail($sformatf("%0d of 40 commands answered after the core reset", burst_after_reset));
+    $display("first command after the core reset taken %0d core cycles after core_rst_n rose",
+             burst_first_after_reset - release_cycle);
+    settle_command();
+    total = burst_after_reset;
+    check_register(REG_COMMANDS, held_commands(total));
+
+    phase = "commands back to back up to 0xFFFE";
+    command_burst(32'hfffe - int'(total));
+    total = 32'hfffe;
+    settle_command();
+    check_register(REG_COMMANDS, held_commands(total));
+
+    phase = "commands back to back through 0xFFFF";
+    command_burst(3);
+    total += 3;
+    settle_command();
+    check_register(REG_COMMANDS, held_commands(total));
+
+    phase = "commands at 0xFFFF";
+    csr_write(REG_COMMAND, 32'h0);
+    settle_command();
+    check_register(REG_COMMANDS, 32'hffff);
+    csr_write(REG_COMMAND, 32'h1);
+    settle_command();
+    check_register(REG_COMMANDS, 32'hffff);
+    check_register(REG_STRIPE_ERRORS, 32'h0);
+    command_burst(100);
+    settle_command();
+    check_register(REG_COMMANDS, 32'hffff);
+
+    phase = "cfg reset at 0xFFFF";
+    pulse_cfg_reset(3);
+    repeat (20) @(negedge core_clk);
+    check_register(REG_COMMANDS, 32'hffff);
+
+    phase = "core reset at 0xFFFF";
+    pulse_core_reset(6);
+    repeat (20) @(negedge core_clk);
+    check_register(REG_COMMANDS, 32'h0);
+    csr_write(REG_COMMAND, 32'h0);
+    settle_command();
+    check_register(REG_COMMANDS, 32'd1);
+  endtask
+
+  // a second CONTROL write is offered while the response to the first waits with bready low. The port answers
+  // a write one cycle after taking it, so it must leave the second write untaken until that response is
+  // accepted, or one of the two responses is lost.
+  task automatic write_behind_response();
+    int taken;
+    int answered;
+
+    // first write, response held
+    @(negedge cfg_clk);
+    csr_awaddr = REG_CONTROL;
+    csr_wdata = 32'h1;
+    csr_wstrb = 4'hf;
+    csr_awvalid = 1'b1;
+    csr_wvalid = 1'b1;
+    while (csr_awready !== 1'b1) @(negedge cfg_clk);
+    @(negedge cfg_clk);
+    csr_awvalid = 1'b0;
+    csr_wvalid = 1'b0;
+    csr_awaddr = 12'(rng_csr.next());
+    csr_wdata = 32'(rng_csr.next());
+    if (csr_bvalid !== 1'b1) fail("no response the cycle after a CONTROL write");
+    check_register(REG_CONTROL, 32'h1);
+
+    // second write offered behind it
+    @(negedge cfg_clk);
+    csr_awaddr = REG_CONTROL;
+    csr_wdata = 32'h3;
+    csr_awvalid = 1'b1;
+    csr_wvalid = 1'b1;
+    taken = 0;
+    for (int cycle = 0; cycle < 8 && taken == 0; cycle++) begin
+      @(negedge cfg_clk);
+      if (csr_bvalid !== 1'b1) fail("write response withdrawn while bready was low");
+      if (csr_awready === 1'b1) begin
+        fail("CONTROL write taken while the previous write response waited");
+        taken = 1;
+        @(negedge cfg_clk);
+        csr_awvalid = 1'b0;
+        csr_wvalid = 1'b0;
+      end
+    end
+
+    // both responses, the second after its own write
+    csr_bready = 1'b1;
+    answered = 0;
+    for (int cycle = 0; cycle < 20 && answered < 2; cycle++) begin
+      if (csr_bvalid === 1'b1) begin
+        if (answered == 1 && taken == 0) fail("second write response before the second write");
+        answered++;
+      end
+      if (csr_awvalid && csr_awready === 1'b1) begin
+        if (csr_wready !== 1'b1) fail("CONTROL address taken without its data");
+        taken = 1;
+      end
+      @(negedge cfg_clk);
+      if (taken == 1) begin
+        csr_awvalid = 1'b0;
+        csr_wvalid = 1'b0;
+      end
+    end
+    csr_bready = 1'b0;
+    csr_awaddr = 12'(rng_csr.next());
+    csr_wdata = 32'(rng_csr.next());
+    if (taken == 0) fail("second CONTROL write not taken after the first response");
+    if (answered != 2) fail($sformatf("%0d of two CONTROL writes answered", answered));
+    @(negedge core_clk);
+    check_register(REG_CONTROL, 32'h3);
+  endtask
+
+  // a CONTROL read is offered while the response to an ID read waits with rready low. The port answers a read
+  // one cycle after taking it and holds one response, so it must leave the second read untaken until the first
+  // response is accepted, or the ID value is overwritten.
+  task automatic read_behind_response();
+    bit [31:0] identity;
+    bit [31:0] expected;
+    int taken;
+    int answered;
+
+    // first read, response held
+    identity = {16'h5845, ID_VERSION, word_lines[7:0]};
+    @(negedge cfg_clk);
+    csr_araddr = REG_ID;
+    csr_arvalid = 1'b1;
+    while (csr_arready !== 1'b1) @(negedge cfg_clk);
+    @(negedge cfg_clk);
+    if (csr_rvalid !== 1'b1) fail("no response the cycle after an ID read");
+
+    // second read offered at once behind it
+    csr_araddr = REG_CONTROL;
+    taken = 0;
+    for (int cycle = 0; cycle < 4 && taken == 0; cycle++) begin
+      if (csr_rvalid !== 1'b1) fail("read response withdrawn while rready was low");
+      if (csr_rdata !== identity) fail($sformatf("waiting ID response changed to %h", csr_rdata));
+      if (csr_arready === 1'b1) begin
+        fail("CONTROL read taken while the previous read response waited");
+        taken = 1;
+      end
+      @(negedge cfg_clk);
+      if (taken == 1) csr_arvalid = 1'b0;
+    end
+
+    // both responses in order, the second after its own read
+    csr_rready = 1'b1;
+    answered = 0;
+    for (int cycle = 0; cycle < 10 && answered < 2; cycle++) begin
+      if (csr_rvalid === 1'b1) begin
+        expected = answered == 0 ? identity : 32'h3;
+        if (answered == 1 && taken == 0) fail("second read response before the second read");
+        if (csr_rdata !== expected)
+          fail($sformatf("read response %0d is %h, expected %h", answered + 1, csr_rdata, expected));
+        answered++;
+      end
+      if (csr_arvalid && csr_arready === 1'b1) taken = 1;
+      @(negedge cfg_clk);
+      if (taken == 1) begin
+        csr_arvalid = 1'b0;
+        csr_araddr = 12'(rng_csr.next());
+      end
+    end
+    csr_rready = 1'b0;
+    if (taken == 0) fail("second read not taken after the first response");
+    if (answered != 2) fail($sformatf("%0d of two reads answered", answered));
+    @(negedge core_clk);
+  endtask
+
   // read-return pass-through across resets
   task automatic test_readret();
     int host_a;
@@ -2380,7 +2617,7 @@
       "core_reset": limit = 60000;
       "cfg_reset": limit = 60000;
       "nand_reset": limit = 80000;
-      "csr": limit = 240000;
+      "csr": limit = 700000;
       "readret": limit = 60000;
       default: limit = 200000;
     endcase
--- a/model/xpe_ref_model.sv
+++ b/model/xpe_ref_model.sv
@@ -50,6 +50,11 @@
     return refusals > 64'hffff ? 32'h0000_ffff : 32'(refusals);
   endfunction
 
+  // COMMANDS after a number of commands since the core reset
+  function automatic bit [31:0] held_commands(longint count);
+    return count > 64'hffff ? 32'h0000_ffff : 32'(count);
+  endfunction
+
   // deterministic random source, the same in every simulator
   class random_source;
     bit [63:0] state;
