#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace bridge {

// strip and link geometry
constexpr int source_columns = 1344;
constexpr int column_words = source_columns / 4;
constexpr int strip_slots = 36;
constexpr int window_rows = 34;
constexpr int row_payload_words = 5 + column_words * 2 + 1;  // S to C

// link word bits
constexpr int bit_de = 49;
constexpr int bit_hs = 50;
constexpr int bit_vs = 51;
constexpr int bit_hdr = 52;

struct Quat {
  int32_t w = 1 << 30;
  int32_t x = 0;
  int32_t y = 0;
  int32_t z = 0;
};

// eye frame parameters at their register reset values
struct EyeFrameParams {
  Quat start;
  Quat end;
  Quat render;  // comes from host row 0, identity here for convenience
  uint32_t focal_x = 0x280000;
  uint32_t focal_y = 0x1D5296;
  uint32_t panel_cx = 0x27F800;
  uint32_t panel_cy = 0x1FF800;
  uint32_t source_cx = 0x29F800;
  uint32_t source_cy = 0x21F800;
  uint32_t row_time_step = 0x4000;
  std::array<int32_t, 9> color{1024, 0, 0, 0, 1024, 0, 0, 0, 1024};
  std::array<std::array<uint8_t, 1024>, 3> gamma;
  uint32_t plane_red = 0;  // PLANE_RED and PLANE_BLUE register words
  uint32_t plane_blue = 0;

  EyeFrameParams();
};

// COLOR_ij register value (s3.10 in bits 13:0) to a signed coefficient
int32_t color_from_register(uint32_t value);

// plane offsets against green, 1/64 pixel
constexpr int offset_limit_x = 128;
constexpr int offset_limit_y = 80;

struct PlaneOffsets {
  int red_x = 0;
  int red_y = 0;
  int blue_x = 0;
  int blue_y = 0;
};

// the saturated offsets taken at frame start
PlaneOffsets plane_offsets(const EyeFrameParams& params);
PlaneOffsets plane_offsets(uint32_t plane_red, uint32_t plane_blue);

// a register word from two offsets, each kept to its 9 bits
uint32_t plane_word(int x, int y);

struct Reciprocals {
  int64_t ifx = 0;
  int64_t ify = 0;
};

Reciprocals frame_reciprocals(uint32_t focal_x, uint32_t focal_y);

// row-parameter record, every word sign-extended from 36 bits
struct RowRecord {
  int row = 0;
  int64_t x0 = 0;
  int64_t y0 = 0;
  int64_t w0 = 0;
  int64_t dx = 0;
  int64_t dy = 0;
  int64_t dw = 0;
  std::array<int32_t, 8> spare{};  // upgrade plane offsets, zero in the release
};

// every named row-setup result, for stage-by-stage comparison
struct RowSetupDetail {
  int64_t t = 0;
  std::array<int64_t, 4> q{};  // w, x, y, z
  std::array<int64_t, 4> d{};
  std::array<int64_t, 9> m{};  // row-major
  int64_t rxy = 0;
  int64_t ryx = 0;
  int64_t k01 = 0;
  int64_t k10 = 0;
  int64_t k20 = 0;
  int64_t k21 = 0;
  int64_t du = 0;
  int64_t dv = 0;
  RowRecord record;
};

RowSetupDetail row_setup_detail(const EyeFrameParams& params, const Reciprocals& reciprocals, int v);
RowRecord row_setup(const EyeFrameParams& params, const Reciprocals& reciprocals, int v);

// reprojection
int32_t recip_table(int index);

struct Accumulators {
  int64_t xa = 0;  // 44-bit words, sign-extended
  int64_t ya = 0;
  int64_t wa = 0;
};

Accumulators lane_accumulators(const RowRecord& record, int lane, int k);

struct Position {
  int32_t x6 = 0;  // s13.6
  int32_t y6 = 0;
  int64_t x8 = 0;  // 2^-8 units, before rounding
  int64_t y8 = 0;
};

Position divide(const Accumulators& accumulators, uint32_t source_cx, uint32_t source_cy);
Position reproject(const RowRecord& record, int lane, int k, uint32_t source_cx, uint32_t source_cy);

