Testbench: the review run also plays the skipped and listed cases, every run checks the window order of the soft stream from edge 4 after power-up and the status packet of a skipped window, and a hold entry can also name the first soft packet of an iteration (design review R25)

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,8 +18,14 @@
 every edge number in a message counts rising edges from time zero.
 
 The channelizer offers the entries of ``smp.hex`` in order: sample and
-configuration beats, pauses until a window's status packet has arrived, and
-changes of pace. The decoder takes every soft and status packet, holds
+configuration beats, pauses until a window's status packet has arrived,
+changes of pace, and holds of the soft stream. A hold entry names a window's
+status packet, or with bit 20 set the first soft packet of the iteration in
+bits 19:16 of that window. The decoder then holds ``soft_tready`` low from the
+first offer of that packet, which also ends the pause for the window, until
+the channelizer pauses for another window or has no entry left, and at least
+64 edges after the last sample beat, so that the newest window-ready has
+reached the sequencer. The decoder takes every soft and status packet, holds
 ``soft_tready`` high unless the run asks for back-pressure, and answers soft
 packet *p* with entry *p* of ``renc.hex`` after its delay. The answer actions
 are sent as they are named: once, never, with ``renc_tlast`` on data word 4,
@@ -75,6 +81,15 @@
    * - Order
      - no soft packet of a window after its status packet, and no status
        packet before the window's last expected soft packet
+   * - Window order
+     - status packets in window order, exactly one a window, and every soft
+       packet after the status packet of the window before its own, counted
+       from window 0 again at each restart flag. After power-up only beats
+       taken from edge 4 on are judged (see Power-up)
+   * - Skipped window
+     - where the files expect a status packet with the overrun flag and no
+       search, beat 0 is compared whole and beat 1 shows 0 window cycles and
+       0 busy cycles
    * - Ports in reset
      - ``smp_tready``, ``renc_tready`` and ``soft_tvalid`` low from the third
        edge after the first edge that sees ``rst_n`` low, up to and including
@@ -241,10 +256,10 @@
      - a burst at a 3/8-chip offset and the despreads that see its residue
      - R14
    * - ``+test=review``
-     - the stale, rank, residue and phase cases in turn, with a decoder that
-       is not reset with the block, the first case cut by a reset in the
-       middle of a soft packet
-     - R19 to R23
+     - the stale, rank, residue, phase, skipped and listed cases in turn,
+       with a decoder that is not reset with the block, the first case cut
+       by a reset in the middle of a soft packet
+     - R19 to R25
 
 Reset run
 ~~~~~~~~~
@@ -336,11 +351,12 @@
 ~~~~~~~~~~
 
 The review run plays the cases named by ``+cases=`` (by default ``stale``,
-``rank``, ``residue`` and ``phase``) one after the other, each after a reset
-and each compared with its own files. The decoder is not reset with the
-block in this run. It keeps an unfinished packet until the next beat with
-``soft_tuser[1]``, drops it then, and drops every burst it still holds (its
-answers not yet sent) at the next beat with ``soft_tuser[2]``.
+``rank``, ``residue``, ``phase``, ``skipped`` and ``listed``) one after the
+other, each after a reset and each compared with its own files. The decoder
+is not reset with the block in this run. It keeps an unfinished packet until
+the next beat with ``soft_tuser[1]``, drops it then, and drops every burst it
+still holds (its answers not yet sent) at the next beat with
+``soft_tuser[2]``.
 
 The first case is played once as far as beat 10 of its second soft packet.
 The decoder holds the answer to the first packet from then on, lowers
@@ -372,6 +388,25 @@
    * - ``phase``
      - bursts received at a quarter, half and three quarter turn and at
        random phases must all decode.
