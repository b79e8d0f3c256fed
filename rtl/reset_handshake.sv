// Reset request and acknowledge between the two halves of one clock crossing.
module reset_handshake (
  input  logic test_mode,

  // NEAR SIDE
  input  logic near_clk,
  input  logic near_domain_reset,   // synchronized reset of the near domain
  input  logic near_hold,           // keeps both halves in reset while the near half is
  output logic near_reset,          // near half of the crossing
  output logic near_pending,        // request not yet acknowledged

  // FAR SIDE
  input  logic far_clk,
  input  logic far_domain_reset,
  input  logic far_hold,
  output logic far_reset,
  output logic far_pending
);

  // NEAR REQUEST
  logic near_request;
  logic near_request_out;
  logic near_acknowledge;           // far request seen
  logic near_acknowledge_seen;      // far side has seen the near request
  logic far_request;
  logic far_request_out;
  logic far_acknowledge;
  logic far_acknowledge_seen;

  // A request is held until the other side has acknowledged it.
  always_ff @(posedge near_clk) begin
    near_request <= near_domain_reset || (near_request && !near_acknowledge_seen);
    near_request_out <= near_domain_reset || (near_request && !near_acknowledge_seen) || (near_hold && near_reset);
  end

  sync_2ff u_near_acknowledge (
    .clk      (near_clk),
    .data_in  (far_request_out),
    .data_out (near_acknowledge)
  );

  sync_2ff u_near_acknowledge_seen (
    .clk      (near_clk),
    .data_in  (far_acknowledge),
    .data_out (near_acknowledge_seen)
  );

  assign near_reset = !test_mode && (near_acknowledge || near_acknowledge_seen);
  assign near_pending = !test_mode && near_request && !near_acknowledge_seen;

  // FAR REQUEST
  always_ff @(posedge far_clk) begin
    far_request <= far_domain_reset || (far_request && !far_acknowledge_seen);
    far_request_out <= far_domain_reset || (far_request && !far_acknowledge_seen) || (far_hold && far_reset);
  end

  sync_2ff u_far_acknowledge (
    .clk      (far_clk),
    .data_in  (near_request_out),
    .data_out (far_acknowledge)
  );

  sync_2ff u_far_acknowledge_seen (
    .clk      (far_clk),
    .data_in  (near_acknowledge),
    .data_out (far_acknowledge_seen)
  );

  assign far_reset = !test_mode && (far_acknowledge || far_acknowledge_seen);
  assign far_pending = !test_mode && far_request && !far_acknowledge_seen;

endmodule
