// Reset synchronizer that asserts and releases an active-high reset on clock edges, bypassed in scan mode.
module dpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_outputs   // equal to rst, for the output gating
);

  logic stage1;
  logic stage2;

  // The flops have no reset, so the pin reaches the outputs only through clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // SCAN BYPASS

  // Each bypass is a kit AND-OR cell with scan_mode on the gate beside the raw pin, so that holding scan_mode low
  // blocks the pin at that gate. Left to synthesis, the mux was built with a consensus term that passes the pin
  // whatever scan_mode is. The output gating has a bypass of its own, so that it does not wait behind the reset
  // tree of every flop.
  logic pin_reset;
  logic synchronized_reset;
  logic functional_mode;

  assign pin_reset = ~rst_n;
  assign synchronized_reset = ~stage2;
  assign functional_mode = ~scan_mode;

  AO22x2_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(pin_reset),
    .B1(functional_mode),
    .B2(synchronized_reset),
    .Y (rst)
  );

  AO22x2_ASAP7_75t_L u_bypass_outputs (
    .A1(scan_mode),
    .A2(pin_reset),
    .B1(functional_mode),
    .B2(synchronized_reset),
    .Y (rst_outputs)
  );

endmodule
