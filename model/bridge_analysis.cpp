#include "bridge_model.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <string>
#include <thread>
#include <vector>

using namespace bridge;

namespace {

constexpr double pi = 3.14159265358979323846;
constexpr double line_time = 704.0 / 69.696e6;
constexpr int panel_rows = 1024;
constexpr int active_cycles = 640;
constexpr int host_rows = 1088;
constexpr int reset_lead = 50;
constexpr double position_bar = 1.0 / 16;

// 2561 / 2^20 of the 818.9-pixel corner radius is 2 pixels
constexpr int32_t chroma_scale = 2561;

struct Rates {
  double pitch;  // degrees per second about x
  double yaw;    // about y
  double roll;   // about z
};

struct Trajectory {
  Rates rates;
  double prediction_error;  // seconds
  QuatD base;
};

QuatD turn(const Rates& rates, double seconds) {
  const double x = rates.pitch * pi / 180, y = rates.yaw * pi / 180, z = rates.roll * pi / 180;
  const double speed = std::sqrt(x * x + y * y + z * z);
  if (speed == 0) return QuatD();
  const double half = speed * seconds / 2;
  const double s = std::sin(half) / speed;
  return {std::cos(half), x * s, y * s, z * s};
}

QuatD axis_angle(double x, double y, double z, double angle) {
  const double norm = std::sqrt(x * x + y * y + z * z);
  const double s = std::sin(angle / 2) / norm;
  return {std::cos(angle / 2), x * s, y * s, z * s};
}

// render pose predicted for mid-scan, true pose ahead of it by the prediction error
struct Frame {
  EyeFrameParams params;
  IdealFrame ideal;
  Reciprocals reciprocals;
};

Frame make_frame(const Trajectory& trajectory) {
  const double mid_scan = 512 * line_time;
  auto pose = [&](double time) {
    return multiply(trajectory.base, turn(trajectory.rates, time - mid_scan + trajectory.prediction_error));
  };
  const QuatD start = pose(0);
  const QuatD end = pose(panel_rows * line_time);

  Frame frame;
  frame.params.start = quantize(start);
  frame.params.end = quantize(end);
  frame.params.render = quantize(trajectory.base);
  frame.reciprocals = frame_reciprocals(frame.params.focal_x, frame.params.focal_y);
  frame.ideal = ideal_frame(frame.params);
  frame.ideal.start = start;
  frame.ideal.end = end;
  frame.ideal.render = trajectory.base;
  return frame;
}

std::vector<Trajectory> trajectories(const Rates& limit, const std::vector<QuatD>& bases) {
  std::vector<Trajectory> out;
  for (const QuatD& base : bases)
    for (int signs = 0; signs < 8; ++signs)
      for (double error : {-2e-3, 0.0, 2e-3}) {
        const Rates rates{signs & 1 ? -limit.pitch : limit.pitch, signs & 2 ? -limit.yaw : limit.yaw,
                          signs & 4 ? -limit.roll : limit.roll};
        out.push_back({rates, error, base});
      }
  return out;
}

// static plane offsets, 1/64 pixel; each plane meets every axis direction at its limit
struct OffsetSet {
  const char* name;
  PlaneOffsets offsets;
};

const std::vector<OffsetSet> offset_sets{
    {"no static offsets", {0, 0, 0, 0}},
    {"red +2.0 x, blue -2.0 x", {offset_limit_x, 0, -offset_limit_x, 0}},
    {"red -2.0 x, blue +2.0 x", {-offset_limit_x, 0, offset_limit_x, 0}},
    {"red +1.25 y, blue -1.25 y", {0, offset_limit_y, 0, -offset_limit_y}},
    {"red -1.25 y, blue +1.25 y", {0, -offset_limit_y, 0, offset_limit_y}},
};

// outside the register range, to show why the vertical limit is 1.25 pixels
const OffsetSet vertical_two{"red +2.0 y, blue -2.0 y, unsaturated", {0, 128, 0, -128}};
const char* const vertical_free_name = "chromatic only, vertical sum unsaturated";

constexpr int histogram_offset = 256;
constexpr int histogram_size = 768;

struct Worst {
  double value = 0;
  std::string where;

  void take(double candidate, const char* plane, const char* set, const Trajectory& t, int v, int u) {
    if (candidate <= value) return;
    value = candidate;
    char text[240];
    std::snprintf(text, sizeof text, "%s plane, %s, rates %+.0f %+.0f %+.0f, error %+.0f ms, row %d, column %d", plane,
                  set, t.rates.pitch, t.rates.yaw, t.rates.roll, t.prediction_error * 1e3, v, u);
    where = text;
  }

