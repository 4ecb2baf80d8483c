--- a/tb/ebro_xpe_tb.sv
+++ b/tb/ebro_xpe_tb.sv
@@ -22,6 +22,7 @@
   localparam int ORDER_REVERSE = 3;
 
   localparam int MAX_ERRORS = 20;
+  localparam int PARKS_CYCLES = 30000;
 
   // clocks, resets and test pins
   real period_ns;
@@ -219,6 +220,9 @@
   longint refused_seen;
   longint mark_cycle [int];
 
+  // newest beats of each stripe, for the spill check
+  beat_t newest_beats [int][$];
+
   assign host_tvalid = port_valid[0];
   assign host_tdata = port_data[0];
   assign host_tuser = port_tag[0];
@@ -229,6 +233,7 @@
 
   function automatic void take_beat(int port, beat_t beat);
     refusal_t refusal;
+    int stripe;
     accepted_count[port]++;
     if (beat.mark != 0) mark_cycle[beat.mark] = core_cycle;
     if (beat.refuse < 0) begin
@@ -239,7 +244,10 @@
       refusal.code = beat.refuse;
       expected_refusals[port].push_back(refusal);
     end else begin
-      parity.fold(tag_stripe(beat.tag), tag_offset(beat.tag), beat.data, beat.tag[23]);
+      stripe = tag_stripe(beat.tag);
+      parity.fold(stripe, tag_offset(beat.tag), beat.data, beat.tag[23]);
+      newest_beats[stripe].push_back(beat);
+      if (newest_beats[stripe].size() > QUEUE_DEPTH + 1) void'(newest_beats[stripe].pop_front());
     end
   endfunction
 
@@ -417,6 +425,7 @@
         flush_busy = 0;
         check_egress_page(stripe);
         parity.forget(stripe);
+        newest_beats.delete(stripe);
         stripe_sent[stripe] = 1;
         pages_sent++;
       end
@@ -464,15 +473,26 @@
   // dram, spill sink and fill source
   parity_page dram [int];
   int spill_ready_percent;
+  bit spill_hold;
   int spill_offset;
   int spill_stripe;
   longint spills;
   bit spill_done [int];
 
+  function automatic int spill_mismatches(int stripe, bit [127:0] expected [PAGE_BEATS]);
+    int mismatches;
+    mismatches = 0;
+    foreach (expected[offset]) if (dram[stripe].beat[offset] !== expected[offset]) mismatches++;
+    return mismatches;
+  endfunction
+
   task automatic take_spill();
     int stripe;
     int offset;
     int mismatches;
+    int first_mismatches;
+    int newest;
+    bit [127:0] expected [PAGE_BEATS];
     stripe = int'(spill_tuser[21:10]);
     offset = int'(spill_tuser[9:0]);
     if (offset != spill_offset) fail($sformatf("spill beat at offset %0d, expected %0d", offset, spill_offset));
@@ -491,10 +511,19 @@
       if (!parity.known(spill_stripe)) begin
         fail($sformatf("spill of stripe %0d, which holds no beat", spill_stripe));
       end else begin
-        mismatches = 0;
-        for (int index = 0; index < PAGE_BEATS; index++)
-          if (dram[spill_stripe].beat[index] !== parity.expected(spill_stripe, index)) mismatches++;
-        if (mismatches != 0) fail($sformatf("spilled page of stripe %0d: %0d beats wrong", spill_stripe, mismatches));
+        // beats taken after the park began wait in the queue for the refill, so the page may lack the
+        // stripe's newest few beats, though never a first-page beat
+        foreach (expected[index]) expected[index] = parity.expected(spill_stripe, index);
+        mismatches = spill_mismatches(spill_stripe, expected);
+        first_mismatches = mismatches;
+        newest = newest_beats.exists(spill_stripe) ? newest_beats[spill_stripe].size() : 0;
+        while (mismatches != 0 && newest > 0 && !newest_beats[spill_stripe][newest - 1].tag[23]) begin
+          newest--;
+          offset = tag_offset(newest_beats[spill_stripe][newest].tag);
+          expected[offset] = expected[offset] ^ newest_beats[spill_stripe][newest].data;
+          mismatches = spill_mismatches(spill_stripe, expected);
+        end
+        if (mismatches != 0) fail($sformatf("spilled page of stripe %0d: %0d beats wrong", spill_stripe, first_mismatches));
       end
     end
   endtask
