// Control and status registers of the unit, accessed from the register ring in the core clock domain.
module dpc_regs (
  input  logic          clk,
  input  logic          rst,

  // Register access
  input  logic          acc_valid,
  input  logic          acc_write,
  input  logic [7:0]    acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   acc_wdata,      // no register takes bits 31:16
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   acc_rdata,
  output logic [1:0]    acc_status,

  // Controls
  output logic [15:0]   recover_req,
  output logic [11:0]   drain_cycles,
  output logic [15:0]   cpl_timeout,

  // State
  input  logic [15:0]   contained,
  input  logic [15:0]   recovery_pending,
  input  logic [15:0]   triggered,
  input  logic [3:0]    purge_busy,
  input  logic          ur_busy,
  input  logic          hold_active,
  input  logic          cpl_not_empty,

  // Events
  input  logic [3:0]    refused_inc,
  input  logic [3:0]    stale_inc,
  input  logic [7:0]    malformed_inc,
  input  logic          ur_inc,
  input  logic          discard_inc,
  input  logic [3:0]    purge_inc,
  input  logic [4*20-1:0] purge_seq,
  input  logic [3:0]    purge_seq_valid
);

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_CONTAINED        = 8'h01;
  localparam logic [7:0] ADDR_RECOVERY_PENDING = 8'h02;
  localparam logic [7:0] ADDR_TRIGGERED        = 8'h03;
  localparam logic [7:0] ADDR_DRAIN_CYCLES     = 8'h04;
  localparam logic [7:0] ADDR_CPL_TIMEOUT      = 8'h05;
  localparam logic [7:0] ADDR_STATUS           = 8'h06;
  localparam logic [7:0] ADDR_REFUSED          = 8'h08;  // 0x08 to 0x0B
  localparam logic [7:0] ADDR_STALE            = 8'h0C;  // 0x0C to 0x0F
  localparam logic [7:0] ADDR_UR_COUNT         = 8'h10;
  localparam logic [7:0] ADDR_DISCARD_COUNT    = 8'h11;
  localparam logic [7:0] ADDR_PURGE_COUNT      = 8'h12;
  localparam logic [7:0] ADDR_RECOVERY_IGNORED = 8'h13;
  localparam logic [7:0] ADDR_PURGE_SEQ        = 8'h14;  // 0x14 to 0x17
  localparam logic [7:0] ADDR_MALFORMED        = 8'h18;  // 0x18 to 0x1B

  localparam logic [31:0] ID_VALUE = 32'h4450_4331;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  logic        write_access;
  logic [11:0] drain_setting;
  logic [15:0] timeout_setting;
  logic [15:0] refused_count [4];
  logic [15:0] stale_count [4];
  logic [15:0] malformed_count [4];
  logic [15:0] ur_count;
  logic [15:0] discard_count;
  logic [15:0] purge_count;
  logic [15:0] ignored_count;
  logic [19:0] purge_seq_last [4];
  logic [15:0] ignored_bits;
  logic [4:0]  ignored_inc;
  logic [2:0]  purge_total_inc;

  // Adds a small event count to a counter that stops at 0xFFFF.
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] inc);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, inc};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign write_access = acc_valid & acc_write;

  // RECOVERY REQUESTS
  assign recover_req = (write_access && acc_addr == ADDR_CONTAINED) ? acc_wdata[15:0] & contained : '0;
  assign ignored_bits = (write_access && acc_addr == ADDR_CONTAINED) ? acc_wdata[15:0] & ~contained : '0;

  always_comb begin
    ignored_inc = '0;
    for (int p = 0; p < 16; p++) begin
      ignored_inc = ignored_inc + 5'(ignored_bits[p]);
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_setting <= 12'd64;
      timeout_setting <= 16'd4096;
    end else if (write_access) begin
      if (acc_addr == ADDR_DRAIN_CYCLES) begin
        drain_setting <= acc_wdata[11:0];
      end
      if (acc_addr == ADDR_CPL_TIMEOUT) begin
        timeout_setting <= acc_wdata[15:0];
      end
    end
  end

  // Small values are raised here so that the timers never see a drain below 16 or a timeout of 0.
  assign drain_cycles = (drain_setting < 12'd16) ? 12'd16 : drain_setting;
  assign cpl_timeout = (timeout_setting == 16'd0) ? 16'd1 : timeout_setting;

  // EVENT COUNTERS
  assign purge_total_inc = 3'(purge_inc[0]) + 3'(purge_inc[1]) + 3'(purge_inc[2]) + 3'(purge_inc[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        refused_count[k] <= '0;
        stale_count[k] <= '0;
        malformed_count[k] <= '0;
      end
      ur_count <= '0;
      discard_count <= '0;
      purge_count <= '0;
      ignored_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        refused_count[k] <= saturating_add(refused_count[k], {4'd0, refused_inc[k]});
        stale_count[k] <= saturating_add(stale_count[k], {4'd0, stale_inc[k]});
        malformed_count[k] <= saturating_add(malformed_count[k], {3'd0, malformed_inc[2*k +: 2]});
      end
      ur_count <= saturating_add(ur_count, {4'd0, ur_inc});
      discard_count <= saturating_add(discard_count, {4'd0, discard_inc});
      purge_count <= saturating_add(purge_count, {2'd0, purge_total_inc});
      ignored_count <= saturating_add(ignored_count, ignored_inc);
    end
  end

  // LAST PURGED SEQUENCE
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        purge_seq_last[k] <= '0;
      end else if (purge_seq_valid[k]) begin
        purge_seq_last[k] <= purge_seq[20*k +: 20];
      end
    end
  end

  // READ AND STATUS
  // A write answers with zero data, and only DRAIN_CYCLES, CPL_TIMEOUT and CONTAINED take writes.
  always_comb begin
    logic [31:0] read_value;
    logic        listed;
    logic        writable;
    read_value = '0;
    listed = 1'b1;
    writable = 1'b0;
    case (acc_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTAINED: begin
        read_value[15:0] = contained;
        writable = 1'b1;
      end
      ADDR_RECOVERY_PENDING: read_value[15:0] = recovery_pending;
      ADDR_TRIGGERED: read_value[15:0] = triggered;
      ADDR_DRAIN_CYCLES: begin
        read_value[11:0] = drain_setting;
        writable = 1'b1;
      end
      ADDR_CPL_TIMEOUT: begin
        read_value[15:0] = timeout_setting;
        writable = 1'b1;
      end
      ADDR_STATUS: read_value[6:0] = {cpl_not_empty, hold_active, ur_busy, purge_busy};
      ADDR_UR_COUNT: read_value[15:0] = ur_count;
      ADDR_DISCARD_COUNT: read_value[15:0] = discard_count;
      ADDR_PURGE_COUNT: read_value[15:0] = purge_count;
      ADDR_RECOVERY_IGNORED: read_value[15:0] = ignored_count;
      ADDR_REFUSED, ADDR_REFUSED + 8'd1, ADDR_REFUSED + 8'd2, ADDR_REFUSED + 8'd3:
        read_value[15:0] = refused_count[acc_addr[1:0]];
      ADDR_STALE, ADDR_STALE + 8'd1, ADDR_STALE + 8'd2, ADDR_STALE + 8'd3:
        read_value[15:0] = stale_count[acc_addr[1:0]];
      ADDR_PURGE_SEQ, ADDR_PURGE_SEQ + 8'd1, ADDR_PURGE_SEQ + 8'd2, ADDR_PURGE_SEQ + 8'd3:
        read_value[19:0] = purge_seq_last[acc_addr[1:0]];
      ADDR_MALFORMED, ADDR_MALFORMED + 8'd1, ADDR_MALFORMED + 8'd2, ADDR_MALFORMED + 8'd3:
        read_value[15:0] = malformed_count[acc_addr[1:0]];
      default: listed = 1'b0;
    endcase
    acc_rdata = acc_write ? '0 : read_value;
    acc_status = (!listed || (acc_write && !writable)) ? STATUS_BAD_ADDRESS : STATUS_OK;
  end

endmodule
