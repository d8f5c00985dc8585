// ---------------------------------------------------------------
// fakeram7_64x28.sv: behavioural 64 x 28 SRAM for simulation
// ---------------------------------------------------------------
module fakeram7_64x28 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [27:0]    wd_in,
  output logic [27:0]    rd_out
);

  logic [27:0] memory [64];

  // Read returns the old word on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
