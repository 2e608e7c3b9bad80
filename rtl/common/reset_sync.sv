module reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* async_reg = "true" *) logic [1:0] chain;

  initial chain = 2'b11;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= 2'b11;
    else chain <= {chain[0], 1'b0};
  end

  assign rst = chain[1];

endmodule
