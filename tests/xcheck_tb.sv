`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic [3:0] req_valid = '0;
  logic [63:0] req_desc [4];
  logic [3:0] req_ready;
  logic [3:0] rel_valid = '0;
  logic [39:0] rel_desc [4];
  logic [3:0] rel_ready;
  logic [3:0] grant_valid;
  logic [1:0] grant_status [4];
  logic [3:0] grant_dest [4];
  logic [5:0] grant_entry [4];
  logic [3:0] purge_valid;
  logic [3:0] purge_dest [4];
  logic [5:0] purge_entry [4];
  logic [15:0] port_contain = '0;
  logic [15:0] port_block;
  logic cpl_valid;
  logic [63:0] cpl_desc;
  logic cpl_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [7:0] scan_out;

  initial begin
    for (int k = 0; k < 4; k++) begin
      req_desc[k] = '0;
      rel_desc[k] = '0;
    end
  end

  dpc dut (
    .st0_req_valid(req_valid[0]), .st0_req_desc(req_desc[0]), .st0_req_ready(req_ready[0]),
    .st0_rel_valid(rel_valid[0]), .st0_rel_desc(rel_desc[0]), .st0_rel_ready(rel_ready[0]),
    .st0_grant_valid(grant_valid[0]), .st0_grant_status(grant_status[0]),
    .st0_grant_dest(grant_dest[0]), .st0_grant_entry(grant_entry[0]),
    .st0_purge_valid(purge_valid[0]), .st0_purge_dest(purge_dest[0]), .st0_purge_entry(purge_entry[0]),
    .st1_req_valid(req_valid[1]), .st1_req_desc(req_desc[1]), .st1_req_ready(req_ready[1]),
    .st1_rel_valid(rel_valid[1]), .st1_rel_desc(rel_desc[1]), .st1_rel_ready(rel_ready[1]),
    .st1_grant_valid(grant_valid[1]), .st1_grant_status(grant_status[1]),
    .st1_grant_dest(grant_dest[1]), .st1_grant_entry(grant_entry[1]),
    .st1_purge_valid(purge_valid[1]), .st1_purge_dest(purge_dest[1]), .st1_purge_entry(purge_entry[1]),
    .st2_req_valid(req_valid[2]), .st2_req_desc(req_desc[2]), .st2_req_ready(req_ready[2]),
    .st2_rel_valid(rel_valid[2]), .st2_rel_desc(rel_desc[2]), .st2_rel_ready(rel_ready[2]),
    .st2_grant_valid(grant_valid[2]), .st2_grant_status(grant_status[2]),
    .st2_grant_dest(grant_dest[2]), .st2_grant_entry(grant_entry[2]),
    .st2_purge_valid(purge_valid[2]), .st2_purge_dest(purge_dest[2]), .st2_purge_entry(purge_entry[2]),
    .st3_req_valid(req_valid[3]), .st3_req_desc(req_desc[3]), .st3_req_ready(req_ready[3]),
    .st3_rel_valid(rel_valid[3]), .st3_rel_desc(rel_desc[3]), .st3_rel_ready(rel_ready[3]),
    .st3_grant_valid(grant_valid[3]), .st3_grant_status(grant_status[3]),
    .st3_grant_dest(grant_dest[3]), .st3_grant_entry(grant_entry[3]),
    .st3_purge_valid(purge_valid[3]), .st3_purge_dest(purge_dest[3]), .st3_purge_entry(purge_entry[3]),
    .port_contain(port_contain), .port_block(port_block),
    .cpl_valid(cpl_valid), .cpl_desc(cpl_desc), .cpl_ready(cpl_ready),
    .clk(clk), .rst_n(rst_n),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid), .ring_out_frame(ring_out_frame),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Checking starts once both synchronizers have taken the reset level, so the gated outputs are defined from then on.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int failures = 0;
  int cycle = 0;

  wire [32:0] core_controls = {req_ready, rel_ready, grant_valid, purge_valid, port_block, cpl_valid};

  always @(negedge clk) begin
    cycle++;
    if (core_checked && $isunknown(core_controls)) begin
      failures++;
      if (failures <= 10) begin
        $display("XCHECK FAIL cycle %0d: req_ready %b rel_ready %b grant_valid %b purge_valid %b port_block %b cpl_valid %b",
                 cycle, req_ready, rel_ready, grant_valid, purge_valid, port_block, cpl_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_valid)) begin
      failures++;
      if (failures <= 10) $display("XCHECK FAIL cycle %0d: ring_out_valid %b", cycle, ring_out_valid);
    end
  end

  // STATIONS
  // Requests go out at random; each recorded one is released later by the station of its destination.
  logic [31:0] random_state = 32'h2545_F491;
  bit traffic_on = 1'b0;
  int grants = 0;
  int recorded = 0;
  logic [13:0] tag_next = '0;
  logic [63:0] sent [4][$];
  logic [39:0] releases [4][$];
  int release_at [4][$];

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] new_request(int k);
    logic [3:0] source = 4'(4 * k + int'(random32() % 4));
    logic [3:0] destination = 4'(random32());
    if (destination == source) destination = destination + 4'd1;
    tag_next = tag_next + 14'd1;
    return {8'h00, 10'(random32()), 3'd0, 3'd0, tag_next, 16'(random32()), destination, source, 2'(random32() % 2)};
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      // transfers at this edge
      if (req_valid[k] && req_ready[k]) begin
        sent[k].push_back(req_desc[k]);
        req_valid[k] <= 1'b0;
      end
      if (rel_valid[k] && rel_ready[k]) begin
        rel_valid[k] <= 1'b0;
      end
      if (grant_valid[k] && sent[k].size() > 0) begin
        automatic logic [63:0] request = sent[k].pop_front();
        grants++;
        if (grant_status[k] == 2'd0) begin
          recorded++;
          releases[request[9:8]].push_back({request[39:10], grant_entry[k], grant_dest[k]});
          release_at[request[9:8]].push_back(cycle + 4 + int'(random32() % 40));
        end
      end

      // next requests and releases
      if (traffic_on && !req_valid[k] && random32() % 100 < 60) begin
        req_valid[k] <= 1'b1;
        req_desc[k] <= new_request(k);
      end
      if (!rel_valid[k] && releases[k].size() > 0 && release_at[k][0] <= cycle) begin
        rel_valid[k] <= 1'b1;
        rel_desc[k] <= releases[k].pop_front();
        void'(release_at[k].pop_front());
      end
    end
    cpl_ready <= random32() % 100 < 70;
  end

  // SEQUENCE
  initial begin
    fork
      begin
        #20000;
        $display("XCHECK FAIL watchdog");
        $finish;
      end
    join_none

    // both resets, long enough for either synchronizer
    repeat (2) @(posedge ring_clk);
    core_checked = 1'b1;
    ring_checked = 1'b1;
    repeat (2) @(posedge ring_clk);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // idle, then recover every port over the ring
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {2'b00, 1'b0, 1'b1, 4'd3, 8'h01, 32'h0000_FFFF};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (10) @(posedge ring_clk);

    // traffic, with one port contained for a while
    traffic_on = 1'b1;
    repeat (150) @(posedge clk);
    port_contain[6] <= 1'b1;
    repeat (20) @(posedge clk);
    port_contain[6] <= 1'b0;
    repeat (150) @(posedge clk);
    traffic_on = 1'b0;
    repeat (150) @(posedge clk);

    $display("XCHECK %0d cycles, %0d grants, %0d recorded, port_block %h", cycle, grants, recorded, port_block);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
