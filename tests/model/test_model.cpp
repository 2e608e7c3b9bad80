#include "bridge_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>
#include <string>

using namespace bridge;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
  }
}

uint32_t pattern(int row, int column) {
  return (uint32_t((row * 7 + column) & 0xFF) << 16) | (uint32_t((row * 3 + column * 5) & 0xFF) << 8) |
         uint32_t((row ^ column) & 0xFF);
}

SourceFrame pattern_frame(int rows) {
  SourceFrame frame(rows);
  for (int row = 0; row < rows; ++row)
    for (int column = 0; column < source_columns; ++column) frame.set(row, column, pattern(row, column));
  return frame;
}

Position at(int x6, int y6) {
  Position p;
  p.x6 = x6;
  p.y6 = y6;
  return p;
}

QuatD axis_angle(double x, double y, double z, double angle) {
  const double norm = std::sqrt(x * x + y * y + z * z);
  const double s = std::sin(angle / 2) / norm;
  return {std::cos(angle / 2), x * s, y * s, z * s};
}

void test_crc() {
  const char* text = "123456789";
  check(crc32_bytes(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "crc32 of 123456789");

  // word crc against bytes taken least significant first
  std::mt19937_64 random(7);
  for (int trial = 0; trial < 20; ++trial) {
    std::vector<uint64_t> words(1 + trial * 13);
    std::vector<uint8_t> bytes;
    for (auto& word : words) {
      word = random() & ((uint64_t{1} << 48) - 1);
      for (int b = 0; b < 6; ++b) bytes.push_back(static_cast<uint8_t>(word >> (8 * b)));
    }
    check(crc32_words(words.data(), words.size()) == crc32_bytes(bytes.data(), bytes.size()),
          "word crc equals byte crc, trial " + std::to_string(trial));
  }
}

void test_host_row() {
  const SourceFrame frame = pattern_frame(4);
  const Quat render{0x3FFF0000, -12345678, 0x01234567, -1};
  const std::vector<uint64_t> row0 = host_row_words(frame, 0, true, render);
  check(row0.size() == size_t(row_payload_words), "host row length");

  // sync word: 1111000 on every pair
  const uint64_t sync = row0[0];
  bool sync_ok = true;
  for (int pair = 0; pair < 8; ++pair)
    for (int slot = 0; slot < 7; ++slot) sync_ok = sync_ok && (((sync >> (7 * pair + slot)) & 1) == (slot >= 3 ? 1u : 0u));
  check(sync_ok, "sync word pattern");
  check(((sync >> 48) & 1) && ((sync >> 52) & 0xF) == 0xF && ((sync >> 49) & 7) == 0, "sync word bits 48, 52 to 55");

  // index and pose words
  check(row0[1] == ((uint64_t{1} << bit_hdr) | (uint64_t{1} << 11)), "index word row 0, frame bit 1");
  const uint64_t x = static_cast<uint32_t>(render.x);
  check((row0[2] & 0xFFFFFFFF) == static_cast<uint32_t>(render.w), "P0 w");
  check(((row0[2] >> 32) & 0xFFFF) == (x & 0xFFFF), "P0 x low");
  check((row0[3] & 0xFFFF) == (x >> 16), "P1 x high");
  check(((row0[3] >> 16) & 0xFFFFFFFF) == static_cast<uint32_t>(render.y), "P1 y");
  check((row0[4] & 0xFFFFFFFFFFFFull) == static_cast<uint32_t>(render.z), "P2 z");
  const std::vector<uint64_t> row3 = host_row_words(frame, 3, false, render);
  check(row3[1] == ((uint64_t{1} << bit_hdr) | 3) && (row3[2] & 0xFFFFFFFFFFFFull) == 0 &&
            (row3[3] & 0xFFFFFFFFFFFFull) == 0 && (row3[4] & 0xFFFFFFFFFFFFull) == 0,
        "pose words zero outside row 0");

  // pixel words and crc
  check(row0[5] == ((uint64_t{1} << bit_de) | pattern(0, 0) | (uint64_t{pattern(0, 1)} << 24)), "first pixel word");
  check(row0[5 + 671] == ((uint64_t{1} << bit_de) | pattern(0, 1342) | (uint64_t{pattern(0, 1343)} << 24)),
        "last pixel word");
  std::vector<uint8_t> bytes;
  for (size_t i = 1; i + 1 < row0.size(); ++i)
    for (int b = 0; b < 6; ++b) bytes.push_back(static_cast<uint8_t>(row0[i] >> (8 * b)));
  check(row0.back() == ((uint64_t{1} << bit_hdr) | crc32_bytes(bytes.data(), bytes.size())), "crc word");
}

void test_reciprocals() {
  check(recip_table(0) == 130816, "RECIP[0]");
  check(recip_table(767) == 32784, "RECIP[767]");
  bool monotonic = true;
  for (int i = 1; i < 768; ++i) monotonic = monotonic && recip_table(i) < recip_table(i - 1);
  check(monotonic && recip_table(0) < (1 << 17), "RECIP decreasing and within u1.16");

  const Reciprocals reset = frame_reciprocals(0x280000, 0x1D5296);
  check(reset.ifx == 107374182 && reset.ify == 146472928, "IFX and IFY at reset");
  const Reciprocals zero = frame_reciprocals(0, 1);
  check(zero.ifx == (int64_t{1} << 35) - 1 && zero.ify == (int64_t{1} << 35) - 1, "IFX zero and clamp");
  const Reciprocals two = frame_reciprocals(0x2000, 0x2001);
  check(two.ifx == (int64_t{1} << 35) - 1, "IFX clamp at 2.0");
  check(two.ify == (int64_t{1} << 48) / 0x2001, "IFY just above 2.0");
}

void test_identity() {
  const EyeFrameParams params;
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  int wrong = 0;
  for (int v = 0; v < 1024; ++v) {
    const RowRecord record = row_setup(params, reciprocals, v);
    for (int k = 0; k < 640; ++k)
      for (int lane = 0; lane < 2; ++lane) {
        const Position p = reproject(record, lane, k, params.source_cx, params.source_cy);
        wrong += p.x6 != (2 * k + lane + 32) * 64 || p.y6 != (v + 32) * 64;
      }
  }
  check(wrong == 0, "identity maps (u, v) to (u + 32, v + 32)");

  const RowRecord record = row_setup(params, reciprocals, 0);
  check(record.w0 == (int64_t{1} << 32) && record.dx == (int64_t{1} << 31) && record.dy == 0 && record.dw == 0,
        "identity record words");

  const IdealFrame ideal = ideal_frame(params);
  double worst = 0;
  for (int v = 0; v < 1024; v += 31)
    for (int u = 0; u < 1280; u += 17) {
      const PointD p = ideal_position(ideal, u, v);
      worst = std::max(worst, std::max(std::fabs(p.x - (u + 32)), std::fabs(p.y - (v + 32))));
    }
  check(worst < 1e-9, "double mode identity");
}

void test_rotation_accuracy() {
  EyeFrameParams params;
  const QuatD base = axis_angle(0.3, -0.8, 0.5, 0.7);
  const QuatD start = multiply(base, axis_angle(0.4, 0.8, 0.3, -0.006));
  const QuatD end = multiply(base, axis_angle(0.4, 0.8, 0.3, 0.006));
  params.start = quantize(start);
  params.end = quantize(end);
  params.render = quantize(base);
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  IdealFrame ideal = ideal_frame(params);
  ideal.start = start;
  ideal.end = end;
  ideal.render = base;
  double worst = 0;
  for (int v : {0, 511, 1023}) {
    const RowRecord record = row_setup(params, reciprocals, v);
    for (int k = 0; k < 640; ++k) {
      const Position p = reproject(record, 0, k, params.source_cx, params.source_cy);
      const PointD q = ideal_position(ideal, 2 * k, v);
      worst = std::max(worst, std::hypot(p.x6 / 64.0 - q.x, p.y6 / 64.0 - q.y));
    }
  }
  check(worst < 1.0 / 16, "rotated pose within 1/16 pixel of double");
}

void test_edges() {
  const int rows = 1088;

  // image clamps
  LanePair pair = edge_handle(at(-1, 100 * 64 + 5), at(63, 100 * 64 + 5), 120, rows);
  check(pair.lane0.xi == 0 && pair.lane0.fx == 0 && pair.lane0.image_flag && !pair.lane0.strip_flag, "x below image");
  pair = edge_handle(at(1343 * 64, 100 * 64), at(1343 * 64 + 10, 100 * 64), 120, rows);
  check(pair.lane0.xi == 1342 && pair.lane0.fx == 64 && pair.lane0.image_flag, "x at last column");
  check(pair.lane1.xi == 1342 && pair.lane1.fx == 64 && pair.lane1.image_flag && !pair.lane1.strip_flag,
        "lane 1 x at last column");
  pair = edge_handle(at(1342 * 64 + 63, 100 * 64), at(1342 * 64 + 63, 100 * 64), 120, rows);
  check(pair.lane0.xi == 1342 && pair.lane0.fx == 63 && !pair.lane0.image_flag, "x inside last pair");
  pair = edge_handle(at(64 * 64, 1087 * 64 + 3), at(65 * 64, 1087 * 64 + 3), 1088, rows);
  check(pair.lane0.yi == 1086 && pair.lane0.fy == 64 && pair.lane0.image_flag && !pair.lane0.strip_flag,
        "y at last row");
  pair = edge_handle(at(64 * 64, -5), at(65 * 64, -5), 40, rows);
  check(pair.lane0.yi == 6 && pair.lane0.fy == 0 && pair.lane0.image_flag && pair.lane0.strip_flag,
        "y above image, then window");

  // row window n - 34 to n - 1
  pair = edge_handle(at(64 * 64, 66 * 64 + 9), at(65 * 64, 66 * 64 + 9), 100, rows);
  check(pair.lane0.yi == 66 && pair.lane0.fy == 9 && !pair.lane0.strip_flag, "lowest row of window");
  pair = edge_handle(at(64 * 64, 65 * 64 + 63), at(65 * 64, 65 * 64 + 63), 100, rows);
  check(pair.lane0.yi == 66 && pair.lane0.fy == 0 && pair.lane0.strip_flag && pair.lane1.strip_flag,
        "below window, lane 1 follows");
  pair = edge_handle(at(64 * 64, 98 * 64 + 63), at(65 * 64, 98 * 64 + 63), 100, rows);
  check(pair.lane0.yi == 98 && pair.lane0.fy == 63 && !pair.lane0.strip_flag, "highest row pair of window");
  pair = edge_handle(at(64 * 64, 99 * 64), at(65 * 64, 99 * 64), 100, rows);
  check(pair.lane0.yi == 98 && pair.lane0.fy == 64 && pair.lane0.strip_flag, "above window");
  pair = edge_handle(at(64 * 64, 10 * 64), at(65 * 64, 10 * 64), 1, rows);
  check(pair.lane0.yi == 0 && pair.lane0.fy == 64 && pair.lane0.strip_flag, "one row complete");

  // lane 1 row sharing and column window
  pair = edge_handle(at(64 * 64, 80 * 64 + 60), at(65 * 64, 81 * 64 + 5), 100, rows);
  check(pair.lane1.yi == 80 && pair.lane1.fy == 64 && !pair.lane1.strip_flag, "lane 1 fraction clamped high");
  pair = edge_handle(at(64 * 64, 80 * 64 + 2), at(65 * 64, 79 * 64 + 60), 100, rows);
  check(pair.lane1.yi == 80 && pair.lane1.fy == 0 && !pair.lane1.strip_flag, "lane 1 fraction clamped low");
  pair = edge_handle(at(67 * 64 + 5, 80 * 64), at(70 * 64 + 9, 80 * 64), 100, rows);
  check(pair.lane1.xi == 70 && pair.lane1.fx == 9 && !pair.lane1.strip_flag, "lane 1 inside column window");
  pair = edge_handle(at(67 * 64 + 5, 80 * 64), at(71 * 64 + 9, 80 * 64), 100, rows);
  check(pair.lane1.xi == 70 && pair.lane1.fx == 64 && pair.lane1.strip_flag, "lane 1 right of column window");
  pair = edge_handle(at(68 * 64 + 5, 80 * 64), at(67 * 64 + 9, 80 * 64), 100, rows);
  check(pair.lane1.xi == 68 && pair.lane1.fx == 0 && pair.lane1.strip_flag && !pair.lane0.strip_flag,
        "lane 1 left of column window");
}

void test_filter_and_color() {
  check(bilinear(10, 20, 30, 40, 0, 0) == 10, "bilinear p00");
  check(bilinear(10, 20, 30, 40, 64, 0) == 20, "bilinear p01");
  check(bilinear(10, 20, 30, 40, 0, 64) == 30, "bilinear p10");
  check(bilinear(10, 20, 30, 40, 64, 64) == 40, "bilinear p11");
  check(bilinear(0, 255, 0, 255, 32, 0) == 128, "bilinear half rounds up");
  check(bilinear(0, 1, 0, 1, 31, 0) == 0 && bilinear(0, 1, 0, 1, 32, 0) == 1, "bilinear rounding point");
  check(bilinear(255, 0, 0, 255, 32, 32) == 128, "bilinear center");

  const EyeFrameParams params;
  bool identity = true;
  for (int value = 0; value < 256; ++value)
    identity = identity && color_gamma(params, value, 255 - value, value ^ 0x5A) ==
                               ((uint32_t(value) << 16) | (uint32_t(255 - value) << 8) | uint32_t(value ^ 0x5A));
  check(identity, "gamma identity");

  EyeFrameParams swapped;
  swapped.color = {0, 0, 1024, -1024, 0, 0, 0, 2047, 0};
  check(color_gamma(swapped, 10, 200, 30) == ((30u << 16) | (0u << 8) | 255u), "matrix swap and clamps");
  check(color_from_register(0x3C00) == -1024 && color_from_register(0x400) == 1024 && color_from_register(0x1FFF) == 8191,
        "color register sign extension");
}

void test_render() {
  const int rows = 88;
  const SourceFrame frame = pattern_frame(rows);
  const EyeFrameParams params;
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);

  bool exact = true;
  int64_t strip_clamps = 0;
  for (int v = 0; v < 24; ++v) {
    const RenderResult result = render_row(params, reciprocals, frame, v, v + 50, rows);
    for (int u = 0; u < 1280; ++u) exact = exact && result.pixels[u] == pattern(v + 32, u + 32);
    strip_clamps += result.strip_clamps + result.image_clamps;
  }
  check(exact && strip_clamps == 0, "identity render copies the source");

  const RenderResult late = render_row(params, reciprocals, frame, 10, 40, rows);
  check(late.strip_clamps == 1280 && late.image_clamps == 0, "late window clamps every sample");
  check(late.pixels[0] == pattern(39, 32), "clamped sample reads the newest row");

  const RenderResult black = render_row(params, reciprocals, frame, 10, 60, rows, 640, false);
  bool all_black = black.strip_clamps == 0;
  for (uint32_t value : black.pixels) all_black = all_black && value == 0;
  check(all_black, "black row");

  // the strip gives the same row as the frame inside the window
  Strip strip;
  for (int row = 0; row < 60; ++row) strip.write_row(row, frame, row);
  const RenderResult from_strip = render_row(params, reciprocals, strip, 10, 60, rows);
  const RenderResult from_frame = render_row(params, reciprocals, frame, 10, 60, rows);
  check(compare_row(from_frame.pixels.data(), from_strip.pixels.data(), 1280).count == 0, "strip equals frame");

  // flags follow the counts, and black sends no flags
  int flagged = 0;
  for (uint8_t flag : late.flags) flagged += flag == flag_strip;
  check(late.flags.size() == 1280 && flagged == 1280, "late window flags every column once");
  bool no_flags = black.flags.size() == 1280;
  for (uint8_t flag : black.flags) no_flags = no_flags && flag == 0;
  check(no_flags, "black row has no flags");
}

