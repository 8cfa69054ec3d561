module txs_drr (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      queue_enable,
  input  logic [7:0][7:0] quantum_setting,
  input  logic [7:0]      nonempty,
  input  logic [7:0]      multiple,
  input  logic [7:0]      triple,
  input  logic [7:0][3:0] head_length,
  input  logic [7:0][3:0] second_length,
  input  logic [7:0][3:0] third_length,
  input  logic [7:0]      push_select,
  input  logic [3:0]      push_length,
  input  logic            grant,
  input  logic            hold,
  output logic            candidate_valid,
  output logic [7:0]      candidate_queue,
  output logic [3:0]      candidate_length,
  output logic [7:0]      release_queue
);

  // the candidate is the packet the deficit round robin sends next, with the deficit left after it
  logic [8:0]       candidate_deficit;
  logic [7:0]       candidate_quantum;
  logic             candidate_quantum_large;
  logic [7:0]       pointer;

  logic [7:0][7:0]  quantum;
  logic [7:0]       queue_nonempty;
  logic [7:0]       queue_multiple;
  logic [7:0][3:0]  queue_head;
  logic [7:0][3:0]  queue_second;
  logic [7:0]       eligible;

  logic [7:0][8:0]  deficit;
  logic [7:0][9:0]  turn_sum;
  logic [7:0][8:0]  turn_left;
  logic [7:0][8:0]  turn_deficit;
  logic [7:0]       push_empty;
  logic [7:0][7:0]  quantum_previous;
  logic [7:0]       quantum_changed;
  logic [7:0]       start_fit;
  logic [7:0][8:0]  start_deficit;
  logic [7:0]       stale;

  logic             candidate_multiple;
  logic [7:0]       candidate_quantum_now;
  logic             candidate_enable;
  logic [3:0]       candidate_second;
  logic             keep_turn;
  logic             continue_fit;
  logic             continue_turn;
  logic [8:0]       continue_deficit;
  logic [4:0]       restart_small_sum;
  logic             restart_fit;
  logic [9:0]       restart_sum;
  logic [8:0]       restart_deficit;
  logic [8:0]       self_pass_deficit;

  logic [7:0]       other_eligible;
  logic             other_found;
  logic [7:0]       target;
  logic             target_found;
  logic             target_stale;
  logic             target_fit;
  logic [3:0]       target_length;
  logic [8:0]       target_deficit;
  logic [7:0]       target_quantum;

  logic             push;
  logic             push_enable;
  logic [7:0]       push_quantum;
  logic             push_fit;
  logic [8:0]       push_deficit;

  logic             load;
  logic [7:0]       load_queue;
  logic [3:0]       load_length;
  logic [8:0]       load_deficit;
  logic [7:0]       load_quantum;
  logic             keep;
  logic             drop;
  logic [9:0]       drop_sum;
  logic [8:0]       drop_deficit;
  logic             pass;
  logic             self_pass;
  logic             move_pointer;
  logic [7:0]       pointer_next;

  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [7:0] start);
    logic [15:0] doubled;
    logic [15:0] seen;
    logic [15:0] first;
    doubled = {request, request & ~(start - 8'd1)};
    seen[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      seen[i] = seen[i - 1] | doubled[i - 1];
    end
    first = doubled & ~seen;
    return first[15:8] | first[7:0];
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] select);
    return {select[6:0], select[7]};
  endfunction

  // a quantum of 0 acts as 1
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      quantum[q] = quantum_setting[q] | {7'd0, quantum_setting[q] == 8'd0};
    end
  end

  // the FIFO drops a granted packet one cycle late, so look one entry further meanwhile
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      queue_nonempty[q] = release_queue[q] ? multiple[q] : nonempty[q];
      queue_multiple[q] = release_queue[q] ? triple[q] : multiple[q];
      queue_head[q] = release_queue[q] ? second_length[q] : head_length[q];
      queue_second[q] = release_queue[q] ? third_length[q] : second_length[q];
    end
  end

  assign eligible = queue_nonempty & queue_enable;

  // precomputed turn start of every queue, stale for one cycle after its deficit or head changes and in the cycle
  // its quantum changes. A queue disabled during its turn keeps its deficit, so the deficit saturates at the add.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      turn_sum[q] = {1'b0, deficit[q]} + {2'd0, quantum[q]};
      turn_left[q] = 9'(turn_sum[q]) - {5'd0, queue_head[q]};
      turn_deficit[q] = turn_sum[q][9] ? {5'h1F, ~queue_head[q]} : turn_left[q];
    end
  end

  // an empty queue has no deficit, so a packet closing on it starts like a push
  assign push_empty = push_select & ~queue_nonempty;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (push_empty[q]) begin
        start_fit[q] <= push_fit;
        start_deficit[q] <= push_deficit;
      end else begin
        start_fit[q] <= {6'd0, queue_head[q]} <= turn_sum[q];
        start_deficit[q] <= turn_deficit[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    quantum_previous <= quantum_setting;
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      quantum_changed[q] = quantum_setting[q] != quantum_previous[q];
    end
  end

  // the candidate's queue after its grant, and the quantum that the core holds for it
  always_comb begin
    candidate_multiple = |(queue_multiple & candidate_queue);
    candidate_enable = |(queue_enable & candidate_queue);
    candidate_second = '0;
    candidate_quantum_now = '0;
    for (int q = 0; q < 8; q++) begin
      candidate_second |= queue_second[q] & {4{candidate_queue[q]}};
      candidate_quantum_now |= quantum[q] & {8{candidate_queue[q]}};
    end
  end

  assign keep_turn = candidate_multiple && candidate_enable;
  assign continue_fit = candidate_deficit[8:4] != 5'd0 || candidate_second <= candidate_deficit[3:0];
  assign continue_turn = keep_turn && continue_fit;
  assign continue_deficit = candidate_deficit - {5'd0, candidate_second};

  // a restart is only looked at when the deficit left is below the next length, so below 9. candidate_quantum
  // follows the core's quantum of the candidate's queue one cycle late, so a queue that takes the turn from itself
  // adds the quantum of the configuration that the core holds, or in the cycle that the core takes a new one, of
  // the one before
  assign restart_small_sum = {1'b0, candidate_quantum[3:0]} + {1'b0, candidate_deficit[3:0]};
  assign restart_fit = candidate_quantum_large || {1'b0, candidate_second} <= restart_small_sum;
  assign restart_sum = {1'b0, candidate_deficit} + {2'd0, candidate_quantum};
  assign restart_deficit = 9'(restart_sum - {6'd0, candidate_second});
  assign self_pass_deficit = restart_sum[9] ? 9'h1FF : restart_sum[8:0];

  // the next queue is searched after the granted candidate, whose own queue comes last, or else from the pointer
  assign other_eligible = eligible & ~candidate_queue;
  assign other_found = other_eligible != 8'd0;
  assign target = candidate_valid ? first_from(other_eligible, rotate(candidate_queue)) : first_from(eligible, pointer);
  assign target_found = target != 8'd0;
  assign target_stale = |(target & (stale | quantum_changed));
  assign target_fit = |(target & start_fit);

  always_comb begin
    target_length = '0;
    target_deficit = '0;
    target_quantum = '0;
    for (int q = 0; q < 8; q++) begin
      target_length |= queue_head[q] & {4{target[q]}};
      target_deficit |= start_deficit[q] & {9{target[q]}};
      target_quantum |= quantum[q] & {8{target[q]}};
    end
  end

  // a packet closing on an empty queue while no queue is eligible
  always_comb begin
    push_quantum = '0;
    for (int q = 0; q < 8; q++) begin
      push_quantum |= quantum[q] & {8{push_select[q]}};
    end
  end

  assign push = push_select != 8'd0;
  assign push_enable = (queue_enable & push_select) != 8'd0;
  assign push_fit = {4'd0, push_length} <= push_quantum;
  assign push_deficit = {1'b0, push_quantum} - {5'd0, push_length};

  // candidate decision
  always_comb begin
    load = 1'b0;
    load_queue = target;
    load_length = target_length;
    load_deficit = target_deficit;
    load_quantum = target_quantum;
    keep = 1'b0;
    drop = 1'b0;
    pass = 1'b0;
    self_pass = 1'b0;
    move_pointer = 1'b0;
    pointer_next = rotate(target);
    if (candidate_valid && grant) begin
      if (continue_turn) begin
        load = 1'b1;
        load_queue = candidate_queue;
        load_length = candidate_second;
        load_deficit = continue_deficit;
        load_quantum = candidate_quantum_now;
      end else if (other_found) begin
        if (target_stale) begin
          move_pointer = 1'b1;
          pointer_next = target;
        end else if (target_fit) begin
          load = 1'b1;
        end else begin
          pass = 1'b1;
          move_pointer = 1'b1;
        end
      end else if (keep_turn && restart_fit) begin
        load = 1'b1;
        load_queue = candidate_queue;
        load_length = candidate_second;
        load_deficit = restart_deficit;
        load_quantum = candidate_quantum_now;
      end else begin
        // a queue that takes the turn from itself with its quantum below its head adds the quantum and passes
        self_pass = keep_turn;
        move_pointer = 1'b1;
        pointer_next = rotate(candidate_queue);
      end
    end else if (candidate_valid) begin
      if (hold || candidate_enable) begin
        keep = 1'b1;
      end else begin
        drop = 1'b1;
        move_pointer = 1'b1;
        pointer_next = rotate(candidate_queue);
      end
    end else if (target_found) begin
      if (target_stale) begin
        move_pointer = 1'b1;
        pointer_next = target;
      end else if (target_fit) begin
        load = 1'b1;
      end else begin
        pass = 1'b1;
        move_pointer = 1'b1;
      end
    end else if (push && push_enable && push_fit) begin
      load = 1'b1;
      load_queue = push_select;
      load_length = push_length;
      load_deficit = push_deficit;
      load_quantum = push_quantum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= load || keep;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_queue <= load_queue;
      candidate_length <= load_length;
      candidate_deficit <= load_deficit;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_quantum <= load_quantum;
      candidate_quantum_large <= load_quantum >= 8'd9;
    end else begin
      candidate_quantum <= candidate_quantum_now;
      candidate_quantum_large <= candidate_quantum_now >= 8'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 8'd1;
    end else if (move_pointer) begin
      pointer <= pointer_next;
    end
  end

  // a dropped candidate's queue keeps the deficit of its turn, the quantum added, before the candidate's length
  assign drop_sum = {1'b0, candidate_deficit} + {6'd0, candidate_length};
  assign drop_deficit = drop_sum[9] ? 9'h1FF : drop_sum[8:0];

  // a granted queue keeps the deficit left unless it empties, its quantum added if it took the turn from itself
  // and passed it
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        deficit[q] <= '0;
      end else if (grant && candidate_queue[q]) begin
        deficit[q] <= self_pass ? self_pass_deficit : candidate_deficit & {9{candidate_multiple}};
      end else if (drop && candidate_queue[q]) begin
        deficit[q] <= drop_deficit;
      end else if (pass && target[q]) begin
        deficit[q] <= 9'(turn_sum[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_queue <= '0;
    end else begin
      release_queue <= candidate_queue & {8{grant}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= '1;
    end else begin
      stale <= (candidate_queue & {8{grant | drop}}) | (target & {8{pass}});
    end
  end

endmodule
