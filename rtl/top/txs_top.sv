module txs_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         dp0_valid,
  input  logic [127:0] dp0_data,
  input  logic [15:0]  dp0_ctrl,
  output logic         dp0_ready,
  input  logic         dp1_valid,
  input  logic [127:0] dp1_data,
  input  logic [15:0]  dp1_ctrl,
  output logic         dp1_ready,
  input  logic         dp2_valid,
  input  logic [127:0] dp2_data,
  input  logic [15:0]  dp2_ctrl,
  output logic         dp2_ready,
  input  logic         dp3_valid,
  input  logic [127:0] dp3_data,
  input  logic [15:0]  dp3_ctrl,
  output logic         dp3_ready,
  input  logic         bulk_valid,
  input  logic [2:0]   bulk_queue,
  input  logic         bulk_first,
  input  logic         bulk_last,
  input  logic [255:0] bulk_data,
  output logic [7:0]   bulk_ready,
  output logic         egress_valid,
  output logic         egress_first,
  output logic         egress_last,
  output logic [255:0] egress_data,
  input  logic         credit_return,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  logic                core_port_reset;
  logic                core_partition_reset_n;
  logic                core_reset;
  logic                ring_port_reset;
  logic                ring_partition_reset_n;
  logic                ring_reset;

  logic [3:0]          stream_dp_valid;
  logic [3:0][127:0]   stream_dp_data;
  logic [3:0][15:0]    stream_dp_ctrl;
  logic [3:0]          stream_dp_ready;
  logic [3:0]          slot_req;
  logic [3:0]          slot_urgent;
  logic [3:0]          slot_grant;
  logic [3:0]          pkt_valid;
  logic [3:0]          pkt_first;
  logic [3:0]          pkt_last;
  logic [3:0][255:0]   pkt_data;
  logic [4:0]          ring_valid;
  logic [4:0][15:0]    ring_data;

  logic [7:0]          write_select;
  logic [7:0]          beat_select;
  logic [2:0]          write_queue;
  logic                write_first;
  logic [7:0]          close_select;
  logic [3:0]          write_length;
  logic [255:0]        write_data;
  logic [15:0]         discarded;
  logic [7:0]          queue_room;
  logic [7:0]          nonempty;
  logic [7:0]          multiple;
  logic [7:0]          triple;
  logic [7:0][3:0]     head_length;
  logic [7:0][3:0]     second_length;
  logic [7:0][3:0]     third_length;
  logic                bulk_grant;
  logic [7:0]          bulk_grant_queue;
  logic [3:0]          bulk_grant_length;
  logic [7:0]          bulk_release;
  logic                bulk_sram_valid;
  logic                bulk_read_valid;
  logic                bulk_read_first;
  logic                bulk_read_last;
  logic [255:0]        bulk_read_data;
  logic [11:0]         credits;
  logic [7:0]          queue_enable;
  logic [7:0][7:0]     quantum;

  // resets
  txs_reset_ctrl u_core_reset (
    .clk               (core_clk),
    .reset_pin_n       (core_rst_n),
    .port_reset        (core_port_reset),
    .partition_reset_n (core_partition_reset_n),
    .logic_reset       (core_reset)
  );

  txs_reset_ctrl #(
    .ASYNC_ASSERT (1'b1)
  ) u_ring_reset (
    .clk               (ring_clk),
    .reset_pin_n       (ring_rst_n),
    .port_reset        (ring_port_reset),
    .partition_reset_n (ring_partition_reset_n),
    .logic_reset       (ring_reset)
  );

  // DP pin registers
  txs_dp_port u_dp_port0 (
    .clk          (core_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .pin_valid    (dp0_valid),
    .pin_data     (dp0_data),
    .pin_ctrl     (dp0_ctrl),
    .pin_ready    (dp0_ready),
    .stream_valid (stream_dp_valid[0]),
    .stream_data  (stream_dp_data[0]),
    .stream_ctrl  (stream_dp_ctrl[0]),
    .stream_ready (stream_dp_ready[0])
  );

  txs_dp_port u_dp_port1 (
    .clk          (core_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .pin_valid    (dp1_valid),
    .pin_data     (dp1_data),
    .pin_ctrl     (dp1_ctrl),
    .pin_ready    (dp1_ready),
    .stream_valid (stream_dp_valid[1]),
    .stream_data  (stream_dp_data[1]),
    .stream_ctrl  (stream_dp_ctrl[1]),
    .stream_ready (stream_dp_ready[1])
  );

  txs_dp_port u_dp_port2 (
    .clk          (core_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .pin_valid    (dp2_valid),
    .pin_data     (dp2_data),
    .pin_ctrl     (dp2_ctrl),
    .pin_ready    (dp2_ready),
    .stream_valid (stream_dp_valid[2]),
    .stream_data  (stream_dp_data[2]),
    .stream_ctrl  (stream_dp_ctrl[2]),
    .stream_ready (stream_dp_ready[2])
  );

  txs_dp_port u_dp_port3 (
    .clk          (core_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .pin_valid    (dp3_valid),
    .pin_data     (dp3_data),
    .pin_ctrl     (dp3_ctrl),
    .pin_ready    (dp3_ready),
    .stream_valid (stream_dp_valid[3]),
    .stream_data  (stream_dp_data[3]),
    .stream_ctrl  (stream_dp_ctrl[3]),
    .stream_ready (stream_dp_ready[3])
  );

  // stream partitions
  txs_stream u_stream0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_partition_reset_n),
    .ring_rst_n     (ring_partition_reset_n),
    .stream_id      (2'd0),
    .dp_valid       (stream_dp_valid[0]),
    .dp_data        (stream_dp_data[0]),
    .dp_ctrl        (stream_dp_ctrl[0]),
    .dp_ready       (stream_dp_ready[0]),
    .slot_req       (slot_req[0]),
    .slot_urgent    (slot_urgent[0]),
    .slot_grant     (slot_grant[0]),
    .pkt_valid      (pkt_valid[0]),
    .pkt_first      (pkt_first[0]),
    .pkt_last       (pkt_last[0]),
    .pkt_data       (pkt_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:6]),
    .scan_out       (scan_out[14:6])
  );

  txs_stream u_stream1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_partition_reset_n),
    .ring_rst_n     (ring_partition_reset_n),
    .stream_id      (2'd1),
    .dp_valid       (stream_dp_valid[1]),
    .dp_data        (stream_dp_data[1]),
    .dp_ctrl        (stream_dp_ctrl[1]),
    .dp_ready       (stream_dp_ready[1]),
    .slot_req       (slot_req[1]),
    .slot_urgent    (slot_urgent[1]),
    .slot_grant     (slot_grant[1]),
    .pkt_valid      (pkt_valid[1]),
    .pkt_first      (pkt_first[1]),
    .pkt_last       (pkt_last[1]),
    .pkt_data       (pkt_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:15]),
    .scan_out       (scan_out[23:15])
  );

  txs_stream u_stream2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_partition_reset_n),
    .ring_rst_n     (ring_partition_reset_n),
    .stream_id      (2'd2),
    .dp_valid       (stream_dp_valid[2]),
    .dp_data        (stream_dp_data[2]),
    .dp_ctrl        (stream_dp_ctrl[2]),
    .dp_ready       (stream_dp_ready[2]),
    .slot_req       (slot_req[2]),
    .slot_urgent    (slot_urgent[2]),
    .slot_grant     (slot_grant[2]),
    .pkt_valid      (pkt_valid[2]),
    .pkt_first      (pkt_first[2]),
    .pkt_last       (pkt_last[2]),
    .pkt_data       (pkt_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[32:24]),
    .scan_out       (scan_out[32:24])
  );

  txs_stream u_stream3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_partition_reset_n),
    .ring_rst_n     (ring_partition_reset_n),
    .stream_id      (2'd3),
    .dp_valid       (stream_dp_valid[3]),
    .dp_data        (stream_dp_data[3]),
    .dp_ctrl        (stream_dp_ctrl[3]),
    .dp_ready       (stream_dp_ready[3]),
    .slot_req       (slot_req[3]),
    .slot_urgent    (slot_urgent[3]),
    .slot_grant     (slot_grant[3]),
    .pkt_valid      (pkt_valid[3]),
    .pkt_first      (pkt_first[3]),
    .pkt_last       (pkt_last[3]),
    .pkt_data       (pkt_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:33]),
    .scan_out       (scan_out[41:33])
  );

  // the flow stitches the top's own chains
  assign scan_out[5:0] = '0;

  // bulk ingress and buffer
  txs_bulk_ingress u_bulk_ingress (
    .clk          (core_clk),
    .port_reset   (core_port_reset),
    .logic_reset  (core_reset),
    .bulk_valid   (bulk_valid),
    .bulk_queue   (bulk_queue),
    .bulk_first   (bulk_first),
    .bulk_last    (bulk_last),
    .bulk_data    (bulk_data),
    .bulk_ready   (bulk_ready),
    .queue_room   (queue_room),
    .write_select (write_select),
    .beat_select  (beat_select),
    .write_queue  (write_queue),
    .write_first  (write_first),
    .close_select (close_select),
    .write_length (write_length),
    .write_data   (write_data),
    .discarded    (discarded)
  );

  txs_bulk_buffer u_bulk_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .write_select  (write_select),
    .beat_select   (beat_select),
    .write_queue   (write_queue),
    .write_first   (write_first),
    .close_select  (close_select),
    .write_length  (write_length),
    .write_data    (write_data),
    .grant         (bulk_grant),
    .grant_queue   (bulk_grant_queue),
    .grant_length  (bulk_grant_length),
    .release_queue (bulk_release),
    .queue_room    (queue_room),
    .nonempty      (nonempty),
    .multiple      (multiple),
    .triple        (triple),
    .head_length   (head_length),
    .second_length (second_length),
    .third_length  (third_length),
    .sram_valid    (bulk_sram_valid),
    .read_valid    (bulk_read_valid),
    .read_first    (bulk_read_first),
    .read_last     (bulk_read_last),
    .read_data     (bulk_read_data)
  );

  // scheduler
  txs_scheduler u_scheduler (
    .clk           (core_clk),
    .reset         (core_reset),
    .slot_req      (slot_req),
    .slot_urgent   (slot_urgent),
    .slot_grant    (slot_grant),
    .credit_return (credit_return),
    .credits       (credits),
    .queue_enable  (queue_enable),
    .quantum       (quantum),
    .nonempty      (nonempty),
    .multiple      (multiple),
    .triple        (triple),
    .head_length   (head_length),
    .second_length (second_length),
    .third_length  (third_length),
    .push_select   (close_select),
    .push_length   (write_length),
    .bulk_grant    (bulk_grant),
    .bulk_queue    (bulk_grant_queue),
    .bulk_length   (bulk_grant_length),
    .bulk_release  (bulk_release)
  );

  // egress
  txs_egress u_egress (
    .clk             (core_clk),
    .port_reset      (core_port_reset),
    .logic_reset     (core_reset),
    .pkt_valid       (pkt_valid),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .pkt_data        (pkt_data),
    .bulk_sram_valid (bulk_sram_valid),
    .bulk_valid      (bulk_read_valid),
    .bulk_first      (bulk_read_first),
    .bulk_last       (bulk_read_last),
    .bulk_data       (bulk_read_data),
    .egress_valid    (egress_valid),
    .egress_first    (egress_first),
    .egress_last     (egress_last),
    .egress_data     (egress_data)
  );

  // register ring from the pins through node 0 and streams 0 to 3 back to the pins
  txs_top_regs u_top_regs (
    .ring_clk        (ring_clk),
    .ring_port_reset (ring_port_reset),
    .ring_reset      (ring_reset),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_out_valid  (ring_valid[0]),
    .node_out_data   (ring_data[0]),
    .return_valid    (ring_valid[4]),
    .return_data     (ring_data[4]),
    .queue_enable    (queue_enable),
    .quantum         (quantum),
    .credits         (credits),
    .queue_status    (nonempty),
    .discarded       (discarded)
  );

endmodule
