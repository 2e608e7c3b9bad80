#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vstrip_eye.h"
#include "verilated.h"

namespace {

constexpr int kColumns = 1344;
constexpr int kSlots = 36;
constexpr int kLatency = 15;

int floor_shift(int value, int shift) {
  return value >= 0 ? value >> shift : -((-value + (1 << shift) - 1) >> shift);
}

uint8_t source(int plane, int row, int column) {
  uint32_t h = static_cast<uint32_t>(row) * 0x9E3779B1u ^ static_cast<uint32_t>(column) * 0x85EBCA77u ^
               static_cast<uint32_t>(plane + 1) * 0xC2B2AE3Du;
  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 13;
  return static_cast<uint8_t>(h);
}

enum Bin {
  kColumnZero, kColumnLast, kRowLow, kRowHigh, kRowWindowTop, kRowWindowBottom, kLaneWordCross, kLaneClampLeft,
  kLaneClampRight, kLaneFractionClamp, kRowForcedZero, kSlotWrap, kPlaneRows, kPlaneWords, kPlaneStripAlone,
  kPlaneImageAlone, kOffsetRight, kOffsetLeft, kOffsetDown, kOffsetUp, kSaturated0, kSaturated1, kSaturatedIdle, kBins
};
const char* const kBinNames[kBins] = {"column 0",           "column 1343",           "row at lo",
                                      "row at hi",          "row clamp to lo",       "row clamp to hi",
                                      "lane 1 next word",   "lane 1 clamp left",     "lane 1 clamp right",
                                      "lane 1 fy clamp",    "row forced to 0",       "row pair across slot 35",
                                      "planes on own rows", "planes in own words",   "one plane strip flag",
                                      "one plane image flag", "offset +128 across",  "offset -128 across",
                                      "offset +80 down",    "offset -80 down",       "lane 0 saturated",
                                      "lane 1 saturated",   "saturated while idle"};
long bins[kBins];

// index 0 red, 1 green, 2 blue
struct Position {
  int x, y;
};

struct Sample {
  int n, rows;
  Position lane0[3], lane1[3];
  bool saturated0 = false, saturated1 = false;
};

struct Result {
  uint32_t rgb0, rgb1;
  bool strip0, strip1, image0, image1, saturated0, saturated1;
};

// one plane of one sample after edge handling
struct PlaneSample {
  int xi0, fx0, yi, fy0, xi1, fx1, fy1;
  bool strip0, strip1, image0, image1;
};

int filter(int p00, int p01, int p10, int p11, int fx, int fy) {
  int top = (p00 << 6) + (p01 - p00) * fx;
  int bottom = (p10 << 6) + (p11 - p10) * fx;
  return ((top << 6) + (bottom - top) * fy + 2048) >> 12;
}

PlaneSample edge(int n, int rows, Position p0, Position p1) {
  PlaneSample r{};

  // lane 0
  int xi = floor_shift(p0.x, 6), fx = p0.x & 63;
  if (p0.x < 0) {
    xi = 0; fx = 0; r.image0 = true;
  } else if (xi >= kColumns - 1) {
    xi = kColumns - 2; fx = 64; r.image0 = true;
  }
  int yi = floor_shift(p0.y, 6), fy = p0.y & 63;
  if (p0.y < 0) {
    yi = 0; fy = 0; r.image0 = true;
  } else if (yi >= rows - 1) {
    yi = rows - 2; fy = 64; r.image0 = true;
  }
  int lo = n - 34, hi = n - 1;
  if (yi < lo) {
    yi = lo; fy = 0; r.strip0 = true;
  } else if (yi > hi - 1) {
    yi = hi - 1; fy = 64; r.strip0 = true;
  }
  if (yi < 0) yi = 0;

  // lane 1
  int xi1 = floor_shift(p1.x, 6), fx1 = p1.x & 63;
  if (p1.x < 0) {
    xi1 = 0; fx1 = 0; r.image1 = true;
  } else if (xi1 >= kColumns - 1) {
    xi1 = kColumns - 2; fx1 = 64; r.image1 = true;
  }
  if (p1.y < 0 || floor_shift(p1.y, 6) >= rows - 1) r.image1 = true;
  int fy1 = p1.y - 64 * yi;
  fy1 = fy1 < 0 ? 0 : fy1 > 64 ? 64 : fy1;
  int wb = xi >> 2;
  if (xi1 < 4 * wb) {
    xi1 = 4 * wb; fx1 = 0; r.strip1 = true;
  } else if (xi1 > 4 * wb + 6) {
    xi1 = 4 * wb + 6; fx1 = 64; r.strip1 = true;
  }
  if (r.strip0) r.strip1 = true;

  // coverage
  int final_x0 = xi + (fx == 64 ? 1 : 0), final_x1 = xi1 + (fx1 == 64 ? 1 : 0);
  if (final_x0 == 0 || final_x1 == 0) bins[kColumnZero]++;
  if (final_x0 == kColumns - 1 || final_x1 == kColumns - 1) bins[kColumnLast]++;
  if (yi == lo && !r.strip0) bins[kRowLow]++;
  if (yi == hi - 1 && fy > 0 && !r.strip0) bins[kRowHigh]++;
  if (r.strip0 && fy == 0) bins[kRowWindowTop]++;
  if (r.strip0 && fy == 64) bins[kRowWindowBottom]++;
  if (xi1 >= 4 * wb + 3 && !(r.strip1 && !r.strip0)) bins[kLaneWordCross]++;
  if (r.strip1 && !r.strip0 && fx1 == 0) bins[kLaneClampLeft]++;
  if (r.strip1 && !r.strip0 && fx1 == 64) bins[kLaneClampRight]++;
  if (p1.y - 64 * yi < 0 || p1.y - 64 * yi > 64) bins[kLaneFractionClamp]++;
  if (hi - 1 < 0) bins[kRowForcedZero]++;
  if (yi % kSlots == kSlots - 1) bins[kSlotWrap]++;

  r.xi0 = xi; r.fx0 = fx; r.yi = yi; r.fy0 = fy; r.xi1 = xi1; r.fx1 = fx1; r.fy1 = fy1;
  return r;
}

Result model(const Sample& s) {
  Result r{};
  PlaneSample planes[3];
  for (int plane = 0; plane < 3; plane++) {
    const PlaneSample& e = planes[plane] = edge(s.n, s.rows, s.lane0[plane], s.lane1[plane]);
    int v0 = filter(source(plane, e.yi, e.xi0), source(plane, e.yi, e.xi0 + 1), source(plane, e.yi + 1, e.xi0),
                    source(plane, e.yi + 1, e.xi0 + 1), e.fx0, e.fy0);
    int v1 = filter(source(plane, e.yi, e.xi1), source(plane, e.yi, e.xi1 + 1), source(plane, e.yi + 1, e.xi1),
                    source(plane, e.yi + 1, e.xi1 + 1), e.fx1, e.fy1);
    r.rgb0 |= static_cast<uint32_t>(v0) << (16 - 8 * plane);
    r.rgb1 |= static_cast<uint32_t>(v1) << (16 - 8 * plane);
    r.strip0 = r.strip0 || e.strip0;
    r.strip1 = r.strip1 || e.strip1;
    r.image0 = r.image0 || e.image0;
    r.image1 = r.image1 || e.image1;
  }

  // the offset saturation flags pass through with their sample
  r.saturated0 = s.saturated0;
  r.saturated1 = s.saturated1;
  if (s.saturated0) bins[kSaturated0]++;
  if (s.saturated1) bins[kSaturated1]++;

  // per-plane coverage
  if (planes[0].yi != planes[2].yi || planes[0].yi != planes[1].yi) bins[kPlaneRows]++;
  if ((planes[0].xi0 >> 2) != (planes[1].xi0 >> 2) || (planes[2].xi0 >> 2) != (planes[1].xi0 >> 2))
    bins[kPlaneWords]++;
  int strips = planes[0].strip1 + planes[1].strip1 + planes[2].strip1;
  int images = planes[0].image0 + planes[1].image0 + planes[2].image0;
  if (strips == 1) bins[kPlaneStripAlone]++;
  if (images == 1) bins[kPlaneImageAlone]++;
  for (int plane = 0; plane < 3; plane += 2) {
    int dx = s.lane0[plane].x - s.lane0[1].x, dy = s.lane0[plane].y - s.lane0[1].y;
    if (dx == 128) bins[kOffsetRight]++;
    if (dx == -128) bins[kOffsetLeft]++;
    if (dy == 80) bins[kOffsetDown]++;
    if (dy == -80) bins[kOffsetUp]++;
  }
  return r;
}

// plane_positions_t: plane p in bits 42p+41:42p, x above y, 21 bits each
void set_positions(VlWide<4>& port, const Position (&planes)[3]) {
  for (int word = 0; word < 4; word++) port[word] = 0;
  auto put = [&](int lsb, int value) {
    for (int bit = 0; bit < 21; bit++)
      if ((value >> bit) & 1) port[(lsb + bit) / 32] |= 1u << ((lsb + bit) % 32);
  };
  for (int plane = 0; plane < 3; plane++) {
    put(42 * plane, planes[plane].y);
    put(42 * plane + 21, planes[plane].x);
  }
}

struct Bench {
  Vstrip_eye* dut;
  uint64_t cycle = 0;
  std::deque<std::pair<uint64_t, Result>> expected;
  long checked = 0;
  long errors = 0;

