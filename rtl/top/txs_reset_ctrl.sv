module txs_reset_ctrl #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic port_reset,
  output logic partition_reset_n,
  output logic logic_reset
);

  logic synchronized_n;

  // gates the ready and valid pin registers from the second edge, or from the first with ASYNC_ASSERT
  assign port_reset = !synchronized_n;

  if (ASYNC_ASSERT) begin : g_async
    // the pin clears every register here at once and the levels' reset registers after them, with no clock
    // edge, because registers of another domain read this domain's state from power-up on. Release still
    // passes the synchronizer and keeps the depth of the synchronous variant.
    txs_reset_sync u_sync (
      .clk     (clk),
      .reset_n (reset_pin_n),
      .q_n     (synchronized_n)
    );

    always_ff @(posedge clk or negedge synchronized_n) begin
      if (!synchronized_n) begin
        partition_reset_n <= 1'b0;
      end else begin
        partition_reset_n <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge partition_reset_n) begin
      if (!partition_reset_n) begin
        logic_reset <= 1'b1;
      end else begin
        logic_reset <= 1'b0;
      end
    end
  end else begin : g_sync
    txs_sync u_sync (
      .clk (clk),
      .d   (reset_pin_n),
      .q   (synchronized_n)
    );

    // distribution register for the partitions, then the top's own copy of equal depth
    always_ff @(posedge clk) begin
      partition_reset_n <= synchronized_n;
      logic_reset <= !partition_reset_n;
    end
  end

endmodule
