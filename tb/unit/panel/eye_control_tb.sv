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
  logic saturation_flag_0 = 1'b0;
  logic saturation_flag_1 = 1'b0;
  logic [10:0] counter_clear = '0;
  logic [1:0] global_rules = '0;
  logic status_clear = 1'b0;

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
  logic [10:0][31:0] counters;
  logic [6:0] param_status;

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
  logic watch = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    row_load_last <= row_load;
    if (rst) begin
      settled <= 1'b0;
      active_run <= 0;
    end
    else if (frame_start) settled <= 1'b1;

    if (!rst && watch) begin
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
                                       setup_row, frame_start, render_pose, video, state, receiver_up, counters,
                                       param_status}) === 1'bx))
      fail("unknown output after reset");
  end

  // value rules E0 to E3 in whole numbers, so the relock line keeps its sign
  function automatic logic [3:0] eye_rules(input timing_regs_t values, input logic [11:0] lead_value);
    int relock;
    relock = int'(values.v_total) - int'(lead_value) + 1;
    eye_rules[0] = lead_value < 48 || lead_value > 51;
    eye_rules[1] = int'(values.v_active) + int'(lead_value) + 1 >= int'(values.host_rows);
    eye_rules[2] = int'(values.v_active) > relock;
    eye_rules[3] = int'(values.v_sync_start) < relock;
  endfunction

  // Live bits once their inputs have held for four edges. The tasks below
  // change some inputs on a clock edge, so the targeted checks hold the
  // tighter bound of three edges.
  logic [$bits(timing_regs_t) + 13:0] rule_inputs = '0;
  int rule_edges = 0;
  int live_checks = 0;

  always @(posedge clk) begin
    if ({timing, lead, global_rules} !== rule_inputs) rule_edges <= 1;
    else if (rule_edges < 1000) rule_edges <= rule_edges + 1;
    rule_inputs <= {timing, lead, global_rules};
    if (reset_seen && rule_edges >= 4 && {timing, lead, global_rules} === rule_inputs) begin
      live_checks++;
      if (param_status[5:0] !== {global_rules, eye_rules(timing, lead)})
        fail($sformatf("live rule bits %06b, expected %06b", param_status[5:0],
                       {global_rules, eye_rules(timing, lead)}));
    end
  end

  // sticky bit against its rule in every cycle, the rules ignored for the
  // three cycles after a reset in which they settle
  logic sticky = 1'b0;
  logic [2:0] rules_settled = '0;
  int sticky_checks = 0;

  always @(posedge clk) begin
    if (reset_seen) begin
      sticky_checks++;
      if (param_status[6] !== sticky) fail($sformatf("sticky bit %b, expected %b", param_status[6], sticky));
    end
    rules_settled <= rst ? 3'b000 : {rules_settled[1:0], 1'b1};
    if (rst) sticky <= 1'b0;
    else if (enable && rules_settled[2] && param_status[5:0] != '0) sticky <= 1'b1;
    else if (status_clear) sticky <= 1'b0;
  end

  // tasks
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

  // one setting of the rule inputs, changed between edges and read three edges later
  int rule_settings = 0;
  logic [5:0] rules_seen_set = '0;
  logic [5:0] rules_seen_clear = '0;

  task automatic rule_case(input timing_regs_t values, input logic [11:0] lead_value,
                           input logic [1:0] global_value, input string what);
    logic [5:0] expected;
    @(negedge clk);
    timing = values;
    lead = lead_value;
    global_rules = global_value;
    repeat (3) @(posedge clk);
    @(negedge clk);
    expected = {global_value, eye_rules(values, lead_value)};
    rule_settings++;
    rules_seen_set |= expected;
    rules_seen_clear |= ~expected;
    if (param_status[5:0] !== expected)
      fail($sformatf("%s: rule bits %06b three cycles after the change, expected %06b", what,
                     param_status[5:0], expected));
  endtask

  function automatic timing_regs_t legal_timing();
    timing_regs_t values;
    values = timing;
    values.h_total = 12'd720;
    values.h_active = 12'd640;
    values.h_sync_start = 12'd660;
    values.h_sync_end = 12'd680;
    values.v_total = 12'd1100;
    values.v_active = 12'd1024;
    values.v_sync_start = 12'd1080;
    values.v_sync_end = 12'd1084;
    values.host_rows = 12'd1088;
    return values;
  endfunction

  task automatic expect_sticky(input logic value, input string what);
    if (param_status[6] !== value) fail($sformatf("%s: sticky bit %b, expected %b", what, param_status[6], value));
  endtask

  task automatic clear_sticky();
    @(negedge clk);
    status_clear = 1'b1;
    @(negedge clk);
    status_clear = 1'b0;
  endtask

  int downs;
  int shown_before;
  realtime loss;
  timing_regs_t legal;
  timing_regs_t values;
  logic [31:0] saturation_top [5] = '{32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                       32'hFFFF_FFFF};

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
      counter_clear = 11'b11;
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
      force dut.counter[1].count = 32'hFFFF_FFFD;
      @(negedge clk);
      release dut.counter[1].count;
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

    // offset saturations, both lanes of valid video samples
    begin
      int expected;
      int dropped;
      @(negedge clk);
      counter_clear[10] = 1'b1;
      @(negedge clk);
      counter_clear[10] = 1'b0;
      expect_counter(10, 0, "offset saturations cleared");
      expected = 0;
      dropped = 0;
      for (int i = 0; i < 400; i++) begin
        flag_valid = $urandom % 4 != 0;
        saturation_flag_0 = $urandom % 2 == 0;
        saturation_flag_1 = $urandom % 3 == 0;
        strip_flag_0 = $urandom % 2 == 0;
        if (video && flag_valid) expected += int'(saturation_flag_0) + int'(saturation_flag_1);
        else dropped += int'(saturation_flag_0) + int'(saturation_flag_1);
        @(negedge clk);
      end
      flag_valid = 1'b0;
      @(negedge clk);
      expect_counter(10, expected, "offset saturations");
      if (dropped == 0 || expected == 0) fail("offset saturation flags not exercised");

      // other clears leave it, its own clear wins over an increment
      counter_clear = 11'h3FF;
      @(negedge clk);
      counter_clear = '0;
      expect_counter(10, expected, "offset saturations after the other clears");
      flag_valid = 1'b1;
      saturation_flag_0 = 1'b1;
      saturation_flag_1 = 1'b1;
      counter_clear[10] = 1'b1;
      @(negedge clk);
      counter_clear[10] = 1'b0;
      flag_valid = 1'b0;
      @(negedge clk);
      expect_counter(10, 0, "offset saturation clear with increment");

      // steps of one and two up to the top, which holds
      force dut.counter[10].count = 32'hFFFF_FFFC;
      @(negedge clk);
      release dut.counter[10].count;
      flag_valid = 1'b1;
      foreach (saturation_top[step]) begin
        saturation_flag_0 = 1'b1;
        saturation_flag_1 = step == 2 || step == 4;
        @(negedge clk);
        if (counters[10] != saturation_top[step])
          fail($sformatf("offset saturations %08x after step %0d, expected %08x", counters[10], step,
                         saturation_top[step]));
      end
      flag_valid = 1'b0;
      saturation_flag_0 = 1'b0;
      saturation_flag_1 = 1'b0;
      counter_clear[10] = 1'b1;
      @(negedge clk);
      counter_clear[10] = 1'b0;
    end

    // disable
    enable = 1'b0;
    wait_cycles(3);
    if (state !== DOWN || rx_enable) fail("disabled eye not down");

    // a disabled eye counts no samples
    @(negedge clk);
    counter_clear = 11'h403;
    @(negedge clk);
    counter_clear = '0;
    flag_valid = 1'b1;
    strip_flag_0 = 1'b1;
    saturation_flag_0 = 1'b1;
    saturation_flag_1 = 1'b1;
    wait_cycles(100);
    @(negedge clk);
    flag_valid = 1'b0;
    strip_flag_0 = 1'b0;
    saturation_flag_0 = 1'b0;
    saturation_flag_1 = 1'b0;
    expect_counter(0, 0, "strip clamps while disabled");
    expect_counter(10, 0, "offset saturations while disabled");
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

    // Value rules and the sticky bit. The short frames break E0, so the
    // enabled eye has kept its sticky bit set since reset.
    expect_sticky(1'b1, "after the short frames");
    @(negedge clk);
    watch = 1'b0;
    legal = legal_timing();
    rule_case(legal, 12'd50, 2'b00, "reset values");
    wait_cycles(100);
    @(negedge clk);
    expect_sticky(1'b1, "held after the rules hold again");
    clear_sticky();
    expect_sticky(1'b0, "cleared by a write");

    // boundaries, each rule alone, with the eye disabled
    enable = 1'b0;
    rule_case(legal, 12'd47, 2'b00, "LEAD 47");
    rule_case(legal, 12'd48, 2'b00, "LEAD 48");
    rule_case(legal, 12'd51, 2'b00, "LEAD 51");
    rule_case(legal, 12'd52, 2'b00, "LEAD 52");
    values = legal;
    values.host_rows = 12'd1075;
    rule_case(values, 12'd50, 2'b00, "V_ACTIVE + LEAD + 1 at HOST_ROWS");
    values.host_rows = 12'd1076;
    rule_case(values, 12'd50, 2'b00, "V_ACTIVE + LEAD + 1 below HOST_ROWS");
    values = legal;
    values.host_rows = 12'd1200;
    values.v_active = 12'd1051;
    rule_case(values, 12'd50, 2'b00, "V_ACTIVE at V_TOTAL - LEAD + 1");
    values.v_active = 12'd1052;
    rule_case(values, 12'd50, 2'b00, "V_ACTIVE above V_TOTAL - LEAD + 1");
    values = legal;
    values.v_total = 12'd1073;
    rule_case(values, 12'd50, 2'b00, "V_TOTAL with the relock line at V_ACTIVE");
    values.v_total = 12'd1072;
    rule_case(values, 12'd50, 2'b00, "V_TOTAL with the relock line below V_ACTIVE");
    values = legal;
    values.v_sync_start = 12'd1051;
    rule_case(values, 12'd50, 2'b00, "V_SYNC_START at V_TOTAL - LEAD + 1");
    values.v_sync_start = 12'd1050;
    rule_case(values, 12'd50, 2'b00, "V_SYNC_START below V_TOTAL - LEAD + 1");
    rule_case(legal, 12'd50, 2'b01, "G0 as the eye takes it");
    rule_case(legal, 12'd50, 2'b10, "G1 as the eye takes it");

    // a relock line at zero and below zero, and the widest values
    values = legal;
    values.v_total = 12'd49;
    values.v_active = 12'd0;
    values.v_sync_start = 12'd0;
    rule_case(values, 12'd50, 2'b00, "relock line at zero");
    values.v_total = 12'd48;
    rule_case(values, 12'd50, 2'b00, "relock line below zero");
    values = legal;
    rule_case(values, 12'd4095, 2'b00, "LEAD 4095");
    rule_case(values, 12'd0, 2'b00, "LEAD 0");
    values.v_active = 12'd4095;
    values.host_rows = 12'd4095;
    values.v_total = 12'd4095;
    values.v_sync_start = 12'd4095;
    rule_case(values, 12'd4095, 2'b11, "every field at its top");
    if (rules_seen_set != '1 || rules_seen_clear != '1)
      fail($sformatf("rule bits seen set %06b and clear %06b", rules_seen_set, rules_seen_clear));

    // random settings around every boundary
    for (int i = 0; i < 3000; i++) begin
      logic [11:0] lead_value;
      int relock;
      values = legal;
      lead_value = $urandom % 3 == 0 ? 12'($urandom) : 12'(46 + $urandom % 8);
      values.v_total = 12'($urandom);
      values.v_active = 12'($urandom);
      values.host_rows = 12'($urandom);
      values.v_sync_start = 12'($urandom);
      relock = int'(values.v_total) - int'(lead_value) + 1;
      case ($urandom % 4)
        0: values.host_rows = 12'(int'(values.v_active) + int'(lead_value) + int'($urandom % 3));
        1: values.v_active = 12'(relock - 1 + int'($urandom % 3));
        2: values.v_sync_start = 12'(relock - 1 + int'($urandom % 3));
        default: ;
      endcase
      rule_case(values, lead_value, 2'($urandom), $sformatf("random setting %0d", i));
    end
    @(negedge clk);
    expect_sticky(1'b0, "rules broken on a disabled eye");

    // each rule alone sets the bit of an enabled eye, which keeps it
    for (int rule = 0; rule < 6; rule++) begin
      logic [11:0] lead_value;
      logic [1:0] global_value;
      values = legal;
      lead_value = 12'd50;
      global_value = 2'b00;
      case (rule)
        0: lead_value = 12'd52;
        1: values.host_rows = 12'd1075;
        2: values.v_active = 12'd1052;
        3: values.v_sync_start = 12'd1050;
        default: global_value = 2'(rule - 3);
      endcase
      if (rule == 2) values.host_rows = 12'd1200;
      rule_case(values, lead_value, global_value, $sformatf("rule %0d alone", rule));
      @(negedge clk);
      enable = 1'b1;
      @(negedge clk);
      enable = 1'b0;
      expect_sticky(1'b1, $sformatf("one enabled cycle with rule %0d broken", rule));
      rule_case(legal, 12'd50, 2'b00, "rules restored");
      wait_cycles(20);
      @(negedge clk);
      expect_sticky(1'b1, $sformatf("rule %0d restored", rule));
      clear_sticky();
      expect_sticky(1'b0, $sformatf("cleared after rule %0d", rule));
    end

    // a clear in the last broken cycle loses to the set
    enable = 1'b1;
    rule_case(legal, 12'd47, 2'b00, "LEAD broken on an enabled eye");
    clear_sticky();
    expect_sticky(1'b1, "clear while the rule is broken");
    @(negedge clk);
    lead = 12'd50;
    status_clear = 1'b1;
    @(negedge clk);
    status_clear = 1'b0;
    if (param_status[0] !== 1'b0) fail("E0 still set one cycle after LEAD 50");
    expect_sticky(1'b1, "clear in the last broken cycle");
    clear_sticky();
    expect_sticky(1'b0, "clear once the rule holds");
    @(negedge clk);
    global_rules = 2'b10;
    for (int wait_count = 0; wait_count < 4 && param_status[5] !== 1'b1; wait_count++) @(negedge clk);
    global_rules = 2'b00;
    status_clear = 1'b1;
    @(negedge clk);
    status_clear = 1'b0;
    expect_sticky(1'b1, "clear in the last cycle of G1 in the eye");
    clear_sticky();
    expect_sticky(1'b0, "clear after G1");

    // reset clears it, even on an enabled eye whose rule is broken
    rule_case(legal, 12'd47, 2'b00, "LEAD broken before a reset");
    expect_sticky(1'b1, "before the reset");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    expect_sticky(1'b0, "in reset with a rule broken");
    lead = 12'd50;
    wait_cycles(5);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(20);
    @(negedge clk);
    expect_sticky(1'b0, "after the reset");
    $display("%0d rule settings, %0d live and %0d sticky checks", rule_settings, live_checks, sticky_checks);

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
