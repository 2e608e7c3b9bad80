`timescale 1ns / 1ps

module control_regs_tb;
  import bridge_pkg::*;

  string bad;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 20) $fatal(1, "control_regs_tb stopped after %0d errors", errors);
  endtask

  // 71.28 MHz pix_clk, SPI at 25 MHz unless told otherwise
  real pix_half = 7.0146;
  real sck_half = 20.0;
  logic clk = 1'b0;

  always #(pix_half) clk = !clk;

  logic rst = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_oe;
  timing_regs_t timing;
  logic [1:0] enable;
  logic [11:0] lead_left;
  logic [11:0] lead_right;
  logic [55:0] deskew_left;
  logic [55:0] deskew_right;
  eye_search_control_t search_control_left;
  eye_search_control_t search_control_right;
  eye_search_status_t search_status_left = '0;
  eye_search_status_t search_status_right = '0;
  logic frame_start_left;
  logic frame_start_right;
  logic frame_copy_left;
  logic frame_copy_right;
  quat_t render_pose_left = '{32'h11, 32'h12, 32'h13, 32'h14};
  quat_t render_pose_right = '{32'h21, 32'h22, 32'h23, 32'h24};
  eye_params_t params_left;
  eye_params_t params_right;
  logic [1:0] state_left = 2'd0;
  logic [1:0] state_right = 2'd0;
  logic link_up_left = 1'b0;
  logic link_up_right = 1'b1;
  logic [10:0][31:0] counters_left;
  logic [10:0][31:0] counters_right;
  logic [10:0] counter_clear_left;
  logic [10:0] counter_clear_right;
  logic [6:0] param_status_left = 7'b1_010101;
  logic [6:0] param_status_right = 7'b0_101010;
  logic status_clear_left;
  logic status_clear_right;
  logic static_saturated_left;
  logic static_saturated_right;
  logic [8:0] setup_worst;
  logic setup_worst_clear;
  logic [1:0] global_rules;
  logic gamma_we_left;
  logic gamma_we_right;
  logic [1:0] gamma_channel;
  logic [9:0] gamma_index;
  logic [7:0] gamma_data;
  test_request_t test_request_left;
  test_request_t test_request_right;
  logic [31:0] test_word_left = '0;
  logic [31:0] test_word_right = '0;

  control_regs dut (.*);

  // counter 0 of the left eye counts pix_clk cycles, so a read shows its sample cycle
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      counters_left[i] = i == 0 ? 32'(cycle) : 32'h0100_0000 + 32'(i);
      counters_right[i] = 32'h0200_0000 + 32'(i);
    end
  end

  // SETUP_WORST as the row setup gives it, or the pix_clk cycle
  logic [8:0] worst_value = '0;
  logic worst_follows_cycle = 1'b0;

  assign setup_worst = worst_follows_cycle ? 9'(cycle) : worst_value;

  // frame start, by hand or placed around a write to copy_address
  logic frame_start_manual = 1'b0;
  logic frame_start_right_manual = 1'b0;
  int copy_offset = 99;
  logic [14:0] copy_address = 15'h0108;
  logic write_next;
  logic write_now;
  logic write_last = 1'b0;

  assign write_next = dut.request_receive.sync.meta != dut.request_receive.sync.stable
                      && dut.request_write && dut.request_address == copy_address;
  assign write_now = dut.write_strobe && dut.request_address == copy_address;

  always @(posedge clk) write_last <= write_now;

  logic copy_hit;

  assign copy_hit = (copy_offset == -1 && write_next) || (copy_offset == 0 && write_now)
                    || (copy_offset == 1 && write_last);
  assign frame_start_left = frame_start_manual || (copy_hit && !copy_address[9]);
  assign frame_start_right = frame_start_right_manual || (copy_hit && copy_address[9]);

  function automatic plane_offsets_t offsets_of(input int red_x, input int red_y, input int blue_x, input int blue_y);
    plane_offsets_t value;
    value.red_x = 9'(red_x);
    value.red_y = 9'(red_y);
    value.blue_x = 9'(blue_x);
    value.blue_y = 9'(blue_y);
    return value;
  endfunction

  // receiver side of the eye search status, on its own clock
  real rx_half = 7.1740;
  logic rx_clk = 1'b0;

  always #(rx_half) rx_clk = !rx_clk;

  task automatic report_status(input int eye, input eye_search_status_t value);
    @(posedge rx_clk);
    #0.5;
    if (eye == 0) begin
      value.update_toggle = bad == "status" ? search_status_left.update_toggle : !search_status_left.update_toggle;
      search_status_left = value;
    end else begin
      value.update_toggle = bad == "status" ? search_status_right.update_toggle : !search_status_right.update_toggle;
      search_status_right = value;
    end
  endtask

  function automatic eye_search_status_t status_value(input int seed);
    eye_search_status_t value;
    logic [55:0] taps;
    logic [55:0] widths;
    for (int k = 0; k < 8; k++) begin
      taps[7 * k +: 7] = 7'(seed * 13 + k * 17 + 1);
      widths[7 * k +: 7] = 7'(seed * 5 + k * 3 + 9);
    end
    value.taps = taps;
    value.widths = widths;
    value.found = 8'(seed * 37 + 5);
    value.phase = 2'(seed);
    value.sweeps = 8'(seed * 29 + 3);
    value.update_toggle = 1'b0;
    return value;
  endfunction

  // EYE_STATUS, TAPS_LOW, TAPS_HIGH, then WIDTHS_LOW, WIDTHS_HIGH
  function automatic logic [159:0] status_words(input eye_search_status_t value);
    logic [159:0] words;
    logic [55:0] taps;
    logic [55:0] widths;
    taps = value.taps;
    widths = value.widths;
    words[159:128] = {8'd0, value.found, value.sweeps, 6'd0, value.phase};
    for (int k = 0; k < 4; k++) begin
      words[96 + 8 * k +: 8] = {1'b0, taps[7 * k +: 7]};
      words[64 + 8 * k +: 8] = {1'b0, taps[28 + 7 * k +: 7]};
      words[32 + 8 * k +: 8] = {1'b0, widths[7 * k +: 7]};
      words[8 * k +: 8] = {1'b0, widths[28 + 7 * k +: 7]};
    end
    return words;
  endfunction

  task automatic status_check(input int eye, input eye_search_status_t value, input string what);
    logic [159:0] words;
    words = status_words(value);
    read_check(15'(eye == 0 ? 16'h011D : 16'h021D), {words[159:64]}, 3, what);
    read_check(15'(eye == 0 ? 16'h0129 : 16'h0229), {words[63:0]}, 2, what);
  endtask

  // request timing: every request must take place 2 to 4 pix_clk cycles after its edge
  realtime request_edges[$];
  logic check_requests = 1'b1;
  longint read_sample_cycles[$];
  int requests_checked = 0;
  real request_low = 99.0;
  real request_high = 0.0;

  always @(posedge clk) begin
    if (dut.read_strobe) read_sample_cycles.push_back(cycle);
    if (dut.request_pulse && check_requests) begin
      if (request_edges.size() == 0) fail("request without an SPI edge");
      else begin
        real delay;
        delay = ($realtime - request_edges.pop_front()) / (2.0 * pix_half);
        requests_checked++;
        if (delay < request_low) request_low = delay;
        if (delay > request_high) request_high = delay;
        if (delay <= 2.0 || delay > 4.0) fail($sformatf("request %0.2f cycles after its edge", delay));
      end
    end
  end

  // holding register stability around every load by spi_sck
  realtime data_change = 0;
  realtime data_load = -1000;
  real margin_before = 1.0e9;
  real margin_after = 1.0e9;
  logic [31:0] data_seen = '0;

  always @(posedge clk) begin
    #0.01;
    if (dut.read_data !== data_seen) begin
      data_seen = dut.read_data;
      data_change = $realtime;
      if ($realtime - data_load < margin_after) margin_after = $realtime - data_load;
    end
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && dut.last_bit && (dut.phase == 2'd2 || (dut.phase == 2'd3 && dut.read_transfer))) begin
      data_load = $realtime;
      if ($realtime - data_change < margin_before) margin_before = $realtime - data_change;
    end
  end

  // four-state: no unknown output once reset has been seen, by
  // reduction because $isunknown misreads wide concatenations in Icarus
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && (^({spi_miso_oe, timing, enable, lead_left, lead_right, deskew_left,
                                       deskew_right, search_control_left, search_control_right, params_left, params_right, counter_clear_left,
                                       counter_clear_right, gamma_we_left, gamma_we_right, gamma_channel,
                                       gamma_index, gamma_data, status_clear_left, status_clear_right,
                                       static_saturated_left, static_saturated_right, setup_worst_clear,
                                       global_rules}) === 1'bx))
      fail("unknown output after reset");
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && (^(spi_miso) === 1'bx)) fail("unknown miso");
  end

  // SPI controller
  logic [7:0] status_byte;
  logic [31:0] read_words[$];
  int cut_after = -1;

  task automatic spi_bit(input logic value, output logic sampled, input logic request);
    spi_mosi = value;
    #(sck_half);
    sampled = spi_miso;
    spi_sck = 1'b1;
    if (request) request_edges.push_back($realtime);
    #(sck_half);
    spi_sck = 1'b0;
  endtask

  // word lists are packed, first word leftmost
  function automatic logic [31:0] word_of(input logic [1023:0] words, input int count, input int index);
    return words[(count - 1 - index) * 32 +: 32];
  endfunction

  task automatic spi_transfer(input logic read, input logic [14:0] address,
                              input logic [1023:0] words, input int count);
    logic [7:0] header[3];
    logic sampled;
    int bit_number;
    logic [31:0] word;
    if (bad == "mosi" && !read) address[0] = !address[0];
    header[0] = {read, address[14:8]};
    header[1] = address[7:0];
    header[2] = 8'h00;
    read_words = {};
    bit_number = 0;

    spi_cs_n = 1'b0;
    #(1);
    if (!spi_miso_oe) fail("miso not driven in a transfer");
    #(sck_half - 1);
    for (int b = 0; b < (read ? 3 : 2); b++) begin
      for (int i = 7; i >= 0; i--) begin
        spi_bit(header[b][i], sampled, read && bit_number == 15);
        if (b == 0) status_byte[i] = sampled;
        else if (sampled !== 1'b0) fail("miso not zero in a header byte");
        bit_number++;
      end
    end
    for (int w = 0; w < count; w++) begin
      word = read ? 32'd0 : word_of(words, count, w);
      for (int i = 31; i >= 0; i--) begin
        if (cut_after == bit_number) begin
          #(sck_half);
          spi_cs_n = 1'b1;
          #(4 * sck_half);
          return;
        end
        spi_bit(word[i], sampled, read ? i == 31 : i == 0);
        word[i] = sampled;
        bit_number++;
      end
      if (read) read_words.push_back(word);
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    #(1);
    if (spi_miso_oe) fail("miso driven outside a transfer");
    #(4 * sck_half);
  endtask

  task automatic write_words(input logic [14:0] address, input logic [1023:0] words, input int count);
    spi_transfer(1'b0, address, words, count);
  endtask

  task automatic write_word(input logic [14:0] address, input logic [31:0] value);
    write_words(address, {992'd0, value}, 1);
  endtask

  task automatic read_check(input logic [14:0] address, input logic [1023:0] expected, input int count,
                            input string what);
    spi_transfer(1'b1, address, '0, count);
    for (int i = 0; i < count; i++) begin
      if (read_words[i] !== word_of(expected, count, i))
        fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, address + 15'(i), read_words[i],
                       word_of(expected, count, i)));
    end
  endtask

  function automatic logic [31:0] read_value(input int index);
    return read_words[index];
  endfunction

  task automatic settle();
    repeat (8) @(posedge clk);
  endtask

  task automatic eye_frame_start(input int eye);
    @(negedge clk);
    if (eye == 0) frame_start_manual = 1'b1;
    else frame_start_right_manual = 1'b1;
    @(negedge clk);
    frame_start_manual = 1'b0;
    frame_start_right_manual = 1'b0;
    @(negedge clk);
  endtask

  task automatic frame_start_pulse();
    eye_frame_start(0);
  endtask

  // LENS_CX, LENS_CY, RED_SCALE, BLUE_SCALE as they reach the row setup
  typedef logic [75:0] chroma_t;

  localparam chroma_t CHROMA_RESET = {24'h27_F800, 24'h1F_F800, 14'd0, 14'd0};

  function automatic chroma_t chroma_of(input int eye);
    eye_params_t params;
    params = eye == 0 ? params_left : params_right;
    return {params.lens_cx, params.lens_cy, params.red_scale, params.blue_scale};
  endfunction

  // LENS_CX for register 0, BLUE_SCALE for register 3
  function automatic logic [23:0] chroma_field(input int eye, input int register);
    chroma_t value;
    value = chroma_of(eye);
    return register == 0 ? value[75:52] : 24'(value[13:0]);
  endfunction

  function automatic logic [127:0] chroma_words(input chroma_t value);
    return {8'd0, value[75:52], 8'd0, value[51:28], 18'd0, value[27:14], 18'd0, value[13:0]};
  endfunction

  function automatic logic [14:0] eye_base(input int eye);
    return eye == 0 ? 15'h0100 : 15'h0200;
  endfunction

  task automatic chroma_check(input int eye, input chroma_t expected, input string what);
    if (chroma_of(eye) !== expected)
      fail($sformatf("%s: %s eye lens and scales 0x%019x, expected 0x%019x", what, eye == 0 ? "left" : "right",
                     chroma_of(eye), expected));
  endtask

  // release pix_clk reset so that the next request pulse falls in the first
  // cycle out of reset, which the loop sees one edge before the pulse
  task automatic release_at_request();
    @(posedge clk);
    while (dut.request_receive.sync.meta == dut.request_receive.sync.stable) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    #0.01;
    if (dut.request_pulse !== 1'b1) fail("request not in the first cycle after reset");
  endtask

  // start w x y z, then end w x y z
  logic [255:0] pose_a = {32'h4000_0001, 32'h0000_1002, 32'h0000_1003, 32'h0000_1004,
                          32'h4000_0005, 32'h0000_1006, 32'h0000_1007, 32'h0000_1008};
  logic [255:0] pose_b = {32'h3FFF_0011, 32'hFFFF_2012, 32'h0000_2013, 32'hFFFF_2014,
                          32'h3FFF_0015, 32'h0000_2016, 32'hFFFF_2017, 32'h0000_2018};

  task automatic expect_active(input logic [255:0] pose, input string what);
    if (params_left.start_pose !== pose[255:128] || params_left.end_pose !== pose[127:0])
      fail($sformatf("%s: active pose differs", what));
  endtask

  // static offsets around a limit and at the ends of the 9-bit field
  function automatic int static_value(input int index, input int limit);
    case (index)
      0: return 0;
      1: return limit;
      2: return limit + 1;
      3: return -limit;
      4: return -limit - 1;
      5: return 255;
      6: return -256;
      7: return limit - 1;
      default: return -limit + 1;
    endcase
  endfunction

  int gamma_strobes = 0;
  int clear_strobes = 0;
  logic [10:0] clears_seen = '0;

  always @(posedge clk) begin
    if (gamma_we_left || gamma_we_right) gamma_strobes++;
    if (counter_clear_left != 0 || counter_clear_right != 0) begin
      clear_strobes++;
      clears_seen = counter_clear_left | counter_clear_right;
    end
  end

  // every clear is the write strobe of its own address, in that cycle
  int worst_clears = 0;
  int status_clears = 0;
  int saturation_clears = 0;

  always @(posedge clk) begin
    logic write;
    logic [21:0] counter_expected;
    logic [1:0] status_expected;
    write = !rst && dut.write_strobe === 1'b1;
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 11; i++)
        counter_expected[11 * e + i] = write && dut.request_address == eye_base(e) + 15'h30 + 15'(i);
      status_expected[e] = write && dut.request_address == eye_base(e) + 15'h3B;
    end
    if ({counter_clear_right, counter_clear_left} !== counter_expected)
      fail($sformatf("counter clears %03x %03x, expected %03x %03x", counter_clear_left, counter_clear_right,
                     counter_expected[10:0], counter_expected[21:11]));
    if ({status_clear_right, status_clear_left} !== status_expected)
      fail($sformatf("status clears %b%b, expected %b%b", status_clear_left, status_clear_right,
                     status_expected[0], status_expected[1]));
    if (setup_worst_clear !== (write && dut.request_address == 15'h0005))
      fail($sformatf("SETUP_WORST clear %b in a cycle with write strobe %b to 0x%04x", setup_worst_clear,
                     dut.write_strobe, dut.request_address));
    if (setup_worst_clear) worst_clears++;
    if (status_clear_left || status_clear_right) status_clears++;
    if (counter_clear_left[10] || counter_clear_right[10]) saturation_clears++;
  end

  // the static saturation bits change only at their eye's frame-start copy
  logic [1:0] static_before = '0;
  logic [1:0] copy_before = '0;
  logic reset_before = 1'b1;
  int static_changes = 0;
  int static_toggles = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if ((e == 0 ? static_saturated_left : static_saturated_right) !== static_before[e]) begin
        static_changes++;
        if (!copy_before[e] && !reset_before)
          fail($sformatf("%s static saturation changed outside the copy", side(e)));
      end
    end
    static_before <= {static_saturated_right, static_saturated_left};
    copy_before <= {frame_copy_right, frame_copy_left};
    reset_before <= rst;
  end

  // global rule bits once the timing registers have held for three edges
  logic [$bits(timing_regs_t)-1:0] timing_before = '0;
  int timing_edges = 0;

  always @(posedge clk) begin
    if (timing !== timing_before) timing_edges <= 1;
    else if (timing_edges < 1000) timing_edges <= timing_edges + 1;
    timing_before <= timing;
    if (!rst && timing_edges >= 3 && timing === timing_before
        && global_rules !== {timing.v_sync_end <= timing.v_sync_start, timing.h_total < 12'd360})
      fail($sformatf("global rules %02b with H_TOTAL %0d, V_SYNC_START %0d and V_SYNC_END %0d", global_rules,
                     timing.h_total, timing.v_sync_start, timing.v_sync_end));
  end

  function automatic string side(input int eye);
    if (eye == 0) return "left";
    return "right";
  endfunction

  task automatic static_check(input int eye, input logic expected, input string what);
    if ((eye == 0 ? static_saturated_left : static_saturated_right) !== expected)
      fail($sformatf("%s: %s static saturation %b, expected %b", what, side(eye),
                     eye == 0 ? static_saturated_left : static_saturated_right, expected));
  endtask

  function automatic logic [31:0] status_word(input logic [6:0] status);
    return {23'd0, status[6], 2'd0, status[5:0]};
  endfunction


  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if ($value$plusargs("sck_half=%f", sck_half)) $display("SPI half period %0.2f ns", sck_half);

    // not ready while pix_clk is in reset
    repeat (4) @(posedge clk);
    read_check(15'h0000, {32'd0}, 1, "read in reset");
    if (status_byte !== 8'h80) fail($sformatf("status byte 0x%02x in reset", status_byte));
    write_word(15'h0002, 32'h0);
    request_edges = {};
    rst = 1'b0;
    settle();
    if (enable !== 2'b11) fail("write in reset was taken");

    // identification, status and reset values
    state_left = 2'd2;
    link_up_left = 1'b1;
    settle();
    read_check(15'h0000, {32'h4252_4447, 32'h0000_0302, 32'h3}, 3, "global");
    if (status_byte !== 8'h01) fail($sformatf("status byte 0x%02x with the left eye up", status_byte));
    state_left = 2'd0;
    state_right = 2'd2;
    settle();
    read_check(15'h0001, {32'h0000_0308}, 1, "status right up");
    if (status_byte !== 8'h02) fail($sformatf("status byte 0x%02x with the right eye up", status_byte));
    state_right = 2'd1;
    read_check(15'h0010, {32'd720, 32'd640, 32'd660, 32'd680, 32'd1100, 32'd1024, 32'd1080,
                          32'd1084, 32'd1088, 32'd900, 32'd9540, 32'd0}, 12, "timing reset");
    read_check(15'h0100, {32'h4000_0000, 32'd0, 32'd0, 32'd0, 32'h4000_0000, 32'd0, 32'd0, 32'd0,
                          32'd0, 32'd0, 32'd0, 32'd0, 32'h11, 32'h12, 32'h13, 32'h14, 32'h28_0000,
                          32'h1D_5296, 32'h27_F800, 32'h1F_F800, 32'h29_F800, 32'h21_F800, 32'h4000,
                          32'd50, 32'h2929_2929, 32'h2929_2929, 32'd0, 32'd0, 32'd0, 32'd0,
                          32'h2929_2929, 32'h2929_2929}, 32, "left eye reset");
    read_check(15'h0229, {32'd0, 32'd0, 32'h27_F800}, 3, "right widths and lens center reset");
    for (int e = 0; e < 2; e++) begin
      read_check(eye_base(e) + 15'h2B, chroma_words(CHROMA_RESET), 4, "lens and scales reset");
      chroma_check(e, CHROMA_RESET, "after reset");
    end
    if (search_control_left !== '0 || search_control_right !== '0) fail("eye search controls after reset");
    if (params_left.offsets !== '0 || params_right.offsets !== '0) fail("plane offsets after reset");
    read_check(15'h0220, {32'h400, 32'd0, 32'd0, 32'd0, 32'h400, 32'd0, 32'd0, 32'd0, 32'h400, 32'd0}, 10,
               "right color reset");
    read_check(15'h0230, {32'h0200_0000, 32'h0200_0001, 32'h0200_0002, 32'h0200_0003, 32'h0200_0004,
                          32'h0200_0005, 32'h0200_0006, 32'h0200_0007, 32'h0200_0008, 32'h0200_0009,
                          32'h0200_000A, 32'h0000_002A}, 12, "right counters and rule status");
    read_check(15'h013A, {32'h0100_000A, 32'h0000_0115}, 2, "left saturations and rule status");
    if (VERSION_WORD !== 32'h0203_0003) fail($sformatf("VERSION_WORD 0x%08x", VERSION_WORD));
    read_check(15'h0003, {32'h0203_0003, 32'd0, 32'd0}, 3, "version, rules and worst answer after reset");
    if (global_rules !== 2'b00) fail("global rules set with the reset timing");
    if (static_saturated_left !== 1'b0 || static_saturated_right !== 1'b0) fail("static saturation after reset");
    read_check(15'h0006, {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0}, 10,
               "unmapped global");
    read_check(15'h001B, {32'd0, 32'd0, 32'd0, 32'd0, 32'd0}, 5, "unmapped global above the timing");
    read_check(15'h0150, {32'd0, 32'd0}, 2, "unmapped eye");
    read_check(15'h3000, {32'd0}, 1, "unmapped high");
    read_check(15'h7FFF, {32'd0}, 1, "top address");

    // timing registers and control
    write_words(15'h0010, {32'd100, 32'd80, 32'd84, 32'd88, 32'd40, 32'd24, 32'd34, 32'd37, 32'd34,
                          32'd60, 32'd348}, 11);
    write_word(15'h0002, 32'hFFFF_FFFE);
    settle();
    if (timing.h_total != 100 || timing.v_total != 40 || timing.watchdog_frame != 348 || timing.host_rows != 34)
      fail("timing registers not written");
    if (enable !== 2'b10) fail("control not written");
    read_check(15'h0010, {32'd100, 32'd80, 32'd84, 32'd88, 32'd40, 32'd24, 32'd34, 32'd37, 32'd34,
                          32'd60, 32'd348}, 11, "timing readback");
    read_check(15'h0002, {32'd2}, 1, "control readback");
    write_word(15'h0002, 32'h3);

    // global rule bits at their boundaries, and a write that they ignore
    read_check(15'h0004, {32'd1}, 1, "H_TOTAL 100");
    write_word(15'h0010, 32'd359);
    read_check(15'h0004, {32'd1}, 1, "H_TOTAL 359");
    write_word(15'h0010, 32'd360);
    read_check(15'h0004, {32'd0}, 1, "H_TOTAL 360");
    write_word(15'h0017, 32'd34);
    read_check(15'h0004, {32'd2}, 1, "V_SYNC_END at V_SYNC_START");
    write_word(15'h0017, 32'd33);
    read_check(15'h0004, {32'd2}, 1, "V_SYNC_END below V_SYNC_START");
    write_word(15'h0017, 32'd35);
    read_check(15'h0004, {32'd0}, 1, "V_SYNC_END above V_SYNC_START");
    write_words(15'h0016, {32'd4095, 32'd4095}, 2);
    write_word(15'h0010, 32'd0);
    read_check(15'h0004, {32'd3}, 1, "both global rules broken");
    write_word(15'h0004, 32'hFFFF_FFFC);
    settle();
    read_check(15'h0004, {32'd3}, 1, "PARAM_STATUS write");
    read_check(15'h0010, {32'd0}, 1, "H_TOTAL after a PARAM_STATUS write");
    write_word(15'h0010, 32'd100);
    write_words(15'h0016, {32'd34, 32'd37}, 2);
    settle();
    read_check(15'h0010, {32'd100, 32'd80, 32'd84, 32'd88, 32'd40, 32'd24, 32'd34, 32'd37}, 8,
               "timing restored");
    if (global_rules !== 2'b01) fail("global rules after the timing is restored");

    // eye registers
    write_words(15'h0210, {32'hFF12_3456, 32'h00AB_CDEF, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5,
                 32'hFFFF_F033, 32'h8182_8384, 32'h0405_0607}, 10);
    write_words(15'h0220, {32'hFFFF_3FFF, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8}, 9);
    settle();
    read_check(15'h0210, {32'h12_3456, 32'hAB_CDEF, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'h033,
                          32'h0102_0304, 32'h0405_0607}, 10, "right eye readback");
    read_check(15'h0220, {32'h3FFF, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8}, 9,
               "right color readback");
    if (lead_right != 12'h033 || lead_left != 12'd50) fail("lead outputs");
    if (deskew_right != {7'h4, 7'h5, 7'h6, 7'h7, 7'h1, 7'h2, 7'h3, 7'h4}) fail("deskew repacking");
    if (params_right.focal_x != 24'h28_0000) fail("frame parameter acted before frame start");
    eye_frame_start(1);
    if (params_right.focal_x != 24'h12_3456 || params_right.row_time_step != 24'h5
        || params_right.color[0] != 14'h3FFF || params_right.color[8] != 14'd8
        || params_right.render_pose.w != 32'h21)
      fail("right frame parameters not copied at frame start");

    // pose buffers: commit, shadow write after commit, frame start copy
    write_words(15'h0100, pose_a, 8);
    write_word(15'h0108, 32'h0000_1234);
    settle();
    read_check(15'h0109, {32'h0001_0000, 32'd0, 32'd0}, 3, "pending after commit");
    write_words(15'h0100, pose_b, 8);
    frame_start_pulse();
    expect_active(pose_a, "commit then shadow write");
    read_check(15'h0109, {32'h0000_1234, 32'd1, 32'd1}, 3, "status after copy");
    read_check(15'h0100, pose_b, 8, "shadow kept");
    frame_start_pulse();
    expect_active(pose_a, "copy without a commit");
    read_check(15'h0109, {32'h0000_1234, 32'd1, 32'd2}, 3, "status after an empty copy");

    // commit one cycle after the copy: the copy keeps the old pose
    write_words(15'h0100, pose_b, 8);
    copy_offset = -1;
    write_word(15'h0108, 32'h2001);
    settle();
    copy_offset = 99;
    expect_active(pose_a, "commit one cycle after the copy");
    read_check(15'h0109, {32'h0001_1234}, 1, "commit one cycle after the copy");
    frame_start_pulse();
    expect_active(pose_b, "commit one cycle after the copy, next frame");
    read_check(15'h0109, {32'h0000_2001}, 1, "commit one cycle after the copy, next frame");

    // commit in the copy cycle
    write_words(15'h0100, pose_a, 8);
    copy_offset = 0;
    write_word(15'h0108, 32'h2002);
    settle();
    copy_offset = 99;
    expect_active(pose_a, "commit in the copy cycle");
    read_check(15'h0109, {32'h0000_2002}, 1, "commit in the copy cycle");

    // commit one cycle before the copy
    write_words(15'h0100, pose_b, 8);
    copy_offset = 1;
    write_word(15'h0108, 32'h2003);
    settle();
    copy_offset = 99;
    expect_active(pose_b, "commit one cycle before the copy");
    read_check(15'h0109, {32'h0000_2003}, 1, "commit one cycle before the copy");
    read_check(15'h010A, {32'd6, 32'd6}, 2, "pose frame and frame count");

    // plane offsets: read back as written, saturated at the frame-start copy
    write_words(15'h011A, {32'hFF9C_FEC8, 32'h004F_017F}, 2);
    settle();
    read_check(15'h011A, {32'h019C_00C8, 32'h004F_017F}, 2, "plane offsets readback");
    if (params_left.offsets !== '0) fail("plane offsets acted before frame start");
    static_check(0, 1'b0, "plane offsets before frame start");
    frame_start_pulse();
    if (params_left.offsets !== offsets_of(128, -80, -128, 79))
      fail($sformatf("plane offsets 0x%09x after the copy", params_left.offsets));
    static_check(0, 1'b1, "plane offsets after the copy");
    write_words(15'h011A, {32'h01B0_0180, 32'h0050_0080}, 2);
    settle();
    static_check(0, 1'b1, "plane offsets at the limits, before the copy");
    frame_start_pulse();
    if (params_left.offsets !== offsets_of(-128, -80, 128, 80))
      fail($sformatf("plane offsets 0x%09x at the limits", params_left.offsets));
    static_check(0, 1'b0, "plane offsets at the limits");
    write_words(15'h011A, {32'h0100_00FF, 32'h01AF_0181}, 2);
    settle();
    frame_start_pulse();
    if (params_left.offsets !== offsets_of(128, -80, -127, -80))
      fail($sformatf("plane offsets 0x%09x at the extremes", params_left.offsets));
    static_check(0, 1'b1, "plane offsets at the extremes");
    if (params_right.offsets !== '0) fail("left plane offsets reached the right eye");

    // a plane offset write in the copy cycle is taken, one a cycle later is not
    copy_address = 15'h011A;
    copy_offset = 0;
    write_word(15'h011A, 32'h0002_0001);
    settle();
    if (params_left.offsets.red_x !== 9'sd1 || params_left.offsets.red_y !== 9'sd2)
      fail("plane offset write in the copy cycle not taken");
    copy_offset = -1;
    write_word(15'h011A, 32'h0004_0003);
    settle();
    if (params_left.offsets.red_x !== 9'sd1) fail("plane offset write after the copy taken early");
    copy_offset = 1;
    write_word(15'h011A, 32'h0006_0005);
    settle();
    if (params_left.offsets.red_x !== 9'sd5 || params_left.offsets.red_y !== 9'sd6)
      fail("plane offset write before the copy not taken");
    copy_offset = 99;
    copy_address = 15'h0108;

    // static saturation of each field of each eye, at the copy only
    static_changes = 0;
    static_toggles = 0;
    for (int e = 0; e < 2; e++) begin
      for (int field = 0; field < 4; field++) begin
        for (int index = 0; index < 9; index++) begin
          int limit;
          int value;
          logic expected;
          logic other;
          logic [63:0] words;
          limit = field % 2 == 0 ? 128 : 80;
          value = static_value(index, limit);
          expected = value > limit || value < -limit;
          words = '0;
          words[32 * (1 - field / 2) + 16 * (field % 2) +: 9] = 9'(value);
          other = e == 0 ? static_saturated_right : static_saturated_left;
          write_words(eye_base(e) + 15'h1A, words, 2);
          settle();
          read_check(eye_base(e) + 15'h1A, words, 2, "plane offsets readback");
          if (expected != (e == 0 ? static_saturated_left : static_saturated_right)) static_toggles++;
          eye_frame_start(e);
          static_check(e, expected, $sformatf("field %0d at %0d", field, value));
          static_check(1 - e, other, $sformatf("other eye, field %0d at %0d", field, value));
          write_words(eye_base(e) + 15'h1A, {32'h0000_0100, 32'h0051_0000}, 2);
          settle();
          static_check(e, expected, "plane offsets written after the copy");
        end
      end
      write_words(eye_base(e) + 15'h1A, {32'h0050_0080, 32'h01B0_0180}, 2);
      if (e == 0 ? static_saturated_left : static_saturated_right) static_toggles++;
      eye_frame_start(e);
      static_check(e, 1'b0, "every field at its limit");
      write_words(eye_base(e) + 15'h1A, {32'd0, 32'd0}, 2);
      eye_frame_start(e);
    end
    if (static_changes != static_toggles)
      fail($sformatf("static saturation changed %0d times, expected %0d", static_changes, static_toggles));

    // lens centers and scales: upper bits dropped, no effect before the
    // frame start, taken on the copy edge together with FOCAL_X
    for (int e = 0; e < 2; e++) begin
      chroma_t value;
      chroma_t other;
      logic [23:0] focal;
      value = e == 0 ? {24'h12_3456, 24'hFE_DCBA, 14'h2A01, 14'h1FFF} : {24'hFF_FFFF, 24'h00_0000, 14'h2000, 14'h3FFF};
      other = chroma_of(1 - e);
      focal = e == 0 ? params_left.focal_x : params_right.focal_x;
      write_words(eye_base(e) + 15'h2B, e == 0 ? {32'hFF12_3456, 32'hA5FE_DCBA, 32'h1234_6A01, 32'h8000_1FFF}
                                                : {32'h00FF_FFFF, 32'h0100_0000, 32'h0000_2000, 32'hFFFF_FFFF}, 4);
      write_word(eye_base(e) + 15'h10, 32'h28_0001);
      settle();
      read_check(eye_base(e) + 15'h2B, chroma_words(value), 4, "lens and scales readback");
      chroma_check(e, CHROMA_RESET, "before the frame start");

      @(negedge clk);
      if (e == 0) frame_start_manual = 1'b1;
      else frame_start_right_manual = 1'b1;
      @(negedge clk);
      frame_start_manual = 1'b0;
      frame_start_right_manual = 1'b0;
      chroma_check(e, CHROMA_RESET, "on the frame-start edge");
      if ((e == 0 ? params_left.focal_x : params_right.focal_x) !== focal) fail("FOCAL_X on the frame-start edge");
      @(negedge clk);
      chroma_check(e, value, "on the copy edge");
      if ((e == 0 ? params_left.focal_x : params_right.focal_x) !== 24'h28_0001) fail("FOCAL_X on the copy edge");
      chroma_check(1 - e, other, "other eye at the copy");
      settle();
      chroma_check(e, value, "after the copy");
    end
    if (params_left.red_scale !== -14'sd5631 || params_right.red_scale !== -14'sd8192
        || params_left.blue_scale !== 14'sd8191 || params_right.blue_scale !== -14'sd1)
      fail("scale signs");

    // a lens or scale write in the copy cycle is taken, one a cycle later is not
    for (int e = 0; e < 2; e++) begin
      for (int r = 0; r < 2; r++) begin
        logic [14:0] address;
        logic [13:0] first;
        address = eye_base(e) + (r == 0 ? 15'h2B : 15'h2E);
        copy_address = address;
        first = 14'(16'h1100 + 16'(e * 16 + r * 4));
        copy_offset = bad == "copy" ? -1 : 0;
        write_word(address, 32'(first));
        settle();
        if (chroma_field(e, 3 * r) !== 24'(first))
          fail($sformatf("0x%04x write in the copy cycle not taken", address));
        copy_offset = -1;
        write_word(address, 32'(first + 14'd1));
        settle();
        if (chroma_field(e, 3 * r) !== 24'(first))
          fail($sformatf("0x%04x write after the copy taken early", address));
        read_check(address, {32'(first + 14'd1)}, 1, "write after the copy");
        copy_offset = 1;
        write_word(address, 32'(first + 14'd2));
        settle();
        if (chroma_field(e, 3 * r) !== 24'(first + 14'd2))
          fail($sformatf("0x%04x write before the copy not taken", address));
      end
    end
    copy_offset = 99;
    copy_address = 15'h0108;

    // eye control: override level and sweep request toggle
    write_word(15'h011C, 32'h1);
    settle();
    if (search_control_left !== 2'b10) fail("override not set");
    read_check(15'h011C, {32'h1}, 1, "override readback");
    write_word(15'h011C, 32'h3);
    settle();
    if (search_control_left !== 2'b10) fail("sweep requested with the override");
    write_word(15'h011C, 32'h2);
    settle();
    if (search_control_left !== 2'b01) fail("sweep request not passed");
    read_check(15'h011C, {32'h0}, 1, "sweep request reads as zero");
    write_word(15'h021C, 32'hFFFF_FFFE);
    write_word(15'h021C, 32'h2);
    settle();
    if (search_control_right !== 2'b00) fail("two right sweep requests");
    if (search_control_left.sweep_toggle !== 1'b1) fail("right request reached the left eye");

    // eye search status mailbox
    report_status(0, status_value(1));
    report_status(1, status_value(2));
    settle();
    status_check(0, status_value(1), "left eye status");
    status_check(1, status_value(2), "right eye status");
    report_status(0, status_value(3));
    settle();
    status_check(0, status_value(3), "left eye status update");

    // counters: read, clear
    read_check(15'h0131, {32'h0100_0001, 32'h0100_0002}, 2, "left counters");
    clear_strobes = 0;
    write_word(15'h0135, 32'h0);
    settle();
    if (clear_strobes != 1 || clears_seen != 11'b000_0010_0000) fail("counter clear strobe");

    // OFFSET_SATURATIONS and PARAM_STATUS of each eye
    for (int e = 0; e < 2; e++) begin
      logic [6:0] status;
      status = 7'(32'h4D + 32'(e) * 32'h37);
      if (e == 0) param_status_left = status;
      else param_status_right = status;
      read_check(eye_base(e) + 15'h3A, {32'(e + 1) << 24 | 32'hA, status_word(status)}, 2, "saturations and rule status");
      status = ~status;
      if (e == 0) param_status_left = status;
      else param_status_right = status;
      read_check(eye_base(e) + 15'h3B, {status_word(status)}, 1, "every rule status bit");
      clear_strobes = 0;
      status_clears = 0;
      saturation_clears = 0;
      write_word(eye_base(e) + 15'h3A, 32'hFFFF_FFFF);
      settle();
      if (clear_strobes != 1 || clears_seen != 11'b100_0000_0000 || saturation_clears != 1 || status_clears != 0)
        fail("OFFSET_SATURATIONS clear strobe");
      clear_strobes = 0;
      write_word(eye_base(e) + 15'h3B, 32'h0);
      settle();
      if (status_clears != 1 || clear_strobes != 0 || saturation_clears != 1) fail("PARAM_STATUS clear strobe");
      read_check(eye_base(e) + 15'h3A, {32'(e + 1) << 24 | 32'hA, status_word(status)}, 2,
                 "saturations and rule status after their writes");
      if (status_clears != 1 || clear_strobes != 0) fail("a read gave a clear strobe");
    end

    // SETUP_WORST in bits 8:0, sampled in its read cycle, cleared by a write alone
    worst_value = 9'h1A5;
    read_check(15'h0005, {32'h1A5}, 1, "SETUP_WORST");
    worst_value = 9'h1FF;
    read_check(15'h0003, {32'h0203_0003, 32'd1, 32'h1FF}, 3, "SETUP_WORST at full scale");
    worst_follows_cycle = 1'b1;
    read_sample_cycles = {};
    spi_transfer(1'b1, 15'h0005, '0, 1);
    if (read_value(0) != 32'(read_sample_cycles[0] % 512))
      fail($sformatf("SETUP_WORST read %0d, the request cycle %0d", read_value(0), read_sample_cycles[0]));
    worst_follows_cycle = 1'b0;
    worst_clears = 0;
    write_word(15'h0005, 32'h0);
    settle();
    if (worst_clears != 1) fail($sformatf("%0d SETUP_WORST clears for one write", worst_clears));
    write_words(15'h0004, {32'd0, 32'hFFFF_FFFF, 32'd0}, 3);
    settle();
    if (worst_clears != 2) fail($sformatf("%0d SETUP_WORST clears after a burst over it", worst_clears));
    read_check(15'h0005, {32'h1FF}, 1, "SETUP_WORST kept by the register file");
    if (worst_clears != 2 || status_clears != 1) fail("a read of SETUP_WORST gave a clear strobe");

    // the first word is the counter value in the cycle of its read request
    read_sample_cycles = {};
    spi_transfer(1'b1, 15'h0130, '0, 1);
    if (longint'(read_value(0)) != read_sample_cycles[0]) fail("read value not from the request cycle");

    // gamma writes
    gamma_strobes = 0;
    write_word(15'h1805, 32'h0000_00A5);
    settle();
    if (gamma_strobes != 1 || gamma_channel != 2'd2 || gamma_index != 10'd5 || gamma_data != 8'hA5)
      fail("left gamma write");
    write_word(15'h2BFF, 32'h0000_005A);
    write_word(15'h1C00, 32'h0000_0011);
    settle();
    if (gamma_strobes != 2 || gamma_channel != 2'd2 || gamma_index != 10'h3FF || gamma_data != 8'h5A)
      fail("right gamma write or unmapped channel");
    read_check(15'h1805, {32'd0}, 1, "gamma is write-only");

    // a word cut short is discarded
    cut_after = 16 + 32 + 20;
    write_words(15'h0011, {32'd77, 32'd78}, 2);
    cut_after = -1;
    settle();
    read_check(15'h0011, {32'd77, 32'd84}, 2, "cut word");

    // pix_clk reset alone: the sweep toggle and the status are kept, and a
    // report during reset is taken
    write_word(15'h011C, 32'h1);
    settle();
    @(negedge clk);
    rst = 1'b1;
    report_status(0, status_value(6));
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    settle();
    if (search_control_left !== 2'b01) fail("sweep toggle after a reset");
    status_check(0, status_value(6), "status reported in reset");
    status_check(1, status_value(2), "status kept through reset");
    read_check(15'h011A, {32'd0, 32'd0, 32'd0}, 3, "plane offsets and override after a reset");
    write_word(15'h011C, 32'h2);
    settle();
    if (search_control_left.sweep_toggle !== 1'b0) fail("sweep request after a reset");

    // reset of pix_clk alone in a burst write: words 0 and 1 are taken and
    // then cleared, words 2 to 4 arrive in reset, word 5 is taken
    check_requests = 1'b0;
    fork
      write_words(15'h0012, {32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6}, 6);
      begin
        #(192 * sck_half);
        rst = 1'b1;
        #(192 * sck_half);
        rst = 1'b0;
      end
    join
    settle();
    request_edges = {};
    check_requests = 1'b1;
    read_check(15'h0010, {32'd720, 32'd640, 32'd660, 32'd680, 32'd1100, 32'd1024, 32'd1080, 32'd6,
                          32'd1088}, 9, "reset in a burst");

    // a request arriving in reset is dropped, one in the first cycle after is taken
    rst = 1'b1;
    write_word(15'h0002, 32'h1);
    request_edges = {};
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    settle();
    if (enable !== 2'b11) fail("write in reset replayed");
    @(negedge clk);
    rst = 1'b1;
    fork
      write_word(15'h0002, 32'h2);
      begin
        @(posedge clk);
        // the loop sees the values before each edge, so the pulse is in
        // the cycle after the next negative edge
        while (dut.request_receive.sync.meta == dut.request_receive.sync.stable) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
      end
    join
    settle();
    if (enable !== 2'b10) fail("write in the first cycle after reset lost");
    read_check(15'h0002, {32'd2}, 1, "first access after reset");
    write_word(15'h0002, 32'h3);

    // pix_clk reset in a burst to the lens and scale registers of each eye:
    // word 0 is taken and then cleared, word 1 arrives in reset, words 2 and
    // 3 are taken. Every active copy returns to its reset value.
    for (int e = 0; e < 2; e++) begin
      chroma_t value;
      value = {24'h45_6789, 24'h0A_BCDE, 14'h0A01, 14'h35FF};
      write_words(eye_base(e) + 15'h2B, chroma_words(value), 4);
      eye_frame_start(e);
      chroma_check(e, value, "before the reset in a burst");
      check_requests = 1'b0;
      fork
        write_words(eye_base(e) + 15'h2B, {32'h11_1111, 32'h22_2222, 32'h1333, 32'h0444}, 4);
        begin
          #(120 * sck_half);
          rst = 1'b1;
          #(80 * sck_half);
          rst = 1'b0;
        end
      join
      settle();
      request_edges = {};
      check_requests = 1'b1;
      read_check(eye_base(e) + 15'h2B, {32'h27_F800, 32'h1F_F800, 32'h1333, 32'h0444}, 4, "reset in a burst");
      read_check(eye_base(1 - e) + 15'h2B, chroma_words(CHROMA_RESET), 4, "other eye after a reset in a burst");
      chroma_check(0, CHROMA_RESET, "active copy after a reset");
      chroma_check(1, CHROMA_RESET, "active copy after a reset");
      eye_frame_start(e);
      chroma_check(e, {24'h27_F800, 24'h1F_F800, 14'h1333, 14'h0444}, "copy after the reset");
      chroma_check(1 - e, CHROMA_RESET, "other eye after the reset");

      // a read, then a write, in the first cycle after a reset
      @(negedge clk);
      rst = 1'b1;
      fork
        read_check(eye_base(e) + 15'h2B, chroma_words(CHROMA_RESET), 4, "read in the first cycle after a reset");
        release_at_request();
      join
      settle();
      @(negedge clk);
      rst = 1'b1;
      fork
        write_word(eye_base(e) + 15'h2C, 32'h00C0_FFEE);
        release_at_request();
      join
      settle();
      read_check(eye_base(e) + 15'h2B, {32'h27_F800, 32'hC0_FFEE, 32'd0, 32'd0}, 4,
                 "write in the first cycle after a reset");
      chroma_check(e, CHROMA_RESET, "active copy after a first-cycle write");
      eye_frame_start(e);
      chroma_check(e, {24'h27_F800, 24'hC0_FFEE, 14'd0, 14'd0}, "copy of a first-cycle write");
    end

    // VERSION in the first cycle after a reset, and the status of the next read
    @(negedge clk);
    rst = 1'b1;
    fork
      read_check(15'h0003, {32'h0203_0003}, 1, "VERSION in the first cycle after a reset");
      release_at_request();
    join
    $display("status byte 0x%02x of the read in the first cycle after a reset", status_byte);
    read_check(15'h0003, {32'h0203_0003, 32'd0, 32'(worst_value)}, 3, "field status after a reset");
    if (status_byte[7] !== 1'b0) fail($sformatf("status byte 0x%02x after a reset", status_byte));

    // long transfers at a slow clock
    sck_half = 500.0;
    read_check(15'h0000, {32'h4252_4447, 32'h0000_0304}, 2, "slow read");
    sck_half = 20.0;

    settle();
    if (request_edges.size() != 0) fail($sformatf("%0d requests never arrived", request_edges.size()));
    $display("%0d requests, %0.2f to %0.2f pix_clk cycles after their edges", requests_checked,
             request_low, request_high);
    $display("holding register stable %0.1f ns before and %0.1f ns after every load", margin_before,
             margin_after);
    if (margin_before < 4.0 * pix_half || margin_after < 4.0 * pix_half) fail("holding register margin");
    if (errors != 0) $fatal(1, "control_regs_tb FAILED with %0d errors", errors);
    $display("control_regs_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "control_regs_tb timed out");
  end

endmodule
