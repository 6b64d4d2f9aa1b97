// Plane and slice-phase bookings. For each plane and each slice phase we keep
// how far its next free cycle lies ahead, counted down every cycle, so nothing
// wraps; each phase also keeps the parity of its current run and the half of
// its last beat. The phase part of a descriptor's delays is registered when it
// issues. In c3 we work out its plane delays twice: as if the decision now in
// c4 books the plane, and as if it does not. The winner selects one of the two
// into the delay register, so c4 starts with every plane's delay in flops.
module fas_sched_book (
  input  logic            clk,
  input  logic            reset,
  input  logic            odd_cycle,

  input  logic [3:0]      grant,
  input  logic [3:0]      head_half,
  input  logic [1:0]      stage4_slice,
  input  logic            stage4_half,
  input  logic [4:0]      stage4_beats,

  input  logic            decide,
  input  logic [7:0]      win,

  output logic [7:0][6:0] delay,
  output logic [6:0]      win_start
);

  // Frames start no earlier than u + 12. A plane's count is its free cycle
  // less u + 12. A phase's count is its free cycle less u + 9, three more, so
  // that a free cycle two short of u + 12 still shows when 2 is added to it.
  logic [7:0][6:0]      plane_excess;
  logic [3:0][1:0][6:0] phase_excess;
  logic [3:0][1:0]      run_odd;
  logic [3:0][1:0]      last_half;
  logic [7:0]           delay_phase;
  logic [7:0]           continues;

  function automatic logic [6:0] count_down(input logic [6:0] value);
    return value == '0 ? '0 : value - 1'b1;
  endfunction

  // Smallest value at or above value with the given parity
  function automatic logic [6:0] round_up(input logic [6:0] value, input logic parity);
    return value + {6'd0, value[0] ^ parity};
  endfunction

  // Bookings of this decision
  // Every sum is formed for each plane before the winner selects it.
  logic [7:0][6:0] booked;
  logic [7:0][6:0] booked_wait;
  logic [6:0]      win_booked;
  logic [6:0]      win_delay;
  logic            win_phase;
  logic            win_continues;
  logic [5:0]      length;

  assign length = {stage4_beats, 1'b0} - 1'b1;

  always_comb begin
    win_booked = '0;
    win_phase = 1'b0;
    win_continues = 1'b0;
    win_delay = '0;
    win_start = '0;
    for (int p = 0; p < 8; p++) begin
      booked[p] = delay[p] + {1'b0, length};
      booked_wait[p] = booked[p] + 7'd3;
      if (win[p]) begin
        win_booked = win_booked | booked_wait[p];
        win_phase = win_phase | delay_phase[p];
        win_continues = win_continues | continues[p];
        win_delay = win_delay | delay[p];
        win_start = win_start | (delay[p] + 7'd10);
      end
    end
  end

  // Phase parts, registered at issue
  // The issuing slice is never the one deciding in c4, so its phases keep
  // counting down until its own decision in cycle u, two cycles on. A phase
  // whose run has odd length and ended in the frame's half cannot be
  // continued, so its floor lies 2 cycles later and it costs RUN_PENALTY (8)
  // in the choice between the phases. A phase free before u + 12 (an excess
  // of 4 or less) has no run that the frame could continue, so it costs
  // nothing. Phase f starts in cycles of parity f.
  logic [3:0][1:0]      slice_penalty;
  logic [3:0][1:0][6:0] slice_wait;
  logic [3:0][1:0][6:0] slice_part;
  logic [3:0][1:0][6:0] floor_excess;
  logic [1:0]           issue_parity;
  logic [1:0]           penalty;
  logic [1:0][6:0]      phase_wait;
  logic [1:0][6:0]      phase_part;

  always_comb begin
    for (int f = 0; f < 2; f++)
      issue_parity[f] = f[0] ^ odd_cycle;
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 2; f++) begin
        slice_penalty[s][f] = run_odd[s][f] && last_half[s][f] == head_half[s] && phase_excess[s][f] > 7'd4;
        slice_wait[s][f] = phase_excess[s][f] > 7'd2 ? phase_excess[s][f] - 7'd2 : '0;
        if (slice_penalty[s][f])
          floor_excess[s][f] = phase_excess[s][f] - 7'd3;
        else
          floor_excess[s][f] = phase_excess[s][f] > 7'd5 ? phase_excess[s][f] - 7'd5 : '0;
        slice_part[s][f] = round_up(floor_excess[s][f], issue_parity[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    penalty <= '0;
    phase_wait <= '0;
    phase_part <= '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        penalty <= slice_penalty[s];
        phase_wait <= slice_wait[s];
        phase_part <= slice_part[s];
      end
    end
  end

  // Delays of the next descriptor
  logic [1:0]           parity;
  logic [7:0][6:0]      idle;
  logic [7:0][1:0][6:0] idle_start;
  logic [7:0][1:0][7:0] idle_cost;
  logic [7:0][6:0]      idle_delay;
  logic [7:0]           idle_phase;
  logic [7:0][1:0][6:0] booked_start;
  logic [7:0][1:0][7:0] booked_cost;
  logic [7:0][6:0]      booked_delay;
  logic [7:0]           booked_phase;

  always_comb begin
    for (int f = 0; f < 2; f++)
      parity[f] = f[0] ^ !odd_cycle;
    for (int p = 0; p < 8; p++) begin
      idle[p] = count_down(plane_excess[p]);
      for (int f = 0; f < 2; f++) begin
        idle_start[p][f] = round_up(idle[p], parity[f]);
        if (phase_part[f] > idle_start[p][f])
          idle_start[p][f] = phase_part[f];
        idle_cost[p][f] = {1'b0, idle_start[p][f]} + {4'd0, penalty[f], 3'd0};
        booked_start[p][f] = round_up(booked[p], parity[f]);
        if (phase_part[f] > booked_start[p][f])
          booked_start[p][f] = phase_part[f];
        booked_cost[p][f] = {1'b0, booked_start[p][f]} + {4'd0, penalty[f], 3'd0};
      end
      idle_phase[p] = idle_cost[p][1] < idle_cost[p][0];
      idle_delay[p] = idle_phase[p] ? idle_start[p][1] : idle_start[p][0];
      booked_phase[p] = booked_cost[p][1] < booked_cost[p][0];
      booked_delay[p] = booked_phase[p] ? booked_start[p][1] : booked_start[p][0];
    end
  end

  // A frame continues its phase's run when it starts on the phase's free cycle
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (win[p]) begin
        delay[p] <= booked_delay[p];
        delay_phase[p] <= booked_phase[p];
        continues[p] <= phase_wait[booked_phase[p]] == booked_delay[p] + 7'd3;
      end else begin
        delay[p] <= idle_delay[p];
        delay_phase[p] <= idle_phase[p];
        continues[p] <= phase_wait[idle_phase[p]] == idle_delay[p] + 7'd3;
      end
    end
  end

  // Booking state
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (reset)
        plane_excess[p] <= '0;
      else if (win[p])
        plane_excess[p] <= booked[p];
      else
        plane_excess[p] <= idle[p];
    end
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 2; f++) begin
        if (reset) begin
          phase_excess[s][f] <= '0;
          run_odd[s][f] <= 1'b0;
          last_half[s][f] <= 1'b0;
        end else if (decide && stage4_slice == 2'(s) && win_phase == f[0]) begin
          phase_excess[s][f] <= win_booked;
          run_odd[s][f] <= (win_continues && run_odd[s][f]) ^ stage4_beats[0];
          last_half[s][f] <= stage4_half ^ !stage4_beats[0];
        end else begin
          phase_excess[s][f] <= count_down(phase_excess[s][f]);
        end
      end
    end
  end

  // Checks
  // The frame starts in cycle u + 12 + delay: never before its plane is free
  // or its phase floor, on its phase's parity, and a frame that continues an
  // odd run starts in the half opposite to that run's last beat.
  logic [6:0] win_plane_excess;
  logic [6:0] win_phase_excess;
  logic       win_penalty;
  logic       win_run_odd;
  logic       win_last_half;

  always_comb begin
    win_plane_excess = '0;
    for (int p = 0; p < 8; p++) begin
      if (win[p])
        win_plane_excess = win_plane_excess | plane_excess[p];
    end
    win_phase_excess = phase_excess[stage4_slice][win_phase];
    win_run_odd = run_odd[stage4_slice][win_phase];
    win_last_half = last_half[stage4_slice][win_phase];
    win_penalty = win_run_odd && win_last_half == stage4_half;
  end

  // Assertions wait for a reset
  logic checks_on;

  fas_check_enable u_check_enable (
    .clk       (clk),
    .reset     (reset),
    .checks_on (checks_on)
  );

  plane_free: assert property (@(posedge clk) disable iff (reset || !checks_on) decide |-> win_delay >= win_plane_excess);
  phase_floor: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decide |-> {1'b0, win_delay} + 8'd3 >= {1'b0, win_phase_excess} + {6'd0, win_penalty, 1'b0});
  phase_parity: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decide |-> (odd_cycle ^ win_delay[0]) == win_phase);
  run_pairs: assert property (@(posedge clk) disable iff (reset || !checks_on)
    decide && win_continues && win_run_odd |-> stage4_half != win_last_half);
  start_fits: assert property (@(posedge clk) disable iff (reset || !checks_on) decide |-> win_delay < 7'd64);

endmodule
