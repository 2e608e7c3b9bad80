module rx_link
  import bridge_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [55:0]  lane_bits,
  output logic [7:0]   delay_loadn,
  output logic [7:0]   delay_move,
  output logic [7:0]   delay_direction,
  // cflag is not needed because a reload never steps past tap 127
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   delay_cflag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [55:0]  deskew_taps,
  input  logic [11:0]  host_rows,
  input  logic         rx_enable,
  output logic         wr_en,
  output logic         wr_row_parity,
  output logic         wr_word_parity,
  output logic [11:0]  wr_addr,
  output logic [31:0]  wr_red,
  output logic [31:0]  wr_green,
  output logic [31:0]  wr_blue,
  output logic [11:0]  row_count_gray,
  output logic [127:0] mailbox_quat,
  output logic [11:0]  mailbox_c0,
  output logic         mailbox_toggle,
  output logic         link_up,
  output logic         crc_error_toggle,
  output logic         sequence_error_toggle,
  output logic         align_lost_toggle,
  input  eye_search_control_t search_control,
  output eye_search_status_t  search_status
);

  // Latencies in clocks from the lane_bits sample that completes a word.
  // Only testbenches read them.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 5;
  localparam int COMPLETE_LATENCY = 8;
  /* verilator lint_on UNUSEDPARAM */

  localparam int POSITION_INDEX = 1;
  localparam int POSITION_POSE = 2;
  localparam int POSITION_DATA = 5;
  localparam int POSITION_CRC = POSITION_DATA + 2 * COL_WORDS;

  logic        deskew_busy;
  logic        taps_ready;
  logic        use_deskew;
  logic        sweep_request;
  logic        sweeping;
  logic [55:0] search_taps;
  logic [55:0] word;
  logic        word_valid;
  logic        row_start;
  logic        enabled;
  logic [11:0] host_rows_sync;
  logic [11:0] host_last;

  logic        in_row;
  logic [9:0]  position;
  logic        row_accepted;
  logic        row_zero;
  logic [10:0] row_index;
  logic        row_frame;
  logic [5:0]  row_slot;

  logic        hunt;
  logic [10:0] expected_index;
  logic        expected_frame;
  logic [5:0]  expected_slot;

  logic [31:0] crc_data;
  logic        crc_absorb;
  logic [31:0] crc;
  logic [31:0] crc_received;
  logic        check_pending;
  logic        check_ready;
  logic        crc_match;

  logic [47:0]  pair_first;
  logic [8:0]   column_word;
  logic [11:0]  bank_address;
  logic [127:0] pose;

  logic        commit;
  logic        commit_zero;
  logic [11:0] count_binary;

  logic abort;
  logic at_index;
  logic at_data;
  logic at_crc;
  logic header_word;
  logic data_word;
  logic type_ok;
  logic complete;
  logic check_failed;
  logic row_broken;
  logic index_broken;
  logic index_expected;
  logic [10:0] index;
  logic        frame;

  initial begin
    host_last = '0;
    in_row = 1'b0;
    position = '0;
    row_accepted = 1'b0;
    row_zero = 1'b0;
    row_index = '0;
    row_frame = 1'b0;
    row_slot = '0;
    hunt = 1'b1;
    expected_index = '0;
    expected_frame = 1'b0;
    expected_slot = '0;
    crc_data = '0;
    crc_absorb = 1'b0;
    crc = '1;
    crc_received = '0;
    check_pending = 1'b0;
    check_ready = 1'b0;
    crc_match = 1'b0;
    pair_first = '0;
    column_word = '0;
    bank_address = '0;
    pose = '0;
    commit = 1'b0;
    commit_zero = 1'b0;
    count_binary = '0;
    wr_en = 1'b0;
    wr_row_parity = 1'b0;
    wr_word_parity = 1'b0;
    wr_addr = '0;
    wr_red = '0;
    wr_green = '0;
    wr_blue = '0;
    row_count_gray = '0;
    mailbox_quat = '0;
    mailbox_c0 = '0;
    mailbox_toggle = 1'b0;
    crc_error_toggle = 1'b0;
    sequence_error_toggle = 1'b0;
  end

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [47:0] data);
    logic [31:0] next = state;
    for (int i = 0; i < 48; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hedb88320 : 32'h0);
    return next;
  endfunction

  // crossings from pix_clk
  sync_bits #(.WIDTH(1)) enable_synchronizer (.clk(clk), .d(rx_enable), .q(enabled));
  sync_bits #(.WIDTH(12)) rows_synchronizer (.clk(clk), .d(host_rows), .q(host_rows_sync));
  sync_bits #(.WIDTH(1)) override_synchronizer (.clk(clk), .d(search_control.use_deskew), .q(use_deskew));

  toggle_receive sweep_receive (
    .clk(clk),
    .rst(rst),
    .toggle(search_control.sweep_toggle),
    .pulse(sweep_request)
  );

  always_ff @(posedge clk) host_last <= host_rows_sync - 12'd1;

  // input delays, eye search and alignment
  rx_deskew deskew (
    .clk(clk),
    .rst(rst),
    .deskew_taps(deskew_taps),
    .use_deskew(use_deskew),
    .search_taps(search_taps),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .busy(deskew_busy),
    .ready(taps_ready)
  );

  assign delay_direction = '0;

  rx_eye_search search (
    .clk(clk),
    .rst(rst),
    .lane_bits(lane_bits),
    .enabled(enabled),
    .use_deskew(use_deskew),
    .sweep_request(sweep_request),
    .host_rows(host_rows_sync),
    .row_aligned(row_start),
    .taps_ready(taps_ready),
    .taps(search_taps),
    .sweeping(sweeping),
    .status(search_status)
  );

  // the aligner waits while any tap set is loading or settling
  rx_align align (
    .clk(clk),
    .rst(rst),
    .hold(deskew_busy || !taps_ready || sweeping),
    .lane_bits(lane_bits),
    .word(word),
    .word_valid(word_valid),
    .row_start(row_start),
    .locked(link_up),
    .align_lost_toggle(align_lost_toggle)
  );

  // word classification
  assign abort = rst || !enabled || !word_valid;
  assign at_index = position == 10'(POSITION_INDEX);
  assign at_data = position >= 10'(POSITION_DATA) && position < 10'(POSITION_CRC);
  assign at_crc = position == 10'(POSITION_CRC);
  assign header_word = word[BIT_HDR] && !word[BIT_DE];
  assign data_word = word[BIT_DE] && !word[BIT_HDR];
  // A sync word in the place of the I word (a host that restarts its line
  // timing right after a sync word) is a word out of order like any other.
  assign type_ok = at_data ? data_word : header_word && !(at_index && word[BIT_SYNC_ONLY]);

  assign index = word[10:0];
  assign frame = word[11];
  assign index_expected = {frame, index} == {expected_frame, expected_index};

  // A broken I word is charged to the row that was expected, so it counts
  // as a CRC error unless the receiver is hunting.
  assign row_broken = !abort && in_row && !type_ok && (row_accepted || (at_index && !hunt));
  assign index_broken = !abort && in_row && at_index && type_ok && !hunt && !index_expected;

  assign check_failed = !abort && check_ready && !crc_match;
  assign complete = !abort && check_ready && crc_match;

  // row parser
  always_ff @(posedge clk) begin
    if (abort) begin
      in_row <= 1'b0;
      row_accepted <= 1'b0;
      hunt <= 1'b1;
    end else if (row_start) begin
      in_row <= 1'b1;
      position <= 10'(POSITION_INDEX);
      row_accepted <= 1'b0;
    end else if (in_row) begin
      position <= position + 10'd1;
      if (!type_ok) begin
        in_row <= 1'b0;
        if (row_broken) hunt <= 1'b1;
      end else if (at_index) begin
        row_index <= index;
        row_frame <= frame;
        row_zero <= index == '0;
        if (hunt) begin
          row_slot <= '0;
          row_accepted <= index == '0;
          in_row <= index == '0;
        end else if (index_expected) begin
          row_slot <= expected_slot;
          row_accepted <= 1'b1;
        end else if (index == '0) begin
          // an unexpected row 0 is still reported, but it starts a frame, so
          // the eye relocks on it instead of a frame later
          row_slot <= '0;
          row_accepted <= 1'b1;
          hunt <= 1'b1;
        end else begin
          in_row <= 1'b0;
          hunt <= 1'b1;
        end
      end else if (at_crc) begin
        in_row <= 1'b0;
      end
    end

    if (check_failed) hunt <= 1'b1;

    if (complete) begin
      hunt <= 1'b0;
      if ({1'b0, row_index} == host_last) begin
        expected_index <= '0;
        expected_frame <= !row_frame;
        expected_slot <= '0;
      end else begin
        expected_index <= row_index + 11'd1;
        expected_frame <= row_frame;
        expected_slot <= row_slot == 6'(STRIP_SLOTS - 1) ? '0 : row_slot + 6'd1;
      end
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (row_broken || check_failed) crc_error_toggle <= !crc_error_toggle;
    if (index_broken) sequence_error_toggle <= !sequence_error_toggle;
  end

  // row crc
  // The data term is computed a clock ahead, so the feedback path only
  // carries the 32-bit state term.
  always_ff @(posedge clk) begin
    crc_data <= crc_advance('0, word[47:0]);
    crc_absorb <= !abort && in_row && position < 10'(POSITION_CRC);

    if (row_start) crc <= '1;
    else if (crc_absorb) crc <= crc_advance(crc, '0) ^ crc_data;

    check_pending <= !abort && in_row && at_crc && type_ok && row_accepted;
    if (in_row && at_crc) crc_received <= word[31:0];

    crc_match <= ~crc == crc_received;
    check_ready <= !abort && check_pending;
  end

  // pose capture
  always_ff @(posedge clk) begin
    if (!abort && in_row && row_accepted && row_zero && type_ok) begin
      if (position == 10'(POSITION_POSE)) begin
        pose[31:0] <= word[31:0];
        pose[47:32] <= word[47:32];
      end
      if (position == 10'(POSITION_POSE + 1)) begin
        pose[63:48] <= word[15:0];
        pose[95:64] <= word[47:16];
      end
      if (position == 10'(POSITION_POSE + 2)) pose[127:96] <= word[31:0];
    end
  end

  // strip writes
  always_ff @(posedge clk) begin
    wr_en <= 1'b0;

    // slot pair times 168, without a multiplier
    if (in_row && position == 10'(POSITION_POSE)) begin
      bank_address <= {row_slot[5:1], 7'd0} + {2'd0, row_slot[5:1], 5'd0} + {4'd0, row_slot[5:1], 3'd0};
      column_word <= '0;
    end

    if (!abort && in_row && row_accepted && at_data && data_word) begin
      if (position[0]) begin
        pair_first <= word[47:0];
      end else begin
        wr_en <= 1'b1;
        wr_row_parity <= row_index[0];
        wr_word_parity <= column_word[0];
        wr_addr <= bank_address;
        wr_red <= {word[47:40], word[23:16], pair_first[47:40], pair_first[23:16]};
        wr_green <= {word[39:32], word[15:8], pair_first[39:32], pair_first[15:8]};
        wr_blue <= {word[31:24], word[7:0], pair_first[31:24], pair_first[7:0]};
        column_word <= column_word + 9'd1;
        if (column_word[0]) bank_address <= bank_address + 12'd1;
      end
    end
  end

  // completion and mailbox
  // The commit stage has no reset, so a row that completed before rst rose
  // still advances the count and flips the mailbox toggle.
  always_ff @(posedge clk) begin
    commit <= complete;
    commit_zero <= complete && row_zero;

    if (complete && row_zero) begin
      mailbox_quat <= pose;
      mailbox_c0 <= count_binary;
    end

    if (commit) begin
      count_binary <= count_binary + 12'd1;
      row_count_gray <= (count_binary + 12'd1) ^ ((count_binary + 12'd1) >> 1);
    end
    if (commit_zero) mailbox_toggle <= !mailbox_toggle;
  end

endmodule
