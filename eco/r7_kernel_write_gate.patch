# ------------------------------------------------------------------
# r7_kernel_write_gate.patch   one next-cycle kernel write per bank
# ------------------------------------------------------------------
# Pontevedra-CZT design review record, section 7 (review of the power
# recovery), finding R7: a kernel write opens all four kernel interface
# gates.
#
# The radar port gives kernel_write_next as four bits, one for each kernel
# bank, with bank q's bit set by a kernel take whose held index has
# bits 2:1 equal to q. The ring node passes the four bits on, and the engine
# feeds bank q's write_enable_next from bit q, so the interface clock enable
# register of a bank rises only ahead of a write to that bank. The
# registered kernel_write, kernel_index and kernel_data, the write enables
# at the banks and every port are unchanged.

diff --git a/rtl/czt_engine.sv b/rtl/czt_engine.sv
index e3dcd3b..ee7c7b3 100644
--- a/rtl/czt_engine.sv
+++ b/rtl/czt_engine.sv
@@ -68,7 +68,7 @@ module czt_engine #(
   logic        core_enable;
   logic        chirp_write_next;
   logic [31:0] chirp_rate;
-  logic              kernel_write_next;
+  logic [3:0]        kernel_write_next;
   logic [3:0]        kernel_write;
   logic [3:0][8:0]   kernel_index;
   logic [3:0][31:0]  kernel_data;
@@ -290,7 +290,7 @@ module czt_engine #(
       .read_enable       (kernel_read_enable[q]),
       .read_address      (kernel_read_address[6*q +: 6]),
       .read_data         (kernel_read_data[q]),
-      .write_enable_next (kernel_write_next),
+      .write_enable_next (kernel_write_next[q]),
       .write_enable      (kernel_write[q] & (kernel_index[q][2:1] == 2'(q))),
       .write_address     (kernel_index[q][8:3]),
       .write_half        (kernel_index[q][0]),
diff --git a/rtl/czt_ring_node.sv b/rtl/czt_ring_node.sv
index d6bfeac..dd4f013 100644
--- a/rtl/czt_ring_node.sv
+++ b/rtl/czt_ring_node.sv
@@ -19,7 +19,7 @@ module czt_ring_node #(
   output logic        core_enable,
   output logic        chirp_write_next,
   output logic [31:0] core_chirp_rate,
-  output logic              kernel_write_next,
+  output logic [3:0]        kernel_write_next,
   output logic [3:0]        kernel_write,
   output logic [3:0][8:0]   kernel_index,
   output logic [3:0][31:0]  kernel_data,
diff --git a/rtl/czt_ring_radar_port.sv b/rtl/czt_ring_radar_port.sv
index 668c81e..45fdbe2 100644
--- a/rtl/czt_ring_radar_port.sv
+++ b/rtl/czt_ring_radar_port.sv
@@ -24,7 +24,7 @@ module czt_ring_radar_port (
   output logic        core_enable,
   output logic        chirp_write_next,
   output logic [31:0] core_chirp_rate,
-  output logic              kernel_write_next,
+  output logic [3:0]        kernel_write_next,
   output logic [3:0]        kernel_write,
   output logic [3:0][8:0]   kernel_index,
   output logic [3:0][31:0]  kernel_data,
@@ -113,8 +113,12 @@ module czt_ring_radar_port (
   // chirp rate.
   assign chirp_write_next = take_chirp || (take_ctrl && chirp_lost);
 
-  // The kernel banks' clock gates open a cycle ahead of the write.
-  assign kernel_write_next = take_kernel;
+  // Each kernel bank's clock gate opens a cycle ahead of a write to its
+  // own words. The index registers load at the edge that the enable opens,
+  // so the bank is decoded from the held index.
+  for (genvar q = 0; q < 4; q++) begin : g_kernel_write_next
+    assign kernel_write_next[q] = take_kernel && held_index[2:1] == 2'(q);
+  end
 
   // The kernel write registers have one copy for each kernel bank, placed
   // beside it. A single copy fanned out across the die to the four banks
