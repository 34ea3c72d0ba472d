package history_model_pkg;

  localparam int DEPTH = 192;
  localparam int ROWS = DEPTH / 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int REGISTERS = 32;

  typedef struct packed {
    logic reset_pin;
    logic [3:0] dispatch_valid;
    logic [3:0][63:0] dispatch_meta;
    logic [3:0] select_valid;
    logic [3:0][4:0] select;
    logic [3:0] writeback_valid;
    logic [3:0] writeback_write;
    logic [3:0][8:0] writeback_tag;
    logic [3:0][4:0] writeback_target;
    logic [3:0][63:0] writeback_result;
    logic flush_valid;
    logic [8:0] flush_tag;
  } core_inputs_t;

  typedef struct packed {
    logic [7:0] slot;
    logic [63:0] value;
    logic known;
  } queue_entry_t;

  typedef struct packed {
    logic [5:0] row;
    logic [3:0] visit;
    logic [3:0] restore;
  } walk_group_t;

  function automatic logic [8:0] tag_add(logic [8:0] tag, int count);
    int index;
    logic wrap;
    index = int'(tag[7:0]) + count;
    wrap = tag[8];
    while (index >= DEPTH) begin
      index -= DEPTH;
      wrap = ~wrap;
    end
    while (index < 0) begin
      index += DEPTH;
      wrap = ~wrap;
    end
    return {wrap, index[7:0]};
  endfunction

  // slots from first up to but not including last
  function automatic int tag_distance(logic [8:0] first, logic [8:0] last);
    if (first[8] == last[8])
      return int'(last[7:0]) - int'(first[7:0]);
    return int'(last[7:0]) + DEPTH - int'(first[7:0]);
  endfunction

  function automatic bit tag_older(logic [8:0] a, logic [8:0] b);
    if (a[8] == b[8])
      return a[7:0] < b[7:0];
    return a[7:0] > b[7:0];
  endfunction

  function automatic int retire_width(logic [2:0] limit);
    if (limit >= 3'd1 && limit <= 3'd4)
      return int'(limit);
    return 4;
  endfunction

  class history_model;

    // register file
    logic [63:0] registers [REGISTERS];
    bit known [REGISTERS];
    logic [4:0] select [4];
    bit select_loaded [4];

    // reset synchronizer, index 0 first stage
    bit reset_stage [3];

    // window
    logic [8:0] head;
    logic [8:0] tail;
    bit input_valid [4];
    logic [63:0] input_meta [4];

    // slot state
    bit slot_valid [DEPTH];
    bit slot_done [DEPTH];
    bit slot_wrote [DEPTH];
    bit slot_fault [DEPTH];
    bit slot_pending [DEPTH];
    bit pending_before [DEPTH];
    bit pending_older [DEPTH];
    bit slot_undone [DEPTH];
    logic [8:0] slot_tag [DEPTH];
    logic [63:0] slot_meta [DEPTH];
    logic [63:0] slot_old [DEPTH];
    bit slot_old_known [DEPTH];

    // capture registers and overflow queue
    bit capture_valid [4];
    logic [7:0] capture_slot [4];
    logic [63:0] capture_value [4];
    bit capture_known [4];
    queue_entry_t queue [$];

    // retirement and faults
    bit fault_read_pending;
    logic [8:0] fault_tag;
    logic [2:0] retire_count;
    bit flush_request_valid;
    logic [8:0] flush_request_tag;
    logic [63:0] flush_request_meta;

    // walk
    bit walk_active;
    bit walk_fault;
    logic [8:0] walk_point;
    logic [8:0] walk_limit;
    int walk_age;
    walk_group_t walk_rows [$];
    walk_group_t walk_stage [3];
    bit walk_stage_valid [3];
    int walk_restores;
    int walk_first_restore;
    int walk_last_restore;

    // the read guard may see a capture written to SRAM one cycle late
    bit guard_late;

    // dispatch
    bit ready_q;
    bit ready_without_mode;
    bit mode_ready;

    // mode as seen by the core side
    logic [2:0] retire_limit;
    bit counter_enable;
    bit counter_clear;

    // retire limit while a mode change crosses
    bit limit_uncertain;
    logic [2:0] limit_alternative;
    int retired_alternative;

    // event counters
    logic [31:0] counters [8];

    // errors found by the model itself
    string errors [$];
    longint edge_count;

    function new();
      for (int r = 0; r < REGISTERS; r++) begin
        registers[r] = '0;
        known[r] = 0;
      end
      for (int i = 0; i < 3; i++)
        reset_stage[i] = 0;
      retire_limit = 3'd4;
      limit_uncertain = 0;
      limit_alternative = 3'd4;
      counter_enable = 1;
      counter_clear = 0;
      edge_count = 0;
      guard_late = 0;
      reset_logic();
    endfunction

    function void reset_logic();
      head = '0;
      tail = '0;
      for (int i = 0; i < 4; i++) begin
        input_valid[i] = 0;
        input_meta[i] = '0;
        capture_valid[i] = 0;
        capture_slot[i] = '0;
        capture_value[i] = '0;
        capture_known[i] = 0;
        select[i] = '0;
        select_loaded[i] = 0;
      end
      for (int s = 0; s < DEPTH; s++) begin
        slot_valid[s] = 0;
        slot_done[s] = 0;
        slot_wrote[s] = 0;
        slot_fault[s] = 0;
        slot_pending[s] = 0;
        pending_before[s] = 0;
        pending_older[s] = 0;
        slot_undone[s] = 0;
      end
      queue.delete();
      fault_read_pending = 0;
      fault_tag = '0;
      retire_count = '0;
      flush_request_valid = 0;
      flush_request_tag = '0;
      flush_request_meta = '0;
      walk_active = 0;
      walk_fault = 0;
      walk_point = '0;
      walk_limit = '0;
      walk_age = 0;
      walk_rows.delete();
      for (int i = 0; i < 3; i++)
        walk_stage_valid[i] = 0;
      ready_q = 0;
      ready_without_mode = 0;
      mode_ready = 0;
      for (int k = 0; k < 8; k++)
        counters[k] = '0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("model edge %0d: %s", edge_count, text));
    endfunction

    // outputs for the cycle after the last edge
    function bit dispatch_ready();
      return ready_q;
    endfunction

    function logic [63:0] operand(int port);
      if (!select_loaded[port])
        return '0;
      return registers[select[port]];
    endfunction

    function bit operand_known(int port);
      if (!select_loaded[port])
        return 1;
      return known[select[port]];
    endfunction

    function bit in_reset();
      return reset_stage[2];
    endfunction

    function int window_count();
      return tag_distance(head, tail);
    endfunction

    function int input_count();
      int count = 0;
      for (int i = 0; i < 4; i++)
        count += input_valid[i];
      return count;
    endfunction

    // writing slots of a bank in the window without a writeback
    function int bank_pending(int bank);
      int count = 0;
      logic [8:0] tag = head;
      int window = window_count();
      for (int n = 0; n < window; n++) begin
        logic [7:0] slot = tag[7:0];
        if (slot[1:0] == bank[1:0] && slot_valid[slot] && !slot_done[slot] && slot_meta[slot][4])
          count++;
        tag = tag_add(tag, 1);
      end
      return count;
    endfunction

    // capture registers and queue entries of a bank
    function int bank_captures(int bank);
      int count = 0;
      for (int i = 0; i < 4; i++)
        count += capture_valid[i] && capture_slot[i][1:0] == bank[1:0];
      foreach (queue[q])
        count += queue[q].slot[1:0] == bank[1:0];
      return count;
    endfunction

    function int capture_occupancy();
      int count = queue.size();
      for (int i = 0; i < 4; i++)
        count += capture_valid[i];
      return count;
    endfunction

    function bit bound_allows();
      for (int b = 0; b < 4; b++) begin
        int captures = bank_captures(b);
        if ((captures > 2 ? captures : 2) + (bank_pending(b) + 1) / 2 > QUEUE_DEPTH)
          return 0;
      end
      return 1;
    endfunction

    function bit slots_allow();
      return DEPTH - window_count() >= 12;
    endfunction

    // the core side took the mode word at an edge before the last one
    function void mode_arrived(logic [7:0] mode);
      mode_ready = 1;
      apply_mode(mode);
      ready_q = ready_without_mode;
    endfunction

    function void apply_mode(logic [7:0] mode);
      retire_limit = mode[2:0];
      counter_enable = mode[3];
      counter_clear = mode[4];
    endfunction

    function void count_event(int index, int amount);
      longint sum;
      if (!counter_enable || amount == 0)
        return;
      sum = longint'(counters[index]) + longint'(amount);
      if (sum > 64'hffff_ffff)
        sum = 64'hffff_ffff;
      counters[index] = sum[31:0];
    endfunction

    // uses the bits from before the edge, so a value written to SRAM at this edge is not read at it
    function bit row_ready(int row);
      for (int b = 0; b < 4; b++) begin
        if (slot_valid[4 * row + b] && pending_before[4 * row + b])
          return 0;
        if (guard_late && slot_valid[4 * row + b] && pending_older[4 * row + b])
          return 0;
      end
      return 1;
    endfunction

    // rows of the undone slots from last (youngest) down to first, one visit each
    function void queue_rows(logic [8:0] first, logic [8:0] last);
      int first_absolute = int'(first[7:0]);
      int last_absolute = first_absolute + tag_distance(first, last);
      for (int position = last_absolute / 4; position >= first_absolute / 4; position--) begin
        walk_group_t group;
        group.row = 6'(position % ROWS);
        group.restore = '0;
        for (int k = 0; k < 4; k++)
          group.visit[k] = 4 * position + k >= first_absolute && 4 * position + k <= last_absolute;
        // an extension joins the old flush row while that row still waits for its read
        if (position == last_absolute / 4 && walk_rows.size() > 0 && walk_rows[walk_rows.size() - 1].row == group.row) begin
          walk_group_t pending_group = walk_rows.pop_back();
          pending_group.visit = pending_group.visit | group.visit;
          walk_rows.push_back(pending_group);
        end
        else
          walk_rows.push_back(group);
      end
    endfunction

    // the tail moves to the flush point at the edge that accepts the flush
    function void start_walk(logic [8:0] point, logic [8:0] end_tag, bit fault);
      int count = tag_distance(point, end_tag);
      logic [8:0] tag = point;
      for (int n = 0; n < count; n++) begin
        slot_undone[tag[7:0]] = 1;
        tag = tag_add(tag, 1);
      end
      tail = point;
      if (walk_active) begin
        queue_rows(point, tag_add(walk_point, -1));
        walk_point = point;
        return;
      end
      // a walk that undoes nothing still ends only at E1
      walk_active = 1;
      walk_fault = fault;
      walk_point = point;
      walk_limit = end_tag;
      walk_age = 0;
      walk_restores = 0;
      walk_first_restore = -1;
      walk_last_restore = -1;
      walk_rows.delete();
      if (count > 0)
        queue_rows(point, tag_add(end_tag, -1));
    endfunction

    function void clock(core_inputs_t in);
      bit logic_reset;
      bit ready_now;
      bit ready_before;
      bit stall;
      bit writeback_taken [4];
      bit writeback_unspecified [4];
      logic [63:0] old_value [4];
      bit old_known [4];
      logic [4:0] restore_target [$];
      logic [63:0] restore_value [$];
      bit restore_known [$];
      bit walk_ends;
      bit walk_before;
      int retired;
      bit fault_raise;
      bit redirect;
      logic [8:0] point;
      int collisions;
      bit next_capture_valid [4];
      logic [7:0] next_capture_slot [4];
      logic [63:0] next_capture_value [4];
      bit next_capture_known [4];
      int transferred;

      edge_count++;
      logic_reset = reset_stage[2];
      ready_now = dispatch_ready();
      ready_before = !reset_stage[1] && !reset_stage[2] && slots_allow() && bound_allows();
      reset_stage[2] = reset_stage[1];
      reset_stage[1] = reset_stage[0];
      reset_stage[0] = in.reset_pin;

      if (logic_reset) begin
        reset_logic();
        return;
      end
      pending_older = pending_before;
      pending_before = slot_pending;
      walk_before = walk_active;

      // dispatch stall counter uses the cycle's own ready
      if (in.dispatch_valid != 0 && !ready_now)
        count_event(7, 1);

      // writebacks, all dropped from E1 of a fault walk
      stall = 0;
      for (int p = 0; p < 4; p++) begin
        logic [7:0] slot = in.writeback_tag[p][7:0];
        writeback_taken[p] = 0;
        writeback_unspecified[p] = 0;
        old_value[p] = registers[in.writeback_target[p]];
        old_known[p] = known[in.writeback_target[p]];
        if (!in.writeback_valid[p])
          continue;
        if (walk_active && walk_fault)
          continue;
        if (!slot_valid[slot] || slot_tag[slot] != in.writeback_tag[p]) begin
          error($sformatf("writeback port %0d names tag %03h outside the window", p, in.writeback_tag[p]));
          continue;
        end
        // a slot that a redirect undid gets no writeback (core rule 7), so its recovery is left open
        writeback_unspecified[p] = walk_active && slot_undone[slot];
        writeback_taken[p] = 1;
        stall = 1;
      end

      // walk restore written at this edge
      walk_ends = 0;
      if (walk_active && !stall && walk_stage_valid[2]) begin
        walk_group_t group = walk_stage[2];
        apply_group_restores(group, restore_target, restore_value, restore_known);
      end

      // retirement
      retired = 0;
      fault_raise = fault_read_pending;
      redirect = in.flush_valid;
      retired_alternative = -1;
      if (!walk_active && !fault_raise && !redirect) begin
        retired = eligible_count(retire_width(retire_limit));
        if (limit_uncertain)
          retired_alternative = eligible_count(retire_width(limit_alternative));
      end

      // fault found at the head
      fault_read_pending = 0;
      if (!walk_active && !fault_raise && !redirect && window_count() > 0
          && slot_valid[head[7:0]] && slot_fault[head[7:0]]) begin
        fault_read_pending = 1;
        fault_tag = head;
      end

      // capture crossbar
      collisions = 0;
      begin
        queue_entry_t waiting [$];
        for (int b = 0; b < 4; b++) begin
          int fresh [$];
          int queued [$];
          int written = 0;
          for (int p = 0; p < 4; p++)
            if (capture_valid[p] && capture_slot[p][1:0] == b[1:0])
              fresh.push_back(p);
          for (int q = 0; q < queue.size(); q++)
            if (queue[q].slot[1:0] == b[1:0])
              queued.push_back(q);
          if (queued.size() > 0) begin
            store_capture(queue[queued[0]].slot, queue[queued[0]].value, queue[queued[0]].known);
            written = 1;
            if (fresh.size() == 0 && queued.size() > 1) begin
              store_capture(queue[queued[1]].slot, queue[queued[1]].value, queue[queued[1]].known);
              written = 2;
            end
          end
          for (int k = 0; k < fresh.size(); k++) begin
            int p = fresh[k];
            if (written < 2) begin
              store_capture(capture_slot[p], capture_value[p], capture_known[p]);
              written++;
            end
            else begin
              queue_entry_t entry;
              entry.slot = capture_slot[p];
              entry.value = capture_value[p];
              entry.known = capture_known[p];
              waiting.push_back(entry);
            end
          end
          mark_drained(b, queued.size() > 0 ? (fresh.size() == 0 && queued.size() > 1 ? 2 : 1) : 0);
        end
        // leftovers enter in port order, which is their age order
        collisions = waiting.size();
        foreach (waiting[k])
          queue.push_back(waiting[k]);
        if (queue.size() > QUEUE_DEPTH)
          error($sformatf("overflow queue holds %0d entries", queue.size()));
      end

      // register writes, highest port last
      for (int p = 0; p < 4; p++) begin
        next_capture_valid[p] = 0;
        next_capture_slot[p] = in.writeback_tag[p][7:0];
        next_capture_value[p] = old_value[p];
        next_capture_known[p] = old_known[p];
        if (!writeback_taken[p])
          continue;
        slot_done[in.writeback_tag[p][7:0]] = 1;
        if (in.writeback_write[p]) begin
          slot_wrote[in.writeback_tag[p][7:0]] = 1;
          slot_pending[in.writeback_tag[p][7:0]] = 1;
          next_capture_valid[p] = 1;
          registers[in.writeback_target[p]] = in.writeback_result[p];
          known[in.writeback_target[p]] = !writeback_unspecified[p];
          if (writeback_unspecified[p])
            next_capture_known[p] = 0;
        end
      end
      for (int k = 0; k < restore_target.size(); k++) begin
        registers[restore_target[k]] = restore_value[k];
        known[restore_target[k]] = restore_known[k];
      end
      for (int p = 0; p < 4; p++) begin
        capture_valid[p] = next_capture_valid[p];
        capture_slot[p] = next_capture_slot[p];
        capture_value[p] = next_capture_value[p];
        capture_known[p] = next_capture_known[p];
      end

      // walk pipeline
      if (walk_active) begin
        if (!stall)
          walk_age++;
        if (walk_stage_valid[2] && !stall) begin
          if (restore_target.size() > 0) begin
            walk_restores += restore_target.size();
            if (walk_first_restore < 0)
              walk_first_restore = walk_age;
            walk_last_restore = walk_age;
          end
          walk_stage_valid[2] = 0;
        end
        if (!stall) begin
          walk_stage[2] = walk_stage[1];
          walk_stage_valid[2] = walk_stage_valid[1];
          walk_stage[1] = walk_stage[0];
          walk_stage_valid[1] = walk_stage_valid[0];
          walk_stage_valid[0] = 0;
          if (walk_age >= 2 && walk_rows.size() > 0 && row_ready(int'(walk_rows[0].row))) begin
            walk_group_t group = walk_rows.pop_front();
            for (int k = 0; k < 4; k++) begin
              int slot = 4 * group.row + k;
              group.restore[k] = group.visit[k] && slot_undone[slot] && slot_wrote[slot];
            end
            walk_stage[0] = group;
            walk_stage_valid[0] = 1;
          end
        end
      end

      // retire
      for (int n = 0; n < retired; n++) begin
        slot_valid[head[7:0]] = 0;
        head = tag_add(head, 1);
      end
      retire_count = 3'(retired);
      count_event(1, retired);

      // allocation of the registered lanes
      for (int i = 0; i < 4; i++) begin
        if (!input_valid[i])
          continue;
        if (window_count() >= DEPTH)
          error("allocation beyond the history depth");
        slot_valid[tail[7:0]] = 1;
        slot_done[tail[7:0]] = 0;
        slot_wrote[tail[7:0]] = 0;
        slot_pending[tail[7:0]] = 0;
        slot_undone[tail[7:0]] = 0;
        slot_fault[tail[7:0]] = input_meta[i][3:0] != 4'd0;
        slot_tag[tail[7:0]] = tail;
        slot_meta[tail[7:0]] = input_meta[i];
        tail = tag_add(tail, 1);
      end

      // flush request and redirect
      flush_request_valid = 0;
      if (fault_raise) begin
        flush_request_valid = 1;
        flush_request_tag = fault_tag;
        flush_request_meta = slot_meta[fault_tag[7:0]];
        count_event(3, 1);
        start_walk(fault_tag, tail, 1);
      end
      else if (redirect) begin
        point = tag_add(in.flush_tag, 1);
        if (!walk_active) begin
          count_event(2, 1);
          start_walk(point, tail, 0);
        end
        else if (!walk_fault && tag_older(point, walk_point)) begin
          count_event(2, 1);
          start_walk(point, tail, 0);
        end
      end

      // end of walk, after any extension sampled at the same edge
      walk_ends = walk_before && walk_active && walk_rows.size() == 0
                  && !walk_stage_valid[0] && !walk_stage_valid[1] && !walk_stage_valid[2];
      if (walk_ends) begin
        logic [8:0] tag = walk_point;
        int count = tag_distance(walk_point, walk_limit);
        for (int n = 0; n < count; n++) begin
          slot_valid[tag[7:0]] = 0;
          slot_undone[tag[7:0]] = 0;
          tag = tag_add(tag, 1);
        end
        walk_active = 0;
        walk_fault = 0;
      end
      if (walk_active)
        count_event(4, 1);

      // input register
      transferred = 0;
      for (int i = 0; i < 4; i++) begin
        input_valid[i] = in.dispatch_valid[i] && ready_now && !fault_raise && !redirect;
        input_meta[i] = in.dispatch_meta[i];
        transferred += in.dispatch_valid[i] && ready_now && !fault_raise && !redirect;
      end
      count_event(0, transferred);
      count_event(5, collisions);
      if (counter_enable && queue.size() > counters[6])
        counters[6] = queue.size();
      if (counter_clear)
        for (int k = 0; k < 8; k++)
          counters[k] = '0;

      // operand selects
      for (int p = 0; p < 4; p++)
        if (in.select_valid[p]) begin
          select[p] = in.select[p];
          select_loaded[p] = 1;
        end

      ready_without_mode = ready_before && !fault_raise && !redirect && !walk_active;
      ready_q = mode_ready && ready_without_mode;
    endfunction

    function string describe_ready();
      string text = $sformatf("window %0d input %0d walk %0b mode %0b", window_count(), input_count(), walk_active,
                              mode_ready);
      for (int b = 0; b < 4; b++)
        text = {text, $sformatf(" bank %0d x %0d P %0d", b, bank_captures(b), bank_pending(b))};
      return text;
    endfunction

    // the walk ends at the next edge unless a writeback or an extension comes
    function bit walk_ending();
      return walk_active && walk_rows.size() == 0 && !walk_stage_valid[0] && !walk_stage_valid[1]
             && (walk_stage_valid[2] || walk_age == 0);
    endfunction

    function string describe_head();
      string text = $sformatf("head %03h tail %03h queue %0d", head, tail, queue.size());
      logic [8:0] tag = head;
      for (int n = 0; n < 6 && n < window_count(); n++) begin
        text = {text, $sformatf(" [%03h v%0d d%0d p%0d f%0d]", tag, slot_valid[tag[7:0]], slot_done[tag[7:0]],
                                slot_pending[tag[7:0]], slot_fault[tag[7:0]])};
        tag = tag_add(tag, 1);
      end
      return text;
    endfunction

    function int eligible_count(int width);
      logic [8:0] tag = head;
      int count = 0;
      int window = window_count();
      for (int n = 0; n < width && n < window; n++) begin
        logic [7:0] slot = tag[7:0];
        if (!slot_valid[slot] || !slot_done[slot] || slot_pending[slot] || slot_fault[slot])
          break;
        count++;
        tag = tag_add(tag, 1);
      end
      return count;
    endfunction

    // while a mode change crosses, either retire width may apply
    function void begin_limit_change(logic [2:0] limit);
      limit_uncertain = 1;
      limit_alternative = limit;
    endfunction

    function void end_limit_change();
      limit_uncertain = 0;
      retire_limit = limit_alternative;
    endfunction

    // follow the design's count after a reported mismatch, so that later checks stay meaningful
    function void follow_retire(int observed);
      int difference = observed - int'(retire_count);
      for (int n = 0; n < difference; n++) begin
        slot_valid[head[7:0]] = 0;
        head = tag_add(head, 1);
      end
      for (int n = 0; n < -difference; n++) begin
        head = tag_add(head, -1);
        slot_valid[head[7:0]] = 1;
      end
      if (counter_enable && !counter_clear)
        counters[1] = counters[1] + 32'(difference);
      retire_count = 3'(observed);
    endfunction

    // the design retired with the other width at the last edge
    function bit take_alternative(int observed);
      int difference;
      if (!limit_uncertain || retired_alternative < 0 || observed != retired_alternative)
        return 0;
      difference = observed - int'(retire_count);
      if (difference > 0)
        for (int n = 0; n < difference; n++) begin
          slot_valid[head[7:0]] = 0;
          head = tag_add(head, 1);
        end
      else
        for (int n = 0; n < -difference; n++) begin
          head = tag_add(head, -1);
          slot_valid[head[7:0]] = 1;
        end
      if (counter_enable && !counter_clear)
        counters[1] = counters[1] + 32'(difference);
      retire_count = 3'(observed);
      end_limit_change();
      return 1;
    endfunction

    function void store_capture(logic [7:0] slot, logic [63:0] value, bit value_known);
      slot_old[slot] = value;
      slot_old_known[slot] = value_known;
      slot_pending[slot] = 0;
    endfunction

    // remove the oldest count entries of a bank from the queue
    function void mark_drained(int bank, int count);
      int removed = 0;
      for (int q = 0; q < queue.size() && removed < count; q++)
        if (queue[q].slot[1:0] == bank[1:0]) begin
          queue.delete(q);
          q--;
          removed++;
        end
    endfunction

    function void apply_group_restores(walk_group_t group, ref logic [4:0] target [$],
                                       ref logic [63:0] value [$], ref bit value_known [$]);
      int order [$];
      // youngest first so that the oldest slot's value lands last
      for (int k = 0; k < 4; k++)
        if (group.restore[k])
          order.push_back(k);
      for (int n = 0; n < order.size(); n++)
        for (int m = n + 1; m < order.size(); m++)
          if (tag_older(slot_tag[4 * group.row + order[n]], slot_tag[4 * group.row + order[m]])) begin
            int swap = order[n];
            order[n] = order[m];
            order[m] = swap;
          end
      foreach (order[n]) begin
        int slot = 4 * group.row + order[n];
        target.push_back(slot_meta[slot][9:5]);
        value.push_back(slot_old[slot]);
        value_known.push_back(slot_old_known[slot]);
      end
    endfunction

  endclass

  class ring_model;

    bit reset_stage [3];
    int position;
    bit taken;
    logic [1:0] operation;
    logic [7:0] address;

    logic [7:0] mode;
    logic [7:0] buffer [32];
    bit buffer_known;

    // output register after the last edge
    bit out_valid;
    logic [7:0] out_data;
    bit check_valid;
    bit check_data;

    // last frame taken by this node
    bit wrote_mode;
    bit asked_snapshot;
    bit read_status;

    function new();
      for (int i = 0; i < 3; i++)
        reset_stage[i] = 1;
      reset_logic();
    endfunction

    function void reset_logic();
      position = 0;
      taken = 0;
      operation = '0;
      address = '0;
      mode = 8'h0c;
      for (int k = 0; k < 32; k++)
        buffer[k] = '0;
      buffer_known = 1;
      out_valid = 0;
      out_data = '0;
      check_valid = 1;
      check_data = 0;
    endfunction

    function bit in_reset();
      return reset_stage[2];
    endfunction

    // returns 0 when the value depends on a crossing that the model does not follow
    function bit read_register(logic [7:0] where, output logic [7:0] value);
      value = '0;
      if (where == 8'h00)
        value = 8'h48;
      else if (where == 8'h01)
        value = mode;
      else if (where == 8'h02)
        return 0;
      else if (where >= 8'h10 && where <= 8'h2f) begin
        value = buffer[5'(where - 8'h10)];
        return buffer_known;
      end
      return 1;
    endfunction

    function void clock(bit reset_pin, bit in_valid, logic [7:0] in_data);
      bit logic_reset = reset_stage[2];
      reset_stage[2] = reset_stage[1];
      reset_stage[1] = reset_stage[0];
      reset_stage[0] = reset_pin;
      wrote_mode = 0;
      asked_snapshot = 0;
      read_status = 0;
      if (logic_reset) begin
        reset_logic();
        return;
      end
      out_valid = in_valid;
      out_data = in_data;
      check_valid = 1;
      check_data = 1;
      if (!in_valid) begin
        position = 0;
        return;
      end
      case (position)
        0: begin
          taken = in_data[7:4] == 4'd0 && in_data[1:0] == 2'b00;
          operation = in_data[3:2];
          if (taken)
            out_data[1:0] = operation[1] ? 2'b10 : 2'b01;
          else if (in_data[1:0] == 2'b00)
            out_data[7:4] = in_data[7:4] - 4'd1;
          position = 1;
        end
        1: begin
          address = in_data;
          position = 2;
        end
        default: begin
          position = 0;
          if (taken && operation == 2'b00) begin
            logic [7:0] value;
            check_data = read_register(address, value);
            out_data = value;
            read_status = address == 8'h02;
          end
          if (taken && operation == 2'b01) begin
            if (address == 8'h01) begin
              mode = {3'b000, in_data[4:0]};
              wrote_mode = 1;
            end
            if (address == 8'h02 && in_data[0])
              asked_snapshot = 1;
          end
        end
      endcase
    endfunction

  endclass

endpackage
