// Small first-in first-out queue with clock-gated entries

module fas_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        stored [DEPTH];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    fas_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      data <= push_data;

    assign stored[i] = data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_data = stored[head];
  assign not_empty = count != '0;

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Checks
  fifo_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    push |-> count < (POINTER_BITS + 1)'(DEPTH) || pop);

  fifo_underflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    pop |-> not_empty);

endmodule
