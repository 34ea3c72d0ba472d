module register_file_slice (
  input  logic [31:0]      register_clock,
  input  logic [31:0][3:0] write_line,
  input  logic [3:0]       write_data,
  input  logic [3:0][31:0] capture_line,
  input  logic [3:0][31:0] operand_line,
  output logic [3:0]       capture_data,
  output logic [3:0]       operand_data
);

  logic [31:0] stored;
  logic [31:0] next;

  // write data select
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      next[index] = |(write_line[index] & write_data);
    end
  end

  // storage, clocked only when written
  for (genvar index = 0; index < 32; index++) begin : word
    logic value;

    always_ff @(posedge register_clock[index]) begin
      value <= next[index];
    end

    assign stored[index] = value;
  end

  // one-hot read ports
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      capture_data[port] = |(capture_line[port] & stored);
      operand_data[port] = |(operand_line[port] & stored);
    end
  end

endmodule
