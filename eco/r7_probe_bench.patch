# ------------------------------------------------------------------
# r7_probe_bench.patch   kernel interface gate edges counted by bank
# ------------------------------------------------------------------
# Pontevedra-CZT design review record, section 7, finding R7: a kernel
# write opens all four kernel interface gates.
#
# The activity bench counts, over each kernel load, the writes to each
# kernel bank and the edges of each bank's interface gate. Every bank must
# take 128 of the 512 writes, and its gate must pass exactly three edges for
# each of them (the load at the pins and the two after it) and none for a
# write to another bank. The RTL before the ECO fails this check with 768
# edges for the 128 writes of each bank.

diff --git a/tb/czt_engine_probe_tb.sv b/tb/czt_engine_probe_tb.sv
index 7ce7e30..5ba3218 100644
--- a/tb/czt_engine_probe_tb.sv
+++ b/tb/czt_engine_probe_tb.sv
@@ -13,6 +13,9 @@ module czt_engine_probe_tb;
   localparam int PORT_B_WRITES = 5 * 64 * 8 + 64 * 4;
   localparam int KERNEL_READS  = 64 * 4;
   localparam int KERNEL_WRITES = 512;
+  localparam int KERNEL_BANKS  = 4;
+  // the edge that loads a kernel write at the pins and the two after it
+  localparam int WRITE_EDGES   = 3;
   localparam int SHIFT_EDGES   = 16;
   localparam int IDLE_EDGES    = 32;
 
@@ -39,6 +42,9 @@ module czt_engine_probe_tb;
   longint port_b_writes = 0;
   longint kernel_reads  = 0;
   longint kernel_writes = 0;
+  longint bank_writes   [KERNEL_BANKS];
+  longint bank_edges    [KERNEL_BANKS];
+  bit     load_window   = 1'b0;
   int     gate_probes   [GROUPS + 1];
   longint shift_edges   [GROUPS + 1];
   bit     shift_window  = 1'b0;
@@ -59,6 +65,10 @@ module czt_engine_probe_tb;
       idle_edges[g]  = 0;
       span_edges[g]  = 0;
     end
+    for (int b = 0; b < KERNEL_BANKS; b++) begin
+      bank_writes[b] = 0;
+      bank_edges[b]  = 0;
+    end
   end
 
   // ================================================================
@@ -78,6 +88,20 @@ module czt_engine_probe_tb;
     return GROUPS;
   endfunction
 
+  // Kernel bank of an instance path, or -1 outside the kernel banks
+  function automatic int kernel_bank(input string path);
+    string name;
+    byte   digit;
+    name = "g_kernel_bank[";
+    for (int i = 0; i + name.len() < path.len(); i++)
+      if (path.substr(i, i + name.len() - 1) == name) begin
+        digit = path[i + name.len()];
+        if (digit >= "0" && digit < "0" + KERNEL_BANKS)
+          return digit - "0";
+      end
+    return -1;
+  endfunction
+
   function automatic bit gates_found(input string when);
     gates_found = 1'b1;
     for (int g = 0; g < GROUPS; g++)
@@ -142,13 +166,29 @@ module czt_engine_probe_tb;
 
   longint kernel_write_mark;
 
-  always @(u_bench.load_started)
+  always @(u_bench.load_started) begin
     kernel_write_mark = kernel_writes;
+    for (int b = 0; b < KERNEL_BANKS; b++) begin
+      bank_writes[b] = 0;
+      bank_edges[b]  = 0;
+    end
+    load_window = 1'b1;
+  end
 
+  // The engine is idle during a load, so a bank's interface gate opens for
+  // the writes to that bank alone.
   always @(u_bench.load_finished) begin
+    load_window = 1'b0;
     if (kernel_writes - kernel_write_mark != KERNEL_WRITES)
       u_bench.fail($sformatf("%s: %0d kernel bank writes, %0d expected", u_bench.load_name,
                              kernel_writes - kernel_write_mark, KERNEL_WRITES));
+    for (int b = 0; b < KERNEL_BANKS; b++)
+      if (bank_writes[b] != KERNEL_WRITES / KERNEL_BANKS)
+        u_bench.fail($sformatf("%s: %0d writes to kernel bank %0d, %0d expected", u_bench.load_name,
+                               bank_writes[b], b, KERNEL_WRITES / KERNEL_BANKS));
+      else if (bank_edges[b] != WRITE_EDGES * bank_writes[b])
+        u_bench.fail($sformatf("%s: %0d edges of the kernel bank %0d interface clock gate for %0d writes to its bank, %0d expected",
+                               u_bench.load_name, bank_edges[b], b, bank_writes[b], WRITE_EDGES * bank_writes[b]));
     loads_checked++;
   end
 
@@ -270,10 +310,16 @@ module czt_kernel_bank_probe (
   input wire A_MEN,
   input wire A_WEN
 );
+  int bank;
+
+  initial bank = czt_engine_probe_tb.kernel_bank($sformatf("%m"));
+
   always @(posedge A_CLK)
     if (A_MEN === 1'b1) begin
       if (A_WEN === 1'b1) czt_engine_probe_tb.kernel_writes++;
       else                czt_engine_probe_tb.kernel_reads++;
+      if (A_WEN === 1'b1 && czt_engine_probe_tb.load_window && bank >= 0)
+        czt_engine_probe_tb.bank_writes[bank]++;
     end
 endmodule
 
@@ -281,9 +327,14 @@ module czt_clock_gate_probe (
   input wire GCLK
 );
   int group;
+  int bank;
 
+  // Only the interface gates are counted by kernel bank.
   initial begin
     group = czt_engine_probe_tb.gate_group($sformatf("%m"));
+    bank  = -1;
+    if (group < czt_engine_probe_tb.GROUPS && czt_engine_probe_tb.GATE_INSTANCE[group] == "u_interface_gate")
+      bank = czt_engine_probe_tb.kernel_bank($sformatf("%m"));
     czt_engine_probe_tb.gate_probes[group]++;
   end
 
@@ -291,6 +342,7 @@ module czt_clock_gate_probe (
     czt_engine_probe_tb.span_edges[group]++;
     if (czt_engine_probe_tb.shift_window) czt_engine_probe_tb.shift_edges[group]++;
     if (czt_engine_probe_tb.idle_window)  czt_engine_probe_tb.idle_edges[group]++;
+    if (czt_engine_probe_tb.load_window && bank >= 0) czt_engine_probe_tb.bank_edges[bank]++;
   end
 endmodule
 
