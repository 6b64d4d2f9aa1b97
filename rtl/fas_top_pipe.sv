// Descriptor and decision pipeline flops between one slice and the scheduler

module fas_top_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_desc_valid,
  input  logic [7:0]  slice_desc_dest,
  input  logic [4:0]  slice_desc_slot,
  input  logic [4:0]  slice_desc_beats,
  input  logic        slice_desc_half,
  output logic        slice_desc_ready,

  output logic        sched_desc_valid,
  output logic [7:0]  sched_desc_dest,
  output logic [4:0]  sched_desc_slot,
  output logic [4:0]  sched_desc_beats,
  output logic        sched_desc_half,
  input  logic        sched_desc_ready,

  input  logic        sched_dec_valid,
  input  logic [4:0]  sched_dec_slot,
  input  logic [2:0]  sched_dec_plane,
  input  logic [15:0] sched_dec_seq,
  input  logic [6:0]  sched_dec_start,

  output logic        slice_dec_valid,
  output logic [4:0]  slice_dec_slot,
  output logic [2:0]  slice_dec_plane,
  output logic [15:0] slice_dec_seq,
  output logic [6:0]  slice_dec_start
);

  // Handshake flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_desc_valid <= 1'b0;
      slice_desc_ready <= 1'b0;
      slice_dec_valid <= 1'b0;
    end else begin
      sched_desc_valid <= slice_desc_valid;
      slice_desc_ready <= sched_desc_ready;
      slice_dec_valid <= sched_dec_valid;
    end
  end

  // Payload flops
  always_ff @(posedge clk) begin
    sched_desc_dest <= slice_desc_dest;
    sched_desc_slot <= slice_desc_slot;
    sched_desc_beats <= slice_desc_beats;
    sched_desc_half <= slice_desc_half;
    slice_dec_slot <= sched_dec_slot;
    slice_dec_plane <= sched_dec_plane;
    slice_dec_seq <= sched_dec_seq;
    slice_dec_start <= sched_dec_start;
  end

endmodule
