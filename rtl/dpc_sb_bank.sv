// Scoreboard bank: a 128x64 register file macro with input and read-data registers.
module dpc_sb_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  output logic        written,       // the macro writes at the end of this cycle
  output logic [6:0]  written_addr
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        read_done;  // macro output holds new read data

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_wen <= wen;
      macro_ren <= ren;
    end
  end

  // Address and data load every cycle, since the macro ignores them while its enables are low.
  always_ff @(posedge clk) begin
    macro_waddr <= waddr;
    macro_wdata <= wdata;
    macro_raddr <= raddr;
  end

  // MACRO CLOCKS

  // Each port of the macro is clocked only in a cycle that uses it, because its clock pins draw most of the
  // block's power. The enables are the macro input registers, settled a half cycle ahead of the edge.
  logic read_clock;
  logic write_clock;

  dpc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (macro_ren),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  dpc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (macro_wen),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(macro_rdata),
    .wclk     (write_clock),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}})
  );

  assign written = macro_wen;
  assign written_addr = macro_waddr;

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
