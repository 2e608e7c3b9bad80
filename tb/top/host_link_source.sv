`timescale 1ps / 1ps

module host_link_source #(
  parameter int LINK = 0
) (
  output logic       clk_p,
  output logic [7:0] data_p
);

  import "DPI-C" function void tb_link_word(input int link, input longint now, output longint word,
                                            output int mode, output real period);

  // mode bits from the case script
  localparam int CLOCK_RUNNING = 1;
  localparam int CLOCK_LEVEL = 2;
  localparam int DATA_ON = 4;

  // slot j in bit j
  localparam logic [6:0] CLOCK_SLOTS = 7'b1100011;

  initial begin
    longint word;
    int mode;
    real period;
    real edge_time;

    clk_p = 1'b0;
    data_p = '0;
    edge_time = 0.0;

    forever begin
      tb_link_word(LINK, $time, word, mode, period);

      // slot 0 first, clock edge-aligned to the word
      for (int slot = 0; slot < 7; slot++) begin
        if ((mode & CLOCK_RUNNING) != 0) clk_p = CLOCK_SLOTS[slot];
        else clk_p = (mode & CLOCK_LEVEL) != 0;

        for (int pair = 0; pair < 8; pair++)
          data_p[pair] = (mode & DATA_ON) != 0 && word[7 * pair + slot];

        edge_time += period / 7.0;
        #(longint'(edge_time) - $time);
      end
    end
  end

endmodule
