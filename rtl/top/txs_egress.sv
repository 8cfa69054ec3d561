module txs_egress (
  input  logic              clk,
  input  logic              port_reset,
  input  logic              logic_reset,
  input  logic [3:0]        pkt_valid,
  input  logic [3:0]        pkt_first,
  input  logic [3:0]        pkt_last,
  input  logic [3:0][255:0] pkt_data,
  input  logic              bulk_sram_valid,
  input  logic              bulk_valid,
  input  logic              bulk_first,
  input  logic              bulk_last,
  input  logic [255:0]      bulk_data,
  output logic              egress_valid,
  output logic              egress_first,
  output logic              egress_last,
  output logic [255:0]      egress_data
);

  logic [3:0]        side_valid;
  logic [3:0]        side_first;
  logic [3:0]        side_last;
  logic [3:0][255:0] side_data;
  logic [1:0]        pair_valid;
  logic [1:0]        pair_first;
  logic [1:0]        pair_last;
  logic [1:0][255:0] pair_data;
  logic              merge_valid;
  logic              merge_first;
  logic              merge_last;
  logic [255:0]      merge_data;

  // every source sends zeros while idle and the scheduler lets one send at a time, so the buses are ORed.
  // The data stages have no reset. A packet cut by a core reset drains from them while the pin gate
  // still holds the outputs at zero, which the minimum reset length of 8 cycles guarantees.

  // registers beside each partition
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      side_valid <= '0;
      side_first <= '0;
      side_last <= '0;
    end else begin
      side_valid <= pkt_valid;
      side_first <= pkt_first;
      side_last <= pkt_last;
    end
  end

  always_ff @(posedge clk) begin
    side_data <= pkt_data;
  end

  // stream pairs
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pair_valid <= '0;
      pair_first <= '0;
      pair_last <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= side_valid[2 * p] || side_valid[2 * p + 1];
        pair_first[p] <= side_first[2 * p] || side_first[2 * p + 1];
        pair_last[p] <= side_last[2 * p] || side_last[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_data[p] <= side_data[2 * p] | side_data[2 * p + 1];
    end
  end

  // streams and bulk
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_valid <= pair_valid[0] || pair_valid[1] || bulk_valid;
      merge_first <= pair_first[0] || pair_first[1] || bulk_first;
      merge_last <= pair_last[0] || pair_last[1] || bulk_last;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= pair_data[0] | pair_data[1] | bulk_data;
  end

  // output registers at the pins
  always_ff @(posedge clk) begin
    egress_valid <= merge_valid && !port_reset;
    egress_first <= merge_first && !port_reset;
    egress_last <= merge_last && !port_reset;
    egress_data <= merge_data & {256{!port_reset}};
  end

  // the side registers and the SRAM output carry beats of one grant cycle
  logic [4:0] source_active;

  assign source_active = {side_valid, bulk_sram_valid};

  // assertions wait for a reset held at four edges, since a simulation may start in any state and the reset
  // registers ahead of this one can show a shorter pulse before the reset pin has reached them
  bit [3:0] reset_history = '0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], logic_reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !logic_reset) begin
      assert ((source_active & (source_active - 5'd1)) == 5'd0) else $error("two egress sources in one cycle");
    end
  end

endmodule
