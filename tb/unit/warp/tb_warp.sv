module tb_warp;

  import bridge_pkg::*;
  import row_setup_pkg::*;
  import warp_model_pkg::*;

  localparam int RESULT_DELAY = 5;
  localparam int ANSWER_BOUND = 360;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // devices
  eye_params_t params_left, params_right;
  logic frame_start_left = 1'b0, frame_start_right = 1'b0;
  logic req_valid_left = 1'b0, req_valid_right = 1'b0;
  logic [10:0] req_row_left = '0, req_row_right = '0;
  logic record_valid_left, record_valid_right;
  row_record_t record_left, record_right;
  logic worst_clear = 1'b0;
  logic [8:0] setup_worst;

  row_setup setup (
    .clk, .rst, .params_left, .params_right, .frame_start_left, .frame_start_right,
    .req_valid_left, .req_valid_right, .req_row_left, .req_row_right,
    .record_valid_left, .record_valid_right, .record_left, .record_right, .worst_clear, .setup_worst
  );

  logic row_load = 1'b0;
  logic active = 1'b0;
  row_record_t lane_record = '0;
  logic [23:0] source_cx = 24'h29F800, source_cy = 24'h21F800;
  plane_offsets_t offsets = '0;
  logic static_saturated = 1'b0;
  logic sample_valid_0, sample_valid_1;
  plane_positions_t positions_0, positions_1;
  logic offset_saturated_0, offset_saturated_1;

  reproj_lane #(.LANE(0)) lane_0 (
    .clk, .rst, .row_load, .record(lane_record), .active, .source_cx, .source_cy, .offsets,
    .static_saturated, .sample_valid(sample_valid_0), .positions(positions_0),
    .offset_saturated(offset_saturated_0)
  );

  reproj_lane #(.LANE(1)) lane_1 (
    .clk, .rst, .row_load, .record(lane_record), .active, .source_cx, .source_cy, .offsets,
    .static_saturated, .sample_valid(sample_valid_1), .positions(positions_1),
    .offset_saturated(offset_saturated_1)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

