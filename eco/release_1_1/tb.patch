--- a/tb/txs_stream_tb.sv
+++ b/tb/txs_stream_tb.sv
@@ -1132,22 +1132,6 @@
     core_wait(4);
   endtask
 
-  // both resets from time 0, the core pin released long after the ring logic has left reset
-  task automatic power_up_ring_first(input int core_cycles);
-    fork
-      begin
-        #(12 * ring_period_ns + $urandom_range(900) / 100.0);
-        ring_pin_n = 1'b1;
-      end
-      begin
-        #(core_cycles * core_period_ns + between_core_edges());
-        core_pin_n = 1'b1;
-      end
-    join
-    wait (core_active && ring_active);
-    core_wait(4);
-  endtask
-
   // status registers at rest, read and held against the bench's counts
   task automatic status_settle(input int tokens, output logic [15:0] settled[4]);
     longint fill;
@@ -1237,6 +1221,257 @@
     end
   endtask
 
+  // status reads kept back to back while resets are stepped through the handshake
+  bit reader_on = 1'b0;
+  bit reader_busy = 1'b0;
+  longint core_left_ring = 0;
+  int reads_checked = 0;
+  int steps_checked = 0;
+  int reader_ids[$];
+  logic [4:0] reader_addresses[$];
+
+  // a core reset shorter than a ring cycle can fall between ring edges
+  always @(posedge core_active) begin
+    core_left_ring = ring_now + 1;
+  end
+
+  task automatic status_reader();
+    logic [4:0] pattern[4] = '{REG_FILL, REG_TOKENS, REG_DROPPED, REG_READY_LOW};
+    int id;
+    int count;
+    reader_busy = 1'b1;
+    count = 0;
+    while (reader_on) begin
+      if (ring_queue.size() < 2) begin
+        ring_issue(ring_header(1'b0, own_node(), pattern[count % 4]), 16'($urandom), id);
+        reader_ids.push_back(id);
+        reader_addresses.push_back(pattern[count % 4]);
+        count++;
+      end else begin
+        @(negedge ring_clk);
+      end
+    end
+    reader_busy = 1'b0;
+  endtask
+
+  task automatic reader_start();
+    ring_gap_pct = 0;
+    ring_mid_gap_pct = 0;
+    reader_on = 1'b1;
+    fork
+      status_reader();
+    join_none
+  endtask
+
+  // each read holds the last value, the cleared one or the reset value, and from 16 ring cycles after both domains
+  // are out of reset only the new one. TOKENS may be anywhere up to the limit while the core takes its configuration.
+  task automatic reader_check(input logic [15:0] previous[4], input int token_limit, input bit ring_was_reset, input string what);
+    logic [15:0] current[4];
+    longint bound;
+    longint sent;
+    int id;
+    int late;
+    logic [4:0] address;
+    logic [15:0] value;
+    bit dropped;
+    bit good;
+    reader_on = 1'b0;
+    wait (!reader_busy);
+    @(negedge core_clk);
+    current = '{16'(fill_estimate()), 16'h0000, 16'(dropped_count > 65535 ? 65535 : dropped_count),
+              16'(ready_low_count > 65535 ? 65535 : ready_low_count)};
+    bound = (core_left_ring > ring_leave_reset ? core_left_ring : ring_leave_reset) + 16;
+    late = 0;
+    while (reader_ids.size() > 0) begin
+      id = reader_ids.pop_front();
+      address = reader_addresses.pop_front();
+      ring_collect(id, value, dropped);
+      if (dropped) begin
+        if (!ring_was_reset) begin
+          mismatch($sformatf("%s: status read of register %h dropped without a ring reset", what, address));
+        end
+        continue;
+      end
+      sent = ring_sent_cycle[id];
+      reads_checked++;
+      if (address == REG_TOKENS) begin
+        good = value <= 16'(token_limit);
+      end else if (sent >= bound) begin
+        good = value === current[address - REG_FILL];
+      end else begin
+        good = value === previous[address - REG_FILL] || value === current[address - REG_FILL] || value === 16'h0000;
+      end
+      if (sent >= bound) begin
+        late++;
+      end
+      if ($isunknown(value) || !good) begin
+        mismatch($sformatf("%s: register %h reads %h %0d ring cycles after the ring logic left reset (core logic %0d), %s expected",
+                           what, address, value, sent - ring_leave_reset, core_left_ring - ring_leave_reset,
+                           address == REG_TOKENS ? $sformatf("0 to %0d", token_limit) :
+                           sent >= bound || previous[address - REG_FILL] == 16'h0000 ? $sformatf("%h", current[address - REG_FILL]) :
+                           $sformatf("%h or %h", previous[address - REG_FILL], current[address - REG_FILL])));
+      end
+    end
+    if (late < 4) begin
+      mismatch($sformatf("%s: only %0d status reads 16 ring cycles after both domains left reset", what, late));
+    end
+    steps_checked++;
+    ring_gap_pct = 20;
+    ring_mid_gap_pct = 20;
+  endtask
+
+  // tokens at rest: the whole configuration or, where a ring reset may have come first, none of it
+  task automatic expect_taken(input int limit, input bit may_lose, input string what);
+    logic [15:0] got;
+    logic [15:0] settled[4];
+    core_wait(120 + 16 * limit);
+    ring_wait(20);
+    ring_read(REG_TOKENS, got);
+    if (got !== 16'(limit) && !(may_lose && got === 16'h0000)) begin
+      mismatch($sformatf("%s: TOKENS %h at rest, %0d%s expected", what, got, limit, may_lose ? " or 0" : ""));
+    end
+    status_settle(got, settled);
+  endtask
+
+  task automatic stuffed_beats(input int count);
+    @(negedge core_clk);
+    repeat (count) directed_ctrl.push_back(16'hFFFF);
+    source_mode = SOURCE_LIST;
+    while (directed_ctrl.size() > 0 || source_valid) begin
+      @(negedge core_clk);
+    end
+    core_wait(8);
+    ring_wait(20);
+  endtask
+
+  // power-up with the ring first and its configuration written before the core leaves reset, then a second reset
+  // stepped into the first handshake
+  task automatic power_up_handshake(input string kind, input int offset, input int limit);
+    logic [15:0] zero[4] = '{default: 16'h0000};
+    int ids[6];
+    logic [15:0] data;
+    bit dropped;
+    real delay;
+    #(12 * ring_period_ns + $urandom_range(900) / 100.0);
+    ring_pin_n = 1'b1;
+    wait (ring_active);
+    reader_start();
+    ring_issue(ring_header(1'b1, own_node(), REG_GAIN), 16'h0000, ids[0]);
+    ring_issue(ring_header(1'b1, own_node(), REG_FILL_TARGET), 16'd128, ids[1]);
+    ring_issue(ring_header(1'b1, own_node(), REG_TOKEN_LIMIT), 16'(limit), ids[2]);
+    ring_issue(ring_header(1'b1, own_node(), REG_RATE_HI), 16'(RATE_FULL >> 16), ids[3]);
+    ring_issue(ring_header(1'b1, own_node(), REG_RATE_LO), 16'(RATE_FULL), ids[4]);
+    ring_issue(ring_header(1'b1, own_node(), REG_CONTROL), 16'h0001, ids[5]);
+    foreach (ids[i]) begin
+      ring_collect(ids[i], data, dropped);
+    end
+    set_pacing(RATE_FULL, 0, 128);
+    core_wait($urandom_range(20));
+    #(between_core_edges());
+    core_pin_n = 1'b1;
+    wait (core_active);
+    @(posedge ring_clk);
+    @(negedge core_clk);
+    delay = between_core_edges();
+    case (kind)
+      "core": begin
+        core_pin_pulse(offset * core_period_ns + delay, 8);
+      end
+      "ring": begin
+        ring_pin_pulse(offset * ring_period_ns + delay, 8);
+      end
+      "both": begin
+        fork
+          core_pin_pulse(offset * core_period_ns + delay, 8);
+          ring_pin_pulse(offset * core_period_ns + delay, 8);
+        join
+      end
+      default: ;
+    endcase
+    #(1);
+    wait (core_active && ring_active);
+    ring_wait(30);
+    reader_check(zero, limit, kind != "core" && kind != "none",
+                 $sformatf("power-up, %s reset %0d %s cycles into the first handshake", kind, offset, kind == "ring" ? "ring" : "core"));
+    expect_taken(limit, kind != "core" && kind != "none", $sformatf("power-up, %s reset %0d cycles into the first handshake", kind, offset));
+  endtask
+
+  // power-up with a second reset in the first handshake, of the kind and at the offset that the plusargs give
+  task automatic handshake_power_up(input int limit);
+    string kind;
+    int offset;
+    kind = "core";
+    offset = 11;
+    void'($value$plusargs("first_reset=%s", kind));
+    void'($value$plusargs("first_offset=%d", offset));
+    power_up_handshake(kind, offset, limit);
+    if (kind != "core" && kind != "none") begin
+      configure(1'b1, RATE_FULL, 0, 128, limit);
+      expect_taken(limit, 1'b0, "configured again after the power-up");
+    end
+  endtask
+
+  // a second core reset in each core cycle after a first one, from rest with status held
+  task automatic core_reset_steps(input int limit);
+    int core_steps;
+    real delay;
+    logic [15:0] previous[4];
+    core_steps = 72;
+    void'($value$plusargs("core_steps=%d", core_steps));
+    for (int step = 1; step <= core_steps; step++) begin
+      stuffed_beats(1 + step % 3);
+      status_settle(limit, previous);
+      reader_start();
+      ring_wait(2);
+      @(negedge core_clk);
+      delay = between_core_edges();
+      core_pin_pulse(delay, 8);
+      core_pin_pulse(step * core_period_ns, 8);
+      #(1);
+      wait (core_active);
+      ring_wait(30);
+      reader_check(previous, limit, 1'b0, $sformatf("core reset %0d core cycles after a core reset", step));
+      expect_taken(limit, 1'b0, $sformatf("core reset %0d core cycles after a core reset", step));
+    end
+    $display("handshake, power-up and core resets: %0d steps, %0d status reads checked", steps_checked, reads_checked);
+  endtask
+
+  // a ring reset, then both resets, in each ring cycle and half cycle after a core reset
+  task automatic ring_reset_steps(input int limit);
+    int ring_steps;
+    real delay;
+    logic [15:0] previous[4];
+    ring_steps = 12;
+    void'($value$plusargs("ring_steps=%d", ring_steps));
+    for (int both = 0; both < 2; both++) begin
+      for (int step = 0; step < 2 * ring_steps; step++) begin
+        stuffed_beats(1 + step % 3);
+        status_settle(limit, previous);
+        reader_start();
+        ring_wait(2);
+        @(negedge core_clk);
+        delay = between_core_edges();
+        core_pin_pulse(delay, 8);
+        fork
+          ring_pin_pulse((step % ring_steps) * ring_period_ns + (step >= ring_steps ? ring_period_ns / 2 : 0.0), 8);
+          if (both) begin
+            core_pin_pulse((step % ring_steps) * ring_period_ns + (step >= ring_steps ? ring_period_ns / 2 : 0.0), 8);
+          end
+        join
+        #(1);
+        wait (core_active && ring_active);
+        ring_wait(30);
+        reader_check(previous, limit, 1'b1, $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset",
+                                                     step % ring_steps, step >= ring_steps ? 5 : 0));
+        expect_taken(limit, 1'b1, $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset",
+                                             step % ring_steps, step >= ring_steps ? 5 : 0));
+        configure(1'b1, RATE_FULL, 0, 128, limit);
+        expect_taken(limit, 1'b0, "configured again after a ring reset");
+      end
+    end
+    $display("handshake, ring and both resets: %0d steps, %0d status reads checked", steps_checked, reads_checked);
+  endtask
+
   // runs
   task automatic run_workload();
     longint beats;
@@ -2010,6 +2245,13 @@
       reset_ring(8);
       status_watch(1'b0, settled, "ring reset alone at rest");
     join
+
+    // from both resets, configured again, each ring cycle of the status handshake
+    quiesce(3000);
+    reset_both(200, 8, 0.0);
+    configure(1'b1, RATE_FULL, 0, 128, 5);
+    expect_taken(5, 1'b0, "configured for the stepped ring resets");
+    ring_reset_steps(5);
   endtask
 
   // after overlapping resets the stream is disabled, unless the core left reset before the ring logic entered it
@@ -2067,9 +2309,13 @@
     bit dropped;
     int sweep;
     logic [15:0] settled[4];
+    handshake_power_up(5);
+    core_reset_steps(5);
+
+    // the ring logic ahead of the core logic, as at power-up
     fork
-      power_up_ring_first(250);
-      status_watch(1'b1, settled, "power-up, the ring logic ahead of the core logic");
+      reset_both(250, 12, 0.0);
+      status_watch(1'b1, settled, "both resets, the ring logic ahead of the core logic");
     join
 
     // from a random start: configuration, traffic and moment
--- a/tb/txs_top_tasks.svh
+++ b/tb/txs_top_tasks.svh
@@ -1273,6 +1273,302 @@
   endtask
 
   // ring reset alone in mid-traffic, with frames on the ring
+  // status reads kept back to back while resets are stepped through the handshake, at the top node and stream 0
+  bit reader_on = 0;
+  bit reader_busy = 0;
+  int reader_ids [$];
+  int reader_nodes [$];
+  int reader_addresses [$];
+  longint core_left_ring = 0;
+  int reads_checked = 0;
+  int steps_checked = 0;
+
+  // a core reset shorter than a ring cycle can fall between ring edges
+  always @(posedge core_clk) begin
+    if (core_resetting()) core_left_ring = ring_cycle + 1;
+  end
+
+  task automatic status_reader();
+    int nodes [7] = '{TOP_NODE, 1, TOP_NODE, 1, TOP_NODE, 1, 1};
+    int addresses [7] = '{CREDITS, FILL, QUEUE_STATUS, TOKENS, BULK_DISCARDED, DROPPED, READY_LOW};
+    int id;
+    int count;
+    reader_busy = 1;
+    count = 0;
+    while (reader_on) begin
+      if (tx_header.size() < 2) begin
+        ring_post(nodes[count % 7], 0, addresses[count % 7], 16'(random32()), 0, id);
+        reader_ids.push_back(id);
+        reader_nodes.push_back(nodes[count % 7]);
+        reader_addresses.push_back(addresses[count % 7]);
+        count++;
+      end else begin
+        @(posedge ring_clk);
+      end
+    end
+    reader_busy = 0;
+  endtask
+
+  task automatic reader_start();
+    reader_on = 1;
+    fork
+      status_reader();
+    join_none
+  endtask
+
+  // what the core holds at rest, from the bench's counts
+  function automatic logic [15:0] status_now(int node, int address, int tokens);
+    if (node == TOP_NODE) begin
+      if (address == CREDITS) return 16'(tp_pool);
+      if (address == QUEUE_STATUS) return 16'(expected_status());
+      return 16'(bulk_discarded > 65535 ? 65535 : bulk_discarded);
+    end
+    if (address == TOKENS) return 16'(tokens);
+    if (address == DROPPED) return 16'(dropped[0] > 65535 ? 65535 : dropped[0]);
+    if (address == READY_LOW) return 16'(dp_low_cycles[0]);
+    return 16'h0000;
+  endfunction
+
+  // the reads go out back to back, so the values are of one moment within a few ring cycles
+  task automatic handshake_settle(int tokens, output logic [15:0] settled [2][32]);
+    int nodes [7] = '{TOP_NODE, 1, TOP_NODE, 1, TOP_NODE, 1, 1};
+    int addresses [7] = '{CREDITS, FILL, QUEUE_STATUS, TOKENS, BULK_DISCARDED, DROPPED, READY_LOW};
+    int ids [7];
+    logic [15:0] value;
+    for (int i = 0; i < 7; i++) ring_post(nodes[i], 0, addresses[i], 16'(random32()), 0, ids[i]);
+    ring_wait(ids[6]);
+    for (int i = 0; i < 7; i++) begin
+      value = ring_result[ids[i]];
+      settled[nodes[i]][addresses[i]] = value;
+      if (ring_lost[ids[i]]) fail($sformatf("read of node %0d register %02h lost on the ring", nodes[i], addresses[i]));
+      else if (value !== status_now(nodes[i], addresses[i], tokens)) begin
+        fail($sformatf("node %0d register %02h reads %04h at rest, %04h expected", nodes[i], addresses[i], value,
+                       status_now(nodes[i], addresses[i], tokens)));
+      end
+    end
+  endtask
+
+  // each read holds the last value, the cleared one or the reset value, and from 16 ring cycles after both domains
+  // are out of reset only the new one. CREDITS and TOKENS may be anywhere up to the pool and the limit while the
+  // transport returns its pool and the core takes its configuration.
+  task automatic reader_check(logic [15:0] previous [2][32], int limit, bit ring_was_reset, string what);
+    longint bound;
+    longint sent;
+    int id;
+    int node;
+    int address;
+    int late;
+    logic [15:0] value;
+    logic [15:0] old_value;
+    logic [15:0] new_value;
+    bit good;
+    reader_on = 0;
+    while (reader_busy) @(posedge ring_clk);
+    bound = (core_left_ring > ring_rise_edge + 5 ? core_left_ring : ring_rise_edge + 5) + 16;
+    late = 0;
+    while (reader_ids.size() > 0) begin
+      id = reader_ids.pop_front();
+      node = reader_nodes.pop_front();
+      address = reader_addresses.pop_front();
+      ring_wait(id);
+      if (ring_lost[id]) begin
+        if (!ring_was_reset) fail($sformatf("%s: status read of node %0d register %02h lost without a ring reset", what, node, address));
+        continue;
+      end
+      sent = ring_sent[id];
+      value = ring_result[id];
+      old_value = previous[node][address];
+      new_value = status_now(node, address, limit);
+      reads_checked++;
+      if (node != TOP_NODE && address == TOKENS) good = value <= 16'(limit);
+      else if (sent >= bound) good = value === new_value;
+      else if (node == TOP_NODE && address == CREDITS) good = value <= 16'(tp_pool);
+      else good = value === old_value || value === new_value || value === 16'h0000;
+      if (sent >= bound) late++;
+      if ($isunknown(value) || !good) begin
+        fail($sformatf("%s: node %0d register %02h reads %04h %0d ring cycles after the ring logic left reset (core logic %0d), %s expected",
+                       what, node, address, value, sent - ring_rise_edge - 4, core_left_ring - ring_rise_edge - 4,
+                       node != TOP_NODE && address == TOKENS ? $sformatf("0 to %0d", limit) :
+                       sent >= bound || old_value == 16'h0000 && new_value == 16'h0000 ? $sformatf("%04h", new_value) :
+                       node == TOP_NODE && address == CREDITS ? $sformatf("0 to %0d", tp_pool) :
+                       $sformatf("%04h, %04h or 0000", old_value, new_value)));
+      end
+    end
+    if (late < 4) fail($sformatf("%s: only %0d status reads 16 ring cycles after both domains left reset", what, late));
+    steps_checked++;
+  endtask
+
+  // tokens of stream 0 and a bulk packet on queue 0: the whole configuration or, where a ring reset may have come
+  // first, none of it
+  task automatic expect_taken(int limit, bit may_lose, string what);
+    logic [15:0] value;
+    wait_cycles(16 * limit);
+    ring_read(1, TOKENS, value);
+    if (value !== 16'(limit) && !(may_lose && value === 16'h0000)) begin
+      fail($sformatf("%s: stream 0 TOKENS %04h, %0d%s expected", what, value, limit, may_lose ? " or 0" : ""));
+    end
+    if (!may_lose) begin
+      script_packet(0, 1 + below(3));
+      script_wait(200);
+      for (int i = 0; i < 100 && bulk_expect_length[0].size() > 0; i++) wait_cycles(4);
+      if (bulk_expect_length[0].size() > 0) fail($sformatf("%s: a packet of queue 0 not sent, QUEUE_ENABLE not taken", what));
+    end
+  endtask
+
+  // all-stuffing DP beats and bulk beats without a first one, so DROPPED and BULK_DISCARDED are not 0
+  task automatic discarded_beats(int count);
+    for (int i = 0; i < count; i++) script_beat(1, 0, 0);
+    dp_source(0, 100, 100, count);
+    script_wait(200);
+    for (int i = 0; i < 200 && dp_budget[0] != 0; i++) wait_cycles(1);
+    dp_valid_percent[0] = 0;
+    wait_cycles(8);
+    wait_ring_cycles(20);
+  endtask
+
+  task automatic configure_handshake(int limit);
+    int id;
+    stream_setup(0, FULL_RATE, 0, 128, limit, 1);
+    ring_post(TOP_NODE, 1, QUEUE_ENABLE, 16'h0001, 0, id);
+    ring_wait(id);
+  endtask
+
+  // power-up with the ring first and both nodes configured before the core leaves reset, then a second reset
+  // stepped into the first handshake
+  task automatic power_up_handshake(string kind, int offset, int limit);
+    logic [15:0] zero [2][32];
+    real delay;
+    for (int node = 0; node < 2; node++) begin
+      for (int address = 0; address < 32; address++) zero[node][address] = 16'h0000;
+    end
+    repeat (12) @(posedge ring_clk);
+    #(ring_period * (0.15 + 0.6 * fraction()));
+    ring_rst_n = 1;
+    while (ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
+    reader_start();
+    configure_handshake(limit);
+    wait_cycles(below(20));
+    @(posedge core_clk);
+    #(core_period * (0.15 + 0.6 * fraction()));
+    core_rst_n = 1;
+    while (core_resetting()) @(posedge core_clk);
+    @(posedge ring_clk);
+    @(posedge core_clk);
+    delay = core_period * (0.15 + 0.6 * fraction());
+    fork
+      if (kind == "core" || kind == "both") begin
+        #(offset * core_period + delay);
+        core_rst_n = 0;
+        #(8 * core_period);
+        core_rst_n = 1;
+      end
+      if (kind == "ring" || kind == "both") begin
+        #(offset * (kind == "ring" ? ring_period : core_period) + delay);
+        ring_rst_n = 0;
+        #(8 * ring_period);
+        ring_rst_n = 1;
+      end
+    join
+    wait_cycles(8);
+    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
+    wait_ring_cycles(26);
+    reader_check(zero, limit, kind == "ring" || kind == "both",
+                 $sformatf("power-up, %s reset %0d %s cycles into the first handshake", kind, offset, kind == "ring" ? "ring" : "core"));
+    expect_taken(limit, kind == "ring" || kind == "both", $sformatf("power-up, %s reset %0d cycles into the first handshake", kind, offset));
+  endtask
+
+  // power-up with a second reset in the first handshake, of the kind and at the offset that the plusargs give
+  task automatic handshake_power_up(int limit);
+    string kind;
+    int offset;
+    kind = "core";
+    offset = 11;
+    void'($value$plusargs("first_reset=%s", kind));
+    void'($value$plusargs("first_offset=%d", offset));
+    power_up_handshake(kind, offset, limit);
+    if (kind == "ring" || kind == "both") begin
+      configure_handshake(limit);
+      expect_taken(limit, 0, "configured again after the power-up");
+    end
+  endtask
+
+  // a second core reset in each core cycle after a first one, from rest with status held
+  task automatic core_reset_steps(int limit);
+    int core_steps;
+    real delay;
+    logic [15:0] previous [2][32];
+    core_steps = 60;
+    void'($value$plusargs("core_steps=%d", core_steps));
+    for (int step = 1; step <= core_steps; step++) begin
+      discarded_beats(1 + step % 3);
+      handshake_settle(limit, previous);
+      reader_start();
+      wait_ring_cycles(2);
+      @(posedge core_clk);
+      delay = core_period * (0.15 + 0.6 * fraction());
+      #(delay);
+      core_rst_n = 0;
+      #(8 * core_period);
+      core_rst_n = 1;
+      #(step * core_period);
+      core_rst_n = 0;
+      #(8 * core_period);
+      core_rst_n = 1;
+      wait_cycles(8);
+      wait_ring_cycles(26);
+      reader_check(previous, limit, 0, $sformatf("core reset %0d core cycles after a core reset", step));
+      expect_taken(limit, 0, $sformatf("core reset %0d core cycles after a core reset", step));
+    end
+    $display("handshake, power-up and core resets: %0d steps, %0d status reads checked", steps_checked, reads_checked);
+  endtask
+
+  // a ring reset, then both resets, in each ring cycle and half cycle after a core reset
+  task automatic ring_reset_steps(int limit);
+    int ring_steps;
+    real delay;
+    logic [15:0] previous [2][32];
+    ring_steps = 12;
+    void'($value$plusargs("ring_steps=%d", ring_steps));
+    for (int both = 0; both < 2; both++) begin
+      for (int step = 0; step < 2 * ring_steps; step++) begin
+        string what;
+        what = $sformatf("%s %0d.%0d ring cycles after a core reset", both ? "both resets" : "ring reset", step % ring_steps,
+                         step >= ring_steps ? 5 : 0);
+        discarded_beats(1 + step % 3);
+        handshake_settle(limit, previous);
+        reader_start();
+        wait_ring_cycles(2);
+        @(posedge core_clk);
+        delay = core_period * (0.15 + 0.6 * fraction());
+        #(delay);
+        core_rst_n = 0;
+        #(8 * core_period);
+        core_rst_n = 1;
+        #((step % ring_steps) * ring_period + (step >= ring_steps ? ring_period / 2.0 : 0.0));
+        fork
+          begin
+            ring_rst_n = 0;
+            #(8 * ring_period);
+            ring_rst_n = 1;
+          end
+          if (both) begin
+            core_rst_n = 0;
+            #(8 * core_period);
+            core_rst_n = 1;
+          end
+        join
+        wait_cycles(8);
+        while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
+        wait_ring_cycles(26);
+        reader_check(previous, limit, 1, what);
+        expect_taken(limit, 1, what);
+        configure_handshake(limit);
+        expect_taken(limit, 0, $sformatf("configured again after the %s", what));
+      end
+    end
+    $display("handshake, ring and both resets: %0d steps, %0d status reads checked", steps_checked, reads_checked);
+  endtask
+
   task automatic test_reset_ring();
     int id;
     int first_id;
@@ -1366,6 +1662,22 @@
     queue_enable(8'hFF);
     drain(6000);
     end_checks();
+
+    // from both resets, configured again, each ring cycle of the status handshake
+    bulk_mode = OFF;
+    tp_drain = 100;
+    tp_return = 100;
+    tp_store = 0;
+    tp_noise = 0;
+    tp_pool_next = 16;
+    both_reset(55 + below(8), 8 + below(4));
+    wait_cycles(8);
+    while (core_resetting() || ring_low || ring_cycle < ring_rise_edge + 5) @(posedge ring_clk);
+    configure_handshake(5);
+    expect_taken(5, 0, "configured for the stepped ring resets");
+    ring_reset_steps(5);
+    drain(2000);
+    end_checks();
   endtask
 
   // both resets at their minimum length, alone and together, from random traffic states
@@ -1470,8 +1782,15 @@
     int mark;
     logic [7:0] seen [2];
     int kind_of [2];
-    tp_pool = 256;
-    start_up(10 + below(8), 8 + below(4));
+    tp_pool = 16;
+    handshake_power_up(5);
+    core_reset_steps(5);
+
+    // both resets, the core leaving reset after the ring logic has entered it, as at power-up
+    drain(2000);
+    tp_pool_next = 256;
+    both_reset(55 + below(8), 8 + below(4));
+    wait_cycles(8);
     bulk_setup(8'h0F);
     ring_settle();
     bulk_mode = RANDOM_LENGTH;
