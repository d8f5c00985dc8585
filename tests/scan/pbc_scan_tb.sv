// ---------------------------------------------------------------
// pbc_scan_tb.sv: scan shift through every chain of a netlist
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module pbc_scan_tb;

`ifdef PBC_SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int GROUP_CHAINS = 8;
  localparam int GROUPS       = CHAINS / GROUP_CHAINS;
  localparam int MAX_PULSES   = 1280;
  localparam int EXTRA_PULSES = 160;

  // ===============================================================
  // Design under test
  // ===============================================================
  // Only the clock, test and scan ports are driven. Every other input
  // floats at X, so a chain passes only if shifting never depends on them.
  logic              clk       = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef PBC_SCAN_TOP
  pbc_top dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pbc_bank dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Test reference clock, 800 ps
  always #0.4 clk = ~clk;

  // ===============================================================
  // Chains expected from the netlist
  // ===============================================================
  int   length   [CHAINS];
  bit   inverted [CHAINS];
  int   pulses;
  bit   pattern  [CHAINS][MAX_PULSES + 2];
  logic observed [CHAINS][MAX_PULSES + 2];

  task automatic read_chains();
    string path;
    int    file;
    int    bit_index;
    int    chain_length;
    int    chain_inverted;
    int    found;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    found = 0;
    while ($fscanf(file, "%d %d %d\n", bit_index, chain_length, chain_inverted) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || seen[bit_index]) begin
        $fatal(1, "%s: chain %0d out of range or repeated", path, bit_index);
      end
      if (chain_length < 2 || chain_length + EXTRA_PULSES > MAX_PULSES) begin
        $fatal(1, "%s: chain %0d of %0d flops is outside what the bench shifts", path, bit_index, chain_length);
      end
      seen[bit_index]     = 1'b1;
      length[bit_index]   = chain_length;
      inverted[bit_index] = chain_inverted[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // ===============================================================
  // Shift
  // ===============================================================
  // Group g's chains take a new bit on the falling edge after each of the
  // group's pulses and are read there, so that pulse j captures pattern
  // bit j and observed[j] is the output after it.
  int      pulse_count [GROUPS];
  realtime edge_zero = -1.0;

  task automatic after_pulse(int group);
    pulse_count[group]++;
    @(negedge clk);
    for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++) begin
      observed[chain][pulse_count[group]] = scan_out[chain];
      scan_in[chain] = pattern[chain][pulse_count[group] + 1];
    end
  endtask

  task automatic shift_all();
    int edge_number;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
`ifdef PBC_SCAN_TOP
    // The stagger controller loads its ring in functional mode. Edge 0 is
    // the first edge that samples test_mode high; in a shift frame group g
    // then pulses at edges 5n + g + 1.
    repeat (3) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(posedge clk);
    edge_zero   = $realtime;
    edge_number = 0;
    while (pulse_count[GROUPS - 1] < pulses) begin
      @(posedge clk);
      edge_number++;
      after_pulse((edge_number - 1) % GROUPS);
    end
`else
    @(negedge clk);
    scan_en = 1'b1;
    @(posedge clk);
    edge_zero = $realtime;
    after_pulse(0);
    while (pulse_count[0] < pulses) begin
      @(posedge clk);
      after_pulse(0);
    end
`endif
  endtask

  // ===============================================================
  // Stagger order
  // ===============================================================
  // A chain's output may change only at an edge of its own slot, which is
  // edge 5n + g + 1 for group g at the top and every edge in a bank.
  int order_failures = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_order
    always @(scan_out[chain]) begin
      if (edge_zero >= 0.0 && $realtime > edge_zero) begin
        int edge_index;
        edge_index = $rtoi(($realtime - edge_zero) / 0.8 + 0.5);
        if ($realtime - edge_zero - 0.8 * edge_index > 0.001 || edge_zero + 0.8 * edge_index - $realtime > 0.001
            || (edge_index - 1) % GROUPS != chain / GROUP_CHAINS) begin
          if (order_failures < 10) begin
            $display("chain %0d changed at %0.3f ns, off the edges of group %0d", chain, $realtime,
                     chain / GROUP_CHAINS);
          end
          order_failures++;
        end
      end
    end
  end

  // ===============================================================
  // Check
  // ===============================================================
  // A chain of L flops gives after pulse j the bit that entered at pulse
  // j - L + 1, inverted where the chain inverts. The same comparison must
  // fail at L - 1 and L + 1 with either polarity, so that the length is
  // exact.
  function automatic bit shifted_by(int chain, int delay, bit invert);
    for (int pulse = delay; pulse <= pulses; pulse++) begin
      if (observed[chain][pulse] !== (pattern[chain][pulse - delay + 1] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures;

  initial begin
    int longest;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      for (int pulse = 1; pulse <= MAX_PULSES + 1; pulse++) begin
        pattern[chain][pulse] = $urandom_range(1, 0);
      end
    end
    pulses = longest + EXTRA_PULSES;

    shift_all();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit exact;
      exact = shifted_by(chain, length[chain], inverted[chain]);
      for (int delay = length[chain] - 1; delay <= length[chain] + 1; delay += 2) begin
        exact &= !shifted_by(chain, delay, 1'b0) && !shifted_by(chain, delay, 1'b1);
      end
      $display("chain %2d: %4d flops, output %s, %s", chain, length[chain],
               inverted[chain] ? "inverted" : "true", exact ? "pass" : "FAIL");
      if (!exact) begin
        failures++;
      end
    end
    if (order_failures != 0) begin
      $error("scan shift: %0d output changes off their group's slot", order_failures);
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: %0d chains passed, %0d pulses a group", CHAINS, pulses);
    end
    $finish;
  end

endmodule
