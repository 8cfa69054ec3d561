module txs_packet_fifo (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [3:0] push_length,
  input  logic       pop,
  output logic [3:0] head_length,
  output logic [3:0] second_length,
  output logic [3:0] third_length,
  output logic       nonempty,
  output logic       multiple,
  output logic       triple,
  output logic       room
);

  // entry 0 holds the oldest packet, and fill counts the entries in use as a thermometer code
  logic [3:0]  entry [16];
  logic [15:0] fill;
  logic [16:0] fill_below;
  logic [16:0] fill_above;

  assign fill_below = {fill, 1'b1};
  assign fill_above = {1'b0, fill};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
    end else if (pop && !push) begin
      fill <= fill_above[16:1];
    end else if (push && !pop) begin
      fill <= fill_below[15:0];
    end
  end

  // shift on pop, append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (pop) begin
        if (push && fill[i] && !fill_above[i + 1]) begin
          entry[i] <= push_length;
        end else if (i < 15) begin
          entry[i] <= entry[(i + 1) % 16];
        end
      end else if (push && !fill[i] && fill_below[i]) begin
        entry[i] <= push_length;
      end
    end
  end

  assign head_length = entry[0];
  assign second_length = entry[1];
  assign third_length = entry[2];
  assign nonempty = fill[0];
  assign multiple = fill[1];
  assign triple = fill[2];

  // three more packets may close before a lowered ready reaches the source
  assign room = !fill[13];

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
      assert (!(pop && !fill[0])) else $error("packet fifo popped while empty");
      assert (!(push && !pop && fill[15])) else $error("packet fifo pushed while full");
    end
  end

endmodule
