`timescale 1ns / 1ps

/* verilator lint_off DECLFILENAME */
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output logic Y
);

  assign Y = E ? A : 1'bz;

endmodule
/* verilator lint_on DECLFILENAME */
