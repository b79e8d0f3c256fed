// MAC transmit crossing from the transmit region into mac_clk.
module mac_tx_fifo #(
  parameter int DEPTH = 8
) (
  // CORE SIDE
  input  logic         core_clk,
  input  logic         clk_transmit,
  input  logic         core_reset,
  input  logic         tx_reset_core,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  input  logic [15:0]  tx_keep,
  input  logic         tx_last,
  input  logic         tx_error,
  output logic         tx_discard,
  output logic [$clog2(DEPTH + 1)-1:0] tx_count,   // words held, as the core side sees them

  // MAC SIDE
  input  logic         mac_clk,
  input  logic         mac_reset,
  input  logic         tx_reset_mac,
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [127:0] mac_tx_data,
  output logic [15:0]  mac_tx_keep,
  output logic         mac_tx_last,
  output logic         mac_tx_error
);

  localparam int WORD_WIDTH = 146;

  // CORE SIDE
  logic                   write_ready;
  logic                   write_valid;
  logic                   core_take;
  logic                   frame_continues;   // frame on tx open after this cycle
  logic                   core_frame_open;
  logic                   discard_tail;

  assign tx_discard = tx_reset_core || discard_tail;
  assign tx_ready = write_ready || tx_discard;
  assign write_valid = tx_valid && !tx_discard;
  assign core_take = tx_valid && tx_ready;
  assign frame_continues = core_take ? !tx_last : core_frame_open;

  // DISCARD TO FRAME END
  // A short MAC reset can release the core half while the encapsulator is
  // still in a frame. The rest of that frame is dropped up to its last word,
  // or the MAC would see it with no header.
  always_ff @(posedge clk_transmit) begin
    if (core_reset) begin
      core_frame_open <= 1'b0;
      discard_tail <= 1'b0;
    end else begin
      core_frame_open <= frame_continues;
      discard_tail <= frame_continues && (tx_reset_core || discard_tail);
    end
  end

  // CROSSING
  logic                   read_valid;
  logic                   read_ready;
  logic [WORD_WIDTH-1:0]  read_word;

  crossing_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk      (clk_transmit),
    .write_sync_clk (core_clk),
    .write_reset    (tx_reset_core),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_data     ({tx_error, tx_last, tx_keep, tx_data}),
    .write_count    (tx_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_clk       (mac_clk),
    .read_sync_clk  (mac_clk),
    .read_reset     (tx_reset_mac),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_data      (read_word),
    .read_count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // MAC OUTPUT REGISTERS
  // On a core reset alone the crossing half goes into reset under a frame
  // that the MAC has partly sent, so one last word with error ends it.
  logic output_free;
  logic frame_open;
  logic terminate;

  assign output_free = !mac_tx_valid || mac_tx_ready;
  assign read_ready = output_free && !tx_reset_mac;
  assign terminate = tx_reset_mac && frame_open && output_free;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      mac_tx_valid <= 1'b0;
      frame_open <= 1'b0;
    end else if (terminate) begin
      mac_tx_valid <= 1'b1;
      frame_open <= 1'b0;
    end else if (read_valid && read_ready) begin
      mac_tx_valid <= 1'b1;
      frame_open <= !read_word[144];
    end else if (mac_tx_ready) begin
      mac_tx_valid <= 1'b0;
    end
  end

  // Keep, last and error are reset, so no control output is unknown
  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      mac_tx_keep <= 16'h0000;
      mac_tx_last <= 1'b0;
      mac_tx_error <= 1'b0;
    end else if (terminate) begin
      mac_tx_keep <= 16'h0001;
      mac_tx_last <= 1'b1;
      mac_tx_error <= 1'b1;
    end else if (read_valid && read_ready) begin
      mac_tx_keep <= read_word[143:128];
      mac_tx_last <= read_word[144];
      mac_tx_error <= read_word[145];
    end
  end

  always_ff @(posedge mac_clk) begin
    if (terminate)
      mac_tx_data <= 128'd0;
    else if (read_valid && read_ready)
      mac_tx_data <= read_word[127:0];
  end

  // INVARIANTS
  // Checked only after the first MAC reset, because a random start state means nothing before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge mac_clk) begin
    if (mac_reset)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge mac_clk) disable iff (mac_reset || !reset_seen) mac_tx_valid && !mac_tx_ready |=> mac_tx_valid && $stable(mac_tx_last));

endmodule
