module slot_state #(
  parameter int HISTORY_DEPTH = 192
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  allocate,
  input  logic [23:0] allocate_row,
  input  logic [3:0]  allocate_fault,
  input  logic [3:0]  allocate_writes,
  input  logic [3:0]  writeback_accept,
  input  logic [3:0]  writeback_write,
  input  logic [35:0] writeback_tag,
  output logic [3:0]  capture_valid,
  output logic [31:0] capture_slot,
  input  logic [7:0]  store_enable,
  input  logic [47:0] store_row,
  input  logic [23:0] retire_row,
  output logic [3:0]  head_done,
  output logic [3:0]  head_fault,
  input  logic [5:0]  walk_row,
  input  logic [3:0]  undo,
  output logic [3:0]  walk_wrote,
  output logic [3:0]  walk_way,
  output logic [27:0] unwritten_count,
  output logic [11:0] written_count
);

  localparam int ROWS = HISTORY_DEPTH / 4;

  logic [3:0]            written_valid;
  logic [3:0]            written_write;
  logic [3:0][7:0]       written_slot;
  logic [3:0][ROWS-1:0]  written_line;
  logic [ROWS-1:0]       walk_line;

  logic [3:0][ROWS-1:0]  done;
  logic [3:0][ROWS-1:0]  wrote;
  logic [3:0][ROWS-1:0]  way;
  logic [3:0][ROWS-1:0]  fault;
  logic [3:0][ROWS-1:0]  writes;
  logic [3:0][6:0]       unwritten;

  // writeback registers
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= '0;
      written_write <= '0;
      written_slot <= '0;
    end else begin
      written_valid <= writeback_accept;
      written_write <= writeback_write;
      for (int port = 0; port < 4; port++) begin
        written_slot[port] <= writeback_tag[9*port +: 8];
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : capture_out
    assign capture_valid[port] = written_valid[port] && written_write[port];
    assign capture_slot[8*port +: 8] = written_slot[port];
    assign written_line[port] = decode(written_slot[port][7:2]);
  end

  assign walk_line = decode(walk_row);

  // per-slot state, one bank at a time
  for (genvar bank = 0; bank < 4; bank++) begin : bank_slots
    logic [ROWS-1:0] allocate_line;
    logic [ROWS-1:0] head_line;
    logic [ROWS-1:0] store_zero_line;
    logic [ROWS-1:0] store_one_line;
    logic [ROWS-1:0] done_line;
    logic [ROWS-1:0] done_seen;
    logic [3:0]      bank_hit;
    logic            undo_unwritten;
    logic [3:0]      written_hit;
    logic [2:0]      written_total;
    logic [6:0]      unwritten_base;

    assign allocate_line = decode(allocate_row[6*bank +: 6]) & {ROWS{allocate[bank]}};
    assign head_line = decode(retire_row[6*bank +: 6]);
    assign store_zero_line = decode(store_row[12*bank +: 6]) & {ROWS{store_enable[2*bank]}};
    assign store_one_line = decode(store_row[12*bank + 6 +: 6]) & {ROWS{store_enable[2*bank + 1]}};

    for (genvar port = 0; port < 4; port++) begin : port_hit
      assign bank_hit[port] = written_valid[port] && written_slot[port][1:0] == 2'(bank);
    end

    assign done_line = (written_line[0] & {ROWS{bank_hit[0]}}) | (written_line[1] & {ROWS{bank_hit[1]}}) | (written_line[2] & {ROWS{bank_hit[2]}}) | (written_line[3] & {ROWS{bank_hit[3]}});

    always_ff @(posedge clk) begin
      if (rst) begin
        done[bank] <= '0;
        wrote[bank] <= '0;
        way[bank] <= '0;
        fault[bank] <= '0;
        writes[bank] <= '0;
      end else begin
        done[bank] <= ~allocate_line & (done[bank] | done_line);
        wrote[bank] <= ~allocate_line & (wrote[bank] | store_zero_line | store_one_line);
        way[bank] <= store_one_line | (way[bank] & ~store_zero_line);
        fault[bank] <= (allocate_line & {ROWS{allocate_fault[bank]}}) | (fault[bank] & ~allocate_line);
        writes[bank] <= (allocate_line & {ROWS{allocate_writes[bank]}}) | (writes[bank] & ~allocate_line);
      end
    end

    // reads for retirement and the walk; slots outside the window hold stale bits,
    // and a writeback sampled at the last edge already counts as done
    assign done_seen = done[bank] | done_line;
    assign head_done[bank] = |(head_line & done_seen & ~fault[bank]);
    assign head_fault[bank] = |(head_line & fault[bank]);
    assign walk_wrote[bank] = |(walk_line & wrote[bank]);
    assign walk_way[bank] = |(walk_line & way[bank]);

    // writing slots allocated without a writeback sampled yet. The count follows
    // the registered writebacks, so it still includes those sampled at the last
    // edge, which written_count gives.
    for (genvar port = 0; port < 4; port++) begin : written_port
      assign written_hit[port] = bank_hit[port] && |(written_line[port] & writes[bank]);
    end

    assign written_total = 3'(written_hit[0]) + 3'(written_hit[1]) + 3'(written_hit[2]) + 3'(written_hit[3]);
    assign unwritten_base = unwritten[bank] + 7'(allocate[bank] && allocate_writes[bank]) - 7'(written_total);

    // the walk's undo comes late in the cycle and only selects
    assign undo_unwritten = undo[bank] && |(walk_line & writes[bank] & ~done_seen);

    always_ff @(posedge clk) begin
      if (rst) begin
        unwritten[bank] <= '0;
      end else if (undo_unwritten) begin
        unwritten[bank] <= unwritten_base - 7'd1;
      end else begin
        unwritten[bank] <= unwritten_base;
      end
    end

    assign unwritten_count[7*bank +: 7] = unwritten[bank];
    assign written_count[3*bank +: 3] = written_total;
  end

  // row decode through two predecoded halves
  function automatic logic [ROWS-1:0] decode(input logic [5:0] row);
    logic [7:0] low;
    logic [7:0] high;
    low = 8'd1 << row[2:0];
    high = 8'd1 << row[5:3];
    for (int i = 0; i < ROWS; i++) begin
      decode[i] = high[i / 8] && low[i % 8];
    end
  endfunction

endmodule
