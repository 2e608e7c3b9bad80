module strip_eye
  import bridge_pkg::*;
(
  input  logic               wr_clk,
  input  logic               wr_en,
  input  logic               wr_row_parity,
  input  logic               wr_word_parity,
  input  logic [11:0]        wr_addr,
  input  logic [31:0]        wr_red,
  input  logic [31:0]        wr_green,
  input  logic [31:0]        wr_blue,
  input  logic               clk,
  input  logic               rst,
  input  logic [11:0]        host_rows,
  input  logic [11:0]        row_n,
  input  logic               sample_valid,
  input  logic signed [19:0] x6_0,
  input  logic signed [19:0] y6_0,
  input  logic signed [19:0] x6_1,
  input  logic signed [19:0] y6_1,
  output logic               pixel_valid,
  output logic [23:0]        rgb_0,
  output logic [23:0]        rgb_1,
  output logic               strip_flag_0,
  output logic               strip_flag_1,
  output logic               image_flag_0,
  output logic               image_flag_1
);

  localparam int STRIP_LATENCY = 15;

  localparam int PLANES = 3;
  localparam int LANES = 2;

  // write port register
  logic                   write_enable;
  logic [1:0]             write_bank;
  logic [11:0]            write_address;
  logic [PLANES-1:0][31:0] write_data;

  initial write_enable = 1'b0;

  always_ff @(posedge wr_clk) begin
    write_enable <= wr_en;
    write_bank <= {wr_row_parity, wr_word_parity};
    write_address <= wr_addr;
    write_data <= {wr_blue, wr_green, wr_red};
  end

  logic [STRIP_LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[STRIP_LATENCY-1:1], sample_valid};
  end

  // sample register
  logic signed [19:0] sample_x_0;
  logic signed [19:0] sample_y_0;
  logic signed [19:0] sample_x_1;
  logic signed [19:0] sample_y_1;
  logic [11:0]        sample_n;
  logic signed [13:0] rows_minus_1;
  logic signed [13:0] rows_minus_2;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_x_0 <= x6_0;
      sample_y_0 <= y6_0;
      sample_x_1 <= x6_1;
      sample_y_1 <= y6_1;
      sample_n <= row_n;
    end
    rows_minus_1 <= $signed({2'b00, host_rows}) - 14'sd1;
    rows_minus_2 <= $signed({2'b00, host_rows}) - 14'sd2;
  end

  // image clamp
  typedef struct packed {
    logic        clamped;
    logic [6:0]  fraction;
    logic [10:0] index;
  } column_clamp_t;

  typedef struct packed {
    logic               clamped;
    logic [6:0]         fraction;
    logic signed [13:0] index;
  } row_clamp_t;

  function automatic column_clamp_t clamp_column(input logic signed [19:0] position);
    column_clamp_t result;
    result.clamped = 1'b0;
    result.fraction = {1'b0, position[5:0]};
    result.index = position[16:6];
    if (position < 0) begin
      result.clamped = 1'b1;
      result.fraction = 7'd0;
      result.index = '0;
    end else if ($signed(position[19:6]) >= 14'(COLS - 1)) begin
      result.clamped = 1'b1;
      result.fraction = 7'd64;
      result.index = 11'(COLS - 2);
    end
    return result;
  endfunction

  function automatic row_clamp_t clamp_row(input logic signed [19:0] position,
                                           input logic signed [13:0] last,
                                           input logic signed [13:0] second);
    row_clamp_t result;
    result.clamped = 1'b0;
    result.fraction = {1'b0, position[5:0]};
    result.index = position[19:6];
    if (position < 0) begin
      result.clamped = 1'b1;
      result.fraction = 7'd0;
      result.index = '0;
    end else if ($signed(position[19:6]) >= last) begin
      result.clamped = 1'b1;
      result.fraction = 7'd64;
      result.index = second;
    end
    return result;
  endfunction

  column_clamp_t column_0_next, column_1_next;
  row_clamp_t    row_0_next;
  logic          row_1_outside;

  assign column_0_next = clamp_column(sample_x_0);
  assign column_1_next = clamp_column(sample_x_1);
  assign row_0_next = clamp_row(sample_y_0, rows_minus_1, rows_minus_2);
  assign row_1_outside = sample_y_1 < 0 || $signed(sample_y_1[19:6]) >= rows_minus_1;

  logic [10:0]        image_column_0, image_column_1;
  logic [6:0]         image_fraction_x_0, image_fraction_x_1;
  logic [6:0]         image_fraction_y_0;
  logic signed [13:0] image_row;
  logic               image_clamped_0, image_clamped_1;
  logic signed [13:0] window_low, window_high;
  logic signed [19:0] image_y_1;

  always_ff @(posedge clk) begin
    image_column_0 <= column_0_next.index;
    image_column_1 <= column_1_next.index;
    image_fraction_x_0 <= column_0_next.fraction;
    image_fraction_x_1 <= column_1_next.fraction;
    image_fraction_y_0 <= row_0_next.fraction;
    image_row <= row_0_next.index;
    image_clamped_0 <= column_0_next.clamped | row_0_next.clamped;
    image_clamped_1 <= column_1_next.clamped | row_1_outside;
    window_low <= $signed({2'b00, sample_n}) - 14'sd34;
    window_high <= $signed({2'b00, sample_n}) - 14'sd2;
    image_y_1 <= sample_y_1;
  end

  // row window and lane 1 column window
  logic [8:0]         word_base_next;
  logic [10:0]        column_base;
  logic signed [13:0] window_row_signed;
  logic [6:0]         window_fraction_y_0_next, window_fraction_x_1_next;
  logic [2:0]         offset_1_next;
  logic               row_clamped, column_clamped;

  assign word_base_next = image_column_0[10:2];
  assign column_base = {word_base_next, 2'b00};

  always_comb begin
    window_row_signed = image_row;
    window_fraction_y_0_next = image_fraction_y_0;
    row_clamped = 1'b0;
    if (image_row < window_low) begin
      window_row_signed = window_low;
      window_fraction_y_0_next = 7'd0;
      row_clamped = 1'b1;
    end else if (image_row > window_high) begin
      window_row_signed = window_high;
      window_fraction_y_0_next = 7'd64;
      row_clamped = 1'b1;
    end
    if (window_row_signed < 0) window_row_signed = '0;

    offset_1_next = 3'(image_column_1 - column_base);
    window_fraction_x_1_next = image_fraction_x_1;
    column_clamped = 1'b0;
    if (image_column_1 < column_base) begin
      offset_1_next = 3'd0;
      window_fraction_x_1_next = 7'd0;
      column_clamped = 1'b1;
    end else if (image_column_1 > column_base + 11'd6) begin
      offset_1_next = 3'd6;
      window_fraction_x_1_next = 7'd64;
      column_clamped = 1'b1;
    end
  end

  logic [11:0]        window_row;
  logic [8:0]         word_base;
  logic [1:0]         window_offset_0;
  logic [2:0]         window_offset_1;
  logic [6:0]         window_fraction_x_0, window_fraction_x_1;
  logic [6:0]         window_fraction_y_0;
  logic               window_strip_0, window_strip_1;
  logic               window_image_0, window_image_1;
  logic signed [19:0] window_y_1;

  always_ff @(posedge clk) begin
    window_row <= window_row_signed[11:0];
    word_base <= word_base_next;
    window_offset_0 <= image_column_0[1:0];
    window_offset_1 <= offset_1_next;
    window_fraction_x_0 <= image_fraction_x_0;
    window_fraction_x_1 <= window_fraction_x_1_next;
    window_fraction_y_0 <= window_fraction_y_0_next;
    window_strip_0 <= row_clamped;
    window_strip_1 <= row_clamped | column_clamped;
    window_image_0 <= image_clamped_0;
    window_image_1 <= image_clamped_1;
    window_y_1 <= image_y_1;
  end

  // lane 1 vertical fraction
  logic signed [21:0] lane_1_rise;
  logic [6:0]         fraction_y_1_next;

  assign lane_1_rise = 22'(window_y_1) - $signed({4'b0000, window_row, 6'b000000});

  assign fraction_y_1_next = lane_1_rise < 0 ? 7'd0 : lane_1_rise > 22'sd64 ? 7'd64 : lane_1_rise[6:0];

  // pipeline side data
  typedef struct packed {
    logic [6:0] fraction_x_0;
    logic [6:0] fraction_x_1;
    logic [6:0] fraction_y_0;
    logic [6:0] fraction_y_1;
    logic [1:0] offset_0;
    logic [2:0] offset_1;
    logic       row_parity;
    logic       word_parity;
    logic       strip_0;
    logic       strip_1;
    logic       image_0;
    logic       image_1;
  } side_t;

  side_t entry;
  side_t [STRIP_LATENCY-1:4] side;

  assign entry.fraction_x_0 = window_fraction_x_0;
  assign entry.fraction_x_1 = window_fraction_x_1;
  assign entry.fraction_y_0 = window_fraction_y_0;
  assign entry.fraction_y_1 = fraction_y_1_next;
  assign entry.offset_0 = window_offset_0;
  assign entry.offset_1 = window_offset_1;
  assign entry.row_parity = window_row[0];
  assign entry.word_parity = word_base[0];
  assign entry.strip_0 = window_strip_0;
  assign entry.strip_1 = window_strip_1;
  assign entry.image_0 = window_image_0;
  assign entry.image_1 = window_image_1;

  always_ff @(posedge clk) begin
    side[4] <= entry;
    for (int stage = 5; stage < STRIP_LATENCY; stage++) side[stage] <= side[stage - 1];
  end

  // The slot is 4 * ((yi >> 2) mod 9) + (yi & 3). The mod 9 is taken by digit sums,
  // because 64 is 1 and 8 is -1 modulo 9.
  logic [6:0] slot_sum;
  logic [1:0] slot_low;
  logic [7:0] word_half_even, word_half_odd;

  always_ff @(posedge clk) begin
    slot_sum <= 7'(window_row[11:8]) + 7'(window_row[7:2]);
    slot_low <= window_row[1:0];
    word_half_even <= 8'((10'(word_base) + 10'd1) >> 1);
    word_half_odd <= word_base[8:1];
  end

  logic signed [4:0] residue_difference;

  assign residue_difference = $signed({2'b00, slot_sum[2:0]}) - $signed({1'b0, slot_sum[6:3]});

  logic [3:0] slot_residue;
  logic [1:0] residue_low;
  logic [7:0] residue_word_even, residue_word_odd;

  always_ff @(posedge clk) begin
    slot_residue <= 4'(residue_difference < 0 ? residue_difference + 5'sd9 : residue_difference);
    residue_low <= slot_low;
    residue_word_even <= word_half_even;
    residue_word_odd <= word_half_odd;
  end

  // read addresses
  // The parity 0 bank holds row yi + 1 when yi is odd, so its slot wraps from 35 to 0.
  logic [11:0] row_base_table [2][64];

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      row_base_table[0][slot] = 12'(ROW_WORDS_PER_BANK * (((slot + 1) / 2) % (STRIP_SLOTS / 2)));
      row_base_table[1][slot] = 12'(ROW_WORDS_PER_BANK * (slot / 2));
    end
  end

  logic [1:0][11:0] row_base;
  logic [1:0][7:0]  word_half;

  assign row_base[0] = row_base_table[0][{slot_residue, residue_low}];
  assign row_base[1] = row_base_table[1][{slot_residue, residue_low}];
  assign word_half[0] = residue_word_even;
  assign word_half[1] = residue_word_odd;

  logic [11:0] read_address [2][2];

  always_ff @(posedge clk) begin
    for (int row_parity = 0; row_parity < 2; row_parity++) begin
      for (int word_parity = 0; word_parity < 2; word_parity++) begin
        read_address[row_parity][word_parity] <= row_base[row_parity] + 12'(word_half[word_parity]);
      end
    end
  end

  // strip banks
  logic [31:0] bank_data [PLANES][2][2];

  for (genvar plane = 0; plane < PLANES; plane++) begin : planes
    for (genvar row_parity = 0; row_parity < 2; row_parity++) begin : rows
      for (genvar word_parity = 0; word_parity < 2; word_parity++) begin : words
        strip_bank bank (
          .wr_clk,
          .wr_en(write_enable && write_bank == {1'(row_parity), 1'(word_parity)}),
          .wr_addr(write_address),
          .wr_data(write_data[plane]),
          .rd_clk(clk),
          .rd_addr(read_address[row_parity][word_parity]),
          .rd_data(bank_data[plane][row_parity][word_parity])
        );
      end
    end
  end

  // crossbar
  logic       crossbar_row_parity, crossbar_word_parity;
  logic [7:0] columns [PLANES][2][8];

  assign crossbar_row_parity = side[8].row_parity;
  assign crossbar_word_parity = side[8].word_parity;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 8; column++) begin
          columns[plane][row][column] = bank_data[plane][crossbar_row_parity ^ 1'(row)]
            [crossbar_word_parity ^ 1'(column / 4)][8 * (column % 4) +: 8];
        end
      end
    end
  end

  logic [7:0] patch [LANES][PLANES][2][2];

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int row = 0; row < 2; row++) begin
        patch[0][plane][row][0] <= columns[plane][row][3'(side[8].offset_0)];
        patch[0][plane][row][1] <= columns[plane][row][3'(side[8].offset_0) + 3'd1];
        patch[1][plane][row][0] <= columns[plane][row][side[8].offset_1];
        patch[1][plane][row][1] <= columns[plane][row][side[8].offset_1 + 3'd1];
      end
    end
  end

  // horizontal lerp
  logic signed [8:0]  step [LANES][PLANES][2];
  logic [7:0]         base [LANES][PLANES][2];
  logic signed [15:0] product [LANES][PLANES][2];
  logic [7:0]         product_base [LANES][PLANES][2];
  logic signed [14:0] blend [LANES][PLANES][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        for (int row = 0; row < 2; row++) begin
          step[lane][plane][row] <= $signed({1'b0, patch[lane][plane][row][1]})
                                  - $signed({1'b0, patch[lane][plane][row][0]});
          base[lane][plane][row] <= patch[lane][plane][row][0];

          product[lane][plane][row] <= 16'(step[lane][plane][row]
            * $signed({1'b0, lane == 0 ? side[10].fraction_x_0 : side[10].fraction_x_1}));
          product_base[lane][plane][row] <= base[lane][plane][row];

          blend[lane][plane][row] <= $signed({1'b0, product_base[lane][plane][row], 6'b000000})
                                   + 15'(product[lane][plane][row]);
        end
      end
    end
  end

  // vertical lerp
  logic signed [15:0] rise [LANES][PLANES];
  logic signed [14:0] rise_top [LANES][PLANES];
  logic signed [21:0] rise_product [LANES][PLANES];
  logic signed [14:0] product_top [LANES][PLANES];
  logic [7:0]         filtered [LANES][PLANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        rise[lane][plane] <= 16'(blend[lane][plane][1]) - 16'(blend[lane][plane][0]);
        rise_top[lane][plane] <= blend[lane][plane][0];

        rise_product[lane][plane] <= 22'(rise[lane][plane]
          * $signed({1'b0, lane == 0 ? side[13].fraction_y_0 : side[13].fraction_y_1}));
        product_top[lane][plane] <= rise_top[lane][plane];

        filtered[lane][plane] <= 8'(((22'(product_top[lane][plane]) <<< 6)
          + rise_product[lane][plane] + 22'sd2048) >>> 12);
      end
    end
  end

  // side data has no reset, so the flags are gated by valid
  logic strip_0_out, strip_1_out;
  logic image_0_out, image_1_out;

  always_ff @(posedge clk) begin
    strip_0_out <= valid[STRIP_LATENCY-1] && side[STRIP_LATENCY-1].strip_0;
    strip_1_out <= valid[STRIP_LATENCY-1] && side[STRIP_LATENCY-1].strip_1;
    image_0_out <= valid[STRIP_LATENCY-1] && side[STRIP_LATENCY-1].image_0;
    image_1_out <= valid[STRIP_LATENCY-1] && side[STRIP_LATENCY-1].image_1;
  end

  assign pixel_valid = valid[STRIP_LATENCY];
  assign strip_flag_0 = strip_0_out;
  assign strip_flag_1 = strip_1_out;
  assign image_flag_0 = image_0_out;
  assign image_flag_1 = image_1_out;
  assign rgb_0 = {filtered[0][0], filtered[0][1], filtered[0][2]};
  assign rgb_1 = {filtered[1][0], filtered[1][1], filtered[1][2]};

endmodule
