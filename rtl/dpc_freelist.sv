// Entry state of one destination: busy, non-posted and hold bitmaps, the prepared free entry and the resolution of all frees.
module dpc_freelist
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  activity,         // any claim, allocation, expiry or scrub may come this cycle

  // allocation of next_entry by the bank winner
  input  logic                  alloc,
  input  logic                  alloc_np,

  // release claim from stage M, accepted in the same cycle
  input  logic                  release_claim,
  input  logic [5:0]            release_entry,
  output logic                  release_accept,

  // claims that put the entry on hold
  input  logic [3:0]            purge_claim,
  input  logic [3:0][5:0]       purge_entry,
  input  logic                  ur_claim,
  input  logic [5:0]            ur_entry,

  input  logic                  hold_expire,
  input  logic                  scrub,

  output logic [5:0]            next_entry,
  output logic                  next_ok,
  output logic                  np_ok,
  output logic                  np_any,
  output logic [ENTRIES_PER_DEST-1:0] np_bits
);

  localparam int E = ENTRIES_PER_DEST;

  logic gated_clk;
  logic enable;
  logic [E-1:0] busy;
  logic [E-1:0] np;
  logic [E-1:0] hold;
  logic [6:0] np_count;

  logic [E-1:0] busy_next;
  logic [E-1:0] np_next;
  logic [E-1:0] hold_next;
  logic [6:0] np_count_next;
  logic [6:0] np_count_freed;

  // CLOCK GATE
  assign enable = rst | activity;

  dpc_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // CLAIMS
  logic [E-1:0] alloc_hot;
  logic [E-1:0] release_hot;
  logic [E-1:0] purge_hot;
  logic [E-1:0] ur_hot;
  logic release_in_range;
  logic release_collides;
  logic [63:0] busy_wide;
  logic [63:0] np_wide;
  logic [63:0] hold_wide;

  assign busy_wide = 64'(busy);
  assign np_wide = 64'(np);
  assign hold_wide = 64'(hold);

  assign alloc_hot = alloc ? (E'(1) << next_entry) : '0;
  assign ur_hot = ur_claim ? (E'(1) << ur_entry) : '0;

  always_comb begin
    purge_hot = '0;
    for (int k = 0; k < 4; k++) begin
      if (purge_claim[k]) begin
        purge_hot = purge_hot | (E'(1) << purge_entry[k]);
      end
    end
  end

  // A claim of the same entry in the same cycle wins over the release.
  always_comb begin
    release_collides = scrub | (ur_claim & (ur_entry == release_entry));
    for (int k = 0; k < 4; k++) begin
      release_collides = release_collides | (purge_claim[k] & (purge_entry[k] == release_entry));
    end
  end

  assign release_in_range = 32'(release_entry) < E;
  assign release_accept = release_claim & release_in_range & ~release_collides
                        & busy_wide[release_entry] & ~hold_wide[release_entry];
  assign release_hot = release_accept ? (E'(1) << release_entry) : '0;

  // NEXT STATE
  always_comb begin
    busy_next = (busy | alloc_hot) & ~release_hot & ~(hold_expire ? hold : '0);
    np_next = (np | (alloc_np ? alloc_hot : '0)) & ~release_hot & ~ur_hot & ~purge_hot;
    hold_next = (hold & ~(hold_expire ? hold : '0)) | purge_hot | ur_hot;
    np_count_freed = np_count - 7'(release_accept & np_wide[release_entry]) - 7'(ur_claim);
    np_count_next = np_count_freed + 7'(alloc & alloc_np);
    if (scrub) begin
      busy_next = '0;
      np_next = '0;
      hold_next = '0;
      np_count_freed = '0;
      np_count_next = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= '0;
      np <= '0;
      hold <= '0;
      np_count <= '0;
    end else begin
      busy <= busy_next;
      np <= np_next;
      hold <= hold_next;
      np_count <= np_count_next;
    end
  end

  assign np_bits = np;

  // PREPARED ENTRY
  // The search runs on the registered bitmap without the prepared entry, so an allocation only picks between two registers.
  logic [E-1:0] taken;
  logic [E-1:0] free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] search;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] search_entry;

  assign taken = busy | (next_ok ? (E'(1) << next_entry) : '0);
  assign free = ~taken;
  assign search = first_set(256'(free));
  assign search_entry = search[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_entry <= '0;
      next_ok <= 1'b0;
      np_ok <= 1'b0;
      np_any <= 1'b0;
    end else begin
      if (alloc || !next_ok) begin
        next_entry <= search_entry;
        next_ok <= search[8];
      end
      // the allocation arrives late, so it only picks between two compares
      np_ok <= (alloc & alloc_np) ? (np_count_freed < 7'(NP_LIMIT - 1)) : (np_count_freed < 7'(NP_LIMIT));
      np_any <= |np;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc || release_claim || purge_claim != 0 || ur_claim || hold_expire || scrub) || enable)
        else $error("freelist changed with its clock gate closed");
      assert (!alloc || (next_ok && 32'(next_entry) < E && !busy_wide[next_entry]))
        else $error("allocation of an entry that is not free");
      assert (!alloc_np || np_ok)
        else $error("non-posted allocation over the limit");
      assert ((purge_hot & ~(busy & ~hold & ~np)) == 0)
        else $error("purge of an entry that is not a live posted write");
      assert ((ur_hot & ~(busy & ~hold & np)) == 0)
        else $error("UR claim of an entry that is not a live non-posted request");
      assert ((purge_hot & ur_hot) == 0)
        else $error("two claims of one entry in one cycle");
      assert (!scrub || (busy == 0 && np == 0 && hold == 0 && !alloc))
        else $error("destination state not empty at recovery");
      assert (np_count <= 7'(NP_LIMIT))
        else $error("non-posted count over the limit");
    end
  end

endmodule
