module cce_store_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         abort,
  input  logic         cand_valid,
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
  input  logic [1:0]   rb_ready,
  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [115:0] wr_data
);

  logic [5:0]   rd_en;
  logic [47:0]  rd_addr;
  logic [5:0]   grant_gold, grant_mutant;
  logic [767:0] data_gold, data_mutant;

  cce_store_gold gold (
    .clk, .wr_valid, .wr_bank, .wr_addr, .wr_data, .rd_en, .rd_addr,
    .rd_grant(grant_gold), .rd_data(data_gold)
  );

  cce_store_mutant mutant (
    .clk, .wr_valid, .wr_bank, .wr_addr, .wr_data, .rd_en, .rd_addr,
    .rd_grant(grant_mutant), .rd_data(data_mutant)
  );

  // the assembler reads the unmutated store, its outputs left open
  bds_assembler u_assembler (
    .clk, .rst_n, .scan_en, .cand_valid, .cand_ready(), .cand_index, .cand_buffer, .cand_decoder,
    .cand_level, .cand_first_cce, .cand_e, .cand_log2n, .cand_mode, .cand_cinit, .cand_header,
    .cand_duration, .cand_interleaved, .cand_bundle, .cand_ilv_size, .cand_shift, .cand_n_cce,
    .hdr_accepted(), .last_accepted(), .done_index(), .done_buffer(), .done_decoder(), .sending(),
    .abort, .reads_done(), .reads_count(), .reads_loaded(), .reads_level(), .rd_en, .rd_addr,
    .rd_grant(grant_gold), .rd_data(data_gold), .rb_data(), .rb_tag(), .rb_valid(), .rb_ready
  );

  // pins of the six macros in each copy
  logic [5:0]        enable_gold, enable_mutant;
  logic [5:0]        write_gold, write_mutant;
  logic [5:0][7:0]   address_gold, address_mutant;
  logic [5:0][127:0] write_data_gold, write_data_mutant;
  logic [5:0][127:0] word_gold, word_mutant;

  assign enable_gold = {gold.u_bank5.u_ram.ce_in, gold.u_bank4.u_ram.ce_in, gold.u_bank3.u_ram.ce_in,
                        gold.u_bank2.u_ram.ce_in, gold.u_bank1.u_ram.ce_in, gold.u_bank0.u_ram.ce_in};
  assign enable_mutant = {mutant.u_bank5.u_ram.ce_in, mutant.u_bank4.u_ram.ce_in, mutant.u_bank3.u_ram.ce_in,
                          mutant.u_bank2.u_ram.ce_in, mutant.u_bank1.u_ram.ce_in, mutant.u_bank0.u_ram.ce_in};
  assign write_gold = {gold.u_bank5.u_ram.we_in, gold.u_bank4.u_ram.we_in, gold.u_bank3.u_ram.we_in,
                       gold.u_bank2.u_ram.we_in, gold.u_bank1.u_ram.we_in, gold.u_bank0.u_ram.we_in};
  assign write_mutant = {mutant.u_bank5.u_ram.we_in, mutant.u_bank4.u_ram.we_in, mutant.u_bank3.u_ram.we_in,
                         mutant.u_bank2.u_ram.we_in, mutant.u_bank1.u_ram.we_in, mutant.u_bank0.u_ram.we_in};
  assign address_gold = {gold.u_bank5.u_ram.addr_in, gold.u_bank4.u_ram.addr_in, gold.u_bank3.u_ram.addr_in,
                         gold.u_bank2.u_ram.addr_in, gold.u_bank1.u_ram.addr_in, gold.u_bank0.u_ram.addr_in};
  assign address_mutant = {mutant.u_bank5.u_ram.addr_in, mutant.u_bank4.u_ram.addr_in, mutant.u_bank3.u_ram.addr_in,
                           mutant.u_bank2.u_ram.addr_in, mutant.u_bank1.u_ram.addr_in, mutant.u_bank0.u_ram.addr_in};
  assign write_data_gold = {gold.u_bank5.u_ram.wd_in, gold.u_bank4.u_ram.wd_in, gold.u_bank3.u_ram.wd_in,
                            gold.u_bank2.u_ram.wd_in, gold.u_bank1.u_ram.wd_in, gold.u_bank0.u_ram.wd_in};
  assign write_data_mutant = {mutant.u_bank5.u_ram.wd_in, mutant.u_bank4.u_ram.wd_in, mutant.u_bank3.u_ram.wd_in,
                              mutant.u_bank2.u_ram.wd_in, mutant.u_bank1.u_ram.wd_in, mutant.u_bank0.u_ram.wd_in};
  assign word_gold = {gold.u_bank5.u_ram.word, gold.u_bank4.u_ram.word, gold.u_bank3.u_ram.word,
                      gold.u_bank2.u_ram.word, gold.u_bank1.u_ram.word, gold.u_bank0.u_ram.word};
  assign word_mutant = {mutant.u_bank5.u_ram.word, mutant.u_bank4.u_ram.word, mutant.u_bank3.u_ram.word,
                        mutant.u_bank2.u_ram.word, mutant.u_bank1.u_ram.word, mutant.u_bank0.u_ram.word};

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both copies hold the same words, because they power up alike and write alike,
  // so two reads of one address in one cycle return the same word.
  always_comb begin
    if (!started) begin
      assume (data_gold == data_mutant);
    end
    for (int n = 0; n < 6; n++) begin
      if (enable_gold[n] && enable_mutant[n] && address_gold[n] == address_mutant[n]) begin
        assume (word_gold[n] == word_mutant[n]);
      end
    end
  end

  // ring capture data, the words of the banks read and granted a cycle earlier
  logic [15:0][107:0] expected;
  logic [15:0][107:0] captured;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      expected[q] = '0;
      for (int b = 0; b < 6; b++) begin
        if (u_assembler.capture_q[b] && u_assembler.capture_entry_q[b] == 4'(q)) begin
          expected[q] = expected[q] | data_gold[128*b +: 108];
        end
      end
    end
  end

  for (genvar q = 0; q < 16; q++) begin : gen_captured
    assign captured[q] = u_assembler.gen_ring[q].capture_data;
  end

  always_comb begin
    assert (grant_gold == grant_mutant);
    for (int n = 0; n < 6; n++) begin
      assert ((enable_gold[n] && write_gold[n]) == (enable_mutant[n] && write_mutant[n]));
      if (enable_gold[n] && write_gold[n]) begin
        assert (address_gold[n] == address_mutant[n]);
        assert (write_data_gold[n] == write_data_mutant[n]);
      end
      if (u_assembler.capture_q[n]) begin
        assert (data_gold[128*n +: 128] == data_mutant[128*n +: 128]);
      end
    end
    for (int q = 0; q < 16; q++) begin
      assert (captured[q] == expected[q]);
    end
  end

endmodule
