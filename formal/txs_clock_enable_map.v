(* techmap_celltype = "$dff" *)
module clock_enable_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dffe #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (1'b1),
    .EN_POLARITY  (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .EN  (CLK),
    .D   (D),
    .Q   (Q)
  );
endmodule

(* techmap_celltype = "$adff" *)
module clock_enable_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$adffe #(
    .WIDTH         (WIDTH),
    .CLK_POLARITY  (1'b1),
    .EN_POLARITY   (CLK_POLARITY),
    .ARST_POLARITY (ARST_POLARITY),
    .ARST_VALUE    (ARST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK  (CLK),
    .EN   (CLK),
    .ARST (ARST),
    .D    (D),
    .Q    (Q)
  );
endmodule

(* techmap_celltype = "$aldff" *)
module clock_enable_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$aldffe #(
    .WIDTH          (WIDTH),
    .CLK_POLARITY   (1'b1),
    .EN_POLARITY    (CLK_POLARITY),
    .ALOAD_POLARITY (ALOAD_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK   (CLK),
    .EN    (CLK),
    .ALOAD (ALOAD),
    .AD    (AD),
    .D     (D),
    .Q     (Q)
  );
endmodule

// first stage of a synchronizer between the clocks: an input that changed in the step before the edge is taken new or
// old, as a metastable stage resolves either way
(* techmap_celltype = "$__txs_sync_stages" *)
module clock_enable_sync (CLK, D, Q);
  parameter WIDTH = 2;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire input_before;
  wire \_TECHMAP_REPLACE_.late ;

  \$ff #(
    .WIDTH (1)
  ) input_register (
    .D (D[0]),
    .Q (input_before)
  );

  \$anyseq #(
    .WIDTH (1)
  ) \_TECHMAP_REPLACE_.late_choice (
    .Y (\_TECHMAP_REPLACE_.late )
  );

  \$dffe #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (1'b1),
    .EN_POLARITY  (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .EN  (CLK),
    .D   ({D[WIDTH-1:1], \_TECHMAP_REPLACE_.late  ? input_before : D[0]}),
    .Q   (Q)
  );
endmodule
