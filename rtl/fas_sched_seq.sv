// Sequence numbers, four destinations to a word (address dest[7:2]). A flop
// per word marks it written since reset: an unwritten word reads as zero and
// its first write takes the whole word, so no clearing pass is needed. The
// flop is set at the edge where the write lands.
module fas_sched_seq (
  input  logic        clk,
  input  logic        reset,

  input  logic        stage3_valid,
  input  logic [5:0]  stage3_word,
  input  logic [7:0]  stage4_dest,
  input  logic        decide,

  output logic [15:0] sequence_number
);

  logic [63:0] word_written;
  logic        read_written;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  fas_sram_seq u_sram (
    .clk           (clk),
    .read_enable   (stage3_valid),
    .read_address  (stage3_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Read in c4
  always_ff @(posedge clk)
    read_written <= word_written[stage3_word];

  assign sequence_number = read_written ? read_data[16 * stage4_dest[1:0] +: 16] : '0;

  // Write-back in c5
  // All four lanes are incremented, which keeps the lane select off the
  // carry chain. A word whose first write is still on its way to the SRAM
  // counts as written.
  logic [63:0] next_data;
  logic [63:0] lane_mask;
  logic        written;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read_written)
        next_data[16 * lane +: 16] = read_data[16 * lane +: 16] + 1'b1;
      else
        next_data[16 * lane +: 16] = 16'd1;
      lane_mask[16 * lane +: 16] = {16{stage4_dest[1:0] == 2'(lane)}};
    end
    written = word_written[stage4_dest[7:2]] || (write_enable && write_address == stage4_dest[7:2]);
  end

  always_ff @(posedge clk) begin
    write_enable <= !reset && decide;
    write_address <= stage4_dest[7:2];
    write_data <= next_data & lane_mask;
    if (written)
      write_mask <= lane_mask;
    else
      write_mask <= '1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      word_written <= '0;
    else if (write_enable)
      word_written[write_address] <= 1'b1;
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // The issue stage keeps reads off a word at the edge where it is written
  no_collision: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(stage3_valid && write_enable && stage3_word == write_address));

endmodule
