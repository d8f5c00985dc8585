// ---------------------------------------------------------------
// pbc_model_pkg.sv: reference model and scoreboard of Flense-PBC
// ---------------------------------------------------------------
package pbc_model_pkg;

  // ===============================================================
  // Sizes, codes and registers
  // ===============================================================
  localparam int PACKET_IDS   = 512;
  localparam int SLOT_LINES   = 256;
  localparam int LENGTH_LIMIT = 16383;
  localparam int HEADER_LIMIT = 127;

  // release accepted to its invalidates at the tag macros, without contention
  localparam int INVALIDATE_CYCLES = 8;

  // release accepted to the check of its ID at the head of the release
  // queue, without contention. The ID's state after this edge decides.
  localparam int RELEASE_CHECK_CYCLES = 2;

  // An acted-on release can wait at the head for the line map and so move
  // the checks behind it later by a time that is not specified. Where a
  // release is dropped this soon after one that was acted on, the bench must
  // not take its ID's descriptor within as many cycles of the drop.
  localparam int RELEASE_OPEN_CYCLES = 32;

  // ingress line accepted to its data-macro write edge, which nothing delays
  localparam int STASH_CYCLES = 5;

  // The time from a release taking effect to its ID being back on the free
  // list is not specified. An ID counts as possibly free from the release on,
  // and as certainly free this many cycles later.
  localparam int FREE_SLACK_CYCLES = 32;

  localparam logic [1:0] RSP_HIT         = 2'd0;
  localparam logic [1:0] RSP_CORRECTED   = 2'd1;
  localparam logic [1:0] RSP_UNCORRECTED = 2'd2;
  localparam logic [1:0] RSP_MISS        = 2'd3;

  localparam logic [15:0] ADDR_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_BASE       = 16'h0004;
  localparam logic [15:0] ADDR_INJECT     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS     = 16'h000C;
  localparam logic [15:0] ADDR_ERR_CORR   = 16'h0010;
  localparam logic [15:0] ADDR_ERR_UNCORR = 16'h0014;
  localparam logic [15:0] ADDR_REL_DROP   = 16'h0018;
  localparam logic [15:0] ADDR_TRUNC      = 16'h001C;
  localparam logic [15:0] ADDR_PKT_COUNT  = 16'h0020;

  localparam int RESET_HDR_LINES = 2;

  // status counters that clear on read
  localparam int COUNTER_ERR_CORR   = 0;
  localparam int COUNTER_ERR_UNCORR = 1;
  localparam int COUNTER_REL_DROP   = 2;
  localparam int COUNTER_TRUNC      = 3;
  localparam int COUNTERS           = 4;
  localparam int COUNTER_LIMIT      = 65535;

  localparam int ID_FREE      = 0;
  localparam int ID_FLIGHT    = 1;
  localparam int ID_TAKEN     = 2;
  localparam int ID_RELEASING = 3;

  typedef struct packed {
    logic [6:0] hdr_len;
    logic [1:0] vlans;
    logic [1:0] l3;
    logic       ip_options;
    logic [1:0] l4;
    logic       hdr_len_min;
  } header_t;

  // ===============================================================
  // Header parsing
  // ===============================================================
  function automatic logic [7:0] line_byte(logic [511:0] line, int index);
    return line[8*index +: 8];
  endfunction

  function automatic bit vlan_type(logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88A8;
  endfunction

  function automatic header_t parse_header(logic [511:0] line);
    header_t     header;
    int          type_at;
    int          vlans;
    logic [15:0] ether_type;
    logic [7:0]  first;
    logic [7:0]  protocol;
    int          l3_start;
    int          l4_start;
    int          header_end;
    int          offset;

    header     = '0;
    type_at    = 12;
    vlans      = 0;
    protocol   = 8'd0;
    l4_start   = 0;
    ether_type = {line_byte(line, 12), line_byte(line, 13)};

    // EtherType and up to two VLAN tags
    while (vlan_type(ether_type) && vlans < 2) begin
      vlans++;
      type_at += 4;
      ether_type = {line_byte(line, type_at), line_byte(line, type_at + 1)};
    end
    header.vlans = 2'(vlans);
    l3_start     = type_at + 2;
    header_end   = l3_start;
    first        = line_byte(line, l3_start);

    // L3
    if (vlan_type(ether_type)) begin
      header.l3 = 2'd0;
    end else if (ether_type == 16'h0800 && first[7:4] == 4'd4 && first[3:0] >= 4'd5) begin
      header.l3         = 2'd1;
      header.ip_options = first[3:0] > 4'd5;
      l4_start          = l3_start + 4 * int'(first[3:0]);
      protocol          = line_byte(line, l3_start + 9);
    end else if (ether_type == 16'h86DD && first[7:4] == 4'd6) begin
      header.l3 = 2'd2;
      l4_start  = l3_start + 40;
      protocol  = line_byte(line, l3_start + 6);
    end

    // L4
    if (header.l3 != 2'd0) begin
      header_end = l4_start;
      if (protocol == 8'd6) begin
        header.l4 = 2'd1;
        if (l4_start + 12 > 63) begin
          header.hdr_len_min = 1'b1;
          header_end         = l4_start + 20;
        end else begin
          offset = int'(line_byte(line, l4_start + 12)) >> 4;
          if (offset < 5) begin
            offset = 5;
          end
          header_end = l4_start + 4 * offset;
        end
      end else if (protocol == 8'd17) begin
        header.l4  = 2'd2;
        header_end = l4_start + 8;
      end
    end

    if (header_end > HEADER_LIMIT) begin
      header_end = HEADER_LIMIT;
    end
    header.hdr_len = 7'(header_end);
    return header;
  endfunction

  function automatic bit line1_holds_headers(header_t header);
    return header.hdr_len > 7'd64 || header.hdr_len_min;
  endfunction

  function automatic bit line_stashed(int index, int hdr_lines, int line_count, header_t header);
    int lines_kept;
    lines_kept = (hdr_lines == 3) ? 2 : hdr_lines;
    if (index == 0) begin
      return lines_kept >= 1;
    end
    if (index == 1) begin
      return lines_kept == 2 && line_count > 1 && line1_holds_headers(header);
    end
    return 1'b0;
  endfunction

  // ===============================================================
  // Addressing
  // ===============================================================
  function automatic logic [31:0] line_addr(logic [14:0] base, int id, int index);
    return {base, 9'(id), 8'(index)};
  endfunction

  function automatic logic [7:0] fold_index(logic [33:0] line_address);
    return line_address[7:0] ^ line_address[15:8] ^ line_address[23:16] ^ line_address[31:24]
           ^ {6'b0, line_address[33:32]};
  endfunction

  function automatic int read_bank(logic [33:0] line_address);
    logic [7:0] index;
    index = fold_index(line_address);
    return int'(index[1:0]);
  endfunction

  function automatic int read_set(logic [33:0] line_address);
    logic [7:0] index;
    index = fold_index(line_address);
    return int'(index[7:2]);
  endfunction

  function automatic int header_way(int id, int index);
    return 2 * ((id >> 8) & 1) + (index & 1);
  endfunction

  // ===============================================================
  // Descriptor and stored data
  // ===============================================================
  function automatic logic [63:0] descriptor(int id, int length, logic [15:0] flow, bit stash0,
                                             bit stash1, bit truncated, header_t header);
    logic [63:0] word;
    word        = '0;
    word[8:0]   = 9'(id);
    word[22:9]  = 14'(length);
    word[38:23] = flow;
    word[39]    = stash0;
    word[40]    = stash1;
    word[41]    = truncated;
    word[48:42] = header.hdr_len;
    word[50:49] = header.vlans;
    word[52:51] = header.l3;
    word[53]    = header.ip_options;
    word[55:54] = header.l4;
    word[56]    = header.hdr_len_min;
    return word;
  endfunction

  function automatic string descriptor_text(logic [63:0] word);
    return $sformatf("id %0d length %0d flow %h stash %b%b trunc %b hdr_len %0d vlans %0d l3 %0d opt %b l4 %0d min %b rsvd %h",
                     word[8:0], word[22:9], word[38:23], word[40], word[39], word[41], word[48:42],
                     word[50:49], word[52:51], word[53], word[55:54], word[56], word[63:57]);
  endfunction

  // ===============================================================
  // SEC-DED code and memory faults
  // ===============================================================
  // Fault keys of the macro models under +mem_faults
  localparam logic [23:0] DATA_FAULT_KEY  = 24'hC0DEEC;
  localparam logic [31:0] CHECK_FAULT_KEY = 32'hEC51DE0B;
  localparam logic [14:0] TAG_FAULT_BASE  = 15'h6ECC;

  // Column of data bit j: the weight-3 bytes in ascending order for bits 0
  // to 55, then 8'h1F rotated left by j - 56
  function automatic logic [63:0][7:0] code_columns();
    logic [63:0][7:0] columns;
    int               found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[found] = 8'(value);
        found++;
      end
    end
    for (int turn = 0; turn < 8; turn++) begin
      columns[56 + turn] = 8'({8'h1F, 8'h1F} >> (8 - turn));
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] CODE_COLUMNS = code_columns();

  function automatic logic [7:0] check_byte(logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (word[bit_index]) begin
        check ^= CODE_COLUMNS[bit_index];
      end
    end
    return check;
  endfunction

  // bits that the data macro model inverts in a written word
  function automatic logic [63:0] data_fault(logic [63:0] word);
    logic [63:0] flips;
    flips = '0;
    if (word[23:0] == DATA_FAULT_KEY) begin
      if (word[25:24] >= 2'd1) flips[word[31:26]] = 1'b1;
      if (word[25:24] >= 2'd2) flips[word[37:32]] = !flips[word[37:32]];
    end
    return flips;
  endfunction

  // bits that the check-bit macro model inverts in a written word
  function automatic logic [63:0] check_fault(logic [63:0] check);
    logic [63:0] flips;
    flips = '0;
    if (check[63:32] == CHECK_FAULT_KEY) begin
      if (check[7:6] >= 2'd1) flips[check[5:0]] = 1'b1;
      if (check[7:6] >= 2'd2) flips[check[13:8]] = !flips[check[13:8]];
    end
    return flips;
  endfunction

  // A stored line as a read returns it: each word with a single error is
  // corrected, and one with a double error is passed as stored.
  function automatic void read_stored(logic [511:0] data, logic [1:0] inject, bit faults,
                                      output logic [511:0] result, output logic [1:0] status);
    logic [511:0] written;
    logic [63:0]  check;
    logic [63:0]  check_flips;
    logic [7:0]   syndrome;
    logic [63:0]  word;
    int           bad_bit;
    bit           corrected;
    bit           uncorrected;
    for (int index = 0; index < 8; index++) begin
      check[8*index +: 8] = check_byte(data[64*index +: 64]);
    end
    written    = data;
    written[0] = data[0] ^ (inject == 2'd1 || inject == 2'd2);
    written[1] = data[1] ^ (inject == 2'd2);
    check_flips = faults ? check_fault(check) : '0;
    corrected   = 1'b0;
    uncorrected = 1'b0;
    for (int index = 0; index < 8; index++) begin
      word     = written[64*index +: 64];
      word    ^= faults ? data_fault(word) : '0;
      syndrome = check_byte(word) ^ check[8*index +: 8] ^ check_flips[8*index +: 8];
      bad_bit  = -1;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (syndrome == CODE_COLUMNS[bit_index]) begin
          bad_bit = bit_index;
        end
      end
      if (bad_bit >= 0) begin
        word[bad_bit] = !word[bad_bit];
        corrected     = 1'b1;
      end else if ($countones(syndrome) == 1) begin
        corrected = 1'b1;
      end else if (syndrome != '0) begin
        uncorrected = 1'b1;
      end
      result[64*index +: 64] = word;
    end
    status = uncorrected ? RSP_UNCORRECTED : corrected ? RSP_CORRECTED : RSP_HIT;
  endfunction

  function automatic logic [63:0] keep_mask(int bytes);
    if (bytes >= 64) begin
      return '1;
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // ===============================================================
  // Status counters
  // ===============================================================
  function automatic logic [15:0] counter_address(int counter);
    case (counter)
      COUNTER_ERR_CORR:   return ADDR_ERR_CORR;
      COUNTER_ERR_UNCORR: return ADDR_ERR_UNCORR;
      COUNTER_REL_DROP:   return ADDR_REL_DROP;
      default:            return ADDR_TRUNC;
    endcase
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNTER_ERR_CORR:   return "ERR_CORR";
      COUNTER_ERR_UNCORR: return "ERR_UNCORR";
      COUNTER_REL_DROP:   return "REL_DROP";
      default:            return "TRUNC";
    endcase
  endfunction

  // ===============================================================
  // Stimulus random numbers
  // ===============================================================
  class pbc_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int count);
      if (count <= 1) begin
        return 0;
      end
      return int'(next() % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] line();
      logic [511:0] data;
      for (int word = 0; word < 16; word++) begin
        data[32*word +: 32] = next();
      end
      return data;
    endfunction
  endclass

  // ===============================================================
  // Packets, reads and stashed lines
  // ===============================================================
  class pbc_packet;
    int           serial;
    logic [511:0] lines[$];
    int           last_bytes;
    logic [15:0]  flow;
    string        label;

    // traffic engine controls
    bit           hold;
    bit           no_read;
    int           probe_line;
    bit           desc_read;
    int           desc_read_line;
    bit           desc_read_miss;
    int           predicted_id;
    int           reads_open;
    bit           release_queued;

    // sampled at the first line
    bit           started;
    bit           neutral;
    int           hdr_lines;
    logic [14:0]  base;
    logic [1:0]   inject;
    header_t      header;
    bit           stash[2];
    longint       first_cycle;
    longint       line_cycle[2];
    logic [PACKET_IDS-1:0] maybe_free;
    int           order_id;
    int           unresolved_from;

    // progress
    int           lines_accepted;
    bit           complete;
    int           tail_expected;
    int           tail_seen;
    int           id;
    bit           resolved;
    bit           desc_taken;
    longint       desc_cycle;
    bit           release_sent;
    longint       release_cycle;

    function new();
      serial          = -1;
      last_bytes      = 64;
      flow            = '0;
      label           = "";
      hold            = 1'b0;
      no_read         = 1'b0;
      probe_line      = -1;
      desc_read       = 1'b0;
      desc_read_line  = -1;
      desc_read_miss  = 1'b0;
      predicted_id    = -1;
      reads_open      = 0;
      release_queued  = 1'b0;
      started         = 1'b0;
      neutral         = 1'b0;
      hdr_lines       = RESET_HDR_LINES;
      base            = '0;
      inject          = '0;
      header          = '0;
      stash[0]        = 1'b0;
      stash[1]        = 1'b0;
      first_cycle     = -1;
      line_cycle[0]   = -1;
      line_cycle[1]   = -1;
      maybe_free      = '0;
      order_id        = -1;
      unresolved_from = -1;
      lines_accepted  = 0;
      complete        = 1'b0;
      tail_expected   = 0;
      tail_seen       = 0;
      id              = -1;
      resolved        = 1'b0;
      desc_taken      = 1'b0;
      desc_cycle      = -1;
      release_sent    = 1'b0;
      release_cycle   = -1;
    endfunction

    function int line_count();
      return lines.size();
    endfunction

    function int full_length();
      return 64 * (lines.size() - 1) + last_bytes;
    endfunction

    function bit truncated();
      return full_length() > LENGTH_LIMIT;
    endfunction

    function int desc_length();
      return truncated() ? LENGTH_LIMIT : full_length();
    endfunction

    function logic [63:0] keep(int index);
      return (index == lines.size() - 1) ? keep_mask(last_bytes) : '1;
    endfunction

    function logic [39:0] read_address(int index, logic [5:0] low_bits);
      return {2'b00, line_addr(base, id, index), low_bits};
    endfunction
  endclass

  class pbc_read;
    logic [39:0]  addr;
    logic [7:0]   tag;
    int           bank;
    longint       accept_cycle;
    longint       valid_cycle;
    longint       transfer_cycle;
    logic [1:0]   status;
    logic [511:0] data;
    pbc_packet    target;
    bit           timed;
    bit           must_miss;

    function new();
      addr           = '0;
      tag            = '0;
      bank           = 0;
      accept_cycle   = -1;
      valid_cycle    = -1;
      transfer_cycle = -1;
      status         = '0;
      data           = '0;
      target         = null;
      timed          = 1'b0;
      must_miss      = 1'b0;
    endfunction
  endclass

  class pbc_line_event;
    pbc_packet     owner;
    int            index;
    longint        accept_cycle;
    logic [511:0]  data;
    logic [1:0]    status;
    pbc_line_event older;

    function new();
      owner        = null;
      index        = 0;
      accept_cycle = -1;
      data         = '0;
      status       = RSP_HIT;
      older        = null;
    endfunction
  endclass

  class pbc_release;
    int        id;
    pbc_packet owner;
    longint    accept_cycle;
    longint    check_cycle;
    bit        open;
    longint    start_cycle;

    function new();
      id           = -1;
      owner        = null;
      accept_cycle = -1;
      check_cycle  = -1;
      open         = 1'b0;
      start_cycle  = -1;
    endfunction
  endclass

  // ===============================================================
  // Scoreboard
  // ===============================================================
  class pbc_model;
    string   test_name;
    longint  now;
    int      errors;

    // Uncontended runs: a read 2 cycles after its line hits, and a read
    // INVALIDATE_CYCLES after a release misses.
    bit      strict;

    // the macro models invert stored bits as +mem_faults gives
    bit      mem_faults;

    // configuration as the core domain applies it
    int          hdr_lines;
    logic [14:0] base;
    logic [1:0]  inject;
    bit          window_open;

    int          serial_next;
    pbc_packet   unresolved[$];
    pbc_packet   desc_order[$];
    pbc_packet   tail_owner[$];
    int          tail_index[$];
    longint      tail_cycle[$];
    int          serial_id[int];

    int          id_state[PACKET_IDS];
    pbc_packet   id_owner[PACKET_IDS];
    logic [PACKET_IDS-1:0] free_sure;
    logic [PACKET_IDS-1:0] free_maybe;
    pbc_release  checking[$];
    pbc_release  dropped_open[$];
    pbc_release  checked_last;
    pbc_release  release_order[$];
    pbc_release  freeing[$];
    longint      freeing_after[$];
    longint      release_effect_last;

    // IDs go in order from reset until the first release
    int          starts_since_reset;
    bit          released_since_reset;

    // a new base is first used while no packet is in flight
    bit          base_seen;
    logic [14:0] base_started;
    bit          neutral_since_base;

    pbc_line_event history[bit [33:0]];

    pbc_read     outstanding[int];
    int          bank_order_0[$];
    int          bank_order_1[$];
    int          bank_order_2[$];
    int          bank_order_3[$];
    pbc_read     answered[$];

    // events since rst_n
    int          rel_drop;
    int          truncated_packets;
    int          packets_taken;
    int          corrected;
    int          uncorrected;

    // Events that reads have taken out of each counter since rst_n, and the
    // events seen when cfg_rst_n cut short a read that may have cleared it
    // (-1 if none)
    int          counter_taken[COUNTERS];
    int          counter_cut[COUNTERS];

    // statistics
    int          reads_judged;
    int          reads_hit;
    int          reads_missed;
    int          reads_second_cycle;
    int          reads_after_release;
    int          lines_stashed;

    function new(string name);
      test_name           = name;
      now                 = 0;
      errors              = 0;
      strict              = 1'b0;
      mem_faults          = 1'b0;
      hdr_lines           = RESET_HDR_LINES;
      base                = '0;
      inject              = '0;
      window_open         = 1'b0;
      serial_next         = 0;
      reads_judged        = 0;
      reads_hit           = 0;
      reads_missed        = 0;
      reads_second_cycle  = 0;
      reads_after_release = 0;
      lines_stashed       = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, now, message);
    endfunction

    // ---------------------------------------------------------------
    // Core reset
    // ---------------------------------------------------------------
    function void core_reset();
      unresolved.delete();
      desc_order.delete();
      tail_owner.delete();
      tail_index.delete();
      tail_cycle.delete();
      serial_id.delete();
      for (int id = 0; id < PACKET_IDS; id++) begin
        id_state[id]    = ID_FREE;
        id_owner[id]    = null;
      end
      free_sure           = '1;
      free_maybe          = '0;
      checking.delete();
      dropped_open.delete();
      checked_last        = null;
      release_order.delete();
      freeing.delete();
      freeing_after.delete();
      release_effect_last = 0;
      starts_since_reset   = 0;
      released_since_reset = 1'b0;
      base_seen            = 1'b0;
      neutral_since_base   = 1'b0;
      history.delete();
      outstanding.delete();
      bank_order_0.delete();
      bank_order_1.delete();
      bank_order_2.delete();
      bank_order_3.delete();
      answered.delete();
      rel_drop            = 0;
      truncated_packets   = 0;
      packets_taken       = 0;
      corrected           = 0;
      uncorrected         = 0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counter_taken[counter] = 0;
        counter_cut[counter]   = -1;
      end
    endfunction

    // ---------------------------------------------------------------
    // Ingress
    // ---------------------------------------------------------------
    function void start_packet(pbc_packet packet);
      int available;
      packet.serial      = serial_next;
      serial_next++;
      packet.started     = 1'b1;
      packet.first_cycle = now;
      packet.neutral     = window_open;
      packet.hdr_lines   = hdr_lines;
      packet.base        = base;
      packet.inject      = inject;
      packet.header      = parse_header(packet.lines[0]);
      packet.stash[0]    = line_stashed(0, hdr_lines, packet.line_count(), packet.header);
      packet.stash[1]    = line_stashed(1, hdr_lines, packet.line_count(), packet.header);
      if (window_open && (packet.line_count() != 1 || hdr_lines == 0)) begin
        fail($sformatf("bench: packet %s of %0d lines started while the configuration changes",
                       packet.label, packet.line_count()));
      end

      // new base
      if (packet.neutral) begin
        neutral_since_base = 1'b1;
      end else begin
        if (base_seen && !neutral_since_base && packet.base != base_started && packets_in_flight() > 0) begin
          fail($sformatf("packet %0d started with the new base %h while %0d packets were in flight",
                         packet.serial, packet.base, packets_in_flight()));
        end
        base_seen          = 1'b1;
        base_started       = packet.base;
        neutral_since_base = 1'b0;
      end

      // ID snapshot
      available = $countones(free_sure | free_maybe) - unresolved.size();
      if (available <= 0) begin
        fail($sformatf("first line of packet %0d accepted while no packet ID was free", packet.serial));
      end
      packet.maybe_free      = free_sure | free_maybe;
      packet.order_id        = released_since_reset ? -1 : starts_since_reset;
      starts_since_reset++;
      packet.unresolved_from = (unresolved.size() > 0) ? unresolved[0].serial : packet.serial;
      unresolved.push_back(packet);
      desc_order.push_back(packet);
    endfunction

    function void line_accepted(pbc_packet packet, int index);
      if (index == 0) begin
        start_packet(packet);
      end
      packet.lines_accepted++;
      if (index < 2) begin
        packet.line_cycle[index] = now;
      end
      if (index < SLOT_LINES && !(index < 2 && packet.stash[index])) begin
        tail_owner.push_back(packet);
        tail_index.push_back(index);
        tail_cycle.push_back(now);
        packet.tail_expected++;
      end
      if (index < 2 && packet.stash[index] && packet.resolved) begin
        register_line(packet, index);
      end
      if (index == packet.line_count() - 1) begin
        packet.complete = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------
    // Packet IDs
    // ---------------------------------------------------------------
    function void resolve();
      pbc_packet packet;
      while (unresolved.size() > 0 && unresolved[0].id >= 0) begin
        packet = unresolved.pop_front();
        check_allocation(packet);
        serial_id[packet.serial] = packet.id;
        take_id(packet);
        packet.resolved = 1'b1;
        for (int index = 0; index < 2; index++) begin
          if (packet.stash[index] && packet.lines_accepted > index) begin
            register_line(packet, index);
          end
        end
      end
    endfunction

    // From reset the IDs go in order until the first release. Later any ID
    // that is not in flight may be taken, and only that is checked.
    function void check_allocation(pbc_packet packet);
      logic [PACKET_IDS-1:0] maybe;
      maybe = packet.maybe_free;
      for (int serial = packet.unresolved_from; serial < packet.serial; serial++) begin
        if (serial_id.exists(serial)) begin
          maybe[serial_id[serial]] = 1'b0;
        end
      end
      if (packet.order_id >= 0 && packet.id != packet.order_id) begin
        fail($sformatf("packet %0d (%s) got ID %0d, expected %0d, as IDs go in order from reset until the first release (cycle %0d)",
                       packet.serial, packet.label, packet.id, packet.order_id, packet.first_cycle));
      end
      if (!maybe[packet.id]) begin
        fail($sformatf("packet %0d (%s) got ID %0d, which was not free at its first line (cycle %0d)",
                       packet.serial, packet.label, packet.id, packet.first_cycle));
      end
    endfunction

    function void take_id(pbc_packet packet);
      int id;
      id = packet.id;
      if (id_state[id] == ID_FLIGHT || id_state[id] == ID_TAKEN) begin
        fail($sformatf("ID %0d given to packet %0d while packet %0d still holds it",
                       id, packet.serial, id_owner[id].serial));
      end
      id_state[id]   = ID_FLIGHT;
      id_owner[id]   = packet;
      free_sure[id]  = 1'b0;
      free_maybe[id] = 1'b0;
    endfunction

    function int predict_id();
      if (released_since_reset || starts_since_reset >= PACKET_IDS) begin
        return -1;
      end
      return starts_since_reset;
    endfunction

    function int packets_in_flight();
      int count;
      count = unresolved.size();
      for (int id = 0; id < PACKET_IDS; id++) begin
        if (id_state[id] == ID_FLIGHT || id_state[id] == ID_TAKEN) begin
          count++;
        end
      end
      return count;
    endfunction

    function int ids_in_flight();
      return PACKET_IDS - $countones(free_sure | free_maybe);
    endfunction

    // ---------------------------------------------------------------
    // Tail port and descriptors
    // ---------------------------------------------------------------
    function longint tail_head_cycle();
      return (tail_cycle.size() > 0) ? tail_cycle[0] : -1;
    endfunction

    function void tail_transfer(logic [31:0] address, logic [511:0] data);
      pbc_packet   packet;
      int          index;
      logic [31:0] expected;
      if (tail_owner.size() == 0) begin
        fail($sformatf("tail line %h with no line expected", address));
        return;
      end
      packet = tail_owner.pop_front();
      index  = tail_index.pop_front();
      void'(tail_cycle.pop_front());
      if (packet.neutral) begin
        fail($sformatf("tail line %h of packet %0d, which has only a stashed line", address, packet.serial));
      end
      if (packet.id < 0) begin
        if (address[31:17] != packet.base || address[7:0] != 8'(index)) begin
          fail($sformatf("tail address %h of packet %0d line %0d: base or line wrong (base %h)",
                         address, packet.serial, index, packet.base));
        end
        packet.id = int'(address[16:8]);
      end
      expected = line_addr(packet.base, packet.id, index);
      if (address != expected) begin
        fail($sformatf("tail address %h, expected %h (packet %0d line %0d)", address, expected,
                       packet.serial, index));
      end
      if (data != packet.lines[index]) begin
        fail($sformatf("tail data of packet %0d line %0d differs: %h expected %h", packet.serial,
                       index, data, packet.lines[index]));
      end
      packet.tail_seen++;
      resolve();
    endfunction

    function void desc_visible();
      pbc_packet packet;
      if (desc_order.size() == 0) begin
        fail("descriptor valid with no packet waiting for one");
        return;
      end
      packet = desc_order[0];
      if (!packet.complete) begin
        fail($sformatf("descriptor of packet %0d before its last line was accepted", packet.serial));
      end
      if (packet.tail_seen != packet.tail_expected) begin
        fail($sformatf("descriptor of packet %0d shown after %0d of its %0d tail lines were taken",
                       packet.serial, packet.tail_seen, packet.tail_expected));
      end

      // no stash write reaches its macros before edge STASH_CYCLES of its line
      for (int index = 0; index < 2; index++) begin
        if (!packet.neutral && packet.stash[index] && packet.line_cycle[index] >= 0
            && now <= packet.line_cycle[index] + longint'(STASH_CYCLES)) begin
          fail($sformatf("descriptor of packet %0d shown %0d cycles after its line %0d was accepted, not after the line's stash write, which reaches its macros at edge %0d at the earliest",
                         packet.serial, now - packet.line_cycle[index], index, STASH_CYCLES));
        end
      end
    endfunction

    function pbc_packet desc_transfer(logic [63:0] word);
      pbc_packet   packet;
      logic [63:0] expected;
      if (desc_order.size() == 0) begin
        fail($sformatf("descriptor %s with no packet", descriptor_text(word)));
        return null;
      end
      packet = desc_order.pop_front();
      if (packet.id < 0) begin
        packet.id = int'(word[8:0]);
      end
      expected = descriptor(packet.id, packet.desc_length(), packet.flow, packet.stash[0],
                            packet.stash[1], packet.truncated(), packet.header);
      if (word != expected) begin
        fail($sformatf("descriptor of packet %0d (%s): got %s, expected %s", packet.serial,
                       packet.label, descriptor_text(word), descriptor_text(expected)));
      end
      packet.desc_taken = 1'b1;
      packet.desc_cycle = now;
      packets_taken++;
      if (packet.truncated()) begin
        truncated_packets++;
      end
      resolve();
      if (id_owner[packet.id] == packet) begin
        id_state[packet.id] = ID_TAKEN;
      end
      while (dropped_open.size() > 0 && now > dropped_open[0].check_cycle + longint'(RELEASE_OPEN_CYCLES)) begin
        void'(dropped_open.pop_front());
      end
      foreach (dropped_open[i]) begin
        if (dropped_open[i].id == packet.id) begin
          fail($sformatf("bench: release of ID %0d, accepted in cycle %0d and dropped, came so soon after an acted-on release that its check may have fallen after this descriptor",
                         packet.id, dropped_open[i].accept_cycle));
        end
      end
      return packet;
    endfunction

    // ---------------------------------------------------------------
    // Releases
    // ---------------------------------------------------------------
    function void start_release(int id);
      id_state[id]   = ID_RELEASING;
      free_maybe[id] = 1'b1;
    endfunction

    // A release is checked at the head of the release queue, in order, and
    // is acted on only if its ID's descriptor has been taken and no release
    // of it has been acted on since. Every other release is dropped.
    function void release_accepted(int id);
      pbc_release record;
      longint     earliest;
      record              = new();
      record.id           = id;
      record.accept_cycle = now;
      record.check_cycle  = now + longint'(RELEASE_CHECK_CYCLES);
      earliest            = (checking.size() > 0) ? checking[$].check_cycle + 1 : -1;
      if (record.check_cycle < earliest) begin
        record.check_cycle = earliest;
      end
      checking.push_back(record);

      // a held packet's release is certain to be acted on from here
      if (id_state[id] == ID_TAKEN && !id_owner[id].release_sent) begin
        id_owner[id].release_sent  = 1'b1;
        id_owner[id].release_cycle = now;
      end
    endfunction

    function void check_release(pbc_release record);
      pbc_packet packet;
      if (checked_last != null && (checked_last.owner != null || checked_last.open)
          && record.accept_cycle + longint'(RELEASE_CHECK_CYCLES)
             <= checked_last.check_cycle + longint'(RELEASE_OPEN_CYCLES)) begin
        record.open = 1'b1;
      end
      checked_last = record;
      if (id_state[record.id] != ID_TAKEN) begin
        rel_drop++;
        if (record.open) begin
          dropped_open.push_back(record);
        end
        return;
      end
      released_since_reset = 1'b1;
      packet               = id_owner[record.id];
      if (!packet.release_sent || packet.release_cycle > record.accept_cycle) begin
        packet.release_cycle = record.accept_cycle;
      end
      packet.release_sent  = 1'b1;
      record.owner         = packet;
      record.start_cycle   = now;
      start_release(record.id);
      release_order.push_back(record);
    endfunction

    // ---------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------
    function pbc_read read_accepted(logic [39:0] address, logic [7:0] tag, pbc_packet target, bit timed);
      pbc_read read;
      read              = new();
      read.addr         = address;
      read.tag          = tag;
      read.bank         = read_bank(address[39:6]);
      read.accept_cycle = now;
      read.target       = target;
      read.timed        = timed;
      if (outstanding.exists(int'(tag))) begin
        fail($sformatf("bench: read tag %0d reused while busy", tag));
      end
      outstanding[int'(tag)] = read;
      case (read.bank)
        0:       bank_order_0.push_back(int'(tag));
        1:       bank_order_1.push_back(int'(tag));
        2:       bank_order_2.push_back(int'(tag));
        default: bank_order_3.push_back(int'(tag));
      endcase
      return read;
    endfunction

    function int bank_head(int bank);
      case (bank)
        0:       return (bank_order_0.size() > 0) ? bank_order_0.pop_front() : -1;
        1:       return (bank_order_1.size() > 0) ? bank_order_1.pop_front() : -1;
        2:       return (bank_order_2.size() > 0) ? bank_order_2.pop_front() : -1;
        default: return (bank_order_3.size() > 0) ? bank_order_3.pop_front() : -1;
      endcase
    endfunction

    function pbc_read read_response(logic [7:0] tag, logic [1:0] status, logic [511:0] data,
                                    longint valid_cycle);
      pbc_read read;
      int      oldest;
      if (!outstanding.exists(int'(tag))) begin
        fail($sformatf("read response with id %0d, which no request is waiting for", tag));
        return null;
      end
      read = outstanding[int'(tag)];
      outstanding.delete(int'(tag));
      oldest = bank_head(read.bank);
      if (oldest != int'(tag)) begin
        fail($sformatf("read %0d of bank %0d answered before read %0d of the same bank", tag,
                       read.bank, oldest));
      end
      read.status         = status;
      read.data           = data;
      read.valid_cycle    = valid_cycle;
      read.transfer_cycle = now;
      if (status == RSP_CORRECTED) begin
        corrected++;
      end
      if (status == RSP_UNCORRECTED) begin
        uncorrected++;
      end
      answered.push_back(read);
      return read;
    endfunction

    function void register_line(pbc_packet packet, int index);
      pbc_line_event line_event;
      logic [33:0]   address;
      if (packet.neutral) begin
        return;
      end
      address                 = {2'b00, line_addr(packet.base, packet.id, index)};
      line_event              = new();
      line_event.owner        = packet;
      line_event.index        = index;
      line_event.accept_cycle = packet.line_cycle[index];
      read_stored(packet.lines[index], packet.inject, mem_faults, line_event.data, line_event.status);
      if (mem_faults && packet.base == TAG_FAULT_BASE) begin
        line_event.data   = '0;
        line_event.status = RSP_MISS;
      end
      line_event.older        = history.exists(address) ? history[address] : null;
      history[address]        = line_event;
      lines_stashed++;
    endfunction

    // A line is certainly in its data macros once it was read 2 cycles after
    // ingress in an uncontended run, or once its descriptor was taken.
    function bit written_by(pbc_line_event line_event, longint cycle);
      pbc_packet packet;
      packet = line_event.owner;
      if (strict && cycle >= line_event.accept_cycle + 2) begin
        return 1'b1;
      end
      return packet.desc_taken && cycle >= packet.desc_cycle;
    endfunction

    function bit invalidated_by(pbc_line_event line_event, longint cycle);
      pbc_packet packet;
      packet = line_event.owner;
      if (!strict || !packet.release_sent) begin
        return 1'b0;
      end
      return cycle >= packet.release_cycle + longint'(INVALIDATE_CYCLES);
    endfunction

    function bit judge_ready(pbc_read read);
      return unresolved.size() == 0 || unresolved[0].first_cycle >= read.transfer_cycle;
    endfunction

    function void judge(pbc_read read);
      pbc_line_event line_event;
      pbc_line_event certain;
      pbc_line_event possible[$];
      logic [33:0]   address;
      bit            matched;
      bit            released;
      string         choices;

      address = read.addr[39:6];
      certain = null;
      line_event = history.exists(address) ? history[address] : null;
      while (line_event != null) begin
        released = line_event.owner.release_sent && line_event.owner.release_cycle <= read.accept_cycle;
        if (line_event.accept_cycle < read.transfer_cycle) begin
          if (written_by(line_event, read.accept_cycle) && !released) begin
            certain = line_event;
            break;
          end
          if (!invalidated_by(line_event, read.accept_cycle)) begin
            possible.push_back(line_event);
          end
          if (written_by(line_event, read.accept_cycle)) begin
            break;
          end
        end
        line_event = line_event.older;
      end

      reads_judged++;
      if (read.status == RSP_MISS) begin
        reads_missed++;
      end else begin
        reads_hit++;
      end

      // a line whose invalidate has certainly landed
      if (read.must_miss) begin
        if (read.status != RSP_MISS || read.data != '0) begin
          fail($sformatf("read %0d of %h (accepted cycle %0d): status %0d, expected a miss, as the line was invalidated before the ID was reused",
                         read.tag, read.addr, read.accept_cycle, read.status));
        end
        return;
      end

      if (certain != null) begin
        if (read.accept_cycle - certain.accept_cycle == 2) begin
          reads_second_cycle++;
        end
        if (read.status != certain.status || read.data != certain.data) begin
          fail($sformatf("read %0d of %h (packet %0d line %0d, accepted cycle %0d, line accepted %0d): status %0d, expected %0d; data %s",
                         read.tag, read.addr, certain.owner.serial, certain.index, read.accept_cycle,
                         certain.accept_cycle, read.status, certain.status,
                         (read.data == certain.data) ? "as expected" :
                         $sformatf("%h expected %h", read.data, certain.data)));
        end
        return;
      end

      if (possible.size() > 0) begin
        reads_after_release++;
      end
      matched = read.status == RSP_MISS && read.data == '0;
      choices = "miss";
      foreach (possible[i]) begin
        choices = {choices, $sformatf(", packet %0d line %0d", possible[i].owner.serial, possible[i].index)};
        if (read.status == possible[i].status && read.data == possible[i].data) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("read %0d of %h (accepted cycle %0d): status %0d, allowed %s", read.tag,
                       read.addr, read.accept_cycle, read.status, choices));
      end
    endfunction

    // ---------------------------------------------------------------
    // Status counters
    // ---------------------------------------------------------------
    function int counter_events(int counter);
      case (counter)
        COUNTER_ERR_CORR:   return corrected;
        COUNTER_ERR_UNCORR: return uncorrected;
        COUNTER_REL_DROP:   return rel_drop;
        default:            return truncated_packets;
      endcase
    endfunction

    // the count once every event seen so far has reached the counter
    function int counter_value(int counter);
      int count;
      count = counter_events(counter) - counter_taken[counter];
      return (count > COUNTER_LIMIT) ? COUNTER_LIMIT : count;
    endfunction

    // A settled read is taken once every event seen before it has reached
    // its counter, and none after it has, so it returns exactly the events
    // that no earlier read took, up to the limit. Events that a read takes
    // during traffic are counted by the model later than by the design, so
    // such a read is checked only through the next settled read.
    function void counter_read(int counter, int value, bit settled, string step);
      int events;
      int expected;
      int lost;
      events = counter_events(counter);
      if (!settled) begin
        counter_taken[counter] += value;
        return;
      end
      expected = counter_value(counter);
      if (counter_taken[counter] > events) begin
        fail($sformatf("%s: reads of %s since rst_n returned %0d events before this one, but only %0d occurred",
                       step, counter_name(counter), counter_taken[counter], events));
      end else if (counter_cut[counter] >= 0) begin
        lost = events - counter_cut[counter];
        lost = (lost > COUNTER_LIMIT) ? COUNTER_LIMIT : lost;
        if (value != expected && value != lost) begin
          fail($sformatf("%s: %s reads %0d after a read that cfg_rst_n cut short, expected %0d if that read was not taken or %0d if it was",
                         step, counter_name(counter), value, expected, lost));
        end
      end else if (value != expected) begin
        fail($sformatf("%s: %s reads %0d, expected %0d (%0d events since rst_n, %0d taken by earlier reads)",
                       step, counter_name(counter), value, expected, events, counter_taken[counter]));
      end
      counter_taken[counter] = events;
      counter_cut[counter]   = -1;
    endfunction

    // a read that cfg_rst_n cut short before its acknowledge, taken while
    // the counter is settled
    function void counter_read_cut(int counter);
      counter_cut[counter] = counter_events(counter);
    endfunction

    // A read that met a burst of events returns the settled count before
    // the burst and any part of the burst, and the next read the rest.
    function void counter_read_split(int counter, int value, int count_before, int burst, string step);
      int most;
      most = (count_before + burst > COUNTER_LIMIT) ? COUNTER_LIMIT : count_before + burst;
      if (value < count_before || value > most) begin
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d, the count before a burst of %0d events and any part of it",
                       step, counter_name(counter), value, count_before, most, burst));
      end
      counter_taken[counter] += value;
    endfunction

    // A read that rst_n cut short returns the count taken before the reset,
    // or is taken again after initialisation and returns the count since.
    function void counter_read_across_reset(int counter, int value, int taken_before, string step);
      int since;
      since = counter_value(counter);
      if (value == since) begin
        counter_taken[counter] = counter_events(counter);
      end else if (value != taken_before) begin
        fail($sformatf("%s: %s reads %0d across rst_n, expected %0d taken before the reset or %0d since it",
                       step, counter_name(counter), value, taken_before, since));
      end
    endfunction

    // ---------------------------------------------------------------
    // Once per cycle
    // ---------------------------------------------------------------
    function void tick();
      pbc_release record;
      longint     effect;
      pbc_read    waiting[$];

      while (checking.size() > 0 && checking[0].check_cycle <= now) begin
        check_release(checking.pop_front());
      end

      // releases take effect in order, the last one no earlier than its start
      while (release_order.size() > 0) begin
        record = release_order.pop_front();
        effect = (record.start_cycle > release_effect_last) ? record.start_cycle : release_effect_last;
        release_effect_last = effect;
        freeing.push_back(record);
        freeing_after.push_back(effect + longint'(FREE_SLACK_CYCLES));
      end
      while (freeing.size() > 0 && now >= freeing_after[0]) begin
        record = freeing.pop_front();
        void'(freeing_after.pop_front());
        if (id_state[record.id] == ID_RELEASING && id_owner[record.id] == record.owner) begin
          id_state[record.id]   = ID_FREE;
          id_owner[record.id]   = null;
          free_sure[record.id]  = 1'b1;
          free_maybe[record.id] = 1'b0;
        end
      end

      resolve();

      foreach (answered[i]) begin
        if (judge_ready(answered[i])) begin
          judge(answered[i]);
        end else begin
          waiting.push_back(answered[i]);
        end
      end
      answered = waiting;
    endfunction

    function bit quiet();
      return unresolved.size() == 0 && desc_order.size() == 0 && tail_owner.size() == 0
             && outstanding.size() == 0 && answered.size() == 0 && checking.size() == 0
             && release_order.size() == 0 && freeing.size() == 0;
    endfunction

    function string progress();
      return $sformatf("unresolved %0d, descriptors due %0d, tail lines due %0d, reads open %0d, reads unjudged %0d, releases unchecked %0d, releases open %0d, IDs freeing %0d",
                       unresolved.size(), desc_order.size(), tail_owner.size(), outstanding.size(),
                       answered.size(), checking.size(), release_order.size(), freeing.size());
    endfunction
  endclass

endpackage
