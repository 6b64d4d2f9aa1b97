diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
index 90ea943..a0cca5e 100644
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -11,6 +11,7 @@ module fas_tb;
   import fas_tb_ahb_pkg::*;
 
   typedef int int_list_t[$];
+  typedef fas_tb_ahb_transfer transfer_list_t[$];
 
   localparam int unsigned ADDR_ID = 32'h000;
   localparam int unsigned ADDR_CONFIG = 32'h004;
@@ -22,6 +23,7 @@ module fas_tb;
   localparam int unsigned ADDR_DECISIONS = 32'h0B0;
   localparam int unsigned ADDR_REFUSALS = 32'h0B4;
   localparam int unsigned ADDR_BACKLOG = 32'h0B8;
+  localparam int unsigned ADDR_PLANE_FRAMES = 32'h0C0;
   localparam int unsigned BLOCK_ID = 32'h4641_5301;
 
   // Ports of the design
@@ -261,6 +263,9 @@ module fas_tb;
       ready_low_cycles[port] = 0;
     end
 
+  // Cycles of the first beats at each plane port since the logic's last reset
+  longint first_beats [PLANES][$];
+
   function automatic bit released();
     return reset_rise > reset_fall;
   endfunction
@@ -358,6 +363,16 @@ module fas_tb;
       end
     end
 
+    // First beats for PLANE_FRAMES. The logic is reset at edge F + 6, and any
+    // first beat before that edge is lost with the counters.
+    if (cycle == reset_fall + 6)
+      foreach (first_beats[plane])
+        first_beats[plane].delete();
+    if (cycle >= reset_fall + 6)
+      for (int plane = 0; plane < PLANES; plane++)
+        if (plane_valid[plane] === 1'b1 && plane_sof[plane] === 1'b1)
+          first_beats[plane].push_back(cycle);
+
     // plane ports
     if (judged) begin
       if ((|plane_restart) && !restart_seen)
@@ -457,6 +472,70 @@ module fas_tb;
                      direction(write), address, size));
   endtask
 
+  // PLANE_FRAMES against the first beats seen at the plane ports. A first
+  // beat in cycle C is counted by a read whose wait state, the cycle after its
+  // address phase, is C + PLANE_FRAMES_LAG or later.
+  localparam int PLANE_FRAMES_LAG = 3;
+  int plane_frames_reads = 0;
+  int plane_frames_close = 0;
+
+  function automatic int unsigned first_beats_before(int plane, longint wait_state);
+    int unsigned count;
+    count = 0;
+    foreach (first_beats[plane][index])
+      if (first_beats[plane][index] + PLANE_FRAMES_LAG <= wait_state)
+        count++;
+    return count;
+  endfunction
+
+  // Every plane's counter, rounds times, in back-to-back reads
+  function automatic transfer_list_t plane_frames_start(int rounds);
+    transfer_list_t reads;
+    for (int round = 0; round < rounds; round++)
+      for (int plane = 0; plane < PLANES; plane++)
+        reads.push_back(ahb.start(0, ADDR_PLANE_FRAMES + 4 * plane, 0));
+    return reads;
+  endfunction
+
+  // Checks the reads and gives the sum of the last round. A read with a first
+  // beat of its plane within a cycle of the limit is counted as close.
+  task automatic plane_frames_finish(transfer_list_t reads, string label, output int unsigned total);
+    ahb_wait(reads[reads.size() - 1]);
+    total = 0;
+    foreach (reads[index]) begin
+      int plane;
+      longint wait_state;
+      int unsigned expected;
+      plane = index % PLANES;
+      wait_state = reads[index].taken + 1;
+      expected = first_beats_before(plane, wait_state);
+      plane_frames_reads++;
+      if (first_beats_before(plane, wait_state - 1) != expected ||
+          first_beats_before(plane, wait_state + 1) != expected)
+        plane_frames_close++;
+      if (reads[index].error || reads[index].rdata !== expected)
+        fail($sformatf("%s: PLANE_FRAMES[%0d] read with its wait state in cycle %0d returned %0d (hresp %0b), expected %0d",
+                       label, plane, wait_state, reads[index].rdata, reads[index].error, expected));
+      if (index >= reads.size() - PLANES)
+        total += reads[index].rdata;
+    end
+  endtask
+
+  task automatic plane_frames_sample(string label, int rounds = 1);
+    int unsigned total;
+    plane_frames_finish(plane_frames_start(rounds), label, total);
+  endtask
+
+  // Once every frame has gone, the planes' counts add up to DECISIONS
+  task automatic plane_frames_drained(string label);
+    int unsigned total;
+    int unsigned decisions;
+    plane_frames_finish(plane_frames_start(1), label, total);
+    reg_read(ADDR_DECISIONS, decisions);
+    if (total != decisions)
+      fail($sformatf("%s: PLANE_FRAMES add up to %0d, DECISIONS reads %0d", label, total, decisions));
+  endtask
+
   task automatic wait_hosts_quiet(int limit);
     longint start;
     bit quiet;
