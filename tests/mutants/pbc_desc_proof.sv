// ---------------------------------------------------------------
// pbc_desc_proof.sv: descriptor queue against its mutant, fed by ingress
// ---------------------------------------------------------------
module pbc_desc_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic [1:0]   cfg_hdr_lines,
  input  logic [14:0]  cfg_base,
  input  logic         no_packet,
  input  logic         ing_tvalid,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [15:0]  ing_tuser,
  input  logic [1:0]   id_count,
  input  logic [8:0]   id_head,
  input  logic         line1_header,
  input  logic         tail_free,
  input  logic         parse_valid,
  input  logic [14:0]  parse_summary,
  input  logic         tail_valid,
  input  logic         tail_ready,
  input  logic         desc_ready
);

  // ===============================================================
  // Start
  // ===============================================================
  // Every register starts at 0, and rst_n is low in the first cycle, so
  // both copies are judged from their first reset on, as the ports are.
  logic after_first;

  always_ff @(posedge clk) begin
    after_first <= 1'b1;
  end

  always_comb begin
    if (!after_first) begin
      assume (!rst_n);
    end
  end

  // ===============================================================
  // Ingress, as the top connects it
  // ===============================================================
  // Every other input of both units is left free, which allows more than
  // the top can do.
  logic         start_held;
  logic         start_valid;
  logic [15:0]  start_flow;
  logic         stash_load;
  logic         end_held;
  logic         end_valid;
  logic [13:0]  end_length;
  logic         end_truncated;
  logic         end_stash0;
  logic         end_stash1;
  logic [2:0]   slot_count [2];

  pbc_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .cfg_hdr_lines    (cfg_hdr_lines),
    .cfg_base         (cfg_base),
    .no_packet        (no_packet),
    .ing_tvalid       (ing_tvalid),
    .ing_tready       (),
    .ing_tdata        (ing_tdata),
    .ing_tkeep        (ing_tkeep),
    .ing_tlast        (ing_tlast),
    .ing_tuser        (ing_tuser),
    .id_count         (id_count),
    .id_head          (id_head),
    .slot_count       (slot_count[0]),
    .start_held       (start_held),
    .start_valid      (start_valid),
    .start_flow       (start_flow),
    .stage_a_load     (),
    .ingress_line     (),
    .stage_b_load     (),
    .line0_leave      (),
    .line1_header     (line1_header),
    .staged_line      (),
    .stash_load       (stash_load),
    .stash_bank       (),
    .stash_set        (),
    .stash_way        (),
    .stash_tag        (),
    .tail_free        (tail_free),
    .tail_load        (),
    .tail_line_addr   (),
    .end_held         (end_held),
    .end_valid        (end_valid),
    .end_id           (),
    .end_base         (),
    .end_length       (end_length),
    .end_truncated    (end_truncated),
    .end_stash0       (end_stash0),
    .end_stash1       (end_stash1),
    .packet_truncated ()
  );

  // ===============================================================
  // Original and mutant
  // ===============================================================
  logic [5:0]      busy_valid       [2];
  logic [5:0][8:0] busy_id          [2];
  logic            desc_valid       [2];
  logic [63:0]     desc_data        [2];
  logic            descriptor_taken [2];

  pbc_desc u_original (
    .clk (clk), .rst_n (rst_n),
    .start_held (start_held), .start_valid (start_valid), .start_id (id_head), .start_flow (start_flow),
    .slot_count (slot_count[0]), .busy_valid (busy_valid[0]), .busy_id (busy_id[0]),
    .parse_valid (parse_valid), .parse_summary (parse_summary), .stash_load (stash_load),
    .end_held (end_held), .end_valid (end_valid), .end_length (end_length), .end_truncated (end_truncated),
    .end_stash0 (end_stash0), .end_stash1 (end_stash1), .tail_valid (tail_valid), .tail_ready (tail_ready),
    .desc_valid (desc_valid[0]), .desc_ready (desc_ready), .desc_data (desc_data[0]),
    .descriptor_taken (descriptor_taken[0])
  );

  pbc_desc_mutant u_mutant (
    .clk (clk), .rst_n (rst_n),
    .start_held (start_held), .start_valid (start_valid), .start_id (id_head), .start_flow (start_flow),
    .slot_count (slot_count[1]), .busy_valid (busy_valid[1]), .busy_id (busy_id[1]),
    .parse_valid (parse_valid), .parse_summary (parse_summary), .stash_load (stash_load),
    .end_held (end_held), .end_valid (end_valid), .end_length (end_length), .end_truncated (end_truncated),
    .end_stash0 (end_stash0), .end_stash1 (end_stash1), .tail_valid (tail_valid), .tail_ready (tail_ready),
    .desc_valid (desc_valid[1]), .desc_ready (desc_ready), .desc_data (desc_data[1]),
    .descriptor_taken (descriptor_taken[1])
  );

  always_comb begin
    assert (slot_count[0] == slot_count[1]);
    assert (busy_valid[0] == busy_valid[1]);
    assert (busy_id[0] == busy_id[1]);
    assert (desc_valid[0] == desc_valid[1]);
    assert (desc_data[0] == desc_data[1]);
    assert (descriptor_taken[0] == descriptor_taken[1]);
  end

endmodule
