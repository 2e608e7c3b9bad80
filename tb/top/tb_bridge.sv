`timescale 1ps / 1ps

// the netlist build binds only the row and frame probes, so the mailbox,
// count, row setup and transmitter probes are left out when it sets the
// probe paths
`ifndef PROBE_LEFT
`define PROBE_LEFT dut.core.eye_left.control
`define PROBE_REGISTERS dut.core.regs
`define PROBE_SETUP dut.core.setup
`define PROBE_EVENTS
`define PROBE_PANEL_LEFT dut.core.eye_left
`define PROBE_PANEL_RIGHT dut.core.eye_right
`endif
`ifndef PROBE_RIGHT
`define PROBE_RIGHT dut.core.eye_right.control
`endif

module tb_bridge;

  import "DPI-C" function int tb_start(input int loopback, input string case_path);
  import "DPI-C" function int tb_command(input longint now, output longint first, output longint second);
  import "DPI-C" function int tb_spi_mosi(input int index);
  import "DPI-C" function void tb_spi_miso(input int index, input int value, input longint last_rise);
  import "DPI-C" function void tb_row_load(input int eye, input longint now, input int index, input int count);
  import "DPI-C" function void tb_frame_start(input int eye, input longint now);
  import "DPI-C" function void tb_mailbox(input int eye, input longint now, input int state, input int faults,
                                          input int toggle, input int idle);
  import "DPI-C" function void tb_count(input int eye, input longint now);
  import "DPI-C" function void tb_register_write(input int address, input int data, input longint now);
  import "DPI-C" function void tb_pin(input int pin, input longint now, input int value);
  import "DPI-C" function void tb_setup_probe();
  import "DPI-C" function void tb_event_probe();
  import "DPI-C" function void tb_setup_request(input int eye, input longint now, input int row);
  import "DPI-C" function void tb_setup_record(input int eye, input longint now, input int row);
  import "DPI-C" function void tb_signature_probe(input int eye);
  import "DPI-C" function void tb_sent_word(input int eye, input longint now, input longint word, input int signature,
                                            input int reset);
  import "DPI-C" function int tb_finish(input longint now);

  // command codes and pin numbers shared with harness.h
  localparam int COMMAND_WAIT = 0;
  localparam int COMMAND_SPI = 1;
  localparam int COMMAND_RESET = 2;

  localparam int PIN_PANEL_RESET_LEFT = 0;
  localparam int PIN_PANEL_RESET_RIGHT = 1;
  localparam int PIN_VSYNC_LEFT = 2;
  localparam int PIN_VSYNC_RIGHT = 3;
  localparam int PIN_LED = 4;
  localparam int PIN_MISO_FLOAT = 5;
  localparam int PIN_RESET = 8;

`ifndef LOOPBACK
  localparam int DOMAIN_PIX = 0;
  localparam int DOMAIN_RX_LEFT = 1;
  localparam int DOMAIN_RX_RIGHT = 2;
  localparam int DOMAIN_TX_RIGHT = 3;
`endif

`ifdef LOOPBACK
  localparam int LOOPBACK = 1;
`else
  localparam int LOOPBACK = 0;
`endif

  // board oscillator
  logic osc_clk;
  initial begin
    osc_clk = 1'b0;
    forever #20000 osc_clk = ~osc_clk;
  end

`ifndef LOOPBACK
  logic reset_n = 1'b1;
`endif
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;

  // A weak driver shows whether anything else drives spi_miso: while the
  // target releases the pin, the net follows both levels of this driver.
  logic miso_pull = 1'b0;
  assign (weak0, weak1) spi_miso = miso_pull;

  logic rx_l_clk_p;
  logic [7:0] rx_l_data_p;
  logic rx_r_clk_p;
  logic [7:0] rx_r_data_p;

  wire tx_l_clk_p;
  wire [7:0] tx_l_data_p;
  wire tx_r_clk_p;
  wire [7:0] tx_r_data_p;

  wire host_vsync_l;
  wire host_vsync_r;
  wire panel_l_reset_n;
  wire panel_r_reset_n;
  wire [3:0] led;

  // host links
  host_link_source #(.LINK(0)) host_left (.clk_p(rx_l_clk_p), .data_p(rx_l_data_p));
  host_link_source #(.LINK(1)) host_right (.clk_p(rx_r_clk_p), .data_p(rx_r_data_p));

`ifdef LOOPBACK
  // host words straight back into a decoder, panel words from the emulator
  panel_link_sink #(.LINK(2)) host_left_echo (.clk_p(rx_l_clk_p), .data_p(rx_l_data_p));
  panel_link_sink #(.LINK(3)) host_right_echo (.clk_p(rx_r_clk_p), .data_p(rx_r_data_p));

  logic emulated_l_clk_p;
  logic [7:0] emulated_l_data_p;
  logic emulated_r_clk_p;
  logic [7:0] emulated_r_data_p;

  host_link_source #(.LINK(2)) panel_left_source (.clk_p(emulated_l_clk_p), .data_p(emulated_l_data_p));
  host_link_source #(.LINK(3)) panel_right_source (.clk_p(emulated_r_clk_p), .data_p(emulated_r_data_p));

  assign tx_l_clk_p = emulated_l_clk_p;
  assign tx_l_data_p = emulated_l_data_p;
  assign tx_r_clk_p = emulated_r_clk_p;
  assign tx_r_data_p = emulated_r_data_p;

  assign host_vsync_l = 1'b0;
  assign host_vsync_r = 1'b0;
  assign panel_l_reset_n = 1'b1;
  assign panel_r_reset_n = 1'b1;
  assign led = '0;

  spi_register_stub target (.spi_sck, .spi_cs_n, .spi_mosi, .spi_miso);
