  // deficit round robin reference, kept as the set of scheduler states that the stated timing leaves open
  localparam logic [1:0] TURN_CURRENT = 2'd0;
  localparam logic [1:0] TURN_PASSING = 2'd1;
  localparam logic [1:0] TURN_IDLE = 2'd2;
  localparam logic [1:0] TURN_FINISHING = 2'd3;
  localparam int TURN_STATES = 96;

  // lo and hi bound the cycle of the state's next decision (passing, idle) or of its last one (current)
  typedef struct packed {
    logic [1:0] mode;
    logic [2:0] queue;
    logic [2:0] last;
    logic switched;
    longint lo;
    longint hi;
    logic [7:0][8:0] deficit;
  } turn_t;

  turn_t turns [$];
  turn_t turn_work [$];
  turn_t turn_out [$];
  bit turn_overflow = 0;
  longint turn_close [8][$];
  int turn_length [8][$];
  logic [7:0] turn_mask = 0;
  logic [7:0] turn_mask_before = 0;
  longint turn_window_lo = 0;
  longint turn_window_hi = 0;
  bit turn_auto = 0;
  bit trace_drr = 0;
  int drr_checked = 0;
  int drr_single = 0;
  int drr_checked_total = 0;
  int drr_arms = 0;
  int drr_mismatches = 0;
  int last_bulk_queue = 7;
  longint stream_grants [$];

  function automatic int quantum_of(int q);
    int value;
    value = drr_quantum[q] & 255;
    return value == 0 ? 1 : value;
  endfunction

  // a packet whose last beat is taken at edge e is held from cycle e + 2
  function automatic bit held(int q, int index, longint t);
    return turn_length[q].size() > index && turn_close[q][index] + 2 <= t;
  endfunction

  function automatic int next_turn(int from, longint t, logic [7:0] mask);
    for (int i = 1; i <= 8; i++) begin
      int q;
      q = (from + i) % 8;
      if (mask[q] && held(q, 0, t)) return q;
    end
    return -1;
  endfunction

  // the core takes a new QUEUE_ENABLE at an unknown cycle of its window
  function automatic bit mask_allowed(turn_t h, bit use_new, longint t);
    if (use_new) return h.switched || t >= turn_window_lo;
    return !h.switched && t < turn_window_hi;
  endfunction

  // a stream packet on egress may defer the choice of a bulk queue
  function automatic int idle_slack(longint t);
    foreach (stream_grants[i]) begin
      if (stream_grants[i] >= t - 12 && stream_grants[i] <= t + 12) return 12;
    end
    return 1;
  endfunction

  function automatic bit same_state(turn_t a, turn_t b);
    a.lo = 0;
    a.hi = 0;
    b.lo = 0;
    b.hi = 0;
    return a == b;
  endfunction

  function automatic void turn_keep(turn_t h);
    foreach (turn_out[i]) begin
      if (same_state(turn_out[i], h)) begin
        if (h.lo < turn_out[i].lo) turn_out[i].lo = h.lo;
        if (h.hi > turn_out[i].hi) turn_out[i].hi = h.hi;
        return;
      end
    end
    if (turn_out.size() >= TURN_STATES) turn_overflow = 1;
    else turn_out.push_back(h);
  endfunction

  // queue n becomes the current one at a cycle in [a, b]
  function automatic void turn_take(turn_t h, int n, longint a, longint b, bit use_new);
    int sum;
    sum = int'(h.deficit[n]) + quantum_of(n);
    if (sum > 511) sum = 511;
    h.deficit[n] = 9'(sum);
    h.switched = use_new;
    h.queue = 3'(n);
    if (turn_length[n][0] <= sum) begin
      h.mode = TURN_CURRENT;
      h.lo = a;
      h.hi = b;
      turn_keep(h);
    end else begin
      h.mode = TURN_PASSING;
      h.lo = a + 1;
      h.hi = b + 2;
      turn_work.push_back(h);
    end
  endfunction

  function automatic void turn_outcome(turn_t h, int n, longint a, longint b, bit use_new);
    if (n >= 0) begin
      turn_take(h, n, a, b, use_new);
    end else begin
      h.mode = TURN_IDLE;
      h.lo = a;
      h.hi = b;
      h.switched = use_new;
      turn_work.push_back(h);
    end
  endfunction

  // the turn passes to the next queue holding a closed packet when the decision falls
  function automatic void expand_passing(turn_t h, longint limit);
    longint top;
    if (h.lo > limit) begin
      turn_keep(h);
      return;
    end
    top = h.hi < limit ? h.hi : limit;
    if (h.hi > limit) begin
      turn_t later;
      later = h;
      later.lo = limit + 1;
      turn_keep(later);
    end
    for (int use_new = 0; use_new < 2; use_new++) begin
      int run_next;
      longint run_start;
      run_next = -2;
      run_start = 0;
      for (longint t = h.lo; t <= top + 1; t++) begin
        int n;
        n = -2;
        if (t <= top && mask_allowed(h, 1'(use_new), t)) n = next_turn(h.queue, t, use_new ? turn_mask : turn_mask_before);
        if (n != run_next) begin
          if (run_next != -2) turn_outcome(h, run_next, run_start, t - 1, 1'(use_new));
          run_next = n;
          run_start = t;
        end
      end
    end
  endfunction

  // with every queue empty the turn goes to the first queue after the last one served that holds a packet
  function automatic void expand_idle(turn_t h, longint limit);
    bit later;
    later = 0;
    for (int use_new = 0; use_new < 2; use_new++) begin
      logic [7:0] mask;
      longint start;
      longint first;
      longint stop;
      int run_next;
      longint run_start;
      if (!use_new && h.switched) continue;
      mask = use_new ? turn_mask : turn_mask_before;
      start = h.lo;
      if (use_new && !h.switched && start < turn_window_lo) start = turn_window_lo;
      first = -1;
      for (longint t = start; t <= limit && first < 0; t++) begin
        if (!use_new && t >= turn_window_hi) break;
        if (next_turn(h.last, t, mask) >= 0) first = t;
      end
      if (first < 0) begin
        later = 1;
        continue;
      end
      stop = h.hi > first ? h.hi : first;
      if (use_new && !h.switched && turn_window_hi > stop) stop = turn_window_hi;
      stop += idle_slack(first);
      if (!use_new && stop >= turn_window_hi) stop = turn_window_hi - 1;
      if (stop > limit) begin
        later = 1;
        stop = limit;
      end
      run_next = -2;
      run_start = 0;
      for (longint t = first; t <= stop + 1; t++) begin
        int n;
        n = t <= stop ? next_turn(h.last, t, mask) : -2;
        if (n != run_next) begin
          if (run_next >= 0) turn_take(h, run_next, run_start, t - 1, 1'(use_new));
          run_next = n;
          run_start = t;
        end
      end
    end
    if (later) begin
      if (h.lo <= limit) h.lo = limit + 1;
      if (h.hi < h.lo) h.hi = h.lo;
      turn_keep(h);
    end
  endfunction

  // follow every state to its next grant, or to the given cycle
  function automatic void turn_expand(longint limit);
    turn_out.delete();
    turn_work = turns;
    turn_overflow = 0;
    for (int guard = 0; turn_work.size() > 0 && !turn_overflow; guard++) begin
      turn_t h;
      h = turn_work.pop_front();
      if (guard > 20000) turn_overflow = 1;
      case (h.mode)
        TURN_PASSING: expand_passing(h, limit);
        TURN_IDLE: expand_idle(h, limit);
        default: turn_keep(h);
      endcase
    end
  endfunction

  function automatic void turn_disarm(string why);
    if (turns.size() > 0) begin
      note($sformatf("DRR reference stops (%s) after %0d packets, %0d of them with a single prediction", why, drr_checked, drr_single));
    end
    turns.delete();
  endfunction

  // state listing for +trace_drr
  function automatic void turn_trace(int x, longint g, int length);
    string line;
    line = $sformatf("TRACE grant g=%0d q=%0d len=%0d states=%0d:", g, x, length, turns.size());
    foreach (turns[i]) line = {line, $sformatf(" [m%0d q%0d l%0d s%0d %0d..%0d d%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d]", turns[i].mode, turns[i].queue, turns[i].last, turns[i].switched, turns[i].lo, turns[i].hi,
      turns[i].deficit[0], turns[i].deficit[1], turns[i].deficit[2], turns[i].deficit[3], turns[i].deficit[4], turns[i].deficit[5], turns[i].deficit[6], turns[i].deficit[7])};
    $display("%s", line);
    line = "TRACE   queues:";
    for (int q = 0; q < 8; q++) begin
      line = {line, $sformatf(" q%0d:", q)};
      for (int i = 0; i < turn_length[q].size() && i < 4; i++) line = {line, $sformatf("%0d@%0d,", turn_length[q][i], turn_close[q][i])};
    end
    line = {line, " streams:"};
    foreach (stream_grants[i]) line = {line, $sformatf("%0d,", stream_grants[i])};
    $display("%s mask %02h/%02h window %0d..%0d quanta %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d", line, turn_mask_before, turn_mask, turn_window_lo, turn_window_hi,
             quantum_of(0), quantum_of(1), quantum_of(2), quantum_of(3), quantum_of(4), quantum_of(5), quantum_of(6), quantum_of(7));
  endfunction

  // a bulk grant at cycle g, seen at the egress pins 7 cycles later
  function automatic void turn_granted(int x, longint g);
    logic [7:0] predicted;
    int length;
    if (turn_length[x].size() == 0) return;
    length = turn_length[x][0];
    if (trace_drr) turn_trace(x, g, length);
    if (turns.size() > 0) begin
      turn_expand(g - 1);
      if (turn_overflow) begin
        turn_disarm("too many open states");
      end else begin
        predicted = 0;
        foreach (turn_out[i]) begin
          if ((turn_out[i].mode == TURN_CURRENT || turn_out[i].mode == TURN_FINISHING) && turn_out[i].lo <= g - 1) predicted[turn_out[i].queue] = 1;
        end
        if (!predicted[x]) begin
          fail($sformatf("DRR order: queue %0d granted in cycle %0d, the reference allows queues %08b (%0d states)", x, g, predicted, turn_out.size()));
          drr_mismatches++;
          turn_disarm("mismatch");
        end else begin
          turn_t next [$];
          drr_checked++;
          if (predicted == 8'(1 << x)) drr_single++;
          foreach (turn_out[i]) begin
            turn_t h;
            h = turn_out[i];
            if ((h.mode == TURN_CURRENT || h.mode == TURN_FINISHING) && h.queue == 3'(x) && h.lo <= g - 1) begin
              for (longint t = g - 1; t <= g; t++) begin
                turn_t k;
                int left;
                k = h;
                k.last = 3'(x);
                left = int'(h.deficit[x]) - length;
                if (held(x, 1, t)) begin
                  k.deficit[x] = 9'(left);
                  k.mode = h.mode == TURN_CURRENT && turn_length[x][1] <= left ? TURN_CURRENT : TURN_PASSING;
                end else begin
                  k.deficit[x] = 0;
                  k.mode = TURN_PASSING;
                end
                k.lo = t;
                k.hi = t;
                next.push_back(k);
              end
            end
          end
          turn_out.delete();
          foreach (next[i]) turn_keep(next[i]);
          turns = turn_out;
          if (turn_overflow) turn_disarm("too many open states");
        end
      end
    end
    void'(turn_close[x].pop_front());
    void'(turn_length[x].pop_front());
  endfunction

  function automatic void turn_arm_idle(int last, longint lo, logic [7:0] mask_before, logic [7:0] mask_after, longint window_lo, longint window_hi);
    turn_t h;
    h = '0;
    h.mode = TURN_IDLE;
    h.last = 3'(last);
    h.lo = lo;
    h.hi = lo;
    h.switched = window_hi == 0;
    turn_mask_before = mask_before;
    turn_mask = mask_after;
    turn_window_lo = window_lo;
    turn_window_hi = window_hi;
    turns.delete();
    turns.push_back(h);
    drr_arms++;
  endfunction

  // every queue empty: each deficit is 0 and the turn goes after the last queue served
  function automatic void turn_watch();
    if (!turn_auto || turns.size() > 0 || cycle <= turn_window_hi) return;
    if (egress_in_packet && egress_source >= 4) return;
    for (int q = 0; q < 8; q++) begin
      if (turn_length[q].size() > 0) return;
    end
    turn_arm_idle(last_bulk_queue, cycle - 1, turn_mask, turn_mask, 0, 0);
  endfunction

  // every queue is disabled after a core reset until the ring's QUEUE_ENABLE reaches the core
  function automatic void turn_restart();
    for (int q = 0; q < 8; q++) begin
      turn_close[q].delete();
      turn_length[q].delete();
    end
    turns.delete();
    last_bulk_queue = 7;
    if (turn_auto) turn_arm_idle(7, core_rise_edge + 4, 8'h00, turn_mask, core_rise_edge + 4, core_rise_edge + 300);
  endfunction

  // a QUEUE_ENABLE write while traffic runs
  function automatic void turn_enable(logic [7:0] mask, int span);
    if (turns.size() > 0 && cycle <= turn_window_hi) turn_disarm("a second QUEUE_ENABLE write inside the window of the first");
    if (turns.size() > 0 && (turn_mask & ~mask) != 0) turn_disarm("a queue disabled while traffic runs");
    turn_mask_before = turn_mask;
    turn_mask = mask;
    turn_window_lo = cycle;
    turn_window_hi = cycle + span;
    foreach (turns[i]) turns[i].switched = 0;
  endfunction

  // a QUEUE_ENABLE write that reached the core while nothing could be granted
  function automatic void turn_enable_quiet(logic [7:0] mask);
    turn_t next [$];
    turn_expand(cycle - 8);
    if (turn_overflow) begin
      turn_disarm("too many open states");
      return;
    end

    // a queue disabled in its turn sends a packet already chosen, or else passes the turn and keeps its deficit,
    // quantum included. The bench does not see whether the scheduler had chosen it, so both states are kept.
    foreach (turn_out[i]) begin
      turn_t h;
      h = turn_out[i];
      h.switched = 1;
      if (h.mode == TURN_CURRENT && !mask[h.queue]) begin
        h.mode = TURN_FINISHING;
        next.push_back(h);
        h.mode = TURN_PASSING;
        h.lo = cycle - 8;
        h.hi = cycle - 8;
      end
      if (h.mode == TURN_IDLE && h.lo < cycle - 8) h.lo = cycle - 8;
      if (h.hi < h.lo) h.hi = h.lo;
      next.push_back(h);
    end
    turn_out.delete();
    foreach (next[i]) turn_keep(next[i]);
    if (turn_overflow) begin
      turn_disarm("too many open states");
      return;
    end
    turns = turn_out;
    turn_mask_before = mask;
    turn_mask = mask;
    turn_window_lo = 0;
    turn_window_hi = 0;
  endfunction

  // all queues disabled in the core and every deficit 0, then one QUEUE_ENABLE write
  function automatic void drr_arm(logic [7:0] mask, int span);
    turn_arm_idle(last_bulk_queue, cycle, 8'h00, mask, cycle, cycle + span);
  endfunction

  function automatic void drr_count_reset();
    drr_checked_total += drr_checked;
    drr_checked = 0;
    drr_single = 0;
  endfunction
