// Register ring node on ring_clk.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         access_reset,       // ring half of the access crossing

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // ACCESS TO REGISTER_FILE
  output logic         access_request,     // toggles once per access
  output logic         access_write,
  output logic [15:0]  access_address,
  output logic [31:0]  access_write_data,
  input  logic         access_done,        // toggles once per answer, core_clk
  input  logic [31:0]  access_read_data,
  input  logic         access_error
);

  localparam logic [1:0] STATE_RECEIVE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_SEND = 2'd2;

  // PIN REGISTERS
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_data <= ring_in_data;
  end

  // MESSAGE STATE
  logic [1:0]  state;
  logic [1:0]  flit_index;
  logic        addressed;
  logic        message_error;
  logic [31:0] message_data;
  logic        done_synced;
  logic        first_addressed;
  logic        answer_ready;

  sync_2ff u_done_sync (
    .clk      (ring_clk),
    .data_in  (access_done),
    .data_out (done_synced)
  );

  // Flit 0 with done clear and a hop count of zero is for this node
  assign first_addressed = !in_data[14] && in_data[7:0] == 8'd0;
  assign answer_ready = state == STATE_WAIT && (access_reset || done_synced == access_request);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= STATE_RECEIVE;
      flit_index <= 2'd0;
      addressed <= 1'b0;
      message_error <= 1'b0;
    end else begin
      case (state)
        STATE_RECEIVE: begin
          if (in_valid) begin
            flit_index <= flit_index + 2'd1;
            if (flit_index == 2'd0)
              addressed <= first_addressed;
            if (flit_index == 2'd3 && addressed) begin
              if (access_reset) begin
                message_error <= 1'b1;
                state <= STATE_SEND;
              end else begin
                state <= STATE_WAIT;
              end
            end
          end
        end
        STATE_WAIT: begin
          if (answer_ready) begin
            message_error <= access_reset || access_error;
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          flit_index <= flit_index + 2'd1;
          if (flit_index == 2'd3) begin
            state <= STATE_RECEIVE;
            addressed <= 1'b0;
            message_error <= 1'b0;
          end
        end
        default: state <= STATE_RECEIVE;
      endcase
    end
  end

  // HELD ACCESS FIELDS
  always_ff @(posedge ring_clk) begin
    if (state == STATE_RECEIVE && in_valid && flit_index == 2'd0)
      access_write <= in_data[15];
    if (state == STATE_RECEIVE && in_valid && flit_index == 2'd1)
      access_address <= in_data;
    if (state == STATE_RECEIVE && in_valid && flit_index == 2'd2)
      access_write_data[31:16] <= in_data;
    if (state == STATE_RECEIVE && in_valid && flit_index == 2'd3)
      access_write_data[15:0] <= in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (state == STATE_RECEIVE && in_valid && flit_index == 2'd3)
      message_data <= {access_write_data[31:16], in_data};
    else if (answer_ready && !access_reset && !access_write)
      message_data <= access_read_data;
  end

  // REQUEST TOGGLE
  always_ff @(posedge ring_clk) begin
    if (ring_reset || access_reset)
      access_request <= 1'b0;
    else if (state == STATE_RECEIVE && in_valid && flit_index == 2'd3 && addressed)
      access_request <= !access_request;
  end

  // OUTPUT
  // Messages for other nodes and answered messages pass with one cycle in
  // the node. The hop count falls by one on the way.
  logic [15:0] forward_data;

  always_comb begin
    forward_data = in_data;
    if (flit_index == 2'd0 && !in_data[14] && in_data[7:0] != 8'd0)
      forward_data[7:0] = in_data[7:0] - 8'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else if (state == STATE_SEND) begin
      ring_out_valid <= 1'b1;
    end else if (state == STATE_RECEIVE && in_valid) begin
      ring_out_valid <= !(flit_index == 2'd0 ? first_addressed : addressed);
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == STATE_SEND) begin
      case (flit_index)
        2'd0: ring_out_data <= {access_write, 1'b1, message_error, 5'd0, 8'd0};
        2'd1: ring_out_data <= access_address;
        2'd2: ring_out_data <= message_data[31:16];
        default: ring_out_data <= message_data[15:0];
      endcase
    end else if (in_valid) begin
      ring_out_data <= forward_data;
    end
  end

endmodule
