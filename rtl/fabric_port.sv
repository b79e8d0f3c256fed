// AXI4 master on fab_clk with the request and response crossings.
module fabric_port (
  // FABRIC CLOCK AND RESETS
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         reset_fab,          // fabric half of the crossings
  output logic         drain_busy,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         clk_command,
  input  logic         reset_core,         // core half of the crossings
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [47:0]  request_address,
  input  logic [5:0]   request_beats,      // beats - 1
  output logic         response_valid,
  input  logic         response_ready,
  output logic         response_write,
  output logic         response_error,

  // PAYLOAD BUFFER
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [127:0] payload_data,

  // READ BUFFER
  output logic         beat_valid,
  output logic [127:0] beat_data,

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,            // ignored, one ID
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_rid,            // ignored, one ID
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // CONSTANT FIELDS
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // The fabric half of the crossings is in reset while the fabric is not
  // during a core reset. Bursts already started are finished then.
  logic draining;

  assign draining = reset_fab && !fab_reset;

  // REQUEST CROSSING
  logic        fifo_valid;
  logic        fifo_ready;
  logic [54:0] fifo_word;

  crossing_fifo #(
    .WIDTH (55),
    .DEPTH (4)
  ) u_request_crossing (
    .write_clk      (clk_command),
    .write_sync_clk (core_clk),
    .write_reset    (reset_core),
    .write_valid    (request_valid),
    .write_ready    (request_ready),
    .write_data     ({request_write, request_address, request_beats}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_count    (),
    .read_clk       (fab_clk),
    .read_sync_clk  (fab_clk),
    .read_reset     (reset_fab),
    .read_valid     (fifo_valid),
    .read_ready     (fifo_ready),
    .read_data      (fifo_word),
    .read_count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // STAGED REQUEST
  logic        staged_valid;
  logic        staged_write;
  logic [47:0] staged_address;
  logic [5:0]  staged_beats;         // beats - 1 of the next burst
  logic        staged_split;         // a second burst follows in the next page
  logic [5:0]  staged_rest;          // beats - 1 of that second burst
  logic        staged_take;
  logic [3:0]  reads_outstanding;
  logic [3:0]  writes_outstanding;
  logic [3:0]  burst_count;
  logic        address_free;
  logic        write_address_free;

  assign fifo_ready = !staged_valid;
  // An address register is loaded only when empty, one request in two
  // cycles, so the AXI readies stop at their own valid flops.
  assign address_free = !axi_arvalid;
  assign write_address_free = !axi_awvalid;
  assign staged_take = staged_valid && (staged_write ? write_address_free && writes_outstanding != 4'd8 && burst_count != 4'd8 : address_free && reads_outstanding != 4'd8);

  // 4 KB PAGE SPLIT
  // A block is 16-byte aligned and at most 64 beats, so it crosses at most
  // one 4 KB boundary. The carry of page offset plus beats - 1 marks the
  // crossing. The first burst then runs to the end of its page and the
  // second starts the next page with the remaining beats.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] page_end;              // bits 7:6 unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign page_end = {1'b0, fifo_word[17:10]} + {3'b000, fifo_word[5:0]};

  always_ff @(posedge fab_clk) begin
    if (reset_fab) begin
      staged_valid <= 1'b0;
    end else if (fifo_valid && fifo_ready) begin
      staged_valid <= 1'b1;
      staged_write <= fifo_word[54];
      staged_address <= fifo_word[53:6];
      staged_split <= page_end[8];
      staged_beats <= page_end[8] ? ~fifo_word[15:10] : fifo_word[5:0];
      staged_rest <= page_end[5:0];
    end else if (staged_take && staged_split) begin
      staged_split <= 1'b0;
      staged_address <= {staged_address[47:12] + 36'd1, 12'd0};
      staged_beats <= staged_rest;
    end else if (staged_take) begin
      staged_valid <= 1'b0;
    end
  end

  // READ ADDRESS
  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      axi_arvalid <= 1'b0;
    else if (staged_take && !staged_write)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      axi_arlen <= 8'd0;
    else if (staged_take && !staged_write)
      axi_arlen <= {2'b00, staged_beats};
  end

  always_ff @(posedge fab_clk) begin
    if (staged_take && !staged_write)
      axi_araddr <= staged_address;
  end

  // WRITE ADDRESS
  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      axi_awvalid <= 1'b0;
    else if (staged_take && staged_write)
      axi_awvalid <= 1'b1;
    else if (axi_awready)
      axi_awvalid <= 1'b0;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      axi_awlen <= 8'd0;
    else if (staged_take && staged_write)
      axi_awlen <= {2'b00, staged_beats};
  end

  always_ff @(posedge fab_clk) begin
    if (staged_take && staged_write)
      axi_awaddr <= staged_address;
  end

  // WRITE BURSTS IN ADDRESS ORDER
  logic [5:0] burst_beats [8];
  logic [2:0] burst_head;
  logic [2:0] burst_tail;
  logic [5:0] beat_index;
  logic       burst_push;
  logic       beat_load;
  logic       beat_last;
  logic       skid_valid;

  assign burst_push = staged_take && staged_write;
  // The head burst's length is copied into a register, so a burst starts a
  // cycle after it reaches the head.
  logic [5:0] head_beats;
  logic       head_settled;

  assign beat_last = beat_index == head_beats;
  assign beat_load = burst_count != 4'd0 && head_settled && !skid_valid && (payload_valid || draining);

  always_ff @(posedge fab_clk) begin
    head_beats <= burst_beats[burst_head];
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      head_settled <= 1'b0;
    else
      head_settled <= !(beat_load && beat_last) && !(burst_push && burst_tail == burst_head);
  end
  assign payload_ready = beat_load && !draining;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      burst_head <= 3'd0;
      burst_tail <= 3'd0;
      burst_count <= 4'd0;
      beat_index <= 6'd0;
    end else begin
      if (burst_push) begin
        burst_beats[burst_tail] <= staged_beats;
        burst_tail <= burst_tail + 3'd1;
      end
      if (beat_load) begin
        if (beat_last) begin
          beat_index <= 6'd0;
          burst_head <= burst_head + 3'd1;
        end else begin
          beat_index <= beat_index + 6'd1;
        end
      end
      if (burst_push && !(beat_load && beat_last))
        burst_count <= burst_count + 4'd1;
      else if (beat_load && beat_last && !burst_push)
        burst_count <= burst_count - 4'd1;
    end
  end

  // WRITE DATA
  // A skid register behind the output register keeps axi_wready out of the
  // burst and payload logic.
  logic         write_free;
  logic [127:0] skid_data;
  logic         skid_strobe;
  logic         skid_last;
  logic         strobe_on;

  assign axi_wstrb = {16{strobe_on}};

  assign write_free = !axi_wvalid || axi_wready;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (write_free) begin
      axi_wvalid <= skid_valid || beat_load;
      skid_valid <= 1'b0;
    end else if (beat_load) begin
      skid_valid <= 1'b1;
    end
  end

  // Strobe and last are reset, so no control output is unknown
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      strobe_on <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (write_free && skid_valid) begin
      strobe_on <= skid_strobe;
      axi_wlast <= skid_last;
    end else if (write_free && beat_load) begin
      strobe_on <= !draining;
      axi_wlast <= beat_last;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (write_free && skid_valid)
      axi_wdata <= skid_data;
    else if (write_free && beat_load)
      axi_wdata <= draining ? 128'd0 : payload_data;
    if (!write_free && beat_load) begin
      skid_data <= draining ? 128'd0 : payload_data;
      skid_strobe <= !draining;
      skid_last <= beat_last;
    end
  end

  // RESPONSE PINS
  logic        read_beat_valid;
  logic        read_beat_last;
  logic        read_beat_error;
  logic        write_response_valid;
  logic        write_response_error;
  logic        read_error;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      read_beat_valid <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
      read_beat_valid <= axi_rvalid && axi_rready;
      write_response_valid <= axi_bvalid && axi_bready;
    end
  end

  // Captured every cycle, so the input valids stay off the enables
  always_ff @(posedge fab_clk) begin
    beat_data <= axi_rdata;
    read_beat_last <= axi_rlast;
    read_beat_error <= axi_rresp != 2'b00;
    write_response_error <= axi_bresp[1];
  end

  assign beat_valid = read_beat_valid && !reset_fab;

  // OUTSTANDING COUNTS
  // Kept through a core reset, so the drain knows what is still owed.
  logic read_done;

  assign read_done = read_beat_valid && read_beat_last;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      reads_outstanding <= 4'd0;
      writes_outstanding <= 4'd0;
    end else begin
      if (staged_take && !staged_write && !read_done)
        reads_outstanding <= reads_outstanding + 4'd1;
      else if (read_done && !(staged_take && !staged_write))
        reads_outstanding <= reads_outstanding - 4'd1;

      if (staged_take && staged_write && !write_response_valid)
        writes_outstanding <= writes_outstanding + 4'd1;
      else if (write_response_valid && !(staged_take && staged_write))
        writes_outstanding <= writes_outstanding - 4'd1;
    end
  end

  // BURSTS OF ONE BLOCK
  // Every burst in flight keeps a flag, set on the first burst of a split
  // block, so the two bursts complete to the core as one. The flags follow
  // the outstanding counts, in AXI order.
  logic       read_follows [8];
  logic       write_follows [8];
  logic [2:0] read_follow_head;
  logic [2:0] read_follow_tail;
  logic [2:0] write_follow_head;
  logic [2:0] write_follow_tail;
  logic       read_end;
  logic       write_end;
  logic       write_error;          // a B response of the block not OKAY

  assign read_end = read_done && !read_follows[read_follow_head];
  assign write_end = write_response_valid && !write_follows[write_follow_head];

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      read_follow_head <= 3'd0;
      read_follow_tail <= 3'd0;
      write_follow_head <= 3'd0;
      write_follow_tail <= 3'd0;
    end else begin
      if (staged_take && !staged_write) begin
        read_follows[read_follow_tail] <= staged_split;
        read_follow_tail <= read_follow_tail + 3'd1;
      end
      if (read_done)
        read_follow_head <= read_follow_head + 3'd1;

      if (staged_take && staged_write) begin
        write_follows[write_follow_tail] <= staged_split;
        write_follow_tail <= write_follow_tail + 3'd1;
      end
      if (write_response_valid)
        write_follow_head <= write_follow_head + 3'd1;
    end
  end

  // Errors gather over the bursts of a block. They also clear in the
  // crossing reset, because a core reset can cut a block after its first
  // burst, and that burst's error must not reach a later block.
  always_ff @(posedge fab_clk) begin
    if (fab_reset || reset_fab) begin
      read_error <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (read_end)
        read_error <= 1'b0;
      else if (read_beat_valid)
        read_error <= read_error || read_beat_error;

      if (write_end)
        write_error <= 1'b0;
      else if (write_response_valid)
        write_error <= write_error || write_response_error;
    end
  end

  assign drain_busy = reads_outstanding != 4'd0 || writes_outstanding != 4'd0 || axi_arvalid || axi_awvalid || axi_wvalid || skid_valid || burst_count != 4'd0;

  // RESPONSE CROSSINGS
  // Reads and writes complete through separate crossings, so a B response and
  // the last R beat of a read can both be passed on in one cycle.
  logic read_status_valid;
  logic read_status_ready;
  logic read_status_error;
  logic write_status_valid;
  logic write_status_ready;
  logic write_status_error;
  logic read_crossing_ready;
  logic write_crossing_ready;

  crossing_fifo #(
    .WIDTH (1),
    .DEPTH (8)
  ) u_read_response_crossing (
    .write_clk      (fab_clk),
    .write_sync_clk (fab_clk),
    .write_reset    (reset_fab),
    .write_valid    (read_end),
    .write_ready    (read_crossing_ready),
    .write_data     (read_error || read_beat_error),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_count    (),
    .read_clk       (clk_command),
    .read_sync_clk  (core_clk),
    .read_reset     (reset_core),
    .read_valid     (read_status_valid),
    .read_ready     (read_status_ready),
    .read_data      (read_status_error),
    .read_count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  crossing_fifo #(
    .WIDTH (1),
    .DEPTH (8)
  ) u_write_response_crossing (
    .write_clk      (fab_clk),
    .write_sync_clk (fab_clk),
    .write_reset    (reset_fab),
    .write_valid    (write_end),
    .write_ready    (write_crossing_ready),
    .write_data     (write_error || write_response_error),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_count    (),
    .read_clk       (clk_command),
    .read_sync_clk  (core_clk),
    .read_reset     (reset_core),
    .read_valid     (write_status_valid),
    .read_ready     (write_status_ready),
    .read_data      (write_status_error),
    .read_count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Read completions first, since they never wait for a reply slot
  assign response_valid = read_status_valid || write_status_valid;
  assign response_write = !read_status_valid;
  assign response_error = read_status_valid ? read_status_error : write_status_error;
  assign read_status_ready = response_ready && read_status_valid;
  assign write_status_ready = response_ready && !read_status_valid;

  // INVARIANTS
  // Checked only after each reset has been seen, because a random start state means nothing before it.
  // The crossing's reset half comes from synchronizers that start at random, so it counts only after
  // eight edges in a row.
  logic [7:0] crossing_reset_edges = 8'd0;
  logic       crossing_reset_seen = 1'b0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge fab_clk) begin
    crossing_reset_edges <= {crossing_reset_edges[6:0], reset_fab};
    if (&crossing_reset_edges)
      crossing_reset_seen <= 1'b1;
    if (fab_reset)
      reset_seen <= 1'b1;
    if (crossing_reset_seen && !reset_fab) begin
      assert (!read_end || read_crossing_ready);
      assert (!write_end || write_crossing_ready);
    end
    if (reset_seen && !fab_reset) begin
      assert (reads_outstanding <= 4'd8);
      assert (writes_outstanding <= 4'd8);
      assert (!read_done || reads_outstanding != 4'd0);
      assert (!(skid_valid && beat_load));
      assert (read_follow_tail - read_follow_head == reads_outstanding[2:0]);
      assert (write_follow_tail - write_follow_head == writes_outstanding[2:0]);
    end
  end

endmodule
