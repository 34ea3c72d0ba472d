`timescale 1ns / 1ps

package history_bench_pkg;

  import history_model_pkg::*;

  class history_bench;

    virtual history_unit_ports ports;

    // inputs, copied onto the ports by the top level
    logic [255:0] drive_dispatch_meta;
    logic [3:0] drive_dispatch_valid;
    logic [8:0] drive_flush_tag;
    logic drive_flush_valid;
    logic [19:0] drive_operand_select;
    logic [3:0] drive_operand_select_valid;
    logic [7:0] drive_ring_in_data;
    logic drive_ring_in_valid;
    logic drive_ring_rst_n;
    logic drive_rst_n;
    logic drive_scan_enable;
    logic [7:0] drive_scan_in;
    logic drive_scan_mode;
    logic [255:0] drive_writeback_result;
    logic [35:0] drive_writeback_tag;
    logic [19:0] drive_writeback_target;
    logic [3:0] drive_writeback_valid;
    logic [3:0] drive_writeback_write;

    typedef struct packed {
      logic base;
      logic [8:0] tag;
      logic [63:0] value;
    } history_entry_t;

    localparam real RING_PERIOD = 10.0;
    localparam longint MAX_ERRORS = 12;

    // run settings
    real period_ns;
    string test_name;
    int seed;
    longint cycle;
    int errors;
    bit checking;
    bit check_rules;
    bit check_precise;
    bit debug;
    int cautious_cycles;
    string last_head;
    string last_ready;

    history_model model;
    history_model late_model;
    bit strict_ready;
    ring_model ring;
    core_inputs_t stimulus;
    core_inputs_t previous;

    // core view of the window
    logic [8:0] core_head;
    logic [8:0] core_tail;
    bit core_live [DEPTH];
    bit core_done [DEPTH];
    bit core_hold [DEPTH];
    bit core_undone [DEPTH];
    bit core_walking;
    bit core_fault_walk;
    int readback_group;
    bit walk_was_active;
    logic [8:0] core_tag [DEPTH];
    logic [63:0] core_meta [DEPTH];
    longint core_due [DEPTH];
    int writers [REGISTERS][$];
    history_entry_t history [REGISTERS][$];
    int pending [$];
    longint instructions;
    int lane_latency [4];
    bit lane_hold [4];

    // traffic settings
    int offer_percent;
    int write_percent;
    int fault_permille;
    int minimum_latency;
    int maximum_latency;
    int writeback_percent;
    int select_percent;
    int redirect_permille;
    bit ports_by_bank;
    int target_mode;
    int bank_filter;

    // observation
    int retired_total;
    longint reset_release_cycle;
    longint outputs_defined_cycle;
    int fault_seen;

    // ring side
    logic [8:0] ring_send [$];
    logic [7:0] ring_reply [$];
    bit ring_checking;
    bit ring_reset_pin;
    bit ring_reset_request;
    bit snapshot_started;
    longint snapshot_cycle;
    logic [31:0] dispatched_trace [longint];
    logic [7:0] holding_word [32];
    logic [31:0] snapshot_counters [8];

    function void mismatch(string port, string expected, string seen);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("BENCH ERROR %s cycle %0d %s expected %s seen %s", test_name, cycle, port, expected, seen);
    endfunction

    function void complain(string text);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("BENCH ERROR %s cycle %0d %s", test_name, cycle, text);
    endfunction

    function void rule(bit holds, string text);
      if (!check_rules || holds)
        return;
      errors++;
      $error("core rule broken by the bench: %s at cycle %0d", text, cycle);
    endfunction

    task finish_run();
      if (cautious_cycles > 0)
        $display("dispatch_ready was low in %0d cycles in which the rules allowed a transfer", cautious_cycles);
      while (model.errors.size() > 0)
        complain(model.errors.pop_front());
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    endtask

    // stimulus

    function void clear_stimulus();
      logic reset_pin = stimulus.reset_pin;
      stimulus = '0;
      stimulus.reset_pin = reset_pin;
      for (int p = 0; p < 4; p++) begin
        stimulus.dispatch_meta[p] = {$urandom, $urandom};
        stimulus.writeback_result[p] = {$urandom, $urandom};
        stimulus.select[p] = 5'($urandom);
        lane_latency[p] = 2;
        lane_hold[p] = 0;
      end
      stimulus.writeback_tag = {$urandom, $urandom};
      stimulus.writeback_target = 20'($urandom);
      stimulus.flush_tag = 9'($urandom);
    endfunction

    function logic [63:0] make_meta(bit writes, logic [4:0] target, logic [3:0] exception);
      logic [63:0] meta;
      meta = {$urandom, $urandom};
      meta[3:0] = exception;
      meta[4] = writes;
      meta[9:5] = target;
      return meta;
    endfunction

    function void offer(int lane, logic [63:0] meta, int latency, bit hold);
      stimulus.dispatch_valid[lane] = 1'b1;
      stimulus.dispatch_meta[lane] = meta;
      lane_latency[lane] = latency;
      lane_hold[lane] = hold;
    endfunction

    function void select_register(int port, int register_index);
      stimulus.select_valid[port] = 1'b1;
      stimulus.select[port] = 5'(register_index);
    endfunction

    function bit port_free(int port);
      return !stimulus.writeback_valid[port];
    endfunction

    function bit target_taken(logic [4:0] target);
      for (int p = 0; p < 4; p++)
        if (stimulus.writeback_valid[p] && stimulus.writeback_write[p] && stimulus.writeback_target[p] == target)
          return 1;
      return 0;
    endfunction

    function void send_writeback(int port, int slot);
      logic [63:0] meta = core_meta[slot];
      stimulus.writeback_valid[port] = 1'b1;
      stimulus.writeback_write[port] = meta[4];
      stimulus.writeback_tag[port] = core_tag[slot];
      stimulus.writeback_target[port] = meta[4] ? meta[9:5] : 5'($urandom);
      stimulus.writeback_result[port] = {$urandom, $urandom};
    endfunction

    // a writer may go only when every older writer of its register has gone
    function bit writeback_allowed(int slot);
      logic [63:0] meta = core_meta[slot];
      if (!core_live[slot] || core_done[slot] || core_hold[slot] || core_due[slot] > cycle)
        return 0;
      if (!meta[4])
        return 1;
      if (writers[meta[9:5]].size() == 0 || writers[meta[9:5]][0] != slot)
        return 0;
      return !target_taken(meta[9:5]);
    endfunction

    function void plan_writebacks(int limit);
      int sent = 0;
      int kept [$];
      foreach (pending[k]) begin
        int slot = pending[k];
        if (core_live[slot] && !core_done[slot])
          kept.push_back(slot);
      end
      pending = kept;
      foreach (pending[k]) begin
        int slot = pending[k];
        int port = -1;
        if (sent >= limit)
          break;
        if (bank_filter != 0 && !bank_filter[slot % 4])
          continue;
        if (!writeback_allowed(slot))
          continue;
        if ($urandom_range(99) >= writeback_percent)
          continue;
        if (ports_by_bank) begin
          if (port_free(slot % 4))
            port = slot % 4;
        end
        else begin
          int start = $urandom_range(3);
          for (int n = 0; n < 4; n++)
            if (port < 0 && port_free((start + n) % 4))
              port = (start + n) % 4;
        end
        if (port < 0)
          continue;
        send_writeback(port, slot);
        sent++;
      end
    endfunction

    function bit register_known(int register_index);
      return history[register_index].size() > 0 && model.known[register_index];
    endfunction

    function void random_selects();
      if (readback_group >= 0 && !model.walk_active) begin
        for (int p = 0; p < 4; p++)
          if (register_known(4 * readback_group + p))
            select_register(p, 4 * readback_group + p);
        readback_group = readback_group == REGISTERS / 4 - 1 ? -1 : readback_group + 1;
        return;
      end
      for (int p = 0; p < 4; p++) begin
        int register_index = $urandom_range(REGISTERS - 1);
        if ($urandom_range(99) < select_percent && register_known(register_index))
          select_register(p, register_index);
      end
    endfunction

    function logic [4:0] next_target();
      instructions++;
      if (target_mode == 1)
        return 5'(instructions % REGISTERS);
      return 5'($urandom);
    endfunction

    function void random_dispatch();
      for (int i = 0; i < 4; i++) begin
        logic [3:0] exception = '0;
        if ($urandom_range(99) >= offer_percent)
          continue;
        if ($urandom_range(999) < fault_permille)
          exception = 4'($urandom_range(15, 1));
        offer(i, make_meta($urandom_range(99) < write_percent, next_target(), exception),
              $urandom_range(maximum_latency, minimum_latency), 0);
      end
    endfunction

    function bit random_redirect();
      int window = tag_distance(core_head, core_tail);
      logic [8:0] tag;
      int slot;
      if (window == 0 || $urandom_range(999) >= redirect_permille)
        return 0;
      tag = tag_add(core_head, $urandom_range(window - 1));
      slot = tag[7:0];
      if (!core_live[slot] || core_done[slot])
        return 0;
      for (int p = 0; p < 4; p++)
        if (stimulus.writeback_valid[p] && stimulus.writeback_tag[p] == tag && $urandom_range(1) == 0)
          stimulus.writeback_valid[p] = 1'b0;
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag;
      return 1;
    endfunction

    function bit writeback_sent_for(logic [8:0] tag);
      for (int p = 0; p < 4; p++)
        if (stimulus.writeback_valid[p] && stimulus.writeback_tag[p] == tag)
          return 1;
      return 0;
    endfunction

    function void random_traffic();
      random_dispatch();
      plan_writebacks(4);
      random_selects();
      void'(random_redirect());
    endfunction

    // rules the core keeps, checked on what is driven
    function void check_stimulus();
      for (int p = 0; p < 4; p++) begin
        int slot = stimulus.writeback_tag[p][7:0];
        logic [63:0] meta = core_meta[slot];
        if (!stimulus.writeback_valid[p] || stimulus.reset_pin)
          continue;
        // a slot undone by a fault may still get its writeback in the cycle of flush_request_valid, while the core
        // view still holds it, and a slot undone by a redirect gets none after the redirect's cycle
        rule(core_tag[slot] == stimulus.writeback_tag[p] && core_live[slot],
             "writeback for a slot outside the window or already undone");
        rule(!core_done[slot], "second writeback for a slot");
        rule(core_due[slot] <= cycle, "writeback earlier than two cycles after transfer");
        if (stimulus.writeback_write[p]) begin
          rule(meta[4] && meta[9:5] == stimulus.writeback_target[p], "write that does not match the metadata");
          rule(writers[stimulus.writeback_target[p]].size() > 0 && writers[stimulus.writeback_target[p]][0] == slot,
               "writes to one register out of program order");
          for (int q = p + 1; q < 4; q++)
            rule(!(stimulus.writeback_valid[q] && stimulus.writeback_write[q]
                   && stimulus.writeback_target[q] == stimulus.writeback_target[p]),
                 "two writes to one register in one cycle");
        end
      end
      if (stimulus.flush_valid && !stimulus.reset_pin) begin
        int slot = stimulus.flush_tag[7:0];
        // from E1 until a fault walk ends a redirect has a stated outcome (ignored), whatever it names
        rule(core_tag[slot] == stimulus.flush_tag && (core_live[slot] || core_fault_walk),
             "redirect to a slot outside the window or already undone");
        rule(!core_done[slot], "redirect later than its branch's writeback");
      end
      for (int p = 0; p < 4; p++)
        if (stimulus.select_valid[p] && !stimulus.reset_pin)
          rule(register_known(stimulus.select[p]), "operand read of a register not yet written");
    endfunction

    function void apply_stimulus();
      check_stimulus();
      drive_rst_n = !stimulus.reset_pin;
      drive_dispatch_valid = stimulus.dispatch_valid;
      drive_dispatch_meta = stimulus.dispatch_meta;
      drive_operand_select_valid = stimulus.select_valid;
      drive_operand_select = stimulus.select;
      drive_writeback_valid = stimulus.writeback_valid;
      drive_writeback_write = stimulus.writeback_write;
      drive_writeback_tag = stimulus.writeback_tag;
      drive_writeback_target = stimulus.writeback_target;
      drive_writeback_result = stimulus.writeback_result;
      drive_flush_valid = stimulus.flush_valid;
      drive_flush_tag = stimulus.flush_tag;
    endfunction

    // core bookkeeping

    function void forget_writer(int slot);
      logic [63:0] meta = core_meta[slot];
      if (!meta[4])
        return;
      foreach (writers[meta[9:5]][k])
        if (writers[meta[9:5]][k] == slot) begin
          writers[meta[9:5]].delete(k);
          break;
        end
    endfunction

    // distances are taken modulo two laps, so a full window still has its head in range
    function bit tag_in_range(logic [8:0] tag, logic [8:0] first, logic [8:0] last);
      int offset = (tag_distance(first, tag) + 2 * DEPTH) % (2 * DEPTH);
      return offset < tag_distance(first, last);
    endfunction

    // undo point and every younger slot in the core's view
    function void core_cancel(logic [8:0] point);
      logic [8:0] tag = point;
      int count = tag_distance(point, core_tail);
      for (int n = 0; n < count; n++) begin
        int slot = tag[7:0];
        if (core_live[slot]) begin
          forget_writer(slot);
          core_live[slot] = 0;
          core_undone[slot] = 1;
        end
        tag = tag_add(tag, 1);
      end
      for (int r = 0; r < REGISTERS; r++)
        while (history[r].size() > 0 && !history[r][history[r].size() - 1].base
               && tag_in_range(history[r][history[r].size() - 1].tag, point, core_tail))
          void'(history[r].pop_back());
      core_tail = point;
      core_walking = 1;
    endfunction

    function void core_retire(int count);
      for (int n = 0; n < count; n++) begin
        int slot = core_head[7:0];
        logic [63:0] meta = core_meta[slot];
        if (core_head == core_tail || !core_live[slot] || !core_done[slot]) begin
          complain($sformatf("retire_count frees slot %03h, which has not completed", core_head));
          return;
        end
        if (meta[4])
          while (history[meta[9:5]].size() > 0) begin
            if (!history[meta[9:5]][0].base && history[meta[9:5]][0].tag == core_head) begin
              history[meta[9:5]][0].base = 1;
              break;
            end
            void'(history[meta[9:5]].pop_front());
          end
        core_live[slot] = 0;
        core_head = tag_add(core_head, 1);
        retired_total++;
      end
    endfunction

    // after a core reset the window is empty and the registers hold what was last written
    function void core_forget_window();
      for (int s = 0; s < DEPTH; s++) begin
        core_live[s] = 0;
        core_done[s] = 0;
        core_hold[s] = 0;
        core_undone[s] = 0;
      end
      core_walking = 0;
      core_fault_walk = 0;
      for (int r = 0; r < REGISTERS; r++) begin
        history_entry_t entry;
        writers[r].delete();
        history[r].delete();
        entry.base = 1;
        entry.tag = '0;
        entry.value = model.registers[r];
        if (model.known[r])
          history[r].push_back(entry);
      end
      pending.delete();
      core_head = '0;
      core_tail = '0;
    endfunction

    function void core_observe();
      // before the power-up reset reaches the logic the outputs show the flops' power-up state
      if (cycle < outputs_defined_cycle)
        return;
      if (ports.dispatch_ready === 1'b1 && core_walking) begin
        core_walking = 0;
        core_fault_walk = 0;
        for (int s = 0; s < DEPTH; s++)
          core_undone[s] = 0;
      end
      core_retire(ports.retire_count);
      if (ports.flush_request_valid === 1'b1) begin
        if (debug)
          $display("debug cycle %0d flush request for %03h", cycle, ports.flush_request_tag);
        fault_seen++;
        if (core_live[ports.flush_request_tag[7:0]] && core_tag[ports.flush_request_tag[7:0]] == ports.flush_request_tag) begin
          core_cancel(ports.flush_request_tag);
          core_fault_walk = 1;
        end
        else
          complain($sformatf("flush request names tag %03h, not in the core's window", ports.flush_request_tag));
      end
      if (stimulus.reset_pin)
        return;
      for (int p = 0; p < 4; p++) begin
        int slot = stimulus.writeback_tag[p][7:0];
        if (debug && stimulus.writeback_valid[p])
          $display("debug cycle %0d writeback port %0d tag %03h write %0b r%0d", cycle, p, stimulus.writeback_tag[p],
                   stimulus.writeback_write[p], stimulus.writeback_target[p]);
        if (!stimulus.writeback_valid[p] || !core_live[slot] || core_tag[slot] != stimulus.writeback_tag[p])
          continue;
        core_done[slot] = 1;
        if (stimulus.writeback_write[p]) begin
          history_entry_t entry;
          entry.base = 0;
          entry.tag = stimulus.writeback_tag[p];
          entry.value = stimulus.writeback_result[p];
          forget_writer(slot);
          history[stimulus.writeback_target[p]].push_back(entry);
          if (debug)
            $display("debug cycle %0d port %0d tag %03h writes r%0d = %016h", cycle, p, stimulus.writeback_tag[p], stimulus.writeback_target[p], stimulus.writeback_result[p]);
        end
      end
      if (stimulus.flush_valid) begin
        if (debug)
          $display("debug cycle %0d redirect to %03h", cycle, stimulus.flush_tag);
        if (tag_in_range(stimulus.flush_tag, core_head, core_tail) && core_live[stimulus.flush_tag[7:0]])
          core_cancel(tag_add(stimulus.flush_tag, 1));
        return;
      end
      if (ports.dispatch_ready !== 1'b1 || ports.flush_request_valid === 1'b1)
        return;
      for (int i = 0; i < 4; i++) begin
        int slot = core_tail[7:0];
        logic [63:0] meta = stimulus.dispatch_meta[i];
        if (!stimulus.dispatch_valid[i])
          continue;
        if (core_live[slot])
          complain($sformatf("dispatch_ready let slot %03h be reused while in the window", core_tail));
        core_live[slot] = 1;
        core_done[slot] = 0;
        core_hold[slot] = lane_hold[i];
        core_tag[slot] = core_tail;
        core_meta[slot] = meta;
        core_due[slot] = cycle + lane_latency[i];
        if (meta[4])
          writers[meta[9:5]].push_back(slot);
        pending.push_back(slot);
        core_tail = tag_add(core_tail, 1);
      end
    endfunction

    // checks of the outputs against the model

    function logic [63:0] precise_value(int register_index);
      return history[register_index][history[register_index].size() - 1].value;
    endfunction

    // outputs against one candidate model
    function void check_model(history_model m, ref string found [$], ref int allowed);
      if (ports.dispatch_ready !== m.dispatch_ready()) begin
        if (ports.dispatch_ready === 1'b1 && !m.mode_ready && m.ready_without_mode && !ring.in_reset()) begin
          m.mode_arrived(ring.mode);
          if (m == model && cycle - reset_release_cycle > 120)
            complain($sformatf("mode word arrived %0d cycles after the core reset ended", cycle - reset_release_cycle));
        end
        // the rules allow a transfer only when they hold, so a low dispatch_ready is followed and counted
        else if (ports.dispatch_ready === 1'b0 && m.dispatch_ready() && !strict_ready) begin
          m.ready_q = 0;
          allowed++;
          if (debug)
            $display("debug cycle %0d dispatch_ready low where the rules allow a transfer", cycle);
        end
        else
          found.push_back($sformatf("dispatch_ready expected %0b seen %0b (before the edge %s, after %s)", m.dispatch_ready(),
                                    ports.dispatch_ready, last_ready, m.describe_ready()));
      end
      if (ports.retire_count !== m.retire_count && !m.take_alternative(int'(ports.retire_count))) begin
        found.push_back($sformatf("retire_count expected %0d seen %0d (%s)", m.retire_count, ports.retire_count, last_head));
        m.follow_retire(int'(ports.retire_count));
      end
      if (ports.flush_request_valid !== m.flush_request_valid)
        found.push_back($sformatf("flush_request_valid expected %0b seen %0b", m.flush_request_valid, ports.flush_request_valid));
      else if (m.flush_request_valid) begin
        if (ports.flush_request_tag !== m.flush_request_tag)
          found.push_back($sformatf("flush_request_tag expected %03h seen %03h", m.flush_request_tag, ports.flush_request_tag));
        if (ports.flush_request_meta !== m.flush_request_meta)
          found.push_back($sformatf("flush_request_meta expected %016h seen %016h", m.flush_request_meta, ports.flush_request_meta));
      end
      for (int p = 0; p < 4; p++) begin
        logic [63:0] seen = ports.operand_data[64 * p +: 64];
        if (!m.operand_known(p))
          continue;
        if (seen !== m.operand(p))
          found.push_back($sformatf("operand_data[%0d] (r%0d%s) expected %016h seen %016h", p, m.select[p],
                                    previous.select_valid[p] ? ", valid" : "", m.operand(p), seen));
      end
    endfunction

    // The walk read guard may see a capture one cycle late, so both candidates run until the outputs tell them apart.
    function void check_outputs();
      string found [$];
      string late_found [$];
      int allowed = 0;
      int late_allowed = 0;
      check_model(model, found, allowed);
      if (late_model != null) begin
        check_model(late_model, late_found, late_allowed);
        if (late_found.size() == 0 && (found.size() > 0 || allowed > late_allowed)) begin
          $display("cycle %0d the walk read guard sees captures one cycle late, which the rules allow", cycle);
          model = late_model;
          late_model = null;
          found.delete();
          allowed = late_allowed;
        end
        else if (found.size() == 0 && (late_found.size() > 0 || late_allowed > allowed))
          late_model = null;
      end
      cautious_cycles += allowed;
      foreach (found[k])
        complain(found[k]);
      for (int p = 0; p < 4; p++) begin
        logic [63:0] seen = ports.operand_data[64 * p +: 64];
        if (check_precise && previous.select_valid[p] && !stimulus.reset_pin && !previous.reset_pin && model.select_loaded[p]
            && !model.walk_active && history[model.select[p]].size() > 0 && seen !== precise_value(model.select[p]))
          mismatch($sformatf("operand_data[%0d] precise r%0d", p, model.select[p]),
                   $sformatf("%016h", precise_value(model.select[p])), $sformatf("%016h", seen));
      end
      if (ports.machine_check !== 1'b0)
        mismatch("machine_check", "0", $sformatf("%0b", ports.machine_check));
    endfunction

    // one core cycle: drive at a quarter period, sample before the edge, model the edge
    task step();
      apply_stimulus();
      #(period_ns * 0.65);
      if (checking)
        check_outputs();
      core_observe();
      previous = stimulus;
      @(posedge ports.clk);
      walk_was_active = model.walk_active;
      last_head = model.describe_head();
      if (debug)
        $display("debug cycle %0d time %0t ready %0b model %0b state %s", cycle, $time, ports.dispatch_ready, model.dispatch_ready(), model.describe_ready());
      last_ready = model.describe_ready();
      model.clock(stimulus);
      dispatched_trace[cycle] = model.counters[0];
      if (late_model != null) begin
        late_model.clock(stimulus);
        late_model.errors.delete();
      end
      if (walk_was_active && !model.walk_active)
        readback_group = 0;
      while (model.errors.size() > 0)
        complain(model.errors.pop_front());
      cycle++;
      if (errors > MAX_ERRORS)
        finish_run();
      #(period_ns * 0.25);
      clear_stimulus();
    endtask

    task idle(int count);
      repeat (count)
        step();
    endtask

    function bit core_quiet();
      return core_head == core_tail && !model.walk_active && model.queue.size() == 0
             && model.capture_occupancy() == 0 && !model.fault_read_pending && model.input_count() == 0;
    endfunction

    // let every outstanding slot complete and retire
    task drain(int limit);
      int spent = 0;
      while (!core_quiet() || spent < 2) begin
        for (int s = 0; s < DEPTH; s++)
          core_hold[s] = 0;
        bank_filter = 0;
        writeback_percent = 100;
        plan_writebacks(4);
        step();
        spent++;
        if (spent > limit) begin
          complain("window did not drain");
          finish_run();
        end
      end
    endtask

    // read every register back and compare with the model and with the core's precise state
    task check_registers();
      bit saved = check_precise;
      check_precise = 1;
      for (int group = 0; group < REGISTERS / 4; group++) begin
        for (int p = 0; p < 4; p++)
          if (register_known(4 * group + p))
            select_register(p, 4 * group + p);
        step();
      end
      step();
      check_precise = saved;
    endtask

    // ring side

    task ring_apply_reset(bit value);
      ring_reset_pin = value;
      ring_reset_request = 1;
      while (ring_reset_request)
        @(posedge ports.clk);
    endtask

    task ring_process();
      drive_ring_in_valid = 1'b0;
      drive_ring_in_data = 8'h00;
      drive_ring_rst_n = 1'b0;
      forever begin
        @(posedge ports.ring_clk);
        ring.clock(!ports.ring_rst_n, ports.ring_in_valid, ports.ring_in_data);
        if (ring.asked_snapshot && !snapshot_started) begin
          snapshot_started = 1;
          snapshot_cycle = cycle;
          ring.buffer_known = 0;
        end
        #(RING_PERIOD * 0.25);
        if (ring_reset_request) begin
          drive_ring_rst_n = !ring_reset_pin;
          ring_reset_request = 0;
        end
        if (ring_send.size() > 0) begin
          logic [8:0] next = ring_send.pop_front();
          drive_ring_in_valid = next[8];
          drive_ring_in_data = next[7:0];
        end
        else begin
          drive_ring_in_valid = 1'b0;
          drive_ring_in_data = 8'($urandom);
        end
        #(RING_PERIOD * 0.65);
        if (ring_checking) begin
          if (ports.ring_out_valid !== ring.out_valid)
            mismatch("ring_out_valid", $sformatf("%0b", ring.out_valid), $sformatf("%0b", ports.ring_out_valid));
          else if (ring.out_valid && ring.check_data && ports.ring_out_data !== ring.out_data)
            mismatch("ring_out_data", $sformatf("%02h", ring.out_data), $sformatf("%02h", ports.ring_out_data));
          else if (!ring.out_valid && !ring.in_reset() && ring.check_data && ports.ring_out_data !== ring.out_data)
            mismatch("ring_out_data (valid low)", $sformatf("%02h", ring.out_data), $sformatf("%02h", ports.ring_out_data));
        end
        if (ports.ring_out_valid === 1'b1)
          ring_reply.push_back(ports.ring_out_data);
      end
    endtask

    // send one frame and wait for its three bytes to come back
    task ring_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data, output logic [7:0] reply [3]);
      int waited = 0;
      ring_reply.delete();
      ring_send.push_back({1'b1, header});
      ring_send.push_back({1'b1, address});
      ring_send.push_back({1'b1, data});
      while (ring_reply.size() < 3) begin
        @(posedge ports.ring_clk);
        waited++;
        if (waited > 20) begin
          complain($sformatf("ring frame %02h %02h %02h did not return", header, address, data));
          reply[0] = 'x;
          reply[1] = 'x;
          reply[2] = 'x;
          return;
        end
      end
      for (int k = 0; k < 3; k++)
        reply[k] = ring_reply[k];
      @(posedge ports.ring_clk);
    endtask

    task ring_read(logic [7:0] address, output logic [7:0] value);
      logic [7:0] reply [3];
      ring_frame(8'h00, address, 8'($urandom), reply);
      if (reply[0] !== 8'h01)
        mismatch($sformatf("ring read %02h header", address), "01", $sformatf("%02h", reply[0]));
      value = reply[2];
    endtask

    task ring_write(logic [7:0] address, logic [7:0] value);
      logic [7:0] reply [3];
      ring_frame(8'h04, address, value, reply);
      if (reply[0] !== 8'h05)
        mismatch($sformatf("ring write %02h header", address), "05", $sformatf("%02h", reply[0]));
    endtask

    // core side keeps running while the ring side works
    bit ring_busy;

    int background_mode;

    task core_background(int mode);
      while (ring_busy) begin
        if (mode == 1)
          random_traffic();
        if (mode == 2)
          offer_every_lane();
        step();
      end
    endtask

    function void offer_every_lane();
      for (int i = 0; i < 4; i++)
        offer(i, make_meta($urandom_range(99) < write_percent, next_target(), 4'd0),
              $urandom_range(maximum_latency, minimum_latency), 0);
      plan_writebacks(4);
      random_selects();
    endfunction

    task ring_read_idle(logic [7:0] address, output logic [7:0] value);
      logic [7:0] result;
      ring_busy = 1;
      fork
        begin
          ring_read(address, result);
          ring_busy = 0;
        end
        core_background(background_mode);
      join
      value = result;
    endtask

    task ring_write_idle(logic [7:0] address, logic [7:0] value);
      ring_busy = 1;
      fork
        begin
          ring_write(address, value);
          ring_busy = 0;
        end
        core_background(background_mode);
      join
    endtask

    // write the mode register and wait until the core side has it
    task set_mode(logic [7:0] value);
      logic [7:0] status;
      int polls = 0;
      ring_write_idle(8'h01, value);
      do begin
        ring_read_idle(8'h02, status);
        polls++;
      end while (status[3] && polls < 20);
      if (status[3])
        complain("mode transfer stayed busy");
      idle(4);
      model.apply_mode(value);
      if (late_model != null)
        late_model.apply_mode(value);
      ring_read_idle(8'h01, status);
      if (status !== {3'b000, value[4:0]})
        mismatch("mode register", $sformatf("%02h", {3'b000, value[4:0]}), $sformatf("%02h", status));
    endtask

    // take a snapshot with the core idle and compare it with the model's counters
    task check_counters();
      logic [7:0] status;
      logic [7:0] value;
      int polls = 0;
      idle(4);
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 4; b++)
          holding_word[4 * k + b] = model.counters[k][8 * b +: 8];
      snapshot_started = 0;
      ring_write_idle(8'h02, 8'h01);
      do begin
        ring_read_idle(8'h02, status);
        polls++;
      end while (!(status[1] && !status[0]) && polls < 20);
      if (status[2:0] !== 3'b010)
        mismatch("snapshot status", "complete, not busy, no overlap", $sformatf("%02h", status));
      for (int k = 0; k < 32; k++)
        ring.buffer[k] = holding_word[k];
      ring.buffer_known = 1;
      for (int k = 0; k < 8; k++) begin
        logic [31:0] counter;
        for (int b = 0; b < 4; b++) begin
          ring_read_idle(8'(8'h10 + 4 * k + b), value);
          counter[8 * b +: 8] = value;
        end
        snapshot_counters[k] = counter;
        if (counter !== model.counters[k])
          mismatch($sformatf("counter %0d", k), $sformatf("%0d", model.counters[k]), $sformatf("%0d", counter));
      end
    endtask

    // power-up and resets

    task start_up();
      stimulus = '0;
      clear_stimulus();
      stimulus.reset_pin = 1;
      drive_rst_n = 1'b0;
      drive_scan_enable = 1'b0;
      drive_scan_mode = 1'b0;
      drive_scan_in = 8'h00;
      apply_stimulus();
      @(posedge ports.clk);
      #(period_ns * 0.25);
      // that edge is j of the interface's reset rule; the logic resets from edge j+3, so the
      // outputs are defined from the step after it
      outputs_defined_cycle = cycle + 3;
      idle(60);
      ring_apply_reset(0);
      ring_checking = 1;
      checking = 1;
      stimulus.reset_pin = 0;
      release_core_reset();
    endtask

    task release_core_reset();
      int waited = 0;
      stimulus.reset_pin = 0;
      reset_release_cycle = cycle + 3;
      step();
      while (!model.mode_ready) begin
        step();
        waited++;
        if (waited > 150) begin
          complain("dispatch_ready did not rise after reset");
          finish_run();
        end
      end
      core_forget_window();
    endtask

    // every register gets a known value through the ordinary path
    task initialise_registers();
      for (int group = 0; group < REGISTERS / 4; group++) begin
        for (int i = 0; i < 4; i++)
          offer(i, make_meta(1, 5'(4 * group + i), 4'd0), 2, 0);
        while (1) begin
          bit taken = ports.dispatch_ready === 1'b1;
          plan_writebacks(4);
          step();
          if (taken)
            break;
          for (int i = 0; i < 4; i++)
            offer(i, make_meta(1, 5'(4 * group + i), 4'd0), 2, 0);
        end
      end
      drain(200);
    endtask

    function void default_traffic();
      offer_percent = 60;
      write_percent = 80;
      fault_permille = 0;
      minimum_latency = 2;
      maximum_latency = 12;
      writeback_percent = 70;
      select_percent = 50;
      redirect_permille = 0;
      ports_by_bank = 0;
      target_mode = 0;
      bank_filter = 0;
    endfunction

    // runs

    task test_workload();
      longint retired_start;
      longint retired_end;
      initialise_registers();
      target_mode = 1;
      ports_by_bank = 1;
      writeback_percent = 100;
      select_percent = 100;
      // 22 cycles from transfer to writeback keeps 21 writing slots per bank outstanding
      for (int n = 0; n < 2400; n++) begin
        for (int i = 0; i < 4; i++)
          offer(i, make_meta(1, next_target(), 4'd0), 22, 0);
        plan_writebacks(4);
        random_selects();
        if (n == 300)
          retired_start = retired_total;
        if (n == 2300)
          retired_end = retired_total;
        step();
      end
      $display("FIGURE workload_retired %0d", retired_end - retired_start);
      $display("FIGURE workload_cycles %0d", 2000);
      if (retired_end - retired_start < 7800)
        complain($sformatf("workload retired %0d slots in 2000 cycles, below the goal of 3.9 per cycle",
                           retired_end - retired_start));
      drain(200);
      check_registers();
    endtask

    // edges from E0 at which operand port 0 shows r4 restored, port 1 r1, and dispatch_ready rises
    task watch_walk(input logic [63:0] young_value, input logic [63:0] old_value, output int first_restore,
                    output int last_restore, output int ready_edge);
      int edges;
      edges = 0;
      first_restore = -1;
      last_restore = -1;
      ready_edge = -1;
      strict_ready = 1;
      while (edges < 200 && (first_restore < 0 || last_restore < 0 || ports.dispatch_ready !== 1'b1)) begin
        if (debug)
          $display("debug walk edge %0d r4 design %016h model %016h r1 design %016h model %016h", edges,
                   ports.operand_data[63:0], model.registers[4], ports.operand_data[127:64], model.registers[1]);
        if (first_restore < 0 && ports.operand_data[63:0] === young_value)
          first_restore = edges;
        if (last_restore < 0 && ports.operand_data[127:64] === old_value)
          last_restore = edges;
        if (ready_edge < 0 && ports.dispatch_ready === 1'b1)
          ready_edge = edges;
        select_register(0, 4);
        select_register(1, 1);
        step();
        edges++;
      end
      strict_ready = 0;
    endtask

    // the whole window behind one branch, then a redirect to it
    task test_walk();
      logic [8:0] branch;
      int filled;
      int waited;
      int first_restore;
      int last_restore;
      int ready_edge;
      logic [63:0] young_value;
      logic [63:0] old_value;
      logic [3:0] shared_patterns [6];
      // slots of a row, bank 0 first, that write one register
      shared_patterns = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1010};
      initialise_registers();
      branch = core_tail;
      if (branch[1:0] != 2'd0)
        complain("walk run expects the window to start on a row boundary");
      ports_by_bank = 1;
      writeback_percent = 100;
      filled = 0;
      waited = 0;
      while (filled < DEPTH && waited < 400) begin
        bit taken = ports.dispatch_ready === 1'b1;
        for (int i = 0; i < 4 && filled + i < DEPTH; i++) begin
          int position = filled + i;
          logic [4:0] target;
          if (position >= 1 && position <= 3)
            target = 5'(position);
          else if (position >= DEPTH - 4)
            target = 5'(position - (DEPTH - 4) + 4);
          else
            target = 5'(8 + position % 24);
          offer(i, make_meta(position != 0, target, 4'd0), 2, position == 0);
        end
        plan_writebacks(4);
        step();
        if (taken)
          filled += 4;
        waited++;
      end
      repeat (20) begin
        plan_writebacks(4);
        step();
      end
      if (model.queue.size() != 0 || model.capture_occupancy() != 0)
        complain("captures still pending before the walk");

      // young group restores r4, the oldest group r1
      young_value = history[4][0].value;
      old_value = history[1][0].value;
      select_register(0, 4);
      select_register(1, 1);
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = branch;
      step();
      watch_walk(young_value, old_value, first_restore, last_restore, ready_edge);
      if (ready_edge != last_restore)
        complain($sformatf("dispatch_ready rose in the cycle after E%0d, the last restore was written at E%0d",
                           ready_edge, last_restore));
      $display("redirect walk of %0d slots from a row boundary, restores at E%0d to E%0d", filled - 1, first_restore,
               last_restore);
      if (first_restore < 0 || last_restore < 0)
        complain("restores of the walk were not seen at the operand ports");
      else if (first_restore > 5 || last_restore > DEPTH / 4 + 4)
        complain($sformatf("walk restores at E%0d to E%0d, beyond the goal of E5 to E%0d", first_restore, last_restore,
                           DEPTH / 4 + 4));
      check_registers();
      drain(400);
      check_registers();
      fault_walk_figures();

      // short walks from every offset in a row, some extended
      target_mode = 1;
      ports_by_bank = 0;
      for (int k = 0; k < 60; k++) begin
        int total = 3 + k % 11;
        int younger = 1 + (5 * k) % (total - 1);
        int extend_after = k % 6;
        int holds [$];
        logic [8:0] first;
        holds = '{0, younger};
        dispatch_block(total, holds, first);
        repeat (k % 4) begin
          plan_writebacks(4);
          walk_step();
        end
        stimulus.flush_valid = 1'b1;
        stimulus.flush_tag = tag_add(first, younger);
        plan_writebacks(4);
        walk_step();
        if (extend_after > 0) begin
          repeat (extend_after - 1)
            walk_step();
          if (model.walk_active) begin
            stimulus.flush_valid = 1'b1;
            stimulus.flush_tag = first;
          end
          walk_step();
        end
        finish_walk(60);
        core_hold[first[7:0]] = 0;
        core_hold[8'(tag_add(first, younger))] = 0;
        drain(100);
      end
      check_registers();

      // two or more restores of one register in one group, the oldest slot's value remains
      for (int r = 0; r < REGISTERS; r++) begin
        shared_target_walk(4'b1111, r % 2 == 1, r);
        shared_target_walk(shared_patterns[r % 6], r % 2 == 0, r);
      end
      check_registers();
      check_counters();
    endtask

    // walk figures from the worst case: a fault at the head of a full window, off a row boundary, so that the
    // walk visits HISTORY_DEPTH/4 + 1 rows; the fault slot becomes the head when the slot ahead of it retires,
    // so it undoes every slot but that one
    task fault_walk_figures();
      logic [8:0] older;
      logic [8:0] request_tag;
      int filled;
      int waited;
      int undone;
      int rows;
      int first_restore;
      int last_restore;
      int ready_edge;
      bit complete;
      logic [63:0] young_value;
      logic [63:0] old_value;
      drain(400);
      move_tail((int'(core_tail[7:0]) / 4 * 4 + 6) % DEPTH);

      // held slot in lane 2, fault slot writing r1 in lane 3, youngest slot writing r4
      older = core_tail;
      ports_by_bank = 1;
      writeback_percent = 100;
      filled = 0;
      waited = 0;
      while (filled < DEPTH && waited < 400) begin
        bit taken = ports.dispatch_ready === 1'b1;
        for (int i = 0; i < 4 && filled + i < DEPTH; i++) begin
          int position = filled + i;
          logic [4:0] target;
          if (position == 1)
            target = 5'd1;
          else if (position == DEPTH - 1)
            target = 5'd4;
          else
            target = 5'(8 + position % 24);
          offer(i, make_meta(position != 0, target, position == 1 ? 4'd11 : 4'd0), 2, position == 0);
        end
        plan_writebacks(4);
        step();
        if (taken)
          filled += 4;
        waited++;
      end

      // every slot but the held one completed and captured
      waited = 0;
      complete = 0;
      while (!complete && waited < 100) begin
        plan_writebacks(4);
        step();
        waited++;
        complete = model.queue.size() == 0 && model.capture_occupancy() == 0;
        for (int n = 1; n < DEPTH; n++)
          if (!core_done[8'(tag_add(older, n))])
            complete = 0;
      end
      if (!complete)
        complain("the slots of the full window did not complete and capture before the fault");
      if (tag_distance(core_head, core_tail) != DEPTH)
        complain($sformatf("the window holds %0d slots before the fault, not the full %0d",
                           tag_distance(core_head, core_tail), DEPTH));

      // the held slot retires and the fault slot raises its request two edges later (E0)
      core_hold[older[7:0]] = 0;
      waited = 0;
      do begin
        plan_writebacks(4);
        select_register(0, 4);
        select_register(1, 1);
        step();
        waited++;
      end while (ports.flush_request_valid !== 1'b1 && waited < 20);
      if (ports.flush_request_valid !== 1'b1) begin
        complain("no flush request for the fault at the head of the full window");
        return;
      end
      request_tag = ports.flush_request_tag;
      undone = tag_distance(request_tag, core_tail);
      rows = (int'(request_tag[1:0]) + undone - 1) / 4 + 1;
      if (request_tag[1:0] == 2'd0)
        complain($sformatf("the fault slot %03h of the walk figures is on a row boundary", request_tag));
      if (request_tag != tag_add(older, 1) || undone != DEPTH - 1)
        complain($sformatf("the fault %03h undoes %0d slots, not the %0d of the full window behind %03h", request_tag,
                           undone, DEPTH - 1, older));
      if (rows != DEPTH / 4 + 1)
        complain($sformatf("the fault walk visits %0d rows, not %0d", rows, DEPTH / 4 + 1));

      // the youngest row restores r4 first and the fault slot's row restores r1 last
      young_value = history[4][0].value;
      old_value = history[1][0].value;
      watch_walk(young_value, old_value, first_restore, last_restore, ready_edge);
      if (ready_edge != last_restore)
        complain($sformatf("dispatch_ready rose after E%0d of the fault walk, the last restore at E%0d", ready_edge,
                           last_restore));
      $display("FIGURE history_depth %0d", filled);
      $display("FIGURE first_restore_cycles %0d", first_restore);
      $display("FIGURE walk_cycles %0d", last_restore);
      $display("fault walk of %0d slots from lane %0d over %0d rows, restores at E%0d to E%0d", undone,
               request_tag[1:0], rows, first_restore, last_restore);
      if (first_restore < 0 || last_restore < 0)
        complain("restores of the fault walk were not seen at the operand ports");
      else if (first_restore > 5 || last_restore > DEPTH / 4 + 5)
        complain($sformatf("fault walk restores at E%0d to E%0d, beyond the goal of E5 to E%0d", first_restore,
                           last_restore, DEPTH / 4 + 5));
      else if (first_restore != 5 || last_restore != rows + 4)
        complain($sformatf("fault walk restores at E%0d to E%0d, expected E5 to E%0d without contention", first_restore,
                           last_restore, rows + 4));
      check_registers();
      drain(400);
      check_registers();
    endtask

    task shared_target_walk(logic [3:0] pattern, bit fault, int shared);
      logic [63:0] words [$];
      bit held [$];
      logic [8:0] first;
      logic [8:0] point;
      logic [63:0] prior;
      int waited;
      drain(100);
      move_tail(((int'(core_tail[7:0]) + 2) | 3) % DEPTH - (fault ? 1 : 0));
      prior = precise_value(shared);

      // Branch or fault in the last slot of a row, then one row whose slots in the pattern write the shared
      // register. An older held slot keeps the fault from the head until the row has completed.
      if (fault) begin
        words.push_back(make_meta(0, 5'd0, 4'd0));
        held.push_back(1);
      end
      words.push_back(make_meta(0, 5'd0, fault ? 4'd7 : 4'd0));
      held.push_back(1);
      for (int k = 0; k < 4; k++) begin
        words.push_back(make_meta(pattern[k] || k == 2, pattern[k] ? 5'(shared) : 5'((shared + 8 + k) % REGISTERS),
                                  4'd0));
        held.push_back(0);
      end
      dispatch_words(words, held, first);
      point = fault ? tag_add(first, 1) : first;
      waited = 0;
      while (waited < 40 && (model.capture_occupancy() != 0 || model.queue.size() != 0
                             || !core_done[8'(tag_add(point, 4))] || writers[shared].size() != 0)) begin
        plan_writebacks(4);
        step();
        waited++;
      end
      if (writers[shared].size() != 0)
        complain($sformatf("the writes of r%0d did not complete before the walk", shared));
      if (fault) begin
        core_hold[first[7:0]] = 0;
        waited = 0;
        while (waited < 40 && !model.walk_active) begin
          plan_writebacks(4);
          step();
          waited++;
        end
        if (!model.walk_active)
          complain("no fault walk for the group with shared restores");
      end
      else begin
        stimulus.flush_valid = 1'b1;
        stimulus.flush_tag = first;
        walk_step();
      end
      finish_walk(40);
      select_register(0, shared);
      step();
      if (ports.operand_data[63:0] !== prior)
        mismatch($sformatf("r%0d after a %s walk of a group with restores from slots %b", shared,
                           fault ? "fault" : "redirect", pattern),
                 $sformatf("%016h", prior), $sformatf("%016h", ports.operand_data[63:0]));
      core_hold[first[7:0]] = 0;
      core_hold[point[7:0]] = 0;
    endtask

    // fill to the overflow bound, then one bank at a time and two banks together
    // tail to a given slot
    task move_tail(int index);
      int waited = 0;
      while (int'(core_tail[7:0]) != index && waited < 200) begin
        int count = (index - int'(core_tail[7:0]) + DEPTH) % DEPTH;
        for (int i = 0; i < 4 && i < count; i++)
          offer(i, make_meta(0, 5'd0, 4'd0), 2, 0);
        plan_writebacks(4);
        step();
        waited++;
      end
      drain(100);
    endtask

    task test_collision();
      int stalled;
      int order [$];
      logic [8:0] first;
      initialise_registers();
      target_mode = 1;
      writeback_percent = 100;

      // the block starts at row 44, so it crosses the top of the ring
      move_tail(176);

      // banks 0 and 1 held to the bound
      first = core_tail;
      stalled = 0;
      while (stalled < 8) begin
        for (int i = 0; i < 4; i++) begin
          logic [8:0] tag = tag_add(core_tail, i);
          bit held = tag[1:0] < 2'd2;
          offer(i, make_meta(held && tag != first, 5'(8 * tag[1:0] + tag[4:2]), 4'd0), 2, held);
        end
        plan_writebacks(4);
        stalled = ports.dispatch_ready === 1'b1 ? 0 : stalled + 1;
        step();
      end
      for (int bank = 0; bank < 2; bank++)
        if (model.bank_pending(bank) < 28)
          complain($sformatf("dispatch stopped with %0d writing slots pending in bank %0d, below the bound of 28",
                             model.bank_pending(bank), bank));
      $display("pending writing slots bank 0 %0d bank 1 %0d", model.bank_pending(0), model.bank_pending(1));

      // bank 0 then bank 1, four writes per cycle
      for (int bank = 0; bank < 2; bank++)
        while (model.bank_pending(bank) > 0) begin
          release_bank(tag_add(first, 1), core_tail, bank);
          step();
        end

      // redirect with the queue loaded
      $display("queue at the redirect %0d, high-water %0d", model.queue.size(), model.counters[6]);
      if (model.counters[6] < 14)
        complain($sformatf("the two-bank order reached a queue occupancy of %0d only", model.counters[6]));
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = first;
      walk_step();
      finish_walk(120);
      core_hold[first[7:0]] = 0;
      check_registers();

      // one bank at a time, redirect at a varying depth
      for (int episode = 0; episode < 32; episode++) begin
        int bank = episode % 4;
        int redirect_cycle = 4 + episode % 9;
        drain(200);
        first = core_tail;
        stalled = 0;
        while (stalled < 8) begin
          for (int i = 0; i < 4; i++) begin
            logic [8:0] tag = tag_add(core_tail, i);
            offer(i, make_meta(tag != first, 5'(8 * tag[1:0] + tag[4:2]), 4'd0), 2,
                  tag[1:0] == 2'(bank) || tag == first);
          end
          plan_writebacks(4);
          stalled = ports.dispatch_ready === 1'b1 ? 0 : stalled + 1;
          step();
        end
        held_slots(tag_add(first, 1), core_tail, bank, episode % 2 == 1, order);
        for (int n = 0; n < redirect_cycle; n++) begin
          release_slots(order, n < 7 ? 4 : $urandom_range(4, 1));
          plan_writebacks(4);
          if (n == redirect_cycle - 1) begin
            stimulus.flush_valid = 1'b1;
            stimulus.flush_tag = first;
          end
          walk_step();
        end
        finish_walk(150);
        core_hold[first[7:0]] = 0;
      end
      $display("queue high-water with one bank at a time %0d", model.counters[6]);
      check_registers();

      // mixed banks with redirects
      redirect_permille = 15;
      for (int n = 0; n < 600; n++) begin
        int choice = $urandom_range(5);
        if ($urandom_range(99) < 80)
          for (int i = 0; i < 4; i++)
            offer(i, make_meta($urandom_range(9) != 0, next_target(), 4'd0), $urandom_range(6, 2), 0);
        bank_filter = choice == 0 ? 4'b0011 : choice == 1 ? 4'b1100 : choice == 2 ? 4'b0101 : 4'(1 << $urandom_range(3));
        plan_writebacks(4);
        random_selects();
        void'(random_redirect());
        step();
      end
      bank_filter = 0;
      drain(400);
      check_registers();
      check_counters();
    endtask

    // hold writebacks of the given bank among slots from first to last
    function void hold_bank(logic [8:0] first, logic [8:0] last, int bank, bit value);
      logic [8:0] tag = first;
      while (tag != last) begin
        if (tag[1:0] == bank[1:0] && core_live[tag[7:0]])
          core_hold[tag[7:0]] = value;
        tag = tag_add(tag, 1);
      end
    endfunction

    // send up to four held writebacks of one bank between first and last
    function void release_bank(logic [8:0] first, logic [8:0] last, int bank, int limit = 4);
      logic [8:0] tag = first;
      int port = 0;
      while (tag != last && port < limit) begin
        int slot = tag[7:0];
        if (tag[1:0] == bank[1:0] && core_hold[slot] && core_live[slot] && !core_done[slot]
            && (!core_meta[slot][4] || !target_taken(core_meta[slot][9:5]))) begin
          core_hold[slot] = 0;
          send_writeback(port, slot);
          port++;
        end
        tag = tag_add(tag, 1);
      end
    endfunction

    // held slots of one bank, in program order or with the younger half of every eight first
    function automatic void held_slots(logic [8:0] first, logic [8:0] last, int bank, bit younger_first, ref int order [$]);
      int held [$];
      logic [8:0] tag = first;
      order.delete();
      while (tag != last) begin
        if (tag[1:0] == bank[1:0] && core_hold[tag[7:0]])
          held.push_back(int'(tag[7:0]));
        tag = tag_add(tag, 1);
      end
      for (int w = 0; w < held.size(); w += 8)
        for (int half = 0; half < 2; half++)
          for (int k = 0; k < 4; k++) begin
            int position = w + 4 * (younger_first ? 1 - half : half) + k;
            if (position < held.size())
              order.push_back(held[position]);
          end
    endfunction

    function void release_slots(ref int order [$], input int limit);
      int port = 0;
      while (order.size() > 0 && port < limit) begin
        int slot = order[0];
        if (core_meta[slot][4] && target_taken(core_meta[slot][9:5]))
          break;
        void'(order.pop_front());
        core_hold[slot] = 0;
        send_writeback(port, slot);
        port++;
      end
    endfunction

    function void fill_lanes(ref int placed, input int total, input int hold_position [$]);
      for (int i = 0; i < 4 && placed + i < total; i++) begin
        bit hold = 0;
        foreach (hold_position[k])
          if (hold_position[k] == placed + i)
            hold = 1;
        offer(i, make_meta(!hold, next_target(), 4'd0), $urandom_range(5, 2), hold);
      end
    endfunction

    // dispatch count slots, those at the hold positions without writeback
    task dispatch_block(int total, int hold_position [$], output logic [8:0] first);
      int placed = 0;
      int waited = 0;
      first = core_tail;
      while (placed < total && waited < 600) begin
        bit taken = ports.dispatch_ready === 1'b1;
        fill_lanes(placed, total, hold_position);
        plan_writebacks(4);
        step();
        if (taken)
          placed += total - placed < 4 ? total - placed : 4;
        waited++;
      end
    endtask

    function int free_register();
      for (int r = 0; r < REGISTERS; r++)
        if (writers[r].size() == 0 && register_known(r) && !target_taken(5'(r)))
          return r;
      return -1;
    endfunction

    // watch the registers restored next
    task walk_step();
      int port = 0;
      if (debug && model.walk_active && model.walk_stage_valid[2])
        $display("debug cycle %0d restores of row %0d mask %b", cycle, model.walk_stage[2].row, model.walk_stage[2].restore);
      if (model.walk_active && model.walk_stage_valid[2])
        for (int k = 0; k < 4; k++) begin
          int slot = 4 * int'(model.walk_stage[2].row) + k;
          if (model.walk_stage[2].restore[k] && register_known(int'(model.slot_meta[slot][9:5]))) begin
            select_register(port, int'(model.slot_meta[slot][9:5]));
            port++;
          end
        end
      for (int p = port; p < 4; p++)
        if (register_known(int'((4 * cycle + p) % REGISTERS)))
          select_register(p, int'((4 * cycle + p) % REGISTERS));
      step();
    endtask

    task finish_walk(int limit);
      int waited = 0;
      while (waited < limit && model.walk_active) begin
        walk_step();
        waited++;
      end
      if (model.walk_active)
        complain($sformatf("walk still active after %0d cycles", limit));
    endtask

    task test_nested();
      logic [8:0] first;
      logic [8:0] older_branch;
      logic [8:0] middle_branch;
      logic [8:0] younger_branch;
      logic [8:0] end_tag;
      logic [8:0] lanes;
      logic [31:0] redirects;
      int holds [$];
      int waited;
      initialise_registers();
      target_mode = 1;
      writeback_percent = 100;
      holds = '{39, 84, 86};
      dispatch_block(124, holds, first);
      older_branch = tag_add(first, 39);
      middle_branch = tag_add(first, 84);
      younger_branch = tag_add(first, 86);
      end_tag = core_tail;
      hold_bank(tag_add(first, 40), end_tag, 0, 1);
      repeat (30) begin
        plan_writebacks(4);
        walk_step();
      end

      // redirect naming a lane allocated at E0
      lanes = core_tail;
      while (1) begin
        bit taken = ports.dispatch_ready === 1'b1;
        int register_index = free_register();
        offer(0, make_meta(1, 5'(register_index), 4'd0), 2, 1);
        for (int i = 1; i < 4; i++)
          offer(i, make_meta(1, next_target(), 4'd0), 2, 1);
        if (taken)
          release_bank(tag_add(younger_branch, 1), end_tag, 0);
        walk_step();
        if (taken)
          break;
      end
      if (lanes[1:0] != 2'd0)
        complain("nested run expects the lanes to start a row");

      // loaded queue, lanes of E0 dropped
      release_bank(tag_add(younger_branch, 1), end_tag, 0);
      for (int i = 0; i < 4; i++)
        offer(i, make_meta(1, next_target(), 4'd0), 2, 0);
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(lanes, 1);
      walk_step();
      if (model.queue.size() + model.capture_occupancy() < 4)
        complain("the queue is not loaded at the first redirect");

      // re-read of the old flush row
      waited = 0;
      while (waited < 20 && model.walk_rows.size() > 0) begin
        walk_step();
        waited++;
      end
      if (model.walk_rows.size() > 0)
        complain("the row of the first flush point was not read before the extension");
      send_writeback(3, lanes[7:0]);
      core_hold[lanes[7:0]] = 0;
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = younger_branch;
      walk_step();

      // extension into an unread flush row
      walk_step();
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = middle_branch;
      walk_step();
      if (model.walk_rows.size() == 0 || model.walk_rows[model.walk_rows.size() - 1].row != 6'(middle_branch[7:2])
          || model.walk_rows[model.walk_rows.size() - 1].visit != 4'b1110)
        complain("the flush row of the second extension was already read");

      // writebacks for surviving slots proceed and stall the walk
      release_bank(tag_add(first, 40), middle_branch, 0);
      walk_step();
      release_bank(tag_add(first, 40), middle_branch, 0);
      walk_step();

      // youngest surviving slot ignored
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = middle_branch;
      walk_step();

      // extension at the last edge
      waited = 0;
      while (waited < 80 && !model.walk_ending()) begin
        walk_step();
        waited++;
      end
      if (!model.walk_ending())
        complain("the walk did not reach its last edge");
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = older_branch;
      walk_step();
      if (!model.walk_active)
        complain("the redirect at the last edge of the walk did not extend it");

      // ignored redirect at the last edge
      waited = 0;
      while (waited < 80 && !model.walk_ending()) begin
        walk_step();
        waited++;
      end
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = older_branch;
      walk_step();
      if (model.walk_active)
        complain("the walk did not end at the edge of the ignored redirect");
      waited = 0;
      while (waited < 80 && model.walk_active) begin
        walk_step();
        waited++;
      end
      if (model.walk_active)
        complain("walk still active after 80 cycles");
      check_registers();
      for (int s = 0; s < DEPTH; s++)
        core_hold[s] = 0;
      drain(400);
      check_registers();

      // redirect ignored at a walk's last edge
      check_counters();
      redirects = snapshot_counters[2];
      set_mode(8'h09);
      redirect_at_walk_end(0);
      redirect_at_walk_end(1);
      set_mode(8'h0c);
      check_registers();
      check_counters();
      if (snapshot_counters[2] - redirects != 32'd2)
        complain($sformatf("redirect counter rose by %0d over two walks, each with a redirect ignored at its last edge",
                           snapshot_counters[2] - redirects));
    endtask

    // a redirect at a walk's last edge naming the youngest surviving slot is ignored, so the head retires at the
    // next edge; retire width limit 1 keeps completed slots waiting at the head
    task redirect_at_walk_end(bit undo_nothing);
      logic [63:0] words [$];
      bit held [$];
      logic [8:0] first;
      logic [8:0] branch;
      int position;
      int walk_end;
      int retired;
      int waited;
      bit complete;
      drain(200);
      move_tail((int'(core_tail[7:0]) + 3) / 4 * 4 % DEPTH);
      position = undo_nothing ? 11 : 8;
      for (int n = 0; n < 12; n++) begin
        words.push_back(make_meta(n != position, 5'(12 + n), 4'd0));
        held.push_back(n == position);
      end
      dispatch_words(words, held, first);
      branch = tag_add(first, position);
      waited = 0;
      complete = 0;
      while (!complete && waited < 40) begin
        plan_writebacks(4);
        step();
        waited++;
        complete = model.queue.size() == 0 && model.capture_occupancy() == 0;
        for (int n = 0; n < 12; n++)
          if (n != position && !core_done[8'(tag_add(first, n))])
            complete = 0;
      end
      if (!complete)
        complain("the slots ahead of the branch did not complete and capture before the redirect");
      if (tag_distance(core_head, branch) < 2)
        complain($sformatf("only %0d completed slots wait at the head before the redirect",
                           tag_distance(core_head, branch)));

      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = branch;
      step();
      if (ports.retire_count !== 3'd0)
        complain($sformatf("retire_count %0d in the cycle after E0 of the redirect to %03h", ports.retire_count,
                           branch));

      // second redirect at the walk's last edge
      walk_end = undo_nothing ? 1 : 5;
      retired = -1;
      for (int n = 1; n <= walk_end + 1; n++) begin
        int expected = n <= walk_end ? 0 : 1;
        if (n == walk_end) begin
          stimulus.flush_valid = 1'b1;
          stimulus.flush_tag = branch;
        end
        step();
        if (retired < 0 && ports.retire_count !== 3'd0)
          retired = n;
        if (ports.retire_count !== 3'(expected))
          complain($sformatf("retire_count %0d in the cycle after E%0d, expected %0d (walk end, redirect to %03h at E%0d)",
                             ports.retire_count, n, expected, branch, walk_end));
      end
      if (retired < 0)
        $display("redirect to %03h with %0d slots undone, second redirect at E%0d, no slot retired up to E%0d", branch,
                 11 - position, walk_end, walk_end + 1);
      else
        $display("redirect to %03h with %0d slots undone, second redirect at E%0d, first slot retired at E%0d", branch,
                 11 - position, walk_end, retired);
      drain(200);
    endtask

    task wait_for_fault(int limit);
      int waited = 0;
      while (fault_seen == 0 && waited < limit) begin
        plan_writebacks(4);
        step();
        waited++;
      end
      if (fault_seen == 0)
        complain("no flush request was raised");
    endtask

    task dispatch_with_fault(int total, int fault_position, bit fault_held, int hold_position [$],
                                       output logic [8:0] first);
      int placed = 0;
      int waited = 0;
      first = core_tail;
      while (placed < total && waited < 600) begin
        bit taken = ports.dispatch_ready === 1'b1;
        for (int i = 0; i < 4 && placed + i < total; i++) begin
          bit hold = 0;
          foreach (hold_position[k])
            if (hold_position[k] == placed + i)
              hold = 1;
          if (placed + i == fault_position)
            offer(i, make_meta(1, next_target(), 4'd9), 3, fault_held);
          else
            offer(i, make_meta(!hold, next_target(), 4'd0), $urandom_range(5, 2), hold);
        end
        plan_writebacks(4);
        step();
        if (taken)
          placed += total - placed < 4 ? total - placed : 4;
        waited++;
      end
    endtask

    // dispatch the given words in order, four a cycle, with the given writebacks held
    task dispatch_words(logic [63:0] words [$], bit held [$], output logic [8:0] first);
      int placed = 0;
      int waited = 0;
      first = core_tail;
      while (placed < words.size() && waited < 600) begin
        bit taken = ports.dispatch_ready === 1'b1;
        for (int i = 0; i < 4 && placed + i < words.size(); i++)
          offer(i, words[placed + i], 2, held[placed + i]);
        plan_writebacks(4);
        step();
        if (taken)
          placed += words.size() - placed < 4 ? words.size() - placed : 4;
        waited++;
      end
    endtask

    // Writebacks at E1 of a fault are dropped and leave the first restore at E5. A redirect at E1 or at E2 of
    // the walk is ignored and not counted.
    task fault_with_late_requests(int redirect_edge);
      logic [63:0] words [$];
      bit held [$];
      logic [8:0] first;
      int late [$];
      int young_register;
      logic [63:0] young_old;
      int edges;
      int first_restore;
      int waited;
      int port;
      drain(200);

      // two older slots hold the fault back until the younger ones have completed and captured
      for (int n = 0; n < 12; n++) begin
        bit writes = n != 2;
        words.push_back(make_meta(writes, 5'(n + 1), n == 2 ? 4'd5 : 4'd0));
        held.push_back(n < 3 || (n >= 4 && n <= 8));
      end
      young_register = 12;
      young_old = precise_value(young_register);
      dispatch_words(words, held, first);
      repeat (20) begin
        plan_writebacks(4);
        select_register(0, young_register);
        step();
      end
      if (model.capture_occupancy() != 0 || !core_done[8'(tag_add(first, 11))])
        complain("the slots of the fault case did not complete before the fault");
      core_hold[first[7:0]] = 0;
      core_hold[8'(tag_add(first, 1))] = 0;

      waited = 0;
      while (ports.flush_request_valid !== 1'b1 && waited < 40) begin
        plan_writebacks(4);
        select_register(0, young_register);
        step();
        waited++;
      end
      if (ports.flush_request_valid !== 1'b1)
        complain("no flush request in the fault case with late requests");

      // cycle after E0, the core may still send writebacks for the undone slots
      late = '{4, 5, 7, 8};
      port = 0;
      foreach (late[k]) begin
        int slot = 8'(tag_add(first, late[k]));
        core_hold[slot] = 0;
        send_writeback(port, slot);
        port++;
      end
      if (redirect_edge == 1) begin
        stimulus.flush_valid = 1'b1;
        stimulus.flush_tag = tag_add(first, 6);
      end
      edges = 0;
      first_restore = -1;
      while (edges < 40 && model.walk_active) begin
        if (first_restore < 0 && ports.operand_data[63:0] === young_old)
          first_restore = edges;
        if (redirect_edge == 2 && edges == 1) begin
          stimulus.flush_valid = 1'b1;
          stimulus.flush_tag = tag_add(first, 6);
        end
        select_register(0, young_register);
        step();
        edges++;
      end
      if (first_restore < 0 && ports.operand_data[63:0] === young_old)
        first_restore = edges;
      $display("fault with writebacks at E1 and a redirect at E%0d, first restore at E%0d", redirect_edge, first_restore);
      if (first_restore != 5)
        complain($sformatf("first restore of the fault walk with writebacks at E1 seen at E%0d, expected E5",
                           first_restore));
      drain(200);
      check_registers();
    endtask

    // fault slot at the head from h, redirect at h+1: the metadata read waits for the edge after the walk's end,
    // so the request comes at h+4 when the walk undoes nothing and at h+8 for one row
    task fault_after_redirect(int undone);
      logic [63:0] words [$];
      bit held [$];
      logic [8:0] first;
      int walk_end;
      int raised;
      int ready_edge;
      drain(200);
      move_tail((int'(core_tail[7:0]) + 3) / 4 * 4 % DEPTH);
      words = '{make_meta(0, 5'd0, 4'd0), make_meta(0, 5'd0, 4'd6), make_meta(0, 5'd0, 4'd0), make_meta(0, 5'd0, 4'd0)};
      held = '{1, 1, 1, 1};
      dispatch_words(words, held, first);
      idle(3);

      // the older slot completes at h-1 and retires at h
      core_hold[first[7:0]] = 0;
      send_writeback(0, first[7:0]);
      step();
      step();
      if (ports.retire_count !== 3'd1)
        complain($sformatf("retire_count %0d at the edge that should make fault slot %03h the head", ports.retire_count,
                           tag_add(first, 1)));
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(first, 3 - undone);
      step();

      walk_end = undone == 0 ? 2 : 6;
      raised = -1;
      ready_edge = -1;
      for (int n = 2; n < 24 && raised < 0; n++) begin
        step();
        if (ready_edge < 0 && ports.dispatch_ready === 1'b1)
          ready_edge = n;
        if (ports.flush_request_valid === 1'b1)
          raised = n;
      end
      $display("fault at the head from h, redirect at h+1 with %0d slots undone, walk ended at h+%0d, request at h+%0d",
               undone, ready_edge, raised);
      if (ready_edge != walk_end)
        complain($sformatf("walk of the redirect at h+1 with %0d slots undone ended at h+%0d, expected h+%0d", undone,
                           ready_edge, walk_end));
      if (raised != walk_end + 2)
        complain($sformatf("fault at the head from h raised at h+%0d, redirect at h+1 undoing %0d, expected h+%0d",
                           raised, undone, walk_end + 2));
      drain(200);
      check_registers();
    endtask

    // fault slot in the first of two lanes in the input register at E0 of a redirect naming the second: head at
    // E0, walk end at E1, request at E3
    task fault_allocated_at_redirect();
      logic [8:0] first;
      int raised;
      drain(200);
      while (1) begin
        bit taken = ports.dispatch_ready === 1'b1;
        first = core_tail;
        offer(0, make_meta(0, 5'd0, 4'd2), 2, 1);
        offer(1, make_meta(0, 5'd0, 4'd0), 2, 1);
        step();
        if (taken)
          break;
      end
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(first, 1);
      step();

      raised = -1;
      for (int n = 1; n < 20 && raised < 0; n++) begin
        step();
        if (ports.flush_request_valid === 1'b1)
          raised = n;
      end
      $display("fault slot allocated at E0 of a redirect that undoes nothing, request raised at E%0d", raised);
      if (raised != 3)
        complain($sformatf("fault slot allocated at E0 of a redirect that undoes nothing raised at E%0d, expected E3",
                           raised));
      drain(200);
      check_registers();
    endtask

    task test_fault();
      logic [8:0] first;
      int no_holds [$];
      int holds [$];
      int waited;
      initialise_registers();
      target_mode = 1;
      writeback_percent = 100;

      // fault slot that never completes
      fault_seen = 0;
      dispatch_with_fault(24, 9, 1, no_holds, first);
      wait_for_fault(100);
      drain(300);
      check_registers();

      // fault slot that completed with a write
      fault_seen = 0;
      dispatch_with_fault(24, 13, 0, no_holds, first);
      wait_for_fault(100);
      drain(300);
      check_registers();

      // redirect sampled at the edge that raises the fault
      fault_seen = 0;
      holds = '{6};
      dispatch_with_fault(16, 2, 1, holds, first);
      waited = 0;
      while (!model.fault_read_pending && waited < 100) begin
        plan_writebacks(4);
        step();
        waited++;
      end
      if (!model.fault_read_pending)
        complain("fault slot did not reach the head");
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(first, 6);
      step();
      wait_for_fault(10);
      drain(300);
      check_registers();

      // a fault in every slot
      for (int n = 0; n < DEPTH; n++) begin
        fault_seen = 0;
        while (1) begin
          bit taken = ports.dispatch_ready === 1'b1;
          offer(0, make_meta(1, next_target(), 4'd0), 2, 0);
          offer(1, make_meta(1, next_target(), 4'(1 + n % 15)), 2, 0);
          plan_writebacks(4);
          step();
          if (taken)
            break;
        end
        wait_for_fault(40);
      end
      drain(300);
      check_registers();

      // fault slot at the head while a walk runs
      fault_seen = 0;
      holds = '{5};
      dispatch_with_fault(20, 1, 1, holds, first);
      waited = 0;
      while (model.head != tag_add(first, 1) && waited < 100) begin
        plan_writebacks(4);
        step();
        waited++;
      end
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(first, 5);
      step();
      wait_for_fault(200);
      drain(300);
      check_registers();

      // fault read postponed by a redirect
      fault_after_redirect(0);
      fault_allocated_at_redirect();
      fault_after_redirect(1);

      // requests in the first cycles of a fault walk
      fault_with_late_requests(1);
      fault_with_late_requests(2);
      check_counters();
    endtask

    task test_rules();
      logic [8:0] first;
      int holds [$];
      logic [63:0] prior;
      int slot_a;
      int slot_b;
      initialise_registers();
      writeback_percent = 100;

      // two writes to r5 in one cycle, the older slot also being the branch
      for (int order = 0; order < 2; order++) begin
        first = core_tail;
        while (1) begin
          bit taken = ports.dispatch_ready === 1'b1;
          for (int i = 0; i < 4; i++)
            offer(i, make_meta(1, i == 0 || i == 2 ? 5'd5 : 5'(20 + i), 4'd0), 2, i == 0 || i == 2);
          step();
          if (taken)
            break;
        end
        repeat (6) begin
          plan_writebacks(4);
          step();
        end
        slot_a = first[7:0];
        slot_b = 8'(tag_add(first, 2));
        prior = model.registers[5];
        check_rules = 0;
        check_precise = 0;
        send_writeback(order == 0 ? 0 : 1, slot_a);
        send_writeback(order == 0 ? 1 : 0, slot_b);
        core_hold[slot_a] = 0;
        core_hold[slot_b] = 0;
        select_register(0, 5);
        stimulus.flush_valid = 1'b1;
        stimulus.flush_tag = first;
        step();
        check_rules = 1;
        repeat (12)
          step();
        select_register(0, 5);
        step();
        if (ports.operand_data[63:0] !== prior)
          mismatch("r5 after two writes in one cycle and a walk", $sformatf("%016h", prior),
                   $sformatf("%016h", ports.operand_data[63:0]));
        history[5].delete();
        begin
          history_entry_t entry;
          entry.base = 1;
          entry.tag = '0;
          entry.value = model.registers[5];
          history[5].push_back(entry);
        end
        check_precise = 1;
        drain(200);
        check_registers();
      end

      // two writes to one register at E1 of a fault are both dropped
      begin
        logic [63:0] words [$];
        bit held [$];
        int waited;
        drain(200);
        // the oldest slot holds the fault back until the younger slot has completed
        words = '{make_meta(0, 5'd0, 4'd0), make_meta(0, 5'd0, 4'd3), make_meta(1, 5'd6, 4'd0),
                  make_meta(1, 5'd6, 4'd0), make_meta(1, 5'd7, 4'd0)};
        held = '{1, 1, 1, 1, 0};
        dispatch_words(words, held, first);
        repeat (8) begin
          plan_writebacks(4);
          step();
        end
        prior = model.registers[6];
        core_hold[first[7:0]] = 0;
        waited = 0;
        while (ports.flush_request_valid !== 1'b1 && waited < 40) begin
          plan_writebacks(4);
          step();
          waited++;
        end
        if (ports.flush_request_valid !== 1'b1)
          complain("no flush request for the two writes at E1");
        check_rules = 0;
        send_writeback(1, 8'(tag_add(first, 2)));
        send_writeback(2, 8'(tag_add(first, 3)));
        core_hold[8'(tag_add(first, 2))] = 0;
        core_hold[8'(tag_add(first, 3))] = 0;
        select_register(0, 6);
        step();
        check_rules = 1;
        select_register(0, 6);
        step();
        if (ports.operand_data[63:0] !== prior)
          mismatch("r6 after two writes at E1 of a fault", $sformatf("%016h", prior),
                   $sformatf("%016h", ports.operand_data[63:0]));
        finish_walk(40);
        drain(200);
        check_registers();
      end

      // redirect in the cycle of its branch's writeback
      holds = '{3};
      dispatch_block(16, holds, first);
      repeat (10) begin
        plan_writebacks(4);
        step();
      end
      slot_a = 8'(tag_add(first, 3));
      send_writeback(2, slot_a);
      core_hold[slot_a] = 0;
      stimulus.flush_valid = 1'b1;
      stimulus.flush_tag = tag_add(first, 3);
      step();
      repeat (12)
        step();
      check_registers();
      drain(200);
      check_registers();
    endtask

    task read_status(output logic [7:0] status);
      ring_read_idle(8'h02, status);
    endtask

    task test_core_reset();
      logic [7:0] value;
      initialise_registers();
      set_mode(8'h0b);
      write_percent = 80;
      minimum_latency = 2;
      maximum_latency = 8;
      writeback_percent = 80;
      repeat (200) begin
        offer_every_lane();
        step();
      end

      // reset in mid-traffic, lanes offered in every cycle
      stimulus.reset_pin = 1;
      repeat (10) begin
        offer_every_lane();
        step();
      end
      background_mode = 2;
      read_status(value);
      if (value[4] !== 1'b1)
        mismatch("status core domain in reset", "1", $sformatf("%02h", value));
      background_mode = 0;
      repeat (4) begin
        offer_every_lane();
        step();
      end
      stimulus.reset_pin = 0;
      reset_release_cycle = cycle + 3;
      core_forget_window();
      while (!model.mode_ready && cycle - reset_release_cycle < 200) begin
        for (int i = 0; i < 4; i++)
          offer(i, make_meta(1, next_target(), 4'd0), 2, 0);
        step();
      end
      if (!model.mode_ready)
        complain("dispatch_ready did not rise after the core reset");
      repeat (300) begin
        offer_every_lane();
        step();
      end
      ring_read_idle(8'h01, value);
      if (value !== 8'h0b)
        mismatch("mode after core reset", "0b", $sformatf("%02h", value));
      read_status(value);
      if (value[4] !== 1'b0)
        mismatch("status core domain in reset", "0", $sformatf("%02h", value));
      drain(300);
      check_registers();
      check_counters();
    endtask

    task test_ring_reset();
      logic [7:0] value;
      logic [7:0] reply [3];
      int polls;
      initialise_registers();
      set_mode(8'h0a);
      offer_percent = 100;
      repeat (100) begin
        random_traffic();
        step();
      end

      // ring reset with a frame in flight and core traffic running
      ring_busy = 1;
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            ring_send.push_back({1'b1, 8'h00});
            ring_send.push_back({1'b1, 8'h00});
            ring_send.push_back({1'b1, 8'h00});
          end
          repeat (4)
            @(posedge ports.ring_clk);
          model.begin_limit_change(3'd4);
          if (late_model != null)
            late_model.begin_limit_change(3'd4);
          ring_reset_pin = 1;
          ring_reset_request = 1;
          @(posedge ports.ring_clk);
          repeat (6)
            @(posedge ports.ring_clk);
          ring_send.delete();
          ring_reset_pin = 0;
          ring_reset_request = 1;
          @(posedge ports.ring_clk);
          // released after this edge, and bytes sampled from the third edge on are taken
          @(posedge ports.ring_clk);
          @(posedge ports.ring_clk);
          ring_reply.delete();
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h55});
          repeat (6)
            @(posedge ports.ring_clk);
          if (ring_reply.size() != 3 || ring_reply[0] !== 8'h01 || ring_reply[2] !== 8'h48)
            complain($sformatf("ring access in the first cycle after the ring reset returned %0d bytes", ring_reply.size()));
          ring_busy = 0;
        end
        core_background(1);
      join
      background_mode = 1;
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (value[3] && polls < 20);
      repeat (20) begin
        random_traffic();
        step();
      end
      model.end_limit_change();
      if (late_model != null)
        late_model.end_limit_change();
      ring_read_idle(8'h01, value);
      background_mode = 0;
      if (value !== 8'h0c)
        mismatch("mode after ring reset", "0c", $sformatf("%02h", value));
      repeat (300) begin
        random_traffic();
        step();
      end

      // scan mode, resets released
      drive_scan_mode = 1'b1;
      background_mode = 1;
      ring_read_idle(8'h00, value);
      if (value !== 8'h48)
        mismatch("identity in scan mode", "48", $sformatf("%02h", value));
      repeat (50) begin
        random_traffic();
        step();
      end
      background_mode = 0;
      drive_scan_mode = 1'b0;
      drain(300);
      check_registers();
      check_counters();
    endtask

    task ring_raw_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data, logic [7:0] expected [3]);
      logic [7:0] reply [3];
      ring_busy = 1;
      fork
        begin
          ring_frame(header, address, data, reply);
          ring_busy = 0;
        end
        core_background(0);
      join
      for (int k = 0; k < 3; k++)
        if (reply[k] !== expected[k])
          mismatch($sformatf("ring frame %02h %02h %02h byte %0d", header, address, data, k),
                   $sformatf("%02h", expected[k]), $sformatf("%02h", reply[k]));
    endtask

    task test_ring();
      logic [7:0] value;
      logic [7:0] expected [3];
      initialise_registers();
      ring_read_idle(8'h00, value);
      if (value !== 8'h48)
        mismatch("identity", "48", $sformatf("%02h", value));
      ring_read_idle(8'h01, value);
      if (value !== 8'h0c)
        mismatch("mode reset value", "0c", $sformatf("%02h", value));

      // frame handling
      expected = '{8'h0a, 8'h01, 8'h33};
      ring_raw_frame(8'h08, 8'h01, 8'h33, expected);
      expected = '{8'h0e, 8'h01, 8'h33};
      ring_raw_frame(8'h0c, 8'h01, 8'h33, expected);
      expected = '{8'h20, 8'h00, 8'h77};
      ring_raw_frame(8'h30, 8'h00, 8'h77, expected);
      expected = '{8'h01, 8'h00, 8'h77};
      ring_raw_frame(8'h01, 8'h00, 8'h77, expected);
      expected = '{8'h06, 8'h01, 8'h1f};
      ring_raw_frame(8'h06, 8'h01, 8'h1f, expected);
      expected = '{8'h01, 8'h55, 8'h00};
      ring_raw_frame(8'h00, 8'h55, 8'h99, expected);
      expected = '{8'h05, 8'h00, 8'h12};
      ring_raw_frame(8'h04, 8'h00, 8'h12, expected);
      ring_read_idle(8'h00, value);
      if (value !== 8'h48)
        mismatch("identity after a write", "48", $sformatf("%02h", value));

      // a gap inside a frame, then a whole frame
      ring_busy = 1;
      fork
        begin
          ring_reply.delete();
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h01});
          ring_send.push_back({1'b0, 8'h00});
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h00});
          ring_send.push_back({1'b1, 8'h01});
          ring_send.push_back({1'b1, 8'h00});
          repeat (14)
            @(posedge ports.ring_clk);
          if (ring_reply.size() != 8 || ring_reply[4] !== 8'h48 || ring_reply[7] !== 8'h0c)
            complain($sformatf("frames after a gap returned %0d bytes", ring_reply.size()));
          ring_busy = 0;
        end
        core_background(0);
      join

      // unused mode bits read as zero
      set_mode(8'he9);
      set_mode(8'h0c);

      // counters from zero over mixed traffic
      set_mode(8'h1c);
      check_counters();
      set_mode(8'h0c);
      default_traffic();
      fault_permille = 10;
      redirect_permille = 10;
      repeat (500) begin
        random_traffic();
        step();
      end
      drain(400);
      check_counters();

      // A snapshot in traffic holds the counters of the cycles just after its request, which the two-flop
      // synchronizer delays by at most three core cycles. Later values mean the word was taken after the acknowledge.
      background_mode = 2;
      snapshot_started = 0;
      dispatched_trace.delete();
      ring_write_idle(8'h02, 8'h01);
      begin
        int polls = 0;
        do begin
          read_status(value);
          polls++;
        end while (!(value[1] && !value[0]) && polls < 20);
      end
      begin
        logic [31:0] counter;
        for (int b = 0; b < 4; b++) begin
          ring_read_idle(8'(8'h10 + b), value);
          counter[8 * b +: 8] = value;
        end
        if (!snapshot_started || !dispatched_trace.exists(snapshot_cycle - 1) || !dispatched_trace.exists(snapshot_cycle + 6))
          complain("snapshot in traffic was not traced");
        else if (counter < dispatched_trace[snapshot_cycle - 1] || counter > dispatched_trace[snapshot_cycle + 6])
          mismatch("counter 0 of a snapshot in traffic",
                   $sformatf("%0d to %0d", dispatched_trace[snapshot_cycle - 1], dispatched_trace[snapshot_cycle + 6]),
                   $sformatf("%0d", counter));
      end
      background_mode = 0;
      dispatched_trace.delete();
      drain(400);
      check_counters();

      // counters stop with enable clear
      set_mode(8'h04);
      repeat (200) begin
        random_traffic();
        step();
      end
      drain(400);
      check_counters();
      set_mode(8'h0c);

      // snapshot requested while the core is in reset loads zeros
      stimulus.reset_pin = 1;
      idle(12);
      snapshot_started = 0;
      ring_write_idle(8'h02, 8'h01);
      begin
        int polls = 0;
        do begin
          read_status(value);
          polls++;
        end while (!(value[1] && !value[0]) && polls < 20);
      end
      if (value[2:0] !== 3'b110)
        mismatch("status after a snapshot during a core reset", "complete and overlap", $sformatf("%02h", value));
      for (int k = 0; k < 32; k++)
        ring.buffer[k] = '0;
      ring.buffer_known = 1;
      for (int k = 0; k < 32; k++)
        ring_read_idle(8'(8'h10 + k), value);
      stimulus.reset_pin = 0;
      release_core_reset();

      // snapshot overlapping a core reset
      snapshot_started = 0;
      ring_write_idle(8'h02, 8'h01);
      stimulus.reset_pin = 1;
      idle(40);
      stimulus.reset_pin = 0;
      release_core_reset();
      begin
        int polls = 0;
        do begin
          read_status(value);
          polls++;
        end while (!(value[1] && !value[0]) && polls < 20);
      end
      if (value[2:0] !== 3'b110)
        mismatch("status after a snapshot across a core reset", "complete and overlap", $sformatf("%02h", value));
      initialise_registers();
      check_counters();
    endtask

    task test_operand();
      logic [8:0] first;
      idle(20);
      initialise_registers();
      for (int r = 0; r < REGISTERS; r++) begin
        for (int p = 0; p < 4; p++)
          select_register(p, (r + 9 * p) % REGISTERS);
        step();
        step();
      end

      // same-cycle write and read, then the write seen without a new select
      for (int n = 0; n < 40; n++) begin
        int target = $urandom_range(REGISTERS - 1);
        first = core_tail;
        while (1) begin
          bit taken = ports.dispatch_ready === 1'b1;
          offer(0, make_meta(1, 5'(target), 4'd0), 2, 1);
          step();
          if (taken)
            break;
        end
        step();
        step();
        core_hold[first[7:0]] = 0;
        send_writeback($urandom_range(3), first[7:0]);
        select_register(n % 4, target);
        step();
        step();
        step();
      end
      default_traffic();
      select_percent = 30;
      repeat (400) begin
        random_traffic();
        step();
      end
      drain(300);

      // a core reset clears the selects
      stimulus.reset_pin = 1;
      idle(10);
      stimulus.reset_pin = 0;
      release_core_reset();
      idle(10);
      check_registers();
    endtask

    task test_random();
      default_traffic();
      initialise_registers();
      fault_permille = 6;
      redirect_permille = 12;
      offer_percent = 70;
      for (int n = 0; n < 4000; n++) begin
        random_traffic();
        step();
        if (n % 1000 == 999) begin
          logic [7:0] value;
          background_mode = 1;
          ring_read_idle(8'h00, value);
          background_mode = 0;
        end
      end
      drain(400);
      check_registers();
      check_counters();
    endtask

    task run();
      model = new();
      late_model = new();
      late_model.guard_late = 1;
      strict_ready = 0;
      ring = new();
      errors = 0;
      cycle = 0;
      checking = 0;
      check_rules = 1;
      check_precise = 1;
      ring_checking = 0;
      ring_reset_request = 0;
      ring_busy = 0;
      background_mode = 0;
      instructions = 0;
      retired_total = 0;
      readback_group = -1;
      cautious_cycles = 0;
      snapshot_started = 0;
      ring_reset_pin = 0;
      walk_was_active = 0;
      core_walking = 0;
      core_fault_walk = 0;
      for (int k = 0; k < 32; k++)
        holding_word[k] = '0;
      for (int s = 0; s < DEPTH; s++) begin
        core_live[s] = 0;
        core_done[s] = 0;
        core_hold[s] = 0;
        core_tag[s] = '0;
        core_meta[s] = '0;
        core_due[s] = 0;
        core_undone[s] = 0;
      end
      default_traffic();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      debug = $test$plusargs("debug");
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      $display("history_unit_tb test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      start_up();
      case (test_name)
        "workload": test_workload();
        "walk": test_walk();
        "collision": test_collision();
        "nested": test_nested();
        "fault": test_fault();
        "rules": test_rules();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "ring": test_ring();
        "operand": test_operand();
        "random": test_random();
        default: complain($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function new(virtual history_unit_ports bench_ports);
      ports = bench_ports;
      period_ns = 1.176;
      void'($value$plusargs("period_ns=%f", period_ns));
    endfunction

  endclass

endpackage
