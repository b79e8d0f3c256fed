// Builds ACK, NAK, REPLY, DATA_READ and replayed frames and owns the transmit state.
module transmit_encapsulator #(
  parameter int CROSSING_DEPTH = 10
) (
  input  logic         clk,                // clk_transmit
  input  logic         reset,
  input  logic         awake,
  output logic         busy,

  // CONFIGURATION
  input  logic [47:0]  local_mac,
  input  logic [15:0]  ethertype,
  input  logic [7:0]   advertised_window,
  input  logic [13:0]  retransmit_timeout,
  input  logic [15:0]  now,
  input  logic [1:0]   phase,

  // CONTROL FRAMES FROM CONNECTION_ENGINE
  input  logic         control_valid,
  output logic         control_ready,
  input  logic         control_nak,
  input  logic [7:0]   control_connection,
  output logic         carried_valid,
  input  logic         carried_ready,
  output logic [7:0]   carried_connection,
  output logic [23:0]  carried_ack,

  // REPLIES AND READ DATA FROM COMMAND_TRANSLATOR
  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [7:0]   reply_connection,
  input  logic [15:0]  reply_tag,
  input  logic [7:0]   reply_status,
  input  logic         reply_drop,
  output logic         reply_refused,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [127:0] read_data,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_abort,
  input  logic         read_drop,
  output logic         read_discard,       // first word taken without a frame
  output logic         read_claimed,       // the offered read is this frame's, no word taken yet
  output logic         sent_unwritten,     // a DATA_READ or REPLY has left the translator's count, snd_nxt write pending
  output logic [7:0]   sent_unwritten_connection,
  input  logic [7:0]   read_connection,
  input  logic [15:0]  read_tag,
  input  logic [15:0]  read_length,
  input  logic         next_valid,
  input  logic [7:0]   next_connection,
  input  logic [15:0]  next_tag,
  input  logic [15:0]  next_length,
  input  logic         window_query_valid,
  input  logic [7:0]   window_query_connection,
  output logic         window_answer_valid,
  input  logic         window_answer_ready,
  output logic [7:0]   window_room,
  output logic         window_answer_stale,
  input  logic [4:0]   reply_reads_pending,

  // RETRANSMIT MANAGER
  output logic [7:0]   check_connection,
  input  logic         check_replaying,
  input  logic         resend_valid,
  output logic         resend_ready,
  input  logic [7:0]   resend_connection,
  input  logic [23:0]  resend_sequence,
  input  logic         resend_reply,
  input  logic [15:0]  resend_tag,
  input  logic [10:0]  resend_length,
  input  logic [1:0]   resend_status,
  input  logic         resend_word_valid,
  output logic         resend_word_ready,
  input  logic [127:0] resend_word_data,
  input  logic         resend_word_last,
  output logic         allocate_valid,
  input  logic         allocate_ready,
  input  logic [4:0]   allocate_slot,
  output logic [7:0]   allocate_connection,
  output logic [23:0]  allocate_sequence,
  output logic         allocate_reply,
  output logic [15:0]  allocate_tag,
  output logic [10:0]  allocate_length,
  output logic [1:0]   allocate_status,
  output logic         slot_release_valid,
  output logic [4:0]   slot_release_slot,
  output logic         payload_write_valid,
  output logic [4:0]   payload_write_slot,
  output logic [5:0]   payload_write_index,
  output logic [127:0] payload_write_data,
  output logic         payload_write_last,

  // STATE STORE
  output logic         receive_read_valid,
  output logic [7:0]   receive_read_connection,
  output logic         transmit_read_valid,
  output logic [7:0]   transmit_read_connection,
  output logic         transmit_write_valid,
  output logic [7:0]   transmit_write_connection,
  output logic [127:0] transmit_write_data,
  input  logic [127:0] receive_word,
  input  logic [127:0] transmit_word,

  // RE-ARM AND OPEN
  input  logic         rearm_valid,
  output logic         rearm_ready,
  input  logic [7:0]   rearm_connection,
  input  logic [3:0]   rearm_retry_count,
  input  logic [23:0]  rearm_expiry_una,
  input  logic         open_valid,
  output logic         open_ready,
  input  logic [7:0]   open_connection,
  input  logic [23:0]  open_snd_nxt,

  // MAC TRANSMIT CROSSING
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_keep,
  output logic         tx_last,
  output logic         tx_error,
  input  logic         tx_discard,
  input  logic [$clog2(CROSSING_DEPTH + 1)-1:0] tx_count,

  // COUNTERS
  output logic         count_frame,
  output logic         count_replayed,
  output logic         count_aborted
);

  localparam logic [7:0] OPCODE_DATA_READ = 8'h11;
  localparam logic [7:0] OPCODE_REPLY = 8'h12;
  localparam logic [7:0] OPCODE_ACK = 8'h20;
  localparam logic [7:0] OPCODE_NAK = 8'h21;

  localparam logic [2:0] KIND_ACK = 3'd0;
  localparam logic [2:0] KIND_NAK = 3'd1;
  localparam logic [2:0] KIND_REPLAY = 3'd2;
  localparam logic [2:0] KIND_REPLY = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;

  // DEADLINE
  logic [15:0] deadline_value;

  always_ff @(posedge clk) begin
    deadline_value <= now + {2'b00, retransmit_timeout};
  end

  // NEXT FRAME PREFETCH
  // While a frame sends its last words, the next frame is chosen and both its state words are read and
  // held, so that its header follows the last word at once. The port stays free for open and re-arm
  // requests, which go first, and a prefetch that holds the port gives way to them.
  localparam logic [6:0] PREFETCH_WORDS = 7'd12;

  logic        prefetch_active;
  logic [2:0]  prefetch_kind;
  logic [7:0]  prefetch_connection;
  logic [15:0] prefetch_tag;
  logic [15:0] prefetch_length;
  logic [1:0]  prefetch_status;
  logic        prefetch_start;
  logic        prefetch_port;
  logic        prefetch_control;
  logic        prefetch_valid;
  logic        pick_control;
  logic        pick_reply;
  logic        pick_read;
  logic        lookahead;
  logic        prefetch_cancel;
  logic        prefetch_ready;
  logic        prefetch_match;
  logic        prefetch_offered;
  logic        prefetch_take;
  logic        prefetch_allocate;    // a read frame taken from the prefetch asks for its slot at once
  logic [23:0] take_sequence;
  logic        ahead_idle_port;      // a word read ahead waits for the idle port
  logic [3:0]  prefetch_state;       // where a frame taken from the prefetch starts
  logic        frame_ending;         // last word loaded
  logic        prefetch_receive_issued;
  logic        prefetch_receive_ready;
  logic        prefetch_receive_now;    // the receive word is captured in this cycle
  logic [127:0] prefetch_receive_word;
  logic        prefetch_receive_request;
  logic [6:0]  words_left;
  logic [7:0]  pick_connection;
  logic [7:0]  start_connection;     // connection of a frame chosen in this cycle

  // TRANSMIT STATE PORT
  // Every write is a read-modify-write that holds the port from its phase 0 read to its phase 2 write,
  // so no other write of transmit state can fall between them.
  localparam logic [2:0] PORT_IDLE = 3'd0;
  localparam logic [2:0] PORT_READ = 3'd1;
  localparam logic [2:0] PORT_WAIT = 3'd2;
  localparam logic [2:0] PORT_HELD = 3'd3;
  localparam logic [2:0] PORT_WRITE = 3'd4;

  localparam logic [1:0] OWNER_FRAME = 2'd0;
  localparam logic [1:0] OWNER_REARM = 2'd1;
  localparam logic [1:0] OWNER_OPEN = 2'd2;

  logic [2:0]   port_state;
  logic [1:0]   port_owner;
  logic [7:0]   port_connection;
  logic [127:0] port_word;
  logic [127:0] port_write_word;
  logic         port_request;
  logic         port_commit;
  logic         port_cancel;
  logic [127:0] port_commit_word;
  logic         port_written;
  logic [7:0]   frame_connection;

  logic window_transmit_request;

  // READ AHEAD
  // A frame chosen ahead for another connection reads its transmit word while the current frame's write
  // is still pending, and takes the port with that word in the first idle cycle after the write. One of
  // the same connection takes the word being written instead, because no other write can come between.
  localparam logic [2:0] AHEAD_IDLE = 3'd0;
  localparam logic [2:0] AHEAD_READ = 3'd1;
  localparam logic [2:0] AHEAD_WAIT = 3'd2;
  localparam logic [2:0] AHEAD_HELD = 3'd3;
  localparam logic [2:0] AHEAD_CHAIN = 3'd4;

  logic [2:0]   ahead_state;
  logic [7:0]   ahead_connection;
  logic [127:0] ahead_word;
  logic         ahead_start;
  logic         ahead_chain;
  logic         ahead_move;

  // A frame chosen in a phase 0 cycle reads its transmit word in that cycle
  logic ahead_read_now;
  logic port_read_now;

  assign port_read_now = prefetch_port && (phase == 2'd0);
  assign ahead_read_now = ahead_start && !ahead_chain && (phase == 2'd0);
  assign transmit_read_valid = (port_state == PORT_READ) || (ahead_state == AHEAD_READ) || port_read_now || ahead_read_now
                               || window_transmit_request;
  assign transmit_read_connection = (port_state == PORT_READ) ? port_connection
                                    : ((ahead_state == AHEAD_READ) ? ahead_connection
                                       : ((port_read_now || ahead_read_now) ? pick_connection : window_query_connection));
  assign transmit_write_valid = port_state == PORT_WRITE;
  assign transmit_write_connection = port_connection;
  assign transmit_write_data = port_write_word;
  assign port_written = (port_state == PORT_WRITE) && (phase == 2'd2);

  assign open_ready = awake && port_written && (port_owner == OWNER_OPEN);
  assign rearm_ready = awake && port_written && (port_owner == OWNER_REARM);

  // An open or re-arm that has waited two rounds goes ahead of the next frame.
  logic [3:0] port_wait;
  logic       frame_port_go;

  assign frame_port_go = port_request && !((port_wait >= 4'd8) && (open_valid || rearm_valid));

  always_ff @(posedge clk) begin
    if (reset || !(open_valid || rearm_valid) || open_ready || rearm_ready)
      port_wait <= 4'd0;
    else if (port_wait != 4'hF)
      port_wait <= port_wait + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
      port_owner <= OWNER_FRAME;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (frame_port_go) begin
            port_owner <= OWNER_FRAME;
            port_state <= PORT_READ;
          end else if (ahead_move) begin
            port_owner <= OWNER_FRAME;
            port_state <= PORT_HELD;
          end else if (open_valid) begin
            port_owner <= OWNER_OPEN;
            port_state <= PORT_WRITE;
          end else if (rearm_valid) begin
            port_owner <= OWNER_REARM;
            port_state <= PORT_READ;
          end else if (prefetch_port) begin
            port_owner <= OWNER_FRAME;
            port_state <= port_read_now ? PORT_WAIT : PORT_READ;
          end
        end

        PORT_READ: begin
          if (phase == 2'd0)
            port_state <= PORT_WAIT;
        end

        PORT_WAIT: begin
          if (phase == 2'd2)
            port_state <= (port_owner == OWNER_REARM) ? PORT_WRITE : PORT_HELD;
        end

        PORT_HELD: begin
          if (port_commit)
            port_state <= PORT_WRITE;
          else if (port_cancel)
            port_state <= PORT_IDLE;
        end

        default: begin
          if (phase == 2'd2)
            port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      if (frame_port_go)
        port_connection <= frame_connection;
      else if (ahead_move)
        port_connection <= ahead_connection;
      else if (open_valid)
        port_connection <= open_connection;
      else if (rearm_valid)
        port_connection <= rearm_connection;
      else if (prefetch_port)
        port_connection <= pick_reply ? reply_connection : next_connection;
    end

    if ((port_state == PORT_WAIT) && (phase == 2'd2))
      port_word <= transmit_word;
    else if (ahead_move)
      port_word <= ahead_word;

    if ((port_state == PORT_IDLE) && !frame_port_go && open_valid)
      port_write_word <= {60'd0, open_snd_nxt, 4'd0, now, open_snd_nxt};
    else if ((port_state == PORT_WAIT) && (phase == 2'd2) && (port_owner == OWNER_REARM))
      port_write_word <= {60'd0, rearm_expiry_una, rearm_retry_count, deadline_value, transmit_word[23:0]};
    else if ((port_state == PORT_HELD) && port_commit)
      port_write_word <= port_commit_word;
  end

  // SOURCE SELECTION
  localparam logic [3:0] FRAME_IDLE = 4'd0;
  localparam logic [3:0] FRAME_READ = 4'd1;
  localparam logic [3:0] FRAME_CHECK = 4'd2;
  localparam logic [3:0] FRAME_ALLOCATE = 4'd3;
  localparam logic [3:0] FRAME_HEADER0 = 4'd4;
  localparam logic [3:0] FRAME_HEADER1 = 4'd5;
  localparam logic [3:0] FRAME_PAYLOAD = 4'd6;
  localparam logic [3:0] FRAME_PAD = 4'd7;
  localparam logic [3:0] FRAME_LAST = 4'd8;
  localparam logic [3:0] FRAME_FINISH = 4'd9;
  localparam logic [3:0] FRAME_ROLLBACK = 4'd10;
  localparam logic [3:0] FRAME_NEXT = 4'd11;

  logic [3:0]   frame_state;
  logic [2:0]   frame_kind;
  logic [23:0]  frame_sequence;
  logic [15:0]  frame_tag;
  logic [10:0]  frame_length;
  logic [1:0]   frame_status;
  logic         frame_replay_reply;
  logic [4:0]   frame_slot;
  logic [5:0]   frame_index;
  logic [6:0]   frame_payload_words;
  logic         frame_aborted;
  logic         frame_written;
  logic [127:0] frame_receive_word;
  logic         frame_receive_ready;
  logic         receive_issued;
  logic         window_open;
  logic         needs_port;
  logic         frame_control;
  logic         select_control;
  logic         select_replay;
  logic         select_reply;
  logic         select_read;
  logic         new_frame_blocked;
  logic         port_release;
  logic         write_done;
  logic [2:0]   allocate_wait;       // cycles in FRAME_ALLOCATE
  logic         nothing_waits;       // no control frame, replay, open or re-arm in the last cycle
  logic         allocate_hold;       // a DATA_READ without a slot asks again

  // A REPLY that gave way for window lets the next read frame go first
  logic reply_yield;
  logic reply_offered;

  assign reply_offered = reply_valid && !reply_drop && !reply_yield;
  assign check_connection = (frame_state == FRAME_IDLE) ? (reply_valid && !reply_yield ? reply_connection : read_connection)
                            : (frame_state == FRAME_ALLOCATE) ? frame_connection : prefetch_connection;
  assign new_frame_blocked = check_replaying;
  assign select_control = control_valid;
  assign select_replay = !control_valid && resend_valid;
  assign select_reply = !control_valid && !resend_valid && reply_offered && !new_frame_blocked;
  assign select_read = !control_valid && !resend_valid && !reply_offered && read_valid && read_first
                       && !read_drop && !new_frame_blocked;
  assign needs_port = (frame_kind == KIND_REPLAY) || (frame_kind == KIND_REPLY) || (frame_kind == KIND_DATA);
  assign frame_control = (frame_kind == KIND_ACK) || (frame_kind == KIND_NAK);
  assign write_done = !needs_port || frame_written;

  // receive state read in phase 1, captured in phase 3
  logic frame_receive_request;
  logic window_receive_request;

  assign frame_receive_request = (frame_state == FRAME_READ) && !receive_issued && !frame_receive_ready;
  assign prefetch_receive_request = (prefetch_active || prefetch_start) && !prefetch_receive_issued
                                    && !prefetch_receive_ready && !frame_receive_request;
  assign receive_read_valid = frame_receive_request || prefetch_receive_request || window_receive_request;
  assign receive_read_connection = frame_receive_request ? frame_connection
                                   : (prefetch_receive_request ? (prefetch_active ? prefetch_connection : start_connection)
                                                               : window_query_connection);
  assign port_request = (((frame_state == FRAME_READ) && needs_port) || (frame_state == FRAME_ROLLBACK))
                        && (port_state == PORT_IDLE) && !frame_written;

  // window check of a REPLY on the captured words, in two steps, with the issued reads of its connection
  logic [23:0] outstanding;
  logic [7:0]  window_limit;

  assign window_limit = (frame_receive_word[103:96] == 8'd0) ? 8'd1 : frame_receive_word[103:96];

  always_ff @(posedge clk) begin
    outstanding <= port_word[23:0] - frame_receive_word[47:24] + {19'd0, reply_reads_pending};
    window_open <= outstanding < {16'd0, window_limit};
  end

  // WINDOW QUERY
  // The translator asks for a REPLY in its wait pool, and both state words are read in slots that no
  // frame wants. A frame of the connection that has its slot but whose snd_nxt write lands after the
  // transmit read, or that takes a slot before the room is worked out, is added to the outstanding
  // frames. One that takes a slot later marks the answer stale, and the translator asks again.
  logic        window_transmit_issued;
  logic        window_transmit_ready;
  logic        window_receive_issued;
  logic        window_receive_ready;
  logic        window_computed;
  logic        window_stale;
  logic        window_take;
  logic        sequence_allocate;
  logic        sequence_unwritten;           // a frame has its slot and its snd_nxt write is pending
  logic [7:0]  unwritten_connection;
  logic        allocate_here;
  logic [1:0]  window_extra;
  logic [23:0] window_snd_nxt;
  logic [23:0] window_una;
  logic [7:0]  window_peer;
  logic [7:0]  window_query_limit;
  logic [23:0] window_outstanding;

  assign window_transmit_request = window_query_valid && !window_transmit_issued && !window_transmit_ready
                                   && (port_state != PORT_READ) && (ahead_state != AHEAD_READ) && !port_read_now && !ahead_read_now;
  assign window_receive_request = window_query_valid && !window_receive_issued && !window_receive_ready
                                  && !frame_receive_request && !prefetch_receive_request;
  assign window_take = window_answer_valid && window_answer_ready;
  assign window_answer_stale = window_stale;
  assign sequence_allocate = allocate_valid && allocate_ready;
  assign allocate_here = sequence_allocate && (allocate_connection == window_query_connection);
  assign window_query_limit = (window_peer == 8'd0) ? 8'd1 : window_peer;

  // The outstanding count is taken from the receive word in the cycle that captures it
  logic        window_receive_now;
  logic        window_words_in;
  logic [23:0] window_una_now;

  assign window_receive_now = window_receive_issued && (phase == 2'd3);
  assign window_words_in = window_transmit_ready && (window_receive_ready || window_receive_now);
  assign window_una_now = window_receive_now ? receive_word[47:24] : window_una;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_transmit_issued <= 1'b0;
      window_transmit_ready <= 1'b0;
      window_receive_issued <= 1'b0;
      window_receive_ready <= 1'b0;
      window_computed <= 1'b0;
      window_stale <= 1'b0;
      window_answer_valid <= 1'b0;
      sequence_unwritten <= 1'b0;
    end else begin
      if (sequence_allocate)
        sequence_unwritten <= 1'b1;
      else if (port_written && (port_owner == OWNER_FRAME))
        sequence_unwritten <= 1'b0;

      if (window_transmit_request && (phase == 2'd0)) begin
        window_transmit_issued <= 1'b1;
        window_extra <= {1'b0, sequence_unwritten && (unwritten_connection == window_query_connection)}
                        + {1'b0, allocate_here};
        window_stale <= 1'b0;
      end else if (window_words_in && allocate_here) begin
        window_stale <= 1'b1;
      end else if ((window_transmit_issued || window_transmit_ready) && allocate_here) begin
        window_extra <= window_extra + 2'd1;
      end

      if (window_transmit_issued && (phase == 2'd2)) begin
        window_transmit_issued <= 1'b0;
        window_transmit_ready <= 1'b1;
      end
      if (window_receive_request && (phase == 2'd1))
        window_receive_issued <= 1'b1;
      if (window_receive_issued && (phase == 2'd3)) begin
        window_receive_issued <= 1'b0;
        window_receive_ready <= 1'b1;
      end

      if (window_take) begin
        window_transmit_ready <= 1'b0;
        window_receive_ready <= 1'b0;
        window_computed <= 1'b0;
        window_answer_valid <= 1'b0;
      end else if (window_computed) begin
        window_answer_valid <= 1'b1;
      end else if (window_words_in) begin
        window_computed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_allocate)
      unwritten_connection <= allocate_connection;
    if (window_transmit_issued && (phase == 2'd2))
      window_snd_nxt <= transmit_word[23:0];
    if (window_receive_issued && (phase == 2'd3)) begin
      window_una <= receive_word[47:24];
      window_peer <= receive_word[103:96];
    end
    window_outstanding <= window_snd_nxt - window_una_now + {22'd0, window_extra};
    if (!window_answer_valid)
      window_room <= (window_outstanding < {16'd0, window_query_limit}) ? window_query_limit - window_outstanding[7:0]
                     : 8'd0;
  end

  // OUTPUT REGISTER
  logic         out_free;
  logic         out_load;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_error;

  assign out_free = !tx_valid || tx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      if (out_load)
        tx_valid <= 1'b1;
      else if (tx_ready)
        tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tx_data <= out_data;
      tx_keep <= out_keep;
      tx_last <= out_last;
      tx_error <= out_error;
    end
  end

  // HEADER WORDS
  logic [7:0]   frame_opcode;
  logic [127:0] header_word0;
  logic [127:0] header_word1;
  logic [7:0]   word0_bytes [16];
  logic [7:0]   word1_bytes [16];
  logic [23:0]  header_sequence;
  logic [23:0]  header_ack;
  logic [47:0]  peer_mac;
  logic [7:0]   header_window;

  assign peer_mac = frame_receive_word[95:48];
  assign header_ack = frame_receive_word[23:0];
  assign header_window = (advertised_window == 8'd0) ? 8'd1 : advertised_window;
  assign header_sequence = ((frame_kind == KIND_ACK) || (frame_kind == KIND_NAK)) ? 24'd0 : frame_sequence;

  always_comb begin
    case (frame_kind)
      KIND_ACK: frame_opcode = OPCODE_ACK;
      KIND_NAK: frame_opcode = OPCODE_NAK;
      KIND_REPLY: frame_opcode = OPCODE_REPLY;
      KIND_DATA: frame_opcode = OPCODE_DATA_READ;
      default: frame_opcode = frame_replay_reply ? OPCODE_REPLY : OPCODE_DATA_READ;
    endcase

    for (int i = 0; i < 6; i++) begin
      word0_bytes[i] = peer_mac[47 - 8 * i -: 8];
      word0_bytes[6 + i] = local_mac[47 - 8 * i -: 8];
    end
    word0_bytes[12] = ethertype[15:8];
    word0_bytes[13] = ethertype[7:0];
    word0_bytes[14] = frame_opcode;
    word0_bytes[15] = frame_connection;

    word1_bytes[0] = header_sequence[23:16];
    word1_bytes[1] = header_sequence[15:8];
    word1_bytes[2] = header_sequence[7:0];
    word1_bytes[3] = header_ack[23:16];
    word1_bytes[4] = header_ack[15:8];
    word1_bytes[5] = header_ack[7:0];
    word1_bytes[6] = header_window;
    word1_bytes[7] = {6'd0, frame_status};
    word1_bytes[8] = {5'd0, frame_length[10:8]};
    word1_bytes[9] = frame_length[7:0];
    word1_bytes[10] = frame_tag[15:8];
    word1_bytes[11] = frame_tag[7:0];
    for (int i = 12; i < 16; i++)
      word1_bytes[i] = 8'd0;

    for (int i = 0; i < 16; i++) begin
      header_word0[8 * i +: 8] = word0_bytes[i];
      header_word1[8 * i +: 8] = word1_bytes[i];
    end
  end

  // FRAME SEQUENCE
  logic       take_read;
  logic       drop_read;
  logic       drop_reply;
  logic       take_resend_word;
  logic       payload_word_last;
  logic [127:0] payload_word;
  logic       payload_abort;
  logic       short_frame;
  logic       pad_last;
  logic [127:0] held_word;

  assign payload_word = (frame_kind == KIND_DATA) ? read_data : resend_word_data;
  assign payload_word_last = (frame_kind == KIND_DATA) ? read_last : resend_word_last;
  assign payload_abort = (frame_kind == KIND_DATA) && read_abort;
  // one payload word leaves room for a single pad word, none leaves two
  assign short_frame = frame_payload_words < 7'd2;

  // an abort waits for the state write, so it never overtakes it
  assign take_read = awake && (frame_state == FRAME_PAYLOAD) && (frame_kind == KIND_DATA) && out_free && read_valid
                     && (write_done || !read_abort);
  assign take_resend_word = awake && (frame_state == FRAME_PAYLOAD) && (frame_kind == KIND_REPLAY) && out_free
                            && resend_word_valid;
  assign read_ready = take_read || drop_read;
  assign resend_word_ready = take_resend_word;

  // A reply or read frame whose connection closed before it took a slot is
  // taken here and never started. A read frame that has its slot is sent
  // whole, because the translator drops the rest of a burst only on read_discard.
  assign drop_read = awake && (frame_state == FRAME_IDLE) && read_valid && read_first && read_drop;
  assign read_discard = drop_read;
  // A read chosen ahead is claimed from its first offered beat, so the translator shows the read behind it
  // by the cycle after the take.
  assign read_claimed = ((frame_kind == KIND_DATA) && !frame_aborted
                         && ((frame_state == FRAME_ALLOCATE) || (frame_state == FRAME_HEADER0) || (frame_state == FRAME_HEADER1)
                             || ((frame_state == FRAME_PAYLOAD) && (frame_index == 6'd0))))
                        || (prefetch_active && (prefetch_kind == KIND_DATA) && prefetch_offered);
  assign drop_reply = awake && (frame_state == FRAME_IDLE) && reply_valid && reply_drop;

  // A DATA_READ leaves the translator's count with its first word, a REPLY when it takes its slot,
  // and both can do so before their snd_nxt write. Until that write lands the frame is counted
  // here, so the acceptance of a command never misses it. A write that lands as a REPLY takes its
  // slot is the frame before it, so the new mark wins.
  logic reply_allocate;
  logic read_first_taken;

  assign reply_allocate = sequence_allocate && (frame_kind == KIND_REPLY);
  assign read_first_taken = take_read && (frame_index == 6'd0) && sequence_unwritten;

  always_ff @(posedge clk) begin
    if (reset)
      sent_unwritten <= 1'b0;
    else if (reply_allocate)
      sent_unwritten <= 1'b1;
    else if (port_written && (port_owner == OWNER_FRAME))
      sent_unwritten <= 1'b0;
    else if (read_first_taken)
      sent_unwritten <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reply_allocate || read_first_taken)
      sent_unwritten_connection <= frame_connection;
  end

  assign control_ready = awake && (((frame_state == FRAME_IDLE) && select_control) || (prefetch_start && pick_control));
  assign reply_ready = (awake && allocate_valid && allocate_ready && (frame_kind == KIND_REPLY) && !prefetch_allocate) || drop_reply;
  assign resend_ready = awake && (frame_state == FRAME_IDLE) && select_replay;

  // A read frame was counted in the window when its read was issued, so it is not checked again
  // A read frame chosen ahead takes its slot as it is taken, when a slot is free, and otherwise in FRAME_ALLOCATE
  assign allocate_valid = ((frame_state == FRAME_ALLOCATE) && ((frame_kind == KIND_REPLY) || (frame_kind == KIND_DATA))
                           && (window_open || (frame_kind == KIND_DATA)) && !check_replaying && !(frame_kind == KIND_DATA && read_drop)
                           && !(frame_kind == KIND_REPLY && reply_drop))
                          || prefetch_allocate;
  assign prefetch_allocate = prefetch_take && (prefetch_kind == KIND_DATA) && !check_replaying;
  assign allocate_connection = prefetch_allocate ? prefetch_connection : frame_connection;
  assign allocate_sequence = prefetch_allocate ? take_sequence : frame_sequence;
  assign allocate_reply = !prefetch_allocate && (frame_kind == KIND_REPLY);
  assign allocate_tag = prefetch_allocate ? prefetch_tag : frame_tag;
  assign allocate_length = prefetch_allocate ? prefetch_length[10:0] : frame_length;
  assign allocate_status = prefetch_allocate ? 2'd0 : frame_status;

  // the new snd_nxt and deadline, or the deadline alone for a replay
  always_comb begin
    port_commit_word = port_word;
    if (frame_state == FRAME_ROLLBACK) begin
      port_commit_word[23:0] = frame_sequence;
    end else begin
      port_commit_word[39:24] = deadline_value;
      if (frame_kind != KIND_REPLAY)
        port_commit_word[23:0] = frame_sequence + 24'd1;
    end
  end

  always_comb begin
    out_load = 1'b0;
    out_data = 128'd0;
    out_keep = 16'hFFFF;
    out_last = 1'b0;
    out_error = 1'b0;
    port_commit = 1'b0;
    port_cancel = 1'b0;
    case (frame_state)
      FRAME_HEADER0: begin
        out_load = out_free;
        out_data = header_word0;
      end
      FRAME_HEADER1: begin
        out_load = out_free;
        out_data = header_word1;
      end
      FRAME_PAYLOAD: begin
        out_load = take_read || take_resend_word;
        out_data = payload_word;
        if (payload_abort) begin
          out_last = 1'b1;
          out_error = 1'b1;
        end else if (payload_word_last && !short_frame) begin
          // the last word waits for the state write, so it is held instead
          out_load = 1'b0;
        end
      end
      FRAME_PAD: begin
        out_load = out_free && (!pad_last || write_done);
        out_last = pad_last;
        out_keep = pad_last ? 16'h0FFF : 16'hFFFF;
      end
      FRAME_LAST: begin
        out_load = out_free && write_done;
        out_data = held_word;
        out_last = 1'b1;
      end
      default: begin
      end
    endcase
    // snd_nxt and the deadline are written as the header leaves, and an aborted read frame takes snd_nxt back.
    // A first header word held up by mac_tx can see the port held again by the frame chosen ahead.
    if ((frame_state == FRAME_HEADER0) && needs_port && (port_state == PORT_HELD) && !frame_written)
      port_commit = 1'b1;
    // a rollback writes only under its own hold, never under a prefetch that is still being let go
    if ((frame_state == FRAME_ROLLBACK) && (port_state == PORT_HELD) && (port_owner == OWNER_FRAME)
        && !(prefetch_active && !prefetch_control))
      port_commit = 1'b1;
    if (port_release || (prefetch_cancel && (ahead_state == AHEAD_IDLE)))
      port_cancel = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
      frame_kind <= KIND_ACK;
      frame_written <= 1'b0;
      frame_receive_ready <= 1'b0;
      receive_issued <= 1'b0;
      frame_aborted <= 1'b0;
      frame_index <= 6'd0;
      pad_last <= 1'b0;
      carried_valid <= 1'b0;
      count_frame <= 1'b0;
      count_replayed <= 1'b0;
      count_aborted <= 1'b0;
      slot_release_valid <= 1'b0;
    end else begin
      count_frame <= 1'b0;
      count_replayed <= 1'b0;
      count_aborted <= 1'b0;
      slot_release_valid <= 1'b0;

      if (carried_valid && carried_ready)
        carried_valid <= 1'b0;

      // receive word tracking
      if (frame_receive_request && (phase == 2'd1))
        receive_issued <= 1'b1;
      if (receive_issued && (phase == 2'd3)) begin
        frame_receive_ready <= 1'b1;
        receive_issued <= 1'b0;
      end
      if (port_written && (port_owner == OWNER_FRAME))
        frame_written <= 1'b1;

      case (frame_state)
        FRAME_IDLE: begin
          frame_written <= 1'b0;
          frame_receive_ready <= 1'b0;
          frame_aborted <= 1'b0;
          frame_index <= 6'd0;
          if (awake && !carried_valid) begin
            if (select_control) begin
              frame_kind <= control_nak ? KIND_NAK : KIND_ACK;
              frame_payload_words <= 7'd0;
              frame_state <= FRAME_READ;
            end else if (select_replay) begin
              frame_kind <= KIND_REPLAY;
              frame_state <= FRAME_READ;
            end else if (select_reply) begin
              frame_kind <= KIND_REPLY;
              frame_state <= FRAME_READ;
            end else if (select_read) begin
              frame_kind <= KIND_DATA;
              frame_state <= FRAME_READ;
            end
          end
        end

        // a control frame needs no window check and no slot, so it goes to its header with its receive word
        FRAME_READ: begin
          if (frame_control && (frame_receive_ready || (receive_issued && (phase == 2'd3))))
            frame_state <= FRAME_HEADER0;
          else if (frame_receive_ready && (!needs_port || (port_state == PORT_HELD && port_owner == OWNER_FRAME)))
            frame_state <= FRAME_CHECK;
        end

        // window_open is registered from the captured words during this cycle
        FRAME_CHECK: begin
          frame_state <= FRAME_ALLOCATE;
        end

        FRAME_ALLOCATE: begin
          if ((frame_kind == KIND_REPLY) || (frame_kind == KIND_DATA)) begin
            if (!(allocate_valid && allocate_ready)) begin
              // give way to control frames and replays, then try again
              if (!allocate_hold)
                frame_state <= FRAME_IDLE;
            end else begin
              frame_slot <= allocate_slot;
              frame_state <= FRAME_HEADER0;
            end
          end else begin
            frame_state <= FRAME_HEADER0;
          end
          if ((frame_kind == KIND_ACK) || (frame_kind == KIND_NAK))
            frame_payload_words <= 7'd0;
          else if (frame_kind == KIND_REPLY)
            frame_payload_words <= 7'd0;
          else if ((frame_kind == KIND_REPLAY) && frame_replay_reply)
            frame_payload_words <= 7'd0;
          else
            frame_payload_words <= 7'(({1'b0, frame_length} + 12'd15) >> 4);
        end

        FRAME_HEADER0: begin
          if (out_free) begin
            frame_state <= FRAME_HEADER1;
            carried_valid <= 1'b1;
          end
        end

        FRAME_HEADER1: begin
          if (out_free) begin
            if (frame_payload_words != 7'd0) begin
              frame_state <= FRAME_PAYLOAD;
            end else begin
              frame_state <= FRAME_PAD;
              pad_last <= 1'b0;
            end
          end
        end

        FRAME_PAYLOAD: begin
          if (take_read || take_resend_word) begin
            frame_index <= frame_index + 6'd1;
            if (payload_abort) begin
              frame_aborted <= 1'b1;
              slot_release_valid <= 1'b1;
              frame_state <= FRAME_FINISH;
            end else if (payload_word_last) begin
              if (short_frame) begin
                frame_state <= FRAME_PAD;
                pad_last <= 1'b1;
              end else begin
                frame_state <= FRAME_LAST;
              end
            end
          end
        end

        FRAME_PAD: begin
          if (out_load) begin
            if (pad_last)
              frame_state <= prefetch_take ? prefetch_state : FRAME_FINISH;
            else
              pad_last <= 1'b1;
          end
        end

        FRAME_LAST: begin
          if (out_load)
            frame_state <= prefetch_take ? prefetch_state : FRAME_FINISH;
        end

        FRAME_FINISH: begin
          count_frame <= !frame_aborted;
          count_replayed <= (frame_kind == KIND_REPLAY) && !frame_aborted;
          count_aborted <= frame_aborted;
          frame_written <= 1'b0;
          if (frame_aborted)
            frame_state <= FRAME_ROLLBACK;
          else if (prefetch_take)
            frame_state <= prefetch_state;
          else if (prefetch_active)
            frame_state <= FRAME_NEXT;
          else
            frame_state <= FRAME_IDLE;
        end

        FRAME_NEXT: begin
          if (prefetch_take)
            frame_state <= prefetch_state;
          else if (!prefetch_active)
            frame_state <= FRAME_IDLE;
        end

        // a control frame chosen ahead waits out the rollback
        default: begin
          if (frame_written)
            frame_state <= prefetch_active ? FRAME_NEXT : FRAME_IDLE;
        end
      endcase

      if (port_release)
        frame_receive_ready <= 1'b0;

      if (prefetch_take)
        frame_receive_ready <= 1'b1;
      // the frame ends in the cycle of its last word when the next one is ready
      if (prefetch_take && frame_ending) begin
        count_frame <= 1'b1;
        count_replayed <= frame_kind == KIND_REPLAY;
      end

      // A frame taken after a rollback has not passed FRAME_IDLE, so it clears the ended frame's flags here.
      if (prefetch_take) begin
        frame_kind <= prefetch_kind;
        frame_index <= 6'd0;
        frame_written <= 1'b0;
        frame_aborted <= 1'b0;
        if (prefetch_control)
          frame_payload_words <= 7'd0;
        else
          frame_payload_words <= 7'(({1'b0, prefetch_length[10:0]} + 12'd15) >> 4);
      end
      if (prefetch_allocate && allocate_ready)
        frame_slot <= allocate_slot;
    end
  end

  // SLOT RETRY
  // The retransmit manager refuses allocation for two cycles while an acknowledge frees slots, which
  // back-to-back host frames make common. A DATA_READ that gave way then would lose its state words and
  // read them again in a later round, so it keeps asking for up to four more cycles while nothing waits.
  always_ff @(posedge clk) begin
    if (reset || (frame_state != FRAME_ALLOCATE))
      allocate_wait <= 3'd0;
    else
      allocate_wait <= allocate_wait + 3'd1;
  end

  always_ff @(posedge clk) begin
    nothing_waits <= !control_valid && !resend_valid && !open_valid && !rearm_valid;
  end

  assign allocate_hold = (frame_kind == KIND_DATA) && (allocate_wait < 3'd4) && nothing_waits && !check_replaying
                         && !read_drop;

  // the port lets go of a frame that gave way
  assign port_release = (frame_state == FRAME_ALLOCATE) && ((frame_kind == KIND_REPLY) || (frame_kind == KIND_DATA))
                        && !(allocate_valid && allocate_ready) && !allocate_hold;

  // A REPLY that gave way for its window goes to the translator's wait pool, and one that waits
  // for a slot or a replay stays
  assign reply_refused = port_release && (frame_kind == KIND_REPLY) && !window_open && !reply_drop;

  always_ff @(posedge clk) begin
    if (reset || !reply_valid)
      reply_yield <= 1'b0;
    else if (port_release && (frame_kind == KIND_REPLY))
      reply_yield <= 1'b1;
    else if ((frame_state == FRAME_IDLE) && (!(read_valid && read_first) || (awake && !carried_valid && select_read)))
      reply_yield <= 1'b0;
    else if (prefetch_take && (prefetch_kind == KIND_DATA))
      reply_yield <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if ((frame_state == FRAME_IDLE) && awake && !carried_valid) begin
      if (select_control) begin
        frame_connection <= control_connection;
        frame_tag <= 16'd0;
        frame_length <= 11'd0;
        frame_status <= 2'd0;
      end else if (select_replay) begin
        frame_connection <= resend_connection;
        frame_sequence <= resend_sequence;
        frame_tag <= resend_tag;
        frame_length <= resend_length;
        frame_status <= resend_status;
        frame_replay_reply <= resend_reply;
      end else if (select_reply) begin
        frame_connection <= reply_connection;
        frame_tag <= reply_tag;
        frame_length <= 11'd0;
        frame_status <= reply_status[1:0];
      end else if (select_read) begin
        frame_connection <= read_connection;
        frame_tag <= read_tag;
        frame_length <= read_length[10:0];
        frame_status <= 2'd0;
      end
    end

    if (prefetch_take) begin
      frame_connection <= prefetch_connection;
      frame_tag <= prefetch_tag;
      frame_length <= prefetch_length[10:0];
      frame_status <= prefetch_status;
    end

    if ((frame_state == FRAME_CHECK) && ((frame_kind == KIND_REPLY) || (frame_kind == KIND_DATA)))
      frame_sequence <= port_word[23:0];
    // a control frame taken ahead has no port word of its own
    else if (prefetch_take && !prefetch_control)
      frame_sequence <= take_sequence;

    if (receive_issued && (phase == 2'd3))
      frame_receive_word <= receive_word;
    else if (prefetch_take)
      frame_receive_word <= prefetch_receive_now ? receive_word : prefetch_receive_word;

    if ((frame_state == FRAME_PAYLOAD) && (take_read || take_resend_word) && payload_word_last && !short_frame)
      held_word <= payload_word;
  end

  // CROSSING ROOM
  // Words in the output register and the crossing, registered and counted before the MAC takes any, so
  // never fewer than are there. A frame without payload has four words.
  localparam int CROSSING_WORDS = CROSSING_DEPTH + 1;

  logic [$clog2(CROSSING_WORDS + 2)-1:0] crossing_words;
  logic [2:0] frame_rest;
  logic       frame_fits;

  always_ff @(posedge clk) begin
    if (reset)
      crossing_words <= '0;
    else
      crossing_words <= tx_count + tx_valid + out_load;
  end

  always_comb begin
    case (frame_state)
      FRAME_HEADER0: frame_rest = 3'd4;
      FRAME_HEADER1: frame_rest = 3'd3;
      FRAME_PAD: frame_rest = pad_last ? 3'd1 : 3'd2;
      default: frame_rest = 3'd4;
    endcase
  end

  assign frame_fits = 32'(crossing_words) + 32'(frame_rest) <= CROSSING_WORDS;

  // PREFETCH CONTROL
  // A frame of at most 12 payload words takes the next frame's choice from its first header word, a
  // longer one in its last 12 words. Behind a frame without payload a control frame is chosen ahead only
  // while the crossing has room for the rest of the current frame, so that no more ACK or NAK frames are
  // built ahead of a held-off mac_tx than without the prefetch.
  assign words_left = frame_payload_words - {1'b0, frame_index};
  assign lookahead = (((frame_state == FRAME_HEADER0) || (frame_state == FRAME_HEADER1)) && (frame_payload_words <= PREFETCH_WORDS))
                     || ((frame_state == FRAME_PAYLOAD) && (words_left <= PREFETCH_WORDS))
                     || (frame_state == FRAME_PAD) || (frame_state == FRAME_LAST);
  assign pick_control = control_valid && ((frame_payload_words != 7'd0) || frame_fits);
  assign pick_reply = !control_valid && !resend_valid && reply_offered;
  assign pick_read = !control_valid && !resend_valid && !reply_offered && next_valid;
  logic       port_direct;
  logic       port_ahead;

  assign pick_connection = pick_reply ? reply_connection : next_connection;
  assign start_connection = pick_control ? control_connection : pick_connection;
  assign port_direct = write_done && (port_state == PORT_IDLE) && !port_request;
  assign port_ahead = ((port_state == PORT_WRITE) || port_commit) && (port_owner == OWNER_FRAME);
  assign prefetch_start = awake && !prefetch_active && lookahead && !receive_issued
                          && (pick_control || ((pick_reply || pick_read) && (port_direct || port_ahead)
                                               && !open_valid && !rearm_valid));
  assign prefetch_port = prefetch_start && !pick_control && (port_state == PORT_IDLE);
  assign ahead_start = prefetch_start && !pick_control && (port_state != PORT_IDLE);
  assign ahead_chain = port_connection == pick_connection;
  assign ahead_move = (ahead_state == AHEAD_HELD) && (port_state == PORT_IDLE) && !prefetch_cancel;
  assign prefetch_control = (prefetch_kind == KIND_ACK) || (prefetch_kind == KIND_NAK);
  assign prefetch_match = next_valid && (next_connection == prefetch_connection) && (next_tag == prefetch_tag)
                          && (next_length == prefetch_length);
  assign prefetch_offered = read_valid && read_first && !read_drop && (read_connection == prefetch_connection)
                            && (read_tag == prefetch_tag) && (read_length == prefetch_length);

  always_comb begin
    case (prefetch_kind)
      KIND_REPLY: prefetch_valid = reply_valid && !reply_drop && (reply_connection == prefetch_connection)
                                   && (reply_tag == prefetch_tag);
      KIND_DATA: prefetch_valid = prefetch_offered;
      default: prefetch_valid = 1'b1;
    endcase
  end

  // A frame whose transmit word was read ahead is taken as the word moves to the port. The take keeps the
  // prefetch from being cancelled, so the move follows from it.
  assign ahead_idle_port = (ahead_state == AHEAD_HELD) && (port_state == PORT_IDLE);
  assign prefetch_receive_now = prefetch_receive_issued && (phase == 2'd3);
  assign prefetch_ready = prefetch_active && (prefetch_receive_ready || prefetch_receive_now)
                          && (prefetch_control || ((port_state == PORT_HELD) && (ahead_state == AHEAD_IDLE)) || ahead_idle_port);
  assign take_sequence = ahead_idle_port ? ahead_word[23:0] : port_word[23:0];
  assign frame_ending = out_load && out_last && !out_error && ((frame_state == FRAME_PAD) || (frame_state == FRAME_LAST));
  assign prefetch_take = prefetch_ready && prefetch_valid && !carried_valid
                         && (((frame_state == FRAME_FINISH) && !frame_aborted) || (frame_state == FRAME_NEXT) || frame_ending);

  // a control frame needs no slot, so it goes straight to its header
  always_comb begin
    case (prefetch_kind)
      KIND_REPLY: prefetch_state = FRAME_READ;
      KIND_ACK, KIND_NAK: prefetch_state = FRAME_HEADER0;
      default: prefetch_state = (prefetch_allocate && allocate_ready) ? FRAME_HEADER0 : FRAME_ALLOCATE;
    endcase
  end

  // A DATA_READ whose first beat is still not offered after 8 cycles in FRAME_NEXT gives way to a waiting
  // control frame, replay or REPLY, because its read can wait at the fabric without bound. The 8 cycles keep
  // a beat that is only just late in front. The read is chosen again behind them.
  logic [3:0] next_wait;             // cycles in FRAME_NEXT, up to 8

  always_ff @(posedge clk) begin
    if (reset || (frame_state != FRAME_NEXT))
      next_wait <= 4'd0;
    else if (!next_wait[3])
      next_wait <= next_wait + 4'd1;
  end

  assign prefetch_cancel = prefetch_active && !prefetch_control && ((port_state == PORT_HELD) || (ahead_state == AHEAD_HELD))
                           && !prefetch_receive_issued && !prefetch_take
                           && (open_valid || rearm_valid || (frame_state == FRAME_ROLLBACK)
                               || ((prefetch_kind == KIND_DATA) && !prefetch_offered
                                   && (!prefetch_match || (read_valid && read_first)
                                       || (next_wait[3] && (control_valid || resend_valid || reply_offered))))
                               || ((prefetch_kind == KIND_REPLY) && !prefetch_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_state <= AHEAD_IDLE;
    end else begin
      case (ahead_state)
        AHEAD_IDLE: begin
          if (ahead_start && ahead_chain)
            ahead_state <= port_written ? AHEAD_HELD : AHEAD_CHAIN;
          else if (ahead_start)
            ahead_state <= ahead_read_now ? AHEAD_WAIT : AHEAD_READ;
        end
        AHEAD_CHAIN: begin
          if (port_written)
            ahead_state <= AHEAD_HELD;
        end
        AHEAD_READ: begin
          if ((phase == 2'd0) && (port_state != PORT_READ))
            ahead_state <= AHEAD_WAIT;
        end
        AHEAD_WAIT: begin
          if (phase == 2'd2)
            ahead_state <= AHEAD_HELD;
        end
        default: begin
          if (ahead_move || prefetch_cancel)
            ahead_state <= AHEAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_start)
      ahead_connection <= pick_connection;
    if ((ahead_state == AHEAD_WAIT) && (phase == 2'd2))
      ahead_word <= transmit_word;
    else if (((ahead_state == AHEAD_CHAIN) || (ahead_start && ahead_chain)) && port_written)
      ahead_word <= port_write_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_active <= 1'b0;
      prefetch_receive_issued <= 1'b0;
      prefetch_receive_ready <= 1'b0;
    end else begin
      if (prefetch_start)
        prefetch_active <= 1'b1;
      else if (prefetch_take || prefetch_cancel)
        prefetch_active <= 1'b0;

      // a read issued as the prefetch is cancelled is dropped, or the next prefetch would take its word
      if (prefetch_receive_request && (phase == 2'd1) && !prefetch_cancel)
        prefetch_receive_issued <= 1'b1;
      if (prefetch_receive_issued && (phase == 2'd3)) begin
        prefetch_receive_issued <= 1'b0;
        prefetch_receive_ready <= 1'b1;
      end
      if (prefetch_take || prefetch_cancel)
        prefetch_receive_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_receive_issued && (phase == 2'd3))
      prefetch_receive_word <= receive_word;
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      if (pick_control) begin
        prefetch_kind <= control_nak ? KIND_NAK : KIND_ACK;
        prefetch_connection <= control_connection;
        prefetch_tag <= 16'd0;
        prefetch_length <= 16'd0;
        prefetch_status <= 2'd0;
      end else if (pick_reply) begin
        prefetch_kind <= KIND_REPLY;
        prefetch_connection <= reply_connection;
        prefetch_tag <= reply_tag;
        prefetch_length <= 16'd0;
        prefetch_status <= reply_status[1:0];
      end else begin
        prefetch_kind <= KIND_DATA;
        prefetch_connection <= next_connection;
        prefetch_tag <= next_tag;
        prefetch_length <= next_length;
        prefetch_status <= 2'd0;
      end
    end
  end

  // SLOT WRITES
  assign payload_write_valid = take_read && (frame_kind == KIND_DATA) && !payload_abort;
  assign payload_write_slot = frame_slot;
  assign payload_write_index = frame_index;
  assign payload_write_data = read_data;
  assign payload_write_last = read_last;
  assign slot_release_slot = frame_slot;

  // OUTGOING ACKNOWLEDGE
  assign carried_connection = frame_connection;
  assign carried_ack = frame_receive_word[23:0];

  // BUSY
  assign busy = (frame_state != FRAME_IDLE) || (port_state != PORT_IDLE) || tx_valid || carried_valid || prefetch_active
                || count_frame || count_replayed || count_aborted || slot_release_valid;

  logic unused_bits;

  assign unused_bits = ^{tx_discard, receive_word[127:104], frame_receive_word[127:104], prefetch_receive_word[127:104], read_length[15:11],
                         reply_status[7:2], transmit_word[127:24]};

  // ASSERTIONS
  // Checked only after this domain's first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  last_word_after_write: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (out_load && out_last && !out_error && needs_port) |-> frame_written);

  // control_ready and resend_ready do not wait for carried_valid, so the connection region must take the
  // acknowledge before the frame is back in idle. It wakes within two cycles, and the shortest frame takes five.
  carried_before_idle: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (frame_state == FRAME_IDLE) |-> !carried_valid);

  carried_held: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (carried_valid && !carried_ready) |=> carried_valid && $stable(carried_connection) && $stable(carried_ack));

  slot_write_in_range: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    payload_write_valid |-> (frame_index < 6'd63) || payload_write_last);

endmodule
