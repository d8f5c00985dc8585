// ---------------------------------------------------------------
// pbc_lookup_lemma.sv: tag compare use of the tag macro outputs
// ---------------------------------------------------------------
module pbc_lookup_lemma
  import pbc_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        read_issue,
  input  logic [5:0]                  read_set,
  input  logic [TAG_WIDTH-1:0]        read_tag,
  input  logic [7:0]                  read_id,
  input  logic [3:0][ENTRY_WIDTH-1:0] tag_entry,
  input  logic [3:0][ENTRY_WIDTH-1:0] other_entry,
  input  logic                        write_valid,
  input  logic [5:0]                  write_set,
  input  logic [1:0]                  write_way,
  input  logic                        invalidate_valid,
  input  logic [5:0]                  invalidate_set,
  input  logic [1:0]                  invalidate_way,
  input  logic                        hold_pop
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
  // Tag macro outputs of the second copy
  // ===============================================================
  // The macros deliver in the cycle after a tag read. In that cycle the
  // second copy sees the same valid entries and any bits at all in the
  // invalid ones, and in every other cycle any entries at all.
  logic                        delivered;
  logic [3:0][ENTRY_WIDTH-1:0] second_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= read_issue;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (!delivered) begin
        second_entry[way] = other_entry[way];
      end else if (tag_entry[way][ENTRY_VALID]) begin
        second_entry[way] = tag_entry[way];
      end else begin
        second_entry[way] = {1'b0, other_entry[way][ENTRY_WIDTH-2:0]};
      end
    end
  end

  // ===============================================================
  // Two copies
  // ===============================================================
  logic       read_room  [2];
  logic       hold_valid [2];
  logic [5:0] hold_set   [2];
  logic [1:0] hold_way   [2];
  logic       hold_hit   [2];
  logic [7:0] hold_id    [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    pbc_bank_lookup u_lookup (
      .clk              (clk),
      .rst_n            (rst_n),
      .read_issue       (read_issue),
      .read_set         (read_set),
      .read_tag         (read_tag),
      .read_id          (read_id),
      .read_room        (read_room[copy]),
      .tag_entry        ((copy == 0) ? tag_entry : second_entry),
      .write_valid      (write_valid),
      .write_set        (write_set),
      .write_way        (write_way),
      .invalidate_valid (invalidate_valid),
      .invalidate_set   (invalidate_set),
      .invalidate_way   (invalidate_way),
      .hold_pop         (hold_pop),
      .hold_valid       (hold_valid[copy]),
      .hold_set         (hold_set[copy]),
      .hold_way         (hold_way[copy]),
      .hold_hit         (hold_hit[copy]),
      .hold_id          (hold_id[copy])
    );
  end

  always_comb begin
    assert (read_room[0] == read_room[1]);
    assert (hold_valid[0] == hold_valid[1]);
    assert (hold_set[0] == hold_set[1]);
    assert (hold_way[0] == hold_way[1]);
    assert (hold_hit[0] == hold_hit[1]);
    assert (hold_id[0] == hold_id[1]);
  end

endmodule
