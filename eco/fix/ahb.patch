diff --git a/rtl/fas_top_ahb.sv b/rtl/fas_top_ahb.sv
--- a/rtl/fas_top_ahb.sv
+++ b/rtl/fas_top_ahb.sv
@@ -84,7 +84,9 @@
       read_pending <= read_accept;
       write_pending <= write_accept;
       error_pending <= error_accept;
-      ahb_hreadyout <= ports_enable & !read_accept & !error_accept;
+      // A transfer refused in the last cycle of ports_enable still gets the
+      // second cycle of its ERROR response, so a reset never cuts one in half.
+      ahb_hreadyout <= (ports_enable | error_pending) & !read_accept & !error_accept;
       ahb_hresp <= error_accept | error_pending;
       ahb_hrdata <= read_pending ? read_value : '0;
     end
diff --git a/tb/fas_tb.sv b/tb/fas_tb.sv
--- a/tb/fas_tb.sv
+++ b/tb/fas_tb.sv
@@ -264,6 +264,8 @@
       ready_low_cycles[port] = 0;
     end
 
+  bit error_first_cycle = 0;
+
   // Cycles of the first beats at each plane port since the logic's last reset
   longint first_beats [PLANES][$];
 
@@ -275,6 +277,13 @@
     return at >= reset_fall + 5 && (!released() || at <= reset_rise + RESET_LATENCY - 1);
   endfunction
 
+  // A read or a refused transfer taken in cycle E + 5 holds hreadyout low in
+  // the first ready cycle.
+  function automatic bit ahb_taken_before_ready();
+    return ahb.data_phase != null && !ahb.data_phase.other_slave &&
+           ahb.data_phase.taken == reset_rise + RESET_LATENCY - 1;
+  endfunction
+
   function automatic bit restart_high_window(longint at);
     return at >= reset_fall + 5 && (!released() || at < reset_rise + RESET_LATENCY + RESTART_CYCLES);
   endfunction
@@ -311,15 +320,17 @@
     // reset timing at the ports
     judged = cycle >= 7;
     ready_low = ready_low_window(cycle);
+    // hreadyout may end an ERROR response in F + 5
     if (ready_low) begin
-      if (host_ready !== '0 || credit_ready !== '0 || ahb_hreadyout !== 1'b0)
+      if (host_ready !== '0 || credit_ready !== '0 ||
+          (ahb_hreadyout !== 1'b0 && !(cycle == reset_fall + 5 && ahb_hresp === 1'b1)))
         fail($sformatf("ready high while the block is in reset (host %b, credit %b, hreadyout %b)",
                        host_ready, credit_ready, ahb_hreadyout));
     end else if (judged && $isunknown({host_ready, credit_ready})) begin
       fail($sformatf("ready unknown (host %b, credit %b)", host_ready, credit_ready));
     end
     if (released() && cycle == reset_rise + RESET_LATENCY) begin
-      if (host_ready !== '1 || ahb_hreadyout !== 1'b1)
+      if (host_ready !== '1 || (ahb_hreadyout !== 1'b1 && !ahb_taken_before_ready()))
         fail($sformatf("host ready %b and hreadyout %b in the first cycle after reset, expected all high",
                        host_ready, ahb_hreadyout));
       first_taken_cycle = cycle;
@@ -402,6 +413,18 @@
       credit_limit[plane] = limit;
     end
 
+    // Two-cycle ERROR response, judged across the block's reset as the bus
+    // keeps running, from the end of the first reset, before which the
+    // slave's outputs hold any value
+    if (judged && !$isunknown({ahb_hreadyout, ahb_hresp})) begin
+      if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
+        fail($sformatf("AHB-Lite: ERROR response cut short, hreadyout %b and hresp %b after its first cycle",
+                       ahb_hreadyout, ahb_hresp));
+      if (!error_first_cycle && ahb_hresp && ahb_hreadyout)
+        fail("AHB-Lite: ERROR response ends without its first cycle");
+      error_first_cycle = ahb_hresp && !ahb_hreadyout;
+    end
+
     // management bus
     ahb.step(judged && !ready_low, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_hsel, ahb_haddr,
              ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready);
@@ -2314,6 +2337,91 @@
       fail("starve: the protected 16-beat frame went after every frame of slices 2 and 3");
   endtask
 
