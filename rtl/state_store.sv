// Connection-state SRAMs with their four-phase slot schedule, time base and timer scan.
module state_store (
  input  logic         clk,
  input  logic         reset,

  // CONFIGURATION
  input  logic [15:0]  tick_divider,
  input  logic [13:0]  retransmit_timeout,
  input  logic [3:0]   retry_limit,
  input  logic [255:0] open_flags,

  // SCHEDULE
  output logic [1:0]   phase,
  output logic [15:0]  now,

  // RECEIVE STATE
  input  logic         engine_receive_read_valid,       // phase 0
  input  logic [7:0]   engine_receive_read_connection,
  input  logic         encapsulator_receive_read_valid, // phase 1
  input  logic [7:0]   encapsulator_receive_read_connection,
  input  logic         engine_receive_write_valid,      // phase 2
  input  logic [7:0]   engine_receive_write_connection,
  input  logic [127:0] engine_receive_write_data,
  output logic [127:0] receive_word,

  // TRANSMIT STATE
  input  logic         encapsulator_transmit_read_valid, // phase 0
  input  logic [7:0]   encapsulator_transmit_read_connection,
  input  logic         engine_transmit_read_valid,       // phase 1
  input  logic [7:0]   engine_transmit_read_connection,
  input  logic         encapsulator_transmit_write_valid, // phase 2
  input  logic [7:0]   encapsulator_transmit_write_connection,
  input  logic [127:0] encapsulator_transmit_write_data,
  output logic [127:0] transmit_word,

  // RING READ
  input  logic         engine_state_read_valid,
  input  logic [7:0]   engine_state_read_connection,
  output logic         state_read_ready,
  output logic         state_read_done,

  // EXPIRY TO RETRANSMIT MANAGER
  output logic         expiry_valid,
  output logic [7:0]   expiry_connection,
  output logic [23:0]  expiry_una,
  input  logic         expiry_ready,
  input  logic         expiry_ignored,

  // RE-ARM TO TRANSMIT STATE OWNER
  output logic         rearm_valid,
  output logic [7:0]   rearm_connection,
  output logic [3:0]   rearm_retry_count,
  output logic [23:0]  rearm_expiry_una,
  input  logic         rearm_ready,

  // CLOSE AT RETRY LIMIT
  output logic         retry_close_valid,
  output logic [7:0]   retry_close_connection,
  input  logic         retry_close_ready
);

  // SLOT COUNTER
  logic [3:0] phase_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
      phase_onehot <= 4'b0001;
    end else begin
      phase <= phase + 2'd1;
      phase_onehot <= {phase_onehot[2:0], phase_onehot[3]};
    end
  end

  // TIME BASE
  logic [15:0] tick_count;
  logic [15:0] tick_last;

  assign tick_last = (tick_divider == 16'd0) ? 16'd0 : tick_divider - 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 16'd0;
      now <= 16'd0;
    end else if (tick_count >= tick_last) begin
      tick_count <= 16'd0;
      now <= now + 16'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // PHASE 3 ARBITRATION
  logic       scan_hold;
  logic       scan_read;
  logic       ring_read;
  logic [7:0] scan_index;
  logic [7:0] shared_connection;

  assign ring_read = phase_onehot[3] && engine_state_read_valid;
  assign scan_read = phase_onehot[3] && !engine_state_read_valid && !scan_hold;
  assign shared_connection = ring_read ? engine_state_read_connection : scan_index;
  assign state_read_ready = ring_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= 8'd0;
    end else if (scan_read) begin
      scan_index <= scan_index + 8'd1;
    end
  end

  // RECEIVE SRAM PORT
  logic         receive_enable;
  logic         receive_write;
  logic [7:0]   receive_address;
  logic [127:0] receive_read_data;

  always_comb begin
    receive_enable = 1'b0;
    receive_write = 1'b0;
    receive_address = shared_connection;
    if (phase_onehot[0]) begin
      receive_enable = engine_receive_read_valid;
      receive_address = engine_receive_read_connection;
    end
    if (phase_onehot[1]) begin
      receive_enable = encapsulator_receive_read_valid;
      receive_address = encapsulator_receive_read_connection;
    end
    if (phase_onehot[2]) begin
      receive_enable = engine_receive_write_valid;
      receive_write = engine_receive_write_valid;
      receive_address = engine_receive_write_connection;
    end
    if (phase_onehot[3]) begin
      receive_enable = ring_read || scan_read;
    end
  end

  state_ram u_receive_state_ram (
    .clk        (clk),
    .enable     (receive_enable),
    .write      (receive_write),
    .address    (receive_address),
    .write_data (engine_receive_write_data),
    .read_data  (receive_read_data)
  );

  // TRANSMIT SRAM PORT
  logic         transmit_enable;
  logic         transmit_write;
  logic [7:0]   transmit_address;
  logic [127:0] transmit_read_data;

  always_comb begin
    transmit_enable = 1'b0;
    transmit_write = 1'b0;
    transmit_address = shared_connection;
    if (phase_onehot[0]) begin
      transmit_enable = encapsulator_transmit_read_valid;
      transmit_address = encapsulator_transmit_read_connection;
    end
    if (phase_onehot[1]) begin
      transmit_enable = engine_transmit_read_valid;
      transmit_address = engine_transmit_read_connection;
    end
    if (phase_onehot[2]) begin
      transmit_enable = encapsulator_transmit_write_valid;
      transmit_write = encapsulator_transmit_write_valid;
      transmit_address = encapsulator_transmit_write_connection;
    end
    if (phase_onehot[3]) begin
      transmit_enable = ring_read || scan_read;
    end
  end

  state_ram u_transmit_state_ram (
    .clk        (clk),
    .enable     (transmit_enable),
    .write      (transmit_write),
    .address    (transmit_address),
    .write_data (encapsulator_transmit_write_data),
    .read_data  (transmit_read_data)
  );

  // OUTPUT REGISTERS
  // The words are loaded only after a read, because the macro's output is unknown after a cycle without one.
  logic receive_was_read;
  logic transmit_was_read;
  logic shared_was_ring;
  logic shared_was_scan;
  logic ring_data_ready;
  logic scan_data_ready;
  logic [7:0] shared_read_connection;
  logic [7:0] scan_connection;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_was_read <= 1'b0;
      transmit_was_read <= 1'b0;
      shared_was_ring <= 1'b0;
      shared_was_scan <= 1'b0;
      ring_data_ready <= 1'b0;
      scan_data_ready <= 1'b0;
    end else begin
      receive_was_read <= receive_enable && !receive_write;
      transmit_was_read <= transmit_enable && !transmit_write;
      shared_was_ring <= ring_read;
      shared_was_scan <= scan_read;
      ring_data_ready <= shared_was_ring;
      scan_data_ready <= shared_was_scan;
    end
  end

  always_ff @(posedge clk) begin
    if (receive_was_read)
      receive_word <= receive_read_data;
    if (transmit_was_read)
      transmit_word <= transmit_read_data;
    if (scan_read)
      shared_read_connection <= shared_connection;
    if (shared_was_scan)
      scan_connection <= shared_read_connection;
  end

  assign state_read_done = ring_data_ready;

  // TIMER SCAN, FIRST STAGE
  logic [23:0] scan_rcv_snd_una;
  logic [15:0] scan_progress_time;
  logic [23:0] scan_snd_nxt;
  logic [15:0] scan_deadline;
  logic [3:0]  scan_retry_count;
  logic [23:0] scan_expiry_una;
  logic [15:0] deadline_difference;
  logic [15:0] progress_age;

  assign scan_rcv_snd_una = receive_word[47:24];
  assign scan_progress_time = receive_word[119:104];
  assign scan_snd_nxt = transmit_word[23:0];
  assign scan_deadline = transmit_word[39:24];
  assign scan_retry_count = transmit_word[43:40];
  assign scan_expiry_una = transmit_word[67:44];
  assign deadline_difference = now - scan_deadline;
  assign progress_age = now - scan_progress_time;

  // DEADLINES FOUND PASSED
  // A deadline is in the future only within one timeout of now, so it has passed when now - deadline
  // is at most ~timeout. Once the scan has seen that, the flag holds it passed until the next write of
  // the transmit state, because the 16-bit difference of a deadline left alone by steady progress
  // would wrap and read as in the future.
  logic [255:0] deadline_passed;
  logic         deadline_reached;

  assign deadline_reached = deadline_difference <= ~{2'b00, retransmit_timeout};

  always_ff @(posedge clk) begin
    if (transmit_write)
      deadline_passed[encapsulator_transmit_write_connection] <= 1'b0;
    if (scan_data_ready && deadline_reached)
      deadline_passed[scan_connection] <= 1'b1;
  end

  logic        candidate_valid;
  logic        candidate_expired;
  logic [7:0]  candidate_connection;
  logic [3:0]  candidate_base_count;
  logic [23:0] candidate_una;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= scan_data_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_data_ready) begin
      candidate_expired <= open_flags[scan_connection]
                           && (scan_rcv_snd_una != scan_snd_nxt)
                           && (deadline_reached || deadline_passed[scan_connection])
                           && (progress_age >= {2'b00, retransmit_timeout});
      candidate_connection <= scan_connection;
      candidate_una <= scan_rcv_snd_una;
      candidate_base_count <= (scan_rcv_snd_una == scan_expiry_una) ? scan_retry_count : 4'd0;
    end
  end

  // TIMER SCAN, SECOND STAGE
  logic [4:0] next_count;
  logic [4:0] limit_value;
  logic       at_limit;
  logic       expiry_taken;

  assign next_count = {1'b0, candidate_base_count} + 5'd1;
  assign limit_value = (retry_limit == 4'd0) ? 5'd1 : {1'b0, retry_limit};
  assign at_limit = next_count >= limit_value;
  assign expiry_taken = expiry_valid && expiry_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      expiry_valid <= 1'b0;
      rearm_valid <= 1'b0;
      retry_close_valid <= 1'b0;
    end else begin
      if (candidate_valid && candidate_expired && !at_limit)
        expiry_valid <= 1'b1;
      else if (expiry_taken)
        expiry_valid <= 1'b0;

      if (expiry_taken && !expiry_ignored)
        rearm_valid <= 1'b1;
      else if (rearm_ready)
        rearm_valid <= 1'b0;

      if (candidate_valid && candidate_expired && at_limit)
        retry_close_valid <= 1'b1;
      else if (retry_close_ready)
        retry_close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && candidate_expired) begin
      expiry_connection <= candidate_connection;
      expiry_una <= candidate_una;
      rearm_connection <= candidate_connection;
      rearm_retry_count <= next_count[3:0];
      rearm_expiry_una <= candidate_una;
      retry_close_connection <= candidate_connection;
    end
  end

  // The scan stops while an expiry is owed, so one request of each kind is enough.
  assign scan_hold = expiry_valid || rearm_valid || retry_close_valid
                     || candidate_valid || scan_data_ready || shared_was_scan;

  // ASSERTIONS
  // Checked only after this domain's first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  receive_write_in_slot: assert property (@(posedge clk) disable iff (reset || !reset_seen) receive_write |-> phase_onehot[2]);
  transmit_write_in_slot: assert property (@(posedge clk) disable iff (reset || !reset_seen) transmit_write |-> phase_onehot[2]);
  one_request_kind: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(expiry_valid && retry_close_valid));

endmodule
