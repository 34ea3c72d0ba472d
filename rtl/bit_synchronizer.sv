module bit_synchronizer #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first <= data_in;
      data_out <= first;
    end
  end

endmodule
