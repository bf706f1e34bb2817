config bench_wide;
  design seremban_bds_tb;
  instance seremban_bds_tb use #(.CANDIDATES(64));
  instance seremban_bds_tb.dut use #(.CANDIDATES(64));
endconfig
