// ---------------------------------------------------------------
// pbc_desc.sv: descriptor queue and output register
// ---------------------------------------------------------------
module pbc_desc (
  input  logic            clk,
  input  logic            rst_n,

  // Packet start
  input  logic            start_held,
  input  logic            start_valid,
  input  logic [8:0]      start_id,
  input  logic [15:0]     start_flow,
  output logic [2:0]      slot_count,

  // Packets whose descriptor has not been taken
  output logic [5:0]      busy_valid,
  output logic [5:0][8:0] busy_id,

  // Parse summary of the latest line 0
  input  logic            parse_valid,
  input  logic [14:0]     parse_summary,

  // Stash write and packet end at the staging register exit
  input  logic            stash_load,
  input  logic            end_held,
  input  logic            end_valid,
  input  logic [13:0]     end_length,
  input  logic            end_truncated,
  input  logic            end_stash0,
  input  logic            end_stash1,

  // Tail port state
  input  logic            tail_valid,
  input  logic            tail_ready,

  // Descriptor port
  output logic            desc_valid,
  input  logic            desc_ready,
  output logic [63:0]     desc_data,
  output logic            descriptor_taken
);

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------
  // An entry is taken as line 0 enters the staging register. Starts,
  // parse results and ends each arrive in packet order, so each has a
  // pointer of its own.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]       used_q;
  logic [ENTRIES-1:0]       ended_q;
  logic [ENTRIES-1:0]       tail_wait_q;
  logic [ENTRIES-1:0][1:0]  stash_wait_q;
  logic [ENTRIES-1:0][8:0]  id_q;
  logic [ENTRIES-1:0][15:0] flow_q;
  logic [ENTRIES-1:0][13:0] length_q;
  logic [ENTRIES-1:0]       truncated_q;
  logic [ENTRIES-1:0]       stash0_q;
  logic [ENTRIES-1:0]       stash1_q;
  logic [ENTRIES-1:0][14:0] parse_q;

  logic [1:0] start_pointer;
  logic [1:0] parse_pointer;
  logic [1:0] end_pointer;
  logic [1:0] head_pointer;

  logic       head_ready;
  logic       head_pop;
  logic       tail_clear;

  // A packet's last tail line is in the tail register at its end, if
  // anywhere, and is gone at the first edge that finds it empty or taken.
  assign tail_clear = !tail_valid || tail_ready;

  // A stash write leaves the write bus register one edge after its load
  // and is in the macros two edges later, so the output register is
  // loaded no earlier than that third edge.
  assign head_ready = used_q[head_pointer] && ended_q[head_pointer] && !tail_wait_q[head_pointer]
                      && (stash_wait_q[head_pointer] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q        <= '0;
      ended_q       <= '0;
      tail_wait_q   <= '0;
      stash_wait_q  <= '0;
      start_pointer <= '0;
      parse_pointer <= '0;
      end_pointer   <= '0;
      head_pointer  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (tail_clear) begin
          tail_wait_q[e] <= 1'b0;
        end
        if (stash_wait_q[e] != 2'd0) begin
          stash_wait_q[e] <= stash_wait_q[e] - 2'd1;
        end
      end

      if (start_valid) begin
        used_q[start_pointer] <= 1'b1;
        start_pointer         <= start_pointer + 2'd1;
      end

      if (parse_valid) begin
        parse_pointer <= parse_pointer + 2'd1;
      end

      if (stash_load) begin
        stash_wait_q[end_pointer] <= 2'd2;
      end

      if (end_valid) begin
        ended_q[end_pointer]     <= 1'b1;
        tail_wait_q[end_pointer] <= 1'b1;
        end_pointer              <= end_pointer + 2'd1;
      end

      if (head_pop) begin
        used_q[head_pointer]  <= 1'b0;
        ended_q[head_pointer] <= 1'b0;
        head_pointer          <= head_pointer + 2'd1;
      end
    end
  end

  // Fields load while the first or last line waits for the tail hold,
  // so only the pointers and flags depend on it. The entry at the start
  // pointer is free while a first line waits, as every accepted first
  // line has a slot.
  always_ff @(posedge clk) begin
    if (start_held) begin
      id_q[start_pointer]   <= start_id;
      flow_q[start_pointer] <= start_flow;
    end
    if (parse_valid) begin
      parse_q[parse_pointer] <= parse_summary;
    end
    if (end_held) begin
      length_q[end_pointer]    <= end_length;
      truncated_q[end_pointer] <= end_truncated;
      stash0_q[end_pointer]    <= end_stash0;
      stash1_q[end_pointer]    <= end_stash1;
    end
  end

  // ---------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------
  // The head leaves the queue whenever the skid is empty, so that
  // desc_ready reaches only the output stage at the east edge and never
  // the queue. A descriptor that meets a held port waits in the skid, and
  // the port still takes one descriptor every cycle.
  logic [56:0] head_fields;
  logic [56:0] output_q;
  logic [56:0] skid_q;
  logic        skid_valid_q;
  logic        output_free;

  assign head_fields = {parse_q[head_pointer],
                        truncated_q[head_pointer],
                        stash1_q[head_pointer],
                        stash0_q[head_pointer],
                        flow_q[head_pointer],
                        length_q[head_pointer],
                        id_q[head_pointer]};

  assign head_pop    = head_ready && !skid_valid_q;
  assign output_free = !desc_valid || desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (output_free) begin
      desc_valid   <= skid_valid_q || head_pop;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q || head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid_q || head_pop)) begin
      output_q <= skid_valid_q ? skid_q : head_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      skid_q <= head_fields;
    end
  end

  assign desc_data        = {7'd0, output_q};
  assign descriptor_taken = desc_valid && desc_ready;

  // ---------------------------------------------------------------
  // Slots and busy IDs
  // ---------------------------------------------------------------
  // An entry is freed when the head moves into the output stage, so only
  // free entries count as slots.
  always_comb begin
    slot_count = 3'(ENTRIES);
    for (int e = 0; e < ENTRIES; e++) begin
      slot_count = slot_count - 3'(used_q[e]);
    end
  end

  assign busy_valid = {skid_valid_q, desc_valid, used_q};
  assign busy_id    = {skid_q[8:0], output_q[8:0], id_q};

endmodule
