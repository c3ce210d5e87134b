`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;   // compared bits beyond the longest chain

  // CHAIN DESCRIPTION
  // Each chain's length and polarity come from the netlist as plusargs, for example +length0=1464 +inverted0=0.
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  function automatic void read_chains();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "SCAN FLUSH FAIL: no length for chain %0d", k);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $fatal(1, "SCAN FLUSH FAIL: no polarity for chain %0d", k);
      end
      inverted[k] = value != 0;
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + EXTRA_CYCLES;
  endfunction

  // CLOCKS
  // Both clocks run at the 10 ns shift period, rising at 5 ns.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // DUT
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [3:0] grant_valid;
  logic [3:0] purge_valid;
  logic [3:0] req_ready;
  logic [3:0] rel_ready;
  logic [1:0] grant_status [4];
  logic [3:0] grant_dest [4];
  logic [5:0] grant_entry [4];
  logic [3:0] purge_dest [4];
  logic [5:0] purge_entry [4];
  logic [15:0] port_block;
  logic cpl_valid;
  logic [63:0] cpl_desc;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;

  dpc dut (
    .st0_req_valid(1'b0), .st0_req_desc(64'd0), .st0_req_ready(req_ready[0]),
    .st0_rel_valid(1'b0), .st0_rel_desc(40'd0), .st0_rel_ready(rel_ready[0]),
    .st0_grant_valid(grant_valid[0]), .st0_grant_status(grant_status[0]),
    .st0_grant_dest(grant_dest[0]), .st0_grant_entry(grant_entry[0]),
    .st0_purge_valid(purge_valid[0]), .st0_purge_dest(purge_dest[0]), .st0_purge_entry(purge_entry[0]),
    .st1_req_valid(1'b0), .st1_req_desc(64'd0), .st1_req_ready(req_ready[1]),
    .st1_rel_valid(1'b0), .st1_rel_desc(40'd0), .st1_rel_ready(rel_ready[1]),
    .st1_grant_valid(grant_valid[1]), .st1_grant_status(grant_status[1]),
    .st1_grant_dest(grant_dest[1]), .st1_grant_entry(grant_entry[1]),
    .st1_purge_valid(purge_valid[1]), .st1_purge_dest(purge_dest[1]), .st1_purge_entry(purge_entry[1]),
    .st2_req_valid(1'b0), .st2_req_desc(64'd0), .st2_req_ready(req_ready[2]),
    .st2_rel_valid(1'b0), .st2_rel_desc(40'd0), .st2_rel_ready(rel_ready[2]),
    .st2_grant_valid(grant_valid[2]), .st2_grant_status(grant_status[2]),
    .st2_grant_dest(grant_dest[2]), .st2_grant_entry(grant_entry[2]),
    .st2_purge_valid(purge_valid[2]), .st2_purge_dest(purge_dest[2]), .st2_purge_entry(purge_entry[2]),
    .st3_req_valid(1'b0), .st3_req_desc(64'd0), .st3_req_ready(req_ready[3]),
    .st3_rel_valid(1'b0), .st3_rel_desc(40'd0), .st3_rel_ready(rel_ready[3]),
    .st3_grant_valid(grant_valid[3]), .st3_grant_status(grant_status[3]),
    .st3_grant_dest(grant_dest[3]), .st3_grant_entry(grant_entry[3]),
    .st3_purge_valid(purge_valid[3]), .st3_purge_dest(purge_dest[3]), .st3_purge_entry(purge_entry[3]),
    .port_contain(16'd0), .port_block(port_block),
    .cpl_valid(cpl_valid), .cpl_desc(cpl_desc), .cpl_ready(1'b0),
    .clk(clk), .rst_n(1'b1),
    .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .ring_in_valid(1'b0), .ring_in_frame(48'd0),
    .ring_out_valid(ring_out_valid), .ring_out_frame(ring_out_frame),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // PATTERN
  // A different pseudo-random sequence for every chain, so that a shifted copy or a neighbour's data cannot match.
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT
  // scan_in changes at the falling edge, and scan_out is sampled there before the change, so cycle n shows the
  // state after n rising edges.
  logic [31:0] state [CHAINS];

  initial begin
    read_chains();
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E37_79B9 * (k + 1);
    end

    for (int n = 0; n <= cycles; n++) begin
      if (n > 0) begin
        @(negedge clk);
        for (int k = 0; k < CHAINS; k++) observed[k].push_back(scan_out[k]);
      end
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = xorshift(state[k]);
        pattern[k].push_back(state[k][0]);
        scan_in[k] = pattern[k][n];
      end
    end

    check();
  end

  // CHECK
  // observed[k][n - 1] is scan_out after n edges, which must be pattern bit n - length.
  function automatic bit shows_pattern(int k, int delay, bit invert);
    for (int n = delay; n <= cycles; n++) begin
      if (observed[k][n - 1] !== (pattern[k][n - delay] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverted" : "true";
  endfunction

  task automatic check();
    int failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (shows_pattern(k, length[k], inverted[k])) begin
        $display("SCAN FLUSH chain %0d length %0d %s: %0d bits back after %0d cycles", k, length[k],
                 polarity(inverted[k]), cycles - length[k] + 1, length[k]);
        continue;
      end
      failed++;
      $display("SCAN FLUSH FAIL chain %0d length %0d %s: scan_out[%0d] does not show the pattern", k, length[k],
               polarity(inverted[k]), k);
      for (int delay = 1; delay <= cycles - EXTRA_CYCLES / 2; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (shows_pattern(k, delay, invert[0])) begin
            $display("SCAN FLUSH FAIL chain %0d: the pattern returns after %0d cycles, %s", k, delay,
                     polarity(invert[0]));
          end
        end
      end
    end
    if (failed) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  endtask

endmodule
