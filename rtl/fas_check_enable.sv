// Enable for the design's own assertions, high once a reset has been seen
module fas_check_enable (
  input  logic clk,
  input  logic reset,
  output logic checks_on
);

  // The reset register powers up at random, so it counts from the second
  // edge, and only two reset edges in a row are taken, because those reset
  // the neighbours as well. Checks start one edge later, once the registers
  // that the reset set are sampled. Only assertions read checks_on, so
  // synthesis drops this module.
  logic clocked;
  logic reset_before;
  logic reset_seen;

  initial begin
    clocked = 1'b0;
    reset_before = 1'b0;
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    clocked <= 1'b1;
    reset_before <= clocked && reset;
    if (reset_before && reset)
      reset_seen <= 1'b1;
    checks_on <= reset_seen;
  end

endmodule
