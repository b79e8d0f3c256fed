package bench_state;

  // CLOCK EDGES
  event    core_edge;
  event    mac_edge;
  event    fab_edge;
  event    ring_edge;
  longint  core_cycles;
  real     core_period_ns;

  realtime watchdog_ns;

  // RESETS
  logic    core_reset_n;
  logic    mac_reset_n;
  logic    fab_reset_n;
  logic    ring_reset_n;

  // HOST DRIVER
  int      host_gap_pattern;       // 0 back to back, 1 random idle cycles
  bit      host_abandon;           // drop the rest of the frame in progress
  bit      host_busy;
  int      host_word_index;
  longint  host_frames_taken;
  realtime host_last_taken_time;
  int      host_pause_at_word;     // hold the frame in progress before this word, -1 never
  bit      host_paused;
  bit      host_measure;
  int      host_measure_bytes;     // frames of this length alone are counted
  int      host_measured_frames;
  longint  host_offered_cycles;
  longint  host_moved_cycles;
  longint  host_reads_taken;       // CMD_READ frames among host_frames_taken
  longint  host_first_reads_taken; // the same, first copies alone

  // MAC SINK
  int      sink_ready_pattern;     // 0 always, 1 three in four, 2 eight on and eight off
  bit      sink_measure;
  bit      sink_in_frame;
  bit      sink_data_read_frame;
  longint  sink_eligible_cycles;
  longint  sink_moved_cycles;
  int      sink_data_read_started;
  realtime sink_data_read_time;    // first word of the latest DATA_READ frame
  realtime sink_last_taken_time;
  longint  sink_long_eligible_cycles;   // the same with 1 KB read data pending
  longint  sink_long_moved_cycles;
  int      sink_long_read_started;      // DATA_READ frames of 1 KB

  // Idle runs with 1 KB read data pending while sink_measure is set, keyed by
  // the frame that ended before the run and the one that started after it
  int      sink_idle_runs [string];
  longint  sink_idle_cycles [string];

  // FABRIC
  int          fabric_ready_pattern;   // 0 always, 1 random, 2 write data slow, 3 none, 4 AR held
  bit          fabric_hold_reads;
  bit          fabric_hold_writes;
  int          fabric_pause_after_beats;
  int          fabric_pause_cycles;
  bit          fabric_read_paused;
  bit          fabric_check_room;      // read beats owed and unsent within read_buffer
  int          fabric_read_latency_ns;
  logic [47:0] fabric_slow_address;    // a read of this address waits fabric_slow_ns
  int          fabric_slow_ns;
  bit          fabric_slow_done;
  int          fabric_reads_pending;
  int          fabric_bursts_open;
  int          fabric_responses_pending;
  int          fabric_zero_strobe_beats;
  logic [47:0] fabric_write_addresses[$];
  logic [47:0] fabric_read_addresses[$];
  int          fabric_reads_done;      // bursts whose last R beat was taken
  realtime     fabric_read_done_time;  // fab_clk edge of that handshake
  logic [47:0] fabric_read_done_address;
  logic [1:0]  fabric_read_done_response;

  // RING
  logic [15:0] ring_send_queue[$];
  logic [15:0] ring_received[$];
  bit          ring_expecting;
  bit          ring_cut;
  int          ring_idle_between;
  realtime     ring_last_flit_time;
  realtime     ring_last_sent_time;    // edge that drove the last flit of a message

  // CLOCK GATES
  // The gate cell model hands its enable pin to the bench, which then sees
  // the enable flops of clock_control without a path into the design.
  localparam int GATES = 4;
  int      gate_models = 0;               // gate cells that found their region
  logic    gate_enable [GATES];           // receive, connection, transmit, command
  int      gate_rises [GATES];
  realtime gate_fall_time [GATES];

  function automatic string gate_name(int gate);
    case (gate)
      0: return "receive";
      1: return "connection";
      2: return "transmit";
      default: return "command";
    endcase
  endfunction

  // The region of a gate cell instance, from the u_gate_NAME above it
  function automatic int gate_of(string path);
    for (int gate = 0; gate < GATES; gate++) begin
      string key;
      key = {"u_gate_", gate_name(gate)};
      for (int start = 0; start + key.len() <= path.len(); start++)
        if (path.substr(start, start + key.len() - 1) == key)
          return gate;
    end
    return -1;
  endfunction

  function automatic void gate_changed(int gate, logic enable);
    if (enable === 1'b1 && gate_enable[gate] !== 1'b1)
      gate_rises[gate]++;
    if (enable === 1'b0 && gate_enable[gate] !== 1'b0)
      gate_fall_time[gate] = $realtime;
    gate_enable[gate] = enable;
  endfunction

  function automatic void initialize();
    core_cycles = 0;
    core_period_ns = 0.9697;
    watchdog_ns = 200000;
    core_reset_n = 0;
    mac_reset_n = 0;
    fab_reset_n = 0;
    ring_reset_n = 0;
    host_gap_pattern = 0;
    host_abandon = 0;
    host_busy = 0;
    host_word_index = 0;
    host_frames_taken = 0;
    host_last_taken_time = 0;
    host_pause_at_word = -1;
    host_paused = 0;
    host_measure = 0;
    host_measure_bytes = 1056;
    host_measured_frames = 0;
    host_offered_cycles = 0;
    host_moved_cycles = 0;
    host_reads_taken = 0;
    host_first_reads_taken = 0;
    sink_ready_pattern = 0;
    sink_measure = 0;
    sink_in_frame = 0;
    sink_data_read_frame = 0;
    sink_eligible_cycles = 0;
    sink_moved_cycles = 0;
    sink_data_read_started = 0;
    sink_data_read_time = 0;
    sink_last_taken_time = 0;
    sink_long_eligible_cycles = 0;
    sink_long_moved_cycles = 0;
    sink_long_read_started = 0;
    sink_idle_runs.delete();
    sink_idle_cycles.delete();
    fabric_ready_pattern = 0;
    fabric_hold_reads = 0;
    fabric_hold_writes = 0;
    fabric_pause_after_beats = 0;
    fabric_pause_cycles = 500;
    fabric_read_paused = 0;
    fabric_check_room = 0;
    fabric_read_latency_ns = 60;
    fabric_slow_address = '1;
    fabric_slow_ns = 0;
    fabric_slow_done = 0;
    fabric_reads_pending = 0;
    fabric_bursts_open = 0;
    fabric_responses_pending = 0;
    fabric_zero_strobe_beats = 0;
    fabric_write_addresses.delete();
    fabric_read_addresses.delete();
    fabric_reads_done = 0;
    fabric_read_done_time = 0;
    fabric_read_done_address = 0;
    fabric_read_done_response = 0;
    ring_send_queue.delete();
    ring_received.delete();
    ring_expecting = 0;
    ring_cut = 0;
    ring_idle_between = 0;
    ring_last_flit_time = 0;
    ring_last_sent_time = 0;
  endfunction

endpackage
