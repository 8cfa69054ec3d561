module txs_config_crossing_harness #(
  parameter int NODE = 0,
  parameter int CONFIG_BITS = NODE == 0 ? 72 : 54,
  parameter int STATUS_BITS = NODE == 0 ? 36 : 45,
  parameter logic [CONFIG_BITS-1:0] CONFIG_RESET = NODE == 0 ? {{8{8'd9}}, 8'h00} : {1'b0, 24'd0, 16'd0, 9'd128, 4'd2},
  parameter int RESET_CYCLES = 8,
  parameter int CORE_EDGES_MIN = 8,
  parameter int CORE_EDGES_MAX = 10,
  parameter bit BOUNDS = 1,
  parameter int BOUND = 16,
  parameter bit VALID_RESET = 1,
  parameter bit REACH = 0,
  parameter bit MITER = 0
) (
  input logic                   core_clk,
  input logic                   ring_clk,
  input logic                   core_rst_n,
  input logic                   ring_rst_n,
  input logic                   control_write,
  input logic [CONFIG_BITS-1:0] ring_config,
  input logic [STATUS_BITS-1:0] core_status,
  input logic                   status_start,
  input logic                   config_start
);

  logic                   core_port_reset;
  logic                   core_partition_reset_n;
  logic                   top_core_reset;
  logic                   ring_port_reset;
  logic                   ring_partition_reset_n;
  logic                   top_ring_reset;
  logic                   core_reset;
  logic                   ring_reset;
  logic                   config_written;
  logic [STATUS_BITS-1:0] ring_status;
  logic [CONFIG_BITS-1:0] core_config;

  // reset controllers as the top instantiates them, elaborated by the .sby
  txs_reset_ctrl u_core_reset (
    .clk               (core_clk),
    .reset_pin_n       (core_rst_n),
    .port_reset        (core_port_reset),
    .partition_reset_n (core_partition_reset_n),
    .logic_reset       (top_core_reset)
  );

  txs_ring_reset_ctrl u_ring_reset (
    .clk               (ring_clk),
    .reset_pin_n       (ring_rst_n),
    .port_reset        (ring_port_reset),
    .partition_reset_n (ring_partition_reset_n),
    .logic_reset       (top_ring_reset)
  );

  // the partition's own reset registers, as in txs_stream
  generate
    if (NODE == 0) begin : top_node
      assign core_reset = top_core_reset;
      assign ring_reset = top_ring_reset;
    end else begin : stream_node
      logic partition_core_reset;
      logic partition_ring_reset;

      always_ff @(posedge core_clk) begin
        partition_core_reset <= !core_partition_reset_n;
      end

      always_ff @(posedge ring_clk or negedge ring_partition_reset_n) begin
        if (!ring_partition_reset_n) begin
          partition_ring_reset <= 1'b1;
        end else begin
          partition_ring_reset <= 1'b0;
        end
      end

      assign core_reset = partition_core_reset;
      assign ring_reset = partition_ring_reset;
    end
  endgenerate

  // the node's commit flag, set by a write of register 0x00
  always_ff @(posedge ring_clk) begin
    if (ring_reset && VALID_RESET) begin
      config_written <= 1'b0;
    end else if (control_write) begin
      config_written <= 1'b1;
    end
  end

  // elaborated with the node's parameters by the .sby
  txs_config_crossing u_crossing (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_config_valid (config_written),
    .ring_config       (ring_config),
    .ring_status       (ring_status),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_config       (core_config),
    .core_status       (core_status)
  );

  // clocks and reset pins. A clock input is high in the steps that hold one of its rising edges, and every step holds
  // an edge of either clock or of both. Edges in one step sample the same values.
  reg       first_step = 1'b1;
  reg       ring_clk_seen = 1'b0;
  reg       ring_clk_before = 1'b0;
  reg [3:0] core_edges = 4'd0;
  reg       core_rst_n_before = 1'b0;
  reg       ring_rst_n_before = 1'b0;
  reg [3:0] core_low_edges = 4'd0;
  reg [3:0] ring_low_edges = 4'd0;
  reg [CONFIG_BITS-1:0] ring_config_before;

  wire [3:0] period_edges = core_edges + {3'd0, core_clk};

  always @($global_clock) begin
    first_step <= 1'b0;
    ring_clk_before <= ring_clk;
    core_rst_n_before <= core_rst_n;
    ring_rst_n_before <= ring_rst_n;
    ring_config_before <= ring_config;
    if (ring_clk) begin
      ring_clk_seen <= 1'b1;
      core_edges <= 4'd0;
    end else begin
      core_edges <= period_edges;
    end
    if (core_rst_n) begin
      core_low_edges <= 4'd0;
    end else if (core_clk && core_low_edges != 4'd15) begin
      core_low_edges <= core_low_edges + 4'd1;
    end
    if (ring_rst_n) begin
      ring_low_edges <= 4'd0;
    end else if (ring_clk && ring_low_edges != 4'd15) begin
      ring_low_edges <= ring_low_edges + 4'd1;
    end
  end

  // a pin held low for its minimum of 8 cycles is sampled low by at least 7 edges, since the edge at the fall may
  // see it high
  always @(*) begin
    assume (core_clk || ring_clk);
    assume (period_edges <= 4'(CORE_EDGES_MAX));
    if (ring_clk && ring_clk_seen) begin
      assume (period_edges >= 4'(CORE_EDGES_MIN));
    end
    if (first_step) begin
      assume (!core_rst_n);
      assume (!ring_rst_n);
    end else begin
      if (!ring_clk_before) begin
        assume (ring_config == ring_config_before);
      end
      if (core_rst_n && !core_rst_n_before) begin
        assume (core_low_edges >= 4'(RESET_CYCLES - 1));
      end
      if (ring_rst_n && !ring_rst_n_before) begin
        assume (ring_low_edges >= 4'(RESET_CYCLES - 1));
      end
    end
  end

  // what each domain has seen since its pin was first released
  (* anyconst *) reg [STATUS_BITS-1:0] watched_status;
  (* anyconst *) reg [CONFIG_BITS-1:0] watched_config;

  reg core_started = 1'b0;
  reg ring_started = 1'b0;
  reg status_held = 1'b0;
  reg written = 1'b0;
  reg watched_committed = 1'b0;
  reg watched_committed_sampled = 1'b0;
  reg watched_committed_decided = 1'b0;
  reg core_reset_sampled = 1'b0;
  reg [CONFIG_BITS-1:0] core_config_sampled;

  always @($global_clock) begin
    if (core_rst_n) begin
      core_started <= 1'b1;
    end
    if (ring_rst_n) begin
      ring_started <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_started && !core_reset && core_status == watched_status) begin
      status_held <= 1'b1;
    end
    core_reset_sampled <= core_reset;
    core_config_sampled <= core_config;
    watched_committed_sampled <= watched_committed;
    watched_committed_decided <= watched_committed_sampled;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      written <= 1'b0;
      watched_committed <= 1'b0;
    end else if (ring_started) begin
      if (control_write) begin
        written <= 1'b1;
      end
      if (written && ring_config == watched_config) begin
        watched_committed <= 1'b1;
      end
    end
  end

  // (a) the ring shows only its reset value or a status that the core held out of reset
  always @(*) begin
    if (ring_started && ring_status == watched_status && watched_status != '0) begin
      status_held_check: assert (status_held);
    end
  end

  // (b) the core leaves its power-up reset on the reset configuration, and a configuration that it takes later was
  // committed in the node since the ring's last reset. The take is decided one core cycle before the bank is loaded,
  // so the commit is looked up at that decision.
  always @(*) begin
    if (core_rst_n && !core_started) begin
      reset_config_check: assert (core_config == CONFIG_RESET);
    end
    if (core_started && !core_reset_sampled && core_config != core_config_sampled && core_config == watched_config) begin
      committed_check: assert (watched_committed_decided);
    end
  end

  // (c) bounds after each reset and after a write, counted in ring edges after the event. Status must
  // show a value that the core held after the release, so the core holds one value from the release on and others
  // before it.
  (* anyconst *) reg [STATUS_BITS-1:0] fresh_status;
  (* anyconst *) reg [CONFIG_BITS-1:0] fresh_config;

  reg       core_reset_before = 1'b1;
  reg       ring_reset_before = 1'b1;
  reg [1:0] status_phase = 2'd0;
  reg [4:0] status_edges = 5'd0;
  reg [1:0] config_phase = 2'd0;
  reg [4:0] config_edges = 5'd0;

  wire resetting = !core_rst_n || !ring_rst_n || core_reset || ring_reset;
  wire released = core_reset_before && !core_reset || ring_reset_before && !ring_reset;
  wire committed = written && ring_config == fresh_config;
  wire status_starting = BOUNDS && status_phase == 2'd0 && status_start && released && !resetting && core_started && ring_started;
  wire config_starting = BOUNDS && config_phase == 2'd0 && config_start && committed && !resetting && core_started && ring_started;
  wire status_open = status_phase == 2'd1;
  wire config_open = config_phase == 2'd1;

  always @($global_clock) begin
    core_reset_before <= core_reset;
    ring_reset_before <= ring_reset;
    if (status_starting) begin
      status_phase <= 2'd1;
      status_edges <= {4'd0, ring_clk};
    end else if (status_open) begin
      if (resetting || ring_status == fresh_status) begin
        status_phase <= 2'd2;
      end else if (ring_clk && status_edges != 5'd31) begin
        status_edges <= status_edges + 5'd1;
      end
    end
    if (config_starting) begin
      config_phase <= 2'd1;
      config_edges <= {4'd0, ring_clk};
    end else if (config_open) begin
      if (resetting || core_config == fresh_config) begin
        config_phase <= 2'd2;
      end else if (ring_clk && config_edges != 5'd31) begin
        config_edges <= config_edges + 5'd1;
      end
    end
  end

  always @(*) begin
    if (BOUNDS && status_phase == 2'd0 && !status_starting) begin
      assume (core_status != fresh_status);
    end
    if (status_starting || status_open) begin
      assume (core_status == fresh_status);
    end
    if (config_open) begin
      assume (ring_config == fresh_config);
    end
  end

  always @(*) begin
    if (status_open && !resetting && status_edges >= 5'(BOUND)) begin
      status_bound_check: assert (ring_status == fresh_status);
    end
    if (config_open && !resetting && config_edges >= 5'(BOUND)) begin
      config_bound_check: assert (core_config == fresh_config);
    end
  end

  // reachability of the checks above, run with REACH set and expected to fail
  always @(*) begin
    if (REACH) begin
      status_shown_reach: assert (!(ring_started && status_held && ring_status == watched_status && watched_status != '0));
      config_taken_reach: assert (!(core_started && !core_reset_sampled && core_config != core_config_sampled && core_config == watched_config && watched_committed_decided));
    end
  end

  // a second crossing beside the first, with every input shared, compared once both pins have been released
  generate
    if (MITER) begin : miter
      logic [STATUS_BITS-1:0] mutant_ring_status;
      logic [CONFIG_BITS-1:0] mutant_core_config;

      txs_config_crossing_mutant u_mutant (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .ring_config_valid (config_written),
        .ring_config       (ring_config),
        .ring_status       (mutant_ring_status),
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .core_config       (mutant_core_config),
        .core_status       (core_status)
      );

      always @(*) begin
        if (core_started && ring_started) begin
          status_equal_check: assert (mutant_ring_status == ring_status);
          config_equal_check: assert (mutant_core_config == core_config);
        end
      end
    end
  endgenerate

endmodule
