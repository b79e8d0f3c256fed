package reference_model;

  // SIZES
  localparam int CONNECTIONS = 256;
  localparam int SLOTS = 32;
  localparam int HEADER_BYTES = 32;
  localparam int MINIMUM_FRAME_BYTES = 60;
  localparam int MAXIMUM_PAYLOAD = 1024;
  localparam int READ_BUFFER_WORDS = 128;
  localparam int AXI_OUTSTANDING = 8;
  localparam int FABRIC_READ_LATENCY_NS = 60;

  // The notes give no time for the engine to recover from a fab reset, so a
  // command sent shortly after one may still be lost to it.
  localparam real FABRIC_RECOVERY_NS = 500.0;

  // A frame already on its way when a close takes effect may still go out.
  localparam real CLOSE_GRACE_NS = 500.0;

  // A host frame's acknowledge and window bind every new engine frame offered
  // this long after the host frame's last word was taken (Sequence rules).
  localparam int WINDOW_LAG_CYCLES = 96;

  localparam real MAC_PERIOD_NS = 1.28;

  // ACK and NAK frames that the control queue holds when a close completes
  localparam int CONTROL_QUEUE = 8;

  // Depth of the MAC crossing FIFOs. It must match MAC_FIFO_DEPTH of the
  // design as the bench builds it, because the bench does not read it there.
  localparam int MAC_FIFO_DEPTH = 10;

  // ACK and NAK frames built ahead of a held-off mac_tx: those that fit whole
  // in the MAC_FIFO_DEPTH + 2 words on their way to the MAC, and one in the
  // encapsulator (interface notes, Where requests meet). Only these can carry
  // the rcv_nxt from before a reopen.
  localparam int CONTROL_BUILT_AHEAD = (MAC_FIFO_DEPTH + 2) / 4 + 1;

  // One owed acknowledge that a frame committing in the close's first two
  // cycles leaves, and the ACK and NAK frames after a close in all.
  localparam int CONTROL_OWED_AFTER_CLOSE = 1;
  localparam int CONTROL_AFTER_CLOSE = CONTROL_QUEUE + CONTROL_BUILT_AHEAD + CONTROL_OWED_AFTER_CLOSE;

  // OPCODES
  localparam byte unsigned CMD_READ   = 8'h01;
  localparam byte unsigned CMD_WRITE  = 8'h02;
  localparam byte unsigned DATA_WRITE = 8'h03;
  localparam byte unsigned DATA_READ  = 8'h11;
  localparam byte unsigned REPLY      = 8'h12;
  localparam byte unsigned ACK        = 8'h20;
  localparam byte unsigned NAK        = 8'h21;

  // REPLY STATUS
  localparam byte unsigned STATUS_DONE         = 0;
  localparam byte unsigned STATUS_FABRIC_ERROR = 1;
  localparam byte unsigned STATUS_FABRIC_RESET = 2;
  localparam byte unsigned STATUS_BAD_COMMAND  = 3;

  // REGISTERS
  localparam logic [15:0] REG_ID                 = 16'h00;
  localparam logic [15:0] REG_LOCAL_MAC_HIGH     = 16'h02;
  localparam logic [15:0] REG_LOCAL_MAC_LOW      = 16'h03;
  localparam logic [15:0] REG_ETHERTYPE          = 16'h04;
  localparam logic [15:0] REG_ADVERTISED_WINDOW  = 16'h05;
  localparam logic [15:0] REG_TICK_DIVIDER       = 16'h06;
  localparam logic [15:0] REG_RETRANSMIT_TIMEOUT = 16'h07;
  localparam logic [15:0] REG_RETRY_LIMIT        = 16'h08;
  localparam logic [15:0] REG_ACK_EVERY          = 16'h09;
  localparam logic [15:0] REG_ACK_DELAY          = 16'h0A;
  localparam logic [15:0] REG_CONN_SELECT        = 16'h10;
  localparam logic [15:0] REG_CONN_PEER_MAC_HIGH = 16'h11;
  localparam logic [15:0] REG_CONN_PEER_MAC_LOW  = 16'h12;
  localparam logic [15:0] REG_CONN_RCV_NXT       = 16'h13;
  localparam logic [15:0] REG_CONN_SND_NXT       = 16'h14;
  localparam logic [15:0] REG_CONN_COMMAND       = 16'h15;
  localparam logic [15:0] REG_CONN_STATUS        = 16'h16;
  localparam logic [15:0] REG_STATE_RCV_NXT      = 16'h17;
  localparam logic [15:0] REG_STATE_SND_UNA      = 16'h18;
  localparam logic [15:0] REG_STATE_SND_NXT      = 16'h19;
  localparam logic [15:0] REG_STATE_RETRY        = 16'h1A;
  localparam logic [15:0] REG_RX_ACCEPTED        = 16'h20;
  localparam logic [15:0] REG_RX_DROPPED_SEQUENCE = 16'h21;
  localparam logic [15:0] REG_RX_DROPPED_CLOSED  = 16'h22;
  localparam logic [15:0] REG_RX_BAD_FCS         = 16'h23;
  localparam logic [15:0] REG_RX_TRUNCATED       = 16'h24;
  localparam logic [15:0] REG_RX_NOT_FOR_US      = 16'h25;
  localparam logic [15:0] REG_RX_NO_ROOM         = 16'h26;
  localparam logic [15:0] REG_RX_STALE_ACK       = 16'h27;
  localparam logic [15:0] REG_TX_FRAMES          = 16'h28;
  localparam logic [15:0] REG_TX_REPLAYED        = 16'h29;
  localparam logic [15:0] REG_TX_ABORTED         = 16'h2A;
  localparam logic [15:0] REG_CLOSED_BY_RETRY    = 16'h2B;

  localparam logic [31:0] ID_VALUE = 32'h6774_0001;

  localparam logic [31:0] COMMAND_OPEN  = 1;
  localparam logic [31:0] COMMAND_CLOSE = 2;
  localparam logic [31:0] COMMAND_READ_STATE = 3;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_OPEN    = 1;
  localparam int STATUS_CLOSING = 2;
  localparam int STATUS_REFUSED = 3;

  typedef enum int {READ_ONLY, READ_WRITE, WRITE_ONLY} register_access_t;

  typedef struct {
    logic [15:0]      address;
    register_access_t access;
    logic [31:0]      reset_value;
    logic [31:0]      mask;
  } register_entry_t;

  // ERRORS
  bit    verbose;
  int    error_count;
  int    note_count;
  string first_error;

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1)
      first_error = reason;
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    note_count++;
    $display("NOTE: %s (at %0.3f ns)", text, $realtime);
  endfunction

  // REGISTER MAP
  function automatic register_entry_t register_map(int index);
    register_entry_t entry;
    case (index)
      0:  entry = '{REG_ID,                  READ_ONLY,  ID_VALUE,     32'hFFFF_FFFF};
      1:  entry = '{REG_LOCAL_MAC_HIGH,      READ_WRITE, 0,            32'h0000_FFFF};
      2:  entry = '{REG_LOCAL_MAC_LOW,       READ_WRITE, 0,            32'hFFFF_FFFF};
      3:  entry = '{REG_ETHERTYPE,           READ_WRITE, 32'h88B5,     32'h0000_FFFF};
      4:  entry = '{REG_ADVERTISED_WINDOW,   READ_WRITE, 8,            32'h0000_00FF};
      5:  entry = '{REG_TICK_DIVIDER,        READ_WRITE, 1031,         32'h0000_FFFF};
      6:  entry = '{REG_RETRANSMIT_TIMEOUT,  READ_WRITE, 100,          32'h0000_3FFF};
      7:  entry = '{REG_RETRY_LIMIT,         READ_WRITE, 8,            32'h0000_000F};
      8:  entry = '{REG_ACK_EVERY,           READ_WRITE, 4,            32'h0000_000F};
      9:  entry = '{REG_ACK_DELAY,           READ_WRITE, 10,           32'h0000_FFFF};
      10: entry = '{REG_CONN_SELECT,         READ_WRITE, 0,            32'h0000_00FF};
      11: entry = '{REG_CONN_PEER_MAC_HIGH,  READ_WRITE, 0,            32'h0000_FFFF};
      12: entry = '{REG_CONN_PEER_MAC_LOW,   READ_WRITE, 0,            32'hFFFF_FFFF};
      13: entry = '{REG_CONN_RCV_NXT,        READ_WRITE, 0,            32'h00FF_FFFF};
      14: entry = '{REG_CONN_SND_NXT,        READ_WRITE, 0,            32'h00FF_FFFF};
      15: entry = '{REG_CONN_COMMAND,        WRITE_ONLY, 0,            32'h0000_0003};
      16: entry = '{REG_CONN_STATUS,         READ_ONLY,  0,            32'h0000_000F};
      17: entry = '{REG_STATE_RCV_NXT,       READ_ONLY,  0,            32'h00FF_FFFF};
      18: entry = '{REG_STATE_SND_UNA,       READ_ONLY,  0,            32'h00FF_FFFF};
      19: entry = '{REG_STATE_SND_NXT,       READ_ONLY,  0,            32'h00FF_FFFF};
      20: entry = '{REG_STATE_RETRY,         READ_ONLY,  0,            32'h0000_000F};
      21: entry = '{REG_RX_ACCEPTED,         READ_ONLY,  0,            32'hFFFF_FFFF};
      22: entry = '{REG_RX_DROPPED_SEQUENCE, READ_ONLY,  0,            32'hFFFF_FFFF};
      23: entry = '{REG_RX_DROPPED_CLOSED,   READ_ONLY,  0,            32'hFFFF_FFFF};
      24: entry = '{REG_RX_BAD_FCS,          READ_ONLY,  0,            32'hFFFF_FFFF};
      25: entry = '{REG_RX_TRUNCATED,        READ_ONLY,  0,            32'hFFFF_FFFF};
      26: entry = '{REG_RX_NOT_FOR_US,       READ_ONLY,  0,            32'hFFFF_FFFF};
      27: entry = '{REG_RX_NO_ROOM,          READ_ONLY,  0,            32'hFFFF_FFFF};
      28: entry = '{REG_RX_STALE_ACK,        READ_ONLY,  0,            32'hFFFF_FFFF};
      29: entry = '{REG_TX_FRAMES,           READ_ONLY,  0,            32'hFFFF_FFFF};
      30: entry = '{REG_TX_REPLAYED,         READ_ONLY,  0,            32'hFFFF_FFFF};
      31: entry = '{REG_TX_ABORTED,          READ_ONLY,  0,            32'hFFFF_FFFF};
      default: entry = '{REG_CLOSED_BY_RETRY, READ_ONLY, 0,            32'hFFFF_FFFF};
    endcase
    return entry;
  endfunction

  localparam int REGISTER_COUNT = 33;

  function automatic bit register_exists(logic [15:0] address);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (register_map(index).address == address)
        return 1;
    return 0;
  endfunction

  // CONFIGURATION AS PROGRAMMED
  logic [47:0] local_mac;
  logic [15:0] ethertype;
  logic [7:0]  advertised_window;
  logic [15:0] tick_divider;
  logic [13:0] retransmit_timeout;
  logic [3:0]  retry_limit;
  logic [3:0]  ack_every;
  logic [15:0] ack_delay;

  function automatic void reset_configuration();
    local_mac = 0;
    ethertype = 16'h88B5;
    advertised_window = 8;
    tick_divider = 1031;
    retransmit_timeout = 100;
    retry_limit = 8;
    ack_every = 4;
    ack_delay = 10;
  endfunction

  function automatic void configuration_written(logic [15:0] address, logic [31:0] value);
    case (address)
      REG_LOCAL_MAC_HIGH:     local_mac[47:32] = value[15:0];
      REG_LOCAL_MAC_LOW:      local_mac[31:0] = value;
      REG_ETHERTYPE:          ethertype = value[15:0];
      REG_ADVERTISED_WINDOW:  advertised_window = value[7:0];
      REG_TICK_DIVIDER:       tick_divider = value[15:0];
      REG_RETRANSMIT_TIMEOUT: retransmit_timeout = value[13:0];
      REG_RETRY_LIMIT:        retry_limit = value[3:0];
      REG_ACK_EVERY:          ack_every = value[3:0];
      REG_ACK_DELAY:          ack_delay = value[15:0];
      default: ;
    endcase
  endfunction

  function automatic byte unsigned expected_window();
    return (advertised_window == 0) ? 8'd1 : advertised_window;
  endfunction

  function automatic int tick_cycles();
    return (tick_divider == 0) ? 1 : int'(tick_divider);
  endfunction

  function automatic logic [47:0] host_mac(int connection);
    return 48'h02_48_4F_53_00_00 | 48'(connection);
  endfunction

  // DATA PATTERNS
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h45D9_F3B5;
    value = value ^ (value >> 13);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [127:0] hashed_word(logic [31:0] seed, logic [31:0] index);
    logic [127:0] word;
    for (int part = 0; part < 4; part++)
      word[32*part +: 32] = mix(seed ^ mix(index + 32'(part) * 32'h9E37_79B9));
    return word;
  endfunction

  // Never-written fabric words read as a function of their address, so both
  // the fabric model and the memory image agree without preloading.
  function automatic logic [127:0] initial_word(logic [43:0] index);
    return hashed_word(32'h5EED_0001 ^ 32'(index[43:32]), index[31:0]);
  endfunction

  // MEMORIES
  logic [127:0] fabric_memory [bit [43:0]];
  int           unconfirmed_words [bit [43:0]];   // words of write bursts whose B has not been given
  logic [127:0] memory_image [bit [43:0]];
  bit           undefined_words [bit [43:0]];

  function automatic logic [127:0] fabric_word(logic [43:0] index);
    if (fabric_memory.exists(index))
      return fabric_memory[index];
    return initial_word(index);
  endfunction

  function automatic logic [127:0] image_word(logic [43:0] index);
    if (memory_image.exists(index))
      return memory_image[index];
    return initial_word(index);
  endfunction

  // FRAMES ON THE CLIENT STREAM
  class frame;
    byte unsigned bytes[$];
    bit           error;
    realtime      start_time;
    realtime      offer_time;
    realtime      offer_held;
    realtime      end_time;

    function automatic logic [63:0] field(int offset, int count);
      logic [63:0] value;
      value = 0;
      for (int index = 0; index < count; index++)
        value = (value << 8) | 64'(bytes[offset + index]);
      return value;
    endfunction

    function automatic logic [47:0] destination();  return field(0, 6);   endfunction
    function automatic logic [47:0] source();       return field(6, 6);   endfunction
    function automatic logic [15:0] ethertype();    return field(12, 2);  endfunction
    function automatic byte unsigned opcode();      return bytes[14];     endfunction
    function automatic int connection();            return int'(bytes[15]); endfunction
    function automatic logic [23:0] sequence_number();     return field(16, 3);  endfunction
    function automatic logic [23:0] acknowledge();  return field(19, 3);  endfunction
    function automatic byte unsigned window();      return bytes[22];     endfunction
    function automatic byte unsigned status();      return bytes[23];     endfunction
    function automatic int length();                return int'(field(24, 2)); endfunction
    function automatic logic [15:0] tag();          return field(26, 2);  endfunction
    function automatic logic [31:0] reserved();     return field(28, 4);  endfunction
  endclass

  function automatic void put_field(ref byte unsigned bytes[$], input int offset, input int count,
                                    input logic [63:0] value);
    for (int index = 0; index < count; index++)
      bytes[offset + index] = value[8*(count - 1 - index) +: 8];
  endfunction

  function automatic frame build_frame(logic [47:0] destination, logic [47:0] source,
                                       logic [15:0] type_field, byte unsigned opcode,
                                       int connection, logic [23:0] sequence_number,
                                       logic [23:0] acknowledge, byte unsigned window,
                                       byte unsigned status, logic [15:0] length,
                                       logic [15:0] tag, byte unsigned payload[$]);
    frame result;
    result = new;
    repeat (HEADER_BYTES) result.bytes.push_back(0);
    put_field(result.bytes, 0, 6, destination);
    put_field(result.bytes, 6, 6, source);
    put_field(result.bytes, 12, 2, type_field);
    result.bytes[14] = opcode;
    result.bytes[15] = byte'(connection);
    put_field(result.bytes, 16, 3, sequence_number);
    put_field(result.bytes, 19, 3, acknowledge);
    result.bytes[22] = window;
    result.bytes[23] = status;
    put_field(result.bytes, 24, 2, length);
    put_field(result.bytes, 26, 2, tag);
    foreach (payload[index])
      result.bytes.push_back(payload[index]);
    while (result.bytes.size() < MINIMUM_FRAME_BYTES)
      result.bytes.push_back(0);
    return result;
  endfunction

  function automatic void words_to_bytes(logic [127:0] words[$], ref byte unsigned bytes[$]);
    foreach (words[word])
      for (int index = 0; index < 16; index++)
        bytes.push_back(words[word][8*index +: 8]);
  endfunction

  // Command word: block address in bytes 32 to 37 and length in 38 and 39,
  // both in network order, so the address's top byte is byte 0 of the word.
  function automatic void command_payload(logic [47:0] address, int length, ref byte unsigned bytes[$]);
    for (int index = 0; index < 6; index++)
      bytes.push_back(address[8*(5 - index) +: 8]);
    bytes.push_back(byte'(length >> 8));
    bytes.push_back(byte'(length));
    repeat (8) bytes.push_back(0);
  endfunction

  // HOST FRAMES
  class host_frame;
    int           connection;
    byte unsigned opcode;
    bit           sequenced;
    logic [23:0]  sequence_number;
    logic [15:0]  tag;
    logic [15:0]  length;
    byte unsigned payload[$];
    bit           queued;
    int           sent_count;
    int           gap_before;     // idle mac_clk cycles ahead of the next transmission

    // faults for the next transmission only
    bit           bad_fcs;
    int           cut_words;
    bit           lose;
    bit           force_destination;
    logic [47:0]  destination;
    bit           force_ethertype;
    logic [15:0]  type_field;
    bit           force_opcode;
    byte unsigned wrong_opcode;
    bit           force_ack;
    logic [23:0]  ack_value;
    bit           force_window;
    byte unsigned window_value;
    int           last_keep_bytes;
    bit           unpadded;

    // a sequence field other than 0 in an ACK or NAK
    bit           force_sequence;
    logic [23:0]  sequence_value;

    // idle mac_clk cycles on mac_rx ahead of this frame, next transmission only
    int           idle_before;

    function automatic bit faulty();
      return bad_fcs || cut_words != 0 || lose || force_destination || force_ethertype ||
             force_opcode || last_keep_bytes != 0;
    endfunction

    function automatic void clear_faults();
      bad_fcs = 0;
      cut_words = 0;
      lose = 0;
      force_destination = 0;
      force_ethertype = 0;
      force_opcode = 0;
      force_ack = 0;
      force_window = 0;
      last_keep_bytes = 0;
      unpadded = 0;
    endfunction
  endclass

  class command;
    int           connection;
    byte unsigned opcode;
    logic [15:0]  tag;
    logic [47:0]  address;
    int           length;
    logic [127:0] data[$];
    bit           bad;
    int           fabric_resets_at_send;
    realtime      sent_time;
    realtime      answer_time;
    logic [23:0]  answer_sequence;
    byte unsigned answer_status;
    bit           answered;
    bit           data_seen;
    realtime      command_taken = -1;   // last word of the first copy on mac_rx
    longint       number;               // order of the host's commands
  endclass

  // An acknowledge and window that the engine applied, with the time the host
  // frame that carried them was taken whole on mac_rx (-1 while it is sent).
  typedef struct {
    realtime     taken;
    realtime     held;
    logic [23:0] acknowledge;
    int          window;
  } window_entry;

  typedef int frame_counts [byte unsigned];

  // HOST AND ENGINE STATE PER CONNECTION
  bit          connection_open [CONNECTIONS];
  bit          connection_closing [CONNECTIONS];
  realtime     closing_since [CONNECTIONS];
  logic [23:0] host_next [CONNECTIONS];
  logic [23:0] host_una [CONNECTIONS];
  logic [23:0] engine_next [CONNECTIONS];
  logic [23:0] engine_top [CONNECTIONS];
  logic [23:0] ack_sent [CONNECTIONS];
  logic [7:0]  host_window [CONNECTIONS];
  window_entry window_history [CONNECTIONS][$];
  int          closed_controls [CONNECTIONS];
  logic [23:0] closed_low [CONNECTIONS];
  logic [23:0] closed_high [CONNECTIONS];
  int          carried_controls [CONNECTIONS];
  int          carried_frames [CONNECTIONS];
  bit          host_nak_sent [CONNECTIONS];
  logic [23:0] host_nak_replayed [CONNECTIONS];
  bit          host_nak_replayed_valid [CONNECTIONS];
  realtime     host_progress [CONNECTIONS];
  logic [15:0] next_tag [CONNECTIONS];
  bit          ack_queued [CONNECTIONS];
  int          queued_count [CONNECTIONS];
  bit          hold_acks [CONNECTIONS];
  bit          deaf [CONNECTIONS];
  bit          lost_pending [CONNECTIONS];
  int          control_budget [CONNECTIONS];
  int          replays [CONNECTIONS];
  int          engine_frames [CONNECTIONS];
  int          control_frames [CONNECTIONS];
  int          nak_frames [CONNECTIONS];
  byte unsigned last_control_opcode [CONNECTIONS];
  logic [23:0] last_control_value [CONNECTIONS];
  logic [31:0] control_history [CONNECTIONS][$];   // opcode and acknowledge of each ACK and NAK
  int          deaf_frames [CONNECTIONS];
  realtime     last_engine_frame_time [CONNECTIONS];
  realtime     last_replay_start [CONNECTIONS];
  logic [23:0] last_replay_sequence [CONNECTIONS];
  realtime     closing_starts [CONNECTIONS][$];      // sequenced frames that end while the connection closes
  logic [23:0] closing_sequences [CONNECTIONS][$];
  logic [23:0] initial_rcv_nxt [CONNECTIONS];
  host_frame   unacked [CONNECTIONS][$];

  frame        first_copy [bit [31:0]];
  bit          drop_once [bit [31:0]];
  logic [15:0] aborted_tags [bit [31:0]];
  realtime     send_times [bit [31:0]][$];
  bit          acks_seen [bit [31:0]];
  int          host_naks [CONNECTIONS];
  command      outstanding [bit [23:0]];
  host_frame   transmit_queue [$];

  bit          allow_gaps;
  int          floor_connection;
  logic [23:0] floor_sequence;
  realtime     floor_time;
  bit          host_timer_enabled;
  realtime     host_timeout_ns;
  int          fabric_reset_count;
  realtime     fabric_reset_end;
  int          core_reset_count;
  int          total_replays;
  int          control_frames_closed;
  realtime     longest_window_lag;
  realtime     longest_window_lag_raw;   // the same before the held-off time is taken out
  realtime     longest_read_window_lag;  // DATA_READ frames, which have no bound
  realtime     window_lag_raw;
  int          window_lag_frames;
  realtime     window_lag_limit_ns;
  realtime     mac_tx_held_ns;
  int          aborted_frames;
  int          tx_frame_count;
  frame_counts engine_sent;          // engine frames taken whole without mac_tx_error
  realtime     control_offered [CONNECTIONS];   // first word of the latest ACK or NAK
  int          control_seen [CONNECTIONS];      // ACK and NAK frames, open, closing or closed
  byte unsigned control_seen_opcode [CONNECTIONS];
  logic [23:0] control_seen_value [CONNECTIONS];
  int          answered_commands;
  longint      commands_made;
  bit          slverr_words [bit [43:0]];

  // WORKLOAD ACCOUNTING
  longint      read_beats_delivered;
  longint      data_words_sent;
  longint      long_read_beats_delivered;   // 1 KB reads alone
  longint      long_data_words_sent;

  function automatic bit [31:0] frame_key(int connection, logic [23:0] sequence_number);
    return {8'(connection), sequence_number};
  endfunction

  function automatic bit [23:0] command_key(int connection, logic [15:0] tag);
    return {8'(connection), tag};
  endfunction

  // Modular distance a - b in the 24-bit sequence space.
  function automatic int distance(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return int'(difference);
  endfunction

  function automatic void reset_connection(int connection, logic [23:0] rcv_nxt, logic [23:0] snd_nxt);
    bit [31:0] key;
    bit [23:0] command_index;
    bit [31:0] frame_keys[$];
    bit [23:0] command_keys[$];
    host_next[connection] = rcv_nxt;
    host_una[connection] = rcv_nxt;
    initial_rcv_nxt[connection] = rcv_nxt;
    engine_next[connection] = snd_nxt;
    engine_top[connection] = snd_nxt;
    ack_sent[connection] = snd_nxt;
    window_history[connection].delete();
    window_history[connection].push_back('{$realtime, mac_tx_held_ns, snd_nxt, 1});
    host_nak_sent[connection] = 0;
    host_nak_replayed_valid[connection] = 0;
    host_progress[connection] = $realtime;
    ack_queued[connection] = 0;
    queued_count[connection] = 0;
    hold_acks[connection] = 0;
    deaf[connection] = 0;
    lost_pending[connection] = 0;
    control_budget[connection] = 0;
    carried_controls[connection] = 0;
    carried_frames[connection] = 0;
    control_history[connection].delete();
    replays[connection] = 0;
    closing_starts[connection].delete();
    closing_sequences[connection].delete();
    engine_frames[connection] = 0;
    control_frames[connection] = 0;
    nak_frames[connection] = 0;
    host_naks[connection] = 0;
    deaf_frames[connection] = 0;
    unacked[connection].delete();
    // collect the keys first, because next() cannot start from a deleted key
    if (first_copy.first(key))
      do
        if (key[31:24] == 8'(connection))
          frame_keys.push_back(key);
      while (first_copy.next(key));
    foreach (frame_keys[index])
      first_copy.delete(frame_keys[index]);
    if (outstanding.first(command_index))
      do
        if (command_index[23:16] == 8'(connection))
          command_keys.push_back(command_index);
      while (outstanding.next(command_index));
    foreach (command_keys[index])
      outstanding.delete(command_keys[index]);
    for (int index = transmit_queue.size() - 1; index >= 0; index--)
      if (transmit_queue[index].connection == connection) begin
        transmit_queue[index].queued = 0;
        transmit_queue.delete(index);
      end
  endfunction

  function automatic void reset_model();
    reset_configuration();
    error_count = 0;
    note_count = 0;
    first_error = "";
    fabric_memory.delete();
    unconfirmed_words.delete();
    memory_image.delete();
    undefined_words.delete();
    first_copy.delete();
    drop_once.delete();
    aborted_tags.delete();
    send_times.delete();
    acks_seen.delete();
    outstanding.delete();
    transmit_queue.delete();
    slverr_words.delete();
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      connection_open[connection] = 0;
      connection_closing[connection] = 0;
      host_window[connection] = 32;
      closed_controls[connection] = 0;
      next_tag[connection] = 16'h0100 + 16'(connection);
      last_engine_frame_time[connection] = 0;
      last_replay_start[connection] = 0;
      last_replay_sequence[connection] = 0;
      reset_connection(connection, 0, 0);
    end
    allow_gaps = 0;
    floor_connection = -1;
    host_timer_enabled = 1;
    host_timeout_ns = 4000;
    fabric_reset_count = 0;
    fabric_reset_end = -1.0e9;
    core_reset_count = 0;
    total_replays = 0;
    control_frames_closed = 0;
    longest_window_lag = 0;
    longest_window_lag_raw = 0;
    longest_read_window_lag = 0;
    window_lag_frames = 0;
    mac_tx_held_ns = 0;
    window_lag_limit_ns = WINDOW_LAG_CYCLES * 0.9697;
    aborted_frames = 0;
    tx_frame_count = 0;
    engine_sent.delete();
    answered_commands = 0;
    commands_made = 0;
    read_beats_delivered = 0;
    data_words_sent = 0;
    long_read_beats_delivered = 0;
    long_data_words_sent = 0;
  endfunction

  // HOST TRANSMIT
  function automatic void queue_frame(host_frame item);
    if (item.queued)
      return;
    item.queued = 1;
    if (item.sequenced)
      queued_count[item.connection]++;
    transmit_queue.push_back(item);
  endfunction

  function automatic host_frame next_queued();
    host_frame item;
    item = transmit_queue.pop_front();
    item.queued = 0;
    if (item.sequenced)
      queued_count[item.connection]--;
    return item;
  endfunction

  // An ACK frame of its own, whatever else is queued.
  function automatic void queue_ack(int connection);
    byte unsigned none[$];
    queue_frame(new_frame(connection, ACK, 0, none));
  endfunction

  function automatic host_frame new_frame(int connection, byte unsigned opcode, logic [15:0] tag,
                                          byte unsigned payload[$]);
    host_frame item;
    item = new;
    item.connection = connection;
    item.opcode = opcode;
    item.tag = tag;
    item.payload = payload;
    item.length = 16'(payload.size());
    item.sequenced = (opcode == CMD_READ) || (opcode == CMD_WRITE) || (opcode == DATA_WRITE);
    if (item.sequenced) begin
      item.sequence_number = host_next[connection];
      host_next[connection] = host_next[connection] + 1;
      unacked[connection].push_back(item);
    end
    return item;
  endfunction

  // A command frame with a sequence of the test's choosing, behind or ahead
  // of the host's own numbering and never replayed by the host.
  function automatic host_frame stray_command(int connection, logic [23:0] sequence_number, logic [15:0] tag);
    host_frame item;
    item = new;
    item.connection = connection;
    item.opcode = CMD_READ;
    item.sequenced = 1;
    item.sequence_number = sequence_number;
    item.tag = tag;
    command_payload(48'h0010_0000_0000, 16, item.payload);
    item.length = 16;
    return item;
  endfunction

  function automatic void send_ack(int connection);
    host_frame item;
    byte unsigned none[$];
    if (ack_queued[connection])
      return;
    item = new_frame(connection, ACK, 0, none);
    ack_queued[connection] = 1;
    queue_frame(item);
  endfunction

  function automatic void send_nak(int connection);
    host_frame item;
    byte unsigned none[$];
    item = new_frame(connection, NAK, 0, none);
    queue_frame(item);
  endfunction

  function automatic command new_command(int connection, byte unsigned opcode, logic [47:0] address,
                                         int length);
    command order;
    order = new;
    order.connection = connection;
    order.opcode = opcode;
    order.tag = next_tag[connection];
    next_tag[connection] = next_tag[connection] + 16'h0200;
    order.address = address;
    order.length = length;
    order.bad = (length < 16) || (length > MAXIMUM_PAYLOAD) || (length % 16 != 0) || (address[3:0] != 0);
    order.fabric_resets_at_send = fabric_reset_count;
    order.sent_time = $realtime;
    order.number = commands_made++;
    outstanding[command_key(connection, order.tag)] = order;
    return order;
  endfunction

  function automatic host_frame command_frame(command order);
    byte unsigned payload[$];
    command_payload(order.address, order.length, payload);
    return new_frame(order.connection, order.opcode, order.tag, payload);
  endfunction

  function automatic command send_read(int connection, logic [47:0] address, int length);
    command order;
    order = new_command(connection, CMD_READ, address, length);
    queue_frame(command_frame(order));
    return order;
  endfunction

  // The write's data frame is built and numbered here but queued by the
  // caller, so that a test can reorder or delay it.
  function automatic command send_write(int connection, logic [47:0] address, int length,
                                        logic [31:0] seed, output host_frame data_frame);
    command order;
    byte unsigned payload[$];
    order = new_command(connection, CMD_WRITE, address, length);
    for (int word = 0; word < length / 16; word++)
      order.data.push_back(hashed_word(seed, 32'(word)));
    queue_frame(command_frame(order));
    words_to_bytes(order.data, payload);
    data_frame = new_frame(connection, DATA_WRITE, order.tag, payload);
    return order;
  endfunction

  // Host frame to bytes, at the moment its first word goes out, so that it
  // carries the host's current acknowledge.
  function automatic frame host_frame_bytes(host_frame item, output int cut_words, output int last_keep_bytes);
    frame result;
    logic [23:0] acknowledge;
    byte unsigned window;
    int connection;
    connection = item.connection;
    if (item.force_ack)
      acknowledge = item.ack_value;
    else if (hold_acks[connection])
      acknowledge = ack_sent[connection];
    else
      acknowledge = engine_next[connection];
    window = item.force_window ? item.window_value : host_window[connection];
    result = build_frame(item.force_destination ? item.destination : local_mac,
                         host_mac(connection),
                         item.force_ethertype ? item.type_field : ethertype,
                         item.force_opcode ? item.wrong_opcode : item.opcode,
                         connection, item.sequenced ? item.sequence_number :
                                     item.force_sequence ? item.sequence_value : 24'h0,
                         acknowledge, window, 0, item.length, item.tag, item.payload);
    result.error = item.bad_fcs;
    if (item.unpadded)
      while (result.bytes.size() > HEADER_BYTES + int'(item.length))
        void'(result.bytes.pop_back());
    cut_words = item.cut_words;
    last_keep_bytes = item.last_keep_bytes;
    if (item.opcode == ACK)
      ack_queued[connection] = 0;
    if (item.opcode == NAK && !item.faulty())
      host_naks[connection]++;
    if (!item.faulty() && connection_open[connection]) begin
      // a forced acknowledge outside the range is stale, and the engine then
      // keeps both its snd_una and its peer window
      if (!item.force_ack ||
          distance(acknowledge, ack_sent[connection]) <= distance(engine_top[connection], ack_sent[connection])) begin
        ack_sent[connection] = acknowledge;
        if (window_history[connection].size() > 1 && window_history[connection][$].taken < 0)
          void'(window_history[connection].pop_back());
        window_history[connection].push_back('{-1.0, 0.0, acknowledge, int'(window)});
      end
      if (item.sequenced) begin
        control_budget[connection]++;
      end
    end
    if (verbose)
      $display("%0.3f host   c%0d op %02h seq %06h ack %06h win %0d len %0d tag %04h%s%s%s", $realtime,
               connection, result.opcode(), result.sequence_number(), acknowledge, window, item.length, item.tag,
               item.bad_fcs ? " bad-fcs" : "", item.cut_words != 0 ? " cut" : "", item.faulty() ? " faulty" : "");
    if (item.sequenced && item.sent_count == 0 && unacked[connection].size() != 0 && unacked[connection][0] == item)
      host_progress[connection] = $realtime;
    item.sent_count++;
    item.clear_faults();
    return result;
  endfunction

  // The host frame in progress has been taken whole, so the engine may apply
  // its acknowledge and window from now on. A DATA_READ may go on a window
  // from the time of its CMD_READ, so the history is kept from 20 us before
  // the oldest command of the connection still outstanding.
  function automatic void host_frame_taken(host_frame item);
    int connection;
    bit [23:0] key;
    realtime horizon;
    connection = item.connection;
    if (window_history[connection].size() != 0 && window_history[connection][$].taken < 0) begin
      window_history[connection][$].taken = $realtime;
      window_history[connection][$].held = mac_tx_held_ns;
    end
    key = command_key(connection, item.tag);
    if (item.opcode == CMD_READ && outstanding.exists(key) && outstanding[key].command_taken < 0)
      outstanding[key].command_taken = $realtime;
    horizon = $realtime;
    if (outstanding.first(key))
      do
        if (int'(key[23:16]) == connection && outstanding[key].command_taken >= 0 &&
            outstanding[key].command_taken < horizon)
          horizon = outstanding[key].command_taken;
      while (outstanding.next(key));
    while (window_history[connection].size() > 2 && window_history[connection][1].taken >= 0 &&
           horizon - window_history[connection][1].taken > 20000)
      void'(window_history[connection].pop_front());
  endfunction

  // How long before a new frame was offered the host advertised an
  // acknowledge and window that the frame no longer fits, less the time that
  // mac_tx held off words meanwhile: 0 when it fits the latest, -1 when it
  // fits none.
  function automatic realtime window_lag(int connection, logic [23:0] sequence_number, realtime offered,
                                         realtime offered_held);
    int newest_fit;
    int latest;
    newest_fit = -1;
    latest = -1;
    foreach (window_history[connection][index]) begin
      window_entry entry;
      entry = window_history[connection][index];
      if (entry.taken < 0 || entry.taken > offered)
        break;
      latest = index;
      if (distance(sequence_number, entry.acknowledge) < ((entry.window == 0) ? 1 : entry.window))
        newest_fit = index;
    end
    window_lag_raw = 0;
    if (newest_fit < 0)
      return -1;
    if (newest_fit == latest)
      return 0;
    window_lag_raw = offered - window_history[connection][newest_fit + 1].taken;
    return window_lag_raw - (offered_held - window_history[connection][newest_fit + 1].held);
  endfunction

  // A DATA_READ fits the acknowledge and window of a host frame that was the
  // latest good one at some time from the window lag before its CMD_READ was
  // taken until its own first word was offered, however long it waited for
  // data or for mac_tx. Gives -1 when it fits none, 0 when it fits the latest
  // at its offer, else how long before the offer that window was replaced.
  function automatic realtime read_window_lag(int connection, logic [23:0] sequence_number, realtime command_taken,
                                              realtime offered);
    realtime from_time;
    int newest_fit;
    int latest;
    from_time = command_taken - window_lag_limit_ns;
    newest_fit = -1;
    latest = -1;
    foreach (window_history[connection][index]) begin
      window_entry entry;
      entry = window_history[connection][index];
      if (entry.taken < 0 || entry.taken > offered)
        break;
      latest = index;
      if (index + 1 < window_history[connection].size() && window_history[connection][index + 1].taken >= 0 &&
          window_history[connection][index + 1].taken <= from_time)
        continue;
      if (distance(sequence_number, entry.acknowledge) < ((entry.window == 0) ? 1 : entry.window))
        newest_fit = index;
    end
    if (newest_fit < 0)
      return -1;
    if (newest_fit == latest)
      return 0;
    return offered - window_history[connection][newest_fit + 1].taken;
  endfunction

  // Go-back-N replay of the host's own unacknowledged frames.
  // Frames built but never sent stay with the test that built them.
  function automatic void host_replay(int connection);
    for (int index = 0; index < unacked[connection].size(); index++)
      if (unacked[connection][index].sent_count != 0)
        queue_frame(unacked[connection][index]);
    host_progress[connection] = $realtime;
  endfunction


  function automatic void host_timer_scan();
    if (!host_timer_enabled)
      return;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      if (connection_open[connection] && !deaf[connection] && unacked[connection].size() != 0 &&
          unacked[connection][0].sent_count != 0 &&
          $realtime - host_progress[connection] > host_timeout_ns &&
          queued_count[connection] == 0)
        host_replay(connection);
  endfunction

  function automatic void apply_engine_acknowledge(int connection, logic [23:0] acknowledge);
    if (distance(acknowledge, host_una[connection]) > distance(host_next[connection], host_una[connection])) begin
      fail($sformatf("connection %0d: engine acknowledge %06h outside [%06h, %06h]",
                     connection, acknowledge, host_una[connection], host_next[connection]));
      return;
    end
    if (acknowledge != host_una[connection]) begin
      host_una[connection] = acknowledge;
      host_progress[connection] = $realtime;
      while (unacked[connection].size() != 0) begin
        if (distance(unacked[connection][0].sequence_number, acknowledge) < (1 << 23))
          break;
        void'(unacked[connection].pop_front());
      end
    end
  endfunction

  // The fate of a write in flight when its connection closes is free, so
  // its block is no longer checked.
  function automatic void forget_writes(int connection);
    bit [23:0] key;
    if (outstanding.first(key))
      do
        if (int'(key[23:16]) == connection && outstanding[key].opcode == CMD_WRITE)
          for (int word = 0; word < outstanding[key].length / 16; word++)
            undefined_words[outstanding[key].address[47:4] + 44'(word)] = 1;
      while (outstanding.next(key));
  endfunction

  // ANSWERS TO COMMANDS
  function automatic bit words_undefined(logic [47:0] address, int length);
    for (int word = 0; word < length / 16; word++)
      if (undefined_words.exists(address[47:4] + 44'(word)))
        return 1;
    return 0;
  endfunction

  function automatic bit words_slverr(logic [47:0] address, int length);
    for (int word = 0; word < length / 16; word++)
      if (slverr_words.exists(address[47:4] + 44'(word)))
        return 1;
    return 0;
  endfunction

  function automatic void check_answer(frame item);
    int connection;
    command order;
    bit [23:0] key;
    int mismatches;
    connection = item.connection();
    key = command_key(connection, item.tag());
    if (!outstanding.exists(key)) begin
      fail($sformatf("connection %0d: %s with tag %04h answers no outstanding command",
                     connection, item.opcode() == REPLY ? "REPLY" : "DATA_READ", item.tag()));
      return;
    end
    order = outstanding[key];

    // reads of one connection in command order
    if (item.opcode() == DATA_READ && order.opcode == CMD_READ && !order.data_seen &&
        order.fabric_resets_at_send == fabric_reset_count) begin
      bit [23:0] other;
      if (outstanding.first(other))
        do
          if (int'(other[23:16]) == connection && outstanding[other].opcode == CMD_READ &&
              !outstanding[other].bad && !outstanding[other].data_seen &&
              outstanding[other].fabric_resets_at_send == fabric_reset_count &&
              outstanding[other].number < order.number) begin
            fail($sformatf("connection %0d: DATA_READ of tag %04h before that of tag %04h, an earlier command",
                           connection, order.tag, outstanding[other].tag));
            break;
          end
        while (outstanding.next(other));
    end

    // A read whose beats carry SLVERR still sends its DATA_READ cut-through,
    // and its status 1 follows in a REPLY. The data of such a frame is not
    // checked.
    if (item.opcode() == DATA_READ && order.opcode == CMD_READ && !order.bad &&
        words_slverr(order.address, order.length)) begin
      if (order.data_seen)
        fail($sformatf("connection %0d tag %04h: a second DATA_READ for one read", connection, order.tag));
      if (item.length() != order.length)
        fail($sformatf("connection %0d tag %04h: DATA_READ length %0d, command asked %0d",
                       connection, order.tag, item.length(), order.length));
      order.data_seen = 1;
      return;
    end

    outstanding.delete(key);
    order.answered = 1;
    order.answer_time = $realtime;
    order.answer_sequence = item.sequence_number();
    order.answer_status = item.status();
    answered_commands++;

    if (item.opcode() == DATA_READ) begin
      if (order.opcode != CMD_READ || order.bad) begin
        fail($sformatf("connection %0d tag %04h: DATA_READ answers a %s command",
                       connection, order.tag, order.bad ? "bad" : "write"));
        return;
      end
      if (item.length() != order.length) begin
        fail($sformatf("connection %0d tag %04h: DATA_READ length %0d, command asked %0d",
                       connection, order.tag, item.length(), order.length));
        return;
      end
      if (words_undefined(order.address, order.length))
        return;
      mismatches = 0;
      for (int word = 0; word < order.length / 16; word++) begin
        logic [127:0] expected;
        logic [127:0] seen;
        expected = image_word(order.address[47:4] + 44'(word));
        for (int index = 0; index < 16; index++)
          seen[8*index +: 8] = item.bytes[HEADER_BYTES + 16*word + index];
        if (seen !== expected) begin
          if (mismatches == 0)
            fail($sformatf("connection %0d tag %04h: read data word %0d at %012h is %032h, written %032h",
                           connection, order.tag, word, order.address + 48'(16*word), seen, expected));
          mismatches++;
        end
      end
      return;
    end

    case (item.status())
      STATUS_DONE: begin
        if (order.bad || order.opcode != CMD_WRITE) begin
          fail($sformatf("connection %0d tag %04h: REPLY status 0 for a %s",
                         connection, order.tag, order.bad ? "bad command" : "read"));
          return;
        end
        for (int word = 0; word < order.length / 16; word++)
          if (unconfirmed_words.exists(order.address[47:4] + 44'(word))) begin
            fail($sformatf("connection %0d tag %04h: REPLY status 0 before the B of word %0d at %012h",
                           connection, order.tag, word, order.address + 48'(16*word)));
            break;
          end
        for (int word = 0; word < order.length / 16; word++) begin
          bit [43:0] index;
          index = order.address[47:4] + 44'(word);
          if (fabric_word(index) !== order.data[word])
            fail($sformatf("connection %0d tag %04h: write word %0d did not land at %012h (holds %032h, written %032h)",
                           connection, order.tag, word, order.address + 48'(16*word), fabric_word(index),
                           order.data[word]));
          memory_image[index] = order.data[word];
          if (undefined_words.exists(index))
            undefined_words.delete(index);
        end
      end
      STATUS_FABRIC_ERROR: begin
        if (order.bad || !words_slverr(order.address, order.length))
          fail($sformatf("connection %0d tag %04h: REPLY status 1 with no fabric error injected",
                         connection, order.tag));
      end
      STATUS_FABRIC_RESET: begin
        if (order.bad || (fabric_reset_count == order.fabric_resets_at_send &&
                          order.sent_time > fabric_reset_end + FABRIC_RECOVERY_NS))
          fail($sformatf("connection %0d tag %04h: REPLY status 2 with no fabric reset since the command",
                         connection, order.tag));
        if (order.opcode == CMD_WRITE)
          for (int word = 0; word < order.length / 16; word++)
            undefined_words[order.address[47:4] + 44'(word)] = 1;
      end
      STATUS_BAD_COMMAND: begin
        if (!order.bad)
          fail($sformatf("connection %0d tag %04h: REPLY status 3 for a good command",
                         connection, order.tag));
      end
      default:
        fail($sformatf("connection %0d tag %04h: REPLY status %0d is undefined",
                       connection, order.tag, item.status()));
    endcase
    if (order.bad && item.status() != STATUS_BAD_COMMAND)
      fail($sformatf("connection %0d tag %04h: bad command answered with status %0d",
                     connection, order.tag, item.status()));
  endfunction

  // ENGINE FRAMES AS THE HOST SEES THEM
  function automatic bit same_content(frame first, frame again);
    if (first.opcode() != again.opcode() || first.tag() != again.tag() ||
        first.length() != again.length() || first.status() != again.status() ||
        first.bytes.size() != again.bytes.size())
      return 0;
    for (int index = HEADER_BYTES; index < first.bytes.size(); index++)
      if (first.bytes[index] != again.bytes[index])
        return 0;
    return 1;
  endfunction

  function automatic int outstanding_frames();
    int total;
    total = 0;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      if (connection_open[connection])
        total += distance(engine_top[connection], ack_sent[connection]);
    return total;
  endfunction

  function automatic void check_header(frame item);
    int connection;
    int length;
    connection = item.connection();
    length = item.length();
    if (item.destination() != host_mac(connection))
      fail($sformatf("connection %0d: engine frame to %012h, peer is %012h",
                     connection, item.destination(), host_mac(connection)));
    if (item.source() != local_mac)
      fail($sformatf("connection %0d: engine frame from %012h, local MAC is %012h",
                     connection, item.source(), local_mac));
    if (item.ethertype() != ethertype)
      fail($sformatf("connection %0d: EtherType %04h, register holds %04h",
                     connection, item.ethertype(), ethertype));
    if (item.window() != expected_window())
      fail($sformatf("connection %0d: window %0d, ADVERTISED_WINDOW gives %0d",
                     connection, item.window(), expected_window()));
    if (item.reserved() != 0)
      fail($sformatf("connection %0d: reserved bytes %08h", connection, item.reserved()));
    case (item.opcode())
      ACK, NAK: begin
        if (item.sequence_number() != 0 || length != 0 || item.status() != 0)
          fail($sformatf("connection %0d: %s with sequence %06h length %0d status %0d",
                         connection, item.opcode() == ACK ? "ACK" : "NAK", item.sequence_number(), length, item.status()));
      end
      REPLY: begin
        if (length != 0)
          fail($sformatf("connection %0d: REPLY with length %0d", connection, length));
      end
      DATA_READ: begin
        if (length < 16 || length > MAXIMUM_PAYLOAD || length % 16 != 0 || item.status() != 0)
          fail($sformatf("connection %0d: DATA_READ with length %0d status %0d", connection, length, item.status()));
      end
      default:
        fail($sformatf("connection %0d: engine sent opcode %02h", connection, item.opcode()));
    endcase
  endfunction

  // Every frame not ended with mac_tx_error, whatever the state of its
  // connection, has the length of its header and zero padding.
  function automatic void check_length(frame item);
    int length;
    int expected_bytes;
    length = item.length();
    expected_bytes = HEADER_BYTES + length;
    if (expected_bytes < MINIMUM_FRAME_BYTES)
      expected_bytes = MINIMUM_FRAME_BYTES;
    if (item.bytes.size() != expected_bytes)
      fail($sformatf("connection %0d: opcode %02h sequence %06h frame of %0d bytes under length %0d, expected %0d",
                     item.connection(), item.opcode(), item.sequence_number(), item.bytes.size(), length,
                     expected_bytes));
    for (int index = HEADER_BYTES + length; index < item.bytes.size(); index++)
      if (item.bytes[index] != 0) begin
        fail($sformatf("connection %0d: pad byte %0d is %02h", item.connection(), index, item.bytes[index]));
        break;
      end
  endfunction

  function automatic void take_engine_frame(frame item);
    int connection;
    logic [23:0] sequence_number;
    bit [31:0] key;
    bit [23:0] order_key;
    int ahead;
    realtime lag;

    tx_frame_count++;
    if (verbose && item.bytes.size() >= HEADER_BYTES)
      $display("%0.3f engine c%0d op %02h seq %06h ack %06h win %0d len %0d tag %04h status %0d from %0.3f%s", $realtime,
               item.connection(), item.opcode(), item.sequence_number(), item.acknowledge(), item.window(),
               item.length(), item.tag(), item.status(), item.start_time, item.error ? " error" : "");
    if (item.bytes.size() < HEADER_BYTES) begin
      if (!item.error)
        fail($sformatf("engine frame of %0d bytes has no whole header", item.bytes.size()));
      aborted_frames++;
      return;
    end
    connection = item.connection();
    if (item.error) begin
      aborted_frames++;
      if (item.opcode() == DATA_READ)
        aborted_tags[frame_key(connection, item.sequence_number())] = item.tag();
      return;
    end

    check_length(item);
    last_engine_frame_time[connection] = $realtime;
    if (engine_sent.exists(item.opcode()))
      engine_sent[item.opcode()]++;
    else
      engine_sent[item.opcode()] = 1;
    if (item.opcode() == ACK || item.opcode() == NAK) begin
      control_offered[connection] = item.offer_time;
      control_seen[connection]++;
      control_seen_opcode[connection] = item.opcode();
      control_seen_value[connection] = item.acknowledge();
    end
    if (!connection_open[connection]) begin
      if (connection_closing[connection]) begin
        if (item.opcode() != ACK && item.opcode() != NAK) begin
          closing_starts[connection].push_back(item.start_time);
          closing_sequences[connection].push_back(item.sequence_number());
          key = frame_key(connection, item.sequence_number());
          if (first_copy.exists(key) && !same_content(first_copy[key], item))
            fail($sformatf("connection %0d: replay of sequence %06h during its close differs from the first copy",
                           connection, item.sequence_number()));
          if (item.start_time > closing_since[connection] + CLOSE_GRACE_NS)
            fail($sformatf("connection %0d: opcode %02h sequence %06h sent %0.0f ns after its close took effect",
                           connection, item.opcode(), item.sequence_number(),
                           item.start_time - closing_since[connection]));
        end
        return;
      end
      if (item.opcode() == ACK || item.opcode() == NAK) begin
        control_frames_closed++;
        last_control_opcode[connection] = item.opcode();
        last_control_value[connection] = item.acknowledge();
        closed_controls[connection]--;
        if (closed_controls[connection] < 0)
          fail($sformatf("connection %0d: %s after its close completed, beyond those queued before it",
                         connection, item.opcode() == ACK ? "ACK" : "NAK"));
        else if (distance(item.acknowledge(), closed_low[connection]) >
                 distance(closed_high[connection], closed_low[connection]))
          fail($sformatf("connection %0d: %s of %06h after its close, the host had sent [%06h, %06h)",
                         connection, item.opcode() == ACK ? "ACK" : "NAK", item.acknowledge(),
                         closed_low[connection], closed_high[connection]));
        return;
      end
      fail($sformatf("connection %0d is closed but the engine sent opcode %02h sequence %06h",
                     connection, item.opcode(), item.sequence_number()));
      return;
    end

    check_header(item);
    if (item.opcode() == DATA_READ || item.opcode() == REPLY)
      send_times[frame_key(connection, item.sequence_number())].push_back(item.start_time);
    if (item.opcode() == ACK)
      acks_seen[frame_key(connection, item.acknowledge())] = 1;
    if (item.opcode() == ACK || item.opcode() == NAK) begin
      control_frames[connection]++;
      if (item.opcode() == NAK)
        nak_frames[connection]++;
      last_control_opcode[connection] = item.opcode();
      last_control_value[connection] = item.acknowledge();
      control_history[connection].push_back({item.opcode(), item.acknowledge()});
    end else
      engine_frames[connection]++;
    if (deaf[connection]) begin
      if (item.opcode() != ACK && item.opcode() != NAK)
        deaf_frames[connection]++;
      return;
    end

    // A frame built before a reopen carries the rcv_nxt of the closed
    // connection, and none follows a frame of the reopened one.
    if ((item.opcode() == ACK || item.opcode() == NAK) && carried_controls[connection] > 0 &&
        distance(item.acknowledge(), host_una[connection]) > distance(host_next[connection], host_una[connection])) begin
      carried_controls[connection]--;
      carried_frames[connection]++;
      control_budget[connection]--;
      if (distance(item.acknowledge(), closed_low[connection]) >
          distance(closed_high[connection], closed_low[connection]))
        fail($sformatf("connection %0d: %s of %06h after its reopen, the host had sent [%06h, %06h) before the close",
                       connection, item.opcode() == ACK ? "ACK" : "NAK", item.acknowledge(),
                       closed_low[connection], closed_high[connection]));
      return;
    end

    apply_engine_acknowledge(connection, item.acknowledge());

    if (item.opcode() == ACK || item.opcode() == NAK) begin
      carried_controls[connection] = 0;
      control_budget[connection]--;
      if (control_budget[connection] < 0)
        fail($sformatf("connection %0d: %s with no sequenced host frame left to answer",
                       connection, item.opcode() == ACK ? "ACK" : "NAK"));
      if (item.opcode() == NAK && item.acknowledge() != host_next[connection] &&
          !(host_nak_replayed_valid[connection] && host_nak_replayed[connection] == item.acknowledge())) begin
        host_nak_replayed[connection] = item.acknowledge();
        host_nak_replayed_valid[connection] = 1;
        host_replay(connection);
      end
      return;
    end

    sequence_number = item.sequence_number();
    key = frame_key(connection, sequence_number);
    if (first_copy.exists(key)) begin
      if (!same_content(first_copy[key], item))
        fail($sformatf("connection %0d: replay of sequence %06h differs from the first copy",
                       connection, sequence_number));
      replays[connection]++;
      total_replays++;
      last_replay_start[connection] = item.start_time;
      last_replay_sequence[connection] = sequence_number;
      if (connection == floor_connection && item.start_time > floor_time &&
          distance(floor_sequence, sequence_number) < (1 << 23) && sequence_number != floor_sequence)
        fail($sformatf("connection %0d: sequence %06h replayed after an acknowledge of %06h freed its slot",
                       connection, sequence_number, floor_sequence));
    end else begin
      first_copy[key] = item;
      if (aborted_tags.exists(key)) begin
        if (item.opcode() != REPLY || item.status() != STATUS_FABRIC_RESET || item.tag() != aborted_tags[key])
          fail($sformatf("connection %0d: sequence %06h of the cut DATA_READ (tag %04h) went to opcode %02h tag %04h status %0d",
                         connection, sequence_number, aborted_tags[key], item.opcode(), item.tag(), item.status()));
        aborted_tags.delete(key);
      end
      ahead = distance(sequence_number, engine_top[connection]);
      if (ahead >= (1 << 23)) begin
        // below the highest sequence seen and never seen itself, so a MAC
        // reset cut its first copy
        if (!allow_gaps)
          fail($sformatf("connection %0d: sequence %06h first seen after %06h",
                         connection, sequence_number, engine_top[connection] - 1));
      end else begin
        if (ahead != 0 && !allow_gaps)
          fail($sformatf("connection %0d: new sequence %06h, next new sequence is %06h",
                         connection, sequence_number, engine_top[connection]));
        if (item.opcode() == DATA_READ) begin
          order_key = command_key(connection, item.tag());
          lag = read_window_lag(connection, sequence_number,
                                outstanding.exists(order_key) ? outstanding[order_key].command_taken : -1.0,
                                item.offer_time);
          if (lag < 0)
            fail($sformatf("connection %0d: DATA_READ %06h (tag %04h) beyond every window from its CMD_READ on (last %0d from %06h)",
                           connection, sequence_number, item.tag(), window_history[connection][$].window,
                           window_history[connection][$].acknowledge));
          else if (lag > 0) begin
            window_lag_frames++;
            if (lag > longest_read_window_lag)
              longest_read_window_lag = lag;
          end
        end else begin
          lag = window_lag(connection, sequence_number, item.offer_time, item.offer_held);
          if (lag < 0)
            fail($sformatf("connection %0d: sequence %06h beyond every window the host advertised (last %0d from %06h)",
                           connection, sequence_number, window_history[connection][$].window,
                           window_history[connection][$].acknowledge));
          else begin
            if (lag > 0)
              window_lag_frames++;
            if (lag > longest_window_lag)
              longest_window_lag = lag;
            if (window_lag_raw > longest_window_lag_raw)
              longest_window_lag_raw = window_lag_raw;
            if (lag > window_lag_limit_ns)
              fail($sformatf("connection %0d: sequence %06h fits only a window replaced %0.1f ns before it was offered",
                             connection, sequence_number, lag));
          end
        end
        engine_top[connection] = sequence_number + 1;
        if (outstanding_frames() > SLOTS)
          fail($sformatf("%0d sequenced frames outstanding, the retransmit buffer has %0d slots",
                         outstanding_frames(), SLOTS));
      end
    end

    ahead = distance(sequence_number, engine_next[connection]);
    if (ahead == 0) begin
      if (drop_once.exists(key)) begin
        drop_once.delete(key);
        lost_pending[connection] = 1;
        return;
      end
      engine_next[connection] = sequence_number + 1;
      lost_pending[connection] = 0;
      host_nak_sent[connection] = 0;
      check_answer(item);
      if (!hold_acks[connection])
        send_ack(connection);
    end else if (ahead < (1 << 23)) begin
      if (!lost_pending[connection] && !allow_gaps)
        fail($sformatf("connection %0d: sequence %06h arrived while %06h was never sent",
                       connection, sequence_number, engine_next[connection]));
      if (!host_nak_sent[connection] && !hold_acks[connection]) begin
        host_nak_sent[connection] = 1;
        send_nak(connection);
      end
    end else begin
      if (!hold_acks[connection])
        send_ack(connection);
    end
  endfunction

  // Everything the host sent is acknowledged, every command is answered and
  // the host has acknowledged every engine frame.
  function automatic bit quiet();
    if (transmit_queue.size() != 0 || outstanding.size() != 0)
      return 0;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      if (connection_open[connection] &&
          (unacked[connection].size() != 0 || host_una[connection] != host_next[connection] ||
           ack_sent[connection] != engine_top[connection] || engine_next[connection] != engine_top[connection]))
        return 0;
    return 1;
  endfunction

endpackage
