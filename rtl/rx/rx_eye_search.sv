module rx_eye_search (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [55:0]                    lane_bits,
  input  logic                           enabled,
  input  logic                           use_deskew,
  input  logic                           sweep_request,
  input  logic [11:0]                    host_rows,
  input  logic                           row_aligned,
  input  logic                           taps_ready,
  output logic [55:0]                    taps,
  output logic                           sweeping,
  output bridge_pkg::eye_search_status_t status
);

  localparam int LINE_CLOCKS = 704;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 720;
  localparam int HOLD_CYCLES = 16;
  localparam logic [6:0] INITIAL_TAP = 7'd41;
  localparam logic [6:0] NOMINAL_BIT = 7'd82;

  // A sampler that returns the neighbouring bit on both sides of an edge
  // leaves a short run at the old position inside the edge, which must not
  // win over a real eye.
  localparam logic [6:0] MIN_WIDTH = 7'd16;

  // Tested lines in a row without pair 7's phase pattern near the line
  // phase, after which the sweep searches the line phase again. A tap of
  // pair 7 25 taps or more from a bit edge samples it cleanly (the premise
  // of the line phase search), so in the line phase at most 49 taps in a row
  // can miss it.
  localparam logic [5:0] PHASE_MISS_LINES = 6'd50;

  // window of seven words per pair, then scanned one bit per clock
  localparam int WINDOW_BITS = 49;
  localparam logic [9:0] CAPTURE_LAST = 10'd6;
  localparam logic [9:0] SCAN_FIRST = 10'd7;
  localparam logic [9:0] SCAN_END = SCAN_FIRST + 10'(WINDOW_BITS);

  // steps after the last tap: periods of the found pairs, their mean, then
  // each pair without a window placed from its edge, one pair per step
  localparam logic [5:0] SUM_FIRST = 6'd2;
  localparam logic [5:0] SUM_LAST = 6'd9;
  localparam logic [5:0] DIVIDE_STEP = 6'd10;
  localparam logic [5:0] WIDTH_STEP = 6'd21;
  localparam logic [5:0] PLACE_FIRST = 6'd22;
  localparam logic [5:0] PLACE_LAST = 6'd31;
  localparam logic [5:0] COMMIT_STEP = 6'd32;

  // pair 7, first bit on the wire in bit 0: end of an idle word, sync word, start of the I word
  localparam logic [14:0] PHASE_PATTERN = 15'b1000_1111000_0000;

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    SWEEP,
    FINISH
  } search_state_t;

  search_state_t state;
  logic          pending;
  logic          enable_last;
  logic          start;
  logic          failed;
  logic [7:0]    sweeps;

  logic [7:0][6:0] kept;
  logic [7:0][6:0] widths;
  logic [7:0]      found;
  logic [7:0]      bounded;

  logic [7:0][6:0] pair_start;
  logic [7:0][6:0] pair_width;
  logic [7:0]      pair_next_valid;
  logic [7:0][6:0] pair_next;
  logic [7:0]      pair_previous_valid;
  logic [7:0][6:0] pair_previous;
  logic [7:0]      pair_edge;

  logic [6:0]  tap;
  logic        taps_change;
  logic        restart;
  logic [1:0]  acquire_index;
  logic [9:0]  watch_count;
  logic [3:0]  steady;
  logic        settled;
  logic [9:0]  line_clock;
  logic        line_end;
  logic [11:0] missing_lines;
  logic        missing_frame;
  logic        phase_seen;
  logic [5:0]  phase_misses;
  logic        phase_lost;

  logic [55:0] word;
  logic [13:0] pair7_history;
  logic [20:0] phase_window;
  logic        phase_match;

  logic        capture_valid;
  logic        capturing;
  logic        scanning;
  logic [5:0]  scan_index;
  logic [6:0]  scan_bit;
  logic        row_present;
  logic        evaluate;
  logic        advance;
  logic        finish;
  logic        commit;

  logic [5:0]  finish_step;
  logic [2:0]  select_index;
  logic [2:0]  selected;
  logic [6:0]  selected_start;
  logic [6:0]  selected_width;
  logic        selected_next_valid;
  logic [6:0]  selected_next;
  logic        selected_previous_valid;
  logic [6:0]  selected_previous;
  logic        period_valid;
  logic [6:0]  period;
  logic [9:0]  period_sum;
  logic [3:0]  period_count;
  logic [3:0]  remainder;
  logic [9:0]  quotient;
  logic [4:0]  remainder_shifted;
  logic [6:0]  bit_width;

  logic [2:0]        span_index;
  logic              span_lower;
  logic [6:0]        span_low_end;
  logic [6:0]        span_high_start;
  logic signed [9:0] span;
  logic signed [9:0] half_span;
  logic signed [9:0] low_end_signed;
  logic signed [9:0] high_start_signed;
  logic signed [9:0] placed;
  logic [6:0]        placed_width;

  bridge_pkg::eye_search_status_t next_status;
  bridge_pkg::eye_search_status_t changed_status;
  logic [3:0]                     hold;

  initial begin
    state = IDLE;
    pending = 1'b0;
    enable_last = 1'b0;
    failed = 1'b0;
    sweeps = '0;
    tap = '0;
    acquire_index = '0;
    watch_count = '0;
    steady = '0;
    line_clock = '0;
    missing_lines = '0;
    phase_seen = 1'b0;
    phase_misses = '0;
    word = '0;
    pair7_history = '0;
    capture_valid = 1'b0;
    row_present = 1'b0;
    finish_step = '0;
    selected = '0;
    selected_start = '0;
    selected_width = '0;
    selected_next_valid = 1'b0;
    selected_next = '0;
    selected_previous_valid = 1'b0;
    selected_previous = '0;
    period_valid = 1'b0;
    period = '0;
    period_sum = '0;
    period_count = '0;
    remainder = '0;
    quotient = '0;
    bit_width = NOMINAL_BIT;
    span_index = '0;
    span_lower = 1'b0;
    span_low_end = '0;
    span_high_start = '0;
    span = '0;
    status = {{8{INITIAL_TAP}}, 56'd0, 8'd0, 2'd0, 8'd0, 1'b0};
    hold = '0;
  end

  // requested taps
  always_comb begin
    case (state)
      ACQUIRE: taps = {acquire_index, 5'd0, 49'd0};
      SWEEP,
      FINISH:  taps = {8{tap}};
      default: taps = kept;
    endcase
  end

  assign sweeping = state != IDLE;

  // delays settled on the requested taps
  // The delay driver sees a tap change a cycle late, so the count restarts
  // in the cycle of the change.
  assign settled = steady == 4'(SETTLE_CYCLES);
  assign taps_change = start || commit || restart || advance
                    || (state == ACQUIRE && settled && (phase_match || watch_count == 10'(WATCH_CYCLES - 1)));

  always_ff @(posedge clk) begin
    if (taps_change || !taps_ready) steady <= '0;
    else if (!settled) steady <= steady + 4'd1;
  end

  // line phase search on pair 7
  always_ff @(posedge clk) begin
    word <= lane_bits;
    pair7_history <= {word[55:49], pair7_history[13:7]};
  end

  assign phase_window = {word[55:49], pair7_history};

  always_comb begin
    phase_match = 1'b0;
    for (int offset = 0; offset < 7; offset++)
      if (phase_window[offset +: 15] == PHASE_PATTERN) phase_match = 1'b1;
  end

  // window capture and scan, at fixed clocks of the line
  assign capturing = line_clock <= CAPTURE_LAST;
  assign scanning = line_clock >= SCAN_FIRST && line_clock < SCAN_END;
  assign scan_index = 6'(line_clock - SCAN_FIRST);
  assign line_end = line_clock == 10'(LINE_CLOCKS - 1);
  assign evaluate = line_clock == SCAN_END && capture_valid;
  assign advance = state == SWEEP && evaluate && row_present;
  assign finish = state == FINISH;
  assign commit = finish && finish_step == COMMIT_STEP;

  always_ff @(posedge clk) begin
    if (line_clock == '0) begin
      capture_valid <= state == SWEEP && settled;
      row_present <= 1'b0;
    end else if (scanning && scan_bit != '0) begin
      row_present <= 1'b1;
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : pairs
    logic [WINDOW_BITS-1:0] window;
    logic [1:0]             ones;
    logic [1:0]             zeros;
    logic [5:0]             run_first;
    logic                   preceded;
    logic                   done;
    logic                   passed;
    logic                   run_open;
    logic                   run_bounded;
    logic [6:0]             run_start;
    logic [5:0]             run_position;
    logic [6:0]             run_width;
    logic [6:0]             best_start;
    logic [6:0]             best_width;
    logic                   best_open;
    logic                   best_next_valid;
    logic [6:0]             best_next;
    logic                   best_previous_valid;
    logic [6:0]             best_previous;
    logic                   run_ends;
    logic                   run_long;
    logic                   high_long;
    logic                   long_seen;
    logic [6:0]             long_end;
    logic [5:0]             long_position;
    logic [6:0]             place_tap;
    logic [6:0]             place_width;
    logic [6:0]             kept_tap;
    logic [6:0]             kept_width;
    logic                   kept_found;

    initial begin
      window = '0;
      ones = '0;
      zeros = '0;
      run_first = '0;
      preceded = 1'b0;
      done = 1'b0;
      run_open = 1'b0;
      run_bounded = 1'b0;
      run_start = '0;
      run_position = '0;
      best_start = '0;
      best_width = '0;
      best_open = 1'b0;
      best_next_valid = 1'b0;
      best_next = '0;
      best_previous_valid = 1'b0;
      best_previous = '0;
      long_seen = 1'b0;
      long_end = '0;
      long_position = '0;
      place_tap = '0;
      place_width = '0;
      kept_tap = INITIAL_TAP;
      kept_width = '0;
      kept_found = 1'b0;
    end

    // pairs 0 to 6 read zero in blanking, and every pair's window bit 0 is scanned
    if (pair < 7) begin : presence
      assign scan_bit[pair] = window[0];
    end

    // earliest run of four ones, and whether three zeros come before it
    always_ff @(posedge clk) begin
      if (capturing) window <= {word[7*pair +: 7], window[WINDOW_BITS-1:7]};
      else if (scanning) window <= window >> 1;

      if (line_clock == '0) begin
        ones <= '0;
        zeros <= '0;
        done <= 1'b0;
      end else if (scanning && !done) begin
        if (window[0]) begin
          if (ones == 2'd0) begin
            run_first <= scan_index;
            preceded <= zeros == 2'd3;
          end
          if (ones == 2'd3) done <= 1'b1;
          ones <= ones + 2'd1;
          zeros <= '0;
        end else begin
          ones <= '0;
          if (zeros != 2'd3) zeros <= zeros + 2'd1;
        end
      end
    end

    // windows: runs of taps passing at one position, bounded by failing taps
    // Long runs (MIN_WIDTH taps or more) next to the chosen window give its
    // period, and on a pair without a window they locate its one edge.
    assign passed = done && preceded;
    assign run_width = tap - run_start;
    assign run_ends = advance && !(run_open && passed && run_first == run_position);
    assign run_long = run_open && run_width >= MIN_WIDTH;

    always_ff @(posedge clk) begin
      if (state == ACQUIRE) begin
        run_open <= 1'b0;
        best_width <= '0;
        best_open <= 1'b0;
        best_next_valid <= 1'b0;
        long_seen <= 1'b0;
      end else if (run_ends) begin
        if (run_long) begin
          long_seen <= 1'b1;
          long_end <= tap - 7'd1;
          long_position <= run_position;
          if (best_width == '0) best_previous <= tap - 7'd1;
          if (best_open) begin
            best_next <= run_start;
            best_next_valid <= 1'b1;
            best_open <= 1'b0;
          end
          if (run_bounded && run_width > best_width) begin
            best_start <= run_start;
            best_width <= run_width;
            best_previous <= long_end;
            best_previous_valid <= long_seen;
            best_next_valid <= 1'b0;
            best_open <= 1'b1;
          end
        end
        run_open <= passed;
        run_bounded <= tap != '0;
        run_start <= tap;
        run_position <= run_first;
      end
    end

    // the run still open after tap 127, when it is long
    assign high_long = run_open && run_start <= 7'd112;

    assign pair_start[pair] = best_start;
    assign pair_width[pair] = best_width;
    assign pair_next_valid[pair] = best_next_valid || (best_open && high_long);
    assign pair_next[pair] = best_next_valid ? best_next : run_start;
    assign pair_previous_valid[pair] = best_previous_valid;
    assign pair_previous[pair] = best_previous;
    assign pair_edge[pair] = best_width == '0 && long_seen && high_long && long_position != run_position;

    always_ff @(posedge clk) begin
      if (finish_step > PLACE_FIRST + 6'd1 && finish_step <= PLACE_LAST && span_index == 3'(pair)) begin
        place_tap <= placed[6:0];
        place_width <= placed_width;
      end

      if (commit) begin
        if (best_width != '0) kept_tap <= best_start + ((best_width - 7'd1) >> 1);
        else if (pair_edge[pair]) kept_tap <= place_tap;
        kept_width <= best_width != '0 ? best_width : pair_edge[pair] ? place_width : '0;
        kept_found <= best_width != '0;
      end
    end

    assign bounded[pair] = best_width != '0;
    assign kept[pair] = kept_tap;
    assign widths[pair] = kept_width;
    assign found[pair] = kept_found;
  end

  // sweep requests
  // The enable copy has no reset, so a receiver reset is never taken for an
  // enable, and a rise seen during a reset waits for its end.
  assign start = state == IDLE && pending && !rst && enabled && !use_deskew;

  always_ff @(posedge clk) begin
    enable_last <= enabled;

    if (use_deskew || !enabled) begin
      pending <= 1'b0;
    end else begin
      if (start) pending <= 1'b0;
      if (enabled && !enable_last) pending <= 1'b1;
      if (sweep_request || missing_frame) pending <= 1'b1;
      if (rst && state != IDLE) pending <= 1'b1;
    end
  end

  // a host frame of lines without an aligned row, or without a row while sweeping
  assign missing_frame = state == IDLE && line_end && missing_lines + 12'd1 >= host_rows;
  assign restart = state == SWEEP && (phase_lost || (line_end && !(capture_valid && row_present)
                && missing_lines + 12'd1 >= host_rows));

  // Pair 7's phase pattern, seen within a word of the line phase: the match
  // of the line phase search fell on line clock 4, and the sweep moves the
  // pair by at most two bit slots. Rows that return with another line phase
  // put pixel words there, on which pair 7 never shows the pattern.
  always_ff @(posedge clk) begin
    if (line_clock == '0) phase_seen <= 1'b0;
    else if (line_clock >= 10'd3 && line_clock <= 10'd5 && phase_match) phase_seen <= 1'b1;

    if (state != SWEEP || (advance && phase_seen)) phase_misses <= '0;
    else if (advance) phase_misses <= phase_misses + 6'd1;
  end

  assign phase_lost = advance && !phase_seen && phase_misses == PHASE_MISS_LINES - 6'd1;

  // search state
  always_ff @(posedge clk) begin
    line_clock <= line_end ? '0 : line_clock + 10'd1;

    case (state)
      IDLE: begin
        if (rst || !enabled || use_deskew || row_aligned) begin
          line_clock <= '0;
          missing_lines <= '0;
        end else if (line_end) begin
          missing_lines <= missing_frame ? '0 : missing_lines + 12'd1;
        end

        if (start) begin
          state <= ACQUIRE;
          acquire_index <= '0;
          watch_count <= '0;
        end
      end

      ACQUIRE: begin
        if (settled) begin
          watch_count <= watch_count + 10'd1;
          if (phase_match) begin
            // capture then starts four words before this one in every line
            line_clock <= 10'd5;
            missing_lines <= '0;
            tap <= '0;
            state <= SWEEP;
          end else if (watch_count == 10'(WATCH_CYCLES - 1)) begin
            watch_count <= '0;
            acquire_index <= acquire_index + 2'd1;
          end
        end
      end

      SWEEP: begin
        if (advance) begin
          finish_step <= '0;
          if (tap == 7'd127) state <= FINISH;
          else tap <= tap + 7'd1;
        end

        if (line_end) missing_lines <= capture_valid && row_present ? '0 : missing_lines + 12'd1;

        // the line phase may have moved
        if (restart) begin
          missing_lines <= '0;
          acquire_index <= '0;
          watch_count <= '0;
          state <= ACQUIRE;
        end
      end

      default: begin
        finish_step <= finish_step + 6'd1;
        if (commit) begin
          failed <= bounded != '1;
          sweeps <= sweeps + 8'd1;
          line_clock <= '0;
          missing_lines <= '0;
          state <= IDLE;
        end
      end
    endcase

    if (state != IDLE && (rst || !enabled || use_deskew)) state <= IDLE;
  end

  // one pair per step, first for the periods and then for the placement
  assign select_index = finish_step < PLACE_FIRST ? finish_step[2:0] : finish_step[2:0] - PLACE_FIRST[2:0];

  always_ff @(posedge clk) begin
    selected <= select_index;
    selected_start <= pair_start[select_index];
    selected_width <= pair_width[select_index];
    selected_next_valid <= pair_next_valid[select_index];
    selected_next <= pair_next[select_index];
    selected_previous_valid <= pair_previous_valid[select_index];
    selected_previous <= pair_previous[select_index];
  end

  // period: the window and the band above it, else the band below it
  always_ff @(posedge clk) begin
    period_valid <= selected_width != '0 && (selected_next_valid || selected_previous_valid);
    if (selected_next_valid) period <= selected_next - selected_start;
    else period <= selected_start + selected_width - 7'd1 - selected_previous;
  end

  // bit width: mean period, rounded to nearest, or the nominal bit
  assign remainder_shifted = {remainder, quotient[9]};

  always_ff @(posedge clk) begin
    if (finish_step <= SUM_LAST) begin
      if (finish_step < SUM_FIRST) begin
        period_sum <= '0;
        period_count <= '0;
      end else if (period_valid) begin
        period_sum <= period_sum + 10'(period);
        period_count <= period_count + 4'd1;
      end
    end else if (finish_step == DIVIDE_STEP) begin
      quotient <= period_sum + 10'(period_count[3:1]);
      remainder <= '0;
    end else if (finish_step < WIDTH_STEP) begin
      if (remainder_shifted >= 5'(period_count)) begin
        remainder <= 4'(remainder_shifted - 5'(period_count));
        quotient <= {quotient[8:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[3:0];
        quotient <= {quotient[8:0], 1'b0};
      end
    end else if (finish_step == WIDTH_STEP) begin
      bit_width <= period_count == '0 ? NOMINAL_BIT : quotient[6:0];
    end
  end

  // placement from one edge, on the side of the longer run
  // On a pair without a window the previous field holds the end of the run
  // from tap 0 and the next field the start of the run to tap 127.
  always_ff @(posedge clk) begin
    span_index <= selected;
    span_lower <= 8'(selected_previous) + 8'(selected_next) >= 8'd127;
    span_low_end <= selected_previous;
    span_high_start <= selected_next;
    span <= $signed({3'd0, bit_width}) + $signed({3'd0, selected_previous}) + 10'sd1
          - $signed({3'd0, selected_next});
  end

  assign half_span = (span - 10'sd1) >>> 1;
  assign low_end_signed = $signed({3'd0, span_low_end});
  assign high_start_signed = $signed({3'd0, span_high_start});

  always_comb begin
    if (span_lower) begin
      placed = low_end_signed - span + 10'sd1 + half_span;
      if (placed < 10'sd0) placed = '0;
      else if (placed > low_end_signed) placed = low_end_signed;
      placed_width = span_low_end + 7'd1;
    end else begin
      placed = high_start_signed + half_span;
      if (placed < high_start_signed) placed = high_start_signed;
      else if (placed > 10'sd127) placed = 10'sd127;
      placed_width = 7'(8'd128 - 8'(span_high_start));
    end
  end

  // status record, held for HOLD_CYCLES after every change
  always_comb begin
    next_status.taps = kept;
    next_status.widths = widths;
    next_status.found = found;
    next_status.sweeps = sweeps;
    next_status.update_toggle = status.update_toggle;
    // A sweep that waits for the end of a reset or follows the running one
    // reads as running, so the count never advances with phase 0 or 2 before it.
    if (use_deskew) next_status.phase = 2'd3;
    else if (state != IDLE || pending) next_status.phase = 2'd1;
    else if (failed) next_status.phase = 2'd2;
    else next_status.phase = 2'd0;

    changed_status = next_status;
    changed_status.update_toggle = !status.update_toggle;
  end

  always_ff @(posedge clk) begin
    if (hold != '0) begin
      hold <= hold - 4'd1;
    end else if (next_status != status) begin
      status <= changed_status;
      hold <= 4'(HOLD_CYCLES - 1);
    end
  end

endmodule
