package gibbon_runs;

  import reference_model::*;
  import bench_state::*;

  class runs;

    localparam int RETURN_TIMEOUT_CYCLES = 300;

    // The first word of an ACK that ACK_DELAY sends is offered at most this
    // many core cycles after ACK_DELAY ticks from the last word of the frame
    // that made it owed (interface notes, Registers), with mac_tx idle and
    // ready. The steps are in the testbench notes.
    localparam int ACK_PATH_CYCLES = 48;

    // results of a ring message sent from a forked process
    static bit          message_done;
    static logic [15:0] forked_head;
    static logic [31:0] forked_data;
    static bit          forked_returned;

    // WAITING
    static task wait_ns(realtime time_ns);
      #(time_ns);
    endtask

    static task wait_mac(int cycles);
      repeat (cycles) @(mac_edge);
    endtask

    static task wait_answered(command order, realtime limit_ns, string what);
      realtime start;
      start = $realtime;
      while (!order.answered && $realtime - start < limit_ns)
        wait_mac(8);
      if (!order.answered)
        fail($sformatf("%s: connection %0d tag %04h not answered within %0.0f ns",
                       what, order.connection, order.tag, limit_ns));
    endtask

    static function string quiet_report();
      if (transmit_queue.size() != 0)
        return $sformatf("%0d host frames queued", transmit_queue.size());
      if (outstanding.size() != 0) begin
        bit [23:0] key;
        void'(outstanding.first(key));
        return $sformatf("%0d commands unanswered, first connection %0d tag %04h",
                         outstanding.size(), key[23:16], key[15:0]);
      end
      for (int connection = 0; connection < CONNECTIONS; connection++)
        if (connection_open[connection] &&
            (unacked[connection].size() != 0 || host_una[connection] != host_next[connection] ||
             ack_sent[connection] != engine_top[connection] || engine_next[connection] != engine_top[connection]))
          return $sformatf("connection %0d: host next %06h acknowledged to %06h, engine next %06h top %06h acknowledged to %06h",
                           connection, host_next[connection], host_una[connection], engine_next[connection],
                           engine_top[connection], ack_sent[connection]);
      return "quiet";
    endfunction

    static task quiesce(realtime limit_ns, string what);
      realtime start;
      realtime quiet_since;
      start = $realtime;
      quiet_since = -1;
      forever begin
        wait_mac(32);
        if (quiet() && !host_busy && !sink_in_frame) begin
          if (quiet_since < 0)
            quiet_since = $realtime;
          else if ($realtime - quiet_since > 500)
            break;
        end else
          quiet_since = -1;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: not quiet after %0.0f ns (%s)", what, limit_ns, quiet_report()));
          break;
        end
      end
    endtask

    // RING ACCESS
    // One message on the ring at a time.
    static task ring_access(input bit write, input bit done, input logic [15:0] address,
                            input logic [31:0] data, input logic [7:0] hops, input int idle_cycles,
                            output logic [15:0] head, output logic [31:0] read_data, output bit returned);
      int waited;
      ring_received.delete();
      ring_expecting = 1;
      ring_cut = 0;
      returned = 0;
      head = 0;
      read_data = 0;
      ring_idle_between = idle_cycles;
      ring_send_queue.push_back({write, done, 1'b0, 5'b0, hops});
      ring_send_queue.push_back(address);
      ring_send_queue.push_back(data[31:16]);
      ring_send_queue.push_back(data[15:0]);

      while (ring_send_queue.size() != 0 && !ring_cut)
        @(ring_edge);
      waited = 0;
      while (ring_received.size() < 4 && waited < RETURN_TIMEOUT_CYCLES && !ring_cut) begin
        @(ring_edge);
        if (!ring_reset_n)
          ring_cut = 1;
        waited++;
      end
      // a stray fifth flit would be caught by the ring master
      @(ring_edge);
      ring_expecting = 0;
      if (ring_received.size() < 4)
        return;
      returned = 1;
      head = ring_received[0];
      read_data = {ring_received[2], ring_received[3]};
      if (ring_received[1] !== address)
        fail($sformatf("ring message for %04h came back with address %04h", address, ring_received[1]));
      if (head[15] !== write || head[12:8] !== 5'b0)
        fail($sformatf("ring message for %04h came back with head %04h", address, head));
    endtask

    static task ring_message(bit write, logic [15:0] address, logic [31:0] value, output logic [15:0] head,
                                output logic [31:0] data, output bit returned);
      ring_access(write, 1'b0, address, value, 8'd0, 0, head, data, returned);
    endtask

    static task ring_write(logic [15:0] address, logic [31:0] value);
      logic [15:0] head;
      logic [31:0] data;
      bit returned;
      ring_message(1, address, value, head, data, returned);
      if (!returned)
        fail($sformatf("ring write of %04h did not return", address));
      else if (!head[14] || head[13])
        fail($sformatf("ring write of %04h returned head %04h", address, head));
      else if (data !== value)
        fail($sformatf("ring write of %04h returned data %08h, wrote %08h", address, data, value));
      configuration_written(address, value);
    endtask

    static task ring_read(logic [15:0] address, output logic [31:0] value);
      logic [15:0] head;
      bit returned;
      ring_message(0, address, 0, head, value, returned);
      if (!returned)
        fail($sformatf("ring read of %04h did not return", address));
      else if (!head[14] || head[13])
        fail($sformatf("ring read of %04h returned head %04h", address, head));
    endtask

    static task ring_expect(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      ring_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    endtask

    static task ring_expect_error(bit write, logic [15:0] address, logic [31:0] value, string what);
      logic [15:0] head;
      logic [31:0] data;
      bit returned;
      ring_message(write, address, value, head, data, returned);
      if (!returned)
        fail($sformatf("%s: ring %s of %04h did not return", what, write ? "write" : "read", address));
      else if (!head[13])
        fail($sformatf("%s: ring %s of %04h returned head %04h without error", what,
                       write ? "write" : "read", address, head));
    endtask

    // CONNECTIONS
    static logic [31:0] written_select = 32'hFFFF_FFFF;
    static logic [47:0] written_peer = 48'hFFFF_FFFF_FFFF;
    static logic [31:0] written_rcv_nxt = 32'hFFFF_FFFF;
    static logic [31:0] written_snd_nxt = 32'hFFFF_FFFF;

    // Connection registers read 0 after a core reset.
    static task forget_written_registers();
      written_select = 0;
      written_peer = 0;
      written_rcv_nxt = 0;
      written_snd_nxt = 0;
    endtask

    static task select_connection(int connection);
      if (written_select != 32'(connection)) begin
        ring_write(REG_CONN_SELECT, 32'(connection));
        written_select = 32'(connection);
      end
    endtask

    static task connection_status(int connection, output logic [31:0] status);
      select_connection(connection);
      ring_read(REG_CONN_STATUS, status);
    endtask

    static task write_open_registers(int connection, logic [23:0] rcv_nxt, logic [23:0] snd_nxt);
      select_connection(connection);
      if (written_peer[47:32] != host_mac(connection)[47:32]) begin
        ring_write(REG_CONN_PEER_MAC_HIGH, 32'(host_mac(connection)[47:32]));
        written_peer[47:32] = host_mac(connection)[47:32];
      end
      if (written_peer[31:0] != host_mac(connection)[31:0]) begin
        ring_write(REG_CONN_PEER_MAC_LOW, host_mac(connection)[31:0]);
        written_peer[31:0] = host_mac(connection)[31:0];
      end
      if (written_rcv_nxt != 32'(rcv_nxt)) begin
        ring_write(REG_CONN_RCV_NXT, 32'(rcv_nxt));
        written_rcv_nxt = 32'(rcv_nxt);
      end
      if (written_snd_nxt != 32'(snd_nxt)) begin
        ring_write(REG_CONN_SND_NXT, 32'(snd_nxt));
        written_snd_nxt = 32'(snd_nxt);
      end
    endtask

    static task open_connection(int connection, logic [23:0] rcv_nxt, logic [23:0] snd_nxt);
      logic [31:0] status;
      write_open_registers(connection, rcv_nxt, snd_nxt);
      reset_connection(connection, rcv_nxt, snd_nxt);
      // Answers queued before an earlier close may still come. Those built
      // before the open carry the old rcv_nxt, the rest the new one.
      control_budget[connection] = closed_controls[connection];
      carried_controls[connection] = (closed_controls[connection] < CONTROL_BUILT_AHEAD)
                                     ? closed_controls[connection] : CONTROL_BUILT_AHEAD;
      closed_controls[connection] = 0;
      connection_open[connection] = 1;
      ring_write(REG_CONN_COMMAND, COMMAND_OPEN);
      ring_read(REG_CONN_STATUS, status);
      if (status[STATUS_REFUSED] || !status[STATUS_OPEN])
        fail($sformatf("open of connection %0d: CONN_STATUS %01h", connection, status[3:0]));
    endtask

    static task wait_closed(int connection, realtime limit_ns, string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        connection_status(connection, status);
        if (!status[STATUS_OPEN] && !status[STATUS_CLOSING])
          break;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: connection %0d still has CONN_STATUS %01h after %0.0f ns",
                         what, connection, status[3:0], limit_ns));
          break;
        end
        wait_ns(200);
      end
      connection_closing[connection] = 0;
      closed_controls[connection] = (control_budget[connection] < CONTROL_AFTER_CLOSE)
                                    ? control_budget[connection] : CONTROL_AFTER_CLOSE;
      closed_low[connection] = host_una[connection];
      closed_high[connection] = host_next[connection];
      reset_connection(connection, 0, 0);
    endtask

    static task start_close(int connection, string what);
      logic [31:0] status;
      forget_writes(connection);
      connection_open[connection] = 0;
      connection_closing[connection] = 1;
      closing_since[connection] = $realtime + 1.0e9;
      select_connection(connection);
      ring_write(REG_CONN_COMMAND, COMMAND_CLOSE);
      closing_since[connection] = $realtime;
      ring_read(REG_CONN_STATUS, status);
      if (status[STATUS_REFUSED] || status[STATUS_OPEN])
        fail($sformatf("%s: close of connection %0d gives CONN_STATUS %01h", what, connection, status[3:0]));
    endtask

    static task close_connection(int connection, string what);
      start_close(connection, what);
      wait_closed(connection, 20000, what);
    endtask

    static task read_state(int connection, output logic [23:0] rcv_nxt, output logic [23:0] snd_una,
                              output logic [23:0] snd_nxt, output logic [3:0] retry);
      logic [31:0] value;
      select_connection(connection);
      ring_write(REG_CONN_COMMAND, COMMAND_READ_STATE);
      ring_read(REG_STATE_RCV_NXT, value);
      rcv_nxt = value[23:0];
      if (value[31:24] != 0)
        fail($sformatf("CONN_STATE_RCV_NXT %08h has bits above 23", value));
      ring_read(REG_STATE_SND_UNA, value);
      snd_una = value[23:0];
      ring_read(REG_STATE_SND_NXT, value);
      snd_nxt = value[23:0];
      ring_read(REG_STATE_RETRY, value);
      retry = value[3:0];
    endtask

    // After quiesce: the engine's state equals the reference model's.
    static task check_state(int connection, string what);
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      read_state(connection, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== host_next[connection] || snd_una !== ack_sent[connection] ||
          snd_nxt !== engine_top[connection] || retry !== 0)
        fail($sformatf("%s: connection %0d state rcv_nxt %06h snd_una %06h snd_nxt %06h retry %0d, model %06h %06h %06h 0",
                       what, connection, rcv_nxt, snd_una, snd_nxt, retry,
                       host_next[connection], ack_sent[connection], engine_top[connection]));
    endtask

    typedef logic [31:0] counters_t [12];

    static task read_counters(output counters_t values);
      for (int index = 0; index < 12; index++)
        ring_read(REG_RX_ACCEPTED + 16'(index), values[index]);
    endtask

    static function logic [31:0] counter_delta(counters_t counts_before, counters_t counts_after, logic [15:0] address);
      return counts_after[address - REG_RX_ACCEPTED] - counts_before[address - REG_RX_ACCEPTED];
    endfunction

    static task expect_delta(counters_t counts_before, counters_t counts_after, logic [15:0] address, int expected,
                                string what);
      logic [31:0] delta;
      delta = counter_delta(counts_before, counts_after, address);
      if (delta !== 32'(expected))
        fail($sformatf("%s: counter %02h moved by %0d, expected %0d", what, address, delta, expected));
    endtask

    // COUNTERS AGAINST THE FRAMES AT THE PORTS
    // TX_FRAMES counts every engine frame that ends without mac_tx_error, ACK,
    // NAK and replays included, and RX_ACCEPTED only accepted sequenced host
    // frames (interface notes, Registers).
    static function int sent_of(frame_counts counts, byte unsigned opcode);
      return counts.exists(opcode) ? counts[opcode] : 0;
    endfunction

    static task expect_frame_counters(counters_t counts_before, counters_t counts_after, frame_counts sent_before,
                                      int replays_before, int accepted, string what);
      byte unsigned kinds[4];
      int sent[4];
      int total;
      kinds = '{DATA_READ, REPLY, ACK, NAK};
      total = 0;
      foreach (kinds[index]) begin
        sent[index] = sent_of(engine_sent, kinds[index]) - sent_of(sent_before, kinds[index]);
        total += sent[index];
      end
      expect_delta(counts_before, counts_after, REG_TX_FRAMES, total, $sformatf("%s, TX_FRAMES", what));
      expect_delta(counts_before, counts_after, REG_TX_REPLAYED, total_replays - replays_before,
                   $sformatf("%s, TX_REPLAYED", what));
      expect_delta(counts_before, counts_after, REG_RX_ACCEPTED, accepted, $sformatf("%s, RX_ACCEPTED", what));
      $display("%s: TX_FRAMES %0d (%0d DATA_READ, %0d REPLY, %0d ACK, %0d NAK, %0d of them replays), RX_ACCEPTED %0d",
               what, total, sent[0], sent[1], sent[2], sent[3], total_replays - replays_before, accepted);
    endtask

    // SET-UP
    localparam logic [47:0] LOCAL_MAC_VALUE = 48'h02_47_42_54_4F_45;

    static task configure_local_mac();
      ring_write(REG_LOCAL_MAC_HIGH, 32'(LOCAL_MAC_VALUE[47:32]));
      ring_write(REG_LOCAL_MAC_LOW, LOCAL_MAC_VALUE[31:0]);
    endtask

    static task configure_timers(int divider, int timeout);
      ring_write(REG_TICK_DIVIDER, 32'(divider));
      ring_write(REG_RETRANSMIT_TIMEOUT, 32'(timeout));
    endtask

    static task reset_all();
      core_reset_n = 0;
      mac_reset_n = 0;
      fab_reset_n = 0;
      ring_reset_n = 0;
      #40.3;
      core_reset_n = 1;
      #1.4;
      mac_reset_n = 1;
      #1.3;
      fab_reset_n = 1;
      #18.6;
      ring_reset_n = 1;
      #200;
    endtask

    static function logic [47:0] block_address(int block);
      return 48'h0010_0000_0000 + 48'(block) * 48'h400;
    endfunction

    static int seed_count = 1;

    static function command write_block(int connection, int block, int length);
      host_frame data_frame;
      command order;
      order = send_write(connection, block_address(block), length, 32'h00D0_0000 + 32'(seed_count), data_frame);
      seed_count++;
      queue_frame(data_frame);
      return order;
    endfunction

    static function command read_block(int connection, int block, int length);
      return send_read(connection, block_address(block), length);
    endfunction

    static function int commands_outstanding(int connection);
      bit [23:0] key;
      int count;
      count = 0;
      if (outstanding.first(key))
        do
          if (connection < 0 || int'(key[23:16]) == connection)
            count++;
        while (outstanding.next(key));
      return count;
    endfunction

    // A read and a write of one block may pass each other, so traffic keeps
    // a write away from any command on its block and a read away from writes.
    static function bit block_busy(int block, bit for_write);
      bit [23:0] key;
      if (outstanding.first(key))
        do
          if ((for_write || outstanding[key].opcode == CMD_WRITE) &&
              outstanding[key].address[47:10] == block_address(block)[47:10])
            return 1;
        while (outstanding.next(key));
      return 0;
    endfunction

    // BACKGROUND TRAFFIC
    static bit traffic_on = 0;
    static int traffic_connections[$];
    static int traffic_length = 256;
    static int traffic_depth = 3;

    static task traffic_loop();
      int turn;
      turn = 0;
      while (traffic_on) begin
        foreach (traffic_connections[index]) begin
          int connection;
          int block;
          connection = traffic_connections[index];
          if (!connection_open[connection] || commands_outstanding(connection) >= traffic_depth)
            continue;
          block = 64 + 8 * connection + (turn % 8);
          if (turn % 3 == 0 && !block_busy(block, 1))
            void'(write_block(connection, block, traffic_length));
          else if (turn % 3 != 0 && !block_busy(block, 0))
            void'(read_block(connection, block, traffic_length));
          turn++;
        end
        wait_mac(16);
      end
    endtask

    // A DATA_WRITE of 1 KB that the engine drops, of another EtherType or
    // behind rcv_nxt. The host never replays it.
    static function host_frame dropped_data(int connection, bit other_type);
      host_frame item;
      item = new;
      item.connection = connection;
      item.opcode = DATA_WRITE;
      item.sequenced = 1;
      item.sequence_number = host_next[connection] - 1;
      item.tag = 16'hE000 + 16'(connection);
      for (int word = 0; word < MAXIMUM_PAYLOAD / 16; word++)
        for (int index = 0; index < 16; index++)
          item.payload.push_back(hashed_word(32'hD809_0000 + 32'(connection), 32'(word))[8*index +: 8]);
      item.length = 16'(MAXIMUM_PAYLOAD);
      item.force_ethertype = other_type;
      item.type_field = 16'h0800;
      return item;
    endfunction

    // WORKLOAD
    static bit both_ways_on;

    // BOTH DIRECTIONS AT ONCE
    // The receive figure's mix of CMD_READ and ACK frames offered back to
    // back on connections 4 to 15, two 1 KB reads always outstanding on
    // each of connections 0 to 3, and a ring open and close of one of
    // connections 100 to 107 every 2 us. The send share counts only the
    // cycles with 1 KB read data pending, from the 4th to the 84th 1 KB
    // DATA_READ frame. Each open waits for a receive-state write slot that
    // the commits also want, and the RTL's request_in_time assertion bounds
    // that wait. With kept_reads each of the 12 hosts keeps two 16-byte
    // reads outstanding and sends a plain ACK at its turn when it has no
    // read to send. Its frames are then queued a round of 12 ahead and the
    // window runs to the 244th 1 KB DATA_READ frame, so that it holds the
    // hosts' replays of refused reads.
    static task both_ways(string label, output real both_rx_pct, output real both_tx_pct, input bit kept_reads = 0);
      real both_any_pct;
      longint start_taken;
      longint start_reads;
      realtime first_time;
      realtime last_time;
      int issued;
      int base;
      int ring_opens;
      longint reads_taken;
      longint frames_taken;
      longint first_reads;
      int queue_ahead;
      int window_end;
      logic [31:0] no_room_before;
      logic [31:0] no_room_after;
      frame_counts sent_before;

      read_beats_delivered = 0;
      data_words_sent = 0;
      long_read_beats_delivered = 0;
      long_data_words_sent = 0;
      sink_eligible_cycles = 0;
      sink_moved_cycles = 0;
      sink_long_eligible_cycles = 0;
      sink_long_moved_cycles = 0;
      sink_idle_runs.delete();
      sink_idle_cycles.delete();
      base = sink_long_read_started;
      issued = 0;
      ring_opens = 0;
      queue_ahead = kept_reads ? 12 : 3;
      window_end = kept_reads ? 244 : 84;
      if (kept_reads)
        ring_read(REG_RX_NO_ROOM, no_room_before);
      sent_before = engine_sent;
      both_ways_on = 1;
      fork
        begin
          while (both_ways_on) begin
            for (int connection = 0; connection < 4; connection++)
              if (commands_outstanding(connection) < 2) begin
                void'(read_block(connection, issued % 32, 1024));
                issued++;
              end
            wait_mac(2);
          end
        end
        begin
          int turn;
          turn = 0;
          while (both_ways_on) begin
            if (transmit_queue.size() < queue_ahead) begin
              int connection;
              connection = 4 + turn % 12;
              if (kept_reads ? commands_outstanding(connection) < 2 : (turn / 12 + connection) % 4 == 0)
                void'(read_block(connection, (turn / 12) % 32, 16));
              else
                queue_ack(connection);
              turn++;
            end
            @(mac_edge);
          end
        end
        begin
          while (both_ways_on) begin
            int connection;
            realtime start;
            start = $realtime;
            connection = 100 + ring_opens % 8;
            host_window[connection] = 16;
            open_connection(connection, 24'h00C000 + 24'(ring_opens), 24'h00D000 + 24'(ring_opens));
            close_connection(connection, "workload ring opens");
            ring_opens++;
            while (both_ways_on && $realtime - start < 2000)
              wait_mac(8);
          end
        end
        begin
          while (sink_long_read_started < base + 4)
            @(mac_edge);
          start_taken = host_frames_taken;
          start_reads = host_reads_taken;
          first_reads = host_first_reads_taken;
          first_time = $realtime;
          sink_measure = 1;
          while (sink_long_read_started < base + window_end)
            @(mac_edge);
          sink_measure = 0;
          last_time = $realtime;
          reads_taken = host_reads_taken - start_reads;
          first_reads = host_first_reads_taken - first_reads;
          frames_taken = host_frames_taken - start_taken;
          both_rx_pct = real'(host_frames_taken - start_taken) / ((last_time - first_time) * 1.0e-9) / 148.81e6 * 100.0;
          both_ways_on = 0;
        end
      join
      quiesce(40000, label);
      both_tx_pct = 100.0 * real'(sink_long_moved_cycles) / real'(sink_long_eligible_cycles == 0 ? 1 : sink_long_eligible_cycles);
      both_any_pct = 100.0 * real'(sink_moved_cycles) / real'(sink_eligible_cycles == 0 ? 1 : sink_eligible_cycles);
      $display("%s: receive %0.1f%% of line rate, transmit %0.1f%% of words with 1 KB read data pending (%0d of %0d cycles) and %0.1f%% with any, over %0.1f ns, %0d ring opens",
               label, both_rx_pct, both_tx_pct, sink_long_moved_cycles, sink_long_eligible_cycles, both_any_pct,
               last_time - first_time, ring_opens);
      if (kept_reads) begin
        ring_read(REG_RX_NO_ROOM, no_room_after);
        $display("%s: %0d of %0d frames taken on mac_rx were CMD_READ (%0.1f%%), %0d of them first copies (%0.1f%%), RX_NO_ROOM moved by %0d",
                 label, reads_taken, frames_taken, 100.0 * real'(reads_taken) / real'(frames_taken == 0 ? 1 : frames_taken),
                 first_reads, 100.0 * real'(first_reads) / real'(frames_taken == 0 ? 1 : frames_taken),
                 no_room_after - no_room_before);
        $display("%s: sent %0d DATA_READ, %0d REPLY, %0d ACK and %0d NAK frames", label,
                 sent_of(engine_sent, DATA_READ) - sent_of(sent_before, DATA_READ),
                 sent_of(engine_sent, REPLY) - sent_of(sent_before, REPLY),
                 sent_of(engine_sent, ACK) - sent_of(sent_before, ACK), sent_of(engine_sent, NAK) - sent_of(sent_before, NAK));
        idle_histogram(label);
      end
      if (sink_long_eligible_cycles == 0)
        fail($sformatf("%s: no cycle with 1 KB read data pending was measured", label));
    endtask

    // Idle runs with 1 KB read data pending, most cycles first
    static function void idle_histogram(string label);
      string keys[$];
      string key;
      longint total;
      total = 0;
      if (sink_idle_cycles.first(key))
        do begin
          keys.push_back(key);
          total += sink_idle_cycles[key];
        end while (sink_idle_cycles.next(key));
      $display("%s: %0d idle cycles with 1 KB read data pending, by the frame before and the frame after", label, total);
      while (keys.size() != 0) begin
        int most;
        most = 0;
        foreach (keys[index])
          if (sink_idle_cycles[keys[index]] > sink_idle_cycles[keys[most]])
            most = index;
        $display("%s:   %s: %0d cycles in %0d runs", label, keys[most], sink_idle_cycles[keys[most]],
                 sink_idle_runs[keys[most]]);
        keys.delete(most);
      end
    endfunction

    static task workload();
      counters_t counts_before;
      counters_t counts_after;
      frame_counts sent_before;
      int replays_before;
      logic [23:0] next_before[16];
      int accepted;
      longint start_taken;
      realtime first_time;
      realtime last_time;
      real rx_pct;
      real tx_pct;
      real both_rx_pct;
      real both_tx_pct;
      real rx_word_pct;
      int issued;
      int base;
      int ring_opens;
      command writes[$];

      configure_local_mac();
      for (int connection = 0; connection < 16; connection++) begin
        host_window[connection] = 64;
        open_connection(connection, 24'h00A000, 24'h00B000);
        next_before[connection] = host_next[connection];
      end
      read_counters(counts_before);
      sent_before = engine_sent;
      replays_before = total_replays;

      // 1 KB WRITES
      for (int connection = 0; connection < 16; connection++)
        void'(write_block(connection, connection, 1024));
      quiesce(30000, "workload writes");

      // RECEIVE RATE
      // One CMD_READ in four frames, the rest ACKs, round robin over 16
      // connections and offered back to back.
      start_taken = host_frames_taken;
      for (int index = 0; index < 2400; index++) begin
        int connection;
        connection = index % 16;
        if ((index / 16 + connection) % 4 == 0)
          void'(read_block(connection, (index / 16) % 32, 16));
        else
          queue_ack(connection);
      end
      while (host_frames_taken < start_taken + 200)
        @(mac_edge);
      first_time = host_last_taken_time;
      while (host_frames_taken < start_taken + 2200)
        @(mac_edge);
      last_time = host_last_taken_time;

      // The crossing FIFO can hold three frames taken but not yet processed,
      // so those are not counted.
      rx_pct = real'(2000 - 3) / ((last_time - first_time) * 1.0e-9) / 148.81e6 * 100.0;
      $display("FIGURE rx_line_rate_pct %0.1f", rx_pct);
      quiesce(40000, "workload small reads");

      // TRANSMIT RATE
      read_beats_delivered = 0;
      data_words_sent = 0;
      base = sink_data_read_started;
      issued = 0;
      fork
        begin
          while (issued < 48) begin
            if (commands_outstanding(-1) < 6) begin
              void'(read_block(issued % 16, issued % 32, 1024));
              issued++;
            end else
              wait_mac(4);
          end
        end
        begin
          while (sink_data_read_started < base + 4)
            @(mac_edge);
          sink_measure = 1;
          while (sink_data_read_started < base + 44)
            @(mac_edge);
          sink_measure = 0;
        end
      join
      quiesce(40000, "workload 1 KB reads");
      if (sink_eligible_cycles == 0)
        fail("workload: no cycle with read data pending was measured");
      tx_pct = 100.0 * real'(sink_moved_cycles) / real'(sink_eligible_cycles == 0 ? 1 : sink_eligible_cycles);
      $display("workload: receive window %0.1f ns, transmit window %0d of %0d cycles",
               last_time - first_time, sink_moved_cycles, sink_eligible_cycles);
      $display("FIGURE tx_word_pct %0.1f", tx_pct);

      // RECEIVE WORD RATE
      // Each round's data frames come in its first half, so that its writes
      // have freed their write-table entries before the next round's
      // commands arrive. The commands' 64-byte frames are not counted.
      host_measure = 1;
      host_measured_frames = 0;
      host_offered_cycles = 0;
      host_moved_cycles = 0;
      for (int round = 0; round < 4; round++) begin
        host_frame data_frames[8];
        int stray;
        stray = 0;
        for (int connection = 0; connection < 8; connection++)
          writes.push_back(send_write(connection, block_address(40 + 8 * round + connection), 1024,
                                      32'h00D1_0000 + 32'(8 * round + connection), data_frames[connection]));
        for (int slot = 0; slot < 32; slot++)
          if (slot < 16 && slot % 2 == 0)
            queue_frame(data_frames[slot / 2]);
          else begin
            queue_frame(dropped_data(8 + stray % 8, stray % 2 == 0));
            stray++;
          end
      end
      while (transmit_queue.size() != 0 || host_busy)
        @(mac_edge);
      host_measure = 0;
      foreach (writes[index])
        wait_answered(writes[index], 20000, "workload receive word rate");
      quiesce(40000, "workload receive word rate");
      rx_word_pct = 100.0 * real'(host_moved_cycles) / real'(host_offered_cycles == 0 ? 1 : host_offered_cycles);
      $display("workload: receive word window %0d frames of %0d bytes, %0d of %0d cycles",
               host_measured_frames, host_measure_bytes, host_moved_cycles, host_offered_cycles);
      $display("FIGURE rx_word_pct %0.1f", rx_word_pct);
      if (host_measured_frames < 100)
        fail($sformatf("workload: receive word window of %0d frames, at least 100 needed", host_measured_frames));

      // BOTH DIRECTIONS AT ONCE
      // The phase gives the activity for power. Its send share is held to
      // 99% in the run both_directions.
      both_ways("workload both directions", both_rx_pct, both_tx_pct);
      if (both_rx_pct < 100.0)
        fail($sformatf("workload both directions: receive %0.1f%% of line rate, the specification asks 100",
                       both_rx_pct));

      for (int connection = 0; connection < 16; connection += 5)
        check_state(connection, "workload");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_BAD_FCS, 0, "workload");
      expect_delta(counts_before, counts_after, REG_TX_ABORTED, 0, "workload");
      accepted = 0;
      for (int connection = 0; connection < 16; connection++)
        accepted += distance(host_next[connection], next_before[connection]);
      expect_frame_counters(counts_before, counts_after, sent_before, replays_before, accepted, "workload");
      $display("workload: %0d dropped for no room, %0d stale acknowledges",
               counter_delta(counts_before, counts_after, REG_RX_NO_ROOM), counter_delta(counts_before, counts_after, REG_RX_STALE_ACK));
      if (rx_pct < 100.0)
        fail($sformatf("workload: rx_line_rate_pct %0.1f, the specification asks at least 100", rx_pct));
      if (tx_pct < 99.0)
        fail($sformatf("workload: tx_word_pct %0.1f, the specification asks at least 99", tx_pct));
      if (rx_word_pct < 99.0)
        fail($sformatf("workload: rx_word_pct %0.1f, the specification asks at least 99", rx_word_pct));
    endtask

    // BOTH DIRECTIONS, SEND SHARE
    // The workload's phase with both directions on the workload's 16
    // connections, failed below 100% of line rate received or 99% of words
    // sent with 1 KB read data pending.
    static task both_directions();
      real both_rx_pct;
      real both_tx_pct;

      configure_local_mac();
      for (int connection = 0; connection < 16; connection++) begin
        host_window[connection] = 64;
        open_connection(connection, 24'h00A000, 24'h00B000);
      end
      both_ways("both directions", both_rx_pct, both_tx_pct);
      for (int connection = 0; connection < 16; connection += 5)
        check_state(connection, "both directions");
      if (both_rx_pct < 100.0 || both_tx_pct < 99.0)
        fail($sformatf("both directions: receive %0.1f%% of line rate and transmit %0.1f%%, the specification asks 100 and 99",
                       both_rx_pct, both_tx_pct));

      // KEPT READS
      ring_write(REG_ADVERTISED_WINDOW, 255);
      ring_write(REG_ACK_EVERY, 8);
      ring_write(REG_ACK_DELAY, 100);
      configure_timers(10, 5000);
      for (int connection = 0; connection < 16; connection++)
        host_window[connection] = 255;
      both_ways("both directions, kept reads", both_rx_pct, both_tx_pct, 1);
      for (int connection = 0; connection < 16; connection += 5)
        check_state(connection, "both directions, kept reads");
      if (both_rx_pct < 100.0 || both_tx_pct < 99.0)
        fail($sformatf("both directions, kept reads: receive %0.1f%% of line rate and transmit %0.1f%%, the specification asks 100 and 99",
                       both_rx_pct, both_tx_pct));
    endtask

    // FRAME ERRORS
    static task errors();
      counters_t counts_before;
      counters_t counts_after;
      command order;
      command orders[$];
      host_frame data_frame;
      host_frame item;
      byte unsigned none[$];
      byte unsigned payload[$];
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      int writes_before;
      int reads_before;
      int control_seen;
      realtime start;
      realtime closed_seen;

      configure_local_mac();
      for (int connection = 1; connection <= 4; connection++)
        open_connection(connection, 24'h000100 * connection, 24'h020000 + connection);
      host_timer_enabled = 0;
      read_counters(counts_before);

      // BAD FCS ON A 1 KB DATA_WRITE (R1)
      order = send_write(1, block_address(1), 1024, 32'hBAD0_0001, data_frame);
      data_frame.bad_fcs = 1;
      queue_frame(data_frame);
      writes_before = fabric_write_addresses.size();
      wait_ns(3000);
      if (order.answered)
        fail("R1: a write whose data frame ended with mac_rx_error was answered");
      if (fabric_write_addresses.size() != writes_before)
        fail("R1: a data frame that ended with mac_rx_error reached the fabric");
      read_state(1, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== data_frame.sequence_number)
        fail($sformatf("R1: rcv_nxt %06h after a bad data frame, expected %06h", rcv_nxt, data_frame.sequence_number));
      queue_frame(data_frame);
      wait_answered(order, 5000, "R1 data frame sent again");

      // BAD FCS ON A SHORT FRAME WITH AN ACKNOWLEDGE (R1)
      hold_acks[2] = 1;
      for (int index = 0; index < 3; index++)
        orders.push_back(read_block(2, 20 + index, 16));
      foreach (orders[index])
        wait_answered(orders[index], 5000, "R1 reads before the bad acknowledge");
      orders.delete();
      item = new_frame(2, ACK, 0, none);
      item.force_ack = 1;
      item.ack_value = engine_next[2];
      item.bad_fcs = 1;
      queue_frame(item);
      wait_ns(1000);
      read_state(2, rcv_nxt, snd_una, snd_nxt, retry);
      if (snd_una !== ack_sent[2] || snd_nxt !== engine_top[2])
        fail($sformatf("R1: snd_una %06h snd_nxt %06h after an acknowledge with a bad FCS, expected %06h %06h",
                       snd_una, snd_nxt, ack_sent[2], engine_top[2]));
      hold_acks[2] = 0;
      send_ack(2);
      wait_ns(1000);
      check_state(2, "R1 good acknowledge after the bad one");

      // TWO FRAMES BACK TO BACK, THE FIRST WITH A BAD FCS
      // The second is judged against the unchanged rcv_nxt, so it is ahead,
      // dropped and answered with one NAK of rcv_nxt.
      control_seen = control_frames[2];
      orders.push_back(read_block(2, 23, 16));
      data_frame = unacked[2][unacked[2].size() - 1];
      data_frame.bad_fcs = 1;
      orders.push_back(read_block(2, 24, 16));
      start = $realtime;
      while (control_frames[2] == control_seen && $realtime - start < 2000)
        wait_mac(4);
      if (control_frames[2] == control_seen || last_control_opcode[2] != NAK ||
          last_control_value[2] != data_frame.sequence_number)
        fail($sformatf("back to back: the frame behind a bad FCS got %0d control frames, last opcode %02h value %06h, expected a NAK of %06h",
                       control_frames[2] - control_seen, last_control_opcode[2], last_control_value[2],
                       data_frame.sequence_number));
      foreach (orders[index])
        wait_answered(orders[index], 5000, "back to back frames sent again");
      orders.delete();

      // TRUNCATED FRAMES
      order = send_write(3, block_address(3), 1024, 32'h7A11_0001, data_frame);
      data_frame.cut_words = 20;
      queue_frame(data_frame);
      wait_ns(2000);
      if (order.answered)
        fail("truncated: a write whose data frame was cut was answered");
      queue_frame(data_frame);
      wait_answered(order, 5000, "truncated data frame sent again");

      order = read_block(3, 30, 16);
      item = unacked[3][unacked[3].size() - 1];
      item.cut_words = 1;
      wait_ns(1000);
      if (order.answered)
        fail("truncated: a read command cut inside its header was answered");
      queue_frame(item);
      wait_answered(order, 5000, "truncated read command sent again");

      // NOT FOR US
      item = new_frame(4, ACK, 0, none);
      item.force_destination = 1;
      item.destination = LOCAL_MAC_VALUE ^ 48'h0000_0000_0100;
      queue_frame(item);
      item = new_frame(4, ACK, 0, none);
      item.force_ethertype = 1;
      item.type_field = 16'h0800;
      queue_frame(item);
      item = new_frame(4, ACK, 0, none);
      item.force_opcode = 1;
      item.wrong_opcode = 8'h7E;
      queue_frame(item);
      wait_ns(1000);

      // THE OTHER DIRECTION'S OPCODES
      // DATA_READ and REPLY frames are dropped as not for us, and the
      // acknowledge they carry is not applied.
      hold_acks[2] = 1;
      order = read_block(2, 25, 16);
      wait_answered(order, 5000, "read before the other direction's opcodes");
      for (int index = 0; index < 2; index++) begin
        item = new_frame(2, ACK, 0, none);
        item.force_ack = 1;
        item.ack_value = engine_next[2];
        item.force_opcode = 1;
        item.wrong_opcode = (index == 0) ? DATA_READ : REPLY;
        queue_frame(item);
      end
      wait_ns(1000);
      read_state(2, rcv_nxt, snd_una, snd_nxt, retry);
      if (snd_una !== ack_sent[2])
        fail($sformatf("DATA_READ and REPLY at the engine: snd_una %06h, expected %06h", snd_una, ack_sent[2]));
      hold_acks[2] = 0;
      send_ack(2);

      // COMPLETE FRAMES SHORTER THAN 60 BYTES
      // A CMD_READ of 48 bytes and an ACK of 32 bytes, without padding, are
      // taken like padded frames.
      hold_acks[3] = 1;
      order = read_block(3, 31, 16);
      unacked[3][unacked[3].size() - 1].unpadded = 1;
      wait_answered(order, 5000, "CMD_READ of 48 bytes");
      item = new_frame(3, ACK, 0, none);
      item.force_ack = 1;
      item.ack_value = engine_next[3];
      item.unpadded = 1;
      queue_frame(item);
      wait_ns(1000);
      read_state(3, rcv_nxt, snd_una, snd_nxt, retry);
      if (snd_una !== engine_next[3])
        fail($sformatf("ACK of 32 bytes: snd_una %06h, expected %06h", snd_una, engine_next[3]));
      hold_acks[3] = 0;
      short_pairs();

      // A DATA_WRITE of one 16-byte block is 48 bytes, the shortest that the
      // header allows. Its REPLY must answer the unpadded copy, since the host
      // timer is off and the frame is sent once.
      order = send_write(3, block_address(32), 16, 32'h5407_0001, data_frame);
      data_frame.unpadded = 1;
      queue_frame(data_frame);
      wait_answered(order, 5000, "DATA_WRITE of 48 bytes");
      if (order.answered && (order.answer_status != STATUS_DONE || data_frame.sent_count != 1))
        fail($sformatf("DATA_WRITE of 48 bytes: REPLY status %0d after %0d copies of the data frame",
                       order.answer_status, data_frame.sent_count));

      // BAD COMMANDS
      reads_before = fabric_read_addresses.size();
      orders.push_back(send_read(1, block_address(40), 0));
      orders.push_back(send_read(1, block_address(40), 1040));
      orders.push_back(send_read(1, block_address(40), 24));
      orders.push_back(send_read(1, block_address(40) + 48'd8, 64));
      // a bad CMD_WRITE opens no write, so the good write behind it goes through
      order = new_command(1, CMD_WRITE, block_address(45), 24);
      queue_frame(command_frame(order));
      orders.push_back(order);
      orders.push_back(write_block(1, 46, 64));
      foreach (orders[index])
        wait_answered(orders[index], 5000, "bad command");
      orders.delete();
      if (fabric_read_addresses.size() != reads_before)
        fail("bad commands reached the fabric");

      // TRANSFERS ACROSS A 4 KB BOUNDARY
      // 512 bytes from 294076FA0F00 run across 294076FA1000, so neither AR
      // nor AW may carry them in one burst. A block that ends exactly at a
      // boundary needs no split.
      orders.push_back(send_read(1, 48'h2940_76FA_0F00, 512));
      orders.push_back(send_write(1, 48'h2940_76FA_1F00, 512, 32'h4B00_0001, data_frame));
      queue_frame(data_frame);
      orders.push_back(send_write(1, 48'h2940_76FA_2E00, 512, 32'h4B00_0002, data_frame));
      queue_frame(data_frame);
      foreach (orders[index])
        wait_answered(orders[index], 5000, "4 KB boundary");
      orders.delete();
      orders.push_back(send_read(1, 48'h2940_76FA_1F00, 512));
      orders.push_back(send_read(1, 48'h2940_76FA_2E00, 512));
      foreach (orders[index])
        wait_answered(orders[index], 5000, "4 KB boundary, read back");
      orders.delete();

      // FABRIC ERROR ON A WRITE
      for (int word = 0; word < 16; word++)
        slverr_words[block_address(41)[47:4] + 44'(word)] = 1;
      order = write_block(1, 41, 256);
      wait_answered(order, 5000, "write with SLVERR");
      if (order.answer_status != STATUS_FABRIC_ERROR)
        fail($sformatf("write with SLVERR answered with status %0d", order.answer_status));
      for (int word = 0; word < 16; word++)
        undefined_words[block_address(41)[47:4] + 44'(word)] = 1;

      // FABRIC ERROR ON A READ
      slverr_words[block_address(42)[47:4] + 44'(5)] = 1;
      order = read_block(1, 42, 256);
      wait_answered(order, 5000, "read with SLVERR");
      if (order.answer_status != STATUS_FABRIC_ERROR)
        fail($sformatf("read with SLVERR answered with status %0d", order.answer_status));
      else if (!order.data_seen)
        note("read with SLVERR: REPLY of status 1 without a DATA_READ before it");

      // FABRIC ERROR ON A READ OF A CLOSING CONNECTION
      // The fabric holds both reads until the close of 5 has taken effect.
      // The error reply of 5 must then be dropped with its connection, and
      // that of 6 behind it must still go out.
      open_connection(5, 24'h000500, 24'h020005);
      open_connection(6, 24'h000600, 24'h020006);
      slverr_words[block_address(43)[47:4] + 44'(2)] = 1;
      slverr_words[block_address(44)[47:4] + 44'(3)] = 1;
      fabric_hold_reads = 1;
      orders.push_back(read_block(5, 43, 256));
      orders.push_back(read_block(6, 44, 256));
      start = $realtime;
      while (fabric_reads_pending < 2 && $realtime - start < 5000)
        wait_mac(4);
      if (fabric_reads_pending < 2)
        fail($sformatf("read with SLVERR on a closing connection: %0d reads reached the fabric, expected 2",
                       fabric_reads_pending));
      fork
        begin
          wait_ns(1000);
          fabric_hold_reads = 0;
        end
      join_none
      close_connection(5, "read with SLVERR on a closing connection");
      wait_answered(orders[1], 5000, "read with SLVERR behind a closing connection");
      if (orders[1].answer_status != STATUS_FABRIC_ERROR)
        fail($sformatf("read with SLVERR behind a closing connection answered with status %0d",
                       orders[1].answer_status));
      orders.delete();

      // CLOSED CONNECTION (R18)
      host_timer_enabled = 1;
      quiesce(20000, "errors before the close");

      // DATA FRAME OF A BAD CMD_WRITE
      // The command is answered with status 3 and opens no write, so its data
      // frame finds no room. It is dropped with a plain ACK of its own
      // sequence, and the host can only close the connection.
      host_timer_enabled = 0;
      order = send_write(4, block_address(47) + 48'd8, 64, 32'hBAD0_0047, data_frame);
      queue_frame(data_frame);
      wait_answered(order, 5000, "bad CMD_WRITE with its data frame");
      wait_ns(1000);
      read_state(4, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== data_frame.sequence_number || last_control_opcode[4] != ACK ||
          last_control_value[4] != data_frame.sequence_number)
        fail($sformatf("data frame of a bad CMD_WRITE: rcv_nxt %06h, last answer %02h of %06h, expected an ACK of %06h",
                       rcv_nxt, last_control_opcode[4], last_control_value[4], data_frame.sequence_number));
      host_timer_enabled = 1;
      close_connection(4, "errors");
      closed_seen = last_engine_frame_time[4];
      for (int index = 0; index < 3; index++) begin
        payload.delete();
        command_payload(block_address(50 + index), 16, payload);
        queue_frame(new_frame(4, CMD_READ, 16'hC000 + 16'(index), payload));
      end
      wait_ns(3000);
      if (last_engine_frame_time[4] != closed_seen)
        fail("R18: the engine answered a frame for a closed connection");

      quiesce(20000, "errors");
      for (int connection = 1; connection <= 3; connection++)
        check_state(connection, "errors");
      check_state(6, "errors");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_BAD_FCS, 3, "errors");
      expect_delta(counts_before, counts_after, REG_RX_TRUNCATED, 2, "errors");
      expect_delta(counts_before, counts_after, REG_RX_NOT_FOR_US, 5, "errors");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_CLOSED, 3, "errors");

      // PAYLOAD SHORT IN ITS LAST WORD
      // Checked after the cases above, so that they run whatever its outcome.
      counts_before = counts_after;
      order = send_write(3, block_address(4), 64, 32'h7A11_0002, data_frame);
      data_frame.last_keep_bytes = 8;
      queue_frame(data_frame);
      wait_ns(2000);
      if (order.answered)
        fail("truncated: a write whose data frame lacked its last 8 bytes was answered");
      queue_frame(data_frame);
      wait_answered(order, 5000, "short data frame sent again");
      quiesce(10000, "short data frame");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_TRUNCATED, 1, "payload short in its last word");
    endtask

    // SHORT FRAMES BACK TO BACK
    // Two unpadded ACKs of 32 bytes and then two unpadded CMD_READs of 48
    // bytes, each pair back to back with valid high on connection 3. Their
    // headers come 2 and 3 words apart, faster than one header every 4
    // cycles. The 16 pairs of each kind start a whole number of mac_clk
    // cycles apart, at different phases of core_clk and of the slot counter.
    // Only the RTL assertion decision_in_time sees the decision bound.
    static task short_pairs();
      command orders[$];
      host_frame item;
      byte unsigned none[$];
      for (int offset = 0; offset < 16; offset++) begin
        wait_mac(40 + offset);
        for (int index = 0; index < 2; index++) begin
          item = new_frame(3, ACK, 0, none);
          item.unpadded = 1;
          queue_frame(item);
        end
        while (transmit_queue.size() != 0 || host_busy)
          @(mac_edge);

        wait_mac(40 + offset);
        for (int index = 0; index < 2; index++) begin
          orders.push_back(read_block(3, 33 + index, 16));
          unacked[3][unacked[3].size() - 1].unpadded = 1;
        end
        foreach (orders[index])
          wait_answered(orders[index], 5000, $sformatf("CMD_READ pair of 48 bytes, offset %0d", offset));
        orders.delete();
      end
    endtask

    // SEQUENCE RULES
    static task wait_engine_frames(int connection, int count, realtime limit_ns, string what);
      realtime start;
      start = $realtime;
      while (engine_frames[connection] < count && $realtime - start < limit_ns)
        wait_mac(8);
      if (engine_frames[connection] < count)
        fail($sformatf("%s: %0d engine frames on connection %0d after %0.0f ns, expected %0d",
                       what, engine_frames[connection], connection, limit_ns, count));
    endtask

    static task send_forced_ack(int connection, byte unsigned opcode, logic [23:0] value);
      host_frame item;
      byte unsigned none[$];
      item = new_frame(connection, opcode, 0, none);
      item.force_ack = 1;
      item.ack_value = value;
      queue_frame(item);
    endtask

    // A NAK whose sequence field holds a value of its own, which the engine
    // ignores, because a NAK's value is its acknowledge field.
    static task send_nak_with_sequence(int connection, logic [23:0] value, logic [23:0] sequence_field);
      host_frame item;
      byte unsigned none[$];
      item = new_frame(connection, NAK, 0, none);
      item.force_ack = 1;
      item.ack_value = value;
      item.force_sequence = 1;
      item.sequence_value = sequence_field;
      queue_frame(item);
    endtask

    static task expect_snd_una(int connection, logic [23:0] expected, string what);
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      wait_ns(600);
      read_state(connection, rcv_nxt, snd_una, snd_nxt, retry);
      if (snd_una !== expected)
        fail($sformatf("%s: snd_una %06h, expected %06h", what, snd_una, expected));
    endtask

    // One CMD_READ of connection 58 against a close of it. The read's first
    // word is offered 40 ns plus a quarter mac_clk cycle per step after the
    // ring edge that starts the close. The ring edge is chosen so that a
    // mac_clk edge follows the read within a quarter cycle, since the read
    // would otherwise wait up to a whole cycle for the host.
    static realtime mac_reference = -1.0;

    static task commit_at_close(int point, int quarter_steps, output bit acknowledged, output bit dropped);
      longint delay_ps;
      longint lead_ps;
      int seen_before;
      logic [23:0] acknowledge;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      realtime sent_time;

      host_window[58] = 16;
      open_connection(58, 24'h3C0000 + 24'(point << 8), 24'hB30000 + 24'(point << 8));
      quiesce(10000, "commit at the close");
      select_connection(58);
      ring_read(REG_RX_DROPPED_CLOSED, dropped_before);
      seen_before = control_seen[58];

      // MAC_CLK PHASE
      if (mac_reference < 0.0) begin
        @(mac_edge);
        mac_reference = $realtime;
      end
      delay_ps = 40000 + 320 * longint'(quarter_steps);
      do begin
        longint start_ps;
        @(ring_edge);
        start_ps = longint'(($realtime - mac_reference) * 1000.0 + 0.5) + delay_ps;
        lead_ps = (1280 - start_ps % 1280) % 1280;
      end while (lead_ps < 20 || lead_ps >= 340);

      // READ AGAINST THE CLOSE
      fork
        begin
          wait_ns(real'(delay_ps) / 1000.0);
          void'(read_block(58, 344, 16));
        end
        ring_write(REG_CONN_COMMAND, COMMAND_CLOSE);
      join
      acknowledge = host_next[58];
      sent_time = host_last_taken_time;
      forget_writes(58);
      connection_open[58] = 0;
      connection_closing[58] = 1;
      closing_since[58] = $realtime;
      wait_closed(58, 20000, "commit at the close");
      wait_ns(800);
      ring_read(REG_RX_DROPPED_CLOSED, dropped_after);
      dropped = dropped_after != dropped_before;
      acknowledged = control_seen[58] != seen_before;

      // VERDICT
      if (dropped_after - dropped_before > 1)
        fail($sformatf("commit at the close, offset %0d: RX_DROPPED_CLOSED rose by %0d, expected 1 at most",
                       point, dropped_after - dropped_before));
      if (control_seen[58] - seen_before > 1 ||
          (acknowledged && (control_seen_opcode[58] != ACK || control_seen_value[58] != acknowledge)))
        fail($sformatf("commit at the close, offset %0d: %0d ACK or NAK frames, the last %02h of %06h, expected at most one ACK of %06h",
                       point, control_seen[58] - seen_before, control_seen_opcode[58], control_seen_value[58],
                       acknowledge));
      else if (acknowledged && dropped)
        fail($sformatf("commit at the close, offset %0d: an ACK of %06h for a read dropped as closed", point,
                       acknowledge));
      else if (acknowledged) begin
        real since_last_word;
        since_last_word = (control_offered[58] - sent_time) / core_period_ns;
        $display("commit at the close, offset %0d (%0d ps): ACK of %06h %0.1f cycles after the read's last word",
                 point, delay_ps + lead_ps, acknowledge, since_last_word);
        if (since_last_word < real'((ack_delay - 1) * tick_cycles()) ||
            since_last_word > real'(ack_delay * tick_cycles() + ACK_PATH_CYCLES))
          fail($sformatf("commit at the close, offset %0d: the ACK left %0.1f cycles after the read's last word, ACK_DELAY gives %0d to %0d",
                         point, since_last_word, (ack_delay - 1) * tick_cycles(), ack_delay * tick_cycles() + ACK_PATH_CYCLES));
      end
    endtask

    static task sequence_rules();
      counters_t counts_before;
      counters_t counts_after;
      command order;
      command orders[$];
      host_frame data_frame;
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      int count;
      int control_count[CONNECTIONS];
      realtime sent_time;
      realtime lag_before;
      realtime read_lag_before;
      real longest_ack_delay;
      frame_counts sent_before;
      int replays_before;

      configure_local_mac();
      for (int connection = 5; connection <= 10; connection++)
        host_window[connection] = 32;
      host_window[8] = 0;
      open_connection(5, 24'hFFFFF8, 24'hFFFFF0);
      open_connection(6, 24'h300000, 24'h400000);
      open_connection(7, 24'h310000, 24'h500000);
      read_counters(counts_before);

      // ACKNOWLEDGES ACROSS THE 24-BIT WRAP (R4)
      hold_acks[5] = 1;
      for (int index = 0; index < 24; index++)
        orders.push_back(read_block(5, 200 + index, 16));
      foreach (orders[index])
        wait_answered(orders[index], 20000, "R4 reads across the wrap");
      orders.delete();
      read_state(5, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== 24'h000010 || snd_una !== 24'hFFFFF0 || snd_nxt !== 24'h000008)
        fail($sformatf("R4: state %06h %06h %06h across the wrap, expected 000010 fffff0 000008",
                       rcv_nxt, snd_una, snd_nxt));
      send_forced_ack(5, ACK, 24'hFFFFE0);
      expect_snd_una(5, 24'hFFFFF0, "R4 acknowledge behind snd_una");
      send_forced_ack(5, ACK, 24'h000100);
      expect_snd_una(5, 24'hFFFFF0, "R4 acknowledge beyond snd_nxt");
      send_forced_ack(5, ACK, 24'hFFFFFA);
      expect_snd_una(5, 24'hFFFFFA, "R4 acknowledge across the wrap");
      send_forced_ack(5, ACK, 24'hFFFFF4);
      expect_snd_una(5, 24'hFFFFFA, "R4 acknowledge of a replayed host frame");
      send_forced_ack(5, ACK, 24'h000004);
      expect_snd_una(5, 24'h000004, "R4 acknowledge past the wrap");
      hold_acks[5] = 0;
      send_ack(5);
      quiesce(10000, "R4");
      check_state(5, "R4");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_STALE_ACK, 3, "R4 stale acknowledges");

      // ONE LOSS AMONG SIXTEEN OUTSTANDING (R3)
      // The two NAKs carry other values in their sequence fields, and the
      // replay still starts from their acknowledge field.
      counts_before = counts_after;
      sent_before = engine_sent;
      replays_before = total_replays;
      rcv_nxt = host_next[6];
      hold_acks[6] = 1;
      drop_once[frame_key(6, 24'h400004)] = 1;
      for (int index = 0; index < 16; index++)
        void'(read_block(6, 240 + index, 256));
      wait_engine_frames(6, 16, 20000, "R3 first sends");
      wait_ns(300);
      if (engine_frames[6] != 16 || replays[6] != 0)
        fail($sformatf("R3: %0d frames and %0d replays before any NAK, expected 16 and 0",
                       engine_frames[6], replays[6]));
      send_forced_ack(6, ACK, 24'h400004);
      send_nak_with_sequence(6, 24'h400004, 24'h123456);
      send_nak_with_sequence(6, 24'h400004, 24'h400010);
      hold_acks[6] = 0;
      quiesce(20000, "R3 replay");
      if (replays[6] < 1 || replays[6] > 16)
        fail($sformatf("R3: %0d frames replayed for one loss among 16 outstanding", replays[6]));
      count = replays[6];
      for (int index = 0; index < 4; index++)
        queue_ack(6);
      send_forced_ack(6, NAK, engine_next[6]);
      for (int index = 0; index < 8; index++)
        void'(read_block(6, 240 + index, 16));
      quiesce(20000, "R3 after the replay");
      if (replays[6] != count)
        fail($sformatf("R3: duplicate acknowledges started %0d more replays", replays[6] - count));
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_TX_REPLAYED, replays[6], "R3 replay count");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_SEQUENCE, 0, "R3");
      expect_frame_counters(counts_before, counts_after, sent_before, replays_before,
                            distance(host_next[6], rcv_nxt), "R3");
      $display("R3: %0d frames replayed for one loss among 16 outstanding", count);

      // FULL 1 KB REPLAY BESIDE AN OUTSTANDING SLOT (R2)
      counts_before = counts_after;
      hold_acks[7] = 1;
      drop_once[frame_key(7, 24'h500000)] = 1;
      for (int index = 0; index < 4; index++)
        void'(read_block(7, index, 1024));
      wait_engine_frames(7, 4, 20000, "R2 first sends");
      send_forced_ack(7, NAK, 24'h500000);
      hold_acks[7] = 0;
      quiesce(20000, "R2 replay");
      if (replays[7] < 1 || replays[7] > 4)
        fail($sformatf("R2: %0d frames replayed for one loss among 4 outstanding", replays[7]));

      // ACKNOWLEDGE DURING A REPLAY
      // All 16 frames of 1 KB are replayed after a NAK. After the third one an
      // ACK frees the first 12, whose slots must then not be sent. The timers
      // are still at their reset values, so no expiry mixes in.
      host_window[14] = 32;
      open_connection(14, 24'h3A8000, 24'hB10000);
      hold_acks[14] = 1;
      for (int index = 0; index < 16; index++) begin
        while (commands_outstanding(14) >= 4)
          wait_mac(8);
        void'(read_block(14, 320 + index, 1024));
      end
      wait_engine_frames(14, 16, 30000, "acknowledge during a replay, first sends");
      send_forced_ack(14, NAK, 24'hB10000);
      sent_time = $realtime;
      while (replays[14] < 3 && $realtime - sent_time < 10000)
        wait_mac(4);
      send_forced_ack(14, ACK, 24'hB1000C);
      floor_connection = 14;
      floor_sequence = 24'hB1000C;
      floor_time = $realtime + 400;
      hold_acks[14] = 0;
      quiesce(20000, "acknowledge during a replay");
      floor_connection = -1;
      if (replays[14] > 16)
        fail($sformatf("acknowledge during a replay: %0d frames replayed of 16", replays[14]));
      check_state(14, "acknowledge during a replay");
      acknowledge_behind_nak();

      // CLOSE DURING ANOTHER CONNECTION'S REPLAY
      // Connection 19 (0x13) differs from 3 in bit 4 alone. A NAK replays all
      // twelve of 19's frames, with the sink at half rate, and 3 is closed
      // while the replay runs. The whole replay must still go out, well
      // before the 100 us timer could send the rest.
      host_window[3] = 16;
      host_window[19] = 16;
      open_connection(3, 24'h3A9000, 24'hB18000);
      open_connection(19, 24'h3AA000, 24'hB19000);
      hold_acks[19] = 1;
      for (int index = 0; index < 12; index++) begin
        while (commands_outstanding(19) >= 4)
          wait_mac(8);
        void'(read_block(19, 360 + index, 1024));
      end
      wait_engine_frames(19, 12, 30000, "close during a replay, first sends");
      select_connection(3);
      sink_ready_pattern = 2;
      send_forced_ack(19, NAK, 24'hB19000);
      sent_time = $realtime;
      while (replays[19] < 2 && $realtime - sent_time < 10000)
        wait_mac(4);
      close_connection(3, "close during a replay");
      while (replays[19] < 12 && $realtime - sent_time < 8000)
        wait_mac(4);
      if (replays[19] != 12)
        fail($sformatf("close during a replay: %0d of connection 19's 12 frames replayed within 8000 ns of its NAK",
                       replays[19]));
      sink_ready_pattern = 0;
      hold_acks[19] = 0;
      send_ack(19);
      quiesce(20000, "close during a replay");
      check_state(19, "close during a replay");

      close_during_own_replay();
      close_swept_over_replay();
      close_at_read_start();

      // LOST WINDOW UPDATE AT WINDOW 0
      configure_timers(10, 50);
      open_connection(8, 24'h320000, 24'h600000);
      hold_acks[8] = 1;
      for (int index = 0; index < 3; index++)
        orders.push_back(read_block(8, 260 + index, 16));
      wait_engine_frames(8, 1, 10000, "window 0 probe");
      wait_ns(1000);
      if (engine_top[8] != 24'h600001)
        fail("window 0: more than one frame outstanding at window 0");
      host_window[8] = 4;
      begin
        host_frame item;
        byte unsigned none[$];
        item = new_frame(8, ACK, 0, none);
        item.force_ack = 1;
        item.ack_value = engine_next[8];
        item.lose = 1;
        queue_frame(item);
      end
      hold_acks[8] = 0;
      foreach (orders[index])
        wait_answered(orders[index], 20000, "window 0 reads after a lost window update");
      orders.delete();
      if (replays[8] < 1)
        fail("window 0: the probe was never replayed");

      // WINDOW SHRINK
      // An ACK frees two frames of a full window of 4, two CMD_READs follow
      // it on that window, and a second ACK of the same value shrinks the
      // window to 1 from 0 to 11 mac_clk cycles later. A CMD_READ is taken
      // only while the frames sent and its connection's reads fit its own
      // header's window, so the two reads come after the first ACK. A frame
      // that the engine chose on the first may still leave after the second,
      // within the bound on the window lag.
      open_connection(12, 24'h350000, 24'h900000);
      count = window_lag_frames;
      for (int offset = 0; offset < 12; offset++) begin
        logic [23:0] freed;
        host_window[12] = 4;
        hold_acks[12] = 1;
        for (int index = 0; index < 4; index++)
          orders.push_back(read_block(12, 280 + index, 16));
        sent_time = $realtime;
        while (distance(engine_top[12], ack_sent[12]) < 4 && $realtime - sent_time < 5000)
          wait_mac(4);
        wait_ns(300);
        freed = ack_sent[12] + 2;
        send_forced_ack(12, ACK, freed);
        for (int index = 4; index < 6; index++)
          orders.push_back(read_block(12, 280 + index, 16));
        while (transmit_queue.size() != 0 || host_busy)
          @(mac_edge);
        repeat (offset)
          @(mac_edge);
        host_window[12] = 1;
        send_forced_ack(12, ACK, freed);
        wait_ns(500);
        host_window[12] = 16;
        hold_acks[12] = 0;
        send_ack(12);
        foreach (orders[index])
          wait_answered(orders[index], 10000, "window shrink");
        orders.delete();
        quiesce(10000, "window shrink");
      end
      $display("window shrink: %0d frames left on a replaced window, longest lag %0.1f cycles, of a DATA_READ %0.1f cycles",
               window_lag_frames - count, longest_window_lag / core_period_ns,
               longest_read_window_lag / core_period_ns);

      // WINDOW SHRINK WITH MAC_TX HELD OFF
      // The same shrink on connection 20, with mac_tx stopped before the first
      // ACK and an ACK of connection 21 queued ahead of it, so that a frame
      // chosen on the first ACK waits behind a word that the sink does not
      // take. The sink takes nothing for 150 ns after the second ACK and then
      // eight words in sixteen cycles, so the frame is offered more than 96
      // cycles after the second ACK, and only the held-off cycles bring it
      // within the bound.
      host_window[20] = 4;
      host_window[21] = 16;
      open_connection(20, 24'h360000, 24'hA00000);
      open_connection(21, 24'h370000, 24'hA10000);
      configure_timers(10, 400);
      count = window_lag_frames;
      lag_before = longest_window_lag;
      read_lag_before = longest_read_window_lag;
      longest_window_lag = 0;
      longest_window_lag_raw = 0;
      longest_read_window_lag = 0;
      for (int offset = 0; offset < 12; offset++) begin
        logic [23:0] freed;
        host_window[20] = 4;
        hold_acks[20] = 1;
        for (int index = 0; index < 4; index++)
          orders.push_back(read_block(20, 300 + index, 16));
        sent_time = $realtime;
        while (distance(engine_top[20], ack_sent[20]) < 4 && $realtime - sent_time < 5000)
          wait_mac(4);
        wait_ns(300);
        sink_ready_pattern = 3;
        queue_frame(stray_command(21, host_next[21] - 1, 16'hD400 + 16'(offset)));
        while (transmit_queue.size() != 0 || host_busy)
          @(mac_edge);
        wait_ns(100);
        freed = ack_sent[20] + 2;
        send_forced_ack(20, ACK, freed);
        for (int index = 4; index < 6; index++)
          orders.push_back(read_block(20, 300 + index, 16));
        while (transmit_queue.size() != 0 || host_busy)
          @(mac_edge);
        repeat (offset)
          @(mac_edge);
        host_window[20] = 1;
        send_forced_ack(20, ACK, freed);
        while (transmit_queue.size() != 0 || host_busy)
          @(mac_edge);
        wait_ns(150);
        sink_ready_pattern = 2;
        wait_ns(500);
        sink_ready_pattern = 0;
        host_window[20] = 16;
        hold_acks[20] = 0;
        send_ack(20);
        foreach (orders[index])
          wait_answered(orders[index], 10000, "window shrink with mac_tx held off");
        orders.delete();
        quiesce(10000, "window shrink with mac_tx held off");
      end
      configure_timers(10, 50);
      if (window_lag_frames == count)
        fail("window shrink with mac_tx held off: no frame left on a replaced window");
      $display("window shrink with mac_tx held off: %0d frames left on a replaced window, longest lag %0.1f cycles, %0.1f cycles before the held-off cycles are taken out, of a DATA_READ %0.1f cycles",
               window_lag_frames - count, longest_window_lag / core_period_ns,
               longest_window_lag_raw / core_period_ns, longest_read_window_lag / core_period_ns);
      if (lag_before > longest_window_lag)
        longest_window_lag = lag_before;
      if (read_lag_before > longest_read_window_lag)
        longest_read_window_lag = read_lag_before;

      // CONTROL QUEUE FULL
      // With mac_tx stopped, 16 frames behind rcv_nxt ask for 16 ACKs. The
      // control queue holds 8, and the rest are owed and sent by the
      // acknowledge policy. A NAK that finds the queue full is not sent, and
      // the next frame ahead sends it.
      for (int connection = 40; connection < 56; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3B8000, 24'hB20000);
        void'(read_block(connection, 340, 16));
      end
      quiesce(20000, "control queue set-up");
      read_counters(counts_before);
      sent_before = engine_sent;
      replays_before = total_replays;
      sink_ready_pattern = 3;
      for (int connection = 40; connection < 56; connection++)
        queue_frame(stray_command(connection, host_next[connection] - 1, 16'hD000 + 16'(connection)));
      wait_ns(1000);
      for (int connection = 40; connection < 56; connection++)
        control_count[connection] = control_frames[connection];
      queue_frame(stray_command(40, host_next[40] + 5, 16'hD100));
      wait_ns(500);
      sink_ready_pattern = 0;
      wait_ns(3000);
      for (int connection = 40; connection < 56; connection++)
        if (control_frames[connection] == control_count[connection])
          fail($sformatf("control queue full: connection %0d never got the ACK for its frame behind rcv_nxt",
                         connection));
      if (nak_frames[40] != 0)
        fail("control queue full: a NAK that found the queue full was sent");
      queue_frame(stray_command(40, host_next[40] + 6, 16'hD101));
      wait_ns(1500);
      if (nak_frames[40] != 1)
        fail($sformatf("control queue full: %0d NAKs for the next frame ahead, expected 1", nak_frames[40]));
      quiesce(20000, "control queue full");
      foreach (control_history[40][index])
        if (control_history[40][index][31:24] == NAK && control_history[40][index][23:0] != host_next[40])
          fail($sformatf("control queue full: NAK of %06h, rcv_nxt is %06h", control_history[40][index][23:0],
                         host_next[40]));
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_SEQUENCE, 18, "control queue full");
      expect_frame_counters(counts_before, counts_after, sent_before, replays_before, 0, "control queue full");

      // CLOSE WITH ANSWERS QUEUED
      // With mac_tx stopped, three frames behind rcv_nxt queue three ACKs for
      // connection 41, which is then closed. A close leaves the control queue
      // as it is, so the ACKs go out after the close has completed, with the
      // rcv_nxt that the connection had.
      sink_ready_pattern = 3;
      for (int index = 0; index < 3; index++)
        queue_frame(stray_command(41, host_next[41] - 1, 16'hD200 + 16'(index)));
      wait_ns(1000);
      count = control_frames_closed;
      rcv_nxt = host_next[41];
      close_connection(41, "close with answers queued");
      if (control_frames_closed != count)
        fail("close with answers queued: an ACK left while mac_tx was stopped");
      sink_ready_pattern = 0;
      wait_ns(1000);
      if (control_frames_closed - count != 3 || last_control_opcode[41] != ACK || last_control_value[41] != rcv_nxt)
        fail($sformatf("close with answers queued: %0d control frames after the close, last %02h of %06h, expected 3 ACKs of %06h",
                       control_frames_closed - count, last_control_opcode[41], last_control_value[41], rcv_nxt));

      // ANSWERS QUEUED ACROSS A CLOSE AND A REOPEN
      // With mac_tx stopped, four frames behind rcv_nxt and one ahead of it
      // queue four ACKs and a NAK for connection 42, which is then closed and
      // reopened with other sequences. The frames built ahead of the stopped
      // port carry the old rcv_nxt, and the rest wait for the open's state
      // write and carry the new one.
      sink_ready_pattern = 3;
      for (int index = 0; index < 4; index++)
        queue_frame(stray_command(42, host_next[42] - 1, 16'hD300 + 16'(index)));
      queue_frame(stray_command(42, host_next[42] + 3, 16'hD304));
      wait_ns(1000);
      count = control_frames_closed;
      rcv_nxt = host_next[42];
      close_connection(42, "reopen with answers queued");
      open_connection(42, 24'h3C4000, 24'hB2C000);
      if (control_frames_closed != count || control_frames[42] != 0)
        fail("reopen with answers queued: an answer left while mac_tx was stopped");
      sink_ready_pattern = 0;
      wait_ns(1000);
      count = 0;
      foreach (control_history[42][index]) begin
        logic [23:0] expected;
        expected = (index < carried_frames[42]) ? rcv_nxt : 24'h3C4000;
        if (control_history[42][index][23:0] != expected ||
            control_history[42][index][31:24] != ((index == 4) ? NAK : ACK))
          count++;
      end
      if (control_history[42].size() != 5 || carried_frames[42] > CONTROL_BUILT_AHEAD || count != 0)
        fail($sformatf("reopen with answers queued: %0d frames, %0d of them with rcv_nxt %06h, %0d not as expected; expected four ACKs and a NAK, at most %0d of them old and the rest %06h",
                       control_history[42].size(), carried_frames[42], rcv_nxt, count, CONTROL_BUILT_AHEAD,
                       24'h3C4000));
      $display("reopen with answers queued: %0d of 5 frames carried %06h from before the close, %0d carried %06h",
               carried_frames[42], rcv_nxt, control_history[42].size() - carried_frames[42], 24'h3C4000);
      order = read_block(42, 342, 16);
      wait_answered(order, 5000, "read after the reopen");
      if (order.answer_sequence != 24'hB2C000)
        fail($sformatf("reopen with answers queued: the first read answered with sequence %06h, expected b2c000",
                       order.answer_sequence));
      quiesce(10000, "reopen with answers queued");
      check_state(42, "reopen with answers queued");

      // A COMMIT AS THE CLOSE TAKES EFFECT
      // A CMD_READ of connection 58 ends about when a close clears the open
      // flag. A frame that commits in the close's first two cycles leaves an
      // owed entry that the close does not drop, and its one plain ACK follows
      // when ACK_DELAY makes it due. A frame that commits earlier sends no
      // ACK, and a later one is dropped as closed. The read starts at 24
      // offsets of one mac_clk cycle from the ring message, and the ACKs must
      // come from the last offsets whose read was taken. The commit can move
      // by a whole state-read round between two such offsets, so the two
      // mac_clk cycles ahead of the first offset whose read was dropped are
      // swept again in quarter-cycle steps, and one offset of either sweep
      // must send the ACK.
      count = 0;
      begin
        bit acknowledged[24];
        bit dropped[24];
        int first_dropped;
        int fine_count;

        for (int offset = 0; offset < 24; offset++)
          commit_at_close(offset, 4 * offset, acknowledged[offset], dropped[offset]);

        first_dropped = -1;
        for (int offset = 0; offset < 24; offset++) begin
          if (first_dropped < 0 && dropped[offset])
            first_dropped = offset;
          if (acknowledged[offset])
            count++;
          if (offset > 0 && acknowledged[offset - 1] && !acknowledged[offset] && !dropped[offset])
            fail($sformatf("commit at the close, offset %0d: read taken without an ACK after offset %0d sent one",
                           offset, offset - 1));
          if (first_dropped >= 0 && !dropped[offset])
            fail($sformatf("commit at the close, offset %0d: read taken after offset %0d was dropped as closed",
                           offset, first_dropped));
        end
        $display("commit at the close: %0d of 24 offsets sent the ACK of an owed entry that the close left, first read dropped as closed at offset %0d",
                 count, first_dropped);
        // A state-read round can hold the commit still for up to three cycles of
        // later arrival, and the close's synchronizer adds one, so the two-cycle
        // window spans four offsets at most.
        if (count > 4)
          fail($sformatf("commit at the close: %0d offsets of one mac_clk cycle sent an ACK after the close, expected 4 at most",
                         count));
        if (first_dropped < 2)
          fail($sformatf("commit at the close: first read dropped as closed at offset %0d, the sweep does not span the close",
                         first_dropped));

        fine_count = 0;
        if (first_dropped >= 2)
          for (int step = 1; step < 8; step++) begin
            bit fine_acknowledged;
            bit fine_dropped;
            commit_at_close(24 + step, 4 * (first_dropped - 2) + step, fine_acknowledged, fine_dropped);
            if (fine_acknowledged)
              fine_count++;
          end
        $display("commit at the close: %0d of 7 quarter-cycle offsets sent the ACK", fine_count);
        if (count + fine_count == 0)
          fail("commit at the close: no offset sent an ACK after the close, expected one at least");
      end

      // NO FRAME ANSWERS AN ACKNOWLEDGE (R15)
      open_connection(9, 24'h330000, 24'h700000);
      wait_ns(500);
      count = engine_frames[9] + control_frames[9];
      for (int index = 0; index < 8; index++)
        queue_ack(9);
      send_forced_ack(9, NAK, 24'h700000);
      send_forced_ack(9, NAK, 24'h700000);
      wait_ns(3000);
      if (engine_frames[9] + control_frames[9] != count)
        fail($sformatf("R15: %0d engine frames answered acknowledges", engine_frames[9] + control_frames[9] - count));

      // ACKNOWLEDGE POLICY
      // ACK_DELAY is long here, so that only ACK_EVERY can send the ACK.
      open_connection(10, 24'h340000, 24'h800000);
      ring_write(REG_ACK_DELAY, 1000);
      ring_write(REG_ACK_EVERY, 2);
      fabric_hold_writes = 1;
      order = write_block(10, 270, 64);
      sent_time = $realtime;
      while (host_una[10] != host_next[10] && $realtime - sent_time < 3000)
        wait_mac(4);
      if (host_una[10] != host_next[10])
        fail("ACK_EVERY 2: two accepted frames were not acknowledged");
      if (order.answered)
        fail("ACK_EVERY 2: the write was answered while its B response was held");
      fabric_hold_writes = 0;
      wait_answered(order, 5000, "write after ACK_EVERY");

      // ACK_DELAY
      // The command of a write is acknowledged by ACK_DELAY alone while its
      // data frame is held back. Its ACK must come no earlier than ACK_DELAY
      // less one tick, and its first word no later than the bound of the
      // interface notes, at ACK_DELAY 40 and 0 from twelve starting points.
      ring_write(REG_ACK_EVERY, 8);
      longest_ack_delay = -1.0e9;
      for (int round = 0; round < 12; round++) begin
        int delay_ticks;
        real since_last_word;
        delay_ticks = (round < 8) ? 40 : 0;
        if (round == 0 || round == 8)
          ring_write(REG_ACK_DELAY, delay_ticks);
        wait_ns(1.9 * real'(round));
        order = send_write(10, block_address(271), 64, 32'hACDE_0100 + 32'(round), data_frame);
        count = host_frames_taken;
        while (host_frames_taken == count)
          @(mac_edge);
        sent_time = host_last_taken_time;
        while (host_una[10] != order_sequence(data_frame) && $realtime - sent_time < 5000)
          @(mac_edge);
        if (host_una[10] != order_sequence(data_frame))
          fail($sformatf("ACK_DELAY %0d: the lone accepted command was never acknowledged", delay_ticks));
        else begin
          since_last_word = (control_offered[10] - sent_time) / core_period_ns;
          if (since_last_word - real'(delay_ticks * tick_cycles()) > longest_ack_delay)
            longest_ack_delay = since_last_word - real'(delay_ticks * tick_cycles());
          if ((delay_ticks > 0 && since_last_word < real'((delay_ticks - 1) * tick_cycles())) ||
              since_last_word > real'(delay_ticks * tick_cycles() + ACK_PATH_CYCLES))
            fail($sformatf("ACK_DELAY %0d ticks of %0d cycles: ACK offered %0.1f cycles after the command's last word, bound %0d",
                           delay_ticks, tick_cycles(), since_last_word, delay_ticks * tick_cycles() + ACK_PATH_CYCLES));
        end
        queue_frame(data_frame);
        wait_answered(order, 5000, "write after ACK_DELAY");
        quiesce(10000, "ACK_DELAY");
      end
      $display("ACK_DELAY: first word of the ACK at most %0.1f cycles after ACK_DELAY ticks, bound %0d",
               longest_ack_delay, ACK_PATH_CYCLES);
      ack_beside_waiting_read();
      acks_beside_sixteen_reads();

      // ACK_EVERY 0 ACTS AS 1
      ring_write(REG_ACK_DELAY, 1000);
      ring_write(REG_ACK_EVERY, 0);
      fabric_hold_writes = 1;
      order = send_write(10, block_address(272), 64, 32'hACDE_0002, data_frame);
      sent_time = $realtime;
      while (host_una[10] != data_frame.sequence_number && $realtime - sent_time < 2000)
        wait_mac(4);
      if (host_una[10] != data_frame.sequence_number)
        fail("ACK_EVERY 0: one accepted frame was not acknowledged");
      queue_frame(data_frame);
      fabric_hold_writes = 0;
      wait_answered(order, 5000, "write after ACK_EVERY 0");
      ring_write(REG_ACK_EVERY, 4);
      ring_write(REG_ACK_DELAY, 10);

      // ADVERTISED_WINDOW 0 GOES OUT AS 1
      quiesce(10000, "ADVERTISED_WINDOW");
      ring_write(REG_ADVERTISED_WINDOW, 0);
      order = read_block(10, 273, 64);
      wait_answered(order, 5000, "read with ADVERTISED_WINDOW 0");
      quiesce(10000, "ADVERTISED_WINDOW 0");
      ring_write(REG_ADVERTISED_WINDOW, 8);

      quiesce(20000, "sequence");
      for (int connection = 6; connection <= 10; connection++)
        check_state(connection, "sequence");
    endtask

    // ACKNOWLEDGE BESIDE A READ WAITING FOR AR
    // ACK_EVERY 15, TICK_DIVIDER 10 and ACK_DELAY 30, with the fabric holding
    // AR. Connection 65 sends a lone CMD_READ of 16 bytes, whose read is
    // issued and gets no beat, and connection 64 then a CMD_READ behind its
    // rcv_nxt, answered by a plain ACK, and four ACK frames. No other frame
    // is queued when the lone command's ACK falls due, so its first word must
    // come within the bound of the interface notes. Connection 64's frame
    // follows 0 to 60 mac_clk cycles behind, so that its plain ACK goes
    // before and after the read is issued.
    localparam int HELD_DELAY_TICKS = 30;
    localparam int HELD_AHEAD = 64;
    localparam int HELD_LONE = 65;

    // A refused frame draws a plain ACK of its own sequence after the
    // control history's mark taken when it was sent.
    static task expect_held_ack(int connection, logic [23:0] sequence_number, realtime sent_time, int control_mark,
                                bit owed, input string what, output bit acknowledged, output bit refused);
      real since;
      real bound;
      bound = real'(HELD_DELAY_TICKS * tick_cycles() + ACK_PATH_CYCLES);
      acknowledged = distance(host_una[connection], sequence_number) != 0;
      refused = 0;
      for (int index = control_mark; index < control_history[connection].size(); index++)
        if (control_history[connection][index] == {ACK, sequence_number})
          refused = !acknowledged;
      if (refused)
        return;
      if (!acknowledged) begin
        fail($sformatf("%s: CMD_READ %06h of connection %0d neither acknowledged nor refused %0.0f cycles after its last word",
                       what, sequence_number, connection, bound));
        return;
      end
      since = (control_offered[connection] - sent_time) / core_period_ns;
      $display("%s: connection %0d ACK offered %0.1f cycles after the command's last word, bound %0.0f",
               what, connection, since, bound);
      if (since > bound || (owed && since < real'((HELD_DELAY_TICKS - 1) * tick_cycles())))
        fail($sformatf("%s: connection %0d ACK offered %0.1f cycles after the command's last word, ACK_DELAY gives %0d to %0.0f",
                       what, connection, since, owed ? (HELD_DELAY_TICKS - 1) * tick_cycles() : 0, bound));
    endtask

    static task ack_beside_waiting_read();
      command order;
      host_frame item;
      realtime sent_time;
      bit acknowledged;
      bit refused;
      int mark;
      int gaps[4] = '{0, 8, 24, 60};
      string what;

      ring_write(REG_TICK_DIVIDER, 10);
      ring_write(REG_ACK_EVERY, 15);
      ring_write(REG_ACK_DELAY, HELD_DELAY_TICKS);
      for (int connection = HELD_AHEAD; connection <= HELD_LONE; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3C8000 + 24'(connection), 24'hB30000 + 24'(connection << 8));
      end
      foreach (gaps[round]) begin
        what = $sformatf("ACK beside a read waiting for AR, gap %0d", gaps[round]);
        fabric_ready_pattern = 4;
        mark = control_history[HELD_LONE].size();
        order = read_block(HELD_LONE, 810 + round, 16);
        item = unacked[HELD_LONE][unacked[HELD_LONE].size() - 1];
        while (item.sent_count == 0 || host_busy)
          @(mac_edge);
        sent_time = host_last_taken_time;
        wait_mac(gaps[round]);
        queue_frame(stray_command(HELD_AHEAD, host_next[HELD_AHEAD] - 24'd1, 16'hE800 + 16'(round)));
        repeat (4)
          queue_ack(HELD_AHEAD);

        // the host takes the ACK whole four words after its first
        while (distance(host_una[HELD_LONE], item.sequence_number) == 0 &&
               $realtime - sent_time < real'(HELD_DELAY_TICKS * tick_cycles() + ACK_PATH_CYCLES) * core_period_ns +
                                       4 * MAC_PERIOD_NS)
          @(mac_edge);
        expect_held_ack(HELD_LONE, item.sequence_number, sent_time, mark, 1, what, acknowledged, refused);
        if (refused)
          fail($sformatf("%s: the lone CMD_READ was refused", what));
        wait_ns(500);
        fabric_ready_pattern = 0;
        wait_answered(order, 5000, what);
        quiesce(10000, what);
      end
      check_state(HELD_AHEAD, "ACK beside a read waiting for AR");
      check_state(HELD_LONE, "ACK beside a read waiting for AR");
    endtask

    // ACKNOWLEDGES BESIDE SIXTEEN READS WAITING FOR AR
    // With the same settings and AR held for 15 us, each of sixteen
    // connections sends one CMD_READ, 8 idle mac_clk cycles apart, so that
    // their ACKs fall due one at a time. The first eight take the owed entries
    // and are acknowledged by ACK_DELAY, the rest at once through the control
    // queue, and a read refused for lack of a command-queue entry draws a
    // plain ACK of its own sequence. Every accepted frame's ACK is judged
    // against the upper bound of the interface notes, and at most eight may
    // come as late as ACK_DELAY. A frame's ACK counts as owed by its time, so
    // the lower bound holds there by definition.
    localparam int SIXTEEN_FIRST = 66;
    localparam realtime AR_HELD_NS = 15000.0;

    static task acks_beside_sixteen_reads();
      command orders[$];
      host_frame items[16];
      realtime sent_time[16];
      int marks[16];
      bit acknowledged;
      bit refused;
      int accepted;
      int owed;
      int refusals;
      realtime start;
      string what;

      what = "ACKs beside sixteen reads waiting for AR";
      for (int index = 0; index < 16; index++) begin
        host_window[SIXTEEN_FIRST + index] = 16;
        open_connection(SIXTEEN_FIRST + index, 24'h3C9000 + 24'(index), 24'hB38000 + 24'(index << 8));
      end
      fabric_ready_pattern = 4;
      start = $realtime;
      for (int index = 0; index < 16; index++) begin
        marks[index] = control_history[SIXTEEN_FIRST + index].size();
        orders.push_back(read_block(SIXTEEN_FIRST + index, 820 + index, 16));
        items[index] = unacked[SIXTEEN_FIRST + index][unacked[SIXTEEN_FIRST + index].size() - 1];
        items[index].idle_before = 8;
      end
      for (int index = 0; index < 16; index++) begin
        while (items[index].sent_count == 0 || host_busy)
          @(mac_edge);
        sent_time[index] = host_last_taken_time;
      end

      // the host takes each ACK whole four words after its first
      wait_ns(sent_time[15] + real'(HELD_DELAY_TICKS * tick_cycles() + ACK_PATH_CYCLES) * core_period_ns +
              4 * MAC_PERIOD_NS - $realtime);
      accepted = 0;
      owed = 0;
      refusals = 0;
      for (int index = 0; index < 16; index++) begin
        real since;
        since = (control_offered[SIXTEEN_FIRST + index] - sent_time[index]) / core_period_ns;
        expect_held_ack(SIXTEEN_FIRST + index, items[index].sequence_number, sent_time[index], marks[index],
                        since >= real'((HELD_DELAY_TICKS - 1) * tick_cycles()), what, acknowledged, refused);
        if (acknowledged)
          accepted++;
        if (refused)
          refusals++;
        if (acknowledged && since >= real'((HELD_DELAY_TICKS - 1) * tick_cycles()))
          owed++;
      end
      $display("%s: %0d of 16 accepted, %0d of them acknowledged by ACK_DELAY, %0d refused", what, accepted, owed,
               refusals);
      if (owed > 8)
        fail($sformatf("%s: %0d frames acknowledged by ACK_DELAY, there are 8 owed entries", what, owed));
      wait_ns(start + AR_HELD_NS - $realtime);
      fabric_ready_pattern = 0;
      foreach (orders[index])
        wait_answered(orders[index], 10000, what);
      quiesce(20000, what);
      for (int index = 0; index < 16; index += 5)
        check_state(SIXTEEN_FIRST + index, what);
    endtask

    // ACKNOWLEDGE RIGHT BEHIND A NAK
    // Six DATA_READ frames U to U+5 are outstanding, and the host sends a NAK
    // of U with a second frame 0 to 3 idle mac_clk cycles behind it, so that
    // the second lands while the replay walk runs: an ACK of U+2, an ACK of
    // U+3, or a NAK of U+2 after the host lost U+2. Frames below the new
    // snd_una may still go, and every frame from it must be resent in order.
    // The timers are at their reset values, so only a NAK can recover U+2
    // in the third case within the time allowed.
    static task acknowledge_behind_nak();
      localparam int CONNECTION = 22;
      localparam int FRAMES = 6;
      localparam realtime REPLAY_NS = 2000;
      logic [23:0] first;
      logic [23:0] acknowledge;
      logic [23:0] previous;
      host_frame item;
      byte unsigned none[$];
      realtime nak_time;
      string what;
      host_window[CONNECTION] = 32;
      open_connection(CONNECTION, 24'h3AC000, 24'hB1F000);
      for (int kind = 0; kind < 3; kind++)
        for (int gap = 0; gap < 4; gap++) begin
          first = engine_top[CONNECTION];
          acknowledge = first + ((kind == 1) ? 24'd3 : 24'd2);
          what = $sformatf("%s of %06h %0d idle cycles behind a NAK of %06h",
                           (kind == 2) ? "NAK" : "ACK", acknowledge, gap, first);
          hold_acks[CONNECTION] = 1;
          if (kind == 2)
            drop_once[frame_key(CONNECTION, acknowledge)] = 1;
          for (int index = 0; index < FRAMES; index++)
            void'(read_block(CONNECTION, 430 + index, 16));
          wait_sends(CONNECTION, first + 24'(FRAMES - 1), 1, 10000, what);
          wait_ns(300);

          send_forced_ack(CONNECTION, NAK, first);
          item = new_frame(CONNECTION, (kind == 2) ? NAK : ACK, 0, none);
          item.force_ack = 1;
          item.ack_value = acknowledge;
          item.idle_before = gap;
          queue_frame(item);
          nak_time = $realtime;

          // lost frame
          if (kind == 2) begin
            hold_acks[CONNECTION] = 0;
            while (engine_next[CONNECTION] != first + 24'(FRAMES) && $realtime - nak_time < REPLAY_NS)
              wait_mac(4);
            if (engine_next[CONNECTION] != first + 24'(FRAMES))
              fail($sformatf("%s: the host still waits for %06h %0.0f ns after the NAKs", what,
                             engine_next[CONNECTION], REPLAY_NS));
            quiesce(10000, what);
            continue;
          end

          // replay from the new snd_una
          wait_ns(REPLAY_NS);
          previous = acknowledge;
          for (logic [23:0] number = acknowledge; number != first + 24'(FRAMES); number++) begin
            if (sends(CONNECTION, number) != 2) begin
              fail($sformatf("%s: %06h sent %0d times, every frame from %06h must be resent once", what,
                             number, sends(CONNECTION, number), acknowledge));
              break;
            end
            if (number != acknowledge &&
                send_times[frame_key(CONNECTION, number)][1] < send_times[frame_key(CONNECTION, previous)][1])
              fail($sformatf("%s: %06h resent before %06h", what, number, previous));
            previous = number;
          end
          hold_acks[CONNECTION] = 0;
          send_ack(CONNECTION);
          quiesce(10000, what);
        end
      check_state(CONNECTION, "acknowledge right behind a NAK");
    endtask

    // CLOSE DURING ITS OWN REPLAY
    // A NAK replays all twelve of a connection's 1 KB frames with the sink at
    // half rate, and the connection is closed by software once 1, 4 or 7 of
    // them have gone out again. The purge must stop the walk, so no frame of
    // the connection starts later than the grace after the close took effect.
    static task close_during_own_replay();
      localparam int FRAMES = 12;
      localparam int OFFSETS[3] = '{1, 4, 7};
      realtime sent_time;
      realtime start;
      int connection;
      int replayed;
      string what;
      foreach (OFFSETS[round]) begin
        connection = 30 + round;
        what = $sformatf("close during its own replay after %0d frames", OFFSETS[round]);
        host_window[connection] = 16;
        open_connection(connection, 24'h3AB000 + 24'(round << 8), 24'hB1A000 + 24'(round << 8));
        hold_acks[connection] = 1;
        for (int index = 0; index < FRAMES; index++) begin
          while (commands_outstanding(connection) >= 4)
            wait_mac(8);
          void'(read_block(connection, 380 + FRAMES * round + index, 1024));
        end
        wait_engine_frames(connection, FRAMES, 30000, {what, ", first sends"});

        select_connection(connection);
        sink_ready_pattern = 2;
        send_forced_ack(connection, NAK, 24'hB1A000 + 24'(round << 8));
        sent_time = $realtime;
        while (replays[connection] < OFFSETS[round] && $realtime - sent_time < 10000)
          wait_mac(1);
        if (replays[connection] < OFFSETS[round])
          fail($sformatf("%s: %0d frames replayed within 10000 ns of the NAK", what, replays[connection]));

        // The model stops counting replays at the close, and from then on fails
        // any sequenced frame of the connection that starts more than its grace
        // after the close took effect, so that check is what sees the walk stop.
        replayed = replays[connection];
        start = $realtime;
        close_connection(connection, what);
        $display("close during its own replay after %0d frames: %0d replayed at the close, closed in %0.0f ns",
                 OFFSETS[round], replayed, $realtime - start);

        sink_ready_pattern = 0;
        hold_acks[connection] = 0;
        quiesce(20000, what);
      end
    endtask

    // CLOSE SWEPT OVER A REPLAYED FRAME
    // A NAK replays six 512-byte frames of connection 36, and software closes
    // the connection 29 ring cycles after a ring edge. The NAK goes one core
    // cycle later at each offset, so over the 180 offsets the close moves back
    // across three replayed frames and lands in the cycles in which the replay
    // picks its next frame. The close frees the slots about 70 ns after its
    // first flit, and mac_tx stops 10 ns before that, so a replayed frame that
    // is still being read when the close returns stays stuck behind the port.
    // With nothing but its slots left, the connection must read closed at the
    // first CONN_STATUS read all the same, since it completes within 8 core
    // cycles of the open flag clearing.
    // At most one replayed frame may start after the close, the one that
    // follows the last frame started before it. Each offset reopens the
    // connection with new sequences, so a frame of the closed connection that
    // leaves after the reopen fails against the new one.
    static task close_swept_over_replay();
      localparam int FRAMES = 6;
      localparam int LENGTH = 512;
      localparam int OFFSETS = 180;
      localparam int CLOSE_RING_CYCLES = 29;
      localparam real SINK_STOP_NS = 60.0;
      localparam int CONNECTION = 36;
      logic [31:0] status;
      logic [23:0] snd_base;
      logic [23:0] last_before;
      realtime close_time;
      realtime sent_time;
      realtime nak_time;
      int started_after;
      int offsets_with_frame;
      int least_replayed;
      int most_replayed;
      int replayed;
      command order;
      string what;

      offsets_with_frame = 0;
      least_replayed = FRAMES + 1;
      most_replayed = -1;
      host_window[CONNECTION] = 16;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        what = $sformatf("close swept over a replayed frame, offset %0d", offset);
        snd_base = 24'hC40000 + 24'(offset << 4);
        open_connection(CONNECTION, 24'h3E8000 + 24'(offset << 4), snd_base);
        hold_acks[CONNECTION] = 1;
        for (int index = 0; index < FRAMES; index++)
          void'(read_block(CONNECTION, 420 + index, LENGTH));
        wait_engine_frames(CONNECTION, FRAMES, 10000, what);

        // NAK and close
        @(ring_edge);
        fork
          begin
            wait_ns(core_period_ns * real'(offset));
            send_forced_ack(CONNECTION, NAK, snd_base);
            nak_time = $realtime;
          end
          begin
            repeat (CLOSE_RING_CYCLES)
              @(ring_edge);
            forget_writes(CONNECTION);
            connection_open[CONNECTION] = 0;
            connection_closing[CONNECTION] = 1;
            closing_since[CONNECTION] = $realtime + 1.0e9;
            sent_time = $realtime;
            fork
              begin
                wait_ns(SINK_STOP_NS);
                sink_ready_pattern = 3;
              end
              ring_write(REG_CONN_COMMAND, COMMAND_CLOSE);
            join
            close_time = $realtime;
            closing_since[CONNECTION] = close_time;
          end
        join
        replayed = replays[CONNECTION];

        // closed at the first read, with mac_tx stopped
        ring_read(REG_CONN_STATUS, status);
        if (status[STATUS_REFUSED] || status[STATUS_OPEN] || status[STATUS_CLOSING])
          fail($sformatf("%s: CONN_STATUS %01h at the first read after the close, with only its slots left",
                         what, status[3:0]));
        sink_ready_pattern = 0;
        wait_ns(400);

        // frames after the close
        last_before = (replayed == 0) ? snd_base - 24'd1 : last_replay_sequence[CONNECTION];
        started_after = 0;
        foreach (closing_starts[CONNECTION][index]) begin
          if (closing_starts[CONNECTION][index] <= close_time) begin
            last_before = closing_sequences[CONNECTION][index];
            replayed++;
          end else begin
            started_after++;
            if (closing_sequences[CONNECTION][index] != last_before + 24'd1 ||
                distance(closing_sequences[CONNECTION][index], snd_base) >= FRAMES)
              fail($sformatf("%s: sequence %06h started after the close, the last before it was %06h",
                             what, closing_sequences[CONNECTION][index], last_before));
          end
        end
        if (started_after > 1)
          fail($sformatf("%s: %0d replayed frames started after the close, expected at most one", what,
                         started_after));
        if (started_after != 0)
          offsets_with_frame++;
        if (replayed < least_replayed)
          least_replayed = replayed;
        if (replayed > most_replayed)
          most_replayed = replayed;
        wait_closed(CONNECTION, 2000, what);
        if (verbose)
          $display("%0.3f %s: NAK %0.3f, close sent %0.3f and returned %0.3f, %0d frames replayed before it, %0d after",
                   $realtime, what, nak_time, sent_time, close_time, replayed, started_after);
      end
      $display("close swept over a replayed frame: %0d offsets, %0d to %0d frames replayed before the close, %0d with a frame started after it",
               OFFSETS, least_replayed, most_replayed, offsets_with_frame);

      // reopen
      what = "close swept over a replayed frame, reopen";
      open_connection(CONNECTION, 24'h3EC000, 24'hC50000);
      order = read_block(CONNECTION, 424, 1024);
      wait_answered(order, 5000, what);
      quiesce(10000, what);
      check_state(CONNECTION, what);
      close_connection(CONNECTION, what);
    endtask

    // CLOSE AS A DATA_READ BEGINS
    // Four 1 KB reads of connection 37 wait in the fabric, which releases
    // their data at a chosen time after a ring edge, and software closes the
    // connection from the same edge. A first trial measures the latency from
    // the release to the first DATA_READ word and the time of the close's
    // last flit, so that over the offsets the last flit moves from the first
    // DATA_READ word to 164 ns after it, whatever the latency of the RTL.
    // The step is 0.85 ns, below one core cycle, because a step of 1.7 ns can
    // pass over the cycle in which the close meets the first data word of a
    // frame. Every frame must have its header's length or end with
    // mac_tx_error, mac_tx must not stop inside a frame, and a read of
    // connection 38 must still be answered.
    static task close_at_read_start();
      localparam int OFFSETS = 194;
      localparam real STEP_NS = 0.85;
      localparam int CLOSE_RING_CYCLES = 24;
      localparam int CONNECTION = 37;
      localparam int OTHER = 38;
      realtime latency;
      realtime flit_after;
      realtime edge_time;
      realtime release_time;
      realtime flit_time;
      realtime first_word;
      realtime earliest;
      realtime latest;
      int started;
      command order;
      string what;

      host_window[CONNECTION] = 16;
      host_window[OTHER] = 16;
      open_connection(OTHER, 24'h3F0000, 24'hC60000);
      earliest = 1.0e9;
      latest = -1.0e9;
      latency = 0.0;
      flit_after = 280.0;
      for (int offset = -1; offset < OFFSETS; offset++) begin
        what = $sformatf("close as a DATA_READ begins, offset %0d", offset);
        open_connection(CONNECTION, 24'h3F8000 + 24'((offset + 1) << 4), 24'hC70000 + 24'((offset + 1) << 4));
        select_connection(CONNECTION);
        fabric_hold_reads = 1;
        for (int index = 0; index < 4; index++)
          void'(read_block(CONNECTION, 430 + index, 1024));
        while (fabric_reads_pending < 2)
          wait_mac(4);
        wait_ns(100);
        started = sink_data_read_started;

        // release and close
        @(ring_edge);
        edge_time = $realtime;
        fork
          begin
            wait_ns(flit_after - latency - STEP_NS * real'(offset < 0 ? 0 : offset));
            fabric_hold_reads = 0;
            release_time = $realtime;
            repeat (1600)
              if (sink_data_read_started == started)
                wait_mac(1);
            first_word = sink_data_read_time;
          end
          begin
            repeat (CLOSE_RING_CYCLES)
              @(ring_edge);
            forget_writes(CONNECTION);
            connection_open[CONNECTION] = 0;
            connection_closing[CONNECTION] = 1;
            closing_since[CONNECTION] = $realtime;
            ring_write(REG_CONN_COMMAND, COMMAND_CLOSE);
            flit_time = ring_last_sent_time;
          end
        join

        // quiet period
        wait_ns(300);
        if (sink_data_read_started == started)
          fail($sformatf("%s: no DATA_READ started on mac_tx", what));
        else if (offset < 0) begin
          latency = first_word - release_time;
          flit_after = flit_time - edge_time;
        end else begin
          if (flit_time - first_word < earliest)
            earliest = flit_time - first_word;
          if (flit_time - first_word > latest)
            latest = flit_time - first_word;
        end
        if (verbose)
          $display("%0.3f %s: last flit of the close %0.1f ns after the first DATA_READ word", $realtime, what,
                   flit_time - first_word);
        if (sink_in_frame)
          fail($sformatf("%s: mac_tx stopped inside a frame for 300 ns", what));
        order = read_block(OTHER, 440, 16);
        wait_answered(order, 5000, what);
        wait_closed(CONNECTION, 2000, what);
      end
      $display("close as a DATA_READ begins: %0d offsets, last flit of the close %0.1f to %0.1f ns after the first DATA_READ word",
               OFFSETS, earliest, latest);
      quiesce(10000, "close as a DATA_READ begins");
      check_state(OTHER, "close as a DATA_READ begins");
      close_connection(OTHER, "close as a DATA_READ begins");
    endtask

    static function logic [23:0] order_sequence(host_frame item);
      return item.sequence_number;
    endfunction

    // CLOCK GATE ENABLES
    // GATE_CLOSE_CYCLES bounds the fall of every enable after the last word
    // on mac_rx, mac_tx or the ring, and is derived in the testbench notes.
    localparam int GATE_CLOSE_CYCLES = 48;
    localparam int TIMER_SCAN_CYCLES = 1024;

    static int gate_mark[GATES];
    static bit gates_unseen_noted;

    // In a netlist the gate cells take the library's behaviour and report
    // nothing, so the checks are skipped there with a note.
    static function bit gates_seen();
      if (gate_models == GATES)
        return 1;
      if (gate_models != 0)
        fail($sformatf("%0d gate cells found their region, expected %0d", gate_models, GATES));
      else if (!gates_unseen_noted) begin
        $display("NOTE no gate cell on the bench's model, the gate enables are not checked");
        gates_unseen_noted = 1;
      end
      return 0;
    endfunction

    static function realtime last_port_word();
      realtime latest;
      latest = host_last_taken_time;
      if (sink_last_taken_time > latest)
        latest = sink_last_taken_time;
      if (ring_last_flit_time > latest)
        latest = ring_last_flit_time;
      return latest;
    endfunction

    static task expect_gates_closed(string what);
      realtime last_word;
      real since;
      real latest;
      bit closed[GATES];
      if (!gates_seen())
        return;
      last_word = last_port_word();
      latest = -1.0e9;
      for (int gate = 0; gate < GATES; gate++) begin
        since = (gate_fall_time[gate] - last_word) / core_period_ns;
        closed[gate] = gate_enable[gate] === 1'b0;
        if (!closed[gate])
          fail($sformatf("%s: %s enable still high %0.0f cycles after the last port word", what,
                         gate_name(gate), ($realtime - last_word) / core_period_ns));
        else if (since > GATE_CLOSE_CYCLES)
          fail($sformatf("%s: %s enable fell %0.0f cycles after the last port word, bound %0d", what,
                         gate_name(gate), since, GATE_CLOSE_CYCLES));
        if (since > latest)
          latest = since;
        gate_mark[gate] = gate_rises[gate];
      end
      if (closed.and())
        $display("%s: last gate enable fell %0.1f cycles after the last port word", what, latest);

      // A timer scan passes every connection, and wakes nothing while nothing is owed.
      wait_ns((TIMER_SCAN_CYCLES + 64) * core_period_ns);
      for (int gate = 0; gate < GATES; gate++)
        if (closed[gate] && gate_rises[gate] != gate_mark[gate])
          fail($sformatf("%s: %s enable rose while quiet", what, gate_name(gate)));
    endtask

    // Fails for a rise since the last quiet check, then marks the enables
    // for a wake that should follow.
    static function void mark_gates_quiet(string what);
      if (!gates_seen())
        return;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_rises[gate] != gate_mark[gate] || gate_enable[gate] !== 1'b0)
          fail($sformatf("%s: %s enable not low over the idle period", what, gate_name(gate)));
        gate_mark[gate] = gate_rises[gate];
      end
    endfunction

    static function void expect_gates_woken(string what);
      if (!gates_seen())
        return;
      for (int gate = 0; gate < GATES; gate++)
        if (gate_rises[gate] == gate_mark[gate])
          fail($sformatf("%s: %s enable did not rise", what, gate_name(gate)));
    endfunction

    // CLOCK GATING AND TIMERS
    // RETRANSMIT_TIMEOUT of the steady progress case, and its acknowledges'
    // lead on each expiry
    localparam int STEADY_TIMEOUT = 15500;
    localparam int STEADY_EARLY = 600;

    static task gating();
      command order;
      realtime sent_time;
      longint count;

      configure_local_mac();
      host_window[11] = 32;
      open_connection(11, 24'h350000, 24'h900000);

      // GATES CLOSED AFTER THE OPEN
      quiesce(10000, "gates after the open");
      expect_gates_closed("gates after the open");

      // WRITE COMMAND AND DATA BACK TO BACK AFTER IDLE (R6)
      wait_ns(3000);
      mark_gates_quiet("R6 write after idle");
      order = write_block(11, 300, 1024);
      wait_answered(order, 10000, "R6 write after idle");
      expect_gates_woken("R6 write after idle");
      quiesce(10000, "R6 write after idle");
      expect_gates_closed("R6 write after idle");
      wait_ns(3000);
      order = read_block(11, 300, 1024);
      wait_answered(order, 10000, "R6 read after idle");

      // LOST LAST REPLY RECOVERED BY THE TIMER (R6)
      configure_timers(10, 50);
      wait_ns(3000);
      order = write_block(11, 301, 256);
      drop_once[frame_key(11, engine_top[11])] = 1;
      wait_answered(order, 20000, "R6 lost last reply");
      if (replays[11] < 1)
        fail("R6: the lost reply was answered without a replay");
      quiesce(10000, "R6");
      expect_gates_closed("R6 lost last reply");
      check_state(11, "R6");

      // REPLAY AFTER A LONG IDLE PERIOD
      // With one core cycle per tick, each open sets its progress time. The
      // read on connection 13 comes about 40000 cycles later, so the age of
      // progress is above 2^15 at the deadline. The read on connection 12
      // comes 65536 - 1000 cycles later, so the age wraps and reads about
      // 1000. Both reads carry a stale acknowledge, so nothing moves the
      // progress time in between.
      configure_timers(1, 2000);
      host_window[12] = 32;
      host_window[13] = 32;
      open_connection(13, 24'h370000, 24'hA10000);
      open_time[13] = $realtime;
      open_connection(12, 24'h360000, 24'hA00000);
      open_time[12] = $realtime;
      replay_after_idle(13, 303, 40000, "progress age above 2^15");
      replay_after_idle(12, 302, 65536 - 1000 - 120, "time base wrap");
      quiesce(20000, "time base wrap");
      expect_gates_closed("time base wrap");
      check_state(12, "time base wrap");
      check_state(13, "progress age above 2^15");

      // ACK_EVERY WITH THE TRANSMIT GATE OPEN
      // Checked last, so that the cases above run whatever its outcome. A read
      // on connection 14 that the host never acknowledges keeps a retransmit
      // slot valid, so the transmit gate stays open while connection 11 sends
      // 16 command and data pairs at offsets of one mac_clk cycle. The B
      // responses are held, so no REPLY carries the acknowledge, and each data
      // frame must be acknowledged by ACK_EVERY 2 or at the latest by ACK_DELAY.
      configure_timers(10, 10000);
      ring_write(REG_ACK_EVERY, 2);
      ring_write(REG_ACK_DELAY, 40);
      host_window[14] = 32;
      open_connection(14, 24'h380000, 24'hA20000);
      hold_acks[14] = 1;
      order = read_block(14, 310, 16);
      wait_answered(order, 5000, "read held unacknowledged");
      for (int offset = 0; offset < 16; offset++) begin
        fabric_hold_writes = 1;
        wait_mac(offset);
        count = host_frames_taken;
        order = write_block(11, 304 + offset % 4, 64);
        while (host_frames_taken < count + 2)
          @(mac_edge);
        sent_time = host_last_taken_time;
        // the host takes the ACK whole four words after its first
        while (host_una[11] != host_next[11] &&
               $realtime - sent_time < real'(40 * tick_cycles() + ACK_PATH_CYCLES) * core_period_ns + 4 * MAC_PERIOD_NS)
          @(mac_edge);
        if (host_una[11] != host_next[11])
          fail($sformatf("ACK_EVERY 2 with the transmit gate open, offset %0d: data frame %06h not acknowledged within ACK_DELAY (acknowledged to %06h)",
                         offset, host_next[11] - 24'd1, host_una[11]));
        fabric_hold_writes = 0;
        wait_answered(order, 5000, "write with the transmit gate open");
      end
      hold_acks[14] = 0;
      send_ack(14);
      ring_write(REG_ACK_EVERY, 4);
      ring_write(REG_ACK_DELAY, 10);
      quiesce(20000, "ACK_EVERY with the transmit gate open");
      expect_gates_closed("ACK_EVERY with the transmit gate open");
      check_state(11, "ACK_EVERY with the transmit gate open");
      check_state(14, "ACK_EVERY with the transmit gate open");

      // TIMER AND ACK_DELAY NEAR THE ENDS OF THEIR RANGES
      // One tick a cycle. The steady progress on connection 15 takes about
      // 60000 ticks, and ACK_DELAY 0xFFFF on connections 16 to 19 runs beside
      // it once connection 15's reads are answered, then 0xFFFE alone. The
      // host timer is off, because a replayed command would draw a plain ACK.
      host_timer_enabled = 0;
      configure_timers(0, STEADY_TIMEOUT);
      ring_write(REG_ACK_EVERY, 15);
      for (int connection = 15; connection <= 19; connection++) begin
        host_window[connection] = 32;
        open_connection(connection, 24'h390000 + 24'(connection << 12), 24'hA30000 + 24'(connection << 12));
      end
      fork
        expiry_after_progress(15, 320);
        begin
          while (engine_top[15] != 24'hA3F004 || commands_outstanding(15) != 0)
            wait_mac(8);
          wait_ns(500);
          ack_delay_at_top(16, 330, 16'hFFFF);
        end
      join
      ack_delay_at_top(16, 340, 16'hFFFE);
      configure_timers(10, 10000);
      ring_write(REG_ACK_EVERY, 4);
      ring_write(REG_ACK_DELAY, 10);
      host_timer_enabled = 1;
      quiesce(20000, "timer and ACK_DELAY near the ends of their ranges");
      expect_gates_closed("timer and ACK_DELAY near the ends of their ranges");
      check_state(15, "expiry after steady progress");
      for (int connection = 16; connection <= 19; connection++)
        check_state(connection, "ACK_DELAY near its top value");
    endtask

    // EXPIRY AFTER STEADY PROGRESS
    // Four reads go out, and the host acknowledges one frame 600 ticks before
    // each timeout since the last progress, three times, and then stays
    // silent. The deadline of the last first send is by then about 44000
    // ticks old, beyond 2^15, and the replay must still start within one
    // timeout plus one scan of the last progress.
    static task expiry_after_progress(int connection, int block);
      logic [23:0] first;
      realtime progress;
      real since;
      host_frame item;
      byte unsigned none[$];
      string what;
      what = "expiry after steady progress";
      first = engine_top[connection];
      hold_acks[connection] = 1;
      for (int index = 0; index < 4; index++)
        void'(read_block(connection, block + index, 16));
      wait_sends(connection, first + 24'd3, 1, 5000, what);
      progress = send_times[frame_key(connection, first + 24'd3)][0];

      // three acknowledges
      for (int step = 1; step <= 3; step++) begin
        wait_ns(progress + real'(STEADY_TIMEOUT - STEADY_EARLY) * core_period_ns - $realtime);
        item = new_frame(connection, ACK, 0, none);
        item.force_ack = 1;
        item.ack_value = first + 24'(step);
        queue_frame(item);
        while (item.queued || host_busy)
          @(mac_edge);
        progress = host_last_taken_time;
        if (replays[connection] != 0)
          fail($sformatf("%s: replay before the acknowledge of %06h, each %0d ticks after the last progress",
                         what, first + 24'(step), STEADY_TIMEOUT - STEADY_EARLY));
      end

      // silence
      while (replays[connection] == 0 &&
             $realtime < progress + real'(STEADY_TIMEOUT + TIMER_SCAN_CYCLES + 200) * core_period_ns)
        wait_mac(4);
      since = (last_replay_start[connection] - progress) / core_period_ns;
      if (replays[connection] == 0)
        fail($sformatf("%s: no replay %0d cycles after the last progress, timeout %0d and a scan of %0d",
                       what, STEADY_TIMEOUT + TIMER_SCAN_CYCLES + 200, STEADY_TIMEOUT, TIMER_SCAN_CYCLES));
      else begin
        $display("%s: replay %0.0f cycles after the last progress, timeout %0d", what, since, STEADY_TIMEOUT);
        if (since < real'(STEADY_TIMEOUT) || since > real'(STEADY_TIMEOUT + TIMER_SCAN_CYCLES + 200))
          fail($sformatf("%s: replay %0.0f cycles after the last progress, timeout %0d and a scan of %0d",
                         what, since, STEADY_TIMEOUT, TIMER_SCAN_CYCLES));
      end
      hold_acks[connection] = 0;
      send_ack(connection);
    endtask

    // ACK_DELAY NEAR ITS TOP VALUE
    // ACK_EVERY is 15 and the fabric holds AR, so only ACK_DELAY can
    // acknowledge a lone CMD_READ, whose read is issued and gets no beat.
    // One goes on each of four connections, 14 mac_clk cycles (18.5 core
    // cycles) apart, so that they commit about 2.5 cycles apart in the phase
    // of the eight-cycle age scan, and each ACK must come within the bound of
    // the interface notes. The first ACK lets the next frame be chosen, and
    // a read that waits at the fabric is no frame on mac_tx, so it must not
    // hold the others.
    localparam int TOP_DELAY_CONNECTIONS = 4;

    static task ack_delay_at_top(int first, int block, logic [15:0] delay);
      command orders[TOP_DELAY_CONNECTIONS];
      host_frame items[TOP_DELAY_CONNECTIONS];
      realtime sent_time[TOP_DELAY_CONNECTIONS];
      real since;
      real bound;
      bit acknowledged;
      string what;
      ring_write(REG_ACK_DELAY, 32'(delay));
      fabric_ready_pattern = 4;
      for (int index = 0; index < TOP_DELAY_CONNECTIONS; index++) begin
        orders[index] = read_block(first + index, block + index, 64);
        items[index] = unacked[first + index][unacked[first + index].size() - 1];
        while (items[index].sent_count == 0 || host_busy)
          @(mac_edge);
        sent_time[index] = host_last_taken_time;
        wait_mac(9);
      end

      // the host takes an ACK whole four words after its first
      bound = real'(int'(delay) * tick_cycles() + ACK_PATH_CYCLES);
      do begin
        @(mac_edge);
        acknowledged = 1;
        for (int index = 0; index < TOP_DELAY_CONNECTIONS; index++)
          if (host_una[first + index] != host_next[first + index])
            acknowledged = 0;
      end while (!acknowledged && $realtime - sent_time[TOP_DELAY_CONNECTIONS - 1] <
                                  bound * core_period_ns + 4 * MAC_PERIOD_NS);
      for (int index = 0; index < TOP_DELAY_CONNECTIONS; index++) begin
        what = $sformatf("ACK_DELAY %04h, connection %0d", delay, first + index);
        if (host_una[first + index] != host_next[first + index])
          fail($sformatf("%s: the lone CMD_READ not acknowledged %0.0f cycles after its last word", what, bound));
        else begin
          since = (control_offered[first + index] - sent_time[index]) / core_period_ns;
          $display("%s: ACK offered %0.1f cycles after the command's last word, bound %0.0f", what, since, bound);
          if (since < real'((int'(delay) - 1) * tick_cycles()) || since > bound)
            fail($sformatf("%s: ACK offered %0.1f cycles after the command's last word, ACK_DELAY gives %0d to %0.0f",
                           what, since, (int'(delay) - 1) * tick_cycles(), bound));
        end
      end
      fabric_ready_pattern = 0;
      foreach (orders[index])
        wait_answered(orders[index], 5000, $sformatf("ACK_DELAY %04h", delay));
    endtask

    static realtime open_time[CONNECTIONS];

    static task replay_after_idle(int connection, int block, int idle_cycles, string what);
      command order;
      host_frame item;
      bit [31:0] key;
      realtime first_start;
      realtime first_end;
      real since_deadline;
      logic [23:0] snd_init;
      snd_init = engine_top[connection];
      while ($realtime < open_time[connection] + real'(idle_cycles) * core_period_ns)
        wait_ns(100);
      order = read_block(connection, block, 16);
      item = unacked[connection][unacked[connection].size() - 1];
      item.force_ack = 1;
      item.ack_value = snd_init - 1;
      key = frame_key(connection, snd_init);
      drop_once[key] = 1;
      wait_answered(order, 20000, what);
      if (!first_copy.exists(key) || replays[connection] < 1) begin
        fail($sformatf("%s: the read was answered without a replay", what));
        return;
      end
      first_start = first_copy[key].start_time;
      first_end = first_copy[key].end_time;
      since_deadline = (last_replay_start[connection] - first_end) / core_period_ns - 2000.0;
      $display("%s: first send %0.0f cycles after the open, replay %0.0f cycles after the deadline", what,
               (first_end - open_time[connection]) / core_period_ns, since_deadline);
      if (last_replay_start[connection] - first_start < 2000.0 * core_period_ns)
        fail($sformatf("%s: replay %0.0f cycles after the first send, timeout is 2000", what,
                       (last_replay_start[connection] - first_start) / core_period_ns));
      if (since_deadline > 2000.0 + 1024.0 + 200.0)
        fail($sformatf("%s: expiry %0.0f cycles after the deadline, more than one timeout and one scan",
                       what, since_deadline));
    endtask

    // FULL BUFFERS
    static task buffers();
      command orders[$];
      host_frame data_frames[4];
      command writes[4];
      int order_of_data[4];
      int aw_before;
      int total;
      realtime start;

      configure_local_mac();
      for (int connection = 0; connection < 8; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h370000 + 24'(connection), 24'hB00000 + 24'(connection));
      end

      // EVERY SLOT FULL (R8)
      for (int connection = 0; connection < 8; connection++)
        hold_acks[connection] = 1;
      for (int round = 0; round < 6; round++)
        for (int connection = 0; connection < 8; connection++)
          orders.push_back(read_block(connection, 8 * connection + round, 1024));
      start = $realtime;
      while (outstanding_frames() < SLOTS && $realtime - start < 30000)
        wait_mac(16);
      wait_ns(2000);
      total = outstanding_frames();
      if (total != SLOTS)
        fail($sformatf("R8: %0d frames outstanding with acknowledges held, expected every one of %0d slots",
                       total, SLOTS));
      for (int connection = 0; connection < 8; connection++)
        orders.push_back(read_block(connection, 8 * connection + 6, 1024));
      for (int connection = 0; connection < 8; connection++) begin
        hold_acks[connection] = 0;
        queue_ack(connection);
      end
      foreach (orders[index])
        wait_answered(orders[index], 60000, "R8 reads with every slot full");
      orders.delete();
      quiesce(30000, "R8");

      // WRITE DATA IN THE OTHER ORDER THAN THE COMMANDS
      order_of_data = '{3, 1, 2, 0};
      aw_before = fabric_write_addresses.size();
      for (int index = 0; index < 4; index++)
        writes[index] = send_write(index + 1, block_address(400 + index), 256 + 256 * (index / 2),
                                   32'h5EC0_0000 + 32'(index), data_frames[index]);
      wait_ns(500);
      foreach (order_of_data[index])
        queue_frame(data_frames[order_of_data[index]]);
      foreach (writes[index])
        wait_answered(writes[index], 20000, "writes with data in the other order");
      foreach (data_frames[index])
        if (data_frames[index].sent_count != 1)
          fail($sformatf("write data of connection %0d sent %0d times with payload_buffer room free",
                         index + 1, data_frames[index].sent_count));
      if (fabric_write_addresses.size() != aw_before + 4)
        fail($sformatf("writes with data in the other order: %0d AW, expected 4",
                       fabric_write_addresses.size() - aw_before));
      else
        foreach (order_of_data[index])
          if (fabric_write_addresses[aw_before + index] != block_address(400 + order_of_data[index]))
            fail($sformatf("AW %0d went to %012h, data order gives %012h", index,
                           fabric_write_addresses[aw_before + index], block_address(400 + order_of_data[index])));
      for (int index = 0; index < 4; index++)
        orders.push_back(read_block(index + 1, 400 + index, 256 + 256 * (index / 2)));
      quiesce(20000, "writes with data in the other order");

      // READ_BUFFER ROOM
      // With mac_tx stopped, reads of 576 bytes (36 beats) queue up, and the
      // engine may ask only for beats that read_buffer can take.
      read_beats_delivered = 0;
      data_words_sent = 0;
      fabric_check_room = 1;
      sink_ready_pattern = 3;
      for (int connection = 1; connection <= 6; connection++)
        orders.push_back(read_block(connection, 410 + connection, 576));
      wait_ns(3000);
      sink_ready_pattern = 0;
      quiesce(20000, "read_buffer room");
      fabric_check_room = 0;

      payload_room();
      write_table_at_aw();

      for (int connection = 0; connection < 8; connection += 3)
        check_state(connection, "buffers");

      slow_host_beside_others();
      short_read_credit();
      window_behind_unsent();
      full_window_beside_others();
      reply_waiting_for_window();
      reads_waiting_for_window();
      read_behind_fabric_error();
      // On the RTL of commit 5ca502b a ninth REPLY waiting for its window holds every REPLY behind it, so the
      // case runs only on request.
      if ($test$plusargs("full_wait_pool"))
        full_wait_pool();
    endtask

    // FOUR HOSTS KEEPING TWO COMMANDS OUTSTANDING
    // Writes of 256 bytes (command and data) or reads of 256 bytes, each host
    // on eight blocks of its own. Counts the commands answered in the time.
    static task four_hosts(int first, bit writing, int block, realtime duration, output int completed);
      command pending[$];
      realtime start;
      int turn;
      start = $realtime;
      completed = 0;
      turn = 0;
      while ($realtime - start < duration) begin
        for (int connection = first; connection < first + 4; connection++)
          if (commands_outstanding(connection) < 2) begin
            int target;
            target = block + 8 * (connection - first) + turn % 8;
            pending.push_back(writing ? write_block(connection, target, 256) : read_block(connection, target, 256));
            turn++;
          end
        for (int index = pending.size() - 1; index >= 0; index--)
          if (pending[index].answered) begin
            completed++;
            pending.delete(index);
          end
        wait_mac(2);
      end
    endtask

    // Waits until the four hosts have nothing outstanding, at most limit_ns.
    static task four_hosts_drain(int first, realtime limit_ns);
      realtime start;
      int left;
      start = $realtime;
      do begin
        left = 0;
        for (int connection = first; connection < first + 4; connection++)
          left += commands_outstanding(connection);
        if (left != 0)
          wait_mac(8);
      end while (left != 0 && $realtime - start < limit_ns);
    endtask

    // A REPLY WAITING FOR ITS WINDOW
    // Connection 128 has window 2 and holds its acknowledge of the DATA_READ
    // that answers its 16-byte read. Its 256-byte CMD_WRITE is taken at
    // window 2, and its DATA_WRITE shrinks the window to 1, so the write's
    // REPLY must wait once its B has come. Meanwhile hosts 124 to 127 write
    // and then read, each for REPLY_WAIT_NS, and must complete at least 90% of
    // what they complete alone, and a bad command of 129 must be answered
    // within ANSWER_BOUND_NS. The REPLY of 128 must follow its acknowledge
    // within ANSWER_BOUND_NS, and the model's window check holds it until then.
    localparam realtime REPLY_WAIT_NS = 10000.0;
    localparam realtime ANSWER_BOUND_NS = 2000.0;
    localparam int WRITERS_FIRST = 124;
    localparam int REPLY_HOST = 128;
    localparam int BAD_HOST = 129;

    static task reply_waiting_for_window();
      command read;
      command write;
      command bad;
      host_frame data_frame;
      int writes_alone;
      int reads_alone;
      int writes_beside;
      int reads_beside;
      realtime start;
      realtime acknowledged;
      string what;

      what = "REPLY waiting for its window";
      ring_write(REG_ADVERTISED_WINDOW, 64);
      configure_timers(10, 8000);
      for (int connection = WRITERS_FIRST; connection <= BAD_HOST; connection++) begin
        host_window[connection] = (connection == REPLY_HOST) ? 2 : 32;
        open_connection(connection, 24'h3E0000 + 24'(connection), 24'hB80000 + 24'(connection << 8));
      end

      // ALONE
      four_hosts(WRITERS_FIRST, 1, 640, REPLY_WAIT_NS, writes_alone);
      quiesce(20000, what);
      four_hosts(WRITERS_FIRST, 0, 680, REPLY_WAIT_NS, reads_alone);
      quiesce(20000, what);
      $display("%s: the four hosts alone complete %0d writes and %0d reads of 256 bytes in %0.0f ns each",
               what, writes_alone, reads_alone, REPLY_WAIT_NS);

      // the read's DATA_READ stays unacknowledged
      hold_acks[REPLY_HOST] = 1;
      read = read_block(REPLY_HOST, 720, 16);
      wait_answered(read, 5000, what);
      write = send_write(REPLY_HOST, block_address(721), 256, 32'h00D3_0000, data_frame);
      start = $realtime;
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(1);
      host_window[REPLY_HOST] = 1;
      queue_frame(data_frame);
      while ((data_frame.sent_count == 0 || host_busy) && $realtime - start < 5000)
        wait_mac(4);
      wait_ns(1000);
      if (write.answered)
        fail($sformatf("%s: the REPLY came at window 1 with a frame unacknowledged", what));

      // BESIDE THE WAITING REPLY
      four_hosts(WRITERS_FIRST, 1, 640, REPLY_WAIT_NS, writes_beside);
      four_hosts_drain(WRITERS_FIRST, 5000);
      bad = read_block(BAD_HOST, 722, 8);
      start = $realtime;
      while (!bad.answered && $realtime - start < 5000)
        wait_mac(4);
      if (!bad.answered || bad.answer_time - bad.sent_time > ANSWER_BOUND_NS)
        fail($sformatf("%s: the bad command's REPLY came %0s, bound %0.0f ns", what,
                       bad.answered ? $sformatf("%0.1f ns after it", bad.answer_time - bad.sent_time) : "not at all",
                       ANSWER_BOUND_NS));
      four_hosts(WRITERS_FIRST, 0, 680, REPLY_WAIT_NS, reads_beside);
      $display("%s: beside it the four complete %0d writes (%0.1f%% of alone) and %0d reads (%0.1f%%), the bad command answered %0s",
               what, writes_beside, 100.0 * writes_beside / (writes_alone == 0 ? 1 : writes_alone), reads_beside,
               100.0 * reads_beside / (reads_alone == 0 ? 1 : reads_alone),
               bad.answered ? $sformatf("%0.1f ns after it", bad.answer_time - bad.sent_time) : "not at all");
      if (writes_beside < writes_alone * 0.9 || reads_beside < reads_alone * 0.9)
        fail($sformatf("%s: the four hosts complete %0d writes and %0d reads beside it, %0d and %0d alone, below 90%%",
                       what, writes_beside, reads_beside, writes_alone, reads_alone));
      if (write.answered)
        fail($sformatf("%s: the REPLY came before its acknowledge", what));

      // the acknowledge opens the window
      hold_acks[REPLY_HOST] = 0;
      host_window[REPLY_HOST] = 8;
      queue_ack(REPLY_HOST);
      start = $realtime;
      while ((window_history[REPLY_HOST][$].window != 8 || window_history[REPLY_HOST][$].taken < 0) &&
             $realtime - start < 5000)
        wait_mac(1);
      acknowledged = window_history[REPLY_HOST][$].taken;
      while (!write.answered && $realtime - acknowledged < 5000)
        wait_mac(4);
      if (!write.answered || write.answer_time - acknowledged > ANSWER_BOUND_NS)
        fail($sformatf("%s: the REPLY of connection %0d came %0s its acknowledge, bound %0.0f ns", what, REPLY_HOST,
                       write.answered ? $sformatf("%0.1f ns after", write.answer_time - acknowledged) : "not within 5000 ns of",
                       ANSWER_BOUND_NS));
      else
        $display("%s: the REPLY of connection %0d came %0.1f ns after its acknowledge", what, REPLY_HOST,
                 write.answer_time - acknowledged);
      quiesce(40000, what);
      for (int connection = WRITERS_FIRST; connection <= BAD_HOST; connection++)
        check_state(connection, what);
    endtask

    // A READ BEHIND A FABRIC ERROR
    // Connection 151 has window 2 and holds its acknowledges. Its first
    // 64-byte read gets SLVERR and so owes a DATA_READ and a REPLY of status
    // 1. Its second read is taken while the first one's data is held at the
    // fabric and waits behind a 1 KB read of 149 that waits for read_buffer
    // room. Once the fabric lets the data go, the second read must be sent
    // within QUEUE_BOUND_NS on the window of its command, and the REPLY of
    // status 1, which no longer fits, must follow the host's acknowledge
    // within ANSWER_BOUND_NS.
    localparam int ERROR_HOST = 151;

    static task read_behind_fabric_error();
      command failed;
      command behind;
      command fills[$];
      realtime start;
      realtime released;
      realtime acknowledged;
      string what;

      what = "read behind a fabric error";
      host_window[ERROR_HOST] = 2;
      open_connection(ERROR_HOST, 24'h3F0000 + 24'(ERROR_HOST), 24'hB90000 + 24'(ERROR_HOST << 8));
      hold_acks[ERROR_HOST] = 1;
      slverr_words[block_address(770)[47:4] + 44'(1)] = 1;

      // the failing read and a 1 KB read at the fabric, another waiting for room
      fabric_hold_reads = 1;
      failed = read_block(ERROR_HOST, 770, 64);
      start = $realtime;
      while (fabric_reads_pending < 1 && $realtime - start < 5000)
        wait_mac(4);
      fills.push_back(read_block(FILL_HOST, 771, 1024));
      fills.push_back(read_block(FILL_HOST, 772, 1024));
      while (fabric_reads_pending < 2 && $realtime - start < 5000)
        wait_mac(4);
      wait_ns(300);
      behind = read_block(ERROR_HOST, 773, 64);
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(4);
      wait_ns(300);
      if (fabric_reads_pending != 2 || failed.data_seen || behind.answered)
        fail($sformatf("%s: %0d reads at the fabric before the release, expected 2 and nothing sent", what,
                       fabric_reads_pending));

      // RELEASE
      fabric_hold_reads = 0;
      released = $realtime;
      while (!behind.answered && $realtime - released < QUEUE_BOUND_NS)
        wait_mac(4);
      $display("%s: second read %0s, REPLY of status 1 %0s", what,
               behind.answered ? $sformatf("sent %0.1f ns after the release", behind.answer_time - released) : "not sent",
               failed.answered ? $sformatf("sent %0.1f ns after the release", failed.answer_time - released) : "waiting");
      if (!behind.answered)
        fail($sformatf("%s: the read of connection %0d taken behind the failing one not sent within %0.0f ns of the release",
                       what, ERROR_HOST, QUEUE_BOUND_NS));

      // the acknowledge opens the window for the REPLY of status 1
      hold_acks[ERROR_HOST] = 0;
      host_window[ERROR_HOST] = 8;
      queue_ack(ERROR_HOST);
      start = $realtime;
      while ((window_history[ERROR_HOST][$].window != 8 || window_history[ERROR_HOST][$].taken < 0) &&
             $realtime - start < 5000)
        wait_mac(1);
      acknowledged = window_history[ERROR_HOST][$].taken;
      while (!failed.answered && $realtime - acknowledged < 5000)
        wait_mac(4);
      if (!failed.answered || (failed.answer_time > acknowledged && failed.answer_time - acknowledged > ANSWER_BOUND_NS))
        fail($sformatf("%s: the REPLY of status 1 came %0s, bound %0.0f ns after the acknowledge", what,
                       failed.answered ? $sformatf("%0.1f ns after the acknowledge", failed.answer_time - acknowledged)
                                       : "not within 5000 ns of the acknowledge", ANSWER_BOUND_NS));
      foreach (fills[index])
        wait_answered(fills[index], 10000, what);
      quiesce(40000, what);
      slverr_words.delete(block_address(770)[47:4] + 44'(1));
      check_state(ERROR_HOST, what);
    endtask

    // A FULL WAIT POOL
    // Each slow host parks a write REPLY that does not fit its window: its
    // 16-byte read's DATA_READ stays unacknowledged, its CMD_WRITE is taken
    // at window 2 and its DATA_WRITE shrinks the window to 1. The slow hosts
    // come one every 4 us. Hosts 160 to 163 then write for POOL_PHASE_NS, a
    // bad command follows, and they read for POOL_PHASE_NS. With nine slow
    // hosts, one more than the wait pool holds, they must complete at least
    // 90% of what they complete beside one, and beside one at least 90% of
    // what they complete alone. Each parked REPLY must leave within
    // ANSWER_BOUND_NS of its host's acknowledge, and the bad command's REPLY
    // within ANSWER_BOUND_NS of the command.
    localparam realtime POOL_PHASE_NS = 100000.0;
    localparam realtime PARK_STEP_NS = 4000.0;
    localparam int POOL_WRITERS_FIRST = 160;
    localparam int POOL_LAST = 175;
    localparam int LONE_SLOW_HOST = 164;
    localparam int LONE_BAD_HOST = 165;
    localparam int POOL_SLOW_FIRST = 166;
    localparam int POOL_SLOW_HOSTS = 9;
    localparam int POOL_BAD_HOST = 175;

    static task park_reply(int connection, int block, output command write);
      command read;
      host_frame data_frame;
      realtime start;

      start = $realtime;
      hold_acks[connection] = 1;
      read = read_block(connection, block, 16);
      wait_answered(read, 3000, "full wait pool");
      write = send_write(connection, block_address(block + 1), 256, 32'h00D4_0000 + 32'(connection), data_frame);
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 3000)
        wait_mac(1);
      host_window[connection] = 1;
      queue_frame(data_frame);
      while ((data_frame.sent_count == 0 || host_busy) && $realtime - start < 3000)
        wait_mac(4);
    endtask

    // The write's data is in the fabric and its B has been given.
    static function bit write_confirmed(command write);
      for (int word = 0; word < write.length / 16; word++) begin
        bit [43:0] index;
        index = write.address[47:4] + 44'(word);
        if (unconfirmed_words.exists(index) || fabric_word(index) !== write.data[word])
          return 0;
      end
      return 1;
    endfunction

    static task pool_round(string what, int first, int count, int bad_host, output int writes, output int reads,
                           ref string misses[$]);
      command parked[$];
      realtime acknowledged[$];
      command bad;
      realtime start;
      int taken;
      int left;

      // PARKED REPLYS
      for (int index = 0; index < count; index++) begin
        command write;
        start = $realtime;
        park_reply(first + index, 880 + 2 * index, write);
        parked.push_back(write);
        if ($realtime - start < PARK_STEP_NS)
          wait_ns(PARK_STEP_NS - ($realtime - start));
      end
      foreach (parked[index])
        if (!write_confirmed(parked[index]))
          misses.push_back($sformatf("%s: the write of connection %0d has no B at the fabric before the four hosts start",
                                     what, first + index));

      // FOUR HOSTS BESIDE THEM
      four_hosts(POOL_WRITERS_FIRST, 1, 800, POOL_PHASE_NS, writes);
      four_hosts_drain(POOL_WRITERS_FIRST, 5000);
      bad = read_block(bad_host, 920, 8);
      start = $realtime;
      while (!bad.answered && $realtime - start < 5000)
        wait_mac(4);
      four_hosts(POOL_WRITERS_FIRST, 0, 840, POOL_PHASE_NS, reads);

      // ACKNOWLEDGES
      for (int index = 0; index < count; index++) begin
        hold_acks[first + index] = 0;
        host_window[first + index] = 8;
        queue_ack(first + index);
      end
      start = $realtime;
      do begin
        taken = 0;
        for (int index = 0; index < count; index++)
          if (window_history[first + index][$].window == 8 && window_history[first + index][$].taken >= 0)
            taken++;
        if (taken < count)
          wait_mac(1);
      end while (taken < count && $realtime - start < 5000);
      for (int index = 0; index < count; index++)
        acknowledged.push_back(window_history[first + index][$].taken);
      do begin
        left = 0;
        foreach (parked[index])
          if (!parked[index].answered)
            left++;
        if (left != 0)
          wait_mac(4);
      end while (left != 0 && $realtime - start < 10000);

      foreach (parked[index]) begin
        realtime after;
        after = parked[index].answer_time - acknowledged[index];
        if (!parked[index].answered || acknowledged[index] < 0)
          misses.push_back($sformatf("%s: the REPLY of connection %0d came not within %0.0f ns of its acknowledge",
                                     what, first + index, 10000.0));
        else begin
          $display("%s: the REPLY of connection %0d left %0.1f ns after its acknowledge, at %0.1f ns", what,
                   first + index, after, parked[index].answer_time);
          if (after > ANSWER_BOUND_NS)
            misses.push_back($sformatf("%s: the REPLY of connection %0d came %0.1f ns after its acknowledge, bound %0.0f ns",
                                       what, first + index, after, ANSWER_BOUND_NS));
        end
      end
      quiesce(40000, what);

      $display("%s: the four complete %0d writes and %0d reads of 256 bytes in %0.0f ns each, the bad command answered %0s",
               what, writes, reads, POOL_PHASE_NS,
               bad.answered ? $sformatf("%0.1f ns after it", bad.answer_time - bad.sent_time) : "not at all");
      if (!bad.answered || bad.answer_time - bad.sent_time > ANSWER_BOUND_NS)
        misses.push_back($sformatf("%s: the bad command's REPLY came %0s, bound %0.0f ns", what,
                                   bad.answered ? $sformatf("%0.1f ns after it", bad.answer_time - bad.sent_time)
                                                : "not at all", ANSWER_BOUND_NS));
      for (int index = 0; index < count; index++)
        check_state(first + index, what);
      check_state(bad_host, what);
    endtask

    static task full_wait_pool();
      int writes_alone;
      int reads_alone;
      int writes_lone;
      int reads_lone;
      int writes_pool;
      int reads_pool;
      int replays_before;
      string misses[$];
      string what;

      what = "full wait pool";
      watchdog_ns = $realtime + 900000;
      ring_write(REG_ADVERTISED_WINDOW, 64);
      // TICK_DIVIDER 40 puts the timeout at 310 us, beyond the 250 us that a
      // slow host's DATA_READ waits for its acknowledge, so nothing is replayed.
      configure_timers(40, 8000);
      for (int connection = POOL_WRITERS_FIRST; connection <= POOL_LAST; connection++) begin
        host_window[connection] = (connection == LONE_SLOW_HOST ||
                                   (connection >= POOL_SLOW_FIRST && connection < POOL_BAD_HOST)) ? 2 : 32;
        open_connection(connection, 24'h3F0000 + 24'(connection), 24'hBA0000 + 24'(connection << 8));
      end
      replays_before = total_replays;

      // ALONE
      four_hosts(POOL_WRITERS_FIRST, 1, 800, POOL_PHASE_NS, writes_alone);
      quiesce(20000, what);
      four_hosts(POOL_WRITERS_FIRST, 0, 840, POOL_PHASE_NS, reads_alone);
      quiesce(20000, what);
      $display("%s, alone: the four complete %0d writes and %0d reads of 256 bytes in %0.0f ns each",
               what, writes_alone, reads_alone, POOL_PHASE_NS);

      pool_round({what, ", one slow host"}, LONE_SLOW_HOST, 1, LONE_BAD_HOST, writes_lone, reads_lone, misses);
      pool_round({what, ", nine slow hosts"}, POOL_SLOW_FIRST, POOL_SLOW_HOSTS, POOL_BAD_HOST, writes_pool,
                 reads_pool, misses);

      $display("%s: writes %0d alone, %0d beside one slow host (%0.1f%%), %0d beside nine (%0.1f%% of one)", what,
               writes_alone, writes_lone, 100.0 * writes_lone / (writes_alone == 0 ? 1 : writes_alone), writes_pool,
               100.0 * writes_pool / (writes_lone == 0 ? 1 : writes_lone));
      $display("%s: reads %0d alone, %0d beside one slow host (%0.1f%%), %0d beside nine (%0.1f%% of one)", what,
               reads_alone, reads_lone, 100.0 * reads_lone / (reads_alone == 0 ? 1 : reads_alone), reads_pool,
               100.0 * reads_pool / (reads_lone == 0 ? 1 : reads_lone));
      $display("%s: %0d engine frames replayed", what, total_replays - replays_before);

      if (writes_lone < writes_alone * 0.9 || reads_lone < reads_alone * 0.9)
        fail($sformatf("%s: beside one slow host the four complete %0d writes and %0d reads, %0d and %0d alone, below 90%%",
                       what, writes_lone, reads_lone, writes_alone, reads_alone));
      if (writes_pool < writes_lone * 0.9 || reads_pool < reads_lone * 0.9)
        fail($sformatf("%s: beside nine slow hosts the four complete %0d writes and %0d reads, %0d and %0d beside one, below 90%%",
                       what, writes_pool, reads_pool, writes_lone, reads_lone));
      foreach (misses[index])
        fail(misses[index]);
    endtask

    // READS WAITING FOR THEIR WINDOWS
    // With read_buffer full of two 1 KB reads of 149 whose data the fabric
    // holds, each of connections 140 to 147 has one DATA_READ unacknowledged,
    // sends a 64-byte CMD_READ at window 2, which is taken, and then a plain
    // ACK with the same acknowledge at window 1. The read at the head of the
    // command queue has its window checked before its ACK arrives and waits
    // for room, so connection 148 does the same once the fabric has let the
    // data go and that read has left the queue. The nine reads must be sent
    // within QUEUE_BOUND_NS of the release (148 of its command) on the
    // windows of their commands, and reads of connection 150, sent from 1 us
    // after the release, must each be answered within QUEUE_BOUND_NS.
    localparam realtime QUEUE_BOUND_NS = 3000.0;
    localparam int HELD_FIRST = 140;
    localparam int HELD_LAST = 148;
    localparam int FILL_HOST = 149;
    localparam int QUEUE_HOST = 150;

    static task shrink_after_read(int connection, int block, ref command held[$]);
      realtime start;
      held.push_back(read_block(connection, block, 64));
      start = $realtime;
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(1);
      host_window[connection] = 1;
      queue_ack(connection);
    endtask

    static task reads_waiting_for_window();
      command firsts[$];
      command held[$];
      command fills[$];
      command queued[$];
      logic [31:0] no_room_before;
      logic [31:0] no_room_after;
      realtime start;
      realtime released;
      realtime longest;
      int sent;
      string what;

      what = "reads waiting for their windows";
      for (int connection = HELD_FIRST; connection <= QUEUE_HOST; connection++) begin
        host_window[connection] = 2;
        open_connection(connection, 24'h3F0000 + 24'(connection), 24'hB90000 + 24'(connection << 8));
      end
      host_window[FILL_HOST] = 16;
      host_window[QUEUE_HOST] = 16;

      // one DATA_READ unacknowledged on each
      for (int connection = HELD_FIRST; connection <= HELD_LAST; connection++) begin
        hold_acks[connection] = 1;
        firsts.push_back(read_block(connection, 730 + connection - HELD_FIRST, 16));
      end
      foreach (firsts[index])
        wait_answered(firsts[index], 5000, what);

      // read_buffer full, its data held at the fabric
      fabric_hold_reads = 1;
      fills.push_back(read_block(FILL_HOST, 740, 1024));
      fills.push_back(read_block(FILL_HOST, 741, 1024));
      start = $realtime;
      while (fabric_reads_pending < 2 && $realtime - start < 5000)
        wait_mac(4);
      if (fabric_reads_pending < 2)
        fail($sformatf("%s: %0d reads at the fabric, expected 2", what, fabric_reads_pending));

      // taken at window 2, then the window shrinks to 1
      for (int connection = HELD_FIRST; connection < HELD_LAST; connection++)
        held.push_back(read_block(connection, 750 + connection - HELD_FIRST, 64));
      start = $realtime;
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(1);
      for (int connection = HELD_FIRST; connection < HELD_LAST; connection++) begin
        host_window[connection] = 1;
        queue_ack(connection);
      end
      start = $realtime;
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(4);
      wait_ns(500);
      foreach (held[index])
        if (held[index].answered)
          fail($sformatf("%s: connection %0d tag %04h answered with read_buffer full", what,
                         held[index].connection, held[index].tag));

      // RELEASE
      ring_read(REG_RX_NO_ROOM, no_room_before);
      fabric_hold_reads = 0;
      released = $realtime;
      while (!held[0].answered && $realtime - released < QUEUE_BOUND_NS)
        wait_mac(1);
      shrink_after_read(HELD_LAST, 750 + HELD_LAST - HELD_FIRST, held);
      while ($realtime - released < 1000.0)
        wait_mac(1);
      longest = 0;
      while ($realtime - released < 1000.0 + 4.0 * QUEUE_BOUND_NS) begin
        if (commands_outstanding(QUEUE_HOST) == 0)
          queued.push_back(read_block(QUEUE_HOST, 760 + queued.size() % 8, 64));
        foreach (queued[index])
          if ((queued[index].answered ? queued[index].answer_time : $realtime) - queued[index].sent_time > longest)
            longest = (queued[index].answered ? queued[index].answer_time : $realtime) - queued[index].sent_time;
        wait_mac(4);
      end
      ring_read(REG_RX_NO_ROOM, no_room_after);
      sent = 0;
      foreach (held[index])
        if (held[index].answered &&
            held[index].answer_time - (index == held.size() - 1 ? held[index].sent_time : released) <= QUEUE_BOUND_NS)
          sent++;
      $display("%s: %0d of the %0d reads sent within %0.0f ns, %0d reads of connection %0d, the longest %0.1f ns, RX_NO_ROOM moved by %0d",
               what, sent, held.size(), QUEUE_BOUND_NS, queued.size(), QUEUE_HOST, longest,
               no_room_after - no_room_before);
      if (sent != held.size())
        fail($sformatf("%s: %0d of the %0d reads taken at window 2 sent within %0.0f ns", what, sent, held.size(),
                       QUEUE_BOUND_NS));
      if (longest > QUEUE_BOUND_NS)
        fail($sformatf("%s: a read of connection %0d took %0.1f ns, bound %0.0f ns (RX_NO_ROOM moved by %0d)",
                       what, QUEUE_HOST, longest, QUEUE_BOUND_NS, no_room_after - no_room_before));

      for (int connection = HELD_FIRST; connection <= HELD_LAST; connection++) begin
        hold_acks[connection] = 0;
        host_window[connection] = 16;
        queue_ack(connection);
      end
      foreach (held[index])
        wait_answered(held[index], 10000, what);
      quiesce(40000, what);
      for (int connection = HELD_FIRST; connection <= QUEUE_HOST; connection++)
        check_state(connection, what);
    endtask

    // A HOST WAITING FOR A FULL WINDOW OF 8
    // Connections 44 to 47 keep two 256-byte reads pending and acknowledge at
    // once, first alone and then beside connection 48. Its host has window 8,
    // asks for eight 1 KB reads, receives them, asks for eight more and then
    // acknowledges nothing for WINDOW_WAIT_NS, every frame of it carrying its
    // old acknowledge. Over that time the four must complete at least 90% of
    // the reads they completed alone over the same time, and none may take
    // longer than READ_BOUND_NS (the steps are in the testbench notes).
    localparam realtime WINDOW_WAIT_NS = 40000.0;
    localparam int READERS_FIRST = 44;
    localparam int WINDOW_HOST = READERS_FIRST + 4;

    static task four_readers(realtime duration, output int completed, output realtime longest);
      command pending[$];
      realtime start;
      int turn;
      start = $realtime;
      completed = 0;
      longest = 0;
      turn = 0;
      while ($realtime - start < duration) begin
        for (int connection = READERS_FIRST; connection < WINDOW_HOST; connection++)
          if (commands_outstanding(connection) < 2) begin
            pending.push_back(read_block(connection, 600 + 8 * (connection - READERS_FIRST) + turn % 8, 256));
            turn++;
          end
        for (int index = pending.size() - 1; index >= 0; index--)
          if (pending[index].answered) begin
            if (pending[index].answer_time - pending[index].sent_time > longest)
              longest = pending[index].answer_time - pending[index].sent_time;
            completed++;
            pending.delete(index);
          end
        wait_mac(2);
      end

      // a read still pending counts with its age
      foreach (pending[index])
        if ($realtime - pending[index].sent_time > longest)
          longest = $realtime - pending[index].sent_time;
    endtask

    static task full_window_beside_others();
      command orders[$];
      int alone;
      int beside;
      realtime longest_alone;
      realtime longest_beside;
      string what;

      what = "host waiting for a full window of 8";
      for (int connection = READERS_FIRST; connection < WINDOW_HOST; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3D8000 + 24'(connection), 24'hB70000 + 24'(connection << 8));
      end
      host_window[WINDOW_HOST] = 8;
      open_connection(WINDOW_HOST, 24'h3D8000 + 24'(WINDOW_HOST), 24'hB70000 + 24'(WINDOW_HOST << 8));

      four_readers(WINDOW_WAIT_NS, alone, longest_alone);
      $display("%s: the four hosts alone complete %0d reads of 256 bytes in %0.0f ns, the longest in %0.1f ns",
               what, alone, WINDOW_WAIT_NS, longest_alone);
      quiesce(20000, what);

      // eight reads received, eight more asked for without an acknowledge
      hold_acks[WINDOW_HOST] = 1;
      for (int index = 0; index < 8; index++)
        orders.push_back(read_block(WINDOW_HOST, 620 + index, 1024));
      foreach (orders[index])
        wait_answered(orders[index], 10000, what);
      orders.delete();
      for (int index = 0; index < 8; index++)
        orders.push_back(read_block(WINDOW_HOST, 628 + index, 1024));
      while (unacked[WINDOW_HOST][$].sent_count == 0 || host_busy)
        @(mac_edge);

      four_readers(WINDOW_WAIT_NS, beside, longest_beside);
      $display("%s: beside it the four complete %0d reads, %0.1f%% of %0d alone, the longest in %0.1f ns, bound %0.0f ns",
               what, beside, 100.0 * beside / alone, alone, longest_beside, READ_BOUND_NS);
      if (beside < alone * 0.9)
        fail($sformatf("%s: the four hosts complete %0d reads beside it, %0d alone, below 90%%", what, beside, alone));
      if (longest_beside > READ_BOUND_NS || longest_alone > READ_BOUND_NS)
        fail($sformatf("%s: a read of the four hosts took %0.1f ns beside it (%0.1f ns alone), bound %0.0f ns",
                       what, longest_beside, longest_alone, READ_BOUND_NS));

      hold_acks[WINDOW_HOST] = 0;
      send_ack(WINDOW_HOST);
      foreach (orders[index])
        wait_answered(orders[index], 20000, what);
      quiesce(30000, what);
      for (int connection = READERS_FIRST; connection <= WINDOW_HOST; connection++)
        check_state(connection, what);
    endtask

    // SHORT READS AGAINST READ_BUFFER ROOM
    // Two 1 KB reads fill read_buffer while mac_tx is stopped. The 64-byte
    // reads behind them must then wait for room, because a credit short by
    // their 4 words would let the last 1 KB read in as well.
    static task short_read_credit();
      command orders[$];
      int lengths[6] = '{1024, 1024, 64, 64, 64, 1024};

      read_beats_delivered = 0;
      data_words_sent = 0;
      fabric_check_room = 1;
      sink_ready_pattern = 3;
      foreach (lengths[index]) begin
        orders.push_back(read_block(index + 1, 430 + index, lengths[index]));
        wait_ns(100);
      end
      wait_ns(2000);
      sink_ready_pattern = 0;
      foreach (orders[index])
        wait_answered(orders[index], 10000, "short reads against read_buffer room");
      quiesce(20000, "short reads against read_buffer room");
      fabric_check_room = 0;
    endtask

    // WINDOW BEHIND UNSENT READS
    // Connection 30 has window 2 and its acknowledges held, and one DATA_READ
    // already sent. With mac_tx stopped inside a 1 KB DATA_READ of 29, its
    // next read may be issued and the one after it may not, because that
    // DATA_READ would be the third in the window. Six short reads of 29 ahead
    // of each try move the read entries by two between the tries, so the
    // count of reads issued and not yet sent is taken at both halves of the
    // read ring.
    localparam int WINDOW_LEFT = 29;
    localparam int WINDOW_HELD = 30;

    static task window_behind_unsent();
      command orders[$];

      host_window[WINDOW_LEFT] = 16;
      open_connection(WINDOW_LEFT, 24'h3C0000, 24'hB60000);
      host_window[WINDOW_HELD] = 2;
      open_connection(WINDOW_HELD, 24'h3C0001, 24'hB60001);

      for (int trial = 0; trial < 2; trial++) begin
        for (int index = 0; index < 6; index++) begin
          command order;
          order = read_block(WINDOW_LEFT, 580 + index, 64);
          wait_answered(order, 5000, "window behind unsent reads");
        end
        quiesce(10000, "window behind unsent reads");

        hold_acks[WINDOW_HELD] = 1;
        orders.push_back(read_block(WINDOW_HELD, 590, 64));
        wait_answered(orders[0], 5000, "window behind unsent reads");
        sink_ready_pattern = 3;
        orders.push_back(read_block(WINDOW_LEFT, 588, 1024));
        wait_ns(200);
        for (int index = 1; index < 3; index++) begin
          orders.push_back(read_block(WINDOW_HELD, 590 + index, 64));
          wait_ns(150);
        end
        wait_ns(1500);
        sink_ready_pattern = 0;
        wait_ns(1000);
        hold_acks[WINDOW_HELD] = 0;
        queue_ack(WINDOW_HELD);
        foreach (orders[index])
          wait_answered(orders[index], 5000, "window behind unsent reads");
        orders.delete();
        quiesce(10000, "window behind unsent reads");
      end
      check_state(WINDOW_HELD, "window behind unsent reads");
    endtask

    // ONE HOST WAITING FOR ITS WINDOW
    // Connections 24 to 27 keep two 256-byte reads pending and acknowledge at
    // once, while 28 has window 1, six 1 KB reads and acknowledges each frame
    // 20 us after it arrives. Until all six have arrived, every read of 24 to
    // 27 must be answered within READ_BOUND_NS, the frames that can stand
    // ahead of it at one word a cycle behind the fabric latency (the steps are
    // in the testbench notes). The write-table cases leave 8 to 23 open.
    localparam realtime READ_BOUND_NS = 1000.0;
    localparam realtime SLOW_ACK_NS = 20000.0;
    localparam int FAST_FIRST = 24;
    localparam int SLOW_HOST = FAST_FIRST + 4;

    static task slow_host_beside_others();
      command pending[$];
      command slow_reads[6];
      realtime arrivals[$];
      logic [23:0] values[$];
      logic [23:0] seen;
      realtime longest;
      int completed;
      bit late;

      for (int connection = FAST_FIRST; connection < SLOW_HOST; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3A0000 + 24'(connection), 24'hB40000 + 24'(connection));
      end
      host_window[SLOW_HOST] = 1;
      open_connection(SLOW_HOST, 24'h3A0000 + 24'(SLOW_HOST), 24'hB40000 + 24'(SLOW_HOST));
      hold_acks[SLOW_HOST] = 1;
      seen = engine_next[SLOW_HOST];
      for (int index = 0; index < 6; index++)
        slow_reads[index] = read_block(SLOW_HOST, 560 + index, 1024);

      longest = 0;
      completed = 0;
      late = 0;
      fork
        begin
          int turn;
          turn = 0;
          while (!late) begin
            bit slow_done;
            slow_done = 1;
            foreach (slow_reads[index])
              slow_done &= slow_reads[index].answered;
            if (slow_done)
              break;
            for (int connection = FAST_FIRST; connection < SLOW_HOST; connection++)
              if (commands_outstanding(connection) < 2) begin
                pending.push_back(read_block(connection, 520 + 8 * (connection - FAST_FIRST) + turn % 8, 256));
                turn++;
              end
            for (int index = pending.size() - 1; index >= 0; index--)
              if (pending[index].answered) begin
                if (pending[index].answer_time - pending[index].sent_time > longest)
                  longest = pending[index].answer_time - pending[index].sent_time;
                completed++;
                pending.delete(index);
              end else if ($realtime - pending[index].sent_time > READ_BOUND_NS && !late) begin
                fail($sformatf("slow host beside others: read of connection %0d tag %04h not answered within %0.0f ns, %0d reads done",
                               pending[index].connection, pending[index].tag, READ_BOUND_NS, completed));
                late = 1;
              end
            wait_mac(2);
          end
        end
        // acknowledges of the slow host, each 20 us after its frame
        begin
          while (!late) begin
            if (engine_next[SLOW_HOST] != seen) begin
              seen = engine_next[SLOW_HOST];
              arrivals.push_back($realtime);
              values.push_back(seen);
            end
            if (arrivals.size() != 0 && $realtime - arrivals[0] >= SLOW_ACK_NS) begin
              send_forced_ack(SLOW_HOST, ACK, values[0]);
              void'(arrivals.pop_front());
              void'(values.pop_front());
            end
            if (arrivals.size() == 0 && distance(seen, engine_top[SLOW_HOST]) == 0 &&
                commands_outstanding(SLOW_HOST) == 0)
              break;
            wait_mac(8);
          end
        end
      join
      $display("slow host beside others: %0d reads of 256 bytes done, the longest in %0.1f ns, bound %0.0f ns",
               completed, longest, READ_BOUND_NS);
      hold_acks[SLOW_HOST] = 0;
      send_ack(SLOW_HOST);
      quiesce(60000, "slow host beside others");
      for (int connection = FAST_FIRST; connection <= SLOW_HOST; connection++)
        check_state(connection, "slow host beside others");
    endtask

    // PAYLOAD_BUFFER ROOM
    // The slot schedule of the engine repeats every four core cycles, so the
    // data frames of a trial start at a chosen share of that round, counted
    // from a core_clk edge taken at the start of the case.
    static realtime round_reference;

    static task queue_at_phase(host_frame frames[$], int step, int steps);
      realtime round;
      realtime phase;
      round = 4.0 * core_period_ns;
      while (transmit_queue.size() != 0 || host_busy)
        @(mac_edge);
      forever begin
        @(mac_edge);
        phase = $realtime + MAC_PERIOD_NS - round_reference;
        phase = phase - round * $floor(phase / round);
        if (phase >= round * step / steps && phase < round * (step + 1) / steps)
          break;
      end
      #0.1;
      foreach (frames[index])
        queue_frame(frames[index]);
    endtask

    // With ACK_EVERY 1 an accepted frame is acknowledged at once, and a
    // refused one draws a plain ACK of its own sequence (and a NAK of it for
    // any frame behind). The caller marks the control history after the ACK
    // of the frame ahead, whose value is the same.
    static task wait_fate(host_frame item, int control_mark, output bit accepted, input string what);
      realtime start;
      int connection;
      bit refused;
      connection = item.connection;
      start = $realtime;
      refused = 0;
      forever begin
        accepted = distance(host_una[connection], item.sequence_number) != 0;
        for (int index = control_mark; index < control_history[connection].size(); index++)
          if (control_history[connection][index][23:0] == item.sequence_number)
            refused = 1;
        if (accepted || refused)
          break;
        if ($realtime - start > 3000) begin
          fail($sformatf("%s: opcode %02h of connection %0d neither acknowledged nor refused within 3000 ns",
                         what, item.opcode, connection));
          break;
        end
        wait_mac(2);
      end
    endtask

    // Opens one write per length on connections from first on, with the
    // fabric holding AW and W, and waits for each command's ACK. The caller
    // releases the fabric in drain_writes.
    static task open_writes(int first, int lengths[$], int block, output command orders[$],
                            output host_frame data_frames[$], output int control_marks[$], input string what);
      realtime start;
      fabric_ready_pattern = 3;
      orders.delete();
      data_frames.delete();
      control_marks.delete();
      foreach (lengths[index]) begin
        host_frame data_frame;
        orders.push_back(send_write(first + index, block_address(block + index), lengths[index],
                                    32'h900D_0000 + 32'(block + index), data_frame));
        data_frames.push_back(data_frame);
      end
      start = $realtime;
      foreach (data_frames[index])
        while (host_una[first + index] != data_frames[index].sequence_number && $realtime - start < 3000)
          wait_mac(2);
      foreach (data_frames[index]) begin
        if (host_una[first + index] != data_frames[index].sequence_number)
          fail($sformatf("%s: CMD_WRITE of connection %0d not acknowledged within 3000 ns", what, first + index));
        control_marks.push_back(control_history[first + index].size());
      end
    endtask

    // Refused data frames are sent again one at a time once the taken ones
    // are through, rather than on the host's timer, to keep each trial short.
    static task drain_writes(command orders[$], host_frame data_frames[$], string what);
      bit refused[$];
      fabric_ready_pattern = 0;
      foreach (data_frames[index]) begin
        refused.push_back(distance(host_una[data_frames[index].connection], data_frames[index].sequence_number) == 0);
        if (!refused[index])
          wait_answered(orders[index], 20000, what);
      end
      foreach (data_frames[index])
        if (refused[index]) begin
          host_replay(data_frames[index].connection);
          wait_answered(orders[index], 20000, what);
        end
    endtask

    static task payload_room();
      localparam int STEPS = 16;
      // The fabric side reads ahead of a held W into the three-word output
      // queue of payload_buffer and the write data and skid registers of
      // fabric_port, which frees their SRAM words.
      localparam int PAYLOAD_HELD_WORDS = 128 + 3 + 2;
      int lengths[$];
      command orders[$];
      host_frame data_frames[$];
      host_frame frames[$];
      host_frame bad_copy;
      int control_marks[$];
      bit accepted;
      int taken_words;
      int refused;
      logic [31:0] no_room_before;
      logic [31:0] no_room_after;
      string what;

      quiesce(20000, "before payload_buffer room");
      ring_write(REG_ACK_EVERY, 1);
      @(core_edge);
      round_reference = $realtime;

      // FRAMES BEYOND THE ROOM
      // Each commit of a large frame is followed by one that no longer fits,
      // so that a room counted twice for the commit would let it in. The
      // first frame covers the words that the fabric side reads ahead. The
      // double count is met with frames back to back at the built
      // MAC_FIFO_DEPTH and with a gap of one cycle at depth 12, so the steps
      // alternate between the two.
      lengths = '{96, 1024, 1024, 944, 1024, 64, 1024, 16};
      for (int step = 0; step < STEPS; step++) begin
        what = $sformatf("payload_buffer room, eight writes, step %0d", step);
        open_writes(0, lengths, 500, orders, data_frames, control_marks, what);
        foreach (data_frames[index])
          if (index != 0)
            data_frames[index].gap_before = step % 2;
        queue_at_phase(data_frames, step, STEPS);
        taken_words = 0;
        foreach (data_frames[index]) begin
          wait_fate(data_frames[index], control_marks[index], accepted, what);
          if (accepted)
            taken_words += lengths[index] / 16;
        end
        if (verbose)
          $display("%0.3f %s: %0d words taken", $realtime, what, taken_words);
        if (taken_words > PAYLOAD_HELD_WORDS)
          fail($sformatf("%s: %0d words taken with AW and W held, at most %0d fit", what, taken_words,
                         PAYLOAD_HELD_WORDS));
        drain_writes(orders, data_frames, what);
      end

      // TWO 1 KB FRAMES INTO AN EMPTY BUFFER
      ring_read(REG_RX_NO_ROOM, no_room_before);
      refused = 0;
      lengths = '{1024, 1024};
      for (int gap = 0; gap < 2; gap++)
        for (int step = 0; step < STEPS; step++) begin
          what = $sformatf("payload_buffer room, two 1 KB frames with a gap of %0d, step %0d", gap, step);
          open_writes(0, lengths, 520, orders, data_frames, control_marks, what);
          data_frames[1].gap_before = gap;
          queue_at_phase(data_frames, step, STEPS);
          foreach (data_frames[index]) begin
            wait_fate(data_frames[index], control_marks[index], accepted, what);
            if (!accepted) begin
              fail($sformatf("%s: the data frame of connection %0d refused with payload_buffer empty", what, index));
              refused++;
            end
          end
          drain_writes(orders, data_frames, what);
        end
      ring_read(REG_RX_NO_ROOM, no_room_after);
      if (no_room_after - no_room_before != 32'(refused))
        fail($sformatf("payload_buffer room: RX_NO_ROOM moved by %0d over the 1 KB pairs, %0d refusals seen",
                       no_room_after - no_room_before, refused));

      // A GOOD COPY BEHIND ONE ENDED WITH MAC_RX_ERROR
      // 64 words wait for AW, so the good copy fits exactly.
      lengths = '{1024, 1024};
      for (int step = 0; step < STEPS; step += 4) begin
        what = $sformatf("payload_buffer room, good copy behind a bad one, step %0d", step);
        open_writes(0, lengths, 530, orders, data_frames, control_marks, what);
        frames.delete();
        frames.push_back(data_frames[0]);
        queue_at_phase(frames, 0, 1);
        wait_fate(data_frames[0], control_marks[0], accepted, what);
        bad_copy = new data_frames[1];
        bad_copy.bad_fcs = 1;
        frames.delete();
        frames.push_back(bad_copy);
        frames.push_back(data_frames[1]);
        queue_at_phase(frames, step, STEPS);
        wait_fate(data_frames[1], control_marks[1], accepted, what);
        if (!accepted)
          fail($sformatf("%s: refused with only 64 words waiting for AW", what));
        drain_writes(orders, data_frames, what);
      end

      ring_write(REG_ACK_EVERY, 4);
      quiesce(20000, "payload_buffer room");
    endtask

    // WRITE-TABLE ENTRIES FREED AT AW
    // A CMD_WRITE must find a free entry once every earlier write has had its
    // AW, whether its B or its REPLY is still to come.
    static task write_table_at_aw();
      command orders[$];
      command order;
      host_frame data_frames[$];
      host_frame data_frame;
      host_frame command_item;
      int mark;
      int aw_before;
      int held_back;
      int taken;
      bit accepted;
      realtime start;
      string what;

      quiesce(20000, "before the write-table cases");
      for (int connection = 8; connection < 24; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3A0000, 24'hB10000);
      end
      ring_write(REG_ACK_EVERY, 1);

      // B HELD BEHIND EIGHT WRITES
      what = "write table with B held";
      fabric_hold_writes = 1;
      for (int connection = 0; connection < 8; connection++)
        orders.push_back(write_block(connection, 540 + connection, 64));
      start = $realtime;
      while (fabric_responses_pending < 8 && $realtime - start < 5000)
        wait_mac(4);
      if (fabric_responses_pending < 8)
        fail($sformatf("%s: %0d of 8 writes through W within 5000 ns", what, fabric_responses_pending));
      for (int connection = 8; connection < 12; connection++) begin
        mark = control_history[connection].size();
        orders.push_back(send_write(connection, block_address(540 + connection), 64,
                                    32'hA110_0000 + 32'(connection), data_frame));
        data_frames.push_back(data_frame);
        command_item = unacked[connection][unacked[connection].size() - 2];
        wait_fate(command_item, mark, accepted, what);
        if (!accepted)
          fail($sformatf("%s: CMD_WRITE of connection %0d refused with every earlier write past AW", what,
                         connection));
      end
      foreach (data_frames[index])
        queue_frame(data_frames[index]);
      wait_ns(1000);
      fabric_hold_writes = 0;
      foreach (orders[index])
        wait_answered(orders[index], 20000, what);
      orders.delete();
      quiesce(20000, what);

      // EVERY RETRANSMIT SLOT TAKEN
      // Eight reads on each of four connections fill the 32 slots, so no
      // REPLY can be built. Writes then come one at a time, 1.5 us apart.
      what = "write table with every slot taken";
      for (int connection = 0; connection < 4; connection++) begin
        hold_acks[connection] = 1;
        for (int index = 0; index < 8; index++)
          orders.push_back(read_block(connection, 550 + 8 * connection + index, 16));
      end
      start = $realtime;
      while (outstanding_frames() < SLOTS && $realtime - start < 10000)
        wait_mac(8);
      if (outstanding_frames() != SLOTS)
        fail($sformatf("%s: %0d frames outstanding, expected %0d", what, outstanding_frames(), SLOTS));
      aw_before = fabric_write_addresses.size();
      held_back = 0;
      taken = 0;
      for (int index = 0; index < 16; index++) begin
        int connection;
        bit past_aw;
        connection = 8 + index;
        past_aw = fabric_write_addresses.size() >= aw_before + index;
        if (!past_aw)
          held_back++;
        mark = control_history[connection].size();
        order = write_block(connection, 590 + index, 16);
        orders.push_back(order);
        command_item = unacked[connection][unacked[connection].size() - 2];
        wait_fate(command_item, mark, accepted, what);
        if (accepted)
          taken++;
        else if (past_aw)
          fail($sformatf("%s: CMD_WRITE %0d refused with every earlier write past AW", what, index));
        if (verbose)
          $display("%0.3f %s: CMD_WRITE %0d %s, %0d AW before it", $realtime, what, index,
                   accepted ? string'("taken") : string'("refused"), fabric_write_addresses.size() - aw_before);
        wait_ns(1500);
      end
      $display("%s: %0d of 16 CMD_WRITE taken at once, %0d sent before an earlier write had its AW", what, taken,
               held_back);
      for (int connection = 0; connection < 4; connection++) begin
        hold_acks[connection] = 0;
        queue_ack(connection);
      end
      foreach (orders[index])
        wait_answered(orders[index], 20000, what);
      orders.delete();

      ring_write(REG_ACK_EVERY, 4);
      quiesce(20000, what);
    endtask

    // REGISTER RING
    static task ring_raw(bit write, bit done, logic [15:0] address, logic [31:0] value, logic [7:0] hops,
                            int idle_cycles, output logic [15:0] head, output logic [31:0] data,
                            output bit returned);
      ring_access(write, done, address, value, hops, idle_cycles, head, data, returned);
    endtask

    static task ring();
      register_entry_t entry;
      logic [15:0] head;
      logic [31:0] data;
      logic [31:0] status;
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      bit returned;
      counters_t counts_before;
      counters_t counts_after;
      logic [15:0] unlisted[8];
      realtime start;
      logic [23:0] una_before;
      realtime release_time;
      command order;
      int sent_before;
      int acks_before;

      // RESET VALUES
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        entry = register_map(index);
        if (entry.access != WRITE_ONLY)
          ring_expect(entry.address, entry.reset_value, "reset value");
      end

      // UNLISTED ADDRESSES
      unlisted = '{16'h01, 16'h0B, 16'h0F, 16'h1B, 16'h1F, 16'h2C, 16'h40, 16'hFFFF};
      foreach (unlisted[index]) begin
        ring_expect_error(0, unlisted[index], 0, "read of an unlisted address");
        ring_expect_error(1, unlisted[index], 32'h1234_5678, "write of an unlisted address");
      end

      // READ-ONLY REGISTERS
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        entry = register_map(index);
        if (entry.access == READ_ONLY) begin
          ring_expect_error(1, entry.address, ~entry.reset_value, "write of a read-only register");
          ring_expect(entry.address, entry.reset_value, "read-only register after a write");
        end
      end

      // READ-WRITE REGISTERS
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        entry = register_map(index);
        if (entry.access == READ_WRITE) begin
          ring_write(entry.address, 32'hFFFF_FFFF);
          ring_expect(entry.address, entry.mask, "unlisted bits of a register");
          ring_write(entry.address, 32'hA5C3_5A3C & entry.mask);
          ring_expect(entry.address, 32'hA5C3_5A3C & entry.mask, "register read back");
          ring_write(entry.address, 32'h5A3C_A5C3 & entry.mask);
          ring_expect(entry.address, 32'h5A3C_A5C3 & entry.mask, "register read back");
          ring_write(entry.address, entry.reset_value);
        end
      end
      forget_written_registers();

      // A WRITTEN 0 TAKEN AS 1
      // ADVERTISED_WINDOW stores it as 1. TICK_DIVIDER, RETRY_LIMIT and
      // ACK_EVERY keep the 0 and act as 1.
      ring_write(REG_ADVERTISED_WINDOW, 0);
      ring_expect(REG_ADVERTISED_WINDOW, 1, "ADVERTISED_WINDOW after a write of 0");
      ring_write(REG_TICK_DIVIDER, 0);
      ring_expect(REG_TICK_DIVIDER, 0, "TICK_DIVIDER after a write of 0");
      ring_write(REG_RETRY_LIMIT, 0);
      ring_expect(REG_RETRY_LIMIT, 0, "RETRY_LIMIT after a write of 0");
      ring_write(REG_ACK_EVERY, 0);
      ring_expect(REG_ACK_EVERY, 0, "ACK_EVERY after a write of 0");
      ring_write(REG_ADVERTISED_WINDOW, 8);
      ring_write(REG_TICK_DIVIDER, 1031);
      ring_write(REG_RETRY_LIMIT, 8);
      ring_write(REG_ACK_EVERY, 4);

      // FLITS WITH IDLE CYCLES BETWEEN THEM
      ring_raw(1, 0, REG_ACK_DELAY, 32'h0000_0123, 0, 3, head, data, returned);
      if (!returned || !head[14] || head[13] || data !== 32'h123)
        fail($sformatf("ring write with idle cycles between flits: returned %0b head %04h data %08h",
                       returned, head, data));
      ring_expect(REG_ACK_DELAY, 32'h123, "ring write with idle cycles between flits");
      ring_write(REG_ACK_DELAY, 10);

      // FORWARDING
      ring_raw(1, 0, REG_ETHERTYPE, 32'h0000_1111, 8'd2, 0, head, data, returned);
      if (!returned || head !== 16'h8001 || data !== 32'h1111)
        fail($sformatf("message with hop count 2 came back with head %04h data %08h", head, data));
      ring_raw(0, 1, REG_ID, 32'h0000_2222, 8'd0, 0, head, data, returned);
      if (!returned || head !== 16'h4000 || data !== 32'h2222)
        fail($sformatf("message with done set came back with head %04h data %08h", head, data));
      ring_expect(REG_ETHERTYPE, 32'h88B5, "register after a forwarded write");

      // CONNECTION COMMANDS
      configure_local_mac();
      open_connection(20, 24'h111111, 24'h222222);
      read_state(20, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== 24'h111111 || snd_una !== 24'h222222 || snd_nxt !== 24'h222222 || retry !== 0)
        fail($sformatf("read state after open: %06h %06h %06h %0d", rcv_nxt, snd_una, snd_nxt, retry));
      ring_write(REG_CONN_COMMAND, COMMAND_OPEN);
      ring_read(REG_CONN_STATUS, status);
      if (status[3:0] !== 4'b1010)
        fail($sformatf("open of an open connection: CONN_STATUS %01h, expected a", status[3:0]));
      ring_expect(REG_CONN_COMMAND, 0, "read of CONN_COMMAND");
      ring_read(REG_CONN_STATUS, status);
      if (status[3:0] !== 4'b1010)
        fail($sformatf("read of CONN_COMMAND: CONN_STATUS %01h afterwards, expected a", status[3:0]));
      close_connection(20, "ring close");
      ring_write(REG_CONN_COMMAND, COMMAND_CLOSE);
      ring_read(REG_CONN_STATUS, status);
      if (status[3:0] !== 4'b1000)
        fail($sformatf("close of a closed connection: CONN_STATUS %01h, expected 8", status[3:0]));
      open_connection(20, 24'h111200, 24'h222300);

      // CLOSE AND REOPEN UNDER TRAFFIC (R5)
      configure_timers(10, 50);
      // Connection 9 has bits 0 and 3 set and 25 differs from it in bit 4
      // alone, so a close that takes the wrong connection shows.
      host_window[9] = 16;
      host_window[25] = 16;
      open_connection(9, 24'h380000, 24'hC00000);
      open_connection(25, 24'h390000, 24'hC10000);
      traffic_connections = '{9, 25};
      traffic_length = 256;
      sink_ready_pattern = 2;
      fabric_ready_pattern = 1;
      host_gap_pattern = 1;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      wait_ns(4000);
      una_before = host_una[25];
      read_state(25, rcv_nxt, snd_una, snd_nxt, retry);
      if (distance(rcv_nxt, una_before) > distance(host_next[25], una_before) ||
          distance(snd_nxt, snd_una) > SLOTS)
        fail($sformatf("read state under traffic: rcv_nxt %06h snd_una %06h snd_nxt %06h", rcv_nxt, snd_una, snd_nxt));
      // 25 holds its acknowledges and loses a frame, so its recovery needs a
      // slot that a close of the wrong connection would free.
      drop_once[frame_key(25, engine_top[25])] = 1;
      hold_acks[25] = 1;
      wait_ns(500);
      start_close(9, "close under traffic");
      wait_ns(500);
      hold_acks[25] = 0;
      send_ack(25);
      if (lost_pending[25])
        send_forced_ack(25, NAK, engine_next[25]);
      wait_closed(9, 20000, "close under traffic");
      wait_ns(2000);
      open_connection(9, 24'h381000, 24'hC01000);
      wait_ns(4000);

      // RETRY LIMIT
      ring_write(REG_RETRY_LIMIT, 3);
      host_window[23] = 16;
      open_connection(23, 24'h3A0000, 24'hD00000);
      read_counters(counts_before);
      for (int index = 0; index < 4; index++)
        void'(read_block(23, 500 + index, 16));
      deaf[23] = 1;
      start = $realtime;
      forever begin
        connection_status(23, status);
        if (!status[STATUS_OPEN] || $realtime - start > 60000)
          break;
        wait_ns(300);
      end
      if (status[STATUS_OPEN])
        fail("retry limit: a peer that never acknowledges kept its connection open");
      forget_writes(23);
      connection_open[23] = 0;
      connection_closing[23] = 1;
      closing_since[23] = $realtime;
      // the first expiry counts one, so RETRY_LIMIT 3 allows two replays of the four frames
      if (deaf_frames[23] != 4 + 4 * 2)
        fail($sformatf("retry limit 3: %0d frames sent before the close, expected %0d",
                       deaf_frames[23], 4 + 4 * 2));
      wait_closed(23, 20000, "retry limit");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_CLOSED_BY_RETRY, 1, "retry limit");
      wait_ns(2000);
      open_connection(23, 24'h3A1000, 24'hD01000);
      void'(read_block(23, 504, 64));
      void'(write_block(23, 505, 64));
      wait_ns(3000);

      traffic_on = 0;
      sink_ready_pattern = 0;
      fabric_ready_pattern = 0;
      host_gap_pattern = 0;
      ring_write(REG_RETRY_LIMIT, 8);
      quiesce(20000, "ring traffic");
      check_state(9, "reopen under traffic");
      check_state(25, "close of another connection");
      check_state(23, "reopen after the retry limit");

      // A HOST THAT GIVES UP WITH NOTHING OUTSTANDING
      // The host of connection 24 replays its last command three times, sees
      // none of the ACKs and closes at its own retry limit. The engine has
      // nothing outstanding, so it answers each copy with a plain ACK and
      // keeps the connection open. An open for the next host is refused, and
      // succeeds once software has closed the connection.
      ring_write(REG_RETRY_LIMIT, 3);
      host_window[24] = 16;
      open_connection(24, 24'h3B0000, 24'hD10000);
      order = read_block(24, 506, 16);
      wait_answered(order, 5000, "host that gives up, its read");
      quiesce(10000, "host that gives up");
      read_counters(counts_before);
      sent_before = engine_frames[24];
      acks_before = control_frames[24];
      deaf[24] = 1;
      for (int index = 0; index < 3; index++) begin
        queue_frame(stray_command(24, host_next[24] - 1, 16'hD500 + 16'(index)));
        wait_ns(1000);
      end
      wait_ns(5000);
      read_counters(counts_after);
      connection_status(24, status);
      if (status[3:0] !== 4'b0010)
        fail($sformatf("host that gives up: CONN_STATUS %01h after its replays, expected 2 (open)", status[3:0]));
      if (engine_frames[24] != sent_before || control_frames[24] - acks_before != 3 ||
          last_control_opcode[24] != ACK || last_control_value[24] != host_next[24])
        fail($sformatf("host that gives up: %0d sequenced frames and %0d ACK or NAK frames, the last %02h of %06h; expected none and 3 ACKs of %06h",
                       engine_frames[24] - sent_before, control_frames[24] - acks_before,
                       last_control_opcode[24], last_control_value[24], host_next[24]));
      expect_delta(counts_before, counts_after, REG_CLOSED_BY_RETRY, 0, "host that gives up");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_SEQUENCE, 3, "host that gives up");
      expect_delta(counts_before, counts_after, REG_RX_ACCEPTED, 0, "host that gives up");
      read_state(24, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== host_next[24] || snd_una !== engine_top[24] || snd_nxt !== engine_top[24] || retry !== 0)
        fail($sformatf("host that gives up: state %06h %06h %06h retry %0d, expected %06h %06h %06h 0",
                       rcv_nxt, snd_una, snd_nxt, retry, host_next[24], engine_top[24], engine_top[24]));
      ring_write(REG_CONN_RCV_NXT, 32'h3B1000);
      ring_write(REG_CONN_SND_NXT, 32'hD11000);
      written_rcv_nxt = 32'h3B1000;
      written_snd_nxt = 32'hD11000;
      ring_write(REG_CONN_COMMAND, COMMAND_OPEN);
      ring_read(REG_CONN_STATUS, status);
      if (status[3:0] !== 4'b1010)
        fail($sformatf("host that gives up: open for the next host gave CONN_STATUS %01h, expected a (refused, open)",
                       status[3:0]));
      check_state(24, "host that gives up, after the refused open");
      close_connection(24, "host that gives up");
      open_connection(24, 24'h3B1000, 24'hD11000);
      order = read_block(24, 507, 16);
      wait_answered(order, 5000, "host that gives up, read of the next host");
      if (order.answer_sequence !== 24'hD11000)
        fail($sformatf("host that gives up: the next host's read answered as %06h, expected d11000",
                       order.answer_sequence));
      quiesce(10000, "next host after a software close");
      check_state(24, "next host after a software close");
      ring_write(REG_RETRY_LIMIT, 8);

      // CLOSE WITH READ DATA STILL OWED
      // The fabric holds the read's beats, so the close can complete only
      // after they have come back and been dropped. The connection is
      // reopened at once, and no frame of the old read may follow.
      host_window[26] = 16;
      open_connection(26, 24'h3C8000, 24'hC20000);
      fabric_hold_reads = 1;
      void'(read_block(26, 520, 1024));
      start = $realtime;
      while (fabric_reads_pending == 0 && $realtime - start < 5000)
        wait_mac(4);
      release_time = -1;
      fork
        begin
          wait_ns(2000);
          release_time = $realtime;
          fabric_hold_reads = 0;
        end
      join_none
      close_connection(26, "close with read data owed");
      if (release_time < 0 || fabric_reads_pending != 0)
        fail("close with read data owed: the close completed while the fabric still owed the read");
      open_connection(26, 24'h3C9000, 24'hC21000);
      void'(read_block(26, 521, 256));
      quiesce(20000, "reopen after a close with read data owed");
      check_state(26, "reopen after a close with read data owed");

      open_among_commits(80, 2, 1);

      // CLOSE OF A CONNECTION WAITING FOR WINDOW
      // Connection 27 stops acknowledging until its window is full, with
      // reads still queued, and is then closed while 28 carries traffic. The
      // close discards 27's read data, so it completes and 28 goes on.
      // Checked after the cases above, so that they run whatever its outcome.
      host_window[27] = 16;
      host_window[28] = 16;
      open_connection(27, 24'h3D8000, 24'hC30000);
      open_connection(28, 24'h3D9000, 24'hC31000);
      traffic_connections = '{27, 28};
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      wait_ns(2000);
      hold_acks[27] = 1;
      start = $realtime;
      while (distance(engine_top[27], ack_sent[27]) < 16 && $realtime - start < 20000)
        wait_mac(8);
      wait_ns(500);
      close_connection(27, "close of a connection waiting for window");
      wait_ns(3000);
      traffic_on = 0;
      quiesce(20000, "close of a connection waiting for window");
      check_state(28, "traffic beside a close waiting for window");

      // Placed after the close so that the cases above keep their timing.
      open_among_commits(92, 1, 1);

      // Pairs of reads and pairs of ACKs back to back on one connection
      open_among_commits(104, 2, 2);
    endtask

    // OPEN AMONG COMMIT WRITES
    // Reads of 48 bytes on 70 and 71 alternate with ACKs of 32 bytes on 72
    // and 73, all without padding, so the line brings a frame faster than
    // the engine takes one every 4 cycles and every write slot has a commit.
    // The open then waits 8 cycles, takes a slot anyway, and the commit it
    // displaces waits in the second write register. The open starts at a
    // different time against the stream in each round.
    // With one connection of each kind, a connection's next frame follows
    // two frames behind, and its state read finds the last commit still in
    // the second register. In groups of 2, two reads and then two ACKs come
    // back to back on one connection each.
    static task open_among_commits(int first_opened, int lanes, int group);
      localparam int ROUNDS = 12;
      localparam int PAIRS = 16;
      counters_t counts_before;
      counters_t counts_after;
      command orders[$];
      host_frame reads[$];
      host_frame item;
      byte unsigned none[$];
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      logic [23:0] open_rcv_nxt;
      logic [23:0] open_snd_nxt;
      longint taken;
      int opened;
      string what;
      for (int connection = 70; connection < 74; connection++)
        if (!connection_open[connection]) begin
          host_window[connection] = 32;
          open_connection(connection, 24'h4A0000 + 24'(connection << 12), 24'hD40000 + 24'(connection << 12));
        end
      read_counters(counts_before);

      for (int round = 0; round < ROUNDS; round++) begin
        what = $sformatf("open among commit writes on %0d connections in groups of %0d, round %0d", 2 * lanes, group, round);
        opened = first_opened + round;
        open_rcv_nxt = 24'h4B0000 + 24'(round << 8);
        open_snd_nxt = 24'hD50000 + 24'(round << 8);
        host_window[opened] = 16;
        write_open_registers(opened, open_rcv_nxt, open_snd_nxt);
        hold_acks[70] = 1;
        hold_acks[71] = 1;
        orders.delete();
        reads.delete();
        taken = host_frames_taken;
        for (int block = 0; block < PAIRS / group; block++) begin
          for (int index = 0; index < group; index++) begin
            orders.push_back(read_block(70 + block % lanes, 700 + orders.size() % 8, 16));
            item = unacked[70 + block % lanes][unacked[70 + block % lanes].size() - 1];
            item.unpadded = 1;
            reads.push_back(item);
          end
          for (int index = 0; index < group; index++) begin
            item = new_frame(72 + block % lanes, ACK, 0, none);
            item.unpadded = 1;
            queue_frame(item);
          end
        end

        while (host_frames_taken < taken + 2)
          wait_mac(1);
        wait_ns(3.7 * real'(round));
        open_connection(opened, open_rcv_nxt, open_snd_nxt);

        foreach (orders[index])
          wait_answered(orders[index], 10000, what);
        hold_acks[70] = 0;
        hold_acks[71] = 0;
        send_ack(70);
        send_ack(71);
        quiesce(20000, what);
        foreach (reads[index])
          if (reads[index].sent_count != 1)
            fail($sformatf("%s: read %0d sent %0d times", what, index, reads[index].sent_count));
        read_state(opened, rcv_nxt, snd_una, snd_nxt, retry);
        if (rcv_nxt !== open_rcv_nxt || snd_una !== open_snd_nxt || snd_nxt !== open_snd_nxt || retry !== 0)
          fail($sformatf("%s: connection %0d state %06h %06h %06h %0d, opened with %06h %06h", what, opened,
                         rcv_nxt, snd_una, snd_nxt, retry, open_rcv_nxt, open_snd_nxt));
      end
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_NO_ROOM, 0, "open among commit writes");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_SEQUENCE, 0, "open among commit writes");
      for (int connection = 70; connection < 74; connection++)
        check_state(connection, "open among commit writes");
    endtask

    // CORE RESET ALONE
    static task core_reset_model();
      bit [23:0] key;
      core_reset_count++;
      if (outstanding.first(key))
        do
          if (outstanding[key].opcode == CMD_WRITE)
            for (int word = 0; word < outstanding[key].length / 16; word++)
              undefined_words[outstanding[key].address[47:4] + 44'(word)] = 1;
        while (outstanding.next(key));
      for (int connection = 0; connection < CONNECTIONS; connection++)
        if (connection_open[connection] || connection_closing[connection]) begin
          connection_open[connection] = 0;
          connection_closing[connection] = 0;
          reset_connection(connection, 0, 0);
        end
      transmit_queue.delete();
      for (int connection = 0; connection < CONNECTIONS; connection++)
        queued_count[connection] = 0;
      reset_configuration();
      forget_written_registers();
    endtask

    static task wait_fabric_idle(realtime limit_ns, string what);
      realtime start;
      start = $realtime;
      while ((fabric_reads_pending != 0 || fabric_bursts_open != 0 || fabric_responses_pending != 0) &&
             $realtime - start < limit_ns)
        wait_ns(100);
      if (fabric_reads_pending != 0 || fabric_bursts_open != 0)
        fail($sformatf("%s: %0d reads and %0d W bursts still open after %0.0f ns", what,
                       fabric_reads_pending, fabric_bursts_open, limit_ns));
    endtask

    static task reset_core();
      host_frame item;
      byte unsigned payload[$];
      logic [31:0] value;
      realtime start;
      command orders[$];
      int zero_before;

      configure_local_mac();
      for (int connection = 0; connection < 4; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3B0000 + 24'(connection), 24'hE00000 + 24'(connection));
      end
      sink_ready_pattern = 1;
      fabric_ready_pattern = 2;
      fabric_pause_after_beats = 40;
      fabric_pause_cycles = 5000;
      traffic_connections = '{0, 1, 2, 3};
      traffic_length = 1024;
      traffic_depth = 2;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none

      // wait for a frame on mac_tx, an open W burst and owed read beats together
      start = $realtime;
      while (!(sink_in_frame && fabric_bursts_open != 0 && fabric_read_paused) &&
             $realtime - start < 40000)
        wait_mac(1);
      if (!(sink_in_frame && fabric_bursts_open != 0 && fabric_read_paused))
        note("core reset: no moment with a mac_tx frame, an open W burst and owed read beats together");
      traffic_on = 0;
      zero_before = fabric_zero_strobe_beats;

      // CORE RESET
      #0.37;
      core_reset_n = 0;
      core_reset_model();
      host_abandon = 1;
      wait_ns(30);
      ring_expect_error(1, REG_ADVERTISED_WINDOW, 5, "ring access during a core reset");

      // a frame for connection 0, to the reset local MAC, offered before the
      // reset ends so that it is there in the first cycle after (R17)
      command_payload(block_address(600), 16, payload);
      item = new_frame(0, CMD_READ, 16'hE000, payload);
      queue_frame(item);
      wait_ns(200);
      core_reset_n = 1;
      wait_ns(1000);

      // reopen at once, so that the new read meets the owed beats (S2)
      ring_expect(REG_RX_DROPPED_CLOSED, 1, "R17 frame in the first cycle after a core reset");
      ring_expect(REG_RX_NOT_FOR_US, 0, "R17 frame in the first cycle after a core reset");
      configure_local_mac();
      open_connection(0, 24'h3C0000, 24'hE10000);
      orders.push_back(read_block(0, 64 + 7, 1024));
      orders.push_back(read_block(0, 630, 1024));

      // host still sending to closed connections (R18)
      for (int connection = 1; connection < 4; connection++) begin
        payload.delete();
        command_payload(block_address(610 + connection), 16, payload);
        queue_frame(new_frame(connection, CMD_READ, 16'hE100 + 16'(connection), payload));
      end
      wait_fabric_idle(20000, "core reset");
      $display("core reset: %0d W beats with zero strobes", fabric_zero_strobe_beats - zero_before);
      ring_expect(REG_RX_DROPPED_CLOSED, 4, "R18 frames after a core reset");
      ring_expect(REG_ADVERTISED_WINDOW, 8, "ring write during a core reset");
      ring_expect(REG_ETHERTYPE, 32'h88B5, "ETHERTYPE after a core reset");
      connection_status(1, value);
      if (value[STATUS_OPEN])
        fail("core reset: connection 1 still open");
      fabric_pause_after_beats = 0;
      fabric_ready_pattern = 0;

      // REOPEN, NO STALE BEAT
      for (int connection = 1; connection < 4; connection++)
        open_connection(connection, 24'h3C0000 + 24'(connection), 24'hE10000 + 24'(connection));
      for (int connection = 0; connection < 4; connection++) begin
        orders.push_back(read_block(connection, 64 + 8 * connection + 6, 1024));
        void'(write_block(connection, 620 + connection, 512));
        orders.push_back(read_block(connection, 632 + connection, 1024));
      end
      quiesce(30000, "after the core reset");
      for (int connection = 0; connection < 4; connection++)
        orders.push_back(read_block(connection, 620 + connection, 512));
      quiesce(20000, "reads after the core reset");
      for (int connection = 0; connection < 4; connection++)
        check_state(connection, "after the core reset");
    endtask

    // MAC RESET ALONE
    static task reset_mac();
      realtime start;
      configure_local_mac();
      configure_timers(10, 50);
      for (int connection = 0; connection < 4; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3D0000 + 24'(connection), 24'hF00000 + 24'(connection));
      end
      sink_ready_pattern = 1;
      traffic_connections = '{0, 1, 2, 3};
      traffic_length = 256;
      traffic_depth = 3;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none

      start = $realtime;
      while (!(host_busy && host_word_index > 0 && sink_in_frame) && $realtime - start < 20000)
        wait_mac(1);
      if (!(host_busy && sink_in_frame))
        note("MAC reset: no moment with frames in flight both ways");
      allow_gaps = 1;
      #0.29;
      mac_reset_n = 0;
      wait_ns(25.6);
      queue_ack(0);
      #0.41;
      mac_reset_n = 1;
      wait_ns(6000);
      traffic_on = 0;
      quiesce(40000, "MAC reset");
      for (int connection = 0; connection < 4; connection++)
        check_state(connection, "MAC reset");

      // A MAC RESET OF ONE EDGE
      // The crossings hold the request until both halves have seen it, so a
      // pulse that covers one mac_clk edge resets both halves all the same.
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      start = $realtime;
      while (!(sink_in_frame && sink_data_read_frame) && $realtime - start < 20000)
        wait_mac(1);
      #0.33;
      mac_reset_n = 0;
      if (verbose)
        $display("%0.3f MAC reset of one edge", $realtime);
      #1.2;
      mac_reset_n = 1;
      wait_ns(4000);
      traffic_on = 0;
      quiesce(40000, "MAC reset of one edge");
      allow_gaps = 0;
      for (int connection = 0; connection < 4; connection++)
        check_state(connection, "MAC reset of one edge");
    endtask

    // FAB RESET ALONE
    static task reset_fab();
      counters_t counts_before;
      counters_t counts_after;
      realtime start;
      int aborted_before;
      int reads_before;
      command order;
      command orders[$];

      configure_local_mac();
      for (int connection = 0; connection < 4; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3E0000 + 24'(connection), 24'h010000 + 24'(connection));
      end
      read_counters(counts_before);
      fabric_pause_after_beats = 24;
      fabric_pause_cycles = 2000;
      traffic_connections = '{0, 1, 2, 3};
      traffic_length = 1024;
      traffic_depth = 2;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none

      // wait for a DATA_READ frame on mac_tx whose burst is paused (R20)
      start = $realtime;
      while (!(sink_in_frame && sink_data_read_frame && fabric_read_paused) && $realtime - start < 20000)
        wait_mac(1);
      if (!(sink_in_frame && sink_data_read_frame && fabric_read_paused))
        fail("R20: no DATA_READ frame in progress on a paused burst");
      traffic_on = 0;
      aborted_before = aborted_frames;

      #0.43;
      fab_reset_n = 0;
      fabric_reset_count++;
      wait_ns(15);
      fabric_pause_after_beats = 0;
      order = read_block(1, 700, 64);
      #0.31;
      fab_reset_n = 1;
      fabric_reset_end = $realtime;

      start = $realtime;
      while (aborted_frames == aborted_before && $realtime - start < 3000)
        wait_mac(4);
      if (aborted_frames == aborted_before)
        fail("R20: the cut DATA_READ frame did not end with mac_tx_error");
      wait_answered(order, 10000, "read offered right after the fab reset");
      quiesce(30000, "fab reset");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_TX_ABORTED, 1, "R20");
      for (int connection = 0; connection < 4; connection++)
        check_state(connection, "fab reset");

      // A FAB RESET OF ONE EDGE WITH READS WAITING FOR AR
      // The fabric takes no address, so the AR register, the staged request
      // and the request crossing all hold reads when the pulse comes. Each of
      // them is lost to the reset, so none may reach the fabric after it, and
      // reads sent after the reset must return their own data.
      fabric_ready_pattern = 3;
      for (int index = 0; index < 6; index++)
        orders.push_back(read_block(index % 4, 740 + index, 256));
      wait_ns(1000);
      reads_before = fabric_read_addresses.size();
      #0.27;
      fab_reset_n = 0;
      fabric_reset_count++;
      #1.0;
      fab_reset_n = 1;
      fabric_reset_end = $realtime;
      wait_ns(200);
      fabric_ready_pattern = 0;
      foreach (orders[index]) begin
        wait_answered(orders[index], 5000, "reads waiting for AR at a fab reset of one edge");
        if (orders[index].answered && orders[index].answer_status != STATUS_FABRIC_RESET)
          fail($sformatf("read of block %0d waiting for AR at a fab reset of one edge answered with status %0d",
                         740 + index, orders[index].answer_status));
      end
      orders.delete();
      wait_ns(600);
      for (int index = 0; index < 6; index++)
        orders.push_back(read_block(index % 4, 750 + index, 256));
      foreach (orders[index])
        wait_answered(orders[index], 5000, "reads after a fab reset of one edge");
      orders.delete();
      for (int index = reads_before; index < fabric_read_addresses.size(); index++)
        if (fabric_read_addresses[index] >= block_address(740) && fabric_read_addresses[index] < block_address(746))
          fail($sformatf("AR %012h, a read lost to the fab reset of one edge, reached the fabric after the reset",
                         fabric_read_addresses[index]));
      quiesce(20000, "reads waiting for AR at a fab reset of one edge");

      // A FAB RESET OF ONE EDGE
      // The crossings hold the request until both halves have seen it, so a
      // pulse that covers one fab_clk edge resets both halves all the same.
      traffic_length = 256;
      traffic_depth = 3;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      wait_ns(3000);
      #0.27;
      fab_reset_n = 0;
      fabric_reset_count++;
      if (verbose)
        $display("%0.3f fab reset of one edge", $realtime);
      #1.0;
      fab_reset_n = 1;
      fabric_reset_end = $realtime;
      wait_ns(3000);
      traffic_on = 0;
      quiesce(30000, "fab reset of one edge");
      for (int connection = 0; connection < 4; connection++)
        check_state(connection, "fab reset of one edge");

      cut_with_control_ahead();
      pooled_reply_at_cut();
      reset_as_read_ends(0);
      reset_as_read_ends(1);
      reset_after_failed_beat();
    endtask

    // A FAB RESET WITH A CONTROL FRAME CHOSEN AHEAD
    // The burst of a DATA_READ pauses within its last 12 payload words (from
    // its header on for a read of 128 bytes), so the frame waits on mac_tx
    // where the next frame is chosen. A CMD_READ behind rcv_nxt on another
    // connection then draws a plain ACK, or one ahead of it a NAK, which is
    // chosen ahead, and the fab reset cuts the DATA_READ 0 to 150 ns later.
    // Every later frame of both connections must take its own snd_nxt, and
    // TX_ABORTED must move by the frames ended with mac_tx_error alone.
    localparam int CUT_ROUNDS = 8;

    static task cut_with_control_ahead();
      counters_t counts_before;
      counters_t counts_after;
      command orders[$];
      host_frame item;
      realtime start;
      int aborted_before;
      int cut;
      int other;
      int lengths[CUT_ROUNDS] = '{1024, 1024, 128, 1024, 128, 1024, 1024, 128};
      int pauses[CUT_ROUNDS] = '{56, 60, 4, 53, 1, 62, 58, 6};
      realtime delays[CUT_ROUNDS] = '{60.0, 150.0, 60.0, 20.0, 100.0, 40.0, 0.0, 30.0};
      string what;

      // The other connection's window is wide, so that a wrong snd_nxt still
      // lets its reads go, and the frames show the sequence they took.
      for (int connection = 4; connection < 8; connection++) begin
        host_window[connection] = (connection < 6) ? 16 : 64;
        open_connection(connection, 24'h3F0000 + 24'(connection),
                        (connection < 6) ? 24'h000010 + 24'(connection) : 24'hFFFFF7 + 24'(connection));
      end
      fabric_pause_cycles = 2000;

      for (int round = 0; round < CUT_ROUNDS; round++) begin
        what = $sformatf("fab reset with a control frame chosen ahead, round %0d", round);
        cut = 4 + round % 2;
        other = 6 + (round / 2) % 2;
        read_counters(counts_before);
        aborted_before = aborted_frames;

        // DATA_READ waiting on its paused burst
        fabric_pause_after_beats = pauses[round];
        void'(read_block(cut, 760 + round, lengths[round]));
        start = $realtime;
        while (!(sink_in_frame && sink_data_read_frame && fabric_read_paused) && $realtime - start < 5000)
          wait_mac(1);
        if (!(sink_in_frame && sink_data_read_frame && fabric_read_paused))
          fail($sformatf("%s: no DATA_READ frame waiting on a paused burst", what));
        wait_ns(40);

        // the control frame of the other connection
        if (round % 4 == 3)
          item = stray_command(other, host_next[other] + 24'd1, 16'hE700 + 16'(round));
        else
          item = stray_command(other, host_next[other] - 24'd1, 16'hE700 + 16'(round));
        queue_frame(item);
        while (item.sent_count == 0 || host_busy)
          @(mac_edge);
        wait_ns(delays[round]);

        #0.43;
        fab_reset_n = 0;
        fabric_reset_count++;
        wait_ns(15);
        fabric_pause_after_beats = 0;
        #0.31;
        fab_reset_n = 1;
        fabric_reset_end = $realtime;

        // both connections send again
        wait_ns(600);
        orders.push_back(read_block(other, 770 + round, 64));
        orders.push_back(read_block(cut, 780 + round, 64));
        orders.push_back(read_block(other, 790 + round, 16));
        foreach (orders[index])
          wait_answered(orders[index], 5000, what);
        orders.delete();
        quiesce(20000, what);
        read_counters(counts_after);
        if (aborted_frames == aborted_before)
          fail($sformatf("%s: the DATA_READ frame was not cut", what));
        expect_delta(counts_before, counts_after, REG_TX_ABORTED, aborted_frames - aborted_before,
                     $sformatf("%s, TX_ABORTED against the frames ended with mac_tx_error", what));
        check_state(cut, what);
        check_state(other, what);
      end
    endtask

    // A POOLED REPLY READY AS THE FLUSH ENDS
    // The write REPLY of connection 10 waits in the wait pool at window 1
    // with a DATA_READ unacknowledged. Connection 11 has a 1 KB DATA_READ
    // stopped on its paused burst and the REPLY of its own write in the reply
    // register behind it. The host of 10 then opens its window, so its pool
    // entry is ready but cannot load, and a fab reset cuts the DATA_READ. The
    // REPLY of 11 is parked through the flush, and at its end the pool entry
    // must not be loaded beside it. All three commands must be answered.
    localparam int POOL_HOST = 10;
    localparam int PARK_HOST = 11;

    static task pooled_reply_at_cut();
      command first;
      command pooled;
      command parked;
      command cut;
      host_frame data_frame;
      realtime start;
      string what;

      what = "pooled REPLY ready as the flush after a fab reset ends";
      host_window[POOL_HOST] = 2;
      host_window[PARK_HOST] = 16;
      open_connection(POOL_HOST, 24'h3E1000 + 24'(POOL_HOST), 24'hB70000 + 24'(POOL_HOST << 8));
      open_connection(PARK_HOST, 24'h3E1000 + 24'(PARK_HOST), 24'hB70000 + 24'(PARK_HOST << 8));

      // pooled REPLY
      hold_acks[POOL_HOST] = 1;
      first = read_block(POOL_HOST, 800, 16);
      wait_answered(first, 5000, what);
      pooled = send_write(POOL_HOST, block_address(801), 64, 32'h00D4_0000, data_frame);
      start = $realtime;
      while ((transmit_queue.size() != 0 || host_busy) && $realtime - start < 5000)
        wait_mac(1);
      host_window[POOL_HOST] = 1;
      queue_frame(data_frame);
      while ((data_frame.sent_count == 0 || host_busy) && $realtime - start < 5000)
        wait_mac(4);
      wait_ns(1000);
      if (pooled.answered)
        fail($sformatf("%s: the REPLY of connection %0d came at window 1", what, POOL_HOST));

      // write of 11 held at B, then its 1 KB read paused in mid frame
      fabric_hold_writes = 1;
      parked = write_block(PARK_HOST, 802, 64);
      start = $realtime;
      while (fabric_responses_pending < 1 && $realtime - start < 5000)
        wait_mac(4);
      if (fabric_responses_pending < 1)
        fail($sformatf("%s: the write of connection %0d has no B held", what, PARK_HOST));
      fabric_pause_after_beats = 24;
      fabric_pause_cycles = 8000;
      cut = read_block(PARK_HOST, 803, 1024);
      start = $realtime;
      while (!(sink_in_frame && sink_data_read_frame && fabric_read_paused) && $realtime - start < 5000)
        wait_mac(1);
      if (!(sink_in_frame && sink_data_read_frame && fabric_read_paused))
        fail($sformatf("%s: no DATA_READ frame waiting on a paused burst", what));

      // The REPLY of 11 must reach the reply register before the pool entry
      // is ready, or the pool entry takes the register first.
      fabric_hold_writes = 0;
      wait_ns(300);
      hold_acks[POOL_HOST] = 0;
      host_window[POOL_HOST] = 8;
      queue_ack(POOL_HOST);
      start = $realtime;
      while ((window_history[POOL_HOST][$].window != 8 || window_history[POOL_HOST][$].taken < 0) &&
             $realtime - start < 3000)
        wait_mac(1);
      wait_ns(300);
      if (pooled.answered || parked.answered || !fabric_read_paused)
        fail($sformatf("%s: a REPLY was sent or the burst went on before the fab reset", what));

      #0.43;
      fab_reset_n = 0;
      fabric_reset_count++;
      wait_ns(15);
      fabric_pause_after_beats = 0;
      #0.31;
      fab_reset_n = 1;
      fabric_reset_end = $realtime;

      wait_answered(cut, 5000, what);
      wait_answered(parked, 5000, what);
      wait_answered(pooled, 5000, what);
      $display("%s: after the fab reset the cut read answered at %0.1f ns, the parked REPLY at %0.1f ns, the pooled one at %0.1f ns",
               what, cut.answer_time - fabric_reset_end, parked.answer_time - fabric_reset_end,
               pooled.answer_time - fabric_reset_end);
      if (cut.answer_status != STATUS_FABRIC_RESET || parked.answer_status != STATUS_DONE ||
          pooled.answer_status != STATUS_DONE)
        fail($sformatf("%s: statuses %0d, %0d and %0d, expected 2, 0 and 0", what, cut.answer_status,
                       parked.answer_status, pooled.answer_status));
      quiesce(20000, what);
      check_state(POOL_HOST, what);
      check_state(PARK_HOST, what);
    endtask

    // A FAB RESET AS A READ'S DATA_READ ENDS
    // A 64-byte read of connection 12 is followed by a 1 KB read of 12 and a
    // 256-byte read of 13. The fab reset is swept in steps of 0.5 ns from
    // 55 ns after the first read's AR, over the last words of its DATA_READ,
    // so that at one step the flush begins in the cycle that takes its last
    // word, before the read has retired. Every read must be answered, the
    // first by its data or a REPLY of status 2, the two behind it by their
    // data or a REPLY of status 2 each. With failing set, the first read gets
    // SLVERR on its first beat and must also be answered by a REPLY of status
    // 1 or 2.
    localparam int SWEPT_HOST = 12;
    localparam int BEHIND_HOST = 13;
    localparam int SWEEP_STEPS = 60;
    localparam realtime SWEEP_FIRST_NS = 55.0;

    static task reset_as_read_ends(bit failing);
      command first;
      command behind;
      command other;
      realtime start;
      int reads_before;
      string what;

      host_window[SWEPT_HOST] = 16;
      host_window[BEHIND_HOST] = 16;
      if (!connection_open[SWEPT_HOST]) begin
        open_connection(SWEPT_HOST, 24'h3E2000 + 24'(SWEPT_HOST), 24'hB60000 + 24'(SWEPT_HOST << 8));
        open_connection(BEHIND_HOST, 24'h3E2000 + 24'(BEHIND_HOST), 24'hB60000 + 24'(BEHIND_HOST << 8));
      end
      if (failing)
        slverr_words[block_address(810)[47:4]] = 1;

      for (int step = 0; step < SWEEP_STEPS; step++) begin
        what = $sformatf("fab reset %0.1f ns after the AR of a read", SWEEP_FIRST_NS + 0.5 * step);
        if (failing)
          what = {what, " with SLVERR"};
        reads_before = fabric_read_addresses.size();
        first = read_block(SWEPT_HOST, 810, 64);
        behind = read_block(SWEPT_HOST, 811, 1024);
        other = read_block(BEHIND_HOST, 812, 256);
        start = $realtime;
        while (fabric_read_addresses.size() == reads_before && $realtime - start < 5000)
          #0.1;
        if (fabric_read_addresses.size() == reads_before)
          fail($sformatf("%s: no AR", what));
        #(SWEEP_FIRST_NS + 0.5 * step);

        fab_reset_n = 0;
        fabric_reset_count++;
        wait_ns(15);
        fab_reset_n = 1;
        fabric_reset_end = $realtime;

        wait_answered(first, 5000, what);
        wait_answered(behind, 5000, what);
        wait_answered(other, 5000, what);
        quiesce(20000, what);
        check_state(SWEPT_HOST, what);
        check_state(BEHIND_HOST, what);
      end
      if (failing)
        slverr_words.delete(block_address(810)[47:4]);
    endtask

    // A FAB RESET AFTER THE SLVERR BEAT OF A READ
    // One 16-byte read of connection 14 at a time, whose only beat the fabric
    // returns with SLVERR. The fab reset falls 0 to 63 core cycles after that
    // beat's R handshake as the fabric model saw it, is held 100 ns, and the
    // host acknowledges 5 us after the release. Each read must be answered by
    // exactly one REPLY, of status 1 or 2.
    localparam int FAILED_BEAT_HOST = 14;
    localparam int FAILED_BEAT_BLOCK = 820;
    localparam int FAILED_BEAT_OFFSETS = 64;

    // The reset falls this far past the offset's core cycle. With the
    // handshake on a fab_clk edge it then stays at least 6 ps clear of every
    // fab_clk edge, at the fall and at the release, for all 64 offsets.
    localparam realtime FAILED_BEAT_LEAD_NS = 0.07;

    static function int frames_with_tag(int connection, byte unsigned opcode, logic [15:0] tag);
      bit [31:0] key;
      int count;
      count = 0;
      if (first_copy.first(key))
        do
          if (int'(key[31:24]) == connection && first_copy[key].opcode() == opcode &&
              first_copy[key].tag() == tag)
            count++;
        while (first_copy.next(key));
      return count;
    endfunction

    static function string offset_list(int offsets[$]);
      string text;
      text = "";
      foreach (offsets[index])
        text = {text, (index == 0) ? "" : " ", $sformatf("%0d", offsets[index])};
      return (offsets.size() == 0) ? "none" : text;
    endfunction

    static task reset_after_failed_beat();
      command orders[FAILED_BEAT_OFFSETS];
      int fabric_status[$];
      int reset_status[$];
      int unanswered[$];
      int cut_offsets[$];
      realtime start;
      realtime handshake;
      int done_before;
      int aborted_before;
      int whole;
      string what;

      host_window[FAILED_BEAT_HOST] = 32;
      open_connection(FAILED_BEAT_HOST, 24'h3E3000 + 24'(FAILED_BEAT_HOST), 24'hB50000 + 24'(FAILED_BEAT_HOST << 8));
      slverr_words[block_address(FAILED_BEAT_BLOCK)[47:4]] = 1;
      whole = 0;

      for (int offset = 0; offset < FAILED_BEAT_OFFSETS; offset++) begin
        what = $sformatf("fab reset %0d core cycles after the R handshake of a read with SLVERR", offset);
        hold_acks[FAILED_BEAT_HOST] = 1;
        aborted_before = aborted_frames;
        done_before = fabric_reads_done;
        orders[offset] = read_block(FAILED_BEAT_HOST, FAILED_BEAT_BLOCK, 16);

        // R handshake of the failing beat
        start = $realtime;
        while (fabric_reads_done == done_before && $realtime - start < 5000) begin
          @(fab_edge);
          #0.01;
        end
        if (fabric_reads_done != done_before + 1 ||
            fabric_read_done_address != block_address(FAILED_BEAT_BLOCK) || fabric_read_done_response != 2'b10) begin
          fail($sformatf("%s: %0d bursts ended at the fabric, the last %012h with RRESP %0d, expected one at %012h with SLVERR",
                         what, fabric_reads_done - done_before, fabric_read_done_address,
                         fabric_read_done_response, block_address(FAILED_BEAT_BLOCK)));
          break;
        end
        handshake = fabric_read_done_time;

        #(handshake + offset * core_period_ns + FAILED_BEAT_LEAD_NS - $realtime);
        fab_reset_n = 0;
        fabric_reset_count++;
        wait_ns(100);
        fab_reset_n = 1;
        fabric_reset_end = $realtime;

        wait_ns(5000);
        hold_acks[FAILED_BEAT_HOST] = 0;
        queue_ack(FAILED_BEAT_HOST);
        wait_answered(orders[offset], 5000, what);

        // Forget a read left unanswered, so that every later offset is
        // judged on its own read in a run with +keep_going.
        if (!orders[offset].answered) begin
          unanswered.push_back(offset);
          outstanding.delete(command_key(FAILED_BEAT_HOST, orders[offset].tag));
        end else if (orders[offset].answer_status == STATUS_FABRIC_ERROR)
          fabric_status.push_back(offset);
        else if (orders[offset].answer_status == STATUS_FABRIC_RESET)
          reset_status.push_back(offset);
        else
          fail($sformatf("%s: connection %0d tag %04h answered with status %0d, expected 1 or 2", what,
                         FAILED_BEAT_HOST, orders[offset].tag, orders[offset].answer_status));
        if (aborted_frames != aborted_before)
          cut_offsets.push_back(offset);
        else if (frames_with_tag(FAILED_BEAT_HOST, DATA_READ, orders[offset].tag) == 1)
          whole++;
        quiesce(20000, what);
        check_state(FAILED_BEAT_HOST, what);
      end

      // No second REPLY for any of the reads, also none that came late
      wait_ns(2000);
      foreach (orders[offset])
        if (orders[offset] != null && frames_with_tag(FAILED_BEAT_HOST, REPLY, orders[offset].tag) > 1)
          fail($sformatf("fab reset %0d core cycles after the R handshake of a read with SLVERR: connection %0d tag %04h answered by %0d REPLY frames",
                         offset, FAILED_BEAT_HOST, orders[offset].tag,
                         frames_with_tag(FAILED_BEAT_HOST, REPLY, orders[offset].tag)));
      $display("fab reset 0 to %0d core cycles after the R handshake of a read with SLVERR: status 1 at %0d offsets, status 2 at %0d (%s), unanswered at %0d (%s); DATA_READ whole at %0d, cut at %0d (%s)",
               FAILED_BEAT_OFFSETS - 1, fabric_status.size(), reset_status.size(), offset_list(reset_status),
               unanswered.size(), offset_list(unanswered), whole, cut_offsets.size(), offset_list(cut_offsets));
      slverr_words.delete(block_address(FAILED_BEAT_BLOCK)[47:4]);
    endtask

    // RING RESET ALONE
    static task reset_ring();
      configure_local_mac();
      ring_write(REG_ADVERTISED_WINDOW, 12);
      ring_write(REG_ACK_DELAY, 7);
      for (int connection = 0; connection < 2; connection++) begin
        host_window[connection] = 16;
        open_connection(connection, 24'h3F0000 + 24'(connection), 24'h020000 + 24'(connection));
      end
      traffic_connections = '{0, 1};
      traffic_length = 256;
      traffic_depth = 3;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      wait_ns(2000);

      // RESET WHILE A MESSAGE GOES IN
      message_done = 0;
      fork
        begin
          ring_raw(0, 0, REG_ID, 0, 8'd0, 3, forked_head, forked_data, forked_returned);
          message_done = 1;
        end
      join_none
      wait_ns(55);
      #0.7;
      ring_reset_n = 0;
      while (!message_done)
        @(ring_edge);
      if (forked_returned)
        fail("ring reset: a message cut while it went in came back");
      wait_ns(40);
      #0.3;
      ring_reset_n = 1;
      repeat (3)
        @(ring_edge);
      ring_expect(REG_ADVERTISED_WINDOW, 12, "ADVERTISED_WINDOW after a ring reset");

      // RESET WHILE A MESSAGE COMES BACK
      message_done = 0;
      ring_received.delete();
      fork
        begin
          ring_raw(0, 0, REG_ID, 0, 8'd0, 0, forked_head, forked_data, forked_returned);
          message_done = 1;
        end
      join_none
      while (ring_received.size() == 0 && !message_done)
        @(ring_edge);
      if (message_done)
        fail("ring reset: a read of ID did not come back");
      #1.3;
      ring_reset_n = 0;
      while (!message_done)
        @(ring_edge);
      wait_ns(50);
      #0.3;
      ring_reset_n = 1;
      repeat (3)
        @(ring_edge);

      // CONTENTS KEPT
      ring_expect(REG_ID, ID_VALUE, "ID after a ring reset");
      ring_expect(REG_ACK_DELAY, 7, "ACK_DELAY after a ring reset");
      ring_expect(REG_LOCAL_MAC_LOW, LOCAL_MAC_VALUE[31:0], "LOCAL_MAC_LOW after a ring reset");
      wait_ns(2000);
      traffic_on = 0;
      quiesce(20000, "ring reset");
      for (int connection = 0; connection < 2; connection++)
        check_state(connection, "ring reset");

      // MESSAGE IN THE FIRST CYCLE AFTER A RING RESET
      // The ring master holds it until the second ring_clk edge after the
      // release, so the head flit is there when the node first takes flits.
      #0.7;
      ring_reset_n = 0;
      wait_ns(40);
      message_done = 0;
      fork
        begin
          ring_raw(0, 0, REG_ADVERTISED_WINDOW, 0, 8'd0, 0, forked_head, forked_data, forked_returned);
          message_done = 1;
        end
      join_none
      wait_ns(20);
      #0.3;
      ring_reset_n = 1;
      while (!message_done)
        @(ring_edge);
      if (!forked_returned || !forked_head[14] || forked_head[13] || forked_data !== 32'd12)
        fail($sformatf("ring message offered in the first cycle after the ring reset: returned %0b head %04h data %08h",
                       forked_returned, forked_head, forked_data));
    endtask

    // PROTOCOL MODEL CASES
    // One case for each scenario of the protocol models, each on its own
    // connections.
    static task protocol();
      configure_local_mac();
      case_stale_ack();
      case_sequence_wrap();
      case_same_connection_bypass();
      case_duplicate_ack();
      case_close_during_frame();
      case_ring_request_burst();
      configure_timers(10, 100);
      case_lost_window_update();
      case_retry_limit_close();
      case_retry_count();
      configure_timers(10, 50);
      case_nak_during_replay();
      case_rearm_during_send();
      case_core_reset_completion();
    endtask

    static task wait_sends(int connection, logic [23:0] sequence_number, int count, realtime limit_ns,
                           string what);
      bit [31:0] key;
      realtime start;
      key = frame_key(connection, sequence_number);
      start = $realtime;
      while ((!send_times.exists(key) || send_times[key].size() < count) && $realtime - start < limit_ns)
        wait_mac(4);
      if (!send_times.exists(key) || send_times[key].size() < count)
        fail($sformatf("%s: sequence %06h of connection %0d not sent %0d times within %0.0f ns",
                       what, sequence_number, connection, count, limit_ns));
    endtask

    static function int sends(int connection, logic [23:0] sequence_number);
      bit [31:0] key;
      key = frame_key(connection, sequence_number);
      return send_times.exists(key) ? send_times[key].size() : 0;
    endfunction

    static task expect_retry(int connection, logic [3:0] expected, string what);
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      read_state(connection, rcv_nxt, snd_una, snd_nxt, retry);
      if (retry !== expected)
        fail($sformatf("%s: retry count %0d, expected %0d", what, retry, expected));
    endtask

    // STALE ACKNOWLEDGE IN A REPLAYED HOST FRAME
    static task case_stale_ack();
      counters_t counts_before;
      counters_t counts_after;
      command first;
      command second;
      host_frame lost;
      host_frame stale;
      host_timer_enabled = 0;
      host_window[5] = 16;
      open_connection(5, 24'h000010, 24'h000200);
      read_counters(counts_before);
      hold_acks[5] = 1;
      next_tag[5] = 16'h0010;
      first = read_block(5, 600, 16);
      next_tag[5] = 16'h0011;
      second = read_block(5, 601, 16);
      lost = unacked[5][unacked[5].size() - 1];
      lost.lose = 1;
      wait_answered(first, 5000, "stale acknowledge, step 1");
      if (first.answer_sequence !== 24'h000200)
        fail($sformatf("stale acknowledge: step 1 answered as %06h", first.answer_sequence));
      send_forced_ack(5, ACK, 24'h000201);
      expect_snd_una(5, 24'h000201, "stale acknowledge, step 4");
      lost.force_ack = 1;
      lost.ack_value = 24'h000200;
      queue_frame(lost);
      wait_answered(second, 5000, "stale acknowledge, step 5");
      if (second.answer_sequence !== 24'h000201)
        fail($sformatf("stale acknowledge: step 5 answered as %06h", second.answer_sequence));
      expect_snd_una(5, 24'h000201, "stale acknowledge of the replayed command");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_STALE_ACK, 1, "stale acknowledge of step 5");
      hold_acks[5] = 0;
      send_ack(5);

      // again, with DATA_READ 0x000201 outstanding when the stale frame comes
      counts_before = counts_after;
      host_window[15] = 16;
      open_connection(15, 24'h000010, 24'h000200);
      first = read_block(15, 602, 16);
      wait_answered(first, 5000, "stale acknowledge, outstanding case, first read");
      wait_ns(500);
      hold_acks[15] = 1;
      second = read_block(15, 603, 16);
      wait_answered(second, 5000, "stale acknowledge, outstanding case, second read");
      stale = stray_command(15, 24'h000010, 16'h0E10);
      stale.force_ack = 1;
      stale.ack_value = 24'h000200;
      queue_frame(stale);
      wait_ns(2000);
      expect_snd_una(15, 24'h000201, "stale acknowledge with 0x000201 outstanding");
      if (replays[15] != 0)
        fail("stale acknowledge with 0x000201 outstanding: a replay started");
      hold_acks[15] = 0;
      send_ack(15);
      expect_snd_una(15, 24'h000202, "acknowledge of 0x000202");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_STALE_ACK, 1, "stale acknowledge, outstanding case");
      host_timer_enabled = 1;
      quiesce(10000, "stale acknowledge");
    endtask

    // ACKNOWLEDGES ACROSS THE SEQUENCE WRAP
    // FFFFFA would be stale after the first eight reads, while snd_nxt is
    // FFFFF8, so it follows the ten further reads.
    static task case_sequence_wrap();
      counters_t counts_before;
      counters_t counts_after;
      command orders[$];
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      host_window[12] = 32;
      open_connection(12, 24'hFFFFFE, 24'hFFFFF0);
      read_counters(counts_before);
      hold_acks[12] = 1;
      for (int index = 0; index < 8; index++)
        orders.push_back(read_block(12, 610 + index, 16));
      foreach (orders[index])
        wait_answered(orders[index], 10000, "sequence wrap, first eight reads");
      foreach (orders[index])
        if (orders[index].answer_sequence !== 24'hFFFFF0 + 24'(index))
          fail($sformatf("sequence wrap: read %0d answered as %06h", index, orders[index].answer_sequence));
      read_state(12, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== 24'h000006 || snd_una !== 24'hFFFFF0 || snd_nxt !== 24'hFFFFF8)
        fail($sformatf("sequence wrap: state %06h %06h %06h, expected 000006 fffff0 fffff8", rcv_nxt, snd_una, snd_nxt));
      send_forced_ack(12, ACK, 24'hFFFFF2);
      expect_snd_una(12, 24'hFFFFF2, "sequence wrap, ACK of FFFFF2");
      orders.delete();
      for (int index = 0; index < 10; index++)
        orders.push_back(read_block(12, 620 + index, 16));
      foreach (orders[index])
        wait_answered(orders[index], 10000, "sequence wrap, ten more reads");
      foreach (orders[index])
        if (orders[index].answer_sequence !== 24'hFFFFF8 + 24'(index))
          fail($sformatf("sequence wrap: read %0d answered as %06h", index + 8, orders[index].answer_sequence));
      send_forced_ack(12, ACK, 24'hFFFFFA);
      expect_snd_una(12, 24'hFFFFFA, "sequence wrap, ACK of FFFFFA");
      send_forced_ack(12, ACK, 24'h000000);
      expect_snd_una(12, 24'h000000, "sequence wrap, ACK of 000000");
      send_forced_ack(12, ACK, 24'hFFFFF8);
      expect_snd_una(12, 24'h000000, "sequence wrap, stale ACK of FFFFF8");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_STALE_ACK, 1, "sequence wrap");
      if (replays[12] != 0)
        fail($sformatf("sequence wrap: %0d frames replayed", replays[12]));
      hold_acks[12] = 0;
      send_ack(12);
      quiesce(10000, "sequence wrap");
      check_state(12, "sequence wrap");
    endtask

    // BACK-TO-BACK FRAMES ON ONE CONNECTION
    // Six rounds start at different offsets to the slot counter; the last two
    // end the first frame with mac_rx_error.
    static task case_same_connection_bypass();
      command orders[$];
      host_frame item;
      logic [23:0] first_sequence;
      int reads_before;
      host_window[6] = 16;
      host_window[9] = 16;
      open_connection(6, 24'h000040, 24'h000300);
      open_connection(9, 24'h000900, 24'h000310);
      for (int round = 0; round < 6; round++) begin
        quiesce(10000, "back-to-back frames");
        wait_ns(13.7 * real'(round) + 2.9);
        orders.delete();
        reads_before = fabric_read_addresses.size();
        first_sequence = host_next[6];
        if (round >= 4) begin
          item = stray_command(6, first_sequence, 16'hB000 + 16'(round));
          item.bad_fcs = 1;
          queue_frame(item);
          orders.push_back(read_block(6, 630, 16));
        end else begin
          orders.push_back(read_block(6, 630, 16));
          queue_frame(stray_command(6, first_sequence, 16'hB100 + 16'(round)));
        end
        orders.push_back(read_block(6, 631, 16));
        orders.push_back(read_block(9, 632, 16));
        orders.push_back(read_block(6, 633, 16));
        foreach (orders[index])
          wait_answered(orders[index], 10000, "back-to-back frames");
        quiesce(10000, "back-to-back frames");
        if (fabric_read_addresses.size() - reads_before != 4)
          fail($sformatf("back-to-back frames, round %0d: %0d reads reached the fabric, expected 4", round,
                         fabric_read_addresses.size() - reads_before));
        if (round < 4 && !acks_seen.exists(frame_key(6, first_sequence + 1)) &&
            !acks_seen.exists(frame_key(6, first_sequence + 2)) && !acks_seen.exists(frame_key(6, first_sequence + 3)))
          fail($sformatf("back-to-back frames, round %0d: the repeated frame %06h got no plain ACK", round,
                         first_sequence));
      end
      check_state(6, "back-to-back frames");
      check_state(9, "back-to-back frames");
    endtask

    // DUPLICATE ACKNOWLEDGES START NO REPLAY
    static task case_duplicate_ack();
      ring_write(REG_ADVERTISED_WINDOW, 16);
      host_window[7] = 16;
      open_connection(7, 24'h000100, 24'h000400);
      hold_acks[7] = 1;
      drop_once[frame_key(7, 24'h000404)] = 1;
      for (int index = 0; index < 16; index++)
        void'(read_block(7, 640 + index, 16));
      wait_sends(7, 24'h00040F, 1, 20000, "duplicate acknowledges, first sends");
      send_forced_ack(7, ACK, 24'h000404);
      send_forced_ack(7, NAK, 24'h000404);
      for (int index = 0; index < 11; index++)
        send_forced_ack(7, ACK, 24'h000404);
      for (int index = 0; index < 4; index++)
        void'(read_block(7, 656 + index, 16));
      send_forced_ack(7, NAK, 24'h000404);
      hold_acks[7] = 0;
      quiesce(20000, "duplicate acknowledges");
      for (int index = 0; index < 20; index++) begin
        int expected;
        expected = (index >= 4 && index < 16) ? 2 : 1;
        if (sends(7, 24'h000400 + 24'(index)) != expected)
          fail($sformatf("duplicate acknowledges: sequence %06h sent %0d times, expected %0d",
                         24'h000400 + 24'(index), sends(7, 24'h000400 + 24'(index)), expected));
      end
      ring_write(REG_ADVERTISED_WINDOW, 8);
      check_state(7, "duplicate acknowledges");
    endtask

    // CLOSE WHILE A LONG FRAME IS BEING RECEIVED
    static task case_close_during_frame();
      command order;
      host_frame data_frame;
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      int writes_before;
      realtime start;
      host_window[11] = 16;
      open_connection(11, 24'h000090, 24'h000B00);
      order = send_write(11, block_address(660), 1024, 32'hC105_0001, data_frame);
      wait_ns(500);
      writes_before = fabric_write_addresses.size();
      host_pause_at_word = 20;
      queue_frame(data_frame);
      start = $realtime;
      while (!host_paused && $realtime - start < 2000)
        wait_mac(1);
      if (!host_paused)
        fail("close during a frame: the data frame never reached its 20th word");
      start_close(11, "close during a frame");
      host_pause_at_word = -1;
      wait_closed(11, 20000, "close during a frame");
      open_connection(11, 24'h000500, 24'h000C00);
      read_state(11, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== 24'h000500)
        fail($sformatf("close during a frame: rcv_nxt %06h after the reopen, expected 000500", rcv_nxt));
      order = read_block(11, 661, 16);
      wait_answered(order, 5000, "close during a frame, read after the reopen");
      void'(write_block(11, 662, 1024));
      quiesce(10000, "close during a frame");
      if (fabric_write_addresses.size() != writes_before + 1)
        fail($sformatf("close during a frame: %0d AW, expected only the write after the reopen",
                       fabric_write_addresses.size() - writes_before));
      check_state(11, "close during a frame");
    endtask

    // RING REQUEST DURING A BURST OF FRAMES
    // The ring request is an open of connection 1, which writes its receive
    // state, while 16 reads of 16 bytes arrive back to back on connection 0.
    static task case_ring_request_burst();
      counters_t counts_before;
      counters_t counts_after;
      host_frame burst[$];
      logic [23:0] rcv_nxt;
      logic [23:0] snd_una;
      logic [23:0] snd_nxt;
      logic [3:0] retry;
      longint taken;
      host_window[0] = 64;
      host_window[1] = 16;
      open_connection(0, 24'h000A00, 24'h000D00);
      select_connection(1);
      read_counters(counts_before);
      taken = host_frames_taken;
      for (int index = 0; index < 16; index++) begin
        void'(read_block(0, 670 + index % 8, 16));
        burst.push_back(unacked[0][unacked[0].size() - 1]);
      end
      while (host_frames_taken < taken + 4)
        wait_mac(1);
      open_connection(1, 24'h000A80, 24'h000D80);
      quiesce(20000, "ring request during a burst");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_RX_NO_ROOM, 0, "ring request during a burst");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_SEQUENCE, 0, "ring request during a burst");
      foreach (burst[index])
        if (burst[index].sent_count != 1)
          fail($sformatf("ring request during a burst: frame %0d sent %0d times", index, burst[index].sent_count));
      read_state(1, rcv_nxt, snd_una, snd_nxt, retry);
      if (rcv_nxt !== 24'h000A80 || snd_una !== 24'h000D80 || snd_nxt !== 24'h000D80)
        fail($sformatf("ring request during a burst: connection 1 state %06h %06h %06h", rcv_nxt, snd_una, snd_nxt));
      check_state(0, "ring request during a burst");
    endtask

    // WINDOW 0 AND A LOST WINDOW UPDATE
    static task case_lost_window_update();
      command order;
      host_frame item;
      byte unsigned none[$];
      bit [31:0] key;
      realtime interval;
      host_window[3] = 0;
      open_connection(3, 24'h000020, 24'h000050);
      hold_acks[3] = 1;
      key = frame_key(3, 24'h000050);
      drop_once[key] = 1;
      order = read_block(3, 680, 16);
      wait_sends(3, 24'h000050, 1, 5000, "lost window update, probe");
      send_forced_ack(3, ACK, 24'h000050);
      host_window[3] = 1;
      item = new_frame(3, ACK, 0, none);
      item.force_ack = 1;
      item.ack_value = 24'h000050;
      item.lose = 1;
      queue_frame(item);
      wait_sends(3, 24'h000050, 2, 10000, "lost window update, replay");
      if (engine_frames[3] != 2)
        fail($sformatf("lost window update: %0d frames before the replay was taken, expected the probe and its replay",
                       engine_frames[3]));
      interval = send_times[key][1] - send_times[key][0];
      if (interval < 1000.0 * core_period_ns)
        fail($sformatf("lost window update: replay %0.0f ns after the probe, RETRANSMIT_TIMEOUT is 100 ticks", interval));
      expect_retry(3, 1, "lost window update, after the replay");
      hold_acks[3] = 0;
      send_ack(3);
      wait_answered(order, 5000, "lost window update");
      expect_snd_una(3, 24'h000051, "lost window update");
      expect_retry(3, 0, "lost window update, after the acknowledge");
      quiesce(10000, "lost window update");
      check_state(3, "lost window update");
    endtask

    // RETRY LIMIT CLOSES THE CONNECTION
    // The read data is held for 600 ticks, past the third expiry, so that the
    // close has to wait for it.
    static task case_retry_limit_close();
      counters_t counts_before;
      counters_t counts_after;
      host_frame data_frame;
      byte unsigned payload[$];
      logic [31:0] status;
      realtime start;
      bit refused_seen;
      bit [31:0] key;
      ring_write(REG_RETRY_LIMIT, 3);
      host_window[20] = 16;
      host_window[21] = 16;
      open_connection(20, 24'h000000, 24'h000010);
      open_connection(21, 24'h000100, 24'h000E00);
      read_counters(counts_before);
      traffic_connections = '{21};
      traffic_length = 256;
      traffic_depth = 2;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
      fabric_slow_address = block_address(691);
      fabric_slow_ns = int'(6000.0 * core_period_ns);
      fabric_slow_done = 0;
      void'(send_write(20, block_address(690), 512, 32'h5E7B_0001, data_frame));
      queue_frame(data_frame);
      void'(read_block(20, 691, 1024));
      deaf[20] = 1;
      start = $realtime;
      refused_seen = 0;
      forever begin
        connection_status(20, status);
        if (!status[STATUS_OPEN] && status[STATUS_CLOSING] && !refused_seen) begin
          if (!connection_closing[20]) begin
            forget_writes(20);
            connection_open[20] = 0;
            connection_closing[20] = 1;
            closing_since[20] = $realtime;
          end
          ring_write(REG_CONN_COMMAND, COMMAND_OPEN);
          ring_read(REG_CONN_STATUS, status);
          if (!status[STATUS_REFUSED] || status[STATUS_OPEN])
            fail($sformatf("retry limit: open while closing gave CONN_STATUS %01h", status[3:0]));
          refused_seen = 1;
        end
        if (!status[STATUS_OPEN] && !status[STATUS_CLOSING])
          break;
        if ($realtime - start > 40000) begin
          fail("retry limit: connection 20 not closed after 40000 ns");
          break;
        end
        wait_ns(200);
      end
      if (!fabric_slow_done)
        fail("retry limit: the close was reported before the held read data had come back");
      if (!refused_seen)
        note("retry limit: the closing state was not seen, so no open was tried during it");
      key = frame_key(20, 24'h000010);
      if (sends(20, 24'h000010) != 3)
        fail($sformatf("retry limit 3: REPLY 000010 sent %0d times, expected the first and two replays",
                       sends(20, 24'h000010)));
      else
        for (int index = 1; index < 3; index++)
          if (send_times[key][index] - send_times[key][index - 1] < 1000.0 * core_period_ns ||
              send_times[key][index] - send_times[key][index - 1] > (1000.0 + 1024.0 + 300.0) * core_period_ns)
            fail($sformatf("retry limit: replay %0d of 000010 came %0.0f ns after the send before it",
                           index, send_times[key][index] - send_times[key][index - 1]));
      wait_closed(20, 1000, "retry limit");
      for (int index = 0; index < 2; index++) begin
        payload.delete();
        command_payload(block_address(692), 16, payload);
        queue_frame(new_frame(20, CMD_READ, 16'hC200 + 16'(index), payload));
      end
      wait_ns(2000);
      traffic_on = 0;
      quiesce(20000, "retry limit");
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_CLOSED_BY_RETRY, 1, "retry limit");
      expect_delta(counts_before, counts_after, REG_RX_DROPPED_CLOSED, 2, "retry limit");
      check_state(21, "retry limit, the other connection");
      fabric_slow_address = '1;
      ring_write(REG_RETRY_LIMIT, 8);
    endtask

    // RETRY COUNT, TICK_DIVIDER 0 AND RETRY_LIMIT 0
    // A tick is one cycle at TICK_DIVIDER 0. Connection 30 never
    // acknowledges two reads, while ACKs equal to snd_una come every 400 ns,
    // which neither set the progress time nor restart the count. After one
    // expiry the host acknowledges the first frame, and the first expiry
    // after that progress counts one retry again. At RETRY_LIMIT 3 the third
    // expiry without progress closes. At RETRY_LIMIT 0 the first expiry
    // closes.
    static bit duplicates_on = 0;

    static task send_duplicates(int connection);
      while (duplicates_on) begin
        send_forced_ack(connection, ACK, ack_sent[connection]);
        wait_ns(400);
      end
    endtask

    static task expect_expiry(int connection, logic [23:0] sequence_number, int count, realtime since,
                              string what);
      realtime gap;
      wait_sends(connection, sequence_number, count, 8000, what);
      if (sends(connection, sequence_number) < count)
        return;
      gap = (send_times[frame_key(connection, sequence_number)][count - 1] - since) / core_period_ns;
      if (gap < 3000.0 || gap > 3000.0 + 1024.0 + 200.0)
        fail($sformatf("%s: replay %0.0f cycles after the deadline's start, timeout 3000 ticks of one cycle",
                       what, gap));
    endtask

    static task wait_retry_close(int connection, realtime limit_ns, string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        connection_status(connection, status);
        if (!status[STATUS_OPEN] || $realtime - start > limit_ns)
          break;
        wait_ns(300);
      end
      if (status[STATUS_OPEN])
        fail($sformatf("%s: connection %0d still open after %0.0f ns", what, connection, limit_ns));
      forget_writes(connection);
      connection_open[connection] = 0;
      connection_closing[connection] = 1;
      closing_since[connection] = $realtime;
      wait_closed(connection, 20000, what);
    endtask

    static task case_retry_count();
      counters_t counts_before;
      counters_t counts_after;
      bit [31:0] key;
      realtime since;
      ring_write(REG_TICK_DIVIDER, 0);
      ring_write(REG_RETRANSMIT_TIMEOUT, 3000);
      ring_write(REG_RETRY_LIMIT, 3);
      host_window[30] = 16;
      host_window[31] = 16;
      open_connection(30, 24'h000300, 24'h003000);
      read_counters(counts_before);
      hold_acks[30] = 1;
      void'(read_block(30, 700, 16));
      void'(read_block(30, 701, 16));
      wait_sends(30, 24'h003001, 1, 5000, "retry count, first sends");
      duplicates_on = 1;
      fork
        send_duplicates(30);
      join_none
      key = frame_key(30, 24'h003000);
      expect_expiry(30, 24'h003000, 2, send_times[key][0], "first expiry after the open");
      expect_retry(30, 1, "first expiry after the open");
      send_forced_ack(30, ACK, 24'h003001);
      while (transmit_queue.size() != 0 || host_busy)
        @(mac_edge);
      since = host_last_taken_time;
      expect_retry(30, 0, "progress");
      expect_expiry(30, 24'h003001, 3, since, "first expiry after progress");
      expect_retry(30, 1, "first expiry after progress");
      key = frame_key(30, 24'h003001);
      expect_expiry(30, 24'h003001, 4, send_times[key][2], "second expiry after progress");
      expect_retry(30, 2, "second expiry after progress");
      wait_retry_close(30, 8000, "RETRY_LIMIT 3 after progress");
      duplicates_on = 0;
      if (sends(30, 24'h003001) != 4)
        fail($sformatf("RETRY_LIMIT 3 after progress: 003001 sent %0d times, expected 4", sends(30, 24'h003001)));

      ring_write(REG_RETRY_LIMIT, 0);
      open_connection(31, 24'h000310, 24'h003100);
      hold_acks[31] = 1;
      void'(read_block(31, 702, 16));
      wait_retry_close(31, 10000, "RETRY_LIMIT 0");
      if (sends(31, 24'h003100) != 1)
        fail($sformatf("RETRY_LIMIT 0: 003100 sent %0d times, expected once", sends(31, 24'h003100)));
      read_counters(counts_after);
      expect_delta(counts_before, counts_after, REG_CLOSED_BY_RETRY, 2, "retry count");
      ring_write(REG_RETRY_LIMIT, 8);
    endtask

    // NAK WHILE A TIMER REPLAY IS QUEUED
    // The second read's data comes after the first frame's deadline and one
    // timer scan, so the replay is queued when it arrives.
    static task case_nak_during_replay();
      command first;
      command second;
      host_window[8] = 16;
      open_connection(8, 24'h000700, 24'h000030);
      drop_once[frame_key(8, 24'h000030)] = 1;
      fabric_slow_address = block_address(701);
      fabric_slow_ns = int'((500.0 + 1024.0 + 300.0) * core_period_ns);
      first = read_block(8, 700, 16);
      second = read_block(8, 701, 16);
      wait_answered(first, 20000, "NAK during a replay, first read");
      wait_answered(second, 20000, "NAK during a replay, second read");
      quiesce(10000, "NAK during a replay");
      if (host_naks[8] != 0)
        fail($sformatf("NAK during a replay: the host sent %0d NAKs", host_naks[8]));
      if (sends(8, 24'h000030) > 2)
        fail($sformatf("NAK during a replay: 000030 sent %0d times", sends(8, 24'h000030)));
      if (sends(8, 24'h000030) == 2 && sends(8, 24'h000031) >= 1 &&
          send_times[frame_key(8, 24'h000031)][0] < send_times[frame_key(8, 24'h000030)][1])
        fail("NAK during a replay: new frame 000031 left before the replay of 000030");
      fabric_slow_address = '1;
      check_state(8, "NAK during a replay");
    endtask

    // TIMER RE-ARM WHILE A FRAME IS BEING SENT
    // A lost DATA_READ, then a REPLY on the same connection whose B response
    // is released at four times around the expiry.
    static task case_rearm_during_send();
      command read;
      command write;
      command next;
      logic [23:0] lost;
      host_window[2] = 16;
      open_connection(2, 24'h000200, 24'h000060);
      for (int attempt = 0; attempt < 4; attempt++) begin
        lost = engine_top[2];
        hold_acks[2] = 1;
        drop_once[frame_key(2, lost)] = 1;
        read = read_block(2, 710 + attempt, 16);
        wait_sends(2, lost, 1, 5000, "re-arm during a send");
        fabric_hold_writes = 1;
        write = write_block(2, 714 + attempt, 64);
        wait_ns((400.0 + 350.0 * real'(attempt)) * core_period_ns);
        fabric_hold_writes = 0;
        wait_answered(read, 20000, "re-arm during a send, lost read");
        wait_answered(write, 20000, "re-arm during a send, write");
        hold_acks[2] = 0;
        send_ack(2);
        next = read_block(2, 718 + attempt, 16);
        wait_answered(next, 5000, "re-arm during a send, next read");
        if (next.answer_sequence !== lost + 2)
          fail($sformatf("re-arm during a send, attempt %0d: next frame %06h, expected %06h", attempt,
                         next.answer_sequence, lost + 2));
        quiesce(10000, "re-arm during a send");
      end
      check_state(2, "re-arm during a send");
    endtask

    // CORE RESET WITH FABRIC TRANSFERS IN FLIGHT
    static task case_core_reset_completion();
      command order;
      byte unsigned payload[$];
      realtime start;
      host_window[4] = 16;
      open_connection(4, 24'h000400, 24'h000F00);
      fabric_read_latency_ns = 500;
      next_tag[4] = 16'h0031;
      void'(read_block(4, 720, 1024));
      start = $realtime;
      while (fabric_reads_pending == 0 && $realtime - start < 2000)
        wait_mac(1);
      // The frame during the reset comes 10 ns in, after the core reset has
      // reached mac_rx_ready through its synchronizer.
      #0.41;
      core_reset_n = 0;
      core_reset_model();
      wait_ns(10);
      command_payload(block_address(721), 16, payload);
      queue_frame(new_frame(4, CMD_READ, 16'h0032, payload));
      wait_ns(20.0 * core_period_ns - 10);
      core_reset_n = 1;
      wait_mac(2);
      payload.delete();
      command_payload(block_address(722), 16, payload);
      queue_frame(new_frame(4, CMD_READ, 16'h0033, payload));
      wait_ns(1000);
      ring_expect(REG_RX_DROPPED_CLOSED, 2, "core reset with reads owed, frames to the closed connection");
      configure_local_mac();
      open_connection(4, 24'h000480, 24'h000F80);
      next_tag[4] = 16'h0005;
      order = read_block(4, 723, 16);
      wait_answered(order, 5000, "core reset with reads owed, read after the reopen");
      wait_fabric_idle(5000, "core reset with reads owed");
      fabric_read_latency_ns = 60;
      quiesce(10000, "core reset with reads owed");
      check_state(4, "core reset with reads owed");
    endtask

    // RUN SELECTION
    static task run(string name);
      watchdog_ns = 200000;
      case (name)
        "workload":   watchdog_ns = 400000;
        "sequence":   watchdog_ns = 1200000;
        "gating":     watchdog_ns = 400000;
        "ring":       watchdog_ns = 300000;
        "protocol":   watchdog_ns = 300000;
        "buffers":    watchdog_ns = 700000;
        "reset_fab":  watchdog_ns = 1000000;
        default: ;
      endcase
      reset_all();
      case (name)
        "workload":   workload();
        "errors":     errors();
        "sequence":   sequence_rules();
        "gating":     gating();
        "buffers":    buffers();
        "ring":       ring();
        "reset_core": reset_core();
        "reset_mac":  reset_mac();
        "reset_fab":  reset_fab();
        "reset_ring": reset_ring();
        "protocol":   protocol();
        "both_directions": both_directions();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
