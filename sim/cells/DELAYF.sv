`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,           // pad input
  input  logic LOADN,       // low loads DEL_VALUE into the tap count
  input  logic MOVE,        // rising edge moves the tap count one step, the count holds at 0 and 127
  input  logic DIRECTION,   // 0 adds a tap on MOVE, 1 removes one
  output logic Z,           // A delayed by the tap count x 25 ps, transport delay
  output logic CFLAG        // high while the tap count is at the end that DIRECTION moves toward (127 for 0, 0 for 1)
);

  localparam int FLIGHTS = 4;

  int      taps = DEL_VALUE;
  logic    delayed = 1'b0;
  int      edges = 0;
  logic    edge_value = 1'b0;
  realtime edge_time = 0.0;
  realtime newest = 0.0;
  event    launch;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) taps = DEL_VALUE;
    else if (!DIRECTION && taps < 127) taps = taps + 1;
    else if (DIRECTION && taps > 0) taps = taps - 1;
  end

  // The delay can be longer than a bit, so every edge is carried by one of
  // four processes in turn, which holds for edges at least 0.8 ns apart. An
  // edge that a shortened delay lets a later one overtake is dropped.
  always begin
    @(A);
    edge_value = A;
    edge_time = $realtime;
    edges = edges + 1;
    ->launch;
  end

  for (genvar flight = 0; flight < FLIGHTS; flight++) begin : flights
    logic    value = 1'b0;
    realtime launched = 0.0;

    /* verilator lint_off ZERODLY */
    always begin
      @(launch);
      if (edges % FLIGHTS == flight) begin
        value = edge_value;
        launched = edge_time;
        #(taps * 0.025);
        if (launched >= newest) begin
          newest = launched;
          delayed = value;
        end
      end
    end
    /* verilator lint_on ZERODLY */
  end

  assign Z = delayed;
  assign CFLAG = DIRECTION ? taps == 0 : taps == 127;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
