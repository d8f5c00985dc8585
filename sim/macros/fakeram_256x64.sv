// ---------------------------------------------------------------
// fakeram_256x64.sv: behavioural 256 x 64 SRAM for simulation
// ---------------------------------------------------------------
module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  localparam logic [31:0] FAULT_KEY = 32'hEC51DE0B;

  logic [63:0] memory [256];
  bit          faults_on;

  initial begin
    faults_on = $test$plusargs("mem_faults");
  end

  // With +mem_faults, a word whose bits 63:32 hold the key is stored with
  // one or two bits inverted: bits 7:6 give the count, 5:0 the first bit
  // and 13:8 the second, each as a byte lane and a bit in it.
  function automatic logic [63:0] stored_word(logic [63:0] word);
    logic [63:0] flips;
    flips = '0;
    if (faults_on && word[63:32] == FAULT_KEY) begin
      if (word[7:6] >= 2'd1) flips[word[5:0]] = 1'b1;
      if (word[7:6] >= 2'd2) flips[word[13:8]] = !flips[word[13:8]];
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
        memory[addr_in] <= stored_word(wd_in);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
