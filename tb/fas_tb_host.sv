// Host port models: a MAC that queues its offered beats, and a monitor of what the port took
package fas_tb_host_pkg;
  import fas_tb_pkg::*;

  typedef struct packed {
    logic         idle;
    logic         sop;
    logic         eop;
    logic [7:0]   dest;
    logic [3:0]   len;
    logic [31:0]  serial;
    logic [255:0] data;
  } host_beat_t;

  // The MAC offers beats at rate_milli / 1000 a cycle. Beats that ready holds
  // back wait in the queue and go out at one a cycle once ready returns.
  class fas_tb_host;
    int port;
    fas_tb_random random;
    host_beat_t queue[$];
    int queued_beats;

    bit generating;
    int rate_milli;
    int accumulator;
    int length_min;
    int length_max;
    int destinations[$];
    bit round_robin;
    int dest_index;
    int packets_left;

    // packet being generated
    int serial;
    int packet_serial;
    int packet_dest;
    int packet_length;
    int packet_beats;

    bit in_packet;
    int sending_serial;
    longint accepted_beats;

    function new(int port, longint unsigned seed);
      this.port = port;
      random = new(seed * 1009 + longint'(port) * 17 + 3);
      queued_beats = 0;
      generating = 0;
      rate_milli = 919;
      accumulator = port * 250;
      length_min = 4;
      length_max = 4;
      round_robin = 0;
      dest_index = 0;
      packets_left = 0;
      serial = 0;
      packet_serial = 0;
      packet_dest = 0;
      packet_length = 0;
      packet_beats = 0;
      in_packet = 0;
      sending_serial = 0;
      accepted_beats = 0;
    endfunction

    // packets < 0 generates until stop()
    function void traffic(int rate_milli, int length_min, int length_max,
                          int destinations[$], bit round_robin, int packets);
      this.rate_milli = rate_milli;
      this.length_min = length_min;
      this.length_max = length_max;
      this.destinations = destinations;
      this.round_robin = round_robin;
      this.dest_index = 0;
      this.packets_left = packets;
      generating = 1;
    endfunction

    // The packet being generated is finished first
    function void stop();
      packets_left = 0;
    endfunction

    function bit quiet();
      return queued_beats == 0 && packet_beats == 0 && !generating;
    endfunction

    function void push(bit sop, bit eop, int dest, int len, int tag);
      host_beat_t entry;
      entry.idle = 1'b0;
      entry.sop = sop;
      entry.eop = eop;
      entry.dest = sop ? 8'(dest) : 8'(random.next());
      entry.len = sop ? 4'(len) : 4'(random.next());
      entry.serial = 32'(tag);
      entry.data = random.beat();
      queue.push_back(entry);
      queued_beats++;
    endfunction

    function void push_idle(int count);
      host_beat_t entry;
      entry = '0;
      entry.idle = 1'b1;
      repeat (count)
        queue.push_back(entry);
    endfunction

    // A packet of `beats` beats, by default legal. The other arguments make
    // it malformed: a len that disagrees, eop on another beat (0 for none),
    // no sop on the first beat, or sop again inside the packet.
    function int push_packet(int dest, int beats, int len_field = -1, int eop_beat = -1,
                             bit first_sop = 1, int extra_sop_beat = 0);
      serial++;
      if (len_field < 0)
        len_field = beats - 1;
      if (eop_beat < 0)
        eop_beat = beats;
      for (int beat = 1; beat <= beats; beat++)
        push((beat == 1 && first_sop) || beat == extra_sop_beat, beat == eop_beat,
             dest, len_field, serial);
      return serial;
    endfunction

    function void step_generate();
      if (!generating)
        return;
      accumulator += rate_milli;
      if (accumulator < 1000)
        return;
      if (packet_beats == 0) begin
        if (packets_left == 0) begin
          generating = 0;
          accumulator = 0;
          return;
        end
        if (packets_left > 0)
          packets_left--;
        serial++;
        packet_serial = serial;
        packet_length = random.range(length_min, length_max);
        if (round_robin) begin
          packet_dest = destinations[dest_index];
          dest_index = (dest_index + 1) % destinations.size();
        end else begin
          packet_dest = destinations[random.below(destinations.size())];
        end
      end
      accumulator -= 1000;
      packet_beats++;
      push(packet_beats == 1, packet_beats == packet_length, packet_dest, packet_length - 1, packet_serial);
      if (packet_beats == packet_length)
        packet_beats = 0;
    endfunction

    // Drives the head of the queue for the current cycle. The port's ready
    // is registered, so whether it is taken is known now.
    function void step_drive(bit ready, output bit valid, output host_beat_t beat,
                             output bit taken);
      valid = 0;
      taken = 0;
      if (queue.size() > 0 && !queue[0].idle) begin
        beat = queue[0];
      end else begin
        if (queue.size() > 0)
          void'(queue.pop_front());
        beat = '0;
        beat.sop = 1'(random.next());
        beat.eop = 1'(random.next());
        beat.dest = 8'(random.next());
        beat.len = 4'(random.next());
        beat.data = random.beat();
        return;
      end
      valid = 1;
      if (!ready)
        return;
      taken = 1;
      void'(queue.pop_front());
      queued_beats--;
      accepted_beats++;
      if (!in_packet && beat.sop) begin
        in_packet = 1;
        sending_serial = int'(beat.serial);
      end
      if (in_packet && beat.eop)
        in_packet = 0;
    endfunction

    // The block dropped the packet in progress, so the rest of it is never
    // sent and the next beat carries sop.
    function void block_reset();
      host_beat_t kept[$];
      if (!in_packet)
        return;
      queued_beats = 0;
      foreach (queue[index]) begin
        if (queue[index].idle || int'(queue[index].serial) != sending_serial) begin
          kept.push_back(queue[index]);
          if (!queue[index].idle)
            queued_beats++;
        end
      end
      queue = kept;
      if (packet_beats != 0 && packet_serial == sending_serial)
        packet_beats = 0;
      in_packet = 0;
    endfunction
  endclass

  // Applies the port's rules for bad input to the beats that were taken
  class fas_tb_port_monitor;
    int port;
    bit in_packet;
    int count;
    int len;
    int dest;
    int serial;
    longint sop_cycle;
    beat_t data[$];
    int legal;
    int dropped;
    int strays;

    function new(int port);
      this.port = port;
      in_packet = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      legal = 0;
      dropped = 0;
      strays = 0;
    endfunction

    function void block_reset();
      in_packet = 0;
      data.delete();
      clear_counts();
    endfunction

    function fas_tb_packet beat(host_beat_t entry);
      fas_tb_packet packet;
      packet = null;
      if (!in_packet) begin
        if (!entry.sop) begin
          strays++;
          return null;
        end
        in_packet = 1;
        count = 0;
        len = int'(entry.len);
        dest = int'(entry.dest);
        serial = int'(entry.serial);
        sop_cycle = cycle;
        data.delete();
      end
      count++;
      if (count <= FRAME_BEATS)
        data.push_back(entry.data);
      if (entry.eop) begin
        in_packet = 0;
        if (len >= 3 && count == len + 1) begin
          legal++;
          packet = new();
          packet.port = port;
          packet.serial = serial;
          packet.dest = dest;
          packet.beats = count;
          packet.data = data;
          packet.sop_cycle = sop_cycle;
          packet.eop_cycle = cycle;
          packet.delivered = 0;
        end else begin
          dropped++;
        end
      end
      return packet;
    endfunction
  endclass

endpackage
