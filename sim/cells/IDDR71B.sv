`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module IDDR71B #(
  parameter GSR = "ENABLED",
  parameter real WINDOW = 0.1,   // ns; a D change less than this before an ECLK edge, or up to this after it, gives a random bit
  parameter int SEED = 1         // start of the random bits, nonzero
) (
  input  logic D,         // serial data, sampled at every ECLK edge
  input  logic SCLK,      // CLKDIVF "3.5" output divided from the same ECLK
  input  logic ECLK,
  input  logic RST,       // high clears the outputs and the word timing
  input  logic ALIGNWD,   // must stay low, a high level stops the simulation
  output logic Q6,        // Q0..Q6: the samples at the seven ECLK edges ending with the one where SCLK rose, Q0 the earliest (slot 0), updated at the next rising SCLK edge
  output logic Q5,
  output logic Q4,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [6:0]  samples = '0;
  logic [6:0]  complete = '0;
  logic [6:0]  word = '0;
  logic        sclk_last = 1'b0;
  realtime     changed = -1.0e9;
  realtime     sampled = -1.0e9;
  logic [31:0] noise = 32'(SEED);

  // The setup and hold window of +/-100 ps is an assumed figure, not a
  // device one, and lies inside the 0.5 ns that the interface budget allows
  // for sampling. A D change inside it gives a random bit. A change after
  // the edge replaces the newest sample, which is still the newest because
  // the window is shorter than half an ECLK period.
  function automatic logic random_bit();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise[0];
  endfunction

  always begin
    @(D);
    changed = $realtime;
    if (changed - sampled <= WINDOW && !RST) samples[6] = random_bit();
  end

  always begin
    @(ECLK or posedge RST);
    if (RST) begin
      samples = '0;
      complete = '0;
      sclk_last = 1'b0;
    end else if (ECLK === 1'b0 || ECLK === 1'b1) begin
      if (SCLK && !sclk_last) complete = samples;
      sampled = $realtime;
      samples = {sampled - changed < WINDOW ? random_bit() : D, samples[6:1]};
      sclk_last = SCLK;
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= '0;
    else word <= complete;
  end

  always @(posedge ALIGNWD) $fatal(1, "IDDR71B %m: ALIGNWD is not modeled");

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = word;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
