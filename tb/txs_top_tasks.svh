  // timing
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // reset pins change away from the edges of their own clock
  task automatic core_reset(int length);
    @(posedge core_clk);
    #(core_period * (0.15 + 0.6 * fraction()));
    core_rst_n = 0;
    #(core_period * length);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #(ring_period * (0.15 + 0.6 * fraction()));
    ring_rst_n = 0;
    #(ring_period * length);
    ring_rst_n = 1;
  endtask

  task automatic both_reset(int core_length, int ring_length);
    forever begin
      @(posedge core_clk);
      #(core_period * (0.15 + 0.6 * fraction()));
      if ($realtime - ring_edge_time > 0.5 && ring_edge_time + ring_period - $realtime > 0.5) break;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        #(core_period * core_length);
        core_rst_n = 1;
      end
      begin
        #(ring_period * ring_length);
        ring_rst_n = 1;
      end
    join
  endtask

  // both resets are low from time 0
  // the core leaves reset only after the ring logic has entered it, since otherwise the core may take the
  // ring's configuration of its power-up state once more (interface, reset timing)
  task automatic start_up(int core_length, int ring_length);
    fork
      begin
        repeat (5) @(posedge ring_clk);
        repeat (core_length) @(posedge core_clk);
        #(core_period * (0.15 + 0.6 * fraction()));
        core_rst_n = 1;
      end
      begin
        repeat (ring_length) @(posedge ring_clk);
        #(ring_period * (0.15 + 0.6 * fraction()));
        ring_rst_n = 1;
      end
    join
    wait_cycles(8);
  endtask

  // ring master
  task automatic ring_post(int node, bit write, int address, logic [15:0] data, int gap, output int id);
    logic [15:0] header;
    header = {1'b0, write, 3'(node), 6'(random32()), 5'(address)};
    id = ring_ids;
    ring_ids = (ring_ids + 1) % 65536;
    ring_back[id] = 0;
    ring_lost[id] = 0;
    ring_sent[id] = 0;
    tx_header.push_back(header);
    tx_data.push_back(data);
    tx_gap.push_back(gap);
    tx_id.push_back(id);
    ring_last_id = id;
  endtask

  task automatic ring_wait(int id);
    while (!ring_back[id] && !ring_lost[id]) @(posedge ring_clk);
  endtask

  task automatic ring_write(int node, int address, logic [15:0] data);
    int id;
    ring_post(node, 1, address, data, 0, id);
    ring_wait(id);
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] data);
    int id;
    ring_post(node, 0, address, 16'(random32()), 0, id);
    ring_wait(id);
    data = ring_result[id];
    if (ring_lost[id]) fail($sformatf("read of node %0d register %02h lost on the ring", node, address));
  endtask

  // the last frame is back and the core holds the configuration
  task automatic ring_settle();
    ring_wait(ring_last_id);
    wait_ring_cycles(20);
  endtask

  task automatic expect_register(int node, int address, int expected, string what);
    logic [15:0] value;
    ring_read(node, address, value);
    if (value != 16'(expected)) fail($sformatf("%s: node %0d register %02h reads %04h, %04h expected", what, node, address, value, 16'(expected)));
  endtask

  // configuration
  task automatic stream_setup(int n, int rate, int gain, int target, int limit, bit enable);
    int id;
    ring_post(n + 1, 1, RATE_HI, 16'(rate >> 16), 0, id);
    ring_post(n + 1, 1, RATE_LO, 16'(rate), 0, id);
    ring_post(n + 1, 1, GAIN, 16'(gain), 0, id);
    ring_post(n + 1, 1, FILL_TARGET, 16'(target), 0, id);
    ring_post(n + 1, 1, TOKEN_LIMIT, 16'(limit), 0, id);
    ring_post(n + 1, 1, CONTROL, 16'(enable), 0, id);
    stream_on[n] = enable;
  endtask

  // core cycles within which a frame posted now reaches the core
  function automatic int ring_span();
    return 10 * (4 * (tx_header.size() + 1) + 30);
  endfunction

  task automatic bulk_setup(logic [7:0] enable);
    int id;
    for (int q = 0; q < 8; q++) begin
      if (drr_quantum[q] != quantum_in_core[q]) turn_disarm("quanta rewritten");
      quantum_in_core[q] = drr_quantum[q];
      ring_post(TOP_NODE, 1, QUANTUM0 + q, 16'(drr_quantum[q]), 0, id);
    end
    turn_enable(enable, ring_span());
    ring_post(TOP_NODE, 1, QUEUE_ENABLE, 16'(enable), 0, id);
  endtask

  task automatic queue_enable(logic [7:0] enable);
    turn_enable(enable, ring_span());
    ring_write(TOP_NODE, QUEUE_ENABLE, 16'(enable));
  endtask

  // from every queue disabled in the core, with every deficit 0
  task automatic queue_enable_armed(logic [7:0] enable);
    drr_arm(enable, ring_span());
    ring_write(TOP_NODE, QUEUE_ENABLE, 16'(enable));
  endtask

  // written while no credit is left, so nothing is granted while the core takes it
  task automatic queue_enable_quiet(logic [7:0] enable);
    ring_write(TOP_NODE, QUEUE_ENABLE, 16'(enable));
    wait_ring_cycles(20);
    turn_enable_quiet(enable);
  endtask

  task automatic rewrite_configuration(logic [7:0] enable);
    bulk_setup(enable);
    for (int n = 0; n < 4; n++) stream_setup(n, stream_rate[n], stream_gain[n], 128, 2, stream_on[n]);
    ring_settle();
  endtask

  task automatic set_stream(int n, int rate, int gain, bit enable);
    stream_rate[n] = rate;
    stream_gain[n] = gain;
    stream_setup(n, rate, gain, 128, 2, enable);
  endtask

  // sources
  task automatic dp_source(int n, int valid_percent, int stuff_percent, int budget);
    dp_valid_percent[n] = valid_percent;
    dp_stuff_percent[n] = stuff_percent;
    dp_budget[n] = budget;
  endtask

  task automatic script_wait(int limit);
    for (int i = 0; i < limit && script_queue.size() > 0; i++) wait_cycles(1);
    if (script_queue.size() > 0) fail($sformatf("bulk script stalled with %0d beats left", script_queue.size()));
  endtask

  // credits returned by hand while tp_manual is set
  task automatic release_credits(int count);
    tp_release += count;
    for (int i = 0; i < 400 && tp_release > 0; i++) wait_cycles(1);
    wait_cycles(40);
  endtask

  // measurement
  task automatic window_run(int cycles);
    window_cycles = 0;
    window_egress = 0;
    window_bulk_in = 0;
    for (int n = 0; n < 4; n++) window_dp_in[n] = 0;
    window = 1;
    wait_cycles(cycles);
    window = 0;
  endtask

  function automatic real window_rate(longint count);
    return window_cycles == 0 ? 0.0 : real'(count) / real'(window_cycles);
  endfunction

  function automatic logic [7:0] queues_since(int mark);
    logic [7:0] seen;
    seen = 0;
    for (int i = mark; i < order_source.size(); i++) begin
      if (order_source[i] >= 4) seen[order_source[i] - 4] = 1;
    end
    return seen;
  endfunction

  function automatic int bulk_packets();
    int total;
    total = 0;
    for (int q = 0; q < 8; q++) total += queue_packets[q];
    return total;
  endfunction

  function automatic bit queues_empty(logic [7:0] which);
    for (int q = 0; q < 8; q++) begin
      if (which[q] && (bulk_expect_length[q].size() > 0 || source_length[q] > 0 || open_packet[q])) return 0;
    end
    return !(egress_in_packet && egress_source >= 4);
  endfunction

  // drain and end checks
  function automatic bit drained();
    for (int q = 0; q < 8; q++) begin
      if (bulk_expect_length[q].size() > 0 || source_length[q] > 0) return 0;
    end
    for (int n = 0; n < 4; n++) begin
      if (stream_on[n] && kept[n].size() >= 256) return 0;
    end
    if (script_queue.size() > 0 || egress_in_packet) return 0;
    return tp_hold || tp_manual || (tp_complete == 0 && tp_open == 0 && tp_due.size() == 0 && tp_pool_left == 0);
  endfunction

  task automatic drain(int limit);
    int waited;
    for (int n = 0; n < 4; n++) dp_valid_percent[n] = 0;
    if (bulk_mode != OFF && bulk_mode != SCRIPT) bulk_mode = FINISH;
    waited = 0;
    while (!drained() && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!drained()) begin
      string left;
      left = "";
      for (int q = 0; q < 8; q++) left = {left, $sformatf(" q%0d:%0d", q, bulk_expect_length[q].size())};
      for (int n = 0; n < 4; n++) left = {left, $sformatf(" s%0d:%0d", n, kept[n].size())};
      fail($sformatf("traffic did not drain in %0d cycles (packets and bytes left%s, transport %0d/%0d/%0d/%0d)", limit, left,
                     tp_complete, tp_open, tp_due.size(), tp_pool_left));
    end
    bulk_mode = OFF;
    wait_cycles(16);
  endtask

  function automatic logic [7:0] expected_status();
    logic [7:0] status;
    for (int q = 0; q < 8; q++) status[q] = bulk_expect_length[q].size() > 0;
    return status;
  endfunction

  task automatic end_checks();
    int id;
    wait_ring_cycles(24);

    // addresses outside the tables read 0 whatever the registers hold
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        if (register_unmapped(node, address)) ring_post(node, 0, address, 16'(random32()), 0, id);
      end
    end
    ring_wait(id);
    if (!tp_hold && !tp_manual) expect_register(TOP_NODE, CREDITS, tp_pool, "credit counter once every beat has been returned");
    expect_register(TOP_NODE, QUEUE_STATUS, expected_status(), "queue status");
    expect_register(TOP_NODE, BULK_DISCARDED, bulk_discarded > 65535 ? 65535 : bulk_discarded, "discarded bulk beats");
    for (int n = 0; n < 4; n++) begin
      expect_register(n + 1, DROPPED, dropped[n] > 65535 ? 65535 : dropped[n], $sformatf("dropped stuffing symbols of stream %0d", n));
    end
    for (int n = 0; n < 4; n++) begin
      logic [15:0] value;
      longint low_last;
      int low_cycles;
      low_last = dp_low_last[n];
      low_cycles = dp_low_cycles[n];
      ring_read(n + 1, READY_LOW, value);
      if (dp_ready[n] && dp_low_last[n] == low_last && cycle - low_last > 400 && value != 16'(low_cycles > 65535 ? 65535 : low_cycles)) begin
        fail($sformatf("stream %0d READY_LOW reads %0d, dp%0d_ready was low in %0d cycles since the core reset", n, value, n, low_cycles));
      end
    end
  endtask

  // status registers of one node at rest, read and held against the bench's counts
  task automatic status_settle(int node, output logic [15:0] settled [32]);
    int addresses [$];
    logic [15:0] value;
    for (int address = 0; address < 32; address++) settled[address] = 16'h0000;
    if (node == TOP_NODE) addresses = '{CREDITS, QUEUE_STATUS, BULK_DISCARDED};
    else addresses = '{FILL, TOKENS, DROPPED, READY_LOW};
    foreach (addresses[i]) begin
      ring_read(node, addresses[i], value);
      settled[addresses[i]] = value;
    end
    if (node == TOP_NODE) begin
      if (settled[CREDITS] != 16'(tp_pool)) fail($sformatf("CREDITS reads %0d at rest, the pool is %0d", settled[CREDITS], tp_pool));
      if (settled[QUEUE_STATUS] != 16'(expected_status())) fail($sformatf("QUEUE_STATUS reads %02h at rest, %02h expected", settled[QUEUE_STATUS], expected_status()));
      if (settled[BULK_DISCARDED] != 16'(bulk_discarded > 65535 ? 65535 : bulk_discarded)) fail($sformatf("BULK_DISCARDED reads %0d at rest, %0d expected", settled[BULK_DISCARDED], bulk_discarded));
    end else begin
      if (settled[FILL] > 256) fail($sformatf("stream %0d FILL reads %0d at rest, beyond the FIFO", node - 1, settled[FILL]));
      if (settled[TOKENS] != 16'd2) fail($sformatf("stream %0d TOKENS reads %0d at rest, its limit of 2 expected", node - 1, settled[TOKENS]));
      if (settled[DROPPED] != 16'(dropped[node - 1] > 65535 ? 65535 : dropped[node - 1])) fail($sformatf("stream %0d DROPPED reads %0d at rest, %0d expected", node - 1, settled[DROPPED], dropped[node - 1]));
      if (settled[READY_LOW] != 16'(dp_low_cycles[node - 1])) fail($sformatf("stream %0d READY_LOW reads %0d at rest, %0d expected", node - 1, settled[READY_LOW], dp_low_cycles[node - 1]));
    end
  endtask

  // reads sent back to back from the first frame after a ring reset: the reset value while the core logic is in reset,
  // the reset value or the settled one for 16 ring cycles after both are out of reset, then the settled value only
  task automatic status_watch(int node, bit cleared, logic [15:0] settled [32], string what);
    int addresses [$];
    int ids [$];
    int id;
    int counts [3];
    longint ready;
    if (node == TOP_NODE) addresses = '{CREDITS, QUEUE_STATUS, CREDITS, BULK_DISCARDED};
    else addresses = '{TOKENS, DROPPED, TOKENS, FILL, TOKENS, READY_LOW};
    while (!ring_low) @(posedge ring_clk);
    for (int i = 0; i < 24; i++) begin
      ring_post(node, 0, addresses[i % addresses.size()], 16'(random32()), 0, id);
      ids.push_back(id);
    end
    ring_wait(id);

    // a cleared core at rest: every status 0 but READY_LOW, with no credit returned
    if (cleared) begin
      for (int address = 0; address < 32; address++) settled[address] = 16'h0000;
      if (node != TOP_NODE) settled[READY_LOW] = 16'(dp_low_cycles[node - 1]);
    end
    if (core_resetting()) fail($sformatf("%s: the core logic was still in reset after the status reads", what));
    ready = core_out_ring > ring_rise_edge + 5 ? core_out_ring : ring_rise_edge + 5;
    counts = '{default: 0};
    foreach (ids[i]) begin
      longint sent;
      logic [15:0] value;
      int address;
      int phase;
      sent = ring_sent[ids[i]];
      value = ring_result[ids[i]];
      address = addresses[i % addresses.size()];
      if (ring_lost[ids[i]]) begin
        fail($sformatf("%s: status read %0d lost on the ring", what, i));
        continue;
      end
      phase = sent + 1 < core_out_ring ? 0 : sent >= ready + 16 ? 2 : 1;
      counts[phase]++;
      if (phase == 0 && value != 16'h0000 || phase == 1 && value != 16'h0000 && value != settled[address] || phase == 2 && value != settled[address]) begin
        fail($sformatf("%s: node %0d register %02h reads %04h %0d ring cycles after the ring logic left reset (core logic %0d), %s%04h expected",
                       what, node, address, value, sent - ring_rise_edge - 4, core_out_ring - ring_rise_edge - 4,
                       phase == 0 ? "" : phase == 1 ? "0000 or " : "", phase == 0 ? 16'h0000 : settled[address]));
      end
    end
    if (counts[2] < 4 || cleared && counts[0] == 0) fail($sformatf("%s: status reads %0d before the core logic left reset, %0d within 16 ring cycles, %0d after", what, counts[0], counts[1], counts[2]));
  endtask

  task automatic finish_run();
    $display("summary: stream packets %0d %0d %0d %0d, bulk packets %0d %0d %0d %0d %0d %0d %0d %0d, egress beats %0d, cut packets %0d, DRR order checked on %0d (%0d armings), earliest bulk latency %0d, %0d core cycles",
             stream_packets[0], stream_packets[1], stream_packets[2], stream_packets[3], queue_packets[0], queue_packets[1],
             queue_packets[2], queue_packets[3], queue_packets[4], queue_packets[5], queue_packets[6], queue_packets[7],
             egress_beats, egress_cut, drr_checked_total + drr_checked, drr_arms, bulk_latency_min, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("txs_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // a second test in the same run starts from both resets held, as at power-up, with the bench's settings as at
  // time 0
  task automatic restart();
    drain(8000);
    @(posedge core_clk);
    #(core_period * (0.15 + 0.6 * fraction()));
    core_rst_n = 0;
    ring_rst_n = 0;
    while (!core_low || !ring_low) @(posedge core_clk);
    tp_hold = 0;
    tp_manual = 0;
    tp_noise = 0;
    tp_store = 0;
    tp_drain = 100;
    tp_return = 100;
    tp_delay = 1;
    tp_pool_delay = 0;
    tp_pool_next = 0;
    for (int n = 0; n < 4; n++) begin
      dp_source(n, 0, 0, -1);
      dp_burst_period[n] = 0;
      dp_burst_length[n] = 0;
      dp_watch[n] = 0;
      stream_on[n] = 0;
      stream_rate[n] = 0;
      stream_gain[n] = 0;
    end
    bulk_mode = OFF;
    bulk_mask = 8'hFF;
    bulk_valid_percent = 100;
    bulk_fixed_length = 9;
    for (int q = 0; q < 8; q++) begin
      drr_quantum[q] = 9;
      quantum_in_core[q] = 9;
    end
    forbidden_queues = 0;
    streams_forbidden = 0;
    first_access_queue = -1;
    turn_auto = 0;
    wait_ring_cycles(6);
  endtask

  // sustained workload: every source backlogged, credits never short
  task automatic test_workload();
    real figure;
    tp_pool = 512;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = 6 + below(7);
    bulk_setup(8'h00);
    for (int n = 0; n < 4; n++) set_stream(n, 322638, 1024, 1);
    ring_settle();
    dp_source(0, 100, 20, -1);
    dp_source(1, 100, 0, -1);
    dp_source(2, 100, 35, -1);
    dp_source(3, 100, 10, -1);
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(700);

    // every queue holds packets before the scheduler may serve any
    queue_enable_armed(8'hFF);
    turn_auto = 1;
    wait_cycles(1200);
    window_run(4000);
    figure = window_rate(window_egress);
    $display("workload window: %0d egress beats in %0d cycles, bulk %0d beats in", window_egress, window_cycles, window_bulk_in);
    $display("FIGURE egress_beats_per_cycle %0.4f", figure);

    drain(6000);
    end_checks();
    for (int n = 0; n < 4; n++) begin
      if (stream_packets[n] * 8 < 3 * 256) fail($sformatf("stream %0d moved %0d words, fewer than three line FIFO wraps", n, stream_packets[n] * 8));
    end
    for (int q = 0; q < 8; q++) begin
      if (queue_beats[q] < 2 * 64) fail($sformatf("bulk queue %0d moved %0d beats, fewer than two wraps", q, queue_beats[q]));
    end
    if (drr_mismatches == 0 && drr_checked < 100) fail($sformatf("DRR order checked on only %0d packets", drr_checked));
  endtask

  // bulk only: queues disabled from power-up, latency, one-beat packets over every queue, malformed packets, DRR by quantum
  task automatic test_bulk();
    longint share_base [8];
    real rate_in;
    real rate_out;
    int accepted;
    int id;
    int mark;
    tp_pool = 512;
    start_up(10 + below(8), 8 + below(4));

    // every queue disabled from power-up, also after its quanta alone are written
    forbidden_queues = 8'hFF;
    for (int q = 0; q < 8; q++) script_packet(q, 1 + q);
    script_wait(200);
    wait_cycles(300);
    wait_ring_cycles(20);
    expect_register(TOP_NODE, QUEUE_STATUS, 8'hFF, "queue status with a packet in every queue since power-up");
    for (int q = 0; q < 8; q++) ring_post(TOP_NODE, 1, QUANTUM0 + q, 16'(drr_quantum[q]), 0, id);
    ring_settle();
    wait_cycles(200);
    forbidden_queues = 0;
    mark = order_source.size();
    queue_enable_armed(8'hFF);
    turn_auto = 1;
    wait_cycles(200);
    if (order_source.size() != mark + 8) begin
      fail($sformatf("%0d of the 8 bulk packets held since power-up left once the queues were enabled", order_source.size() - mark));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (order_source[mark + i] != 4 + i) fail($sformatf("bulk packet %0d after the enable came from source %0d, queue %0d expected (turn from queue 0)", i, order_source[mark + i], i));
      end
    end

    // uncontended latency from the last beat to the egress pins
    script_packet(2, 3);
    wait_cycles(40);
    if (bulk_latency != 10) fail($sformatf("a 3-beat bulk packet left %0d cycles after its last beat, e + 10 expected", bulk_latency));
    script_packet(7, 1);
    wait_cycles(40);
    if (bulk_latency != 10) fail($sformatf("a 1-beat bulk packet left %0d cycles after its last beat, e + 10 expected", bulk_latency));
    $display("FIGURE bulk_last_beat_to_egress_cycles %0d", bulk_latency);

    // one-beat packets to queues 0 to 7 in turn at one per cycle
    bulk_mode = ROUND_ROBIN;
    bulk_mask = 8'hFF;
    wait_cycles(300);
    window_run(1500);
    rate_in = window_rate(window_bulk_in);
    rate_out = window_rate(window_egress);
    $display("FIGURE bulk_one_beat_ingress_beats_per_cycle %0.4f", rate_in);
    $display("FIGURE bulk_one_beat_egress_beats_per_cycle %0.4f", rate_out);
    if (rate_in < 0.99) fail($sformatf("one-beat packets over all queues taken at %0.4f beats per cycle", rate_in));
    if (rate_out < 0.99) fail($sformatf("one-beat bulk packets sent at %0.4f beats per cycle", rate_out));

    // nine-beat packets
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
    wait_cycles(300);
    window_run(1500);
    rate_out = window_rate(window_egress);
    $display("FIGURE bulk_nine_beat_egress_beats_per_cycle %0.4f", rate_out);
    if (rate_out < 0.99) fail($sformatf("nine-beat bulk packets sent at %0.4f beats per cycle", rate_out));
    drain(3000);
    for (int q = 0; q < 8; q++) begin
      if (queue_beats[q] < 3 * 64) fail($sformatf("bulk queue %0d moved %0d beats, fewer than three wraps", q, queue_beats[q]));
    end
    if (drr_mismatches == 0 && drr_checked < 300) fail($sformatf("DRR order checked on only %0d packets of the one-beat and nine-beat traffic", drr_checked));
    drr_count_reset();

    // one queue at a time filled to its limit with one-beat packets, then served alone with quanta below most lengths
    for (int q = 0; q < 8; q++) drr_quantum[q] = 1 + below(4);
    bulk_setup(8'h00);
    ring_settle();
    for (int q = 0; q < 8; q++) begin
      int deepest;
      if (q > 0) queue_enable(8'h00);
      bulk_mode = FIXED_LENGTH;
      bulk_fixed_length = 1;
      bulk_mask = 8'(1 << q);
      wait_cycles(150);
      deepest = bulk_expect_length[q].size();
      queue_enable_armed(8'(1 << q));
      wait_cycles(150);
      bulk_valid_percent = 92;
      wait_cycles(300);
      bulk_mode = RANDOM_LENGTH;
      wait_cycles(300);
      bulk_mode = FINISH;
      for (int i = 0; i < 200 && !queues_empty(8'hFF); i++) wait_cycles(4);
      bulk_valid_percent = 100;
      if (deepest < 12) fail($sformatf("queue %0d held only %0d one-beat packets before it was enabled", q, deepest));
    end
    $display("deep queues: DRR order checked on %0d packets", drr_checked);
    if (drr_mismatches == 0 && drr_checked < 1200) fail($sformatf("DRR order checked on only %0d packets of the deep queues", drr_checked));
    drr_count_reset();
    bulk_mask = 8'hFF;
    queue_enable(8'hFF);

    // malformed packets from the case table of the bulk ingress
    bulk_mode = SCRIPT;
    script_beat(2, 0, 0);
    script_beat(3, 1, 0);
    script_beat(3, 0, 0);
    script_beat(3, 1, 0);
    script_beat(3, 0, 0);
    script_beat(3, 0, 1);
    script_beat(4, 1, 0);
    for (int i = 0; i < 9; i++) script_beat(4, 0, 0);
    script_beat(4, 0, 1);
    script_packet(5, 9);
    script_beat(6, 1, 1);
    script_beat(6, 0, 1);
    script_wait(400);
    drain(2000);
    if (bulk_discarded != 6) fail($sformatf("bench model counts %0d discarded beats, 6 planned", bulk_discarded));
    end_checks();

    // stray beats over every queue up to just below saturation, then a first beat that discards a whole open packet
    for (int i = bulk_discarded; i < 65530; i++) script_beat(i % 8, 0, below(2));
    script_wait(70000);
    wait_cycles(10);
    wait_ring_cycles(20);
    expect_register(TOP_NODE, BULK_DISCARDED, 65530, "discarded bulk beats just below saturation");
    script_beat(5, 1, 0);
    for (int i = 0; i < 7; i++) script_beat(5, 0, 0);
    script_beat(5, 1, 1);
    script_wait(100);
    wait_cycles(10);
    wait_ring_cycles(20);
    if (bulk_discarded != 65538) fail($sformatf("bench model counts %0d discarded beats, 65538 planned", bulk_discarded));
    expect_register(TOP_NODE, BULK_DISCARDED, 16'hFFFF, "discarded bulk beats past saturation");
    drain(2000);
    end_checks();

    // deficit round robin with random quanta, one of them 0, and a disabled queue
    for (int q = 0; q < 8; q++) drr_quantum[q] = below(21);
    drr_quantum[3] = 0;
    bulk_setup(8'h00);
    ring_settle();
    bulk_mode = RANDOM_LENGTH;
    bulk_mask = 8'hFF;
    wait_cycles(900);
    accepted = bulk_expect_length[6].size();
    $display("disabled queue 6 took %0d packets, %0d beats", accepted, held_beats[6] + open_beats[6].size());
    if (accepted > 16 || held_beats[6] + open_beats[6].size() > 64) fail("queue 6 took more than 16 packets or 64 beats");
    expect_register(TOP_NODE, QUEUE_STATUS, expected_status(), "queue status with every queue disabled");
    bulk_mask = 8'hBF;
    forbidden_queues = 8'h40;
    queue_enable_armed(8'hBF);
    for (int q = 0; q < 8; q++) share_base[q] = queue_beats[q];
    wait_cycles(2500);
    for (int q = 0; q < 8; q++) begin
      $display("DRR share: queue %0d quantum %0d sent %0d beats", q, drr_quantum[q], queue_beats[q] - share_base[q]);
    end
    if (drr_mismatches == 0 && drr_checked < 150) fail($sformatf("DRR order checked on only %0d packets", drr_checked));
    forbidden_queues = 0;
    bulk_mask = 8'hFF;
    queue_enable(8'hFF);
    drain(4000);
    end_checks();
  endtask

  // credit pools from the least that makes progress to the least for one beat per cycle
  task automatic test_credits();
    int sent;
    real figure;
    tp_pool = 9;
    tp_drain = 35;
    tp_return = 80;
    tp_store = 1;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = 1 + below(12);
    bulk_setup(8'h00);
    set_stream(0, 262144, 512, 1);
    set_stream(1, 209715, 0, 1);
    ring_settle();
    dp_source(0, 100, 10, -1);
    dp_source(1, 70, 30, -1);
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(500);
    queue_enable_armed(8'hFF);
    turn_auto = 1;
    wait_cycles(3000);
    drain(8000);
    end_checks();
    if (drr_mismatches == 0 && drr_checked < 40) fail($sformatf("DRR order checked on only %0d packets with a pool of 9", drr_checked));
    drr_count_reset();

    // a pool of 16 after a core reset
    tp_pool_next = 16;
    tp_drain = 50;
    tp_return = 60;
    core_reset(8 + below(8));
    wait_ring_cycles(25);
    dp_source(0, 100, 10, -1);
    dp_source(1, 70, 30, -1);
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(2500);

    // a return in every cycle, so that returns meet grants
    tp_drain = 100;
    tp_return = 100;
    window_run(1500);
    $display("FIGURE pool16_egress_beats_per_cycle %0.4f", window_rate(window_egress));
    drain(8000);
    end_checks();
    drr_count_reset();

    // a pool of one credit: two one-beat grants never spend it twice
    set_stream(0, 262144, 512, 0);
    set_stream(1, 209715, 0, 0);
    ring_settle();
    drain(4000);
    tp_pool_next = 1;
    tp_drain = 45;
    tp_return = 70;
    tp_store = 0;
    core_reset(8 + below(8));
    wait_ring_cycles(25);
    sent = bulk_packets();
    bulk_mode = ROUND_ROBIN;
    bulk_mask = 8'hFF;
    wait_cycles(2500);
    sent = bulk_packets() - sent;
    $display("pool of one credit: %0d one-beat packets sent", sent);
    if (sent < 100) fail($sformatf("only %0d one-beat packets sent on a pool of one credit", sent));
    bulk_mode = OFF;
    drain(4000);
    end_checks();

    // a pool of 18 plus the return delay carries one beat per cycle, with no quantum below a packet's length
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9 + below(12);
    bulk_setup(8'hFF);
    ring_settle();
    tp_delay = 3;
    tp_pool_next = 18 + tp_delay;
    tp_drain = 100;
    tp_return = 100;
    tp_hold = 1;
    core_reset(8 + below(8));
    wait_ring_cycles(25);
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
    wait_cycles(400);
    tp_hold = 0;
    wait_cycles(200);
    window_run(2000);
    figure = window_rate(window_egress);
    $display("credit loop: pool %0d, return delay %0d", tp_pool, tp_delay);
    $display("FIGURE credit_loop_egress_beats_per_cycle %0.4f", figure);
    if (figure < 0.99) fail($sformatf("nine-beat bulk packets sent at %0.4f beats per cycle on a pool of %0d with a return delay of %0d", figure, tp_pool, tp_delay));
    drain(4000);
    end_checks();
  endtask

  // a full-rate stream beside a bursty 40% stream and a backlogged bulk queue, on the least pool for one beat per cycle
  task automatic test_full_rate();
    real figure;
    logic [15:0] fill;
    int first_max;
    int second_max;
    int samples;
    tp_delay = 2;
    tp_pool = 18 + tp_delay;
    start_up(10 + below(8), 8 + below(4));
    bulk_setup(8'hFF);
    stream_rate[0] = FULL_RATE;
    stream_setup(0, FULL_RATE, 4096, 64, 2, 1);
    set_stream(1, 429916, 0, 1);
    ring_settle();
    dp_source(0, 100, 0, -1);

    // stream 1 paced at 41% of full rate, its source delivering bursts of 400 beats in every 1000 cycles
    dp_source(1, 100, 0, -1);
    dp_burst_period[1] = 1000;
    dp_burst_length[1] = 400;
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
    bulk_mask = 8'h01;
    wait_cycles(1500);

    dp_watch[0] = 1;
    first_max = 0;
    second_max = 0;
    samples = 0;
    fork
      window_run(20000);
      while (window || samples == 0) begin
        ring_read(1, FILL, fill);
        if (window_cycles < 10000) first_max = fill > first_max ? fill : first_max;
        else second_max = fill > second_max ? fill : second_max;
        samples++;
        wait_ring_cycles(10);
      end
    join
    dp_watch[0] = 0;
    figure = window_rate(window_dp_in[0]);
    $display("FIGURE stream0_ingress_beats_per_cycle %0.4f", figure);
    $display("FIGURE full_rate_egress_beats_per_cycle %0.4f", window_rate(window_egress));
    $display("stream 0 line FIFO fill: at most %0d words in the first half, %0d in the second (%0d samples); stream 1 took %0d beats",
             first_max, second_max, samples, window_dp_in[1]);
    if (figure < 0.99) fail($sformatf("full-rate stream 0 took %0.4f beats per cycle", figure));
    if (second_max > first_max + 4) fail("stream 0 line FIFO fill keeps rising, read cycles are being lost");
    if (window_dp_in[1] < 7000) fail($sformatf("bursty stream 1 took only %0d beats in 20000 cycles", window_dp_in[1]));
    if (stream_packets[1] == 0 || queue_packets[0] == 0) fail("the bursty stream or the bulk queue sent nothing");
    dp_burst_period[1] = 0;
    drain(6000);
    end_checks();
  endtask

  // first grants after the credits come: the chosen packet, then urgent streams, then round robin
  task automatic order_round(int rate, output int mark);
    tp_hold = 1;
    stream_rate[3] = rate;
    stream_setup(3, rate, 0, 128, 2, 1);
    ring_settle();
    core_reset(10);
    wait_ring_cycles(25);
    for (int n = 0; n < 3; n++) begin
      dp_source(n, 100, 0, 32);
      wait_cycles(90);
    end
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(300);
    dp_source(3, 100, 0, -1);
    wait_cycles(150);
    mark = order_source.size();
    tp_hold = 0;
    for (int waited = 0; waited < 4000 && order_source.size() < mark + 8; waited++) wait_cycles(1);
    if (order_source.size() < mark + 8) fail($sformatf("only %0d packets left after the credits came", order_source.size() - mark));
    dp_valid_percent[3] = 0;
  endtask

  // scheduling order: streams round robin, urgent streams first, streams before bulk; line FIFO wraps
  task automatic test_order();
    int mark;
    int base [4];
    longint queue_base [8];
    int waited;
    tp_pool = 512;
    tp_hold = 1;
    start_up(10 + below(8), 8 + below(4));
    bulk_setup(8'h00);
    for (int n = 0; n < 4; n++) set_stream(n, FULL_RATE, 0, 1);
    ring_settle();

    // two payloads per stream while no credit has been returned
    for (int n = 0; n < 4; n++) begin
      dp_source(n, 100, 0, 32);
      wait_cycles(90);
    end
    wait_cycles(150);
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(400);
    queue_enable_armed(8'hFF);
    turn_auto = 1;
    wait_ring_cycles(20);
    mark = order_source.size();
    if (mark != 0) fail("packets left before any credit was returned");
    tp_hold = 0;
    for (waited = 0; waited < 3000 && order_source.size() < mark + 12; waited++) wait_cycles(1);
    if (order_source.size() < mark + 12) begin
      fail($sformatf("only %0d packets left after the credits came", order_source.size() - mark));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (order_source[mark + i] != i % 4) fail($sformatf("grant %0d went to source %0d, stream %0d expected (round robin from stream 0)", i, order_source[mark + i], i % 4));
      end
      for (int i = 8; i < 12; i++) begin
        if (order_source[mark + i] < 4) fail($sformatf("grant %0d went to stream %0d, which had no request left", i, order_source[mark + i]));
      end
    end
    drain(4000);
    drr_count_reset();

    // a stream paced at 983,040 is urgent: it overtakes waiting requests, but not the packet already chosen
    order_round(983040, mark);
    if (order_source.size() >= mark + 8) begin
      int left [3];
      bit bulk_seen;
      if (order_source[mark] != 0) fail($sformatf("first grant went to source %0d, stream 0 was chosen first", order_source[mark]));
      if (order_source[mark + 1] != 3 || order_source[mark + 2] != 3) begin
        fail($sformatf("grants 1 and 2 went to sources %0d and %0d, urgent stream 3 expected", order_source[mark + 1], order_source[mark + 2]));
      end
      left = '{2, 2, 2};
      bulk_seen = 0;
      for (int i = mark; i < order_source.size() && left[0] + left[1] + left[2] > 0; i++) begin
        if (order_source[i] < 3) left[order_source[i]]--;
        if (order_source[i] >= 4 && !bulk_seen) begin
          fail("a bulk packet left while streams held requests");
          bulk_seen = 1;
        end
      end
    end
    drain(6000);

    // one below 983,040 a stream delivering at full rate is never urgent, so plain round robin follows
    order_round(983039, mark);
    if (order_source.size() >= mark + 8) begin
      for (int i = 0; i < 8; i++) begin
        if (order_source[mark + i] != i % 4) fail($sformatf("grant %0d went to source %0d, stream %0d expected (stream 3 at 983,039 is not urgent)", i, order_source[mark + i], i % 4));
      end
    end
    drain(6000);

    // line FIFO and bulk queue wraps with every source busy
    tp_drain = 95;
    tp_return = 95;
    for (int n = 0; n < 4; n++) begin
      set_stream(n, 299593, 256, 1);
      base[n] = stream_packets[n];
    end
    for (int q = 0; q < 8; q++) queue_base[q] = queue_beats[q];
    ring_settle();
    for (int n = 0; n < 4; n++) dp_source(n, 100, 25, -1);
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(6500);
    for (int n = 0; n < 4; n++) begin
      if ((stream_packets[n] - base[n]) * 8 < 3 * 256) fail($sformatf("stream %0d moved %0d words, fewer than three line FIFO wraps", n, (stream_packets[n] - base[n]) * 8));
    end
    for (int q = 0; q < 8; q++) begin
      if (queue_beats[q] - queue_base[q] < 3 * 64) fail($sformatf("bulk queue %0d moved %0d beats, fewer than three wraps", q, queue_beats[q] - queue_base[q]));
    end
    drain(6000);
    end_checks();
  endtask

  // every register, frames to every node and to none
  task automatic test_ring();
    logic [15:0] value;
    int id;
    int ready_low;
    tp_pool = 512;
    tp_hold = 1;
    start_up(10 + below(8), 8 + below(4));
    wait_cycles(40);

    // reset values, and 0 from every address outside a node's table
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        if (register_mask(node, address) != 0 || register_unmapped(node, address)) ring_post(node, 0, address, 16'(random32()), below(2), id);
      end
    end
    ring_wait(id);
    expect_register(TOP_NODE, CREDITS, 0, "credits before any return");
    expect_register(TOP_NODE, QUEUE_STATUS, 0, "queue status after reset");
    expect_register(TOP_NODE, BULK_DISCARDED, 0, "discarded beats after reset");
    for (int n = 0; n < 4; n++) begin
      expect_register(n + 1, FILL, 0, "fill after reset");
      expect_register(n + 1, TOKENS, 0, "tokens after reset");
      expect_register(n + 1, DROPPED, 0, "dropped symbols after reset");
      ring_read(n + 1, READY_LOW, value);
      if (value != 0) fail($sformatf("stream %0d READY_LOW reads %0d with dp ready high since reset", n, value));
    end

    // random writes and reads back to back, with and without gaps
    for (int round = 0; round < 3; round++) begin
      for (int node = 0; node < 5; node++) begin
        for (int address = 0; address < 16; address++) begin
          // streams stay disabled, so that no token is taken before the status checks below
          if (register_mask(node, address) != 0) ring_post(node, 1, address, node > 0 && address == CONTROL ? 16'(random32() & 32'hFFFE) : 16'(random32()),
                                                           round == 1 ? below(3) : 0, id);
        end
      end
      for (int node = 0; node < 5; node++) begin
        for (int address = 0; address < 16; address++) begin
          if (register_mask(node, address) != 0) ring_post(node, 0, address, 16'(random32()), round == 2 ? below(3) : 0, id);
        end
      end
      ring_wait(id);
    end

    // writes outside a node's table change nothing
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        if (register_unmapped(node, address)) ring_post(node, 1, address, 16'(random32()), 0, id);
      end
    end
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        if (register_mask(node, address) != 0 || register_unmapped(node, address)) ring_post(node, 0, address, 16'(random32()), 0, id);
      end
    end
    ring_wait(id);

    // a quantum of 0 reads back as 0, bits outside a field as 0
    for (int q = 0; q < 8; q++) ring_post(TOP_NODE, 1, QUANTUM0 + q, q == 5 ? 16'h0000 : 16'h0F00 | 16'(q * 37), 0, id);
    for (int q = 0; q < 8; q++) ring_post(TOP_NODE, 0, QUANTUM0 + q, 16'(random32()), 0, id);
    ring_wait(id);

    for (int n = 0; n < 4; n++) stream_setup(n, 0, 0, 128, 2, 0);
    bulk_setup(8'hFF);
    ring_settle();

    // read-only registers ignore writes
    ring_post(TOP_NODE, 1, CREDITS, 16'h0ABC, 0, id);
    ring_post(TOP_NODE, 1, QUEUE_STATUS, 16'h00FF, 0, id);
    ring_post(TOP_NODE, 1, BULK_DISCARDED, 16'h1234, 0, id);
    for (int n = 0; n < 4; n++) begin
      ring_post(n + 1, 1, FILL, 16'h0100, 0, id);
      ring_post(n + 1, 1, TOKENS, 16'h0007, 1, id);
      ring_post(n + 1, 1, DROPPED, 16'h5555, 0, id);
      ring_post(n + 1, 1, READY_LOW, 16'h2222, 0, id);
    end
    ring_wait(id);
    expect_register(TOP_NODE, CREDITS, 0, "credits after a write");
    expect_register(TOP_NODE, QUEUE_STATUS, 0, "queue status after a write");
    expect_register(TOP_NODE, BULK_DISCARDED, 0, "discarded beats after a write");
    for (int n = 0; n < 4; n++) begin
      expect_register(n + 1, FILL, 0, "fill after a write");
      expect_register(n + 1, TOKENS, 0, "tokens after a write");
      expect_register(n + 1, DROPPED, 0, "dropped symbols after a write");
      expect_register(n + 1, READY_LOW, 0, "cycles with ready low after a write");
    end

    // frames for no node pass with done clear and data unchanged
    for (int i = 0; i < 24; i++) ring_post(5 + below(3), chance(50), below(32), 16'(random32()), below(3), id);
    ring_wait(id);

    // status with the core running
    stream_rate[2] = FULL_RATE;
    stream_setup(2, FULL_RATE, 0, 128, 5, 1);
    ring_settle();
    wait_cycles(300);
    expect_register(3, TOKENS, 5, "tokens of an enabled stream without data");
    ring_write(3, CONTROL, 16'h0000);
    stream_on[2] = 0;
    wait_ring_cycles(20);
    wait_cycles(300);
    expect_register(3, TOKENS, 5, "tokens held by a disabled stream");

    // a token limit written below the tokens held keeps them and releases no more
    ring_write(3, TOKEN_LIMIT, 16'h0002);
    ring_write(3, CONTROL, 16'h0001);
    wait_ring_cycles(20);
    wait_cycles(300);
    expect_register(3, TOKENS, 5, "tokens held above a lowered token limit");
    ring_write(3, CONTROL, 16'h0000);
    wait_ring_cycles(20);

    dp_source(1, 100, 0, 100);
    dp_source(0, 100, 50, 200);
    wait_cycles(300);
    wait_ring_cycles(20);
    expect_register(2, FILL, 100 * 16 / 32 - 16, "fill of a disabled stream after 100 beats");
    expect_register(1, DROPPED, dropped[0], "dropped symbols");
    dp_source(1, 100, 0, -1);
    for (int i = 0; i < 3000 && dp_ready[1]; i++) wait_cycles(1);
    wait_cycles(200);
    wait_ring_cycles(20);
    expect_register(2, FILL, 256, "fill of a stream whose line FIFO is full");
    if (dp_ready[1]) fail("dp1_ready still high with the line FIFO full");

    queue_enable(8'h00);
    wait_ring_cycles(20);
    bulk_mode = SCRIPT;
    script_packet(1, 1);
    script_packet(6, 2);
    script_beat(2, 0, 1);
    script_wait(100);
    wait_cycles(20);
    wait_ring_cycles(20);
    expect_register(TOP_NODE, QUEUE_STATUS, 16'h0042, "queue status with packets in queues 1 and 6");
    expect_register(TOP_NODE, BULK_DISCARDED, 1, "discarded beats after a stray beat");
    tp_hold = 0;
    wait_cycles(800);
    wait_ring_cycles(20);
    expect_register(TOP_NODE, CREDITS, 512, "credits once the pool is returned");
    queue_enable(8'hFF);

    // drain stream 1 and compare its count of cycles with dp ready low
    dp_valid_percent[1] = 0;
    stream_rate[1] = FULL_RATE;
    stream_setup(1, FULL_RATE, 0, 128, 2, 1);
    drain(4000);
    ready_low = dp_low_cycles[1];
    ring_read(2, READY_LOW, value);
    $display("stream 1 READY_LOW %0d, cycles seen low at the pin %0d", value, ready_low);
    if (value != ready_low) fail($sformatf("stream 1 READY_LOW reads %0d, dp1_ready was low for %0d cycles", value, ready_low));

    // DROPPED holds at 0xFFFF once 65,535 stuffing symbols have gone, and the core reset below clears it
    dp_source(3, 100, 100, 4200);
    for (int i = 0; i < 6000 && dp_budget[3] != 0; i++) wait_cycles(1);
    dp_valid_percent[3] = 0;
    wait_cycles(20);
    wait_ring_cycles(20);
    if (dropped[3] != 4200 * 16) fail($sformatf("stream 3 took %0d stuffing symbols, %0d planned", dropped[3], 4200 * 16));
    expect_register(4, DROPPED, 16'hFFFF, "dropped symbols past saturation");

    // a core reset leaves the ring registers alone
    fork
      core_reset(12);
      begin
        for (int node = 0; node < 5; node++) begin
          for (int address = 0; address < 16; address++) begin
            if (register_mask(node, address) != 0) ring_post(node, 0, address, 16'(random32()), 0, id);
          end
        end
        ring_wait(id);
      end
    join
    for (int n = 0; n < 4; n++) stream_on[n] = 0;
    wait_ring_cycles(25);
    drain(3000);
    end_checks();
  endtask

  // deficit round robin: passing turns, quanta below the head's length, disabling during a turn, saturation
  task automatic test_drr();
    int longest;
    int mark;
    tp_pool = 512;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = below(13);
    bulk_setup(8'h00);
    ring_settle();

    // bursty bulk traffic, so that queues empty and fill, streams idle
    bulk_mode = RANDOM_LENGTH;
    bulk_valid_percent = 60;
    wait_cycles(300);
    queue_enable_armed(8'hFF);
    turn_auto = 1;
    for (int i = 0; i < 8; i++) begin
      bulk_valid_percent = 20 + below(81);
      wait_cycles(500);
    end
    $display("DRR with random load: %0d packets checked, %0d with a single prediction", drr_checked, drr_single);
    if (drr_mismatches == 0 && drr_checked < 300) fail($sformatf("DRR order checked on only %0d packets under random load", drr_checked));
    if (drr_single * 4 < drr_checked * 3) fail($sformatf("only %0d of %0d DRR checks had a single prediction", drr_single, drr_checked));
    drr_count_reset();

    // light streams beside the bulk queues
    set_stream(0, 262144, 0, 1);
    set_stream(2, 131072, 0, 1);
    ring_settle();
    dp_source(0, 60, 10, -1);
    dp_source(2, 40, 0, -1);
    for (int i = 0; i < 6; i++) begin
      bulk_valid_percent = 30 + below(71);
      wait_cycles(500);
    end
    $display("DRR beside streams: %0d packets checked, %0d with a single prediction", drr_checked, drr_single);
    if (drr_mismatches == 0 && drr_checked < 150) fail($sformatf("DRR order checked on only %0d packets beside streams", drr_checked));
    set_stream(0, 262144, 0, 0);
    set_stream(2, 131072, 0, 0);
    ring_settle();
    bulk_valid_percent = 100;
    drain(6000);
    drr_count_reset();

    // after a core reset the first choice already uses the quanta that came with QUEUE_ENABLE
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9;
    drr_quantum[0] = 4;
    bulk_setup(8'h03);
    ring_settle();
    mark = order_source.size();
    core_reset(10);
    script_packet(0, 9);
    script_packet(1, 1);
    script_wait(100);
    wait_cycles(300);
    if (order_source.size() != mark + 2) fail($sformatf("%0d of 2 bulk packets left after the core reset", order_source.size() - mark));
    else if (order_source[mark] != 5 || order_source[mark + 1] != 4) fail($sformatf("bulk packets after the core reset came from sources %0d then %0d; queue 0 with a quantum of 4 passes its 9-beat packet, so queue 1 goes first", order_source[mark], order_source[mark + 1]));
    drr_count_reset();

    // queue 0 disabled twice while its chosen packet waits for credits, never emptying
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9;
    drr_quantum[0] = 255;
    bulk_setup(8'h07);
    ring_settle();
    tp_manual = 1;
    tp_release = 0;
    core_reset(10);
    wait_ring_cycles(25);
    for (int i = 0; i < 3; i++) script_packet(0, 9);
    for (int i = 0; i < 2; i++) script_packet(1, 9);
    for (int i = 0; i < 2; i++) script_packet(2, 9);
    script_wait(400);
    wait_cycles(40);
    mark = order_source.size();
    release_credits(9);
    script_packet(0, 9);
    script_wait(100);
    queue_enable_quiet(8'h06);
    release_credits(9);
    queue_enable_quiet(8'h07);
    release_credits(18);
    release_credits(9);
    script_packet(0, 9);
    script_wait(100);
    queue_enable_quiet(8'h06);
    release_credits(9);
    queue_enable_quiet(8'h07);
    if (order_source.size() != mark + 6) begin
      fail($sformatf("%0d packets left on 54 credits returned by hand, 6 expected", order_source.size() - mark));
    end else begin
      int expected [6] = '{4, 4, 5, 6, 4, 4};
      for (int i = 0; i < 6; i++) begin
        if (order_source[mark + i] != expected[i]) fail($sformatf("packet %0d on credits returned by hand came from source %0d, %0d expected", i, order_source[mark + i], expected[i]));
      end
    end

    // queue 0 keeps 474 beats; with its quantum that saturates at 511, so 56 packets of 9 beats in its next turn
    for (int i = 0; i < 2; i++) script_packet(1, 9);
    script_wait(100);
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
    bulk_mask = 8'h01;
    wait_cycles(100);
    mark = order_source.size();
    tp_manual = 0;
    wait_cycles(1200);
    bulk_mode = FINISH;
    longest = 0;
    for (int i = mark; i < order_source.size() && !(longest > 0 && order_source[i] != 4); i++) begin
      if (order_source[i] == 4) longest++;
    end
    $display("queue 0 sent %0d packets in its turn after the saturating add", longest);
    if (longest != 56) fail($sformatf("queue 0 sent %0d packets of 9 beats in one turn, 56 expected from a deficit saturated at 511", longest));
    bulk_mask = 8'hFF;
    drain(4000);
    end_checks();
    if (drr_mismatches == 0 && drr_checked < 100) fail($sformatf("DRR order checked on only %0d packets around the disabled queue", drr_checked));
  endtask

  // queue 1 disabled in its turn before it sends, while a stream packet holds the egress, keeps its deficit of 9
  task automatic test_drr_pause();
    int mark;
    int checked;
    longint beats [3];
    int first_serial [2][$];
    int taken [2];
    int expected [16] = '{2, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2, 2, 2, 2, 2, 2};
    string seen;
    string wanted;
    tp_pool = 512;
    tp_manual = 1;
    tp_release = 0;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9;
    drr_quantum[2] = 3;
    bulk_setup(8'h00);
    set_stream(0, 24'h400000, 0, 1);
    ring_settle();
    mark = order_source.size();
    checked = drr_checked;
    for (int q = 0; q < 3; q++) beats[q] = queue_beats[q];
    queue_enable_armed(8'h07);
    wait_ring_cycles(20);

    // queue 0's packet chosen first, then eight closed packets on queue 1 and one payload on stream 0
    script_packet(0, 9);
    script_wait(100);
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      first_serial[0].push_back(int'(16'(16'hF000 + script_serial + 1)));
      script_packet(1, 3);
    end
    script_wait(100);
    dp_source(0, 100, 0, 16);
    for (int i = 0; i < 400 && dp_budget[0] != 0; i++) wait_cycles(1);
    wait_cycles(100);
    if (order_source.size() != mark) fail($sformatf("%0d packets left before any credit was returned", order_source.size() - mark));

    // queue 0's grant hands the turn to queue 1, but the stream packet is chosen next
    release_credits(9);
    for (int i = 0; i < 200 && order_source.size() == mark; i++) wait_cycles(1);
    if (order_source.size() != mark + 1 || order_source[mark] != 4) begin
      fail($sformatf("%0d packets left on the first 9 credits, one of queue 0 expected", order_source.size() - mark));
      return;
    end
    wait_cycles(300);

    // queue 1 disabled during its turn, before it has sent
    queue_enable_quiet(8'h05);
    forbidden_queues = 8'h02;
    if (order_source.size() != mark + 1) fail($sformatf("%0d packets left before the core took QUEUE_ENABLE 0x05, 1 expected", order_source.size() - mark));
    release_credits(9);
    for (int i = 0; i < 200 && order_source.size() == mark + 1; i++) wait_cycles(1);
    if (order_source.size() != mark + 2 || order_source[mark + 1] != 0) begin
      fail($sformatf("%0d packets left on the second 9 credits, queue 0 then stream 0 expected", order_source.size() - mark));
      return;
    end

    // queue 2 filled and queue 1 enabled again, then credits for all sixteen packets
    for (int i = 0; i < 8; i++) begin
      first_serial[1].push_back(int'(16'(16'hF000 + script_serial + 1)));
      script_packet(2, 3);
    end
    script_wait(100);
    wait_cycles(40);
    queue_enable_quiet(8'h07);
    forbidden_queues = 8'h00;
    mark += 2;
    release_credits(48);
    for (int i = 0; i < 400 && (order_source.size() < mark + 16 || egress_in_packet); i++) wait_cycles(1);

    // bulk order packet by packet, queue 1 keeping 9 beats from its interrupted turn
    seen = "";
    wanted = "";
    for (int i = 0; i < 16; i++) begin
      wanted = {wanted, $sformatf(" %0d", expected[i])};
      if (mark + i < order_source.size()) seen = {seen, $sformatf(" %0d", order_source[mark + i] - 4)};
    end
    taken = '{0, 0};
    for (int i = 0; i < 16; i++) begin
      int q;
      int serial;
      if (mark + i >= order_source.size()) begin
        fail($sformatf("drr_pause: %0d of 16 bulk packets left on 48 credits; queues%s, expected%s", i, seen, wanted));
        break;
      end
      q = order_source[mark + i] - 4;
      serial = order_serial[mark + i];
      if (q != expected[i]) begin
        fail($sformatf("drr_pause: bulk packet %0d after the re-enable (egress cycle %0d) came from queue %0d, queue %0d expected; queues%s, expected%s",
                       i, order_cycle[mark + i], q, expected[i], seen, wanted));
        break;
      end
      if (serial != first_serial[q - 1][taken[q - 1]]) begin
        fail($sformatf("drr_pause: bulk packet %0d of queue %0d carries serial %04h, its packet %0d (serial %04h) expected", i, q, serial,
                       taken[q - 1], first_serial[q - 1][taken[q - 1]]));
        break;
      end
      taken[q - 1]++;
    end
    if (order_source.size() > mark) begin
      $display("drr_pause: bulk order after the re-enable%s, expected%s, egress cycles %0d to %0d", seen, wanted, order_cycle[mark],
               order_cycle[order_source.size() - 1]);
    end
    if (queue_beats[0] - beats[0] != 9 || queue_beats[1] - beats[1] != 24 || queue_beats[2] - beats[2] != 24) begin
      fail($sformatf("queues 0 to 2 sent %0d, %0d and %0d beats, 9, 24 and 24 expected", queue_beats[0] - beats[0], queue_beats[1] - beats[1],
                     queue_beats[2] - beats[2]));
    end
    if (drr_mismatches == 0 && drr_checked - checked < 17) fail($sformatf("DRR reference checked only %0d of the 17 bulk packets", drr_checked - checked));
    tp_manual = 0;
    drain(2000);
    end_checks();
  endtask

  // bulk order after queue 0's last packet of a turn, granted in cycle d = x + 2 on the credit sampled at edge x,
  // while queue 0 holds one more packet, longer than its deficit and quantum. Queue 1's packet is transferred at edge
  // x + late, queue 2's three at edges x + 2 to x + 4. Returns the five bulk queues after queue 0's first packet.
  task automatic drr_turn_order(int late, output string seen);
    int mark;
    longint x;
    seen = "";
    mark = order_source.size();
    script_packet(0, 4);
    script_packet(0, 4);
    script_wait(100);
    wait_cycles(40);
    release_credits(3);
    if (order_source.size() != mark) fail($sformatf("drr_turn: %0d packets left on 3 credits", order_source.size() - mark));
    x = cycle + 10;
    plan(x - 1, 0, 0);
    plan(x + late - 1, 1, 1);
    for (int i = 0; i < 3; i++) plan(x + 1, 2, 1);
    wait_cycles(60);
    if (last_close[1] != x + late) fail($sformatf("drr_turn: queue 1's packet transferred at edge %0d, x + %0d = %0d planned", last_close[1], late, x + late));
    if (last_close[2] != x + 4) fail($sformatf("drr_turn: queue 2's last packet transferred at edge %0d, x + 4 = %0d planned", last_close[2], x + 4));
    if (order_source.size() != mark + 1 || order_source[mark] != 4) begin
      fail($sformatf("drr_turn: %0d packets left on the fourth credit, queue 0's first one expected", order_source.size() - mark));
      return;
    end
    // the grant decided in cycle d = x + 2 puts the first beat at the egress pins in cycle d + 8
    if (order_cycle[mark] != x + 10) fail($sformatf("drr_turn: queue 0's packet at the egress pins in cycle %0d, x + 10 = %0d expected", order_cycle[mark], x + 10));
    release_credits(8);
    wait_cycles(100);
    for (int i = mark + 1; i < order_source.size(); i++) seen = {seen, $sformatf(" %0d", order_source[i] - 4)};
  endtask

  // bulk order after queue 1's first three 9-beat packets, with QUANTUM1 = 27. A queue holds at most some 30 beats
  // (interface, Bulk ports), so the packets come in as credits let the first ones leave: queue 1 holds three when
  // 9 credits send the first, and three again when the next 9 send the second and the next 9 the third. At the
  // third one's grant queue 1 is the only queue holding a closed packet and takes the turn from itself, adding 27
  // to its deficit of 0, and its fourth packet is chosen. Queue 2's packet and queue 1's sixth are held before the
  // fourth one is granted. Returns the four bulk queues after queue 1's first three packets.
  task automatic drr_restart_order(output string seen);
    int mark;
    seen = "";
    mark = order_source.size();
    for (int i = 0; i < 3; i++) script_packet(1, 9);
    script_wait(200);
    wait_cycles(40);
    for (int p = 0; p < 3; p++) begin
      release_credits(9);
      wait_cycles(20);
      if (order_source.size() != mark + p + 1 || order_source[order_source.size() - 1] != 5) begin
        fail($sformatf("drr_turn: %0d packets left on %0d credits, queue 1's first %0d expected", order_source.size() - mark, 9 * (p + 1), p + 1));
        return;
      end
      if (p < 2) begin
        script_packet(1, 9);
        script_wait(200);
        wait_cycles(20);
      end
    end
    script_packet(2, 9);
    script_packet(1, 9);
    script_wait(200);
    wait_cycles(20);
    release_credits(36);
    wait_cycles(200);
    for (int i = mark + 3; i < order_source.size(); i++) seen = {seen, $sformatf(" %0d", order_source[i] - 4)};
  endtask

  // a queue that takes the turn from itself adds the quantum that the core holds at that moment (interface,
  // Scheduling; Register ring)
  task automatic test_drr_turn();
    string seen;
    int mark;
    int probes;
    tp_pool = 32;
    tp_manual = 1;
    tp_release = 0;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = 9;
    drr_quantum[0] = 2;
    drr_quantum[2] = 1;
    bulk_setup(8'h00);
    ring_settle();
    queue_enable_armed(8'h07);
    wait_ring_cycles(20);

    // queue 1 held from cycle d: the turn passes to queue 1 at queue 0's grant, and queue 0 keeps a deficit of 0
    drr_turn_order(0, seen);
    $display("drr_turn: queue 1 held from cycle d, bulk order after queue 0's packet%s, expected 1 2 2 0 2", seen);
    if (seen != " 1 2 2 0 2") fail($sformatf("drr_turn: queue 1 held from cycle d: bulk order%s after queue 0's packet, 1 2 2 0 2 expected", seen));

    // queue 1 held from cycle d + 1: in cycle d only queue 0 holds a closed packet, so queue 0 takes the turn at
    // its own grant, adds 2, and passes the turn to queue 1; its second packet then leaves with a deficit of 4
    drr_turn_order(1, seen);
    $display("drr_turn: queue 1 held from cycle d + 1, bulk order after queue 0's packet%s, expected 1 2 0 2 2", seen);
    if (seen != " 1 2 0 2 2") fail($sformatf("drr_turn: queue 1 held from cycle d + 1: bulk order%s after queue 0's packet, 1 2 0 2 2 expected", seen));

    // a queue that takes the turn from itself adds its whole quantum: queue 1, restarting with a deficit of 0 and
    // QUANTUM1 = 27, keeps 18 after its fourth packet and sends the fifth and sixth before queue 2's packet. A
    // quantum of 27 sets bits 0, 1, 3 and 4, and a restart that added 1, 2, 8 or 16 less would pass the turn to
    // queue 2 one or two packets earlier. Every queue is empty while the core takes the new quanta.
    drr_quantum[1] = 27;
    drr_quantum[2] = 9;
    quantum_in_core[1] = 27;
    quantum_in_core[2] = 9;
    ring_write(TOP_NODE, QUANTUM0 + 1, 16'd27);
    ring_write(TOP_NODE, QUANTUM0 + 2, 16'd9);
    wait_ring_cycles(20);
    drr_restart_order(seen);
    $display("drr_turn: queue 1 restarting with QUANTUM1 = 27, bulk order after its first three packets%s, expected 1 1 1 2", seen);
    if (seen != " 1 1 1 2") fail($sformatf("drr_turn: queue 1 restarting with QUANTUM1 = 27: bulk order%s after its first three packets, 1 1 1 2 expected", seen));
    tp_manual = 0;
    drain(2000);

    // queue 0 backlogged with 9-beat packets, credits at about half a beat per cycle once the transport's 32 free
    // entries are returned, so that queue 0 holds three closed packets or more
    turn_disarm("quanta rewritten while traffic runs");
    tp_drain = 50;
    tp_return = 100;
    drr_quantum[0] = 27;
    drr_quantum[1] = 9;
    drr_quantum[2] = 9;
    bulk_setup(8'h03);
    ring_settle();
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
    bulk_mask = 8'h01;
    bulk_valid_percent = 100;
    wait_cycles(300);

    // Four rounds. In each, QUANTUM0 = 27 and queue 1's packet, after which queue 0 takes the turn with 27 and
    // then takes every turn from itself; then QUANTUM0 = 9, which the core takes within 16 ring cycles. From then
    // on each turn of queue 0 holds one packet, so at most one packet of queue 0 is decided in the cycle h that
    // queue 1's next packet is held from, or later, before it. Each round's probe comes 400 cycles or more after
    // the take, 0, 13, 26 or 39 cycles after the first beat of one of queue 0's packets, so that the probes fall
    // at four points of queue 0's grant spacing.
    probes = 0;
    for (int p = 0; p < 4; p++) begin
      longint h;
      int after;
      ring_write(TOP_NODE, QUANTUM0, 16'd27);
      wait_ring_cycles(16);
      mark = order_source.size();
      script_packet(1, 9);
      script_wait(200);
      for (int i = 0; i < 400 && !(order_source.size() > mark && order_source[order_source.size() - 1] == 5); i++) wait_cycles(1);
      if (order_source.size() == mark || order_source[order_source.size() - 1] != 5) fail($sformatf("drr_turn: round %0d: queue 1's first packet did not leave", p));
      wait_cycles(100);
      ring_write(TOP_NODE, QUANTUM0, 16'd9);
      wait_ring_cycles(16);
      wait_cycles(400 + 50 * p);
      mark = order_source.size();
      for (int i = 0; i < 200 && order_source.size() == mark; i++) wait_cycles(1);
      wait_cycles(13 * p);
      mark = order_source.size();
      script_packet(1, 9);
      script_wait(200);
      h = last_close[1] + 2;
      for (int i = 0; i < 400 && !(order_source.size() > mark && order_source[order_source.size() - 1] == 5); i++) wait_cycles(1);
      after = 0;
      seen = "";
      for (int i = mark; i < order_source.size(); i++) begin
        seen = {seen, $sformatf(" %0d@%0d", order_source[i] - 4, order_cycle[i] - 8)};
        if (order_source[i] == 5) break;
        if (order_cycle[i] - 8 >= h) after++;
      end
      $display("drr_turn: round %0d, queue 1 held from cycle %0d, bulk queues at their decision cycles%s", p, h, seen);
      if (order_source.size() == mark || order_source[order_source.size() - 1] != 5) fail($sformatf("drr_turn: round %0d: queue 1's second packet did not leave", p));
      else if (after > 1) fail($sformatf("drr_turn: round %0d: %0d packets of queue 0 decided in cycle %0d or later before queue 1's, at most 1 expected with QUANTUM0 = 9", p, after, h));
      else probes++;
    end
    if (probes != 4) fail($sformatf("drr_turn: %0d of 4 rounds after QUANTUM0 = 9 passed", probes));
    drr_quantum[0] = 9;
    quantum_in_core[0] = 9;
    bulk_mode = FINISH;
    bulk_mask = 8'hFF;
    drain(4000);
    end_checks();
  endtask

  // token rates at gain 0 and at either clamp, counted on egress over a long window
  task automatic test_pacing();
    int base [4];
    int rates [4];
    int paced [4];
    int window_length;
    tp_pool = 512;
    start_up(10 + below(8), 8 + below(4));
    bulk_setup(8'h00);
    for (int n = 0; n < 4; n++) rates[n] = 327680 + below(65536);

    // streams 0 and 3 at their base rate, stream 1 held at the upper clamp by a target of 0, stream 2 at the lower one by 511
    stream_setup(0, rates[0], 0, 128, 2, 1);
    stream_setup(1, rates[1], 65535, 0, 2, 1);
    stream_setup(2, rates[2], 65535, 511, 2, 1);
    stream_setup(3, rates[3], 0, 128, 2, 1);
    paced[0] = rates[0];
    paced[1] = rates[1] + rates[1] / 128;
    paced[2] = rates[2] - rates[2] / 128;
    paced[3] = rates[3];
    ring_settle();
    for (int n = 0; n < 4; n++) dp_source(n, 100, 5 * n, -1);
    wait_cycles(3000);

    window_length = 40000;
    for (int n = 0; n < 4; n++) base[n] = stream_packets[n];
    wait_cycles(window_length);
    for (int n = 0; n < 4; n++) begin
      real expected;
      int sent;
      expected = real'(window_length) * real'(paced[n]) / 16777216.0;
      sent = stream_packets[n] - base[n];
      $display("stream %0d: rate %0d, %0d packets in %0d cycles, %0.1f expected", n, paced[n], sent, window_length, expected);
      if (real'(sent) < expected - 3.0 || real'(sent) > expected + 3.0) begin
        fail($sformatf("stream %0d sent %0d packets in %0d cycles, %0.1f expected at a rate of %0d", n, sent, window_length, expected, paced[n]));
      end
    end
    drain(6000);

    // at a base rate of 2^24 - 1 the gain pushes the sum higher, which is taken as 2^24 - 1: a token in nearly every
    // cycle, so six payloads held while the stream was disabled leave as fast as staging refills
    stream_setup(1, 24'hFFFFFF, 65535, 0, 15, 0);
    ring_settle();
    dp_source(1, 100, 0, 6 * 16);
    for (int i = 0; i < 400 && dp_budget[1] != 0; i++) wait_cycles(1);
    dp_valid_percent[1] = 0;
    wait_cycles(100);
    base[1] = stream_packets[1];
    ring_write(2, CONTROL, 16'h0001);
    stream_on[1] = 1;
    wait_ring_cycles(16);
    wait_cycles(200);
    $display("stream 1 at a base rate of 2^24 - 1: %0d packets of 6 held payloads sent", stream_packets[1] - base[1]);
    if (stream_packets[1] - base[1] != 6) fail($sformatf("stream 1 at a base rate of 2^24 - 1 sent %0d of 6 held payloads within 200 core cycles of taking CONTROL", stream_packets[1] - base[1]));
    drain(6000);
    end_checks();
  endtask

  // traffic for the reset runs
  task automatic reset_traffic_setup(int pool, logic [7:0] enable);
    tp_pool = pool;
    tp_drain = 85;
    tp_return = 90;
    tp_noise = 1;
    tp_store = 1;
    start_up(10 + below(8), 8 + below(4));
    for (int q = 0; q < 8; q++) drr_quantum[q] = 4 + below(9);
    bulk_setup(enable);
    for (int n = 0; n < 4; n++) set_stream(n, 349525, 512, 1);
    ring_settle();
    for (int n = 0; n < 4; n++) dp_source(n, 100, 20, -1);
    bulk_mode = FIXED_LENGTH;
    bulk_fixed_length = 9;
  endtask

  // core reset alone in mid-traffic, with queue 3 disabled by software
  task automatic test_reset_core();
    int long_steps;
    int id;
    int cut;
    int held_dropped [4];
    int held_discarded;
    reset_traffic_setup(48, 8'hF7);
    forbidden_queues = 8'h08;
    turn_auto = 1;
    cut = 0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(500 + below(700));
      cut += bulk_discarded;
      first_access_queue = i % 2 == 0 ? 3 : below(8);
      fork
        core_reset(i == 0 ? 8 : 8 + below(24));
        begin
          for (int address = 0; address < 9; address++) ring_post(TOP_NODE, 0, address, 16'(random32()), 0, id);
          for (int n = 0; n < 4; n++) ring_post(n + 1, 0, RATE_LO, 16'(random32()), 0, id);
          ring_wait(id);
        end
      join
      wait_ring_cycles(25);
      first_access_queue = -1;
      if (i == 1) bulk_mode = RANDOM_LENGTH;
      if (i == 2) bulk_mode = FIXED_LENGTH;
    end
    wait_cycles(400);
    cut += bulk_discarded;
    $display("bulk beats discarded after core resets cut their packets: %0d; first bulk beats taken at edge 6: %0d; transport entries kept over resets: %0d",
             cut, first_accesses, tp_kept_over_reset);
    if (cut == 0) fail("no bulk packet was cut by a core reset");
    if (first_accesses != 4) fail($sformatf("%0d of 4 first bulk beats taken at edge 6 after the rise", first_accesses));
    if (tp_kept_over_reset == 0) fail("the transport held no whole packet over any core reset");
    forbidden_queues = 0;
    queue_enable(8'hFF);
    drain(6000);

    // status registers keep their values through a long core reset, then show the cleared core
    for (int n = 0; n < 4; n++) held_dropped[n] = dropped[n];
    held_discarded = bulk_discarded;
    end_checks();
    fork
      core_reset(1500);
      begin
        wait_ring_cycles(28);
        for (int n = 0; n < 4; n++) expect_register(n + 1, DROPPED, held_dropped[n], "dropped symbols during a long core reset");
        expect_register(TOP_NODE, BULK_DISCARDED, held_discarded, "discarded bulk beats during a long core reset");
        expect_register(TOP_NODE, CREDITS, tp_pool, "credit counter during a long core reset");
        if (!core_low) fail("the long core reset ended before its status reads");
      end
    join
    wait_ring_cycles(25);
    end_checks();

    // a short core reset in each core cycle of the handshake that a long one restarts. The short one can leave two
    // requests in flight, and the next step's long reset must still hold the status from before it.
    bulk_mode = OFF;
    tp_drain = 100;
    tp_return = 100;
    tp_store = 0;
    tp_noise = 0;
    tp_pool_next = 16;
    both_reset(55 + below(8), 8 + below(4));
    wait_cycles(8);
    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
    configure_handshake(5);
    expect_taken(5, 0, "configured for the stepped core resets");
    long_steps = 54;
    void'($value$plusargs("long_steps=%d", long_steps));
    core_reset_steps(5, 200, long_steps, "core resets after a long core reset");
    drain(2000);
    end_checks();
  endtask

  // ring reset alone in mid-traffic, with frames on the ring
  // status reads kept back to back while resets are stepped through the handshake, at the top node and stream 0
  bit reader_on = 0;
  bit reader_busy = 0;
  int reader_ids [$];
  int reader_nodes [$];
  int reader_addresses [$];
  longint core_left_ring = 0;
  int reads_checked = 0;
  int steps_checked = 0;

  // reads that must hold the value from before the first core reset of a step
  bit hold_open = 0;
  longint hold_end = 0;
  longint hold_entered = 0;
  int held_reads = 0;

  // a core reset shorter than a ring cycle can fall between ring edges
  always @(posedge core_clk) begin
    if (core_resetting()) core_left_ring = ring_cycle + 1;
    if (hold_open && hold_entered < 0 && core_low && cycle >= core_fall_edge + 4) hold_entered = ring_cycle + 1;
    if (hold_open && hold_entered >= 0 && !core_resetting()) begin
      hold_end = core_left_ring + 1;
      hold_open = 0;
    end
  end

  task automatic status_reader();
    int nodes [7] = '{TOP_NODE, 1, TOP_NODE, 1, TOP_NODE, 1, 1};
    int addresses [7] = '{CREDITS, FILL, QUEUE_STATUS, TOKENS, BULK_DISCARDED, DROPPED, READY_LOW};
    int id;
    int count;
    reader_busy = 1;
    count = 0;
    while (reader_on) begin
      if (tx_header.size() < 2) begin
        ring_post(nodes[count % 7], 0, addresses[count % 7], 16'(random32()), 0, id);
        reader_ids.push_back(id);
        reader_nodes.push_back(nodes[count % 7]);
        reader_addresses.push_back(addresses[count % 7]);
        count++;
      end else begin
        @(posedge ring_clk);
      end
    end
    reader_busy = 0;
  endtask

  task automatic reader_start();
    hold_open = 1;
    hold_end = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_entered = -1;
    reader_on = 1;
    fork
      status_reader();
    join_none
  endtask

  // what the core holds at rest, from the bench's counts
  function automatic logic [15:0] status_now(int node, int address, int tokens);
    if (node == TOP_NODE) begin
      if (address == CREDITS) return 16'(tp_pool);
      if (address == QUEUE_STATUS) return 16'(expected_status());
      return 16'(bulk_discarded > 65535 ? 65535 : bulk_discarded);
    end
    if (address == TOKENS) return 16'(tokens);
    if (address == DROPPED) return 16'(dropped[0] > 65535 ? 65535 : dropped[0]);
    if (address == READY_LOW) return 16'(dp_low_cycles[0]);
    return 16'h0000;
  endfunction

  // the reads go out back to back, so the values are of one moment within a few ring cycles
  task automatic handshake_settle(int tokens, output logic [15:0] settled [2][32]);
    int nodes [7] = '{TOP_NODE, 1, TOP_NODE, 1, TOP_NODE, 1, 1};
    int addresses [7] = '{CREDITS, FILL, QUEUE_STATUS, TOKENS, BULK_DISCARDED, DROPPED, READY_LOW};
    int ids [7];
    logic [15:0] value;
    for (int i = 0; i < 7; i++) ring_post(nodes[i], 0, addresses[i], 16'(random32()), 0, ids[i]);
    ring_wait(ids[6]);
    for (int i = 0; i < 7; i++) begin
      value = ring_result[ids[i]];
      settled[nodes[i]][addresses[i]] = value;
      if (ring_lost[ids[i]]) fail($sformatf("read of node %0d register %02h lost on the ring", nodes[i], addresses[i]));
      else if (value !== status_now(nodes[i], addresses[i], tokens)) begin
        fail($sformatf("node %0d register %02h reads %04h at rest, %04h expected", nodes[i], addresses[i], value,
                       status_now(nodes[i], addresses[i], tokens)));
      end
    end
  endtask

  // each read holds the last value, the cleared one or the reset value, and from 16 ring cycles after both domains
  // are out of reset only the new one. CREDITS and TOKENS may be anywhere up to the pool and the limit while the
  // transport returns its pool and the core takes its configuration.
  // A read that the node answers up to the second ring edge after the core logic first leaves reset must hold the
  // value from before that reset. A snapshot loaded after the release passes the loaded flag's two synchronizer
  // stages, so the ring takes it at the third edge at the earliest and a read sees it one edge later.
  task automatic reader_check(logic [15:0] previous [2][32], int limit, bit ring_was_reset, int held_wanted, string what);
    longint bound;
    longint sent;
    longint taken;
    int held;
    int id;
    int node;
    int address;
    int late;
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit good;
    reader_on = 0;
    while (reader_busy) @(posedge ring_clk);
    bound = (core_left_ring > ring_rise_edge + 5 ? core_left_ring : ring_rise_edge + 5) + 16;
    late = 0;
    held = 0;
    while (reader_ids.size() > 0) begin
      id = reader_ids.pop_front();
      node = reader_nodes.pop_front();
      address = reader_addresses.pop_front();
      ring_wait(id);
      if (ring_lost[id]) begin
        if (!ring_was_reset) fail($sformatf("%s: status read of node %0d register %02h lost without a ring reset", what, node, address));
        continue;
      end
      sent = ring_sent[id];
      value = ring_result[id];
      old_value = previous[node][address];
      new_value = status_now(node, address, limit);
      // the data word reaches the top node 3 ring edges after the header left, and stream 0 two edges later
      taken = sent + (node == TOP_NODE ? 3 : 5);
      reads_checked++;
      if (taken <= hold_end) begin
        if (taken > hold_entered && old_value != 16'h0000) held++;
        if (value !== old_value) begin
          fail($sformatf("%s: node %0d register %02h reads %04h in ring cycle %0d of the first core reset, whose core logic left reset in cycle %0d, %04h held expected",
                         what, node, address, value, taken - hold_entered, hold_end - 1 - hold_entered, old_value));
        end
        continue;
      end
      if (node != TOP_NODE && address == TOKENS) good = value <= 16'(limit);
      else if (sent >= bound) good = value === new_value;
      else if (node == TOP_NODE && address == CREDITS) good = value <= 16'(tp_pool);
      else good = value === old_value || value === new_value || value === 16'h0000;
      if (sent >= bound) late++;
      if ($isunknown(value) || !good) begin
        fail($sformatf("%s: node %0d register %02h reads %04h %0d ring cycles after the ring logic left reset (core logic %0d), %s expected",
                       what, node, address, value, sent - ring_rise_edge - 4, core_left_ring - ring_rise_edge - 4,
                       node != TOP_NODE && address == TOKENS ? $sformatf("0 to %0d", limit) :
                       sent >= bound || old_value == 16'h0000 && new_value == 16'h0000 ? $sformatf("%04h", new_value) :
                       node == TOP_NODE && address == CREDITS ? $sformatf("0 to %0d", tp_pool) :
                       $sformatf("%04h, %04h or 0000", old_value, new_value)));
      end
    end
    if (late < 4) fail($sformatf("%s: only %0d status reads 16 ring cycles after both domains left reset", what, late));
    if (held < held_wanted) fail($sformatf("%s: only %0d reads of a status value that is not 0 while the core logic was in reset", what, held));
    held_reads += held;
    steps_checked++;
  endtask

  // tokens of stream 0 and a bulk packet on queue 0: the whole configuration or, where a ring reset may have come
  // first, none of it
  task automatic expect_taken(int limit, bit may_lose, string what);
    logic [15:0] value;
    wait_cycles(16 * limit);
    ring_read(1, TOKENS, value);
    if (value !== 16'(limit) && !(may_lose && value === 16'h0000)) begin
      fail($sformatf("%s: stream 0 TOKENS %04h, %0d%s expected", what, value, limit, may_lose ? " or 0" : ""));
    end
    if (!may_lose) begin
      script_packet(0, 1 + below(3));
      script_wait(200);
      for (int i = 0; i < 100 && bulk_expect_length[0].size() > 0; i++) wait_cycles(4);
      if (bulk_expect_length[0].size() > 0) fail($sformatf("%s: a packet of queue 0 not sent, QUEUE_ENABLE not taken", what));
    end
  endtask

  // all-stuffing DP beats and bulk beats without a first one, so DROPPED and BULK_DISCARDED are not 0
  task automatic discarded_beats(int count);
    for (int i = 0; i < count; i++) script_beat(1, 0, 0);
    dp_source(0, 100, 100, count);
    script_wait(200);
    for (int i = 0; i < 200 && dp_budget[0] != 0; i++) wait_cycles(1);
    dp_valid_percent[0] = 0;
    wait_cycles(8);
    wait_ring_cycles(20);
  endtask

  task automatic configure_handshake(int limit);
    int id;
    stream_setup(0, FULL_RATE, 0, 128, limit, 1);
    ring_post(TOP_NODE, 1, QUEUE_ENABLE, 16'h0001, 0, id);
    ring_wait(id);
  endtask

  // power-up with the ring first and both nodes configured before the core leaves reset, then a second reset
  // stepped into the first handshake
  task automatic power_up_handshake(string kind, int offset, int limit);
    logic [15:0] zero [2][32];
    real delay;
    for (int node = 0; node < 2; node++) begin
      for (int address = 0; address < 32; address++) zero[node][address] = 16'h0000;
    end
    repeat (12) @(posedge ring_clk);
    #(ring_period * (0.15 + 0.6 * fraction()));
    ring_rst_n = 1;
    while (ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
    reader_start();
    configure_handshake(limit);
    wait_cycles(below(20));
    @(posedge core_clk);
    #(core_period * (0.15 + 0.6 * fraction()));
    core_rst_n = 1;
    while (core_resetting()) @(posedge core_clk);
    @(posedge ring_clk);
    @(posedge core_clk);
    delay = core_period * (0.15 + 0.6 * fraction());
    fork
      if (kind == "core" || kind == "both") begin
        #(offset * core_period + delay);
        core_rst_n = 0;
        #(8 * core_period);
        core_rst_n = 1;
      end
      if (kind == "ring" || kind == "both") begin
        #(offset * (kind == "ring" ? ring_period : core_period) + delay);
        ring_rst_n = 0;
        #(8 * ring_period);
        ring_rst_n = 1;
      end
    join
    wait_cycles(8);
    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
    wait_ring_cycles(26);
    reader_check(zero, limit, kind == "ring" || kind == "both", 0,
                 $sformatf("power-up, %s reset %0d %s cycles into the first handshake", kind, offset, kind == "ring" ? "ring" : "core"));
    expect_taken(limit, kind == "ring" || kind == "both", $sformatf("power-up, %s reset %0d cycles into the first handshake", kind, offset));
  endtask

  // power-up with a second reset in the first handshake, of the kind and at the offset that the plusargs give
  task automatic handshake_power_up(int limit);
    string kind;
    int offset;
    kind = "core";
    offset = 11;
    void'($value$plusargs("first_reset=%s", kind));
    void'($value$plusargs("first_offset=%d", offset));
    power_up_handshake(kind, offset, limit);
    if (kind == "ring" || kind == "both") begin
      configure_handshake(limit);
      expect_taken(limit, 0, "configured again after the power-up");
    end
  endtask

  // the first handshake after power-up alone, for a sweep of the second reset's offset
  task automatic test_handshake();
    tp_pool = 16;
    handshake_power_up(5);
    drain(2000);
    end_checks();
  endtask

  // a second core reset in each core cycle after a first one, from rest with status held
  task automatic core_reset_steps(int limit, int first_length, int core_steps, string title);
    real delay;
    logic [15:0] previous [2][32];
    for (int step = 1; step <= core_steps; step++) begin
      discarded_beats(1 + step % 3);
      handshake_settle(limit, previous);
      reader_start();
      wait_ring_cycles(2);
      @(posedge core_clk);
      delay = core_period * (0.15 + 0.6 * fraction());
      #(delay);
      core_rst_n = 0;
      #(first_length * core_period);
      core_rst_n = 1;
      #(step * core_period);
      core_rst_n = 0;
      #(8 * core_period);
      core_rst_n = 1;
      wait_cycles(8);
      wait_ring_cycles(26);
      reader_check(previous, limit, 0, first_length >= 100 ? 2 : 0,
                   $sformatf("core reset of %0d cycles, then one %0d core cycles after it", first_length, step));
      expect_taken(limit, 0, $sformatf("core reset of %0d cycles, then one %0d core cycles after it", first_length, step));
    end
    $display("%s: %0d steps, %0d status reads checked, %0d held through a core reset", title, steps_checked, reads_checked,
             held_reads);
  endtask

  // a ring reset, then both resets, in each ring cycle and half cycle after a core reset
  task automatic ring_reset_steps(int limit);
    int ring_steps;
    real delay;
    logic [15:0] previous [2][32];
    ring_steps = 12;
    void'($value$plusargs("ring_steps=%d", ring_steps));
    for (int both = 0; both < 2; both++) begin
      for (int step = 0; step < 2 * ring_steps; step++) begin
        string what;
        what = $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset", step % ring_steps,
                         step >= ring_steps ? 5 : 0);
        discarded_beats(1 + step % 3);
        handshake_settle(limit, previous);
        reader_start();
        wait_ring_cycles(2);
        @(posedge core_clk);
        delay = core_period * (0.15 + 0.6 * fraction());
        #(delay);
        core_rst_n = 0;
        #(8 * core_period);
        core_rst_n = 1;
        #((step % ring_steps) * ring_period + (step >= ring_steps ? ring_period / 2.0 : 0.0));
        fork
          begin
            ring_rst_n = 0;
            #(8 * ring_period);
            ring_rst_n = 1;
          end
          if (both) begin
            core_rst_n = 0;
            #(8 * core_period);
            core_rst_n = 1;
          end
        join
        wait_cycles(8);
        while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
        wait_ring_cycles(26);
        reader_check(previous, limit, 1, 0, what);
        expect_taken(limit, 1, what);
        configure_handshake(limit);
        expect_taken(limit, 0, $sformatf("configured again after the %s", what));
      end
    end
    $display("handshake, ring and both resets: %0d steps, %0d status reads checked, %0d held through a core reset", steps_checked,
             reads_checked, held_reads);
  endtask

  task automatic test_reset_ring();
    int id;
    int first_id;
    int base [4];
    int bulk_base;
    reset_traffic_setup(64, 8'hDF);
    forbidden_queues = 8'h20;
    bulk_mode = RANDOM_LENGTH;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(400 + below(400));
      for (int k = 0; k < 6; k++) ring_post(below(5), 0, 0, 16'(random32()), 0, id);
      ring_post(1 + below(4), 1, GAIN, 16'(random32()), 0, id);
      wait_ring_cycles(below(8));
      for (int n = 0; n < 4; n++) base[n] = stream_packets[n];
      fork
        ring_reset(i == 0 ? 8 : 8 + below(8));
        begin
          while (!ring_low) @(posedge ring_clk);
          wait_ring_cycles(4);
          ring_post(TOP_NODE, 0, QUEUE_ENABLE, 16'(random32()), 0, first_id);
        end
      join
      ring_wait(first_id);
      if (ring_sent[first_id] != ring_rise_edge + 4) fail($sformatf("first frame after the ring reset sent %0d edges after the rise, edge 6 expected", ring_sent[first_id] - ring_rise_edge + 2));
      for (int node = 0; node < 5; node++) begin
        for (int address = 0; address < 16; address++) begin
          if (register_mask(node, address) != 0) ring_post(node, 0, address, 16'(random32()), 0, id);
        end
      end
      ring_wait(id);
      wait_cycles(300);
      for (int n = 0; n < 4; n++) begin
        if (stream_packets[n] == base[n]) fail($sformatf("stream %0d stopped after a ring reset", n));
      end

      // other registers first: the core takes none of them before register 0x00
      turn_disarm("quanta rewritten after a ring reset");
      for (int q = 0; q < 8; q++) begin
        drr_quantum[q] = 1 + below(12);
        quantum_in_core[q] = drr_quantum[q];
        ring_post(TOP_NODE, 1, QUANTUM0 + q, 16'(drr_quantum[q]), 0, id);
      end
      for (int n = 0; n < 4; n++) begin
        ring_post(n + 1, 1, RATE_HI, 16'(stream_rate[n] >> 16), 0, id);
        ring_post(n + 1, 1, RATE_LO, 16'(stream_rate[n]), 0, id);
        ring_post(n + 1, 1, GAIN, 16'(stream_gain[n]), 0, id);
        ring_post(n + 1, 1, FILL_TARGET, 16'd128, 0, id);
        ring_post(n + 1, 1, TOKEN_LIMIT, 16'd0, 0, id);
      end
      ring_settle();
      for (int n = 0; n < 4; n++) base[n] = stream_packets[n];
      bulk_base = bulk_packets();
      wait_cycles(500);
      for (int n = 0; n < 4; n++) begin
        if (stream_packets[n] - base[n] < 5) fail($sformatf("stream %0d sent %0d packets in 500 cycles once its registers but CONTROL were written after a ring reset", n, stream_packets[n] - base[n]));
      end
      if (bulk_packets() - bulk_base < 3) fail($sformatf("bulk sent %0d packets in 500 cycles once the quanta were written after a ring reset", bulk_packets() - bulk_base));

      // register 0x00 last: each stream takes its whole set, here a token limit of 0
      for (int n = 0; n < 4; n++) ring_post(n + 1, 1, CONTROL, 16'h0001, 0, id);
      ring_settle();
      wait_cycles(400);
      for (int n = 0; n < 4; n++) base[n] = stream_packets[n];
      wait_cycles(400);
      for (int n = 0; n < 4; n++) begin
        if (stream_packets[n] != base[n]) fail($sformatf("stream %0d still sends after CONTROL committed a token limit of 0", n));
      end

      // the quanta reach the core with QUEUE_ENABLE, checked on the order that follows
      bulk_mode = FINISH;
      for (int waited = 0; waited < 3000 && !queues_empty(8'hDF); waited += 16) wait_cycles(16);
      if (!queues_empty(8'hDF)) fail("the enabled bulk queues did not empty");
      queue_enable(8'h00);
      wait_ring_cycles(20);
      bulk_mode = RANDOM_LENGTH;
      wait_cycles(500);
      queue_enable_armed(8'hDF);

      // from then on each write reaches the core
      for (int n = 0; n < 4; n++) ring_post(n + 1, 1, TOKEN_LIMIT, 16'd2, 0, id);
      ring_settle();
      for (int n = 0; n < 4; n++) base[n] = stream_packets[n];
      wait_cycles(600);
      for (int n = 0; n < 4; n++) begin
        if (stream_packets[n] - base[n] < 4) fail($sformatf("stream %0d sent %0d packets in 600 cycles once its token limit alone was written back", n, stream_packets[n] - base[n]));
      end
    end
    $display("DRR order after the committed quanta: %0d packets checked, %0d with a single prediction", drr_checked, drr_single);
    if (drr_mismatches == 0 && drr_checked < 60) fail($sformatf("DRR order checked on only %0d packets after the quanta committed by QUEUE_ENABLE", drr_checked));
    forbidden_queues = 0;
    queue_enable(8'hFF);
    drain(6000);
    end_checks();
    ring_release_probe();

    // from both resets, configured again, each ring cycle of the status handshake
    bulk_mode = OFF;
    tp_drain = 100;
    tp_return = 100;
    tp_store = 0;
    tp_noise = 0;
    tp_pool_next = 16;
    both_reset(55 + below(8), 8 + below(4));
    wait_cycles(8);
    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
    configure_handshake(5);
    expect_taken(5, 0, "configured for the stepped ring resets");
    ring_reset_steps(5);
    drain(2000);
    end_checks();
  endtask

  // ring words from the first edges after the rise of ring_rst_n: the ring logic leaves reset at edge 5, so a
  // word sampled at edge 4 must not be taken and the first frame starts at edge 5, or one edge later
  task automatic ring_release_probe();
    int first;
    logic [15:0] word;
    logic [15:0] expected;
    probe_out.delete();
    fork
      ring_reset(8);
      begin
        while (!ring_low) @(posedge ring_clk);
        ring_probe = 1;
      end
    join
    while (ring_low) @(posedge ring_clk);
    while (ring_cycle < ring_rise_edge + 24) @(posedge ring_clk);
    ring_probe = 0;
    if (probe_out.size() == 0) begin
      fail("no ring word taken from those sampled at edges 1 to 12 after the rise of ring_rst_n");
      return;
    end
    word = probe_out[0];
    first = int'(6'(word[10:5] - 6'(ring_rise_edge))) + 1;
    $display("ring release probe: first word taken sampled at edge %0d after the rise, %0d words out", first, probe_out.size());
    if (first < 5 || first > 6) fail($sformatf("first ring word taken was sampled at edge %0d after the rise of ring_rst_n, edge 5 or 6 expected", first));
    for (int i = 0; i < probe_out.size(); i++) begin
      if (i % 2 == 0) expected = {2'b10, 3'(TOP_NODE), 6'(ring_rise_edge + first - 1 + i), 5'(QUANTUM0)};
      else expected = ring_model[TOP_NODE][QUANTUM0];
      if (probe_out[i] != expected) fail($sformatf("ring word %0d after the release: %04h left, %04h expected", i, probe_out[i], expected));
    end
    if (probe_out.size() != 13 - first) fail($sformatf("%0d ring words left of the %0d sampled at edges %0d to 12", probe_out.size(), 13 - first, first));
  endtask

  // both resets at their minimum length, alone and together, from random traffic states
  task automatic test_reset_both();
    tp_pool = 32 + below(97);
    tp_drain = 80;
    tp_return = 90;
    tp_noise = 1;
    tp_store = 1;
    begin
      logic [15:0] settled [32];
      tp_hold = 1;
      fork
        start_up(200, 8);
        status_watch(1, 1, settled, "power-up, the ring logic ahead of the core logic");
      join
      tp_hold = 0;
    end
    for (int q = 0; q < 8; q++) drr_quantum[q] = 1 + below(16);
    bulk_setup(8'hFF);
    for (int n = 0; n < 4; n++) set_stream(n, 262144 + below(300000), below(2048), 1);
    ring_settle();
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 4; n++) dp_source(n, 30 + below(71), below(41), -1);
      bulk_mode = chance(50) ? RANDOM_LENGTH : FIXED_LENGTH;
      bulk_fixed_length = 1 + below(9);
      bulk_valid_percent = 50 + below(51);
      tp_drain = 50 + below(51);
      wait_cycles(300 + below(600));
      first_access_queue = below(8);
      case (i % 4)
        0: begin
          tp_pool_next = 32 + below(97);
          core_reset(8);
          wait_ring_cycles(25);
        end
        1: begin
          ring_reset(8);
          wait_ring_cycles(6);
          rewrite_configuration(8'hFF);
        end
        2: begin
          tp_pool_next = 32 + below(97);
          both_reset(8, 8);
          wait_ring_cycles(6);
          rewrite_configuration(8'hFF);
        end
        default: begin
          // the core leaves reset after the ring logic entered it, so every stream and queue stays disabled
          tp_pool_next = 32 + below(97);
          both_reset(80, 8);
          streams_forbidden = 1;
          forbidden_queues = 8'hFF;
          wait_ring_cycles(40);
          wait_cycles(200);
          streams_forbidden = 0;
          forbidden_queues = 0;
          rewrite_configuration(8'hFF);
        end
      endcase
      first_access_queue = -1;
    end
    bulk_valid_percent = 100;
    drain(8000);
    end_checks();
    if (first_accesses != 6) fail($sformatf("%0d of 6 first bulk beats taken at edge 6 after a core reset", first_accesses));

    // status reads after a ring reset alone and after both resets, from a known state of each node
    for (int node = 0; node < 5; node++) begin
      logic [15:0] settled [32];
      rewrite_configuration(8'h7F);
      forbidden_queues = 8'h80;
      for (int n = 0; n < 4; n++) dp_source(n, 100, 25, 40);
      script_beat(6, 0, 1);
      script_packet(7, 2);
      script_wait(100);
      wait_cycles(1500);
      status_settle(node, settled);
      fork
        ring_reset(8);
        status_watch(node, 0, settled, "ring reset alone at rest");
      join

      // the core logic leaves reset about 10 ring cycles after the ring logic
      tp_hold = 1;
      fork
        both_reset(200, 8);
        status_watch(node, 1, settled, "both resets at rest, the ring logic ahead of the core logic");
      join
      tp_hold = 0;
      forbidden_queues = 0;
      wait_cycles(300);
    end
    rewrite_configuration(8'hFF);
    drain(4000);
    end_checks();
  endtask

  // power-up from a random start, each reset pin released at its least length in the order that +order gives
  string power_order = "";
  string power_case = "";
  bit power_quiet = 0;
  longint power_quiet_cycles = 0;
  int power_reads_checked = 0;

  // a power-up case stops at its first fault
  task automatic power_fail(string text);
    errors++;
    $display("ERROR %0.3f ns core cycle %0d: %s: %s", $realtime, cycle, power_case, text);
    $display("BENCH FAIL: %s", power_case);
    $error("%s: %s", power_case, text);
  endtask

  // nothing leaves egress while nobody has enabled a stream or a queue
  task automatic power_watch();
    while (power_quiet) begin
      @(posedge core_clk);
      if (core_resetting()) continue;
      power_quiet_cycles++;
      if (egress_valid && egress_first) begin
        power_fail($sformatf("a packet with first byte %02h left egress while no stream or queue was enabled", egress_data[7:0]));
      end
    end
  endtask

  function automatic logic [15:0] power_status_high(int node, int address);
    longint high;
    if (node == TOP_NODE) begin
      if (address == CREDITS) high = tp_pool;
      else if (address == QUEUE_STATUS) high = 16'(bulk_mask);
      else high = bulk_discarded > 65535 ? 65535 : bulk_discarded;
    end else begin
      if (address == FILL) high = kept[node - 1].size() / 32 > 256 ? 256 : kept[node - 1].size() / 32;
      else if (address == TOKENS) high = 0;
      else if (address == DROPPED) high = dropped[node - 1] > 65535 ? 65535 : dropped[node - 1];
      else high = dp_low_cycles[node - 1] > 65535 ? 65535 : dp_low_cycles[node - 1];
    end
    return 16'(high);
  endfunction

  // status reads while nothing is enabled: the reset value, or a value that the core held. Each of them only grows
  // here, and QUEUE_STATUS holds only queues that have traffic.
  task automatic power_status_reads(int rounds);
    int nodes [9] = '{TOP_NODE, TOP_NODE, TOP_NODE, 1, 2, 3, 4, 1, 3};
    int addresses [9] = '{CREDITS, QUEUE_STATUS, BULK_DISCARDED, FILL, TOKENS, DROPPED, READY_LOW, TOKENS, FILL};
    logic [15:0] last [5][32];
    logic [15:0] value;
    logic [15:0] high;
    int node;
    int address;
    for (int n = 0; n < 5; n++) begin
      for (int a = 0; a < 32; a++) last[n][a] = 16'h0000;
    end
    for (int i = 0; i < rounds * 9; i++) begin
      node = nodes[i % 9];
      address = (node != TOP_NODE && i >= 9) ? FILL + (i / 9 + node) % 4 : addresses[i % 9];
      ring_read(node, address, value);
      high = power_status_high(node, address);
      if ($isunknown(value) || value < last[node][address] ||
          (node == TOP_NODE && address == QUEUE_STATUS ? (value & ~high) != 0 : value > high)) begin
        power_fail($sformatf("node %0d register %02h reads %04h, which the core never held (%s%04h, at least %04h, expected)",
                             node, address, value, node == TOP_NODE && address == QUEUE_STATUS ? "bits of " : "0 to ", high,
                             last[node][address]));
      end
      last[node][address] = value;
      power_reads_checked++;
    end
  endtask

  task automatic power_release();
    real core_release;
    real ring_release;
    real offset;
    int core_cycles;
    void'($value$plusargs("order=%s", power_order));
    power_case = power_order == "both" ? "power-up, both together" : $sformatf("power-up, %s first", power_order);
    ring_release = 8 * ring_period + ring_phase + ring_period * (0.15 + 0.6 * fraction());
    core_cycles = $rtoi(ring_release / core_period);
    offset = core_period * (0.05 + 0.4 * fraction());
    if (power_order == "core") begin
      core_release = 8 * core_period + offset;
    end else if (power_order == "ring") begin
      core_cycles += 1 + below(60);
      core_release = core_cycles * core_period + offset;
    end else if (power_order == "both") begin
      core_release = core_cycles * core_period + offset;
      ring_release = core_release;
    end else begin
      power_fail("+order must be core, ring or both");
    end
    $display("%s: core_rst_n rises at %0.3f ns, ring_rst_n at %0.3f ns", power_case, core_release, ring_release);
    fork
      begin
        #(core_release);
        core_rst_n = 1;
      end
      begin
        #(ring_release);
        ring_rst_n = 1;
      end
    join
  endtask

  // power-up from a random start: nothing runs that nobody wrote, status shows only what the core held, and traffic
  // and ring accesses work once the configuration is written
  task automatic test_power_up();
    int id;
    tp_pool = 64;
    for (int n = 0; n < 4; n++) dp_source(n, 100, 10 * n, -1);
    bulk_mask = 8'h0F;
    bulk_mode = RANDOM_LENGTH;
    streams_forbidden = 1;
    forbidden_queues = 8'hFF;
    power_quiet = 1;
    fork
      power_watch();
    join_none
    power_release();
    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
    power_status_reads(6);
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address <= (node == TOP_NODE ? QUANTUM0 + 7 : TOKEN_LIMIT); address++) begin
        if (!register_unmapped(node, address)) expect_register(node, address, register_reset(node, address), power_case);
      end
    end
    wait_cycles(300);
    power_quiet = 0;
    if (power_quiet_cycles < 300 || power_reads_checked < 54 || dp_beats[0] == 0 || bulk_beats_in == 0) begin
      power_fail($sformatf("only %0d quiet cycles, %0d status reads, %0d DP beats and %0d bulk beats checked", power_quiet_cycles,
                           power_reads_checked, dp_beats[0], bulk_beats_in));
    end

    // configured after power-up
    streams_forbidden = 0;
    forbidden_queues = 0;
    bulk_mask = 8'hFF;
    for (int q = 0; q < 8; q++) drr_quantum[q] = 4 + below(12);
    bulk_setup(8'hFF);
    for (int n = 0; n < 4; n++) set_stream(n, 262144, 0, 1);
    ring_settle();
    wait_cycles(3000);
    for (int n = 0; n < 4; n++) begin
      if (stream_packets[n] == 0) power_fail($sformatf("stream %0d sent nothing once configured", n));
    end
    for (int q = 0; q < 8; q++) begin
      if (queue_packets[q] == 0) power_fail($sformatf("queue %0d sent nothing once enabled", q));
    end
    drain(8000);
    end_checks();
    $display("%s: %0d quiet cycles, %0d status reads, %0d stream and %0d bulk packets checked", power_case, power_quiet_cycles,
             power_reads_checked, stream_packets[0] + stream_packets[1] + stream_packets[2] + stream_packets[3], bulk_packets());
  endtask

  // each reset asserted in each ring cycle of a configuration transfer to the core
  task automatic test_reset_crossing();
    int core_steps;
    int id;
    int mark;
    logic [7:0] seen [2];
    int kind_of [2];
    tp_pool = 16;
    handshake_power_up(5);
    core_steps = 60;
    void'($value$plusargs("core_steps=%d", core_steps));
    core_reset_steps(5, 8, core_steps, "handshake, power-up and core resets");

    // both resets, the core leaving reset after the ring logic has entered it, as at power-up
    drain(2000);
    tp_pool_next = 256;
    both_reset(55 + below(8), 8 + below(4));
    wait_cycles(8);
    bulk_setup(8'h0F);
    ring_settle();
    bulk_mode = RANDOM_LENGTH;
    wait_cycles(400);
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int k = 0; k <= crossing_steps; k++) begin
        ring_post(TOP_NODE, 1, QUEUE_ENABLE, 16'h00F0, 0, id);
        while (ring_sent[id] == 0 && !ring_lost[id]) @(posedge ring_clk);
        wait_ring_cycles(k);
        if (reset_kind == 0) core_reset(8);
        else ring_reset(8);
        ring_wait(id);
        wait_ring_cycles(25);
        for (int w = 0; w < 2; w++) begin
          mark = order_source.size();
          wait_cycles(crossing_window);
          seen[w] = queues_since(mark);
          kind_of[w] = seen[w] == 0 ? -1 : (seen[w] & 8'hF0) == 0 ? 0 : (seen[w] & 8'h0F) == 0 ? 1 : 2;
        end
        if (reset_kind == 0 && (kind_of[0] != 1 || kind_of[1] != 1)) begin
          fail($sformatf("core reset %0d ring cycles into a transfer: queues %02h then %02h served, the ring's 0xF0 expected", k, seen[0], seen[1]));
        end
        if (reset_kind == 1) begin
          if (kind_of[0] < 0 || kind_of[0] > 1 || kind_of[1] != kind_of[0]) begin
            fail($sformatf("ring reset %0d ring cycles into a transfer: queues %02h then %02h served, one whole configuration expected", k, seen[0], seen[1]));
          end else if (k >= crossing_steps && kind_of[0] != 1) begin
            fail($sformatf("ring reset %0d ring cycles after a write left the core without it", k));
          end
        end
        if (k == 0 || k == crossing_steps || kind_of[0] != kind_of[1]) begin
          $display("%s reset %0d ring cycles after the header: queues %02h, %02h", reset_kind == 0 ? "core" : "ring", k, seen[0], seen[1]);
        end
        ring_write(TOP_NODE, QUEUE_ENABLE, 16'h000F);
        ring_settle();
        wait_cycles(100);
      end
    end
    ring_write(TOP_NODE, QUEUE_ENABLE, 16'h00FF);
    drain(6000);
    end_checks();
  endtask
