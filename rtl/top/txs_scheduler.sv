module txs_scheduler (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      slot_req,
  input  logic [3:0]      slot_urgent,
  output logic [3:0]      slot_grant,
  input  logic            credit_return,
  output logic [11:0]     credits,
  input  logic [7:0]      queue_enable,
  input  logic [7:0][7:0] quantum,
  input  logic [7:0]      nonempty,
  input  logic [7:0]      multiple,
  input  logic [7:0]      triple,
  input  logic [7:0][3:0] head_length,
  input  logic [7:0][3:0] second_length,
  input  logic [7:0][3:0] third_length,
  input  logic [7:0]      push_select,
  input  logic [3:0]      push_length,
  output logic            bulk_grant,
  output logic [7:0]      bulk_queue,
  output logic [3:0]      bulk_length,
  output logic [7:0]      bulk_release
);

  logic [3:0]       request_pin;
  logic [3:0]       urgent_pin;
  logic [3:0]       request;
  logic [3:0]       urgent;
  logic [3:0][1:0]  request_count;
  logic [3:0]       pending;
  logic [3:0]       stream_class;
  logic [3:0]       stream_pointer;
  logic             stream_candidate_valid;
  logic [3:0]       stream_candidate;

  logic             chosen_stream;
  logic [3:0]       chosen_stream_select;
  logic             chosen_bulk;
  logic             bulk_candidate_valid;
  logic             use_stream;
  logic             use_bulk;
  logic [3:0]       stream_select;
  logic [9:1]       bulk_length_select;
  logic             stream_credit_ok;
  logic             bulk_credit_ok;
  logic             grant_stream;
  logic             wait_stream;
  logic             wait_bulk;
  logic             grant;
  logic [3:0]       grant_length;

  logic [3:0]       busy;
  logic             egress_free;

  logic             credit_pin;
  logic [11:0]      credit;
  logic [11:0]      credit_next;
  logic [3:0]       pending_subtract;
  logic [9:1]       grant_length_select;
  logic [18:1]      credit_at_least;
  logic [9:1]       credit_after_grant;
  logic [9:1]       credit_ok;

  function automatic logic [3:0] first_from(input logic [3:0] request_vector, input logic [3:0] start);
    logic [7:0] doubled;
    logic [7:0] seen;
    logic [7:0] first;
    doubled = {request_vector, request_vector & ~(start - 4'd1)};
    seen[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      seen[i] = seen[i - 1] | doubled[i - 1];
    end
    first = doubled & ~seen;
    return first[7:4] | first[3:0];
  endfunction

  // stream request pins beside the partitions, then a register at the scheduler
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pin <= '0;
      urgent_pin <= '0;
      request <= '0;
      urgent <= '0;
    end else begin
      request_pin <= slot_req;
      urgent_pin <= slot_urgent;
      request <= request_pin;
      urgent <= urgent_pin;
    end
  end

  // outstanding requests per stream
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        request_count[n] <= '0;
      end else if (request[n] && !(grant_stream && stream_select[n])) begin
        request_count[n] <= request_count[n] + 2'd1;
      end else if (!request[n] && grant_stream && stream_select[n]) begin
        request_count[n] <= request_count[n] - 2'd1;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pending[n] = request_count[n] != 2'd0;
    end
  end

  // stream candidate, urgent requests first and round robin within the class
  assign stream_class = (pending & urgent) != 4'd0 ? pending & urgent : pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_candidate_valid <= 1'b0;
    end else begin
      stream_candidate_valid <= pending != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    stream_candidate <= first_from(stream_class, stream_pointer);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_pointer <= 4'd1;
    end else if (grant_stream) begin
      stream_pointer <= {stream_select[2:0], stream_select[3]};
    end
  end

  // bulk candidate
  txs_drr u_drr (
    .clk              (clk),
    .reset            (reset),
    .queue_enable     (queue_enable),
    .quantum_setting  (quantum),
    .nonempty         (nonempty),
    .multiple         (multiple),
    .triple           (triple),
    .head_length      (head_length),
    .second_length    (second_length),
    .third_length     (third_length),
    .push_select      (push_select),
    .push_length      (push_length),
    .grant            (bulk_grant),
    .hold             (chosen_bulk),
    .candidate_valid  (bulk_candidate_valid),
    .candidate_queue  (bulk_queue),
    .candidate_length (bulk_length),
    .release_queue    (bulk_release)
  );

  // the packet chosen while egress is free waits for its credits, and nothing overtakes it
  assign use_stream = chosen_stream || (!chosen_bulk && stream_candidate_valid);
  assign use_bulk = chosen_bulk || (!chosen_stream && !stream_candidate_valid && bulk_candidate_valid);
  assign stream_select = chosen_stream ? chosen_stream_select : stream_candidate;

  always_comb begin
    bulk_length_select = '0;
    for (int k = 1; k <= 9; k++) begin
      bulk_length_select[k] = bulk_length == 4'(k);
    end
  end

  assign stream_credit_ok = credit_ok[9];
  assign bulk_credit_ok = (bulk_length_select & credit_ok) != 9'd0;
  assign grant_stream = egress_free && use_stream && stream_credit_ok;
  assign bulk_grant = egress_free && use_bulk && bulk_credit_ok;
  assign wait_stream = egress_free && use_stream && !stream_credit_ok;
  assign wait_bulk = egress_free && use_bulk && !bulk_credit_ok;
  assign grant = grant_stream || bulk_grant;
  assign grant_length = grant_stream ? 4'd9 : bulk_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_stream <= 1'b0;
      chosen_bulk <= 1'b0;
    end else begin
      chosen_stream <= wait_stream;
      chosen_bulk <= wait_bulk;
    end
  end

  always_ff @(posedge clk) begin
    chosen_stream_select <= stream_select;
  end

  // grant registers beside the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_grant <= '0;
    end else begin
      slot_grant <= stream_select & {4{grant_stream}};
    end
  end

  // egress reservation, one cycle per beat from 8 cycles after the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      egress_free <= 1'b1;
    end else if (grant) begin
      busy <= grant_length - 4'd1;
      egress_free <= grant_length == 4'd1;
    end else begin
      busy <= busy == 4'd0 ? 4'd0 : busy - 4'd1;
      egress_free <= busy <= 4'd1;
    end
  end

  // the credit register takes a grant's length off one cycle later, so the flags that compare the
  // true count with each packet length are registered for the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= credit_return;
    end
  end

  assign credit_next = credit + {11'd0, credit_pin} - {8'd0, pending_subtract};
  assign grant_length_select = use_stream ? 9'h100 : bulk_length_select;

  always_comb begin
    for (int m = 1; m <= 18; m++) begin
      credit_at_least[m] = credit_next >= 12'(m);
    end
    for (int k = 1; k <= 9; k++) begin
      credit_after_grant[k] = 1'b0;
      for (int l = 1; l <= 9; l++) begin
        credit_after_grant[k] |= grant_length_select[l] && credit_at_least[k + l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
      pending_subtract <= '0;
      credit_ok <= '0;
    end else begin
      credit <= credit_next;
      pending_subtract <= grant ? grant_length : 4'd0;
      credit_ok <= grant ? credit_after_grant : credit_at_least[9:1];
    end
  end

  assign credits = credit - {8'd0, pending_subtract};

  // checks: an uncontended request seen at the pin register must be granted at the partition pin
  // 5 cycles after its pulse, 6 at most, unless another grant came first
  logic [3:0] uncontended_request;
  logic [3:0] uncontended_watch [5];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      uncontended_request[n] = request_pin == 4'(1 << n) && request == 4'd0 && pending == 4'd0 && !chosen_stream
                               && !chosen_bulk && busy == 4'd0 && credit_ok[9];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 5; k++) begin
        uncontended_watch[k] <= '0;
      end
    end else begin
      uncontended_watch[0] <= uncontended_request & {4{!grant}};
      uncontended_watch[1] <= uncontended_watch[0] & {4{!grant}};
      uncontended_watch[2] <= uncontended_watch[1] & {4{!grant}};
      uncontended_watch[3] <= uncontended_watch[2];
      uncontended_watch[4] <= uncontended_watch[3] & ~slot_grant;
    end
  end

  // assertions wait for a reset held at four edges, since a simulation may start in any state and the reset
  // registers ahead of this one can show a shorter pulse before the reset pin has reached them
  bit [3:0] reset_history = '0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(grant_stream && (stream_select & pending) == 4'd0)) else $error("stream granted without a request");
      assert (!(grant_stream && bulk_grant)) else $error("two grants in one cycle");
      assert ((uncontended_watch[4] & ~slot_grant) == 4'd0) else $error("uncontended stream request not granted within 6 cycles");
    end
  end

endmodule
