// ---------------------------------------------------------------
// pbc_stagger_tb.sv: group scan enable timing of the stagger controller
// ---------------------------------------------------------------
`timescale 1ps / 1ps

module pbc_stagger_tb;

  localparam int GROUPS         = 5;
  localparam int PERIOD_PS      = 800;
  localparam int INPUT_MAX_PS   = 400;
  localparam int FRAMES         = 4000;
  localparam int SHOWN_FAILURES = 5;

  // ===============================================================
  // Design under test
  // ===============================================================
  logic       clk       = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [4:0] group_clk;
  logic       group_scan_en;

`ifdef STAGGER_RISING_COPY
  pbc_stagger_rising dut (.*);
`else
  pbc_stagger dut (.*);
`endif

  // Test reference clock
  always #(PERIOD_PS / 2) clk = ~clk;

  // ===============================================================
  // Frame plan
  // ===============================================================
  // Blocks alternate between shift and capture, each short or long at
  // random. Frame n + 1 is planned too, since frame n selects it.
  bit planned_shift [FRAMES + 2];
  int planned_shift_frames;

  function automatic void plan_frames();
    int frame;
    bit kind;
    frame = 1;
    kind  = $urandom_range(1, 0);
    while (frame <= FRAMES + 1) begin
      int length;
      if ($urandom_range(1, 0)) begin
        length = kind ? $urandom_range(80, 20) : $urandom_range(10, 3);
      end else begin
        length = kind ? $urandom_range(4, 1) : $urandom_range(2, 1);
      end
      for (int count = 0; count < length && frame <= FRAMES + 1; count++) begin
        planned_shift[frame] = kind;
        frame++;
      end
      kind = !kind;
    end
    planned_shift_frames = 0;
    for (int frame_number = 1; frame_number <= FRAMES; frame_number++) begin
      planned_shift_frames += planned_shift[frame_number];
    end
  endfunction

  // ===============================================================
  // Tester
  // ===============================================================
  // The tester changes its inputs 1 to 400 ps after a reference edge. It
  // selects frame n + 1 during frame n, at or after the edge that began
  // frame n, so scan_en never changes across the last edge of a frame. With
  // +late_tester it breaks that rule and changes scan_en just after the
  // last edge of frame n instead.
  int seed;
  bit late_tester;
  bit tester_done = 1'b0;

  task automatic drive_scan_en(int delay_ps, bit value);
    fork
      begin
        #(delay_ps);
        scan_en = value;
      end
    join_none
  endtask

  initial begin : tester
    int functional_edges;
    bit selected;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    late_tester = $test$plusargs("late_tester");
    plan_frames();

    functional_edges = $urandom_range(20, 3);
    repeat (functional_edges) @(posedge clk);
    selected = planned_shift[1];
    drive_scan_en($urandom_range(INPUT_MAX_PS, 1), selected);
    #($urandom_range(INPUT_MAX_PS, 1));
    test_mode = 1'b1;

    @(posedge clk);
    for (int frame = 1; frame <= FRAMES; frame++) begin
      if (planned_shift[frame + 1] != selected) begin
        int edge_offset;
        selected    = planned_shift[frame + 1];
        edge_offset = late_tester ? GROUPS : $urandom_range(GROUPS - 1, 0);
        drive_scan_en(edge_offset * PERIOD_PS + $urandom_range(INPUT_MAX_PS, 1), selected);
      end
      repeat (GROUPS) @(posedge clk);
    end
    @(negedge clk);
    tester_done = 1'b1;
  end

  // ===============================================================
  // Reference edges in test mode
  // ===============================================================
  // Edge 0 is the first edge that samples test_mode high, and its group
  // pulses still come from functional enables. Frame n covers edges 5n - 4
  // to 5n, and scan_en at edge 5n decides the kind of frame n + 1.
  int  edge_number   = -1;
  bit  edge_zero_set = 1'b0;
  time edge_zero;
  bit  sampled_shift [FRAMES + 2];

  always @(posedge clk) begin
    if (edge_zero_set) begin
      edge_number++;
    end else if (test_mode === 1'b1) begin
      edge_number   = 0;
      edge_zero     = $time;
      edge_zero_set = 1'b1;
    end
    if (edge_zero_set && edge_number % GROUPS == 0 && edge_number / GROUPS + 1 <= FRAMES + 1) begin
      sampled_shift[edge_number / GROUPS + 1] = (scan_en === 1'b1);
    end
  end

  function automatic int frame_of(int edge_index);
    return (edge_index - 1) / GROUPS + 1;
  endfunction

  // ===============================================================
  // Enable settling
  // ===============================================================
  // The paths from the enable register, on the falling edge of clk, to
  // group g carry a setup multicycle of g + 1, so group g must not rise
  // sooner than 400 + 800 g ps after a change. An edge in the same time
  // step as the change counts as 0 ps, whichever of the two runs first.
  time last_change;
  bit  enable_changed = 1'b0;
  bit  last_direction;
  int  enable_changes  = 0;
  int  settle_checks   = 0;
  int  settle_failures = 0;
  time last_rise      [GROUPS]    = '{default: '1};
  bit  awaiting_first [GROUPS]    = '{default: 1'b0};
  time closest        [GROUPS]    = '{default: '1};
  int  first_edges    [GROUPS][2] = '{default: 0};

  function automatic time settle_limit(int group);
    return PERIOD_PS / 2 + PERIOD_PS * group;
  endfunction

  function automatic void record_settling(int group, time distance);
    settle_checks++;
    if (distance < settle_limit(group)) begin
      if (settle_failures < SHOWN_FAILURES) begin
        $display("group %0d rose %0d ps after group_scan_en went %0b at %0t ps, limit %0d ps", group, distance,
                 last_direction, last_change, settle_limit(group));
      end
      settle_failures++;
    end
    if (awaiting_first[group]) begin
      awaiting_first[group] = 1'b0;
      first_edges[group][last_direction]++;
      if (distance < closest[group]) begin
        closest[group] = distance;
      end
    end
  endfunction

  always @(group_scan_en) begin
    if (edge_zero_set) begin
      enable_changes++;
      last_change    = $time;
      enable_changed = 1'b1;
      last_direction = (group_scan_en === 1'b1);
      if ($isunknown(group_scan_en)) begin
        $display("STAGGER FAIL: group_scan_en unknown at %0t ps", $time);
        settle_failures++;
      end
      for (int group = 0; group < GROUPS; group++) begin
        awaiting_first[group] = 1'b1;
        if (last_rise[group] == $time) begin
          record_settling(group, 0);
        end
      end
    end
  end

  // ===============================================================
  // Shift enable
  // ===============================================================
  // Every edge of a frame that the tester selected as a shift frame must
  // find group_scan_en high, so that every scan register takes its scan
  // input.
  int shift_checks   = 0;
  int shift_failures = 0;

  function automatic void check_shift_enable(int group, int edge_index);
    if (edge_index < 1 || frame_of(edge_index) > FRAMES || !planned_shift[frame_of(edge_index)]) begin
      return;
    end
    shift_checks++;
    if (group_scan_en !== 1'b1) begin
      if (shift_failures < SHOWN_FAILURES) begin
        $display("group %0d rose at edge %0d of shift frame %0d with group_scan_en %b", group,
                 (edge_index - 1) % GROUPS + 1, frame_of(edge_index), group_scan_en);
      end
      shift_failures++;
    end
  endfunction

  // ===============================================================
  // Group edges
  // ===============================================================
  int off_edge_failures = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always @(posedge group_clk[g]) begin
      last_rise[g] = $time;
      if (edge_zero_set && $time > edge_zero) begin
        if (($time - edge_zero) % PERIOD_PS != 0) begin
          if (off_edge_failures < SHOWN_FAILURES) begin
            $display("group %0d rose at %0t ps, off the reference edges", g, $time);
          end
          off_edge_failures++;
        end
        if (enable_changed) begin
          record_settling(g, $time - last_change);
        end
        check_shift_enable(g, int'(($time - edge_zero) / PERIOD_PS));
      end
    end
  end

  // ===============================================================
  // Pulse pattern
  // ===============================================================
  // In a shift frame group g pulses at edge g + 1 of the frame, in a capture
  // frame every group pulses at edge 5. The frame kind is the one that the
  // controller sampled, so that this check holds also for a late tester.
  int pattern_checks   = 0;
  int pattern_failures = 0;

  always @(negedge clk) begin
    if (edge_zero_set && edge_number >= 1 && frame_of(edge_number) <= FRAMES) begin
      int  position;
      bit  frame_shift;
      time edge_time;
      position    = (edge_number - 1) % GROUPS;
      frame_shift = sampled_shift[frame_of(edge_number)];
      edge_time   = edge_zero + edge_number * PERIOD_PS;
      for (int group = 0; group < GROUPS; group++) begin
        bit expected;
        bit pulsed;
        expected = frame_shift ? (position == group) : (position == GROUPS - 1);
        pulsed   = (last_rise[group] == edge_time);
        pattern_checks++;
        if (pulsed != expected) begin
          if (pattern_failures < SHOWN_FAILURES) begin
            $display("group %0d %s at edge %0d of %s frame %0d", group, pulsed ? "pulsed" : "did not pulse",
                     position + 1, frame_shift ? "shift" : "capture", frame_of(edge_number));
          end
          pattern_failures++;
        end
      end
    end
  end

  // ===============================================================
  // Verdict
  // ===============================================================
  initial begin : verdict
    bit    failed;
    bit    uncovered;
    string distances;
    string limits;

    wait (tester_done);

    failed = 1'b0;
    $display("STAGGER seed %0d: %0d frames, %0d shift and %0d capture%s, %0d changes of group_scan_en", seed,
             FRAMES, planned_shift_frames, FRAMES - planned_shift_frames, late_tester ? ", late tester" : "",
             enable_changes);

    uncovered = 1'b0;
    distances = "";
    limits    = "";
    for (int group = 0; group < GROUPS; group++) begin
      uncovered |= (first_edges[group][0] == 0 || first_edges[group][1] == 0);
      distances = {distances, $sformatf(" %0d", closest[group])};
      limits    = {limits, $sformatf(" %0d", settle_limit(group))};
    end
    if (settle_failures + off_edge_failures > 0) begin
      $display("STAGGER FAIL: enable settling, %0d of %0d group edges too soon after a change, %0d off the edges",
               settle_failures, settle_checks, off_edge_failures);
      failed = 1'b1;
    end else if (settle_checks == 0 || uncovered) begin
      $display("STAGGER FAIL: enable settling, %0d group edges checked, not every group followed a rise and a fall",
               settle_checks);
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: enable settling, %0d group edges checked, closest%s ps against limits%s ps",
               settle_checks, distances, limits);
    end

    if (shift_failures > 0) begin
      $display("STAGGER FAIL: shift enable, %0d of %0d group edges of shift frames found group_scan_en low",
               shift_failures, shift_checks);
      failed = 1'b1;
    end else if (shift_checks == 0) begin
      $display("STAGGER FAIL: shift enable, no group edge of a shift frame checked");
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: shift enable, %0d group edges of shift frames checked", shift_checks);
    end

    if (pattern_failures > 0 || pattern_checks == 0) begin
      $display("STAGGER FAIL: pulse pattern, %0d of %0d group slots wrong", pattern_failures, pattern_checks);
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: pulse pattern, %0d group slots checked", pattern_checks);
    end

    if (failed) begin
      $error("stagger check failed");
    end
    $finish;
  end

  initial begin : watchdog
    #((FRAMES + 40) * GROUPS * PERIOD_PS);
    $display("STAGGER FAIL: the tester did not finish");
    $error("stagger check failed");
    $finish;
  end

endmodule