// the single-position design: one edge handling for all three planes
RenderResult single_position_row(const EyeFrameParams& params, const Reciprocals& reciprocals,
                                 const PixelSource& source, int v, int n, int rows) {
  RenderResult result;
  const RowRecord record = row_setup(params, reciprocals, v);
  for (int k = 0; k < 640; ++k) {
    const LanePair pair = edge_handle(reproject(record, 0, k, params.source_cx, params.source_cy),
                                      reproject(record, 1, k, params.source_cx, params.source_cy), n, rows);
    for (const Sample* sample : {&pair.lane0, &pair.lane1}) {
      std::array<int, 3> filtered{};
      for (int channel = 0; channel < 3; ++channel) {
        auto value = [&](int row, int column) { return int((source.pixel(row, column) >> (16 - 8 * channel)) & 0xFF); };
        filtered[channel] = bilinear(value(sample->yi, sample->xi), value(sample->yi, sample->xi + 1),
                                     value(sample->yi + 1, sample->xi), value(sample->yi + 1, sample->xi + 1),
                                     sample->fx, sample->fy);
      }
      result.pixels.push_back(color_gamma(params, filtered[0], filtered[1], filtered[2]));
      result.strip_clamps += sample->strip_flag;
      result.image_clamps += sample->image_flag;
    }
  }
  return result;
}

