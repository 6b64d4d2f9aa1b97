// Egress of the slice. Decisions queue per beat phase in start order. Each
// phase reads its beats as pairs, one beat from each buffer half, in its own
// read cycle (1 mod 4 for phase 0, 3 mod 4 for phase 1), and a pair joins the
// last beat of a frame to the first beat of the next when the two frames
// follow each other on the phase. Read beats wait in one register per phase
// and half until they leave, and a shared spill register keeps the second
// beat of a pair whose half the phase reads again before that beat is sent.

module fas_slice_egress (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [6:0]        cycle,

  input  logic              dec_valid,
  input  logic [4:0]        dec_slot,
  input  logic [2:0]        dec_plane,
  input  logic [15:0]       dec_seq,
  input  logic [6:0]        dec_start,

  output logic [4:0]        lookup_slot,
  input  logic [4:0]        lookup_beats,
  input  logic              lookup_half,

  output logic [1:0]        read,
  output logic [1:0][7:0]   read_address,
  input  logic [1:0][255:0] read_data,
  output logic [1:0]        release_valid,
  output logic [1:0][4:0]   release_slot,

  output logic [4:0]        header_slot,
  input  logic [7:0]        header_dest,
  input  logic [4:0]        header_beats,
  input  logic [1:0]        header_packets,
  input  logic [15:0]       header_lengths,

  output logic              beat_valid,
  output logic [2:0]        beat_plane,
  output logic              beat_sof,
  output logic              beat_eof,
  output logic [255:0]      beat_data,
  output logic [63:0]       beat_header
);

  // A start is at most MIN_START + HORIZON - 1 = 73 cycles after the
  // decision, and frames on one phase are at least eight cycles apart, so
  // nine frames can wait for their first read: eight in the queue and one in
  // the next register.
  localparam int PENDING = 8;

  typedef struct packed {
    logic [4:0]  slot;
    logic [2:0]  plane;
    logic [15:0] seq;
    logic [6:0]  start;
    logic [3:0]  last;
    logic        half;
    logic        continues;
  } frame_t;

  typedef struct packed {
    logic [6:0]  start;
    logic        half;
    logic        second;
    logic        first_sof;
    logic        first_eof;
    logic        second_sof;
    logic        second_eof;
    logic [2:0]  first_plane;
    logic [2:0]  second_plane;
    logic [4:0]  header_slot;
    logic [15:0] header_seq;
  } pair_t;

  // Decision registers, with the cycle in which the decision was at the pins
  logic        decision_valid;
  logic [4:0]  decision_slot;
  logic [2:0]  decision_plane;
  logic [15:0] decision_seq;
  logic [6:0]  decision_start;
  logic [6:0]  decision_cycle;

  always_ff @(posedge clk) begin
    if (reset)
      decision_valid <= 1'b0;
    else
      decision_valid <= dec_valid;
    decision_slot <= dec_slot;
    decision_plane <= dec_plane;
    decision_seq <= dec_seq;
    decision_start <= dec_start;
    decision_cycle <= cycle;
  end

  // Arrival
  // The first beat leaves in cycle T = d + start on phase T[0]. A frame
  // continues the run of its phase when T is the end of the frame booked
  // before it, that is when its start equals the phase's run_start.
  logic [6:0]      arrival_start;
  logic            arrival_phase;
  frame_t          arrival;
  logic [1:0]      live;
  logic [1:0][6:0] run_start;

  assign lookup_slot = decision_slot;
  assign arrival_start = decision_cycle + decision_start;
  assign arrival_phase = arrival_start[0];

  assign arrival.slot = decision_slot;
  assign arrival.plane = decision_plane;
  assign arrival.seq = decision_seq;
  assign arrival.start = arrival_start;
  assign arrival.last = 4'(lookup_beats - 5'd1);
  assign arrival.half = lookup_half;
  assign arrival.continues = live[arrival_phase] && decision_start == run_start[arrival_phase];

  // Read cycles
  // The read flags and the four-cycle blocks of the first beats that the
  // coming read cycle serves are registered, to keep the cycle count off
  // the read address path. Phase 0 reads first beats in the block after
  // its read cycle. Phase 1 reads those in the next block that fall on
  // 3 mod 4, and those in the block after it that fall on 1 mod 4.
  logic [1:0] read_cycle;
  logic [4:0] block_ahead;
  logic [4:0] block_beyond;

  always_ff @(posedge clk) begin
    if (reset)
      read_cycle <= '0;
    else
      read_cycle <= {cycle[1:0] == 2'd2, cycle[1:0] == 2'd0};
    block_ahead <= cycle[6:2] + 5'd1;
    block_beyond <= cycle[6:2] + 5'd2;
  end

  // Cycle two ahead, for the choice of the beat to send
  logic [6:0] cycle_soon;

  always_ff @(posedge clk)
    cycle_soon <= cycle + 7'd3;

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Read plan, requests and records of both phases
  logic [1:0][1:0]      first_request;
  logic [1:0][1:0]      second_request;
  logic [1:0][1:0][7:0] request_address;
  logic [1:0]           sending;
  logic [1:0][1:0]      send_held;
  logic [1:0]           send_spill;
  logic [1:0][2:0]      send_plane;
  logic [1:0]           send_sof;
  logic [1:0]           send_eof;
  logic [1:0][4:0]      send_header_slot;
  logic [1:0][15:0]     send_seq;
  logic [1:0]           spilling;
  logic [1:0]           spill_half_next;

  for (genvar p = 0; p < 2; p++) begin : g_phase
    frame_t head;
    logic   queued;
    logic   arriving;
    logic   vacant;
    logic   push;
    logic   pop;

    fas_slice_fifo #(
      .WIDTH ($bits(frame_t)),
      .DEPTH (PENDING)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (arrival),
      .pop       (pop),
      .head_data (head),
      .not_empty (queued)
    );

    // Run end of the phase
    // run_start is the start that a decision at the pins in the previous
    // cycle would need to begin exactly at the end of the last frame booked
    // on the phase. It counts down, and is dropped when that end has come,
    // so that it cannot match a start a multiple of 128 cycles later.
    always_ff @(posedge clk) begin
      if (reset)
        live[p] <= 1'b0;
      else if (arriving)
        live[p] <= 1'b1;
      else if (run_start[p] == 7'd1)
        live[p] <= 1'b0;
      if (arriving)
        run_start[p] <= decision_start + {1'b0, lookup_beats, 1'b0} - 7'd1;
      else
        run_start[p] <= run_start[p] - 7'd1;
    end

    // Current frame, whose beats are being read
    logic       current_valid;
    logic [4:0] current_slot;
    logic       current_half;
    logic [3:0] current_index;
    logic [3:0] current_last;
    logic [2:0] current_plane;
    logic [6:0] current_time;

    // Next frame on the phase
    logic   next_valid;
    frame_t next;
    logic   next_due;

    // Pair plan for this phase's read cycle
    logic       reading;
    logic       at_last;
    logic       ending;
    logic       starting;
    logic       joining;
    logic       pair_valid;
    logic       second_from_current;
    logic       second_valid;
    logic [4:0] first_slot;
    logic [3:0] first_index;
    logic       first_half;
    logic [6:0] first_time;
    logic [2:0] first_plane;
    logic [4:0] second_slot;
    logic [3:0] second_index;
    logic       second_half;
    logic [2:0] second_plane;

    assign reading = read_cycle[p];
    assign next_due = p == 0 || next.start[1] ? next.start[6:2] == block_ahead : next.start[6:2] == block_beyond;
    assign at_last = current_index == current_last;
    assign ending = current_valid && (at_last || current_index + 4'd1 == current_last);
    assign starting = !current_valid && next_valid && next_due;
    assign joining = current_valid && at_last && next_valid && next.continues;
    assign pair_valid = current_valid || starting;
    assign second_from_current = current_valid && !at_last;
    assign second_valid = second_from_current || joining || starting;

    assign first_slot = current_valid ? current_slot : next.slot;
    assign first_index = current_valid ? current_index : 4'd0;
    assign first_half = current_valid ? current_half ^ current_index[0] : next_valid && next.half;
    assign first_time = current_valid ? current_time : next.start;
    assign first_plane = current_valid ? current_plane : next.plane;
    assign second_slot = second_from_current ? current_slot : next.slot;
    assign second_index = second_from_current ? current_index + 4'd1 : {3'd0, starting};
    assign second_half = second_from_current ? !(current_half ^ current_index[0]) : (next_valid && next.half) ^ starting;
    assign second_plane = second_from_current ? current_plane : next.plane;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign first_request[p][h] = reading && pair_valid && first_half == 1'(h);
      assign second_request[p][h] = reading && second_valid && second_half == 1'(h);
      assign request_address[p][h] = first_half == 1'(h) ? {first_slot, first_index[3:1]} : {second_slot, second_index[3:1]};
    end

    assign release_valid[p] = reading && ending;
    assign release_slot[p] = current_slot;

    always_ff @(posedge clk) begin
      if (reset)
        current_valid <= 1'b0;
      else if (reading)
        current_valid <= joining || starting || (current_valid && !ending);
      if (reading && second_from_current) begin
        current_index <= current_index + 4'd2;
        current_time <= current_time + 7'd4;
      end
      else if (reading && (joining || starting)) begin
        current_slot <= next.slot;
        current_half <= next.half;
        current_index <= starting ? 4'd2 : 4'd1;
        current_last <= next.last;
        current_plane <= next.plane;
        current_time <= next.start + (starting ? 7'd4 : 7'd2);
      end
    end

    // Next frame loading
    // A frame whose decision arrives while the next register is free skips
    // the queue, so the shortest start still reaches the read that joins it.
    assign arriving = decision_valid && arrival_phase == 1'(p);
    assign vacant = !next_valid || (reading && (joining || starting));
    assign pop = vacant && queued;
    assign push = arriving && !(vacant && !queued);

    always_ff @(posedge clk) begin
      if (reset)
        next_valid <= 1'b0;
      else if (vacant)
        next_valid <= queued || arriving;
      if (vacant)
        next <= queued ? head : arrival;
    end

    // Pair records
    // A pair's record is written in its read cycle and kept until its last
    // beat is chosen for sending, at most one read cycle later.
    pair_t      record [2];
    pair_t      entry;
    logic       recording;
    logic       record_write;
    logic [1:0] pending;
    logic       send_entry;
    logic       send_second;
    logic       send_done;
    logic       choosing;
    logic [6:0] send_time;
    logic [1:0] spilled;
    logic       late;
    logic       spill_candidate;

    assign recording = reading && pair_valid;

    always_ff @(posedge clk) begin
      if (recording) begin
        record[record_write].start <= first_time;
        record[record_write].half <= first_half;
        record[record_write].second <= second_valid;
        record[record_write].first_sof <= starting;
        record[record_write].first_eof <= current_valid && at_last;
        record[record_write].second_sof <= joining;
        record[record_write].second_eof <= second_from_current && current_index + 4'd1 == current_last;
        record[record_write].first_plane <= first_plane;
        record[record_write].second_plane <= second_plane;
        record[record_write].header_slot <= next.slot;
        record[record_write].header_seq <= next.seq;
      end
    end

    // Spill
    // A late pair (first beat five or six cycles after its read) still holds
    // its second beat when the phase captures its next pair, so that beat
    // moves to the spill register at the same edge.
    assign late = first_time[1] ^ 1'(p);
    assign spilling[p] = recording && spill_candidate;
    assign spill_half_next[p] = !record[!record_write].half;

    always_ff @(posedge clk) begin
      if (reset) begin
        spill_candidate <= 1'b0;
        spilled <= '0;
      end
      else begin
        if (reading)
          spill_candidate <= pair_valid && second_valid && late;
        if (recording)
          spilled[record_write] <= 1'b0;
        if (spilling[p])
          spilled[!record_write] <= 1'b1;
      end
    end

    // Sending
    // In the cycles of its parity the phase chooses the beat that leaves two
    // cycles later, and the output stage loads it in the cycle between.
    assign entry = record[send_entry];
    assign choosing = cycle[0] == 1'(p);
    assign send_time = entry.start + {5'd0, send_second, 1'b0};
    assign sending[p] = choosing && pending[send_entry] && (send_second ? entry.start == cycle : entry.start == cycle_soon);
    assign send_done = sending[p] && (send_second || !entry.second);

    always_ff @(posedge clk) begin
      if (reset) begin
        record_write <= 1'b0;
        pending <= '0;
        send_entry <= 1'b0;
        send_second <= 1'b0;
      end
      else begin
        if (send_done)
          pending[send_entry] <= 1'b0;
        if (recording) begin
          pending[record_write] <= 1'b1;
          record_write <= !record_write;
        end
        if (sending[p]) begin
          send_second <= !send_done;
          send_entry <= send_entry ^ send_done;
        end
      end
    end

    // Chosen beat of the phase
    assign send_held[p][0] = send_second ? !spilled[send_entry] && entry.half : !entry.half;
    assign send_held[p][1] = send_second ? !spilled[send_entry] && !entry.half : entry.half;
    assign send_spill[p] = send_second && spilled[send_entry];
    assign send_plane[p] = send_second ? entry.second_plane : entry.first_plane;
    assign send_sof[p] = send_second ? entry.second_sof : entry.first_sof;
    assign send_eof[p] = send_second ? entry.second_eof : entry.first_eof;
    assign send_header_slot[p] = entry.header_slot;
    assign send_seq[p] = entry.header_seq;

    // Checks
    pair_in_opposite_halves: assert property (@(posedge clk) disable iff (reset || !checks_on)
      reading && pair_valid && second_valid |-> first_half != second_half);

    // A pair is read three to six cycles before its first beat leaves, and
    // a frame still waiting for its first read has not missed it.
    pair_read_in_time: assert property (@(posedge clk) disable iff (reset || !checks_on)
      reading |-> (!pair_valid || 7'(first_time - cycle) == 7'(3 + p) || 7'(first_time - cycle) == 7'(5 + p))
        && (current_valid || !next_valid || 7'(next.start - cycle) >= 7'(3 + p) && 7'(next.start - cycle) <= 7'd80));

    no_overlap_on_phase: assert property (@(posedge clk) disable iff (reset || !checks_on)
      arriving && live[p] |-> 7'(decision_start - run_start[p]) <= 7'd73);

    record_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
      recording |-> !pending[record_write] || send_done && send_entry == record_write);

    beat_sent_in_time: assert property (@(posedge clk) disable iff (reset || !checks_on)
      choosing && pending[send_entry] |-> 7'(send_time - cycle) >= 7'd2 && 7'(send_time - cycle) <= 7'd8);
  end

  // Buffer reads
  // Only one phase reads in a cycle, so each half takes its address from the
  // phase whose read cycle it is.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read[h] = first_request[0][h] || second_request[0][h] || first_request[1][h] || second_request[1][h];
      read_address[h] = read_cycle[1] ? request_address[1][h] : request_address[0][h];
    end
  end

  // Held beats
  // Each phase and half captures the read data one cycle after its read.
  // The spill register copies the held beat of the other half at the edge
  // that overwrites it.
  logic [1:0][1:0]        capture;
  logic [1:0][1:0][255:0] held;
  logic                   spill_load;
  logic                   spill_phase;
  logic                   spill_half;
  logic [255:0]           spill_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= '0;
      spill_load <= 1'b0;
    end
    else begin
      for (int p = 0; p < 2; p++)
        capture[p] <= first_request[p] | second_request[p];
      spill_load <= spilling != 2'b00;
    end
    spill_phase <= spilling[1];
    spill_half <= spilling[1] ? spill_half_next[1] : spill_half_next[0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_held
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         held_clock;
      logic [255:0] beat;

      fas_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[p][h]),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
      );

      always_ff @(posedge held_clock)
        beat <= read_data[h];

      assign held[p][h] = beat;
    end
  end

  logic spill_clock;

  fas_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clock)
  );

  always_ff @(posedge spill_clock)
    spill_data <= held[spill_phase][spill_half];

  // Chosen beat
  logic        chosen_phase;
  logic        chosen_valid;
  logic [4:0]  chosen_source;
  logic [2:0]  chosen_plane;
  logic        chosen_sof;
  logic        chosen_eof;
  logic [15:0] chosen_seq;

  assign chosen_phase = cycle[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
      chosen_source <= '0;
      chosen_plane <= '0;
      chosen_sof <= 1'b0;
      chosen_eof <= 1'b0;
    end
    else begin
      chosen_valid <= sending[chosen_phase];
      chosen_source[1:0] <= sending[0] ? send_held[0] : 2'b00;
      chosen_source[3:2] <= sending[1] ? send_held[1] : 2'b00;
      chosen_source[4] <= sending[0] && send_spill[0] || sending[1] && send_spill[1];
      chosen_plane <= sending[chosen_phase] ? send_plane[chosen_phase] : 3'd0;
      chosen_sof <= sending[chosen_phase] && send_sof[chosen_phase];
      chosen_eof <= sending[chosen_phase] && send_eof[chosen_phase];
    end
    chosen_seq <= send_seq[chosen_phase];
    header_slot <= send_header_slot[chosen_phase];
  end

  // Beat output
  logic [255:0] outgoing;
  logic [63:0]  header;

  always_comb begin
    outgoing = {256{chosen_source[4]}} & spill_data;
    outgoing |= {256{chosen_source[0]}} & held[0][0];
    outgoing |= {256{chosen_source[1]}} & held[0][1];
    outgoing |= {256{chosen_source[2]}} & held[1][0];
    outgoing |= {256{chosen_source[3]}} & held[1][1];
  end

  assign header = {15'd0, header_lengths, header_packets, 2'b00, header_beats, header_dest, chosen_seq};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_plane <= '0;
      beat_sof <= 1'b0;
      beat_eof <= 1'b0;
      beat_data <= '0;
      beat_header <= '0;
    end
    else begin
      beat_valid <= chosen_valid;
      beat_plane <= chosen_plane;
      beat_sof <= chosen_sof;
      beat_eof <= chosen_eof;
      beat_data <= outgoing;
      beat_header <= chosen_sof ? header : 64'd0;
    end
  end

  // Checks
  start_not_below_minimum: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decision_valid |-> decision_start >= 7'(fas_pkg::MIN_START));

  start_within_horizon: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decision_valid |-> decision_start < 7'(fas_pkg::MIN_START + fas_pkg::HORIZON));

  decided_frame_size: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decision_valid |-> lookup_beats >= 5'd4 && lookup_beats <= 5'd16);

  for (genvar h = 0; h < 2; h++) begin : g_check
    no_half_read_twice: assert property (@(posedge clk) disable iff (reset || !checks_on)
      $countones({first_request[0][h], second_request[0][h], first_request[1][h], second_request[1][h]}) <= 1);
  end

  one_source_per_beat: assert property (@(posedge clk) disable iff (reset || !checks_on)
    $onehot0(chosen_source) && chosen_valid == (chosen_source != 5'd0));

endmodule