  void merge(const Worst& other) {
    if (other.value > value) *this = other;
  }
};

struct Stats {
  int64_t samples = 0;
  Worst error;
  Worst error_x;
  Worst error_y;
  Worst unrounded;
  Worst sharing;
  Worst offset_line;
  int64_t sharing_clamps = 0;
  double ideal_low = std::numeric_limits<double>::infinity();
  double ideal_high = -std::numeric_limits<double>::infinity();
  double fixed_low = std::numeric_limits<double>::infinity();
  double fixed_high = -std::numeric_limits<double>::infinity();
  std::vector<int64_t> histogram = std::vector<int64_t>(histogram_size, 0);
  std::vector<int64_t> column_histogram = std::vector<int64_t>(histogram_size, 0);
  int64_t column_clamps = 0;
  int64_t image_clamps = 0;
  int64_t lane_clamps[3] = {0, 0, 0};   // lane samples, n = v + lead - 1, v + lead, v + lead + 1
  int64_t plane_clamps[3] = {0, 0, 0};  // plane samples, the same three

  void merge(const Stats& other) {
    samples += other.samples;
    error.merge(other.error);
    error_x.merge(other.error_x);
    error_y.merge(other.error_y);
    unrounded.merge(other.unrounded);
    sharing.merge(other.sharing);
    offset_line.merge(other.offset_line);
    sharing_clamps += other.sharing_clamps;
    ideal_low = std::min(ideal_low, other.ideal_low);
    ideal_high = std::max(ideal_high, other.ideal_high);
    fixed_low = std::min(fixed_low, other.fixed_low);
    fixed_high = std::max(fixed_high, other.fixed_high);
    for (int index = 0; index < histogram_size; ++index) {
      histogram[index] += other.histogram[index];
      column_histogram[index] += other.column_histogram[index];
    }
    column_clamps += other.column_clamps;
    image_clamps += other.image_clamps;
    for (int side = 0; side < 3; ++side) {
      lane_clamps[side] += other.lane_clamps[side];
      plane_clamps[side] += other.plane_clamps[side];
    }
  }
};

int image_row(int y6) {
  if (y6 < 0) return 0;
  return std::min(y6 >> 6, host_rows - 2);
}

// lane 1 column after the image clamp alone
int lane1_column(int x6) {
  if (x6 < 0) return 0;
  return std::min(x6 >> 6, source_columns - 2);
}

int lane1_fraction(int x6) {
  if (x6 < 0) return 0;
  return (x6 >> 6) >= source_columns - 1 ? 64 : (x6 & 63);
}

using Planes = std::array<Position, 3>;
using Ideals = std::array<PointD, 3>;

const char* const plane_names[3] = {"red", "green", "blue"};

// one lane sample pair with its three planes, against their ideal positions
void account(Stats& stats, const char* set, const Trajectory& t, int v, int k, const Planes& lane0, const Planes& lane1,
             const Ideals& ideal0, const Ideals& ideal1, int lead) {
  stats.samples += 2;
  const PlaneSamples samples = edge_handle_planes(lane0, lane1, v + lead, host_rows);

  for (int plane = 0; plane < 3; ++plane) {
    const char* name = plane_names[plane];
    const LanePair& pair = samples.planes[plane];
    const Position& p0 = lane0[plane];
    const Position& p1 = lane1[plane];
    const PointD& q0 = ideal0[plane];
    const PointD& q1 = ideal1[plane];

    // positions used at the nominal n
    const double x0 = (64.0 * pair.lane0.xi + pair.lane0.fx) / 64;
    const double y0 = (64.0 * pair.lane0.yi + pair.lane0.fy) / 64;
    const double x1 = (64.0 * pair.lane1.xi + pair.lane1.fx) / 64;
    const double y1 = (64.0 * pair.lane1.yi + pair.lane1.fy) / 64;
    stats.error.take(std::hypot(x0 - q0.x, y0 - q0.y), name, set, t, v, 2 * k);
    stats.error.take(std::hypot(x1 - q1.x, y1 - q1.y), name, set, t, v, 2 * k + 1);
    stats.error_x.take(std::max(std::fabs(x0 - q0.x), std::fabs(x1 - q1.x)), name, set, t, v, 2 * k);
    stats.error_y.take(std::max(std::fabs(y0 - q0.y), std::fabs(y1 - q1.y)), name, set, t, v, 2 * k);
    stats.unrounded.take(std::hypot(p0.x8 / 256.0 - q0.x, p0.y8 / 256.0 - q0.y), name, set, t, v, 2 * k);
    stats.unrounded.take(std::hypot(p1.x8 / 256.0 - q1.x, p1.y8 / 256.0 - q1.y), name, set, t, v, 2 * k + 1);
    const double share = std::fabs(y1 - p1.y6 / 64.0);
    stats.sharing.take(share, name, set, t, v, 2 * k + 1);
    stats.sharing_clamps += share > 0;
    const bool column_clamp = pair.lane1.xi != lane1_column(p1.x6) || pair.lane1.fx != lane1_fraction(p1.x6);
    stats.column_clamps += column_clamp;

    // rows read, relative to v + 32
    for (const PointD& q : {q0, q1}) {
      stats.ideal_low = std::min(stats.ideal_low, q.y - v - 32);
      stats.ideal_high = std::max(stats.ideal_high, q.y - v - 32);
    }
    stats.fixed_low = std::min(stats.fixed_low, p0.y6 / 64.0 - v - 32);
    stats.fixed_high = std::max(stats.fixed_high, p0.y6 / 64.0 - v - 32);
    ++stats.histogram[image_row(p0.y6) - v + histogram_offset];
    stats.column_histogram[image_row(p0.y6) - v + histogram_offset] += column_clamp;
  }
  stats.image_clamps += samples.image_flag[0] + samples.image_flag[1];

  // strip flags over the lock band, once per lane sample and per plane
  for (int side = 0; side < 3; ++side) {
    const PlaneSamples band = side == 1 ? samples : edge_handle_planes(lane0, lane1, v + lead - 1 + side, host_rows);
    stats.lane_clamps[side] += band.strip_flag[0] + band.strip_flag[1];
    for (const LanePair& pair : band.planes) stats.plane_clamps[side] += pair.lane0.strip_flag + pair.lane1.strip_flag;
  }
}

// release and upgrade, one entry per offset set
struct Result {
  std::vector<Stats> release = std::vector<Stats>(offset_sets.size());
  std::vector<Stats> upgrade = std::vector<Stats>(offset_sets.size());
  Stats vertical_two;
  Stats vertical_free;
  int64_t spare_overflows = 0;
  double exact_x = 0;  // largest exact chromatic offset, pixels
  double exact_y = 0;

