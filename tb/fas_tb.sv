// Self-checking top-level testbench of fas_top

module fas_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fas_tb_pkg::*;
  import fas_tb_host_pkg::*;
  import fas_tb_adapter_pkg::*;
  import fas_tb_egress_pkg::*;
  import fas_tb_ahb_pkg::*;

  typedef int int_list_t[$];

  localparam int unsigned ADDR_ID = 32'h000;
  localparam int unsigned ADDR_CONFIG = 32'h004;
  localparam int unsigned ADDR_TIMEOUT = 32'h010;
  localparam int unsigned ADDR_WEIGHT = 32'h020;
  localparam int unsigned ADDR_PACKETS = 32'h080;
  localparam int unsigned ADDR_ERRORS = 32'h090;
  localparam int unsigned ADDR_FRAMES = 32'h0A0;
  localparam int unsigned ADDR_DECISIONS = 32'h0B0;
  localparam int unsigned ADDR_REFUSALS = 32'h0B4;
  localparam int unsigned ADDR_BACKLOG = 32'h0B8;
  localparam int unsigned BLOCK_ID = 32'h4641_5301;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PORTS-1:0] host_valid = '0;
  logic [PORTS-1:0] host_sop = '0;
  logic [PORTS-1:0] host_eop = '0;
  logic [PORTS-1:0] host_ready;
  logic [255:0] host_data [PORTS];
  logic [7:0] host_dest [PORTS];
  logic [3:0] host_len [PORTS];

  logic [PLANES-1:0] plane_valid;
  logic [PLANES-1:0] plane_sof;
  logic [PLANES-1:0] plane_eof;
  logic [PLANES-1:0] plane_restart;
  logic [255:0] plane_data [PLANES];
  logic [63:0] plane_header [PLANES];

  logic [PLANES-1:0] credit_valid = '0;
  logic [PLANES-1:0] credit_ready;
  logic [7:0] credit_dest [PLANES];
  logic [7:0] credit_limit [PLANES];

  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      host_data[port] = '0;
      host_dest[port] = '0;
      host_len[port] = '0;
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      credit_dest[plane] = '0;
      credit_limit[plane] = '0;
    end
  end

  fas_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host0_valid(host_valid[0]),
    .host0_data(host_data[0]),
    .host0_sop(host_sop[0]),
    .host0_eop(host_eop[0]),
    .host0_dest(host_dest[0]),
    .host0_len(host_len[0]),
    .host0_ready(host_ready[0]),
    .host1_valid(host_valid[1]),
    .host1_data(host_data[1]),
    .host1_sop(host_sop[1]),
    .host1_eop(host_eop[1]),
    .host1_dest(host_dest[1]),
    .host1_len(host_len[1]),
    .host1_ready(host_ready[1]),
    .host2_valid(host_valid[2]),
    .host2_data(host_data[2]),
    .host2_sop(host_sop[2]),
    .host2_eop(host_eop[2]),
    .host2_dest(host_dest[2]),
    .host2_len(host_len[2]),
    .host2_ready(host_ready[2]),
    .host3_valid(host_valid[3]),
    .host3_data(host_data[3]),
    .host3_sop(host_sop[3]),
    .host3_eop(host_eop[3]),
    .host3_dest(host_dest[3]),
    .host3_len(host_len[3]),
    .host3_ready(host_ready[3]),
    .plane0_valid(plane_valid[0]),
    .plane0_sof(plane_sof[0]),
    .plane0_eof(plane_eof[0]),
    .plane0_data(plane_data[0]),
    .plane0_header(plane_header[0]),
    .plane0_restart(plane_restart[0]),
    .plane1_valid(plane_valid[1]),
    .plane1_sof(plane_sof[1]),
    .plane1_eof(plane_eof[1]),
    .plane1_data(plane_data[1]),
    .plane1_header(plane_header[1]),
    .plane1_restart(plane_restart[1]),
    .plane2_valid(plane_valid[2]),
    .plane2_sof(plane_sof[2]),
    .plane2_eof(plane_eof[2]),
    .plane2_data(plane_data[2]),
    .plane2_header(plane_header[2]),
    .plane2_restart(plane_restart[2]),
    .plane3_valid(plane_valid[3]),
    .plane3_sof(plane_sof[3]),
    .plane3_eof(plane_eof[3]),
    .plane3_data(plane_data[3]),
    .plane3_header(plane_header[3]),
    .plane3_restart(plane_restart[3]),
    .plane4_valid(plane_valid[4]),
    .plane4_sof(plane_sof[4]),
    .plane4_eof(plane_eof[4]),
    .plane4_data(plane_data[4]),
    .plane4_header(plane_header[4]),
    .plane4_restart(plane_restart[4]),
    .plane5_valid(plane_valid[5]),
    .plane5_sof(plane_sof[5]),
    .plane5_eof(plane_eof[5]),
    .plane5_data(plane_data[5]),
    .plane5_header(plane_header[5]),
    .plane5_restart(plane_restart[5]),
    .plane6_valid(plane_valid[6]),
    .plane6_sof(plane_sof[6]),
    .plane6_eof(plane_eof[6]),
    .plane6_data(plane_data[6]),
    .plane6_header(plane_header[6]),
    .plane6_restart(plane_restart[6]),
    .plane7_valid(plane_valid[7]),
    .plane7_sof(plane_sof[7]),
    .plane7_eof(plane_eof[7]),
    .plane7_data(plane_data[7]),
    .plane7_header(plane_header[7]),
    .plane7_restart(plane_restart[7]),
    .credit0_valid(credit_valid[0]),
    .credit0_dest(credit_dest[0]),
    .credit0_limit(credit_limit[0]),
    .credit0_ready(credit_ready[0]),
    .credit1_valid(credit_valid[1]),
    .credit1_dest(credit_dest[1]),
    .credit1_limit(credit_limit[1]),
    .credit1_ready(credit_ready[1]),
    .credit2_valid(credit_valid[2]),
    .credit2_dest(credit_dest[2]),
    .credit2_limit(credit_limit[2]),
    .credit2_ready(credit_ready[2]),
    .credit3_valid(credit_valid[3]),
    .credit3_dest(credit_dest[3]),
    .credit3_limit(credit_limit[3]),
    .credit3_ready(credit_ready[3]),
    .credit4_valid(credit_valid[4]),
    .credit4_dest(credit_dest[4]),
    .credit4_limit(credit_limit[4]),
    .credit4_ready(credit_ready[4]),
    .credit5_valid(credit_valid[5]),
    .credit5_dest(credit_dest[5]),
    .credit5_limit(credit_limit[5]),
    .credit5_ready(credit_ready[5]),
    .credit6_valid(credit_valid[6]),
    .credit6_dest(credit_dest[6]),
    .credit6_limit(credit_limit[6]),
    .credit6_ready(credit_ready[6]),
    .credit7_valid(credit_valid[7]),
    .credit7_dest(credit_dest[7]),
    .credit7_limit(credit_limit[7]),
    .credit7_ready(credit_ready[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models
  fas_tb_host host [PORTS];
  fas_tb_port_monitor port_monitor [PORTS];
  fas_tb_adapter adapter [PLANES];
  fas_tb_plane_monitor plane_monitor [PLANES];
  fas_tb_scoreboard scoreboard;
  fas_tb_ahb ahb;

  string test_name;
  longint unsigned seed;
  real period_ns;
  longint watchdog_cycles = 20000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scoreboard = new();
    for (int port = 0; port < PORTS; port++) begin
      host[port] = new(port, seed);
      port_monitor[port] = new(port);
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      adapter[plane] = new(plane, seed);
      plane_monitor[plane] = new(plane, adapter[plane], scoreboard);
    end
    ahb = new(seed);
  end

  // Clock from +period_ns
  initial begin
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Reset bookkeeping. Edge F is the first to sample rst_n low and edge E
  // the first to sample it high. Ports are ready from E + RESET_LATENCY.
  bit reset_request = 1;
  longint reset_fall = 1;
  longint reset_rise = 0;
  int resets_done = 0;
  bit restart_seen = 0;
  bit first_taken [PORTS];
  longint first_taken_cycle = -1;
  longint ready_low_cycles [PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      first_taken[port] = 0;
      ready_low_cycles[port] = 0;
    end

  function automatic bit released();
    return reset_rise > reset_fall;
  endfunction

  function automatic bit ready_low_window(longint at);
    return at >= reset_fall + 5 && (!released() || at <= reset_rise + RESET_LATENCY - 1);
  endfunction

  function automatic bit restart_high_window(longint at);
    return at >= reset_fall + 5 && (!released() || at < reset_rise + RESET_LATENCY + RESTART_CYCLES);
  endfunction

  // All models act at the falling edge: they see the outputs of the
  // current cycle and drive the inputs that the next rising edge samples.
  always @(negedge clk) begin : tick
    host_beat_t beat;
    fas_tb_packet packet;
    bit valid;
    bit taken;
    bit judged;
    bit ready_low;
    int beats_of_port [PORTS];
    logic [7:0] dest;
    logic [7:0] limit;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // reset pin
    if (reset_request && rst_n) begin
      rst_n = 1'b0;
      reset_fall = cycle + 1;
    end else if (!reset_request && !rst_n) begin
      rst_n = 1'b1;
      reset_rise = cycle + 1;
    end

    // reset timing at the ports
    judged = cycle >= 7;
    ready_low = ready_low_window(cycle);
    if (ready_low) begin
      if (host_ready !== '0 || credit_ready !== '0 || ahb_hreadyout !== 1'b0)
        fail($sformatf("ready high while the block is in reset (host %b, credit %b, hreadyout %b)",
                       host_ready, credit_ready, ahb_hreadyout));
    end else if (judged && $isunknown({host_ready, credit_ready})) begin
      fail($sformatf("ready unknown (host %b, credit %b)", host_ready, credit_ready));
    end
    if (released() && cycle == reset_rise + RESET_LATENCY) begin
      if (host_ready !== '1 || ahb_hreadyout !== 1'b1)
        fail($sformatf("host ready %b and hreadyout %b in the first cycle after reset, expected all high",
                       host_ready, ahb_hreadyout));
      first_taken_cycle = cycle;
    end
    if (restart_high_window(cycle) && plane_restart !== '1)
      fail($sformatf("restart %b, expected high on every plane", plane_restart));
    if (judged && (credit_ready & plane_restart) != '0)
      fail($sformatf("credit ready %b while restart is %b", credit_ready, plane_restart));
    if (released() && cycle == reset_rise + RESET_LATENCY + RESTART_CYCLES) begin
      if (plane_restart !== '0)
        fail($sformatf("restart %b is still high %0d cycles after the ports became ready",
                       plane_restart, RESTART_CYCLES));
      if (credit_ready !== '1)
        fail($sformatf("credit ready %b in the first cycle after restart, expected all high",
                       credit_ready));
    end
    if (cycle == reset_fall + 5) begin
      for (int port = 0; port < PORTS; port++) begin
        host[port].block_reset();
        port_monitor[port].block_reset();
      end
    end

    // host ports
    for (int port = 0; port < PORTS; port++) begin
      host[port].step_generate();
      host[port].step_drive(host_ready[port] === 1'b1, valid, beat, taken);
      host_valid[port] = valid;
      host_sop[port] = beat.sop;
      host_eop[port] = beat.eop;
      host_dest[port] = beat.dest;
      host_len[port] = beat.len;
      host_data[port] = beat.data;
      if (cycle == first_taken_cycle)
        first_taken[port] = taken;
      if (host_ready[port] !== 1'b1)
        ready_low_cycles[port]++;
      if (taken) begin
        packet = port_monitor[port].beat(beat);
        if (packet != null)
          scoreboard.accept(packet);
      end
    end

    // plane ports
    if (judged) begin
      if ((|plane_restart) && !restart_seen)
        scoreboard.restart();
      restart_seen = |plane_restart;
      foreach (beats_of_port[port])
        beats_of_port[port] = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        int port;
        port = plane_monitor[plane].sample(plane_restart[plane], plane_valid[plane], plane_sof[plane],
                                           plane_eof[plane], plane_data[plane], plane_header[plane]);
        if (port >= 0) begin
          beats_of_port[port]++;
          if (beats_of_port[port] == 2)
            fail($sformatf("two beats of frames from port %0d in one cycle", port));
        end
      end
    end

    // credit ports
    for (int plane = 0; plane < PLANES; plane++) begin
      adapter[plane].step(!judged || plane_restart[plane] !== 1'b0, credit_ready[plane] === 1'b1,
                          valid, dest, limit);
      credit_valid[plane] = valid;
      credit_dest[plane] = dest;
      credit_limit[plane] = limit;
    end

    // management bus
    ahb.step(judged && !ready_low, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_hsel, ahb_haddr,
             ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready);
  end

  // Common tasks of the runs
  function automatic int_list_t span(int first, int count, int step = 1);
    int_list_t list;
    for (int index = 0; index < count; index++)
      list.push_back(first + index * step);
    return list;
  endfunction

  function automatic void credit(int_list_t dests, int capacity, int ceiling = -1,
                                 int first_plane = 0, int last_plane = PLANES - 1);
    for (int plane = first_plane; plane <= last_plane; plane++)
      adapter[plane].serve(dests, capacity, ceiling);
  endfunction

  function automatic void stagger_credit();
    for (int plane = 0; plane < PLANES; plane++)
      adapter[plane].stagger = 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic ahb_wait(fas_tb_ahb_transfer transfer);
    while (!transfer.done)
      @(posedge clk);
  endtask

  task automatic reg_write(int unsigned address, int unsigned data);
    fas_tb_ahb_transfer transfer;
    transfer = ahb.start(1, address, data);
    ahb_wait(transfer);
    if (transfer.error)
      fail($sformatf("AHB: write of %h to %h got ERROR", data, address));
  endtask

  task automatic reg_read(int unsigned address, output int unsigned data);
    fas_tb_ahb_transfer transfer;
    transfer = ahb.start(0, address, 0);
    ahb_wait(transfer);
    if (transfer.error)
      fail($sformatf("AHB: read of %h got ERROR", address));
    data = transfer.rdata;
  endtask

  task automatic reg_expect(int unsigned address, int unsigned expected, string name);
    int unsigned data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic reg_expect_error(bit write, int unsigned address, int size, string what);
    fas_tb_ahb_transfer transfer;
    transfer = ahb.start(write, address, 32'h0000_0005, size);
    ahb_wait(transfer);
    if (!transfer.error)
      fail($sformatf("AHB: %s (%s of %h, hsize %0d) got OKAY, expected ERROR", what,
                     direction(write), address, size));
  endtask

  task automatic wait_hosts_quiet(int limit);
    longint start;
    bit quiet;
    start = cycle;
    do begin
      quiet = 1;
      foreach (host[port])
        if (!host[port].quiet())
          quiet = 0;
      if (!quiet)
        @(posedge clk);
    end while (!quiet && cycle - start < limit);
    if (!quiet)
      fail($sformatf("host queues still hold beats after %0d cycles", limit));
  endtask

  // Stops the generators and waits until every accepted packet is delivered
  task automatic drain(int limit);
    longint start;
    bit quiet;
    foreach (host[port])
      host[port].stop();
    start = cycle;
    do begin
      quiet = scoreboard.pending == 0 && scoreboard.held_total == 0;
      foreach (host[port])
        if (!host[port].quiet())
          quiet = 0;
      if (!quiet)
        @(posedge clk);
    end while (!quiet && cycle - start < limit);
    if (!quiet)
      fail($sformatf("%0d packets still undelivered %0d cycles after traffic stopped",
                     scoreboard.pending, limit));
  endtask

  // Port rates over a window of traffic
  real port_rate [PORTS];
  int queue_start [PORTS];
  int queue_end [PORTS];

  task automatic measure_ports(int window, string label, bit check_offer);
    longint start_beats [PORTS];
    longint start_low [PORTS];
    longint start;
    real total;
    int unsigned decisions [2];
    int unsigned refusals [2];
    reg_read(ADDR_DECISIONS, decisions[0]);
    reg_read(ADDR_REFUSALS, refusals[0]);
    start = cycle;
    foreach (host[port]) begin
      start_beats[port] = host[port].accepted_beats;
      start_low[port] = ready_low_cycles[port];
      queue_start[port] = host[port].queued_beats;
    end
    wait_cycles(window);
    total = 0.0;
    foreach (host[port]) begin
      port_rate[port] = real'(host[port].accepted_beats - start_beats[port]) / real'(cycle - start);
      queue_end[port] = host[port].queued_beats;
      total += port_rate[port];
      $display("%s: port %0d accepted %0.3f beats a cycle, ready low in %0d cycles (queue %0d -> %0d beats)",
               label, port, port_rate[port], ready_low_cycles[port] - start_low[port], queue_start[port],
               queue_end[port]);
      if (check_offer && host[port].generating && queue_end[port] > queue_start[port] + 24)
        fail($sformatf("%s: port %0d fell behind its offered %0.3f beats a cycle (queue grew from %0d to %0d beats)",
                       label, port, real'(host[port].rate_milli) / 1000.0, queue_start[port],
                       queue_end[port]));
    end
    reg_read(ADDR_DECISIONS, decisions[1]);
    reg_read(ADDR_REFUSALS, refusals[1]);
    $display("%s: all ports %0.3f beats a cycle over %0d cycles, %0d decisions and %0d refusals",
             label, total, cycle - start, decisions[1] - decisions[0], refusals[1] - refusals[0]);
  endtask

  // Until every listed destination has a limit on every plane in the range
  task automatic wait_credit(int_list_t dests, int first_plane = 0, int last_plane = PLANES - 1);
    bit missing;
    longint start;
    start = cycle;
    do begin
      missing = 0;
      for (int plane = first_plane; plane <= last_plane; plane++)
        foreach (dests[index])
          if (adapter[plane].granted[dests[index]] == 0)
            missing = 1;
      if (missing)
        @(posedge clk);
    end while (missing && cycle - start < 4000);
    if (missing)
      fail("credit limits never reached every destination");
  endtask

  // A null handle is tested on its own, because both sides of && may be evaluated
  function automatic bit is_delivered(fas_tb_packet packet);
    if (packet == null)
      return 0;
    return packet.delivered;
  endfunction

  int contexts = 0;
  int open_limit = 0;

  task automatic read_config();
    int unsigned value;
    reg_read(ADDR_CONFIG, value);
    contexts = int'(value[7:0]);
    open_limit = contexts < SLOTS - SLOT_RESERVE ? contexts : SLOTS - SLOT_RESERVE;
    if (contexts < 16 || contexts > 48)
      fail($sformatf("CONFIG gives %0d contexts, outside 16 to 48", contexts));
    if (value[15:8] != 8'h84 || value[31:16] != 16'h0)
      fail($sformatf("CONFIG reads %h, expected 4 slices and 8 planes in bits 15:8", value));
  endtask

  // Frames of one port and destination must have these packet lengths
  function automatic void expect_frames(int port, int dest, string expected, longint from = 0);
    string seen;
    seen = scoreboard.compositions(port, dest, from);
    if (seen != expected)
      fail($sformatf("port %0d, destination %0d: frames %s, expected %s", port, dest, seen, expected));
  endfunction

  // Counts the frames of the listed destinations, sent from a given cycle on,
  // that hold other than the given number of packets
  function automatic int frames_not_holding(int_list_t dests, int packets, longint from, bit skip_last);
    bit wanted [DESTS];
    int last_seq [PORTS][DESTS];
    int count;
    foreach (wanted[dest])
      wanted[dest] = 0;
    foreach (dests[index])
      wanted[dests[index]] = 1;
    foreach (last_seq[port, dest])
      last_seq[port][dest] = -1;
    foreach (scoreboard.log[index])
      if (wanted[scoreboard.log[index].dest] && scoreboard.log[index].sof_cycle >= from)
        last_seq[scoreboard.log[index].port][scoreboard.log[index].dest] = scoreboard.log[index].seq;
    count = 0;
    foreach (scoreboard.log[index]) begin
      fas_tb_frame frame;
      frame = scoreboard.log[index];
      if (!wanted[frame.dest] || frame.sof_cycle < from)
        continue;
      if (skip_last && frame.seq == last_seq[frame.port][frame.dest])
        continue;
      if (frame.packets != packets) begin
        if (count < 4)
          $display("  frame seq %0d from port %0d for destination %0d holds %0d packets",
                   frame.seq, frame.port, frame.dest, frame.packets);
        count++;
      end
    end
    return count;
  endfunction

  function automatic int frames_on_planes(int first_plane, int last_plane, longint from, longint to);
    int count;
    count = 0;
    foreach (scoreboard.log[index])
      if (scoreboard.log[index].plane >= first_plane && scoreboard.log[index].plane <= last_plane &&
          scoreboard.log[index].sof_cycle >= from && scoreboard.log[index].sof_cycle < to)
        count++;
    return count;
  endfunction

  // Reset and the first access after it
  task automatic start_run();
    fas_tb_ahb_transfer transfer;
    wait_until(reset_fall + 7);
    transfer = ahb.start(0, ADDR_ID, 0);
    wait_cycles(2);
    reset_request = 0;
    ahb_wait(transfer);
    if (transfer.taken != reset_rise + RESET_LATENCY || transfer.rdata !== BLOCK_ID || transfer.error)
      fail($sformatf("first AHB read of ID taken in cycle %0d (expected %0d) with %h",
                     transfer.taken, reset_rise + RESET_LATENCY, transfer.rdata));
  endtask

  task automatic finish_run();
    int frames_total;
    string planes;
    reg_write(ADDR_TIMEOUT, 0);
    drain(4000);
    wait_cycles(40);
    frames_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(ADDR_PACKETS + 4 * port, port_monitor[port].legal, $sformatf("PACKETS[%0d]", port));
      reg_expect(ADDR_ERRORS + 4 * port, port_monitor[port].dropped, $sformatf("ERRORS[%0d]", port));
      reg_expect(ADDR_FRAMES + 4 * port, scoreboard.frames_from_port[port],
                 $sformatf("FRAMES[%0d]", port));
      frames_total += scoreboard.frames_from_port[port];
    end
    reg_expect(ADDR_DECISIONS, frames_total, "DECISIONS");
    reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
    scoreboard.final_check();
    planes = "";
    foreach (scoreboard.frames_on_plane[plane])
      planes = {planes, $sformatf(" %0d", scoreboard.frames_on_plane[plane])};
    $display("%s: %0d packets in %0d frames delivered; frames on planes 0 to 7:%s", test_name,
             scoreboard.packets_delivered, frames_total, planes);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Sustained 200G on all ports with 4-beat packets, then a burst of
  // descriptors in every slice for the decision rate
  task automatic run_workload();
    int_list_t dests;
    real beats_rate;
    fas_tb_ahb_transfer backlog_start;
    fas_tb_ahb_transfer decisions_start;
    fas_tb_ahb_transfer decisions_end;
    fas_tb_ahb_transfer backlog_end;
    int_list_t slice_dests [PORTS];
    real decisions_rate;

    dests = span(0, DESTS);
    stagger_credit();
    credit(dests, 64);
    start_run();
    wait_credit(dests);
    foreach (host[port])
      host[port].traffic(919, 4, 4, dests, 0, -1);
    wait_cycles(300);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    measure_ports(2000, "workload", 1);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    beats_rate = 0.0;
    foreach (port_rate[port])
      beats_rate += port_rate[port];
    $display("FIGURE host_beats_per_cycle %0.3f", beats_rate);

    // Frames open in every slice, then all closed at once, while the ports
    // go on at full rate with one 4-beat frame every fourth cycle, which is
    // each slice's share of the decisions. Each slice's destinations use
    // their own sequence and credit words.
    drain(2000);
    read_config();
    reg_write(ADDR_TIMEOUT, 1023);
    foreach (host[port]) begin
      for (int index = 0; index < 32; index++)
        slice_dests[port].push_back(16 * (index % 8) + 4 * port + index / 8);
      for (int index = 0; index < open_limit - 1; index++)
        void'(host[port].push_packet(slice_dests[port][index], 4));
    end
    wait_hosts_quiet(500);
    wait_cycles(20);
    reg_expect(ADDR_BACKLOG, 0, "BACKLOG with every frame still open");
    reg_write(ADDR_TIMEOUT, 0);
    foreach (host[port])
      host[port].traffic(1000, 4, 4, slice_dests[port], 1, 24);
    wait_cycles(16);
    backlog_start = ahb.start(0, ADDR_BACKLOG, 0);
    decisions_start = ahb.start(0, ADDR_DECISIONS, 0);
    ahb_wait(decisions_start);
    wait_until(decisions_start.taken + 48);
    decisions_end = ahb.start(0, ADDR_DECISIONS, 0);
    backlog_end = ahb.start(0, ADDR_BACKLOG, 0);
    ahb_wait(backlog_end);
    decisions_rate = real'(decisions_end.rdata - decisions_start.rdata) /
                     real'(decisions_end.taken - decisions_start.taken);
    $display("workload: BACKLOG %h at cycle %0d and %h at cycle %0d, DECISIONS %0d to %0d",
             backlog_start.rdata, backlog_start.taken, backlog_end.rdata, backlog_end.taken,
             decisions_start.rdata, decisions_end.rdata);
    for (int slice = 0; slice < PORTS; slice++)
      if (backlog_start.rdata[8 * slice +: 8] == 8'd0 || backlog_end.rdata[8 * slice +: 8] == 8'd0)
        fail($sformatf("slice %0d had no descriptors waiting at an end of the decision window", slice));
    $display("FIGURE decisions_per_cycle %0.3f", decisions_rate);
  endtask

  // Booking rule of the scheduler
  // Cycles are those of the plane pins, where a decision in cycle u can start
  // a frame in u + 12 at the earliest, and a phase is a parity of the start
  // cycle. Buffer halves are not seen at the ports. Where they are not known,
  // a phase whose odd run the frame could continue may or may not cost
  // RUN_PENALTY.
  longint phase_free [PORTS][2];
  bit phase_used [PORTS][2];
  bit phase_odd [PORTS][2];
  int phase_half [PORTS][2];
  longint decision_latency [PORTS];

  function automatic void clear_bookings();
    foreach (phase_free[port, parity]) begin
      phase_free[port][parity] = 0;
      phase_used[port][parity] = 0;
      phase_odd[port][parity] = 0;
      phase_half[port][parity] = -1;
    end
  endfunction

  function automatic longint earliest_start(longint decided);
    return decided + 2 + MIN_START;
  endfunction

  // Whether phase parity costs RUN_PENALTY to a frame starting in half half
  // (-1 when not known): 0 no, 1 yes, 2 either
  function automatic int penalty_option(int port, int parity, longint decided, int half);
    bit idle;
    if (!phase_used[port][parity] || !phase_odd[port][parity])
      return 0;
    idle = phase_free[port][parity] < earliest_start(decided);
    if (idle)
      return 0;
    if (half < 0 || phase_half[port][parity] < 0)
      return 2;
    if (phase_half[port][parity] != half)
      return 0;
    return 1;
  endfunction

  // A plane takes frames in the order they were decided, so it was free for
  // a frame from the end of the frame before it on that plane
  function automatic longint plane_free_before(int plane, longint start);
    longint free;
    free = 0;
    foreach (scoreboard.log[index])
      if (scoreboard.log[index].plane == plane && scoreboard.log[index].sof_cycle < start &&
          scoreboard.log[index].sof_cycle + 2 * scoreboard.log[index].beats > free)
        free = scoreboard.log[index].sof_cycle + 2 * scoreboard.log[index].beats;
    return free;
  endfunction

  // Start for a decision in cycle decided, with the plane free from
  // plane_free and the penalty taken on the phases set in penalty
  function automatic longint rule_start(int port, longint plane_free, longint decided, bit [1:0] penalty);
    longint best_cost;
    longint best_start;
    best_cost = -1;
    best_start = -1;
    for (int parity = 0; parity < 2; parity++) begin
      longint start;
      longint cost;
      start = earliest_start(decided);
      if (plane_free > start)
        start = plane_free;
      if (phase_free[port][parity] + 2 * penalty[parity] > start)
        start = phase_free[port][parity] + 2 * penalty[parity];
      if (start % 2 != parity)
        start++;
      cost = start + RUN_PENALTY * penalty[parity];
      if (best_cost < 0 || cost < best_cost) begin
        best_cost = cost;
        best_start = start;
      end
    end
    return best_start;
  endfunction

  // The frame must start where the rule puts it for a decision in one of the
  // cycles first to last. A head that is refused in all of them, at the
  // horizon, is retried, and is decided within 6 cycles of the first cycle
  // in which it fits. Returns 1 when the start agrees, 0 when it does not.
  function automatic bit check_booking(fas_tb_packet packet, int half, longint first, longint last,
                                       bit quiet, string label);
    string expected;
    longint plane_free;
    longint fits;
    expected = "";
    fits = -1;
    plane_free = plane_free_before(packet.plane, packet.sof_cycle);
    for (longint decided = first; decided <= last || fits < 0 || fits > last && decided <= fits + 6;
         decided++) begin
      if (decided > last + HORIZON + MIN_START)
        break;
      for (int penalty = 0; penalty < 4; penalty++) begin
        longint candidate;
        bit allowed;
        allowed = 1;
        for (int parity = 0; parity < 2; parity++) begin
          int option;
          option = penalty_option(packet.port, parity, decided, half);
          if (option != 2 && penalty[parity] != option[0])
            allowed = 0;
        end
        if (!allowed)
          continue;
        candidate = rule_start(packet.port, plane_free, decided, 2'(penalty));
        if (candidate - earliest_start(decided) >= HORIZON)
          continue;
        if (fits < 0)
          fits = decided;
        if (candidate == packet.sof_cycle)
          return 1;
        expected = {expected, $sformatf(" %0d", candidate)};
      end
    end
    if (!quiet)
      fail($sformatf("%s: frame of %0d beats from port %0d started on plane %0d in cycle %0d; decided in cycles %0d to %0d it starts in one of%s",
                     label, packet.beats, packet.port, packet.plane, packet.sof_cycle, first, last, expected));
    return 0;
  endfunction

  function automatic void book(fas_tb_packet packet, int half);
    int parity;
    bit continues;
    parity = int'(packet.sof_cycle % 2);
    continues = phase_used[packet.port][parity] && packet.sof_cycle == phase_free[packet.port][parity];
    phase_odd[packet.port][parity] = (continues && phase_odd[packet.port][parity]) ^ packet.beats[0];
    phase_free[packet.port][parity] = packet.sof_cycle + 2 * packet.beats;
    phase_used[packet.port][parity] = 1;
    phase_half[packet.port][parity] = half < 0 ? -1 : half ^ int'(!packet.beats[0]);
  endfunction

  // Packets of 9 to 15 beats for one destination, so that each packet makes
  // a frame that the next one's sop closes, with gap idle cycles after each.
  // With dropped_dest set, every second packet follows a two-beat packet for
  // that destination whose len claims eight beats, right before its sop.
  function automatic int_list_t push_stream(int port, int dest, int count, int gap, fas_tb_random random,
                                            int dropped_dest = -1);
    int_list_t serials;
    for (int index = 0; index <= count; index++) begin
      if (dropped_dest >= 0 && index % 2 == 1)
        void'(host[port].push_packet(dropped_dest, 2, 7));
      serials.push_back(host[port].push_packet(dest, index == 0 || index == count ? 9 : random.range(9, 15)));
      host[port].push_idle(gap);
    end
    return serials;
  endfunction

  // Checks a stream's frames in the order they were decided. A first frame
  // that finds its planes and phases idle starts in u + 12, which gives the
  // cycles from a closing sop to the decision. Every later decision follows
  // its closing sop by as many, or by up to slack more: one for a credit
  // return that holds the head, three more when other slices compete.
  // With halves set, every frame opened on a tie of the write queues, so each
  // starts in the half after the previous frame's last beat. The first half
  // is tried both ways.
  task automatic check_stream(int port, int_list_t serials, bit calibrate, int slack, bit halves = 0);
    fas_tb_packet packets [$];
    longint start;
    longint saved_free [2];
    bit saved_used [2];
    bit saved_odd [2];
    int saved_half [2];
    int count;
    int agreed;
    int tries;
    string note;
    count = serials.size() - 1;
    start = cycle;
    do begin
      @(posedge clk);
      packets.delete();
      foreach (serials[index])
        packets.push_back(scoreboard.find(port, serials[index]));
    end while (!is_delivered(packets[count]) && cycle - start < 3000);
    foreach (packets[index])
      if (!is_delivered(packets[index])) begin
        fail($sformatf("booking: packet %0d of port %0d was not delivered", index, port));
        return;
      end
    if (calibrate)
      decision_latency[port] = packets[0].sof_cycle - earliest_start(packets[1].sop_cycle);
    for (int parity = 0; parity < 2; parity++) begin
      saved_free[parity] = phase_free[port][parity];
      saved_used[parity] = phase_used[port][parity];
      saved_odd[parity] = phase_odd[port][parity];
      saved_half[parity] = phase_half[port][parity];
    end
    tries = halves ? 3 : 1;
    for (int attempt = 0; attempt < tries; attempt++) begin
      int half;
      half = halves ? attempt % 2 : -1;
      for (int parity = 0; parity < 2; parity++) begin
        phase_free[port][parity] = saved_free[parity];
        phase_used[port][parity] = saved_used[parity];
        phase_odd[port][parity] = saved_odd[parity];
        phase_half[port][parity] = saved_half[parity];
      end
      book(packets[0], half);
      agreed = 0;
      for (int index = 1; index < count; index++) begin
        longint decided;
        if (half >= 0)
          half = half ^ int'(packets[index - 1].beats[0]);
        decided = packets[index + 1].sop_cycle + decision_latency[port];
        if (check_booking(packets[index], half, decided, decided + slack, attempt < tries - 1, "booking"))
          agreed++;
        else if (attempt < tries - 1)
          break;
        book(packets[index], half);
      end
      if (agreed == count - 1)
        break;
    end
    book(packets[count], -1);
    note = halves ? ", halves known" : "";
    $display("booking: port %0d, %0d frames, decisions %0d cycles after their closing sop%s", port,
             count, decision_latency[port], note);
  endtask

  task automatic wait_delivered(int port, int_list_t serials, ref fas_tb_packet packets [$]);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk);
      packets.delete();
      done = 1;
      foreach (serials[index]) begin
        packets.push_back(scoreboard.find(port, serials[index]));
        if (!is_delivered(packets[index]))
          done = 0;
      end
    end while (!done && cycle - start < 3000);
    if (!done)
      fail($sformatf("booking: packets of port %0d were not delivered", port));
  endtask

  // Slice 1 sends frames Q, P, Z, R and W for destinations with credit on
  // planes 6, 5, 4, 6 and 5 alone, and each packet closes the frame before
  // it for its destination. Slice 0's frame Y, for plane 4 alone, is decided
  // one cycle before Z and frees plane 4 when P ends, so Z takes plane 4
  // right after Y and continues P's odd run. R has odd length, which puts
  // W's first beat in the half of Z's last one, so W must not follow Z back
  // to back. Each row gives Q, P, Z, R and W's lengths and the idle cycles
  // after every packet.
  localparam int CONTINUATIONS [4][6] = '{'{15, 9, 10, 9, 9, 2}, '{15, 9, 8, 11, 9, 1},
                                          '{14, 9, 10, 11, 11, 1}, '{14, 9, 12, 11, 9, 2}};

  task automatic continuation(int row);
    int dests [8];
    int lengths [8];
    int closing [5];
    int_list_t serials;
    int_list_t leader;
    fas_tb_packet packets [$];
    fas_tb_packet leaders [$];
    int offset;
    int lead;
    dests = '{212, 216, 220, 212, 216, 220, 212, 216};
    lengths = '{CONTINUATIONS[row][0], CONTINUATIONS[row][1], CONTINUATIONS[row][2], CONTINUATIONS[row][3],
                CONTINUATIONS[row][4], 9, 9, 9};
    closing = '{3, 4, 5, 6, 7};

    // Y's closing sop one cycle before Z's
    offset = 0;
    foreach (lengths[index]) begin
      if (index == 5)
        lead = offset - 5;
      serials.push_back(host[1].push_packet(dests[index], lengths[index]));
      host[1].push_idle(CONTINUATIONS[row][5]);
      offset += lengths[index] + CONTINUATIONS[row][5];
    end
    host[0].push_idle(lead);
    leader.push_back(host[0].push_packet(248, 4));
    leader.push_back(host[0].push_packet(248, 13));

    wait_delivered(1, serials, packets);
    wait_delivered(0, leader, leaders);
    if (packets.size() != $size(lengths) || leaders.size() != 2)
      return;
    foreach (closing[index]) begin
      longint decided;
      decided = packets[closing[index]].sop_cycle + decision_latency[1];
      void'(check_booking(packets[index], -1, decided, decided + 1, 0, "continuation"));
      book(packets[index], -1);
    end
    for (int index = $size(closing); index < packets.size(); index++)
      book(packets[index], -1);
    foreach (leaders[index])
      book(leaders[index], -1);
  endtask

  // Each slice's first frames after reset on planes 1 and 6, then two slices
  // at once on planes 4 to 7, three cycles apart. Then each slice alone on
  // plane 2 with 8 idle cycles after each packet, which lets the write
  // queues drain before the next frame opens, and last the continuations.
  function automatic void credit_streams();
    foreach (host[port]) begin
      credit('{160 + 8 * port}, 96, -1, 1, 1);
      credit('{160 + 8 * port}, 96, -1, 6, 6);
      credit('{232 + 4 * port}, 96, -1, 2, 2);
    end
    credit('{200, 208}, 96, -1, 4, 7);
    credit('{212}, 96, -1, 6, 6);
    credit('{216}, 96, -1, 5, 5);
    credit('{220, 248}, 96, -1, 4, 4);
  endfunction

  task automatic booking_streams();
    fas_tb_random random;
    int_list_t serials [PORTS];
    random = new(seed * 7919 + 1);
    foreach (host[port]) begin
      wait_credit('{160 + 8 * port}, 1, 1);
      wait_credit('{160 + 8 * port}, 6, 6);
      serials[port] = push_stream(port, 160 + 8 * port, 40, 0, random);
      check_stream(port, serials[port], 1, 1);
    end
    wait_credit('{200, 208}, 4, 7);
    serials[0] = push_stream(0, 200, 60, 2, random);
    host[1].push_idle(3);
    serials[1] = push_stream(1, 208, 60, 2, random);
    fork
      check_stream(0, serials[0], 0, 4);
      check_stream(1, serials[1], 0, 4);
    join
    foreach (host[port]) begin
      wait_credit('{232 + 4 * port}, 2, 2);
      serials[port] = push_stream(port, 232 + 4 * port, 24, 8, random);
      check_stream(port, serials[port], 0, 1, 1);
    end
    wait_credit('{212}, 6, 6);
    wait_credit('{216}, 5, 5);
    wait_credit('{220, 248}, 4, 4);
    foreach (CONTINUATIONS[row])
      continuation(row);

    // The plane 2 streams again, with dropped packets. A two-beat packet
    // whose len claims more is killed at its placement and writes no beat,
    // so it leaves the write queues and the half after the last beat as they
    // were, and the halves stay known.
    foreach (host[port]) begin
      serials[port] = push_stream(port, 232 + 4 * port, 24, 8, random, 252 + port);
      check_stream(port, serials[port], 0, 1, 1);
    end
  endtask

  // Odd and mixed packet lengths against the two buffer halves
  task automatic run_lengths();
    int_list_t dests;
    int_list_t lengths;
    longint start;

    dests = span(0, 128);
    stagger_credit();
    credit(dests, 64);
    credit_streams();
    start_run();
    wait_credit(dests);
    booking_streams();

    host[0].traffic(1000, 5, 5, dests, 1, -1);
    wait_cycles(200);
    measure_ports(800, "lengths, 5-beat packets back to back on port 0 alone", 0);
    if (port_rate[0] < 0.919)
      fail($sformatf("port 0 alone took %0.3f beats a cycle of back-to-back 5-beat packets, below 0.919",
                     port_rate[0]));
    drain(1000);

    foreach (host[port])
      host[port].traffic(919, 5, 5, dests, 0, -1);
    wait_cycles(200);
    measure_ports(1000, "lengths, 5-beat packets", 1);
    drain(1000);

    foreach (host[port])
      host[port].traffic(919, 4, 16, dests, 0, -1);
    wait_cycles(200);
    measure_ports(1000, "lengths, 4 to 16 beats", 1);
    drain(2000);

    // Odd packets appended to open frames, then 8-beat packets that do not
    // fit and close them, all back to back
    reg_write(ADDR_TIMEOUT, 1023);
    start = cycle;
    lengths = '{5, 7, 8, 8};
    foreach (lengths[round])
      for (int index = 0; index < 12; index++)
        foreach (host[port])
          void'(host[port].push_packet(32 * port + index, lengths[round]));
    wait_hosts_quiet(1000);
    wait_cycles(20);
    reg_write(ADDR_TIMEOUT, 0);
    drain(2000);
    foreach (host[port])
      for (int index = 0; index < 12; index++)
        expect_frames(port, 32 * port + index, "[5 7][8 8]", start);
  endtask

  // More destinations than open frames, at 200G
  task automatic run_contexts();
    int_list_t first_dests;
    int_list_t second_dests;

    foreach (host[port]) begin
      first_dests = {first_dests, span(64 * port, 25)};
      second_dests = {second_dests, span(64 * port + 32, 24)};
    end
    stagger_credit();
    credit({first_dests, second_dests}, 64);
    start_run();
    read_config();
    $display("contexts: CONTEXTS %0d, open frames per slice %0d", contexts, open_limit);
    reg_write(ADDR_TIMEOUT, 1023);
    wait_credit({first_dests, second_dests});

    // One destination more than the open frames: every packet misses, the
    // oldest frame closes, and no destination comes back to an open frame.
    first_dests.delete();
    second_dests.delete();
    foreach (host[port]) begin
      host[port].traffic(919, 4, 4, span(64 * port, open_limit + 1), 1, -1);
      first_dests = {first_dests, span(64 * port, open_limit + 1)};
    end
    wait_cycles(100);
    measure_ports(1000, "contexts, one destination more than the open frames", 1);

    // As many destinations as open frames, in random order: every packet
    // appends, and frames close at 16 beats.
    foreach (host[port]) begin
      host[port].traffic(919, 4, 4, span(64 * port + 32, open_limit), 0, -1);
      second_dests = {second_dests, span(64 * port + 32, open_limit)};
    end
    wait_cycles(100);
    measure_ports(800, "contexts, as many destinations as open frames", 1);

    reg_write(ADDR_TIMEOUT, 0);
    drain(2000);
    if (frames_not_holding(first_dests, 1, 0, 0) != 0)
      fail("contexts: a frame held more than one packet although its destination had to close first");
    if (frames_not_holding(second_dests, 4, 0, 1) != 0)
      fail("contexts: a frame closed before 16 beats although its destination stayed open");
    fill_slots(3, 255);
  endtask

  // Frames for a destination without credit take every slot of one slice.
  // With one slot left and no packet in progress the port must be ready, and
  // with none left it must hold the next sop until a frame has gone.
  task automatic fill_slots(int port, int dest);
    int serial;
    longint pushed;
    longint taken;
    fas_tb_packet packet;
    repeat (SLOTS - 1)
      void'(host[port].push_packet(dest, 9));
    wait_hosts_quiet(1000);
    wait_cycles(20);
    serial = host[port].push_packet(dest, 9);
    pushed = cycle;
    do begin
      @(posedge clk);
      packet = scoreboard.find(port, serial);
    end while (packet == null && cycle - pushed < 100);
    if (packet == null)
      fail($sformatf("slots: port %0d did not take a packet with one slot free", port));
    else if (packet.sop_cycle > pushed + 2)
      fail($sformatf("slots: port %0d took the sop offered in cycle %0d with one slot free only in cycle %0d",
                     port, pushed + 1, packet.sop_cycle));
    wait_cycles(20);
    void'(host[port].push_packet(dest, 9));
    taken = host[port].accepted_beats;
    wait_cycles(100);
    if (host[port].accepted_beats != taken)
      fail($sformatf("slots: port %0d took a beat of a new packet with every slot holding a frame", port));
    credit('{dest}, 64);
    drain(2000);
  endtask

  // One packet a port, checked against the timeout it should close on. The
  // frame closes no earlier than timeout + 1 cycles after the eop and at
  // most CONTEXTS + 4 after that. Its descriptor then needs 1 or 2 cycles to
  // leave the slice and 7 to 12 more for the decision, because the four
  // destinations share one sequence word. dec_start is at least MIN_START,
  // at most 13 on idle planes, and below MIN_START + HORIZON under load.
  task automatic light_check(int timeout, int dest_base, string label, bit loaded = 0);
    int serials [PORTS];
    fas_tb_packet packet;
    longint start;
    bit all_delivered;
    int latest_start;
    latest_start = loaded ? MIN_START + HORIZON - 1 : 13;
    foreach (host[port])
      serials[port] = host[port].push_packet(dest_base + port, 4);
    start = cycle;
    do begin
      @(posedge clk);
      all_delivered = 1;
      foreach (host[port])
        if (scoreboard.find(port, serials[port]) == null)
          all_delivered = 0;
    end while (!all_delivered && cycle - start < 500);
    start = cycle;
    do begin
      @(posedge clk);
      all_delivered = 1;
      foreach (host[port]) begin
        packet = scoreboard.find(port, serials[port]);
        if (!is_delivered(packet))
          all_delivered = 0;
      end
    end while (!all_delivered && cycle - start < timeout + contexts + 200);
    foreach (host[port]) begin
      longint latency;
      packet = scoreboard.find(port, serials[port]);
      if (!is_delivered(packet)) begin
        fail($sformatf("%s: packet of port %0d never delivered", label, port));
        continue;
      end
      latency = packet.sof_cycle - packet.eop_cycle;
      $display("%s: port %0d packet eop in cycle %0d, first beat on plane %0d in cycle %0d (%0d cycles)",
               label, port, packet.eop_cycle, packet.plane, packet.sof_cycle, latency);
      if (latency < timeout + 8 + MIN_START || latency > timeout + contexts + latest_start + 19)
        fail($sformatf("%s: frame of port %0d started %0d cycles after its eop, expected %0d to %0d",
                       label, port, latency, timeout + 8 + MIN_START, timeout + contexts + latest_start + 19));
    end
  endtask

  task automatic run_timeout();
    int_list_t dests;
    int serials [PORTS];
    longint eop;
    longint written;
    longint start;
    fas_tb_ahb_transfer transfer;
    fas_tb_packet packet;
    bit all_delivered;

    credit({span(8, 8), span(100, 4), span(110, 4), span(32, 64), span(128, 64)}, 64);
    start_run();
    read_config();
    reg_expect(ADDR_TIMEOUT, 64, "TIMEOUT after reset");
    light_check(64, 8, "timeout 64");

    // Each packet its own frame, and long packets never split
    reg_write(ADDR_TIMEOUT, 0);
    light_check(0, 12, "timeout 0");
    start = cycle;
    foreach (host[port]) begin
      host[port].traffic(919, 4, 16, span(32 + 16 * port, 12), 1, 60);
      dests = {dests, span(32 + 16 * port, 12)};
    end
    wait_hosts_quiet(2000);
    drain(1000);
    if (frames_not_holding(dests, 1, start, 0) != 0)
      fail("timeout 0: a frame held more than one packet");

    // The maximum, while full-rate traffic closes other frames on length
    wait_credit({span(100, 4), span(110, 4), span(128, 64)});
    reg_write(ADDR_TIMEOUT, 1023);
    dests.delete();
    foreach (host[port]) begin
      host[port].traffic(919, 4, 4, span(128 + 16 * port, 8), 1, 8 * 4 * 6);
      dests = {dests, span(128 + 16 * port, 8)};
    end
    start = cycle;
    light_check(1023, 100, "timeout 1023", 1);
    wait_hosts_quiet(2000);
    drain(500);
    if (frames_not_holding(dests, 4, start, 0) != 0)
      fail("timeout 1023: a frame closed before 16 beats");

    // Raised while frames are open, then lowered below their age
    reg_write(ADDR_TIMEOUT, 300);
    foreach (host[port])
      serials[port] = host[port].push_packet(110 + port, 4);
    wait_hosts_quiet(100);
    eop = 0;
    foreach (host[port]) begin
      packet = scoreboard.find(port, serials[port]);
      if (packet != null)
        if (packet.eop_cycle > eop)
          eop = packet.eop_cycle;
    end
    wait_until(eop + 100);
    reg_write(ADDR_TIMEOUT, 1023);
    wait_until(eop + 420);
    foreach (host[port]) begin
      packet = scoreboard.find(port, serials[port]);
      if (packet == null)
        fail($sformatf("timeout raised to 1023: the packet of port %0d was not accepted", port));
      else if (packet.delivered)
        fail($sformatf("timeout raised to 1023: the frame of port %0d closed on the old timeout of 300",
                       port));
    end
    transfer = ahb.start(1, ADDR_TIMEOUT, 50);
    ahb_wait(transfer);
    written = transfer.ended;
    start = cycle;
    do begin
      @(posedge clk);
      all_delivered = 1;
      foreach (host[port]) begin
        packet = scoreboard.find(port, serials[port]);
        if (!is_delivered(packet))
          all_delivered = 0;
      end
    end while (!all_delivered && cycle - start < 300);
    foreach (host[port]) begin
      packet = scoreboard.find(port, serials[port]);
      if (!is_delivered(packet)) begin
        fail($sformatf("timeout lowered to 50: the frame of port %0d was never sent", port));
        continue;
      end
      $display("timeout lowered to 50 in cycle %0d: port %0d frame first beat in cycle %0d",
               written, port, packet.sof_cycle);
      if (packet.sof_cycle < written + 8 + MIN_START || packet.sof_cycle > written + contexts + 35)
        fail($sformatf("timeout lowered to 50 in cycle %0d: port %0d frame started in cycle %0d, expected %0d to %0d",
                       written, port, packet.sof_cycle, written + 8 + MIN_START, written + contexts + 35));
    end
    queue_burst(1, 200);
  endtask

  // Twelve frames of one slice for destinations without credit, closed
  // together by a zero timeout. Their head is refused again and again and
  // waits in the retry register, so nothing leaves the scheduler's queue
  // for the slice. The queue must still fill all its 8 entries, because
  // ready stays high until 4 are held and the transfers already on their
  // way still arrive. With the refused head that makes 9 descriptors in the
  // scheduler, and the other 3 wait in the slice.
  localparam int BURST_FRAMES = 12;
  localparam int SCHEDULER_HOLDS = 9;

  task automatic queue_burst(int port, int dest_base);
    int unsigned backlog;
    int unsigned expected;
    reg_write(ADDR_TIMEOUT, 1023);
    for (int index = 0; index < BURST_FRAMES; index++)
      void'(host[port].push_packet(dest_base + index, 4));
    wait_hosts_quiet(200);
    wait_cycles(10);
    reg_write(ADDR_TIMEOUT, 0);
    wait_cycles(contexts + 40);
    reg_read(ADDR_BACKLOG, backlog);
    expected = (BURST_FRAMES - SCHEDULER_HOLDS) << (8 * port);
    $display("queue burst: BACKLOG %h with %0d frames of slice %0d refused at the head", backlog,
             BURST_FRAMES, port);
    if (backlog != expected)
      fail($sformatf("queue burst: BACKLOG reads %h, expected %h: the scheduler took fewer than %0d of slice %0d's descriptors",
                     backlog, expected, SCHEDULER_HOLDS, port));
    credit(span(dest_base, BURST_FRAMES), 64);
    drain(1000);
  endtask

  // Packets that just fit or miss a frame, and malformed packets
  task automatic run_length_field();
    int_list_t dests;
    foreach (host[port])
      dests = {dests, span(64 * port, 20)};
    stagger_credit();
    credit(dests, 64);
    start_run();
    reg_write(ADDR_TIMEOUT, 1023);
    wait_credit(dests);
    foreach (host[port]) begin
      int base;
      base = 64 * port;

      // fit and miss
      void'(host[port].push_packet(base + 0, 12));
      void'(host[port].push_packet(base + 0, 4));
      void'(host[port].push_packet(base + 1, 12));
      void'(host[port].push_packet(base + 1, 5));
      void'(host[port].push_packet(base + 2, 8));
      void'(host[port].push_packet(base + 2, 8));
      void'(host[port].push_packet(base + 3, 8));
      void'(host[port].push_packet(base + 3, 9));
      repeat (4)
        void'(host[port].push_packet(base + 4, 4));
      repeat (3)
        void'(host[port].push_packet(base + 5, 4));
      void'(host[port].push_packet(base + 5, 5));
      void'(host[port].push_packet(base + 6, 16));

      // eop early, eop late, len below 3
      void'(host[port].push_packet(base + 7, 5, 7));
      host[port].push_idle(2);
      void'(host[port].push_packet(base + 8, 7, 4));
      void'(host[port].push_packet(base + 9, 3));
      void'(host[port].push_packet(base + 10, 1));
      void'(host[port].push_packet(base + 11, 6, 1));
      void'(host[port].push_packet(base + 12, 20, 15));

      // a packet that misses an open frame and is then dropped
      void'(host[port].push_packet(base + 13, 12));
      void'(host[port].push_packet(base + 13, 10, 15));

      // a dropped packet between two appended ones
      void'(host[port].push_packet(base + 14, 4));
      void'(host[port].push_packet(base + 14, 3, 7));
      void'(host[port].push_packet(base + 14, 4));

      // stray beats, sop inside a packet
      void'(host[port].push_packet(base + 15, 3, 2, 3, 0));
      void'(host[port].push_packet(base + 15, 2, -1, 0, 0));
      void'(host[port].push_packet(base + 15, 4));
      void'(host[port].push_packet(base + 16, 6, -1, -1, 1, 3));
      void'(host[port].push_packet(base + 17, 6, 3, 6, 1, 5));
      host[port].push_idle(1);
      void'(host[port].push_packet(base + 18, 4));

      // a one-beat packet leaves the open frame as it was
      void'(host[port].push_packet(base + 19, 4));
      void'(host[port].push_packet(base + 19, 1));
      void'(host[port].push_packet(base + 19, 4));
    end
    wait_hosts_quiet(2000);
    wait_cycles(20);
    reg_write(ADDR_TIMEOUT, 0);
    drain(1000);
    foreach (host[port]) begin
      int base;
      base = 64 * port;
      if (port_monitor[port].dropped != 10 || port_monitor[port].strays != 5)
        fail($sformatf("length_field: port %0d monitor saw %0d dropped packets and %0d stray beats, the run sends 10 and 5",
                       port, port_monitor[port].dropped, port_monitor[port].strays));
      expect_frames(port, base + 0, "[12 4]");
      expect_frames(port, base + 1, "[12][5]");
      expect_frames(port, base + 2, "[8 8]");
      expect_frames(port, base + 3, "[8][9]");
      expect_frames(port, base + 4, "[4 4 4 4]");
      expect_frames(port, base + 5, "[4 4 4][5]");
      expect_frames(port, base + 6, "[16]");
      for (int dest = base + 7; dest <= base + 12; dest++)
        expect_frames(port, dest, "");
      expect_frames(port, base + 13, "[12]");
      expect_frames(port, base + 14, "[4 4]");
      expect_frames(port, base + 15, "[4]");
      expect_frames(port, base + 16, "[6]");
      expect_frames(port, base + 17, "");
      expect_frames(port, base + 18, "[4]");
      expect_frames(port, base + 19, "[4 4]");
      reg_expect(ADDR_ERRORS + 4 * port, 10, $sformatf("ERRORS[%0d]", port));
    end
  endtask

  // Limits offered from the first cycle after restart on every plane. Each
  // destination gets exactly the credit its traffic needs, so a lost
  // return leaves frames behind. Planes 0 to 3 send their returns back to
  // back rather than one every 8 cycles, which fills the intake queues.
  // Even and odd destinations use both lanes of the credit words.
  task automatic run_credit_early();
    int_list_t dests;
    dests = {span(8, 8, 32), span(25, 8, 32)};
    for (int plane = 0; plane < PLANES; plane++)
      adapter[plane].interval = plane < 4 ? 1 : 8;
    credit(dests, 16, 16);
    start_run();
    reg_write(ADDR_TIMEOUT, 0);
    foreach (host[port])
      host[port].traffic(919, 4, 4, dests, 1, 8 * 16);
    wait_hosts_quiet(3000);
    drain(2000);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (adapter[plane].first_return != reset_rise + RESET_LATENCY + RESTART_CYCLES)
        fail($sformatf("plane %0d: first credit return taken in cycle %0d, expected %0d", plane,
                       adapter[plane].first_return, reset_rise + RESET_LATENCY + RESTART_CYCLES));
      foreach (dests[index])
        if (adapter[plane].received[dests[index]] != 16)
          fail($sformatf("plane %0d: destination %0d used %0d of its 16 credits", plane,
                         dests[index], adapter[plane].received[dests[index]]));
      $display("credit_early: plane %0d carried %0d beats after %0d returns", plane,
               scoreboard.beats_on_plane[plane], adapter[plane].returns);
    end
  endtask

  // Credit on planes 0 and 1 only, returned while debits use the same SRAM
  task automatic run_two_planes();
    localparam int BUSY_DEST = 20;
    int_list_t dests;
    dests = span(0, 16);
    credit(dests, 16, 32, 0, 1);
    credit('{BUSY_DEST}, 64, -1, 0, 1);
    start_run();
    reg_write(ADDR_TIMEOUT, 0);
    foreach (host[port])
      host[port].traffic(919, 4, 4, dests, 1, 4 * 16);
    wait_hosts_quiet(4000);
    drain(2000);
    for (int plane = 0; plane < 2; plane++)
      foreach (dests[index])
        if (adapter[plane].received[dests[index]] != 32)
          fail($sformatf("plane %0d: destination %0d used %0d of its 32 credits", plane,
                         dests[index], adapter[plane].received[dests[index]]));

    // One destination past 256 beats on each plane, so limits and consumed
    // counts wrap, with plane 1 draining slower than it receives
    adapter[1].drain_milli = 400;
    foreach (host[port])
      host[port].traffic(919, 4, 4, '{BUSY_DEST}, 1, 40);
    wait_hosts_quiet(4000);
    drain(2000);
    for (int plane = 0; plane < PLANES; plane++) begin
      $display("two_planes: plane %0d carried %0d beats after %0d returns", plane,
               scoreboard.beats_on_plane[plane], adapter[plane].returns);
      if (plane >= 2 && adapter[plane].beats_total != 0)
        fail($sformatf("plane %0d carried %0d beats without credit", plane, adapter[plane].beats_total));
    end
    for (int plane = 0; plane < 2; plane++)
      if (adapter[plane].received[BUSY_DEST] < 256)
        fail($sformatf("plane %0d took only %0d beats for destination %0d, so no count wrapped",
                       plane, adapter[plane].received[BUSY_DEST], BUSY_DEST));
  endtask

  // One slice backlogged with 16-beat frames, then all four
  task automatic run_backlog16();
    stagger_credit();
    credit({span(0, 32), span(64, 32), span(128, 32), span(192, 32)}, 128);
    start_run();
    wait_credit({span(0, 32), span(64, 32), span(128, 32), span(192, 32)});
    host[0].traffic(1000, 16, 16, span(0, 32), 1, -1);
    wait_cycles(200);
    measure_ports(1000, "backlog16, port 0 alone", 0);
    if (port_rate[0] < 0.919)
      fail($sformatf("port 0 alone took %0.3f beats a cycle of 16-beat packets, below 0.919",
                     port_rate[0]));
    foreach (host[port])
      host[port].traffic(919, 16, 16, span(64 * port, 32), 1, -1);
    wait_cycles(200);
    measure_ports(1000, "backlog16, four ports", 1);
  endtask

  // rst_n pulsed alone while every model keeps running. One read is taken
  // in cycle F + 4, the last before the ready outputs fall, so its data
  // phase meets the reset. The next waits through the reset in its address
  // phase and must be taken in the first cycle after it.
  task automatic reset_pulse(int length);
    fas_tb_ahb_transfer caught;
    fas_tb_ahb_transfer transfer;
    reset_request = 1;
    wait_cycles(length);
    reset_request = 0;
    wait_until(reset_fall + 3);
    caught = ahb.start(0, ADDR_TIMEOUT, 0);
    wait_until(reset_fall + 5);
    transfer = ahb.start(0, ADDR_TIMEOUT, 0);
    ahb_wait(transfer);
    resets_done++;
    $display("reset %0d: rst_n low for %0d cycles, first sampled low at edge %0d and high at edge %0d",
             resets_done, length, reset_fall, reset_rise);
    if (caught.taken != reset_fall + 4 || !caught.met_reset || caught.error || caught.rdata != 0 ||
        caught.ended != reset_rise + RESET_LATENCY)
      fail($sformatf("read taken in cycle %0d (expected %0d) across the reset ended in cycle %0d (expected %0d) with %0d and hresp %0b, expected 0 and OKAY",
                     caught.taken, reset_fall + 4, caught.ended, reset_rise + RESET_LATENCY,
                     caught.rdata, caught.error));
    if (transfer.taken != reset_rise + RESET_LATENCY || transfer.rdata != 64)
      fail($sformatf("read of TIMEOUT waiting through reset taken in cycle %0d with %0d, expected cycle %0d and 64",
                     transfer.taken, transfer.rdata, reset_rise + RESET_LATENCY));
    foreach (first_taken[port])
      if (!first_taken[port])
        fail($sformatf("port %0d took no beat in the first cycle after reset", port));
    wait_until(reset_rise + RESET_LATENCY + RESTART_CYCLES + 2);
    for (int plane = 0; plane < PLANES; plane++)
      if (adapter[plane].first_return != reset_rise + RESET_LATENCY + RESTART_CYCLES)
        fail($sformatf("plane %0d: first credit return after reset taken in cycle %0d, expected %0d",
                       plane, adapter[plane].first_return,
                       reset_rise + RESET_LATENCY + RESTART_CYCLES));
    reg_expect(ADDR_WEIGHT + 12, 0, "WEIGHT[3] after reset");
  endtask

  task automatic run_reset();
    int_list_t dests;
    dests = span(0, 64);
    credit(dests, 64);
    start_run();
    foreach (host[port])
      host[port].traffic(919, 4, 16, dests, 0, -1);
    reg_write(ADDR_TIMEOUT, 500);
    reg_write(ADDR_WEIGHT + 12, 17);
    wait_cycles(700);
    reset_pulse(3);
    reg_write(ADDR_WEIGHT + 12, 17);
    wait_cycles(700);
    reset_pulse(2);
    wait_cycles(500);

    // The first frames after a reset, one slice at a time on two planes of
    // its own
    foreach (host[port]) begin
      host[port].stop();
      credit('{224 + 8 * port}, 96, -1, 2 * port, 2 * port);
      credit('{228 + 8 * port}, 96, -1, 2 * port + 1, 2 * port + 1);
    end
    drain(2000);
    for (int slice = 0; slice < PORTS; slice++)
      for (int late = 0; late < 2; late++)
        first_frames(slice, late);
  endtask

  // After a reset, frame A for a destination with credit on plane 2N alone,
  // then frame B for one on plane 2N + 1, with 8 idle cycles after each
  // packet. B is decided while A holds its phase, and the other phase has
  // carried nothing since the reset, so B must start there without
  // RUN_PENALTY. Dropped one-beat packets fill the first 6 or 7 cycles after
  // the reset, which lets the credit arrive, and over the two calls A starts
  // once on each phase. A and B are closed by the next two packets.
  localparam int FIRST_FRAMES [4] = '{11, 10, 9, 9};

  task automatic first_frames(int slice, bit late);
    int dests [2];
    int serials [4];
    fas_tb_packet packets [4];
    longint start;
    longint latency;
    dests = '{224 + 8 * slice, 228 + 8 * slice};
    fork
      reset_pulse(4);
      begin
        wait_cycles(8);
        foreach (host[port])
          void'(host[port].push_packet(0, 1, 0));
        repeat (5 + late)
          void'(host[slice].push_packet(0, 1, 0));
        foreach (serials[index]) begin
          serials[index] = host[slice].push_packet(dests[index % 2], FIRST_FRAMES[index]);
          host[slice].push_idle(8);
        end
      end
    join
    start = cycle;
    do begin
      @(posedge clk);
      foreach (packets[index])
        packets[index] = scoreboard.find(slice, serials[index]);
    end while (!(is_delivered(packets[0]) && is_delivered(packets[1]) && packets[3] != null) &&
               cycle - start < 1000);
    if (!is_delivered(packets[0]) || !is_delivered(packets[1]) || packets[3] == null) begin
      fail($sformatf("first frames: the frames of port %0d were not delivered", slice));
      return;
    end
    clear_bookings();
    latency = packets[0].sof_cycle - earliest_start(packets[2].sop_cycle);
    book(packets[0], -1);
    void'(check_booking(packets[1], -1, packets[3].sop_cycle + latency, packets[3].sop_cycle + latency + 1,
                        0, "first frames"));
    drain(1000);
  endtask

  // Register map, bus responses, and a weight written under traffic
  task automatic run_registers();
    int unsigned offsets [$];
    fas_tb_ahb_transfer first;
    fas_tb_ahb_transfer second;
    longint written;
    longint window_a;
    longint window_b;
    longint window_c;
    int count;

    credit(span(0, 64), 64);
    start_run();
    read_config();

    // reset values
    reg_expect(ADDR_TIMEOUT, 64, "TIMEOUT");
    for (int plane = 0; plane < PLANES; plane++)
      reg_expect(ADDR_WEIGHT + 4 * plane, 0, $sformatf("WEIGHT[%0d]", plane));
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(ADDR_PACKETS + 4 * port, 0, $sformatf("PACKETS[%0d]", port));
      reg_expect(ADDR_ERRORS + 4 * port, 0, $sformatf("ERRORS[%0d]", port));
      reg_expect(ADDR_FRAMES + 4 * port, 0, $sformatf("FRAMES[%0d]", port));
    end
    reg_expect(ADDR_DECISIONS, 0, "DECISIONS");
    reg_expect(ADDR_REFUSALS, 0, "REFUSALS");
    reg_expect(ADDR_BACKLOG, 0, "BACKLOG");
    offsets = '{32'h008, 32'h00C, 32'h014, 32'h01C, 32'h040, 32'h07C, 32'h0BC, 32'h0C0, 32'h0FC};
    foreach (offsets[index])
      reg_expect(offsets[index], 0, "unlisted offset");
    reg_write(32'h00C, 32'hFFFF_FFFF);
    reg_expect(32'h00C, 0, "unlisted offset after a write");

    // read and write
    reg_write(ADDR_TIMEOUT, 1023);
    reg_expect(ADDR_TIMEOUT, 1023, "TIMEOUT");
    reg_write(ADDR_TIMEOUT, 32'hFFFF_FDA5);
    reg_expect(ADDR_TIMEOUT, 32'h1A5, "TIMEOUT");
    reg_write(ADDR_TIMEOUT, 0);
    reg_expect(ADDR_TIMEOUT, 0, "TIMEOUT");
    for (int plane = 0; plane < PLANES; plane++)
      reg_write(ADDR_WEIGHT + 4 * plane, 32'hFFFF_FF00 | (plane * 37 + 5));
    for (int plane = 0; plane < PLANES; plane++)
      reg_expect(ADDR_WEIGHT + 4 * plane, (plane * 37 + 5) & 255, $sformatf("WEIGHT[%0d]", plane));

    // read-only registers ignore writes
    reg_write(ADDR_ID, 0);
    reg_write(ADDR_CONFIG, 0);
    reg_write(ADDR_PACKETS, 32'h55);
    reg_write(ADDR_ERRORS + 4, 32'h66);
    reg_write(ADDR_FRAMES + 8, 32'h77);
    reg_write(ADDR_DECISIONS, 32'h88);
    reg_write(ADDR_REFUSALS, 32'h99);
    reg_write(ADDR_BACKLOG, 32'h0101_0101);
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_expect(ADDR_CONFIG, 32'h8400 | contexts, "CONFIG");
    reg_expect(ADDR_PACKETS, 0, "PACKETS[0]");
    reg_expect(ADDR_ERRORS + 4, 0, "ERRORS[1]");
    reg_expect(ADDR_FRAMES + 8, 0, "FRAMES[2]");
    reg_expect(ADDR_DECISIONS, 0, "DECISIONS");
    reg_expect(ADDR_REFUSALS, 0, "REFUSALS");
    reg_expect(ADDR_BACKLOG, 0, "BACKLOG");

    // ERROR responses change nothing
    reg_write(ADDR_TIMEOUT, 200);
    reg_expect_error(0, 32'h100, 2, "first address past the map");
    reg_expect_error(0, 32'h104, 2, "address past the map");
    reg_expect_error(0, 32'h800, 2, "address past the map");
    reg_expect_error(0, 32'hFFC, 2, "last decoded address");
    reg_expect_error(1, 32'h110, 2, "write past the map");
    reg_expect_error(0, ADDR_TIMEOUT, 0, "byte read");
    reg_expect_error(0, ADDR_TIMEOUT, 1, "halfword read");
    reg_expect_error(1, ADDR_TIMEOUT, 0, "byte write");
    reg_expect_error(1, ADDR_TIMEOUT, 1, "halfword write");
    reg_expect_error(0, ADDR_ID, 3, "doubleword read");
    reg_expect_error(1, ADDR_TIMEOUT, 3, "doubleword write");
    reg_expect_error(0, ADDR_TIMEOUT + 1, 2, "unaligned read");
    reg_expect_error(0, ADDR_TIMEOUT + 2, 2, "unaligned read");
    reg_expect_error(1, ADDR_TIMEOUT + 3, 2, "unaligned write");
    reg_expect_error(1, ADDR_WEIGHT + 2, 2, "unaligned write");
    reg_expect(ADDR_TIMEOUT, 200, "TIMEOUT after refused writes");
    reg_expect(ADDR_WEIGHT, 5, "WEIGHT[0] after a refused write");

    // only bits 11:0 are decoded
    reg_expect(32'hABCD_E000, BLOCK_ID, "ID at an alias");
    reg_write(32'h1234_5010, 33);
    reg_expect(ADDR_TIMEOUT, 33, "TIMEOUT written at an alias");

    // back to back: a write, then a read that must see it
    first = ahb.start(1, ADDR_TIMEOUT, 77);
    second = ahb.start(0, ADDR_TIMEOUT, 0);
    ahb_wait(second);
    if (second.rdata != 77 || second.taken != first.taken + 1)
      fail($sformatf("read right after a write of 77 returned %0d, address phases in cycles %0d and %0d",
                     second.rdata, first.taken, second.taken));
    first = ahb.start(0, 32'h100, 0);
    second = ahb.start(0, ADDR_ID, 0);
    ahb_wait(second);
    if (!first.error || second.error || second.rdata != BLOCK_ID)
      fail("read of ID after an ERROR response failed");

    // another slave's wait states hold our address phase
    first = ahb.start_other(3);
    second = ahb.start(0, ADDR_TIMEOUT, 0);
    ahb_wait(second);
    if (second.rdata != 77 || second.taken != first.taken + 4)
      fail($sformatf("read behind another slave's wait states taken in cycle %0d with %0d, expected cycle %0d",
                     second.taken, second.rdata, first.taken + 4));
    first = ahb.start_other(2);
    second = ahb.start(1, ADDR_TIMEOUT, 99);
    ahb_wait(second);
    reg_expect(ADDR_TIMEOUT, 99, "TIMEOUT written behind another slave's wait states");

    // Weights move frames off planes 0 to 3, from the fourth cycle after
    // the write, and back again when cleared
    wait_credit(span(0, 64));
    for (int plane = 0; plane < PLANES; plane++)
      reg_write(ADDR_WEIGHT + 4 * plane, 0);
    reg_write(ADDR_TIMEOUT, 0);
    host[0].traffic(919, 4, 4, span(0, 64), 0, -1);
    wait_cycles(300);
    window_a = cycle;
    wait_cycles(300);
    for (int plane = 0; plane < 4; plane++)
      reg_write(ADDR_WEIGHT + 4 * plane, 255);
    written = cycle;
    wait_until(written + 100);
    window_b = cycle;
    wait_cycles(400);
    for (int plane = 0; plane < 4; plane++)
      reg_write(ADDR_WEIGHT + 4 * plane, 0);
    written = cycle;
    wait_until(written + 100);
    window_c = cycle;
    wait_cycles(300);
    drain(1000);
    count = frames_on_planes(0, 3, window_a, window_a + 300);
    $display("registers: frames on planes 0 to 3: %0d before the weights, %0d with weight 255, %0d after",
             count, frames_on_planes(0, 3, window_b, window_b + 400),
             frames_on_planes(0, 3, window_c, window_c + 300));
    $display("registers: frames on planes 4 to 7: %0d before the weights, %0d with weight 255, %0d after",
             frames_on_planes(4, 7, window_a, window_a + 300),
             frames_on_planes(4, 7, window_b, window_b + 400),
             frames_on_planes(4, 7, window_c, window_c + 300));
    if (count == 0 || frames_on_planes(0, 3, window_c, window_c + 300) == 0)
      fail("registers: planes 0 to 3 carried no frames with weight 0");
    if (frames_on_planes(0, 3, window_b, window_b + 400) != 0)
      fail("registers: planes 0 to 3 carried frames with weight 255 while planes 4 to 7 had credit");
    if (frames_on_planes(4, 7, window_b, window_b + 400) == 0)
      fail("registers: planes 4 to 7 carried no frames with weight 255 on planes 0 to 3");
  endtask

  // Destinations that share SRAM words, and one destination fed by two slices
  task automatic run_collisions();
    credit(span(0, 128), 8);
    credit('{200, 201, 202}, 64);

    // Planes 4 to 7 send returns as often as their ports take them, so that
    // returns meet debits of the same word. Planes 0 to 3 drain slowly and
    // run short of credit.
    for (int plane = 0; plane < PLANES; plane++) begin
      adapter[plane].interval = plane < 4 ? 8 : 1;
      adapter[plane].drain_milli = plane < 4 ? 300 : 1000;
    end
    start_run();
    reg_write(ADDR_TIMEOUT, 0);

    // slice N sends to N, N + 4, N + 8 and so on, so all four share each sequence word
    foreach (host[port])
      host[port].traffic(919, 4, 4, span(port, 16, 4), 1, 64);
    wait_hosts_quiet(2000);

    // d and d+1 back to back from one slice
    foreach (host[port])
      host[port].traffic(919, 4, 4, span(64 + 16 * port, 8), 1, 32);
    wait_hosts_quiet(2000);

    // two slices on one destination, and neighbouring destinations
    host[0].traffic(919, 4, 4, '{200}, 1, 48);
    host[1].traffic(919, 4, 4, '{200}, 1, 48);
    host[2].traffic(919, 4, 4, '{201}, 1, 48);
    host[3].traffic(919, 4, 4, '{201}, 1, 48);
    wait_hosts_quiet(2000);
    foreach (host[port])
      host[port].traffic(919, 4, 8, '{202}, 1, 24);
    wait_hosts_quiet(2000);
  endtask

  // A 16-beat frame at one slice's head while other slices keep taking
  // the credit of its destination in 4-beat frames
  task automatic run_starve();
    localparam int TARGET = 40;
    int serial;
    fas_tb_packet packet;
    longint eop;
    longint raised;
    longint enough;
    longint start;
    int taken_by_others;
    int unsigned refusals;

    credit('{TARGET}, 15);
    start_run();
    read_config();
    reg_write(ADDR_TIMEOUT, 0);
    wait_credit('{TARGET});
    for (int port = 1; port < PORTS; port++)
      host[port].traffic(250, 4, 4, '{TARGET}, 1, 40);
    wait_cycles(100);
    serial = host[0].push_packet(TARGET, 16);
    wait_cycles(20);
    packet = scoreboard.find(0, serial);
    if (packet == null) begin
      fail("starve: the 16-beat packet was not accepted");
      return;
    end
    eop = packet.eop_cycle;

    // Plane 0's limit rises above 15 only once the head must be held
    wait_until(eop + contexts + 100);
    raised = cycle;
    enough = -1;
    start = cycle;
    while (!packet.delivered && cycle - start < 1500) begin
      if ((cycle - raised) % 32 == 0 && adapter[0].capacity[TARGET] < 40)
        adapter[0].capacity[TARGET] += 4;
      if (enough < 0 && adapter[0].outstanding(TARGET) >= 16)
        enough = cycle;
      @(posedge clk);
    end
    for (int plane = 0; plane < PLANES; plane++)
      adapter[plane].capacity[TARGET] = 64;
    if (!packet.delivered) begin
      fail("starve: the 16-beat frame was never sent");
      return;
    end
    taken_by_others = 0;
    foreach (scoreboard.log[index])
      if (scoreboard.log[index].dest == TARGET && scoreboard.log[index].port != 0 &&
          scoreboard.log[index].sof_cycle > eop && scoreboard.log[index].sof_cycle < packet.sof_cycle)
        taken_by_others++;
    $display("starve: 16-beat packet eop in cycle %0d; 16 credits outstanding on plane 0 from cycle %0d; first beat in cycle %0d on plane %0d; %0d frames of other ports went first",
             eop, enough, packet.sof_cycle, packet.plane, taken_by_others);
    if (enough < 0 || packet.sof_cycle > enough + 100)
      fail($sformatf("starve: the 16-beat frame started in cycle %0d, more than 100 cycles after plane 0 had 16 credits in cycle %0d",
                     packet.sof_cycle, enough));
    reg_read(ADDR_REFUSALS, refusals);
    $display("starve: REFUSALS %0d", refusals);
    if (refusals == 0)
      fail("starve: REFUSALS stayed 0 while the 16-beat head waited for credit");
    wait_hosts_quiet(1000);
    protect_head(48);
  endtask

  // The destination has credit on plane 0 alone, as much as a 16-beat frame
  // needs, and slices 2 and 3 keep 9-beat frames for it waiting, which take
  // the credit before it reaches 16. After 8 refusals slice 0's 16-beat head
  // holds their frames back, so it must not wait for their traffic to end,
  // which takes about 1,000 cycles. Slice 1 stays idle.
  task automatic protect_head(int dest);
    int serial;
    int after;
    longint start;
    fas_tb_packet packet;
    credit('{dest}, 16, -1, 0, 0);
    wait_credit('{dest}, 0, 0);
    host[2].traffic(500, 9, 9, '{dest}, 1, 30);
    host[3].traffic(500, 9, 9, '{dest}, 1, 30);
    wait_cycles(100);
    serial = host[0].push_packet(dest, 16);
    start = cycle;
    do begin
      @(posedge clk);
      packet = scoreboard.find(0, serial);
    end while (!is_delivered(packet) && cycle - start < 400);
    if (!is_delivered(packet)) begin
      fail("starve: the protected 16-beat frame was not sent within 400 cycles");
      return;
    end
    if (packet.sof_cycle > packet.eop_cycle + 300) begin
      fail($sformatf("starve: the protected 16-beat frame started in cycle %0d, more than 300 cycles after its eop in cycle %0d",
                     packet.sof_cycle, packet.eop_cycle));
      return;
    end
    wait_hosts_quiet(3000);
    drain(3000);
    after = 0;
    foreach (scoreboard.log[index])
      if (scoreboard.log[index].dest == dest && scoreboard.log[index].port != 0 &&
          scoreboard.log[index].sof_cycle > packet.sof_cycle)
        after++;
    $display("starve: protected 16-beat packet eop in cycle %0d, first beat in cycle %0d, %0d frames of slices 2 and 3 after it",
             packet.eop_cycle, packet.sof_cycle, after);
    if (after == 0)
      fail("starve: the protected 16-beat frame went after every frame of slices 2 and 3");
  endtask

  initial begin : run_program
    wait (scoreboard != null);
    case (test_name)
      "workload": run_workload();
      "lengths": run_lengths();
      "contexts": run_contexts();
      "timeout": run_timeout();
      "length_field": run_length_field();
      "credit_early": run_credit_early();
      "two_planes": run_two_planes();
      "backlog16": run_backlog16();
      "reset": run_reset();
      "registers": run_registers();
      "collisions": run_collisions();
      "starve": run_starve();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
