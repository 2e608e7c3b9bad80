package row_setup_pkg;

  typedef enum logic [5:0] {
    // frame snapshot
    REG_ROW,
    REG_TIME_STEP,
    REG_FOCAL_X,
    REG_FOCAL_Y,
    REG_CENTER_X,
    REG_CENTER_Y,
    REG_INVERSE_X,
    REG_INVERSE_Y,
    REG_START_W,
    REG_START_X,
    REG_START_Y,
    REG_START_Z,
    REG_END_W,
    REG_END_X,
    REG_END_Y,
    REG_END_Z,
    REG_RENDER_W,
    REG_RENDER_X,
    REG_RENDER_Y,
    REG_RENDER_Z,

    // constants
    REG_ONE,
    REG_4096,
    REG_2P22,
    REG_2P24,

    // named results
    REG_T,
    REG_S,
    REG_QW,
    REG_QX,
    REG_QY,
    REG_QZ,
    REG_DW,
    REG_DX,
    REG_DY,
    REG_DZ,
    REG_M00,
    REG_M01,
    REG_M02,
    REG_M10,
    REG_M11,
    REG_M12,
    REG_M20,
    REG_M21,
    REG_M22,
    REG_RXY,
    REG_RYX,
    REG_K01,
    REG_K10,
    REG_K20,
    REG_K21,
    REG_DU,
    REG_DV,
    REG_X0,
    REG_Y0,
    REG_W0
  } register_t;

  localparam int FIRST_RESULT = int'(REG_T);
  localparam int RESULT_COUNT = int'(REG_Y0) - FIRST_RESULT + 1;

  localparam logic PLUS = 1'b0;
  localparam logic MINUS = 1'b1;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic subtract;
    register_t a;
    register_t b;
    register_t dest;
    logic [4:0] shift;
  } micro_op_t;

  function automatic micro_op_t micro_op(logic first, logic last, logic sign, register_t a,
                                         register_t b, register_t dest, logic [4:0] shift);
    micro_op_t op;
    op.valid = 1'b1;
    op.first = first;
    op.last = last;
    op.subtract = sign;
    op.a = a;
    op.b = b;
    op.dest = dest;
    op.shift = shift;
    return op;
  endfunction

  function automatic micro_op_t single(register_t a, register_t b, logic sign, register_t dest,
                                       logic [4:0] shift);
    return micro_op(1'b1, 1'b1, sign, a, b, dest, shift);
  endfunction

  function automatic micro_op_t open_sum(register_t a, register_t b, logic sign);
    return micro_op(1'b1, 1'b0, sign, a, b, REG_T, 5'd0);
  endfunction

  function automatic micro_op_t add_term(register_t a, register_t b, logic sign);
    return micro_op(1'b0, 1'b0, sign, a, b, REG_T, 5'd0);
  endfunction

  function automatic micro_op_t close_sum(register_t a, register_t b, logic sign, register_t dest,
                                          logic [4:0] shift);
    return micro_op(1'b0, 1'b1, sign, a, b, dest, shift);
  endfunction

  // A result written by step n can be read from step n + 5 on (operand, partial product,
  // product, accumulator and write-back registers). The order below keeps every read at
  // least that far behind its write, so the sequence never stalls.
  localparam int PROGRAM_LENGTH = 69;

  function automatic micro_op_t row_program(logic [6:0] step);
    case (step)
      // s = 2^24 - t, so that q = q0 * s + q1 * t
      7'd0:  return open_sum(REG_ONE, REG_2P24, PLUS);
      7'd1:  return close_sum(REG_ROW, REG_TIME_STEP, MINUS, REG_S, 5'd0);
      7'd2:  return single(REG_ROW, REG_TIME_STEP, PLUS, REG_T, 5'd0);

      // panel offsets and focal ratio
      7'd3:  return open_sum(REG_ROW, REG_4096, PLUS);
      7'd4:  return close_sum(REG_CENTER_Y, REG_ONE, MINUS, REG_DV, 5'd0);
      7'd5:  return single(REG_FOCAL_X, REG_INVERSE_Y, PLUS, REG_RXY, 5'd18);

      // interpolated pose
      7'd6:  return open_sum(REG_START_W, REG_S, PLUS);
      7'd7:  return close_sum(REG_END_W, REG_T, PLUS, REG_QW, 5'd24);
      7'd8:  return open_sum(REG_START_X, REG_S, PLUS);
      7'd9:  return close_sum(REG_END_X, REG_T, PLUS, REG_QX, 5'd24);
      7'd10: return open_sum(REG_START_Y, REG_S, PLUS);
      7'd11: return close_sum(REG_END_Y, REG_T, PLUS, REG_QY, 5'd24);
      7'd12: return open_sum(REG_START_Z, REG_S, PLUS);
      7'd13: return close_sum(REG_END_Z, REG_T, PLUS, REG_QZ, 5'd24);
      7'd14: return single(REG_FOCAL_Y, REG_INVERSE_X, PLUS, REG_RYX, 5'd18);

      // rotation from the render pose
      7'd15: return open_sum(REG_RENDER_W, REG_QW, PLUS);
      7'd16: return add_term(REG_RENDER_X, REG_QX, PLUS);
      7'd17: return add_term(REG_RENDER_Y, REG_QY, PLUS);
      7'd18: return close_sum(REG_RENDER_Z, REG_QZ, PLUS, REG_DW, 5'd30);
      7'd19: return open_sum(REG_RENDER_W, REG_QX, PLUS);
      7'd20: return add_term(REG_RENDER_X, REG_QW, MINUS);
      7'd21: return add_term(REG_RENDER_Y, REG_QZ, MINUS);
      7'd22: return close_sum(REG_RENDER_Z, REG_QY, PLUS, REG_DX, 5'd30);
      7'd23: return open_sum(REG_RENDER_W, REG_QY, PLUS);
      7'd24: return add_term(REG_RENDER_X, REG_QZ, PLUS);
      7'd25: return add_term(REG_RENDER_Y, REG_QW, MINUS);
      7'd26: return close_sum(REG_RENDER_Z, REG_QX, MINUS, REG_DY, 5'd30);
      7'd27: return open_sum(REG_RENDER_W, REG_QZ, PLUS);
      7'd28: return add_term(REG_RENDER_X, REG_QY, MINUS);
      7'd29: return add_term(REG_RENDER_Y, REG_QX, PLUS);
      7'd30: return close_sum(REG_RENDER_Z, REG_QW, MINUS, REG_DZ, 5'd30);
      7'd31: return single(REG_CENTER_X, REG_ONE, MINUS, REG_DU, 5'd0);

      // rotation matrix
      7'd32: return open_sum(REG_DW, REG_DW, PLUS);
      7'd33: return add_term(REG_DX, REG_DX, PLUS);
      7'd34: return add_term(REG_DY, REG_DY, MINUS);
      7'd35: return close_sum(REG_DZ, REG_DZ, MINUS, REG_M00, 5'd30);
      7'd36: return open_sum(REG_DW, REG_DW, PLUS);
      7'd37: return add_term(REG_DX, REG_DX, MINUS);
      7'd38: return add_term(REG_DY, REG_DY, PLUS);
      7'd39: return close_sum(REG_DZ, REG_DZ, MINUS, REG_M11, 5'd30);
      7'd40: return open_sum(REG_DW, REG_DW, PLUS);
      7'd41: return add_term(REG_DX, REG_DX, MINUS);
      7'd42: return add_term(REG_DY, REG_DY, MINUS);
      7'd43: return close_sum(REG_DZ, REG_DZ, PLUS, REG_M22, 5'd30);
      7'd44: return open_sum(REG_DX, REG_DY, PLUS);
      7'd45: return close_sum(REG_DW, REG_DZ, MINUS, REG_M01, 5'd29);
      7'd46: return open_sum(REG_DX, REG_DY, PLUS);
      7'd47: return close_sum(REG_DW, REG_DZ, PLUS, REG_M10, 5'd29);
      7'd48: return open_sum(REG_DX, REG_DZ, PLUS);
      7'd49: return close_sum(REG_DW, REG_DY, MINUS, REG_M20, 5'd29);
      7'd50: return open_sum(REG_DY, REG_DZ, PLUS);
      7'd51: return close_sum(REG_DW, REG_DX, PLUS, REG_M21, 5'd29);
      7'd52: return open_sum(REG_DX, REG_DZ, PLUS);
      7'd53: return close_sum(REG_DW, REG_DY, PLUS, REG_M02, 5'd29);
      7'd54: return open_sum(REG_DY, REG_DZ, PLUS);
      7'd55: return close_sum(REG_DW, REG_DX, MINUS, REG_M12, 5'd29);

      // perspective terms
      7'd56: return single(REG_M01, REG_RXY, PLUS, REG_K01, 5'd30);
      7'd57: return single(REG_M10, REG_RYX, PLUS, REG_K10, 5'd30);
      7'd58: return single(REG_M20, REG_INVERSE_X, PLUS, REG_K20, 5'd26);
      7'd59: return single(REG_M21, REG_INVERSE_Y, PLUS, REG_K21, 5'd26);

      // row start
      7'd60: return open_sum(REG_M00, REG_DU, PLUS);
      7'd61: return add_term(REG_K01, REG_DV, PLUS);
      7'd62: return close_sum(REG_M02, REG_FOCAL_X, PLUS, REG_X0, 5'd19);
      7'd63: return open_sum(REG_K10, REG_DU, PLUS);
      7'd64: return add_term(REG_M11, REG_DV, PLUS);
      7'd65: return close_sum(REG_M12, REG_FOCAL_Y, PLUS, REG_Y0, 5'd19);
      7'd66: return open_sum(REG_K20, REG_DU, PLUS);
      7'd67: return add_term(REG_K21, REG_DV, PLUS);
      7'd68: return close_sum(REG_M22, REG_2P22, PLUS, REG_W0, 5'd20);
      default: return '0;
    endcase
  endfunction

endpackage
