`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 256;
  localparam realtime PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire          dm_ready;
  wire  [511:0] rb_data;
  wire  [15:0]  rb_tag;
  wire  [1:0]   rb_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  seremban_bds dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dm_valid   (1'b0),
    .dm_ready   (dm_ready),
    .dm_data    (128'd0),
    .rb_data    (rb_data),
    .rb_tag     (rb_tag),
    .rb_valid   (rb_valid),
    .rb_ready   (2'b00),
    .res0_valid (1'b0),
    .res0_data  (8'd0),
    .res1_valid (1'b0),
    .res1_data  (8'd0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift rate, rising together
  always #(PERIOD / 2) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  string       chain_clock [CHAINS];
  int          chain_length [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  logic        observed [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];

  // chain lengths
  task automatic read_chains(output int longest, output int flops);
    string path;
    string clock_name;
    int file;
    int index;
    int length;
    int found;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: +chains=FILE is missing");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", path);
    end
    found = 0;
    longest = 0;
    flops = 0;
    while ($fscanf(file, "%d %s %d", index, clock_name, length) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: chain %0d of %0d flops is out of range", index, length);
      end
      chain_clock[index] = clock_name;
      chain_length[index] = length;
      longest = (length > longest) ? length : longest;
      flops += length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan_shift_tb: %s lists %0d chains, the block has %0d", path, found, CHAINS);
    end
  endtask

  // xorshift32, one stream a chain
  task automatic make_patterns(input int unsigned seed, input int cycles);
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      state = (seed * 32'h9E3779B9 + c * 32'h85EBCA6B) | 32'd1;
      for (int j = 0; j < cycles; j++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][j] = state[31];
      end
    end
  endtask

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // delay and polarity at which a failing chain still gives the pattern
  function automatic string find_delay(int c, int cycles);
    int agreeing;
    for (int delay = 1; delay < cycles - CHECKED_BITS; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agreeing = 0;
        for (int j = cycles - CHECKED_BITS + 1; j <= cycles; j++) begin
          if (observed[c][j] === (pattern[c][j - delay] ^ polarity[0])) begin
            agreeing++;
          end
        end
        if (agreeing == CHECKED_BITS) begin
          return $sformatf("; the pattern leaves after %0d shifts, %s", delay, polarity ? "inverted" : "true");
        end
      end
    end
    return "; the pattern is not seen at any delay";
  endfunction

  initial begin
    int unsigned seed;
    int longest;
    int flops;
    int cycles;
    int failed;
    int wrong;
    int first_wrong;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(longest, flops);
    cycles = longest + CHECKED_BITS;
    make_patterns(seed, cycles);

    // resets released first, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // observe before each rising edge, then drive the next bit
    for (int j = 0; j <= cycles; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][j] = scan_out[c];
        if (j < cycles) begin
          scan_in[c] = pattern[c][j];
        end
      end
      @(negedge clk);
    end

    // compare each output with its input, delayed by the chain's length
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong = 0;
      first_wrong = -1;
      for (int j = chain_length[c]; j <= cycles; j++) begin
        expected = pattern[c][j - chain_length[c]] ^ chain_length[c][0];
        if (observed[c][j] !== expected) begin
          if (first_wrong < 0) begin
            first_wrong = j;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %2d  %s %5d flops  %s  %4d bits  PASS", c, padded(chain_clock[c], 8), chain_length[c],
                 chain_length[c][0] ? "inverted" : "true    ", cycles + 1 - chain_length[c]);
      end else begin
        failed++;
        $display("chain %2d  %s %5d flops  %s  %4d bits  FAIL: %0d wrong, first at shift %0d (scan_out[%0d] %b, expected %b)%s",
                 c, padded(chain_clock[c], 8), chain_length[c], chain_length[c][0] ? "inverted" : "true    ",
                 cycles + 1 - chain_length[c], wrong, first_wrong, c, observed[c][first_wrong],
                 pattern[c][first_wrong - chain_length[c]] ^ chain_length[c][0], find_delay(c, cycles));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts at %0.0f MHz", CHAINS, flops, cycles, 1000.0 / PERIOD);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
