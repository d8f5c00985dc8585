// ---------------------------------------------------------------
// fakeram_256x128.sv: behavioural 256 x 128 SRAM for simulation
// ---------------------------------------------------------------
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  localparam logic [23:0] FAULT_KEY = 24'hC0DEEC;

  logic [127:0] memory [256];
  bit           faults_on;

  initial begin
    faults_on = $test$plusargs("mem_faults");
  end

  // With +mem_faults, a 64-bit word whose bits 23:0 hold the key is stored
  // with one or two of its bits inverted, as a soft error would leave it:
  // bits 25:24 give the count, 31:26 the first bit and 37:32 the second.
  function automatic logic [63:0] stored_word(logic [63:0] word);
    logic [63:0] flips;
    flips = '0;
    if (faults_on && word[23:0] == FAULT_KEY) begin
      if (word[25:24] >= 2'd1) flips[word[31:26]] = 1'b1;
      if (word[25:24] >= 2'd2) flips[word[37:32]] = !flips[word[37:32]];
    end
    return word ^ flips;
  endfunction

  // Read returns the old word on a write, and unknown bits while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int address = 0; address < 256; address++) begin
          memory[address] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= {stored_word(wd_in[127:64]), stored_word(wd_in[63:0])};
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
