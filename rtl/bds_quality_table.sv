module bds_quality_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // update from the demapper input, entry {buffer, cce}
  input  logic        update_valid,
  input  logic [7:0]  update_index,
  input  logic [7:0]  update_quality,
  // valid bits of a released buffer
  input  logic [1:0]  clear,
  // read for the enumerator, data in the next cycle
  input  logic [7:0]  read_index,
  output logic [10:0] read_quality
);

  logic [10:0] sum_q [256];
  logic [255:0] valid_q;
  logic [10:0] old_sum;
  logic [11:0] added;
  logic [10:0] new_sum;

  // first write loads, later writes add and saturate
  assign old_sum = sum_q[update_index];
  assign added = {1'b0, old_sum} + {4'd0, update_quality};

  always_comb begin
    if (!valid_q[update_index]) begin
      new_sum = {3'd0, update_quality};
    end else if (added[11]) begin
      new_sum = 11'h7ff;
    end else begin
      new_sum = added[10:0];
    end
  end

  for (genvar i = 0; i < 256; i++) begin : gen_entry
    logic        entry_clk;
    logic [10:0] sum_r;

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_valid && update_index == 8'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum_r <= new_sum;
    end

    assign sum_q[i] = sum_r;
  end

  // valid bits, one clock gate per 16 entries
  for (genvar g = 0; g < 16; g++) begin : gen_valid
    logic        valid_clk;
    logic        kept;
    logic [15:0] valid_r;

    assign kept = rst_n && !clear[g/8];

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (!kept || (update_valid && update_index[7:4] == 4'(g))),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      valid_r <= {16{kept}} & (valid_r | (16'd1 << update_index[3:0]));
    end

    assign valid_q[16*g+:16] = valid_r;
  end

  always_ff @(posedge clk) begin
    read_quality <= valid_q[read_index] ? sum_q[read_index] : '0;
  end

endmodule
