// Scan flop models for gate-level shift

`timescale 1ns / 1ps

// Q changes 0.1 ns after the edge. Without that delay, a flop whose clock
// passes a gate or buffer sees its neighbour's new Q in the same time step
// and the chain skips a bit.
module sg13g2_sdfrbpq_1 (
  input  CLK,
  input  D,
  input  SCD,
  input  SCE,
  input  RESET_B,
  output Q
);

  reg state;

  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1)
      state <= 1'bx;
    else
      state <= SCE ? SCD : D;

  assign #0.1 Q = state;

endmodule

module sg13g2_sdfrbpq_2 (
  input  CLK,
  input  D,
  input  SCD,
  input  SCE,
  input  RESET_B,
  output Q
);

  sg13g2_sdfrbpq_1 u_flop (
    .CLK    (CLK),
    .D      (D),
    .SCD    (SCD),
    .SCE    (SCE),
    .RESET_B(RESET_B),
    .Q      (Q)
  );

endmodule
