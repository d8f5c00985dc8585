// ---------------------------------------------------------------
// pbc_stagger.sv: staggered scan clock controller
// ---------------------------------------------------------------
module pbc_stagger (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] group_clk,
  output logic       group_scan_en
);

  // None of these registers is a scan register, because they make the group
  // clocks and the group scan enable. None needs a reset either: with
  // test_mode low every one of them is loaded with its functional value.
  logic [4:0] slot_q;
  logic [4:0] slot_d;
  logic [4:0] gate_enable_q;
  logic [4:0] gate_enable_d;
  logic       shift_frame_q;
  logic       shift_frame_d;
  logic       frame_end;
  logic       group_scan_en_q;

  // ===============================================================
  // Slot ring
  // ===============================================================

  // slot_q[r] marks the edge just taken as edge 5n + r of the frame count.
  // All ones (functional) and no bit set below slot 4 both count as the
  // frame's last edge, so the ring restarts cleanly on entering test mode.
  assign frame_end = slot_q[4] | ~|slot_q[3:0];

  always_comb begin
    if (test_mode) begin
      slot_d = {slot_q[3:0] & {4{~slot_q[4]}}, frame_end};
    end else begin
      slot_d = '1;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot_d;
  end

  // ===============================================================
  // Frame kind
  // ===============================================================

  // scan_en is sampled at edge 0 and at the last edge of every frame. The
  // sampled value sets the gate enables for the next edge directly, so that
  // group 0 neither shifts once more before a capture nor misses its first
  // shift edge after one.
  always_comb begin
    if (!test_mode) begin
      shift_frame_d = 1'b0;
    end else if (frame_end) begin
      shift_frame_d = scan_en;
    end else begin
      shift_frame_d = shift_frame_q;
    end
  end

  always_ff @(posedge clk) begin
    shift_frame_q <= shift_frame_d;
  end

  // ===============================================================
  // Gate enables
  // ===============================================================

  // The enable loaded at one edge passes the pulse at the next edge. In a
  // shift frame group g pulses at edge 5n + g + 1, in a capture frame every
  // group pulses at edge 5n + 5.
  always_comb begin
    if (!test_mode) begin
      gate_enable_d = '1;
    end else if (shift_frame_d) begin
      gate_enable_d = slot_d;
    end else begin
      gate_enable_d = {5{slot_d[4]}};
    end
  end

  always_ff @(posedge clk) begin
    gate_enable_q <= gate_enable_d;
  end

  // ===============================================================
  // Group scan enable
  // ===============================================================

  // A copy of the frame kind for the scan enable tree alone. It changes at
  // the frame's last edge, whose own pulses still take the old value, and
  // has one reference period to reach every group before the next pulse.
  always_ff @(posedge clk) begin
    group_scan_en_q <= shift_frame_d;
  end

  assign group_scan_en = group_scan_en_q;

  // ===============================================================
  // Root clock gates
  // ===============================================================

  for (genvar g = 0; g < 5; g++) begin : g_group
    pbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[g]),
      .test_enable (1'b0),
      .gated_clk   (group_clk[g])
    );
  end

endmodule
