// A model of bds_sync for the handshake bench only, in place of rtl/bds_sync.sv. Where an input
// bit changed less than handshake_tb.late_window ns before a clock edge, the first stage may keep
// its old value at that edge, as a flop that went metastable and resolved to the old value
// would. Each bit decides at random and on its own, so synchronizers whose inputs change
// together may show the change one edge apart.
module bds_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  realtime          changed [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    always @(d[i])
      changed[i] = $realtime;

    always @(posedge clk) begin
      if (!(d[i] !== meta_q[i] && $realtime - changed[i] < handshake_tb.late_window &&
            handshake_tb.late_draw()))
        meta_q[i] <= d[i];
    end
  end

  always @(posedge clk)
    q <= meta_q;

endmodule
