// Scheduler partition. It takes descriptors from the four slices' queues,
// reads the destination's sequence number and the credits of all eight planes
// from five two-port register files (c3 to c4), chooses the plane with the
// best score in c4, and sends the decision and writes back the sequence
// number and the debit in c5. Credit returns from the intake are written into
// the limit bytes between the debits.
module fas_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc0_valid,
  input  logic [7:0]  desc0_dest,
  input  logic [4:0]  desc0_slot,
  input  logic [4:0]  desc0_beats,
  input  logic        desc0_half,
  output logic        desc0_ready,
  input  logic        desc1_valid,
  input  logic [7:0]  desc1_dest,
  input  logic [4:0]  desc1_slot,
  input  logic [4:0]  desc1_beats,
  input  logic        desc1_half,
  output logic        desc1_ready,
  input  logic        desc2_valid,
  input  logic [7:0]  desc2_dest,
  input  logic [4:0]  desc2_slot,
  input  logic [4:0]  desc2_beats,
  input  logic        desc2_half,
  output logic        desc2_ready,
  input  logic        desc3_valid,
  input  logic [7:0]  desc3_dest,
  input  logic [4:0]  desc3_slot,
  input  logic [4:0]  desc3_beats,
  input  logic        desc3_half,
  output logic        desc3_ready,

  output logic        dec0_valid,
  output logic [4:0]  dec0_slot,
  output logic [2:0]  dec0_plane,
  output logic [15:0] dec0_seq,
  output logic [6:0]  dec0_start,
  output logic        dec1_valid,
  output logic [4:0]  dec1_slot,
  output logic [2:0]  dec1_plane,
  output logic [15:0] dec1_seq,
  output logic [6:0]  dec1_start,
  output logic        dec2_valid,
  output logic [4:0]  dec2_slot,
  output logic [2:0]  dec2_plane,
  output logic [15:0] dec2_seq,
  output logic [6:0]  dec2_start,
  output logic        dec3_valid,
  output logic [4:0]  dec3_slot,
  output logic [2:0]  dec3_plane,
  output logic [15:0] dec3_seq,
  output logic [6:0]  dec3_start,

  input  logic        credit0_valid,
  input  logic [7:0]  credit0_dest,
  input  logic [7:0]  credit0_limit,
  output logic        credit0_ready,
  input  logic        credit1_valid,
  input  logic [7:0]  credit1_dest,
  input  logic [7:0]  credit1_limit,
  output logic        credit1_ready,
  input  logic        credit2_valid,
  input  logic [7:0]  credit2_dest,
  input  logic [7:0]  credit2_limit,
  output logic        credit2_ready,
  input  logic        credit3_valid,
  input  logic [7:0]  credit3_dest,
  input  logic [7:0]  credit3_limit,
  output logic        credit3_ready,
  input  logic        credit4_valid,
  input  logic [7:0]  credit4_dest,
  input  logic [7:0]  credit4_limit,
  output logic        credit4_ready,
  input  logic        credit5_valid,
  input  logic [7:0]  credit5_dest,
  input  logic [7:0]  credit5_limit,
  output logic        credit5_ready,
  input  logic        credit6_valid,
  input  logic [7:0]  credit6_dest,
  input  logic [7:0]  credit6_limit,
  output logic        credit6_ready,
  input  logic        credit7_valid,
  input  logic [7:0]  credit7_dest,
  input  logic [7:0]  credit7_limit,
  output logic        credit7_ready,

  input  logic [63:0] cfg_weight,
  output logic        stat_decision,
  output logic [3:0]  stat_refusal,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset and cycle parity
  // Cycle 0 is the first cycle out of reset in every partition.
  logic reset;
  logic odd_cycle;

  always_ff @(posedge clk)
    reset <= !rst_n;

  always_ff @(posedge clk) begin
    if (reset)
      odd_cycle <= 1'b0;
    else
      odd_cycle <= !odd_cycle;
  end

  // Weights
  logic [7:0][7:0] weight;

  always_ff @(posedge clk)
    weight <= cfg_weight;

  // Descriptor queues
  logic [3:0]       desc_valid;
  logic [3:0][18:0] desc_data;
  logic [3:0]       desc_ready;
  logic [3:0]       queue_valid;
  logic [3:0][18:0] queue_head;
  logic [3:0]       queue_pop;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data[0] = {desc0_half, desc0_beats, desc0_slot, desc0_dest};
  assign desc_data[1] = {desc1_half, desc1_beats, desc1_slot, desc1_dest};
  assign desc_data[2] = {desc2_half, desc2_beats, desc2_slot, desc2_dest};
  assign desc_data[3] = {desc3_half, desc3_beats, desc3_slot, desc3_dest};
  assign {desc3_ready, desc2_ready, desc1_ready, desc0_ready} = desc_ready;

  // Eight entries. Ready is high while at most three are held, and up to
  // five descriptors can follow the last high ready before its fall stops
  // the slice, through the top's flops and the slice's own register. The
  // three below the limit keep the head fed, at one issue every three
  // cycles, while a rising ready goes out and the next descriptor comes back.
  for (genvar s = 0; s < 4; s++) begin : g_desc
    fas_sched_queue #(
      .WIDTH       (19),
      .DEPTH       (8),
      .READY_LIMIT (3)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .push        (desc_valid[s]),
      .push_data   (desc_data[s]),
      .pop         (queue_pop[s]),
      .head_valid  (queue_valid[s]),
      .head_data   (queue_head[s]),
      .ready       (desc_ready[s])
    );
  end

  // Issue (c3)
  logic             decide;
  logic             refuse;
  logic [3:0]       return_force;
  logic [3:0][6:0]  return_word;
  logic [3:0]       return_read;
  logic [3:0]       grant;
  logic [3:0]       head_half;
  logic             stage3_valid;
  logic [7:0]       stage3_dest;
  logic             stage4_valid;
  logic [1:0]       stage4_slice;
  logic [18:0]      stage4_descriptor;

  fas_sched_issue u_issue (
    .clk               (clk),
    .reset             (reset),
    .queue_valid       (queue_valid),
    .queue_head        (queue_head),
    .queue_pop         (queue_pop),
    .decide            (decide),
    .refuse            (refuse),
    .return_force      (return_force),
    .return_word       (return_word),
    .return_read       (return_read),
    .grant             (grant),
    .head_half         (head_half),
    .stage3_valid      (stage3_valid),
    .stage3_dest       (stage3_dest),
    .stage4_valid      (stage4_valid),
    .stage4_slice      (stage4_slice),
    .stage4_descriptor (stage4_descriptor)
  );

  logic [7:0] stage4_dest;
  logic [4:0] stage4_slot;
  logic [4:0] stage4_beats;
  logic       stage4_half;

  assign stage4_dest = stage4_descriptor[7:0];
  assign stage4_slot = stage4_descriptor[12:8];
  assign stage4_beats = stage4_descriptor[17:13];
  assign stage4_half = stage4_descriptor[18];

  // Sequence numbers
  logic [15:0] sequence_number;

  fas_sched_seq u_seq (
    .clk          (clk),
    .reset        (reset),
    .stage3_valid (stage3_valid),
    .stage3_word  (stage3_dest[7:2]),
    .stage4_dest  (stage4_dest),
    .decide       (decide),
    .sequence_number     (sequence_number)
  );

  // Credit banks
  logic [7:0]       credit_valid;
  logic [7:0][7:0]  credit_dest;
  logic [7:0][7:0]  credit_limit;
  logic [7:0]       credit_ready;
  logic [7:0][7:0]  limit;
  logic [7:0][7:0]  consumed;
  logic [7:0]       win;

  assign credit_valid = {credit7_valid, credit6_valid, credit5_valid, credit4_valid,
                         credit3_valid, credit2_valid, credit1_valid, credit0_valid};
  assign credit_dest = {credit7_dest, credit6_dest, credit5_dest, credit4_dest,
                        credit3_dest, credit2_dest, credit1_dest, credit0_dest};
  assign credit_limit = {credit7_limit, credit6_limit, credit5_limit, credit4_limit,
                         credit3_limit, credit2_limit, credit1_limit, credit0_limit};
  assign {credit7_ready, credit6_ready, credit5_ready, credit4_ready,
          credit3_ready, credit2_ready, credit1_ready, credit0_ready} = credit_ready;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    fas_sched_credit u_bank (
      .clk          (clk),
      .reset        (reset),
      .credit_valid (credit_valid[2 * k +: 2]),
      .credit_dest  (credit_dest[2 * k +: 2]),
      .credit_limit (credit_limit[2 * k +: 2]),
      .credit_ready (credit_ready[2 * k +: 2]),
      .stage3_valid (stage3_valid),
      .stage3_word  (stage3_dest[7:1]),
      .stage4_dest  (stage4_dest),
      .limit        (limit[2 * k +: 2]),
      .consumed     (consumed[2 * k +: 2]),
      .win          (win[2 * k +: 2]),
      .beats        (stage4_beats),
      .return_read  (return_read[k]),
      .return_force (return_force[k]),
      .return_word  (return_word[k])
    );
  end

  // Bookings and delays
  logic [7:0][6:0] delay;
  logic [6:0]      win_start;

  fas_sched_book u_book (
    .clk          (clk),
    .reset        (reset),
    .odd_cycle    (odd_cycle),
    .grant        (grant),
    .head_half    (head_half),
    .stage4_slice (stage4_slice),
    .stage4_half  (stage4_half),
    .stage4_beats (stage4_beats),
    .decide       (decide),
    .win          (win),
    .delay        (delay),
    .win_start    (win_start)
  );

  // Choice (c4)
  logic [7:0] excluded;

  for (genvar p = 0; p < 8; p++) begin : g_excluded
    assign excluded[p] = return_force[p / 2];
  end

  fas_sched_choice u_choice (
    .stage4_valid (stage4_valid),
    .beats        (stage4_beats),
    .limit        (limit),
    .consumed     (consumed),
    .delay        (delay),
    .weight       (weight),
    .excluded     (excluded),
    .win          (win),
    .decide       (decide),
    .refuse       (refuse)
  );

  // Decisions (c5)
  logic [2:0]       win_plane;
  logic [3:0]       dec_valid;
  logic [3:0][4:0]  dec_slot;
  logic [3:0][2:0]  dec_plane;
  logic [3:0][15:0] dec_seq;
  logic [3:0][6:0]  dec_start;

  always_comb begin
    win_plane = '0;
    for (int p = 0; p < 8; p++) begin
      if (win[p])
        win_plane = win_plane | 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      dec_valid[s] <= !reset && decide && stage4_slice == 2'(s);
      if (stage4_valid && stage4_slice == 2'(s)) begin
        dec_slot[s] <= stage4_slot;
        dec_plane[s] <= win_plane;
        dec_seq[s] <= sequence_number;
        dec_start[s] <= win_start;
      end
    end
    stat_decision <= !reset && decide;
    for (int s = 0; s < 4; s++)
      stat_refusal[s] <= !reset && refuse && stage4_slice == 2'(s);
  end

  assign {dec3_valid, dec2_valid, dec1_valid, dec0_valid} = dec_valid;
  assign {dec3_slot, dec2_slot, dec1_slot, dec0_slot} = dec_slot;
  assign {dec3_plane, dec2_plane, dec1_plane, dec0_plane} = dec_plane;
  assign {dec3_seq, dec2_seq, dec1_seq, dec0_seq} = dec_seq;
  assign {dec3_start, dec2_start, dec1_start, dec0_start} = dec_start;

  // Checks
  logic [7:0] win_credit;

  always_comb begin
    win_credit = '0;
    for (int p = 0; p < 8; p++) begin
      if (win[p])
        win_credit = win_credit | (limit[p] - consumed[p]);
    end
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  one_winner: assert property (@(posedge clk) disable iff (reset || !checks_on) (win & (win - 1'b1)) == '0);
  win_decides: assert property (@(posedge clk) disable iff (reset || !checks_on) decide == (win != '0));
  credit_covers: assert property (@(posedge clk) disable iff (reset || !checks_on) decide |-> win_credit >= {3'd0, stage4_beats});

  for (genvar s = 0; s < 4; s++) begin : g_input_check
    frame_length: assert property (@(posedge clk) disable iff (reset || !checks_on)
      desc_valid[s] |-> desc_data[s][17:13] >= 5'd4 && desc_data[s][17:13] <= 5'd16);
  end

endmodule
