package warp_model_pkg;

  typedef logic signed [127:0] wide_t;

  localparam logic [35:0] RECIP_LIMIT = (36'd1 << 35) - 36'd1;

  function automatic wide_t signed_value(logic signed [63:0] value);
    return wide_t'(value);
  endfunction

  function automatic wide_t unsigned_value(logic [63:0] value);
    return wide_t'({1'b0, value});
  endfunction

  function automatic wide_t wrap36(wide_t value);
    logic signed [35:0] word;
    word = value[35:0];
    return wide_t'(word);
  endfunction

  function automatic wide_t wrap44(wide_t value);
    logic signed [43:0] word;
    word = value[43:0];
    return wide_t'(word);
  endfunction

  function automatic logic [35:0] reciprocal(logic [23:0] focal);
    logic [63:0] quotient;
    if (focal == 24'd0) return RECIP_LIMIT;
    quotient = (64'd1 << 48) / {40'd0, focal};
    return quotient > {28'd0, RECIP_LIMIT} ? RECIP_LIMIT : quotient[35:0];
  endfunction

  // row setup, written out as in the specification
  function automatic bridge_pkg::row_record_t setup_row(bridge_pkg::eye_params_t params,
                                                        logic [35:0] ifx_word,
                                                        logic [35:0] ify_word,
                                                        logic [10:0] v_word);
    wide_t v, fx, fy, pcx, pcy, ts, ifx, ify;
    wide_t q0 [4], q1 [4], qr [4], q [4], d [4];
    wide_t t, m00, m01, m02, m10, m11, m12, m20, m21, m22;
    wide_t rxy, ryx, k01, k10, k20, k21, du, dv;
    wide_t lcx, lcy, dlx, dly, b, xc, yc, wc, px, qx, py, qy;
    wide_t a, w, p, r, e, s, nx, ny, gx [2], gy [2];
    wide_t line [4], scale [2];
    logic [127:0] spare;
    bridge_pkg::row_record_t record;

    v = unsigned_value(64'(v_word));
    fx = unsigned_value(64'(params.focal_x));
    fy = unsigned_value(64'(params.focal_y));
    pcx = unsigned_value(64'(params.panel_cx));
    pcy = unsigned_value(64'(params.panel_cy));
    ts = unsigned_value(64'(params.row_time_step));
    ifx = unsigned_value(64'(ifx_word));
    ify = unsigned_value(64'(ify_word));
    q0[0] = signed_value(64'(params.start_pose.w));
    q0[1] = signed_value(64'(params.start_pose.x));
    q0[2] = signed_value(64'(params.start_pose.y));
    q0[3] = signed_value(64'(params.start_pose.z));
    q1[0] = signed_value(64'(params.end_pose.w));
    q1[1] = signed_value(64'(params.end_pose.x));
    q1[2] = signed_value(64'(params.end_pose.y));
    q1[3] = signed_value(64'(params.end_pose.z));
    qr[0] = signed_value(64'(params.render_pose.w));
    qr[1] = signed_value(64'(params.render_pose.x));
    qr[2] = signed_value(64'(params.render_pose.y));
    qr[3] = signed_value(64'(params.render_pose.z));

    t = wrap36(v * ts);
    for (int c = 0; c < 4; c++) q[c] = wrap36(q0[c] + (((q1[c] - q0[c]) * t) >>> 24));
    d[0] = wrap36((qr[0] * q[0] + qr[1] * q[1] + qr[2] * q[2] + qr[3] * q[3]) >>> 30);
    d[1] = wrap36((qr[0] * q[1] - qr[1] * q[0] - qr[2] * q[3] + qr[3] * q[2]) >>> 30);
    d[2] = wrap36((qr[0] * q[2] + qr[1] * q[3] - qr[2] * q[0] - qr[3] * q[1]) >>> 30);
    d[3] = wrap36((qr[0] * q[3] - qr[1] * q[2] + qr[2] * q[1] - qr[3] * q[0]) >>> 30);
    m00 = wrap36((d[0] * d[0] + d[1] * d[1] - d[2] * d[2] - d[3] * d[3]) >>> 30);
    m01 = wrap36((d[1] * d[2] - d[0] * d[3]) >>> 29);
    m02 = wrap36((d[1] * d[3] + d[0] * d[2]) >>> 29);
    m10 = wrap36((d[1] * d[2] + d[0] * d[3]) >>> 29);
    m11 = wrap36((d[0] * d[0] - d[1] * d[1] + d[2] * d[2] - d[3] * d[3]) >>> 30);
    m12 = wrap36((d[2] * d[3] - d[0] * d[1]) >>> 29);
    m20 = wrap36((d[1] * d[3] - d[0] * d[2]) >>> 29);
    m21 = wrap36((d[2] * d[3] + d[0] * d[1]) >>> 29);
    m22 = wrap36((d[0] * d[0] - d[1] * d[1] - d[2] * d[2] + d[3] * d[3]) >>> 30);
    rxy = wrap36((fx * ify) >>> 18);
    ryx = wrap36((fy * ifx) >>> 18);
    k01 = wrap36((rxy * m01) >>> 30);
    k10 = wrap36((ryx * m10) >>> 30);
    k20 = wrap36((m20 * ifx) >>> 26);
    k21 = wrap36((m21 * ify) >>> 26);
    du = wrap36(-pcx);
    dv = wrap36((v <<< 12) - pcy);

    record.row = v_word;
    record.x0 = 36'(wrap36((m00 * du + k01 * dv + m02 * fx) >>> 19));
    record.y0 = 36'(wrap36((k10 * du + m11 * dv + m12 * fy) >>> 19));
    record.w0 = 36'(wrap36((k20 * du + k21 * dv + (m22 <<< 22)) >>> 20));
    record.dx = 36'(wrap36(m00 <<< 1));
    record.dy = 36'(wrap36(k10 <<< 1));
    record.dw = 36'(wrap36(k20 >>> 1));

    // lens center under the row's rotation
    lcx = unsigned_value(64'(params.lens_cx));
    lcy = unsigned_value(64'(params.lens_cy));
    dlx = wrap36(lcx - pcx);
    dly = wrap36(lcy - pcy);
    b = wrap36((v <<< 12) - lcy);
    xc = wrap36((m00 * dlx + k01 * dly + m02 * fx) >>> 20);
    yc = wrap36((k10 * dlx + m11 * dly + m12 * fy) >>> 20);
    wc = wrap36((k20 * dlx + k21 * dly + (m22 <<< 22)) >>> 20);
    px = wrap36((wc * m00 - xc * k20) >>> 30);
    qx = wrap36((wc * k01 - xc * k21) >>> 30);
    py = wrap36((wc * k10 - yc * k20) >>> 30);
    qy = wrap36((wc * m11 - yc * k21) >>> 30);

    // unit-scale offsets at columns 188 and 1092
    for (int point = 0; point < 2; point++) begin
      a = wrap36((wide_t'(point == 0 ? 188 : 1092) <<< 12) - lcx);
      w = wrap36(((wc <<< 20) + k20 * a + k21 * b) >>> 24);
      p = wrap36((w * w) >>> 26);
      r = wrap36((wide_t'(1) <<< 31) - p);
      e = wrap36((p * r) >>> 30);
      s = wrap36(((r <<< 31) - r * e) >>> 30);
      nx = wrap36((px * a + qx * b) >>> 24);
      ny = wrap36((py * a + qy * b) >>> 24);
      gx[point] = wrap36((nx * s) >>> 30);
      gy[point] = wrap36((ny * s) >>> 30);
    end

    // start at column 0 and step per cycle, then each plane's scale
    line[0] = wrap36((gx[0] * 20266283 - gx[1] * 3489067) >>> 26);
    line[1] = wrap36((gy[0] * 20266283 - gy[1] * 3489067) >>> 26);
    line[2] = wrap36((gx[1] * 152034241 - gx[0] * 152034241) >>> 26);
    line[3] = wrap36((gy[1] * 152034241 - gy[0] * 152034241) >>> 26);
    scale[0] = signed_value(64'(params.red_scale));
    scale[1] = signed_value(64'(params.blue_scale));
    for (int plane = 0; plane < 2; plane++)
      for (int value = 0; value < 4; value++)
        spare[16 * ((value & 2) * 2 + plane * 2 + (value & 1)) +: 16] =
            16'((scale[plane] * line[value] + (wide_t'(1) <<< 29)) >>> 30);
    record.spare = spare;
    return record;
  endfunction

  function automatic wide_t recip_entry(wide_t index);
    wide_t divisor;
    divisor = 2 * index + 513;
    return ((wide_t'(1) <<< 26) + divisor / 2) / divisor;
  endfunction

  // reprojection of cycle k of a row, written out as in the specification
  function automatic logic [39:0] reproject(bridge_pkg::row_record_t record, int lane, int k,
                                            logic [23:0] source_cx, logic [23:0] source_cy);
    wide_t x_start, y_start, w_start, half;
    wide_t xa, ya, wa, wc, index, y0, wt, e, r, xt, yt, x8, y8;
    logic [19:0] x6, y6;

    x_start = signed_value(64'(record.x0)) <<< 7;
    y_start = signed_value(64'(record.y0)) <<< 7;
    w_start = signed_value(64'(record.w0)) <<< 6;
    half = lane == 0 ? 0 : 1;
    xa = wrap44(x_start + half * (signed_value(64'(record.dx)) >>> 1)
                + wide_t'(k) * signed_value(64'(record.dx)));
    ya = wrap44(y_start + half * (signed_value(64'(record.dy)) >>> 1)
                + wide_t'(k) * signed_value(64'(record.dy)));
    wa = wrap44(w_start + half * (signed_value(64'(record.dw)) >>> 1)
                + wide_t'(k) * signed_value(64'(record.dw)));

    wc = wa;
    if (wc < (wide_t'(1) <<< 37)) wc = wide_t'(1) <<< 37;
    if (wc > (wide_t'(1) <<< 39) - 1) wc = (wide_t'(1) <<< 39) - 1;
    index = (wc >>> 29) - 256;
    y0 = recip_entry(index);
    wt = wc >>> 14;
    e = ((wide_t'(1) <<< 41) - wt * y0) >>> 16;
    r = (y0 * e) >>> 16;
    xt = xa >>> 18;
    yt = ya >>> 18;
    x8 = ((xt * r) >>> 28) + (unsigned_value(64'(source_cx)) >>> 4);
    y8 = ((yt * r) >>> 28) + (unsigned_value(64'(source_cy)) >>> 4);
    x6 = 20'((x8 + 2) >>> 2);
    y6 = 20'((y8 + 2) >>> 2);
    return {x6, y6};
  endfunction

  // plane offset of cycle k: the static offset plus the row's ramp rounded to
  // 1/64 pixel, saturated, then added to green's position at 21 bits
  function automatic wide_t offset_sum(bridge_pkg::row_record_t record, int lane, int k,
                                       logic signed [8:0] fixed, int index);
    wide_t start, step, ramp;
    logic [127:0] spare;
    spare = record.spare;
    start = signed_value(64'($signed(spare[16 * index +: 16])));
    step = signed_value(64'($signed(spare[16 * (index + 4) +: 16])));
    ramp = (start <<< 12) + (lane == 0 ? 0 : step >>> 1) + wide_t'(k) * step;
    ramp = wide_t'($signed(ramp[27:0]));
    return signed_value(64'(fixed)) + ((ramp + 8192) >>> 14);
  endfunction

  function automatic wide_t plane_offset(bridge_pkg::row_record_t record, int lane, int k,
                                         logic signed [8:0] fixed, int index, wide_t limit);
    wide_t offset;
    offset = offset_sum(record, lane, k, fixed, index);
    if (offset > limit) offset = limit;
    if (offset < -limit) offset = -limit;
    return offset;
  endfunction

  // red x, red y, blue x, blue y
  function automatic wide_t offset_limit(int index);
    return index % 2 == 0 ? 128 : 80;
  endfunction

  function automatic logic signed [8:0] offset_field(bridge_pkg::plane_offsets_t offsets, int index);
    case (index)
      0: return offsets.red_x;
      1: return offsets.red_y;
      2: return offsets.blue_x;
      default: return offsets.blue_y;
    endcase
  endfunction

  // a sample whose lane sum of any offset lies beyond its limit
  function automatic logic lane_limited(bridge_pkg::row_record_t record, int lane, int k,
                                        bridge_pkg::plane_offsets_t offsets);
    wide_t sum;
    for (int index = 0; index < 4; index++) begin
      sum = offset_sum(record, lane, k, offset_field(offsets, index), index);
      if (sum > offset_limit(index) || sum < -offset_limit(index)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bridge_pkg::plane_positions_t plane_positions(
      bridge_pkg::row_record_t record, int lane, int k, bridge_pkg::plane_offsets_t offsets,
      logic [39:0] green);
    bridge_pkg::plane_positions_t positions;
    wide_t x6, y6;
    x6 = signed_value(64'($signed(green[39:20])));
    y6 = signed_value(64'($signed(green[19:0])));
    positions[1].x = 21'(x6);
    positions[1].y = 21'(y6);
    positions[0].x = 21'(x6 + plane_offset(record, lane, k, offsets.red_x, 0, 128));
    positions[0].y = 21'(y6 + plane_offset(record, lane, k, offsets.red_y, 1, 80));
    positions[2].x = 21'(x6 + plane_offset(record, lane, k, offsets.blue_x, 2, 128));
    positions[2].y = 21'(y6 + plane_offset(record, lane, k, offsets.blue_y, 3, 80));
    return positions;
  endfunction

endpackage
