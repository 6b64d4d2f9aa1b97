diff --git a/rtl/fas_sched_issue.sv b/rtl/fas_sched_issue.sv
--- a/rtl/fas_sched_issue.sv
+++ b/rtl/fas_sched_issue.sv
@@ -4,8 +4,10 @@
 // keeps its place, and backlogged slices take turns. A slice whose head is in
 // c3 or c4 does not compete, and a refused head comes back from c4 into the
 // slice's retry register, ahead of its queue, and waits afresh. A head refused
-// 8 times takes the hold in turn, which keeps other slices off its destination
-// and off the planes that had credit for it but were booked to the horizon.
+// 8 times keeps other slices' heads that were refused fewer times off its
+// destination until it is decided. Such heads take the hold in turn, which
+// keeps every other slice off the holder's destination and off the planes
+// that had credit for it but were booked to the horizon.
 module fas_sched_issue (
   input  logic             clk,
   input  logic             reset,
@@ -54,6 +56,7 @@
   logic [3:0]       in_flight;
   logic [3:0]       waiting;
   logic [3:0]       held;
+  logic [3:0]       guarded;
   logic [3:0]       blocked;
   logic [3:0][3:0]  on_return_word;
   logic [3:0]       request;
@@ -78,7 +81,12 @@
       head_half[s] = head[s][18];
       in_flight[s] = (stage3_valid && stage3_slice == 2'(s)) || (stage4_valid && stage4_slice == 2'(s));
       waiting[s] = (retry_valid[s] || queue_valid[s]) && !in_flight[s];
-      held[s] = hold_valid && hold_slice != 2'(s) && head[s][7:0] == hold_dest;
+      guarded[s] = 1'b0;
+      if (refusals[s] != 4'd8)
+        for (int t = 0; t < 4; t++)
+          if (refusals[t] == 4'd8 && head[s][7:0] == retry_descriptor[t][7:0])
+            guarded[s] = 1'b1;
+      held[s] = (hold_valid && hold_slice != 2'(s) && head[s][7:0] == hold_dest) || guarded[s];
       blocked[s] = (stage3_valid && head[s][7:0] == stage3_descriptor[7:0])
                 || (stage4_valid && head[s][7:2] == stage4_descriptor[7:2]);
       for (int k = 0; k < 4; k++) begin
@@ -166,7 +174,9 @@
 
   // Starvation hold
   // After 8 refusals of one head, other slices' heads for its destination
-  // wait until it is decided or gives up the hold.
+  // that were refused fewer times wait until it is decided (guarded above),
+  // so the credit that its destination gets back builds up for it. The head
+  // keeps that protection when it gives up the hold.
   always_ff @(posedge clk) begin
     for (int s = 0; s < 4; s++) begin
       if (reset)
diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -2799,32 +2799,13 @@
     host[port].queue = kept;
   endfunction
 
-  task automatic run_sharing(int lengths [PORTS], int rate_milli, int stuck_dest = -1);
-    longint first;
-    longint last;
-    int frames [PORTS];
-    int longest [PORTS];
+  // Frames of each slice that started in cycles first to last, and the
+  // longest stretch of them in which a slice started none
+  function automatic void start_gaps(longint first, longint last, output int frames [PORTS],
+                                     output int longest [PORTS], output string text);
     longint previous [PORTS];
     string counts;
     string gaps;
-    int unsigned refusals;
-
-    credit(span(0, 16), 255, -1, SHARING_PLANE, SHARING_PLANE);
-    start_run();
-    reg_write(ADDR_TIMEOUT, 1023);
-    wait_credit(span(0, 16), SHARING_PLANE, SHARING_PLANE);
-    if (stuck_dest >= 0)
-      void'(host[0].push_packet(stuck_dest, 16));
-    foreach (host[port])
-      host[port].traffic(rate_milli, lengths[port], lengths[port], span(4 * port, 4), 1, -1);
-    wait_cycles(500);
-    first = cycle;
-    wait_cycles(2500);
-    last = cycle;
-    reg_read(ADDR_REFUSALS, refusals);
-
-    // Frames of each slice that started in the window, and the longest
-    // stretch of it in which a slice started none
     foreach (frames[port]) begin
       frames[port] = 0;
       longest[port] = 0;
@@ -2848,8 +2829,33 @@
       counts = {counts, $sformatf(" %0d", frames[port])};
       gaps = {gaps, $sformatf(" %0d", longest[port])};
     end
-    $display("%s: frames of slices 0 to 3 started in cycles %0d to %0d:%s; longest wait for a start:%s cycles; REFUSALS %0d",
-             test_name, first, last, counts, gaps, refusals);
+    text = $sformatf("frames of slices 0 to 3 started in cycles %0d to %0d:%s; longest wait for a start:%s cycles",
+                     first, last, counts, gaps);
+  endfunction
+
+  task automatic run_sharing(int lengths [PORTS], int rate_milli, int stuck_dest = -1);
+    longint first;
+    longint last;
+    int frames [PORTS];
+    int longest [PORTS];
+    string text;
+    int unsigned refusals;
+
+    credit(span(0, 16), 255, -1, SHARING_PLANE, SHARING_PLANE);
+    start_run();
+    reg_write(ADDR_TIMEOUT, 1023);
+    wait_credit(span(0, 16), SHARING_PLANE, SHARING_PLANE);
+    if (stuck_dest >= 0)
+      void'(host[0].push_packet(stuck_dest, 16));
+    foreach (host[port])
+      host[port].traffic(rate_milli, lengths[port], lengths[port], span(4 * port, 4), 1, -1);
+    wait_cycles(500);
+    first = cycle;
+    wait_cycles(2500);
+    last = cycle;
+    reg_read(ADDR_REFUSALS, refusals);
+    start_gaps(first, last, frames, longest, text);
+    $display("%s: %s; REFUSALS %0d", test_name, text, refusals);
     foreach (frames[port])
       if (longest[port] > SHARING_GAP && !(port == 0 && stuck_dest >= 0))
         fail($sformatf("%s: slice %0d started no frame on plane %0d for %0d cycles, over %0d",
@@ -2892,6 +2898,90 @@
       run_timeout_edges();
   endtask
 
+  // A 16-beat head of slice 0 waits for credit that plane p alone returns
+  // for its destination, 4 beats every CREDIT_INTERVAL cycles, while port 1
+  // sends 4-beat packets there and ports 2 and 3 keep plane q, which alone
+  // has credit for their destinations, booked to its horizon, so that their
+  // heads are refused 8 times again and again. Port 0 sends its 16-beat
+  // packets CREDIT_SPACING cycles apart. Each head is first tried within 11
+  // cycles of its eop, is then decided within the scheduler's bound for 16
+  // beats and slice 1's one 4-beat head at 4 beats a return, and its first
+  // beat leaves at most 76 cycles after the decision. Ports 2 and 3 must
+  // still share plane q.
+  localparam int CREDIT_DEST = 20;
+  localparam int CREDIT_INTERVAL = 48;
+  localparam int CREDIT_SPACING = 1200;
+  localparam int CREDIT_WAIT = 11 + 42 + 5 * CREDIT_INTERVAL + 16 + 6 + 76;
+
+  task automatic credit_after_reset(int p, int q);
+    localparam int E2 = 100;
+    localparam int E3 = 104;
+    int serial [3];
+    fas_tb_packet packet;
+    longint start;
+    longint first;
+    int frames [PORTS];
+    int longest [PORTS];
+    string text;
+    string waits;
+    int unsigned refusals;
+
+    foreach (host[port])
+      trim_host(port);
+    foreach (adapter[plane])
+      adapter[plane].withdraw_all();
+    watchdog_cycles = cycle + 8000;
+    reset_request = 1;
+    wait_cycles(2);
+    credit('{E2, E3}, 255, -1, q, q);
+    adapter[p].serve('{CREDIT_DEST}, 255, 0);
+    start_run();
+    reg_write(ADDR_TIMEOUT, 0);
+    wait_credit('{E2, E3}, q, q);
+
+    start = cycle;
+    host[2].traffic(1000, 16, 16, '{E2}, 1, -1);
+    host[3].traffic(1000, 16, 16, '{E3}, 1, -1);
+    for (int index = 0; index < 4000 / 16; index++) begin
+      void'(host[1].push_packet(CREDIT_DEST, 4));
+      host[1].push_idle(host[1].random.range(12, 18));
+    end
+    first = start + 200;
+    while (cycle < start + 4000) begin
+      if ((cycle - start) % CREDIT_INTERVAL == 0)
+        adapter[p].ceiling[CREDIT_DEST] += 4;
+      if (cycle >= first && (cycle - first) % CREDIT_SPACING == 0 && (cycle - first) / CREDIT_SPACING < 3)
+        serial[(cycle - first) / CREDIT_SPACING] = host[0].push_packet(CREDIT_DEST, 16);
+      @(posedge clk);
+    end
+    reg_read(ADDR_REFUSALS, refusals);
+    start_gaps(first, cycle, frames, longest, text);
+    $display("%s, credit on plane %0d, horizon on plane %0d: %s; REFUSALS %0d", test_name, p, q, text, refusals);
+    for (int port = 2; port < PORTS; port++)
+      if (longest[port] > SHARING_GAP)
+        fail($sformatf("%s: slice %0d started no frame on plane %0d for %0d cycles, over %0d",
+                       test_name, port, q, longest[port], SHARING_GAP));
+    waits = "";
+    foreach (serial[index]) begin
+      packet = scoreboard.find(0, serial[index]);
+      if (packet == null || !packet.delivered) begin
+        fail($sformatf("%s: port 0's 16-beat frame %0d to destination %0d never started, with plane %0d returning 4 beats every %0d cycles",
+                       test_name, index, CREDIT_DEST, p, CREDIT_INTERVAL));
+        continue;
+      end
+      waits = {waits, $sformatf(" %0d", packet.sof_cycle - packet.eop_cycle)};
+      if (packet.sof_cycle - packet.eop_cycle > CREDIT_WAIT)
+        fail($sformatf("%s: port 0's 16-beat frame %0d started %0d cycles after its eop, over %0d",
+                       test_name, index, packet.sof_cycle - packet.eop_cycle, CREDIT_WAIT));
+    end
+    $display("%s: port 0's 16-beat frames started%s cycles after their eop", test_name, waits);
+
+    // Every plane takes the backlog, so that the drain is short
+    foreach (host[port])
+      trim_host(port);
+    credit('{CREDIT_DEST, E2, E3}, 64);
+  endtask
+
   initial begin : run_program
     wait (scoreboard != null);
     case (test_name)
@@ -2920,6 +3010,8 @@
         sharing_after_reset('{5, 8, 11, 16}, 919);
         sharing_after_reset('{16, 16, 16, 16}, 250);
         sharing_after_reset('{16, 16, 16, 16}, 919, 64);
+        credit_after_reset(1, 5);
+        credit_after_reset(6, 2);
       end
       default: fail($sformatf("no run named %s", test_name));
     endcase