EyeFrameParams rotated_params() {
  EyeFrameParams params;
  const QuatD base = axis_angle(0.3, -0.8, 0.5, 0.7);
  params.start = quantize(multiply(base, axis_angle(0.4, 0.8, 0.3, -0.006)));
  params.end = quantize(multiply(base, axis_angle(0.4, 0.8, 0.3, 0.006)));
  params.render = quantize(base);
  return params;
}

void test_register_saturation() {
  bool exact = true;
  for (int raw = 0; raw < 512; ++raw) {
    const int value = raw >= 256 ? raw - 512 : raw;
    const int across = std::min(std::max(value, -128), 128);
    const int down = std::min(std::max(value, -80), 80);
    const PlaneOffsets red = plane_offsets(uint32_t(raw) | (uint32_t(raw) << 16), 0);
    const PlaneOffsets blue = plane_offsets(0, uint32_t(raw) | (uint32_t(raw) << 16));
    exact = exact && red.red_x == across && red.red_y == down && red.blue_x == 0 && red.blue_y == 0;
    exact = exact && blue.blue_x == across && blue.blue_y == down && blue.red_x == 0 && blue.red_y == 0;
  }
  check(exact, "every 9-bit field saturated to +/-128 across and +/-80 down");

  const PlaneOffsets ignored = plane_offsets(0xFE00FE00u | 0x00050003u, 0x7E007E00u);
  check(ignored.red_x == 3 && ignored.red_y == 5 && ignored.blue_x == 0 && ignored.blue_y == 0,
        "bits outside the fields are ignored");
  check(plane_word(-1, -80) == 0x01B001FFu && plane_word(128, 80) == 0x00500080u, "register word from offsets");

  EyeFrameParams params;
  params.plane_red = plane_word(200, -100);
  params.plane_blue = plane_word(-129, 79);
  const PlaneOffsets taken = plane_offsets(params);
  check(taken.red_x == 128 && taken.red_y == -80 && taken.blue_x == -128 && taken.blue_y == 79,
        "frame parameters give the saturated offsets");
}

void test_zero_offsets() {
  const int rows = 1088;
  SourceFrame frame = pattern_frame(rows);
  const EyeFrameParams params = rotated_params();
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  bool same = true;
  int64_t clamps = 0;
  for (int v : {0, 300, 1023})
    for (int n : {v + 50, v + 33, v + 66}) {
      const RenderResult planes = render_row(params, reciprocals, frame, v, n, rows);
      const RenderResult single = single_position_row(params, reciprocals, frame, v, n, rows);
      same = same && planes.pixels == single.pixels && planes.strip_clamps == single.strip_clamps &&
             planes.image_clamps == single.image_clamps;
      clamps += planes.strip_clamps;
    }
  check(same && clamps > 0, "zero offsets give the single-position output and counts");
}

void test_plane_offsets() {
  const int rows = 88;
  const SourceFrame frame = pattern_frame(rows);
  EyeFrameParams params;
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);

  // both signs at the limits: red (+2, +1.25), blue (-2, -1.25)
  params.plane_red = plane_word(128, 80);
  params.plane_blue = plane_word(-128, -80);
  const int v = 10;
  const RenderResult result = render_row(params, reciprocals, frame, v, v + 50, rows);
  auto channel = [](int row, int column, int shift) { return int((pattern(row, column) >> shift) & 0xFF); };
  bool exact = result.strip_clamps == 0 && result.image_clamps == 0;
  for (int u = 0; u < 1280; ++u) {
    const int x = u + 32;
    const int y = v + 32;
    const int red = bilinear(channel(y + 1, x + 2, 16), channel(y + 1, x + 3, 16), channel(y + 2, x + 2, 16),
                             channel(y + 2, x + 3, 16), 0, 16);
    const int blue = bilinear(channel(y - 2, x - 2, 0), channel(y - 2, x - 1, 0), channel(y - 1, x - 2, 0),
                              channel(y - 1, x - 1, 0), 0, 48);
    const uint32_t expected = (uint32_t(red) << 16) | (uint32_t(channel(y, x, 8)) << 8) | uint32_t(blue);
    exact = exact && result.pixels[u] == expected;
  }
  check(exact, "offsets of both signs at the limits sample each plane at its own position");

  // only red leaves the window above, only blue below, both: one count per lane sample
  auto counts = [&](int red_y, int blue_y, int n) {
    EyeFrameParams shifted = params;
    shifted.plane_red = plane_word(0, red_y);
    shifted.plane_blue = plane_word(0, blue_y);
    return render_row(shifted, reciprocals, frame, v, n, rows);
  };
  const RenderResult fit = counts(0, 0, v + 34);
  check(fit.strip_clamps == 0 && counts(0, 0, v + 66).strip_clamps == 0, "green alone fits the window at n = v + 34 and v + 66");
  const RenderResult red_high = counts(64, 0, v + 34);
  check(red_high.strip_clamps == 1280 && red_high.image_clamps == 0, "red above the window counts every lane sample");
  const RenderResult blue_low = counts(0, -64, v + 66);
  check(blue_low.strip_clamps == 1280, "blue below the window counts every lane sample");
  const RenderResult both = counts(64, 64, v + 34);
  check(both.strip_clamps == 1280, "two planes clamped count once per lane sample");
  bool flags = true;
  for (int u = 0; u < 1280; ++u) flags = flags && both.flags[u] == flag_strip;
  check(flags, "flags mark each clamped column once");

  // an image clamp on red alone, at the left edge
  EyeFrameParams edge = params;
  edge.source_cx = edge.panel_cx + 0x1000;
  edge.plane_red = plane_word(-128, 0);
  edge.plane_blue = plane_word(-128, 0);
  const RenderResult left = render_row(edge, reciprocals, frame, v, v + 50, rows);
  check(left.image_clamps == 1 && left.strip_clamps == 0 && left.flags[0] == flag_image && left.flags[1] == 0,
        "red and blue left of the image count one image clamp");
}

RowRecord spare_record(std::array<int32_t, 8> spare) {
  RowRecord record;
  record.spare = spare;
  return record;
}

