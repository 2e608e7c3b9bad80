module strip_bank
  import bridge_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic [11:0] rd_addr,
  output logic [31:0] rd_data
);

  localparam int SLICE_WORDS = 2 ** $clog2(BANK_WORDS);
  localparam int SLICE_BITS = 4;
  localparam int SLICES = 32 / SLICE_BITS;

  // Write port register, loaded by this bank's own enable so that synthesis
  // keeps a copy for each bank position and an address bit drives 24 EBRs
  // rather than all 96 of the strip. Writes land one wr_clk later.
  logic        write_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;

  initial write_pending = 1'b0;

  always_ff @(posedge wr_clk) begin
    write_pending <= wr_en;
    if (wr_en) begin
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  logic [31:0] read_word, read_held;

  // Each slice is one EBR as 4096 x 4, so a read needs no depth mux behind the
  // EBR outputs. The words above BANK_WORDS are never addressed.
  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    logic [SLICE_BITS-1:0] storage [SLICE_WORDS];

    initial for (int index = 0; index < BANK_WORDS; index++) storage[index] = '0;

    always_ff @(posedge wr_clk) begin
      if (write_pending) storage[write_address] <= write_data[SLICE_BITS * slice +: SLICE_BITS];
    end

    always_ff @(posedge rd_clk) begin
      read_word[SLICE_BITS * slice +: SLICE_BITS] <= storage[rd_addr];
    end
  end

  // second read stage, next to the EBR outputs
  always_ff @(posedge rd_clk) read_held <= read_word;

  assign rd_data = read_held;

endmodule
