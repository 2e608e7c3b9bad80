module eye_datapath #(
  parameter bit CROSSING = 1'b0,
  // 0 left, 1 right
  parameter bit EYE = 1'b0
) (
  input  logic                     pix_clk,
  input  logic                     pix_rst,
  input  logic                     tx_clk,
  input  logic                     tx_rst,
  input  logic                     rx_clk,
  input  logic                     rx_rst,
  input  logic [55:0]              rx_bits,
  output logic [7:0]               delay_loadn,
  output logic [7:0]               delay_move,
  output logic [7:0]               delay_direction,
  input  logic [7:0]               delay_cflag,
  input  bridge_pkg::timing_regs_t timing,
  input  logic                     enable,
  input  logic [11:0]              lead,
  input  logic [55:0]              deskew,
  input  bridge_pkg::eye_search_control_t search_control,
  output bridge_pkg::eye_search_status_t  search_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bridge_pkg::eye_params_t  params,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     frame_start,
  output bridge_pkg::quat_t        render_pose,
  output logic [1:0]               state,
  output logic                     link_up,
  output logic [10:0][31:0]        counters,
  input  logic [10:0]              counter_clear,
  input  logic [1:0]               global_rules,
  input  logic                     status_clear,
  output logic [6:0]               param_status,
  input  logic                     static_saturated,
  input  logic                     gamma_we,
  input  logic [1:0]               gamma_channel,
  input  logic [9:0]               gamma_index,
  input  logic [7:0]               gamma_data,
  input  bridge_pkg::test_request_t test_request,
  output logic [31:0]              test_word,
  output logic                     setup_req,
  output logic [10:0]              setup_row,
  input  logic                     record_valid,
  input  bridge_pkg::row_record_t  record,
  output logic                     video,
  output logic                     vsync,
  output logic [55:0]              tx_bits,
  output logic [6:0]               tx_clock_bits
);

  import bridge_pkg::*;

  // unit latencies in pix_clk cycles
  localparam int REPROJ_LATENCY = 12;
  localparam int STRIP_LATENCY = 15;
  localparam int COLOR_LATENCY = 7;
  localparam int PIPE_LATENCY = REPROJ_LATENCY + STRIP_LATENCY + COLOR_LATENCY;

  // receiver
  logic rx_enable;
  logic wr_en, wr_row_parity, wr_word_parity;
  logic [11:0] wr_addr;
  logic [31:0] wr_red, wr_green, wr_blue;
  logic [11:0] row_count_gray;
  logic [127:0] mailbox_quat;
  logic [11:0] mailbox_c0;
  logic mailbox_toggle, rx_link_up;
  logic crc_error_toggle, sequence_error_toggle, align_lost_toggle;

  rx_link receiver (
    .clk(rx_clk),
    .rst(rx_rst),
    .lane_bits(rx_bits),
    .delay_loadn,
    .delay_move,
    .delay_direction,
    .delay_cflag,
    .deskew_taps(deskew),
    .host_rows(timing.host_rows),
    .rx_enable,
    .wr_en,
    .wr_row_parity,
    .wr_word_parity,
    .wr_addr,
    .wr_red,
    .wr_green,
    .wr_blue,
    .row_count_gray,
    .mailbox_quat,
    .mailbox_c0,
    .mailbox_toggle,
    .link_up(rx_link_up),
    .crc_error_toggle,
    .sequence_error_toggle,
    .align_lost_toggle,
    .search_control,
    .search_status
  );

  // panel timing and link monitor
  logic row_load, active, de, hs, vs;
  // row_index is read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] row_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] row_n;
  logic flag_valid;
  logic strip_flag_0, strip_flag_1, image_flag_0, image_flag_1;
  logic saturation_flag_0, saturation_flag_1;
  logic [5:0] pixel_flags;

  eye_control #(.EYE(EYE)) control (
    .clk(pix_clk),
    .rst(pix_rst),
    .timing,
    .lead,
    .enable,
    .row_count_gray,
    .mailbox_quat,
    .mailbox_c0,
    .mailbox_toggle,
    .link_up(rx_link_up),
    .crc_error_toggle,
    .sequence_error_toggle,
    .align_lost_toggle,
    .rx_enable,
    .row_load,
    .row_index,
    .row_n,
    .active,
    .de,
    .hs,
    .vs,
    .setup_req,
    .setup_row,
    .frame_start,
    .render_pose,
    .video,
    .state,
    .flag_valid,
    .strip_flag_0(pixel_flags[0]),
    .strip_flag_1(pixel_flags[1]),
    .image_flag_0(pixel_flags[2]),
    .image_flag_1(pixel_flags[3]),
    .saturation_flag_0(pixel_flags[4]),
    .saturation_flag_1(pixel_flags[5]),
    .counter_clear,
    .counters,
    .global_rules,
    .status_clear,
    .param_status,
    .receiver_up(link_up)
  );

  // next row record
  row_record_t next_record;

  always_ff @(posedge pix_clk) begin
    if (pix_rst) next_record <= '0;
    else if (record_valid) next_record <= record;
  end

  // reprojection
  logic sample_valid_0, sample_valid_1;
  plane_positions_t positions_0, positions_1;
  logic saturated_0, saturated_1;

  reproj_lane #(.LANE(0)) lane_0 (
    .clk(pix_clk),
    .rst(pix_rst),
    .row_load,
    .record(next_record),
    .active,
    .source_cx(params.source_cx),
    .source_cy(params.source_cy),
    .offsets(params.offsets),
    .static_saturated,
    .sample_valid(sample_valid_0),
    .positions(positions_0),
    .offset_saturated(saturated_0)
  );

  reproj_lane #(.LANE(1)) lane_1 (
    .clk(pix_clk),
    .rst(pix_rst),
    .row_load,
    .record(next_record),
    .active,
    .source_cx(params.source_cx),
    .source_cy(params.source_cy),
    .offsets(params.offsets),
    .static_saturated,
    .sample_valid(sample_valid_1),
    .positions(positions_1),
    .offset_saturated(saturated_1)
  );

  // strip and filter
  logic pixel_valid;
  logic [23:0] rgb_0, rgb_1;

  strip_eye #(.EYE(EYE)) strip (
    .wr_clk(rx_clk),
    .wr_en,
    .wr_row_parity,
    .wr_word_parity,
    .wr_addr,
    .wr_red,
    .wr_green,
    .wr_blue,
    .clk(pix_clk),
    .rst(pix_rst),
    .host_rows(timing.host_rows),
    .row_n,
    .sample_valid(sample_valid_0),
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

  // color and gamma
  logic out_valid;
  logic [23:0] out_0, out_1;

  color_gamma_eye color_stage (
    .clk(pix_clk),
    .rst(pix_rst),
    .color(params.color),
    .in_valid(pixel_valid),
    .in_0(rgb_0),
    .in_1(rgb_1),
    .gamma_we,
    .gamma_channel,
    .gamma_index,
    .gamma_data,
    .out_valid,
    .out_0,
    .out_1
  );

  // The clamp flags travel with their pixel through the color stage, so
  // a sample is counted exactly when its pixel leaves as video.
  logic [COLOR_LATENCY:1][6:0] flag_line;

  always_ff @(posedge pix_clk) begin
    if (pix_rst) flag_line <= '0;
    else flag_line <= {flag_line[COLOR_LATENCY-1:1],
                       {pixel_valid, saturation_flag_1, saturation_flag_0, image_flag_1, image_flag_0,
                        strip_flag_1, strip_flag_0}};
  end

  assign flag_valid = flag_line[COLOR_LATENCY][6];
  assign pixel_flags = flag_line[COLOR_LATENCY][5:0];

  // syncs follow the pixels
  logic [PIPE_LATENCY:0] de_line, hs_line, vs_line;

  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      de_line <= '0;
      hs_line <= '0;
      vs_line <= '0;
    end else begin
      de_line <= {de_line[PIPE_LATENCY-1:0], de};
      hs_line <= {hs_line[PIPE_LATENCY-1:0], hs};
      vs_line <= {vs_line[PIPE_LATENCY-1:0], vs};
    end
  end

  // Black and the test patterns are applied at the output, so a fault
  // blanks pixels already in flight.
  logic [23:0] panel_0, panel_1;
  // the transmitter's input word, of which the test unit signs the pixels
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] sent_word;
  /* verilator lint_on UNUSEDSIGNAL */

  panel_test test (
    .clk(pix_clk),
    .rst(pix_rst),
    .enable,
    .video,
    .frame_start,
    .v_active(timing.v_active),
    .request(test_request),
    .lens_cx_halves(params.lens_cx[23:11]),
    .lens_cy_halves(params.lens_cy[23:11]),
    .de(de_line[PIPE_LATENCY-1]),
    .vs(vs_line[PIPE_LATENCY-1]),
    .video_0(out_0),
    .video_1(out_1),
    .pixel_0(panel_0),
    .pixel_1(panel_1),
    .sent_pixels(sent_word[47:0]),
    .sent_de(sent_word[BIT_DE]),
    .read_word(test_word)
  );

  assign vsync = vs_line[PIPE_LATENCY-1];

  tx_path #(.CROSSING(CROSSING)) transmitter (
    .pix_clk,
    .pix_rst,
    .de(de_line[PIPE_LATENCY-1]),
    .hs(hs_line[PIPE_LATENCY-1]),
    .vs(vs_line[PIPE_LATENCY-1]),
    .pixel_0(panel_0),
    .pixel_1(panel_1),
    .input_word(sent_word),
    .tx_clk,
    .tx_rst,
    .tx_bits,
    .tx_clock_bits
  );

`ifndef SYNTHESIS
  // the lane pipelines and the sync delay line must agree
  always_ff @(posedge pix_clk) begin
    if (!pix_rst) begin
      assert (out_valid == de_line[PIPE_LATENCY-1])
        else $error("pixel pipeline and sync delay disagree");
      assert (sample_valid_0 == sample_valid_1)
        else $error("lane latencies differ");
      assert (flag_valid == out_valid)
        else $error("clamp flags and pixels disagree");
    end
  end
`endif

endmodule
