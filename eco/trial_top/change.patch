--- a/rtl/top/parakeet_mlse.v
+++ b/rtl/top/parakeet_mlse.v
@@ -115,6 +115,7 @@
     wire [11:0] tap1;
     wire [11:0] tap2;
     wire        overlap_clear;
+    wire        overlap_hold;
     wire [31:0] overlap_errors;
     wire [31:0] blocks;
     wire        bist_start;
@@ -137,6 +138,7 @@
         .reg_rdata(reg_rdata),
         .mu(mu),
         .freeze(freeze),
+        .overlap_hold(overlap_hold),
         .tap_write(tap_write),
         .tap_wdata(tap_wdata),
         .tap0(tap0),
@@ -426,6 +428,7 @@
         .lms_decisions(lms_decisions),
         .lms_taken(lms_taken),
         .overlap_clear(overlap_clear),
+        .overlap_hold(overlap_hold),
         .overlap_errors(overlap_errors)
     );
 
--- a/rtl/top/register_file.v
+++ b/rtl/top/register_file.v
@@ -17,6 +17,7 @@
 
     output reg  [3:0]  mu,
     output reg         freeze,
+    output reg         overlap_hold,
     output wire [2:0]  tap_write,
     output wire [11:0] tap_wdata,
     input  wire [11:0] tap0,
@@ -70,7 +71,7 @@
     always @(*) begin
         case (reg_addr)
             ID: read_value = {16'h4D4C, 8'h01, STATE_COUNT};
-            CONTROL: read_value = {20'd0, mu, 7'd0, freeze};
+            CONTROL: read_value = {20'd0, mu, 6'd0, overlap_hold, freeze};
             BIST_STATUS: read_value = {5'd0, bist_fail, 14'd0, bist_done, bist_busy};
             TAP0: read_value = {{20{tap0[11]}}, tap0};
             TAP1: read_value = {{20{tap1[11]}}, tap1};
@@ -81,6 +82,15 @@
         endcase
     end
 
+    // OVERLAP_HOLD runs on the free-running clock, apart from the gated control fields
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            overlap_hold <= 1'b0;
+        end else if (write && (reg_addr == CONTROL)) begin
+            overlap_hold <= reg_wdata[1];
+        end
+    end
+
     // clock gate
     wire gated_clk;
 
--- a/rtl/top/splicer.v
+++ b/rtl/top/splicer.v
@@ -18,6 +18,7 @@
     input  wire        lms_taken,
 
     input  wire        overlap_clear,
+    input  wire        overlap_hold,
     output reg  [31:0] overlap_errors
 );
 
@@ -203,14 +204,15 @@
 
     // OVERLAP_ERRORS survives a flush, and a clear in the same cycle as a count keeps that count
     wire [32:0] sum = {1'b0, overlap_errors} + {28'd0, count};
-    wire [4:0]  added = count_valid ? count : 5'd0;
+    wire        counting = count_valid && !overlap_hold;
+    wire [4:0]  added = counting ? count : 5'd0;
 
     always @(posedge clk) begin
         if (!rst_n) begin
             overlap_errors <= 32'd0;
         end else if (overlap_clear) begin
             overlap_errors <= {27'd0, added};
-        end else if (count_valid) begin
+        end else if (counting) begin
             overlap_errors <= sum[32] ? 32'hffff_ffff : sum[31:0];
         end
     end
--- a/tb/parakeet_mlse_tb.sv
+++ b/tb/parakeet_mlse_tb.sv
@@ -1010,7 +1010,7 @@
     write_register(ADDR_CONTROL, 32'h0000_0000);
     expect_register(ADDR_CONTROL, 32'h0000_0000, "CONTROL write");
     write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
-    expect_register(ADDR_CONTROL, 32'h0000_0F01, "CONTROL written with every bit set");
+    expect_register(ADDR_CONTROL, 32'h0000_0F03, "CONTROL written with every bit set");
     write_register(ADDR_OVERLAP_ERRORS, 32'h1234_5678);
     expect_register(ADDR_OVERLAP_ERRORS, 0, "OVERLAP_ERRORS after a write");
     write_register(ADDR_CONTROL, 32'h0000_0501);
