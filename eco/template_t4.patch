--- a/rtl/blic_template.sv
+++ b/rtl/blic_template.sv
@@ -33,24 +33,20 @@
 
   // NEIGHBOURS LEFT OF THE WORD
   logic [3:0]  previous_p7;
-  logic        previous_p6_msb;
   logic [3:0]  above_previous_p7;
   logic [31:0] above_middle;
 
   logic [3:0]  left_p7;
-  logic        left_p6_msb;
   logic [3:0]  above_left_p7;
   logic [31:0] above;
 
   assign left_p7       = word_row_start ? 4'd0 : previous_p7;
-  assign left_p6_msb   = !word_row_start && previous_p6_msb;
   assign above_left_p7 = word_row_start ? 4'd0 : above_previous_p7;
   assign above         = word_row_start ? word_above_head : above_middle;
 
   always_ff @(posedge clk) begin
     if (word_valid) begin
       previous_p7       <= word_current[31:28];
-      previous_p6_msb   <= word_current[27];
       above_previous_p7 <= above[31:28];
       above_middle      <= word_above_next;
     end
@@ -96,12 +92,15 @@
 
   // TEMPLATE WINDOWS
   // Bit k of the current window is pixel k-2 of the word, of the above
-  // window pixel k-1.
+  // window pixel k-1. Pixel -2 is no longer read, so bit 0 of the current
+  // window carries pixel 9 of the row above (t4 of pixel 7) and keeps its
+  // flops in the queue. The row store gives zero for it at the row end and
+  // in the first row.
   logic [8:0] current_msb;
   logic [9:0] above_msb;
 
   always_comb begin
-    current_msb[0] = left_p6_msb;
+    current_msb[0] = word_above_next[7];
     current_msb[1] = left_p7[3];
     above_msb[0]   = above_left_p7[3];
     above_msb[9]   = word_above_next[3];
--- a/rtl/blic_context.sv
+++ b/rtl/blic_context.sv
@@ -27,10 +27,14 @@
 );
 
   // TEMPLATE BITS
-  logic [5:0] template_bits;
+  // Pixel 9 of the row above arrives in bit 0 of the current window.
+  logic [5:0]  template_bits;
+  logic [10:0] above_window;
+
+  assign above_window = {seq_current_msb[0], seq_above_msb};
 
   assign template_bits[5] = seq_current_msb[seq_pixel + 4'd1];
-  assign template_bits[4] = seq_current_msb[{1'b0, seq_pixel}];
+  assign template_bits[4] = above_window[seq_pixel + 4'd3];
   assign template_bits[3] = seq_above_msb[{1'b0, seq_pixel}];
   assign template_bits[2] = seq_above_msb[seq_pixel + 4'd1];
   assign template_bits[1] = seq_above_msb[seq_pixel + 4'd2];
