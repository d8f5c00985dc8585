// ---------------------------------------------------------------
// pbc_stagger_tb.sv: scan enable timing of the stagger controller
// ---------------------------------------------------------------
`timescale 1ps / 1ps

module pbc_stagger_tb;

  localparam int GROUPS         = 5;
  localparam int PERIOD_PS      = 800;
  localparam int FRAME_PS       = GROUPS * PERIOD_PS;
  localparam int FRAMES         = 4000;
  localparam int SHOWN_FAILURES = 5;

  // Tester window, from the pin's last edge of the frame before
  localparam int WINDOW_OPEN_PS  = PERIOD_PS;
  localparam int WINDOW_CLOSE_PS = 4 * PERIOD_PS + PERIOD_PS / 2;

  // ===============================================================
  // Design under test
  // ===============================================================
  // The controller's registers hang on a branch balanced with the leaves,
  // so the controller and every group see the clock one insertion delay
  // (+clock_delay_ps) behind the clk pin, where the tester acts.
  int         clock_delay_ps = 450;
  logic       clk            = 1'b0;
  logic       controller_clk = 1'b0;
  logic       test_mode      = 1'b0;
  logic       scan_en        = 1'b0;
  logic [4:0] group_clk;
  logic       group_scan_en;

  pbc_stagger dut (
    .clk           (controller_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .group_scan_en (group_scan_en)
  );

  // Reference clock at the pin
  always #(PERIOD_PS / 2) clk = ~clk;

  // Reference clock at the controller
  initial begin : controller_clock
    void'($value$plusargs("clock_delay_ps=%d", clock_delay_ps));
    if (clock_delay_ps < 0 || clock_delay_ps >= PERIOD_PS) begin
      $display("STAGGER FAIL: clock delay %0d ps, the tester window needs 0 to %0d ps", clock_delay_ps,
               PERIOD_PS - 1);
      $error("stagger check failed");
      $finish;
    end
    #(clock_delay_ps);
    forever begin
      #(PERIOD_PS / 2) controller_clk = ~controller_clk;
    end
  end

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
  // The tester selects frame n + 1 during frame n, 800 to 3,600 ps after
  // the pin's last edge of frame n - 1, and holds scan_en over the last
  // edge of frame n. Some changes land on an end of that window or exactly
  // on one of the controller's inner edges of the frame, where the
  // controller must ignore scan_en.
  int  seed;
  time pin_edge_zero;
  bit  tester_started = 1'b0;
  bit  tester_done    = 1'b0;

  function automatic int window_offset();
    int inner_edges;
    case ($urandom_range(7, 0))
      0: return WINDOW_OPEN_PS;
      1: return WINDOW_CLOSE_PS;
      2: begin
        inner_edges = (WINDOW_CLOSE_PS - clock_delay_ps) / PERIOD_PS;
        return clock_delay_ps + PERIOD_PS * $urandom_range(inner_edges, 1);
      end
      default: return $urandom_range(WINDOW_CLOSE_PS, WINDOW_OPEN_PS);
    endcase
  endfunction

  task automatic wait_until(time moment);
    if (moment > $time) begin
      #(moment - $time);
    end
  endtask

  initial begin : tester
    bit  selected;
    time entry_edge;
    int  entry_delay;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    plan_frames();

    // Functional mode
    repeat ($urandom_range(20, 3)) @(posedge clk);
    #($urandom_range(PERIOD_PS - 1, 1));
    selected = planned_shift[1];
    scan_en  = selected;

    // test_mode is static, so it rises at least 100 ps away from the
    // controller's edges, and the pin's edge 0 is known.
    @(posedge clk);
    entry_edge  = $time;
    entry_delay = (clock_delay_ps + $urandom_range(PERIOD_PS - 100, 100)) % PERIOD_PS;
    #(entry_delay);
    test_mode      = 1'b1;
    pin_edge_zero  = (entry_delay < clock_delay_ps) ? entry_edge : entry_edge + PERIOD_PS;
    tester_started = 1'b1;

    // Frames
    for (int frame = 1; frame <= FRAMES; frame++) begin
      if (planned_shift[frame + 1] != selected) begin
        selected = planned_shift[frame + 1];
        wait_until(pin_edge_zero + (frame - 1) * FRAME_PS + window_offset());
        scan_en = selected;
      end
    end
    wait_until(pin_edge_zero + FRAMES * FRAME_PS + PERIOD_PS + clock_delay_ps);
    tester_done = 1'b1;
  end

  // ===============================================================
  // Tester window
  // ===============================================================
  // The tester checks itself against the rule that it follows.
  int  window_changes  = 0;
  int  window_failures = 0;
  int  window_ends     = 0;
  int  inner_edge_hits = 0;
  time earliest_offset = '1;
  time latest_offset   = 0;

  always @(scan_en) begin
    if (tester_started) begin
      time offset;
      offset = ($time - pin_edge_zero) % FRAME_PS;
      window_changes++;
      if ($time < pin_edge_zero || offset < WINDOW_OPEN_PS || offset > WINDOW_CLOSE_PS || $isunknown(scan_en)) begin
        if (window_failures < SHOWN_FAILURES) begin
          $display("scan_en went %b at %0t ps, %0d ps after the pin's frame edge, window %0d to %0d ps", scan_en,
                   $time, offset, WINDOW_OPEN_PS, WINDOW_CLOSE_PS);
        end
        window_failures++;
      end
      if (offset == WINDOW_OPEN_PS || offset == WINDOW_CLOSE_PS) begin
        window_ends++;
      end
      if (offset % PERIOD_PS == clock_delay_ps) begin
        inner_edge_hits++;
      end
      if (offset < earliest_offset) begin
        earliest_offset = offset;
      end
      if (offset > latest_offset) begin
        latest_offset = offset;
      end
    end
  end

  // ===============================================================
  // Controller edges in test mode
  // ===============================================================
  // Edge 0 is the first edge at which the controller samples test_mode
  // high, and its group pulses still come from functional enables. Frame n
  // covers edges 5n - 4 to 5n, and scan_en at edge 5n decides the kind of
  // frame n + 1.
  int  edge_number   = -1;
  bit  edge_zero_set = 1'b0;
  time edge_zero;
  bit  sampled_shift [FRAMES + 2];

  int kind_checks   = 0;
  int kind_failures = 0;

  function automatic void report_kind(string message);
    if (kind_failures < SHOWN_FAILURES) begin
      $display("%s", message);
    end
    kind_failures++;
  endfunction

  function automatic bit at_frame_end(time moment);
    return edge_zero_set && moment >= edge_zero && (moment - edge_zero) % FRAME_PS == 0;
  endfunction

  function automatic int frame_of(int edge_index);
    return (edge_index - 1) / GROUPS + 1;
  endfunction

  always @(posedge controller_clk) begin
    if (edge_zero_set) begin
      edge_number++;
    end else if (test_mode === 1'b1) begin
      edge_number   = 0;
      edge_zero     = $time;
      edge_zero_set = 1'b1;
      if (edge_zero != pin_edge_zero + clock_delay_ps) begin
        $display("controller edge 0 at %0t ps, the tester took it for %0t ps", edge_zero,
                 pin_edge_zero + clock_delay_ps);
        window_failures++;
      end
    end
    if (edge_zero_set && edge_number % GROUPS == 0 && edge_number / GROUPS + 1 <= FRAMES + 1) begin
      sampled_shift[edge_number / GROUPS + 1] = (scan_en === 1'b1);
    end

    // Inner edges must ignore scan_en
    if (edge_zero_set && edge_number % GROUPS != 0 && frame_of(edge_number) <= FRAMES) begin
      kind_checks++;
      if (dut.shift_frame_d !== dut.shift_frame_q) begin
        report_kind($sformatf("edge %0d of frame %0d would load the frame kind from scan_en (%b)",
                              (edge_number - 1) % GROUPS + 1, frame_of(edge_number), scan_en));
      end
    end
  end

  // ===============================================================
  // Frame kind
  // ===============================================================
  // The capture constraints give scan_en a multicycle of five from the pin,
  // which holds only if the controller reads it at frame ends alone. The
  // frame kind register changes only there, and after each frame end it
  // holds the kind that the tester selected.
  always @(dut.shift_frame_q) begin
    if (edge_zero_set && !at_frame_end($time)) begin
      report_kind($sformatf("frame kind went %b at %0t ps, not at a frame's last edge", dut.shift_frame_q,
                            $time));
    end
  end

  always @(negedge controller_clk) begin
    if (edge_zero_set && edge_number % GROUPS == 0 && frame_of(edge_number + 1) <= FRAMES) begin
      kind_checks++;
      if (dut.shift_frame_q !== planned_shift[frame_of(edge_number + 1)]) begin
        report_kind($sformatf("frame %0d is a %s frame, the tester selected %s", frame_of(edge_number + 1),
                              dut.shift_frame_q ? "shift" : "capture",
                              planned_shift[frame_of(edge_number + 1)] ? "shift" : "capture"));
      end
    end
  end

  // ===============================================================
  // Enable settling
  // ===============================================================
  // The group scan enable changes only at a frame's last edge, whose own
  // pulses still take the old value. Its paths to group g carry a setup
  // multicycle of g + 1, so group g must not rise again sooner than
  // 800 (g + 1) ps after the change. A pulse in the same time step that
  // sees the new value counts as 0 ps.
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
    return PERIOD_PS * (group + 1);
  endfunction

  function automatic void report_settling(string message);
    if (settle_failures < SHOWN_FAILURES) begin
      $display("%s", message);
    end
    settle_failures++;
  endfunction

  function automatic void record_settling(int group, time distance);
    settle_checks++;
    if (distance < settle_limit(group)) begin
      report_settling($sformatf("group %0d rose %0d ps after group_scan_en went %0b at %0t ps, limit %0d ps",
                                group, distance, last_direction, last_change, settle_limit(group)));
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
        report_settling($sformatf("group_scan_en unknown at %0t ps", $time));
      end
      if (!at_frame_end($time)) begin
        report_settling($sformatf("group_scan_en went %b at %0t ps, %0d ps after edge %0d of frame %0d",
                                  group_scan_en, $time, $time - edge_zero - edge_number * PERIOD_PS,
                                  (edge_number - 1) % GROUPS + 1, frame_of(edge_number)));
      end
      for (int group = 0; group < GROUPS; group++) begin
        awaiting_first[group] = 1'b1;
      end
    end
  end

  // ===============================================================
  // Enable at pulses
  // ===============================================================
  // Every pulse of a frame that the tester selected as a shift frame must
  // find the group scan enable high, and every pulse of a capture frame
  // must find it low.
  int pulse_checks   = 0;
  int pulse_failures = 0;

  function automatic void check_pulse_enable(int group, int edge_index);
    bit expected;
    if (edge_index < 1 || frame_of(edge_index) > FRAMES) begin
      return;
    end
    expected = planned_shift[frame_of(edge_index)];
    pulse_checks++;
    if (group_scan_en !== expected) begin
      if (pulse_failures < SHOWN_FAILURES) begin
        $display("group %0d rose at edge %0d of %s frame %0d with group_scan_en %b", group,
                 (edge_index - 1) % GROUPS + 1, expected ? "shift" : "capture", frame_of(edge_index),
                 group_scan_en);
      end
      pulse_failures++;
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
            $display("group %0d rose at %0t ps, off the controller's edges", g, $time);
          end
          off_edge_failures++;
        end
        if (enable_changed) begin
          record_settling(g, $time - last_change);
        end
        check_pulse_enable(g, int'(($time - edge_zero) / PERIOD_PS));
      end
    end
  end

  // ===============================================================
  // Pulse pattern
  // ===============================================================
  // In a shift frame group g pulses at edge g + 1 of the frame, in a capture
  // frame every group pulses at edge 5. The frame kind is the one that the
  // controller sampled, so that this check holds also for a tester that
  // breaks its rule.
  int pattern_checks   = 0;
  int pattern_failures = 0;

  always @(negedge controller_clk) begin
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
    $display("STAGGER seed %0d, clock delay %0d ps: %0d frames, %0d shift, %0d changes of group_scan_en", seed,
             clock_delay_ps, FRAMES, planned_shift_frames, enable_changes);

    if (window_failures > 0) begin
      $display("STAGGER FAIL: tester window, %0d of %0d changes of scan_en outside %0d to %0d ps",
               window_failures, window_changes, WINDOW_OPEN_PS, WINDOW_CLOSE_PS);
      failed = 1'b1;
    end else if (window_changes == 0 || window_ends == 0 || inner_edge_hits == 0) begin
      $display("STAGGER FAIL: tester window, %0d changes, %0d at the window's ends, %0d on inner edges",
               window_changes, window_ends, inner_edge_hits);
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: tester window, %0d changes at %0d to %0d ps, %0d at its ends, %0d on inner edges",
               window_changes, earliest_offset, latest_offset, window_ends, inner_edge_hits);
    end

    if (kind_failures > 0 || kind_checks == 0) begin
      $display("STAGGER FAIL: frame kind, %0d of %0d checks failed", kind_failures, kind_checks);
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: frame kind, %0d inner edges and frame ends checked", kind_checks);
    end

    uncovered = 1'b0;
    distances = "";
    limits    = "";
    for (int group = 0; group < GROUPS; group++) begin
      uncovered |= (first_edges[group][0] == 0 || first_edges[group][1] == 0);
      distances = {distances, $sformatf(" %0d", closest[group])};
      limits    = {limits, $sformatf(" %0d", settle_limit(group))};
    end
    if (settle_failures + off_edge_failures > 0) begin
      $display("STAGGER FAIL: enable settling, %0d failures in %0d group edges, %0d off the edges",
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

    if (pulse_failures > 0 || pulse_checks == 0) begin
      $display("STAGGER FAIL: enable at pulses, %0d of %0d group edges found the wrong group_scan_en",
               pulse_failures, pulse_checks);
      failed = 1'b1;
    end else begin
      $display("STAGGER PASS: enable at pulses, %0d group edges checked", pulse_checks);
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
    #((FRAMES + 40) * FRAME_PS);
    $display("STAGGER FAIL: the tester did not finish");
    $error("stagger check failed");
    $finish;
  end

endmodule
