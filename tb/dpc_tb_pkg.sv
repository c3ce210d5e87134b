package dpc_tb_pkg;

  // SIZES FROM THE DESIGN
  localparam int ENTRIES = dpc_pkg::ENTRIES_PER_DEST;
  localparam int RESERVE = dpc_pkg::POSTED_RESERVE;
  localparam int NP_LIMIT = ENTRIES - RESERVE;
  localparam int HOLD = dpc_pkg::HOLD_CYCLES;
  localparam int CPL_DEPTH = dpc_pkg::CPL_DEPTH;
  localparam logic [3:0] NODE = dpc_pkg::RING_NODE;

  localparam int PORTS = 16;
  localparam int STATIONS = 4;
  localparam int SLOTS = 256;
  localparam int RELEASE_DELAY = 4;     // release transfer to its free
  localparam int LATE_RELEASE = 100;    // latest release after the notice that voids it

  // ENCODINGS
  localparam logic [1:0] POSTED = 2'd0;
  localparam logic [1:0] NON_POSTED = 2'd1;

  localparam logic [1:0] RECORDED = 2'd0;
  localparam logic [1:0] RETRY = 2'd1;
  localparam logic [1:0] UNSUPPORTED = 2'd2;
  localparam logic [1:0] MALFORMED = 2'd3;

  localparam logic [1:0] KIND_UR = 2'd0;
  localparam logic [1:0] KIND_DISCARD = 2'd1;

  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_BUSY = 2'd1;
  localparam logic [1:0] RING_BAD = 2'd2;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTAINED = 8'h01;
  localparam logic [7:0] REG_PENDING = 8'h02;
  localparam logic [7:0] REG_TRIGGERED = 8'h03;
  localparam logic [7:0] REG_DRAIN = 8'h04;
  localparam logic [7:0] REG_TIMEOUT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_REFUSED = 8'h08;
  localparam logic [7:0] REG_STALE = 8'h0C;
  localparam logic [7:0] REG_UR_COUNT = 8'h10;
  localparam logic [7:0] REG_DISCARD_COUNT = 8'h11;
  localparam logic [7:0] REG_PURGE_COUNT = 8'h12;
  localparam logic [7:0] REG_IGNORED = 8'h13;
  localparam logic [7:0] REG_PURGE_SEQ = 8'h14;
  localparam logic [7:0] REG_MALFORMED = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4450_4331;

  // ENTRY STATES
  localparam int FREE = 0;
  localparam int BUSY = 1;
  localparam int HELD = 2;

  typedef struct {
    int unsigned number;
    logic [1:0] kind;
    logic [3:0] src;
    logic [3:0] dst;
    logic [15:0] rid;
    logic [13:0] tag;
    logic [2:0] tc;
    logic [2:0] attr;
    logic [9:0] len;
    logic [7:0] reserved;
    int station;
    int taken;        // edge of the transfer
    int retries;
    int release_delay;  // 0 random, -1 never
  } request_t;

  typedef struct {
    int state;
    request_t request;
    int granted;      // sample of the grant
    int seq;          // log sequence of a posted write
    int hold_since;   // claim cycle, lower bound
    bit hold_known;   // hold start seen exactly (purge)
    bit releasing;    // a matching release is in the pipe
    int free_min;     // release free edge window
    int free_max;
  } entry_t;

  typedef struct {
    int unsigned number;
    logic [3:0] dst;
    logic [5:0] entry;
    logic [15:0] rid;
    logic [13:0] tag;
    int ready_at;     // earliest cycle to present it
    int void_at;      // cycle of the notice that voided it, or -1
    int request_number;
  } release_t;

  function automatic logic [63:0] pack_request(request_t r);
    return {r.reserved, r.len, r.attr, r.tc, r.tag, r.rid, r.dst, r.src, r.kind};
  endfunction

  function automatic logic [39:0] pack_release(release_t r);
    return {r.tag, r.rid, r.entry, r.dst};
  endfunction

  function automatic bit request_malformed(request_t r);
    return r.kind[1] || r.src[3:2] != r.station[1:0] || r.dst == r.src;
  endfunction

  function automatic logic [63:0] expected_record(request_t r, logic [1:0] kind, logic [5:0] entry);
    return {2'b00, r.len, r.attr, r.tc, r.tag, r.rid, entry, r.dst, r.src, kind};
  endfunction

  function automatic logic [47:0] ring_request(logic [7:0] addr, bit write, logic [31:0] data, logic [3:0] node);
    return {2'b00, 1'b0, write, node, addr, data};
  endfunction

endpackage