void test_accumulators() {
  // start in 2^-8 pixel, rounded to 1/64 with halves upwards
  auto offset = [](int32_t start, int lane, int k, int32_t step = 0) {
    return lane_offsets(spare_record({start, 0, 0, 0, step, 0, 0, 0}), PlaneOffsets(), lane, k).red_x;
  };
  check(offset(1, 0, 0) == 0 && offset(2, 0, 0) == 1 && offset(5, 0, 0) == 1 && offset(6, 0, 0) == 2,
        "start rounded to 1/64, halves up");
  check(offset(-2, 0, 0) == 0 && offset(-3, 0, 0) == -1 && offset(-6, 0, 0) == -1 && offset(-7, 0, 0) == -2,
        "negative start rounded to 1/64, halves up");
  check(offset(0, 0, 1, 4096) == 0 && offset(0, 0, 2, 4096) == 1 && offset(0, 0, 6, 4096) == 2,
        "step of 1/256 pixel accumulates");
  check(offset(1, 0, 0, 8192) == 0 && offset(1, 1, 0, 8192) == 1, "lane 1 starts half a step ahead");

  const RowRecord odd = spare_record({0, 0, 0, 0, 3, -3, 0, 0});
  const std::array<int32_t, 4> lane1 = offset_accumulators(odd, 1, 0);
  check(lane1[0] == 1 && lane1[1] == -2, "half step is an arithmetic shift");
  const std::array<int32_t, 4> wrapped = offset_accumulators(spare_record({32767, 0, 0, 0, 32767, 0, 0, 0}), 0, 1);
  check(wrapped[0] == 32767 * 4096 + 32767 - (1 << 28), "accumulator wraps at 28 bits");
  const std::array<int32_t, 4> fourth = offset_accumulators(spare_record({0, 0, -5, 7, 0, 0, 100, -100}), 1, 9);
  check(fourth[2] == -5 * 4096 + 50 + 900 && fourth[3] == 7 * 4096 - 50 - 900, "blue accumulators");

  // static offset plus the rounded accumulator, saturated
  const RowRecord record = spare_record({20, -20, -8, 8, 0, 0, 0, 0});
  const PlaneOffsets sum = lane_offsets(record, {120, -78, -126, 79}, 0, 0);
  check(sum.red_x == 125 && sum.red_y == -80 && sum.blue_x == -128 && sum.blue_y == 80,
        "sum saturated to +/-128 across and +/-80 down");
  const PlaneOffsets plain = lane_offsets(RowRecord(), {-128, 80, 3, -7}, 1, 639);
  check(plain.red_x == -128 && plain.red_y == 80 && plain.blue_x == 3 && plain.blue_y == -7,
        "zero spare values give the static offsets");

  // 21-bit positions without wrap
  Position green;
  green.x6 = (1 << 19) - 1;
  green.y6 = -(1 << 19);
  const std::array<Position, 3> planes = plane_positions(green, {128, -80, -128, 80});
  check(planes[0].x6 == (1 << 19) + 127 && planes[0].y6 == -(1 << 19) - 80 && planes[1].x6 == green.x6 &&
            planes[2].x6 == (1 << 19) - 129 && planes[2].y6 == -(1 << 19) + 80,
        "plane positions at 21 bits");
}

// the limits at the copy and in the lane, one sample at a time
void test_offset_saturation() {
  const RowRecord still;
  auto saturated = [](const RowRecord& record, uint32_t red, uint32_t blue) {
    bool any = false;
    for (int lane = 0; lane < 2; ++lane)
      for (int k : {0, 639}) any = any || lane_offset_saturation(record, red, blue, lane, k);
    return any;
  };

  // static fields alone, zero scales
  bool exact = true;
  for (int raw = 0; raw < 512; ++raw) {
    const int value = raw >= 256 ? raw - 512 : raw;
    for (int field = 0; field < 4; ++field) {
      const int limit = field & 1 ? offset_limit_y : offset_limit_x;
      const uint32_t word = uint32_t(raw) << (field & 1 ? 16 : 0);
      const uint32_t red = field < 2 ? word : 0;
      const uint32_t blue = field < 2 ? 0 : word;
      const bool beyond = std::abs(value) > limit;
      for (int lane = 0; lane < 2; ++lane)
        for (int k : {0, 639}) exact = exact && lane_offset_saturation(still, red, blue, lane, k) == beyond;
      exact = exact && static_offset_saturation(red, blue) == beyond;
    }
  }
  check(exact, "a static field saturates exactly beyond +/-128 across and +/-80 down");

  bool at_limit = false;
  for (int sign : {1, -1})
    at_limit = at_limit || saturated(still, plane_word(sign * 128, sign * 80), plane_word(-sign * 128, -sign * 80)) ||
               saturated(still, plane_word(sign * 128, -sign * 80), plane_word(sign * 128, -sign * 80));
  check(!at_limit, "static offsets of exactly +/-128 across and +/-80 down do not saturate");

  bool beyond = true;
  for (int sign : {1, -1}) {
    beyond = beyond && saturated(still, plane_word(sign * 129, 0), 0) && saturated(still, plane_word(0, sign * 81), 0);
    beyond = beyond && saturated(still, 0, plane_word(sign * 129, 0)) && saturated(still, 0, plane_word(0, sign * 81));
  }
  check(beyond, "static offsets of +/-129 across and +/-81 down saturate on both planes");

  // saturated at the copy although the sum returns inside: 128 - 100
  const RowRecord back = spare_record({-400, 0, 0, 0, 0, 0, 0, 0});
  check(lane_offsets(back, plane_offsets(plane_word(200, 0), 0), 0, 0).red_x == 28 &&
            saturated(back, plane_word(200, 0), 0),
        "a static offset beyond its limit counts when the sum returns inside");

  // sums beyond the limit, each part inside, rounding halves up
  const RowRecord red_x = spare_record({114, 0, 0, 0, 0, 0, 0, 0});
  const RowRecord blue_x = spare_record({0, 0, -115, 0, 0, 0, 0, 0});
  const RowRecord red_y = spare_record({0, 44, 0, 0, 0, 0, 0, 0});
  const RowRecord blue_y = spare_record({0, 0, 0, -44, 0, 0, 0, 0});
  check(saturated(red_x, plane_word(100, 0), 0) && saturated(blue_x, 0, plane_word(-100, 0)) &&
            saturated(red_y, plane_word(0, 70), 0) && saturated(blue_y, 0, plane_word(0, -70)),
        "static and chromatic offsets inside their limits saturate in the sum");
  check(!saturated(red_x, 0, 0) && !saturated(blue_x, 0, 0) && !saturated(red_y, 0, 0) && !saturated(blue_y, 0, 0) &&
            !saturated(still, plane_word(100, 70), plane_word(-100, -70)),
        "the same static and chromatic offsets alone do not saturate");

  // a step that carries the sum past 80 down at cycle 328
  const RowRecord ramp = spare_record({0, 0, 0, 0, 0, 0, 0, 1024});
  const uint32_t down = plane_word(0, 60);
  check(!lane_offset_saturation(ramp, 0, down, 0, 327) && lane_offset_saturation(ramp, 0, down, 0, 328) &&
            !lane_offset_saturation(ramp, 0, down, 1, 327) && lane_offset_saturation(ramp, 0, down, 1, 328) &&
            !lane_offset_saturation(ramp, 0, 0, 1, 639),
        "the accumulated offset saturates from the cycle in which its sum passes the limit");

  // sums at exactly the limits
  const RowRecord edge = spare_record({112, 40, -113, -40, 0, 0, 0, 0});
  const RowRecord wide = spare_record({511, -320, -512, 320, 0, 0, 0, 0});
  check(!saturated(edge, plane_word(100, 70), plane_word(-100, -70)) && !saturated(wide, 0, 0) &&
            !saturated(still, plane_word(5, -3), plane_word(-128, 80)),
        "sums at or inside the limits do not saturate");

  // a rotated frame with 1 pixel down at the edge rows and small static offsets
  EyeFrameParams params = rotated_params();
  params.plane_red = plane_word(10, -10);
  params.plane_blue = plane_word(-10, 10);
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = 2048;
  chroma.blue_scale = -2048;
  int count = 0;
  for (int v : {0, 511, 1023}) {
    const RowSetupDetail detail = row_setup_detail(params, reciprocals, v);
    RowRecord record = detail.record;
    record.spare = chroma_row_setup(detail, params, chroma).spare;
    for (int k = 0; k < 640; ++k)
      for (int lane = 0; lane < 2; ++lane) count += lane_offset_saturation(record, params, lane, k);
  }
  check(count == 0, "a rotated frame with offsets inside the limits does not saturate");

  // bit 2 of the flags, with the clamp flags unchanged
  const int rows = 88;
  const SourceFrame frame = pattern_frame(rows);
  const EyeFrameParams identity;
  const Reciprocals reset = frame_reciprocals(identity.focal_x, identity.focal_y);
  EyeFrameParams limited = identity, over = identity;
  limited.plane_red = plane_word(128, 0);
  over.plane_red = plane_word(129, 0);
  const RenderResult inside = render_row(limited, reset, frame, 10, 40, rows);
  const RenderResult outside = render_row(over, reset, frame, 10, 40, rows);
  bool flags = inside.flags.size() == 1280 && outside.flags.size() == 1280;
  for (int u = 0; u < 1280; ++u)
    flags = flags && inside.flags[u] == flag_strip && outside.flags[u] == (flag_strip | flag_saturation);
  check(flags && outside.pixels == inside.pixels && outside.strip_clamps == 1280 && outside.image_clamps == 0,
        "a saturated offset sets bit 2 of every flag and nothing else");
  check(inside.offset_saturations == 0 && outside.offset_saturations == 1280, "saturated lane samples counted once");
  const RenderResult black = render_row(over, reset, frame, 10, 40, rows, 640, false);
  bool none = black.offset_saturations == 0;
  for (uint8_t flag : black.flags) none = none && flag == 0;
  check(none, "a black row counts no saturation");
}

