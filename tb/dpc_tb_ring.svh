  // RING MODEL
  logic [47:0] ring_queue [$];
  bit ring_prev_valid = 1'b0;
  logic [47:0] ring_prev_frame = '0;
  bit ring_prev_reset = 1'b1;
  bit ring_was_reset = 1'b1;
  bit ring_outstanding = 1'b0;
  logic [47:0] ring_request_frame = '0;
  int ring_launch = 0;
  int ring_wait = 0;
  int ring_busy_slots = 0;
  bit ring_core_reset_seen = 1'b0;
  bit ring_done = 1'b0;
  bit ring_lost = 1'b0;
  logic [1:0] ring_status = '0;
  logic [31:0] ring_data = '0;
  int ring_busy_seen = 0;
  int ring_passed = 0;
  int ring_other_pct = 0;
  bit ring_unchecked = 1'b0;
  bit ring_driven_request = 1'b0;     // a request for this node is on the wire, not yet seen taken

  // read window in the core domain
  logic [31:0] window_one = '0;
  logic [31:0] window_zero = '0;
  int window_low = 0;
  int window_high = 0;
  bit window_counter = 1'b0;

  function automatic bit address_listed(logic [7:0] addr);
    return addr <= 8'h06 || (addr >= 8'h08 && addr <= 8'h1B);
  endfunction

  function automatic bit address_writable(logic [7:0] addr);
    return addr == REG_CONTAINED || addr == REG_DRAIN || addr == REG_TIMEOUT;
  endfunction

  function automatic int counter_of(logic [7:0] addr);
    if (addr >= REG_REFUSED && addr < REG_REFUSED + 4) return C_REFUSED + int'(addr - REG_REFUSED);
    if (addr >= REG_STALE && addr < REG_STALE + 4) return C_STALE + int'(addr - REG_STALE);
    if (addr == REG_UR_COUNT) return C_UR;
    if (addr == REG_DISCARD_COUNT) return C_DISCARD;
    if (addr == REG_PURGE_COUNT) return C_PURGE;
    if (addr == REG_IGNORED) return C_IGNORED;
    if (addr >= REG_MALFORMED && addr < REG_MALFORMED + 4) return C_MALFORMED + int'(addr - REG_MALFORMED);
    return -1;
  endfunction

  // slack for events that the unit may have counted before the bench sees them
  function automatic int counter_slack(int which);
    int n = recent_events(which, 24);
    if (which < C_STALE) n += grant_queue[which].size();
    else if (which < C_UR) n += releasing_dst.size() + (engine_may_work ? CPL_DEPTH + 4 : 0);
    else if (which <= C_DISCARD) n += engine_may_work || cpl_valid ? CPL_DEPTH + 4 : 0;
    else if (which >= C_MALFORMED) n += grant_queue[which - C_MALFORMED].size();
    return n;
  endfunction

  function automatic void register_model(logic [7:0] addr, output logic [31:0] value, output logic [31:0] certain);
    certain = '1;
    value = '0;
    case (addr)
      REG_ID: value = ID_VALUE;
      REG_CONTAINED: value = {16'h0, block_now};
      REG_PENDING: value = {16'h0, recovery_requested};
      REG_TRIGGERED: begin
        value = {16'h0, triggered_must};
        certain = ~{16'h0, triggered_may & ~triggered_must};
      end
      REG_DRAIN: value = drain_reg & 32'hFFF;
      REG_TIMEOUT: value = timeout_reg & 32'hFFFF;
      REG_STATUS: begin
        value = status_value;
        certain = status_certain | 32'hFFFF_FF80;
      end
      default: begin
        if (addr >= REG_PURGE_SEQ && addr < REG_PURGE_SEQ + 4) value = purge_seq[addr - REG_PURGE_SEQ] & 32'hF_FFFF;
      end
    endcase
  endfunction

  function automatic void ring_window_update();
    logic [31:0] value;
    logic [31:0] certain;
    logic [7:0] addr = ring_request_frame[39:32];
    int which;
    if (!ring_outstanding || ring_request_frame[44]) return;
    which = counter_of(addr);
    if (which >= 0) begin
      int count = counter[which] > 16'hFFFF ? 16'hFFFF : counter[which];
      int slack = counter_slack(which);
      if (count - slack < window_low) window_low = count - slack;
      if (count + slack > window_high) window_high = count + slack;
    end else begin
      register_model(addr, value, certain);
      window_one &= value & certain;
      window_zero &= ~value & certain;
    end
  endfunction

  function automatic void ring_apply_write(logic [7:0] addr, logic [31:0] data);
    case (addr)
      REG_CONTAINED: begin
        for (int p = 0; p < port_count; p++) begin
          if (!data[p]) continue;
          if (block_now[p]) recovery_requested[p] = 1'b1;
          else bump(C_IGNORED);
        end
      end
      REG_DRAIN: drain_reg = data & 32'hFFF;
      REG_TIMEOUT: timeout_reg = data & 32'hFFFF;
      default: ;
    endcase
  endfunction

  function automatic void ring_launch_request(logic [47:0] frame);
    logic [7:0] addr = frame[39:32];
    ring_outstanding = 1'b1;
    ring_request_frame = frame;
    ring_launch = ring_now;
    ring_wait = 0;
    ring_busy_slots = 0;
    ring_core_reset_seen = 1'b0;
    window_one = '1;
    window_zero = '1;
    window_low = 1 << 30;
    window_high = -(1 << 30);
    window_counter = counter_of(addr) >= 0;
    if (frame[44] && address_listed(addr) && address_writable(addr)) ring_apply_write(addr, frame[31:0]);
    ring_window_update();
  endfunction

  function automatic void ring_check_response(logic [47:0] frame);
    logic [7:0] addr = ring_request_frame[39:32];
    bit write = ring_request_frame[44];
    logic [1:0] expected = (!address_listed(addr) || (write && !address_writable(addr))) ? RING_BAD : RING_OK;
    ring_window_update();
    check(frame[43:40] == NODE && frame[39:32] == addr && frame[44] == write,
          $sformatf("ring response %h does not match request %h", frame, ring_request_frame));
    check(frame[47:46] == expected, $sformatf("ring response %h status %0d, expected %0d", frame, frame[47:46], expected));
    if (write || expected != RING_OK) check(frame[31:0] == 32'h0, $sformatf("ring response %h carries data", frame));
    if (!write && expected == RING_OK && !ring_unchecked) begin
      if (window_counter) begin
        int value = frame[31:0];
        check(frame[31:16] == 16'h0 && value >= window_low && value <= window_high,
              $sformatf("register %02h reads %0d, expected %0d to %0d", addr, value, window_low, window_high));
      end else begin
        check((frame[31:0] & window_zero) == 0 && (~frame[31:0] & window_one) == 0,
              $sformatf("register %02h reads %h, bits known one %h, known zero %h", addr, frame[31:0], window_one, window_zero));
      end
    end
    ring_outstanding = 1'b0;
    ring_done = 1'b1;
    ring_status = frame[47:46];
    ring_data = frame[31:0];
  endfunction

  task automatic ring_step();
    bit in_reset;
    bit out_valid;
    logic [47:0] out_frame;
    bit drive_valid = 1'b0;
    logic [47:0] drive_frame = {random32(), random32()};
    ring_now = ring_cyc + 1;
    in_reset = !ring_sync[1];
    out_valid = ring_out_valid;
    out_frame = ring_out_frame;

    if (in_reset) begin
      if (model_on) check(!out_valid, "ring_out_valid high while the ring is in reset");
      if (ring_outstanding) begin
        ring_outstanding = 1'b0;
        ring_lost = 1'b1;
      end
      ring_was_reset = 1'b1;
    end else begin
      ring_was_reset = 1'b0;
      if (model_on && ring_prev_reset) begin
        check(!out_valid, "ring frame out after a slot that arrived in reset");
      end else if (model_on && ring_prev_valid && (ring_prev_frame[45] || ring_prev_frame[43:40] != NODE)) begin
        check(out_valid && out_frame == ring_prev_frame, $sformatf("ring frame %h did not pass, saw %0b %h", ring_prev_frame, out_valid, out_frame));
        ring_passed++;
      end else if (model_on && ring_prev_valid) begin
        if (ring_outstanding) begin
          check(out_valid && out_frame[47:46] == RING_BUSY && out_frame[45] && out_frame[44:32] == ring_prev_frame[44:32] &&
                out_frame[31:0] == 32'h0,
                $sformatf("ring request %h while one is served: expected BUSY, saw %0b %h", ring_prev_frame, out_valid, out_frame));
          ring_busy_seen++;
        end else begin
          check(!out_valid, $sformatf("ring request %h: slot not emptied, saw %h", ring_prev_frame, out_frame));
          ring_launch_request(ring_prev_frame);
        end
      end else if (model_on && out_valid) begin
        if (ring_outstanding && out_frame[45]) ring_check_response(out_frame);
        else fail($sformatf("ring frame %h out of an empty slot", out_frame));
      end
      if (ring_outstanding && !core_sync[1]) ring_core_reset_seen = 1'b1;
      if (ring_outstanding && core_sync[1]) begin
        ring_wait++;
        if (ring_wait > 9 + ring_busy_slots && !ring_core_reset_seen) begin
          fail($sformatf("ring request %h not answered within 7 ring cycles of free slots", ring_request_frame));
          ring_outstanding = 1'b0;
        end
        if (ring_wait > 40) begin
          fail($sformatf("ring request %h not answered", ring_request_frame));
          ring_outstanding = 1'b0;
        end
      end

      // next slot
      if (ring_queue.size() > 0) begin
        drive_valid = 1'b1;
        drive_frame = ring_queue.pop_front();
      end else if (chance(ring_other_pct)) begin
        drive_valid = 1'b1;
        drive_frame = {random32(), random32()};
        if (!drive_frame[45]) drive_frame[43:40] = NODE + 1 + random_range(0, 14);
      end
    end
    if (in_reset) begin
      drive_valid = chance(50);
    end
    if (ring_outstanding && drive_valid) ring_busy_slots++;
    ring_driven_request = drive_valid && !drive_frame[45] && drive_frame[43:40] == NODE && !in_reset;
    ring_in_valid = drive_valid;
    ring_in_frame = drive_frame;
    ring_prev_valid = drive_valid;
    ring_prev_frame = drive_frame;
    ring_prev_reset = in_reset;
  endtask

  always @(negedge ring_clk) begin
    if (clocks_on) begin
      ring_step();
      -> ring_stepped;
    end
  end

  // one register access; lost when a ring reset swallows it
  task automatic ring_access(input logic [7:0] addr, input bit write, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value, output bit lost);
    int waited = 0;
    ring_idle_wait();
    ring_done = 1'b0;
    ring_lost = 1'b0;
    ring_queue.push_back(ring_request(addr, write, data, NODE));
    while (!ring_done && !ring_lost && waited < 2000) begin
      @(ring_stepped);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("ring access to %02h never finished", addr));
    status = ring_status;
    value = ring_data;
    lost = ring_lost && !ring_done;
  endtask

  task automatic ring_idle_wait();
    int waited = 0;
    while ((ring_outstanding || ring_driven_request || ring_queue.size() > 0) && waited < 2000) begin
      @(ring_stepped);
      waited++;
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    logic [1:0] status;
    bit lost;
    ring_access(addr, 1'b0, 32'h0, status, value, lost);
    check(!lost && status == RING_OK, $sformatf("read of %02h lost or refused", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    ring_access(addr, 1'b1, data, status, value, lost);
    check(!lost && status == RING_OK, $sformatf("write of %02h lost or refused", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    check(value == expected, $sformatf("register %02h reads %h, expected %h", addr, value, expected));
  endtask
  always @(negedge ring_clk) if (trace && (ring_in_valid || ring_out_valid)) $display("%0d ring %0d in %0b %h out %0b %h", now, ring_now, ring_in_valid, ring_in_frame, ring_out_valid, ring_out_frame);
