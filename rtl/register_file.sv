module register_file (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic [3:0]   writeback_valid,
  input  logic [3:0]   writeback_write,
  input  logic         writeback_keep,
  input  logic [19:0]  writeback_target,
  input  logic [3:0]   restore_valid,
  input  logic [19:0]  restore_target,
  input  logic [255:0] write_data,
  output logic [255:0] capture_data,
  input  logic [3:0]   select_valid,
  input  logic [19:0]  select,
  output logic [255:0] operand_data
);

  logic [3:0]            writeback_request;
  logic                  restore_allowed;
  (* keep *)
  logic [3:0][3:0]       target_high;
  (* keep *)
  logic [3:0][7:0]       target_low;
  logic [3:0][31:0]      target_line;
  logic [3:0][31:0]      restore_target_line;
  logic [3:0]            writeback_enable;
  logic [31:0][3:0]      writeback_hit;
  logic [31:0][3:0]      restore_hit;
  logic [31:0][3:0]      writeback_first;
  logic [31:0][3:0]      restore_first;
  logic [31:0][3:0]      write_line;
  logic [31:0]           restore_early;
  logic [31:0]           register_write;
  logic [31:0]           register_clock;
  logic [3:0][31:0]      select_line;
  logic [7:0][3:0][31:0] operand_line;

  // a restore uses its port only in a cycle without writebacks
  assign writeback_request = writeback_valid & writeback_write;
  assign restore_allowed = !(|writeback_valid);

  // writeback target decode, one per port, shared by the write and the capture read.
  // keep holds the predecode, so each target bit loads only its own predecoder.
  for (genvar port = 0; port < 4; port++) begin : target_decode
    for (genvar group = 0; group < 4; group++) begin : high
      assign target_high[port][group] = writeback_target[5*port + 3 +: 2] == 2'(group);
    end

    for (genvar index = 0; index < 8; index++) begin : low
      assign target_low[port][index] = writeback_target[5*port +: 3] == 3'(index);
    end

    for (genvar index = 0; index < 32; index++) begin : line
      assign target_line[port][index] = target_high[port][index / 8] && target_low[port][index % 8];
    end
  end

  // restore target decode, early from the walk's restore register
  for (genvar port = 0; port < 4; port++) begin : restore_decode
    for (genvar index = 0; index < 32; index++) begin : line
      assign restore_target_line[port][index] = restore_target[5*port +: 5] == 5'(index);
    end
  end

  // write data select, port 3 first on equal targets
  // a dropped writeback still selects, only its enable stays low. Writebacks
  // and restores are ranked apart so that the late restore_allowed comes last.
  for (genvar index = 0; index < 32; index++) begin : write_select
    for (genvar port = 0; port < 4; port++) begin : hit
      assign writeback_hit[index][port] = writeback_request[port] && target_line[port][index];
      assign restore_hit[index][port] = restore_valid[port] && restore_target_line[port][index];
    end

    assign writeback_first[index] = highest(writeback_hit[index]);
    assign restore_first[index] = highest(restore_hit[index]);
    assign write_line[index] = writeback_first[index] | (restore_first[index] & {4{restore_allowed}});
  end

  // clock-gate enables
  // the restore term is formed from registers and meets the late writebacks last
  assign writeback_enable = writeback_request & {4{writeback_keep}};

  for (genvar index = 0; index < 32; index++) begin : enable_line
    assign restore_early[index] = |restore_hit[index];
    assign register_write[index] = (writeback_enable[0] && target_line[0][index]) || (writeback_enable[1] && target_line[1][index]) || (writeback_enable[2] && target_line[2][index]) || (writeback_enable[3] && target_line[3][index]) || (restore_allowed && restore_early[index]);
  end

  // register clock gates
  for (genvar index = 0; index < 32; index++) begin : register_gate
    clock_gate gate (
      .clk         (clk),
      .enable      (register_write[index]),
      .test_enable (scan_enable),
      .gated_clk   (register_clock[index])
    );
  end

  // operand select decode
  for (genvar port = 0; port < 4; port++) begin : select_decode
    for (genvar index = 0; index < 32; index++) begin : target
      assign select_line[port][index] = select[5*port +: 5] == 5'(index);
    end
  end

  // operand select registers
  // each eighth of the slices has its own copy, so a select flop drives its
  // slices' read gates without a buffer chain. keep stops synthesis from
  // merging the copies.
  for (genvar copy = 0; copy < 8; copy++) begin : operand_select
    logic [3:0][31:0] line;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int port = 0; port < 4; port++) begin
        if (rst) begin
          line[port] <= '0;
        end else if (select_valid[port]) begin
          line[port] <= select_line[port];
        end
      end
    end

    assign operand_line[copy] = line;
  end

  // bit slices in bit order
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : slice
    logic [3:0] slice_capture;
    logic [3:0] slice_operand;

    register_file_slice bit_slice (
      .register_clock (register_clock),
      .write_line     (write_line),
      .write_data     ({write_data[192 + bit_index], write_data[128 + bit_index], write_data[64 + bit_index], write_data[bit_index]}),
      .capture_line   (target_line),
      .operand_line   (operand_line[bit_index / 8]),
      .capture_data   (slice_capture),
      .operand_data   (slice_operand)
    );

    for (genvar port = 0; port < 4; port++) begin : port_out
      assign capture_data[64*port + bit_index] = slice_capture[port];
      assign operand_data[64*port + bit_index] = slice_operand[port];
    end
  end

  // highest-numbered request only
  function automatic logic [3:0] highest(input logic [3:0] request);
    highest[3] = request[3];
    highest[2] = request[2] && !request[3];
    highest[1] = request[1] && !(request[2] || request[3]);
    highest[0] = request[0] && !(request[1] || request[2] || request[3]);
  endfunction

endmodule
