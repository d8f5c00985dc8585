// ---------------------------------------------------------------
// pbc_write_lemma.sv: stash write module against its mutant
// ---------------------------------------------------------------
module pbc_write_lemma
  import pbc_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stash_valid,
  input  logic [5:0]   stash_set,
  input  logic [1:0]   stash_way,
  input  logic [25:0]  stash_tag,
  input  logic [511:0] stash_data,
  input  logic [1:0]   stash_inject,
  input  logic         inv_valid,
  input  logic [5:0]   inv_set,
  input  logic [1:0]   inv_way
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
  // Original and mutant, side by side
  // ===============================================================
  logic                        write_valid      [2];
  logic [5:0]                  write_set        [2];
  logic [1:0]                  write_way        [2];
  logic [511:0]                write_data       [2];
  logic [63:0]                 write_check      [2];
  logic                        invalidate_valid [2];
  logic [5:0]                  invalidate_set   [2];
  logic [1:0]                  invalidate_way   [2];
  logic [3:0]                  tag_write        [2];
  logic [3:0][5:0]             tag_write_set    [2];
  logic [3:0][ENTRY_WIDTH-1:0] tag_write_entry  [2];
  logic                        init_done        [2];

  // functional mode, as in every sign-off check of the netlists
  pbc_bank_write u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .stash_valid (stash_valid), .stash_set (stash_set), .stash_way (stash_way), .stash_tag (stash_tag),
    .stash_data (stash_data), .stash_inject (stash_inject),
    .inv_valid (inv_valid), .inv_set (inv_set), .inv_way (inv_way),
    .write_valid (write_valid[0]), .write_set (write_set[0]), .write_way (write_way[0]),
    .write_data (write_data[0]), .write_check (write_check[0]),
    .invalidate_valid (invalidate_valid[0]), .invalidate_set (invalidate_set[0]),
    .invalidate_way (invalidate_way[0]),
    .tag_write (tag_write[0]), .tag_write_set (tag_write_set[0]), .tag_write_entry (tag_write_entry[0]),
    .init_done (init_done[0])
  );

  pbc_bank_write_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .stash_valid (stash_valid), .stash_set (stash_set), .stash_way (stash_way), .stash_tag (stash_tag),
    .stash_data (stash_data), .stash_inject (stash_inject),
    .inv_valid (inv_valid), .inv_set (inv_set), .inv_way (inv_way),
    .write_valid (write_valid[1]), .write_set (write_set[1]), .write_way (write_way[1]),
    .write_data (write_data[1]), .write_check (write_check[1]),
    .invalidate_valid (invalidate_valid[1]), .invalidate_set (invalidate_set[1]),
    .invalidate_way (invalidate_way[1]),
    .tag_write (tag_write[1]), .tag_write_set (tag_write_set[1]), .tag_write_entry (tag_write_entry[1]),
    .init_done (init_done[1])
  );

  // ===============================================================
  // Outputs that the mutant leaves alone
  // ===============================================================
  always_comb begin
    assert (write_valid[0] == write_valid[1]);
    assert (write_set[0] == write_set[1]);
    assert (write_way[0] == write_way[1]);
    assert (write_data[0] == write_data[1]);
    assert (write_check[0] == write_check[1]);
    assert (invalidate_valid[0] == invalidate_valid[1]);
    assert (invalidate_set[0] == invalidate_set[1]);
    assert (invalidate_way[0] == invalidate_way[1]);
    assert (tag_write[0] == tag_write[1]);
    assert (init_done[0] == init_done[1]);
  end

  // Every stash write carries check bits that fit its data, but for the
  // two data bits of word 0 that INJECT may flip
  always_comb begin
    if (write_valid[0]) begin
      for (int word = 1; word < 8; word++) begin
        assert (write_check[0][8*word +: 8] == secded_check(write_data[0][64*word +: 64]));
      end
    end
  end

  // ===============================================================
  // Tag macro write ports
  // ===============================================================
`ifdef MUTANT_CLEAR_ORDER
  // The sets differ only while the tags are cleared after reset. Then every
  // way is written with invalid entries, and each design has written every
  // set of every way by the time init_done rises.
  logic [3:0][63:0] cleared [2];

  always_comb begin
    assert (tag_write_entry[0] == tag_write_entry[1]);
    if (init_done[0]) begin
      assert (tag_write_set[0] == tag_write_set[1]);
    end else begin
      assert (tag_write[0] == 4'hF);
      assert (tag_write_entry[0] == '0);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_cleared
    always_ff @(posedge clk) begin
      for (int way = 0; way < 4; way++) begin
        if (!rst_n) begin
          cleared[copy][way] <= '0;
        end else if (!init_done[copy]) begin
          cleared[copy][way][tag_write_set[copy][way]] <= 1'b1;
        end
      end
    end

    always_comb begin
      if (init_done[copy]) begin
        assert (cleared[copy] == '1);
      end
    end
  end
`endif

endmodule
