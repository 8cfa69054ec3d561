set core_period 10000
set ring_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the line FIFO SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan shift holds every scan flip-flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# inputs come from a register or repair buffer of the top beside the partition edge, about a BUFx2's drive
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# transition limit of data and reset nets; the clock trees are built to their own, tighter limit
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl

# core clock: 60% of the shift period belongs to the top
set core_outside [at_mean_arrival core_clk]
set core_budget 6000

# core reset and stream number
set_input_delay {*}$core_outside -max $core_budget [get_ports {core_rst_n stream_id*}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n stream_id*}]

# DP ingress (west)
set_input_delay {*}$core_outside -max $core_budget [get_ports {dp_valid dp_data* dp_ctrl*}]
set_input_delay {*}$core_outside -min 0 [get_ports {dp_valid dp_data* dp_ctrl*}]
set_output_delay {*}$core_outside -max $core_budget [get_ports dp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dp_ready]

# slot request and grant (east)
set_input_delay {*}$core_outside -max $core_budget [get_ports slot_grant]
set_input_delay {*}$core_outside -min 0 [get_ports slot_grant]
set_output_delay {*}$core_outside -max $core_budget [get_ports {slot_req slot_urgent}]
set_output_delay {*}$core_outside -min 0 [get_ports {slot_req slot_urgent}]

# packet beats (east)
set_output_delay {*}$core_outside -max $core_budget [get_ports {pkt_valid pkt_first pkt_last pkt_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {pkt_valid pkt_first pkt_last pkt_data*}]

# core scan chains 0 to 7 (east)
set_input_delay {*}$core_outside -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ring clock: 60% of the shift period belongs to the top
set ring_outside [at_mean_arrival ring_clk]
set ring_budget 6000

# ring reset: the top asserts it without a clock edge and releases it on a ring edge, so recovery and removal at the
# partition's reset register are timed from these delays
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# register ring (east)
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# ring scan chain 8 (east)
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# configuration crossing between ring_clk and core_clk
set request_sync [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*
  u_stream_regs.u_config_crossing.u_loaded_sync.stage?0?*}]
set acknowledge_sync [get_cells {u_stream_regs.u_config_crossing.u_acknowledge_sync.stage?0?*}]
set ring_hold [get_cells {u_stream_regs.u_config_crossing.hold_config* u_stream_regs.u_config_crossing.hold_valid_reg}]
set core_hold [get_cells u_stream_regs.u_config_crossing.core_status_hold*]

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

# stream_id is tied at the top, so its path into the ring node address is only bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports stream_id*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports stream_id*] -to [get_clocks ring_clk]
