module txs_request_miter #(
  parameter bit STAGING_LIMIT = 1'b1
) (
  input logic            clk,
  input logic            reset,
  input logic            payload_complete,
  input logic            token_available,
  input logic            write_streak,
  input logic            full_rate,
  input logic [3:1]      other_req,
  input logic [3:1]      other_urgent,
  input logic            credit_return,
  input logic [7:0]      queue_enable,
  input logic [7:0][7:0] quantum,
  input logic [7:0]      nonempty,
  input logic [7:0]      multiple,
  input logic [7:0]      triple,
  input logic [7:0][3:0] head_length,
  input logic [7:0][3:0] second_length,
  input logic [7:0][3:0] third_length,
  input logic [7:0]      push_select,
  input logic [3:0]      push_length
);

  logic        gold_start;
  logic        gold_token_take;
  logic        gold_slot_req;
  logic        gold_slot_urgent;
  logic [3:0]  gold_slot_grant;
  logic [11:0] gold_credits;
  logic        gold_bulk_grant;
  logic [7:0]  gold_bulk_queue;
  logic [3:0]  gold_bulk_length;
  logic [7:0]  gold_bulk_release;
  logic        mutant_start;
  logic        mutant_token_take;
  logic        mutant_slot_req;
  logic        mutant_slot_urgent;
  logic [3:0]  mutant_slot_grant;
  logic [11:0] mutant_credits;
  logic        mutant_bulk_grant;
  logic [7:0]  mutant_bulk_queue;
  logic [3:0]  mutant_bulk_length;
  logic [7:0]  mutant_bulk_release;

  // the packetizer's grant register of stream 0
  always_ff @(posedge clk) begin
    gold_start <= !reset && gold_slot_grant[0];
    mutant_start <= !reset && mutant_slot_grant[0];
  end

  // request unit of stream 0 and the top's scheduler, twice
  txs_request u_gold_request (
    .clk              (clk),
    .reset            (reset),
    .payload_complete (payload_complete),
    .token_available  (token_available),
    .start            (gold_start),
    .write_streak     (write_streak),
    .full_rate        (full_rate),
    .token_take       (gold_token_take),
    .slot_req         (gold_slot_req),
    .slot_urgent      (gold_slot_urgent)
  );

  txs_scheduler u_gold_scheduler (
    .clk           (clk),
    .reset         (reset),
    .slot_req      ({other_req, gold_slot_req}),
    .slot_urgent   ({other_urgent, gold_slot_urgent}),
    .slot_grant    (gold_slot_grant),
    .credit_return (credit_return),
    .credits       (gold_credits),
    .queue_enable  (queue_enable),
    .quantum       (quantum),
    .nonempty      (nonempty),
    .multiple      (multiple),
    .triple        (triple),
    .head_length   (head_length),
    .second_length (second_length),
    .third_length  (third_length),
    .push_select   (push_select),
    .push_length   (push_length),
    .bulk_grant    (gold_bulk_grant),
    .bulk_queue    (gold_bulk_queue),
    .bulk_length   (gold_bulk_length),
    .bulk_release  (gold_bulk_release)
  );

  txs_request u_mutant_request (
    .clk              (clk),
    .reset            (reset),
    .payload_complete (payload_complete),
    .token_available  (token_available),
    .start            (mutant_start),
    .write_streak     (write_streak),
    .full_rate        (full_rate),
    .token_take       (mutant_token_take),
    .slot_req         (mutant_slot_req),
    .slot_urgent      (mutant_slot_urgent)
  );

  txs_scheduler u_mutant_scheduler (
    .clk           (clk),
    .reset         (reset),
    .slot_req      ({other_req, mutant_slot_req}),
    .slot_urgent   ({other_urgent, mutant_slot_urgent}),
    .slot_grant    (mutant_slot_grant),
    .credit_return (credit_return),
    .credits       (mutant_credits),
    .queue_enable  (queue_enable),
    .quantum       (quantum),
    .nonempty      (nonempty),
    .multiple      (multiple),
    .triple        (triple),
    .head_length   (head_length),
    .second_length (second_length),
    .third_length  (third_length),
    .push_select   (push_select),
    .push_length   (push_length),
    .bulk_grant    (mutant_bulk_grant),
    .bulk_queue    (mutant_bulk_queue),
    .bulk_length   (mutant_bulk_length),
    .bulk_release  (mutant_bulk_release)
  );

  // staging holds two payloads and frees a payload's words only from its grant register on, so a payload completes
  // only while fewer than two complete ones wait for their start
  logic [1:0] staged = 2'd0;
  logic       first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (reset) begin
      staged <= 2'd0;
    end else begin
      staged <= staged + 2'(payload_complete) - 2'(gold_start);
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
    if (STAGING_LIMIT && payload_complete) begin
      assume (staged != 2'd2);
    end
  end

  // what stream 0 shows the rest of the partition, and every output of the scheduler
  always_comb begin
    assert (mutant_token_take == gold_token_take);
    assert (mutant_slot_req == gold_slot_req);
    assert (mutant_slot_grant == gold_slot_grant);
    assert (mutant_credits == gold_credits);
    assert (mutant_bulk_grant == gold_bulk_grant);
    assert (mutant_bulk_queue == gold_bulk_queue);
    assert (mutant_bulk_length == gold_bulk_length);
    assert (mutant_bulk_release == gold_bulk_release);
  end

endmodule