  void write_tick() {
    dut->wr_clk = 1;
    dut->eval();
    dut->wr_clk = 0;
    dut->eval();
  }

  void write_row(int row) {
    int slot = row % kSlots;
    for (int word = 0; word < kColumns / 4; word++) {
      uint32_t data[3] = {0, 0, 0};
      for (int plane = 0; plane < 3; plane++)
        for (int byte = 0; byte < 4; byte++)
          data[plane] |= static_cast<uint32_t>(source(plane, row, 4 * word + byte)) << (8 * byte);
      dut->wr_en = 1;
      dut->wr_row_parity = row & 1;
      dut->wr_word_parity = word & 1;
      dut->wr_addr = (slot >> 1) * 168 + (word >> 1);
      dut->wr_red = data[0];
      dut->wr_green = data[1];
      dut->wr_blue = data[2];
      write_tick();
    }
    dut->wr_en = 0;
    write_tick();
    write_tick();
  }

  // rows n - 35 to n fill every slot, so a wrong slot reads another row
  void fill(int n) {
    int first = n >= 35 ? n - 35 : 0;
    for (int row = first; row < first + kSlots; row++) write_row(row);
  }

  void check_outputs() {
    if (!dut->pixel_valid) {
      if ((dut->saturation_flag_0 || dut->saturation_flag_1) && errors++ < 20)
        std::printf("cycle %llu: saturation flags %d%d without pixel_valid\n", static_cast<unsigned long long>(cycle),
                    dut->saturation_flag_0, dut->saturation_flag_1);
      return;
    }
    if (expected.empty()) {
      std::printf("cycle %llu: unexpected pixel_valid\n", static_cast<unsigned long long>(cycle));
      errors++;
      return;
    }
    auto [due, want] = expected.front();
    expected.pop_front();
    checked++;
    bool good = due == cycle && dut->rgb_0 == want.rgb0 && dut->rgb_1 == want.rgb1 &&
                dut->strip_flag_0 == want.strip0 && dut->strip_flag_1 == want.strip1 &&
                dut->image_flag_0 == want.image0 && dut->image_flag_1 == want.image1 &&
                dut->saturation_flag_0 == want.saturated0 && dut->saturation_flag_1 == want.saturated1;
    if (!good && errors++ < 20) {
      std::printf("cycle %llu (due %llu): rgb %06x %06x flags %d%d%d%d%d%d, expected %06x %06x flags %d%d%d%d%d%d\n",
                  static_cast<unsigned long long>(cycle), static_cast<unsigned long long>(due), dut->rgb_0,
                  dut->rgb_1, dut->strip_flag_0, dut->strip_flag_1, dut->image_flag_0, dut->image_flag_1,
                  dut->saturation_flag_0, dut->saturation_flag_1, want.rgb0, want.rgb1, want.strip0, want.strip1,
                  want.image0, want.image1, want.saturated0, want.saturated1);
    }
  }

