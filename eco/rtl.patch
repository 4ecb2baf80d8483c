--- a/rtl/xpe_csr.sv
+++ b/rtl/xpe_csr.sv
@@ -46,7 +46,7 @@
   localparam logic [9:0] ADDR_PAGES_PARKED = 10'h006;
   localparam logic [9:0] ADDR_STATUS = 10'h007;
 
-  localparam logic [31:0] ID_VALUE = {16'h5845, 8'h00, 8'(WORD_LINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5845, 8'h01, 8'(WORD_LINES)};
 
   // either domain in reset
   logic core_idle;
@@ -160,8 +160,10 @@
   logic [15:0] pages_spilled;
   logic [15:0] pages_refilled;
   logic [15:0] new_errors;
+  logic [16:0] error_sum;
 
   assign new_errors = 16'(stripe_error_event[0]) + 16'(stripe_error_event[1]);
+  assign error_sum = 17'(stripe_errors) + 17'(new_errors);
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -175,7 +177,8 @@
       if (command_run && command_clear) begin
         stripe_errors <= new_errors;
       end else begin
-        stripe_errors <= stripe_errors + new_errors;
+        // saturates at 0xFFFF
+        stripe_errors <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
       end
       pages_sent <= pages_sent + 16'(page_sent_event);
       pages_spilled <= pages_spilled + 16'(spill_done_event);
