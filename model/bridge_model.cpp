#include "bridge_model.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace bridge {

namespace {

__extension__ typedef __int128 wide;
__extension__ typedef unsigned __int128 unsigned_wide;

// keep the low bits of a result and sign-extend them
int64_t wrap(wide value, int bits) {
  const unsigned shift = 128 - bits;
  return static_cast<int64_t>(static_cast<wide>(static_cast<unsigned_wide>(value) << shift) >> shift);
}

int64_t wrap36(wide value) { return wrap(value, 36); }
int64_t wrap44(wide value) { return wrap(value, 44); }

// gcc shifts a signed __int128 arithmetically, which is >>>
wide floor_shift(wide value, int shift) { return value >> shift; }

int64_t clamp64(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

constexpr uint32_t crc_polynomial = 0xEDB88320u;

}  // namespace

EyeFrameParams::EyeFrameParams() {
  for (auto& table : gamma)
    for (int index = 0; index < 1024; ++index) table[index] = static_cast<uint8_t>(index / 4);
}

int32_t color_from_register(uint32_t value) { return static_cast<int32_t>(wrap(value & 0x3FFF, 14)); }

Reciprocals frame_reciprocals(uint32_t focal_x, uint32_t focal_y) {
  const int64_t limit = (int64_t{1} << 35) - 1;
  auto reciprocal = [limit](uint32_t focal) {
    if (focal == 0) return limit;
    return std::min<int64_t>((int64_t{1} << 48) / focal, limit);
  };
  return {reciprocal(focal_x & 0xFFFFFF), reciprocal(focal_y & 0xFFFFFF)};
}

RowSetupDetail row_setup_detail(const EyeFrameParams& params, const Reciprocals& reciprocals, int v) {
  RowSetupDetail out;
  const wide fx = params.focal_x & 0xFFFFFF;
  const wide fy = params.focal_y & 0xFFFFFF;
  const wide pcx = params.panel_cx & 0xFFFFFF;
  const wide pcy = params.panel_cy & 0xFFFFFF;
  const wide ts = params.row_time_step & 0xFFFFFF;
  const wide ifx = reciprocals.ifx;
  const wide ify = reciprocals.ify;

  // interpolated pose
  out.t = wrap36(wide{v} * ts);
  const std::array<wide, 4> q0{params.start.w, params.start.x, params.start.y, params.start.z};
  const std::array<wide, 4> q1{params.end.w, params.end.x, params.end.y, params.end.z};
  for (int c = 0; c < 4; ++c) out.q[c] = wrap36(q0[c] + floor_shift((q1[c] - q0[c]) * out.t, 24));

  // rotation from the render pose
  const wide rw = params.render.w, rx = params.render.x, ry = params.render.y, rz = params.render.z;
  const wide qw = out.q[0], qx = out.q[1], qy = out.q[2], qz = out.q[3];
  out.d[0] = wrap36(floor_shift(rw * qw + rx * qx + ry * qy + rz * qz, 30));
  out.d[1] = wrap36(floor_shift(rw * qx - rx * qw - ry * qz + rz * qy, 30));
  out.d[2] = wrap36(floor_shift(rw * qy + rx * qz - ry * qw - rz * qx, 30));
  out.d[3] = wrap36(floor_shift(rw * qz - rx * qy + ry * qx - rz * qw, 30));

  // rotation matrix
  const wide dw = out.d[0], dx = out.d[1], dy = out.d[2], dz = out.d[3];
  out.m[0] = wrap36(floor_shift(dw * dw + dx * dx - dy * dy - dz * dz, 30));
  out.m[1] = wrap36(floor_shift(dx * dy - dw * dz, 29));
  out.m[2] = wrap36(floor_shift(dx * dz + dw * dy, 29));
  out.m[3] = wrap36(floor_shift(dx * dy + dw * dz, 29));
  out.m[4] = wrap36(floor_shift(dw * dw - dx * dx + dy * dy - dz * dz, 30));
  out.m[5] = wrap36(floor_shift(dy * dz - dw * dx, 29));
  out.m[6] = wrap36(floor_shift(dx * dz - dw * dy, 29));
  out.m[7] = wrap36(floor_shift(dy * dz + dw * dx, 29));
  out.m[8] = wrap36(floor_shift(dw * dw - dx * dx - dy * dy + dz * dz, 30));

  // focal ratios and perspective row
  out.rxy = wrap36(floor_shift(fx * ify, 18));
  out.ryx = wrap36(floor_shift(fy * ifx, 18));
  out.k01 = wrap36(floor_shift(wide{out.rxy} * out.m[1], 30));
  out.k10 = wrap36(floor_shift(wide{out.ryx} * out.m[3], 30));
  out.k20 = wrap36(floor_shift(wide{out.m[6]} * ifx, 26));
  out.k21 = wrap36(floor_shift(wide{out.m[7]} * ify, 26));

  // row start and lane steps
  out.du = wrap36(-pcx);
  out.dv = wrap36((wide{v} << 12) - pcy);
  const wide du = out.du, dv = out.dv;
  RowRecord& record = out.record;
  record.row = v;
  record.x0 = wrap36(floor_shift(out.m[0] * du + out.k01 * dv + out.m[2] * fx, 19));
  record.y0 = wrap36(floor_shift(out.k10 * du + out.m[4] * dv + out.m[5] * fy, 19));
  record.w0 = wrap36(floor_shift(out.k20 * du + out.k21 * dv + (wide{out.m[8]} << 22), 20));
  record.dx = wrap36(wide{out.m[0]} << 1);
  record.dy = wrap36(wide{out.k10} << 1);
  record.dw = wrap36(floor_shift(out.k20, 1));
  return out;
}

RowRecord row_setup(const EyeFrameParams& params, const Reciprocals& reciprocals, int v) {
  return row_setup_detail(params, reciprocals, v).record;
}

int32_t recip_table(int index) {
  const int64_t d = 2 * index + 513;
  return static_cast<int32_t>(((int64_t{1} << 26) + d / 2) / d);
}

Accumulators lane_accumulators(const RowRecord& record, int lane, int k) {
  const wide x_start = wide{record.x0} << 7;
  const wide y_start = wide{record.y0} << 7;
  const wide w_start = wide{record.w0} << 6;
  const wide half = lane ? 1 : 0;
  Accumulators out;
  out.xa = wrap44(x_start + half * floor_shift(record.dx, 1) + wide{k} * record.dx);
  out.ya = wrap44(y_start + half * floor_shift(record.dy, 1) + wide{k} * record.dy);
  out.wa = wrap44(w_start + half * floor_shift(record.dw, 1) + wide{k} * record.dw);
  return out;
}

Position divide(const Accumulators& accumulators, uint32_t source_cx, uint32_t source_cy) {
  const int64_t wc = clamp64(accumulators.wa, int64_t{1} << 37, (int64_t{1} << 39) - 1);
  const int index = static_cast<int>((wc >> 29) - 256);
  const int64_t y0 = recip_table(index);
  const int64_t wt = wc >> 14;
  const int64_t e = ((int64_t{1} << 41) - wt * y0) >> 16;
  const int64_t r = (y0 * e) >> 16;
  const int64_t xt = accumulators.xa >> 18;
  const int64_t yt = accumulators.ya >> 18;

  Position out;
  out.x8 = ((xt * r) >> 28) + static_cast<int64_t>((source_cx & 0xFFFFFF) >> 4);
  out.y8 = ((yt * r) >> 28) + static_cast<int64_t>((source_cy & 0xFFFFFF) >> 4);
  out.x6 = static_cast<int32_t>(wrap((out.x8 + 2) >> 2, 20));
  out.y6 = static_cast<int32_t>(wrap((out.y8 + 2) >> 2, 20));
  return out;
}

Position reproject(const RowRecord& record, int lane, int k, uint32_t source_cx, uint32_t source_cy) {
  return divide(lane_accumulators(record, lane, k), source_cx, source_cy);
}

namespace {

// red x, red y, blue x, blue y
int axis_limit(int index) { return index & 1 ? offset_limit_y : offset_limit_x; }

std::array<int64_t, 4> static_fields(uint32_t plane_red, uint32_t plane_blue) {
  const std::array<uint32_t, 4> words{plane_red, plane_red >> 16, plane_blue, plane_blue >> 16};
  std::array<int64_t, 4> out{};
  for (int index = 0; index < 4; ++index) out[index] = wrap(words[index] & 0x1FF, 9);
  return out;
}

}  // namespace

PlaneOffsets plane_offsets(uint32_t plane_red, uint32_t plane_blue) {
  const std::array<int64_t, 4> fields = static_fields(plane_red, plane_blue);
  std::array<int, 4> value{};
  for (int index = 0; index < 4; ++index)
    value[index] = static_cast<int>(clamp64(fields[index], -axis_limit(index), axis_limit(index)));
  return {value[0], value[1], value[2], value[3]};
}

PlaneOffsets plane_offsets(const EyeFrameParams& params) { return plane_offsets(params.plane_red, params.plane_blue); }

uint32_t plane_word(int x, int y) { return (uint32_t(x) & 0x1FF) | ((uint32_t(y) & 0x1FF) << 16); }

ChromaDetail chroma_row_setup(const RowSetupDetail& detail, const EyeFrameParams& params, const ChromaOptions& chroma) {
  ChromaDetail out;
  const wide fx = params.focal_x & 0xFFFFFF;
  const wide fy = params.focal_y & 0xFFFFFF;
  const wide pcx = params.panel_cx & 0xFFFFFF;
  const wide pcy = params.panel_cy & 0xFFFFFF;
  const wide lcx = chroma.lens_cx & 0xFFFFFF;
  const wide lcy = chroma.lens_cy & 0xFFFFFF;
  const auto& m = detail.m;
  const wide k01 = detail.k01, k10 = detail.k10, k20 = detail.k20, k21 = detail.k21;

  // lens center and its image under the row's rotation
  out.dlx = wrap36(lcx - pcx);
  out.dly = wrap36(lcy - pcy);
  out.b = wrap36((wide{detail.record.row} << 12) - lcy);
  out.xc = wrap36(floor_shift(m[0] * wide{out.dlx} + k01 * out.dly + m[2] * fx, 20));
  out.yc = wrap36(floor_shift(k10 * out.dlx + m[4] * wide{out.dly} + m[5] * fy, 20));
  out.wc = wrap36(floor_shift(k20 * out.dlx + k21 * out.dly + (wide{m[8]} << 22), 20));

  // numerator of the offset, linear in the panel vector from the lens center
  const wide wc = out.wc, xc = out.xc, yc = out.yc;
  out.px = wrap36(floor_shift(wc * m[0] - xc * k20, 30));
  out.qx = wrap36(floor_shift(wc * k01 - xc * k21, 30));
  out.py = wrap36(floor_shift(wc * k10 - yc * k20, 30));
  out.qy = wrap36(floor_shift(wc * m[4] - yc * k21, 30));

  // offsets for unit scale at the two columns, 1 / W^2 by two Newton steps from 1
  const wide one = wide{1} << 30;
  for (int i = 0; i < 2; ++i) {
    out.a[i] = wrap36((wide{chroma_columns[i]} << 12) - lcx);
    const wide a = out.a[i], b = out.b;
    out.w[i] = wrap36(floor_shift((wc << 20) + k20 * a + k21 * b, 24));
    out.p[i] = wrap36(floor_shift(wide{out.w[i]} * out.w[i], 26));
    out.r[i] = wrap36(2 * one - out.p[i]);
    out.e[i] = wrap36(floor_shift(wide{out.p[i]} * out.r[i], 30));
    out.s[i] = wrap36(floor_shift(wide{out.r[i]} * (2 * one) - wide{out.r[i]} * out.e[i], 30));
    out.nx[i] = wrap36(floor_shift(wide{out.px} * a + wide{out.qx} * b, 24));
    out.ny[i] = wrap36(floor_shift(wide{out.py} * a + wide{out.qy} * b, 24));
    out.gx[i] = wrap36(floor_shift(wide{out.nx[i]} * out.s[i], 30));
    out.gy[i] = wrap36(floor_shift(wide{out.ny[i]} * out.s[i], 30));
  }

  // line through the two points: start at column 0 (2^-18), step per cycle (2^-30)
  const int span = chroma_columns[1] - chroma_columns[0];
  const wide step_factor = ((wide{1} << 38) + span) / (2 * span);  // 2^36 / cycles
  const wide near_factor = ((wide{chroma_columns[1]} << 25) + span) / (2 * span);
  const wide far_factor = ((wide{chroma_columns[0]} << 25) + span) / (2 * span);
  out.start_x = wrap36(floor_shift(wide{out.gx[0]} * near_factor - wide{out.gx[1]} * far_factor, 26));
  out.start_y = wrap36(floor_shift(wide{out.gy[0]} * near_factor - wide{out.gy[1]} * far_factor, 26));
  out.step_x = wrap36(floor_shift(wide{out.gx[1]} * step_factor - wide{out.gx[0]} * step_factor, 26));
  out.step_y = wrap36(floor_shift(wide{out.gy[1]} * step_factor - wide{out.gy[0]} * step_factor, 26));

  // The record keeps the low 16 bits of each rounded value, as the row setup does. Within the
  // coverage limits no value leaves 16 bits, and any that does is counted here.
  auto spare = [&out](wide product) {
    const int64_t value = static_cast<int64_t>(floor_shift(product + (wide{1} << 29), 30));
    const int32_t kept = static_cast<int32_t>(wrap(value, 16));
    out.overflows += kept != value;
    return kept;
  };
  const std::array<wide, 2> scales{wrap(chroma.red_scale & 0x3FFF, 14), wrap(chroma.blue_scale & 0x3FFF, 14)};
  for (int plane = 0; plane < 2; ++plane) {
    out.spare[2 * plane] = spare(scales[plane] * out.start_x);
    out.spare[2 * plane + 1] = spare(scales[plane] * out.start_y);
    out.spare[4 + 2 * plane] = spare(scales[plane] * out.step_x);
    out.spare[4 + 2 * plane + 1] = spare(scales[plane] * out.step_y);
  }
  return out;
}

std::array<int32_t, 4> offset_accumulators(const RowRecord& record, int lane, int k) {
  std::array<int32_t, 4> out{};
  for (int index = 0; index < 4; ++index) {
    const wide start = wide{record.spare[index]} << 12;
    const wide step = record.spare[4 + index];
    out[index] = static_cast<int32_t>(wrap(start + (lane ? floor_shift(step, 1) : 0) + wide{k} * step, 28));
  }
  return out;
}

namespace {

// static offset plus the rounded accumulator, before the lanes' limit
std::array<int64_t, 4> offset_sums(const RowRecord& record, const PlaneOffsets& fixed, int lane, int k) {
  const std::array<int32_t, 4> accumulators = offset_accumulators(record, lane, k);
  const std::array<int, 4> base{fixed.red_x, fixed.red_y, fixed.blue_x, fixed.blue_y};
  std::array<int64_t, 4> out{};
  for (int index = 0; index < 4; ++index) out[index] = base[index] + ((int64_t{accumulators[index]} + (1 << 13)) >> 14);
  return out;
}

}  // namespace

PlaneOffsets lane_offsets(const RowRecord& record, const PlaneOffsets& fixed, int lane, int k) {
  const std::array<int64_t, 4> sums = offset_sums(record, fixed, lane, k);
  std::array<int, 4> sum{};
  for (int index = 0; index < 4; ++index)
    sum[index] = static_cast<int>(clamp64(sums[index], -axis_limit(index), axis_limit(index)));
  return {sum[0], sum[1], sum[2], sum[3]};
}

bool static_offset_saturation(uint32_t plane_red, uint32_t plane_blue) {
  const std::array<int64_t, 4> fields = static_fields(plane_red, plane_blue);
  bool saturated = false;
  for (int index = 0; index < 4; ++index) saturated = saturated || std::abs(fields[index]) > axis_limit(index);
  return saturated;
}

bool lane_offset_saturation(const RowRecord& record, uint32_t plane_red, uint32_t plane_blue, int lane, int k) {
  const std::array<int64_t, 4> sums = offset_sums(record, plane_offsets(plane_red, plane_blue), lane, k);
  bool saturated = static_offset_saturation(plane_red, plane_blue);
  for (int index = 0; index < 4; ++index) saturated = saturated || std::abs(sums[index]) > axis_limit(index);
  return saturated;
}

bool lane_offset_saturation(const RowRecord& record, const EyeFrameParams& params, int lane, int k) {
  return lane_offset_saturation(record, params.plane_red, params.plane_blue, lane, k);
}

std::array<Position, 3> plane_positions(const Position& green, const PlaneOffsets& offsets) {
  auto shifted = [&green](int x, int y) {
    Position out = green;
    out.x6 = green.x6 + x;
    out.y6 = green.y6 + y;
    out.x8 = green.x8 + 4 * x;
    out.y8 = green.y8 + 4 * y;
    return out;
  };
  return {shifted(offsets.red_x, offsets.red_y), green, shifted(offsets.blue_x, offsets.blue_y)};
}

namespace {

void clamp_to_image(int32_t p6, int limit, int& index, int& fraction, bool& flag) {
  index = p6 >> 6;
  fraction = p6 & 63;
  if (p6 < 0) {
    index = 0;
    fraction = 0;
    flag = true;
  } else if (index >= limit - 1) {
    index = limit - 2;
    fraction = 64;
    flag = true;
  }
}

}  // namespace

LanePair edge_handle(const Position& lane0, const Position& lane1, int n, int rows) {
  LanePair out;
  Sample& a = out.lane0;
  Sample& b = out.lane1;

  // lane 0 image and row window
  clamp_to_image(lane0.x6, source_columns, a.xi, a.fx, a.image_flag);
  clamp_to_image(lane0.y6, rows, a.yi, a.fy, a.image_flag);
  const int low = n - window_rows;
  const int high = n - 1;
  if (a.yi < low) {
    a.yi = low;
    a.fy = 0;
    a.strip_flag = true;
  } else if (a.yi > high - 1) {
    a.yi = high - 1;
    a.fy = 64;
    a.strip_flag = true;
  }
  if (a.yi < 0) a.yi = 0;

  // lane 1 shares the row pair of lane 0
  int unused_index = 0;
  int unused_fraction = 0;
  clamp_to_image(lane1.x6, source_columns, b.xi, b.fx, b.image_flag);
  clamp_to_image(lane1.y6, rows, unused_index, unused_fraction, b.image_flag);
  b.yi = a.yi;
  b.fy = static_cast<int>(clamp64(int64_t{lane1.y6} - 64 * int64_t{a.yi}, 0, 64));

  // lane 1 column window
  const int word = a.xi >> 2;
  if (b.xi < 4 * word) {
    b.xi = 4 * word;
    b.fx = 0;
    b.strip_flag = true;
  } else if (b.xi > 4 * word + 6) {
    b.xi = 4 * word + 6;
    b.fx = 64;
    b.strip_flag = true;
  }
  b.strip_flag = b.strip_flag || a.strip_flag;
  return out;
}

PlaneSamples edge_handle_planes(const std::array<Position, 3>& lane0, const std::array<Position, 3>& lane1, int n,
                                int rows) {
  PlaneSamples out;
  for (int plane = 0; plane < 3; ++plane) {
    const LanePair& pair = out.planes[plane] = edge_handle(lane0[plane], lane1[plane], n, rows);
    out.strip_flag[0] = out.strip_flag[0] || pair.lane0.strip_flag;
    out.strip_flag[1] = out.strip_flag[1] || pair.lane1.strip_flag;
    out.image_flag[0] = out.image_flag[0] || pair.lane0.image_flag;
    out.image_flag[1] = out.image_flag[1] || pair.lane1.image_flag;
  }
  return out;
}

int bilinear(int p00, int p01, int p10, int p11, int fx, int fy) {
  const int top = (p00 << 6) + (p01 - p00) * fx;
  const int bottom = (p10 << 6) + (p11 - p10) * fx;
  return ((top << 6) + (bottom - top) * fy + 2048) >> 12;
}

uint32_t color_gamma(const EyeFrameParams& params, int red, int green, int blue) {
  uint32_t out = 0;
  for (int channel = 0; channel < 3; ++channel) {
    const int64_t sum = int64_t{params.color[3 * channel]} * red + int64_t{params.color[3 * channel + 1]} * green +
                        int64_t{params.color[3 * channel + 2]} * blue;
    const int64_t level = clamp64((sum + 128) >> 8, 0, 1023);
    out = (out << 8) | params.gamma[channel][level];
  }
  return out;
}

SourceFrame::SourceFrame(int row_count) : rows(row_count), rgb(size_t(row_count) * source_columns * 3, 0) {}

void SourceFrame::set(int row, int column, uint32_t value) {
  uint8_t* p = &rgb[(size_t(row) * source_columns + column) * 3];
  p[0] = static_cast<uint8_t>(value >> 16);
  p[1] = static_cast<uint8_t>(value >> 8);
  p[2] = static_cast<uint8_t>(value);
}

uint32_t SourceFrame::pixel(int row, int column) const {
  if (row < 0 || row >= rows || column < 0 || column >= source_columns) return 0;
  const uint8_t* p = &rgb[(size_t(row) * source_columns + column) * 3];
  return (uint32_t{p[0]} << 16) | (uint32_t{p[1]} << 8) | p[2];
}

Strip::Strip() : rgb_(size_t(strip_slots) * source_columns * 3, 0) {}

void Strip::write_row(int row, const SourceFrame& frame, int frame_row) {
  const size_t slot = static_cast<size_t>(row % strip_slots);
  for (int column = 0; column < source_columns; ++column) {
    const uint32_t value = frame.pixel(frame_row, column);
    uint8_t* p = &rgb_[(slot * source_columns + column) * 3];
    p[0] = static_cast<uint8_t>(value >> 16);
    p[1] = static_cast<uint8_t>(value >> 8);
    p[2] = static_cast<uint8_t>(value);
  }
}

uint32_t Strip::pixel(int row, int column) const {
  if (row < 0 || column < 0 || column >= source_columns) return 0;
  const size_t slot = static_cast<size_t>(row % strip_slots);
  const uint8_t* p = &rgb_[(slot * source_columns + column) * 3];
  return (uint32_t{p[0]} << 16) | (uint32_t{p[1]} << 8) | p[2];
}

namespace {

int filter_channel(const PixelSource& source, const Sample& sample, int shift) {
  auto channel = [&](int row, int column) { return static_cast<int>((source.pixel(row, column) >> shift) & 0xFF); };
  return bilinear(channel(sample.yi, sample.xi), channel(sample.yi, sample.xi + 1), channel(sample.yi + 1, sample.xi),
                  channel(sample.yi + 1, sample.xi + 1), sample.fx, sample.fy);
}

}  // namespace

RenderResult render_row(const EyeFrameParams& params, const Reciprocals& reciprocals, const PixelSource& source, int v,
                        int n, int host_rows, int active_cycles, bool video, const ChromaOptions& chroma) {
  RenderResult result;
  result.pixels.assign(size_t(2) * active_cycles, 0);
  result.flags.assign(size_t(2) * active_cycles, 0);
  if (!video) return result;

  const RowSetupDetail detail = row_setup_detail(params, reciprocals, v);
  RowRecord record = detail.record;
  if (chroma.enabled) record.spare = chroma_row_setup(detail, params, chroma).spare;
  const PlaneOffsets fixed = plane_offsets(params);

  for (int k = 0; k < active_cycles; ++k) {
    std::array<std::array<Position, 3>, 2> lane;
    for (int index = 0; index < 2; ++index) {
      const Position green = reproject(record, index, k, params.source_cx, params.source_cy);
      lane[index] = plane_positions(green, lane_offsets(record, fixed, index, k));
    }
    const PlaneSamples samples = edge_handle_planes(lane[0], lane[1], n, host_rows);

    for (int index = 0; index < 2; ++index) {
      const bool saturated = lane_offset_saturation(record, params, index, k);
      std::array<int, 3> filtered{};
      for (int channel = 0; channel < 3; ++channel) {
        const LanePair& pair = samples.planes[channel];
        filtered[channel] = filter_channel(source, index ? pair.lane1 : pair.lane0, 16 - 8 * channel);
      }
      result.pixels[2 * k + index] = color_gamma(params, filtered[0], filtered[1], filtered[2]);
      result.flags[2 * k + index] = (samples.strip_flag[index] ? flag_strip : 0) |
                                    (samples.image_flag[index] ? flag_image : 0) | (saturated ? flag_saturation : 0);
      result.strip_clamps += samples.strip_flag[index];
      result.image_clamps += samples.image_flag[index];
      result.offset_saturations += saturated;
    }
  }
  return result;
}

uint32_t crc32_bytes(const uint8_t* data, size_t length) {
  uint32_t state = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) {
    state ^= data[i];
    for (int bit = 0; bit < 8; ++bit) state = (state >> 1) ^ ((state & 1u) ? crc_polynomial : 0u);
  }
  return ~state;
}

