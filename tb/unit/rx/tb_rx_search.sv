`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */

module tb_rx_search;
  import bridge_pkg::*;

  localparam int LINE_WORDS = 704;
  localparam int ROW_WORDS = 678;
  localparam int MAX_ROWS = 4000;
  localparam real WORD_NS = 1000.0 / 69.696;
  localparam real BIT_NS = WORD_NS / 7.0;
  localparam real TAP_NS = 0.025;
  localparam real WINDOW_NS = 0.1;
  localparam real LINE_NS = LINE_WORDS * WORD_NS;

  // host frame, short unless +frame_rows and +blank_lines say otherwise
  int frame_rows = 16;
  int blank_lines = 2;

  // drift and rounding move a sampling edge by a few ps, which is this in taps
  localparam real JITTER_TAPS = 0.2;

  localparam logic [55:0] SYNC_WORD = {8{7'b1111000}};
  localparam logic [6:0] CLOCK_SLOTS = 7'b1100011;

  typedef enum int {
    CHECK_POWER_UP,
    CHECK_ROWS,
    CHECK_RELOAD,
    CHECK_REQUEST,
    CHECK_MISSING_FRAME,
    CHECK_OVERRIDE,
    CHECK_OVERRIDE_CLEAR,
    CHECK_ONE_EDGE,
    CHECK_KEPT,
    CHECK_EDGE_ALIGNED,
    CHECK_EXACT,
    CHECK_STATUS,
    CHECK_HELD,
    CHECK_RESET_SWEEP,
    CHECK_RESET_REQUEST,
    CHECK_RESET_PORTS,
    CHECK_ENABLE_FALL,
    CHECK_OVERRIDE_SWEEP,
    CHECK_OVERRIDE_REQUEST,
    CHECK_SECOND_SWEEP,
    CHECK_ROWS_PAUSE,
    CHECK_ROWS_LOST,
    CHECK_FIRST_ROW,
    CHECK_PIX_STATUS,
    CHECK_SWEEP_TIME,
    CHECK_UNLOCK_SWEEP,
    CHECK_LOST_NEW_PHASE,
    CHECK_RETURN_NEW_PHASE,
    CHECK_SLOWEST_SEARCH,
    CHECK_ROUND_UP,
    CHECK_ROUND_DOWN,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"power_up_sweep", "rows_after_sweep", "reload_after_reset", "sweep_request",
                                      "sweep_after_missing_frame", "override", "override_cleared", "one_edge_placement",
                                      "kept_without_edge", "edge_aligned_host", "taps_from_tap_results",
                                      "status_mailbox", "link_held_while_sweeping", "reset_during_sweep",
                                      "request_after_reset", "no_transfer_in_reset", "enable_fall_during_sweep",
                                      "override_during_sweep", "request_clearing_override", "request_during_sweep",
                                      "rows_pause_in_sweep", "rows_lost_in_sweep", "first_row_after",
                                      "pix_status_copy", "full_size_sweep_time", "pll_unlock_during_sweep",
                                      "rows_lost_new_line_phase", "rows_return_new_line_phase",
                                      "slowest_line_phase_search", "one_edge_rounding_up", "one_edge_rounding_down"};
  int    check_errors [CHECK_COUNT];
  int    check_runs [CHECK_COUNT];

  // scenario of the run (+scenario=release, modes, timing, unlock, line_phase, slowest or
  // rounding), and the checks that it must run
  string      scenario = "release";
  logic [CHECK_COUNT-1:0] scenario_checks;

  // board: data pairs 0 to 7, forwarded clock 8
  real        skew [9];
  logic [8:0] pins = '0;
  logic       pulled = 1'b0;
  real        ppm_base = 300.0;
  real        ppm_swing = 150.0;
  real        swing_ns = 3.0e6;
  logic [8:0] dead = '0;

  // words on their way to the pins, written 30 ns before they start there
  localparam int RING = 64;
  localparam real RING_LEAD_NS = 30.0;

  logic [55:0] ring_word [RING];
  logic        ring_clock [RING];
  real         ring_time [RING];
  real         ring_period [RING];
  int          words_made = 0;

  // Each pin follows the words with its own skew, waking only where its
  // level changes.
  for (genvar pair = 0; pair < 9; pair++) begin : wires
    initial begin
      static int word = 0;
      logic level;
      real  change;

      forever begin
        wait (words_made > word);
        for (int slot = 0; slot < 7; slot++) begin
          if (pair == 8) level = ring_clock[word % RING] && CLOCK_SLOTS[slot];
          else level = ring_word[word % RING][7 * pair + slot] && !dead[pair];
          if (level != pins[pair]) begin
            change = ring_time[word % RING] + slot * ring_period[word % RING] / 7.0 + skew[pair];
            if (change > $realtime) #(change - $realtime);
            pins[pair] = level;
          end
        end
        word++;
      end
    end
  end

  // receive clocks as in the top level
  logic pll_clk, pll_feedback, lock, clk;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH("INT_OP")
  ) pll (
    .CLKI(pins[8]),
    .CLKFB(pll_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(pll_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(pll_feedback)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  CLKDIVF #(.DIV("3.5")) divider (.CLKI(pll_clk), .RST(!lock), .ALIGNWD(1'b0), .CDIVX(clk));

  logic reset_n = 1'b0;
  logic rst;

  reset_sync rx_reset (.clk(clk), .arst(!reset_n || !lock), .rst(rst));

  // input cells
  logic [55:0] lane_bits;
  logic [7:0]  delay_loadn, delay_move, delay_direction, delay_cflag;
  int          delay_taps [8];

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pins[lane]),
      .LOADN(delay_loadn[lane]),
      .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]),
      .Z(delayed),
      .CFLAG(delay_cflag[lane])
    );

    IDDR71B #(.GSR("DISABLED"), .WINDOW(WINDOW_NS), .SEED(1000 + 77 * lane)) gearing (
      .D(delayed),
      .SCLK(clk),
      .ECLK(pll_clk),
      .RST(!lock),
      .ALIGNWD(1'b0),
      .Q0(lane_bits[7 * lane]),
      .Q1(lane_bits[7 * lane + 1]),
      .Q2(lane_bits[7 * lane + 2]),
      .Q3(lane_bits[7 * lane + 3]),
      .Q4(lane_bits[7 * lane + 4]),
      .Q5(lane_bits[7 * lane + 5]),
      .Q6(lane_bits[7 * lane + 6])
    );

    assign delay_taps[lane] = delay.taps;
  end

  // pix_clk side controls, changed far apart from each other
  logic [55:0]         deskew_taps = {8{7'd41}};
  logic [11:0]         host_rows = 12'(frame_rows);
  logic                rx_enable = 1'b0;
  eye_search_control_t search_control = '0;
  eye_search_status_t  search_status;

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

  rx_link dut (.*);

  // rows as sent, in order
  int           row_total = 0;
  int           row_index [MAX_ROWS];
  logic         row_frame [MAX_ROWS];
  realtime      row_start [MAX_ROWS];
  realtime      row_end [MAX_ROWS];
  logic [127:0] row_quat [MAX_ROWS];
  logic [335:0] row_written [MAX_ROWS];
  logic         row_bad [MAX_ROWS];
  logic         row_done [MAX_ROWS];

  int errors = 0;

  task automatic fail(input check_t check, input string message);
    check_errors[check]++;
    errors++;
    if (errors <= 40) $display("error at %0.1f ns, %s: %s", $realtime, check_name[check], message);
  endtask

  task automatic report();
    for (int i = 0; i < CHECK_COUNT; i++)
      if (scenario_checks[i])
        $display("check %s: %s", check_name[i], check_runs[i] == 0 ? "not run" :
                 check_errors[i] == 0 ? "pass" : $sformatf("FAIL, %0d errors", check_errors[i]));
  endtask

  // with +stop_on_error the run ends after the first step that failed
  task automatic stop_if_failed();
    if (errors != 0 && $test$plusargs("stop_on_error")) begin
      report();
      $fatal(1, "stopped after the first failed step");
    end
  endtask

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

  // eye centers
  // Every sampling edge sits on a rising edge of the forwarded clock at the
  // pins plus a whole number of bits, and every data edge of pair k on a bit
  // boundary plus skew[k] plus the delay. A tap gives random bits only when
  // a data edge lies within WINDOW_NS of a sampling edge, so the taps
  // between two such failing regions pass at one position, and the eye
  // center is half a bit after the center of the first region. The sweep
  // may end a window at any tap of a failing region (2 * WINDOW_NS / TAP_NS
  // taps wide), so the window's first tap lies up to WINDOW_NS / TAP_NS
  // before and WINDOW_NS / TAP_NS + 1 after the first region's center, its
  // last tap up to WINDOW_NS / TAP_NS + 1 before and WINDOW_NS / TAP_NS
  // after the second's, and the kept tap from 5 taps below to 4.5 above the
  // eye center. Each bound is widened by JITTER_TAPS.
  function automatic real edge_tap(input int pair);
    real phase = skew[8] - skew[pair];
    phase = phase - BIT_NS * $floor(phase / BIT_NS);
    return phase / TAP_NS;
  endfunction

  localparam real BIT_TAPS = BIT_NS / TAP_NS;
  localparam real REGION_TAPS = WINDOW_NS / TAP_NS + JITTER_TAPS;

  // the center of a window that is bounded for certain, or with maybe set,
  // of the one window that can be bounded, -1 when there is none
  function automatic real window_center(input int pair, input bit maybe);
    real low;
    for (int k = 0; k < 3; k++) begin
      low = edge_tap(pair) + real'(k - 1) * BIT_TAPS;
      if (low - REGION_TAPS >= 1.0 && low + BIT_TAPS + REGION_TAPS <= 126.0) return low + BIT_TAPS / 2.0;
      if (maybe && low + REGION_TAPS > 0.0 && low + BIT_TAPS - REGION_TAPS < 127.0) return low + BIT_TAPS / 2.0;
    end
    return -1.0;
  endfunction

  // Placement from one edge
  // A pair without a window has a lower run from tap 0 to a and an upper
  // run from b to 127 around an edge e, with a in (e - REGION - 1,
  // e + REGION) and b in (e - REGION, e + REGION + 1), so the middle of the
  // band is within REGION + 0.5 of e. A found pair's period, window plus
  // one band, then lies within 2 REGION + 1 of the bit, and the rounded
  // mean P within 2 REGION + 1.5. The placed tap is (a + b) / 2 - P / 2
  // below the edge or (a + b) / 2 + P / 2 above it, less 0 or 0.5 of
  // rounding, so it lies within 2 REGION + 1.75 taps of the eye center on
  // its side. The bench also checks the tap against the placement rule for
  // every a or b and P that the edges allow.
  localparam real PLACE_TAPS = 2.0 * REGION_TAPS + 1.75;

  // the one edge between two long runs, -1 when there is none for certain
  function automatic real measured_edge(input int pair);
    real edge_at;
    for (int k = 0; k < 2; k++) begin
      edge_at = edge_tap(pair) + real'(k) * BIT_TAPS;
      if (edge_at >= 15.0 + REGION_TAPS && edge_at <= 112.0 - REGION_TAPS) return edge_at;
    end
    return -1.0;
  endfunction

  function automatic int above(input real x);
    return int'($floor(x)) + 1;
  endfunction

  function automatic int below(input real x);
    return int'($ceil(x)) - 1;
  endfunction

  // sides an edge allows: bit 0 below it, bit 1 above it
  function automatic logic [1:0] sides_of(input real edge_at);
    int lower_shortest = above(edge_at - REGION_TAPS - 1.0) + 1;
    int lower_longest = below(edge_at + REGION_TAPS) + 1;
    int upper_shortest = 128 - below(edge_at + REGION_TAPS + 1.0);
    int upper_longest = 128 - above(edge_at - REGION_TAPS);
    if (lower_shortest >= upper_longest) return 2'b01;
    if (lower_longest < upper_shortest) return 2'b10;
    return 2'b11;
  endfunction

  function automatic int placed_tap(input int lower_end, input int upper_start, input int period);
    int band = upper_start - lower_end - 1;
    int v = period - band;
    int tap;
    if (lower_end + 1 >= 128 - upper_start) begin
      tap = lower_end - v + 1 + ((v - 1) >>> 1);
      if (tap < 0) tap = 0;
      if (tap > lower_end) tap = lower_end;
    end else begin
      tap = upper_start + ((v - 1) >>> 1);
      if (tap < upper_start) tap = upper_start;
      if (tap > 127) tap = 127;
    end
    return tap;
  endfunction

  // every bit width P that the found pairs of the last sweep can give
  function automatic logic [255:0] bit_widths();
    logic [255:0] possible = '0;
    logic [7:0]   some = '0;
    logic [7:0]   none = '0;
    int           shortest [8];
    int           longest [8];

    for (int pair = 0; pair < 8; pair++) begin
      int   width;
      int   start;
      int   last;
      real  edge_low;
      real  edge_high;
      int   next_first_low;
      int   next_first_high;
      int   next_end_low;
      int   next_end_high;
      int   prior_last_low;
      int   prior_last_high;
      int   prior_start_low;
      int   prior_start_high;
      logic follow_can;
      logic follow_must;
      logic precede_can;
      logic precede_must;

      width = int'(search_status.widths[pair]);
      start = int'(search_status.taps[pair]) - (width - 1) / 2;
      last = start + width - 1;
      edge_low = edge_tap(pair) + BIT_TAPS * $floor((real'(start) - edge_tap(pair)) / BIT_TAPS + 0.5);
      edge_high = edge_low + BIT_TAPS;
      next_first_low = above(edge_high - REGION_TAPS);
      next_first_high = below(edge_high + REGION_TAPS + 1.0);
      next_end_low = above(edge_high + BIT_TAPS - REGION_TAPS - 1.0);
      next_end_high = below(edge_high + BIT_TAPS + REGION_TAPS);
      prior_last_low = above(edge_low - REGION_TAPS - 1.0);
      prior_last_high = below(edge_low + REGION_TAPS);
      prior_start_low = above(edge_low - BIT_TAPS - REGION_TAPS);
      prior_start_high = below(edge_low - BIT_TAPS + REGION_TAPS + 1.0);

      shortest[pair] = 0;
      longest[pair] = 0;
      if (!search_status.found[pair]) continue;
      if (next_end_low > 127) next_end_low = 127;
      if (next_end_high > 127) next_end_high = 127;
      if (prior_start_low < 0) prior_start_low = 0;
      if (prior_start_high < 0) prior_start_high = 0;
      follow_can = next_end_high - next_first_low + 1 >= 16;
      follow_must = next_end_low - next_first_high + 1 >= 16;
      precede_can = prior_last_high - prior_start_low + 1 >= 16;
      precede_must = prior_last_low - prior_start_high + 1 >= 16;

      shortest[pair] = 1000;
      longest[pair] = -1000;
      if (follow_can) begin
        some[pair] = 1'b1;
        shortest[pair] = next_first_low - start;
        longest[pair] = next_first_high - start;
      end
      if (!follow_must && precede_can) begin
        some[pair] = 1'b1;
        if (last - prior_last_high < shortest[pair]) shortest[pair] = last - prior_last_high;
        if (last - prior_last_low > longest[pair]) longest[pair] = last - prior_last_low;
      end
      none[pair] = !follow_must && !precede_must;
    end

    for (int mask = 0; mask < 256; mask++) begin
      int   count = 0;
      int   sum_low = 0;
      int   sum_high = 0;
      logic allowed = 1'b1;
      for (int pair = 0; pair < 8; pair++) begin
        if (mask[pair]) begin
          allowed &= some[pair];
          count++;
          sum_low += shortest[pair];
          sum_high += longest[pair];
        end else if (search_status.found[pair]) begin
          allowed &= none[pair];
        end
      end
      if (!allowed) continue;
      if (count == 0) possible[82] = 1'b1;
      else for (int sum = sum_low; sum <= sum_high; sum++) possible[(sum + count / 2) / count] = 1'b1;
    end
    return possible;
  endfunction

  function automatic real host_period(input realtime now);
    real ppm = ppm_base + ppm_swing * $sin(2.0 * 3.14159265358979 * now / swing_ns);
    return WORD_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  // host link
  // pause_lines adds blanking before the next frame, stop_lines idle lines
  // before the next row of the current frame, stop_words a short idle line
  // after them that moves the line phase, and the first frame starts at
  // line start_line.
  int   pause_lines = 0;
  int   stop_lines = 0;
  int   stop_words = 0;
  int   start_line = 0;
  logic host_frame = 1'b0;
  int   frames_sent = 0;
  event frame_begin;

  real edge_time = 20.0;

  task automatic send_word(input logic [55:0] word);
    real period = host_period(edge_time);
    ring_word[words_made % RING] = pulled ? '0 : word;
    ring_clock[words_made % RING] = !pulled;
    ring_time[words_made % RING] = edge_time + RING_LEAD_NS;
    ring_period[words_made % RING] = period;
    words_made++;
    edge_time += period;
    #(edge_time - $realtime);
  endtask

  task automatic send_idle_line(input int words = LINE_WORDS);
    logic [55:0] word;
    for (int offset = 0; offset < words; offset++) begin
      word = '0;
      word[BIT_HS] = offset >= words - 14;
      send_word(word);
    end
  endtask

  initial begin
    logic [55:0]  words [ROW_WORDS];
    logic [31:0]  crc;
    logic [127:0] quat;
    logic [55:0]  word;
    int           lines;

    #(edge_time);
    forever begin
      lines = frame_rows + blank_lines;
      for (int line = start_line - pause_lines; line < lines; line++) begin
        if (line == start_line) begin
          pause_lines = 0;
          start_line = 0;
        end
        while (stop_lines > 0 && line >= 0 && line < frame_rows) begin
          send_idle_line();
          stop_lines--;
        end
        if (stop_words > 0 && line >= 0 && line < frame_rows) begin
          send_idle_line(stop_words);
          stop_words = 0;
        end
        if (line >= 0 && line < frame_rows) begin
          quat = '0;
          if (line == 0) quat = {32'h0123_4567 ^ {31'd0, host_frame}, 32'h89ab_cdef, 32'(row_total) * 32'h0101_0101,
                                 32'h4000_0000 - 32'(frames_sent)};
          words[0] = SYNC_WORD;
          words[1] = {4'b0001, 40'd0, host_frame, 11'(line)};
          words[2] = {8'b0001_0000, quat[47:0]};
          words[3] = {8'b0001_0000, quat[95:48]};
          words[4] = {8'b0001_0000, 16'd0, quat[127:96]};
          for (int d = 0; d < 672; d++)
            words[5 + d] = {4'b0000, 4'b0010, pixel(line, host_frame, 2 * d + 1), pixel(line, host_frame, 2 * d)};
          crc = '1;
          for (int i = 1; i < ROW_WORDS - 1; i++) crc = crc_bytes(crc, words[i][47:0], 6);
          words[ROW_WORDS - 1] = {4'b0001, 20'd0, ~crc};

          row_index[row_total] = line;
          row_frame[row_total] = host_frame;
          row_start[row_total] = edge_time + RING_LEAD_NS;
          row_end[row_total] = 1.0e18;
          row_quat[row_total] = quat;
          row_written[row_total] = '0;
          row_bad[row_total] = 1'b0;
          row_done[row_total] = 1'b0;
          row_total++;
          if (line == 0) ->frame_begin;
        end

        for (int offset = 0; offset < LINE_WORDS; offset++) begin
          if (line >= 0 && line < frame_rows && offset < ROW_WORDS) begin
            word = words[offset];
          end else begin
            word = '0;
            word[BIT_HS] = offset >= 690;
            word[BIT_VS] = line < 0 || line >= frame_rows;
          end
          if (line >= 0 && line < frame_rows && offset == ROW_WORDS) row_end[row_total - 1] = edge_time + RING_LEAD_NS;
          send_word(word);
        end
      end
      host_frame = !host_frame;
      frames_sent++;
    end
  end

  // strip writes, each checked against the row on the wire
  function automatic int row_at(input realtime now);
    int entry = row_total - 1;
    while (entry >= 0 && row_start[entry] > now - 40.0) entry--;
    return entry;
  endfunction

  logic [11:0] count = '0;
  logic [11:0] count_gray_last = '0;
  logic        mailbox_last = 1'b0;
  int          last_complete = -1;

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary = '0;
    for (int i = 11; i >= 0; i--) binary[i] = gray[i] ^ (i < 11 ? binary[i + 1] : 1'b0);
    return binary;
  endfunction

  // The first row taken after a sweep or a load must be the first row 0
  // that starts after first_row_after.
  logic    first_row_due = 1'b0;
  realtime first_row_after = 0.0;
  int      writes = 0;

  task automatic first_row(input int entry);
    first_row_due = 1'b0;
    if (row_index[entry] != 0 || row_start[entry] < first_row_after)
      fail(CHECK_FIRST_ROW, $sformatf("first row taken is row %0d at %0.1f ns, expected a row 0 after %0.1f ns",
                                      row_index[entry], row_start[entry], first_row_after));
    for (int earlier = entry - 1; earlier >= 0 && row_start[earlier] >= first_row_after; earlier--)
      if (row_index[earlier] == 0)
        fail(CHECK_FIRST_ROW, $sformatf("row 0 at %0.1f ns was not taken", row_start[earlier]));
  endtask

  always @(posedge clk) begin
    int entry;
    int slot;
    int column_word;
    logic [23:0] p [4];

    if (wr_en) begin
      writes++;
      entry = row_at($realtime);
      if (entry < 0) begin
        fail(CHECK_ROWS, "write before any row");
      end else begin
        slot = row_index[entry] % STRIP_SLOTS;
        column_word = 2 * (int'(wr_addr) - (slot / 2) * ROW_WORDS_PER_BANK) + int'(wr_word_parity);
        for (int i = 0; i < 4; i++) p[i] = pixel(row_index[entry], row_frame[entry], 4 * column_word + i);
        if (column_word < 0 || column_word >= COL_WORDS || wr_row_parity != row_index[entry][0] ||
            wr_red != {p[3][23:16], p[2][23:16], p[1][23:16], p[0][23:16]} ||
            wr_green != {p[3][15:8], p[2][15:8], p[1][15:8], p[0][15:8]} ||
            wr_blue != {p[3][7:0], p[2][7:0], p[1][7:0], p[0][7:0]}) begin
          row_bad[entry] = 1'b1;
        end else begin
          row_written[entry][column_word] = 1'b1;
        end
      end
    end

    // completed rows
    if (row_count_gray != count_gray_last) begin
      count_gray_last = row_count_gray;
      if (gray_to_binary(row_count_gray) != count + 12'd1) fail(CHECK_ROWS, "row count skipped");
      count = gray_to_binary(row_count_gray);
      entry = row_total - 1;
      while (entry >= 0 && row_end[entry] > $realtime) entry--;
      if (entry < 0 || entry == last_complete) begin
        fail(CHECK_ROWS, "row completed twice or before any row");
      end else begin
        row_done[entry] = 1'b1;
        last_complete = entry;
        if (row_bad[entry] || row_written[entry] != '1)
          fail(CHECK_ROWS, $sformatf("row %0d completed with wrong or missing words", row_index[entry]));
        if (first_row_due) first_row(entry);
      end
    end

    if (mailbox_toggle != mailbox_last) begin
      mailbox_last = mailbox_toggle;
      if (last_complete < 0 || row_index[last_complete] != 0 || mailbox_quat != row_quat[last_complete] ||
          mailbox_c0 != count - 12'd1)
        fail(CHECK_ROWS, "mailbox does not hold the last row 0");
    end
  end

  // Tap results
  // The sync word of every row is read on each pair from the words around
  // it and filed under the pair's tap while a sweep runs, so the last row
  // at a tap is the one that the sweep tested. The reading point is set
  // half a word from the clock edges at the first row of each sweep, which
  // keeps the positions of one sweep comparable.
  localparam int HISTORY_WORDS = 12;

  logic [HISTORY_WORDS*7-1:0] history [8];
  int                         tap_result [8][128];
  int                         observed = 0;
  real                        observe_ns = 8.0 * WORD_NS;
  logic                       observing = 1'b0;
  logic                       observe_placed = 1'b0;

  // position of the earliest run of four ones after three zeros, -1 when it fails
  function automatic int sync_position(input logic [HISTORY_WORDS*7-1:0] bits);
    int zeros = 0;
    for (int i = 0; i + 3 < HISTORY_WORDS * 7; i++) begin
      if (bits[i +: 4] == 4'b1111) return zeros >= 3 ? i : -1;
      zeros = bits[i] ? 0 : zeros + 1;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    real  slack;
    logic same;

    for (int pair = 0; pair < 8; pair++) history[pair] = {lane_bits[7 * pair +: 7], history[pair][HISTORY_WORDS*7-1:7]};

    if (search_status.phase == 2'd1 && !observing) begin
      for (int pair = 0; pair < 8; pair++)
        for (int tap = 0; tap < 128; tap++) tap_result[pair][tap] = -2;
      observe_placed = 1'b0;
    end
    observing = search_status.phase == 2'd1;

    while (observed < row_total && row_start[observed] + observe_ns <= $realtime) begin
      if (observing && !observe_placed) begin
        slack = $realtime - row_start[observed] - observe_ns;
        observe_ns += slack - WORD_NS / 2.0;
        observe_placed = 1'b1;
      end
      same = 1'b1;
      for (int pair = 1; pair < 8; pair++) same &= delay_taps[pair] == delay_taps[0];
      if (observing && same)
        for (int pair = 0; pair < 8; pair++) tap_result[pair][delay_taps[pair]] = sync_position(history[pair]);
      observed++;
    end
  end

  // the status that the rules of the sweep give for tap results, with the
  // sum and number of periods behind the bit width
  task automatic expected_status(input int results [8][128], input logic [7:0][6:0] taps_before,
                                 output logic [7:0][6:0] taps, output logic [7:0][6:0] widths, output logic [7:0] found,
                                 output int period, output int sum, output int periods);
    int long_first [8][8];
    int long_last [8][8];
    int long_position [8][8];
    int long_count [8];
    int best [8];
    int first;
    int start;
    int width;

    sum = 0;
    periods = 0;
    for (int pair = 0; pair < 8; pair++) begin
      long_count[pair] = 0;
      best[pair] = -1;
      first = 0;
      for (int tap = 1; tap <= 128; tap++) begin
        if (tap == 128 || results[pair][tap] != results[pair][first] || results[pair][first] < 0) begin
          if (results[pair][first] >= 0 && tap - first >= 16 && long_count[pair] < 8) begin
            long_first[pair][long_count[pair]] = first;
            long_last[pair][long_count[pair]] = tap - 1;
            long_position[pair][long_count[pair]] = results[pair][first];
            long_count[pair]++;
          end
          first = tap;
        end
      end

      // widest window, the first of equal ones, and its period
      for (int k = 0; k < long_count[pair]; k++)
        if (long_first[pair][k] != 0 && long_last[pair][k] != 127 && (best[pair] < 0 ||
            long_last[pair][k] - long_first[pair][k] > long_last[pair][best[pair]] - long_first[pair][best[pair]]))
          best[pair] = k;
      if (best[pair] >= 0) begin
        start = long_first[pair][best[pair]];
        width = long_last[pair][best[pair]] - start + 1;
        if (best[pair] + 1 < long_count[pair]) begin
          sum += long_first[pair][best[pair] + 1] - start;
          periods++;
        end else if (best[pair] > 0) begin
          sum += start + width - 1 - long_last[pair][best[pair] - 1];
          periods++;
        end
      end
    end
    period = periods == 0 ? 82 : (sum + periods / 2) / periods;

    for (int pair = 0; pair < 8; pair++) begin
      found[pair] = best[pair] >= 0;
      taps[pair] = taps_before[pair];
      widths[pair] = '0;
      if (found[pair]) begin
        start = long_first[pair][best[pair]];
        width = long_last[pair][best[pair]] - start + 1;
        taps[pair] = 7'(start + (width - 1) / 2);
        widths[pair] = 7'(width);
      end else if (long_count[pair] == 2 && long_first[pair][0] == 0 && long_last[pair][1] == 127 &&
                   long_position[pair][0] != long_position[pair][1]) begin
        taps[pair] = 7'(placed_tap(long_last[pair][0], long_first[pair][1], period));
        widths[pair] = 7'(long_last[pair][0] + 1 >= 128 - long_first[pair][1] ? long_last[pair][0] + 1 :
                          128 - long_first[pair][1]);
      end
    end
  endtask

  // status record: a field changes only with update_toggle, at most once in 16 cycles
  eye_search_status_t status_last;
  int                 status_age = 100;
  logic               sweep_seen = 1'b0;

  initial status_last = '0;

  always @(posedge clk) begin
    logic [1:0] phase_before;
    phase_before = status_last.phase;
    if (search_status.update_toggle != status_last.update_toggle) begin
      if (status_age < 16) fail(CHECK_STATUS, $sformatf("update_toggle changed after %0d cycles", status_age));
      status_age = 0;
    end else if (search_status != status_last && !rst) begin
      fail(CHECK_STATUS, "field changed without update_toggle");
    end
    if (status_age < 1000) status_age++;
    status_last = search_status;

    // A sweep that is due to start shows one cycle before the aligner is held.
    if (search_status.phase == 2'd1) begin
      sweep_seen = 1'b1;
      if (link_up && phase_before == 2'd1) fail(CHECK_HELD, "link_up while sweeping");
    end
  end

  // pix_clk copy of the status, taken as the register bus takes it
  localparam real PIX_NS = 1000.0 / 71.2818;

  logic               pix_clk = 1'b0;
  logic               pix_update;
  eye_search_status_t pix_status;

  initial pix_status = {{8{7'd41}}, 56'd0, 8'd0, 2'd0, 8'd0, 1'b0};

  always #(PIX_NS / 2.0) pix_clk = !pix_clk;

  toggle_receive pix_status_receive (
    .clk(pix_clk),
    .rst(1'b0),
    .toggle(search_status.update_toggle),
    .pulse(pix_update)
  );

  // While pix_watch is set, every copy taken before the count reaches
  // pix_final must show phase 1.
  logic   pix_watch = 1'b0;
  int     pix_final = 0;
  check_t pix_check = CHECK_PIX_STATUS;

  always @(posedge pix_clk) begin
    if (pix_update) begin
      if (search_status.update_toggle != pix_status_receive.synced)
        fail(CHECK_PIX_STATUS, "status changed again before the pix_clk copy");
      pix_status = search_status;
      if (pix_watch) begin
        if (int'(pix_status.sweeps) == pix_final) pix_watch = 1'b0;
        else if (pix_status.phase != 2'd1)
          fail(pix_check, $sformatf("EYE_STATUS phase %0d with %0d sweeps before sweep %0d completed", pix_status.phase,
                                    pix_status.sweeps, pix_final));
      end
    end
  end

  task automatic watch_phase(input check_t check, input int final_sweeps);
    pix_check = check;
    pix_final = final_sweeps;
    pix_watch = 1'b1;
  endtask

  // EYE_STATUS and TAPS as the pix_clk side reads them
  task automatic read_status(input check_t check, input string when, input logic [1:0] phase, input int sweeps,
                             input logic [7:0][6:0] taps);
    if (pix_status.phase != phase || int'(pix_status.sweeps) != sweeps || pix_status.taps != taps)
      fail(check, $sformatf("%s: phase %0d, %0d sweeps, taps %h, expected %0d, %0d, %h", when, pix_status.phase,
                            pix_status.sweeps, pix_status.taps, phase, sweeps, taps));
    check_runs[CHECK_PIX_STATUS]++;
  endtask

  // completed delay loads, with the taps they left, and not those that a reset cut short
  int          loads_done = 0;
  logic [55:0] load_taps [256];
  realtime     load_time [256];
  logic        busy_last = 1'b0;

  always @(negedge clk) begin
    if (busy_last && !dut.deskew.busy && !rst) begin
      for (int lane = 0; lane < 8; lane++) load_taps[loads_done % 256][7 * lane +: 7] = 7'(delay_taps[lane]);
      load_time[loads_done % 256] = $realtime;
      loads_done++;
    end
    busy_last = dut.deskew.busy;
  end

  // the next load after loads_done reached first_load, within lines
  task automatic next_load(input check_t check, input string when, input int first_load, input logic [55:0] taps,
                           input real lines);
    realtime deadline = $realtime + lines * LINE_NS;
    while (loads_done <= first_load && $realtime < deadline) #(20.0);
    if (loads_done <= first_load) fail(check, $sformatf("%s: no load completed", when));
    else if (load_taps[first_load % 256] != taps)
      fail(check, $sformatf("%s: loaded taps %h, expected %h", when, load_taps[first_load % 256], taps));
  endtask

  // Nothing is taken while the receiver is in reset. A row that completed
  // just before the reset may still advance the count in its first cycles.
  int          reset_cycles = 0;
  logic [11:0] count_in_reset = '0;

  always @(negedge clk) begin
    if (rst) begin
      reset_cycles++;
      if (wr_en) fail(CHECK_RESET_PORTS, "strip write in reset");
      if (dut.sweep_request) fail(CHECK_RESET_PORTS, "sweep request taken in reset");
      if (reset_cycles == 3) count_in_reset = row_count_gray;
      if (reset_cycles > 3 && row_count_gray != count_in_reset) fail(CHECK_RESET_PORTS, "row count changed in reset");
      if (reset_cycles > 3 && link_up) fail(CHECK_RESET_PORTS, "link_up in reset");
    end else begin
      reset_cycles = 0;
    end
  end

  // The cycle in which a sweep request reached the search, with the reset
  // and override levels in the cycle before it, in it and after it.
  logic [2:0] arrival_reset = '0;
  logic [2:0] arrival_override = '0;
  int         arrivals = 0;
  logic       arrival_open = 1'b0;
  logic       reset_before = 1'b0;
  logic       override_before = 1'b0;

  always @(negedge clk) begin
    if (arrival_open) begin
      arrival_reset[0] = rst;
      arrival_override[0] = dut.use_deskew;
      arrival_open = 1'b0;
    end
    if (dut.sweep_receive.synced != dut.sweep_receive.last_seen) begin
      arrival_reset[2:1] = {reset_before, rst};
      arrival_override[2:1] = {override_before, dut.use_deskew};
      arrivals++;
      arrival_open = 1'b1;
    end
    reset_before = rst;
    override_before = dut.use_deskew;
  end

  // search states: 0 idle, 1 line phase search, 2 taps, 3 placement
  realtime sweep_began = 0.0;
  realtime taps_began = 0.0;
  realtime finish_began = 0.0;
  realtime sweep_ended = 0.0;
  realtime fourth_watch = 0.0;
  int      acquire_entries = 0;
  int      state_last = 0;
  int      cycles = 0;
  int      began_cycle = 0;
  int      taps_cycle = 0;
  int      finish_cycle = 0;
  int      ended_cycle = 0;
  int      fourth_cycle = 0;
  logic    fourth_seen = 1'b0;

  always @(negedge clk) begin
    int state_now;
    state_now = int'(dut.search.state);
    cycles++;

    // first cycle of the watch at the fourth setting of pair 7
    if (state_now == 1 && dut.search.acquire_index == 2'd3 && dut.search.settled && !fourth_seen) begin
      fourth_seen = 1'b1;
      fourth_watch = $realtime;
      fourth_cycle = cycles;
    end

    if (state_now != state_last) begin
      if (state_last == 0) begin
        sweep_began = $realtime;
        began_cycle = cycles;
        fourth_seen = 1'b0;
      end
      if (state_now == 1) acquire_entries++;
      if (state_now == 2) begin
        taps_began = $realtime;
        taps_cycle = cycles;
      end
      if (state_now == 3) begin
        finish_began = $realtime;
        finish_cycle = cycles;
      end
      if (state_now == 0) begin
        sweep_ended = $realtime;
        ended_cycle = cycles;
      end
    end
    state_last = state_now;
  end

  // scenario steps
  task automatic wait_lines(input real lines);
    #(lines * LINE_NS);
  endtask

  task automatic wait_sweeps(input check_t check, input int sweeps, input real lines = 180.0);
    realtime deadline = $realtime + lines * LINE_NS;
    while (int'(search_status.sweeps) != sweeps && $realtime < deadline) #(100.0);
    if (int'(search_status.sweeps) != sweeps) fail(check, $sformatf("sweep %0d did not complete", sweeps));
    #(100.0);
  endtask

  // a pair's tap results as runs: position from first to last tap, x for a failing tap
  task automatic print_results(input int pair);
    string line = "";
    int    first = 0;
    for (int tap = 1; tap <= 128; tap++)
      if (tap == 128 || tap_result[pair][tap] != tap_result[pair][first]) begin
        if (tap_result[pair][first] < 0) line = {line, $sformatf(" %0d-%0d:x", first, tap - 1)};
        else line = {line, $sformatf(" %0d-%0d:%0d", first, tap - 1, tap_result[pair][first])};
        first = tap;
      end
    $display("    pair %0d tap results%s", pair, line);
  endtask

  // set while a second sweep is due after the one being checked
  logic sweep_follows = 1'b0;

  // pairs that the scenario expects to keep their taps
  logic [7:0] kept_pairs = '0;

  // The sweep check runs in a process of its own. Verilator copies a task
  // into every place that calls it, and the scenarios call this one often
  // enough to make the bench slow to compile.
  logic            sweep_check_due = 1'b0;
  check_t          sweep_check_kind;
  check_t          sweep_check_edge;
  logic [7:0][6:0] sweep_check_taps;

  initial
    forever begin
      wait (sweep_check_due);
      sweep_status_check(sweep_check_kind, sweep_check_edge, sweep_check_taps);
      sweep_check_due = 1'b0;
    end

  task automatic check_sweep(input check_t check, input check_t edge_check, input logic [7:0][6:0] taps_before);
    sweep_check_kind = check;
    sweep_check_edge = edge_check;
    sweep_check_taps = taps_before;
    sweep_check_due = 1'b1;
    wait (!sweep_check_due);
  endtask

  // the status after a sweep, against the edges of the current skews
  task automatic sweep_status_check(input check_t check, input check_t edge_check,
                                    input logic [7:0][6:0] taps_before);
    logic [255:0] periods = bit_widths();
    real          center;
    real          maybe_center;
    real          edge_at;
    real          distance;
    real          half_bit = BIT_TAPS / 2.0;
    real          region = REGION_TAPS;
    logic [1:0]   sides;
    logic         lower;
    logic         matched;
    logic         edge_seen = 1'b0;
    logic         kept_seen = 1'b0;
    string        expected;
    logic [7:0][6:0] expect_taps;
    logic [7:0][6:0] expect_widths;
    logic [7:0]   expect_found;
    int           bit_width;
    int           period_sum;
    int           period_count;
    int           unobserved = 0;
    int           tap;
    int           width;
    int           first;
    int           last;

    for (int pair = 0; pair < 8; pair++) begin
      center = window_center(pair, 1'b0);
      maybe_center = window_center(pair, 1'b1);
      edge_at = measured_edge(pair);
      tap = int'(search_status.taps[pair]);
      width = int'(search_status.widths[pair]);
      if (kept_pairs[pair]) expected = $sformatf("tap kept at %0d", taps_before[pair]);
      else if (center >= 0.0) expected = $sformatf("window centered at %0.1f", center);
      else if (edge_at < 0.0) expected = "uncertain";
      else if (maybe_center >= 0.0)
        expected = $sformatf("window centered at %0.1f or one edge at %0.1f", maybe_center, edge_at);
      else expected = $sformatf("one edge at %0.1f", edge_at);
      $display("  pair %0d: %s, kept tap %3d, width %3d, found %0d", pair, expected, tap, width,
               search_status.found[pair]);

      if (kept_pairs[pair]) begin
        kept_seen = 1'b1;
        if (search_status.found[pair]) fail(CHECK_KEPT, $sformatf("pair %0d reported found at tap %0d", pair, tap));
        if (search_status.taps[pair] != taps_before[pair])
          fail(CHECK_KEPT, $sformatf("pair %0d tap changed from %0d to %0d", pair, taps_before[pair], tap));
        if (width != 0) fail(CHECK_KEPT, $sformatf("pair %0d width %0d", pair, width));
        continue;
      end

      if (center < 0.0 && edge_at < 0.0) begin
        fail(check, $sformatf("bench skew of pair %0d gives an uncertain window", pair));
        continue;
      end

      // the window's ends, each next to a failing region
      if (center >= 0.0 || (maybe_center >= 0.0 && search_status.found[pair])) begin
        if (center < 0.0) center = maybe_center;
        first = tap - (width - 1) / 2;
        last = first + width - 1;
        if (!search_status.found[pair]) fail(check, $sformatf("pair %0d not found", pair));
        if (real'(tap) > center + region + 0.5 || real'(tap) < center - region - 1.0)
          fail(check, $sformatf("pair %0d tap %0d is too far from its center %0.1f", pair, tap, center));
        if (real'(first) < center - half_bit - region || real'(first) > center - half_bit + region + 1.0 ||
            real'(last) < center + half_bit - region - 1.0 || real'(last) > center + half_bit + region)
          fail(check, $sformatf("pair %0d window %0d to %0d does not end at the failing taps", pair, first, last));
        continue;
      end

      // placed half a bit from its edge, on the side of the longer run
      edge_seen = 1'b1;
      if (search_status.found[pair]) begin
        fail(edge_check, $sformatf("pair %0d reported found at tap %0d", pair, tap));
        continue;
      end
      lower = real'(tap) < edge_at;
      center = lower ? edge_at - half_bit : edge_at + half_bit;
      distance = real'(tap) - center;
      sides = sides_of(edge_at);
      if (!sides[lower ? 0 : 1])
        fail(edge_check, $sformatf("pair %0d placed %s its edge at %0.1f, on the side of the shorter run", pair,
                                   lower ? "below" : "above", edge_at));
      if (distance > PLACE_TAPS || distance < -PLACE_TAPS)
        fail(edge_check, $sformatf("pair %0d tap %0d is %0.1f taps from its eye center %0.1f, more than %0.2f",
                                   pair, tap, distance, center, PLACE_TAPS));
      if (width < 16) fail(edge_check, $sformatf("pair %0d width %0d is not a long run", pair, width));

      // the run it was placed in, and the rule for every band and P that the edges allow
      matched = 1'b0;
      if (lower) begin
        last = width - 1;
        if (last < above(edge_at - region - 1.0) || last > below(edge_at + region) || tap > last)
          fail(edge_check, $sformatf("pair %0d run 0 to %0d does not end at its edge at %0.1f", pair, last, edge_at));
        for (int upper = above(edge_at - region); upper <= below(edge_at + region + 1.0); upper++)
          for (int period = 0; period < 256; period++)
            if (upper > last && last + 1 >= 128 - upper && periods[period] && placed_tap(last, upper, period) == tap)
              matched = 1'b1;
      end else begin
        first = 128 - width;
        if (first < above(edge_at - region) || first > below(edge_at + region + 1.0) || tap < first)
          fail(edge_check, $sformatf("pair %0d run %0d to 127 does not start at its edge at %0.1f", pair, first,
                                     edge_at));
        for (int lower_end = above(edge_at - region - 1.0); lower_end <= below(edge_at + region); lower_end++)
          for (int period = 0; period < 256; period++)
            if (lower_end < first && lower_end + 1 < 128 - first && periods[period] &&
                placed_tap(lower_end, first, period) == tap)
              matched = 1'b1;
      end
      if (!matched)
        fail(edge_check, $sformatf("pair %0d tap %0d with width %0d does not follow from its edge at %0.1f", pair, tap,
                                   width, edge_at));
    end

    if (search_status.phase != (sweep_follows ? 2'd1 : search_status.found == '1 ? 2'd0 : 2'd2))
      fail(check, $sformatf("phase %0d after the sweep", search_status.phase));

    // exactly what the tap results give
    for (int pair = 0; pair < 8; pair++)
      for (int result_tap = 0; result_tap < 128; result_tap++)
        if (tap_result[pair][result_tap] == -2) unobserved++;
    if (unobserved != 0) fail(CHECK_EXACT, $sformatf("%0d tap results not observed", unobserved));
    expected_status(tap_result, taps_before, expect_taps, expect_widths, expect_found, bit_width, period_sum,
                    period_count);
    $display("  bit width from the tap results %0d taps, from %0d periods, %0d taps in all", bit_width, period_count,
             period_sum);
    for (int pair = 0; pair < 8; pair++)
      if (search_status.taps[pair] != expect_taps[pair] || search_status.widths[pair] != expect_widths[pair] ||
          search_status.found[pair] != expect_found[pair]) begin
        fail(CHECK_EXACT, $sformatf("pair %0d tap %0d width %0d found %0d, expected %0d, %0d, %0d with P %0d", pair,
                                    search_status.taps[pair], search_status.widths[pair], search_status.found[pair],
                                    expect_taps[pair], expect_widths[pair], expect_found[pair], bit_width));
        print_results(pair);
      end
    check_runs[CHECK_EXACT]++;

    check_runs[check]++;
    if (edge_seen) check_runs[edge_check]++;
    if (kept_seen) check_runs[CHECK_KEPT]++;
    stop_if_failed();
  endtask

  // every row of the next frames complete and exact, the delays on the given taps
  task automatic check_frames(input check_t check, input int frames, input logic [55:0] taps);
    int   first;
    logic [2:0] toggles;
    int   missing = 0;

    @(frame_begin);
    first = row_total - 1;
    #(2.0 * LINE_NS);
    toggles = {crc_error_toggle, sequence_error_toggle, align_lost_toggle};
    for (int lane = 0; lane < 8; lane++)
      if (delay_taps[lane] != int'(taps[7 * lane +: 7]))
        fail(check, $sformatf("pair %0d delay at tap %0d, expected %0d", lane, delay_taps[lane], taps[7 * lane +: 7]));
    wait_lines(real'(frames * (frame_rows + blank_lines)) - 2.5);
    for (int entry = first; entry < row_total && entry < first + frames * frame_rows; entry++)
      if (!row_done[entry] || row_bad[entry]) missing++;
    if (missing != 0) fail(check, $sformatf("%0d of %0d rows not received exactly", missing, frames * frame_rows));
    if ({crc_error_toggle, sequence_error_toggle, align_lost_toggle} != toggles) fail(check, "receiver error event");
    if (!link_up) fail(check, "link down");
    check_runs[check]++;
    stop_if_failed();
  endtask

  // a pair whose arrival follows its delay, as if the delay did not move
  int frozen_pair = -1;
  int bits_now [8];

  always @(posedge clk)
    if (frozen_pair >= 0)
      skew[frozen_pair] = skew[8] + BIT_NS / 2.0 + BIT_NS * bits_now[frozen_pair] - TAP_NS * delay_taps[frozen_pair];

  // Scripted pairs
  // A scripted pair has its eye center on the sampling edge at every tap,
  // as many bits late as its script gives for the tap, and reads zeros at
  // a failing tap. Its tap results, and the periods and bit width that the
  // sweep takes from them, are then exact.
  localparam int FAILING = -1;

  logic scripted = 1'b0;
  int   script [8][128];

  always @(posedge clk) begin
    int late;
    if (scripted)
      for (int pair = 0; pair < 8; pair++) begin
        late = script[pair][delay_taps[pair]];
        dead[pair] = late == FAILING;
        skew[pair] = skew[8] + BIT_NS / 2.0 + BIT_NS * (late == FAILING ? 0 : late) - TAP_NS * delay_taps[pair];
      end
  end

  // runs of taps, each to its last tap with its lateness in bits or FAILING
  task automatic script_pair(input int pair, input int last_0, input int late_0, input int last_1 = 127,
                             input int late_1 = 0, input int last_2 = 127, input int late_2 = 0,
                             input int last_3 = 127, input int late_3 = 0, input int last_4 = 127,
                             input int late_4 = 0);
    int lasts [5];
    int lates [5];
    int first = 0;
    lasts = '{last_0, last_1, last_2, last_3, last_4};
    lates = '{late_0, late_1, late_2, late_3, late_4};
    for (int run = 0; run < 5; run++) begin
      for (int tap = first; tap <= lasts[run]; tap++) script[pair][tap] = lates[run];
      first = lasts[run] + 1;
    end
  endtask

  // Pair 7 reads zeros at taps 0, 32 and 64 of the line phase search, as a
  // pair near a bit edge at each of them can, so the search ends in its
  // fourth setting.
  logic silence_pair7 = 1'b0;

  always @(posedge clk)
    if (silence_pair7) dead[7] = int'(dut.search.state) == 1 && delay_taps[7] < 96;

  task automatic set_centers(input real centers [8], input int bits [8]);
    bits_now = bits;
    for (int pair = 0; pair < 8; pair++)
      skew[pair] = skew[8] + BIT_NS / 2.0 - TAP_NS * centers[pair] + BIT_NS * bits[pair];
  endtask

  task automatic run_release();
    logic [7:0][6:0] taps_before;
    logic [55:0]     override_taps;
    realtime         last_row;
    real             centers [8];
    int              bits [8];

    // a host that sends its clock on the data edges, eye centers near tap
    // 41, some pairs a bit or two late
    skew[8] = 3.35;
    centers = '{41.0, 36.0, 43.5, 35.5, 36.5, 44.8, 39.3, 42.0};
    bits = '{0, 1, 0, 1, 0, 0, 2, 0};
    set_centers(centers, bits);

    // power-up: reset, then the enable
    #(3000.0);
    reset_n = 1'b1;
    #(2000.0);
    rx_enable = 1'b1;
    $display("power-up sweep");
    wait_sweeps(CHECK_POWER_UP, 1);
    check_sweep(CHECK_POWER_UP, CHECK_EDGE_ALIGNED, {8{7'd41}});
    check_frames(CHECK_ROWS, 1, search_status.taps);

    // cable pulled late in a frame, back with the same skew
    $display("reload after a receiver reset");
    taps_before = search_status.taps;
    @(frame_begin);
    wait_lines(frame_rows - 2.6);
    sweep_seen = 1'b0;
    pulled = 1'b1;
    #(3000.0);
    if (!rst) fail(CHECK_RELOAD, "no receiver reset while the clock was stopped");
    pulled = 1'b0;
    check_frames(CHECK_RELOAD, 1, taps_before);
    if (sweep_seen || search_status.sweeps != 8'd1 || search_status.taps != taps_before)
      fail(CHECK_RELOAD, "sweep after a receiver reset");

    // override with taps a step or two off the kept ones, and a request that is ignored
    $display("override");
    for (int pair = 0; pair < 8; pair++) override_taps[7 * pair +: 7] = taps_before[pair] + 7'(pair % 4) - 7'd2;
    deskew_taps = override_taps;
    #(500.0);
    search_control.use_deskew = 1'b1;
    #(500.0);
    search_control.sweep_toggle = !search_control.sweep_toggle;
    check_frames(CHECK_OVERRIDE, 1, override_taps);
    if (search_status.phase != 2'd3) fail(CHECK_OVERRIDE, $sformatf("phase %0d in override", search_status.phase));
    if (sweep_seen || search_status.sweeps != 8'd1 || search_status.taps != taps_before)
      fail(CHECK_OVERRIDE, "sweep in override");

    search_control.use_deskew = 1'b0;
    check_frames(CHECK_OVERRIDE_CLEAR, 1, taps_before);
    if (search_status.phase != (search_status.found == '1 ? 2'd0 : 2'd2))
      fail(CHECK_OVERRIDE_CLEAR, $sformatf("phase %0d with found bits %b", search_status.phase, search_status.found));
    if (sweep_seen || search_status.sweeps != 8'd1)
      fail(CHECK_OVERRIDE_CLEAR, "sweep after the override was cleared");

    // rows stop for more than a frame and return with other skews, pair 0
    // centered between two taps, pair 1 near the top of the found range,
    // pair 2 near its bottom, and pair 5 placed from one edge with the bit
    // taken from the found pairs
    $display("sweep after a frame without aligned rows");
    @(frame_begin);
    last_row = $realtime + (frame_rows - 1) * LINE_NS;
    pause_lines = frame_rows + 6;
    wait_lines(frame_rows + 2);
    centers = '{63.5, 80.0, 46.5, 48.3, 70.7, 28.0, 57.7, 65.4};
    bits = '{1, 0, 0, 0, 1, 0, 1, 0};
    set_centers(centers, bits);
    while (search_status.phase != 2'd1 && $realtime < last_row + (frame_rows + 2) * LINE_NS) #(100.0);
    if (search_status.phase != 2'd1) fail(CHECK_MISSING_FRAME, "no sweep after a frame without rows");
    else if ($realtime < last_row + (frame_rows - 1) * LINE_NS)
      fail(CHECK_MISSING_FRAME, "sweep before a frame without rows had passed");
    wait_sweeps(CHECK_MISSING_FRAME, 2);
    check_sweep(CHECK_MISSING_FRAME, CHECK_ONE_EDGE, taps_before);
    check_frames(CHECK_MISSING_FRAME, 1, search_status.taps);

    // No pair has a bounded window, so the bit is taken as 82 taps. Pairs
    // 0 and 4 have eye centers near taps 20 and 105, where either run can
    // be the longer. Pairs 5 and 7 must be set above their edge and pairs 1
    // and 2 below it, whatever the failing taps do. Pair 3 is dead, and
    // pair 6 behaves as a delay that does not move, so that every tap
    // passes at one position. Both keep their taps.
    $display("sweep request, pairs placed from one edge and pairs without an edge");
    taps_before = search_status.taps;
    @(frame_begin);
    wait_lines(frame_rows + 0.5);
    centers = '{20.0, 30.0, 108.5, 48.3, 105.0, 17.5, 57.7, 95.0};
    set_centers(centers, bits);
    kept_pairs = 8'b0100_1000;
    dead[3] = 1'b1;
    frozen_pair = 6;
    sweep_seen = 1'b0;
    search_control.sweep_toggle = !search_control.sweep_toggle;
    wait_sweeps(CHECK_REQUEST, 3);
    dead = '0;
    if (!sweep_seen) fail(CHECK_REQUEST, "phase 1 not seen");
    check_runs[CHECK_REQUEST]++;
    check_sweep(CHECK_REQUEST, CHECK_ONE_EDGE, taps_before);
    check_frames(CHECK_ONE_EDGE, 1, search_status.taps);
  endtask

  task automatic request_sweep();
    search_control.sweep_toggle = !search_control.sweep_toggle;
  endtask

  // wait until the running sweep has loaded tap, then into the pixels of the
  // next row, where no delay load is under way
  task automatic wait_tap(input check_t check, input int tap);
    realtime deadline = $realtime + 180.0 * LINE_NS;
    int      entry;
    while (!(int'(dut.search.state) == 2 && int'(dut.search.tap) >= tap) && $realtime < deadline) #(100.0);
    if (!(int'(dut.search.state) == 2 && int'(dut.search.tap) >= tap))
      fail(check, $sformatf("sweep did not reach tap %0d", tap));
    entry = row_total;
    wait (row_total > entry);
    #(450.0 * WORD_NS);
  endtask

  // End a receiver reset so that a sweep request reaches the search in the
  // last reset cycle, or in the first cycle after it with request_after
  // set. The request and the reset release each pass two flops.
  task automatic end_reset(input bit request_after);
    @(posedge clk);
    #(1.0);
    if (!request_after) begin
      request_sweep();
      @(posedge clk);
      #(1.0);
      reset_n = 1'b1;
    end else begin
      reset_n = 1'b1;
      request_sweep();
    end
    #(20.0 * WORD_NS);
  endtask

  task automatic expect_first_row(input realtime after);
    first_row_due = 1'b1;
    first_row_after = after;
  endtask

  task automatic first_row_taken(input check_t check);
    if (first_row_due) fail(check, "no row taken after the step");
    first_row_due = 1'b0;
    check_runs[CHECK_FIRST_ROW]++;
  endtask

  // the sweep that has just completed, the first status read, then the rows of the next frame
  task automatic after_sweep(input check_t check, input logic [7:0][6:0] taps_before, input int sweeps,
                             input logic [1:0] phase);
    check_sweep(check, check, taps_before);
    expect_first_row($realtime);
    #(1000.0);
    read_status(check, "after the sweep", phase, sweeps, search_status.taps);
    check_frames(check, 1, search_status.taps);
    first_row_taken(check);
  endtask

  // every pair has a window that counts, so a completed sweep leaves phase 0
  task automatic power_up_all_found();
    real centers [8];
    int  bits [8];

    skew[8] = 3.35;
    centers = '{63.5, 80.0, 46.5, 48.3, 70.7, 55.0, 57.7, 65.4};
    bits = '{1, 0, 0, 0, 1, 0, 1, 0};
    set_centers(centers, bits);

    #(3000.0);
    reset_n = 1'b1;
    #(2000.0);
    rx_enable = 1'b1;
    $display("power-up sweep");
    wait_sweeps(CHECK_POWER_UP, 1);
    check_sweep(CHECK_POWER_UP, CHECK_POWER_UP, {8{7'd41}});
    check_frames(CHECK_ROWS, 1, search_status.taps);
  endtask

  task automatic run_modes();
    logic [7:0][6:0] kept;
    logic [7:0][6:0] kept_next;
    logic [55:0]     deskew_first;
    logic [55:0]     deskew_second;
    int              sweeps;
    int              loads;
    int              acquires;
    int              requests;
    int              rows_before;
    int              writes_before;
    realtime         stopped;
    realtime         deadline;

    power_up_all_found();

    // The reset comes in the pixels of a row at tap 40. The sweep starts
    // again from the line phase search, after a load of the kept taps, and
    // a request that arrives in the last reset cycle is dropped.
    $display("receiver reset during a sweep, request in the last reset cycle");
    kept = search_status.taps;
    sweeps = 1;
    request_sweep();
    wait_tap(CHECK_RESET_SWEEP, 40);
    watch_phase(CHECK_RESET_SWEEP, sweeps + 1);
    acquires = acquire_entries;
    loads = loads_done;
    reset_n = 1'b0;
    #(1000.0);
    read_status(CHECK_RESET_SWEEP, "in reset", 2'd1, sweeps, kept);
    end_reset(1'b0);
    if (arrival_reset != 3'b110)
      fail(CHECK_RESET_SWEEP, $sformatf("request reached the search with reset %b, not in the last reset cycle",
                                        arrival_reset));
    #(1000.0);
    read_status(CHECK_RESET_SWEEP, "after the reset", 2'd1, sweeps, kept);
    next_load(CHECK_RESET_SWEEP, "first load after the reset", loads, kept, 1.0);
    wait_sweeps(CHECK_RESET_SWEEP, sweeps + 1);
    if (acquire_entries != acquires + 1)
      fail(CHECK_RESET_SWEEP, $sformatf("%0d line phase searches after the reset, expected 1", acquire_entries - acquires));
    after_sweep(CHECK_RESET_SWEEP, kept, sweeps + 1, 2'd0);
    if (int'(search_status.sweeps) != sweeps + 1) fail(CHECK_RESET_SWEEP, "request in reset was not dropped");
    check_runs[CHECK_RESET_PORTS]++;

    // a request in the first cycle after the reset is taken, so a second sweep follows
    $display("receiver reset during a sweep, request in the first cycle after it");
    kept = search_status.taps;
    sweeps = 2;
    request_sweep();
    wait_tap(CHECK_RESET_REQUEST, 70);
    watch_phase(CHECK_RESET_REQUEST, sweeps + 2);
    loads = loads_done;
    reset_n = 1'b0;
    #(1000.0);
    end_reset(1'b1);
    if (arrival_reset != 3'b100)
      fail(CHECK_RESET_REQUEST, $sformatf("request reached the search with reset %b, not in the first cycle after it",
                                          arrival_reset));
    next_load(CHECK_RESET_REQUEST, "first load after the reset", loads, kept, 1.0);
    wait_sweeps(CHECK_RESET_REQUEST, sweeps + 1);
    sweep_follows = 1'b1;
    check_sweep(CHECK_RESET_REQUEST, CHECK_RESET_REQUEST, kept);
    sweep_follows = 1'b0;
    kept_next = search_status.taps;
    #(1000.0);
    read_status(CHECK_RESET_REQUEST, "between the two sweeps", 2'd1, sweeps + 1, kept_next);
    wait_sweeps(CHECK_RESET_REQUEST, sweeps + 2);
    after_sweep(CHECK_RESET_REQUEST, kept_next, sweeps + 2, 2'd0);
    check_runs[CHECK_RESET_PORTS]++;

    // The sweep ends without a repeat and the kept taps are loaded. No row
    // is taken and no sweep starts while the enable is low, and its rise
    // starts a sweep.
    $display("enable fall during a sweep");
    kept = search_status.taps;
    sweeps = 4;
    request_sweep();
    wait_tap(CHECK_ENABLE_FALL, 60);
    loads = loads_done;
    acquires = acquire_entries;
    rx_enable = 1'b0;
    next_load(CHECK_ENABLE_FALL, "first load after the enable fell", loads, kept, 1.0);
    #(1000.0);
    read_status(CHECK_ENABLE_FALL, "after the enable fell", 2'd0, sweeps, kept);
    rows_before = int'(count);
    writes_before = writes;
    wait_lines(2.0 * (frame_rows + blank_lines));
    if (int'(count) != rows_before || writes != writes_before)
      fail(CHECK_ENABLE_FALL, $sformatf("%0d rows and %0d writes while disabled", int'(count) - rows_before,
                                        writes - writes_before));
    if (acquire_entries != acquires || dut.sweeping) fail(CHECK_ENABLE_FALL, "sweep while disabled");
    read_status(CHECK_ENABLE_FALL, "two host frames disabled", 2'd0, sweeps, kept);
    rx_enable = 1'b1;
    #(1000.0);
    read_status(CHECK_ENABLE_FALL, "after the enable rose", 2'd1, sweeps, kept);
    watch_phase(CHECK_ENABLE_FALL, sweeps + 1);
    wait_sweeps(CHECK_ENABLE_FALL, sweeps + 1);
    after_sweep(CHECK_ENABLE_FALL, kept, sweeps + 1, 2'd0);

    // DESKEW written during a sweep leaves it alone. The override then
    // ends the sweep and loads DESKEW, and a DESKEW write in override is
    // loaded in turn. One write then clears the override and requests a
    // sweep, and the request reaches the search with the cleared override.
    $display("override during a sweep");
    kept = search_status.taps;
    sweeps = 5;
    for (int pair = 0; pair < 8; pair++) begin
      deskew_first[7 * pair +: 7] = kept[pair] + 7'(pair % 4) - 7'd2;
      deskew_second[7 * pair +: 7] = kept[pair] + 7'(pair % 3) - 7'd1;
    end
    request_sweep();
    wait_tap(CHECK_OVERRIDE_SWEEP, 50);
    deskew_taps = deskew_first;
    #(2000.0);
    if (int'(dut.search.state) != 2) fail(CHECK_OVERRIDE_SWEEP, "DESKEW write ended the sweep");
    for (int lane = 1; lane < 8; lane++)
      if (delay_taps[lane] != delay_taps[0]) fail(CHECK_OVERRIDE_SWEEP, "DESKEW write moved a delay during the sweep");
    loads = loads_done;
    search_control.use_deskew = 1'b1;
    next_load(CHECK_OVERRIDE_SWEEP, "first load in override", loads, deskew_first, 0.5);
    expect_first_row(load_time[loads % 256]);
    #(1000.0);
    read_status(CHECK_OVERRIDE_SWEEP, "in override", 2'd3, sweeps, kept);
    check_frames(CHECK_OVERRIDE_SWEEP, 1, deskew_first);
    first_row_taken(CHECK_OVERRIDE_SWEEP);

    loads = loads_done;
    deskew_taps = deskew_second;
    next_load(CHECK_OVERRIDE_SWEEP, "DESKEW written in override", loads, deskew_second, 0.5);
    expect_first_row(load_time[loads % 256]);
    check_frames(CHECK_OVERRIDE_SWEEP, 1, deskew_second);
    first_row_taken(CHECK_OVERRIDE_SWEEP);
    read_status(CHECK_OVERRIDE_SWEEP, "after a DESKEW write in override", 2'd3, sweeps, kept);

    $display("override cleared with a sweep request in the same write");
    loads = loads_done;
    search_control.use_deskew = 1'b0;
    request_sweep();
    #(20.0 * WORD_NS);
    if (arrival_override != 3'b100)
      fail(CHECK_OVERRIDE_REQUEST, $sformatf("request reached the search with override %b, not in its first cycle off",
                                             arrival_override));
    next_load(CHECK_OVERRIDE_REQUEST, "first load after the override", loads, kept, 0.5);
    watch_phase(CHECK_OVERRIDE_REQUEST, sweeps + 1);
    wait_sweeps(CHECK_OVERRIDE_REQUEST, sweeps + 1);
    after_sweep(CHECK_OVERRIDE_REQUEST, kept, sweeps + 1, 2'd0);

    // a second request during a sweep: EYE_STATUS stays in phase 1 until the second sweep completes
    $display("sweep request during a sweep");
    kept = search_status.taps;
    sweeps = 6;
    request_sweep();
    wait_tap(CHECK_SECOND_SWEEP, 30);
    requests = arrivals;
    request_sweep();
    #(20.0 * WORD_NS);
    if (arrivals != requests + 1 || arrival_reset != '0 || arrival_override != '0)
      fail(CHECK_SECOND_SWEEP, "second request did not reach the search");
    watch_phase(CHECK_SECOND_SWEEP, sweeps + 2);
    wait_sweeps(CHECK_SECOND_SWEEP, sweeps + 1);
    sweep_follows = 1'b1;
    check_sweep(CHECK_SECOND_SWEEP, CHECK_SECOND_SWEEP, kept);
    sweep_follows = 1'b0;
    kept_next = search_status.taps;
    #(1000.0);
    read_status(CHECK_SECOND_SWEEP, "between the two sweeps", 2'd1, sweeps + 1, kept_next);
    wait_sweeps(CHECK_SECOND_SWEEP, sweeps + 2);
    after_sweep(CHECK_SECOND_SWEEP, kept_next, sweeps + 2, 2'd0);

    // rows stop for fewer lines than a host frame: the idle lines test no tap and the sweep goes on
    $display("rows stop for six lines during a sweep");
    kept = search_status.taps;
    sweeps = 8;
    request_sweep();
    wait_tap(CHECK_ROWS_PAUSE, 40);
    acquires = acquire_entries;
    watch_phase(CHECK_ROWS_PAUSE, sweeps + 1);
    stop_lines = 6;
    wait_sweeps(CHECK_ROWS_PAUSE, sweeps + 1);
    if (acquire_entries != acquires) fail(CHECK_ROWS_PAUSE, "sweep restarted after a pause shorter than a host frame");
    after_sweep(CHECK_ROWS_PAUSE, kept, sweeps + 1, 2'd0);

    // Rows stop for more than a host frame. After HOST_ROWS lines without a
    // row the sweep starts again from the line phase search, stays in
    // phase 1 and completes once rows return.
    $display("rows stop for more than a host frame during a sweep");
    kept = search_status.taps;
    sweeps = 9;
    request_sweep();
    wait_tap(CHECK_ROWS_LOST, 40);
    acquires = acquire_entries;
    watch_phase(CHECK_ROWS_LOST, sweeps + 1);
    stop_lines = frame_rows + 8;
    stopped = $realtime;
    deadline = stopped + (frame_rows + 4) * LINE_NS;
    while (acquire_entries == acquires && $realtime < deadline) #(100.0);
    if (acquire_entries == acquires) fail(CHECK_ROWS_LOST, "no line phase search while rows were stopped");
    else if ($realtime < stopped + (frame_rows - 1) * LINE_NS || $realtime > stopped + (frame_rows + 2) * LINE_NS)
      fail(CHECK_ROWS_LOST, $sformatf("line phase search %0.2f lines after the rows stopped, expected about %0d",
                                      ($realtime - stopped) / LINE_NS, frame_rows));
    #(1000.0);
    read_status(CHECK_ROWS_LOST, "while rows are stopped", 2'd1, sweeps, kept);
    wait_sweeps(CHECK_ROWS_LOST, sweeps + 1, 220.0);
    after_sweep(CHECK_ROWS_LOST, kept, sweeps + 1, 2'd0);
  endtask

  // A full-size sweep at the nominal host clock, once across the host's
  // vertical blanking from the power-up enable at host row 1000, and once
  // inside a frame on request.
  localparam real STATED_SWEEP_MS = 1.48;

  // least_search, when given, is the fewest cycles that the line phase search must have taken
  task automatic measure_sweep(input string name, input int least_search = 0);
    int      loads = loads_done;
    realtime load_end;
    real     total_ms;
    int      search_cycles;
    int      placement_cycles;
    real     tap_lines;

    while (int'(dut.search.state) != 0) #(100.0);
    next_load(CHECK_SWEEP_TIME, "final load", loads, search_status.taps, 1.0);
    load_end = load_time[loads % 256];
    total_ms = (load_end - sweep_began) * 1.0e-6;
    search_cycles = taps_cycle - began_cycle;
    placement_cycles = ended_cycle - finish_cycle;
    tap_lines = (finish_began - taps_began) / LINE_NS;
    $display("  %s: line phase search %0d cycles, taps %0.2f lines, placement %0d cycles, final load %0d cycles",
             name, search_cycles, tap_lines, placement_cycles, int'((load_end - sweep_ended) / WORD_NS + 0.5));
    $display("  %s: sweep time %0.4f ms, %0.1f lines, stated %0.2f ms", name, total_ms,
             (load_end - sweep_began) / LINE_NS, STATED_SWEEP_MS);
    if (search_cycles > 4 * 990) fail(CHECK_SWEEP_TIME, $sformatf("line phase search %0d cycles", search_cycles));
    if (placement_cycles != 33) fail(CHECK_SWEEP_TIME, $sformatf("placement %0d cycles", placement_cycles));
    if (total_ms > STATED_SWEEP_MS) fail(CHECK_SWEEP_TIME, $sformatf("%s sweep took %0.4f ms", name, total_ms));
    check_runs[CHECK_SWEEP_TIME]++;
    if (least_search > 0) begin
      if (search_cycles < least_search)
        fail(CHECK_SLOWEST_SEARCH, $sformatf("line phase search took %0d cycles, the slowest takes %0d or more",
                                             search_cycles, least_search));
      check_runs[CHECK_SLOWEST_SEARCH]++;
    end
  endtask

  task automatic run_timing();
    real centers [8];
    int  bits [8];

    ppm_base = 0.0;
    ppm_swing = 0.0;
    start_line = frame_rows - 88;
    skew[8] = 3.35;
    centers = '{41.0, 36.0, 43.5, 35.5, 36.5, 44.8, 39.3, 42.0};
    bits = '{0, 1, 0, 1, 0, 0, 2, 0};
    set_centers(centers, bits);

    #(3000.0);
    reset_n = 1'b1;
    #(2000.0);
    rx_enable = 1'b1;
    $display("power-up sweep from host row %0d of %0d", frame_rows - 88, frame_rows);
    wait_sweeps(CHECK_POWER_UP, 1);
    check_sweep(CHECK_POWER_UP, CHECK_POWER_UP, {8{7'd41}});
    measure_sweep("across the blanking");
    read_status(CHECK_POWER_UP, "after the sweep", search_status.found == '1 ? 2'd0 : 2'd2, 1, search_status.taps);

    $display("requested sweep inside a frame");
    request_sweep();
    wait_sweeps(CHECK_POWER_UP, 2);
    measure_sweep("inside a frame");
  endtask

  // The receive PLL loses lock while a tap of a sweep is being loaded, in
  // the pixels of a row. The receiver clock stops with the reset, so the
  // reset lasts two cycles once the PLL has relocked. A request made while
  // the clock is stopped passes its synchronizer with the reset release
  // and reaches the search in the first cycle after the reset.
  task automatic run_unlock();
    logic [7:0][6:0] kept;
    logic [7:0][6:0] kept_next;
    int              sweeps = 1;
    int              loads;
    int              acquires;
    int              requests;
    realtime         deadline;

    power_up_all_found();

    $display("receive PLL unlock during a tap load, request in the first cycle after the reset");
    kept = search_status.taps;
    request_sweep();
    wait_tap(CHECK_UNLOCK_SWEEP, 40);
    deadline = $realtime + 2.0 * LINE_NS;
    while (!dut.deskew.busy && $realtime < deadline) #(WORD_NS / 2.0);
    #(40.0 * WORD_NS);
    if (!dut.deskew.busy || int'(dut.search.state) != 2)
      fail(CHECK_UNLOCK_SWEEP, "no tap load under way when the clock stopped");
    watch_phase(CHECK_UNLOCK_SWEEP, sweeps + 2);
    acquires = acquire_entries;
    loads = loads_done;
    requests = arrivals;
    pulled = 1'b1;

    deadline = $realtime + 1000.0;
    while (lock && $realtime < deadline) #(1.0);
    if (lock || !rst) fail(CHECK_UNLOCK_SWEEP, "receive PLL still locked 1 us after its clock stopped");
    #(1000.0);
    read_status(CHECK_UNLOCK_SWEEP, "while unlocked", 2'd1, sweeps, kept);
    request_sweep();
    #(1000.0);
    pulled = 1'b0;

    deadline = $realtime + 5000.0;
    while ((rst || !lock) && $realtime < deadline) #(1.0);
    if (rst) fail(CHECK_UNLOCK_SWEEP, "receiver still in reset 5 us after its clock returned");
    #(20.0 * WORD_NS);
    if (arrivals != requests + 1 || arrival_reset != 3'b100)
      fail(CHECK_UNLOCK_SWEEP, $sformatf("%0d requests reached the search, the last with reset %b, not %b",
                                         arrivals - requests, arrival_reset, 3'b100));
    next_load(CHECK_UNLOCK_SWEEP, "first load after the relock", loads, kept, 1.0);
    read_status(CHECK_UNLOCK_SWEEP, "after the relock", 2'd1, sweeps, kept);

    deadline = $realtime + 20.0 * LINE_NS;
    while (int'(dut.search.state) != 2 && $realtime < deadline) #(100.0);
    if (int'(dut.search.state) != 2 || acquire_entries != acquires + 1)
      fail(CHECK_UNLOCK_SWEEP, $sformatf("%0d line phase searches before the taps after the relock, expected 1",
                                         acquire_entries - acquires));
    wait_sweeps(CHECK_UNLOCK_SWEEP, sweeps + 1);
    sweep_follows = 1'b1;
    check_sweep(CHECK_UNLOCK_SWEEP, CHECK_UNLOCK_SWEEP, kept);
    sweep_follows = 1'b0;
    kept_next = search_status.taps;
    #(1000.0);
    read_status(CHECK_UNLOCK_SWEEP, "between the two sweeps", 2'd1, sweeps + 1, kept_next);
    wait_sweeps(CHECK_UNLOCK_SWEEP, sweeps + 2);
    after_sweep(CHECK_UNLOCK_SWEEP, kept_next, sweeps + 2, 2'd0);
    check_runs[CHECK_RESET_PORTS]++;
  endtask

  // Rows stop during a sweep and return half a line later, first after
  // more than a host frame and then after two lines, as from a host that
  // restarts its line timing without stopping its clock. Both sweeps must
  // end as a sweep on the new line phase would, with phase 1 until then.
  task automatic run_line_phase();
    logic [7:0][6:0] kept;
    int              sweeps = 1;
    int              acquires;

    power_up_all_found();

    $display("rows stop for more than a host frame during a sweep and return half a line later");
    kept = search_status.taps;
    request_sweep();
    wait_tap(CHECK_LOST_NEW_PHASE, 40);
    acquires = acquire_entries;
    watch_phase(CHECK_LOST_NEW_PHASE, sweeps + 1);
    stop_words = LINE_WORDS / 2;
    stop_lines = frame_rows + 8;
    wait_sweeps(CHECK_LOST_NEW_PHASE, sweeps + 1, 220.0);
    if (acquire_entries == acquires) fail(CHECK_LOST_NEW_PHASE, "no line phase search while rows were stopped");
    after_sweep(CHECK_LOST_NEW_PHASE, kept, sweeps + 1, 2'd0);
    sweeps++;

    // The rows return within a host frame. The windows of the old line
    // phase then fall on pixel words, so no line looks empty to the sweep.
    $display("rows stop for two lines during a sweep and return half a line later");
    kept = search_status.taps;
    request_sweep();
    wait_tap(CHECK_RETURN_NEW_PHASE, 40);
    acquires = acquire_entries;
    watch_phase(CHECK_RETURN_NEW_PHASE, sweeps + 1);
    stop_words = LINE_WORDS / 2;
    stop_lines = 2;
    wait_sweeps(CHECK_RETURN_NEW_PHASE, sweeps + 1, 220.0);
    $display("  %0d line phase searches after the rows stopped", acquire_entries - acquires);
    after_sweep(CHECK_RETURN_NEW_PHASE, kept, sweeps + 1, 2'd0);
  endtask

  // The sweep across the vertical blanking with the line phase search at
  // its slowest. A first search, which the enable then ends, gives the
  // time from the enable to the watch at the fourth setting and the time
  // of a sync word in it. The enable is then raised so that a sync word
  // passes SLOWEST_MARGIN cycles before that watch, and the next one ends
  // the search.
  localparam int SLOWEST_MARGIN = 3;

  task automatic run_slowest();
    real     centers [8];
    int      bits [8];
    realtime enabled_at;
    realtime enable_next;
    int      fourth_offset;
    int      match_row;
    int      lines_ahead = 0;

    ppm_base = 0.0;
    ppm_swing = 0.0;
    start_line = frame_rows - 100;
    skew[8] = 3.35;
    centers = '{41.0, 36.0, 43.5, 35.5, 36.5, 44.8, 39.3, 42.0};
    bits = '{0, 1, 0, 1, 0, 0, 2, 0};
    set_centers(centers, bits);
    silence_pair7 = 1'b1;

    #(3000.0);
    reset_n = 1'b1;
    #(8000.0);
    @(negedge clk);
    rx_enable = 1'b1;
    enabled_at = $realtime;
    $display("line phase search from host row %0d of %0d, ended by the enable", frame_rows - 100, frame_rows);
    while (int'(dut.search.state) != 2 && $realtime < enabled_at + 12.0 * LINE_NS) #(100.0);
    check_runs[CHECK_SLOWEST_SEARCH]++;
    if (int'(dut.search.state) != 2 || !fourth_seen) begin
      fail(CHECK_SLOWEST_SEARCH, "line phase search did not end in its fourth setting");
      return;
    end
    fourth_offset = fourth_cycle - began_cycle;
    match_row = row_index[row_at(taps_began)];
    $display("  watch at the fourth setting from cycle %0d, sync word at its cycle %0d", fourth_offset,
             taps_cycle - fourth_cycle);
    rx_enable = 1'b0;

    do begin
      lines_ahead++;
      enable_next = enabled_at + (taps_began - fourth_watch) + real'(lines_ahead - 1) * LINE_NS
                    + SLOWEST_MARGIN * WORD_NS;
    end while (enable_next < $realtime + 10000.0);
    if (match_row + lines_ahead >= frame_rows) begin
      fail(CHECK_SLOWEST_SEARCH, "the slowest search would end in the vertical blanking");
      return;
    end
    #(enable_next - $realtime);
    rx_enable = 1'b1;
    $display("sweep with the slowest line phase search, ending at host row %0d", match_row + lines_ahead);
    wait_sweeps(CHECK_SWEEP_TIME, 1);
    check_sweep(CHECK_POWER_UP, CHECK_POWER_UP, {8{7'd41}});
    measure_sweep("slowest line phase search", fourth_offset + LINE_WORDS - SLOWEST_MARGIN - 2);
    read_status(CHECK_POWER_UP, "after the sweep", search_status.found == '1 ? 2'd0 : 2'd2, 1, search_status.taps);
  endtask

  // last tap of a scripted pair's run from tap 0, and first tap of its run to tap 127
  function automatic int script_low_end(input int pair);
    int tap = 0;
    while (tap < 127 && script[pair][tap + 1] == script[pair][0]) tap++;
    return tap;
  endfunction

  function automatic int script_high_start(input int pair);
    int tap = 127;
    while (tap > 0 && script[pair][tap - 1] == script[pair][127]) tap--;
    return tap;
  endfunction

  // the status after a scripted sweep, with the placements from one edge that the script was written for
  task automatic check_script(input check_t check, input logic [7:0][6:0] taps_before, input int bit_width,
                              input int lower_pair, input int lower_tap, input int upper_pair, input int upper_tap);
    int              results [8][128];
    logic [7:0][6:0] expect_taps;
    logic [7:0][6:0] expect_widths;
    logic [7:0]      expect_found;
    int              period;
    int              period_sum;
    int              period_count;
    int              differ;

    // tap results as the sweep saw them
    for (int pair = 0; pair < 8; pair++) begin
      differ = 0;
      for (int tap = 0; tap < 128; tap++) begin
        results[pair][tap] = script[pair][tap];
        if (tap_result[pair][tap] == -2 || (tap_result[pair][tap] < 0) != (script[pair][tap] == FAILING))
          differ++;
        else if (tap > 0 && script[pair][tap] != FAILING && script[pair][tap - 1] != FAILING &&
                 (tap_result[pair][tap] == tap_result[pair][tap - 1]) != (script[pair][tap] == script[pair][tap - 1]))
          differ++;
      end
      if (differ != 0) begin
        fail(check, $sformatf("pair %0d has %0d tap results that differ from its script", pair, differ));
        print_results(pair);
      end
    end

    expected_status(results, taps_before, expect_taps, expect_widths, expect_found, period, period_sum,
                    period_count);
    $display("  bit width from the script %0d taps, from %0d periods, %0d taps in all, mean %0.2f", period,
             period_count, period_sum, real'(period_sum) / real'(period_count));
    if (period != bit_width || int'(expect_taps[lower_pair]) != lower_tap || int'(expect_taps[upper_pair]) != upper_tap)
      fail(check, $sformatf("script gives a bit width of %0d and taps %0d and %0d, not %0d, %0d and %0d", period,
                            expect_taps[lower_pair], expect_taps[upper_pair], bit_width, lower_tap, upper_tap));

    // a bit width one tap off either way moves one of the two placements
    for (int off = -1; off <= 1; off += 2)
      if (placed_tap(script_low_end(lower_pair), script_high_start(lower_pair), bit_width + off) == lower_tap &&
          placed_tap(script_low_end(upper_pair), script_high_start(upper_pair), bit_width + off) == upper_tap)
        fail(check, $sformatf("a bit width of %0d taps would give the same placements", bit_width + off));

    for (int pair = 0; pair < 8; pair++) begin
      $display("  pair %0d: kept tap %3d, width %3d, found %0d, expected %3d, %3d, %0d", pair, search_status.taps[pair],
               search_status.widths[pair], search_status.found[pair], expect_taps[pair], expect_widths[pair],
               expect_found[pair]);
      if (search_status.taps[pair] != expect_taps[pair] || search_status.widths[pair] != expect_widths[pair] ||
          search_status.found[pair] != expect_found[pair])
        fail(check, $sformatf("pair %0d tap %0d width %0d found %0d, expected %0d, %0d, %0d with a bit width of %0d",
                              pair, search_status.taps[pair], search_status.widths[pair], search_status.found[pair],
                              expect_taps[pair], expect_widths[pair], expect_found[pair], bit_width));
    end
    if (search_status.phase != 2'd2) fail(check, $sformatf("phase %0d after the sweep", search_status.phase));
    check_runs[check]++;
    stop_if_failed();
  endtask

  task automatic after_script(input check_t check, input int sweeps);
    expect_first_row($realtime);
    #(1000.0);
    read_status(check, "after the sweep", 2'd2, sweeps, search_status.taps);
    check_frames(CHECK_ROWS, 1, search_status.taps);
    first_row_taken(check);
  endtask

  // Bit width rounding in the placement from one edge. Pairs 0 and 1 give
  // periods of 82 and 83 taps in the first sweep, a mean of 82.5 that is
  // rounded up, and pairs 0, 1 and 4 give 82, 83 and 82 in the second, a
  // mean of 82.33 that is rounded down. Pair 2 is placed below its edge and
  // pair 3 above it. Pair 5 passes at one position at every tap and keeps
  // its tap, and pairs 4, 6 and 7 are found without a period in the first.
  task automatic run_rounding();
    logic [7:0][6:0] kept;
    realtime         deadline;

    skew[8] = 3.35;
    script_pair(0, 7, 0, 8, FAILING, 88, 1, 90, FAILING, 127, 2);
    script_pair(1, 5, 0, 6, FAILING, 87, 1, 89, FAILING, 127, 2);
    script_pair(2, 80, 0, 82, FAILING, 127, 1);
    script_pair(3, 30, 0, 32, FAILING, 127, 1);
    script_pair(4, 10, 0, 14, FAILING, 96, 1, 127, FAILING);
    script_pair(5, 127, 0);
    script_pair(6, 12, FAILING, 100, 1, 127, FAILING);
    script_pair(7, 9, 0, 12, FAILING, 93, 1, 127, FAILING);
    scripted = 1'b1;

    #(3000.0);
    reset_n = 1'b1;
    #(2000.0);
    rx_enable = 1'b1;
    $display("power-up sweep, bit width rounded up");
    wait_sweeps(CHECK_ROUND_UP, 1);
    check_script(CHECK_ROUND_UP, {8{7'd41}}, 83, 2, 40, 3, 73);
    after_script(CHECK_ROUND_UP, 1);

    // the second script takes over once the aligner is held
    $display("requested sweep, bit width rounded down");
    kept = search_status.taps;
    request_sweep();
    deadline = $realtime + LINE_NS;
    while (int'(dut.search.state) == 0 && $realtime < deadline) #(100.0);
    script_pair(0, 3, 0, 4, FAILING, 84, 1, 86, FAILING, 127, 2);
    script_pair(1, 9, 1, 10, FAILING, 91, 2, 93, FAILING, 127, 0);
    script_pair(2, 78, 0, 80, FAILING, 127, 1);
    script_pair(3, 28, 0, 30, FAILING, 127, 1);
    script_pair(4, 19, 0, 21, FAILING, 101, 1, 127, FAILING);
    wait_sweeps(CHECK_ROUND_DOWN, 2);
    check_script(CHECK_ROUND_DOWN, kept, 82, 2, 38, 3, 70);
    after_script(CHECK_ROUND_DOWN, 2);
  endtask

  initial begin
    int not_run;

    if (~crc_bytes(crc_bytes('1, 48'h3635_3433_3231, 6), 48'h0000_0039_3837, 3) != 32'hcbf43926) begin
      $display("bench crc is not CRC-32");
      $fatal(1);
    end
    for (int i = 0; i < CHECK_COUNT; i++) begin
      check_errors[i] = 0;
      check_runs[i] = 0;
    end

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("frame_rows=%d", frame_rows));
    void'($value$plusargs("blank_lines=%d", blank_lines));
    host_rows = 12'(frame_rows);
    if (scenario == "release") begin
      scenario_checks = (1 << (CHECK_HELD + 1)) - 1;
      run_release();
    end else if (scenario == "modes") begin
      scenario_checks = '1;
      scenario_checks[CHECK_KEPT] = 1'b0;
      scenario_checks[CHECK_MISSING_FRAME] = 1'b0;
      scenario_checks[CHECK_OVERRIDE] = 1'b0;
      scenario_checks[CHECK_OVERRIDE_CLEAR] = 1'b0;
      scenario_checks[CHECK_ONE_EDGE] = 1'b0;
      scenario_checks[CHECK_EDGE_ALIGNED] = 1'b0;
      scenario_checks[CHECK_RELOAD] = 1'b0;
      scenario_checks[CHECK_REQUEST] = 1'b0;
      scenario_checks[CHECK_SWEEP_TIME] = 1'b0;
      scenario_checks[CHECK_UNLOCK_SWEEP] = 1'b0;
      scenario_checks[CHECK_LOST_NEW_PHASE] = 1'b0;
      scenario_checks[CHECK_RETURN_NEW_PHASE] = 1'b0;
      scenario_checks[CHECK_SLOWEST_SEARCH] = 1'b0;
      scenario_checks[CHECK_ROUND_UP] = 1'b0;
      scenario_checks[CHECK_ROUND_DOWN] = 1'b0;
      run_modes();
    end else if (scenario == "timing") begin
      scenario_checks = '0;
      scenario_checks[CHECK_SWEEP_TIME] = 1'b1;
      scenario_checks[CHECK_POWER_UP] = 1'b1;
      scenario_checks[CHECK_EXACT] = 1'b1;
      scenario_checks[CHECK_STATUS] = 1'b1;
      scenario_checks[CHECK_HELD] = 1'b1;
      scenario_checks[CHECK_PIX_STATUS] = 1'b1;
      run_timing();
    end else if (scenario == "unlock") begin
      scenario_checks = '0;
      scenario_checks[CHECK_POWER_UP] = 1'b1;
      scenario_checks[CHECK_ROWS] = 1'b1;
      scenario_checks[CHECK_EXACT] = 1'b1;
      scenario_checks[CHECK_STATUS] = 1'b1;
      scenario_checks[CHECK_HELD] = 1'b1;
      scenario_checks[CHECK_RESET_PORTS] = 1'b1;
      scenario_checks[CHECK_FIRST_ROW] = 1'b1;
      scenario_checks[CHECK_PIX_STATUS] = 1'b1;
      scenario_checks[CHECK_UNLOCK_SWEEP] = 1'b1;
      run_unlock();
    end else if (scenario == "line_phase") begin
      scenario_checks = '0;
      scenario_checks[CHECK_POWER_UP] = 1'b1;
      scenario_checks[CHECK_ROWS] = 1'b1;
      scenario_checks[CHECK_EXACT] = 1'b1;
      scenario_checks[CHECK_STATUS] = 1'b1;
      scenario_checks[CHECK_HELD] = 1'b1;
      scenario_checks[CHECK_FIRST_ROW] = 1'b1;
      scenario_checks[CHECK_PIX_STATUS] = 1'b1;
      scenario_checks[CHECK_LOST_NEW_PHASE] = 1'b1;
      scenario_checks[CHECK_RETURN_NEW_PHASE] = 1'b1;
      run_line_phase();
    end else if (scenario == "slowest") begin
      scenario_checks = '0;
      scenario_checks[CHECK_POWER_UP] = 1'b1;
      scenario_checks[CHECK_EXACT] = 1'b1;
      scenario_checks[CHECK_STATUS] = 1'b1;
      scenario_checks[CHECK_HELD] = 1'b1;
      scenario_checks[CHECK_PIX_STATUS] = 1'b1;
      scenario_checks[CHECK_SWEEP_TIME] = 1'b1;
      scenario_checks[CHECK_SLOWEST_SEARCH] = 1'b1;
      run_slowest();
    end else if (scenario == "rounding") begin
      scenario_checks = '0;
      scenario_checks[CHECK_ROWS] = 1'b1;
      scenario_checks[CHECK_STATUS] = 1'b1;
      scenario_checks[CHECK_HELD] = 1'b1;
      scenario_checks[CHECK_FIRST_ROW] = 1'b1;
      scenario_checks[CHECK_PIX_STATUS] = 1'b1;
      scenario_checks[CHECK_ROUND_UP] = 1'b1;
      scenario_checks[CHECK_ROUND_DOWN] = 1'b1;
      run_rounding();
    end else begin
      $display("unknown scenario %s", scenario);
      $fatal(1);
    end

    check_runs[CHECK_STATUS]++;
    check_runs[CHECK_HELD]++;
    $display("%0d rows sent, %0d completed, %0d sweeps", row_total, count, search_status.sweeps);
    report();
    not_run = 0;
    for (int i = 0; i < CHECK_COUNT; i++)
      if (scenario_checks[i] && check_runs[i] == 0) not_run++;
    if (errors == 0 && not_run == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL, %0d errors, %0d checks not run", errors, not_run);
      $fatal(1);
    end
  end

  initial begin
    #(60.0e6);
    $display("bench timed out");
    $fatal(1);
  end

endmodule
/* verilator lint_on BLKSEQ */
