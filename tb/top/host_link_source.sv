`timescale 1ps / 1ps

module host_link_source #(
  parameter int LINK = 0
) (
  output logic       clk_p,
  output logic [7:0] data_p
);

  import "DPI-C" function void tb_link_word(input int link, input longint now, output longint word,
                                            output int mode, output real period, output int skew_version);
  import "DPI-C" function int tb_link_skew(input int link, input int pair);

  // mode bits from the case script
  localparam int CLOCK_RUNNING = 1;
  localparam int CLOCK_LEVEL = 2;
  localparam int DATA_ON = 4;

  // slot j in bit j
  localparam logic [6:0] CLOCK_SLOTS = 7'b1100011;

  // pairs 0 to 7 are the data pairs, pair 8 the forwarded clock
  logic [8:0] launched;
  int skew [9];

  initial begin
    longint word;
    int mode;
    real period;
    real edge_time;
    int version;
    int seen_version;

    launched = '0;
    edge_time = 0.0;
    seen_version = 0;
    for (int pair = 0; pair < 9; pair++) skew[pair] = 0;

    forever begin
      tb_link_word(LINK, $time, word, mode, period, version);
      if (version != seen_version) begin
        for (int pair = 0; pair < 9; pair++) skew[pair] = tb_link_skew(LINK, pair);
        seen_version = version;
      end

      // slot 0 first, clock edge-aligned to the word
      for (int slot = 0; slot < 7; slot++) begin
        if ((mode & CLOCK_RUNNING) != 0) launched[8] = CLOCK_SLOTS[slot];
        else launched[8] = (mode & CLOCK_LEVEL) != 0;

        for (int pair = 0; pair < 8; pair++)
          launched[pair] = (mode & DATA_ON) != 0 && word[7 * pair + slot];

        edge_time += period / 7.0;
        #(longint'(edge_time) - $time);
      end
    end
  end

  // Each pair has its own transport delay, which can be longer than a bit.
  // The simulator keeps only one intra-assignment delay in flight, so every
  // edge is carried by one of sixteen processes in turn, which holds for delays
  // up to fifteen bits. Every delay is 1 ps longer than set, which keeps the
  // skews and avoids a #0 that the loopback build does not schedule.
  localparam int FLIGHTS = 16;

  for (genvar pair = 0; pair < 9; pair++) begin : pair_delay
    logic level;
    logic edge_value;
    int edges;
    event launch;

    initial begin
      level = 1'b0;
      edge_value = 1'b0;
      edges = 0;
    end

    always begin
      @(launched[pair]);
      edge_value = launched[pair];
      edges = edges + 1;
      ->launch;
    end

    /* verilator lint_off MULTIDRIVEN */
    for (genvar flight = 0; flight < FLIGHTS; flight++) begin : flights
      always begin
        logic value;
        @(launch);
        if (edges % FLIGHTS == flight) begin
          value = edge_value;
          #(skew[pair] + 1);
          level = value;
        end
      end
    end
    /* verilator lint_on MULTIDRIVEN */
  end

  assign clk_p = pair_delay[8].level;
  for (genvar pair = 0; pair < 8; pair++) begin : data_output
    assign data_p[pair] = pair_delay[pair].level;
  end

endmodule
