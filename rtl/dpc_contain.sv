// Containment fold, block and contained registers, recovery sequencer and per-source non-posted counts.
module dpc_contain
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [15:0]           port_contain,

  // fold inputs
  input  logic [15:0][15:0]     nonzero,             // [source][destination]
  input  logic [3:0]            pending_valid,       // posted write in stage W of station k
  input  logic [3:0][3:0]       pending_src,
  input  logic [3:0][3:0]       pending_dst,

  // non-posted counts by source
  input  logic [3:0]            np_record_valid,
  input  logic [3:0][3:0]       np_record_src,
  input  logic [3:0]            np_release_valid,
  input  logic [3:0][3:0]       np_release_src,
  input  logic                  np_claim_valid,
  input  logic [3:0]            np_claim_src,

  // recovery conditions
  input  logic [15:0]           recover_req,
  input  logic [3:0]            purge_busy,
  input  logic [15:0]           dest_np_any,
  input  logic [15:0]           requester_busy,
  input  logic                  hold_active,

  output logic [15:0]           contained,
  output logic [3:0][15:0]      station_contained,
  output logic [15:0]           block,
  output logic [15:0]           triggered,
  output logic [15:0]           recovery_pending,
  output logic                  grew,
  output logic [15:0]           recover,
  output logic [15:0]           source_np_any
);

  logic [15:0] trigger;
  logic [15:0] propagate;
  logic [15:0] contained_next;
  logic [15:0][15:0] pending;

  // TRIGGER INPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= '0;
    end else begin
      trigger <= port_contain;
    end
  end

  // FOLD
  always_comb begin
    pending = '0;
    for (int k = 0; k < 4; k++) begin
      if (pending_valid[k]) begin
        pending[pending_src[k]][pending_dst[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      propagate[s] = |(contained & (nonzero[s] | pending[s]));
    end
  end

  assign contained_next = (contained | trigger | propagate) & ~recover;

  // CONTAINED SET AND COPIES
  // Each copy is loaded from the fold beside its reader, so keep synthesis from merging them.
  (* keep = "true" *) logic [3:0][15:0] station_copy;
  (* keep = "true" *) logic [15:0] block_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      contained <= '1;
      station_copy <= '1;
      block_copy <= '1;
      grew <= 1'b0;
    end else begin
      contained <= contained_next;
      station_copy <= {4{contained_next}};
      block_copy <= contained_next;
      grew <= |(contained_next & ~contained);
    end
  end

  assign station_contained = station_copy;
  assign block = block_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      triggered <= '0;
    end else begin
      triggered <= (triggered | trigger) & ~recover;
    end
  end

  // NON-POSTED COUNTS BY SOURCE
  // Decrements are registered first, which only keeps a count high one cycle longer.
  logic [SOURCE_NP_WIDTH-1:0] source_count [16];
  logic [4:0][15:0] decrement_hot;
  logic [15:0] record_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      decrement_hot <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        decrement_hot[k] <= np_release_valid[k] ? (16'd1 << np_release_src[k]) : 16'd0;
      end
      decrement_hot[4] <= np_claim_valid ? (16'd1 << np_claim_src) : 16'd0;
    end
  end

  always_comb begin
    record_hot = '0;
    for (int k = 0; k < 4; k++) begin
      if (np_record_valid[k]) begin
        record_hot[np_record_src[k]] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_source
    logic [2:0] decrements;
    logic [SOURCE_NP_WIDTH-1:0] count_next;

    assign decrements = 3'(decrement_hot[0][s]) + 3'(decrement_hot[1][s]) + 3'(decrement_hot[2][s])
                      + 3'(decrement_hot[3][s]) + 3'(decrement_hot[4][s]);
    assign count_next = source_count[s] + SOURCE_NP_WIDTH'(record_hot[s]) - SOURCE_NP_WIDTH'(decrements);

    always_ff @(posedge clk) begin
      if (rst) begin
        source_count[s] <= '0;
        source_np_any[s] <= 1'b0;
      end else begin
        source_count[s] <= count_next;
        source_np_any[s] <= count_next != 0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (source_count[s] + SOURCE_NP_WIDTH'(record_hot[s]) >= SOURCE_NP_WIDTH'(decrements))
          else $error("non-posted count of source %0d underflow", s);
        assert (!recover[s] || (source_count[s] == 0 && decrements == 0))
          else $error("source %0d recovered with non-posted requests outstanding", s);
      end
    end
  end

  // RECOVERY
  logic purge_any;

  assign purge_any = (|purge_busy) | grew;
  assign recover = recovery_pending & ~trigger & ~dest_np_any & ~source_np_any & ~requester_busy
                 & {16{~purge_any & ~hold_active}};

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_pending <= '0;
    end else begin
      recovery_pending <= (recovery_pending | (recover_req & contained)) & ~recover;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((recover & ~contained) == 0)
        else $error("recovery of a port that is not contained");
    end
  end

endmodule
