// probe bindings for the RTL build

bind bridge_top residency_probe #(.EYE("left")) left_residency (
  .pix_clk(pix_clk),
  .rx_clk(rx_l_clk),
  .row_load(core.eye_left.control.row_load),
  .row_index(core.eye_left.control.row_index),
  .row_n(core.eye_left.control.row_n),
  .frame_c0(core.eye_left.control.frame_c0),
  .state(core.eye_left.control.state),
  .count_sent(core.eye_left.receiver.row_count_gray),
  .count_seen(core.eye_left.control.count_gray),
  .rows_done(core.eye_left.control.rows_done),
  .read_valid(core.eye_left.strip.valid[6]),
  .write_pending({core.eye_left.strip.planes[0].rows[1].words[1].bank.write_pending, core.eye_left.strip.planes[0].rows[1].words[0].bank.write_pending, core.eye_left.strip.planes[0].rows[0].words[1].bank.write_pending, core.eye_left.strip.planes[0].rows[0].words[0].bank.write_pending}),
  .write_address({core.eye_left.strip.planes[0].rows[1].words[1].bank.write_address, core.eye_left.strip.planes[0].rows[1].words[0].bank.write_address, core.eye_left.strip.planes[0].rows[0].words[1].bank.write_address, core.eye_left.strip.planes[0].rows[0].words[0].bank.write_address})
);

bind bridge_top residency_probe #(.EYE("right")) right_residency (
  .pix_clk(pix_clk),
  .rx_clk(rx_r_clk),
  .row_load(core.eye_right.control.row_load),
  .row_index(core.eye_right.control.row_index),
  .row_n(core.eye_right.control.row_n),
  .frame_c0(core.eye_right.control.frame_c0),
  .state(core.eye_right.control.state),
  .count_sent(core.eye_right.receiver.row_count_gray),
  .count_seen(core.eye_right.control.count_gray),
  .rows_done(core.eye_right.control.rows_done),
  .read_valid(core.eye_right.strip.valid[6]),
  .write_pending({core.eye_right.strip.planes[0].rows[1].words[1].bank.write_pending, core.eye_right.strip.planes[0].rows[1].words[0].bank.write_pending, core.eye_right.strip.planes[0].rows[0].words[1].bank.write_pending, core.eye_right.strip.planes[0].rows[0].words[0].bank.write_pending}),
  .write_address({core.eye_right.strip.planes[0].rows[1].words[1].bank.write_address, core.eye_right.strip.planes[0].rows[1].words[0].bank.write_address, core.eye_right.strip.planes[0].rows[0].words[1].bank.write_address, core.eye_right.strip.planes[0].rows[0].words[0].bank.write_address})
);

bind bridge_top row_setup_probe #(.EYE("left")) left_row_setup (
  .pix_clk(pix_clk),
  .req_valid(core.eye_left.control.setup_req),
  .req_row(core.eye_left.control.setup_row),
  .other_req_valid(core.eye_right.control.setup_req),
  .record_valid(core.setup.record_valid_left),
  .row_load(core.eye_left.control.row_load),
  .row_index(core.eye_left.control.row_index)
);

bind bridge_top row_setup_probe #(.EYE("right")) right_row_setup (
  .pix_clk(pix_clk),
  .req_valid(core.eye_right.control.setup_req),
  .req_row(core.eye_right.control.setup_row),
  .other_req_valid(core.eye_left.control.setup_req),
  .record_valid(core.setup.record_valid_right),
  .row_load(core.eye_right.control.row_load),
  .row_index(core.eye_right.control.row_index)
);
