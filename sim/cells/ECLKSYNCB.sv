`timescale 1ns / 1ps

/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  logic ECLKI,   // edge clock
  input  logic STOP,    // high holds ECLKO low, taken at falling ECLKI edges so no pulse is cut short
  output logic ECLKO    // ECLKI while not stopped
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
/* verilator lint_on PROCASSINIT */
