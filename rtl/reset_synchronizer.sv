module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic early_reset,
  output logic reset
);

  logic [2:0] stage;

  // no flop has an asynchronous reset, so assertion is synchronized too
  always_ff @(posedge clk) begin
    stage[0] <= !reset_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign early_reset = stage[1];

  // the tester drives the logic reset from the pin in scan mode
  assign reset = scan_mode ? !reset_n : stage[2];

endmodule
