// Reset synchronizer that asserts and releases an active-high reset on clock edges, bypassed in scan mode.
module dpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both flops have no reset, so the pin reaches the output only through clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // SCAN BYPASS
  assign rst = scan_mode ? ~rst_n : ~stage2;

endmodule
