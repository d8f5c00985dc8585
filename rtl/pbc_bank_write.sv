// ---------------------------------------------------------------
// pbc_bank_write.sv: stash write encode and tag clear
// ---------------------------------------------------------------
module pbc_bank_write
  import pbc_bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Boundary registers
  input  logic                        stash_valid,
  input  logic [5:0]                  stash_set,
  input  logic [1:0]                  stash_way,
  input  logic [TAG_WIDTH-1:0]        stash_tag,
  input  logic [511:0]                stash_data,
  input  logic [1:0]                  stash_inject,
  input  logic                        inv_valid,
  input  logic [5:0]                  inv_set,
  input  logic [1:0]                  inv_way,

  // Encode register
  output logic                        write_valid,
  output logic [5:0]                  write_set,
  output logic [1:0]                  write_way,
  output logic [511:0]                write_data,
  output logic [63:0]                 write_check,
  output logic                        invalidate_valid,
  output logic [5:0]                  invalidate_set,
  output logic [1:0]                  invalidate_way,

  // Tag macro write ports
  output logic [3:0]                  tag_write,
  output logic [3:0][5:0]             tag_write_set,
  output logic [3:0][ENTRY_WIDTH-1:0] tag_write_entry,

  output logic                        init_done
);

  // ---------------------------------------------------------------
  // SEC-DED encode and injection
  // ---------------------------------------------------------------
  logic [63:0]  encoded_check;
  logic [511:0] injected_data;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      encoded_check[8*word +: 8] = secded_check(stash_data[64*word +: 64]);
    end
  end

  // Injection flips stored data bits after encoding, so the check bits stay those of the clean word
  always_comb begin
    injected_data    = stash_data;
    injected_data[0] = stash_data[0] ^ (stash_inject == 2'd1 || stash_inject == 2'd2);
    injected_data[1] = stash_data[1] ^ (stash_inject == 2'd2);
  end

  // ---------------------------------------------------------------
  // Encode register
  // ---------------------------------------------------------------
  logic                 encode_clk;
  logic                 tag_parity_q;
  logic [TAG_WIDTH-1:0] tag_q;

  pbc_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (stash_valid),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  // The parity bit makes the stored entry {1, parity, tag} even
  always_ff @(posedge encode_clk) begin
    write_set    <= stash_set;
    write_way    <= stash_way;
    write_data   <= injected_data;
    write_check  <= encoded_check;
    tag_q        <= stash_tag;
    tag_parity_q <= ^{1'b1, stash_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid      <= 1'b0;
      invalidate_valid <= 1'b0;
    end else begin
      write_valid      <= stash_valid;
      invalidate_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_set <= inv_set;
    invalidate_way <= inv_way;
  end

  // ---------------------------------------------------------------
  // Tag clear after reset
  // ---------------------------------------------------------------
  logic [5:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_set <= 6'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_set <= clear_set + 6'd1;
      init_done <= (clear_set == 6'd63);
    end
  end

  // ---------------------------------------------------------------
  // Tag macro write ports
  // ---------------------------------------------------------------
  // A stash write and an invalidate of one way never share a cycle, because
  // the write bus delays the invalidate, so the stash write owns its way's port.
  logic [3:0] stash_way_hit;
  logic [3:0] invalidate_way_hit;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      stash_way_hit[way]      = write_valid && write_way == 2'(way);
      invalidate_way_hit[way] = invalidate_valid && invalidate_way == 2'(way);
      tag_write[way]          = !init_done || stash_way_hit[way] || invalidate_way_hit[way];
      if (!init_done) begin
        tag_write_set[way]   = clear_set;
        tag_write_entry[way] = '0;
      end else if (stash_way_hit[way]) begin
        tag_write_set[way]   = write_set;
        tag_write_entry[way] = {1'b1, tag_parity_q, tag_q};
      end else begin
        tag_write_set[way]   = invalidate_set;
        tag_write_entry[way] = '0;
      end
    end
  end

endmodule
