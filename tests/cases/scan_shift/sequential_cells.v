`timescale 1ns/1ps

// the scan output changes 20 ps after the clock, so that flops behind deeper clock gates and
// buffers, which see the same edge a few delta cycles later, still take the old value
module SDFHx1_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  reg state;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign #0.02 QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
