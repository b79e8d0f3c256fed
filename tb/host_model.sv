module host_model (
  input  logic         mac_clk,
  input  logic         rst_mac_n,
  input  logic         rst_core_n,
  output logic         mac_rx_valid,
  input  logic         mac_rx_ready,
  output logic [127:0] mac_rx_data,
  output logic [15:0]  mac_rx_keep,
  output logic         mac_rx_last,
  output logic         mac_rx_error
);

  import reference_model::*;
  import bench_state::*;

  localparam int CORE_RESET_GRACE = 5;
  localparam int TIMER_SCAN_CYCLES = 128;

  // STATE
  logic [127:0] words[$];
  logic [15:0]  keeps[$];
  host_frame    current;
  frame         current_bytes;
  int           idle_cycles;
  int           mac_reset_cycles;
  bit           mac_released;
  int           mac_release_cycles;
  int           core_reset_cycles;
  longint       cycle;

  initial begin
    idle_cycles = 0;
    mac_reset_cycles = 0;
    mac_released = 0;
    mac_release_cycles = 0;
    core_reset_cycles = 0;
    cycle = 0;
    mac_rx_valid = 0;
    mac_rx_data = 0;
    mac_rx_keep = 0;
    mac_rx_last = 0;
    mac_rx_error = 0;
  end

  task automatic load_next();
    int cut_words;
    int last_keep_bytes;
    int count;
    while (transmit_queue.size() != 0) begin
      // this cycle is the first idle one
      if (transmit_queue[0].idle_before > 0) begin
        idle_cycles = transmit_queue[0].idle_before - 1;
        transmit_queue[0].idle_before = 0;
        return;
      end
      current = next_queued();
      if (current.lose) begin
        current.clear_faults();
        if (current.opcode == ACK)
          ack_queued[current.connection] = 0;
        continue;
      end
      current_bytes = host_frame_bytes(current, cut_words, last_keep_bytes);
      words.delete();
      keeps.delete();
      count = (current_bytes.bytes.size() + 15) / 16;
      for (int word = 0; word < count; word++) begin
        logic [127:0] data;
        logic [15:0] keep;
        data = 0;
        keep = 0;
        for (int index = 0; index < 16; index++)
          if (16*word + index < current_bytes.bytes.size()) begin
            data[8*index +: 8] = current_bytes.bytes[16*word + index];
            keep[index] = 1'b1;
          end
        words.push_back(data);
        keeps.push_back(keep);
      end
      if (last_keep_bytes != 0)
        keeps[keeps.size() - 1] = 16'((32'd1 << last_keep_bytes) - 1);
      if (cut_words != 0 && cut_words < words.size()) begin
        words = words[0:cut_words - 1];
        keeps = keeps[0:cut_words - 1];
      end
      host_busy = 1;
      host_word_index = 0;
      return;
    end
  endtask

  // DRIVER
  always @(posedge mac_clk) begin
    cycle++;

    if (!rst_mac_n) begin
      mac_release_cycles = 0;
      mac_reset_cycles++;
      // A random start may leave the synchronizer released until the first edge, so the
      // power-on reset is judged one edge later than a reset that falls during the run.
      if (mac_reset_cycles >= (mac_released ? 2 : 3) && mac_rx_ready === 1'b1)
        fail("mac_rx_ready high while the MAC reset is asserted");
      host_busy = 0;
      mac_rx_valid <= 1'b0;
    end else begin
      mac_reset_cycles = 0;
      mac_released = 1;
      mac_release_cycles++;
      if (mac_release_cycles <= 2 && mac_rx_ready === 1'b1 && cycle > 4)
        fail("mac_rx_ready high in the first cycle after the MAC reset");

      if (!rst_core_n)
        core_reset_cycles++;
      else
        core_reset_cycles = 0;
      if (core_reset_cycles > CORE_RESET_GRACE && mac_rx_ready === 1'b1)
        fail("mac_rx_ready high while the core half of the receive crossing is in reset");

      // receive word figure
      if (host_measure && mac_rx_valid && current_bytes.bytes.size() == host_measure_bytes) begin
        host_offered_cycles++;
        if (mac_rx_ready)
          host_moved_cycles++;
      end

      if (mac_rx_valid && mac_rx_ready) begin
        host_word_index++;
        if (host_word_index == words.size()) begin
          host_busy = 0;
          host_frames_taken++;
          if (current.opcode == CMD_READ)
            host_reads_taken++;
          if (current.opcode == CMD_READ && current.sent_count == 1)
            host_first_reads_taken++;
          host_last_taken_time = $realtime;
          if (host_measure && current_bytes.bytes.size() == host_measure_bytes)
            host_measured_frames++;
          host_frame_taken(current);
          if (host_gap_pattern == 1)
            idle_cycles = $urandom % 3;
        end
      end

      if (host_abandon) begin
        host_busy = 0;
        host_abandon = 0;
      end

      // The cycle in which a frame's gap is seen is the first idle cycle of it.
      if (idle_cycles > 0)
        idle_cycles--;
      else if (!host_busy) begin
        if (gap_ahead() > 0) begin
          idle_cycles = transmit_queue[0].gap_before - 1;
          transmit_queue[0].gap_before = 0;
        end else
          load_next();
      end

      host_paused = host_busy && host_word_index == host_pause_at_word && !mac_rx_valid_held();
      if (host_busy && !host_paused && !(host_gap_pattern == 1 && !mac_rx_valid_held() && ($urandom % 8) == 0)) begin
        mac_rx_valid <= 1'b1;
        mac_rx_data <= words[host_word_index];
        mac_rx_keep <= keeps[host_word_index];
        mac_rx_last <= host_word_index == words.size() - 1;
        mac_rx_error <= host_word_index == words.size() - 1 && current_bytes.error;
      end else begin
        mac_rx_valid <= 1'b0;
        mac_rx_last <= 1'b0;
        mac_rx_error <= 1'b0;
      end
    end
  end

  function automatic int gap_ahead();
    if (transmit_queue.size() == 0)
      return 0;
    return transmit_queue[0].gap_before;
  endfunction

  // A word offered and not yet taken stays on the port.
  function automatic bit mac_rx_valid_held();
    return mac_rx_valid && !mac_rx_ready;
  endfunction

  // HOST TIMER
  always @(posedge mac_clk)
    if (cycle % TIMER_SCAN_CYCLES == 0)
      host_timer_scan();

endmodule
