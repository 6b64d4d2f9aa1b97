// Wrap of the PLANE_FRAMES counters in the management slave

module counters_wrap_tb;

  localparam logic [11:0] PLANE_FRAMES = 12'h0C0;

`include "ahb_signals.svh"

  logic [7:0]  plane_first = '0;

  int errors = 0;
  int reads = 0;

`include "ahb_slave.svh"

  // Inputs change at the falling edge, so every rising edge samples one cycle
  // of stimulus. A pulse passed as pulse_plane goes out in the address phase.
  task automatic read_word(input logic [11:0] address, output logic [31:0] value,
                           input int pulse_plane = -1);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'(address);
    if (pulse_plane >= 0)
      plane_first[pulse_plane] = 1'b1;

    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    plane_first = '0;
    if (ahb_hreadyout)
      fail($sformatf("read of 0x%03h has no wait state", address));

    @(negedge clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("read of 0x%03h: hreadyout %b hresp %b after one wait state",
                     address, ahb_hreadyout, ahb_hresp));
    value = ahb_hrdata;
    reads++;
  endtask

  task automatic pulse(input int plane);
    @(negedge clk);
    plane_first[plane] = 1'b1;
    @(negedge clk);
    plane_first = '0;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("WRAP FAIL: %s", message);
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      12'h000: return 32'h4641_5301;
      12'h004: return 32'h0000_8410;
      12'h010: return 32'd64;
      default: return '0;
    endcase
  endfunction

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected,
                             input string when);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", when, address, value, expected));
  endtask

  // Every word of the map: reset values, with plane_value in PLANE_FRAMES[plane]
  task automatic expect_map(input int plane, input logic [31:0] plane_value, input string when);
    for (int word = 0; word < 64; word++) begin
      logic [11:0] address;
      address = 12'(4 * word);
      if (address == PLANE_FRAMES + 12'(4 * plane))
        expect_word(address, plane_value, when);
      else
        expect_word(address, reset_value(address), when);
    end
  endtask

  task automatic reset_slave();
    @(negedge clk);
    rst_n = 1'b0;
    ports_enable = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    ports_enable = 1'b1;
    @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected [4] = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001};
    logic [31:0] seen [4];

    for (int plane = 0; plane < 8; plane++) begin
      logic [11:0] address;
      int errors_before;
      address = PLANE_FRAMES + 12'(4 * plane);
      errors_before = errors;
      reset_slave();
      expect_map(plane, 32'd0, $sformatf("plane %0d after reset", plane));

      // Bench-only preload, between edges and with no pulse in flight
      @(negedge clk);
      u_ahb.plane_frames[plane] = expected[0];
      expect_map(plane, expected[0], $sformatf("plane %0d preloaded", plane));

      // Wrap, one pulse at a time
      for (int step = 0; step < 4; step++) begin
        if (step > 0)
          pulse(plane);
        read_word(address, seen[step]);
        if (seen[step] !== expected[step])
          fail($sformatf("plane %0d after %0d pulses reads 0x%08h, expected 0x%08h",
                         plane, step, seen[step], expected[step]));
      end
      expect_map(plane, expected[3], $sformatf("plane %0d after the wrap", plane));

      // A pulse in the address phase is seen by the next read, not this one
      read_word(address, value, plane);
      if (value !== expected[3])
        fail($sformatf("plane %0d: a pulse in the address phase shows in its own read (0x%08h)",
                       plane, value));
      expect_word(address, expected[3] + 32'd1, $sformatf("plane %0d, read after the pulse", plane));

      $display("plane %0d: 0x%08h 0x%08h 0x%08h 0x%08h, %0d errors", plane,
               seen[0], seen[1], seen[2], seen[3], errors - errors_before);
    end

    if (errors == 0)
      $display("WRAP PASS: 8 planes, %0d reads", reads);
    else
      $display("WRAP FAIL: %0d errors in %0d reads", errors, reads);
    $finish;
  end

  initial begin
    #100000;
    $display("WRAP FAIL: time-out");
    $finish;
  end

endmodule
