diff -ruN a/rtl/phrae_plp.sv b/rtl/phrae_plp.sv
--- a/rtl/phrae_plp.sv
+++ b/rtl/phrae_plp.sv
@@ -142,6 +142,7 @@
   logic         page_end;
   logic [31:0]  page_lpn;
   logic         stream_end;
+  logic         stream_final;
   logic         tlast_error;
   logic         tag_cancel_ok;
   logic         credit_return;
@@ -175,6 +176,7 @@
     .page_end          (page_end),
     .page_lpn          (page_lpn),
     .stream_end        (stream_end),
+    .stream_final      (stream_final),
     .tlast_error       (tlast_error),
     .tag_cancel_ok     (tag_cancel_ok),
     .credit_return     (credit_return),
@@ -392,6 +394,7 @@
     .page_end         (page_end),
     .page_lpn         (page_lpn),
     .stream_end       (stream_end),
+    .stream_final     (stream_final),
     .tlast_error      (tlast_error),
     .tag_cancel_ok    (tag_cancel_ok),
     .tag_cancel       (tag_cancel),
diff -ruN a/rtl/plp_ingress.sv b/rtl/plp_ingress.sv
--- a/rtl/plp_ingress.sv
+++ b/rtl/plp_ingress.sv
@@ -27,6 +27,7 @@
   output logic         page_end,
   output logic [31:0]  page_lpn,
   output logic         stream_end,
+  output logic         stream_final,
   output logic         tlast_error,
   output logic         tag_cancel_ok,
 
@@ -58,6 +59,7 @@
   logic                   beat_acc;
 
   assign wb_tready = ready;
+  assign stream_final = page_final;
   assign accept = wb_tvalid & ready;
 
   // The counters lag one cycle behind the handshake and are brought up to date here from registers,
diff -ruN a/rtl/plp_scheduler.sv b/rtl/plp_scheduler.sv
--- a/rtl/plp_scheduler.sv
+++ b/rtl/plp_scheduler.sv
@@ -24,6 +24,7 @@
   input  logic                 page_end,
   input  logic [31:0]          page_lpn,
   input  logic                 stream_end,
+  input  logic                 stream_final,
   input  logic                 tlast_error,
   input  logic                 tag_cancel_ok,
   output logic                 tag_cancel,
@@ -475,6 +476,8 @@
   logic               free_for_reissue;
   logic               free_for_high_water;
   logic               precheck_ok;
+  logic               precheck_no_dies;
+  logic               precheck_no_budget;
 
   assign reserved = log_reserved;
 
@@ -1067,6 +1070,8 @@
       free_for_reissue <= 1'b0;
       free_for_high_water <= 1'b0;
       precheck_ok <= 1'b0;
+      precheck_no_dies <= 1'b0;
+      precheck_no_budget <= 1'b0;
     end else begin
       free_budget <= $signed({1'b0, budget_left}) - $signed({1'b0, budget_reserved});
       log_used <= {1'b0, log_live} + {1'b0, log_reserved};
@@ -1076,6 +1081,8 @@
       free_for_high_water <= (free_budget >= 17'sd3);
       precheck_ok <= (healthy_count >= 6'd2) & (free_budget >= $signed({11'd0, precheck_need}))
                    & ((log_used + 12'(healthy_count)) <= 12'd1024);
+      precheck_no_dies <= (healthy_count < 6'd2);
+      precheck_no_budget <= (free_budget < $signed({11'd0, precheck_need}));
     end
   end
 
@@ -1430,6 +1437,42 @@
     end
   end
 
+  // Flush end cause
+  // The first cause seen in a flush is kept until the next arm. The stream's own end comes first, because
+  // stream_end blocks the stripe check; the engine's causes are taken in the order dies, budget, log room.
+  localparam logic [2:0] END_NONE = 3'd0;
+  localparam logic [2:0] END_WB_END = 3'd1;
+  localparam logic [2:0] END_LAST_PAGE = 3'd2;
+  localparam logic [2:0] END_BUDGET = 3'd3;
+  localparam logic [2:0] END_LOG = 3'd4;
+  localparam logic [2:0] END_DIES = 3'd5;
+
+  logic [2:0] end_cause;
+  logic [2:0] end_cause_now;
+
+  always_comb begin
+    end_cause_now = END_NONE;
+    if (stream_end) begin
+      end_cause_now = stream_final ? END_LAST_PAGE : END_WB_END;
+    end else if (decide_stop) begin
+      end_cause_now = precheck_no_dies ? END_DIES : (precheck_no_budget ? END_BUDGET : END_LOG);
+    end else if (open_fail) begin
+      end_cause_now = open_budget_ok ? END_LOG : END_BUDGET;
+    end else if (decide_parity_lost) begin
+      end_cause_now = (healthy_count == '0) ? END_DIES : END_BUDGET;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      end_cause <= END_NONE;
+    end else if (arm_now) begin
+      end_cause <= END_NONE;
+    end else if ((state == STATE_FLUSHING) & (end_cause == END_NONE)) begin
+      end_cause <= end_cause_now;
+    end
+  end
+
   // Status image, STATUS to FAILED_HI
   logic [47:0] failed_wide;
 
@@ -1439,7 +1482,7 @@
     if (rst) begin
       status_words <= '0;
     end else begin
-      status_words[31:0] <= {25'd0, power_fail_disarmed, 1'b0, map_lost, tlast_seen, 1'b0, state};
+      status_words[31:0] <= {21'd0, end_cause, 1'b0, power_fail_disarmed, 1'b0, map_lost, tlast_seen, 1'b0, state};
       status_words[63:32] <= {5'd0, log_reserved, 5'd0, log_live};
       status_words[95:64] <= {budget_reserved, budget_left};
       status_words[127:96] <= {map_pages, parity_pages, data_pages};