uint32_t crc32_update_word(uint32_t state, uint64_t word) {
  for (int bit = 0; bit < 48; ++bit) {
    state ^= static_cast<uint32_t>((word >> bit) & 1u);
    state = (state >> 1) ^ ((state & 1u) ? crc_polynomial : 0u);
  }
  return state;
}

uint32_t crc32_words(const uint64_t* words, size_t count) {
  uint32_t state = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) state = crc32_update_word(state, words[i]);
  return ~state;
}

std::vector<uint64_t> host_row_words(const SourceFrame& frame, int row, bool frame_bit, const Quat& render) {
  const uint64_t header = uint64_t{1} << bit_hdr;
  const uint64_t payload_mask = (uint64_t{1} << 48) - 1;
  std::vector<uint64_t> words;
  words.reserve(row_payload_words);

  // sync, index and pose
  words.push_back(sync_word());
  words.push_back(header | (uint64_t(row) & 0x7FF) | (uint64_t{frame_bit} << 11));
  Quat pose = render;
  if (row != 0) pose = Quat{0, 0, 0, 0};
  const uint64_t w = static_cast<uint32_t>(pose.w);
  const uint64_t x = static_cast<uint32_t>(pose.x);
  const uint64_t y = static_cast<uint32_t>(pose.y);
  const uint64_t z = static_cast<uint32_t>(pose.z);
  words.push_back(header | w | ((x & 0xFFFF) << 32));
  words.push_back(header | (x >> 16) | (y << 16));
  words.push_back(header | z);

  // pixel pairs
  for (int word = 0; word < column_words * 2; ++word) {
    const uint64_t even = frame.pixel(row, 2 * word);
    const uint64_t odd = frame.pixel(row, 2 * word + 1);
    words.push_back((uint64_t{1} << bit_de) | even | (odd << 24));
  }

  // crc over everything after the sync word
  uint32_t state = 0xFFFFFFFFu;
  for (size_t i = 1; i < words.size(); ++i) state = crc32_update_word(state, words[i] & payload_mask);
  words.push_back(header | uint64_t{~state});
  return words;
}

