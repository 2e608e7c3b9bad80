module split_accumulator #(
  parameter int WIDTH = 44,
  parameter int LOW = 22
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic             advance,
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] offset,
  input  logic [WIDTH-1:0] step,
  output logic [WIDTH-1:0] value
);

  localparam int HIGH = WIDTH - LOW;

  // The carry out of the low half is added to the high half one step later, so
  // neither feedback adder is wider than half the word. The word is
  // (high + carry) * 2^LOW + low, and value shows it one cycle late.
  logic [LOW-1:0] low;
  logic [HIGH-1:0] high;
  logic carry;
  logic [WIDTH-1:0] held_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
      held_step <= '0;
    end else if (load) begin
      {carry, low} <= {1'b0, base[LOW-1:0]} + {1'b0, offset[LOW-1:0]};
      high <= base[WIDTH-1:LOW] + offset[WIDTH-1:LOW];
      held_step <= step;
    end else if (advance) begin
      {carry, low} <= {1'b0, low} + {1'b0, held_step[LOW-1:0]};
      high <= high + held_step[WIDTH-1:LOW] + HIGH'(carry);
    end
  end

  always_ff @(posedge clk) value <= {high + HIGH'(carry), low};

endmodule
