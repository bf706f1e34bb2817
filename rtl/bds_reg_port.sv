module bds_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_hold,
  input  logic        core_phase,
  output logic        core_answer
);

  logic ack_sync;
  logic hold_sync;
  logic phase_sync;
  logic held;
  logic answer_q;
  logic request_q;
  logic ack_q;
  logic start;
  logic done;
  logic access_clk;

  bds_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  bds_sync u_hold_sync (
    .clk (reg_clk),
    .d   (core_hold),
    .q   (hold_sync)
  );

  bds_sync u_phase_sync (
    .clk (reg_clk),
    .d   (core_phase),
    .q   (phase_sync)
  );

  // the core holds after a clk reset, or has begun a hold that is not yet answered
  assign held = hold_sync || phase_sync != answer_q;

  // a new access waits until the core has dropped the acknowledge of the last one
  assign start = reg_req && !request_q && !ack_q && !ack_sync && !held;
  assign done = request_q && ack_sync;

  // Request to the core, dropped when its acknowledge is seen or when the core
  // holds after a clk reset; only an access that reg_ack has not answered is
  // raised again after the hold. The answer returns the hold's phase at an edge
  // at which the request is low. No request rises at that edge, since the phase
  // differs from the answer there, nor before the hold is seen to fall after it.
  // In reset the request and the answer are 0, and the core, seeing the reset,
  // sets its phase to 0 unless it holds, so that a request raised in the first
  // cycle after the release starts at once.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      answer_q <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (done || held) begin
        request_q <= 1'b0;
      end
      if (!request_q) begin
        answer_q <= phase_sync;
      end
      if (done) begin
        ack_q <= 1'b1;
        reg_rdata <= core_write ? '0 : core_rdata;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // access held for the core
  bds_clock_gate u_access_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    core_write <= reg_write;
    core_addr <= reg_addr;
    core_wdata <= reg_wdata;
  end

  assign core_req = request_q;
  assign core_answer = answer_q;
  assign reg_ack = ack_q && reg_rst_n;

endmodule
