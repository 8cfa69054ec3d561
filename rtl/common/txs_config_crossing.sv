module txs_config_crossing #(
  parameter int CONFIG_BITS = 1,
  parameter int STATUS_BITS = 1,
  parameter logic [CONFIG_BITS-1:0] CONFIG_RESET = '0
) (
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic                   ring_config_valid,
  input  logic [CONFIG_BITS-1:0] ring_config,
  output logic [STATUS_BITS-1:0] ring_status,
  input  logic                   core_clk,
  input  logic                   core_reset,
  output logic [CONFIG_BITS-1:0] core_config,
  input  logic [STATUS_BITS-1:0] core_status
);

  logic                   core_request;
  logic                   core_acknowledge;
  logic                   core_take;
  logic [STATUS_BITS-1:0] core_status_hold;
  logic                   ring_request;
  logic                   ring_acknowledge;
  logic [CONFIG_BITS-1:0] hold_config;
  logic                   hold_valid;
  logic                   status_primed;
  logic                   status_loaded;
  logic                   ring_status_loaded;

  // core side
  txs_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (ring_acknowledge),
    .q   (core_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_request <= 1'b0;
    end else if (!core_request && !core_acknowledge) begin
      core_request <= 1'b1;
    end else if (core_request && core_acknowledge) begin
      core_request <= 1'b0;
    end
  end

  // the snapshot changes only while the ring holds its acknowledge, so never while the ring may take it. It has no
  // reset and is not loaded in reset, because a request dropped by a core reset can still reach the ring.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_request && core_acknowledge) begin
      core_status_hold <= core_status;
    end
  end

  // a snapshot loaded since the last core reset. The ring takes no snapshot without it, because the snapshot
  // has no reset and a core reset can drop the first request after power-up once the ring has acknowledged it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_loaded <= 1'b0;
    end else if (core_request && core_acknowledge) begin
      status_loaded <= 1'b1;
    end
  end

  // the take decision is registered alone because a ring reset can clear the valid bit while it is sampled
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_take <= 1'b0;
    end else begin
      core_take <= core_request && core_acknowledge && hold_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_config <= CONFIG_RESET;
    end else if (core_take) begin
      core_config <= hold_config;
    end
  end

  // ring side
  txs_sync u_request_sync (
    .clk (ring_clk),
    .d   (core_request),
    .q   (ring_request)
  );

  txs_sync u_loaded_sync (
    .clk (ring_clk),
    .d   (status_loaded),
    .q   (ring_status_loaded)
  );

  // the acknowledge keeps a synchronous reset. It falls on a ring edge, so the hold bank, which loads on a later edge,
  // stays still for the core cycles in which the core may still be taking it when a ring reset clears the valid bit.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_acknowledge <= 1'b0;
    end else if (ring_request && !ring_acknowledge) begin
      ring_acknowledge <= 1'b1;
    end else if (!ring_request && ring_acknowledge) begin
      ring_acknowledge <= 1'b0;
    end
  end

  // the valid bit clears as the ring reset asserts, without a ring edge, because the core reads it directly and may
  // leave reset at power-up before the ring's first edge in reset
  always_ff @(posedge ring_clk or posedge ring_reset) begin
    if (ring_reset) begin
      hold_valid <= 1'b0;
    end else if (ring_request && !ring_acknowledge) begin
      hold_valid <= ring_config_valid;
    end
  end

  // the first snapshot after a ring reset may predate any load since power-up, so it is skipped
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_primed <= 1'b0;
    end else if (ring_request && !ring_acknowledge) begin
      status_primed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_status <= '0;
    end else if (ring_request && !ring_acknowledge && status_primed && ring_status_loaded) begin
      ring_status <= core_status_hold;
    end
  end

  // the hold bank has no reset because a ring reset alone must leave the core on its last configuration
  always_ff @(posedge ring_clk) begin
    if (ring_request && !ring_acknowledge) begin
      hold_config <= ring_config;
    end
  end

endmodule
