// Frame record per slot: destination and first half when the frame opens,
// beats, packet count and lengths after each packet it takes. Three read
// ports serve the descriptor, the decision queue and the header.

module fas_slice_slot_table (
  input  logic        clk,

  input  logic        open_valid,
  input  logic [4:0]  open_slot,
  input  logic [7:0]  open_dest,
  input  logic        open_half,

  input  logic        record_valid,
  input  logic [4:0]  record_slot,
  input  logic [1:0]  record_index,
  input  logic [3:0]  record_length,
  input  logic [4:0]  record_beats,

  input  logic [4:0]  descriptor_slot,
  output logic [7:0]  descriptor_dest,
  output logic [4:0]  descriptor_beats,
  output logic        descriptor_half,

  input  logic [4:0]  decision_slot,
  output logic [4:0]  decision_beats,
  output logic        decision_half,

  input  logic [4:0]  header_slot,
  output logic [7:0]  header_dest,
  output logic [4:0]  header_beats,
  output logic [1:0]  header_packets,
  output logic [15:0] header_lengths
);

  logic [7:0]      dest [32];
  logic [31:0]     half;
  logic [4:0]      beats [32];
  logic [1:0]      packets [32];
  logic [3:0][3:0] lengths [32];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (open_valid && open_slot == 5'(s)) begin
        dest[s] <= open_dest;
        half[s] <= open_half;
      end
      if (record_valid && record_slot == 5'(s)) begin
        beats[s] <= record_beats;
        packets[s] <= record_index;
        lengths[s][record_index] <= record_length;
      end
    end
  end

  // Descriptor port
  assign descriptor_dest = dest[descriptor_slot];
  assign descriptor_beats = beats[descriptor_slot];
  assign descriptor_half = half[descriptor_slot];

  // Decision port
  assign decision_beats = beats[decision_slot];
  assign decision_half = half[decision_slot];

  // Header port, lengths of unused packets read as zero
  assign header_dest = dest[header_slot];
  assign header_beats = beats[header_slot];
  assign header_packets = packets[header_slot];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (2'(i) <= header_packets)
        header_lengths[4*i +: 4] = lengths[header_slot][i];
      else
        header_lengths[4*i +: 4] = 4'd0;
    end
  end

endmodule
