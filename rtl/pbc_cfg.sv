// ---------------------------------------------------------------
// pbc_cfg.sv: configuration registers and status counters
// ---------------------------------------------------------------
module pbc_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  input  logic [3:0]  bank_init_done,
  input  logic [2:0]  corrected_count,
  input  logic [2:0]  uncorrectable_count,
  input  logic        release_dropped,
  input  logic        packet_truncated,
  input  logic        descriptor_taken,

  output logic        core_ready,
  output logic [1:0]  ctrl_hdr_lines,
  output logic [14:0] base,
  output logic [1:0]  inject_mode
);

  // ===============================================================
  // Register map
  // ===============================================================

  localparam logic [3:0] INDEX_CTRL       = 4'd0;
  localparam logic [3:0] INDEX_BASE       = 4'd1;
  localparam logic [3:0] INDEX_INJECT     = 4'd2;
  localparam logic [3:0] INDEX_STATUS     = 4'd3;
  localparam logic [3:0] INDEX_ERR_CORR   = 4'd4;
  localparam logic [3:0] INDEX_ERR_UNCORR = 4'd5;
  localparam logic [3:0] INDEX_REL_DROP   = 4'd6;
  localparam logic [3:0] INDEX_TRUNC      = 4'd7;
  localparam logic [3:0] INDEX_PKT_COUNT  = 4'd8;
  localparam logic [3:0] INDEX_NONE       = 4'd15;

  localparam logic [1:0]  CTRL_RESET   = 2'd2;
  localparam logic [14:0] BASE_RESET   = 15'd0;
  localparam logic [1:0]  INJECT_RESET = 2'd0;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    WAIT_IDLE
  } transfer_state_t;

  // Signals that cross between the domains
  logic        transfer_req_q;
  logic [18:0] snapshot_q;
  logic [3:0]  snapshot_index_q;
  logic        transfer_idle_q;
  logic        refresh_pending_q;
  logic [15:0] status_read_q;

  // ===============================================================
  // Configuration domain
  // ===============================================================

  logic            core_idle;
  logic            refresh_request;
  transfer_state_t state_q;
  logic            access_q;
  logic            cfg_ack_q;
  logic            push_q;
  logic [15:0]     rdata_q;
  logic [1:0]      ctrl_q;
  logic [14:0]     base_q;
  logic [1:0]      inject_q;
  logic [1:0]      ctrl_d;
  logic [14:0]     base_d;
  logic [1:0]      inject_d;
  logic [3:0]      access_index;
  logic            access_request;
  logic            transfer_start;

  // The idle flag crosses in its inverted sense: the synchronizer resets to
  // zero, so after cfg_rst_n this domain waits until it has seen the core
  // drop the acknowledge of any transfer that the reset cut short.
  pbc_sync #(
    .WIDTH (2)
  ) u_core_to_cfg_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  ({transfer_idle_q, refresh_pending_q}),
    .data_out ({core_idle, refresh_request})
  );

  // Address decode
  always_comb begin
    if (cfg_addr[15:6] == '0 && cfg_addr[1:0] == 2'b00 && cfg_addr[5:2] <= INDEX_PKT_COUNT) begin
      access_index = cfg_addr[5:2];
    end else begin
      access_index = INDEX_NONE;
    end
  end

  assign access_request = cfg_req & ~cfg_ack_q;
  assign transfer_start = (state_q == IDLE) & core_idle & (access_request | push_q | refresh_request);

  // Register writes
  always_comb begin
    ctrl_d   = ctrl_q;
    base_d   = base_q;
    inject_d = inject_q;
    if (transfer_start && access_request && cfg_write) begin
      case (access_index)
        INDEX_CTRL:   ctrl_d   = cfg_wdata[1:0];
        INDEX_BASE:   base_d   = cfg_wdata[14:0];
        INDEX_INJECT: inject_d = cfg_wdata[1:0];
        default:      ;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_q   <= CTRL_RESET;
      base_q   <= BASE_RESET;
      inject_q <= INJECT_RESET;
    end else begin
      ctrl_q   <= ctrl_d;
      base_q   <= base_d;
      inject_q <= inject_d;
    end
  end

  // The snapshot has no reset and changes only at the start of a transfer,
  // while the core domain has seen the request low. A reset of either domain
  // in mid-transfer therefore never lets the core domain load a changing bus.
  // A write crosses with no index, so that it clears no status counter.
  always_ff @(posedge cfg_clk) begin
    if (transfer_start) begin
      snapshot_q       <= {inject_d, base_d, ctrl_d};
      snapshot_index_q <= (access_request && !cfg_write) ? access_index : INDEX_NONE;
    end
  end

  // Transfer sequence
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q        <= IDLE;
      transfer_req_q <= 1'b0;
      access_q       <= 1'b0;
      push_q         <= 1'b1;
    end else begin
      case (state_q)
        IDLE: begin
          if (transfer_start) begin
            state_q  <= REQUEST;
            access_q <= access_request;
            push_q   <= 1'b0;
          end
        end
        REQUEST: begin
          state_q        <= WAIT_ACK;
          transfer_req_q <= 1'b1;
        end
        WAIT_ACK: begin
          if (!core_idle) begin
            state_q        <= WAIT_IDLE;
            transfer_req_q <= 1'b0;
          end
        end
        default: begin
          if (core_idle) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Port acknowledge and read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack_q <= 1'b0;
      rdata_q   <= '0;
    end else if (state_q == WAIT_ACK && !core_idle && access_q) begin
      cfg_ack_q <= 1'b1;
      case (snapshot_index_q)
        INDEX_CTRL:   rdata_q <= {14'b0, snapshot_q[1:0]};
        INDEX_BASE:   rdata_q <= {1'b0, snapshot_q[16:2]};
        INDEX_INJECT: rdata_q <= {14'b0, snapshot_q[18:17]};
        default:      rdata_q <= status_read_q;
      endcase
    end else if (!cfg_req) begin
      cfg_ack_q <= 1'b0;
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = {16'b0, rdata_q};

  // ===============================================================
  // Core domain: transfers
  // ===============================================================

  logic        request_seen;
  logic [3:0]  init_done_q;
  logic        banks_ready_q;
  logic        core_ready_q;
  logic [1:0]  core_ctrl_q;
  logic [14:0] core_base_q;
  logic [1:0]  core_inject_q;
  logic        service;

  pbc_sync #(
    .WIDTH (1)
  ) u_cfg_to_core_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (transfer_req_q),
    .data_out (request_seen)
  );

  // The banks' flags are joined in a register of their own, because they
  // come from all four banks and service loads every core copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q   <= '0;
      banks_ready_q <= 1'b0;
    end else begin
      init_done_q   <= bank_init_done;
      banks_ready_q <= &init_done_q;
    end
  end

  // Requests are served only once every bank has cleared its tags, at least
  // 64 cycles (53 ns) after rst_n. The configuration domain reads
  // status_read_q within three cfg_clk cycles (30 ns) of the acknowledge, so
  // a service after a core reset never changes it under that read.
  assign service = request_seen & transfer_idle_q & banks_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_idle_q   <= 1'b1;
      refresh_pending_q <= 1'b1;
      core_ready_q      <= 1'b0;
    end else begin
      if (service) begin
        transfer_idle_q   <= 1'b0;
        refresh_pending_q <= 1'b0;
      end else if (!request_seen) begin
        transfer_idle_q <= 1'b1;
      end
      core_ready_q <= banks_ready_q & ~refresh_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ctrl_q   <= CTRL_RESET;
      core_base_q   <= BASE_RESET;
      core_inject_q <= INJECT_RESET;
    end else if (service) begin
      {core_inject_q, core_base_q, core_ctrl_q} <= snapshot_q;
    end
  end

  assign core_ready     = core_ready_q;
  assign ctrl_hdr_lines = core_ctrl_q;
  assign base           = core_base_q;
  assign inject_mode    = core_inject_q;

  // ===============================================================
  // Core domain: status counters
  // ===============================================================

  logic        release_dropped_q;
  logic        packet_truncated_q;
  logic        descriptor_taken_q;
  logic [15:0] err_corr_q;
  logic [15:0] err_uncorr_q;
  logic [15:0] rel_drop_q;
  logic [15:0] trunc_q;
  logic [15:0] packet_count_q;
  logic [16:0] err_corr_sum;
  logic [16:0] err_uncorr_sum;
  logic [16:0] rel_drop_sum;
  logic [16:0] trunc_sum;
  logic        clear_err_corr;
  logic        clear_err_uncorr;
  logic        clear_rel_drop;
  logic        clear_trunc;

  assign err_corr_sum   = {1'b0, err_corr_q} + 17'(corrected_count);
  assign err_uncorr_sum = {1'b0, err_uncorr_q} + 17'(uncorrectable_count);
  assign rel_drop_sum   = {1'b0, rel_drop_q} + 17'(release_dropped_q);
  assign trunc_sum      = {1'b0, trunc_q} + 17'(packet_truncated_q);

  // Clear on read
  // A counter clears in the cycle in which the read register takes it, and
  // then holds the events of that cycle, so that no event is lost.
  assign clear_err_corr   = service & (snapshot_index_q == INDEX_ERR_CORR);
  assign clear_err_uncorr = service & (snapshot_index_q == INDEX_ERR_UNCORR);
  assign clear_rel_drop   = service & (snapshot_index_q == INDEX_REL_DROP);
  assign clear_trunc      = service & (snapshot_index_q == INDEX_TRUNC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_dropped_q  <= 1'b0;
      packet_truncated_q <= 1'b0;
      descriptor_taken_q <= 1'b0;
      err_corr_q         <= '0;
      err_uncorr_q       <= '0;
      rel_drop_q         <= '0;
      trunc_q            <= '0;
      packet_count_q     <= '0;
    end else begin
      release_dropped_q  <= release_dropped;
      packet_truncated_q <= packet_truncated;
      descriptor_taken_q <= descriptor_taken;
      if (clear_err_corr) begin
        err_corr_q <= 16'(corrected_count);
      end else begin
        err_corr_q <= err_corr_sum[16] ? '1 : err_corr_sum[15:0];
      end
      if (clear_err_uncorr) begin
        err_uncorr_q <= 16'(uncorrectable_count);
      end else begin
        err_uncorr_q <= err_uncorr_sum[16] ? '1 : err_uncorr_sum[15:0];
      end
      if (clear_rel_drop) begin
        rel_drop_q <= 16'(release_dropped_q);
      end else begin
        rel_drop_q <= rel_drop_sum[16] ? '1 : rel_drop_sum[15:0];
      end
      if (clear_trunc) begin
        trunc_q <= 16'(packet_truncated_q);
      end else begin
        trunc_q <= trunc_sum[16] ? '1 : trunc_sum[15:0];
      end
      packet_count_q     <= packet_count_q + 16'(descriptor_taken_q);
    end
  end

  // Read value, held for the configuration domain until the next service
  always_ff @(posedge clk) begin
    if (service) begin
      case (snapshot_index_q)
        INDEX_STATUS:     status_read_q <= {15'b0, core_ready_q};
        INDEX_ERR_CORR:   status_read_q <= err_corr_q;
        INDEX_ERR_UNCORR: status_read_q <= err_uncorr_q;
        INDEX_REL_DROP:   status_read_q <= rel_drop_q;
        INDEX_TRUNC:      status_read_q <= trunc_q;
        INDEX_PKT_COUNT:  status_read_q <= packet_count_q;
        default:          status_read_q <= '0;
      endcase
    end
  end

endmodule
