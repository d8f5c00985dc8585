--- a/tb/pbc_tb.sv
+++ b/tb/pbc_tb.sv
@@ -134,6 +134,9 @@
   localparam int TRUNCATED_LENGTH   = 16385;
   localparam int TRUNC_SATURATION   = 65540;
 
+  // longer than a configuration transfer, so that an ID read made in it waits
+  localparam int ID_RESET_CYCLES    = 200;
+
   // Dropped releases leave the queue one a cycle, so a row of them never
   // holds rd_rel_ready low for long. The datasheet gives no bound for it.
   localparam int RELEASE_WAIT_LIMIT = 4;
@@ -1102,6 +1105,7 @@
       ADDR_REL_DROP:   return 32'h0000_FFFF;
       ADDR_TRUNC:      return 32'h0000_FFFF;
       ADDR_PKT_COUNT:  return 32'h0000_FFFF;
+      ADDR_ID:         return 32'h0000_FFFF;
       default:         return 32'hFFFF_FFFF;
     endcase
   endfunction
@@ -2711,7 +2715,7 @@
   // injection and the error counters
   task automatic run_cfg();
     logic [15:0] unlisted[6];
-    logic [15:0] readonly[6];
+    logic [15:0] readonly[7];
     logic [31:0] values[4];
     pbc_packet   held[$];
     pbc_packet   packet;
@@ -2721,6 +2725,7 @@
     auto_release = 1'b1;
     if (case_name != "") begin
       counter_cases();
+      id_cases();
       finish_case();
     end
 
