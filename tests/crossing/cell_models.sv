// Behavioural models of the kit cells that the RTL instantiates

module AND2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