uint32_t pattern_pixel(int pattern, uint32_t color, int lens_column, int lens_line, int x, int y) {
  static constexpr std::array<uint32_t, 8> bars{0xFFFFFF, 0xFFFF00, 0x00FFFF, 0x00FF00,
                                                0xFF00FF, 0xFF0000, 0x0000FF, 0x000000};
  color &= 0xFFFFFF;
  switch (pattern & 7) {
    case 1:
      return color;
    case 2:
      return x / 160 < 8 ? bars[x / 160] : 0;
    case 3:
      if (x == lens_column || y == lens_line) return color ^ 0xFFFFFF;
      if (x % 64 == 0 || y % 64 == 0) return color;
      return 0;
    case 4: {
      const uint32_t gray = static_cast<uint32_t>(std::min(x / 5, 255));
      return (gray << 16) | (gray << 8) | gray;
    }
    default:
      return 0;
  }
}

int lens_pixel(uint32_t lens_u12_12) { return static_cast<int>(((lens_u12_12 & 0xFFFFFF) + 2048) >> 12); }

uint32_t frame_signature(const std::vector<uint64_t>& words) { return crc32_words(words.data(), words.size()); }

std::vector<uint64_t> pattern_frame_words(int pattern, uint32_t color, uint32_t lens_cx, uint32_t lens_cy,
                                          int h_active_words, int v_active) {
  const int lens_column = lens_pixel(lens_cx);
  const int lens_line = lens_pixel(lens_cy);
  std::vector<uint64_t> words;
  words.reserve(size_t(h_active_words) * v_active);
  for (int y = 0; y < v_active; ++y)
    for (int k = 0; k < h_active_words; ++k) {
      const uint64_t even = pattern_pixel(pattern, color, lens_column, lens_line, 2 * k, y);
      const uint64_t odd = pattern_pixel(pattern, color, lens_column, lens_line, 2 * k + 1, y);
      words.push_back(even | (odd << 24));
    }
  return words;
}

