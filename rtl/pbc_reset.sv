// ---------------------------------------------------------------
// pbc_reset.sv: reset pipelines of both clock domains
// ---------------------------------------------------------------
module pbc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst_n,
  output logic cfg_domain_rst_n
);

  logic [1:0] core_stage_q;
  logic [1:0] cfg_stage_q;

  // Core domain
  always_ff @(posedge clk) begin
    core_stage_q <= {core_stage_q[0], rst_n};
  end

  assign core_rst_n = core_stage_q[1];

  // Configuration domain
  always_ff @(posedge cfg_clk) begin
    cfg_stage_q <= {cfg_stage_q[0], cfg_rst_n};
  end

  assign cfg_domain_rst_n = cfg_stage_q[1];

endmodule
