module bridge_core (
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic        tx_r_clk,
  input  logic        tx_r_rst,
  input  logic        rx_l_clk,
  input  logic        rx_l_rst,
  input  logic [55:0] rx_l_bits,
  output logic [7:0]  rx_l_delay_loadn,
  output logic [7:0]  rx_l_delay_move,
  output logic [7:0]  rx_l_delay_direction,
  input  logic [7:0]  rx_l_delay_cflag,
  input  logic        rx_r_clk,
  input  logic        rx_r_rst,
  input  logic [55:0] rx_r_bits,
  output logic [7:0]  rx_r_delay_loadn,
  output logic [7:0]  rx_r_delay_move,
  output logic [7:0]  rx_r_delay_direction,
  input  logic [7:0]  rx_r_delay_cflag,
  output logic [55:0] tx_l_bits,
  output logic [6:0]  tx_l_clock_bits,
  output logic [55:0] tx_r_bits,
  output logic [6:0]  tx_r_clock_bits,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        host_vsync_l,
  output logic        host_vsync_r,
  output logic [3:0]  led
);

  import bridge_pkg::*;

  // register bus
  timing_regs_t timing;
  logic [1:0] enable;
  logic [11:0] lead_left, lead_right;
  logic [55:0] deskew_left, deskew_right;
  eye_search_control_t search_control_left, search_control_right;
  eye_search_status_t search_status_left, search_status_right;
  eye_params_t params_left, params_right;
  logic frame_start_left, frame_start_right;
  quat_t render_pose_left, render_pose_right;
  logic [1:0] state_left, state_right;
  logic link_up_left, link_up_right;
  logic [10:0][31:0] counters_left, counters_right;
  logic [10:0] counter_clear_left, counter_clear_right;
  logic [6:0] param_status_left, param_status_right;
  logic [1:0] global_rules;
  logic status_clear_left, status_clear_right;
  logic static_saturated_left, static_saturated_right;
  logic [8:0] setup_worst;
  logic setup_worst_clear;
  logic gamma_we_left, gamma_we_right;
  logic [1:0] gamma_channel;
  logic [9:0] gamma_index;
  logic [7:0] gamma_data;
  test_request_t test_request_left, test_request_right;
  logic [31:0] test_word_left, test_word_right;

  // The register bus copies the frame parameters one cycle after the pulse,
  // and its copy strobe starts the row setup's frame, so that one flop in
  // the eye's region drives the copy's clock enables.
  logic setup_start_left, setup_start_right;

  control_regs regs (
    .clk(pix_clk),
    .rst(pix_rst),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .spi_miso_oe,
    .timing,
    .enable,
    .lead_left,
    .lead_right,
    .deskew_left,
    .deskew_right,
    .search_control_left,
    .search_control_right,
    .search_status_left,
    .search_status_right,
    .frame_start_left,
    .frame_start_right,
    .frame_copy_left(setup_start_left),
    .frame_copy_right(setup_start_right),
    .render_pose_left,
    .render_pose_right,
    .params_left,
    .params_right,
    .state_left,
    .state_right,
    .link_up_left,
    .link_up_right,
    .counters_left,
    .counters_right,
    .counter_clear_left,
    .counter_clear_right,
    .param_status_left,
    .param_status_right,
    .status_clear_left,
    .status_clear_right,
    .static_saturated_left,
    .static_saturated_right,
    .setup_worst,
    .setup_worst_clear,
    .global_rules,
    .gamma_we_left,
    .gamma_we_right,
    .gamma_channel,
    .gamma_index,
    .gamma_data,
    .test_request_left,
    .test_request_right,
    .test_word_left,
    .test_word_right
  );

  // shared row setup
  logic setup_req_left, setup_req_right;
  logic [10:0] setup_row_left, setup_row_right;
  logic record_valid_left, record_valid_right;
  row_record_t record_left, record_right;

  row_setup setup (
    .clk(pix_clk),
    .rst(pix_rst),
    .params_left,
    .params_right,
    .frame_start_left(setup_start_left),
    .frame_start_right(setup_start_right),
    .req_valid_left(setup_req_left),
    .req_valid_right(setup_req_right),
    .req_row_left(setup_row_left),
    .req_row_right(setup_row_right),
    .record_valid_left,
    .record_valid_right,
    .record_left,
    .record_right,
    .worst_clear(setup_worst_clear),
    .setup_worst
  );

  // eyes
  logic vsync_left, vsync_right;
  logic video_left, video_right;

  eye_datapath #(.CROSSING(1'b0), .EYE(1'b0)) eye_left (
    .pix_clk,
    .pix_rst,
    .tx_clk(pix_clk),
    .tx_rst(pix_rst),
    .rx_clk(rx_l_clk),
    .rx_rst(rx_l_rst),
    .rx_bits(rx_l_bits),
    .delay_loadn(rx_l_delay_loadn),
    .delay_move(rx_l_delay_move),
    .delay_direction(rx_l_delay_direction),
    .delay_cflag(rx_l_delay_cflag),
    .timing,
    .enable(enable[0]),
    .lead(lead_left),
    .deskew(deskew_left),
    .search_control(search_control_left),
    .search_status(search_status_left),
    .params(params_left),
    .frame_start(frame_start_left),
    .render_pose(render_pose_left),
    .state(state_left),
    .link_up(link_up_left),
    .counters(counters_left),
    .counter_clear(counter_clear_left),
    .global_rules,
    .status_clear(status_clear_left),
    .param_status(param_status_left),
    .static_saturated(static_saturated_left),
    .gamma_we(gamma_we_left),
    .gamma_channel,
    .gamma_index,
    .gamma_data,
    .setup_req(setup_req_left),
    .setup_row(setup_row_left),
    .record_valid(record_valid_left),
    .test_request(test_request_left),
    .test_word(test_word_left),
    .record(record_left),
    .video(video_left),
    .vsync(vsync_left),
    .tx_bits(tx_l_bits),
    .tx_clock_bits(tx_l_clock_bits)
  );

  eye_datapath #(.CROSSING(1'b1), .EYE(1'b1)) eye_right (
    .pix_clk,
    .pix_rst,
    .tx_clk(tx_r_clk),
    .tx_rst(tx_r_rst),
    .rx_clk(rx_r_clk),
    .rx_rst(rx_r_rst),
    .rx_bits(rx_r_bits),
    .delay_loadn(rx_r_delay_loadn),
    .delay_move(rx_r_delay_move),
    .delay_direction(rx_r_delay_direction),
    .delay_cflag(rx_r_delay_cflag),
    .timing,
    .enable(enable[1]),
    .lead(lead_right),
    .deskew(deskew_right),
    .search_control(search_control_right),
    .search_status(search_status_right),
    .params(params_right),
    .frame_start(frame_start_right),
    .render_pose(render_pose_right),
    .state(state_right),
    .link_up(link_up_right),
    .counters(counters_right),
    .counter_clear(counter_clear_right),
    .global_rules,
    .status_clear(status_clear_right),
    .param_status(param_status_right),
    .static_saturated(static_saturated_right),
    .gamma_we(gamma_we_right),
    .gamma_channel,
    .gamma_index,
    .gamma_data,
    .setup_req(setup_req_right),
    .setup_row(setup_row_right),
    .record_valid(record_valid_right),
    .test_request(test_request_right),
    .test_word(test_word_right),
    .record(record_right),
    .video(video_right),
    .vsync(vsync_right),
    .tx_bits(tx_r_bits),
    .tx_clock_bits(tx_r_clock_bits)
  );

  // sideband
  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      host_vsync_l <= 1'b0;
      host_vsync_r <= 1'b0;
      led <= '0;
    end else begin
      host_vsync_l <= vsync_left;
      host_vsync_r <= vsync_right;
      led <= {link_up_right, link_up_left, video_right, video_left};
    end
  end

endmodule
