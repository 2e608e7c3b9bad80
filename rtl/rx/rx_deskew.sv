module rx_deskew (
  input  logic        clk,
  input  logic        rst,
  input  logic [55:0] deskew_taps,
  input  logic        use_deskew,
  input  logic [55:0] search_taps,
  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic        busy,
  output logic        ready
);

  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    STEP
  } deskew_state_t;

  logic [55:0]   taps_sync;
  logic [55:0]   taps_seen;
  logic [4:0]    settle_count;
  logic          settled;
  logic [55:0]   target;
  logic          target_valid;
  logic [55:0]   taps_applied;
  logic          reload_pending;
  deskew_state_t state;
  logic [7:0]    step_count;

  initial begin
    taps_seen = '0;
    settle_count = '0;
    taps_applied = '0;
    reload_pending = 1'b1;
    state = IDLE;
    step_count = '0;
    delay_loadn = '1;
    delay_move = '0;
  end

  sync_bits #(.WIDTH(56)) taps_synchronizer (
    .clk(clk),
    .d(deskew_taps),
    .q(taps_sync)
  );

  // settle filter
  assign settled = settle_count == 5'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    taps_seen <= taps_sync;
    if (taps_sync != taps_seen) settle_count <= '0;
    else if (!settled) settle_count <= settle_count + 5'd1;
  end

  // DESKEW in override, otherwise the search's taps
  assign target = use_deskew ? taps_seen : search_taps;
  assign target_valid = !use_deskew || settled;

  // load then step every lane
  // MOVE is high on odd counts only, so every pulse is one clock high and
  // one low, and LOADN is back high a clock before the first pulse.
  always_ff @(posedge clk) begin
    delay_loadn <= '1;
    delay_move <= '0;

    if (rst) begin
      state <= IDLE;
      reload_pending <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          step_count <= '0;
          if (target_valid && (reload_pending || target != taps_applied)) begin
            taps_applied <= target;
            reload_pending <= 1'b0;
            state <= LOAD;
          end
        end

        LOAD: begin
          delay_loadn <= '0;
          step_count <= step_count + 8'd1;
          if (step_count[0]) begin
            step_count <= '0;
            state <= STEP;
          end
        end

        default: begin
          for (int lane = 0; lane < 8; lane++)
            delay_move[lane] <= step_count[0] && (step_count[7:1] < taps_applied[7*lane +: 7]);
          step_count <= step_count + 8'd1;
          if (step_count == 8'hff) state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign ready = state == IDLE && !reload_pending && target_valid && target == taps_applied;

endmodule
