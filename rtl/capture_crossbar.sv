module capture_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic [3:0]   capture_valid,
  input  logic [31:0]  capture_slot,
  input  logic [255:0] capture_data,
  output logic [7:0]   store_enable,
  output logic [47:0]  store_row,
  output logic [511:0] store_data,
  output logic [4:0]   queue_total,
  output logic [19:0]  queue_count,
  output logic [2:0]   collision_count,
  input  logic [23:0]  retire_row,
  output logic [3:0]   retire_pending,
  input  logic [5:0]   walk_row,
  output logic [3:0]   walk_pending
);

  logic [3:0][63:0] held_data;
  logic [3:0][1:0]  capture_bank;
  logic [3:0][5:0]  capture_row;
  logic [3:0][1:0]  capture_order;
  logic [3:0][3:0]  bank_capture;
  logic [3:0]       bank_queued;
  logic [3:0]       bank_queued_two;
  logic [3:0]       capture_stored;
  logic [7:0]       drain_count;
  logic [19:0]      bank_count;
  logic [23:0]      oldest_row;
  logic [255:0]     oldest_data;
  logic [23:0]      second_row;
  logic [255:0]     second_data;
  logic [3:0]       capture_queued;
  logic [3:0][1:0]  queue_order;
  logic [2:0]       enqueue_valid;
  logic [5:0]       enqueue_bank;
  logic [17:0]      enqueue_row;
  logic [191:0]     enqueue_data;
  logic [3:0]       queue_walk_pending;
  logic [3:0]       capture_walk_pending;
  logic [3:0]       queue_retire_pending;
  logic [3:0]       capture_retire_pending;

  // capture data registers
  // no reset: a value is used only under its capture valid bit, and a reset
  // gate here would sit on the end of the capture read path
  always_ff @(posedge clk) begin
    held_data <= capture_data;
  end

  // order of each capture among the captures of its bank
  for (genvar port = 0; port < 4; port++) begin : capture_position
    assign capture_bank[port] = capture_slot[8*port +: 2];
    assign capture_row[port] = capture_slot[8*port + 2 +: 6];

    always_comb begin
      capture_order[port] = '0;
      for (int lower = 0; lower < port; lower++) begin
        capture_order[port] += 2'(capture_valid[lower] && capture_bank[lower] == capture_bank[port]);
      end
    end
  end

  // way 0 takes the oldest queued entry, else the first capture; way 1 the next in line
  for (genvar bank = 0; bank < 4; bank++) begin : bank_ports
    logic [63:0] first_data;
    logic [5:0]  first_row;
    logic [63:0] second_capture_data;
    logic [5:0]  second_capture_row;
    logic        any_capture;
    logic        two_captures;

    for (genvar port = 0; port < 4; port++) begin : match
      assign bank_capture[bank][port] = capture_valid[port] && capture_bank[port] == 2'(bank);
    end

    always_comb begin
      first_data = '0;
      first_row = '0;
      second_capture_data = '0;
      second_capture_row = '0;
      for (int port = 0; port < 4; port++) begin
        if (bank_capture[bank][port] && capture_order[port] == 2'd0) begin
          first_data |= held_data[port];
          first_row |= capture_row[port];
        end
        if (bank_capture[bank][port] && capture_order[port] == 2'd1) begin
          second_capture_data |= held_data[port];
          second_capture_row |= capture_row[port];
        end
      end
    end

    assign any_capture = |bank_capture[bank];
    assign two_captures = |(bank_capture[bank] & {capture_order[3] != 2'd0, capture_order[2] != 2'd0, capture_order[1] != 2'd0, 1'b0});
    assign bank_queued[bank] = bank_count[5*bank +: 5] != 5'd0;
    assign bank_queued_two[bank] = bank_count[5*bank +: 5] > 5'd1;

    assign drain_count[2*bank +: 2] = !bank_queued[bank] ? 2'd0 : (!any_capture && bank_queued_two[bank]) ? 2'd2 : 2'd1;

    assign store_enable[2*bank] = bank_queued[bank] || any_capture;
    assign store_row[12*bank +: 6] = bank_queued[bank] ? oldest_row[6*bank +: 6] : first_row;
    assign store_data[128*bank +: 64] = bank_queued[bank] ? oldest_data[64*bank +: 64] : first_data;

    assign store_enable[2*bank + 1] = bank_queued[bank] ? (any_capture || bank_queued_two[bank]) : two_captures;
    assign store_row[12*bank + 6 +: 6] = !bank_queued[bank] ? second_capture_row : any_capture ? first_row : second_row[6*bank +: 6];
    assign store_data[128*bank + 64 +: 64] = !bank_queued[bank] ? second_capture_data : any_capture ? first_data : second_data[64*bank +: 64];
  end

  // captures left over enter the queue in port order
  for (genvar port = 0; port < 4; port++) begin : leftover
    assign capture_stored[port] = bank_queued[capture_bank[port]] ? capture_order[port] == 2'd0 : capture_order[port] < 2'd2;
    assign capture_queued[port] = capture_valid[port] && !capture_stored[port];
  end

  assign queue_order[0] = 2'd0;
  assign queue_order[1] = 2'(capture_queued[0]);
  assign queue_order[2] = 2'(capture_queued[0]) + 2'(capture_queued[1]);
  assign queue_order[3] = 2'(capture_queued[0]) + 2'(capture_queued[1]) + 2'(capture_queued[2]);

  for (genvar n = 0; n < 3; n++) begin : enqueue_bus
    always_comb begin
      enqueue_valid[n] = 1'b0;
      enqueue_bank[2*n +: 2] = '0;
      enqueue_row[6*n +: 6] = '0;
      enqueue_data[64*n +: 64] = '0;
      for (int port = 0; port < 4; port++) begin
        if (capture_queued[port] && queue_order[port] == 2'(n)) begin
          enqueue_valid[n] = 1'b1;
          enqueue_bank[2*n +: 2] |= capture_bank[port];
          enqueue_row[6*n +: 6] |= capture_row[port];
          enqueue_data[64*n +: 64] |= held_data[port];
        end
      end
    end
  end

  assign collision_count = 3'(capture_queued[0]) + 3'(capture_queued[1]) + 3'(capture_queued[2]) + 3'(capture_queued[3]);

  // captures still in the capture registers are pending too
  always_comb begin
    capture_walk_pending = '0;
    capture_retire_pending = '0;
    for (int port = 0; port < 4; port++) begin
      capture_walk_pending |= {4{capture_valid[port] && capture_row[port] == walk_row}} & (4'd1 << capture_bank[port]);
      capture_retire_pending |= {4{capture_valid[port] && capture_row[port] == retire_row[6*capture_bank[port] +: 6]}} & (4'd1 << capture_bank[port]);
    end
  end

  assign walk_pending = queue_walk_pending | capture_walk_pending;
  assign queue_count = bank_count;
  assign retire_pending = queue_retire_pending | capture_retire_pending;

  overflow_queue queue (
    .clk            (clk),
    .rst            (rst),
    .scan_enable    (scan_enable),
    .enqueue_valid  (enqueue_valid),
    .enqueue_bank   (enqueue_bank),
    .enqueue_row    (enqueue_row),
    .enqueue_data   (enqueue_data),
    .drain_count    (drain_count),
    .bank_count     (bank_count),
    .total_count    (queue_total),
    .oldest_row     (oldest_row),
    .oldest_data    (oldest_data),
    .second_row     (second_row),
    .second_data    (second_data),
    .retire_row     (retire_row),
    .retire_pending (queue_retire_pending),
    .walk_row       (walk_row),
    .walk_pending   (queue_walk_pending)
  );

endmodule
