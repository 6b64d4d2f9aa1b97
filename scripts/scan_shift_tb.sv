// Scan shift bench for one placed netlist, all four chains at once

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LONGEST = 20000;
  localparam int PATTERN = 256;
  localparam real PERIOD = 20.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  wire  [CHAINS-1:0] scan_out;

  // scan_in stays unknown until the first pattern bit, so that the chains
  // hold only unknowns until then.
  logic [CHAINS-1:0] scan_in = 'x;

  // Only the clock, the reset and the scan ports are driven. The other
  // inputs float, which the flops ignore while scan_en is high.
  `DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // One LFSR a chain, with seeds apart, so that a chain off by one flop or
  // crossed with another cannot read back its own sequence
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][LONGEST + PATTERN + 1];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int inverted [CHAINS];
  int direct [CHAINS];

  // Bit k is driven before rising edge k. The chain starts unknown, so
  // scan_out first becomes known after as many edges as the chain has
  // flops, and from then on it gives the bit sent that many edges before,
  // inverted where that count is odd.
  initial begin
    int edges;
    bit done;

    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1357_9bdf ^ (32'h0f0f_1234 * (c + 1));
      length[c] = 0;
      checked[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      inverted[c] = 0;
      direct[c] = 0;
    end

    edges = 0;
    done = 0;
    while (!done && edges < LONGEST + PATTERN) begin
      @(negedge clk);

      // Read what the last rising edge shifted out
      if (edges > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (length[c] == 0 && !$isunknown(scan_out[c]))
            length[c] = edges;
          if (length[c] != 0 && checked[c] < PATTERN) begin
            bit expected;
            expected = sent[c][edges - length[c] + 1] ^ length[c][0];
            if ($isunknown(scan_out[c])) begin
              unknowns[c]++;
            end else begin
              // The polarity as read, apart from the one that the length implies
              if (scan_out[c] === sent[c][edges - length[c] + 1])
                direct[c]++;
              else
                inverted[c]++;
              if (scan_out[c] !== expected) begin
                if (mismatches[c] < 4)
                  $display("scan_shift: mismatch chain %0d edge %0d read %b expected %b", c, edges, scan_out[c], expected);
                mismatches[c]++;
              end
            end
            checked[c]++;
          end
        end
      end

      // Drive the next bit
      edges++;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][edges] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end

      done = 1;
      for (int c = 0; c < CHAINS; c++)
        if (checked[c] < PATTERN)
          done = 0;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan_shift: chain %0d length %0d checked %0d mismatches %0d unknown %0d inverted %0d direct %0d",
               c, length[c], checked[c], mismatches[c], unknowns[c], inverted[c], direct[c]);
    $display("scan_shift: edges %0d pattern %0d", edges, PATTERN);
    $finish;
  end

endmodule
