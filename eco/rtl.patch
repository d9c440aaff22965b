--- a/rtl/plp_scheduler.sv
+++ b/rtl/plp_scheduler.sv
@@ -1473,6 +1473,13 @@
     end
   end
 
+  // Parity lost
+  // Set once either accumulator is marked lost and held until the next arm. It
+  // is built on the status register itself, so it needs no register of its own.
+  logic parity_lost_seen;
+
+  assign parity_lost_seen = ~arm_now & (status_words[11] | (|acc_lost));
+
   // Status image, STATUS to FAILED_HI
   logic [47:0] failed_wide;
 
@@ -1482,7 +1489,7 @@
     if (rst) begin
       status_words <= '0;
     end else begin
-      status_words[31:0] <= {21'd0, end_cause, 1'b0, power_fail_disarmed, 1'b0, map_lost, tlast_seen, 1'b0, state};
+      status_words[31:0] <= {20'd0, parity_lost_seen, end_cause, 1'b0, power_fail_disarmed, 1'b0, map_lost, tlast_seen, 1'b0, state};
       status_words[63:32] <= {5'd0, log_reserved, 5'd0, log_live};
       status_words[95:64] <= {budget_reserved, budget_left};
       status_words[127:96] <= {map_pages, parity_pages, data_pages};