RowMismatch compare_row(const uint32_t* expected, const uint32_t* actual, int width) {
  RowMismatch out;
  for (int column = 0; column < width; ++column) {
    if (expected[column] == actual[column]) continue;
    if (out.count == 0) {
      out.first_column = column;
      out.expected = expected[column];
      out.actual = actual[column];
    }
    ++out.count;
  }
  return out;
}

QuatD multiply(const QuatD& a, const QuatD& b) {
  return {a.w * b.w - a.x * b.x - a.y * b.y - a.z * b.z, a.w * b.x + a.x * b.w + a.y * b.z - a.z * b.y,
          a.w * b.y - a.x * b.z + a.y * b.w + a.z * b.x, a.w * b.z + a.x * b.y - a.y * b.x + a.z * b.w};
}

QuatD conjugate(const QuatD& q) { return {q.w, -q.x, -q.y, -q.z}; }

namespace {

QuatD normalized(const QuatD& q) {
  const double norm = std::sqrt(q.w * q.w + q.x * q.x + q.y * q.y + q.z * q.z);
  return {q.w / norm, q.x / norm, q.y / norm, q.z / norm};
}

}  // namespace

QuatD slerp(const QuatD& a, const QuatD& b_in, double t) {
  QuatD b = b_in;
  double cosine = a.w * b.w + a.x * b.x + a.y * b.y + a.z * b.z;
  if (cosine < 0) {
    b = {-b.w, -b.x, -b.y, -b.z};
    cosine = -cosine;
  }
  const double angle = std::acos(std::min(cosine, 1.0));
  double wa = 1.0 - t;
  double wb = t;
  if (angle > 1e-12) {
    wa = std::sin((1.0 - t) * angle) / std::sin(angle);
    wb = std::sin(t * angle) / std::sin(angle);
  }
  return normalized({wa * a.w + wb * b.w, wa * a.x + wb * b.x, wa * a.y + wb * b.y, wa * a.z + wb * b.z});
}

