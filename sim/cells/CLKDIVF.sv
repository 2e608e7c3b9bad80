`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,      // edge clock
  input  logic RST,       // high holds CDIVX low, division restarts at the first rising CLKI edge after release
  input  logic ALIGNWD,   // must stay low, a high level stops the simulation
  output logic CDIVX      // DIV "3.5": rises on every seventh CLKI edge, alternately a rising and a falling one, high for four CLKI half periods and low for three; DIV "2.0": CLKI divided by two. Changes after every process woken by the same CLKI edge has run.
);

  localparam int HALVES = DIV == "3.5" ? 7 : 4;
  localparam int HIGH_HALVES = (HALVES + 1) / 2;

  logic divided = 1'b0;
  logic started = 1'b0;
  int   half_count = 0;

  initial begin
    if (DIV != "3.5" && DIV != "2.0") $fatal(1, "CLKDIVF %m: DIV \"%s\" is not modeled", DIV);
  end

  always @(CLKI or posedge RST) begin
    if (RST) begin
      started = 1'b0;
      divided <= 1'b0;
    end else if (!started) begin
      if (CLKI === 1'b1) begin
        started = 1'b1;
        half_count = 0;
        divided <= 1'b1;
      end
    end else begin
      half_count = (half_count + 1) % HALVES;
      divided <= half_count < HIGH_HALVES;
    end
  end

  always @(posedge ALIGNWD) $fatal(1, "CLKDIVF %m: ALIGNWD is not modeled");

  assign CDIVX = divided;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
