// ---------------------------------------------------------------
// pbc_write_bus.sv: stash write bus and invalidate registers
// ---------------------------------------------------------------
module pbc_write_bus (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Stash write from the staging register
  input  logic            stash_load,
  input  logic [1:0]      stash_bank,
  input  logic [5:0]      stash_set,
  input  logic [1:0]      stash_way,
  input  logic [25:0]     stash_tag,
  input  logic [511:0]    stash_data,
  input  logic [1:0]      inject_mode,

  // Invalidates from the allocator
  input  logic [3:0]      inv_load,
  input  logic [3:0][5:0] inv_load_set,
  input  logic [3:0][1:0] inv_load_way,
  input  logic            inv_fields_valid,

  // Bank stash write ports
  output logic [3:0]      wr_valid,
  output logic [5:0]      wr_set,
  output logic [1:0]      wr_way,
  output logic [25:0]     wr_tag,
  output logic [511:0]    wr_data,
  output logic [1:0]      wr_inject,

  // Bank invalidate ports
  output logic [3:0]      inv_valid,
  output logic [3:0][5:0] inv_set,
  output logic [3:0][1:0] inv_way
);

  // ---------------------------------------------------------------
  // Stash write register
  // ---------------------------------------------------------------
  logic write_clk;

  pbc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stash_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_set    <= stash_set;
    wr_way    <= stash_way;
    wr_tag    <= stash_tag;
    wr_data   <= stash_data;
    wr_inject <= inject_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        wr_valid[k] <= stash_load && (stash_bank == 2'(k));
      end
    end
  end

  // ---------------------------------------------------------------
  // Invalidate registers, one per bank
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= '0;
    end else begin
      inv_valid <= inv_load;
    end
  end

  // Set and way load whenever the allocator presents a map entry, which
  // keeps the late stash write compare off their enable
  always_ff @(posedge clk) begin
    if (inv_fields_valid) begin
      inv_set <= inv_load_set;
      inv_way <= inv_load_way;
    end
  end

endmodule