// lateral chromatic upgrade: 14-bit scales in 2^-20 about the lens center (u12.12, panel)
struct ChromaOptions {
  bool enabled = false;
  int32_t red_scale = 0;
  int32_t blue_scale = 0;
  uint32_t lens_cx = 0x27F800;
  uint32_t lens_cy = 0x1FF800;
};

// upgrade row setup: the named results and the eight spare values
struct ChromaDetail {
  int64_t dlx = 0;
  int64_t dly = 0;
  int64_t b = 0;
  int64_t xc = 0;
  int64_t yc = 0;
  int64_t wc = 0;
  int64_t px = 0;
  int64_t qx = 0;
  int64_t py = 0;
  int64_t qy = 0;
  std::array<int64_t, 2> a{};
  std::array<int64_t, 2> w{};
  std::array<int64_t, 2> p{};
  std::array<int64_t, 2> r{};
  std::array<int64_t, 2> e{};
  std::array<int64_t, 2> s{};
  std::array<int64_t, 2> nx{};
  std::array<int64_t, 2> ny{};
  std::array<int64_t, 2> gx{};
  std::array<int64_t, 2> gy{};
  int64_t start_x = 0;
  int64_t start_y = 0;
  int64_t step_x = 0;
  int64_t step_y = 0;
  std::array<int32_t, 8> spare{};
  int overflows = 0;  // spare values that left 16 bits and wrapped
};

// columns at which the offsets are evaluated, the minimax points of a line
constexpr int chroma_columns[2] = {188, 1092};

ChromaDetail chroma_row_setup(const RowSetupDetail& detail, const EyeFrameParams& params,
                              const ChromaOptions& chroma);

// offset accumulators of one lane, 28-bit words in 2^-20 pixel
std::array<int32_t, 4> offset_accumulators(const RowRecord& record, int lane, int k);

// offsets used by a lane sample: static offset plus the rounded accumulator, saturated
PlaneOffsets lane_offsets(const RowRecord& record, const PlaneOffsets& fixed, int lane, int k);

// any static field beyond its limit, the eye's bit kept at the frame-start copy
bool static_offset_saturation(uint32_t plane_red, uint32_t plane_blue);

// a lane sample whose red or blue offset either limit changes, counted in OFFSET_SATURATIONS
bool lane_offset_saturation(const RowRecord& record, uint32_t plane_red, uint32_t plane_blue, int lane, int k);
bool lane_offset_saturation(const RowRecord& record, const EyeFrameParams& params, int lane, int k);

// red, green and blue positions of a lane sample, 21 bits
std::array<Position, 3> plane_positions(const Position& green, const PlaneOffsets& offsets);

// edge handling and strip window
struct Sample {
  int xi = 0;
  int fx = 0;
  int yi = 0;
  int fy = 0;
  bool image_flag = false;
  bool strip_flag = false;
};

struct LanePair {
  Sample lane0;
  Sample lane1;
};

LanePair edge_handle(const Position& lane0, const Position& lane1, int n, int rows);

// every plane through the edge handling, flags combined per lane sample
struct PlaneSamples {
  std::array<LanePair, 3> planes;  // red, green, blue
  std::array<bool, 2> strip_flag{};
  std::array<bool, 2> image_flag{};
};

PlaneSamples edge_handle_planes(const std::array<Position, 3>& lane0, const std::array<Position, 3>& lane1, int n,
                                int rows);

// bilinear filter, one channel
int bilinear(int p00, int p01, int p10, int p11, int fx, int fy);

// color matrix and gamma, returns 0xRRGGBB
uint32_t color_gamma(const EyeFrameParams& params, int red, int green, int blue);

// pixel sources
class PixelSource {
 public:
  virtual ~PixelSource() = default;
  virtual uint32_t pixel(int row, int column) const = 0;  // 0xRRGGBB
};

struct SourceFrame : PixelSource {
  int rows = 0;
  std::vector<uint8_t> rgb;  // rows x source_columns x (R, G, B)

  explicit SourceFrame(int row_count);
  void set(int row, int column, uint32_t value);
  uint32_t pixel(int row, int column) const override;
};

// the banked strip, read by slot so that stale slots show what the RTL holds
class Strip : public PixelSource {
 public:
  Strip();
  void write_row(int row, const SourceFrame& frame, int frame_row);
  uint32_t pixel(int row, int column) const override;

