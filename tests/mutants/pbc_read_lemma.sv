// ---------------------------------------------------------------
// pbc_read_lemma.sv: correction stage against its mutant
// ---------------------------------------------------------------
module pbc_read_lemma
  import pbc_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic         issue_hit,
  input  logic [7:0]   issue_id,
  input  logic [511:0] macro_data,
  input  logic [63:0]  macro_check,
  input  logic         result_taken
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
  // Macro outputs of a hit
  // ===============================================================
  // A hit reads a line that a stash write put in the macros, and every
  // stash write stores check bits that fit words 1 to 7 of its data. Only
  // the delivery of a hit, in the cycle after its issue, is constrained.
  logic delivered;
  logic delivered_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= issue_valid;
    end
    if (issue_valid) begin
      delivered_hit <= issue_hit;
    end
  end

  always_comb begin
    if (delivered && delivered_hit) begin
      for (int word = 1; word < 8; word++) begin
        assume (macro_check[8*word +: 8] == secded_check(macro_data[64*word +: 64]));
      end
    end
  end

  // ===============================================================
  // Original and mutant
  // ===============================================================
  logic         result_valid  [2];
  logic [511:0] result_data   [2];
  logic [7:0]   result_id     [2];
  logic [1:0]   result_status [2];

  pbc_bank_read u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .issue_valid (issue_valid), .issue_hit (issue_hit), .issue_id (issue_id),
    .macro_data (macro_data), .macro_check (macro_check), .result_taken (result_taken),
    .result_valid (result_valid[0]), .result_data (result_data[0]), .result_id (result_id[0]),
    .result_status (result_status[0])
  );

  pbc_bank_read_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .issue_valid (issue_valid), .issue_hit (issue_hit), .issue_id (issue_id),
    .macro_data (macro_data), .macro_check (macro_check), .result_taken (result_taken),
    .result_valid (result_valid[1]), .result_data (result_data[1]), .result_id (result_id[1]),
    .result_status (result_status[1])
  );

  always_comb begin
    assert (result_valid[0] == result_valid[1]);
    assert (result_data[0] == result_data[1]);
    assert (result_id[0] == result_id[1]);
    assert (result_status[0] == result_status[1]);
  end

endmodule
