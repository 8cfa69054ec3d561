module four_state_monitor #(
  parameter NAME = "",
  parameter int WIDTH = 1,
  parameter bit INFORMATION = 1'b0
) (
  input logic             clk,
  input logic             check,
  input logic [WIDTH-1:0] value
);

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int first_unknown = -1;
  int last_unknown = -1;

  // sampled in the middle of each cycle: the value at the next rising edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if ($isunknown(value)) begin
      last_unknown = cycle;
    end
    if (check) begin
      checked = checked + 1;
      if ($isunknown(value)) begin
        unknown = unknown + 1;
        if (first_unknown < 0 && !INFORMATION) begin
          first_unknown = cycle;
          $display("%0s unknown in cycle %0d: %b", NAME, cycle, value);
        end
      end
    end
  end

  function automatic int report();
    if (checked == 0) begin
      $display("FAIL %0s never checked", NAME);
      return 1;
    end
    if (unknown > 0 && INFORMATION) begin
      $display("INFO %0s unknown in %0d of %0d checked cycles, not a control output", NAME, unknown, checked);
      return 0;
    end
    if (unknown > 0) begin
      $display("FAIL %0s unknown in %0d of %0d checked cycles, first in cycle %0d, last in cycle %0d", NAME,
               unknown, checked, first_unknown, last_unknown);
      return 1;
    end
    $display("PASS %0s known in %0d checked cycles, known since cycle %0d", NAME, checked, last_unknown + 1);
    return 0;
  endfunction

endmodule
