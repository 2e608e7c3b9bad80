#include "bridge_model.h"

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

  // chroma switch: zero scales match the release, real scales move red outwards
  ChromaOptions chroma;
  chroma.enabled = true;
  const RenderResult neutral = render_row(params, reciprocals, frame, 10, 60, rows, 640, true, chroma);
  check(compare_row(from_frame.pixels.data(), neutral.pixels.data(), 1280).count == 0, "chroma with zero scales");
  const RowSetupDetail detail = row_setup_detail(params, reciprocals, 0);
  const Position center = lens_center(detail, params);
  check(center.x6 == 671 * 64 + 32 && center.y6 == 543 * 64 + 32, "lens center at source principal point");
  const Position corner = reproject(detail.record, 0, 0, params.source_cx, params.source_cy);
  const Position red = chroma_position(corner, center, 2561);
  const double shift = std::hypot((red.x6 - corner.x6) / 64.0, (red.y6 - corner.y6) / 64.0);
  check(std::fabs(shift - 2.0) < 0.03, "red corner offset of 2 pixels");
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
  test_deliberate_mismatch();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
