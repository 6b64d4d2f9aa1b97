// Mevagissey-FAS top level. Each host port feeds its slice directly, and every
// slice trades descriptors and decisions with the scheduler through one flop in
// each direction. The slices' beats reach the planes through the crossbar, and
// credit returns reach the scheduler through the intake queues. The top also
// holds the register slave and the reset pipeline that all partitions share.

module fas_top #(
  parameter int CONTEXTS = fas_pkg::CONTEXTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host0_valid,
  input  logic [255:0] host0_data,
  input  logic         host0_sop,
  input  logic         host0_eop,
  input  logic [7:0]   host0_dest,
  input  logic [3:0]   host0_len,
  output logic         host0_ready,

  input  logic         host1_valid,
  input  logic [255:0] host1_data,
  input  logic         host1_sop,
  input  logic         host1_eop,
  input  logic [7:0]   host1_dest,
  input  logic [3:0]   host1_len,
  output logic         host1_ready,

  input  logic         host2_valid,
  input  logic [255:0] host2_data,
  input  logic         host2_sop,
  input  logic         host2_eop,
  input  logic [7:0]   host2_dest,
  input  logic [3:0]   host2_len,
  output logic         host2_ready,

  input  logic         host3_valid,
  input  logic [255:0] host3_data,
  input  logic         host3_sop,
  input  logic         host3_eop,
  input  logic [7:0]   host3_dest,
  input  logic [3:0]   host3_len,
  output logic         host3_ready,

  output logic         plane0_valid,
  output logic         plane0_sof,
  output logic         plane0_eof,
  output logic [255:0] plane0_data,
  output logic [63:0]  plane0_header,
  output logic         plane0_restart,

  output logic         plane1_valid,
  output logic         plane1_sof,
  output logic         plane1_eof,
  output logic [255:0] plane1_data,
  output logic [63:0]  plane1_header,
  output logic         plane1_restart,

  output logic         plane2_valid,
  output logic         plane2_sof,
  output logic         plane2_eof,
  output logic [255:0] plane2_data,
  output logic [63:0]  plane2_header,
  output logic         plane2_restart,

  output logic         plane3_valid,
  output logic         plane3_sof,
  output logic         plane3_eof,
  output logic [255:0] plane3_data,
  output logic [63:0]  plane3_header,
  output logic         plane3_restart,

  output logic         plane4_valid,
  output logic         plane4_sof,
  output logic         plane4_eof,
  output logic [255:0] plane4_data,
  output logic [63:0]  plane4_header,
  output logic         plane4_restart,

  output logic         plane5_valid,
  output logic         plane5_sof,
  output logic         plane5_eof,
  output logic [255:0] plane5_data,
  output logic [63:0]  plane5_header,
  output logic         plane5_restart,

  output logic         plane6_valid,
  output logic         plane6_sof,
  output logic         plane6_eof,
  output logic [255:0] plane6_data,
  output logic [63:0]  plane6_header,
  output logic         plane6_restart,

  output logic         plane7_valid,
  output logic         plane7_sof,
  output logic         plane7_eof,
  output logic [255:0] plane7_data,
  output logic [63:0]  plane7_header,
  output logic         plane7_restart,

  input  logic         credit0_valid,
  input  logic [7:0]   credit0_dest,
  input  logic [7:0]   credit0_limit,
  output logic         credit0_ready,

  input  logic         credit1_valid,
  input  logic [7:0]   credit1_dest,
  input  logic [7:0]   credit1_limit,
  output logic         credit1_ready,

  input  logic         credit2_valid,
  input  logic [7:0]   credit2_dest,
  input  logic [7:0]   credit2_limit,
  output logic         credit2_ready,

  input  logic         credit3_valid,
  input  logic [7:0]   credit3_dest,
  input  logic [7:0]   credit3_limit,
  output logic         credit3_ready,

  input  logic         credit4_valid,
  input  logic [7:0]   credit4_dest,
  input  logic [7:0]   credit4_limit,
  output logic         credit4_ready,

  input  logic         credit5_valid,
  input  logic [7:0]   credit5_dest,
  input  logic [7:0]   credit5_limit,
  output logic         credit5_ready,

  input  logic         credit6_valid,
  input  logic [7:0]   credit6_dest,
  input  logic [7:0]   credit6_limit,
  output logic         credit6_ready,

  input  logic         credit7_valid,
  input  logic [7:0]   credit7_dest,
  input  logic [7:0]   credit7_limit,
  output logic         credit7_ready,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLICES = 4;
  localparam int PLANES = 8;

  // Reset
  logic partition_rst_n;
  logic logic_rst_n;
  logic ports_enable;
  logic restart_window;

  fas_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .logic_rst_n     (logic_rst_n),
    .ports_enable    (ports_enable),
    .restart_window  (restart_window)
  );

  // Slice side of the desc and dec paths
  logic [SLICES-1:0]       slice_desc_valid;
  logic [SLICES-1:0][7:0]  slice_desc_dest;
  logic [SLICES-1:0][4:0]  slice_desc_slot;
  logic [SLICES-1:0][4:0]  slice_desc_beats;
  logic [SLICES-1:0]       slice_desc_half;
  logic [SLICES-1:0]       slice_desc_ready;
  logic [SLICES-1:0]       slice_dec_valid;
  logic [SLICES-1:0][4:0]  slice_dec_slot;
  logic [SLICES-1:0][2:0]  slice_dec_plane;
  logic [SLICES-1:0][15:0] slice_dec_seq;
  logic [SLICES-1:0][6:0]  slice_dec_start;

  // Scheduler side of the desc and dec paths
  logic [SLICES-1:0]       sched_desc_valid;
  logic [SLICES-1:0][7:0]  sched_desc_dest;
  logic [SLICES-1:0][4:0]  sched_desc_slot;
  logic [SLICES-1:0][4:0]  sched_desc_beats;
  logic [SLICES-1:0]       sched_desc_half;
  logic [SLICES-1:0]       sched_desc_ready;
  logic [SLICES-1:0]       sched_dec_valid;
  logic [SLICES-1:0][4:0]  sched_dec_slot;
  logic [SLICES-1:0][2:0]  sched_dec_plane;
  logic [SLICES-1:0][15:0] sched_dec_seq;
  logic [SLICES-1:0][6:0]  sched_dec_start;

  // Beats, status and scan
  logic [SLICES-1:0]        beat_valid;
  logic [SLICES-1:0][2:0]   beat_plane;
  logic [SLICES-1:0]        beat_sof;
  logic [SLICES-1:0]        beat_eof;
  logic [SLICES-1:0][255:0] beat_data;
  logic [SLICES-1:0][63:0]  beat_header;
  logic [SLICES-1:0]        stat_packet;
  logic [SLICES-1:0]        stat_error;
  logic [SLICES-1:0]        stat_frame;
  logic [SLICES-1:0][5:0]   stat_backlog;
  logic                     stat_decision;
  logic [SLICES-1:0]        stat_refusal;
  logic [SLICES-1:0][3:0]   slice_scan_out;
  logic [3:0]               sched_scan_out;
  logic [9:0]               cfg_timeout;
  logic [63:0]              cfg_weight;

  // Slices
  // Scan chain i runs through chain i of u_slice0 to u_slice3, then u_sched.
  fas_slice u_slice0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .host_valid   (host0_valid),
    .host_data    (host0_data),
    .host_sop     (host0_sop),
    .host_eop     (host0_eop),
    .host_dest    (host0_dest),
    .host_len     (host0_len),
    .host_ready   (host0_ready),
    .desc_valid   (slice_desc_valid[0]),
    .desc_dest    (slice_desc_dest[0]),
    .desc_slot    (slice_desc_slot[0]),
    .desc_beats   (slice_desc_beats[0]),
    .desc_half    (slice_desc_half[0]),
    .desc_ready   (slice_desc_ready[0]),
    .dec_valid    (slice_dec_valid[0]),
    .dec_slot     (slice_dec_slot[0]),
    .dec_plane    (slice_dec_plane[0]),
    .dec_seq      (slice_dec_seq[0]),
    .dec_start    (slice_dec_start[0]),
    .beat_valid   (beat_valid[0]),
    .beat_plane   (beat_plane[0]),
    .beat_sof     (beat_sof[0]),
    .beat_eof     (beat_eof[0]),
    .beat_data    (beat_data[0]),
    .beat_header  (beat_header[0]),
    .cfg_timeout  (cfg_timeout),
    .stat_packet  (stat_packet[0]),
    .stat_error   (stat_error[0]),
    .stat_frame   (stat_frame[0]),
    .stat_backlog (stat_backlog[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (slice_scan_out[0])
  );

  fas_slice u_slice1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .host_valid   (host1_valid),
    .host_data    (host1_data),
    .host_sop     (host1_sop),
    .host_eop     (host1_eop),
    .host_dest    (host1_dest),
    .host_len     (host1_len),
    .host_ready   (host1_ready),
    .desc_valid   (slice_desc_valid[1]),
    .desc_dest    (slice_desc_dest[1]),
    .desc_slot    (slice_desc_slot[1]),
    .desc_beats   (slice_desc_beats[1]),
    .desc_half    (slice_desc_half[1]),
    .desc_ready   (slice_desc_ready[1]),
    .dec_valid    (slice_dec_valid[1]),
    .dec_slot     (slice_dec_slot[1]),
    .dec_plane    (slice_dec_plane[1]),
    .dec_seq      (slice_dec_seq[1]),
    .dec_start    (slice_dec_start[1]),
    .beat_valid   (beat_valid[1]),
    .beat_plane   (beat_plane[1]),
    .beat_sof     (beat_sof[1]),
    .beat_eof     (beat_eof[1]),
    .beat_data    (beat_data[1]),
    .beat_header  (beat_header[1]),
    .cfg_timeout  (cfg_timeout),
    .stat_packet  (stat_packet[1]),
    .stat_error   (stat_error[1]),
    .stat_frame   (stat_frame[1]),
    .stat_backlog (stat_backlog[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[0]),
    .scan_out     (slice_scan_out[1])
  );

  fas_slice u_slice2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .host_valid   (host2_valid),
    .host_data    (host2_data),
    .host_sop     (host2_sop),
    .host_eop     (host2_eop),
    .host_dest    (host2_dest),
    .host_len     (host2_len),
    .host_ready   (host2_ready),
    .desc_valid   (slice_desc_valid[2]),
    .desc_dest    (slice_desc_dest[2]),
    .desc_slot    (slice_desc_slot[2]),
    .desc_beats   (slice_desc_beats[2]),
    .desc_half    (slice_desc_half[2]),
    .desc_ready   (slice_desc_ready[2]),
    .dec_valid    (slice_dec_valid[2]),
    .dec_slot     (slice_dec_slot[2]),
    .dec_plane    (slice_dec_plane[2]),
    .dec_seq      (slice_dec_seq[2]),
    .dec_start    (slice_dec_start[2]),
    .beat_valid   (beat_valid[2]),
    .beat_plane   (beat_plane[2]),
    .beat_sof     (beat_sof[2]),
    .beat_eof     (beat_eof[2]),
    .beat_data    (beat_data[2]),
    .beat_header  (beat_header[2]),
    .cfg_timeout  (cfg_timeout),
    .stat_packet  (stat_packet[2]),
    .stat_error   (stat_error[2]),
    .stat_frame   (stat_frame[2]),
    .stat_backlog (stat_backlog[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[1]),
    .scan_out     (slice_scan_out[2])
  );

  fas_slice u_slice3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .host_valid   (host3_valid),
    .host_data    (host3_data),
    .host_sop     (host3_sop),
    .host_eop     (host3_eop),
    .host_dest    (host3_dest),
    .host_len     (host3_len),
    .host_ready   (host3_ready),
    .desc_valid   (slice_desc_valid[3]),
    .desc_dest    (slice_desc_dest[3]),
    .desc_slot    (slice_desc_slot[3]),
    .desc_beats   (slice_desc_beats[3]),
    .desc_half    (slice_desc_half[3]),
    .desc_ready   (slice_desc_ready[3]),
    .dec_valid    (slice_dec_valid[3]),
    .dec_slot     (slice_dec_slot[3]),
    .dec_plane    (slice_dec_plane[3]),
    .dec_seq      (slice_dec_seq[3]),
    .dec_start    (slice_dec_start[3]),
    .beat_valid   (beat_valid[3]),
    .beat_plane   (beat_plane[3]),
    .beat_sof     (beat_sof[3]),
    .beat_eof     (beat_eof[3]),
    .beat_data    (beat_data[3]),
    .beat_header  (beat_header[3]),
    .cfg_timeout  (cfg_timeout),
    .stat_packet  (stat_packet[3]),
    .stat_error   (stat_error[3]),
    .stat_frame   (stat_frame[3]),
    .stat_backlog (stat_backlog[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[2]),
    .scan_out     (slice_scan_out[3])
  );

  // Scheduler
  logic [PLANES-1:0]      sched_credit_valid;
  logic [PLANES-1:0][7:0] sched_credit_dest;
  logic [PLANES-1:0][7:0] sched_credit_limit;
  logic [PLANES-1:0]      sched_credit_ready;

  fas_sched u_sched (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .desc0_valid   (sched_desc_valid[0]),
    .desc0_dest    (sched_desc_dest[0]),
    .desc0_slot    (sched_desc_slot[0]),
    .desc0_beats   (sched_desc_beats[0]),
    .desc0_half    (sched_desc_half[0]),
    .desc0_ready   (sched_desc_ready[0]),
    .dec0_valid    (sched_dec_valid[0]),
    .dec0_slot     (sched_dec_slot[0]),
    .dec0_plane    (sched_dec_plane[0]),
    .dec0_seq      (sched_dec_seq[0]),
    .dec0_start    (sched_dec_start[0]),
    .desc1_valid   (sched_desc_valid[1]),
    .desc1_dest    (sched_desc_dest[1]),
    .desc1_slot    (sched_desc_slot[1]),
    .desc1_beats   (sched_desc_beats[1]),
    .desc1_half    (sched_desc_half[1]),
    .desc1_ready   (sched_desc_ready[1]),
    .dec1_valid    (sched_dec_valid[1]),
    .dec1_slot     (sched_dec_slot[1]),
    .dec1_plane    (sched_dec_plane[1]),
    .dec1_seq      (sched_dec_seq[1]),
    .dec1_start    (sched_dec_start[1]),
    .desc2_valid   (sched_desc_valid[2]),
    .desc2_dest    (sched_desc_dest[2]),
    .desc2_slot    (sched_desc_slot[2]),
    .desc2_beats   (sched_desc_beats[2]),
    .desc2_half    (sched_desc_half[2]),
    .desc2_ready   (sched_desc_ready[2]),
    .dec2_valid    (sched_dec_valid[2]),
    .dec2_slot     (sched_dec_slot[2]),
    .dec2_plane    (sched_dec_plane[2]),
    .dec2_seq      (sched_dec_seq[2]),
    .dec2_start    (sched_dec_start[2]),
    .desc3_valid   (sched_desc_valid[3]),
    .desc3_dest    (sched_desc_dest[3]),
    .desc3_slot    (sched_desc_slot[3]),
    .desc3_beats   (sched_desc_beats[3]),
    .desc3_half    (sched_desc_half[3]),
    .desc3_ready   (sched_desc_ready[3]),
    .dec3_valid    (sched_dec_valid[3]),
    .dec3_slot     (sched_dec_slot[3]),
    .dec3_plane    (sched_dec_plane[3]),
    .dec3_seq      (sched_dec_seq[3]),
    .dec3_start    (sched_dec_start[3]),
    .credit0_valid (sched_credit_valid[0]),
    .credit0_dest  (sched_credit_dest[0]),
    .credit0_limit (sched_credit_limit[0]),
    .credit0_ready (sched_credit_ready[0]),
    .credit1_valid (sched_credit_valid[1]),
    .credit1_dest  (sched_credit_dest[1]),
    .credit1_limit (sched_credit_limit[1]),
    .credit1_ready (sched_credit_ready[1]),
    .credit2_valid (sched_credit_valid[2]),
    .credit2_dest  (sched_credit_dest[2]),
    .credit2_limit (sched_credit_limit[2]),
    .credit2_ready (sched_credit_ready[2]),
    .credit3_valid (sched_credit_valid[3]),
    .credit3_dest  (sched_credit_dest[3]),
    .credit3_limit (sched_credit_limit[3]),
    .credit3_ready (sched_credit_ready[3]),
    .credit4_valid (sched_credit_valid[4]),
    .credit4_dest  (sched_credit_dest[4]),
    .credit4_limit (sched_credit_limit[4]),
    .credit4_ready (sched_credit_ready[4]),
    .credit5_valid (sched_credit_valid[5]),
    .credit5_dest  (sched_credit_dest[5]),
    .credit5_limit (sched_credit_limit[5]),
    .credit5_ready (sched_credit_ready[5]),
    .credit6_valid (sched_credit_valid[6]),
    .credit6_dest  (sched_credit_dest[6]),
    .credit6_limit (sched_credit_limit[6]),
    .credit6_ready (sched_credit_ready[6]),
    .credit7_valid (sched_credit_valid[7]),
    .credit7_dest  (sched_credit_dest[7]),
    .credit7_limit (sched_credit_limit[7]),
    .credit7_ready (sched_credit_ready[7]),
    .cfg_weight    (cfg_weight),
    .stat_decision (stat_decision),
    .stat_refusal  (stat_refusal),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[3]),
    .scan_out      (sched_scan_out)
  );

  // The layout flow threads the top's own flops between here and the pins
  assign scan_out = sched_scan_out;

  // Desc and dec pipeline flops, one in each direction for every slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_pipe
    fas_top_pipe u_pipe (
      .clk              (clk),
      .rst_n            (logic_rst_n),
      .slice_desc_valid (slice_desc_valid[slice]),
      .slice_desc_dest  (slice_desc_dest[slice]),
      .slice_desc_slot  (slice_desc_slot[slice]),
      .slice_desc_beats (slice_desc_beats[slice]),
      .slice_desc_half  (slice_desc_half[slice]),
      .slice_desc_ready (slice_desc_ready[slice]),
      .sched_desc_valid (sched_desc_valid[slice]),
      .sched_desc_dest  (sched_desc_dest[slice]),
      .sched_desc_slot  (sched_desc_slot[slice]),
      .sched_desc_beats (sched_desc_beats[slice]),
      .sched_desc_half  (sched_desc_half[slice]),
      .sched_desc_ready (sched_desc_ready[slice]),
      .sched_dec_valid  (sched_dec_valid[slice]),
      .sched_dec_slot   (sched_dec_slot[slice]),
      .sched_dec_plane  (sched_dec_plane[slice]),
      .sched_dec_seq    (sched_dec_seq[slice]),
      .sched_dec_start  (sched_dec_start[slice]),
      .slice_dec_valid  (slice_dec_valid[slice]),
      .slice_dec_slot   (slice_dec_slot[slice]),
      .slice_dec_plane  (slice_dec_plane[slice]),
      .slice_dec_seq    (slice_dec_seq[slice]),
      .slice_dec_start  (slice_dec_start[slice])
    );
  end

  // Crossbar
  logic [PLANES-1:0]        plane_valid;
  logic [PLANES-1:0]        plane_sof;
  logic [PLANES-1:0]        plane_eof;
  logic [PLANES-1:0][255:0] plane_data;
  logic [PLANES-1:0][63:0]  plane_header;

  fas_top_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .beat_valid   (beat_valid),
    .beat_plane   (beat_plane),
    .beat_sof     (beat_sof),
    .beat_eof     (beat_eof),
    .beat_data    (beat_data),
    .beat_header  (beat_header),
    .plane_valid  (plane_valid),
    .plane_sof    (plane_sof),
    .plane_eof    (plane_eof),
    .plane_data   (plane_data),
    .plane_header (plane_header)
  );

  assign plane0_valid = plane_valid[0];
  assign plane0_sof = plane_sof[0];
  assign plane0_eof = plane_eof[0];
  assign plane0_data = plane_data[0];
  assign plane0_header = plane_header[0];
  assign plane1_valid = plane_valid[1];
  assign plane1_sof = plane_sof[1];
  assign plane1_eof = plane_eof[1];
  assign plane1_data = plane_data[1];
  assign plane1_header = plane_header[1];
  assign plane2_valid = plane_valid[2];
  assign plane2_sof = plane_sof[2];
  assign plane2_eof = plane_eof[2];
  assign plane2_data = plane_data[2];
  assign plane2_header = plane_header[2];
  assign plane3_valid = plane_valid[3];
  assign plane3_sof = plane_sof[3];
  assign plane3_eof = plane_eof[3];
  assign plane3_data = plane_data[3];
  assign plane3_header = plane_header[3];
  assign plane4_valid = plane_valid[4];
  assign plane4_sof = plane_sof[4];
  assign plane4_eof = plane_eof[4];
  assign plane4_data = plane_data[4];
  assign plane4_header = plane_header[4];
  assign plane5_valid = plane_valid[5];
  assign plane5_sof = plane_sof[5];
  assign plane5_eof = plane_eof[5];
  assign plane5_data = plane_data[5];
  assign plane5_header = plane_header[5];
  assign plane6_valid = plane_valid[6];
  assign plane6_sof = plane_sof[6];
  assign plane6_eof = plane_eof[6];
  assign plane6_data = plane_data[6];
  assign plane6_header = plane_header[6];
  assign plane7_valid = plane_valid[7];
  assign plane7_sof = plane_sof[7];
  assign plane7_eof = plane_eof[7];
  assign plane7_data = plane_data[7];
  assign plane7_header = plane_header[7];

  // Credit intake
  logic [PLANES-1:0]      credit_valid;
  logic [PLANES-1:0][7:0] credit_dest;
  logic [PLANES-1:0][7:0] credit_limit;
  logic [PLANES-1:0]      credit_ready;
  logic [PLANES-1:0]      plane_restart;

  assign credit_valid = {credit7_valid, credit6_valid, credit5_valid, credit4_valid, credit3_valid, credit2_valid, credit1_valid, credit0_valid};
  assign credit_dest = {credit7_dest, credit6_dest, credit5_dest, credit4_dest, credit3_dest, credit2_dest, credit1_dest, credit0_dest};
  assign credit_limit = {credit7_limit, credit6_limit, credit5_limit, credit4_limit, credit3_limit, credit2_limit, credit1_limit, credit0_limit};

  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_credit
    fas_top_credit u_credit (
      .clk            (clk),
      .rst_n          (logic_rst_n),
      .ports_enable   (ports_enable),
      .restart_window (restart_window),
      .port_valid     (credit_valid[plane]),
      .port_dest      (credit_dest[plane]),
      .port_limit     (credit_limit[plane]),
      .port_ready     (credit_ready[plane]),
      .restart        (plane_restart[plane]),
      .sched_valid    (sched_credit_valid[plane]),
      .sched_dest     (sched_credit_dest[plane]),
      .sched_limit    (sched_credit_limit[plane]),
      .sched_ready    (sched_credit_ready[plane])
    );
  end

  assign credit0_ready = credit_ready[0];
  assign credit1_ready = credit_ready[1];
  assign credit2_ready = credit_ready[2];
  assign credit3_ready = credit_ready[3];
  assign credit4_ready = credit_ready[4];
  assign credit5_ready = credit_ready[5];
  assign credit6_ready = credit_ready[6];
  assign credit7_ready = credit_ready[7];
  assign plane0_restart = plane_restart[0];
  assign plane1_restart = plane_restart[1];
  assign plane2_restart = plane_restart[2];
  assign plane3_restart = plane_restart[3];
  assign plane4_restart = plane_restart[4];
  assign plane5_restart = plane_restart[5];
  assign plane6_restart = plane_restart[6];
  assign plane7_restart = plane_restart[7];

  // Management slave
  fas_top_ahb #(
    .CONTEXTS (CONTEXTS)
  ) u_ahb (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .ports_enable  (ports_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .stat_packet   (stat_packet),
    .stat_error    (stat_error),
    .stat_frame    (stat_frame),
    .stat_backlog  (stat_backlog),
    .stat_decision (stat_decision),
    .stat_refusal  (stat_refusal),
    .cfg_timeout   (cfg_timeout),
    .cfg_weight    (cfg_weight)
  );

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (!logic_rst_n),
    .checks_on (checks_on)
  );

  // Decision latency checks
  //
  // A descriptor is undecided from its cycle at the scheduler's pins until
  // its decision is at the slice's pins. One that reaches the scheduler while
  // nothing else anywhere is undecided must be decided at the slice's pins
  // exactly 5 cycles later (6 after it left the slice), unless its slice is
  // refused meanwhile. One that arrives while its own slice has nothing
  // undecided must be decided within 9 cycles (11 from c0 to c7) unless
  // refused. These counters feed only the assertions, which stay off until
  // the reset pipeline holds a known value.
  logic [SLICES-1:0][5:0] undecided;

  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      undecided <= '0;
    else
      for (int slice = 0; slice < SLICES; slice++)
        undecided[slice] <= undecided[slice] + 6'(sched_desc_valid[slice]) - 6'(slice_dec_valid[slice]);
  end

  // Uncontended descriptor, at most one in flight
  logic [SLICES-1:0] alone;
  logic              quiet_active;
  logic [2:0]        quiet_age;
  logic [1:0]        quiet_slice;
  logic [4:0]        quiet_slot;
  logic              quiet_refused;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_alone
    assign alone[slice] = sched_desc_valid[slice] && sched_desc_valid == SLICES'(1 << slice) && undecided == '0;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      quiet_active <= 1'b0;
      quiet_age <= '0;
      quiet_slice <= '0;
      quiet_slot <= '0;
      quiet_refused <= 1'b0;
    end else if (alone != '0) begin
      quiet_active <= 1'b1;
      quiet_age <= 3'd1;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (alone[slice]) begin
          quiet_slice <= 2'(slice);
          quiet_slot <= sched_desc_slot[slice];
          quiet_refused <= stat_refusal[slice];
        end
      end
    end else if (quiet_active) begin
      quiet_active <= quiet_age != 3'd5;
      quiet_age <= quiet_age + 3'd1;
      quiet_refused <= quiet_refused | stat_refusal[quiet_slice];
    end
  end

  a_decision_not_early: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
    quiet_active && quiet_age < 3'd5 |-> !slice_dec_valid[quiet_slice]);

  a_decision_exact: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
    quiet_active && quiet_age == 3'd5 && !quiet_refused && !stat_refusal[quiet_slice]
      |-> slice_dec_valid[quiet_slice] && slice_dec_slot[quiet_slice] == quiet_slot);

  // Sequence words of each slice's undecided descriptors, oldest first.
  // The 11-cycle bound holds only for a descriptor whose sequence word no
  // other undecided descriptor shares and whose credit word gets no return
  // while it waits (the interface specification exempts both).
  logic [SLICES-1:0][15:0][5:0] pending_word;
  logic [SLICES-1:0]           word_shared;
  logic [SLICES-1:0]           credit_word_hit;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_pending
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        pending_word[slice] <= '0;
      end else begin
        if (slice_dec_valid[slice]) begin
          for (int entry = 0; entry < 15; entry++)
            pending_word[slice][entry] <= pending_word[slice][entry + 1];
        end
        if (sched_desc_valid[slice])
          pending_word[slice][4'(undecided[slice] - 6'(slice_dec_valid[slice]))] <= sched_desc_dest[slice][7:2];
      end
    end
  end

  logic [SLICES-1:0][5:0] bound_word;
  logic [SLICES-1:0][6:0] bound_credit_word;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      word_shared[slice] = 1'b0;
      credit_word_hit[slice] = 1'b0;
      for (int other = 0; other < SLICES; other++) begin
        if (other != slice) begin
          for (int entry = 0; entry < 16; entry++)
            if (6'(entry) < undecided[other] && pending_word[other][entry] == bound_word[slice])
              word_shared[slice] = 1'b1;
          if (sched_desc_valid[other] && sched_desc_dest[other][7:2] == bound_word[slice])
            word_shared[slice] = 1'b1;
        end
      end
      for (int plane = 0; plane < PLANES; plane++)
        if (sched_credit_valid[plane] && sched_credit_dest[plane][7:1] == bound_credit_word[slice])
          credit_word_hit[slice] = 1'b1;
    end
  end

  // Descriptor with nothing ahead of it in its own slice
  logic [SLICES-1:0]      bound_active;
  logic [SLICES-1:0][3:0] bound_age;
  logic [SLICES-1:0]      bound_exempt;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_bound
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        bound_active[slice] <= 1'b0;
        bound_age[slice] <= '0;
        bound_exempt[slice] <= 1'b0;
        bound_word[slice] <= '0;
        bound_credit_word[slice] <= '0;
      end else if (sched_desc_valid[slice] && undecided[slice] == '0) begin
        bound_active[slice] <= 1'b1;
        bound_age[slice] <= 4'd1;
        bound_word[slice] <= sched_desc_dest[slice][7:2];
        bound_credit_word[slice] <= sched_desc_dest[slice][7:1];
        bound_exempt[slice] <= 1'b0;
      end else if (slice_dec_valid[slice] || stat_refusal[slice]) begin
        bound_active[slice] <= 1'b0;
      end else if (bound_active[slice]) begin
        bound_age[slice] <= bound_age[slice] + 4'd1;
        bound_exempt[slice] <= bound_exempt[slice] | word_shared[slice] | credit_word_hit[slice];
      end
    end

    a_decision_bound: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
      bound_active[slice] && bound_age[slice] == 4'd9 && !bound_exempt[slice] && !word_shared[slice] && !credit_word_hit[slice]
        |-> slice_dec_valid[slice] || stat_refusal[slice]);

    a_decision_owed: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
      slice_dec_valid[slice] |-> undecided[slice] != '0);
  end

  // Plane checks
  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_plane_check
    a_plane_gap: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
      plane_valid[plane] |=> !plane_valid[plane]);
  end

  for (genvar first = 0; first < SLICES; first++) begin : gen_beat_check
    for (genvar second = first + 1; second < SLICES; second++) begin : gen_pair
      a_plane_shared: assert property (@(posedge clk) disable iff (logic_rst_n !== 1'b1 || !checks_on)
        !(beat_valid[first] && beat_valid[second] && beat_plane[first] == beat_plane[second]));
    end
  end

endmodule
