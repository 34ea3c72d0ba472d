`timescale 1ns / 1ps

module history_unit_tb;

  import history_bench_pkg::*;

  localparam real RING_PERIOD = 10.0;

  history_unit_ports ports ();

  history_unit dut (
    .clk                 (ports.clk),
    .rst_n               (ports.rst_n),
    .dispatch_valid      (ports.dispatch_valid),
    .dispatch_meta       (ports.dispatch_meta),
    .dispatch_ready      (ports.dispatch_ready),
    .operand_select      (ports.operand_select),
    .operand_select_valid(ports.operand_select_valid),
    .operand_data        (ports.operand_data),
    .writeback_valid     (ports.writeback_valid),
    .writeback_write     (ports.writeback_write),
    .writeback_tag       (ports.writeback_tag),
    .writeback_target    (ports.writeback_target),
    .writeback_result    (ports.writeback_result),
    .retire_count        (ports.retire_count),
    .flush_valid         (ports.flush_valid),
    .flush_tag           (ports.flush_tag),
    .flush_request_valid (ports.flush_request_valid),
    .flush_request_tag   (ports.flush_request_tag),
    .flush_request_meta  (ports.flush_request_meta),
    .machine_check       (ports.machine_check),
    .ring_clk            (ports.ring_clk),
    .ring_rst_n          (ports.ring_rst_n),
    .ring_in_valid       (ports.ring_in_valid),
    .ring_in_data        (ports.ring_in_data),
    .ring_out_valid      (ports.ring_out_valid),
    .ring_out_data       (ports.ring_out_data),
    .scan_enable         (ports.scan_enable),
    .scan_mode           (ports.scan_mode),
    .scan_in             (ports.scan_in),
    .scan_out            (ports.scan_out)
  );

  real period_ns;
  history_bench bench;

  // clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    ports.clk = 1'b0;
    forever #(period_ns / 2.0) ports.clk = ~ports.clk;
  end

  initial begin
    ports.ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) ports.ring_clk = ~ports.ring_clk;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // the bench sets its inputs at a quarter period and they reach the ports just after
  initial begin
    ports.rst_n = 1'b0;
    ports.ring_rst_n = 1'b0;
    ports.ring_in_valid = 1'b0;
    ports.scan_enable = 1'b0;
    ports.scan_mode = 1'b0;
    ports.scan_in = 8'h00;
    wait (bench != null);
    forever begin
      #(period_ns * 0.25 + 0.01);
      ports.dispatch_meta = bench.drive_dispatch_meta;
      ports.dispatch_valid = bench.drive_dispatch_valid;
      ports.flush_tag = bench.drive_flush_tag;
      ports.flush_valid = bench.drive_flush_valid;
      ports.operand_select = bench.drive_operand_select;
      ports.operand_select_valid = bench.drive_operand_select_valid;
      ports.rst_n = bench.drive_rst_n;
      ports.scan_enable = bench.drive_scan_enable;
      ports.scan_in = bench.drive_scan_in;
      ports.scan_mode = bench.drive_scan_mode;
      ports.writeback_result = bench.drive_writeback_result;
      ports.writeback_tag = bench.drive_writeback_tag;
      ports.writeback_target = bench.drive_writeback_target;
      ports.writeback_valid = bench.drive_writeback_valid;
      ports.writeback_write = bench.drive_writeback_write;
      @(posedge ports.clk);
    end
  end

  initial begin
    wait (bench != null);
    forever begin
      @(posedge ports.ring_clk);
      #(RING_PERIOD * 0.25 + 0.01);
      ports.ring_in_data = bench.drive_ring_in_data;
      ports.ring_in_valid = bench.drive_ring_in_valid;
      ports.ring_rst_n = bench.drive_ring_rst_n;
    end
  end

  initial begin
    bench = new(ports);
    fork
      bench.ring_process();
    join_none
    bench.run();
  end

endmodule
