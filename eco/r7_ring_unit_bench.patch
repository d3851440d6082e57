# ------------------------------------------------------------------
# r7_ring_unit_bench.patch   ring node bench on four kernel write enables
# ------------------------------------------------------------------
# Pontevedra-CZT design review record, section 7, finding R7: a kernel
# write opens all four kernel interface gates.
#
# kernel_write_next of the ring node is four bits wide after the ECO. The
# unit bench takes the four bits and requires that each kernel_write follow
# the bit of the bank that bits 2:1 of its index select, and no other bit.

diff --git a/tb/units/ring/tb_czt_ring_node.sv b/tb/units/ring/tb_czt_ring_node.sv
index 57f1a95..4c086fb 100644
--- a/tb/units/ring/tb_czt_ring_node.sv
+++ b/tb/units/ring/tb_czt_ring_node.sv
@@ -91,7 +91,7 @@ module tb_czt_ring_node;
   logic        core_enable;
   logic        chirp_write_next;
   logic [31:0] core_chirp_rate;
-  logic              kernel_write_next;
+  logic [3:0]        kernel_write_next;
   logic [3:0]        kernel_write_copy;
   logic [3:0][8:0]   kernel_index_copy;
   logic [3:0][31:0]  kernel_data_copy;
@@ -525,7 +525,7 @@ module tb_czt_ring_node;
   bit      kernel_previous;
   realtime clk_edge_previous;
   bit          chirp_next_previous;
-  bit          kernel_next_previous;
+  bit [3:0]    kernel_next_previous;
   bit          core_reset_previous;
   logic [31:0] chirp_previous;
   realtime enable_rise_time;
@@ -618,19 +618,20 @@ module tb_czt_ring_node;
 
   // The clock gates of the chirp rate copies and kernel banks open on the
   // cycle-early signals, so every change of the chirp rate outside a reset
-  // and every kernel write must follow one, and a kernel write must follow
-  // each kernel signal.
+  // and every kernel write must follow one. A kernel write must follow the
+  // signal of the bank that its index selects, and of no other bank.
   always @(posedge clk) begin : early_monitor
     if (started && core_rst_n === 1'b1 && !core_reset_previous) begin
       if (core_chirp_rate !== chirp_previous && !chirp_next_previous) begin
         fail($sformatf("chirp rate changed to 0x%08h without chirp_write_next", core_chirp_rate));
       end
-      if ((kernel_write === 1'b1) != kernel_next_previous) begin
-        fail($sformatf("kernel_write %b after kernel_write_next %b", kernel_write, kernel_next_previous));
+      if ((kernel_write === 1'b1 ? 4'b0001 << kernel_index[2:1] : 4'b0000) !== kernel_next_previous) begin
+        fail($sformatf("kernel_write %b with index %0d after kernel_write_next %b", kernel_write, kernel_index,
+                       kernel_next_previous));
       end
     end
     chirp_next_previous  = chirp_write_next === 1'b1;
-    kernel_next_previous = kernel_write_next === 1'b1;
+    kernel_next_previous = kernel_write_next;
     core_reset_previous  = core_rst_n !== 1'b1;
     chirp_previous       = core_chirp_rate;
   end
