// I/O-cell primitives declared for read_slang; synth_ecp5 maps them to TRELLIS_FF and TRELLIS_IO
(* blackbox *) module OFS1P3BX(input PD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3DX(input CD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3IX(input CD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3JX(input PD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3BX(input PD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3DX(input CD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3IX(input CD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3JX(input PD, D, SP, SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module BB(input I, T, output O, (* iopad_external_pin *) inout B); endmodule
(* blackbox *) module IB(output O, (* iopad_external_pin *) input I); endmodule
(* blackbox *) module OB(input I, (* iopad_external_pin *) output O); endmodule
(* blackbox *) module OBZ(input I, T, (* iopad_external_pin *) output O); endmodule
