// Random clk resets against the register handshake of the whole block.
//
// The host writes DRAIN with a new value in every access, and a monitor counts the core's
// writes of each value. clk resets fall at random times, 1 to 40 ns long, mostly within a few
// reg_clk periods of each other. At each rise of reg_ack the bench applies the outcomes of
// Seremban-BDS interface, section Reset of one domain, to the access that it answers:
//   - with no rst_n fall since reg_req rose, the core wrote the value exactly once;
//   - where reg_ack rises by the third rising reg_clk edge after the last rst_n fall, the core
//     wrote it at least once before that fall and never after it;
//   - otherwise the core wrote it exactly once after that fall.
// The core writes no value that is not the pending access's, every access is answered within
// 2000 reg_clk periods, and an access requested at least 200 ns after the last clk release,
// with no rst_n fall until its reg_ack, is answered at the fourth or fifth rising reg_clk
// edge after reg_req rises (Seremban-BDS interface, section Register port), or at the sixth
// where a synchronizer may be late.
// Every synchronizer is modelled by tests/handshake/bds_sync_random.sv, which makes a change
// that comes less than 0.3 ns before an edge late by one edge at random, so that
// synchronizers whose inputs change together may disagree for an edge.
// reg_clk resets fall only between accesses, one before about one access in twenty, which is
// requested in the first cycle after the release; they are not drawn during an access.
//
// Plusargs: +seed=N (default 1), +accesses=N (default 3000), +late_pct=N (default 50).
`timescale 1ns/1ps

module handshake_tb;

  localparam realtime CLK_PERIOD = 1.0172;
  localparam realtime REG_PERIOD = 8.138;
  localparam realtime REG_DRIVE = 2.0;
  localparam logic [9:0] ADDR_DRAIN = 10'h001;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         dm_ready;
  logic [511:0] rb_data;
  logic [15:0]  rb_tag;
  logic [1:0]   rb_valid;
  logic [16:0]  scan_out;

  seremban_bds dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dm_valid   (1'b0),
    .dm_ready   (dm_ready),
    .dm_data    ('0),
    .rb_data    (rb_data),
    .rb_tag     (rb_tag),
    .rb_valid   (rb_valid),
    .rb_ready   (2'b11),
    .res0_valid (1'b0),
    .res0_data  ('0),
    .res1_valid (1'b0),
    .res1_data  ('0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  logic [31:0] rng_reset = 32'h1234_5678;
  logic [31:0] rng_host = 32'h8765_4321;
  int          errors = 0;
  int          checked = 0;
  int          timed = 0;
  int          crossed = 0;
  int          early = 0;
  int          resets = 0;
  int          reg_resets = 0;
  bit          finished = 1'b0;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int reset_pick(int low, int high);
    return low + int'(xorshift(rng_reset) % 32'(high - low + 1));
  endfunction

  // the synchronizers' draws (tests/handshake/bds_sync_random.sv): a change less than
  // late_window ns before an edge is late by one edge in late_pct cases of 100
  logic [31:0] rng_sync = 32'h2468_ace1;
  int          late_pct = 50;
  realtime     late_window = 0.3;
  function automatic bit late_draw();
    return xorshift(rng_sync) % 100 < 32'(late_pct);
  endfunction

  function automatic int host_pick(int low, int high);
    return low + int'(xorshift(rng_host) % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks, reg_clk at a random phase to clk
  realtime reg_offset;
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #0.001;
    #(reg_offset);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // rst_n falls and releases, and the reg_clk edges since the last fall
  realtime last_fall = -1.0;
  realtime last_release = 0.0;
  int      edges_since_fall = 0;
  always @(posedge reg_clk)
    edges_since_fall++;

  // the core's writes of DRAIN, sampled at the edge at which the register takes them; at an
  // edge with the core's reset low the reset wins and nothing is written
  logic [15:0] written [$];
  realtime     written_at [$];
  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b1 && dut.u_regs.access && dut.u_regs.port_write &&
        dut.u_regs.port_addr == ADDR_DRAIN) begin
      written.push_back(dut.u_regs.port_wdata[15:0]);
      written_at.push_back($realtime);
    end
  end

  task automatic reset_thread();
    realtime width;
    int choice;
    while (!finished) begin
      choice = reset_pick(0, 99);
      // mostly close pairs, sometimes a long quiet time
      if (choice < 70)
        #(reset_pick(0, 40000) / 1000.0);
      else if (choice < 95)
        #(reset_pick(40000, 200000) / 1000.0);
      else
        #(reset_pick(200000, 1000000) / 1000.0);
      if (finished)
        break;
      // one reset in two is short enough to end before the port side has answered it
      width = reset_pick(1018, reset_pick(0, 1) == 1 ? 12000 : 40000) / 1000.0;
      rst_n = 1'b0;
      last_fall = $realtime;
      edges_since_fall = 0;
      resets++;
      #(width);
      rst_n = 1'b1;
      last_release = $realtime;
    end
  endtask

  task automatic host_thread(int accesses);
    logic [15:0] value = 16'h0;
    realtime requested;
    int edges;
    int n_before;
    int n_after;
    int other;
    bit quiet;
    bit after_reg_reset;
    int drop_edges = 1;
    int idle_edges;
    int latest;
    for (int n = 0; n < accesses; n++) begin
      idle_edges = host_pick(0, 3);
      repeat (idle_edges) @(posedge reg_clk);
      after_reg_reset = 1'b0;
      if (host_pick(0, 99) < 5) begin
        // a reg_clk reset between accesses, 1 to 3 reg_clk periods long, and the next access
        // requested in the first cycle after the port side's release
        #(REG_DRIVE);
        reg_rst_n = 1'b0;
        reg_resets++;
        #(host_pick(8138, 24414) / 1000.0);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        after_reg_reset = 1'b1;
      end
      #(REG_DRIVE);
      value = value + 16'd1;
      reg_write = 1'b1;
      reg_addr = ADDR_DRAIN;
      reg_wdata = {16'h0, value};
      if (written.size() != 0)
        fail($sformatf("the core wrote %0d values while no access was pending", written.size()));
      written.delete();
      written_at.delete();
      reg_req = 1'b1;
      requested = $realtime;
      quiet = $realtime - last_release >= 200.0 && rst_n === 1'b1;
      edges = 0;
      forever begin
        @(posedge reg_clk);
        #0.1;
        edges++;
        if (reg_ack === 1'b1)
          break;
        if (edges > 2000) begin
          fail($sformatf("access %0d: no reg_ack after 2000 reg_clk periods", value));
          finished = 1'b1;
          return;
        end
      end
      // every write of the core since reg_req rose is one of this access
      n_before = 0;
      n_after = 0;
      other = 0;
      foreach (written[i]) begin
        if (written[i] != value)
          other++;
        else if (last_fall > requested && written_at[i] <= last_fall)
          n_before++;
        else
          n_after++;
      end
      if (other != 0)
        fail($sformatf("access %0d: the core wrote %0d other values", value, other));
      written.delete();
      written_at.delete();
      if (last_fall <= requested) begin
        checked++;
        if (n_after != 1)
          fail($sformatf("access %0d with no clk reset: written %0d times", value, n_after));
        if (quiet && last_fall < requested) begin
          // the fifth edge where reg_req fell before the first edge after reg_ack rose and
          // rose again at once, one more where a synchronizer may be late
          timed++;
          latest = (drop_edges == 0 && idle_edges == 0 && !after_reg_reset) ? 5 : 4;
          if (late_pct != 0)
            latest++;
          if (edges < 4 || edges > latest)
            fail($sformatf("access %0d: reg_ack at edge %0d after reg_req%s", value, edges,
                           after_reg_reset ? ", the first after a reg_clk reset" : ""));
        end
      end else if (edges_since_fall <= 3) begin
        early++;
        if (n_after != 0 || n_before == 0)
          fail($sformatf("access %0d answered %0d edges after a clk reset: written %0d times before it and %0d after",
                         value, edges_since_fall, n_before, n_after));
      end else begin
        crossed++;
        if (n_after != 1)
          fail($sformatf("access %0d across a clk reset: written %0d times after its last fall",
                         value, n_after));
      end
      drop_edges = host_pick(0, 2);
      repeat (drop_edges) @(posedge reg_clk);
      #(REG_DRIVE - 0.1);
      reg_req = 1'b0;
      reg_wdata = xorshift(rng_host);
      reg_addr = 10'(xorshift(rng_host));
      edges = 0;
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        edges++;
        if (edges > 2000) begin
          fail($sformatf("access %0d: reg_ack stuck high", value));
          finished = 1'b1;
          return;
        end
      end
      #(REG_DRIVE);
      // a write after the acknowledge would be a second performance of this access
      if (written.size() != 0)
        fail($sformatf("access %0d: the core wrote %0d values after reg_ack", value, written.size()));
      written.delete();
      written_at.delete();
    end
  endtask

  initial begin
    static int seed = 1;
    static int accesses = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("late_pct=%d", late_pct));
    void'($value$plusargs("late_window=%f", late_window));
    rng_reset = rng_reset ^ 32'(seed * 32'h9e37_79b9);
    rng_host = rng_host ^ 32'(seed * 32'h85eb_ca6b);
    rng_sync = rng_sync ^ 32'(seed * 32'hc2b2_ae35);
    void'(xorshift(rng_reset));
    void'(xorshift(rng_host));
    reg_offset = host_pick(0, 8137) / 1000.0;
    // both resets fall together at 0.05 ns, so that the reset synchronizers' cell models see
    // the fall, and each stays low for about one period of its own clock, the shortest that
    // the interface allows, so that rst_n rises before the port side is reset
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1.1;
    rst_n = 1'b1;
    last_release = $realtime;
    #(REG_PERIOD + reg_offset - 1.1);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if ($isunknown({dut.u_regs.hold_q, dut.u_reg_port.answer_q}))
      fail($sformatf("the hold flag or the answer is unknown after the power-up resets: %b %b", dut.u_regs.hold_q, dut.u_reg_port.answer_q));
    fork
      reset_thread();
    join_none
    host_thread(accesses);
    finished = 1'b1;
    $display("seed %0d, late %0d%% within %0.1f ns: %0d accesses, %0d clk resets, %0d reg_clk resets; %0d with no reset (%0d timed), %0d answered within 3 edges of a reset, %0d across one",
             seed, late_pct, late_window, accesses, resets, reg_resets, checked, timed, early, crossed);
    if (errors == 0)
      $display("HANDSHAKE PASS");
    else
      $display("HANDSHAKE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    fail("watchdog");
    $display("HANDSHAKE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
