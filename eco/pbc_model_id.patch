--- a/model/pbc_model_pkg.sv
+++ b/model/pbc_model_pkg.sv
@@ -46,6 +46,10 @@
   localparam logic [15:0] ADDR_REL_DROP   = 16'h0018;
   localparam logic [15:0] ADDR_TRUNC      = 16'h001C;
   localparam logic [15:0] ADDR_PKT_COUNT  = 16'h0020;
+  localparam logic [15:0] ADDR_ID         = 16'h0024;
+
+  // MAJOR 2 in bits 15 to 8, MINOR 1 in bits 7 to 0
+  localparam logic [31:0] ID_VALUE        = 32'h0000_0201;
 
   localparam int RESET_HDR_LINES = 2;
 
@@ -1197,6 +1201,13 @@
       counter_taken[counter] += value;
     endfunction
 
+    // ID is a constant, and a read of it clears nothing
+    function void id_read(logic [31:0] value, string step);
+      if (value != ID_VALUE) begin
+        fail($sformatf("%s: ID reads %h, expected %h", step, value, ID_VALUE));
+      end
+    endfunction
+
     // A read that rst_n cut short returns the count taken before the reset,
     // or is taken again after initialisation and returns the count since.
     function void counter_read_across_reset(int counter, int value, int taken_before, string step);
