// latch_posedge_precontrol: IQ is open to ENA | SE while CLK is low, GCLK = CLK & IQ
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;

endmodule
