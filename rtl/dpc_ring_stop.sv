// Register ring node on ring_clk with its request and acknowledge crossing to the core registers.
module dpc_ring_stop #(
  parameter logic [3:0] NODE = 4'd3
) (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_outputs,   // copy of ring_rst for the output gating
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;

  // Registers named cross_* are the only ones read in the other clock domain.
  logic        cross_req;     // ring to core, level
  logic [7:0]  cross_addr;    // ring to core, held while cross_req is high
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;     // core to ring, level
  logic [31:0] cross_rdata;   // core to ring, held while cross_ack is high
  logic [1:0]  cross_status;

  // RING DOMAIN
  logic        ring_ack;
  logic        busy;            // a request is held until its response goes out
  logic        response_ready;
  logic [31:0] response_rdata;
  logic [1:0]  response_status;
  logic        in_request;
  logic        take;
  logic        busy_reply;
  logic        raise;
  logic        capture;
  logic        send_response;
  logic        out_valid;
  logic [47:0] out_frame;
  logic [47:0] next_frame;

  // The acknowledge synchronizer comes out of reset high. After a ring reset no request is
  // raised until the core has dropped the acknowledge of an older one.
  dpc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  (cross_ack),
    .q  (ring_ack)
  );

  // Frames that arrive in reset are dropped. They must not load the payload, which the core
  // may still be reading for a request cut by the reset.
  assign in_request = ring_in_valid & ~ring_in_frame[45] & (ring_in_frame[43:40] == NODE) & ~ring_rst;
  assign take = in_request & ~busy;
  assign busy_reply = in_request & busy;

  // Handshake steps
  assign raise = busy & ~cross_req & ~response_ready & ~ring_ack;
  assign capture = cross_req & ring_ack;
  assign send_response = response_ready & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      cross_req <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (send_response) begin
        busy <= 1'b0;
      end

      if (raise) begin
        cross_req <= 1'b1;
      end else if (capture) begin
        cross_req <= 1'b0;
      end

      if (capture) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end
    end
  end

  // Request payload
  always_ff @(posedge ring_clk) begin
    if (take) begin
      cross_addr <= ring_in_frame[39:32];
      cross_write <= ring_in_frame[44];
      cross_wdata <= ring_in_frame[31:0];
    end
  end

  // Response from the core
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      response_rdata <= cross_rdata;
      response_status <= cross_status;
    end
  end

  // Outgoing frame
  always_comb begin
    if (send_response) begin
      next_frame = {response_status, 1'b1, cross_write, NODE, cross_addr, response_rdata};
    end else if (busy_reply) begin
      next_frame = {STATUS_BUSY, 1'b1, ring_in_frame[44:32], 32'd0};
    end else begin
      next_frame = ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (ring_in_valid & ~take) | send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_frame <= next_frame;
  end

  // The valid register clears one edge after ring_rst rises, so the reset also gates it.
  assign ring_out_valid = out_valid & ~ring_rst_outputs;
  assign ring_out_frame = out_frame;

  // CORE DOMAIN
  logic core_req;
  logic launch;
  logic acc_pending;

  // The request synchronizer and the acknowledge have no reset. A core reset must not drop an
  // acknowledge that the ring has not yet seen, or the ring would take stale read data and
  // the access would run twice.
  dpc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (cross_req),
    .q  (core_req)
  );

  assign launch = core_req & ~cross_ack & ~acc_pending & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_pending <= 1'b0;
    end else begin
      acc_pending <= launch;
    end
  end

  // An access cut by a core reset is launched again once the reset ends.
  assign acc_valid = acc_pending & ~rst;

  // Access payload
  always_ff @(posedge clk) begin
    if (launch) begin
      acc_addr <= cross_addr;
      acc_write <= cross_write;
      acc_wdata <= cross_wdata;
    end
  end

  // Response and acknowledge
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      cross_rdata <= acc_rdata;
      cross_status <= acc_status;
    end
  end

  always_ff @(posedge clk) begin
    cross_ack <= core_req & (cross_ack | acc_valid);
  end

endmodule
