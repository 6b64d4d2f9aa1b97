// Cycle in which a frame's first beat at a plane port shows in PLANE_FRAMES

module counters_latency_tb;

  localparam logic [11:0] PLANE_FRAMES = 12'h0C0;
  // first beat at the plane port in cycle C, first read that sees it waits in C + SHOW_DELAY
  localparam int SHOW_DELAY = 3;

`include "ahb_signals.svh"

  logic [3:0]          beat_valid = '0;
  logic [3:0][2:0]     beat_plane = '0;
  logic [3:0]          beat_sof = '0;
  logic [3:0]          beat_eof = '0;
  logic [3:0][255:0]   beat_data = '0;
  logic [3:0][63:0]    beat_header = '0;
  logic [7:0]          plane_valid;
  logic [7:0]          plane_sof;
  logic [7:0]          plane_eof;
  logic [7:0][255:0]   plane_data;
  logic [7:0][63:0]    plane_header;
  logic [7:0]          plane_first;

  int errors = 0;

  fas_top_crossbar u_crossbar (.*);

`include "ahb_slave.svh"

  function automatic void fail(input string message);
    errors++;
    $display("LATENCY FAIL: %s", message);
  endfunction

  // Inputs change at the falling edge, and outputs are sampled there too
  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'(address);
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("read of 0x%03h did not end after one wait state", address));
    value = ahb_hrdata;
  endtask

  // A 4-beat frame from one slice to one plane, first beat at the slice's
  // pins in cycle 0 of the loop, with a read whose wait state is in cycle
  // wait_cycle of the loop. Returns the value read and the cycle of the first
  // beat at the plane port.
  task automatic frame_and_read(input int slice, input int plane, input int wait_cycle,
                                output logic [31:0] value, output int port_cycle);
    port_cycle = -1;
    for (int cycle = 0; cycle <= wait_cycle + 8; cycle++) begin
      @(negedge clk);

      // outputs of the previous cycle's inputs
      if (plane_valid[plane] && plane_sof[plane]) begin
        if (port_cycle >= 0)
          fail($sformatf("plane %0d: a second first beat in cycle %0d", plane, cycle));
        port_cycle = cycle;
      end
      if (cycle == wait_cycle + 1) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("plane %0d: read did not end after one wait state", plane));
        value = ahb_hrdata;
      end

      // beats
      beat_valid = '0;
      beat_sof = '0;
      beat_eof = '0;
      if (cycle < 8 && cycle % 2 == 0) begin
        beat_valid[slice] = 1'b1;
        beat_plane[slice] = 3'(plane);
        beat_sof[slice] = cycle == 0;
        beat_eof[slice] = cycle == 6;
      end

      // read
      ahb_hsel = cycle == wait_cycle - 1;
      ahb_htrans = ahb_hsel ? 2'b10 : 2'b00;
      ahb_haddr = 32'(PLANE_FRAMES + 12'(4 * plane));
    end
  endtask

  initial begin
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] later;
    int port_cycle;
    string seen;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    ports_enable = 1'b1;
    @(negedge clk);

    for (int plane = 0; plane < 8; plane++) begin
      seen = "";
      for (int delay = 0; delay <= SHOW_DELAY + 1; delay++) begin
        read_word(PLANE_FRAMES + 12'(4 * plane), earlier);

        // first beat at the plane port in cycle 1 of the loop
        frame_and_read(plane % 4, plane, 1 + delay, value, port_cycle);
        if (port_cycle != 1)
          fail($sformatf("plane %0d: first beat at the port in loop cycle %0d, not 1", plane, port_cycle));
        if (value !== earlier + 32'(delay >= SHOW_DELAY))
          fail($sformatf("plane %0d: read waiting in C+%0d gives %0d, was %0d before the frame",
                         plane, delay, value, earlier));
        seen = {seen, $sformatf(" C+%0d:%0d", delay, value - earlier)};

        read_word(PLANE_FRAMES + 12'(4 * plane), later);
        if (later !== earlier + 32'd1)
          fail($sformatf("plane %0d: a 4-beat frame counted %0d times", plane, later - earlier));
      end
      $display("plane %0d, count seen by a read waiting in%s", plane, seen);
    end

    if (errors == 0)
      $display("LATENCY PASS: every plane shows a first beat from C+%0d", SHOW_DELAY);
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
