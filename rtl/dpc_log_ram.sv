// Ordering log of one station: a 256x34 single-port macro with input and read-data registers.
module dpc_log_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [33:0] macro_wdata;
  logic [33:0] macro_rdata;
  logic        read_done;  // macro output holds new read data

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
    end else begin
      macro_ce <= req;
    end
  end

  // Write flag, address and data load every cycle, since the macro ignores them while its enable is low.
  always_ff @(posedge clk) begin
    macro_we <= we;
    macro_addr <= addr;
    macro_wdata <= wdata;
  end

  // MACRO CLOCK

  // The macro is clocked only in a cycle that uses it, because its clock pin draws most of its power. The enable
  // is the macro input register, settled a half cycle ahead of the edge.
  logic macro_clock;

  dpc_clock_gate u_gate (
    .clk     (clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  fakeram7_256x34 u_macro (
    .clk    (macro_clock),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_ce & ~macro_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