void test_chroma_row_setup() {
  EyeFrameParams params;
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = 2561;
  chroma.blue_scale = -2561;

  // identity: the offset is the scale times the panel vector from the lens center
  const ChromaDetail top = chroma_row_setup(row_setup_detail(params, reciprocals, 0), params, chroma);
  check(top.spare == std::array<int32_t, 8>{-400, -320, 400, 320, 5122, 0, -5122, 0}, "identity spare values, row 0");
  chroma.lens_cx = 0x200000;
  chroma.lens_cy = 0x100000;
  const ChromaDetail moved = chroma_row_setup(row_setup_detail(params, reciprocals, 1023), params, chroma);
  const double scale = 2561.0 / 1048576;
  check(std::abs(moved.spare[0] - std::lround(-512 * scale * 256)) <= 1 &&
            std::abs(moved.spare[1] - std::lround((1023 - 256) * scale * 256)) <= 1 && moved.spare[4] == 5122,
        "identity spare values about a moved lens center");
  chroma.red_scale = 0x4005;
  chroma.blue_scale = 0x3FFF;
  const ChromaDetail narrow = chroma_row_setup(row_setup_detail(params, reciprocals, 0), params, chroma);
  check(narrow.spare[4] == 10 && narrow.spare[6] == -2, "scales taken at 14 bits");
  chroma.red_scale = 2561;
  chroma.blue_scale = -2561;
  check(top.overflows == 0 && moved.overflows == 0, "no overflow at the 2-pixel scale");

  // rotated: the lanes' offsets against the exact scaled and reprojected position
  params = rotated_params();
  chroma.red_scale = 2561;
  chroma.lens_cx = 0x27F800;
  chroma.lens_cy = 0x1FF800;
  const IdealFrame ideal = ideal_frame(params);
  double worst = 0;
  for (int v : {0, 511, 1023}) {
    const RowSetupDetail detail = row_setup_detail(params, reciprocals, v);
    RowRecord record = detail.record;
    record.spare = chroma_row_setup(detail, params, chroma).spare;
    const IdealRow row = ideal_row(ideal, v);
    for (int k = 0; k < 640; k += 7)
      for (int lane = 0; lane < 2; ++lane) {
        const std::array<int32_t, 4> accumulators = offset_accumulators(record, lane, k);
        const int u = 2 * k + lane;
        for (int plane = 0; plane < 2; ++plane) {
          const double s = plane ? -scale : scale;
          const PointD exact = ideal_point(ideal, row, u, s);
          const PointD green = ideal_point(ideal, row, u);
          worst = std::max(worst, std::hypot(accumulators[2 * plane] / 1048576.0 - (exact.x - green.x),
                                             accumulators[2 * plane + 1] / 1048576.0 - (exact.y - green.y)));
        }
      }
  }
  check(worst < 0.01, "rotated offset line within 0.01 pixel of the exact offset");

  // upgrade with zero scales is the release
  const SourceFrame frame = pattern_frame(1088);
  ChromaOptions neutral;
  neutral.enabled = true;
  params.plane_red = plane_word(-37, 51);
  params.plane_blue = plane_word(90, -12);
  const RenderResult with = render_row(params, reciprocals, frame, 500, 550, 1088, 640, true, neutral);
  const RenderResult without = render_row(params, reciprocals, frame, 500, 550, 1088);
  check(with.pixels == without.pixels && with.flags == without.flags, "upgrade with zero scales equals the release");
}

// the limit trajectories of the residency analysis
constexpr double line_time = 704.0 / 69.696e6;

QuatD turn(double pitch, double yaw, double roll, double seconds) {
  const double pi = 3.14159265358979323846;
  const double x = pitch * pi / 180, y = yaw * pi / 180, z = roll * pi / 180;
  const double speed = std::sqrt(x * x + y * y + z * z);
  const double half = speed * seconds / 2;
  const double s = std::sin(half) / speed;
  return {std::cos(half), x * s, y * s, z * s};
}

std::vector<EyeFrameParams> limit_frames(double scale_rates) {
  std::vector<EyeFrameParams> out;
  for (const QuatD& base : {QuatD(), axis_angle(0.3, -0.8, 0.5, 0.7)})
    for (int signs = 0; signs < 8; ++signs)
      for (double error : {-2e-3, 0.0, 2e-3}) {
        const double pitch = (signs & 1 ? -40 : 40) * scale_rates;
        const double yaw = (signs & 2 ? -80 : 80) * scale_rates;
        const double roll = (signs & 4 ? -30 : 30) * scale_rates;
        auto pose = [&](double time) {
          return multiply(base, turn(pitch, yaw, roll, time - 512 * line_time + error));
        };
        EyeFrameParams params;
        params.start = quantize(pose(0));
        params.end = quantize(pose(1024 * line_time));
        params.render = quantize(base);
        out.push_back(params);
      }
  return out;
}

struct SpareSweep {
  int64_t overflows = 0;
  int largest_start = 0;
  int largest_step = 0;
};

// every row of every frame, both scale limits on each plane, lens centers at reset and at the
// corners of the panel and of their fields
SpareSweep sweep_spare(const std::vector<EyeFrameParams>& frames) {
  SpareSweep out;
  const uint32_t right = 1279 << 12, bottom = 1023 << 12, field = 0xFFFFFF;
  const std::array<std::pair<uint32_t, uint32_t>, 9> centers{{{0x27F800, 0x1FF800},
                                                              {0, 0},
                                                              {right, 0},
                                                              {0, bottom},
                                                              {right, bottom},
                                                              {field, 0},
                                                              {0, field},
                                                              {field, field},
                                                              {right, field}}};
  for (const EyeFrameParams& params : frames) {
    const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
    for (const auto& [x, y] : centers)
      for (int sign : {1, -1}) {
        ChromaOptions chroma;
        chroma.enabled = true;
        chroma.red_scale = sign > 0 ? 8191 : -8192;
        chroma.blue_scale = sign > 0 ? -8192 : 8191;
        chroma.lens_cx = x;
        chroma.lens_cy = y;
        for (int v = 0; v < 1024; ++v) {
          const ChromaDetail detail = chroma_row_setup(row_setup_detail(params, reciprocals, v), params, chroma);
          out.overflows += detail.overflows;
          for (int index = 0; index < 4; ++index) {
            out.largest_start = std::max(out.largest_start, std::abs(detail.spare[index]));
            out.largest_step = std::max(out.largest_step, std::abs(detail.spare[4 + index]));
          }
        }
      }
  }
  return out;
}

void test_spare_range() {
  const SpareSweep limit = sweep_spare(limit_frames(1.0));
  std::printf("spare values at the limit rates and scales: largest start %d, largest step %d\n", limit.largest_start,
              limit.largest_step);
  check(limit.overflows == 0, "no spare value leaves 16 bits within the coverage limits");
  check(limit.largest_step > 16384 && limit.largest_start > 8192, "sweep reaches the large spare values");

  // far beyond coverage the steps leave 16 bits, wrap and are counted
  EyeFrameParams turned;
  turned.start = turned.end = quantize(axis_angle(0.4, 0.8, 0.3, 0.3));
  const SpareSweep beyond = sweep_spare({turned});
  check(beyond.overflows > 0, "a 17 degree turn from the render pose overflows and is counted");
}

