// Sequential ASAP7 cells for zero-delay netlist simulation in Icarus
//
// These replace the kit's sequential models. The kit's flops update in the
// active region, so a flop behind a deeper zero-delay clock tree takes its
// neighbour's new value and a shift chain skips bits. Here every flop updates
// with a nonblocking assignment, after all clock edges have propagated.

`timescale 1ns/1ps

`define RISE_SCAN(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FALL_SCAN(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(negedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define RISE_QN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define FALL_QN(name) \
module name (output reg QN, input D, input CLK); \
  always @(negedge CLK) QN <= ~D; \
endmodule

`define RISE_Q(name) \
module name (output reg Q, input D, input CLK); \
  always @(posedge CLK) Q <= D; \
endmodule

`define FALL_Q(name) \
module name (output reg Q, input D, input CLK); \
  always @(negedge CLK) Q <= D; \
endmodule

`define HIGH_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @* if (CLK) Q <= D; \
endmodule

`define LOW_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @* if (!CLK) Q <= D; \
endmodule

// clock gate: enable latched while the clock is low
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`RISE_SCAN(SDFHx1_ASAP7_75t_R)
`RISE_SCAN(SDFHx2_ASAP7_75t_R)
`RISE_SCAN(SDFHx3_ASAP7_75t_R)
`RISE_SCAN(SDFHx4_ASAP7_75t_R)
`FALL_SCAN(SDFLx1_ASAP7_75t_R)
`FALL_SCAN(SDFLx2_ASAP7_75t_R)
`FALL_SCAN(SDFLx3_ASAP7_75t_R)
`FALL_SCAN(SDFLx4_ASAP7_75t_R)
`RISE_QN(DFFHQNx1_ASAP7_75t_R)
`RISE_QN(DFFHQNx2_ASAP7_75t_R)
`RISE_QN(DFFHQNx3_ASAP7_75t_R)
`FALL_QN(DFFLQNx1_ASAP7_75t_R)
`FALL_QN(DFFLQNx2_ASAP7_75t_R)
`FALL_QN(DFFLQNx3_ASAP7_75t_R)
`RISE_Q(DFFHQx4_ASAP7_75t_R)
`FALL_Q(DFFLQx4_ASAP7_75t_R)
`HIGH_LATCH(DHLx1_ASAP7_75t_R)
`HIGH_LATCH(DHLx2_ASAP7_75t_R)
`HIGH_LATCH(DHLx3_ASAP7_75t_R)
`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// clock gates as RTL instantiates them, in the other flavours
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

// logic cells that the RTL instantiates, in its flavour
module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
