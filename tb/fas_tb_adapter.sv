// Plane adapter model: a buffer per destination, credit returns and restart
package fas_tb_adapter_pkg;
  import fas_tb_pkg::*;

  // Counts are unwrapped since the last restart, and a return carries the
  // limit modulo 256. A destination's limit is what has drained plus its
  // capacity, held at or below its ceiling when one is set. Destinations
  // get their first limits in the order they were served, or with stagger
  // set, each plane starts at its own share of the list.
  class fas_tb_adapter;
    int plane;
    fas_tb_random random;

    int received[DESTS];
    int drained[DESTS];
    int granted[DESTS];
    int capacity[DESTS];
    int ceiling[DESTS];
    int active[$];
    int pointer;
    bit stagger;

    int interval;
    int drain_milli;
    int drain_accumulator;
    int buffer[$];

    bit holding;
    int hold_dest;
    int hold_limit;
    longint last_return;
    longint first_return;
    int returns;
    longint beats_total;
    bit in_restart;

    function new(int plane, longint unsigned seed);
      this.plane = plane;
      random = new(seed * 131 + longint'(plane) * 29 + 11);
      interval = 8;
      drain_milli = 1000;
      stagger = 0;
      foreach (capacity[dest]) begin
        capacity[dest] = 0;
        ceiling[dest] = -1;
      end
      beats_total = 0;
      in_restart = 0;
      restart();
    endfunction

    function void restart();
      foreach (received[dest]) begin
        received[dest] = 0;
        drained[dest] = 0;
        granted[dest] = 0;
      end
      buffer.delete();
      drain_accumulator = 0;
      holding = 0;
      last_return = -1000;
      first_return = -1;
      returns = 0;
      pointer = stagger ? (active.size() * plane) / PLANES : 0;
    endfunction

    // Destinations that get credit on this plane
    function void serve(int dests[$], int capacity, int ceiling = -1);
      foreach (dests[index]) begin
        int dest;
        dest = dests[index];
        if (this.capacity[dest] == 0)
          active.push_back(dest);
        this.capacity[dest] = capacity;
        this.ceiling[dest] = ceiling;
      end
      pointer = stagger ? (active.size() * plane) / PLANES : 0;
    endfunction

    function void withdraw_all();
      foreach (capacity[dest]) begin
        capacity[dest] = 0;
        ceiling[dest] = -1;
      end
      active.delete();
      pointer = 0;
    endfunction

    function int target(int dest);
      int limit;
      limit = drained[dest] + capacity[dest];
      if (ceiling[dest] >= 0 && ceiling[dest] < limit)
        limit = ceiling[dest];
      return limit;
    endfunction

    function int outstanding(int dest);
      return granted[dest] - received[dest];
    endfunction

    // Largest change first, ties in turn from the pointer
    function void choose();
      int best;
      int best_delta;
      int count;
      best = -1;
      best_delta = 0;
      count = active.size();
      for (int offset = 0; offset < count; offset++) begin
        int index;
        int delta;
        index = (pointer + offset) % count;
        delta = target(active[index]) - granted[active[index]];
        if (delta > best_delta) begin
          best = index;
          best_delta = delta;
        end
      end
      if (best < 0)
        return;
      holding = 1;
      hold_dest = active[best];
      hold_limit = target(hold_dest);
      pointer = (best + 1) % count;
    endfunction

    function void step(bit restart_in, bit ready, output bit valid, output logic [7:0] dest,
                       output logic [7:0] limit);
      valid = 0;
      dest = 8'(random.next());
      limit = 8'(random.next());
      if (restart_in) begin
        if (!in_restart)
          restart();
        in_restart = 1;
        return;
      end
      in_restart = 0;

      // drain
      drain_accumulator += drain_milli;
      while (drain_accumulator >= 1000 && buffer.size() > 0) begin
        drained[buffer.pop_front()]++;
        drain_accumulator -= 1000;
      end
      if (drain_accumulator > 1000)
        drain_accumulator = 1000;

      // return
      if (!holding && cycle - last_return >= longint'(interval))
        choose();
      if (!holding)
        return;
      valid = 1;
      dest = 8'(hold_dest);
      limit = 8'(hold_limit);
      if (!ready)
        return;
      granted[hold_dest] = hold_limit;
      holding = 0;
      last_return = cycle;
      if (first_return < 0)
        first_return = cycle;
      returns++;
    endfunction

    function void beat(int dest, bit first, int frame_beats);
      if (in_restart)
        return;
      if (first && received[dest] + frame_beats > granted[dest])
        fail($sformatf("plane %0d: frame of %0d beats for destination %0d overdraws its credit (%0d received, limit %0d)",
                       plane, frame_beats, dest, received[dest], granted[dest]));
      received[dest]++;
      beats_total++;
      buffer.push_back(dest);
    endfunction
  endclass

endpackage