  // one pix_clk cycle; the inputs set before the call are sampled at its edge
  void tick() {
    dut->clk = 1;
    dut->eval();
    cycle++;
    check_outputs();
    dut->clk = 0;
    dut->eval();
  }

  void present(const Sample& s) {
    dut->sample_valid = 1;
    dut->host_rows = s.rows;
    dut->row_n = s.n;
    set_positions(dut->positions_0, s.lane0);
    set_positions(dut->positions_1, s.lane1);
    dut->saturated_0 = s.saturated0;
    dut->saturated_1 = s.saturated1;
    if (!dut->rst) expected.emplace_back(cycle + kLatency, model(s));
    tick();
  }

  void idle(std::mt19937& random, int rows) {
    dut->sample_valid = 0;
    dut->host_rows = rows;
    dut->row_n = random() & 0xFFF;
    Position noise[3];
    for (Position& p : noise) p = {static_cast<int>(random() & 0x1FFFFF) - (1 << 20),
                                   static_cast<int>(random() & 0x1FFFFF) - (1 << 20)};
    set_positions(dut->positions_0, noise);
    set_positions(dut->positions_1, noise);
    dut->saturated_0 = random() & 1;
    dut->saturated_1 = (random() & 2) != 0;
    if (dut->saturated_0 || dut->saturated_1) bins[kSaturatedIdle]++;
    tick();
  }

