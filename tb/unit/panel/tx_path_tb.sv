`timescale 1ns / 1ps

module tx_path_tb;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 20) $fatal(1, "tx_path_tb stopped after %0d errors", errors);
  endtask

  // same frequency, phase set by the test
  real pix_half = 7.0146;
  real tx_phase = 3.1;
  logic pix_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic pix_run = 1'b1;

  always #(pix_half) if (pix_run) pix_clk = !pix_clk;

  real tx_half = 7.0146;

  initial begin
    if ($value$plusargs("phase=%f", tx_phase)) $display("tx_clk phase %0.2f ns", tx_phase);
    if ($test$plusargs("bad=drift")) tx_half = 7.0;
    #(tx_phase);
    forever #(tx_half) tx_clk = !tx_clk;
  end

  logic pix_rst = 1'b1;
  logic tx_rst = 1'b1;
  logic de = 1'b0;
  logic hs = 1'b0;
  logic vs = 1'b0;
  logic [23:0] pixel_0 = '0;
  logic [23:0] pixel_1 = '0;
  logic [55:0] input_word;
  logic [55:0] tx_bits;
  logic [6:0] tx_clock_bits;
  logic [55:0] direct_bits;
  logic [6:0] direct_clock_bits;

  tx_path #(.CROSSING(1)) dut (.*);

  tx_path #(.CROSSING(0)) direct (
    .pix_clk(pix_clk), .pix_rst(pix_rst), .de(de), .hs(hs), .vs(vs),
    .pixel_0(pixel_0), .pixel_1(pixel_1), .tx_clk(pix_clk), .tx_rst(pix_rst),
    .tx_bits(direct_bits), .tx_clock_bits(direct_clock_bits)
  );

  // source: a sequence number in the pixels, syncs from its low bits
  logic [23:0] sequence_number = '0;

  always @(posedge pix_clk) begin
    sequence_number <= sequence_number + 24'd1;
    pixel_0 <= sequence_number;
    pixel_1 <= ~sequence_number;
    de <= sequence_number[0];
    hs <= sequence_number[1];
    vs <= sequence_number[2];
  end

  function automatic logic [55:0] link_word(input logic [23:0] number);
    return {3'b000, 1'b0, number[2], number[1], number[0], 1'b0, ~number, number};
  endfunction

  // direct path: one pix_clk cycle
  logic pix_rst_last = 1'b1;

  always @(posedge pix_clk) begin
    pix_rst_last <= pix_rst;
    if (!pix_rst && !pix_rst_last && direct_bits !== link_word(sequence_number - 24'd2))
      fail($sformatf("direct word 0x%014x", direct_bits));
    if (direct_clock_bits !== 7'b1100011 || tx_clock_bits !== 7'b1100011) fail("clock lane pattern");
  end

  // crossing: every word follows the one before, at a constant distance from the source
  longint tx_cycle = 0;
  longint offset = 0;
  logic offset_known = 1'b0;
  int words = 0;
  int blanks = 0;
  int resyncs = 0;
  realtime latency_low = 1.0e9;
  realtime latency_high = 0;

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    if (tx_rst) begin
    end else if (tx_bits === '0) begin
      blanks++;
    end else begin
      longint distance;
      distance = longint'(tx_bits[23:0]) - tx_cycle;
      if (tx_bits !== link_word(tx_bits[23:0])) fail($sformatf("word 0x%014x not a link word", tx_bits));
      words++;
      if (!offset_known) begin
        offset <= distance;
        offset_known <= 1'b1;
      end else if (distance != offset) begin
        fail($sformatf("word %0d out of step by %0d", tx_bits[23:0], distance - offset));
        offset <= distance;
      end
    end
  end

  // four-state: no unknown output once reset has been seen, by
  // reduction because $isunknown misreads wide concatenations in Icarus
  logic reset_seen = 1'b0;

  always @(posedge tx_clk) begin
    if (tx_rst) reset_seen <= 1'b1;
    else if (reset_seen && (^({tx_bits, tx_clock_bits}) === 1'bx)) fail("unknown output after reset");
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  // latency in pix_clk periods from the source register to tx_bits
  task automatic measure_latency();
    realtime start;
    logic [23:0] number;
    @(posedge pix_clk);
    #0.1;
    number = pixel_0;
    start = $realtime;
    while (tx_bits[23:0] !== number) @(posedge tx_clk);
    #0.1;
    if ($realtime - start < latency_low) latency_low = $realtime - start;
    if ($realtime - start > latency_high) latency_high = $realtime - start;
  endtask

  initial begin
    run(5);
    pix_rst = 1'b0;
    run(7);
    tx_rst = 1'b0;
    run(100);
    if (words == 0) fail("no words after reset");
    repeat (20) measure_latency();
    run(50000);

    // pix_rst alone: blank words in reset, then the same distance
    pix_rst = 1'b1;
    run(37);
    pix_rst = 1'b0;
    run(1000);

    // tx_rst alone: the reader starts again
    tx_rst = 1'b1;
    run(23);
    offset_known = 1'b0;
    tx_rst = 1'b0;
    run(1000);
    repeat (20) measure_latency();

    // both resets, released in either order
    pix_rst = 1'b1;
    tx_rst = 1'b1;
    run(10);
    tx_rst = 1'b0;
    run(3);
    offset_known = 1'b0;
    pix_rst = 1'b0;
    run(1000);
    repeat (20) measure_latency();

    // pix_clk stops for a while: the reader blanks and starts again
    @(negedge pix_clk);
    pix_run = 1'b0;
    #(40 * pix_half);
    offset_known = 1'b0;
    pix_run = 1'b1;
    run(50000);
    repeat (20) measure_latency();

    $display("%0d words, %0d blank, latency %0.2f to %0.2f pix_clk cycles", words, blanks,
             latency_low / (2 * pix_half), latency_high / (2 * pix_half));
    if (errors != 0) $fatal(1, "tx_path_tb FAILED with %0d errors", errors);
    $display("tx_path_tb PASSED");
    $finish;
  end

endmodule
