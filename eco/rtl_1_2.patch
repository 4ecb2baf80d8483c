--- a/rtl/xpe_csr.sv
+++ b/rtl/xpe_csr.sv
@@ -46,7 +46,7 @@
   localparam logic [9:0] ADDR_PAGES_PARKED = 10'h006;
   localparam logic [9:0] ADDR_STATUS = 10'h007;
 
-  localparam logic [31:0] ID_VALUE = {16'h5845, 8'h01, 8'(WORD_LINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5845, 8'h02, 8'(WORD_LINES)};
 
   // either domain in reset
   logic core_idle;
@@ -161,7 +161,9 @@
   logic [15:0] pages_refilled;
   logic [15:0] new_errors;
   logic [16:0] error_sum;
+  logic commands_full;
 
+  assign commands_full = &commands;
   assign new_errors = 16'(stripe_error_event[0]) + 16'(stripe_error_event[1]);
   assign error_sum = 17'(stripe_errors) + 17'(new_errors);
 
@@ -173,7 +175,8 @@
       pages_spilled <= '0;
       pages_refilled <= '0;
     end else begin
-      commands <= commands + 16'(command_run);
+      // holds at 0xFFFF
+      commands <= commands + 16'(command_run & ~commands_full);
       if (command_run && command_clear) begin
         stripe_errors <= new_errors;
       end else begin
