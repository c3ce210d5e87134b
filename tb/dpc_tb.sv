`timescale 1ns/1ps

module dpc_tb;
  import dpc_tb_pkg::*;

  // CLOCKS
  real clk_period = 1.111;
  real ring_period = 10.0;
  real ring_phase = 0.37;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit clocks_on = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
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
  logic cpl_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int failures = 0;
  int checks = 0;
  int cyc = 0;                 // rising edges of clk so far
  int now = 0;                 // the edge that the current step prepares
  int ring_cyc = 0;
  int ring_now = 0;
  bit model_on = 1'b0;
  event stepped;
  event ring_stepped;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, now, reason);
    $error("%s", reason);
    if (failures >= 10) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string reason);
    checks++;
    if (!ok) fail(reason);
  endfunction

  // RESET SYNCHRONIZER MODELS
  logic [1:0] core_sync = 2'b00;
  logic [1:0] ring_sync = 2'b00;
  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    core_sync <= {core_sync[0], rst_n};
    cyc <= cyc + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_sync <= {ring_sync[0], ring_rst_n};
    ring_cyc <= ring_cyc + 1;
  end

  // OUTPUTS CHANGE ONLY AT EDGES
  wire [184:0] core_outputs = {req_ready, rel_ready, grant_valid, purge_valid, port_block, cpl_valid, cpl_desc,
                               grant_status[0], grant_status[1], grant_status[2], grant_status[3],
                               grant_dest[0], grant_dest[1], grant_dest[2], grant_dest[3],
                               grant_entry[0], grant_entry[1], grant_entry[2], grant_entry[3],
                               purge_dest[0], purge_dest[1], purge_dest[2], purge_dest[3],
                               purge_entry[0], purge_entry[1], purge_entry[2], purge_entry[3]};
  wire [48:0] ring_outputs = {ring_out_valid, ring_out_frame};

  always @(core_outputs) begin
    if (model_on && $realtime != clk_edge_time)
      fail($sformatf("core output changed between edges at %0t", $realtime));
  end

  always @(ring_outputs) begin
    if (model_on && $realtime != ring_edge_time)
      fail($sformatf("ring output changed between edges at %0t", $realtime));
  end

`include "dpc_tb_model.svh"
`include "dpc_tb_ring.svh"
`include "dpc_tb_tests.svh"

endmodule
