// ---------------------------------------------------------------
// pbc_bank_lookup.sv: tag compare and read hold buffer
// ---------------------------------------------------------------
module pbc_bank_lookup
  import pbc_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Tag read issued this cycle
  input  logic                        read_issue,
  input  logic [5:0]                  read_set,
  input  logic [TAG_WIDTH-1:0]        read_tag,
  input  logic [7:0]                  read_id,
  output logic                        read_room,

  // Tag macro outputs
  input  logic [3:0][ENTRY_WIDTH-1:0] tag_entry,

  // Writes in the encode register
  input  logic                        write_valid,
  input  logic [5:0]                  write_set,
  input  logic [1:0]                  write_way,
  input  logic                        invalidate_valid,
  input  logic [5:0]                  invalidate_set,
  input  logic [1:0]                  invalidate_way,

  // Hold buffer head
  input  logic                        hold_pop,
  output logic                        hold_valid,
  output logic [5:0]                  hold_set,
  output logic [1:0]                  hold_way,
  output logic                        hold_hit,
  output logic [7:0]                  hold_id
);

  // ---------------------------------------------------------------
  // Compare register
  // ---------------------------------------------------------------
  logic                 compare_valid;
  logic [5:0]           compare_set;
  logic [TAG_WIDTH-1:0] compare_tag;
  logic [7:0]           compare_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      compare_set <= read_set;
      compare_tag <= read_tag;
      compare_id  <= read_id;
    end
  end

  // ---------------------------------------------------------------
  // Way compare
  // ---------------------------------------------------------------
  // A write in the encode register lands at the edge that loads the hold
  // buffer, so the way it writes is taken as a miss: the tag just read is stale.
  logic [3:0] compare_conflict;
  logic [3:0] way_match;
  logic       compare_hit;
  logic [1:0] compare_way;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      compare_conflict[way] = (write_valid && write_set == compare_set && write_way == 2'(way))
                           || (invalidate_valid && invalidate_set == compare_set && invalidate_way == 2'(way));
      way_match[way]        = tag_entry[way][ENTRY_VALID]
                           && !(^tag_entry[way])
                           && tag_entry[way][TAG_WIDTH-1:0] == compare_tag
                           && !compare_conflict[way];
    end
  end

  assign compare_hit = |way_match;

  always_comb begin
    compare_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_match[way]) begin
        compare_way = 2'(way);
      end
    end
  end

  // ---------------------------------------------------------------
  // Hold buffer
  // ---------------------------------------------------------------
  logic       hold_head;
  logic       hold_tail;
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  logic [1:0] entry_hit;
  logic [1:0] entry_conflict;
  logic [5:0] entry_set [2];
  logic [1:0] entry_way [2];
  logic [7:0] entry_id  [2];

  assign hold_tail       = hold_head ^ hold_count[0];
  assign hold_count_next = hold_count + 2'(compare_valid) - 2'(hold_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_head  <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold_head  <= hold_head ^ hold_pop;
      hold_count <= hold_count_next;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_conflict[entry] = (write_valid && write_set == entry_set[entry] && write_way == entry_way[entry])
                           || (invalidate_valid && invalidate_set == entry_set[entry] && invalidate_way == entry_way[entry]);
    end
  end

  // A waiting read loses its hit when a write lands on its set and way. The
  // head is not masked in its issue cycle: a stash write there holds it back
  // anyway, and an invalidate lands at the edge that reads the old line.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (compare_valid && hold_tail == 1'(entry)) begin
        entry_hit[entry] <= compare_hit;
        entry_set[entry] <= compare_set;
        entry_way[entry] <= compare_way;
        entry_id[entry]  <= compare_id;
      end else if (entry_conflict[entry]) begin
        entry_hit[entry] <= 1'b0;
      end
    end
  end

  assign hold_valid = hold_count != 2'd0;
  assign hold_set   = entry_set[hold_head];
  assign hold_way   = entry_way[hold_head];
  assign hold_id    = entry_id[hold_head];
  assign hold_hit   = entry_hit[hold_head];

  // A tag read issued now moves into the hold buffer one edge later, with no pop assumed there
  assign read_room = hold_count_next != 2'd2;

endmodule
