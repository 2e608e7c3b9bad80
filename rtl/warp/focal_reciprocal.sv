module focal_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] focal,
  output logic        busy,
  output logic [35:0] reciprocal
);

  localparam logic [35:0] LIMIT = (36'd1 << 35) - 36'd1;

  // Above 2^13 the quotient of 2^48 fits in 35 bits, so the division starts at
  // quotient bit 34 with the partial remainder 2^14. Anything at or below 2^13,
  // zero included, takes the limit.
  logic saturate;
  logic [24:0] remainder;
  logic [33:0] quotient;
  logic [5:0] count;

  logic fits;

  assign fits = remainder >= {1'b0, focal};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 6'd35;
    end else if (busy) begin
      count <= count - 6'd1;
      if (count == 6'd1) busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      saturate <= focal <= 24'd8192;
      remainder <= 25'd1 << 14;
      quotient <= '0;
    end else if (busy) begin
      remainder <= {fits ? remainder[23:0] - focal : remainder[23:0], 1'b0};
      quotient <= {quotient[32:0], fits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) reciprocal <= LIMIT;
    else if (busy && count == 6'd1) reciprocal <= saturate ? LIMIT : {1'b0, quotient[33:0], fits};
  end

endmodule
