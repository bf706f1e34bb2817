module reg_order_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            abort,
  input logic            build_valid,
  input logic [1:0]      duration,
  input logic            interleaved,
  input logic [1:0]      bundle,
  input logic [1:0]      ilv_size,
  input logic [8:0]      shift,
  input logic [7:0]      n_cce,
  input logic [6:0]      first_cce,
  input logic [2:0]      level,
  input logic [6:0]      list_rp,
  input logic [6:0]      list_addr
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] MODULO = 3'd3;
  localparam logic [2:0] WALK = 3'd6;

  logic            ready_gold, ready_mutant;
  logic [6:0]      wp_gold, wp_mutant;
  logic [7:0][3:0] cce_gold, cce_mutant;
  logic [7:0][2:0] bank_gold, bank_mutant;

  reg_order_gold gold (
    .clk, .rst_n, .abort, .build_valid, .build_ready(ready_gold), .duration, .interleaved, .bundle,
    .ilv_size, .shift, .n_cce, .first_cce, .level, .list_wp(wp_gold), .list_rp, .list_addr,
    .list_cce(cce_gold), .list_bank(bank_gold)
  );

  reg_order_mutant mutant (
    .clk, .rst_n, .abort, .build_valid, .build_ready(ready_mutant), .duration, .interleaved, .bundle,
    .ilv_size, .shift, .n_cce, .first_cce, .level, .list_wp(wp_mutant), .list_rp, .list_addr,
    .list_cce(cce_mutant), .list_bank(bank_mutant)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // registers that never differ
  logic alike;

  always_comb begin
    alike = gold.state_q == mutant.state_q
      && gold.cces_q == mutant.cces_q
      && gold.n_cce_q == mutant.n_cce_q
      && gold.symbols_q == mutant.symbols_q
      && gold.per_cce_q == mutant.per_cce_q
      && gold.radix_q == mutant.radix_q
      && gold.width_q == mutant.width_q
      && gold.group_q == mutant.group_q
      && gold.shift_q == mutant.shift_q
      && gold.first_q == mutant.first_q
      && gold.step_q == mutant.step_q
      && gold.start_res_q == mutant.start_res_q
      && gold.filled_q == mutant.filled_q
      && gold.first_res_q == mutant.first_res_q
      && gold.first_phase_q == mutant.first_phase_q
      && gold.first_rest_q == mutant.first_rest_q
      && gold.res_q == mutant.res_q
      && gold.phase_q == mutant.phase_q
      && gold.rest_q == mutant.rest_q
      && gold.symbol_q == mutant.symbol_q
      && gold.e1_valid_q == mutant.e1_valid_q
      && gold.e1_offset_q == mutant.e1_offset_q
      && gold.e1_symbol_q == mutant.e1_symbol_q
      && gold.e1_phase_q == mutant.e1_phase_q
      && gold.e1_size_q == mutant.e1_size_q
      && gold.e1_phase_next_q == mutant.e1_phase_next_q
      && gold.e1_offset_next_q == mutant.e1_offset_next_q
      && gold.e1_size_next_q == mutant.e1_size_next_q
      && gold.e2_valid_q == mutant.e2_valid_q
      && gold.e2_count_q == mutant.e2_count_q
      && gold.wp_q == mutant.wp_q;
    for (int r = 0; r < 6; r++) begin
      alike = alike
        && gold.run_length_q[r] == mutant.run_length_q[r]
        && gold.run_offset_q[r] == mutant.run_offset_q[r]
        && gold.run_phase_q[r] == mutant.run_phase_q[r]
        && gold.successor_q[r] == mutant.successor_q[r]
        && gold.next_length_q[r] == mutant.next_length_q[r]
        && gold.next_offset_q[r] == mutant.next_offset_q[r]
        && gold.next_phase_q[r] == mutant.next_phase_q[r]
        && gold.e2_bank_q[r] == mutant.e2_bank_q[r];
    end
    for (int b = 0; b < 8; b++) begin
      for (int row = 0; row < 8; row++) begin
        alike = alike && gold.list_q[b][row] == mutant.list_q[b][row];
      end
    end
  end

  // The datapath runs in the reset cycle, so a power-up state past SCALE loads these
  // from the setup registers, which may differ there. Each build loads them again
  // before they are read: the first group in PREPARE, the second as SPLIT ends.
  logic prepared_alike;
  logic split_alike;

  always_comb begin
    prepared_alike = gold.columns_q == mutant.columns_q
      && gold.col_lo_q == mutant.col_lo_q
      && gold.res_lo_q == mutant.res_lo_q
      && gold.col_hi_q == mutant.col_hi_q
      && gold.res_hi_q == mutant.res_hi_q
      && gold.remainder_q == mutant.remainder_q;
    split_alike = gold.first_offset_q == mutant.first_offset_q
      && gold.offset_q == mutant.offset_q
      && gold.left_q == mutant.left_q;
  end

  // A per_cce_q of 0, which only power-up gives, changes bundle_cce in mutant 28. With e1_valid_q
  // also set at power-up, the reset cycle loads e2_cce_q from it, but nothing reads e2_cce_q
  // before the next group loads it again.
  logic per_cce_set;
  logic entries_alike;

  always_comb begin
    per_cce_set = gold.per_cce_q != 2'd0;
    entries_alike = 1'b1;
    for (int r = 0; r < 6; r++) begin
      entries_alike = entries_alike && gold.e2_cce_q[r] == mutant.e2_cce_q[r];
    end
  end

  // setup registers in the states that read them
  logic setup_read;
  logic setup_loaded;
  logic setup_alike;

  always_comb begin
    setup_read = gold.state_q >= PREPARE && gold.state_q <= WALK;
    setup_loaded = gold.blocks_q == 6'(gold.cces_q) * 6'(gold.per_cce_q)
      && gold.first_block_q == 9'(gold.first_q) * 9'(gold.per_cce_q)
      && gold.last_block_q == 10'(gold.first_block_q) + 10'(gold.blocks_q) - 10'd1
      && gold.total_q == 10'(gold.n_cce_q) * 10'(gold.per_cce_q);
    setup_alike = gold.blocks_q == mutant.blocks_q
      && gold.first_block_q == mutant.first_block_q
      && gold.last_block_q == mutant.last_block_q
      && gold.total_q == mutant.total_q;
  end

  // power-up alike but for the setup registers, reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (alike && prepared_alike && split_alike && entries_alike);
    end
  end

  always_comb begin
    assert (ready_gold == ready_mutant);
    assert (wp_gold == wp_mutant);
    assert (cce_gold == cce_mutant);
    assert (bank_gold == bank_mutant);
    assert (alike);
    if (started && setup_read) begin
      assert (setup_loaded);
      assert (setup_alike);
    end
    if (started && gold.state_q >= MODULO && gold.state_q <= WALK) begin
      assert (prepared_alike);
    end
    if (started && gold.state_q == WALK) begin
      assert (split_alike);
    end
    if (started && (gold.state_q != IDLE || gold.e1_valid_q)) begin
      assert (per_cce_set);
    end
    if (started && gold.e2_valid_q) begin
      assert (entries_alike);
    end
  end

endmodule
