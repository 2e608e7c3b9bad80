`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,      // CLKDIVF "3.5" output divided from the same ECLK
  input  logic ECLK,
  input  logic RST,       // high drives Q low and clears the word
  input  logic D6,        // D0..D6: word taken at the rising SCLK edge, D0 leaves first (slot 0)
  input  logic D5,
  input  logic D4,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q          // one bit per ECLK edge, D0 from the first ECLK edge after the next rising SCLK edge
);

  logic [6:0] captured = '0;
  logic [6:0] shifting = '0;
  logic       sclk_last = 1'b0;
  logic       serial = 1'b0;
  int         slot = 7;

  always @(posedge SCLK or posedge RST) begin
    if (RST) captured <= '0;
    else captured <= {D6, D5, D4, D3, D2, D1, D0};
  end

  always @(ECLK or posedge RST) begin
    if (RST) begin
      shifting = '0;
      sclk_last = 1'b0;
      slot = 7;
      serial <= 1'b0;
    end else if (ECLK === 1'b0 || ECLK === 1'b1) begin
      if (SCLK && !sclk_last) begin
        shifting = captured;
        slot = 0;
      end
      if (slot < 7) begin
        serial <= shifting[slot];
        slot = slot + 1;
      end
      sclk_last = SCLK;
    end
  end

  assign Q = serial;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
