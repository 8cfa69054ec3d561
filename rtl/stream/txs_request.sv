module txs_request (
  input  logic clk,
  input  logic reset,
  input  logic payload_complete,
  input  logic token_available,
  input  logic start,
  input  logic write_streak,
  input  logic full_rate,
  output logic token_take,
  output logic slot_req,
  output logic slot_urgent
);

  logic [1:0] complete_count;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic       request;
  logic       slot_req_delayed;

  // one request per staged payload and token, two outstanding at most
  assign request = ((complete_count != 2'd0) || payload_complete) && token_available && ((outstanding != 2'd2) || start);
  assign token_take = request;
  assign outstanding_next = outstanding + 2'(request) - 2'(start);

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_count <= '0;
      outstanding <= '0;
    end else begin
      complete_count <= complete_count + 2'(payload_complete) - 2'(request);
      outstanding <= outstanding_next;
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

  // protocol check
  // a request counts as outstanding from the cycle after its pulse, and the grant was sampled a cycle ago
  always @(posedge clk) begin
    slot_req_delayed <= slot_req;
    if (reset_seen && !reset && start) begin
      grant_requested: assert (outstanding > 2'(slot_req) + 2'(slot_req_delayed))
        else $error("slot_grant without an outstanding request");
    end
  end

  // request outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_req <= 1'b0;
      slot_urgent <= 1'b0;
    end else begin
      slot_req <= request;
      slot_urgent <= (outstanding != 2'(start)) && write_streak && full_rate;
    end
  end

endmodule
