--- a/rtl/slice/traceback.v
+++ b/rtl/slice/traceback.v
@@ -35,6 +35,7 @@
     // the row of step 255 arrives together with the best state.
     reg       searching;
     reg [3:0] search_index;
+    reg       read_at_end;
 
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -45,6 +46,7 @@
             read_address <= 8'd0;
             decision_valid <= 1'b0;
             decision_last <= 1'b0;
+            read_at_end <= 1'b0;
         end else begin
             if (block_end) begin
                 searching <= 1'b1;
@@ -62,13 +64,14 @@
                 read_address <= 8'd255;
             end else if (read_enable) begin
                 read_address <= read_address - 8'd1;
-                if (read_address == 8'd16) begin
+                if (read_at_end) begin
                     read_enable <= 1'b0;
                 end
             end
 
             decision_valid <= read_enable;
-            decision_last <= read_enable && (read_address == 8'd16);
+            decision_last <= read_enable && read_at_end;
+            read_at_end <= read_enable && (read_address == 8'd17);
         end
     end
 
