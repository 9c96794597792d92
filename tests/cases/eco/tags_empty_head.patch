Deliberate test fault: tags_empty in the read data path never sees an empty tag FIFO, so a
read entry that finds no tag is held instead of dropped. The late return part of test=strobe is
aimed at it, and that run does not fail on it: the read alignment passes entries on only at a
read-done, so a stray burst never reaches the read data path as an entry of its own.

--- a/rtl/dmc_rdata_path.v
+++ b/rtl/dmc_rdata_path.v
@@ -60,7 +60,7 @@
   wire [5:0]  head_seq = head_tag[5:0];
   wire        tag_write = tag_push & ~tag_full;
   wire        head_load = ~head_present & (tag_count != 4'd0);
-  wire        tags_empty = ~head_present & (tag_count == 4'd0);
+  wire        tags_empty = 1'b0 & (tag_count == 4'd0);
 
   assign tag_full = tag_count[3];
 