@@ -2728,9 +2733,10 @@
     check_register(ADDR_CTRL, 32'h2, "CTRL");
     check_register(ADDR_BASE, 32'h0, "BASE");
     check_register(ADDR_INJECT, 32'h0, "INJECT");
+    check_register(ADDR_ID, ID_VALUE, "ID");
     check_counters();
 
-    unlisted[0] = 16'h0024;
+    unlisted[0] = 16'h002C;
     unlisted[1] = 16'h0028;
     unlisted[2] = 16'h0040;
     unlisted[3] = 16'h0100;
@@ -2742,6 +2748,7 @@
     readonly[3] = ADDR_REL_DROP;
     readonly[4] = ADDR_TRUNC;
     readonly[5] = ADDR_PKT_COUNT;
+    readonly[6] = ADDR_ID;
 
     // read and write back
     values[0] = 32'hFFFF_FFFD;
@@ -2772,6 +2779,7 @@
     check_register(ADDR_CTRL, 32'h2, "CTRL");
     check_register(ADDR_BASE, 32'h0, "BASE");
     check_register(ADDR_INJECT, 32'h0, "INJECT");
+    check_register(ADDR_ID, ID_VALUE, "ID");
     check_counters();
 
     // each HDR_LINES and a few bases while idle
@@ -2832,6 +2840,7 @@
     check_counters();
     inject_errors();
     counter_cases();
+    id_cases();
     finish_run();
   endtask
 
@@ -3412,6 +3421,155 @@
   endtask
 
   // ---------------------------------------------------------------
+  // ID register
+  // ---------------------------------------------------------------
+  task automatic read_id(string step);
+    logic [31:0] data;
+    cfg_read_reg(ADDR_ID, data);
+    model.id_read(data, step);
+  endtask
+
+  // events wait in every counter while ID is read
+  task automatic make_every_event();
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : counter + 2);
+    end
+  endtask
+
+  task automatic check_every_counter(string step);
+    int value;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_counter(counter, 1'b1, step, value);
+    end
+    check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
+    check_register(ADDR_STATUS, 32'h1, "STATUS");
+  endtask
+
+  task automatic id_idle();
+    string step;
+    step = "ID read while idle";
+    make_every_event();
+    for (int k = 0; k < 3; k++) begin
+      read_id(step);
+    end
+    check_every_counter(step);
+  endtask
+
+  task automatic id_write();
+    string       step;
+    logic [31:0] patterns[3];
+    step        = "ID after a write";
+    patterns[0] = 32'hFFFF_FFFF;
+    patterns[1] = 32'h0000_0000;
+    patterns[2] = 32'h0000_0102;
+    cfg_write_reg(ADDR_CTRL, 32'h1);
+    cfg_write_reg(ADDR_INJECT, 32'h3);
+    make_every_event();
+    foreach (patterns[k]) begin
+      cfg_write_reg(ADDR_ID, patterns[k]);
+      read_id(step);
+    end
+    check_register(ADDR_CTRL, 32'h1, "CTRL");
+    check_register(ADDR_BASE, 32'h0, "BASE");
+    check_register(ADDR_INJECT, 32'h3, "INJECT");
+    check_every_counter(step);
+    cfg_write_reg(ADDR_INJECT, 32'h0);
+    cfg_write_reg(ADDR_CTRL, 32'h2);
+  endtask
+
+  // addresses next to ID and ones that differ from it outside the index
+  task automatic id_unlisted();
+    logic [15:0] addresses[5];
+    addresses[0] = 16'h0028;
+    addresses[1] = 16'h0026;
+    addresses[2] = 16'h0064;
+    addresses[3] = 16'h0424;
+    addresses[4] = 16'h8024;
+    foreach (addresses[k]) begin
+      check_register(addresses[k], 32'h0, "unlisted");
+      cfg_write_reg(addresses[k], 32'hFFFF_FFFF);
+      check_register(addresses[k], 32'h0, "unlisted");
+    end
+  endtask
+
+  // Line-rate traffic with every stash write carrying an error, and reads
+  // of ID between reads of the counters in turn. The counters' reads must
+  // return each event exactly once, as in the sustained case.
+  task automatic id_under_traffic();
+    string     step;
+    int        sums[COUNTERS];
+    int        events[COUNTERS];
+    int        value;
+    int        counter;
+    bit        done;
+    pbc_packet packet;
+
+    step = "ID read under traffic";
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, 1'b1, step, value);
+      sums[k]   = 0;
+      events[k] = model.counter_events(k);
+    end
+    cfg_write_reg(ADDR_INJECT, 32'd1);
+    auto_read    = 1'b1;
+    auto_release = 1'b1;
+    fill_reads   = 1'b1;
+    miss_percent = 10;
+    gen_mode     = GEN_WORKLOAD;
+    counter = 0;
+    done    = 1'b0;
+    fork
+      begin
+        while (!done) begin
+          read_id(step);
+          read_counter(counter, 1'b0, step, value);
+          sums[counter] += value;
+          counter = (counter + 1) % COUNTERS;
+        end
+      end
+      begin
+        for (int phase = 0; phase < SUSTAINED_PHASES; phase++) begin
+          if (phase == SUSTAINED_PHASES / 2) begin
+            begin_neutral();
+            cfg_write_reg(ADDR_INJECT, 32'd2);
+            end_neutral();
+          end
+          wait_core(SUSTAINED_CYCLES / 2);
+          packet = truncated_packet("truncated under ID reads");
+          send(packet);
+          drop_during(packet);
+          wait_core(SUSTAINED_CYCLES / 2);
+        end
+        done = 1'b1;
+      end
+    join
+    settle();
+    cfg_write_reg(ADDR_INJECT, 32'd0);
+    read_id(step);
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, 1'b1, step, value);
+      events[k] = model.counter_events(k) - events[k];
+      if (sums[k] + value != events[k]) begin
+        fail($sformatf("%s: the reads of %s sum to %0d, after %0d events", step, counter_name(k), sums[k] + value,
+                       events[k]));
+      end
+      if (events[k] == 0) begin
+        fail($sformatf("bench: %s: no %s events", step, counter_name(k)));
+      end
+    end
+    check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
+  endtask
+
+  task automatic id_cases();
+    stash_error_lines();
+    if (selected("id_idle")) id_idle();
+    if (selected("id_write")) id_write();
+    if (selected("id_unlisted")) id_unlisted();
+    if (selected("id_traffic")) id_under_traffic();
+    release_error_lines();
+  endtask
+
+  // ---------------------------------------------------------------
   // Resets
   // ---------------------------------------------------------------
   task automatic core_reset(int length);
@@ -3493,6 +3651,7 @@
     if (case_name != "") begin
       measure_transfer(core_span, cfg_span);
       counter_reset_cases(core_span, cfg_span);
+      id_reset_cases(core_span, cfg_span);
       finish_case();
     end
     traffic_on();
@@ -3584,6 +3743,7 @@
       drain(400);
     end
     counter_reset_cases(core_span, cfg_span);
+    id_reset_cases(core_span, cfg_span);
     finish_run();
   endtask
 
@@ -3800,6 +3960,159 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Resets and ID reads
+  // ---------------------------------------------------------------
+  // The read is made while rst_n is low, and completes only once the core
+  // domain has initialised.
+  task automatic id_read_in_reset();
+    string  step;
+    int     ticket;
+    longint start;
+    step = "ID read while rst_n is low";
+    core_reset(ID_RESET_CYCLES);
+    ticket = cfg_push(1'b0, ADDR_ID, '0);
+    while (!cfg_req) begin
+      wait_core(1);
+    end
+    if (rst_n) begin
+      fail($sformatf("bench: %s: rst_n rose before cfg_req", step));
+    end
+    start = cycle;
+    while (!cfg_ack && cycle < start + 4 * longint'(ID_RESET_CYCLES)) begin
+      wait_core(1);
+    end
+    if (!rst_n || cycle < reset_end_cycle + longint'(INIT_CYCLES)) begin
+      fail($sformatf("%s: acknowledged %0d cycles after rst_n rose, before initialisation (%0d cycles)", step,
+                     rst_n ? cycle - reset_end_cycle : -1, INIT_CYCLES));
+    end
+    $display("NOTE %s: acknowledged %0d cycles after rst_n rose", step, cycle - reset_end_cycle);
+    cfg_wait_done(ticket);
+    model.id_read(cfg_result[ticket], step);
+    wait_ready(400);
+    settle();
+    check_every_counter(step);
+  endtask
+
+  task automatic check_acknowledged_id(int ticket, string step);
+    cfg_wait_done(ticket);
+    if (!cfg_result.exists(ticket)) begin
+      fail($sformatf("%s: the read was not acknowledged", step));
+    end else begin
+      model.id_read(cfg_result[ticket], step);
+    end
+  endtask
+
+  // Each read is queued while its reset is low, so that cfg_req rises in
+  // the first cycle after cfg_rst_n, or as soon after rst_n as cfg_clk
+  // allows.
+  task automatic id_read_after_resets();
+    int ticket;
+    cfg_reset(4);
+    ticket = cfg_push(1'b0, ADDR_ID, '0);
+    check_acknowledged_id(ticket, "ID read in the first cycle after cfg_rst_n");
+
+    core_reset(4);
+    while (!rst_n) begin
+      wait_core(1);
+    end
+    ticket = cfg_push(1'b0, ADDR_ID, '0);
+    check_acknowledged_id(ticket, "ID read in the first cycle after rst_n");
+    wait_ready(400);
+
+    fork
+      core_reset(4);
+      cfg_reset(4);
+    join
+    ticket = cfg_push(1'b0, ADDR_ID, '0);
+    check_acknowledged_id(ticket, "ID read in the first cycle after both resets");
+    wait_ready(400);
+    settle();
+    check_every_counter("ID reads after resets");
+  endtask
+
+  // A read that cfg_rst_n cuts short is not acknowledged or returns ID,
+  // and clears nothing.
+  task automatic id_cfg_reset_reads(int cfg_span);
+    string step;
+    int    ticket;
+    int    next;
+    int    value;
+    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
+      step = $sformatf("cfg_rst_n in cycle %0d of an ID read", offset);
+      make_events(COUNTER_REL_DROP, 1 + offset % 3);
+      ticket = cfg_push(1'b0, ADDR_ID, '0);
+      wait_request(offset);
+      cfg_reset(4);
+      next = cfg_push(1'b0, ADDR_ID, '0);
+      cfg_wait_done(ticket);
+      if (cfg_result.exists(ticket)) begin
+        model.id_read(cfg_result[ticket], step);
+      end
+      check_acknowledged_id(next, step);
+      read_counter(COUNTER_REL_DROP, 1'b1, step, value);
+    end
+  endtask
+
+  // rst_n never cuts a read short: it returns ID whether the core domain
+  // took it before the reset or takes it again after initialisation.
+  task automatic id_core_reset_reads(int core_span);
+    string step;
+    int    ticket;
+    int    next;
+    int    value;
+    for (int offset = seed % 2; offset <= core_span + 2; offset += 2) begin
+      step = $sformatf("rst_n in cycle %0d of an ID read", offset);
+      make_events(COUNTER_REL_DROP, 2 + offset % 3);
+      ticket = cfg_push(1'b0, ADDR_ID, '0);
+      while (!cfg_req) begin
+        wait_core(1);
+      end
+      wait_core(offset);
+      core_reset(4);
+      next = cfg_push(1'b0, ADDR_ID, '0);
+      check_acknowledged_id(ticket, step);
+      check_acknowledged_id(next, step);
+      wait_ready(400);
+      settle();
+      read_counter(COUNTER_REL_DROP, 1'b1, step, value);
+    end
+  endtask
+
+  task automatic id_both_reset_reads(int cfg_span);
+    string step;
+    int    ticket;
+    int    next;
+    int    value;
+    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
+      step = $sformatf("both resets in cycle %0d of an ID read", offset);
+      make_events(COUNTER_REL_DROP, 1 + offset % 3);
+      ticket = cfg_push(1'b0, ADDR_ID, '0);
+      wait_request(offset);
+      fork
+        core_reset(4);
+        cfg_reset(4);
+      join
+      next = cfg_push(1'b0, ADDR_ID, '0);
+      cfg_wait_done(ticket);
+      if (cfg_result.exists(ticket)) begin
+        model.id_read(cfg_result[ticket], step);
+      end
+      check_acknowledged_id(next, step);
+      wait_ready(400);
+      settle();
+      read_counter(COUNTER_REL_DROP, 1'b1, step, value);
+    end
+  endtask
+
+  task automatic id_reset_cases(int core_span, int cfg_span);
+    if (selected("id_in_reset")) id_read_in_reset();
+    if (selected("id_after_reset")) id_read_after_resets();
+    if (selected("id_cfg_reset_read")) id_cfg_reset_reads(cfg_span);
+    if (selected("id_core_reset_read")) id_core_reset_reads(core_span);
+    if (selected("id_both_reset_read")) id_both_reset_reads(cfg_span);
+  endtask
+
+  // ---------------------------------------------------------------
   // Scan frames
   // ---------------------------------------------------------------
   // Without stitched chains the groups still clock their own registers, so
@@ -4096,7 +4409,7 @@
       "release":      begin cycle_limit = 20000;  run_release();      end
       "readrate":     begin cycle_limit = 20000;  run_readrate();     end
       "cfg":          begin cycle_limit = cfg_run_limit; run_cfg();   end
-      "resets":       begin cycle_limit = 100000; run_resets();       end
+      "resets":       begin cycle_limit = 130000; run_resets();       end
       "shift":        begin cycle_limit = 20000;  run_shift();        end
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
