Deliberate test fault: the clock gate of each pending-table slice in the command generator is
always open, so the pending copy follows the APB master table in every clk_mem cycle.
test=reset_apb must fail on it, in its APB reset sweep.

--- a/rtl/dmc_cmd_gen.v
+++ b/rtl/dmc_cmd_gen.v
@@ -719,7 +719,7 @@
 
             dmc_clock_gate u_gate (
                 .clk     (clk),
-                .enable  (commit_take | ~rst_n),
+                .enable  (commit_take | 1'b1),
                 .scan_en (scan_en),
                 .gclk    (table_clk)
             );
