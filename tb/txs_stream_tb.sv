`timescale 1ns/1ps

module txs_stream_tb;

  localparam int RATE_FULL = 1048576;
  localparam int RATE_HALF = 524288;
  localparam int RATE_LOW = 11796;
  localparam int RATE_URGENT = 983040;
  localparam int RATE_CLAMP = 4223;
  localparam longint TOKEN_STEP = 64'd16777216;

  localparam logic [4:0] REG_CONTROL = 5'h00;
  localparam logic [4:0] REG_RATE_LO = 5'h01;
  localparam logic [4:0] REG_RATE_HI = 5'h02;
  localparam logic [4:0] REG_GAIN = 5'h03;
  localparam logic [4:0] REG_FILL_TARGET = 5'h04;
  localparam logic [4:0] REG_TOKEN_LIMIT = 5'h05;
  localparam logic [4:0] REG_FILL = 5'h08;
  localparam logic [4:0] REG_TOKENS = 5'h09;
  localparam logic [4:0] REG_DROPPED = 5'h0A;
  localparam logic [4:0] REG_READY_LOW = 5'h0B;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_ALWAYS = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_PACED = 3;
  localparam int SOURCE_LIST = 4;

  localparam int STUFF_NONE = 0;
  localparam int STUFF_ALL = 1;
  localparam int STUFF_ALTERNATE_SYMBOL = 2;
  localparam int STUFF_ALTERNATE_BEAT = 3;
  localparam int STUFF_RANDOM = 4;
  localparam int STUFF_MASK = 5;

  localparam int RATE_CLASS_NONE = 0;
  localparam int RATE_CLASS_FULL = 1;
  localparam int RATE_CLASS_HALF = 2;
  localparam int RATE_CLASS_OTHER = 3;

  typedef struct {
    longint start;
    int index;
  } packet_t;

  typedef struct {
    int id;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expect_header;
    logic [15:0] expect_data;
    logic [15:0] check_mask;
  } ring_frame_t;

  // partition pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] stream_id = 2'd0;
  logic dp_valid = 1'b0;
  logic [127:0] dp_data = '0;
  logic [15:0] dp_ctrl = '0;
  logic dp_ready;
  logic slot_req;
  logic slot_urgent;
  logic slot_grant = 1'b0;
  logic pkt_valid;
  logic pkt_first;
  logic pkt_last;
  logic [255:0] pkt_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  txs_stream dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .stream_id      (stream_id),
    .dp_valid       (dp_valid),
    .dp_data        (dp_data),
    .dp_ctrl        (dp_ctrl),
    .dp_ready       (dp_ready),
    .slot_req       (slot_req),
    .slot_urgent    (slot_urgent),
    .slot_grant     (slot_grant),
    .pkt_valid      (pkt_valid),
    .pkt_first      (pkt_first),
    .pkt_last       (pkt_last),
    .pkt_data       (pkt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  int error_limit = 1;
  real core_period_ns = 1.111;
  real core_low_ns = 0.556;
  real core_high_ns = 0.555;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 2.5;
  int errors = 0;

  // top reset pipeline and the partition's own stage
  logic core_pin_n = 1'b0;
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_logic_n = 1'b0;
  logic ring_pin_n = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  logic ring_logic_n = 1'b0;

  // top pin registers of the dp port
  logic ready_pin = 1'b0;

  // power-up from a random start: the top's reset registers hold unknown values until the low pins reach them
  bit random_start = 1'b0;
  bit power_quiet = 1'b0;
  longint power_quiet_cycles = 0;
  int power_reads_checked = 0;

  // dp source
  int source_mode = SOURCE_IDLE;
  int stuff_mode = STUFF_NONE;
  int source_valid_pct = 100;
  int source_drop_pct = 0;
  int stuff_pct = 0;
  longint pace_rate = 0;
  longint pace_budget = 0;
  bit alternate_phase = 1'b0;
  logic source_valid = 1'b0;
  logic [127:0] source_data = '0;
  logic [15:0] source_ctrl = '0;
  logic [15:0] directed_ctrl[$];

  // grant model
  int grant_base = 5;
  int grant_jitter = 0;
  bit grant_worst = 1'b0;
  int grant_gap_jitter = 0;
  bit grant_hold = 1'b0;
  longint last_grant_cycle = -100;
  longint next_grant_allowed = 0;

  // core side scoreboard, cleared by a core reset
  logic [7:0] expected_bytes[$];
  longint request_due[$];
  packet_t packet_queue[$];
  logic [7:0] payload[256];
  longint bytes_taken = 0;
  longint packets_started = 0;
  int request_index = 0;
  int grant_index = 0;
  longint dropped_count = 0;
  longint ready_low_count = 0;
  int outstanding_last = 0;
  bit request_last = 1'b0;
  int full_run = 0;
  bit ready_was_high = 1'b0;

  // core side history, kept across resets
  longint core_now = 0;
  bit core_active = 1'b0;
  longint core_leave_reset = 0;
  longint total_beats = 0;
  longint total_bytes = 0;
  longint total_requests = 0;
  longint total_grants = 0;
  longint total_tight_grants = 0;
  longint total_packets = 0;
  longint total_ready_falls = 0;
  longint total_ready_low = 0;
  longint request_times[$];
  longint request_integrals[$];
  bit urgent_required = 1'b0;
  bit urgent_forbidden = 1'b0;
  longint urgent_exposed = 0;
  longint early_rises = 0;
  longint first_early_rise = -1;
  int reset_age = -1;
  longint first_beat_after_reset = -1;
  longint last_event = 0;

  // pacing law, as configured
  bit pace_watch = 1'b0;
  longint pace_base = 0;
  longint pace_gain = 0;
  longint pace_target = 128;
  longint pace_sampled_fill = 0;
  longint rate_integral = 0;

  // ring master
  ring_frame_t ring_queue[$];
  ring_frame_t ring_flight[$];
  ring_frame_t ring_sending;
  bit ring_mid_frame = 1'b0;
  bit ring_hold_data = 1'b0;
  bit ring_rx_phase = 1'b0;
  logic [15:0] ring_rx_header = '0;
  int ring_state[int];
  logic [15:0] ring_result[int];
  longint ring_sent_cycle[int];
  longint ring_data_cycle[int];
  int ring_next_id = 0;
  int ring_gap_pct = 20;
  int ring_mid_gap_pct = 20;
  bit ring_tx_block = 1'b0;
  bit ring_no_gap = 1'b0;
  bit ring_active = 1'b0;
  longint ring_now = 0;
  longint ring_leave_reset = 0;
  longint ring_first_word = -1;
  longint core_out_ring = 0;

  // ring register model
  logic [15:0] model_control = 16'd0;
  logic [15:0] model_rate_lo = 16'd0;
  logic [15:0] model_rate_hi = 16'd0;
  logic [15:0] model_gain = 16'd0;
  logic [15:0] model_fill_target = 16'd128;
  logic [15:0] model_token_limit = 16'd2;

  // verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("txs_stream bench failed");
    end
    $finish;
  endtask

  task automatic mismatch(input string text);
    errors++;
    $display("MISMATCH at %0t, core cycle %0d, ring cycle %0d: %s", $realtime, core_now, ring_now, text);
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  // a power-up case stops at its first fault
  string power_order = "";
  string power_case = "";

  task automatic power_fail(input string text);
    errors++;
    $display("MISMATCH at %0t, core cycle %0d, ring cycle %0d: %s: %s", $realtime, core_now, ring_now, power_case, text);
    $display("BENCH FAIL (%s)", power_case);
    $error("%s: %s", power_case, text);
  endtask

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] stuffing_mask(input int kept);
    logic [15:0] mask;
    int placed;
    int position;
    bit mostly_kept;
    mostly_kept = kept >= 8;
    mask = mostly_kept ? 16'h0000 : 16'hFFFF;
    placed = 0;
    while (placed < (mostly_kept ? 16 - kept : kept)) begin
      position = $urandom_range(15);
      if (mask[position] != mostly_kept) begin
        mask[position] = mostly_kept;
        placed++;
      end
    end
    return mask;
  endfunction

  // dp source at the top pins
  task automatic make_beat();
    int kept;
    source_data = random_wide();
    if (source_mode == SOURCE_PACED) begin
      kept = int'(pace_budget >> 16);
      if (kept > 16) begin
        kept = 16;
      end
      pace_budget -= longint'(kept) << 16;
      source_ctrl = stuffing_mask(kept);
    end else if (source_mode == SOURCE_LIST) begin
      source_ctrl = directed_ctrl.pop_front();
    end else begin
      alternate_phase = !alternate_phase;
      case (stuff_mode)
        STUFF_ALL: source_ctrl = 16'hFFFF;
        STUFF_ALTERNATE_SYMBOL: source_ctrl = alternate_phase ? 16'hAAAA : 16'h5555;
        STUFF_ALTERNATE_BEAT: source_ctrl = alternate_phase ? 16'hFFFF : 16'h0000;
        STUFF_RANDOM: begin
          for (int i = 0; i < 16; i++) begin
            source_ctrl[i] = $urandom_range(99) < stuff_pct;
          end
        end
        STUFF_MASK: source_ctrl = 16'($urandom);
        default: source_ctrl = 16'h0000;
      endcase
    end
  endtask

  task automatic source_step(input bit taken);
    if (source_mode == SOURCE_PACED) begin
      pace_budget += pace_rate;
      if (pace_budget > (longint'(48) << 16)) begin
        pace_budget = longint'(48) << 16;
      end
    end
    if (source_valid && !taken) begin
      if (source_mode == SOURCE_IDLE) begin
        source_valid = 1'b0;
      end else if (source_mode == SOURCE_RANDOM && $urandom_range(99) < source_drop_pct) begin
        source_valid = 1'b0;
      end
      return;
    end
    case (source_mode)
      SOURCE_ALWAYS, SOURCE_PACED: source_valid = 1'b1;
      SOURCE_RANDOM: source_valid = $urandom_range(99) < source_valid_pct;
      SOURCE_LIST: source_valid = directed_ctrl.size() > 0;
      default: source_valid = 1'b0;
    endcase
    if (source_valid) begin
      make_beat();
    end
  endtask

  function automatic longint buffered_bytes();
    return bytes_taken - 256 * packets_started;
  endfunction

  function automatic longint fill_estimate();
    longint words;
    words = buffered_bytes() / 32 - 16;
    return words < 0 ? 0 : words;
  endfunction

  task automatic core_clear();
    expected_bytes.delete();
    request_due.delete();
    packet_queue.delete();
    bytes_taken = 0;
    packets_started = 0;
    request_index = 0;
    grant_index = 0;
    dropped_count = 0;
    ready_low_count = 0;
    outstanding_last = 0;
    request_last = 1'b0;
    full_run = 0;
    ready_was_high = 1'b0;
    first_beat_after_reset = -1;
  endtask

  // checks at the partition pins, one core cycle each
  task automatic watch_request();
    int delay;
    if (!slot_req) begin
      return;
    end
    if (request_due.size() >= 2) begin
      mismatch($sformatf("slot_req with two requests outstanding (request %0d)", request_index));
    end
    if (bytes_taken < 256 * longint'(request_index + 1)) begin
      mismatch($sformatf("request for payload %0d with only %0d bytes taken", request_index, bytes_taken));
    end
    delay = grant_base;
    if (grant_jitter > 0) begin
      delay += grant_worst ? grant_jitter : $urandom_range(grant_jitter);
    end
    last_event = core_now;
    request_due.push_back(core_now + delay);
    request_index++;
    total_requests++;
    request_times.push_back(core_now);
    request_integrals.push_back(rate_integral);
  endtask

  task automatic take_beat();
    if (!dp_valid) begin
      full_run = 0;
      return;
    end
    if (first_beat_after_reset < 0) begin
      first_beat_after_reset = core_now;
    end
    full_run = dp_ctrl == 16'h0000 ? full_run + 1 : 0;
    last_event = core_now;
    for (int i = 0; i < 16; i++) begin
      if (dp_ctrl[i]) begin
        dropped_count++;
      end else begin
        expected_bytes.push_back(dp_data[8*i +: 8]);
        bytes_taken++;
        total_bytes++;
      end
    end
    total_beats++;
  endtask

  task automatic watch_ready();
    longint since;
    since = core_now - core_leave_reset;
    if (since == 0 && dp_ready !== 1'b0) begin
      mismatch("dp_ready high in the cycle in which the core logic leaves reset");
    end
    if (since == 1 && dp_ready !== 1'b1) begin
      mismatch("dp_ready low in the first cycle after the core logic left reset, with the FIFO empty");
    end
    if (!dp_ready) begin
      if (since > 0) begin
        ready_low_count++;
      end
      total_ready_low++;
      if (ready_was_high) begin
        total_ready_falls++;
      end
      if (core_rst_n && since > 8 && buffered_bytes() < 7680) begin
        mismatch($sformatf("dp_ready low with %0d bytes buffered (FIFO far from full)", buffered_bytes()));
      end
    end
    ready_was_high = dp_ready;
  endtask

  // slot_urgent is a register and follows the outstanding count of the cycle before
  task automatic watch_urgent(input int outstanding);
    if (slot_urgent !== 1'b0 && outstanding_last == 0) begin
      if (request_last) begin
        early_rises++;
        if (first_early_rise < 0) begin
          first_early_rise = core_now;
        end
      end else begin
        mismatch("slot_urgent high with no request outstanding or requested in the cycle before");
      end
    end
    if (slot_urgent !== 1'b0 && urgent_forbidden) begin
      mismatch("slot_urgent high in a stream whose base rate is below 983,040");
    end
    if (urgent_required && outstanding_last > 0 && slot_urgent !== 1'b1) begin
      mismatch($sformatf("slot_urgent low at full rate with %0d requests outstanding in the cycle before", outstanding_last));
    end
    if (urgent_forbidden && outstanding_last > 0 && full_run >= 40) begin
      urgent_exposed++;
    end
    outstanding_last = outstanding;
    request_last = slot_req === 1'b1;
  endtask

  function automatic logic [255:0] expected_beat(input int beat, input int index);
    logic [255:0] word;
    logic [7:0] header[4];
    int position;
    header[0] = 8'hD0 + 8'(stream_id);
    header[1] = 8'(index);
    header[2] = 8'h40;
    header[3] = header[0] ^ header[1] ^ header[2];
    for (int j = 0; j < 32; j++) begin
      position = 32 * beat + j;
      if (position < 4) begin
        word[8*j +: 8] = header[position];
      end else if (position < 260) begin
        word[8*j +: 8] = payload[position - 4];
      end else begin
        word[8*j +: 8] = 8'h00;
      end
    end
    return word;
  endfunction

  task automatic check_packet();
    longint beat;
    logic [255:0] want;
    if (packet_queue.size() > 0 && core_now >= packet_queue[0].start) begin
      beat = core_now - packet_queue[0].start;
      last_event = core_now;
      if (beat == 0) begin
        if (expected_bytes.size() < 256) begin
          mismatch($sformatf("packet %0d starts with only %0d bytes of its payload taken", packet_queue[0].index, expected_bytes.size()));
        end
        for (int i = 0; i < 256; i++) begin
          payload[i] = expected_bytes.size() > 0 ? expected_bytes.pop_front() : 8'h00;
        end
        packets_started++;
      end
      want = expected_beat(int'(beat), packet_queue[0].index);
      if (pkt_valid !== 1'b1 || pkt_first !== (beat == 0) || pkt_last !== (beat == 8) || pkt_data !== want) begin
        mismatch($sformatf("packet %0d beat %0d: expected valid 1 first %0d last %0d data %h, got valid %0d first %0d last %0d data %h",
                           packet_queue[0].index, beat, beat == 0, beat == 8, want, pkt_valid, pkt_first, pkt_last, pkt_data));
      end
      if (beat == 8) begin
        void'(packet_queue.pop_front());
        total_packets++;
      end
    end else if (pkt_valid !== 1'b0 || pkt_first !== 1'b0 || pkt_last !== 1'b0 || pkt_data !== '0) begin
      mismatch($sformatf("packet outputs not idle with no packet due: valid %0d first %0d last %0d data %h",
                         pkt_valid, pkt_first, pkt_last, pkt_data));
    end
  endtask

  task automatic pace_step();
    longint error;
    longint adjust;
    longint rate;
    longint span;
    if (!pace_watch) begin
      return;
    end
    if (core_now % 8 == 0) begin
      pace_sampled_fill = fill_estimate();
    end
    error = pace_sampled_fill - pace_target;
    adjust = (error * pace_gain) >>> 10;
    span = pace_base >> 7;
    rate = pace_base + adjust;
    if (rate > pace_base + span) begin
      rate = pace_base + span;
    end
    if (rate < pace_base - span) begin
      rate = pace_base - span;
    end
    rate_integral += rate;
  endtask

  task automatic decide_grant(input bit next_in_reset);
    longint cycle;
    cycle = core_now + 1;
    if (!next_in_reset && !grant_hold && request_due.size() > 0 && cycle >= request_due[0] && cycle >= next_grant_allowed) begin
      slot_grant <= 1'b1;
      packet_queue.push_back('{start: cycle + 3, index: grant_index});
      grant_index++;
      total_grants++;
      if (cycle - last_grant_cycle == 9) begin
        total_tight_grants++;
      end
      last_grant_cycle = cycle;
      next_grant_allowed = cycle + 9 + (grant_gap_jitter > 0 ? $urandom_range(grant_gap_jitter) : 0);
      void'(request_due.pop_front());
    end else begin
      slot_grant <= 1'b0;
    end
  endtask

  // core domain: top registers, grant model and checks
  always @(posedge core_clk) begin : core_side
    bit in_reset;
    bit next_in_reset;
    bit go;
    int outstanding;
    core_now = core_now + 1;
    in_reset = !core_logic_n;
    next_in_reset = !core_rst_n;

    core_sync1 <= core_pin_n;
    core_sync2 <= core_sync1;
    core_rst_n <= core_sync2;
    core_logic_n <= core_rst_n;
    scan_in <= 9'($urandom);

    go = source_valid && ready_pin;
    ready_pin <= dp_ready && core_sync2;
    dp_valid <= go;
    dp_data <= go ? source_data : random_wide();
    dp_ctrl <= go ? source_ctrl : 16'($urandom);
    source_step(go);

    // the bench's view of the partition's logic is not known before edge 5
    if (random_start && core_now <= 4) begin
      slot_grant <= 1'b0;
    end else if (in_reset) begin
      if (dp_valid) begin
        mismatch("DP beat taken while the core logic is in reset");
      end
      if (reset_age >= 1 && dp_ready !== 1'b0) begin
        mismatch($sformatf("dp_ready high in cycle %0d of the core logic's reset", reset_age + 1));
      end
      reset_age++;
      if (slot_grant) begin
        mismatch("grant while the core logic is in reset");
      end
      if (core_active) begin
        core_clear();
      end
      core_active = 1'b0;
      slot_grant <= 1'b0;
    end else begin
      if (!core_active) begin
        core_active = 1'b1;
        core_leave_reset = core_now;
      end
      reset_age = 0;
      outstanding = request_due.size() + (slot_grant ? 1 : 0);
      if (power_quiet) begin
        power_quiet_cycles++;
        if (slot_req !== 1'b0) begin
          power_fail("slot_req from a stream that nobody has enabled since power-up");
        end
      end
      watch_request();
      take_beat();
      watch_ready();
      watch_urgent(outstanding);
      check_packet();
      pace_step();
      decide_grant(next_in_reset);
    end
  end

  // ring register model
  function automatic logic [15:0] read_mask(input logic [4:0] address);
    case (address)
      REG_FILL: return 16'hFE00;
      REG_TOKENS: return 16'hFFF0;
      REG_DROPPED, REG_READY_LOW: return 16'h0000;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [15:0] model_read(input logic [4:0] address);
    case (address)
      REG_CONTROL: return model_control;
      REG_RATE_LO: return model_rate_lo;
      REG_RATE_HI: return model_rate_hi;
      REG_GAIN: return model_gain;
      REG_FILL_TARGET: return model_fill_target;
      REG_TOKEN_LIMIT: return model_token_limit;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic model_write(input logic [4:0] address, input logic [15:0] value);
    case (address)
      REG_CONTROL: model_control = value & 16'h0001;
      REG_RATE_LO: model_rate_lo = value;
      REG_RATE_HI: model_rate_hi = value & 16'h00FF;
      REG_GAIN: model_gain = value;
      REG_FILL_TARGET: model_fill_target = value & 16'h01FF;
      REG_TOKEN_LIMIT: model_token_limit = value & 16'h000F;
      default: ;
    endcase
  endtask

  task automatic model_reset();
    model_control = 16'd0;
    model_rate_lo = 16'd0;
    model_rate_hi = 16'd0;
    model_gain = 16'd0;
    model_fill_target = 16'd128;
    model_token_limit = 16'd2;
  endtask

  function automatic logic [2:0] own_node();
    return 3'(stream_id) + 3'd1;
  endfunction

  task automatic ring_expect(inout ring_frame_t frame);
    frame.expect_header = frame.header;
    frame.expect_data = frame.data;
    frame.check_mask = 16'hFFFF;
    if (!frame.header[15] && frame.header[13:11] == own_node()) begin
      frame.expect_header[15] = 1'b1;
      if (frame.header[14]) begin
        model_write(frame.header[4:0], frame.data);
      end else begin
        frame.check_mask = read_mask(frame.header[4:0]);
        frame.expect_data = model_read(frame.header[4:0]);
      end
    end
  endtask

  task automatic ring_drop_all();
    foreach (ring_flight[i]) begin
      ring_state[ring_flight[i].id] = 2;
    end
    ring_flight.delete();
    ring_rx_phase = 1'b0;
    ring_mid_frame = 1'b0;
    ring_no_gap = 1'b1;
    model_reset();
  endtask

  task automatic ring_receive(input logic [15:0] word);
    ring_frame_t frame;
    if (!ring_rx_phase) begin
      if (ring_flight.size() == 0) begin
        mismatch($sformatf("ring word %h out with no frame in flight", word));
      end
      ring_rx_header = word;
      ring_rx_phase = 1'b1;
      return;
    end
    ring_rx_phase = 1'b0;
    if (ring_flight.size() == 0) begin
      return;
    end
    frame = ring_flight.pop_front();
    if (ring_rx_header !== frame.expect_header) begin
      mismatch($sformatf("ring frame %0d (in %h %h): expected header %h, got %h", frame.id, frame.header, frame.data,
                         frame.expect_header, ring_rx_header));
    end
    if ((word & frame.check_mask) !== (frame.expect_data & frame.check_mask)) begin
      mismatch($sformatf("ring frame %0d (in %h %h): expected data %h, got %h", frame.id, frame.header, frame.data,
                         frame.expect_data, word));
    end
    ring_result[frame.id] = word;
    ring_state[frame.id] = 1;
  endtask

  task automatic ring_transmit(input bit send_ok);
    bit send;
    logic [15:0] word;
    send = 1'b0;
    word = 16'h0000;
    if (send_ok) begin
      if (ring_mid_frame) begin
        if (!ring_hold_data && (ring_no_gap || $urandom_range(99) >= ring_mid_gap_pct)) begin
          word = ring_sending.data;
          ring_data_cycle[ring_sending.id] = ring_now + 1;
          send = 1'b1;
          ring_mid_frame = 1'b0;
          ring_no_gap = 1'b0;
        end
      end else if (ring_queue.size() > 0 && (ring_no_gap || $urandom_range(99) >= ring_gap_pct)) begin
        ring_sending = ring_queue.pop_front();
        ring_expect(ring_sending);
        ring_flight.push_back(ring_sending);
        ring_sent_cycle[ring_sending.id] = ring_now + 1;
        if (ring_no_gap) begin
          ring_first_word = ring_now + 1;
        end
        word = ring_sending.header;
        send = 1'b1;
        ring_mid_frame = 1'b1;
      end
    end
    if (send) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
    end
  endtask

  // ring domain: previous and next node
  always @(posedge ring_clk) begin : ring_side
    bit in_reset;
    ring_now = ring_now + 1;
    in_reset = !ring_logic_n;

    ring_sync1 <= ring_pin_n;
    ring_sync2 <= ring_sync1;
    ring_rst_n <= ring_sync2;
    ring_logic_n <= ring_rst_n;
    if (!ring_rst_n) begin
      ring_tx_block = 1'b0;
    end
    if (!core_active) begin
      core_out_ring = ring_now + 1;
    end

    if (random_start && ring_now <= 4) begin
      ring_active = 1'b0;
    end else if (in_reset) begin
      if (ring_in_valid) begin
        mismatch("ring word taken while the ring logic is in reset");
      end
      if (ring_active) begin
        ring_drop_all();
      end
      ring_active = 1'b0;
    end else begin
      if (!ring_active) begin
        ring_active = 1'b1;
        ring_leave_reset = ring_now;
      end
      if (ring_out_valid) begin
        ring_receive(ring_out_data);
      end
    end

    ring_transmit(ring_rst_n && !ring_tx_block);
  end

  // waits and settings, always between edges
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic set_source(input int mode, input int stuffing);
    @(negedge core_clk);
    source_mode = mode;
    stuff_mode = stuffing;
  endtask

  task automatic set_grants(input int base, input int jitter, input int gap_jitter);
    @(negedge core_clk);
    grant_base = base;
    grant_jitter = jitter;
    grant_gap_jitter = gap_jitter;
    grant_worst = 1'b0;
  endtask

  task automatic hold_grants(input bit hold);
    @(negedge core_clk);
    grant_hold = hold;
  endtask

  task automatic set_pacing(input longint base, input longint gain, input longint target);
    @(negedge core_clk);
    pace_base = base;
    pace_gain = gain;
    pace_target = target;
  endtask

  // ring master
  function automatic logic [15:0] ring_header(input bit write, input logic [2:0] node, input logic [4:0] address);
    return {1'b0, write, node, 6'($urandom), address};
  endfunction

  task automatic ring_issue(input logic [15:0] header, input logic [15:0] data, output int id);
    ring_frame_t frame;
    @(negedge ring_clk);
    id = ring_next_id;
    ring_next_id++;
    frame.id = id;
    frame.header = header;
    frame.data = data;
    frame.expect_header = header;
    frame.expect_data = data;
    frame.check_mask = 16'hFFFF;
    ring_state[id] = 0;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_collect(input int id, output logic [15:0] data, output bit dropped);
    int waited;
    waited = 0;
    while (ring_state[id] == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 300) begin
        mismatch($sformatf("ring frame %0d did not come back in 300 ring cycles", id));
        break;
      end
    end
    data = ring_result.exists(id) ? ring_result[id] : 16'h0000;
    dropped = ring_state[id] == 2;
  endtask

  task automatic ring_write(input logic [4:0] address, input logic [15:0] value);
    int id;
    logic [15:0] data;
    bit dropped;
    ring_issue(ring_header(1'b1, own_node(), address), value, id);
    ring_collect(id, data, dropped);
  endtask

  task automatic ring_read(input logic [4:0] address, output logic [15:0] value);
    int id;
    bit dropped;
    ring_issue(ring_header(1'b0, own_node(), address), 16'($urandom), id);
    ring_collect(id, value, dropped);
  endtask

  task automatic ring_wait_sent(input int id);
    while (!ring_sent_cycle.exists(id)) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic configure(input bit enable, input int rate, input int gain, input int target, input int limit);
    int ids[6];
    logic [15:0] data;
    bit dropped;
    ring_issue(ring_header(1'b1, own_node(), REG_GAIN), 16'(gain), ids[0]);
    ring_issue(ring_header(1'b1, own_node(), REG_FILL_TARGET), 16'(target), ids[1]);
    ring_issue(ring_header(1'b1, own_node(), REG_TOKEN_LIMIT), 16'(limit), ids[2]);
    ring_issue(ring_header(1'b1, own_node(), REG_RATE_HI), 16'(rate >> 16), ids[3]);
    ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(rate), ids[4]);
    ring_issue(ring_header(1'b1, own_node(), REG_CONTROL), 16'(enable), ids[5]);
    foreach (ids[i]) begin
      ring_collect(ids[i], data, dropped);
    end
    set_pacing(rate, gain, target);
    ring_wait(20);
  endtask

  task automatic write_rate(input int rate);
    ring_write(REG_RATE_HI, 16'(rate >> 16));
    ring_write(REG_RATE_LO, 16'(rate));
  endtask

  task automatic expect_register(input logic [4:0] address, input logic [15:0] value, input string what);
    logic [15:0] got;
    ring_read(address, got);
    if (got !== value) begin
      mismatch($sformatf("%s: register %h expected %h, got %h", what, address, value, got));
    end
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_CONTROL, 16'h0000, what);
    expect_register(REG_RATE_LO, 16'h0000, what);
    expect_register(REG_RATE_HI, 16'h0000, what);
    expect_register(REG_GAIN, 16'h0000, what);
    expect_register(REG_FILL_TARGET, 16'd128, what);
    expect_register(REG_TOKEN_LIMIT, 16'd2, what);
  endtask

  // status reads, which may return a value 16 ring cycles old
  task automatic expect_dropped(input string what);
    logic [15:0] got;
    longint want;
    ring_read(REG_DROPPED, got);
    @(negedge core_clk);
    want = dropped_count > 65535 ? 65535 : dropped_count;
    if (got !== 16'(want)) begin
      mismatch($sformatf("%s: DROPPED expected %0d, got %0d", what, want, got));
    end
  endtask

  // at rest the count is exact, under back-pressure the read may be 16 ring cycles old
  task automatic expect_ready_low(input bit moving, input string what);
    logic [15:0] got;
    longint low;
    longint high;
    @(negedge core_clk);
    low = ready_low_count - (moving ? 200 : 0);
    ring_read(REG_READY_LOW, got);
    @(negedge core_clk);
    high = ready_low_count;
    if (low > 65535) begin
      low = 65535;
    end
    if (high > 65535) begin
      high = 65535;
    end
    if (longint'(got) < low || longint'(got) > high) begin
      mismatch($sformatf("%s: READY_LOW expected %0d to %0d, got %0d", what, low < 0 ? 0 : low, high, got));
    end
  endtask

  task automatic expect_fill_quiet(input string what);
    logic [15:0] got;
    longint want;
    bit pressed;
    @(negedge core_clk);
    want = fill_estimate();
    pressed = !dp_ready;
    ring_read(REG_FILL, got);
    if (pressed) begin
      if (longint'(got) > want || longint'(got) < want - 6 || got > 256) begin
        mismatch($sformatf("%s: FILL with dp_ready low expected %0d to %0d words, got %0d", what, want - 6, want, got));
      end
    end else if (longint'(got) != want) begin
      mismatch($sformatf("%s: FILL expected %0d words, got %0d", what, want, got));
    end
  endtask

  task automatic expect_fill_bounded(input string what);
    logic [15:0] got;
    ring_read(REG_FILL, got);
    if (got > 256) begin
      mismatch($sformatf("%s: FILL %0d words, beyond the FIFO", what, got));
    end
  endtask

  task automatic expect_tokens(input int low, input int high, input string what);
    logic [15:0] got;
    ring_read(REG_TOKENS, got);
    if (got < 16'(low) || got > 16'(high)) begin
      mismatch($sformatf("%s: TOKENS expected %0d to %0d, got %0d", what, low, high, got));
    end
  endtask

  // traffic helpers
  task automatic wait_requests(input longint count, input int timeout, input string what);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (total_requests < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        mismatch($sformatf("%s: %0d requests seen, %0d expected within %0d cycles", what, total_requests, count, timeout));
        break;
      end
    end
  endtask

  // an exact number of kept bytes, stuffing at random places in the last beat
  task automatic send_bytes(input int count);
    int kept;
    @(negedge core_clk);
    while (count > 0) begin
      kept = count > 16 ? 16 : count;
      directed_ctrl.push_back(stuffing_mask(kept));
      count -= kept;
    end
    source_mode = SOURCE_LIST;
    while (directed_ctrl.size() > 0 || source_valid) begin
      @(negedge core_clk);
    end
  endtask

  task automatic quiesce(input int timeout);
    int waited;
    set_source(SOURCE_IDLE, STUFF_NONE);
    waited = 0;
    while (core_now - last_event < 60 || packet_queue.size() > 0 || request_due.size() > 0 && !grant_hold) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        mismatch("traffic did not come to rest");
        break;
      end
    end
    ring_wait(24);
    @(negedge core_clk);
  endtask

  // the rate summed between two requests that follow carries is a whole number of tokens
  task automatic check_token_timing(input int count, input longint slack, input string what);
    longint first;
    longint span;
    longint sum;
    @(negedge core_clk);
    first = total_requests;
    wait_requests(first + count + 1, int'(longint'(count + 2) * TOKEN_STEP / (pace_base > 0 ? pace_base - (pace_base >> 7) : 1)) + 400, what);
    if (total_requests < first + count + 1) begin
      return;
    end
    span = request_times[first + count] - request_times[first];
    sum = request_integrals[first + count] - request_integrals[first];
    $display("%s: %0d tokens in %0d cycles, rate sum %0d against %0d", what, count, span, sum, longint'(count) * TOKEN_STEP);
    if (sum < longint'(count) * TOKEN_STEP - slack || sum > longint'(count) * TOKEN_STEP + slack) begin
      mismatch($sformatf("%s: %0d token periods took %0d cycles, which the pacing law (base %0d, gain %0d, target %0d) puts at %0d",
                         what, count, span, pace_base, pace_gain, pace_target,
                         longint'(real'(span) * real'(longint'(count) * TOKEN_STEP) / real'(sum))));
    end
  endtask

  // full or half rate, from request intervals
  task automatic probe_rate(output int rate_class, input string what);
    longint first;
    longint span;
    int waited;
    ring_wait(18);
    @(negedge core_clk);
    first = total_requests;
    waited = 0;
    while (total_requests < first + 10 && waited < 900) begin
      @(negedge core_clk);
      waited++;
    end
    if (total_requests < first + 10) begin
      rate_class = RATE_CLASS_NONE;
    end else begin
      span = request_times[first + 9] - request_times[first + 5];
      if (span >= 124 && span <= 132) begin
        rate_class = RATE_CLASS_HALF;
      end else if (span <= 80) begin
        rate_class = RATE_CLASS_FULL;
      end else begin
        rate_class = RATE_CLASS_OTHER;
      end
      $display("%s: four request intervals take %0d cycles", what, span);
    end
  endtask

  function automatic string class_name(input int rate_class);
    case (rate_class)
      RATE_CLASS_FULL: return "full rate";
      RATE_CLASS_HALF: return "half rate";
      RATE_CLASS_NONE: return "no requests";
      default: return "another rate";
    endcase
  endfunction

  // resets at the top pins, at a time between clock edges
  task automatic core_pin_pulse(input real delay_ns, input int cycles);
    #(delay_ns);
    core_pin_n = 1'b0;
    #(cycles * core_period_ns);
    core_pin_n = 1'b1;
  endtask

  task automatic ring_pin_pulse(input real delay_ns, input int cycles);
    #(delay_ns);
    ring_pin_n = 1'b0;
    ring_tx_block = 1'b1;
    #(cycles * ring_period_ns);
    ring_pin_n = 1'b1;
  endtask

  function automatic real between_core_edges();
    return 0.05 + ($urandom_range(1000) / 1000.0) * (core_low_ns - 0.1);
  endfunction

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_pin_pulse(between_core_edges(), cycles);
    wait (!core_active);
    wait (core_active);
    @(negedge core_clk);
  endtask

  task automatic reset_ring(input int cycles);
    @(negedge core_clk);
    ring_pin_pulse(between_core_edges(), cycles);
    wait (!ring_active);
    wait (ring_active);
    @(negedge ring_clk);
  endtask

  task automatic reset_both(input int core_cycles, input int ring_cycles, input real core_lag_ns);
    real start;
    @(negedge core_clk);
    start = between_core_edges();
    fork
      core_pin_pulse(start + core_lag_ns, core_cycles);
      ring_pin_pulse(start, ring_cycles);
    join
    wait (core_active && ring_active);
    @(negedge core_clk);
  endtask

  task automatic power_up();
    fork
      begin
        #((12 + $urandom_range(8)) * ring_period_ns + $urandom_range(900) / 100.0);
        ring_pin_n = 1'b1;
      end
      begin
        #((20 + $urandom_range(20)) * core_period_ns + between_core_edges());
        core_pin_n = 1'b1;
      end
    join
    wait (core_active && ring_active);
    core_wait(4);
  endtask

  // status registers at rest, read and held against the bench's counts
  task automatic status_settle(input int tokens, output logic [15:0] settled[4]);
    longint fill;
    @(negedge core_clk);
    fill = fill_estimate();
    for (int i = 0; i < 4; i++) begin
      ring_read(REG_FILL + 5'(i), settled[i]);
    end
    if (longint'(settled[0]) != fill) begin
      mismatch($sformatf("FILL at rest: %0d words expected, got %0d", fill, settled[0]));
    end
    if (settled[1] != 16'(tokens)) begin
      mismatch($sformatf("TOKENS at rest: %0d expected, got %0d", tokens, settled[1]));
    end
    if (settled[2] != 16'(dropped_count > 65535 ? 65535 : dropped_count)) begin
      mismatch($sformatf("DROPPED at rest: %0d expected, got %0d", dropped_count, settled[2]));
    end
    if (settled[3] != 16'(ready_low_count > 65535 ? 65535 : ready_low_count)) begin
      mismatch($sformatf("READY_LOW at rest: %0d expected, got %0d", ready_low_count, settled[3]));
    end
  endtask

  // reads sent back to back from the first frame after a ring reset: the reset value while the core logic is in reset,
  // the reset value or the settled one for 16 ring cycles after both are out of reset, then the settled value only
  task automatic status_watch(input bit cleared, input logic [15:0] settled[4], input string what);
    logic [4:0] pattern[6] = '{REG_TOKENS, REG_DROPPED, REG_TOKENS, REG_FILL, REG_TOKENS, REG_READY_LOW};
    int ids[$];
    int id;
    int counts[3];
    int gap;
    int mid_gap;
    longint ready;
    logic [15:0] value;
    bit dropped;
    gap = ring_gap_pct;
    mid_gap = ring_mid_gap_pct;
    wait (!ring_active);
    ring_gap_pct = 0;
    ring_mid_gap_pct = 0;
    for (int i = 0; i < 24; i++) begin
      ring_issue(ring_header(1'b0, own_node(), pattern[i % 6]), 16'($urandom), id);
      ids.push_back(id);
    end
    counts = '{default: 0};
    foreach (ids[i]) begin
      ring_collect(ids[i], value, dropped);
    end
    ring_gap_pct = gap;
    ring_mid_gap_pct = mid_gap;

    // a cleared core at rest holds no status but the cycles of dp_ready low
    if (cleared) begin
      settled = '{16'h0000, 16'h0000, 16'h0000, 16'(ready_low_count)};
    end
    if (!core_active) begin
      mismatch($sformatf("%s: the core logic was still in reset after the status reads", what));
    end
    ready = core_out_ring > ring_leave_reset ? core_out_ring : ring_leave_reset;
    foreach (ids[i]) begin
      longint sent;
      int phase;
      logic [15:0] want;
      sent = ring_sent_cycle[ids[i]];
      value = ring_result.exists(ids[i]) ? ring_result[ids[i]] : 16'hXXXX;
      want = settled[pattern[i % 6] - REG_FILL];
      if (ring_state[ids[i]] != 1) begin
        mismatch($sformatf("%s: status read %0d dropped on the ring", what, i));
        continue;
      end
      phase = sent + 1 < core_out_ring ? 0 : sent >= ready + 16 ? 2 : 1;
      counts[phase]++;
      if (phase == 0 && value !== 16'h0000 || phase == 1 && value !== 16'h0000 && value !== want || phase == 2 && value !== want) begin
        mismatch($sformatf("%s: register %h reads %h %0d ring cycles after the ring logic left reset (core logic %0d), %s%h expected",
                           what, pattern[i % 6], value, sent - ring_leave_reset, core_out_ring - ring_leave_reset,
                           phase == 0 ? "" : phase == 1 ? "0000 or " : "", phase == 0 ? 16'h0000 : want));
      end
    end
    if (counts[2] < 4 || cleared && counts[0] == 0) begin
      mismatch($sformatf("%s: status reads %0d before the core logic left reset, %0d within 16 ring cycles, %0d after", what,
                         counts[0], counts[1], counts[2]));
    end
  endtask

  task automatic expect_first_access(input string what);
    if (ring_first_word != ring_leave_reset) begin
      mismatch($sformatf("%s: first ring word presented in ring cycle %0d, the logic left reset at %0d", what, ring_first_word, ring_leave_reset));
    end
  endtask

  // status reads kept back to back while resets are stepped through the handshake
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  longint core_left_ring = 0;
  int reads_checked = 0;
  int steps_checked = 0;
  int reader_ids[$];
  logic [4:0] reader_addresses[$];

  // reads that must hold the value from before the first core reset of a step
  bit hold_open = 1'b0;
  longint hold_end = 0;
  longint hold_entered = 0;
  int held_reads = 0;

  // a core reset shorter than a ring cycle can fall between ring edges
  always @(posedge core_active) begin
    core_left_ring = ring_now + 1;
    if (hold_open) begin
      hold_end = core_left_ring + 1;
      hold_open = 1'b0;
    end
  end

  always @(negedge core_active) begin
    if (hold_open && hold_entered < 0) begin
      hold_entered = ring_now + 1;
    end
  end

  task automatic status_reader();
    logic [4:0] pattern[4] = '{REG_FILL, REG_TOKENS, REG_DROPPED, REG_READY_LOW};
    int id;
    int count;
    reader_busy = 1'b1;
    count = 0;
    while (reader_on) begin
      if (ring_queue.size() < 2) begin
        ring_issue(ring_header(1'b0, own_node(), pattern[count % 4]), 16'($urandom), id);
        reader_ids.push_back(id);
        reader_addresses.push_back(pattern[count % 4]);
        count++;
      end else begin
        @(negedge ring_clk);
      end
    end
    reader_busy = 1'b0;
  endtask

  task automatic reader_start();
    ring_gap_pct = 0;
    ring_mid_gap_pct = 0;
    hold_open = 1'b1;
    hold_end = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_entered = -1;
    reader_on = 1'b1;
    fork
      status_reader();
    join_none
  endtask

  // each read holds the last value, the cleared one or the reset value, and from 16 ring cycles after both domains
  // are out of reset only the new one. TOKENS may be anywhere up to the limit while the core takes its configuration.
  // A read that the node answers up to the second ring edge after the core logic first leaves reset must hold the
  // value from before that reset. A snapshot loaded after the release passes the loaded flag's two synchronizer
  // stages, so the ring takes it at the third edge at the earliest and a read sees it one edge later.
  task automatic reader_check(input logic [15:0] previous[4], input int token_limit, input bit ring_was_reset,
                              input int held_wanted, input string what);
    logic [15:0] current[4];
    longint bound;
    longint sent;
    longint taken;
    int held;
    int id;
    int late;
    logic [4:0] address;
    logic [15:0] value;
    bit dropped;
    bit good;
    reader_on = 1'b0;
    wait (!reader_busy);
    @(negedge core_clk);
    current = '{16'(fill_estimate()), 16'h0000, 16'(dropped_count > 65535 ? 65535 : dropped_count),
              16'(ready_low_count > 65535 ? 65535 : ready_low_count)};
    bound = (core_left_ring > ring_leave_reset ? core_left_ring : ring_leave_reset) + 16;
    late = 0;
    held = 0;
    while (reader_ids.size() > 0) begin
      id = reader_ids.pop_front();
      address = reader_addresses.pop_front();
      ring_collect(id, value, dropped);
      if (dropped) begin
        if (!ring_was_reset) begin
          mismatch($sformatf("%s: status read of register %h dropped without a ring reset", what, address));
        end
        continue;
      end
      sent = ring_sent_cycle[id];
      // the node registers its ring input
      taken = ring_data_cycle[id] + 1;
      reads_checked++;
      if (taken <= hold_end) begin
        if (taken > hold_entered && previous[address - REG_FILL] != 16'h0000) begin
          held++;
        end
        if (value !== previous[address - REG_FILL]) begin
          mismatch($sformatf("%s: register %h reads %h in ring cycle %0d of the first core reset, whose core logic left reset in cycle %0d, %h held expected",
                             what, address, value, taken - hold_entered, hold_end - 1 - hold_entered, previous[address - REG_FILL]));
        end
        continue;
      end
      if (address == REG_TOKENS) begin
        good = value <= 16'(token_limit);
      end else if (sent >= bound) begin
        good = value === current[address - REG_FILL];
      end else begin
        good = value === previous[address - REG_FILL] || value === current[address - REG_FILL] || value === 16'h0000;
      end
      if (sent >= bound) begin
        late++;
      end
      if ($isunknown(value) || !good) begin
        mismatch($sformatf("%s: register %h reads %h %0d ring cycles after the ring logic left reset (core logic %0d), %s expected",
                           what, address, value, sent - ring_leave_reset, core_left_ring - ring_leave_reset,
                           address == REG_TOKENS ? $sformatf("0 to %0d", token_limit) :
                           sent >= bound || previous[address - REG_FILL] == 16'h0000 ? $sformatf("%h", current[address - REG_FILL]) :
                           $sformatf("%h or %h", previous[address - REG_FILL], current[address - REG_FILL])));
      end
    end
    if (late < 4) begin
      mismatch($sformatf("%s: only %0d status reads 16 ring cycles after both domains left reset", what, late));
    end
    if (held < held_wanted) begin
      mismatch($sformatf("%s: only %0d reads of a status value that is not 0 while the core logic was in reset", what, held));
    end
    held_reads += held;
    steps_checked++;
    ring_gap_pct = 20;
    ring_mid_gap_pct = 20;
  endtask

  // tokens at rest: the whole configuration or, where a ring reset may have come first, none of it
  task automatic expect_taken(input int limit, input bit may_lose, input string what);
    logic [15:0] got;
    logic [15:0] settled[4];
    core_wait(120 + 16 * limit);
    ring_wait(20);
    ring_read(REG_TOKENS, got);
    if (got !== 16'(limit) && !(may_lose && got === 16'h0000)) begin
      mismatch($sformatf("%s: TOKENS %h at rest, %0d%s expected", what, got, limit, may_lose ? " or 0" : ""));
    end
    status_settle(got, settled);
  endtask

  task automatic stuffed_beats(input int count);
    @(negedge core_clk);
    repeat (count) directed_ctrl.push_back(16'hFFFF);
    source_mode = SOURCE_LIST;
    while (directed_ctrl.size() > 0 || source_valid) begin
      @(negedge core_clk);
    end
    core_wait(8);
    ring_wait(20);
  endtask

  // power-up with the ring first and its configuration written before the core leaves reset, then a second reset
  // stepped into the first handshake
  task automatic power_up_handshake(input string kind, input int offset, input int limit);
    logic [15:0] zero[4] = '{default: 16'h0000};
    int ids[6];
    logic [15:0] data;
    bit dropped;
    real delay;
    #(12 * ring_period_ns + $urandom_range(900) / 100.0);
    ring_pin_n = 1'b1;
    wait (ring_active);
    reader_start();
    ring_issue(ring_header(1'b1, own_node(), REG_GAIN), 16'h0000, ids[0]);
    ring_issue(ring_header(1'b1, own_node(), REG_FILL_TARGET), 16'd128, ids[1]);
    ring_issue(ring_header(1'b1, own_node(), REG_TOKEN_LIMIT), 16'(limit), ids[2]);
    ring_issue(ring_header(1'b1, own_node(), REG_RATE_HI), 16'(RATE_FULL >> 16), ids[3]);
    ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(RATE_FULL), ids[4]);
    ring_issue(ring_header(1'b1, own_node(), REG_CONTROL), 16'h0001, ids[5]);
    foreach (ids[i]) begin
      ring_collect(ids[i], data, dropped);
    end
    set_pacing(RATE_FULL, 0, 128);
    core_wait($urandom_range(20));
    #(between_core_edges());
    core_pin_n = 1'b1;
    wait (core_active);
    @(posedge ring_clk);
    @(negedge core_clk);
    delay = between_core_edges();
    case (kind)
      "core": begin
        core_pin_pulse(offset * core_period_ns + delay, 8);
      end
      "ring": begin
        ring_pin_pulse(offset * ring_period_ns + delay, 8);
      end
      "both": begin
        fork
          core_pin_pulse(offset * core_period_ns + delay, 8);
          ring_pin_pulse(offset * core_period_ns + delay, 8);
        join
      end
      default: ;
    endcase
    #(1);
    wait (core_active && ring_active);
    ring_wait(30);
    reader_check(zero, limit, kind != "core" && kind != "none", 0,
                 $sformatf("power-up, %s reset %0d %s cycles into the first handshake", kind, offset, kind == "ring" ? "ring" : "core"));
    expect_taken(limit, kind != "core" && kind != "none", $sformatf("power-up, %s reset %0d cycles into the first handshake", kind, offset));
  endtask

  // power-up with a second reset in the first handshake, of the kind and at the offset that the plusargs give
  task automatic handshake_power_up(input int limit);
    string kind;
    int offset;
    kind = "core";
    offset = 11;
    void'($value$plusargs("first_reset=%s", kind));
    void'($value$plusargs("first_offset=%d", offset));
    power_up_handshake(kind, offset, limit);
    if (kind != "core" && kind != "none") begin
      configure(1'b1, RATE_FULL, 0, 128, limit);
      expect_taken(limit, 1'b0, "configured again after the power-up");
    end
  endtask

  // the first handshake after power-up alone, for a sweep of the second reset's offset
  task automatic run_handshake();
    handshake_power_up(5);
    quiesce(3000);
  endtask

  // a second core reset in each core cycle after a first one, from rest with status held
  task automatic core_reset_steps(input int limit, input int first_length, input int core_steps, input string title);
    real delay;
    logic [15:0] previous[4];
    for (int step = 1; step <= core_steps; step++) begin
      stuffed_beats(1 + step % 3);
      status_settle(limit, previous);
      reader_start();
      ring_wait(2);
      @(negedge core_clk);
      delay = between_core_edges();
      core_pin_pulse(delay, first_length);
      core_pin_pulse(step * core_period_ns, 8);
      #(1);
      wait (core_active);
      ring_wait(30);
      reader_check(previous, limit, 1'b0, first_length >= 100 ? 2 : 0,
                   $sformatf("core reset of %0d cycles, then one %0d core cycles after it", first_length, step));
      expect_taken(limit, 1'b0, $sformatf("core reset of %0d cycles, then one %0d core cycles after it", first_length, step));
    end
    $display("%s: %0d steps, %0d status reads checked, %0d held through a core reset", title, steps_checked, reads_checked,
             held_reads);
  endtask

  // a ring reset, then both resets, in each ring cycle and half cycle after a core reset
  task automatic ring_reset_steps(input int limit);
    int ring_steps;
    real delay;
    logic [15:0] previous[4];
    ring_steps = 12;
    void'($value$plusargs("ring_steps=%d", ring_steps));
    for (int both = 0; both < 2; both++) begin
      for (int step = 0; step < 2 * ring_steps; step++) begin
        stuffed_beats(1 + step % 3);
        status_settle(limit, previous);
        reader_start();
        ring_wait(2);
        @(negedge core_clk);
        delay = between_core_edges();
        core_pin_pulse(delay, 8);
        fork
          ring_pin_pulse((step % ring_steps) * ring_period_ns + (step >= ring_steps ? ring_period_ns / 2 : 0.0), 8);
          if (both) begin
            core_pin_pulse((step % ring_steps) * ring_period_ns + (step >= ring_steps ? ring_period_ns / 2 : 0.0), 8);
          end
        join
        #(1);
        wait (core_active && ring_active);
        ring_wait(30);
        reader_check(previous, limit, 1'b1, 0, $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset",
                                                     step % ring_steps, step >= ring_steps ? 5 : 0));
        expect_taken(limit, 1'b1, $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset",
                                             step % ring_steps, step >= ring_steps ? 5 : 0));
        configure(1'b1, RATE_FULL, 0, 128, limit);
        expect_taken(limit, 1'b0, "configured again after a ring reset");
      end
    end
    $display("handshake, ring and both resets: %0d steps, %0d status reads checked, %0d held through a core reset", steps_checked,
             reads_checked, held_reads);
  endtask

  // a core reset of the minimum length in each core cycle of the handshakes after a ring reset, before CONTROL is
  // written. A short core reset can fall between two ring edges, and CONTROL must still reach the core in time.
  task automatic core_reset_after_ring_reset(input int core_steps);
    int id;
    logic [15:0] data;
    bit dropped;
    longint start;
    longint slowest;
    int timeout;
    slowest = 0;
    timeout = int'(16 * ring_period_ns / core_period_ns) + 160;
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    for (int step = 0; step < core_steps; step++) begin
      @(negedge core_clk);
      ring_pin_pulse(between_core_edges(), 8);
      wait (ring_active);
      @(negedge core_clk);
      core_pin_pulse(step * core_period_ns + between_core_edges(), 8);
      #(1);
      wait (core_active);
      write_rate(RATE_FULL);
      ring_issue(ring_header(1'b1, own_node(), REG_CONTROL), 16'h0001, id);
      ring_collect(id, data, dropped);
      set_pacing(RATE_FULL, 0, 128);
      @(negedge core_clk);
      start = core_now;
      wait_requests(total_requests + 1, timeout, $sformatf("CONTROL written after a ring reset and a core reset %0d core cycles after it", step));
      if (core_now - start > slowest) begin
        slowest = core_now - start;
      end
    end
    $display("core resets after a ring reset: %0d steps, first request at most %0d core cycles after the CONTROL write, %0d allowed",
             core_steps, slowest, timeout);
    quiesce(3000);
  endtask

  // runs
  task automatic run_workload();
    longint beats;
    longint packets;
    longint start;
    longint cycles;
    real start_ns;
    real figure;
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_grants(5, 9, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(800);

    beats = total_beats;
    packets = total_packets;
    start = core_now;
    start_ns = $realtime;
    urgent_required = 1'b1;
    core_wait(2000);
    @(negedge core_clk);
    grant_worst = 1'b1;
    core_wait(2000);
    urgent_required = 1'b0;
    cycles = core_now - start;
    beats = total_beats - beats;
    packets = total_packets - packets;
    figure = real'(beats) / real'(cycles);
    $display("workload: %0d beats and %0d packets in %0d cycles", beats, packets, cycles);
    $display("FIGURE ingress_beats_per_cycle %0.4f", figure);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (packets * 16 < beats - 48) begin
      mismatch($sformatf("workload: %0d packets for %0d beats", packets, beats));
    end
    quiesce(3000);
    expect_dropped("workload");
    expect_fill_quiet("workload");
  endtask

  task automatic run_stuffing();
    int patterns[8] = '{STUFF_NONE, STUFF_ALL, STUFF_ALTERNATE_SYMBOL, STUFF_ALTERNATE_BEAT, STUFF_RANDOM, STUFF_MASK, STUFF_RANDOM, STUFF_NONE};
    int percents[8] = '{0, 0, 0, 0, 30, 0, 90, 0};
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_grants(5, 4, 0);
    foreach (patterns[i]) begin
      @(negedge core_clk);
      stuff_pct = percents[i];
      source_valid_pct = 85;
      source_drop_pct = 5;
      set_source(i % 2 == 0 ? SOURCE_ALWAYS : SOURCE_RANDOM, patterns[i]);
      core_wait(500);
    end
    quiesce(3000);
    expect_dropped("stuffing patterns");
    expect_ready_low(1'b0, "stuffing patterns");
    expect_fill_quiet("stuffing patterns");

    set_source(SOURCE_ALWAYS, STUFF_ALL);
    core_wait(4200);
    quiesce(3000);
    expect_dropped("stuffing saturation");
  endtask

  task automatic run_backpressure();
    int hold;
    int release_cycles;
    longint held_dropped;
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_grants(5, 9, 0);
    @(negedge core_clk);
    source_valid_pct = 90;
    source_drop_pct = 10;
    stuff_pct = 10;
    set_source(SOURCE_RANDOM, STUFF_RANDOM);
    core_wait(300);

    hold_grants(1'b1);
    core_wait(1500);
    if (dp_ready) begin
      mismatch("backpressure: dp_ready still high with grants withheld for 1500 cycles");
    end
    expect_fill_quiet("FIFO full");
    expect_tokens(15, 15, "FIFO full");
    expect_ready_low(1'b1, "FIFO full");

    for (int i = 0; i < 60; i++) begin
      hold = 20 + $urandom_range(100);
      release_cycles = 10 + $urandom_range(50);
      hold_grants(1'b1);
      core_wait(hold);
      hold_grants(1'b0);
      core_wait(release_cycles);
    end
    if (total_ready_falls < 20) begin
      mismatch($sformatf("backpressure: dp_ready fell only %0d times", total_ready_falls));
    end
    $display("backpressure: dp_ready fell %0d times, low for %0d cycles", total_ready_falls, total_ready_low);

    quiesce(6000);
    expect_ready_low(1'b0, "after backpressure");
    expect_fill_quiet("after backpressure");
    expect_dropped("after backpressure");

    if ($test$plusargs("saturate")) begin
      hold_grants(1'b1);
      set_source(SOURCE_ALWAYS, STUFF_NONE);
      core_wait(66000);
      expect_ready_low(1'b1, "READY_LOW saturation");

      // status holds through a long core reset and shows the cleared counts within 16 ring cycles after it
      set_source(SOURCE_IDLE, STUFF_NONE);
      core_wait(40);
      held_dropped = dropped_count > 65535 ? 65535 : dropped_count;
      fork
        core_pin_pulse(between_core_edges(), 400);
        begin
          wait (!core_active);
          ring_wait(2);
          expect_register(REG_READY_LOW, 16'hFFFF, "during a core reset");
          expect_register(REG_DROPPED, 16'(held_dropped), "during a core reset");
          if (core_active) begin
            mismatch("status reads during a core reset of 400 cycles ended after it");
          end
        end
      join
      wait (core_active);
      hold_grants(1'b0);
      ring_wait(16);
      expect_register(REG_READY_LOW, 16'h0000, "16 ring cycles after a core reset");
      expect_register(REG_DROPPED, 16'h0000, "16 ring cycles after a core reset");
    end
  endtask

  task automatic run_grants();
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    set_grants(1, 0, 0);
    for (int i = 0; i < 30; i++) begin
      hold_grants(1'b1);
      core_wait(40 + $urandom_range(120));
      hold_grants(1'b0);
      core_wait(60 + $urandom_range(60));
    end
    if (total_tight_grants < 25) begin
      mismatch($sformatf("grants: only %0d grants 9 cycles after the previous one", total_tight_grants));
    end
    $display("grants: %0d grants at the least spacing of 9 cycles", total_tight_grants);

    set_grants(5, 30, 0);
    core_wait(1500);
    set_grants(5, 0, 20);
    core_wait(1000);
    @(negedge core_clk);
    stuff_pct = 25;
    set_source(SOURCE_ALWAYS, STUFF_RANDOM);
    set_grants(1, 9, 4);
    core_wait(1000);
    quiesce(3000);
    expect_dropped("grants");

    // a base rate just below 983,040 is never urgent, even with the gain lifting the paced rate above it
    configure(1'b1, RATE_URGENT - 1, 65535, 0, 15);
    set_grants(5, 9, 0);
    @(negedge core_clk);
    urgent_forbidden = 1'b1;
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(1500);
    @(negedge core_clk);
    urgent_forbidden = 1'b0;
    quiesce(4000);

    // at 983,040 a full-rate stream is urgent whenever a request is outstanding
    configure(1'b1, RATE_URGENT, 0, 128, 15);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(400);
    @(negedge core_clk);
    urgent_required = 1'b1;
    core_wait(1500);
    @(negedge core_clk);
    urgent_required = 1'b0;
    quiesce(4000);

    // a 40% stream that receives full-rate bursts is never urgent
    configure(1'b1, RATE_FULL * 2 / 5, 0, 128, 15);
    @(negedge core_clk);
    urgent_forbidden = 1'b1;
    for (int burst = 0; burst < 6; burst++) begin
      set_source(SOURCE_ALWAYS, STUFF_NONE);
      core_wait(200);
      set_source(SOURCE_IDLE, STUFF_NONE);
      core_wait(300);
    end
    @(negedge core_clk);
    urgent_forbidden = 1'b0;
    $display("grants: %0d cycles of full-rate bursts with a request outstanding at base rates below 983,040", urgent_exposed);
    if (urgent_exposed < 300) begin
      mismatch($sformatf("urgency: only %0d cycles with a request outstanding during a full-rate burst", urgent_exposed));
    end
    quiesce(4000);

    // a rise in the cycle after the pulse is the earliest allowed, and this run must see it
    if (early_rises == 0) begin
      mismatch("slot_urgent never rose in the first cycle after a slot_req pulse at full rate");
    end
  endtask

  task automatic run_wrap();
    int waited;
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_grants(5, 9, 0);
    @(negedge core_clk);
    stuff_pct = 20;
    set_source(SOURCE_ALWAYS, STUFF_RANDOM);
    for (int i = 0; i < 3; i++) begin
      hold_grants(1'b1);
      waited = 0;
      while (dp_ready && waited < 3000) begin
        @(negedge core_clk);
        waited++;
      end
      core_wait(60);
      expect_fill_quiet("FIFO full before a wrap");
      hold_grants(1'b0);
      core_wait(900 + $urandom_range(400));
    end
    if (total_bytes < 4 * 256 * 32) begin
      mismatch($sformatf("wrap: only %0d bytes written, four wraps need %0d", total_bytes, 4 * 256 * 32));
    end
    $display("wrap: %0d bytes through the line FIFO, %0d wraps", total_bytes, total_bytes / (256 * 32));
    quiesce(4000);
    expect_fill_quiet("after the wraps");
    expect_dropped("after the wraps");
  endtask

  task automatic run_pacing_low();
    logic [15:0] fill;
    int gain;
    power_up();
    @(negedge core_clk);
    urgent_forbidden = 1'b1;
    configure(1'b0, RATE_LOW, 0, 128, 2);
    set_grants(5, 0, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(160);
    @(negedge core_clk);
    pace_rate = longint'(RATE_LOW) * 1006 / 1000;
    pace_budget = 0;
    source_mode = SOURCE_PACED;
    pace_watch = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    core_wait(200);
    check_token_timing(4, RATE_LOW + 64, "lowest rate, no gain");

    ring_write(REG_GAIN, 16'hFFFF);
    ring_write(REG_FILL_TARGET, 16'd511);
    set_pacing(RATE_LOW, 65535, 511);
    core_wait(200);
    check_token_timing(3, RATE_LOW + 6000, "lowest rate, clamped low");

    ring_read(REG_FILL, fill);
    if (fill < 8 || fill > 256) begin
      mismatch($sformatf("lowest rate: FILL %0d, expected the preloaded 8 to 256 words", fill));
    end
    ring_write(REG_FILL_TARGET, 16'd0);
    set_pacing(RATE_LOW, 65535, 0);
    core_wait(200);
    check_token_timing(3, RATE_LOW + 6000, "lowest rate, clamped high");

    ring_read(REG_FILL, fill);
    gain = 46 * 1024 / (fill > 0 ? int'(fill) : 1);
    ring_write(REG_GAIN, 16'(gain));
    set_pacing(RATE_LOW, gain, 0);
    core_wait(200);
    check_token_timing(3, RATE_LOW + 9000, "lowest rate, proportional");
    ring_read(REG_FILL, fill);
    if (fill > 256) begin
      mismatch($sformatf("lowest rate: FILL %0d", fill));
    end

    // clamp bounds round base / 128 down: 4223 gives 4191 and 4255, a difference of one shows within 4 tokens
    set_source(SOURCE_IDLE, STUFF_NONE);
    @(negedge core_clk);
    pace_watch = 1'b0;
    ring_write(REG_CONTROL, 16'h0000);
    reset_core(8);
    configure(1'b0, RATE_CLAMP, 65535, 511, 2);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(1200);
    set_source(SOURCE_IDLE, STUFF_NONE);
    @(negedge core_clk);
    pace_watch = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    core_wait(100);
    check_token_timing(4, RATE_CLAMP + 600, "base 4223, clamped low");
    ring_write(REG_FILL_TARGET, 16'd0);
    set_pacing(RATE_CLAMP, 65535, 0);
    ring_wait(20);
    core_wait(100);
    check_token_timing(4, RATE_CLAMP + 600, "base 4223, clamped high");
    expect_fill_bounded("base 4223");
  endtask

  task automatic run_pacing_high();
    longint first;
    longint seen;
    logic [15:0] tokens_first;
    logic [15:0] tokens_later;
    power_up();
    configure(1'b0, RATE_FULL, 65535, 511, 15);
    set_grants(5, 0, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(200);
    @(negedge core_clk);
    pace_rate = longint'(RATE_FULL) * 994 / 1000;
    pace_budget = 0;
    source_mode = SOURCE_PACED;
    pace_watch = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    core_wait(200);
    check_token_timing(256, RATE_FULL + 4096, "highest rate, clamped low, source 0.6% slow");
    expect_fill_bounded("highest rate");

    // base rate 0x0FFF80 sets bits 7 to 19, and 1600 tokens show an error in any of them
    ring_write(REG_CONTROL, 16'h0000);
    set_source(SOURCE_IDLE, STUFF_NONE);
    @(negedge core_clk);
    pace_watch = 1'b0;
    reset_core(8);
    configure(1'b0, 24'h0FFF80, 0, 128, 15);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(100);
    @(negedge core_clk);
    pace_watch = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    core_wait(100);
    check_token_timing(1600, 24'h0FFF80 + 4096, "base rate 0x0FFF80, no gain");
    set_source(SOURCE_IDLE, STUFF_NONE);
    @(negedge core_clk);
    pace_watch = 1'b0;

    // token limit of 5, then of 15, with the rate set to zero once the tokens are held
    for (int round = 0; round < 2; round++) begin
      int limit;
      limit = round == 0 ? 5 : 15;
      ring_write(REG_CONTROL, 16'h0000);
      set_source(SOURCE_IDLE, STUFF_NONE);
      @(negedge core_clk);
      pace_watch = 1'b0;
      reset_core(8 + $urandom_range(8));
      configure(1'b1, RATE_FULL, 0, 128, limit);
      core_wait(400);
      expect_tokens(limit, limit, "token limit reached");
      write_rate(0);
      ring_wait(20);
      expect_tokens(limit, limit, "tokens held at rate zero");
      @(negedge core_clk);
      first = total_requests;
      set_source(SOURCE_ALWAYS, STUFF_NONE);
      core_wait(16 * (limit + 4));
      set_source(SOURCE_IDLE, STUFF_NONE);
      core_wait(500);
      seen = total_requests - first;
      if (seen != limit) begin
        mismatch($sformatf("token limit %0d: %0d requests from the held tokens", limit, seen));
      end
      expect_tokens(0, 0, "tokens spent");
    end

    // a cleared enable stops the accumulator and keeps the tokens
    ring_write(REG_CONTROL, 16'h0000);
    reset_core(8);
    configure(1'b1, 41943, 0, 128, 15);
    core_wait(1300);
    ring_write(REG_CONTROL, 16'h0000);
    ring_wait(20);
    ring_read(REG_TOKENS, tokens_first);
    @(negedge core_clk);
    first = total_requests;
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(100);
    set_source(SOURCE_IDLE, STUFF_NONE);
    core_wait(1900);
    ring_read(REG_TOKENS, tokens_later);
    if (tokens_first < 2 || tokens_first > 4 || tokens_later != tokens_first) begin
      mismatch($sformatf("enable cleared: TOKENS %0d then %0d, expected 2 to 4 and unchanged", tokens_first, tokens_later));
    end
    if (total_requests != first) begin
      mismatch($sformatf("enable cleared: %0d requests with tokens held", total_requests - first));
    end
    ring_write(REG_CONTROL, 16'h0001);
    ring_wait(24);
    if (total_requests - first < 2) begin
      mismatch($sformatf("enable set again: %0d requests from %0d held tokens and 6 payloads", total_requests - first, tokens_first));
    end

    // a limit of zero releases no token
    ring_write(REG_CONTROL, 16'h0000);
    set_source(SOURCE_IDLE, STUFF_NONE);
    reset_core(8);
    configure(1'b1, RATE_FULL, 0, 128, 0);
    @(negedge core_clk);
    first = total_requests;
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(600);
    set_source(SOURCE_IDLE, STUFF_NONE);
    if (total_requests != first) begin
      mismatch($sformatf("TOKEN_LIMIT 0: %0d requests", total_requests - first));
    end
    expect_tokens(0, 0, "TOKEN_LIMIT 0");

    // a limit written below the tokens held keeps them, and releases none until fewer are held
    ring_write(REG_CONTROL, 16'h0000);
    reset_core(8);
    configure(1'b1, RATE_FULL, 0, 128, 15);
    core_wait(400);
    expect_tokens(15, 15, "before the limit is lowered");
    ring_write(REG_TOKEN_LIMIT, 16'd3);
    ring_wait(20);
    expect_tokens(15, 15, "TOKEN_LIMIT 3 written with 15 tokens held");
    @(negedge core_clk);
    first = total_requests;
    send_bytes(6 * 256);
    quiesce(2000);
    if (total_requests - first != 6) begin
      mismatch($sformatf("TOKEN_LIMIT 3 below the tokens held: %0d requests for 6 payloads", total_requests - first));
    end
    expect_tokens(9, 9, "6 requests from 15 tokens held over TOKEN_LIMIT 3");
    @(negedge core_clk);
    first = total_requests;
    send_bytes(7 * 256);
    quiesce(2000);
    if (total_requests - first != 7) begin
      mismatch($sformatf("TOKEN_LIMIT 3: %0d requests for 7 payloads and 9 tokens held", total_requests - first));
    end
    expect_tokens(3, 3, "TOKEN_LIMIT 3 reached again from below");

    // a paced rate above 2^24 - 1 is taken as 2^24 - 1, a token in every cycle
    ring_write(REG_CONTROL, 16'h0000);
    reset_core(8);
    configure(1'b0, 24'hFFFFFF, 65535, 0, 15);
    send_bytes(4 * 256);
    quiesce(1000);
    hold_grants(1'b1);
    @(negedge core_clk);
    first = total_requests;
    ring_write(REG_CONTROL, 16'h0001);
    ring_wait(32);
    expect_tokens(15, 15, "rate 2^24 - 1 with the gain pushing it higher");
    if (total_requests - first != 2) begin
      mismatch($sformatf("rate 2^24 - 1 with grants held: %0d requests, expected 2", total_requests - first));
    end
    hold_grants(1'b0);
    quiesce(2000);
  endtask

  task automatic run_registers();
    logic [4:0] read_write[6] = '{REG_CONTROL, REG_RATE_LO, REG_RATE_HI, REG_GAIN, REG_FILL_TARGET, REG_TOKEN_LIMIT};
    logic [4:0] read_only[4] = '{REG_FILL, REG_TOKENS, REG_DROPPED, REG_READY_LOW};
    int ids[$];
    logic [15:0] data;
    bit dropped;
    int id;
    logic [2:0] node;
    longint first;
    power_up();

    expect_reset_values("after power-up");
    expect_register(REG_FILL, 16'h0000, "after power-up");
    expect_register(REG_TOKENS, 16'h0000, "after power-up");
    expect_register(REG_DROPPED, 16'h0000, "after power-up");
    expect_ready_low(1'b0, "after power-up");

    // unlisted addresses of this node are taken, ignore writes and read as 0
    for (int address = 6; address < 32; address++) begin
      if (address >= 8 && address <= 11) begin
        continue;
      end
      ring_issue(ring_header(1'b1, own_node(), 5'(address)), 16'($urandom), id);
      ids.push_back(id);
      ring_issue(ring_header(1'b0, own_node(), 5'(address)), 16'($urandom), id);
      ids.push_back(id);
    end

    // read-write registers, with frames to other nodes and taken frames in between
    for (int round = 0; round < 6; round++) begin
      @(negedge ring_clk);
      ring_gap_pct = round == 0 ? 0 : 15 * round;
      ring_mid_gap_pct = round == 1 ? 0 : 10 * round;
      foreach (read_write[i]) begin
        ring_issue(ring_header(1'b1, own_node(), read_write[i]), 16'($urandom), id);
        ids.push_back(id);
        do begin
          node = 3'($urandom);
        end while (node == own_node());
        ring_issue(ring_header($urandom_range(1), node, 5'($urandom)), 16'($urandom), id);
        ids.push_back(id);
        ring_issue(ring_header(1'b1, own_node(), read_write[$urandom_range(5)]) | 16'h8000, 16'($urandom), id);
        ids.push_back(id);
        ring_issue(ring_header(1'b0, own_node(), read_write[$urandom_range(5)]), 16'($urandom), id);
        ids.push_back(id);
      end
      foreach (read_only[i]) begin
        ring_issue(ring_header(1'b1, own_node(), read_only[i]), 16'($urandom), id);
        ids.push_back(id);
      end
      foreach (read_write[i]) begin
        ring_issue(ring_header(1'b0, own_node(), read_write[i]), 16'($urandom), id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], data, dropped);
      end
      ids.delete();
    end
    @(negedge ring_clk);
    ring_gap_pct = 20;
    ring_mid_gap_pct = 20;

    // read-only registers kept their values through the writes
    ring_write(REG_CONTROL, 16'h0000);
    ring_wait(20);
    expect_register(REG_FILL, 16'h0000, "read-only after writes");
    expect_register(REG_DROPPED, 16'h0000, "read-only after writes");
    expect_ready_low(1'b0, "read-only after writes");

    // the staged high rate waits for the next low write
    reset_core(8);
    configure(1'b1, RATE_LOW, 0, 128, 15);
    ring_write(REG_RATE_HI, 16'h0010);
    expect_register(REG_RATE_HI, 16'h0010, "staged RATE_HI");
    expect_register(REG_RATE_LO, 16'(RATE_LOW), "RATE_LO under a staged RATE_HI");
    core_wait(600);
    expect_tokens(0, 3, "staged RATE_HI leaves the rate alone");
    ring_write(REG_RATE_LO, 16'h0000);
    core_wait(500);
    expect_tokens(15, 15, "RATE_LO write takes the staged RATE_HI");

    // status under traffic at rest, with the enable cleared and the tokens held
    ring_write(REG_CONTROL, 16'h0000);
    ring_wait(20);
    @(negedge core_clk);
    first = total_requests;
    stuff_pct = 40;
    set_source(SOURCE_ALWAYS, STUFF_RANDOM);
    core_wait(700);
    quiesce(2000);
    if (total_requests != first) begin
      mismatch($sformatf("enable cleared: %0d requests", total_requests - first));
    end
    expect_dropped("status at rest");
    expect_fill_quiet("status at rest");
    expect_ready_low(1'b0, "status at rest");
    expect_tokens(0, 15, "status at rest");

    // FILL leaves out the two payloads of staging and the word being assembled
    reset_core(8);
    ring_wait(20);
    send_bytes(16 * 32 + 31);
    quiesce(1000);
    expect_register(REG_FILL, 16'd0, "staging full, 31 bytes assembled");
    send_bytes(1);
    quiesce(1000);
    expect_register(REG_FILL, 16'd1, "one word beyond staging");
    send_bytes(31);
    quiesce(1000);
    expect_register(REG_FILL, 16'd1, "one word beyond staging, 31 bytes assembled");
    send_bytes(1);
    quiesce(1000);
    expect_register(REG_FILL, 16'd2, "two words beyond staging");
    expect_fill_quiet("two words beyond staging");
    @(negedge core_clk);
    first = total_requests;
    ring_write(REG_CONTROL, 16'h0001);
    quiesce(2000);
    if (total_requests - first != 2) begin
      mismatch($sformatf("enable set with 576 bytes buffered: %0d requests, expected 2", total_requests - first));
    end
    expect_register(REG_FILL, 16'd0, "after two payloads sent");
  endtask

  task automatic run_reset_core();
    int rate_class;
    int want_class;
    int id;
    int rate;
    logic [15:0] data;
    bit dropped;
    int sweep;
    int long_steps;
    power_up();
    configure(1'b1, RATE_FULL, 0, 128, 4);
    set_grants(5, 9, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    core_wait(300);

    // alone, in mid-traffic
    for (int i = 0; i < 4; i++) begin
      core_wait(50 + $urandom_range(200));
      reset_core(i == 0 ? 8 : 8 + $urandom_range(30));
      core_wait(16);
      if (first_beat_after_reset != core_leave_reset + 3) begin
        mismatch($sformatf("core reset: first beat after reset in cycle %0d, the logic left reset in %0d", first_beat_after_reset, core_leave_reset));
      end
      wait_requests(total_requests + 1, int'(16 * ring_period_ns / core_period_ns) + 160, "core reset alone, configuration taken again");
      expect_register(REG_CONTROL, 16'h0001, "ring untouched by a core reset");
      expect_register(REG_RATE_HI, 16'h0010, "ring untouched by a core reset");
      expect_register(REG_TOKEN_LIMIT, 16'd4, "ring untouched by a core reset");
      core_wait(200);
    end

    // each core cycle of a configuration transfer
    sweep = 72;
    void'($value$plusargs("sweep=%d", sweep));
    want_class = RATE_CLASS_FULL;
    for (int offset = 0; offset < sweep; offset++) begin
      rate = offset % 2 == 0 ? RATE_HALF : RATE_FULL;
      want_class = offset % 2 == 0 ? RATE_CLASS_HALF : RATE_CLASS_FULL;
      ring_write(REG_RATE_HI, 16'(rate >> 16));
      ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(rate), id);
      ring_wait_sent(id);
      @(negedge core_clk);
      core_pin_pulse(offset * core_period_ns + between_core_edges(), 8);
      ring_collect(id, data, dropped);
      wait (core_active);
      probe_rate(rate_class, $sformatf("core reset %0d cycles after a rate write", offset));
      if (rate_class != want_class) begin
        mismatch($sformatf("core reset %0d core cycles after the RATE_LO write: %s after reset, the ring holds %s",
                           offset, class_name(rate_class), class_name(want_class)));
      end
    end
    quiesce(3000);
    expect_dropped("after the core resets");

    // a short core reset in each core cycle of the handshake that a long one restarts. The short one can leave two
    // requests in flight, and the next step's long reset must still hold the status from before it.
    configure(1'b1, RATE_FULL, 0, 128, 5);
    expect_taken(5, 1'b0, "configured for the stepped core resets");
    long_steps = 54;
    void'($value$plusargs("long_steps=%d", long_steps));
    core_reset_steps(5, 200, long_steps, "core resets after a long core reset");
  endtask

  task automatic run_reset_ring();
    int rate_class;
    int old_class;
    int new_class;
    int id;
    int rate;
    logic [15:0] data;
    bit dropped;
    longint first;
    longint cycles;
    int sweep;
    int after_ring_steps;
    logic [15:0] settled[4];
    power_up();
    configure(1'b1, RATE_HALF, 0, 128, 4);
    set_grants(5, 9, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    @(negedge core_clk);
    pace_watch = 1'b1;
    core_wait(300);

    // alone, in mid-traffic, with a header left without its data word
    for (int i = 0; i < 4; i++) begin
      ring_wait(5 + $urandom_range(20));
      @(negedge ring_clk);
      ring_hold_data = 1'b1;
      ring_issue(ring_header(1'b1, own_node(), REG_GAIN), 16'h1234, id);
      ring_wait_sent(id);
      ring_wait(2);
      @(negedge core_clk);
      first = total_requests;
      cycles = core_now;
      fork
        ring_pin_pulse(between_core_edges(), i == 0 ? 8 : 8 + $urandom_range(12));
        begin
          wait (!ring_active);
          ring_hold_data = 1'b0;
          ring_issue(ring_header(1'b0, own_node(), REG_GAIN), 16'($urandom), id);
        end
      join
      ring_collect(id, data, dropped);
      expect_first_access("ring reset alone");
      expect_reset_values("after a ring reset");
      @(negedge core_clk);
      cycles = core_now - cycles;
      if ((total_requests - first) * 32 < cycles - 96) begin
        mismatch($sformatf("ring reset alone: %0d requests in %0d cycles, traffic did not go on", total_requests - first, cycles));
      end

      // writes before CONTROL stay on the ring, and traffic keeps the old pacing law
      case (i)
        0: write_rate(RATE_FULL);
        1: begin
          ring_write(REG_GAIN, 16'hFFFF);
          ring_write(REG_FILL_TARGET, 16'd0);
          write_rate(RATE_HALF);
        end
        2: begin
          ring_write(REG_TOKEN_LIMIT, 16'd0);
          write_rate(RATE_FULL);
        end
        default: ;
      endcase
      ring_wait(20);
      check_token_timing(16, RATE_HALF + 4096, $sformatf("ring reset alone, writes %0d before CONTROL", i));

      // the CONTROL write takes the whole set at once, registers not written at their reset values
      ring_write(REG_CONTROL, 16'h0001);
      ring_wait(20);
      case (i)
        0: begin
          set_pacing(RATE_FULL, 0, 128);
          probe_rate(rate_class, "CONTROL written after a rate");
          if (rate_class != RATE_CLASS_FULL) begin
            mismatch($sformatf("CONTROL written after a ring reset and a rate write: %s, expected full rate", class_name(rate_class)));
          end

          // from then on each write reaches the core
          write_rate(RATE_HALF);
          set_pacing(RATE_HALF, 0, 128);
          probe_rate(rate_class, "rate written after CONTROL");
          if (rate_class != RATE_CLASS_HALF) begin
            mismatch($sformatf("rate written after CONTROL: %s, expected half rate", class_name(rate_class)));
          end
        end
        1: begin
          set_pacing(RATE_HALF, 65535, 0);
          check_token_timing(16, RATE_HALF + 4096, "CONTROL written after the gain and fill target");
        end
        default: begin
          core_wait(200);
          @(negedge core_clk);
          first = total_requests;
          core_wait(600);
          if (total_requests != first) begin
            mismatch($sformatf("CONTROL written after a ring reset with %s: %0d requests", i == 2 ? "TOKEN_LIMIT 0" : "the rate at reset",
                               total_requests - first));
          end
        end
      endcase
      configure(1'b1, RATE_HALF, 0, 128, 4);
    end

    // each ring cycle of a configuration transfer
    sweep = 24;
    void'($value$plusargs("sweep=%d", sweep));
    old_class = RATE_CLASS_HALF;
    for (int offset = 0; offset < sweep; offset++) begin
      rate = old_class == RATE_CLASS_FULL ? RATE_HALF : RATE_FULL;
      new_class = old_class == RATE_CLASS_FULL ? RATE_CLASS_HALF : RATE_CLASS_FULL;
      ring_write(REG_RATE_HI, 16'(rate >> 16));
      ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(rate), id);
      ring_wait_sent(id);
      ring_pin_pulse(offset % 12 * ring_period_ns + between_core_edges() + (offset >= 12 ? ring_period_ns / 2 : 0.0), 8);
      wait (ring_active);
      probe_rate(rate_class, $sformatf("ring reset %0d ring cycles after a rate write", offset % 12));
      if (rate_class != old_class && rate_class != new_class) begin
        mismatch($sformatf("ring reset %0d ring cycles after the RATE_LO write: %s after reset, expected %s or %s",
                           offset % 12, class_name(rate_class), class_name(old_class), class_name(new_class)));
      end
      expect_register(REG_RATE_LO, 16'h0000, "RATE_LO after a ring reset");
      rate = rate_class == RATE_CLASS_FULL ? RATE_HALF : RATE_FULL;
      old_class = rate_class == RATE_CLASS_FULL ? RATE_CLASS_HALF : RATE_CLASS_FULL;
      configure(1'b1, rate, 0, 128, 4);
    end
    quiesce(3000);
    expect_dropped("after the ring resets");

    // at rest the core keeps its status through a ring reset alone
    core_wait(200);
    status_settle(4, settled);
    fork
      reset_ring(8);
      status_watch(1'b0, settled, "ring reset alone at rest");
    join

    // from both resets, configured again, each ring cycle of the status handshake
    quiesce(3000);
    reset_both(200, 8, 0.0);
    configure(1'b1, RATE_FULL, 0, 128, 5);
    expect_taken(5, 1'b0, "configured for the stepped ring resets");
    ring_reset_steps(5);

    // core resets after a ring reset, each core cycle of the first six ring cycles
    after_ring_steps = 60;
    void'($value$plusargs("after_ring_steps=%d", after_ring_steps));
    core_reset_after_ring_reset(after_ring_steps);
  endtask

  // after overlapping resets the stream is disabled, unless the core left reset before the ring logic entered it
  task automatic check_after_both(input int id, input bit strict, input int old_class, input int new_class, input string what);
    longint first;
    logic [15:0] data;
    bit dropped;
    int rate_class;
    int kept_class;
    @(negedge core_clk);
    first = total_requests;
    ring_collect(id, data, dropped);
    if (dropped || data !== 16'h0000) begin
      mismatch($sformatf("%s: first frame after reset %s, CONTROL %h", what, dropped ? "dropped" : "taken", data));
    end
    expect_first_access(what);
    expect_reset_values(what);
    if (strict) begin
      core_wait(300);
      if (total_requests != first) begin
        mismatch($sformatf("%s: %0d requests from a stream that reset disabled", what, total_requests - first));
      end
    end else if (old_class != RATE_CLASS_NONE) begin
      probe_rate(rate_class, what);
      if (rate_class != RATE_CLASS_NONE && rate_class != old_class && rate_class != new_class) begin
        mismatch($sformatf("%s: %s after reset, expected disabled, %s or %s", what, class_name(rate_class), class_name(old_class),
                           class_name(new_class)));
      end

      // the core keeps what it took, as after a ring reset alone, until CONTROL is written
      write_rate(rate_class == RATE_CLASS_FULL ? RATE_HALF : RATE_FULL);
      probe_rate(kept_class, what);
      if (kept_class != rate_class) begin
        mismatch($sformatf("%s: a rate written before CONTROL changed the stream from %s to %s", what, class_name(rate_class),
                           class_name(kept_class)));
      end
    end
  endtask

  task automatic issue_in_ring_reset(output int id);
    wait (!ring_active);
    ring_issue(ring_header(1'b0, own_node(), REG_CONTROL), 16'($urandom), id);
  endtask

  task automatic run_reset_both();
    int id;
    int first_id;
    int rate;
    int stuffing;
    int lag;
    int core_cycles;
    int ring_cycles;
    bit strict;
    logic [15:0] data;
    bit dropped;
    int sweep;
    int core_steps;
    logic [15:0] settled[4];
    handshake_power_up(5);
    core_steps = 72;
    void'($value$plusargs("core_steps=%d", core_steps));
    core_reset_steps(5, 8, core_steps, "handshake, power-up and core resets");

    // the ring logic ahead of the core logic, as at power-up
    fork
      reset_both(250, 12, 0.0);
      status_watch(1'b1, settled, "both resets, the ring logic ahead of the core logic");
    join

    // from a random start: configuration, traffic and moment
    for (int i = 0; i < 9; i++) begin
      configure(1'b1, $urandom_range(1) ? RATE_FULL : RATE_HALF, 0, 128, 1 + $urandom_range(14));
      set_grants(1 + $urandom_range(4), $urandom_range(9), $urandom_range(4));
      @(negedge core_clk);
      stuff_pct = $urandom_range(60);
      source_valid_pct = 50 + $urandom_range(50);
      source_drop_pct = $urandom_range(20);
      stuffing = $urandom_range(STUFF_MASK);
      set_source(stuffing == STUFF_ALL ? SOURCE_ALWAYS : 1 + $urandom_range(1), stuffing);
      core_wait(100 + $urandom_range(600));
      ring_cycles = 8 + (i % 3 == 0 ? 0 : $urandom_range(4));
      case (i % 3)
        0: begin
          core_cycles = 8;
          lag = 0;
        end
        1: begin
          core_cycles = 8 + int'(8 * ring_period_ns / core_period_ns) + $urandom_range(60);
          lag = 0;
        end
        default: begin
          core_cycles = 8 + $urandom_range(20);
          lag = int'(6 * ring_period_ns / core_period_ns) + $urandom_range(30);
        end
      endcase
      strict = i % 3 != 0;
      fork
        reset_both(core_cycles, ring_cycles, lag * core_period_ns);
        issue_in_ring_reset(first_id);
      join
      check_after_both(first_id, strict, RATE_CLASS_NONE, RATE_CLASS_NONE,
                       $sformatf("both resets from a random start %0d (core %0d cycles, ring %0d cycles, ring %0d core cycles ahead)",
                                 i, core_cycles, ring_cycles, lag));
    end

    // each ring cycle of a configuration transfer, at the least length, then with the core covering the ring's entry
    configure(1'b1, RATE_FULL, 0, 128, 4);
    set_grants(5, 9, 0);
    set_source(SOURCE_ALWAYS, STUFF_NONE);
    sweep = 12;
    void'($value$plusargs("sweep=%d", sweep));
    for (int offset = 0; offset < 2 * sweep; offset++) begin
      strict = offset >= sweep;
      rate = offset % 2 == 0 ? RATE_HALF : RATE_FULL;
      core_cycles = strict ? 8 + int'(8 * ring_period_ns / core_period_ns) : 8;
      ring_write(REG_RATE_HI, 16'(rate >> 16));
      ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(rate), id);
      ring_wait_sent(id);
      fork
        core_pin_pulse(offset % sweep * ring_period_ns + between_core_edges(), core_cycles);
        ring_pin_pulse(offset % sweep * ring_period_ns + between_core_edges(), 8);
        issue_in_ring_reset(first_id);
      join
      wait (core_active && ring_active);
      ring_collect(id, data, dropped);
      check_after_both(first_id, strict, offset % 2 == 0 ? RATE_CLASS_FULL : RATE_CLASS_HALF,
                       offset % 2 == 0 ? RATE_CLASS_HALF : RATE_CLASS_FULL,
                       $sformatf("both resets %0d ring cycles after a rate write, core %0d cycles", offset % sweep, core_cycles));
      configure(1'b1, offset % 2 == 0 ? RATE_FULL : RATE_HALF, 0, 128, 4);
      wait_requests(total_requests + 4, 600, "configured again after both resets");
    end
    quiesce(3000);
    expect_dropped("after both resets");

    // a known state: tokens held by a disabled stream, words in the FIFO, stuffing dropped
    configure(1'b1, RATE_FULL, 0, 128, 4);
    core_wait(200);
    configure(1'b0, RATE_FULL, 0, 128, 4);
    send_bytes(1500);
    quiesce(3000);
    status_settle(4, settled);
    fork
      reset_both(200, 8, 0.0);
      status_watch(1'b1, settled, "both resets at rest, the ring logic ahead of the core logic");
    join
  endtask

  // status reads while nothing is enabled: the reset value, or a value that the core held, which only grows here
  task automatic power_status_reads(input int count);
    logic [4:0] pattern[4] = '{REG_FILL, REG_TOKENS, REG_DROPPED, REG_READY_LOW};
    logic [15:0] last[4] = '{default: 16'h0000};
    logic [15:0] value;
    longint high;
    int index;
    for (int i = 0; i < count; i++) begin
      index = i % 4;
      ring_read(pattern[index], value);
      @(negedge core_clk);
      case (pattern[index])
        REG_FILL: high = fill_estimate() > 256 ? 256 : fill_estimate();
        REG_TOKENS: high = 0;
        REG_DROPPED: high = dropped_count > 65535 ? 65535 : dropped_count;
        default: high = ready_low_count > 65535 ? 65535 : ready_low_count;
      endcase
      if ($isunknown(value) || longint'(value) > high || value < last[index]) begin
        power_fail($sformatf("register %h reads %h, which the core never held (0 to %0d, at least %h, expected)",
                             pattern[index], value, high, last[index]));
      end
      last[index] = value;
      power_reads_checked++;
    end
  endtask

  // both pins low from time 0 and each released at its least length, in the order that +order gives
  task automatic power_up_order();
    real ring_release;
    real core_release;
    real offset;
    int core_cycles;
    void'($value$plusargs("order=%s", power_order));
    power_case = power_order == "both" ? "power-up, both together" : $sformatf("power-up, %s first", power_order);
    ring_release = 8 * ring_period_ns + ring_phase_ns + 1.0 + $urandom_range(8000) / 1000.0;
    core_cycles = $rtoi(ring_release / core_period_ns);
    offset = between_core_edges();
    case (power_order)
      "core": begin
        core_release = 8 * core_period_ns + offset;
      end
      "ring": begin
        core_cycles += 1 + $urandom_range(59);
        core_release = core_cycles * core_period_ns + offset;
      end
      "both": begin
        core_release = core_cycles * core_period_ns + offset;
        ring_release = core_release;
      end
      default: begin
        power_fail("+order must be core, ring or both");
      end
    endcase
    $display("%s: core_rst_n rises at %0.3f ns, ring_rst_n at %0.3f ns", power_case, core_release, ring_release);
    fork
      begin
        #(core_release);
        core_pin_n = 1'b1;
      end
      begin
        #(ring_release);
        ring_pin_n = 1'b1;
      end
    join
  endtask

  // power-up from a random start: nothing runs that nobody wrote, status shows only what the core held, and traffic
  // and ring accesses work once the stream is configured
  task automatic run_power_up();
    int rate_class;
    longint first;
    logic [15:0] settled[4];

    // the top's reset registers are unknown at power-up. Those of the ring start released, so that the ring reset
    // reaches the partition's pin at ring edge 3, the latest that the top allows.
    random_start = 1'b1;
    {core_sync1, core_sync2, core_rst_n} = 3'($urandom);
    {ring_sync1, ring_sync2, ring_rst_n} = 3'b111;
    fork
      power_up_order();
      begin
        wait (core_active);
        set_source(SOURCE_ALWAYS, STUFF_RANDOM);
      end
    join
    @(negedge core_clk);
    stuff_pct = 10;
    set_grants(5, 9, 0);
    wait (core_active && ring_active);
    @(negedge core_clk);
    power_quiet = 1'b1;
    power_status_reads(40);
    expect_reset_values(power_case);
    core_wait(300);
    @(negedge core_clk);
    power_quiet = 1'b0;
    if (power_quiet_cycles < 300 || power_reads_checked < 40 || total_beats == 0) begin
      power_fail($sformatf("only %0d quiet cycles, %0d status reads and %0d beats checked", power_quiet_cycles,
                           power_reads_checked, total_beats));
    end

    // configured after power-up
    first = total_requests;
    configure(1'b1, RATE_FULL, 0, 128, 4);
    probe_rate(rate_class, {power_case, ", configured"});
    if (rate_class != RATE_CLASS_FULL) begin
      power_fail($sformatf("configured at full rate, the stream runs at %s", class_name(rate_class)));
    end
    write_rate(RATE_HALF);
    probe_rate(rate_class, {power_case, ", rate written"});
    if (rate_class != RATE_CLASS_HALF) begin
      power_fail($sformatf("rate written to half, the stream runs at %s", class_name(rate_class)));
    end
    quiesce(4000);
    expect_dropped("after power-up");
    expect_fill_quiet("after power-up");
    status_settle(4, settled);
    if (total_requests - first < 20 || total_packets < 10) begin
      power_fail($sformatf("only %0d requests and %0d packets after the configuration", total_requests - first, total_packets));
    end
    $display("%s: %0d quiet cycles, %0d status reads, %0d packets checked", power_case, power_quiet_cycles,
             power_reads_checked, total_packets);
  endtask

  task automatic random_traffic();
    int stuffing;
    @(negedge core_clk);
    stuff_pct = $urandom_range(80);
    source_valid_pct = 30 + $urandom_range(70);
    source_drop_pct = $urandom_range(30);
    stuffing = $urandom_range(STUFF_MASK);
    set_source($urandom_range(SOURCE_RANDOM), stuffing);
  endtask

  task automatic random_configuration();
    int rates[5] = '{RATE_FULL, RATE_HALF, RATE_FULL * 3 / 4, RATE_FULL / 4 + 12345, RATE_FULL - 777};
    configure(1'b1, rates[$urandom_range(4)], $urandom_range(1) ? 0 : $urandom_range(65535), $urandom_range(300), 1 + $urandom_range(14));
  endtask

  task automatic random_frames();
    int ids[$];
    int id;
    logic [15:0] data;
    bit dropped;
    for (int i = 0; i < 8; i++) begin
      ring_issue(ring_header($urandom_range(1), 3'($urandom), 5'($urandom_range(5))) | 16'($urandom_range(1) << 15), 16'($urandom), id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ring_collect(ids[i], data, dropped);
    end
  endtask

  task automatic run_random();
    power_up();
    random_configuration();
    random_traffic();
    for (int step = 0; step < 40; step++) begin
      case ($urandom_range(9))
        0, 1, 2: random_traffic();
        3, 4: set_grants(1 + $urandom_range(4), $urandom_range(12), $urandom_range(6));
        5: begin
          hold_grants(1'b1);
          core_wait(50 + $urandom_range(400));
          hold_grants(1'b0);
        end
        6: random_configuration();
        7: reset_core(8 + $urandom_range(32));
        8: begin
          reset_ring(8 + $urandom_range(12));
          if ($urandom_range(1)) begin
            random_configuration();
          end
        end
        default: random_frames();
      endcase
      core_wait(100 + $urandom_range(500));
    end
    configure(1'b1, RATE_FULL, 0, 128, 15);
    set_grants(5, 9, 0);
    quiesce(20000);
    expect_dropped("random mix");
    expect_fill_quiet("random mix");
    expect_ready_low(1'b0, "random mix");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "stuffing": run_stuffing();
      "backpressure": run_backpressure();
      "grants": run_grants();
      "wrap": run_wrap();
      "pacing_low": run_pacing_low();
      "pacing_high": run_pacing_high();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "random": run_random();
      "power_up": run_power_up();
      "handshake": run_handshake();
      default: mismatch($sformatf("unknown test %s", name));
    endcase
  endtask

  // a second test in the same run starts from both resets held, the ring logic in reset before the core logic leaves
  task automatic restart();
    quiesce(4000);
    @(negedge core_clk);
    core_pin_n = 1'b0;
    ring_pin_n = 1'b0;
    ring_tx_block = 1'b1;
    wait (!core_active && !ring_active);
    @(negedge core_clk);
    source_mode = SOURCE_IDLE;
    grant_hold = 1'b0;
    grant_worst = 1'b0;
    pace_watch = 1'b0;
    urgent_required = 1'b0;
    urgent_forbidden = 1'b0;
    stuff_pct = 0;
    source_valid_pct = 100;
    source_drop_pct = 0;
    ring_gap_pct = 20;
    ring_mid_gap_pct = 20;
  endtask

  // clocks, settings and the watchdog
  initial begin
    real watchdog_us;
    int stream_number;
    string next_test;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    core_low_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_high_ns = core_period_ns - core_low_ns;
    ring_phase_ns = 0.5 + $urandom_range(8000) / 1000.0;
    stream_id = 2'(seed);
    if ($value$plusargs("stream=%d", stream_number)) begin
      stream_id = 2'(stream_number);
    end
    $display("run %s, stream %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, stream_id, core_period_ns, ring_phase_ns);

    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ns / 2);
          ring_clk = 1'b0;
          #(ring_period_ns / 2);
        end
      end
      begin
        watchdog_us = 400.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        errors++;
        $display("MISMATCH: watchdog, the run did not end within %0.0f us", watchdog_us);
        finish_run();
      end
    join_none

    run_test(test_name);
    if ($value$plusargs("then=%s", next_test)) begin
      restart();
      run_test(next_test);
    end
    core_wait(20);
    if (ring_flight.size() != 0 || ring_queue.size() != 0) begin
      mismatch($sformatf("%0d ring frames still outstanding at the end", ring_flight.size() + ring_queue.size()));
    end
    $display("%s: %0d beats, %0d requests, %0d packets checked", test_name, total_beats, total_requests, total_packets);
    if (early_rises > 0) begin
      $display("%s: slot_urgent rose in the first cycle after the slot_req pulse %0d times, first in cycle %0d", test_name, early_rises,
               first_early_rise);
    end
    finish_run();
  end

endmodule
