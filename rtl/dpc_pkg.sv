// Parameters, descriptor layouts and helper functions of the containment unit.
package dpc_pkg;

  // SIZES
  parameter int ENTRIES_PER_DEST = 40;        // 40 to 64, macro shapes stay the same
  parameter int POSTED_RESERVE = 8;
  parameter int HOLD_CYCLES = 128;
  parameter int CPL_DEPTH = 8;
  parameter logic [3:0] RING_NODE = 4'd3;

  parameter int LOG_SLOTS = 256;
  parameter int SEQ_WIDTH = 20;
  parameter int NP_LIMIT = ENTRIES_PER_DEST - POSTED_RESERVE;
  parameter int PAIR_WIDTH = $clog2(ENTRIES_PER_DEST + 1);   // every entry of one destination
  parameter int SOURCE_NP_WIDTH = $clog2(15 * NP_LIMIT + 1);  // every non-posted entry of 15 destinations

  // REQUEST TYPES
  parameter logic [1:0] TYPE_POSTED = 2'd0;
  parameter logic [1:0] TYPE_NON_POSTED = 2'd1;

  // GRANT STATUSES
  parameter logic [1:0] GRANT_RECORDED = 2'd0;
  parameter logic [1:0] GRANT_RETRY = 2'd1;
  parameter logic [1:0] GRANT_UNSUPPORTED = 2'd2;
  parameter logic [1:0] GRANT_MALFORMED = 2'd3;

  // COMPLETION KINDS
  parameter logic [1:0] CPL_UR = 2'd0;
  parameter logic [1:0] CPL_DISCARD = 2'd1;

  // DESCRIPTORS
  typedef struct packed {
    logic [7:0] reserved;
    logic [9:0] len;
    logic [2:0] attr;
    logic [2:0] tc;
    logic [13:0] tag;
    logic [15:0] rid;
    logic [3:0] dst;
    logic [3:0] src;
    logic [1:0] kind;
  } req_desc_t;

  typedef struct packed {
    logic [13:0] tag;
    logic [15:0] rid;
    logic [5:0] entry;
    logic [3:0] dst;
  } rel_desc_t;

  typedef struct packed {
    logic [1:0] zero;
    logic [9:0] len;
    logic [2:0] attr;
    logic [2:0] tc;
    logic [13:0] tag;
    logic [15:0] rid;
    logic [5:0] entry;
    logic [3:0] dst;
    logic [3:0] src;
    logic [1:0] kind;
  } cpl_desc_t;

  typedef struct packed {
    logic [4:0] zero;
    logic [7:0] slot;
    logic np;
    logic [9:0] len;
    logic [2:0] attr;
    logic [2:0] tc;
    logic [3:0] src;
    logic [13:0] tag;
    logic [15:0] rid;
  } sb_entry_t;

  typedef struct packed {
    logic [SEQ_WIDTH-1:0] seq;
    logic [5:0] entry;
    logic [3:0] dst;
    logic [3:0] src;
  } log_record_t;

  // HELPERS

  // Lowest set bit as {found, index}, built as a tree of pairs.
  function automatic logic [8:0] first_set(input logic [255:0] bits);
    logic [255:0] found;
    logic [255:0][7:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (8'd1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First set bit of a 16-bit vector at or after start, wrapping
  function automatic logic [4:0] round_robin16(input logic [15:0] bits, input logic [3:0] start);
    logic [15:0] rotated;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] pick;
    /* verilator lint_on UNUSEDSIGNAL */
    rotated = (bits >> start) | (bits << (5'd16 - 5'(start)));
    pick = first_set({240'd0, rotated});
    return {pick[8], pick[3:0] + start};
  endfunction

  // First set bit of a 4-bit vector at or after start, wrapping
  function automatic logic [2:0] round_robin4(input logic [3:0] bits, input logic [1:0] start);
    logic [3:0] rotated;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] pick;
    /* verilator lint_on UNUSEDSIGNAL */
    rotated = (bits >> start) | (bits << (3'd4 - 3'(start)));
    pick = first_set({252'd0, rotated});
    return {pick[8], pick[1:0] + start};
  endfunction

endpackage
