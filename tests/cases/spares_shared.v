// Hand-written bad input for make metal-map-selftest (not generated): NAND gate _001_ feeds the drain timer and, through _002_, the port po.
module dpc (clk, x, po);
  input clk;
  input x;
  output po;
  wire q;
  wire shared;
  wire drained_qn;
  wire spare_00_low_0;
  SDFHx1_ASAP7_75t_L \u_regs.drain_setting[0]$_SDFFE_PP0P_  (.CLK(clk), .D(x), .SE(x), .SI(x), .QN(q));
  NAND2x1_ASAP7_75t_L _001_ (.A(q), .B(x), .Y(shared));
  BUFx2_ASAP7_75t_L _002_ (.A(shared), .Y(po));
  SDFHx1_ASAP7_75t_L \u_ur.drained[0]$_SDFFE_PP0P_  (.CLK(clk), .D(shared), .SE(x), .SI(x), .QN(drained_qn));
  TIELOx1_ASAP7_75t_L spare_00_tie_0 (.L(spare_00_low_0));
  INVx2_ASAP7_75t_L spare_00_inv_0 (.A(spare_00_low_0));
endmodule
