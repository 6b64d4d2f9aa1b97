diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
index a0cca5e..3710a99 100644
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -24,7 +24,8 @@ module fas_tb;
   localparam int unsigned ADDR_REFUSALS = 32'h0B4;
   localparam int unsigned ADDR_BACKLOG = 32'h0B8;
   localparam int unsigned ADDR_PLANE_FRAMES = 32'h0C0;
-  localparam int unsigned BLOCK_ID = 32'h4641_5301;
+  localparam int unsigned ADDR_STATUS = 32'h0E0;
+  localparam int unsigned BLOCK_ID = 32'h4641_5302;
 
   // Ports of the design
   logic clk = 1'b0;
@@ -1715,8 +1716,16 @@ module fas_tb;
     wait_until(start + 20);
   endtask
 
+  // A refused transfer sets the bus error flag, which the reset must clear
+  task automatic status_before_reset();
+    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
+    reg_expect_error(0, 32'h100, 2, "read past the map");
+    reg_expect(ADDR_STATUS, 1, "STATUS before reset");
+  endtask
+
   task automatic run_reset();
     int_list_t dests;
+    longint start;
     dests = span(0, 64);
     credit(dests, 64);
     start_run();
@@ -1724,13 +1733,18 @@ module fas_tb;
       host[port].traffic(919, 4, 16, dests, 0, -1);
     reg_write(ADDR_TIMEOUT, 500);
     reg_write(ADDR_WEIGHT + 12, 17);
-    wait_cycles(680);
+    start = cycle;
+    status_before_reset();
+    wait_until(start + 680);
     plane_frames_before_reset();
     reset_pulse(3);
     reg_write(ADDR_WEIGHT + 12, 17);
-    wait_cycles(680);
+    start = cycle;
+    status_before_reset();
+    wait_until(start + 680);
     plane_frames_before_reset();
     reset_pulse(2);
+    reg_expect(ADDR_STATUS, 0, "STATUS after the second reset");
     wait_cycles(500);
 
     // The first frames after a reset, one slice at a time on two planes of
@@ -1795,8 +1809,171 @@ module fas_tb;
     drain(1000);
   endtask
 
-  // Register map, bus responses, a weight written under traffic, and the
-  // plane counters
+  // STATUS.BUS_ERROR as the bench expects it. Every refused transfer sets
+  // the flag in the first cycle of its ERROR response, and a write of 1 to
+  // bit 0 clears it in its data phase. Transfers go back to back, so each
+  // read of STATUS sees every transfer queued ahead of it and none behind it.
+  bit status_expected = 0;
+  transfer_list_t status_transfers;
+
+  function automatic bit refused(fas_tb_ahb_transfer transfer);
+    return transfer.size != 2 || transfer.address[1:0] != 2'b00 || transfer.address[11:8] != 4'h0;
+  endfunction
+
+  function automatic void status_start(bit write, int unsigned address, int unsigned data = 0, int size = 2);
+    status_transfers.push_back(ahb.start(write, address, data, size));
+  endfunction
+
+  // Cycles from one address phase to the next
+  function automatic int transfer_cycles(fas_tb_ahb_transfer transfer);
+    if (transfer.error || !transfer.write)
+      return 2;
+    return 1;
+  endfunction
+
+  task automatic status_finish(string label, output transfer_list_t done);
+    done = status_transfers;
+    status_transfers.delete();
+    ahb_wait(done[done.size() - 1]);
+    foreach (done[index]) begin
+      fas_tb_ahb_transfer transfer;
+      string name;
+      transfer = done[index];
+      name = $sformatf("%s: %s of %h (hsize %0d)", label, direction(transfer.write), transfer.address,
+                       transfer.size);
+      if (transfer.error != refused(transfer))
+        fail($sformatf("%s got %s", name, transfer.error ? "ERROR" : "OKAY"));
+      if (index > 0 && transfer.taken != done[index - 1].taken + transfer_cycles(done[index - 1]))
+        fail($sformatf("%s taken in cycle %0d, not right behind the transfer taken in cycle %0d", name,
+                       transfer.taken, done[index - 1].taken));
+      if (transfer.error)
+        status_expected = 1;
+      else if (transfer.address[7:0] == ADDR_STATUS && transfer.write && transfer.wdata[0])
+        status_expected = 0;
+      else if (transfer.address[7:0] == ADDR_STATUS && !transfer.write && transfer.rdata !== 32'(status_expected))
+        fail($sformatf("%s, wait state in cycle %0d, returned %h, expected %h", name, transfer.taken + 1,
+                       transfer.rdata, 32'(status_expected)));
+    end
+  endtask
+
+  task automatic status_check(string label);
+    transfer_list_t done;
+    status_finish(label, done);
+  endtask
+
+  // Every word of the map but STATUS, read back to back
+  task automatic status_others(string label, output int unsigned values [64]);
+    transfer_list_t done;
+    for (int unsigned address = 0; address < 32'h100; address += 4)
+      if (address != ADDR_STATUS)
+        status_start(0, address);
+    status_finish(label, done);
+    foreach (values[index])
+      values[index] = 0;
+    foreach (done[index])
+      values[done[index].address / 4] = done[index].rdata;
+  endtask
+
+  task automatic status_flag();
+    int unsigned others_clear [64];
+    int unsigned others_set [64];
+    int unsigned past_map [8] = '{32'h100, 32'h1E0, 32'h104, 32'h4E0, 32'h8E0, 32'hFE0, 32'hFFC, 32'h2E0};
+
+    // clear, and clear again
+    status_start(1, ADDR_STATUS, 1);
+    status_start(0, ADDR_STATUS);
+    status_start(1, ADDR_STATUS, 32'hFFFF_FFFF);
+    status_start(0, ADDR_STATUS);
+    status_start(0, ADDR_STATUS);
+    status_check("STATUS cleared");
+
+    // each kind of refused transfer, with reads right after the ERROR and
+    // right after the clear
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        status_start(0, ADDR_STATUS, 0, size);
+        status_start(0, ADDR_STATUS);
+        status_start(1, ADDR_STATUS, 1);
+        status_start(0, ADDR_STATUS);
+        status_start(1, ADDR_STATUS, 1, size);
+        status_start(0, ADDR_STATUS);
+        status_start(1, ADDR_STATUS, 1);
+        status_start(0, ADDR_STATUS);
+        status_check($sformatf("STATUS, hsize %0d", size));
+      end
+    for (int unsigned address = ADDR_STATUS + 1; address < ADDR_STATUS + 4; address++) begin
+      status_start(0, address);
+      status_start(0, ADDR_STATUS);
+      status_start(1, ADDR_STATUS, 1);
+      status_start(0, ADDR_STATUS);
+      status_start(1, address, 32'hFFFF_FFFF);
+      status_start(0, ADDR_STATUS);
+      status_start(1, ADDR_STATUS, 1);
+      status_start(0, ADDR_STATUS);
+      status_check("STATUS, unaligned");
+    end
+    foreach (past_map[index]) begin
+      status_start(index % 2, past_map[index], 32'hFFFF_FFFF);
+      status_start(0, ADDR_STATUS);
+      status_start(1, ADDR_STATUS, 1);
+      status_start(0, ADDR_STATUS);
+      status_check("STATUS, past the map");
+    end
+
+    // Reads and OKAY writes elsewhere leave the flag, and the other words
+    // read the same with it set. The writes of 1 go to the offsets one
+    // address bit away from STATUS, none of which holds a register.
+    status_others("STATUS clear, the other words", others_clear);
+    status_start(0, 32'h100);
+    status_start(0, ADDR_STATUS);
+    status_start(0, ADDR_STATUS);
+    status_check("STATUS set");
+    status_others("STATUS set, the other words", others_set);
+    foreach (others_set[index])
+      if (others_set[index] !== others_clear[index])
+        fail($sformatf("STATUS: word %h reads %h with the flag set and %h with it clear", 4 * index,
+                       others_set[index], others_clear[index]));
+    for (int bit_index = 2; bit_index < 8; bit_index++)
+      status_start(1, ADDR_STATUS ^ (1 << bit_index), 1);
+    status_start(0, ADDR_STATUS);
+    status_start(1, ADDR_STATUS, 0);
+    status_start(0, ADDR_STATUS);
+    for (int bit_index = 1; bit_index < 32; bit_index += 5)
+      status_start(1, ADDR_STATUS, 1 << bit_index);
+    status_start(1, ADDR_STATUS, 32'hFFFF_FFFE);
+    status_start(0, ADDR_STATUS);
+    status_check("STATUS, writes that leave it set");
+    status_others("STATUS set, the other words after the writes", others_set);
+    foreach (others_set[index])
+      if (others_set[index] !== others_clear[index])
+        fail($sformatf("STATUS: word %h reads %h after writes of 1 next to STATUS, %h before", 4 * index,
+                       others_set[index], others_clear[index]));
+
+    // a refused transfer right after a clearing write, and a clearing write
+    // right after a refused transfer
+    status_start(1, ADDR_STATUS, 1);
+    status_start(0, 32'h104);
+    status_start(0, ADDR_STATUS);
+    status_start(1, ADDR_STATUS + 2, 1);
+    status_start(1, ADDR_STATUS, 1);
+    status_start(0, ADDR_STATUS);
+    status_start(1, ADDR_STATUS, 1);
+    status_start(1, ADDR_STATUS, 1, 0);
+    status_start(1, ADDR_STATUS, 1);
+    status_start(1, ADDR_STATUS, 1, 1);
+    status_start(0, ADDR_STATUS);
+    status_check("STATUS, set and clear back to back");
+  endtask
+
+  // The flag alone, for work on it. The registers run makes the same checks.
+  task automatic run_status();
+    start_run();
+    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
+    status_flag();
+  endtask
+
+  // Register map, bus responses, a weight written under traffic, the plane
+  // counters and the bus error flag
   task automatic run_registers();
     int unsigned offsets [$];
     fas_tb_ahb_transfer first;
@@ -1825,8 +2002,9 @@ module fas_tb;
     reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
     for (int plane = 0; plane < PLANES; plane++)
       reg_expect(ADDR_PLANE_FRAMES + 4 * plane, 0, $sformatf("PLANE_FRAMES[%0d]", plane));
+    reg_expect(ADDR_STATUS, 0, "STATUS");
     offsets = '{32'h008, 32'h00C, 32'h014, 32'h01C, 32'h040, 32'h07C, 32'h0BC};
-    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+    for (int unsigned address = 32'h0E4; address <= 32'h0FC; address += 4)
       offsets.push_back(address);
     foreach (offsets[index])
       reg_expect(offsets[index], 0, "unlisted offset");
@@ -1955,6 +2133,11 @@ module fas_tb;
     if (frames_on_planes(4, 7, window_b, window_b + 400) == 0)
       fail("registers: planes 4 to 7 carried no frames with weight 255 on planes 0 to 3");
     plane_counters();
+
+    // The refused transfers above set the flag, and nothing since has cleared it
+    reg_expect(ADDR_STATUS, 1, "STATUS after the ERROR responses, traffic and writes elsewhere");
+    status_expected = 1;
+    status_flag();
   endtask
 
   // The plane counters after traffic on every plane, with writes to them and
@@ -1975,11 +2158,11 @@ module fas_tb;
       reg_write(ADDR_PLANE_FRAMES + 4 * plane, ~first_beats_before(plane, cycle));
       reg_write(ADDR_PLANE_FRAMES + 4 * plane, 0);
     end
-    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+    for (int unsigned address = 32'h0E4; address <= 32'h0FC; address += 4)
       reg_write(address, 32'hFFFF_FFFF);
     plane_frames_finish(plane_frames_start(1), "registers, plane counters after writes", total);
     $display("registers: PLANE_FRAMES add up to %0d after traffic on every plane", total);
-    for (int unsigned address = 32'h0E0; address <= 32'h0FC; address += 4)
+    for (int unsigned address = 32'h0E4; address <= 32'h0FC; address += 4)
       reg_expect(address, 0, "unlisted offset after traffic and a write");
     for (int plane = 0; plane < PLANES; plane++)
       reg_expect(ADDR_WEIGHT + 4 * plane, 0, $sformatf("WEIGHT[%0d] after writes to the plane counters", plane));
@@ -2144,6 +2327,7 @@ module fas_tb;
       "backlog16": run_backlog16();
       "reset": run_reset();
       "registers": run_registers();
+      "status": run_status();
       "collisions": run_collisions();
       "starve": run_starve();
       default: fail($sformatf("no run named %s", test_name));
