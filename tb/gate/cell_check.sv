`timescale 1ns / 1ps

// Every DP16KD width that synth_ecp5 can pick, with initial contents, byte
// enables and a 36-bit read, and signed and unsigned multipliers, run as RTL
// and as a netlist side by side.
module primitive_modes (
  input  logic        clk,
  input  logic        write,
  input  logic [13:0] write_address,
  input  logic [13:0] read_address,
  input  logic [35:0] write_data,
  input  logic [1:0]  byte_enable,
  output logic [3:0]  read_4,
  output logic [1:0]  read_2,
  output logic        read_1,
  output logic [8:0]  read_9,
  output logic [17:0] read_18,
  output logic [35:0] read_36,
  output logic [35:0] signed_product,
  output logic [35:0] unsigned_product
);

  logic [3:0] memory_4 [4096];
  logic [1:0] memory_2 [8192];
  logic memory_1 [16384];
  logic [8:0] memory_9 [2048];
  logic [17:0] memory_18 [1024];
  logic [35:0] memory_36 [512];

  initial begin
    for (int i = 0; i < 4096; i++) memory_4[i] = 4'(i * 7 + 3);
    for (int i = 0; i < 8192; i++) memory_2[i] = 2'(i * 3 + (i >> 5));
    for (int i = 0; i < 16384; i++) memory_1[i] = 1'(i ^ (i >> 3) ^ (i >> 7));
    for (int i = 0; i < 2048; i++) memory_9[i] = 9'(i * 37 + 5);
    for (int i = 0; i < 1024; i++) memory_18[i] = 18'(i * 1237 + 11);
    for (int i = 0; i < 512; i++) memory_36[i] = 36'(i * 48271 + 77) ^ {i[8:0], 27'd0};
  end

  always_ff @(posedge clk) begin
    if (write) memory_4[write_address[11:0]] <= write_data[3:0];
    if (write) memory_2[write_address[12:0]] <= write_data[1:0];
    if (write) memory_1[write_address] <= write_data[0];
    if (write) memory_9[write_address[10:0]] <= write_data[8:0];
    if (write && byte_enable[0]) memory_18[write_address[9:0]][8:0] <= write_data[8:0];
    if (write && byte_enable[1]) memory_18[write_address[9:0]][17:9] <= write_data[17:9];

    read_4 <= memory_4[read_address[11:0]];
    read_2 <= memory_2[read_address[12:0]];
    read_1 <= memory_1[read_address];
    read_9 <= memory_9[read_address[10:0]];
    read_18 <= memory_18[read_address[9:0]];
    read_36 <= memory_36[read_address[8:0]];

    signed_product <= 36'($signed(write_data[17:0]) * $signed(write_data[35:18]));
    unsigned_product <= 36'(write_data[17:0] * write_data[35:18]);
  end

endmodule

module cell_check;

  localparam int CYCLES = 100000;
  localparam int FIRST_WRITE = 10000;

  logic clk = 1'b0;
  logic write = 1'b0;
  logic [13:0] write_address = '0;
  logic [13:0] read_address = '0;
  logic [35:0] write_data = '0;
  logic [1:0] byte_enable = '0;

  logic [141:0] rtl_words;
  logic [141:0] gate_words;

  primitive_modes rtl (
    .clk,
    .write,
    .write_address,
    .read_address,
    .write_data,
    .byte_enable,
    .read_4(rtl_words[3:0]),
    .read_2(rtl_words[5:4]),
    .read_1(rtl_words[6]),
    .read_9(rtl_words[15:7]),
    .read_18(rtl_words[33:16]),
    .read_36(rtl_words[69:34]),
    .signed_product(rtl_words[105:70]),
    .unsigned_product(rtl_words[141:106])
  );

  primitive_modes_gate gate (
    .clk,
    .write,
    .write_address,
    .read_address,
    .write_data,
    .byte_enable,
    .read_4(gate_words[3:0]),
    .read_2(gate_words[5:4]),
    .read_1(gate_words[6]),
    .read_9(gate_words[15:7]),
    .read_18(gate_words[33:16]),
    .read_36(gate_words[69:34]),
    .signed_product(gate_words[105:70]),
    .unsigned_product(gate_words[141:106])
  );

  // initial contents first, then random writes, every other read on the written address
  int errors = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5 clk = 1'b1;
      #1;
      if (cycle > 0 && rtl_words !== gate_words) begin
        if (errors < 10) $display("ERROR: cycle %0d: rtl %h, netlist %h", cycle, rtl_words, gate_words);
        errors++;
      end
      write = cycle > FIRST_WRITE && $urandom_range(2) == 0;
      write_address = 14'($urandom);
      read_address = cycle % 2 == 1 ? write_address : 14'($urandom);
      write_data = {4'($urandom), $urandom};
      byte_enable = 2'($urandom);
      #4 clk = 1'b0;
    end
    if (errors != 0) $fatal(1, "%0d mismatches", errors);
    $display("PASS: %0d cycles, RTL and netlist agree", CYCLES);
    $finish;
  end

endmodule