 private:
  std::vector<uint8_t> rgb_;
};

struct RenderResult {
  std::vector<uint32_t> pixels;  // 0xRRGGBB, panel columns 0 to 2*active_cycles - 1
  std::vector<uint8_t> flags;    // per panel column: bit 0 strip, bit 1 image, bit 2 offset saturation
  int64_t strip_clamps = 0;
  int64_t image_clamps = 0;
  int64_t offset_saturations = 0;
};

constexpr uint8_t flag_strip = 1;
constexpr uint8_t flag_image = 2;
constexpr uint8_t flag_saturation = 4;

RenderResult render_row(const EyeFrameParams& params, const Reciprocals& reciprocals,
                        const PixelSource& source, int v, int n, int host_rows,
                        int active_cycles = 640, bool video = true,
                        const ChromaOptions& chroma = ChromaOptions());

// host link
constexpr uint64_t sync_word() {
  uint64_t word = 0;
  for (int pair = 0; pair < 8; ++pair) word |= uint64_t{0x78} << (7 * pair);
  return word;
}

uint32_t crc32_bytes(const uint8_t* data, size_t length);
uint32_t crc32_update_word(uint32_t state, uint64_t word);  // bits 47:0, LSB first
uint32_t crc32_words(const uint64_t* words, size_t count);

// the 56-bit words of one host row: S, I, P0, P1, P2, 672 D words, C
std::vector<uint64_t> host_row_words(const SourceFrame& frame, int row, bool frame_bit,
                                     const Quat& render);

// panel test unit, pixels as 0xRRGGBB
constexpr uint32_t pattern_color_reset = 0xFFFFFF;

// Pattern 0 is video, which the caller supplies from render_row (black while the eye
// is not UP), so it gives 0 here like modes 5 to 7.
uint32_t pattern_pixel(int pattern, uint32_t color, int lens_column, int lens_line, int x, int y);

// lens center register (u12.12) to the nearest pixel, halves up, 0 to 4096
int lens_pixel(uint32_t lens_u12_12);

// CRC-32 over bits 47:0 of every active word in order, as the host link row check
uint32_t frame_signature(const std::vector<uint64_t>& words);

// active words of one pattern frame, column 2k in bits 23:0 and 2k + 1 in bits 47:24
std::vector<uint64_t> pattern_frame_words(int pattern, uint32_t color, uint32_t lens_cx, uint32_t lens_cy,
                                          int h_active_words, int v_active);

// row comparison
struct RowMismatch {
  int count = 0;
  int first_column = -1;
  uint32_t expected = 0;
  uint32_t actual = 0;
};

RowMismatch compare_row(const uint32_t* expected, const uint32_t* actual, int width);

// double-precision reference
struct QuatD {
  double w = 1.0;
  double x = 0.0;
  double y = 0.0;
  double z = 0.0;
};

struct IdealFrame {
  QuatD start;
  QuatD end;
  QuatD render;
  double fx = 640.0;
  double fy = 469.16;
  double pcx = 639.5;
  double pcy = 511.5;
  double scx = 671.5;
  double scy = 543.5;
  double row_time_step = 1.0 / 1024.0;
  double lcx = 639.5;  // lens center on the panel
  double lcy = 511.5;
};

struct PointD {
  double x = 0.0;
  double y = 0.0;
};

IdealFrame ideal_frame(const EyeFrameParams& params);
QuatD slerp(const QuatD& a, const QuatD& b, double t);
QuatD multiply(const QuatD& a, const QuatD& b);
QuatD conjugate(const QuatD& q);
Quat quantize(const QuatD& q);

// exact rotation of one output row
struct IdealRow {
  double v = 0.0;
  std::array<double, 9> m{};
};

IdealRow ideal_row(const IdealFrame& frame, double v);

// ideal source position of panel pixel (u, v), with the panel position
// scaled by 1 + chroma_scale about the lens center
PointD ideal_point(const IdealFrame& frame, const IdealRow& row, double u, double chroma_scale = 0.0);
PointD ideal_position(const IdealFrame& frame, double u, double v, double chroma_scale = 0.0);

}  // namespace bridge
