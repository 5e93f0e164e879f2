diff --git a/rtl/top/ebp_top_ahb.sv b/rtl/top/ebp_top_ahb.sv
index 469a1a0..1459c90 100644
--- a/rtl/top/ebp_top_ahb.sv
+++ b/rtl/top/ebp_top_ahb.sv
@@ -58,6 +58,8 @@ module ebp_top_ahb (
   logic [3:0]  word;
   logic        mapped;
   logic        read_only;
+  logic        word_size;
+  logic        narrow_read;
   logic        refused;
   logic        core_word;
 
@@ -102,7 +104,11 @@ module ebp_top_ahb (
   assign word = ahb_haddr[5:2];
   assign mapped = (ahb_haddr[11:6] == 6'd0) & (word <= WORD_BAGS);
   assign read_only = (word == WORD_ID) | (word == WORD_SYS) | (word == WORD_HITS) | (word == WORD_MISSES) | (word == WORD_BAGS);
-  assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~mapped | (ahb_hwrite & read_only);
+  // Aligned words are served, and from release 1.2 also byte reads at any address and halfword
+  // reads at an even address, which return the whole word. Writes stay 32-bit only.
+  assign word_size = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
+  assign narrow_read = ~ahb_hwrite & ((ahb_hsize == 3'd0) | ((ahb_hsize == 3'd1) & ~ahb_haddr[0]));
+  assign refused = ~(word_size | narrow_read) | ~mapped | (ahb_hwrite & read_only);
   assign core_word = word >= WORD_CTRL;
 
   always_comb begin