+   * - ``skipped``
+     - the decoder holds window 0's status packet while windows 1 to 3 arrive
+       at full rate. Window 2 overruns window 1 in its first search, and
+       window 3 becomes ready while the sequencer waits to send window 1's
+       status packet, so window 2 is never started. Its status packet must
+       come between window 1's and window 3's first soft packet, with the
+       overrun flag and every count 0, and window 3 must match the model.
+   * - ``listed``
+     - burst X at lag 11,111 of window 0 is decoded in the first iteration
+       and enters the decoded-lag list, and burst B fails its CRC there. The
+       decoder holds B's second soft packet, in the second iteration, while
+       windows 1 and 2 arrive at full rate. Window 1 overruns window 0, and
+       window 2 becomes ready while the sequencer still waits to empty the
+       soft buffer, so window 1 is skipped. Burst Y lies at X's lag in
+       window 1 and at X's lag less A in window 2, which is its last chance.
+       It must be despread and decoded there, which fails if X's entry
+       survives the skip. The answer to B's held packet comes back after
+       window 0 has ended and must be dropped and counted in window 2's
+       status packet.
 
 The generator asserts each of these outcomes on the model's result, and
 checks the rank of the example energies of the specification directly.
@@ -500,6 +535,12 @@
      - 42.7
      - 30.9
 
+The skipped and listed cases were added to the review run after these
+measurements. They make the run 449,127 cycles long, 174,433 more than in the
+table. In two sign-off runs of the bench on the RTL of the skipped-window ECO
+the review run took 4.6 and 5.1 s of CPU time and all twelve runs 25.7 and
+29.9 s.
+
 The main sequence still wakes on every rising edge while it waits for the
 end of a case, which costs about 2% of a run in the same profiles, and was
 left as it is. Of the cycles, 54,000 are the 3,000-cycle drains after each
@@ -559,6 +600,12 @@
   subtracts.
 * The cut of the review run lands in a soft packet of the first case alone.
   A reset while the decoder holds a status packet is not played.
+* The skipped windows of the review run have no drops or configuration
+  errors to report, so taking and clearing those counts at a skipped window
+  is not checked. One window is skipped at a time.
+* At the skip of the listed case the decoded-lag list holds a lag of the
+  window started before it and none of the window before that one. A skip
+  that emptied only the entries of the current window would pass as well.
 * The bound of 2,652 busy cycles is a margin over the specification's figure,
   not an exact count, so a slowdown of fewer than 52 cycles a burst passes.
   The overrun run's window 1 shows 2,649 under the re-estimation mutant
--- a/tb/sicd_tb.sv
+++ b/tb/sicd_tb.sv
@@ -65,7 +65,7 @@
   int          flood_window = -1;
   int          fill_window = -1;
   int          header_stall = 0;
-  string       review_cases = "stale,rank,residue,phase";
+  string       review_cases = "stale,rank,residue,phase,skipped,listed";
 
   // Clock and ports
   logic        clk = 1'b0;
@@ -206,6 +206,15 @@
   bit          status_holding = 1'b0;
   int unsigned status_hold_delay = 0;
 
+  // Soft stream held from the first offer of the packet that a hold entry
+  // names, until the channelizer waits again: the window's status packet, or
+  // the first soft packet of one of its iterations. That window's wait entry
+  // passes once the packet is offered.
+  int          stream_hold_window = -1;
+  int          stream_hold_iteration = -1;
+  bit          stream_hold_seen = 1'b0;
+  bit          stream_holding = 1'b0;
+
   // ------------------------------------------------------------------
   // Reset and channelizer agent
   // ------------------------------------------------------------------
@@ -242,6 +251,7 @@
   int unsigned jitter_random = 32'h2468_ace0;
 
   int unsigned sample_beats = 0;
+  int unsigned last_sample_edge = 0;
   int unsigned pass_start_edge = 0;
   int unsigned windows_ready = 0;
   int unsigned ready_edge [0:MAX_WINDOWS-1];
@@ -287,6 +297,7 @@
     case_done = 1'b0;
     case_reset_state = 0;
     sample_beats = 0;
+    last_sample_edge = 0;
     pass_start_edge = 0;
     windows_ready = 0;
     filling = 1'b0;
