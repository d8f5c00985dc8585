// ---------------------------------------------------------------
// pbc_bank.sv: stash bank partition
// ---------------------------------------------------------------
module pbc_bank
  import pbc_bank_pkg::*;
#(
  parameter int RSP_QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // Stash write
  input  logic         wr_valid,
  input  logic [5:0]   wr_set,
  input  logic [1:0]   wr_way,
  input  logic [25:0]  wr_tag,
  input  logic [511:0] wr_data,
  input  logic [1:0]   wr_inject,

  // Invalidate
  input  logic         inv_valid,
  input  logic [5:0]   inv_set,
  input  logic [1:0]   inv_way,

  // Read request
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [5:0]   rd_req_set,
  input  logic [25:0]  rd_req_tag,
  input  logic [7:0]   rd_req_id,

  // Read response
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_id,
  output logic [1:0]   rd_rsp_status,

  // Status
  output logic         err_corrected,
  output logic         err_uncorrectable,
  output logic         init_done,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------
  // Stash write and invalidate boundary registers
  // ---------------------------------------------------------------
  logic         boundary_clk;
  logic         stash_valid;
  logic [5:0]   stash_set;
  logic [1:0]   stash_way;
  logic [25:0]  stash_tag;
  logic [511:0] stash_data;
  logic [1:0]   stash_inject;
  logic         inv_valid_q;
  logic [5:0]   inv_set_q;
  logic [1:0]   inv_way_q;

  pbc_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    stash_set    <= wr_set;
    stash_way    <= wr_way;
    stash_tag    <= wr_tag;
    stash_data   <= wr_data;
    stash_inject <= wr_inject;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stash_valid <= 1'b0;
      inv_valid_q <= 1'b0;
    end else begin
      stash_valid <= wr_valid;
      inv_valid_q <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    inv_set_q <= inv_set;
    inv_way_q <= inv_way;
  end

  // ---------------------------------------------------------------
  // Encode and tag clear
  // ---------------------------------------------------------------
  logic                        write_valid;
  logic [5:0]                  write_set;
  logic [1:0]                  write_way;
  logic [511:0]                write_data;
  logic [63:0]                 write_check;
  logic                        invalidate_valid;
  logic [5:0]                  invalidate_set;
  logic [1:0]                  invalidate_way;
  logic [3:0]                  tag_write;
  logic [3:0][5:0]             tag_write_set;
  logic [3:0][ENTRY_WIDTH-1:0] tag_write_entry;

  pbc_bank_write u_write (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .stash_valid      (stash_valid),
    .stash_set        (stash_set),
    .stash_way        (stash_way),
    .stash_tag        (stash_tag),
    .stash_data       (stash_data),
    .stash_inject     (stash_inject),
    .inv_valid        (inv_valid_q),
    .inv_set          (inv_set_q),
    .inv_way          (inv_way_q),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_way        (write_way),
    .write_data       (write_data),
    .write_check      (write_check),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way),
    .tag_write        (tag_write),
    .tag_write_set    (tag_write_set),
    .tag_write_entry  (tag_write_entry),
    .init_done        (init_done)
  );

  // ---------------------------------------------------------------
  // Read request skid
  // ---------------------------------------------------------------
  logic                 request_head;
  logic [1:0]           request_count;
  logic [1:0]           request_count_next;
  logic                 request_push;
  logic                 request_tail;
  logic [5:0]           request_set [2];
  logic [25:0]          request_tag [2];
  logic [7:0]           request_id  [2];
  logic                 tag_read;

  assign request_push       = rd_req_valid && rd_req_ready;
  assign request_tail       = request_head ^ request_count[0];
  assign request_count_next = request_count + 2'(request_push) - 2'(tag_read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_head  <= 1'b0;
      request_count <= 2'd0;
      rd_req_ready  <= 1'b0;
    end else begin
      request_head  <= request_head ^ tag_read;
      request_count <= request_count_next;
      rd_req_ready  <= init_done && request_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (request_push && request_tail == 1'(entry)) begin
        request_set[entry] <= rd_req_set;
        request_tag[entry] <= rd_req_tag;
        request_id[entry]  <= rd_req_id;
      end
    end
  end

  // ---------------------------------------------------------------
  // Tag read and compare
  // ---------------------------------------------------------------
  // Tag reads wait while the encode register writes any tag macro
  logic                        read_room;
  logic [3:0][ENTRY_WIDTH-1:0] tag_entry;
  logic                        hold_pop;
  logic                        hold_valid;
  logic [5:0]                  hold_set;
  logic [1:0]                  hold_way;
  logic                        hold_hit;
  logic [7:0]                  hold_id;

  assign tag_read = request_count != 2'd0 && tag_write == 4'd0 && read_room;

  pbc_bank_lookup u_lookup (
    .clk              (clk),
    .rst_n            (reset_n),
    .read_issue       (tag_read),
    .read_set         (request_set[request_head]),
    .read_tag         (request_tag[request_head]),
    .read_id          (request_id[request_head]),
    .read_room        (read_room),
    .tag_entry        (tag_entry),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_way        (write_way),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way),
    .hold_pop         (hold_pop),
    .hold_valid       (hold_valid),
    .hold_set         (hold_set),
    .hold_way         (hold_way),
    .hold_hit         (hold_hit),
    .hold_id          (hold_id)
  );

  // ---------------------------------------------------------------
  // Tag macros
  // ---------------------------------------------------------------
  logic [3:0]      tag_enable;
  logic [3:0][5:0] tag_address;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_enable[way]  = tag_write[way] || tag_read;
      tag_address[way] = tag_write[way] ? tag_write_set[way] : request_set[request_head];
    end
  end

  pbc_sram_64x28 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_enable[0]),
    .we      (tag_write[0]),
    .addr    (tag_address[0]),
    .wdata   (tag_write_entry[0]),
    .rdata   (tag_entry[0])
  );

  pbc_sram_64x28 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_enable[1]),
    .we      (tag_write[1]),
    .addr    (tag_address[1]),
    .wdata   (tag_write_entry[1]),
    .rdata   (tag_entry[1])
  );

  pbc_sram_64x28 u_tag2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_enable[2]),
    .we      (tag_write[2]),
    .addr    (tag_address[2]),
    .wdata   (tag_write_entry[2]),
    .rdata   (tag_entry[2])
  );

  pbc_sram_64x28 u_tag3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_enable[3]),
    .we      (tag_write[3]),
    .addr    (tag_address[3]),
    .wdata   (tag_write_entry[3]),
    .rdata   (tag_entry[3])
  );

  // ---------------------------------------------------------------
  // Data read issue and response credit
  // ---------------------------------------------------------------
  // Every issued read holds a credit until its response leaves the output
  // register. The syndrome register, the queue and the output register
  // together hold RSP_QUEUE_DEPTH + 2 responses, so the syndrome register is
  // always free or emptying when the macros deliver. A miss waits out a stash
  // write like a hit, which keeps the issue decision off the hit bit.
  localparam int CREDITS      = RSP_QUEUE_DEPTH + 2;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [CREDIT_WIDTH-1:0] outstanding;
  logic                    data_read;
  logic                    response_taken;

  assign hold_pop       = hold_valid && outstanding != CREDIT_WIDTH'(CREDITS) && !write_valid;
  assign data_read      = hold_pop && hold_hit;
  assign response_taken = rd_rsp_valid && rd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_WIDTH'(hold_pop) - CREDIT_WIDTH'(response_taken);
    end
  end

  // ---------------------------------------------------------------
  // Data and check macros
  // ---------------------------------------------------------------
  logic         data_enable;
  logic [7:0]   data_address;
  logic [511:0] macro_data;
  logic [63:0]  macro_check;

  assign data_enable  = write_valid || data_read;
  assign data_address = write_valid ? {write_set, write_way} : {hold_set, hold_way};

  pbc_sram_256x128 u_data0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (write_valid),
    .addr    (data_address),
    .wdata   (write_data[127:0]),
    .rdata   (macro_data[127:0])
  );

  pbc_sram_256x128 u_data1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (write_valid),
    .addr    (data_address),
    .wdata   (write_data[255:128]),
    .rdata   (macro_data[255:128])
  );

  pbc_sram_256x128 u_data2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (write_valid),
    .addr    (data_address),
    .wdata   (write_data[383:256]),
    .rdata   (macro_data[383:256])
  );

  pbc_sram_256x128 u_data3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (write_valid),
    .addr    (data_address),
    .wdata   (write_data[511:384]),
    .rdata   (macro_data[511:384])
  );

  pbc_sram_256x64 u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (write_valid),
    .addr    (data_address),
    .wdata   (write_check),
    .rdata   (macro_check)
  );

  // ---------------------------------------------------------------
  // Syndrome and correction
  // ---------------------------------------------------------------
  logic         result_valid;
  logic         result_taken;
  logic [511:0] result_data;
  logic [7:0]   result_id;
  logic [1:0]   result_status;

  pbc_bank_read u_read (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .issue_valid   (hold_pop),
    .issue_hit     (hold_hit),
    .issue_id      (hold_id),
    .macro_data    (macro_data),
    .macro_check   (macro_check),
    .result_taken  (result_taken),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_id     (result_id),
    .result_status (result_status)
  );

  // ---------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------
  // A result goes straight to the output register when the queue is empty,
  // which keeps a bank at one response per cycle with two queue entries.
  logic         output_load;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_empty;
  logic         queue_full;
  logic         result_to_output;
  logic [511:0] queue_data;
  logic [7:0]   queue_id;
  logic [1:0]   queue_status;

  assign output_load      = !rd_rsp_valid || rd_rsp_ready;
  assign queue_pop        = output_load && !queue_empty;
  assign result_to_output = output_load && queue_empty && result_valid;
  assign queue_push       = result_valid && !result_to_output && !queue_full;
  assign result_taken     = result_to_output || queue_push;

  pbc_rsp_queue #(
    .DEPTH (RSP_QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_data   (result_data),
    .push_id     (result_id),
    .push_status (result_status),
    .pop         (queue_pop),
    .empty       (queue_empty),
    .full        (queue_full),
    .head_data   (queue_data),
    .head_id     (queue_id),
    .head_status (queue_status)
  );

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  logic output_clk;

  pbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (queue_pop || result_to_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_rsp_data   <= queue_empty ? result_data : queue_data;
    rd_rsp_id     <= queue_empty ? result_id : queue_id;
    rd_rsp_status <= queue_empty ? result_status : queue_status;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_rsp_valid <= 1'b0;
    end else if (output_load) begin
      rd_rsp_valid <= queue_pop || result_to_output;
    end
  end

  // ---------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_corrected     <= response_taken && rd_rsp_status == STATUS_CORRECTED;
      err_uncorrectable <= response_taken && rd_rsp_status == STATUS_UNCORRECTED;
    end
  end

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // Tied low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
