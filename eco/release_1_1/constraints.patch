--- a/constraints/txs_stream.func.sdc
+++ b/constraints/txs_stream.func.sdc
@@ -76,12 +76,14 @@
 set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*
+  u_stream_regs.u_config_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_stream_regs.u_config_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_stream_regs.u_config_crossing.hold_config* u_stream_regs.u_config_crossing.hold_valid_reg}]
 set core_hold [get_cells u_stream_regs.u_config_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
--- a/constraints/txs_stream.shift.sdc
+++ b/constraints/txs_stream.shift.sdc
@@ -76,12 +76,14 @@
 set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*
+  u_stream_regs.u_config_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_stream_regs.u_config_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_stream_regs.u_config_crossing.hold_config* u_stream_regs.u_config_crossing.hold_valid_reg}]
 set core_hold [get_cells u_stream_regs.u_config_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
--- a/constraints/txs_top.func.sdc
+++ b/constraints/txs_top.func.sdc
@@ -80,12 +80,14 @@
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*
+  u_top_regs.u_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_top_regs.u_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_top_regs.u_crossing.hold_config* u_top_regs.u_crossing.hold_valid_reg}]
 set core_hold [get_cells u_top_regs.u_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
--- a/constraints/txs_top.func_eco.sdc
+++ b/constraints/txs_top.func_eco.sdc
@@ -81,12 +81,14 @@
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*
+  u_top_regs.u_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_top_regs.u_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_top_regs.u_crossing.hold_config* u_top_regs.u_crossing.hold_valid_reg}]
 set core_hold [get_cells u_top_regs.u_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
--- a/constraints/txs_top.shift.sdc
+++ b/constraints/txs_top.shift.sdc
@@ -80,12 +80,14 @@
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*
+  u_top_regs.u_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_top_regs.u_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_top_regs.u_crossing.hold_config* u_top_regs.u_crossing.hold_valid_reg}]
 set core_hold [get_cells u_top_regs.u_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
--- a/constraints/txs_top.shift_eco.sdc
+++ b/constraints/txs_top.shift_eco.sdc
@@ -80,12 +80,14 @@
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
 # configuration crossing between ring_clk and core_clk
-set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*}]
+set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*
+  u_top_regs.u_crossing.u_loaded_sync.stage?0?*}]
 set acknowledge_sync [get_cells {u_top_regs.u_crossing.u_acknowledge_sync.stage?0?*}]
 set ring_hold [get_cells {u_top_regs.u_crossing.hold_config* u_top_regs.u_crossing.hold_valid_reg}]
 set core_hold [get_cells u_top_regs.u_crossing.core_status_hold*]
 
-# the handshake's request and acknowledge enter two-stage synchronizers, so only a bound of one core period is kept
+# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
+# a bound of one core period is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
 set_false_path -hold -from [get_clocks core_clk] -to $request_sync
