diff --git a/rtl/fas_sched.sv b/rtl/fas_sched.sv
--- a/rtl/fas_sched.sv
+++ b/rtl/fas_sched.sv
@@ -165,6 +165,9 @@
   logic [3:0]       return_read;
   logic [3:0]       grant;
   logic [3:0]       head_half;
+  logic [7:0]       fit;
+  logic [7:0]       horizon;
+  logic [7:0]       reserved;
   logic             stage3_valid;
   logic [7:0]       stage3_dest;
   logic             stage4_valid;
@@ -179,11 +182,14 @@
     .queue_pop         (queue_pop),
     .decide            (decide),
     .refuse            (refuse),
+    .fit               (fit),
+    .horizon           (horizon),
     .return_force      (return_force),
     .return_word       (return_word),
     .return_read       (return_read),
     .grant             (grant),
     .head_half         (head_half),
+    .reserved          (reserved),
     .stage3_valid      (stage3_valid),
     .stage3_dest       (stage3_dest),
     .stage4_valid      (stage4_valid),
@@ -275,8 +281,10 @@
   // Choice (c4)
   logic [7:0] excluded;
 
+  // Planes reserved for a held head are excluded for the other slices
   for (genvar p = 0; p < 8; p++) begin : g_excluded
-    assign excluded[p] = return_force[p / 2];
+    assign excluded[p] = return_force[p / 2] || reserved[p];
+    assign horizon[p] = delay[p][6];
   end
 
   fas_sched_choice u_choice (
@@ -287,6 +295,7 @@
     .delay        (delay),
     .weight       (weight),
     .excluded     (excluded),
+    .fit          (fit),
     .win          (win),
     .decide       (decide),
     .refuse       (refuse)
diff --git a/rtl/fas_sched_choice.sv b/rtl/fas_sched_choice.sv
--- a/rtl/fas_sched_choice.sv
+++ b/rtl/fas_sched_choice.sv
@@ -12,6 +12,7 @@
   input  logic [7:0][6:0] delay,
   input  logic [7:0][7:0] weight,
   input  logic [7:0]      excluded,
+  output logic [7:0]      fit,
   output logic [7:0]      win,
   output logic            decide,
   output logic            refuse
@@ -33,7 +34,8 @@
     for (int p = 0; p < 8; p++) begin
       weighted_delay[p] = {2'b00, delay[p]} + {1'b0, weight[p]};
       credit[p] = limit[p] - consumed[p];
-      eligible[p] = stage4_valid && !excluded[p] && credit[p] >= {3'd0, beats} && delay[p] < 7'd64;
+      fit[p] = credit[p] >= {3'd0, beats};
+      eligible[p] = stage4_valid && !excluded[p] && fit[p] && delay[p] < 7'd64;
       capped_credit[p] = (credit[p] > 8'd16) ? 5'd16 : credit[p][4:0];
       score[p] = {2'b10, 3'd0, capped_credit[p]} - {1'b0, weighted_delay[p]};
     end
diff --git a/rtl/fas_sched_issue.sv b/rtl/fas_sched_issue.sv
--- a/rtl/fas_sched_issue.sv
+++ b/rtl/fas_sched_issue.sv
@@ -3,7 +3,9 @@
 // head that has waited longest wins, so a head that is blocked for a cycle
 // keeps its place, and backlogged slices take turns. A slice whose head is in
 // c3 or c4 does not compete, and a refused head comes back from c4 into the
-// slice's retry register, ahead of its queue, and waits afresh.
+// slice's retry register, ahead of its queue, and waits afresh. A head refused
+// 8 times takes the hold in turn, which keeps other slices off its destination
+// and off the planes that had credit for it but were booked to the horizon.
 module fas_sched_issue (
   input  logic             clk,
   input  logic             reset,
@@ -14,6 +16,8 @@
 
   input  logic             decide,
   input  logic             refuse,
+  input  logic [7:0]       fit,
+  input  logic [7:0]       horizon,
 
   input  logic [3:0]       return_force,
   input  logic [3:0][6:0]  return_word,
@@ -22,6 +26,8 @@
   output logic [3:0]       grant,
   output logic [3:0]       head_half,
 
+  output logic [7:0]       reserved,
+
   output logic             stage3_valid,
   output logic [7:0]       stage3_dest,
   output logic             stage4_valid,
@@ -37,6 +43,11 @@
   logic             hold_valid;
   logic [1:0]       hold_slice;
   logic [7:0]       hold_dest;
+  logic [7:0]       hold_planes;
+  logic [6:0]       hold_age;
+  logic             hold_refused;
+  logic [7:0]       refused_planes;
+  logic [3:0]       hold_waiting;
   logic [5:0]       older;
 
   logic [3:0][18:0] head;
@@ -155,7 +166,7 @@
 
   // Starvation hold
   // After 8 refusals of one head, other slices' heads for its destination
-  // wait until it is decided. One head holds at a time, the lowest slice first.
+  // wait until it is decided or gives up the hold.
   always_ff @(posedge clk) begin
     for (int s = 0; s < 4; s++) begin
       if (reset)
@@ -167,23 +178,55 @@
     end
   end
 
+  // Slices refused 8 times take the hold in turn, from the one after the
+  // last holder. A holder that has kept the hold for 128 cycles gives it up
+  // when another slice waits for it, so a head without credit cannot keep it.
+  always_comb begin
+    for (int s = 0; s < 4; s++)
+      hold_waiting[s] = refusals[s] == 4'd8 && !(decide && stage4_slice == 2'(s))
+                     && !(hold_valid && hold_slice == 2'(s));
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       hold_valid <= 1'b0;
+      hold_slice <= 2'd3;
     end else if (hold_valid) begin
-      if (decide && stage4_slice == hold_slice)
+      if ((decide && stage4_slice == hold_slice) || (hold_age == 7'd127 && hold_waiting != '0))
         hold_valid <= 1'b0;
     end else begin
-      for (int s = 3; s >= 0; s--) begin
-        if (refusals[s] == 4'd8 && !(decide && stage4_slice == 2'(s))) begin
+      for (int offset = 4; offset >= 1; offset--) begin
+        if (hold_waiting[2'(hold_slice + 2'(offset))]) begin
           hold_valid <= 1'b1;
-          hold_slice <= 2'(s);
-          hold_dest <= retry_descriptor[s][7:0];
+          hold_slice <= hold_slice + 2'(offset);
+          hold_dest <= retry_descriptor[2'(hold_slice + 2'(offset))][7:0];
         end
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset || !hold_valid)
+      hold_age <= '0;
+    else if (hold_age != 7'd127)
+      hold_age <= hold_age + 1'b1;
+  end
+
+  // Planes reserved for the holder
+  // The planes that had credit for the holder's head at its last refusal
+  // but were booked to the horizon are taken out of every other slice's
+  // choice. They are registered a cycle after the refusal and matched with
+  // the slice entering c4 a cycle ahead, so only flops reach the choice.
+  always_ff @(posedge clk) begin
+    hold_refused <= !reset && refuse && hold_valid && stage4_slice == hold_slice;
+    refused_planes <= fit & horizon;
+    if (reset || !hold_valid)
+      hold_planes <= '0;
+    else if (hold_refused)
+      hold_planes <= refused_planes;
+    reserved <= (!reset && hold_valid && stage3_valid && stage3_slice != hold_slice) ? hold_planes : '0;
+  end
+
   // Assertions wait for a reset
   logic checks_on;
 
@@ -212,6 +255,21 @@
     head_within_four: assert property (@(posedge clk) disable iff (reset || !checks_on) passed_over[s] < 3'd4);
   end
 
+  // A holder with a reserved plane keeps its credit, because other slices'
+  // heads for its destination wait. The plane, booked at most 94 cycles
+  // ahead, is below the horizon 32 cycles after the reservation acts and the
+  // head is tried within 6 more. The check allows 16 cycles for hazards.
+  logic [6:0] reserved_age;
+
+  always_ff @(posedge clk) begin
+    if (reset || !hold_valid || hold_planes == '0)
+      reserved_age <= '0;
+    else if (reserved_age != 7'd127)
+      reserved_age <= reserved_age + 1'b1;
+  end
+
+  hold_served: assert property (@(posedge clk) disable iff (reset || !checks_on) reserved_age < 7'd56);
+
   one_grant: assert property (@(posedge clk) disable iff (reset || !checks_on) (grant & (grant - 1'b1)) == '0);
   stages_apart: assert property (@(posedge clk) disable iff (reset || !checks_on)
     stage3_valid && stage4_valid |-> stage3_slice != stage4_slice);
diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -2422,6 +2422,109 @@
     transfer_at_fall(1, ADDR_STATUS + 2, 2, 3);
   endtask
 
+  // Plane SHARING_PLANE alone has credit for destinations 0 to 15, 255 beats
+  // ahead, and every port sends to its own four of them faster than the plane
+  // carries, so the plane stays booked to the horizon. A slice's next head is
+  // first tried within 6 cycles of the last decision and decided within 512
+  // cycles of that try, and a frame starts up to 63 cycles after its earliest
+  // start, so every slice starts a frame at least once in 581 cycles. With
+  // a stuck destination, port 0 first sends it a packet that no plane has
+  // credit for, so slice 0 only holds and gives the hold up in turn.
+  localparam int SHARING_PLANE = 3;
+  localparam int SHARING_GAP = 6 + 512 + 63;
+
+  // Keeps the packet that a port is sending and drops the beats queued behind it
+  function automatic void trim_host(int port);
+    fas_tb_host_pkg::host_beat_t kept[$];
+    host[port].generating = 0;
+    host[port].packet_beats = 0;
+    host[port].queued_beats = 0;
+    foreach (host[port].queue[index])
+      if (host[port].in_packet && !host[port].queue[index].idle &&
+          int'(host[port].queue[index].serial) == host[port].sending_serial) begin
+        kept.push_back(host[port].queue[index]);
+        host[port].queued_beats++;
+      end
+    host[port].queue = kept;
+  endfunction
+
+  task automatic run_sharing(int lengths [PORTS], int rate_milli, int stuck_dest = -1);
+    longint first;
+    longint last;
+    int frames [PORTS];
+    int longest [PORTS];
+    longint previous [PORTS];
+    string counts;
+    string gaps;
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
+
+    // Frames of each slice that started in the window, and the longest
+    // stretch of it in which a slice started none
+    foreach (frames[port]) begin
+      frames[port] = 0;
+      longest[port] = 0;
+      previous[port] = first;
+    end
+    foreach (scoreboard.log[index]) begin
+      fas_tb_frame frame;
+      frame = scoreboard.log[index];
+      if (frame.sof_cycle < first || frame.sof_cycle >= last)
+        continue;
+      frames[frame.port]++;
+      if (frame.sof_cycle - previous[frame.port] > longest[frame.port])
+        longest[frame.port] = int'(frame.sof_cycle - previous[frame.port]);
+      previous[frame.port] = frame.sof_cycle;
+    end
+    counts = "";
+    gaps = "";
+    foreach (frames[port]) begin
+      if (last - previous[port] > longest[port])
+        longest[port] = int'(last - previous[port]);
+      counts = {counts, $sformatf(" %0d", frames[port])};
+      gaps = {gaps, $sformatf(" %0d", longest[port])};
+    end
+    $display("%s: frames of slices 0 to 3 started in cycles %0d to %0d:%s; longest wait for a start:%s cycles; REFUSALS %0d",
+             test_name, first, last, counts, gaps, refusals);
+    foreach (frames[port])
+      if (longest[port] > SHARING_GAP && !(port == 0 && stuck_dest >= 0))
+        fail($sformatf("%s: slice %0d started no frame on plane %0d for %0d cycles, over %0d",
+                       test_name, port, SHARING_PLANE, longest[port], SHARING_GAP));
+
+    // Other planes take the backlog, so that the drain is short
+    foreach (host[port])
+      trim_host(port);
+    credit(span(0, 16), 64);
+    if (stuck_dest >= 0)
+      credit('{stuck_dest}, 64);
+  endtask
+
+  // The sharing cases follow the starvation run, each from a reset of the
+  // block with every plane's credit withdrawn, so that plane SHARING_PLANE
+  // alone has credit for their destinations.
+  task automatic sharing_after_reset(int lengths [PORTS], int rate_milli, int stuck_dest = -1);
+    foreach (host[port])
+      trim_host(port);
+    foreach (adapter[plane])
+      adapter[plane].withdraw_all();
+    reset_request = 1;
+    wait_cycles(2);
+    run_sharing(lengths, rate_milli, stuck_dest);
+  endtask
+
   initial begin : run_program
     wait (scoreboard != null);
     case (test_name)
@@ -2440,7 +2543,13 @@
       "registers": run_registers();
       "status": run_status();
       "collisions": run_collisions();
-      "starve": run_starve();
+      "starve": begin
+        run_starve();
+        sharing_after_reset('{16, 16, 16, 16}, 919);
+        sharing_after_reset('{5, 8, 11, 16}, 919);
+        sharing_after_reset('{16, 16, 16, 16}, 250);
+        sharing_after_reset('{16, 16, 16, 16}, 919, 64);
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
