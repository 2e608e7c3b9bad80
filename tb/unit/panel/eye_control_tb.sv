`timescale 1ns / 1ps

module eye_control_tb;
  import bridge_pkg::*;

  // short frames
  localparam int H_TOTAL = 48;
  localparam int H_ACTIVE = 32;
  localparam int V_TOTAL = 40;
  localparam int V_ACTIVE = 24;
  localparam int LEAD = 8;
  localparam int HOST_ROWS = 34;
  localparam int HOST_TOTAL = 40;
  localparam int HOST_LINE = 48;
  localparam int WATCHDOG_ROW = 60;
  localparam int WATCHDOG_FRAME = 348;

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] UP = 2'd2;

  string bad;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 20) $fatal(1, "eye_control_tb stopped after %0d errors", errors);
  endtask

  // clocks, the host about 0.2 % slow
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  real rx_half = 5.01;

  always #5 clk = !clk;
  always #(rx_half) rx_clk = !rx_clk;

  logic rst = 1'b1;
  timing_regs_t timing;
  logic [11:0] lead = 12'(LEAD);
  logic enable = 1'b1;

  // host model
  logic host_run = 1'b0;
  logic hold_rows = 1'b0;
  logic restart_request = 1'b0;
  int host_line = HOST_TOTAL - 1;
  int host_cycle = 0;
  logic [11:0] count_binary = 12'd4000;
  logic [11:0] row_count_gray = 12'd4000 ^ (12'd4000 >> 1);
  logic [127:0] mailbox_quat = '0;
  logic [11:0] mailbox_c0 = '0;
  logic mailbox_toggle = 1'b0;
  logic link_up = 1'b0;
  logic crc_error_toggle = 1'b0;
  logic sequence_error_toggle = 1'b0;
  logic align_lost_toggle = 1'b0;
  int host_frames = 0;
  realtime last_row_time = 0;

  always @(posedge rx_clk) begin
    if (restart_request) begin
      // row 0 of a new frame completes in two cycles
      host_line <= 0;
      host_cycle <= HOST_LINE - 2;
      restart_request <= 1'b0;
    end else if (host_run) begin
      if (host_cycle == HOST_LINE - 1) begin
        host_cycle <= 0;
        if (host_line < HOST_ROWS && !hold_rows) begin
          if (host_line == 0) begin
            host_frames <= host_frames + 1;
            mailbox_c0 <= count_binary;
            mailbox_quat <= {32'(host_frames + 4), 32'(host_frames + 3), 32'(host_frames + 2), 32'(host_frames + 1)};
            mailbox_toggle <= !mailbox_toggle;
          end
          count_binary <= count_binary + 12'd1;
          last_row_time <= $realtime;
        end
        host_line <= host_line == HOST_TOTAL - 1 ? 0 : host_line + 1;
      end else begin
        host_cycle <= host_cycle + 1;
      end
    end
    row_count_gray <= count_binary ^ (count_binary >> 1);
  end

  // datapath flags
  logic flag_valid = 1'b0;
  logic strip_flag_0 = 1'b0;
  logic strip_flag_1 = 1'b0;
  logic image_flag_0 = 1'b0;
  logic image_flag_1 = 1'b0;
  logic [9:0] counter_clear = '0;

  logic rx_enable;
  logic row_load;
  logic [10:0] row_index;
  logic [11:0] row_n;
  logic active;
  logic de;
  logic hs;
  logic vs;
  logic setup_req;
  logic [10:0] setup_row;
  logic frame_start;
  quat_t render_pose;
  logic video;
  logic [1:0] state;
  logic receiver_up;
  logic [9:0][31:0] counters;

  eye_control dut (.*);

  initial begin
    timing.h_total = 12'(H_TOTAL);
    timing.h_active = 12'(H_ACTIVE);
    timing.h_sync_start = 12'd36;
    timing.h_sync_end = 12'd40;
    timing.v_total = 12'(V_TOTAL);
    timing.v_active = 12'(V_ACTIVE);
    timing.v_sync_start = 12'd34;
    timing.v_sync_end = 12'd37;
    timing.host_rows = 12'(HOST_ROWS);
    timing.watchdog_row = 16'(WATCHDOG_ROW);
    timing.watchdog_frame = 16'(WATCHDOG_FRAME);
  end

  // monitor
  longint cycle = 0;
  longint last_setup_cycle = -1;
  int last_setup_row = -1;
  longint last_frame_start = -1;
  longint last_row0 = -1;
  longint event_cycle = -1;
  int event_line = -1;
  logic row_load_last = 1'b0;
  int active_run = 0;
  logic check_band = 1'b1;
  int band_checks = 0;
  int band_low = 99;
  int band_high = -99;
  logic settled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    row_load_last <= row_load;
    if (rst) begin
      settled <= 1'b0;
      active_run <= 0;
    end
    else if (frame_start) settled <= 1'b1;

    if (!rst) begin
      if (row_load && active) fail("row_load during an active cycle");
      if (row_load_last && !active) fail("active does not follow row_load by one cycle");
      if (de !== active) fail("de differs from active");

      if (active) active_run <= active_run + 1;
      else begin
        if (active_run != 0 && active_run != H_ACTIVE) fail($sformatf("active run of %0d cycles", active_run));
        active_run <= 0;
      end

      if (setup_req) begin
        last_setup_cycle <= cycle;
        last_setup_row <= int'(setup_row);
      end
      if (frame_start) last_frame_start <= cycle;

      if (row_load && settled) begin
        if (last_setup_row != int'(row_index) || cycle - last_setup_cycle != H_TOTAL - 1)
          fail($sformatf("row %0d loaded without its setup request one line before", row_index));
        if (row_index == 0) begin
          if (cycle - last_frame_start != 2 * H_TOTAL - 1)
            fail($sformatf("frame start %0d cycles before row 0", cycle - last_frame_start));
          last_row0 <= cycle;
        end
      end

      // lock band, checked on every row that is shown
      if (row_load_last && video && check_band) begin
        band_checks <= band_checks + 1;
        if (int'(row_n) - int'(row_index) - LEAD < band_low) band_low <= int'(row_n) - int'(row_index) - LEAD;
        if (int'(row_n) - int'(row_index) - LEAD > band_high) band_high <= int'(row_n) - int'(row_index) - LEAD;
        if (int'(row_n) < int'(row_index) + LEAD - 1 || int'(row_n) > int'(row_index) + LEAD + 1)
          fail($sformatf("row %0d starts with n = %0d", row_index, row_n));
      end

      if (dut.event_accept) begin
        event_cycle <= cycle;
        event_line <= int'(dut.line_count);
      end
    end
  end

  // four-state: no unknown output once reset has been seen, by
  // reduction because $isunknown misreads wide concatenations in Icarus
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && (^({rx_enable, row_load, row_index, row_n, active, de, hs, vs, setup_req,
                                       setup_row, frame_start, render_pose, video, state, receiver_up, counters}) === 1'bx))
      fail("unknown output after reset");
  end

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_state(input logic [1:0] wanted, input int limit, input string what);
    int waited = 0;
    while (state !== wanted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (state !== wanted) fail($sformatf("%s: state %0d after %0d cycles", what, state, limit));
  endtask

  task automatic wait_row0();
    @(posedge clk);
    while (!(row_load && row_index == 0)) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic expect_black(input realtime from, input string what);
    realtime limit;
    limit = from + 2 * H_TOTAL * 10.0;
    while ($realtime < limit && video) @(posedge clk);
    if (video) fail($sformatf("%s: still video two lines after the loss", what));
    else $display("%0t %s: black %0.2f lines after the loss", $time, what, ($realtime - from) / (H_TOTAL * 10.0));
  endtask

  task automatic expect_counter(input int index, input int value, input string what);
    if (counters[index] != 32'(value))
      fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, counters[index], value));
  endtask

  // relock with E seen at a chosen panel line
  task automatic relock_at(input int line, input string what);
    int shown;
    longint e_cycle;
    shown = int'(counters[8]);
    host_run = 1'b0;
    link_up = 1'b1;
    wait_cycles(10);
    while (!(int'(dut.line_count) == line && dut.h_count == 12'd2)) @(posedge clk);
    @(negedge rx_clk);
    restart_request = 1'b1;
    host_run = 1'b1;
    wait_state(ARMED, 2 * H_TOTAL, {what, " arming"});
    e_cycle = event_cycle;
    if (event_line != line) fail($sformatf("%s: E seen in line %0d", what, event_line));
    wait_row0();
    if (state !== UP) fail($sformatf("%s: row 0 after E not shown", what));
    if (cycle - e_cycle < (LEAD - 1) * H_TOTAL || cycle - e_cycle > LEAD * H_TOTAL + 2)
      fail($sformatf("%s: row 0 starts %0d cycles after E", what, cycle - e_cycle));
    else
      $display("%0t %s: E in line %0d, row 0 shown %0.2f lines later", $time, what, line,
               real'(cycle - e_cycle) / H_TOTAL);
    expect_counter(8, shown + 1, what);
  endtask

  task automatic run_frames(input int count);
    repeat (count) wait_row0();
  endtask

  int downs;
  int shown_before;
  realtime loss;

  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if ($value$plusargs("rx_half=%f", rx_half)) $display("host half period %0.4f ns", rx_half);
    if (bad == "lead") lead = 12'(LEAD + 2);
    if (bad == "watchdog") timing.watchdog_row = 16'(3 * H_TOTAL);
    if (bad == "unknown") lead = 'x;

    wait_cycles(8);
    rst = 1'b0;
    wait_cycles(4);
    expect_counter(7, 0, "after reset");
    if (!rx_enable) fail("rx_enable low while enabled");

    // lock from power-up
    link_up = 1'b1;
    host_run = 1'b1;
    wait_state(ARMED, 2 * HOST_TOTAL * HOST_LINE, "first lock");
    wait_row0();
    if (state !== UP) fail("first row 0 after E not shown");
    run_frames(6);
    if (counters[8] != 7) fail($sformatf("frames shown %0d after seven frames", counters[8]));
    if (counters[7] != 0) fail("link down while locked");
    if (render_pose.w == 0) fail("render pose not taken");
    $display("%0t locked, %0d rows checked", $time, band_checks);

    // relock at early, middle and late panel phases
    for (int phase = 0; phase < 3; phase++) begin
      int line;
      line = phase == 0 ? 3 : phase == 1 ? 15 : V_TOTAL - 4;
      downs = int'(counters[7]);
      wait_cycles(H_TOTAL * 7 + 13 * phase);
      link_up = 1'b0;
      loss = $realtime;
      expect_black(loss, "link pulled");
      wait_state(DOWN, 4, "link pulled");
      expect_counter(7, downs + 1, "link pulled");
      expect_counter(9, phase + 1, "link pulled");
      wait_cycles(H_TOTAL * 30);
      relock_at(line, $sformatf("relock at line %0d", line));
      run_frames(2);
    end

    // schedule check: a longer lead leaves the rows short
    shown_before = int'(counters[8]);
    wait_cycles(H_TOTAL * 5);
    check_band = 1'b0;
    lead = 12'(LEAD + 3);
    @(posedge clk);
    while (!row_load) @(posedge clk);
    wait_cycles(2);
    if (state !== DOWN) fail("schedule miss not taken down");
    expect_counter(6, 1, "schedule miss");
    if (video) fail("video after schedule miss");
    wait_state(ARMED, 2 * V_TOTAL * H_TOTAL, "relock with the longer lead");
    wait_row0();
    if (state !== UP) fail("row 0 not shown with the longer lead");
    wait_cycles(2);
    while (!row_load) @(posedge clk);
    if (int'(row_n) < int'(row_index) + LEAD + 2) fail("longer lead not restored by the relock");
    run_frames(2);
    lead = 12'(LEAD);
    run_frames(2);
    check_band = 1'b1;
    run_frames(2);
    if (state !== UP) fail("down after the lead returned");

    // row watchdog inside a frame
    while (!(host_line == 10)) @(posedge clk);
    hold_rows = 1'b1;
    wait_cycles(4);
    loss = last_row_time;
    expect_black(loss, "rows stopped");
    expect_counter(5, 1, "rows stopped");
    if (($realtime - loss) / 10.0 < WATCHDOG_ROW || ($realtime - loss) / 10.0 > WATCHDOG_ROW + 10)
      fail($sformatf("row watchdog after %0.1f cycles", ($realtime - loss) / 10.0));
    wait_cycles(H_TOTAL * 20);
    hold_rows = 1'b0;
    relock_at(20, "relock after the row watchdog");
    run_frames(2);

    // frame watchdog: rows stop in the host blanking
    while (!(host_line == HOST_ROWS + 2)) @(posedge clk);
    host_run = 1'b0;
    loss = last_row_time;
    wait_state(DOWN, WATCHDOG_FRAME + 100, "frame watchdog");
    if (($realtime - loss) / 10.0 < WATCHDOG_FRAME || ($realtime - loss) / 10.0 > WATCHDOG_FRAME + 10)
      fail($sformatf("frame watchdog after %0.1f cycles", ($realtime - loss) / 10.0));
    expect_counter(5, 2, "frame watchdog");
    relock_at(8, "relock after the frame watchdog");
    run_frames(1);

    // receiver events
    for (int kind = 0; kind < 3; kind++) begin
      wait_cycles(H_TOTAL * 3);
      @(negedge rx_clk);
      case (kind)
        0: crc_error_toggle = !crc_error_toggle;
        1: sequence_error_toggle = !sequence_error_toggle;
        default: align_lost_toggle = !align_lost_toggle;
      endcase
      loss = $realtime;
      expect_black(loss, "receiver event");
      expect_counter(2 + kind, 1, "receiver event");
      wait_state(ARMED, 2 * V_TOTAL * H_TOTAL, "relock after receiver event");
      wait_row0();
      if (state !== UP) fail("row 0 not shown after receiver event");
    end

    // clamp counters only while video, clear wins over increment
    begin
      int expected;
      @(negedge clk);
      counter_clear = 10'b11;
      @(negedge clk);
      counter_clear = '0;
      expected = 0;
      for (int i = 0; i < 200; i++) begin
        flag_valid = 1'b1;
        strip_flag_0 = i[0];
        strip_flag_1 = i[1];
        image_flag_0 = 1'b1;
        if (video) expected += int'(i[0]) + int'(i[1]);
        @(negedge clk);
      end
      flag_valid = 1'b0;
      @(negedge clk);
      expect_counter(0, expected, "strip clamps");
      expect_counter(1, 200, "image clamps");
      flag_valid = 1'b1;
      strip_flag_0 = 1'b1;
      counter_clear[0] = 1'b1;
      @(negedge clk);
      counter_clear[0] = 1'b0;
      flag_valid = 1'b0;
      @(negedge clk);
      expect_counter(0, 0, "clear with increment");

      // saturation, from a preset near the top
      @(negedge clk);
      force dut.counters = {320'd0} | (320'hFFFF_FFFD << 32);
      @(negedge clk);
      release dut.counters;
      flag_valid = 1'b1;
      image_flag_0 = 1'b1;
      image_flag_1 = 1'b1;
      repeat (3) @(negedge clk);
      flag_valid = 1'b0;
      image_flag_1 = 1'b0;
      @(negedge clk);
      if (counters[1] != 32'hFFFF_FFFF) fail($sformatf("image clamps %08x, not saturated", counters[1]));
      counter_clear[1] = 1'b1;
      @(negedge clk);
      counter_clear[1] = 1'b0;
    end

    // disable
    enable = 1'b0;
    wait_cycles(3);
    if (state !== DOWN || rx_enable) fail("disabled eye not down");
    wait_cycles(V_TOTAL * H_TOTAL * 2);
    if (state !== DOWN) fail("disabled eye left down");
    enable = 1'b1;
    wait_state(UP, 3 * V_TOTAL * H_TOTAL, "enable again");

    // reset alone after an odd number of events
    @(negedge rx_clk);
    crc_error_toggle = !crc_error_toggle;
    wait_cycles(20);
    rst = 1'b1;
    @(negedge rx_clk);
    crc_error_toggle = !crc_error_toggle;
    wait_cycles(20);
    rst = 1'b0;
    wait_cycles(20);
    expect_counter(2, 0, "reset alone");
    expect_counter(9, 0, "reset alone");
    wait_state(UP, 3 * V_TOTAL * H_TOTAL, "lock after reset");
    expect_counter(2, 0, "after reset");
    run_frames(2);

    $display("%0d rows checked, n - v - LEAD from %0d to %0d", band_checks, band_low, band_high);
    if (errors != 0) $fatal(1, "eye_control_tb FAILED with %0d errors", errors);
    $display("eye_control_tb PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "eye_control_tb timed out");
  end

endmodule
