// ---------------------------------------------------------------
// pbc_bank_read.sv: data read capture, syndrome and correction
// ---------------------------------------------------------------
module pbc_bank_read
  import pbc_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Data read issued this cycle
  input  logic         issue_valid,
  input  logic         issue_hit,
  input  logic [7:0]   issue_id,

  // Data and check macro outputs
  input  logic [511:0] macro_data,
  input  logic [63:0]  macro_check,

  // Corrected result
  input  logic         result_taken,
  output logic         result_valid,
  output logic [511:0] result_data,
  output logic [7:0]   result_id,
  output logic [1:0]   result_status
);

  // ---------------------------------------------------------------
  // Macro output cycle
  // ---------------------------------------------------------------
  logic       macro_valid;
  logic       macro_hit;
  logic [7:0] macro_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      macro_hit <= issue_hit;
      macro_id  <= issue_id;
    end
  end

  logic [63:0] macro_syndrome;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      macro_syndrome[8*word +: 8] = macro_check[8*word +: 8] ^ secded_check(macro_data[64*word +: 64]);
    end
  end

  // ---------------------------------------------------------------
  // Syndrome register
  // ---------------------------------------------------------------
  // The issue credit guarantees that this register is free or emptying
  // whenever the macros deliver, so it never has to refuse a read.
  logic         syndrome_clk;
  logic         syndrome_valid;
  logic         syndrome_hit;
  logic [7:0]   syndrome_id;
  logic [511:0] syndrome_data;
  logic [63:0]  syndrome;

  pbc_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (macro_valid && macro_hit),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= macro_data;
    syndrome      <= macro_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= macro_valid || (syndrome_valid && !result_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      syndrome_hit <= macro_hit;
      syndrome_id  <= macro_id;
    end
  end

  // ---------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------
  // A word whose syndrome matches no column is passed as stored
  logic [511:0] data_flip;
  logic [7:0]   word_error;
  logic [7:0]   word_corrected;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        data_flip[64*word + bit_index] = syndrome[8*word +: 8] == secded_column(6'(bit_index));
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_error[word]     = syndrome[8*word +: 8] != 8'd0;
      word_corrected[word] = data_flip[64*word +: 64] != 64'd0
                          || (syndrome[8*word +: 8] & (syndrome[8*word +: 8] - 8'd1)) == 8'd0;
    end
  end

  assign result_valid = syndrome_valid;
  assign result_id    = syndrome_id;
  assign result_data  = syndrome_hit ? syndrome_data ^ data_flip : '0;

  always_comb begin
    if (!syndrome_hit) begin
      result_status = STATUS_MISS;
    end else if ((word_error & ~word_corrected) != 8'd0) begin
      result_status = STATUS_UNCORRECTED;
    end else if (word_error != 8'd0) begin
      result_status = STATUS_CORRECTED;
    end else begin
      result_status = STATUS_HIT;
    end
  end

endmodule
