module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in,
  input  logic [127:0] word
);

  // The array is cut out. The word of an enabled cycle comes in on a port that the
  // wrapper leaves open, so it is free in every cycle until the miter ties two copies.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule
