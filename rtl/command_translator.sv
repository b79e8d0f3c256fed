// Read and write commands to AXI bursts, completions to replies.
module command_translator (
  input  logic         clk,                // clk_command
  input  logic         reset,              // core_reset
  input  logic         awake,              // awake_command
  output logic         busy,

  // RESERVATIONS
  input  logic         reserve_valid,
  output logic         reserve_ready,
  input  logic [1:0]   reserve_kind,       // 0 read, 1 write, 2 data
  input  logic [7:0]   reserve_connection,
  input  logic [15:0]  reserve_length,
  output logic         reserve_granted,
  output logic [5:0]   reserve_owed,       // frames the command's connection is still owed
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [1:0]   commit_kind,
  input  logic [7:0]   commit_connection,
  input  logic [15:0]  commit_tag,
  input  logic [47:0]  commit_address,
  input  logic [15:0]  commit_length,
  input  logic         release_valid,
  output logic         release_ready,

  // PAYLOAD BUFFER
  output logic         payload_update_valid,
  input  logic         payload_update_ready,
  output logic         payload_update_commit,
  input  logic [7:0]   payload_used_words,

  // FABRIC REQUESTS AND RESPONSES
  input  logic         fabric_reset,       // core half of the fabric crossings
  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_write,
  output logic [47:0]  request_address,
  output logic [5:0]   request_beats,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic         response_write,
  input  logic         response_error,

  // READ BUFFER
  input  logic         buffer_valid,
  output logic         buffer_ready,
  input  logic [127:0] buffer_data,

  // REPLIES
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [7:0]   reply_connection,
  output logic [15:0]  reply_tag,
  output logic [7:0]   reply_status,
  output logic         reply_drop,         // reply of a closed connection
  input  logic         reply_refused,      // the REPLY did not fit its window

  // READ DATA FRAMES
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic         read_first,
  output logic         read_last,
  output logic         read_abort,
  output logic         read_drop,          // offered frame of a closed connection
  input  logic         read_discard,       // the encapsulator took the first word without a frame
  input  logic         read_claimed,       // the frame in delivery has its header out, no word taken yet
  input  logic         sent_unwritten,     // a DATA_READ or REPLY has left the count and its snd_nxt write is pending
  input  logic [7:0]   sent_unwritten_connection,
  output logic [7:0]   read_connection,
  output logic [15:0]  read_tag,
  output logic [15:0]  read_length,
  output logic         next_valid,         // the frame offered after the current one
  output logic [7:0]   next_connection,
  output logic [15:0]  next_tag,
  output logic [15:0]  next_length,

  // WINDOW QUERIES
  output logic         window_query_valid,
  output logic [7:0]   window_query_connection,
  input  logic         window_answer_valid,
  output logic         window_answer_ready,
  input  logic [7:0]   window_room,        // frames the window still takes, sent ones counted
  input  logic         window_answer_stale,
  output logic [4:0]   reply_reads_pending, // issued reads of the REPLY's connection not yet sent

  // PURGE
  input  logic         purge_valid,
  output logic         purge_ready,
  input  logic [7:0]   purge_connection,
  output logic         purge_busy
);

  // KINDS, ENTRY STATES AND STATUS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_PENDING = 3'd1;
  localparam logic [2:0] ENTRY_OPEN = 3'd2;
  localparam logic [2:0] ENTRY_DATA = 3'd3;
  localparam logic [2:0] ENTRY_COMMITTED = 3'd4;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_FABRIC_ERROR = 8'd1;
  localparam logic [7:0] STATUS_FABRIC_RESET = 8'd2;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'd3;

  localparam logic [7:0] BUFFER_WORDS = 8'd128;

  // WRITE TABLE
  logic [2:0]  table_state [8];
  logic [7:0]  table_connection [8];
  logic [15:0] table_tag [8];
  logic [43:0] table_address [8];     // bits 47:4
  logic [6:0]  table_words [8];       // 1 to 64
  logic [7:0]  table_purged;

  // COMMAND QUEUE
  logic [7:0]  command_entry_valid;
  logic [7:0]  command_entry_dead;
  logic [7:0]  command_entry_bad;
  logic [7:0]  command_entry_connection [8];
  logic [15:0] command_entry_tag [8];
  logic [43:0] command_entry_address [8];
  logic [6:0]  command_entry_words [8];
  logic [2:0]  command_head;
  logic [2:0]  command_tail;
  logic [3:0]  command_count;
  logic        command_push;
  logic        command_pop;
  logic        dead_go;

  // COMMITTED DATA AND WRITES IN FLIGHT
  logic [2:0]  committed_entry [8];
  logic [2:0]  committed_head;
  logic [2:0]  committed_tail;
  logic [3:0]  committed_count;
  logic [2:0]  committed_front;       // entry at the committed head, a cycle old
  logic        committed_settled;
  logic [7:0]  flight_valid;          // AW issued, REPLY owed
  logic [7:0]  flight_connection [8];
  logic [15:0] flight_tag [8];
  logic [7:0]  flight_purged;
  logic        flight_room;           // flight queue not full, a cycle old
  logic        read_room;             // read queue not full, a cycle old
  logic [2:0]  flush_index;
  logic [2:0]  flight_head;
  logic [2:0]  flight_tail;
  logic [3:0]  flight_count;

  // READ QUEUE
  // Entries from head to data are delivered, from head to done are completed.
  logic [7:0]  read_entry_connection [16];
  logic [15:0] read_entry_tag [16];
  logic [6:0]  read_entry_words [16];
  logic [15:0] read_entry_purged;
  logic [15:0] read_entry_error;
  logic [15:0] read_entry_valid;
  logic [15:0] unsent;                // issued, first word not yet taken
  logic [4:0]  read_head;
  logic [4:0]  read_data_pointer;
  logic [4:0]  read_done_pointer;
  logic [4:0]  read_tail;
  logic [3:0]  read_tail_index;
  logic [4:0]  read_owed;             // unsent reads of the connection to be judged, a cycle old
  logic        read_pushed;           // a read entered at the last edge
  logic [7:0]  read_pushed_connection;
  logic        read_push;
  logic [7:0]  read_credit;           // free read_buffer words
  logic        debit_valid;
  logic [6:0]  debit_words;
  logic        credit_return;         // a word was taken in the last cycle
  logic        credit_ok;             // credit covers the head command, a cycle old
  logic        command_settled;       // head unchanged since credit_ok was taken
  logic [6:0]  delivered_words;
  logic        frame_discard;

  // RESERVATION
  logic        captured;
  logic [1:0]  captured_kind;
  logic [7:0]  captured_connection;
  logic [15:0] captured_length;
  logic        evaluated;
  logic        evaluated_grant;
  logic [5:0]  evaluated_owed;
  logic [2:0]  evaluated_entry;
  logic        reservation_active;
  logic [1:0]  reservation_kind;
  logic [7:0]  reservation_connection;
  logic [2:0]  reservation_entry;
  logic [6:0]  reservation_words;
  logic        reservation_purged;
  logic        reservation_poisoned;
  logic [6:0]  held_words;
  logic        held_active;
  logic        held_settle;           // the used count takes the update at the next edge

  // REPLY SOURCES
  logic        poison_valid;
  logic [7:0]  poison_connection;
  logic [15:0] poison_tag;
  logic        flushing;
  logic        abort_pending;
  logic        abort_first;           // the abort stands for a first word that was offered
  logic        prefer_write;
  logic        parked_valid;          // reply set aside behind the flush
  logic [7:0]  parked_connection;
  logic [15:0] parked_tag;
  logic [7:0]  parked_status;
  logic        parked_drop;
  logic        cut_owed;              // the cut read's REPLY is built first in the flush
  logic        cut_replied;           // the entry at read_data_pointer has had that REPLY

  // WAIT POOL
  // A REPLY that does not fit its window leaves the reply register for an entry
  // here, and comes back once a window query finds room.
  logic [7:0]  pool_valid;
  logic [7:0]  pool_ready;            // the last query found room
  logic [7:0]  pool_connection [8];
  logic [15:0] pool_tag [8];
  logic [1:0]  pool_status [8];
  logic        reply_pooled;          // the reply register holds pool entry reply_entry
  logic [2:0]  reply_entry;
  logic        pool_enter;
  logic [2:0]  pool_free_index;
  logic        pool_load;
  logic [2:0]  pool_load_index;
  logic [3:0]  pool_owed;             // entries of the connection to be judged, a cycle old
  logic        pool_entered;          // an entry was written at the last edge
  logic [7:0]  pool_entered_connection;

  // PURGE
  logic        purge_active;
  logic [7:0]  purge_target;
  logic [7:0]  purge_target_copy;     // for the entry comparisons, to share the fan-out
  logic [1:0]  purge_age;
  logic        purge_match;
  logic        purge_match_seen;
  logic        purge_marking;
  logic [7:0]  command_hit;           // connection equals the target, a cycle old
  logic [7:0]  command_fresh;         // written at the last edge
  logic [7:0]  table_hit;
  logic [7:0]  table_fresh;
  logic [15:0] read_hit;
  logic [15:0] read_fresh;
  logic [7:0]  flight_hit;
  logic [7:0]  flight_fresh;
  logic        other_hit;             // reservation, poison or reply of the target

  // RESERVATION DECISION
  // The request is first copied, then judged, and answered in the cycle
  // after, so the table search starts from registers. The copy may be taken
  // while the previous reservation is still open, and the judgement waits
  // only for its commit or release. The words of a commit that the
  // buffer's used count has not taken yet are held out of the room.
  logic       update_free;
  logic [7:0] table_free;
  logic [7:0] table_open_here;
  logic [7:0] table_data_match;
  logic [2:0] free_index;
  logic [2:0] match_index;
  logic [8:0] room_needed;            // used, held and requested words
  logic       decision;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      table_free[i] = table_state[i] == ENTRY_FREE;
      table_open_here[i] = (table_state[i] == ENTRY_OPEN || table_state[i] == ENTRY_DATA) && table_connection[i] == captured_connection;
      table_data_match[i] = table_state[i] == ENTRY_OPEN && table_connection[i] == captured_connection && {5'd0, table_words[i], 4'd0} == captured_length;
    end
  end

  always_comb begin
    free_index = 3'd0;
    match_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (table_free[i])
        free_index = 3'(i);
      if (table_data_match[i])
        match_index = 3'(i);
    end
  end

  assign room_needed = {1'b0, payload_used_words} + {2'b00, held_words} + {2'b00, captured_length[10:4]};

  // Frames the connection is still owed: commands in the queue, reads not yet sent, writes not yet
  // answered and REPLYs built and not yet sent. The connection engine adds the frames sent and not
  // acknowledged and checks the sum against the window of the command's header.
  logic [5:0] captured_owed;

  always_comb begin
    captured_owed = 6'd0;
    for (int i = 0; i < 8; i++) begin
      if (command_entry_valid[i] && !command_entry_dead[i] && command_entry_connection[i] == captured_connection)
        captured_owed = captured_owed + 6'd1;
      if (table_state[i] != ENTRY_FREE && !table_purged[i] && table_connection[i] == captured_connection)
        captured_owed = captured_owed + 6'd1;
      if (flight_valid[i] && !flight_purged[i] && flight_connection[i] == captured_connection)
        captured_owed = captured_owed + 6'd1;
    end
    if (reply_valid && reply_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    if (parked_valid && parked_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    if (poison_valid && poison_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    if (sent_unwritten && sent_unwritten_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    if (pool_entered && pool_entered_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    if (read_pushed && read_pushed_connection == captured_connection)
      captured_owed = captured_owed + 6'd1;
    captured_owed = captured_owed + {2'd0, pool_owed} + {1'b0, read_owed};
  end

  // Write data is refused, and an open data reservation poisoned, until the
  // flush after a fabric reset has ended. The flush empties the committed
  // queue, and payload_buffer would keep the words of a commit made meanwhile.

  always_comb begin
    decision = 1'b0;
    case (captured_kind)
      KIND_READ:
        decision = command_count != 4'd8;
      KIND_WRITE:
        decision = command_count != 4'd8 && |table_free && !(|table_open_here);
      KIND_DATA:
        decision = |table_data_match && !fabric_reset && !flushing && room_needed <= {1'b0, BUFFER_WORDS};
      default:
        decision = 1'b0;
    endcase
    if (purge_active && purge_target == captured_connection)
      decision = 1'b0;
  end

  // HANDSHAKES WITH THE CONNECTION ENGINE
  logic reserve_take;
  logic commit_take;
  logic release_take;
  logic purge_take;
  logic commit_purged;
  logic commit_bad;

  assign update_free = !payload_update_valid && !held_active;
  assign reserve_ready = awake && evaluated;
  assign reserve_granted = evaluated_grant;
  assign reserve_owed = evaluated_owed;
  assign reserve_take = reserve_valid && reserve_ready;

  assign commit_ready = awake && reservation_active && (reservation_kind != KIND_DATA || (update_free && !poison_valid));
  assign commit_take = commit_valid && commit_ready;
  assign release_ready = awake && reservation_active && (reservation_kind != KIND_DATA || update_free);
  assign release_take = release_valid && release_ready;

  assign purge_ready = awake && !purge_active;
  assign purge_take = purge_valid && purge_ready;
  assign purge_busy = purge_active;

  assign commit_purged = reservation_purged;
  assign commit_bad = commit_length[3:0] != 4'd0 || commit_length < 16'd16 || commit_length > 16'd1024 || commit_address[3:0] != 4'd0;

  // FABRIC REQUESTS
  logic [2:0] command_index;
  logic       command_head_valid;
  logic       read_candidate;
  logic       write_candidate;
  logic       choose_write;
  logic       request_load;
  logic [2:0] committed_index;

  assign command_index = command_head;
  assign command_head_valid = command_entry_valid[command_index];
  assign committed_index = committed_front;

  assign read_candidate = command_head_valid && !command_entry_dead[command_index] && !command_entry_bad[command_index] && read_room && !debit_valid && credit_ok && command_settled && !flushing && !fabric_reset;
  assign write_candidate = committed_count != 4'd0 && committed_settled && flight_room && !flushing && !fabric_reset;
  assign choose_write = write_candidate && (!read_candidate || prefer_write);

  // The request is registered and loaded only when empty, so the queue
  // heads and the table reach the crossing through a flop.
  assign request_load = (read_candidate || write_candidate) && !request_valid;

  always_ff @(posedge clk) begin
    if (reset || fabric_reset) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
      request_write <= choose_write;
      request_address <= choose_write ? {table_address[committed_index], 4'd0} : {command_entry_address[command_index], 4'd0};
      request_beats <= choose_write ? 6'(table_words[committed_index] - 7'd1) : 6'(command_entry_words[command_index] - 7'd1);
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  // WINDOW QUERIES FOR THE WAIT POOL
  // The encapsulator reads the connection's state in slots that no frame wants and answers with
  // the room left in the window. The connection's issued reads that are not yet sent, and a REPLY
  // of it in the register, still take room, so an entry is ready only when the room exceeds them.
  // The entries are visited in turn. A ready entry is checked again when it is sent.
  logic [15:0] reply_same;
  logic [4:0] reply_count;
  logic [4:0] query_count;
  logic [4:0] query_reads_pending;   // issued reads of the queried connection not yet sent, a cycle old
  logic       reply_same_query;
  logic [5:0] query_pending;
  logic [2:0] query_next;
  logic [2:0] query_entry;
  logic [7:0] pool_offered;
  logic       query_go;
  logic       window_take;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      unsent[i] = {1'b0, 4'(4'(i) - read_data_pointer[3:0])} < read_tail - read_data_pointer && !(cut_replied && 4'(i) == read_data_pointer[3:0]);
      reply_same[i] = unsent[i] && read_entry_connection[i] == reply_connection;
    end

    reply_count = 5'd0;
    query_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (reply_same[i])
        reply_count = reply_count + 5'd1;
      if (unsent[i] && read_entry_connection[i] == window_query_connection)
        query_count = query_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    reply_reads_pending <= reply_count;
    query_reads_pending <= query_count;
    reply_same_query <= reply_valid && reply_connection == window_query_connection;
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      pool_offered[i] = reply_valid && reply_pooled && reply_entry == 3'(i);
  end

  assign query_go = !window_query_valid && pool_valid[query_next] && !pool_ready[query_next] && !pool_offered[query_next];
  assign window_answer_ready = awake && window_query_valid;
  assign window_take = window_answer_valid && window_answer_ready;
  assign query_pending = {1'b0, query_reads_pending} + {5'd0, reply_same_query};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_query_valid <= 1'b0;
      query_next <= 3'd0;
    end else begin
      if (query_go) begin
        window_query_valid <= 1'b1;
        window_query_connection <= pool_connection[query_next];
        query_entry <= query_next;
      end else if (window_take) begin
        window_query_valid <= 1'b0;
      end
      if (!window_query_valid)
        query_next <= query_next + 3'd1;
    end
  end

  // REPLY SLOT ARBITRATION
  logic       slot_free;
  logic [3:0] read_head_index;
  logic       write_response_go;
  logic       write_response_reply;
  logic       read_completion_go;
  logic       retire_possible;
  logic       retire_reply;
  logic       retire_go;
  logic       poison_go;
  logic       bad_go;
  logic       slot_used_write;
  logic       slot_used_retire;
  logic       slot_used_poison;

  // Each reply source has the slot in its own turn of four, so no source
  // waits on the choices of the others within a cycle.
  logic [1:0] reply_turn;

  always_ff @(posedge clk) begin
    if (reset)
      reply_turn <= 2'd0;
    else
      reply_turn <= reply_turn + 2'd1;
  end

  assign slot_free = !reply_valid && !flushing && !parked_valid && !pool_load;
  assign read_head_index = read_head[3:0];

  assign write_response_reply = !flight_purged[flight_head];
  assign write_response_go = response_valid && response_write && flight_count != 4'd0 && !flushing && (!write_response_reply || (slot_free && reply_turn == 2'd0));
  assign read_completion_go = response_valid && !response_write && read_done_pointer != read_tail && !flushing;
  assign response_ready = write_response_go || read_completion_go;
  assign slot_used_write = write_response_go && write_response_reply;

  assign retire_possible = read_head != read_data_pointer && read_head != read_done_pointer && !flushing;
  assign retire_reply = read_entry_error[read_head_index] && !read_entry_purged[read_head_index];
  assign retire_go = retire_possible && (!retire_reply || (slot_free && reply_turn == 2'd1));
  assign slot_used_retire = retire_go && retire_reply;

  assign poison_go = poison_valid && slot_free && reply_turn == 2'd2;
  assign slot_used_poison = poison_go;

  assign dead_go = command_head_valid && command_entry_dead[command_index] && !flushing;
  assign bad_go = command_head_valid && !command_entry_dead[command_index] && command_entry_bad[command_index] && slot_free && reply_turn == 2'd3;

  // READ DATA FRAMES
  logic [3:0] data_index;
  logic       data_entry_valid;
  logic       frame_hidden;
  logic       word_take;
  logic       word_last;
  logic       abort_take;

  // The entry being delivered is copied into registers each cycle. A frame
  // goes on only while the copy is a cycle old and its entry has not
  // changed, so the encapsulator sees flops. A first word already offered
  // stays offered if a purge marks its entry, and read_drop then asks the
  // encapsulator to take that word without sending the frame. The rest of
  // the burst is dropped only when read_discard says it did, so a frame that
  // has begun gets all its words. read_drop rises in the cycle after the
  // purge is taken, as reply_drop does, so no frame of the connection takes a
  // retransmit slot once the slot purge has passed.
  logic        data_settled;
  logic [7:0]  data_connection;
  logic [15:0] data_tag;
  logic [6:0]  data_last_word;
  logic [6:0]  data_words;
  logic        data_purged;
  logic        data_closed;
  logic        data_changing;
  logic        data_present;

  assign data_index = read_data_pointer[3:0];
  assign data_entry_valid = data_present && !flushing && data_settled;
  assign frame_hidden = delivered_words == 7'd0 ? data_purged : frame_discard;
  assign word_last = delivered_words == data_last_word;
  assign data_changing = (word_take && word_last) || (read_push && read_tail_index == data_index) || (purge_marking && read_hit[data_index] && !read_entry_purged[data_index] && !read_valid) || flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_settled <= 1'b0;
      data_present <= 1'b0;
    end else begin
      data_settled <= !data_changing;
      data_present <= read_data_pointer != read_tail;
    end
  end

  always_ff @(posedge clk) begin
    data_connection <= read_entry_connection[data_index];
    data_tag <= read_entry_tag[data_index];
    data_words <= read_entry_words[data_index];
    data_last_word <= read_entry_words[data_index] - 7'd1;
    data_closed <= read_entry_purged[data_index] || (purge_active && purge_target == read_entry_connection[data_index]);
    if (!read_valid)
      data_purged <= read_entry_purged[data_index];
  end

  assign read_valid = abort_pending || (data_entry_valid && buffer_valid && !frame_hidden);
  assign read_data = buffer_data;
  assign read_first = abort_pending ? abort_first : delivered_words == 7'd0;
  assign read_last = abort_pending || word_last;
  assign read_abort = abort_pending;
  assign read_drop = abort_pending ? abort_first : data_closed;
  assign read_connection = data_connection;
  assign read_tag = data_tag;
  assign read_length = {5'd0, data_words, 4'd0};

  assign buffer_ready = awake && data_entry_valid && !abort_pending && (frame_hidden || read_ready);

  // NEXT FRAME
  // The entry behind the frame in delivery is shown a cycle late, so the
  // encapsulator can read its state while the current frame streams. The
  // frame itself still starts only with its first word on read_valid. Once
  // the encapsulator has claimed the frame, the entry behind it is shown
  // before its first word is taken, so a short frame is followed at once.
  logic [4:0] next_pointer;
  logic [3:0] next_index;

  assign next_pointer = ((delivered_words == 7'd0) && !read_claimed) ? read_data_pointer : read_data_pointer + 5'd1;
  assign next_index = next_pointer[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_pointer != read_tail && !read_entry_purged[next_index] && !flushing && !fabric_reset;
    end
  end

  always_ff @(posedge clk) begin
    next_connection <= read_entry_connection[next_index];
    next_tag <= read_entry_tag[next_index];
    next_length <= {5'd0, read_entry_words[next_index], 4'd0};
  end
  assign word_take = buffer_valid && buffer_ready;
  assign abort_take = abort_pending && read_ready && awake;

  // ABORT AT THE START OF A FLUSH
  // The encapsulator may have chosen an offered first word and sent the
  // header, so that word is never withdrawn. It turns into an abort that also
  // reads as a dropped first word, which cuts a started frame and is dropped
  // otherwise. A word taken in the cycle the flush starts is counted, so a
  // frame that has just ended gets no abort and one just begun gets one.
  logic frame_continues;
  logic first_offered;
  logic first_discard;

  assign first_discard = data_purged || read_discard;

  assign frame_continues = word_take ? !word_last && (delivered_words == 7'd0 ? !first_discard : !frame_discard) : delivered_words != 7'd0 && !frame_discard;
  assign first_offered = read_valid && read_first && !word_take;

  // FLUSH AFTER A FABRIC RESET
  // Reads are walked in queue order, then the writes that had their AW in
  // issue order, then the table by entry for data still waiting for AW.
  // A cut DATA_READ gives its sequence back, so its read is answered before
  // the walk starts, ahead of any delivered read of the same connection.
  logic any_in_flight;
  logic flush_read;
  logic flush_read_reply;
  logic read_delivered;
  logic read_completed;
  logic [7:0] flush_status;
  logic cut_go;
  logic cut_load;
  logic flush_flight;
  logic flush_write;
  logic flush_write_hit;
  logic flush_reply;
  logic flush_go;

  assign any_in_flight = read_head != read_tail || flight_count != 4'd0 || committed_count != 4'd0;
  assign flush_read = flushing && !abort_pending && !cut_owed && read_head != read_tail;
  assign flush_flight = flushing && !abort_pending && read_head == read_tail && flight_count != 4'd0;
  assign flush_write = flushing && !abort_pending && read_head == read_tail && flight_count == 4'd0 && committed_count != 4'd0;
  assign flush_write_hit = table_state[flush_index] == ENTRY_COMMITTED;

  // A delivered read still owes its error REPLY, or one of status 2 when its
  // completion was lost to the reset. One delivered and completed without
  // error ends without a reply.
  assign read_delivered = read_head != read_data_pointer;
  assign read_completed = read_head != read_done_pointer;
  assign flush_read_reply = !read_entry_purged[read_head_index] && (read_delivered ? !read_completed || read_entry_error[read_head_index] : !cut_replied);
  assign flush_reply = flush_read ? flush_read_reply : flush_flight ? !flight_purged[flight_head] : flush_write_hit && !table_purged[flush_index];
  assign flush_status = flush_read && read_delivered && read_completed ? STATUS_FABRIC_ERROR : STATUS_FABRIC_RESET;

  assign cut_go = cut_owed && !reply_valid;
  assign cut_load = cut_go && !read_entry_purged[data_index];

  // The walk waits for a free reply slot at every entry, replied or not
  assign flush_go = (flush_read || flush_flight || flush_write) && !reply_valid;

  // REPLY OUTPUT
  // A cut DATA_READ frame gives its sequence back, and the error REPLY of its
  // read must take it. A REPLY of the same connection that already waits
  // would take it first, so it is parked until the flush has ended. The
  // encapsulator is still in the cut frame then and has not chosen it.
  // A REPLY from the wait pool goes back to its entry instead, and is not
  // ready again before a new query.
  logic reply_load;
  logic reply_park;
  logic reply_unpark;
  logic reply_return;

  assign reply_park = abort_take && !read_discard && reply_valid && reply_connection == read_connection;
  assign reply_unpark = !reply_valid && parked_valid && !flushing;
  assign reply_return = reply_valid && reply_pooled && (reply_refused || reply_park);
  assign reply_load = !reply_valid && (cut_load || (flush_go && flush_reply) || reply_unpark || pool_load || slot_used_write || slot_used_retire || slot_used_poison || bad_go);

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else if (reply_valid) begin
      if (reply_ready || reply_park || reply_return || pool_enter)
        reply_valid <= 1'b0;
    end else if (reply_unpark) begin
      reply_valid <= 1'b1;
      reply_connection <= parked_connection;
      reply_tag <= parked_tag;
      reply_status <= parked_status;
    end else if (pool_load) begin
      reply_valid <= 1'b1;
      reply_connection <= pool_connection[pool_load_index];
      reply_tag <= pool_tag[pool_load_index];
      reply_status <= {6'd0, pool_status[pool_load_index]};
    end else if (cut_load) begin
      reply_valid <= 1'b1;
      reply_connection <= read_entry_connection[data_index];
      reply_tag <= read_entry_tag[data_index];
      reply_status <= STATUS_FABRIC_RESET;
    end else if (flush_go && flush_reply) begin
      reply_valid <= 1'b1;
      reply_status <= flush_status;
      if (flush_read) begin
        reply_connection <= read_entry_connection[read_head_index];
        reply_tag <= read_entry_tag[read_head_index];
      end else if (flush_flight) begin
        reply_connection <= flight_connection[flight_head];
        reply_tag <= flight_tag[flight_head];
      end else begin
        reply_connection <= table_connection[flush_index];
        reply_tag <= table_tag[flush_index];
      end
    end else if (slot_used_write) begin
      reply_valid <= 1'b1;
      reply_connection <= flight_connection[flight_head];
      reply_tag <= flight_tag[flight_head];
      reply_status <= response_error ? STATUS_FABRIC_ERROR : STATUS_DONE;
    end else if (slot_used_retire) begin
      reply_valid <= 1'b1;
      reply_connection <= read_entry_connection[read_head_index];
      reply_tag <= read_entry_tag[read_head_index];
      reply_status <= STATUS_FABRIC_ERROR;
    end else if (slot_used_poison) begin
      reply_valid <= 1'b1;
      reply_connection <= poison_connection;
      reply_tag <= poison_tag;
      reply_status <= STATUS_FABRIC_RESET;
    end else if (bad_go) begin
      reply_valid <= 1'b1;
      reply_connection <= command_entry_connection[command_index];
      reply_tag <= command_entry_tag[command_index];
      reply_status <= STATUS_BAD_COMMAND;
    end
  end

  // A reply that waits for window when its connection closes is marked, and
  // the encapsulator takes it without sending it.
  always_ff @(posedge clk) begin
    if (reset)
      reply_drop <= 1'b0;
    else if (reply_load)
      reply_drop <= reply_unpark && parked_drop;
    else if (reply_valid && purge_active && reply_connection == purge_target)
      reply_drop <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_pooled <= 1'b0;
    end else if (reply_load) begin
      reply_pooled <= pool_load;
      reply_entry <= pool_load_index;
    end
  end

  // CUT READ
  always_ff @(posedge clk) begin
    if (reset) begin
      cut_owed <= 1'b0;
      cut_replied <= 1'b0;
    end else begin
      if (abort_take && !read_discard && !read_entry_purged[data_index])
        cut_owed <= 1'b1;
      if (cut_go) begin
        cut_owed <= 1'b0;
        cut_replied <= 1'b1;
      end
      if (flush_go && flush_read && !read_delivered)
        cut_replied <= 1'b0;
    end
  end

  // PARKED REPLY
  always_ff @(posedge clk) begin
    if (reset) begin
      parked_valid <= 1'b0;
      parked_drop <= 1'b0;
    end else if (reply_park && !reply_pooled) begin
      parked_valid <= 1'b1;
      parked_drop <= reply_drop;
    end else begin
      if (reply_unpark)
        parked_valid <= 1'b0;
      if (parked_valid && purge_active && parked_connection == purge_target)
        parked_drop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_park && !reply_pooled) begin
      parked_connection <= reply_connection;
      parked_tag <= reply_tag;
      parked_status <= reply_status;
    end
  end

  // WAIT POOL ENTRIES
  // An entry of a closing connection is freed by the purge, unless it is in
  // the reply register, which drops it.
  logic [7:0] pool_hit;
  logic [7:0] pool_fresh;
  logic [7:0] pool_load_mask;
  logic [7:0] owed_connection_next;
  logic [3:0] pool_owed_next;

  assign pool_load_mask = pool_valid & pool_ready;
  assign pool_load = !reply_valid && !flushing && !parked_valid && |pool_load_mask;
  assign pool_enter = reply_valid && !reply_pooled && reply_refused && !(&pool_valid);

  always_comb begin
    pool_free_index = 3'd0;
    pool_load_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!pool_valid[i])
        pool_free_index = 3'(i);
      if (pool_load_mask[i])
        pool_load_index = 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_valid <= 8'd0;
      pool_ready <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (purge_marking && pool_hit[i] && !pool_fresh[i] && pool_valid[i] && !pool_offered[i])
          pool_valid[i] <= 1'b0;
      end
      if (window_take && !window_answer_stale && window_room > {2'd0, query_pending} && !pool_offered[query_entry])
        pool_ready[query_entry] <= 1'b1;
      if (pool_load)
        pool_ready[pool_load_index] <= 1'b0;
      if (reply_valid && reply_pooled && reply_ready)
        pool_valid[reply_entry] <= 1'b0;
      if (pool_enter) begin
        pool_valid[pool_free_index] <= 1'b1;
        pool_ready[pool_free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pool_enter) begin
      pool_connection[pool_free_index] <= reply_connection;
      pool_tag[pool_free_index] <= reply_tag;
      pool_status[pool_free_index] <= reply_status[1:0];
    end
  end

  // The count for the command being judged is registered from the connection
  // it will have, and an entry written at the last edge is added apart.
  assign owed_connection_next = (reserve_valid && !captured) ? reserve_connection : captured_connection;

  always_comb begin
    pool_owed_next = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (pool_valid[i] && pool_connection[i] == owed_connection_next)
        pool_owed_next = pool_owed_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_owed <= 4'd0;
      pool_entered <= 1'b0;
    end else begin
      pool_owed <= pool_owed_next;
      pool_entered <= pool_enter;
    end
    pool_entered_connection <= reply_connection;
  end

  // The unsent reads are counted the same way, and a read issued at the last
  // edge, which has just left the command queue, is added apart.
  logic [4:0] read_owed_next;

  always_comb begin
    read_owed_next = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (unsent[i] && read_entry_connection[i] == owed_connection_next)
        read_owed_next = read_owed_next + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_owed <= 5'd0;
      read_pushed <= 1'b0;
    end else begin
      read_owed <= read_owed_next;
      read_pushed <= read_push;
    end
    read_pushed_connection <= command_entry_connection[command_index];
  end

  // RESERVATION STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
      evaluated <= 1'b0;
      evaluated_grant <= 1'b0;
      evaluated_owed <= 6'd0;
      evaluated_entry <= 3'd0;
      reservation_active <= 1'b0;
      reservation_kind <= KIND_READ;
      reservation_connection <= 8'd0;
      reservation_entry <= 3'd0;
      reservation_words <= 7'd0;
      reservation_purged <= 1'b0;
      reservation_poisoned <= 1'b0;
    end else begin
      if (reserve_take) begin
        captured <= 1'b0;
        evaluated <= 1'b0;
      end else if (captured && !evaluated && !reservation_active) begin
        evaluated <= 1'b1;
        evaluated_grant <= decision;
        evaluated_owed <= captured_owed;
        evaluated_entry <= captured_kind == KIND_DATA ? match_index : free_index;
      end else if (reserve_valid && !captured) begin
        captured <= 1'b1;
        captured_kind <= reserve_kind;
        captured_connection <= reserve_connection;
        captured_length <= reserve_length;
      end

      if (reserve_take && evaluated_grant) begin
        reservation_active <= 1'b1;
        reservation_kind <= reserve_kind;
        reservation_connection <= reserve_connection;
        reservation_entry <= evaluated_entry;
        reservation_words <= reserve_length[10:4];
        reservation_purged <= (purge_active && purge_target == reserve_connection) || (purge_take && purge_connection == reserve_connection);
        reservation_poisoned <= reserve_kind == KIND_DATA && (fabric_reset || flushing);
      end else if (commit_take || release_take) begin
        reservation_active <= 1'b0;
      end else begin
        if ((purge_active && purge_target == reservation_connection) || (purge_take && purge_connection == reservation_connection))
          reservation_purged <= 1'b1;
        if ((fabric_reset || flushing) && reservation_kind == KIND_DATA)
          reservation_poisoned <= 1'b1;
      end
    end
  end

  // PAYLOAD BUFFER UPDATES
  // Committed words are held out of the room until the edge after the
  // update is taken, the edge at which the buffer's used count takes them.
  // A roll back holds none, since its words never entered the used count.
  logic data_kept;

  assign data_kept = commit_take && !commit_purged && !reservation_poisoned;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_update_valid <= 1'b0;
      payload_update_commit <= 1'b0;
      held_words <= 7'd0;
      held_active <= 1'b0;
      held_settle <= 1'b0;
    end else begin
      held_settle <= payload_update_valid && payload_update_ready;
      if (payload_update_valid && payload_update_ready)
        payload_update_valid <= 1'b0;
      if (held_settle) begin
        held_active <= 1'b0;
        held_words <= 7'd0;
      end

      if ((commit_take || release_take) && reservation_kind == KIND_DATA) begin
        payload_update_valid <= 1'b1;
        payload_update_commit <= data_kept;
        held_active <= 1'b1;
        held_words <= data_kept ? reservation_words : 7'd0;
      end
    end
  end

  // POISONED DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      poison_valid <= 1'b0;
    end else if (poison_go) begin
      poison_valid <= 1'b0;
    end else if (commit_take && reservation_kind == KIND_DATA && reservation_poisoned && !commit_purged) begin
      poison_valid <= 1'b1;
      poison_connection <= table_connection[reservation_entry];
      poison_tag <= table_tag[reservation_entry];
    end
  end

  // WRITE TABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        table_state[i] <= ENTRY_FREE;
        table_purged[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (purge_marking && table_hit[i] && !table_fresh[i]) begin
          if (table_state[i] == ENTRY_OPEN)
            table_state[i] <= ENTRY_FREE;
          if (table_state[i] == ENTRY_COMMITTED)
            table_purged[i] <= 1'b1;
        end
      end

      if (reserve_take && evaluated_grant && reserve_kind == KIND_WRITE) begin
        table_state[evaluated_entry] <= ENTRY_PENDING;
        table_connection[evaluated_entry] <= reserve_connection;
        table_purged[evaluated_entry] <= 1'b0;
      end
      if (reserve_take && evaluated_grant && reserve_kind == KIND_DATA)
        table_state[evaluated_entry] <= ENTRY_DATA;

      if (commit_take && reservation_kind == KIND_WRITE) begin
        table_tag[reservation_entry] <= commit_tag;
        table_address[reservation_entry] <= commit_address[47:4];
        table_words[reservation_entry] <= commit_length[10:4];
        if (commit_purged || commit_bad)
          table_state[reservation_entry] <= ENTRY_FREE;
        else
          table_state[reservation_entry] <= ENTRY_OPEN;
      end
      if (commit_take && reservation_kind == KIND_DATA) begin
        if (commit_purged || reservation_poisoned)
          table_state[reservation_entry] <= ENTRY_FREE;
        else
          table_state[reservation_entry] <= ENTRY_COMMITTED;
      end
      if (release_take && reservation_kind == KIND_WRITE)
        table_state[reservation_entry] <= ENTRY_FREE;
      if (release_take && reservation_kind == KIND_DATA)
        table_state[reservation_entry] <= commit_purged ? ENTRY_FREE : ENTRY_OPEN;

      // Freed as AW is loaded, because the request register keeps the address
      if (request_load && choose_write)
        table_state[committed_index] <= ENTRY_FREE;
      if (flush_go && flush_write && flush_write_hit)
        table_state[flush_index] <= ENTRY_FREE;
    end
  end

  // COMMAND QUEUE
  assign command_push = commit_take && !commit_purged && (reservation_kind == KIND_READ || (reservation_kind == KIND_WRITE && commit_bad));
  assign command_pop = (request_load && !choose_write) || dead_go || bad_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_entry_valid <= 8'd0;
      command_entry_dead <= 8'd0;
      command_head <= 3'd0;
      command_tail <= 3'd0;
      command_count <= 4'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (purge_marking && command_hit[i] && !command_fresh[i] && command_entry_valid[i])
          command_entry_dead[i] <= 1'b1;
      end

      if (command_pop) begin
        command_entry_valid[command_head] <= 1'b0;
        command_head <= command_head + 3'd1;
      end
      if (command_push) begin
        command_entry_valid[command_tail] <= 1'b1;
        command_entry_dead[command_tail] <= 1'b0;
        command_entry_bad[command_tail] <= commit_bad;
        command_entry_connection[command_tail] <= reservation_connection;
        command_entry_tag[command_tail] <= commit_tag;
        command_entry_address[command_tail] <= commit_address[47:4];
        command_entry_words[command_tail] <= commit_length[10:4];
        command_tail <= command_tail + 3'd1;
      end
      if (command_push && !command_pop)
        command_count <= command_count + 4'd1;
      else if (command_pop && !command_push)
        command_count <= command_count - 4'd1;
    end
  end

  // COMMITTED DATA QUEUE AND WRITES IN FLIGHT
  logic committed_push;
  logic committed_pop;
  logic flight_push;
  logic flight_pop;

  assign committed_push = commit_take && reservation_kind == KIND_DATA && !commit_purged && !reservation_poisoned;
  assign committed_pop = request_load && choose_write;
  assign flight_push = request_load && choose_write;
  assign flight_pop = write_response_go || (flush_go && flush_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_head <= 3'd0;
      committed_tail <= 3'd0;
      committed_count <= 4'd0;
      flight_head <= 3'd0;
      flight_tail <= 3'd0;
      flight_count <= 4'd0;
      flight_valid <= 8'd0;
      flight_room <= 1'b0;
      prefer_write <= 1'b0;
      committed_settled <= 1'b0;
      flush_index <= 3'd0;
    end else begin
      committed_settled <= !committed_pop && !(committed_push && committed_count == 4'd0);

      if (committed_push) begin
        committed_entry[committed_tail] <= reservation_entry;
        committed_tail <= committed_tail + 3'd1;
      end
      if (committed_pop)
        committed_head <= committed_head + 3'd1;
      if (committed_push && !committed_pop)
        committed_count <= committed_count + 4'd1;
      else if (committed_pop && !committed_push)
        committed_count <= committed_count - 4'd1;

      // Writes on the fabric keep what their REPLY needs
      for (int i = 0; i < 8; i++) begin
        if (purge_marking && flight_hit[i] && !flight_fresh[i] && flight_valid[i])
          flight_purged[i] <= 1'b1;
      end

      if (flight_push) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_connection[flight_tail] <= table_connection[committed_index];
        flight_tag[flight_tail] <= table_tag[committed_index];
        flight_purged[flight_tail] <= table_purged[committed_index];
        flight_tail <= flight_tail + 3'd1;
      end
      if (flight_pop) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 3'd1;
      end
      if (flight_push && !flight_pop)
        flight_count <= flight_count + 4'd1;
      else if (flight_pop && !flight_push)
        flight_count <= flight_count - 4'd1;

      // Loads are at least two cycles apart, as for read_room
      flight_room <= flight_count != 4'd8;

      if (request_load)
        prefer_write <= !choose_write;

      // The table walk of a flush empties the committed queue at its end
      if (flush_go && flush_write) begin
        flush_index <= flush_index + 3'd1;
        if (flush_index == 3'd7) begin
          committed_head <= committed_tail;
          committed_count <= 4'd0;
        end
      end
    end
  end

  // The queue front is copied a cycle ahead, so the table is reached
  // through one index register.
  always_ff @(posedge clk) begin
    committed_front <= committed_entry[committed_head];
  end

  // READ QUEUE
  logic read_retire;
  logic [3:0] read_done_index;

  assign read_push = request_load && !choose_write;
  assign read_retire = retire_go || (flush_go && flush_read);
  assign read_tail_index = read_tail[3:0];

  // Loads are at least two cycles apart, so a room flag a cycle old has
  // seen every push before the next load.
  always_ff @(posedge clk) begin
    if (reset)
      read_room <= 1'b0;
    else
      read_room <= read_tail - read_head != 5'd16;
  end
  assign read_done_index = read_done_pointer[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_head <= 5'd0;
      read_data_pointer <= 5'd0;
      read_done_pointer <= 5'd0;
      read_tail <= 5'd0;
      read_entry_valid <= 16'd0;
      read_entry_purged <= 16'd0;
      read_entry_error <= 16'd0;
      read_credit <= BUFFER_WORDS;
      debit_valid <= 1'b0;
      debit_words <= 7'd0;
      credit_return <= 1'b0;
      credit_ok <= 1'b0;
      command_settled <= 1'b0;
      delivered_words <= 7'd0;
      frame_discard <= 1'b0;
      abort_pending <= 1'b0;
      abort_first <= 1'b0;
      flushing <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (purge_marking && read_hit[i] && !read_fresh[i] && read_entry_valid[i])
          read_entry_purged[i] <= 1'b1;
      end

      if (read_push) begin
        read_entry_valid[read_tail_index] <= 1'b1;
        read_entry_purged[read_tail_index] <= 1'b0;
        read_entry_error[read_tail_index] <= 1'b0;
        read_entry_connection[read_tail_index] <= command_entry_connection[command_index];
        read_entry_tag[read_tail_index] <= command_entry_tag[command_index];
        read_entry_words[read_tail_index] <= command_entry_words[command_index];
        read_tail <= read_tail + 5'd1;
      end

      if (read_completion_go) begin
        read_entry_error[read_done_index] <= response_error;
        read_done_pointer <= read_done_pointer + 5'd1;
      end

      if (read_retire) begin
        read_entry_valid[read_head_index] <= 1'b0;
        read_head <= read_head + 5'd1;
      end
      if (flush_go && flush_read) begin
        if (read_data_pointer == read_head)
          read_data_pointer <= read_data_pointer + 5'd1;
        if (read_done_pointer == read_head)
          read_done_pointer <= read_done_pointer + 5'd1;
      end

      if (word_take) begin
        if (delivered_words == 7'd0)
          frame_discard <= first_discard;
        if (word_last) begin
          delivered_words <= 7'd0;
          read_data_pointer <= read_data_pointer + 5'd1;
        end else begin
          delivered_words <= delivered_words + 7'd1;
        end
      end

      // Credit returns a cycle after each word taken, and whole after a
      // flush. A burst's credit is taken in the cycle after its AR, and no
      // AR goes meanwhile.
      debit_valid <= read_push;
      debit_words <= command_entry_words[command_index];
      credit_ok <= read_credit - (debit_valid ? {1'b0, debit_words} : 8'd0) >= {1'b0, command_entry_words[command_index]};
      command_settled <= !command_pop && !(command_push && command_count == 4'd0);
      if (flushing && !any_in_flight && !abort_pending)
        read_credit <= BUFFER_WORDS;
      else if (debit_valid && credit_return)
        read_credit <= read_credit - {1'b0, debit_words} + 8'd1;
      else if (debit_valid)
        read_credit <= read_credit - {1'b0, debit_words};
      else if (credit_return)
        read_credit <= read_credit + 8'd1;
      credit_return <= word_take && !flushing;

      if (flushing && !any_in_flight && !abort_pending) begin
        flushing <= 1'b0;
        delivered_words <= 7'd0;
      end else if (fabric_reset && !flushing && any_in_flight) begin
        flushing <= 1'b1;
        abort_pending <= frame_continues || first_offered;
        abort_first <= first_offered;
      end

      if (abort_take)
        abort_pending <= 1'b0;
    end
  end

  // PURGE
  logic [7:0] purge_hits;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      purge_hits[i] = (command_entry_valid[i] && (command_hit[i] || command_fresh[i])) || (table_state[i] != ENTRY_FREE && (table_hit[i] || table_fresh[i])) 
                      || (flight_valid[i] && (flight_hit[i] || flight_fresh[i])) || (pool_valid[i] && (pool_hit[i] || pool_fresh[i]));
    end
  end

  // Entries are compared with the target a cycle ahead, because the target
  // fans out to every entry. An entry written in between counts as a hit.
  // Marking starts once the comparisons see the new target.
  assign purge_marking = purge_active && purge_age != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_hit <= 8'd0;
      command_fresh <= 8'd0;
      table_hit <= 8'd0;
      table_fresh <= 8'd0;
      read_hit <= 16'd0;
      read_fresh <= 16'd0;
      flight_hit <= 8'd0;
      flight_fresh <= 8'd0;
      pool_hit <= 8'd0;
      pool_fresh <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        command_hit[i] <= command_entry_connection[i] == purge_target_copy;
        command_fresh[i] <= command_push && command_tail == 3'(i);
        table_hit[i] <= table_connection[i] == purge_target_copy;
        table_fresh[i] <= reserve_take && evaluated_grant && reserve_kind == KIND_WRITE && evaluated_entry == 3'(i);
        flight_hit[i] <= flight_connection[i] == purge_target_copy;
        flight_fresh[i] <= flight_push && flight_tail == 3'(i);
        pool_hit[i] <= pool_connection[i] == purge_target_copy;
        pool_fresh[i] <= pool_enter && pool_free_index == 3'(i);
      end
      for (int i = 0; i < 16; i++) begin
        read_hit[i] <= read_entry_connection[i] == purge_target_copy;
        read_fresh[i] <= read_push && read_tail_index == 4'(i);
      end
      other_hit <= (reservation_active && reservation_connection == purge_target) || reserve_take || (poison_valid && poison_connection == purge_target) || poison_go || commit_take || (reply_valid && reply_connection == purge_target) || (parked_valid && parked_connection == purge_target) || reply_load;
    end
  end

  logic [15:0] purge_read_hits;

  always_comb begin
    for (int i = 0; i < 16; i++)
      purge_read_hits[i] = read_entry_valid[i] && (read_hit[i] || read_fresh[i]);
  end

  assign purge_match = |purge_hits || |purge_read_hits || other_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      purge_active <= 1'b0;
      purge_target <= 8'd0;
      purge_target_copy <= 8'd0;
      purge_age <= 2'd0;
      purge_match_seen <= 1'b0;
    end else begin
      purge_match_seen <= purge_match;
      if (purge_take) begin
        purge_active <= 1'b1;
        purge_target <= purge_connection;
        purge_target_copy <= purge_connection;
        purge_age <= 2'd0;
      end else if (purge_active) begin
        if (purge_age != 2'd2)
          purge_age <= purge_age + 2'd1;
        else if (!purge_match_seen && !purge_match)
          purge_active <= 1'b0;
      end
    end
  end

  // ACTIVITY
  assign busy = captured || request_valid || command_count != 4'd0 || committed_count != 4'd0 || reply_valid || parked_valid || (|pool_valid) || poison_valid || flushing || abort_pending || purge_active || payload_update_valid || held_active || (read_head != read_data_pointer && read_head != read_done_pointer);

  // INVARIANTS
  // Checked only after the first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    if (reset_seen && !reset) begin
      assert (command_count <= 4'd8);
      assert (committed_count <= 4'd8);
      assert (flight_count <= 4'd8);
      assert (!(request_load && choose_write) || table_state[committed_index] == ENTRY_COMMITTED);
      assert (read_tail - read_head <= 5'd16);
      assert (read_credit <= BUFFER_WORDS);
      assert ({1'b0, payload_used_words} + {2'b00, held_words} <= {1'b0, BUFFER_WORDS});
      assert (!(commit_take && release_take));
      assert (!(reserve_take && reservation_active));
      assert (!data_entry_valid || (data_connection == read_entry_connection[data_index] && data_words == read_entry_words[data_index]));
      assert (!evaluated || !reserve_valid || (reserve_kind == captured_kind && reserve_connection == captured_connection && reserve_length == captured_length));
      assert (!commit_valid || !reservation_active || (commit_kind == reservation_kind && commit_connection == reservation_connection));
      assert (!(reply_park && reply_ready));
    end
  end

endmodule
