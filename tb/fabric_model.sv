module fabric_model (
  input  logic         fab_clk,
  input  logic         rst_fab_n,
  input  logic [3:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  import reference_model::*;
  import bench_state::*;

  localparam int WRITE_RESPONSE_CYCLES = 4;

  // Words past read_buffer that the sink has not seen yet: the encapsulator's
  // pipeline, mac_tx_fifo and its output register.
  localparam int READ_ROOM_SLACK = 12;

  typedef struct {
    logic [47:0] address;
    int          beats;
    longint      ready_cycle;
  } read_burst_t;

  typedef struct {
    logic [47:0] address;
    int          beats;
    int          received;
    int          core_resets;
    bit          failed;
  } write_burst_t;

  typedef struct {
    logic [1:0]  response;
    longint      ready_cycle;
    logic [47:0] address;
    int          beats;
  } write_response_t;

  // STATE
  read_burst_t     reads[$];
  write_burst_t    writes[$];
  write_response_t responses[$];
  int              read_beat;
  int              pause_left;
  longint          cycle;
  int              reset_cycles;
  bit              released;
  int              release_cycles;
  int              writes_open;
  int              read_beats_owed;
  bit              previous_awwait;
  bit              previous_wwait;
  bit              previous_arwait;
  logic [63:0]     previous_aw;
  logic [144:0]    previous_w;
  logic [63:0]     previous_ar;

  initial begin
    pause_left = 0;
    read_beat = 0;
    cycle = 0;
    reset_cycles = 0;
    released = 0;
    release_cycles = 0;
    writes_open = 0;
    read_beats_owed = 0;
    previous_awwait = 0;
    previous_wwait = 0;
    previous_arwait = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  function automatic bit ready_draw(int channel);
    case (fabric_ready_pattern)
      0: return 1;
      1: return ($urandom % 3) != 0;
      2: return channel != 1 || ($urandom % 4) == 0;
      4: return channel != 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit address_slverr(logic [47:0] address, int beats);
    for (int beat = 0; beat < beats; beat++)
      if (slverr_words.exists(address[47:4] + 44'(beat)))
        return 1;
    return 0;
  endfunction

  function automatic void check_burst(string channel, logic [3:0] id, logic [47:0] address,
                                      logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    if (id !== 4'd0)
      fail($sformatf("%s ID %0h, every burst uses ID 0", channel, id));
    if (size !== 3'd4)
      fail($sformatf("%s size %0d, expected 4 (16 bytes)", channel, size));
    if (burst !== 2'd1)
      fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (address[3:0] !== 4'd0)
      fail($sformatf("%s address %012h is not 16-byte aligned", channel, address));
    if (length > 8'd63)
      fail($sformatf("%s length %0d beats, more than 1 KB", channel, int'(length) + 1));
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096)
      fail($sformatf("%s %012h of %0d beats crosses a 4 KB boundary", channel, address, int'(length) + 1));
  endfunction

  always @(posedge fab_clk) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    cycle++;

    if (!rst_fab_n) begin
      release_cycles = 0;
      reset_cycles++;
      // A random start may leave the synchronizer released until the first edge, so the
      // power-on reset is judged one edge later than a reset that falls during the run.
      if (reset_cycles >= (released ? 2 : 3) && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_arvalid === 1'b1))
        fail("an AXI valid is high while the fab reset is asserted");
      reads.delete();
      writes.delete();
      responses.delete();
      unconfirmed_words.delete();
      read_beat = 0;
      fabric_read_paused = 0;
      writes_open = 0;
      read_beats_owed = 0;
      previous_awwait = 0;
      previous_wwait = 0;
      previous_arwait = 0;
      fabric_reads_pending = 0;
      fabric_bursts_open = 0;
      fabric_responses_pending = 0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      reset_cycles = 0;
      released = 1;
      release_cycles++;
      if (release_cycles <= 2 && cycle > 4 &&
          (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_arvalid === 1'b1))
        fail("an AXI valid is high in the first cycle after the fab reset");

      // valid held with stable payload until ready
      if (previous_awwait && (axi_awvalid !== 1'b1 ||
          {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} !== previous_aw[62:0]))
        fail("AW changed or fell before axi_awready");
      if (previous_wwait && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== previous_w))
        fail("W changed or fell before axi_wready");
      if (previous_arwait && (axi_arvalid !== 1'b1 ||
          {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} !== previous_ar[62:0]))
        fail("AR changed or fell before axi_arready");

      aw_taken = axi_awvalid === 1'b1 && axi_awready;
      w_taken = axi_wvalid === 1'b1 && axi_wready;
      ar_taken = axi_arvalid === 1'b1 && axi_arready;

      // READ ADDRESS
      if (ar_taken) begin
        read_burst_t burst;
        check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        burst.address = axi_araddr;
        burst.beats = int'(axi_arlen) + 1;
        burst.ready_cycle = cycle + (axi_araddr == fabric_slow_address ? fabric_slow_ns : fabric_read_latency_ns) - 1;
        reads.push_back(burst);
        fabric_read_addresses.push_back(axi_araddr);
        if (verbose)
          $display("%0.3f fabric AR %012h beats %0d", $realtime, axi_araddr, burst.beats);
        read_beats_owed += burst.beats;
        if (reads.size() > AXI_OUTSTANDING)
          fail($sformatf("%0d reads outstanding, at most %0d", reads.size(), AXI_OUTSTANDING));
        if (read_beats_owed > READ_BUFFER_WORDS)
          fail($sformatf("%0d read beats owed, read_buffer holds %0d", read_beats_owed, READ_BUFFER_WORDS));
      end

      // WRITE ADDRESS
      if (aw_taken) begin
        write_burst_t burst;
        check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        burst.address = axi_awaddr;
        burst.beats = int'(axi_awlen) + 1;
        burst.received = 0;
        burst.core_resets = core_reset_count;
        burst.failed = address_slverr(axi_awaddr, burst.beats);
        writes.push_back(burst);
        fabric_write_addresses.push_back(axi_awaddr);
        for (int beat = 0; beat < burst.beats; beat++)
          unconfirmed_words[axi_awaddr[47:4] + 44'(beat)]++;
        if (verbose)
          $display("%0.3f fabric AW %012h beats %0d", $realtime, axi_awaddr, burst.beats);
        writes_open++;
        if (writes_open > AXI_OUTSTANDING)
          fail($sformatf("%0d writes outstanding, at most %0d", writes_open, AXI_OUTSTANDING));
      end

      // WRITE DATA
      // The model takes W only for an accepted AW, and the engine may offer W
      // only behind an AW that it has offered.
      if (axi_wvalid === 1'b1 && writes.size() == 0 && axi_awvalid !== 1'b1)
        fail("W offered with no AW offered before it");
      if (w_taken) begin
        if (writes.size() == 0)
          fail("W beat with no AW before it");
        else begin
          logic [43:0] index;
          index = writes[0].address[47:4] + 44'(writes[0].received);
          if (axi_wstrb === 16'hFFFF) begin
            if (!writes[0].failed)
              fabric_memory[index] = axi_wdata;
          end else if (axi_wstrb === 16'h0000) begin
            fabric_zero_strobe_beats++;
            if (writes[0].core_resets == core_reset_count)
              fail("axi_wstrb zero with no core reset since the burst's AW");
          end else
            fail($sformatf("axi_wstrb %04h, expected all ones or zero", axi_wstrb));
          if (verbose)
            $display("%0.3f fabric W %012h strobe %04h last %0b data %032h", $realtime,
                     writes[0].address + 48'(16 * writes[0].received), axi_wstrb, axi_wlast, axi_wdata);
          writes[0].received++;
          if (axi_wlast !== (writes[0].received == writes[0].beats))
            fail($sformatf("axi_wlast %b on beat %0d of %0d", axi_wlast, writes[0].received, writes[0].beats));
          if (writes[0].received == writes[0].beats) begin
            write_response_t response;
            response.response = writes[0].failed ? 2'b10 : 2'b00;
            response.ready_cycle = cycle + WRITE_RESPONSE_CYCLES;
            response.address = writes[0].address;
            response.beats = writes[0].beats;
            responses.push_back(response);
            void'(writes.pop_front());
          end
        end
      end

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready === 1'b1) begin
        for (int beat = 0; beat < responses[0].beats; beat++) begin
          logic [43:0] index;
          index = responses[0].address[47:4] + 44'(beat);
          unconfirmed_words[index]--;
          if (unconfirmed_words[index] == 0)
            unconfirmed_words.delete(index);
        end
        void'(responses.pop_front());
        writes_open--;
      end else if (axi_bvalid && release_cycles > 4)
        fail("axi_bready low with a write response offered");

      // READ DATA
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_beat++;
        read_beats_owed--;
        read_beats_delivered++;
        if (reads[0].beats == MAXIMUM_PAYLOAD / 16)
          long_read_beats_delivered++;
        if (read_beat == reads[0].beats) begin
          fabric_read_done_time = $realtime;
          fabric_read_done_address = reads[0].address;
          fabric_read_done_response = axi_rresp;
          fabric_reads_done++;
          if (reads[0].address == fabric_slow_address)
            fabric_slow_done = 1;
          void'(reads.pop_front());
          read_beat = 0;
          fabric_read_paused = 0;
        end else if (fabric_pause_after_beats != 0 && read_beat == fabric_pause_after_beats) begin
          fabric_read_paused = 1;
          pause_left = fabric_pause_cycles;
        end
      end else if (axi_rvalid && release_cycles > 4)
        fail("axi_rready low with read data offered");
      if (fabric_read_paused) begin
        if (pause_left == 0)
          fabric_read_paused = 0;
        else
          pause_left--;
      end

      previous_awwait = axi_awvalid === 1'b1 && !axi_awready;
      previous_wwait = axi_wvalid === 1'b1 && !axi_wready;
      previous_arwait = axi_arvalid === 1'b1 && !axi_arready;
      previous_aw = {1'b0, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      previous_w = {axi_wdata, axi_wstrb, axi_wlast};
      previous_ar = {1'b0, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

      if (fabric_check_room &&
          read_beats_owed + read_beats_delivered - data_words_sent > READ_BUFFER_WORDS + READ_ROOM_SLACK)
        fail($sformatf("%0d read beats owed or not yet sent, read_buffer holds %0d",
                       read_beats_owed + read_beats_delivered - data_words_sent, READ_BUFFER_WORDS));

      fabric_reads_pending = reads.size();
      fabric_bursts_open = writes.size();
      fabric_responses_pending = responses.size();

      // NEXT OUTPUTS
      axi_awready <= ready_draw(0);
      axi_wready <= ready_draw(1) && writes.size() != 0;
      axi_arready <= ready_draw(2);

      if (responses.size() != 0 && responses[0].ready_cycle <= cycle && !fabric_hold_writes) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= responses[0].response;
        axi_bid <= 4'd0;
      end else
        axi_bvalid <= 1'b0;

      if (reads.size() != 0 && reads[0].ready_cycle <= cycle && !fabric_hold_reads && !fabric_read_paused) begin
        logic [43:0] index;
        index = reads[0].address[47:4] + 44'(read_beat);
        axi_rvalid <= 1'b1;
        axi_rid <= 4'd0;
        axi_rdata <= fabric_word(index);
        axi_rresp <= slverr_words.exists(index) ? 2'b10 : 2'b00;
        axi_rlast <= read_beat == reads[0].beats - 1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

endmodule
