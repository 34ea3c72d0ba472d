`timescale 1ns/1ps

module scan_shift_tb;
  localparam int Chains = 8;
  localparam int MaxCycles = 4096;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_enable = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [3:0]   dispatch_valid = '0;
  logic [255:0] dispatch_meta = '0;
  logic [19:0]  operand_select = '0;
  logic [3:0]   operand_select_valid = '0;
  logic [3:0]   writeback_valid = '0;
  logic [3:0]   writeback_write = '0;
  logic [35:0]  writeback_tag = '0;
  logic [19:0]  writeback_target = '0;
  logic [255:0] writeback_result = '0;
  logic         flush_valid = 1'b0;
  logic [8:0]   flush_tag = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          dispatch_ready;
  wire  [255:0] operand_data;
  wire  [2:0]   retire_count;
  wire          flush_request_valid;
  wire  [8:0]   flush_request_tag;
  wire  [63:0]  flush_request_meta;
  wire          machine_check;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

  history_unit dut (.*);

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // watchdog
  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

  int length [Chains];
  int invert [Chains];
  logic pattern [Chains][MaxCycles];
  int mismatches [Chains];
  int unknowns [Chains];
  int compared [Chains];
  int first_error [Chains];
  int cycles;
  int given_length;
  int given_invert;
  logic [15:0] lfsr;
  logic expected;
  bit failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), given_invert)) begin
        $display("SCAN SHIFT FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > cycles)
        cycles = length[chain];
    end

    // twice the longest chain, so that every chain shows at least its own length of pattern
    cycles = 2 * cycles + 16;
    if (cycles > MaxCycles) begin
      $display("SCAN SHIFT FAIL chains longer than %0d flops", MaxCycles / 2);
      $finish;
    end

    // a marker of eight ones, then a pseudo-random sequence with its own seed for each chain
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr = 16'hace1 + 16'(chain * 997);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 8) begin
          pattern[chain][cycle] = 1'b1;
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end

    // new scan input after each falling edge, scan output read before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #4;
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain][cycle + 1 - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== expected)
            mismatches[chain]++;
          if (scan_out[chain] !== expected && first_error[chain] < 0)
            first_error[chain] = cycle;
        end
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] > length[chain]) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits compared",
                 chain, length[chain], invert[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        failed = 1'b1;
        $display("FAIL chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown, first at shift cycle %0d",
                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    $display("SCAN SHIFT %0s after %0d shift cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end
endmodule
