`timescale 1ns / 1ps

module panel_test_tb;
  import bridge_pkg::*;

  string bad;
  int errors = 0;
  int point_checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 20) $fatal(1, "panel_test_tb stopped after %0d errors", errors);
  endtask

  initial if (!$value$plusargs("bad=%s", bad)) bad = "";

  // 71.28 MHz pix_clk
  real pix_half = 7.0146;
  logic clk = 1'b0;

  always #(pix_half) clk = !clk;

  // short frames of full-width lines
  localparam int H_TOTAL = 720;
  localparam int H_ACTIVE = 640;
  localparam int H_SYNC_START = 660;
  localparam int H_SYNC_END = 680;
  localparam int LINES = 8;
  localparam int MAX_LINES = 66;
  localparam int MAX_FRAMES = 48;

  // DE, HS and VS reach the unit this many cycles after the panel timing,
  // the datapath's latency, while frame_start comes from the timing itself
  localparam int TRAVEL = 34;

  localparam logic [3:0] PATTERN = 4'hC;
  localparam logic [3:0] PATTERN_COLOR = 4'hD;
  localparam logic [3:0] FRAME_SIGNATURE = 4'hE;

  logic rst = 1'b1;
  logic enable = 1'b1;
  logic video = 1'b1;
  logic frame_start;
  logic [11:0] v_active = 12'(LINES);
  test_request_t request = {1'b0, FRAME_SIGNATURE, 24'd0};
  logic [12:0] lens_cx_halves = 13'd1279;
  logic [12:0] lens_cy_halves = 13'd1023;
  logic de = 1'b0;
  logic hs = 1'b0;
  logic vs = 1'b0;
  logic [23:0] video_0 = '0;
  logic [23:0] video_1 = '0;
  logic [23:0] pixel_0;
  logic [23:0] pixel_1;
  logic [51:0] sent_word = '0;
  logic [31:0] read_word;

  panel_test dut (
    .clk,
    .rst,
    .enable,
    .video,
    .frame_start,
    .v_active,
    .request,
    .lens_cx_halves,
    .lens_cy_halves,
    .de,
    .vs,
    .video_0,
    .video_1,
    .pixel_0,
    .pixel_1,
    .sent_pixels(sent_word[47:0]),
    .sent_de(sent_word[49]),
    .read_word
  );

  // the transmitter's input word register, DE, HS and VS in bits 49 to 51
  always @(posedge clk) begin
    if (rst) sent_word <= '0;
    else sent_word <= {vs, hs, de, 1'b0, pixel_1, pixel_0};
  end

  // panel timing
  logic go = 1'b0;
  int panel_frame = 0;
  int panel_line = 0;
  int panel_h = 0;
  int geometry [MAX_FRAMES];
  int cut_after [MAX_FRAMES];
  bit without_vs [MAX_FRAMES];
  logic [TRAVEL-1:0] de_delay = '0;
  logic [TRAVEL-1:0] hs_delay = '0;
  logic [TRAVEL-1:0] vs_delay = '0;
  logic timing_start = 1'b0;
  logic extra_start = 1'b0;
  logic [31:0] noise = 32'h1234_5678;

  assign frame_start = timing_start || extra_start;

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  initial begin
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      geometry[frame] = LINES;
      cut_after[frame] = 0;
      without_vs[frame] = 1'b0;
    end
  end

  // A cut frame jumps from its last sent line to the VS line, as a relock
  // does. Video changes in every cycle.
  initial begin
    int frame;
    int lines;
    int total;
    frame = 0;
    wait (go);
    forever begin
      frame++;
      lines = geometry[frame];
      total = lines + 4;
      for (int line = 0; line < total; line++) begin
        if (cut_after[frame] == 0 || line < cut_after[frame] || line > lines) begin
          for (int h = 0; h < H_TOTAL; h++) begin
            @(negedge clk);
            de = de_delay[TRAVEL-1];
            hs = hs_delay[TRAVEL-1];
            vs = vs_delay[TRAVEL-1];
            de_delay = {de_delay[TRAVEL-2:0], line < lines && h < H_ACTIVE};
            hs_delay = {hs_delay[TRAVEL-2:0], h >= H_SYNC_START && h < H_SYNC_END};
            vs_delay = {vs_delay[TRAVEL-2:0], !without_vs[frame] && line == lines + 1};
            timing_start = line == total - 2 && h == 0;
            noise = next_noise(noise);
            video_0 = noise[23:0];
            noise = next_noise(noise);
            video_1 = noise[23:0];
            if (bad == "unknown" && frame == 2 && line == 4) video_0 = 'x;
            panel_frame = frame;
            panel_line = line;
            panel_h = h;
          end
        end
      end
    end
  end

  // reference pixels
  function automatic logic [23:0] bar_color(input int x);
    case (x / 160)
      0: return 24'hFFFFFF;
      1: return 24'hFFFF00;
      2: return 24'h00FFFF;
      3: return 24'h00FF00;
      4: return 24'hFF00FF;
      5: return 24'hFF0000;
      6: return 24'h0000FF;
      default: return 24'h000000;
    endcase
  endfunction

  function automatic logic [23:0] pattern_pixel(input logic [2:0] mode, input logic [23:0] color, input int cx,
                                                input int cy, input int x, input int y);
    int gray;
    case (mode)
      3'd1: return color;
      3'd2: return bar_color(x);
      3'd3: begin
        if (x == cx || y == cy) return color ^ 24'hFFFFFF;
        if (x % 64 == 0 || y % 64 == 0) return color;
        return 24'h000000;
      end
      3'd4: begin
        gray = bad == "reference" ? x / 4 : x / 5;
        if (gray > 255) gray = 255;
        return {3{8'(gray)}};
      end
      default: return 24'h000000;
    endcase
  endfunction

  function automatic int lens_pixel(input logic [12:0] halves);
    return (int'(halves) + 1) / 2;
  endfunction

  // the unit's coordinates and frame copy, and every pixel against the reference
  int word = 0;
  int line = 0;
  logic line_open = 1'b0;
  logic [2:0] pattern_written = 3'd0;
  logic [23:0] color_written = 24'hFFFFFF;
  logic copy = 1'b0;
  logic copy_known = 1'b0;
  logic [2:0] frame_pattern = 3'd0;
  logic [23:0] frame_color = 24'h000000;
  int compared = 0;

  logic [23:0] captured [MAX_LINES][1280];
  logic [23:0] captured_video [MAX_LINES][1280];
  int captured_frame [MAX_LINES];

  initial for (int y = 0; y < MAX_LINES; y++) captured_frame[y] = 0;

  function automatic logic [23:0] expected_pixel(input logic [23:0] video_pixel, input int x);
    if (frame_pattern == 3'd0) return video ? video_pixel : 24'h000000;
    if (enable && !video) return 24'h000000;
    return pattern_pixel(frame_pattern, frame_color, lens_pixel(lens_cx_halves), lens_pixel(lens_cy_halves), x, line);
  endfunction

  always @(posedge clk) begin
    logic [23:0] got;
    logic [23:0] want;
    int x;

    if (rst) begin
      word = 0;
      line = 0;
      line_open = 1'b0;
      pattern_written = 3'd0;
      color_written = 24'hFFFFFF;
      copy = 1'b0;
      copy_known = 1'b0;
    end else begin
      if (de && (^{pixel_0, pixel_1}) === 1'bx) fail($sformatf("unknown pixel in word %0d of line %0d", word, line));

      // the frame's pixels are known once a copy has been taken
      if (de && copy_known) begin
        for (int half = 0; half < 2; half++) begin
          x = 2 * word + half;
          got = half == 0 ? pixel_0 : pixel_1;
          want = expected_pixel(half == 0 ? video_0 : video_1, x);
          compared++;
          if (got !== want)
            fail($sformatf("frame %0d mode %0d pixel (%0d, %0d) is %06x, expected %06x", panel_frame, frame_pattern,
                           x, line, got, want));
        end
      end

      if (de && line < MAX_LINES && word < H_ACTIVE) begin
        captured[line][2 * word] = pixel_0;
        captured[line][2 * word + 1] = pixel_1;
        captured_video[line][2 * word] = video_0;
        captured_video[line][2 * word + 1] = video_1;
        captured_frame[line] = panel_frame;
      end

      // copy one cycle after frame start, before this cycle's write
      if (copy) begin
        frame_pattern = pattern_written;
        frame_color = color_written;
        copy_known = 1'b1;
      end
      copy = frame_start;
      if (request.write && request.offset == PATTERN) pattern_written = request.data[2:0];
      if (request.write && request.offset == PATTERN_COLOR) color_written = request.data;

      // column and line from the traveling DE and VS
      if (vs) begin
        word = 0;
        line = 0;
      end else if (de) begin
        word++;
      end else if (line_open) begin
        word = 0;
        line = line + 1 == int'(v_active) ? 0 : line + 1;
      end
      line_open = de && !vs;
    end
  end

  // CRC-32 of the host link's row check, bit 0 first
  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [47:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 48; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  function automatic logic [31:0] crc_start();
    return bad == "signature" ? 32'h0 : 32'hFFFFFFFF;
  endfunction

  // signature of the words entering the transmitter, and FRAME_SIGNATURE as read
  longint cycle = 0;
  logic [31:0] crc = 32'hFFFFFFFF;
  int sent_lines = 0;
  logic sent_open = 1'b0;
  longint last_word_cycle = 0;
  logic [31:0] pending_value [4];
  longint pending_cycle [4];
  int pending_head = 0;
  int pending_tail = 0;
  logic [31:0] signature = 32'h0;
  int signature_delay = -1;
  int signed_frames = 0;
  int read_compares = 0;
  int since_reset = 0;
  logic [3:0] offset_last = FRAME_SIGNATURE;
  logic [3:0] offset_before = FRAME_SIGNATURE;

  task automatic sign(input logic [31:0] value);
    pending_value[pending_tail % 4] = value;
    pending_cycle[pending_tail % 4] = last_word_cycle;
    pending_tail++;
    signed_frames++;
  endtask

  always @(posedge clk) begin
    logic steady;

    cycle++;
    steady = offset_last == FRAME_SIGNATURE && offset_before == FRAME_SIGNATURE;

    if (rst) begin
      crc = crc_start();
      sent_lines = 0;
      sent_open = 1'b0;
      pending_head = pending_tail;
      if (bad != "reset_signature") signature = 32'h0;
      since_reset = 0;
    end else begin
      since_reset++;

      // a frame is signed when its lines 0 to V_ACTIVE-1 follow a boundary
      if (sent_word[51]) begin
        if (bad == "cut" && sent_lines != 0) sign(~crc);
        crc = crc_start();
        sent_lines = 0;
      end
      if (sent_word[49]) begin
        crc = crc_word(crc, sent_word[47:0]);
        last_word_cycle = cycle;
      end else if (sent_open) begin
        sent_lines++;
        if (sent_lines == int'(v_active)) begin
          sign(~crc);
          crc = crc_start();
          sent_lines = 0;
        end
      end
      sent_open = sent_word[49];

      // The delay from the last word to the register is not given, so the
      // first signed frame measures it and every later frame must keep it.
      if (pending_head != pending_tail) begin
        if (signature_delay < 0) begin
          if (steady && read_word === pending_value[pending_head % 4] && cycle > pending_cycle[pending_head % 4]) begin
            signature_delay = int'(cycle - pending_cycle[pending_head % 4]);
            signature = pending_value[pending_head % 4];
            pending_head++;
          end else if (cycle - pending_cycle[pending_head % 4] > 16) begin
            fail($sformatf("FRAME_SIGNATURE not 0x%08x within 16 cycles of the frame's last word",
                           pending_value[pending_head % 4]));
            signature_delay = 16;
            signature = pending_value[pending_head % 4];
            pending_head++;
          end
        end else if (cycle - pending_cycle[pending_head % 4] >= longint'(signature_delay)) begin
          signature = pending_value[pending_head % 4];
          pending_head++;
        end
      end

      if (steady && since_reset > 2) begin
        read_compares++;
        if ((^read_word) === 1'bx) fail("unknown read word");
        else if (read_word !== signature)
          fail($sformatf("FRAME_SIGNATURE reads 0x%08x, expected 0x%08x", read_word, signature));
      end
    end

    offset_before = offset_last;
    offset_last = request.offset;
  end

  // register access and waits, each starting 1 ns after a falling edge
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic wait_at(input int frame, input int line_wanted, input int h);
    do next_cycle();
    while (!(panel_frame == frame && panel_line == line_wanted && panel_h == h));
  endtask

  task automatic write_register(input logic [3:0] offset, input logic [23:0] data);
    request.write = 1'b1;
    request.offset = offset;
    request.data = data;
    next_cycle();
    request.write = 1'b0;
    request.offset = FRAME_SIGNATURE;
  endtask

  task automatic read_check(input logic [3:0] offset, input logic [31:0] expected, input string what);
    request.offset = offset;
    repeat (3) next_cycle();
    point_checks++;
    if (read_word !== expected)
      fail($sformatf("%s: offset 0x3%1h reads 0x%08x, expected 0x%08x", what, offset, read_word, expected));
    next_cycle();
    if (read_word !== expected) fail($sformatf("%s: offset 0x3%1h read not steady", what, offset));
    request.offset = FRAME_SIGNATURE;
  endtask

  task automatic expect_pixel(input int frame, input int y, input int x, input logic [23:0] value, input string what);
    point_checks++;
    if (captured_frame[y] != frame)
      fail($sformatf("%s: line %0d of frame %0d was not received", what, y, frame));
    else if (captured[y][x] !== value)
      fail($sformatf("%s: frame %0d pixel (%0d, %0d) is %06x, expected %06x", what, frame, x, y, captured[y][x], value));
  endtask

  task automatic set_lens(input int frame, input logic [12:0] cx_halves, input logic [12:0] cy_halves);
    // the active lens center changes with the frame parameters, at the copy
    wait_at(frame, geometry[frame] + 2, 2);
    lens_cx_halves = cx_halves;
    lens_cy_halves = cy_halves;
  endtask

  // the frame's pixel at column 192 while it is shown, in the gate frames
  function automatic logic [23:0] shown_at_192(input int mode);
    case (mode)
      1, 3: return 24'h0F0F0F;
      2: return 24'hFFFF00;
      4: return 24'h262626;
      default: return bad == "black" ? 24'h0F0F0F : 24'h000000;
    endcase
  endfunction

  localparam logic [23:0] COLOR = 24'h123456;
  localparam logic [23:0] CROSS = 24'hEDCBA9;

  initial begin
    logic [31:0] self_test;

    // bench CRC against the CRC-32 of "123456789012"
    self_test = ~crc_word(crc_word(crc_start(), 48'h363534333231), 48'h323130393837);
    point_checks++;
    if (self_test !== 32'h5D34EB96) fail($sformatf("bench CRC of \"123456789012\" is 0x%08x", self_test));

    // reset values
    repeat (8) next_cycle();
    rst = 1'b0;
    next_cycle();
    read_check(PATTERN, bad == "read" ? 32'h1 : 32'h0, "PATTERN after reset");
    read_check(PATTERN_COLOR, 32'h00FFFFFF, "PATTERN_COLOR after reset");
    read_check(FRAME_SIGNATURE, 32'h0, "FRAME_SIGNATURE after reset");

    // frame 1 is cut, frame 2 is the first complete one
    cut_after[1] = 3;
    go = 1'b1;
    wait_at(1, 11, 100);
    read_check(FRAME_SIGNATURE, 32'h0, "FRAME_SIGNATURE before the first complete frame");

    // mode 0, video as it comes
    wait_at(2, 2, 300);
    write_register(PATTERN, 24'h000001);
    read_check(PATTERN, 32'h1, "PATTERN as written, before its copy");
    wait_at(3, 0, 0);
    expect_pixel(2, 4, 10, bad == "video" ? 24'h000000 : captured_video[4][10], "mode 0 sends video");
    expect_pixel(2, 7, 1279, captured_video[7][1279], "mode 0 sends video");
    if (signed_frames != 1) fail($sformatf("%0d frames signed after the first complete frame", signed_frames));

    // mode 1 in the reset color, then in COLOR
    wait_at(3, 2, 300);
    write_register(PATTERN_COLOR, COLOR);
    write_register(PATTERN, 24'hFFFFF9);
    read_check(PATTERN, 32'h1, "PATTERN bits above 2:0 read 0");
    read_check(PATTERN_COLOR, {8'd0, COLOR}, "PATTERN_COLOR as written");
    wait_at(4, 0, 0);
    expect_pixel(3, 0, 0, 24'hFFFFFF, "mode 1 in the reset PATTERN_COLOR");
    expect_pixel(3, 7, 1279, 24'hFFFFFF, "mode 1 in the reset PATTERN_COLOR");

    wait_at(4, 2, 300);
    write_register(PATTERN, 24'h000002);
    wait_at(5, 0, 0);
    expect_pixel(4, 2, 641, bad == "solid" ? 24'hFFFFFF : COLOR, "mode 1 in PATTERN_COLOR");
    expect_pixel(4, 7, 0, COLOR, "mode 1 in PATTERN_COLOR");

    // mode 2, bars of 160 columns
    wait_at(5, 2, 300);
    write_register(PATTERN, 24'h000004);
    wait_at(6, 0, 0);
    expect_pixel(5, 0, 0, 24'hFFFFFF, "bar 0");
    expect_pixel(5, 0, 159, 24'hFFFFFF, "bar 0 ends at column 159");
    expect_pixel(5, 0, 160, bad == "bar" ? 24'hFFFFFF : 24'hFFFF00, "bar 1 starts at column 160");
    expect_pixel(5, 7, 159, 24'hFFFFFF, "bar 0 on the last line");
    expect_pixel(5, 7, 160, 24'hFFFF00, "bar 1 on the last line");
    expect_pixel(5, 3, 319, 24'hFFFF00, "bar 1 ends at column 319");
    expect_pixel(5, 3, 320, 24'h00FFFF, "bar 2");
    expect_pixel(5, 3, 479, 24'h00FFFF, "bar 2 ends at column 479");
    expect_pixel(5, 3, 480, 24'h00FF00, "bar 3");
    expect_pixel(5, 3, 640, 24'hFF00FF, "bar 4");
    expect_pixel(5, 3, 800, 24'hFF0000, "bar 5");
    expect_pixel(5, 3, 960, 24'h0000FF, "bar 6");
    expect_pixel(5, 3, 1119, 24'h0000FF, "bar 6 ends at column 1119");
    expect_pixel(5, 3, 1120, 24'h000000, "bar 7");
    expect_pixel(5, 3, 1279, 24'h000000, "bar 7 at the last column");

    // mode 4, ramp of five columns per code
    wait_at(6, 2, 300);
    write_register(PATTERN, 24'h000003);
    set_lens(6, 13'd1279, 13'd5);
    wait_at(7, 0, 0);
    expect_pixel(6, 0, 0, 24'h000000, "ramp at column 0");
    expect_pixel(6, 0, 4, 24'h000000, "ramp at column 4");
    expect_pixel(6, 0, 5, bad == "ramp" ? 24'h000000 : 24'h010101, "ramp steps at column 5");
    expect_pixel(6, 5, 9, 24'h010101, "ramp at column 9");
    expect_pixel(6, 5, 10, 24'h020202, "ramp at column 10");
    expect_pixel(6, 5, 639, 24'h7F7F7F, "ramp at column 639");
    expect_pixel(6, 5, 1274, 24'hFEFEFE, "ramp at column 1274");
    expect_pixel(6, 5, 1275, 24'hFFFFFF, "ramp reaches 255 at column 1275");
    expect_pixel(6, 7, 1279, 24'hFFFFFF, "ramp at column 1279");

    // mode 3 at lens center 640, 3: grid every 64, cross in the complement
    set_lens(7, 13'd1278, 13'd4);
    wait_at(8, 0, 0);
    expect_pixel(7, 1, 0, COLOR, "grid column 0");
    expect_pixel(7, 1, 64, bad == "grid" ? 24'h000000 : COLOR, "grid column 64");
    expect_pixel(7, 1, 1216, COLOR, "grid column 1216");
    expect_pixel(7, 1, 63, 24'h000000, "black beside grid column 64");
    expect_pixel(7, 1, 65, 24'h000000, "black beside grid column 64");
    expect_pixel(7, 1, 1279, 24'h000000, "black at the last column");
    expect_pixel(7, 0, 100, COLOR, "grid line 0");
    expect_pixel(7, 2, 100, 24'h000000, "black between grid lines");
    expect_pixel(7, 1, 640, bad == "cross" ? COLOR : CROSS, "cross column 640 over a grid column");
    expect_pixel(7, 0, 640, CROSS, "cross column on grid line 0");
    expect_pixel(7, 7, 640, CROSS, "cross column on the last line");
    expect_pixel(7, 3, 100, CROSS, "cross line 3");
    expect_pixel(7, 3, 0, CROSS, "cross line over grid column 0");
    expect_pixel(7, 3, 1279, CROSS, "cross line at the last column");
    expect_pixel(7, 1, 639, 24'h000000, "black beside the cross column");
    expect_pixel(7, 1, 641, 24'h000000, "black beside the cross column");
    expect_pixel(7, 4, 100, 24'h000000, "black beside the cross line");

    // lens center 639.0 to 639.49 and 2.0 to 2.49 round down
    set_lens(8, 13'd1277, 13'd6);
    wait_at(9, 0, 0);
    expect_pixel(8, 1, 639, CROSS, "cross column 639");
    expect_pixel(8, 1, 640, COLOR, "grid column 640 without the cross");
    expect_pixel(8, 1, 638, 24'h000000, "black beside the cross column");
    expect_pixel(8, 2, 100, CROSS, "cross line 2");
    expect_pixel(8, 3, 100, 24'h000000, "black beside the cross line");

    // 638.5 and 3.0 round to 639 and 3, halves up
    set_lens(9, 13'd8191, 13'd8191);
    wait_at(10, 0, 0);
    expect_pixel(9, 1, 638, bad == "rounding" ? CROSS : 24'h000000, "638.5 rounds up");
    expect_pixel(9, 1, 639, CROSS, "638.5 rounds up to cross column 639");
    expect_pixel(9, 3, 100, CROSS, "cross line 3");
    expect_pixel(9, 2, 100, 24'h000000, "black beside the cross line");

    // centers outside the panel, also at 2688 and 1027, which are 640 and 3 in 11 and 10 bits
    set_lens(10, 13'd5375, 13'd2053);
    wait_at(11, 0, 0);
    expect_pixel(10, 1, 640, bad == "outside" ? CROSS : COLOR, "no cross column at center 4096");
    expect_pixel(10, 3, 100, 24'h000000, "no cross line at center 4096");
    expect_pixel(10, 0, 0, COLOR, "grid with the center outside");
    expect_pixel(10, 5, 1279, 24'h000000, "black with the center outside");
    set_lens(11, 13'd0, 13'd1);
    wait_at(12, 0, 0);
    expect_pixel(11, 1, 640, COLOR, "no cross column at center 2688");
    expect_pixel(11, 3, 640, COLOR, "no cross at center 2688, 1027");
    expect_pixel(11, 3, 100, 24'h000000, "no cross line at center 1027");

    // centers 0 and 0.5, which rounds to 1
    set_lens(12, 13'd2559, 13'd15);
    wait_at(13, 0, 0);
    expect_pixel(12, 0, 0, CROSS, "cross column 0");
    expect_pixel(12, 5, 0, CROSS, "cross column 0");
    expect_pixel(12, 1, 0, CROSS, "cross column 0 on cross line 1");
    expect_pixel(12, 1, 100, CROSS, "0.5 rounds up to cross line 1");
    expect_pixel(12, 0, 100, COLOR, "grid line 0 without the cross");
    expect_pixel(12, 2, 64, COLOR, "grid column 64");
    expect_pixel(12, 2, 1, 24'h000000, "black beside the cross column");

    // centers 1280 and 8, just outside
    geometry[14] = 66;
    wait_at(13, 10, 2);
    v_active = 12'd66;
    lens_cx_halves = 13'd1279;
    lens_cy_halves = 13'd129;
    wait_at(14, 0, 0);
    expect_pixel(13, 2, 1279, 24'h000000, "no cross column at center 1280");
    expect_pixel(13, 2, 1216, COLOR, "grid column 1216");
    expect_pixel(13, 7, 100, 24'h000000, "no cross line at center 8");
    expect_pixel(13, 3, 640, COLOR, "grid column 640 without the cross");

    // 66 lines: grid line 64 and cross line 65
    wait_at(14, 2, 300);
    write_register(PATTERN, 24'h000001);
    wait_at(14, 68, 2);
    v_active = 12'(LINES);
    lens_cx_halves = 13'd1279;
    lens_cy_halves = 13'd5;
    wait_at(15, 0, 0);
    expect_pixel(14, 64, 100, bad == "grid" ? 24'h000000 : COLOR, "grid line 64");
    expect_pixel(14, 63, 100, 24'h000000, "black above grid line 64");
    expect_pixel(14, 65, 100, CROSS, "cross line 65");
    expect_pixel(14, 30, 640, CROSS, "cross column 640");
    expect_pixel(14, 30, 64, COLOR, "grid column 64");
    expect_pixel(14, 30, 65, 24'h000000, "black beside grid column 64");

    // a write in the frame-start cycle is taken by that frame, one a cycle later by the next
    wait_at(15, 10, 0);
    write_register(PATTERN_COLOR, 24'hABCDEF);
    wait_at(16, 0, 0);
    expect_pixel(15, 0, 0, COLOR, "mode 1 in PATTERN_COLOR");
    wait_at(16, 10, 1);
    write_register(PATTERN_COLOR, 24'h0F0F0F);
    read_check(PATTERN_COLOR, 32'h000F0F0F, "PATTERN_COLOR as written, after the copy");
    wait_at(17, 0, 0);
    expect_pixel(16, 0, 0, 24'hABCDEF, "PATTERN_COLOR written in the frame-start cycle");
    wait_at(17, 10, 0);
    write_register(PATTERN, 24'h000002);
    wait_at(18, 0, 0);
    expect_pixel(17, 0, 0, bad == "copy" ? 24'h0F0F0F : 24'hABCDEF,
                 "PATTERN_COLOR written a cycle after frame start waits a frame");
    wait_at(18, 10, 1);
    write_register(PATTERN, 24'h000004);
    read_check(PATTERN, 32'h4, "PATTERN as written, after the copy");
    wait_at(19, 0, 0);
    expect_pixel(18, 0, 160, 24'hFFFF00, "PATTERN written in the frame-start cycle");
    wait_at(20, 0, 0);
    expect_pixel(19, 0, 160, bad == "copy" ? 24'h202020 : 24'hFFFF00,
                 "PATTERN written a cycle after frame start waits a frame");
    wait_at(20, 2, 300);
    write_register(PATTERN, 24'h000000);
    wait_at(21, 0, 0);
    expect_pixel(20, 0, 5, 24'h010101, "PATTERN taken a frame late");

    // gate in every mode: lines 0 to 2 disabled, with video set for words
    // 300 and 301 of line 2, lines 3 to 5 enabled not UP, line 6 UP from word 96
    for (int mode = 0; mode < 8; mode++) begin
      int frame;
      frame = 21 + mode;
      wait_at(frame, 0, TRAVEL);
      enable = 1'b0;
      video = 1'b0;
      wait_at(frame, 2, TRAVEL + 300);
      video = 1'b1;
      next_cycle();
      next_cycle();
      video = 1'b0;
      wait_at(frame, 2, 400);
      write_register(PATTERN, mode == 7 ? 24'h000003 : 24'(mode + 1));
      wait_at(frame, 3, TRAVEL);
      enable = 1'b1;
      wait_at(frame, 6, TRAVEL + 96);
      video = 1'b1;
      wait_at(frame + 1, 0, 0);
      if (mode == 0) begin
        expect_pixel(frame, 1, 192, 24'h000000, "mode 0 black while disabled");
        expect_pixel(frame, 2, 600, captured_video[2][600], "mode 0 sends video while UP");
        expect_pixel(frame, 2, 603, captured_video[2][603], "mode 0 sends video while UP");
        expect_pixel(frame, 2, 604, 24'h000000, "mode 0 black while disabled");
        expect_pixel(frame, 4, 192, 24'h000000, "mode 0 black while not UP");
        expect_pixel(frame, 6, 191, 24'h000000, "mode 0 black while not UP");
        expect_pixel(frame, 6, 192, captured_video[6][192], "mode 0 sends video from the pixel that is UP");
        expect_pixel(frame, 7, 192, captured_video[7][192], "mode 0 sends video while UP");
      end else begin
        expect_pixel(frame, 1, 192, shown_at_192(mode), $sformatf("mode %0d shown while disabled", mode));
        expect_pixel(frame, 2, 600, pattern_pixel(3'(mode), 24'h0F0F0F, 640, 3, 600, 2),
                     $sformatf("mode %0d shown while disabled", mode));
        expect_pixel(frame, 4, 192, bad == "gate" ? shown_at_192(mode) : 24'h000000,
                     $sformatf("mode %0d black while enabled and not UP", mode));
        expect_pixel(frame, 6, 191, 24'h000000, $sformatf("mode %0d black while enabled and not UP", mode));
        expect_pixel(frame, 6, 192, shown_at_192(mode), $sformatf("mode %0d shown from the pixel that is UP", mode));
        expect_pixel(frame, 7, 192, shown_at_192(mode), $sformatf("mode %0d shown while UP", mode));
      end
    end

    // mode 3 without VS: the line count wraps after V_ACTIVE lines and both frames are signed
    without_vs[29] = 1'b1;
    without_vs[30] = 1'b1;
    wait_at(30, 0, 0);
    expect_pixel(29, 3, 100, 24'h0F0F0F ^ 24'hFFFFFF, "cross line 3 after a frame without VS");
    wait_at(31, 0, 0);
    expect_pixel(30, 3, 100, bad == "line" ? 24'h000000 : 24'hF0F0F0, "cross line 3 after a frame without VS");
    expect_pixel(30, 4, 100, 24'h000000, "black beside the cross line");

    // writes to FRAME_SIGNATURE and to the other offsets of the group change nothing
    wait_at(31, 2, 300);
    write_register(FRAME_SIGNATURE, 24'hABCDEF);
    write_register(4'h0, 24'h000005);
    write_register(4'hB, 24'h000002);
    write_register(4'hF, 24'h000004);
    read_check(PATTERN, 32'h3, "PATTERN after writes to other offsets");
    read_check(PATTERN_COLOR, 32'h000F0F0F, "PATTERN_COLOR after writes to other offsets");
    read_check(FRAME_SIGNATURE, signature, "FRAME_SIGNATURE after a write to it");
    wait_at(32, 0, 0);
    expect_pixel(31, 3, 100, 24'hF0F0F0, "mode 3 after writes to other offsets");

    // pix_clk reset between lines 3 and 4, then a frame start before line 4
    wait_at(32, 3, 700);
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;
    read_check(PATTERN, 32'h0, "PATTERN after a reset in mid-frame");
    read_check(PATTERN_COLOR, 32'h00FFFFFF, "PATTERN_COLOR after a reset in mid-frame");
    read_check(FRAME_SIGNATURE, 32'h0, "FRAME_SIGNATURE after a reset in mid-frame");
    wait_at(32, 4, 0);
    write_register(PATTERN, 24'h000003);
    write_register(PATTERN_COLOR, 24'h00FF00);
    extra_start = 1'b1;
    next_cycle();
    extra_start = 1'b0;
    wait_at(33, 0, 0);
    expect_pixel(32, 0, 100, 24'h00FF00, "grid line 0 at the first line after a reset");
    expect_pixel(32, 1, 100, 24'h000000, "black on line 1 after a reset");
    expect_pixel(32, 3, 100, bad == "line" ? 24'h000000 : 24'hFF00FF, "cross line 3 counted from the reset");
    read_check(FRAME_SIGNATURE, 32'h0, "FRAME_SIGNATURE before the first complete frame after a reset");

    // frame 33 is signed, the cut frame 34 is not, frame 35 is
    cut_after[34] = 5;
    wait_at(34, 0, 0);
    expect_pixel(33, 3, 100, 24'hFF00FF, "cross line 3");
    if (signature == 32'h0) fail("no signature after the first complete frame after a reset");
    wait_at(34, 11, 100);
    read_check(FRAME_SIGNATURE, signature, "FRAME_SIGNATURE kept over a cut frame");
    wait_at(36, 0, 0);

    $display("%0d pixels compared, %0d point checks, %0d frames signed, %0d signature reads",
             compared, point_checks, signed_frames, read_compares);
    $display("FRAME_SIGNATURE reads a new value %0d cycles after the frame's last word is in sent_word",
             signature_delay);
    if (signed_frames != 32) fail($sformatf("%0d frames signed, expected 32", signed_frames));
    if (errors != 0) $fatal(1, "panel_test_tb FAILED with %0d errors", errors);
    $display("panel_test_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "ERROR panel_test_tb timed out");
  end

endmodule
