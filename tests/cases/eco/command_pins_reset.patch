Deliberate test fault: dram_cs_n resets to 0 instead of 1 in the command generator, so the
devices are selected during a memory reset. test=reset_mem must fail on it.

--- a/rtl/dmc_cmd_gen.v
+++ b/rtl/dmc_cmd_gen.v
@@ -849,7 +849,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dram_cke <= 1'b0;
-            dram_cs_n <= 1'b1;
+            dram_cs_n <= 1'b0;
             dram_ras_n <= 1'b1;
             dram_cas_n <= 1'b1;
             dram_we_n <= 1'b1;
