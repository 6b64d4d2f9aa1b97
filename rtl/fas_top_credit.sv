// Credit return intake for one plane: a 4-entry queue, the port's ready and
// restart flops, and the forwarding handshake to the scheduler. A return
// reaches the scheduler's pins two cycles after its transfer at the port.

module fas_top_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ports_enable,
  input  logic       restart_window,

  input  logic       port_valid,
  input  logic [7:0] port_dest,
  input  logic [7:0] port_limit,
  output logic       port_ready,
  output logic       restart,

  output logic       sched_valid,
  output logic [7:0] sched_dest,
  output logic [7:0] sched_limit,
  input  logic       sched_ready
);

  localparam int DEPTH = 4;

  logic [7:0] entry_dest  [DEPTH];
  logic [7:0] entry_limit [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       sched_ready_q;
  logic       push;
  logic       pop;

  assign push = port_valid & port_ready;

  // The scheduler's ready is registered once here, so a launch in cycle t
  // follows a ready seen at its pins in cycle t - 2.
  assign pop = sched_ready_q & (count != 3'd0);

  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // Queue storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_dest[write_pointer] <= port_dest;
      entry_limit[write_pointer] <= port_limit;
    end
  end

  // Queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sched_ready_q <= 1'b0;
      sched_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      sched_ready_q <= sched_ready;
      sched_valid <= pop;
    end
  end

  // Forwarded return
  always_ff @(posedge clk) begin
    if (pop) begin
      sched_dest <= entry_dest[read_pointer];
      sched_limit <= entry_limit[read_pointer];
    end
  end

  // Port flops, beside the credit pins
  always_ff @(posedge clk) begin
    port_ready <= ports_enable & !restart_window & (count_next != 3'(DEPTH));
    restart <= !ports_enable | restart_window;
  end

endmodule
