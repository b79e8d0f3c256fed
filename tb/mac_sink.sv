module mac_sink (
  input  logic         mac_clk,
  input  logic         rst_mac_n,
  input  logic         rst_core_n,
  input  logic         mac_tx_valid,
  output logic         mac_tx_ready,
  input  logic [127:0] mac_tx_data,
  input  logic [15:0]  mac_tx_keep,
  input  logic         mac_tx_last,
  input  logic         mac_tx_error
);

  import reference_model::*;
  import bench_state::*;


  // The core reset reaches the MAC half through a two-flop synchronizer and
  // an output register, so a few words may still leave before it acts.
  localparam int CORE_RESET_GRACE = 5;

  // STATE
  frame         current;
  int           word_index;
  int           data_words;
  bit           offered;
  logic [127:0] offered_data;
  logic [15:0]  offered_keep;
  logic         offered_last;
  logic         offered_error;
  int           mac_reset_cycles;
  realtime      header_offered;
  realtime      header_offered_held;
  bit           mac_released;
  int           mac_release_cycles;
  int           core_reset_cycles;
  bit           core_pending_end;
  longint       cycle;

  // idle runs with 1 KB read data pending
  string        frame_kind;
  string        last_kind;
  int           idle_run;
  string        idle_before;
  bit           idle_waiting;         // ended by a frame whose length is not yet seen
  int           idle_waiting_cycles;
  string        idle_waiting_before;

  function automatic bit contiguous_keep(logic [15:0] keep);
    return keep != 0 && ((keep & (keep + 16'd1)) == 0);
  endfunction

  function automatic string kind_of(byte unsigned opcode, int words);
    case (opcode)
      DATA_READ: return (words == MAXIMUM_PAYLOAD / 16) ? "DATA_READ 1 KB" : $sformatf("DATA_READ %0d B", 16 * words);
      REPLY:     return "REPLY";
      ACK:       return "ACK";
      NAK:       return "NAK";
      default:   return $sformatf("opcode %02h", opcode);
    endcase
  endfunction

  function automatic void idle_record(string key, int cycles);
    if (sink_idle_runs.exists(key)) begin
      sink_idle_runs[key]++;
      sink_idle_cycles[key] += cycles;
    end else begin
      sink_idle_runs[key] = 1;
      sink_idle_cycles[key] = cycles;
    end
  endfunction

  initial begin
    offered = 0;
    mac_reset_cycles = 0;
    mac_released = 0;
    mac_release_cycles = 0;
    core_reset_cycles = 0;
    core_pending_end = 0;
    header_offered = -1;
    cycle = 0;
    mac_tx_ready = 0;
    frame_kind = "none";
    last_kind = "none";
    idle_run = 0;
    idle_waiting = 0;
  end

  // READY
  always @(posedge mac_clk) begin
    case (sink_ready_pattern)
      0: mac_tx_ready <= 1'b1;
      1: mac_tx_ready <= ($urandom % 4) != 0;
      2: mac_tx_ready <= cycle[3];
      default: mac_tx_ready <= 1'b0;
    endcase
  end

  // FRAMING
  always @(posedge mac_clk) begin
    bit taken;
    cycle++;
    taken = mac_tx_valid && mac_tx_ready;

    if (!rst_mac_n) begin
      mac_release_cycles = 0;
      mac_reset_cycles++;
      // A random start may leave the synchronizer released until the first edge, so the
      // power-on reset is judged one edge later than a reset that falls during the run.
      if (mac_reset_cycles >= (mac_released ? 2 : 3) && mac_tx_valid === 1'b1)
        fail("mac_tx_valid high while the MAC reset is asserted");
      sink_in_frame = 0;
      header_offered = -1;
      offered = 0;
      core_pending_end = 0;
      idle_run = 0;
      idle_waiting = 0;
    end else begin
      mac_reset_cycles = 0;
      mac_released = 1;
      mac_release_cycles++;
      if (mac_release_cycles <= 2 && mac_tx_valid === 1'b1 && cycle > 4)
        fail("mac_tx_valid high in the first cycle after the MAC reset");

      // core reset seen from the MAC side
      if (!rst_core_n)
        core_reset_cycles++;
      else
        core_reset_cycles = 0;
      if (core_reset_cycles == CORE_RESET_GRACE + 1)
        core_pending_end = sink_in_frame;
      if (core_reset_cycles > CORE_RESET_GRACE && !core_pending_end && mac_tx_valid === 1'b1)
        fail("mac_tx_valid high during a core reset after the frame in progress was ended");
      if (core_pending_end && taken && !(mac_tx_last && mac_tx_error))
        fail("a frame cut by a core reset continues without a last word with mac_tx_error");

      // an offered word is held until taken
      if (offered && core_reset_cycles == 0) begin
        if (mac_tx_valid !== 1'b1)
          fail("mac_tx_valid fell before the offered word was taken");
        else if (mac_tx_data !== offered_data || mac_tx_keep !== offered_keep ||
                 mac_tx_last !== offered_last || mac_tx_error !== offered_error)
          fail("mac_tx word changed before it was taken");
      end

      // transmit figure
      if (sink_measure && mac_tx_ready && read_beats_delivered > data_words_sent) begin
        sink_eligible_cycles++;
        if (mac_tx_valid)
          sink_moved_cycles++;
      end
      if (sink_measure && mac_tx_ready && long_read_beats_delivered > long_data_words_sent) begin
        sink_long_eligible_cycles++;
        if (mac_tx_valid)
          sink_long_moved_cycles++;
      end

      // A run that a new frame ends is filed at that frame's second word,
      // which carries its length.
      if (sink_measure && mac_tx_ready && long_read_beats_delivered > long_data_words_sent && !mac_tx_valid) begin
        if (idle_run == 0)
          idle_before = sink_in_frame ? {"inside ", frame_kind} : last_kind;
        idle_run++;
      end else if (idle_run != 0) begin
        if (taken && !sink_in_frame) begin
          idle_waiting = 1;
          idle_waiting_before = idle_before;
          idle_waiting_cycles = idle_run;
        end else if (taken)
          idle_record(idle_before, idle_run);
        else
          idle_record({idle_before, " > no word"}, idle_run);
        idle_run = 0;
      end

      if (!sink_in_frame && mac_tx_valid === 1'b1 && header_offered < 0) begin
        header_offered = $realtime;
        header_offered_held = mac_tx_held_ns;
      end
      if (mac_tx_valid === 1'b1 && !mac_tx_ready && core_reset_cycles == 0)
        mac_tx_held_ns += MAC_PERIOD_NS;

      if (taken) begin
        if ($isunknown({mac_tx_keep, mac_tx_last, mac_tx_error}))
          fail("mac_tx control unknown on a taken word");
        if (mac_tx_error && !mac_tx_last)
          fail("mac_tx_error on a word that is not the last");
        if (!mac_tx_last && mac_tx_keep != 16'hFFFF)
          fail($sformatf("mac_tx_keep %04h on a word that is not the last", mac_tx_keep));
        if (mac_tx_last && !contiguous_keep(mac_tx_keep))
          fail($sformatf("mac_tx_keep %04h on the last word is not contiguous from byte 0", mac_tx_keep));

        if (!sink_in_frame) begin
          current = new;
          current.start_time = $realtime;
          current.offer_time = header_offered;
          current.offer_held = header_offered_held;
          header_offered = -1;
          sink_in_frame = 1;
          word_index = 0;
          sink_data_read_frame = 0;
        end
        for (int index = 0; index < 16; index++)
          if (mac_tx_keep[index])
            current.bytes.push_back(mac_tx_data[8*index +: 8]);

        if (word_index == 0) begin
          frame_kind = kind_of(mac_tx_data[8*14 +: 8], 0);
          sink_data_read_frame = mac_tx_data[8*14 +: 8] == DATA_READ;
          if (sink_data_read_frame) begin
            sink_data_read_started++;
            sink_data_read_time = $realtime;
          end
        end
        if (word_index == 1) begin
          data_words = int'({mac_tx_data[8*8 +: 8], mac_tx_data[8*9 +: 8]}) / 16;
          if (sink_data_read_frame && data_words == MAXIMUM_PAYLOAD / 16)
            sink_long_read_started++;
          frame_kind = kind_of(current.bytes[14], data_words);
        end
        if (idle_waiting && (word_index == 1 || mac_tx_last)) begin
          idle_record({idle_waiting_before, " > ", frame_kind}, idle_waiting_cycles);
          idle_waiting = 0;
        end
        if (sink_data_read_frame && word_index >= 2 && word_index < 2 + data_words) begin
          data_words_sent++;
          if (data_words == MAXIMUM_PAYLOAD / 16)
            long_data_words_sent++;
        end
        word_index++;

        if (verbose)
          $display("%0.3f mac_tx word %0d keep %04h last %0b error %0b data %032h", $realtime, word_index,
                   mac_tx_keep, mac_tx_last, mac_tx_error, mac_tx_data);
        if (mac_tx_last) begin
          last_kind = frame_kind;
          sink_in_frame = 0;
          sink_last_taken_time = $realtime;
          core_pending_end = 0;
          current.error = mac_tx_error;
          current.end_time = $realtime;
          if (!mac_tx_error && current.bytes.size() < MINIMUM_FRAME_BYTES)
            fail($sformatf("mac_tx frame of %0d bytes, shorter than %0d", current.bytes.size(),
                           MINIMUM_FRAME_BYTES));
          take_engine_frame(current);
        end
      end

      offered = mac_tx_valid === 1'b1 && !mac_tx_ready && core_reset_cycles == 0;
      offered_data = mac_tx_data;
      offered_keep = mac_tx_keep;
      offered_last = mac_tx_last;
      offered_error = mac_tx_error;
    end
  end

endmodule
