module history_unit #(
  parameter int HISTORY_DEPTH = 192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   dispatch_valid,
  input  logic [255:0] dispatch_meta,
  output logic         dispatch_ready,
  input  logic [19:0]  operand_select,
  input  logic [3:0]   operand_select_valid,
  output logic [255:0] operand_data,
  input  logic [3:0]   writeback_valid,
  input  logic [3:0]   writeback_write,
  input  logic [35:0]  writeback_tag,
  input  logic [19:0]  writeback_target,
  input  logic [255:0] writeback_result,
  output logic [2:0]   retire_count,
  input  logic         flush_valid,
  input  logic [8:0]   flush_tag,
  output logic         flush_request_valid,
  output logic [8:0]   flush_request_tag,
  output logic [63:0]  flush_request_meta,
  output logic         machine_check,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst;
  logic         early_reset;
  logic         ring_rst;

  logic [8:0]   tail;
  logic [8:0]   head;
  logic [8:0]   occupancy;
  logic [3:0]   allocate;
  logic [23:0]  allocate_row;
  logic [3:0]   allocate_fault;
  logic [3:0]   allocate_writes;
  logic [255:0] allocate_meta;
  logic [2:0]   dispatched_count;
  logic         dispatch_stall;

  logic         writeback_drop;
  logic         writeback_keep;
  logic [3:0]   writeback_accept;
  logic [3:0]   capture_valid;
  logic [31:0]  capture_slot;
  logic [255:0] capture_data;
  logic [7:0]   store_enable;
  logic [47:0]  store_row;
  logic [511:0] store_data;
  logic [4:0]   queue_total;
  logic [19:0]  queue_count;
  logic [2:0]   collision_count;
  logic [27:0]  unwritten_count;
  logic [11:0]  written_count;

  logic [23:0]  retire_row;
  logic [3:0]   head_done;
  logic [3:0]   head_pending;
  logic [3:0]   head_fault;
  logic [2:0]   retired_count;
  logic [3:0]   head_read_enable;
  logic [5:0]   head_read_row;
  logic         fault_raise;

  logic [5:0]   walk_row;
  logic [3:0]   undo;
  logic [3:0]   walk_pending;
  logic [3:0]   walk_wrote;
  logic [3:0]   walk_way;
  logic [3:0]   walk_meta_read;
  logic [7:0]   capture_read_enable;
  logic [255:0] meta_read_data;
  logic [511:0] capture_read_data;
  logic [3:0]   restore_valid;
  logic [19:0]  restore_target;
  logic [255:0] restore_data;
  logic         tail_load;
  logic [8:0]   tail_value;
  logic         walk_busy;
  logic         walk_block;
  logic         walk_active;
  logic         walk_port;
  logic         walk_counted;
  logic         redirect;

  logic [255:0] write_data;

  logic [2:0]   retire_limit;
  logic         counter_enable;
  logic         counter_clear;
  logic         mode_ready;
  logic [255:0] counter_values;

  // resets
  reset_synchronizer core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .early_reset (early_reset),
    .reset       (rst)
  );

  reset_synchronizer ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .scan_mode   (scan_mode),
    .early_reset (),
    .reset       (ring_rst)
  );

  // dispatch
  dispatch_stage #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) dispatch (
    .clk              (clk),
    .rst              (rst),
    .early_reset      (early_reset),
    .mode_ready       (mode_ready),
    .dispatch_valid   (dispatch_valid),
    .dispatch_meta    (dispatch_meta),
    .dispatch_ready   (dispatch_ready),
    .flush_valid      (flush_valid),
    .fault_raise      (fault_raise),
    .walk_block       (walk_block),
    .tail_load        (tail_load),
    .tail_value       (tail_value),
    .head             (head),
    .queue_count      (queue_count),
    .capture_valid    (capture_valid),
    .capture_bank     ({capture_slot[25:24], capture_slot[17:16], capture_slot[9:8], capture_slot[1:0]}),
    .unwritten_count  (unwritten_count),
    .written_count    (written_count),
    .tail             (tail),
    .occupancy        (occupancy),
    .allocate         (allocate),
    .allocate_row     (allocate_row),
    .allocate_fault   (allocate_fault),
    .allocate_writes  (allocate_writes),
    .allocate_meta    (allocate_meta),
    .dispatched_count (dispatched_count),
    .dispatch_stall   (dispatch_stall)
  );

  // writebacks are ignored in reset and dropped during a fault walk
  assign writeback_keep = !writeback_drop && !rst;
  assign writeback_accept = writeback_valid & {4{writeback_keep}};

  slot_state #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) slots (
    .clk              (clk),
    .rst              (rst),
    .allocate         (allocate),
    .allocate_row     (allocate_row),
    .allocate_fault   (allocate_fault),
    .allocate_writes  (allocate_writes),
    .writeback_accept (writeback_accept),
    .writeback_write  (writeback_write),
    .writeback_tag    (writeback_tag),
    .capture_valid    (capture_valid),
    .capture_slot     (capture_slot),
    .store_enable     (store_enable),
    .store_row        (store_row),
    .retire_row       (retire_row),
    .head_done        (head_done),
    .head_fault       (head_fault),
    .walk_row         (walk_row),
    .undo             (undo),
    .walk_wrote       (walk_wrote),
    .walk_way         (walk_way),
    .unwritten_count  (unwritten_count),
    .written_count    (written_count)
  );

  capture_crossbar crossbar (
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (scan_enable),
    .capture_valid   (capture_valid),
    .capture_slot    (capture_slot),
    .capture_data    (capture_data),
    .store_enable    (store_enable),
    .store_row       (store_row),
    .store_data      (store_data),
    .queue_total     (queue_total),
    .queue_count     (queue_count),
    .collision_count (collision_count),
    .retire_row      (retire_row),
    .retire_pending  (head_pending),
    .walk_row        (walk_row),
    .walk_pending    (walk_pending)
  );

  retire_unit #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) retire (
    .clk                 (clk),
    .rst                 (rst),
    .retire_limit        (retire_limit),
    .flush_valid         (flush_valid),
    .walk_busy           (walk_busy),
    .walk_active         (walk_active),
    .head                (head),
    .occupancy           (occupancy),
    .retire_row          (retire_row),
    .head_done           (head_done),
    .head_pending        (head_pending),
    .head_fault          (head_fault),
    .retired_count       (retired_count),
    .retire_count        (retire_count),
    .head_read_enable    (head_read_enable),
    .head_read_row       (head_read_row),
    .meta_read_data      (meta_read_data),
    .fault_raise         (fault_raise),
    .flush_request_valid (flush_request_valid),
    .flush_request_tag   (flush_request_tag),
    .flush_request_meta  (flush_request_meta)
  );

  walk_unit #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) walk (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (scan_enable),
    .flush_valid         (flush_valid),
    .flush_tag           (flush_tag),
    .fault_raise         (fault_raise),
    .fault_tag           (head),
    .tail                (tail),
    .writeback_valid     (writeback_valid),
    .writeback_drop      (writeback_drop),
    .walk_row            (walk_row),
    .undo                (undo),
    .walk_pending        (walk_pending),
    .walk_wrote          (walk_wrote),
    .walk_way            (walk_way),
    .meta_read_enable    (walk_meta_read),
    .capture_read_enable (capture_read_enable),
    .meta_read_data      (meta_read_data),
    .capture_read_data   (capture_read_data),
    .restore_valid       (restore_valid),
    .restore_target      (restore_target),
    .restore_data        (restore_data),
    .tail_load           (tail_load),
    .tail_value          (tail_value),
    .walk_busy           (walk_busy),
    .walk_block          (walk_block),
    .walk_active         (walk_active),
    .walk_port           (walk_port),
    .walk_counted        (walk_counted),
    .redirect            (redirect)
  );

  // metadata banks
  for (genvar bank = 0; bank < 4; bank++) begin : meta_bank
    sram_64x64 memory (
      .clk           (clk),
      .read_enable   (walk_meta_read[bank] || head_read_enable[bank]),
      .read_address  (walk_port ? walk_row : head_read_row),
      .read_data     (meta_read_data[64*bank +: 64]),
      .write_enable  (allocate[bank]),
      .write_address (allocate_row[6*bank +: 6]),
      .write_data    (allocate_meta[64*bank +: 64])
    );
  end

  // capture banks, two ways each
  for (genvar index = 0; index < 8; index++) begin : capture_bank
    sram_64x64 memory (
      .clk           (clk),
      .read_enable   (capture_read_enable[index]),
      .read_address  (walk_row),
      .read_data     (capture_read_data[64*index +: 64]),
      .write_enable  (store_enable[index]),
      .write_address (store_row[6*index +: 6]),
      .write_data    (store_data[64*index +: 64])
    );
  end

  // write data per port
  for (genvar port = 0; port < 4; port++) begin : write_port
    assign write_data[64*port +: 64] = writeback_valid[port] ? writeback_result[64*port +: 64] : restore_data[64*port +: 64];
  end

  register_file registers (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_enable),
    .writeback_valid   (writeback_valid),
    .writeback_write   (writeback_write),
    .writeback_keep    (writeback_keep),
    .writeback_target  (writeback_target),
    .restore_valid     (restore_valid),
    .restore_target    (restore_target),
    .write_data        (write_data),
    .capture_data      (capture_data),
    .select_valid      (operand_select_valid),
    .select            (operand_select),
    .operand_data      (operand_data)
  );

  // ring
  ring_node node (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .counter_values (counter_values),
    .retire_limit   (retire_limit),
    .counter_enable (counter_enable),
    .counter_clear  (counter_clear),
    .mode_ready     (mode_ready)
  );

  event_counters counters (
    .clk              (clk),
    .rst              (rst),
    .counter_enable   (counter_enable),
    .counter_clear    (counter_clear),
    .dispatched_count (dispatched_count),
    .retired_count    (retired_count),
    .redirect         (redirect),
    .fault            (flush_request_valid),
    .walk_active      (walk_counted),
    .collision_count  (collision_count),
    .queue_occupancy  (queue_total),
    .dispatch_stall   (dispatch_stall),
    .counter_values   (counter_values)
  );

  // the base revision has no register-file checks; scan chains are stitched in the flow
  assign machine_check = 1'b0;
  assign scan_out = '0;

endmodule
