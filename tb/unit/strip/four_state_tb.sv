module four_state_tb;

  logic clk = 1'b0;
  logic wr_clk = 1'b0;
  logic rst = 1'b1;

  always #7 clk = ~clk;
  always #7.2 wr_clk = ~wr_clk;

  // inputs stay unknown through reset
  logic               wr_en;
  logic               sample_valid;
  logic               saturated_0, saturated_1;
  logic [11:0]        row_n;
  bridge_pkg::plane_positions_t positions_0, positions_1;
  logic               gamma_we;

  logic        pixel_valid;
  logic [23:0] rgb_0, rgb_1;
  logic        strip_flag_0, strip_flag_1, image_flag_0, image_flag_1;
  logic        saturation_flag_0, saturation_flag_1;
  logic        out_valid;
  logic [23:0] out_0, out_1;

  strip_eye strip (
    .wr_clk,
    .wr_en,
    .wr_row_parity(1'b0),
    .wr_word_parity(1'b0),
    .wr_addr(12'd0),
    .wr_red(32'd0),
    .wr_green(32'd0),
    .wr_blue(32'd0),
    .clk,
    .rst,
    .host_rows(12'd1088),
    .row_n,
    .sample_valid,
    .positions_0,
    .positions_1,
    .saturated_0,
    .saturated_1,
    .pixel_valid,
    .rgb_0,
    .rgb_1,
    .strip_flag_0,
    .strip_flag_1,
    .image_flag_0,
    .image_flag_1,
    .saturation_flag_0,
    .saturation_flag_1
  );

  color_gamma_eye color (
    .clk,
    .rst,
    .color({14'sd1024, 14'sd0, 14'sd0, 14'sd0, 14'sd1024, 14'sd0, 14'sd0, 14'sd0, 14'sd1024}),
    .in_valid(pixel_valid),
    .in_0(rgb_0),
    .in_1(rgb_1),
    .gamma_we,
    .gamma_channel(2'd0),
    .gamma_index(10'd0),
    .gamma_data(8'd0),
    .out_valid,
    .out_0,
    .out_1
  );

  // a reduction is unknown if any bit is; this simulator's $isunknown is wrong on concatenations
  function automatic logic unknown(input logic [63:0] bits);
    return (^bits) === 1'bx;
  endfunction

  int errors = 0;
  int outputs = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (unknown(64'({pixel_valid, strip_flag_0, strip_flag_1, image_flag_0, image_flag_1, saturation_flag_0,
                       saturation_flag_1, out_valid}))) begin
        errors++;
        $display("%t: unknown control output", $time);
      end
      if (pixel_valid && unknown(64'({rgb_0, rgb_1}))) begin
        errors++;
        $display("%t: unknown pixel with pixel_valid", $time);
      end
      if (out_valid) begin
        outputs++;
        if (unknown(64'({out_0, out_1}))) begin
          errors++;
          $display("%t: unknown pixel with out_valid", $time);
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    checking = 1'b1;
    wr_en = 1'b0;
    gamma_we = 1'b0;
    sample_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1 sample_valid = 1'b1;
    row_n = 12'd100;
    for (int i = 0; i < 20; i++) begin
      positions_0 = {21'(64 * i + 105), 21'(64 * 80 + i - 70), 21'(64 * i + 5), 21'(64 * 80 + i),
                     21'(64 * i - 95), 21'(64 * 80 + i + 70)};
      positions_1 = {21'(64 * i + 140), 21'(64 * 80 + i - 70), 21'(64 * i + 40), 21'(64 * 80 + i),
                     21'(64 * i - 60), 21'(64 * 80 + i + 70)};
      saturated_0 = i % 3 == 0;
      saturated_1 = i % 2 == 0;
      @(posedge clk);
      #1;
    end
    sample_valid = 1'b0;
    repeat (40) @(posedge clk);
    if (outputs != 20) begin
      errors++;
      $display("%0d outputs, expected 20", outputs);
    end
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
