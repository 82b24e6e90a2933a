// Gated flop as an enable flop

module gated_flop (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK, EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dffe #(
    .WIDTH (WIDTH),
    .CLK_POLARITY (CLK_POLARITY),
    .EN_POLARITY (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .EN (EN),
    .D (D),
    .Q (Q)
  );
endmodule
