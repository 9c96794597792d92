--- a/rtl/dmc_apb_regs.v	2026-12-25 00:17:32.883534362 +0000
+++ b/rtl/dmc_apb_regs.v	2026-12-25 00:17:33.066622313 +0000
@@ -52,6 +52,7 @@
     localparam [9:0] ADDR_TABLE1        = 10'h009;
     localparam [9:0] ADDR_TABLE2        = 10'h00A;
     localparam [9:0] ADDR_TABLE3        = 10'h00B;
+    localparam [9:0] ADDR_LOCK          = 10'h00D;
 
     localparam [31:0] BLOCK_ID = 32'h444D4331;
 
@@ -141,13 +142,14 @@
     reg        skip_valid;
     reg        write_ok_q;
     reg        registers_ready;
+    reg        config_lock;
 
     wire busy_word = word == ADDR_CONFIG || word == ADDR_COMMIT || word == ADDR_TABLE0 ||
                      word == ADDR_TABLE1 || word == ADDR_TABLE2 || word == ADDR_TABLE3;
     wire writable = word == ADDR_CONFIG || word == ADDR_CLIENT_ENABLE || word == ADDR_COMMIT ||
                     word == ADDR_FAULT_CLEAR || word == ADDR_TABLE0 || word == ADDR_TABLE1 ||
-                    word == ADDR_TABLE2 || word == ADDR_TABLE3;
-    wire write_ok = writable && !(busy_word && commit_busy);
+                    word == ADDR_TABLE2 || word == ADDR_TABLE3 || word == ADDR_LOCK;
+    wire write_ok = writable && !(busy_word && (commit_busy || config_lock));
 
     reg [31:0] read_value;
 
@@ -163,6 +165,7 @@
             ADDR_TABLE1:        read_value = table_word(commit_table[47:24]);
             ADDR_TABLE2:        read_value = table_word(commit_table[71:48]);
             ADDR_TABLE3:        read_value = table_word(commit_table[95:72]);
+            ADDR_LOCK:          read_value = {31'd0, config_lock};
             default:            read_value = 32'd0;
         endcase
     end
@@ -369,6 +372,18 @@
         end
     end
 
+    // Lock the table and read window until the next APB or memory reset.
+    // The lock clears while the memory side is not ready, because a memory
+    // reset returns the active table and read window to their reset values.
+    always @(posedge pclk or negedge rst_n) begin
+        if (!rst_n)
+            config_lock <= 1'b0;
+        else if (!status_synced[0])
+            config_lock <= 1'b0;
+        else if (write_now && word == ADDR_LOCK && pwdata[0])
+            config_lock <= 1'b1;
+    end
+
     // Request a fault clear from both sides
     reg clear_pending;
 
