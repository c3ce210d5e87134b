// Top of the containment unit: the station links, scoreboard, logs, containment, UR engine and register ring.
module dpc
  import dpc_pkg::*;
(
  // STATION LINKS
  input  logic        st0_req_valid,
  input  logic [63:0] st0_req_desc,
  output logic        st0_req_ready,
  input  logic        st0_rel_valid,
  input  logic [39:0] st0_rel_desc,
  output logic        st0_rel_ready,
  output logic        st0_grant_valid,
  output logic [1:0]  st0_grant_status,
  output logic [3:0]  st0_grant_dest,
  output logic [5:0]  st0_grant_entry,
  output logic        st0_purge_valid,
  output logic [3:0]  st0_purge_dest,
  output logic [5:0]  st0_purge_entry,

  input  logic        st1_req_valid,
  input  logic [63:0] st1_req_desc,
  output logic        st1_req_ready,
  input  logic        st1_rel_valid,
  input  logic [39:0] st1_rel_desc,
  output logic        st1_rel_ready,
  output logic        st1_grant_valid,
  output logic [1:0]  st1_grant_status,
  output logic [3:0]  st1_grant_dest,
  output logic [5:0]  st1_grant_entry,
  output logic        st1_purge_valid,
  output logic [3:0]  st1_purge_dest,
  output logic [5:0]  st1_purge_entry,

  input  logic        st2_req_valid,
  input  logic [63:0] st2_req_desc,
  output logic        st2_req_ready,
  input  logic        st2_rel_valid,
  input  logic [39:0] st2_rel_desc,
  output logic        st2_rel_ready,
  output logic        st2_grant_valid,
  output logic [1:0]  st2_grant_status,
  output logic [3:0]  st2_grant_dest,
  output logic [5:0]  st2_grant_entry,
  output logic        st2_purge_valid,
  output logic [3:0]  st2_purge_dest,
  output logic [5:0]  st2_purge_entry,

  input  logic        st3_req_valid,
  input  logic [63:0] st3_req_desc,
  output logic        st3_req_ready,
  input  logic        st3_rel_valid,
  input  logic [39:0] st3_rel_desc,
  output logic        st3_rel_ready,
  output logic        st3_grant_valid,
  output logic [1:0]  st3_grant_status,
  output logic [3:0]  st3_grant_dest,
  output logic [5:0]  st3_grant_entry,
  output logic        st3_purge_valid,
  output logic [3:0]  st3_purge_dest,
  output logic [5:0]  st3_purge_entry,

  // CONTAINMENT
  input  logic [15:0] port_contain,
  output logic [15:0] port_block,

  // COMPLETIONS AND CORE CLOCK
  output logic        cpl_valid,
  output logic [63:0] cpl_desc,
  input  logic        cpl_ready,
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER RING AND SCAN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,           // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int E = ENTRIES_PER_DEST;

  // RESETS
  logic rst;
  logic rst_outputs;
  logic ring_rst;
  logic ring_rst_outputs;

  dpc_reset_sync u_rst_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst),
    .rst_outputs (rst_outputs)
  );

  dpc_reset_sync u_rst_ring (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst         (ring_rst),
    .rst_outputs (ring_rst_outputs)
  );

  assign scan_out = '0;

  // STATION SIGNALS
  logic [3:0] req_valid;
  logic [3:0][63:0] req_desc;
  logic [3:0] req_ready;
  logic [3:0] rel_valid;
  logic [3:0][39:0] rel_desc;
  logic [3:0] rel_ready;
  logic [3:0] grant_valid;
  logic [3:0][1:0] grant_status;
  logic [3:0][3:0] grant_dest;
  logic [3:0][5:0] grant_entry;
  logic [3:0] purge_valid;
  logic [3:0][3:0] purge_dest;
  logic [3:0][5:0] purge_entry;

  logic [3:0] head_valid;
  logic [3:0] write_req;
  logic [3:0][3:0] write_dst;
  logic [3:0] write_np;
  logic [3:0][5:0] write_entry;
  logic [3:0][63:0] write_data;
  logic [3:0] write_grant;
  logic [3:0] read_req;
  logic [3:0] read_bank_odd;
  logic [3:0][6:0] read_addr;
  logic [3:0] read_grant;

  logic [3:0] release_active;
  logic [3:0] claim_valid;
  logic [3:0][3:0] claim_dst;
  logic [3:0][5:0] claim_entry;
  logic [3:0] claim_accept;
  logic [3:0] free_valid;
  logic [3:0] free_posted;
  logic [3:0][3:0] free_src;
  logic [3:0][3:0] free_dst;
  logic [3:0][5:0] free_entry;
  logic [3:0][7:0] free_slot;

  logic [3:0] purge_active;
  logic [3:0] purge_claim;
  logic [3:0][3:0] purge_src;
  logic [3:0][3:0] purge_dst;
  logic [3:0][5:0] purge_claim_entry;

  logic [3:0][3:0] slot_clear;
  logic [3:0][3:0][7:0] slot_clear_slot;

  logic [3:0] w_posted;
  logic [3:0] w_np;
  logic [3:0][3:0] w_src;
  logic [3:0][3:0] w_dst;

  logic [3:0] purge_busy;
  logic [3:0] refused_inc;
  logic [3:0] stale_inc;
  logic [3:0][1:0] malformed_inc;
  logic [3:0] purge_inc;
  logic [3:0][SEQ_WIDTH-1:0] purge_seq;

  logic [3:0] log_req;
  logic [3:0] log_we;
  logic [3:0][7:0] log_addr;
  logic [3:0][33:0] log_wdata;
  logic [3:0][33:0] log_rdata;

  // CONTAINMENT SIGNALS
  logic [15:0] contained;
  logic [3:0][15:0] station_contained;
  logic [15:0] block;
  logic [15:0] triggered;
  logic [15:0] recovery_pending;
  logic grew;
  logic [15:0] recover;
  logic [15:0] source_np_any;
  logic [15:0][15:0] nonzero;

  // FREELIST SIGNALS
  logic [15:0][5:0] next_entry;
  logic [15:0] next_ok;
  logic [15:0] np_ok;
  logic [15:0] np_any;
  logic [15:0][E-1:0] np_bits;
  logic [15:0] release_accept;
  logic [15:0] alloc;
  logic [15:0] alloc_np;

  // BANK SIGNALS
  logic [7:0] bank_wen;
  logic [7:0][6:0] bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0] bank_ren;
  logic [7:0][6:0] bank_raddr;
  logic [7:0][63:0] bank_rdata;
  logic [7:0] bank_written;
  logic [7:0][6:0] bank_written_addr;

  // UR ENGINE AND QUEUE SIGNALS
  logic ur_read_req;
  logic [2:0] ur_read_bank;
  logic [6:0] ur_read_addr;
  logic ur_read_grant;
  logic [3:0] cpl_free_slots;
  logic [15:0] cpl_busy_src;
  logic cpl_discard_waiting;
  logic cpl_not_empty;
  logic cpl_push;
  logic [63:0] cpl_push_desc;
  logic cpl_valid_q;
  logic ur_decide_active;
  logic ur_claim;
  logic [3:0] ur_claim_dst;
  logic [5:0] ur_claim_entry;
  logic [3:0] ur_claim_src;
  logic hold_expire;
  logic hold_due;
  logic hold_active;
  logic ur_busy;
  logic ur_inc;
  logic discard_inc;

  // REGISTER SIGNALS
  logic acc_valid;
  logic acc_write;
  logic [7:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [1:0] acc_status;
  logic [15:0] recover_req;
  logic [11:0] drain_cycles;
  logic [15:0] cpl_timeout;

  // STATION PORTS
  assign req_valid[0] = st0_req_valid;
  assign req_desc[0] = st0_req_desc;
  assign rel_valid[0] = st0_rel_valid;
  assign rel_desc[0] = st0_rel_desc;
  assign req_valid[1] = st1_req_valid;
  assign req_desc[1] = st1_req_desc;
  assign rel_valid[1] = st1_rel_valid;
  assign rel_desc[1] = st1_rel_desc;
  assign req_valid[2] = st2_req_valid;
  assign req_desc[2] = st2_req_desc;
  assign rel_valid[2] = st2_rel_valid;
  assign rel_desc[2] = st2_rel_desc;
  assign req_valid[3] = st3_req_valid;
  assign req_desc[3] = st3_req_desc;
  assign rel_valid[3] = st3_rel_valid;
  assign rel_desc[3] = st3_rel_desc;

  assign st0_req_ready = req_ready[0] & ~rst_outputs;
  assign st0_rel_ready = rel_ready[0] & ~rst_outputs;
  assign st0_grant_valid = grant_valid[0] & ~rst_outputs;
  assign st0_grant_status = grant_status[0];
  assign st0_grant_dest = grant_dest[0];
  assign st0_grant_entry = grant_entry[0];
  assign st0_purge_valid = purge_valid[0] & ~rst_outputs;
  assign st0_purge_dest = purge_dest[0];
  assign st0_purge_entry = purge_entry[0];

  assign st1_req_ready = req_ready[1] & ~rst_outputs;
  assign st1_rel_ready = rel_ready[1] & ~rst_outputs;
  assign st1_grant_valid = grant_valid[1] & ~rst_outputs;
  assign st1_grant_status = grant_status[1];
  assign st1_grant_dest = grant_dest[1];
  assign st1_grant_entry = grant_entry[1];
  assign st1_purge_valid = purge_valid[1] & ~rst_outputs;
  assign st1_purge_dest = purge_dest[1];
  assign st1_purge_entry = purge_entry[1];

  assign st2_req_ready = req_ready[2] & ~rst_outputs;
  assign st2_rel_ready = rel_ready[2] & ~rst_outputs;
  assign st2_grant_valid = grant_valid[2] & ~rst_outputs;
  assign st2_grant_status = grant_status[2];
  assign st2_grant_dest = grant_dest[2];
  assign st2_grant_entry = grant_entry[2];
  assign st2_purge_valid = purge_valid[2] & ~rst_outputs;
  assign st2_purge_dest = purge_dest[2];
  assign st2_purge_entry = purge_entry[2];

  assign st3_req_ready = req_ready[3] & ~rst_outputs;
  assign st3_rel_ready = rel_ready[3] & ~rst_outputs;
  assign st3_grant_valid = grant_valid[3] & ~rst_outputs;
  assign st3_grant_status = grant_status[3];
  assign st3_grant_dest = grant_dest[3];
  assign st3_grant_entry = grant_entry[3];
  assign st3_purge_valid = purge_valid[3] & ~rst_outputs;
  assign st3_purge_dest = purge_dest[3];
  assign st3_purge_entry = purge_entry[3];

  // STATIONS
  for (genvar k = 0; k < 4; k++) begin : g_station
    dpc_station #(
      .STATION (k)
    ) u_station (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .req_valid          (req_valid[k]),
      .req_desc           (req_desc[k]),
      .req_ready          (req_ready[k]),
      .rel_valid          (rel_valid[k]),
      .rel_desc           (rel_desc[k]),
      .rel_ready          (rel_ready[k]),
      .grant_valid        (grant_valid[k]),
      .grant_status       (grant_status[k]),
      .grant_dest         (grant_dest[k]),
      .grant_entry        (grant_entry[k]),
      .purge_valid        (purge_valid[k]),
      .purge_dest         (purge_dest[k]),
      .purge_entry        (purge_entry[k]),
      .contained          (station_contained[k]),
      .grew               (grew),
      .next_entry         (next_entry),
      .next_ok            (next_ok),
      .np_ok              (np_ok),
      .head_valid         (head_valid[k]),
      .write_req          (write_req[k]),
      .write_dst          (write_dst[k]),
      .write_np           (write_np[k]),
      .write_entry        (write_entry[k]),
      .write_data         (write_data[k]),
      .write_grant        (write_grant[k]),
      .read_req           (read_req[k]),
      .read_bank_odd      (read_bank_odd[k]),
      .read_addr          (read_addr[k]),
      .read_grant         (read_grant[k]),
      .bank_rdata         ({bank_rdata[2*k+1], bank_rdata[2*k]}),
      .bank_written       ({bank_written[2*k+1], bank_written[2*k]}),
      .bank_written_addr  ({bank_written_addr[2*k+1], bank_written_addr[2*k]}),
      .release_active     (release_active[k]),
      .claim_valid        (claim_valid[k]),
      .claim_dst          (claim_dst[k]),
      .claim_entry        (claim_entry[k]),
      .claim_accept       (claim_accept[k]),
      .free_valid         (free_valid[k]),
      .free_posted        (free_posted[k]),
      .free_src           (free_src[k]),
      .free_dst           (free_dst[k]),
      .free_entry         (free_entry[k]),
      .free_slot          (free_slot[k]),
      .purge_active       (purge_active[k]),
      .purge_claim        (purge_claim[k]),
      .purge_src          (purge_src[k]),
      .purge_dst          (purge_dst[k]),
      .purge_claim_entry  (purge_claim_entry[k]),
      .any_purge_claim    (purge_claim),
      .any_purge_dst      (purge_dst),
      .any_purge_entry    (purge_claim_entry),
      .ur_claim           (ur_claim),
      .ur_claim_dst       (ur_claim_dst),
      .ur_claim_entry     (ur_claim_entry),
      .recover            (recover),
      .any_release_active (release_active),
      .slot_clear         (slot_clear[k]),
      .slot_clear_slot    (slot_clear_slot[k]),
      .w_posted           (w_posted[k]),
      .w_np               (w_np[k]),
      .w_src              (w_src[k]),
      .w_dst              (w_dst[k]),
      .purge_busy         (purge_busy[k]),
      .refused_inc        (refused_inc[k]),
      .stale_inc          (stale_inc[k]),
      .malformed_inc      (malformed_inc[k]),
      .purge_inc          (purge_inc[k]),
      .purge_seq          (purge_seq[k]),
      .log_req            (log_req[k]),
      .log_we             (log_we[k]),
      .log_addr           (log_addr[k]),
      .log_wdata          (log_wdata[k]),
      .log_rdata          (log_rdata[k])
    );

    // release claims go to the freelist of the station's own destination
    assign claim_accept[k] = release_accept[{2'(k), claim_dst[k][1:0]}];

    // log slots of this station freed by any station's release
    for (genvar j = 0; j < 4; j++) begin : g_clear
      assign slot_clear[k][j] = free_valid[j] & free_posted[j] & (free_src[j][3:2] == 2'(k));
      assign slot_clear_slot[k][j] = free_slot[j];
    end
  end

  // ORDERING LOGS
  for (genvar k = 0; k < 4; k++) begin : g_log
    dpc_log_ram u_log (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (log_req[k]),
      .we      (log_we[k]),
      .addr    (log_addr[k]),
      .wdata   (log_wdata[k]),
      .rdata   (log_rdata[k])
    );
  end

  // SCOREBOARD BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    dpc_sb_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .wen          (bank_wen[b]),
      .waddr        (bank_waddr[b]),
      .wdata        (bank_wdata[b]),
      .ren          (bank_ren[b]),
      .raddr        (bank_raddr[b]),
      .rdata        (bank_rdata[b]),
      .written      (bank_written[b]),
      .written_addr (bank_written_addr[b])
    );
  end

  dpc_bank_xbar u_xbar (
    .clk           (clk),
    .rst           (rst),
    .write_req     (write_req),
    .write_dst     (write_dst),
    .write_np      (write_np),
    .write_entry   (write_entry),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .alloc         (alloc),
    .alloc_np      (alloc_np),
    .read_req      (read_req),
    .read_bank_odd (read_bank_odd),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .ur_req        (ur_read_req),
    .ur_bank       (ur_read_bank),
    .ur_addr       (ur_read_addr),
    .ur_grant      (ur_read_grant),
    .bank_wen      (bank_wen),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .bank_ren      (bank_ren),
    .bank_raddr    (bank_raddr)
  );

  // FREE LISTS
  for (genvar d = 0; d < 16; d++) begin : g_dest
    logic activity;
    logic release_claim;
    logic [3:0] dest_purge_claim;
    logic dest_ur_claim;

    // Early terms from registers only, a superset of every claim, allocation, expiry and scrub, since they open a
    // clock gate. The allocation, the expiry and the scrub themselves wait on the bank arbitration, the UR decision
    // and the recovery conditions.
    assign activity = (|(head_valid & {write_dst[3] == 4'(d), write_dst[2] == 4'(d), write_dst[1] == 4'(d), write_dst[0] == 4'(d)}))
                    | hold_due
                    | recovery_pending[d]
                    | (release_active[d/4] & (claim_dst[d/4] == 4'(d)))
                    | (ur_decide_active & (ur_claim_dst == 4'(d)))
                    | (|(purge_active & {purge_dst[3] == 4'(d), purge_dst[2] == 4'(d), purge_dst[1] == 4'(d), purge_dst[0] == 4'(d)}));
    assign release_claim = claim_valid[d/4] & (claim_dst[d/4] == 4'(d));
    assign dest_ur_claim = ur_claim & (ur_claim_dst == 4'(d));

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        dest_purge_claim[k] = purge_claim[k] & (purge_dst[k] == 4'(d));
      end
    end

    dpc_freelist u_freelist (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .activity       (activity),
      .alloc          (alloc[d]),
      .alloc_np       (alloc_np[d]),
      .release_claim  (release_claim),
      .release_entry  (claim_entry[d/4]),
      .release_accept (release_accept[d]),
      .purge_claim    (dest_purge_claim),
      .purge_entry    (purge_claim_entry),
      .ur_claim       (dest_ur_claim),
      .ur_entry       (ur_claim_entry),
      .hold_expire    (hold_expire),
      .scrub          (recover[d]),
      .next_entry     (next_entry[d]),
      .next_ok        (next_ok[d]),
      .np_ok          (np_ok[d]),
      .np_any         (np_any[d]),
      .np_bits        (np_bits[d])
    );
  end

  // PAIR COUNTERS AND CONTAINMENT
  logic [3:0] release_posted;
  logic [3:0] release_np;

  assign release_posted = free_valid & free_posted;
  assign release_np = free_valid & ~free_posted;

  dpc_pair_counters u_counters (
    .clk           (clk),
    .rst           (rst),
    .inc_valid     (w_posted),
    .inc_src       (w_src),
    .inc_dst       (w_dst),
    .release_valid (release_posted),
    .release_src   (free_src),
    .release_dst   (free_dst),
    .purge_valid   (purge_claim),
    .purge_src     (purge_src),
    .purge_dst     (purge_dst),
    .recover       (recover),
    .nonzero       (nonzero)
  );

  dpc_contain u_contain (
    .clk               (clk),
    .rst               (rst),
    .port_contain      (port_contain),
    .nonzero           (nonzero),
    .pending_valid     (w_posted),
    .pending_src       (w_src),
    .pending_dst       (w_dst),
    .np_record_valid   (w_np),
    .np_record_src     (w_src),
    .np_release_valid  (release_np),
    .np_release_src    (free_src),
    .np_claim_valid    (ur_claim),
    .np_claim_src      (ur_claim_src),
    .recover_req       (recover_req),
    .purge_busy        (purge_busy),
    .dest_np_any       (np_any),
    .requester_busy    (cpl_busy_src),
    .hold_active       (hold_active),
    .contained         (contained),
    .station_contained (station_contained),
    .block             (block),
    .triggered         (triggered),
    .recovery_pending  (recovery_pending),
    .grew              (grew),
    .recover           (recover),
    .source_np_any     (source_np_any)
  );

  assign port_block = block | {16{rst_outputs}};

  // UR ENGINE AND COMPLETION QUEUE
  dpc_ur_engine u_ur (
    .clk                (clk),
    .rst                (rst),
    .contained          (contained),
    .np_bits            (np_bits),
    .np_any             (np_any),
    .source_np_any      (source_np_any),
    .drain_cycles       (drain_cycles),
    .cpl_timeout        (cpl_timeout),
    .read_req           (ur_read_req),
    .read_bank          (ur_read_bank),
    .read_addr          (ur_read_addr),
    .read_grant         (ur_read_grant),
    .bank_rdata         (bank_rdata),
    .release_free       (free_valid),
    .release_free_dst   (free_dst),
    .release_free_entry (free_entry),
    .purge_claim        (purge_claim),
    .free_slots         (cpl_free_slots),
    .discard_waiting    (cpl_discard_waiting),
    .push               (cpl_push),
    .push_desc          (cpl_push_desc),
    .decide_active      (ur_decide_active),
    .claim              (ur_claim),
    .claim_dst          (ur_claim_dst),
    .claim_entry        (ur_claim_entry),
    .claim_src          (ur_claim_src),
    .hold_expire        (hold_expire),
    .hold_due           (hold_due),
    .hold_active        (hold_active),
    .busy               (ur_busy),
    .ur_inc             (ur_inc),
    .discard_inc        (discard_inc)
  );

  dpc_cpl_queue #(
    .DEPTH (CPL_DEPTH)
  ) u_cpl (
    .clk             (clk),
    .rst             (rst),
    .push            (cpl_push),
    .push_desc       (cpl_push_desc),
    .free_slots      (cpl_free_slots),
    .busy_src        (cpl_busy_src),
    .discard_waiting (cpl_discard_waiting),
    .not_empty       (cpl_not_empty),
    .cpl_valid       (cpl_valid_q),
    .cpl_desc        (cpl_desc),
    .cpl_ready       (cpl_ready)
  );

  assign cpl_valid = cpl_valid_q & ~rst_outputs;

  // REGISTER RING
  dpc_ring_stop #(
    .NODE (RING_NODE)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_rst_outputs (ring_rst_outputs),
    .ring_in_valid    (ring_in_valid),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .rst              (rst),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .acc_status       (acc_status)
  );

  dpc_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .acc_status       (acc_status),
    .recover_req      (recover_req),
    .drain_cycles     (drain_cycles),
    .cpl_timeout      (cpl_timeout),
    .contained        (contained),
    .recovery_pending (recovery_pending),
    .triggered        (triggered),
    .purge_busy       (purge_busy),
    .ur_busy          (ur_busy),
    .hold_active      (hold_active),
    .cpl_not_empty    (cpl_not_empty),
    .refused_inc      (refused_inc),
    .stale_inc        (stale_inc),
    .malformed_inc    (malformed_inc),
    .ur_inc           (ur_inc),
    .discard_inc      (discard_inc),
    .purge_inc        (purge_inc),
    .purge_seq        (purge_seq),
    .purge_seq_valid  (purge_inc)
  );

endmodule
