// ---------------------------------------------------------------
// pbc_read_dispatch.sv: read requests to banks, release channel
// ---------------------------------------------------------------
module pbc_read_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] rd_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  rd_req_id,

  input  logic        rd_rel_valid,
  output logic        rd_rel_ready,
  input  logic [8:0]  rd_rel_id,

  output logic [3:0]  bank_req_valid,
  input  logic [3:0]  bank_req_ready,
  output logic [5:0]  bank_req_set,
  output logic [25:0] bank_req_tag,
  output logic [7:0]  bank_req_id,

  output logic        release_valid,
  input  logic        release_ready,
  output logic [8:0]  release_id
);

  // ===============================================================
  // Request register and skid
  // ===============================================================

  // An entry is {line address [33:0], request tag [7:0]}. The head register
  // feeds the fold, the skid catches the one request that the registered
  // ready lets in after the head stalls.
  logic        request_ready_q;
  logic        request_valid_q;
  logic [41:0] request_q;
  logic        request_skid_valid_q;
  logic [41:0] request_skid_q;
  logic [41:0] request_in;
  logic        request_take;
  logic        request_pop;
  logic        request_head_free;
  logic        request_valid_d;
  logic        request_skid_valid_d;

  assign request_in        = {rd_req_addr[39:6], rd_req_id};
  assign request_take      = rd_req_valid & request_ready_q;
  assign request_head_free = ~request_valid_q | request_pop;

  always_comb begin
    if (request_head_free) begin
      request_valid_d      = request_skid_valid_q | request_take;
      request_skid_valid_d = request_skid_valid_q & request_take;
    end else begin
      request_valid_d      = 1'b1;
      request_skid_valid_d = request_skid_valid_q | request_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q      <= 1'b0;
      request_skid_valid_q <= 1'b0;
      request_ready_q      <= 1'b0;
    end else begin
      request_valid_q      <= request_valid_d;
      request_skid_valid_q <= request_skid_valid_d;
      request_ready_q      <= core_ready & ~request_skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (request_head_free) begin
      request_q <= request_skid_valid_q ? request_skid_q : request_in;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take & (~request_head_free | request_skid_valid_q)) begin
      request_skid_q <= request_in;
    end
  end

  assign rd_req_ready = request_ready_q;

  // ===============================================================
  // Index fold
  // ===============================================================

  logic [33:0] line;
  logic [7:0]  index;
  logic [3:0]  bank_select;

  assign line  = request_q[41:8];
  assign index = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ {6'b0, line[33:32]};

  always_comb begin
    bank_select = '0;
    bank_select[index[1:0]] = 1'b1;
  end

  // ===============================================================
  // Dispatch register
  // ===============================================================

  // Requests leave in order: the head waits while the bank of the request in
  // the dispatch register holds its ready low.
  logic [3:0]  dispatch_valid_q;
  logic [5:0]  dispatch_set_q;
  logic [25:0] dispatch_tag_q;
  logic [7:0]  dispatch_id_q;
  logic        dispatch_free;

  assign dispatch_free = ~|(dispatch_valid_q & ~bank_req_ready);
  assign request_pop   = request_valid_q & dispatch_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q <= '0;
    end else if (dispatch_free) begin
      dispatch_valid_q <= bank_select & {4{request_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      dispatch_set_q <= index[7:2];
      dispatch_tag_q <= line[33:8];
      dispatch_id_q  <= request_q[7:0];
    end
  end

  assign bank_req_valid = dispatch_valid_q;
  assign bank_req_set   = dispatch_set_q;
  assign bank_req_tag   = dispatch_tag_q;
  assign bank_req_id    = dispatch_id_q;

  // ===============================================================
  // Release register and skid
  // ===============================================================

  logic       release_ready_q;
  logic       release_valid_q;
  logic [8:0] release_q;
  logic       release_skid_valid_q;
  logic [8:0] release_skid_q;
  logic       release_take;
  logic       release_head_free;
  logic       release_valid_d;
  logic       release_skid_valid_d;

  assign release_take      = rd_rel_valid & release_ready_q;
  assign release_head_free = ~release_valid_q | release_ready;

  always_comb begin
    if (release_head_free) begin
      release_valid_d      = release_skid_valid_q | release_take;
      release_skid_valid_d = release_skid_valid_q & release_take;
    end else begin
      release_valid_d      = 1'b1;
      release_skid_valid_d = release_skid_valid_q | release_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q      <= 1'b0;
      release_skid_valid_q <= 1'b0;
      release_ready_q      <= 1'b0;
    end else begin
      release_valid_q      <= release_valid_d;
      release_skid_valid_q <= release_skid_valid_d;
      release_ready_q      <= core_ready & ~release_skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head_free) begin
      release_q <= release_skid_valid_q ? release_skid_q : rd_rel_id;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take & (~release_head_free | release_skid_valid_q)) begin
      release_skid_q <= rd_rel_id;
    end
  end

  assign rd_rel_ready  = release_ready_q;
  assign release_valid = release_valid_q;
  assign release_id    = release_q;

endmodule
