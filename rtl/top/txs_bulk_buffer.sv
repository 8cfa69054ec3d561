module txs_bulk_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      write_select,
  input  logic [7:0]      beat_select,
  input  logic [2:0]      write_queue,
  input  logic            write_first,
  input  logic [7:0]      close_select,
  input  logic [3:0]      write_length,
  input  logic [255:0]    write_data,
  input  logic            grant,
  input  logic [7:0]      grant_queue,
  input  logic [3:0]      grant_length,
  input  logic [7:0]      release_queue,
  output logic [7:0]      queue_room,
  output logic [7:0]      nonempty,
  output logic [7:0]      multiple,
  output logic [7:0]      triple,
  output logic [7:0][3:0] head_length,
  output logic [7:0][3:0] second_length,
  output logic [7:0][3:0] third_length,
  output logic            sram_valid,
  output logic            read_valid,
  output logic            read_first,
  output logic            read_last,
  output logic [255:0]    read_data
);

  // beat pointers of each queue in each SRAM, with a wrap bit
  logic [7:0][5:0] write_pointer0;
  logic [7:0][5:0] write_pointer1;
  logic [7:0][5:0] base_pointer0;
  logic [7:0][5:0] base_pointer1;
  logic [7:0][5:0] read_pointer0;
  logic [7:0][5:0] read_pointer1;

  // bank bit of each beat in arrival order
  logic [511:0]     bank_bit;
  logic [7:0][5:0]  order_write;
  logic [7:0][5:0]  order_base;
  logic [7:0][5:0]  order_read;

  logic [7:0]       prefer_bank1;
  logic [7:0][5:0]  count0;
  logic [7:0][5:0]  count1;
  logic [7:0]       packet_room;

  logic             write_valid;
  logic             write_bank;
  logic [7:0][5:0]  write_start0;
  logic [7:0][5:0]  write_start1;
  logic [7:0][5:0]  order_start;
  logic [4:0]       write_slot0;
  logic [4:0]       write_slot1;

  logic             grant_valid;
  logic [2:0]       grant_index;
  logic [3:0]       grant_count;
  logic [5:0]       grant_start;
  logic [2:0]       grant_queue_index;
  logic [5:0]       grant_position;

  logic [2:0]       engine_queue;
  logic [5:0]       engine_position;
  logic [3:0]       engine_remaining;
  logic             engine_first;

  logic             issue_valid;
  logic [2:0]       issue_queue;
  logic             issue_bank;
  logic             issue_first;
  logic             issue_last;

  logic             access_valid;
  logic             access_bank;
  logic [7:0]       access_address;
  logic             access_first;
  logic             access_last;

  logic             sram_bank;
  logic             sram_first;
  logic             sram_last;

  logic             read_enable0;
  logic             read_enable1;
  logic             write_enable0;
  logic             write_enable1;
  logic [7:0]       address0;
  logic [7:0]       address1;
  logic [255:0]     sram_data0;
  logic [255:0]     sram_data1;

  // each half keeps room for the three beats still on their way, which can all land in one half
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      count0[q] = write_pointer0[q] - read_pointer0[q];
      count1[q] = write_pointer1[q] - read_pointer1[q];
      queue_room[q] = count0[q] <= 6'd29 && count1[q] <= 6'd29 && packet_room[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      prefer_bank1[q] <= count1[q] < count0[q];
    end
  end

  // write side: a read takes its bank, the write goes to the other one
  assign write_valid = write_select != 8'd0;
  assign write_bank = access_valid ? !access_bank : (prefer_bank1 & beat_select) != 8'd0;

  // a first beat starts at the base, which rewinds an open packet
  always_comb begin
    write_slot0 = '0;
    write_slot1 = '0;
    for (int q = 0; q < 8; q++) begin
      write_start0[q] = write_first ? base_pointer0[q] : write_pointer0[q];
      write_start1[q] = write_first ? base_pointer1[q] : write_pointer1[q];
      order_start[q] = write_first ? order_base[q] : order_write[q];
      write_slot0 |= 5'(write_start0[q]) & {5{beat_select[q]}};
      write_slot1 |= 5'(write_start1[q]) & {5{beat_select[q]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        write_pointer0[q] <= '0;
        write_pointer1[q] <= '0;
        order_write[q] <= '0;
      end else if (write_select[q]) begin
        write_pointer0[q] <= write_start0[q] + {5'd0, !write_bank};
        write_pointer1[q] <= write_start1[q] + {5'd0, write_bank};
        order_write[q] <= order_start[q] + 6'd1;
      end
    end
  end

  // a closed packet moves the base
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        base_pointer0[q] <= '0;
        base_pointer1[q] <= '0;
        order_base[q] <= '0;
      end else if (close_select[q]) begin
        base_pointer0[q] <= write_start0[q] + {5'd0, !write_bank};
        base_pointer1[q] <= write_start1[q] + {5'd0, write_bank};
        order_base[q] <= order_start[q] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < 64; i++) begin
        if (write_select[q] && order_start[q] == 6'(i)) begin
          bank_bit[64 * q + i] <= write_bank;
        end
      end
    end
  end

  // packet lengths
  for (genvar q = 0; q < 8; q++) begin : g_packets
    txs_packet_fifo u_packets (
      .clk           (clk),
      .reset         (reset),
      .push          (close_select[q]),
      .push_length   (write_length),
      .pop           (release_queue[q]),
      .head_length   (head_length[q]),
      .second_length (second_length[q]),
      .third_length  (third_length[q]),
      .nonempty      (nonempty[q]),
      .multiple      (multiple[q]),
      .triple        (triple[q]),
      .room          (packet_room[q])
    );
  end

  // the order position of a grant's first beat is taken at once, so the next grant can follow.
  // The read pipeline below matches a partition's grant-to-beat path, so bulk beats meet the OR tree
  // at the same stage that stream beats do.
  always_comb begin
    grant_queue_index = '0;
    grant_position = '0;
    for (int q = 0; q < 8; q++) begin
      grant_queue_index |= 3'(q) & {3{grant_queue[q]}};
      grant_position |= order_read[q] & {6{grant_queue[q]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (reset) begin
        order_read[q] <= '0;
      end else if (grant && grant_queue[q]) begin
        order_read[q] <= order_read[q] + {2'd0, grant_length};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_index <= grant_queue_index;
    grant_count <= grant_length;
    grant_start <= grant_position;
  end

  // read engine, one beat per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_remaining <= '0;
    end else if (grant_valid) begin
      engine_remaining <= grant_count;
    end else if (engine_remaining != 4'd0) begin
      engine_remaining <= engine_remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      engine_queue <= grant_index;
      engine_position <= grant_start;
      engine_first <= 1'b1;
    end else begin
      engine_position <= engine_position + 6'd1;
      engine_first <= 1'b0;
    end
  end

  // bank lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= engine_remaining != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_queue <= engine_queue;
    issue_bank <= bank_bit[{engine_queue, engine_position}];
    issue_first <= engine_first;
    issue_last <= engine_remaining == 4'd1;
  end

  // address from the queue's pointer in that bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer0 <= '0;
      read_pointer1 <= '0;
    end else if (issue_valid) begin
      if (issue_bank) begin
        read_pointer1[issue_queue] <= read_pointer1[issue_queue] + 6'd1;
      end else begin
        read_pointer0[issue_queue] <= read_pointer0[issue_queue] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= issue_bank;
    access_first <= issue_first;
    access_last <= issue_last;
    if (issue_bank) begin
      access_address <= {issue_queue, 5'(read_pointer1[issue_queue])};
    end else begin
      access_address <= {issue_queue, 5'(read_pointer0[issue_queue])};
    end
  end

  // SRAMs
  assign read_enable0 = access_valid && !access_bank;
  assign read_enable1 = access_valid && access_bank;
  assign write_enable0 = write_valid && !write_bank;
  assign write_enable1 = write_valid && write_bank;
  assign address0 = read_enable0 ? access_address : {write_queue, write_slot0};
  assign address1 = read_enable1 ? access_address : {write_queue, write_slot1};

  txs_sram_256x256 u_sram0 (
    .clk          (clk),
    .chip_enable  (read_enable0 || write_enable0),
    .write_enable (write_enable0),
    .address      (address0),
    .write_data   (write_data),
    .read_data    (sram_data0)
  );

  txs_sram_256x256 u_sram1 (
    .clk          (clk),
    .chip_enable  (read_enable1 || write_enable1),
    .write_enable (write_enable1),
    .address      (address1),
    .write_data   (write_data),
    .read_data    (sram_data1)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_bank <= access_bank;
    sram_first <= access_first;
    sram_last <= access_last;
  end

  // read data register, zero when idle so that egress can OR it in
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= sram_valid;
      read_first <= sram_valid && sram_first;
      read_last <= sram_valid && sram_last;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (sram_data0 & {256{sram_valid && !sram_bank}}) | (sram_data1 & {256{sram_valid && sram_bank}});
  end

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
      for (int q = 0; q < 8; q++) begin
        assert (!(write_select[q] && !write_bank && write_start0[q] - read_pointer0[q] == 6'd32))
          else $error("bulk write into a full half");
        assert (!(write_select[q] && write_bank && write_start1[q] - read_pointer1[q] == 6'd32))
          else $error("bulk write into a full half");
      end
    end
  end

endmodule
