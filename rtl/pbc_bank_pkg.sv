// ---------------------------------------------------------------
// pbc_bank_pkg.sv: bank status codes and SEC-DED code
// ---------------------------------------------------------------
package pbc_bank_pkg;

  // ---------------------------------------------------------------
  // Response status
  // ---------------------------------------------------------------
  localparam logic [1:0] STATUS_HIT         = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED   = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTED = 2'd2;
  localparam logic [1:0] STATUS_MISS        = 2'd3;

  // ---------------------------------------------------------------
  // Tag entry {valid, parity, tag}
  // ---------------------------------------------------------------
  localparam int TAG_WIDTH   = 26;
  localparam int ENTRY_WIDTH = 28;
  localparam int ENTRY_VALID = 27;

  // ---------------------------------------------------------------
  // Hsiao (72,64) code
  // ---------------------------------------------------------------
  // Row i marks the data bits that check bit i covers. Data bits 0 to 55
  // take the 56 weight-3 columns in ascending order, bits 56 to 63 the eight
  // rotations of 8'h1F, so every row covers 26 bits.
  localparam logic [7:0][63:0] SECDED_ROW = {
    64'hF8FFFFF800000000,
    64'h7CFC0007FFF00000,
    64'h3E83E007C00FFC00,
    64'h1F421E043C0F03F0,
    64'h8F2111C22388E38E,
    64'hC710893112649A6D,
    64'hE30844A88952555B,
    64'hF104225844B12CB7
  };

  function automatic logic [7:0] secded_check(input logic [63:0] word);
    logic [7:0] check;
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(word & SECDED_ROW[row]);
    end
    return check;
  endfunction

  function automatic logic [7:0] secded_column(input logic [5:0] bit_index);
    logic [7:0] column;
    for (int row = 0; row < 8; row++) begin
      column[row] = SECDED_ROW[row][bit_index];
    end
    return column;
  endfunction

endpackage
