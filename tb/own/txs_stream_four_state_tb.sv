`timescale 1ns/1ps

module txs_stream_four_state_tb #(
  parameter int CHAINS = 9
);

  localparam int RESET_RING_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int DRAIN_CYCLES = 300;
  localparam logic [2:0] NODE = 3'd1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic dp_valid = 1'b0;
  logic [127:0] dp_data = 'x;
  logic [15:0] dp_ctrl = 'x;
  logic dp_ready;
  logic slot_req;
  logic slot_urgent;
  logic slot_grant = 1'b0;
  logic pkt_valid;
  logic pkt_first;
  logic pkt_last;
  logic [255:0] pkt_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;

  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  logic traffic = 1'b0;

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

  txs_stream dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .stream_id     (2'd0),
    .dp_valid      (dp_valid),
    .dp_data       (dp_data),
    .dp_ctrl       (dp_ctrl),
    .dp_ready      (dp_ready),
    .slot_req      (slot_req),
    .slot_urgent   (slot_urgent),
    .slot_grant    (slot_grant),
    .pkt_valid     (pkt_valid),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_data      (pkt_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // control outputs
  four_state_monitor #(.NAME("dp_ready")) u_dp_ready (.clk(core_clk), .check(core_check), .value(dp_ready));
  four_state_monitor #(.NAME("slot_req")) u_slot_req (.clk(core_clk), .check(core_check), .value(slot_req));
  four_state_monitor #(.NAME("slot_urgent")) u_slot_urgent (.clk(core_clk), .check(core_check), .value(slot_urgent));
  four_state_monitor #(.NAME("pkt_valid")) u_pkt_valid (.clk(core_clk), .check(core_check), .value(pkt_valid));
  four_state_monitor #(.NAME("pkt_first")) u_pkt_first (.clk(core_clk), .check(core_check), .value(pkt_first));
  four_state_monitor #(.NAME("pkt_last")) u_pkt_last (.clk(core_clk), .check(core_check), .value(pkt_last));
  four_state_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (.clk(ring_clk), .check(ring_check),
    .value(ring_out_valid));

  // pkt_data is zero when not sending, so it must be known then too
  four_state_monitor #(.NAME("pkt_data while pkt_valid is low"), .WIDTH(256)) u_pkt_data (.clk(core_clk),
    .check(core_check && pkt_valid === 1'b0), .value(pkt_data));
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

  task automatic ring_write(input logic [4:0] address, input logic [15:0] data);
    ring_word({1'b0, 1'b1, NODE, 6'd0, address});
    ring_word(data);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // DP beats as the top's pin register gives them: a beat is sent only where ready was high two cycles before
  logic [1:0] ready_history = 2'b00;
  always @(negedge core_clk) begin
    if (traffic && ready_history[1]) begin
      dp_valid = 1'b1;
      dp_data = {$urandom, $urandom, $urandom, $urandom};
      dp_ctrl = $urandom & $urandom & $urandom;
    end else begin
      dp_valid = 1'b0;
      dp_data = 'x;
      dp_ctrl = 'x;
    end
    ready_history = {ready_history[0], dp_ready === 1'b1};
  end

  int ring_words = 0;
  always @(negedge ring_clk) begin
    ring_words = ring_words + (ring_out_valid === 1'b1 ? 1 : 0);
  end

  // grants 5 cycles after a request, at least 9 cycles apart, as the top's scheduler gives them
  int cycle = 0;
  int grant_due [$];
  int last_grant = -100;
  int requests = 0;
  int packets = 0;
  int beats = 0;
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    slot_grant = 1'b0;
    if (slot_req === 1'b1) begin
      requests = requests + 1;
      grant_due.push_back(cycle + 5);
    end
    if (grant_due.size() > 0 && grant_due[0] <= cycle && cycle - last_grant >= 9) begin
      void'(grant_due.pop_front());
      slot_grant = 1'b1;
      last_grant = cycle;
    end
    if (pkt_valid === 1'b1) begin
      beats = beats + 1;
      packets = packets + (pkt_first === 1'b1 ? 1 : 0);
    end
  end

  initial begin
    int failures;

    // power-up: both resets together, clocks running, inputs idle
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the logic leaves reset at the second edge sampled high
    fork
      begin
        repeat (3) @(negedge core_clk);
        core_check = 1'b1;
      end
      begin
        repeat (3) @(negedge ring_clk);
        ring_check = 1'b1;
      end
    join
    core_cycles(IDLE_CYCLES);

    // traffic: the stream enabled near one beat per cycle, then beats and grants
    ring_write(5'h02, 16'h0010);
    ring_write(5'h01, 16'h0000);
    ring_write(5'h00, 16'h0001);
    repeat (16) @(negedge ring_clk);
    traffic = 1'b1;
    core_cycles(TRAFFIC_CYCLES);
    traffic = 1'b0;
    core_cycles(DRAIN_CYCLES);

    $display("traffic: %0d requests, %0d packets, %0d beats, %0d ring words out", requests, packets, beats,
             ring_words);
    failures = 0;
    failures += u_dp_ready.report();
    failures += u_slot_req.report();
    failures += u_slot_urgent.report();
    failures += u_pkt_valid.report();
    failures += u_pkt_first.report();
    failures += u_pkt_last.report();
    failures += u_ring_out_valid.report();
    failures += u_pkt_data.report();
    failures += u_scan_out.report();
    if (packets == 0) begin
      $display("FAIL no packet left the partition");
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
