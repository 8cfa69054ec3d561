module txs_packetizer_miter #(
  parameter int RESET_CYCLES = 8
) (
  input logic         clk,
  input logic         reset,
  input logic [1:0]   stream_id,
  input logic         slot_grant,
  input logic [255:0] selected_word
);

  localparam int POWER_UP_CYCLES = 8;

  logic         gold_start;
  logic [15:0]  gold_select;
  logic [1:0]   gold_release_count;
  logic         gold_pkt_valid;
  logic         gold_pkt_first;
  logic         gold_pkt_last;
  logic [255:0] gold_pkt_data;
  logic         mutant_start;
  logic [15:0]  mutant_select;
  logic [1:0]   mutant_release_count;
  logic         mutant_pkt_valid;
  logic         mutant_pkt_first;
  logic         mutant_pkt_last;
  logic [255:0] mutant_pkt_data;

  txs_packetizer u_gold (
    .clk           (clk),
    .reset         (reset),
    .stream_id     (stream_id),
    .slot_grant    (slot_grant),
    .selected_word (selected_word),
    .start         (gold_start),
    .select        (gold_select),
    .release_count (gold_release_count),
    .pkt_valid     (gold_pkt_valid),
    .pkt_first     (gold_pkt_first),
    .pkt_last      (gold_pkt_last),
    .pkt_data      (gold_pkt_data)
  );

  txs_packetizer_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .stream_id     (stream_id),
    .slot_grant    (slot_grant),
    .selected_word (selected_word),
    .start         (mutant_start),
    .select        (mutant_select),
    .release_count (mutant_release_count),
    .pkt_valid     (mutant_pkt_valid),
    .pkt_first     (mutant_pkt_first),
    .pkt_last      (mutant_pkt_last),
    .pkt_data      (mutant_pkt_data)
  );

  // resets as the partition sees them
  logic [3:0] reset_run = 4'd0;
  logic       first_cycle = 1'b1;
  logic       powered_up = 1'b0;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_run <= !reset ? 4'd0 : reset_run == 4'd15 ? 4'd15 : reset_run + 4'd1;
    if (reset && reset_run + 4'd1 >= 4'(POWER_UP_CYCLES)) begin
      powered_up <= 1'b1;
    end
  end

  always @(*) begin
    if (first_cycle) begin
      assume (reset);
    end
    if (reset_run != 4'd0 && reset_run < 4'(powered_up ? RESET_CYCLES : POWER_UP_CYCLES)) begin
      assume (reset);
    end
  end

  // the stream number is tied at the top
  always @(posedge clk) begin
    if (!first_cycle) begin
      assume (stream_id == $past(stream_id));
    end
  end

  // every output of both copies, in every cycle after power-up
  always @(*) begin
    if (powered_up) begin
      assert (mutant_start == gold_start);
      assert (mutant_select == gold_select);
      assert (mutant_release_count == gold_release_count);
      assert (mutant_pkt_valid == gold_pkt_valid);
      assert (mutant_pkt_first == gold_pkt_first);
      assert (mutant_pkt_last == gold_pkt_last);
      assert (mutant_pkt_data == gold_pkt_data);
    end
  end

endmodule
