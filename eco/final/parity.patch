diff --git a/rtl/byte_check.sv b/rtl/byte_check.sv
new file mode 100644
index 0000000..991406e
--- /dev/null
+++ b/rtl/byte_check.sv
@@ -0,0 +1,37 @@
+module byte_check (
+  input  logic         clk,
+  input  logic         rst,
+  input  logic [255:0] data,
+  input  logic [31:0]  parity,
+  input  logic [3:0]   qualify,
+  input  logic [19:0]  index,
+  output logic [3:0]   check_qualified,
+  output logic [31:0]  byte_fail,
+  output logic [19:0]  check_index
+);
+
+  logic [31:0] fail;
+
+  // a byte and its parity bit hold an even number of ones
+  for (genvar port = 0; port < 4; port++) begin : port_check
+    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : byte_tree
+      assign fail[8*port + byte_index] = ^{data[64*port + 8*byte_index +: 8], parity[8*port + byte_index]};
+    end
+  end
+
+  // check registers
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      check_qualified <= '0;
+    end else begin
+      check_qualified <= qualify;
+    end
+  end
+
+  // results and index are read only under the qualified flag
+  always_ff @(posedge clk) begin
+    byte_fail <= fail;
+    check_index <= index;
+  end
+
+endmodule
diff --git a/rtl/capture_crossbar.sv b/rtl/capture_crossbar.sv
index 0b3365d..5d29590 100644
--- a/rtl/capture_crossbar.sv
+++ b/rtl/capture_crossbar.sv
@@ -5,6 +5,13 @@ module capture_crossbar (
   input  logic [3:0]   capture_valid,
   input  logic [31:0]  capture_slot,
   input  logic [255:0] capture_data,
+  input  logic [31:0]  capture_parity,
+  input  logic [3:0]   capture_qualify,
+  input  logic [19:0]  capture_target,
+  output logic [255:0] held_data,
+  output logic [31:0]  held_parity,
+  output logic [3:0]   capture_qualified,
+  output logic [19:0]  held_target,
   output logic [7:0]   store_enable,
   output logic [47:0]  store_row,
   output logic [511:0] store_data,
@@ -17,7 +24,6 @@ module capture_crossbar (
   output logic [3:0]   walk_pending
 );
 
-  logic [3:0][63:0] held_data;
   logic [3:0][1:0]  capture_bank;
   logic [3:0][5:0]  capture_row;
   logic [3:0][1:0]  capture_order;
@@ -42,11 +48,21 @@ module capture_crossbar (
   logic [3:0]       queue_retire_pending;
   logic [3:0]       capture_retire_pending;
 
-  // capture data registers
-  // no reset: a value is used only under its capture valid bit, and a reset
-  // gate here would sit on the end of the capture read path
+  // capture data registers, with the old parity and the target for the check
+  // no reset: a value is used only under its capture valid bit or qualified
+  // flag, and a reset gate here would sit on the end of the capture read path
   always_ff @(posedge clk) begin
     held_data <= capture_data;
+    held_parity <= capture_parity;
+    held_target <= capture_target;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      capture_qualified <= '0;
+    end else begin
+      capture_qualified <= capture_qualify;
+    end
   end
 
   // order of each capture among the captures of its bank
@@ -82,11 +98,11 @@ module capture_crossbar (
       second_capture_row = '0;
       for (int port = 0; port < 4; port++) begin
         if (bank_capture[bank][port] && capture_order[port] == 2'd0) begin
-          first_data |= held_data[port];
+          first_data |= held_data[64*port +: 64];
           first_row |= capture_row[port];
         end
         if (bank_capture[bank][port] && capture_order[port] == 2'd1) begin
-          second_capture_data |= held_data[port];
+          second_capture_data |= held_data[64*port +: 64];
           second_capture_row |= capture_row[port];
         end
       end
@@ -130,7 +146,7 @@ module capture_crossbar (
           enqueue_valid[n] = 1'b1;
           enqueue_bank[2*n +: 2] |= capture_bank[port];
           enqueue_row[6*n +: 6] |= capture_row[port];
-          enqueue_data[64*n +: 64] |= held_data[port];
+          enqueue_data[64*n +: 64] |= held_data[64*port +: 64];
         end
       end
     end
diff --git a/rtl/error_report.sv b/rtl/error_report.sv
new file mode 100644
index 0000000..8bcf452
--- /dev/null
+++ b/rtl/error_report.sv
@@ -0,0 +1,120 @@
+module error_report (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic [3:0]  operand_qualified,
+  input  logic [31:0] operand_fail,
+  input  logic [19:0] operand_index,
+  input  logic [3:0]  capture_qualified,
+  input  logic [31:0] capture_fail,
+  input  logic [19:0] capture_index,
+  input  logic        report_acknowledge,
+  input  logic        error_flag,
+  output logic        report_request,
+  output logic [23:0] report_holding,
+  output logic        machine_check,
+  output logic        machine_check_copy
+);
+
+  logic [7:0]       error;
+  logic [7:0][15:0] record;
+  logic [3:0]       error_count;
+  logic [15:0]      edge_first;
+  logic [7:0]       count;
+  logic [15:0]      first_error;
+  logic [8:0]       count_sum;
+  logic             report_start;
+  logic             machine_check_next;
+
+  logic             report_acknowledge_sync;
+  logic             error_flag_sync;
+
+  // checks in error at this log edge
+  // a record holds the source, port, register and failing bytes
+  for (genvar port = 0; port < 4; port++) begin : source
+    assign error[port] = operand_qualified[port] && |operand_fail[8*port +: 8];
+    assign error[4 + port] = capture_qualified[port] && |capture_fail[8*port +: 8];
+    assign record[port] = {1'b0, 2'(port), operand_index[5*port +: 5], operand_fail[8*port +: 8]};
+    assign record[4 + port] = {1'b1, 2'(port), capture_index[5*port +: 5], capture_fail[8*port +: 8]};
+  end
+
+  // count, and the first in error from operand port 0 to capture port 3
+  always_comb begin
+    error_count = '0;
+    edge_first = '0;
+    for (int n = 7; n >= 0; n--) begin
+      error_count += 4'(error[n]);
+      if (error[n]) begin
+        edge_first = record[n];
+      end
+    end
+  end
+
+  // accumulator
+  // the edge that hands the count to a report starts again from that edge's
+  // errors, first error included
+  assign count_sum = {1'b0, count} + 9'(error_count);
+  assign report_start = !report_request && !report_acknowledge_sync && count != 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+      first_error <= '0;
+    end else begin
+      if (report_start) begin
+        count <= 8'(error_count);
+      end else begin
+        count <= count_sum[7:0] | {8{count_sum[8]}};
+      end
+      if (report_start || count == 8'd0) begin
+        first_error <= edge_first;
+      end
+    end
+  end
+
+  // report handshake, core side
+  // the holding register changes only while the handshake is idle, so it is
+  // stable whenever the ring node may copy it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      report_request <= 1'b0;
+      report_holding <= '0;
+    end else if (report_start) begin
+      report_request <= 1'b1;
+      report_holding <= {count, first_error};
+    end else if (report_acknowledge_sync) begin
+      report_request <= 1'b0;
+    end
+  end
+
+  // machine check, held until the ring log has taken every error
+  assign machine_check_next = |error || count != 8'd0 || report_request || report_acknowledge_sync || error_flag_sync;
+
+  // a copy of the same value drives the crossing into the ring node, so the
+  // pin's flop drives its pin alone. keep stops synthesis from merging the two.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      machine_check <= 1'b0;
+      machine_check_copy <= 1'b0;
+    end else begin
+      machine_check <= machine_check_next;
+      machine_check_copy <= machine_check_next;
+    end
+  end
+
+  // into the core domain
+  bit_synchronizer u_report_acknowledge_sync (
+    .clk      (clk),
+    .rst      (rst),
+    .data_in  (report_acknowledge),
+    .data_out (report_acknowledge_sync)
+  );
+
+  bit_synchronizer u_error_flag_sync (
+    .clk      (clk),
+    .rst      (rst),
+    .data_in  (error_flag),
+    .data_out (error_flag_sync)
+  );
+
+endmodule
diff --git a/rtl/history_unit.sv b/rtl/history_unit.sv
index e8d02a4..c32f0de 100644
--- a/rtl/history_unit.sv
+++ b/rtl/history_unit.sv
@@ -36,6 +36,7 @@ module history_unit #(
   logic         rst;
   logic         early_reset;
   logic         ring_rst;
+  logic         report_rst;
 
   logic [8:0]   tail;
   logic [8:0]   head;
@@ -101,6 +102,28 @@ module history_unit #(
   logic         mode_ready;
   logic [255:0] counter_values;
 
+  logic [7:0]   inject_mask;
+  logic [31:0]  capture_parity;
+  logic [3:0]   capture_qualify;
+  logic [255:0] captured_data;
+  logic [31:0]  captured_parity;
+  logic [3:0]   captured_qualified;
+  logic [19:0]  captured_target;
+  logic [31:0]  operand_parity;
+  logic [3:0]   operand_qualify;
+  logic [19:0]  operand_index;
+  logic [3:0]   operand_check_qualified;
+  logic [31:0]  operand_byte_fail;
+  logic [19:0]  operand_check_index;
+  logic [3:0]   capture_check_qualified;
+  logic [31:0]  capture_byte_fail;
+  logic [19:0]  capture_check_index;
+  logic         report_request;
+  logic [23:0]  report_holding;
+  logic         report_acknowledge;
+  logic         error_flag;
+  logic         machine_check_copy;
+
   // resets
   reset_synchronizer core_reset (
     .clk         (clk),
@@ -118,6 +141,19 @@ module history_unit #(
     .reset       (ring_rst)
   );
 
+  // the error report unit takes the ring reset alone, so a core reset keeps
+  // errors not yet reported and machine_check. It follows the ring node's own
+  // reset rather than the pin, so that it is in reset for as long as the ring
+  // node is: a short ring reset taken from the pin let it leave reset before
+  // the ring node cleared a stale acknowledge or error flag.
+  reset_synchronizer report_reset (
+    .clk         (clk),
+    .reset_n     (!ring_rst),
+    .scan_mode   (scan_mode),
+    .early_reset (),
+    .reset       (report_rst)
+  );
+
   // dispatch
   dispatch_stage #(
     .HISTORY_DEPTH (HISTORY_DEPTH)
@@ -183,22 +219,29 @@ module history_unit #(
   );
 
   capture_crossbar crossbar (
-    .clk             (clk),
-    .rst             (rst),
-    .scan_enable     (scan_enable),
-    .capture_valid   (capture_valid),
-    .capture_slot    (capture_slot),
-    .capture_data    (capture_data),
-    .store_enable    (store_enable),
-    .store_row       (store_row),
-    .store_data      (store_data),
-    .queue_total     (queue_total),
-    .queue_count     (queue_count),
-    .collision_count (collision_count),
-    .retire_row      (retire_row),
-    .retire_pending  (head_pending),
-    .walk_row        (walk_row),
-    .walk_pending    (walk_pending)
+    .clk                (clk),
+    .rst                (rst),
+    .scan_enable        (scan_enable),
+    .capture_valid      (capture_valid),
+    .capture_slot       (capture_slot),
+    .capture_data       (capture_data),
+    .capture_parity     (capture_parity),
+    .capture_qualify    (capture_qualify),
+    .capture_target     (writeback_target),
+    .held_data          (captured_data),
+    .held_parity        (captured_parity),
+    .capture_qualified  (captured_qualified),
+    .held_target        (captured_target),
+    .store_enable       (store_enable),
+    .store_row          (store_row),
+    .store_data         (store_data),
+    .queue_total        (queue_total),
+    .queue_count        (queue_count),
+    .collision_count    (collision_count),
+    .retire_row         (retire_row),
+    .retire_pending     (head_pending),
+    .walk_row           (walk_row),
+    .walk_pending       (walk_pending)
   );
 
   retire_unit #(
@@ -300,31 +343,44 @@ module history_unit #(
     .writeback_valid   (writeback_valid),
     .writeback_write   (writeback_write),
     .writeback_keep    (writeback_keep),
+    .writeback_drop    (writeback_drop),
     .writeback_target  (writeback_target),
     .restore_valid     (restore_valid),
     .restore_target    (restore_target),
     .write_data        (write_data),
+    .inject_mask       (inject_mask),
     .capture_data      (capture_data),
+    .capture_parity    (capture_parity),
+    .capture_qualify   (capture_qualify),
     .select_valid      (operand_select_valid),
     .select            (operand_select),
-    .operand_data      (operand_data)
+    .operand_data      (operand_data),
+    .operand_parity    (operand_parity),
+    .operand_qualify   (operand_qualify),
+    .operand_index     (operand_index)
   );
 
   // ring
   ring_node node (
-    .clk            (clk),
-    .rst            (rst),
-    .ring_clk       (ring_clk),
-    .ring_rst       (ring_rst),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_data  (ring_out_data),
-    .counter_values (counter_values),
-    .retire_limit   (retire_limit),
-    .counter_enable (counter_enable),
-    .counter_clear  (counter_clear),
-    .mode_ready     (mode_ready)
+    .clk                (clk),
+    .rst                (rst),
+    .ring_clk           (ring_clk),
+    .ring_rst           (ring_rst),
+    .ring_in_valid      (ring_in_valid),
+    .ring_in_data       (ring_in_data),
+    .ring_out_valid     (ring_out_valid),
+    .ring_out_data      (ring_out_data),
+    .counter_values     (counter_values),
+    .retire_limit       (retire_limit),
+    .counter_enable     (counter_enable),
+    .counter_clear      (counter_clear),
+    .inject_mask        (inject_mask),
+    .mode_ready         (mode_ready),
+    .report_request     (report_request),
+    .report_holding     (report_holding),
+    .machine_check_copy (machine_check_copy),
+    .report_acknowledge (report_acknowledge),
+    .error_flag         (error_flag)
   );
 
   event_counters counters (
@@ -343,8 +399,50 @@ module history_unit #(
     .counter_values   (counter_values)
   );
 
-  // the base revision has no register-file checks; scan chains are stitched in the flow
-  assign machine_check = 1'b0;
+  // parity checks of the operand reads and the captures
+  byte_check operand_check (
+    .clk             (clk),
+    .rst             (rst),
+    .data            (operand_data),
+    .parity          (operand_parity),
+    .qualify         (operand_qualify),
+    .index           (operand_index),
+    .check_qualified (operand_check_qualified),
+    .byte_fail       (operand_byte_fail),
+    .check_index     (operand_check_index)
+  );
+
+  byte_check capture_check (
+    .clk             (clk),
+    .rst             (rst),
+    .data            (captured_data),
+    .parity          (captured_parity),
+    .qualify         (captured_qualified),
+    .index           (captured_target),
+    .check_qualified (capture_check_qualified),
+    .byte_fail       (capture_byte_fail),
+    .check_index     (capture_check_index)
+  );
+
+  // error report and machine check
+  error_report report (
+    .clk                (clk),
+    .rst                (report_rst),
+    .operand_qualified  (operand_check_qualified),
+    .operand_fail       (operand_byte_fail),
+    .operand_index      (operand_check_index),
+    .capture_qualified  (capture_check_qualified),
+    .capture_fail       (capture_byte_fail),
+    .capture_index      (capture_check_index),
+    .report_acknowledge (report_acknowledge),
+    .error_flag         (error_flag),
+    .report_request     (report_request),
+    .report_holding     (report_holding),
+    .machine_check      (machine_check),
+    .machine_check_copy (machine_check_copy)
+  );
+
+  // scan chains are stitched in the flow
   assign scan_out = '0;
 
 endmodule
diff --git a/rtl/parity_generator.sv b/rtl/parity_generator.sv
new file mode 100644
index 0000000..aceb841
--- /dev/null
+++ b/rtl/parity_generator.sv
@@ -0,0 +1,12 @@
+module parity_generator (
+  input  logic [63:0] data,
+  input  logic [7:0]  inject_mask,
+  output logic [7:0]  parity
+);
+
+  // even parity per byte, inverted where the inject mask is set
+  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : byte_tree
+    assign parity[byte_index] = ^{data[8*byte_index +: 8], inject_mask[byte_index]};
+  end
+
+endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index c240163..ba534d7 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -5,14 +5,21 @@ module register_file (
   input  logic [3:0]   writeback_valid,
   input  logic [3:0]   writeback_write,
   input  logic         writeback_keep,
+  input  logic         writeback_drop,
   input  logic [19:0]  writeback_target,
   input  logic [3:0]   restore_valid,
   input  logic [19:0]  restore_target,
   input  logic [255:0] write_data,
+  input  logic [7:0]   inject_mask,
   output logic [255:0] capture_data,
+  output logic [31:0]  capture_parity,
+  output logic [3:0]   capture_qualify,
   input  logic [3:0]   select_valid,
   input  logic [19:0]  select,
-  output logic [255:0] operand_data
+  output logic [255:0] operand_data,
+  output logic [31:0]  operand_parity,
+  output logic [3:0]   operand_qualify,
+  output logic [19:0]  operand_index
 );
 
   logic [3:0]            writeback_request;
@@ -32,8 +39,13 @@ module register_file (
   logic [31:0]           restore_early;
   logic [31:0]           register_write;
   logic [31:0]           register_clock;
+  logic [31:0]           parity_clock;
   logic [3:0][31:0]      select_line;
   logic [7:0][3:0][31:0] operand_line;
+  logic [31:0]           write_parity;
+  logic [3:0]            read_valid;
+  logic [3:0][4:0]       read_index;
+  logic [3:0]            operand_written;
 
   // a restore uses its port only in a cycle without writebacks
   assign writeback_request = writeback_valid & writeback_write;
@@ -95,6 +107,18 @@ module register_file (
     );
   end
 
+  // parity clock gates
+  // the parity slices take gates of their own on the same enables, so that
+  // each data gate keeps its 64 flops
+  for (genvar index = 0; index < 32; index++) begin : parity_gate
+    clock_gate gate (
+      .clk         (clk),
+      .enable      (register_write[index]),
+      .test_enable (scan_enable),
+      .gated_clk   (parity_clock[index])
+    );
+  end
+
   // operand select decode
   for (genvar port = 0; port < 4; port++) begin : select_decode
     for (genvar index = 0; index < 32; index++) begin : target
@@ -103,9 +127,9 @@ module register_file (
   end
 
   // operand select registers
-  // each eighth of the slices has its own copy, so a select flop drives its
-  // slices' read gates without a buffer chain. keep stops synthesis from
-  // merging the copies.
+  // each byte's slices, its parity slice included, have their own copy, so a
+  // select flop drives its slices' read gates without a buffer chain. keep
+  // stops synthesis from merging the copies.
   for (genvar copy = 0; copy < 8; copy++) begin : operand_select
     logic [3:0][31:0] line;
 
@@ -144,6 +168,71 @@ module register_file (
     end
   end
 
+  // read valid flags and read index of the operand checks
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_valid <= '0;
+    end else begin
+      read_valid <= select_valid;
+    end
+  end
+
+  // the index is read only under its valid flag
+  always_ff @(posedge clk) begin
+    for (int port = 0; port < 4; port++) begin
+      if (select_valid[port]) begin
+        read_index[port] <= select[5*port +: 5];
+      end
+    end
+  end
+
+  assign operand_index = read_index;
+
+  // parity of each port's write data, restores included
+  for (genvar port = 0; port < 4; port++) begin : parity_port
+    parity_generator generator (
+      .data        (write_data[64*port +: 64]),
+      .inject_mask (inject_mask),
+      .parity      (write_parity[8*port +: 8])
+    );
+  end
+
+  // parity slices, one after each byte, on the data slices' selects
+  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : parity_slice
+    logic [3:0] slice_capture;
+    logic [3:0] slice_operand;
+
+    register_file_slice bit_slice (
+      .register_clock (parity_clock),
+      .write_line     (write_line),
+      .write_data     ({write_parity[24 + byte_index], write_parity[16 + byte_index], write_parity[8 + byte_index], write_parity[byte_index]}),
+      .capture_line   (target_line),
+      .operand_line   (operand_line[byte_index]),
+      .capture_data   (slice_capture),
+      .operand_data   (slice_operand)
+    );
+
+    for (genvar port = 0; port < 4; port++) begin : port_out
+      assign capture_parity[8*port + byte_index] = slice_capture[port];
+      assign operand_parity[8*port + byte_index] = slice_operand[port];
+    end
+  end
+
+  // written bits
+  written_bits written (
+    .clk             (clk),
+    .rst             (rst),
+    .writeback_valid (writeback_valid),
+    .writeback_write (writeback_write),
+    .writeback_drop  (writeback_drop),
+    .target_line     (target_line),
+    .read_index      (read_index),
+    .capture_qualify (capture_qualify),
+    .operand_written (operand_written)
+  );
+
+  assign operand_qualify = read_valid & operand_written;
+
   // highest-numbered request only
   function automatic logic [3:0] highest(input logic [3:0] request);
     highest[3] = request[3];
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 655c570..ba0b17f 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -11,10 +11,16 @@ module ring_node (
   output logic [2:0]   retire_limit,
   output logic         counter_enable,
   output logic         counter_clear,
-  output logic         mode_ready
+  output logic [7:0]   inject_mask,
+  output logic         mode_ready,
+  input  logic         report_request,
+  input  logic [23:0]  report_holding,
+  input  logic         machine_check_copy,
+  output logic         report_acknowledge,
+  output logic         error_flag
 );
 
-  localparam logic [7:0] IDENTITY = 8'h48;
+  localparam logic [7:0] IDENTITY = 8'h49;
   localparam logic [1:0] OPERATION_READ = 2'b00;
   localparam logic [1:0] OPERATION_WRITE = 2'b01;
   localparam logic [1:0] STATUS_OPEN = 2'b00;
@@ -23,6 +29,11 @@ module ring_node (
   localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
   localparam logic [7:0] ADDRESS_MODE = 8'h01;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
+  localparam logic [7:0] ADDRESS_ERROR_STATUS = 8'h03;
+  localparam logic [7:0] ADDRESS_TAKEN_COUNT = 8'h04;
+  localparam logic [7:0] ADDRESS_TAKEN_FIRST = 8'h05;
+  localparam logic [7:0] ADDRESS_TAKEN_BYTES = 8'h06;
+  localparam logic [7:0] ADDRESS_INJECT_MASK = 8'h07;
   localparam logic [7:0] ADDRESS_BUFFER_FIRST = 8'h10;
   localparam logic [7:0] ADDRESS_BUFFER_LAST = 8'h2f;
 
@@ -50,10 +61,12 @@ module ring_node (
   logic [7:0]   out_data;
 
   logic [4:0]   mode_register;
+  logic [7:0]   mask_register;
+  logic         mode_write;
   logic         mode_pending;
   logic         mode_loaded;
   logic         mode_request;
-  logic [4:0]   mode_word;
+  logic [12:0]  mode_word;
   logic         mode_idle;
   logic         mode_busy;
   logic         mode_start;
@@ -80,6 +93,19 @@ module ring_node (
   logic         snapshot_acknowledge;
   logic [255:0] snapshot_holding;
 
+  logic         report_request_sync;
+  logic         machine_check_sync;
+  logic         report_accept;
+  logic         error_take;
+  logic [7:0]   live_count;
+  logic [15:0]  live_first;
+  logic         kept_flag;
+  logic [7:0]   kept_count;
+  logic [15:0]  kept_first;
+  logic [8:0]   live_sum;
+  logic [7:0]   taken_count;
+  logic [15:0]  taken_first;
+
   // frame position, resynchronized by any byte with valid low
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -141,6 +167,11 @@ module ring_node (
       ADDRESS_IDENTITY: read_data = IDENTITY;
       ADDRESS_MODE: read_data = {3'b000, mode_register};
       ADDRESS_CONTROL: read_data = {3'b000, core_reset_sync, mode_busy, snapshot_overlap, snapshot_complete, snapshot_busy};
+      ADDRESS_ERROR_STATUS: read_data = {6'b000000, machine_check_sync, error_flag};
+      ADDRESS_TAKEN_COUNT: read_data = taken_count;
+      ADDRESS_TAKEN_FIRST: read_data = taken_first[15:8];
+      ADDRESS_TAKEN_BYTES: read_data = taken_first[7:0];
+      ADDRESS_INJECT_MASK: read_data = mask_register;
       default: read_data = buffer_hit ? buffer_byte : 8'h00;
     endcase
   end
@@ -165,12 +196,15 @@ module ring_node (
     end
   end
 
-  // mode register
+  // mode and inject mask registers
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       mode_register <= MODE_DEFAULT;
+      mask_register <= 8'h00;
     end else if (register_write && register_address == ADDRESS_MODE) begin
       mode_register <= ring_in_data[4:0];
+    end else if (register_write && register_address == ADDRESS_INJECT_MASK) begin
+      mask_register <= ring_in_data;
     end
   end
 
@@ -183,22 +217,23 @@ module ring_node (
 
   // after its reset the core asks for the word by holding mode_ready low
   assign mode_start = mode_idle && (mode_pending || !core_mode_ready_sync);
+  assign mode_write = register_write && (register_address == ADDRESS_MODE || register_address == ADDRESS_INJECT_MASK);
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       mode_pending <= 1'b1;
       mode_loaded <= 1'b0;
       mode_request <= 1'b0;
-      mode_word <= MODE_DEFAULT;
+      mode_word <= {8'h00, MODE_DEFAULT};
     end else begin
-      if (register_write && register_address == ADDRESS_MODE) begin
+      if (mode_write) begin
         mode_pending <= 1'b1;
       end else if (mode_start) begin
         mode_pending <= 1'b0;
       end
       mode_loaded <= mode_start;
       if (mode_start) begin
-        mode_word <= {mode_register[4:3], limit_normalized};
+        mode_word <= {mask_register, mode_register[4:3], limit_normalized};
       end
       if (mode_loaded) begin
         mode_request <= 1'b1;
@@ -260,6 +295,48 @@ module ring_node (
     end
   end
 
+  // error log, ring side
+  // a take empties the live log first, so a report accepted at the same edge
+  // lands in the emptied log and appears in exactly one take
+  assign report_accept = report_request_sync && !report_acknowledge;
+  assign error_take = register_write && register_address == ADDRESS_ERROR_STATUS && ring_in_data[0];
+  assign kept_flag = error_flag && !error_take;
+  assign kept_count = error_take ? 8'h00 : live_count;
+  assign kept_first = error_take ? 16'h0000 : live_first;
+  assign live_sum = {1'b0, kept_count} + {1'b0, report_holding[23:16]};
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      report_acknowledge <= 1'b0;
+      error_flag <= 1'b0;
+      live_count <= 8'h00;
+      live_first <= 16'h0000;
+      taken_count <= 8'h00;
+      taken_first <= 16'h0000;
+    end else begin
+      if (report_accept) begin
+        report_acknowledge <= 1'b1;
+      end else if (!report_request_sync) begin
+        report_acknowledge <= 1'b0;
+      end
+
+      if (error_take) begin
+        taken_count <= live_count;
+        taken_first <= live_first;
+      end
+
+      if (report_accept) begin
+        error_flag <= 1'b1;
+        live_count <= live_sum[7:0] | {8{live_sum[8]}};
+        live_first <= kept_flag ? kept_first : report_holding[15:0];
+      end else begin
+        error_flag <= kept_flag;
+        live_count <= kept_count;
+        live_first <= kept_first;
+      end
+    end
+  end
+
   // into the ring domain
   bit_synchronizer u_mode_acknowledge_sync (
     .clk      (ring_clk),
@@ -289,6 +366,20 @@ module ring_node (
     .data_out (core_mode_ready_sync)
   );
 
+  bit_synchronizer u_report_request_sync (
+    .clk      (ring_clk),
+    .rst      (ring_rst),
+    .data_in  (report_request),
+    .data_out (report_request_sync)
+  );
+
+  bit_synchronizer u_machine_check_sync (
+    .clk      (ring_clk),
+    .rst      (ring_rst),
+    .data_in  (machine_check_copy),
+    .data_out (machine_check_sync)
+  );
+
   // into the core domain
   bit_synchronizer u_mode_request_sync (
     .clk      (clk),
@@ -312,12 +403,14 @@ module ring_node (
       retire_limit <= 3'd4;
       counter_enable <= 1'b1;
       counter_clear <= 1'b0;
+      inject_mask <= 8'h00;
     end else if (mode_request_sync && !mode_acknowledge) begin
       mode_acknowledge <= 1'b1;
       mode_ready <= 1'b1;
       retire_limit <= mode_word[2:0];
       counter_enable <= mode_word[3];
       counter_clear <= mode_word[4];
+      inject_mask <= mode_word[12:5];
     end else if (!mode_request_sync) begin
       mode_acknowledge <= 1'b0;
     end
diff --git a/rtl/written_bits.sv b/rtl/written_bits.sv
new file mode 100644
index 0000000..05d5657
--- /dev/null
+++ b/rtl/written_bits.sv
@@ -0,0 +1,40 @@
+module written_bits (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic [3:0]       writeback_valid,
+  input  logic [3:0]       writeback_write,
+  input  logic             writeback_drop,
+  input  logic [3:0][31:0] target_line,
+  input  logic [3:0][4:0]  read_index,
+  output logic [3:0]       capture_qualify,
+  output logic [3:0]       operand_written
+);
+
+  logic [3:0]  port_set;
+  logic [31:0] register_set;
+  logic [31:0] register_written;
+
+  // set terms
+  // formed apart from the clock-gate enables, so the critical enable decode
+  // from writeback_valid carries no extra load
+  assign port_set = writeback_valid & writeback_write & {4{!writeback_drop}};
+
+  for (genvar index = 0; index < 32; index++) begin : set_term
+    assign register_set[index] = (port_set[0] && target_line[0][index]) || (port_set[1] && target_line[1][index]) || (port_set[2] && target_line[2][index]) || (port_set[3] && target_line[3][index]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      register_written <= '0;
+    end else begin
+      register_written <= register_written | register_set;
+    end
+  end
+
+  // lookups, through the target lines and at the read index
+  for (genvar port = 0; port < 4; port++) begin : lookup
+    assign capture_qualify[port] = port_set[port] && |(target_line[port] & register_written);
+    assign operand_written[port] = register_written[read_index[port]];
+  end
+
+endmodule
