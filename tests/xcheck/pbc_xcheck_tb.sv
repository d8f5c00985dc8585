// ---------------------------------------------------------------
// pbc_xcheck_tb.sv: control outputs known after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module pbc_xcheck_tb;

  // Both resets are held for their minimum from power-up: 5 cycles of clk,
  // since the first edge only loads the group clock gates' enables, and 4 of
  // cfg_clk. The check then covers the tag clear (64 cycles) and the
  // configuration fetch with margin.
  localparam int  CORE_RESET_CYCLES = 5;
  localparam int  CFG_RESET_CYCLES  = 4;
  localparam int  CORE_CHECKS      = 300;
  localparam int  CFG_CHECKS       = 30;
  localparam real CLK_PERIOD_NS    = 0.833;
  localparam real CFG_PERIOD_NS    = 10.0;
  localparam real CFG_PHASE_NS     = 3.1;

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

  pbc_top dut (.*);

  // ===============================================================
  // Control outputs
  // ===============================================================
  // Handshake and status outputs of the top and of each bank. Data outputs
  // may stay unknown while their valid is low.
  logic [5:0] top_controls;
  logic [4:0] bank_controls [4];

  assign top_controls = {ing_tready, tail_valid, desc_valid, rd_req_ready, rd_rsp_valid, rd_rel_ready};

  assign bank_controls[0] = {dut.u_bank0.rd_req_ready, dut.u_bank0.rd_rsp_valid, dut.u_bank0.err_corrected,
                             dut.u_bank0.err_uncorrectable, dut.u_bank0.init_done};
  assign bank_controls[1] = {dut.u_bank1.rd_req_ready, dut.u_bank1.rd_rsp_valid, dut.u_bank1.err_corrected,
                             dut.u_bank1.err_uncorrectable, dut.u_bank1.init_done};
  assign bank_controls[2] = {dut.u_bank2.rd_req_ready, dut.u_bank2.rd_rsp_valid, dut.u_bank2.err_corrected,
                             dut.u_bank2.err_uncorrectable, dut.u_bank2.init_done};
  assign bank_controls[3] = {dut.u_bank3.rd_req_ready, dut.u_bank3.rd_rsp_valid, dut.u_bank3.err_corrected,
                             dut.u_bank3.err_uncorrectable, dut.u_bank3.init_done};

  // ===============================================================
  // Clocks
  // ===============================================================
  initial begin : core_clock
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin : configuration_clock
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ===============================================================
  // Stimulus
  // ===============================================================
  // Inputs are known from the start, idle, with every ready high.
  initial begin : inputs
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
    tail_ready   = 1'b1;
    desc_ready   = 1'b1;
    rd_req_valid = 1'b0;
    rd_req_addr  = '0;
    rd_req_id    = '0;
    rd_rsp_ready = 1'b1;
    rd_rel_valid = 1'b0;
    rd_rel_id    = '0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
  end

  // ===============================================================
  // Checks
  // ===============================================================
  int core_unknown;
  int cfg_unknown;
  bit core_done;
  bit cfg_done;

  initial begin : core_domain
    core_unknown = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    for (int cycle = 0; cycle < CORE_CHECKS; cycle++) begin
      @(negedge clk);
      if ($isunknown(top_controls)) begin
        core_unknown++;
        $error("cycle %0d after rst_n: top controls %b", cycle, top_controls);
      end
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(bank_controls[bank])) begin
          core_unknown++;
          $error("cycle %0d after rst_n: bank %0d controls %b", cycle, bank, bank_controls[bank]);
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin : configuration_domain
    cfg_unknown = 0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    for (int cycle = 0; cycle < CFG_CHECKS; cycle++) begin
      @(negedge cfg_clk);
      if ($isunknown(cfg_ack)) begin
        cfg_unknown++;
        $error("cfg_clk cycle %0d after cfg_rst_n: cfg_ack %b", cycle, cfg_ack);
      end
    end
    cfg_done = 1'b1;
  end

  initial begin : verdict
    wait (core_done && cfg_done);
    if (core_unknown + cfg_unknown > 0) begin
      $error("XCHECK FAIL: %0d unknown control samples in clk, %0d in cfg_clk", core_unknown, cfg_unknown);
    end else begin
      $display("XCHECK PASS: %0d clk and %0d cfg_clk cycles after reset, every control output known",
               CORE_CHECKS, CFG_CHECKS);
    end
    $finish;
  end

  initial begin : watchdog
    #(CFG_PERIOD_NS * (CFG_RESET_CYCLES + CFG_CHECKS + 10) + CLK_PERIOD_NS * (CORE_RESET_CYCLES + CORE_CHECKS + 10));
    $error("XCHECK FAIL: the checks did not finish");
    $finish;
  end

endmodule
