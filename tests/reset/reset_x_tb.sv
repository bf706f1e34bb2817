`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 1.0172;
  localparam realtime REG_PERIOD = 8.138;
  localparam int ASSERTED_REG_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECKED_CYCLES = 256;
  localparam int OUTPUTS = 4;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  wire  [16:0]  scan_out;
  wire          dm_ready;
  wire  [511:0] rb_data;
  wire  [15:0]  rb_tag;
  wire  [1:0]   rb_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // idle inputs at known values
  seremban_bds dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dm_valid   (1'b0),
    .dm_ready   (dm_ready),
    .dm_data    ({4{32'hA5C3_0F96}}),
    .rb_data    (rb_data),
    .rb_tag     (rb_tag),
    .rb_valid   (rb_valid),
    .rb_ready   (2'b11),
    .res0_valid (1'b0),
    .res0_data  (8'h5A),
    .res1_valid (1'b0),
    .res1_data  (8'hA5),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'h2A5),
    .reg_wdata  (32'h0F96_A5C3),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // reg_clk starts out of phase with clk
  initial begin
    #(0.37);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  string output_name [OUTPUTS] = '{"dm_ready", "rb_valid", "reg_ack", "rb_tag"};
  int    failed_resets = 0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(dm_ready);
      1: return $isunknown(rb_valid);
      2: return $isunknown(reg_ack);
      default: return $isunknown(rb_tag);
    endcase
  endfunction

  // assert, release, settle, then sample every clk cycle
  task automatic apply_reset(input string name, input bit core, input bit port);
    int unknown_cycles [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    string verdict;
    string values;
    bit failed;

    @(negedge clk);
    #(0.1);
    if (core) begin
      rst_n = 1'b0;
    end
    if (port) begin
      reg_rst_n = 1'b0;
    end
    repeat (ASSERTED_REG_CYCLES) @(posedge reg_clk);
    #(1.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (port) begin
      repeat (SETTLE_CYCLES) @(posedge reg_clk);
    end
    if (core) begin
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_cycles[i]++;
        end
      end
    end

    failed = 0;
    verdict = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        failed = 1;
        verdict = {verdict, $sformatf(", %s unknown in %0d cycles from %0.1f ns", output_name[i],
                                      unknown_cycles[i], first_unknown[i])};
      end
    end
    values = $sformatf("dm_ready %b rb_valid %b reg_ack %b rb_tag %b", dm_ready, rb_valid, reg_ack, rb_tag);
    if (failed) begin
      failed_resets++;
      $display("%s: %0d clk cycles checked  FAIL:%s (last: %s)", name, CHECKED_CYCLES, verdict.substr(1, verdict.len() - 1), values);
    end else begin
      $display("%s: %0d clk cycles checked  PASS (%s)", name, CHECKED_CYCLES, values);
    end
  endtask

  // power-on with both resets, then each alone, then both again
  initial begin
    apply_reset("rst_n and reg_rst_n from power-on", 1, 1);
    apply_reset("rst_n alone", 1, 0);
    apply_reset("reg_rst_n alone", 0, 1);
    apply_reset("rst_n and reg_rst_n", 1, 1);

    if (failed_resets == 0) begin
      $display("X-CHECK PASS: dm_ready, rb_valid, reg_ack and rb_tag known after 4 resets");
    end else begin
      $display("X-CHECK FAIL: unknown control outputs after %0d of 4 resets", failed_resets);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
