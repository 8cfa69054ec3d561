`timescale 1ns/1ps

module txs_top_scan_flush_tb #(
  parameter int CHAINS = 42
);

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 10 ns
  always #5 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  txs_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .dp0_valid     (1'b0),
    .dp0_data      ('0),
    .dp0_ctrl      ('0),
    .dp0_ready     (),
    .dp1_valid     (1'b0),
    .dp1_data      ('0),
    .dp1_ctrl      ('0),
    .dp1_ready     (),
    .dp2_valid     (1'b0),
    .dp2_data      ('0),
    .dp2_ctrl      ('0),
    .dp2_ready     (),
    .dp3_valid     (1'b0),
    .dp3_data      ('0),
    .dp3_ctrl      ('0),
    .dp3_ready     (),
    .bulk_valid    (1'b0),
    .bulk_queue    ('0),
    .bulk_first    (1'b0),
    .bulk_last     (1'b0),
    .bulk_data     ('0),
    .bulk_ready    (),
    .egress_valid  (),
    .egress_first  (),
    .egress_last   (),
    .egress_data   (),
    .credit_return (1'b0),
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