@@ -502,7 +531,7 @@
   always @(posedge core_clk) begin
     if (checks_on) begin
       if (spill_tvalid === 1'b1 && spill_tready) take_spill();
-      spill_tready <= rng_spill.chance(spill_ready_percent);
+      spill_tready <= !spill_hold && rng_spill.chance(spill_ready_percent);
     end
   end
 
@@ -930,6 +959,7 @@
 
   task automatic clear_core_state();
     parity.clear();
+    newest_beats.delete();
     board.clear();
     credits = word_lines;
     beats[0].delete();
@@ -1401,6 +1431,172 @@
       fail($sformatf("%0d spills and %0d refills, expected 2 and 2", spills - spills_before, fills - fills_before));
   endtask
 
+  // parks that meet a first or a last page
+  function automatic void pace_beats(int port, int count, int gap);
+    for (int index = beats[port].size() - count; index < beats[port].size(); index++) beats[port][index].gap = gap;
+  endfunction
+
+  // a stripe that is never sent would otherwise run into the watchdog. After a miss the core is reset, so
+  // that the next case starts clean.
+  task automatic wait_parks_sent(string name, int stripes [$], longint spills_before, longint fills_before);
+    longint deadline;
+    int missing;
+    bit [31:0] status;
+    deadline = core_cycle + PARKS_CYCLES;
+    missing = stripes.size();
+    while (missing > 0 && core_cycle < deadline) begin
+      @(negedge core_clk);
+      missing = 0;
+      foreach (stripes[index]) if (!stripe_sent.exists(stripes[index])) missing++;
+    end
+    if (missing > 0) begin
+      foreach (stripes[index])
+        if (!stripe_sent.exists(stripes[index]))
+          fail($sformatf("%s: stripe %0d never reached egress, %0d cycles checked", name, stripes[index], PARKS_CYCLES));
+      csr_read(REG_STATUS, status);
+      $display("%s: STATUS %h, %0d spills, %0d refills", name, status, spills - spills_before, fills - fills_before);
+      pulse_core_reset(3);
+      repeat (20) @(negedge core_clk);
+      return;
+    end
+    wait_quiet();
+    csr_read(REG_STATUS, status);
+    if (status[3:0] != 4'd0) fail($sformatf("%s: STATUS %h, a slot is still held", name, status));
+    $display("%s: %0d stripes sent by cycle %0d, %0d spills, %0d refills", name, stripes.size(), core_cycle,
+             spills - spills_before, fills - fills_before);
+  endtask
+
+  // the refill of a parked stripe meets the last page of the open one
+  task automatic parks_last_page();
+    int reloc_a;
+    int host_b;
+    int reloc_c;
+    int host_d;
+    longint spills_before;
+    longint fills_before;
+    reloc_a = next_stripe;
+    host_b = next_stripe + 1;
+    reloc_c = next_stripe + 2;
+    host_d = next_stripe + 3;
+    next_stripe += 4;
+    spills_before = spills;
+    fills_before = fills;
+
+    phase = "last page: a opens on relocation, b on host";
+    push_page(1, reloc_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    wait_port_idle(1);
+    push_page(0, host_b, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    wait_port_idle(0);
+    repeat (20) @(negedge core_clk);
+
+    // c comes in bank-major order, so that its bank takes one beat every second cycle and its beats wait
+    // in the queue from the park of a up to its last page. The pause after 28 beats of its last page
+    // leaves no beat of c queued for a few cycles.
+    phase = "last page: c parks a, then beats of a and the last page of c";
+    push_page(1, reloc_c, 1'b1, 1'b0, ORDER_BANK_MAJOR);
+    push_range(1, reloc_a, 1'b0, 1'b0, 0, 6);
+    push_page(1, reloc_c, 1'b0, 1'b1, ORDER_SHUFFLED);
+    pace_beats(1, PAGE_BEATS, 1);
+    beats[1][beats[1].size() - PAGE_BEATS + 28].gap = 8;
+    push_range(1, reloc_a, 1'b0, 1'b0, 6, PAGE_BEATS);
+    push_page(1, reloc_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+
+    // b goes to egress as the spill of a ends, and its egress ends during the last page of c
+    push_page(0, host_b, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    wait_spills(spills_before + 1, 4000, "park of a");
+    repeat (20) @(negedge core_clk);
+
+    phase = "last page: d waits for a slot";
+    push_page(0, host_d, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    push_page(0, host_d, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    wait_parks_sent("last page", {reloc_a, host_b, reloc_c, host_d}, spills_before, fills_before);
+  endtask
+
+  // a one-page stripe queued behind beats of a parked stripe whose spill is about to end
+  task automatic parks_first_page(string name, int pause);
+    int reloc_a;
+    int reloc_b;
+    int reloc_c;
+    int reloc_d;
+    longint accepted;
+    longint spills_before;
+    longint fills_before;
+    reloc_a = next_stripe;
+    reloc_b = next_stripe + 1;
+    reloc_c = next_stripe + 2;
+    reloc_d = next_stripe + 3;
+    next_stripe += 4;
+    spills_before = spills;
+    fills_before = fills;
+
+    phase = $sformatf("%s: a opens, b completes and goes to egress", name);
+    push_page(1, reloc_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    push_page(1, reloc_b, 1'b1, 1'b1, ORDER_SEQUENTIAL);
+    wait_parity_ready(reloc_b);
+
+    phase = $sformatf("%s: c parks a, spill of a held near its end", name);
+    push_page(1, reloc_c, 1'b1, 1'b1, ORDER_SEQUENTIAL);
+    while (spill_offset < PAGE_BEATS - 5) @(negedge core_clk);
+    spill_hold = 1;
+    wait_port_idle(1);
+    repeat (20) @(negedge core_clk);
+
+    phase = $sformatf("%s: beats of a, then d whole", name);
+    accepted = accepted_count[1];
+    push_range(1, reloc_a, 1'b0, 1'b0, 0, 2);
+    push_page(1, reloc_d, 1'b1, 1'b1, ORDER_SEQUENTIAL);
+    if (pause > 0) beats[1][2 + 64].gap = pause;
+    while (accepted_count[1] < accepted + 8) @(negedge core_clk);
+    repeat (20) @(negedge core_clk);
+
+    phase = $sformatf("%s: spill of a ends", name);
+    $display("%s: spill of stripe %0d held after %0d beats", name, reloc_a, spill_offset);
+    spill_hold = 0;
+    push_range(1, reloc_a, 1'b0, 1'b0, 2, PAGE_BEATS);
+    push_page(1, reloc_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    wait_parks_sent(name, {reloc_a, reloc_b, reloc_c, reloc_d}, spills_before, fills_before);
+  endtask
+
+  // the relocation port holds slot 1 alone, so both of its parks are of slot 1
+  task automatic parks_second_slot();
+    int host_a;
+    int reloc_b;
+    int reloc_c;
+    longint spills_before;
+    longint fills_before;
+    host_a = next_stripe;
+    reloc_b = next_stripe + 1;
+    reloc_c = next_stripe + 2;
+    next_stripe += 3;
+    spills_before = spills;
+    fills_before = fills;
+
+    phase = "second slot: a opens on host, b on relocation";
+    push_page(0, host_a, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    wait_port_idle(0);
+    push_page(1, reloc_b, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    wait_port_idle(1);
+
+    phase = "second slot: c parks b, b's last page parks c, then c's last page";
+    push_page(1, reloc_c, 1'b1, 1'b0, ORDER_SEQUENTIAL);
+    push_page(1, reloc_b, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    push_page(1, reloc_c, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    push_page(0, host_a, 1'b0, 1'b1, ORDER_SEQUENTIAL);
+    wait_parks_sent("second slot", {host_a, reloc_b, reloc_c}, spills_before, fills_before);
+    if (spills - spills_before != 2 || fills - fills_before != 2)
+      fail($sformatf("second slot: %0d spills and %0d refills, expected 2 and 2", spills - spills_before,
+                     fills - fills_before));
+  endtask
+
+  task automatic test_parks();
+    int only;
+    if (!$value$plusargs("case=%d", only)) only = 0;
+    if (only == 0 || only == 1) parks_last_page();
+    if (only == 0 || only == 2) parks_first_page("first page", 0);
+    if (only == 0 || only == 3) parks_first_page("first page with a pause", 40);
+    if (only == 0 || only == 4) parks_second_slot();
+  endtask
+
   // scoreboard
   function automatic int line_group(int line);
     return line % 4;
@@ -2612,13 +2808,14 @@
     case (name)
       "workload": limit = 60000;
       "banks": limit = 80000;
-      "stripes": limit = 160000;
+      "stripes": limit = 300000;
       "scoreboard": limit = 40000;
       "core_reset": limit = 60000;
       "cfg_reset": limit = 60000;
       "nand_reset": limit = 80000;
       "csr": limit = 700000;
       "readret": limit = 60000;
+      "parks": limit = 150000;
       default: limit = 200000;
     endcase
     #1;
@@ -2670,6 +2867,7 @@
     fill_error_beat = -1;
     egress_hold = 0;
     fill_req_hold = 0;
+    spill_hold = 0;
     egress_ignore = 0;
     egress_gap_check = 0;
     core_pin_history = '0;
@@ -2729,7 +2927,12 @@
     case (test_name)
       "workload": test_workload();
       "banks": test_banks();
-      "stripes": test_stripes();
+      "stripes": begin
+        test_stripes();
+        pulse_core_reset(3);
+        repeat (20) @(negedge core_clk);
+        test_parks();
+      end
       "scoreboard": test_scoreboard();
       "core_reset": test_core_reset();
       "cfg_reset": test_cfg_reset();
@@ -2737,6 +2940,7 @@
       "csr": test_csr();
       "readret": test_readret();
       "random": test_random();
+      "parks": test_parks();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     phase = "final drain";
