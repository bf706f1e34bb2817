// next_state (!D * !SE) + (!D * !SI) + (SE * !SI), QN = IQN
module SDFHx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