`ifdef REFERENCE_MODEL
  import "DPI-C" function void reference_row(
    input int start_w, input int start_x, input int start_y, input int start_z,
    input int end_w, input int end_x, input int end_y, input int end_z,
    input int render_w, input int render_x, input int render_y, input int render_z,
    input int focal_x, input int focal_y, input int panel_cx, input int panel_cy,
    input int row_time_step, input int lens_cx, input int lens_cy,
    input int red_scale, input int blue_scale, input int row,
    output longint x0, output longint y0, output longint w0,
    output longint dx, output longint dy, output longint dw,
    output int spare [8], output int overflows);
  import "DPI-C" function void reference_sample(
    input longint x0, input longint y0, input longint w0,
    input longint dx, input longint dy, input longint dw,
    input int lane, input int k, input int source_cx, input int source_cy,
    output int x6, output int y6);
  import "DPI-C" function void reference_planes(
    input int spare [8], input int lane, input int k,
    input int red_x, input int red_y, input int blue_x, input int blue_y,
    input int green_x6, input int green_y6, output int positions [6]);
  import "DPI-C" function int reference_saturation(
    input int spare [8], input int plane_red, input int plane_blue, input int lane, input int k);

  int reference_checks = 0;
  int model_overflows = 0;

  function automatic row_record_t reference_record(eye_params_t params, logic [10:0] row);
    longint x0, y0, w0, dx, dy, dw;
    int spare [8];
    int overflows;
    row_record_t record;
    reference_row(params.start_pose.w, params.start_pose.x, params.start_pose.y,
                  params.start_pose.z, params.end_pose.w, params.end_pose.x,
                  params.end_pose.y, params.end_pose.z, params.render_pose.w,
                  params.render_pose.x, params.render_pose.y, params.render_pose.z,
                  int'(params.focal_x), int'(params.focal_y), int'(params.panel_cx),
                  int'(params.panel_cy), int'(params.row_time_step), int'(params.lens_cx),
                  int'(params.lens_cy), int'(params.red_scale), int'(params.blue_scale), int'(row),
                  x0, y0, w0, dx, dy, dw, spare, overflows);
    record.row = row;
    record.x0 = x0[35:0];
    record.y0 = y0[35:0];
    record.w0 = w0[35:0];
    record.dx = dx[35:0];
    record.dy = dy[35:0];
    record.dw = dw[35:0];
    for (int index = 0; index < 8; index++) record.spare[index] = spare[index][15:0];
    model_overflows += overflows;
    return record;
  endfunction
`endif

  // expected results
  int release_records = 0;
  int upgrade_records = 0;

  function automatic row_record_t expected_record(eye_params_t params, logic [10:0] row);
    row_record_t record;
    record = setup_row(params, reciprocal(params.focal_x), reciprocal(params.focal_y), row);
    if (params.red_scale == 0 && params.blue_scale == 0) begin
      if (record.spare != '0) fail($sformatf("spare values with both scales zero, row %0d", row));
      release_records++;
    end else if (record.spare != '0) upgrade_records++;
`ifdef REFERENCE_MODEL
    if (reference_record(params, row) != record)
      fail($sformatf("own model and reference model differ for row %0d", row));
    reference_checks++;
`endif
    return record;
  endfunction

  function automatic plane_positions_t expected_sample(row_record_t record, int lane, int k);
    logic [39:0] sample;
    plane_positions_t positions;
    sample = reproject(record, lane, k, source_cx, source_cy);
    positions = plane_positions(record, lane, k, offsets, sample);
`ifdef REFERENCE_MODEL
    begin
      int x6, y6;
      reference_sample(64'(record.x0), 64'(record.y0), 64'(record.w0), 64'(record.dx),
                       64'(record.dy), 64'(record.dw), lane, k, int'(source_cx),
                       int'(source_cy), x6, y6);
      if ({x6[19:0], y6[19:0]} != sample)
        fail($sformatf("own model and reference model differ for lane %0d cycle %0d", lane, k));
      reference_checks++;
    end
    begin
      int spare [8];
      int planes [6];
      for (int index = 0; index < 8; index++) spare[index] = int'($signed(record.spare[index]));
      reference_planes(spare, lane, k, int'(offsets.red_x), int'(offsets.red_y), int'(offsets.blue_x),
                       int'(offsets.blue_y), int'($signed(sample[39:20])), int'($signed(sample[19:0])),
                       planes);
      for (int plane = 0; plane < 3; plane++)
        if (planes[2 * plane] != int'(positions[plane].x) || planes[2 * plane + 1] != int'(positions[plane].y))
          fail($sformatf("own model and reference model differ in plane %0d, lane %0d cycle %0d", plane,
                         lane, k));
      reference_checks++;
    end
`endif
    return positions;
  endfunction

  // stimulus values
  function automatic quat_t rotation(real max_degrees);
    real angle, ax, ay, az, norm, half;
    quat_t q;
    ax = real'($urandom % 2001) - 1000.0;
    ay = real'($urandom % 2001) - 1000.0;
    az = real'($urandom % 2001) - 1000.0;
    norm = $sqrt(ax * ax + ay * ay + az * az) + 1.0e-9;
    angle = max_degrees * (real'($urandom % 2001) - 1000.0) / 1000.0;
    half = angle * 3.14159265358979 / 360.0;
    q.w = $rtoi($cos(half) * 1073741824.0);
    q.x = $rtoi($sin(half) * ax / norm * 1073741824.0);
    q.y = $rtoi($sin(half) * ay / norm * 1073741824.0);
    q.z = $rtoi($sin(half) * az / norm * 1073741824.0);
    return q;
  endfunction

  function automatic quat_t raw_quat();
    quat_t q;
    q = {$urandom, $urandom, $urandom, $urandom};
    return q;
  endfunction

  function automatic logic [23:0] near(logic [23:0] center, logic [23:0] spread);
    return center - spread + 24'($urandom % (2 * {8'd0, spread} + 1));
  endfunction

  // lens centers: reset, panel corners, field corners, anywhere, near the reset
  int lens_kinds [5];
  int scale_kinds [6];

  function automatic logic [47:0] random_lens();
    int kind;
    logic [23:0] x, y;
    kind = int'($urandom % 5);
    lens_kinds[kind]++;
    case (kind)
      0: begin
        x = 24'h27F800;
        y = 24'h1FF800;
      end
      1: begin
        x = $urandom % 2 == 0 ? 24'h000000 : 24'h4FF000;
        y = $urandom % 2 == 0 ? 24'h000000 : 24'h3FF000;
      end
      2: begin
        x = $urandom % 2 == 0 ? 24'h000000 : 24'hFFFFFF;
        y = $urandom % 2 == 0 ? 24'h000000 : 24'hFFFFFF;
      end
      3: begin
        x = 24'($urandom);
        y = 24'($urandom);
      end
      default: begin
        x = near(24'h27F800, 24'h40000);
        y = near(24'h1FF800, 24'h40000);
      end
    endcase
    return {x, y};
  endfunction

  // scales: zero, +/-2561 (2 pixels at the corners), both ends of the field, anything
  function automatic logic signed [13:0] random_scale();
    int kind;
    kind = int'($urandom % 6);
    scale_kinds[kind]++;
    case (kind)
      0: return 14'sd0;
      1: return $urandom % 2 == 0 ? 14'sd2561 : -14'sd2561;
      2: return -14'sd8192;
      3: return 14'sd8191;
      default: return 14'($urandom);
    endcase
  endfunction

  function automatic eye_params_t random_params(int kind);
    eye_params_t params;
    params = '0;
    params.color = '0;
    params.source_cx = 24'h29F800;
    params.source_cy = 24'h21F800;
    case (kind)
      0: begin
        params.start_pose = rotation(40.0);
        params.end_pose = rotation(40.0);
        params.render_pose = rotation(40.0);
        params.focal_x = near(24'h280000, 24'h40000);
        params.focal_y = near(24'h1D5296, 24'h40000);
        params.panel_cx = near(24'h27F800, 24'h10000);
        params.panel_cy = near(24'h1FF800, 24'h10000);
        params.row_time_step = near(24'h4000, 24'h2000);
        {params.lens_cx, params.lens_cy} = random_lens();
        if ($urandom % 5 != 0) begin
          params.red_scale = random_scale();
          params.blue_scale = random_scale();
        end
      end
      1: begin
        params.start_pose = raw_quat();
        params.end_pose = raw_quat();
        params.render_pose = raw_quat();
        params.focal_x = 24'($urandom);
        params.focal_y = 24'($urandom);
        params.panel_cx = 24'($urandom);
        params.panel_cy = 24'($urandom);
        params.row_time_step = 24'($urandom);
        params.lens_cx = 24'($urandom);
        params.lens_cy = 24'($urandom);
        params.red_scale = 14'($urandom);
        params.blue_scale = 14'($urandom);
      end
      default: begin
        params.start_pose = rotation(10.0);
        params.end_pose = rotation(10.0);
        params.render_pose = rotation(10.0);
        case ($urandom % 5)
          0: params.focal_x = 24'd0;
          1: params.focal_x = 24'd8192;
          2: params.focal_x = 24'd8193;
          3: params.focal_x = 24'hFFFFFF;
          default: params.focal_x = 24'(1 + $urandom % 9000);
        endcase
        params.focal_y = 24'(8190 + $urandom % 5);
        params.panel_cx = 24'($urandom);
        params.panel_cy = 24'($urandom);
        params.row_time_step = 24'($urandom);
        {params.lens_cx, params.lens_cy} = random_lens();
        params.red_scale = random_scale();
        params.blue_scale = random_scale();
      end
    endcase
    return params;
  endfunction

  // micro-program schedule
  task automatic check_program();
    int written [128];
    int records;
    micro_op_t op;
    register_t operand;
    register_t held [14];
    logic open;
    for (int index = 0; index < 128; index++) written[index] = -1000;
    open = 1'b0;
    records = 0;
    for (int step = 0; step < PROGRAM_LENGTH; step++) begin
      op = row_program(8'(step));
      if (!op.valid) begin
        if (open) fail($sformatf("program step %0d is empty inside a sum", step));
        continue;
      end
      if (op.first == open) fail($sformatf("program step %0d breaks a sum", step));
      operand = op.a;
      if (int'(operand) >= FIRST_RESULT && step - written[int'(operand)] < RESULT_DELAY)
        fail($sformatf("program step %0d reads %s too early", step, operand.name()));
      operand = op.b;
      if (int'(operand) >= FIRST_RESULT && step - written[int'(operand)] < RESULT_DELAY)
        fail($sformatf("program step %0d reads %s too early", step, operand.name()));
      if (op.last && (int'(op.dest) < FIRST_RESULT || int'(op.dest) >= FIRST_RESULT + RESULT_COUNT))
        fail($sformatf("program step %0d writes no result register", step));
      open = !op.last;
      if (op.last) written[int'(op.dest)] = step;
      if (op.record) begin
        records++;
        if (step != PROGRAM_LENGTH - 1) fail($sformatf("record flag on step %0d", step));
      end
    end
    if (open) fail("program ends inside a sum");
    if (records != 1) fail("the record flag is not on exactly one step");

    // the record reads these four cycles after its last step, the spare values five
    held[0] = REG_X0;
    held[1] = REG_Y0;
    held[2] = REG_M00;
    held[3] = REG_K10;
    held[4] = REG_K20;
    held[5] = W0_HOLD;
    for (int index = 0; index < 8; index++) held[6 + index] = spare_register(index);
    for (int index = 0; index < 14; index++) begin
      operand = held[index];
      if (PROGRAM_LENGTH - 1 + (index < 6 ? 4 : 5) - written[int'(operand)] < RESULT_DELAY)
        fail($sformatf("record reads %s too early", operand.name()));
      for (int other = 0; other < index; other++)
        if (held[other] == operand) fail($sformatf("record values share %s", operand.name()));
    end
  endtask

  // row setup scoreboard
  logic [$bits(row_record_t)-1:0] expect_left [$], expect_right [$];
  int asked_left [$], asked_right [$];
  int answered = 0;
  int worst_latency = 0;
  int section_worst = 0;
  int best_latency = 1000;
  int both_in_one_cycle = 0;

  function automatic string describe(row_record_t record);
    return $sformatf("row %0d x0 %h y0 %h w0 %h dx %h dy %h dw %h spare %h", record.row, record.x0,
                     record.y0, record.w0, record.dx, record.dy, record.dw, record.spare);
  endfunction

  function automatic logic unknown(logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Answer times as the specification defines them, from the earliest
  // request that no earlier record answered. A record answers every request
  // of its eye up to the one whose row it carries, which only happens when
  // requests come faster than the rows.
  logic replacing = 1'b0;
  logic bound_checks = 1'b1;
  int bench_worst = 0;
  int stress_worst = 0;
  int replaced = 0;
  int clears_with_record = 0;
  logic [17:0] worst_reported = 'x;

  function automatic string side(int eye);
    if (eye == 0) return "left";
    return "right";
  endfunction

  function automatic int answer_request(int eye, row_record_t record);
    int size, match, first;
    logic found;
    row_record_t expected;
    size = eye == 0 ? expect_left.size() : expect_right.size();
    if (size == 0) begin
      fail($sformatf("%s record without a request", side(eye)));
      return -1;
    end
    match = 0;
    found = 1'b0;
    for (int index = 0; index < size; index++) begin
      expected = eye == 0 ? expect_left[index] : expect_right[index];
      if (!found && expected.row == record.row) begin
        match = index;
        found = 1'b1;
      end
    end
    if (match > 0 && !replacing)
      fail($sformatf("%s record for row %0d skips %0d requests", side(eye), record.row, match));
    first = eye == 0 ? asked_left[0] : asked_right[0];
    replaced += match;
    for (int index = 0; index <= match; index++) begin
      if (eye == 0) begin
        expected = expect_left.pop_front();
        void'(asked_left.pop_front());
      end else begin
        expected = expect_right.pop_front();
        void'(asked_right.pop_front());
      end
    end
    if (record != expected)
      fail($sformatf("%s record\n  got      %s\n  expected %s", side(eye), describe(record), describe(expected)));
    return cycle - first;
  endfunction

  function automatic void note_answer(int latency, string eye);
    if (bound_checks) begin
      if (latency > worst_latency) worst_latency = latency;
      if (latency > section_worst) section_worst = latency;
      if (latency < best_latency) best_latency = latency;
      if (latency > ANSWER_BOUND) fail($sformatf("%s answer took %0d", eye, latency));
    end else if (latency > stress_worst) stress_worst = latency;
    if (latency > bench_worst) bench_worst = latency;
    answered++;
  endfunction

  always @(posedge clk) begin
    int latency;
    if (!rst && unknown(256'({record_valid_left, record_valid_right, sample_valid_0,
                               sample_valid_1, setup_worst})))
      fail("unknown valid output or SETUP_WORST");
    if ((record_valid_left && unknown(256'(record_left)))
        || (record_valid_right && unknown(256'(record_right)))
        || (sample_valid_0 && unknown(256'({positions_0, offset_saturated_0})))
        || (sample_valid_1 && unknown(256'({positions_1, offset_saturated_1}))))
      fail("unknown value in a valid output");
    if (!rst && setup_worst !== 9'(bench_worst > 511 ? 511 : bench_worst)) begin
      if ({setup_worst, 9'(bench_worst > 511 ? 511 : bench_worst)} !== worst_reported)
        fail($sformatf("SETUP_WORST %0d, expected %0d", setup_worst, bench_worst > 511 ? 511 : bench_worst));
      worst_reported = {setup_worst, 9'(bench_worst > 511 ? 511 : bench_worst)};
    end else worst_reported = 'x;
    if (req_valid_left && req_valid_right) both_in_one_cycle++;
    if (record_valid_left) begin
      latency = answer_request(0, record_left);
      if (latency >= 0) note_answer(latency, "left");
    end
    if (record_valid_right) begin
      latency = answer_request(1, record_right);
      if (latency >= 0) note_answer(latency, "right");
    end
    if (worst_clear && (record_valid_left || record_valid_right)) clears_with_record++;
    if (rst || worst_clear) bench_worst = 0;
    if (bound_checks && expect_left.size() > 0 && cycle - asked_left[0] > ANSWER_BOUND)
      fail("left request not answered");
    if (bound_checks && expect_right.size() > 0 && cycle - asked_right[0] > ANSWER_BOUND)
      fail("right request not answered");
  end

  logic trace = 1'b0;

  always @(posedge clk)
    if (trace && (record_valid_left || record_valid_right || req_valid_left || req_valid_right
                  || frame_start_left || frame_start_right))
      $display("cycle %0d: request %b%b rows %0d %0d, frame start %b%b, record %b%b rows %0d %0d",
               cycle, req_valid_left, req_valid_right, req_row_left, req_row_right,
               frame_start_left, frame_start_right, record_valid_left, record_valid_right,
               record_left.row, record_right.row);

  task automatic request(int eye, logic [10:0] row);
    if (eye == 0) begin
      req_valid_left = 1'b1;
      req_row_left = row;
      expect_left.push_back(expected_record(params_left, row));
      asked_left.push_back(cycle);
    end else begin
      req_valid_right = 1'b1;
      req_row_right = row;
      expect_right.push_back(expected_record(params_right, row));
      asked_right.push_back(cycle);
    end
  endtask

  task automatic end_pulses(int eye);
    if (eye == 0) begin
      req_valid_left = 1'b0;
      frame_start_left = 1'b0;
    end else begin
      req_valid_right = 1'b0;
      frame_start_right = 1'b0;
    end
  endtask

  // The parameters change in the cycle after the frame start, and a request
  // in the frame-start cycle is answered with the new ones.
  task automatic frame_start(logic [1:0] eyes, int kind, logic with_request, logic [10:0] row);
    eye_params_t params [2];
    for (int eye = 0; eye < 2; eye++) begin
      params[eye] = random_params(kind);
      if (eyes[eye] && with_request) begin
        if (eye == 0) asked_left.push_back(cycle);
        else asked_right.push_back(cycle);
      end
    end
    if (eyes[0]) begin
      frame_start_left = 1'b1;
      req_valid_left = with_request;
      req_row_left = row;
    end
    if (eyes[1]) begin
      frame_start_right = 1'b1;
      req_valid_right = with_request;
      req_row_right = row;
    end
    @(negedge clk);
    if (eyes[0]) end_pulses(0);
    if (eyes[1]) end_pulses(1);
    if (eyes[0]) params_left = params[0];
    if (eyes[1]) params_right = params[1];
    if (eyes[0] && with_request) expect_left.push_back(expected_record(params_left, row));
    if (eyes[1] && with_request) expect_right.push_back(expected_record(params_right, row));
  endtask

  task automatic check_reciprocals(int eye);
    eye_params_t params;
    logic [35:0] inverse_x, inverse_y;
    params = eye == 0 ? params_left : params_right;
    inverse_x = eye == 0 ? setup.operands_left.inverse_x : setup.operands_right.inverse_x;
    inverse_y = eye == 0 ? setup.operands_left.inverse_y : setup.operands_right.inverse_y;
    if (inverse_x != reciprocal(params.focal_x))
      fail($sformatf("IFX %h for FX %h", inverse_x, params.focal_x));
    if (inverse_y != reciprocal(params.focal_y))
      fail($sformatf("IFY %h for FY %h", inverse_y, params.focal_y));
  endtask

  task automatic run_eye(int eye, int lines);
    int length, choice, kind, delay;
    logic [10:0] row;
    for (int line = 0; line < lines; line++) begin
      length = 360 + int'($urandom % 400);
      choice = int'($urandom % 20);
      kind = int'($urandom % 3);
      row = 11'($urandom);
      if (choice < 15) begin
        request(eye, row);
        @(negedge clk);
        end_pulses(eye);
        length -= 1;
      end else if (choice < 17) begin
        frame_start(eye == 0 ? 2'b01 : 2'b10, kind, 1'b0, row);
        length -= 1;
        repeat (40) @(negedge clk);
        check_reciprocals(eye);
        length -= 40;
      end else if (choice < 19) begin
        frame_start(eye == 0 ? 2'b01 : 2'b10, kind, 1'b1, row);
        length -= 1;
      end else begin
        frame_start(eye == 0 ? 2'b01 : 2'b10, kind, 1'b0, row);
        delay = int'($urandom % 40);
        repeat (delay) @(negedge clk);
        request(eye, row);
        @(negedge clk);
        end_pulses(eye);
        length -= delay + 2;
      end
      repeat (length) @(negedge clk);
    end
  endtask

  // lanes
  localparam int HISTORY = 32;

  logic [HISTORY-1:0] active_history = '0;
  plane_positions_t expect_lane_0 [$], expect_lane_1 [$];
  plane_positions_t expected_0, expected_1;
  logic expect_flag_0 [$], expect_flag_1 [$];
  logic expected_flag;
  int samples = 0;
  int offset_samples = 0;
  int saturated [4];

  // PLANE_RED and PLANE_BLUE as written, and what the copy makes of them
  logic [31:0] plane_red = '0, plane_blue = '0;

  function automatic int clamp_static(int value, int limit);
    return value > limit ? limit : value < -limit ? -limit : value;
  endfunction

  function automatic void set_static(int red_x, int red_y, int blue_x, int blue_y);
    plane_red = {7'd0, 9'(red_y), 7'd0, 9'(red_x)};
    plane_blue = {7'd0, 9'(blue_y), 7'd0, 9'(blue_x)};
    offsets.red_x = 9'(clamp_static(red_x, 128));
    offsets.red_y = 9'(clamp_static(red_y, 80));
    offsets.blue_x = 9'(clamp_static(blue_x, 128));
    offsets.blue_y = 9'(clamp_static(blue_y, 80));
    static_saturated = red_x != clamp_static(red_x, 128) || red_y != clamp_static(red_y, 80)
                       || blue_x != clamp_static(blue_x, 128) || blue_y != clamp_static(blue_y, 80);
  endfunction

  // saturation flag of a sample, and how close its sums came to a limit
  int flagged = 0;
  int static_only = 0;
  int at_limit = 0;
  int one_beyond = 0;

  function automatic logic expected_saturation(row_record_t record, int lane, int k);
    logic limited;
    wide_t sum, excess, closest;
    limited = lane_limited(record, lane, k, offsets);
    closest = -1000;
    for (int index = 0; index < 4; index++) begin
      sum = offset_sum(record, lane, k, offset_field(offsets, index), index);
      excess = (sum < 0 ? -sum : sum) - offset_limit(index);
      if (excess > closest) closest = excess;
    end
    if (closest == 0 && !static_saturated) at_limit++;
    if (closest == 1) one_beyond++;
    if (static_saturated && !limited) static_only++;
`ifdef REFERENCE_MODEL
    begin
      int spare [8];
      for (int index = 0; index < 8; index++) spare[index] = int'($signed(record.spare[index]));
      if (reference_saturation(spare, int'(plane_red), int'(plane_blue), lane, k) != int'(static_saturated || limited))
        fail($sformatf("own model and reference model differ in offset saturation, lane %0d cycle %0d", lane, k));
      reference_checks++;
    end
`endif
    return static_saturated || limited;
  endfunction

  // In pairing mode the offsets and the static bit change together inside a
  // row with no chromatic ramp, and each sample's red and blue positions
  // show which of the two pairs the lane took.
  logic pairing = 1'b0;
  plane_offsets_t pair_offsets [2];
  logic pair_static [2];
  int pair_last [2];
  int pair_lag = 0;
  int pair_samples = 0;
  int pair_now = 0;
  int expect_pair_0 [$], expect_pair_1 [$];
  logic [63:0] pair_words [2];

  function automatic void use_pair(int pair);
    offsets = pair_offsets[pair];
    static_saturated = pair_static[pair];
    {plane_red, plane_blue} = pair_words[pair];
    pair_now = pair;
  endfunction

  function automatic void check_pair(int lane, plane_positions_t positions, plane_positions_t expected,
                                     logic flag, int pushed);
    int taken;
    plane_offsets_t candidate;
    taken = -1;
    for (int pair = 0; pair < 2; pair++) begin
      candidate = pair_offsets[pair];
      if (22'(positions[0].x) - 22'(positions[1].x) == 22'(candidate.red_x)
          && 22'(positions[0].y) - 22'(positions[1].y) == 22'(candidate.red_y)
          && 22'(positions[2].x) - 22'(positions[1].x) == 22'(candidate.blue_x)
          && 22'(positions[2].y) - 22'(positions[1].y) == 22'(candidate.blue_y))
        taken = pair;
    end
    if (positions[1] != expected[1] || taken < 0)
      fail($sformatf("lane %0d got %s, green expected at %0d,%0d with one of the two offset pairs", lane,
                     describe_positions(positions), expected[1].x, expected[1].y));
    else begin
      if (taken < pair_last[lane]) fail($sformatf("lane %0d went back to the first offset pair", lane));
      pair_last[lane] = taken;
      if (taken != pushed) pair_lag++;
      if (flag !== pair_static[taken])
        fail($sformatf("lane %0d saturation flag %b with offset pair %0d, whose static bit is %b", lane, flag,
                       taken, pair_static[taken]));
    end
    pair_samples++;
  endfunction

  function automatic string describe_positions(plane_positions_t positions);
    return $sformatf("red %0d,%0d green %0d,%0d blue %0d,%0d", positions[0].x, positions[0].y,
                     positions[1].x, positions[1].y, positions[2].x, positions[2].y);
  endfunction

  // coverage of the offset path: nonzero offsets, and each limit reached
  function automatic void count_offsets(plane_positions_t positions);
    logic signed [21:0] red_x, red_y, blue_x, blue_y;
    red_x = 22'(positions[0].x) - 22'(positions[1].x);
    red_y = 22'(positions[0].y) - 22'(positions[1].y);
    blue_x = 22'(positions[2].x) - 22'(positions[1].x);
    blue_y = 22'(positions[2].y) - 22'(positions[1].y);
    if (red_x != 0 || red_y != 0 || blue_x != 0 || blue_y != 0) offset_samples++;
    if (red_x == 128 || blue_x == 128) saturated[0]++;
    if (red_x == -128 || blue_x == -128) saturated[1]++;
    if (red_y == 80 || blue_y == 80) saturated[2]++;
    if (red_y == -80 || blue_y == -80) saturated[3]++;
  endfunction

  always @(posedge clk) begin
    active_history <= {active_history[HISTORY-2:0], active};
    if (!rst && sample_valid_0 != active_history[lane_0.REPROJ_LATENCY - 1])
      fail("lane 0 sample_valid is not active delayed by REPROJ_LATENCY");
    if (!rst && sample_valid_1 != active_history[lane_1.REPROJ_LATENCY - 1])
      fail("lane 1 sample_valid is not active delayed by REPROJ_LATENCY");
    if (sample_valid_0) begin
      expected_0 = expect_lane_0.pop_front();
      expected_flag = expect_flag_0.pop_front();
      if (pairing) check_pair(0, positions_0, expected_0, offset_saturated_0, expect_pair_0.pop_front());
      else begin
        if (positions_0 != expected_0)
          fail($sformatf("lane 0 got %s, expected %s", describe_positions(positions_0),
                         describe_positions(expected_0)));
        if (offset_saturated_0 !== expected_flag)
          fail($sformatf("lane 0 offset saturation %b, expected %b", offset_saturated_0, expected_flag));
      end
      if (offset_saturated_0) flagged++;
      count_offsets(positions_0);
      samples++;
    end
    if (sample_valid_1) begin
      expected_1 = expect_lane_1.pop_front();
      expected_flag = expect_flag_1.pop_front();
      if (pairing) check_pair(1, positions_1, expected_1, offset_saturated_1, expect_pair_1.pop_front());
      else begin
        if (positions_1 != expected_1)
          fail($sformatf("lane 1 got %s, expected %s", describe_positions(positions_1),
                         describe_positions(expected_1)));
        if (offset_saturated_1 !== expected_flag)
          fail($sformatf("lane 1 offset saturation %b, expected %b", offset_saturated_1, expected_flag));
      end
      if (offset_saturated_1) flagged++;
      count_offsets(positions_1);
      samples++;
    end
  end

  task automatic pixel(row_record_t record, int k);
    active = 1'b1;
    expect_lane_0.push_back(expected_sample(record, 0, k));
    expect_lane_1.push_back(expected_sample(record, 1, k));
    expect_flag_0.push_back(expected_saturation(record, 0, k));
    expect_flag_1.push_back(expected_saturation(record, 1, k));
    if (pairing) begin
      expect_pair_0.push_back(pair_now);
      expect_pair_1.push_back(pair_now);
    end
  endtask

  function automatic row_record_t random_record();
    row_record_t record;
    record.row = 11'($urandom);
    record.x0 = {4'($urandom), 32'($urandom)};
    record.y0 = {4'($urandom), 32'($urandom)};
    record.w0 = {4'($urandom), 32'($urandom)};
    record.dx = {4'($urandom), 32'($urandom)};
    record.dy = {4'($urandom), 32'($urandom)};
    record.dw = {4'($urandom), 32'($urandom)};
    record.spare = {$urandom, $urandom, $urandom, $urandom};
    return record;
  endfunction

  // offset start values in 2^-8 pixel and steps in 2^-20 pixel, from zero
  // over a lens-sized ramp to the extremes of the record, which wrap
  function automatic logic [127:0] random_spare();
    logic [127:0] spare;
    int choice;
    choice = int'($urandom % 4);
    spare = '0;
    for (int index = 0; index < 4; index++) begin
      case (choice)
        0: ;
        1: begin
          spare[16 * index +: 16] = 16'(int'($urandom % 1025) - 512);
          spare[16 * (index + 4) +: 16] = 16'(int'($urandom % 6555) - 3277);
        end
        2: begin
          spare[16 * index +: 16] = $urandom % 2 == 0 ? 16'h7FFF : 16'h8000;
          spare[16 * (index + 4) +: 16] = $urandom % 2 == 0 ? 16'h7FFF : 16'h8000;
        end
        default: spare = {$urandom, $urandom, $urandom, $urandom};
      endcase
    end
    return spare;
  endfunction

  // static offsets as written, limits included, now and then beyond them
  function automatic int random_static(int limit);
    case ($urandom % 10)
      0, 1: return limit;
      2, 3: return -limit;
      4, 5: return 0;
      6: begin
        case ($urandom % 4)
          0: return limit + 1;
          1: return -limit - 1;
          2: return $urandom % 2 == 0 ? 255 : -256;
          default: return $urandom % 2 == 0 ? limit + 1 + int'($urandom % (255 - limit))
                                            : -limit - 1 - int'($urandom % (256 - limit));
        endcase
      end
      default: return int'($urandom % (2 * limit + 1)) - limit;
    endcase
  endfunction

  // The last pixel of each row is held back so that the next row_load can
  // fall on it, which is the shortest blanking the lanes accept. Row loads
  // stay at least nine cycles apart, because a lane reads its held spare
  // values nine cycles after the load (rows are 640 cycles in the design).
  task automatic run_lanes(int rows);
    row_record_t record, previous;
    eye_params_t params;
    int length, previous_length, choice;
    logic gaps;
    previous = '0;
    previous_length = 0;
    for (int index = 0; index <= rows; index++) begin
      choice = int'($urandom % 10);
      params = random_params(choice < 7 ? 0 : 2);
      if (choice < 8)
        record = setup_row(params, reciprocal(params.focal_x), reciprocal(params.focal_y),
                           11'($urandom % 1100));
      else record = random_record();
      if (choice < 8 && index >= 2) record.spare = random_spare();
      length = index < 4 ? 640 : 9 + int'($urandom % 200);
      gaps = $urandom % 4 == 0;

      // The static offsets are frame parameters and change only while the
      // lanes are idle, so the held-back pixel goes out first.
      if (index >= 1 && $urandom % 4 == 0) begin
        if (previous_length > 0) begin
          pixel(previous, previous_length - 1);
          @(negedge clk);
          active = 1'b0;
          previous_length = 0;
        end
        repeat (16) @(negedge clk);
        set_static(random_static(128), random_static(80), random_static(128), random_static(80));
      end

      if (previous_length > 0 && $urandom % 3 != 0) begin
        pixel(previous, previous_length - 1);
        @(negedge clk);
        active = 1'b0;
        repeat ($urandom % 4) @(negedge clk);
        previous_length = 0;
      end
      if (index == rows) break;

      row_load = 1'b1;
      lane_record = record;
      if (previous_length > 0) pixel(previous, previous_length - 1);
      @(negedge clk);
      row_load = 1'b0;
      lane_record = '0;
      active = 1'b0;

      for (int k = 0; k < length - 1; k++) begin
        while (gaps && $urandom % 5 == 0) begin
          active = 1'b0;
          @(negedge clk);
        end
        pixel(record, k);
        @(negedge clk);
        active = 1'b0;
      end
      previous = record;
      previous_length = length;
    end
    active = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // rows whose offsets and static bit change together at a random sample
  task automatic run_pairs(int rows);
    row_record_t record;
    eye_params_t params;
    int length, change, red_x;
    pairing = 1'b1;
    for (int index = 0; index < rows; index++) begin
      params = random_params(0);
      record = setup_row(params, reciprocal(params.focal_x), reciprocal(params.focal_y), 11'($urandom % 1100));
      record.spare = '0;
      pair_offsets[0] = offsets;
      pair_static[0] = static_saturated;
      pair_words[0] = {plane_red, plane_blue};
      do red_x = int'($urandom % 257) - 128;
      while (9'(red_x) == offsets.red_x);
      set_static(red_x, pair_static[0] ? int'($urandom % 161) - 80 : 81 + int'($urandom % 175),
                 int'($urandom % 257) - 128, int'($urandom % 161) - 80);
      pair_offsets[1] = offsets;
      pair_static[1] = static_saturated;
      pair_words[1] = {plane_red, plane_blue};
      use_pair(0);
      pair_last = '{0, 0};
      length = 24 + int'($urandom % 40);
      change = 1 + int'($urandom % (length - 2));

      row_load = 1'b1;
      lane_record = record;
      @(negedge clk);
      row_load = 1'b0;
      lane_record = '0;
      for (int k = 0; k < length; k++) begin
        if (k == change) use_pair(1);
        pixel(record, k);
        @(negedge clk);
        active = 1'b0;
      end
      repeat (20) @(negedge clk);
    end
    pairing = 1'b0;
  endtask

  // A quarter of 1/64 pixel per sample carries one offset across its limit,
  // through the limit itself and one beyond, on both sides.
  task automatic run_ramps();
    row_record_t record;
    eye_params_t params;
    logic [127:0] ramp;
    int limit;
    for (int index = 0; index < 8; index++) begin
      limit = index % 2 == 0 ? 128 : 80;
      params = random_params(0);
      record = setup_row(params, reciprocal(params.focal_x), reciprocal(params.focal_y), 11'($urandom % 1100));
      ramp = '0;
      ramp[16 * (4 + index % 4) +: 16] = index < 4 ? 16'sd4096 : -16'sd4096;
      record.spare = ramp;
      repeat (16) @(negedge clk);
      case (index % 4)
        0: set_static(index < 4 ? limit - 8 : 8 - limit, 0, 0, 0);
        1: set_static(0, index < 4 ? limit - 8 : 8 - limit, 0, 0);
        2: set_static(0, 0, index < 4 ? limit - 8 : 8 - limit, 0);
        default: set_static(0, 0, 0, index < 4 ? limit - 8 : 8 - limit);
      endcase
      row_load = 1'b1;
      lane_record = record;
      @(negedge clk);
      row_load = 1'b0;
      lane_record = '0;
      for (int k = 0; k < 64; k++) begin
        pixel(record, k);
        @(negedge clk);
        active = 1'b0;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // SETUP_WORST tasks
  task automatic clear_worst();
    worst_clear = 1'b1;
    @(negedge clk);
    worst_clear = 1'b0;
  endtask

  task automatic clear_on_record(int eye);
    while (!(eye == 0 ? record_valid_left : record_valid_right)) @(negedge clk);
    clear_worst();
  endtask

  function automatic int waiting(int eye);
    return eye == 0 ? expect_left.size() : expect_right.size();
  endfunction

  task automatic frame_start_pulse(int eye);
    if (eye == 0) frame_start_left = 1'b1;
    else frame_start_right = 1'b1;
  endtask

  // frame starts that keep the parameters and hold the eye's request off
  // its grant through the reciprocals
  task automatic hold_off(int eye, int cycles);
    for (int count = 1; count <= cycles; count++) begin
      if (count % 16 == 0) frame_start_pulse(eye);
      @(negedge clk);
      end_pulses(eye);
    end
  endtask

  task automatic drain();
    while (waiting(0) + waiting(1) != 0) @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  // one eye asking faster than its rows complete, with frame starts only
  // while it has nothing outstanding
  task automatic crowd(int eye, int count);
    for (int index = 0; index < count; index++) begin
      if (waiting(eye) == 0 && $urandom % 4 == 0) begin
        frame_start_pulse(eye);
        if ($urandom % 2 == 0) request(eye, 11'(index + 1024 * eye));
        @(negedge clk);
        end_pulses(eye);
        hold_off(eye, int'($urandom % 64));
      end else begin
        request(eye, 11'(index + 1024 * eye));
        @(negedge clk);
        end_pulses(eye);
      end
      repeat ($urandom % 2 == 0 ? 4 + $urandom % 60 : 60 + $urandom % 300) @(negedge clk);
    end
  endtask

  // test sequence
  event start_random;
  int worst_both = 0;
  int worst_frame = 0;
  int finished = 0;
  int lines = 60;
  logic [23:0] edge_focal [8] = '{24'd0, 24'd1, 24'd8191, 24'd8192, 24'd8193, 24'd4097,
                                  24'h280000, 24'hFFFFFF};

  initial begin
    @(start_random);
    run_eye(0, lines);
    finished++;
  end

  initial begin
    @(start_random);
    run_eye(1, lines);
    finished++;
  end

  initial begin
    @(start_random);
    run_lanes(lines);
    finished++;
  end

  event start_crowd;
  int crowded = 0;

  initial begin
    @(start_crowd);
    crowd(0, 60);
    crowded++;
  end

  initial begin
    @(start_crowd);
    crowd(1, 60);
    crowded++;
  end

  initial begin
    params_left = random_params(0);
    params_right = random_params(0);
    if ($value$plusargs("lines=%d", lines)) $display("lines %0d", lines);
    trace = $test$plusargs("trace");
    source_cx = near(24'h29F800, 24'h20000);
    source_cy = near(24'h21F800, 24'h20000);

    check_program();
    for (int index = 0; index < 768; index++)
      if (32'(lane_0.recip[index]) != 32'(recip_entry(index)))
        fail($sformatf("RECIP[%0d] is %0d", index, lane_0.recip[index]));

    repeat (5) @(negedge clk);
    rst = 1'b0;
    if (record_valid_left !== 1'b0 || record_valid_right !== 1'b0 || sample_valid_0 !== 1'b0
        || sample_valid_1 !== 1'b0)
      fail("valid outputs unknown after reset");
    repeat (40) @(negedge clk);
    check_reciprocals(0);
    check_reciprocals(1);

    // both eyes in one cycle, then both after a frame start of both
    request(0, 11'd0);
    request(1, 11'd1023);
    @(negedge clk);
    end_pulses(0);
    end_pulses(1);
    repeat (400) @(negedge clk);
    frame_start(2'b11, 0, 1'b1, 11'd5);
    repeat (400) @(negedge clk);

    // focal lengths around the reciprocal limit
    foreach (edge_focal[index]) begin
      frame_start(2'b11, 0, 1'b1, 11'(index));
      params_left.focal_x = edge_focal[index];
      params_left.focal_y = edge_focal[7 - index];
      params_right.focal_x = edge_focal[7 - index];
      params_right.focal_y = edge_focal[index];
      expect_left[expect_left.size() - 1] = expected_record(params_left, 11'(index));
      expect_right[expect_right.size() - 1] = expected_record(params_right, 11'(index));
      repeat (400) @(negedge clk);
      check_reciprocals(0);
      check_reciprocals(1);
    end

    // the second eye asking at every phase of the first eye's row
    section_worst = 0;
    for (int phase = 0; phase <= PROGRAM_LENGTH + 12; phase++) begin
      if (phase % 16 == 0) begin
        frame_start(2'b11, phase % 32 == 0 ? 0 : 2, 1'b0, 11'd0);
        repeat (40) @(negedge clk);
      end
      request(phase % 2, 11'($urandom));
      if (phase == 0) request(1, 11'($urandom));
      @(negedge clk);
      end_pulses(0);
      end_pulses(1);
      if (phase > 0) begin
        repeat (phase - 1) @(negedge clk);
        request(1 - phase % 2, 11'($urandom));
        @(negedge clk);
        end_pulses(1 - phase % 2);
      end
      repeat (400) @(negedge clk);
    end
    worst_both = section_worst;

    // Frame starts of the other eye during a row. The panel timing never
    // copies an eye's parameters during a row of that eye, and the row setup
    // reports it if asked to with +own_frame_start.
    for (int offset = 2; offset <= PROGRAM_LENGTH + 12; offset++) begin
      request(offset % 2, 11'($urandom));
      @(negedge clk);
      end_pulses(offset % 2);
      repeat (offset - 1) @(negedge clk);
      if (offset == 50 && $test$plusargs("own_frame_start"))
        frame_start(offset % 2 == 0 ? 2'b01 : 2'b10, 0, 1'b0, 11'd0);
      else frame_start(offset % 2 == 0 ? 2'b10 : 2'b01, 0, 1'b0, 11'd0);
      repeat (400) @(negedge clk);
      frame_start(offset % 2 == 0 ? 2'b01 : 2'b10, 0, 1'b0, 11'd0);
      repeat (40) @(negedge clk);
    end

    // a request in its own frame-start cycle, the other eye asking while the
    // reciprocals run
    section_worst = 0;
    for (int delay = 0; delay < 96; delay++) begin
      frame_start(delay < 48 ? 2'b01 : 2'b10, 0, 1'b1, 11'($urandom));
      repeat (delay % 48) @(negedge clk);
      request(delay < 48 ? 1 : 0, 11'($urandom));
      @(negedge clk);
      end_pulses(delay < 48 ? 1 : 0);
      repeat (400) @(negedge clk);
    end
    worst_frame = section_worst;

    -> start_random;
    wait (finished == 3);
    repeat (400) @(negedge clk);

    // the static bit travels with the offsets that the lane takes
    run_pairs(60);
    run_ramps();

    // SETUP_WORST cleared alone, then in the cycle of a record, whose answer is lost
    clear_worst();
    if (setup_worst !== 9'd0) fail("SETUP_WORST not cleared");
    request(0, 11'd7);
    @(negedge clk);
    end_pulses(0);
    clear_on_record(0);
    if (clears_with_record != 1) fail("the clear missed the record");
    if (setup_worst !== 9'd0) fail($sformatf("SETUP_WORST %0d after a clear in the record's cycle", setup_worst));
    request(1, 11'd8);
    @(negedge clk);
    end_pulses(1);
    drain();
    if (setup_worst == 9'd0) fail("no answer measured after a clear");

    // Requests held off their grant past full scale. The second request
    // arrives while the first waits and takes over its row.
    bound_checks = 1'b0;
    replacing = 1'b1;
    for (int eye = 0; eye < 2; eye++) begin
      clear_worst();
      request(eye, 11'(100 + eye));
      frame_start_pulse(eye);
      @(negedge clk);
      end_pulses(eye);
      hold_off(eye, 300);
      request(eye, 11'(200 + eye));
      @(negedge clk);
      end_pulses(eye);
      hold_off(eye, 300);
      drain();
      if (setup_worst !== 9'd511) fail($sformatf("SETUP_WORST %0d after a wait past full scale", setup_worst));
      request(eye, 11'(300 + eye));
      @(negedge clk);
      end_pulses(eye);
      drain();
      if (setup_worst !== 9'd511) fail($sformatf("SETUP_WORST %0d, full scale not held", setup_worst));
    end

    // A request during its own eye's row, granted as that row's sequence
    // ends and before its record. The right eye's row delays the first.
    clear_worst();
    request(1, 11'd400);
    @(negedge clk);
    end_pulses(1);
    repeat (9) @(negedge clk);
    request(0, 11'd401);
    @(negedge clk);
    end_pulses(0);
    repeat (239) @(negedge clk);
    request(0, 11'd402);
    @(negedge clk);
    end_pulses(0);
    drain();

    // both eyes asking faster than the rows complete
    clear_worst();
    -> start_crowd;
    wait (crowded == 2);
    drain();
    bound_checks = 1'b1;
    replacing = 1'b0;

    if (expect_left.size() + expect_right.size() != 0) fail("requests left unanswered");
    if (expect_lane_0.size() + expect_lane_1.size() != 0) fail("samples left over");
    $display("row records %0d, latency %0d to %0d cycles, both eyes in one cycle %0d times",
             answered, best_latency, worst_latency, both_in_one_cycle);
    $display("worst answer %0d cycles with the second eye asking in every phase, %0d with a request in its own frame-start cycle",
             worst_both, worst_frame);
    $display("records with both scales zero %0d, with a nonzero spare value %0d",
             release_records, upgrade_records);
    $display("lens centers reset %0d, panel corners %0d, field corners %0d, random %0d, near reset %0d",
             lens_kinds[0], lens_kinds[1], lens_kinds[2], lens_kinds[3], lens_kinds[4]);
    $display("scales 0 %0d, +/-2561 %0d, -8192 %0d, 8191 %0d, random %0d", scale_kinds[0],
             scale_kinds[1], scale_kinds[2], scale_kinds[3], scale_kinds[4] + scale_kinds[5]);
    $display("lane samples %0d, with a plane offset %0d, at +128 %0d, -128 %0d, +80 %0d, -80 %0d",
             samples, offset_samples, saturated[0], saturated[1], saturated[2], saturated[3]);
    if (offset_samples == 0 || saturated[0] == 0 || saturated[1] == 0 || saturated[2] == 0
        || saturated[3] == 0)
      fail("offset limits not reached");
    $display("offset saturation flags %0d, static alone %0d, sums at a limit %0d, one beyond %0d",
             flagged, static_only, at_limit, one_beyond);
    $display("offset pairs changed inside %0d samples, %0d of them taken after their push", pair_samples, pair_lag);
    if (static_only == 0 || at_limit == 0 || one_beyond == 0 || pair_lag == 0)
      fail("offset saturation cases not reached");
    $display("SETUP_WORST %0d at the end; longest answer %0d under stress, %0d requests taken over",
             setup_worst, stress_worst, replaced);
    if (stress_worst <= 511 || replaced == 0) fail("SETUP_WORST stress cases not reached");
`ifdef REFERENCE_MODEL
    $display("reference model comparisons %0d, spare values that left 16 bits in the model %0d",
             reference_checks, model_overflows);
`endif
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