  void merge(const Result& other) {
    spare_overflows += other.spare_overflows;
    exact_x = std::max(exact_x, other.exact_x);
    exact_y = std::max(exact_y, other.exact_y);
    for (size_t index = 0; index < offset_sets.size(); ++index) {
      release[index].merge(other.release[index]);
      upgrade[index].merge(other.upgrade[index]);
    }
    vertical_two.merge(other.vertical_two);
    vertical_free.merge(other.vertical_free);
  }
};

PointD shifted(const PointD& point, double x, double y) { return {point.x + x, point.y + y}; }

double saturate(double value, int limit) { return std::min(std::max(value, -limit / 64.0), limit / 64.0); }

ChromaOptions reset_chroma() {
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = chroma_scale;
  chroma.blue_scale = -chroma_scale;
  return chroma;
}

void run_trajectory(Result& result, const Trajectory& trajectory, int lead, const ChromaOptions& chroma,
                    bool with_release, bool with_checks) {
  Frame frame = make_frame(trajectory);
  frame.ideal.lcx = chroma.lens_cx / 4096.0;
  frame.ideal.lcy = chroma.lens_cy / 4096.0;
  const EyeFrameParams& params = frame.params;
  const std::array<double, 2> ideal_scales{chroma.red_scale / 1048576.0, chroma.blue_scale / 1048576.0};

  for (int v = 0; v < panel_rows; ++v) {
    const RowSetupDetail detail = row_setup_detail(params, frame.reciprocals, v);
    const RowRecord& record = detail.record;
    RowRecord upgrade_record = record;
    const ChromaDetail chroma_detail = chroma_row_setup(detail, params, chroma);
    upgrade_record.spare = chroma_detail.spare;
    result.spare_overflows += chroma_detail.overflows;
    const IdealRow row = ideal_row(frame.ideal, v);

    for (int k = 0; k < active_cycles; ++k) {
      std::array<Position, 2> green;
      std::array<PointD, 2> ideal;
      std::array<std::array<PointD, 2>, 2> exact;  // chromatic offset, lane then red or blue
      for (int lane = 0; lane < 2; ++lane) {
        green[lane] = reproject(record, lane, k, params.source_cx, params.source_cy);
        ideal[lane] = ideal_point(frame.ideal, row, 2 * k + lane);
        for (int plane = 0; plane < 2; ++plane) {
          const PointD scaled = ideal_point(frame.ideal, row, 2 * k + lane, ideal_scales[plane]);
          exact[lane][plane] = {scaled.x - ideal[lane].x, scaled.y - ideal[lane].y};
          result.exact_x = std::max(result.exact_x, std::fabs(exact[lane][plane].x));
          result.exact_y = std::max(result.exact_y, std::fabs(exact[lane][plane].y));
        }
      }

      for (size_t set = 0; set < offset_sets.size(); ++set) {
        const PlaneOffsets& fixed = offset_sets[set].offsets;
        const char* name = offset_sets[set].name;
        const std::array<int, 4> base{fixed.red_x, fixed.red_y, fixed.blue_x, fixed.blue_y};

        // release: green plus the static offset
        std::array<Planes, 2> planes;
        std::array<Ideals, 2> ideals;
        for (int lane = 0; lane < 2; ++lane) {
          planes[lane] = plane_positions(green[lane], lane_offsets(record, fixed, lane, k));
          ideals[lane] = {shifted(ideal[lane], base[0] / 64.0, base[1] / 64.0), ideal[lane],
                          shifted(ideal[lane], base[2] / 64.0, base[3] / 64.0)};
        }
        if (with_release)
          account(result.release[set], name, trajectory, v, k, planes[0], planes[1], ideals[0], ideals[1], lead);

        // upgrade: the exact offset alone, or plus the static one and saturated like the lanes' sum
        for (int lane = 0; lane < 2; ++lane) {
          planes[lane] = plane_positions(green[lane], lane_offsets(upgrade_record, fixed, lane, k));
          for (int plane = 0; plane < 2; ++plane) {
            const PointD& offset = exact[lane][plane];
            ideals[lane][2 * plane] =
                set == 0 ? shifted(ideal[lane], offset.x, offset.y)
                         : shifted(ideal[lane], saturate(offset.x + base[2 * plane] / 64.0, offset_limit_x),
                                   saturate(offset.y + base[2 * plane + 1] / 64.0, offset_limit_y));
          }
        }
        Stats& stats = result.upgrade[set];
        account(stats, name, trajectory, v, k, planes[0], planes[1], ideals[0], ideals[1], lead);

        // the lanes' offset line before its rounding, against the exact offset
        if (set == 0)
          for (int lane = 0; lane < 2; ++lane) {
            const std::array<int32_t, 4> accumulators = offset_accumulators(upgrade_record, lane, k);
            for (int plane = 0; plane < 2; ++plane) {
              const PointD& offset = exact[lane][plane];
              stats.offset_line.take(std::hypot(accumulators[2 * plane] / 1048576.0 - offset.x,
                                                accumulators[2 * plane + 1] / 1048576.0 - offset.y),
                                     plane ? "blue" : "red", name, trajectory, v, 2 * k + lane);
            }
          }
      }

      if (with_checks) {
        // chromatic offsets with the vertical sum left unsaturated
        std::array<Planes, 2> free_planes;
        std::array<Ideals, 2> free_ideals;
        for (int lane = 0; lane < 2; ++lane) {
          const std::array<int32_t, 4> accumulators = offset_accumulators(upgrade_record, lane, k);
          std::array<int, 4> sum{};
          for (int index = 0; index < 4; ++index) {
            const int rounded = (accumulators[index] + (1 << 13)) >> 14;
            sum[index] = index & 1 ? rounded : std::min(std::max(rounded, -offset_limit_x), offset_limit_x);
          }
          free_planes[lane] = plane_positions(green[lane], {sum[0], sum[1], sum[2], sum[3]});
          free_ideals[lane] = {shifted(ideal[lane], exact[lane][0].x, exact[lane][0].y), ideal[lane],
                               shifted(ideal[lane], exact[lane][1].x, exact[lane][1].y)};
        }
        account(result.vertical_free, vertical_free_name, trajectory, v, k, free_planes[0], free_planes[1],
                free_ideals[0], free_ideals[1], lead);

        const PlaneOffsets& raw = vertical_two.offsets;
        std::array<Planes, 2> planes;
        std::array<Ideals, 2> ideals;
        for (int lane = 0; lane < 2; ++lane) {
          planes[lane] = plane_positions(green[lane], raw);
          ideals[lane] = {shifted(ideal[lane], 0, raw.red_y / 64.0), ideal[lane], shifted(ideal[lane], 0, raw.blue_y / 64.0)};
        }
        account(result.vertical_two, vertical_two.name, trajectory, v, k, planes[0], planes[1], ideals[0], ideals[1],
                lead);
      }
    }
  }
}

// trajectories split over threads, each with its own result
Result run(const std::vector<Trajectory>& list, int lead, bool with_checks, int jobs,
           const ChromaOptions& chroma = reset_chroma(), bool with_release = true) {
  std::vector<Result> partial(jobs);
  std::vector<std::thread> workers;
  for (int job = 0; job < jobs; ++job)
    workers.emplace_back([&, job] {
      for (size_t index = job; index < list.size(); index += jobs)
        run_trajectory(partial[job], list[index], lead, chroma, with_release, with_checks);
    });
  for (std::thread& worker : workers) worker.join();
  Result total;
  for (const Result& part : partial) total.merge(part);
  return total;
}

Stats combined(const std::vector<Stats>& list, size_t first = 0) {
  Stats total;
  for (size_t index = first; index < list.size(); ++index) total.merge(list[index]);
  return total;
}

// strip flags of plane samples over the lock band for a lead, from the row histogram
int64_t clamps_for_lead(const Stats& stats, int lead) {
  int64_t total = 0;
  for (int n = lead - 1; n <= lead + 1; ++n)
    for (int index = 0; index < histogram_size; ++index) {
      const int offset = index - histogram_offset;
      if (offset < n - window_rows || offset > n - 2)
        total += 2 * stats.histogram[index];
      else
        total += stats.column_histogram[index];
    }
  return total;
}

struct LeadRange {
  int low = -1;
  int high = -1;
};

LeadRange lead_range(const Stats& stats) {
  LeadRange range;
  for (int candidate = window_rows; candidate < 100; ++candidate)
    if (clamps_for_lead(stats, candidate) == 0) {
      if (range.low < 0) range.low = candidate;
      range.high = candidate;
    }
  return range;
}

std::string range_text(const LeadRange& range) {
  if (range.low < 0) return "none";
  return std::to_string(range.low) + " to " + std::to_string(range.high);
}

// rows of the lead's window left below and above the fixed-point rows read
std::pair<double, double> margins(const Stats& stats, int lead) {
  return {32 + stats.fixed_low - (lead + 1 - window_rows), (lead - 1 - 1) - (32 + stats.fixed_high)};
}

int64_t sum3(const int64_t (&values)[3]) { return values[0] + values[1] + values[2]; }

bool report(const char* name, const Stats& stats, int lead) {
  bool pass = true;
  std::printf("%s\n", name);
  std::printf("  lane samples            %lld\n", static_cast<long long>(stats.samples));
  std::printf("  worst position error    %.4f px (x %.4f, y %.4f), bar %.4f: %s\n", stats.error.value,
              stats.error_x.value, stats.error_y.value, position_bar, stats.error.value <= position_bar ? "met" : "MISSED");
  std::printf("    at %s\n", stats.error.where.c_str());
  std::printf("  worst error of x8, y8   %.4f px\n", stats.unrounded.value);
  if (stats.offset_line.value > 0)
    std::printf("  offset line, unrounded  %.4f px from the exact offset\n    at %s\n", stats.offset_line.value,
                stats.offset_line.where.c_str());
  std::printf("  lane 1 row sharing      %.4f px worst, %lld plane samples moved\n", stats.sharing.value,
              static_cast<long long>(stats.sharing_clamps));
  pass = pass && stats.error.value <= position_bar;

  // excursion and required rows
  const int first = static_cast<int>(std::floor(32 + stats.ideal_low));
  const int last = static_cast<int>(std::floor(32 + stats.ideal_high)) + 1;
  std::printf("  row excursion, double   %+.2f to %+.2f rows about v + 32\n", stats.ideal_low, stats.ideal_high);
  std::printf("  row excursion, fixed    %+.2f to %+.2f rows about v + 32\n", stats.fixed_low, stats.fixed_high);
  std::printf("  rows read               v + %d to v + %d\n", first, last);

  // window at the given lead over the lock band
  const auto [below, above] = margins(stats, lead);
  std::printf("  lead %d, n = v + %d to v + %d: %lld strip clamps (%lld, %lld, %lld), %lld image clamps\n", lead,
              lead - 1, lead + 1, static_cast<long long>(sum3(stats.lane_clamps)),
              static_cast<long long>(stats.lane_clamps[0]), static_cast<long long>(stats.lane_clamps[1]),
              static_cast<long long>(stats.lane_clamps[2]), static_cast<long long>(stats.image_clamps));
  std::printf("  window margin           %.2f rows below, %.2f rows above\n", below, above);
  std::printf("  lane 1 column clamps    %lld plane samples\n", static_cast<long long>(stats.column_clamps));
  pass = pass && sum3(stats.lane_clamps) == 0 && stats.image_clamps == 0;

  if (clamps_for_lead(stats, lead) != sum3(stats.plane_clamps)) {
    std::printf("  ERROR row histogram gives %lld plane clamps, direct count %lld\n",
                static_cast<long long>(clamps_for_lead(stats, lead)), static_cast<long long>(sum3(stats.plane_clamps)));
    pass = false;
  }
  std::printf("  lead without clamps     %s\n", range_text(lead_range(stats)).c_str());
  return pass;
}

// one line per offset set
void report_sets(const std::vector<Stats>& list, int lead) {
  for (size_t set = 0; set < list.size(); ++set) {
    const Stats& stats = list[set];
    const auto [below, above] = margins(stats, lead);
    std::printf("  %-27s error %.4f px, rows %+.2f to %+.2f, lead without clamps %s, margin %.2f below, %.2f above\n",
                offset_sets[set].name, stats.error.value, stats.ideal_low, stats.ideal_high,
                range_text(lead_range(stats)).c_str(), below, above);
  }
}

void report_beyond(const char* name, const Stats& stats, int lead) {
  std::printf("  %-28s rows %+.2f to %+.2f, lead %d: %lld of %lld lane samples clamped (n = v + %d, v + %d, v + %d: "
              "%lld, %lld, %lld)\n",
              name, stats.ideal_low, stats.ideal_high, lead, static_cast<long long>(sum3(stats.lane_clamps)),
              static_cast<long long>(3 * stats.samples), lead - 1, lead, lead + 1,
              static_cast<long long>(stats.lane_clamps[0]), static_cast<long long>(stats.lane_clamps[1]),
              static_cast<long long>(stats.lane_clamps[2]));
}

// double-precision corner excursion for one axis at a time
void axis_breakdown(const Rates& limit) {
  const std::vector<Rates> axes{{limit.pitch, 0, 0}, {0, limit.yaw, 0}, {0, 0, limit.roll}};
  const char* names[] = {"pitch", "yaw", "roll"};
  for (int axis = 0; axis < 3; ++axis) {
    double worst = 0;
    for (const Trajectory& t : trajectories(axes[axis], {QuatD()})) {
      const Frame frame = make_frame(t);
      for (int v : {0, panel_rows - 1}) {
        const IdealRow row = ideal_row(frame.ideal, v);
        for (int u : {0, 2 * active_cycles - 1}) worst = std::max(worst, std::fabs(ideal_point(frame.ideal, row, u).y - v - 32));
      }
    }
    std::printf("  %-5s alone             %.2f rows at the corners\n", names[axis], worst);
  }
}

// rate scale at which the double-precision corner rows first leave the window of a lead,
// with the chromatic scale and a vertical offset of either sign in rows
double clamp_onset(const Rates& limit, double chroma, double vertical, int lead) {
  const double lowest = lead + 1 - window_rows - 32;
  const double highest = lead - 1 - 1 - 32;
  auto fits = [&](double scale) {
    const Rates rates{limit.pitch * scale, limit.yaw * scale, limit.roll * scale};
    for (const Trajectory& t : trajectories(rates, {QuatD()})) {
      const Frame frame = make_frame(t);
      for (int v : {0, 1, panel_rows - 2, panel_rows - 1}) {
        const IdealRow row = ideal_row(frame.ideal, v);
        for (int u : {0, 1, 2 * active_cycles - 2, 2 * active_cycles - 1})
          for (double sign : {-1.0, 1.0}) {
            const double y = ideal_point(frame.ideal, row, u, sign * chroma).y - v - 32;
            if (y - vertical < lowest || y + vertical >= highest) return false;
          }
      }
    }
    return true;
  };
  double low = 0.5, high = 4.0;
  for (int step = 0; step < 30; ++step) {
    const double middle = (low + high) / 2;
    (fits(middle) ? low : high) = middle;
  }
  return low;
}

// lens centers and scales that keep every sample within the bar: for each plane scale, the panel
// offset at the farthest row and at the farthest column from the lens center, pixels
struct LensRange {
  double horizontal = 1.90;
  double vertical = 1.25;
};

// LEAD range of the specification with every offset at its limit
constexpr int lead_low = 48;
constexpr int lead_high = 51;

constexpr int last_column = 2 * active_cycles - 1;
constexpr int last_row = panel_rows - 1;
constexpr double product_unit = 4294967296.0;  // 2^20 for the scale times 2^12 for u12.12

// largest distance from the lens center to a panel pixel along one axis, u12.12
int64_t farthest(uint32_t center, int last) {
  return std::max<int64_t>(center, (int64_t{last} << 12) - int64_t{center});
}

double panel_offset(int scale, uint32_t center, int last) {
  return std::abs(scale) * farthest(center, last) / product_unit;
}

bool in_range(const LensRange& range, int scale, uint32_t lens_cx, uint32_t lens_cy) {
  return std::abs(scale) * farthest(lens_cx, last_column) <= range.horizontal * product_unit &&
         std::abs(scale) * farthest(lens_cy, last_row) <= range.vertical * product_unit;
}

// largest scale for which a lens center exists, and the largest for which any center on the panel holds
int largest_scale(const LensRange& range) {
  return static_cast<int>(std::min(std::floor(2 * range.horizontal * 1048576.0 / last_column),
                                   std::floor(2 * range.vertical * 1048576.0 / last_row)));
}

int whole_panel_scale(const LensRange& range) {
  return static_cast<int>(std::min(std::floor(range.horizontal * 1048576.0 / last_column),
                                   std::floor(range.vertical * 1048576.0 / last_row)));
}

struct Corner {
  int scale;
  uint32_t lens_cx;
  uint32_t lens_cy;
};

// lens centers at the corners of the rectangle that a scale allows, within the u12.12 fields
std::vector<Corner> range_corners(const LensRange& range, int scale) {
  auto span = [scale](double limit, int last) {
    const int64_t reach = static_cast<int64_t>(std::floor(limit * product_unit / scale));
    return std::pair<uint32_t, uint32_t>{static_cast<uint32_t>(std::max<int64_t>(0, (int64_t{last} << 12) - reach)),
                                         static_cast<uint32_t>(std::min<int64_t>(0xFFFFFF, reach))};
  };
  const auto [left, right] = span(range.horizontal, last_column);
  const auto [top, bottom] = span(range.vertical, last_row);
  return {{scale, left, top}, {scale, right, top}, {scale, left, bottom}, {scale, right, bottom}};
}

// extremes of the reprojection's derivative over the panel at the limit trajectories
struct Slopes {
  double across_low = 1, across_high = 1;  // dx/du
  double down_low = 1, down_high = 1;      // dy/dv
  double x_by_v = 0, y_by_u = 0;           // |dx/dv|, |dy/du|
};

Slopes reprojection_slopes(const std::vector<Trajectory>& list) {
  Slopes out;
  const double h = 1e-3;
  std::vector<int> rows, columns;
  for (int v = 0; v <= last_row; v += v < 8 || v > last_row - 8 ? 1 : 8) rows.push_back(v);
  for (int u = 0; u <= last_column; u += u < 8 || u > last_column - 8 ? 1 : 8) columns.push_back(u);
  for (const Trajectory& t : list) {
    const Frame frame = make_frame(t);
    for (int v : rows) {
      const IdealRow row = ideal_row(frame.ideal, v);
      IdealRow above = row, below = row;
      above.v = v - h;
      below.v = v + h;
      for (int u : columns) {
        const PointD right = ideal_point(frame.ideal, row, u + h), left = ideal_point(frame.ideal, row, u - h);
        const PointD lower = ideal_point(frame.ideal, below, u), upper = ideal_point(frame.ideal, above, u);
        const double across = (right.x - left.x) / (2 * h), down = (lower.y - upper.y) / (2 * h);
        out.across_low = std::min(out.across_low, across);
        out.across_high = std::max(out.across_high, across);
        out.down_low = std::min(out.down_low, down);
        out.down_high = std::max(out.down_high, down);
        out.x_by_v = std::max(out.x_by_v, std::fabs(lower.x - upper.x) / (2 * h));
        out.y_by_u = std::max(out.y_by_u, std::fabs(right.y - left.y) / (2 * h));
      }
    }
  }
  return out;
}

// every limit trajectory at one corner of the range, with every set of static offsets
bool report_corner(const Corner& corner, const std::vector<Trajectory>& list, int lead, int jobs) {
  ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = corner.scale;
  chroma.blue_scale = -corner.scale;
  chroma.lens_cx = corner.lens_cx;
  chroma.lens_cy = corner.lens_cy;
  const auto begin = std::chrono::steady_clock::now();
  const Result result = run(list, lead, false, jobs, chroma, false);
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

  const Stats& alone = result.upgrade[0];
  const Stats with_static = combined(result.upgrade, 1);
  std::printf(" red %+d, blue %+d, lens center (%.3f, %.3f), 0x%06X 0x%06X: panel offset %.4f x %.4f px, "
              "exact %.4f x %.4f px, %.0f s\n",
              corner.scale, -corner.scale, corner.lens_cx / 4096.0, corner.lens_cy / 4096.0, corner.lens_cx,
              corner.lens_cy, panel_offset(corner.scale, corner.lens_cx, last_column),
              panel_offset(corner.scale, corner.lens_cy, last_row), result.exact_x, result.exact_y, seconds);
  std::printf("  chromatic only          error %.4f px (x %.4f, y %.4f), offset line %.4f px\n    at %s\n",
              alone.error.value, alone.error_x.value, alone.error_y.value, alone.offset_line.value,
              alone.error.where.c_str());
  std::printf("  static offsets at limits error %.4f px (x %.4f, y %.4f), rows %+.2f to %+.2f (fixed)\n",
              with_static.error.value, with_static.error_x.value, with_static.error_y.value, with_static.fixed_low,
              with_static.fixed_high);

  bool pass = result.spare_overflows == 0;
  std::printf("  plane clamps per LEAD  ");
  Stats all = with_static;
  all.merge(alone);
  for (int candidate = lead_low - 1; candidate <= lead_high + 1; ++candidate)
    std::printf(" %d: %lld", candidate, static_cast<long long>(clamps_for_lead(all, candidate)));
  std::printf("\n  lane clamps at LEAD %d  %lld, image clamps %lld, spare values beyond 16 bits %lld\n", lead,
              static_cast<long long>(sum3(all.lane_clamps)), static_cast<long long>(all.image_clamps),
              static_cast<long long>(result.spare_overflows));

  for (size_t set = 0; set < offset_sets.size(); ++set) {
    const Stats& stats = result.upgrade[set];
    const bool accurate = stats.error.value <= position_bar;
    bool resident = stats.image_clamps == 0;
    for (int candidate = lead_low; candidate <= lead_high; ++candidate)
      resident = resident && clamps_for_lead(stats, candidate) == 0;
    const bool consistent = clamps_for_lead(stats, lead) == sum3(stats.plane_clamps);
    if (!accurate || !resident || !consistent)
      std::printf("  FAIL %s: error %.4f px, %s within LEAD %d to %d, %s\n", offset_sets[set].name,
                  stats.error.value, resident ? "no clamps" : "clamps", lead_low, lead_high,
                  consistent ? "histogram agrees" : "histogram disagrees with the direct count");
    pass = pass && accurate && resident && consistent;
  }
  std::printf("  corner %s\n", pass ? "met" : "MISSED");
  return pass;
}

bool report_range(const LensRange& range, const Rates& limit, const std::vector<QuatD>& bases, int lead, int jobs) {
  const std::vector<Trajectory> list = trajectories(limit, bases);
  const Slopes slopes = reprojection_slopes(list);
  const double across = range.horizontal * slopes.across_high + range.vertical * slopes.x_by_v;
  const double down = range.vertical * slopes.down_high + range.horizontal * slopes.y_by_u;
  const int largest = largest_scale(range);
  const int anywhere = whole_panel_scale(range);
  std::printf("lens center and scale range: |scale| x farthest column %.4f px, x farthest row %.4f px\n",
              range.horizontal, range.vertical);
  std::printf("  reprojection slopes     dx/du %.4f to %.4f, dy/dv %.4f to %.4f, |dx/dv| %.4f, |dy/du| %.4f\n",
              slopes.across_low, slopes.across_high, slopes.down_low, slopes.down_high, slopes.x_by_v, slopes.y_by_u);
  std::printf("  exact offset bound      %.4f px across (limit %.2f), %.4f rows down (limit %.2f)\n", across,
              offset_limit_x / 64.0, down, offset_limit_y / 64.0);
  std::printf("  largest scale %d, any lens center on the panel up to %d\n", largest, anywhere);

  bool pass = true;
  for (int scale : {largest, 2048, anywhere})
    for (const Corner& corner : range_corners(range, scale)) {
      if (!in_range(range, corner.scale, corner.lens_cx, corner.lens_cy)) {
        std::printf("  ERROR corner outside its own range\n");
        pass = false;
      }
      pass = report_corner(corner, list, lead, jobs) && pass;
    }
  std::printf("lens range %s\n", pass ? "met" : "MISSED");
  return pass;
}

}  // namespace

