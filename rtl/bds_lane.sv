module bds_lane #(
  parameter int LANE = 0
) (
  input  logic         read_clk,
  input  logic         read_extra_clk,
  input  logic         align_clk,
  input  logic [7:0]   acc_clk,
  input  logic         header_clk,
  input  logic         out_clk,
  input  logic         skid_clk,
  input  logic [5:0]   read_llr,
  input  logic [5:0]   read_extra_llr,
  output logic [5:0]   read_entry,
  output logic [5:0]   read_extra_entry,
  input  logic [107:0] align_window,
  input  logic [17:0]  align_offset,
  input  logic         align_gold,
  input  logic [6:0]   align_low,
  input  logic [6:0]   align_high,
  input  logic         align_saturate,
  input  logic [7:0]   acc_row,
  input  logic         acc_first,
  input  logic [7:0]   header_byte,
  input  logic         out_header,
  input  logic [7:0]   out_row,
  input  logic         out_from_skid,
  output logic [7:0]   out_data
);

  localparam logic [6:0] INDEX = 7'(LANE);

  logic [5:0] read_q;
  logic [7:0] align_q;
  logic [7:0] out_q;
  logic [7:0] skid_q;
  logic [7:0] acc_rows [8];
  logic [5:0] llr;
  logic [7:0] value;
  logic [7:0] descrambled;
  logic [7:0] align_next;
  logic [7:0] acc_current;
  logic [8:0] sum;
  logic [7:0] acc_next;
  logic [7:0] row_data;
  logic [7:0] header_data;
  logic [7:0] beat;

  // entry LANE of the window
  always_ff @(posedge read_clk) begin
    read_q <= read_llr;
  end

  assign read_entry = read_q;

  // entry LANE+17 in lanes 47 to 63
  if (LANE >= 47) begin : gen_extra
    logic [5:0] read_extra_q;

    always_ff @(posedge read_extra_clk) begin
      read_extra_q <= read_extra_llr;
    end

    assign read_extra_entry = read_extra_q;
  end else begin : gen_no_extra
    assign read_extra_entry = '0;
  end

  // align, descramble and fill
  always_comb begin
    llr = '0;
    for (int j = 0; j < 18; j++) begin
      llr = llr | (align_window[6*j +: 6] & {6{align_offset[j]}});
    end
  end

  assign value = {{2{llr[5]}}, llr};
  assign descrambled = align_gold ? -value : value;

  always_comb begin
    if (INDEX < align_low) begin
      align_next = 8'd0;
    end else if (INDEX >= align_high) begin
      align_next = align_saturate ? 8'd127 : 8'd0;
    end else begin
      align_next = descrambled;
    end
  end

  always_ff @(posedge align_clk) begin
    align_q <= align_next;
  end

  // accumulate, saturating at +/-127
  always_comb begin
    acc_current = '0;
    for (int r = 0; r < 8; r++) begin
      acc_current = acc_current | (acc_rows[r] & {8{acc_row[r]}});
    end
  end

  assign sum = {acc_current[7], acc_current} + {align_q[7], align_q};

  always_comb begin
    if (acc_first) begin
      acc_next = align_q;
    end else if (!sum[8] && sum[7]) begin
      acc_next = 8'd127;
    end else if (sum[8] && (!sum[7] || sum[6:0] == 7'd0)) begin
      acc_next = 8'h81;
    end else begin
      acc_next = sum[7:0];
    end
  end

  for (genvar r = 0; r < 8; r++) begin : gen_row
    logic [7:0] acc_q;

    always_ff @(posedge acc_clk[r]) begin
      acc_q <= acc_next;
    end

    assign acc_rows[r] = acc_q;
  end

  // output and skid
  always_comb begin
    row_data = '0;
    for (int r = 0; r < 8; r++) begin
      row_data = row_data | (acc_rows[r] & {8{out_row[r]}});
    end
  end

  if (LANE < 32) begin : gen_header
    logic [7:0] header_q;

    always_ff @(posedge header_clk) begin
      header_q <= header_byte;
    end

    assign header_data = header_q;
  end else begin : gen_no_header
    assign header_data = 8'd0;
  end

  assign beat = out_header ? header_data : row_data;

  always_ff @(posedge out_clk) begin
    out_q <= out_from_skid ? skid_q : beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= beat;
  end

  assign out_data = out_q;

endmodule
