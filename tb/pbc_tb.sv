// ---------------------------------------------------------------
// pbc_tb.sv: self-checking top-level testbench of Flense-PBC
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module pbc_tb;
  import pbc_model_pkg::*;

  // ===============================================================
  // Design under test
  // ===============================================================
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  logic         ing_tvalid;
  logic         ing_tready;
  logic [511:0] ing_tdata;
  logic [63:0]  ing_tkeep;
  logic         ing_tlast;
  logic [15:0]  ing_tuser;

  logic         tail_valid;
  logic         tail_ready;
  logic [31:0]  tail_addr;
  logic [511:0] tail_data;

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [39:0]  rd_req_addr;
  logic [7:0]   rd_req_id;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [511:0] rd_rsp_data;
  logic [7:0]   rd_rsp_id;
  logic [1:0]   rd_rsp_status;

  logic         rd_rel_valid;
  logic         rd_rel_ready;
  logic [8:0]   rd_rel_id;

  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;

  pbc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tuser     (ing_tuser),
    .tail_valid    (tail_valid),
    .tail_ready    (tail_ready),
    .tail_addr     (tail_addr),
    .tail_data     (tail_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_id     (rd_req_id),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_id     (rd_rsp_id),
    .rd_rsp_status (rd_rsp_status),
    .rd_rel_valid  (rd_rel_valid),
    .rd_rel_ready  (rd_rel_ready),
    .rd_rel_id     (rd_rel_id),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  // ===============================================================
  // Run settings
  // ===============================================================
  localparam int PORT_TAIL    = 0;
  localparam int PORT_DESC    = 1;
  localparam int PORT_RSP     = 2;
  localparam int PORT_INGRESS = 3;
  localparam int PORT_READ    = 4;
  localparam int PORT_RELEASE = 5;

  localparam int GEN_NONE     = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIX      = 2;
  localparam int GEN_TWO_LINE = 3;

  localparam int INIT_CYCLES        = 64;
  localparam int READ_CYCLES        = 10;
  localparam int READ_BOUND         = 13;
  localparam int TAIL_CYCLES        = 3;
  localparam int STALL_LIMIT        = 4000;
  localparam int CFG_ACCESS_LIMIT   = 400;
  localparam int CROWD_RELEASES     = 64;
  localparam int HOUSE_WAIT         = 300;
  localparam int DROP_SETTLE        = 40;
  localparam int RATE_READS         = 5000;
  localparam int RATE_SKIP          = 200;
  localparam int RATE_WINDOW        = 4000;
  localparam int EVENT_SWEEP_LIMIT  = 120;
  localparam int SATURATING_DROPS   = 65540;
  localparam int SATURATING_READS   = 65540;
  localparam int SUSTAINED_PHASES   = 4;
  localparam int SUSTAINED_CYCLES   = 2500;

  // 257 lines, the last one the first past the length limit
  localparam int TRUNCATED_LENGTH   = 16385;
  localparam int TRUNC_SATURATION   = 65540;

  // Dropped releases leave the queue one a cycle, so a row of them never
  // holds rd_rel_ready low for long. The datasheet gives no bound for it.
  localparam int RELEASE_WAIT_LIMIT = 4;

  // bases whose bits fold to zero, so every header line keeps its own way
  localparam logic [14:0] QUIET_BASE_A = 15'h0101;
  localparam logic [14:0] QUIET_BASE_B = 15'h2A2A;

  string     test_name;
  string     case_name;
  int        cases_run;
  int        seed;
  int        max_errors;
  real       period_ns;
  int        clk_ps;
  int        period_ps;
  int        cfg_phase_ps;
  longint    cycle_limit;
  bit        cfg_clk_run;
  pbc_model  model;
  pbc_random rng;

  typedef struct {
    int vlans;
    int l3;
    int ihl;
    int protocol;
    int tcp_offset;
  } header_plan_t;

  // ===============================================================
  // Clocks
  // ===============================================================
  initial begin : core_clock
    clk = 1'b0;
    #1.0;
    forever begin
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  end

  initial begin : configuration_clock
    cfg_clk = 1'b0;
    #1.0;
    #(real'(cfg_phase_ps) / 1000.0);
    forever begin
      if (cfg_clk_run) begin
        cfg_clk = 1'b1;
      end
      #5.0;
      cfg_clk = 1'b0;
      #5.0;
    end
  end

  // ===============================================================
  // Core-side engine state
  // ===============================================================
  longint    cycle;
  bit        engine_on;

  // reset tracking
  int        core_reset_count;
  int        reset_low_edges;
  longint    reset_start_cycle;
  longint    reset_end_cycle;
  bit        reset_quiet;
  bit        core_in_reset;
  bit        ports_ready;

  // ingress
  pbc_packet send_queue[$];
  pbc_packet ing_packet;
  int        ing_index;
  bit        ing_on_port;
  longint    ing_wait;
  int        gen_mode;
  bit        gen_neutral;
  bit        neutral_started;
  int        lines_accepted;
  int        packets_started;
  bit        hold_last_line;

  // reads
  logic [39:0] read_queue_addr[$];
  pbc_packet   read_queue_target[$];
  logic [39:0] due_addr[$];
  pbc_packet   due_target[$];
  longint      due_cycle[$];
  bit          due_timed[$];
  bit          due_miss[$];
  bit          due_mark[$];
  pbc_packet   due_after[$];
  bit          req_on_port;
  pbc_packet   req_target;
  bit          req_timed;
  bit          req_miss;
  bit          req_mark;
  pbc_packet   req_after;
  longint      req_wait;
  pbc_read     marked_reads[$];
  bit          tag_busy[256];
  int          tag_next;
  bit          fill_reads;
  int          fill_bank;
  int          miss_percent;
  int          reads_after_desc;
  int          reads_accepted;
  int          responses;

  // releases
  int          release_queue[$];
  bit          rel_on_port;
  longint      rel_wait;
  longint      rel_wait_max;
  longint      rel_accept_cycle;
  longint      rel_accepts[$];
  int          take_release_id;
  bit          take_with_release;
  int          drops_sent;
  bit          auto_read;
  bit          auto_release;

  // output stability and first sight
  bit           prev_normal;
  bit           prev_tail_valid;
  bit           prev_tail_ready;
  logic [31:0]  prev_tail_addr;
  logic [511:0] prev_tail_data;
  bit           prev_desc_valid;
  bit           prev_desc_ready;
  logic [63:0]  prev_desc_data;
  bit           prev_rsp_valid;
  bit           prev_rsp_ready;
  logic [511:0] prev_rsp_data;
  logic [7:0]   prev_rsp_id;
  logic [1:0]   prev_rsp_status;
  longint       rsp_seen_cycle;

  // backpressure and gaps
  int        stall_percent[6];
  int        stall_min[6];
  int        stall_max[6];
  int        stall_left[6];
  bit        stall_force[6];

  // figures
  longint    window_start;
  longint    window_end;
  real       window_start_ns;
  real       window_end_ns;
  int        window_lines;
  int        window_reads;
  int        timed_reads;
  int        latency_max;
  int        tail_latency_max;
  longint    rate_start;
  longint    rate_end;
  int        rate_reads;
  int        rate_responses;
  int        rate_bank_reads[4];

  // planned port values, driven at the falling edge
  logic         plan_ing_tvalid;
  logic [511:0] plan_ing_tdata;
  logic [63:0]  plan_ing_tkeep;
  logic         plan_ing_tlast;
  logic [15:0]  plan_ing_tuser;
  logic         plan_tail_ready;
  logic         plan_desc_ready;
  logic         plan_rd_req_valid;
  logic [39:0]  plan_rd_req_addr;
  logic [7:0]   plan_rd_req_id;
  logic         plan_rd_rsp_ready;
  logic         plan_rd_rel_valid;
  logic [8:0]   plan_rd_rel_id;

  // ===============================================================
  // Configuration-side engine state
  // ===============================================================
  localparam int CFG_IDLE     = 0;
  localparam int CFG_REQUEST  = 1;
  localparam int CFG_ACK_WAIT = 2;

  longint      cfg_cycle;
  int          cfg_reset_count;
  int          cfg_reset_low_edges;
  bit          cfg_checks_on;
  bit          cfg_reopen;
  int          cfg_state;
  int          cfg_wait;
  bit          cfg_queue_write[$];
  logic [15:0] cfg_queue_addr[$];
  logic [31:0] cfg_queue_data[$];
  int          cfg_queue_ticket[$];
  int          cfg_tickets;
  int          cfg_finished;
  logic [31:0] cfg_result[int];
  bit          cfg_aborted[int];
  bit          cfg_opened_window;
  logic [31:0] reg_ctrl;
  logic [31:0] reg_base;
  logic [31:0] reg_inject;

  logic        plan_cfg_req;
  logic        plan_cfg_write;
  logic [15:0] plan_cfg_addr;
  logic [31:0] plan_cfg_wdata;

  // ===============================================================
  // Failure and end of run
  // ===============================================================
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void stop_on_errors();
    if (model.errors >= max_errors) begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors by cycle %0d", test_name, seed, model.errors, cycle);
      $finish;
    end
  endfunction

  // ===============================================================
  // Packet building
  // ===============================================================
  function automatic header_plan_t plan_of(int vlans, int l3, int ihl, int protocol, int tcp_offset);
    header_plan_t plan;
    plan.vlans      = vlans;
    plan.l3         = l3;
    plan.ihl        = ihl;
    plan.protocol   = protocol;
    plan.tcp_offset = tcp_offset;
    return plan;
  endfunction

  // l3: 0 other EtherType, 1 IPv4, 2 IPv6, 3 IPv4 bad version, 4 IPv4 short IHL, 5 IPv6 bad version
  function automatic logic [511:0] build_line0(header_plan_t plan);
    logic [511:0] line;
    int           at;
    int           l3_start;
    int           l4_start;
    logic [15:0]  ether_type;
    logic [15:0]  others[4];

    others[0] = 16'h0806;
    others[1] = 16'h88CC;
    others[2] = 16'h8847;
    others[3] = 16'h0842;

    line = rng.line();
    at   = 12;
    for (int tag = 0; tag < plan.vlans; tag++) begin
      ether_type       = rng.chance(50) ? 16'h8100 : 16'h88A8;
      line[8*at +: 8]  = ether_type[15:8];
      line[8*(at+1) +: 8] = ether_type[7:0];
      at += 4;
    end
    if (plan.vlans >= 3) begin
      return line;
    end

    case (plan.l3)
      1, 3, 4: ether_type = 16'h0800;
      2, 5:    ether_type = 16'h86DD;
      default: ether_type = others[rng.below(4)];
    endcase
    line[8*at +: 8]     = ether_type[15:8];
    line[8*(at+1) +: 8] = ether_type[7:0];
    l3_start = at + 2;
    l4_start = 0;

    case (plan.l3)
      1: begin
        line[8*l3_start +: 8]       = {4'd4, 4'(plan.ihl)};
        line[8*(l3_start + 9) +: 8] = 8'(plan.protocol);
        l4_start = l3_start + 4 * plan.ihl;
      end
      2: begin
        line[8*l3_start +: 8]       = {4'd6, line[8*l3_start +: 4]};
        line[8*(l3_start + 6) +: 8] = 8'(plan.protocol);
        l4_start = l3_start + 40;
      end
      3: begin
        line[8*l3_start +: 8]       = {rng.chance(50) ? 4'd6 : 4'd5, 4'd5};
        line[8*(l3_start + 9) +: 8] = 8'd6;
      end
      4: begin
        line[8*l3_start +: 8]       = {4'd4, 4'(rng.below(5))};
        line[8*(l3_start + 9) +: 8] = 8'd17;
      end
      5: begin
        line[8*l3_start +: 8]       = {rng.chance(50) ? 4'd4 : 4'd7, line[8*l3_start +: 4]};
        line[8*(l3_start + 6) +: 8] = 8'd17;
      end
      default: begin
      end
    endcase

    if ((plan.l3 == 1 || plan.l3 == 2) && plan.protocol == 6 && l4_start + 12 <= 63) begin
      line[8*(l4_start + 12) +: 8] = {4'(plan.tcp_offset), line[8*(l4_start + 12) +: 4]};
    end
    return line;
  endfunction

  // the header fields that a plan means, worked out apart from the model's parser
  function automatic header_t plan_header(header_plan_t plan);
    header_t header;
    int      l3_start;
    int      l4_start;
    int      header_end;
    int      offset;
    header     = '0;
    header.vlans = 2'((plan.vlans > 2) ? 2 : plan.vlans);
    l3_start   = 14 + 4 * int'(header.vlans);
    header_end = l3_start;
    if (plan.vlans < 3 && (plan.l3 == 1 || plan.l3 == 2)) begin
      header.l3         = 2'(plan.l3);
      header.ip_options = plan.l3 == 1 && plan.ihl > 5;
      l4_start          = (plan.l3 == 1) ? l3_start + 4 * plan.ihl : l3_start + 40;
      header_end        = l4_start;
      if (plan.protocol == 6) begin
        header.l4 = 2'd1;
        offset    = (plan.tcp_offset < 5) ? 5 : plan.tcp_offset;
        if (l4_start + 12 >= 64) begin
          header.hdr_len_min = 1'b1;
          offset = 5;
        end
        header_end = l4_start + 4 * offset;
      end else if (plan.protocol == 17) begin
        header.l4  = 2'd2;
        header_end = l4_start + 8;
      end
    end
    header.hdr_len = 7'((header_end > 127) ? 127 : header_end);
    return header;
  endfunction

  function automatic pbc_packet make_packet(header_plan_t plan, int length, string label);
    pbc_packet packet;
    int        count;
    packet            = new();
    packet.label      = label;
    packet.flow       = 16'(rng.next() >> 16);
    count             = (length + 63) / 64;
    packet.last_bytes = length - 64 * (count - 1);
    packet.lines.push_back(build_line0(plan));
    for (int index = 1; index < count; index++) begin
      packet.lines.push_back(rng.line());
    end
    return packet;
  endfunction

  function automatic header_plan_t random_plan();
    header_plan_t plan;
    int           pick;
    pick       = rng.below(100);
    plan.vlans = (pick < 50) ? 0 : (pick < 75) ? 1 : (pick < 96) ? 2 : 3;
    pick       = rng.below(100);
    plan.l3    = (pick < 55) ? 1 : (pick < 82) ? 2 : (pick < 92) ? 0 : 3 + rng.below(3);
    plan.ihl   = rng.chance(65) ? 5 : rng.range(6, 15);
    pick       = rng.below(100);
    plan.protocol   = (pick < 50) ? 6 : (pick < 85) ? 17 : (pick < 92) ? 1 : 0;
    pick       = rng.below(100);
    plan.tcp_offset = (pick < 55) ? 5 : (pick < 60) ? rng.below(5) : rng.range(6, 15);
    return plan;
  endfunction

  // 65-byte packets, about a third with headers reaching line 1
  function automatic header_plan_t workload_plan();
    int pick;
    pick = rng.below(100);
    if (pick < 35) return plan_of(0, 1, 5, 6, 5);
    if (pick < 55) return plan_of(1, 1, 5, 17, 5);
    if (pick < 65) return plan_of(0, 2, 5, 6, 5);
    if (pick < 80) return plan_of(2, 1, rng.range(8, 15), 6, rng.range(5, 15));
    if (pick < 90) return plan_of(2, 2, 5, 17, 5);
    return plan_of(rng.below(2), 0, 5, 0, 5);
  endfunction

  function automatic pbc_packet generated_packet();
    pbc_packet packet;
    int        length;
    if (gen_neutral) begin
      return make_packet(random_plan(), rng.range(14, 64), "neutral");
    end
    case (gen_mode)
      GEN_WORKLOAD: begin
        packet = make_packet(workload_plan(), 65, "workload");
      end
      GEN_TWO_LINE: begin
        packet = make_packet(plan_of(2, 1, 15, 17, 5), rng.range(65, 128), "two-line");
      end
      default: begin
        length = rng.chance(70) ? rng.range(14, 200) : rng.range(200, 1200);
        packet = make_packet(random_plan(), length, "mix");
      end
    endcase
    return packet;
  endfunction

  function automatic logic [39:0] random_address();
    logic [31:0] upper;
    logic [31:0] lower;
    upper = rng.next();
    lower = rng.next();
    return {upper, lower[7:0]};
  endfunction

  function automatic logic [39:0] miss_address();
    logic [39:0] address;
    address = random_address();
    if (rng.chance(70)) begin
      address[39:38] = 2'(rng.range(1, 3));
    end else begin
      address[39:38] = 2'b00;
      address[13:6]  = 8'(rng.range(2, 255));
    end
    return address;
  endfunction

  // a line address above the slots, folded into one bank
  function automatic logic [39:0] bank_miss_address(logic [1:0] bank);
    logic [39:0] address;
    address        = random_address();
    address[39:38] = 2'(rng.range(1, 3));
    address[7:6]   = address[7:6] ^ 2'(read_bank(address[39:6])) ^ bank;
    return address;
  endfunction

  // ===============================================================
  // Backpressure
  // ===============================================================
  function automatic bit stalled(int port);
    if (stall_force[port]) begin
      return 1'b1;
    end
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b1;
    end
    if (stall_percent[port] > 0 && rng.chance(stall_percent[port])) begin
      stall_left[port] = rng.range(stall_min[port], stall_max[port]) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_stall(int port, int percent, int shortest, int longest);
    stall_percent[port] = percent;
    stall_min[port]     = shortest;
    stall_max[port]     = longest;
    stall_left[port]    = 0;
  endfunction

  function automatic void no_stalls();
    for (int port = 0; port < 6; port++) begin
      set_stall(port, 0, 1, 1);
      stall_force[port] = 1'b0;
    end
  endfunction

  // ===============================================================
  // Core-side engine
  // ===============================================================
  function automatic void drop_engine_state();
    send_queue.delete();
    ing_packet  = null;
    ing_index   = 0;
    ing_on_port = 1'b0;
    read_queue_addr.delete();
    read_queue_target.delete();
    due_addr.delete();
    due_target.delete();
    due_cycle.delete();
    due_timed.delete();
    due_miss.delete();
    due_mark.delete();
    due_after.delete();
    marked_reads.delete();
    req_on_port = 1'b0;
    req_target  = null;
    req_after   = null;
    rel_on_port = 1'b0;
    release_queue.delete();
    take_release_id = -1;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
    end
  endfunction

  function automatic void queue_reads(pbc_packet packet);
    for (int index = 0; index < 2; index++) begin
      if (packet.stash[index]) begin
        read_queue_addr.push_back(packet.read_address(index, 6'(rng.below(64))));
        read_queue_target.push_back(packet);
        packet.reads_open++;
      end
    end
  endfunction

  function automatic void queue_due(logic [39:0] address, pbc_packet target, bit timed, longint due,
                                    bit must_miss, bit mark, pbc_packet after);
    due_addr.push_back(address);
    due_target.push_back(target);
    due_cycle.push_back(due);
    due_timed.push_back(timed);
    due_miss.push_back(must_miss);
    due_mark.push_back(mark);
    due_after.push_back(after);
    if (target != null) begin
      target.reads_open++;
    end
  endfunction

  // offered at once, so the port takes it in the cycle after the descriptor
  function automatic void read_after_descriptor(pbc_packet packet);
    int index;
    index = packet.desc_read_line;
    if (index < 0) begin
      if (packet.stash[0] && packet.stash[1]) begin
        index = packet.serial % 2;
      end else if (packet.stash[0] || packet.stash[1]) begin
        index = packet.stash[0] ? 0 : 1;
      end else begin
        return;
      end
    end
    queue_due(packet.read_address(index, 6'(rng.below(64))), packet, !packet.desc_read_miss, cycle + 1,
              packet.desc_read_miss, 1'b1, packet);
  endfunction

  function automatic void consider_release(pbc_packet packet);
    if (auto_release && !packet.hold && packet.desc_taken && packet.reads_open == 0
        && !packet.release_queued) begin
      release_queue.push_back(packet.id);
      packet.release_queued = 1'b1;
    end
  endfunction

  function automatic void check_stable();
    if (!prev_normal) begin
      return;
    end
    if (prev_tail_valid && !prev_tail_ready) begin
      if (!tail_valid || tail_addr != prev_tail_addr || tail_data != prev_tail_data) begin
        fail("tail line withdrawn or changed before it was taken");
      end
    end
    if (prev_desc_valid && !prev_desc_ready) begin
      if (!desc_valid || desc_data != prev_desc_data) begin
        fail("descriptor withdrawn or changed before it was taken");
      end
    end
    if (prev_rsp_valid && !prev_rsp_ready) begin
      if (!rd_rsp_valid || rd_rsp_data != prev_rsp_data || rd_rsp_id != prev_rsp_id
          || rd_rsp_status != prev_rsp_status) begin
        fail("read response withdrawn or changed before it was taken");
      end
    end
  endfunction

  function automatic void remember_outputs(bit normal);
    prev_normal     = normal;
    prev_tail_valid = tail_valid;
    prev_tail_ready = tail_ready;
    prev_tail_addr  = tail_addr;
    prev_tail_data  = tail_data;
    prev_desc_valid = desc_valid;
    prev_desc_ready = desc_ready;
    prev_desc_data  = desc_data;
    prev_rsp_valid  = rd_rsp_valid;
    prev_rsp_ready  = rd_rsp_ready;
    prev_rsp_data   = rd_rsp_data;
    prev_rsp_id     = rd_rsp_id;
    prev_rsp_status = rd_rsp_status;
  endfunction

  function automatic void sample_core();
    pbc_packet packet;
    pbc_read   read;
    int        latency;
    bit        first_sight;

    check_stable();

    // descriptor and tail line first seen
    first_sight = !(prev_normal && prev_desc_valid && !prev_desc_ready);
    if (desc_valid && first_sight) begin
      model.desc_visible();
    end
    first_sight = !(prev_normal && prev_tail_valid && !prev_tail_ready);
    if (tail_valid && first_sight) begin
      latency = int'(cycle - model.tail_head_cycle());
      if (model.strict && model.tail_head_cycle() >= 0) begin
        if (latency != TAIL_CYCLES) begin
          fail($sformatf("tail line %h shown %0d cycles after its ingress acceptance, expected %0d",
                         tail_addr, latency, TAIL_CYCLES));
        end
        if (latency > tail_latency_max) begin
          tail_latency_max = latency;
        end
      end
    end
    first_sight = !(prev_normal && prev_rsp_valid && !prev_rsp_ready);
    if (rd_rsp_valid && first_sight) begin
      rsp_seen_cycle = cycle;
    end

    // transfers
    if (tail_valid && tail_ready) begin
      model.tail_transfer(tail_addr, tail_data);
    end
    if (desc_valid && desc_ready) begin
      packet = model.desc_transfer(desc_data);
      if (packet != null) begin
        if (packet.desc_read) begin
          read_after_descriptor(packet);
        end
        if (auto_read && !packet.neutral && !packet.no_read) begin
          queue_reads(packet);
        end
        consider_release(packet);
      end
    end
    if (rd_rsp_valid && rd_rsp_ready) begin
      read = model.read_response(rd_rsp_id, rd_rsp_status, rd_rsp_data, rsp_seen_cycle);
      responses++;
      if (cycle > rate_start && cycle <= rate_end) begin
        rate_responses++;
      end
      tag_busy[rd_rsp_id] = 1'b0;
      if (read != null) begin
        if (read.timed) begin
          latency = int'(read.valid_cycle - read.accept_cycle);
          timed_reads++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > READ_BOUND || (model.strict && latency != READ_CYCLES)) begin
            fail($sformatf("uncontended read %0d answered %0d cycles after its request, expected %0d (bound %0d)",
                           read.tag, latency, READ_CYCLES, READ_BOUND));
          end
        end
        if (read.target != null) begin
          read.target.reads_open--;
          consider_release(read.target);
        end
      end
    end
    if (rd_req_valid && rd_req_ready) begin
      read = model.read_accepted(rd_req_addr, rd_req_id, req_target, req_timed);
      read.must_miss = req_miss;
      if (req_mark) begin
        marked_reads.push_back(read);
      end
      if (req_after != null && cycle == req_after.desc_cycle + 1) begin
        reads_after_desc++;
      end
      reads_accepted++;
      if (cycle > window_start && cycle <= window_end) begin
        window_reads++;
      end
      if (cycle > rate_start && cycle <= rate_end) begin
        rate_reads++;
        rate_bank_reads[read.bank]++;
      end
      reset_quiet = 1'b0;
      req_on_port = 1'b0;
      req_wait    = 0;
    end
    if (rd_rel_valid && rd_rel_ready) begin
      model.release_accepted(int'(rd_rel_id));
      if (rel_wait > rel_wait_max) begin
        rel_wait_max = rel_wait;
      end
      rel_accept_cycle = cycle;
      rel_accepts.push_back(cycle);
      if (rel_accepts.size() > 4) begin
        void'(rel_accepts.pop_front());
      end
      reset_quiet      = 1'b0;
      rel_on_port      = 1'b0;
      rel_wait         = 0;
    end
    if (ing_tvalid && ing_tready) begin
      model.line_accepted(ing_packet, ing_index);
      if (ing_index == 0) begin
        packets_started++;
        if (ing_packet.label == "neutral") begin
          neutral_started = 1'b1;
        end
      end
      lines_accepted++;
      if (cycle > window_start && cycle <= window_end) begin
        window_lines++;
      end
      reset_quiet = 1'b0;
      ing_on_port = 1'b0;
      ing_wait    = 0;
      ing_index++;
      if (ing_index == ing_packet.line_count()) begin
        ing_packet = null;
      end
    end

    // ports held too long
    if (ing_on_port) begin
      ing_wait++;
    end
    if (req_on_port) begin
      req_wait++;
    end
    if (rel_on_port) begin
      rel_wait++;
    end
    if (ing_wait > longint'(STALL_LIMIT) || req_wait > longint'(STALL_LIMIT) || rel_wait > longint'(STALL_LIMIT)) begin
      fail($sformatf("a port held its request for %0d cycles (ingress %0d, read %0d, release %0d)",
                     STALL_LIMIT, ing_wait, req_wait, rel_wait));
    end

    model.tick();
  endfunction

  function automatic int free_tag();
    for (int step = 0; step < 256; step++) begin
      if (!tag_busy[(tag_next + step) % 256]) begin
        return (tag_next + step) % 256;
      end
    end
    return -1;
  endfunction

  function automatic void present_line();
    int index;
    index = ing_index;
    if (index == 0) begin
      ing_packet.predicted_id = model.predict_id();
    end
    if (index == ing_packet.probe_line && ing_packet.predicted_id >= 0) begin
      // reads offered with the line and the two cycles after it
      for (int offset = 1; offset <= 3; offset++) begin
        queue_due({2'b00, line_addr(model.base, ing_packet.predicted_id, index), 6'(rng.below(64))}, ing_packet,
                  1'b0, cycle + longint'(offset), 1'b0, 1'b0, null);
      end
    end
    ing_on_port = 1'b1;
  endfunction

  function automatic bit last_line_held();
    return hold_last_line && ing_index == ing_packet.line_count() - 1;
  endfunction

  function automatic void plan_core();
    int        tag;
    bit        have;
    logic [39:0] address;

    // ingress
    if (!ing_on_port) begin
      if (ing_packet == null && send_queue.size() == 0 && gen_mode != GEN_NONE) begin
        send_queue.push_back(generated_packet());
      end
      if (ing_packet == null && send_queue.size() > 0 && !stalled(PORT_INGRESS)) begin
        ing_packet = send_queue.pop_front();
        ing_index  = 0;
        present_line();
      end else if (ing_packet != null && !last_line_held() && !stalled(PORT_INGRESS)) begin
        present_line();
      end
    end
    plan_ing_tvalid = ing_on_port;
    if (ing_on_port) begin
      plan_ing_tdata = ing_packet.lines[ing_index];
      plan_ing_tkeep = ing_packet.keep(ing_index);
      plan_ing_tlast = ing_index == ing_packet.line_count() - 1;
      plan_ing_tuser = (ing_index == 0) ? ing_packet.flow : 16'(rng.next());
    end else begin
      plan_ing_tdata = rng.line();
      plan_ing_tkeep = 64'(rng.next());
      plan_ing_tlast = 1'(rng.next() >> 31);
      plan_ing_tuser = 16'(rng.next());
    end

    // reads
    tag = free_tag();
    if (!req_on_port && tag >= 0) begin
      have = 1'b0;
      if (due_addr.size() > 0 && due_cycle[0] <= cycle + 1) begin
        address    = due_addr.pop_front();
        req_target = due_target.pop_front();
        req_timed  = due_timed.pop_front();
        req_miss   = due_miss.pop_front();
        req_mark   = due_mark.pop_front();
        req_after  = due_after.pop_front();
        void'(due_cycle.pop_front());
        have = 1'b1;
      end else if (due_addr.size() == 0 && !stalled(PORT_READ)) begin
        if (read_queue_addr.size() > 0 && !(fill_reads && rng.chance(miss_percent))) begin
          address    = read_queue_addr.pop_front();
          req_target = read_queue_target.pop_front();
          have       = 1'b1;
        end else if (fill_reads) begin
          address    = (fill_bank >= 0) ? bank_miss_address(2'(fill_bank)) : miss_address();
          req_target = null;
          have       = 1'b1;
        end
        req_timed = 1'b0;
        req_miss  = 1'b0;
        req_mark  = 1'b0;
        req_after = null;
      end
      if (have) begin
        tag_busy[tag]    = 1'b1;
        tag_next         = (tag + 1) % 256;
        plan_rd_req_addr = address;
        plan_rd_req_id   = 8'(tag);
        req_on_port      = 1'b1;
      end
    end
    plan_rd_req_valid = req_on_port;
    if (!req_on_port) begin
      plan_rd_req_addr = random_address();
      plan_rd_req_id   = 8'(rng.next());
    end

    // releases; one can be offered with the take of its own descriptor,
    // which is held until then, so that both transfer at the same edge
    take_with_release = 1'b0;
    if (!rel_on_port && take_release_id >= 0 && desc_valid && int'(desc_data[8:0]) == take_release_id) begin
      plan_rd_rel_id    = 9'(take_release_id);
      rel_on_port       = 1'b1;
      take_release_id   = -1;
      take_with_release = 1'b1;
    end else if (!rel_on_port && release_queue.size() > 0 && !stalled(PORT_RELEASE)) begin
      plan_rd_rel_id = 9'(release_queue.pop_front());
      rel_on_port    = 1'b1;
    end
    plan_rd_rel_valid = rel_on_port;
    if (!rel_on_port) begin
      plan_rd_rel_id = 9'(rng.next());
    end

    // readies
    plan_tail_ready   = !stalled(PORT_TAIL);
    plan_desc_ready   = !stalled(PORT_DESC) || take_with_release;
    plan_rd_rsp_ready = !stalled(PORT_RSP);
  endfunction

  function automatic void plan_idle();
    plan_ing_tvalid   = 1'b0;
    plan_rd_req_valid = 1'b0;
    plan_rd_rel_valid = 1'b0;
    plan_tail_ready   = 1'b1;
    plan_desc_ready   = 1'b1;
    plan_rd_rsp_ready = 1'b1;
  endfunction

  function automatic void check_reset_outputs();
    if (reset_start_cycle < 0 || cycle < reset_start_cycle + 4) begin
      return;
    end
    if (!rst_n || cycle < reset_end_cycle + longint'(INIT_CYCLES)) begin
      if (ing_tready || rd_req_ready || rd_rel_ready) begin
        fail($sformatf("ready high %0d cycles after rst_n rose (ing %b req %b rel %b), initialisation takes %0d",
                       rst_n ? cycle - reset_end_cycle : -1, ing_tready, rd_req_ready, rd_rel_ready, INIT_CYCLES));
      end
    end
    if (reset_quiet && (tail_valid || desc_valid || rd_rsp_valid)) begin
      fail($sformatf("output valid after reset with no traffic (tail %b desc %b rsp %b)", tail_valid,
                     desc_valid, rd_rsp_valid));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles; %s; ports: ing %b%b desc %b%b tail %b%b req %b%b rsp %b%b rel %b%b cfg %b%b",
                     cycle_limit, model.progress(), ing_tvalid, ing_tready, desc_valid, desc_ready,
                     tail_valid, tail_ready, rd_req_valid, rd_req_ready, rd_rsp_valid, rd_rsp_ready,
                     rd_rel_valid, rd_rel_ready, cfg_req, cfg_ack));
    end
    if (engine_on) begin
      if (!rst_n) begin
        reset_low_edges++;
        if (reset_low_edges == 1) begin
          reset_start_cycle = cycle;
          reset_end_cycle   = cycle + 1000000;
          reset_quiet       = 1'b1;
          core_in_reset     = 1'b1;
          model.core_reset();
          drop_engine_state();
        end
        check_reset_outputs();
        remember_outputs(1'b0);
        ports_ready = 1'b0;
      end else begin
        if (reset_low_edges > 0) begin
          reset_low_edges = 0;
          reset_end_cycle = cycle;
          core_in_reset   = 1'b0;
        end
        check_reset_outputs();
        if (cycle >= reset_start_cycle + 4 && reset_start_cycle >= 0) begin
          sample_core();
          remember_outputs(1'b1);
        end else begin
          remember_outputs(1'b0);
        end
        ports_ready = ing_tready && rd_req_ready && rd_rel_ready;
      end
      if (cycle == window_start) begin
        window_start_ns = $realtime;
      end
      if (cycle == window_end) begin
        window_end_ns = $realtime;
      end
      if (core_reset_count > 0) begin
        plan_idle();
      end else begin
        plan_core();
      end
    end
    stop_on_errors();
  end

  always @(negedge clk) begin
    if (core_reset_count > 0) begin
      rst_n = 1'b0;
      core_reset_count--;
    end else begin
      rst_n = 1'b1;
    end
    if (engine_on) begin
      ing_tvalid   = plan_ing_tvalid;
      ing_tdata    = plan_ing_tdata;
      ing_tkeep    = plan_ing_tkeep;
      ing_tlast    = plan_ing_tlast;
      ing_tuser    = plan_ing_tuser;
      tail_ready   = plan_tail_ready;
      desc_ready   = plan_desc_ready;
      rd_req_valid = plan_rd_req_valid;
      rd_req_addr  = plan_rd_req_addr;
      rd_req_id    = plan_rd_req_id;
      rd_rsp_ready = plan_rd_rsp_ready;
      rd_rel_valid = plan_rd_rel_valid;
      rd_rel_id    = plan_rd_rel_id;
    end
  end

  // ===============================================================
  // Configuration-side engine
  // ===============================================================
  function automatic logic [31:0] field_mask(logic [15:0] address);
    case (address)
      ADDR_CTRL:       return 32'h0000_0003;
      ADDR_BASE:       return 32'h0000_7FFF;
      ADDR_INJECT:     return 32'h0000_0003;
      ADDR_STATUS:     return 32'h0000_0001;
      ADDR_ERR_CORR:   return 32'h0000_FFFF;
      ADDR_ERR_UNCORR: return 32'h0000_FFFF;
      ADDR_REL_DROP:   return 32'h0000_FFFF;
      ADDR_TRUNC:      return 32'h0000_FFFF;
      ADDR_PKT_COUNT:  return 32'h0000_FFFF;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit shapes_traffic(logic [15:0] address);
    return address == ADDR_CTRL || address == ADDR_BASE || address == ADDR_INJECT;
  endfunction

  function automatic void apply_configuration();
    model.hdr_lines = int'(reg_ctrl[1:0]);
    model.base      = reg_base[14:0];
    model.inject    = reg_inject[1:0];
  endfunction

  function automatic void finish_access(bit aborted);
    int ticket;
    ticket = cfg_queue_ticket.pop_front();
    void'(cfg_queue_write.pop_front());
    void'(cfg_queue_addr.pop_front());
    void'(cfg_queue_data.pop_front());
    cfg_aborted[ticket] = aborted;
    cfg_finished++;
  endfunction

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_reset_low_edges++;
      if (cfg_reset_low_edges == 1) begin
        if (cfg_state != CFG_IDLE) begin
          finish_access(1'b1);
        end
        cfg_state         = CFG_IDLE;
        cfg_opened_window = 1'b0;
        reg_ctrl          = 32'(RESET_HDR_LINES);
        reg_base          = '0;
        reg_inject        = '0;
        cfg_reopen        = 1'b1;
        model.window_open = 1'b1;
      end
      if (cfg_reset_low_edges >= 4 && cfg_ack) begin
        fail("cfg_ack high while cfg_rst_n is low");
      end
    end else begin
      if (cfg_reset_low_edges > 0) begin
        cfg_reset_low_edges = 0;
        cfg_checks_on       = 1'b1;
      end
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_ack && cfg_checks_on) begin
            fail("cfg_ack high with no request");
          end
        end
        CFG_REQUEST: begin
          cfg_wait++;
          if (cfg_ack) begin
            cfg_result[cfg_queue_ticket[0]] = cfg_rdata;
            if (cfg_queue_write[0]) begin
              case (cfg_queue_addr[0])
                ADDR_CTRL:   reg_ctrl   = cfg_queue_data[0];
                ADDR_BASE:   reg_base   = cfg_queue_data[0];
                ADDR_INJECT: reg_inject = cfg_queue_data[0];
                default: begin
                end
              endcase
            end
            if (cfg_opened_window || cfg_reopen) begin
              apply_configuration();
              model.window_open = 1'b0;
              cfg_opened_window = 1'b0;
              cfg_reopen        = 1'b0;
            end
            cfg_state = CFG_ACK_WAIT;
            cfg_wait  = 0;
          end else if (cfg_wait > CFG_ACCESS_LIMIT) begin
            fail($sformatf("configuration access to %h not acknowledged in %0d cycles of cfg_clk",
                           cfg_queue_addr[0], CFG_ACCESS_LIMIT));
          end
        end
        default: begin
          cfg_wait++;
          if (!cfg_ack) begin
            finish_access(1'b0);
            cfg_state = CFG_IDLE;
          end else if (cfg_wait > CFG_ACCESS_LIMIT) begin
            fail("cfg_ack stayed high after cfg_req fell");
          end
        end
      endcase
    end

    // plan the next cycle
    plan_cfg_req = 1'b0;
    if (cfg_state == CFG_IDLE && cfg_reset_count == 0 && cfg_queue_addr.size() > 0) begin
      cfg_state = CFG_REQUEST;
      cfg_wait  = 0;
      if (cfg_queue_write[0] && shapes_traffic(cfg_queue_addr[0])) begin
        model.window_open = 1'b1;
        cfg_opened_window = 1'b1;
      end
    end
    if (cfg_state == CFG_REQUEST) begin
      plan_cfg_req   = 1'b1;
      plan_cfg_write = cfg_queue_write[0];
      plan_cfg_addr  = cfg_queue_addr[0];
      plan_cfg_wdata = cfg_queue_data[0];
    end else begin
      plan_cfg_write = 1'(rng.next());
      plan_cfg_addr  = 16'(rng.next());
      plan_cfg_wdata = rng.next();
    end
    stop_on_errors();
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset_count > 0) begin
      cfg_rst_n = 1'b0;
      cfg_reset_count--;
    end else begin
      cfg_rst_n = 1'b1;
    end
    cfg_req   = plan_cfg_req;
    cfg_write = plan_cfg_write;
    cfg_addr  = plan_cfg_addr;
    cfg_wdata = plan_cfg_wdata;
  end

  // ===============================================================
  // Test program steps
  // ===============================================================
  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(posedge cfg_clk);
    #0.5;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!ports_ready || core_reset_count > 0 || core_in_reset) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit));
        wait_core(1);
      end
    end
  endtask

  function automatic int cfg_push(bit write, logic [15:0] address, logic [31:0] data);
    cfg_queue_write.push_back(write);
    cfg_queue_addr.push_back(address);
    cfg_queue_data.push_back(data);
    cfg_queue_ticket.push_back(cfg_tickets);
    cfg_tickets++;
    return cfg_tickets - 1;
  endfunction

  task automatic cfg_wait_done(int ticket);
    while (cfg_finished <= ticket) begin
      wait_cfg(1);
    end
  endtask

  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data);
    int ticket;
    ticket = cfg_push(1'b1, address, data);
    cfg_wait_done(ticket);
  endtask

  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data);
    int ticket;
    ticket = cfg_push(1'b0, address, '0);
    cfg_wait_done(ticket);
    data = cfg_result.exists(ticket) ? cfg_result[ticket] : '0;
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic [31:0] mask;
    cfg_read_reg(address, data);
    mask = field_mask(address);
    if (data != (expected & mask)) begin
      fail($sformatf("register %s (%h) read %h, expected %h (fields %h, other bits 0)", name, address, data,
                     expected & mask, mask));
    end
  endtask

  // A settled read comes once every event that the model has seen has
  // reached its counter. Any other read is checked by the next settled one.
  task automatic read_counter(int counter, bit settled, string step, output int value);
    logic [31:0] data;
    cfg_read_reg(counter_address(counter), data);
    if (data[31:16] != '0) begin
      fail($sformatf("%s: %s read %h, bits 31 to 16 must be 0", step, counter_name(counter), data));
    end
    value = int'(data[15:0]);
    model.counter_read(counter, value, settled, step);
  endtask

  task automatic check_counters();
    int value;
    check_register(ADDR_STATUS, 32'h1, "STATUS");
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, 1'b1, "status counters", value);
    end
    check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
  endtask

  function automatic bit engine_idle();
    return send_queue.size() == 0 && ing_packet == null && !ing_on_port && !req_on_port
           && read_queue_addr.size() == 0 && due_addr.size() == 0 && !rel_on_port
           && release_queue.size() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    gen_mode   = GEN_NONE;
    fill_reads = 1'b0;
    waited     = 0;
    while (!(engine_idle() && model.quiet())) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %s", limit, model.progress()));
        wait_core(1);
      end
    end
  endtask

  task automatic send(pbc_packet packet);
    send_queue.push_back(packet);
  endtask

  task automatic send_and_wait(pbc_packet packet, int limit);
    int waited;
    send(packet);
    waited = 0;
    while (!packet.desc_taken || packet.reads_open > 0) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("packet %s not through in %0d cycles: %s", packet.label, limit, model.progress()));
        wait_core(1);
      end
    end
  endtask

  task automatic release_now(pbc_packet packet);
    release_queue.push_back(packet.id);
    packet.release_queued = 1'b1;
  endtask

  task automatic read_now(logic [39:0] address, pbc_packet target, bit timed, int delay);
    queue_due(address, target, timed, cycle + 1 + longint'(delay), 1'b0, 1'b0, null);
  endtask

  task automatic wait_reads_done(int limit);
    int waited;
    waited = 0;
    while (due_addr.size() > 0 || req_on_port || model.outstanding.size() > 0 || model.answered.size() > 0) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("reads not answered in %0d cycles: %s", limit, model.progress()));
        wait_core(1);
      end
    end
  endtask

  // neutral packets carry the traffic while a configuration change is in flight
  task automatic begin_neutral();
    gen_neutral     = 1'b1;
    neutral_started = 1'b0;
    while (!neutral_started) begin
      wait_core(1);
    end
  endtask

  task automatic end_neutral();
    gen_neutral = 1'b0;
  endtask

  task automatic power_up();
    logic [31:0] data;
    wait_ready(4000);
    while (!cfg_checks_on || cfg_reset_count > 0 || !cfg_rst_n) begin
      wait_cfg(1);
    end
    cfg_read_reg(ADDR_CTRL, data);
    if (data[1:0] != 2'(RESET_HDR_LINES)) begin
      fail($sformatf("CTRL after reset reads %h", data));
    end
  endtask

  task automatic finish_run();
    real lines_rate;
    real reads_rate;
    drain(40000);
    check_counters();
    $display("STATS test=%s cycles %0d lines %0d packets %0d stashed %0d reads %0d (hit %0d miss %0d, early %0d, after release %0d) responses %0d",
             test_name, cycle, lines_accepted, packets_started, model.lines_stashed, reads_accepted,
             model.reads_hit, model.reads_missed, model.reads_second_cycle, model.reads_after_release, responses);
    if (window_end > window_start && cycle > window_end) begin
      lines_rate = 1000.0 * real'(window_lines) / real'(window_end - window_start);
      reads_rate = 1000.0 * real'(window_reads) / real'(window_end - window_start);
      $display("FIGURE ingress_lines_per_kcycle %0.1f", lines_rate);
      $display("FIGURE read_lines_per_kcycle %0.1f", reads_rate);
      $display("FIGURE workload_start_ns %0.1f", window_start_ns);
      $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    end
    if (timed_reads > 0) begin
      $display("FIGURE read_latency_idle_cycles %0d", latency_max);
      $display("FIGURE tail_latency_idle_cycles %0d", tail_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors > 0) begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ===============================================================
  // Runs
  // ===============================================================
  // line-rate 65-byte packets, a read every cycle, release after the reads
  task automatic run_workload();
    power_up();
    gen_mode     = GEN_WORKLOAD;
    fill_reads   = 1'b1;
    miss_percent = 10;
    auto_read    = 1'b1;
    auto_release = 1'b1;
    window_start = cycle + 1000;
    window_end   = window_start + 10000;
    while (cycle <= window_end + 2) begin
      wait_core(1);
    end
    finish_run();
  endtask

  // one packet at a time: reads timed against each line, latencies measured
  task automatic run_idle();
    header_plan_t plans[$];
    int           lengths[$];
    pbc_packet    packet;
    pbc_packet    round_packets[$];
    logic [39:0]  address;
    int           desc_reads;

    power_up();
    desc_reads   = 0;
    model.strict = 1'b1;
    auto_read    = 1'b0;
    auto_release = 1'b0;

    plans.push_back(plan_of(0, 1, 5, 6, 5));    lengths.push_back(60);
    plans.push_back(plan_of(2, 1, 15, 17, 5));  lengths.push_back(130);
    plans.push_back(plan_of(0, 2, 5, 6, 5));    lengths.push_back(65);
    plans.push_back(plan_of(1, 1, 5, 17, 5));   lengths.push_back(300);
    plans.push_back(plan_of(2, 2, 5, 17, 5));   lengths.push_back(128);
    plans.push_back(plan_of(0, 0, 5, 0, 5));    lengths.push_back(64);
    plans.push_back(plan_of(1, 1, 10, 6, 12));  lengths.push_back(200);
    plans.push_back(plan_of(0, 1, 9, 6, 15));   lengths.push_back(129);

    for (int round = 0; round < 3; round++) begin
      // the probes need IDs, which go in order only from reset to the first release
      if (round > 0) begin
        check_counters();
        core_reset(8);
        wait_ready(400);
      end
      round_packets.delete();

      foreach (plans[k]) begin
        packet           = make_packet(plans[k], lengths[k], $sformatf("idle %0d", k));
        packet.hold      = 1'b1;
        packet.desc_read = 1'b1;
        if (model.hdr_lines > 0) begin
          packet.probe_line = (line_stashed(1, model.hdr_lines, packet.line_count(),
                                            parse_header(packet.lines[0])) && (k + round) % 2 == 1) ? 1 : 0;
        end
        send_and_wait(packet, 400);
        if (packet.stash[0] || packet.stash[1]) begin
          desc_reads++;
        end
        wait_core(20);

        // one read at a time, nothing else moving
        for (int index = 0; index < 2; index++) begin
          if (packet.stash[index]) begin
            read_now(packet.read_address(index, 6'(rng.below(64))), packet, 1'b1, 0);
            wait_reads_done(100);
            wait_core(3);
          end
        end
        read_now(miss_address(), null, 1'b1, 0);
        wait_reads_done(100);
        wait_core(3);
        read_now({2'b00, line_addr(model.base, packet.id, 2 + rng.below(8)), 6'd0}, null, 1'b1, 0);
        wait_reads_done(100);
        wait_core(3);
        round_packets.push_back(packet);
      end

      // reads racing each release, and after the invalidate bound
      foreach (round_packets[k]) begin
        packet = round_packets[k];
        release_now(packet);
        if (packet.stash[0]) begin
          address = packet.read_address(0, 6'd0);
          read_now(address, null, 1'b0, 0);
          read_now(address, null, 1'b0, 4);
          read_now(address, null, 1'b0, INVALIDATE_CYCLES);
          read_now(address, null, 1'b0, INVALIDATE_CYCLES + 3);
        end
        wait_reads_done(100);
        drain(200);
      end
      if (round == 0) begin
        cfg_write_reg(ADDR_CTRL, 32'd1);
      end else if (round == 1) begin
        cfg_write_reg(ADDR_CTRL, 32'd2);
        cfg_write_reg(ADDR_BASE, 32'(QUIET_BASE_B));
      end
    end
    if (model.reads_second_cycle < 24) begin
      fail($sformatf("only %0d reads landed exactly 2 cycles after their line", model.reads_second_cycle));
    end
    if (reads_after_desc != desc_reads) begin
      fail($sformatf("%0d of %0d reads landed in the cycle after their descriptor", reads_after_desc, desc_reads));
    end
    finish_run();
  endtask

  task automatic directed(header_plan_t plan, int length, int hdr_len, int vlans, int l3, int options,
                          int l4, int length_min, string label);
    pbc_packet packet;
    header_t   expected;
    header_t   parsed;
    packet   = make_packet(plan, length, label);
    expected = '0;
    expected.hdr_len     = 7'(hdr_len);
    expected.vlans       = 2'(vlans);
    expected.l3          = 2'(l3);
    expected.ip_options  = 1'(options);
    expected.l4          = 2'(l4);
    expected.hdr_len_min = 1'(length_min);
    parsed = parse_header(packet.lines[0]);
    if (parsed != expected || plan_header(plan) != expected) begin
      fail($sformatf("case %s: table %h, model %h, plan %h", label, expected, parsed, plan_header(plan)));
    end
    send(packet);
  endtask

  task automatic directed_set();
    directed(plan_of(0, 1, 5, 6, 5),    60,  54, 0, 1, 0, 1, 0, "ipv4 tcp");
    directed(plan_of(1, 1, 5, 17, 5),   64,  46, 1, 1, 0, 2, 0, "vlan ipv4 udp");
    directed(plan_of(2, 1, 5, 6, 5),    65,  62, 2, 1, 0, 1, 0, "two vlans ipv4 tcp");
    directed(plan_of(0, 1, 8, 6, 10),   200, 86, 0, 1, 1, 1, 0, "ipv4 options tcp options");
    directed(plan_of(2, 1, 15, 6, 9),   150, 102, 2, 1, 1, 1, 1, "offset byte at 94");
    directed(plan_of(0, 1, 9, 6, 15),   128, 110, 0, 1, 1, 1, 0, "offset byte at 62");
    directed(plan_of(0, 1, 10, 6, 15),  128, 74, 0, 1, 1, 1, 1, "offset byte at 66");
    directed(plan_of(0, 2, 5, 6, 8),    100, 74, 0, 2, 0, 1, 1, "ipv6 tcp");
    directed(plan_of(0, 2, 5, 17, 5),   62,  62, 0, 2, 0, 2, 0, "ipv6 udp");
    directed(plan_of(2, 2, 5, 17, 5),   66,  70, 2, 2, 0, 2, 0, "two vlans ipv6 udp");
    directed(plan_of(1, 2, 5, 0, 5),    90,  58, 1, 2, 0, 0, 0, "ipv6 extension header");
    directed(plan_of(0, 1, 5, 1, 5),    98,  34, 0, 1, 0, 0, 0, "ipv4 icmp");
    directed(plan_of(0, 0, 5, 6, 5),    60,  14, 0, 0, 0, 0, 0, "not ip");
    directed(plan_of(1, 0, 5, 6, 5),    70,  18, 1, 0, 0, 0, 0, "vlan not ip");
    directed(plan_of(3, 1, 5, 6, 5),    80,  22, 2, 0, 0, 0, 0, "three vlan tags");
    directed(plan_of(0, 3, 5, 6, 5),    64,  14, 0, 0, 0, 0, 0, "ipv4 bad version");
    directed(plan_of(0, 4, 5, 6, 5),    64,  14, 0, 0, 0, 0, 0, "ipv4 ihl below 5");
    directed(plan_of(2, 5, 5, 17, 5),   64,  22, 2, 0, 0, 0, 0, "ipv6 bad version");
    directed(plan_of(0, 1, 5, 6, 2),    64,  54, 0, 1, 0, 1, 0, "tcp offset 2");
    directed(plan_of(0, 1, 5, 6, 15),   94,  94, 0, 1, 0, 1, 0, "tcp offset 15");
    directed(plan_of(2, 1, 15, 17, 5),  90,  90, 2, 1, 1, 2, 0, "udp behind long ipv4");
    directed(plan_of(0, 1, 5, 6, 5),    20,  54, 0, 1, 0, 1, 0, "header in disabled bytes");
    directed(plan_of(1, 1, 5, 17, 5),   1,   46, 1, 1, 0, 2, 0, "one byte");
    directed(plan_of(2, 1, 15, 17, 5),  60,  90, 2, 1, 1, 2, 0, "long header one line");
    directed(plan_of(2, 1, 12, 6, 5),   65,  90, 2, 1, 1, 1, 1, "long header 65 bytes");
    directed(plan_of(0, 2, 5, 17, 5),   128, 62, 0, 2, 0, 2, 0, "ipv6 udp two lines");
    directed(plan_of(1, 1, 7, 6, 11),   16383, 90, 1, 1, 1, 1, 0, "16383 bytes");
    directed(plan_of(0, 1, 5, 17, 5),   16384, 42, 0, 1, 0, 2, 0, "256 full lines");
    directed(plan_of(2, 2, 5, 6, 5),    16640, 82, 2, 2, 0, 1, 1, "260 lines");
    directed(plan_of(0, 1, 5, 6, 5),    192, 54, 0, 1, 0, 1, 0, "three lines");
  endtask

  // every parser path, each HDR_LINES setting, truncation
  task automatic run_protocols();
    power_up();
    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b0;
    for (int setting = 0; setting < 4; setting++) begin
      cfg_write_reg(ADDR_CTRL, 32'((setting + 2) % 4));
      directed_set();
      drain(8000);
    end
    cfg_write_reg(ADDR_CTRL, 32'd2);
    gen_mode = GEN_MIX;
    while (packets_started < 4 * 30 + 250) begin
      wait_core(1);
    end
    finish_run();
  endtask

  // long stretches of each ready low, across packet ends, in two rounds
  // whose stalls are drawn from the seed and the one after it
  task automatic run_backpressure();
    power_up();
    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b1;
    miss_percent = 20;
    gen_mode     = GEN_MIX;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        rng = new(seed + round);
      end
      set_stall(PORT_TAIL, 2, 10, 300);
      set_stall(PORT_DESC, 2, 10, 300);
      set_stall(PORT_RSP, 2, 10, 250);
      set_stall(PORT_INGRESS, 5, 1, 20);
      set_stall(PORT_READ, 5, 1, 30);
      set_stall(PORT_RELEASE, 3, 1, 40);
      wait_core(3000);

      // each port held low alone, long enough to fill every queue behind it
      stall_force[PORT_TAIL] = 1'b1;
      wait_core(600);
      stall_force[PORT_TAIL] = 1'b0;
      wait_core(500);
      stall_force[PORT_DESC] = 1'b1;
      wait_core(600);
      stall_force[PORT_DESC] = 1'b0;
      wait_core(500);
      stall_force[PORT_RSP] = 1'b1;
      wait_core(600);
      stall_force[PORT_RSP] = 1'b0;
      wait_core(500);
      stall_force[PORT_TAIL] = 1'b1;
      stall_force[PORT_DESC] = 1'b1;
      stall_force[PORT_RSP]  = 1'b1;
      wait_core(800);
      no_stalls();
      set_stall(PORT_TAIL, 2, 10, 300);
      set_stall(PORT_DESC, 2, 10, 300);
      set_stall(PORT_RSP, 2, 10, 250);
      wait_core(4000);
      no_stalls();
    end
    finish_run();
  endtask

  // one read offered every cycle, every one a hit, the banks in turn
  task automatic run_readrate();
    pbc_packet   packets[$];
    pbc_packet   packet;
    pbc_packet   bank_packet[4][$];
    int          bank_index[4][$];
    logic [33:0] address;
    int          bank;
    int          pick;
    real         rate;

    power_up();
    auto_read    = 1'b0;
    auto_release = 1'b0;
    fill_reads   = 1'b0;

    // fill: both header lines of 64 packets stashed, 32 lines in each bank
    for (int count = 0; count < 64; count++) begin
      packet         = make_packet(plan_of(2, 1, 15, 17, 5), rng.range(65, 128), "rate");
      packet.hold    = 1'b1;
      packet.no_read = 1'b1;
      packets.push_back(packet);
      send(packet);
    end
    drain_reads_of(packets);
    foreach (packets[k]) begin
      for (int index = 0; index < 2; index++) begin
        if (packets[k].stash[index]) begin
          address = {2'b00, line_addr(packets[k].base, packets[k].id, index)};
          bank    = read_bank(address);
          bank_packet[bank].push_back(packets[k]);
          bank_index[bank].push_back(index);
        end
      end
    end
    foreach (bank_packet[b]) begin
      if (bank_packet[b].size() < 16) begin
        fail($sformatf("bench: only %0d stashed lines in bank %0d", bank_packet[b].size(), b));
      end
    end
    wait_core(20);

    // no ingress, releases or stalls from here on
    for (int count = 0; count < RATE_READS; count++) begin
      bank = count % 4;
      pick = (count / 4) % bank_packet[bank].size();
      read_queue_addr.push_back(bank_packet[bank][pick].read_address(bank_index[bank][pick], 6'(rng.below(64))));
      read_queue_target.push_back(bank_packet[bank][pick]);
      bank_packet[bank][pick].reads_open++;
    end
    while (reads_accepted == 0) begin
      wait_core(1);
    end
    rate_start = cycle + longint'(RATE_SKIP);
    rate_end   = rate_start + longint'(RATE_WINDOW);
    while (cycle <= rate_end || read_queue_addr.size() > 0) begin
      wait_core(1);
    end
    wait_reads_done(400);

    rate = 1000.0 * real'(rate_reads) / real'(RATE_WINDOW);
    $display("NOTE %0d reads taken and %0d responses in %0d cycles from cycle %0d; banks 0 to 3 took %0d, %0d, %0d and %0d",
             rate_reads, rate_responses, RATE_WINDOW, rate_start, rate_bank_reads[0], rate_bank_reads[1],
             rate_bank_reads[2], rate_bank_reads[3]);
    $display("FIGURE read_lines_per_kcycle_uncontended %0.1f", rate);
    if (rate_reads < RATE_WINDOW || rate_responses < RATE_WINDOW) begin
      fail($sformatf("reads spread over the banks: %0d taken and %0d answered in %0d cycles, one line a cycle is specified",
                     rate_reads, rate_responses, RATE_WINDOW));
    end
    if (model.reads_hit != RATE_READS) begin
      fail($sformatf("%0d of %0d reads of stashed lines hit", model.reads_hit, RATE_READS));
    end
    foreach (packets[k]) begin
      packets[k].hold = 1'b0;
      release_now(packets[k]);
    end
    finish_run();
  endtask

  // 512 packets in flight, full sets, one packet held while thousands pass
  task automatic run_capacity();
    pbc_packet held[$];
    pbc_packet packet;
    pbc_packet blocked;
    pbc_packet waiting;
    pbc_packet released;
    pbc_packet second;
    pbc_packet kept;
    longint    stall_start;
    int        index;

    power_up();
    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b0;

    for (int count = 0; count < 512; count++) begin
      packet      = make_packet(plan_of(2, 1, 15, 17, 5), (count == 511) ? 256 : rng.range(65, 128), "fill");
      packet.hold = 1'b1;
      held.push_back(packet);
      send(packet);
    end
    blocked      = make_packet(plan_of(0, 1, 5, 6, 5), 100, "blocked");
    blocked.hold = 1'b1;
    reuse_probe(blocked);
    send(blocked);

    while (!held[511].complete) begin
      wait_core(1);
    end
    stall_start = cycle;
    wait_core(400);
    if (blocked.started) begin
      fail("a first line was accepted with all 512 IDs in flight");
    end
    drain_reads_of(held);
    check_full_sets(held);
    if (model.ids_in_flight() != 512) begin
      fail($sformatf("%0d IDs in flight after 512 packets", model.ids_in_flight()));
    end

    // one release at a time lets one waiting packet in, on the released ID.
    // The IDs cover every bit of a free-list word and every group of 32.
    waiting = blocked;
    for (int step = 0; step < 32; step++) begin
      index = 32 * (step % 16) + step;
      if (step > 0) begin
        waiting      = make_packet(plan_of(0, 1, 5, 6, 5), 100, "refill");
        waiting.hold = 1'b1;
        reuse_probe(waiting);
        send(waiting);
      end
      released = held[index];
      release_now(released);
      stall_start = cycle;
      while (!waiting.desc_taken || waiting.reads_open > 0) begin
        wait_core(1);
        if (cycle > stall_start + 400) begin
          fail($sformatf("waiting packet not admitted after the release of ID %0d", released.id));
          wait_core(1);
        end
      end
      if (waiting.id != released.id) begin
        fail($sformatf("waiting packet got ID %0d, the released one was %0d", waiting.id, released.id));
      end
      if (!released.stash[1] || waiting.line_count() < 2 || waiting.stash[1]) begin
        fail($sformatf("bench: reuse of ID %0d does not leave an old stashed line 1 under a new tail line 1",
                       released.id));
      end
      held[index] = waiting;
    end
    if (reads_after_desc != 32) begin
      fail($sformatf("%0d of 32 reads of a reused ID's line 1 landed in the cycle after the descriptor",
                     reads_after_desc));
    end

    // a second release of a reused ID releases the packet that holds it now
    second      = make_packet(plan_of(1, 1, 5, 17, 5), 60, "second blocked");
    second.hold = 1'b1;
    send(second);
    stall_start = cycle;
    wait_core(100);
    if (second.started) begin
      fail("a first line was accepted with all 512 IDs in flight again");
    end
    release_queue.push_back(blocked.id);
    blocked.release_queued = 1'b1;
    while (!second.desc_taken) begin
      wait_core(1);
      if (cycle > stall_start + 3000) begin
        fail("a second release of a reused ID did not free it");
        wait_core(1);
      end
    end
    if (second.id != blocked.id) begin
      fail($sformatf("packet after the second release got ID %0d, the released one was %0d", second.id,
                     blocked.id));
    end
    held[0] = second;
    crowd_bank(held, 300);

    // keep one packet while the others go and thousands pass
    kept = held[300];
    foreach (held[k]) begin
      if (k != 300) begin
        held[k].hold = 1'b0;
        release_now(held[k]);
      end
    end
    gen_mode     = GEN_TWO_LINE;
    fill_reads   = 1'b1;
    miss_percent = 5;
    while (packets_started < 513 + 2500) begin
      wait_core(1);
    end
    gen_mode = GEN_NONE;
    drain(4000);
    read_now(kept.read_address(0, 6'd5), kept, 1'b0, 0);
    read_now(kept.read_address(1, 6'd9), kept, 1'b0, 0);
    wait_reads_done(200);
    kept.hold = 1'b0;
    release_now(kept);
    finish_run();
  endtask

  // The new packet's line 1 goes to the tail port, so a read of it right
  // after the descriptor finds the old packet's line 1 invalidated.
  function automatic void reuse_probe(pbc_packet packet);
    packet.desc_read      = 1'b1;
    packet.desc_read_line = 1;
    packet.desc_read_miss = 1'b1;
  endfunction

  // Stash writes and invalidates crowd bank 0 while reads stream to it. Each
  // released packet has one header line in bank 0, and with every other ID in
  // flight the new packets take the released IDs, so each new packet writes
  // bank 0 once. The ports allow no denser writes: lines 0 and 1 of a packet
  // go to different banks. Every read must answer once the writes stop.
  task automatic crowd_bank(ref pbc_packet held[$], input int kept_index);
    int          chosen[$];
    pbc_packet   newer[$];
    pbc_packet   packet;
    pbc_read     pending[$];
    logic [33:0] address;
    int          index;
    int          start_reads;
    longint      start;
    longint      writes_end;
    longint      stop;
    longint      last_answer;

    // held packets with both header lines stashed, one of them in bank 0
    foreach (held[k]) begin
      address = {2'b00, line_addr(held[k].base, held[k].id, 0)};
      if (k != kept_index && held[k].stash[0] && held[k].stash[1] && read_bank(address) < 2) begin
        chosen.push_back(k);
      end
    end
    if (chosen.size() < CROWD_RELEASES + 32) begin
      fail($sformatf("bench: only %0d held packets have a header line in bank 0", chosen.size()));
      return;
    end

    // reads of bank 0: the kept packets' lines and misses
    for (int k = CROWD_RELEASES; k < chosen.size(); k++) begin
      packet  = held[chosen[k]];
      address = {2'b00, line_addr(packet.base, packet.id, 0)};
      index   = (read_bank(address) == 0) ? 0 : 1;
      read_queue_addr.push_back(packet.read_address(index, 6'(rng.below(64))));
      read_queue_target.push_back(packet);
      packet.reads_open++;
    end
    fill_bank    = 0;
    fill_reads   = 1'b1;
    miss_percent = 40;
    start        = cycle;
    start_reads  = reads_accepted;
    wait_core(20);

    // half the releases first, the rest against the new packets
    for (int k = 0; k < CROWD_RELEASES / 2; k++) begin
      release_now(held[chosen[k]]);
    end
    wait_core(CROWD_RELEASES);
    for (int k = 0; k < CROWD_RELEASES; k++) begin
      packet      = make_packet(plan_of(2, 1, 15, 17, 5), rng.range(65, 128), "crowd");
      packet.hold = 1'b1;
      newer.push_back(packet);
      send(packet);
    end
    for (int k = CROWD_RELEASES / 2; k < CROWD_RELEASES; k++) begin
      release_now(held[chosen[k]]);
    end

    // writes stop after the last line and the last invalidate land
    while (!newer[CROWD_RELEASES - 1].complete || release_queue.size() > 0 || rel_on_port) begin
      wait_core(1);
      if (cycle > start + 2000) begin
        fail("bench: crowd packets not taken in 2000 cycles");
        return;
      end
    end
    writes_end = cycle + longint'(STASH_CYCLES);
    foreach (newer[k]) begin
      if (newer[k].line_cycle[1] + longint'(STASH_CYCLES) > writes_end) begin
        writes_end = newer[k].line_cycle[1] + longint'(STASH_CYCLES);
      end
    end
    for (int k = 0; k < CROWD_RELEASES; k++) begin
      if (held[chosen[k]].release_cycle + longint'(INVALIDATE_CYCLES) + 1 > writes_end) begin
        writes_end = held[chosen[k]].release_cycle + longint'(INVALIDATE_CYCLES) + 1;
      end
    end
    while (cycle < writes_end) begin
      wait_core(1);
    end

    // no new reads from here, and every read taken must answer
    fill_reads = 1'b0;
    fill_bank  = -1;
    read_queue_addr.delete();
    foreach (read_queue_target[k]) begin
      if (read_queue_target[k] != null) begin
        read_queue_target[k].reads_open--;
      end
    end
    read_queue_target.delete();
    wait_core(1);
    stop = cycle;
    foreach (model.outstanding[tag]) begin
      pending.push_back(model.outstanding[tag]);
    end
    last_answer = stop;
    foreach (pending[k]) begin
      while (pending[k].transfer_cycle < 0 && cycle <= stop + longint'(READ_BOUND) + 2 * longint'(pending.size())) begin
        wait_core(1);
      end
      if (pending[k].transfer_cycle < 0) begin
        fail($sformatf("read %0d of bank %0d, taken in cycle %0d, not answered %0d cycles after the writes to bank 0 stopped",
                       pending[k].tag, pending[k].bank, pending[k].accept_cycle, READ_BOUND + 2 * pending.size()));
        break;
      end
      if (pending[k].transfer_cycle > last_answer) begin
        last_answer = pending[k].transfer_cycle;
      end
    end
    wait_reads_done(400);
    drain_reads_of(newer);
    foreach (newer[k]) begin
      address = {2'b00, line_addr(newer[k].base, newer[k].id, 0)};
      if (read_bank(address) >= 2) begin
        fail($sformatf("bench: crowd packet %0d took ID %0d, which has no header line in bank 0", newer[k].serial,
                       newer[k].id));
      end
    end
    $display("NOTE bank 0 crowded from cycle %0d for %0d cycles by %0d releases and %0d packets, %0d reads taken, %0d open at the stop, last answered %0d cycles after it",
             start, writes_end - start, CROWD_RELEASES, CROWD_RELEASES, reads_accepted - start_reads, pending.size(),
             last_answer - stop);

    for (int k = 0; k < CROWD_RELEASES; k++) begin
      held[chosen[k]] = newer[k];
    end
  endtask

  // the 1024 header lines must fill every way of every set of every bank
  task automatic check_full_sets(pbc_packet packets[$]);
    bit          taken[4][64][4];
    int          filled;
    logic [33:0] address;
    int          bank;
    int          set;
    int          way;
    filled = 0;
    foreach (taken[b, s, w]) begin
      taken[b][s][w] = 1'b0;
    end
    foreach (packets[k]) begin
      for (int index = 0; index < 2; index++) begin
        if (packets[k].stash[index]) begin
          address = {2'b00, line_addr(packets[k].base, packets[k].id, index)};
          bank    = read_bank(address);
          set     = read_set(address);
          way     = header_way(packets[k].id, index);
          if (taken[bank][set][way]) begin
            fail($sformatf("two header lines in bank %0d set %0d way %0d", bank, set, way));
          end
          taken[bank][set][way] = 1'b1;
          filled++;
        end
      end
    end
    if (filled != 1024) begin
      fail($sformatf("%0d of 1024 ways hold a header line with 512 packets in flight", filled));
    end
  endtask

  task automatic drain_reads_of(pbc_packet packets[$]);
    int waited;
    waited = 0;
    foreach (packets[k]) begin
      while (!packets[k].desc_taken || packets[k].reads_open > 0) begin
        wait_core(1);
        waited++;
        if (waited > 6000) begin
          fail($sformatf("packet %0d not read back: %s", k, model.progress()));
          wait_core(1);
        end
      end
    end
  endtask

  // reads against releases and reuse, invalidates against stash writes
  task automatic run_races();
    pbc_packet first;
    pbc_packet again;
    pbc_packet packet;
    pbc_packet held[$];
    pbc_packet newer[$];
    pbc_packet low_half[$];
    logic [39:0] address;

    power_up();
    model.strict = 1'b1;
    auto_read    = 1'b1;
    auto_release = 1'b0;

    // IDs 0 to 255 stay in flight, so every later packet has ID bit 8 set and
    // its header lines share the upper two ways
    for (int count = 0; count < 256; count++) begin
      packet      = make_packet(plan_of(0, 1, 5, 17, 5), 60, "low half");
      packet.hold = 1'b1;
      low_half.push_back(packet);
      send(packet);
    end
    drain_reads_of(low_half);

    // reads racing the release, and a new packet that may take the same ID
    for (int gap = 0; gap < 12; gap++) begin
      first      = make_packet(plan_of(2, 1, 15, 17, 5), 100, "first");
      first.hold = 1'b1;
      send_and_wait(first, 300);
      address = first.read_address(gap % 2, 6'd0);
      release_now(first);
      for (int step = 0; step < 30; step++) begin
        read_now(address, null, 1'b0, step);
      end
      wait_core(gap);
      again      = make_packet(plan_of(2, 1, 15, 17, 5), 100, "again");
      again.hold = 1'b1;
      send_and_wait(again, 300);
      wait_reads_done(200);
      again.hold = 1'b0;
      release_now(again);
      drain(300);
    end

    // invalidates and stash writes in one bank and way, at each offset: four
    // releases run against four packets that arrive at line rate
    for (int gap = 0; gap < 12; gap++) begin
      held.delete();
      newer.delete();
      for (int k = 0; k < 8; k++) begin
        first      = make_packet(plan_of(2, 1, 15, 17, 5), 100, "way");
        first.hold = 1'b1;
        held.push_back(first);
        send(first);
      end
      drain_reads_of(held);
      for (int k = 0; k < 4; k++) begin
        release_now(held[k]);
      end
      wait_core(gap);
      for (int k = 0; k < 4; k++) begin
        again      = make_packet(plan_of(2, 1, 15, 17, 5), 100, "way reuse");
        again.hold = 1'b1;
        newer.push_back(again);
        send(again);
      end
      drain_reads_of(newer);
      foreach (held[k]) begin
        for (int index = 0; index < 2; index++) begin
          if (held[k].stash[index]) begin
            read_now(held[k].read_address(index, 6'd1), null, 1'b0, k % 4);
          end
        end
      end
      wait_reads_done(200);
      for (int k = 4; k < 8; k++) begin
        release_now(held[k]);
      end
      foreach (newer[k]) begin
        release_now(newer[k]);
      end
      drain(400);
    end

    // a core reset clears every tag, so the low half's lines, one in each set of each bank, miss
    check_counters();
    core_reset(4);
    wait_ready(400);
    foreach (low_half[k]) begin
      read_now(low_half[k].read_address(0, 6'd2), null, 1'b0, 0);
    end
    wait_reads_done(1000);

    // reads held after their tag compare while a new base rewrites their way,
    // with the bank's response path filled to several depths
    cfg_write_reg(ADDR_CTRL, 32'd1);
    for (int fillers = 6; fillers <= 9; fillers++) begin
      held_read_across_base(15'h0002, fillers, 2);
      held_read_across_base(15'h0000, fillers, 3);
    end
    cfg_write_reg(ADDR_CTRL, 32'd2);
    finish_run();
  endtask

  // With one base every rewrite of a way carries the same tag, so only a new
  // base lets another packet's header into the way that a held read matched.
  // The read is taken after the release, so it may return the released line
  // or a miss, never the new packet's line.
  task automatic held_read_across_base(logic [14:0] new_base, int fillers, int release_gap);
    pbc_packet   owner;
    pbc_packet   packet;
    pbc_packet   newer[$];
    pbc_packet   landed;
    pbc_read     held;
    logic [33:0] address;
    logic [33:0] other;
    longint      start;

    // one stashed line, its descriptor taken
    owner         = make_packet(plan_of(0, 1, 5, 17, 5), 60, "held read owner");
    owner.hold    = 1'b1;
    owner.no_read = 1'b1;
    send_and_wait(owner, 300);
    address = {2'b00, line_addr(owner.base, owner.id, 0)};

    // responses held, and the bank's response path filled
    stall_force[PORT_RSP] = 1'b1;
    for (int k = 0; k < fillers; k++) begin
      read_now(bank_miss_address(2'(read_bank(address))), null, 1'b0, 0);
    end
    start = cycle;
    while (due_addr.size() > 0 || req_on_port) begin
      wait_core(1);
      if (cycle > start + 200) begin
        fail($sformatf("bench: %0d reads of bank %0d not taken in 200 cycles with rd_rsp_ready low", fillers,
                       read_bank(address)));
        return;
      end
    end
    wait_core(16);

    // the release, then a read of the released line that compares and waits
    marked_reads.delete();
    release_now(owner);
    queue_due({address, 6'd0}, null, 1'b0, cycle + 1 + longint'(release_gap), 1'b0, 1'b1, null);
    while (marked_reads.size() == 0) begin
      wait_core(1);
    end
    held = marked_reads[0];
    if (!owner.release_sent || held.accept_cycle <= owner.release_cycle) begin
      fail($sformatf("bench: held read taken in cycle %0d, not after the release", held.accept_cycle));
    end

    // the new base applies once every ID is free
    cfg_write_reg(ADDR_BASE, 32'(new_base));
    start  = cycle;
    landed = null;
    while (landed == null) begin
      for (int k = 0; k < 8; k++) begin
        packet         = make_packet(plan_of(0, 1, 5, 6, 5), rng.range(14, 64), "new base");
        packet.hold    = 1'b1;
        packet.no_read = 1'b1;
        newer.push_back(packet);
        send(packet);
      end
      while (!newer[newer.size() - 1].desc_taken) begin
        wait_core(1);
        if (cycle > start + 4000) begin
          fail($sformatf("bench: no packet reached bank %0d set %0d way %0d under base %h", read_bank(address),
                         read_set(address), header_way(owner.id, 0), new_base));
          return;
        end
      end
      foreach (newer[k]) begin
        other = {2'b00, line_addr(newer[k].base, newer[k].id, 0)};
        if (landed == null && read_bank(other) == read_bank(address) && read_set(other) == read_set(address)
            && header_way(newer[k].id, 0) == header_way(owner.id, 0)) begin
          landed = newer[k];
        end
      end
    end
    if (held.transfer_cycle >= 0) begin
      fail("bench: held read answered before the new packet's header was written");
    end

    // responses flow again
    stall_force[PORT_RSP] = 1'b0;
    wait_reads_done(400);
    if (held.status != RSP_MISS && held.data == landed.lines[0]) begin
      fail($sformatf("read %0d of packet %0d's line 0 (ID %0d base %h), held after its tag compare, returned packet %0d's header (ID %0d base %h) written %0d cycles after the read was taken",
                     held.tag, owner.serial, owner.id, owner.base, landed.serial, landed.id, landed.base,
                     landed.line_cycle[0] + longint'(STASH_CYCLES) - held.accept_cycle));
    end
    $display("NOTE held read %0d: %0d fillers, taken %0d cycles after the release, status %0d, %0d packets until one reached its way",
             held.tag, fillers, held.accept_cycle - owner.release_cycle, held.status, newer.size());

    foreach (newer[k]) begin
      newer[k].hold = 1'b0;
      release_now(newer[k]);
    end
    drain(2000);
  endtask

  // ---------------------------------------------------------------
  // Releases that no core holds
  // ---------------------------------------------------------------
  // The bench counts every release it sends that must be dropped, apart
  // from the model, and holds REL_DROP to that count.
  task automatic stray_release(int id);
    release_queue.push_back(id);
    drops_sent++;
  endtask

  task automatic wait_releases_taken(int limit, string step);
    longint start;
    start = cycle;
    while (release_queue.size() > 0 || rel_on_port) begin
      wait_core(1);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("%s: %0d releases not taken in %0d cycles, rd_rel_ready %b", step,
                       release_queue.size() + int'(rel_on_port), limit, rd_rel_ready));
        return;
      end
    end
  endtask

  task automatic check_drops(string step);
    int value;
    wait_core(8);
    if (model.rel_drop != drops_sent) begin
      fail($sformatf("bench: %s: the model dropped %0d releases, the bench sent %0d that no core held", step,
                     model.rel_drop, drops_sent));
    end
    read_counter(COUNTER_REL_DROP, 1'b1, step, value);
  endtask

  task automatic wait_lines(pbc_packet packet, int lines, int limit, string step);
    longint start;
    start = cycle;
    while (packet.lines_accepted < lines) begin
      wait_core(1);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("%s: packet %s has %0d of %0d lines accepted after %0d cycles", step, packet.label,
                       packet.lines_accepted, lines, limit));
        return;
      end
    end
  endtask

  task automatic wait_desc_taken(pbc_packet packet, int limit, string step);
    longint start;
    start = cycle;
    while (!packet.desc_taken) begin
      wait_core(1);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("%s: descriptor of packet %s not taken in %0d cycles: %s", step, packet.label, limit,
                       model.progress()));
        return;
      end
    end
  endtask

  // the packet's descriptor on the port, held there by desc_ready
  task automatic wait_desc_shown(pbc_packet packet, int id, int limit, string step);
    longint start;
    start = cycle;
    while (!(desc_valid && int'(desc_data[8:0]) == id && model.desc_order.size() > 0
             && model.desc_order[0] == packet)) begin
      wait_core(1);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("%s: descriptor of packet %s with ID %0d not shown in %0d cycles", step, packet.label, id,
                       limit));
        return;
      end
    end
  endtask

  // a held packet's release, which frees the only ID for the next packet
  function automatic pbc_packet free_house_id(ref pbc_packet house[$]);
    pbc_packet packet;
    packet                = house.pop_front();
    packet.hold           = 1'b0;
    packet.release_queued = 1'b1;
    release_queue.push_back(packet.id);
    return packet;
  endfunction

  function automatic pbc_packet house_packet(int length, string label);
    pbc_packet packet;
    packet      = make_packet(plan_of(2, 1, 15, 17, 5), length, label);
    packet.hold = 1'b1;
    return packet;
  endfunction

  // reads of each stashed line of a released packet from the cycle given on
  function automatic void reads_must_miss(pbc_packet packet, longint due);
    for (int index = 0; index < 2; index++) begin
      if (packet.stash[index]) begin
        queue_due(packet.read_address(index, 6'(rng.below(64))), null, 1'b0, due, 1'b1, 1'b0, null);
      end
    end
  endfunction

  // answered, though the model may judge them only once earlier packets have IDs
  task automatic wait_answered(int limit);
    longint start;
    start = cycle;
    while (due_addr.size() > 0 || req_on_port || model.outstanding.size() > 0) begin
      wait_core(1);
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("reads not answered in %0d cycles: %s", limit, model.progress()));
        return;
      end
    end
  endtask

  // A dropped release must leave its packet as it was. With every ID held
  // the next packet stays out, and the packet's lines still hit.
  task automatic check_drop_harmless(pbc_packet subject, pbc_packet waiting, int id, string step);
    longint start;
    if (subject.id != id) begin
      fail($sformatf("bench: %s: packet %s got ID %0d, the only free one was %0d", step, subject.label,
                     subject.id, id));
    end
    start = cycle;
    while (cycle < start + longint'(HOUSE_WAIT) && !waiting.started) begin
      wait_core(1);
    end
    if (waiting.started) begin
      fail($sformatf("%s: packet %s was admitted %0d cycles after the descriptor of ID %0d was taken, with every ID held, so the dropped release freed it",
                     step, waiting.label, cycle - subject.desc_cycle, id));
    end
    for (int index = 0; index < 2; index++) begin
      if (subject.stash[index]) begin
        read_now(subject.read_address(index, 6'(rng.below(64))), subject, 1'b0, 0);
      end
    end
    wait_reads_done(200);
    check_drops(step);
  endtask

  // the waiting packet takes the ID of the oldest held packet
  task automatic admit_waiting(ref pbc_packet house[$], input pbc_packet waiting);
    void'(free_house_id(house));
    wait_desc_taken(waiting, 400, "house");
    house.push_back(waiting);
  endtask

  // a release sent at the take of its descriptor must act within its bound
  task automatic check_taken_release(pbc_packet packet, longint accepted, string step);
    if (!packet.release_sent) begin
      fail($sformatf("%s: the release of ID %0d, taken %0d cycles after its descriptor, was dropped", step,
                     packet.id, rel_accept_cycle - packet.desc_cycle));
      return;
    end
    if (packet.release_cycle != accepted) begin
      fail($sformatf("bench: %s: release taken in cycle %0d, the descriptor in %0d", step, packet.release_cycle,
                     packet.desc_cycle));
    end
    reads_must_miss(packet, packet.release_cycle + longint'(INVALIDATE_CYCLES));
    wait_reads_done(200);
  endtask

  // every kind of release that must be dropped, with the channel's bound
  task automatic run_release();
    pbc_packet house[$];
    pbc_packet held[$];
    pbc_packet owner;
    pbc_packet freed;
    pbc_packet subject;
    pbc_packet waiting;
    pbc_packet packet;
    longint    start;
    int        ahead;

    power_up();
    auto_read    = 1'b0;
    auto_release = 1'b0;
    fill_reads   = 1'b0;

    // free IDs
    stray_release(300);
    stray_release(511);
    wait_releases_taken(20, "free IDs");
    check_drops("free IDs");

    // Eight stray releases, six of them of IDs whose descriptors wait behind
    // desc_ready low, run ahead of a release of a held packet. The IDs go in
    // order from reset, as no release has been acted on.
    owner = house_packet(100, "row owner");
    send_and_wait(owner, 300);
    stall_force[PORT_DESC] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      packet = house_packet(rng.range(65, 128), "row held");
      held.push_back(packet);
      send(packet);
    end
    wait_lines(held[5], 2, 300, "row");
    wait_core(10);
    foreach (held[k]) begin
      if (held[k].predicted_id != k + 1) begin
        fail($sformatf("bench: row packet %0d predicted ID %0d", k, held[k].predicted_id));
      end
      stray_release(k + 1);
    end
    stray_release(400);
    stray_release(401);
    owner.hold           = 1'b0;
    owner.release_queued = 1'b1;
    release_queue.push_back(owner.id);
    rel_wait_max = 0;
    start        = cycle;
    wait_releases_taken(40, "stray row");
    $display("NOTE row of 9 releases taken in %0d cycles, each waited at most %0d", rel_accept_cycle - start,
             rel_wait_max);
    if (rel_wait_max > longint'(RELEASE_WAIT_LIMIT)) begin
      fail($sformatf("stray row: a release waited %0d cycles for rd_rel_ready, allowed %0d", rel_wait_max,
                     RELEASE_WAIT_LIMIT));
    end

    // the held packet's release acts within its bound, later by one cycle
    // for each stray still queued ahead of it
    ahead = 0;
    foreach (rel_accepts[k]) begin
      if (rel_accepts[k] < rel_accept_cycle && rel_accepts[k] >= rel_accept_cycle - 3) begin
        ahead++;
      end
    end
    reads_must_miss(owner, rel_accept_cycle + longint'(INVALIDATE_CYCLES + ahead));
    wait_answered(200);
    while (cycle < start + 200) begin
      wait_core(1);
    end
    stall_force[PORT_DESC] = 1'b0;
    drain_reads_of(held);
    wait_core(DROP_SETTLE);
    foreach (held[k]) begin
      for (int index = 0; index < 2; index++) begin
        read_now(held[k].read_address(index, 6'(rng.below(64))), held[k], 1'b0, 0);
      end
    end
    wait_reads_done(400);
    check_drops("stray row");
    foreach (held[k]) begin
      held[k].hold = 1'b0;
      release_now(held[k]);
    end
    drain(2000);

    // Every ID is held from here on, so that an ID freed by mistake lets a
    // waiting packet in. Each step sends its packet first, which waits for
    // the ID that a release of the oldest held packet frees.
    for (int count = 0; count < PACKET_IDS; count++) begin
      packet = house_packet(rng.range(65, 128), "house");
      house.push_back(packet);
      send(packet);
    end
    drain_reads_of(house);

    // released while it is being received
    subject = house_packet(640, "received");
    send(subject);
    wait_core(20);
    if (subject.started || model.ids_in_flight() != PACKET_IDS) begin
      fail($sformatf("a first line was accepted with %0d IDs in flight", model.ids_in_flight()));
    end
    freed = free_house_id(house);
    wait_lines(subject, 2, 400, "release while received");
    stall_force[PORT_INGRESS] = 1'b1;
    wait_core(4);
    if (subject.complete) begin
      fail("bench: release while received: the packet ended before the release");
    end
    stray_release(freed.id);
    wait_releases_taken(20, "release while received");
    waiting = house_packet(rng.range(65, 128), "after received");
    send(waiting);
    wait_core(DROP_SETTLE);
    stall_force[PORT_INGRESS] = 1'b0;
    wait_desc_taken(subject, 400, "release while received");
    house.push_back(subject);
    check_drop_harmless(subject, waiting, freed.id, "release while received");
    admit_waiting(house, waiting);

    // released between its last line and its descriptor, which waits for
    // the last tail line
    subject = house_packet(rng.range(129, 192), "last line");
    send(subject);
    freed = free_house_id(house);
    wait_lines(subject, subject.line_count(), 400, "release after the last line");
    stall_force[PORT_TAIL] = 1'b1;
    stray_release(freed.id);
    wait_releases_taken(20, "release after the last line");
    waiting = house_packet(rng.range(65, 128), "after the last line");
    send(waiting);
    wait_core(DROP_SETTLE);
    if (subject.desc_taken) begin
      fail("bench: release after the last line: the descriptor was taken with the tail line held");
    end
    stall_force[PORT_TAIL] = 1'b0;
    wait_desc_taken(subject, 400, "release after the last line");
    house.push_back(subject);
    check_drop_harmless(subject, waiting, freed.id, "release after the last line");
    admit_waiting(house, waiting);

    // released while its descriptor waits behind desc_ready low
    subject = house_packet(rng.range(65, 128), "descriptor held");
    send(subject);
    stall_force[PORT_DESC] = 1'b1;
    freed = free_house_id(house);
    wait_desc_shown(subject, freed.id, 400, "release before the take");
    stray_release(freed.id);
    wait_releases_taken(20, "release before the take");
    waiting = house_packet(rng.range(65, 128), "after the held descriptor");
    send(waiting);
    wait_core(DROP_SETTLE);
    stall_force[PORT_DESC] = 1'b0;
    wait_desc_taken(subject, 400, "release before the take");
    house.push_back(subject);
    check_drop_harmless(subject, waiting, freed.id, "release before the take");
    admit_waiting(house, waiting);

    // a second release while the first is in progress, and a third once
    // the ID is back on the free list, with no packet waiting for it
    freed = free_house_id(house);
    stray_release(freed.id);
    wait_releases_taken(20, "second release");
    wait_core(FREE_SLACK_CYCLES + 8);
    stray_release(freed.id);
    wait_releases_taken(20, "release of a free ID");
    check_drops("second release");

    // a fourth once a new packet has the ID and waits for its descriptor
    stall_force[PORT_DESC] = 1'b1;
    subject = house_packet(rng.range(65, 128), "reused");
    send(subject);
    wait_desc_shown(subject, freed.id, 400, "release of a reused ID");
    stray_release(freed.id);
    wait_releases_taken(20, "release of a reused ID");
    waiting = house_packet(rng.range(65, 128), "after the reused");
    send(waiting);
    wait_core(DROP_SETTLE);
    stall_force[PORT_DESC] = 1'b0;
    wait_desc_taken(subject, 400, "release of a reused ID");
    house.push_back(subject);
    check_drop_harmless(subject, waiting, freed.id, "release of a reused ID");
    admit_waiting(house, waiting);

    // a release in the cycle after its descriptor's take is acted on, and
    // its ID comes back
    subject = house_packet(rng.range(65, 128), "release after the take");
    send(subject);
    stall_force[PORT_DESC] = 1'b1;
    freed = free_house_id(house);
    wait_desc_shown(subject, freed.id, 400, "release after the take");
    subject.hold = 1'b0;
    auto_release = 1'b1;
    stall_force[PORT_DESC] = 1'b0;
    wait_desc_taken(subject, 40, "release after the take");
    wait_core(RELEASE_CHECK_CYCLES + 2);
    auto_release = 1'b0;
    check_taken_release(subject, subject.desc_cycle + 1, "release after the take");
    waiting = house_packet(rng.range(65, 128), "after the released take");
    send(waiting);
    wait_desc_taken(waiting, 400, "release after the take");
    if (waiting.id != subject.id) begin
      fail($sformatf("release after the take: the next packet got ID %0d, the released one was %0d", waiting.id,
                     subject.id));
    end
    house.push_back(waiting);

    // and in the same cycle as the take
    subject = house_packet(rng.range(65, 128), "release with the take");
    subject.release_queued = 1'b1;
    send(subject);
    stall_force[PORT_DESC] = 1'b1;
    freed = free_house_id(house);
    wait_desc_shown(subject, freed.id, 400, "release with the take");
    take_release_id = freed.id;
    wait_desc_taken(subject, 40, "release with the take");
    stall_force[PORT_DESC] = 1'b0;
    wait_core(RELEASE_CHECK_CYCLES + 2);
    check_taken_release(subject, subject.desc_cycle, "release with the take");
    waiting = house_packet(rng.range(65, 128), "after the release with the take");
    send(waiting);
    wait_desc_taken(waiting, 400, "release with the take");
    if (waiting.id != subject.id) begin
      fail($sformatf("release with the take: the next packet got ID %0d, the released one was %0d", waiting.id,
                     subject.id));
    end
    house.push_back(waiting);
    check_drops("releases at the take");

    foreach (house[k]) begin
      house[k].hold = 1'b0;
      release_now(house[k]);
    end
    drain(6000);
    check_drops("end");
    finish_run();
  endtask

  // single and double errors through INJECT
  task automatic inject_errors();
    pbc_packet held[$];
    pbc_packet packet;
    int        modes[6];

    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b0;
    modes[0] = 1;
    modes[1] = 2;
    modes[2] = 3;
    modes[3] = 0;
    modes[4] = 2;
    modes[5] = 1;
    foreach (modes[m]) begin
      cfg_write_reg(ADDR_INJECT, 32'(modes[m]));
      for (int count = 0; count < 24; count++) begin
        packet = make_packet(random_plan(), rng.range(20, 300), $sformatf("inject %0d", modes[m]));
        if (count < 3) begin
          packet.hold = 1'b1;
          held.push_back(packet);
        end
        send(packet);
      end
      drain(3000);
    end
    cfg_write_reg(ADDR_INJECT, 32'd0);

    // lines written with errors keep them after INJECT is off
    foreach (held[k]) begin
      for (int index = 0; index < 2; index++) begin
        if (held[k].stash[index]) begin
          read_now(held[k].read_address(index, 6'd3), held[k], 1'b0, 0);
        end
      end
    end
    wait_reads_done(400);
    foreach (held[k]) begin
      held[k].hold = 1'b0;
      release_now(held[k]);
    end
    drain(3000);
    if (model.corrected == 0 || model.uncorrected == 0) begin
      fail($sformatf("error injection gave %0d corrected and %0d uncorrected reads", model.corrected,
                     model.uncorrected));
    end
  endtask

  // every register, unlisted addresses, writes under traffic, then error
  // injection and the error counters
  task automatic run_cfg();
    logic [15:0] unlisted[6];
    logic [15:0] readonly[6];
    logic [31:0] values[4];
    pbc_packet   held[$];
    pbc_packet   packet;

    power_up();
    auto_read    = 1'b1;
    auto_release = 1'b1;
    if (case_name != "") begin
      counter_cases();
      finish_case();
    end

    // reset values
    check_register(ADDR_CTRL, 32'h2, "CTRL");
    check_register(ADDR_BASE, 32'h0, "BASE");
    check_register(ADDR_INJECT, 32'h0, "INJECT");
    check_counters();

    unlisted[0] = 16'h0024;
    unlisted[1] = 16'h0028;
    unlisted[2] = 16'h0040;
    unlisted[3] = 16'h0100;
    unlisted[4] = 16'h8000;
    unlisted[5] = 16'hFFFC;
    readonly[0] = ADDR_STATUS;
    readonly[1] = ADDR_ERR_CORR;
    readonly[2] = ADDR_ERR_UNCORR;
    readonly[3] = ADDR_REL_DROP;
    readonly[4] = ADDR_TRUNC;
    readonly[5] = ADDR_PKT_COUNT;

    // read and write back
    values[0] = 32'hFFFF_FFFD;
    values[1] = 32'h0000_0000;
    values[2] = 32'h1234_5673;
    values[3] = 32'h0000_0002;
    foreach (values[k]) begin
      cfg_write_reg(ADDR_CTRL, values[k]);
      check_register(ADDR_CTRL, values[k], "CTRL");
      cfg_write_reg(ADDR_INJECT, values[k] ^ 32'h1);
      check_register(ADDR_INJECT, values[k] ^ 32'h1, "INJECT");
      cfg_write_reg(ADDR_BASE, values[k] ^ 32'h5A5A_A5A5);
      check_register(ADDR_BASE, values[k] ^ 32'h5A5A_A5A5, "BASE");
    end
    cfg_write_reg(ADDR_INJECT, 32'h0);
    cfg_write_reg(ADDR_BASE, 32'h0);
    cfg_write_reg(ADDR_CTRL, 32'h2);

    // unlisted and read-only addresses
    foreach (unlisted[k]) begin
      check_register(unlisted[k], 32'h0, "unlisted");
      cfg_write_reg(unlisted[k], 32'hFFFF_FFFF);
      check_register(unlisted[k], 32'h0, "unlisted");
    end
    foreach (readonly[k]) begin
      cfg_write_reg(readonly[k], 32'hFFFF_FFFF);
    end
    check_register(ADDR_CTRL, 32'h2, "CTRL");
    check_register(ADDR_BASE, 32'h0, "BASE");
    check_register(ADDR_INJECT, 32'h0, "INJECT");
    check_counters();

    // each HDR_LINES and a few bases while idle
    for (int setting = 0; setting < 4; setting++) begin
      cfg_write_reg(ADDR_CTRL, 32'(setting));
      cfg_write_reg(ADDR_BASE, 32'(rng.next()));
      for (int count = 0; count < 20; count++) begin
        send(make_packet(random_plan(), rng.range(14, 400), "idle setting"));
      end
      drain(4000);
    end
    cfg_write_reg(ADDR_BASE, 32'h0);
    cfg_write_reg(ADDR_CTRL, 32'h2);

    // a new base waits until no packet is in flight
    for (int count = 0; count < 3; count++) begin
      packet      = make_packet(random_plan(), rng.range(14, 200), "before base");
      packet.hold = 1'b1;
      held.push_back(packet);
      send(packet);
    end
    drain_reads_of(held);
    cfg_write_reg(ADDR_BASE, 32'(QUIET_BASE_A));
    packet = make_packet(random_plan(), rng.range(14, 200), "new base");
    send(packet);
    wait_core(150);
    if (packet.started) begin
      fail("a first line with a new base was taken while 3 packets were in flight");
    end
    foreach (held[k]) begin
      held[k].hold = 1'b0;
      release_now(held[k]);
    end
    drain(1000);
    cfg_write_reg(ADDR_BASE, 32'h0);

    // writes against traffic apply from the next packet
    gen_mode   = GEN_MIX;
    fill_reads = 1'b1;
    miss_percent = 30;
    for (int step = 0; step < 6; step++) begin
      wait_core(400);
      begin_neutral();
      case (step)
        0: cfg_write_reg(ADDR_CTRL, 32'h1);
        1: cfg_write_reg(ADDR_BASE, 32'(QUIET_BASE_A));
        2: cfg_write_reg(ADDR_CTRL, 32'h3);
        3: cfg_write_reg(ADDR_BASE, 32'(QUIET_BASE_B));
        4: cfg_write_reg(ADDR_CTRL, 32'h2);
        default: cfg_write_reg(ADDR_BASE, 32'h0);
      endcase
      end_neutral();
    end
    wait_core(400);
    drain(6000);
    check_register(ADDR_CTRL, 32'h2, "CTRL");
    check_register(ADDR_BASE, 32'h0, "BASE");
    check_counters();
    inject_errors();
    counter_cases();
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------
  pbc_packet error_packet[2];

  function automatic bit selected(string name);
    if (case_name == "" || case_name == name) begin
      cases_run++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // every event that the model has seen has reached its counter
  task automatic settle();
    drain(6000);
    wait_core(DROP_SETTLE);
  endtask

  // an ID that no packet holds, so that a release of it is dropped
  function automatic int free_id();
    int id;
    for (int step = 0; step < PACKET_IDS; step++) begin
      id = (300 + step) % PACKET_IDS;
      if (model.id_state[id] == ID_FREE && model.free_sure[id] && !model.free_maybe[id]) begin
        return id;
      end
    end
    fail("bench: no packet ID is free for a stray release");
    return 0;
  endfunction

  function automatic pbc_packet truncated_packet(string label);
    return make_packet(plan_of(0, 1, 5, 6, 5), TRUNCATED_LENGTH + rng.below(64), label);
  endfunction

  // Line 0 of one held packet is stored with a single error and of another
  // with a double error, so that each read of it counts one error.
  task automatic stash_error_lines();
    pbc_packet packet;
    for (int k = 0; k < 2; k++) begin
      cfg_write_reg(ADDR_INJECT, 32'(k + 1));
      packet         = make_packet(plan_of(0, 1, 5, 6, 5), 100, $sformatf("error line %0d", k + 1));
      packet.hold    = 1'b1;
      packet.no_read = 1'b1;
      send_and_wait(packet, 400);
      if (!packet.stash[0]) begin
        fail("bench: an error line was not stashed");
      end
      error_packet[k] = packet;
    end
    cfg_write_reg(ADDR_INJECT, 32'd0);
  endtask

  task automatic release_error_lines();
    foreach (error_packet[k]) begin
      error_packet[k].hold = 1'b0;
      release_now(error_packet[k]);
    end
    settle();
  endtask

  task automatic start_event(int counter);
    pbc_packet packet;
    case (counter)
      COUNTER_ERR_CORR, COUNTER_ERR_UNCORR: begin
        packet = error_packet[counter];
        read_now(packet.read_address(0, 6'(rng.below(64))), packet, 1'b0, 0);
      end
      COUNTER_REL_DROP: stray_release(free_id());
      default:          send(truncated_packet("truncated"));
    endcase
  endtask

  task automatic make_events(int counter, int count);
    for (int k = 0; k < count; k++) begin
      start_event(counter);
    end
    settle();
  endtask

  task automatic event_step(int counter, int distance, string step, output int first);
    pbc_packet packet;
    int        ticket;
    int        second;
    if (counter == COUNTER_TRUNC) begin
      hold_last_line = 1'b1;
      packet = truncated_packet("truncated, last line held");
      send(packet);
      wait_lines(packet, packet.line_count() - 1, 2000, step);
    end
    ticket = cfg_push(1'b0, counter_address(counter), '0);
    while (!cfg_req) begin
      wait_core(1);
    end
    wait_core(distance);
    if (counter == COUNTER_TRUNC) begin
      hold_last_line = 1'b0;
    end else begin
      start_event(counter);
    end
    cfg_wait_done(ticket);
    first = int'(cfg_result[ticket][15:0]);
    model.counter_read(counter, first, 1'b0, step);
    settle();
    read_counter(counter, 1'b1, step, second);
  endtask

  // One event meets a read of its counter at a distance from cfg_req that
  // grows by a cycle each step. Early events are returned by the read, late
  // ones by the next, and one step puts the event in the cycle in which the
  // read is taken. Phase drift between the clocks can move that cycle by
  // one, so the steps around the change are run again.
  task automatic counter_read_against_event(int counter);
    string step;
    int    value;
    int    early;
    int    late;
    int    change;
    step   = $sformatf("%s read in the cycle of an event", counter_name(counter));
    early  = 0;
    late   = 0;
    change = -1;
    read_counter(counter, 1'b1, step, value);
    for (int distance = 0; distance < EVENT_SWEEP_LIMIT && late < 3; distance++) begin
      event_step(counter, distance, step, value);
      if (value == 0) begin
        late++;
        if (change < 0) begin
          change = distance;
        end
      end else begin
        early++;
        late   = 0;
        change = -1;
      end
    end
    if (early == 0 || change < 0) begin
      fail($sformatf("bench: %s: the sweep saw %0d events returned by the read and none after it", step, early));
      return;
    end
    for (int distance = change - 2; distance <= change + 1; distance++) begin
      if (distance >= 0) begin
        event_step(counter, distance, step, value);
      end
    end
    $display("NOTE %s: the read returned events sent up to %0d cycles after cfg_req rose", step, change - 1);
  endtask

  // each counter read three times in a row
  task automatic counter_back_to_back();
    int tickets[3];
    for (int counter = 0; counter < COUNTERS; counter++) begin
      make_events(counter, (counter == COUNTER_TRUNC) ? 2 : counter + 3);
      foreach (tickets[k]) begin
        tickets[k] = cfg_push(1'b0, counter_address(counter), '0);
      end
      cfg_wait_done(tickets[2]);
      foreach (tickets[k]) begin
        model.counter_read(counter, int'(cfg_result[tickets[k]][15:0]), 1'b1, "back-to-back reads");
      end
    end
  endtask

  // A read clears its own counter alone, and PKT_COUNT and STATUS never.
  task automatic counter_reads_of_others();
    int order[4];
    int value;
    order[0] = COUNTER_REL_DROP;
    order[1] = COUNTER_ERR_CORR;
    order[2] = COUNTER_TRUNC;
    order[3] = COUNTER_ERR_UNCORR;
    make_events(COUNTER_ERR_CORR, 3);
    make_events(COUNTER_ERR_UNCORR, 5);
    make_events(COUNTER_REL_DROP, 2);
    make_events(COUNTER_TRUNC, 1);
    for (int round = 0; round < 2; round++) begin
      foreach (order[k]) begin
        read_counter(order[k], 1'b1, "reads of different counters", value);
        check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
        check_register(ADDR_STATUS, 32'h1, "STATUS");
      end
    end
  endtask

  // Dropped releases come about one a cycle, so REL_DROP saturates first.
  task automatic counter_saturation();
    int value;
    int id;
    id = free_id();
    for (int k = 0; k < SATURATING_DROPS; k++) begin
      stray_release(id);
    end
    wait_releases_taken(2 * SATURATING_DROPS, "saturated counter");
    settle();
    for (int k = 0; k < 2; k++) begin
      read_counter(COUNTER_REL_DROP, 1'b1, "saturated counter", value);
    end
    make_events(COUNTER_REL_DROP, 3);
    read_counter(COUNTER_REL_DROP, 1'b1, "saturated counter", value);
  endtask

  task automatic counter_writes();
    logic [31:0] patterns[2];
    int          value;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : counter + 1);
    end
    foreach (patterns[k]) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        cfg_write_reg(counter_address(counter), patterns[k]);
      end
      cfg_write_reg(ADDR_PKT_COUNT, patterns[k]);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, 1'b1, "writes to counters", value);
    end
    check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
  endtask

  task automatic counter_packet_count();
    logic [31:0] data;
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 4 + round; count++) begin
        send(make_packet(random_plan(), rng.range(14, 300), "counted"));
      end
      settle();
      for (int k = 0; k < 2; k++) begin
        cfg_read_reg(ADDR_PKT_COUNT, data);
        if (data != 32'(model.packets_taken % 65536)) begin
          fail($sformatf("PKT_COUNT read %0d of round %0d: %0d, expected %0d descriptors taken", k, round,
                         data, model.packets_taken % 65536));
        end
      end
    end
  endtask

  // REL_DROP events under traffic: releases of a truncated packet's ID
  // while its lines still arrive, so that each is dropped however late
  // it is checked
  task automatic drop_during(pbc_packet packet);
    longint start;
    start = cycle;
    while (packet.id < 0 && cycle < start + 2000) begin
      wait_core(1);
    end
    for (int k = 0; k < 3 && packet.lines_accepted < packet.line_count() - 64; k++) begin
      stray_release(packet.id);
      wait_core(rng.range(5, 40));
    end
  endtask

  // The counters are read in turn, a read always in flight, while every
  // stash write carries an error and reads hit the stashed lines. Their
  // reads, with one read once traffic has stopped, must return each event
  // exactly once.
  task automatic counter_sustained();
    string     step;
    int        sums[COUNTERS];
    int        reads[COUNTERS];
    int        events[COUNTERS];
    int        value;
    int        counter;
    bit        done;
    pbc_packet packet;

    step = "sustained workload";
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, 1'b1, step, value);
      sums[k]   = 0;
      reads[k]  = 0;
      events[k] = model.counter_events(k);
    end
    cfg_write_reg(ADDR_INJECT, 32'd1);
    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b1;
    miss_percent = 10;
    gen_mode     = GEN_MIX;
    set_stall(PORT_RSP, 8, 1, 6);
    counter = 0;
    done    = 1'b0;
    fork
      begin
        while (!done) begin
          read_counter(counter, 1'b0, step, value);
          sums[counter] += value;
          reads[counter]++;
          counter = (counter + 1) % COUNTERS;
        end
      end
      begin
        for (int phase = 0; phase < SUSTAINED_PHASES; phase++) begin
          if (phase == SUSTAINED_PHASES / 2) begin
            begin_neutral();
            cfg_write_reg(ADDR_INJECT, 32'd2);
            end_neutral();
          end
          wait_core(SUSTAINED_CYCLES / 2);
          packet = truncated_packet("sustained truncated");
          send(packet);
          drop_during(packet);
          wait_core(SUSTAINED_CYCLES / 2);
        end
        done = 1'b1;
      end
    join
    set_stall(PORT_RSP, 0, 1, 1);
    settle();
    cfg_write_reg(ADDR_INJECT, 32'd0);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, 1'b1, step, value);
      events[k] = model.counter_events(k) - events[k];
      if (sums[k] + value != events[k]) begin
        fail($sformatf("%s: the reads of %s sum to %0d, after %0d events", step, counter_name(k), sums[k] + value,
                       events[k]));
      end
      if (events[k] == 0) begin
        fail($sformatf("bench: %s: no %s events", step, counter_name(k)));
      end
      $display("NOTE %s: %0d %s events, %0d returned by %0d reads under traffic and %0d by the last", step,
               events[k], counter_name(k), sums[k], reads[k], value);
    end
  endtask

  // ---------------------------------------------------------------
  // Bursts of events against a counter read
  // ---------------------------------------------------------------
  // Line 0 of a held packet in each bank, stored with a single error
  // (kind 0) or a double error (kind 1)
  pbc_packet bank_error_packet[2][4];

  task automatic stash_bank_error_lines();
    pbc_packet   packet;
    bit          found[4];
    int          bank;
    int          left;
    logic [39:0] address;
    for (int kind = 0; kind < 2; kind++) begin
      cfg_write_reg(ADDR_INJECT, 32'(kind + 1));
      foreach (found[b]) begin
        found[b] = 1'b0;
      end
      left = 4;
      for (int count = 0; count < 64 && left > 0; count++) begin
        packet         = make_packet(plan_of(0, 1, 5, 6, 5), 100, $sformatf("bank error line %0d", kind + 1));
        packet.hold    = 1'b1;
        packet.no_read = 1'b1;
        send_and_wait(packet, 400);
        address = packet.read_address(0, 6'd0);
        bank    = read_bank(address[39:6]);
        if (packet.stash[0] && !found[bank]) begin
          found[bank]                   = 1'b1;
          bank_error_packet[kind][bank] = packet;
          left--;
        end else begin
          packet.hold = 1'b0;
          release_now(packet);
        end
      end
      if (left > 0) begin
        fail($sformatf("bench: error lines of kind %0d were stashed in %0d banks only", kind + 1, 4 - left));
      end
    end
    cfg_write_reg(ADDR_INJECT, 32'd0);
    settle();
  endtask

  // cases that read the error lines of every bank
  function automatic bit uses_bank_lines();
    return case_name == "" || case_name == "burst_err_corr" || case_name == "burst_err_uncorr"
           || case_name == "saturation_err_corr" || case_name == "saturation_err_uncorr";
  endfunction

  task automatic release_bank_error_lines();
    foreach (bank_error_packet[kind, bank]) begin
      if (bank_error_packet[kind][bank] != null) begin
        bank_error_packet[kind][bank].hold = 1'b0;
        release_now(bank_error_packet[kind][bank]);
        bank_error_packet[kind][bank] = null;
      end
    end
    settle();
  endtask

  // The error reads go to the four banks in turn, one a cycle, so that
  // their responses leave in consecutive cycles. Responses leave one a
  // cycle, which is as close as the ports come to several errors in one
  // cycle. Dropped releases leave the release queue one a cycle as well.
  task automatic start_burst(int counter, int size);
    pbc_packet packet;
    for (int k = 0; k < size; k++) begin
      case (counter)
        COUNTER_ERR_CORR, COUNTER_ERR_UNCORR: begin
          packet = bank_error_packet[counter][k % 4];
          read_now(packet.read_address(0, 6'(rng.below(64))), packet, 1'b0, k);
        end
        COUNTER_REL_DROP: stray_release(free_id());
        default:          hold_last_line = 1'b0;
      endcase
    end
  endtask

  // The burst starts a given number of cycles after cfg_req rises. The
  // read is checked on its own against the model, then the next read.
  task automatic burst_step(int counter, int size, int distance, string step, output int returned);
    pbc_packet packet;
    int        ticket;
    int        count_before;
    int        events;
    int        value;
    int        rest;
    count_before = model.counter_value(counter);
    events       = model.counter_events(counter);
    if (counter == COUNTER_TRUNC) begin
      hold_last_line = 1'b1;
      packet = truncated_packet("truncated, last line held");
      send(packet);
      wait_lines(packet, packet.line_count() - 1, 2000, step);
    end
    ticket = cfg_push(1'b0, counter_address(counter), '0);
    while (!cfg_req) begin
      wait_core(1);
    end
    wait_core(distance);
    start_burst(counter, size);
    cfg_wait_done(ticket);
    value = int'(cfg_result[ticket][15:0]);
    settle();
    events = model.counter_events(counter) - events;
    if (events != size) begin
      fail($sformatf("bench: %s: a burst of %0d gave %0d events", step, size, events));
    end
    model.counter_read_split(counter, value, count_before, events, step);
    returned = value - count_before;
    read_counter(counter, 1'b1, step, rest);
  endtask

  // The burst moves a cycle later each step, from the rise of cfg_req
  // until three steps in a row leave all of it to the next read. The read
  // must have taken the whole burst at some step and, for a burst of
  // several events, split it at another.
  task automatic counter_read_against_burst(int counter, int size);
    string step;
    int    value;
    int    returned;
    int    whole;
    int    split;
    int    none;
    if (size == 1) begin
      step = $sformatf("%s read against one event", counter_name(counter));
    end else begin
      step = $sformatf("%s read against a burst of %0d events", counter_name(counter), size);
    end
    whole = 0;
    split = 0;
    none  = 0;
    read_counter(counter, 1'b1, step, value);
    for (int distance = 0; distance < EVENT_SWEEP_LIMIT && none < 3; distance++) begin
      burst_step(counter, size, distance, $sformatf("%s, %0d cycles after cfg_req", step, distance), returned);
      if (returned == 0) begin
        none++;
      end else begin
        none = 0;
      end
      if (returned == size) begin
        whole++;
      end else if (returned > 0) begin
        split++;
      end
    end
    if (whole == 0 || none == 0 || (size > 1 && split == 0)) begin
      fail($sformatf("bench: %s: the read returned every event at %0d steps and some at %0d", step, whole, split));
    end
    $display("NOTE %s: the read returned every event at %0d steps, some at %0d and none at the last %0d", step,
             whole, split, none);
  endtask

  // ---------------------------------------------------------------
  // Saturation of the error and truncation counters
  // ---------------------------------------------------------------
  // The error lines are read in bank order, one read a cycle.
  task automatic counter_error_saturation(int counter);
    string     step;
    int        values[3];
    longint    start;
    pbc_packet packet;
    step = $sformatf("saturated %s", counter_name(counter));
    for (int k = 0; k < SATURATING_READS; k++) begin
      packet = bank_error_packet[counter][k % 4];
      read_queue_addr.push_back(packet.read_address(0, 6'(rng.below(64))));
      read_queue_target.push_back(packet);
      packet.reads_open++;
    end
    start = cycle;
    while (read_queue_addr.size() > 0 && cycle < start + 4 * longint'(SATURATING_READS)) begin
      wait_core(64);
    end
    settle();
    if (model.counter_events(counter) - model.counter_taken[counter] <= COUNTER_LIMIT) begin
      fail($sformatf("bench: %s: %0d events, short of saturation", step,
                     model.counter_events(counter) - model.counter_taken[counter]));
    end
    for (int k = 0; k < 2; k++) begin
      read_counter(counter, 1'b1, step, values[k]);
    end
    make_events(counter, 3);
    read_counter(counter, 1'b1, step, values[2]);
    $display("NOTE %s: reads of %0d, %0d and, after 3 more events, %0d", step, values[0], values[1], values[2]);
  endtask

  // A truncated packet takes 257 cycles, so TRUNC needs about 17 million
  // cycles to saturate, far past the time that the other runs share. The
  // case runs only when named, with a watchdog to match.
  task automatic counter_trunc_saturation();
    string step;
    int    values[3];
    step = "saturated TRUNC";
    for (int k = 0; k < TRUNC_SATURATION; k++) begin
      while (send_queue.size() > 1) begin
        wait_core(64);
      end
      send(truncated_packet("saturating truncated"));
    end
    settle();
    for (int k = 0; k < 2; k++) begin
      read_counter(COUNTER_TRUNC, 1'b1, step, values[k]);
    end
    make_events(COUNTER_TRUNC, 3);
    read_counter(COUNTER_TRUNC, 1'b1, step, values[2]);
    $display("NOTE %s: reads of %0d, %0d and, after 3 more events, %0d", step, values[0], values[1], values[2]);
  endtask

  task automatic counter_cases();
    stash_error_lines();
    if (selected("event_err_corr")) counter_read_against_event(COUNTER_ERR_CORR);
    if (selected("event_err_uncorr")) counter_read_against_event(COUNTER_ERR_UNCORR);
    if (selected("event_rel_drop")) counter_read_against_event(COUNTER_REL_DROP);
    if (selected("event_trunc")) counter_read_against_event(COUNTER_TRUNC);
    if (selected("back_to_back")) counter_back_to_back();
    if (selected("other_counters")) counter_reads_of_others();
    if (selected("saturation")) counter_saturation();
    if (selected("writes")) counter_writes();
    if (selected("pkt_count")) counter_packet_count();
    if (selected("sustained")) counter_sustained();
    if (uses_bank_lines()) begin
      stash_bank_error_lines();
    end
    if (selected("burst_err_corr")) counter_read_against_burst(COUNTER_ERR_CORR, 4);
    if (selected("burst_err_uncorr")) counter_read_against_burst(COUNTER_ERR_UNCORR, 4);
    if (selected("burst_rel_drop")) counter_read_against_burst(COUNTER_REL_DROP, 4);
    if (selected("burst_trunc")) counter_read_against_burst(COUNTER_TRUNC, 1);
    if (selected("saturation_err_corr")) counter_error_saturation(COUNTER_ERR_CORR);
    if (selected("saturation_err_uncorr")) counter_error_saturation(COUNTER_ERR_UNCORR);
    if (case_name == "saturation_trunc" && selected("saturation_trunc")) counter_trunc_saturation();
    release_bank_error_lines();
    release_error_lines();
    if (selected("memory_words")) memory_words();
    if (selected("memory_tags")) memory_tags();
    if (selected("memory_invalid")) memory_invalid();
  endtask

  // ---------------------------------------------------------------
  // Memory faults
  // ---------------------------------------------------------------
  // Under +mem_faults the macro models invert the stored bits that keyed
  // words ask for (data_fault, check_fault and TAG_FAULT_BASE in the model).
  // A position below 64 is a data bit of the word, 64 to 71 a check bit.
  typedef struct {
    int count;
    int word[2];
    int position[2];
  } memory_fault_t;

  localparam int MEMORY_DOUBLES = 40;

  task automatic need_memory_faults(string step);
    if (!model.mem_faults) begin
      fail($sformatf("bench: %s needs +mem_faults", step));
    end
  endtask

  // a new core reset, so that IDs go in order from 0
  task automatic fresh_core();
    drain(6000);
    core_reset(9);
    wait_ready(4000);
  endtask

  // Sets the top byte of a word so that its check bits are as wanted. The
  // columns of data bits 56 to 63 are independent, so one value fits.
  function automatic logic [63:0] with_check(logic [63:0] word, logic [7:0] wanted);
    for (int top = 0; top < 256; top++) begin
      word[63:56] = 8'(top);
      if (check_byte(word) == wanted) begin
        return word;
      end
    end
    fail("bench: no top byte gives the wanted check bits");
    return word;
  endfunction

  function automatic logic [511:0] fault_line(memory_fault_t fault);
    logic [511:0] line;
    logic [63:0]  word;
    logic [63:0]  wanted;
    int           data_count[8];
    int           data_bit[8][2];
    int           check_count;
    int           check_index[2];
    line = rng.line();
    foreach (data_count[index]) begin
      data_count[index] = 0;
      if (line[64*index +: 24] == DATA_FAULT_KEY) begin
        line[64*index + 23] = !line[64*index + 23];
      end
    end
    check_count = 0;
    for (int k = 0; k < fault.count; k++) begin
      if (fault.position[k] < 64) begin
        data_bit[fault.word[k]][data_count[fault.word[k]]] = fault.position[k];
        data_count[fault.word[k]]++;
      end else begin
        check_index[check_count] = 8 * fault.word[k] + fault.position[k] - 64;
        check_count++;
      end
    end

    // keyed data words
    foreach (data_count[index]) begin
      if (data_count[index] > 0) begin
        word        = line[64*index +: 64];
        word[23:0]  = DATA_FAULT_KEY;
        word[25:24] = 2'(data_count[index]);
        word[31:26] = 6'(data_bit[index][0]);
        word[37:32] = 6'((data_count[index] > 1) ? data_bit[index][1] : 0);
        line[64*index +: 64] = word;
      end
    end

    // check bytes of words 0, 1 and 4 to 7 that key the check-bit word
    if (check_count > 0) begin
      wanted        = '0;
      wanted[63:32] = CHECK_FAULT_KEY;
      wanted[7:0]   = {2'(check_count), 6'(check_index[0])};
      wanted[13:8]  = 6'((check_count > 1) ? check_index[1] : 0);
      foreach (data_count[index]) begin
        if (index < 2 || index > 3) begin
          line[64*index +: 64] = with_check(line[64*index +: 64], wanted[8*index +: 8]);
        end
      end
    end else begin
      for (int index = 4; index < 8; index++) begin
        wanted[8*index +: 8] = check_byte(line[64*index +: 64]);
      end
      if (wanted[63:32] == CHECK_FAULT_KEY) begin
        line[511:448] = with_check(line[511:448], ~wanted[63:56]);
      end
    end
    return line;
  endfunction

  function automatic memory_fault_t single_fault(int word, int position);
    memory_fault_t fault;
    fault.count       = 1;
    fault.word[0]     = word;
    fault.position[0] = position;
    fault.word[1]     = word;
    fault.position[1] = 0;
    return fault;
  endfunction

  // two different bits of one word: data and data, data and check, or
  // check and check, in turn
  function automatic memory_fault_t double_fault(int word, int kind);
    memory_fault_t fault;
    fault.count   = 2;
    fault.word[0] = word;
    fault.word[1] = word;
    case (kind % 3)
      0: begin
        fault.position[0] = rng.below(64);
        fault.position[1] = (fault.position[0] + 1 + rng.below(63)) % 64;
      end
      1: begin
        fault.position[0] = rng.below(64);
        fault.position[1] = 64 + rng.below(8);
      end
      default: begin
        fault.position[0] = 64 + rng.below(8);
        fault.position[1] = 64 + (fault.position[0] - 64 + 1 + rng.below(7)) % 8;
      end
    endcase
    return fault;
  endfunction

  function automatic pbc_packet one_line_packet(logic [511:0] line, string label);
    pbc_packet packet;
    packet          = make_packet(plan_of(0, 1, 5, 6, 5), 64, label);
    packet.lines[0] = line;
    packet.hold     = 1'b1;
    packet.no_read  = 1'b1;
    return packet;
  endfunction

  // Every single error of every data and check bit, and MEMORY_DOUBLES
  // double errors, in each word of a line in each bank. Each line holds
  // one fault. IDs go in order after a core reset, so each packet's line
  // goes to a known bank, and 512 one-line packets give each bank 128
  // lines, all read once before the next reset.
  task automatic memory_words();
    memory_fault_t faults[4][$];
    pbc_packet     packets[$];
    pbc_packet     packet;
    memory_fault_t fault;
    logic [511:0]  line;
    logic [39:0]   address;
    int            bank;
    int            left;
    int            epochs;
    int            corrected;
    int            uncorrected;

    need_memory_faults("memory_words");
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      for (int word = 0; word < 8; word++) begin
        for (int position = 0; position < 72; position++) begin
          faults[bank_index].push_back(single_fault(word, position));
        end
        for (int count = 0; count < MEMORY_DOUBLES; count++) begin
          faults[bank_index].push_back(double_fault(word, count));
        end
      end
    end

    epochs      = 0;
    corrected   = 0;
    uncorrected = 0;
    left        = 4 * 8 * (72 + MEMORY_DOUBLES);
    while (left > 0) begin
      fresh_core();
      packets.delete();
      for (int id = 0; id < PACKET_IDS; id++) begin
        address = {2'b00, line_addr(model.base, id, 0), 6'd0};
        bank    = read_bank(address[39:6]);
        if (faults[bank].size() > 0) begin
          fault = faults[bank].pop_front();
          left--;
          line  = fault_line(fault);
        end else begin
          line = rng.line();
        end
        packet = one_line_packet(line, $sformatf("memory fault, bank %0d", bank));
        packets.push_back(packet);
        send(packet);
      end
      drain(8000);
      foreach (packets[k]) begin
        if (packets[k].id != k || !packets[k].stash[0]) begin
          fail($sformatf("bench: memory fault packet %0d took ID %0d (stashed %0d), expected ID %0d", k,
                         packets[k].id, packets[k].stash[0], k));
        end
        read_now(packets[k].read_address(0, 6'(rng.below(64))), packets[k], 1'b0, 0);
      end
      wait_reads_done(8000);
      corrected   += model.corrected;
      uncorrected += model.uncorrected;
      check_counters();
      epochs++;
    end
    $display("NOTE memory_words: %0d lines in %0d resets, %0d reads corrected and %0d uncorrected",
             4 * 8 * (72 + MEMORY_DOUBLES), epochs, corrected, uncorrected);
    if (corrected != 4 * 8 * 72 || uncorrected != 4 * 8 * MEMORY_DOUBLES) begin
      fail($sformatf("memory_words: %0d reads corrected and %0d uncorrected, expected %0d and %0d", corrected,
                     uncorrected, 4 * 8 * 72, 4 * 8 * MEMORY_DOUBLES));
    end
  endtask

  // A read whose tag differs from a line's in one bit, at the same bank and set
  function automatic logic [39:0] tag_alias(logic [33:0] line, int tag_bit);
    logic [33:0] other;
    other             = line;
    other[8 + tag_bit] = !other[8 + tag_bit];
    other[7:0]        = '0;
    other[7:0]        = fold_index(line) ^ fold_index(other);
    return {other, 6'(rng.below(64))};
  endfunction

  // A read of the given tag at a line's bank and set
  function automatic logic [39:0] tag_at(logic [33:0] line, logic [25:0] tag);
    logic [33:0] other;
    other      = {tag, 8'd0};
    other[7:0] = fold_index(line) ^ fold_index(other);
    return {other, 6'(rng.below(64))};
  endfunction

  // Lines stashed under TAG_FAULT_BASE keep a tag entry with bit (ID
  // modulo 28) inverted. A read of the line and a read of the tag that the
  // entry now holds must both miss, which for the parity bit and for each
  // tag bit rests on the parity check alone.
  task automatic memory_tags();
    pbc_packet   packets[$];
    pbc_packet   packet;
    logic [33:0] line;
    int          flipped;

    need_memory_faults("memory_tags");
    fresh_core();
    cfg_write_reg(ADDR_BASE, 32'(TAG_FAULT_BASE));
    for (int count = 0; count < 64; count++) begin
      packet = one_line_packet(rng.line(), "tag fault");
      packets.push_back(packet);
      send(packet);
    end
    drain(4000);

    foreach (packets[k]) begin
      if (packets[k].base != TAG_FAULT_BASE || !packets[k].stash[0]) begin
        fail($sformatf("bench: tag fault packet %0d stashed %0d under base %h", k, packets[k].stash[0],
                       packets[k].base));
      end
      line    = packets[k].read_address(0, 6'd0) >> 6;
      flipped = packets[k].id % 28;
      read_now(packets[k].read_address(0, 6'(rng.below(64))), packets[k], 1'b0, 0);
      if (flipped < 26) begin
        read_now(tag_alias(line, flipped), null, 1'b0, 0);
      end
    end
    wait_reads_done(4000);
    check_counters();
    fresh_core();
    cfg_write_reg(ADDR_BASE, 32'h0);
  endtask

  // Invalid entries are stored with the valid bit set, so their parity
  // fails. After a core reset and after packets with two header lines are
  // released, reads of tag 0 and of tag bit 22 at each freed set must miss.
  task automatic memory_invalid();
    pbc_packet   packets[$];
    pbc_packet   packet;
    logic [33:0] line;

    need_memory_faults("memory_invalid");
    fresh_core();
    for (int index = 0; index < 256; index++) begin
      read_now({2'b00, line_addr('0, 0, index), 6'(rng.below(64))}, null, 1'b0, 0);
    end
    wait_reads_done(2000);

    for (int count = 0; count < 16; count++) begin
      packet = make_packet(plan_of(2, 1, 15, 6, 15), 200, "invalid entry");
      packet.hold    = 1'b1;
      packet.no_read = 1'b1;
      packets.push_back(packet);
      send(packet);
    end
    drain(4000);
    foreach (packets[k]) begin
      if (!packets[k].stash[0] || !packets[k].stash[1] || packets[k].id >= 256) begin
        fail($sformatf("bench: invalid-entry packet %0d with ID %0d stashed lines %0d and %0d", k,
                       packets[k].id, packets[k].stash[0], packets[k].stash[1]));
      end
      packets[k].hold = 1'b0;
      release_now(packets[k]);
    end
    settle();

    foreach (packets[k]) begin
      for (int index = 0; index < 2; index++) begin
        line = packets[k].read_address(index, 6'd0) >> 6;
        read_now(tag_at(line, 26'h0400000), null, 1'b0, 0);
        read_now(tag_at(line, 26'h0), null, 1'b0, 0);
      end
    end
    wait_reads_done(2000);
    check_counters();
  endtask

  // A run of one case leaves the counters as the case left them.
  task automatic finish_case();
    drain(40000);
    if (cases_run == 0) begin
      fail($sformatf("bench: no case %s in test %s", case_name, test_name));
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors > 0) begin
      $display("BENCH FAIL test=%s case=%s seed=%0d: %0d errors", test_name, case_name, seed, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  task automatic core_reset(int length);
    core_reset_count = length;
    while (!core_in_reset) begin
      wait_core(1);
    end
  endtask

  task automatic cfg_reset(int length);
    cfg_reset_count = length;
    while (cfg_reset_low_edges == 0) begin
      wait_cfg(1);
    end
  endtask

  // an access on every port in the first cycle after rst_n rises
  task automatic offer_after_core_reset(int length);
    pbc_packet   packet;
    logic [31:0] data;
    int          ticket;
    gen_mode   = GEN_NONE;
    fill_reads = 1'b0;
    core_reset(length);
    packet = make_packet(plan_of(1, 1, 5, 6, 5), 200, "after reset");
    send(packet);
    read_now({2'b00, line_addr(model.base, 0, 0), 6'd0}, null, 1'b0, 0);
    release_queue.push_back(5);
    while (!rst_n) begin
      wait_core(1);
    end
    ticket = cfg_push(1'b0, ADDR_STATUS, '0);
    cfg_wait_done(ticket);
    wait_ready(400);
    drain(3000);
    if (model.rel_drop != 1 || model.packets_taken != 1) begin
      fail($sformatf("after rst_n: %0d dropped releases and %0d descriptors, expected 1 and 1",
                     model.rel_drop, model.packets_taken));
    end
    check_counters();
  endtask

  task automatic traffic_on();
    auto_read    = 1'b1;
    auto_release = 1'b1;
    fill_reads   = 1'b1;
    miss_percent = 20;
    gen_mode     = GEN_MIX;
  endtask

  task automatic measure_transfer(output int core_cycles, output int cfg_cycles);
    longint core_start;
    longint cfg_start;
    int     ticket;
    ticket = cfg_push(1'b1, ADDR_CTRL, 32'h2);
    while (!cfg_req) begin
      @(posedge clk);
    end
    core_start = cycle;
    cfg_start  = cfg_cycle;
    while (cfg_finished <= ticket) begin
      @(posedge clk);
    end
    core_cycles = int'(cycle - core_start);
    cfg_cycles  = int'(cfg_cycle - cfg_start);
    wait_core(1);
  endtask

  task automatic run_resets();
    int          core_span;
    int          cfg_span;
    int          ticket;
    logic [31:0] value;
    logic [31:0] data;
    pbc_packet   packet;

    // from the start state, both at their minimum
    power_up();
    if (case_name != "") begin
      measure_transfer(core_span, cfg_span);
      counter_reset_cases(core_span, cfg_span);
      finish_case();
    end
    traffic_on();
    wait_core(600 + rng.below(300));

    // rst_n alone in mid-traffic, then an access on every port at once
    offer_after_core_reset(4 + ((seed % 2 == 0) ? rng.below(4) : 0));
    traffic_on();
    wait_core(500 + rng.below(200));
    offer_after_core_reset(4);

    // cfg_rst_n alone in mid-traffic, a request in its first cycle after
    cfg_write_reg(ADDR_CTRL, 32'h1);
    cfg_write_reg(ADDR_BASE, 32'(QUIET_BASE_A));
    traffic_on();
    wait_core(400);
    begin_neutral();
    cfg_reset(4);
    ticket = cfg_push(1'b0, ADDR_CTRL, '0);
    cfg_wait_done(ticket);
    end_neutral();
    check_register(ADDR_CTRL, 32'h2, "CTRL");
    check_register(ADDR_BASE, 32'h0, "BASE");
    wait_core(300);
    drain(4000);
    check_counters();

    // both together at their minimum
    traffic_on();
    wait_core(500);
    begin_neutral();
    fork
      begin
        #(real'(rng.below(40)));
        core_reset(4);
      end
      begin
        #(real'(rng.below(40)));
        cfg_reset(4);
      end
    join
    ticket = cfg_push(1'b0, ADDR_CTRL, '0);
    cfg_wait_done(ticket);
    end_neutral();
    wait_ready(400);
    traffic_on();
    wait_core(400);
    drain(4000);
    check_counters();

    // a reset in each cycle of a transfer between the clocks
    measure_transfer(core_span, cfg_span);
    $display("NOTE configuration write spans %0d cycles of clk and %0d of cfg_clk", core_span, cfg_span);
    for (int offset = seed % 2; offset <= core_span + 2; offset += 2) begin
      value  = 32'(1 + (offset / 2) % 2);
      ticket = cfg_push(1'b1, ADDR_CTRL, value);
      while (!cfg_req) begin
        wait_core(1);
      end
      wait_core(offset);
      core_reset(4);
      cfg_wait_done(ticket);
      wait_ready(400);
      if (offset % 8 < 2) begin
        check_register(ADDR_CTRL, value, "CTRL");
      end

      // the descriptor's stash1 shows the HDR_LINES that the core applies
      packet = make_packet(plan_of(2, 1, 15, 17, 5), 100, "after transfer reset");
      send_and_wait(packet, 400);
    end
    drain(400);
    for (int offset = 0; offset <= cfg_span + 1; offset++) begin
      ticket = cfg_push(1'b1, ADDR_CTRL, 32'h1);
      while (!cfg_req) begin
        wait_cfg(1);
      end
      if (offset > 0) begin
        wait_cfg(offset - 1);
      end
      cfg_reset(4);
      cfg_wait_done(ticket);
      cfg_read_reg(ADDR_CTRL, data);
      if (data[1:0] != 2'd2) begin
        fail($sformatf("CTRL reads %h after cfg_rst_n in cycle %0d of a write", data, offset));
      end
      packet = make_packet(plan_of(2, 1, 15, 17, 5), 100, "after transfer cfg reset");
      send_and_wait(packet, 400);
      drain(400);
    end
    counter_reset_cases(core_span, cfg_span);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Resets during a counter read
  // ---------------------------------------------------------------
  // Returns before the falling edge of cfg_clk at which cfg_req rises, or
  // the given number of cycles later, so that a reset started then is
  // asserted at that edge.
  task automatic wait_request(int offset);
    while (cfg_state != CFG_REQUEST || cfg_req) begin
      wait_cfg(1);
    end
    wait_cfg(offset);
  endtask

  // The counter is settled when the read starts. The counts of reads that
  // cfg_rst_n cut short are checked by the read that follows.
  task automatic cfg_reset_counter_reads(int cfg_span);
    string step;
    int    counter;
    int    ticket;
    int    next;
    int    acknowledged;
    int    lost;
    acknowledged = 0;
    lost         = 0;
    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
      counter = offset % COUNTERS;
      step    = $sformatf("cfg_rst_n in cycle %0d of a read of %s", offset, counter_name(counter));
      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : 1 + offset % 3);
      ticket = cfg_push(1'b0, counter_address(counter), '0);
      wait_request(offset);
      cfg_reset(4);
      next = cfg_push(1'b0, counter_address(counter), '0);
      cfg_wait_done(ticket);
      if (cfg_result.exists(ticket)) begin
        acknowledged++;
        model.counter_read(counter, int'(cfg_result[ticket][15:0]), 1'b1, step);
      end else begin
        model.counter_read_cut(counter);
      end
      cfg_wait_done(next);
      if (!cfg_result.exists(ticket) && cfg_result[next][15:0] == '0) begin
        lost++;
      end
      model.counter_read(counter, int'(cfg_result[next][15:0]), 1'b1, step);
    end
    if (acknowledged == 0) begin
      fail("bench: cfg_rst_n came before the acknowledge of every counter read");
    end
    $display("NOTE cfg_rst_n during counter reads: %0d of %0d cut short after the acknowledge, %0d before it with the count lost",
             acknowledged, cfg_span + 3, lost);
  endtask

  // The read is of REL_DROP, and no release is offered after the reset,
  // so the count since the reset is 0 and the two outcomes differ.
  task automatic core_reset_counter_reads(int core_span);
    string       step;
    int          taken_before;
    int          ticket;
    int          next;
    int          value;
    int          outcomes[2];
    bit          acknowledged;
    logic [39:0] address;
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int offset = seed % 2; offset <= core_span + 2; offset += 2) begin
      step = $sformatf("rst_n in cycle %0d of a read of REL_DROP", offset);
      make_events(COUNTER_REL_DROP, 2 + offset % 3);
      taken_before = model.counter_value(COUNTER_REL_DROP);
      ticket = cfg_push(1'b0, ADDR_REL_DROP, '0);
      while (!cfg_req) begin
        wait_core(1);
      end
      wait_core(offset);
      acknowledged = cfg_result.exists(ticket);
      core_reset(4);

      // offered in the first cycle after the reset
      send(make_packet(plan_of(1, 1, 5, 6, 5), 200, "after reset"));
      address = random_address();
      address[39:38] = 2'b01;
      read_now(address, null, 1'b0, 0);
      next = cfg_push(1'b0, ADDR_REL_DROP, '0);

      cfg_wait_done(ticket);
      value = int'(cfg_result[ticket][15:0]);
      model.counter_read_across_reset(COUNTER_REL_DROP, value, taken_before, step);
      if (acknowledged && value != taken_before) begin
        fail($sformatf("%s: REL_DROP read %0d, acknowledged with %0d before the reset", step, value, taken_before));
      end
      outcomes[(value == taken_before) ? 0 : 1]++;
      cfg_wait_done(next);
      model.counter_read(COUNTER_REL_DROP, int'(cfg_result[next][15:0]), 1'b1, step);
      wait_ready(400);
      settle();
      check_register(ADDR_PKT_COUNT, 32'(model.packets_taken), "PKT_COUNT");
    end
    $display("NOTE rst_n during REL_DROP reads: %0d returned the count before the reset, %0d the count since",
             outcomes[0], outcomes[1]);
  endtask

  task automatic both_resets_counter_reads(int cfg_span);
    string       step;
    int          taken_before;
    int          ticket;
    int          next;
    logic [39:0] address;
    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
      step = $sformatf("both resets in cycle %0d of a read of REL_DROP", offset);
      make_events(COUNTER_REL_DROP, 2 + offset % 3);
      taken_before = model.counter_value(COUNTER_REL_DROP);
      ticket = cfg_push(1'b0, ADDR_REL_DROP, '0);
      wait_request(offset);
      fork
        core_reset(4);
        cfg_reset(4);
      join

      // offered in the first cycle after each reset
      send(make_packet(plan_of(1, 1, 5, 6, 5), 60, "after both resets"));
      address = random_address();
      address[39:38] = 2'b10;
      read_now(address, null, 1'b0, 0);
      next = cfg_push(1'b0, ADDR_REL_DROP, '0);

      cfg_wait_done(ticket);
      if (cfg_result.exists(ticket)) begin
        model.counter_read_across_reset(COUNTER_REL_DROP, int'(cfg_result[ticket][15:0]), taken_before, step);
      end
      cfg_wait_done(next);
      model.counter_read(COUNTER_REL_DROP, int'(cfg_result[next][15:0]), 1'b1, step);
      wait_ready(400);
      settle();
    end
  endtask

  // A read offered in the first cycle after cfg_rst_n waits while the
  // configuration domain leaves reset, so a second cfg_rst_n early in that
  // read comes before the core domain takes it, and the counter keeps its
  // count. Later resets find the read taken, and then acknowledged. The
  // phase that a reset finds never goes back as the reset moves later.
  task automatic cfg_reset_before_take(int cfg_span);
    string step;
    string phase_names[3];
    int    counter;
    int    count;
    int    ticket;
    int    next;
    int    value;
    int    phase;
    int    phase_last;
    int    phase_runs[3];
    phase_names[0] = "not taken";
    phase_names[1] = "taken";
    phase_names[2] = "acknowledged";
    phase_last     = 0;
    foreach (phase_runs[k]) begin
      phase_runs[k] = 0;
    end
    for (int offset = 1; offset <= cfg_span + 4; offset++) begin
      counter = offset % COUNTERS;
      step    = $sformatf("cfg_rst_n in cycle %0d of a read of %s offered after cfg_rst_n", offset,
                          counter_name(counter));
      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : 1 + offset % 3);
      count = model.counter_value(counter);
      cfg_reset(4);
      ticket = cfg_push(1'b0, counter_address(counter), '0);
      wait_request(offset);
      cfg_reset(4);
      next = cfg_push(1'b0, counter_address(counter), '0);
      cfg_wait_done(ticket);
      if (cfg_result.exists(ticket)) begin
        phase = 2;
        model.counter_read(counter, int'(cfg_result[ticket][15:0]), 1'b1, step);
      end else begin
        model.counter_read_cut(counter);
      end
      cfg_wait_done(next);
      value = int'(cfg_result[next][15:0]);
      if (!cfg_result.exists(ticket)) begin
        phase = (value == count) ? 0 : 1;
      end
      model.counter_read(counter, value, 1'b1, step);
      if (phase < phase_last) begin
        fail($sformatf("%s: the read was %s, after a reset earlier in a read found it %s", step,
                       phase_names[phase], phase_names[phase_last]));
      end
      phase_last = (phase > phase_last) ? phase : phase_last;
      phase_runs[phase]++;
    end
    if (phase_runs[0] == 0) begin
      fail("bench: cfg_rst_n after cfg_rst_n: every counter read had been taken before the second reset");
    end
    $display("NOTE cfg_rst_n in a counter read offered after cfg_rst_n: %0d not taken, %0d taken, %0d acknowledged",
             phase_runs[0], phase_runs[1], phase_runs[2]);
  endtask

  task automatic counter_reset_cases(int core_span, int cfg_span);
    if (selected("core_reset_read")) core_reset_counter_reads(core_span);
    if (selected("both_reset_read")) both_resets_counter_reads(cfg_span);
    if (selected("cfg_reset_read")) begin
      stash_error_lines();
      cfg_reset_counter_reads(cfg_span);
      release_error_lines();
    end
    if (selected("cfg_reset_before_take")) begin
      stash_error_lines();
      cfg_reset_before_take(cfg_span);
      release_error_lines();
    end
  endtask

  // ---------------------------------------------------------------
  // Scan frames
  // ---------------------------------------------------------------
  // Without stitched chains the groups still clock their own registers, so
  // a port register of group 4 changes only after a frame's last edge.
  function automatic logic [1136:0] group4_ports();
    return {ing_tready, tail_valid, tail_addr, tail_data, desc_valid, desc_data, rd_req_ready, rd_rsp_valid,
            rd_rsp_data, rd_rsp_id, rd_rsp_status, rd_rel_ready, cfg_ack};
  endfunction

  task automatic run_shift();
    int            frames;
    int            checked;
    int            changes;
    bit            shift_only;
    int            steady_frame;
    bit            pattern[4];
    logic [1136:0] ports_before;
    logic [1136:0] ports_after;

    pattern[0] = 1'b0;
    pattern[1] = 1'b0;
    pattern[2] = 1'b1;
    pattern[3] = 1'b1;
    frames = 800;
    void'($value$plusargs("frames=%d", frames));
    shift_only   = $test$plusargs("shift_only");
    steady_frame = frames / 8 * 4;

    // enter test mode while the core domain still initialises
    while (!cfg_rst_n || cfg_reset_count > 0) begin
      wait_core(1);
    end
    engine_on   = 1'b0;
    cfg_clk_run = 1'b0;
    @(negedge clk);
    ing_tvalid   = 1'b0;
    rd_req_valid = 1'b0;
    rd_rel_valid = 1'b0;
    cfg_req      = 1'b0;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = {40{pattern[0]}};

    // edge 0 samples test_mode; frame n covers edges 5n+1 to 5n+5
    @(posedge clk);
    @(negedge clk);
    ports_before = group4_ports();
    checked      = 0;
    changes      = 0;
    for (int frame = 0; frame < frames; frame++) begin
      // the second half of a pure shift run, once the pattern fills every chain
      if (shift_only && frame == steady_frame) begin
        $display("FIGURE shift_steady_ns %0.1f", $realtime);
      end

      for (int edge_in_frame = 1; edge_in_frame <= 5; edge_in_frame++) begin
        @(posedge clk);
        if (frame >= frames - 64) begin
          if ($isunknown(scan_out)) begin
            fail($sformatf("scan_out unknown in frame %0d", frame));
          end
          checked++;
        end
        @(negedge clk);
        ports_after = group4_ports();
        if (ports_after != ports_before) begin
          changes++;
          if (edge_in_frame != 5) begin
            fail($sformatf("a port register of group 4 changed after edge %0d of frame %0d", edge_in_frame,
                           frame));
          end
        end
        ports_before = ports_after;

        // register reads keep cfg_ack moving, as the configuration registers are in group 4
        if (cfg_req == cfg_ack) begin
          cfg_req   = !cfg_ack;
          cfg_write = 1'b0;
          cfg_addr  = ADDR_STATUS;
        end

        // The next frame's kind, in blocks of 50 shift frames and 50
        // capture frames or shift alone, is set 400 ps after one of the
        // edges 1 to 4 of this frame, the tester's window.
        if (edge_in_frame == 1 + frame % 4) begin
          scan_en = shift_only || ((frame + 1) / 50) % 2 == 0;
        end
      end
      scan_in = {40{pattern[(frame + 1) % 4]}};
    end
    if (changes == 0) begin
      fail("no port register of group 4 changed in test mode, so the frame edges went unchecked");
    end
    $display("NOTE %0d frames at %0d ps, %0d port changes, scan_out checked on %0d edges", frames, period_ps,
             changes, checked);
    $display("FIGURE cycles %0d", cycle);
    stop_on_errors();
    $display("BENCH PASS");
    $finish;
  endtask

  // ===============================================================
  // Start
  // ===============================================================
  initial begin : main
    logic [31:0] cfg_offset;
    longint      cfg_run_limit;

    test_name = "workload";
    case_name = "";
    cases_run = 0;
    seed      = 1;
    period_ns = 0.833;
    clk_ps    = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    period_ps = (clk_ps > 0) ? clk_ps : int'(period_ns * 1000.0);
    if (test_name == "shift" && clk_ps == 0) begin
      period_ps = 800;
    end

    model = new(test_name);
    model.mem_faults = $test$plusargs("mem_faults");
    rng   = new(seed);
    cfg_offset   = rng.next();
    cfg_phase_ps = 1300 + int'(cfg_offset % 32'd7000);
    cfg_clk_run  = 1'b1;
    cycle_limit  = 60000;

    // engine and port state, set before the first edge
    cycle               = 0;
    cfg_cycle           = 0;
    engine_on           = 1'b1;
    reset_low_edges     = 0;
    reset_start_cycle   = -1;
    reset_end_cycle     = 1000000;
    reset_quiet         = 1'b1;
    core_in_reset       = 1'b0;
    ports_ready         = 1'b0;
    ing_packet          = null;
    ing_index           = 0;
    ing_on_port         = 1'b0;
    ing_wait            = 0;
    gen_mode            = GEN_NONE;
    gen_neutral         = 1'b0;
    neutral_started     = 1'b0;
    lines_accepted      = 0;
    packets_started     = 0;
    hold_last_line      = 1'b0;
    req_on_port         = 1'b0;
    req_target          = null;
    req_timed           = 1'b0;
    req_wait            = 0;
    tag_next            = 0;
    fill_reads          = 1'b0;
    fill_bank           = -1;
    miss_percent        = 10;
    reads_after_desc    = 0;
    req_miss            = 1'b0;
    req_mark            = 1'b0;
    req_after           = null;
    reads_accepted      = 0;
    responses           = 0;
    rel_on_port         = 1'b0;
    rel_wait            = 0;
    rel_wait_max        = 0;
    rel_accept_cycle    = -1;
    take_release_id     = -1;
    take_with_release   = 1'b0;
    drops_sent          = 0;
    auto_read           = 1'b1;
    auto_release        = 1'b1;
    prev_normal         = 1'b0;
    prev_tail_valid     = 1'b0;
    prev_tail_ready     = 1'b0;
    prev_tail_addr      = '0;
    prev_tail_data      = '0;
    prev_desc_valid     = 1'b0;
    prev_desc_ready     = 1'b0;
    prev_desc_data      = '0;
    prev_rsp_valid      = 1'b0;
    prev_rsp_ready      = 1'b0;
    prev_rsp_data       = '0;
    prev_rsp_id         = '0;
    prev_rsp_status     = '0;
    rsp_seen_cycle      = 0;
    window_start        = 0;
    window_end          = 0;
    window_start_ns     = 0.0;
    window_end_ns       = 0.0;
    window_lines        = 0;
    window_reads        = 0;
    timed_reads         = 0;
    latency_max         = 0;
    tail_latency_max    = 0;
    rate_start          = 0;
    rate_end            = 0;
    rate_reads          = 0;
    rate_responses      = 0;
    foreach (rate_bank_reads[bank]) begin
      rate_bank_reads[bank] = 0;
    end
    cfg_reset_low_edges = 0;
    cfg_checks_on       = 1'b0;
    cfg_reopen          = 1'b1;
    cfg_state           = CFG_IDLE;
    cfg_wait            = 0;
    cfg_tickets         = 0;
    cfg_finished        = 0;
    cfg_opened_window   = 1'b0;
    reg_ctrl            = 32'(RESET_HDR_LINES);
    reg_base            = '0;
    reg_inject          = '0;
    model.window_open   = 1'b1;
    drop_engine_state();
    no_stalls();
    plan_idle();
    plan_ing_tdata      = '0;
    plan_ing_tkeep      = '0;
    plan_ing_tlast      = 1'b0;
    plan_ing_tuser      = '0;
    plan_rd_req_addr    = '0;
    plan_rd_req_id      = '0;
    plan_rd_rel_id      = '0;
    plan_cfg_req        = 1'b0;
    plan_cfg_write      = 1'b0;
    plan_cfg_addr       = '0;
    plan_cfg_wdata      = '0;

    // ports: both resets low from the first edge
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    ing_tvalid   = 1'b0;
    ing_tdata    = '0;
    ing_tkeep    = '0;
    ing_tlast    = 1'b0;
    ing_tuser    = '0;
    tail_ready   = 1'b0;
    desc_ready   = 1'b0;
    rd_req_valid = 1'b0;
    rd_req_addr  = '0;
    rd_req_id    = '0;
    rd_rsp_ready = 1'b0;
    rd_rel_valid = 1'b0;
    rd_rel_id    = '0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;

    // minimum lengths in the reset run, longer elsewhere
    if (test_name == "resets") begin
      core_reset_count = 3;
      cfg_reset_count  = 3;
      if (seed % 2 == 0) begin
        cfg_rst_n       = 1'b1;
        cfg_reset_count = 0;
      end
    end else begin
      core_reset_count = 9;
      cfg_reset_count  = 3;
    end

    $display("NOTE test=%s seed=%0d clk period %0d ps, cfg_clk 10 ns at phase %0d ps", test_name, seed,
             period_ps, cfg_phase_ps);

    // cfg_rst_n of the even reset runs comes later, from an unreset start
    if (test_name == "resets" && seed % 2 == 0) begin
      fork
        begin
          wait_cfg(2 + rng.below(8));
          cfg_reset_count = 4;
        end
      join_none
    end

    // the TRUNC saturation case runs for about 17 million cycles
    cfg_run_limit = (case_name == "saturation_trunc") ? 300 * longint'(TRUNC_SATURATION) : 400000;

    case (test_name)
      "workload":     begin cycle_limit = 30000;  run_workload();     end
      "idle":         begin cycle_limit = 20000;  run_idle();         end
      "protocols":    begin cycle_limit = 40000;  run_protocols();    end
      "backpressure": begin cycle_limit = 60000;  run_backpressure(); end
      "capacity":     begin cycle_limit = 30000;  run_capacity();     end
      "races":        begin cycle_limit = 30000;  run_races();        end
      "release":      begin cycle_limit = 20000;  run_release();      end
      "readrate":     begin cycle_limit = 20000;  run_readrate();     end
      "cfg":          begin cycle_limit = cfg_run_limit; run_cfg();   end
      "resets":       begin cycle_limit = 100000; run_resets();       end
      "shift":        begin cycle_limit = 20000;  run_shift();        end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // backstop for a stopped clock
  initial begin : watchdog
    #1.0;
    #(real'(cycle_limit + 5000) * real'(period_ps) / 1000.0 + 100000.0);
    $display("BENCH FAIL test=%s: simulation time ran out at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
