// Behavioural models of the ECP5 I/O cells used by sdram_phy, simulation only.
// Outputs of the output cells change IO_TCO ns after their clock edge, which stands
// for the clock-to-pad delay of the interface budget. Input cells have no delay.
// The delays are transport delays, because an inertial delay longer than half a
// clock period would swallow the forwarded SDRAM clock. The clock cell splits its
// delay in two stages so that no stage holds two pending changes, which Verilator
// and Icarus resolve differently.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

`ifndef IO_TCO
`define IO_TCO 3.5
`endif

module OFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output logic Q);
  logic state;
  always @(posedge SCLK or posedge CD)
    if (CD) state <= 1'b0;
    else if (SP) state <= D;
  always @(state) Q <= #(`IO_TCO) state;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output logic Q);
  logic state;
  always @(posedge SCLK or posedge PD)
    if (PD) state <= 1'b1;
    else if (SP) state <= D;
  always @(state) Q <= #(`IO_TCO) state;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output logic Q);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (input SCLK, input RST, input D0, input D1, output logic Q);
  logic first;
  logic second;
  logic value;
  logic halfway;
  always @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= 2'b00;
    else {first, second} <= {D0, D1};
  always @(SCLK or first or second) value = SCLK ? first : second;
  always @(value) halfway <= #(`IO_TCO / 2.0) value;
  always @(halfway) Q <= #(`IO_TCO / 2.0) halfway;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
