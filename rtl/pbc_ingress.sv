// ---------------------------------------------------------------
// pbc_ingress.sv: ingress register, staging and line routing
// ---------------------------------------------------------------
module pbc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // Configuration
  input  logic [1:0]   cfg_hdr_lines,
  input  logic [14:0]  cfg_base,
  input  logic         no_packet,

  // Ingress port
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [15:0]  ing_tuser,

  // Packet start
  input  logic [1:0]   id_count,
  input  logic [8:0]   id_head,
  input  logic [2:0]   slot_count,
  output logic         start_held,
  output logic         start_valid,
  output logic [15:0]  start_flow,

  // Splitter
  output logic         stage_a_load,
  output logic [511:0] ingress_line,
  output logic         stage_b_load,
  output logic         line0_leave,
  input  logic         line1_header,

  // Staged line, shared by the stash write and the tail
  output logic [511:0] staged_line,

  // Stash write
  output logic         stash_load,
  output logic [1:0]   stash_bank,
  output logic [5:0]   stash_set,
  output logic [1:0]   stash_way,
  output logic [25:0]  stash_tag,

  // Tail
  input  logic         tail_free,
  output logic         tail_load,
  output logic [31:0]  tail_line_addr,

  // Packet end
  output logic         end_held,
  output logic         end_valid,
  output logic [8:0]   end_id,
  output logic [14:0]  end_base,
  output logic [13:0]  end_length,
  output logic         end_truncated,
  output logic         end_stash0,
  output logic         end_stash1,
  output logic         packet_truncated
);

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  // Ingress register
  logic         r1_valid;
  logic         r1_first;
  logic [511:0] r1_data;
  logic [63:0]  r1_keep;
  logic         r1_last;
  logic [15:0]  r1_user;

  // Skid entry
  logic         skid_valid;
  logic         skid_first;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [15:0]  skid_user;

  // Staging register
  logic         r2_valid;
  logic         r2_first;
  logic         r2_second;
  logic         r2_drop;
  logic         r2_last;
  logic [7:0]   r2_index;
  logic [5:0]   r2_last_byte;
  logic [511:0] r2_data;

  // Packet in the staging register
  logic [8:0]   packet_id;
  logic [14:0]  packet_base;
  logic [1:0]   packet_hdr_lines;

  // Port control
  logic         ready_q;
  logic         next_first_q;
  logic [1:0]   pending_q;

  // Line count of the next line to enter staging, saturating at 256 so
  // that lines 256 and later are dropped
  logic [8:0]   line_count_q;

  // ---------------------------------------------------------------
  // Staging register exit
  // ---------------------------------------------------------------
  logic r2_stash;
  logic r2_tail;
  logic r2_free;
  logic r2_leave;

  assign r2_stash = r2_valid
                    && ((r2_first && (packet_hdr_lines != 2'd0))
                        || (r2_second && packet_hdr_lines[1] && line1_header));
  assign r2_tail  = r2_valid && !r2_drop && !r2_stash;

  // Only a tail line can wait. Stash writes and dropped lines always leave.
  assign r2_free  = !r2_tail || tail_free;
  assign r2_leave = r2_valid && r2_free;

  // ---------------------------------------------------------------
  // Ingress register and skid entry
  // ---------------------------------------------------------------
  logic accept;
  logic take;
  logic r1_move;
  logic r1_free;
  logic r1_enable;
  logic skid_load;
  logic skid_valid_next;

  assign accept    = ing_tvalid && ready_q;
  assign take      = accept && next_first_q;
  assign r1_move   = r1_valid && r2_free;
  assign r1_free   = !r1_valid || r2_free;
  // The ingress register and the skid entry take the port's data whenever
  // they may, whether a line arrives or not; the valid bits say whether the
  // data is a line. Their holds are register enables, not clock gates: the
  // enables depend on tail_ready and a gate's clock comes about 200 ps ahead
  // of the port registers' mean arrival, which the port budgets count from.
  assign r1_enable = r1_free;

  // A line arrives only while the skid entry is empty
  assign skid_load       = !r1_free && !skid_valid;
  assign skid_valid_next = !r1_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (r1_enable) begin
      if (skid_valid) begin
        r1_first <= skid_first;
        r1_data  <= skid_data;
        r1_keep  <= skid_keep;
        r1_last  <= skid_last;
        r1_user  <= skid_user;
      end else begin
        r1_first <= next_first_q;
        r1_data  <= ing_tdata;
        r1_keep  <= ing_tkeep;
        r1_last  <= ing_tlast;
        r1_user  <= ing_tuser;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_first <= next_first_q;
      skid_data  <= ing_tdata;
      skid_keep  <= ing_tkeep;
      skid_last  <= ing_tlast;
      skid_user  <= ing_tuser;
    end
  end

  // ---------------------------------------------------------------
  // Ready and packet starts
  // ---------------------------------------------------------------
  // A first line is accepted only if a prefetched ID and a descriptor
  // slot remain for it after every accepted first line not yet in the
  // staging register. Takes and slot frees in this cycle are ignored,
  // so the check is conservative and uses registered counts only.
  logic       next_first_next;
  logic       start_ok_idle;
  logic       start_ok_take;
  logic       ready_idle;
  logic       ready_accept;

  // A new BASE moves every header line to another set, so it waits until
  // no packet holds an ID and no accepted first line waits for one. A first
  // line taken at the same edge starts under the new value, because a
  // packet's base is sampled only as its first line enters staging. The
  // compare is registered, since the configuration copy stands far from
  // here. It lags one cycle, which holds first lines a cycle longer after a
  // change and loads the same value once more.
  logic [14:0] base_active_q;
  logic        base_change_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_active_q <= '0;
      base_change_q <= 1'b0;
    end else begin
      base_change_q <= (cfg_base != base_active_q);
      if (base_change_q && no_packet && (pending_q == 2'd0)) begin
        base_active_q <= cfg_base;
      end
    end
  end

  assign next_first_next = accept ? ing_tlast : next_first_q;
  assign start_held      = r1_valid && r1_first;
  assign start_valid     = r1_move && r1_first;

  // Room for one more first line, without and with a first line taken in
  // this cycle
  assign start_ok_idle = ({1'b0, id_count} >= 3'(pending_q) + 3'd1) && (slot_count >= 3'(pending_q) + 3'd1)
                         && !base_change_q;
  assign start_ok_take = ({1'b0, id_count} >= 3'(pending_q) + 3'd2) && (slot_count >= 3'(pending_q) + 3'd2)
                         && !base_change_q;

  // The next ready is formed for both outcomes of this cycle's transfer,
  // so that ing_tvalid and ing_tlast, which arrive late at the west edge,
  // only select between them.
  assign ready_idle   = init_done && !(!r1_free && skid_valid) && (!next_first_q || start_ok_idle);
  assign ready_accept = init_done && r1_free
                        && (!ing_tlast || (next_first_q ? start_ok_take : start_ok_idle));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid     <= 1'b0;
      skid_valid   <= 1'b0;
      ready_q      <= 1'b0;
      next_first_q <= 1'b1;
      pending_q    <= '0;
    end else begin
      r1_valid     <= !r1_free || skid_valid || accept;
      skid_valid   <= skid_valid_next;
      ready_q      <= accept ? ready_accept : ready_idle;
      next_first_q <= next_first_next;
      pending_q    <= pending_q + 2'(take) - 2'(start_valid);
    end
  end

  assign ing_tready     = ready_q;
  assign start_flow     = r1_user;

  // ---------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------
  logic [64:0] keep_extended;
  logic [5:0]  last_byte;

  // Index of the last enabled byte, as tkeep is contiguous from byte 0
  assign keep_extended = {1'b0, r1_keep};

  always_comb begin
    last_byte = '0;
    for (int b = 0; b < 64; b++) begin
      if (keep_extended[b] && !keep_extended[b+1]) begin
        last_byte = last_byte | 6'(b);
      end
    end
  end

  // The line count needs no reset, as every packet's first line sets it.
  // The staging register holds by its enable, which depends on tail_ready.
  always_ff @(posedge clk) begin
    if (r1_move) begin
      line_count_q <= r1_first ? 9'd1 : line_count_q + 9'(!line_count_q[8]);
      r2_first     <= r1_first;
      r2_second    <= !r1_first && (line_count_q == 9'd1);
      r2_drop      <= !r1_first && line_count_q[8];
      r2_last      <= r1_last;
      r2_index     <= r1_first ? 8'd0 : line_count_q[7:0];
      r2_last_byte <= last_byte;
      r2_data      <= r1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_move || (r2_valid && !r2_free);
    end
  end

  // CTRL and the active BASE sampled at the first line. The registers hold
  // by their enable, which depends on tail_ready, for the reason given at
  // the ingress register.
  always_ff @(posedge clk) begin
    if (start_valid) begin
      packet_id        <= id_head;
      packet_base      <= base_active_q;
      packet_hdr_lines <= cfg_hdr_lines;
    end
  end

  assign stage_a_load = start_valid;
  assign ingress_line = r1_data;
  assign stage_b_load = r2_valid && r2_first;
  assign line0_leave  = r2_leave && r2_first;
  assign staged_line  = r2_data;

  // ---------------------------------------------------------------
  // Stash target and tail address
  // ---------------------------------------------------------------
  logic [7:0] stash_index;

  assign stash_index = {7'd0, r2_second} ^ packet_id[7:0] ^ {packet_base[6:0], packet_id[8]}
                       ^ packet_base[14:7];

  assign stash_load     = r2_stash;
  assign stash_bank     = stash_index[1:0];
  assign stash_set      = stash_index[7:2];
  assign stash_way      = {packet_id[8], r2_second};
  assign stash_tag      = {2'b00, packet_base, packet_id};
  assign tail_load      = r2_tail && tail_free;
  assign tail_line_addr = {packet_base, packet_id, r2_index};

  // ---------------------------------------------------------------
  // Packet end
  // ---------------------------------------------------------------
  assign end_held      = r2_valid && r2_last;
  assign end_valid     = r2_leave && r2_last;
  assign end_id        = packet_id;
  assign end_base      = packet_base;
  assign end_truncated = r2_drop || ((r2_index == 8'd255) && (r2_last_byte == 6'd63));
  assign end_length    = end_truncated ? 14'h3FFF : {r2_index, r2_last_byte} + 14'd1;
  assign end_stash0    = (packet_hdr_lines != 2'd0);
  assign end_stash1    = packet_hdr_lines[1] && line1_header && !r2_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_truncated <= 1'b0;
    end else begin
      packet_truncated <= end_valid && end_truncated;
    end
  end

endmodule