  void drain(std::mt19937& random, int rows) {
    for (int i = 0; i < kLatency + 2; i++) idle(random, rows);
    if (!expected.empty()) {
      std::printf("%zu samples never came out\n", expected.size());
      errors++;
      expected.clear();
    }
  }
};

// red and blue against green, in 1/64 pixel, saturated as the lanes give them
struct Offsets {
  int red_x, red_y, blue_x, blue_y;
};

constexpr int kLimit = 1 << 20;

bool inside(long value) { return value >= -kLimit && value < kLimit; }

// both lanes at green plus the same plane offsets; false if a plane leaves the 21-bit range
bool make_sample(Sample& s, int n, int rows, long x0, long y0, long x1, long y1, const Offsets& o) {
  const long dx[3] = {o.red_x, 0, o.blue_x}, dy[3] = {o.red_y, 0, o.blue_y};
  s.n = n;
  s.rows = rows;
  for (int plane = 0; plane < 3; plane++) {
    long lane0_x = x0 + dx[plane], lane0_y = y0 + dy[plane], lane1_x = x1 + dx[plane], lane1_y = y1 + dy[plane];
    if (!inside(lane0_x) || !inside(lane0_y) || !inside(lane1_x) || !inside(lane1_y)) return false;
    s.lane0[plane] = {static_cast<int>(lane0_x), static_cast<int>(lane0_y)};
    s.lane1[plane] = {static_cast<int>(lane1_x), static_cast<int>(lane1_y)};
  }
  return true;
}

const Offsets kEdgeOffsets[] = {{0, 0, 0, 0},      {128, 80, -128, -80}, {-128, -80, 128, 80}, {128, -80, -128, 80},
                                {-128, 80, 128, -80}, {1, -1, -1, 1},    {64, 17, -3, -40},    {-100, 33, 127, -79}};

Offsets random_offsets(std::mt19937& random) {
  switch (random() % 4) {
    case 0:
      return {0, 0, 0, 0};
    case 1:
      return {random() % 2 ? 128 : -128, random() % 2 ? 80 : -80, random() % 2 ? 128 : -128, random() % 2 ? 80 : -80};
    default:
      return {static_cast<int>(random() % 257) - 128, static_cast<int>(random() % 161) - 80,
              static_cast<int>(random() % 257) - 128, static_cast<int>(random() % 161) - 80};
  }
}

std::vector<Sample> edge_samples(int n, int rows) {
  std::vector<Sample> list;
  int lo = n - 34, hi = n - 1;
  int row_ys[] = {-kLimit, -65, -1, 0, 1, 79, 80, lo * 64 - 1, lo * 64, lo * 64 + 1, lo * 64 + 63, (hi - 1) * 64,
                  (hi - 1) * 64 + 63, hi * 64, hi * 64 + 1, (rows - 1) * 64 - 1, (rows - 1) * 64,
                  (rows - 2) * 64 + 5, rows * 64 + 7, (1 << 19) - 1, kLimit - 81};
  int column_xs[] = {-kLimit + 128, -(1 << 19), -64, -1, 0, 1, 63, 64, 127, 128, 3 * 64 + 17, 4 * 64, 7 * 64 + 33,
                     1339 * 64 + 40, 1340 * 64, 1342 * 64 + 63, 1343 * 64 - 1, 1343 * 64, 1343 * 64 + 9, 1344 * 64,
                     (1 << 19) - 1, kLimit - 1};
  int lane_dx[] = {-257, -130, -64, -1, 0, 1, 63, 64, 100, 128, 191, 255, 256, 300, 384, 447, 448, 449, 512, 700};
  int lane_dy[] = {-200, -65, -64, -1, 0, 1, 63, 64, 65, 130};
  int k = 0;
  for (int y : row_ys) {
    for (int x : column_xs) {
      for (int dx : lane_dx) {
        int dy = lane_dy[k % 10];
        const Offsets& offsets = kEdgeOffsets[(k / 3) % 8];
        k++;
        Sample s;
        s.saturated0 = k % 5 == 1 || k % 7 == 3;
        s.saturated1 = k % 3 == 2;
        if (make_sample(s, n, rows, x, y, static_cast<long>(x) + dx, static_cast<long>(y) + dy, offsets))
          list.push_back(s);
      }
    }
  }
  return list;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench{new Vstrip_eye};
  Vstrip_eye* dut = bench.dut;
  std::mt19937 random(7);

  // reset
  dut->rst = 1;
  dut->sample_valid = 0;
  dut->wr_en = 0;
  for (int i = 0; i < 4; i++) bench.tick();
  dut->rst = 0;

  struct Scenario {
    int n, rows;
  };
  const Scenario scenarios[] = {{0, 1088},   {1, 1088},    {2, 1088},    {3, 1088},   {34, 1088},   {35, 1088},
                                {36, 1088},  {37, 1088},   {50, 1088},   {71, 1088},  {72, 1088},   {100, 1088},
                                {545, 1088}, {1087, 1088}, {1088, 1088}, {1089, 1088}, {2000, 1088}, {4095, 1088},
                                {50, 40},    {40, 20},     {100, 0},     {5, 1},      {60, 4095}};

  long presented = 0;
  for (const Scenario& scenario : scenarios) {
    bench.fill(scenario.n);

    // edge cases back to back, then with gaps
    std::vector<Sample> list = edge_samples(scenario.n, scenario.rows);
    for (const Sample& s : list) bench.present(s);
    presented += list.size();
    for (const Sample& s : list) {
      if (random() % 3 == 0) bench.idle(random, scenario.rows);
      bench.present(s);
    }
    presented += list.size();

    // random positions around the window, now and then with every plane anywhere
    int center = scenario.n - 18;
    for (int i = 0; i < 4000; i++) {
      int x0 = static_cast<int>(random() % (1350 * 64)) - 200;
      int y0 = center * 64 + static_cast<int>(random() % (44 * 64)) - 22 * 64;
      int x1 = x0 + static_cast<int>(random() % 640) - 160;
      int y1 = y0 + static_cast<int>(random() % 160) - 80;
      Sample s;
      make_sample(s, scenario.n, scenario.rows, x0, y0, x1, y1, random_offsets(random));
      s.saturated0 = random() % 3 == 0;
      s.saturated1 = random() % 4 == 0;
      if (random() % 8 == 0) {
        for (int plane = 0; plane < 3; plane += 2) {
          s.lane0[plane] = {static_cast<int>(random() % (1350 * 64)) - 200,
                            center * 64 + static_cast<int>(random() % (44 * 64)) - 22 * 64};
          s.lane1[plane] = {s.lane0[plane].x + static_cast<int>(random() % 640) - 160,
                            s.lane0[plane].y + static_cast<int>(random() % 160) - 80};
        }
      }
      if (random() % 4 == 0) bench.idle(random, scenario.rows);
      bench.present(s);
      presented++;
    }
    bench.drain(random, scenario.rows);
  }

  // reset in mid-traffic, then a sample in the first cycle after it
  bench.fill(100);
  const Offsets apart = {128, -80, -128, 80};
  Sample s;
  for (int i = 0; i < 10; i++) {
    make_sample(s, 100, 1088, 640 * 64 + i, 80 * 64 + i, 641 * 64, 80 * 64, apart);
    bench.present(s);
  }
  dut->rst = 1;
  bench.expected.clear();
  for (int i = 0; i < 3; i++) {
    make_sample(s, 100, 1088, 10 * 64, 70 * 64, 11 * 64, 70 * 64, apart);
    s.saturated0 = s.saturated1 = true;
    bench.present(s);
  }
  dut->rst = 0;
  for (int i = 0; i < 6; i++) {
    make_sample(s, 100, 1088, 5 * 64 + 7 * i, 75 * 64 + 3 * i, 6 * 64, 75 * 64, apart);
    s.saturated0 = i % 2 == 0;
    s.saturated1 = i % 3 == 0;
    bench.present(s);
  }
  presented += 6;
  bench.drain(random, 1088);

  std::printf("%ld samples presented, %ld checked, %ld errors\n", presented, bench.checked, bench.errors);
  bool pass = bench.errors == 0 && bench.checked == presented;
  for (int bin = 0; bin < kBins; bin++) {
    std::printf("  %-24s %ld\n", kBinNames[bin], bins[bin]);
    if (bins[bin] == 0) pass = false;
  }
  std::printf("%s\n", pass ? "PASS" : "FAIL");
  delete dut;
  return pass ? 0 : 1;
}
