module bds_gold (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [30:0] cinit,
  input  logic [5:0]  offset,
  input  logic        advance,
  output logic [63:0] bits
);

  // masks of x(start) to x(start+count-1) over the initial state
  function automatic logic [64*31-1:0] sequence_masks(input bit second, input int start, input int count);
    logic [30:0]         window [31];
    logic [30:0]         feedback;
    logic [64*31-1:0]    masks;
    masks = '0;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int n = 0; n < start + count; n++) begin
      if (n >= start) begin
        masks[(n - start) * 31 +: 31] = window[0];
      end
      if (second) begin
        feedback = window[0] ^ window[1] ^ window[2] ^ window[3];
      end else begin
        feedback = window[0] ^ window[3];
      end
      for (int i = 0; i < 30; i++) begin
        window[i] = window[i + 1];
      end
      window[30] = feedback;
    end
    return masks;
  endfunction

  // bit 0 of each mask is the sequence itself when the state starts at 1
  function automatic logic [63:0] first_sequence(input int start, input int count);
    logic [64*31-1:0] masks;
    logic [63:0]      values;
    masks = sequence_masks(1'b0, start, count);
    values = '0;
    for (int i = 0; i < count; i++) begin
      values[i] = masks[i * 31];
    end
    return values;
  endfunction

  localparam int START = 1600;
  localparam logic [64*31-1:0] LOAD_BLOCK = sequence_masks(1'b1, START, 64);
  localparam logic [64*31-1:0] LOAD_STATE = sequence_masks(1'b1, START + 64, 31);
  localparam logic [63:0]      FIRST_BLOCK = first_sequence(START, 64);
  localparam logic [63:0]      FIRST_STATE = first_sequence(START + 64, 31);
  localparam logic [64*31-1:0] FIRST_OUTPUT = sequence_masks(1'b0, 0, 64);
  localparam logic [64*31-1:0] SECOND_OUTPUT = sequence_masks(1'b1, 0, 64);
  localparam logic [64*31-1:0] FIRST_STEP = sequence_masks(1'b0, 64, 31);
  localparam logic [64*31-1:0] SECOND_STEP = sequence_masks(1'b1, 64, 31);

  logic        gold_clk;
  logic [30:0] first_q;
  logic [30:0] second_q;
  logic [63:0] block_q;
  logic [63:0] bits_q;
  logic [5:0]  offset_q;
  logic [30:0] first_next;
  logic [30:0] second_next;
  logic [63:0] block_next;
  logic [30:0] load_state;
  logic [63:0] load_block;
  logic [127:0] pair;
  logic [5:0]   shift;
  logic [63:0]  bits_next;

  // block and state matrices
  always_comb begin
    for (int j = 0; j < 31; j++) begin
      load_state[j] = ^(LOAD_STATE[j * 31 +: 31] & cinit);
      first_next[j] = ^(FIRST_STEP[j * 31 +: 31] & first_q);
      second_next[j] = ^(SECOND_STEP[j * 31 +: 31] & second_q);
    end
    for (int i = 0; i < 64; i++) begin
      load_block[i] = FIRST_BLOCK[i] ^ (^(LOAD_BLOCK[i * 31 +: 31] & cinit));
      block_next[i] = (^(FIRST_OUTPUT[i * 31 +: 31] & first_q)) ^ (^(SECOND_OUTPUT[i * 31 +: 31] & second_q));
    end
  end

  bds_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (scan_en),
    .gated_clk   (gold_clk)
  );

  // funnel: a start below the block boundary takes its first bits from the previous block
  always_comb begin
    if (load) begin
      pair = {load_block, block_q};
      shift = offset;
    end else begin
      pair = {block_next, block_q};
      shift = offset_q;
    end
    bits_next = 64'(pair >> (7'd64 - {1'b0, shift}));
  end

  always_ff @(posedge gold_clk) begin
    if (load) begin
      first_q <= FIRST_STATE[30:0];
      second_q <= load_state;
      offset_q <= offset;
    end else begin
      first_q <= first_next;
      second_q <= second_next;
    end
    block_q <= load ? load_block : block_next;
    bits_q <= bits_next;
  end

  assign bits = bits_q;

endmodule
