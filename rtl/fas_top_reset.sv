// Reset synchronizer, reset distribution and plane restart window

module fas_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst_n,
  output logic logic_rst_n,
  output logic ports_enable,
  output logic restart_window
);

  logic synced_rst_n;

  fas_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // Three stages to the partition pins. Each partition registers rst_n once
  // more, and logic_rst_n below is our copy of that flop, so the top and all
  // five partitions leave reset at the same edge.
  logic [2:0] pipe;

  always_ff @(posedge clk) begin
    pipe <= {pipe[1:0], synced_rst_n};
  end

  assign partition_rst_n = pipe[2];

  always_ff @(posedge clk) begin
    logic_rst_n <= partition_rst_n;
  end

  // Ready flops fall one edge ahead of the logic's reset
  assign ports_enable = partition_rst_n & logic_rst_n;

  // Restart window, 16 cycles from the first ready cycle
  logic [4:0] restart_count;

  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      restart_count <= '0;
    else if (!restart_count[4])
      restart_count <= restart_count + 5'd1;
  end

  assign restart_window = !restart_count[4];

endmodule
