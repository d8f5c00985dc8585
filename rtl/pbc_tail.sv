// ---------------------------------------------------------------
// pbc_tail.sv: tail port output register
// ---------------------------------------------------------------
module pbc_tail (
  input  logic         clk,
  input  logic         rst_n,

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

  // The register takes a line when empty or being taken. tail_free
  // starts the hold path back to the staging and ingress register enables,
  // so it stays one gate deep.
  assign tail_free = !tail_valid || tail_ready;

  // The register holds by its enable rather than a clock gate, since
  // tail_load depends on tail_ready and a gate's clock leads the port
  // registers' mean arrival by about 200 ps.
  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_addr <= tail_load_addr;
      tail_data <= tail_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= tail_load || !tail_free;
    end
  end

endmodule
