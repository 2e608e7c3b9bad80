module tx_path
  import bridge_pkg::*;
#(
  parameter bit CROSSING = 0
) (
  input  logic pix_clk,
  input  logic pix_rst,
  input  logic de,
  input  logic hs,
  input  logic vs,
  input  logic [23:0] pixel_0,
  input  logic [23:0] pixel_1,
  output logic [55:0] input_word,
  input  logic tx_clk,
  input  logic tx_rst,
  output logic [55:0] tx_bits,
  output logic [6:0] tx_clock_bits
);

  // pix_clk cycles from the inputs to tx_bits without the crossing
  localparam int LATENCY = 1;

  assign tx_clock_bits = 7'b1100011;

  // link word
  logic [LATENCY:0][55:0] words;

  always_comb begin
    words[0] = '0;
    words[0][23:0] = pixel_0;
    words[0][47:24] = pixel_1;
    words[0][BIT_DE] = de;
    words[0][BIT_HS] = hs;
    words[0][BIT_VS] = vs;
  end

  // the gearing takes its first word on the first edge of the reset, so the
  // word registers start at zero rather than unknown
  initial words[LATENCY:1] = '0;

  always_ff @(posedge pix_clk) begin
    for (int i = 1; i <= LATENCY; i++) begin
      if (pix_rst) words[i] <= '0;
      else words[i] <= words[i - 1];
    end
  end

  assign input_word = words[LATENCY];

  if (!CROSSING) begin : direct

    assign tx_bits = words[LATENCY];

    // tx_clk is pix_clk here
    logic unused;
    assign unused = ^{tx_clk, tx_rst};

  end else begin : crossing

    localparam int DEPTH = 16;
    localparam logic [3:0] FILL = 4'd4;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
      return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    logic [55:0] slots [DEPTH];
    logic [3:0] write_pointer;
    logic [3:0] write_gray;

    initial begin
      for (int i = 0; i < DEPTH; i++) slots[i] = '0;
      write_pointer = '0;
      write_gray = '0;
    end

    // The write pointer is never reset and runs in every pix_clk cycle,
    // so the reader sees a clean Gray count through a pix_rst alone.
    always_ff @(posedge pix_clk) begin
      slots[write_pointer] <= words[LATENCY];
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end

    logic [3:0] write_gray_seen;

    sync_bits #(.WIDTH(4)) pointer_sync (.clk(tx_clk), .d(write_gray), .q(write_gray_seen));

    logic [3:0] write_seen;
    logic [3:0] write_seen_last;

    initial begin
      write_seen = '0;
      write_seen_last = '0;
      tx_bits = '0;
    end

    always_ff @(posedge tx_clk) begin
      write_seen <= gray_to_binary(write_gray_seen);
      write_seen_last <= write_seen;
    end

    // reader
    logic [3:0] read_pointer;
    logic [3:0] fill;
    logic fill_good;
    logic writer_running;
    logic reading;

    assign fill = write_seen - read_pointer;
    assign fill_good = fill >= FILL - 4'd2 && fill <= FILL + 4'd2;
    assign writer_running = write_seen == write_seen_last + 4'd1;

    // The reader starts FILL words behind the writer and starts again
    // whenever the fill leaves FILL +- 2, which never happens while both
    // clocks run at the same frequency.
    always_ff @(posedge tx_clk) begin
      if (tx_rst) begin
        reading <= 1'b0;
        read_pointer <= '0;
        tx_bits <= '0;
      end else if (reading && fill_good) begin
        read_pointer <= read_pointer + 4'd1;
        tx_bits <= slots[read_pointer];
      end else begin
        reading <= writer_running;
        read_pointer <= write_seen - FILL + 4'd1;
        tx_bits <= '0;
      end
    end

  end

endmodule
