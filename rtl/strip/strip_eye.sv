module strip_eye
  import bridge_pkg::*;
#(
  // 0 left, 1 right
  parameter bit EYE = 1'b0
) (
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
  input  plane_positions_t   positions_0,
  input  plane_positions_t   positions_1,
  input  logic               saturated_0,
  input  logic               saturated_1,
  output logic               pixel_valid,
  output logic [23:0]        rgb_0,
  output logic [23:0]        rgb_1,
  output logic               strip_flag_0,
  output logic               strip_flag_1,
  output logic               image_flag_0,
  output logic               image_flag_1,
  output logic               saturation_flag_0,
  output logic               saturation_flag_1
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
  plane_positions_t   sample_0, sample_1;
  logic [11:0]        sample_n;
  logic signed [13:0] rows_minus_1;
  logic signed [13:0] rows_minus_2;
  logic [11:0]        rows_copy;

  // The eye's own copy of host_rows follows the global register in every
  // cycle, so its initial value is never used; it differs by eye only to
  // keep synthesis from merging the two eyes' copies, and the subtractions
  // after them, into one that would drive both eyes.
  initial rows_copy = {12{EYE}};

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_0 <= positions_0;
      sample_1 <= positions_1;
      sample_n <= row_n;
    end
    rows_copy <= host_rows;
    rows_minus_1 <= $signed({2'b00, rows_copy}) - 14'sd1;
    rows_minus_2 <= $signed({2'b00, rows_copy}) - 14'sd2;
  end

  // clamp results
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

  function automatic column_clamp_t clamp_column(input logic signed [20:0] position);
    column_clamp_t result;
    result.clamped = 1'b0;
    result.fraction = {1'b0, position[5:0]};
    result.index = position[16:6];
    if (position < 0) begin
      result.clamped = 1'b1;
      result.fraction = 7'd0;
      result.index = '0;
    end else if ($signed(position[20:6]) >= 15'(COLS - 1)) begin
      result.clamped = 1'b1;
      result.fraction = 7'd64;
      result.index = 11'(COLS - 2);
    end
    return result;
  endfunction

  function automatic row_clamp_t clamp_row(input logic signed [20:0] position,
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
    end else if ($signed(position[20:6]) >= 15'(last)) begin
      result.clamped = 1'b1;
      result.fraction = 7'd64;
      result.index = second;
    end
    return result;
  endfunction

  // row window, shared by the planes
  logic signed [13:0] window_low, window_high;

  always_ff @(posedge clk) begin
    window_low <= $signed({2'b00, sample_n}) - 14'sd34;
    window_high <= $signed({2'b00, sample_n}) - 14'sd2;
  end

  // The parity 0 bank holds row yi + 1 when yi is odd, so its slot wraps from 35 to 0.
  logic [11:0] row_base_table [2][64];

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      row_base_table[0][slot] = 12'(ROW_WORDS_PER_BANK * (((slot + 1) / 2) % (STRIP_SLOTS / 2)));
      row_base_table[1][slot] = 12'(ROW_WORDS_PER_BANK * (slot / 2));
    end
  end

  // side data of one plane, carried along the read and filter stages
  typedef struct packed {
    logic [6:0]      fraction_x_0;
    logic [6:0]      fraction_x_1;
    logic [6:0]      fraction_y_0;
    logic [6:0]      fraction_y_1;
    logic            row_parity;
    logic [5:0]      select_0;
    logic [5:0]      select_1;
  } side_t;

  // bank word and byte of column 4*wb + offset
  function automatic logic [2:0] column_select(input logic word_parity, input logic [2:0] offset);
    return {word_parity ^ offset[2], offset[1:0]};
  endfunction

  logic [PLANES-1:0] plane_image_0, plane_image_1;
  logic [PLANES-1:0] plane_strip_0, plane_strip_1;
  logic [PLANES-1:0][LANES-1:0][7:0] plane_filtered;

  for (genvar plane = 0; plane < PLANES; plane++) begin : planes

    // image clamp
    column_clamp_t column_0_next, column_1_next;
    row_clamp_t    row_0_next;
    logic          row_1_outside;

    assign column_0_next = clamp_column(sample_0[plane].x);
    assign column_1_next = clamp_column(sample_1[plane].x);
    assign row_0_next = clamp_row(sample_0[plane].y, rows_minus_1, rows_minus_2);
    assign row_1_outside = sample_1[plane].y < 0 || $signed(sample_1[plane].y[20:6]) >= 15'(rows_minus_1);

    logic [10:0]        image_column_0, image_column_1;
    logic [6:0]         image_fraction_x_0, image_fraction_x_1;
    logic [6:0]         image_fraction_y_0;
    logic signed [13:0] image_row;
    logic               image_clamped_0, image_clamped_1;
    logic signed [20:0] image_y_1;

    always_ff @(posedge clk) begin
      image_column_0 <= column_0_next.index;
      image_column_1 <= column_1_next.index;
      image_fraction_x_0 <= column_0_next.fraction;
      image_fraction_x_1 <= column_1_next.fraction;
      image_fraction_y_0 <= row_0_next.fraction;
      image_row <= row_0_next.index;
      image_clamped_0 <= column_0_next.clamped | row_0_next.clamped;
      image_clamped_1 <= column_1_next.clamped | row_1_outside;
      image_y_1 <= sample_1[plane].y;
    end

    assign plane_image_0[plane] = image_clamped_0;
    assign plane_image_1[plane] = image_clamped_1;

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

    assign plane_strip_0[plane] = row_clamped;
    assign plane_strip_1[plane] = row_clamped | column_clamped;

    logic [11:0]        window_row;
    logic [8:0]         word_base;
    logic [1:0]         window_offset_0;
    logic [2:0]         window_offset_1;
    logic [6:0]         window_fraction_x_0, window_fraction_x_1;
    logic [6:0]         window_fraction_y_0;
    logic signed [20:0] window_y_1;

    always_ff @(posedge clk) begin
      window_row <= window_row_signed[11:0];
      word_base <= word_base_next;
      window_offset_0 <= image_column_0[1:0];
      window_offset_1 <= offset_1_next;
      window_fraction_x_0 <= image_fraction_x_0;
      window_fraction_x_1 <= window_fraction_x_1_next;
      window_fraction_y_0 <= window_fraction_y_0_next;
      window_y_1 <= image_y_1;
    end

    // lane 1 vertical fraction
    logic signed [21:0] lane_1_rise;
    logic [6:0]         fraction_y_1_next;

    assign lane_1_rise = 22'(window_y_1) - $signed({4'b0000, window_row, 6'b000000});

    assign fraction_y_1_next = lane_1_rise < 0 ? 7'd0 : lane_1_rise > 22'sd64 ? 7'd64 : lane_1_rise[6:0];

    // side pipeline, with the crossbar selects worked out ahead of the banks
    side_t entry;
    side_t [STRIP_LATENCY-2:4] side;

    assign entry.fraction_x_0 = window_fraction_x_0;
    assign entry.fraction_x_1 = window_fraction_x_1;
    assign entry.fraction_y_0 = window_fraction_y_0;
    assign entry.fraction_y_1 = fraction_y_1_next;
    assign entry.row_parity = window_row[0];
    assign entry.select_0 = {column_select(word_base[0], {1'b0, window_offset_0} + 3'd1),
                             column_select(word_base[0], {1'b0, window_offset_0})};
    assign entry.select_1 = {column_select(word_base[0], window_offset_1 + 3'd1),
                             column_select(word_base[0], window_offset_1)};

    always_ff @(posedge clk) begin
      side[4] <= entry;
      for (int stage = 5; stage < STRIP_LATENCY - 1; stage++) side[stage] <= side[stage - 1];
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

    // read addresses, registered at the bank inputs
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

    // banks
    logic [31:0] bank_data [2][2];

    for (genvar row_parity = 0; row_parity < 2; row_parity++) begin : rows
      for (genvar word_parity = 0; word_parity < 2; word_parity++) begin : words
        strip_bank bank (
          .wr_clk,
          .wr_en(write_enable && write_bank == {1'(row_parity), 1'(word_parity)}),
          .wr_addr(write_address),
          .wr_data(write_data[plane]),
          .rd_clk(clk),
          .rd_addr(read_address[row_parity][word_parity]),
          .rd_data(bank_data[row_parity][word_parity])
        );
      end
    end

    // crossbar: each patch byte is one 8-way choice with registered selects,
    // and the rows are put in order after the register
    logic [2:0] select [LANES][2];
    logic       patch_row_parity;
    logic [7:0] patch [LANES][2][2];

    assign select[0][0] = side[8].select_0[2:0];
    assign select[0][1] = side[8].select_0[5:3];
    assign select[1][0] = side[8].select_1[2:0];
    assign select[1][1] = side[8].select_1[5:3];
    assign patch_row_parity = side[9].row_parity;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int column = 0; column < 2; column++) begin
            patch[lane][parity][column] <= bank_data[parity][select[lane][column][2]]
                                           [8 * select[lane][column][1:0] +: 8];
          end
        end
      end
    end

    // horizontal lerp
    logic signed [8:0]  step [LANES][2];
    logic [7:0]         base [LANES][2];
    logic signed [15:0] product [LANES][2];
    logic [7:0]         product_base [LANES][2];
    logic signed [14:0] blend [LANES][2];

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < 2; row++) begin
          step[lane][row] <= $signed({1'b0, patch[lane][patch_row_parity ^ 1'(row)][1]})
                           - $signed({1'b0, patch[lane][patch_row_parity ^ 1'(row)][0]});
          base[lane][row] <= patch[lane][patch_row_parity ^ 1'(row)][0];

          product[lane][row] <= 16'(step[lane][row]
            * $signed({1'b0, lane == 0 ? side[10].fraction_x_0 : side[10].fraction_x_1}));
          product_base[lane][row] <= base[lane][row];

          blend[lane][row] <= $signed({1'b0, product_base[lane][row], 6'b000000})
                            + 15'(product[lane][row]);
        end
      end
    end

    // vertical lerp
    logic signed [15:0] rise [LANES];
    logic signed [14:0] rise_top [LANES];
    logic signed [21:0] rise_product [LANES];
    logic signed [14:0] product_top [LANES];
    logic [7:0]         filtered [LANES];

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rise[lane] <= 16'(blend[lane][1]) - 16'(blend[lane][0]);
        rise_top[lane] <= blend[lane][0];

        rise_product[lane] <= 22'(rise[lane]
          * $signed({1'b0, lane == 0 ? side[13].fraction_y_0 : side[13].fraction_y_1}));
        product_top[lane] <= rise_top[lane];

        filtered[lane] <= 8'(((22'(product_top[lane]) <<< 6) + rise_product[lane] + 22'sd2048) >>> 12);
      end
    end

    assign plane_filtered[plane][0] = filtered[0];
    assign plane_filtered[plane][1] = filtered[1];
  end

  // flags, one per lane for all three planes
  typedef struct packed {
    logic strip_0;
    logic strip_1;
    logic image_0;
    logic image_1;
  } flags_t;

  flags_t window_flags;
  flags_t [STRIP_LATENCY-1:4] flags;

  always_ff @(posedge clk) begin
    window_flags.strip_0 <= |plane_strip_0;
    window_flags.strip_1 <= |plane_strip_1;
    window_flags.image_0 <= |plane_image_0;
    window_flags.image_1 <= |plane_image_1;
    flags[4] <= window_flags;
    for (int stage = 5; stage < STRIP_LATENCY; stage++) flags[stage] <= flags[stage - 1];
  end

  // offset saturation of each lane, from the sample register on
  logic [STRIP_LATENCY-1:1][1:0] saturation;

  always_ff @(posedge clk) begin
    saturation[1] <= {saturated_1, saturated_0};
    for (int stage = 2; stage < STRIP_LATENCY; stage++) saturation[stage] <= saturation[stage - 1];
  end

  // side data has no reset, so the flags are gated by valid
  logic strip_0_out, strip_1_out;
  logic image_0_out, image_1_out;
  logic saturation_0_out, saturation_1_out;

  always_ff @(posedge clk) begin
    saturation_0_out <= valid[STRIP_LATENCY-1] && saturation[STRIP_LATENCY-1][0];
    saturation_1_out <= valid[STRIP_LATENCY-1] && saturation[STRIP_LATENCY-1][1];
    strip_0_out <= valid[STRIP_LATENCY-1] && flags[STRIP_LATENCY-1].strip_0;
    strip_1_out <= valid[STRIP_LATENCY-1] && flags[STRIP_LATENCY-1].strip_1;
    image_0_out <= valid[STRIP_LATENCY-1] && flags[STRIP_LATENCY-1].image_0;
    image_1_out <= valid[STRIP_LATENCY-1] && flags[STRIP_LATENCY-1].image_1;
  end

  assign pixel_valid = valid[STRIP_LATENCY];
  assign strip_flag_0 = strip_0_out;
  assign strip_flag_1 = strip_1_out;
  assign image_flag_0 = image_0_out;
  assign image_flag_1 = image_1_out;
  assign saturation_flag_0 = saturation_0_out;
  assign saturation_flag_1 = saturation_1_out;
  assign rgb_0 = {plane_filtered[0][0], plane_filtered[1][0], plane_filtered[2][0]};
  assign rgb_1 = {plane_filtered[0][1], plane_filtered[1][1], plane_filtered[2][1]};

endmodule
