// A model of bds_sync for the handshake bench only, in place of rtl/bds_sync.sv. Where the
// input differs from the first stage at a clock edge, the first stage may keep its old value
// for that one edge, as a flop that went metastable and resolved to the old value would. Each
// bit decides at random and on its own, so synchronizers side by side show a change one edge
// apart, and the output follows a change after two or three edges.
module bds_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] kept_q = '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== meta_q[i] && !kept_q[i] && handshake_tb.late_draw()) begin
        kept_q[i] <= 1'b1;
      end else begin
        meta_q[i] <= d[i];
        kept_q[i] <= 1'b0;
      end
    end
    q <= meta_q;
  end

endmodule
