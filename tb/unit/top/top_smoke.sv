`timescale 1ns / 1ps

package top_smoke_pkg;

  localparam logic [6:0] CLOCK_WORD = 7'b1100011;
  localparam int LANE_STEP = 17;
  localparam int WORDS = 120;
  localparam int KEPT_TAP = 41;

  function automatic logic [6:0] lane_word(input int word, input int lane);
    return 7'((word + LANE_STEP * lane) % 128);
  endfunction

endpackage

module host_serializer #(
  parameter real PPM = 0.0
) (
  input  logic       enable,
  output logic       clock_p,
  output logic [7:0] data_p
);

  import top_smoke_pkg::*;

  localparam real UNIT = 1000.0 / (69.696 * 7.0 * (1.0 + PPM * 1.0e-6));

  real start;
  real bit_time;
  logic [6:0] word_bits;

  // data changes with the clock lane, as the nominal host sends it, so the
  // receiver's kept taps of half a bit sample mid-bit
  /* verilator lint_off ZERODLY */
  /* verilator lint_off WAITCONST */
  initial begin
    clock_p = 1'b0;
    data_p = '0;
    forever begin
      wait (enable);
      start = $realtime + UNIT;
      for (int word = 0; enable; word++) begin
        for (int slot = 0; slot < 7; slot++) begin
          bit_time = start + (7.0 * word + slot) * UNIT;
          #(bit_time - $realtime);
          clock_p = CLOCK_WORD[slot];
          for (int lane = 0; lane < 8; lane++) begin
            word_bits = lane_word(word, lane);
            data_p[lane] = word_bits[slot];
          end
        end
      end
      clock_p = 1'b0;
      data_p = '0;
    end
  end
  /* verilator lint_on WAITCONST */
  /* verilator lint_on ZERODLY */

endmodule

module frequency_meter (
  input logic clock,
  input logic enable
);

  real first = 0.0;
  real last = 0.0;
  int  edges = 0;

  always @(posedge clock) begin
    if (enable) begin
      if (edges == 0) first = $realtime;
      last = $realtime;
      edges = edges + 1;
    end
  end

  function automatic real mhz();
    return edges > 1 ? 1000.0 * (edges - 1) / (last - first) : 0.0;
  endfunction

endmodule

module top_smoke;

  import top_smoke_pkg::*;

  localparam real LEFT_PPM = 300.0;
  localparam real RIGHT_PPM = -250.0;
  localparam real CASCADE_MHZ = 25.0 * 31.0 / 73.0;
  localparam real TX_EDGE_MHZ = CASCADE_MHZ * 47.0 / 2.0;
  localparam real PIX_MHZ = TX_EDGE_MHZ / 3.5;
  localparam real LEFT_HOST_MHZ = 69.696 * (1.0 + LEFT_PPM * 1.0e-6);
  localparam real RIGHT_HOST_MHZ = 69.696 * (1.0 + RIGHT_PPM * 1.0e-6);

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       host_vsync_l, host_vsync_r;
  logic       rx_l_clk_p, rx_r_clk_p;
  logic [7:0] rx_l_data_p, rx_r_data_p;
  logic       tx_l_clk_p, tx_r_clk_p;
  logic [7:0] tx_l_data_p, tx_r_data_p;
  logic       panel_l_reset_n, panel_r_reset_n;
  logic [3:0] led;

  logic host_left_enable = 1'b1;
  logic host_right_enable = 1'b1;
  logic measuring = 1'b0;
  int   passed = 0;
  int   failed = 0;

  bridge_top dut (.*);

  host_serializer #(.PPM(LEFT_PPM)) host_left (.enable(host_left_enable), .clock_p(rx_l_clk_p), .data_p(rx_l_data_p));
  host_serializer #(.PPM(RIGHT_PPM)) host_right (.enable(host_right_enable), .clock_p(rx_r_clk_p), .data_p(rx_r_data_p));

  always #20.0 osc_clk = !osc_clk;

  // clock meters
  frequency_meter cascade_meter (.clock(dut.cascade_clk), .enable(measuring));
  frequency_meter tx_edge_meter (.clock(dut.tx_edge_clk), .enable(measuring));
  frequency_meter pix_meter (.clock(dut.pix_clk), .enable(measuring));
  frequency_meter tx_r_meter (.clock(dut.tx_r_clk), .enable(measuring));
  frequency_meter rx_l_edge_meter (.clock(dut.rx_l_eclk), .enable(measuring));
  frequency_meter rx_l_meter (.clock(dut.rx_l_clk), .enable(measuring));
  frequency_meter rx_r_edge_meter (.clock(dut.rx_r_eclk), .enable(measuring));
  frequency_meter rx_r_meter (.clock(dut.rx_r_clk), .enable(measuring));
  frequency_meter panel_clock_meter (.clock(tx_l_clk_p), .enable(measuring));

  // bench transmitter on the top's transmit clocks, two data lanes and a clock lane
  logic [6:0] bench_count = '0;
  logic [2:0] bench_serial;
  logic [2:0] bench_line = '0;
  logic       bench_reference = 1'b0;

  always_ff @(posedge dut.pix_clk) bench_count <= bench_count + 7'd1;

  for (genvar lane = 0; lane < 3; lane++) begin : bench_tx
    logic [6:0] word;

    assign word = lane == 2 ? CLOCK_WORD : 7'(bench_count + 7'(LANE_STEP * lane));

    ODDR71B gearing (
      .SCLK(dut.pix_clk),
      .ECLK(dut.tx_edge_clk),
      .RST(dut.tx_ddr_reset),
      .D0(word[0]),
      .D1(word[1]),
      .D2(word[2]),
      .D3(word[3]),
      .D4(word[4]),
      .D5(word[5]),
      .D6(word[6]),
      .Q(bench_serial[lane])
    );

    // lanes reach the gearing 1 ns after the clock reaches the PLL, so they are sampled mid-bit
    always @(bench_serial[lane]) bench_line[lane] <= #1.2 bench_serial[lane];
  end

  always @(bench_serial[2]) bench_reference <= #0.2 bench_serial[2];

  // bench receiver, recovering the clock as a panel would
  logic bench_pll_clk, bench_feedback, bench_lock, bench_eclk, bench_sclk;
  logic [2:0][6:0] bench_words;

  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .CLKOP_DIV(2),
    .FEEDBK_PATH("INT_OP")
  ) bench_pll (
    .CLKI(bench_reference),
    .CLKFB(bench_feedback),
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
    .CLKOP(bench_pll_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(bench_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(bench_feedback)
  );

  ECLKSYNCB bench_sync (.ECLKI(bench_pll_clk), .STOP(1'b0), .ECLKO(bench_eclk));

  CLKDIVF #(.DIV("3.5")) bench_divider (.CLKI(bench_eclk), .RST(!bench_lock), .ALIGNWD(1'b0), .CDIVX(bench_sclk));

  for (genvar lane = 0; lane < 3; lane++) begin : bench_rx
    IDDR71B gearing (
      .D(bench_line[lane]),
      .SCLK(bench_sclk),
      .ECLK(bench_eclk),
      .RST(!bench_lock),
      .ALIGNWD(1'b0),
      .Q0(bench_words[lane][0]),
      .Q1(bench_words[lane][1]),
      .Q2(bench_words[lane][2]),
      .Q3(bench_words[lane][3]),
      .Q4(bench_words[lane][4]),
      .Q5(bench_words[lane][5]),
      .Q6(bench_words[lane][6])
    );
  end

  // serial samples half an edge-clock period after each edge
  logic sampling = 1'b0;
  logic [7*WORDS-1:0] clock_lane_stream;
  logic [7*WORDS-1:0] serial_lane_stream;
  int   serial_count = 0;

  always @(dut.tx_edge_clk) begin
    if (sampling && serial_count < 7 * WORDS) begin
      #0.5;
      clock_lane_stream[serial_count] = tx_l_clk_p;
      serial_lane_stream[serial_count] = bench_serial[0];
      serial_count = serial_count + 1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL: %s", what);
    end
  endtask

  // SPI controller, mode 0, 12.5 MHz
  task automatic spi_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int position = 7; position >= 0; position--) begin
      spi_mosi = out_byte[position];
      #40;
      spi_sck = 1'b1;
      in_byte[position] = spi_miso;
      #40;
      spi_sck = 1'b0;
    end
  endtask

  task automatic register_write(input logic [14:0] address, input logic [31:0] data, input string name);
    logic [7:0] status, unused;
    spi_cs_n = 1'b0;
    #40;
    spi_byte({1'b0, address[14:8]}, status);
    spi_byte(address[7:0], unused);
    for (int part = 3; part >= 0; part--) spi_byte(data[8 * part +: 8], unused);
    #40;
    spi_cs_n = 1'b1;
    #200;
    check(status[7] === 1'b0, {name, " write finds pix_clk ready"});
  endtask

  task automatic register_read(input logic [14:0] address, input logic [31:0] expected, input string name);
    logic [7:0] status, unused;
    logic [31:0] data;
    spi_cs_n = 1'b0;
    #40;
    spi_byte({1'b1, address[14:8]}, status);
    spi_byte(address[7:0], unused);
    spi_byte(8'h00, unused);

    // Icarus crashes on a part-select as a task output, so each byte goes through unused
    for (int part = 3; part >= 0; part--) begin
      spi_byte(8'h00, unused);
      data[8 * part +: 8] = unused;
    end
    #40;
    spi_cs_n = 1'b1;
    #200;
    check(status[7] === 1'b0, {name, " read finds pix_clk ready"});
    check(data === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // The counting lanes carry no host rows, so the eye search that CONTROL
  // starts would never finish and would keep moving the delays. Both eyes
  // are disabled, and the receivers then load their kept taps. A pix_clk
  // reset enables them again.
  task automatic disable_eyes();
    register_read(15'h0002, 32'h3, "CONTROL");
    register_write(15'h0002, 32'h0, "CONTROL");
    register_read(15'h0002, 32'h0, "CONTROL");
  endtask

  // receiver input delays
  logic [7:0] left_kept, right_kept;

  for (genvar lane = 0; lane < 8; lane++) begin : kept_taps
    assign left_kept[lane] = dut.rx_l_lane[lane].delay.taps == KEPT_TAP;
    assign right_kept[lane] = dut.rx_r_lane[lane].delay.taps == KEPT_TAP;
  end

  // The delays are reloaded after every receiver reset, and the receiver's
  // taps_ready stays low from the reset until the reload has settled.
  task automatic wait_kept_taps(input string side);
    if (side == "left") begin
      fork
        wait (dut.core.eye_left.receiver.taps_ready === 1'b1 && left_kept == '1);
        #20us;
      join_any
      check(dut.core.eye_left.receiver.taps_ready === 1'b1 && left_kept == '1,
            $sformatf("left delays hold the kept tap %0d (pairs %b)", KEPT_TAP, left_kept));
    end else begin
      fork
        wait (dut.core.eye_right.receiver.taps_ready === 1'b1 && right_kept == '1);
        #20us;
      join_any
      check(dut.core.eye_right.receiver.taps_ready === 1'b1 && right_kept == '1,
            $sformatf("right delays hold the kept tap %0d (pairs %b)", KEPT_TAP, right_kept));
    end
  endtask

  // Unknown delay controls from a receiver out of reset. Icarus's $isunknown
  // reports these nets as unknown when no bit is, so the parity is compared
  // with x instead.
  logic delay_control_unknown = 1'b0;

  always @(posedge dut.rx_l_clk)
    if (dut.rx_l_rst === 1'b0 && (^{dut.rx_l_delay_loadn, dut.rx_l_delay_move}) === 1'bx) delay_control_unknown = 1'b1;

  always @(posedge dut.rx_r_clk)
    if (dut.rx_r_rst === 1'b0 && (^{dut.rx_r_delay_loadn, dut.rx_r_delay_move}) === 1'bx) delay_control_unknown = 1'b1;

  task automatic check_frequency(input real measured, input real expected, input string name);
    real error_ppm;
    error_ppm = (measured - expected) / expected * 1.0e6;
    $display("%-14s %10.6f MHz, expected %10.6f MHz, %7.2f ppm", name, measured, expected, error_ppm);
    check(error_ppm < 20.0 && error_ppm > -20.0, {name, " frequency"});
  endtask

  // streams hold consecutive 7-bit words, slot 0 of word 0 in bit 0
  function automatic logic [6:0] group(input logic [7*WORDS-1:0] stream, input int index, input int rotation);
    return stream[7 * index + rotation +: 7];
  endfunction

  // the rotation at which every group is one more than the one before, -1 if none
  function automatic int counting_rotation(input logic [7*WORDS-1:0] stream);
    bit counting;
    for (int rotation = 0; rotation < 7; rotation++) begin
      counting = 1'b1;
      for (int index = 4; index < WORDS - 2; index++)
        if (group(stream, index + 1, rotation) != 7'(group(stream, index, rotation) + 7'd1)) counting = 1'b0;
      if (counting) return rotation;
    end
    return -1;
  endfunction

  function automatic int pattern_rotation(input logic [7*WORDS-1:0] stream);
    bit matching;
    for (int rotation = 0; rotation < 7; rotation++) begin
      matching = 1'b1;
      for (int index = 4; index < WORDS - 2; index++)
        if (group(stream, index, rotation) != CLOCK_WORD) matching = 1'b0;
      if (matching) return rotation;
    end
    return -1;
  endfunction

  task automatic check_receive(input string side);
    logic [7*WORDS-1:0] lanes [8];
    int rotation [8];
    for (int index = 0; index < WORDS; index++) begin
      if (side == "left") begin
        @(negedge dut.rx_l_clk);
        for (int lane = 0; lane < 8; lane++) lanes[lane][7 * index +: 7] = dut.rx_l_bits[7 * lane +: 7];
      end else begin
        @(negedge dut.rx_r_clk);
        for (int lane = 0; lane < 8; lane++) lanes[lane][7 * index +: 7] = dut.rx_r_bits[7 * lane +: 7];
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      rotation[lane] = counting_rotation(lanes[lane]);
      check(rotation[lane] >= 0, $sformatf("%s receive lane %0d counts in slot order", side, lane));
      check(rotation[lane] == rotation[0], $sformatf("%s receive lane %0d aligned with lane 0", side, lane));
      if (rotation[lane] >= 0)
        check(7'(group(lanes[lane], 8, rotation[lane]) - group(lanes[0], 8, rotation[0])) == 7'(LANE_STEP * lane),
              $sformatf("%s receive lane %0d carries its own word", side, lane));
    end
    $display("%s receive: words rotated by %0d slots", side, rotation[0]);
  endtask

  task automatic check_loopback();
    logic [7*WORDS-1:0] lanes [3];
    int data_rotation, clock_rotation, serial_rotation;
    for (int index = 0; index < WORDS; index++) begin
      @(negedge bench_sclk);
      for (int lane = 0; lane < 3; lane++) lanes[lane][7 * index +: 7] = bench_words[lane];
    end
    data_rotation = counting_rotation(lanes[0]);
    clock_rotation = pattern_rotation(lanes[2]);
    check(data_rotation >= 0, "loopback lane 0 counts in slot order");
    check(counting_rotation(lanes[1]) == data_rotation, "loopback lane 1 aligned with lane 0");
    check(clock_rotation == data_rotation, "loopback clock lane reads 1100011 at the data word boundary");
    if (data_rotation >= 0)
      check(7'(group(lanes[1], 8, data_rotation) - group(lanes[0], 8, data_rotation)) == 7'(LANE_STEP),
            "loopback lane 1 carries its own word");
    $display("loopback: words rotated by %0d slots, clock lane by %0d", data_rotation, clock_rotation);

    sampling = 1'b1;
    wait (serial_count == 7 * WORDS);
    sampling = 1'b0;
    serial_rotation = counting_rotation(serial_lane_stream);
    check(serial_rotation >= 0, "transmit lane counts in slot order on the wire");
    check(pattern_rotation(clock_lane_stream) == serial_rotation, "panel clock lane reads 1100011 at the word boundary");
  endtask

  // domain 0 pix, 1 tx_r, 2 rx_l, 3 rx_r
  task automatic check_reset_request(input int domain, input string name);
    case (domain)
      0: force dut.pix_reset_request = 1'b1;
      1: force dut.tx_r_reset_request = 1'b1;
      2: force dut.rx_l_reset_request = 1'b1;
      default: force dut.rx_r_reset_request = 1'b1;
    endcase
    #100;
    check(dut.pix_rst === (domain == 0), {name, " request and pix_rst"});
    check(dut.tx_r_rst === (domain == 1), {name, " request and tx_r_rst"});
    check(dut.rx_l_rst === (domain == 2), {name, " request and rx_l_rst"});
    check(dut.rx_r_rst === (domain == 3), {name, " request and rx_r_rst"});
    check(panel_l_reset_n === (domain != 0) && panel_r_reset_n === (domain != 0), {name, " request and panel resets"});
    case (domain)
      0: release dut.pix_reset_request;
      1: release dut.tx_r_reset_request;
      2: release dut.rx_l_reset_request;
      default: release dut.rx_r_reset_request;
    endcase
    #100;
    check(!dut.pix_rst && !dut.tx_r_rst && !dut.rx_l_rst && !dut.rx_r_rst, {name, " request released"});
  endtask

  initial begin
    #200;
    reset_n = 1'b1;

    fork
      wait (dut.tx_ready && dut.rx_l_ready && dut.rx_r_ready && !dut.pix_rst && !dut.rx_l_rst && !dut.rx_r_rst);
      #50us;
    join_any
    check(dut.cascade_lock && dut.tx_pll_lock && dut.rx_l_lock && dut.rx_r_lock, "every PLL locks");
    check(dut.tx_ready && dut.rx_l_ready && dut.rx_r_ready, "every gearing start-up sequence completes");
    check(!dut.pix_rst && !dut.tx_r_rst && !dut.rx_l_rst && !dut.rx_r_rst, "every domain leaves reset");
    repeat (4) @(posedge dut.pix_clk);
    check(!$isunknown({panel_l_reset_n, panel_r_reset_n, tx_l_clk_p, tx_r_clk_p, tx_l_data_p, tx_r_data_p}),
          "no unknown panel output four cycles after reset");
    $display("clocks running at %0t", $realtime);

    measuring = 1'b1;
    #5us;
    measuring = 1'b0;
    check_frequency(cascade_meter.mhz(), CASCADE_MHZ, "cascade_clk");
    check_frequency(tx_edge_meter.mhz(), TX_EDGE_MHZ, "tx edge clock");
    check_frequency(pix_meter.mhz(), PIX_MHZ, "pix_clk");
    check_frequency(tx_r_meter.mhz(), PIX_MHZ, "tx_r_clk");
    check_frequency(panel_clock_meter.mhz(), PIX_MHZ, "tx_l_clk_p");
    check_frequency(rx_l_edge_meter.mhz(), LEFT_HOST_MHZ * 3.5, "rx_l_eclk");
    check_frequency(rx_l_meter.mhz(), LEFT_HOST_MHZ, "rx_l_clk");
    check_frequency(rx_r_edge_meter.mhz(), RIGHT_HOST_MHZ * 3.5, "rx_r_eclk");
    check_frequency(rx_r_meter.mhz(), RIGHT_HOST_MHZ, "rx_r_clk");

    disable_eyes();
    wait_kept_taps("left");
    wait_kept_taps("right");

    check_receive("left");
    check_receive("right");
    wait (bench_lock);
    repeat (20) @(posedge bench_sclk);
    check_loopback();

    check_reset_request(0, "pix");
    check_reset_request(1, "tx_r");
    check_reset_request(2, "rx_l");
    check_reset_request(3, "rx_r");
    disable_eyes();

    host_left_enable = 1'b0;
    #200;
    check(!dut.rx_l_lock, "left PLL unlocks when its host clock stops");
    check(dut.rx_l_rst === 1'b1, "left receive domain held in reset while unlocked");
    check(dut.rx_r_lock && !dut.rx_r_rst, "right receiver unaffected");
    host_left_enable = 1'b1;
    fork
      wait (dut.rx_l_ready && !dut.rx_l_rst);
      #20us;
    join_any
    check(dut.rx_l_lock && !dut.rx_l_rst, "left receiver relocks and leaves reset");
    wait_kept_taps("left");
    check_receive("left");
    check(!delay_control_unknown, "no unknown delay control from a receiver out of reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top smoke test failed");
    $finish;
  end

  initial begin
    #500us;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top smoke test timed out");
  end

endmodule