Quat quantize(const QuatD& q) {
  auto component = [](double value) {
    const double scaled = std::nearbyint(value * 1073741824.0);
    return static_cast<int32_t>(std::min(std::max(scaled, -2147483648.0), 2147483647.0));
  };
  return {component(q.w), component(q.x), component(q.y), component(q.z)};
}

IdealFrame ideal_frame(const EyeFrameParams& params) {
  auto to_double = [](const Quat& q) {
    const double scale = 1.0 / 1073741824.0;
    return normalized({q.w * scale, q.x * scale, q.y * scale, q.z * scale});
  };
  IdealFrame out;
  out.start = to_double(params.start);
  out.end = to_double(params.end);
  out.render = to_double(params.render);
  out.fx = (params.focal_x & 0xFFFFFF) / 4096.0;
  out.fy = (params.focal_y & 0xFFFFFF) / 4096.0;
  out.pcx = (params.panel_cx & 0xFFFFFF) / 4096.0;
  out.pcy = (params.panel_cy & 0xFFFFFF) / 4096.0;
  out.scx = (params.source_cx & 0xFFFFFF) / 4096.0;
  out.scy = (params.source_cy & 0xFFFFFF) / 4096.0;
  out.row_time_step = (params.row_time_step & 0xFFFFFF) / 16777216.0;
  out.lcx = out.pcx;
  out.lcy = out.pcy;
  return out;
}

