module bds_selector #(
  parameter int CANDIDATES = 44
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  // candidates from the enumerator
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [6:0]  cand_first_cce,
  input  logic [2:0]  cand_level,
  input  logic [2:0]  cand_space,
  input  logic [2:0]  cand_class,
  input  logic [2:0]  cand_priority,
  input  logic [14:0] cand_quality,
  input  logic        enumeration_done,
  output logic        table_done,
  output logic [6:0]  entry_count,
  output logic        overflow,
  // rank-ordered read for dispatch, data in the next cycle
  input  logic [5:0]  read_rank,
  output logic [6:0]  read_first_cce,
  output logic [2:0]  read_level,
  output logic [2:0]  read_class,
  output logic [7:0]  read_mask
);

  localparam int KEY = 28;

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    MERGE,
    COMPARE,
    INSERT
  } state_t;

  state_t state_q;

  // table, rank 0 first
  logic [CANDIDATES-1:0] valid_q;
  logic [6:0]  first_q [CANDIDATES];
  logic [2:0]  level_q [CANDIDATES];
  logic [2:0]  class_q [CANDIDATES];
  logic [2:0]  priority_q [CANDIDATES];
  logic [14:0] quality_q [CANDIDATES];
  logic [9:0]  order_q [CANDIDATES];
  logic [7:0]  mask_q [CANDIDATES];
  logic [6:0]  count_q;

  // candidate being inserted
  logic [6:0]  new_first_q;
  logic [2:0]  new_level_q;
  logic [2:0]  new_class_q;
  logic [2:0]  new_priority_q;
  logic [14:0] new_quality_q;
  logic [9:0]  new_order_q;
  logic [7:0]  new_mask_q;
  logic [9:0]  order_count_q;
  logic        twin_q;

  logic [CANDIDATES-1:0] match_q;
  logic [CANDIDATES-1:0] reach_q;
  logic [CANDIDATES-1:0] greater_q;
  logic [CANDIDATES-1:0] place;
  logic [CANDIDATES-1:0] shift;

  logic [2:0]  twin_priority;
  logic [9:0]  twin_order;
  logic [7:0]  twin_mask;
  logic        full;
  logic [KEY-1:0] new_key;
  logic [5:0]  read_index;
  logic        running;
  logic        take;
  logic [CANDIDATES-1:0] valid_shifted;

  logic        take_clk;
  logic        twin_clk;
  logic        match_clk;
  logic        merge_clk;
  logic        compare_clk;
  logic        valid_clk;

  assign cand_ready = state_q == IDLE;
  assign full = valid_q[CANDIDATES-1];
  assign new_key = {new_priority_q, new_quality_q, ~new_order_q};

  // fields of the matching entry, at most one
  always_comb begin
    twin_priority = '0;
    twin_order = '0;
    twin_mask = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      twin_priority = twin_priority | ({3{match_q[i]}} & priority_q[i]);
      twin_order = twin_order | ({10{match_q[i]}} & order_q[i]);
      twin_mask = twin_mask | ({8{match_q[i]}} & mask_q[i]);
    end
  end

  // new rank and shift range
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      if (i == 0) begin
        place[i] = !greater_q[i];
        shift[i] = 1'b0;
      end else begin
        place[i] = !greater_q[i] && greater_q[i-1];
        shift[i] = !greater_q[i-1] && reach_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= IDLE;
      order_count_q <= '0;
      count_q <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= 1'b0;

      case (state_q)
        IDLE: begin
          if (cand_valid) begin
            new_priority_q <= cand_priority;
            order_count_q <= order_count_q + 10'd1;
            state_q <= MATCH;
          end
        end

        MATCH: begin
          state_q <= MERGE;
        end

        MERGE: begin
          if (|match_q) begin
            if (twin_priority > new_priority_q) begin
              new_priority_q <= twin_priority;
            end
          end
          state_q <= COMPARE;
        end

        COMPARE: begin
          state_q <= INSERT;
        end

        INSERT: begin
          if (!twin_q && !full) begin
            count_q <= count_q + 7'd1;
          end
          overflow <= !twin_q && full;
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // insert pipeline registers
  assign running = rst_n && !clear;
  assign take = state_q == IDLE && cand_valid;

  bds_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (running && take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  bds_clock_gate u_twin_gate (
    .clk         (clk),
    .enable      (running && (take || (state_q == MERGE && |match_q))),
    .test_enable (scan_en),
    .gated_clk   (twin_clk)
  );

  bds_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (running && state_q == MATCH),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  bds_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (running && state_q == MERGE),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  bds_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (running && state_q == COMPARE),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge take_clk) begin
    new_first_q <= cand_first_cce;
    new_level_q <= cand_level;
    new_class_q <= cand_class;
    new_quality_q <= cand_quality;
  end

  // a merged entry keeps its order, takes the higher priority and joins the masks
  always_ff @(posedge twin_clk) begin
    new_order_q <= take ? order_count_q : twin_order;
    new_mask_q <= take ? 8'd1 << cand_space : new_mask_q | twin_mask;
  end

  // same first CCE, level, scrambling pair and payload size
  always_ff @(posedge match_clk) begin
    for (int i = 0; i < CANDIDATES; i++) begin
      match_q[i] <= valid_q[i] && first_q[i] == new_first_q && level_q[i] == new_level_q && class_q[i] == new_class_q;
    end
  end

  always_ff @(posedge merge_clk) begin
    twin_q <= |match_q;
    for (int i = 0; i < CANDIDATES; i++) begin
      reach_q[i] <= !(|match_q) || |(match_q >> i);
    end
  end

  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < CANDIDATES; i++) begin
      greater_q[i] <= valid_q[i] && {priority_q[i], quality_q[i], ~order_q[i]} > new_key;
    end
  end

  // valid bits
  assign valid_shifted = {valid_q[CANDIDATES-2:0], 1'b0};

  bds_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!running || (state_q == INSERT && |(place | shift))),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_q <= {CANDIDATES{running}} & (place | (shift & valid_shifted) | (~shift & valid_q));
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < CANDIDATES; i++) begin : gen_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = state_q == INSERT && (place[i] || shift[i]);

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0]  first_r;
    logic [2:0]  level_r;
    logic [2:0]  class_r;
    logic [2:0]  priority_r;
    logic [14:0] quality_r;
    logic [9:0]  order_r;
    logic [7:0]  mask_r;

    if (i == 0) begin : gen_top
      always_ff @(posedge entry_clk) begin
        first_r <= new_first_q;
        level_r <= new_level_q;
        class_r <= new_class_q;
        priority_r <= new_priority_q;
        quality_r <= new_quality_q;
        order_r <= new_order_q;
        mask_r <= new_mask_q;
      end
    end else begin : gen_lower
      always_ff @(posedge entry_clk) begin
        first_r <= place[i] ? new_first_q : first_q[i-1];
        level_r <= place[i] ? new_level_q : level_q[i-1];
        class_r <= place[i] ? new_class_q : class_q[i-1];
        priority_r <= place[i] ? new_priority_q : priority_q[i-1];
        quality_r <= place[i] ? new_quality_q : quality_q[i-1];
        order_r <= place[i] ? new_order_q : order_q[i-1];
        mask_r <= place[i] ? new_mask_q : mask_q[i-1];
      end
    end

    assign first_q[i] = first_r;
    assign level_q[i] = level_r;
    assign class_q[i] = class_r;
    assign priority_q[i] = priority_r;
    assign quality_q[i] = quality_r;
    assign order_q[i] = order_r;
    assign mask_q[i] = mask_r;
  end

  assign table_done = enumeration_done && state_q == IDLE;
  assign entry_count = count_q;

  // read port
  // ranks beyond the table read entry 0; dispatch never asks for them
  assign read_index = {1'b0, read_rank} < 7'(CANDIDATES) ? read_rank : 6'd0;

  always_ff @(posedge clk) begin
    read_first_cce <= first_q[read_index];
    read_level <= level_q[read_index];
    read_class <= class_q[read_index];
    read_mask <= mask_q[read_index];
  end

endmodule
