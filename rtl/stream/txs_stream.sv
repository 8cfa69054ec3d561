module txs_stream #(
  parameter int APPEND_BYTES = 1
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [1:0]   stream_id,
  input  logic         dp_valid,
  input  logic [127:0] dp_data,
  input  logic [15:0]  dp_ctrl,
  output logic         dp_ready,
  output logic         slot_req,
  output logic         slot_urgent,
  input  logic         slot_grant,
  output logic         pkt_valid,
  output logic         pkt_first,
  output logic         pkt_last,
  output logic [255:0] pkt_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_reset;
  logic         ring_reset;
  logic [1:0]   core_stream_id;

  logic         word_read;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [4:0]   beat_count;
  logic [15:0]  dropped_count;
  logic [15:0]  ready_low_count;

  logic         packed_valid;
  logic [127:0] packed_data;
  logic [4:0]   packed_count;

  logic         word_valid;
  logic [255:0] word_data;

  logic         staging_room;
  logic         read_issue;
  logic         read_data_valid;
  logic [255:0] read_data;
  logic [8:0]   fill;
  logic         write_streak;

  logic         payload_complete;
  logic [255:0] selected_word;
  logic         start;
  logic [15:0]  select;
  logic [1:0]   release_count;

  logic         token_available;
  logic         token_take;
  logic [3:0]   tokens;

  logic         enable;
  logic [23:0]  base_rate;
  logic         full_rate;
  logic [15:0]  gain;
  logic [8:0]   fill_target;
  logic [3:0]   token_limit;

  // reset and static inputs
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
    core_stream_id <= stream_id;
  end

  // asserted without a ring edge, as at the top, so that the configuration crossing is cleared from power-up on
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset <= 1'b1;
    end else begin
      ring_reset <= 1'b0;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // stream data path
  txs_ingress #(
    .APPEND_BYTES (APPEND_BYTES)
  ) u_ingress (
    .clk             (core_clk),
    .reset           (core_reset),
    .dp_valid        (dp_valid),
    .dp_data         (dp_data),
    .dp_ctrl         (dp_ctrl),
    .dp_ready        (dp_ready),
    .word_read       (word_read),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_count      (beat_count),
    .dropped_count   (dropped_count),
    .ready_low_count (ready_low_count)
  );

  txs_compact u_compact (
    .clk          (core_clk),
    .reset        (core_reset),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_count   (beat_count),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_count (packed_count)
  );

  txs_append #(
    .APPEND_BYTES (APPEND_BYTES)
  ) u_append (
    .clk          (core_clk),
    .reset        (core_reset),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_count (packed_count),
    .word_valid   (word_valid),
    .word_data    (word_data)
  );

  txs_line_fifo u_line_fifo (
    .clk             (core_clk),
    .reset           (core_reset),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .staging_room    (staging_room),
    .read_issue      (read_issue),
    .word_read       (word_read),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .fill            (fill),
    .write_streak    (write_streak)
  );

  txs_staging u_staging (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .read_issue       (read_issue),
    .word_read        (word_read),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .release_count    (release_count),
    .select           (select),
    .staging_room     (staging_room),
    .payload_complete (payload_complete),
    .selected_word    (selected_word)
  );

  txs_packetizer u_packetizer (
    .clk           (core_clk),
    .reset         (core_reset),
    .stream_id     (core_stream_id),
    .slot_grant    (slot_grant),
    .selected_word (selected_word),
    .start         (start),
    .select        (select),
    .release_count (release_count),
    .pkt_valid     (pkt_valid),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_data      (pkt_data)
  );

  // slot requests and pacing
  // only a stream paced near one beat per cycle may be urgent, so a bursty slower stream cannot delay it
  assign full_rate = base_rate >= 24'd983040;

  txs_request u_request (
    .clk              (core_clk),
    .reset            (core_reset),
    .payload_complete (payload_complete),
    .token_available  (token_available),
    .start            (start),
    .write_streak     (write_streak),
    .full_rate        (full_rate),
    .token_take       (token_take),
    .slot_req         (slot_req),
    .slot_urgent      (slot_urgent)
  );

  txs_pacing u_pacing (
    .clk             (core_clk),
    .reset           (core_reset),
    .enable          (enable),
    .base_rate       (base_rate),
    .gain            (gain),
    .fill_target     (fill_target),
    .token_limit     (token_limit),
    .fill            (fill),
    .token_take      (token_take),
    .token_available (token_available),
    .tokens          (tokens)
  );

  // ring node registers
  txs_stream_regs u_stream_regs (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .stream_id       (stream_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .enable          (enable),
    .base_rate       (base_rate),
    .gain            (gain),
    .fill_target     (fill_target),
    .token_limit     (token_limit),
    .fill            (fill),
    .tokens          (tokens),
    .dropped_count   (dropped_count),
    .ready_low_count (ready_low_count)
  );

endmodule
