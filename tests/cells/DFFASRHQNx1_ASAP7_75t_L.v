// next_state !D, clear (IQN = 0) on !SETN, preset (IQN = 1) on !RESETN, both low gives 0
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (SETN === 1'b0)
      state <= 1'b0;
    else if (SETN !== 1'b1)
      state <= 1'bx;
    else if (RESETN === 1'b0)
      state <= 1'b1;
    else if (RESETN !== 1'b1)
      state <= 1'bx;
    else
      state <= ~D;

  // the preset takes over without a clock edge when the clear ends first
  always @(posedge SETN)
    if (RESETN === 1'b0)
      state <= 1'b1;

  assign QN = state;

endmodule
