`timescale 1ns / 1ps

module ECLKBRIDGECS (
  input  logic CLK0,    // edge clock passed while SEL is low
  input  logic CLK1,    // edge clock passed while SEL is high
  input  logic SEL,
  output logic ECSOUT   // edge clock to the ECLKSYNCB of the other side
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
