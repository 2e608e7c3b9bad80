module frame_operands
  import row_setup_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  // the color matrix, source center and plane offsets belong to other units
  // verilator lint_off UNUSEDSIGNAL
  input  bridge_pkg::eye_params_t params,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   start,
  input  register_t              code_a,
  input  register_t              code_b,
  output logic                   busy,
  output logic signed [35:0]     word_a,
  output logic signed [35:0]     word_b
);

  // reciprocals of the focal lengths
  logic busy_x, busy_y;
  logic [35:0] inverse_x, inverse_y;

  focal_reciprocal recip_x (
    .clk, .rst, .start, .focal(params.focal_x), .busy(busy_x), .reciprocal(inverse_x)
  );
  focal_reciprocal recip_y (
    .clk, .rst, .start, .focal(params.focal_y), .busy(busy_y), .reciprocal(inverse_y)
  );

  assign busy = busy_x || busy_y;

  function automatic logic signed [35:0] quat(logic signed [31:0] value);
    return 36'(value);
  endfunction

  function automatic logic signed [35:0] unsigned_word(logic [23:0] value);
    return {12'd0, value};
  endfunction

  // operand words, one cycle after their codes
  always_ff @(posedge clk) begin
    case (code_a)
      REG_FOCAL_X:    word_a <= unsigned_word(params.focal_x);
      REG_FOCAL_Y:    word_a <= unsigned_word(params.focal_y);
      REG_CENTER_X:   word_a <= unsigned_word(params.panel_cx);
      REG_CENTER_Y:   word_a <= unsigned_word(params.panel_cy);
      REG_START_W:    word_a <= quat(params.start_pose.w);
      REG_START_X:    word_a <= quat(params.start_pose.x);
      REG_START_Y:    word_a <= quat(params.start_pose.y);
      REG_START_Z:    word_a <= quat(params.start_pose.z);
      REG_END_W:      word_a <= quat(params.end_pose.w);
      REG_END_X:      word_a <= quat(params.end_pose.x);
      REG_END_Y:      word_a <= quat(params.end_pose.y);
      REG_END_Z:      word_a <= quat(params.end_pose.z);
      REG_RENDER_W:   word_a <= quat(params.render_pose.w);
      REG_RENDER_X:   word_a <= quat(params.render_pose.x);
      REG_RENDER_Y:   word_a <= quat(params.render_pose.y);
      REG_RENDER_Z:   word_a <= quat(params.render_pose.z);
      REG_LENS_X:     word_a <= unsigned_word(params.lens_cx);
      REG_LENS_Y:     word_a <= unsigned_word(params.lens_cy);
      REG_RED_SCALE:  word_a <= 36'(params.red_scale);
      REG_BLUE_SCALE: word_a <= 36'(params.blue_scale);
      default:        word_a <= '0;
    endcase

    case (code_b)
      REG_TIME_STEP:  word_b <= unsigned_word(params.row_time_step);
      REG_FOCAL_X:    word_b <= unsigned_word(params.focal_x);
      REG_FOCAL_Y:    word_b <= unsigned_word(params.focal_y);
      REG_INVERSE_X:  word_b <= inverse_x;
      REG_INVERSE_Y:  word_b <= inverse_y;
      default:        word_b <= '0;
    endcase
  end

endmodule
