// Shared constants, records and error reporting of the FAS testbench
package fas_tb_pkg;

  localparam int PORTS = 4;
  localparam int PLANES = 8;
  localparam int DESTS = 256;
  localparam int SLOTS = 32;
  localparam int SLOT_RESERVE = 16;
  localparam int MIN_START = 10;
  localparam int HORIZON = 64;
  localparam int RUN_PENALTY = 8;
  localparam int RESET_LATENCY = 6;
  localparam int RESTART_CYCLES = 16;
  localparam int FRAME_BEATS = 16;

  typedef logic [255:0] beat_t;

  // Cycle t is the clock period that begins with rising edge t
  longint cycle = 0;
  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // splitmix64, so that a seed gives the same traffic in every simulator
  class fas_tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h5851_F42D_4C95_7F2D;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int count);
      longint unsigned value;
      value = next() >> 1;
      return int'(value % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function beat_t beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // A legal packet as the host port accepted it
  class fas_tb_packet;
    int port;
    int serial;
    int dest;
    int beats;
    beat_t data[$];
    longint sop_cycle;
    longint eop_cycle;
    longint sof_cycle;
    int plane;
    bit delivered;
  endclass

  // A frame as it left a plane
  class fas_tb_frame;
    int plane;
    logic [63:0] header;
    int seq;
    int dest;
    int port;
    int beats;
    int packets;
    int lengths[4];
    beat_t data[$];
    longint sof_cycle;
  endclass

endpackage
