--- a/rtl/detmold_tpu.sv
+++ b/rtl/detmold_tpu.sv
@@ -214,7 +214,7 @@
   tpu_host_bridge u_bridge (
     .clk(core_clk_root),
     .rst_n(core_rst_sync_n),
-    .hresetn_raw(hresetn),
+    .host_rst_n(host_rst_sync_n),
     .hclk_phase(hclk_phase),
     .req_toggle(req_toggle),
     .req_addr(req_addr),
--- a/rtl/tpu_host_bridge.sv
+++ b/rtl/tpu_host_bridge.sv
@@ -4,7 +4,7 @@
 (
   input  logic                    clk,
   input  logic                    rst_n,
-  input  logic                    hresetn_raw,
+  input  logic                    host_rst_n,       // the AHB slave's own synchronized reset
   // FROM THE AHB SLAVE (HCLK)
   input  logic                    hclk_phase,
   input  logic                    req_toggle,
@@ -68,12 +68,15 @@
   } state_t;
 
   // HRESETN VIEW
+  // The bridge follows the slave's reset, which leaves hresetn on HCLK
+  // edges, so the path into this synchronizer is timed from an HCLK register
+  // and the bridge never sees the host out of reset before the slave is.
   logic host_ok;
 
   tpu_sync2 u_hresetn_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .d(hresetn_raw),
+    .d(host_rst_n),
     .q(host_ok)
   );
 
