module gibbon_tb;

  import reference_model::*;
  import bench_state::*;
  import gibbon_runs::*;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic mac_clk = 0;
  logic fab_clk = 0;
  logic ring_clk = 0;
  logic rst_core_n;
  logic rst_mac_n;
  logic rst_fab_n;
  logic rst_ring_n;

  real core_half_ns = 0.48485;

  // Odd phase offsets keep the four clocks' edges apart.
  // Time steps are whole picoseconds, so each core_clk edge goes to the
  // picosecond nearest its exact time, and the period averages 969.7 ps.
  // A fixed half period would round to 970 ps and drift 20 cycles in 65536.
  initial begin
    real period;
    realtime edge_time;
    if ($value$plusargs("period_ns=%f", period))
      core_half_ns = period / 2.0;
    edge_time = 0.113;
    #0.113;
    forever begin
      edge_time += core_half_ns;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.371;
    forever #0.64 mac_clk = ~mac_clk;
  end

  initial begin
    #0.229;
    forever #0.5 fab_clk = ~fab_clk;
  end

  initial begin
    #1.777;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    core_cycles++;
    -> core_edge;
  end

  always @(posedge mac_clk)
    -> mac_edge;

  always @(posedge fab_clk)
    -> fab_edge;

  always @(posedge ring_clk)
    -> ring_edge;

  assign rst_core_n = core_reset_n;
  assign rst_mac_n = mac_reset_n;
  assign rst_fab_n = fab_reset_n;
  assign rst_ring_n = ring_reset_n;

  // DESIGN
  logic         mac_rx_valid;
  logic         mac_rx_ready;
  logic [127:0] mac_rx_data;
  logic [15:0]  mac_rx_keep;
  logic         mac_rx_last;
  logic         mac_rx_error;
  logic         mac_tx_valid;
  logic         mac_tx_ready;
  logic [127:0] mac_tx_data;
  logic [15:0]  mac_tx_keep;
  logic         mac_tx_last;
  logic         mac_tx_error;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_out;

  gibbon_toe dut (
    .core_clk       (core_clk),
    .mac_clk        (mac_clk),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .rst_core_n     (rst_core_n),
    .rst_mac_n      (rst_mac_n),
    .rst_fab_n      (rst_fab_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_ready   (mac_rx_ready),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_keep    (mac_rx_keep),
    .mac_rx_last    (mac_rx_last),
    .mac_rx_error   (mac_rx_error),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_ready   (mac_tx_ready),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_keep    (mac_tx_keep),
    .mac_tx_last    (mac_tx_last),
    .mac_tx_error   (mac_tx_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // MODELS
  host_model u_host (
    .mac_clk      (mac_clk),
    .rst_mac_n    (rst_mac_n),
    .rst_core_n   (rst_core_n),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_ready (mac_rx_ready),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_keep  (mac_rx_keep),
    .mac_rx_last  (mac_rx_last),
    .mac_rx_error (mac_rx_error)
  );

  mac_sink u_sink (
    .mac_clk      (mac_clk),
    .rst_mac_n    (rst_mac_n),
    .rst_core_n   (rst_core_n),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_ready (mac_tx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_keep  (mac_tx_keep),
    .mac_tx_last  (mac_tx_last),
    .mac_tx_error (mac_tx_error)
  );

  fabric_model u_fabric (
    .fab_clk     (fab_clk),
    .rst_fab_n   (rst_fab_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN CONTROL
  string   test_name;
  bit      finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d engine frames, %0d replayed, %0d ended with mac_tx_error, %0d commands answered, %0d notes",
             tx_frame_count, total_replays, aborted_frames, answered_commands, note_count);
    if (control_frames_closed != 0)
      $display("%0d ACK or NAK frames for connections already closed", control_frames_closed);
    $display("longest window lag %0.1f ns (%0.1f cycles), DATA_READ on a replaced window up to %0.1f ns",
             longest_window_lag, longest_window_lag / core_period_ns, longest_read_window_lag);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns && !finished)
      #1000;
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      finish_run();
    end
  end

  // Stop soon after the first failure, so that the log ends near the fault.
  initial begin
    if ($test$plusargs("keep_going"))
      wait (0);
    while (error_count == 0)
      #500;
    #2000;
    finish_run();
  end

  initial begin
    initialize();
    reset_model();
    core_period_ns = 2.0 * core_half_ns;
    window_lag_limit_ns = WINDOW_LAG_CYCLES * core_period_ns;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    runs::run(test_name);
    finish_run();
  end

endmodule
