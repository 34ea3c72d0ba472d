module register_file (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic [3:0]   write_request,
  input  logic [3:0]   write_enable,
  input  logic [19:0]  write_target,
  input  logic [255:0] write_data,
  input  logic [19:0]  capture_target,
  output logic [255:0] capture_data,
  input  logic [3:0]   select_valid,
  input  logic [19:0]  select,
  output logic [255:0] operand_data
);

  logic [3:0][31:0]      write_hit;
  logic [3:0][3:0]       enable_group;
  logic [3:0][7:0]       target_low;
  logic [31:0][3:0]      write_line;
  logic [31:0]           register_write;
  logic [31:0]           register_clock;
  logic [3:0][31:0]      capture_line;
  logic [3:0][31:0]      select_line;
  logic [3:0][3:0][31:0] operand_line;

  // write data select; a port that is dropped still selects, its enable stays low
  for (genvar port = 0; port < 4; port++) begin : write_decode
    for (genvar index = 0; index < 32; index++) begin : target
      assign write_hit[port][index] = write_request[port] && write_target[5*port +: 5] == 5'(index);
    end
  end

  // port 3 wins on equal targets
  for (genvar index = 0; index < 32; index++) begin : write_priority
    assign write_line[index][3] = write_hit[3][index];
    assign write_line[index][2] = write_hit[2][index] && !write_hit[3][index];
    assign write_line[index][1] = write_hit[1][index] && !(write_hit[2][index] || write_hit[3][index]);
    assign write_line[index][0] = write_hit[0][index] && !(write_hit[1][index] || write_hit[2][index] || write_hit[3][index]);
  end

  // clock-gate enables; the late enable meets only the group decode, which
  // loads it with four gates, and each group line then meets the low decode
  for (genvar port = 0; port < 4; port++) begin : enable_decode
    for (genvar group = 0; group < 4; group++) begin : high
      assign enable_group[port][group] = write_enable[port] && write_target[5*port + 3 +: 2] == 2'(group);
    end

    for (genvar index = 0; index < 8; index++) begin : low
      assign target_low[port][index] = write_target[5*port +: 3] == 3'(index);
    end
  end

  for (genvar index = 0; index < 32; index++) begin : enable_line
    assign register_write[index] = (enable_group[0][index / 8] && target_low[0][index % 8]) || (enable_group[1][index / 8] && target_low[1][index % 8]) || (enable_group[2][index / 8] && target_low[2][index % 8]) || (enable_group[3][index / 8] && target_low[3][index % 8]);
  end

  always_ff @(posedge clk) begin
    assert (!(|(write_enable & ~write_request)));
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

  // read decode
  for (genvar port = 0; port < 4; port++) begin : read_decode
    for (genvar index = 0; index < 32; index++) begin : target
      assign capture_line[port][index] = capture_target[5*port +: 5] == 5'(index);
      assign select_line[port][index] = select[5*port +: 5] == 5'(index);
    end
  end

  // operand select registers
  // each quarter of the slices has its own copy to cut the word-line load on the operand read.
  // keep stops synthesis from merging the copies.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : operand_select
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

    assign operand_line[quarter] = line;
  end

  // bit slices in bit order
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : slice
    logic [3:0] slice_capture;
    logic [3:0] slice_operand;

    register_file_slice bit_slice (
      .register_clock (register_clock),
      .write_line     (write_line),
      .write_data     ({write_data[192 + bit_index], write_data[128 + bit_index], write_data[64 + bit_index], write_data[bit_index]}),
      .capture_line   (capture_line),
      .operand_line   (operand_line[bit_index / 16]),
      .capture_data   (slice_capture),
      .operand_data   (slice_operand)
    );

    for (genvar port = 0; port < 4; port++) begin : port_out
      assign capture_data[64*port + bit_index] = slice_capture[port];
      assign operand_data[64*port + bit_index] = slice_operand[port];
    end
  end

endmodule
