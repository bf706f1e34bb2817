module bds_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [5:0]   cand_index,
  input  logic         cand_buffer,
  input  logic         cand_decoder,
  input  logic [2:0]   cand_level,
  input  logic [6:0]   cand_first_cce,
  input  logic [10:0]  cand_e,
  input  logic [3:0]   cand_log2n,
  input  logic [1:0]   cand_mode,
  input  logic [30:0]  cand_cinit,
  input  logic [255:0] cand_header,
  input  logic [1:0]   cand_duration,
  input  logic         cand_interleaved,
  input  logic [1:0]   cand_bundle,
  input  logic [1:0]   cand_ilv_size,
  input  logic [8:0]   cand_shift,
  input  logic [7:0]   cand_n_cce,
  output logic         hdr_accepted,
  output logic         last_accepted,
  output logic [5:0]   done_index,
  output logic         done_buffer,
  output logic         done_decoder,
  output logic [1:0]   sending,
  input  logic         abort,
  output logic         reads_done,
  output logic [7:0]   reads_count,
  output logic         reads_loaded,
  output logic [2:0]   reads_level,
  output logic [5:0]   rd_en,
  output logic [47:0]  rd_addr,
  input  logic [5:0]   rd_grant,
  input  logic [767:0] rd_data,
  output logic [511:0] rb_data,
  output logic [15:0]  rb_tag,
  output logic [1:0]   rb_valid,
  input  logic [1:0]   rb_ready
);

  localparam logic [1:0] PUNCTURING = 2'd1;
  localparam logic [1:0] SHORTENING = 2'd2;

  // descriptor intake
  logic        accept;
  logic        build_ready;
  logic        pending_q;
  logic [2:0]  pending_level_q;
  logic [6:0]  pending_first_q;
  logic        pending_buffer_q;
  logic [10:0] pending_e_q;
  logic [3:0]  pending_log2n_q;
  logic [1:0]  pending_mode_q;
  logic [30:0] pending_cinit_q;
  logic        header_pending_q;
  logic [5:0]  header_index_q;
  logic        header_buffer_q;
  logic        header_decoder_q;
  logic [1:0]  header_rows_q;
  logic [1:0]  header_mode_q;
  logic [1:0][1:0] sending_count_q;
  logic        sequence_load;
  logic        gold_pending_q;
  logic [1:0]  cand_rows;

  logic [1:0]  fill_count_q;

  assign cand_ready = !abort && !pending_q && !header_pending_q && build_ready && (fill_count_q != 2'd2);
  assign accept = cand_valid && cand_ready;

  always_comb begin
    if (cand_log2n <= 4'd7) begin
      cand_rows = 2'b00;
    end else if (cand_log2n == 4'd8) begin
      cand_rows = 2'b01;
    end else begin
      cand_rows = 2'b11;
    end
  end

  logic intake_clk;

  bds_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    pending_level_q <= cand_level;
    pending_first_q <= cand_first_cce;
    pending_buffer_q <= cand_buffer;
    pending_e_q <= cand_e;
    pending_log2n_q <= cand_log2n;
    pending_mode_q <= cand_mode;
    pending_cinit_q <= cand_cinit;
    header_index_q <= cand_index;
    header_buffer_q <= cand_buffer;
    header_decoder_q <= cand_decoder;
    header_rows_q <= cand_rows;
    header_mode_q <= cand_mode;
  end

  // REG list, built ahead of the reads
  logic [6:0]      list_wp;
  logic [6:0]      fill_q;
  logic [7:0][3:0] list_cce;
  logic [7:0][2:0] list_bank;

  bds_reg_order u_reg_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .abort       (abort),
    .build_valid (accept),
    .build_ready (build_ready),
    .duration    (cand_duration),
    .interleaved (cand_interleaved),
    .bundle      (cand_bundle),
    .ilv_size    (cand_ilv_size),
    .shift       (cand_shift),
    .n_cce       (cand_n_cce),
    .first_cce   (cand_first_cce),
    .level       (cand_level),
    .list_wp     (list_wp),
    .list_rp     (fill_q),
    .list_addr   (fill_q),
    .list_cce    (list_cce),
    .list_bank   (list_bank)
  );

  // window sequencer, one pass per row visit
  logic               sequence_active_q;
  logic [2:0]         sequence_level_q;
  logic [6:0]         sequence_first_q;
  logic               sequence_buffer_q;
  logic [1:0]         sequence_rows_q;
  logic [2:0]         sequence_last_row;
  logic               sequence_repeat_q;
  logic               sequence_saturate_q;
  logic [30:0]        sequence_cinit_q;
  logic [5:0]         sequence_offset_q;
  logic [5:0]         sequence_half_q;
  logic [6:0]         sequence_regs;
  logic signed [11:0] sequence_start_q;
  logic signed [7:0]  sequence_reg_q;
  logic [4:0]         sequence_skew_q;
  logic [2:0]         sequence_row_q;
  logic               sequence_first_pass_q;
  logic [5:0]         sequence_origin_q;
  logic [6:0]         sequence_base;
  logic [6:0]         sequence_list_q;
  logic signed [12:0] sequence_left_q;
  logic [8:0]         sequence_tail_q;
  logic [7:0]         busy_q;

  // start of the first window, ready a cycle after intake
  logic [9:0]  pending_size;
  logic [9:0]  pending_punctured;
  logic [21:0] pending_product;
  logic        pending_settled_q;
  logic [9:0]  load_punctured;
  logic [10:0] load_left;
  logic [4:0]  load_regs_before;
  logic        load_puncture;
  logic [4:0]  load_cces;

  always_comb begin
    if (pending_log2n_q <= 4'd7) begin
      pending_size = 10'd128;
    end else if (pending_log2n_q == 4'd8) begin
      pending_size = 10'd256;
    end else begin
      pending_size = 10'd512;
    end
    pending_punctured = pending_size - pending_e_q[9:0];
    pending_product = (22'(pending_punctured) + 22'd17) * 22'd3641;
  end

  always_ff @(posedge clk) begin
    load_punctured <= pending_punctured;
    load_left <= (pending_mode_q == PUNCTURING) ? 11'(pending_size) : pending_e_q;
    load_regs_before <= pending_product[20:16];
    load_puncture <= (pending_mode_q == PUNCTURING);
    load_cces <= 5'd1 << ((pending_level_q > 3'd4) ? 3'd4 : pending_level_q);
  end

  logic               window_go;
  logic signed [11:0] pass_start;
  logic signed [12:0] pass_low_raw;
  logic signed [12:0] pass_high_raw;
  logic [6:0]         pass_low;
  logic [6:0]         pass_high;
  logic               pass_read;
  logic [2:0]         pass_first_slot;
  logic [2:0]         pass_last_slot;
  logic signed [8:0]  pass_tail;
  logic [4:0]         pass_needed;
  logic               pass_last_read;
  logic               pass_last;
  logic [5:0]         skew_sum;
  logic               skew_carry;

  always_comb begin
    // lists are 6L entries long, so a list starts at an even entry
    sequence_base = {sequence_origin_q, 1'b0};
    sequence_regs = {sequence_half_q, 1'b0};
    sequence_last_row = {sequence_rows_q, 1'b1};
    pass_start = sequence_start_q;
    pass_low_raw = -13'(pass_start);
    pass_high_raw = sequence_left_q;
    if (pass_low_raw <= 13'sd0) begin
      pass_low = 7'd0;
    end else if (pass_low_raw >= 13'sd64) begin
      pass_low = 7'd64;
    end else begin
      pass_low = 7'(pass_low_raw);
    end
    if (pass_high_raw <= 13'sd0) begin
      pass_high = 7'd0;
    end else if (pass_high_raw >= 13'sd64) begin
      pass_high = 7'd64;
    end else begin
      pass_high = 7'(pass_high_raw);
    end
    pass_read = pass_low < pass_high;
    pass_first_slot = (pass_start < 12'sd0) ? 3'(-sequence_reg_q) : 3'd0;
    pass_tail = sequence_tail_q;
    if (pass_high_raw > 13'sd63) begin
      pass_last_slot = (sequence_skew_q >= 5'd9) ? 3'd4 : 3'd3;
    end else begin
      pass_last_slot = pass_tail[2:0];
    end
    for (int t = 0; t < 5; t++) begin
      pass_needed[t] = pass_read && (3'(t) >= pass_first_slot) && (3'(t) <= pass_last_slot);
    end
    pass_last_read = pass_read && (pass_high_raw <= 13'sd64);
    pass_last = sequence_repeat_q ? (pass_high_raw <= 13'sd64) : (sequence_row_q == sequence_last_row);
    skew_sum = 6'(sequence_skew_q) + 6'd10;
    skew_carry = skew_sum >= 6'd18;
  end

  assign sequence_load = !sequence_active_q && pending_settled_q && !gold_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pending_q <= 1'b0;
      pending_settled_q <= 1'b0;
      sequence_active_q <= 1'b0;
      sequence_origin_q <= 6'd0;
    end else begin
      if (accept) begin
        pending_q <= 1'b1;
      end else if (sequence_load) begin
        pending_q <= 1'b0;
      end
      pending_settled_q <= pending_q && !accept && !sequence_load;
      if (sequence_load) begin
        sequence_active_q <= 1'b1;
      end else if (window_go && pass_last) begin
        sequence_active_q <= 1'b0;
        sequence_origin_q <= sequence_origin_q + sequence_half_q;
      end
    end
  end

  logic sequence_clk;

  bds_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    sequence_level_q <= pending_level_q;
    sequence_first_q <= pending_first_q;
    sequence_buffer_q <= pending_buffer_q;
    sequence_rows_q <= (pending_log2n_q <= 4'd7) ? 2'b00 : (pending_log2n_q == 4'd8) ? 2'b01 : 2'b11;
    sequence_repeat_q <= (pending_mode_q == 2'd0);
    sequence_saturate_q <= (pending_mode_q == SHORTENING);
    sequence_cinit_q <= pending_cinit_q;
    sequence_offset_q <= load_puncture ? load_punctured[5:0] : 6'd0;
    sequence_half_q <= 6'(load_cces) * 6'd3;
  end

  always_ff @(posedge clk) begin
    if (sequence_load) begin
      sequence_start_q <= load_puncture ? -12'(load_punctured) : 12'sd0;
      sequence_reg_q <= load_puncture ? -8'(load_regs_before) : 8'sd0;
      sequence_list_q <= load_puncture ? sequence_base - 7'(load_regs_before) : sequence_base;
      sequence_left_q <= 13'(load_left);
      sequence_tail_q <= 9'(7'(load_cces) * 7'd6) - 9'd1 + (load_puncture ? 9'(load_regs_before) : 9'd0);
      sequence_skew_q <= load_puncture ? 5'(10'(load_regs_before) * 10'd18 - load_punctured) : 5'd0;
      sequence_row_q <= 3'd0;
      sequence_first_pass_q <= 1'b1;
    end else if (window_go) begin
      sequence_start_q <= sequence_start_q + 12'sd64;
      sequence_reg_q <= sequence_reg_q + (skew_carry ? 8'sd4 : 8'sd3);
      sequence_list_q <= sequence_list_q + (skew_carry ? 7'd4 : 7'd3);
      sequence_left_q <= sequence_left_q - 13'sd64;
      sequence_tail_q <= sequence_tail_q - (skew_carry ? 9'd4 : 9'd3);
      sequence_skew_q <= skew_carry ? 5'(skew_sum - 6'd18) : 5'(skew_sum);
      sequence_row_q <= (sequence_row_q + 3'd1) & sequence_last_row;
      sequence_first_pass_q <= sequence_first_pass_q && (sequence_row_q != sequence_last_row);
    end
  end

  // REG ring, list positions base to base + 15 at entry position mod 16
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  logic [15:0][1:0]  ring_state_q;
  logic [15:0][6:0]  ring_position_q;
  logic [15:0][7:0]  ring_address_q;
  logic [15:0][2:0]  ring_bank_q;
  logic [6:0]        base_q;
  logic [6:0]        base_next;

  // list positions enter the ring for the candidate at the head of the fill queue
  logic [1:0][6:0]   fill_first_q;
  logic [1:0]        fill_buffer_q;
  logic [1:0][6:0]   fill_length_q;
  logic [6:0]        fill_left_q;
  logic [6:0]        fill_room;
  logic [6:0]        fill_built;
  logic [3:0]        fill_take;
  logic              fill_pop;
  logic              fill_push;

  always_comb begin
    fill_room = 7'd16 - (fill_q - base_q);
    fill_built = list_wp - fill_q;
    if (fill_count_q == 2'd0) begin
      fill_take = 4'd0;
    end else begin
      fill_take = 4'd8;
      if (fill_left_q < 7'(fill_take)) begin
        fill_take = 4'(fill_left_q);
      end
      if (fill_room < 7'(fill_take)) begin
        fill_take = 4'(fill_room);
      end
      if (fill_built < 7'(fill_take)) begin
        fill_take = 4'(fill_built);
      end
    end
    fill_pop = (fill_count_q != 2'd0) && (7'(fill_take) == fill_left_q);
    fill_push = accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fill_q <= 7'd0;
      fill_count_q <= 2'd0;
    end else begin
      fill_q <= fill_q + 7'(fill_take);
      fill_count_q <= fill_count_q + 2'(fill_push) - 2'(fill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pop) begin
      fill_first_q[0] <= fill_first_q[1];
      fill_buffer_q[0] <= fill_buffer_q[1];
      fill_length_q[0] <= fill_length_q[1];
    end
    if (fill_push) begin
      if (fill_count_q == 2'd0 || (fill_count_q == 2'd1 && fill_pop)) begin
        fill_first_q[0] <= cand_first_cce;
        fill_buffer_q[0] <= cand_buffer;
        fill_length_q[0] <= 7'd6 << ((cand_level > 3'd4) ? 3'd4 : cand_level);
      end else begin
        fill_first_q[1] <= cand_first_cce;
        fill_buffer_q[1] <= cand_buffer;
        fill_length_q[1] <= 7'd6 << ((cand_level > 3'd4) ? 3'd4 : cand_level);
      end
    end
    if (fill_push && (fill_count_q == 2'd0 || (fill_count_q == 2'd1 && fill_pop))) begin
      fill_left_q <= 7'd6 << ((cand_level > 3'd4) ? 3'd4 : cand_level);
    end else if (fill_pop) begin
      fill_left_q <= fill_length_q[1];
    end else begin
      fill_left_q <= fill_left_q - 7'(fill_take);
    end
  end

  // each bank reads the earliest waiting entry of its own from the ring's base on
  logic [5:0]        pick_valid;
  logic [5:0][3:0]   pick_entry;
  logic [5:0][15:0]  pick_mask;
  logic [5:0][7:0]   pick_address;
  logic [5:0][3:0]   flight_entry_q;
  logic [5:0]        capture_q;
  logic [5:0][3:0]   capture_entry_q;
  logic [15:0]       granted_now;
  logic [15:0]       read_now;
  logic [15:0]       above_base;

  always_comb begin
    above_base = 16'hFFFF << base_q[3:0];
    for (int b = 0; b < 6; b++) begin
      logic [15:0] request;
      logic [15:0] upper;
      logic [15:0] chosen;
      for (int q = 0; q < 16; q++) begin
        request[q] = (ring_state_q[q] == WAITING) && (ring_bank_q[q] == 3'(b));
      end
      upper = request & above_base;
      chosen = (upper != 16'd0) ? (upper & (~upper + 16'd1)) : (request & (~request + 16'd1));
      pick_mask[b] = chosen;
      pick_valid[b] = (request != 16'd0);
      pick_entry[b] = 4'd0;
      pick_address[b] = 8'd0;
      for (int q = 0; q < 16; q++) begin
        if (chosen[q]) begin
          pick_entry[b] = pick_entry[b] | 4'(q);
          pick_address[b] = pick_address[b] | ring_address_q[q];
        end
      end
    end
    for (int q = 0; q < 16; q++) begin
      granted_now[q] = 1'b0;
      read_now[q] = 1'b0;
      for (int b = 0; b < 6; b++) begin
        if (rd_en[b] && flight_entry_q[b] == 4'(q)) begin
          granted_now[q] = granted_now[q] | rd_grant[b];
        end
      end
      read_now[q] = (ring_state_q[q] == READ) || ((ring_state_q[q] == FLIGHT) && granted_now[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rd_en <= 6'd0;
      capture_q <= 6'd0;
      ring_state_q <= {16{EMPTY}};
      base_q <= 7'd0;
    end else begin
      rd_en <= pick_valid;
      capture_q <= rd_en & rd_grant;
      base_q <= base_next;
      for (int q = 0; q < 16; q++) begin
        if (ring_state_q[q] == FLIGHT) begin
          ring_state_q[q] <= granted_now[q] ? READ : WAITING;
        end
        for (int b = 0; b < 6; b++) begin
          if (pick_mask[b][q]) begin
            ring_state_q[q] <= FLIGHT;
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < fill_take) begin
          ring_state_q[4'(fill_q[3:0] + 4'(i))] <= WAITING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      rd_addr[8*b +: 8] <= pick_address[b];
    end
    flight_entry_q <= pick_entry;
    capture_entry_q <= flight_entry_q;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < fill_take) begin
        ring_position_q[4'(fill_q[3:0] + 4'(i))] <= fill_q + 7'(i);
        ring_address_q[4'(fill_q[3:0] + 4'(i))] <= {fill_buffer_q[0], fill_first_q[0] + 7'(list_cce[i])};
        ring_bank_q[4'(fill_q[3:0] + 4'(i))] <= list_bank[i];
      end
    end
  end

  // next window, waiting until each REG it needs is read
  logic               next_valid_q;
  logic [4:0]         next_needed_q;
  logic [6:0]         next_position_q;
  logic [4:0]         next_skew_q;
  logic [6:0]         next_low_q;
  logic [6:0]         next_high_q;
  logic               next_saturate_q;
  logic [2:0]         next_row_q;
  logic               next_first_q;
  logic               next_read_q;
  logic               next_last_read_q;
  logic               next_end_q;
  logic [2:0]         next_level_q;
  logic               next_candidate_q;
  logic               sequence_candidate_q;
  logic [4:0]         slot_ready;
  logic [4:0][3:0]    next_entry;
  logic               leave;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      next_entry[t] = next_position_q[3:0] + 4'(t);
      slot_ready[t] = !next_needed_q[t] || (read_now[next_entry[t]] && ring_position_q[next_entry[t]] == next_position_q + 7'(t));
    end
    leave = next_valid_q && (slot_ready == 5'h1F);
  end

  assign window_go = sequence_active_q && (!next_valid_q || leave) && !(sequence_first_pass_q && busy_q[sequence_row_q]);

  // the base is the first REG that a window not yet gone still needs
  always_comb begin
    logic [2:0] first_slot;
    first_slot = 3'd0;
    for (int t = 4; t >= 0; t--) begin
      if (next_needed_q[t]) begin
        first_slot = 3'(t);
      end
    end
    if (next_valid_q && !leave && next_needed_q != 5'd0) begin
      base_next = next_position_q + 7'(first_slot);
    end else if (sequence_active_q && !sequence_load) begin
      base_next = sequence_list_q + 7'(pass_first_slot);
    end else begin
      base_next = sequence_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      next_valid_q <= 1'b0;
      sequence_candidate_q <= 1'b0;
    end else begin
      if (window_go) begin
        next_valid_q <= 1'b1;
      end else if (leave) begin
        next_valid_q <= 1'b0;
      end
      if (sequence_load) begin
        sequence_candidate_q <= !sequence_candidate_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_go) begin
      next_needed_q <= pass_needed;
      next_position_q <= sequence_list_q;
      next_skew_q <= sequence_skew_q;
      next_low_q <= pass_low;
      next_high_q <= pass_high;
      next_saturate_q <= sequence_saturate_q;
      next_row_q <= sequence_row_q;
      next_first_q <= sequence_first_pass_q;
      next_read_q <= pass_read;
      next_last_read_q <= pass_last_read;
      next_end_q <= pass_last;
      next_level_q <= sequence_level_q;
      next_candidate_q <= sequence_candidate_q;
    end
  end

  // read cycles of each candidate, from its first window's last read to its last window's
  logic       reads_done_q;
  logic [7:0] reads_count_q;
  logic       reads_loaded_q;
  logic [2:0] reads_level_q;
  logic [7:0] count_q;
  logic       counting_q;
  logic       count_candidate_q;
  logic       loaded_q;
  logic       window_leave;
  logic       final_leave;
  logic       count_start;
  logic       row_held;
  logic       counted;
  logic       row_wait;
  logic [1:0] held_q;
  logic [7:0] count_next;
  logic       loaded_next;

  always_comb begin
    window_leave = leave && next_read_q;
    final_leave = window_leave && next_last_read_q;
    count_start = window_leave && !counting_q;
    if (!counting_q) begin
      count_next = 8'd1;
    end else if (count_q != 8'd255) begin
      count_next = count_q + 8'd1;
    end else begin
      count_next = count_q;
    end
    // a denied read, or a first pass held by a row still on the bus, marks the count as disturbed
    row_held = sequence_active_q && sequence_first_pass_q && busy_q[sequence_row_q];
    if (counting_q) begin
      counted = (sequence_candidate_q == count_candidate_q);
    end else begin
      counted = count_start && (sequence_candidate_q == next_candidate_q);
    end
    row_wait = row_held && counted;
    loaded_next = loaded_q || ((rd_en & ~rd_grant) != 6'd0) || row_wait || (count_start && held_q[next_candidate_q]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      reads_done_q <= 1'b0;
      counting_q <= 1'b0;
      count_q <= 8'd0;
      loaded_q <= 1'b0;
    end else begin
      reads_done_q <= final_leave;
      if (final_leave) begin
        counting_q <= 1'b0;
        loaded_q <= 1'b0;
      end else begin
        if (window_leave && !counting_q) begin
          counting_q <= 1'b1;
          count_candidate_q <= next_candidate_q;
        end
        loaded_q <= loaded_next;
      end
      if (window_leave || counting_q) begin
        count_q <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_leave) begin
      reads_count_q <= count_next;
      reads_loaded_q <= loaded_next;
      reads_level_q <= next_level_q;
    end
  end

  assign reads_done = reads_done_q;
  assign reads_count = reads_count_q;
  assign reads_loaded = reads_loaded_q;
  assign reads_level = reads_level_q;

  // pass pipeline after the window leaves; its REGs are in the ring two cycles later
  logic            stage2_valid_q;
  logic [4:0]      stage2_load_q;
  logic [6:0]      stage2_position_q;
  logic [4:0]      stage2_skew_q;
  logic [6:0]      stage2_low_q;
  logic [6:0]      stage2_high_q;
  logic            stage2_saturate_q;
  logic [2:0]      stage2_row_q;
  logic            stage2_first_q;
  logic            stage2_read_q;
  logic            stage2_last_read_q;
  logic            stage2_end_q;
  logic            stage3_complete_q;
  logic [4:0]      stage3_load_q;
  logic [4:0][15:0] stage3_select_q;
  logic [17:0]     stage3_skew_q;
  logic [6:0]      stage3_low_q;
  logic [6:0]      stage3_high_q;
  logic            stage3_saturate_q;
  logic [2:0]      stage3_row_q;
  logic            stage3_first_q;
  logic            stage3_read_q;
  logic            stage3_last_read_q;
  logic            stage3_end_q;
  logic            stage4_valid_q;
  logic [17:0]     stage4_skew_q;
  logic [6:0]      stage4_low_q;
  logic [6:0]      stage4_high_q;
  logic            stage4_saturate_q;
  logic [2:0]      stage4_row_q;
  logic            stage4_first_q;
  logic            stage4_read_q;
  logic            stage4_last_read_q;
  logic            stage4_end_q;
  logic            stage5_valid_q;
  logic [7:0]      stage5_row_q;
  logic            stage5_first_q;
  logic            stage5_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage2_valid_q <= 1'b0;
      stage2_load_q <= 5'd0;
      stage3_complete_q <= 1'b0;
      stage3_load_q <= 5'd0;
      stage4_valid_q <= 1'b0;
      stage5_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= leave;
      stage2_load_q <= leave ? next_needed_q : 5'd0;
      stage3_complete_q <= stage2_valid_q;
      stage3_load_q <= stage2_load_q;
      stage4_valid_q <= stage3_complete_q;
      stage5_valid_q <= stage4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      stage2_position_q <= next_position_q;
      stage2_skew_q <= next_skew_q;
      stage2_low_q <= next_low_q;
      stage2_high_q <= next_high_q;
      stage2_saturate_q <= next_saturate_q;
      stage2_row_q <= next_row_q;
      stage2_first_q <= next_first_q;
      stage2_read_q <= next_read_q;
      stage2_last_read_q <= next_last_read_q;
      stage2_end_q <= next_end_q;
    end
    for (int t = 0; t < 5; t++) begin
      stage3_select_q[t] <= 16'd1 << (stage2_position_q[3:0] + 4'(t));
    end
    stage3_skew_q <= 18'd1 << stage2_skew_q;
    stage3_low_q <= stage2_low_q;
    stage3_high_q <= stage2_high_q;
    stage3_saturate_q <= stage2_saturate_q;
    stage3_row_q <= stage2_row_q;
    stage3_first_q <= stage2_first_q;
    stage3_read_q <= stage2_read_q;
    stage3_last_read_q <= stage2_last_read_q;
    stage3_end_q <= stage2_end_q;
    if (stage4_valid_q) begin
      stage5_row_q <= 8'd1 << stage4_row_q;
      stage5_first_q <= stage4_first_q;
      stage5_end_q <= stage4_end_q;
    end
  end

  logic stage4_clk;

  bds_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_complete_q),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_skew_q <= stage3_skew_q;
    stage4_low_q <= stage3_low_q;
    stage4_high_q <= stage3_high_q;
    stage4_saturate_q <= stage3_saturate_q;
    stage4_row_q <= stage3_row_q;
    stage4_first_q <= stage3_first_q;
    stage4_read_q <= stage3_read_q;
    stage4_last_read_q <= stage3_last_read_q;
    stage4_end_q <= stage3_end_q;
  end

  // ring data, captured from the bank read one cycle after its grant
  logic [15:0]        ring_clk;
  logic [15:0][107:0] ring_data;
  logic [4:0][107:0]  slot_data;

  for (genvar q = 0; q < 16; q++) begin : gen_ring
    logic [107:0] data_q;
    logic         capture;
    logic [107:0] capture_data;

    always_comb begin
      capture = 1'b0;
      capture_data = '0;
      for (int b = 0; b < 6; b++) begin
        if (capture_q[b] && capture_entry_q[b] == 4'(q)) begin
          capture = 1'b1;
          capture_data = capture_data | rd_data[128*b +: 108];
        end
      end
    end

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[q])
    );

    always_ff @(posedge ring_clk[q]) begin
      data_q <= capture_data;
    end

    assign ring_data[q] = data_q;
  end

  // the five REGs of the window in list order
  always_comb begin
    for (int t = 0; t < 5; t++) begin
      slot_data[t] = '0;
      for (int q = 0; q < 16; q++) begin
        slot_data[t] = slot_data[t] | (ring_data[q] & {108{stage3_select_q[t][q]}});
      end
    end
  end

  // gold sequence, loaded for a candidate once the previous one has used its last block
  logic        gold_busy_q;
  logic        gold_consume;
  logic        gold_consume_last;
  logic        gold_load;
  logic [63:0] gold_bits;

  always_comb begin
    gold_consume = stage4_valid_q && stage4_read_q;
    gold_consume_last = gold_consume && stage4_last_read_q;
    gold_load = gold_pending_q && (!gold_busy_q || gold_consume_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      gold_pending_q <= 1'b0;
      gold_busy_q <= 1'b0;
    end else begin
      if (sequence_load) begin
        gold_pending_q <= 1'b1;
      end else if (gold_load) begin
        gold_pending_q <= 1'b0;
      end
      if (gold_load) begin
        gold_busy_q <= 1'b1;
      end else if (gold_consume_last) begin
        gold_busy_q <= 1'b0;
      end
    end
  end

  bds_gold u_gold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (gold_load),
    .cinit   (sequence_cinit_q),
    .offset  (sequence_offset_q),
    .advance (gold_consume),
    .bits    (gold_bits)
  );

  // output control
  // rb_ready steers only the output and skid loads, and the beat source sees the registered skid state
  logic [1:0]  out_valid_q;
  logic [13:0] out_tag_q;
  logic        skid_valid_q;
  logic        skid_decoder_q;
  logic [13:0] skid_tag_q;
  logic        emit_active_q;
  logic [5:0]  emit_index_q;
  logic        emit_buffer_q;
  logic        emit_decoder_q;
  logic [1:0]  emit_rows_q;
  logic [1:0]  emit_mode_q;
  logic [2:0]  emit_row_q;
  logic [1:0]  complete_q;
  logic        push_header;
  logic        push_row;
  logic        push;
  logic        push_decoder;
  logic [13:0] push_tag;
  logic [2:0]  push_block;
  logic        push_last;
  logic        taken;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic [7:0]  out_clk;
  logic [7:0]  skid_clk;
  logic [7:0]  out_row;
  logic        complete_add;

  always_comb begin
    push_header = !emit_active_q && header_pending_q;
    push_row = emit_active_q && (complete_q != 2'd0);
    push = (push_header || push_row) && !skid_valid_q && !abort;
    push_last = (emit_row_q == {emit_rows_q, 1'b1});
    // sub-block index 64r * 32 / N, a multiple of 4
    case (emit_rows_q)
      2'b00: push_block = {emit_row_q[0], 2'd0};
      2'b01: push_block = {emit_row_q[1:0], 1'd0};
      default: push_block = emit_row_q;
    endcase
    if (push_header) begin
      push_decoder = header_decoder_q;
      push_tag = {1'b1, 1'b0, 2'd0, 3'd0, header_buffer_q, header_index_q};
    end else begin
      push_decoder = emit_decoder_q;
      push_tag = {1'b0, push_last, emit_mode_q, push_block, emit_buffer_q, emit_index_q};
    end
    taken = ((out_valid_q & rb_ready) != 2'd0);
    out_free = (out_valid_q == 2'd0) || taken;
    out_load = out_free && (skid_valid_q || push);
    skid_load = !out_free && push;
    out_row = 8'd1 << emit_row_q;
    complete_add = stage5_valid_q && stage5_end_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      header_pending_q <= 1'b0;
      emit_active_q <= 1'b0;
      complete_q <= 2'd0;
      busy_q <= 8'd0;
      out_valid_q <= 2'd0;
      skid_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        header_pending_q <= 1'b1;
      end else if (push && push_header) begin
        header_pending_q <= 1'b0;
      end
      if (push && push_header) begin
        emit_active_q <= 1'b1;
      end else if (push && push_last) begin
        emit_active_q <= 1'b0;
      end
      complete_q <= complete_q + 2'(complete_add) - 2'(push && push_row && push_last);
      for (int r = 0; r < 8; r++) begin
        if (window_go && sequence_first_pass_q && sequence_row_q == 3'(r)) begin
          busy_q[r] <= 1'b1;
        end else if (push && push_row && emit_row_q == 3'(r)) begin
          busy_q[r] <= 1'b0;
        end
      end
      if (out_free) begin
        if (skid_valid_q) begin
          out_valid_q <= 2'd1 << skid_decoder_q;
        end else if (push) begin
          out_valid_q <= 2'd1 << push_decoder;
        end else begin
          out_valid_q <= 2'd0;
        end
        skid_valid_q <= 1'b0;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // a first pass that waits before its own count starts is kept by candidate parity, and only
  // while the skid row is full, since waiting for rows to be accumulated and pushed is the normal
  // gap between candidates
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      held_q <= 2'b00;
    end else begin
      if (sequence_load) begin
        held_q[!sequence_candidate_q] <= 1'b0;
      end
      if (row_held && !counted && skid_valid_q) begin
        held_q[sequence_candidate_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_header) begin
      emit_index_q <= header_index_q;
      emit_buffer_q <= header_buffer_q;
      emit_decoder_q <= header_decoder_q;
      emit_rows_q <= header_rows_q;
      emit_mode_q <= header_mode_q;
      emit_row_q <= 3'd0;
    end else if (push) begin
      emit_row_q <= emit_row_q + 3'd1;
    end
    // the tag is a control output, so it is known from reset on
    if (!rst_n) begin
      out_tag_q <= '0;
    end else if (out_load) begin
      out_tag_q <= skid_valid_q ? skid_tag_q : push_tag;
    end
  end

  // skid tag on the east skid gate, nearest the tag pins
  always_ff @(posedge skid_clk[7]) begin
    skid_tag_q <= push_tag;
    skid_decoder_q <= push_decoder;
  end

  assign rb_valid = out_valid_q & {2{rst_n}};
  assign rb_tag = {out_tag_q[13:7], 2'd0, out_tag_q[6:0]};

  // transfer reports for dispatch
  logic       hdr_accepted_q;
  logic       last_accepted_q;
  logic [5:0] done_index_q;
  logic       done_buffer_q;
  logic       done_decoder_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_accepted_q <= 1'b0;
      last_accepted_q <= 1'b0;
      sending_count_q <= '0;
    end else begin
      hdr_accepted_q <= taken && out_tag_q[13];
      last_accepted_q <= taken && out_tag_q[12] && !out_tag_q[13];
      if (abort) begin
        sending_count_q <= '0;
      end else begin
        for (int d = 0; d < 2; d++) begin
          sending_count_q[d] <= sending_count_q[d] + 2'(accept && cand_decoder == 1'(d)) - 2'(taken && out_valid_q[d] && out_tag_q[12] && !out_tag_q[13]);
        end
      end
    end
  end

  // up to three candidates for one decoder can be held, the oldest with its last row still on the bus
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      sending[d] = (sending_count_q[d] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      done_index_q <= out_tag_q[5:0];
      done_buffer_q <= out_tag_q[6];
      done_decoder_q <= out_valid_q[1];
    end
  end

  assign hdr_accepted = hdr_accepted_q;
  assign last_accepted = last_accepted_q;
  assign done_index = done_index_q;
  assign done_buffer = done_buffer_q;
  assign done_decoder = done_decoder_q;

  // clock gates of the lane register groups
  logic [4:0] slot_clk;
  logic       align_clk;
  logic [7:0] acc_clk;
  logic       header_clk;

  for (genvar t = 0; t < 5; t++) begin : gen_slot_gate
    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage3_load_q[t]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[t])
    );
  end

  bds_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (stage4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  for (genvar r = 0; r < 8; r++) begin : gen_acc_gate
    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage5_valid_q && stage5_row_q[r]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[r])
    );
  end

  bds_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // output and skid rows, eight lanes a gate
  for (genvar g = 0; g < 8; g++) begin : gen_out_gate
    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk[g])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : gen_skid_gate
    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[g])
    );
  end

  // lanes
  logic [63:0][5:0] entry;
  logic [63:0][5:0] extra_entry;
  logic [80:0][5:0] window;

  always_comb begin
    for (int k = 0; k < 81; k++) begin
      window[k] = (k < 64) ? entry[k] : extra_entry[k - 17];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : gen_lane
    localparam int EXTRA = (i + 17 > 80) ? 80 : i + 17;

    logic [107:0] align_window;

    always_comb begin
      for (int j = 0; j < 18; j++) begin
        align_window[6*j +: 6] = (i + j <= 80) ? window[(i + j <= 80) ? i + j : 80] : 6'd0;
      end
    end

    bds_lane #(
      .LANE (i)
    ) u_lane (
      .read_clk          (slot_clk[i / 18]),
      .read_extra_clk    (slot_clk[EXTRA / 18]),
      .align_clk         (align_clk),
      .acc_clk           (acc_clk),
      .header_clk        (header_clk),
      .out_clk           (out_clk[i / 8]),
      .skid_clk          (skid_clk[i / 8]),
      .read_llr          (slot_data[i / 18][6*(i % 18) +: 6]),
      .read_extra_llr    (slot_data[EXTRA / 18][6*(EXTRA % 18) +: 6]),
      .read_entry        (entry[i]),
      .read_extra_entry  (extra_entry[i]),
      .align_window      (align_window),
      .align_offset      (stage4_skew_q),
      .align_gold        (gold_bits[i]),
      .align_low         (stage4_low_q),
      .align_high        (stage4_high_q),
      .align_saturate    (stage4_saturate_q),
      .acc_row           (stage5_row_q),
      .acc_first         (stage5_first_q),
      .header_byte       ((i < 32) ? cand_header[8*(i % 32) +: 8] : 8'd0),
      .out_header        (push_header),
      .out_row           (out_row),
      .out_from_skid     (skid_valid_q),
      .out_data          (rb_data[8*i +: 8])
    );
  end

endmodule
