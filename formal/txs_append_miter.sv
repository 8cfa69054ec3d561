module txs_append_miter #(
  parameter int RESET_CYCLES = 8
) (
  input logic         clk,
  input logic         reset,
  input logic         packed_valid,
  input logic [127:0] packed_data,
  input logic [4:0]   packed_count,
  input logic         staging_room,
  input logic [7:0]   tracked_address
);

  localparam int POWER_UP_CYCLES = 8;

  logic         gold_word_valid;
  logic [255:0] gold_word_data;
  logic         gold_read_issue;
  logic         gold_word_read;
  logic         gold_read_data_valid;
  logic [255:0] gold_read_data;
  logic [8:0]   gold_fill;
  logic         gold_write_streak;
  logic         mutant_word_valid;
  logic [255:0] mutant_word_data;
  logic         mutant_read_issue;
  logic         mutant_word_read;
  logic         mutant_read_data_valid;
  logic [255:0] mutant_read_data;
  logic [8:0]   mutant_fill;
  logic         mutant_write_streak;

  // the append unit and the line FIFO that takes its words, twice
  txs_append u_gold_append (
    .clk          (clk),
    .reset        (reset),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_count (packed_count),
    .word_valid   (gold_word_valid),
    .word_data    (gold_word_data)
  );

  txs_line_fifo u_gold_fifo (
    .clk             (clk),
    .reset           (reset),
    .word_valid      (gold_word_valid),
    .word_data       (gold_word_data),
    .staging_room    (staging_room),
    .read_issue      (gold_read_issue),
    .word_read       (gold_word_read),
    .read_data_valid (gold_read_data_valid),
    .read_data       (gold_read_data),
    .fill            (gold_fill),
    .write_streak    (gold_write_streak)
  );

  txs_append u_mutant_append (
    .clk          (clk),
    .reset        (reset),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_count (packed_count),
    .word_valid   (mutant_word_valid),
    .word_data    (mutant_word_data)
  );

  txs_line_fifo u_mutant_fifo (
    .clk             (clk),
    .reset           (reset),
    .word_valid      (mutant_word_valid),
    .word_data       (mutant_word_data),
    .staging_room    (staging_room),
    .read_issue      (mutant_read_issue),
    .word_read       (mutant_word_read),
    .read_data_valid (mutant_read_data_valid),
    .read_data       (mutant_read_data),
    .fill            (mutant_fill),
    .write_streak    (mutant_write_streak)
  );

  // resets as the partition sees them
  logic [3:0] reset_run = 4'd0;
  logic       first_cycle = 1'b1;
  logic       powered_up = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_run <= !reset ? 4'd0 : reset_run == 4'd15 ? 4'd15 : reset_run + 4'd1;
    if (reset && reset_run + 4'd1 >= 4'(POWER_UP_CYCLES)) begin
      powered_up <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
    if (reset_run != 4'd0 && reset_run < 4'(powered_up ? RESET_CYCLES : POWER_UP_CYCLES)) begin
      assume (reset);
    end
  end

  // the mutant's word_valid differs only in the cycle after the first edge of a reset
  logic reset_entry;

  assign reset_entry = reset && reset_run == 4'd1;

  // one SRAM address, fixed for the whole trace, and whether it was written since the last reset
  logic [7:0] tracked_previous;
  logic       tracked_written;
  logic       wrapped;

  always_ff @(posedge clk) begin
    tracked_previous <= tracked_address;
    if (reset) begin
      tracked_written <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      if (u_gold_fifo.write_now && u_gold_fifo.write_address == tracked_address) begin
        tracked_written <= 1'b1;
      end
      if (u_gold_fifo.write_now && u_gold_fifo.write_address == 8'd255) begin
        wrapped <= 1'b1;
      end
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assume (tracked_address == tracked_previous);
    end
  end

  // both copies start from the same state of zeros, so their registers match from the first cycle,
  // the mutant's word_valid aside
  always_comb begin
    assert (u_mutant_append.offset == u_gold_append.offset);
    assert (u_mutant_append.shifted_valid == u_gold_append.shifted_valid);
    assert (u_mutant_append.shifted_wrap == u_gold_append.shifted_wrap);
    assert (u_mutant_append.shifted_offset == u_gold_append.shifted_offset);
    assert (u_mutant_append.shifted_data == u_gold_append.shifted_data);
    assert (u_mutant_append.rotated_valid == u_gold_append.rotated_valid);
    assert (u_mutant_append.rotated_wrap == u_gold_append.rotated_wrap);
    assert (u_mutant_append.rotated_high_lanes == u_gold_append.rotated_high_lanes);
    assert (u_mutant_append.rotated_data == u_gold_append.rotated_data);
    assert (u_mutant_append.accumulator == u_gold_append.accumulator);
    assert (mutant_word_data == gold_word_data);
    assert (u_mutant_fifo.write_cycle == u_gold_fifo.write_cycle);
    assert (u_mutant_fifo.word_pending == u_gold_fifo.word_pending);
    assert (u_mutant_fifo.write_address == u_gold_fifo.write_address);
    assert (u_mutant_fifo.read_address == u_gold_fifo.read_address);
    assert (u_mutant_fifo.write_history == u_gold_fifo.write_history);
    assert (mutant_word_read == gold_word_read);
    assert (mutant_read_data_valid == gold_read_data_valid);
    assert (mutant_fill == gold_fill);
    assert (mutant_write_streak == gold_write_streak);
    if (!reset_entry) begin
      assert (mutant_word_valid == gold_word_valid);
    end

    // outside reset the SRAM pins are the same, and every unit that reads the outputs is held in the same reset
    if (!reset) begin
      assert (mutant_read_issue == gold_read_issue);
      assert (u_mutant_fifo.chip_enable == u_gold_fifo.chip_enable);
      assert (u_mutant_fifo.write_now == u_gold_fifo.write_now);
      assert (u_mutant_fifo.address == u_gold_fifo.address);
    end

    // a read returns a word written since the reset, so a write made during the reset is never read
    if (!reset && u_gold_fifo.word_read && u_gold_fifo.read_address == tracked_address) begin
      assert (tracked_written);
    end

    // FIFO order since the reset, which makes the check above inductive
    if (!wrapped) begin
      assert (u_gold_fifo.read_address <= u_gold_fifo.write_address);
      assert (gold_fill + 9'(gold_word_read) == 9'(u_gold_fifo.write_address - u_gold_fifo.read_address));
      assert (tracked_written == (tracked_address < u_gold_fifo.write_address));
    end else begin
      assert (tracked_written);
    end
  end

endmodule

// the SRAM macro, with its read data left free, because the proof follows the written words by address
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
