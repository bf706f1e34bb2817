module bds_dm_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // demapper port
  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [127:0] dm_data,
  // configuration and occasion control
  input  logic [7:0]   n_cce0,
  input  logic [7:0]   n_cce1,
  input  logic [1:0]   armed,
  input  logic         draining,
  input  logic         release_active,
  output logic [1:0]   filled,
  output logic [1:0]   active,
  output logic         active_buffer,
  output logic         start,
  output logic [1:0]   release_set,
  output logic         dropped_beat,
  output logic         dropped_occasion,
  // CCE store write, also the quality update
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [115:0] wr_data
);

  logic [127:0] entry_q [2];
  logic [1:0]   entry_clk;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;

  logic [127:0] head;
  logic         head_buffer;
  logic         head_last;
  logic [2:0]   head_bank;
  logic [6:0]   head_cce;
  logic [7:0]   head_n_cce;
  logic         head_drop;
  logic         take;
  logic         beat_clk;

  logic [1:0]   filled_q;
  logic [1:0]   active_q;
  logic         active_buffer_q;
  logic         first_q;
  logic [10:0]  beat_count_q [2];
  logic [1:0]   waiting;
  logic         pick;
  logic [7:0]   pick_n_cce;
  logic [10:0]  pick_expected;
  logic         activate;
  logic         count_ok;

  // two-entry input buffer
  assign push = dm_valid && dm_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic [127:0] entry_r;

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr_q == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_r <= dm_data;
    end

    assign entry_q[i] = entry_r;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
      ready_q <= 1'b1;
    end else begin
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= !read_ptr_q;
      end
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  assign dm_ready = ready_q && rst_n;

  // head beat
  assign head = entry_q[read_ptr_q];
  assign head_last = head[127];
  assign head_buffer = head[126];
  assign head_cce = head[125:119];
  assign head_bank = head[118:116];
  assign head_n_cce = head_buffer ? n_cce1 : n_cce0;
  assign head_drop = head_bank > 3'd5 || {1'b0, head_cce} >= head_n_cce;
  // a beat waits until its set is armed, so that it is judged against the
  // N_CCE of its own occasion. release_set covers the cycle in which the arm
  // bit of a released set is still high.
  assign pop = count_q != 2'd0 && armed[head_buffer] && !release_set[head_buffer] && !filled_q[head_buffer] && !active_q[head_buffer];
  assign take = pop && !head_drop;

  // store write in the cycle after the beat leaves the buffer
  bds_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wr_bank <= head_bank;
    wr_addr <= {head_buffer, head_cce};
    wr_data <= head[115:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      dropped_beat <= 1'b0;
    end else begin
      wr_valid <= take;
      dropped_beat <= pop && head_drop;
    end
  end

  // occasion buffers: free, filled, active
  assign waiting = filled_q & armed;
  assign pick = &waiting ? first_q : waiting[1];
  assign pick_n_cce = pick ? n_cce1 : n_cce0;
  assign pick_expected = {pick_n_cce, 2'b00} + {1'b0, pick_n_cce, 1'b0};
  assign count_ok = beat_count_q[pick] == pick_expected;
  assign activate = |waiting && active_q == 2'b00 && !draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
      active_q <= '0;
      active_buffer_q <= 1'b0;
      first_q <= 1'b0;
      start <= 1'b0;
      release_set <= '0;
      dropped_occasion <= 1'b0;
      beat_count_q[0] <= '0;
      beat_count_q[1] <= '0;
    end else begin
      start <= activate && count_ok;
      dropped_occasion <= activate && !count_ok;
      release_set <= '0;

      for (int b = 0; b < 2; b++) begin
        if (pop && head_last && head_buffer == 1'(b)) begin
          filled_q[b] <= 1'b1;
          first_q <= filled_q[1-b] ? 1'(1 - b) : 1'(b);
        end else if (activate && pick == 1'(b)) begin
          filled_q[b] <= 1'b0;
        end

        if (activate && pick == 1'(b) && count_ok) begin
          active_q[b] <= 1'b1;
        end else if (release_active && active_buffer_q == 1'(b)) begin
          active_q[b] <= 1'b0;
        end

        if ((activate && pick == 1'(b) && !count_ok) || (release_active && active_buffer_q == 1'(b))) begin
          release_set[b] <= 1'b1;
          beat_count_q[b] <= '0;
        end else if (take && head_buffer == 1'(b) && beat_count_q[b] != 11'h7ff) begin
          beat_count_q[b] <= beat_count_q[b] + 11'd1;
        end
      end

      if (activate && count_ok) begin
        active_buffer_q <= pick;
      end
    end
  end

  assign filled = filled_q;
  assign active = active_q;
  assign active_buffer = active_buffer_q;

endmodule
