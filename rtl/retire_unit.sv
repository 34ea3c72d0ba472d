module retire_unit #(
  parameter int HISTORY_DEPTH = 192
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   retire_limit,
  input  logic         flush_valid,
  input  logic         walk_busy,
  input  logic         walk_active,
  output logic [8:0]   head,
  input  logic [8:0]   occupancy,
  output logic [23:0]  retire_row,
  input  logic [3:0]   head_done,
  input  logic [3:0]   head_pending,
  input  logic [3:0]   head_fault,
  output logic [2:0]   retired_count,
  output logic [2:0]   retire_count,
  output logic [3:0]   head_read_enable,
  output logic [5:0]   head_read_row,
  input  logic [255:0] meta_read_data,
  output logic         fault_raise,
  output logic         flush_request_valid,
  output logic [8:0]   flush_request_tag,
  output logic [63:0]  flush_request_meta
);

  localparam int ROWS = HISTORY_DEPTH / 4;

  logic [1:0]      head_lane;
  logic [5:0]      head_row;
  logic [5:0]      next_row;
  logic [3:0]      same_row;
  logic [3:0]      retirable;
  logic [3:0]      in_order;
  logic [3:0]      in_window;
  logic [2:0]      limit;
  logic [3:0]      allowed;
  logic [3:0]      free_slot;
  logic            retire_hold;
  logic [2:0]      free_count;
  logic [8:0]      head_sum;
  logic [8:0]      head_next;
  logic            head_settled;
  logic [63:0]     head_meta;

  assign head_lane = head[1:0];
  assign head_row = head[7:2];
  assign next_row = (head_row == 6'(ROWS - 1)) ? 6'd0 : head_row + 6'd1;

  // banks below the head lane are already in the next row
  assign same_row = 4'b1111 << head_lane;

  for (genvar bank = 0; bank < 4; bank++) begin : rows
    assign retire_row[6*bank +: 6] = same_row[bank] ? head_row : next_row;
  end

  // done, captured and without fault
  assign retirable = head_done & ~head_pending;
  assign in_window = {occupancy > 9'd3, occupancy > 9'd2, occupancy > 9'd1, occupancy != 9'd0};

  // slots in age order from the head
  for (genvar k = 0; k < 4; k++) begin : age_order
    assign in_order[k] = retirable[2'(head_lane + 2'(k))] && in_window[k];
  end

  // width limit; 0 and 5 to 7 mean four
  assign limit = (retire_limit == 3'd0 || retire_limit > 3'd4) ? 3'd4 : retire_limit;
  assign allowed = {limit > 3'd3, limit > 3'd2, limit > 3'd1, 1'b1};

  // retirement stops from the edge that samples a flush until the walk ends;
  // the late flush input only clears the result
  assign retire_hold = fault_raise || walk_busy;

  assign free_slot[0] = in_order[0] && allowed[0] && !retire_hold;
  assign free_slot[1] = free_slot[0] && in_order[1] && allowed[1];
  assign free_slot[2] = free_slot[1] && in_order[2] && allowed[2];
  assign free_slot[3] = free_slot[2] && in_order[3] && allowed[3];

  assign free_count = 3'(free_slot[0]) + 3'(free_slot[1]) + 3'(free_slot[2]) + 3'(free_slot[3]);
  assign retired_count = flush_valid ? 3'd0 : free_count;

  // head
  assign head_sum = {1'b0, head[7:0]} + 9'(free_count);
  assign head_next = (head_sum >= 9'(HISTORY_DEPTH)) ? {!head[8], 8'(head_sum - 9'(HISTORY_DEPTH))} : {head[8], head_sum[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      retire_count <= '0;
    end else begin
      if (!flush_valid) begin
        head <= head_next;
      end
      retire_count <= retired_count;
    end
  end

  // metadata read of the head slot while the walk leaves the port free
  assign head_read_row = head_row;

  for (genvar bank = 0; bank < 4; bank++) begin : head_read
    assign head_read_enable[bank] = !walk_active && head_lane == 2'(bank);
  end

  // the read sampled with the fault bit already set returns the written word; it
  // counts only at an edge that allows retirement, so a flush or a walk delays the raise
  always_ff @(posedge clk) begin
    if (rst) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= !flush_valid && !retire_hold && head_fault[head_lane] && in_window[0];
    end
  end

  assign head_meta = meta_read_data[64*head_lane +: 64];

  // fault at the head; it wins over a redirect in the same cycle
  assign fault_raise = head_settled && head_fault[head_lane] && in_window[0] && !walk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request_valid <= 1'b0;
      flush_request_tag <= '0;
      flush_request_meta <= '0;
    end else begin
      flush_request_valid <= fault_raise;
      if (fault_raise) begin
        flush_request_tag <= head;
        flush_request_meta <= head_meta;
      end
    end
  end

endmodule
