--- a/tb/pbc_tb.sv	2026-12-25 23:57:50.943172225 +0000
+++ b/tb/pbc_tb.sv	2026-12-26 00:15:27.324199455 +0000
@@ -124,6 +124,13 @@
   localparam int RATE_READS         = 5000;
   localparam int RATE_SKIP          = 200;
   localparam int RATE_WINDOW        = 4000;
+  localparam int EVENT_SWEEP_LIMIT  = 120;
+  localparam int SATURATING_DROPS   = 65540;
+  localparam int SUSTAINED_PHASES   = 4;
+  localparam int SUSTAINED_CYCLES   = 2500;
+
+  // 257 lines, the last one the first past the length limit
+  localparam int TRUNCATED_LENGTH   = 16385;
 
   // Dropped releases leave the queue one a cycle, so a row of them never
   // holds rd_rel_ready low for long. The datasheet gives no bound for it.
@@ -134,6 +141,8 @@
   localparam logic [14:0] QUIET_BASE_B = 15'h2A2A;
 
   string     test_name;
+  string     case_name;
+  int        cases_run;
   int        seed;
   int        max_errors;
   real       period_ns;
@@ -207,6 +216,7 @@
   bit        neutral_started;
   int        lines_accepted;
   int        packets_started;
+  bit        hold_last_line;
 
   // reads
   logic [39:0] read_queue_addr[$];
@@ -874,6 +884,10 @@
     ing_on_port = 1'b1;
   endfunction
 
+  function automatic bit last_line_held();
+    return hold_last_line && ing_index == ing_packet.line_count() - 1;
+  endfunction
+
   function automatic void plan_core();
     int        tag;
     bit        have;
@@ -888,7 +902,7 @@
         ing_packet = send_queue.pop_front();
         ing_index  = 0;
         present_line();
-      end else if (ing_packet != null && !stalled(PORT_INGRESS)) begin
+      end else if (ing_packet != null && !last_line_held() && !stalled(PORT_INGRESS)) begin
         present_line();
       end
     end
@@ -1279,12 +1293,24 @@
     end
   endtask
 
