`timescale 1ns/1ps

module txs_top_four_state_tb #(
  parameter int CHAINS = 42
);

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int DRAIN_CYCLES = 400;
  localparam int CREDITS = 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] dp_valid = '0;
  logic [3:0][127:0] dp_data = 'x;
  logic [3:0][15:0] dp_ctrl = 'x;
  logic [3:0] dp_ready;
  logic bulk_valid = 1'b0;
  logic [2:0] bulk_queue = 'x;
  logic bulk_first = 1'bx;
  logic bulk_last = 1'bx;
  logic [255:0] bulk_data = 'x;
  logic [7:0] bulk_ready;
  logic egress_valid;
  logic egress_first;
  logic egress_last;
  logic [255:0] egress_data;
  logic credit_return = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;

  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  logic traffic = 1'b0;
  logic credits = 1'b0;

  // 900 MHz core, 100 MHz ring, out of phase
  always begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  initial begin
    #2.345;
    forever begin
      #5 ring_clk = !ring_clk;
    end
  end

  txs_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .dp0_valid     (dp_valid[0]),
    .dp0_data      (dp_data[0]),
    .dp0_ctrl      (dp_ctrl[0]),
    .dp0_ready     (dp_ready[0]),
    .dp1_valid     (dp_valid[1]),
    .dp1_data      (dp_data[1]),
    .dp1_ctrl      (dp_ctrl[1]),
    .dp1_ready     (dp_ready[1]),
    .dp2_valid     (dp_valid[2]),
    .dp2_data      (dp_data[2]),
    .dp2_ctrl      (dp_ctrl[2]),
    .dp2_ready     (dp_ready[2]),
    .dp3_valid     (dp_valid[3]),
    .dp3_data      (dp_data[3]),
    .dp3_ctrl      (dp_ctrl[3]),
    .dp3_ready     (dp_ready[3]),
    .bulk_valid    (bulk_valid),
    .bulk_queue    (bulk_queue),
    .bulk_first    (bulk_first),
    .bulk_last     (bulk_last),
    .bulk_data     (bulk_data),
    .bulk_ready    (bulk_ready),
    .egress_valid  (egress_valid),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .credit_return (credit_return),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // control outputs
  four_state_monitor #(.NAME("dp0_ready")) u_dp0_ready (.clk(core_clk), .check(core_check), .value(dp_ready[0]));
  four_state_monitor #(.NAME("dp1_ready")) u_dp1_ready (.clk(core_clk), .check(core_check), .value(dp_ready[1]));
  four_state_monitor #(.NAME("dp2_ready")) u_dp2_ready (.clk(core_clk), .check(core_check), .value(dp_ready[2]));
  four_state_monitor #(.NAME("dp3_ready")) u_dp3_ready (.clk(core_clk), .check(core_check), .value(dp_ready[3]));
  four_state_monitor #(.NAME("bulk_ready"), .WIDTH(8)) u_bulk_ready (.clk(core_clk), .check(core_check),
    .value(bulk_ready));
  four_state_monitor #(.NAME("egress_valid")) u_egress_valid (.clk(core_clk), .check(core_check),
    .value(egress_valid));
  four_state_monitor #(.NAME("egress_first")) u_egress_first (.clk(core_clk), .check(core_check),
    .value(egress_first));
  four_state_monitor #(.NAME("egress_last")) u_egress_last (.clk(core_clk), .check(core_check), .value(egress_last));
  four_state_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (.clk(ring_clk), .check(ring_check),
    .value(ring_out_valid));

  // egress_data is zero while egress_valid is low, so it must be known then too
  four_state_monitor #(.NAME("egress_data while egress_valid is low"), .WIDTH(256)) u_egress_data (.clk(core_clk),
    .check(core_check && egress_valid === 1'b0), .value(egress_data));
  four_state_monitor #(.NAME("scan_out"), .WIDTH(CHAINS), .INFORMATION(1'b1)) u_scan_out (.clk(core_clk),
    .check(core_check), .value(scan_out));

  // ring frames, one word a ring cycle
  task automatic ring_word(input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [4:0] address, input logic [15:0] data);
    ring_word({1'b0, 1'b1, node, 6'd0, address});
    ring_word(data);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // sources drive a beat only in a cycle whose ready is high, so every beat driven is taken
  int bulk_packet_beats = 0;
  int bulk_beat = 0;
  int bulk_packets = 0;
  always @(negedge core_clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (traffic && dp_ready[stream] === 1'b1) begin
        dp_valid[stream] = 1'b1;
        dp_data[stream] = {$urandom, $urandom, $urandom, $urandom};
        dp_ctrl[stream] = $urandom & $urandom & $urandom;
      end else begin
        dp_valid[stream] = 1'b0;
        dp_data[stream] = 'x;
        dp_ctrl[stream] = 'x;
      end
    end

    bulk_valid = 1'b0;
    bulk_queue = 'x;
    bulk_first = 1'bx;
    bulk_last = 1'bx;
    bulk_data = 'x;
    if (traffic && bulk_beat == 0) begin
      bulk_packet_beats = 1 + $urandom % 9;
    end
    if ((traffic || bulk_beat > 0) && bulk_ready[bulk_packets % 8] === 1'b1) begin
      bulk_valid = 1'b1;
      bulk_queue = 3'(bulk_packets % 8);
      bulk_first = bulk_beat == 0;
      bulk_last = bulk_beat == bulk_packet_beats - 1;
      bulk_data = {8{$urandom}};
      bulk_beat = bulk_beat + 1;
      if (bulk_beat == bulk_packet_beats) begin
        bulk_beat = 0;
        bulk_packets = bulk_packets + 1;
      end
    end
  end

  // credits: a pool once the core is out of reset, then one back for each beat sent
  int ring_words = 0;
  always @(negedge ring_clk) begin
    ring_words = ring_words + (ring_out_valid === 1'b1 ? 1 : 0);
  end

  int pool = 0;
  int packets = 0;
  int beats = 0;
  int stream_packets = 0;
  always @(negedge core_clk) begin
    if (egress_valid === 1'b1) begin
      beats = beats + 1;
      if (egress_first === 1'b1) begin
        packets = packets + 1;
        stream_packets = stream_packets + (egress_data[7:2] === 6'b110100 ? 1 : 0);
      end
    end
    credit_return = 1'b0;
    if (credits && pool < CREDITS) begin
      credit_return = 1'b1;
      pool = pool + 1;
    end else if (credits && egress_valid === 1'b1) begin
      credit_return = 1'b1;
    end
  end

  initial begin
    int failures;

    // power-up: both resets together, clocks running, inputs idle; each pin rises between clock edges
    #163.3;
    core_rst_n = 1'b1;
    #5.1;
    ring_rst_n = 1'b1;

    // the logic leaves reset at edge 5 after the rise; credits count from edge 6
    fork
      begin
        repeat (6) @(negedge core_clk);
        core_check = 1'b1;
        credits = 1'b1;
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_check = 1'b1;
      end
    join
    core_cycles(IDLE_CYCLES);

    // traffic: every bulk queue and every stream enabled, each stream at a quarter of the full rate so that
    // bulk packets are sent too
    ring_write(3'd0, 5'h00, 16'h00ff);
    for (int stream = 0; stream < 4; stream++) begin
      ring_write(3'(stream + 1), 5'h02, 16'h0004);
      ring_write(3'(stream + 1), 5'h01, 16'h0000);
      ring_write(3'(stream + 1), 5'h00, 16'h0001);
    end
    repeat (16) @(negedge ring_clk);
    traffic = 1'b1;
    core_cycles(TRAFFIC_CYCLES);
    traffic = 1'b0;
    core_cycles(DRAIN_CYCLES);

    $display("traffic: %0d bulk packets in, %0d packets out (%0d from streams), %0d beats out, %0d ring words out",
             bulk_packets, packets, stream_packets, beats, ring_words);
    failures = 0;
    failures += u_dp0_ready.report();
    failures += u_dp1_ready.report();
    failures += u_dp2_ready.report();
    failures += u_dp3_ready.report();
    failures += u_bulk_ready.report();
    failures += u_egress_valid.report();
    failures += u_egress_first.report();
    failures += u_egress_last.report();
    failures += u_ring_out_valid.report();
    failures += u_egress_data.report();
    failures += u_scan_out.report();
    if (stream_packets == 0 || packets == stream_packets) begin
      $display("FAIL traffic did not reach egress from both streams and bulk queues");
      failures += 1;
    end
    if (failures > 0) begin
      $display("four-state FAIL");
      $fatal(1);
    end
    $display("four-state PASS");
    $finish;
  end

endmodule
