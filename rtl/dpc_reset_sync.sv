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
  logic stage2_outputs;

  // The flops have no reset, so the pin reaches the outputs only through clock edges. The second stage is built
  // twice from one first stage, so that the output gating does not wait behind the reset tree of every flop and
  // both copies always agree.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage2_outputs <= stage1;
  end

  // SCAN BYPASS
  assign rst = scan_mode ? ~rst_n : ~stage2;
  assign rst_outputs = scan_mode ? ~rst_n : ~stage2_outputs;

endmodule
