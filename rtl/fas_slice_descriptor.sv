// Closed frames wait as slot numbers in a ring, in the order they closed,
// and leave it one a cycle while the scheduler's ready allows. A launch in
// cycle t needs desc_ready high at the pins in cycle t-2, which is what the
// registered copy shows in cycle t-1.

module fas_slice_descriptor (
  input  logic       clk,
  input  logic       reset,

  input  logic       close_valid,
  input  logic [4:0] close_slot,
  input  logic       expire_valid,
  input  logic [4:0] expire_slot,

  output logic [4:0] lookup_slot,
  input  logic [7:0] lookup_dest,
  input  logic [4:0] lookup_beats,
  input  logic       lookup_half,

  input  logic       desc_ready,
  output logic       desc_valid,
  output logic [7:0] desc_dest,
  output logic [4:0] desc_slot,
  output logic [4:0] desc_beats,
  output logic       desc_half,

  output logic       stat_frame,
  output logic [5:0] stat_backlog
);

  // Closes enter the ring one cycle after the table closed them
  logic       closed;
  logic [4:0] closed_slot;
  logic       expired;
  logic [4:0] expired_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b0;
      expired <= 1'b0;
    end
    else begin
      closed <= close_valid;
      expired <= expire_valid;
    end
    closed_slot <= close_slot;
    expired_slot <= expire_slot;
  end

  // Ring
  logic [4:0] ring [32];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] waiting;
  logic [4:0] first_slot;
  logic [1:0] closes;

  assign waiting = write_pointer - read_pointer;
  assign first_slot = closed ? closed_slot : expired_slot;
  assign closes = 2'(closed) + 2'(expired);

  always_ff @(posedge clk) begin
    if (closes != 2'd0)
      ring[write_pointer[4:0]] <= first_slot;
    if (closes == 2'd2)
      ring[write_pointer[4:0] + 5'd1] <= expired_slot;
  end

  // Launch
  logic ready_seen;
  logic launch;

  assign launch = ready_seen && waiting != 6'd0;
  assign lookup_slot = ring[read_pointer[4:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ready_seen <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 6'(closes);
      read_pointer <= read_pointer + 6'(launch);
      ready_seen <= desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      desc_dest <= '0;
      desc_slot <= '0;
      desc_beats <= '0;
      desc_half <= 1'b0;
    end
    else begin
      desc_valid <= launch;
      if (launch) begin
        desc_dest <= lookup_dest;
        desc_slot <= lookup_slot;
        desc_beats <= lookup_beats;
        desc_half <= lookup_half;
      end
    end
  end

  // Frame pulses
  // Two frames can close in one cycle, so closes are counted and paid out as
  // one pulse a cycle.
  logic [5:0] frames_owed;
  logic       frame_pulse;

  assign frame_pulse = frames_owed != 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_owed <= '0;
      stat_frame <= 1'b0;
      stat_backlog <= '0;
    end
    else begin
      frames_owed <= frames_owed + 6'(closes) - 6'(frame_pulse);
      stat_frame <= frame_pulse;
      stat_backlog <= waiting;
    end
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Checks
  ring_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    7'(waiting) + 7'(closes) <= 7'd32);

  closed_frame_size: assert property (@(posedge clk) disable iff (reset || !checks_on)
    launch |-> lookup_beats >= 5'd4 && lookup_beats <= 5'd16);

endmodule
