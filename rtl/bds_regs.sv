module bds_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // register port, held stable by bds_reg_port while the request is high
  input  logic         port_req,
  input  logic         port_write,
  input  logic [9:0]   port_addr,
  input  logic [31:0]  port_wdata,
  output logic         port_ack,
  output logic [31:0]  port_rdata,
  output logic         port_hold,
  output logic         port_phase,
  input  logic         port_answer,
  input  logic         port_rst_n,
  // occasion state
  input  logic [1:0]   filled,
  input  logic [1:0]   active,
  input  logic         active_buffer,
  input  logic [1:0]   release_set,
  input  logic         draining,
  input  logic         tripped,
  output logic [1:0]   armed,
  output logic [15:0]  drain,
  output logic [7:0]   n_cce0,
  output logic [7:0]   n_cce1,
  // events
  input  logic         dropped_beat,
  input  logic         dropped_occasion,
  input  logic         table_overflow,
  input  logic [1:0]   stale_results,
  input  logic         occasion_done,
  input  logic         header_sent,
  input  logic [1:0]   found_results,
  input  logic         abort_event,
  input  logic         reads_done,
  input  logic [7:0]   reads_count,
  input  logic         reads_loaded,
  input  logic [2:0]   reads_level,
  // configuration of the active set
  output logic [7:0]   cfg_n_cce,
  output logic [6:0]   cfg_slot,
  output logic [1:0]   cfg_duration,
  output logic [3:0]   cfg_coreset_id,
  output logic         cfg_interleaved,
  output logic [1:0]   cfg_bundle,
  output logic [1:0]   cfg_ilv_size,
  output logic [8:0]   cfg_shift,
  output logic [7:0]   cfg_limit_blind,
  output logic [7:0]   cfg_limit_cce,
  output logic [7:0]   cfg_limit_found,
  output logic [7:0]   ss_enabled,
  output logic [7:0]   ss_ue,
  output logic [23:0]  ss_priority,
  output logic [23:0]  ss_n_ci,
  output logic [63:0]  ss_payload,
  output logic [127:0] ss_rnti,
  output logic [127:0] ss_scr_rnti,
  output logic [127:0] ss_scr_id,
  output logic [159:0] ss_candidates,
  output logic [159:0] ss_max_candidates
);

  localparam int COUNTERS = 9;

  logic        req_sync;
  logic        answer_sync;
  logic        port_run_sync;
  logic        hold_q;
  logic        phase_q;
  logic        ack_q;
  logic        access;
  logic        write_access;
  logic        global_write;
  logic [1:0]  set_write;
  logic [7:0]  offset;
  logic        head_listed;
  logic        ss_listed;
  logic        max_listed;
  logic [2:0]  ss_index;
  logic        rdata_clk;
  logic        drain_clk;
  logic        l16_clk;
  logic        l16_kept;

  logic [1:0]  arm_q;
  logic [15:0] drain_q;
  logic [15:0] count_q [COUNTERS];
  logic [1:0]  count_inc [COUNTERS];
  logic [7:0]  l16_clean_q;
  logic [7:0]  l16_any_q;
  logic [31:0] read_word;
  logic [31:0] global_word;
  logic [31:0] set_word [2];

  // configuration storage
  logic [7:0]  n_cce_q [2];
  logic [6:0]  slot_q [2];
  logic [1:0]  duration_q [2];
  logic [3:0]  coreset_id_q [2];
  logic        interleaved_q [2];
  logic [1:0]  bundle_q [2];
  logic [1:0]  ilv_size_q [2];
  logic [8:0]  shift_q [2];
  logic [7:0]  limit_blind_q [2];
  logic [7:0]  limit_cce_q [2];
  logic [7:0]  limit_found_q [2];
  logic        enabled_q [2][8];
  logic        ue_q [2][8];
  logic [2:0]  priority_q [2][8];
  logic [2:0]  n_ci_q [2][8];
  logic [7:0]  payload_q [2][8];
  logic [15:0] rnti_q [2][8];
  logic [15:0] scr_rnti_q [2][8];
  logic [15:0] scr_id_q [2][8];
  logic [19:0] candidates_q [2][8];
  logic [19:0] max_candidates_q [2][8];

  // clk side of the handshake
  bds_sync u_req_sync (
    .clk (clk),
    .d   (port_req),
    .q   (req_sync)
  );

  bds_sync u_answer_sync (
    .clk (clk),
    .d   (port_answer),
    .q   (answer_sync)
  );

  // the port side's reset, asserted at once with reg_rst_n
  bds_sync u_port_reset_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (port_run_sync)
  );

  // Hold after a reset until the port side has answered this hold. The port side
  // answers by returning the hold's phase once its request is low. In every reset
  // cycle the phase is loaded with the complement of the answer, so an answer to
  // an earlier hold, or one given earlier in this reset, never matches it, and a
  // request level from before the answer is never taken as a new access. While
  // the port side is in reset its request and its answer are 0: a hold keeps the
  // phase at 1, to be answered after that release, and otherwise the phase
  // follows the answer, so that the two stay equal while the core does not hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      phase_q <= !answer_sync;
    end else if (!port_run_sync) begin
      phase_q <= hold_q ? !answer_sync : answer_sync;
    end else if (answer_sync == phase_q && !req_sync) begin
      hold_q <= 1'b0;
    end
  end

  assign port_hold = hold_q;
  assign port_phase = phase_q;
  assign access = req_sync && !ack_q && !hold_q;
  assign write_access = access && port_write;
  assign offset = port_addr[7:0];
  assign ss_index = 3'(offset[5:2] - 4'd4);
  assign head_listed = offset[7:2] == 6'd0;
  assign ss_listed = offset >= 8'h10 && offset <= 8'h2f;
  assign max_listed = offset >= 8'h30 && offset <= 8'h37;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  bds_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    port_rdata <= port_write ? '0 : read_word;
  end

  assign port_ack = ack_q;

  // write decode
  assign global_write = write_access && port_addr[9:8] == 2'd0;
  assign set_write[0] = write_access && port_addr[9:8] == 2'd1;
  assign set_write[1] = write_access && port_addr[9:8] == 2'd2;

  // configuration sets, one clock gate per word
  for (genvar b = 0; b < 2; b++) begin : gen_set
    logic       open_write;
    logic [2:0] head_enable;
    logic [2:0] head_clk;
    logic [7:0] n_cce_r;
    logic [6:0] slot_r;
    logic [1:0] duration_r;
    logic [3:0] coreset_id_r;
    logic       interleaved_r;
    logic [1:0] bundle_r;
    logic [1:0] ilv_size_r;
    logic [8:0] shift_r;
    logic [7:0] limit_blind_r;
    logic [7:0] limit_cce_r;
    logic [7:0] limit_found_r;

    assign open_write = set_write[b] && !arm_q[b];

    for (genvar w = 0; w < 3; w++) begin : gen_head
      assign head_enable[w] = (open_write && offset == w) || !rst_n;

      bds_clock_gate u_gate (
        .clk         (clk),
        .enable      (head_enable[w]),
        .test_enable (scan_en),
        .gated_clk   (head_clk[w])
      );
    end

    always_ff @(posedge head_clk[0]) begin
      n_cce_r <= rst_n ? port_wdata[7:0] : '0;
      slot_r <= rst_n ? port_wdata[14:8] : '0;
      duration_r <= rst_n ? port_wdata[17:16] : '0;
      coreset_id_r <= rst_n ? port_wdata[23:20] : '0;
    end

    always_ff @(posedge head_clk[1]) begin
      interleaved_r <= rst_n && port_wdata[0];
      bundle_r <= rst_n ? port_wdata[2:1] : '0;
      ilv_size_r <= rst_n ? port_wdata[4:3] : '0;
      shift_r <= rst_n ? port_wdata[24:16] : '0;
    end

    always_ff @(posedge head_clk[2]) begin
      limit_blind_r <= rst_n ? port_wdata[7:0] : '0;
      limit_cce_r <= rst_n ? port_wdata[15:8] : '0;
      limit_found_r <= rst_n ? port_wdata[23:16] : '0;
    end

    assign n_cce_q[b] = n_cce_r;
    assign slot_q[b] = slot_r;
    assign duration_q[b] = duration_r;
    assign coreset_id_q[b] = coreset_id_r;
    assign interleaved_q[b] = interleaved_r;
    assign bundle_q[b] = bundle_r;
    assign ilv_size_q[b] = ilv_size_r;
    assign shift_q[b] = shift_r;
    assign limit_blind_q[b] = limit_blind_r;
    assign limit_cce_q[b] = limit_cce_r;
    assign limit_found_q[b] = limit_found_r;

    for (genvar s = 0; s < 8; s++) begin : gen_ss
      logic [4:0]  ss_enable;
      logic [4:0]  ss_clk;
      logic        enabled_r;
      logic        ue_r;
      logic [2:0]  priority_r;
      logic [2:0]  n_ci_r;
      logic [7:0]  payload_r;
      logic [15:0] rnti_r;
      logic [15:0] scr_rnti_r;
      logic [15:0] scr_id_r;
      logic [19:0] candidates_r;
      logic [19:0] max_candidates_r;

      for (genvar w = 0; w < 5; w++) begin : gen_word
        if (w < 4) begin : gen_main
          assign ss_enable[w] = (open_write && offset == 8'h10 + 4 * s + w) || !rst_n;
        end else begin : gen_max
          assign ss_enable[w] = (open_write && offset == 8'h30 + s) || !rst_n;
        end

        bds_clock_gate u_gate (
          .clk         (clk),
          .enable      (ss_enable[w]),
          .test_enable (scan_en),
          .gated_clk   (ss_clk[w])
        );
      end

      always_ff @(posedge ss_clk[0]) begin
        enabled_r <= rst_n && port_wdata[0];
        ue_r <= rst_n && port_wdata[1];
        priority_r <= rst_n ? port_wdata[4:2] : '0;
        n_ci_r <= rst_n ? port_wdata[10:8] : '0;
        payload_r <= rst_n ? port_wdata[23:16] : '0;
      end

      always_ff @(posedge ss_clk[1]) begin
        rnti_r <= rst_n ? port_wdata[15:0] : '0;
        scr_rnti_r <= rst_n ? port_wdata[31:16] : '0;
      end

      always_ff @(posedge ss_clk[2]) begin
        scr_id_r <= rst_n ? port_wdata[15:0] : '0;
      end

      always_ff @(posedge ss_clk[3]) begin
        candidates_r <= rst_n ? port_wdata[19:0] : '0;
      end

      always_ff @(posedge ss_clk[4]) begin
        max_candidates_r <= rst_n ? port_wdata[19:0] : '0;
      end

      assign enabled_q[b][s] = enabled_r;
      assign ue_q[b][s] = ue_r;
      assign priority_q[b][s] = priority_r;
      assign n_ci_q[b][s] = n_ci_r;
      assign payload_q[b][s] = payload_r;
      assign rnti_q[b][s] = rnti_r;
      assign scr_rnti_q[b][s] = scr_rnti_r;
      assign scr_id_q[b][s] = scr_id_r;
      assign candidates_q[b][s] = candidates_r;
      assign max_candidates_q[b][s] = max_candidates_r;
    end
  end

  // arm bits
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || release_set[b]) begin
        arm_q[b] <= 1'b0;
      end else if (set_write[b] && offset == 8'h03 && port_wdata[0]) begin
        arm_q[b] <= 1'b1;
      end
    end
  end

  assign armed = arm_q;

  // drain time
  bds_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      ((global_write && offset == 8'h01) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_q <= rst_n ? port_wdata[15:0] : 16'd2048;
  end

  assign drain = drain_q;

  // event counters
  always_comb begin
    count_inc[0] = {1'b0, dropped_beat};
    count_inc[1] = {1'b0, (set_write[0] && arm_q[0]) || (set_write[1] && arm_q[1])};
    count_inc[2] = {1'b0, dropped_occasion};
    count_inc[3] = {1'b0, table_overflow};
    count_inc[4] = stale_results;
    count_inc[5] = {1'b0, occasion_done};
    count_inc[6] = {1'b0, header_sent};
    count_inc[7] = found_results;
    count_inc[8] = {1'b0, abort_event};
  end

  // a counter is clocked only on an event or a clear, because a zero increment
  // leaves it unchanged
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic        counter_clk;
    logic        kept;
    logic [16:0] sum;
    logic [15:0] count_r;

    assign kept = rst_n && !(global_write && offset == 8'h04 + i);
    assign sum = {1'b0, count_q[i]} + {15'd0, count_inc[i]};

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (!kept || count_inc[i] != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count_r <= !kept ? '0 : (sum[16] ? 16'hffff : sum[15:0]);
    end

    assign count_q[i] = count_r;
  end

  // level-16 read figures
  assign l16_kept = rst_n && !(global_write && offset == 8'h0e);

  bds_clock_gate u_l16_gate (
    .clk         (clk),
    .enable      (!l16_kept || (reads_done && reads_level == 3'd4)),
    .test_enable (scan_en),
    .gated_clk   (l16_clk)
  );

  always_ff @(posedge l16_clk) begin
    l16_clean_q <= !l16_kept ? '0 : (!reads_loaded && reads_count > l16_clean_q ? reads_count : l16_clean_q);
    l16_any_q <= !l16_kept ? '0 : (reads_count > l16_any_q ? reads_count : l16_any_q);
  end

  // read mux
  always_comb begin
    global_word = '0;
    case (offset)
      8'h00: global_word = 32'h42445302;
      8'h01: global_word = {16'd0, drain_q};
      8'h02: global_word = {24'd0, tripped, draining, active, filled, arm_q};
      8'h04: global_word = {16'd0, count_q[0]};
      8'h05: global_word = {16'd0, count_q[1]};
      8'h06: global_word = {16'd0, count_q[2]};
      8'h07: global_word = {16'd0, count_q[3]};
      8'h08: global_word = {16'd0, count_q[4]};
      8'h09: global_word = {16'd0, count_q[5]};
      8'h0a: global_word = {16'd0, count_q[6]};
      8'h0b: global_word = {16'd0, count_q[7]};
      8'h0c: global_word = {16'd0, count_q[8]};
      8'h0e: global_word = {16'd0, l16_any_q, l16_clean_q};
      default: global_word = '0;
    endcase
  end

  for (genvar b = 0; b < 2; b++) begin : gen_set_read
    always_comb begin
      set_word[b] = '0;
      if (head_listed) begin
        case (offset[1:0])
          2'd0: set_word[b] = {8'd0, coreset_id_q[b], 2'd0, duration_q[b], 1'b0, slot_q[b], n_cce_q[b]};
          2'd1: set_word[b] = {7'd0, shift_q[b], 11'd0, ilv_size_q[b], bundle_q[b], interleaved_q[b]};
          2'd2: set_word[b] = {8'd0, limit_found_q[b], limit_cce_q[b], limit_blind_q[b]};
          default: set_word[b] = {31'd0, arm_q[b]};
        endcase
      end else if (ss_listed) begin
        case (offset[1:0])
          2'd0: set_word[b] = {8'd0, payload_q[b][ss_index], 5'd0, n_ci_q[b][ss_index], 3'd0, priority_q[b][ss_index], ue_q[b][ss_index], enabled_q[b][ss_index]};
          2'd1: set_word[b] = {scr_rnti_q[b][ss_index], rnti_q[b][ss_index]};
          2'd2: set_word[b] = {16'd0, scr_id_q[b][ss_index]};
          default: set_word[b] = {12'd0, candidates_q[b][ss_index]};
        endcase
      end else if (max_listed) begin
        set_word[b] = {12'd0, max_candidates_q[b][offset[2:0]]};
      end
    end
  end

  always_comb begin
    case (port_addr[9:8])
      2'd0: read_word = global_word;
      2'd1: read_word = set_word[0];
      2'd2: read_word = set_word[1];
      default: read_word = '0;
    endcase
  end

  // active set
  assign n_cce0 = n_cce_q[0];
  assign n_cce1 = n_cce_q[1];
  assign cfg_n_cce = n_cce_q[active_buffer];
  assign cfg_slot = slot_q[active_buffer];
  assign cfg_duration = duration_q[active_buffer];
  assign cfg_coreset_id = coreset_id_q[active_buffer];
  assign cfg_interleaved = interleaved_q[active_buffer];
  assign cfg_bundle = bundle_q[active_buffer];
  assign cfg_ilv_size = ilv_size_q[active_buffer];
  assign cfg_shift = shift_q[active_buffer];
  assign cfg_limit_blind = limit_blind_q[active_buffer];
  assign cfg_limit_cce = limit_cce_q[active_buffer];
  assign cfg_limit_found = limit_found_q[active_buffer];

  for (genvar s = 0; s < 8; s++) begin : gen_active_ss
    assign ss_enabled[s] = enabled_q[active_buffer][s];
    assign ss_ue[s] = ue_q[active_buffer][s];
    assign ss_priority[3*s+:3] = priority_q[active_buffer][s];
    assign ss_n_ci[3*s+:3] = n_ci_q[active_buffer][s];
    assign ss_payload[8*s+:8] = payload_q[active_buffer][s];
    assign ss_rnti[16*s+:16] = rnti_q[active_buffer][s];
    assign ss_scr_rnti[16*s+:16] = scr_rnti_q[active_buffer][s];
    assign ss_scr_id[16*s+:16] = scr_id_q[active_buffer][s];
    assign ss_candidates[20*s+:20] = candidates_q[active_buffer][s];
    assign ss_max_candidates[20*s+:20] = max_candidates_q[active_buffer][s];
  end

endmodule
