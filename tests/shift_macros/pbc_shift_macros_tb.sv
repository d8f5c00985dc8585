// ---------------------------------------------------------------
// pbc_shift_macros_tb.sv: SRAM enables during the bench's shift frames
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module pbc_shift_macros_tb;

  pbc_tb bench ();

  localparam int MACROS = 38;

  // ===============================================================
  // Frames, from the ports
  // ===============================================================
  // Edge 0 is the first edge that samples test_mode high, frame n covers
  // edges 5n + 1 to 5n + 5, and scan_en sampled at edge 5n selects the
  // kind of frame n.
  longint edge_count;
  bit     frame_shift[$];
  bit     next_in_shift;
  longint next_frame;

  initial edge_count = -1;

  always @(posedge bench.clk) begin
    if (edge_count >= 0) begin
      edge_count++;
    end else if (bench.test_mode === 1'b1) begin
      edge_count = 0;
    end
    if (edge_count >= 0 && edge_count % 5 == 0) begin
      frame_shift.push_back(bench.scan_en === 1'b1);
    end
  end

  // Enables are taken 100 ps after the falling edge, once the group scan
  // enable has moved, and judged at the next edge of each macro's clock.
  // Nothing between the two changes them, and a sample at the edge itself
  // would race the registers that drive them.
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] wrapper_enable;
  logic [MACROS-1:0] enable_sample;
  logic [MACROS-1:0] request_sample;

  always @(negedge bench.clk) begin
    longint next_edge;
    #0.1;
    next_edge      = edge_count + 1;
    next_frame     = (next_edge - 1) / 5;
    next_in_shift  = edge_count >= 0 && next_frame < frame_shift.size() && frame_shift[next_frame];
    enable_sample  = macro_enable;
    request_sample = wrapper_enable;
  end

  // ===============================================================
  // Macro pins
  // ===============================================================
  string  macro_name[MACROS];
  int     shift_pulses[MACROS];
  int     shift_enables;
  int     shift_requests;
  int     capture_enables;

  initial begin
    shift_enables   = 0;
    shift_requests  = 0;
    capture_enables = 0;
    foreach (shift_pulses[m]) begin
      shift_pulses[m] = 0;
    end
  end

  `define PBC_WATCH(INDEX, PATH) \
    assign macro_enable[INDEX]   = bench.dut.PATH.u_macro.ce_in; \
    assign wrapper_enable[INDEX] = bench.dut.PATH.ce; \
    initial macro_name[INDEX] = `"PATH`"; \
    always @(posedge bench.dut.PATH.u_macro.clk) begin \
      if (next_in_shift) begin \
        shift_pulses[INDEX]++; \
        if (request_sample[INDEX] === 1'b1) begin \
          shift_requests++; \
        end \
        if (enable_sample[INDEX] !== 1'b0) begin \
          shift_enables++; \
          if (shift_enables <= 10) begin \
            $error("macro %s enabled (ce_in %b) at a group clock edge of shift frame %0d", macro_name[INDEX], \
                   enable_sample[INDEX], next_frame); \
          end \
        end \
      end else if (edge_count >= 0 && enable_sample[INDEX] === 1'b1) begin \
        capture_enables++; \
      end \
    end

  // bank k: four data macros, the check-bit macro and the four tag macros
  `PBC_WATCH(0,  u_bank0.u_data0)
  `PBC_WATCH(1,  u_bank0.u_data1)
  `PBC_WATCH(2,  u_bank0.u_data2)
  `PBC_WATCH(3,  u_bank0.u_data3)
  `PBC_WATCH(4,  u_bank0.u_check)
  `PBC_WATCH(5,  u_bank0.u_tag0)
  `PBC_WATCH(6,  u_bank0.u_tag1)
  `PBC_WATCH(7,  u_bank0.u_tag2)
  `PBC_WATCH(8,  u_bank0.u_tag3)
  `PBC_WATCH(9,  u_bank1.u_data0)
  `PBC_WATCH(10, u_bank1.u_data1)
  `PBC_WATCH(11, u_bank1.u_data2)
  `PBC_WATCH(12, u_bank1.u_data3)
  `PBC_WATCH(13, u_bank1.u_check)
  `PBC_WATCH(14, u_bank1.u_tag0)
  `PBC_WATCH(15, u_bank1.u_tag1)
  `PBC_WATCH(16, u_bank1.u_tag2)
  `PBC_WATCH(17, u_bank1.u_tag3)
  `PBC_WATCH(18, u_bank2.u_data0)
  `PBC_WATCH(19, u_bank2.u_data1)
  `PBC_WATCH(20, u_bank2.u_data2)
  `PBC_WATCH(21, u_bank2.u_data3)
  `PBC_WATCH(22, u_bank2.u_check)
  `PBC_WATCH(23, u_bank2.u_tag0)
  `PBC_WATCH(24, u_bank2.u_tag1)
  `PBC_WATCH(25, u_bank2.u_tag2)
  `PBC_WATCH(26, u_bank2.u_tag3)
  `PBC_WATCH(27, u_bank3.u_data0)
  `PBC_WATCH(28, u_bank3.u_data1)
  `PBC_WATCH(29, u_bank3.u_data2)
  `PBC_WATCH(30, u_bank3.u_data3)
  `PBC_WATCH(31, u_bank3.u_check)
  `PBC_WATCH(32, u_bank3.u_tag0)
  `PBC_WATCH(33, u_bank3.u_tag1)
  `PBC_WATCH(34, u_bank3.u_tag2)
  `PBC_WATCH(35, u_bank3.u_tag3)

  // line map of the top
  `PBC_WATCH(36, u_alloc.g_map[0].u_map)
  `PBC_WATCH(37, u_alloc.g_map[1].u_map)

  `undef PBC_WATCH

  // ===============================================================
  // Verdict
  // ===============================================================
  final begin
    int idle_macros;
    int shift_frames;
    idle_macros  = 0;
    shift_frames = 0;
    foreach (frame_shift[n]) begin
      shift_frames += int'(frame_shift[n]);
    end
    foreach (shift_pulses[m]) begin
      if (shift_pulses[m] == 0) begin
        idle_macros++;
        $display("SHIFT MACROS: macro %s saw no clock edge in a shift frame", macro_name[m]);
      end
    end
    $display("NOTE %0d of %0d frames in shift, %0d macro enables requested at their edges there, %0d enables in capture",
             shift_frames, frame_shift.size(), shift_requests, capture_enables);
    $display("FIGURE shift_macro_enables %0d", shift_enables);
    if (shift_enables > 0 || idle_macros > 0 || frame_shift.size() == 0) begin
      $display("SHIFT MACROS FAIL: %0d macro enables in shift, %0d macros never clocked there", shift_enables,
               idle_macros);
    end else begin
      $display("SHIFT MACROS PASS");
    end
  end

endmodule
