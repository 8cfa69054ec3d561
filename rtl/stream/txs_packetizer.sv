module txs_packetizer (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   stream_id,
  input  logic         slot_grant,
  input  logic [255:0] selected_word,
  output logic         start,
  output logic [15:0]  select,
  output logic [1:0]   release_count,
  output logic         pkt_valid,
  output logic         pkt_first,
  output logic         pkt_last,
  output logic [255:0] pkt_data
);

  logic        sending;
  logic [3:0]  select_beat;
  logic        send_slot;
  logic [7:0]  sequence_number;
  logic [31:0] header;
  logic [31:0] tail;
  logic [3:0]  word_index;
  logic        word_selected;
  logic        read_valid;
  logic        read_first;
  logic        read_last;

  // grant input register
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= slot_grant;
    end
  end

  // beat select stage
  // beat k carries the tail of word k-1 and the head of word k
  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      select_beat <= '0;
      send_slot <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      select_beat <= 4'd1;
    end else if (sending) begin
      sending <= select_beat != 4'd8;
      select_beat <= select_beat + 4'd1;
      if (select_beat == 4'd7) begin
        send_slot <= !send_slot;
      end
    end
  end

  assign word_index = {send_slot, start ? 3'd0 : select_beat[2:0]};
  assign word_selected = start || (sending && (select_beat != 4'd8));

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      select <= word_selected ? (16'd1 << word_index) : 16'd0;
      read_valid <= start || sending;
      read_first <= start;
      read_last <= sending && (select_beat == 4'd8);
    end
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

  // protocol check
  always @(posedge clk) begin
    if (reset_seen && !reset && start) begin
      grant_spacing: assert (!sending)
        else $error("slot_grant less than 9 cycles after the previous grant");
    end
  end

  // staging release, two cycles ahead of each word's last read
  always_comb begin
    if (start) begin
      release_count = 2'd2;
    end else if (sending && (select_beat != 4'd0) && (select_beat < 4'd7)) begin
      release_count = 2'd1;
    end else begin
      release_count = 2'd0;
    end
  end

  // tunnel header
  assign header[7:0] = {6'b110100, stream_id};
  assign header[15:8] = sequence_number;
  assign header[23:16] = 8'h40;
  assign header[31:24] = header[7:0] ^ header[15:8] ^ header[23:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (start) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // tail of the previous word, or the header ahead of beat 0
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (start) begin
      tail <= header;
    end else begin
      tail <= selected_word[255:224];
    end
  end

  // packet output registers
  // the data is zero between packets because the select and the tail are
  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_valid <= 1'b0;
      pkt_first <= 1'b0;
      pkt_last <= 1'b0;
    end else begin
      pkt_valid <= read_valid;
      pkt_first <= read_first;
      pkt_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    pkt_data <= {selected_word[223:0], tail};
  end

endmodule
