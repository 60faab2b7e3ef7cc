--- a/rtl/tile_counters.sv
+++ b/rtl/tile_counters.sv
@@ -16,7 +16,7 @@
   input  logic [2:0]  ev_corrections
 );
 
-  localparam logic [31:0] TILE_ID = 32'h5DFC_0001;
+  localparam logic [31:0] TILE_ID = 32'h5DFC_0101;
   localparam logic [19:0] ALPHA_RESET = 20'h8_6432;
   localparam logic [5:0] BETA_RESET = 6'h18;
 
@@ -33,6 +33,7 @@
   logic [31:0] cw_fails;
   logic [31:0] frame_fails;
   logic [31:0] corrections;
+  logic [32:0] corrections_sum;
   logic        write;
 
   // address decode
@@ -59,6 +60,7 @@
   end
 
   assign write = reg_valid & reg_write;
+  assign corrections_sum = {1'b0, corrections} + {30'd0, ev_corrections};
 
   // settings
   always_ff @(posedge clk) begin
@@ -75,7 +77,8 @@
     end
   end
 
-  // counters, a write wins over a count in the same cycle
+  // counters, a write wins over a count in the same cycle, and every
+  // counter but frames holds at all ones
   always_ff @(posedge clk) begin
     if (reset) begin
       frames <= '0;
@@ -90,18 +93,20 @@
       end
       if (write && reg_addr == ADDR_CW_FAILS) begin
         cw_fails <= reg_wdata;
-      end else if (ev_cw_fail) begin
+      end else if (ev_cw_fail && cw_fails != '1) begin
         cw_fails <= cw_fails + 32'd1;
       end
       if (write && reg_addr == ADDR_FRAME_FAILS) begin
         frame_fails <= reg_wdata;
-      end else if (ev_frame_fail) begin
+      end else if (ev_frame_fail && frame_fails != '1) begin
         frame_fails <= frame_fails + 32'd1;
       end
       if (write && reg_addr == ADDR_CORRECTIONS) begin
         corrections <= reg_wdata;
+      end else if (corrections_sum[32]) begin
+        corrections <= '1;
       end else begin
-        corrections <= corrections + {29'd0, ev_corrections};
+        corrections <= corrections_sum[31:0];
       end
     end
   end
