`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */

module tb_rx_search;
  import bridge_pkg::*;

  localparam int LINE_WORDS = 704;
  localparam int ROW_WORDS = 678;
  localparam int FRAME_ROWS = 16;
  localparam int BLANK_LINES = 2;
  localparam int MAX_ROWS = 1200;
  localparam real WORD_NS = 1000.0 / 69.696;
  localparam real BIT_NS = WORD_NS / 7.0;
  localparam real TAP_NS = 0.025;
  localparam real WINDOW_NS = 0.1;
  localparam real LINE_NS = LINE_WORDS * WORD_NS;
  localparam real SWEEP_TIMEOUT_NS = 180.0 * LINE_NS;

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
    CHECK_NO_WINDOW,
    CHECK_STATUS,
    CHECK_HELD,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"power_up_sweep", "rows_after_sweep", "reload_after_reset", "sweep_request",
                                      "sweep_after_missing_frame", "override", "override_cleared", "no_bounded_window",
                                      "status_mailbox", "link_held_while_sweeping"};
  int    check_errors [CHECK_COUNT];
  int    check_runs [CHECK_COUNT];

  // board: data pairs 0 to 7, forwarded clock 8
  real        skew [9];
  logic [8:0] pins = '0;
  logic       pulled = 1'b0;
  real        ppm_base = 300.0;
  real        ppm_swing = 150.0;
  real        swing_ns = 3.0e6;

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
          else level = ring_word[word % RING][7 * pair + slot];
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
  logic [11:0]         host_rows = 12'(FRAME_ROWS);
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

  // the center of the window that the sweep must find, -1 when no window
  // is certain to be bounded and -2 when none can be
  function automatic real center_of(input int pair);
    real bit_taps = BIT_NS / TAP_NS;
    real margin = WINDOW_NS / TAP_NS + JITTER_TAPS;
    real first = edge_tap(pair) - bit_taps;
    real result = -2.0;
    for (int k = 0; k < 3; k++) begin
      real low = first + k * bit_taps;
      real high = low + bit_taps;
      if (low - margin >= 1.0 && high + margin <= 126.0) return low + bit_taps / 2.0;
      if (low + margin > 0.0 && high - margin < 127.0) result = -1.0;
    end
    return result;
  endfunction

  function automatic real host_period(input realtime now);
    real ppm = ppm_base + ppm_swing * $sin(2.0 * 3.14159265358979 * now / swing_ns);
    return WORD_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  // host link
  int   pause_lines = 0;
  logic host_frame = 1'b0;
  int   frames_sent = 0;
  event frame_begin;

  initial begin
    logic [55:0]  words [ROW_WORDS];
    logic [31:0]  crc;
    logic [127:0] quat;
    logic [55:0]  word;
    static real   edge_time = 20.0;
    real          period;
    int           lines;

    #(edge_time);
    forever begin
      lines = FRAME_ROWS + BLANK_LINES;
      for (int line = -pause_lines; line < lines; line++) begin
        if (line == 0) pause_lines = 0;
        if (line >= 0 && line < FRAME_ROWS) begin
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
          if (line >= 0 && line < FRAME_ROWS && offset < ROW_WORDS) begin
            word = words[offset];
          end else begin
            word = '0;
            word[BIT_HS] = offset >= 690;
            word[BIT_VS] = line < 0 || line >= FRAME_ROWS;
          end
          if (line >= 0 && line < FRAME_ROWS && offset == ROW_WORDS) row_end[row_total - 1] = edge_time + RING_LEAD_NS;

          period = host_period(edge_time);
          ring_word[words_made % RING] = pulled ? '0 : word;
          ring_clock[words_made % RING] = !pulled;
          ring_time[words_made % RING] = edge_time + RING_LEAD_NS;
          ring_period[words_made % RING] = period;
          words_made++;
          edge_time += period;
          #(edge_time - $realtime);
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

  always @(posedge clk) begin
    int entry;
    int slot;
    int column_word;
    logic [23:0] p [4];

    if (wr_en) begin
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
      end
    end

    if (mailbox_toggle != mailbox_last) begin
      mailbox_last = mailbox_toggle;
      if (last_complete < 0 || row_index[last_complete] != 0 || mailbox_quat != row_quat[last_complete] ||
          mailbox_c0 != count - 12'd1)
        fail(CHECK_ROWS, "mailbox does not hold the last row 0");
    end
  end

  // status record: a field changes only with update_toggle, at most once in 16 cycles
  eye_search_status_t status_last;
  int                 status_age = 100;
  logic               sweep_seen = 1'b0;

  initial status_last = '0;

  always @(posedge clk) begin
    if (search_status.update_toggle != status_last.update_toggle) begin
      if (status_age < 16) fail(CHECK_STATUS, $sformatf("update_toggle changed after %0d cycles", status_age));
      status_age = 0;
    end else if (search_status != status_last && !rst) begin
      fail(CHECK_STATUS, "field changed without update_toggle");
    end
    if (status_age < 1000) status_age++;
    status_last = search_status;

    if (search_status.phase == 2'd1) begin
      sweep_seen = 1'b1;
      if (link_up) fail(CHECK_HELD, "link_up while sweeping");
    end
  end

  // scenario steps
  task automatic wait_lines(input real lines);
    #(lines * LINE_NS);
  endtask

  task automatic wait_sweeps(input check_t check, input int sweeps);
    realtime deadline = $realtime + SWEEP_TIMEOUT_NS;
    while (int'(search_status.sweeps) != sweeps && $realtime < deadline) #(100.0);
    if (int'(search_status.sweeps) != sweeps) fail(check, $sformatf("sweep %0d did not complete", sweeps));
    #(100.0);
  endtask

  // the status after a sweep, against the centers of the current skews
  task automatic check_sweep(input check_t check, input logic [7:0][6:0] taps_before);
    logic [7:0] expect_found = '0;
    real        center;
    real        half_bit = BIT_NS / TAP_NS / 2.0;
    real        region = WINDOW_NS / TAP_NS + JITTER_TAPS;
    int         tap;
    int         width;
    int         first;
    int         last;

    for (int pair = 0; pair < 8; pair++) begin
      center = center_of(pair);
      if (center == -1.0) fail(check, $sformatf("bench skew of pair %0d gives an uncertain window", pair));
      expect_found[pair] = center >= 0.0;
      tap = int'(search_status.taps[pair]);
      width = int'(search_status.widths[pair]);
      $display("  pair %0d: edge at tap %5.1f, center %6.1f, kept tap %3d, width %3d, found %0d", pair,
               edge_tap(pair), center, tap, width, search_status.found[pair]);

      // the window's ends, each next to a failing region
      if (expect_found[pair]) begin
        first = tap - (width - 1) / 2;
        last = first + width - 1;
        if (!search_status.found[pair]) fail(check, $sformatf("pair %0d not found", pair));
        if (real'(tap) > center + region + 0.5 || real'(tap) < center - region - 1.0)
          fail(check, $sformatf("pair %0d tap %0d is too far from its center %0.1f", pair, tap, center));
        if (real'(first) < center - half_bit - region || real'(first) > center - half_bit + region + 1.0 ||
            real'(last) < center + half_bit - region - 1.0 || real'(last) > center + half_bit + region)
          fail(check, $sformatf("pair %0d window %0d to %0d does not end at the failing taps", pair, first, last));
      end else begin
        if (search_status.found[pair]) fail(check, $sformatf("pair %0d reported found at tap %0d", pair, tap));
        if (search_status.taps[pair] != taps_before[pair])
          fail(check, $sformatf("pair %0d tap changed from %0d to %0d", pair, taps_before[pair], tap));
        if (width != 0) fail(check, $sformatf("pair %0d width %0d", pair, width));
      end
    end
    if (search_status.phase != (expect_found == '1 ? 2'd0 : 2'd2))
      fail(check, $sformatf("phase %0d after the sweep", search_status.phase));
    check_runs[check]++;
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
    wait_lines(real'(frames * (FRAME_ROWS + BLANK_LINES)) - 2.5);
    for (int entry = first; entry < row_total && entry < first + frames * FRAME_ROWS; entry++)
      if (!row_done[entry] || row_bad[entry]) missing++;
    if (missing != 0) fail(check, $sformatf("%0d of %0d rows not received exactly", missing, frames * FRAME_ROWS));
    if ({crc_error_toggle, sequence_error_toggle, align_lost_toggle} != toggles) fail(check, "receiver error event");
    if (!link_up) fail(check, "link down");
    check_runs[check]++;
    stop_if_failed();
  endtask

  task automatic set_centers(input real centers [8], input int bits [8]);
    for (int pair = 0; pair < 8; pair++)
      skew[pair] = skew[8] + BIT_NS / 2.0 - TAP_NS * centers[pair] + BIT_NS * bits[pair];
  endtask

  initial begin
    logic [7:0][6:0] taps_before;
    logic [55:0]     override_taps;
    realtime         last_row;
    real             centers [8];
    int              bits [8];

    if (~crc_bytes(crc_bytes('1, 48'h3635_3433_3231, 6), 48'h0000_0039_3837, 3) != 32'hcbf43926) begin
      $display("bench crc is not CRC-32");
      $fatal(1);
    end
    for (int i = 0; i < CHECK_COUNT; i++) begin
      check_errors[i] = 0;
      check_runs[i] = 0;
    end

    // pair 0 centered between two taps, pair 1 near the top of the found
    // range and pair 2 near its bottom, some pairs a bit or two late
    skew[8] = 3.35;
    centers = '{63.5, 80.0, 46.5, 55.2, 70.7, 59.9, 76.3, 50.8};
    bits = '{0, 1, 0, 1, 0, 0, 2, 0};
    set_centers(centers, bits);

    // power-up: reset, then the enable
    #(3000.0);
    reset_n = 1'b1;
    #(2000.0);
    rx_enable = 1'b1;
    $display("power-up sweep");
    wait_sweeps(CHECK_POWER_UP, 1);
    check_sweep(CHECK_POWER_UP, {8{7'd41}});
    check_frames(CHECK_ROWS, 1, search_status.taps);

    // cable pulled late in a frame, back with the same skew
    $display("reload after a receiver reset");
    taps_before = search_status.taps;
    @(frame_begin);
    wait_lines(FRAME_ROWS - 2.6);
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
    if (search_status.phase != 2'd0) fail(CHECK_OVERRIDE_CLEAR, $sformatf("phase %0d", search_status.phase));
    if (sweep_seen || search_status.sweeps != 8'd1)
      fail(CHECK_OVERRIDE_CLEAR, "sweep after the override was cleared");

    // rows stop for more than a frame and return with other skews
    $display("sweep after a frame without aligned rows");
    @(frame_begin);
    last_row = $realtime + (FRAME_ROWS - 1) * LINE_NS;
    pause_lines = FRAME_ROWS + 6;
    wait_lines(FRAME_ROWS + 2);
    centers = '{52.0, 68.5, 74.9, 48.3, 61.0, 79.2, 57.7, 65.4};
    bits = '{1, 0, 0, 0, 1, 0, 1, 0};
    set_centers(centers, bits);
    while (search_status.phase != 2'd1 && $realtime < last_row + (FRAME_ROWS + 2) * LINE_NS) #(100.0);
    if (search_status.phase != 2'd1) fail(CHECK_MISSING_FRAME, "no sweep after a frame without rows");
    else if ($realtime < last_row + (FRAME_ROWS - 1) * LINE_NS)
      fail(CHECK_MISSING_FRAME, "sweep before a frame without rows had passed");
    wait_sweeps(CHECK_MISSING_FRAME, 2);
    check_sweep(CHECK_MISSING_FRAME, taps_before);
    check_frames(CHECK_MISSING_FRAME, 1, search_status.taps);

    // pair 5's eyes centered at taps 20 and 102, so neither is bounded,
    // while its kept tap still samples inside the second one
    $display("sweep request, one pair without a bounded window");
    taps_before = search_status.taps;
    @(frame_begin);
    wait_lines(FRAME_ROWS + 0.5);
    centers[5] = 20.0;
    set_centers(centers, bits);
    sweep_seen = 1'b0;
    search_control.sweep_toggle = !search_control.sweep_toggle;
    wait_sweeps(CHECK_REQUEST, 3);
    if (!sweep_seen) fail(CHECK_REQUEST, "phase 1 not seen");
    check_runs[CHECK_REQUEST]++;
    check_sweep(CHECK_NO_WINDOW, taps_before);
    check_frames(CHECK_NO_WINDOW, 1, search_status.taps);

    check_runs[CHECK_STATUS]++;
    check_runs[CHECK_HELD]++;
    $display("%0d rows sent, %0d completed, %0d sweeps", row_total, count, search_status.sweeps);
    report();
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL, %0d errors", errors);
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
