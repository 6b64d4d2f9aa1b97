// Credit bank for planes 2k and 2k+1: the two planes' return queues and one
// register file whose word holds limit and consumed bytes for two
// destinations (address dest[7:1], 16-bit lane {dest[0], plane[0]}, limit in
// the low byte). Its write port takes the debit of a decision on either plane
// and the returns, merged when they meet on one word. The older queue head
// goes first; after it has waited 4 cycles it is forced, which takes both
// planes out of that cycle's choice and holds reads of its word.
module fas_sched_credit (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      credit_valid,
  input  logic [1:0][7:0] credit_dest,
  input  logic [1:0][7:0] credit_limit,
  output logic [1:0]      credit_ready,

  input  logic            stage3_valid,
  input  logic [6:0]      stage3_word,
  input  logic [7:0]      stage4_dest,
  output logic [1:0][7:0] limit,
  output logic [1:0][7:0] consumed,

  input  logic [1:0]      win,
  input  logic [4:0]      beats,
  input  logic            return_read,

  output logic            return_force,
  output logic [6:0]      return_word
);

  logic [127:0] word_written;
  logic         read_written;
  logic [63:0]  read_data;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;

  fas_sram_credit u_sram (
    .clk           (clk),
    .read_enable   (stage3_valid),
    .read_address  (stage3_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Return queues
  logic [1:0]       head_valid;
  logic [1:0][15:0] head;
  logic [1:0]       pop;

  // Four entries. Ready is high while at most one is held, and up to three
  // returns can follow the last high ready, since the intake has no
  // pipeline flop. A return leaves the head within six cycles, and a plane
  // sends one at most every eight in normal operation.
  for (genvar j = 0; j < 2; j++) begin : g_queue
    fas_sched_queue #(
      .WIDTH       (16),
      .DEPTH       (4),
      .READY_LIMIT (1)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .push        (credit_valid[j]),
      .push_data   ({credit_limit[j], credit_dest[j]}),
      .pop         (pop[j]),
      .head_valid  (head_valid[j]),
      .head_data   (head[j]),
      .ready       (credit_ready[j])
    );
  end

  // Read in c4
  always_ff @(posedge clk)
    read_written <= word_written[stage3_word];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      limit[j] = read_written ? read_data[16 * {stage4_dest[0], j[0]} +: 8] : '0;
      consumed[j] = read_written ? read_data[16 * {stage4_dest[0], j[0]} + 8 +: 8] : '0;
    end
  end

  // Return selection
  logic [1:0][3:0] waited;
  logic            second;
  logic            merge;
  logic [1:0]      take;
  logic [3:0]      waited_most;

  always_comb begin
    second = head_valid[1] && (!head_valid[0] || waited[1] > waited[0]);
    merge = head_valid[0] && head_valid[1] && head[0][7:1] == head[1][7:1];
    take[0] = head_valid[0] && (!second || merge);
    take[1] = head_valid[1] && (second || merge);
    return_word = second ? head[1][7:1] : head[0][7:1];
    waited_most = second ? waited[1] : waited[0];
    return_force = |head_valid && waited_most >= 4'd4;
  end

  // Write port
  // A debit wins the port unless the return shares its word, and a return
  // never lands on a word that is read at the same edge.
  logic       debit;
  logic       return_go;
  logic       first_write;
  logic       written;
  logic [1:0] debit_lane;

  always_comb begin
    debit = |win;
    return_go = |head_valid
             && !return_read
             && (!debit || stage4_dest[7:1] == return_word);
    written = word_written[return_word] || (write_enable && write_address == return_word);
    first_write = !debit && !written;
    debit_lane = {stage4_dest[0], win[1]};
    pop = take & {2{return_go}};
  end

  // Write data and mask
  // The first write of a word takes the whole word, so every byte that is
  // not written on purpose must be zero then. Debits never meet an unwritten
  // word, because such a word reads as zero credit. A first write that is
  // still on its way to the SRAM already counts.
  logic [63:0] return_data;
  logic [63:0] return_mask;
  logic [63:0] debit_data;
  logic [63:0] debit_mask;

  // Every lane is written at a constant offset and chosen by a compare.
  // Yosys writes a variable offset back as a part-select with a negative
  // base, and Verilator places the bits of such a select wrongly.
  always_comb begin
    return_data = '0;
    return_mask = '0;
    for (int j = 0; j < 2; j++) begin
      for (int d = 0; d < 2; d++) begin
        if (take[j] && head[j][0] == 1'(d)) begin
          return_data[16 * (2 * d + j) +: 8] = head[j][15:8];
          return_mask[16 * (2 * d + j) +: 8] = 8'hff;
        end
      end
    end
    debit_data = '0;
    debit_mask = '0;
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 2; j++) begin
        debit_data[16 * (2 * d + j) + 8 +: 8] = consumed[j] + {3'd0, beats};
        debit_mask[16 * (2 * d + j) + 8 +: 8] = {8{debit_lane == 2'(2 * d + j)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= !reset && (debit || return_go);
    write_address <= debit ? stage4_dest[7:1] : return_word;
    write_data <= return_data | (debit ? debit_data : '0);
    if (first_write)
      write_mask <= '1;
    else
      write_mask <= (return_go ? return_mask : '0) | (debit ? debit_mask : '0);
  end

  // A word counts as written from the edge where its first write lands
  always_ff @(posedge clk) begin
    if (reset)
      word_written <= '0;
    else if (write_enable)
      word_written[write_address] <= 1'b1;
  end

  // Waiting time at the queue heads
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (reset || !head_valid[j] || pop[j])
        waited[j] <= '0;
      else if (waited[j] != 4'd15)
        waited[j] <= waited[j] + 1'b1;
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
  // A return is written within 16 cycles of reaching its queue's head.
  no_collision: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(stage3_valid && write_enable && stage3_word == write_address));
  forced_lands: assert property (@(posedge clk) disable iff (reset || !checks_on) return_force |-> return_go);
  return_in_time: assert property (@(posedge clk) disable iff (reset || !checks_on) waited[0] < 4'd15 && waited[1] < 4'd15);
  debit_written: assert property (@(posedge clk) disable iff (reset || !checks_on)
    debit |-> word_written[stage4_dest[7:1]]);

endmodule