+  // One transfer with its address phase in cycle F + offset of a reset of
+  // the block alone. A transfer whose data phase reaches the ready outputs'
+  // fall in F + 5 meets the reset and ends with OKAY in E + 6, reading zero,
+  // but an ERROR begun in F + 4 still ends in F + 5.
+  task automatic transfer_at_fall(bit write, int unsigned address, int size, int offset);
+    fas_tb_ahb_transfer transfer;
+    bit refused;
+    bit whole;
+    longint ended;
+    string what;
+    refused = size != 2 || address[1:0] != 2'b00 || address >= 32'h100;
+    whole = offset <= (refused || write ? 3 : 2);
+    reset_request = 1;
+    wait_cycles(1);
+    wait_until(reset_fall + offset - 1);
+    transfer = ahb.start(write, address, 32'h0000_0005, size);
+    wait_until(reset_fall + 4);
+    reset_request = 0;
+    ahb_wait(transfer);
+    ended = whole ? reset_fall + offset + (write && !refused ? 1 : 2) : reset_rise + RESET_LATENCY;
+    what = $sformatf("%s of %h with hsize %0d, address phase in F + %0d", direction(write), address, size,
+                     transfer.taken - reset_fall);
+    $display("%s: %s ended in cycle F + %0d with hresp %0b in %0d cycles", test_name, what,
+             transfer.ended - reset_fall, transfer.error, transfer.error_cycles);
+    if (transfer.taken != reset_fall + offset)
+      fail($sformatf("%s: expected the address phase in F + %0d", what, offset));
+    else if (transfer.ended != ended || transfer.error != (refused && whole))
+      fail($sformatf("%s: ended in cycle %0d with hresp %0b, expected cycle %0d with %s", what,
+                     transfer.ended, transfer.error, ended, refused && whole ? "ERROR" : "OKAY"));
+    else if (!whole && !write && transfer.rdata != 0)
+      fail($sformatf("%s: read %h across the reset, expected zero", what, transfer.rdata));
+    reg_expect(ADDR_STATUS, 0, "STATUS after the reset");
+    wait_until(reset_rise + RESET_LATENCY + RESTART_CYCLES + 2);
+  endtask
+
+  // A refused transfer with its address phase in cycle E + 5, behind another
+  // slave's data phase that ends there with hready high. The logic is out of
+  // reset, so it gets its ERROR in E + 6 and E + 7 and sets the flag.
+  task automatic refused_at_rise(bit write, int unsigned address, int size);
+    fas_tb_ahb_transfer other;
+    fas_tb_ahb_transfer transfer;
+    string what;
+    reset_request = 1;
+    wait_cycles(1);
+    wait_until(reset_fall + 1);
+    reset_request = 0;
+    wait_until(reset_fall + 3);
+    other = ahb.start_other(int'(reset_rise - reset_fall));
+    transfer = ahb.start(write, address, 32'h0000_0005, size);
+    ahb_wait(transfer);
+    what = $sformatf("%s of %h with hsize %0d, address phase in E + %0d", direction(write), address, size,
+                     transfer.taken - reset_rise);
+    $display("%s: %s ended in cycle E + %0d with hresp %0b in %0d cycles", test_name, what,
+             transfer.ended - reset_rise, transfer.error, transfer.error_cycles);
+    if (transfer.taken != reset_rise + 5)
+      fail($sformatf("%s: expected the address phase in E + 5", what));
+    else if (!transfer.error || transfer.ended != reset_rise + 7)
+      fail($sformatf("%s: ended in cycle %0d with hresp %0b, expected ERROR in cycles %0d and %0d", what,
+                     transfer.ended, transfer.error, reset_rise + 6, reset_rise + 7));
+    reg_expect(ADDR_STATUS, 1, "STATUS after an ERROR in E + 6 and E + 7");
+    reg_write(ADDR_STATUS, 1);
+    reg_expect(ADDR_STATUS, 0, "STATUS after a write of 1");
+    wait_until(reset_rise + RESET_LATENCY + RESTART_CYCLES + 2);
+  endtask
+
+  // Refused reads and writes near a reset, with a legal transfer of each
+  // kind beside them. They follow the reset run's own resets.
+  task automatic reset_errors();
+    transfer_at_fall(0, 32'h100, 2, 2);
+    transfer_at_fall(0, 32'h100, 2, 4);
+    refused_at_rise(0, 32'h100, 2);
+    transfer_at_fall(0, ADDR_TIMEOUT, 2, 3);
+    transfer_at_fall(0, 32'h100, 2, 3);
+    transfer_at_fall(0, ADDR_TIMEOUT, 0, 3);
+    transfer_at_fall(0, ADDR_ID + 2, 2, 3);
+    transfer_at_fall(1, ADDR_TIMEOUT, 0, 2);
+    transfer_at_fall(1, ADDR_TIMEOUT, 0, 4);
+    refused_at_rise(1, ADDR_TIMEOUT, 0);
+    transfer_at_fall(1, ADDR_TIMEOUT, 2, 3);
+    transfer_at_fall(1, ADDR_TIMEOUT, 0, 3);
+    transfer_at_fall(1, ADDR_TIMEOUT, 1, 3);
+    transfer_at_fall(1, 32'h110, 2, 3);
+    transfer_at_fall(1, ADDR_STATUS + 2, 2, 3);
+  endtask
+
   initial begin : run_program
     wait (scoreboard != null);
     case (test_name)
@@ -2325,7 +2433,10 @@
       "credit_early": run_credit_early();
       "two_planes": run_two_planes();
       "backlog16": run_backlog16();
-      "reset": run_reset();
+      "reset": begin
+        run_reset();
+        reset_errors();
+      end
       "registers": run_registers();
       "status": run_status();
       "collisions": run_collisions();
