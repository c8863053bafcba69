Skipped windows: a window that waited while a newer one became ready gets its own status packet (design review R25)

--- a/rtl/seq_ctrl.v
+++ b/rtl/seq_ctrl.v
@@ -143,7 +143,10 @@
   wire active = (state == SEARCH) | (state == TAGS) | (state == RUN) | (state == CLOSE) |
                 (state == REESTIMATE) | (state == SUB_SCAN) | (state == SUB_WAIT);
   wire overrun = win_ready & active;
-  wire window_start = (state == IDLE) & pending;
+  wire [15:0] next_number = window_number + 16'd1;
+  wire window_due = (state == IDLE) & pending;
+  wire window_start = window_due & (ready_number == next_number);
+  wire window_skip = window_due & (ready_number != next_number);
   wire no_peaks = (state == SEARCH) & rank_done & (peak_count == 4'd0);
   wire issue_now = (state == TAGS) & ~overrun;
 
@@ -176,8 +179,10 @@
     end else begin
       case (state)
         IDLE: begin
-          if (pending) begin
+          if (window_start) begin
             state <= SEARCH;
+          end else if (window_skip) begin
+            state <= STATUS;
           end
         end
         SEARCH: begin
@@ -234,7 +239,10 @@
     end
   end
 
-  // window start
+  // window start or skip
+  // A window that was still waiting when a newer one became ready is skipped
+  // and gets its status packet without a search. The number counts every
+  // start and skip, so at a start it is the newest window's.
   always @(posedge clk) begin
     if (rst) begin
       pending <= 1'b0;
@@ -249,14 +257,23 @@
 
   clock_gate u_window_gate (
       .clk        (clk),
-      .enable     (window_start | rst),
+      .enable     (window_due | rst),
       .test_enable(scan_en),
       .gated_clk  (window_clk)
   );
 
   always @(posedge window_clk) begin
-    win_base <= ready_base;
-    window_number <= ready_number;
+    if (window_start) begin
+      win_base <= ready_base;
+    end
+  end
+
+  always @(posedge window_clk) begin
+    if (rst) begin
+      window_number <= 16'hffff;
+    end else begin
+      window_number <= next_number;
+    end
   end
 
   // list base
@@ -267,7 +284,7 @@
   always @(posedge window_clk) begin
     if (rst) begin
       list_base <= 11'd0;
-    end else begin
+    end else if (window_start) begin
       list_base <= list_base + ADVANCE_WORDS;
     end
   end
@@ -285,13 +302,17 @@
 
   clock_gate u_end_gate (
       .clk        (clk),
-      .enable     (overrun | (active & natural_end) | rst),
+      .enable     (overrun | (active & natural_end) | window_skip | rst),
       .test_enable(scan_en),
       .gated_clk  (end_clk)
   );
 
   always @(posedge end_clk) begin
-    end_cycles <= window_cycles;
+    if (window_skip) begin
+      end_cycles <= 20'd0;
+    end else begin
+      end_cycles <= window_cycles;
+    end
   end
 
   // search
@@ -305,6 +326,8 @@
       search_abort <= overrun & (state == SEARCH) & ~rank_done;
       if (window_start) begin
         searches <= 4'd1;
+      end else if (window_skip) begin
+        searches <= 4'd0;
       end else if (next_search) begin
         searches <= searches + 4'd1;
       end
@@ -540,13 +563,15 @@
 
   clock_gate u_flags_gate (
       .clk        (clk),
-      .enable     (window_start | list_insert | rst),
+      .enable     (window_due | list_insert | rst),
       .test_enable(scan_en),
       .gated_clk  (flags_clk)
   );
 
+  // A skip empties the list, because the lags of the window before the
+  // skipped one lie 2A back and could otherwise match a new burst.
   always @(posedge flags_clk) begin
-    if (rst) begin
+    if (rst | window_skip) begin
       list_valid <= 32'd0;
       list_previous <= 32'd0;
     end else if (window_start) begin
@@ -599,12 +624,12 @@
   wire [8:0] skipped_sum = {1'b0, skipped_count} + {5'd0, skipped_tags};
 
   always @(posedge clk) begin
-    if (rst | window_start) begin
+    if (rst | window_due) begin
       despread_count <= 8'd0;
       subtracted_count <= 8'd0;
       failed_count <= 8'd0;
       skipped_count <= 8'd0;
-      overrun_flag <= 1'b0;
+      overrun_flag <= window_skip & ~rst;
       limit_flag <= 1'b0;
     end else if (active) begin
       if (desp_end) begin
@@ -725,13 +750,13 @@
 
   clock_gate u_max_gate (
       .clk        (clk),
-      .enable     (candidate_desp_valid | candidate_canc_valid | window_start | rst),
+      .enable     (candidate_desp_valid | candidate_canc_valid | window_due | rst),
       .test_enable(scan_en),
       .gated_clk  (max_clk)
   );
 
   always @(posedge max_clk) begin
-    if (rst | window_start) begin
+    if (rst | window_due) begin
       busy_max <= 16'd0;
     end else if (candidate_canc_valid & (candidate_canc > busy_step)) begin
       busy_max <= candidate_canc;
@@ -744,7 +769,7 @@
   always @(posedge clk) begin
     if (rst) begin
       status_request <= 1'b0;
-    end else if ((state == DRAIN) & (half_free == 2'b11)) begin
+    end else if (((state == DRAIN) & (half_free == 2'b11)) | window_skip) begin
       status_request <= 1'b1;
     end else if (status_taken) begin
       status_request <= 1'b0;
@@ -767,4 +792,12 @@
   a_status_last: assert property (@(posedge clk) disable iff (rst !== 1'b0)
       status_request |-> (half_free == 2'b11) & ~desp_active);
 
+  // window numbers
+  a_pending_number: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      pending |-> (ready_number != window_number));
+  a_start_newest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      window_start |-> ~win_ready);
+  a_skip_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      window_skip |-> ~search_start & ~desp_active & ~canc_active & ~status_request);
+
 endmodule
