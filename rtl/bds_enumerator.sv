module bds_enumerator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         active_buffer,
  // configuration of the active set
  input  logic [7:0]   cfg_n_cce,
  input  logic [6:0]   cfg_slot,
  input  logic [3:0]   cfg_coreset_id,
  input  logic [7:0]   ss_enabled,
  input  logic [7:0]   ss_ue,
  input  logic [23:0]  ss_priority,
  input  logic [23:0]  ss_n_ci,
  input  logic [63:0]  ss_payload,
  input  logic [127:0] ss_rnti,
  input  logic [127:0] ss_scr_rnti,
  input  logic [127:0] ss_scr_id,
  input  logic [159:0] ss_candidates,
  input  logic [159:0] ss_max_candidates,
  // quality table read
  output logic [7:0]   quality_index,
  input  logic [10:0]  quality_sum,
  // candidates to the selector
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [6:0]   cand_first_cce,
  output logic [2:0]   cand_level,
  output logic [2:0]   cand_space,
  output logic [2:0]   cand_class,
  output logic [2:0]   cand_priority,
  output logic [14:0]  cand_quality,
  output logic         done
);

  typedef enum logic [3:0] {
    IDLE,
    CLASSIFY,
    SPACE,
    MULTIPLY,
    COMBINE,
    REDUCE,
    LEVEL,
    OFFSET,
    QUOTIENT,
    SUM,
    REMAINDER,
    QUALITY,
    EMIT
  } state_t;

  state_t      state_q;
  logic [2:0]  space_q;
  logic [2:0]  other_q;
  logic [2:0]  class_q [8];
  logic [16:0] y_q;
  logic [6:0]  step_q;
  logic [23:0] high_q;
  logic [23:0] low_q;
  logic [31:0] product_q;
  logic [2:0]  level_q;
  logic [3:0]  m_q;
  logic [3:0]  m_total_q;
  logic [3:0]  m_divisor_q;
  logic [7:0]  span_q;
  logic [11:0] numerator_q;
  logic [7:0]  offset_q;
  logic [7:0]  remainder_q;
  logic [16:0] dividend_q;
  logic [4:0]  count_q;
  logic [6:0]  first_q;
  logic [4:0]  issue_q;
  logic        lookup_q;
  logic        returned_q;
  logic [14:0] sum_q;
  logic        done_q;

  logic [39:0] key_space;
  logic [39:0] key_other;
  logic [20:0] multiplier_extra;
  logic [23:0] low;
  logic [17:0] folded;
  logic [16:0] reduced;
  logic [3:0]  m_total;
  logic [3:0]  m_max;
  logic [3:0]  m_divisor;
  logic [19:0] space_candidates;
  logic [19:0] space_max_candidates;
  logic [7:0]  span;
  logic [4:0]  level_size;
  logic [7:0]  divisor;
  logic [9:0]  trial;
  logic        fits;
  logic [7:0]  remainder_next;
  logic [16:0] dividend_next;
  logic [9:0]  wrapped;
  logic        space_last;
  logic        level_last;
  logic        candidate_taken;
  logic [16:0] y_load;
  logic [7:0]  remainder_load;
  logic [16:0] dividend_load;
  logic [4:0]  count_load;

  logic        class_clk;
  logic        seed_clk;
  logic        multiply_clk;
  logic        combine_clk;
  logic        level_clk;
  logic        candidate_clk;
  logic        divider_clk;
  logic        sum_clk;

  // search-space fields
  assign key_space = {ss_scr_rnti[16*space_q+:16], ss_scr_id[16*space_q+:16], ss_payload[8*space_q+:8]};
  assign key_other = {ss_scr_rnti[16*other_q+:16], ss_scr_id[16*other_q+:16], ss_payload[8*other_q+:8]};
  assign space_candidates = ss_candidates[20*space_q+:20];
  assign space_max_candidates = ss_max_candidates[20*space_q+:20];

  always_comb begin
    case (level_q)
      3'd0: m_total = space_candidates[3:0];
      3'd1: m_total = space_candidates[7:4];
      3'd2: m_total = space_candidates[11:8];
      3'd3: m_total = space_candidates[15:12];
      default: m_total = space_candidates[19:16];
    endcase
  end

  always_comb begin
    case (level_q)
      3'd0: m_max = space_max_candidates[3:0];
      3'd1: m_max = space_max_candidates[7:4];
      3'd2: m_max = space_max_candidates[11:8];
      3'd3: m_max = space_max_candidates[15:12];
      default: m_max = space_max_candidates[19:16];
    endcase
  end

  // the divisor of a USS is the largest count of the level over all carriers
  // (M_max), taken as the carrier's own count when written lower, and a CSS
  // always divides by its own count
  assign m_divisor = ss_ue[space_q] && m_max > m_total ? m_max : m_total;
  assign level_size = 5'd1 << level_q;
  assign span = cfg_n_cce >> level_q;
  assign space_last = space_q == 3'd7;
  assign level_last = level_q == 3'd4;

  // A_p is 0x9b93, 0x9b95 or 0x9b9f, split into bytes, and 2^16 = -1 mod 65537
  always_comb begin
    case (cfg_coreset_id)
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: multiplier_extra = {3'd0, y_q, 1'b0};
      4'd2, 4'd5, 4'd8, 4'd11, 4'd14: multiplier_extra = {1'b0, y_q, 3'b000} + {2'd0, y_q, 2'b00};
      default: multiplier_extra = '0;
    endcase
  end

  assign low = y_q * 24'h93 + {3'd0, multiplier_extra};
  assign folded = {2'b00, product_q[15:0]} - {2'b00, product_q[31:16]};
  assign reduced = folded[17] ? 17'(folded + 18'd65537) : folded[16:0];

  // restoring divider, one quotient bit a cycle
  assign divisor = state_q == QUOTIENT ? {4'd0, m_divisor_q} : span_q;
  assign trial = {1'b0, remainder_q, dividend_q[16]} - {2'b00, divisor};
  assign fits = !trial[9];
  assign remainder_next = fits ? trial[7:0] : {remainder_q[6:0], dividend_q[16]};
  assign dividend_next = {dividend_q[15:0], fits};
  assign wrapped = {2'b00, offset_q} + {2'b00, dividend_q[7:0]} + {7'd0, ss_n_ci[3*space_q+:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      lookup_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      lookup_q <= 1'b0;
      returned_q <= lookup_q;

      case (state_q)
        IDLE: begin
          if (start) begin
            done_q <= 1'b0;
            space_q <= '0;
            other_q <= '0;
            state_q <= CLASSIFY;
          end
        end

        // class: the lowest search space with the same scrambling pair and payload size
        CLASSIFY: begin
          if (key_space == key_other) begin
            other_q <= '0;
            space_q <= space_q + 3'd1;
            if (space_last) begin
              state_q <= SPACE;
            end
          end else begin
            other_q <= other_q + 3'd1;
          end
        end

        SPACE: begin
          level_q <= '0;
          if (!ss_enabled[space_q]) begin
            space_q <= space_q + 3'd1;
            if (space_last) begin
              done_q <= 1'b1;
              state_q <= IDLE;
            end
          end else if (ss_ue[space_q]) begin
            state_q <= MULTIPLY;
          end else begin
            state_q <= LEVEL;
          end
        end

        MULTIPLY: begin
          state_q <= COMBINE;
        end

        COMBINE: begin
          state_q <= REDUCE;
        end

        REDUCE: begin
          state_q <= step_q == 7'd1 ? LEVEL : MULTIPLY;
        end

        // Y mod floor(N_CCE / L), once per level
        LEVEL: begin
          if (m_total != 4'd0 && span != 8'd0) begin
            state_q <= OFFSET;
          end else if (!level_last) begin
            level_q <= level_q + 3'd1;
          end else begin
            space_q <= space_q + 3'd1;
            if (space_last) begin
              done_q <= 1'b1;
              state_q <= IDLE;
            end else begin
              state_q <= SPACE;
            end
          end
        end

        OFFSET: begin
          if (count_q == 5'd1) begin
            offset_q <= remainder_next;
            state_q <= QUOTIENT;
          end
        end

        // floor(m N_CCE / (L M))
        QUOTIENT: begin
          if (count_q == 5'd1) begin
            state_q <= SUM;
          end
        end

        SUM: begin
          state_q <= REMAINDER;
        end

        // (Y + quotient + n_CI) mod floor(N_CCE / L)
        REMAINDER: begin
          if (count_q == 5'd1) begin
            first_q <= 7'(remainder_next << level_q);
            issue_q <= '0;
            state_q <= QUALITY;
          end
        end

        // sum of the quality sums of the candidate's CCEs
        QUALITY: begin
          if (issue_q != level_size) begin
            quality_index <= {active_buffer, first_q + {3'd0, issue_q[3:0]}};
            issue_q <= issue_q + 5'd1;
            lookup_q <= 1'b1;
          end
          if (issue_q == level_size && !lookup_q && !returned_q) begin
            state_q <= EMIT;
          end
        end

        EMIT: begin
          if (cand_ready) begin
            if (m_q + 4'd1 != m_total_q) begin
              state_q <= QUOTIENT;
            end else if (!level_last) begin
              level_q <= level_q + 3'd1;
              state_q <= LEVEL;
            end else begin
              space_q <= space_q + 3'd1;
              if (space_last) begin
                done_q <= 1'b1;
                state_q <= IDLE;
              end else begin
                state_q <= SPACE;
              end
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // clock gates of the sequence registers
  assign candidate_taken = state_q == EMIT && cand_ready;

  bds_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == CLASSIFY && key_space == key_other),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  bds_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (rst_n && (state_q == SPACE || state_q == REDUCE)),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  bds_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  bds_clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == COMBINE),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  bds_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (rst_n && state_q == LEVEL),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  bds_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (rst_n && (state_q == LEVEL || candidate_taken)),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  bds_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (rst_n && (state_q == LEVEL || state_q == OFFSET || state_q == QUOTIENT || state_q == SUM || state_q == REMAINDER || candidate_taken)),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  bds_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst_n && ((state_q == REMAINDER && count_q == 5'd1) || (state_q == QUALITY && returned_q))),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // class of each search space
  always_ff @(posedge class_clk) begin
    for (int i = 0; i < 8; i++) begin
      class_q[i] <= space_q == 3'(i) ? other_q : class_q[i];
    end
  end

  // hashing
  assign y_load = ss_ue[space_q] ? {1'b0, ss_rnti[16*space_q+:16]} : '0;

  always_ff @(posedge seed_clk) begin
    y_q <= state_q == SPACE ? y_load : reduced;
    step_q <= state_q == SPACE ? cfg_slot + 7'd1 : step_q - 7'd1;
  end

  always_ff @(posedge multiply_clk) begin
    high_q <= y_q * 24'h9b;
    low_q <= low;
  end

  always_ff @(posedge combine_clk) begin
    product_q <= {high_q, 8'd0} + {8'd0, low_q};
  end

  // level and candidate counts
  always_ff @(posedge level_clk) begin
    m_total_q <= m_total;
    m_divisor_q <= m_divisor;
    span_q <= span;
  end

  always_ff @(posedge candidate_clk) begin
    m_q <= state_q == LEVEL ? '0 : m_q + 4'd1;
    numerator_q <= state_q == LEVEL ? '0 : numerator_q + {4'd0, cfg_n_cce};
  end

  // divider operands
  always_comb begin
    remainder_load = '0;
    if (state_q == LEVEL) begin
      dividend_load = y_q;
      count_load = 5'd17;
    end else if (state_q == SUM) begin
      dividend_load = {wrapped, 7'd0};
      count_load = 5'd10;
    end else if (state_q == EMIT) begin
      dividend_load = {(numerator_q + {4'd0, cfg_n_cce}) >> level_q, 5'd0};
      count_load = 5'd12;
    end else if (state_q == OFFSET && count_q == 5'd1) begin
      dividend_load = {numerator_q >> level_q, 5'd0};
      count_load = 5'd12;
    end else begin
      remainder_load = remainder_next;
      dividend_load = dividend_next;
      count_load = count_q - 5'd1;
    end
  end

  always_ff @(posedge divider_clk) begin
    remainder_q <= remainder_load;
    dividend_q <= dividend_load;
    count_q <= count_load;
  end

  always_ff @(posedge sum_clk) begin
    sum_q <= state_q == QUALITY ? sum_q + {4'd0, quality_sum} : '0;
  end

  assign cand_valid = state_q == EMIT;
  assign cand_first_cce = first_q;
  assign cand_level = level_q;
  assign cand_space = space_q;
  assign cand_class = class_q[space_q];
  assign cand_priority = ss_priority[3*space_q+:3];
  assign cand_quality = sum_q;
  assign done = done_q;

endmodule
