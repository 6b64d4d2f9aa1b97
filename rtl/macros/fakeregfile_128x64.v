// Simulation model of the 128 x 64 two-port register file, with the LEF's pin names
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer    word;

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= 64'bx;
  end

  // Registered read. Both clock pins are driven by one clock, so a write
  // presented at a read edge lands at that edge, and the word then reads as X.
  // The output holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

  // Clock pins
  // The read and write ports are timed as one: both pins must rise at the
  // same edges. An edge of wclk between rclk edges would move writes half a
  // cycle against reads, which the data alone seldom shows.
  realtime read_edge = 0.0;
  realtime write_edge = 0.0;

  always @(posedge rclk)
    read_edge = $realtime;

  always @(posedge wclk)
    write_edge = $realtime;

  always @(negedge rclk)
    if ($realtime > 0.0)
      one_clock: assert (write_edge == read_edge)
        else $error("fakeregfile_128x64: wclk last rose at %0t, rclk at %0t", write_edge, read_edge);

endmodule
