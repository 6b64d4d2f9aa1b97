// Issue stage of the scheduler. Each cycle it picks one slice's head
// descriptor for the SRAM read and registers its read addresses (c3). The
// head that has waited longest wins, so a head that is blocked for a cycle
// keeps its place, and backlogged slices take turns. A slice whose head is in
// c3 or c4 does not compete, and a refused head comes back from c4 into the
// slice's retry register, ahead of its queue, and waits afresh.
module fas_sched_issue (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       queue_valid,
  input  logic [3:0][18:0] queue_head,
  output logic [3:0]       queue_pop,

  input  logic             decide,
  input  logic             refuse,

  input  logic [3:0]       return_force,
  input  logic [3:0][6:0]  return_word,

  output logic [3:0]       return_read,
  output logic [3:0]       grant,
  output logic [3:0]       head_half,

  output logic             stage3_valid,
  output logic [7:0]       stage3_dest,
  output logic             stage4_valid,
  output logic [1:0]       stage4_slice,
  output logic [18:0]      stage4_descriptor
);

  // Descriptor fields: dest 7:0, slot 12:8, beats 17:13, half 18

  logic [3:0]       retry_valid;
  logic [3:0][18:0] retry_descriptor;
  logic [3:0][3:0]  refusals;
  logic             hold_valid;
  logic [1:0]       hold_slice;
  logic [7:0]       hold_dest;
  logic [5:0]       older;

  logic [3:0][18:0] head;
  logic [3:0]       in_flight;
  logic [3:0]       waiting;
  logic [3:0]       held;
  logic [3:0]       blocked;
  logic [3:0][3:0]  on_return_word;
  logic [3:0]       request;
  logic [3:0][3:0]  ahead;
  logic [1:0]       stage3_slice;
  logic [18:0]      stage3_descriptor;
  logic [18:0]      issue_descriptor;
  logic [1:0]       issue_slice;

  // Order of slices i < j in older: 01 02 03 12 13 23
  function automatic int pair(input int i, input int j);
    return i * (7 - i) / 2 + j - i - 1;
  endfunction

  // Candidates
  // A head matching the descriptor in c3 would read before that one's write
  // lands, and one sharing a sequence word with c4 would read at the edge of
  // its write. A return forced onto a word blocks that word's reads for a cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head[s] = retry_valid[s] ? retry_descriptor[s] : queue_head[s];
      head_half[s] = head[s][18];
      in_flight[s] = (stage3_valid && stage3_slice == 2'(s)) || (stage4_valid && stage4_slice == 2'(s));
      waiting[s] = (retry_valid[s] || queue_valid[s]) && !in_flight[s];
      held[s] = hold_valid && hold_slice != 2'(s) && head[s][7:0] == hold_dest;
      blocked[s] = (stage3_valid && head[s][7:0] == stage3_descriptor[7:0])
                || (stage4_valid && head[s][7:2] == stage4_descriptor[7:2]);
      for (int k = 0; k < 4; k++) begin
        on_return_word[s][k] = head[s][7:1] == return_word[k];
        if (return_force[k] && on_return_word[s][k])
          blocked[s] = 1'b1;
      end
      request[s] = waiting[s] && !held[s] && !blocked[s];
    end
  end

  // Longest waiting first
  // A slice without a waiting head falls behind every slice with one. Heads
  // that start waiting in the same cycle keep their slices' earlier order.
  always_comb begin
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = older[pair(i, j)];
        ahead[j][i] = !older[pair(i, j)];
      end
    end
    for (int s = 0; s < 4; s++) begin
      grant[s] = request[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s && request[j] && !ahead[s][j])
          grant[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (reset)
          older[pair(i, j)] <= 1'b1;
        else if (waiting[i] && !waiting[j])
          older[pair(i, j)] <= 1'b1;
        else if (!waiting[i] && waiting[j])
          older[pair(i, j)] <= 1'b0;
      end
    end
  end

  // Issue
  // A bank's waiting return must not land on the word read from this issue
  always_comb begin
    issue_descriptor = '0;
    issue_slice = '0;
    return_read = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        issue_descriptor = issue_descriptor | head[s];
        issue_slice = issue_slice | 2'(s);
        return_read = return_read | on_return_word[s];
      end
    end
  end

  assign stage3_dest = stage3_descriptor[7:0];
  assign queue_pop = grant & ~retry_valid;

  always_ff @(posedge clk) begin
    stage3_valid <= !reset && grant != '0;
    stage3_slice <= issue_slice;
    stage3_descriptor <= issue_descriptor;
    stage4_valid <= !reset && stage3_valid;
    stage4_slice <= stage3_slice;
    stage4_descriptor <= stage3_descriptor;
  end

  // Retry registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset)
        retry_valid[s] <= 1'b0;
      else if (refuse && stage4_slice == 2'(s))
        retry_valid[s] <= 1'b1;
      else if (grant[s])
        retry_valid[s] <= 1'b0;
      if (refuse && stage4_slice == 2'(s))
        retry_descriptor[s] <= stage4_descriptor;
    end
  end

  // Starvation hold
  // After 8 refusals of one head, other slices' heads for its destination
  // wait until it is decided. One head holds at a time, the lowest slice first.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset)
        refusals[s] <= '0;
      else if (decide && stage4_slice == 2'(s))
        refusals[s] <= '0;
      else if (refuse && stage4_slice == 2'(s) && refusals[s] != 4'd8)
        refusals[s] <= refusals[s] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      if (decide && stage4_slice == hold_slice)
        hold_valid <= 1'b0;
    end else begin
      for (int s = 3; s >= 0; s--) begin
        if (refusals[s] == 4'd8 && !(decide && stage4_slice == 2'(s))) begin
          hold_valid <= 1'b1;
          hold_slice <= 2'(s);
          hold_dest <= retry_descriptor[s][7:0];
        end
      end
    end
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  // Checks
  logic [3:0][2:0] passed_over;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset || grant[s])
        passed_over[s] <= '0;
      else if (request[s] && passed_over[s] != 3'd7)
        passed_over[s] <= passed_over[s] + 1'b1;
    end
  end

  // Only heads that were already waiting can win over a requesting head,
  // each once, so a head is issued in at most the fourth cycle in which it
  // requests.
  for (genvar s = 0; s < 4; s++) begin : g_check
    head_within_four: assert property (@(posedge clk) disable iff (reset || !checks_on) passed_over[s] < 3'd4);
  end

  one_grant: assert property (@(posedge clk) disable iff (reset || !checks_on) (grant & (grant - 1'b1)) == '0);
  stages_apart: assert property (@(posedge clk) disable iff (reset || !checks_on)
    stage3_valid && stage4_valid |-> stage3_slice != stage4_slice);

endmodule
