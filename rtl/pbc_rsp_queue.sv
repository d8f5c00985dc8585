// ---------------------------------------------------------------
// pbc_rsp_queue.sv: read response queue
// ---------------------------------------------------------------
module pbc_rsp_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [7:0]   push_id,
  input  logic [1:0]   push_status,

  input  logic         pop,
  output logic         empty,
  output logic         full,
  output logic [511:0] head_data,
  output logic [7:0]   head_id,
  output logic [1:0]   head_status
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  assign empty = count == '0;
  assign full  = count == COUNT_WIDTH'(DEPTH);

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------
  logic [511:0] entry_data   [DEPTH];
  logic [7:0]   entry_id     [DEPTH];
  logic [1:0]   entry_status [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data_q;
    logic [7:0]   id_q;
    logic [1:0]   status_q;

    pbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= push_data;
      id_q     <= push_id;
      status_q <= push_status;
    end

    assign entry_data[entry]   = data_q;
    assign entry_id[entry]     = id_q;
    assign entry_status[entry] = status_q;
  end

  // Head select
  // A pointer value past the last entry selects entry 0, so no read leaves
  // the array at a depth that is not a power of two.
  always_comb begin
    head_data   = entry_data[0];
    head_id     = entry_id[0];
    head_status = entry_status[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        head_data   = entry_data[entry];
        head_id     = entry_id[entry];
        head_status = entry_status[entry];
      end
    end
  end

  // ---------------------------------------------------------------
  // Pointer step
  // ---------------------------------------------------------------
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

endmodule
