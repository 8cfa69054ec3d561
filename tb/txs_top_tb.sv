`timescale 1ns/1ps

module txs_top_tb;

  typedef logic [255:0] beat_t;

  localparam int FULL_RATE = 1048576;
  localparam int TOP_NODE = 0;

  // top node registers
  localparam int QUEUE_ENABLE = 'h00;
  localparam int QUANTUM0 = 'h01;
  localparam int CREDITS = 'h10;
  localparam int QUEUE_STATUS = 'h11;
  localparam int BULK_DISCARDED = 'h12;

  // stream node registers
  localparam int CONTROL = 'h00;
  localparam int RATE_LO = 'h01;
  localparam int RATE_HI = 'h02;
  localparam int GAIN = 'h03;
  localparam int FILL_TARGET = 'h04;
  localparam int TOKEN_LIMIT = 'h05;
  localparam int FILL = 'h08;
  localparam int TOKENS = 'h09;
  localparam int DROPPED = 'h0A;
  localparam int READY_LOW = 'h0B;

  // bulk source modes
  localparam int OFF = 0;
  localparam int ROUND_ROBIN = 1;
  localparam int RANDOM_LENGTH = 2;
  localparam int FIXED_LENGTH = 3;
  localparam int SCRIPT = 4;
  localparam int FINISH = 5;

  // pins
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] dp_valid;
  logic [127:0] dp_data [4];
  logic [15:0] dp_ctrl [4];
  logic [3:0] dp_ready;
  logic bulk_valid;
  logic [2:0] bulk_queue;
  logic bulk_first;
  logic bulk_last;
  logic [255:0] bulk_data;
  logic [7:0] bulk_ready;
  logic egress_valid;
  logic egress_first;
  logic egress_last;
  logic [255:0] egress_data;
  logic credit_return;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  txs_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .dp0_valid(dp_valid[0]),
    .dp0_data(dp_data[0]),
    .dp0_ctrl(dp_ctrl[0]),
    .dp0_ready(dp_ready[0]),
    .dp1_valid(dp_valid[1]),
    .dp1_data(dp_data[1]),
    .dp1_ctrl(dp_ctrl[1]),
    .dp1_ready(dp_ready[1]),
    .dp2_valid(dp_valid[2]),
    .dp2_data(dp_data[2]),
    .dp2_ctrl(dp_ctrl[2]),
    .dp2_ready(dp_ready[2]),
    .dp3_valid(dp_valid[3]),
    .dp3_data(dp_data[3]),
    .dp3_ctrl(dp_ctrl[3]),
    .dp3_ready(dp_ready[3]),
    .bulk_valid(bulk_valid),
    .bulk_queue(bulk_queue),
    .bulk_first(bulk_first),
    .bulk_last(bulk_last),
    .bulk_data(bulk_data),
    .bulk_ready(bulk_ready),
    .egress_valid(egress_valid),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .egress_data(egress_data),
    .credit_return(credit_return),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  int unsigned seed;
  real core_period;
  real ring_period;
  real ring_phase;
  logic [63:0] prng;
  int errors = 0;
  real watchdog_us;
  longint cycle = 0;
  int crossing_steps = 0;
  int crossing_window = 0;

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  function automatic int below(int n);
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic real fraction();
    return real'(below(1000)) / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // core clock domain state
  realtime core_edge_time = 0;
  bit core_pin = 0;
  bit core_low = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;

  // edges are counted from edge 1, the first rising edge after the pin changes
  function automatic bit blocked_until(int last_low_edge);
    return cycle >= core_fall_edge + 3 && (core_low || cycle < core_rise_edge + last_low_edge);
  endfunction

  function automatic bit core_blocked();
    return blocked_until(5);
  endfunction

  function automatic string reset_edge();
    if (core_low || cycle < core_rise_edge) return $sformatf("edge %0d after the core reset fell", cycle - core_fall_edge + 1);
    return $sformatf("edge %0d after the core reset rose", cycle - core_rise_edge + 1);
  endfunction

  function automatic bit core_resetting();
    return core_low || cycle <= core_rise_edge + 4;
  endfunction

  // dp sources
  int dp_valid_percent [4] = '{default: 0};
  int dp_stuff_percent [4] = '{default: 0};
  int dp_budget [4] = '{default: 0};
  int dp_burst_period [4] = '{default: 0};
  int dp_burst_length [4] = '{default: 0};
  bit dp_taken [4] = '{default: 0};
  bit dp_watch [4] = '{default: 0};
  byte unsigned kept [4][$];
  int dropped [4] = '{default: 0};
  int dp_low_cycles [4] = '{default: 0};
  longint dp_low_last [4] = '{default: 0};
  longint dp_beats [4] = '{default: 0};
  logic nx_dp_valid [4] = '{default: 0};
  logic [127:0] nx_dp_data [4] = '{default: 0};
  logic [15:0] nx_dp_ctrl [4] = '{default: 0};

  // bulk source
  int bulk_mode = 0;
  int bulk_fixed_length = 0;
  int bulk_valid_percent = 0;
  logic [7:0] bulk_mask = 0;
  int source_length [8] = '{default: 0};
  int source_index [8] = '{default: 0};
  int source_serial [8] = '{default: 0};
  int drive_queue = 0;
  int drive_kind = 0;
  int round_robin_queue = 0;
  bit bulk_taken = 0;
  int script_queue [$];
  bit script_first [$];
  bit script_last [$];
  beat_t script_data [$];
  int script_serial = 0;
  logic nx_bulk_valid = 0;
  logic [2:0] nx_bulk_queue = 0;
  logic nx_bulk_first = 0;
  logic nx_bulk_last = 0;
  beat_t nx_bulk_data = 0;
  longint bulk_beats_in = 0;
  int first_access_queue = -1;
  longint first_access_cycle = 0;
  int first_accesses = 0;

  // model of the bulk ingress
  bit open_packet [8] = '{default: 0};
  beat_t open_beats [8][$];
  beat_t bulk_expect [8][$];
  int bulk_expect_length [8][$];
  longint bulk_expect_closed [8][$];
  int held_beats [8] = '{default: 0};
  int bulk_discarded = 0;
  logic [7:0] forbidden_queues = 0;
  bit streams_forbidden = 0;

  // egress monitor
  bit egress_in_packet = 0;
  beat_t egress_packet [16] = '{default: 0};
  int egress_count = 0;
  int egress_source = 0;
  longint egress_start = 0;
  int egress_cut = 0;
  longint egress_beats = 0;
  int sequence_number [4] = '{default: 0};
  int stream_packets [4] = '{default: 0};
  int queue_packets [8] = '{default: 0};
  longint queue_beats [8] = '{default: 0};
  int order_source [$];
  longint order_cycle [$];
  int order_serial [$];
  int bulk_latency = 0;
  int bulk_latency_min = 1000000;

  // deficit round robin quanta as written over the ring, and as last sent with QUEUE_ENABLE
  int drr_quantum [8] = '{default: 0};
  int quantum_in_core [8] = '{default: 9};

  // configuration written over the ring
  bit stream_on [4] = '{default: 0};
  int stream_rate [4] = '{default: 0};
  int stream_gain [4] = '{default: 0};

  // transport layer
  int tp_pool = 0;
  int tp_pool_next = 0;
  int tp_drain = 100;
  int tp_return = 100;
  int tp_delay = 1;
  bit tp_store = 0;
  bit tp_hold = 0;
  bit tp_noise = 0;
  bit tp_manual = 0;
  int tp_release = 0;
  int tp_pool_delay = 0;
  int tp_complete = 0;
  int tp_open = 0;
  longint tp_due [$];
  int tp_pool_left = 0;
  int tp_kept_over_reset = 0;
  longint tp_first_edge = 0;
  longint tp_returned = 0;
  bit tp_overrun = 0;
  logic nx_credit = 0;

  // measurement window
  bit window = 0;
  longint window_cycles = 0;
  longint window_egress = 0;
  longint window_bulk_in = 0;
  longint window_dp_in [4] = '{default: 0};

  // bulk packets (length 1 to 9) and single credits (length 0) due at given core cycles, started in the clock
  // process, so that one planned at cycle n reaches the pins at edge n + 1
  longint plan_cycle [$];
  int plan_queue [$];
  int plan_length [$];
  longint last_close [8] = '{default: 0};

  function automatic void plan(longint at, int q, int length);
    plan_cycle.push_back(at);
    plan_queue.push_back(q);
    plan_length.push_back(length);
  endfunction

  function automatic void plan_step();
    for (int i = 0; i < plan_cycle.size(); ) begin
      if (plan_cycle[i] <= cycle) begin
        if (plan_cycle[i] < cycle) fail($sformatf("planned bulk traffic of cycle %0d met in cycle %0d", plan_cycle[i], cycle));
        if (plan_length[i] == 0) tp_release++;
        else script_packet(plan_queue[i], plan_length[i]);
        plan_cycle.delete(i);
        plan_queue.delete(i);
        plan_length.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  `include "txs_top_drr.svh"

  // dp sources
  function automatic void dp_sample();
    for (int n = 0; n < 4; n++) begin
      dp_taken[n] = 0;
      if (dp_ready[n] && blocked_until(6)) fail($sformatf("dp%0d_ready high at %s, before cycle 7 after the rise", n, reset_edge()));
      if (!core_low && cycle == core_rise_edge + 6 && !dp_ready[n]) fail($sformatf("dp%0d_ready low in cycle 7 after the core reset rose", n));
      if (dp_valid[n] && dp_ready[n]) begin
        for (int i = 0; i < 16; i++) begin
          if (dp_ctrl[n][i]) dropped[n]++;
          else kept[n].push_back(dp_data[n][8 * i +: 8]);
        end
        dp_taken[n] = 1;
        dp_beats[n]++;
        if (dp_budget[n] > 0) dp_budget[n]--;
        if (window) window_dp_in[n]++;
      end
      if (dp_watch[n] && !dp_ready[n]) fail($sformatf("dp%0d_ready low in a full-rate window", n));
      if (!dp_ready[n] && !core_low && cycle >= core_rise_edge + 6) dp_low_cycles[n]++;
      if (!dp_ready[n]) dp_low_last[n] = cycle;
    end
  endfunction

  function automatic void dp_next();
    for (int n = 0; n < 4; n++) begin
      bit want;
      want = dp_valid_percent[n] > 0 && dp_budget[n] != 0 && chance(dp_valid_percent[n]);
      if (dp_burst_period[n] > 0 && (cycle % dp_burst_period[n]) >= dp_burst_length[n]) want = 0;
      if (want && dp_valid[n] && !dp_taken[n]) begin
        nx_dp_valid[n] = 1;
        nx_dp_data[n] = dp_data[n];
        nx_dp_ctrl[n] = dp_ctrl[n];
      end else begin
        nx_dp_valid[n] = want;
        for (int i = 0; i < 4; i++) nx_dp_data[n][32 * i +: 32] = random32();
        for (int i = 0; i < 16; i++) nx_dp_ctrl[n][i] = want ? chance(dp_stuff_percent[n]) : random32() % 2;
      end
    end
  endfunction

  // bulk source and the model of the bulk ingress
  function automatic beat_t bulk_beat(int q, int serial, int index, int length);
    beat_t beat;
    for (int i = 0; i < 8; i++) beat[32 * i +: 32] = random32();
    beat[7:0] = 8'h80 | 8'(q);
    beat[23:8] = 16'(serial);
    beat[31:24] = 8'(index);
    beat[39:32] = 8'(length);
    return beat;
  endfunction

  function automatic void bulk_close(int q);
    for (int i = 0; i < open_beats[q].size(); i++) bulk_expect[q].push_back(open_beats[q][i]);
    bulk_expect_length[q].push_back(open_beats[q].size());
    bulk_expect_closed[q].push_back(cycle);
    turn_close[q].push_back(cycle);
    last_close[q] = cycle;
    turn_length[q].push_back(open_beats[q].size());
    held_beats[q] += open_beats[q].size();
    open_beats[q].delete();
    open_packet[q] = 0;
  endfunction

  function automatic void bulk_model(int q, bit first, bit last, beat_t data);
    if (first) begin
      bulk_discarded += open_beats[q].size();
      open_beats[q].delete();
      open_packet[q] = 1;
    end else if (!open_packet[q]) begin
      bulk_discarded++;
      return;
    end
    open_beats[q].push_back(data);
    if (last || open_beats[q].size() == 9) bulk_close(q);
  endfunction

  function automatic void bulk_sample();
    bulk_taken = 0;
    if (bulk_ready != 0 && core_blocked()) fail($sformatf("bulk_ready %02h high at %s, before cycle 6 after the rise", bulk_ready, reset_edge()));
    if (!core_low && cycle == core_rise_edge + 5 && bulk_ready != 8'hFF) fail($sformatf("bulk_ready %02h in cycle 6 after the core reset rose, ff expected", bulk_ready));
    if (bulk_valid && bulk_ready[bulk_queue]) begin
      bulk_taken = 1;
      bulk_model(bulk_queue, bulk_first, bulk_last, bulk_data);
      bulk_beats_in++;
      if (window) window_bulk_in++;
    end
    if (first_access_cycle != 0 && cycle == first_access_cycle) begin
      if (!bulk_taken || bulk_queue != 3'(first_access_queue)) fail("the bulk beat offered through the core reset was not taken at edge 6 after the rise");
      else first_accesses++;
      first_access_cycle = 0;
    end
  endfunction

  function automatic int bulk_pick_new();
    int best;
    int start;
    best = -1;
    start = below(8);
    for (int i = 0; i < 8; i++) begin
      int q;
      q = (start + i) % 8;
      if (bulk_mask[q] && source_length[q] == 0 && bulk_ready[q]) begin
        if (best < 0 || held_beats[q] + open_beats[q].size() < held_beats[best] + open_beats[best].size()) best = q;
      end
    end
    return best;
  endfunction

  // scripted beats go first, whatever the mode, and wait at the pins until taken
  function automatic void bulk_next();
    int q;
    if (bulk_taken) begin
      if (drive_kind == SCRIPT) begin
        script_queue.delete(0);
        script_first.delete(0);
        script_last.delete(0);
        script_data.delete(0);
      end else if (drive_kind == ROUND_ROBIN) begin
        source_serial[drive_queue]++;
        round_robin_queue = (round_robin_queue + 1) % 8;
        for (int i = 0; i < 8 && !bulk_mask[round_robin_queue]; i++) round_robin_queue = (round_robin_queue + 1) % 8;
      end else if (drive_kind != OFF) begin
        source_index[drive_queue]++;
        if (source_index[drive_queue] == source_length[drive_queue]) source_length[drive_queue] = 0;
      end
    end

    nx_bulk_valid = 0;
    nx_bulk_queue = 3'(random32());
    nx_bulk_first = 1'(random32());
    nx_bulk_last = 1'(random32());
    for (int i = 0; i < 8; i++) nx_bulk_data[32 * i +: 32] = random32();
    drive_kind = OFF;

    if (script_queue.size() > 0) begin
      nx_bulk_valid = 1;
      nx_bulk_queue = 3'(script_queue[0]);
      nx_bulk_first = script_first[0];
      nx_bulk_last = script_last[0];
      nx_bulk_data = script_data[0];
      drive_kind = SCRIPT;
      return;
    end
    if (bulk_mode == OFF || bulk_mode == SCRIPT) return;

    if (bulk_mode == ROUND_ROBIN) begin
      if (!bulk_mask[round_robin_queue]) return;
      q = round_robin_queue;
      nx_bulk_valid = 1;
      nx_bulk_queue = 3'(q);
      nx_bulk_first = 1;
      nx_bulk_last = 1;
      nx_bulk_data = bulk_beat(q, source_serial[q], 0, 1);
      drive_queue = q;
      drive_kind = ROUND_ROBIN;
      return;
    end

    // finish an open packet first, staying on one queue while it is ready
    q = -1;
    if (source_length[drive_queue] > 0 && bulk_ready[drive_queue]) q = drive_queue;
    for (int i = 0; i < 8 && q < 0; i++) begin
      if (source_length[i] > 0 && bulk_ready[i]) q = i;
    end
    if (q < 0 && bulk_mode != FINISH) begin
      q = bulk_pick_new();
      if (q >= 0) begin
        source_length[q] = bulk_mode == FIXED_LENGTH ? bulk_fixed_length : 1 + below(9);
        source_index[q] = 0;
        source_serial[q]++;
      end
    end
    if (q < 0 || !chance(bulk_valid_percent)) return;
    nx_bulk_valid = 1;
    nx_bulk_queue = 3'(q);
    nx_bulk_first = source_index[q] == 0;
    nx_bulk_last = source_index[q] == source_length[q] - 1;
    nx_bulk_data = bulk_beat(q, source_serial[q], source_index[q], source_length[q]);
    drive_queue = q;
    drive_kind = bulk_mode;
  endfunction

  function automatic void script_beat(int q, bit first, bit last);
    script_serial++;
    script_queue.push_back(q);
    script_first.push_back(first);
    script_last.push_back(last);
    script_data.push_back(bulk_beat(q, 16'hF000 + 16'(script_serial), 0, 0));
  endfunction

  function automatic void script_packet(int q, int length);
    for (int i = 0; i < length; i++) script_beat(q, i == 0, i == length - 1);
  endfunction

  // egress checks
  function automatic byte unsigned packet_byte(int index);
    return egress_packet[index / 32][8 * (index % 32) +: 8];
  endfunction

  function automatic void egress_begin();
    byte unsigned tag;
    tag = egress_data[7:0];
    egress_source = -1;
    if (tag >= 8'hD0 && tag <= 8'hD3) egress_source = tag - 8'hD0;
    else if (tag >= 8'h80 && tag <= 8'h87) egress_source = 4 + tag - 8'h80;
    else fail($sformatf("egress packet with unknown first byte %02h", tag));
    order_source.push_back(egress_source);
    order_cycle.push_back(cycle);
    order_serial.push_back(int'(egress_data[23:8]));
    if (egress_source >= 0 && egress_source < 4) begin
      if (streams_forbidden) fail($sformatf("a packet of stream %0d left while every stream should be disabled", egress_source));
      stream_grants.push_back(cycle - 7);
      if (stream_grants.size() > 16) void'(stream_grants.pop_front());
    end
    if (egress_source >= 4) begin
      int q;
      q = egress_source - 4;
      if (forbidden_queues[q]) fail($sformatf("a packet of disabled queue %0d was sent", q));
      if (bulk_expect_length[q].size() > 0) begin
        bulk_latency = int'(cycle - bulk_expect_closed[q][0]);
        if (bulk_latency < bulk_latency_min) bulk_latency_min = bulk_latency;
        if (bulk_latency < 10) fail($sformatf("a bulk packet of queue %0d left %0d cycles after its last beat, e + 10 at the earliest", q, bulk_latency));
      end
      turn_granted(q, cycle - 7);
      last_bulk_queue = q;
    end
  endfunction

  function automatic void check_stream(int s);
    byte unsigned expected;
    byte unsigned header [4];
    int wrong;
    header[0] = 8'hD0 + 8'(s);
    header[1] = 8'(sequence_number[s]);
    header[2] = 8'h40;
    header[3] = header[0] ^ header[1] ^ header[2];
    if (egress_count != 9) fail($sformatf("stream %0d packet of %0d beats", s, egress_count));
    if (kept[s].size() < 256) begin
      fail($sformatf("stream %0d packet %0d sent with only %0d of its payload bytes transferred", s, sequence_number[s], kept[s].size()));
    end
    wrong = -1;
    for (int i = 0; i < 288 && i < 32 * egress_count && wrong < 0; i++) begin
      if (i < 4) expected = header[i];
      else if (i < 260) expected = i - 4 < kept[s].size() ? kept[s][i - 4] : 8'h00;
      else expected = 8'h00;
      if (packet_byte(i) != expected) wrong = i;
    end
    if (wrong >= 0) begin
      fail($sformatf("stream %0d packet %0d byte %0d is %02h, expected %02h", s, sequence_number[s], wrong, packet_byte(wrong),
                     wrong < 4 ? header[wrong] : (wrong < 260 && wrong - 4 < kept[s].size() ? kept[s][wrong - 4] : 8'h00)));
    end
    for (int i = 0; i < 256 && kept[s].size() > 0; i++) void'(kept[s].pop_front());
    sequence_number[s] = (sequence_number[s] + 1) % 256;
    stream_packets[s]++;
  endfunction

  function automatic void check_bulk(int q);
    int length;
    if (bulk_expect_length[q].size() == 0) begin
      fail($sformatf("bulk packet of queue %0d that was never closed at the bulk ingress", q));
      return;
    end
    length = bulk_expect_length[q][0];
    if (egress_count != length) fail($sformatf("bulk packet of queue %0d has %0d beats, %0d were sent", q, egress_count, length));
    for (int i = 0; i < length && i < egress_count; i++) begin
      if (egress_packet[i] != bulk_expect[q][i]) begin
        fail($sformatf("bulk packet of queue %0d serial %0d beat %0d differs", q, bulk_expect[q][0][23:8], i));
        break;
      end
    end
    for (int i = 0; i < length; i++) void'(bulk_expect[q].pop_front());
    void'(bulk_expect_length[q].pop_front());
    void'(bulk_expect_closed[q].pop_front());
    held_beats[q] -= length;
    queue_packets[q]++;
    queue_beats[q] += length;
  endfunction

  function automatic void egress_sample();
    if (egress_valid && core_blocked()) begin
      fail($sformatf("egress_valid high at %s, while the core logic is in reset", reset_edge()));
      return;
    end
    if (egress_valid) begin
      egress_beats++;
      if (window) window_egress++;
      if (!egress_in_packet) begin
        if (!egress_first) fail("egress beat without egress_first outside a packet");
        egress_in_packet = 1;
        egress_count = 0;
        egress_start = cycle;
        egress_begin();
      end else if (egress_first) begin
        fail("egress_first inside a packet");
      end
      if (egress_count < 16) egress_packet[egress_count] = egress_data;
      egress_count++;
      if (egress_last) begin
        if (egress_source >= 4) check_bulk(egress_source - 4);
        else if (egress_source >= 0) check_stream(egress_source);
        egress_in_packet = 0;
      end else if (egress_count == 9 && egress_source >= 0) begin
        fail("packet of more than 9 beats");
        egress_in_packet = 0;
      end
    end else begin
      if (egress_data != '0) fail($sformatf("egress_data not zero while egress_valid is low (%s)", core_low ? reset_edge() : "no reset"));
      if (egress_first || egress_last) fail($sformatf("egress_first or egress_last high while egress_valid is low (%s)", core_low ? reset_edge() : "no reset"));
      if (egress_in_packet) begin
        if (!core_resetting()) fail("egress_valid low inside a packet");
        egress_in_packet = 0;
        egress_cut++;
      end
    end
  endfunction

  // transport layer: a buffer of tp_pool beats, one credit for each entry that it frees
  function automatic int tp_owed();
    return tp_pool_left + tp_due.size();
  endfunction

  function automatic void transport_step();
    bit pulse;
    pulse = 0;
    if (egress_valid && !core_blocked()) begin
      tp_open++;
      if (egress_last) begin
        tp_complete += tp_open;
        tp_open = 0;
      end
      if (tp_complete + tp_open > tp_pool && !tp_overrun) begin
        fail($sformatf("transport buffer overrun: %0d beats in a buffer of %0d", tp_complete + tp_open, tp_pool));
        tp_overrun = 1;
      end
    end
    if (chance(tp_drain)) begin
      if (tp_complete > 0) begin
        tp_complete--;
        tp_due.push_back(cycle + tp_delay);
      end else if (!tp_store && tp_open > 0) begin
        tp_open--;
        tp_due.push_back(cycle + tp_delay);
      end
    end
    if (core_low) begin
      pulse = tp_noise && chance(40);
    end else if (!tp_hold && cycle + 1 >= tp_first_edge) begin
      if (tp_manual) begin
        if (tp_release > 0 && tp_owed() > 0) begin
          pulse = 1;
          tp_release--;
          if (tp_pool_left > 0) tp_pool_left--;
          else void'(tp_due.pop_front());
        end
      end else if (tp_pool_left > 0) begin
        pulse = 1;
        tp_pool_left--;
      end else if (tp_due.size() > 0 && tp_due[0] <= cycle + 1 && chance(tp_return)) begin
        pulse = 1;
        void'(tp_due.pop_front());
      end
      if (pulse) tp_returned++;
    end
    nx_credit = pulse;
  endfunction

  // a core reset clears every core-domain state
  function automatic void core_restart();
    for (int n = 0; n < 4; n++) begin
      kept[n].delete();
      sequence_number[n] = 0;
      dropped[n] = 0;
      dp_low_cycles[n] = 0;
    end
    for (int q = 0; q < 8; q++) begin
      bulk_expect[q].delete();
      bulk_expect_length[q].delete();
      bulk_expect_closed[q].delete();
      open_beats[q].delete();
      open_packet[q] = 0;
      held_beats[q] = 0;
    end
    bulk_discarded = 0;
    turn_restart();

    // the transport drops the cut packet and returns its free entries, the rest as they drain
    tp_open = 0;
    tp_due.delete();
    tp_overrun = 0;
    if (tp_pool_next > 0) tp_pool = tp_pool_next > tp_complete ? tp_pool_next : tp_complete;
    tp_pool_next = 0;
    tp_kept_over_reset += tp_complete;
    tp_pool_left = tp_pool - tp_complete;
    tp_first_edge = core_rise_edge + 5 + tp_pool_delay;

    if (first_access_queue >= 0) begin
      script_packet(first_access_queue, 1);
      first_access_cycle = core_rise_edge + 5;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;
    if (core_pin && !core_rst_n) begin
      core_fall_edge = cycle;
      core_low = 1;
    end
    if (!core_pin && core_rst_n) begin
      core_rise_edge = cycle;
      core_low = 0;
      core_restart();
    end
    core_pin = core_rst_n;

    if (cycle >= 4) begin
      dp_sample();
      bulk_sample();
      egress_sample();
      plan_step();
      transport_step();
      turn_watch();
    end else begin
      nx_credit = 0;
    end
    dp_next();
    bulk_next();
    if (window) window_cycles++;

    for (int n = 0; n < 4; n++) begin
      dp_valid[n] <= nx_dp_valid[n];
      dp_data[n] <= nx_dp_data[n];
      dp_ctrl[n] <= nx_dp_ctrl[n];
    end
    bulk_valid <= nx_bulk_valid;
    bulk_queue <= nx_bulk_queue;
    bulk_first <= nx_bulk_first;
    bulk_last <= nx_bulk_last;
    bulk_data <= nx_bulk_data;
    credit_return <= nx_credit;
  end

  // outputs may change only on rising clock edges
  always @(dp_ready or bulk_ready or egress_valid or egress_first or egress_last or egress_data) begin
    if (cycle >= 1 && $realtime != core_edge_time) fail("a ready or egress output changed between core_clk edges");
  end

  // register ring
  longint ring_cycle = 0;
  realtime ring_edge_time = 0;
  bit ring_pin = 0;
  bit ring_low = 0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = 0;

  logic [15:0] tx_header [$];
  logic [15:0] tx_data [$];
  int tx_gap [$];
  int tx_id [$];
  int tx_phase = 0;
  int tx_gap_left = 0;
  logic [15:0] expect_header [$];
  logic [15:0] expect_data [$];
  bit expect_capture [$];
  int expect_id [$];
  bit ring_data_next = 0;
  logic [15:0] ring_result [65536] = '{default: 0};
  bit ring_back [65536] = '{default: 0};
  bit ring_lost [65536] = '{default: 0};
  longint ring_sent [65536] = '{default: 0};
  int ring_ids = 0;
  int ring_last_id = 0;
  logic [15:0] ring_model [5][32];
  logic nx_ring_valid = 0;
  logic [15:0] nx_ring_data = 0;
  longint core_out_ring = 0;
  bit ring_probe = 0;
  logic [15:0] probe_out [$];

  always @(ring_out_valid) begin
    if (ring_cycle >= 1 && $realtime != ring_edge_time) fail("ring_out_valid changed between ring_clk edges");
  end

  function automatic bit ring_blocked();
    return ring_cycle >= ring_fall_edge + 3 && (ring_low || ring_cycle <= ring_rise_edge + 4);
  endfunction

  function automatic logic [15:0] register_mask(int node, int address);
    if (node == 0) begin
      if (address == QUEUE_ENABLE) return 16'h00FF;
      if (address >= QUANTUM0 && address < QUANTUM0 + 8) return 16'h00FF;
      return 16'h0000;
    end
    case (address)
      CONTROL: return 16'h0001;
      RATE_LO: return 16'hFFFF;
      RATE_HI: return 16'h00FF;
      GAIN: return 16'hFFFF;
      FILL_TARGET: return 16'h01FF;
      TOKEN_LIMIT: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit register_unmapped(int node, int address);
    if (node == 0) return !(address <= QUANTUM0 + 7 || (address >= CREDITS && address <= BULK_DISCARDED));
    return !(address <= TOKEN_LIMIT || (address >= FILL && address <= READY_LOW));
  endfunction

  function automatic logic [15:0] register_reset(int node, int address);
    if (node == 0) begin
      if (address >= QUANTUM0 && address < QUANTUM0 + 8) return 16'h0009;
      return 16'h0000;
    end
    if (address == FILL_TARGET) return 16'd128;
    if (address == TOKEN_LIMIT) return 16'd2;
    return 16'h0000;
  endfunction

  function automatic void ring_model_reset();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) ring_model[node][address] = register_reset(node, address);
    end
  endfunction

  // the expectation is set when the header leaves, so it follows the order in which nodes see frames
  function automatic void ring_send_header();
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] mask;
    int node;
    int address;
    header = tx_header[0];
    data = tx_data[0];
    node = header[13:11];
    address = header[4:0];
    mask = node <= 4 ? register_mask(node, address) : 16'h0000;
    ring_sent[tx_id[0]] = ring_cycle;
    expect_header.push_back(node <= 4 ? header | 16'h8000 : header);
    expect_id.push_back(tx_id[0]);
    if (node > 4 || header[14]) begin
      expect_data.push_back(data);
      expect_capture.push_back(0);
      if (node <= 4 && mask != 0) ring_model[node][address] = data & mask;
    end else if (mask != 0) begin
      expect_data.push_back(ring_model[node][address]);
      expect_capture.push_back(0);
    end else if (register_unmapped(node, address)) begin
      expect_data.push_back(16'h0000);
      expect_capture.push_back(0);
    end else begin
      expect_data.push_back(16'h0000);
      expect_capture.push_back(1);
    end
  endfunction

  function automatic void ring_take(logic [15:0] word);
    if (expect_header.size() == 0) begin
      fail($sformatf("ring word %04h left ring_out with no frame outstanding", word));
      return;
    end
    if (!ring_data_next) begin
      if (word != expect_header[0]) fail($sformatf("ring header %04h left, %04h expected", word, expect_header[0]));
      ring_data_next = 1;
      return;
    end
    if (!expect_capture[0] && word != expect_data[0]) begin
      fail($sformatf("ring data %04h left after header %04h, %04h expected", word, expect_header[0], expect_data[0]));
    end
    ring_result[expect_id[0]] = word;
    ring_back[expect_id[0]] = 1;
    expect_header.delete(0);
    expect_data.delete(0);
    expect_capture.delete(0);
    expect_id.delete(0);
    ring_data_next = 0;
  endfunction

  function automatic void ring_drop_all();
    for (int i = 0; i < expect_id.size(); i++) ring_lost[expect_id[i]] = 1;
    expect_header.delete();
    expect_data.delete();
    expect_capture.delete();
    expect_id.delete();
    ring_data_next = 0;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
    if (ring_pin && !ring_rst_n) begin
      ring_fall_edge = ring_cycle;
      ring_low = 1;
      ring_model_reset();
      for (int i = 0; i < tx_id.size(); i++) ring_lost[tx_id[i]] = 1;
      tx_header.delete();
      tx_data.delete();
      tx_gap.delete();
      tx_id.delete();
      tx_phase = 0;
    end
    if (!ring_pin && ring_rst_n) begin
      ring_rise_edge = ring_cycle;
      ring_low = 0;
    end
    ring_pin = ring_rst_n;
    if (ring_low && ring_cycle == ring_fall_edge + 3) ring_drop_all();
    if (core_resetting()) core_out_ring = ring_cycle + 1;

    if (ring_cycle >= 4 && ring_out_valid) begin
      if (ring_blocked()) fail("ring_out_valid high while the ring is in reset");
      else if (ring_probe) probe_out.push_back(ring_out_data);
      else ring_take(ring_out_data);
    end

    nx_ring_valid = 0;
    nx_ring_data = 16'(random32());
    // probe of the release: a read header of QUANTUM0 in every cycle up to edge 12 after the rise, its
    // reserved field holding the ring cycle of the edge that samples it
    if (ring_probe && (ring_low || ring_cycle + 1 < ring_rise_edge + 12)) begin
      nx_ring_valid = 1;
      nx_ring_data = {2'b00, 3'(TOP_NODE), 6'(ring_cycle + 1), 5'(QUANTUM0)};
    end else if (!ring_low && ring_cycle + 1 >= ring_rise_edge + 5 && tx_header.size() > 0) begin
      if (tx_phase == 0) begin
        ring_send_header();
        nx_ring_valid = 1;
        nx_ring_data = tx_header[0];
        tx_gap_left = tx_gap[0];
        tx_phase = tx_gap_left > 0 ? 1 : 2;
      end else if (tx_phase == 1) begin
        tx_gap_left--;
        if (tx_gap_left == 0) tx_phase = 2;
      end else begin
        nx_ring_valid = 1;
        nx_ring_data = tx_data[0];
        tx_header.delete(0);
        tx_data.delete(0);
        tx_gap.delete(0);
        tx_id.delete(0);
        tx_phase = 0;
      end
    end
    ring_in_valid <= nx_ring_valid;
    ring_in_data <= nx_ring_data;
  end

  `include "txs_top_tasks.svh"

  // clocks, watchdog and the run
  initial begin
    int unsigned core_half_ps;
    string next_test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("trace_drr")) trace_drr = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    ring_period = 10.0;
    prng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    if (prng == 0) prng = 1;
    for (int i = 0; i < 8; i++) void'(random32());
    core_half_ps = int'(core_period * 500.0 + 0.5);
    core_period = 2.0 * real'(core_half_ps) / 1000.0;
    ring_phase = 1.0 + 8.0 * fraction();

    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    core_low = 1;
    ring_low = 1;
    core_fall_edge = 1;
    ring_fall_edge = 1;
    scan_en = 0;
    scan_in = '0;
    credit_return = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    dp_valid = '0;
    bulk_valid = 0;
    for (int n = 0; n < 4; n++) begin
      dp_budget[n] = -1;
      dp_data[n] = '0;
      dp_ctrl[n] = '0;
    end
    bulk_queue = 0;
    bulk_first = 0;
    bulk_last = 0;
    bulk_data = '0;
    bulk_mask = 8'hFF;
    bulk_valid_percent = 100;
    bulk_fixed_length = 9;
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9;
    tp_pool = 512;
    tp_first_edge = 1 << 30;
    ring_model_reset();
    crossing_steps = 19;
    crossing_window = 150;
    watchdog_us = 200.0;
    $display("txs_top_tb: test %s, seed %0d, core period %0.3f ns", test, seed, core_period);

    fork
      forever begin
        #(real'(core_half_ps) / 1000.0) core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1;
          #(ring_period / 2.0);
          ring_clk = 0;
          #(ring_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test, watchdog_us));
        finish_run();
      end
    join_none

    run_test(test);
    if ($value$plusargs("then=%s", next_test)) begin
      restart();
      run_test(next_test);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "bulk": test_bulk();
      "credits": test_credits();
      "full_rate": test_full_rate();
      "order": test_order();
      "ring": test_ring();
      "drr": test_drr();
      "drr_pause": test_drr_pause();
      "drr_turn": test_drr_turn();
      "pacing": test_pacing();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "power_up": test_power_up();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
