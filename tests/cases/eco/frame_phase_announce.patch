Deliberate test fault: ann_valid resets to 1 instead of 0 in the command generator, so the
first frame after initialization starts at slot 1 of the table instead of slot 0. test=reset_mem must fail on it.

--- a/rtl/dmc_cmd_gen.v
+++ b/rtl/dmc_cmd_gen.v
@@ -470,7 +470,7 @@
     always @(posedge ann_seq_clk or negedge rst_n) begin
         if (!rst_n) begin
             ann_seq <= 6'd0;
-            ann_valid <= 1'b0;
+            ann_valid <= 1'b1;
             ann_first <= 1'b0;
         end else begin
             ann_seq <= seq_count;
