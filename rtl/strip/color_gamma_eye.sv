module color_gamma_eye (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [8:0][13:0] color,
  input  logic                    in_valid,
  input  logic [23:0]             in_0,
  input  logic [23:0]             in_1,
  input  logic                    gamma_we,
  input  logic [1:0]              gamma_channel,
  input  logic [9:0]              gamma_index,
  input  logic [7:0]              gamma_data,
  output logic                    out_valid,
  output logic [23:0]             out_0,
  output logic [23:0]             out_1
);

  localparam int COLOR_LATENCY = 7;

  localparam int LANES = 2;
  localparam int CHANNELS = 3;
  localparam int QUEUE_DEPTH = 16;

  logic [COLOR_LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[COLOR_LATENCY-1:1], in_valid};
  end

  // input register
  logic [7:0]              level [LANES][CHANNELS];
  logic signed [8:0][13:0] coefficient;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        level[0][channel] <= in_0[23 - 8 * channel -: 8];
        level[1][channel] <= in_1[23 - 8 * channel -: 8];
      end
    end
    coefficient <= color;
  end

  // matrix products
  // An element select of a packed array is unsigned, so each coefficient is cast back.
  logic signed [22:0] product [LANES][CHANNELS][CHANNELS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < CHANNELS; row++) begin
        for (int column = 0; column < CHANNELS; column++) begin
          product[lane][row][column] <= 23'($signed(coefficient[3 * row + column])
                                          * $signed({1'b0, level[lane][column]}));
        end
      end
    end
  end

  // sums with rounding
  logic signed [24:0] partial [LANES][CHANNELS];
  logic signed [24:0] rounded [LANES][CHANNELS];
  logic signed [24:0] total [LANES][CHANNELS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < CHANNELS; row++) begin
        partial[lane][row] <= 25'(product[lane][row][0]) + 25'(product[lane][row][1]);
        rounded[lane][row] <= 25'(product[lane][row][2]) + 25'sd128;
        total[lane][row] <= partial[lane][row] + rounded[lane][row];
      end
    end
  end

  // clamp to the gamma index
  function automatic logic [9:0] gamma_index_of(input logic signed [16:0] scaled);
    if (scaled < 0) return 10'd0;
    if (scaled > 17'sd1023) return 10'd1023;
    return scaled[9:0];
  endfunction

  // gamma write queue
  // A write waits for a cycle without a lane 0 lookup and is then made through port A.
  // The queue has no reset, so a write accepted before a reset still lands.
  logic [19:0] queue [QUEUE_DEPTH];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic        queue_empty, queue_full, queue_push, queue_pop;

  initial begin
    queue_head = '0;
    queue_tail = '0;
  end

  assign queue_empty = queue_head == queue_tail;
  assign queue_full = queue_head == {~queue_tail[4], queue_tail[3:0]};
  assign queue_push = gamma_we && !rst && gamma_channel != 2'd3 && !queue_full;
  assign queue_pop = !valid[4] && !queue_empty;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail[3:0]] <= {gamma_channel, gamma_index, gamma_data};
      queue_tail <= queue_tail + 5'd1;
    end
    if (queue_pop) queue_head <= queue_head + 5'd1;
  end

  logic [1:0] pending_channel;
  logic [9:0] pending_index;
  logic [7:0] pending_data;

  assign {pending_channel, pending_index, pending_data} = queue[queue_head[3:0]];

  // gamma port registers
  logic [9:0]          address_a [CHANNELS];
  logic [9:0]          address_b [CHANNELS];
  logic [CHANNELS-1:0] write_a;
  logic [7:0]          write_data;

  initial write_a = '0;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      address_a[channel] <= queue_pop ? pending_index : gamma_index_of(total[0][channel][24:8]);
      address_b[channel] <= gamma_index_of(total[1][channel][24:8]);
      write_a[channel] <= queue_pop && pending_channel == 2'(channel);
    end
    write_data <= pending_data;
  end

  // gamma tables
  logic [7:0] gamma_0 [CHANNELS];
  logic [7:0] gamma_1 [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : tables
    // Port B never looks up while port A writes. Without no_rw_check the tables
    // would be duplicated to emulate the collision.
    (* no_rw_check *) logic [7:0] entries [1024];
    logic [7:0] read_a, read_b;

    initial for (int index = 0; index < 1024; index++) entries[index] = 8'(index / 4);

    always_ff @(posedge clk) begin
      if (write_a[channel]) entries[address_a[channel]] <= write_data;
      read_a <= entries[address_a[channel]];
    end

    always_ff @(posedge clk) read_b <= entries[address_b[channel]];

    assign gamma_0[channel] = read_a;
    assign gamma_1[channel] = read_b;
  end

  // output register
  always_ff @(posedge clk) begin
    out_0 <= {gamma_0[0], gamma_0[1], gamma_0[2]};
    out_1 <= {gamma_1[0], gamma_1[1], gamma_1[2]};
  end

  assign out_valid = valid[COLOR_LATENCY];

endmodule