@@ -652,12 +731,15 @@ module fas_tb;
     end
     reg_expect(ADDR_DECISIONS, frames_total, "DECISIONS");
     reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
+    plane_frames_drained({test_name, ", drained"});
     scoreboard.final_check();
     planes = "";
     foreach (scoreboard.frames_on_plane[plane])
       planes = {planes, $sformatf(" %0d", scoreboard.frames_on_plane[plane])};
     $display("%s: %0d packets in %0d frames delivered; frames on planes 0 to 7:%s", test_name,
              scoreboard.packets_delivered, frames_total, planes);
+    $display("%s: %0d reads of PLANE_FRAMES, %0d of them within a cycle of a first beat", test_name,
+             plane_frames_reads, plane_frames_close);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
@@ -677,6 +759,7 @@ module fas_tb;
     fas_tb_ahb_transfer backlog_end;
     int_list_t slice_dests [PORTS];
     real decisions_rate;
+    longint start;
 
     dests = span(0, DESTS);
     stagger_credit();
@@ -685,7 +768,10 @@ module fas_tb;
     wait_credit(dests);
     foreach (host[port])
       host[port].traffic(919, 4, 4, dests, 0, -1);
-    wait_cycles(300);
+    start = cycle;
+    wait_cycles(150);
+    plane_frames_sample("workload, under traffic", 6);
+    wait_until(start + 300);
     $display("FIGURE window_start_ns %0.1f", $realtime);
     measure_ports(2000, "workload", 1);
     $display("FIGURE window_end_ns %0.1f", $realtime);
@@ -1106,13 +1192,19 @@ module fas_tb;
 
     foreach (host[port])
       host[port].traffic(919, 5, 5, dests, 0, -1);
-    wait_cycles(200);
+    start = cycle;
+    wait_cycles(100);
+    plane_frames_sample("lengths, 5-beat packets", 4);
+    wait_until(start + 200);
     measure_ports(1000, "lengths, 5-beat packets", 1);
     drain(1000);
 
     foreach (host[port])
       host[port].traffic(919, 4, 16, dests, 0, -1);
-    wait_cycles(200);
+    start = cycle;
+    wait_cycles(100);
+    plane_frames_sample("lengths, 4 to 16 beats", 4);
+    wait_until(start + 200);
     measure_ports(1000, "lengths, 4 to 16 beats", 1);
     drain(2000);
 
@@ -1569,10 +1661,13 @@ module fas_tb;
   // rst_n pulsed alone while every model keeps running. One read is taken
   // in cycle F + 4, the last before the ready outputs fall, so its data
   // phase meets the reset. The next waits through the reset in its address
-  // phase and must be taken in the first cycle after it.
+  // phase and must be taken in the first cycle after it. The plane counters
+  // are read right behind it, before any frame can have started.
   task automatic reset_pulse(int length);
     fas_tb_ahb_transfer caught;
     fas_tb_ahb_transfer transfer;
+    transfer_list_t counters;
+    int unsigned total;
     reset_request = 1;
     wait_cycles(length);
     reset_request = 0;
@@ -1581,6 +1676,7 @@ module fas_tb;
     wait_until(reset_fall + 5);
     transfer = ahb.start(0, ADDR_TIMEOUT, 0);
     ahb_wait(transfer);
+    counters = plane_frames_start(1);
     resets_done++;
     $display("reset %0d: rst_n low for %0d cycles, first sampled low at edge %0d and high at edge %0d",
              resets_done, length, reset_fall, reset_rise);
@@ -1602,6 +1698,21 @@ module fas_tb;
                        plane, adapter[plane].first_return,
                        reset_rise + RESET_LATENCY + RESTART_CYCLES));
     reg_expect(ADDR_WEIGHT + 12, 0, "WEIGHT[3] after reset");
+    plane_frames_finish(counters, "PLANE_FRAMES after reset", total);
+    $display("reset %0d: PLANE_FRAMES add up to %0d in reads from cycle %0d to %0d", resets_done, total,
+             counters[0].taken, counters[PLANES - 1].taken);
+  endtask
+
+  // Counts under traffic, which the reset that follows must clear
+  task automatic plane_frames_before_reset();
+    int unsigned total;
+    longint start;
+    start = cycle;
+    plane_frames_finish(plane_frames_start(1), "reset, under traffic", total);
+    $display("reset: PLANE_FRAMES add up to %0d before reset %0d", total, resets_done + 1);
+    if (total == 0)
+      fail("reset: no frame had left a plane before the reset, so the counters' reset is not tested");
+    wait_until(start + 20);
   endtask
 
   task automatic run_reset();
@@ -1613,10 +1724,12 @@ module fas_tb;
       host[port].traffic(919, 4, 16, dests, 0, -1);
     reg_write(ADDR_TIMEOUT, 500);
     reg_write(ADDR_WEIGHT + 12, 17);
