`timescale 1ns / 1ps

module idle_host_link #(
  parameter real PPM = 0.0
) (
  output logic       clk_p,
  output logic [7:0] data_p
);

  localparam real SLOT = 1000.0 / (69.696 * 7.0 * (1.0 + PPM * 1.0e-6));
  localparam logic [6:0] CLOCK_SLOTS = 7'b1100011;
  localparam logic [6:0] SYNC_SLOTS = 7'b1111000;

  real edge_time;

  // every pair sends the sync word, slot 0 first
  initial begin
    clk_p = 1'b0;
    data_p = '0;
    edge_time = 0.0;
    forever begin
      for (int slot = 0; slot < 7; slot++) begin
        clk_p = CLOCK_SLOTS[slot];
        data_p = {8{SYNC_SLOTS[slot]}};
        edge_time = edge_time + SLOT;
        #(edge_time - $realtime);
      end
    end
  end

endmodule

module fourstate_tb;

  localparam real SPI_HALF_PERIOD = 20.0;
  localparam real RESET_TIME = 2000.0;
  localparam real RELEASE_LIMIT = 60000.0;
  localparam real CHECK_TIME = 40000.0;
  localparam real INJECT_DELAY = 15000.0;
  localparam int MINIMUM_EDGES = 100;
  localparam int CLOCKS = 9;

  localparam logic [31:0] IDENTIFIER = 32'h4252_4447;

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        host_vsync_l, host_vsync_r;
  logic       rx_l_clk_p, rx_r_clk_p;
  logic [7:0] rx_l_data_p, rx_r_data_p;
  wire        tx_l_clk_p, tx_r_clk_p;
  wire  [7:0] tx_l_data_p, tx_r_data_p;
  wire        panel_l_reset_n, panel_r_reset_n;
  wire  [3:0] led;

  bridge_top dut (.*);

  idle_host_link #(.PPM(180.0)) host_left (.clk_p(rx_l_clk_p), .data_p(rx_l_data_p));
  idle_host_link #(.PPM(-240.0)) host_right (.clk_p(rx_r_clk_p), .data_p(rx_r_data_p));

  always #20.0 osc_clk = !osc_clk;

  // output checks
  localparam int PORTS = 10;

  logic  checking = 1'b0;
  real   select_changed = -1.0;
  int    edges [CLOCKS];
  int    unknown_ports = 0;
  logic  reported [PORTS];
  string clock_names [CLOCKS] = '{"osc_clk", "pix_clk", "tx_r_clk", "rx_l_clk", "rx_r_clk",
                                  "tx_edge_clk", "rx_l_eclk", "rx_r_eclk", "spi_sck"};
  string port_names [PORTS] = '{"tx_l_clk_p", "tx_l_data_p", "tx_r_clk_p", "tx_r_data_p", "host_vsync_l",
                                "host_vsync_r", "panel_l_reset_n", "panel_r_reset_n", "led", "spi_miso"};

  initial begin
    for (int clock = 0; clock < CLOCKS; clock++) edges[clock] = 0;
    for (int port = 0; port < PORTS; port++) reported[port] = 1'b0;
  end

  // the first unknown of each port is reported, and the run fails at its end
  task automatic check_bits(input int port, input logic [7:0] value, input int width, input int clock);
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1 && !reported[port]) begin
        if (width == 1)
          $display("ERROR: %0.3f ns: %s is %b at an edge of %s", $realtime, port_names[port], value[index],
                   clock_names[clock]);
        else
          $display("ERROR: %0.3f ns: %s[%0d] is %b at an edge of %s", $realtime, port_names[port], index,
                   value[index], clock_names[clock]);
        reported[port] = 1'b1;
        unknown_ports++;
      end
    end
  endtask

  task automatic check_outputs(input int clock);
    if (checking) begin
      edges[clock]++;
      check_bits(0, {7'd0, tx_l_clk_p}, 1, clock);
      check_bits(1, tx_l_data_p, 8, clock);
      check_bits(2, {7'd0, tx_r_clk_p}, 1, clock);
      check_bits(3, tx_r_data_p, 8, clock);
      check_bits(4, {7'd0, host_vsync_l}, 1, clock);
      check_bits(5, {7'd0, host_vsync_r}, 1, clock);
      check_bits(6, {7'd0, panel_l_reset_n}, 1, clock);
      check_bits(7, {7'd0, panel_r_reset_n}, 1, clock);
      check_bits(8, {4'd0, led}, 4, clock);

      // chip select may change in this very time step, so that step is skipped
      if ($realtime != select_changed) begin
        if (spi_cs_n === 1'b0) begin
          check_bits(9, {7'd0, spi_miso}, 1, clock);
        end else if (spi_miso !== 1'bz && !reported[9]) begin
          $display("ERROR: %0.3f ns: spi_miso is %b with spi_cs_n high at an edge of %s", $realtime,
                   spi_miso, clock_names[clock]);
          reported[9] = 1'b1;
          unknown_ports++;
        end
      end
    end
  endtask

  always @(posedge osc_clk) check_outputs(0);
  always @(posedge dut.pix_clk) check_outputs(1);
  always @(posedge dut.tx_r_clk) check_outputs(2);
  always @(posedge dut.rx_l_clk) check_outputs(3);
  always @(posedge dut.rx_r_clk) check_outputs(4);
  always @(dut.tx_edge_clk) check_outputs(5);
  always @(dut.rx_l_eclk) check_outputs(6);
  always @(dut.rx_r_eclk) check_outputs(7);
  always @(spi_sck) check_outputs(8);

  // SPI controller, mode 0
  task automatic select(input logic level);
    spi_cs_n = level;
    select_changed = $realtime;
  endtask

  task automatic spi_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int position = 7; position >= 0; position--) begin
      spi_mosi = out_byte[position];
      #(SPI_HALF_PERIOD);
      spi_sck = 1'b1;
      in_byte[position] = spi_miso;
      #(SPI_HALF_PERIOD);
      spi_sck = 1'b0;
    end
  endtask

  task automatic end_transfer;
    #(SPI_HALF_PERIOD);
    select(1'b1);
    spi_mosi = 1'b0;
    #(4.0 * SPI_HALF_PERIOD);
  endtask

  int errors = 0;

  task automatic check_status(input logic [7:0] status);
    if (status[7] !== 1'b0) begin
      $display("ERROR: %0.3f ns: status byte %b reports pix_clk in reset", $realtime, status);
      errors++;
    end
  endtask

  task automatic register_write(input logic [14:0] address, input logic [31:0] first, input logic [31:0] second,
                                input int words);
    logic [7:0] status;
    logic [7:0] unused;
    logic [31:0] data;

    select(1'b0);
    #(SPI_HALF_PERIOD);
    spi_byte({1'b0, address[14:8]}, status);
    spi_byte(address[7:0], unused);
    for (int word = 0; word < words; word++) begin
      data = word == 0 ? first : second;
      for (int part = 3; part >= 0; part--) spi_byte(data[8 * part +: 8], unused);
    end
    end_transfer();
    check_status(status);
    $display("%0.3f ns: wrote %0d word(s) from 0x%04h", $realtime, words, address);
  endtask

  task automatic register_read(input logic [14:0] address, input logic [31:0] first, input logic [31:0] second,
                               input int words);
    logic [7:0] status;
    logic [7:0] unused;
    logic [7:0] in_byte;
    logic [31:0] data;
    logic [31:0] expected;

    select(1'b0);
    #(SPI_HALF_PERIOD);
    spi_byte({1'b1, address[14:8]}, status);
    spi_byte(address[7:0], unused);
    spi_byte(8'h00, unused);
    for (int word = 0; word < words; word++) begin
      for (int part = 3; part >= 0; part--) begin
        spi_byte(8'h00, in_byte);
        data[8 * part +: 8] = in_byte;
      end
      expected = word == 0 ? first : second;
      if (data !== expected) begin
        $display("ERROR: %0.3f ns: read 0x%04h returned 0x%08h, expected 0x%08h", $realtime,
                 address + 15'(word), data, expected);
        errors++;
      end else begin
        $display("%0.3f ns: read 0x%04h = 0x%08h", $realtime, address + 15'(word), data);
      end
    end
    end_transfer();
    check_status(status);
  endtask

  // reset, lock and release
  initial begin
    #(RESET_TIME);
    reset_n = 1'b1;
    $display("%0.3f ns: reset_n released", $realtime);

    fork
      begin
        wait (dut.tx_lock === 1'b1 && dut.rx_l_lock === 1'b1 && dut.rx_r_lock === 1'b1);
        $display("%0.3f ns: all PLLs locked", $realtime);
        wait (dut.osc_rst === 1'b0 && dut.pix_rst === 1'b0 && dut.tx_r_rst === 1'b0 &&
              dut.rx_l_rst === 1'b0 && dut.rx_r_rst === 1'b0);
      end
      #(RELEASE_LIMIT);
    join_any
    disable fork;

    if (dut.pix_rst !== 1'b0 || dut.tx_r_rst !== 1'b0 || dut.rx_l_rst !== 1'b0 || dut.rx_r_rst !== 1'b0) begin
      $display("ERROR: %0.3f ns: domain resets not released (pix %b, tx_r %b, rx_l %b, rx_r %b)", $realtime,
               dut.pix_rst, dut.tx_r_rst, dut.rx_l_rst, dut.rx_r_rst);
      $fatal(1, "no release");
    end

    checking = 1'b1;
    $display("%0.3f ns: every domain out of reset, checking outputs", $realtime);
  end

  // register traffic
  logic traffic_done = 1'b0;

  initial begin
    wait (checking);
    #(1000.0);
    register_read(15'h0000, IDENTIFIER, 32'h0, 1);
    register_read(15'h0217, 32'd50, 32'h0, 1);
    register_write(15'h0101, 32'h1234_5678, 32'h9ABC_DEF0, 2);
    register_read(15'h0101, 32'h1234_5678, 32'h9ABC_DEF0, 2);
    register_write(15'h0210, 32'h0028_1000, 32'h0, 1);
    register_read(15'h0210, 32'h0028_1000, 32'h0, 1);
    register_read(15'h0000, IDENTIFIER, 32'h0, 1);
    traffic_done = 1'b1;
  end

  // planted unknown, to show that the check fails
  initial begin
    if ($test$plusargs("inject_x")) begin
      wait (checking);
      #(INJECT_DELAY);
      $display("%0.3f ns: forcing led[1] to x", $realtime);
      force led[1] = 1'bx;
    end
  end

  // verdict
  initial begin
    wait (checking);
    #(CHECK_TIME);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("%-12s %0d edges checked", clock_names[clock], edges[clock]);
      if (edges[clock] < MINIMUM_EDGES) begin
        $display("ERROR: %s ran only %0d edges in the check window", clock_names[clock], edges[clock]);
        errors++;
      end
    end
    if (!traffic_done) begin
      $display("ERROR: register traffic did not finish in the check window");
      errors++;
    end
    if (unknown_ports != 0 || errors != 0)
      $fatal(1, "%0d port(s) unknown or driven, %0d other errors", unknown_ports, errors);
    $display("PASS: no unknown output in %0.1f us after reset", CHECK_TIME / 1000.0);
    $finish;
  end

endmodule
