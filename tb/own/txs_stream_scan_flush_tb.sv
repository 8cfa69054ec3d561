`timescale 1ns/1ps

module txs_stream_scan_flush_tb #(
  parameter int CHAINS = 9
);

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 10 ns
  always #5 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  txs_stream dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .stream_id     (2'd0),
    .dp_valid      (1'b0),
    .dp_data       ('0),
    .dp_ctrl       ('0),
    .dp_ready      (),
    .slot_req      (),
    .slot_urgent   (),
    .slot_grant    (1'b0),
    .pkt_valid     (),
    .pkt_first     (),
    .pkt_last      (),
    .pkt_data      (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk     (core_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
