// Plane monitors and the egress scoreboard, which restores order per destination
package fas_tb_egress_pkg;
  import fas_tb_pkg::*;
  import fas_tb_adapter_pkg::*;

  // Every accepted legal packet waits here until a frame delivers it. The
  // egress releases frames per destination in sequence order, and each
  // released packet must be the oldest waiting one of its port and destination.
  class fas_tb_scoreboard;
    fas_tb_packet expected[PORTS][DESTS][$];
    int pending;
    int next_seq[DESTS];
    fas_tb_frame held[DESTS][$];
    int held_total;
    fas_tb_frame log[$];
    fas_tb_packet by_serial[PORTS][int];
    int frames_from_port[PORTS];
    int frames_on_plane[PLANES];
    int beats_on_plane[PLANES];
    longint packets_delivered;

    function new();
      restart();
    endfunction

    function void restart();
      foreach (expected[port, dest])
        expected[port][dest].delete();
      foreach (held[dest]) begin
        held[dest].delete();
        next_seq[dest] = 0;
      end
      foreach (by_serial[port])
        by_serial[port].delete();
      pending = 0;
      held_total = 0;
      log.delete();
      foreach (frames_from_port[port])
        frames_from_port[port] = 0;
      foreach (frames_on_plane[plane]) begin
        frames_on_plane[plane] = 0;
        beats_on_plane[plane] = 0;
      end
      packets_delivered = 0;
    endfunction

    function void accept(fas_tb_packet packet);
      expected[packet.port][packet.dest].push_back(packet);
      by_serial[packet.port][packet.serial] = packet;
      pending++;
    endfunction

    function void frame_done(fas_tb_frame frame);
      logic [63:0] header;
      int total;
      header = frame.header;
      frame.seq = int'(header[15:0]);
      frame.dest = int'(header[23:16]);
      frame.beats = int'(header[28:24]);
      frame.port = int'(header[30:29]);
      frame.packets = int'(header[32:31]) + 1;
      total = 0;
      for (int index = 0; index < 4; index++) begin
        frame.lengths[index] = int'(header[33 + 4 * index +: 4]) + 1;
        if (index < frame.packets)
          total += frame.lengths[index];
        else if (header[33 + 4 * index +: 4] != 4'd0)
          fail($sformatf("plane %0d: header %h has a length for unused packet %0d",
                         frame.plane, header, index));
      end
      if (header[63:49] != '0)
        fail($sformatf("plane %0d: header %h has bits 63:49 set", frame.plane, header));
      if (total != frame.beats || frame.data.size() != frame.beats)
        fail($sformatf("plane %0d: header %h gives %0d beats and packets of %0d beats, and %0d beats came",
                       frame.plane, header, frame.beats, total, frame.data.size()));
      frames_on_plane[frame.plane]++;
      beats_on_plane[frame.plane] += frame.data.size();

      if (frame.seq < next_seq[frame.dest]) begin
        fail($sformatf("plane %0d: destination %0d got sequence number %0d again (next expected %0d)",
                       frame.plane, frame.dest, frame.seq, next_seq[frame.dest]));
        return;
      end
      for (int index = 0; index < held[frame.dest].size(); index++)
        if (held[frame.dest][index].seq == frame.seq) begin
          fail($sformatf("plane %0d: destination %0d got sequence number %0d twice",
                         frame.plane, frame.dest, frame.seq));
          return;
        end
      held[frame.dest].push_back(frame);
      held_total++;
      release_in_order(frame.dest);
    endfunction

    function void release_in_order(int dest);
      bit found;
      do begin
        found = 0;
        for (int index = 0; index < held[dest].size(); index++)
          if (held[dest][index].seq == next_seq[dest]) begin
            fas_tb_frame frame;
            frame = held[dest][index];
            held[dest].delete(index);
            held_total--;
            next_seq[dest]++;
            deliver(frame);
            found = 1;
            break;
          end
      end while (found);
    endfunction

    function void deliver(fas_tb_frame frame);
      int offset;
      offset = 0;
      for (int index = 0; index < frame.packets; index++) begin
        fas_tb_packet packet;
        int length;
        length = frame.lengths[index];
        if (expected[frame.port][frame.dest].size() == 0) begin
          fail($sformatf("plane %0d: frame seq %0d for destination %0d holds packet %0d of %0d beats from port %0d, which has none waiting for that destination",
                         frame.plane, frame.seq, frame.dest, index, length, frame.port));
          return;
        end
        packet = expected[frame.port][frame.dest].pop_front();
        pending--;
        if (packet.beats != length)
          fail($sformatf("plane %0d: frame seq %0d for destination %0d, packet %0d: %0d beats, but port %0d's next packet (serial %0d) has %0d",
                         frame.plane, frame.seq, frame.dest, index, length, frame.port,
                         packet.serial, packet.beats));
        for (int beat = 0; beat < packet.beats && beat < length; beat++)
          if (offset + beat < frame.data.size() && frame.data[offset + beat] !== packet.data[beat]) begin
            fail($sformatf("plane %0d: frame seq %0d for destination %0d, beat %0d (packet serial %0d from port %0d, beat %0d): data %h, expected %h",
                           frame.plane, frame.seq, frame.dest, offset + beat, packet.serial,
                           frame.port, beat, frame.data[offset + beat], packet.data[beat]));
            break;
          end
        offset += length;
        packet.delivered = 1;
        packet.sof_cycle = frame.sof_cycle;
        packet.plane = frame.plane;
        packet.data.delete();
        packets_delivered++;
      end
      frames_from_port[frame.port]++;
      frame.data.delete();
      log.push_back(frame);
    endfunction

    function fas_tb_packet find(int port, int serial);
      if (by_serial[port].exists(serial))
        return by_serial[port][serial];
      return null;
    endfunction

    // Packet lengths of each frame from one port to one destination
    function string compositions(int port, int dest, longint from);
      string text;
      text = "";
      foreach (log[index])
        if (log[index].port == port && log[index].dest == dest && log[index].sof_cycle >= from) begin
          text = {text, "["};
          for (int packet = 0; packet < log[index].packets; packet++) begin
            if (packet > 0)
              text = {text, " "};
            text = {text, $sformatf("%0d", log[index].lengths[packet])};
          end
          text = {text, "]"};
        end
      return text;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (expected[port, dest])
        for (int index = 0; index < expected[port][dest].size(); index++) begin
          if (shown < 8)
            fail($sformatf("packet serial %0d from port %0d for destination %0d (%0d beats, eop in cycle %0d) was never delivered",
                           expected[port][dest][index].serial, port, dest,
                           expected[port][dest][index].beats, expected[port][dest][index].eop_cycle));
          shown++;
        end
      foreach (held[dest])
        if (held[dest].size() > 0)
          fail($sformatf("destination %0d: %0d frames wait behind missing sequence number %0d",
                         dest, held[dest].size(), next_seq[dest]));
    endfunction
  endclass

  // Frame and idle rules of one plane port
  class fas_tb_plane_monitor;
    int plane;
    fas_tb_adapter adapter;
    fas_tb_scoreboard scoreboard;
    bit in_frame;
    fas_tb_frame frame;
    longint next_cycle;
    bit last_valid;

    function new(int plane, fas_tb_adapter adapter, fas_tb_scoreboard scoreboard);
      this.plane = plane;
      this.adapter = adapter;
      this.scoreboard = scoreboard;
      in_frame = 0;
      last_valid = 0;
    endfunction

    // Returns the port of the frame that this cycle's beat belongs to, or -1
    function int sample(bit restart, logic valid, logic sof, logic eof, logic [255:0] data,
                        logic [63:0] header);
      int port;
      port = -1;
      if ($isunknown({valid, sof, eof, restart})) begin
        fail($sformatf("plane %0d: valid, sof, eof or restart is unknown", plane));
        return -1;
      end
      if (valid && last_valid)
        fail($sformatf("plane %0d: valid in two consecutive cycles", plane));
      last_valid = valid;
      if (restart) begin
        in_frame = 0;
        return -1;
      end

      if (!valid) begin
        if (sof || eof || data != '0 || header != '0)
          fail($sformatf("plane %0d: sof %0b, eof %0b, data or header not zero while valid is low",
                         plane, sof, eof));
        if (in_frame && cycle == next_cycle) begin
          fail($sformatf("plane %0d: beat %0d of the frame for destination %0d is missing",
                         plane, frame.data.size(), frame.header[23:16]));
          in_frame = 0;
        end
        return -1;
      end

      if ($isunknown({data, header}))
        fail($sformatf("plane %0d: data or header unknown with valid", plane));
      if (!in_frame) begin
        if (!sof) begin
          fail($sformatf("plane %0d: beat without sof outside a frame", plane));
          return -1;
        end
        frame = new();
        frame.plane = plane;
        frame.header = header;
        frame.sof_cycle = cycle;
        frame.beats = int'(header[28:24]);
        if (frame.beats < 4 || frame.beats > FRAME_BEATS)
          fail($sformatf("plane %0d: header %h gives %0d beats", plane, header, frame.beats));
        adapter.beat(int'(header[23:16]), 1, frame.beats);
        in_frame = 1;
      end else begin
        if (sof)
          fail($sformatf("plane %0d: sof inside the frame for destination %0d", plane,
                         frame.header[23:16]));
        if (header != '0)
          fail($sformatf("plane %0d: header %h on a beat after sof", plane, header));
        adapter.beat(int'(frame.header[23:16]), 0, 0);
      end
      frame.data.push_back(data);
      port = int'(frame.header[30:29]);
      next_cycle = cycle + 2;
      if (eof) begin
        if (frame.data.size() != frame.beats)
          fail($sformatf("plane %0d: eof on beat %0d of a frame of %0d beats", plane,
                         frame.data.size(), frame.beats));
        in_frame = 0;
        scoreboard.frame_done(frame);
      end else if (frame.data.size() >= frame.beats) begin
        fail($sformatf("plane %0d: no eof on beat %0d of a frame of %0d beats", plane,
                       frame.data.size(), frame.beats));
        in_frame = 0;
      end
      return port;
    endfunction
  endclass

endpackage
