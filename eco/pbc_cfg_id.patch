--- a/rtl/pbc_cfg.sv
+++ b/rtl/pbc_cfg.sv
@@ -42,12 +42,16 @@
   localparam logic [3:0] INDEX_REL_DROP   = 4'd6;
   localparam logic [3:0] INDEX_TRUNC      = 4'd7;
   localparam logic [3:0] INDEX_PKT_COUNT  = 4'd8;
+  localparam logic [3:0] INDEX_ID         = 4'd9;
   localparam logic [3:0] INDEX_NONE       = 4'd15;
 
   localparam logic [1:0]  CTRL_RESET   = 2'd2;
   localparam logic [14:0] BASE_RESET   = 15'd0;
   localparam logic [1:0]  INJECT_RESET = 2'd0;
 
+  // Release 2.1: MAJOR 2 in bits 15 to 8 and MINOR 1 in bits 7 to 0
+  localparam logic [15:0] ID_VALUE     = 16'h0201;
+
   typedef enum logic [1:0] {
     IDLE,
     REQUEST,
@@ -98,7 +102,7 @@
 
   // Address decode
   always_comb begin
-    if (cfg_addr[15:6] == '0 && cfg_addr[1:0] == 2'b00 && cfg_addr[5:2] <= INDEX_PKT_COUNT) begin
+    if (cfg_addr[15:6] == '0 && cfg_addr[1:0] == 2'b00 && cfg_addr[5:2] <= INDEX_ID) begin
       access_index = cfg_addr[5:2];
     end else begin
       access_index = INDEX_NONE;
@@ -192,7 +196,9 @@
         INDEX_CTRL:   rdata_q <= {14'b0, snapshot_q[1:0]};
         INDEX_BASE:   rdata_q <= {1'b0, snapshot_q[16:2]};
         INDEX_INJECT: rdata_q <= {14'b0, snapshot_q[18:17]};
-        default:      rdata_q <= status_read_q;
+        // The core domain answers ID with 0 and clears nothing, so the
+        // value is set here, in front of the read register
+        default:      rdata_q <= status_read_q | ((snapshot_index_q == INDEX_ID) ? ID_VALUE : 16'h0000);
       endcase
     end else if (!cfg_req) begin
       cfg_ack_q <= 1'b0;
