// ---------------------------------------------------------------
// pbc_tail.sv: tail port output register
// ---------------------------------------------------------------
module pbc_tail (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Line from the staging register
  input  logic         tail_load,
  input  logic [31:0]  tail_load_addr,
  input  logic [511:0] tail_load_data,
  output logic         tail_free,

  // Tail port
  output logic         tail_valid,
  input  logic         tail_ready,
  output logic [31:0]  tail_addr,
  output logic [511:0] tail_data
);

  logic tail_clk;

  // The register takes a line when empty or being taken. tail_free
  // starts the hold path back to the staging and ingress clock gates,
  // so it stays one gate deep.
  assign tail_free = !tail_valid || tail_ready;

  pbc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_addr <= tail_load_addr;
    tail_data <= tail_load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= tail_load || !tail_free;
    end
  end

endmodule
