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

  logic [31:0] storage [BANK_WORDS];
  logic [31:0] read_word, read_held;

  initial for (int index = 0; index < BANK_WORDS; index++) storage[index] = '0;

  always_ff @(posedge wr_clk) begin
    if (wr_en) storage[wr_addr] <= wr_data;
  end

  // two read stages, the second one outside the EBR
  always_ff @(posedge rd_clk) begin
    read_word <= storage[rd_addr];
    read_held <= read_word;
  end

  assign rd_data = read_held;

endmodule
