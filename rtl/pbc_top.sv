// ---------------------------------------------------------------
// pbc_top.sv: Flense-PBC header-stash packet-buffer cache
// ---------------------------------------------------------------
module pbc_top (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  // Ingress
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [15:0]  ing_tuser,

  // Tail port
  output logic         tail_valid,
  input  logic         tail_ready,
  output logic [31:0]  tail_addr,
  output logic [511:0] tail_data,

  // Descriptor port
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // Read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [39:0]  rd_req_addr,
  input  logic [7:0]   rd_req_id,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_id,
  output logic [1:0]   rd_rsp_status,

  // Release channel
  input  logic         rd_rel_valid,
  output logic         rd_rel_ready,
  input  logic [8:0]   rd_rel_id,

  // Configuration port
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // ===============================================================
  // Clocks and resets
  // ===============================================================

  logic [4:0] group_clk;
  logic       group_scan_en;
  logic       top_clk;
  logic       cfg_clock;
  logic       core_rst_n;
  logic       cfg_domain_rst_n;

  pbc_stagger u_stagger (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .group_scan_en (group_scan_en)
  );

  assign top_clk = group_clk[4];

  // The configuration registers join group 4 in the test modes
  pbc_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (top_clk),
    .select  (test_mode),
    .clk_out (cfg_clock)
  );

  pbc_reset u_reset (
    .clk              (top_clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clock),
    .cfg_rst_n        (cfg_rst_n),
    .core_rst_n       (core_rst_n),
    .cfg_domain_rst_n (cfg_domain_rst_n)
  );

  // ===============================================================
  // Configuration and status
  // ===============================================================

  logic        core_ready;
  logic [1:0]  ctrl_hdr_lines;
  logic [14:0] base;
  logic [1:0]  inject_mode;
  logic [3:0]  bank_init_done;
  logic [2:0]  corrected_count;
  logic [2:0]  uncorrectable_count;
  logic        release_dropped;
  logic        packet_truncated;
  logic        descriptor_taken;

  pbc_cfg u_cfg (
    .clk                 (top_clk),
    .rst_n               (core_rst_n),
    .cfg_clk             (cfg_clock),
    .cfg_rst_n           (cfg_domain_rst_n),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .bank_init_done      (bank_init_done),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .release_dropped     (release_dropped),
    .packet_truncated    (packet_truncated),
    .descriptor_taken    (descriptor_taken),
    .core_ready          (core_ready),
    .ctrl_hdr_lines      (ctrl_hdr_lines),
    .base                (base),
    .inject_mode         (inject_mode)
  );

  // ===============================================================
  // Ingress, splitter and staging
  // ===============================================================

  logic [1:0]   id_count;
  logic [8:0]   id_head;
  logic [2:0]   slot_count;
  logic         start_held;
  logic         start_valid;
  logic [15:0]  start_flow;
  logic         stage_a_load;
  logic [511:0] ingress_line;
  logic         stage_b_load;
  logic         line0_leave;
  logic         line1_header;
  logic         parse_valid;
  logic [14:0]  parse_summary;
  logic [511:0] staged_line;
  logic         stash_load;
  logic [1:0]   stash_bank;
  logic [5:0]   stash_set;
  logic [1:0]   stash_way;
  logic [25:0]  stash_tag;
  logic         tail_free;
  logic         tail_load;
  logic [31:0]  tail_line_addr;
  logic         end_held;
  logic         end_valid;
  logic [8:0]   end_id;
  logic [14:0]  end_base;
  logic [13:0]  end_length;
  logic         end_truncated;
  logic         end_stash0;
  logic         end_stash1;

  logic         no_packet;

  pbc_ingress u_ingress (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .init_done        (core_ready),
    .cfg_hdr_lines    (ctrl_hdr_lines),
    .cfg_base         (base),
    .no_packet        (no_packet),
    .ing_tvalid       (ing_tvalid),
    .ing_tready       (ing_tready),
    .ing_tdata        (ing_tdata),
    .ing_tkeep        (ing_tkeep),
    .ing_tlast        (ing_tlast),
    .ing_tuser        (ing_tuser),
    .id_count         (id_count),
    .id_head          (id_head),
    .slot_count       (slot_count),
    .start_held       (start_held),
    .start_valid      (start_valid),
    .start_flow       (start_flow),
    .stage_a_load     (stage_a_load),
    .ingress_line     (ingress_line),
    .stage_b_load     (stage_b_load),
    .line0_leave      (line0_leave),
    .line1_header     (line1_header),
    .staged_line      (staged_line),
    .stash_load       (stash_load),
    .stash_bank       (stash_bank),
    .stash_set        (stash_set),
    .stash_way        (stash_way),
    .stash_tag        (stash_tag),
    .tail_free        (tail_free),
    .tail_load        (tail_load),
    .tail_line_addr   (tail_line_addr),
    .end_held         (end_held),
    .end_valid        (end_valid),
    .end_id           (end_id),
    .end_base         (end_base),
    .end_length       (end_length),
    .end_truncated    (end_truncated),
    .end_stash0       (end_stash0),
    .end_stash1       (end_stash1),
    .packet_truncated (packet_truncated)
  );

  pbc_splitter u_splitter (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .scan_en       (group_scan_en),
    .stage_a_load  (stage_a_load),
    .ingress_line  (ingress_line),
    .stage_b_load  (stage_b_load),
    .line0_leave   (line0_leave),
    .staged_line   (staged_line),
    .line1_header  (line1_header),
    .parse_valid   (parse_valid),
    .parse_summary (parse_summary)
  );

  // ===============================================================
  // Allocator, write bus, tail and descriptors
  // ===============================================================

  logic                   release_valid;
  logic                   release_ready;
  logic [8:0]             release_id;
  logic [5:0]             busy_valid;
  logic [5:0][8:0]        busy_id;
  logic [3:0]             inv_load;
  logic [3:0][5:0]        inv_load_set;
  logic [3:0][1:0]        inv_load_way;
  logic                   inv_fields_valid;
  logic [3:0]             wr_valid;
  logic [5:0]             wr_set;
  logic [1:0]             wr_way;
  logic [25:0]            wr_tag;
  logic [511:0]           wr_data;
  logic [1:0]             wr_inject;
  logic [3:0]             inv_valid;
  logic [3:0][5:0]        inv_set;
  logic [3:0][1:0]        inv_way;

  pbc_alloc u_alloc (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .scan_en          (group_scan_en),
    .init_done        (core_ready),
    .id_count         (id_count),
    .id_head          (id_head),
    .id_take          (start_valid),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_id       (release_id),
    .busy_valid       (busy_valid),
    .busy_id          (busy_id),
    .end_held         (end_held),
    .end_valid        (end_valid),
    .end_id           (end_id),
    .end_base         (end_base),
    .end_length       (end_length),
    .end_stash0       (end_stash0),
    .end_stash1       (end_stash1),
    .stash_load       (stash_load),
    .stash_bank       (stash_bank),
    .stash_way        (stash_way),
    .inv_load         (inv_load),
    .inv_load_set     (inv_load_set),
    .inv_load_way     (inv_load_way),
    .inv_fields_valid (inv_fields_valid),
    .no_packet        (no_packet),
    .release_dropped  (release_dropped)
  );

  pbc_write_bus u_write_bus (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .scan_en          (group_scan_en),
    .stash_load       (stash_load),
    .stash_bank       (stash_bank),
    .stash_set        (stash_set),
    .stash_way        (stash_way),
    .stash_tag        (stash_tag),
    .stash_data       (staged_line),
    .inject_mode      (inject_mode),
    .inv_load         (inv_load),
    .inv_load_set     (inv_load_set),
    .inv_load_way     (inv_load_way),
    .inv_fields_valid (inv_fields_valid),
    .wr_valid         (wr_valid),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wr_inject        (wr_inject),
    .inv_valid        (inv_valid),
    .inv_set          (inv_set),
    .inv_way          (inv_way)
  );

  pbc_tail u_tail (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .tail_load      (tail_load),
    .tail_load_addr (tail_line_addr),
    .tail_load_data (staged_line),
    .tail_free      (tail_free),
    .tail_valid     (tail_valid),
    .tail_ready     (tail_ready),
    .tail_addr      (tail_addr),
    .tail_data      (tail_data)
  );

  pbc_desc u_desc (
    .clk              (top_clk),
    .rst_n            (core_rst_n),
    .start_held       (start_held),
    .start_valid      (start_valid),
    .start_id         (id_head),
    .start_flow       (start_flow),
    .slot_count       (slot_count),
    .busy_valid       (busy_valid),
    .busy_id          (busy_id),
    .parse_valid      (parse_valid),
    .parse_summary    (parse_summary),
    .stash_load       (stash_load),
    .end_held         (end_held),
    .end_valid        (end_valid),
    .end_length       (end_length),
    .end_truncated    (end_truncated),
    .end_stash0       (end_stash0),
    .end_stash1       (end_stash1),
    .tail_valid       (tail_valid),
    .tail_ready       (tail_ready),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .descriptor_taken (descriptor_taken)
  );

  // ===============================================================
  // Read requests, releases and responses
  // ===============================================================

  logic [3:0]        bank_req_valid;
  logic [3:0]        bank_req_ready;
  logic [5:0]        bank_req_set;
  logic [25:0]       bank_req_tag;
  logic [7:0]        bank_req_id;
  logic [3:0]        bank_rsp_valid;
  logic [3:0]        bank_rsp_ready;
  logic [3:0][511:0] bank_rsp_data;
  logic [3:0][7:0]   bank_rsp_id;
  logic [3:0][1:0]   bank_rsp_status;
  logic [3:0]        bank_err_corrected;
  logic [3:0]        bank_err_uncorrectable;

  pbc_read_dispatch u_read_dispatch (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .core_ready     (core_ready),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_id      (rd_req_id),
    .rd_rel_valid   (rd_rel_valid),
    .rd_rel_ready   (rd_rel_ready),
    .rd_rel_id      (rd_rel_id),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_set   (bank_req_set),
    .bank_req_tag   (bank_req_tag),
    .bank_req_id    (bank_req_id),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_id     (release_id)
  );

  pbc_rsp_merge u_rsp_merge (
    .clk                    (top_clk),
    .rst_n                  (core_rst_n),
    .bank_rsp_valid         (bank_rsp_valid),
    .bank_rsp_ready         (bank_rsp_ready),
    .bank_rsp_data          (bank_rsp_data),
    .bank_rsp_id            (bank_rsp_id),
    .bank_rsp_status        (bank_rsp_status),
    .bank_err_corrected     (bank_err_corrected),
    .bank_err_uncorrectable (bank_err_uncorrectable),
    .rd_rsp_valid           (rd_rsp_valid),
    .rd_rsp_ready           (rd_rsp_ready),
    .rd_rsp_data            (rd_rsp_data),
    .rd_rsp_id              (rd_rsp_id),
    .rd_rsp_status          (rd_rsp_status),
    .corrected_count        (corrected_count),
    .uncorrectable_count    (uncorrectable_count)
  );

  // ===============================================================
  // Banks
  // ===============================================================

  pbc_bank u_bank0 (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n),
    .wr_valid          (wr_valid[0]),
    .wr_set            (wr_set),
    .wr_way            (wr_way),
    .wr_tag            (wr_tag),
    .wr_data           (wr_data),
    .wr_inject         (wr_inject),
    .inv_valid         (inv_valid[0]),
    .inv_set           (inv_set[0]),
    .inv_way           (inv_way[0]),
    .rd_req_valid      (bank_req_valid[0]),
    .rd_req_ready      (bank_req_ready[0]),
    .rd_req_set        (bank_req_set),
    .rd_req_tag        (bank_req_tag),
    .rd_req_id         (bank_req_id),
    .rd_rsp_valid      (bank_rsp_valid[0]),
    .rd_rsp_ready      (bank_rsp_ready[0]),
    .rd_rsp_data       (bank_rsp_data[0]),
    .rd_rsp_id         (bank_rsp_id[0]),
    .rd_rsp_status     (bank_rsp_status[0]),
    .err_corrected     (bank_err_corrected[0]),
    .err_uncorrectable (bank_err_uncorrectable[0]),
    .init_done         (bank_init_done[0]),
    .scan_en           (group_scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  pbc_bank u_bank1 (
    .clk               (group_clk[1]),
    .rst_n             (core_rst_n),
    .wr_valid          (wr_valid[1]),
    .wr_set            (wr_set),
    .wr_way            (wr_way),
    .wr_tag            (wr_tag),
    .wr_data           (wr_data),
    .wr_inject         (wr_inject),
    .inv_valid         (inv_valid[1]),
    .inv_set           (inv_set[1]),
    .inv_way           (inv_way[1]),
    .rd_req_valid      (bank_req_valid[1]),
    .rd_req_ready      (bank_req_ready[1]),
    .rd_req_set        (bank_req_set),
    .rd_req_tag        (bank_req_tag),
    .rd_req_id         (bank_req_id),
    .rd_rsp_valid      (bank_rsp_valid[1]),
    .rd_rsp_ready      (bank_rsp_ready[1]),
    .rd_rsp_data       (bank_rsp_data[1]),
    .rd_rsp_id         (bank_rsp_id[1]),
    .rd_rsp_status     (bank_rsp_status[1]),
    .err_corrected     (bank_err_corrected[1]),
    .err_uncorrectable (bank_err_uncorrectable[1]),
    .init_done         (bank_init_done[1]),
    .scan_en           (group_scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  pbc_bank u_bank2 (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n),
    .wr_valid          (wr_valid[2]),
    .wr_set            (wr_set),
    .wr_way            (wr_way),
    .wr_tag            (wr_tag),
    .wr_data           (wr_data),
    .wr_inject         (wr_inject),
    .inv_valid         (inv_valid[2]),
    .inv_set           (inv_set[2]),
    .inv_way           (inv_way[2]),
    .rd_req_valid      (bank_req_valid[2]),
    .rd_req_ready      (bank_req_ready[2]),
    .rd_req_set        (bank_req_set),
    .rd_req_tag        (bank_req_tag),
    .rd_req_id         (bank_req_id),
    .rd_rsp_valid      (bank_rsp_valid[2]),
    .rd_rsp_ready      (bank_rsp_ready[2]),
    .rd_rsp_data       (bank_rsp_data[2]),
    .rd_rsp_id         (bank_rsp_id[2]),
    .rd_rsp_status     (bank_rsp_status[2]),
    .err_corrected     (bank_err_corrected[2]),
    .err_uncorrectable (bank_err_uncorrectable[2]),
    .init_done         (bank_init_done[2]),
    .scan_en           (group_scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  pbc_bank u_bank3 (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n),
    .wr_valid          (wr_valid[3]),
    .wr_set            (wr_set),
    .wr_way            (wr_way),
    .wr_tag            (wr_tag),
    .wr_data           (wr_data),
    .wr_inject         (wr_inject),
    .inv_valid         (inv_valid[3]),
    .inv_set           (inv_set[3]),
    .inv_way           (inv_way[3]),
    .rd_req_valid      (bank_req_valid[3]),
    .rd_req_ready      (bank_req_ready[3]),
    .rd_req_set        (bank_req_set),
    .rd_req_tag        (bank_req_tag),
    .rd_req_id         (bank_req_id),
    .rd_rsp_valid      (bank_rsp_valid[3]),
    .rd_rsp_ready      (bank_rsp_ready[3]),
    .rd_rsp_data       (bank_rsp_data[3]),
    .rd_rsp_id         (bank_rsp_id[3]),
    .rd_rsp_status     (bank_rsp_status[3]),
    .err_corrected     (bank_err_corrected[3]),
    .err_uncorrectable (bank_err_uncorrectable[3]),
    .init_done         (bank_init_done[3]),
    .scan_en           (group_scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // Top chains, low until stitched
  assign scan_out[39:32] = '0;

endmodule
