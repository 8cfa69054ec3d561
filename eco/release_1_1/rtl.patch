--- a/rtl/common/txs_config_crossing.sv
+++ b/rtl/common/txs_config_crossing.sv
@@ -23,6 +23,8 @@
   logic [CONFIG_BITS-1:0] hold_config;
   logic                   hold_valid;
   logic                   status_primed;
+  logic                   status_loaded;
+  logic                   ring_status_loaded;
 
   // core side
   txs_sync u_acknowledge_sync (
@@ -49,6 +51,16 @@
     end
   end
 
+  // a snapshot loaded since the last core reset. The ring takes no snapshot without it, because the snapshot
+  // has no reset and a core reset can drop the first request after power-up once the ring has acknowledged it.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      status_loaded <= 1'b0;
+    end else if (core_request && core_acknowledge) begin
+      status_loaded <= 1'b1;
+    end
+  end
+
   // the take decision is registered alone because a ring reset can clear the valid bit while it is sampled
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
@@ -73,6 +85,12 @@
     .q   (ring_request)
   );
 
+  txs_sync u_loaded_sync (
+    .clk (ring_clk),
+    .d   (status_loaded),
+    .q   (ring_status_loaded)
+  );
+
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       ring_acknowledge <= 1'b0;
@@ -97,7 +115,7 @@
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       ring_status <= '0;
-    end else if (ring_request && !ring_acknowledge && status_primed) begin
+    end else if (ring_request && !ring_acknowledge && status_primed && ring_status_loaded) begin
       ring_status <= core_status_hold;
     end
   end
