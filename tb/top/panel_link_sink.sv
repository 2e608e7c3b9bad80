`timescale 1ps / 1ps

module panel_link_sink #(
  parameter int LINK = 0
) (
  input logic       clk_p,
  input logic [7:0] data_p
);

  import "DPI-C" function void tb_link_decoded(input int link, input longint now, input longint word,
                                               input int clock_slots, input longint period, input int valid);

  initial begin
    longint last_edge;
    longint edge_time;
    longint period;
    longint measured;
    logic [55:0] word;
    logic [6:0] clock_slots;
    int slot;
    int sampled;

    last_edge = -1;
    sampled = 0;
    period = 0;
    word = '0;
    clock_slots = '0;

    // the rising clock edge starts slot 5, so a word spans two edges
    forever begin
      @(posedge clk_p);
      edge_time = $time;
      measured = last_edge >= 0 ? edge_time - last_edge : 0;
      last_edge = edge_time;

      // a stopped or restarted clock restarts the word assembly
      if (period == 0 || measured * 10 < period * 9 || measured * 10 > period * 11) begin
        period = measured;
        sampled = 0;
      end else begin
        period = measured;
        for (int step = 0; step < 7; step++) begin
          #(edge_time + (period * (2 * step + 1)) / 14 - $time);
          slot = (step + 5) % 7;
          clock_slots[slot] = clk_p;
          for (int pair = 0; pair < 8; pair++) word[7 * pair + slot] = data_p[pair];
          if (slot == 6) tb_link_decoded(LINK, edge_time, longint'(word), int'(clock_slots), period, int'(sampled >= 1));
        end
        sampled++;
      end
    end
  end

endmodule
