// Beat crossbar from the four slices to the eight planes. Each plane ORs the
// beats of the slices that address it into its own output flops, and the
// scheduler's booking guarantees at most one such slice per plane and cycle.
// The slice index goes into header bits 30:29 on the first beat of a frame.

module fas_top_crossbar #(
  parameter int SLICES = 4,
  parameter int PLANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [SLICES-1:0]          beat_valid,
  input  logic [SLICES-1:0][2:0]     beat_plane,
  input  logic [SLICES-1:0]          beat_sof,
  input  logic [SLICES-1:0]          beat_eof,
  input  logic [SLICES-1:0][255:0]   beat_data,
  input  logic [SLICES-1:0][63:0]    beat_header,

  output logic [PLANES-1:0]          plane_valid,
  output logic [PLANES-1:0]          plane_sof,
  output logic [PLANES-1:0]          plane_eof,
  output logic [PLANES-1:0][255:0]   plane_data,
  output logic [PLANES-1:0][63:0]    plane_header
);

  // Slice index into the header
  logic [SLICES-1:0][63:0] tagged_header;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_tag
    always_comb begin
      tagged_header[slice] = beat_header[slice];
      if (beat_sof[slice])
        tagged_header[slice][30:29] = 2'(slice);
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_plane
    logic [SLICES-1:0] select;
    logic [255:0]      data_next;
    logic [63:0]       header_next;

    // Reset enters through the select, so every output flop loads zero
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_select
      assign select[slice] = rst_n & beat_valid[slice] & (beat_plane[slice] == 3'(plane));
    end

    // AND-OR select
    always_comb begin
      data_next = '0;
      header_next = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        data_next = data_next | ({256{select[slice]}} & beat_data[slice]);
        header_next = header_next | ({64{select[slice]}} & tagged_header[slice]);
      end
    end

    // Output flops, beside the plane pins
    always_ff @(posedge clk) begin
      plane_valid[plane] <= |select;
      plane_sof[plane] <= |(select & beat_sof);
      plane_eof[plane] <= |(select & beat_eof);
      plane_data[plane] <= data_next;
      plane_header[plane] <= header_next;
    end
  end

endmodule
