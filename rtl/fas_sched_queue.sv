// Receive queue behind a valid/ready port whose ready is registered
module fas_sched_queue #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 8,
  parameter int READY_LIMIT = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ready
);

  localparam int INDEX = $clog2(DEPTH);

  // Input register
  // Every transfer lands here first, so the port reaches a flop through at
  // most one gate. It is the head while the store is empty, and otherwise
  // moves into the store at the next edge.
  logic             arrival_valid;
  logic [WIDTH-1:0] arrival_data;

  always_ff @(posedge clk) begin
    arrival_valid <= !reset && push;
    arrival_data <= push_data;
  end

  // Store
  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX:0]   count;
  logic             store_empty;
  logic             store_push;
  logic             store_pop;

  assign store_empty = count == '0;
  assign store_pop = pop && !store_empty;
  assign store_push = arrival_valid && !(pop && store_empty);
  assign head_valid = arrival_valid || !store_empty;
  assign head_data = store_empty ? arrival_data : entry[read_index];

  always_ff @(posedge clk) begin
    if (store_push)
      entry[write_index] <= arrival_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store_push)
        write_index <= write_index + 1'b1;
      if (store_pop)
        read_index <= read_index + 1'b1;
      count <= count + {{INDEX{1'b0}}, store_push} - {{INDEX{1'b0}}, store_pop};
    end
  end

  // Ready
  // Pops are left out, so ready can fall early but never late. Push only
  // selects between two precomputed values. Ready rises in cycle 1 at the
  // earliest, as the partitions agree.
  logic [INDEX:0] held;

  assign held = count + {{INDEX{1'b0}}, arrival_valid};

  always_ff @(posedge clk) begin
    if (push)
      ready <= !reset && held < (INDEX + 1)'(READY_LIMIT);
    else
      ready <= !reset && held <= (INDEX + 1)'(READY_LIMIT);
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  no_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on) store_push |-> count - store_pop < (INDEX + 1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (reset || !checks_on) pop |-> head_valid);

endmodule