// worst error of red and blue against the exact scaled and reprojected position, over the top and
// bottom rows of every frame, where the chromatic offsets are largest
double chroma_edge_rows_error(const std::vector<EyeFrameParams>& frames, int scale, uint32_t lens_cx,
                              uint32_t lens_cy) {
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = scale;
  chroma.blue_scale = -scale;
  chroma.lens_cx = lens_cx;
  chroma.lens_cy = lens_cy;
  double worst = 0;
  for (const EyeFrameParams& params : frames) {
    const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
    IdealFrame ideal = ideal_frame(params);
    ideal.lcx = lens_cx / 4096.0;
    ideal.lcy = lens_cy / 4096.0;
    for (int v : {0, 1, 1022, 1023}) {
      const RowSetupDetail detail = row_setup_detail(params, reciprocals, v);
      RowRecord record = detail.record;
      record.spare = chroma_row_setup(detail, params, chroma).spare;
      const IdealRow row = ideal_row(ideal, v);
      for (int k = 0; k < 640; ++k) {
        std::array<std::array<Position, 3>, 2> lanes;
        for (int lane = 0; lane < 2; ++lane)
          lanes[lane] = plane_positions(reproject(record, lane, k, params.source_cx, params.source_cy),
                                        lane_offsets(record, PlaneOffsets(), lane, k));
        const PlaneSamples samples = edge_handle_planes(lanes[0], lanes[1], v + 50, 1088);
        for (int plane : {0, 2})
          for (int lane = 0; lane < 2; ++lane) {
            const Sample& sample = lane ? samples.planes[plane].lane1 : samples.planes[plane].lane0;
            const PointD exact = ideal_point(ideal, row, 2 * k + lane, (plane ? -scale : scale) / 1048576.0);
            worst = std::max(worst, std::hypot(sample.xi + sample.fx / 64.0 - exact.x,
                                               sample.yi + sample.fy / 64.0 - exact.y));
          }
      }
    }
  }
  return worst;
}

void test_lens_range() {
  const std::vector<EyeFrameParams> frames = limit_frames(1.0);

  // corners of the range, 1.90 px across and 1.25 px down at the farthest pixel from the lens center
  const double largest = std::max(chroma_edge_rows_error(frames, 2562, 0x1F55E2, 0x1FF666),
                                  chroma_edge_rows_error(frames, 2562, 0x309A1E, 0x1FF99A));
  const double middle = std::max(chroma_edge_rows_error(frames, 2048, 0x132334, 0x280000),
                                 chroma_edge_rows_error(frames, 2048, 0x3CCCCC, 0x17F000));
  const double anywhere = std::max(chroma_edge_rows_error(frames, 1281, 0x61343D, 0x3FF335),
                                   chroma_edge_rows_error(frames, 1281, 0, 0));
  std::printf("lens range corners, worst error at the top and bottom rows: scale 2562 %.4f, 2048 %.4f, 1281 %.4f\n",
              largest, middle, anywhere);
  check(largest <= 1.0 / 16, "range corners at scale 2562 within 1/16 pixel");
  check(middle <= 1.0 / 16, "range corners at scale 2048 within 1/16 pixel");
  check(anywhere <= 1.0 / 16, "range corners at scale 1281 within 1/16 pixel");

  // the reset scale with the lens center 18.5 rows low puts 1.294 px down at the bottom row
  const double low = chroma_edge_rows_error(frames, 2561, 0x27F800, 0x212000);
  std::printf("lens center 18.5 rows below the principal point at scale 2561: worst error %.4f\n", low);
  check(low > 1.0 / 16, "a lens center outside the range at the reset scale misses 1/16 pixel");
}

// lens range corners at the largest scale
const std::array<std::pair<uint32_t, uint32_t>, 4> largest_scale_corners{
    {{0x1F55E2, 0x1FF666}, {0x309A1E, 0x1FF666}, {0x1F55E2, 0x1FF99A}, {0x309A1E, 0x1FF99A}}};

void test_saturation_count() {
  const int rows = 1088;
  const SourceFrame frame = pattern_frame(rows);
  const EyeFrameParams still;
  const Reciprocals reciprocals = frame_reciprocals(still.focal_x, still.focal_y);

  // rows that have not turned from the render pose, every pixel of every row
  int64_t flagged = 0, counted = 0;
  for (const auto& [x, y] : largest_scale_corners)
    for (int sign : {1, -1}) {
      ChromaOptions chroma;
      chroma.enabled = true;
      chroma.red_scale = sign * 2562;
      chroma.blue_scale = -sign * 2562;
      chroma.lens_cx = x;
      chroma.lens_cy = y;
      for (int v = 0; v < 1024; ++v) {
        const RenderResult result = render_row(still, reciprocals, frame, v, v + 50, rows, 640, true, chroma);
        for (uint8_t flag : result.flags) flagged += (flag & flag_saturation) != 0;
        counted += result.offset_saturations;
      }
    }
  check(flagged == 0 && counted == 0, "no saturation at the corners of the range without rotation");

  // the same corner on the limit trajectories
  const std::vector<EyeFrameParams> frames = limit_frames(1.0);
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = 2562;
  chroma.blue_scale = -2562;
  chroma.lens_cx = largest_scale_corners[0].first;
  chroma.lens_cy = largest_scale_corners[0].second;
  int64_t count = 0;
  int top = -1, bottom = 1024;
  for (const EyeFrameParams& params : frames)
    for (int v = 0; v < 1024; ++v) {
      const RowSetupDetail detail = row_setup_detail(params, reciprocals, v);
      RowRecord record = detail.record;
      record.spare = chroma_row_setup(detail, params, chroma).spare;
      int row_count = 0;
      for (int k = 0; k < 640; ++k)
        for (int lane = 0; lane < 2; ++lane) row_count += lane_offset_saturation(record, params, lane, k);
      count += row_count;
      if (row_count > 0 && v < 512) top = std::max(top, v);
      if (row_count > 0 && v >= 512) bottom = std::min(bottom, v);
    }
  std::printf("offset saturations at the limit trajectories, scale 2562, lens center (501.368, 511.400): %lld of %lld "
              "lane samples, rows 0 to %d and %d to 1023\n",
              static_cast<long long>(count), static_cast<long long>(frames.size()) * 1024 * 1280, top, bottom);
  check(count > 0 && top < 32 && bottom > 991, "the limit trajectories saturate the vertical offset at the edge rows");
}

// panel test patterns, written apart from the model
uint32_t complement(uint32_t color) { return ~color & 0xFFFFFF; }

uint32_t expected_pattern(int mode, uint32_t color, int cx, int cy, int x, int y) {
  const uint32_t bar_colors[8] = {0xFFFFFF, 0xFFFF00, 0x00FFFF, 0x00FF00, 0xFF00FF, 0xFF0000, 0x0000FF, 0x000000};
  if (mode == 1) return color;
  if (mode == 2) {
    for (int bar = 0; bar < 8; ++bar)
      if (x >= 160 * bar && x < 160 * (bar + 1)) return bar_colors[bar];
    return 0;
  }
  if (mode == 3) {
    if (x == cx || y == cy) return complement(color);
    return (x & 63) == 0 || (y & 63) == 0 ? color : 0;
  }
  if (mode == 4) {
    const uint32_t gray = x >= 1275 ? 255 : uint32_t(x - x % 5) / 5;
    return gray * 0x010101;
  }
  return 0;
}

// bytewise table-driven CRC-32, the six bytes of every word least significant first
uint32_t table_crc(const std::vector<uint8_t>& bytes) {
  static std::array<uint32_t, 256> table = [] {
    std::array<uint32_t, 256> out{};
    for (uint32_t n = 0; n < 256; ++n) {
      uint32_t c = n;
      for (int bit = 0; bit < 8; ++bit) c = c & 1 ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      out[n] = c;
    }
    return out;
  }();
  uint32_t c = 0xFFFFFFFFu;
  for (uint8_t byte : bytes) c = table[(c ^ byte) & 0xFF] ^ (c >> 8);
  return c ^ 0xFFFFFFFFu;
}

uint32_t table_crc_words(const std::vector<uint64_t>& words) {
  std::vector<uint8_t> bytes;
  bytes.reserve(words.size() * 6);
  for (uint64_t word : words)
    for (int b = 0; b < 6; ++b) bytes.push_back(static_cast<uint8_t>(word >> (8 * b)));
  return table_crc(bytes);
}

// first mismatch of a whole frame against the expected pattern, -1 when none
long frame_mismatch(const std::vector<uint64_t>& words, int mode, uint32_t color, int cx, int cy, int lines) {
  if (words.size() != size_t(640) * lines) return 0;
  for (size_t i = 0; i < words.size(); ++i) {
    const int y = static_cast<int>(i / 640);
    const int x = 2 * static_cast<int>(i % 640);
    const uint64_t expected = expected_pattern(mode, color, cx, cy, x, y) |
                              (uint64_t{expected_pattern(mode, color, cx, cy, x + 1, y)} << 24);
    if (words[i] != expected) return static_cast<long>(i);
  }
  return -1;
}

