// Plane choice for the descriptor in c4. Every plane's score is its credit,
// counted up to 16 beats, less delay less weight, and all 28 pairs of scores
// are compared at once, so the
// one-hot winner is two gate levels behind the comparators. Delays and
// weights come from flops and are summed while the SRAMs are read. Ties go to
// the lower plane.
module fas_sched_choice (
  input  logic            stage4_valid,
  input  logic [4:0]      beats,
  input  logic [7:0][7:0] limit,
  input  logic [7:0][7:0] consumed,
  input  logic [7:0][6:0] delay,
  input  logic [7:0][7:0] weight,
  input  logic [7:0]      excluded,
  output logic [7:0]      win,
  output logic            decide,
  output logic            refuse
);

  logic [7:0][7:0] credit;
  logic [7:0][4:0] capped_credit;
  logic [7:0]      eligible;
  logic [7:0][8:0] weighted_delay;
  logic [7:0][9:0] score;
  logic [7:0][7:0] not_below;

  // Scores
  // Scores carry an offset of 512, which keeps them positive and the
  // comparators unsigned. Credit beyond the longest frame is not counted, so
  // a plane rich in credit cannot win over an earlier one by booking far
  // ahead.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weighted_delay[p] = {2'b00, delay[p]} + {1'b0, weight[p]};
      credit[p] = limit[p] - consumed[p];
      eligible[p] = stage4_valid && !excluded[p] && credit[p] >= {3'd0, beats} && delay[p] < 7'd64;
      capped_credit[p] = (credit[p] > 8'd16) ? 5'd16 : credit[p][4:0];
      score[p] = {2'b10, 3'd0, capped_credit[p]} - {1'b0, weighted_delay[p]};
    end
  end

  // Pairwise comparison
  always_comb begin
    not_below = '0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++)
        not_below[p][q] = score[p] >= score[q];
    end
    for (int p = 0; p < 8; p++) begin
      win[p] = eligible[p];
      for (int q = 0; q < 8; q++) begin
        if (q < p && eligible[q] && not_below[q][p])
          win[p] = 1'b0;
        if (q > p && eligible[q] && !not_below[p][q])
          win[p] = 1'b0;
      end
    end
  end

  assign decide = |eligible;
  assign refuse = stage4_valid && !decide;

endmodule
