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

  localparam logic [16:0] FAULT_KEY = 17'h06ECC;

  logic [27:0] memory [64];
  bit          faults_on;

  initial begin
    faults_on = $test$plusargs("mem_faults");
  end

  // With +mem_faults, a word with bit 27 low is stored with it high, and a
  // word with bit 27 high and the key in bits 25:9 is stored with bit
  // (bits 8:0 modulo 28) inverted.
  function automatic logic [27:0] stored_word(logic [27:0] word);
    logic [27:0] flips;
    flips = '0;
    if (faults_on && !word[27]) begin
      flips[27] = 1'b1;
    end else if (faults_on && word[25:9] == FAULT_KEY) begin
      flips[int'(word[8:0]) % 28] = 1'b1;
    end
    return word ^ flips;
  endfunction

  // Read returns the old word on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stored_word(wd_in);
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
