`timescale 1ns/1ps

module seremban_bds_tb #(
  // the DUT is not handed this, because a netlist has no such parameter, so a
  // configuration that builds another table size sets both
  parameter int CANDIDATES = 44
);

  localparam int DRAIN_RESET = 2048;
  localparam int PENDING = 32;
  localparam int MAX_ERRORS = 20;
  localparam int NO_OCCASION = -1;
  localparam realtime REG_PERIOD = 8.138;
  localparam realtime REG_DRIVE = 2.0;

  // occasion and candidate states
  localparam int OCC_WAITING = 0;
  localparam int OCC_ARMED = 1;
  localparam int OCC_RELEASED = 2;
  localparam int OCC_LOST = 3;
  localparam int CAND_UNSENT = 0;
  localparam int CAND_OPEN = 1;
  localparam int CAND_AWAITING = 2;
  localparam int CAND_ANSWERED = 3;
  localparam int CAND_CUT = 4;

  // result hold modes of an occasion
  localparam int MODE_NORMAL = 0;
  localparam int MODE_TRIP_STALL = 1;
  localparam int MODE_TRIP_STALL_PAIR = 2;
  localparam int MODE_PAIR = 3;
  localparam int MODE_LIMIT_STALL = 4;
  localparam int MODE_TIMED = 5;

  // script operations
  localparam int H_WRITE = 0;
  localparam int H_XWRITE = 1;
  localparam int H_READ = 2;
  localparam int H_ARM = 3;
  localparam int H_RELEASE = 4;
  localparam int H_COUNTERS = 5;
  localparam int H_CLEAR = 6;
  localparam int H_EXPECT = 7;
  localparam int H_SIGNAL = 8;
  localparam int H_WAIT = 9;
  localparam int H_DELAY = 10;
  localparam int H_EPOCH = 11;
  localparam int H_CFIRST = 12;
  localparam int H_RFIRST = 13;
  localparam int H_WAITDRAIN = 14;
  localparam int H_L16 = 15;
  localparam int H_MARK = 16;
  localparam int H_CYCLES = 17;
  localparam int H_END = 18;
  localparam int H_HOLD = 19;
  localparam int D_BEAT = 0;
  localparam int D_WAIT = 1;
  localparam int D_SIGNAL = 2;
  localparam int D_IDLE = 3;
  localparam int D_FIRST = 4;
  localparam int D_EPOCH = 5;
  localparam int D_ORIGIN = 6;
  localparam int R_CLK = 0;
  localparam int R_REG = 1;
  localparam int R_WAIT = 2;

  // L16_READS checks
  localparam int L16_EXACT = 0;
  localparam int L16_LOADED = 1;
  localparam int L16_BOUNDS = 2;
  localparam int L16_STALLED = 3;
  localparam int L16_DISTURBED = 4;
  localparam int L16_WINDOWS = 27;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_L16 = 10'h00E;
  localparam logic [31:0] ID_VALUE = 32'h4244_5302;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         dm_valid = 1'b0;
  wire          dm_ready;
  logic [127:0] dm_data = '0;
  wire  [511:0] rb_data;
  wire  [15:0]  rb_tag;
  wire  [1:0]   rb_valid;
  logic [1:0]   rb_ready = 2'b00;
  logic         res0_valid = 1'b0;
  logic [7:0]   res0_data = '0;
  logic         res1_valid = 1'b0;
  logic [7:0]   res1_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  seremban_bds dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dm_valid   (dm_valid),
    .dm_ready   (dm_ready),
    .dm_data    (dm_data),
    .rb_data    (rb_data),
    .rb_tag     (rb_tag),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready),
    .res0_valid (res0_valid),
    .res0_data  (res0_data),
    .res1_valid (res1_valid),
    .res1_data  (res1_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  real     period_ns = 1.01725;
  realtime clk_drive = 0.25;
  realtime reg_offset = 1.3;
  string   test_name = "basic";
  bit      verbose = 1'b0;
  int      timeout_us = 100;
  int      seed = 1;
  int      latency [2] = '{12, 17};
  int      ready_pct [2] = '{100, 100};
  int      dm_pct = 100;

  // scripts
  int          h_op [$];
  logic [31:0] h_a [$];
  logic [31:0] h_b [$];
  logic [31:0] h_c [$];
  int          h_k [$];
  string       h_text [$];
  int          d_op [$];
  logic [127:0] d_beat [$];
  int          d_n [$];
  int          r_op [$];
  int          r_cond [$];
  int          r_phase [$];
  int          r_width [$];

  // rb_ready and results at fixed cycles from the demapper's origin mark, each entry under the
  // mark that precedes it in the case file
  int          t_ready_cycle [$];
  int          t_ready_mask [$];
  int          t_ready_origin [$];
  int          t_result_cycle [$];
  int          t_result_port [$];
  int          t_result_occ [$];
  int          t_result_index [$];
  int          t_result_origin [$];
  bit          t_result_sent [$];
  int          origins_read = 0;
  int          origin_mark = 0;
  longint      origin_cycle = 0;

  // expected occasions, candidates and rows
  int           occ_buffer [$];
  int           occ_ncand [$];
  int           occ_trip [$];
  int           occ_found_limit [$];
  int           occ_zero [$];
  int           occ_dropped [$];
  int           occ_overflow [$];
  int           occ_mode [$];
  int           occ_first [$];
  int           cand_flags [$];
  int           cand_nrows [$];
  int           cand_row [$];
  int           cand_occ [$];
  logic [511:0] cand_header [$];
  logic [511:0] row_data [$];
  logic [15:0]  row_tag [$];

  // occasion and candidate progress
  int occ_state [];
  int occ_next [];
  int occ_found [];
  int occ_found_trip [];
  longint occ_trip_cycle [];
  int occ_withdrawn [];
  int cand_state [];
  int cur_occ [2] = '{NO_OCCASION, NO_OCCASION};

  // errors and figures
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;
  int    abort_max = -1;
  int    l16_worst = 0;
  longint mark_cycle = 0;

  // time base and monitor state
  longint cycle = 0;
  bit     mon_en = 1'b0;
  bit     reg_mon_en = 1'b0;
  int     clk_resets = 0;
  int     reg_resets = 0;
  int     release_edges = 2;
  longint release_cycle = 0;
  longint drain_end = DRAIN_RESET;
  longint last_activity = 0;
  realtime clk_release_time [64];
  realtime reg_release_time [64];
  bit     signals [256];

  // expected counters, indexed by register address
  int exp_count [16];

  // decoder models
  bit           pv_valid [2];
  bit           pv_taken [2];
  logic [511:0] pv_data [2];
  logic [15:0]  pv_tag [2];
  bit           dec_open [2];
  int           dec_cand [2];
  int           dec_row [2];
  int           dec_await [2];
  int           pend_count [2];
  longint       pend_due [2][PENDING];
  logic [7:0]   pend_data [2][PENDING];
  int           pend_cand [2][PENDING];
  longint       hold_since [2];
  bit           next_ready [2];
  bit           next_res_valid [2];
  logic [7:0]   next_res_data [2];
  bit           stall [2];
  longint       stall_end [2];
  bit           trip_armed = 1'b0;
  longint       trip_fire = 0;
  int           trip_port = 0;

  // abort measurement
  bit     abort_on = 1'b0;
  longint abort_cycle0 = 0;
  longint abort_last = 0;
  int     abort_buffer = 0;

  // output change times, for the checks at reset assertion
  realtime dm_ready_change = 0.0;
  realtime rb_valid_change = 0.0;
  realtime reg_ack_change = 0.0;
  initial forever begin
    @(dm_ready);
    dm_ready_change = $realtime;
  end

  initial forever begin
    @(rb_valid);
    rb_valid_change = $realtime;
  end

  initial forever begin
    @(reg_ack);
    reg_ack_change = $realtime;
  end

  // random numbers, one stream per user so that runs repeat
  logic [31:0] rng_ready = 32'h1234_5678;
  logic [31:0] rng_dm = 32'h9abc_def1;
  logic [31:0] rng_junk = 32'h0f1e_2d3c;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    // a trip with no beat of its occasion on the bus measures nothing
    if (abort_max > 0)
      $display("FIGURE abort_cycles %0d", abort_max);
    if (l16_worst > 0)
      $display("FIGURE al16_read_cycles %0d", l16_worst);
    else
      $display("no level-16 candidate was read undisturbed in this run");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // case file

  task automatic load_case(string path);
    int fd;
    int count;
    int value [8];
    string keyword;
    string line;
    logic [511:0] wide;
    logic [511:0] wide2;
    logic [127:0] beat;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [15:0] tag;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_run();
    end
    count = $fgets(line, fd);
    forever begin
      count = $fscanf(fd, "%s", keyword);
      if (count != 1)
        break;
      if (keyword == "run") begin
        expect_fields(7, $fscanf(fd, "%d %d %d %d %d %d %d", timeout_us, seed, latency[0], latency[1],
                        ready_pct[0], ready_pct[1], dm_pct));
      end else if (keyword == "table") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        if (value[0] != CANDIDATES)
          fail($sformatf("case file %s is made for a table of %0d entries, the bench has %0d", path,
                         value[0], CANDIDATES));
      end else if (keyword == "occ") begin
        expect_fields(8, $fscanf(fd, "%d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3],
                        value[4], value[5], value[6], value[7]));
        occ_buffer.push_back(value[0]);
        occ_ncand.push_back(value[1]);
        occ_trip.push_back(value[2]);
        occ_found_limit.push_back(value[3]);
        occ_zero.push_back(value[4]);
        occ_dropped.push_back(value[5]);
        occ_overflow.push_back(value[6]);
        occ_mode.push_back(value[7]);
        occ_first.push_back(cand_header.size());
      end else if (keyword == "cand") begin
        expect_fields(3, $fscanf(fd, "%d %d %h", value[0], value[1], wide));
        cand_flags.push_back(value[0]);
        cand_nrows.push_back(value[1]);
        cand_row.push_back(row_data.size());
        cand_occ.push_back(occ_buffer.size() - 1);
        cand_header.push_back(wide);
      end else if (keyword == "row") begin
        expect_fields(2, $fscanf(fd, "%h %h", tag, wide2));
        row_tag.push_back(tag);
        row_data.push_back(wide2);
      end else if (keyword == "beat") begin
        expect_fields(1, $fscanf(fd, "%h", beat));
        add_dm(D_BEAT, beat, 0);
      end else if (keyword == "dwait") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_dm(D_WAIT, '0, value[0]);
      end else if (keyword == "dsignal") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_dm(D_SIGNAL, '0, value[0]);
      end else if (keyword == "didle") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_dm(D_IDLE, '0, value[0]);
      end else if (keyword == "dfirst") begin
        expect_fields(2, $fscanf(fd, "%d %h", value[0], beat));
        add_dm(D_FIRST, beat, value[0]);
      end else if (keyword == "depoch") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_dm(D_EPOCH, '0, value[0]);
      end else if (keyword == "dorigin") begin
        add_dm(D_ORIGIN, '0, 0);
        origins_read++;
      end else if (keyword == "ready") begin
        expect_fields(2, $fscanf(fd, "%d %d", value[0], value[1]));
        t_ready_cycle.push_back(value[0]);
        t_ready_mask.push_back(value[1]);
        t_ready_origin.push_back(origins_read);
      end else if (keyword == "result") begin
        expect_fields(4, $fscanf(fd, "%d %d %d %d", value[0], value[1], value[2], value[3]));
        t_result_cycle.push_back(value[0]);
        t_result_port.push_back(value[1]);
        t_result_occ.push_back(value[2]);
        t_result_index.push_back(value[3]);
        t_result_origin.push_back(origins_read);
        t_result_sent.push_back(1'b0);
      end else if (keyword == "rclk" || keyword == "rreg") begin
        expect_fields(3, $fscanf(fd, "%d %d %d", value[0], value[1], value[2]));
        r_op.push_back(keyword == "rclk" ? R_CLK : R_REG);
        r_cond.push_back(value[0]);
        r_phase.push_back(value[1]);
        r_width.push_back(value[2]);
      end else if (keyword == "rwait") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        r_op.push_back(R_WAIT);
        r_cond.push_back(value[0]);
        r_phase.push_back(0);
        r_width.push_back(0);
      end else if (keyword == "write") begin
        expect_fields(2, $fscanf(fd, "%h %h", a, b));
        add_host(H_WRITE, a, b, 0, 0);
      end else if (keyword == "xwrite") begin
        expect_fields(2, $fscanf(fd, "%h %h", a, b));
        add_host(H_XWRITE, a, b, 0, 0);
      end else if (keyword == "read") begin
        expect_fields(3, $fscanf(fd, "%h %h %h", a, b, c));
        add_host(H_READ, a, b, c, 0);
      end else if (keyword == "arm") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_ARM, 0, 0, 0, value[0]);
      end else if (keyword == "release") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_RELEASE, 0, 0, 0, value[0]);
      end else if (keyword == "counters") begin
        add_host(H_COUNTERS, 0, 0, 0, 0);
      end else if (keyword == "clear") begin
        add_host(H_CLEAR, 0, 0, 0, 0);
      end else if (keyword == "expect") begin
        expect_fields(2, $fscanf(fd, "%h %d", a, value[0]));
        add_host(H_EXPECT, a, 0, 0, value[0]);
      end else if (keyword == "signal") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_SIGNAL, 0, 0, 0, value[0]);
      end else if (keyword == "wait") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_WAIT, 0, 0, 0, value[0]);
      end else if (keyword == "delay") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_DELAY, 0, 0, 0, value[0]);
      end else if (keyword == "epoch") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_EPOCH, 0, 0, 0, value[0]);
      end else if (keyword == "cfirst" || keyword == "rfirst") begin
        expect_fields(4, $fscanf(fd, "%d %h %h %h", value[0], a, b, c));
        add_host(keyword == "cfirst" ? H_CFIRST : H_RFIRST, a, b, c, value[0]);
      end else if (keyword == "waitdrain") begin
        add_host(H_WAITDRAIN, 0, 0, 0, 0);
      end else if (keyword == "l16") begin
        expect_fields(4, $fscanf(fd, "%d %d %d %d", value[0], value[1], value[2], value[3]));
        count = $fgets(line, fd);
        add_host(H_L16, value[1], value[2], value[3], value[0], trim(line));
      end else if (keyword == "mark") begin
        add_host(H_MARK, 0, 0, 0, 0);
      end else if (keyword == "cycles") begin
        add_host(H_CYCLES, 0, 0, 0, 0);
      end else if (keyword == "hold") begin
        expect_fields(1, $fscanf(fd, "%d", value[0]));
        add_host(H_HOLD, 0, 0, 0, value[0]);
      end else if (keyword == "end") begin
        add_host(H_END, 0, 0, 0, 0);
      end else begin
        fail($sformatf("case file %s: unknown keyword %s", path, keyword));
        finish_run();
      end
    end
    $fclose(fd);

    occ_state = new[occ_buffer.size()];
    occ_next = new[occ_buffer.size()];
    occ_found = new[occ_buffer.size()];
    occ_found_trip = new[occ_buffer.size()];
    occ_trip_cycle = new[occ_buffer.size()];
    occ_withdrawn = new[occ_buffer.size()];
    cand_state = new[cand_header.size()];
    foreach (occ_state[o]) begin
      occ_state[o] = OCC_WAITING;
      occ_next[o] = 0;
      occ_found[o] = 0;
      occ_found_trip[o] = 0;
      occ_trip_cycle[o] = 0;
      occ_withdrawn[o] = 0;
    end
    foreach (cand_state[i])
      cand_state[i] = CAND_UNSENT;
    $display("case %s: %0d occasions, %0d candidates, %0d rows, %0d beats", path,
             occ_buffer.size(), cand_header.size(), row_data.size(), d_op.size());
  endtask

  function automatic void expect_fields(int wanted, int got);
    if (got != wanted)
      fail($sformatf("case file: a record with %0d of its %0d fields", got, wanted));
  endfunction

  function automatic void add_host(int op, logic [31:0] a, logic [31:0] b, logic [31:0] c, int k,
                                   string text = "");
    h_op.push_back(op);
    h_a.push_back(a);
    h_b.push_back(b);
    h_c.push_back(c);
    h_k.push_back(k);
    h_text.push_back(text);
  endfunction

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
      last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic void add_dm(int op, logic [127:0] beat, int n);
    d_op.push_back(op);
    d_beat.push_back(beat);
    d_n.push_back(n);
  endfunction

  // clocks

  // Each clock edge is placed on the ideal grid, rounded to whole picoseconds, so the mean
  // period is exact. The waits are counted from the previous edge and not from $realtime,
  // which one simulator truncates to whole nanoseconds in arithmetic.
  task automatic run_clk();
    longint half = 0;
    longint edge_ps = 0;
    longint wait_ps;
    forever begin
      half++;
      wait_ps = $rtoi(half * period_ns * 500.0 + 0.5) - edge_ps;
      edge_ps += wait_ps;
      #(wait_ps / 1000.0);
      clk = ~clk;
    end
  endtask

  task automatic run_reg_clk();
    longint half = 0;
    longint edge_ps = $rtoi(reg_offset * 1000.0 + 0.5);
    longint wait_ps;
    #(edge_ps / 1000.0);
    forever begin
      reg_clk = ~reg_clk;
      half++;
      wait_ps = $rtoi((reg_offset + half * REG_PERIOD / 2.0) * 1000.0 + 0.5) - edge_ps;
      edge_ps += wait_ps;
      #(wait_ps / 1000.0);
    end
  endtask

  // distance from t to the nearest edge of clk or reg_clk
  function automatic realtime edge_distance(realtime t, bit of_reg_clk);
    realtime half;
    realtime phase;
    if (of_reg_clk) begin
      half = REG_PERIOD / 2.0;
      phase = t - reg_offset;
    end else begin
      half = period_ns / 2.0;
      phase = t;
    end
    phase = phase - half * $floor(phase / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  // wait until no edge of either clock is within 30 ps, so that no reset pin moves on an edge
  task automatic clear_of_edges();
    while (edge_distance($realtime, 1'b0) < 0.03 || edge_distance($realtime, 1'b1) < 0.03)
      #0.02;
  endtask

  // clk side monitor and decoder models

  // only the found limit may cut a candidate that has its header on the bus
  function automatic bit may_cut(int o);
    return occ_zero[o] != 0 || occ_found_trip[o] != 0 || occ_dropped[o] != 0;
  endfunction

  function automatic int sent_limit(int o);
    if (occ_zero[o] != 0 || occ_dropped[o] != 0)
      return 0;
    if (occ_trip[o] >= 0)
      return occ_trip[o];
    return occ_ncand[o];
  endfunction

  function automatic string lanes_differ(logic [511:0] seen, logic [511:0] expected);
    string text = "";
    int shown = 0;
    for (int lane = 0; lane < 64; lane++) begin
      if (seen[8 * lane +: 8] !== expected[8 * lane +: 8] && shown < 4) begin
        text = {text, $sformatf(" lane %0d seen %0d expected %0d", lane,
                                $signed(seen[8 * lane +: 8]), $signed(expected[8 * lane +: 8]))};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void schedule_result(int d, longint due, logic [7:0] data, int ci);
    if (pend_count[d] >= PENDING) begin
      fail($sformatf("decoder %0d result queue full", d));
      return;
    end
    pend_due[d][pend_count[d]] = due;
    pend_data[d][pend_count[d]] = data;
    pend_cand[d][pend_count[d]] = ci;
    pend_count[d]++;
  endfunction

  function automatic void drop_result(int d, int slot);
    for (int i = slot; i < pend_count[d] - 1; i++) begin
      pend_due[d][i] = pend_due[d][i + 1];
      pend_data[d][i] = pend_data[d][i + 1];
      pend_cand[d][i] = pend_cand[d][i + 1];
    end
    pend_count[d]--;
  endfunction

  function automatic void take_result(int port, logic [7:0] data);
    int b = int'(data[6]);
    int index = int'(data[5:0]);
    int o = cur_occ[b];
    int ci;
    last_activity = cycle;
    if (verbose)
      $display("cycle %0d: result %h on port %0d", cycle, data, port);
    if (o != NO_OCCASION && occ_state[o] == OCC_ARMED && index < occ_ncand[o]) begin
      ci = occ_first[o] + index;
      if (cand_state[ci] == CAND_AWAITING) begin
        cand_state[ci] = CAND_ANSWERED;
        if (data[7]) begin
          occ_found[o]++;
          exp_count[11]++;
        end
        return;
      end
    end
    exp_count[8]++;
  endfunction

  function automatic void check_found_trip();
    for (int b = 0; b < 2; b++) begin
      int o = cur_occ[b];
      if (o != NO_OCCASION && occ_state[o] == OCC_ARMED && occ_found_trip[o] == 0 &&
          occ_found_limit[o] > 0 && occ_found[o] >= occ_found_limit[o]) begin
        occ_found_trip[o] = 1;
        occ_trip_cycle[o] = cycle;
        abort_on = 1'b1;
        abort_cycle0 = cycle;
        abort_last = -1;
        abort_buffer = b;
      end
    end
  endfunction

  // abort_cycles counts from the cycle in which the tripping result is valid at the port
  // (0) to the first cycle from which rb_valid stays low, so four register stages give 4
  function automatic void track_abort();
    int n;
    if (!abort_on)
      return;
    if (rb_valid != 2'b00 && int'(rb_tag[6]) == abort_buffer)
      abort_last = cycle;
    if (cycle >= abort_cycle0 + 20) begin
      n = (abort_last >= abort_cycle0) ? int'(abort_last - abort_cycle0 + 1) : 0;
      if (n > abort_max)
        abort_max = n;
      if (n > 5)
        fail($sformatf("rb_valid still high %0d cycles after the tripping result of cycle %0d",
                       n - 1, abort_cycle0));
      $display("abort: result at cycle %0d, rb_valid low after %0d cycles", abort_cycle0, n);
      abort_on = 1'b0;
    end
  endfunction

  function automatic void header_taken(int d);
    int b = int'(rb_tag[6]);
    int index = int'(rb_tag[5:0]);
    int o = cur_occ[b];
    int ci;
    exp_count[10]++;
    if (dec_open[d]) begin
      if (may_cut(cand_occ[dec_cand[d]]))
        cand_state[dec_cand[d]] = CAND_CUT;
      else
        fail($sformatf("header on decoder %0d before the last row of candidate %0d",
                       d, dec_cand[d] - occ_first[cand_occ[dec_cand[d]]]));
      dec_open[d] = 1'b0;
    end
    if (o == NO_OCCASION)
      return;
    if (dec_await[d] != 0)
      fail($sformatf("header to decoder %0d while it still owes a result", d));
    if (index != occ_next[o])
      fail($sformatf("occasion %0d: header of candidate %0d, expected candidate %0d next", o, index,
                     occ_next[o]));
    if (index >= sent_limit(o)) begin
      fail($sformatf("occasion %0d: candidate %0d sent although only %0d may be", o, index,
                     sent_limit(o)));
      return;
    end
    if (cycle < drain_end)
      fail($sformatf("header %0d cycles before the drain time ends", drain_end - cycle));
    if (index == 0 && d != 0)
      fail("candidate 0 of an occasion sent to decoder 1 while decoder 0 was free");
    ci = occ_first[o] + index;
    if (rb_tag !== {1'b1, 8'h00, rb_tag[6:0]})
      fail($sformatf("header tag %h", rb_tag));
    if (rb_data !== cand_header[ci])
      fail($sformatf("occasion %0d candidate %0d: header %h, expected %h", o, index, rb_data[255:0],
                     cand_header[ci][255:0]));
    if (verbose)
      $display("cycle %0d: occasion %0d candidate %0d header to decoder %0d", cycle, o, index, d);
    // hold the last candidate within a blind-decode or CCE limit on the bus while the next
    // one is charged and trips
    if (occ_mode[o] == MODE_LIMIT_STALL && index == occ_trip[o] - 1) begin
      stall[d] = 1'b1;
      stall_end[d] = cycle + 300;
    end
    occ_next[o] = index + 1;
    dec_open[d] = 1'b1;
    dec_cand[d] = ci;
    dec_row[d] = 0;
    cand_state[ci] = CAND_OPEN;
  endfunction

  function automatic void row_taken(int d);
    int ci = dec_cand[d];
    int o;
    int r;
    int index;
    if (!dec_open[d]) begin
      fail($sformatf("row beat on decoder %0d without a header (tag %h)", d, rb_tag));
      return;
    end
    o = cand_occ[ci];
    index = ci - occ_first[o];
    r = dec_row[d];
    if (r >= cand_nrows[ci]) begin
      fail($sformatf("occasion %0d candidate %0d: row %0d beyond its %0d rows", o, index, r,
                     cand_nrows[ci]));
      return;
    end
    if (rb_tag !== row_tag[cand_row[ci] + r])
      fail($sformatf("occasion %0d candidate %0d row %0d: tag %h, expected %h", o, index, r, rb_tag,
                     row_tag[cand_row[ci] + r]));
    if (rb_data !== row_data[cand_row[ci] + r])
      fail($sformatf("occasion %0d candidate %0d row %0d:%s", o, index, r,
                     lanes_differ(rb_data, row_data[cand_row[ci] + r])));
    dec_row[d]++;
    if (rb_tag[14] || dec_row[d] == cand_nrows[ci]) begin
      if (verbose)
        $display("cycle %0d: occasion %0d candidate %0d last row on decoder %0d", cycle, o, index, d);
      dec_open[d] = 1'b0;
      cand_state[ci] = CAND_AWAITING;
      dec_await[d]++;
      if (occ_mode[o] == MODE_TIMED)
        return;
      schedule_result(d, cycle + latency[d], {cand_flags[ci][0], occ_buffer[o][0], index[5:0]}, ci);
      if (cand_flags[ci][1])
        schedule_result(d, cycle + latency[d] + 1, {cand_flags[ci][0], occ_buffer[o][0], index[5:0]},
                        -1);
    end
  endfunction

  function automatic void port_edge(int d);
    bit v = rb_valid[d];
    bit r = rb_ready[d];
    int b;
    int o;
    if (pv_valid[d] && !pv_taken[d]) begin
      b = int'(pv_tag[d][6]);
      o = cur_occ[b];
      if (!v) begin
        if (o == NO_OCCASION || !may_cut(o))
          fail($sformatf("rb_valid[%0d] withdrawn before its beat transferred, with no abort", d));
        else begin
          occ_withdrawn[o] = 1;
          if (dec_open[d])
            cand_state[dec_cand[d]] = CAND_CUT;
          dec_open[d] = 1'b0;
        end
      end else if (rb_data !== pv_data[d] || rb_tag !== pv_tag[d])
        fail($sformatf("beat on decoder %0d changed while stalled", d));
    end
    if (v) begin
      b = int'(rb_tag[6]);
      o = cur_occ[b];
      last_activity = cycle;
      if (o == NO_OCCASION || occ_state[o] != OCC_ARMED)
        fail($sformatf("rb_valid[%0d] for buffer %0d, which has no armed occasion", d, b));
      else begin
        if (occ_withdrawn[o] != 0)
          fail($sformatf("occasion %0d: beat on decoder %0d after the abort withdrew rb_valid", o, d));
        if (occ_found_trip[o] != 0 && cycle > occ_trip_cycle[o] + 5)
          fail($sformatf("occasion %0d: beat on decoder %0d %0d cycles after the tripping result",
                         o, d, cycle - occ_trip_cycle[o]));
        if (occ_zero[o] != 0 || occ_dropped[o] != 0)
          fail($sformatf("occasion %0d: beat although no candidate may be sent", o));
        if (r) begin
          if (rb_tag[15])
            header_taken(d);
          else
            row_taken(d);
        end
      end
    end
    pv_valid[d] = v;
    pv_taken[d] = v && r;
    pv_data[d] = rb_data;
    pv_tag[d] = rb_tag;
  endfunction

  function automatic void monitor_edge();
    if (rst_n !== 1'b1) begin
      if (dm_ready !== 1'b0)
        fail("dm_ready high at a clk edge while rst_n is low");
      if (rb_valid !== 2'b00)
        fail("rb_valid high at a clk edge while rst_n is low");
      pv_valid[0] = 1'b0;
      pv_valid[1] = 1'b0;
      return;
    end
    if ($isunknown({dm_ready, rb_valid})) begin
      fail("dm_ready or rb_valid unknown after reset");
      return;
    end
    if (rb_valid == 2'b11)
      fail("both rb_valid bits high");
    if (res0_valid)
      take_result(0, res0_data);
    if (res1_valid)
      take_result(1, res1_data);
    check_found_trip();
    track_abort();
    port_edge(0);
    port_edge(1);
    if (dm_valid && dm_ready)
      last_activity = cycle;
  endfunction

  // results, rb_ready and junk for the next cycle
  function automatic bit result_would_trip(int d, int slot);
    int ci = pend_cand[d][slot];
    int o;
    if (ci < 0 || !pend_data[d][slot][7])
      return 1'b0;
    o = cand_occ[ci];
    return occ_found_limit[o] > 0 && occ_found[o] + 1 >= occ_found_limit[o] &&
           occ_found_trip[o] == 0;
  endfunction

  function automatic int due_slot(int d, longint target);
    for (int i = 0; i < pend_count[d]; i++)
      if (pend_due[d][i] <= target)
        return i;
    return -1;
  endfunction

  function automatic void plan_next();
    longint target = cycle + 1;
    int slot [2];
    int mode [2];
    bit blocked = (rst_n !== 1'b1) || (cycle < release_cycle + 6);
    bit send [2];
    int x;

    for (int d = 0; d < 2; d++) begin
      next_res_valid[d] = 1'b0;
      next_res_data[d] = xorshift(rng_junk) & 8'h7f;
      send[d] = 1'b0;
      slot[d] = blocked ? -1 : due_slot(d, target);
      mode[d] = (slot[d] >= 0 && pend_cand[d][slot[d]] >= 0) ?
                occ_mode[cand_occ[pend_cand[d][slot[d]]]] : MODE_NORMAL;
      if (slot[d] >= 0)
        send[d] = 1'b1;
      else
        hold_since[d] = target;
    end

    // hold a result that would trip the found limit until the other decoder has a beat on the bus
    for (int d = 0; d < 2; d++) begin
      if (send[d] && (mode[d] == MODE_TRIP_STALL || mode[d] == MODE_TRIP_STALL_PAIR) &&
          result_would_trip(d, slot[d])) begin
        x = 1 - d;
        if (trip_armed && trip_port == d && target >= trip_fire && !rb_valid[x]) begin
          trip_armed = 1'b0;
          stall[x] = 1'b0;
          send[d] = 1'b0;
        end else if (trip_armed && trip_port == d && target >= trip_fire) begin
          trip_armed = 1'b0;
          stall_end[x] = target + 12;
          if (mode[d] == MODE_TRIP_STALL_PAIR) begin
            next_res_valid[x] = 1'b1;
            if (dec_open[x])
              next_res_data[x] = {1'b1, occ_buffer[cand_occ[dec_cand[x]]][0],
                                  6'(dec_cand[x] - occ_first[cand_occ[dec_cand[x]]])};
            else
              next_res_data[x] = pend_data[d][slot[d]];
            send[x] = 1'b0;
          end
        end else begin
          send[d] = 1'b0;
          if (!trip_armed && rb_valid[x] && !stall[x]) begin
            trip_armed = 1'b1;
            trip_port = d;
            trip_fire = target + 3;
            stall[x] = 1'b1;
            stall_end[x] = target + 1000;
          end else if (target - hold_since[d] > 400) begin
            send[d] = 1'b1;
          end
        end
      end
    end

    // both decoders answer in the same cycle
    for (int d = 0; d < 2; d++) begin
      if (send[d] && mode[d] == MODE_PAIR && !send[1 - d] && pend_cand[d][slot[d]] >= 0 &&
          target - hold_since[d] < 400)
        send[d] = 1'b0;
    end

    // a twin answers on both ports in one cycle, port 1 with the opposite CRC bit
    for (int d = 0; d < 2; d++) begin
      if (send[d] && pend_cand[d][slot[d]] >= 0 && cand_flags[pend_cand[d][slot[d]]][2]) begin
        next_res_valid[0] = 1'b1;
        next_res_data[0] = pend_data[d][slot[d]];
        next_res_valid[1] = 1'b1;
        next_res_data[1] = pend_data[d][slot[d]] ^ 8'h80;
        send[1 - d] = 1'b0;
        if (dec_await[d] > 0)
          dec_await[d]--;
        drop_result(d, slot[d]);
        send[d] = 1'b0;
      end
    end

    for (int d = 0; d < 2; d++) begin
      if (send[d]) begin
        next_res_valid[d] = 1'b1;
        next_res_data[d] = pend_data[d][slot[d]];
        if (pend_cand[d][slot[d]] >= 0 && dec_await[d] > 0)
          dec_await[d]--;
        drop_result(d, slot[d]);
      end
    end

    for (int d = 0; d < 2; d++) begin
      if (stall[d] && target >= stall_end[d])
        stall[d] = 1'b0;
      if (stall[d])
        next_ready[d] = 1'b0;
      else if (ready_pct[d] >= 100)
        next_ready[d] = 1'b1;
      else
        next_ready[d] = (xorshift(rng_ready) % 100) < ready_pct[d];
    end

    if (origin_mark > 0)
      plan_timed(target);
  endfunction

  // the timed rb_ready schedule overrides the decoders' own, and a timed result is sent from its
  // cycle on, as soon as its candidate awaits it
  function automatic void plan_timed(longint target);
    longint offset = target - origin_cycle;
    int mask = -1;
    int ci;
    int p;
    for (int i = 0; i < t_ready_cycle.size(); i++)
      if (t_ready_origin[i] == origin_mark && offset >= t_ready_cycle[i])
        mask = t_ready_mask[i];
    if (mask >= 0) begin
      next_ready[0] = mask[0];
      next_ready[1] = mask[1];
    end
    for (int i = 0; i < t_result_cycle.size(); i++) begin
      ci = occ_first[t_result_occ[i]] + t_result_index[i];
      p = t_result_port[i];
      if (t_result_origin[i] != origin_mark || t_result_sent[i] || offset < t_result_cycle[i] ||
          cand_state[ci] != CAND_AWAITING || next_res_valid[p])
        continue;
      next_res_valid[p] = 1'b1;
      next_res_data[p] = {cand_flags[ci][0], occ_buffer[t_result_occ[i]][0], 6'(t_result_index[i])};
      if (dec_await[p] > 0)
        dec_await[p]--;
      t_result_sent[i] = 1'b1;
      $display("cycle %0d: result of candidate %0d on port %0d at origin + %0d", target,
               t_result_index[i], p, offset);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (release_edges < 2) begin
        release_edges++;
        if (release_edges == 2) begin
          release_cycle = cycle;
          drain_end = cycle + 1 + DRAIN_RESET;
        end
      end
    end else begin
      release_edges = 0;
      release_cycle = 64'h7fff_ffff_ffff;
    end
    if (mon_en && !finished)
      monitor_edge();
    plan_next();
    if (error_count >= MAX_ERRORS)
      finish_run();
  end

  always @(posedge clk) begin
    #(clk_drive);
    rb_ready <= {next_ready[1], next_ready[0]};
    res0_valid <= next_res_valid[0];
    res0_data <= next_res_data[0];
    res1_valid <= next_res_valid[1];
    res1_data <= next_res_data[1];
  end

  // reg_clk side monitor

  bit reg_prev_ack = 1'b0;
  bit reg_prev_req = 1'b0;
  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (reg_mon_en && !finished) begin
      if (reg_rst_n !== 1'b1) begin
        reg_reset_edges++;
        if (reg_ack !== 1'b0)
          fail("reg_ack high at a reg_clk edge while reg_rst_n is low");
        if (reg_reset_edges >= 2 && reg_rdata !== 32'h0)
          fail("reg_rdata not cleared at the first reg_clk edge of reg_rst_n");
        reg_prev_ack = 1'b0;
      end else begin
        reg_reset_edges = 0;
        if ($isunknown(reg_ack))
          fail("reg_ack unknown after reset");
        if (reg_ack && !reg_prev_ack && !reg_prev_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && reg_prev_ack && reg_prev_req)
          fail("reg_ack fell while reg_req was still high");
        reg_prev_ack = reg_ack;
      end
    end
    reg_prev_req = reg_req;
  end

  // register host

  int host_reg_epoch = 0;
  int reg_hold = 0;

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int waited = 0;
    int epoch = reg_resets;
    logic [31:0] junk;
    ok = 1'b0;
    rdata = '0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge reg_clk);
      #(REG_DRIVE);
      waited++;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_resets != epoch) begin
        #(REG_DRIVE);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        #(REG_DRIVE);
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (write && rdata !== 32'h0)
      fail($sformatf("reg_rdata %h during the acknowledge of a write", rdata));

    // a slow host keeps reg_req high after the acknowledge, and the access must not repeat
    for (int i = 0; i < reg_hold; i++) begin
      @(posedge reg_clk);
      if (reg_resets != epoch) begin
        #(REG_DRIVE);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        fail($sformatf("access to %h: reg_ack %b, reg_rdata %h after %h while reg_req is held", addr,
                       reg_ack, reg_rdata, rdata));
    end
    #(REG_DRIVE);
    reg_req = 1'b0;
    junk = xorshift(rng_junk);
    reg_write = junk[0];
    reg_addr = junk[25:16];
    reg_wdata = xorshift(rng_junk);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_resets != epoch) begin
        #(REG_DRIVE);
        return;
      end
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("reg_ack stuck high after the access to %h", addr));
        break;
      end
    end
    #(REG_DRIVE);
    ok = 1'b1;
  endtask

  task automatic reg_write_word(logic [9:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit ok;
    reg_access(1'b1, addr, data, rdata, ok);
  endtask

  task automatic reg_check(logic [9:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] rdata;
    bit ok;
    reg_access(1'b0, addr, 0, rdata, ok);
    if (ok && (rdata & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, rdata, expected, mask));
  endtask

  function automatic bit quiet();
    return pend_count[0] == 0 && pend_count[1] == 0 && !dec_open[0] && !dec_open[1] &&
           cycle > last_activity + 40 && !abort_on;
  endfunction

  task automatic check_counters();
    logic [31:0] rdata;
    bit ok;
    int waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited == 100000) begin
        fail("decoders never quiet before the counter check");
        return;
      end
    end
    @(posedge reg_clk);
    #(REG_DRIVE);
    for (int addr = 4; addr <= 12; addr++) begin
      reg_access(1'b0, 10'(addr), 0, rdata, ok);
      if (ok && rdata !== 32'(exp_count[addr] & 16'hffff))
        fail($sformatf("counter %h reads %0d, expected %0d", addr, rdata, exp_count[addr]));
    end
  endtask

  task automatic clear_counters();
    for (int addr = 4; addr <= 12; addr++) begin
      reg_write_word(10'(addr), 32'hffff_ffff);
      exp_count[addr] = 0;
    end
    reg_write_word(ADDR_L16, 32'hffff_ffff);
    reg_check(10'h004, 0, 32'hffff_ffff);
    reg_check(ADDR_L16, 0, 32'hffff_ffff);
  endtask

  function automatic void finalize(int o);
    int h = occ_next[o];
    int first = occ_first[o];
    bit tripped;
    string note = "";
    for (int i = 0; i < occ_ncand[o]; i++) begin
      if (cand_state[first + i] == CAND_AWAITING)
        fail($sformatf("occasion %0d released while candidate %0d awaits its result", o, i));
      if (cand_state[first + i] == CAND_OPEN) begin
        if (may_cut(o))
          cand_state[first + i] = CAND_CUT;
        else
          fail($sformatf("occasion %0d released before the last row of candidate %0d", o, i));
      end
      if (cand_state[first + i] == CAND_CUT)
        note = {note, $sformatf(", candidate %0d cut", i)};
    end
    if (occ_dropped[o] != 0 || occ_zero[o] != 0) begin
      if (h != 0)
        fail($sformatf("occasion %0d: %0d candidates sent, expected none", o, h));
    end else if (occ_found_trip[o] != 0) begin
      if (h > sent_limit(o))
        fail($sformatf("occasion %0d: %0d candidates sent, at most %0d allowed", o, h, sent_limit(o)));
    end else if (occ_trip[o] >= 0) begin
      if (h != occ_trip[o])
        fail($sformatf("occasion %0d: %0d candidates sent, expected the %0d before the limit", o,
                       h, occ_trip[o]));
    end else if (h != occ_ncand[o])
      fail($sformatf("occasion %0d: %0d of %0d candidates sent", o, h, occ_ncand[o]));
    tripped = occ_dropped[o] == 0 &&
              (occ_zero[o] != 0 || occ_trip[o] >= 0 || occ_found_trip[o] != 0);
    if (occ_dropped[o] != 0)
      exp_count[6]++;
    else
      exp_count[9]++;
    exp_count[7] += occ_overflow[o];
    if (tripped)
      exp_count[12]++;
    for (int d = 0; d < 2; d++)
      if (dec_open[d] && cand_occ[dec_cand[d]] == o)
        dec_open[d] = 1'b0;
    occ_state[o] = OCC_RELEASED;
    if (tripped)
      note = {", limit tripped", note};
    if (occ_dropped[o] != 0)
      note = {", dropped", note};
    $display("occasion %0d (buffer %0d): %0d of %0d candidates sent%s, released by cycle %0d", o,
             occ_buffer[o], h, occ_ncand[o], note, cycle);
  endfunction

  task automatic wait_release(int o);
    logic [31:0] status;
    bit ok;
    int b = occ_buffer[o];
    logic [31:0] mask = (32'd1 << b) | (32'd4 << b) | (32'd16 << b);
    realtime start = $realtime;
    forever begin
      if (occ_state[o] != OCC_ARMED)
        return;
      reg_access(1'b0, ADDR_STATUS, 0, status, ok);
      if (occ_state[o] != OCC_ARMED)
        return;
      if (ok && (status & mask) == 0)
        break;
      if ($realtime - start > 30000.0) begin
        fail($sformatf("occasion %0d not released after 30 us (STATUS %h)", o, status));
        return;
      end
    end
    finalize(o);
  endtask

  // wait for the first reg_clk cycle after the core leaves clk reset k
  task automatic wait_clk_release(int k, bit first);
    int seen = 0;
    while (clk_resets < k)
      @(posedge clk);
    if (first && clk_release_time[k] > 0.0 && $realtime - clk_release_time[k] > 4.0 * period_ns)
      fail($sformatf("access after clk reset %0d started late", k));
    while (seen < 2) begin
      @(posedge clk);
      if (rst_n === 1'b1)
        seen++;
      else
        seen = 0;
    end
  endtask

  task automatic host_first_after_reg_reset(int k, logic [9:0] addr, logic [31:0] expected,
                                            logic [31:0] mask);
    int seen = 0;
    logic [31:0] rdata;
    bit ok;
    while (reg_resets < k)
      @(posedge reg_clk);
    if (reg_rst_n === 1'b1 && $realtime - reg_release_time[k] > REG_PERIOD)
      fail($sformatf("request after reg reset %0d started late", k));
    while (seen < 2) begin
      @(posedge reg_clk);
      if (reg_rst_n === 1'b1)
        seen++;
      else
        seen = 0;
    end
    #(REG_DRIVE);
    host_reg_epoch = k;
    reg_access(1'b0, addr, 0, rdata, ok);
    if (!ok)
      fail($sformatf("request in the first cycle after reg reset %0d not served", k));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h after reg reset %0d, expected %h", addr, rdata, k,
                     expected));
  endtask

  // least and most are the model's fewest and most read cycles among the level-16 candidates that
  // may have been read since L16_READS was cleared, surely the largest among those surely read
  task automatic check_l16(int mode, int least, int most, int surely, string label);
    logic [31:0] rdata;
    bit ok;
    int clean;
    int any;
    reg_access(1'b0, ADDR_L16, 0, rdata, ok);
    if (!ok)
      return;
    clean = int'(rdata[7:0]);
    any = int'(rdata[15:8]);
    if (clean > l16_worst)
      l16_worst = clean;
    if (mode == L16_EXACT) begin
      $display("level-16 read cycles %0d undisturbed, %0d any, model %0d: %s", clean, any, most, label);
      if (rdata !== 32'(most * 257))
        fail($sformatf("L16_READS %h, expected %0d in both fields (%s)", rdata, most, label));
      return;
    end
    if (mode == L16_STALLED) begin
      $display("level-16 read cycles %0d undisturbed, %0d any, model %0d: %s", clean, any, most, label);
      if (clean != most || any < clean || rdata[31:16] !== 16'h0)
        fail($sformatf("L16_READS %h, expected %0d undisturbed and at least that for any (%s)", rdata,
                       most, label));
      return;
    end
    if (mode == L16_DISTURBED) begin
      $display("level-16 read cycles %0d undisturbed, %0d any, model %0d: %s", clean, any, most, label);
      if (clean != 0 || any < most || rdata[31:16] !== 16'h0)
        fail($sformatf("L16_READS %h, expected none undisturbed and at least %0d for any (%s)", rdata,
                       most, label));
      return;
    end
    if (mode == L16_LOADED)
      $display("FIGURE al16_read_cycles_loaded %0d", any);
    if (most == 0) begin
      if (rdata !== 32'h0)
        fail($sformatf("L16_READS %h, but no level-16 candidate was read", rdata));
      return;
    end
    $display("level-16 read cycles %0d undisturbed, %0d any, model %0d to %0d", clean, any, least,
             most);
    if (clean == 0)
      $display("no level-16 candidate read undisturbed since L16_READS was cleared");
    else if (clean < least || clean > most || clean < L16_WINDOWS)
      fail($sformatf("L16_READS %h: undisturbed count %0d outside the model's %0d to %0d", rdata,
                     clean, least, most));
    if (any < surely || any < clean || rdata[31:16] !== 16'h0)
      fail($sformatf("L16_READS %h: count of any candidate below %0d or below the undisturbed one",
                     rdata, surely));
  endtask

  task automatic host_thread();
    int pc = 0;
    int op;
    logic [31:0] rdata;
    logic [31:0] status;
    bit ok;
    @(posedge reg_clk);
    #(REG_DRIVE);
    while (pc < h_op.size() && !finished) begin
      if (reg_resets > host_reg_epoch) begin
        while (pc < h_op.size() && !(h_op[pc] == H_RFIRST && h_k[pc] == reg_resets))
          pc++;
        if (pc >= h_op.size()) begin
          fail($sformatf("host script has no request for reg reset %0d", reg_resets));
          break;
        end
      end
      op = h_op[pc];
      case (op)
        H_WRITE: reg_write_word(h_a[pc][9:0], h_b[pc]);
        H_XWRITE: begin
          exp_count[5]++;
          reg_write_word(h_a[pc][9:0], h_b[pc]);
        end
        H_READ: reg_check(h_a[pc][9:0], h_b[pc], h_c[pc]);
        H_ARM: begin
          int o = h_k[pc];
          int b = occ_buffer[o];
          cur_occ[b] = o;
          occ_state[o] = OCC_ARMED;
          reg_write_word(10'(32'h100 * (b + 1) + 3), 32'h1);
        end
        H_RELEASE: wait_release(h_k[pc]);
        H_COUNTERS: check_counters();
        H_CLEAR: clear_counters();
        H_EXPECT: exp_count[h_a[pc][3:0]] += h_k[pc];
        H_SIGNAL: signals[h_k[pc]] = 1'b1;
        H_WAIT: begin
          while (!signals[h_k[pc]])
            @(posedge reg_clk);
          #(REG_DRIVE);
        end
        H_DELAY: begin
          #(h_k[pc] * 1.0);
          @(posedge reg_clk);
          #(REG_DRIVE);
        end
        H_EPOCH: begin
          wait_clk_release(h_k[pc], 1'b0);
          @(posedge reg_clk);
          #(REG_DRIVE);
        end
        H_CFIRST: begin
          wait_clk_release(h_k[pc], 1'b1);
          @(posedge reg_clk);
          #(REG_DRIVE);
          reg_access(1'b0, h_a[pc][9:0], 0, rdata, ok);
          if (!ok)
            fail($sformatf("request after clk reset %0d not served", h_k[pc]));
          else if ((rdata & h_c[pc]) !== (h_b[pc] & h_c[pc]))
            fail($sformatf("register %h reads %h after clk reset %0d, expected %h", h_a[pc], rdata,
                           h_k[pc], h_b[pc]));
        end
        H_RFIRST: host_first_after_reg_reset(h_k[pc], h_a[pc][9:0], h_b[pc], h_c[pc]);
        H_WAITDRAIN: begin
          do
            reg_access(1'b0, ADDR_STATUS, 0, status, ok);
          while (status[6] && !finished);
        end
        H_L16: check_l16(h_k[pc], int'(h_a[pc]), int'(h_b[pc]), int'(h_c[pc]), h_text[pc]);
        H_MARK: mark_cycle = cycle;
        H_CYCLES: $display("FIGURE cycles %0d", cycle - mark_cycle);
        H_HOLD: reg_hold = h_k[pc];
        H_END: begin
          check_counters();
          finish_run();
        end
        default: fail($sformatf("host operation %0d", op));
      endcase
      pc++;
    end
    if (!finished) begin
      fail("host script ended without end");
      finish_run();
    end
  endtask

  // demapper

  int dm_epoch = 0;

  // drives one beat from a drive point and returns at the drive point after it transferred,
  // or 0 after a clk reset, leaving dm_valid high through the reset
  task automatic dm_send(logic [127:0] beat, output bit sent);
    int waited = 0;
    sent = 1'b0;
    while (dm_pct < 100 && (xorshift(rng_dm) % 100) >= dm_pct) begin
      dm_valid = 1'b0;
      dm_data = {xorshift(rng_junk), xorshift(rng_junk), xorshift(rng_junk), xorshift(rng_junk)};
      @(posedge clk);
      #(clk_drive);
      if (clk_resets != dm_epoch)
        return;
    end
    dm_valid = 1'b1;
    dm_data = beat;
    forever begin
      @(posedge clk);
      if (dm_ready === 1'b1 && rst_n === 1'b1)
        break;
      if (clk_resets != dm_epoch) begin
        #(clk_drive);
        return;
      end
      waited++;
      if (waited > 400000) begin
        fail("demapper beat never taken");
        finish_run();
      end
    end
    #(clk_drive);
    dm_valid = 1'b0;
    sent = 1'b1;
  endtask

  // a beat in the first cycle after the release of clk reset k; until reset k the beat is offered
  // repeatedly (it is dropped by the block) so that dm_valid is high when the reset asserts
  task automatic dm_first(int k, logic [127:0] beat);
    bit sent;
    int seen = 0;
    while (clk_resets < k && !finished)
      dm_send(beat, sent);
    if (clk_resets > k) begin
      fail($sformatf("demapper missed clk reset %0d", k));
      return;
    end
    while (seen < 2) begin
      @(posedge clk);
      if (rst_n === 1'b1)
        seen++;
      else
        seen = 0;
    end
    #(clk_drive);
    dm_epoch = k;
    dm_valid = 1'b1;
    dm_data = beat;
    @(posedge clk);
    if (dm_ready !== 1'b1) begin
      fail($sformatf("demapper beat not taken in the first cycle after clk reset %0d", k));
      while (dm_ready !== 1'b1)
        @(posedge clk);
    end
    #(clk_drive);
    dm_valid = 1'b0;
  endtask

  task automatic dm_thread();
    int pc = 0;
    bit sent;
    int seen;
    @(posedge clk);
    #(clk_drive);
    while (pc < d_op.size() && !finished) begin
      if (clk_resets > dm_epoch) begin
        while (pc < d_op.size() &&
               !((d_op[pc] == D_FIRST || d_op[pc] == D_EPOCH) && d_n[pc] == clk_resets))
          pc++;
        if (pc >= d_op.size())
          break;
      end
      case (d_op[pc])
        D_BEAT: dm_send(d_beat[pc], sent);
        D_WAIT: begin
          while (!signals[d_n[pc]] && clk_resets == dm_epoch)
            @(posedge clk);
          #(clk_drive);
        end
        D_SIGNAL: signals[d_n[pc]] = 1'b1;
        D_IDLE: begin
          dm_valid = 1'b0;
          repeat (d_n[pc]) @(posedge clk);
          #(clk_drive);
        end
        D_FIRST: dm_first(d_n[pc], d_beat[pc]);
        D_ORIGIN: begin
          origin_cycle = cycle;
          origin_mark++;
        end
        D_EPOCH: begin
          while (clk_resets < d_n[pc])
            @(posedge clk);
          seen = 0;
          while (seen < 2) begin
            @(posedge clk);
            seen = (rst_n === 1'b1) ? seen + 1 : 0;
          end
          #(clk_drive);
          dm_valid = 1'b0;
          dm_epoch = d_n[pc];
        end
        default: ;
      endcase
      if (!(d_op[pc] == D_BEAT && !sent && clk_resets != dm_epoch))
        pc++;
    end
    dm_valid = 1'b0;
  endtask

  // resets in mid-traffic

  function automatic bit clk_condition(int condition);
    case (condition)
      1: return rb_valid != 2'b00;
      2: return dm_valid && dm_ready;
      6: return dec_await[0] != 0 || dec_await[1] != 0;
      7: return (rb_valid & ~rb_ready) != 2'b00;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit reg_condition(int condition, bit ack_before);
    case (condition)
      3: return reg_req && !reg_ack;
      4: return reg_req && reg_ack && !ack_before;
      5: return !reg_req && reg_ack;
      default: return 1'b1;
    endcase
  endfunction

  // a clk condition is seen 20 ps after a clk edge, a handshake condition 100 ps after the host
  // drives reg_req, and the reset asserts phase ps after that edge
  task automatic wait_condition(int condition, int phase_ps, output bit met);
    realtime start = $realtime;
    bit ack_before;
    met = 1'b0;
    while ($realtime - start < 400000.0 && !finished) begin
      if (condition == 8) begin
        @(posedge reg_req);
        #(phase_ps / 1000.0);
        met = 1'b1;
        return;
      end else if (condition >= 3 && condition <= 5) begin
        ack_before = reg_ack;
        @(posedge reg_clk);
        #(REG_DRIVE + 0.1);
        if (reg_condition(condition, ack_before)) begin
          #(phase_ps / 1000.0 - REG_DRIVE - 0.1);
          met = 1'b1;
          return;
        end
      end else begin
        @(posedge clk);
        #0.02;
        if (clk_condition(condition)) begin
          #(phase_ps / 1000.0 - 0.02);
          met = 1'b1;
          return;
        end
      end
    end
  endtask

  function automatic void clk_reset_state();
    for (int o = 0; o < occ_state.size(); o++)
      if (occ_state[o] == OCC_ARMED)
        occ_state[o] = OCC_LOST;
    cur_occ[0] = NO_OCCASION;
    cur_occ[1] = NO_OCCASION;
    for (int d = 0; d < 2; d++) begin
      dec_open[d] = 1'b0;
      dec_await[d] = 0;
      pv_valid[d] = 1'b0;
      stall[d] = 1'b0;
      for (int i = 0; i < pend_count[d]; i++)
        pend_cand[d][i] = -1;
    end
    trip_armed = 1'b0;
    abort_on = 1'b0;
    for (int addr = 0; addr < 16; addr++)
      exp_count[addr] = 0;
  endfunction

  task automatic reset_thread();
    int pc = 0;
    bit met;
    bit old_dm_ready;
    bit [1:0] old_rb_valid;
    bit old_reg_ack;
    realtime asserted;
    while (pc < r_op.size() && !finished) begin
      if (r_op[pc] == R_WAIT) begin
        while (!signals[r_cond[pc]])
          @(posedge clk);
      end else begin
        wait_condition(r_cond[pc], r_phase[pc], met);
        if (!met) begin
          fail($sformatf("condition %0d for reset %0d never met", r_cond[pc], pc));
          return;
        end
        clear_of_edges();
        asserted = $realtime;
        if (r_op[pc] == R_CLK) begin
          old_dm_ready = dm_ready;
          old_rb_valid = rb_valid;
          rst_n = 1'b0;
          clk_resets++;
          clk_reset_state();
          #0.001;
          if (dm_ready !== 1'b0 || rb_valid !== 2'b00)
            fail($sformatf("clk reset %0d: dm_ready %b rb_valid %b after rst_n fell", clk_resets,
                           dm_ready, rb_valid));
          if (old_dm_ready && dm_ready_change != asserted)
            fail($sformatf("clk reset %0d: dm_ready fell %0.3f ns after rst_n", clk_resets,
                           dm_ready_change - asserted));
          if (old_rb_valid != 2'b00 && rb_valid_change != asserted)
            fail($sformatf("clk reset %0d: rb_valid fell %0.3f ns after rst_n", clk_resets,
                           rb_valid_change - asserted));
          $display("clk reset %0d at cycle %0d (dm_ready %b, rb_valid %b before)", clk_resets, cycle,
                   old_dm_ready, old_rb_valid);
          #(r_width[pc] / 1000.0);
          clear_of_edges();
          rst_n = 1'b1;
          clk_release_time[clk_resets] = $realtime;
        end else begin
          old_reg_ack = reg_ack;
          reg_rst_n = 1'b0;
          reg_resets++;
          #0.001;
          if (reg_ack !== 1'b0)
            fail($sformatf("reg reset %0d: reg_ack high after reg_rst_n fell", reg_resets));
          if (old_reg_ack && reg_ack_change != asserted)
            fail($sformatf("reg reset %0d: reg_ack fell %0.3f ns after reg_rst_n", reg_resets,
                           reg_ack_change - asserted));
          $display("reg reset %0d at cycle %0d (reg_req %b, reg_ack %b before)", reg_resets, cycle,
                   reg_req, old_reg_ack);
          #(r_width[pc] / 1000.0);
          clear_of_edges();
          reg_rst_n = 1'b1;
          reg_release_time[reg_resets] = $realtime;
        end
      end
      pc++;
    end
  endtask

  // start

  initial begin
    string path;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    clk_drive = period_ns / 4.0;
    for (int d = 0; d < 2; d++) begin
      pv_valid[d] = 1'b0;
      pv_taken[d] = 1'b0;
      pv_data[d] = '0;
      pv_tag[d] = '0;
      dec_open[d] = 1'b0;
      dec_cand[d] = 0;
      dec_row[d] = 0;
      dec_await[d] = 0;
      pend_count[d] = 0;
      hold_since[d] = 0;
      next_ready[d] = 1'b0;
      next_res_valid[d] = 1'b0;
      next_res_data[d] = '0;
      stall[d] = 1'b0;
      stall_end[d] = 0;
    end
    for (int i = 0; i < 256; i++)
      signals[i] = 1'b0;
    for (int i = 0; i < 64; i++) begin
      clk_release_time[i] = 0.0;
      reg_release_time[i] = 0.0;
    end
    for (int addr = 0; addr < 16; addr++)
      exp_count[addr] = 0;
    path = {"tests/cases/", test_name, ".case"};
    void'($value$plusargs("case=%s", path));
    load_case(path);
    if (error_count != 0 || h_op.size() == 0 || h_op[h_op.size() - 1] != H_END) begin
      fail($sformatf("case file %s is incomplete", path));
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    rng_ready ^= 32'(seed) * 32'h9e37_79b9;
    rng_dm ^= 32'(seed) * 32'h85eb_ca6b;
    rng_junk ^= 32'(seed) * 32'hc2b2_ae35;
    reg_offset = 1.3 + 0.37 * (seed % 7);
    $display("test %s, seed %0d, clk period %0.5f ns, reg_clk period %0.3f ns, %0d table entries",
             test_name, seed, period_ns, REG_PERIOD, CANDIDATES);

    fork
      run_clk();
      run_reg_clk();
    join_none

    // both resets from time 0, released apart and away from edges
    #61.3;
    clear_of_edges();
    reg_rst_n = 1'b1;
    reg_release_time[0] = $realtime;
    #14.1;
    clear_of_edges();
    rst_n = 1'b1;
    clk_release_time[0] = $realtime;
    repeat (4) @(posedge clk);
    mon_en = 1'b1;
    repeat (2) @(posedge reg_clk);
    reg_mon_en = 1'b1;

    fork
      host_thread();
      dm_thread();
      reset_thread();
    join_none
  end

  initial begin
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run %s not finished after %0d us", test_name, timeout_us));
    finish_run();
  end

endmodule