uint32_t pixel_at(const std::vector<uint64_t>& words, int x, int y) {
  return static_cast<uint32_t>(words[size_t(y) * 640 + x / 2] >> (x % 2 ? 24 : 0)) & 0xFFFFFF;
}

// lens center range corners at scales 2562, 2048 and 1281, with the pixels they round to
const std::array<std::array<uint32_t, 4>, 12> lens_range_corners{{{0x1F55E2, 0x1FF666, 501, 511},
                                                                  {0x309A1E, 0x1FF666, 778, 511},
                                                                  {0x1F55E2, 0x1FF99A, 501, 512},
                                                                  {0x309A1E, 0x1FF99A, 778, 512},
                                                                  {0x132334, 0x17F000, 306, 383},
                                                                  {0x3CCCCC, 0x17F000, 973, 383},
                                                                  {0x132334, 0x280000, 306, 640},
                                                                  {0x3CCCCC, 0x280000, 973, 640},
                                                                  {0, 0, 0, 0},
                                                                  {0x61343D, 0, 1555, 0},
                                                                  {0, 0x3FF335, 0, 1023},
                                                                  {0x61343D, 0x3FF335, 1555, 1023}}};

void test_lens_pixel() {
  check(lens_pixel(0x27F800) == 640 && lens_pixel(0x1FF800) == 512, "reset lens center rounds to 640, 512");
  check(lens_pixel(0x27F7FF) == 639 && lens_pixel(0x1FF7FF) == 511, "just below half rounds down");
  check(lens_pixel(0x000800) == 1 && lens_pixel(0x0007FF) == 0 && lens_pixel(0) == 0, "half of the first pixel");
  check(lens_pixel(0x4FF800) == 1280 && lens_pixel(0x4FF7FF) == 1279, "half past the last column");
  check(lens_pixel(0xFFFFFF) == 4096 && lens_pixel(0xFFF800) == 4096 && lens_pixel(0xFFF7FF) == 4095,
        "top of the register range");

  // corners of the lens center range
  bool rounded = true;
  for (const auto& corner : lens_range_corners)
    rounded = rounded && lens_pixel(corner[0]) == int(corner[2]) && lens_pixel(corner[1]) == int(corner[3]);
  check(rounded, "lens range corners round to the nearest pixel");
}

void test_pattern_pixels() {
  const uint32_t color = 0x3C5A96;
  bool video = true;
  for (int x : {0, 640, 1279}) video = video && pattern_pixel(0, color, 640, 512, x, 0) == 0;
  check(video, "mode 0 is left to the video path");
  check(pattern_pixel(1, color, 640, 512, 0, 0) == color && pattern_pixel(1, color, 640, 512, 1279, 1023) == color &&
            pattern_pixel(1, 0xAB000000u | color, 640, 512, 7, 9) == color,
        "mode 1 solid color, bits above 23 dropped");

  // bars of 160 columns
  check(pattern_pixel(2, color, 640, 512, 0, 0) == 0xFFFFFF && pattern_pixel(2, color, 640, 512, 159, 3) == 0xFFFFFF,
        "bar 0 white to column 159");
  check(pattern_pixel(2, color, 640, 512, 160, 3) == 0xFFFF00 && pattern_pixel(2, color, 640, 512, 319, 3) == 0xFFFF00,
        "bar 1 yellow from column 160");
  check(pattern_pixel(2, color, 640, 512, 320, 0) == 0x00FFFF && pattern_pixel(2, color, 640, 512, 480, 0) == 0x00FF00 &&
            pattern_pixel(2, color, 640, 512, 640, 0) == 0xFF00FF && pattern_pixel(2, color, 640, 512, 800, 0) == 0xFF0000,
        "bars 2 to 5 cyan, green, magenta, red");
  check(pattern_pixel(2, color, 640, 512, 1119, 0) == 0x0000FF && pattern_pixel(2, color, 640, 512, 1120, 0) == 0 &&
            pattern_pixel(2, color, 640, 512, 1279, 0) == 0,
        "bar 6 blue to column 1119, bar 7 black");
  check(pattern_pixel(2, color, 640, 512, 1280, 0) == 0 && pattern_pixel(2, color, 640, 512, 2000, 0) == 0,
        "columns past the bars are black");

  // grid and cross
  const uint32_t cross = complement(color);
  check(pattern_pixel(3, color, 640, 512, 0, 5) == color && pattern_pixel(3, color, 640, 512, 64, 5) == color &&
            pattern_pixel(3, color, 640, 512, 1216, 5) == color,
        "grid columns 0, 64 and 1216");
  check(pattern_pixel(3, color, 640, 512, 5, 0) == color && pattern_pixel(3, color, 640, 512, 5, 64) == color &&
            pattern_pixel(3, color, 640, 512, 5, 960) == color,
        "grid lines 0, 64 and 960");
  check(pattern_pixel(3, color, 640, 512, 1, 1) == 0 && pattern_pixel(3, color, 640, 512, 63, 65) == 0 &&
            pattern_pixel(3, color, 640, 512, 1279, 1023) == 0 && pattern_pixel(3, color, 640, 512, 65, 63) == 0,
        "black between grid lines");
  check(pattern_pixel(3, color, 640, 512, 640, 3) == cross && pattern_pixel(3, color, 640, 512, 3, 512) == cross &&
            pattern_pixel(3, color, 640, 512, 640, 512) == cross && pattern_pixel(3, color, 640, 512, 640, 0) == cross &&
            pattern_pixel(3, color, 640, 512, 0, 512) == cross,
        "cross in the complement over the grid");
  check(pattern_pixel(3, color, 641, 513, 641, 3) == cross && pattern_pixel(3, color, 641, 513, 640, 3) == color &&
            pattern_pixel(3, color, 641, 513, 3, 513) == cross && pattern_pixel(3, color, 641, 513, 3, 512) == color,
        "cross off the grid");
  check(pattern_pixel(3, pattern_color_reset, 640, 512, 640, 3) == 0 &&
            pattern_pixel(3, pattern_color_reset, 640, 512, 639, 3) == 0 &&
            pattern_pixel(3, pattern_color_reset, 640, 512, 576, 3) == 0xFFFFFF,
        "reset color shows the cross as a black grid line");

  // ramp, five columns a step
  check(pattern_pixel(4, color, 640, 512, 0, 0) == 0 && pattern_pixel(4, color, 640, 512, 4, 0) == 0 &&
            pattern_pixel(4, color, 640, 512, 5, 0) == 0x010101,
        "ramp starts at 0, steps at column 5");
  check(pattern_pixel(4, color, 640, 512, 1274, 9) == 0xFEFEFE && pattern_pixel(4, color, 640, 512, 1275, 9) == 0xFFFFFF &&
            pattern_pixel(4, color, 640, 512, 1279, 9) == 0xFFFFFF && pattern_pixel(4, color, 640, 512, 1400, 9) == 0xFFFFFF,
        "ramp reaches 255 at column 1275 and holds");

  bool black = true;
  for (int mode : {5, 6, 7})
    for (int x : {0, 640, 1279}) black = black && pattern_pixel(mode, color, x, 0, x, 0) == 0;
  check(black, "modes 5 to 7 black");
}

void test_pattern_frames() {
  const uint32_t color = 0x12C07E;
  for (int lines : {1024, 24})
    for (int mode = 1; mode <= 7; ++mode) {
      const std::vector<uint64_t> words = pattern_frame_words(mode, color, 0x27F800, 0x1FF800, 640, lines);
      check(frame_mismatch(words, mode, color, 640, 512, lines) == -1,
            "mode " + std::to_string(mode) + " frame of 640 words x " + std::to_string(lines) + " lines");
    }

  // word packing at the bar and ramp edges
  const std::vector<uint64_t> bars = pattern_frame_words(2, color, 0x27F800, 0x1FF800, 640, 24);
  check(bars[79] == (0xFFFFFFull | (0xFFFFFFull << 24)) && bars[80] == (0xFFFF00ull | (0xFFFF00ull << 24)) &&
            bars[23 * 640 + 559] == (0x0000FFull | (0x0000FFull << 24)) && bars[23 * 640 + 560] == 0,
        "bar edges in words 79, 80, 559 and 560");
  const std::vector<uint64_t> ramp = pattern_frame_words(4, color, 0x27F800, 0x1FF800, 640, 24);
  check(ramp[2] == (0x010101ull << 24) && ramp[637] == (0xFEFEFEull | (0xFFFFFFull << 24)) &&
            ramp[639] == (0xFFFFFFull | (0xFFFFFFull << 24)),
        "ramp edges in words 2, 637 and 639");
  const std::vector<uint64_t> video = pattern_frame_words(0, color, 0x27F800, 0x1FF800, 640, 24);
  check(video.size() == 640 * 24 && std::all_of(video.begin(), video.end(), [](uint64_t word) { return word == 0; }),
        "mode 0 frame left black for the caller");
}

