`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,          // reference clock, its period is measured at every rising edge
  input  logic CLKFB,         // not used, the feedback divider is the output named by FEEDBK_PATH
  input  logic PHASESEL1,     // dynamic phase shift, not modeled
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,         // not modeled
  input  logic PLLWAKESYNC,   // not modeled
  input  logic RST,           // high stops every output low and clears LOCK
  input  logic ENCLKOP,       // not modeled, an output runs when its CLKx_ENABLE is "ENABLED"
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,         // period = CLKI period x CLKI_DIV x CLKOP_DIV / (CLKFB_DIV x feedback output divider), rising edge on a CLKI rising edge
  output logic CLKOS,         // as CLKOP with CLKOS_DIV
  output logic CLKOS2,        // as CLKOP with CLKOS2_DIV
  output logic CLKOS3,        // as CLKOP with CLKOS3_DIV
  output logic LOCK,          // high after 16 phase detector periods of running input, low within three input periods and one feedback output period of the input stopping
  output logic INTLOCK,       // same as LOCK
  output logic REFCLK,        // CLKI
  output logic CLKINTFB       // the feedback output
);

  localparam int LOCK_CYCLES = 16;

  function automatic int divider(input int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int feedback_index();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  function automatic bit enabled(input int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic int gcd(input int a, input int b);
    int x = a;
    int y = b;
    while (y != 0) begin
      int r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  function automatic int output_cycles(input int index);
    int faster = CLKFB_DIV * divider(feedback_index());
    int slower = CLKI_DIV * divider(index);
    return faster / gcd(faster, slower);
  endfunction

  function automatic int input_cycles(input int index);
    int faster = CLKFB_DIV * divider(feedback_index());
    int slower = CLKI_DIV * divider(index);
    return slower / gcd(faster, slower);
  endfunction

  localparam int FEEDBACK = feedback_index();

  real    input_time = 0.0;
  real    input_period = 0.0;
  int     input_edges = 0;
  int     run = 0;
  logic   measuring = 1'b0;
  int     lock_count = 0;
  logic   lock_reached = 1'b0;
  logic   stalled = 1'b0;

  real    anchor_time [4];
  real    window [4];
  int     anchor_edge [4];
  int     anchor_run [4];
  logic   anchored [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      anchor_time[i] = 0.0;
      window[i] = 0.0;
      anchor_edge[i] = 0;
      anchor_run[i] = 0;
      anchored[i] = 1'b0;
    end
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      measuring = 1'b0;
      input_period = 0.0;
      lock_count = 0;
      lock_reached = 1'b0;
      for (int i = 0; i < 4; i++) anchored[i] = 1'b0;
    end else begin
      if (!measuring || (input_period > 0.0 && $realtime - input_time > 3.0 * input_period)) begin
        measuring = 1'b1;
        run = run + 1;
        input_period = 0.0;
        input_edges = 0;
        lock_count = 0;
        lock_reached = 1'b0;
      end else begin
        input_period = $realtime - input_time;
        input_edges = input_edges + 1;
      end
      input_time = $realtime;

      if (input_period > 0.0) begin
        for (int i = 0; i < 4; i++) begin
          if (input_edges % input_cycles(i) == 0) begin
            if (anchored[i] && anchor_run[i] == run && input_edges - anchor_edge[i] == input_cycles(i))
              window[i] = $realtime - anchor_time[i];
            else
              window[i] = input_cycles(i) * input_period;
            anchor_time[i] = $realtime;
            anchor_edge[i] = input_edges;
            anchor_run[i] = run;
            anchored[i] = 1'b1;
          end
        end

        if (input_edges % CLKI_DIV == 0) begin
          if (lock_count < LOCK_CYCLES) lock_count = lock_count + 1;
          else lock_reached = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : output_clock
    logic clock = 1'b0;

    if (enabled(i) || i == FEEDBACK) begin : running
      real    half;
      real    next_edge;
      longint index;

      /* verilator lint_off ZERODLY */
      always begin
        if (RST || !anchored[i]) begin
          clock = 1'b0;
          @(posedge CLKI);
        end else begin
          half = window[i] / (2.0 * output_cycles(i));
          index = longint'($floor(($realtime - anchor_time[i]) / half + 0.5)) + 1;
          next_edge = anchor_time[i] + index * half;
          #(next_edge - $realtime);
          clock = !RST && (index % 2 == 0);
          if (i == FEEDBACK)
            stalled = input_period > 0.0 && $realtime - input_time > 3.0 * input_period;
        end
      end
      /* verilator lint_on ZERODLY */
    end
  end

  assign CLKOP = enabled(0) ? output_clock[0].clock : 1'b0;
  assign CLKOS = enabled(1) ? output_clock[1].clock : 1'b0;
  assign CLKOS2 = enabled(2) ? output_clock[2].clock : 1'b0;
  assign CLKOS3 = enabled(3) ? output_clock[3].clock : 1'b0;
  assign CLKINTFB = output_clock[FEEDBACK].clock;
  assign LOCK = lock_reached && !stalled && !RST;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
