// ---------------------------------------------------------------
// pbc_sram_256x128.sv: 256 x 128 single-port SRAM wrapper
// ---------------------------------------------------------------
module pbc_sram_256x128 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata
);

  logic macro_enable;

  // Held idle while the group shifts, because the enable comes from
  // logic that the shifting registers feed
  assign macro_enable = ce && !scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
