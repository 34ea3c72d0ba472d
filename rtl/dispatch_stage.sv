module dispatch_stage #(
  parameter int HISTORY_DEPTH = 192
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         early_reset,
  input  logic         mode_ready,
  input  logic [3:0]   dispatch_valid,
  input  logic [255:0] dispatch_meta,
  output logic         dispatch_ready,
  input  logic         flush_valid,
  input  logic         fault_raise,
  input  logic         walk_block,
  input  logic         tail_load,
  input  logic [8:0]   tail_value,
  input  logic [8:0]   head,
  input  logic [19:0]  queue_count,
  input  logic [3:0]   capture_valid,
  input  logic [7:0]   capture_bank,
  input  logic [27:0]  unwritten_count,
  input  logic [11:0]  written_count,
  output logic [8:0]   tail,
  output logic [8:0]   occupancy,
  output logic [3:0]   allocate,
  output logic [23:0]  allocate_row,
  output logic [3:0]   allocate_fault,
  output logic [3:0]   allocate_writes,
  output logic [255:0] allocate_meta,
  output logic [2:0]   dispatched_count,
  output logic         dispatch_stall
);

  localparam int ROWS = HISTORY_DEPTH / 4;

  logic [3:0]      lane_valid;
  logic [3:0][63:0] lane_meta;
  logic [3:0][1:0] lane_offset;
  logic [2:0]      lane_count;
  logic [1:0]      tail_lane;
  logic [5:0]      tail_row;
  logic [5:0]      next_row;
  logic [3:0]      same_row;
  logic [8:0]      tail_sum;
  logic [8:0]      tail_next;
  logic [3:0][3:0] bank_lane;
  logic            window_room;
  logic [3:0]      queue_room;
  logic            ready_next;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dispatch_valid & {4{dispatch_ready && !flush_valid && !fault_raise}};
    end
  end

  // metadata is used only under its lane valid bit
  always_ff @(posedge clk) begin
    lane_meta <= dispatch_meta;
  end

  // slot offset of each lane among the valid lanes below it
  assign lane_offset[0] = 2'd0;
  assign lane_offset[1] = 2'(lane_valid[0]);
  assign lane_offset[2] = 2'(lane_valid[0]) + 2'(lane_valid[1]);
  assign lane_offset[3] = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(lane_valid[2]);
  assign lane_count = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);

  assign tail_lane = tail[1:0];
  assign tail_row = tail[7:2];
  assign next_row = (tail_row == 6'(ROWS - 1)) ? 6'd0 : tail_row + 6'd1;

  // banks below the tail lane are already in the next row
  assign same_row = 4'b1111 << tail_lane;

  // rotation of lanes onto banks
  for (genvar bank = 0; bank < 4; bank++) begin : rotate
    for (genvar lane = 0; lane < 4; lane++) begin : pick
      assign bank_lane[bank][lane] = lane_valid[lane] && (tail_lane + lane_offset[lane] == 2'(bank));
    end

    assign allocate[bank] = |bank_lane[bank];
    assign allocate_row[6*bank +: 6] = same_row[bank] ? tail_row : next_row;

    always_comb begin
      allocate_meta[64*bank +: 64] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        allocate_meta[64*bank +: 64] |= lane_meta[lane] & {64{bank_lane[bank][lane]}};
      end
    end

    assign allocate_fault[bank] = |allocate_meta[64*bank +: 4];
    assign allocate_writes[bank] = allocate_meta[64*bank + 4];
  end

  // tail
  assign tail_sum = {1'b0, tail[7:0]} + 9'(lane_count);
  assign tail_next = (tail_sum >= 9'(HISTORY_DEPTH)) ? {!tail[8], 8'(tail_sum - 9'(HISTORY_DEPTH))} : {tail[8], tail_sum[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (tail_load) begin
      tail <= tail_value;
    end else begin
      tail <= tail_next;
    end
  end

  // window room for every lane that can still arrive before dispatch_ready falls
  assign occupancy = (tail[8] == head[8]) ? {1'b0, tail[7:0]} - {1'b0, head[7:0]} : {1'b0, tail[7:0]} + 9'(HISTORY_DEPTH) - {1'b0, head[7:0]};
  assign window_room = occupancy <= 9'(HISTORY_DEPTH - 12);

  // overflow bound per bank, max(x, 2) + ceil(p / 2) <= 16 taken as
  // 2 max(x, 2) + p <= 32, where p is the unwritten count less the writebacks
  // of the last edge
  for (genvar bank = 0; bank < 4; bank++) begin : bound
    logic [3:0] capture_hit;
    logic [4:0] held;
    logic [4:0] held_floor;
    logic [7:0] load;

    for (genvar port = 0; port < 4; port++) begin : port_hit
      assign capture_hit[port] = capture_valid[port] && capture_bank[2*port +: 2] == 2'(bank);
    end

    assign held = queue_count[5*bank +: 5] + 5'(capture_hit[0]) + 5'(capture_hit[1]) + 5'(capture_hit[2]) + 5'(capture_hit[3]);
    assign held_floor = (held < 5'd2) ? 5'd2 : held;
    assign load = {2'b00, held_floor, 1'b0} + 8'(unwritten_count[7*bank +: 7]);
    assign queue_room[bank] = load <= 8'd32 + 8'(written_count[3*bank +: 3]);
  end

  // ready
  assign ready_next = window_room && (&queue_room) && mode_ready && !walk_block && !flush_valid && !fault_raise && !early_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_ready <= ready_next;
    end
  end

  // events, without the lanes dropped at a flush
  assign dispatched_count = (dispatch_ready && !flush_valid && !fault_raise) ? 3'(dispatch_valid[0]) + 3'(dispatch_valid[1]) + 3'(dispatch_valid[2]) + 3'(dispatch_valid[3]) : 3'd0;
  assign dispatch_stall = |dispatch_valid && !dispatch_ready;

endmodule
