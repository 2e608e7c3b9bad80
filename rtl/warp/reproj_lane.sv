module reproj_lane #(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    row_load,
  // the row index travels for the panel side only
  // verilator lint_off UNUSEDSIGNAL
  input  bridge_pkg::row_record_t record,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    active,
  // only SCX >>> 4 and SCY >>> 4 are used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]             source_cx,
  input  logic [23:0]             source_cy,
  // verilator lint_on UNUSEDSIGNAL
  input  bridge_pkg::plane_offsets_t offsets,
  // a static offset was limited at the frame-start copy
  input  logic                    static_saturated,
  output logic                    sample_valid,
  output bridge_pkg::plane_positions_t positions,
  output logic                    offset_saturated
);

  localparam int REPROJ_LATENCY = 12;

  // X and Y are needed only once the reciprocal is ready, so their
  // accumulators run this many cycles behind the W accumulator. The plane
  // offsets run one cycle later still, and take two more to round and saturate.
  localparam int XY_DELAY = 8;
  localparam int OFFSET_DELAY = 9;

  // control delays
  logic [REPROJ_LATENCY-1:0] active_history;
  logic [OFFSET_DELAY-1:0] load_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_history <= '0;
      load_history <= '0;
    end else begin
      active_history <= {active_history[REPROJ_LATENCY-2:0], active};
      load_history <= {load_history[OFFSET_DELAY-2:0], row_load};
    end
  end

  assign sample_valid = active_history[REPROJ_LATENCY-1];

  // start values and steps
  function automatic logic [43:0] extend(logic signed [35:0] word);
    return 44'(word);
  endfunction

  function automatic logic [43:0] half_step(logic signed [35:0] word);
    return LANE == 0 ? 44'd0 : extend(word >>> 1);
  endfunction

  logic signed [35:0] held_x0, held_y0, held_dx, held_dy;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_x0 <= '0;
      held_y0 <= '0;
      held_dx <= '0;
      held_dy <= '0;
    end else if (row_load) begin
      held_x0 <= record.x0;
      held_y0 <= record.y0;
      held_dx <= record.dx;
      held_dy <= record.dy;
    end
  end

  // accumulators, of which only the upper bits are used
  // verilator lint_off UNUSEDSIGNAL
  logic [43:0] x_value, y_value, w_value;
  // verilator lint_on UNUSEDSIGNAL

  split_accumulator w_accumulator (
    .clk,
    .rst,
    .load(row_load),
    .advance(active),
    .base(extend(record.w0) << 6),
    .offset(half_step(record.dw)),
    .step(extend(record.dw)),
    .value(w_value)
  );

  split_accumulator x_accumulator (
    .clk,
    .rst,
    .load(load_history[XY_DELAY-1]),
    .advance(active_history[XY_DELAY-1]),
    .base(extend(held_x0) << 7),
    .offset(half_step(held_dx)),
    .step(extend(held_dx)),
    .value(x_value)
  );

  split_accumulator y_accumulator (
    .clk,
    .rst,
    .load(load_history[XY_DELAY-1]),
    .advance(active_history[XY_DELAY-1]),
    .base(extend(held_y0) << 7),
    .offset(half_step(held_dy)),
    .step(extend(held_dy)),
    .value(y_value)
  );

  // plane offset accumulators, red x, red y, blue x, blue y, in 2^-20 pixel
  logic signed [7:0][15:0] held_spare;

  always_ff @(posedge clk) begin
    if (rst) held_spare <= '0;
    else if (row_load) held_spare <= record.spare;
  end

  for (genvar index = 0; index < 4; index++) begin : plane_offset
    localparam logic signed [14:0] LIMIT = index % 2 == 0 ? 15'sd128 : 15'sd80;

    logic signed [8:0]  fixed;
    logic signed [15:0] start, step;

    always_comb begin
      case (index)
        0: fixed = offsets.red_x;
        1: fixed = offsets.red_y;
        2: fixed = offsets.blue_x;
        default: fixed = offsets.blue_y;
      endcase
    end

    assign start = $signed(held_spare[index]);
    assign step = $signed(held_spare[index + 4]);

    logic signed [27:0] sum;
    logic signed [15:0] held_step;

    always_ff @(posedge clk) begin
      if (rst) begin
        sum <= '0;
        held_step <= '0;
      end else if (load_history[OFFSET_DELAY-1]) begin
        sum <= (28'(start) <<< 12) + (LANE == 0 ? 28'sd0 : 28'(step >>> 1));
        held_step <= step;
      end else if (active_history[OFFSET_DELAY-1]) begin
        sum <= sum + 28'(held_step);
      end
    end

    // the rounding constant and the static offset share one adder
    logic signed [14:0] rounding, rounded;
    logic signed [8:0]  used;
    logic               limited;

    assign rounding = 15'((29'(sum) + {15'(fixed), 14'h2000}) >> 14);

    always_ff @(posedge clk) begin
      rounded <= rounding;
      if (rounded > LIMIT) used <= 9'(LIMIT);
      else if (rounded < -LIMIT) used <= 9'(-LIMIT);
      else used <= rounded[8:0];
      limited <= rounded > LIMIT || rounded < -LIMIT;
    end
  end

  // the static flag is taken in the cycle in which the offsets are
  logic static_rounded, static_used;

  always_ff @(posedge clk) begin
    static_rounded <= static_saturated;
    static_used <= static_rounded;
    offset_saturated <= static_used || plane_offset[0].limited || plane_offset[1].limited
                        || plane_offset[2].limited || plane_offset[3].limited;
  end

  // W clamp to [2^37, 2^39 - 1], kept as Wc >>> 14
  logic [24:0] clamped_w;

  always_ff @(posedge clk) begin
    if (w_value[43] || w_value[42:37] == '0) clamped_w <= 25'd1 << 23;
    else if (w_value[42:39] != '0) clamped_w <= '1;
    else clamped_w <= w_value[38:14];
  end

  // reciprocal seed
  logic [16:0] recip [768];

  initial begin
    for (int index = 0; index < 768; index++)
      recip[index] = 17'(((64'd1 << 26) + 64'(index) + 64'd256) / (64'(index) * 2 + 64'd513));
  end

  logic [9:0] recip_index;
  logic [16:0] recip_read;

  assign recip_index = {clamped_w[24:23] - 2'd1, clamped_w[22:15]};

  always_ff @(posedge clk) recip_read <= recip[recip_index];

  logic [24:0] wt_3, wt_4;
  logic [16:0] y0_4, y0_5, y0_6, y0_7, y0_8;

  always_ff @(posedge clk) begin
    wt_3 <= clamped_w;
    wt_4 <= wt_3;
    y0_4 <= recip_read;
    y0_5 <= y0_4;
    y0_6 <= y0_5;
    y0_7 <= y0_6;
    y0_8 <= y0_7;
  end

  // Newton step
  logic [34:0] seed_low;
  logic [23:0] seed_high;
  logic [41:0] seed_product;
  logic signed [16:0] error;
  logic signed [34:0] correction;
  logic [24:0] reciprocal;

  always_ff @(posedge clk) begin
    seed_low <= wt_4[17:0] * y0_4;
    seed_high <= wt_4[24:18] * y0_4;
    seed_product <= (42'(seed_high) << 18) + 42'(seed_low);
  end

  // e = 2^24 + error, with error within +-2^15 for every clamped W, so
  // y0 * e >>> 16 is taken as (y0 << 8) + (y0 * error >>> 16) on one multiplier.
  always_ff @(posedge clk) begin
    error <= 17'(((43'd1 << 40) - 43'(seed_product)) >> 16);
    correction <= $signed({1'b0, y0_7}) * error;
    reciprocal <= (25'(y0_8) << 8) + 25'(correction >>> 16);
  end

  // projection
  logic signed [25:0] xt, yt;
  logic signed [15:0] x_high_high, y_high_high;
  logic signed [26:0] x_high_low, y_high_low;
  logic [24:0] x_low_high, y_low_high;
  logic [35:0] x_low_low, y_low_low;
  logic [21:0] x8, y8;

  assign xt = x_value[43:18];
  assign yt = y_value[43:18];

  always_ff @(posedge clk) begin
    x_high_high <= $signed(xt[25:18]) * $signed({1'b0, reciprocal[24:18]});
    x_high_low <= $signed(xt[25:18]) * $signed({1'b0, reciprocal[17:0]});
    x_low_high <= xt[17:0] * reciprocal[24:18];
    x_low_low <= xt[17:0] * reciprocal[17:0];
    y_high_high <= $signed(yt[25:18]) * $signed({1'b0, reciprocal[24:18]});
    y_high_low <= $signed(yt[25:18]) * $signed({1'b0, reciprocal[17:0]});
    y_low_high <= yt[17:0] * reciprocal[24:18];
    y_low_low <= yt[17:0] * reciprocal[17:0];
  end

  always_ff @(posedge clk) begin
    x8 <= 22'(((50'(x_high_high) << 36) + ((50'(x_high_low) + 50'(x_low_high)) << 18)
               + 50'(x_low_low)) >> 28) + 22'(source_cx[23:4]);
    y8 <= 22'(((50'(y_high_high) << 36) + ((50'(y_high_low) + 50'(y_low_high)) << 18)
               + 50'(y_low_low)) >> 28) + 22'(source_cy[23:4]);
  end

  // round to 2^-6, then red and blue at green plus their offsets
  logic signed [19:0] x6, y6;

  assign x6 = 20'((x8 + 22'd2) >> 2);
  assign y6 = 20'((y8 + 22'd2) >> 2);

  always_ff @(posedge clk) begin
    positions[0].x <= 21'(x6) + 21'(plane_offset[0].used);
    positions[0].y <= 21'(y6) + 21'(plane_offset[1].used);
    positions[1].x <= 21'(x6);
    positions[1].y <= 21'(y6);
    positions[2].x <= 21'(x6) + 21'(plane_offset[2].used);
    positions[2].y <= 21'(y6) + 21'(plane_offset[3].used);
  end

endmodule
