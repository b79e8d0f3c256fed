// 100GbE block-storage transport engine for one Ethernet port.
module gibbon_toe #(
  parameter int MAC_FIFO_DEPTH = 10
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         mac_clk,
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         rst_core_n,
  input  logic         rst_mac_n,
  input  logic         rst_fab_n,
  input  logic         rst_ring_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // MAC RECEIVE STREAM
  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,
  input  logic [127:0] mac_rx_data,
  input  logic [15:0]  mac_rx_keep,
  input  logic         mac_rx_last,
  input  logic         mac_rx_error,

  // MAC TRANSMIT STREAM
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [127:0] mac_tx_data,
  output logic [15:0]  mac_tx_keep,
  output logic         mac_tx_last,
  output logic         mac_tx_error,

  // AXI4 WRITE ADDRESS
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 WRITE DATA
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 READ ADDRESS
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  assign scan_out = 8'd0;

  // RESETS
  logic core_reset;
  logic mac_reset;
  logic fab_reset;
  logic ring_reset;
  logic rx_reset_mac;
  logic rx_reset_core;
  logic tx_reset_core;
  logic tx_reset_mac;
  logic fabric_reset_core;
  logic fabric_reset_fab;
  logic access_reset_ring;
  logic access_reset_core;
  logic fab_drain_busy;

  reset_control u_reset_control (
    .core_clk          (core_clk),
    .mac_clk           (mac_clk),
    .fab_clk           (fab_clk),
    .ring_clk          (ring_clk),
    .rst_core_n        (rst_core_n),
    .rst_mac_n         (rst_mac_n),
    .rst_fab_n         (rst_fab_n),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .fab_drain_busy    (fab_drain_busy),
    .core_reset        (core_reset),
    .mac_reset         (mac_reset),
    .fab_reset         (fab_reset),
    .ring_reset        (ring_reset),
    .rx_reset_mac      (rx_reset_mac),
    .rx_reset_core     (rx_reset_core),
    .tx_reset_core     (tx_reset_core),
    .tx_reset_mac      (tx_reset_mac),
    .fabric_reset_core (fabric_reset_core),
    .fabric_reset_fab  (fabric_reset_fab),
    .access_reset_ring (access_reset_ring),
    .access_reset_core (access_reset_core)
  );

  // REGIONAL CLOCKS
  logic receive_work;
  logic connection_work;
  logic transmit_work;
  logic command_work;
  logic clk_receive;
  logic clk_connection;
  logic clk_transmit;
  logic clk_command;
  logic awake_receive;
  logic awake_connection;
  logic awake_transmit;
  logic awake_command;

  clock_control u_clock_control (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .receive_work      (receive_work),
    .connection_work   (connection_work),
    .transmit_work     (transmit_work),
    .command_work      (command_work),
    .rx_reset_core     (rx_reset_core),
    .tx_reset_core     (tx_reset_core),
    .fabric_reset_core (fabric_reset_core),
    .clk_receive       (clk_receive),
    .clk_connection    (clk_connection),
    .clk_transmit      (clk_transmit),
    .clk_command       (clk_command),
    .awake_receive     (awake_receive),
    .awake_connection  (awake_connection),
    .awake_transmit    (awake_transmit),
    .awake_command     (awake_command)
  );

  // CONFIGURATION
  logic [47:0] local_mac;
  logic [15:0] ethertype;
  logic [7:0]  advertised_window;
  logic [15:0] tick_divider;
  logic [13:0] retransmit_timeout;
  logic [3:0]  retry_limit;
  logic [3:0]  ack_every;
  logic [15:0] ack_delay;

  // RECEIVE CROSSING
  logic         rx_valid;
  logic         rx_ready;
  logic [127:0] rx_data;
  logic [15:0]  rx_keep;
  logic         rx_last;
  logic         rx_error;
  logic         rx_flush;
  logic         rx_pending;

  mac_rx_fifo #(
    .DEPTH (MAC_FIFO_DEPTH)
  ) u_mac_rx_fifo (
    .mac_clk       (mac_clk),
    .mac_reset     (mac_reset),
    .rx_reset_mac  (rx_reset_mac),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_keep   (mac_rx_keep),
    .mac_rx_last   (mac_rx_last),
    .mac_rx_error  (mac_rx_error),
    .core_clk      (core_clk),
    .clk_receive   (clk_receive),
    .rx_reset_core (rx_reset_core),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_keep       (rx_keep),
    .rx_last       (rx_last),
    .rx_error      (rx_error),
    .rx_flush      (rx_flush),
    .rx_pending    (rx_pending)
  );

  // RECEIVE PARSER
  logic         parser_busy;
  logic         start_valid;
  logic         start_ready;
  logic [7:0]   start_connection;
  logic [7:0]   start_opcode;
  logic         header_valid;
  logic         header_ok;
  logic [23:0]  header_sequence;
  logic [23:0]  header_ack;
  logic [7:0]   header_window;
  logic [15:0]  header_length;
  logic [15:0]  header_tag;
  logic         block_valid;
  logic [47:0]  block_address;
  logic [15:0]  block_length;
  logic         end_valid;
  logic         end_good;
  logic         decision_valid;
  logic         decision_ready;
  logic         decision_accept;
  logic         payload_valid;
  logic [127:0] payload_data;
  logic         count_bad_fcs;
  logic         count_truncated;
  logic         count_not_for_us;

  receive_parser u_receive_parser (
    .clk              (clk_receive),
    .reset            (core_reset),
    .awake            (awake_receive),
    .busy             (parser_busy),
    .local_mac        (local_mac),
    .ethertype        (ethertype),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_error         (rx_error),
    .rx_flush         (rx_flush),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_connection (start_connection),
    .start_opcode     (start_opcode),
    .header_valid     (header_valid),
    .header_ok        (header_ok),
    .header_sequence  (header_sequence),
    .header_ack       (header_ack),
    .header_window    (header_window),
    .header_length    (header_length),
    .header_tag       (header_tag),
    .block_valid      (block_valid),
    .block_address    (block_address),
    .block_length     (block_length),
    .end_valid        (end_valid),
    .end_good         (end_good),
    .decision_valid   (decision_valid),
    .decision_ready   (decision_ready),
    .decision_accept  (decision_accept),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .count_bad_fcs    (count_bad_fcs),
    .count_truncated  (count_truncated),
    .count_not_for_us (count_not_for_us)
  );

  // STATE STORE
  logic [1:0]   phase;
  logic [15:0]  now;
  logic [255:0] open_flags;
  logic         engine_receive_read_valid;
  logic [7:0]   engine_receive_read_connection;
  logic         engine_transmit_read_valid;
  logic [7:0]   engine_transmit_read_connection;
  logic         engine_receive_write_valid;
  logic [7:0]   engine_receive_write_connection;
  logic [127:0] engine_receive_write_data;
  logic         encapsulator_receive_read_valid;
  logic [7:0]   encapsulator_receive_read_connection;
  logic         encapsulator_transmit_read_valid;
  logic [7:0]   encapsulator_transmit_read_connection;
  logic         encapsulator_transmit_write_valid;
  logic [7:0]   encapsulator_transmit_write_connection;
  logic [127:0] encapsulator_transmit_write_data;
  logic [127:0] receive_word;
  logic [127:0] transmit_word;
  logic         engine_state_read_valid;
  logic [7:0]   engine_state_read_connection;
  logic         state_read_ready;
  logic         state_read_done;
  logic         expiry_valid;
  logic         expiry_ready;
  logic         expiry_ignored;
  logic [7:0]   expiry_connection;
  logic [23:0]  expiry_una;
  logic         rearm_valid;
  logic         rearm_ready;
  logic [7:0]   rearm_connection;
  logic [3:0]   rearm_retry_count;
  logic [23:0]  rearm_expiry_una;
  logic         retry_close_valid;
  logic         retry_close_ready;
  logic [7:0]   retry_close_connection;

  state_store u_state_store (
    .clk                                    (core_clk),
    .reset                                  (core_reset),
    .tick_divider                           (tick_divider),
    .retransmit_timeout                     (retransmit_timeout),
    .retry_limit                            (retry_limit),
    .open_flags                             (open_flags),
    .phase                                  (phase),
    .now                                    (now),
    .engine_receive_read_valid              (engine_receive_read_valid),
    .engine_receive_read_connection         (engine_receive_read_connection),
    .encapsulator_receive_read_valid        (encapsulator_receive_read_valid),
    .encapsulator_receive_read_connection   (encapsulator_receive_read_connection),
    .engine_receive_write_valid             (engine_receive_write_valid),
    .engine_receive_write_connection        (engine_receive_write_connection),
    .engine_receive_write_data              (engine_receive_write_data),
    .receive_word                           (receive_word),
    .encapsulator_transmit_read_valid       (encapsulator_transmit_read_valid),
    .encapsulator_transmit_read_connection  (encapsulator_transmit_read_connection),
    .engine_transmit_read_valid             (engine_transmit_read_valid),
    .engine_transmit_read_connection        (engine_transmit_read_connection),
    .encapsulator_transmit_write_valid      (encapsulator_transmit_write_valid),
    .encapsulator_transmit_write_connection (encapsulator_transmit_write_connection),
    .encapsulator_transmit_write_data       (encapsulator_transmit_write_data),
    .transmit_word                          (transmit_word),
    .engine_state_read_valid                (engine_state_read_valid),
    .engine_state_read_connection           (engine_state_read_connection),
    .state_read_ready                       (state_read_ready),
    .state_read_done                        (state_read_done),
    .expiry_valid                           (expiry_valid),
    .expiry_connection                      (expiry_connection),
    .expiry_una                             (expiry_una),
    .expiry_ready                           (expiry_ready),
    .expiry_ignored                         (expiry_ignored),
    .rearm_valid                            (rearm_valid),
    .rearm_connection                       (rearm_connection),
    .rearm_retry_count                      (rearm_retry_count),
    .rearm_expiry_una                       (rearm_expiry_una),
    .rearm_ready                            (rearm_ready),
    .retry_close_valid                      (retry_close_valid),
    .retry_close_connection                 (retry_close_connection),
    .retry_close_ready                      (retry_close_ready)
  );

  // CONNECTION ENGINE
  logic         engine_busy;
  logic         reserve_valid;
  logic         reserve_ready;
  logic [1:0]   reserve_kind;
  logic [7:0]   reserve_connection;
  logic [15:0]  reserve_length;
  logic         reserve_granted;
  logic [5:0]   reserve_owed;
  logic         commit_valid;
  logic         commit_ready;
  logic [1:0]   commit_kind;
  logic [7:0]   commit_connection;
  logic [15:0]  commit_tag;
  logic [47:0]  commit_address;
  logic [15:0]  commit_length;
  logic         release_valid;
  logic         release_ready;
  logic         free_valid;
  logic         free_ready;
  logic [7:0]   free_connection;
  logic [23:0]  free_sequence;
  logic         replay_valid;
  logic         replay_ready;
  logic [7:0]   replay_connection;
  logic [23:0]  replay_sequence;
  logic         control_valid;
  logic         control_ready;
  logic         control_nak;
  logic [7:0]   control_connection;
  logic         carried_valid;
  logic         carried_ready;
  logic [7:0]   carried_connection;
  logic [23:0]  carried_ack;
  logic         open_valid;
  logic         open_ready;
  logic [7:0]   open_connection;
  logic [23:0]  open_snd_nxt;
  logic         purge_valid;
  logic         purge_ready;
  logic         slot_purge_valid;
  logic         slot_purge_ready;
  logic [7:0]   purge_connection;
  logic         purge_busy;
  logic         slot_purge_busy;
  logic         command_valid;
  logic         command_ready;
  logic [1:0]   command_op;
  logic [7:0]   command_connection;
  logic [47:0]  command_peer_mac;
  logic [23:0]  command_rcv_nxt;
  logic [23:0]  command_snd_nxt;
  logic         command_done;
  logic         command_refused;
  logic [23:0]  done_rcv_nxt;
  logic [23:0]  done_snd_una;
  logic [23:0]  done_snd_nxt;
  logic [3:0]   done_retry_count;
  logic [7:0]   selected_connection;
  logic         selected_open;
  logic         selected_closing;
  logic [11:0]  engine_count_event;

  connection_engine u_connection_engine (
    .clk                      (clk_connection),
    .core_clk                 (core_clk),
    .reset                    (core_reset),
    .awake                    (awake_connection),
    .busy                     (engine_busy),
    .ack_every                (ack_every),
    .ack_delay                (ack_delay),
    .now                      (now),
    .phase                    (phase),
    .start_valid              (start_valid),
    .start_ready              (start_ready),
    .start_connection         (start_connection),
    .start_opcode             (start_opcode),
    .header_valid             (header_valid),
    .header_ok                (header_ok),
    .header_sequence          (header_sequence),
    .header_ack               (header_ack),
    .header_window            (header_window),
    .header_length            (header_length),
    .header_tag               (header_tag),
    .block_valid              (block_valid),
    .block_address            (block_address),
    .block_length             (block_length),
    .end_valid                (end_valid),
    .end_good                 (end_good),
    .decision_valid           (decision_valid),
    .decision_ready           (decision_ready),
    .decision_accept          (decision_accept),
    .receive_read_valid       (engine_receive_read_valid),
    .receive_read_connection  (engine_receive_read_connection),
    .transmit_read_valid      (engine_transmit_read_valid),
    .transmit_read_connection (engine_transmit_read_connection),
    .receive_write_valid      (engine_receive_write_valid),
    .receive_write_connection (engine_receive_write_connection),
    .receive_write_data       (engine_receive_write_data),
    .receive_word             (receive_word),
    .transmit_word            (transmit_word),
    .transmit_write_valid     (encapsulator_transmit_write_valid),
    .transmit_write_connection (encapsulator_transmit_write_connection),
    .transmit_write_snd_nxt   (encapsulator_transmit_write_data[23:0]),
    .state_read_valid         (engine_state_read_valid),
    .state_read_connection    (engine_state_read_connection),
    .state_read_ready         (state_read_ready),
    .state_read_done          (state_read_done),
    .open_flags               (open_flags),
    .reserve_valid            (reserve_valid),
    .reserve_ready            (reserve_ready),
    .reserve_kind             (reserve_kind),
    .reserve_connection       (reserve_connection),
    .reserve_length           (reserve_length),
    .reserve_granted          (reserve_granted),
    .reserve_owed             (reserve_owed),
    .commit_valid             (commit_valid),
    .commit_ready             (commit_ready),
    .commit_kind              (commit_kind),
    .commit_connection        (commit_connection),
    .commit_tag               (commit_tag),
    .commit_address           (commit_address),
    .commit_length            (commit_length),
    .release_valid            (release_valid),
    .release_ready            (release_ready),
    .free_valid               (free_valid),
    .free_ready               (free_ready),
    .free_connection          (free_connection),
    .free_sequence            (free_sequence),
    .replay_valid             (replay_valid),
    .replay_ready             (replay_ready),
    .replay_connection        (replay_connection),
    .replay_sequence          (replay_sequence),
    .control_valid            (control_valid),
    .control_ready            (control_ready),
    .control_nak              (control_nak),
    .control_connection       (control_connection),
    .carried_valid            (carried_valid),
    .carried_ready            (carried_ready),
    .carried_connection       (carried_connection),
    .carried_ack              (carried_ack),
    .open_valid               (open_valid),
    .open_ready               (open_ready),
    .open_connection          (open_connection),
    .open_snd_nxt             (open_snd_nxt),
    .retry_close_valid        (retry_close_valid),
    .retry_close_ready        (retry_close_ready),
    .retry_close_connection   (retry_close_connection),
    .purge_valid              (purge_valid),
    .purge_ready              (purge_ready),
    .slot_purge_valid         (slot_purge_valid),
    .slot_purge_ready         (slot_purge_ready),
    .purge_connection         (purge_connection),
    .purge_busy               (purge_busy),
    .slot_purge_busy          (slot_purge_busy),
    .command_valid            (command_valid),
    .command_ready            (command_ready),
    .command_op               (command_op),
    .command_connection       (command_connection),
    .command_peer_mac         (command_peer_mac),
    .command_rcv_nxt          (command_rcv_nxt),
    .command_snd_nxt          (command_snd_nxt),
    .command_done             (command_done),
    .command_refused          (command_refused),
    .done_rcv_nxt             (done_rcv_nxt),
    .done_snd_una             (done_snd_una),
    .done_snd_nxt             (done_snd_nxt),
    .done_retry_count         (done_retry_count),
    .selected_connection      (selected_connection),
    .selected_open            (selected_open),
    .selected_closing         (selected_closing),
    .count_event              (engine_count_event)
  );

  // COMMAND TRANSLATOR
  logic         translator_busy;
  logic         payload_update_valid;
  logic         payload_update_ready;
  logic         payload_update_commit;
  logic [7:0]   payload_used_words;
  logic         request_valid;
  logic         request_ready;
  logic         request_write;
  logic [47:0]  request_address;
  logic [5:0]   request_beats;
  logic         response_valid;
  logic         response_ready;
  logic         response_write;
  logic         response_error;
  logic         buffer_valid;
  logic         buffer_ready;
  logic [127:0] buffer_data;
  logic         reply_valid;
  logic         reply_ready;
  logic [7:0]   reply_connection;
  logic [15:0]  reply_tag;
  logic [7:0]   reply_status;
  logic         reply_drop;
  logic         reply_refused;
  logic         read_valid;
  logic         read_ready;
  logic [127:0] read_data;
  logic         read_first;
  logic         read_last;
  logic         read_abort;
  logic         read_drop;
  logic         read_discard;
  logic         read_claimed;
  logic         sent_unwritten;
  logic [7:0]   sent_unwritten_connection;
  logic [7:0]   read_connection;
  logic [15:0]  read_tag;
  logic [15:0]  read_length;
  logic         next_valid;
  logic [7:0]   next_connection;
  logic [15:0]  next_tag;
  logic [15:0]  next_length;
  logic         window_query_valid;
  logic [7:0]   window_query_connection;
  logic         window_answer_valid;
  logic         window_answer_ready;
  logic [7:0]   window_room;
  logic         window_answer_stale;
  logic [4:0]   reply_reads_pending;

  command_translator u_command_translator (
    .clk                   (clk_command),
    .reset                 (core_reset),
    .awake                 (awake_command),
    .busy                  (translator_busy),
    .reserve_valid         (reserve_valid),
    .reserve_ready         (reserve_ready),
    .reserve_kind          (reserve_kind),
    .reserve_connection    (reserve_connection),
    .reserve_length        (reserve_length),
    .reserve_granted       (reserve_granted),
    .reserve_owed          (reserve_owed),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit_kind           (commit_kind),
    .commit_connection     (commit_connection),
    .commit_tag            (commit_tag),
    .commit_address        (commit_address),
    .commit_length         (commit_length),
    .release_valid         (release_valid),
    .release_ready         (release_ready),
    .payload_update_valid  (payload_update_valid),
    .payload_update_ready  (payload_update_ready),
    .payload_update_commit (payload_update_commit),
    .payload_used_words    (payload_used_words),
    .fabric_reset          (fabric_reset_core),
    .request_valid         (request_valid),
    .request_ready         (request_ready),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_beats         (request_beats),
    .response_valid        (response_valid),
    .response_ready        (response_ready),
    .response_write        (response_write),
    .response_error        (response_error),
    .buffer_valid          (buffer_valid),
    .buffer_ready          (buffer_ready),
    .buffer_data           (buffer_data),
    .reply_valid           (reply_valid),
    .reply_ready           (reply_ready),
    .reply_connection      (reply_connection),
    .reply_tag             (reply_tag),
    .reply_status          (reply_status),
    .reply_drop            (reply_drop),
    .reply_refused         (reply_refused),
    .read_valid            (read_valid),
    .read_ready            (read_ready),
    .read_data             (read_data),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_abort            (read_abort),
    .read_drop             (read_drop),
    .read_discard          (read_discard),
    .read_claimed          (read_claimed),
    .sent_unwritten        (sent_unwritten),
    .sent_unwritten_connection (sent_unwritten_connection),
    .read_connection       (read_connection),
    .read_tag              (read_tag),
    .read_length           (read_length),
    .next_valid            (next_valid),
    .next_connection       (next_connection),
    .next_tag              (next_tag),
    .next_length           (next_length),
    .window_query_valid    (window_query_valid),
    .window_query_connection (window_query_connection),
    .window_answer_valid   (window_answer_valid),
    .window_answer_ready   (window_answer_ready),
    .window_room           (window_room),
    .window_answer_stale   (window_answer_stale),
    .reply_reads_pending   (reply_reads_pending),
    .purge_valid           (purge_valid),
    .purge_ready           (purge_ready),
    .purge_connection      (purge_connection),
    .purge_busy            (purge_busy)
  );

  // FABRIC CROSSINGS
  logic         fabric_payload_valid;
  logic         fabric_payload_ready;
  logic [127:0] fabric_payload_data;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         read_buffer_pending;

  payload_buffer u_payload_buffer (
    .core_clk      (core_clk),
    .clk_receive   (clk_receive),
    .reset_core    (fabric_reset_core),
    .awake_receive (awake_receive),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .update_valid  (payload_update_valid),
    .update_ready  (payload_update_ready),
    .update_commit (payload_update_commit),
    .used_words    (payload_used_words),
    .fab_clk       (fab_clk),
    .reset_fab     (fabric_reset_fab),
    .word_valid    (fabric_payload_valid),
    .word_ready    (fabric_payload_ready),
    .word_data     (fabric_payload_data)
  );

  read_buffer u_read_buffer (
    .fab_clk      (fab_clk),
    .reset_fab    (fabric_reset_fab),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .core_clk     (core_clk),
    .clk_transmit (clk_transmit),
    .reset_core   (fabric_reset_core),
    .word_valid   (buffer_valid),
    .word_ready   (buffer_ready),
    .word_data    (buffer_data),
    .pending      (read_buffer_pending)
  );

  fabric_port u_fabric_port (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .reset_fab       (fabric_reset_fab),
    .drain_busy      (fab_drain_busy),
    .core_clk        (core_clk),
    .clk_command     (clk_command),
    .reset_core      (fabric_reset_core),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_beats   (request_beats),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_write  (response_write),
    .response_error  (response_error),
    .payload_valid   (fabric_payload_valid),
    .payload_ready   (fabric_payload_ready),
    .payload_data    (fabric_payload_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  // TRANSMIT ENCAPSULATOR
  logic         encapsulator_busy;
  logic [7:0]   check_connection;
  logic         check_replaying;
  logic         resend_valid;
  logic         resend_ready;
  logic [7:0]   resend_connection;
  logic [23:0]  resend_sequence;
  logic         resend_reply;
  logic [15:0]  resend_tag;
  logic [10:0]  resend_length;
  logic [1:0]   resend_status;
  logic         resend_word_valid;
  logic         resend_word_ready;
  logic [127:0] resend_word_data;
  logic         resend_word_last;
  logic         allocate_valid;
  logic         allocate_ready;
  logic [4:0]   allocate_slot;
  logic [7:0]   allocate_connection;
  logic [23:0]  allocate_sequence;
  logic         allocate_reply;
  logic [15:0]  allocate_tag;
  logic [10:0]  allocate_length;
  logic [1:0]   allocate_status;
  logic         slot_release_valid;
  logic [4:0]   slot_release_slot;
  logic         payload_write_valid;
  logic [4:0]   payload_write_slot;
  logic [5:0]   payload_write_index;
  logic [127:0] payload_write_data;
  logic         payload_write_last;
  logic         tx_valid;
  logic         tx_ready;
  logic [127:0] tx_data;
  logic [15:0]  tx_keep;
  logic         tx_last;
  logic         tx_error;
  logic         tx_discard;
  logic [$clog2(MAC_FIFO_DEPTH + 1)-1:0] tx_count;
  logic         count_frame;
  logic         count_replayed;
  logic         count_aborted;

  transmit_encapsulator #(
    .CROSSING_DEPTH            (MAC_FIFO_DEPTH)
  ) u_transmit_encapsulator (
    .clk                       (clk_transmit),
    .reset                     (core_reset),
    .awake                     (awake_transmit),
    .busy                      (encapsulator_busy),
    .local_mac                 (local_mac),
    .ethertype                 (ethertype),
    .advertised_window         (advertised_window),
    .retransmit_timeout        (retransmit_timeout),
    .now                       (now),
    .phase                     (phase),
    .control_valid             (control_valid),
    .control_ready             (control_ready),
    .control_nak               (control_nak),
    .control_connection        (control_connection),
    .carried_valid             (carried_valid),
    .carried_ready             (carried_ready),
    .carried_connection        (carried_connection),
    .carried_ack               (carried_ack),
    .reply_valid               (reply_valid),
    .reply_ready               (reply_ready),
    .reply_connection          (reply_connection),
    .reply_tag                 (reply_tag),
    .reply_status              (reply_status),
    .reply_drop                (reply_drop),
    .reply_refused             (reply_refused),
    .read_valid                (read_valid),
    .read_ready                (read_ready),
    .read_data                 (read_data),
    .read_first                (read_first),
    .read_last                 (read_last),
    .read_abort                (read_abort),
    .read_drop                 (read_drop),
    .read_discard              (read_discard),
    .read_claimed              (read_claimed),
    .sent_unwritten            (sent_unwritten),
    .sent_unwritten_connection (sent_unwritten_connection),
    .read_connection           (read_connection),
    .read_tag                  (read_tag),
    .read_length               (read_length),
    .next_valid                (next_valid),
    .next_connection           (next_connection),
    .next_tag                  (next_tag),
    .next_length               (next_length),
    .window_query_valid        (window_query_valid),
    .window_query_connection   (window_query_connection),
    .window_answer_valid       (window_answer_valid),
    .window_answer_ready       (window_answer_ready),
    .window_room               (window_room),
    .window_answer_stale       (window_answer_stale),
    .reply_reads_pending       (reply_reads_pending),
    .check_connection          (check_connection),
    .check_replaying           (check_replaying),
    .resend_valid              (resend_valid),
    .resend_ready              (resend_ready),
    .resend_connection         (resend_connection),
    .resend_sequence           (resend_sequence),
    .resend_reply              (resend_reply),
    .resend_tag                (resend_tag),
    .resend_length             (resend_length),
    .resend_status             (resend_status),
    .resend_word_valid         (resend_word_valid),
    .resend_word_ready         (resend_word_ready),
    .resend_word_data          (resend_word_data),
    .resend_word_last          (resend_word_last),
    .allocate_valid            (allocate_valid),
    .allocate_ready            (allocate_ready),
    .allocate_slot             (allocate_slot),
    .allocate_connection       (allocate_connection),
    .allocate_sequence         (allocate_sequence),
    .allocate_reply            (allocate_reply),
    .allocate_tag              (allocate_tag),
    .allocate_length           (allocate_length),
    .allocate_status           (allocate_status),
    .slot_release_valid        (slot_release_valid),
    .slot_release_slot         (slot_release_slot),
    .payload_write_valid       (payload_write_valid),
    .payload_write_slot        (payload_write_slot),
    .payload_write_index       (payload_write_index),
    .payload_write_data        (payload_write_data),
    .payload_write_last        (payload_write_last),
    .receive_read_valid        (encapsulator_receive_read_valid),
    .receive_read_connection   (encapsulator_receive_read_connection),
    .transmit_read_valid       (encapsulator_transmit_read_valid),
    .transmit_read_connection  (encapsulator_transmit_read_connection),
    .transmit_write_valid      (encapsulator_transmit_write_valid),
    .transmit_write_connection (encapsulator_transmit_write_connection),
    .transmit_write_data       (encapsulator_transmit_write_data),
    .receive_word              (receive_word),
    .transmit_word             (transmit_word),
    .rearm_valid               (rearm_valid),
    .rearm_ready               (rearm_ready),
    .rearm_connection          (rearm_connection),
    .rearm_retry_count         (rearm_retry_count),
    .rearm_expiry_una          (rearm_expiry_una),
    .open_valid                (open_valid),
    .open_ready                (open_ready),
    .open_connection           (open_connection),
    .open_snd_nxt              (open_snd_nxt),
    .tx_valid                  (tx_valid),
    .tx_ready                  (tx_ready),
    .tx_data                   (tx_data),
    .tx_keep                   (tx_keep),
    .tx_last                   (tx_last),
    .tx_error                  (tx_error),
    .tx_discard                (tx_discard),
    .tx_count                  (tx_count),
    .count_frame               (count_frame),
    .count_replayed            (count_replayed),
    .count_aborted             (count_aborted)
  );

  // RETRANSMIT MANAGER
  logic manager_busy;

  retransmit_manager u_retransmit_manager (
    .clk                 (clk_transmit),
    .reset               (core_reset),
    .awake               (awake_transmit),
    .busy                (manager_busy),
    .free_valid          (free_valid),
    .free_ready          (free_ready),
    .free_connection     (free_connection),
    .free_sequence       (free_sequence),
    .replay_valid        (replay_valid),
    .replay_ready        (replay_ready),
    .replay_connection   (replay_connection),
    .replay_sequence     (replay_sequence),
    .expiry_valid        (expiry_valid),
    .expiry_ready        (expiry_ready),
    .expiry_ignored      (expiry_ignored),
    .expiry_connection   (expiry_connection),
    .expiry_una          (expiry_una),
    .slot_purge_valid    (slot_purge_valid),
    .slot_purge_ready    (slot_purge_ready),
    .purge_connection    (purge_connection),
    .slot_purge_busy     (slot_purge_busy),
    .allocate_valid      (allocate_valid),
    .allocate_ready      (allocate_ready),
    .allocate_slot       (allocate_slot),
    .allocate_connection (allocate_connection),
    .allocate_sequence   (allocate_sequence),
    .allocate_reply      (allocate_reply),
    .allocate_tag        (allocate_tag),
    .allocate_length     (allocate_length),
    .allocate_status     (allocate_status),
    .slot_release_valid  (slot_release_valid),
    .slot_release_slot   (slot_release_slot),
    .payload_write_valid (payload_write_valid),
    .payload_write_slot  (payload_write_slot),
    .payload_write_index (payload_write_index),
    .payload_write_data  (payload_write_data),
    .payload_write_last  (payload_write_last),
    .check_connection    (check_connection),
    .check_replaying     (check_replaying),
    .resend_valid        (resend_valid),
    .resend_ready        (resend_ready),
    .resend_connection   (resend_connection),
    .resend_sequence     (resend_sequence),
    .resend_reply        (resend_reply),
    .resend_tag          (resend_tag),
    .resend_length       (resend_length),
    .resend_status       (resend_status),
    .resend_word_valid   (resend_word_valid),
    .resend_word_ready   (resend_word_ready),
    .resend_word_data    (resend_word_data),
    .resend_word_last    (resend_word_last)
  );

  // TRANSMIT CROSSING
  mac_tx_fifo #(
    .DEPTH (MAC_FIFO_DEPTH)
  ) u_mac_tx_fifo (
    .core_clk      (core_clk),
    .clk_transmit  (clk_transmit),
    .core_reset    (core_reset),
    .tx_reset_core (tx_reset_core),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_keep       (tx_keep),
    .tx_last       (tx_last),
    .tx_error      (tx_error),
    .tx_discard    (tx_discard),
    .tx_count      (tx_count),
    .mac_clk       (mac_clk),
    .mac_reset     (mac_reset),
    .tx_reset_mac  (tx_reset_mac),
    .mac_tx_valid  (mac_tx_valid),
    .mac_tx_ready  (mac_tx_ready),
    .mac_tx_data   (mac_tx_data),
    .mac_tx_keep   (mac_tx_keep),
    .mac_tx_last   (mac_tx_last),
    .mac_tx_error  (mac_tx_error)
  );

  // REGISTER RING
  logic         access_request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;
  logic         access_error;
  logic [11:0]  count_event;

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .access_reset      (access_reset_ring),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // counter order follows the register map from RX_ACCEPTED upward
  assign count_event = engine_count_event
                       | {1'b0, count_aborted, count_replayed, count_frame, 2'b00,
                          count_not_for_us, count_truncated, count_bad_fcs, 3'b000};

  register_file u_register_file (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .access_reset        (access_reset_core),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .local_mac           (local_mac),
    .ethertype           (ethertype),
    .advertised_window   (advertised_window),
    .tick_divider        (tick_divider),
    .retransmit_timeout  (retransmit_timeout),
    .retry_limit         (retry_limit),
    .ack_every           (ack_every),
    .ack_delay           (ack_delay),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_op          (command_op),
    .command_connection  (command_connection),
    .command_peer_mac    (command_peer_mac),
    .command_rcv_nxt     (command_rcv_nxt),
    .command_snd_nxt     (command_snd_nxt),
    .command_done        (command_done),
    .command_refused     (command_refused),
    .done_rcv_nxt        (done_rcv_nxt),
    .done_snd_una        (done_snd_una),
    .done_snd_nxt        (done_snd_nxt),
    .done_retry_count    (done_retry_count),
    .selected_connection (selected_connection),
    .selected_open       (selected_open),
    .selected_closing    (selected_closing),
    .count_event         (count_event)
  );

  // REGION WORK
  // Each region wakes for its own busy units and for every request another region offers it.
  assign receive_work = rx_pending || parser_busy || decision_valid || payload_update_valid;
  assign connection_work = engine_busy || parser_busy || rx_pending || command_valid || retry_close_valid
                           || carried_valid;
  assign transmit_work = encapsulator_busy || manager_busy || control_valid || reply_valid || read_valid
                         || read_buffer_pending || free_valid || replay_valid || slot_purge_valid
                         || expiry_valid || rearm_valid || open_valid || window_query_valid;
  assign command_work = translator_busy || reserve_valid || commit_valid || release_valid || purge_valid
                        || read_buffer_pending || response_valid || window_answer_valid;

  logic unused_inputs;

  assign unused_inputs = ^scan_in;

endmodule
