--- a/model/pbc_model_pkg.sv	2026-12-25 23:57:50.940230687 +0000
+++ b/model/pbc_model_pkg.sv	2026-12-26 00:10:54.037484711 +0000
@@ -49,6 +49,14 @@
 
   localparam int RESET_HDR_LINES = 2;
 
+  // status counters that clear on read
+  localparam int COUNTER_ERR_CORR   = 0;
+  localparam int COUNTER_ERR_UNCORR = 1;
+  localparam int COUNTER_REL_DROP   = 2;
+  localparam int COUNTER_TRUNC      = 3;
+  localparam int COUNTERS           = 4;
+  localparam int COUNTER_LIMIT      = 65535;
+
   localparam int ID_FREE      = 0;
   localparam int ID_FLIGHT    = 1;
   localparam int ID_TAKEN     = 2;
@@ -244,6 +252,27 @@
   endfunction
 
   // ===============================================================
+  // Status counters
+  // ===============================================================
+  function automatic logic [15:0] counter_address(int counter);
+    case (counter)
+      COUNTER_ERR_CORR:   return ADDR_ERR_CORR;
+      COUNTER_ERR_UNCORR: return ADDR_ERR_UNCORR;
+      COUNTER_REL_DROP:   return ADDR_REL_DROP;
+      default:            return ADDR_TRUNC;
+    endcase
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      COUNTER_ERR_CORR:   return "ERR_CORR";
+      COUNTER_ERR_UNCORR: return "ERR_UNCORR";
+      COUNTER_REL_DROP:   return "REL_DROP";
+      default:            return "TRUNC";
+    endcase
+  endfunction
+
+  // ===============================================================
   // Stimulus random numbers
   // ===============================================================
   class pbc_random;
@@ -521,13 +550,19 @@
     int          bank_order_3[$];
     pbc_read     answered[$];
 
-    // expected status counters
+    // events since rst_n
     int          rel_drop;
     int          truncated_packets;
     int          packets_taken;
     int          corrected;
     int          uncorrected;
 
+    // Events that reads have taken out of each counter since rst_n, and the
+    // events seen when cfg_rst_n cut short a read that may have cleared it
+    // (-1 if none)
+    int          counter_taken[COUNTERS];
+    int          counter_cut[COUNTERS];
+
     // statistics
     int          reads_judged;
     int          reads_hit;
@@ -599,6 +634,10 @@
       packets_taken       = 0;
       corrected           = 0;
       uncorrected         = 0;
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        counter_taken[counter] = 0;
+        counter_cut[counter]   = -1;
+      end
     endfunction
 
     // ---------------------------------------------------------------
@@ -1088,6 +1127,77 @@
       end
     endfunction
 
+    // ---------------------------------------------------------------
+    // Status counters
+    // ---------------------------------------------------------------
+    function int counter_events(int counter);
+      case (counter)
+        COUNTER_ERR_CORR:   return corrected;
+        COUNTER_ERR_UNCORR: return uncorrected;
+        COUNTER_REL_DROP:   return rel_drop;
+        default:            return truncated_packets;
+      endcase
+    endfunction
+
+    // the count once every event seen so far has reached the counter
+    function int counter_value(int counter);
+      int count;
+      count = counter_events(counter) - counter_taken[counter];
+      return (count > COUNTER_LIMIT) ? COUNTER_LIMIT : count;
+    endfunction
+
+    // A settled read is taken once every event seen before it has reached
+    // its counter, and none after it has, so it returns exactly the events
+    // that no earlier read took, up to the limit. Events that a read takes
+    // during traffic are counted by the model later than by the design, so
+    // such a read is checked only through the next settled read.
+    function void counter_read(int counter, int value, bit settled, string step);
+      int events;
+      int expected;
+      int lost;
+      events = counter_events(counter);
+      if (!settled) begin
+        counter_taken[counter] += value;
+        return;
+      end
+      expected = counter_value(counter);
+      if (counter_taken[counter] > events) begin
+        fail($sformatf("%s: reads of %s since rst_n returned %0d events before this one, but only %0d occurred",
+                       step, counter_name(counter), counter_taken[counter], events));
+      end else if (counter_cut[counter] >= 0) begin
+        lost = events - counter_cut[counter];
+        lost = (lost > COUNTER_LIMIT) ? COUNTER_LIMIT : lost;
+        if (value != expected && value != lost) begin
+          fail($sformatf("%s: %s reads %0d after a read that cfg_rst_n cut short, expected %0d if that read was not taken or %0d if it was",
+                         step, counter_name(counter), value, expected, lost));
+        end
+      end else if (value != expected) begin
+        fail($sformatf("%s: %s reads %0d, expected %0d (%0d events since rst_n, %0d taken by earlier reads)",
+                       step, counter_name(counter), value, expected, events, counter_taken[counter]));
+      end
+      counter_taken[counter] = events;
+      counter_cut[counter]   = -1;
+    endfunction
+
+    // a read that cfg_rst_n cut short before its acknowledge, taken while
+    // the counter is settled
+    function void counter_read_cut(int counter);
+      counter_cut[counter] = counter_events(counter);
+    endfunction
+
+    // A read that rst_n cut short returns the count taken before the reset,
+    // or is taken again after initialisation and returns the count since.
+    function void counter_read_across_reset(int counter, int value, int taken_before, string step);
+      int since;
+      since = counter_value(counter);
+      if (value == since) begin
+        counter_taken[counter] = counter_events(counter);
+      end else if (value != taken_before) begin
+        fail($sformatf("%s: %s reads %0d across rst_n, expected %0d taken before the reset or %0d since it",
+                       step, counter_name(counter), value, taken_before, since));
+      end
+    endfunction
+
     // ---------------------------------------------------------------
     // Once per cycle
     // ---------------------------------------------------------------
