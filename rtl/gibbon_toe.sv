// 100GbE block-storage transport engine for one Ethernet port.
module gibbon_toe #(
  parameter int MAC_FIFO_DEPTH = 8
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

endmodule
