// One half of the frame buffer with its write queue. Beats wait in the queue
// and are written one in each even cycle, while odd cycles belong to the
// egress reads. Queue entries are clock gated, since each loads at most once
// in every DEPTH beats.

module fas_slice_bank #(
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  odd,

  input  logic                  push,
  input  logic [255:0]          push_data,
  input  logic [7:0]            push_address,
  output logic [COUNT_BITS-1:0] count,

  input  logic                  read,
  input  logic [7:0]            read_address,
  output logic [255:0]          read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [255:0]            stored_data [DEPTH];
  logic [7:0]              stored_address [DEPTH];

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [7:0]   address;

    fas_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
      address <= push_address;
    end

    assign stored_data[i] = data;
    assign stored_address[i] = address;
  end

  // Pointers
  logic writing;

  assign writing = !odd && count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (push)
        tail <= tail + 1'b1;
      if (writing)
        head <= head + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(writing);
    end
  end

  // Buffer half
  fas_sram_frame u_frame (
    .clk        (clk),
    .enable     (odd ? read : count != '0),
    .write      (!odd),
    .address    (odd ? read_address : stored_address[head]),
    .write_data (stored_data[head]),
    .read_data  (read_data)
  );

  // Checks
  function automatic logic queued(input logic [7:0] address);
    queued = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_BITS'(POINTER_BITS'(i - int'(head))) < count && stored_address[i] == address)
        queued = 1'b1;
    end
  endfunction

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  queue_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    push |-> count < COUNT_BITS'(DEPTH) || writing);

  // A frame's last beat is queued three cycles after its eop and written
  // within eight more. Its descriptor leaves four cycles after the eop at the
  // earliest, the decision comes back six cycles later, and MIN_START less
  // the longest read lead of eight puts the first read two cycles after that.
  // So the first read is at least twelve cycles after the eop, one cycle
  // after the last write.
  read_before_write: assert property (@(posedge clk) disable iff (reset || !checks_on)
    odd && read |-> !queued(read_address));

  read_in_odd_cycle: assert property (@(posedge clk) disable iff (reset || !checks_on)
    read |-> odd);

endmodule
