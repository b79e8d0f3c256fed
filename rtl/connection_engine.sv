// Sequence and acknowledge checks, accept-or-drop decisions and connection commands.
module connection_engine (
  input  logic         clk,                // clk_connection
  input  logic         core_clk,
  input  logic         reset,
  input  logic         awake,
  output logic         busy,

  // CONFIGURATION
  input  logic [3:0]   ack_every,
  input  logic [15:0]  ack_delay,
  input  logic [15:0]  now,
  input  logic [1:0]   phase,

  // FRAMES FROM RECEIVE_PARSER
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [7:0]   start_connection,
  input  logic [7:0]   start_opcode,
  input  logic         header_valid,
  input  logic         header_ok,
  input  logic [23:0]  header_sequence,
  input  logic [23:0]  header_ack,
  input  logic [7:0]   header_window,
  input  logic [15:0]  header_length,
  input  logic [15:0]  header_tag,
  input  logic         block_valid,
  input  logic [47:0]  block_address,
  input  logic [15:0]  block_length,
  input  logic         end_valid,
  input  logic         end_good,
  output logic         decision_valid,
  input  logic         decision_ready,
  output logic         decision_accept,

  // STATE STORE
  output logic         receive_read_valid,
  output logic [7:0]   receive_read_connection,
  output logic         transmit_read_valid,
  output logic [7:0]   transmit_read_connection,
  output logic         receive_write_valid,
  output logic [7:0]   receive_write_connection,
  output logic [127:0] receive_write_data,
  input  logic [127:0] receive_word,
  input  logic [127:0] transmit_word,
  input  logic         transmit_write_valid,
  input  logic [7:0]   transmit_write_connection,
  input  logic [23:0]  transmit_write_snd_nxt,
  output logic         state_read_valid,
  output logic [7:0]   state_read_connection,
  input  logic         state_read_ready,
  input  logic         state_read_done,
  output logic [255:0] open_flags,

  // ROOM AND COMMIT
  output logic         reserve_valid,
  input  logic         reserve_ready,
  output logic [1:0]   reserve_kind,
  output logic [7:0]   reserve_connection,
  output logic [15:0]  reserve_length,
  input  logic         reserve_granted,
  input  logic [5:0]   reserve_owed,
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [1:0]   commit_kind,
  output logic [7:0]   commit_connection,
  output logic [15:0]  commit_tag,
  output logic [47:0]  commit_address,
  output logic [15:0]  commit_length,
  output logic         release_valid,
  input  logic         release_ready,

  // RETRANSMIT MANAGER
  output logic         free_valid,
  input  logic         free_ready,
  output logic [7:0]   free_connection,
  output logic [23:0]  free_sequence,
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [7:0]   replay_connection,
  output logic [23:0]  replay_sequence,

  // CONTROL QUEUE TO ENCAPSULATOR
  output logic         control_valid,
  input  logic         control_ready,
  output logic         control_nak,
  output logic [7:0]   control_connection,
  input  logic         carried_valid,
  output logic         carried_ready,
  input  logic [7:0]   carried_connection,
  input  logic [23:0]  carried_ack,

  // OPEN TO TRANSMIT STATE OWNER
  output logic         open_valid,
  input  logic         open_ready,
  output logic [7:0]   open_connection,
  output logic [23:0]  open_snd_nxt,

  // CLOSE AND PURGE
  input  logic         retry_close_valid,
  output logic         retry_close_ready,
  input  logic [7:0]   retry_close_connection,
  output logic         purge_valid,
  input  logic         purge_ready,
  output logic         slot_purge_valid,
  input  logic         slot_purge_ready,
  output logic [7:0]   purge_connection,
  input  logic         purge_busy,
  input  logic         slot_purge_busy,

  // CONNECTION COMMANDS
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [1:0]   command_op,
  input  logic [7:0]   command_connection,
  input  logic [47:0]  command_peer_mac,
  input  logic [23:0]  command_rcv_nxt,
  input  logic [23:0]  command_snd_nxt,
  output logic         command_done,
  output logic         command_refused,
  output logic [23:0]  done_rcv_nxt,
  output logic [23:0]  done_snd_una,
  output logic [23:0]  done_snd_nxt,
  output logic [3:0]   done_retry_count,
  input  logic [7:0]   selected_connection,
  output logic         selected_open,
  output logic         selected_closing,

  // COUNTERS
  output logic [11:0]  count_event
);

  localparam logic [7:0] OPCODE_CMD_READ = 8'h01;
  localparam logic [7:0] OPCODE_CMD_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_DATA_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_NAK = 8'h21;

  localparam int EVENT_ACCEPTED = 0;
  localparam int EVENT_DROPPED_SEQUENCE = 1;
  localparam int EVENT_DROPPED_CLOSED = 2;
  localparam int EVENT_NO_ROOM = 6;
  localparam int EVENT_STALE_ACK = 7;
  localparam int EVENT_CLOSED_BY_RETRY = 11;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_ISSUED = 2'd1;
  localparam logic [1:0] READ_DONE = 2'd2;

  localparam logic [1:0] ROOM_NONE = 2'd0;
  localparam logic [1:0] ROOM_ASKING = 2'd1;
  localparam logic [1:0] ROOM_GRANTED = 2'd2;
  localparam logic [1:0] ROOM_REFUSED = 2'd3;

  localparam logic [2:0] CLASS_CLOSED = 3'd0;
  localparam logic [2:0] CLASS_CONTROL = 3'd1;
  localparam logic [2:0] CLASS_ACCEPT = 3'd2;
  localparam logic [2:0] CLASS_NO_ROOM = 3'd3;
  localparam logic [2:0] CLASS_AHEAD = 3'd4;
  localparam logic [2:0] CLASS_BEHIND = 3'd5;

  localparam int OWED_ENTRIES = 8;
  localparam int QUEUE_DEPTH = 8;

  // OPEN FLAGS AND PURGE TRACKING (FREE-RUNNING)
  logic       flag_set;
  logic       flag_clear;
  logic [7:0] flag_connection;
  logic       closing_valid;
  logic [7:0] closing_connection;
  logic       closing_start;
  logic       closing_end;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      open_flags <= '0;
      closing_valid <= 1'b0;
    end else begin
      if (flag_set)
        open_flags[flag_connection] <= 1'b1;
      if (flag_clear)
        open_flags[flag_connection] <= 1'b0;
      if (closing_start)
        closing_valid <= 1'b1;
      else if (closing_end)
        closing_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (closing_start)
      closing_connection <= flag_connection;
  end

  assign selected_open = open_flags[selected_connection];
  assign selected_closing = closing_valid && (closing_connection == selected_connection);

  // WRITE REGISTERS
  // The newest commit write stays here after it lands, so every read of that connection can take it.
  // A commit write that loses its slot to an open waits one round in the older register, and both
  // are forwarded to reads, newest first.
  logic         write_valid;
  logic         latest_valid;
  logic [7:0]   write_connection;
  logic [127:0] write_data;
  logic         older_valid;
  logic [7:0]   older_connection;
  logic [127:0] older_data;
  logic         write_issue;
  logic         write_issue_commit;
  logic [127:0] issue_data;
  logic         write_lands;
  logic         older_lands;

  // open write, queued to the slot
  logic         request_valid;
  logic [7:0]   request_connection;
  logic [127:0] request_data;
  logic         request_issue;
  logic         request_fresh;
  logic [3:0]   request_age;              // cycles since the open write was queued
  logic         request_urgent;
  logic         request_conflict;
  logic         request_wins;
  logic         request_lands;

  // SLOT ARBITRATION
  // An open takes the slot when no commit write waits, and after two rounds it takes it anyway, so it
  // lands within three. It never passes a commit write of its own connection.
  assign request_urgent = request_age >= 4'd8;
  assign request_conflict = (write_valid && (write_connection == request_connection))
                            || (older_valid && (older_connection == request_connection));
  assign request_wins = request_valid && !request_conflict && (request_urgent || (!write_valid && !older_valid));
  assign request_lands = request_wins && (phase == 2'd2);
  assign older_lands = older_valid && !request_wins && (phase == 2'd2);
  assign write_lands = write_valid && !older_valid && !request_wins && (phase == 2'd2);

  // A new write reaches the waiting frames a cycle later, and the decision forwards it meanwhile.
  logic write_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      latest_valid <= 1'b0;
      older_valid <= 1'b0;
      write_fresh <= 1'b0;
    end else begin
      write_fresh <= write_issue;
      if (write_issue) begin
        write_valid <= 1'b1;
        latest_valid <= 1'b1;
        older_valid <= write_valid && !write_lands;
      end else begin
        if (write_lands)
          write_valid <= 1'b0;
        if (older_lands)
          older_valid <= 1'b0;
        if (request_lands && !write_valid && (write_connection == request_connection))
          latest_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      write_connection <= stage_connection;
      write_data <= issue_data;
      older_connection <= write_connection;
      older_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      request_age <= 4'd0;
    end else begin
      request_fresh <= request_issue;
      if (request_issue) begin
        request_valid <= 1'b1;
        request_age <= 4'd0;
      end else if (request_lands) begin
        request_valid <= 1'b0;
      end else if (request_valid && (request_age != 4'hF)) begin
        request_age <= request_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      request_connection <= command_target;
      request_data <= {5'd0, 3'b000, now, 8'd1, command_mac, command_snd, command_rcv};
    end
  end

  always_comb begin
    receive_write_valid = write_valid || older_valid || request_valid;
    receive_write_connection = write_connection;
    receive_write_data = write_data;
    if (request_wins) begin
      receive_write_connection = request_connection;
      receive_write_data = request_data;
    end else if (older_valid) begin
      receive_write_connection = older_connection;
      receive_write_data = older_data;
    end
  end

  // READ STAGE: TWO FRAMES IN ORDER
  logic [1:0]   frame_valid;
  logic [7:0]   frame_connection [2];
  logic [7:0]   frame_opcode [2];
  logic [1:0]   frame_header;
  logic [1:0]   frame_header_ok;
  logic [23:0]  frame_sequence [2];
  logic [23:0]  frame_ack [2];
  logic [7:0]   frame_window [2];
  logic [15:0]  frame_length [2];
  logic [15:0]  frame_tag [2];
  logic [47:0]  frame_address [2];
  logic [15:0]  frame_block_length [2];
  logic [1:0]   frame_block_bad;
  logic [1:0]   frame_end;
  logic [1:0]   frame_end_good;
  logic [1:0]   frame_receive_state [2];
  logic [1:0]   frame_transmit_state [2];
  logic [127:0] frame_word [2];
  logic [23:0]  frame_snd_nxt [2];
  logic [23:0]  frame_send_next [2];      // snd_nxt with the transmit writes after the read
  logic [1:0]   frame_send_written;       // a transmit write landed while the read was in flight
  logic [7:0]   frame_outstanding [2];    // frames sent and unacknowledged after the frame's acknowledge
  logic [1:0]   frame_counted;            // frame_outstanding is taken from both state words
  logic [1:0]   frame_room [2];
  logic [7:0]   frame_window_room [2];
  logic [3:0]   frame_age [2];
  logic         head;                     // oldest frame of the read stage
  logic         tail;                     // newest frame of the read stage
  logic         newest_in_commit;         // the frame on the wire is in the commit stage

  // read issue, oldest first
  logic       receive_pick;
  logic       receive_pick_valid;
  logic       transmit_pick;
  logic       transmit_pick_valid;
  logic [1:0] receive_wants;
  logic [1:0] transmit_wants;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      receive_wants[e] = frame_valid[e] && (frame_receive_state[e] == READ_NONE);
      transmit_wants[e] = frame_valid[e] && (frame_transmit_state[e] == READ_NONE);
    end
    receive_pick_valid = |receive_wants;
    receive_pick = receive_wants[head] ? head : !head;
    transmit_pick_valid = |transmit_wants;
    transmit_pick = transmit_wants[head] ? head : !head;
  end

  // A frame that starts in the read's own phase is read at once, so it does not wait a whole round.
  logic start_take;
  logic load_frame;
  logic receive_direct;
  logic transmit_direct;

  assign receive_direct = start_take && (phase == 2'd0) && !receive_pick_valid;
  assign transmit_direct = start_take && (phase == 2'd1) && !transmit_pick_valid;
  assign receive_read_valid = receive_pick_valid || receive_direct;
  assign receive_read_connection = receive_direct ? start_connection : frame_connection[receive_pick];
  assign transmit_read_valid = transmit_pick_valid || transmit_direct;
  assign transmit_read_connection = transmit_direct ? start_connection : frame_connection[transmit_pick];

  // which frame a returning word belongs to
  logic receive_return;
  logic receive_return_frame;
  logic transmit_return;
  logic transmit_return_frame;
  logic receive_issued_last;
  logic transmit_issued_last;
  logic receive_issue_frame;
  logic transmit_issue_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_return <= 1'b0;
      transmit_return <= 1'b0;
    end else begin
      receive_return <= (phase == 2'd1) && receive_issued_last;
      transmit_return <= (phase == 2'd2) && transmit_issued_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_issued_last <= 1'b0;
      transmit_issued_last <= 1'b0;
    end else begin
      receive_issued_last <= (phase == 2'd0) && receive_read_valid;
      transmit_issued_last <= (phase == 2'd1) && transmit_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == 2'd0) && receive_read_valid)
      receive_issue_frame <= receive_direct ? load_frame : receive_pick;
    if ((phase == 2'd1) && transmit_read_valid)
      transmit_issue_frame <= transmit_direct ? load_frame : transmit_pick;
    if ((phase == 2'd1) && receive_issued_last)
      receive_return_frame <= receive_issue_frame;
    if ((phase == 2'd2) && transmit_issued_last)
      transmit_return_frame <= transmit_issue_frame;
  end

  // captured word with the bypass from the write register
  logic [127:0] captured_word;
  logic         capture_bypass;

  logic         capture_older;
  logic         capture_request;

  assign capture_bypass = latest_valid && (write_connection == frame_connection[receive_return_frame]);
  assign capture_older = older_valid && (older_connection == frame_connection[receive_return_frame]);
  assign capture_request = request_valid && (request_connection == frame_connection[receive_return_frame]);

  // A landed commit word is older than an open of the same connection.
  always_comb begin
    if (capture_bypass && (write_valid || !capture_request))
      captured_word = write_data;
    else if (capture_older)
      captured_word = older_data;
    else if (capture_request)
      captured_word = request_data;
    else
      captured_word = receive_word;
  end

  // Two frames can wait for their state words, but a frame stays in mac_rx_fifo while the one ahead
  // still has a state read to issue. Its own reads then go in the next round, and its decision keeps
  // the 8-cycle bound even when two short frames come back to back.
  assign start_ready = awake && !(&frame_valid) && !(|receive_wants) && !(|transmit_wants);

  // COMMAND WINDOW
  // The frames sent and unacknowledged are counted with the frame's own acknowledge applied. An
  // acknowledge outside the range gives the larger distance, so the smaller one is the count.
  logic        transmit_landed;
  logic [23:0] after_ack [2];
  logic [23:0] after_una [2];
  logic [23:0] unacknowledged [2];

  assign transmit_landed = transmit_write_valid && (phase == 2'd2);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      after_ack[e] = frame_send_next[e] - frame_ack[e];
      after_una[e] = frame_send_next[e] - frame_word[e][47:24];
      unacknowledged[e] = (after_ack[e] <= after_una[e]) ? after_ack[e] : after_una[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      frame_outstanding[e] <= (|unacknowledged[e][23:8]) ? 8'hFF : unacknowledged[e][7:0];
      frame_counted[e] <= (frame_receive_state[e] == READ_DONE) && (frame_transmit_state[e] == READ_DONE);
    end
  end

  // DECISION
  logic        decide;
  logic        head_drop;
  logic [23:0] head_rcv_nxt;
  logic [23:0] sequence_delta;
  logic        head_open;
  logic        head_control;
  logic        head_sequenced;
  logic        head_command;
  logic        head_window_fits;         // a command's window takes the sent frames too
  logic [2:0]  head_class;
  logic        commit_free;

  logic [127:0] head_word;
  logic         head_bypass;

  assign head_bypass = write_fresh && (write_connection == frame_connection[head]);
  assign head_word = head_bypass ? write_data : frame_word[head];
  assign head_rcv_nxt = head_word[23:0];
  assign sequence_delta = frame_sequence[head] - head_rcv_nxt;
  assign head_open = open_flags[frame_connection[head]];
  assign head_control = (frame_opcode[head] != OPCODE_CMD_READ)
                        && (frame_opcode[head] != OPCODE_CMD_WRITE)
                        && (frame_opcode[head] != OPCODE_DATA_WRITE);
  assign head_sequenced = !head_control;
  assign head_command = (frame_opcode[head] == OPCODE_CMD_READ) || (frame_opcode[head] == OPCODE_CMD_WRITE);
  assign head_window_fits = !head_command || (frame_outstanding[head] < frame_window_room[head]);

  always_comb begin
    if (!head_open)
      head_class = CLASS_CLOSED;
    else if (head_control)
      head_class = CLASS_CONTROL;
    else if (sequence_delta == 24'd0)
      head_class = ((frame_room[head] == ROOM_GRANTED) && head_window_fits) ? CLASS_ACCEPT : CLASS_NO_ROOM;
    else if (!sequence_delta[23])
      head_class = CLASS_AHEAD;
    else
      head_class = CLASS_BEHIND;
  end

  // a dropped frame leaves only when no read of it is in flight
  assign head_drop = frame_valid[head] && frame_header[head] && !frame_header_ok[head]
                     && (frame_receive_state[head] != READ_ISSUED)
                     && (frame_transmit_state[head] != READ_ISSUED);
  assign decide = frame_valid[head] && frame_header[head] && frame_header_ok[head]
                  && (frame_receive_state[head] == READ_DONE)
                  && (frame_transmit_state[head] == READ_DONE)
                  && (!head_sequenced || (frame_room[head] == ROOM_GRANTED) || (frame_room[head] == ROOM_REFUSED))
                  && (!head_command || (frame_room[head] != ROOM_GRANTED) || frame_counted[head])
                  && commit_free
                  && (!decision_valid || decision_ready);

  // RESERVATIONS, ONE REQUEST AT A TIME IN FRAME ORDER
  logic       room_frame;
  logic       room_asking;
  logic [7:0] reserve_window;             // window of the command's own header

  always_comb begin
    room_asking = 1'b0;
    room_frame = head;
    if (frame_valid[head] && (frame_room[head] == ROOM_ASKING)) begin
      room_asking = 1'b1;
      room_frame = head;
    end else if (frame_valid[!head] && (frame_room[!head] == ROOM_ASKING)) begin
      room_asking = 1'b1;
      room_frame = !head;
    end
  end

  assign reserve_valid = room_asking;
  assign reserve_connection = frame_connection[room_frame];
  assign reserve_length = frame_length[room_frame];
  assign reserve_window = frame_window[room_frame];

  always_comb begin
    case (frame_opcode[room_frame])
      OPCODE_CMD_WRITE: reserve_kind = 2'd1;
      OPCODE_DATA_WRITE: reserve_kind = 2'd2;
      default: reserve_kind = 2'd0;
    endcase
  end

  // room left in the command's window by the frames its connection is owed
  logic [7:0] reserve_limit;
  logic [7:0] owed_room;

  assign reserve_limit = (reserve_window == 8'd0) ? 8'd1 : reserve_window;
  assign owed_room = ({2'd0, reserve_owed} < reserve_limit) ? reserve_limit - {2'd0, reserve_owed} : 8'd0;

  // COMMIT STAGE REGISTERS
  logic         stage_valid;
  logic         stage_prepared;
  logic [2:0]   stage_class;
  logic [7:0]   stage_connection;
  logic [7:0]   stage_opcode;
  logic [23:0]  stage_ack;
  logic [7:0]   stage_window;
  logic [15:0]  stage_tag;
  logic [15:0]  stage_length;
  logic [47:0]  stage_address;
  logic [15:0]  stage_block_length;
  logic         stage_block_bad;          // the command word fails its length or alignment check
  logic [127:0] stage_word;
  logic [23:0]  stage_snd_nxt;
  logic         stage_granted;
  logic         stage_resolved;           // commit or release handed to the translator
  logic         stage_accept;
  logic         stage_end;
  logic         stage_end_good;
  logic         stage_applied;
  logic         stage_moved;
  logic         stage_ack_outstanding;
  logic [23:0]  stage_rcv_nxt_next;

  assign commit_free = !stage_valid;

  // BAD COMMAND WORD
  // A CMD_WRITE with a bad command word is accepted and answered by the translator, and must not open a write.
  logic block_bad;

  assign block_bad = (block_length[3:0] != 4'd0) || (block_length < 16'd16) || (block_length > 16'd1024)
                     || (block_address[3:0] != 4'd0);

  // FRAME EVENTS FROM THE PARSER

  assign start_take = start_valid && start_ready;
  assign load_frame = frame_valid[head] ? !head : head;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 2'b00;
      frame_header <= 2'b00;
      frame_header_ok <= 2'b00;
      frame_end <= 2'b00;
      frame_end_good <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      newest_in_commit <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        frame_receive_state[e] <= READ_NONE;
        frame_transmit_state[e] <= READ_NONE;
        frame_room[e] <= ROOM_NONE;
        frame_age[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (frame_valid[e] && (frame_age[e] != 4'hF))
          frame_age[e] <= frame_age[e] + 4'd1;

        // header
        if (header_valid && !newest_in_commit && (tail == e[0]) && frame_valid[e]) begin
          frame_header[e] <= 1'b1;
          frame_header_ok[e] <= header_ok;
          if (header_ok && !((frame_opcode[e] != OPCODE_CMD_READ) && (frame_opcode[e] != OPCODE_CMD_WRITE)
                             && (frame_opcode[e] != OPCODE_DATA_WRITE)))
            frame_room[e] <= ROOM_ASKING;
        end

        // end of frame
        if (end_valid && !newest_in_commit && (tail == e[0]) && frame_valid[e]) begin
          frame_end[e] <= 1'b1;
          frame_end_good[e] <= end_good;
        end

        // state reads
        if ((phase == 2'd0) && receive_pick_valid && (receive_pick == e[0]))
          frame_receive_state[e] <= READ_ISSUED;
        if (receive_return && (receive_return_frame == e[0]))
          frame_receive_state[e] <= READ_DONE;
        if ((phase == 2'd1) && transmit_pick_valid && (transmit_pick == e[0]))
          frame_transmit_state[e] <= READ_ISSUED;
        if (transmit_return && (transmit_return_frame == e[0]))
          frame_transmit_state[e] <= READ_DONE;

        // room answer
        if (reserve_valid && reserve_ready && (room_frame == e[0])) begin
          frame_room[e] <= reserve_granted ? ROOM_GRANTED : ROOM_REFUSED;
          frame_window_room[e] <= owed_room;
        end
      end

      // leave the read stage
      if (decide || head_drop) begin
        frame_valid[head] <= 1'b0;
        frame_header[head] <= 1'b0;
        frame_end[head] <= 1'b0;
        frame_receive_state[head] <= READ_NONE;
        frame_transmit_state[head] <= READ_NONE;
        frame_room[head] <= ROOM_NONE;
        frame_age[head] <= 4'd0;
        head <= !head;
        if (tail == head)
          newest_in_commit <= decide;
      end

      // enter the read stage
      if (start_take) begin
        frame_valid[load_frame] <= 1'b1;
        frame_header[load_frame] <= 1'b0;
        frame_end[load_frame] <= 1'b0;
        frame_receive_state[load_frame] <= receive_direct ? READ_ISSUED : READ_NONE;
        frame_transmit_state[load_frame] <= transmit_direct ? READ_ISSUED : READ_NONE;
        frame_room[load_frame] <= ROOM_NONE;
        frame_age[load_frame] <= 4'd0;
        tail <= load_frame;
        newest_in_commit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (header_valid && !newest_in_commit && (tail == e[0])) begin
        frame_sequence[e] <= header_sequence;
        frame_ack[e] <= header_ack;
        frame_window[e] <= header_window;
        frame_length[e] <= header_length;
        frame_tag[e] <= header_tag;
      end
      if (block_valid && !newest_in_commit && (tail == e[0])) begin
        frame_address[e] <= block_address;
        frame_block_length[e] <= block_length;
        frame_block_bad[e] <= block_bad;
      end

      // word capture, then snoop on every later write of the same connection
      if (write_fresh && (write_connection == frame_connection[e]))
        frame_word[e] <= write_data;
      else if (request_fresh && (request_connection == frame_connection[e]))
        frame_word[e] <= request_data;
      else if (receive_return && (receive_return_frame == e[0]))
        frame_word[e] <= captured_word;

      if (transmit_return && (transmit_return_frame == e[0]))
        frame_snd_nxt[e] <= transmit_word[23:0];

      // A write in the phase 2 slot between the read and its return is newer than the returned word.
      if (transmit_landed && (transmit_write_connection == frame_connection[e])
          && (frame_transmit_state[e] != READ_NONE)) begin
        frame_send_next[e] <= transmit_write_snd_nxt;
        frame_send_written[e] <= 1'b1;
      end else if (transmit_return && (transmit_return_frame == e[0]) && !frame_send_written[e]) begin
        frame_send_next[e] <= transmit_word[23:0];
      end
      if (start_take && (load_frame == e[0]))
        frame_send_written[e] <= 1'b0;
    end

    if (start_take) begin
      frame_connection[load_frame] <= start_connection;
      frame_opcode[load_frame] <= start_opcode;
    end
  end

  // DECISION TO THE PARSER
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_accept <= 1'b0;
    end else begin
      if (decide && (frame_opcode[head] == OPCODE_DATA_WRITE)) begin
        decision_valid <= 1'b1;
        decision_accept <= (head_class == CLASS_ACCEPT);
      end else if (decision_ready) begin
        decision_valid <= 1'b0;
      end
    end
  end

  // COMMIT STAGE
  logic commit_go;
  logic commit_done;
  logic resolve;
  logic resolve_accept;
  logic resolve_early;
  logic resolve_go;
  logic resolve_granted;
  logic resolve_take;
  logic head_end_known;
  logic head_end_good;
  logic end_to_head;
  logic block_to_head;

  assign end_to_head = end_valid && !newest_in_commit && (tail == head);
  assign block_to_head = block_valid && !newest_in_commit && (tail == head);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_prepared <= 1'b0;
      stage_resolved <= 1'b0;
      stage_accept <= 1'b0;
      stage_end <= 1'b0;
      stage_end_good <= 1'b0;
    end else begin
      if (resolve) begin
        stage_resolved <= 1'b1;
        stage_accept <= resolve_accept && stage_granted;
      end
      if (decide) begin
        stage_valid <= 1'b1;
        stage_prepared <= 1'b0;
        stage_resolved <= resolve_early;
        stage_accept <= resolve_early && resolve_take && resolve_granted;
        stage_end <= frame_end[head] || end_to_head;
        stage_end_good <= end_to_head ? end_good : frame_end_good[head];
      end else begin
        if (stage_valid)
          stage_prepared <= 1'b1;
        if (commit_done)
          stage_valid <= 1'b0;
        if (end_valid && newest_in_commit) begin
          stage_end <= 1'b1;
          stage_end_good <= end_good;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      stage_class <= head_class;
      stage_connection <= frame_connection[head];
      stage_opcode <= frame_opcode[head];
      stage_ack <= frame_ack[head];
      stage_window <= frame_window[head];
      stage_tag <= frame_tag[head];
      stage_length <= frame_length[head];
      stage_address <= block_to_head ? block_address : frame_address[head];
      stage_block_length <= block_to_head ? block_length : frame_block_length[head];
      stage_block_bad <= block_to_head ? block_bad : frame_block_bad[head];
      stage_word <= head_word;
      stage_snd_nxt <= frame_snd_nxt[head];
      stage_granted <= (frame_room[head] == ROOM_GRANTED);
    end else if (block_valid && newest_in_commit) begin
      stage_address <= block_address;
      stage_block_length <= block_length;
      stage_block_bad <= block_bad;
    end
  end

  // acknowledge range, a cycle after the decision
  logic [23:0] stage_rcv_nxt;
  logic [23:0] stage_snd_una;
  logic [23:0] ack_distance;
  logic [23:0] outstanding_span;

  assign stage_rcv_nxt = stage_word[23:0];
  assign stage_snd_una = stage_word[47:24];
  assign ack_distance = stage_ack - stage_snd_una;
  assign outstanding_span = stage_snd_nxt - stage_snd_una;

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_prepared) begin
      stage_applied <= ack_distance <= outstanding_span;
      stage_moved <= (ack_distance <= outstanding_span) && (ack_distance != 24'd0);
      stage_ack_outstanding <= stage_ack != stage_snd_nxt;
      stage_rcv_nxt_next <= stage_rcv_nxt + 24'd1;
    end
  end

  // CONTROL QUEUE
  logic       queue_push;
  logic       queue_push_nak;
  logic [7:0] queue_push_connection;
  logic       queue_full;
  logic [3:0] queue_count;
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [8:0] queue_entry [QUEUE_DEPTH];
  logic       queue_pop;
  logic       control_waits;

  // An ACK or NAK stays at the head while a write of its connection has not landed. The encapsulator's
  // receive read gets no bypass, so it would otherwise send the old rcv_nxt.
  assign control_waits = (write_valid && (write_connection == control_connection))
                         || (older_valid && (older_connection == control_connection))
                         || (request_valid && (request_connection == control_connection));

  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_pop = control_valid && control_ready;
  assign control_valid = (queue_count != 4'd0) && !control_waits;
  assign control_nak = queue_entry[queue_read_pointer][8];
  assign control_connection = queue_entry[queue_read_pointer][7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 4'd0;
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 3'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 3'd1;
      if (queue_push && !queue_pop)
        queue_count <= queue_count + 4'd1;
      else if (queue_pop && !queue_push)
        queue_count <= queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_entry[queue_write_pointer] <= {queue_push_nak, queue_push_connection};
  end

  // OWED ACKNOWLEDGES
  logic [OWED_ENTRIES-1:0] owed_valid;
  logic [OWED_ENTRIES-1:0] owed_due;
  logic [7:0]              owed_connection [OWED_ENTRIES];
  logic [3:0]              owed_count [OWED_ENTRIES];
  logic [15:0]             owed_time [OWED_ENTRIES];
  logic [OWED_ENTRIES-1:0] owed_old;     // the age has passed 0x8000
  logic [23:0]             owed_rcv_nxt [OWED_ENTRIES];
  logic [OWED_ENTRIES-1:0] stage_owed_hit;
  logic [OWED_ENTRIES-1:0] stage_owed_free;
  logic [OWED_ENTRIES-1:0] owed_match;
  logic [OWED_ENTRIES-1:0] owed_free_first;
  logic [OWED_ENTRIES-1:0] carried_match;
  logic [OWED_ENTRIES-1:0] due_first;
  logic [2:0]              age_pointer;
  logic [3:0]              ack_every_value;

  assign ack_every_value = (ack_every == 4'd0) ? 4'd1 : ack_every;

  always_comb begin
    owed_free_first = '0;
    due_first = '0;
    for (int i = OWED_ENTRIES - 1; i >= 0; i--) begin
      owed_match[i] = owed_valid[i] && (owed_connection[i] == stage_connection);
      carried_match[i] = owed_valid[i] && (owed_connection[i] == carried_connection)
                         && (owed_rcv_nxt[i] == carried_ack);
      if (!owed_valid[i]) begin
        owed_free_first = '0;
        owed_free_first[i] = 1'b1;
      end
      if (owed_valid[i] && owed_due[i]) begin
        due_first = '0;
        due_first[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_prepared) begin
      stage_owed_hit <= owed_match;
      stage_owed_free <= owed_free_first;
    end
  end

  // COMMIT
  logic         commit_write;
  logic [127:0] commit_word;
  logic         commit_accept;
  logic         commit_nak;
  logic         commit_ack_answer;
  logic         commit_replay;
  logic         commit_still_open;
  logic         outputs_free;
  logic         nak_sent_now;
  logic         nak_replayed_now;
  logic         owed_update;
  logic         owed_overflow;
  logic [OWED_ENTRIES-1:0] owed_target;
  logic         due_push;
  logic         open_refused;
  logic         close_scrub;
  logic [7:0]   close_scrub_connection;

  // The open flag is sampled a cycle ahead, because the 256-way select would not fit before the commit.
  logic stage_open;

  always_ff @(posedge clk) begin
    if (decide)
      stage_open <= head_open;
    else
      stage_open <= open_flags[stage_connection];
  end

  assign commit_still_open = stage_open;
  // The translator hears the outcome first, because it grants the next reservation only after it.
  // A frame whose last word came before its decision is resolved in the decision cycle itself.
  assign head_end_known = frame_end[head] || end_to_head;
  assign head_end_good = end_to_head ? end_good : frame_end_good[head];
  assign resolve_early = decide && head_end_known && !commit_valid && !release_valid;
  assign resolve = stage_valid && stage_end && !stage_resolved && !commit_valid && !release_valid;
  assign resolve_accept = stage_end_good && commit_still_open && (stage_class == CLASS_ACCEPT);
  assign resolve_go = resolve_early || resolve;
  assign resolve_granted = resolve_early ? (frame_room[head] == ROOM_GRANTED) : stage_granted;
  assign resolve_take = resolve_early ? (head_end_good && (head_class == CLASS_ACCEPT)) : resolve_accept;

  assign outputs_free = !free_valid && !replay_valid && !older_valid;
  assign commit_go = stage_valid && stage_prepared && stage_end && stage_resolved && outputs_free;
  assign commit_done = commit_go;

  always_comb begin
    commit_accept = stage_accept;
    nak_sent_now = stage_word[121];
    nak_replayed_now = stage_word[122];
    if (stage_moved)
      nak_replayed_now = 1'b0;
    commit_replay = (stage_opcode == OPCODE_NAK) && stage_applied && stage_ack_outstanding && !nak_replayed_now;
    commit_nak = (stage_class == CLASS_AHEAD) && !nak_sent_now && !queue_full;
    commit_ack_answer = (stage_class == CLASS_NO_ROOM) || (stage_class == CLASS_BEHIND);

    commit_word = stage_word;
    if (commit_accept) begin
      commit_word[23:0] = stage_rcv_nxt_next;
      commit_word[121] = 1'b0;
      if ((stage_opcode == OPCODE_CMD_WRITE) && !stage_block_bad)
        commit_word[120] = 1'b1;
      if (stage_opcode == OPCODE_DATA_WRITE)
        commit_word[120] = 1'b0;
    end
    if (stage_moved) begin
      commit_word[47:24] = stage_ack;
      commit_word[119:104] = now;
    end
    if (stage_applied)
      commit_word[103:96] = stage_window;
    if (commit_nak)
      commit_word[121] = 1'b1;
    commit_word[122] = nak_replayed_now || commit_replay;
    commit_word[127:123] = 5'd0;

    commit_write = stage_end_good && commit_still_open && (stage_class != CLASS_CLOSED)
                   && (commit_accept || stage_applied || commit_nak);
  end

  // owed table entry for an accepted frame or an answer that found the queue full
  always_comb begin
    owed_target = (|stage_owed_hit) ? stage_owed_hit : stage_owed_free;
    owed_update = commit_go && stage_end_good && commit_still_open
                  && (commit_accept || (commit_ack_answer && queue_full));
    owed_overflow = owed_update && !(|owed_target);
  end

  logic answer_push;
  logic overflow_push;

  assign answer_push = commit_go && stage_end_good && commit_still_open
                       && (commit_nak || (commit_ack_answer && !queue_full));
  assign overflow_push = owed_overflow && !queue_full;
  assign due_push = !queue_full && (|due_first) && !answer_push && !overflow_push;

  always_comb begin
    queue_push = 1'b0;
    queue_push_nak = 1'b0;
    queue_push_connection = stage_connection;
    if (answer_push) begin
      queue_push = 1'b1;
      queue_push_nak = commit_nak;
    end else if (overflow_push) begin
      queue_push = 1'b1;
    end else if (due_push) begin
      queue_push = 1'b1;
      for (int i = 0; i < OWED_ENTRIES; i++) begin
        if (due_first[i])
          queue_push_connection = owed_connection[i];
      end
    end
  end

  logic [15:0] age_value;
  logic        age_wrapped;

  // An entry seen with the age's top bit set is marked old, and an old entry whose age has wrapped
  // counts as due. The age therefore saturates, and an ACK_DELAY near 0xFFFF cannot be passed over
  // between two visits of the entry.
  assign age_value = now - owed_time[age_pointer];
  assign age_wrapped = owed_old[age_pointer] && !age_value[15];

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_valid <= '0;
      owed_due <= '0;
      age_pointer <= 3'd0;
    end else begin
      age_pointer <= age_pointer + 3'd1;
      if (owed_valid[age_pointer] && ((age_value >= ack_delay) || age_wrapped))
        owed_due[age_pointer] <= 1'b1;

      for (int i = 0; i < OWED_ENTRIES; i++) begin
        if (carried_valid && carried_ready && carried_match[i])
          owed_valid[i] <= 1'b0;
        if (due_push && due_first[i])
          owed_valid[i] <= 1'b0;
        if (close_scrub && owed_valid[i] && (owed_connection[i] == close_scrub_connection))
          owed_valid[i] <= 1'b0;
        if (owed_update && owed_target[i]) begin
          owed_valid[i] <= 1'b1;
          if (owed_valid[i] && (owed_connection[i] == stage_connection)) begin
            owed_due[i] <= !commit_accept || (owed_count[i] + 4'd1 >= ack_every_value);
          end else begin
            owed_due[i] <= !commit_accept || (ack_every_value == 4'd1);
          end
        end else if (!owed_valid[i]) begin
          owed_due[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OWED_ENTRIES; i++) begin
      if (owed_update && owed_target[i]) begin
        owed_connection[i] <= stage_connection;
        owed_rcv_nxt[i] <= commit_word[23:0];
        if (owed_valid[i] && (owed_connection[i] == stage_connection)) begin
          owed_count[i] <= owed_count[i] + 4'd1;
        end else begin
          owed_count[i] <= 4'd1;
          owed_time[i] <= now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OWED_ENTRIES; i++) begin
      if (owed_update && owed_target[i] && !(owed_valid[i] && (owed_connection[i] == stage_connection)))
        owed_old[i] <= 1'b0;
      else if ((age_pointer == 3'(i)) && age_value[15])
        owed_old[i] <= 1'b1;
    end
  end

  assign carried_ready = awake;

  // REQUESTS FROM THE COMMIT
  logic [7:0]  resolve_connection;
  logic [15:0] resolve_tag;
  logic [7:0]  resolve_opcode;
  logic [47:0] resolve_address;
  logic [15:0] resolve_block_length;
  logic [15:0] resolve_length;

  always_comb begin
    if (resolve_early) begin
      resolve_connection = frame_connection[head];
      resolve_tag = frame_tag[head];
      resolve_opcode = frame_opcode[head];
      resolve_address = block_to_head ? block_address : frame_address[head];
      resolve_block_length = block_to_head ? block_length : frame_block_length[head];
      resolve_length = frame_length[head];
    end else begin
      resolve_connection = stage_connection;
      resolve_tag = stage_tag;
      resolve_opcode = stage_opcode;
      resolve_address = stage_address;
      resolve_block_length = stage_block_length;
      resolve_length = stage_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      release_valid <= 1'b0;
      free_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (resolve_go && resolve_granted && resolve_take)
        commit_valid <= 1'b1;
      else if (commit_ready)
        commit_valid <= 1'b0;

      if (resolve_go && resolve_granted && !resolve_take)
        release_valid <= 1'b1;
      else if (release_ready)
        release_valid <= 1'b0;

      if (commit_go && stage_end_good && commit_still_open && stage_moved)
        free_valid <= 1'b1;
      else if (free_ready)
        free_valid <= 1'b0;

      if (commit_go && stage_end_good && commit_still_open && commit_replay)
        replay_valid <= 1'b1;
      else if (replay_ready)
        replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go) begin
      free_connection <= stage_connection;
      free_sequence <= stage_ack;
      replay_connection <= stage_connection;
      replay_sequence <= stage_ack;
    end
    if (resolve_go) begin
      commit_connection <= resolve_connection;
      commit_tag <= resolve_tag;
      commit_address <= resolve_address;
      case (resolve_opcode)
        OPCODE_CMD_WRITE: begin
          commit_kind <= 2'd1;
          commit_length <= resolve_block_length;
        end
        OPCODE_DATA_WRITE: begin
          commit_kind <= 2'd2;
          commit_length <= resolve_length;
        end
        default: begin
          commit_kind <= 2'd0;
          commit_length <= resolve_block_length;
        end
      endcase
    end
  end

  // CONNECTION COMMANDS
  localparam logic [2:0] COMMAND_IDLE = 3'd0;
  localparam logic [2:0] COMMAND_OPEN_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_OPEN_WAIT = 3'd2;
  localparam logic [2:0] COMMAND_CLOSE = 3'd3;
  localparam logic [2:0] COMMAND_READ = 3'd4;
  localparam logic [2:0] COMMAND_READ_WAIT = 3'd5;
  localparam logic [2:0] COMMAND_FINISH = 3'd6;

  logic [2:0]  command_state;
  logic        command_from_retry;
  logic [7:0]  command_target;
  logic [47:0] command_mac;
  logic [23:0] command_rcv;
  logic [23:0] command_snd;
  logic        command_take;
  logic        retry_take;
  logic        receive_open_written;
  logic        transmit_open_written;
  logic        purge_idle;
  logic        purge_running;
  logic        purge_wait;
  logic        open_write_issue;
  logic        target_in_flight;

  assign retry_take = (command_state == COMMAND_IDLE) && awake && retry_close_valid;
  assign command_take = (command_state == COMMAND_IDLE) && awake && command_valid && !retry_close_valid;
  assign retry_close_ready = retry_take;
  assign command_ready = command_take;
  assign purge_idle = !closing_valid;

  // The open write waits for a slot that no frame commit needs.
  assign open_refused = open_flags[command_target] || (closing_valid && (closing_connection == command_target));
  assign open_write_issue = (command_state == COMMAND_OPEN_WRITE) && !open_refused && !request_valid && !write_issue_commit;

  assign write_issue_commit = commit_go && commit_write;
  assign write_issue = write_issue_commit;
  assign request_issue = open_write_issue;
  assign issue_data = commit_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
      command_from_retry <= 1'b0;
      command_done <= 1'b0;
      command_refused <= 1'b0;
      receive_open_written <= 1'b0;
      transmit_open_written <= 1'b0;
      open_valid <= 1'b0;
      state_read_valid <= 1'b0;
    end else begin
      command_done <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (retry_take) begin
            command_from_retry <= 1'b1;
            command_state <= COMMAND_CLOSE;
          end else if (command_take) begin
            command_from_retry <= 1'b0;
            case (command_op)
              2'd1: command_state <= COMMAND_OPEN_WRITE;
              2'd2: command_state <= COMMAND_CLOSE;
              2'd3: command_state <= COMMAND_READ;
              default: begin
                command_state <= COMMAND_FINISH;
                command_refused <= 1'b1;
              end
            endcase
          end
        end

        COMMAND_OPEN_WRITE: begin
          if (open_refused) begin
            command_refused <= 1'b1;
            command_state <= COMMAND_FINISH;
          end else if (open_write_issue) begin
            command_state <= COMMAND_OPEN_WAIT;
            receive_open_written <= 1'b0;
            transmit_open_written <= 1'b0;
            open_valid <= 1'b1;
          end
        end

        COMMAND_OPEN_WAIT: begin
          if (request_lands)
            receive_open_written <= 1'b1;
          if (open_valid && open_ready) begin
            open_valid <= 1'b0;
            transmit_open_written <= 1'b1;
          end
          if (receive_open_written && transmit_open_written) begin
            command_refused <= 1'b0;
            command_state <= COMMAND_FINISH;
          end
        end

        COMMAND_CLOSE: begin
          if (!open_flags[command_target]) begin
            command_refused <= !command_from_retry;
            command_state <= COMMAND_FINISH;
          end else if (purge_idle) begin
            command_refused <= 1'b0;
            command_state <= COMMAND_FINISH;
          end
        end

        COMMAND_READ: begin
          state_read_valid <= 1'b1;
          command_state <= COMMAND_READ_WAIT;
        end

        COMMAND_READ_WAIT: begin
          if (state_read_valid && state_read_ready)
            state_read_valid <= 1'b0;
          if (state_read_done) begin
            command_refused <= 1'b0;
            command_state <= COMMAND_FINISH;
          end
        end

        default: begin
          command_done <= !command_from_retry;
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (retry_take) begin
      command_target <= retry_close_connection;
    end else if (command_take) begin
      command_target <= command_connection;
      command_mac <= command_peer_mac;
      command_rcv <= command_rcv_nxt;
      command_snd <= command_snd_nxt;
    end
  end

  assign open_connection = command_target;
  assign open_snd_nxt = command_snd;
  assign state_read_connection = command_target;

  // read-back values, with the pending receive write forwarded
  logic [127:0] readback_word;
  logic         readback_bypass;
  logic         unused_word_bits;

  assign unused_word_bits = ^{readback_word[127:48], transmit_word[127:68], transmit_word[39:24]};

  assign readback_bypass = latest_valid && (write_connection == command_target);

  always_comb begin
    if (readback_bypass)
      readback_word = write_data;
    else if (older_valid && (older_connection == command_target))
      readback_word = older_data;
    else
      readback_word = receive_word;
  end

  always_ff @(posedge clk) begin
    if (state_read_done) begin
      done_rcv_nxt <= readback_word[23:0];
      done_snd_una <= readback_word[47:24];
      done_snd_nxt <= transmit_word[23:0];
      done_retry_count <= (readback_word[47:24] == transmit_word[67:44]) ? transmit_word[43:40] : 4'd0;
    end
  end

  // FLAG UPDATES AND PURGE
  logic close_now;
  logic open_now;

  assign close_now = (command_state == COMMAND_CLOSE) && open_flags[command_target] && purge_idle;
  assign open_now = (command_state == COMMAND_OPEN_WAIT) && receive_open_written && transmit_open_written;

  // Flag strobes come from gated flops, so they are one cycle wide and held in busy until they clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_set <= 1'b0;
      flag_clear <= 1'b0;
      closing_start <= 1'b0;
      close_scrub <= 1'b0;
    end else begin
      flag_set <= open_now;
      flag_clear <= close_now;
      closing_start <= close_now;
      close_scrub <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (open_now || close_now)
      flag_connection <= command_target;
    if (close_now)
      close_scrub_connection <= command_target;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      purge_valid <= 1'b0;
      slot_purge_valid <= 1'b0;
      purge_running <= 1'b0;
      purge_wait <= 1'b0;
      closing_end <= 1'b0;
    end else begin
      closing_end <= 1'b0;
      if (closing_start) begin
        purge_valid <= 1'b1;
        slot_purge_valid <= 1'b1;
        purge_running <= 1'b1;
        purge_wait <= 1'b0;
      end else begin
        if (purge_valid && purge_ready)
          purge_valid <= 1'b0;
        if (slot_purge_valid && slot_purge_ready)
          slot_purge_valid <= 1'b0;
        if (purge_running && !purge_valid && !slot_purge_valid)
          purge_wait <= 1'b1;
        if (purge_wait && !purge_busy && !slot_purge_busy && !target_in_flight && !closing_end) begin
          purge_running <= 1'b0;
          purge_wait <= 1'b0;
          closing_end <= 1'b1;
        end
      end
    end
  end

  assign purge_connection = closing_connection;
  assign target_in_flight = (frame_valid[0] && (frame_connection[0] == closing_connection))
                            || (frame_valid[1] && (frame_connection[1] == closing_connection))
                            || (stage_valid && (stage_connection == closing_connection));

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_event <= '0;
    end else begin
      count_event <= '0;
      if (commit_go && stage_end_good) begin
        count_event[EVENT_ACCEPTED] <= commit_accept;
        count_event[EVENT_DROPPED_SEQUENCE] <= commit_still_open
                                               && ((stage_class == CLASS_AHEAD) || (stage_class == CLASS_BEHIND));
        count_event[EVENT_DROPPED_CLOSED] <= (stage_class == CLASS_CLOSED) || !commit_still_open;
        count_event[EVENT_NO_ROOM] <= commit_still_open && (stage_class == CLASS_NO_ROOM);
        count_event[EVENT_STALE_ACK] <= commit_still_open && (stage_class != CLASS_CLOSED) && !stage_applied;
      end
      count_event[EVENT_CLOSED_BY_RETRY] <= close_now && command_from_retry;
    end
  end

  // BUSY
  assign busy = (|frame_valid) || stage_valid || write_valid || older_valid || request_valid || request_fresh || decision_valid
                || (queue_count != 4'd0) || (|owed_valid)
                || commit_valid || release_valid || free_valid || replay_valid
                || (command_state != COMMAND_IDLE) || command_done || open_valid || state_read_valid
                || flag_set || flag_clear || closing_start || close_scrub || closing_end
                || purge_running || (|count_event)
                || receive_issued_last || transmit_issued_last || receive_return || transmit_return;

  // ASSERTIONS
  // Checked only after this domain's first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // snd_una only moves forward, and never past snd_nxt
  logic [23:0] written_snd_una;
  logic [23:0] old_snd_una;

  assign written_snd_una = commit_word[47:24];
  assign old_snd_una = stage_snd_una;

  snd_una_in_range: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    write_issue_commit |-> ((written_snd_una - old_snd_una) <= (stage_snd_nxt - old_snd_una)));

  write_in_owner_slot: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    ($past(write_valid) && !write_valid) |-> ($past(phase) == 2'd2));

  older_in_owner_slot: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    ($past(older_valid) && !older_valid) |-> ($past(phase) == 2'd2));

  older_behind_newest: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    older_valid |-> write_valid);

  request_in_time: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    request_valid |-> (request_age != 4'hF));

  // an ACK or NAK leaves the queue only after every write of its connection has landed
  control_after_write: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    queue_pop |-> !((write_valid && (write_connection == control_connection))
                    || (older_valid && (older_connection == control_connection))
                    || (request_valid && (request_connection == control_connection))));

  decision_in_time: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (frame_valid[head] && frame_header_ok[head] && frame_header[head]) |-> (frame_age[head] <= 4'd6));

endmodule
