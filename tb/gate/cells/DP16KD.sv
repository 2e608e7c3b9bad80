`timescale 1ns / 1ps

// The installed cells_sim.v declares DP16KD as an empty blackbox and has no
// MULT18X18D, so these models are read ahead of it. Verilator keeps the first
// declaration of a module. Only the modes that synth_ecp5 emits are modeled,
// and any other mode stops the simulation.

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter logic [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter logic [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter logic [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter logic [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter logic [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter logic [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter logic [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter logic [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter logic [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter logic [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter logic [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter logic [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter logic [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter logic [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter logic [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam logic [64 * 320 - 1:0] INITIAL_ROWS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // one row holds two 9-bit halves, and each half two 4-bit nibbles and a
  // ninth bit, which is how yosys lays out INITVAL for the narrow widths
  function automatic int offset(input int width, input logic [13:0] address);
    int position;
    position = width < 18 ? 9 * int'(address[3]) : 0;
    if (width <= 4) position += 4 * int'(address[2]);
    if (width <= 2) position += 2 * int'(address[1]);
    if (width == 1) position += int'(address[0]);
    return position;
  endfunction

  function automatic logic [17:0] low_mask(input int width);
    return width >= 18 ? '1 : (18'd1 << width) - 18'd1;
  endfunction

  // 18-bit ports take their byte enables on address bits 1 and 0
  function automatic logic [17:0] write_mask(input int width, input logic [13:0] address);
    if (width == 18) return {{9{address[1]}}, {9{address[0]}}};
    return low_mask(width) << offset(width, address);
  endfunction

  logic [17:0] memory [1024];

  initial begin
    for (int row = 0; row < 1024; row++) memory[row] = INITIAL_ROWS[(row / 16) * 320 + (row % 16) * 20 +: 18];
  end

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD %m: output registers are not modeled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD %m: chip select decode is not modeled");
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)) $fatal(1, "DP16KD %m: 36 bits on one port only");
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 &&
        DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: DATA_WIDTH_A %0d", DATA_WIDTH_A);
    if (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 &&
        DATA_WIDTH_B != 36)
      $fatal(1, "DP16KD %m: DATA_WIDTH_B %0d", DATA_WIDTH_B);
  end

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire selected_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire selected_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a = RESETMODE != "ASYNC" && RSTA;
  wire sync_reset_b = RESETMODE != "ASYNC" && RSTB;

  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;
  logic [35:0] wide_out = '0;

  // Writes go to the array as nonblocking updates, so a read of the other
  // port on the same edge returns the old word.
  always @(posedge clock_a or posedge async_reset_a) begin : port_a
    logic [9:0] row;
    logic [17:0] mask;
    logic [17:0] written;

    if (async_reset_a || sync_reset_a) begin
      data_out_a <= '0;
    end else if (CEA && selected_a) begin
      if (DATA_WIDTH_A == 36) begin
        row = {address_a[13:5], 1'b0};
        if (WEA) begin
          mask = {{9{address_a[1]}}, {9{address_a[0]}}};
          memory[row] <= (memory[row] & ~mask) | (data_in_a & mask);
          mask = {{9{address_a[3]}}, {9{address_a[2]}}};
          memory[row + 10'd1] <= (memory[row + 10'd1] & ~mask) | (data_in_b & mask);
        end
      end else begin
        row = address_a[13:4];
        mask = write_mask(DATA_WIDTH_A, address_a);
        written = (memory[row] & ~mask) | (((data_in_a & low_mask(DATA_WIDTH_A)) << offset(DATA_WIDTH_A, address_a)) & mask);
        if (WEA) memory[row] <= written;
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          data_out_a <= (memory[row] >> offset(DATA_WIDTH_A, address_a)) & low_mask(DATA_WIDTH_A);
        else if (WRITEMODE_A == "WRITETHROUGH")
          data_out_a <= (written >> offset(DATA_WIDTH_A, address_a)) & low_mask(DATA_WIDTH_A);
      end
    end
  end

  always @(posedge clock_b or posedge async_reset_b) begin : port_b
    logic [9:0] row;
    logic [17:0] mask;
    logic [17:0] written;

    if (async_reset_b || sync_reset_b) begin
      data_out_b <= '0;
      wide_out <= '0;
    end else if (CEB && selected_b) begin
      if (DATA_WIDTH_B == 36) begin
        row = {address_b[13:5], 1'b0};
        wide_out <= {memory[row + 10'd1], memory[row]};
      end else begin
        row = address_b[13:4];
        mask = write_mask(DATA_WIDTH_B, address_b);
        written = (memory[row] & ~mask) | (((data_in_b & low_mask(DATA_WIDTH_B)) << offset(DATA_WIDTH_B, address_b)) & mask);
        if (WEB) memory[row] <= written;
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
          data_out_b <= (memory[row] >> offset(DATA_WIDTH_B, address_b)) & low_mask(DATA_WIDTH_B);
        else if (WRITEMODE_B == "WRITETHROUGH")
          data_out_b <= (written >> offset(DATA_WIDTH_B, address_b)) & low_mask(DATA_WIDTH_B);
      end
    end
  end

  // in the 36-bit mode both output buses carry the read port
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide_out[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? wide_out[35:18] : data_out_b;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
