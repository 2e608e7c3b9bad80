module bridge_top (
  input  logic       osc_clk,
  input  logic       reset_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       host_vsync_l,
  output logic       host_vsync_r,
  input  logic       rx_l_clk_p,
  input  logic [7:0] rx_l_data_p,
  input  logic       rx_r_clk_p,
  input  logic [7:0] rx_r_data_p,
  output logic       tx_l_clk_p,
  output logic [7:0] tx_l_data_p,
  output logic       tx_r_clk_p,
  output logic [7:0] tx_r_data_p,
  output logic       panel_l_reset_n,
  output logic       panel_r_reset_n,
  output logic [3:0] led
);

  // reset requests for single-domain reset tests, forced by the testbench
  wire pix_reset_request /* verilator public_flat_rw */;
  wire tx_r_reset_request /* verilator public_flat_rw */;
  wire rx_l_reset_request /* verilator public_flat_rw */;
  wire rx_r_reset_request /* verilator public_flat_rw */;

  assign pix_reset_request = 1'b0;
  assign tx_r_reset_request = 1'b0;
  assign rx_l_reset_request = 1'b0;
  assign rx_r_reset_request = 1'b0;

  // oscillator domain
  logic osc_rst;

  reset_sync osc_reset (.clk(osc_clk), .arst(!reset_n), .rst(osc_rst));

  // panel clock cascade, 25 MHz to 10.6164 MHz to 249.486 MHz
  /* verilator lint_off PINCONNECTEMPTY */
  logic cascade_clk, cascade_feedback, cascade_lock;
  logic tx_eclk, tx_feedback, tx_pll_lock;

  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .CLKOP_DIV(73),
    .CLKOP_CPHASE(72),
    .CLKOS_DIV(31),
    .CLKOS_CPHASE(30),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("INT_OS")
  ) pll_lr (
    .CLKI(osc_clk),
    .CLKFB(cascade_feedback),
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
    .CLKOP(cascade_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(cascade_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(cascade_feedback)
  );

  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOS_DIV(47),
    .CLKOS_CPHASE(46),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("INT_OS")
  ) pll_ll (
    .CLKI(cascade_clk),
    .CLKFB(tx_feedback),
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
    .CLKOP(tx_eclk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(tx_pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(tx_feedback)
  );

  // transmit edge clock, bridged to both sides
  logic tx_lock, tx_stop, tx_ddr_reset, tx_ready;
  logic tx_bridge_eclk, tx_edge_clk;
  logic pix_clk, tx_r_clk;

  assign tx_lock = cascade_lock && tx_pll_lock;

  gearing_sync tx_sync (
    .clk(osc_clk),
    .rst(osc_rst),
    .lock(tx_lock),
    .stop(tx_stop),
    .ddr_reset(tx_ddr_reset),
    .ready(tx_ready)
  );

  ECLKBRIDGECS tx_bridge (.CLK0(tx_eclk), .CLK1(), .SEL(1'b0), .ECSOUT(tx_bridge_eclk));

  ECLKSYNCB tx_eclk_sync (.ECLKI(tx_bridge_eclk), .STOP(tx_stop), .ECLKO(tx_edge_clk));

  // one divider serves both panel links. nextpnr can promote only one bridged
  // edge clock and places one divider per edge clock net, so tx_r_clk is pix_clk
  CLKDIVF #(.DIV("3.5")) pix_divider (.CLKI(tx_edge_clk), .RST(tx_ddr_reset), .ALIGNWD(1'b0), .CDIVX(pix_clk));

  assign tx_r_clk = pix_clk;

  // receive clocks, 69.696 MHz forwarded clock to 243.936 MHz edge clock
  logic rx_l_pll_clk, rx_l_feedback, rx_l_lock, rx_l_stop, rx_l_ddr_reset, rx_l_ready;
  logic rx_l_eclk, rx_l_clk;
  logic rx_r_pll_clk, rx_r_feedback, rx_r_lock, rx_r_stop, rx_r_ddr_reset, rx_r_ready;
  logic rx_r_eclk, rx_r_clk;

  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH("INT_OP")
  ) pll_ul (
    .CLKI(rx_l_clk_p),
    .CLKFB(rx_l_feedback),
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
    .CLKOP(rx_l_pll_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(rx_l_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(rx_l_feedback)
  );

  gearing_sync rx_l_sync (
    .clk(osc_clk),
    .rst(osc_rst),
    .lock(rx_l_lock),
    .stop(rx_l_stop),
    .ddr_reset(rx_l_ddr_reset),
    .ready(rx_l_ready)
  );

  ECLKSYNCB rx_l_eclk_sync (.ECLKI(rx_l_pll_clk), .STOP(rx_l_stop), .ECLKO(rx_l_eclk));

  CLKDIVF #(.DIV("3.5")) rx_l_divider (.CLKI(rx_l_eclk), .RST(rx_l_ddr_reset), .ALIGNWD(1'b0), .CDIVX(rx_l_clk));

  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH("INT_OP")
  ) pll_ur (
    .CLKI(rx_r_clk_p),
    .CLKFB(rx_r_feedback),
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
    .CLKOP(rx_r_pll_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(rx_r_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(rx_r_feedback)
  );

  gearing_sync rx_r_sync (
    .clk(osc_clk),
    .rst(osc_rst),
    .lock(rx_r_lock),
    .stop(rx_r_stop),
    .ddr_reset(rx_r_ddr_reset),
    .ready(rx_r_ready)
  );

  ECLKSYNCB rx_r_eclk_sync (.ECLKI(rx_r_pll_clk), .STOP(rx_r_stop), .ECLKO(rx_r_eclk));

  CLKDIVF #(.DIV("3.5")) rx_r_divider (.CLKI(rx_r_eclk), .RST(rx_r_ddr_reset), .ALIGNWD(1'b0), .CDIVX(rx_r_clk));

  /* verilator lint_on PINCONNECTEMPTY */

  // domain resets, each released on its own clock
  logic pix_rst, tx_r_rst, rx_l_rst, rx_r_rst;

  reset_sync pix_reset (
    .clk(pix_clk),
    .arst(!reset_n || !tx_lock || !tx_ready || pix_reset_request),
    .rst(pix_rst)
  );

  reset_sync tx_r_reset (
    .clk(tx_r_clk),
    .arst(!reset_n || !tx_lock || !tx_ready || tx_r_reset_request),
    .rst(tx_r_rst)
  );

  reset_sync rx_l_reset (
    .clk(rx_l_clk),
    .arst(!reset_n || !rx_l_lock || !rx_l_ready || rx_l_reset_request),
    .rst(rx_l_rst)
  );

  reset_sync rx_r_reset (
    .clk(rx_r_clk),
    .arst(!reset_n || !rx_r_lock || !rx_r_ready || rx_r_reset_request),
    .rst(rx_r_rst)
  );

  // pix_rst reaches some 6,000 flops, so it is carried on a global clock line
  logic pix_rst_global;

  DCCA pix_reset_buffer (.CLKI(pix_rst), .CE(1'b1), .CLKO(pix_rst_global));

  assign panel_l_reset_n = !pix_rst;
  assign panel_r_reset_n = !pix_rst;

  // receive lanes, slot 0 (first on the wire) on Q0
  logic [55:0] rx_l_bits, rx_r_bits;
  logic [7:0] rx_l_delay_loadn, rx_l_delay_move, rx_l_delay_direction, rx_l_delay_cflag;
  logic [7:0] rx_r_delay_loadn, rx_r_delay_move, rx_r_delay_direction, rx_r_delay_cflag;

  for (genvar lane = 0; lane < 8; lane++) begin : rx_l_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_l_data_p[lane]),
      .LOADN(rx_l_delay_loadn[lane]),
      .MOVE(rx_l_delay_move[lane]),
      .DIRECTION(rx_l_delay_direction[lane]),
      .Z(delayed),
      .CFLAG(rx_l_delay_cflag[lane])
    );

    IDDR71B #(.GSR("DISABLED")) gearing (
      .D(delayed),
      .SCLK(rx_l_clk),
      .ECLK(rx_l_eclk),
      .RST(rx_l_ddr_reset),
      .ALIGNWD(1'b0),
      .Q0(rx_l_bits[7 * lane]),
      .Q1(rx_l_bits[7 * lane + 1]),
      .Q2(rx_l_bits[7 * lane + 2]),
      .Q3(rx_l_bits[7 * lane + 3]),
      .Q4(rx_l_bits[7 * lane + 4]),
      .Q5(rx_l_bits[7 * lane + 5]),
      .Q6(rx_l_bits[7 * lane + 6])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : rx_r_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_r_data_p[lane]),
      .LOADN(rx_r_delay_loadn[lane]),
      .MOVE(rx_r_delay_move[lane]),
      .DIRECTION(rx_r_delay_direction[lane]),
      .Z(delayed),
      .CFLAG(rx_r_delay_cflag[lane])
    );

    IDDR71B #(.GSR("DISABLED")) gearing (
      .D(delayed),
      .SCLK(rx_r_clk),
      .ECLK(rx_r_eclk),
      .RST(rx_r_ddr_reset),
      .ALIGNWD(1'b0),
      .Q0(rx_r_bits[7 * lane]),
      .Q1(rx_r_bits[7 * lane + 1]),
      .Q2(rx_r_bits[7 * lane + 2]),
      .Q3(rx_r_bits[7 * lane + 3]),
      .Q4(rx_r_bits[7 * lane + 4]),
      .Q5(rx_r_bits[7 * lane + 5]),
      .Q6(rx_r_bits[7 * lane + 6])
    );
  end

  // transmit lanes, slot 0 on D0, the clock lane last
  logic [55:0] tx_l_bits, tx_r_bits;
  logic [6:0] tx_l_clock_bits, tx_r_clock_bits;
  logic [8:0][6:0] tx_l_words, tx_r_words;
  logic [8:0] tx_l_pads, tx_r_pads;

  assign tx_l_words = {tx_l_clock_bits, tx_l_bits};
  assign tx_r_words = {tx_r_clock_bits, tx_r_bits};

  for (genvar lane = 0; lane < 9; lane++) begin : tx_lane
    ODDR71B #(.GSR("DISABLED")) left (
      .SCLK(pix_clk),
      .ECLK(tx_edge_clk),
      .RST(tx_ddr_reset),
      .D0(tx_l_words[lane][0]),
      .D1(tx_l_words[lane][1]),
      .D2(tx_l_words[lane][2]),
      .D3(tx_l_words[lane][3]),
      .D4(tx_l_words[lane][4]),
      .D5(tx_l_words[lane][5]),
      .D6(tx_l_words[lane][6]),
      .Q(tx_l_pads[lane])
    );

    ODDR71B #(.GSR("DISABLED")) right (
      .SCLK(tx_r_clk),
      .ECLK(tx_edge_clk),
      .RST(tx_ddr_reset),
      .D0(tx_r_words[lane][0]),
      .D1(tx_r_words[lane][1]),
      .D2(tx_r_words[lane][2]),
      .D3(tx_r_words[lane][3]),
      .D4(tx_r_words[lane][4]),
      .D5(tx_r_words[lane][5]),
      .D6(tx_r_words[lane][6]),
      .Q(tx_r_pads[lane])
    );
  end

  assign tx_l_data_p = tx_l_pads[7:0];
  assign tx_l_clk_p = tx_l_pads[8];
  assign tx_r_data_p = tx_r_pads[7:0];
  assign tx_r_clk_p = tx_r_pads[8];

  // core
  logic core_miso, core_miso_oe;

  bridge_core core (
    .pix_clk,
    .pix_rst(pix_rst_global),
    .tx_r_clk,
    .tx_r_rst,
    .rx_l_clk,
    .rx_l_rst,
    .rx_l_bits,
    .rx_l_delay_loadn,
    .rx_l_delay_move,
    .rx_l_delay_direction,
    .rx_l_delay_cflag,
    .rx_r_clk,
    .rx_r_rst,
    .rx_r_bits,
    .rx_r_delay_loadn,
    .rx_r_delay_move,
    .rx_r_delay_direction,
    .rx_r_delay_cflag,
    .tx_l_bits,
    .tx_l_clock_bits,
    .tx_r_bits,
    .tx_r_clock_bits,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso(core_miso),
    .spi_miso_oe(core_miso_oe),
    .host_vsync_l,
    .host_vsync_r,
    .led
  );

  assign spi_miso = core_miso_oe ? core_miso : 1'bz;

endmodule
