module gearing_sync (
  input  logic clk,
  input  logic rst,
  input  logic lock,
  output logic stop,
  output logic ddr_reset,
  output logic ready
);

  typedef enum logic [1:0] {
    WAIT_LOCK,
    STOP_CLOCK,
    RELEASE_RESET,
    RUN
  } state_t;

  localparam int STEP_CYCLES = 8;

  logic lock_synced;
  state_t state = WAIT_LOCK;
  logic [3:0] wait_count = '0;
  logic stop_flop = 1'b0;
  logic ddr_reset_flop = 1'b1;
  logic ready_flop = 1'b0;

  sync_bits #(.WIDTH(1)) lock_sync (.clk(clk), .d(lock), .q(lock_synced));

  // step timer, long against the edge clock period
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= WAIT_LOCK;
      wait_count <= '0;
    end else if (!lock_synced) begin
      state <= WAIT_LOCK;
      wait_count <= '0;
    end else if (state != RUN) begin
      if (wait_count == 4'(STEP_CYCLES - 1)) begin
        wait_count <= '0;
        state <= state_t'(state + 2'd1);
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // registered, because a glitch on stop would restart the edge clock. the
  // dividers and the gearing leave reset while the edge clock is stopped
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stop_flop <= 1'b0;
      ddr_reset_flop <= 1'b1;
      ready_flop <= 1'b0;
    end else begin
      stop_flop <= state == STOP_CLOCK || state == RELEASE_RESET;
      ddr_reset_flop <= state == WAIT_LOCK || state == STOP_CLOCK;
      ready_flop <= state == RUN;
    end
  end

  assign stop = stop_flop;
  assign ddr_reset = ddr_reset_flop;
  assign ready = ready_flop;

endmodule
