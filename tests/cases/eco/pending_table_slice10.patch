Deliberate test fault: the clock gate of pending-table slice 10 (bits 80 to 87) in the command generator
is always open, so that slice of the pending copy follows the APB master table in every clk_mem cycle.
This is the sign-off survivor "'~rst_n' stuck at 1 in 'commit_take | ~rst_n'" of
u_cmd_gen.g_pending_table[10].u_gate.enable, line 722, which changes one slice only.
test=reset_apb must fail on it, in its APB reset sweep.

--- a/rtl/dmc_cmd_gen.v
+++ b/rtl/dmc_cmd_gen.v
@@ -719,7 +719,7 @@
 
             dmc_clock_gate u_gate (
                 .clk     (clk),
-                .enable  (commit_take | ~rst_n),
+                .enable  (commit_take | (slice == 10 ? 1'b1 : ~rst_n)),
                 .scan_en (scan_en),
                 .gclk    (table_clk)
             );
