// ---------------------------------------------------------------
// pbc_tag_macro_lemma.sv: tag macros written with related entries
// ---------------------------------------------------------------
module pbc_tag_macro_lemma
  import pbc_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [5:0]             addr,
  input  logic [ENTRY_WIDTH-1:0] wdata,
  input  logic [ENTRY_WIDTH-2:0] other_bits
);

  // The second macro is written with the same valid entries and with any
  // bits at all in the invalid ones.
  logic [ENTRY_WIDTH-1:0] second_wdata;
  logic [ENTRY_WIDTH-1:0] rdata [2];

  assign second_wdata = wdata[ENTRY_VALID] ? wdata : {1'b0, other_bits};

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    pbc_sram_64x28 u_tag (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   ((copy == 0) ? wdata : second_wdata),
      .rdata   (rdata[copy])
    );
  end

  always_comb begin
    assert (rdata[0][ENTRY_VALID] == rdata[1][ENTRY_VALID]);
    if (rdata[0][ENTRY_VALID]) begin
      assert (rdata[0] == rdata[1]);
    end
  end

endmodule
