// One station's request and release pipelines, with its ordering log and purge scan.
module dpc_station
  import dpc_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // station links
  input  logic                  req_valid,
  input  logic [63:0]           req_desc,
  output logic                  req_ready,
  input  logic                  rel_valid,
  input  logic [39:0]           rel_desc,
  output logic                  rel_ready,
  output logic                  grant_valid,
  output logic [1:0]            grant_status,
  output logic [3:0]            grant_dest,
  output logic [5:0]            grant_entry,
  output logic                  purge_valid,
  output logic [3:0]            purge_dest,
  output logic [5:0]            purge_entry,

  // containment
  input  logic [15:0]           contained,
  input  logic                  grew,

  // prepared entries of every destination
  input  logic [15:0][5:0]      next_entry,
  input  logic [15:0]           next_ok,
  input  logic [15:0]           np_ok,

  // scoreboard write
  output logic                  head_valid,         // a request is in stage A, decided or not
  output logic                  write_req,
  output logic [3:0]            write_dst,
  output logic                  write_np,
  output logic [5:0]            write_entry,
  output logic [63:0]           write_data,
  input  logic                  write_grant,

  // scoreboard read of banks 2k and 2k+1
  output logic                  read_req,
  output logic                  read_bank_odd,
  output logic [6:0]            read_addr,
  input  logic                  read_grant,
  input  logic [1:0][63:0]      bank_rdata,
  input  logic [1:0]            bank_written,       // the macro writes a new record at the end of this cycle
  input  logic [1:0][6:0]       bank_written_addr,

  // release claim at the freelist of claim_dst
  output logic                  release_active,     // a release is in stage M
  output logic                  claim_valid,
  output logic [3:0]            claim_dst,
  output logic [5:0]            claim_entry,
  input  logic                  claim_accept,

  // entry freed by a release
  output logic                  free_valid,
  output logic                  free_posted,
  output logic [3:0]            free_src,
  output logic [3:0]            free_dst,
  output logic [5:0]            free_entry,
  output logic [7:0]            free_slot,

  // purge claim
  output logic                  purge_active,       // a log record is checked this cycle
  output logic                  purge_claim,
  output logic [3:0]            purge_src,
  output logic [3:0]            purge_dst,
  output logic [5:0]            purge_claim_entry,

  // frees by others, for cancelling releases in flight
  input  logic [3:0]            any_purge_claim,
  input  logic [3:0][3:0]       any_purge_dst,
  input  logic [3:0][5:0]       any_purge_entry,
  input  logic                  ur_claim,
  input  logic [3:0]            ur_claim_dst,
  input  logic [5:0]            ur_claim_entry,
  input  logic [15:0]           recover,

  // log slots freed by the releases of all stations
  input  logic [3:0]            any_release_active,
  input  logic [3:0]            slot_clear,
  input  logic [3:0][7:0]       slot_clear_slot,

  // stage W
  output logic                  w_posted,           // posted write recorded, in stage W
  output logic                  w_np,               // non-posted request recorded, in stage W
  output logic [3:0]            w_src,
  output logic [3:0]            w_dst,

  // status and events
  output logic                  purge_busy,
  output logic                  refused_inc,
  output logic                  stale_inc,
  output logic [1:0]            malformed_inc,
  output logic                  purge_inc,
  output logic [SEQ_WIDTH-1:0]  purge_seq,

  // ordering log
  output logic                  log_req,
  output logic                  log_we,
  output logic [7:0]            log_addr,
  output logic [33:0]           log_wdata,
  input  logic [33:0]           log_rdata
);

  localparam logic [1:0] OWN = 2'(STATION);

  logic pipe_clk;
  logic pipe_enable;
  logic log_clk;
  logic log_enable;

  // REQUEST QUEUE
  // Slot 0 is the head and stage A, slot 1 takes the request that arrives while the head waits.
  req_desc_t req_slot [2];
  logic [1:0] req_refuse;
  logic [1:0] req_count;
  logic req_push;
  logic req_pop;
  logic [1:0] req_hit;
  logic req_in_hit;
  req_desc_t req_in;

  assign req_in = req_desc_t'(req_desc);
  assign req_push = req_valid & req_ready;
  assign req_in_hit = contained[req_in.src] | contained[req_in.dst];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      req_hit[i] = contained[req_slot[i].src] | contained[req_slot[i].dst];
    end
  end

  // STAGE A DECISION
  /* verilator lint_off UNUSEDSIGNAL */
  req_desc_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic head_malformed;
  logic head_refused;
  logic head_np;
  logic head_retry;
  logic head_can_record;
  logic head_decided;
  logic [1:0] head_status;
  logic take_slot;
  logic pause;
  logic [7:0] slot_next;
  logic slot_ok;

  assign head = req_slot[0];
  assign head_valid = req_count != 2'd0;
  assign head_malformed = head.kind[1] | (head.src[3:2] != OWN) | (head.dst == head.src);
  assign head_refused = req_refuse[0] | req_hit[0];
  assign head_np = head.kind == TYPE_NON_POSTED;
  assign head_retry = head_np & (~np_ok[head.dst] | ~next_ok[head.dst]);
  assign head_can_record = next_ok[head.dst] & (head_np | (slot_ok & ~pause));
  assign head_decided = head_malformed | head_refused | head_retry;

  always_comb begin
    if (head_malformed) begin
      head_status = GRANT_MALFORMED;
    end else if (head_refused) begin
      head_status = GRANT_UNSUPPORTED;
    end else if (head_retry) begin
      head_status = GRANT_RETRY;
    end else begin
      head_status = GRANT_RECORDED;
    end
  end

  assign write_req = head_valid & ~head_decided & head_can_record;
  assign write_dst = head.dst;
  assign write_np = head_np;
  assign write_entry = next_entry[head.dst];
  assign write_data = {5'd0, head_np ? 8'd0 : slot_next, head_np, head.len, head.attr, head.tc, head.src, head.tag, head.rid};

  assign req_pop = head_valid & (head_decided | write_grant);
  assign take_slot = write_grant & ~head_np;

  // STAGE W
  logic w_valid;
  logic [1:0] w_status;
  logic [5:0] w_entry;
  logic [7:0] w_slot;
  logic w_kind_posted;
  logic [SEQ_WIDTH-1:0] sequence_number;

  // RELEASE QUEUE
  rel_desc_t rel_slot [2];
  logic [1:0] rel_count;
  logic rel_push;
  logic rel_pop;
  logic rel_cancel;
  rel_desc_t rel_in;

  assign rel_in = rel_desc_t'(rel_desc);
  assign rel_push = rel_valid & rel_ready;

  // RELEASE STAGE A
  rel_desc_t rel_head;
  logic rel_head_valid;
  logic rel_malformed;

  assign rel_head = rel_slot[0];
  assign rel_head_valid = rel_count != 2'd0;
  assign rel_malformed = rel_head.dst[3:2] != OWN;
  assign read_req = rel_head_valid & ~rel_malformed;
  assign read_bank_odd = rel_head.dst[1];
  assign read_addr = {rel_head.dst[0], rel_head.entry};
  assign rel_pop = rel_head_valid & (rel_malformed | read_grant);

  // STAGES R, D AND M
  logic [2:0] stage_valid;            // R, D, M
  logic [2:0] stage_cancel;
  rel_desc_t stage_rel [3];

  // FREES SEEN BY HANDLE
  // A free of an entry cancels every release of that handle still in A, R or D. One in M is refused at the freelist.
  logic [2:0][3:0] held_dst;
  logic [2:0][5:0] held_entry;
  logic [2:0] held_freed;

  always_comb begin
    held_dst[0] = rel_head.dst;
    held_entry[0] = rel_head.entry;
    for (int i = 1; i < 3; i++) begin
      held_dst[i] = stage_rel[i-1].dst;
      held_entry[i] = stage_rel[i-1].entry;
    end
    for (int i = 0; i < 3; i++) begin
      held_freed[i] = recover[held_dst[i]];
      held_freed[i] = held_freed[i] | (free_valid & (free_dst == held_dst[i]) & (free_entry == held_entry[i]));
      held_freed[i] = held_freed[i] | (ur_claim & (ur_claim_dst == held_dst[i]) & (ur_claim_entry == held_entry[i]));
      for (int j = 0; j < 4; j++) begin
        held_freed[i] = held_freed[i] | (any_purge_claim[j] & (any_purge_dst[j] == held_dst[i]) & (any_purge_entry[j] == held_entry[i]));
      end
    end
  end

  // RECORDS WRITTEN UNDER A READ
  // A release read no later than the write of a new record of its handle sees the old word, which may match while
  // the entry is busy with the new record. The write is in the bank's input register while that release is in R, D
  // or M, so it cancels the release there.
  logic [2:0] rewritten;              // R, D, M

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rewritten[i] = bank_written[stage_rel[i].dst[1]]
                   & (bank_written_addr[stage_rel[i].dst[1]] == {stage_rel[i].dst[0], stage_rel[i].entry});
    end
  end

  // RELEASE STAGE M
  rel_desc_t m_rel;
  /* verilator lint_off UNUSEDSIGNAL */
  sb_entry_t m_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic m_match;

  assign m_rel = stage_rel[2];
  assign m_data = sb_entry_t'(bank_rdata[m_rel.dst[1]]);
  assign m_match = (m_data.rid == m_rel.rid) & (m_data.tag == m_rel.tag);

  assign release_active = stage_valid[2];
  assign claim_valid = stage_valid[2] & ~stage_cancel[2] & ~rewritten[2] & m_match;
  assign claim_dst = m_rel.dst;
  assign claim_entry = m_rel.entry;

  assign free_valid = claim_valid & claim_accept;
  assign free_posted = ~m_data.np;
  assign free_src = m_data.src;
  assign free_dst = m_rel.dst;
  assign free_entry = m_rel.entry;
  assign free_slot = m_data.slot;

  // PIPELINE CLOCK GATE
  assign pipe_enable = rst | req_push | rel_push | (req_count != 2'd0) | (rel_count != 2'd0) | w_valid | (|stage_valid);

  dpc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // PIPELINE REGISTERS
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      req_count <= 2'd0;
      req_ready <= 1'b1;
      req_refuse <= '0;
      rel_count <= 2'd0;
      rel_ready <= 1'b1;
      rel_cancel <= 1'b0;
      w_valid <= 1'b0;
      w_posted <= 1'b0;
      w_np <= 1'b0;
      stage_valid <= '0;
      stage_cancel <= '0;
      sequence_number <= '0;
    end else begin
      // request queue
      req_count <= req_count + 2'(req_push) - 2'(req_pop);
      req_ready <= (req_count + 2'(req_push) - 2'(req_pop)) < 2'd2;
      if (req_pop) begin
        req_slot[0] <= req_slot[1];
        req_refuse[0] <= req_refuse[1] | req_hit[1];
        if (req_push && req_count == 2'd1) begin
          req_slot[0] <= req_in;
          req_refuse[0] <= req_in_hit;
        end
        if (req_push && req_count == 2'd2) begin
          req_slot[1] <= req_in;
          req_refuse[1] <= req_in_hit;
        end
      end else begin
        req_refuse[0] <= req_refuse[0] | req_hit[0];
        req_refuse[1] <= req_refuse[1] | req_hit[1];
        if (req_push && req_count == 2'd0) begin
          req_slot[0] <= req_in;
          req_refuse[0] <= req_in_hit;
        end
        if (req_push && req_count == 2'd1) begin
          req_slot[1] <= req_in;
          req_refuse[1] <= req_in_hit;
        end
      end

      // stage W
      w_valid <= req_pop;
      w_posted <= write_grant & ~head_np;
      w_np <= write_grant & head_np;
      if (req_pop) begin
        w_status <= head_status;
        w_src <= head.src;
        w_dst <= head.dst;
        w_entry <= write_grant ? next_entry[head.dst] : 6'd0;
        w_slot <= slot_next;
        w_kind_posted <= head.kind == TYPE_POSTED;
      end
      if (w_posted) begin
        sequence_number <= sequence_number + 1'b1;
      end

      // release queue
      rel_count <= rel_count + 2'(rel_push) - 2'(rel_pop);
      rel_ready <= (rel_count + 2'(rel_push) - 2'(rel_pop)) < 2'd2;
      if (rel_pop) begin
        rel_slot[0] <= rel_slot[1];
        rel_cancel <= 1'b0;
        if (rel_push && rel_count == 2'd1) begin
          rel_slot[0] <= rel_in;
        end
        if (rel_push && rel_count == 2'd2) begin
          rel_slot[1] <= rel_in;
        end
      end else begin
        rel_cancel <= rel_head_valid & (rel_cancel | held_freed[0]);
        if (rel_push && rel_count == 2'd0) begin
          rel_slot[0] <= rel_in;
        end
        if (rel_push && rel_count == 2'd1) begin
          rel_slot[1] <= rel_in;
        end
      end

      // stages R, D and M
      stage_valid <= {stage_valid[1:0], rel_pop & ~rel_malformed};
      stage_cancel[0] <= rel_cancel | held_freed[0];
      stage_cancel[1] <= stage_cancel[0] | held_freed[1] | rewritten[0];
      stage_cancel[2] <= stage_cancel[1] | held_freed[2] | rewritten[1];
      stage_rel[0] <= rel_head;
      stage_rel[1] <= stage_rel[0];
      stage_rel[2] <= stage_rel[1];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_status <= 2'd0;
      grant_dest <= 4'd0;
      grant_entry <= 6'd0;
      refused_inc <= 1'b0;
      stale_inc <= 1'b0;
      malformed_inc <= 2'd0;
    end else begin
      grant_valid <= w_valid;
      grant_status <= w_status;
      grant_dest <= w_dst;
      grant_entry <= w_entry;
      refused_inc <= w_valid & (w_status == GRANT_UNSUPPORTED) & w_kind_posted;
      stale_inc <= stage_valid[2] & ~free_valid;
      malformed_inc <= 2'(w_valid & (w_status == GRANT_MALFORMED)) + 2'(rel_head_valid & rel_malformed);
    end
  end

  // ORDERING LOG VALID BITS
  logic [LOG_SLOTS-1:0] log_valid;
  logic [LOG_SLOTS-1:0] log_set;
  logic [LOG_SLOTS-1:0] log_clear;
  logic check_purge;
  logic [7:0] check_slot;

  always_comb begin
    log_set = take_slot ? (LOG_SLOTS'(1) << slot_next) : '0;
    log_clear = check_purge ? (LOG_SLOTS'(1) << check_slot) : '0;
    for (int j = 0; j < 4; j++) begin
      if (slot_clear[j]) begin
        log_clear = log_clear | (LOG_SLOTS'(1) << slot_clear_slot[j]);
      end
    end
  end

  assign log_enable = rst | write_req | (|any_release_active) | purge_active;

  dpc_clock_gate u_log_gate (
    .clk     (clk),
    .enable  (log_enable),
    .scan_en (scan_en),
    .gclk    (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log_valid <= '0;
    end else begin
      log_valid <= (log_valid | log_set) & ~log_clear;
    end
  end

  // NEXT LOG SLOT
  // Prepared a cycle ahead like the free entries, since records retire out of order.
  logic [8:0] slot_search;

  assign slot_search = first_set(~(log_valid | (slot_ok ? (LOG_SLOTS'(1) << slot_next) : '0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= 8'd0;
      slot_ok <= 1'b0;
    end else if (take_slot || !slot_ok) begin
      slot_next <= slot_search[7:0];
      slot_ok <= slot_search[8];
    end
  end

  // PURGE PASS
  // A pass starts only when no append is in W or in the log input register, and the pause holds
  // until the last check, so every slot that is read keeps its record until it is checked.
  logic pass_wait;
  logic pass_run;
  logic pass_repeat;
  logic [7:0] read_index;
  logic [2:0] check_valid;
  logic [2:0][7:0] check_slots;
  logic check_live;
  logic live_next;
  logic append_last;
  logic pass_request;
  logic pass_start;
  logic read_issue;
  log_record_t check_record;
  logic check_hit;

  assign pass_request = grew & (|log_valid);
  assign pause = pass_wait | pass_run | (|check_valid);
  assign pass_start = pass_wait & ~w_posted & ~append_last;
  assign read_issue = pass_run;

  // The valid bit of the slot checked next is read a cycle early. Only a release can clear it in
  // between, since appends are paused and the check of the previous slot names another slot.
  always_comb begin
    live_next = log_valid[check_slots[1]];
    for (int j = 0; j < 4; j++) begin
      live_next = live_next & ~(slot_clear[j] & (slot_clear_slot[j] == check_slots[1]));
    end
  end

  assign check_record = log_record_t'(log_rdata);
  assign check_slot = check_slots[2];
  assign check_hit = contained[check_record.src] | contained[check_record.dst];
  assign purge_active = check_valid[2];
  assign check_purge = check_valid[2] & check_live & check_hit;

  assign purge_claim = check_purge;
  assign purge_src = check_record.src;
  assign purge_dst = check_record.dst;
  assign purge_claim_entry = check_record.entry;
  assign purge_busy = pause;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_wait <= 1'b0;
      pass_run <= 1'b0;
      pass_repeat <= 1'b0;
      read_index <= 8'd0;
      check_valid <= '0;
      check_live <= 1'b0;
      append_last <= 1'b0;
    end else begin
      append_last <= w_posted;
      check_live <= live_next;
      check_valid <= {check_valid[1:0], read_issue};
      check_slots <= {check_slots[1:0], read_index};

      if (pass_start) begin
        pass_wait <= 1'b0;
        pass_run <= 1'b1;
        read_index <= 8'd0;
      end else if (pass_request && !pass_run) begin
        pass_wait <= 1'b1;
      end

      if (pass_run) begin
        read_index <= read_index + 1'b1;
        if (read_index == 8'd255) begin
          pass_run <= pass_repeat | pass_request;
          pass_repeat <= 1'b0;
        end else if (pass_request) begin
          pass_repeat <= 1'b1;
        end
      end
    end
  end

  // PURGE NOTICE
  always_ff @(posedge clk) begin
    if (rst) begin
      purge_valid <= 1'b0;
      purge_dest <= 4'd0;
      purge_entry <= 6'd0;
      purge_inc <= 1'b0;
      purge_seq <= '0;
    end else begin
      purge_valid <= check_purge;
      purge_inc <= check_purge;
      if (check_purge) begin
        purge_dest <= check_record.dst;
        purge_entry <= check_record.entry;
        purge_seq <= check_record.seq;
      end
    end
  end

  // LOG PORT
  always_comb begin
    log_req = w_posted | read_issue;
    log_we = w_posted;
    log_addr = w_posted ? w_slot : read_index;
    log_wdata = {sequence_number, w_entry, w_dst, w_src};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!check_valid[2] || check_live == log_valid[check_slot])
        else $error("station %0d early valid bit of slot %0d is wrong", STATION, check_slot);
      assert (!(w_posted && read_issue))
        else $error("station %0d log append met a purge read", STATION);
      assert (!take_slot || (slot_ok && !log_valid[slot_next]))
        else $error("station %0d took a log slot that is not free", STATION);
      assert (!write_grant || write_req)
        else $error("station %0d write grant without a request", STATION);
      assert ((log_clear & ~log_valid) == '0)
        else $error("station %0d cleared a free log slot", STATION);
      assert ((log_set == '0 && log_clear == '0) || log_enable)
        else $error("station %0d log changed with its clock gate closed", STATION);
    end
  end

endmodule