-    wait_cycles(700);
+    wait_cycles(680);
+    plane_frames_before_reset();
     reset_pulse(3);
     reg_write(ADDR_WEIGHT + 12, 17);
-    wait_cycles(700);
+    wait_cycles(680);
+    plane_frames_before_reset();
     reset_pulse(2);
     wait_cycles(500);
 
@@ -1682,7 +1795,8 @@ module fas_tb;
     drain(1000);
   endtask
 
-  // Register map, bus responses, and a weight written under traffic
+  // Register map, bus responses, a weight written under traffic, and the
+  // plane counters
   task automatic run_registers();
     int unsigned offsets [$];
     fas_tb_ahb_transfer first;
@@ -1709,7 +1823,11 @@ module fas_tb;
     reg_expect(ADDR_DECISIONS, 0, "DECISIONS");
     reg_expect(ADDR_REFUSALS, 0, "REFUSALS");
     reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
-    offsets = '{32'h008, 32'h00C, 32'h014, 32'h01C, 32'h040, 32'h07C, 32'h0BC, 32'h0C0, 32'h0FC};
+    for (int plane = 0; plane < PLANES; plane++)
+      reg_expect(ADDR_PLANE_FRAMES + 4 * plane, 0, $sformatf("PLANE_FRAMES[%0d]", plane));
+    offsets = '{32'h008, 32'h00C, 32'h014, 32'h01C, 32'h040, 32'h07C, 32'h0BC};
+    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+      offsets.push_back(address);
     foreach (offsets[index])
       reg_expect(offsets[index], 0, "unlisted offset");
     reg_write(32'h00C, 32'hFFFF_FFFF);
@@ -1736,6 +1854,8 @@ module fas_tb;
     reg_write(ADDR_DECISIONS, 32'h88);
     reg_write(ADDR_REFUSALS, 32'h99);
     reg_write(ADDR_BACKLOG, 32'h0101_0101);
+    reg_write(ADDR_PLANE_FRAMES, 32'h0000_0001);
+    reg_write(ADDR_PLANE_FRAMES + 28, 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, BLOCK_ID, "ID");
     reg_expect(ADDR_CONFIG, 32'h8400 | contexts, "CONFIG");
     reg_expect(ADDR_PACKETS, 0, "PACKETS[0]");
@@ -1744,6 +1864,8 @@ module fas_tb;
     reg_expect(ADDR_DECISIONS, 0, "DECISIONS");
     reg_expect(ADDR_REFUSALS, 0, "REFUSALS");
     reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
+    reg_expect(ADDR_PLANE_FRAMES, 0, "PLANE_FRAMES[0]");
+    reg_expect(ADDR_PLANE_FRAMES + 28, 0, "PLANE_FRAMES[7]");
 
     // ERROR responses change nothing
     reg_write(ADDR_TIMEOUT, 200);
@@ -1832,6 +1954,36 @@ module fas_tb;
       fail("registers: planes 0 to 3 carried frames with weight 255 while planes 4 to 7 had credit");
     if (frames_on_planes(4, 7, window_b, window_b + 400) == 0)
       fail("registers: planes 4 to 7 carried no frames with weight 255 on planes 0 to 3");
+    plane_counters();
+  endtask
+
+  // The plane counters after traffic on every plane, with writes to them and
+  // to the unlisted offsets above them, none of which may change a register
+  task automatic plane_counters();
+    int unsigned total;
+    foreach (host[port])
+      host[port].traffic(919, 4, 4, span(0, 64), 1, 48);
+    wait_cycles(100);
+    plane_frames_sample("registers, under traffic", 4);
+    wait_hosts_quiet(1000);
+    drain(1000);
+    for (int plane = 0; plane < PLANES; plane++)
+      if (first_beats[plane].size() == 0)
+        fail($sformatf("registers: plane %0d carried no frame, so its counter was not tested", plane));
+    plane_frames_drained("registers, plane counters");
+    for (int plane = 0; plane < PLANES; plane++) begin
+      reg_write(ADDR_PLANE_FRAMES + 4 * plane, ~first_beats_before(plane, cycle));
+      reg_write(ADDR_PLANE_FRAMES + 4 * plane, 0);
+    end
+    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+      reg_write(address, 32'hFFFF_FFFF);
+    plane_frames_finish(plane_frames_start(1), "registers, plane counters after writes", total);
+    $display("registers: PLANE_FRAMES add up to %0d after traffic on every plane", total);
+    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+      reg_expect(address, 0, "unlisted offset after traffic and a write");
+    for (int plane = 0; plane < PLANES; plane++)
+      reg_expect(ADDR_WEIGHT + 4 * plane, 0, $sformatf("WEIGHT[%0d] after writes to the plane counters", plane));
+    reg_expect(ADDR_TIMEOUT, 0, "TIMEOUT after writes to the plane counters");
   endtask
 
   // Destinations that share SRAM words, and one destination fed by two slices