int main(int argc, char** argv) {
  int lead = reset_lead;
  int jobs = 1;
  LensRange range;
  bool range_only = false;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "--lead" && i + 1 < argc) {
      lead = std::atoi(argv[++i]);
    } else if (option == "--jobs" && i + 1 < argc) {
      jobs = std::max(1, std::atoi(argv[++i]));
    } else if (option == "--range" && i + 2 < argc) {
      range.horizontal = std::atof(argv[++i]);
      range.vertical = std::atof(argv[++i]);
    } else if (option == "--range-only") {
      range_only = true;
    } else {
      std::fprintf(stderr, "usage: %s [--lead lines] [--jobs threads] [--range across down] [--range-only]\n",
                   argv[0]);
      return 2;
    }
  }
  if (!(range.horizontal > 0 && range.vertical > 0)) {
    std::fprintf(stderr, "range limits must be positive pixels\n");
    return 2;
  }
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  const auto begin = std::chrono::steady_clock::now();

  const Rates limit{40, 80, 30};
  const std::vector<QuatD> bases{QuatD(), axis_angle(0.3, -0.8, 0.5, 0.7)};
  std::printf("limit rates: pitch %.0f, yaw %.0f, roll %.0f degrees/s, prediction error -2, 0, +2 ms\n", limit.pitch,
              limit.yaw, limit.roll);
  std::printf("line time %.4f us, rows 0 to %d, chroma scale %d / 2^20, offset limits %d and %d / 64 px, %d threads\n",
              line_time * 1e6, panel_rows - 1, chroma_scale, offset_limit_x, offset_limit_y, jobs);
  bool release_pass = true;
  bool upgrade_pass = true;
  if (!range_only) {
    axis_breakdown(limit);

    const Result at_limit = run(trajectories(limit, bases), lead, true, jobs);
    release_pass = report("release at the limits", combined(at_limit.release), lead);
    report_sets(at_limit.release, lead);
    upgrade_pass = report("upgrade at the limits", combined(at_limit.upgrade), lead);
    report_sets(at_limit.upgrade, lead);
    std::printf("  spare values beyond 16 bits %lld\n", static_cast<long long>(at_limit.spare_overflows));
    upgrade_pass = upgrade_pass && at_limit.spare_overflows == 0;

    // offsets beyond the vertical limit
    for (const auto& [name, check] : {std::pair{vertical_two.name, &at_limit.vertical_two},
                                      std::pair{vertical_free_name, &at_limit.vertical_free}})
      std::printf("check: %s\n  error %.4f px (x %.4f, y %.4f), rows %+.2f to %+.2f, lead without clamps %s, "
                  "margin %.2f below, %.2f above, %lld strip clamps at lead %d\n",
                  name, check->error.value, check->error_x.value, check->error_y.value, check->ideal_low,
                  check->ideal_high, range_text(lead_range(*check)).c_str(), margins(*check, lead).first,
                  margins(*check, lead).second, static_cast<long long>(sum3(check->lane_clamps)), lead);

    // beyond the coverage limits
    std::printf("beyond the limits\n");
    const std::vector<std::pair<const char*, Rates>> beyond{{"yaw 95 degrees/s", {40, 95, 30}},
                                                            {"1.2 x limit rates", {48, 96, 36}},
                                                            {"1.5 x limit rates", {60, 120, 45}}};
    for (const auto& [name, rates] : beyond) {
      const Result result = run(trajectories(rates, {QuatD()}), lead, false, jobs);
      std::printf(" %s\n", name);
      report_beyond("release, no offsets", result.release[0], lead);
      report_beyond("release, static offsets", combined(result.release, 1), lead);
      report_beyond("upgrade, chromatic only", result.upgrade[0], lead);
      report_beyond("upgrade, chromatic and static", combined(result.upgrade, 1), lead);
    }

    const double ideal_scale = chroma_scale / 1048576.0;
    const double vertical = offset_limit_y / 64.0;
    std::printf(" clamps start at %.3f x limit rates (release, no offsets), %.3f x (vertical offsets at the limit), "
                "%.3f x (chromatic only), from the double corner rows\n",
                clamp_onset(limit, 0.0, 0.0, lead), clamp_onset(limit, 0.0, vertical, lead),
                clamp_onset(limit, ideal_scale, 0.0, lead));
  }

  const bool range_pass = report_range(range, limit, bases, lead, jobs);

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  std::printf("run time %.0f s\n", seconds);
  std::printf("bars at the limits: release %s, upgrade %s, lens range %s\n",
              range_only ? "not run" : release_pass ? "met" : "MISSED",
              range_only ? "not run" : upgrade_pass ? "met" : "MISSED", range_pass ? "met" : "MISSED");
  return release_pass && upgrade_pass && range_pass ? 0 : 1;
}