void test_pattern_cross() {
  const uint32_t color = 0x00FF00;
  const uint32_t cross = 0xFF00FF;

  // reset lens center: column 640 and line 512 both lie on grid lines
  const std::vector<uint64_t> full = pattern_frame_words(3, color, 0x27F800, 0x1FF800, 640, 1024);
  check(pixel_at(full, 640, 100) == cross && pixel_at(full, 100, 512) == cross && pixel_at(full, 640, 512) == cross &&
            pixel_at(full, 576, 100) == color && pixel_at(full, 100, 448) == color,
        "cross at the reset lens center");
  const std::vector<uint64_t> white = pattern_frame_words(3, pattern_color_reset, 0x27F800, 0x1FF800, 640, 1024);
  check(pixel_at(white, 640, 0) == 0 && pixel_at(white, 640, 1023) == 0 && pixel_at(white, 0, 512) == 0 &&
            pixel_at(white, 1279, 512) == 0 && pixel_at(white, 704, 512) == 0 && pixel_at(white, 704, 0) == 0xFFFFFF,
        "reset color cuts the grid at column 640 and line 512");
  const std::vector<uint64_t> short_frame = pattern_frame_words(3, color, 0x27F800, 0x1FF800, 640, 24);
  bool column_only = true;
  for (int y = 0; y < 24; ++y)
    for (int x = 0; x < 1280; ++x) column_only = column_only && (pixel_at(short_frame, x, y) == cross) == (x == 640);
  check(column_only, "short frame shows only the cross column");

  // corners of the lens center range, at full and short geometry
  for (int lines : {1024, 24}) {
    bool exact = true;
    for (const auto& corner : lens_range_corners) {
      const std::vector<uint64_t> words = pattern_frame_words(3, color, corner[0], corner[1], 640, lines);
      exact = exact && frame_mismatch(words, 3, color, int(corner[2]), int(corner[3]), lines) == -1;
    }
    check(exact, "cross at the lens range corners, " + std::to_string(lines) + " lines");
  }

  // the cross lines themselves at two corners, counted over the whole frame
  auto crossed = [&](const std::vector<uint64_t>& words, int lines, int& columns, int& rows) {
    columns = rows = 0;
    for (int x = 0; x < 1280; ++x) {
      bool all = true;
      for (int y = 0; y < lines; ++y) all = all && pixel_at(words, x, y) == cross;
      columns += all;
    }
    for (int y = 0; y < lines; ++y) {
      bool all = true;
      for (int x = 0; x < 1280; ++x) all = all && pixel_at(words, x, y) == cross;
      rows += all;
    }
  };
  int columns = 0, rows = 0;
  const std::vector<uint64_t> near = pattern_frame_words(3, color, 0x1F55E2, 0x1FF99A, 640, 1024);
  crossed(near, 1024, columns, rows);
  check(columns == 1 && rows == 1 && pixel_at(near, 501, 7) == cross && pixel_at(near, 7, 512) == cross,
        "one cross column 501 and one cross line 512");
  const std::vector<uint64_t> far = pattern_frame_words(3, color, 0x61343D, 0x3FF335, 640, 1024);
  crossed(far, 1024, columns, rows);
  check(columns == 0 && rows == 1 && pixel_at(far, 7, 1023) == cross, "column 1555 draws no cross column");
  const std::vector<uint64_t> far_short = pattern_frame_words(3, color, 0x61343D, 0x3FF335, 640, 24);
  crossed(far_short, 24, columns, rows);
  check(columns == 0 && rows == 0 && pixel_at(far_short, 0, 0) == color, "short frame below line 1023 draws no cross");

  // outside the panel on each axis, including the half that rounds past the last column
  const std::vector<uint64_t> outside = pattern_frame_words(3, color, 0x4FF800, 0xFFFFFF, 640, 1024);
  check(frame_mismatch(outside, 3, color, -1, -1, 1024) == -1, "centers at 1280 and 4096 draw no cross");
  const std::vector<uint64_t> last = pattern_frame_words(3, color, 0x4FF7FF, 0x3FF7FF, 640, 1024);
  check(pixel_at(last, 1279, 5) == cross && pixel_at(last, 5, 1023) == cross && pixel_at(last, 1278, 5) == 0,
        "centers just below 1279.5 and 1023.5 cross the last column and line");
}

void test_frame_signature() {
  const char* text = "123456789";
  check(table_crc(std::vector<uint8_t>(text, text + 9)) == 0xCBF43926u &&
            crc32_bytes(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u,
        "both crcs of 123456789");

  // small black frame: 2 words x 2 lines, 24 zero bytes
  const std::vector<uint64_t> black(4, 0);
  check(frame_signature(black) == 0xA3C1CA20u && table_crc_words(black) == 0xA3C1CA20u, "signature of a black 2 x 2 frame");
  check(frame_signature({}) == 0, "signature of no words");

  // only bits 47:0 are signed
  std::vector<uint64_t> marked = pattern_frame_words(2, 0, 0, 0, 640, 2);
  const uint32_t plain = frame_signature(marked);
  for (uint64_t& word : marked) word |= uint64_t{0xF} << 48;
  check(frame_signature(marked) == plain, "bits above 47 do not change the signature");

  // short frames of known content
  check(frame_signature(pattern_frame_words(5, 0, 0, 0, 640, 24)) == 0x99357C80u, "signature of a black short frame");
  check(frame_signature(pattern_frame_words(1, pattern_color_reset, 0, 0, 640, 24)) == 0xA243C131u,
        "signature of a white short frame");
  check(frame_signature(pattern_frame_words(2, 0, 0, 0, 640, 24)) == 0x3FFE8BE9u, "signature of the short bar frame");

  // every mode against the table crc
  for (int lines : {1024, 24}) {
    bool equal = true;
    for (int mode = 1; mode <= 7; ++mode) {
      const std::vector<uint64_t> words = pattern_frame_words(mode, 0x5AA5C3, 0x1F55E2, 0x1FF99A, 640, lines);
      equal = equal && frame_signature(words) == table_crc_words(words);
    }
    check(equal, "signature of every mode against the table crc, " + std::to_string(lines) + " lines");
  }
  std::mt19937_64 random(11);
  std::vector<uint64_t> words(640 * 3);
  for (auto& word : words) word = random() & ((uint64_t{1} << 48) - 1);
  check(frame_signature(words) == table_crc_words(words), "signature of random words against the table crc");
}

void test_deliberate_mismatch() {
  const SourceFrame frame = pattern_frame(88);
  const EyeFrameParams params;
  const Reciprocals reciprocals = frame_reciprocals(params.focal_x, params.focal_y);
  const RenderResult result = render_row(params, reciprocals, frame, 5, 55, 88);
  std::vector<uint32_t> corrupted = result.pixels;
  corrupted[700] ^= 0x000100;
  const RowMismatch mismatch = compare_row(corrupted.data(), result.pixels.data(), 1280);
  check(mismatch.count == 1 && mismatch.first_column == 700 && mismatch.expected == corrupted[700],
        "corrupted expected row is reported");
}

}  // namespace

int main() {
  test_crc();
  test_host_row();
  test_reciprocals();
  test_identity();
  test_rotation_accuracy();
  test_edges();
  test_filter_and_color();
  test_render();
  test_register_saturation();
  test_zero_offsets();
  test_plane_offsets();
  test_accumulators();
  test_offset_saturation();
  test_chroma_row_setup();
  test_spare_range();
  test_lens_range();
  test_saturation_count();
  test_lens_pixel();
  test_pattern_pixels();
  test_pattern_frames();
  test_pattern_cross();
  test_frame_signature();
  test_deliberate_mismatch();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
