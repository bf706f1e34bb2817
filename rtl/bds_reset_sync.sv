module bds_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;

  // the first stage clears to qn = 1 and the second sets to qn = 0, so the output
  // is low at once while rst_in_n is low and needs no inverter
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
