--- a/rtl/ebro_xpe.sv
+++ b/rtl/ebro_xpe.sv
@@ -292,6 +292,7 @@
   logic [BANKS-1:0][DATA_BITS-1:0] bank_rd_data;
   logic [BANKS-1:0] land_valid;
   logic [BANKS-1:0] land_slot;
+  logic [BANKS-1:0] land_first;
   logic [BANKS-1:0] land_last;
   logic [BANKS-1:0][SLOTS-1:0] bank_slot_busy;
 
@@ -314,6 +315,7 @@
       .rd_data    (bank_rd_data[bank]),
       .land_valid (land_valid[bank]),
       .land_slot  (land_slot[bank]),
+      .land_first (land_first[bank]),
       .land_last  (land_last[bank]),
       .slot_busy  (bank_slot_busy[bank])
     );
@@ -340,6 +342,7 @@
     .bank_slot_busy(bank_slot_busy),
     .land_valid    (land_valid),
     .land_slot     (land_slot),
+    .land_first    (land_first),
     .land_last     (land_last),
     .job_valid     (job_valid),
     .job_kind      (job_kind),
--- a/rtl/xpe_parity_bank.sv
+++ b/rtl/xpe_parity_bank.sv
@@ -21,6 +21,7 @@
 
   output logic land_valid,
   output logic land_slot,
+  output logic land_first,
   output logic land_last,
   output logic [SLOTS-1:0] slot_busy
 );
@@ -122,6 +123,7 @@
   // landing and slot use
   assign land_valid = beat_valid;
   assign land_slot = beat_slot;
+  assign land_first = beat_first;
   assign land_last = beat_last;
 
   always_comb begin
--- a/rtl/xpe_slot_table.sv
+++ b/rtl/xpe_slot_table.sv
@@ -16,6 +16,7 @@
   input  logic [BANKS-1:0][SLOTS-1:0] bank_slot_busy,
   input  logic [BANKS-1:0] land_valid,
   input  logic [BANKS-1:0] land_slot,
+  input  logic [BANKS-1:0] land_first,
   input  logic [BANKS-1:0] land_last,
 
   output logic job_valid,
@@ -26,18 +27,23 @@
   input  logic job_done
 );
 
-  // landed last-page beats
+  // landed first-page and last-page beats
   logic [SLOTS-1:0][3:0] landed;
   logic [SLOTS-1:0][3:0] landed_sum;
   logic [SLOTS-1:0][10:0] landed_count;
+  logic [SLOTS-1:0][3:0] first_landed;
+  logic [SLOTS-1:0][3:0] first_sum;
+  logic [SLOTS-1:0][10:0] first_count;
   logic [SLOTS-1:0] slot_busy;
 
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       landed_sum[slot] = '0;
+      first_sum[slot] = '0;
       slot_busy[slot] = 1'b0;
       for (int bank = 0; bank < BANKS; bank++) begin
         landed_sum[slot] = landed_sum[slot] + {3'd0, land_valid[bank] & land_last[bank] & (land_slot[bank] == slot[0])};
+        first_sum[slot] = first_sum[slot] + {3'd0, land_valid[bank] & land_first[bank] & (land_slot[bank] == slot[0])};
         slot_busy[slot] = slot_busy[slot] | bank_slot_busy[bank][slot];
       end
     end
@@ -76,9 +82,19 @@
   end
 
   // free slot, or an open slot of the same port to park
-  // park an open slot only when none of its beats is queued, because queued
-  // beats cannot issue once the slot stops being open
+  // a park waits until the stripe's whole first page has landed and while no
+  // beat of its last page is queued, in a bank or landed, because a refill
+  // brings back neither a cut first page nor the count of a cut last page.
+  // It also waits while any beat of the slot is queued, since queued beats
+  // cannot issue once the slot stops being open. The queued flags lag a take
+  // by one cycle, which cannot matter here: a slot is open only after a fill
+  // or with its first page still to land.
+  // A slot freed in this cycle is taken in the next, once the requests have
+  // seen it free, so that the port's older request for a stripe that was in
+  // it goes ahead of a younger one registered before.
   logic [SLOTS-1:0] slot_free;
+  logic [SLOTS-1:0] slot_freed;
+  logic [SLOTS-1:0] slot_takeable;
   logic [SLOTS-1:0] slot_leaving;
   logic [SLOTS-1:0] drain_ok;
   logic allocate;
@@ -89,13 +105,15 @@
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       slot_free[slot] = (slot_state[slot] == SLOT_FREE);
+      slot_takeable[slot] = slot_free[slot] & ~slot_freed[slot];
       slot_leaving[slot] = ((slot_state[slot] == SLOT_DRAIN) | (slot_state[slot] == SLOT_SPILL)) & (slot_port[slot] == chosen_port);
-      drain_ok[slot] = (slot_state[slot] == SLOT_OPEN) & (slot_port[slot] == chosen_port) & ~queued[chosen_port][slot] & ~landed_count[slot][10];
+      drain_ok[slot] = (slot_state[slot] == SLOT_OPEN) & (slot_port[slot] == chosen_port) & ~queued[chosen_port][slot] &
+                       ~slot_busy[slot] & (landed[slot] == 4'd0) & (landed_count[slot] == 11'd0) & first_count[slot][10];
     end
   end
 
-  assign allocate = chosen_valid & (|slot_free);
-  assign allocate_slot = ~slot_free[0];
+  assign allocate = chosen_valid & (|slot_takeable);
+  assign allocate_slot = ~slot_takeable[0];
   assign drain = chosen_valid & ~(|slot_free) & ~(|slot_leaving) & (|drain_ok);
   assign drain_slot = ~drain_ok[0];
 
@@ -164,18 +182,27 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       slot_state <= '{default: SLOT_FREE};
+      slot_freed <= '0;
       slot_port <= '0;
       landed <= '0;
       landed_count <= '0;
+      first_landed <= '0;
+      first_count <= '0;
     end else begin
       slot_state <= state_next;
       for (int slot = 0; slot < SLOTS; slot++) begin
+        slot_freed[slot] <= (state_next[slot] == SLOT_FREE) & ~slot_free[slot];
         landed[slot] <= landed_sum[slot];
+        first_landed[slot] <= first_sum[slot];
         if (take[slot]) begin
           slot_port[slot] <= chosen_port;
           landed_count[slot] <= '0;
+          first_count[slot] <= chosen_first ? 11'd0 : 11'(PAGE_BEATS);
         end else begin
           landed_count[slot] <= landed_count[slot] + 11'(landed[slot]);
+          if (!first_count[slot][10]) begin
+            first_count[slot] <= first_count[slot] + 11'(first_landed[slot]);
+          end
         end
       end
     end
@@ -250,6 +277,7 @@
     if (!rst) begin
       for (int slot = 0; slot < SLOTS; slot++) begin
         assert (landed_count[slot] <= 11'(PAGE_BEATS));
+        assert (first_count[slot] <= 11'(PAGE_BEATS));
       end
       assert (!job_done || (|taken));
     end
