`timescale 1ns / 1ps

module tb_rx_link;

  localparam int LINE_WORDS = 704;
  localparam int ROW_WORDS = 678;
  localparam int MAX_LINES = 140;
  localparam int MAX_CYCLES = MAX_LINES * LINE_WORDS + 64;
  localparam int MAX_EVENTS = 60000;
  localparam int NEVER = 32'h7fffffff;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_BAD_CRC = 1;
  localparam int KIND_BAD_SYNC = 2;
  localparam int KIND_BREAK = 3;

  localparam int EVENT_COUNT = 0;
  localparam int EVENT_CRC = 1;
  localparam int EVENT_SEQUENCE = 2;
  localparam int EVENT_ALIGN = 3;

  localparam logic [55:0] SYNC_WORD = {8{7'b1111000}};

  // slot offsets of pairs 7 (top digit) to 0 from the earliest sync word
  localparam logic [31:0] SPREAD_LAST = 32'hfb47d290;
  localparam logic [31:0] SPREAD_FIRST = 32'h0e38f1c6;
  localparam logic [31:0] SPREAD_MIDDLE = 32'h780d2f5a;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [55:0]  lane_bits = '0;
  logic [7:0]   delay_loadn;
  logic [7:0]   delay_move;
  logic [7:0]   delay_direction;
  logic [7:0]   delay_cflag = '0;
  logic [55:0]  deskew_taps = '0;
  logic [11:0]  host_rows = 12'd4;
  logic         rx_enable = 1'b1;
  logic         wr_en;
  logic         wr_row_parity;
  logic         wr_word_parity;
  logic [11:0]  wr_addr;
  logic [31:0]  wr_red;
  logic [31:0]  wr_green;
  logic [31:0]  wr_blue;
  logic [11:0]  row_count_gray;
  logic [127:0] mailbox_quat;
  logic [11:0]  mailbox_c0;
  logic         mailbox_toggle;
  logic         link_up;
  logic         crc_error_toggle;
  logic         sequence_error_toggle;
  logic         align_lost_toggle;

  // DESKEW override throughout, so the taps are the bench's own
  bridge_pkg::eye_search_control_t search_control = 2'b10;
  bridge_pkg::eye_search_status_t  search_status;

  rx_link dut (.*);

  always #7.1 clk = !clk;

  // planned stimulus, one entry per clock
  logic [55:0] stream [MAX_CYCLES];
  logic        rst_plan [MAX_CYCLES];
  logic        enable_plan [MAX_CYCLES];
  logic [55:0] taps_plan [MAX_CYCLES];
  logic [11:0] rows_plan [MAX_CYCLES];
  int          stream_length = 0;
  int          lane_delay [8];
  int          skew;

  // expected strip writes, in order
  int           write_total = 0;
  int           write_cycle [MAX_EVENTS];
  logic [109:0] write_value [MAX_EVENTS];

  // expected toggle and count events
  int   event_total = 0;
  int   event_cycle [MAX_EVENTS];
  int   event_type [MAX_EVENTS];
  logic event_zero [MAX_EVENTS];
  logic [127:0] event_quat [MAX_EVENTS];
  logic [11:0]  event_c0 [MAX_EVENTS];

  // expected state at the end of every line
  int   check_total = 0;
  int   check_cycle [MAX_LINES];
  logic check_link [MAX_LINES];
  logic check_settled [MAX_LINES];

  // reference state
  logic        model_locked = 1'b0;
  logic        model_enabled = 1'b1;
  logic        model_hunt = 1'b1;
  logic [10:0] model_expected_index = '0;
  logic        model_expected_frame = 1'b0;
  int          model_expected_slot = 0;
  int          model_count = 0;
  int          model_busy_end = 0;
  int          model_rows = 4;
  logic [55:0] model_taps = '0;

  int errors = 0;

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [47:0] data, input int bytes);
    logic [31:0] state = crc;
    for (int b = 0; b < bytes; b++) begin
      state ^= {24'd0, data[8*b +: 8]};
      for (int i = 0; i < 8; i++) state = state[0] ? (state >> 1) ^ 32'hedb88320 : state >> 1;
    end
    return state;
  endfunction

  function automatic logic [23:0] pixel(input int row, input logic frame, input int column);
    logic [31:0] hash = row * 32'd2654435761 + column * 32'd40503 + {31'd0, frame} * 32'd7919;
    hash ^= hash >> 13;
    hash *= 32'd2246822519;
    hash ^= hash >> 16;
    return hash[23:0];
  endfunction

  function automatic int word_cycle(input int n);
    return n + skew + 4;
  endfunction

  function automatic logic [55:0] idle_word(input int offset, input logic blank);
    logic [55:0] word = '0;
    word[50] = offset >= 690;
    word[51] = blank;
    return word;
  endfunction

  task automatic add_event(input int cycle, input int kind, input logic zero, input logic [127:0] quat,
                           input logic [11:0] c0);
    event_cycle[event_total] = cycle;
    event_type[event_total] = kind;
    event_zero[event_total] = zero;
    event_quat[event_total] = quat;
    event_c0[event_total] = c0;
    event_total++;
  endtask

  task automatic end_line();
    check_cycle[check_total] = stream_length - 2;
    check_link[check_total] = model_locked;
    check_settled[check_total] = stream_length - 2 > model_busy_end;
    check_total++;
  endtask

  task automatic blank_line(input logic enable, input logic [55:0] taps, input int rows);
    int start = stream_length;
    for (int offset = 0; offset < LINE_WORDS; offset++) begin
      stream[stream_length] = idle_word(offset, 1'b1);
      enable_plan[stream_length] = enable;
      taps_plan[stream_length] = taps;
      rows_plan[stream_length] = 12'(rows);
      rst_plan[stream_length] = 1'b0;
      stream_length++;
    end

    if (!enable) begin
      model_enabled = 1'b0;
      model_hunt = 1'b1;
    end else begin
      model_enabled = 1'b1;
    end
    model_rows = rows;

    // a new tap set drops the lock while the lanes are stepped
    if (taps != model_taps) begin
      model_taps = taps;
      model_locked = 1'b0;
      model_hunt = 1'b1;
      model_busy_end = start + 20 + 258;
    end
    end_line();
  endtask

  task automatic row_line(input int index, input logic frame, input int kind, input int reset_at,
                          input int reset_width);
    logic [55:0]  words [ROW_WORDS];
    int           length;
    int           start = stream_length;
    logic [31:0]  crc = '1;
    logic [31:0]  good_crc;
    logic [127:0] quat = '0;
    logic [55:0]  word;
    int           reset_cycle = NEVER;
    int           slot;
    int           column_word;
    logic         accepted;
    logic         header;

    // row words
    if (index == 0) begin
      quat = {32'h0123_4567 ^ {31'd0, frame}, 32'h89ab_cdef, 32'h2468_ace0 + 32'(start), 32'h4000_0000 - 32'(start)};
    end
    words[0] = SYNC_WORD;
    words[1] = {4'b0001, 40'd0, frame, 11'(index)};
    words[2] = {8'b0001_0000, quat[47:0]};
    words[3] = {8'b0001_0000, quat[95:48]};
    words[4] = {8'b0001_0000, 16'd0, quat[127:96]};
    length = 5;
    for (int d = 0; d < 672; d++) begin
      if (!(kind == KIND_BREAK && d == 100)) begin
        words[length] = {4'b0000, 4'b0010, pixel(index, frame, 2 * d + 1), pixel(index, frame, 2 * d)};
        length++;
      end
    end
    for (int i = 1; i < length; i++) crc = crc_bytes(crc, words[i][47:0], 6);
    good_crc = ~crc;
    crc = kind == KIND_BAD_CRC ? good_crc ^ 32'h0000_0100 : good_crc;
    words[length] = {4'b0001, 20'd0, crc};
    length++;
    if (kind == KIND_BAD_SYNC) words[0][20:14] = 7'b1011000;

    for (int offset = 0; offset < LINE_WORDS; offset++) begin
      stream[stream_length] = offset < length ? words[offset] : idle_word(offset, 1'b0);
      enable_plan[stream_length] = model_enabled;
      taps_plan[stream_length] = model_taps;
      rows_plan[stream_length] = 12'(model_rows);
      rst_plan[stream_length] = 1'b0;
      stream_length++;
    end

    if (reset_width > 0) begin
      reset_cycle = word_cycle(start) + reset_at;
      for (int c = reset_cycle; c < reset_cycle + reset_width; c++) rst_plan[c] = 1'b1;
    end

    // alignment
    if (kind == KIND_BAD_SYNC) begin
      if (model_locked) add_event(word_cycle(start) + 1, EVENT_ALIGN, 1'b0, '0, '0);
      model_locked = 1'b0;
      model_hunt = 1'b1;
    end else if (!model_locked && word_cycle(start) - 1 > model_busy_end) begin
      model_locked = 1'b1;
    end

    // parse
    if (model_locked && model_enabled && word_cycle(start + 1) < reset_cycle) begin
      accepted = 1'b0;
      slot = 0;
      if (model_hunt) begin
        accepted = index == 0;
      end else if ({frame, 11'(index)} == {model_expected_frame, model_expected_index}) begin
        accepted = 1'b1;
        slot = index == 0 ? 0 : model_expected_slot;
      end else begin
        add_event(word_cycle(start + 1) + 1, EVENT_SEQUENCE, 1'b0, '0, '0);
        model_hunt = 1'b1;
      end

      column_word = 0;
      for (int position = 2; accepted && position < ROW_WORDS; position++) begin
        word = words[position];
        header = position < 5 || position == ROW_WORDS - 1;
        if (word_cycle(start + position) >= reset_cycle) begin
          accepted = 1'b0;
        end else if (header ? !(word[52] && !word[49]) : !(word[49] && !word[52])) begin
          add_event(word_cycle(start + position) + 1, EVENT_CRC, 1'b0, '0, '0);
          model_hunt = 1'b1;
          accepted = 1'b0;
        end else if (!header && position % 2 == 0) begin
          write_cycle[write_total] = start + position + skew + dut.LATENCY;
          write_value[write_total] = {
            1'(index), 1'(column_word), 12'((slot / 2) * 168 + column_word / 2),
            word[47:40], word[23:16], words[position - 1][47:40], words[position - 1][23:16],
            word[39:32], word[15:8], words[position - 1][39:32], words[position - 1][15:8],
            word[31:24], word[7:0], words[position - 1][31:24], words[position - 1][7:0]};
          write_total++;
          column_word++;
        end else if (position == ROW_WORDS - 1) begin
          if (reset_cycle <= word_cycle(start + position) + 2) begin
            accepted = 1'b0;
          end else if (word[31:0] != good_crc) begin
            add_event(word_cycle(start + position) + 3, EVENT_CRC, 1'b0, '0, '0);
            model_hunt = 1'b1;
          end else begin
            add_event(start + position + skew + dut.COMPLETE_LATENCY, EVENT_COUNT, index == 0, quat, 12'(model_count));
            model_count++;
            model_hunt = 1'b0;
            if (index == model_rows - 1) begin
              model_expected_index = '0;
              model_expected_frame = !frame;
              model_expected_slot = 0;
            end else begin
              model_expected_index = 11'(index + 1);
              model_expected_frame = frame;
              model_expected_slot = (slot + 1) % 36;
            end
          end
        end
      end
    end

    if (reset_cycle != NEVER) begin
      model_locked = 1'b0;
      model_hunt = 1'b1;
      model_busy_end = reset_cycle + reset_width + 258;
    end
    end_line();
  endtask

  task automatic frame_lines(input logic frame, input int rows, input int bad_row, input int kind);
    for (int row = 0; row < rows; row++) row_line(row, frame, row == bad_row ? kind : KIND_NORMAL, 0, 0);
    blank_line(1'b1, model_taps, model_rows);
  endtask

  task automatic build_stream();
    logic [55:0] taps;

    blank_line(1'b1, '0, 4);
    model_busy_end = 300;

    // lock mid-frame, then two clean frames
    row_line(2, 1'b0, KIND_NORMAL, 0, 0);
    row_line(3, 1'b0, KIND_NORMAL, 0, 0);
    blank_line(1'b1, '0, 4);
    frame_lines(1'b1, 4, -1, KIND_NORMAL);
    frame_lines(1'b0, 4, -1, KIND_NORMAL);

    // errors
    frame_lines(1'b1, 4, 1, KIND_BAD_CRC);
    row_line(0, 1'b0, KIND_NORMAL, 0, 0);
    row_line(1, 1'b0, KIND_NORMAL, 0, 0);
    row_line(3, 1'b0, KIND_NORMAL, 0, 0);
    row_line(2, 1'b0, KIND_NORMAL, 0, 0);
    blank_line(1'b1, '0, 4);
    frame_lines(1'b1, 4, 2, KIND_BAD_SYNC);
    frame_lines(1'b0, 4, 2, KIND_BREAK);

    // reset in mid-row
    row_line(0, 1'b1, KIND_NORMAL, 0, 0);
    row_line(1, 1'b1, KIND_NORMAL, 300, 3);
    row_line(2, 1'b1, KIND_NORMAL, 0, 0);
    row_line(3, 1'b1, KIND_NORMAL, 0, 0);
    blank_line(1'b1, '0, 4);

    // new deskew taps
    for (int lane = 0; lane < 8; lane++) taps[7*lane +: 7] = 7'(17 * lane + 5);
    taps[55:49] = 7'd127;
    blank_line(1'b1, taps, 4);
    frame_lines(1'b0, 4, -1, KIND_NORMAL);

    // disabled for a frame
    blank_line(1'b0, taps, 4);
    frame_lines(1'b1, 4, -1, KIND_NORMAL);
    blank_line(1'b1, taps, 4);
    frame_lines(1'b1, 4, -1, KIND_NORMAL);

    // reset around the completion of row 0
    for (int offset = 0; offset < 5; offset++) begin
      row_line(0, 1'b0, KIND_NORMAL, ROW_WORDS - 1 + offset, 1);
      row_line(1, 1'b0, KIND_NORMAL, 0, 0);
      row_line(2, 1'b0, KIND_NORMAL, 0, 0);
      row_line(3, 1'b0, KIND_NORMAL, 0, 0);
      blank_line(1'b1, taps, 4);
    end

    // slot wrap
    blank_line(1'b1, taps, 40);
    frame_lines(1'b1, 40, -1, KIND_NORMAL);
    row_line(0, 1'b0, KIND_NORMAL, 0, 0);
    row_line(1, 1'b0, KIND_NORMAL, 0, 0);
    blank_line(1'b1, taps, 40);
  endtask

  // lanes delayed by their own number of slots, 0 to 21, so a delay d puts
  // the first slot of a word at slot d mod 7 of a receive word
  function automatic logic [55:0] lanes_at(input int cycle);
    logic [55:0] bits = '0;
    logic [27:0] window;
    for (int lane = 0; lane < 8; lane++) begin
      for (int age = 0; age < 4; age++)
        window[7*(3-age) +: 7] = cycle - age >= 0 && cycle - age < stream_length ? stream[cycle - age][7*lane +: 7] : 7'd0;
      bits[7*lane +: 7] = window[21 - lane_delay[lane] +: 7];
    end
    return bits;
  endfunction

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary = '0;
    for (int i = 11; i >= 0; i--) binary[i] = gray[i] ^ (i < 11 ? binary[i + 1] : 1'b0);
    return binary;
  endfunction

  logic stop_on_error = 1'b0;

  task automatic fail(input string message, input int cycle);
    errors++;
    if (errors <= 20) $display("error at cycle %0d: %s", cycle, message);
    if (stop_on_error) $fatal(1, "stopped at the first error");
  endtask

  // drive and check on the falling edge
  int   cycle = 0;
  int   write_next = 0;
  int   event_next = 0;
  int   check_next = 0;
  int   expected_count;
  logic expected_parity [4];
  logic [127:0] expected_quat;
  logic [11:0]  expected_c0;
  logic [11:0]  previous_gray;
  logic [11:0]  gray_change;
  int   move_count [8];
  logic [7:0] previous_move;
  int   loads = 0;
  int   last_activity = 0;
  int   delay_set;
  int   phase;

  initial begin
    if (~crc_bytes(crc_bytes('1, 48'h3635_3433_3231, 6), 48'h0000_0039_3837, 3) != 32'hcbf43926) begin
      $display("bench crc is not CRC-32");
      $fatal(1);
    end

    stop_on_error = $test$plusargs("stop_on_error");

    // delay set and word phase
    if (!$value$plusargs("delays=%d", delay_set)) delay_set = 0;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (phase < 0 || phase > 6) $fatal(1, "phase %0d is not a word phase", phase);

    // mixed, none, some lanes a word ahead, all more than a word late
    for (int lane = 0; lane < 8; lane++) begin
      case (delay_set)
        0: lane_delay[lane] = (lane * 3 + 2) % 7;
        1: lane_delay[lane] = 0;
        2: lane_delay[lane] = lane == 0 || lane == 7 ? 7 : lane;
        3: lane_delay[lane] = 8 + (lane * 5) % 6;

        // from the phase: pair 7 two words late, pair 7 two words early, and
        // the full 15 slots that the aligner takes at every phase, with pair 7
        // last, first and in between
        4: lane_delay[lane] = phase + (lane == 7 ? 14 : 0);
        5: lane_delay[lane] = phase + (lane == 7 ? 0 : 14);
        6: lane_delay[lane] = phase + int'(SPREAD_LAST[4*lane +: 4]);
        7: lane_delay[lane] = phase + int'(SPREAD_FIRST[4*lane +: 4]);
        8: lane_delay[lane] = phase + int'(SPREAD_MIDDLE[4*lane +: 4]);
        default: $fatal(1, "no delay set %0d", delay_set);
      endcase
    end

    // a word leaves the aligner after its last lane completes it
    skew = 0;
    for (int lane = 0; lane < 8; lane++)
      if ((6 + lane_delay[lane]) / 7 > skew) skew = (6 + lane_delay[lane]) / 7;

    build_stream();
    for (int i = 1; i < event_total; i++)
      if (event_cycle[i] < event_cycle[i - 1]) fail("events out of order", i);
    $display("delay set %0d at phase %0d, lane delays %0d %0d %0d %0d %0d %0d %0d %0d", delay_set, phase,
             lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3], lane_delay[4], lane_delay[5],
             lane_delay[6], lane_delay[7]);
    $display("%0d cycles, %0d writes, %0d events planned", stream_length, write_total, event_total);

    expected_count = 0;
    for (int i = 0; i < 4; i++) expected_parity[i] = 1'b0;
    expected_quat = '0;
    expected_c0 = '0;
    previous_gray = '0;
    previous_move = '0;
    for (int lane = 0; lane < 8; lane++) move_count[lane] = 0;

    for (cycle = 0; cycle < stream_length + 16; cycle++) begin
      @(negedge clk);

      // stimulus for this cycle
      lane_bits = lanes_at(cycle);
      rst = cycle < 10 || (cycle < stream_length && rst_plan[cycle]);
      if (cycle < stream_length) begin
        rx_enable = enable_plan[cycle];
        deskew_taps = taps_plan[cycle];
        host_rows = rows_plan[cycle];
      end

      // reduction rather than $isunknown, which Icarus gets wrong on expressions
      if (^{wr_en, link_up, row_count_gray, mailbox_toggle, crc_error_toggle, sequence_error_toggle,
            align_lost_toggle, delay_loadn, delay_move, delay_direction} === 1'bx)
        fail("unknown control output", cycle);

      // strip writes
      if (wr_en) begin
        if (write_next >= write_total) begin
          fail("unexpected write", cycle);
        end else if (write_cycle[write_next] != cycle ||
                     write_value[write_next] != {wr_row_parity, wr_word_parity, wr_addr, wr_red, wr_green, wr_blue}) begin
          fail($sformatf("write %0d: got %h at %0d, expected %h at %0d", write_next,
                         {wr_row_parity, wr_word_parity, wr_addr, wr_red, wr_green, wr_blue}, cycle,
                         write_value[write_next], write_cycle[write_next]), cycle);
          write_next++;
        end else begin
          write_next++;
        end
      end else if (write_next < write_total && write_cycle[write_next] < cycle) begin
        fail($sformatf("write %0d missing", write_next), cycle);
        write_next++;
      end

      // count, mailbox and error toggles
      while (event_next < event_total && event_cycle[event_next] <= cycle) begin
        case (event_type[event_next])
          EVENT_COUNT: begin
            expected_count++;
            if (event_zero[event_next]) expected_parity[EVENT_COUNT] = !expected_parity[EVENT_COUNT];
          end
          default: expected_parity[event_type[event_next]] = !expected_parity[event_type[event_next]];
        endcase
        event_next++;
      end
      for (int i = event_next; i < event_total; i++) begin
        if (event_type[i] == EVENT_COUNT && event_zero[i] && event_cycle[i] - 1 <= cycle) begin
          expected_quat = event_quat[i];
          expected_c0 = event_c0[i];
        end
        if (event_cycle[i] > cycle + 1) break;
      end

      if (gray_to_binary(row_count_gray) != 12'(expected_count))
        fail($sformatf("count %0d, expected %0d", gray_to_binary(row_count_gray), expected_count), cycle);
      gray_change = row_count_gray ^ previous_gray;
      if ($countones(gray_change) > 1) fail("count changed in more than one bit", cycle);
      previous_gray = row_count_gray;
      if (mailbox_toggle !== expected_parity[EVENT_COUNT]) fail("mailbox toggle", cycle);
      if (crc_error_toggle !== expected_parity[EVENT_CRC]) fail("crc error toggle", cycle);
      if (sequence_error_toggle !== expected_parity[EVENT_SEQUENCE]) fail("sequence error toggle", cycle);
      if (align_lost_toggle !== expected_parity[EVENT_ALIGN]) fail("align lost toggle", cycle);
      if (mailbox_quat !== expected_quat || mailbox_c0 !== expected_c0)
        fail($sformatf("mailbox %h %h, expected %h %h", mailbox_quat, mailbox_c0, expected_quat, expected_c0), cycle);

      // deskew steps
      if (delay_direction !== 8'h00) fail("delay direction", cycle);
      if (delay_loadn !== 8'hff) begin
        if (delay_loadn !== 8'h00) fail("partial load", cycle);
        for (int lane = 0; lane < 8; lane++) move_count[lane] = 0;
        if (cycle != last_activity + 1) loads++;
        last_activity = cycle;
      end
      for (int lane = 0; lane < 8; lane++)
        if (delay_move[lane] && !previous_move[lane]) begin
          move_count[lane]++;
          last_activity = cycle;
        end
      previous_move = delay_move;

      // end of line state
      if (check_next < check_total && check_cycle[check_next] == cycle) begin
        if (link_up !== check_link[check_next])
          fail($sformatf("link_up %b at line %0d", link_up, check_next), cycle);
        if (check_settled[check_next] && cycle - last_activity > 4)
          for (int lane = 0; lane < 8; lane++)
            if (move_count[lane] != int'(deskew_taps[7*lane +: 7]))
              fail($sformatf("lane %0d stepped %0d times", lane, move_count[lane]), cycle);
        check_next++;
      end
    end

    if (write_next != write_total) fail($sformatf("%0d of %0d writes seen", write_next, write_total), cycle);
    if (event_next != event_total) fail("events left", cycle);
    if (loads != 8) fail($sformatf("only %0d delay loads", loads), cycle);
    if (search_status.phase != 2'd3 || search_status.sweeps != 8'd0)
      fail($sformatf("search phase %0d after %0d sweeps in override", search_status.phase, search_status.sweeps), cycle);

    $display("%0d writes, %0d rows completed, %0d loads, %0d checks", write_next, expected_count, loads, check_next);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
