diff --git a/rtl/fas_slice_context.sv b/rtl/fas_slice_context.sv
--- a/rtl/fas_slice_context.sv
+++ b/rtl/fas_slice_context.sv
@@ -233,7 +233,10 @@
   // Timeout scan
   // A one-hot scan reads a context, takes its idle time in the next cycle,
   // compares it with the timeout in the third and closes the frame in the
-  // fourth, after checking that it has not started a packet in between.
+  // fourth. A placement that appends to the context, closes it or evicts it
+  // in any of these cycles cancels the close, because the frame it read may
+  // have taken a packet that has already ended, or may have been replaced by
+  // a new one. A free context that a placement opens holds no pending close.
   always_comb begin
     scan_end = '0;
     expired_slot = '0;
@@ -254,9 +257,9 @@
     end
     else begin
       scan <= {scan[OPEN_LIMIT-2:0], scan[OPEN_LIMIT-1]};
-      probe_valid <= (scan & open & ~(receiving ? receive_vector : '0)) != '0;
-      idle_valid <= probe_valid;
-      expired <= idle_valid && idle > 11'(timeout);
+      probe_valid <= (scan & open & ~touched & ~(receiving ? receive_vector : '0)) != '0;
+      idle_valid <= probe_valid && (probe & touched) == '0;
+      expired <= idle_valid && idle > 11'(timeout) && (idle_vector & touched) == '0;
     end
     probe <= scan;
     probe_end <= scan_end;
@@ -302,7 +305,9 @@
         packets[k] <= receive_index + 2'd1;
         next_half[k] <= receive_end_half;
       end
-      if (finishing && receive_vector[k])
+      // An append whose eop comes in its placement cycle is killed before
+      // receiving is set, so its frame's timeout restarts here.
+      if ((finishing && receive_vector[k]) || (killed && hit_room[k]))
         last_end[k] <= cycle;
     end
   end
@@ -401,12 +406,18 @@
   placement_matches_table: assert property (@(posedge clk) disable iff (reset || !checks_on)
     match_pending |-> (appending || reopening) == (((hit_room | hit_full) & open) != '0));
 
+  placements_apart: assert property (@(posedge clk) disable iff (reset || !checks_on)
+    match_pending |=> !match_pending);
+
   no_packet_during_placement: assert property (@(posedge clk) disable iff (reset || !checks_on)
     match_pending |-> !receiving);
 
   close_not_receiving: assert property (@(posedge clk) disable iff (reset || !checks_on)
     match_pending && close_vector != '0 |-> !(receiving && (receive_vector & close_vector) != '0));
 
+  no_close_after_placement: assert property (@(posedge clk) disable iff (reset || !checks_on)
+    expire_valid |-> (expired_vector & ($past(touched, 1) | $past(touched, 2) | $past(touched, 3))) == '0);
+
   one_context_scanned: assert property (@(posedge clk) disable iff (reset || !checks_on)
     $onehot(scan));
 
diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -1504,6 +1504,357 @@
     drain(1000);
   endtask
 
+  // Timeout rule judged at the ports
+  // A frame must take the next packet for its destination when that packet
+  // fits and starts no more than TIMEOUT cycles after the frame's last eop.
+  // A frame that its own next packet did not close, and that did not reach
+  // 16 beats, closed on its timeout, so its first beat comes no earlier than
+  // TIMEOUT + 8 + MIN_START cycles after that eop, as in light_check. Either
+  // is excused where the frame could have been evicted, which needs
+  // OPEN_LIMIT frames of the port opened after it. Dropped packets are not
+  // seen here, so the runs that judge with it send legal packets only, or
+  // check their drops on their own.
+  typedef fas_tb_packet packet_list_t[$];
+
+  function automatic packet_list_t packets_from(int port, longint from);
+    packet_list_t list;
+    int serial;
+    if (scoreboard.by_serial[port].first(serial))
+      do
+        if (scoreboard.by_serial[port][serial].sop_cycle >= from)
+          list.push_back(scoreboard.by_serial[port][serial]);
+      while (scoreboard.by_serial[port].next(serial));
+    return list;
+  endfunction
+
+  function automatic int early_closes(int port, longint from, int timeout, string label);
+    packet_list_t packets;
+    int first [$];
+    int successor [$];
+    int beats [$];
+    int previous [DESTS];
+    int count;
+    packets = packets_from(port, from);
+    foreach (previous[dest])
+      previous[dest] = -1;
+
+    // frame of each packet by its first beat on a plane
+    foreach (packets[index]) begin
+      int earlier;
+      earlier = previous[packets[index].dest];
+      first.push_back(index);
+      successor.push_back(-1);
+      if (!packets[index].delivered) begin
+        fail($sformatf("%s: packet serial %0d of port %0d was not delivered", label,
+                       packets[index].serial, port));
+        return 1;
+      end
+      if (earlier >= 0) begin
+        successor[earlier] = index;
+        if (packets[earlier].sof_cycle == packets[index].sof_cycle)
+          first[index] = first[earlier];
+      end
+      previous[packets[index].dest] = index;
+    end
+    foreach (packets[index])
+      beats.push_back(0);
+    foreach (packets[index])
+      beats[first[index]] += packets[index].beats;
+
+    count = 0;
+    foreach (packets[index]) begin
+      fas_tb_packet last;
+      fas_tb_packet following;
+      int opened;
+      int frame_beats;
+      bit fits;
+      bit split;
+      longint earliest;
+      longint limit;
+      if (successor[index] >= 0 && first[successor[index]] == first[index])
+        continue;
+      last = packets[index];
+      following = successor[index] >= 0 ? packets[successor[index]] : null;
+      frame_beats = beats[first[index]];
+      fits = following != null && frame_beats + following.beats <= FRAME_BEATS;
+      split = fits && following.sop_cycle - last.eop_cycle <= timeout;
+      earliest = last.eop_cycle + timeout + 8 + MIN_START;
+
+      // frames opened after this one, up to the cycle in question
+      limit = split ? following.sop_cycle : last.sof_cycle - 8 - MIN_START;
+      opened = 0;
+      for (int later = first[index] + 1; later < packets.size(); later++)
+        if (first[later] == later && packets[later].sop_cycle < limit)
+          opened++;
+      if (opened >= open_limit)
+        continue;
+
+      if (split) begin
+        if (count < 4)
+          fail($sformatf("%s: port %0d, destination %0d: packet serial %0d (sop in cycle %0d) fits the frame whose last eop was in cycle %0d, %0d cycles earlier, but went into a new frame",
+                         label, port, last.dest, following.serial, following.sop_cycle, last.eop_cycle,
+                         following.sop_cycle - last.eop_cycle));
+        count++;
+      end else if (frame_beats < FRAME_BEATS && !(following != null && !fits &&
+                                                   following.sop_cycle < last.sof_cycle) &&
+                   last.sof_cycle < earliest) begin
+        if (count < 4)
+          fail($sformatf("%s: port %0d, destination %0d: frame of %0d beats with its last eop in cycle %0d sent its first beat in cycle %0d, %0d cycles later, before its timeout of %0d allows (%0d)",
+                         label, port, last.dest, frame_beats, last.eop_cycle, last.sof_cycle,
+                         last.sof_cycle - last.eop_cycle, timeout, timeout + 8 + MIN_START));
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Next cycle that is a multiple of 16, so that a round's offsets meet every
+  // position of the slices' timeout scan
+  task automatic wait_aligned();
+    wait_until((cycle / 16 + 2) * 16);
+  endtask
+
+  function automatic void expect_case_frames(string label, int port, int dest, string expected, longint from);
+    string seen;
+    seen = scoreboard.compositions(port, dest, from);
+    if (seen != expected)
+      fail($sformatf("%s: port %0d, destination %0d: frames %s, expected %s", label, port, dest, seen, expected));
+  endfunction
+
+  function automatic void expect_gap(string label, int port, string what, longint seen, longint planned);
+    if (seen != planned)
+      fail($sformatf("%s: port %0d, %s came %0d cycles apart, planned %0d", label, port, what, seen, planned));
+  endfunction
+
+  // A 4-beat packet appended in the last cycles of its frame's timeout.
+  // Destination A only sets the gap to the eop of destination B.
+  task automatic late_append(int gap, int after, int timeout, int round);
+    string label;
+    longint start;
+    int serials [PORTS][3];
+    label = $sformatf("late append, eops %0d apart, sop %0d after, timeout %0d, round %0d",
+                      gap, after, timeout, round);
+    wait_aligned();
+    start = cycle;
+    foreach (host[port]) begin
+      host[port].push_idle(4 * round + port);
+      serials[port][0] = host[port].push_packet(64 * port, 4);
+      host[port].push_idle(gap - 4);
+      serials[port][1] = host[port].push_packet(64 * port + 1, 4);
+      host[port].push_idle(after - 1);
+      serials[port][2] = host[port].push_packet(64 * port + 1, 4);
+    end
+    wait_hosts_quiet(500);
+    drain(1000);
+    foreach (host[port]) begin
+      fas_tb_packet first;
+      fas_tb_packet second;
+      fas_tb_packet third;
+      first = scoreboard.find(port, serials[port][0]);
+      second = scoreboard.find(port, serials[port][1]);
+      third = scoreboard.find(port, serials[port][2]);
+      expect_gap(label, port, "the two eops", second.eop_cycle - first.eop_cycle, gap);
+      expect_gap(label, port, "eop and sop", third.sop_cycle - second.eop_cycle, after);
+      expect_case_frames(label, port, 64 * port + 1, "[4 4]", start);
+      void'(early_closes(port, start, timeout, label));
+    end
+  endtask
+
+  // Sixteen frames open, then a packet for a seventeenth destination comes
+  // `after` cycles after the oldest frame's time has passed
+  task automatic oldest_context(int timeout, int round);
+    string label;
+    longint start;
+    int serials [PORTS][17];
+    label = $sformatf("new frame after the oldest, timeout %0d, round %0d", timeout, round);
+    wait_aligned();
+    start = cycle;
+    foreach (host[port]) begin
+      for (int index = 0; index < 16; index++)
+        serials[port][index] = host[port].push_packet(64 * port + index, 4);
+      host[port].push_idle(timeout + 4 * round + port - 59);
+      serials[port][16] = host[port].push_packet(64 * port + 16, 4);
+    end
+    wait_hosts_quiet(1000);
+    drain(2000);
+    foreach (host[port]) begin
+      fas_tb_packet oldest;
+      fas_tb_packet newest;
+      oldest = scoreboard.find(port, serials[port][0]);
+      newest = scoreboard.find(port, serials[port][16]);
+      expect_gap(label, port, "the oldest frame's eop and the new sop", newest.sop_cycle - oldest.eop_cycle,
+                 timeout + 2 + 4 * round + port);
+      void'(early_closes(port, start, timeout, label));
+    end
+  endtask
+
+  // The same with TIMEOUT 250, lowered to 40 by a write whose data phase
+  // comes -1 to 2 cycles after the new sop
+  task automatic oldest_context_write(int round);
+    string label;
+    longint start;
+    longint written;
+    int lead [PORTS];
+    int serials [PORTS][17];
+    fas_tb_ahb_transfer transfer;
+    label = $sformatf("new frame after the oldest, TIMEOUT written from 250 to 40, round %0d", round);
+    reg_write(ADDR_TIMEOUT, 250);
+    wait_aligned();
+    start = cycle;
+    written = start + 112 + round;
+    foreach (host[port]) begin
+      for (int index = 0; index < 16; index++)
+        serials[port][index] = host[port].push_packet(64 * port + index, 4);
+      lead[port] = port - 1;
+      host[port].push_idle(written - lead[port] - start - 65);
+      serials[port][16] = host[port].push_packet(64 * port + 16, 4);
+    end
+    wait_until(written - 2);
+    transfer = ahb.start(1, ADDR_TIMEOUT, 40);
+    ahb_wait(transfer);
+    if (transfer.ended != written)
+      fail($sformatf("%s: data phase of the TIMEOUT write in cycle %0d, planned %0d", label, transfer.ended,
+                     written));
+    wait_hosts_quiet(1000);
+    drain(2000);
+    foreach (host[port]) begin
+      fas_tb_packet newest;
+      newest = scoreboard.find(port, serials[port][16]);
+      expect_gap(label, port, "the new sop and the write's data phase", transfer.ended - newest.sop_cycle,
+                 lead[port]);
+      void'(early_closes(port, start, 40, label));
+    end
+  endtask
+
+  // A packet appended to a frame and dropped with eop on its second beat,
+  // `after` cycles after the frame's last eop. The packets that follow
+  // `next_gap` cycles after the drop's eop must join the frame. Where the
+  // frame's time has passed at the drop's sop, either outcome is allowed and
+  // only the slice's assertions judge the round.
+  task automatic drop_second_beat(int after, int next_gap, int followers, int timeout, int round);
+    string label;
+    string expected;
+    longint start;
+    int serials [PORTS][3];
+    label = $sformatf("append dropped on its second beat %0d cycles after the eop, timeout %0d, round %0d",
+                      after, timeout, round);
+    wait_aligned();
+    start = cycle;
+    foreach (host[port]) begin
+      host[port].push_idle(4 * round + port);
+      serials[port][0] = host[port].push_packet(64 * port + 20, 4);
+      host[port].push_idle(after - 1);
+      void'(host[port].push_packet(64 * port + 20, 2, 5));
+      host[port].push_idle(next_gap - 1);
+      for (int index = 1; index <= followers; index++)
+        serials[port][index] = host[port].push_packet(64 * port + 20, 4);
+    end
+    wait_hosts_quiet(500);
+    drain(1000);
+    expected = "[4";
+    repeat (followers)
+      expected = {expected, " 4"};
+    expected = {expected, "]"};
+    foreach (host[port]) begin
+      fas_tb_packet first;
+      fas_tb_packet second;
+      fas_tb_packet last;
+      first = scoreboard.find(port, serials[port][0]);
+      second = scoreboard.find(port, serials[port][1]);
+      last = scoreboard.find(port, serials[port][followers]);
+      expect_gap(label, port, "the first eop and the next legal sop", second.sop_cycle - first.eop_cycle,
+                 after + 1 + next_gap);
+      if (after > timeout)
+        continue;
+      expect_case_frames(label, port, 64 * port + 20, expected, start);
+      if (last.sof_cycle - last.eop_cycle < timeout + 8 + MIN_START)
+        fail($sformatf("%s: port %0d frame sent its first beat %0d cycles after its last eop, before its timeout of %0d allows",
+                       label, port, last.sof_cycle - last.eop_cycle, timeout));
+    end
+  endtask
+
+  // Cases at the edge of the timeout. Each is sent at sixteen offsets over
+  // the ports and rounds, so that one of them meets each position of the
+  // slices' timeout scan.
+  task automatic run_timeout_edges();
+    int_list_t dests;
+    foreach (host[port])
+      dests = {dests, span(64 * port, 21)};
+    stagger_credit();
+    credit(dests, 64);
+    watchdog_cycles = cycle + 40000;
+    start_run();
+    read_config();
+    wait_credit(dests);
+
+    reg_write(ADDR_TIMEOUT, 64);
+    for (int round = 0; round < 4; round++) begin
+      late_append(17, 64, 64, round);
+      late_append(17, 63, 64, round);
+      late_append(6, 63, 64, round);
+      late_append(15, 63, 64, round);
+      late_append(18, 63, 64, round);
+    end
+    reg_write(ADDR_TIMEOUT, 100);
+    for (int round = 0; round < 4; round++) begin
+      late_append(17, 100, 100, round);
+      late_append(17, 99, 100, round);
+    end
+
+    for (int index = 0; index < 4; index++) begin
+      int timeout;
+      timeout = index == 0 ? 64 : index == 1 ? 80 : index == 2 ? 150 : 200;
+      reg_write(ADDR_TIMEOUT, timeout);
+      for (int round = 0; round < 4; round++)
+        oldest_context(timeout, round);
+    end
+    for (int round = 0; round < 16; round++)
+      oldest_context_write(round);
+
+    reg_write(ADDR_TIMEOUT, 64);
+    for (int round = 0; round < 4; round++)
+      drop_second_beat(20, 49, 2, 64, round);
+    for (int round = 0; round < 4; round++) begin
+      drop_second_beat(63, 40, 1, 64, round);
+      drop_second_beat(64, 40, 1, 64, round);
+      drop_second_beat(65, 40, 1, 64, round);
+    end
+  endtask
+
+  // Random legal traffic for the rule above. Port 0 sends to 17 destinations
+  // in turn, so each packet evicts the oldest frame or finds its time just
+  // passed, and port 1 to 15 in turn, so that appends come near the end of
+  // the timeout. Ports 2 and 3 send back to back to destinations drawn at
+  // random, port 3 with lengths of 4 to 6 beats.
+  localparam int RANDOM_TIMEOUT = 64;
+  localparam int RANDOM_PACKETS = 600;
+
+  task automatic run_timeout_random();
+    int_list_t dests;
+    longint start;
+    int count;
+    foreach (host[port])
+      dests = {dests, span(64 * port, 20)};
+    stagger_credit();
+    credit(dests, 64);
+    start_run();
+    read_config();
+    wait_credit(dests);
+    reg_write(ADDR_TIMEOUT, RANDOM_TIMEOUT);
+    start = cycle;
+    host[0].traffic(919, 4, 4, span(0, 17), 1, RANDOM_PACKETS);
+    host[1].traffic(919, 4, 4, span(64, 15), 1, RANDOM_PACKETS);
+    host[2].traffic(1000, 4, 4, span(128, 16), 0, RANDOM_PACKETS);
+    host[3].traffic(1000, 4, 6, span(192, 18), 0, RANDOM_PACKETS);
+    wait_hosts_quiet(8000);
+    drain(2000);
+    foreach (host[port]) begin
+      count = early_closes(port, start, RANDOM_TIMEOUT, "random");
+      $display("timeout random: port %0d sent %0d packets in %0d frames, %0d of them closed before their time",
+               port, port_monitor[port].legal, scoreboard.frames_from_port[port], count);
+    end
+  endtask
+
   // Packets that just fit or miss a frame, and malformed packets
   task automatic run_length_field();
     int_list_t dests;
@@ -2525,13 +2876,33 @@
     run_sharing(lengths, rate_milli, stuck_dest);
   endtask
 
+  // The timeout edge and random cases follow the timeout run, each from a
+  // reset of the block with every plane's credit withdrawn
+  task automatic timeout_after_reset(bit random);
+    foreach (host[port])
+      trim_host(port);
+    foreach (adapter[plane])
+      adapter[plane].withdraw_all();
+    watchdog_cycles = cycle + 40000;
+    reset_request = 1;
+    wait_cycles(2);
+    if (random)
+      run_timeout_random();
+    else
+      run_timeout_edges();
+  endtask
+
   initial begin : run_program
     wait (scoreboard != null);
     case (test_name)
       "workload": run_workload();
       "lengths": run_lengths();
       "contexts": run_contexts();
-      "timeout": run_timeout();
+      "timeout": begin
+        run_timeout();
+        timeout_after_reset(0);
+        timeout_after_reset(1);
+      end
       "length_field": run_length_field();
       "credit_early": run_credit_early();
       "two_planes": run_two_planes();
