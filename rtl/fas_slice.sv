// Slice partition. It packs one host port's packets into frames per
// destination in a frame buffer of two halves, offers each closed frame to
// the scheduler as a descriptor, and sends every decided frame to the
// crossbar on the beat phase and plane that the decision gives.

module fas_slice #(
  parameter int CONTEXTS = fas_pkg::CONTEXTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_valid,
  input  logic [255:0] host_data,
  input  logic         host_sop,
  input  logic         host_eop,
  input  logic [7:0]   host_dest,
  input  logic [3:0]   host_len,
  output logic         host_ready,

  output logic         desc_valid,
  output logic [7:0]   desc_dest,
  output logic [4:0]   desc_slot,
  output logic [4:0]   desc_beats,
  output logic         desc_half,
  input  logic         desc_ready,

  input  logic         dec_valid,
  input  logic [4:0]   dec_slot,
  input  logic [2:0]   dec_plane,
  input  logic [15:0]  dec_seq,
  input  logic [6:0]   dec_start,

  output logic         beat_valid,
  output logic [2:0]   beat_plane,
  output logic         beat_sof,
  output logic         beat_eof,
  output logic [255:0] beat_data,
  output logic [63:0]  beat_header,

  input  logic [9:0]   cfg_timeout,
  output logic         stat_packet,
  output logic         stat_error,
  output logic         stat_frame,
  output logic [5:0]   stat_backlog,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset and cycle count
  logic        rst_q;
  logic        reset;
  logic [10:0] cycle;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign reset = !rst_q;

  always_ff @(posedge clk) begin
    if (reset)
      cycle <= '0;
    else
      cycle <= cycle + 11'd1;
  end

  logic [9:0] timeout;

  always_ff @(posedge clk)
    timeout <= cfg_timeout;

  // Interconnect
  logic                       match_valid;
  logic [7:0]                 match_dest;
  logic [3:0]                 match_length;
  logic [4:0]                 free_slot;
  logic                       start_half;
  logic                       match_pending;
  logic                       result_valid;
  logic                       result_open;
  logic [4:0]                 result_slot;
  logic [3:0]                 result_position;
  logic                       result_half;
  logic [7:0]                 result_dest;
  logic                       end_valid;
  logic                       end_legal;
  logic                       record_valid;
  logic [4:0]                 record_slot;
  logic [1:0]                 record_index;
  logic [3:0]                 record_length;
  logic [4:0]                 record_beats;
  logic                       discard_valid;
  logic [4:0]                 discard_slot;
  logic                       close_valid;
  logic [4:0]                 close_slot;
  logic                       expire_valid;
  logic [4:0]                 expire_slot;
  logic [1:0]                 release_valid;
  logic [1:0][4:0]            release_slot;
  logic [1:0]                 push;
  logic [255:0]               push_data;
  logic [7:0]                 push_address;
  logic [1:0][COUNT_BITS-1:0] queue_count;
  logic [1:0]                 read;
  logic [1:0][7:0]            read_address;
  logic [1:0][255:0]          read_data;
  logic [4:0]                 descriptor_slot;
  logic [7:0]                 descriptor_dest;
  logic [4:0]                 descriptor_beats;
  logic                       descriptor_half;
  logic [4:0]                 decision_slot;
  logic [4:0]                 decision_beats;
  logic                       decision_half;
  logic [4:0]                 header_slot;
  logic [7:0]                 header_dest;
  logic [4:0]                 header_beats;
  logic [1:0]                 header_packets;
  logic [15:0]                header_lengths;

  // Host port
  fas_slice_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_sop        (host_sop),
    .host_eop        (host_eop),
    .host_dest       (host_dest),
    .host_len        (host_len),
    .host_ready      (host_ready),
    .match_valid     (match_valid),
    .match_dest      (match_dest),
    .match_length    (match_length),
    .free_slot       (free_slot),
    .start_half      (start_half),
    .match_pending   (match_pending),
    .result_valid    (result_valid),
    .result_open     (result_open),
    .result_slot     (result_slot),
    .result_position (result_position),
    .result_half     (result_half),
    .end_valid       (end_valid),
    .end_legal       (end_legal),
    .discard_valid   (discard_valid),
    .discard_slot    (discard_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .push            (push),
    .push_data       (push_data),
    .push_address    (push_address),
    .queue_count     (queue_count),
    .stat_packet     (stat_packet),
    .stat_error      (stat_error)
  );

  // Open frames
  fas_slice_context #(
    .CONTEXTS (CONTEXTS)
  ) u_context (
    .clk             (clk),
    .reset           (reset),
    .cycle           (cycle),
    .timeout         (timeout),
    .match_valid     (match_valid),
    .match_dest      (match_dest),
    .match_length    (match_length),
    .free_slot       (free_slot),
    .start_half      (start_half),
    .match_pending   (match_pending),
    .result_valid    (result_valid),
    .result_open     (result_open),
    .result_slot     (result_slot),
    .result_position (result_position),
    .result_half     (result_half),
    .result_dest     (result_dest),
    .end_valid       (end_valid),
    .end_legal       (end_legal),
    .record_valid    (record_valid),
    .record_slot     (record_slot),
    .record_index    (record_index),
    .record_length   (record_length),
    .record_beats    (record_beats),
    .discard_valid   (discard_valid),
    .discard_slot    (discard_slot),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .expire_valid    (expire_valid),
    .expire_slot     (expire_slot)
  );

  // Frame records
  fas_slice_slot_table u_slot_table (
    .clk              (clk),
    .open_valid       (result_open),
    .open_slot        (free_slot),
    .open_dest        (result_dest),
    .open_half        (start_half),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_index     (record_index),
    .record_length    (record_length),
    .record_beats     (record_beats),
    .descriptor_slot  (descriptor_slot),
    .descriptor_dest  (descriptor_dest),
    .descriptor_beats (descriptor_beats),
    .descriptor_half  (descriptor_half),
    .decision_slot    (decision_slot),
    .decision_beats   (decision_beats),
    .decision_half    (decision_half),
    .header_slot      (header_slot),
    .header_dest      (header_dest),
    .header_beats     (header_beats),
    .header_packets   (header_packets),
    .header_lengths   (header_lengths)
  );

  // Descriptors
  fas_slice_descriptor u_descriptor (
    .clk          (clk),
    .reset        (reset),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .expire_valid (expire_valid),
    .expire_slot  (expire_slot),
    .lookup_slot  (descriptor_slot),
    .lookup_dest  (descriptor_dest),
    .lookup_beats (descriptor_beats),
    .lookup_half  (descriptor_half),
    .desc_ready   (desc_ready),
    .desc_valid   (desc_valid),
    .desc_dest    (desc_dest),
    .desc_slot    (desc_slot),
    .desc_beats   (desc_beats),
    .desc_half    (desc_half),
    .stat_frame   (stat_frame),
    .stat_backlog (stat_backlog)
  );

  // Frame buffer halves
  fas_slice_bank #(
    .DEPTH (QUEUE_DEPTH)
  ) u_bank_even (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .odd          (cycle[0]),
    .push         (push[0]),
    .push_data    (push_data),
    .push_address (push_address),
    .count        (queue_count[0]),
    .read         (read[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0])
  );

  fas_slice_bank #(
    .DEPTH (QUEUE_DEPTH)
  ) u_bank_odd (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .odd          (cycle[0]),
    .push         (push[1]),
    .push_data    (push_data),
    .push_address (push_address),
    .count        (queue_count[1]),
    .read         (read[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1])
  );

  // Beat output
  fas_slice_egress u_egress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cycle          (cycle[6:0]),
    .dec_valid      (dec_valid),
    .dec_slot       (dec_slot),
    .dec_plane      (dec_plane),
    .dec_seq        (dec_seq),
    .dec_start      (dec_start),
    .lookup_slot    (decision_slot),
    .lookup_beats   (decision_beats),
    .lookup_half    (decision_half),
    .read           (read),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .header_slot    (header_slot),
    .header_dest    (header_dest),
    .header_beats   (header_beats),
    .header_packets (header_packets),
    .header_lengths (header_lengths),
    .beat_valid     (beat_valid),
    .beat_plane     (beat_plane),
    .beat_sof       (beat_sof),
    .beat_eof       (beat_eof),
    .beat_data      (beat_data),
    .beat_header    (beat_header)
  );

endmodule
