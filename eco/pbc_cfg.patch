--- a/rtl/pbc_cfg.sv	2026-12-25 23:42:45.159876110 +0000
+++ b/rtl/pbc_cfg.sv	2026-12-25 23:42:45.333740449 +0000
@@ -138,10 +138,11 @@
   // The snapshot has no reset and changes only at the start of a transfer,
   // while the core domain has seen the request low. A reset of either domain
   // in mid-transfer therefore never lets the core domain load a changing bus.
+  // A write crosses with no index, so that it clears no status counter.
   always_ff @(posedge cfg_clk) begin
     if (transfer_start) begin
       snapshot_q       <= {inject_d, base_d, ctrl_d};
-      snapshot_index_q <= access_request ? access_index : INDEX_NONE;
+      snapshot_index_q <= (access_request && !cfg_write) ? access_index : INDEX_NONE;
     end
   end
 
@@ -288,12 +289,24 @@
   logic [16:0] err_uncorr_sum;
   logic [16:0] rel_drop_sum;
   logic [16:0] trunc_sum;
+  logic        clear_err_corr;
+  logic        clear_err_uncorr;
+  logic        clear_rel_drop;
+  logic        clear_trunc;
 
   assign err_corr_sum   = {1'b0, err_corr_q} + 17'(corrected_count);
   assign err_uncorr_sum = {1'b0, err_uncorr_q} + 17'(uncorrectable_count);
   assign rel_drop_sum   = {1'b0, rel_drop_q} + 17'(release_dropped_q);
   assign trunc_sum      = {1'b0, trunc_q} + 17'(packet_truncated_q);
 
+  // Clear on read
+  // A counter clears in the cycle in which the read register takes it, and
+  // then holds the events of that cycle, so that no event is lost.
+  assign clear_err_corr   = service & (snapshot_index_q == INDEX_ERR_CORR);
+  assign clear_err_uncorr = service & (snapshot_index_q == INDEX_ERR_UNCORR);
+  assign clear_rel_drop   = service & (snapshot_index_q == INDEX_REL_DROP);
+  assign clear_trunc      = service & (snapshot_index_q == INDEX_TRUNC);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       release_dropped_q  <= 1'b0;
@@ -308,10 +321,26 @@
       release_dropped_q  <= release_dropped;
       packet_truncated_q <= packet_truncated;
       descriptor_taken_q <= descriptor_taken;
-      err_corr_q         <= err_corr_sum[16] ? '1 : err_corr_sum[15:0];
-      err_uncorr_q       <= err_uncorr_sum[16] ? '1 : err_uncorr_sum[15:0];
-      rel_drop_q         <= rel_drop_sum[16] ? '1 : rel_drop_sum[15:0];
-      trunc_q            <= trunc_sum[16] ? '1 : trunc_sum[15:0];
+      if (clear_err_corr) begin
+        err_corr_q <= 16'(corrected_count);
+      end else begin
+        err_corr_q <= err_corr_sum[16] ? '1 : err_corr_sum[15:0];
+      end
+      if (clear_err_uncorr) begin
+        err_uncorr_q <= 16'(uncorrectable_count);
+      end else begin
+        err_uncorr_q <= err_uncorr_sum[16] ? '1 : err_uncorr_sum[15:0];
+      end
+      if (clear_rel_drop) begin
+        rel_drop_q <= 16'(release_dropped_q);
+      end else begin
+        rel_drop_q <= rel_drop_sum[16] ? '1 : rel_drop_sum[15:0];
+      end
+      if (clear_trunc) begin
+        trunc_q <= 16'(packet_truncated_q);
+      end else begin
+        trunc_q <= trunc_sum[16] ? '1 : trunc_sum[15:0];
+      end
       packet_count_q     <= packet_count_q + 16'(descriptor_taken_q);
     end
   end
