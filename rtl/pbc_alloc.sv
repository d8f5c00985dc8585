// ---------------------------------------------------------------
// pbc_alloc.sv: packet ID free list, line map and release
// ---------------------------------------------------------------
module pbc_alloc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            init_done,

  // Packet ID supply
  output logic [1:0]      id_count,
  output logic [8:0]      id_head,
  input  logic            id_take,

  // Release
  input  logic            release_valid,
  output logic            release_ready,
  input  logic [8:0]      release_id,

  // Packets whose descriptor has not been taken
  input  logic [5:0]      busy_valid,
  input  logic [5:0][8:0] busy_id,

  // Packet end
  input  logic            end_held,
  input  logic            end_valid,
  input  logic [8:0]      end_id,
  input  logic [14:0]     end_base,
  input  logic [13:0]     end_length,
  input  logic            end_stash0,
  input  logic            end_stash1,

  // Stash write entering the write bus
  input  logic            stash_load,
  input  logic [1:0]      stash_bank,
  input  logic [1:0]      stash_way,

  // Invalidates
  output logic [3:0]      inv_load,
  output logic [3:0][5:0] inv_load_set,
  output logic [3:0][1:0] inv_load_way,
  output logic            inv_fields_valid,

  // No ID in flight
  output logic            no_packet,

  // Status
  output logic            release_dropped
);

  // ---------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------
  logic [15:0][31:0] free_q;
  logic [15:0]       group_free_q;
  logic [3:0]        group_q;
  logic              group_valid_q;
  logic [31:0]       group_word;
  logic              candidate_found;
  logic [4:0]        candidate_bit;
  logic              push;
  logic              release_done_q;
  logic [8:0]        release_done_id_q;

  // Group summary and lowest group, two cycles behind the vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free_q  <= '0;
      group_q       <= '0;
      group_valid_q <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_free_q[g] <= |free_q[g];
      end
      group_valid_q <= |group_free_q;
      group_q       <= '0;
      for (int g = 15; g >= 0; g--) begin
        if (group_free_q[g]) begin
          group_q <= 4'(g);
        end
      end
    end
  end

  // Lowest free ID of the chosen group
  assign group_word = free_q[group_q];

  always_comb begin
    candidate_found = |group_word;
    candidate_bit   = '0;
    for (int b = 31; b >= 0; b--) begin
      if (group_word[b]) begin
        candidate_bit = 5'(b);
      end
    end
  end

  // Prefetch push. It does not count a take in the same cycle, which
  // keeps the ingress hold out of the free-list update.
  assign push = group_valid_q && candidate_found && (id_count < 2'd2);

  // Vector update per group, clock gated
  for (genvar g = 0; g < 16; g++) begin : g_free_group
    logic        group_clk;
    logic        group_clear;
    logic        group_set;
    logic [31:0] word_q;

    assign group_clear = push && (group_q == 4'(g));
    assign group_set   = release_done_q && (release_done_id_q[8:5] == 4'(g));

    pbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || group_clear || group_set),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        word_q <= '1;
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (group_clear && (candidate_bit == 5'(b))) begin
            word_q[b] <= 1'b0;
          end else if (group_set && (release_done_id_q[4:0] == 5'(b))) begin
            word_q[b] <= 1'b1;
          end
        end
      end
    end

    assign free_q[g] = word_q;
  end

  // IDs in flight, for the BASE change
  // The take comes late, from the ingress's handshake with the tail
  // buffer, so both counts are formed ahead of it and the take only
  // selects one.
  logic [9:0] in_flight_q;
  logic [9:0] in_flight_kept;
  logic [9:0] in_flight_taken;

  assign in_flight_kept  = in_flight_q - 10'(release_done_q);
  assign in_flight_taken = in_flight_q + 10'(!release_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= id_take ? in_flight_taken : in_flight_kept;
    end
  end

  assign no_packet = (in_flight_q == 10'd0);

  // ---------------------------------------------------------------
  // Prefetched IDs
  // ---------------------------------------------------------------
  // Two entries with pointers, so a take moves only the read pointer
  logic [1:0][8:0] prefetch_q;
  logic [1:0]      prefetch_count_q;
  logic            prefetch_read_q;
  logic            prefetch_write_q;
  logic [8:0]      candidate_id;
  logic [1:0][8:0] prefetch_in_order;

  assign candidate_id = {group_q, candidate_bit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count_q <= '0;
      prefetch_read_q  <= 1'b0;
      prefetch_write_q <= 1'b0;
    end else begin
      prefetch_count_q <= prefetch_count_q + 2'(push) - 2'(id_take);
      prefetch_read_q  <= prefetch_read_q ^ id_take;
      prefetch_write_q <= prefetch_write_q ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      prefetch_q[prefetch_write_q] <= candidate_id;
    end
  end

  assign prefetch_in_order[0] = prefetch_q[prefetch_read_q];
  assign prefetch_in_order[1] = prefetch_q[!prefetch_read_q];
  assign id_count             = prefetch_count_q;
  assign id_head              = prefetch_in_order[0];

  // ---------------------------------------------------------------
  // Line map write at packet end
  // ---------------------------------------------------------------
  logic        map_write_q;
  logic [8:0]  map_id_q;
  logic [14:0] map_base_q;
  logic [13:0] map_length_q;
  logic        map_stash0_q;
  logic        map_stash1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write_q <= 1'b0;
    end else begin
      map_write_q <= end_valid;
    end
  end

  // The fields load while the last line waits, so only map_write_q
  // depends on the tail hold
  always_ff @(posedge clk) begin
    if (end_held) begin
      map_id_q     <= end_id;
      map_base_q   <= end_base;
      map_length_q <= end_length;
      map_stash0_q <= end_stash0;
      map_stash1_q <= end_stash1;
    end
  end

  // Entry: [10:0] header line 0 {way, set, bank, valid}, [21:11] header
  // line 1, [35:22] length, [63:36] bits 27:0 of the first tail line.
  logic [7:0]  map_index;
  logic [7:0]  map_first_tail;
  logic [63:0] map_entry;

  assign map_index      = map_id_q[7:0] ^ {map_base_q[6:0], map_id_q[8]} ^ map_base_q[14:7];
  assign map_first_tail = {6'd0, map_stash0_q && map_stash1_q, map_stash0_q && !map_stash1_q};
  assign map_entry      = {map_base_q[10:0], map_id_q, map_first_tail,
                           map_length_q,
                           map_id_q[8], 1'b1, map_index[7:1], !map_index[0], map_stash1_q,
                           map_id_q[8], 1'b0, map_index, map_stash0_q};

  // ---------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------
  logic [511:0] free_flat;

  assign free_flat = free_q;

  localparam int RELEASE_DEPTH = 4;

  logic [RELEASE_DEPTH-1:0][8:0] release_q;
  logic [RELEASE_DEPTH-1:0]      release_fresh_q;
  logic [RELEASE_DEPTH-1:0]      release_free_q;
  logic [2:0]                    release_count_q;
  logic [2:0]                    release_count_next;
  logic [1:0]                    release_read_q;
  logic [1:0]                    release_write_q;
  logic                          release_push;
  logic                          release_pop;

  assign release_push       = release_valid && release_ready;
  assign release_count_next = release_count_q + 3'(release_push) - 3'(release_pop);

  // Ready follows the count without this cycle's pop, which keeps the
  // release check off the ready register's path. After a pop from a full
  // queue, ready rises one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count_q <= '0;
      release_read_q  <= '0;
      release_write_q <= '0;
      release_ready   <= 1'b0;
    end else begin
      release_count_q <= release_count_next;
      release_read_q  <= release_read_q + 2'(release_pop);
      release_write_q <= release_write_q + 2'(release_push);
      release_ready   <= init_done && (release_count_q + 3'(release_push) < 3'(RELEASE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_q[release_write_q] <= release_id;
    end
  end

  // Free state of each queued ID
  // An entry reads the free vector for its ID in the cycle after it enters
  // the queue. Its copy then lags the vector by one edge, and the prefetch
  // push and the return of the edge before, both held in registers, bring
  // it up to date. The release check thus reads registers alone, never the
  // 512-bit vector or the push's priority encoder.
  logic                     lookup_valid_q;
  logic [1:0]               lookup_slot_q;
  logic                     lookup_free;
  logic                     taken_q;
  logic [8:0]               taken_id_q;
  logic                     returned_q;
  logic [8:0]               returned_id_q;
  logic [RELEASE_DEPTH-1:0] release_free;

  assign lookup_free = free_flat[release_q[lookup_slot_q]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q  <= 1'b0;
      release_fresh_q <= '0;
      taken_q         <= 1'b0;
      returned_q      <= 1'b0;
    end else begin
      lookup_valid_q <= release_push;
      taken_q        <= push;
      returned_q     <= release_done_q;
      for (int k = 0; k < RELEASE_DEPTH; k++) begin
        if (release_push && (release_write_q == 2'(k))) begin
          release_fresh_q[k] <= 1'b1;
        end else if (lookup_valid_q && (lookup_slot_q == 2'(k))) begin
          release_fresh_q[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      lookup_slot_q <= release_write_q;
    end
    taken_id_q    <= {group_q, candidate_bit};
    returned_id_q <= release_done_id_q;
  end

  for (genvar k = 0; k < RELEASE_DEPTH; k++) begin : g_release_free
    assign release_free[k] = (release_free_q[k] && !(taken_q && (taken_id_q == release_q[k])))
                             || (returned_q && (returned_id_q == release_q[k]));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RELEASE_DEPTH; k++) begin
      if (lookup_valid_q && (lookup_slot_q == 2'(k))) begin
        release_free_q[k] <= lookup_free;
      end else begin
        release_free_q[k] <= release_free[k];
      end
    end
  end

  // ---------------------------------------------------------------
  // Release check
  // ---------------------------------------------------------------
  logic [8:0]   head_id;
  logic         head_valid;
  logic         head_free;
  logic [1:0]   head_prefetched;
  logic         head_busy;
  logic         head_in_flight;
  logic         head_drop;
  logic         head_go;
  logic         capture_valid_q;
  logic [8:0]   capture_id_q;
  logic         stage_valid_q;
  logic [8:0]   stage_id_q;

  assign head_id    = release_q[release_read_q];
  assign head_valid = (release_count_q != 3'd0) && !release_fresh_q[release_read_q];
  assign head_free  = release_free[release_read_q];

  // A prefetched ID is free or belongs to a packet being received
  for (genvar k = 0; k < 2; k++) begin : g_prefetch_match
    assign head_prefetched[k] = (prefetch_count_q > 2'(k)) && (prefetch_in_order[k] == head_id);
  end

  always_comb begin
    head_busy = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (busy_valid[k] && (busy_id[k] == head_id)) begin
        head_busy = 1'b1;
      end
    end
  end

  assign head_in_flight = (capture_valid_q && (capture_id_q == head_id))
                          || (stage_valid_q && (stage_id_q == head_id))
                          || (release_done_q && (release_done_id_q == head_id));
  // Only a packet whose descriptor has been taken is held by a core. A
  // release of any other ID is dropped at once, so that it can neither free
  // a later packet with that ID nor hold up the queue.
  assign head_drop      = head_valid && (head_free || |head_prefetched || head_busy || head_in_flight);
  assign head_go        = head_valid && !head_drop;

  // ---------------------------------------------------------------
  // Capture and invalidate stages
  // ---------------------------------------------------------------
  // A read output is valid only in the cycle after the read, so the capture
  // stage takes the header line fields of its entry into a register of its
  // own, and keeps them there while the invalidate stage holds. The
  // invalidate stage works from a register alone: no map read output
  // reaches the stash write compare, the stage's hold or the release queue.
  // The map macros are read only for the head of the release queue, and
  // their enables and addresses never wait for a read output.
  logic             capture_fresh_q;
  logic [21:0]      capture_entry_q;
  logic [21:0]      capture_entry;
  logic             capture_free;
  logic [1:0]       stage_done_q;
  logic [21:0]      stage_entry_q;
  logic [1:0]       line_valid;
  logic [1:0]       line_clash;
  logic [1:0]       line_issue;
  logic [1:0]       line_settled;
  logic [1:0][1:0]  line_bank;
  logic [1:0][5:0]  line_set;
  logic [1:0][1:0]  line_way;
  logic             stage_finish;
  logic             stage_hold;
  logic             read_blocked;
  logic             read_enable;
  logic             head_read;

  // Only the header line fields of an entry are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] map_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capture_entry = capture_fresh_q ? map_rdata[capture_id_q[0]][21:0] : capture_entry_q;

  always_ff @(posedge clk) begin
    if (capture_fresh_q) begin
      capture_entry_q <= map_rdata[capture_id_q[0]][21:0];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_line
    assign line_valid[j] = stage_entry_q[11*j];
    assign line_bank[j]  = stage_entry_q[11*j+1 +: 2];
    assign line_set[j]   = stage_entry_q[11*j+3 +: 6];
    assign line_way[j]   = stage_entry_q[11*j+9 +: 2];

    // No invalidate enters the same bank and way as a stash write
    assign line_clash[j]   = stash_load && (stash_bank == line_bank[j]) && (stash_way == line_way[j]);
    assign line_issue[j]   = stage_valid_q && !stage_done_q[j] && line_valid[j] && !line_clash[j];
    assign line_settled[j] = stage_done_q[j] || !line_valid[j] || !line_clash[j];
  end

  // The head's map read waits neither for the release check nor for the
  // stages, which keeps both off the macro pins. A read for a release that
  // is dropped, or that meets a full capture stage, is discarded.
  assign stage_finish = stage_valid_q && (&line_settled);
  assign stage_hold   = stage_valid_q && !stage_finish;
  assign capture_free = !capture_valid_q || !stage_hold;
  assign read_blocked = map_write_q && (map_id_q[0] == head_id[0]);
  assign read_enable  = head_valid && !read_blocked;
  assign head_read    = head_go && read_enable && capture_free;
  assign release_pop  = head_drop || head_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_fresh_q <= 1'b0;
    end else if (capture_free) begin
      capture_valid_q <= head_read;
      capture_fresh_q <= head_read;
    end else begin
      capture_fresh_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_free) begin
      capture_id_q <= head_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_done_q  <= '0;
    end else if (stage_hold) begin
      stage_done_q  <= stage_done_q | line_issue;
    end else begin
      stage_valid_q <= capture_valid_q;
      stage_done_q  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_hold) begin
      stage_id_q    <= capture_id_q;
      stage_entry_q <= capture_entry;
    end
  end

  // The ID returns to the free list one edge after its last invalidate
  // is issued. The register keeps the map read output off the free list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_done_q <= 1'b0;
    end else begin
      release_done_q <= stage_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_finish) begin
      release_done_id_q <= stage_id_q;
    end
  end

  // Set and way follow the bank alone, so the stash write compare
  // reaches only the valid bits. Both lines of a packet are in
  // different banks.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      inv_load[k] = (line_issue[0] && (line_bank[0] == 2'(k))) || (line_issue[1] && (line_bank[1] == 2'(k)));
      if (line_bank[0] == 2'(k)) begin
        inv_load_set[k] = line_set[0];
        inv_load_way[k] = line_way[0];
      end else begin
        inv_load_set[k] = line_set[1];
        inv_load_way[k] = line_way[1];
      end
    end
  end

  assign inv_fields_valid = stage_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_dropped <= 1'b0;
    end else begin
      release_dropped <= head_drop;
    end
  end

  // ---------------------------------------------------------------
  // Line map macros, interleaved on ID bit 0
  // ---------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_map
    logic map_macro_write;
    logic map_macro_read;

    assign map_macro_write = map_write_q && (map_id_q[0] == 1'(m));
    assign map_macro_read  = read_enable && (head_id[0] == 1'(m));

    pbc_sram_256x64 u_map (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (map_macro_write || map_macro_read),
      .we      (map_macro_write),
      .addr    (map_macro_write ? map_id_q[8:1] : head_id[8:1]),
      .wdata   (map_entry),
      .rdata   (map_rdata[m])
    );
  end

endmodule