@@ -298,6 +309,10 @@
     active_timeout = 20'hFFFFF;
     shadow_threshold = 20'hFFFFF;
     active_threshold = 20'hFFFFF;
+    stream_hold_window = -1;
+    stream_hold_iteration = -1;
+    stream_hold_seen = 1'b0;
+    stream_holding = 1'b0;
 
     // The first sample beat can go ahead of the configuration packet, since
     // the active set is only copied at window-ready.
@@ -329,6 +344,7 @@
     // Samples and window-ready
     if (user == 1'b0) begin
       sample_beats++;
+      last_sample_edge = edge_index;
       if (windows_ready > 0 && windows_ready <= MAX_WINDOWS && late_sample_edge[windows_ready - 1] == 0)
         late_sample_edge[windows_ready - 1] = edge_index;
       if (sample_beats >= WINDOW_BEATS && (sample_beats - WINDOW_BEATS) % ADVANCE_BEATS == 0) begin
@@ -452,7 +468,8 @@
             entry++;
           end
           4'd2: begin
-            if (!status_done[line[15:0]] && !(status_hold_seen && int'(line[15:0]) == hold_status_window)) begin
+            if (!status_done[line[15:0]] && !(status_hold_seen && int'(line[15:0]) == hold_status_window) &&
+                !(stream_hold_seen && int'(line[15:0]) == stream_hold_window)) begin
               if (!filling || int'(line[15:0]) != fill_window || fill_sent >= FILL_BEATS) begin
                 smp_tvalid <= 1'b0;
                 return;
@@ -479,6 +496,11 @@
             smp_tvalid <= 1'b0;
             return;
           end
+          4'd5: begin
+            stream_hold_window = int'(line[15:0]);
+            stream_hold_iteration = line[20] ? int'(line[19:16]) : -1;
+            entry++;
+          end
           default: begin
             fail($sformatf("smp.hex entry %0d has unknown kind %0d", entry, line[71:68]));
             entry++;
@@ -1569,7 +1591,8 @@
                hold_status_window, cycle + 1, hold_status_window + 1, ready_edge[hold_status_window + 1]);
     end
 
-    ready = (next_ready() && !status_holding && !cut_hold) || (quiet && !decoder_kept);
+    stream_hold_step();
+    ready = (next_ready() && !status_holding && !cut_hold && !stream_holding) || (quiet && !decoder_kept);
     soft_tready <= ready;
 
     // Soft beats held until taken. The kept decoder sees soft_tvalid fall
@@ -1613,6 +1636,114 @@
   always @(negedge clk) decoder_step();
 
   // ------------------------------------------------------------------
+  // Held soft stream and window order
+  // ------------------------------------------------------------------
+
+  // The hold ends once the channelizer waits for another window's status
+  // packet, or has no entry left, and STREAM_HOLD_MARGIN edges after its last
+  // sample beat, so that the newest window-ready has reached the sequencer
+  // before the port moves again.
+  localparam int STREAM_HOLD_MARGIN = 64;
+
+  task automatic stream_hold_step();
+    bit waiting;
+
+    if (stream_hold_window >= 0 && !stream_hold_seen && soft_tvalid === 1'b1 && soft_tuser[1] === 1'b1 &&
+        (stream_hold_iteration < 0 ? soft_tuser[0] === 1'b1 && int'(soft_tdata[15:0]) == stream_hold_window :
+         soft_tuser[0] === 1'b0 && int'(soft_tdata[61:46]) == stream_hold_window &&
+         int'(soft_tdata[45:42]) == stream_hold_iteration)) begin
+      stream_hold_seen = 1'b1;
+      stream_holding = 1'b1;
+      if (stream_hold_iteration < 0)
+        $display("soft stream held at the status packet of window %0d from edge %0d", stream_hold_window, cycle + 1);
+      else
+        $display("soft stream held at the first soft packet of window %0d, iteration %0d, from edge %0d",
+                 stream_hold_window, stream_hold_iteration, cycle + 1);
+    end
+    if (!stream_holding || offering)
+      return;
+    waiting = entry <= smp_total && smp_mem[entry][71:68] == 4'd2 && int'(smp_mem[entry][15:0]) != stream_hold_window;
+    if ((case_done || waiting) && cycle + 1 >= last_sample_edge + STREAM_HOLD_MARGIN) begin
+      stream_holding = 1'b0;
+      $display("soft stream released at edge %0d, %0d windows ready, the last at edge %0d", cycle + 1, windows_ready,
+               ready_edge[windows_ready - 1]);
+    end
+  endtask
+
+  // Status packets come in window order, one a window, and every soft packet
+  // comes after the status packet of the window before its own. The restart
+  // flag starts the count again at window 0. A window that the case expects
+  // to be skipped has its status packet compared whole, and no window or busy
+  // cycles. A beat seen at one falling edge was taken at the next rising edge
+  // if soft_tready, which the decoder sets with a nonblocking assignment, is
+  // still high at the falling edge after it.
+  int          order_next = 0;
+  bit          order_offered = 1'b0;
+  logic [63:0] order_data;
+  logic [2:0]  order_user;
+  bit          order_skipped = 1'b0;
+  int          order_window;
+
+  function automatic int status_line(input int window);
+    for (int s = 0; s < status_total; s++)
+      if (int'(status_mem[1 + 2 * s][15:0]) == window)
+        return 1 + 2 * s;
+    return 0;
+  endfunction
+
+  task automatic check_order(input logic [63:0] data, input logic [2:0] user);
+    int          window;
+    int          line;
+    logic [63:0] expected;
+
+    // Beat 1 of a skipped window's status packet
+    if (order_skipped && user[1] !== 1'b1 && data[51:16] !== 36'd0)
+      fail($sformatf("skipped window %0d reports %0d window cycles and %0d busy cycles, none expected", order_window,
+                     data[35:16], data[51:36]));
+    order_skipped = 1'b0;
+    if (user[1] !== 1'b1)
+      return;
+
+    if (user[2] === 1'b1)
+      order_next = 0;
+    window = user[0] ? int'(data[15:0]) : int'(data[61:46]);
+    if (user[0] && window > order_next)
+      fail($sformatf("status packet of window %0d at edge %0d, but window %0d has sent none", window, cycle, order_next));
+    else if (user[0] && window < order_next)
+      fail($sformatf("status packet of window %0d at edge %0d, after window %0d's", window, cycle, order_next - 1));
+    else if (!user[0] && window > order_next)
+      fail($sformatf("soft packet of window %0d at edge %0d, but window %0d has sent no status packet", window, cycle,
+                     order_next));
+    if (!user[0] && window > order_next)
+      order_next = window;
+    if (!user[0])
+      return;
+    order_next = window + 1;
+
+    // Skipped windows: overrun flag and no search in the files
+    line = status_line(window);
+    expected = status_mem[line];
+    if (line == 0 || expected[52] !== 1'b1 || expected[19:16] !== 4'd0)
+      return;
+    order_skipped = 1'b1;
+    order_window = window;
+    $display("window %0d: status packet of a skipped window at edge %0d, beat 0 0x%016h", window, cycle, data);
+    if (data !== expected)
+      fail($sformatf("skipped window %0d, status beat 0: %s", window, status_difference(expected, data)));
+  endtask
+
+  // A beat offered before the edge at which the initial reset must have
+  // closed the ports shows only the flops' start values, so it is not judged,
+  // as in the decoder.
+  always @(negedge clk) begin : window_order
+    if (order_offered && soft_tready === 1'b1)
+      check_order(order_data, order_user);
+    order_offered = soft_tvalid === 1'b1 && cycle + 1 >= 1 + CLOSE_EDGES;
+    order_data = soft_tdata;
+    order_user = soft_tuser;
+  end
+
+  // ------------------------------------------------------------------
   // Port rules
   // ------------------------------------------------------------------
 
