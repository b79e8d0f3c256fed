// Cut-through header checks on the receive stream and the split of header and payload.
module receive_parser (
  input  logic         clk,                // clk_receive
  input  logic         reset,
  input  logic         awake,
  output logic         busy,

  // CONFIGURATION
  input  logic [47:0]  local_mac,
  input  logic [15:0]  ethertype,

  // RECEIVE CROSSING
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_keep,
  input  logic         rx_last,
  input  logic         rx_error,
  input  logic         rx_flush,

  // CONNECTION ENGINE
  output logic         start_valid,
  input  logic         start_ready,
  output logic [7:0]   start_connection,
  output logic [7:0]   start_opcode,
  output logic         header_valid,
  output logic         header_ok,
  output logic [23:0]  header_sequence,
  output logic [23:0]  header_ack,
  output logic [7:0]   header_window,
  output logic [15:0]  header_length,
  output logic [15:0]  header_tag,
  output logic         block_valid,
  output logic [47:0]  block_address,
  output logic [15:0]  block_length,
  output logic         end_valid,
  output logic         end_good,
  input  logic         decision_valid,
  output logic         decision_ready,
  input  logic         decision_accept,

  // PAYLOAD BUFFER
  output logic         payload_valid,
  output logic [127:0] payload_data,

  // COUNTERS
  output logic         count_bad_fcs,
  output logic         count_truncated,
  output logic         count_not_for_us
);

  localparam logic [7:0] OPCODE_CMD_READ = 8'h01;
  localparam logic [7:0] OPCODE_CMD_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_DATA_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_ACK = 8'h20;
  localparam logic [7:0] OPCODE_NAK = 8'h21;

  localparam logic [2:0] STATE_WORD0 = 3'd0;
  localparam logic [2:0] STATE_WORD1 = 3'd1;
  localparam logic [2:0] STATE_DECIDE = 3'd2;
  localparam logic [2:0] STATE_PAYLOAD = 3'd3;
  localparam logic [2:0] STATE_DISCARD = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;
  localparam logic [2:0] STATE_SHORT = 3'd6;

  logic [2:0] state;
  logic       take;
  logic [7:0] frame_opcode;
  logic       frame_good_header;
  logic       frame_accepted;
  logic [6:0] payload_expected;
  logic [6:0] payload_count;
  logic [3:0] payload_last_byte;          // last byte the final payload word must hold
  logic       frame_error;

  // WORD 0 FIELDS
  logic [47:0] destination_mac;
  logic [15:0] frame_ethertype;
  logic [7:0]  opcode_byte;
  logic        opcode_known;

  assign destination_mac = {rx_data[7:0], rx_data[15:8], rx_data[23:16], rx_data[31:24], rx_data[39:32], rx_data[47:40]};
  assign frame_ethertype = {rx_data[103:96], rx_data[111:104]};
  assign opcode_byte = rx_data[119:112];
  assign opcode_known = (opcode_byte == OPCODE_CMD_READ) || (opcode_byte == OPCODE_CMD_WRITE)
                        || (opcode_byte == OPCODE_DATA_WRITE) || (opcode_byte == OPCODE_ACK)
                        || (opcode_byte == OPCODE_NAK);

  // WORD 1 FIELDS
  logic [6:0] data_words;
  logic [3:0] data_last_byte;

  assign header_sequence = {rx_data[7:0], rx_data[15:8], rx_data[23:16]};
  assign header_ack = {rx_data[31:24], rx_data[39:32], rx_data[47:40]};
  assign header_window = rx_data[55:48];
  assign header_length = {rx_data[71:64], rx_data[79:72]};
  assign header_tag = {rx_data[87:80], rx_data[95:88]};
  assign data_words = (header_length > 16'd1024) ? 7'd64 : 7'(({1'b0, header_length} + 17'd15) >> 4);
  assign data_last_byte = (header_length > 16'd1024) ? 4'hF : header_length[3:0] - 4'd1;

  // LAST WORD LENGTH
  // keep runs from byte 0, so a word holds byte i exactly when keep[i] is set.
  logic header_whole;
  logic payload_whole;
  logic payload_short;

  assign header_whole = rx_keep[15];
  assign payload_whole = rx_keep[payload_last_byte];
  assign payload_short = ((payload_count + 7'd1) < payload_expected)
                         || (((payload_count + 7'd1) == payload_expected) && !payload_whole);

  // COMMAND WORD FIELDS
  assign block_address = {rx_data[7:0], rx_data[15:8], rx_data[23:16], rx_data[31:24], rx_data[39:32], rx_data[47:40]};
  assign block_length = {rx_data[55:48], rx_data[63:56]};

  // HANDSHAKES
  always_comb begin
    case (state)
      STATE_WORD0: rx_ready = awake && start_ready && !rx_flush;
      STATE_DECIDE: rx_ready = 1'b0;
      STATE_DRAIN: rx_ready = 1'b0;
      STATE_SHORT: rx_ready = 1'b0;
      default: rx_ready = awake && !rx_flush;
    endcase
  end

  assign take = rx_valid && rx_ready;
  assign decision_ready = awake;

  assign start_valid = take && (state == STATE_WORD0);
  assign start_connection = rx_data[127:120];
  assign start_opcode = opcode_byte;

  // A frame cut after its start still owes the engine a header, so a failed one is sent. A write frame
  // cut while it waits for its decision also owes its end, without which it would hold the commit stage.
  logic cut;

  assign cut = rx_flush && (state != STATE_WORD0) && (state != STATE_DRAIN) && (state != STATE_SHORT);

  always_comb begin
    header_valid = 1'b0;
    header_ok = 1'b0;
    block_valid = 1'b0;
    end_valid = 1'b0;
    end_good = 1'b0;
    if (state == STATE_SHORT)
      header_valid = 1'b1;
    if (state == STATE_WORD1) begin
      if (take) begin
        header_valid = 1'b1;
        header_ok = frame_good_header;
      end else if (cut) begin
        header_valid = 1'b1;
      end
    end
    if ((state == STATE_PAYLOAD) && take && (payload_count == 7'd0)
        && ((frame_opcode == OPCODE_CMD_READ) || (frame_opcode == OPCODE_CMD_WRITE)))
      block_valid = 1'b1;
    if ((state == STATE_WORD1) && take && rx_last && frame_good_header) begin
      end_valid = 1'b1;
      end_good = !rx_error && (data_words_expected(frame_opcode, data_words) == 7'd0) && header_whole;
    end
    if ((state == STATE_PAYLOAD) && take && rx_last) begin
      end_valid = 1'b1;
      end_good = !rx_error && !payload_short;
    end
    if (((state == STATE_DECIDE) || (state == STATE_PAYLOAD)) && cut) begin
      end_valid = 1'b1;
    end
  end

  function automatic logic [6:0] data_words_expected(input logic [7:0] opcode, input logic [6:0] words);
    if ((opcode == OPCODE_CMD_READ) || (opcode == OPCODE_CMD_WRITE))
      return 7'd1;
    else if (opcode == OPCODE_DATA_WRITE)
      return words;
    else
      return 7'd0;
  endfunction

  // PAYLOAD
  assign payload_valid = (state == STATE_PAYLOAD) && take && frame_accepted
                         && (frame_opcode == OPCODE_DATA_WRITE) && (payload_count < payload_expected);
  assign payload_data = rx_data;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WORD0;
      frame_good_header <= 1'b0;
      frame_error <= 1'b0;
      frame_accepted <= 1'b0;
      payload_count <= 7'd0;
      payload_expected <= 7'd0;
      payload_last_byte <= 4'hF;
      count_bad_fcs <= 1'b0;
      count_truncated <= 1'b0;
      count_not_for_us <= 1'b0;
    end else begin
      count_bad_fcs <= 1'b0;
      count_truncated <= 1'b0;
      count_not_for_us <= 1'b0;

      case (state)
        STATE_WORD0: begin
          payload_count <= 7'd0;
          frame_accepted <= 1'b0;
          if (take) begin
            frame_good_header <= (destination_mac == local_mac) && (frame_ethertype == ethertype) && opcode_known;
            frame_error <= rx_error;
            // a one-word frame still owes the engine its header
            state <= rx_last ? STATE_SHORT : STATE_WORD1;
          end
        end

        STATE_SHORT: begin
          count_not_for_us <= !frame_good_header;
          count_bad_fcs <= frame_good_header && frame_error;
          count_truncated <= frame_good_header && !frame_error;
          state <= STATE_WORD0;
        end

        STATE_WORD1: begin
          if (cut) begin
            count_truncated <= frame_good_header;
            count_not_for_us <= !frame_good_header;
            state <= STATE_WORD0;
          end else if (take) begin
            payload_expected <= data_words_expected(frame_opcode, data_words);
            payload_last_byte <= (frame_opcode == OPCODE_DATA_WRITE) ? data_last_byte : 4'hF;
            if (!frame_good_header) begin
              if (rx_last) begin
                count_not_for_us <= 1'b1;
                state <= STATE_WORD0;
              end else begin
                state <= STATE_DISCARD;
              end
            end else if (rx_last) begin
              count_bad_fcs <= rx_error;
              count_truncated <= !rx_error && ((data_words_expected(frame_opcode, data_words) != 7'd0) || !header_whole);
              state <= (frame_opcode == OPCODE_DATA_WRITE) ? STATE_DRAIN : STATE_WORD0;
            end else if (frame_opcode == OPCODE_DATA_WRITE) begin
              state <= STATE_DECIDE;
            end else begin
              state <= STATE_PAYLOAD;
            end
          end
        end

        STATE_DECIDE: begin
          // A decision that comes with the cut is the last one owed, so the drain is skipped.
          if (cut) begin
            count_truncated <= 1'b1;
            state <= decision_valid ? STATE_WORD0 : STATE_DRAIN;
          end else if (decision_valid) begin
            frame_accepted <= decision_accept;
            state <= STATE_PAYLOAD;
          end
        end

        STATE_PAYLOAD: begin
          if (cut) begin
            count_truncated <= 1'b1;
            state <= STATE_WORD0;
          end else if (take) begin
            if (payload_count != 7'h7F)
              payload_count <= payload_count + 7'd1;
            if (rx_last) begin
              count_bad_fcs <= rx_error;
              count_truncated <= !rx_error && payload_short;
              state <= STATE_WORD0;
            end
          end
        end

        STATE_DRAIN: begin
          // the decision of a cut write frame is taken and dropped
          if (decision_valid)
            state <= STATE_WORD0;
        end

        default: begin
          if (cut || (take && rx_last)) begin
            count_not_for_us <= 1'b1;
            state <= STATE_WORD0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid)
      frame_opcode <= opcode_byte;
  end

  // BUSY
  assign busy = (state != STATE_WORD0) || count_bad_fcs || count_truncated || count_not_for_us;

  logic unused_bits;

  assign unused_bits = ^{rx_data[127:96]};

  // ASSERTIONS
  // Checked only after this domain's first reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  payload_only_after_accept: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    payload_valid |-> frame_accepted);

  no_take_while_deciding: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (state == STATE_DECIDE) |-> !take);

endmodule
