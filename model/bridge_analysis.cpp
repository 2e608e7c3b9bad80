#include "bridge_model.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <string>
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

constexpr int histogram_offset = 256;
constexpr int histogram_size = 768;

struct Worst {
  double value = 0;
  std::string where;

  void take(double candidate, const char* plane, const Trajectory& t, int v, int u) {
    if (candidate <= value) return;
    value = candidate;
    char text[160];
    std::snprintf(text, sizeof text, "%s plane, rates %+.0f %+.0f %+.0f, error %+.0f ms, row %d, column %d", plane,
                  t.rates.pitch, t.rates.yaw, t.rates.roll, t.prediction_error * 1e3, v, u);
    where = text;
  }
};

struct Stats {
  int64_t samples = 0;
  Worst error;
  Worst error_x;
  Worst error_y;
  Worst lane0_error;
  Worst unrounded;
  Worst sharing;
  Worst chroma_scaling;
  Worst chroma_weighted;
  int64_t sharing_clamps = 0;
  double ideal_low = std::numeric_limits<double>::infinity();
  double ideal_high = -std::numeric_limits<double>::infinity();
  double fixed_low = std::numeric_limits<double>::infinity();
  double fixed_high = -std::numeric_limits<double>::infinity();
  std::vector<int64_t> histogram = std::vector<int64_t>(histogram_size, 0);
  std::vector<int64_t> column_histogram = std::vector<int64_t>(histogram_size, 0);
  int64_t column_clamps = 0;
  int64_t image_clamps = 0;
  int64_t direct_clamps[3] = {0, 0, 0};  // n = v + lead - 1, v + lead, v + lead + 1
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

// one plane of one cycle: both lanes against their ideal positions
void account(Stats& stats, const char* plane, const Trajectory& t, int v, int k, const Position& lane0,
             const Position& lane1, const PointD& ideal0, const PointD& ideal1, int lead) {
  stats.samples += 2;

  // positions used at the nominal n
  const LanePair pair = edge_handle(lane0, lane1, v + lead, host_rows);
  const double x0 = (64.0 * pair.lane0.xi + pair.lane0.fx) / 64;
  const double y0 = (64.0 * pair.lane0.yi + pair.lane0.fy) / 64;
  const double x1 = (64.0 * pair.lane1.xi + pair.lane1.fx) / 64;
  const double y1 = (64.0 * pair.lane1.yi + pair.lane1.fy) / 64;
  stats.error.take(std::hypot(x0 - ideal0.x, y0 - ideal0.y), plane, t, v, 2 * k);
  stats.error.take(std::hypot(x1 - ideal1.x, y1 - ideal1.y), plane, t, v, 2 * k + 1);
  stats.error_x.take(std::max(std::fabs(x0 - ideal0.x), std::fabs(x1 - ideal1.x)), plane, t, v, 2 * k);
  stats.error_y.take(std::max(std::fabs(y0 - ideal0.y), std::fabs(y1 - ideal1.y)), plane, t, v, 2 * k);
  stats.lane0_error.take(std::hypot(x0 - ideal0.x, y0 - ideal0.y), plane, t, v, 2 * k);
  stats.unrounded.take(std::hypot(lane0.x8 / 256.0 - ideal0.x, lane0.y8 / 256.0 - ideal0.y), plane, t, v, 2 * k);
  stats.unrounded.take(std::hypot(lane1.x8 / 256.0 - ideal1.x, lane1.y8 / 256.0 - ideal1.y), plane, t, v, 2 * k + 1);
  const double share = std::fabs(y1 - lane1.y6 / 64.0);
  stats.sharing.take(share, plane, t, v, 2 * k + 1);
  stats.sharing_clamps += share > 0;
  const bool column_clamp = pair.lane1.xi != lane1_column(lane1.x6) || pair.lane1.fx != lane1_fraction(lane1.x6);
  stats.column_clamps += column_clamp;
  stats.image_clamps += pair.lane0.image_flag + pair.lane1.image_flag;

  // rows read, relative to v + 32
  for (const PointD& ideal : {ideal0, ideal1}) {
    stats.ideal_low = std::min(stats.ideal_low, ideal.y - v - 32);
    stats.ideal_high = std::max(stats.ideal_high, ideal.y - v - 32);
  }
  stats.fixed_low = std::min(stats.fixed_low, lane0.y6 / 64.0 - v - 32);
  stats.fixed_high = std::max(stats.fixed_high, lane0.y6 / 64.0 - v - 32);
  ++stats.histogram[image_row(lane0.y6) - v + histogram_offset];
  stats.column_histogram[image_row(lane0.y6) - v + histogram_offset] += column_clamp;

  // strip flags over the lock band
  stats.direct_clamps[1] += pair.lane0.strip_flag + pair.lane1.strip_flag;
  for (int side : {0, 2}) {
    const LanePair other = edge_handle(lane0, lane1, v + lead - 1 + side, host_rows);
    stats.direct_clamps[side] += other.lane0.strip_flag + other.lane1.strip_flag;
  }
}

struct Result {
  Stats release;
  Stats upgrade;
};

void run(Result& result, const std::vector<Trajectory>& list, int lead) {
  for (const Trajectory& trajectory : list) {
    const Frame frame = make_frame(trajectory);
    const EyeFrameParams& params = frame.params;
    const double ideal_scale = chroma_scale / 1048576.0;
    for (int v = 0; v < panel_rows; ++v) {
      const RowSetupDetail detail = row_setup_detail(params, frame.reciprocals, v);
      const Position center = lens_center(detail, params);
      const IdealRow row = ideal_row(frame.ideal, v);
      IdealRow center_row = row;
      center_row.v = frame.ideal.pcy;
      const PointD ideal_center = ideal_point(frame.ideal, center_row, frame.ideal.pcx);
      for (int k = 0; k < active_cycles; ++k) {
        const Position green0 = reproject(detail.record, 0, k, params.source_cx, params.source_cy);
        const Position green1 = reproject(detail.record, 1, k, params.source_cx, params.source_cy);
        const PointD ideal0 = ideal_point(frame.ideal, row, 2 * k);
        const PointD ideal1 = ideal_point(frame.ideal, row, 2 * k + 1);
        account(result.release, "green", trajectory, v, k, green0, green1, ideal0, ideal1, lead);
        account(result.upgrade, "green", trajectory, v, k, green0, green1, ideal0, ideal1, lead);

        // red outwards, blue inwards
        for (int sign : {1, -1}) {
          const char* plane = sign > 0 ? "red" : "blue";
          const Position plane0 = chroma_position(green0, center, sign * chroma_scale);
          const Position plane1 = chroma_position(green1, center, sign * chroma_scale);
          const PointD shifted0 = ideal_point(frame.ideal, row, 2 * k, sign * ideal_scale);
          const PointD shifted1 = ideal_point(frame.ideal, row, 2 * k + 1, sign * ideal_scale);
          account(result.upgrade, plane, trajectory, v, k, plane0, plane1, shifted0, shifted1, lead);

          // scaling in the source about the lens center against scaling on the panel
          const double scale = sign * ideal_scale;
          const PointD scaled{ideal0.x + scale * (ideal0.x - ideal_center.x), ideal0.y + scale * (ideal0.y - ideal_center.y)};
          result.upgrade.chroma_scaling.take(std::hypot(scaled.x - shifted0.x, scaled.y - shifted0.y), plane, trajectory,
                                             v, 2 * k);

          // the same with the scale weighted by Wc / W
          const double ru = (2 * k - frame.ideal.pcx) / frame.ideal.fx;
          const double rv = (v - frame.ideal.pcy) / frame.ideal.fy;
          const double weight = row.m[8] / (row.m[6] * ru + row.m[7] * rv + row.m[8]);
          const PointD weighted{ideal0.x + weight * scale * (ideal0.x - ideal_center.x),
                                ideal0.y + weight * scale * (ideal0.y - ideal_center.y)};
          result.upgrade.chroma_weighted.take(std::hypot(weighted.x - shifted0.x, weighted.y - shifted0.y), plane,
                                              trajectory, v, 2 * k);
        }
      }
    }
  }
}

// strip flags over the lock band for a lead, from the row histogram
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

bool report(const char* name, const Stats& stats, int lead) {
  bool pass = true;
  std::printf("%s\n", name);
  std::printf("  samples                 %lld\n", static_cast<long long>(stats.samples));
  std::printf("  worst position error    %.4f px (x %.4f, y %.4f), bar %.4f: %s\n", stats.error.value,
              stats.error_x.value, stats.error_y.value, position_bar, stats.error.value <= position_bar ? "met" : "MISSED");
  std::printf("    at %s\n", stats.error.where.c_str());
  std::printf("  worst lane 0 error      %.4f px\n", stats.lane0_error.value);
  std::printf("  worst error of x8, y8   %.4f px\n", stats.unrounded.value);
  std::printf("  lane 1 row sharing      %.4f px worst, %lld samples moved\n", stats.sharing.value,
              static_cast<long long>(stats.sharing_clamps));
  if (stats.chroma_scaling.value > 0)
    std::printf("  source-side chroma scale %.4f px from panel-side scaling, %.4f px weighted by Wc / W, in double\n",
                stats.chroma_scaling.value, stats.chroma_weighted.value);
  pass = pass && stats.error.value <= position_bar;

  // excursion and required rows
  const int first = static_cast<int>(std::floor(32 + stats.ideal_low));
  const int last = static_cast<int>(std::floor(32 + stats.ideal_high)) + 1;
  std::printf("  row excursion, double   %+.2f to %+.2f rows about v + 32\n", stats.ideal_low, stats.ideal_high);
  std::printf("  row excursion, fixed    %+.2f to %+.2f rows about v + 32\n", stats.fixed_low, stats.fixed_high);
  std::printf("  rows read               v + %d to v + %d\n", first, last);

  // window at the given lead over the lock band
  const int64_t direct = stats.direct_clamps[0] + stats.direct_clamps[1] + stats.direct_clamps[2];
  const double below = 32 + stats.fixed_low - (lead + 1 - window_rows);
  const double above = (lead - 1 - 1) - (32 + stats.fixed_high);
  std::printf("  lead %d, n = v + %d to v + %d: %lld strip clamps (%lld, %lld, %lld), %lld image clamps\n", lead,
              lead - 1, lead + 1, static_cast<long long>(direct), static_cast<long long>(stats.direct_clamps[0]),
              static_cast<long long>(stats.direct_clamps[1]), static_cast<long long>(stats.direct_clamps[2]),
              static_cast<long long>(stats.image_clamps));
  std::printf("  window margin           %.2f rows below, %.2f rows above\n", below, above);
  std::printf("  lane 1 column clamps    %lld\n", static_cast<long long>(stats.column_clamps));

  pass = pass && direct == 0 && stats.image_clamps == 0;

  if (clamps_for_lead(stats, lead) != direct) {
    std::printf("  ERROR row histogram gives %lld clamps\n", static_cast<long long>(clamps_for_lead(stats, lead)));
    pass = false;
  }

  int low = -1, high = -1;
  for (int candidate = window_rows; candidate < 100; ++candidate)
    if (clamps_for_lead(stats, candidate) == 0) {
      if (low < 0) low = candidate;
      high = candidate;
    }
  if (low < 0)
    std::printf("  lead without clamps     none\n");
  else
    std::printf("  lead without clamps     %d to %d\n", low, high);
  return pass;
}

void report_beyond(const char* name, const Stats& stats, int lead) {
  const int64_t direct = stats.direct_clamps[0] + stats.direct_clamps[1] + stats.direct_clamps[2];
  std::printf("  %-9s rows %+.2f to %+.2f, lead %d: %lld of %lld samples clamped (n = v + %d, v + %d, v + %d: %lld, "
              "%lld, %lld)\n",
              name, stats.ideal_low, stats.ideal_high, lead, static_cast<long long>(direct),
              static_cast<long long>(3 * stats.samples), lead - 1, lead, lead + 1,
              static_cast<long long>(stats.direct_clamps[0]), static_cast<long long>(stats.direct_clamps[1]),
              static_cast<long long>(stats.direct_clamps[2]));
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

// rate scale at which the double-precision corner rows first leave the window of a lead
double clamp_onset(const Rates& limit, double chroma, int lead) {
  const double lowest = lead + 1 - window_rows - 32;
  const double highest = lead - 1 - 1 - 32;
  auto fits = [&](double scale) {
    const Rates rates{limit.pitch * scale, limit.yaw * scale, limit.roll * scale};
    for (const Trajectory& t : trajectories(rates, {QuatD()})) {
      const Frame frame = make_frame(t);
      for (int v : {0, 1, panel_rows - 2, panel_rows - 1}) {
        const IdealRow row = ideal_row(frame.ideal, v);
        for (int u : {0, 1, 2 * active_cycles - 2, 2 * active_cycles - 1})
          for (double scale_sign : {-1.0, 1.0}) {
            const double y = ideal_point(frame.ideal, row, u, scale_sign * chroma).y - v - 32;
            if (y < lowest || y >= highest) return false;
          }
      }
    }
    return true;
  };
  double low = 1.0, high = 4.0;
  for (int step = 0; step < 30; ++step) {
    const double middle = (low + high) / 2;
    (fits(middle) ? low : high) = middle;
  }
  return low;
}

}  // namespace

int main(int argc, char** argv) {
  int lead = reset_lead;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "--lead" && i + 1 < argc) {
      lead = std::atoi(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: %s [--lead lines]\n", argv[0]);
      return 2;
    }
  }
  const auto begin = std::chrono::steady_clock::now();

