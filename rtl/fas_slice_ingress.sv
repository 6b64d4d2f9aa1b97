// Host port of the slice. Beats are registered at the pins and checked
// against the packet's length; a sop asks the context table for a place, and
// one cycle later the beats start to go to the write queue of their buffer
// half. The port also keeps the pool of free frame slots and drives
// host_ready.

module fas_slice_ingress #(
  parameter int QUEUE_DEPTH = 4,
  parameter int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset,

  input  logic                       host_valid,
  input  logic [255:0]               host_data,
  input  logic                       host_sop,
  input  logic                       host_eop,
  input  logic [7:0]                 host_dest,
  input  logic [3:0]                 host_len,
  output logic                       host_ready,

  output logic                       match_valid,
  output logic [7:0]                 match_dest,
  output logic [3:0]                 match_length,
  output logic [4:0]                 free_slot,
  output logic                       start_half,
  input  logic                       match_pending,
  input  logic                       result_valid,
  input  logic                       result_open,
  input  logic [4:0]                 result_slot,
  input  logic [3:0]                 result_position,
  input  logic                       result_half,
  output logic                       end_valid,
  output logic                       end_legal,
  input  logic                       discard_valid,
  input  logic [4:0]                 discard_slot,
  input  logic [1:0]                 release_valid,
  input  logic [1:0][4:0]            release_slot,

  output logic [1:0]                 push,
  output logic [255:0]               push_data,
  output logic [7:0]                 push_address,
  input  logic [1:0][COUNT_BITS-1:0] queue_count,

  output logic                       stat_packet,
  output logic                       stat_error
);

  // Pin registers
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [7:0]   in_dest;
  logic [3:0]   in_length;

  always_ff @(posedge clk) begin
    in_valid <= host_valid && host_ready;
    in_data <= host_data;
    in_sop <= host_sop;
    in_eop <= host_eop;
    in_dest <= host_dest;
    in_length <= host_len;
  end

  // Packet tracking
  logic       packet_active;
  logic [3:0] packet_length;
  logic [3:0] packet_index;
  logic       packet_placed;
  logic       packet_over;
  logic       starting;
  logic       continuing;
  logic       ending;
  logic       placeable;
  logic       legal;
  logic       writing;
  logic       packet_after;

  assign starting = in_valid && !packet_active && in_sop;
  assign continuing = in_valid && packet_active;
  assign ending = (starting || continuing) && in_eop;
  assign placeable = in_length >= 4'd3 && !in_eop;
  assign legal = !starting && end_legal;
  assign writing = starting ? placeable : continuing && packet_placed && !packet_over;
  assign packet_after = in_valid ? (starting || packet_active) && !in_eop : packet_active;

  always_ff @(posedge clk) begin
    if (reset)
      packet_active <= 1'b0;
    else
      packet_active <= packet_after;
    if (starting) begin
      packet_length <= in_length;
      packet_placed <= placeable;
      packet_index <= 4'd1;
      packet_over <= in_length == 4'd0;
    end
    else if (continuing) begin
      packet_index <= packet_index + 4'd1;
      packet_over <= packet_over || packet_index == packet_length;
    end
  end

  assign match_valid = starting && placeable;
  assign match_dest = in_dest;
  assign match_length = in_length;
  assign end_valid = continuing && in_eop;
  assign end_legal = packet_placed && !packet_over && packet_index == packet_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_packet <= 1'b0;
      stat_error <= 1'b0;
    end
    else begin
      stat_packet <= ending && legal;
      stat_error <= ending && !legal;
    end
  end

  // Write stage
  // The sop beat reaches this stage in the cycle the context table places
  // its packet, so it takes the placement directly. Later beats follow the
  // write position.
  logic         stage_valid;
  logic         stage_first;
  logic [255:0] stage_data;
  logic         write_active;
  logic [4:0]   write_slot;
  logic [3:0]   write_position;
  logic         write_half;
  logic         last_half;
  logic         target_valid;
  logic [4:0]   target_slot;
  logic [3:0]   target_position;
  logic         target_half;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= writing;
    stage_first <= starting;
    stage_data <= in_data;
  end

  assign target_valid = stage_valid && (stage_first ? result_valid : write_active);
  assign target_slot = stage_first ? result_slot : write_slot;
  assign target_position = stage_first ? result_position : write_position;
  assign target_half = stage_first ? result_half : write_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      last_half <= 1'b0;
    end
    else begin
      if (stage_valid && stage_first)
        write_active <= result_valid;
      if (target_valid)
        last_half <= target_half;
    end
    if (target_valid) begin
      write_slot <= target_slot;
      write_position <= target_position + 4'd1;
      write_half <= !target_half;
    end
  end

  assign push[0] = target_valid && !target_half;
  assign push[1] = target_valid && target_half;
  assign push_data = stage_data;
  assign push_address = {target_slot, target_position[3:1]};

  // A new frame starts in the half with the shorter queue, and on a tie in
  // the half after the last beat, to keep the halves' write load even.
  always_comb begin
    if (queue_count[0] < queue_count[1])
      start_half = 1'b0;
    else if (queue_count[1] < queue_count[0])
      start_half = 1'b1;
    else
      start_half = !last_half;
  end

  // Slot pool
  logic [31:0] slot_free;
  logic [5:0]  free_count;
  logic [31:0] taken;
  logic [31:0] returned;
  logic [1:0]  returns;
  logic [4:0]  lowest_free;

  always_comb begin
    taken = '0;
    returned = '0;
    if (result_open)
      taken[free_slot] = 1'b1;
    if (release_valid[0])
      returned[release_slot[0]] = 1'b1;
    if (release_valid[1])
      returned[release_slot[1]] = 1'b1;
    if (discard_valid)
      returned[discard_slot] = 1'b1;
  end

  assign returns = 2'(release_valid[0]) + 2'(release_valid[1]) + 2'(discard_valid);

  always_comb begin
    lowest_free = '0;
    for (int s = 31; s >= 0; s--) begin
      if (slot_free[s])
        lowest_free = 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
      free_count <= 6'd32;
    end
    else begin
      slot_free <= (slot_free & ~taken) | returned;
      free_count <= free_count - 6'(result_open) + 6'(returns);
    end
    free_slot <= lowest_free;
  end

  // Ready
  // Between packets the port needs a free slot for the next packet. A sop
  // that is registered but not yet placed holds a slot, and so does one that
  // opens a frame in this cycle, since the count drops only at the next edge.
  // A sop that appends or is cut short takes none. An eop taken now ends the
  // packet in progress, which is the one term from the pins, written as a
  // single NAND into the flop's AND so that host_valid and host_eop pass two
  // gates only.
  logic queue_room;
  logic slots_room;
  logic ready_within;
  logic short_after_end;

  assign queue_room = queue_count[0] <= COUNT_BITS'(QUEUE_DEPTH - 2) && queue_count[1] <= COUNT_BITS'(QUEUE_DEPTH - 2);
  assign slots_room = free_count > 6'(match_valid || result_open);
  assign ready_within = !reset && queue_room && (slots_room || packet_after);
  assign short_after_end = host_ready && !slots_room;

  always_ff @(posedge clk)
    host_ready <= rst_n && ready_within && !(host_valid && host_eop && short_after_end);

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Checks
  sop_beat_meets_placement: assert property (@(posedge clk) disable iff (reset || !checks_on)
    stage_valid && stage_first |-> match_pending);

  slot_taken_once: assert property (@(posedge clk) disable iff (reset || !checks_on)
    result_open |-> slot_free[free_slot]);

  slot_returned_once: assert property (@(posedge clk) disable iff (reset || !checks_on)
    (returned & slot_free) == '0);

  free_count_matches: assert property (@(posedge clk) disable iff (reset || !checks_on)
    free_count == 6'($countones(slot_free)));

  slot_for_every_frame: assert property (@(posedge clk) disable iff (reset || !checks_on)
    match_pending |-> free_count != 6'd0);

endmodule
