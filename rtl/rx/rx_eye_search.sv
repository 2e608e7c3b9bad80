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

  // A sampler that returns the neighbouring bit on both sides of an edge
  // leaves a short run at the old position inside the edge, which must not
  // win over a real eye.
  localparam logic [6:0] MIN_WIDTH = 7'd16;

  // window of seven words per pair, then scanned one bit per clock
  localparam int WINDOW_BITS = 49;
  localparam logic [9:0] CAPTURE_LAST = 10'd6;
  localparam logic [9:0] SCAN_FIRST = 10'd7;
  localparam logic [9:0] SCAN_END = SCAN_FIRST + 10'(WINDOW_BITS);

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
    word = '0;
    pair7_history = '0;
    capture_valid = 1'b0;
    row_present = 1'b0;
    status = {{8{INITIAL_TAP}}, 56'd0, 8'd0, 2'd0, 8'd0, 1'b0};
    hold = '0;
  end

  // requested taps
  always_comb begin
    case (state)
      ACQUIRE: taps = {acquire_index, 5'd0, 49'd0};
      SWEEP:   taps = {8{tap}};
      default: taps = kept;
    endcase
  end

  assign sweeping = state != IDLE;

  // delays settled on the requested taps
  // The delay driver sees a tap change a cycle late, so the count restarts
  // in the cycle of the change.
  assign settled = steady == 4'(SETTLE_CYCLES);
  assign taps_change = start || finish || restart || advance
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
    assign passed = done && preceded;
    assign run_width = tap - run_start;

    always_ff @(posedge clk) begin
      if (state == ACQUIRE) begin
        run_open <= 1'b0;
        best_width <= '0;
      end else if (advance && !(run_open && passed && run_first == run_position)) begin
        if (run_open && run_bounded && run_width >= MIN_WIDTH && run_width > best_width) begin
          best_start <= run_start;
          best_width <= run_width;
        end
        run_open <= passed;
        run_bounded <= tap != '0;
        run_start <= tap;
        run_position <= run_first;
      end

      if (finish) begin
        if (best_width != '0) kept_tap <= best_start + ((best_width - 7'd1) >> 1);
        kept_width <= best_width;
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
  assign restart = state == SWEEP && line_end && !(capture_valid && row_present)
                && missing_lines + 12'd1 >= host_rows;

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
        failed <= bounded != '1;
        sweeps <= sweeps + 8'd1;
        line_clock <= '0;
        missing_lines <= '0;
        state <= IDLE;
      end
    endcase

    if (state != IDLE && (rst || !enabled || use_deskew)) state <= IDLE;
  end

  // status record, held for HOLD_CYCLES after every change
  always_comb begin
    next_status.taps = kept;
    next_status.widths = widths;
    next_status.found = found;
    next_status.sweeps = sweeps;
    next_status.update_toggle = status.update_toggle;
    if (use_deskew) next_status.phase = 2'd3;
    else if (state != IDLE) next_status.phase = 2'd1;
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
