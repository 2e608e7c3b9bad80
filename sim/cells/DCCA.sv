module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CE ? CLKI : 1'b0;

endmodule
