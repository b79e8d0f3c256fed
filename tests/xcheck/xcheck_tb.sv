module xcheck_tb;

  localparam int CHECK_CYCLES = 400;

  // CLOCKS
  logic core_clk = 0;
  logic mac_clk = 0;
  logic fab_clk = 0;
  logic ring_clk = 0;

  initial begin
    #0.113;
    forever #0.48485 core_clk = ~core_clk;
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

  // PORTS
  logic         rst_core_n = 0;
  logic         rst_mac_n = 0;
  logic         rst_fab_n = 0;
  logic         rst_ring_n = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mac_rx_valid = 0;
  logic         mac_rx_ready;
  logic [127:0] mac_rx_data = '0;
  logic [15:0]  mac_rx_keep = '0;
  logic         mac_rx_last = 0;
  logic         mac_rx_error = 0;
  logic         mac_tx_valid;
  logic         mac_tx_ready = 1;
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
  logic         axi_awready = 1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1;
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
  logic         axi_arready = 1;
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

  // CONTROL OUTPUTS BY DOMAIN
  logic [3:0] mac_controls;
  logic [5:0] fab_controls;
  logic [0:0] ring_controls;

  assign mac_controls = {mac_rx_ready, mac_tx_valid, mac_tx_last, mac_tx_error};
  assign fab_controls = {axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_bready, axi_rready};
  assign ring_controls = ring_out_valid;

  string mac_names[4] = '{"mac_rx_ready", "mac_tx_valid", "mac_tx_last", "mac_tx_error"};
  string fab_names[6] = '{"axi_awvalid", "axi_wvalid", "axi_wlast", "axi_arvalid", "axi_bready", "axi_rready"};
  string ring_names[1] = '{"ring_out_valid"};

  // CHECK WINDOWS
  // Each domain's outputs are judged from the first release of its reset pin to the end, on the
  // falling edge, away from the registers' rising edge. since[] counts clock cycles from the last
  // release of each pin.
  localparam int CORE = 0, MAC = 1, FAB = 2, RING = 3;
  string domains [4] = '{"core", "mac", "fab", "ring"};
  bit mac_checking = 0;
  bit fab_checking = 0;
  bit ring_checking = 0;
  int since [4];
  int checked [4];
  int unknown_samples = 0;
  bit reported [string];

  function automatic void judge(string names[], logic [15:0] values, int width, string domain);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      string name = names[width - 1 - bit_index];
      if ($isunknown(values[bit_index])) begin
        unknown_samples++;
        if (!reported.exists(name)) begin
          reported[name] = 1;
          $error("XCHECK %s is %b at %t, %s domain", name, values[bit_index], $realtime, domain);
        end
      end
    end
  endfunction

  always @(negedge core_clk)
    since[CORE]++;

  always @(negedge mac_clk) begin
    since[MAC]++;
    if (mac_checking) begin
      judge(mac_names, 16'(mac_controls), 4, "mac");
      checked[MAC]++;
    end
  end

  always @(negedge fab_clk) begin
    since[FAB]++;
    if (fab_checking) begin
      judge(fab_names, 16'(fab_controls), 6, "fab");
      checked[FAB]++;
    end
  end

  always @(negedge ring_clk) begin
    since[RING]++;
    if (ring_checking) begin
      judge(ring_names, 16'(ring_controls), 1, "ring");
      checked[RING]++;
    end
  end

  task automatic falling_edge(int domain);
    case (domain)
      CORE: @(negedge core_clk);
      MAC: @(negedge mac_clk);
      FAB: @(negedge fab_clk);
      default: @(negedge ring_clk);
    endcase
  endtask

  task automatic drive_reset(int domain, logic level);
    case (domain)
      CORE: rst_core_n = level;
      MAC: rst_mac_n = level;
      FAB: rst_fab_n = level;
      default: rst_ring_n = level;
    endcase
  endtask

  task automatic release_reset(int domain);
    falling_edge(domain);
    drive_reset(domain, 1);
    since[domain] = 0;
    mac_checking |= domain == MAC;
    fab_checking |= domain == FAB;
    ring_checking |= domain == RING;
  endtask

  // RESET SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // The design must start unknown, or the check proves nothing.
    #0.05;
    if (!$isunknown({mac_controls, fab_controls, ring_controls}))
      $error("XCHECK FAIL the control outputs are known before any clock edge");

    // All four resets from time 0, released one pin at a time
    #199.95;
    release_reset(FAB);
    #100;
    release_reset(MAC);
    #100;
    release_reset(CORE);
    #100;
    release_reset(RING);
    wait (since[CORE] >= CHECK_CYCLES && since[MAC] >= CHECK_CYCLES && since[FAB] >= CHECK_CYCLES
          && since[RING] >= CHECK_CYCLES);
    $display("XCHECK all resets released, %0d unknown samples so far", unknown_samples);

    // Each reset alone, for 20 cycles of its clock
    foreach (domains[domain]) begin
      falling_edge(domain);
      drive_reset(domain, 0);
      repeat (20) falling_edge(domain);
      release_reset(domain);
      wait (since[domain] >= CHECK_CYCLES);
      $display("XCHECK %s reset alone, %0d unknown samples so far", domains[domain], unknown_samples);
    end

    $display("XCHECK samples: mac %0d, fab %0d, ring %0d cycles", checked[MAC], checked[FAB], checked[RING]);
    $display("XCHECK %0d unknown samples on %0d of 11 control outputs", unknown_samples, reported.num());
    if (unknown_samples == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #40000;
    $error("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