+  // A settled read comes once every event that the model has seen has
+  // reached its counter. Any other read is checked by the next settled one.
+  task automatic read_counter(int counter, bit settled, string step, output int value);
+    logic [31:0] data;
+    cfg_read_reg(counter_address(counter), data);
+    if (data[31:16] != '0) begin
+      fail($sformatf("%s: %s read %h, bits 31 to 16 must be 0", step, counter_name(counter), data));
+    end
+    value = int'(data[15:0]);
+    model.counter_read(counter, value, settled, step);
+  endtask
+
   task automatic check_counters();
+    int value;
     check_register(ADDR_STATUS, 32'h1, "STATUS");
-    check_register(ADDR_ERR_CORR, 32'((model.corrected > 65535) ? 65535 : model.corrected), "ERR_CORR");
-    check_register(ADDR_ERR_UNCORR, 32'((model.uncorrected > 65535) ? 65535 : model.uncorrected), "ERR_UNCORR");
-    check_register(ADDR_REL_DROP, 32'((model.rel_drop > 65535) ? 65535 : model.rel_drop), "REL_DROP");
-    check_register(ADDR_TRUNC, 32'((model.truncated_packets > 65535) ? 65535 : model.truncated_packets), "TRUNC");
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_counter(counter, 1'b1, "status counters", value);
+    end
     check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
   endtask
 
@@ -2255,17 +2281,13 @@
   endtask
 
   task automatic check_drops(string step);
-    logic [31:0] data;
+    int value;
     wait_core(8);
     if (model.rel_drop != drops_sent) begin
       fail($sformatf("bench: %s: the model dropped %0d releases, the bench sent %0d that no core held", step,
                      model.rel_drop, drops_sent));
     end
-    cfg_read_reg(ADDR_REL_DROP, data);
-    if (data != 32'(drops_sent)) begin
-      fail($sformatf("%s: REL_DROP reads %0d after %0d releases of IDs that no core held", step, data,
-                     drops_sent));
-    end
+    read_counter(COUNTER_REL_DROP, 1'b1, step, value);
   endtask
 
   task automatic wait_lines(pbc_packet packet, int lines, int limit, string step);
@@ -2695,6 +2717,10 @@
     power_up();
     auto_read    = 1'b1;
     auto_release = 1'b1;
+    if (case_name != "") begin
+      counter_cases();
+      finish_case();
+    end
 
     // reset values
     check_register(ADDR_CTRL, 32'h2, "CTRL");
@@ -2803,10 +2829,368 @@
     check_register(ADDR_BASE, 32'h0, "BASE");
     check_counters();
     inject_errors();
+    counter_cases();
     finish_run();
   endtask
 
   // ---------------------------------------------------------------
+  // Status counters
+  // ---------------------------------------------------------------
+  pbc_packet error_packet[2];
+
+  function automatic bit selected(string name);
+    if (case_name == "" || case_name == name) begin
+      cases_run++;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // every event that the model has seen has reached its counter
+  task automatic settle();
+    drain(6000);
+    wait_core(DROP_SETTLE);
+  endtask
+
+  // an ID that no packet holds, so that a release of it is dropped
+  function automatic int free_id();
+    int id;
+    for (int step = 0; step < PACKET_IDS; step++) begin
+      id = (300 + step) % PACKET_IDS;
+      if (model.id_state[id] == ID_FREE && model.free_sure[id] && !model.free_maybe[id]) begin
+        return id;
+      end
+    end
+    fail("bench: no packet ID is free for a stray release");
+    return 0;
+  endfunction
+
+  function automatic pbc_packet truncated_packet(string label);
+    return make_packet(plan_of(0, 1, 5, 6, 5), TRUNCATED_LENGTH + rng.below(64), label);
+  endfunction
+
+  // Line 0 of one held packet is stored with a single error and of another
+  // with a double error, so that each read of it counts one error.
+  task automatic stash_error_lines();
+    pbc_packet packet;
+    for (int k = 0; k < 2; k++) begin
+      cfg_write_reg(ADDR_INJECT, 32'(k + 1));
+      packet         = make_packet(plan_of(0, 1, 5, 6, 5), 100, $sformatf("error line %0d", k + 1));
+      packet.hold    = 1'b1;
+      packet.no_read = 1'b1;
+      send_and_wait(packet, 400);
+      if (!packet.stash[0]) begin
+        fail("bench: an error line was not stashed");
+      end
+      error_packet[k] = packet;
+    end
+    cfg_write_reg(ADDR_INJECT, 32'd0);
+  endtask
+
+  task automatic release_error_lines();
+    foreach (error_packet[k]) begin
+      error_packet[k].hold = 1'b0;
+      release_now(error_packet[k]);
+    end
+    settle();
+  endtask
+
+  task automatic start_event(int counter);
+    pbc_packet packet;
+    case (counter)
+      COUNTER_ERR_CORR, COUNTER_ERR_UNCORR: begin
+        packet = error_packet[counter];
+        read_now(packet.read_address(0, 6'(rng.below(64))), packet, 1'b0, 0);
+      end
+      COUNTER_REL_DROP: stray_release(free_id());
+      default:          send(truncated_packet("truncated"));
+    endcase
+  endtask
+
+  task automatic make_events(int counter, int count);
+    for (int k = 0; k < count; k++) begin
+      start_event(counter);
+    end
+    settle();
+  endtask
+
+  task automatic event_step(int counter, int distance, string step, output int first);
+    pbc_packet packet;
+    int        ticket;
+    int        second;
+    if (counter == COUNTER_TRUNC) begin
+      hold_last_line = 1'b1;
+      packet = truncated_packet("truncated, last line held");
+      send(packet);
+      wait_lines(packet, packet.line_count() - 1, 2000, step);
+    end
+    ticket = cfg_push(1'b0, counter_address(counter), '0);
+    while (!cfg_req) begin
+      wait_core(1);
+    end
+    wait_core(distance);
+    if (counter == COUNTER_TRUNC) begin
+      hold_last_line = 1'b0;
+    end else begin
+      start_event(counter);
+    end
+    cfg_wait_done(ticket);
+    first = int'(cfg_result[ticket][15:0]);
+    model.counter_read(counter, first, 1'b0, step);
+    settle();
+    read_counter(counter, 1'b1, step, second);
+  endtask
+
+  // One event meets a read of its counter at a distance from cfg_req that
+  // grows by a cycle each step. Early events are returned by the read, late
+  // ones by the next, and one step puts the event in the cycle in which the
+  // read is taken. Phase drift between the clocks can move that cycle by
+  // one, so the steps around the change are run again.
+  task automatic counter_read_against_event(int counter);
+    string step;
+    int    value;
+    int    early;
+    int    late;
+    int    change;
+    step   = $sformatf("%s read in the cycle of an event", counter_name(counter));
+    early  = 0;
+    late   = 0;
+    change = -1;
+    read_counter(counter, 1'b1, step, value);
+    for (int distance = 0; distance < EVENT_SWEEP_LIMIT && late < 3; distance++) begin
+      event_step(counter, distance, step, value);
+      if (value == 0) begin
+        late++;
+        if (change < 0) begin
+          change = distance;
+        end
+      end else begin
+        early++;
+        late   = 0;
+        change = -1;
+      end
+    end
+    if (early == 0 || change < 0) begin
+      fail($sformatf("bench: %s: the sweep saw %0d events returned by the read and none after it", step, early));
+      return;
+    end
+    for (int distance = change - 2; distance <= change + 1; distance++) begin
+      if (distance >= 0) begin
+        event_step(counter, distance, step, value);
+      end
+    end
+    $display("NOTE %s: the read returned events sent up to %0d cycles after cfg_req rose", step, change - 1);
+  endtask
+
+  // each counter read three times in a row
+  task automatic counter_back_to_back();
+    int tickets[3];
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      make_events(counter, (counter == COUNTER_TRUNC) ? 2 : counter + 3);
+      foreach (tickets[k]) begin
+        tickets[k] = cfg_push(1'b0, counter_address(counter), '0);
+      end
+      cfg_wait_done(tickets[2]);
+      foreach (tickets[k]) begin
+        model.counter_read(counter, int'(cfg_result[tickets[k]][15:0]), 1'b1, "back-to-back reads");
+      end
+    end
+  endtask
+
+  // A read clears its own counter alone, and PKT_COUNT and STATUS never.
+  task automatic counter_reads_of_others();
+    int order[4];
+    int value;
+    order[0] = COUNTER_REL_DROP;
+    order[1] = COUNTER_ERR_CORR;
+    order[2] = COUNTER_TRUNC;
+    order[3] = COUNTER_ERR_UNCORR;
+    make_events(COUNTER_ERR_CORR, 3);
+    make_events(COUNTER_ERR_UNCORR, 5);
+    make_events(COUNTER_REL_DROP, 2);
+    make_events(COUNTER_TRUNC, 1);
+    for (int round = 0; round < 2; round++) begin
+      foreach (order[k]) begin
+        read_counter(order[k], 1'b1, "reads of different counters", value);
+        check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
+        check_register(ADDR_STATUS, 32'h1, "STATUS");
+      end
+    end
+  endtask
+
+  // Dropped releases come about one a cycle, so REL_DROP saturates first.
+  task automatic counter_saturation();
+    int value;
+    int id;
+    id = free_id();
+    for (int k = 0; k < SATURATING_DROPS; k++) begin
+      stray_release(id);
+    end
+    wait_releases_taken(2 * SATURATING_DROPS, "saturated counter");
+    settle();
+    for (int k = 0; k < 2; k++) begin
+      read_counter(COUNTER_REL_DROP, 1'b1, "saturated counter", value);
+    end
+    make_events(COUNTER_REL_DROP, 3);
+    read_counter(COUNTER_REL_DROP, 1'b1, "saturated counter", value);
+  endtask
+
+  task automatic counter_writes();
+    logic [31:0] patterns[2];
+    int          value;
+    patterns[0] = 32'hFFFF_FFFF;
+    patterns[1] = 32'h0000_0000;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : counter + 1);
+    end
+    foreach (patterns[k]) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        cfg_write_reg(counter_address(counter), patterns[k]);
+      end
+      cfg_write_reg(ADDR_PKT_COUNT, patterns[k]);
+    end
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_counter(counter, 1'b1, "writes to counters", value);
+    end
+    check_register(ADDR_PKT_COUNT, 32'(model.packets_taken % 65536), "PKT_COUNT");
+  endtask
+
+  task automatic counter_packet_count();
+    logic [31:0] data;
+    for (int round = 0; round < 3; round++) begin
+      for (int count = 0; count < 4 + round; count++) begin
+        send(make_packet(random_plan(), rng.range(14, 300), "counted"));
+      end
+      settle();
+      for (int k = 0; k < 2; k++) begin
+        cfg_read_reg(ADDR_PKT_COUNT, data);
+        if (data != 32'(model.packets_taken % 65536)) begin
+          fail($sformatf("PKT_COUNT read %0d of round %0d: %0d, expected %0d descriptors taken", k, round,
+                         data, model.packets_taken % 65536));
+        end
+      end
+    end
+  endtask
+
+  // REL_DROP events under traffic: releases of a truncated packet's ID
+  // while its lines still arrive, so that each is dropped however late
+  // it is checked
+  task automatic drop_during(pbc_packet packet);
+    longint start;
+    start = cycle;
+    while (packet.id < 0 && cycle < start + 2000) begin
+      wait_core(1);
+    end
+    for (int k = 0; k < 3 && packet.lines_accepted < packet.line_count() - 64; k++) begin
+      stray_release(packet.id);
+      wait_core(rng.range(5, 40));
+    end
+  endtask
+
+  // The counters are read in turn, a read always in flight, while every
+  // stash write carries an error and reads hit the stashed lines. Their
+  // reads, with one read once traffic has stopped, must return each event
+  // exactly once.
+  task automatic counter_sustained();
+    string     step;
+    int        sums[COUNTERS];
+    int        reads[COUNTERS];
+    int        events[COUNTERS];
+    int        value;
+    int        counter;
+    bit        done;
+    pbc_packet packet;
+
+    step = "sustained workload";
+    for (int k = 0; k < COUNTERS; k++) begin
+      read_counter(k, 1'b1, step, value);
+      sums[k]   = 0;
+      reads[k]  = 0;
+      events[k] = model.counter_events(k);
+    end
+    cfg_write_reg(ADDR_INJECT, 32'd1);
+    auto_read    = 1'b1;
+    auto_release = 1'b1;
+    fill_reads   = 1'b1;
+    miss_percent = 10;
+    gen_mode     = GEN_MIX;
+    set_stall(PORT_RSP, 8, 1, 6);
+    counter = 0;
+    done    = 1'b0;
+    fork
+      begin
+        while (!done) begin
+          read_counter(counter, 1'b0, step, value);
+          sums[counter] += value;
+          reads[counter]++;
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
+          packet = truncated_packet("sustained truncated");
+          send(packet);
+          drop_during(packet);
+          wait_core(SUSTAINED_CYCLES / 2);
+        end
+        done = 1'b1;
+      end
+    join
+    set_stall(PORT_RSP, 0, 1, 1);
+    settle();
+    cfg_write_reg(ADDR_INJECT, 32'd0);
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
+      $display("NOTE %s: %0d %s events, %0d returned by %0d reads under traffic and %0d by the last", step,
+               events[k], counter_name(k), sums[k], reads[k], value);
+    end
+  endtask
+
+  task automatic counter_cases();
+    stash_error_lines();
+    if (selected("event_err_corr")) counter_read_against_event(COUNTER_ERR_CORR);
+    if (selected("event_err_uncorr")) counter_read_against_event(COUNTER_ERR_UNCORR);
+    if (selected("event_rel_drop")) counter_read_against_event(COUNTER_REL_DROP);
+    if (selected("event_trunc")) counter_read_against_event(COUNTER_TRUNC);
+    if (selected("back_to_back")) counter_back_to_back();
+    if (selected("other_counters")) counter_reads_of_others();
+    if (selected("saturation")) counter_saturation();
+    if (selected("writes")) counter_writes();
+    if (selected("pkt_count")) counter_packet_count();
+    if (selected("sustained")) counter_sustained();
+    release_error_lines();
+  endtask
+
+  // A run of one case leaves the counters as the case left them.
+  task automatic finish_case();
+    drain(40000);
+    if (cases_run == 0) begin
+      fail($sformatf("bench: no case %s in test %s", case_name, test_name));
+    end
+    $display("FIGURE cycles %0d", cycle);
+    if (model.errors > 0) begin
+      $display("BENCH FAIL test=%s case=%s seed=%0d: %0d errors", test_name, case_name, seed, model.errors);
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
+  // ---------------------------------------------------------------
   // Resets
   // ---------------------------------------------------------------
   task automatic core_reset(int length);
@@ -2885,6 +3269,11 @@
 
     // from the start state, both at their minimum
     power_up();
+    if (case_name != "") begin
+      measure_transfer(core_span, cfg_span);
+      counter_reset_cases(core_span, cfg_span);
+      finish_case();
+    end
     traffic_on();
     wait_core(600 + rng.below(300));
 
@@ -2973,10 +3362,157 @@
       send_and_wait(packet, 400);
       drain(400);
     end
+    counter_reset_cases(core_span, cfg_span);
     finish_run();
   endtask
 
   // ---------------------------------------------------------------
+  // Resets during a counter read
+  // ---------------------------------------------------------------
+  // Returns before the falling edge of cfg_clk at which cfg_req rises, or
+  // the given number of cycles later, so that a reset started then is
+  // asserted at that edge.
+  task automatic wait_request(int offset);
+    while (cfg_state != CFG_REQUEST || cfg_req) begin
+      wait_cfg(1);
+    end
+    wait_cfg(offset);
+  endtask
+
+  // The counter is settled when the read starts. The counts of reads that
+  // cfg_rst_n cut short are checked by the read that follows.
+  task automatic cfg_reset_counter_reads(int cfg_span);
+    string step;
+    int    counter;
+    int    ticket;
+    int    next;
+    int    acknowledged;
+    int    lost;
+    acknowledged = 0;
+    lost         = 0;
+    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
+      counter = offset % COUNTERS;
+      step    = $sformatf("cfg_rst_n in cycle %0d of a read of %s", offset, counter_name(counter));
+      make_events(counter, (counter == COUNTER_TRUNC) ? 1 : 1 + offset % 3);
+      ticket = cfg_push(1'b0, counter_address(counter), '0);
+      wait_request(offset);
+      cfg_reset(4);
+      next = cfg_push(1'b0, counter_address(counter), '0);
+      cfg_wait_done(ticket);
+      if (cfg_result.exists(ticket)) begin
+        acknowledged++;
+        model.counter_read(counter, int'(cfg_result[ticket][15:0]), 1'b1, step);
+      end else begin
+        model.counter_read_cut(counter);
+      end
+      cfg_wait_done(next);
+      if (!cfg_result.exists(ticket) && cfg_result[next][15:0] == '0) begin
+        lost++;
+      end
+      model.counter_read(counter, int'(cfg_result[next][15:0]), 1'b1, step);
+    end
+    if (acknowledged == 0) begin
+      fail("bench: cfg_rst_n came before the acknowledge of every counter read");
+    end
+    $display("NOTE cfg_rst_n during counter reads: %0d of %0d cut short after the acknowledge, %0d before it with the count lost",
+             acknowledged, cfg_span + 3, lost);
+  endtask
+
+  // The read is of REL_DROP, and no release is offered after the reset,
+  // so the count since the reset is 0 and the two outcomes differ.
+  task automatic core_reset_counter_reads(int core_span);
+    string       step;
+    int          taken_before;
+    int          ticket;
+    int          next;
+    int          value;
+    int          outcomes[2];
+    bit          acknowledged;
+    logic [39:0] address;
+    outcomes[0] = 0;
+    outcomes[1] = 0;
+    for (int offset = seed % 2; offset <= core_span + 2; offset += 2) begin
+      step = $sformatf("rst_n in cycle %0d of a read of REL_DROP", offset);
+      make_events(COUNTER_REL_DROP, 2 + offset % 3);
+      taken_before = model.counter_value(COUNTER_REL_DROP);
+      ticket = cfg_push(1'b0, ADDR_REL_DROP, '0);
+      while (!cfg_req) begin
+        wait_core(1);
+      end
+      wait_core(offset);
+      acknowledged = cfg_result.exists(ticket);
+      core_reset(4);
+
+      // offered in the first cycle after the reset
+      send(make_packet(plan_of(1, 1, 5, 6, 5), 200, "after reset"));
+      address = random_address();
+      address[39:38] = 2'b01;
+      read_now(address, null, 1'b0, 0);
+      next = cfg_push(1'b0, ADDR_REL_DROP, '0);
+
+      cfg_wait_done(ticket);
+      value = int'(cfg_result[ticket][15:0]);
+      model.counter_read_across_reset(COUNTER_REL_DROP, value, taken_before, step);
+      if (acknowledged && value != taken_before) begin
+        fail($sformatf("%s: REL_DROP read %0d, acknowledged with %0d before the reset", step, value, taken_before));
+      end
+      outcomes[(value == taken_before) ? 0 : 1]++;
+      cfg_wait_done(next);
+      model.counter_read(COUNTER_REL_DROP, int'(cfg_result[next][15:0]), 1'b1, step);
+      wait_ready(400);
+      settle();
+      check_register(ADDR_PKT_COUNT, 32'(model.packets_taken), "PKT_COUNT");
+    end
+    $display("NOTE rst_n during REL_DROP reads: %0d returned the count before the reset, %0d the count since",
+             outcomes[0], outcomes[1]);
+  endtask
+
+  task automatic both_resets_counter_reads(int cfg_span);
+    string       step;
+    int          taken_before;
+    int          ticket;
+    int          next;
+    logic [39:0] address;
+    for (int offset = 0; offset <= cfg_span + 2; offset++) begin
+      step = $sformatf("both resets in cycle %0d of a read of REL_DROP", offset);
+      make_events(COUNTER_REL_DROP, 2 + offset % 3);
+      taken_before = model.counter_value(COUNTER_REL_DROP);
+      ticket = cfg_push(1'b0, ADDR_REL_DROP, '0);
+      wait_request(offset);
+      fork
+        core_reset(4);
+        cfg_reset(4);
+      join
+
+      // offered in the first cycle after each reset
+      send(make_packet(plan_of(1, 1, 5, 6, 5), 60, "after both resets"));
+      address = random_address();
+      address[39:38] = 2'b10;
+      read_now(address, null, 1'b0, 0);
+      next = cfg_push(1'b0, ADDR_REL_DROP, '0);
+
+      cfg_wait_done(ticket);
+      if (cfg_result.exists(ticket)) begin
+        model.counter_read_across_reset(COUNTER_REL_DROP, int'(cfg_result[ticket][15:0]), taken_before, step);
+      end
+      cfg_wait_done(next);
+      model.counter_read(COUNTER_REL_DROP, int'(cfg_result[next][15:0]), 1'b1, step);
+      wait_ready(400);
+      settle();
+    end
+  endtask
+
+  task automatic counter_reset_cases(int core_span, int cfg_span);
+    if (selected("core_reset_read")) core_reset_counter_reads(core_span);
+    if (selected("both_reset_read")) both_resets_counter_reads(cfg_span);
+    if (selected("cfg_reset_read")) begin
+      stash_error_lines();
+      cfg_reset_counter_reads(cfg_span);
+      release_error_lines();
+    end
+  endtask
+
+  // ---------------------------------------------------------------
   // Scan frames
   // ---------------------------------------------------------------
   // Without stitched chains the groups still clock their own registers, so
@@ -3085,10 +3621,13 @@
     logic [31:0] cfg_offset;
 
     test_name = "workload";
+    case_name = "";
+    cases_run = 0;
     seed      = 1;
     period_ns = 0.833;
     clk_ps    = 0;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     max_errors = 1;
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -3125,6 +3664,7 @@
     neutral_started     = 1'b0;
     lines_accepted      = 0;
     packets_started     = 0;
+    hold_last_line      = 1'b0;
     req_on_port         = 1'b0;
     req_target          = null;
     req_timed           = 1'b0;
@@ -3264,8 +3804,8 @@
       "races":        begin cycle_limit = 30000;  run_races();        end
       "release":      begin cycle_limit = 20000;  run_release();      end
       "readrate":     begin cycle_limit = 20000;  run_readrate();     end
-      "cfg":          begin cycle_limit = 50000;  run_cfg();          end
-      "resets":       begin cycle_limit = 60000;  run_resets();       end
+      "cfg":          begin cycle_limit = 200000; run_cfg();          end
+      "resets":       begin cycle_limit = 100000; run_resets();       end
       "shift":        begin cycle_limit = 20000;  run_shift();        end
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
