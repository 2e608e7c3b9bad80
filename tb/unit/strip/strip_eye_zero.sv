// strip_eye with red and blue at green's position, for the out-of-context
// size of the reader without plane offsets
module strip_eye_zero
  import bridge_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic        wr_row_parity,
  input  logic        wr_word_parity,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_red,
  input  logic [31:0] wr_green,
  input  logic [31:0] wr_blue,
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] host_rows,
  input  logic [11:0] row_n,
  input  logic        sample_valid,
  input  position_t   green_0,
  input  position_t   green_1,
  output logic        pixel_valid,
  output logic [23:0] rgb_0,
  output logic [23:0] rgb_1,
  output logic        strip_flag_0,
  output logic        strip_flag_1,
  output logic        image_flag_0,
  output logic        image_flag_1
);

  strip_eye strip (
    .wr_clk,
    .wr_en,
    .wr_row_parity,
    .wr_word_parity,
    .wr_addr,
    .wr_red,
    .wr_green,
    .wr_blue,
    .clk,
    .rst,
    .host_rows,
    .row_n,
    .sample_valid,
    .positions_0({green_0, green_0, green_0}),
    .positions_1({green_1, green_1, green_1}),
    .saturated_0(1'b0),
    .saturated_1(1'b0),
    .pixel_valid,
    .rgb_0,
    .rgb_1,
    .strip_flag_0,
    .strip_flag_1,
    .image_flag_0,
    .image_flag_1,
    // verilator lint_off PINCONNECTEMPTY
    .saturation_flag_0(),
    .saturation_flag_1()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
