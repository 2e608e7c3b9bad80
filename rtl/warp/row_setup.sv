module row_setup
  import row_setup_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  bridge_pkg::eye_params_t params_left,
  input  bridge_pkg::eye_params_t params_right,
  input  logic                    frame_start_left,
  input  logic                    frame_start_right,
  input  logic                    req_valid_left,
  input  logic                    req_valid_right,
  input  logic [10:0]             req_row_left,
  input  logic [10:0]             req_row_right,
  output logic                    record_valid_left,
  output logic                    record_valid_right,
  output bridge_pkg::row_record_t record_left,
  output bridge_pkg::row_record_t record_right,
  input  logic                    worst_clear,
  output logic [8:0]              setup_worst
);

  // Frame operands of each eye, placed in the eye's own region. They read the
  // eye's active buffer live, so the panel timing must not copy it during a
  // row of that eye (checked below). The codes leave from a fabric register,
  // because the program EBR's output is too slow to cross to the eye. Each
  // eye has its own code register, which holds the codes of that eye's steps
  // and REG_ROW (no frame operand) otherwise, so the two eyes' operand
  // multiplexers never share their decode.
  logic recip_start_left, recip_start_right;
  logic recip_busy_left, recip_busy_right;
  logic signed [35:0] word_a_left, word_b_left, word_a_right, word_b_right;
  micro_op_t fetched, staged;
  logic fetched_eye;
  register_t code_a_left, code_b_left, code_a_right, code_b_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_a_left <= REG_ROW;
      code_b_left <= REG_ROW;
      code_a_right <= REG_ROW;
      code_b_right <= REG_ROW;
    end else if (fetched_eye) begin
      code_a_left <= REG_ROW;
      code_b_left <= REG_ROW;
      code_a_right <= fetched.a;
      code_b_right <= fetched.b;
    end else begin
      code_a_left <= fetched.a;
      code_b_left <= fetched.b;
      code_a_right <= REG_ROW;
      code_b_right <= REG_ROW;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_start_left <= 1'b1;
      recip_start_right <= 1'b1;
    end else begin
      recip_start_left <= frame_start_left;
      recip_start_right <= frame_start_right;
    end
  end

  frame_operands operands_left (
    .clk, .rst, .params(params_left), .start(recip_start_left), .code_a(code_a_left),
    .code_b(code_b_left), .busy(recip_busy_left), .word_a(word_a_left), .word_b(word_b_left)
  );
  frame_operands operands_right (
    .clk, .rst, .params(params_right), .start(recip_start_right), .code_a(code_a_right),
    .code_b(code_b_right), .busy(recip_busy_right), .word_a(word_a_right), .word_b(word_b_right)
  );

  // pending requests
  logic pending_left, pending_right;
  logic [10:0] pending_row_left, pending_row_right;
  logic ready_left, ready_right;
  logic grant_left, grant_right;
  logic running;
  logic last_right;

  assign ready_left = pending_left && !frame_start_left && !recip_start_left && !recip_busy_left;
  assign ready_right = pending_right && !frame_start_right && !recip_start_right && !recip_busy_right;
  assign grant_left = !running && ready_left && (!ready_right || last_right);
  assign grant_right = !running && ready_right && !grant_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_left <= 1'b0;
      pending_right <= 1'b0;
    end else begin
      if (req_valid_left) pending_left <= 1'b1;
      else if (grant_left) pending_left <= 1'b0;
      if (req_valid_right) pending_right <= 1'b1;
      else if (grant_right) pending_right <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid_left) pending_row_left <= req_row_left;
    if (req_valid_right) pending_row_right <= req_row_right;
  end

  // sequencer
  logic [7:0] step;
  logic eye;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      eye <= 1'b0;
      last_right <= 1'b0;
    end else if (grant_left || grant_right) begin
      running <= 1'b1;
      step <= '0;
      eye <= grant_right;
      last_right <= grant_right;
    end else if (running) begin
      // one empty step at the end keeps the row and eye below stable until the
      // last operands have been read
      step <= step + 8'd1;
      if (step == 8'(PROGRAM_LENGTH)) running <= 1'b0;
    end
  end

  logic [10:0] row;

  always_ff @(posedge clk)
    if (grant_left || grant_right) row <= grant_right ? pending_row_right : pending_row_left;

`ifndef SYNTHESIS
  // a copy of the active buffer inside a row would mix two frames in it
  always_ff @(posedge clk)
    if (!rst && running && (eye ? frame_start_right : frame_start_left))
      $error("%s frame start during a row of the same eye", eye ? "right" : "left");
`endif

  // pipeline control
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic subtract;
    register_t dest;
    logic [4:0] shift;
    logic record;
    logic eye;
    logic [10:0] row;
  } stage_t;

  typedef struct packed {
    logic valid;
    register_t dest;
    logic [4:0] shift;
    logic record;
    logic eye;
    logic [10:0] row;
  } write_t;

  micro_op_t op;
  logic staged_eye, op_eye;
  logic [10:0] fetched_row, staged_row, op_row;
  stage_t operand_stage, partial_stage, product_stage;
  write_t sum_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= '0;
      staged <= '0;
      op <= '0;
      operand_stage.valid <= 1'b0;
      partial_stage.valid <= 1'b0;
      product_stage.valid <= 1'b0;
      sum_stage.valid <= 1'b0;
    end else begin
      fetched <= running ? row_program(step) : '0;
      staged <= fetched;
      op <= staged;
      operand_stage <= {op.valid, op.first, op.last, op.subtract, op.dest, op.shift, op.record,
                        op_eye, op_row};
      partial_stage <= operand_stage;
      product_stage <= partial_stage;
      sum_stage <= {product_stage.valid && product_stage.last, product_stage.dest,
                    product_stage.shift, product_stage.record, product_stage.eye,
                    product_stage.row};
    end
  end

  always_ff @(posedge clk) begin
    fetched_eye <= eye;
    fetched_row <= row;
    staged_eye <= fetched_eye;
    staged_row <= fetched_row;
    op_eye <= staged_eye;
    op_row <= staged_row;
  end

  // named results
  logic signed [35:0] result [RESULT_COUNT];

  function automatic logic signed [35:0] stored(register_t name);
    return result[int'(name) - FIRST_RESULT];
  endfunction

  // operands
  logic signed [35:0] operand_a, operand_b;
  logic signed [35:0] frame_a, frame_b;

  assign frame_a = op_eye ? word_a_right : word_a_left;
  assign frame_b = op_eye ? word_b_right : word_b_left;

  always_ff @(posedge clk) begin
    case (op.a)
      REG_ROW:      operand_a <= {25'd0, op_row};
      REG_ONE:      operand_a <= 36'sd1;
      REG_FOCAL_X, REG_FOCAL_Y, REG_CENTER_X, REG_CENTER_Y, REG_START_W, REG_START_X,
      REG_START_Y, REG_START_Z, REG_END_W, REG_END_X, REG_END_Y, REG_END_Z, REG_RENDER_W,
      REG_RENDER_X, REG_RENDER_Y, REG_RENDER_Z, REG_LENS_X, REG_LENS_Y, REG_RED_SCALE,
      REG_BLUE_SCALE:
                    operand_a <= frame_a;
      REG_U1:       operand_a <= 36'sd188 <<< 12;
      REG_U2:       operand_a <= 36'sd1092 <<< 12;
      REG_2P20:     operand_a <= 36'sd1 <<< 20;
      REG_2P29:     operand_a <= 36'sd1 <<< 29;
      REG_2P31:     operand_a <= 36'sd1 <<< 31;
      REG_DW:       operand_a <= stored(REG_DW);
      REG_DX:       operand_a <= stored(REG_DX);
      REG_DY:       operand_a <= stored(REG_DY);
      REG_DZ:       operand_a <= stored(REG_DZ);
      REG_M00:      operand_a <= stored(REG_M00);
      REG_M01:      operand_a <= stored(REG_M01);
      REG_M02:      operand_a <= stored(REG_M02);
      REG_M10:      operand_a <= stored(REG_M10);
      REG_M11:      operand_a <= stored(REG_M11);
      REG_M12:      operand_a <= stored(REG_M12);
      REG_M20:      operand_a <= stored(REG_M20);
      REG_M21:      operand_a <= stored(REG_M21);
      REG_M22:      operand_a <= stored(REG_M22);
      REG_K01:      operand_a <= stored(REG_K01);
      REG_K10:      operand_a <= stored(REG_K10);
      REG_K20:      operand_a <= stored(REG_K20);
      REG_K21:      operand_a <= stored(REG_K21);
      default:      operand_a <= '0;
    endcase

    case (op.b)
      REG_ONE:       operand_b <= 36'sd1;
      REG_4096:      operand_b <= 36'sd4096;
      REG_2P22:      operand_b <= 36'sd1 <<< 22;
      REG_2P24:      operand_b <= 36'sd1 <<< 24;
      REG_KN:        operand_b <= 36'sd20266283;
      REG_KF:        operand_b <= 36'sd3489067;
      REG_KS:        operand_b <= 36'sd152034241;
      REG_TIME_STEP, REG_FOCAL_X, REG_FOCAL_Y, REG_INVERSE_X, REG_INVERSE_Y:
                     operand_b <= frame_b;
      REG_T:         operand_b <= stored(REG_T);
      REG_S:         operand_b <= stored(REG_S);
      REG_QW:        operand_b <= stored(REG_QW);
      REG_QX:        operand_b <= stored(REG_QX);
      REG_QY:        operand_b <= stored(REG_QY);
      REG_QZ:        operand_b <= stored(REG_QZ);
      REG_DW:        operand_b <= stored(REG_DW);
      REG_DX:        operand_b <= stored(REG_DX);
      REG_DY:        operand_b <= stored(REG_DY);
      REG_DZ:        operand_b <= stored(REG_DZ);
      REG_RXY:       operand_b <= stored(REG_RXY);
      REG_RYX:       operand_b <= stored(REG_RYX);
      REG_DU:        operand_b <= stored(REG_DU);
      REG_DV:        operand_b <= stored(REG_DV);
      default:       operand_b <= '0;
    endcase
  end

  // 36x36 product in four 18x18 multipliers
  logic signed [35:0] partial_high, partial_cross_a, partial_cross_b;
  logic [35:0] partial_low;
  logic [65:0] product;

  always_ff @(posedge clk) begin
    partial_high <= $signed(operand_a[35:18]) * $signed(operand_b[35:18]);
    partial_cross_a <= $signed(operand_a[35:18]) * $signed({1'b0, operand_b[17:0]});
    partial_cross_b <= $signed({1'b0, operand_a[17:0]}) * $signed(operand_b[35:18]);
    partial_low <= operand_a[17:0] * operand_b[17:0];
  end

  always_ff @(posedge clk) begin
    product <= (66'(partial_high) << 36) + (66'(partial_cross_a) << 18)
               + (66'(partial_cross_b) << 18) + 66'(partial_low);
  end

  // Every named result is bits s+35:s of the exact sum, so the sum is kept
  // modulo 2^66.
  logic [65:0] sum;

  always_ff @(posedge clk) begin
    if (product_stage.valid) begin
      if (product_stage.first) sum <= product_stage.subtract ? -product : product;
      else sum <= product_stage.subtract ? sum - product : sum + product;
    end
  end

  logic signed [35:0] shifted;

  always_comb begin
    case (sum_stage.shift)
      5'd18:   shifted = sum[53:18];
      5'd19:   shifted = sum[54:19];
      5'd20:   shifted = sum[55:20];
      5'd24:   shifted = sum[59:24];
      5'd26:   shifted = sum[61:26];
      5'd29:   shifted = sum[64:29];
      5'd30:   shifted = sum[65:30];
      default: shifted = sum[35:0];
    endcase
  end

  // write-back
  logic write;
  assign write = sum_stage.valid;

  always_ff @(posedge clk) begin
    for (int index = 0; index < RESULT_COUNT; index++)
      if (write && int'(sum_stage.dest) == FIRST_RESULT + index) result[index] <= shifted;
  end

  // record
  logic finish;
  bridge_pkg::row_record_t record, held_left, held_right;
  logic signed [7:0][15:0] spare;

  // The spare values come straight from their result registers and are valid
  // only in the record_valid cycle, when the next-row buffer latches them. A
  // second register for them would cost 256 flops.
  always_comb
    for (int index = 0; index < 8; index++) spare[index] = 16'(stored(spare_register(index)));

  assign finish = write && sum_stage.record;
  always_comb begin
    record.row = sum_stage.row;
    record.x0 = stored(REG_X0);
    record.y0 = stored(REG_Y0);
    record.w0 = stored(W0_HOLD);
    record.dx = stored(REG_M00) <<< 1;
    record.dy = stored(REG_K10) <<< 1;
    record.dw = stored(REG_K20) >>> 1;
    record.spare = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_left <= 1'b0;
      record_valid_right <= 1'b0;
      held_left <= '0;
      held_right <= '0;
    end else begin
      record_valid_left <= finish && !sum_stage.eye;
      record_valid_right <= finish && sum_stage.eye;
      if (finish && !sum_stage.eye) held_left <= record;
      if (finish && sum_stage.eye) held_right <= record;
    end
  end

  // Answer ages. A request that finds its eye's request still waiting for
  // the grant replaces that row, so the pending age keeps running from the
  // earlier request, which the later record then answers. The next grant of
  // the same eye can come while the row's last steps are still in the
  // pipeline, so the age is handed on once more when the sequencer ends.
  localparam logic [8:0] AGE_FULL = '1;

  function automatic logic [8:0] older(input logic [8:0] age);
    return age == AGE_FULL ? age : age + 9'd1;
  endfunction

  logic [8:0] pending_age_left, pending_age_right;
  logic [8:0] running_age_left, running_age_right;
  logic [8:0] finishing_age_left, finishing_age_right;
  logic sequence_end;

  assign sequence_end = running && step == 8'(PROGRAM_LENGTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_age_left <= '0;
      pending_age_right <= '0;
      running_age_left <= '0;
      running_age_right <= '0;
      finishing_age_left <= '0;
      finishing_age_right <= '0;
    end else begin
      if (req_valid_left && (!pending_left || grant_left)) pending_age_left <= 9'd1;
      else pending_age_left <= older(pending_age_left);
      if (req_valid_right && (!pending_right || grant_right)) pending_age_right <= 9'd1;
      else pending_age_right <= older(pending_age_right);

      running_age_left <= older(grant_left ? pending_age_left : running_age_left);
      running_age_right <= older(grant_right ? pending_age_right : running_age_right);

      finishing_age_left <= older(sequence_end && !eye ? running_age_left : finishing_age_left);
      finishing_age_right <= older(sequence_end && eye ? running_age_right : finishing_age_right);
    end
  end

  // worst answer, cleared by its register write
  always_ff @(posedge clk) begin
    if (rst || worst_clear) setup_worst <= '0;
    else if (record_valid_left && finishing_age_left > setup_worst) setup_worst <= finishing_age_left;
    else if (record_valid_right && finishing_age_right > setup_worst) setup_worst <= finishing_age_right;
  end

  always_comb begin
    record_left = held_left;
    record_left.spare = spare;
    record_right = held_right;
    record_right.spare = spare;
  end

endmodule
