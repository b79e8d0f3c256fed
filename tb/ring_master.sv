module ring_master (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import reference_model::*;
  import bench_state::*;

  int     flits_sent;
  int     idle_left;
  int     send_edges;
  int     reset_cycles;
  bit     released;
  int     release_cycles;
  longint cycle;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    flits_sent = 0;
    idle_left = 0;
    send_edges = 0;
    reset_cycles = 0;
    released = 0;
    release_cycles = 0;
    cycle = 0;
  end

  // SEND PATH
  // The node takes flits from the third ring_clk edge after rst_ring_n
  // rises, so a message waiting at the release goes out on the second edge and
  // is there in the first cycle after the reset. A message cut by the reset is
  // lost.
  always @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_in_valid <= 1'b0;
      idle_left = 0;
      send_edges = 0;
      if (flits_sent != 0) begin
        ring_send_queue.delete();
        flits_sent = 0;
        ring_cut = 1;
      end
    end else if (send_edges < 1) begin
      send_edges++;
      ring_in_valid <= 1'b0;
    end else if (idle_left > 0) begin
      idle_left--;
      ring_in_valid <= 1'b0;
    end else if (ring_send_queue.size() != 0) begin
      ring_in_valid <= 1'b1;
      if (verbose)
        $display("%0.3f ring   in  %04h", $realtime, ring_send_queue[0]);
      ring_in_data <= ring_send_queue.pop_front();
      flits_sent++;
      if (ring_send_queue.size() == 0) begin
        flits_sent = 0;
        ring_last_sent_time = $realtime;
      end else
        idle_left = ring_idle_between;
    end else
      ring_in_valid <= 1'b0;
  end

  // RETURN PATH
  always @(posedge ring_clk) begin
    cycle++;
    if (!rst_ring_n) begin
      release_cycles = 0;
      reset_cycles++;
      // A random start may leave the synchronizer released until the first edge, so the
      // power-on reset is judged one edge later than a reset that falls during the run.
      if (reset_cycles >= (released ? 2 : 3) && ring_out_valid === 1'b1)
        fail("ring_out_valid high while the ring reset is asserted");
      ring_received.delete();
    end else begin
      reset_cycles = 0;
      released = 1;
      release_cycles++;
      if (ring_out_valid === 1'b1) begin
        if (release_cycles <= 2 && cycle > 2)
          fail("ring_out_valid high in the first cycle after the ring reset");
        else if (!ring_expecting || ring_received.size() >= 4)
          fail($sformatf("flit %04h on ring_out with no message on the ring", ring_out_data));
        if (verbose)
          $display("%0.3f ring   out %04h", $realtime, ring_out_data);
        ring_received.push_back(ring_out_data);
        ring_last_flit_time = $realtime;
      end
    end
  end

endmodule
