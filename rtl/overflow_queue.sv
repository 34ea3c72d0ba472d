module overflow_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic [2:0]   enqueue_valid,
  input  logic [5:0]   enqueue_bank,
  input  logic [17:0]  enqueue_row,
  input  logic [191:0] enqueue_data,
  input  logic [7:0]   drain_count,
  output logic [19:0]  bank_count,
  output logic [4:0]   total_count,
  output logic [23:0]  oldest_row,
  output logic [255:0] oldest_data,
  output logic [23:0]  second_row,
  output logic [255:0] second_data,
  input  logic [23:0]  retire_row,
  output logic [3:0]   retire_pending,
  input  logic [5:0]   walk_row,
  output logic [3:0]   walk_pending
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][3:0]   rank;
  logic [ENTRIES-1:0][1:0]   bank;
  logic [ENTRIES-1:0][5:0]   row;
  logic [ENTRIES-1:0][63:0]  data;
  logic [ENTRIES-1:0][3:0]   bank_line;

  logic [3:0][4:0]           count;
  logic [ENTRIES-1:0][1:0]   entry_drain;
  logic [ENTRIES-1:0]        drained;
  logic [ENTRIES-1:0]        free;
  logic [2:0][ENTRIES-1:0]   free_pick;
  logic [2:0][ENTRIES-1:0]   take;
  logic [2:0][3:0]           enqueue_rank;
  logic [3:0][1:0]           enqueue_per_bank;
  logic [3:0][4:0]           count_next;
  logic [5:0]                total_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : entry_bank
    assign bank_line[i] = {4{valid[i]}} & (4'd1 << bank[i]);
  end

  // entries leaving this cycle, oldest first within their bank
  for (genvar i = 0; i < ENTRIES; i++) begin : drain_select
    assign entry_drain[i] = drain_count[2*bank[i] +: 2];
    assign drained[i] = valid[i] && 4'(entry_drain[i]) > rank[i];
    assign free[i] = !valid[i] || drained[i];
  end

  // free entries in index order, one per enqueue
  assign free_pick[0] = free & ~(free - 16'd1);
  assign free_pick[1] = (free & ~free_pick[0]) & ~((free & ~free_pick[0]) - 16'd1);
  assign free_pick[2] = (free & ~free_pick[0] & ~free_pick[1]) & ~((free & ~free_pick[0] & ~free_pick[1]) - 16'd1);

  for (genvar n = 0; n < 3; n++) begin : enqueue_position
    assign take[n] = free_pick[n] & {ENTRIES{enqueue_valid[n]}};

    always_comb begin
      enqueue_rank[n] = 4'(count[enqueue_bank[2*n +: 2]]) - 4'(drain_count[2*enqueue_bank[2*n +: 2] +: 2]);
      for (int older = 0; older < n; older++) begin
        enqueue_rank[n] += 4'(enqueue_valid[older] && enqueue_bank[2*older +: 2] == enqueue_bank[2*n +: 2]);
      end
    end
  end

  // entries; the payload of a free entry is clocked in every cycle that
  // enqueues. The take decode is too late for a gate enable, and the payload of
  // a free entry is never read, so loading zero into those left untaken is harmless.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        write;
    logic        payload_load;
    logic        entry_clock;
    logic [3:0]  new_rank;
    logic [1:0]  payload_bank;
    logic [5:0]  payload_row;
    logic [63:0] payload_data;

    assign write = take[0][i] || take[1][i] || take[2][i];
    assign new_rank = (enqueue_rank[0] & {4{take[0][i]}}) | (enqueue_rank[1] & {4{take[1][i]}}) | (enqueue_rank[2] & {4{take[2][i]}});

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
        rank[i] <= '0;
      end else if (write) begin
        valid[i] <= 1'b1;
        rank[i] <= new_rank;
      end else if (drained[i]) begin
        valid[i] <= 1'b0;
      end else begin
        rank[i] <= rank[i] - 4'(entry_drain[i]);
      end
    end

    assign payload_load = free[i] && enqueue_valid[0];

    always_ff @(posedge clk) begin
      assert (!write || payload_load);
    end

    clock_gate payload_gate (
      .clk         (clk),
      .enable      (payload_load || rst),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        payload_bank <= '0;
        payload_row <= '0;
      end else begin
        payload_bank <= (enqueue_bank[1:0] & {2{take[0][i]}}) | (enqueue_bank[3:2] & {2{take[1][i]}}) | (enqueue_bank[5:4] & {2{take[2][i]}});
        payload_row <= (enqueue_row[5:0] & {6{take[0][i]}}) | (enqueue_row[11:6] & {6{take[1][i]}}) | (enqueue_row[17:12] & {6{take[2][i]}});
      end
    end

    // the value is read only under the entry's valid bit
    always_ff @(posedge entry_clock) begin
      payload_data <= (enqueue_data[63:0] & {64{take[0][i]}}) | (enqueue_data[127:64] & {64{take[1][i]}}) | (enqueue_data[191:128] & {64{take[2][i]}});
    end

    assign bank[i] = payload_bank;
    assign row[i] = payload_row;
    assign data[i] = payload_data;
  end

  // per-bank occupancy
  for (genvar b = 0; b < 4; b++) begin : occupancy
    always_comb begin
      enqueue_per_bank[b] = '0;
      for (int n = 0; n < 3; n++) begin
        enqueue_per_bank[b] += 2'(enqueue_valid[n] && enqueue_bank[2*n +: 2] == 2'(b));
      end
    end

    assign count_next[b] = count[b] - 5'(drain_count[2*b +: 2]) + 5'(enqueue_per_bank[b]);
    assign bank_count[5*b +: 5] = count[b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign total_count = count[0] + count[1] + count[2] + count[3];
  assign total_next = 6'(count_next[0]) + 6'(count_next[1]) + 6'(count_next[2]) + 6'(count_next[3]);

  // the dispatch bound keeps the queue within its entries
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (total_next <= 6'(ENTRIES));
    end
  end

  // oldest two entries of each bank
  for (genvar b = 0; b < 4; b++) begin : head_read
    logic [ENTRIES-1:0] oldest_line;
    logic [ENTRIES-1:0] second_line;

    for (genvar i = 0; i < ENTRIES; i++) begin : entry_rank
      assign oldest_line[i] = bank_line[i][b] && rank[i] == 4'd0;
      assign second_line[i] = bank_line[i][b] && rank[i] == 4'd1;
    end

    always_comb begin
      oldest_row[6*b +: 6] = '0;
      oldest_data[64*b +: 64] = '0;
      second_row[6*b +: 6] = '0;
      second_data[64*b +: 64] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        oldest_row[6*b +: 6] |= row[i] & {6{oldest_line[i]}};
        oldest_data[64*b +: 64] |= data[i] & {64{oldest_line[i]}};
        second_row[6*b +: 6] |= row[i] & {6{second_line[i]}};
        second_data[64*b +: 64] |= data[i] & {64{second_line[i]}};
      end
    end
  end

  // queued captures of the slots that retirement and the walk look at
  always_comb begin
    retire_pending = '0;
    walk_pending = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      retire_pending |= bank_line[i] & {4{row[i] == retire_row[6*bank[i] +: 6]}};
      walk_pending |= bank_line[i] & {4{row[i] == walk_row}};
    end
  end

endmodule
