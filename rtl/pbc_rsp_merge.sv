// ---------------------------------------------------------------
// pbc_rsp_merge.sv: bank responses to the read response port
// ---------------------------------------------------------------
module pbc_rsp_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        bank_rsp_valid,
  output logic [3:0]        bank_rsp_ready,
  input  logic [3:0][511:0] bank_rsp_data,
  input  logic [3:0][7:0]   bank_rsp_id,
  input  logic [3:0][1:0]   bank_rsp_status,
  input  logic [3:0]        bank_err_corrected,
  input  logic [3:0]        bank_err_uncorrectable,

  output logic              rd_rsp_valid,
  input  logic              rd_rsp_ready,
  output logic [511:0]      rd_rsp_data,
  output logic [7:0]        rd_rsp_id,
  output logic [1:0]        rd_rsp_status,

  output logic [2:0]        corrected_count,
  output logic [2:0]        uncorrectable_count
);

  // ===============================================================
  // Output buffer state
  // ===============================================================

  logic [3:0] grant_q;
  logic [3:0] transfer;
  logic       incoming;
  logic       output_valid_q;
  logic       output_skid_valid_q;
  logic       output_free;
  logic       output_valid_d;
  logic       output_skid_valid_d;

  assign transfer    = grant_q & bank_rsp_valid;
  assign incoming    = |transfer;
  assign output_free = ~output_valid_q | rd_rsp_ready;

  always_comb begin
    if (output_free) begin
      output_valid_d      = output_skid_valid_q | incoming;
      output_skid_valid_d = output_skid_valid_q & incoming;
    end else begin
      output_valid_d      = 1'b1;
      output_skid_valid_d = output_skid_valid_q | incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q      <= 1'b0;
      output_skid_valid_q <= 1'b0;
    end else begin
      output_valid_q      <= output_valid_d;
      output_skid_valid_q <= output_skid_valid_d;
    end
  end

  // ===============================================================
  // Round-robin grant
  // ===============================================================

  // A grant is a bank's rd_rsp_ready for the next cycle, so it is given only
  // while the buffer will hold at most one entry after this edge. Banks that
  // are not transferring at this edge come first; a bank that is gets the
  // grant again only when no other bank is waiting, since its next response
  // may not be ready yet.
  logic [3:0] select_q;
  logic [1:0] last_q;
  logic [3:0] waiting;
  logic [3:0] candidates;
  logic [3:0] grant_d;
  logic [1:0] grant_index;
  logic       grant_found;
  logic       grant_enable;

  assign waiting      = bank_rsp_valid & ~transfer;
  assign candidates   = |waiting ? waiting : transfer;
  assign grant_enable = ~output_skid_valid_d;

  always_comb begin
    grant_d     = '0;
    grant_index = last_q;
    grant_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_found && candidates[2'(last_q + 2'(step))]) begin
        grant_index = 2'(last_q + 2'(step));
        grant_found = 1'b1;
      end
    end
    if (grant_found && grant_enable) begin
      grant_d[grant_index] = 1'b1;
    end
  end

  // select_q duplicates grant_q: it drives the wide multiplexer at the east
  // edge, grant_q drives the banks' ready pins in the north strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q  <= '0;
      select_q <= '0;
      last_q   <= '0;
    end else begin
      grant_q  <= grant_d;
      select_q <= grant_d;
      if (|grant_d) begin
        last_q <= grant_index;
      end
    end
  end

  assign bank_rsp_ready = grant_q;

  // ===============================================================
  // Merge multiplexer
  // ===============================================================

  // Only this AND-OR sits on the path from the banks' output registers to
  // the buffer at the east edge, about 400 um from bank 0.
  logic [521:0] merged;

  always_comb begin
    merged = '0;
    for (int bank = 0; bank < 4; bank++) begin
      merged = merged | ({522{select_q[bank]}} & {bank_rsp_data[bank], bank_rsp_id[bank], bank_rsp_status[bank]});
    end
  end

  // ===============================================================
  // Output register and skid
  // ===============================================================

  // Both registers hold by their enables rather than clock gates, since
  // the enables depend on rd_rsp_ready and a gate's clock leads the port
  // registers' mean arrival by about 200 ps.
  logic [521:0] output_q;
  logic [521:0] output_skid_q;

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_q <= output_skid_valid_q ? output_skid_q : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (~output_skid_valid_q | rd_rsp_ready) begin
      output_skid_q <= merged;
    end
  end

  assign rd_rsp_valid  = output_valid_q;
  assign rd_rsp_data   = output_q[521:10];
  assign rd_rsp_id     = output_q[9:2];
  assign rd_rsp_status = output_q[1:0];

  // ===============================================================
  // Error counting
  // ===============================================================

  logic [3:0] corrected_q;
  logic [3:0] uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q     <= '0;
      uncorrectable_q <= '0;
    end else begin
      corrected_q     <= bank_err_corrected;
      uncorrectable_q <= bank_err_uncorrectable;
    end
  end

  assign corrected_count     = 3'(corrected_q[0]) + 3'(corrected_q[1]) + 3'(corrected_q[2]) + 3'(corrected_q[3]);
  assign uncorrectable_count = 3'(uncorrectable_q[0]) + 3'(uncorrectable_q[1]) + 3'(uncorrectable_q[2]) + 3'(uncorrectable_q[3]);

endmodule