  const Rates limit{40, 80, 30};
  const std::vector<QuatD> bases{QuatD(), axis_angle(0.3, -0.8, 0.5, 0.7)};
  std::printf("limit rates: pitch %.0f, yaw %.0f, roll %.0f degrees/s, prediction error -2, 0, +2 ms\n", limit.pitch,
              limit.yaw, limit.roll);
  std::printf("line time %.4f us, rows 0 to %d, chroma scale %d / 2^20\n", line_time * 1e6, panel_rows - 1,
              chroma_scale);
  axis_breakdown(limit);

  Result at_limit;
  run(at_limit, trajectories(limit, bases), lead);
  const bool release_pass = report("release at the limits", at_limit.release, lead);
  const bool upgrade_pass = report("upgrade at the limits", at_limit.upgrade, lead);

  // beyond the coverage limits
  std::printf("beyond the limits\n");
  const std::vector<std::pair<const char*, Rates>> beyond{{"yaw 95 degrees/s", {40, 95, 30}},
                                                          {"1.2 x limit rates", {48, 96, 36}},
                                                          {"1.5 x limit rates", {60, 120, 45}}};
  for (const auto& [name, rates] : beyond) {
    Result result;
    run(result, trajectories(rates, {QuatD()}), lead);
    std::printf(" %s\n", name);
    report_beyond("release", result.release, lead);
    report_beyond("upgrade", result.upgrade, lead);
  }

  std::printf(" clamps start at %.3f x limit rates (release), %.3f x (upgrade), from the double corner rows\n",
              clamp_onset(limit, 0.0, lead), clamp_onset(limit, chroma_scale / 1048576.0, lead));

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  std::printf("run time %.0f s\n", seconds);
  std::printf("bars at the limits: release %s, upgrade %s\n", release_pass ? "met" : "MISSED",
              upgrade_pass ? "met" : "MISSED");
  return release_pass && upgrade_pass ? 0 : 1;
}
