// Reset synchronizers and the reset handshakes of the clock crossings.
module reset_control (
  // CLOCKS AND PINS
  input  logic core_clk,
  input  logic mac_clk,
  input  logic fab_clk,
  input  logic ring_clk,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_fab_n,
  input  logic rst_ring_n,
  input  logic test_mode,

  // FABRIC DRAIN
  input  logic fab_drain_busy,      // fab_clk, outstanding AXI work while the core is in reset

  // DOMAIN RESETS
  output logic core_reset,
  output logic mac_reset,
  output logic fab_reset,
  output logic ring_reset,

  // CROSSING RESETS
  output logic rx_reset_mac,        // mac_rx_fifo
  output logic rx_reset_core,
  output logic tx_reset_core,       // mac_tx_fifo
  output logic tx_reset_mac,
  output logic fabric_reset_core,   // payload_buffer, read_buffer, AXI request and response
  output logic fabric_reset_fab,
  output logic access_reset_ring,   // ring_node to register_file
  output logic access_reset_core
);

  // SYNCHRONIZERS
  logic core_synced_n;
  logic mac_synced_n;
  logic fab_synced_n;
  logic ring_synced_n;

  reset_sync u_reset_core (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_synced_n)
  );

  reset_sync u_reset_mac (
    .clk        (mac_clk),
    .rst_n      (rst_mac_n),
    .test_mode  (test_mode),
    .rst_sync_n (mac_synced_n)
  );

  reset_sync u_reset_fab (
    .clk        (fab_clk),
    .rst_n      (rst_fab_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_synced_n)
  );

  reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_synced_n)
  );

  // CROSSING HANDSHAKES
  // A domain leaves reset only after each of its crossings has seen its
  // request, so its logic never runs beside a crossing half that has yet to
  // go into reset.
  logic rx_core_pending;
  logic rx_mac_pending;
  logic tx_core_pending;
  logic tx_mac_pending;
  logic fabric_core_pending;
  logic fabric_fab_pending;
  logic access_core_pending;
  logic access_ring_pending;
  logic access_half_ring;

  reset_handshake u_rx_handshake (
    .test_mode         (test_mode),
    .near_clk          (core_clk),
    .near_domain_reset (!core_synced_n),
    .near_hold         (1'b0),
    .near_reset        (rx_reset_core),
    .near_pending      (rx_core_pending),
    .far_clk           (mac_clk),
    .far_domain_reset  (!mac_synced_n),
    .far_hold          (1'b0),
    .far_reset         (rx_reset_mac),
    .far_pending       (rx_mac_pending)
  );

  reset_handshake u_tx_handshake (
    .test_mode         (test_mode),
    .near_clk          (core_clk),
    .near_domain_reset (!core_synced_n),
    .near_hold         (1'b0),
    .near_reset        (tx_reset_core),
    .near_pending      (tx_core_pending),
    .far_clk           (mac_clk),
    .far_domain_reset  (!mac_synced_n),
    .far_hold          (1'b0),
    .far_reset         (tx_reset_mac),
    .far_pending       (tx_mac_pending)
  );

  // The fabric half stays in reset, and holds the core half there, until
  // fabric_port has finished the bursts that a core reset left owed.
  reset_handshake u_fabric_handshake (
    .test_mode         (test_mode),
    .near_clk          (core_clk),
    .near_domain_reset (!core_synced_n),
    .near_hold         (1'b0),
    .near_reset        (fabric_reset_core),
    .near_pending      (fabric_core_pending),
    .far_clk           (fab_clk),
    .far_domain_reset  (!fab_synced_n),
    .far_hold          (fab_drain_busy),
    .far_reset         (fabric_reset_fab),
    .far_pending       (fabric_fab_pending)
  );

  reset_handshake u_access_handshake (
    .test_mode         (test_mode),
    .near_clk          (core_clk),
    .near_domain_reset (!core_synced_n),
    .near_hold         (1'b0),
    .near_reset        (access_reset_core),
    .near_pending      (access_core_pending),
    .far_clk           (ring_clk),
    .far_domain_reset  (!ring_synced_n),
    .far_hold          (1'b0),
    .far_reset         (access_half_ring),
    .far_pending       (access_ring_pending)
  );

  // The ring has no ready, so the node leaves reset with its own synchronizer, on the second
  // ring_clk edge after rst_ring_n rises. Only its half of the access crossing waits for the
  // acknowledge, which ends by the sixth edge, and an access starts no earlier than the seventh.
  assign access_reset_ring = access_half_ring || access_ring_pending;

  // DOMAIN RESETS
  assign core_reset = !core_synced_n || rx_core_pending || tx_core_pending || fabric_core_pending || access_core_pending;
  assign mac_reset = !mac_synced_n || rx_mac_pending || tx_mac_pending;
  assign fab_reset = !fab_synced_n || fabric_fab_pending;
  assign ring_reset = !ring_synced_n;

endmodule
