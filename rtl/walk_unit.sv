module walk_unit #(
  parameter int HISTORY_DEPTH = 192
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         flush_valid,
  input  logic [8:0]   flush_tag,
  input  logic         fault_raise,
  input  logic [8:0]   fault_tag,
  input  logic [8:0]   tail,
  input  logic [3:0]   writeback_valid,
  output logic         writeback_drop,
  output logic [5:0]   walk_row,
  output logic [3:0]   undo,
  input  logic [3:0]   walk_pending,
  input  logic [3:0]   walk_wrote,
  input  logic [3:0]   walk_way,
  output logic [3:0]   meta_read_enable,
  output logic [7:0]   capture_read_enable,
  input  logic [255:0] meta_read_data,
  input  logic [511:0] capture_read_data,
  output logic [3:0]   restore_valid,
  output logic [19:0]  restore_target,
  output logic [255:0] restore_data,
  output logic         tail_load,
  output logic [8:0]   tail_value,
  output logic         walk_busy,
  output logic         walk_block,
  output logic         walk_active,
  output logic         walk_port,
  output logic         walk_counted,
  output logic         redirect
);

  localparam int ROWS = HISTORY_DEPTH / 4;

  logic            request_valid;
  logic            request_fault;
  logic [8:0]      request_boundary;
  logic [8:0]      boundary;
  logic            fault_walk;
  logic [8:0]      remaining;
  logic [5:0]      cursor_row;
  logic [1:0]      cursor_lane;
  logic            primed;
  logic            walk_ended;
  logic [2:0]      stage_valid;
  logic [3:0]      group_write;
  logic [3:0]      group_way;
  logic [3:0]      read_enable_held;
  logic [3:0][4:0] read_register;
  logic [3:0][63:0] read_value;
  logic [3:0]      restore_enable;
  logic [3:0][4:0] restore_register;
  logic [3:0][63:0] restore_value;

  logic [8:0]      request_next;
  logic            running;
  logic            accept;
  logic            start;
  logic [8:0]      added;
  logic            stall;
  logic            stage_clock;
  logic [3:0]      lane_mask;
  logic [3:0]      mask;
  logic [2:0]      lane_span;
  logic            short_group;
  logic [2:0]      taken;
  logic            guard;
  logic            issue_ready;
  logic            issue;
  logic [8:0]      remaining_now;
  logic [8:0]      remaining_issued;
  logic            active_held;
  logic            active_issued;
  logic [8:0]      remaining_next;
  logic [2:0]      stage_valid_next;
  logic            active_next;
  logic [5:0]      previous_row;
  logic [5:0]      tail_previous_row;

  // flush sample (E0)
  assign request_next = fault_raise ? fault_tag : increment(flush_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_fault <= 1'b0;
      request_boundary <= '0;
    end else begin
      request_valid <= fault_raise || (flush_valid && !fault_walk);
      request_fault <= fault_raise;
      request_boundary <= request_next;
    end
  end

  // an older redirect extends a running walk, a younger one is ignored; a walk
  // that ended at the sampling edge still counts as running, and its cursor
  // already stands at the slot below the old flush point
  assign running = walk_active || walk_ended;
  assign accept = request_valid && (!running || !at_or_after(request_boundary, boundary));
  assign start = accept && !running;
  assign added = distance(running ? boundary : tail, request_boundary);

  assign tail_load = accept;
  assign tail_value = request_boundary;
  assign redirect = accept && !request_fault;

  // a fault undoes the whole window, so every writeback sampled from E1 until
  // its walk ends is for an undone slot and is dropped without a tag compare.
  // A redirect's undone slots get no writeback after the redirect's cycle.
  // A redirect sampled in those edges names an undone slot and is ignored.
  assign writeback_drop = fault_walk;

  // slots left to read; an extension counts from the cycle that accepts it, so a
  // row read in that cycle already takes the new flush point
  assign remaining_now = remaining + (accept ? added : 9'd0);

  // group at the cursor, youngest lane down to the boundary
  assign short_group = remaining_now < 9'd4;
  assign lane_span = 3'(cursor_lane) + 3'd1;

  assign lane_mask = 4'b1111 >> (2'd3 - cursor_lane);

  for (genvar k = 0; k < 4; k++) begin : group_mask
    assign mask[k] = lane_mask[k] && (!short_group || 3'(cursor_lane - 2'(k)) < remaining_now[2:0]);
  end

  assign taken = (short_group && remaining_now[2:0] < lane_span) ? remaining_now[2:0] : lane_span;

  // a group is read only when no slot of its row has a capture in flight
  assign guard = !(|walk_pending);

  // a kept writeback holds the whole walk for the cycle; it arrives late, so it
  // only selects between the next states with and without a read
  assign stall = |writeback_valid && !fault_walk;
  assign issue_ready = remaining_now != 9'd0 && guard && primed;
  assign issue = issue_ready && !stall;

  assign walk_row = cursor_row;
  assign undo = mask & {4{issue}};

  for (genvar k = 0; k < 4; k++) begin : read_enable
    assign meta_read_enable[k] = undo[k] && walk_wrote[k];
    assign capture_read_enable[2*k] = undo[k] && walk_wrote[k] && !walk_way[k];
    assign capture_read_enable[2*k + 1] = undo[k] && walk_wrote[k] && walk_way[k];
  end

  // walk state
  assign remaining_issued = remaining_now - (issue_ready ? 9'(taken) : 9'd0);
  assign active_held = remaining_now != 9'd0 || stage_valid != 3'd0;
  assign active_issued = remaining_issued != 9'd0 || stage_valid[1:0] != 2'd0 || issue_ready;

  assign remaining_next = stall ? remaining_now : remaining_issued;
  assign stage_valid_next = stall ? stage_valid : {stage_valid[1:0], issue_ready};
  assign active_next = stall ? active_held : active_issued;

  assign previous_row = (cursor_row == 6'd0) ? 6'(ROWS - 1) : cursor_row - 6'd1;
  assign tail_previous_row = (tail[7:2] == 6'd0) ? 6'(ROWS - 1) : tail[7:2] - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_ended <= 1'b0;
      primed <= 1'b0;
      boundary <= '0;
      fault_walk <= 1'b0;
      remaining <= '0;
      cursor_row <= '0;
      cursor_lane <= '0;
      stage_valid <= '0;
      group_write <= '0;
      group_way <= '0;
    end else begin
      walk_active <= active_next;
      walk_ended <= (walk_active || start) && !active_next;
      primed <= (active_next || walk_active || start) && (primed || !stall);
      remaining <= remaining_next;
      stage_valid <= stage_valid_next;
      fault_walk <= fault_raise || (fault_walk && active_next);

      if (accept) begin
        boundary <= request_boundary;
      end

      if (start) begin
        cursor_lane <= tail[1:0] - 2'd1;
        cursor_row <= (tail[1:0] == 2'd0) ? tail_previous_row : tail[7:2];
      end else if (issue) begin
        cursor_lane <= cursor_lane - 2'(taken);
        cursor_row <= (taken == lane_span) ? previous_row : cursor_row;
      end

      if (issue) begin
        group_write <= mask & walk_wrote;
        group_way <= walk_way;
      end
    end
  end

  // read data registers (E3) and restore registers (E4), clocked in cycles
  // without writebacks; lane k drives write port 3 - k so the oldest slot of a
  // group wins
  clock_gate stage_gate (
    .clk         (clk),
    .enable      (!stall || rst),
    .test_enable (scan_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      read_enable_held <= '0;
      read_register <= '0;
      restore_enable <= '0;
      restore_register <= '0;
    end else begin
      read_enable_held <= group_write & {4{stage_valid[0]}};
      for (int k = 0; k < 4; k++) begin
        read_register[k] <= meta_read_data[64*k + 5 +: 5];
      end
      restore_enable <= read_enable_held;
      restore_register <= read_register;
    end
  end

  // old values are used only under their restore enables
  always_ff @(posedge stage_clock) begin
    for (int k = 0; k < 4; k++) begin
      read_value[k] <= group_way[k] ? capture_read_data[128*k + 64 +: 64] : capture_read_data[128*k +: 64];
    end
    restore_value <= read_value;
  end

  for (genvar k = 0; k < 4; k++) begin : restore_port
    assign restore_valid[3 - k] = stage_valid[2] && restore_enable[k];
    assign restore_target[5*(3 - k) +: 5] = restore_register[k];
    assign restore_data[64*(3 - k) +: 64] = restore_value[k];
  end

  // the metadata read port serves the walk, also in the cycle after an end-edge extension
  assign walk_port = walk_active || (walk_ended && accept);

  assign walk_busy = accept || walk_active;
  assign walk_counted = accept || walk_active;
  assign walk_block = active_next;

  function automatic logic [8:0] increment(input logic [8:0] tag);
    if (tag[7:0] == 8'(HISTORY_DEPTH - 1)) begin
      return {!tag[8], 8'd0};
    end
    return {tag[8], tag[7:0] + 8'd1};
  endfunction

  // tag in the window at or after the mark
  function automatic logic at_or_after(input logic [8:0] tag, input logic [8:0] mark);
    return (tag[8] ^ mark[8]) ^ (tag[7:0] >= mark[7:0]);
  endfunction

  // slots from older up to younger, younger excluded
  function automatic logic [8:0] distance(input logic [8:0] younger, input logic [8:0] older);
    if (younger[8] == older[8]) begin
      return {1'b0, younger[7:0]} - {1'b0, older[7:0]};
    end
    return {1'b0, younger[7:0]} + 9'(HISTORY_DEPTH) - {1'b0, older[7:0]};
  endfunction

endmodule
