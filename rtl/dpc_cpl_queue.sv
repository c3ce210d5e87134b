// Completion queue that holds UR completions and discard notices until the switch takes them on cpl_*.
module dpc_cpl_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_desc,
  output logic [3:0]  free_slots,
  output logic [15:0] busy_src,
  output logic        discard_waiting,
  output logic        not_empty,
  output logic        cpl_valid,
  output logic [63:0] cpl_desc,
  input  logic        cpl_ready
);

  // Slot 0 is the head and drives cpl_* directly. Records move one slot towards the head on every pop.
  logic [DEPTH-1:0] slot_valid;  // filled from slot 0 upwards
  logic [63:0]      slot_desc [DEPTH];
  logic [DEPTH-1:0] above_valid;
  logic [DEPTH-1:0] below_valid;
  logic [DEPTH-1:0] shift_down;
  logic [DEPTH-1:0] load_push;
  logic             pop;

  assign pop = slot_valid[0] & cpl_ready;

  // SLOT SELECTS
  assign above_valid = {1'b0, slot_valid[DEPTH-1:1]};
  assign below_valid = {slot_valid[DEPTH-2:0], 1'b1};
  assign shift_down = pop ? above_valid : '0;
  assign load_push = !push ? '0
                   : pop ? slot_valid & ~above_valid
                   : ~slot_valid & below_valid;

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (pop) begin
      slot_valid <= above_valid | load_push;
    end else begin
      slot_valid <= slot_valid | load_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (shift_down[i]) begin
        slot_desc[i] <= slot_desc[i + 1];
      end else if (load_push[i]) begin
        slot_desc[i] <= push_desc;
      end
    end
    if (load_push[DEPTH-1]) begin
      slot_desc[DEPTH-1] <= push_desc;
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= 4'(DEPTH);
    end else if (push & ~pop) begin
      free_slots <= free_slots - 4'd1;
    end else if (pop & ~push) begin
      free_slots <= free_slots + 4'd1;
    end
  end

  // OCCUPANCY SUMMARIES
  always_comb begin
    busy_src = '0;
    discard_waiting = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_valid[i]) begin
        busy_src[slot_desc[i][5:2]] = 1'b1;
        discard_waiting = discard_waiting | (slot_desc[i][1:0] == 2'd1);
      end
    end
  end

  assign not_empty = slot_valid[0];
  assign cpl_valid = slot_valid[0];
  assign cpl_desc = slot_desc[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && free_slots == 4'd0))
      else $error("completion queue pushed while full");
      assert (int'(free_slots) + $countones(slot_valid) == DEPTH)
      else $error("completion queue free count lost track of its slots");
    end
  end

endmodule