`else
  bridge_top dut (
    .osc_clk,
    .reset_n,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .host_vsync_l,
    .host_vsync_r,
    .rx_l_clk_p,
    .rx_l_data_p,
    .rx_r_clk_p,
    .rx_r_data_p,
    .tx_l_clk_p,
    .tx_l_data_p,
    .tx_r_clk_p,
    .tx_r_data_p,
    .panel_l_reset_n,
    .panel_r_reset_n,
    .led
  );

  // row start and frame start probes, sampled after the pix_clk edge settles
  always @(posedge `PROBE_LEFT.row_load) begin
    #1;
    tb_row_load(0, $time - 1, int'(`PROBE_LEFT.row_index), int'(`PROBE_LEFT.row_n));
  end

  always @(posedge `PROBE_RIGHT.row_load) begin
    #1;
    tb_row_load(1, $time - 1, int'(`PROBE_RIGHT.row_index), int'(`PROBE_RIGHT.row_n));
  end

  always @(posedge `PROBE_LEFT.frame_start) tb_frame_start(0, $time);
  always @(posedge `PROBE_RIGHT.frame_start) tb_frame_start(1, $time);

`ifdef PROBE_EVENTS
  // mailbox and count probes, taken on the pix_clk edge that ends the cycle
  initial tb_event_probe();

  always @(posedge `PROBE_LEFT.clk) begin
    if (`PROBE_LEFT.event_accept)
      tb_mailbox(0, $time, int'(`PROBE_LEFT.state),
                 int'({`PROBE_LEFT.schedule_fault, `PROBE_LEFT.watchdog_trip, `PROBE_LEFT.event_fault,
                       !`PROBE_LEFT.receiver_up}),
                 int'(`PROBE_LEFT.mailbox_receive.synced), int'(`PROBE_LEFT.idle_cycles));
    if (`PROBE_LEFT.row_count != `PROBE_LEFT.row_count_last) tb_count(0, $time);
  end

  always @(posedge `PROBE_RIGHT.clk) begin
    if (`PROBE_RIGHT.event_accept)
      tb_mailbox(1, $time, int'(`PROBE_RIGHT.state),
                 int'({`PROBE_RIGHT.schedule_fault, `PROBE_RIGHT.watchdog_trip, `PROBE_RIGHT.event_fault,
                       !`PROBE_RIGHT.receiver_up}),
                 int'(`PROBE_RIGHT.mailbox_receive.synced), int'(`PROBE_RIGHT.idle_cycles));
    if (`PROBE_RIGHT.row_count != `PROBE_RIGHT.row_count_last) tb_count(1, $time);
  end

  // register write strobe, taken on the pix_clk edge that ends its cycle,
  // with the data word of the eye's own copy for a write to an eye
  always @(posedge `PROBE_REGISTERS.clk) begin
    if (`PROBE_REGISTERS.write_strobe)
      tb_register_write(int'(`PROBE_REGISTERS.request_address),
                        `PROBE_REGISTERS.eye[0].group_here != 0 ? int'(`PROBE_REGISTERS.eye[0].request_word)
                        : `PROBE_REGISTERS.eye[1].group_here != 0 ? int'(`PROBE_REGISTERS.eye[1].request_word)
                        : int'(`PROBE_REGISTERS.request_data), $time);
  end
`endif

`ifdef PROBE_SETUP
  // row setup requests and records, taken on the pix_clk edge that ends the cycle
  initial tb_setup_probe();

  always @(posedge `PROBE_SETUP.clk) begin
    if (`PROBE_SETUP.req_valid_left) tb_setup_request(0, $time, int'(`PROBE_SETUP.req_row_left));
    if (`PROBE_SETUP.req_valid_right) tb_setup_request(1, $time, int'(`PROBE_SETUP.req_row_right));
    if (`PROBE_SETUP.record_valid_left) tb_setup_record(0, $time, int'(`PROBE_SETUP.record_left.row));
    if (`PROBE_SETUP.record_valid_right) tb_setup_record(1, $time, int'(`PROBE_SETUP.record_right.row));
  end
