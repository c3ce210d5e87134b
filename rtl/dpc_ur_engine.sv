// UR engine: drain and timeout timers, the walk of non-posted entries, UR completions and discard notices, and the hold timer.
module dpc_ur_engine
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [15:0]           contained,
  input  logic [15:0][ENTRIES_PER_DEST-1:0] np_bits,
  input  logic [15:0]           np_any,
  input  logic [15:0]           source_np_any,
  input  logic [11:0]           drain_cycles,
  input  logic [15:0]           cpl_timeout,

  // bank reads
  output logic                  read_req,
  output logic [2:0]            read_bank,
  output logic [6:0]            read_addr,
  input  logic                  read_grant,
  input  logic [7:0][63:0]      bank_rdata,

  // frees by releases and claims by purges
  input  logic [3:0]            release_free,
  input  logic [3:0][3:0]       release_free_dst,
  input  logic [3:0][5:0]       release_free_entry,
  input  logic [3:0]            purge_claim,

  // completion queue
  input  logic [3:0]            free_slots,
  input  logic                  discard_waiting,
  output logic                  push,
  output logic [63:0]           push_desc,

  // claim at the freelist of claim_dst
  output logic                  decide_active,      // an entry is decided this cycle
  output logic                  claim,
  output logic [3:0]            claim_dst,
  output logic [5:0]            claim_entry,
  output logic [3:0]            claim_src,

  output logic                  hold_expire,
  output logic                  hold_due,           // the hold may expire this cycle
  output logic                  hold_active,
  output logic                  busy,
  output logic                  ur_inc,
  output logic                  discard_inc
);

  localparam int E = ENTRIES_PER_DEST;

  // DRAIN TIMERS
  logic [15:0][11:0] drain_count;
  logic [15:0] drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      drained <= '0;
    end else begin
      for (int d = 0; d < 16; d++) begin
        if (!contained[d]) begin
          drain_count[d] <= '0;
          drained[d] <= 1'b0;
        end else if (!drained[d]) begin
          drain_count[d] <= drain_count[d] + 1'b1;
          drained[d] <= drain_count[d] + 12'd1 >= drain_cycles;
        end
      end
    end
  end

  // TIMEOUT COUNTERS
  // Ticks of 256 cycles, so a timeout ends within one tick after CPL_TIMEOUT ticks.
  logic [7:0] prescale;
  logic tick;
  logic [15:0][15:0] timeout_ticks;
  logic [15:0] timed_out;

  assign tick = prescale == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      timeout_ticks <= '0;
      timed_out <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      for (int s = 0; s < 16; s++) begin
        if (!contained[s]) begin
          timeout_ticks[s] <= '0;
          timed_out[s] <= 1'b0;
        end else if (tick && !timed_out[s]) begin
          if (timeout_ticks[s] >= cpl_timeout) begin
            timed_out[s] <= 1'b1;
          end else begin
            timeout_ticks[s] <= timeout_ticks[s] + 1'b1;
          end
        end
      end
    end
  end

  // ELIGIBLE DESTINATIONS
  logic [15:0] eligible;
  logic timeout_work;

  assign timeout_work = |(timed_out & source_np_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      eligible <= np_any & ((contained & drained) | (~contained & {16{timeout_work}}));
    end
  end

  // WALKER
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_READ,
    WALK_FINISH
  } walk_state_t;

  walk_state_t state;
  logic [3:0] current;
  logic [E-1:0] mask;
  logic [5:0] candidate;
  logic candidate_ok;
  logic [4:0] pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] mask_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [E-1:0] freed_hot;
  logic [63:0] freed_any;   // freed_hot over every candidate index, 0 above E
  logic issue;
  logic [2:0] stage_valid;
  logic [2:0] stage_cancel;
  logic [2:0][5:0] stage_entry;
  logic [2:0] in_flight;

  assign pick = round_robin16(eligible, current + 4'd1);
  assign mask_first = first_set(256'(mask));

  // Releases are seen a cycle late, which keeps the release pipeline off this logic. The
  // decision checks the releases of the cycle before it, so no free between read and claim is lost.
  logic [3:0] seen_free;
  logic [3:0][3:0] seen_free_dst;
  logic [3:0][5:0] seen_free_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_free <= '0;
    end else begin
      seen_free <= release_free;
    end
    seen_free_dst <= release_free_dst;
    seen_free_entry <= release_free_entry;
  end

  always_comb begin
    freed_hot = '0;
    for (int j = 0; j < 4; j++) begin
      if (seen_free[j] && seen_free_dst[j] == current) begin
        freed_hot = freed_hot | (E'(1) << seen_free_entry[j]);
      end
    end
  end

  // An empty mask gives index 63, which is past the last entry when E is under 64.
  assign freed_any = 64'(freed_hot);

  assign in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign read_req = (state == WALK_READ) & candidate_ok & (free_slots > 4'(in_flight));
  assign read_bank = current[3:1];
  assign read_addr = {current[0], candidate};
  assign issue = read_req & read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      current <= 4'd15;
      mask <= '0;
      candidate <= '0;
      candidate_ok <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (pick[4]) begin
            current <= pick[3:0];
            state <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          mask <= np_bits[current] & ~freed_hot;
          candidate_ok <= 1'b0;
          state <= WALK_READ;
        end
        WALK_READ: begin
          if (issue || !candidate_ok) begin
            candidate <= mask_first[5:0];
            candidate_ok <= mask_first[8] & ~freed_any[mask_first[5:0]];
            mask <= mask & ~freed_hot & ~(E'(1) << mask_first[5:0]);
            if (!mask_first[8]) begin
              state <= WALK_FINISH;
            end
          end else begin
            candidate_ok <= ~freed_any[candidate];
            mask <= mask & ~freed_hot;
          end
        end
        default: begin
          if (stage_valid == 3'd0) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  logic [2:0] stage_freed;

  always_comb begin
    stage_freed = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        stage_freed[i] = stage_freed[i] | (seen_free[j] & (seen_free_dst[j] == current) & (seen_free_entry[j] == stage_entry[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_cancel <= '0;
      stage_entry <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_entry <= {stage_entry[1:0], candidate};
      stage_cancel <= {stage_cancel[1:0] | stage_freed[1:0], freed_any[candidate]};
    end
  end

  // DECISION
  // A release of the same entry reads the same bank port in another cycle, so it never meets this claim at the freelist.
  /* verilator lint_off UNUSEDSIGNAL */
  sb_entry_t data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ur_now;
  logic discard_now;
  logic take;

  assign data = sb_entry_t'(bank_rdata[current[3:1]]);
  assign ur_now = contained[current] & drained[current];
  assign discard_now = ~contained[current] & timed_out[data.src];
  assign decide_active = stage_valid[2];
  assign take = stage_valid[2] & ~stage_cancel[2] & ~stage_freed[2] & (ur_now | discard_now);

  assign push = take;
  assign push_desc = {2'd0, data.len, data.attr, data.tc, data.tag, data.rid, stage_entry[2], current, data.src,
                      ur_now ? CPL_UR : CPL_DISCARD};
  assign claim = take;
  assign claim_dst = current;
  assign claim_entry = stage_entry[2];
  assign claim_src = data.src;

  always_ff @(posedge clk) begin
    if (rst) begin
      ur_inc <= 1'b0;
      discard_inc <= 1'b0;
    end else begin
      ur_inc <= take & ur_now;
      discard_inc <= take & ~ur_now;
    end
  end

  assign busy = (state != WALK_IDLE) | (|eligible);

  // HOLD TIMER
  logic [7:0] hold_count;
  logic hold_restart;

  assign hold_restart = take | (|purge_claim) | discard_waiting;
  assign hold_due = hold_active & (hold_count == 8'(HOLD_CYCLES - 1));
  assign hold_expire = hold_due & ~hold_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_active <= 1'b0;
      hold_count <= '0;
    end else begin
      if (take || purge_claim != 0) begin
        hold_active <= 1'b1;
      end else if (hold_expire) begin
        hold_active <= 1'b0;
      end
      if (hold_restart) begin
        hold_count <= '0;
      end else if (hold_active) begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || free_slots != 4'd0)
        else $error("completion pushed into a full queue");
      assert (!take || data.np)
        else $error("UR claim of an entry that is not non-posted");
    end
  end

endmodule
