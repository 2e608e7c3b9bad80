`timescale 1ps / 1ps

module spi_register_stub (
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output wire  spi_miso
);

  import "DPI-C" function int tb_stub_status();
  import "DPI-C" function int tb_stub_read(input int address, input longint now);
  import "DPI-C" function void tb_stub_write(input int address, input int data, input longint now);

  // released while chip select is high, like the target's pin
  logic miso_bit;

  assign spi_miso = spi_cs_n ? 1'bz : miso_bit;

  initial begin
    int bit_count;
    logic read;
    logic [14:0] address;
    logic [7:0] status;
    logic [31:0] data_in;
    logic [31:0] data_out;

    miso_bit = 1'b0;
    read = 1'b0;
    address = '0;
    data_in = '0;
    data_out = '0;

    forever begin
      @(negedge spi_cs_n);
      bit_count = 0;
      status = 8'(tb_stub_status());
      miso_bit = status[7];

      while (!spi_cs_n) begin
        @(posedge spi_sck or posedge spi_cs_n);
        if (spi_cs_n) break;

        // sample on the rising edge
        data_in = {data_in[30:0], spi_mosi};
        bit_count++;
        if (bit_count == 8) begin
          read = data_in[7];
          address[14:8] = data_in[6:0];
        end
        if (bit_count == 16) begin
          address[7:0] = data_in[7:0];
          if (read) data_out = 32'(tb_stub_read(int'(address), $time));
        end
        if (!read && bit_count > 16 && (bit_count - 16) % 32 == 0) begin
          tb_stub_write(int'(address), int'(data_in), $time);
          address++;
        end
        if (read && bit_count > 24 && (bit_count - 24) % 32 == 0) begin
          address++;
          data_out = 32'(tb_stub_read(int'(address), $time));
        end

        // shift out after the falling edge
        @(negedge spi_sck or posedge spi_cs_n);
        if (spi_cs_n) break;
        if (bit_count < 8) miso_bit = status[7 - bit_count];
        else if (bit_count < 24 || !read) miso_bit = 1'b0;
        else miso_bit = data_out[31 - (bit_count - 24) % 32];
      end
    end
  end

endmodule
