// Retransmit slots, their descriptors and go-back-N replay from the retransmit buffer.
module retransmit_manager (
  input  logic         clk,                // clk_transmit
  input  logic         reset,
  input  logic         awake,
  output logic         busy,

  // ACKNOWLEDGE FREES AND NAK REPLAYS
  input  logic         free_valid,
  output logic         free_ready,
  input  logic [7:0]   free_connection,
  input  logic [23:0]  free_sequence,
  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [7:0]   replay_connection,
  input  logic [23:0]  replay_sequence,

  // TIMER EXPIRIES
  input  logic         expiry_valid,
  output logic         expiry_ready,
  output logic         expiry_ignored,
  input  logic [7:0]   expiry_connection,
  input  logic [23:0]  expiry_una,

  // PURGE
  input  logic         slot_purge_valid,
  output logic         slot_purge_ready,
  input  logic [7:0]   purge_connection,
  output logic         slot_purge_busy,

  // SLOT ALLOCATION
  input  logic         allocate_valid,
  output logic         allocate_ready,
  output logic [4:0]   allocate_slot,
  input  logic [7:0]   allocate_connection,
  input  logic [23:0]  allocate_sequence,
  input  logic         allocate_reply,     // 1 REPLY, 0 DATA_READ
  input  logic [15:0]  allocate_tag,
  input  logic [10:0]  allocate_length,
  input  logic [1:0]   allocate_status,
  input  logic         slot_release_valid,
  input  logic [4:0]   slot_release_slot,

  // PAYLOAD WRITES
  input  logic         payload_write_valid,
  input  logic [4:0]   payload_write_slot,
  input  logic [5:0]   payload_write_index,
  input  logic [127:0] payload_write_data,
  input  logic         payload_write_last,

  // REPLAY FRAMES
  input  logic [7:0]   check_connection,
  output logic         check_replaying,
  output logic         resend_valid,
  input  logic         resend_ready,
  output logic [7:0]   resend_connection,
  output logic [23:0]  resend_sequence,
  output logic         resend_reply,
  output logic [15:0]  resend_tag,
  output logic [10:0]  resend_length,
  output logic [1:0]   resend_status,
  output logic         resend_word_valid,
  input  logic         resend_word_ready,
  output logic [127:0] resend_word_data,
  output logic         resend_word_last
);

  localparam int SLOTS = 32;
  localparam int QUEUE_DEPTH = 8;

  // DESCRIPTORS
  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_connection [SLOTS];
  logic [23:0]      slot_sequence [SLOTS];
  logic [SLOTS-1:0] slot_reply;
  logic [15:0]      slot_tag [SLOTS];
  logic [10:0]      slot_length [SLOTS];
  logic [1:0]       slot_status [SLOTS];

  // FREE SLOT PICK
  // The first free slot is found a cycle ahead and registered. The slot that the replay walk has
  // matched is skipped until its lines are read, because an acknowledge can free it meanwhile.
  logic [4:0]       first_free;
  logic             any_free;
  logic [4:0]       free_pick;
  logic             free_pick_valid;
  logic [SLOTS-1:0] slot_held;

  always_comb begin
    first_free = 5'd0;
    any_free = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i] && !slot_held[i]) begin
        first_free = 5'(i);
        any_free = 1'b1;
      end
    end
  end

  // ACKNOWLEDGE FREE PIPELINE
  logic             free_stage_valid;
  logic [SLOTS-1:0] free_stage_mask;
  logic [SLOTS-1:0] free_before;
  logic [7:0]       free_stage_connection;
  logic [23:0]      free_stage_sequence;
  logic             free_take;

  assign free_ready = awake && !free_stage_valid;
  assign free_take = free_valid && free_ready;

  // a slot is before the new snd_una when (una - sequence - 1) lies in the lower half of the space
  logic [23:0] free_distance [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      free_distance[i] = free_sequence + ~slot_sequence[i];
      free_before[i] = slot_valid[i] && (slot_connection[i] == free_connection) && !free_distance[i][23];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_stage_valid <= 1'b0;
    end else begin
      free_stage_valid <= free_take;
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      free_stage_mask <= free_before;
      free_stage_connection <= free_connection;
      free_stage_sequence <= free_sequence;
    end
  end

  // PURGE PIPELINE
  logic             purge_stage_valid;
  logic [SLOTS-1:0] purge_stage_mask;
  logic [7:0]       purge_stage_connection;
  logic             purge_take;

  assign slot_purge_ready = awake && !purge_stage_valid;
  assign purge_take = slot_purge_valid && slot_purge_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      purge_stage_valid <= 1'b0;
    end else begin
      purge_stage_valid <= purge_take;
    end
  end

  always_ff @(posedge clk) begin
    if (purge_take) begin
      purge_stage_connection <= purge_connection;
      for (int i = 0; i < SLOTS; i++)
        purge_stage_mask[i] <= slot_connection[i] == purge_connection;
    end
  end

  // ALLOCATION AND RELEASE
  logic allocate_take;

  // Allocation waits while a free or purge mask is in flight, so a mask never hits a new frame.
  assign allocate_ready = awake && free_pick_valid && !free_stage_valid && !purge_stage_valid
                          && !free_take && !purge_take;
  assign allocate_take = allocate_valid && allocate_ready;
  assign allocate_slot = free_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      free_pick_valid <= 1'b0;
      free_pick <= 5'd0;
    end else begin
      free_pick_valid <= any_free && !allocate_take;
      free_pick <= first_free;
      for (int i = 0; i < SLOTS; i++) begin
        if (free_stage_valid && free_stage_mask[i])
          slot_valid[i] <= 1'b0;
        if (purge_stage_valid && purge_stage_mask[i])
          slot_valid[i] <= 1'b0;
        if (slot_release_valid && (slot_release_slot == 5'(i)))
          slot_valid[i] <= 1'b0;
        if (allocate_take && (free_pick == 5'(i)))
          slot_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate_take && (free_pick == 5'(i))) begin
        slot_connection[i] <= allocate_connection;
        slot_sequence[i] <= allocate_sequence;
        slot_reply[i] <= allocate_reply;
        slot_tag[i] <= allocate_tag;
        slot_length[i] <= allocate_length;
        slot_status[i] <= allocate_status;
      end
    end
  end

  // REPLAY QUEUE
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [7:0]             queue_connection [QUEUE_DEPTH];
  logic [23:0]            queue_sequence [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic                   queue_full;
  logic                   replay_active;
  logic [7:0]             replay_current;
  logic [23:0]            replay_next;
  logic                   expiry_listed;
  logic                   nak_listed;
  logic                   check_listed;
  logic                   expiry_take;
  logic                   nak_take;
  logic                   push;
  logic [7:0]             push_connection;
  logic [23:0]            push_sequence;
  logic [23:0]            push_value;
  logic                   pop;
  logic                   take;
  logic [3:0]             queue_count;

  // A taken request waits a cycle in the push register before it enters the queue.
  always_comb begin
    expiry_listed = (replay_active && (replay_current == expiry_connection))
                    || (push && (push_connection == expiry_connection));
    nak_listed = (replay_active && (replay_current == replay_connection))
                 || (push && (push_connection == replay_connection));
    check_listed = (replay_active && (replay_current == check_connection))
                   || (push && (push_connection == check_connection));
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_valid[q] && (queue_connection[q] == expiry_connection))
        expiry_listed = 1'b1;
      if (queue_valid[q] && (queue_connection[q] == replay_connection))
        nak_listed = 1'b1;
      if (queue_valid[q] && (queue_connection[q] == check_connection))
        check_listed = 1'b1;
    end
  end

  assign check_replaying = check_listed;
  assign queue_full = (queue_count + {3'd0, push}) >= 4'(QUEUE_DEPTH);

  // A NAK of a listed connection moves that replay to the NAK's value instead of queueing a second
  // one. A NAK that finds the queue full is dropped, and the timer recovers. An expiry waits while an
  // acknowledge is applied, so its snd_una cannot miss it.
  assign replay_ready = awake;
  assign nak_take = replay_valid && replay_ready;
  assign expiry_ready = awake && !nak_take && !free_stage_valid;
  assign expiry_take = expiry_valid && expiry_ready;
  assign expiry_ignored = expiry_listed || queue_full;

  assign take = (nak_take && !nak_listed && !queue_full) || (expiry_take && !expiry_ignored);

  always_ff @(posedge clk) begin
    if (reset)
      push <= 1'b0;
    else
      push <= take;
  end

  always_ff @(posedge clk) begin
    if (nak_take) begin
      push_connection <= replay_connection;
      push_sequence <= replay_sequence;
    end else if (expiry_take) begin
      push_connection <= expiry_connection;
      push_sequence <= expiry_una;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push && !pop)
        queue_count <= queue_count + 4'd1;
      else if (pop && !push)
        queue_count <= queue_count - 4'd1;
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 3'd1;
      end
      if (push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 3'd1;
      end
      // a purged connection stays queued, and its walk finds no slot
    end
  end

  // ACKNOWLEDGES AND NAKS ON QUEUED REPLAYS
  // An acknowledge past a queued replay's start moves the start to it, and a NAK of the connection
  // moves it to the NAK's value, so no walk begins on a freed sequence.
  logic [QUEUE_DEPTH-1:0] queue_ack;
  logic [QUEUE_DEPTH-1:0] queue_nak;
  logic [23:0]            queue_distance [QUEUE_DEPTH];
  logic [23:0]            push_distance;

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_distance[q] = free_stage_sequence + ~queue_sequence[q];
      queue_ack[q] = free_stage_valid && queue_valid[q] && (queue_connection[q] == free_stage_connection)
                     && !queue_distance[q][23];
      queue_nak[q] = nak_take && queue_valid[q] && (queue_connection[q] == replay_connection);
    end

    push_distance = free_stage_sequence + ~push_sequence;
    push_value = push_sequence;
    if (nak_take && (push_connection == replay_connection))
      push_value = replay_sequence;
    else if (free_stage_valid && (push_connection == free_stage_connection) && !push_distance[23])
      push_value = free_stage_sequence;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (push && (queue_tail == 3'(q))) begin
        queue_connection[q] <= push_connection;
        queue_sequence[q] <= push_value;
      end else if (queue_nak[q]) begin
        queue_sequence[q] <= replay_sequence;
      end else if (queue_ack[q]) begin
        queue_sequence[q] <= free_stage_sequence;
      end
    end
  end

  // REPLAY WALK
  logic [7:0]  match_connection;
  logic [23:0] match_sequence;
  logic        match_reply;
  logic [15:0] match_tag;
  logic [10:0] match_length;
  logic [1:0]  match_status;
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_SEARCH = 3'd1;
  localparam logic [2:0] WALK_FOUND = 3'd2;
  localparam logic [2:0] WALK_OFFER = 3'd3;
  localparam logic [2:0] WALK_STREAM = 3'd4;

  logic [2:0]       walk_state;
  logic [SLOTS-1:0] walk_match;
  logic             walk_cancel;
  logic [4:0]       walk_slot;
  logic [4:0]       match_slot;
  logic             stream_done;
  logic             stream_start;
  logic [23:0]      skip_distance;
  logic             walk_ack;
  logic             walk_nak;
  logic             walk_again;               // a NAK moved replay_next after the search
  logic [23:0]      resend_next;

  // The head waits while an acknowledge or NAK is applied, so that its start takes them.
  assign pop = (walk_state == WALK_IDLE) && queue_valid[queue_head] && !free_stage_valid && !nak_take;

  always_comb begin
    match_slot = 5'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (walk_match[i])
        match_slot = 5'(i);
    end
  end

  // An acknowledge that passes the replay point moves it forward, and a NAK moves it to the NAK's
  // value, back or forward. A frame that starts goes on from its own sequence unless one of them has
  // moved the point since its search.
  assign skip_distance = free_stage_sequence + ~replay_next;
  assign walk_ack = free_stage_valid && replay_active && (free_stage_connection == replay_current)
                    && !skip_distance[23];
  assign walk_nak = nak_take && replay_active && (replay_current == replay_connection);
  assign resend_next = resend_sequence + 24'd1;
  assign slot_held = ((walk_state == WALK_FOUND) || (walk_state == WALK_OFFER) || (walk_state == WALK_STREAM))
                     ? walk_match : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      replay_active <= 1'b0;
      walk_cancel <= 1'b0;
      walk_again <= 1'b0;
      resend_valid <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (pop) begin
            replay_active <= 1'b1;
            walk_cancel <= 1'b0;
            walk_state <= WALK_SEARCH;
          end
        end

        WALK_SEARCH: begin
          walk_state <= WALK_FOUND;
        end

        WALK_FOUND: begin
          if ((|walk_match) && !walk_cancel) begin
            resend_valid <= 1'b1;
            walk_state <= WALK_OFFER;
          end else if ((walk_again || walk_nak) && !walk_cancel) begin
            walk_state <= WALK_SEARCH;
          end else begin
            replay_active <= 1'b0;
            walk_state <= WALK_IDLE;
          end
        end

        WALK_OFFER: begin
          if (resend_ready) begin
            resend_valid <= 1'b0;
            walk_state <= WALK_STREAM;
          end
        end

        default: begin
          if (stream_done)
            walk_state <= WALK_SEARCH;
        end
      endcase

      if (purge_stage_valid && replay_active && (purge_stage_connection == replay_current))
        walk_cancel <= 1'b1;

      if (walk_nak)
        walk_again <= 1'b1;
      else if (walk_state == WALK_SEARCH)
        walk_again <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((walk_state == WALK_IDLE) && pop) begin
      replay_current <= queue_connection[queue_head];
      replay_next <= queue_sequence[queue_head];
    end else if (walk_nak) begin
      replay_next <= (stream_start && (replay_sequence == resend_sequence)) ? resend_next : replay_sequence;
    end else if (walk_ack) begin
      replay_next <= free_stage_sequence;
    end else if (stream_start && (replay_next == resend_sequence)) begin
      replay_next <= resend_next;
    end

    if (walk_state == WALK_SEARCH) begin
      for (int i = 0; i < SLOTS; i++)
        walk_match[i] <= slot_valid[i] && (slot_connection[i] == replay_current)
                         && (slot_sequence[i] == replay_next);
    end

    if ((walk_state == WALK_FOUND) && (|walk_match)) begin
      walk_slot <= match_slot;
      resend_connection <= match_connection;
      resend_sequence <= match_sequence;
      resend_reply <= match_reply;
      resend_tag <= match_tag;
      resend_length <= match_length;
      resend_status <= match_status;
    end
  end

  // The match is one-hot, because a connection's sequences are unique, so an AND-OR picks the descriptor.

  always_comb begin
    match_connection = '0;
    match_sequence = '0;
    match_reply = 1'b0;
    match_tag = '0;
    match_length = '0;
    match_status = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match_connection = match_connection | ({8{walk_match[i]}} & slot_connection[i]);
      match_sequence = match_sequence | ({24{walk_match[i]}} & slot_sequence[i]);
      match_reply = match_reply | (walk_match[i] & slot_reply[i]);
      match_tag = match_tag | ({16{walk_match[i]}} & slot_tag[i]);
      match_length = match_length | ({11{walk_match[i]}} & slot_length[i]);
      match_status = match_status | ({2{walk_match[i]}} & slot_status[i]);
    end
  end

  assign stream_start = (walk_state == WALK_OFFER) && resend_ready;

  // BANK SCHEDULE
  // Writes go in even cycles and reads in odd cycles, so a bank never sees both at once.
  logic parity;

  always_ff @(posedge clk) begin
    if (reset)
      parity <= 1'b0;
    else
      parity <= !parity;
  end

  // LINE ASSEMBLY
  logic [127:0] low_word;
  logic         line_pending;
  logic [255:0] line_data;
  logic [4:0]   line_slot;
  logic [4:0]   line_number;
  logic         tail_pending;
  logic [4:0]   tail_slot;
  logic [4:0]   tail_number;
  logic         line_write;
  logic         tail_write;
  logic         write_now;
  logic [4:0]   write_slot;
  logic [4:0]   write_number;
  logic [255:0] write_line;
  logic         line_complete;
  logic         tail_complete;

  assign line_complete = payload_write_valid && payload_write_index[0];
  assign tail_complete = payload_write_valid && !payload_write_index[0] && payload_write_last;
  assign line_write = !parity && line_pending;
  assign tail_write = !parity && !line_pending && tail_pending;
  assign write_now = line_write || tail_write;
  assign write_slot = line_write ? line_slot : tail_slot;
  assign write_number = line_write ? line_number : tail_number;
  assign write_line = line_write ? line_data : {128'd0, low_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pending <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      if (line_complete)
        line_pending <= 1'b1;
      else if (line_write)
        line_pending <= 1'b0;
      if (tail_complete)
        tail_pending <= 1'b1;
      else if (tail_write)
        tail_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_write_valid && !payload_write_index[0])
      low_word <= payload_write_data;
    if (line_complete) begin
      line_data <= {payload_write_data, low_word};
      line_slot <= payload_write_slot;
      line_number <= payload_write_index[5:1];
    end
    if (tail_complete) begin
      tail_slot <= payload_write_slot;
      tail_number <= payload_write_index[5:1];
    end
  end

  // REPLAY READS
  logic [6:0] read_words_left;
  logic [4:0] read_line;
  logic       read_active;
  logic       read_now;
  logic [1:0] words_in_flight;
  logic [2:0] fifo_count;
  logic [6:0] stream_words;

  assign stream_words = 7'(({1'b0, resend_length} + 12'd15) >> 4);
  assign read_now = parity && read_active && ({1'b0, fifo_count} + {2'b00, words_in_flight} <= 4'd2);
  assign stream_done = !read_active && (walk_state == WALK_STREAM);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_words_left <= 7'd0;
      read_line <= 5'd0;
    end else begin
      if (stream_start) begin
        read_active <= !resend_reply && (stream_words != 7'd0);
        read_words_left <= stream_words;
        read_line <= 5'd0;
      end else if (read_now) begin
        read_line <= read_line + 5'd1;
        if (read_words_left <= 7'd2) begin
          read_words_left <= 7'd0;
          read_active <= 1'b0;
        end else begin
          read_words_left <= read_words_left - 7'd2;
        end
      end
    end
  end

  // BANKS
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [255:0] bank_read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = {walk_slot[2:0], read_line};
      if (write_now && (write_slot[4:3] == 2'(b))) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = {write_slot[2:0], write_number};
      end
      if (read_now && (walk_slot[4:3] == 2'(b)))
        bank_enable[b] = 1'b1;
    end
  end

  retransmit_ram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_line),
    .read_data  (bank_read_data[0])
  );

  retransmit_ram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_line),
    .read_data  (bank_read_data[1])
  );

  retransmit_ram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_line),
    .read_data  (bank_read_data[2])
  );

  retransmit_ram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_line),
    .read_data  (bank_read_data[3])
  );

  // READ REGISTER
  // Only one frame replays at a time, so a single line register after the bank mux is enough.
  logic         read_returning;
  logic         read_registered;
  logic [1:0]   read_bank;
  logic         read_returning_last;
  logic         read_registered_last;
  logic         read_returning_single;
  logic         read_registered_single;
  logic [255:0] returned_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_returning <= 1'b0;
      read_registered <= 1'b0;
    end else begin
      read_returning <= read_now;
      read_registered <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_bank <= walk_slot[4:3];
      read_returning_last <= read_words_left <= 7'd2;
      read_returning_single <= read_words_left == 7'd1;
    end
    if (read_returning) begin
      read_registered_last <= read_returning_last;
      read_registered_single <= read_returning_single;
      returned_line <= bank_read_data[read_bank];
    end
  end

  // WORD FIFO TO THE ENCAPSULATOR
  logic [127:0] fifo_data [4];
  logic [3:0]   fifo_last;
  logic [1:0]   fifo_read_pointer;
  logic [1:0]   fifo_write_pointer;
  logic [1:0]   push_words;
  logic         fifo_pop;

  assign push_words = !read_registered ? 2'd0 : (read_registered_single ? 2'd1 : 2'd2);
  assign fifo_pop = resend_word_valid && resend_word_ready;
  assign resend_word_valid = fifo_count != 3'd0;
  assign resend_word_data = fifo_data[fifo_read_pointer];
  assign resend_word_last = fifo_last[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 3'd0;
      fifo_read_pointer <= 2'd0;
      fifo_write_pointer <= 2'd0;
      words_in_flight <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, push_words} - {2'b00, fifo_pop};
      fifo_write_pointer <= fifo_write_pointer + push_words;
      if (fifo_pop)
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      if (read_now && !read_registered)
        words_in_flight <= words_in_flight + 2'd2;
      else if (!read_now && read_registered)
        words_in_flight <= words_in_flight - 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_registered) begin
      fifo_data[fifo_write_pointer] <= returned_line[127:0];
      fifo_last[fifo_write_pointer] <= read_registered_last && read_registered_single;
      if (!read_registered_single) begin
        fifo_data[fifo_write_pointer + 2'd1] <= returned_line[255:128];
        fifo_last[fifo_write_pointer + 2'd1] <= read_registered_last;
      end
    end
  end

  // BUSY
  assign busy = (|slot_valid) || (|queue_valid) || push || replay_active || (walk_state != WALK_IDLE)
                || free_stage_valid || purge_stage_valid || line_pending || tail_pending
                || read_active || read_returning || read_registered || (fifo_count != 3'd0)
                || resend_valid;

  assign slot_purge_busy = slot_purge_valid || purge_stage_valid
                           || (replay_active && (replay_current == purge_connection) && !walk_cancel);

  // ASSERTIONS
  // Checked only after this domain's first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // A line write stays inside its slot: bank from the slot's upper bits, lines 32 * (s mod 8) onward.
  line_in_slot: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    write_now |-> (bank_address[write_slot[4:3]][7:5] == write_slot[2:0]) && bank_write[write_slot[4:3]]);

  no_read_write_clash: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(write_now && read_now));

  match_one_hot: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (walk_state == WALK_FOUND) |-> $onehot0(walk_match));

  fifo_never_overflows: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    fifo_count <= 3'd4);

endmodule
