module bds_reg_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            abort,
  input  logic            build_valid,
  output logic            build_ready,
  input  logic [1:0]      duration,
  input  logic            interleaved,
  input  logic [1:0]      bundle,
  input  logic [1:0]      ilv_size,
  input  logic [8:0]      shift,
  input  logic [7:0]      n_cce,
  input  logic [6:0]      first_cce,
  input  logic [2:0]      level,
  output logic [6:0]      list_wp,
  input  logic [6:0]      list_rp,
  input  logic [6:0]      list_addr,
  output logic [7:0][3:0] list_cce,
  output logic [7:0][2:0] list_bank
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCALE = 3'd1;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] MODULO = 3'd3;
  localparam logic [2:0] TURN = 3'd4;
  localparam logic [2:0] SPLIT = 3'd5;
  localparam logic [2:0] WALK = 3'd6;

  function automatic logic [9:0] divide_radix(input logic [9:0] value, input logic [2:0] radix);
    logic [19:0] third;
    third = (20'(value) * 20'd683) >> 11;
    case (radix)
      3'd2: return value >> 1;
      3'd3: return third[9:0];
      3'd6: return third[10:1];
      default: return value;
    endcase
  endfunction

  function automatic logic [9:0] multiply_radix(input logic [9:0] value, input logic [2:0] radix);
    case (radix)
      3'd2: return value << 1;
      3'd3: return value + (value << 1);
      3'd6: return (value << 1) + (value << 2);
      default: return value;
    endcase
  endfunction

  function automatic logic [2:0] modulo_six(input logic [4:0] value);
    logic [4:0] reduced;
    reduced = value;
    if (reduced >= 5'd24) begin
      reduced = reduced - 5'd24;
    end
    if (reduced >= 5'd12) begin
      reduced = reduced - 5'd12;
    end
    if (reduced >= 5'd6) begin
      reduced = reduced - 5'd6;
    end
    return reduced[2:0];
  endfunction

  // 4 = 1 mod 3, so the bit pairs of the value add up to its residue
  function automatic logic [2:0] modulo_six_wide(input logic [9:0] value);
    logic [4:0] total;
    total = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6]) + 5'(value[9:8]);
    if (total >= 5'd9) begin
      total = total - 5'd9;
    end
    if (total >= 5'd6) begin
      total = total - 5'd6;
    end
    if (total >= 5'd3) begin
      total = total - 5'd3;
    end
    return (total[0] == value[0]) ? 3'(total) : 3'(total) + 3'd3;
  endfunction

  // coreset shape
  // an illegal interleaver falls back to bundles of 6 in frequency order, so the list keeps its length and never stalls
  logic [1:0] symbols;
  logic       legal;
  logic [1:0] per_cce;
  logic [2:0] radix;
  logic [2:0] width;
  logic [2:0] group;
  logic [4:0] cces;

  always_comb begin
    symbols = (duration == 2'd0) ? 2'd1 : duration;
    legal = interleaved && (ilv_size != 2'd3) && ((bundle == 2'd2) || (bundle == 2'd0 && symbols != 2'd3) || (bundle == 2'd1 && symbols == 2'd3));
    cces = 5'd1 << ((level > 3'd4) ? 3'd4 : level);
    if (!legal) begin
      per_cce = 2'd1;
      radix = 3'd1;
    end else begin
      per_cce = (bundle == 2'd0) ? 2'd3 : (bundle == 2'd1) ? 2'd2 : 2'd1;
      radix = (ilv_size == 2'd0) ? 3'd2 : (ilv_size == 2'd1) ? 3'd3 : 3'd6;
    end
    case ({per_cce, symbols})
      {2'd3, 2'd1}: width = 3'd2;
      {2'd3, 2'd2}: width = 3'd1;
      {2'd2, 2'd3}: width = 3'd1;
      {2'd1, 2'd2}: width = 3'd3;
      {2'd1, 2'd3}: width = 3'd2;
      default: width = 3'd6;
    endcase
    case (width)
      3'd1: group = 3'd6;
      3'd2: group = 3'd3;
      3'd3: group = 3'd2;
      default: group = 3'd1;
    endcase
  end


  logic [2:0] state_q;
  logic [4:0] cces_q;
  logic [7:0] n_cce_q;
  logic [1:0] symbols_q;
  logic [1:0] per_cce_q;
  logic [2:0] radix_q;
  logic [2:0] width_q;
  logic [2:0] group_q;
  logic [5:0] blocks_q;
  logic [8:0] first_block_q;
  logic [9:0] last_block_q;
  logic [9:0] total_q;
  logic [8:0] shift_q;
  logic [6:0] first_q;
  logic [9:0] columns_q;
  logic [8:0] col_lo_q;
  logic [2:0] res_lo_q;
  logic [9:0] col_hi_q;
  logic [2:0] res_hi_q;
  logic [9:0] remainder_q;
  logic [3:0] step_q;
  logic [2:0] start_res_q;
  logic [5:0] filled_q;
  logic [5:0] run_length_q [6];
  logic [2:0] run_offset_q [6];
  logic [2:0] run_phase_q [6];
  logic [2:0] successor_q [6];
  logic [5:0] next_length_q [6];
  logic [2:0] next_offset_q [6];
  logic [2:0] next_phase_q [6];
  logic [2:0] first_res_q;
  logic [5:0] first_offset_q;
  logic [2:0] first_phase_q;
  logic [5:0] first_rest_q;
  logic [2:0] res_q;
  logic [5:0] offset_q;
  logic [2:0] phase_q;
  logic [5:0] rest_q;
  logic [5:0] left_q;
  logic [1:0] symbol_q;
  logic       e1_valid_q;
  logic [5:0] e1_offset_q;
  logic [1:0] e1_symbol_q;
  logic [2:0] e1_phase_q;
  logic [2:0] e1_size_q;
  logic [2:0] e1_phase_next_q;
  logic [2:0] e1_offset_next_q;
  logic [2:0] e1_size_next_q;
  logic       e2_valid_q;
  logic [3:0] e2_cce_q [6];
  logic [2:0] e2_bank_q [6];
  logic [2:0] e2_count_q;
  logic [6:0] wp_q;
  logic [6:0] list_q [8][8];

  assign build_ready = (state_q == IDLE) && !e1_valid_q && !e2_valid_q;
  assign list_wp = wp_q;

  // interleaver runs of the candidate
  logic [9:0]  col_lo_next;
  logic [9:0]  col_hi_next;
  logic [10:0] modulo_trial;
  logic [9:0]  span;
  logic [9:0]  lo_next;
  logic [9:0]  hi_prev;
  logic [5:0]  below;
  logic [5:0]  above;
  logic [5:0]  filled;
  logic [2:0]  successor [6];

  always_comb begin
    col_lo_next = divide_radix({1'b0, first_block_q}, radix_q);
    col_hi_next = divide_radix(last_block_q, radix_q);
    modulo_trial = {remainder_q, shift_q[8]};
    span = col_hi_q - 10'(col_lo_q);
    lo_next = 10'(col_lo_q) + 10'd1;
    hi_prev = col_hi_q - 10'd1;
    for (int r = 0; r < 6; r++) begin
      below[r] = 3'(r) < res_lo_q;
      above[r] = 3'(r) > res_hi_q;
      filled[r] = (3'(r) < radix_q) && (span >= 10'(below[r]) + 10'(above[r]));
    end
  end

  // next filled residue, wrapping at the radix because residues beyond it are never filled
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      successor[r] = 3'(r);
      for (int step = 5; step >= 1; step--) begin
        if (filled_q[(r + step) % 6]) begin
          successor[r] = 3'((r + step) % 6);
        end
      end
    end
  end

  // bank step between interleaver rows
  // bundles of 3 with six rows step by 3, since a step of 1 put three of the first eight list
  // entries of some level-16 candidates in one bank
  logic [1:0] row_weight;

  assign row_weight = (per_cce_q == 2'd2 && radix_q == 3'd6) ? 2'd3 : per_cce_q - 2'd1;

  // each residue's run: its length, and the offset and bank phase of its first bundle
  logic [5:0] run_length [6];
  logic [2:0] run_offset [6];
  logic [2:0] run_phase [6];
  logic [2:0] low_six;

  always_comb begin
    low_six = modulo_six_wide({1'b0, col_lo_q});
    for (int r = 0; r < 6; r++) begin
      logic [2:0] column_six;
      logic [4:0] turn_run;
      run_length[r] = 6'(span + 10'd1 - 10'(below[r]) - 10'(above[r]));
      run_offset[r] = below[r] ? 3'(r) + radix_q - res_lo_q : 3'(r) - res_lo_q;
      column_six = (below[r] && low_six == 3'd5) ? 3'd0 : low_six + 3'(below[r]);
      turn_run = 5'(column_six) + 5'(r) * 5'(row_weight);
      run_phase[r] = modulo_six(5'(modulo_six(turn_run)) * 5'(width_q));
    end
  end

  // first group of each symbol, at the shift or at the next filled run
  logic [2:0] start_res;
  logic [9:0] start_col;
  logic [9:0] start_first;
  logic [9:0] start_last;
  logic       start_stays;
  logic       start_inside;
  logic [2:0] begin_res;
  logic [5:0] begin_rest;
  logic [5:0] begin_offset;
  logic [2:0] begin_phase;
  logic [4:0] start_turn;

  // start_res_q stays within the radix and every successor within 0 to 5, so the residues
  // taken modulo 6 keep their values and only bound the table reads for synthesis
  always_comb begin
    start_res = ((start_res_q == radix_q) ? 3'd0 : start_res_q) % 3'd6;
    start_col = (start_res_q == radix_q) ? 10'd0 : remainder_q;
    start_first = below[start_res] ? lo_next : 10'(col_lo_q);
    start_last = above[start_res] ? hi_prev : col_hi_q;
    start_stays = filled_q[start_res] && (start_col <= start_last);
    start_inside = start_stays && (start_col > start_first);
    begin_res = (start_stays ? start_res : successor[start_res]) % 3'd6;
    start_turn = 5'(modulo_six_wide(start_col)) + 5'(start_res) * 5'(row_weight);
    if (start_inside) begin
      begin_rest = 6'(start_last - start_col + 10'd1);
      begin_offset = 6'(multiply_radix(start_col, radix_q) + 10'(start_res) - {1'b0, first_block_q});
      begin_phase = modulo_six(5'(modulo_six(start_turn)) * 5'(width_q));
    end else begin
      begin_rest = run_length_q[begin_res];
      begin_offset = 6'(run_offset_q[begin_res]);
      begin_phase = run_phase_q[begin_res];
    end
  end

  // groups of up to 6 / width bundles, rotated to start at the shift
  // a group that reaches the end of its run goes on into the next run of the symbol
  // the reader can stand a few entries beyond the writer, which counts as an empty list
  logic       run_end;
  logic       fits;
  logic       symbol_end_here;
  logic [2:0] size_here;
  logic [2:0] current_res;
  logic [2:0] next_res;
  logic [2:0] following_res;
  logic [5:0] length_next;
  logic       carry;
  logic [2:0] room;
  logic       symbol_end_next;
  logic       run_end_next;
  logic [2:0] size_next;
  logic       symbol_end;
  logic [6:0] used;
  logic [6:0] limit;
  logic       emit;

  always_comb begin
    run_end = rest_q <= 6'(group_q);
    fits = left_q <= 6'(group_q);
    symbol_end_here = fits && (left_q <= rest_q);
    if (symbol_end_here) begin
      size_here = 3'(left_q);
    end else if (run_end) begin
      size_here = 3'(rest_q);
    end else begin
      size_here = group_q;
    end
    current_res = res_q % 3'd6;
    next_res = successor_q[current_res];
    following_res = next_res % 3'd6;
    length_next = next_length_q[current_res];
    carry = run_end && !symbol_end_here;
    room = group_q - 3'(rest_q);
    symbol_end_next = fits && (7'(left_q) <= 7'(rest_q) + 7'(length_next));
    run_end_next = length_next <= 6'(room);
    if (symbol_end_next) begin
      size_next = 3'(left_q - rest_q);
    end else if (run_end_next) begin
      size_next = 3'(length_next);
    end else begin
      size_next = room;
    end
    symbol_end = symbol_end_here || (carry && symbol_end_next);
    used = wp_q - list_rp;
    if (used[6:4] == 3'b111) begin
      used = 7'd0;
    end
    // room for six entries for each group in flight
    case ({e1_valid_q, e2_valid_q})
      2'b00: limit = 7'd58;
      2'b11: limit = 7'd46;
      default: limit = 7'd52;
    endcase
    emit = (state_q == WALK) && (used <= limit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state_q <= IDLE;
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= emit;
      case (state_q)
        IDLE: begin
          if (build_valid) begin
            state_q <= SCALE;
          end
        end
        SCALE: begin
          state_q <= PREPARE;
        end
        PREPARE: begin
          state_q <= MODULO;
        end
        MODULO: begin
          if (step_q == 4'd0) begin
            state_q <= TURN;
          end
        end
        TURN: begin
          state_q <= SPLIT;
        end
        SPLIT: begin
          if (remainder_q < columns_q || start_res_q == radix_q) begin
            state_q <= WALK;
          end
        end
        WALK: begin
          if (emit && symbol_end && symbol_q == symbols_q - 2'd1) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // register group enables
  logic setup_load;
  logic advance;
  logic start_found;
  logic search_load;
  logic walk_load;

  assign setup_load = state_q == IDLE && build_valid;
  assign advance = remainder_q >= columns_q && start_res_q != radix_q;
  assign start_found = state_q == SPLIT && !advance;
  assign search_load = setup_load || state_q == PREPARE || state_q == MODULO || state_q == TURN || (state_q == SPLIT && advance);
  assign walk_load = start_found || emit;

  // clock gates of the register groups
  logic setup_clk;
  logic scale_clk;
  logic prepare_clk;
  logic search_clk;
  logic turn_clk;
  logic split_clk;
  logic first_clk;
  logic walk_clk;
  logic emit_clk;
  logic entry_clk;

  bds_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_load),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  bds_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (state_q == SCALE),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  bds_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (state_q == PREPARE),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  bds_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_load),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  bds_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (state_q == TURN),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  bds_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (state_q == SPLIT),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  bds_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (start_found),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  bds_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  bds_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  bds_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (e1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // setup arithmetic
  always_ff @(posedge setup_clk) begin
    symbols_q <= symbols;
    per_cce_q <= per_cce;
    radix_q <= radix;
    width_q <= width;
    group_q <= group;
    cces_q <= cces;
    n_cce_q <= n_cce;
    first_q <= first_cce;
  end

  always_ff @(posedge scale_clk) begin
    blocks_q <= 6'(cces_q) * 6'(per_cce_q);
    first_block_q <= 9'(first_q) * 9'(per_cce_q);
    last_block_q <= 10'(9'(first_q) * 9'(per_cce_q)) + 10'(6'(cces_q) * 6'(per_cce_q)) - 10'd1;
    total_q <= 10'(n_cce_q) * 10'(per_cce_q);
  end

  always_ff @(posedge prepare_clk) begin
    columns_q <= divide_radix(total_q, radix_q);
    col_lo_q <= col_lo_next[8:0];
    res_lo_q <= 3'(first_block_q - 9'(multiply_radix(col_lo_next, radix_q)));
    col_hi_q <= col_hi_next;
    res_hi_q <= 3'(last_block_q - multiply_radix(col_hi_next, radix_q));
  end

  // shift modulo and start search
  logic [8:0] shift_next;
  logic [9:0] remainder_next;
  logic [3:0] step_next;
  logic [2:0] start_res_next;

  always_comb begin
    shift_next = shift_q;
    remainder_next = remainder_q;
    step_next = step_q;
    start_res_next = start_res_q;
    if (setup_load) begin
      shift_next = legal ? shift : 9'd0;
    end
    if (state_q == PREPARE) begin
      remainder_next = 10'd0;
      step_next = 4'd8;
    end
    if (state_q == MODULO) begin
      if (modulo_trial >= {1'b0, total_q}) begin
        remainder_next = 10'(modulo_trial - {1'b0, total_q});
      end else begin
        remainder_next = modulo_trial[9:0];
      end
      step_next = step_q - 4'd1;
      shift_next = shift_q << 1;
    end
    if (state_q == TURN) begin
      remainder_next = total_q - remainder_q;
      start_res_next = 3'd0;
    end
    if (state_q == SPLIT && advance) begin
      remainder_next = remainder_q - columns_q;
      start_res_next = start_res_q + 3'd1;
    end
  end

  always_ff @(posedge search_clk) begin
    shift_q <= shift_next;
    remainder_q <= remainder_next;
    step_q <= step_next;
    start_res_q <= start_res_next;
  end

  // runs of the candidate
  always_ff @(posedge turn_clk) begin
    filled_q <= filled;
    run_length_q <= run_length;
    run_offset_q <= run_offset;
    run_phase_q <= run_phase;
  end

  always_ff @(posedge split_clk) begin
    successor_q <= successor;
    for (int r = 0; r < 6; r++) begin
      next_length_q[r] <= run_length_q[successor[r]];
      next_offset_q[r] <= run_offset_q[successor[r]];
      next_phase_q[r] <= run_phase_q[successor[r]];
    end
  end

  // start of the first group of every symbol
  always_ff @(posedge first_clk) begin
    first_res_q <= begin_res;
    first_offset_q <= begin_offset;
    first_phase_q <= begin_phase;
    first_rest_q <= begin_rest;
  end

  // walk through the runs
  logic [1:0] symbol_next;
  logic [2:0] res_next;
  logic [5:0] offset_next;
  logic [2:0] phase_next;
  logic [5:0] rest_next;
  logic [5:0] left_next;

  always_comb begin
    symbol_next = symbol_q;
    res_next = res_q;
    offset_next = offset_q;
    phase_next = phase_q;
    rest_next = rest_q;
    left_next = left_q;
    if (start_found) begin
      res_next = begin_res;
      offset_next = begin_offset;
      phase_next = begin_phase;
      rest_next = begin_rest;
      left_next = blocks_q;
      symbol_next = 2'd0;
    end
    if (emit) begin
      if (symbol_end) begin
        symbol_next = symbol_q + 2'd1;
        res_next = first_res_q;
        offset_next = first_offset_q;
        phase_next = first_phase_q;
        rest_next = first_rest_q;
        left_next = blocks_q;
      end else if (carry && run_end_next) begin
        res_next = successor_q[following_res];
        offset_next = 6'(next_offset_q[following_res]);
        phase_next = next_phase_q[following_res];
        rest_next = next_length_q[following_res];
        left_next = left_q - rest_q - length_next;
      end else if (carry) begin
        res_next = next_res;
        offset_next = 6'(next_offset_q[current_res]) + 6'(multiply_radix(10'(room), radix_q));
        phase_next = modulo_six(5'(next_phase_q[current_res]) + 5'(room) * 5'(width_q));
        rest_next = length_next - 6'(room);
        left_next = left_q - 6'(group_q);
      end else if (run_end) begin
        res_next = next_res;
        offset_next = 6'(next_offset_q[current_res]);
        phase_next = next_phase_q[current_res];
        rest_next = length_next;
        left_next = left_q - rest_q;
      end else begin
        offset_next = offset_q + 6'(multiply_radix(10'(group_q), radix_q));
        rest_next = rest_q - 6'(group_q);
        left_next = left_q - 6'(group_q);
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    symbol_q <= symbol_next;
    res_q <= res_next;
    offset_q <= offset_next;
    phase_q <= phase_next;
    rest_q <= rest_next;
    left_q <= left_next;
  end

  // the group's first bundle lies group radix blocks after the last group's, whose bank phase
  // u (c + w r) mod 6 it keeps, because u group = 6; u is the REGs of a bundle in a symbol,
  // c and r its interleaver column and row, w the row weight
  always_ff @(posedge emit_clk) begin
    e1_offset_q <= offset_q;
    e1_symbol_q <= symbol_q;
    e1_phase_q <= phase_q;
    e1_size_q <= size_here;
    e1_phase_next_q <= next_phase_q[current_res];
    e1_offset_next_q <= next_offset_q[current_res];
    e1_size_next_q <= carry ? size_next : 3'd0;
  end

  // bundle g of each part lies g radix blocks further, and its banks follow on from those of its bundle 0
  logic [11:0] third;
  logic [3:0]  first_cce_offset;
  logic [1:0]  first_block_part;
  logic [3:0]  bundle_cce [6];
  logic [3:0]  next_cce [5];
  logic [2:0]  bundles;
  logic [2:0]  count_here;
  logic [2:0]  count;
  logic [2:0]  symbol_phase;
  logic [2:0]  first_bank;
  logic [2:0]  next_bank;
  logic [3:0]  entry_cce [6];
  logic [2:0]  entry_bank [6];

  always_comb begin
    third = 12'(e1_offset_q) * 12'd43;
    case (per_cce_q)
      2'd2: begin
        first_cce_offset = 4'(e1_offset_q >> 1);
        first_block_part = {1'b0, e1_offset_q[0]};
      end
      2'd3: begin
        first_cce_offset = third[10:7];
        first_block_part = 2'(e1_offset_q) - 2'(third[8:7] + {third[7], 1'b0});
      end
      default: begin
        first_cce_offset = e1_offset_q[3:0];
        first_block_part = 2'd0;
      end
    endcase
    for (int g = 0; g < 6; g++) begin
      logic [5:0] ahead;
      ahead = 6'(first_block_part) + 6'(g) * 6'(radix_q);
      case (per_cce_q)
        2'd2: bundle_cce[g] = first_cce_offset + 4'(ahead >> 1);
        2'd3: bundle_cce[g] = first_cce_offset + 4'(ahead / 6'd3);
        default: bundle_cce[g] = first_cce_offset + 4'(ahead);
      endcase
    end
    for (int g = 0; g < 5; g++) begin
      logic [5:0] ahead;
      ahead = 6'(e1_offset_next_q) + 6'(g) * 6'(radix_q);
      case (per_cce_q)
        2'd2: next_cce[g] = 4'(ahead >> 1);
        2'd3: next_cce[g] = 4'(ahead / 6'd3);
        default: next_cce[g] = 4'(ahead);
      endcase
    end
    bundles = e1_size_q + e1_size_next_q;
    case (width_q)
      3'd1: begin
        count_here = e1_size_q;
        count = bundles;
      end
      3'd2: begin
        count_here = {e1_size_q[1:0], 1'b0};
        count = {bundles[1:0], 1'b0};
      end
      3'd3: begin
        count_here = e1_size_q[1] ? 3'd6 : 3'd3;
        count = bundles[1] ? 3'd6 : 3'd3;
      end
      default: begin
        count_here = 3'd6;
        count = 3'd6;
      end
    endcase
    case (symbols_q)
      2'd2: symbol_phase = (e1_symbol_q != 2'd0) ? 3'd3 : 3'd0;
      2'd3: symbol_phase = {e1_symbol_q, 1'b0};
      default: symbol_phase = 3'd0;
    endcase
    first_bank = modulo_six(5'(e1_phase_q) + 5'(symbol_phase));
    next_bank = modulo_six(5'(e1_phase_next_q) + 5'(symbol_phase));
    for (int j = 0; j < 6; j++) begin
      logic [2:0] bundle_index;
      logic [2:0] next_index;
      case (width_q)
        3'd1: bundle_index = 3'(j);
        3'd2: bundle_index = 3'(j / 2);
        3'd3: bundle_index = 3'(j / 3);
        default: bundle_index = 3'd0;
      endcase
      next_index = bundle_index - e1_size_q;
      if (3'(j) < count_here) begin
        entry_cce[j] = bundle_cce[bundle_index];
        entry_bank[j] = modulo_six(5'(first_bank) + 5'(j));
      end else begin
        entry_cce[j] = next_cce[(next_index > 3'd4) ? 3'd4 : next_index];
        entry_bank[j] = modulo_six(5'(next_bank) + 5'(3'(j) - count_here));
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    e2_cce_q <= entry_cce;
    e2_bank_q <= entry_bank;
    e2_count_q <= count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      e2_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= e1_valid_q;
    end
  end

  // list write, up to six entries of one group
  logic [7:0] write_enable;
  logic [2:0] write_row [8];
  logic [6:0] write_word [8];
  logic [2:0] first_row;
  logic       spill;
  logic [7:0] row_load;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      logic [5:0] entry;
      position = 3'(b) - wp_q[2:0];
      entry = wp_q[5:0] + 6'(position);
      write_enable[b] = e2_valid_q && (position < e2_count_q);
      write_row[b] = entry[5:3];
      write_word[b] = {e2_cce_q[(position > 3'd5) ? 3'd5 : position], e2_bank_q[(position > 3'd5) ? 3'd5 : position]};
    end
    // a group starts in the row of the write pointer and spills into the next one
    first_row = wp_q[5:3];
    spill = 4'(wp_q[2:0]) + 4'(e2_count_q) > 4'd8;
    for (int r = 0; r < 8; r++) begin
      row_load[r] = e2_valid_q && ((first_row == 3'(r) && e2_count_q != 3'd0) || (first_row + 3'd1 == 3'(r) && spill));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      wp_q <= 7'd0;
    end else if (e2_valid_q) begin
      wp_q <= wp_q + 7'(e2_count_q);
    end
  end

  // list rows, each behind its own clock gate
  for (genvar r = 0; r < 8; r++) begin : gen_row
    logic row_clk;

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // a row's entries are its own registers, so that no array spans the row clocks
    for (genvar b = 0; b < 8; b++) begin : gen_entry
      logic [6:0] entry_q;

      always_ff @(posedge row_clk) begin
        entry_q <= (write_enable[b] && write_row[b] == 3'(r)) ? write_word[b] : entry_q;
      end

      assign list_q[b][r] = entry_q;
    end
  end

  // list read, eight consecutive entries
  logic [6:0] read_word [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      logic [5:0] entry;
      position = 3'(b) - list_addr[2:0];
      entry = list_addr[5:0] + 6'(position);
      read_word[b] = list_q[b][entry[5:3]];
    end
    for (int t = 0; t < 8; t++) begin
      logic [2:0] bank;
      bank = list_addr[2:0] + 3'(t);
      list_cce[t] = read_word[bank][6:3];
      list_bank[t] = read_word[bank][2:0];
    end
  end

endmodule
