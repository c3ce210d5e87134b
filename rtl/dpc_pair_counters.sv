// Posted-write counters of every source and destination pair, with the registered nonzero matrix.
module dpc_pair_counters
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // increments from stage W of station s / 4
  input  logic [3:0]            inc_valid,
  input  logic [3:0][3:0]       inc_src,
  input  logic [3:0][3:0]       inc_dst,

  // decrements from release stage M of station d / 4
  input  logic [3:0]            release_valid,
  input  logic [3:0][3:0]       release_src,
  input  logic [3:0][3:0]       release_dst,

  // decrements from the purge scan of station s / 4
  input  logic [3:0]            purge_valid,
  input  logic [3:0][3:0]       purge_src,
  input  logic [3:0][3:0]       purge_dst,

  input  logic [15:0]           recover,
  output logic [15:0][15:0]     nonzero        // [source][destination]
);

  logic [3:0][15:0] inc_src_hot;
  logic [3:0][15:0] inc_dst_hot;
  logic [3:0][15:0] release_src_hot;
  logic [3:0][15:0] release_dst_hot;
  logic [3:0][15:0] purge_src_hot;
  logic [3:0][15:0] purge_dst_hot;

  // DECODE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      inc_src_hot[k] = inc_valid[k] ? (16'd1 << inc_src[k]) : 16'd0;
      inc_dst_hot[k] = 16'd1 << inc_dst[k];
      release_src_hot[k] = release_valid[k] ? (16'd1 << release_src[k]) : 16'd0;
      release_dst_hot[k] = 16'd1 << release_dst[k];
      purge_src_hot[k] = purge_valid[k] ? (16'd1 << purge_src[k]) : 16'd0;
      purge_dst_hot[k] = 16'd1 << purge_dst[k];
    end
  end

  // COUNTERS
  for (genvar s = 0; s < 16; s++) begin : g_source
    for (genvar d = 0; d < 16; d++) begin : g_dest
      logic [PAIR_WIDTH-1:0] count;
      logic increment;
      logic release_decrement;
      logic purge_decrement;
      logic scrub;
      logic delta_zero;
      logic delta_minus_one;
      logic delta_minus_two;
      logic zero_next;

      assign increment = inc_src_hot[s/4][s] & inc_dst_hot[s/4][d];
      assign release_decrement = release_src_hot[d/4][s] & release_dst_hot[d/4][d];
      assign purge_decrement = purge_src_hot[s/4][s] & purge_dst_hot[s/4][d];
      assign scrub = recover[s] | recover[d];

      // Zero test on the small deltas, so that nonzero does not wait for the sum.
      assign delta_zero = increment ? (release_decrement ^ purge_decrement) : ~(release_decrement | purge_decrement);
      assign delta_minus_one = increment ? (release_decrement & purge_decrement) : (release_decrement ^ purge_decrement);
      assign delta_minus_two = ~increment & release_decrement & purge_decrement;
      assign zero_next = ((count == 0) & delta_zero) | ((count == 1) & delta_minus_one) | ((count == 2) & delta_minus_two);

      always_ff @(posedge clk) begin
        if (rst || scrub) begin
          count <= '0;
          nonzero[s][d] <= 1'b0;
        end else begin
          count <= count + PAIR_WIDTH'(increment) - PAIR_WIDTH'(release_decrement) - PAIR_WIDTH'(purge_decrement);
          nonzero[s][d] <= ~zero_next;
        end
      end

      // CHECKS
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!scrub || count == 0)
            else $error("pair counter %0d,%0d not empty at recovery", s, d);
          assert (count >= PAIR_WIDTH'(release_decrement) + PAIR_WIDTH'(purge_decrement) || scrub)
            else $error("pair counter %0d,%0d underflow", s, d);
          assert (!(increment && 32'(count) >= ENTRIES_PER_DEST))
            else $error("pair counter %0d,%0d overflow", s, d);
        end
      end
    end
  end

endmodule
