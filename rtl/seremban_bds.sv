module seremban_bds #(
  parameter int CANDIDATES = 44
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  // demapper
  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [127:0] dm_data,
  // row bus
  output logic [511:0] rb_data,
  output logic [15:0]  rb_tag,
  output logic [1:0]   rb_valid,
  input  logic [1:0]   rb_ready,
  // decoder results
  input  logic         res0_valid,
  input  logic [7:0]   res0_data,
  input  logic         res1_valid,
  input  logic [7:0]   res1_data,
  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic         core_rst_n;
  logic         port_rst_n;

  logic         port_req;
  logic         port_write;
  logic [9:0]   port_addr;
  logic [31:0]  port_wdata;
  logic         port_ack;
  logic [31:0]  port_rdata;
  logic         port_hold;
  logic         port_phase;
  logic         port_answer;

  logic [1:0]   armed;
  logic [15:0]  drain;
  logic [7:0]   n_cce0;
  logic [7:0]   n_cce1;
  logic [7:0]   cfg_n_cce;
  logic [6:0]   cfg_slot;
  logic [1:0]   cfg_duration;
  logic [3:0]   cfg_coreset_id;
  logic         cfg_interleaved;
  logic [1:0]   cfg_bundle;
  logic [1:0]   cfg_ilv_size;
  logic [8:0]   cfg_shift;
  logic [7:0]   cfg_limit_blind;
  logic [7:0]   cfg_limit_cce;
  logic [7:0]   cfg_limit_found;
  logic [7:0]   ss_enabled;
  logic [7:0]   ss_ue;
  logic [23:0]  ss_priority;
  logic [23:0]  ss_n_ci;
  logic [63:0]  ss_payload;
  logic [127:0] ss_rnti;
  logic [127:0] ss_scr_rnti;
  logic [127:0] ss_scr_id;
  logic [159:0] ss_candidates;
  logic [159:0] ss_max_candidates;

  logic [1:0]   filled;
  logic [1:0]   active;
  logic         active_buffer;
  logic         start;
  logic [1:0]   release_set;
  logic         release_active;
  logic         draining;
  logic         tripped;
  logic         dropped_beat;
  logic         dropped_occasion;
  logic         table_overflow;
  logic [1:0]   stale_results;
  logic [1:0]   found_results;
  logic         abort_event;

  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [115:0] wr_data;
  logic [5:0]   rd_en;
  logic [47:0]  rd_addr;
  logic [5:0]   rd_grant;
  logic [767:0] rd_data;

  logic [7:0]   quality_index;
  logic [10:0]  quality_sum;

  logic         enum_valid;
  logic         enum_ready;
  logic [6:0]   enum_first_cce;
  logic [2:0]   enum_level;
  logic [2:0]   enum_space;
  logic [2:0]   enum_class;
  logic [2:0]   enum_priority;
  logic [14:0]  enum_quality;
  logic         enumeration_done;

  logic         table_done;
  logic [6:0]   entry_count;
  logic [5:0]   read_rank;
  logic [6:0]   read_first_cce;
  logic [2:0]   read_level;
  logic [2:0]   read_class;
  logic [7:0]   read_mask;

  logic         cand_valid;
  logic         cand_ready;
  logic [5:0]   cand_index;
  logic         cand_buffer;
  logic         cand_decoder;
  logic [2:0]   cand_level;
  logic [6:0]   cand_first_cce;
  logic [10:0]  cand_e;
  logic [3:0]   cand_log2n;
  logic [1:0]   cand_mode;
  logic [30:0]  cand_cinit;
  logic [255:0] cand_header;
  logic [1:0]   cand_duration;
  logic         cand_interleaved;
  logic [1:0]   cand_bundle;
  logic [1:0]   cand_ilv_size;
  logic [8:0]   cand_shift;
  logic [7:0]   cand_n_cce;
  logic         hdr_accepted;
  logic         last_accepted;
  logic [5:0]   done_index;
  logic         done_buffer;
  logic         done_decoder;
  logic [1:0]   sending;
  logic         abort;
  logic         reads_done;
  logic [7:0]   reads_count;
  logic         reads_loaded;
  logic [2:0]   reads_level;

  // scan chains are connected by the scan stage
  assign scan_out = '0;

  bds_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  bds_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (port_rst_n)
  );

  bds_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_req    (port_req),
    .core_write  (port_write),
    .core_addr   (port_addr),
    .core_wdata  (port_wdata),
    .core_ack    (port_ack),
    .core_rdata  (port_rdata),
    .core_hold   (port_hold),
    .core_phase  (port_phase),
    .core_answer (port_answer)
  );

  bds_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_req          (port_req),
    .port_write        (port_write),
    .port_addr         (port_addr),
    .port_wdata        (port_wdata),
    .port_ack          (port_ack),
    .port_rdata        (port_rdata),
    .port_hold         (port_hold),
    .port_phase        (port_phase),
    .port_answer       (port_answer),
    .port_rst_n        (port_rst_n),
    .filled            (filled),
    .active            (active),
    .active_buffer     (active_buffer),
    .release_set       (release_set),
    .draining          (draining),
    .tripped           (tripped),
    .armed             (armed),
    .drain             (drain),
    .n_cce0            (n_cce0),
    .n_cce1            (n_cce1),
    .dropped_beat      (dropped_beat),
    .dropped_occasion  (dropped_occasion),
    .table_overflow    (table_overflow),
    .stale_results     (stale_results),
    .occasion_done     (release_active),
    .header_sent       (hdr_accepted),
    .found_results     (found_results),
    .abort_event       (abort_event),
    .reads_done        (reads_done),
    .reads_count       (reads_count),
    .reads_loaded      (reads_loaded),
    .reads_level       (reads_level),
    .cfg_n_cce         (cfg_n_cce),
    .cfg_slot          (cfg_slot),
    .cfg_duration      (cfg_duration),
    .cfg_coreset_id    (cfg_coreset_id),
    .cfg_interleaved   (cfg_interleaved),
    .cfg_bundle        (cfg_bundle),
    .cfg_ilv_size      (cfg_ilv_size),
    .cfg_shift         (cfg_shift),
    .cfg_limit_blind   (cfg_limit_blind),
    .cfg_limit_cce     (cfg_limit_cce),
    .cfg_limit_found   (cfg_limit_found),
    .ss_enabled        (ss_enabled),
    .ss_ue             (ss_ue),
    .ss_priority       (ss_priority),
    .ss_n_ci           (ss_n_ci),
    .ss_payload        (ss_payload),
    .ss_rnti           (ss_rnti),
    .ss_scr_rnti       (ss_scr_rnti),
    .ss_scr_id         (ss_scr_id),
    .ss_candidates     (ss_candidates),
    .ss_max_candidates (ss_max_candidates)
  );

  bds_dm_input u_dm_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dm_valid         (dm_valid),
    .dm_ready         (dm_ready),
    .dm_data          (dm_data),
    .n_cce0           (n_cce0),
    .n_cce1           (n_cce1),
    .armed            (armed),
    .draining         (draining),
    .release_active   (release_active),
    .filled           (filled),
    .active           (active),
    .active_buffer    (active_buffer),
    .start            (start),
    .release_set      (release_set),
    .dropped_beat     (dropped_beat),
    .dropped_occasion (dropped_occasion),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data)
  );

  bds_cce_store u_cce_store (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_data  (rd_data)
  );

  bds_quality_table u_quality_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .update_valid   (wr_valid),
    .update_index   (wr_addr),
    .update_quality (wr_data[115:108]),
    .clear          (release_set),
    .read_index     (quality_index),
    .read_quality   (quality_sum)
  );

  bds_enumerator u_enumerator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .active_buffer     (active_buffer),
    .cfg_n_cce         (cfg_n_cce),
    .cfg_slot          (cfg_slot),
    .cfg_coreset_id    (cfg_coreset_id),
    .ss_enabled        (ss_enabled),
    .ss_ue             (ss_ue),
    .ss_priority       (ss_priority),
    .ss_n_ci           (ss_n_ci),
    .ss_payload        (ss_payload),
    .ss_rnti           (ss_rnti),
    .ss_scr_rnti       (ss_scr_rnti),
    .ss_scr_id         (ss_scr_id),
    .ss_candidates     (ss_candidates),
    .ss_max_candidates (ss_max_candidates),
    .quality_index     (quality_index),
    .quality_sum       (quality_sum),
    .cand_valid        (enum_valid),
    .cand_ready        (enum_ready),
    .cand_first_cce    (enum_first_cce),
    .cand_level        (enum_level),
    .cand_space        (enum_space),
    .cand_class        (enum_class),
    .cand_priority     (enum_priority),
    .cand_quality      (enum_quality),
    .done              (enumeration_done)
  );

  bds_selector #(
    .CANDIDATES (CANDIDATES)
  ) u_selector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (start),
    .cand_valid       (enum_valid),
    .cand_ready       (enum_ready),
    .cand_first_cce   (enum_first_cce),
    .cand_level       (enum_level),
    .cand_space       (enum_space),
    .cand_class       (enum_class),
    .cand_priority    (enum_priority),
    .cand_quality     (enum_quality),
    .enumeration_done (enumeration_done),
    .table_done       (table_done),
    .entry_count      (entry_count),
    .overflow         (table_overflow),
    .read_rank        (read_rank),
    .read_first_cce   (read_first_cce),
    .read_level       (read_level),
    .read_class       (read_class),
    .read_mask        (read_mask)
  );

  bds_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .active_buffer    (active_buffer),
    .drain            (drain),
    .draining         (draining),
    .release_active   (release_active),
    .tripped          (tripped),
    .abort_event      (abort_event),
    .stale_results    (stale_results),
    .found_results    (found_results),
    .table_done       (table_done),
    .entry_count      (entry_count),
    .read_rank        (read_rank),
    .read_first_cce   (read_first_cce),
    .read_level       (read_level),
    .read_class       (read_class),
    .read_mask        (read_mask),
    .cfg_n_cce        (cfg_n_cce),
    .cfg_duration     (cfg_duration),
    .cfg_interleaved  (cfg_interleaved),
    .cfg_bundle       (cfg_bundle),
    .cfg_ilv_size     (cfg_ilv_size),
    .cfg_shift        (cfg_shift),
    .cfg_limit_blind  (cfg_limit_blind),
    .cfg_limit_cce    (cfg_limit_cce),
    .cfg_limit_found  (cfg_limit_found),
    .ss_payload       (ss_payload),
    .ss_rnti          (ss_rnti),
    .ss_scr_rnti      (ss_scr_rnti),
    .ss_scr_id        (ss_scr_id),
    .res0_valid       (res0_valid),
    .res0_data        (res0_data),
    .res1_valid       (res1_valid),
    .res1_data        (res1_data),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_index       (cand_index),
    .cand_buffer      (cand_buffer),
    .cand_decoder     (cand_decoder),
    .cand_level       (cand_level),
    .cand_first_cce   (cand_first_cce),
    .cand_e           (cand_e),
    .cand_log2n       (cand_log2n),
    .cand_mode        (cand_mode),
    .cand_cinit       (cand_cinit),
    .cand_header      (cand_header),
    .cand_duration    (cand_duration),
    .cand_interleaved (cand_interleaved),
    .cand_bundle      (cand_bundle),
    .cand_ilv_size    (cand_ilv_size),
    .cand_shift       (cand_shift),
    .cand_n_cce       (cand_n_cce),
    .last_accepted    (last_accepted),
    .done_index       (done_index),
    .done_buffer      (done_buffer),
    .done_decoder     (done_decoder),
    .sending          (sending),
    .abort            (abort)
  );

  bds_assembler u_assembler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_index       (cand_index),
    .cand_buffer      (cand_buffer),
    .cand_decoder     (cand_decoder),
    .cand_level       (cand_level),
    .cand_first_cce   (cand_first_cce),
    .cand_e           (cand_e),
    .cand_log2n       (cand_log2n),
    .cand_mode        (cand_mode),
    .cand_cinit       (cand_cinit),
    .cand_header      (cand_header),
    .cand_duration    (cand_duration),
    .cand_interleaved (cand_interleaved),
    .cand_bundle      (cand_bundle),
    .cand_ilv_size    (cand_ilv_size),
    .cand_shift       (cand_shift),
    .cand_n_cce       (cand_n_cce),
    .hdr_accepted     (hdr_accepted),
    .last_accepted    (last_accepted),
    .done_index       (done_index),
    .done_buffer      (done_buffer),
    .done_decoder     (done_decoder),
    .sending          (sending),
    .abort            (abort),
    .reads_done       (reads_done),
    .reads_count      (reads_count),
    .reads_loaded     (reads_loaded),
    .reads_level      (reads_level),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_grant         (rd_grant),
    .rd_data          (rd_data),
    .rb_data          (rb_data),
    .rb_tag           (rb_tag),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready)
  );

endmodule