IdealRow ideal_row(const IdealFrame& frame, double v) {
  const QuatD pose = slerp(frame.start, frame.end, v * frame.row_time_step);
  const QuatD d = normalized(multiply(conjugate(frame.render), pose));
  IdealRow row;
  row.v = v;
  row.m = {1 - 2 * (d.y * d.y + d.z * d.z), 2 * (d.x * d.y - d.w * d.z),     2 * (d.x * d.z + d.w * d.y),
           2 * (d.x * d.y + d.w * d.z),     1 - 2 * (d.x * d.x + d.z * d.z), 2 * (d.y * d.z - d.w * d.x),
           2 * (d.x * d.z - d.w * d.y),     2 * (d.y * d.z + d.w * d.x),     1 - 2 * (d.x * d.x + d.y * d.y)};
  return row;
}

PointD ideal_point(const IdealFrame& frame, const IdealRow& row, double u, double chroma_scale) {
  const double ru = (frame.lcx + (1.0 + chroma_scale) * (u - frame.lcx) - frame.pcx) / frame.fx;
  const double rv = (frame.lcy + (1.0 + chroma_scale) * (row.v - frame.lcy) - frame.pcy) / frame.fy;
  const auto& m = row.m;
  const double sx = m[0] * ru + m[1] * rv + m[2];
  const double sy = m[3] * ru + m[4] * rv + m[5];
  const double sz = m[6] * ru + m[7] * rv + m[8];
  return {frame.fx * sx / sz + frame.scx, frame.fy * sy / sz + frame.scy};
}

PointD ideal_position(const IdealFrame& frame, double u, double v, double chroma_scale) {
  return ideal_point(frame, ideal_row(frame, v), u, chroma_scale);
}

}  // namespace bridge
