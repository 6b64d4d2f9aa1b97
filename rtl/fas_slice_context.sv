// Table of open frames, one context per destination. A packet's destination
// is compared with every context in the cycle its sop is registered, and in
// the next cycle the packet appends, closes and reopens the frame it does not
// fit, evicts the oldest frame, or opens a free context. The frame's fill is
// updated when the packet ends legally. A scan visits one context a cycle and
// closes a frame whose idle time has passed the timeout.

module fas_slice_context #(
  parameter int CONTEXTS = fas_pkg::CONTEXTS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [10:0] cycle,
  input  logic [9:0]  timeout,

  input  logic        match_valid,
  input  logic [7:0]  match_dest,
  input  logic [3:0]  match_length,
  input  logic [4:0]  free_slot,
  input  logic        start_half,
  output logic        match_pending,
  output logic        result_valid,
  output logic        result_open,
  output logic [4:0]  result_slot,
  output logic [3:0]  result_position,
  output logic        result_half,
  output logic [7:0]  result_dest,

  input  logic        end_valid,
  input  logic        end_legal,
  output logic        record_valid,
  output logic [4:0]  record_slot,
  output logic [1:0]  record_index,
  output logic [3:0]  record_length,
  output logic [4:0]  record_beats,
  output logic        discard_valid,
  output logic [4:0]  discard_slot,

  output logic        close_valid,
  output logic [4:0]  close_slot,
  output logic        expire_valid,
  output logic [4:0]  expire_slot
);

  // Contexts above the slots left after the reserve could never hold a
  // frame, so only OPEN_LIMIT of them are built.
  localparam int FRAME_SLOTS = fas_pkg::SLOTS - fas_pkg::SLOT_RESERVE;
  localparam int OPEN_LIMIT = CONTEXTS < FRAME_SLOTS ? CONTEXTS : FRAME_SLOTS;

  logic [OPEN_LIMIT-1:0] open;
  logic [7:0]            dest [OPEN_LIMIT];
  logic [4:0]            slot [OPEN_LIMIT];
  logic [3:0]            fill [OPEN_LIMIT];
  logic [1:0]            packets [OPEN_LIMIT];
  logic [OPEN_LIMIT-1:0] next_half;
  logic [10:0]           last_end [OPEN_LIMIT];
  logic [OPEN_LIMIT-1:0] older [OPEN_LIMIT];

  // Timeout scan state, declared here as the compare masks the context that
  // the scan may close in the same cycle
  logic [OPEN_LIMIT-1:0] scan;
  logic                  probe_valid;
  logic [OPEN_LIMIT-1:0] probe;
  logic [10:0]           probe_end;
  logic [10:0]           scan_end;
  logic                  idle_valid;
  logic [OPEN_LIMIT-1:0] idle_vector;
  logic [10:0]           idle;
  logic                  expired;
  logic [OPEN_LIMIT-1:0] expired_vector;
  logic [OPEN_LIMIT-1:0] expiring;
  logic [OPEN_LIMIT-1:0] touched;
  logic [4:0]            expired_slot;

  // Destination compare
  // The hit is registered with its context's fields, so that the placement
  // in the next cycle starts from flops.
  logic [OPEN_LIMIT-1:0] hit;
  logic [OPEN_LIMIT-1:0] room;
  logic [4:0]            hit_slot_next;
  logic [3:0]            hit_fill_next;
  logic                  hit_half_next;
  logic [1:0]            hit_packets_next;

  always_comb begin
    hit_slot_next = '0;
    hit_fill_next = '0;
    hit_half_next = 1'b0;
    hit_packets_next = '0;
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      hit[k] = open[k] && !(expired && expired_vector[k]) && dest[k] == match_dest;
      room[k] = 5'(fill[k]) + 5'(match_length) < 5'd16;
      if (hit[k]) begin
        hit_slot_next |= slot[k];
        hit_fill_next |= fill[k];
        hit_half_next |= next_half[k];
        hit_packets_next |= packets[k];
      end
    end
  end

  logic [OPEN_LIMIT-1:0] hit_room;
  logic [OPEN_LIMIT-1:0] hit_full;
  logic                  appending;
  logic                  reopening;
  logic [4:0]            hit_slot;
  logic [3:0]            hit_fill;
  logic                  hit_half;
  logic [1:0]            hit_packets;
  logic [7:0]            pending_dest;
  logic [3:0]            pending_length;

  always_ff @(posedge clk) begin
    if (reset)
      match_pending <= 1'b0;
    else
      match_pending <= match_valid;
    hit_room <= hit & room;
    hit_full <= hit & ~room;
    appending <= (hit & room) != '0;
    reopening <= (hit & ~room) != '0;
    hit_slot <= hit_slot_next;
    hit_fill <= hit_fill_next;
    hit_half <= hit_half_next;
    hit_packets <= hit_packets_next;
    pending_dest <= match_dest;
    pending_length <= match_length;
  end

  // Placement
  // The free context and the oldest were picked in the previous cycle. The
  // only change since then can be a context that the scan closed at the last
  // edge, which is taken when no other was free.
  logic [OPEN_LIMIT-1:0] oldest;
  logic [4:0]            oldest_slot;
  logic [OPEN_LIMIT-1:0] vacant;
  logic                  vacant_any;
  logic [OPEN_LIMIT-1:0] freed;
  logic                  freed_any;
  logic [OPEN_LIMIT-1:0] close_vector;
  logic [OPEN_LIMIT-1:0] target_vector;
  logic                  evicting;
  logic                  killed;

  assign evicting = match_pending && !appending && !reopening && !vacant_any && !freed_any;
  assign killed = match_pending && end_valid;

  always_comb begin
    close_vector = '0;
    if (match_pending && reopening)
      close_vector = hit_full;
    else if (evicting)
      close_vector = oldest;
    if (appending)
      target_vector = hit_room;
    else if (reopening)
      target_vector = hit_full;
    else if (evicting)
      target_vector = oldest;
    else if (vacant_any)
      target_vector = vacant;
    else
      target_vector = freed;
  end

  assign result_valid = match_pending && !killed;
  assign result_open = result_valid && !appending;
  assign result_slot = appending ? hit_slot : free_slot;
  assign result_position = appending ? hit_fill : 4'd0;
  assign result_half = appending ? hit_half : start_half;
  assign result_dest = pending_dest;

  // Receiving frame
  logic                  receiving;
  logic [OPEN_LIMIT-1:0] receive_vector;
  logic                  receive_new;
  logic [4:0]            receive_slot;
  logic [4:0]            receive_end;
  logic [1:0]            receive_index;
  logic                  receive_end_half;
  logic [3:0]            receive_length;
  logic                  finishing;
  logic                  completing;
  logic                  dropping;
  logic                  filled;

  assign finishing = end_valid && receiving;
  assign completing = finishing && end_legal;
  assign dropping = finishing && !end_legal;
  assign filled = receive_end[4] || timeout == 10'd0;

  always_ff @(posedge clk) begin
    if (reset)
      receiving <= 1'b0;
    else if (result_valid)
      receiving <= 1'b1;
    else if (finishing)
      receiving <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      receive_vector <= target_vector;
      receive_new <= !appending;
      receive_slot <= result_slot;
      receive_end <= 5'(result_position) + 5'(pending_length) + 5'd1;
      receive_index <= appending ? hit_packets : 2'd0;
      receive_end_half <= result_half ^ !pending_length[0];
      receive_length <= pending_length;
    end
  end

  assign record_valid = completing;
  assign record_slot = receive_slot;
  assign record_index = receive_index;
  assign record_length = receive_length;
  assign record_beats = receive_end;
  assign discard_valid = dropping && receive_new;
  assign discard_slot = receive_slot;

  // Closes by placement and by fill
  assign close_valid = (match_pending && reopening) || evicting || (completing && filled);

  always_comb begin
    if (completing)
      close_slot = receive_slot;
    else if (reopening)
      close_slot = hit_slot;
    else
      close_slot = oldest_slot;
  end

  // Timeout scan
  // A one-hot scan reads a context, takes its idle time in the next cycle,
  // compares it with the timeout in the third and closes the frame in the
  // fourth, after checking that it has not started a packet in between.
  always_comb begin
    scan_end = '0;
    expired_slot = '0;
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      if (scan[k])
        scan_end |= last_end[k];
      if (expired_vector[k])
        expired_slot |= slot[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan <= OPEN_LIMIT'(1);
      probe_valid <= 1'b0;
      idle_valid <= 1'b0;
      expired <= 1'b0;
    end
    else begin
      scan <= {scan[OPEN_LIMIT-2:0], scan[OPEN_LIMIT-1]};
      probe_valid <= (scan & open & ~(receiving ? receive_vector : '0)) != '0;
      idle_valid <= probe_valid;
      expired <= idle_valid && idle > 11'(timeout);
    end
    probe <= scan;
    probe_end <= scan_end;
    idle_vector <= probe;
    idle <= cycle - probe_end;
    expired_vector <= idle_vector;
  end

  assign touched = match_pending ? (hit_room | hit_full | (evicting ? oldest : '0)) : '0;
  assign expire_valid = expired && (expired_vector & open & ~touched & ~(receiving ? receive_vector : '0)) != '0;
  assign expire_slot = expired_slot;
  assign expiring = expire_valid ? expired_vector : '0;

  // Open flags
  logic [OPEN_LIMIT-1:0] open_next;

  always_comb begin
    open_next = open & ~close_vector;
    if (result_open)
      open_next = open_next | target_vector;
    if (expire_valid)
      open_next = open_next & ~expired_vector;
    if ((completing && filled) || (dropping && receive_new))
      open_next = open_next & ~receive_vector;
  end

  always_ff @(posedge clk) begin
    if (reset)
      open <= '0;
    else
      open <= open_next;
  end

  // Context fields
  always_ff @(posedge clk) begin
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      if (result_open && target_vector[k]) begin
        dest[k] <= pending_dest;
        slot[k] <= free_slot;
      end
      if (completing && receive_vector[k]) begin
        fill[k] <= receive_end[3:0];
        packets[k] <= receive_index + 2'd1;
        next_half[k] <= receive_end_half;
      end
      if (finishing && receive_vector[k])
        last_end[k] <= cycle;
    end
  end

  // Open order
  // older[i][j] (i < j) is set when context i was opened before context j.
  // Eviction only happens with every context open, so the oldest needs no
  // check of the open flags.
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_LIMIT; i++) begin
      for (int j = i + 1; j < OPEN_LIMIT; j++) begin
        if (result_open && target_vector[j])
          older[i][j] <= 1'b1;
        else if (result_open && target_vector[i])
          older[i][j] <= 1'b0;
      end
    end
  end

  logic [OPEN_LIMIT-1:0] oldest_next;
  logic [OPEN_LIMIT-1:0] vacant_next;
  logic                  vacant_found;

  always_comb begin
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      oldest_next[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (older[j][k])
          oldest_next[k] = 1'b0;
      end
      for (int j = k + 1; j < OPEN_LIMIT; j++) begin
        if (!older[k][j])
          oldest_next[k] = 1'b0;
      end
    end
  end

  always_comb begin
    vacant_next = '0;
    vacant_found = 1'b0;
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      if (!open[k] && !vacant_found) begin
        vacant_next[k] = 1'b1;
        vacant_found = 1'b1;
      end
    end
  end

  logic [4:0] oldest_slot_next;

  always_comb begin
    oldest_slot_next = '0;
    for (int k = 0; k < OPEN_LIMIT; k++) begin
      if (oldest_next[k])
        oldest_slot_next |= slot[k];
    end
  end

  always_ff @(posedge clk) begin
    oldest <= oldest_next;
    oldest_slot <= oldest_slot_next;
    vacant <= vacant_next;
    vacant_any <= vacant_found;
    freed <= expiring;
    freed_any <= expire_valid;
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Checks
  contexts_in_range: assert property (@(posedge clk)
    CONTEXTS >= 16 && CONTEXTS <= 48);

  one_context_per_destination: assert property (@(posedge clk) disable iff (reset || !checks_on)
    $onehot0(hit));

  one_oldest_when_evicting: assert property (@(posedge clk) disable iff (reset || !checks_on)
    evicting |-> $onehot(oldest));

  free_context_when_opening: assert property (@(posedge clk) disable iff (reset || !checks_on)
    result_open && !reopening && !evicting |-> $onehot(target_vector & ~open));

  evict_only_when_full: assert property (@(posedge clk) disable iff (reset || !checks_on)
    evicting |-> &open);

  one_close_per_port: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !((match_pending && close_vector != '0) && (completing && filled)));

  placement_matches_table: assert property (@(posedge clk) disable iff (reset || !checks_on)
    match_pending |-> (appending || reopening) == (((hit_room | hit_full) & open) != '0));

  no_packet_during_placement: assert property (@(posedge clk) disable iff (reset || !checks_on)
    match_pending |-> !receiving);

  close_not_receiving: assert property (@(posedge clk) disable iff (reset || !checks_on)
    match_pending && close_vector != '0 |-> !(receiving && (receive_vector & close_vector) != '0));

  one_context_scanned: assert property (@(posedge clk) disable iff (reset || !checks_on)
    $onehot(scan));

endmodule
