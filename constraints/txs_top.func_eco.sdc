set core_period 1111
set ring_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bulk buffer SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# scan shift is off in the functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# transition limit of data and reset nets; the clock trees are built to their own, tighter limit
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl

# core clock
set core_outside [at_mean_arrival core_clk]

# DP ingress (west)
set_input_delay {*}$core_outside -max 390 [get_ports {dp*_valid dp*_data* dp*_ctrl*}]
set_input_delay {*}$core_outside -min 0 [get_ports {dp*_valid dp*_data* dp*_ctrl*}]
set_output_delay {*}$core_outside -max 390 [get_ports dp*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dp*_ready]

# bulk ingress (south)
set_input_delay {*}$core_outside -max 555 [get_ports {bulk_valid bulk_queue* bulk_first bulk_last bulk_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {bulk_valid bulk_queue* bulk_first bulk_last bulk_data*}]
# bulk_ready keeps the base budget
set_output_delay {*}$core_outside -max 445 [get_ports bulk_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports bulk_ready*]

# egress and credit return (north)
set_output_delay {*}$core_outside -max 611 [get_ports {egress_valid egress_first egress_last egress_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {egress_valid egress_first egress_last egress_data*}]
set_input_delay {*}$core_outside -max 555 [get_ports credit_return]
set_input_delay {*}$core_outside -min 0 [get_ports credit_return]

# scan chains: bits 6 + 9N + 8 shift on ring_clk, the others on core_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 16 17 18 19 20 21 22 24 25 26 27 28 29 30 31 33 34 35 36 37 38 39 40}
set ring_chains {14 23 32 41}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set ring_scan_in [get_ports [lmap bit $ring_chains {format {scan_in[%d]} $bit}]]
set ring_scan_out [get_ports [lmap bit $ring_chains {format {scan_out[%d]} $bit}]]

# core scan chains (south), 40% of the period
set_input_delay {*}$core_outside -max 445 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 445 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# ring clock
set ring_outside [at_mean_arrival ring_clk]

# register ring (south)
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# ring scan chains (south), 40% of the period
set_input_delay {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# asynchronous resets (south)
# both reset pins are asynchronous. core_rst_n enters a two-stage synchronizer, and ring_rst_n clears both stages of
# its reset synchronizer, whose second stage absorbs a release near an edge. Only a bound of one core period is kept,
# on the data input and on the recovery check alike, and no hold or removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# configuration crossing between ring_clk and core_clk
set request_sync [get_cells {u_top_regs.u_crossing.u_request_sync.stage?0?*
  u_top_regs.u_crossing.u_loaded_sync.stage?0?*}]
set acknowledge_sync [get_cells {u_top_regs.u_crossing.u_acknowledge_sync.stage?0?*}]
set ring_hold [get_cells {u_top_regs.u_crossing.hold_config* u_top_regs.u_crossing.hold_valid_reg}]
set core_hold [get_cells u_top_regs.u_crossing.core_status_hold*]

# the handshake's request and acknowledge, and the snapshot's loaded flag, enter two-stage synchronizers, so only
# a bound of one core period is kept
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $acknowledge_sync

# the hold banks are still while the synchronized request or acknowledge that qualifies them is high
set_max_delay $core_period -ignore_clock_latency -from $ring_hold -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_hold -to [get_clocks ring_clk]
set_false_path -hold -from $ring_hold -to [get_clocks core_clk]
set_false_path -hold -from $core_hold -to [get_clocks ring_clk]