`endif

`ifdef PROBE_PANEL_LEFT
  // the transmitter's input word and FRAME_SIGNATURE of each eye, taken on
  // the pix_clk edge that ends the cycle
  initial begin
    tb_signature_probe(0);
    tb_signature_probe(1);
  end

  always @(posedge `PROBE_PANEL_LEFT.pix_clk)
    tb_sent_word(0, $time, longint'(`PROBE_PANEL_LEFT.transmitter.words[1]), int'(`PROBE_PANEL_LEFT.test.signature),
                 int'(`PROBE_PANEL_LEFT.pix_rst));

  always @(posedge `PROBE_PANEL_RIGHT.pix_clk)
    tb_sent_word(1, $time, longint'(`PROBE_PANEL_RIGHT.transmitter.words[1]), int'(`PROBE_PANEL_RIGHT.test.signature),
                 int'(`PROBE_PANEL_RIGHT.pix_rst));
`endif
`endif

  // panel links
  panel_link_sink #(.LINK(0)) panel_left (.clk_p(tx_l_clk_p), .data_p(tx_l_data_p));
  panel_link_sink #(.LINK(1)) panel_right (.clk_p(tx_r_clk_p), .data_p(tx_r_data_p));

  // sideband outputs
  always @(panel_l_reset_n) tb_pin(PIN_PANEL_RESET_LEFT, $time, int'(panel_l_reset_n));
  always @(panel_r_reset_n) tb_pin(PIN_PANEL_RESET_RIGHT, $time, int'(panel_r_reset_n));
  always @(host_vsync_l) tb_pin(PIN_VSYNC_LEFT, $time, int'(host_vsync_l));
  always @(host_vsync_r) tb_pin(PIN_VSYNC_RIGHT, $time, int'(host_vsync_r));
  always @(led) tb_pin(PIN_LED, $time, int'(led));

  // spi_miso must float while spi_cs_n is high
  task automatic check_miso_released();
    logic low;
    logic high;

    miso_pull = 1'b0;
    #1;
    low = spi_miso;
    miso_pull = 1'b1;
    #1;
    high = spi_miso;
    miso_pull = 1'b0;
    tb_pin(PIN_MISO_FLOAT, $time, int'(low === 1'b0 && high === 1'b1));
  endtask

  // SPI controller, mode 0
  task automatic spi_transfer(input int count, input longint half_period);
    logic [7:0] mosi_byte;
    logic [7:0] miso_byte;

    check_miso_released();
    spi_cs_n = 1'b0;
    miso_byte = '0;
    for (int index = 0; index < count; index++) begin
      mosi_byte = 8'(tb_spi_mosi(index));
      for (int position = 7; position >= 0; position--) begin
        spi_mosi = mosi_byte[position];
        #(half_period);
        spi_sck = 1'b1;
        miso_byte[position] = spi_miso;
        if (position == 0) tb_spi_miso(index, int'(miso_byte), $time);
        #(half_period);
        spi_sck = 1'b0;
      end
    end
    #(half_period);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(half_period);
    check_miso_released();
    #(half_period - 2);
  endtask

  // single-domain resets through the request nets of the top
  task automatic reset_domain(input int domain, input longint duration);
    tb_pin(PIN_RESET + domain, $time, 1);
`ifndef LOOPBACK
    case (domain)
      DOMAIN_PIX: force dut.pix_reset_request = 1'b1;
      DOMAIN_RX_LEFT: force dut.rx_l_reset_request = 1'b1;
      DOMAIN_RX_RIGHT: force dut.rx_r_reset_request = 1'b1;
      DOMAIN_TX_RIGHT: force dut.tx_r_reset_request = 1'b1;
      default: reset_n = 1'b0;
    endcase
`endif
    #(duration);
`ifndef LOOPBACK
    case (domain)
      DOMAIN_PIX: release dut.pix_reset_request;
      DOMAIN_RX_LEFT: release dut.rx_l_reset_request;
      DOMAIN_RX_RIGHT: release dut.rx_r_reset_request;
      DOMAIN_TX_RIGHT: release dut.tx_r_reset_request;
      default: reset_n = 1'b1;
    endcase
`endif
    tb_pin(PIN_RESET + domain, $time, 0);
  endtask

  // case script
  initial begin
    longint first;
    longint second;
    int code;
    int errors;
    string case_path;

    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case= given");
    if (tb_start(LOOPBACK, case_path) != 0) $fatal(1, "case setup failed");

    forever begin
      code = tb_command($time, first, second);
      if (code == COMMAND_WAIT) begin
        #(first);
      end else if (code == COMMAND_SPI) begin
        spi_transfer(int'(first), second);
      end else if (code == COMMAND_RESET) begin
        // the reset runs beside the script, so traffic can go on meanwhile
        begin
          automatic int domain = int'(first);
          automatic longint duration = second;
          fork
            reset_domain(domain, duration);
          join_none
        end
      end else begin
        errors = tb_finish($time);
        if (errors != 0) $fatal(1, "%0d errors", errors);
        $finish;
      end
    end
  end

endmodule
