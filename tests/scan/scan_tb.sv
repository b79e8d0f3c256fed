module scan_tb;

  import scan_chains::*;

  localparam int WALK_GAP = 16;    // zeros either side of the walking 1
  localparam int PRBS_EXTRA = 64;  // pseudo-random bits beyond the chain's length

  // CLOCKS
  // Shift runs every clock pin at 100 MHz. The phases differ, so no two domains share an edge.
  logic core_clk = 0;
  logic mac_clk = 0;
  logic fab_clk = 0;
  logic ring_clk = 0;

  initial begin
    #1.113;
    forever #5.0 core_clk = ~core_clk;
  end

  initial begin
    #2.371;
    forever #5.0 mac_clk = ~mac_clk;
  end

  initial begin
    #3.229;
    forever #5.0 fab_clk = ~fab_clk;
  end

  initial begin
    #4.777;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic         rst_core_n = 1;
  logic         rst_mac_n = 1;
  logic         rst_fab_n = 1;
  logic         rst_ring_n = 1;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         mac_rx_valid = 0;
  logic         mac_rx_ready;
  logic [127:0] mac_rx_data = '0;
  logic [15:0]  mac_rx_keep = '0;
  logic         mac_rx_last = 0;
  logic         mac_rx_error = 0;
  logic         mac_tx_valid;
  logic         mac_tx_ready = 0;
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
  logic         axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  gibbon_toe dut (.*);

  // CHAINS
  logic [7:0] chain_clocks;
  string clock_names [8] = '{"core_clk", "core_clk", "core_clk", "core_clk", "core_clk", "mac_clk", "fab_clk", "ring_clk"};
  bit done [8];
  bit flushed [8];
  int mismatches [8];
  int failed = 0;

  assign chain_clocks = {ring_clk, fab_clk, mac_clk, {5{core_clk}}};

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    bit stream [];
    int edges = 0;
    int checked = 0;
    bit expected;
    logic [22:0] prbs = 23'h5A5A5 + 23'(chain);

    // PATTERN
    // A walking 1 between zeros, then a PRBS-23 run longer than the chain.
    initial begin
      stream = new [2 * WALK_GAP + 1 + LENGTH[chain] + PRBS_EXTRA];
      foreach (stream[index]) begin
        if (index < 2 * WALK_GAP + 1) begin
          stream[index] = (index == WALK_GAP);
        end else begin
          stream[index] = prbs[22];
          prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        end
      end
      scan_in[chain] = stream[0];
    end

    always @(posedge chain_clocks[chain])
      edges <= edges + 1;

    // The bit driven before edge k leaves the last flop at edge k + LENGTH - 1, so it is sampled
    // at the falling edge after LENGTH rising edges.
    // The chain must hold unknowns until the pattern has flushed them, or the start was not four-state.
    always @(negedge chain_clocks[chain]) begin
      if (edges == 1)
        flushed[chain] = !$isunknown(scan_out[chain]);
      if (!done[chain]) begin
        if (edges >= LENGTH[chain]) begin
          expected = stream[edges - LENGTH[chain]] ^ INVERSIONS[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("SCAN chain %0d bit %0d: scan_out %b, expected %b", chain, edges - LENGTH[chain],
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
          checked++;
        end
        if (checked == stream.size())
          done[chain] = 1;
        else
          scan_in[chain] <= edges < stream.size() ? stream[edges] : 1'b0;
      end
    end

    initial begin
      if (CLOCK[chain] != clock_names[chain])
        $fatal(1, "SCAN chain %0d is on %s in the chain report, not %s", chain, CLOCK[chain], clock_names[chain]);
      wait (done[chain]);
      if (flushed[chain]) begin
        $display("SCAN chain %0d scan_out was known before the chain was flushed", chain);
        mismatches[chain]++;
      end
      $display("SCAN chain %0d on %s, %0d flops, %0d inversions: %0d bits checked, %0d mismatches", chain,
               CLOCK[chain], LENGTH[chain], INVERSIONS[chain], checked, mismatches[chain]);
    end
  end

  // VERDICT
  initial begin
    wait (done.and());
    #1;
    foreach (mismatches[chain])
      failed += mismatches[chain] != 0;
    $display("SCAN %0d passed, %0d failed", 8 - failed, failed);
    if (failed)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  initial begin
    #200000;
    $error("SCAN FAIL watchdog");
    $finish;
  end

endmodule
