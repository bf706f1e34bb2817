module bds_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // occasion
  input  logic         start,
  input  logic         active_buffer,
  input  logic [15:0]  drain,
  output logic         draining,
  output logic         release_active,
  output logic         tripped,
  output logic         abort_event,
  output logic [1:0]   stale_results,
  output logic [1:0]   found_results,
  // candidate table
  input  logic         table_done,
  input  logic [6:0]   entry_count,
  output logic [5:0]   read_rank,
  input  logic [6:0]   read_first_cce,
  input  logic [2:0]   read_level,
  input  logic [2:0]   read_class,
  input  logic [7:0]   read_mask,
  // configuration of the active set
  input  logic [7:0]   cfg_n_cce,
  input  logic [1:0]   cfg_duration,
  input  logic         cfg_interleaved,
  input  logic [1:0]   cfg_bundle,
  input  logic [1:0]   cfg_ilv_size,
  input  logic [8:0]   cfg_shift,
  input  logic [7:0]   cfg_limit_blind,
  input  logic [7:0]   cfg_limit_cce,
  input  logic [7:0]   cfg_limit_found,
  input  logic [63:0]  ss_payload,
  input  logic [127:0] ss_rnti,
  input  logic [127:0] ss_scr_rnti,
  input  logic [127:0] ss_scr_id,
  // decoder results
  input  logic         res0_valid,
  input  logic [7:0]   res0_data,
  input  logic         res1_valid,
  input  logic [7:0]   res1_data,
  // descriptor to the assembler
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [5:0]   cand_index,
  output logic         cand_buffer,
  output logic         cand_decoder,
  output logic [2:0]   cand_level,
  output logic [6:0]   cand_first_cce,
  output logic [10:0]  cand_e,
  output logic [3:0]   cand_log2n,
  output logic [1:0]   cand_mode,
  output logic [30:0]  cand_cinit,
  output logic [255:0] cand_header,
  output logic [1:0]   cand_duration,
  output logic         cand_interleaved,
  output logic [1:0]   cand_bundle,
  output logic [1:0]   cand_ilv_size,
  output logic [8:0]   cand_shift,
  output logic [7:0]   cand_n_cce,
  // progress from the assembler
  input  logic         last_accepted,
  input  logic [5:0]   done_index,
  input  logic         done_buffer,
  input  logic         done_decoder,
  input  logic [1:0]   sending,
  output logic         abort
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    READ,
    PREPARE,
    COUNT,
    CHARGE,
    SEND,
    CLOSE
  } state_t;

  state_t      state_q;
  logic [6:0]  rank_q;
  logic [8:0]  blind_q;
  logic [7:0]  cce_q;
  logic [8:0]  found_q;
  logic [127:0] charged_q;
  logic        tripped_q;
  logic        abort_q;
  logic        abort_last_q;
  logic [15:0] drain_count_q;
  logic [1:0]  settle_q;
  logic        quiet_q;
  logic        valid_q;
  logic        decoder_q;
  logic [1:0]  busy_q;

  // result path: port register, count and compare, abort register
  logic [1:0]  result_valid_q;
  logic [7:0]  result_data_q [2];
  logic [1:0]  await_q;
  logic [5:0]  await_index_q [2];
  logic        await_buffer_q [2];
  logic [1:0]  hit [2];
  logic [1:0]  applied;
  logic [1:0]  passes;
  logic [8:0]  found_sum;
  logic        found_trip_q;

  // candidate being prepared
  logic [2:0]  level_q;
  logic [6:0]  first_q;
  logic [7:0]  mask_q;
  logic [8:0]  k_q;
  logic [3:0]  log2n_q;
  logic [1:0]  mode_q;
  logic [14:0] cinit_rnti_q;
  logic [15:0] cinit_id_q;
  logic [2:0]  segment_q;
  logic [15:0] group_q;
  logic [15:0] fresh_q;
  logic [7:0]  cce_next_q;
  logic        over_q;

  logic [7:0]  payload;
  logic [8:0]  k;
  logic [3:0]  log2n;
  logic [13:0] seven_e;
  logic [16:0] group_wide;
  logic [15:0] group;
  logic [15:0] charged_segment;
  logic [4:0]  fresh_count;
  logic [8:0]  blind_next;
  logic [7:0]  cce_next;
  logic        zero_limit;
  logic        trip;
  logic        cut;
  logic        last_entry;
  logic        quiet;
  logic [1:0]  free;
  logic        opening;
  logic        charge;
  logic [1:0]  mode;

  logic        drain_clk;
  logic        await_clk;
  logic        prepare_clk;
  logic        count_clk;
  logic        charge_clk;

  // drain time after a reset
  bds_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_count_q <= rst_n ? drain_count_q + 16'd1 : '0;
  end

  assign draining = drain_count_q < drain;

  // stage 1: result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= {res1_valid, res0_valid};
    end
  end

  always_ff @(posedge clk) begin
    result_data_q[0] <= res0_data;
    result_data_q[1] <= res1_data;
  end

  // stage 2: match against the awaiting candidates, found count and compare
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int d = 0; d < 2; d++) begin
        hit[p][d] = result_valid_q[p] && await_q[d] && await_buffer_q[d] == result_data_q[p][6] && await_index_q[d] == result_data_q[p][5:0];
      end
    end
    // a second result for the same candidate in the same cycle is stale
    applied[0] = |hit[0];
    applied[1] = |(hit[1] & ~hit[0]);
    passes = {1'b0, applied[0] && result_data_q[0][7]} + {1'b0, applied[1] && result_data_q[1][7]};
  end

  assign found_sum = found_q + {7'd0, passes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_trip_q <= 1'b0;
      stale_results <= '0;
      found_results <= '0;
    end else begin
      found_trip_q <= passes != 2'd0 && found_sum >= {1'b0, cfg_limit_found};
      stale_results <= {1'b0, result_valid_q[0] && !applied[0]} + {1'b0, result_valid_q[1] && !applied[1]};
      found_results <= passes;
    end
  end

  // awaiting candidates, at most one per decoder
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (!rst_n) begin
        await_q[d] <= 1'b0;
      end else if (last_accepted && done_decoder == 1'(d)) begin
        await_q[d] <= 1'b1;
      end else if (hit[0][d] || hit[1][d]) begin
        await_q[d] <= 1'b0;
      end
    end
  end

  bds_clock_gate u_await_gate (
    .clk         (clk),
    .enable      (rst_n && last_accepted),
    .test_enable (scan_en),
    .gated_clk   (await_clk)
  );

  always_ff @(posedge await_clk) begin
    for (int d = 0; d < 2; d++) begin
      await_index_q[d] <= done_decoder == 1'(d) ? done_index : await_index_q[d];
      await_buffer_q[d] <= done_decoder == 1'(d) ? done_buffer : await_buffer_q[d];
    end
  end

  // descriptor fields
  assign payload = ss_payload[8*read_class+:8];
  assign k = {1'b0, payload} + 9'd24;
  assign log2n = read_level < 3'd2 ? 4'd7 + {1'b0, read_level} : (k <= 9'd32 ? 4'd8 : 4'd9);
  assign seven_e = 14'd756 << level_q;
  assign group_wide = ((17'd1 << (5'd1 << read_level)) - 17'd1) << read_first_cce[3:0];
  assign group = group_wide[15:0];
  assign charged_segment = charged_q[16*read_first_cce[6:4]+:16];

  always_comb begin
    fresh_count = '0;
    for (int i = 0; i < 16; i++) begin
      fresh_count = fresh_count + {4'd0, fresh_q[i]};
    end
  end

  assign blind_next = blind_q + 9'd1;
  assign cce_next = cce_q + {3'd0, fresh_count};

  assign zero_limit = cfg_limit_blind == 8'd0 || cfg_limit_cce == 8'd0 || cfg_limit_found == 8'd0;
  assign last_entry = rank_q + 7'd1 == entry_count;
  assign free = ~busy_q;
  assign quiet = !valid_q && sending == 2'b00 && await_q == 2'b00 && !last_accepted && !abort_q;

  // a trip of any limit, first one of the occasion only
  always_comb begin
    trip = 1'b0;
    if (state_q == IDLE) begin
      trip = start && zero_limit;
    end else if (!tripped_q) begin
      trip = found_trip_q || (state_q == CHARGE && |free && over_q);
    end
  end

  // only the found limit cuts the candidate on the bus, because a blind-decode
  // or CCE trip comes from the candidate being charged and the ones sent before
  // it were within the limits
  assign cut = trip && found_trip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      rank_q <= '0;
      tripped_q <= 1'b0;
      abort_q <= 1'b0;
      abort_last_q <= 1'b0;
      valid_q <= 1'b0;
      busy_q <= '0;
      release_active <= 1'b0;
      abort_event <= 1'b0;
      settle_q <= '0;
      quiet_q <= 1'b0;
    end else begin
      release_active <= 1'b0;
      abort_event <= trip;
      abort_q <= cut || (abort_q && !abort_last_q);
      abort_last_q <= abort_q;
      quiet_q <= quiet;

      found_q <= found_sum;

      for (int d = 0; d < 2; d++) begin
        if (hit[0][d] || hit[1][d]) begin
          busy_q[d] <= 1'b0;
        end
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            rank_q <= '0;
            found_q <= '0;
            busy_q <= '0;
            tripped_q <= 1'b0;
            state_q <= TABLE;
          end
        end

        TABLE: begin
          if (table_done) begin
            state_q <= (entry_count == 7'd0 || tripped_q) ? CLOSE : READ;
          end
        end

        READ: begin
          state_q <= PREPARE;
        end

        PREPARE: begin
          state_q <= COUNT;
        end

        COUNT: begin
          state_q <= CHARGE;
        end

        // charge one blind decode and the new CCEs as the candidate is handed over
        CHARGE: begin
          if (|free && !over_q) begin
            valid_q <= 1'b1;
            decoder_q <= !free[0];
            busy_q[!free[0]] <= 1'b1;
            state_q <= SEND;
          end
        end

        SEND: begin
          if (cand_ready) begin
            valid_q <= 1'b0;
            rank_q <= rank_q + 7'd1;
            state_q <= last_entry ? CLOSE : READ;
          end
        end

        // release once nothing is sent or awaited
        CLOSE: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else if (quiet && quiet_q) begin
            settle_q <= '0;
            release_active <= 1'b1;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // a trip closes every entry not yet sent
      if (trip) begin
        tripped_q <= 1'b1;
        valid_q <= 1'b0;
        if (state_q != IDLE) begin
          state_q <= CLOSE;
        end
      end
    end
  end

  // candidate registers
  assign opening = state_q == IDLE && start;
  assign charge = state_q == CHARGE && |free && !over_q;
  assign mode = cand_e >= (11'd1 << log2n_q) ? 2'd0 : ({1'b0, k_q, 4'd0} <= seven_e ? 2'd1 : 2'd2);

  bds_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == PREPARE),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  bds_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == COUNT),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  bds_clock_gate u_charge_gate (
    .clk         (clk),
    .enable      (rst_n && (opening || charge)),
    .test_enable (scan_en),
    .gated_clk   (charge_clk)
  );

  always_ff @(posedge prepare_clk) begin
    level_q <= read_level;
    first_q <= read_first_cce;
    mask_q <= read_mask;
    k_q <= k;
    log2n_q <= log2n;
    cinit_rnti_q <= ss_scr_rnti[16*read_class+:15];
    cinit_id_q <= ss_scr_id[16*read_class+:16];
    segment_q <= read_first_cce[6:4];
    group_q <= group;
    fresh_q <= group & ~charged_segment;
  end

  always_ff @(posedge count_clk) begin
    mode_q <= mode;
    cce_next_q <= cce_next;
    over_q <= blind_next > {1'b0, cfg_limit_blind} || cce_next > cfg_limit_cce;
  end

  // blind decodes and CCEs charged to the occasion
  always_ff @(posedge charge_clk) begin
    blind_q <= opening ? '0 : blind_next;
    cce_q <= opening ? '0 : cce_next_q;
  end

  for (genvar s = 0; s < 8; s++) begin : gen_segment
    logic        segment_clk;
    logic [15:0] charged_r;

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst_n && (opening || (charge && segment_q == 3'(s)))),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      charged_r <= opening ? '0 : charged_r | group_q;
    end

    assign charged_q[16*s+:16] = charged_r;
  end

  assign read_rank = rank_q[5:0];
  assign tripped = tripped_q && state_q != IDLE;
  assign abort = abort_q;

  // descriptor
  assign cand_valid = valid_q;
  assign cand_index = rank_q[5:0];
  assign cand_buffer = active_buffer;
  assign cand_decoder = decoder_q;
  assign cand_level = level_q;
  assign cand_first_cce = first_q;
  assign cand_e = 11'd108 << level_q;
  assign cand_log2n = log2n_q;
  assign cand_mode = mode_q;
  assign cand_cinit = {cinit_rnti_q, cinit_id_q};
  assign cand_duration = cfg_duration;
  assign cand_interleaved = cfg_interleaved;
  assign cand_bundle = cfg_interleaved ? cfg_bundle : 2'd2;
  assign cand_ilv_size = cfg_ilv_size;
  assign cand_shift = cfg_shift;
  assign cand_n_cce = cfg_n_cce;

  always_comb begin
    cand_header = '0;
    cand_header[5:0] = rank_q[5:0];
    cand_header[6] = active_buffer;
    cand_header[9:7] = level_q;
    cand_header[16:10] = first_q;
    cand_header[27:17] = cand_e;
    cand_header[31:28] = log2n_q;
    cand_header[40:32] = k_q;
    cand_header[42:41] = mode_q;
    cand_header[50:43] = mask_q;
    for (int s = 0; s < 8; s++) begin
      cand_header[64+16*s+:16] = mask_q[s] ? ss_rnti[16*s+:16] : 16'd0;
    end
    cand_header[222:192] = cand_cinit;
  end

endmodule
