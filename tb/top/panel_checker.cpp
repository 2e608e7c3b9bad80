#include <algorithm>
#include <cmath>
#include <cstdio>

#include "harness.h"

namespace tb {

namespace {

// loose: a pattern or black, in either order, while a CONTROL write may be landing
enum PixelClass { exact = 0, either = 1, black = 2, loose = 3 };

constexpr int saturation_counter = int(reg::offset_saturations - reg::strip_clamps);

constexpr int report_limit = 12;

}  // namespace

PanelChecker::PanelChecker(int eye) : eye_(eye) {}

void PanelChecker::load_timing(Time now) {
  Harness& harness = Harness::get();
  bool unsure = false;
  const uint32_t addresses[] = {reg::h_total,  reg::h_active,     reg::h_sync_start, reg::h_sync_end,
                                reg::v_total,  reg::v_active,     reg::v_sync_start, reg::v_sync_end};
  std::array<int, 8> values{};
  for (int index = 0; index < 8; ++index) {
    bool ambiguous = false;
    values[index] = int(harness.mirror.at(addresses[index], now, &ambiguous));
    unsure = unsure || ambiguous;
  }
  if (unsure || values != timing_) {
    timing_ = values;
    resync(now, nullptr);
  }
}

void PanelChecker::resync(Time, const char*) {
  line_locked_ = false;
  frame_locked_ = false;
  in_row_ = false;
  close_frame();
}

bool PanelChecker::in_dont_care(Time when) const {
  for (const auto& [start, end] : dont_care_)
    if (when >= start && when <= end) return true;
  return false;
}

void PanelChecker::error(Time now, const char* text, long long value, long long expected) {
  ++errors_;
  if (errors_ <= report_limit)
    report_error(now, "%s panel: %s (%lld, expected %lld)", eye_name(eye_), text, value, expected);
}

// a broken line or frame is reported once, then the checks wait for the next vertical sync
void PanelChecker::timing_error(Time now, const char* text, long long value, long long expected) {
  error(now, text, value, expected);
  resync(now, nullptr);
}

void PanelChecker::word(Time now, uint64_t word, int clock_slots, Time period, bool valid) {
  Harness& harness = Harness::get();
  const bool ignored = in_dont_care(now) || harness.in_startup(now);
  if (ignored && !ignoring_) {
    if (frame_.index >= 0 && frame_.mode != mode_black) {
      held_ = frame_;
      held_row_ = rows_since_vs_ - 1;
      ignoring_ = true;
      for (const RowProbe& probe : probes_)
        if (probe.when + Time(2 * harness.line_time()) >= frame_.row0 && probe.index > held_row_)
          row_load_count(probe.when, probe.index, probe.n);
    }
    ignoring_ = true;
  }

  if (!valid) {
    if (!ignored && words_decoded > 0) error(now, "panel clock interrupted", 0, 1);
    resync(now, nullptr);
    return;
  }
  ++words_decoded;
  period_ = double(period);

  if (ignored) {
    resync(now, nullptr);
    previous_de_ = (word >> bit_de) & 1;
    previous_hs_ = (word >> bit_hs) & 1;
    previous_vs_ = (word >> bit_vs) & 1;
    ++word_index_;
    return;
  }

  if (clock_slots != clock_slots_expected) error(now, "clock pair pattern", clock_slots, clock_slots_expected);
  if (word & reserved_bits) error(now, "reserved bits set", (long long)(word >> 48), 0);
  const double nominal = 1e12 / panel_clock_hz;
  if (std::fabs(double(period) - nominal) > nominal * 2e-4) error(now, "panel clock period ps", period, Time(nominal));

  // one line past the last timing write, so that its settled value is loaded once
  if (now <= harness.timing_settled() + Time(harness.line_time()) || timing_[0] == 0) load_timing(now);
  const int h_total = timing_[0], h_active = timing_[1], h_sync_start = timing_[2], h_sync_end = timing_[3];
  const int v_total = timing_[4], v_active = timing_[5], v_sync_start = timing_[6], v_sync_end = timing_[7];

  const bool de = (word >> bit_de) & 1;
  const bool hs = (word >> bit_hs) & 1;
  const bool vs = (word >> bit_vs) & 1;
  const int64_t index = word_index_++;

  // horizontal timing
  if (hs && !previous_hs_) {
    if (frame_locked_ && index - last_hs_index_ != h_total)
      timing_error(now, "line length", index - last_hs_index_, h_total);
    line_locked_ = true;
    last_hs_index_ = index;
  }
  if (!hs && previous_hs_ && frame_locked_ && index - last_hs_index_ != h_sync_end - h_sync_start)
    timing_error(now, "hsync width", index - last_hs_index_, h_sync_end - h_sync_start);
  const int h = line_locked_ ? int((index - last_hs_index_ + h_sync_start) % h_total) : -1;

  // vertical timing
  if (vs && !previous_vs_) {
    if (frame_locked_ && h != 0) timing_error(now, "vsync rise at clock", h, 0);
    // a frame that has gone black may be cut short by a relock
    if (frame_locked_ && rows_since_vs_ != v_active &&
        ((frame_.mode == mode_video && !frame_.black_seen) || rows_since_vs_ > v_active))
      timing_error(now, "active rows in frame", rows_since_vs_, v_active);
    close_frame();
    frame_locked_ = line_locked_ && h == 0;
    ignoring_ = false;
    held_ = PanelFrame();
    vs_rise_index_ = index;
    rows_since_vs_ = 0;
    last_vsync_rise_ = now;
    ++vsync_count_;
  }
  if (!vs && previous_vs_ && frame_locked_ && index - vs_rise_index_ != int64_t(v_sync_end - v_sync_start) * h_total)
    timing_error(now, "vsync length in clocks", index - vs_rise_index_, int64_t(v_sync_end - v_sync_start) * h_total);

  // active pixels
  if (de && !previous_de_) {
    if (frame_locked_ && h != 0) timing_error(now, "data enable rise at clock", h, 0);
    in_row_ = true;
    row_first_ = now;
    row_words_ = 0;
    row_pixels_.clear();
    if (frame_locked_ && rows_since_vs_ == 0) {
      const int64_t distance = index - vs_rise_index_;
      if (distance != int64_t(v_total - v_sync_start) * h_total)
        timing_error(now, "vsync to row 0 in clocks", distance, int64_t(v_total - v_sync_start) * h_total);
      else
        new_frame(now, index, h_total, v_total);
    }
  }
  if (in_row_) {
    if (de) {
      if (row_words_ < h_active) {
        row_pixels_.push_back(uint32_t(word & 0xFFFFFF));
        row_pixels_.push_back(uint32_t((word >> 24) & 0xFFFFFF));
      }
      if (++row_words_ > h_active && frame_locked_) {
        timing_error(now, "data enable longer than H_ACTIVE", row_words_, h_active);
        in_row_ = false;
      }
    } else {
      if (frame_locked_ && row_words_ != h_active) timing_error(now, "data enable length", row_words_, h_active);
      in_row_ = false;
      if (frame_locked_) {
        if (rows_since_vs_ < v_active) check_row(rows_since_vs_, row_first_, row_pixels_);
        ++rows_since_vs_;
        if (rows_since_vs_ == v_active) {
          last_active_end_ = now;
          last_active_frame_ = frame_.index;
          finish_model_frame(now);
        }
      } else {
        ++rows_skipped;
      }
    }
  }

  previous_de_ = de;
  previous_hs_ = hs;
  previous_vs_ = vs;
}

void PanelChecker::row_load(Time now, int index, int n) {
  probes_.push_back({now, index, n});
  while (probes_.size() > 96) probes_.pop_front();

  row_load_count(now, index, n);
}

// rows lost to an unchecked window may still have been counted by the clamp counters
void PanelChecker::row_load_count(Time now, int index, int n) {
  if (!ignoring_ || held_.mode == mode_black || held_.candidates.empty() || index <= held_row_) return;
  held_row_ = index;
  Harness& harness = Harness::get();
  const HostFrame* host = harness.hosts[eye_]->frame(held_.host_frame);
  if (!host) return;
  bridge::RenderResult render;
  harness.render_expected(eye_, held_.candidates[0], *host, index, n, now, render);
  strip_high += render.strip_clamps;
  image_high += render.image_clamps;
  saturation_high += render.offset_saturations;
}

void PanelChecker::clear_at(int counter, Time frame_start, int cycle) {
  timed_clears_[counter] = {frame_start, cycle, 0};
  report_note(frame_start, "%s %s cleared in cycle %d of the frame start strobe", eye_name(eye_),
              counter_name(counter), cycle);
}

// a clear timed into a cycle must meet an increment there, or it shows nothing
void PanelChecker::judge_timed_clears(Time now) {
  for (int counter = 0; counter < counter_count; ++counter) {
    const TimedClear& clear = timed_clears_[counter];
    if (clear.frame_start < 0) continue;
    if (clear.met == 0)
      report_error(now, "%s %s clear in cycle %d of the frame start strobe met no increment", eye_name(eye_),
                   counter_name(counter), clear.cycle);
    else
      report_note(now, "%s %s clear in cycle %d met an increment of %d, which is lost", eye_name(eye_),
                  counter_name(counter), clear.cycle, clear.met);
  }
}

// A pixel of row v enters the transmitter 2 + v lines and 34 cycles after
// the frame start strobe, one cycle before it leaves the bridge, and its
// sample is counted in that cycle, so a clear in it loses the increment.
bool PanelChecker::cleared_after(int counter, int v, int cycle) const {
  const TimedClear& clear = timed_clears_[counter];
  if (clear.frame_start < 0 || std::llabs(clear.frame_start - frame_.frame_start) > Time(period_ / 2)) return true;
  return (2 + v) * timing_[0] + 34 + cycle > clear.cycle;
}

void PanelChecker::frame_start(Time now) {
  frame_starts_.push_back(now);
  if (last_vsync_rise_ >= 0 && now > last_vsync_rise_ && double(now - last_vsync_rise_) < 40 * Harness::get().line_time())
    vsync_lag_ = now - last_vsync_rise_;
}

Time PanelChecker::row0_time(int frame) const {
  return frame >= 0 && frame < int(row0_times_.size()) ? row0_times_[frame] : -1;
}

Time PanelChecker::frame_start_time(int count) const {
  return count >= 0 && count < int(frame_starts_.size()) ? frame_starts_[count] : -1;
}

// a row 0 overlapping a hard outage is never taken, one near a recovery may be
int PanelChecker::row0_mode(const HostFrame& frame) const {
  if (frame.row0_end < 0) return mode_black;
  const Harness& harness = Harness::get();
  const Time settle = Time(harness.line_time());
  int mode = mode_video;
  for (const Disturbance& disturbance : harness.hosts[eye_]->disturbances()) {
    if (disturbance.start > frame.row0_end) continue;
    const Time hard_end = disturbance.hard_end < 0 ? disturbance.start : disturbance.hard_end;
    if (hard_end >= frame.row0_start) return mode_black;
    if (disturbance.clear >= frame.row0_start - settle) mode = mode_maybe;
  }
  return mode;
}

const RowProbe* PanelChecker::probe_for(int v, Time first) const {
  const double line = Harness::get().line_time();
  const RowProbe* probe = nullptr;
  for (const RowProbe& candidate : probes_)
    if (candidate.index == v && candidate.when <= first && double(first - candidate.when) < 3 * line) probe = &candidate;
  return probe;
}

void PanelChecker::new_frame(Time now, int64_t index, int h_total, int v_total) {
  Harness& harness = Harness::get();
  const double line = harness.line_time();
  const int lead = harness.lead(eye_);
  const bool previous_video = last_frame_video_;
  const int64_t previous_index = last_row0_index_;

  close_frame();
  frame_ = PanelFrame();
  frame_.index = frame_count_++;
  frame_.row0 = now;
  row0_times_.push_back(now);
  last_row0_index_ = index;

  // the host frame whose row 0 set this frame's lock
  const HostFrame* host = harness.hosts[eye_]->latest_row0_before(now - Time((lead - 1.5) * line));
  if (host && double(now - host->row0_end) <= (lead + 1.5) * line) {
    frame_.host_frame = host->number;
    frame_.mode = row0_mode(*host);
  }

  // lines since the previous row 0, one line either way while locked, unless
  // a fault after the previous row 0 has made the eye relock
  if (previous_index >= 0) {
    const int64_t lines = (index - previous_index) / h_total;
    const Time previous_row0 = row0_times_.size() >= 2 ? row0_times_[row0_times_.size() - 2] : -1;
    bool relocked = false;
    for (const Disturbance& disturbance : harness.hosts[eye_]->disturbances())
      if (disturbance.start > previous_row0 && disturbance.start < now) relocked = true;
    if (previous_video && frame_.mode == mode_video && !relocked && std::abs(int(lines) - v_total) > 1)
      error(now, "locked frame length in lines", lines, v_total);
  }

  // the frame start copy that the frame runs on, of the panel test registers too
  int count = -1;
  for (int start = 0; start < int(frame_starts_.size()); ++start)
    if (frame_starts_[start] <= now) count = start;
  if (count >= 0 && count < int(harness.pattern_copies[eye_].size()) &&
      !harness.pix_reset_between(frame_starts_[count], now)) {
    const PatternCopy& copy = harness.pattern_copies[eye_][count];
    frame_.pattern = copy.pattern;
    frame_.pattern_color = copy.color;
    frame_.lens_column = bridge::lens_pixel(copy.lens_cx);
    frame_.lens_line = bridge::lens_pixel(copy.lens_cy);
  }

  static const char* modes[] = {"black", "video or black", "video"};
  char pattern[64] = "";
  if (frame_.pattern)
    std::snprintf(pattern, sizeof pattern, ", pattern %d color 0x%06X lens %d %d", frame_.pattern,
                  frame_.pattern_color, frame_.lens_column, frame_.lens_line);
  if (frame_.host_frame >= 0)
    report_note(now, "%s frame %d: %s, host frame %d, row 0 %.2f lines after host row 0%s", eye_name(eye_),
                frame_.index, modes[frame_.mode], frame_.host_frame, double(now - host->row0_end) / line, pattern);
  else
    report_note(now, "%s frame %d: black, no host row 0 in the lock band%s", eye_name(eye_), frame_.index, pattern);
  if (frame_.mode == mode_black) return;
  if (frame_.mode == mode_video) ++video_frames;
  else ++maybe_frames;

  if (count < 0 || count >= int(harness.frame_candidates[eye_].size())) {
    error(now, "no frame start before row 0", count, 0);
    frame_.mode = mode_black;
    return;
  }
  frame_.frame_start = frame_starts_[count];
  frame_.candidates = harness.frame_candidates[eye_][count];
  for (FrameParams& candidate : frame_.candidates) candidate.params.render = host->render;
  frame_.alive.assign(frame_.candidates.size(), true);
}

void PanelChecker::close_frame() {
  if (frame_.index < 0) return;
  Harness& harness = Harness::get();
  for (size_t index = 0; index < frame_.candidates.size(); ++index)
    if (!frame_.alive[index]) harness.kill_branch(eye_, frame_.candidates[index].branch);
  last_frame_video_ = frame_.mode == mode_video && !frame_.black_seen;
  frame_.index = -1;
}

int PanelChecker::classify(Time when, Time* transition) const {
  if (frame_.mode == mode_black) return black;
  const Harness& harness = Harness::get();
  const HostFrame* host = harness.hosts[eye_]->frame(frame_.host_frame);
  const double line = harness.line_time();
  int result = frame_.mode == mode_video ? exact : either;
  for (const Disturbance& disturbance : harness.hosts[eye_]->disturbances()) {
    if (!host || disturbance.start <= host->row0_end || disturbance.start > when) continue;
    if (double(when) > double(disturbance.loss) + 2 * line) return black;
    result = either;
    if (transition) *transition = std::max(*transition, disturbance.loss + Time(2 * line));
  }
  return result;
}

void PanelChecker::check_row(int v, Time first, const std::vector<uint32_t>& pixels) {
  Harness& harness = Harness::get();
  const int cycles = int(pixels.size() / 2);
  const bool pattern = frame_.pattern != 0;

  // Video classes, and in a pattern mode the CONTROL gate, which shows the
  // pattern on a disabled eye and on an enabled one only while it is up.
  std::vector<uint8_t> classes(cycles);
  std::vector<uint8_t> enabled(cycles, 1);  // 0 disabled, 1 enabled, 2 a write may be landing
  bool compare = false, all_exact = true, need_video = !pattern;
  Time transition = -1;
  for (int cycle = 0; cycle < cycles; ++cycle) {
    const Time when = first + Time(cycle * period_);
    int cls = classify(when, &transition);
    if (pattern) {
      const int state = harness.enable_state(eye_, when);
      enabled[cycle] = uint8_t(state < 0 ? 2 : state);
      if (state == 0) {
        cls = exact;
      } else {
        need_video = need_video || cls != black;
        if (state < 0 && cls != exact) cls = loose;
      }
    }
    classes[cycle] = uint8_t(cls);
    compare = compare || cls != black;
    all_exact = all_exact && cls == exact && enabled[cycle] == 1;
  }
  if (transition >= 0) frame_.transition_end = std::max(frame_.transition_end, transition);

  if (!compare) {
    int wrong = 0, column = -1;
    for (int index = 0; index < int(pixels.size()); ++index)
      if (pixels[index] != 0 && wrong++ == 0) column = index;
    if (wrong) {
      error(first, "row not black, row", v, 0);
      if (errors_ <= report_limit)
        report_note(first, "%s row %d: %d pixels not black, first at column %d (0x%06X)", eye_name(eye_), v, wrong,
                    column, pixels[column]);
    }
    ++rows_black;
    record_row(v, classes, nullptr);
    if (frame_.mode == mode_black)
      harness.led_expect(eye_, first, first + Time(cycles * period_), false, "black frame");
    return;
  }

  // the pattern that the frame's copy selects
  std::vector<uint32_t> pattern_pixels;
  if (pattern) {
    pattern_pixels.resize(pixels.size());
    for (int column = 0; column < int(pixels.size()); ++column)
      pattern_pixels[column] = bridge::pattern_pixel(frame_.pattern, frame_.pattern_color, frame_.lens_column,
                                                     frame_.lens_line, column, v);
  }

  // a disabled eye shows the pattern whatever its link does
  if (!need_video) {
    std::vector<uint32_t> expected = pattern_pixels;
    harness.apply_flips(eye_, frame_.index, v, expected);
    int mismatches = 0, first_column = -1;
    for (int column = 0; column < int(pixels.size()); ++column) {
      const int cls = classes[column / 2];
      const uint32_t actual = pixels[column];
      const bool good = cls == black ? actual == 0 : cls == exact ? actual == expected[column]
                                                                 : actual == expected[column] || actual == 0;
      if (!good && mismatches++ == 0) first_column = column;
    }
    record_row(v, classes, &pattern_pixels);
    ++rows_pattern;
    if (mismatches) {
      ++errors_;
      ++rows_failed;
      if (errors_ <= report_limit)
        report_error(first, "%s pattern mismatch frame %d row %d column %d: 0x%06X, expected 0x%06X, %d of %d pixels "
                     "wrong, pattern %d",
                     eye_name(eye_), frame_.index, v, first_column, pixels[first_column], expected[first_column],
                     mismatches, int(pixels.size()), frame_.pattern);
    } else {
      for (uint32_t value : pattern_pixels)
        if (value) frame_.pattern_shown = true;
    }
    return;
  }

  // n of the row, from the row start probe
  const RowProbe* probe = probe_for(v, first);
  if (!probe) {
    frame_.predicted = false;
    error(first, "no row start probe for row", v, 0);
    return;
  }
  const int n = probe->n;
  const int lead = harness.lead(eye_);
  const HostLink& hostlink = *harness.hosts[eye_];
  const HostFrame* host = hostlink.frame(frame_.host_frame);
  if (!host) {
    frame_.predicted = false;
    error(first, "host frame no longer held", frame_.host_frame, 0);
    return;
  }
  if (all_exact && !relax_lead && (n < v + lead - 1 || n > v + lead + 1)) error(first, "row n outside lock band", n, v + lead);
  const int sent = hostlink.rows_complete(host->number, probe->when);
  if (all_exact && (n > sent || n < sent - 1)) error(first, "row n against rows sent", n, sent);

  // compare against every pose candidate still alive, or against the
  // pattern, which replaces the video of an up eye
  struct Outcome {
    int mismatches = 0;
    int column = -1;
    uint32_t expected = 0, actual = 0;
    bool black_seen = false;
    bool video_all = false;
    Time black_time = -1;
    bridge::RenderResult render;
    std::vector<uint32_t> target;
  };
  std::vector<Outcome> outcomes(frame_.candidates.size());
  int best = -1;
  for (size_t index = 0; index < frame_.candidates.size(); ++index) {
    if (!frame_.alive[index]) continue;
    Outcome& outcome = outcomes[index];
    harness.render_expected(eye_, frame_.candidates[index], *host, v, n, first, outcome.render);
    if (int(outcome.render.pixels.size()) != int(pixels.size())) {
      frame_.predicted = false;
      error(first, "model row width", int(outcome.render.pixels.size()), int(pixels.size()));
      return;
    }
    outcome.target = pattern ? pattern_pixels : outcome.render.pixels;
    std::vector<uint32_t> expected = outcome.target;
    harness.apply_flips(eye_, frame_.index, v, expected);
    bool black_seen = frame_.black_seen;
    outcome.video_all = true;
    for (int column = 0; column < int(pixels.size()); ++column) {
      const int cls = classes[column / 2];
      const uint32_t actual = pixels[column];
      if (actual != expected[column] || cls == black) outcome.video_all = false;
      bool good;
      if (cls == black) good = actual == 0;
      else if (cls == exact) good = actual == expected[column];
      else if (cls == loose) good = actual == expected[column] || actual == 0;
      else if (black_seen) good = actual == 0;
      else {
        good = actual == expected[column] || actual == 0;
        if (actual == 0 && expected[column] != 0) {
          black_seen = true;
          outcome.black_time = first + Time((column / 2) * period_);
        }
      }
      if (!good && outcome.mismatches++ == 0) {
        outcome.column = column;
        outcome.expected = cls == black || (cls == either && black_seen) ? 0 : expected[column];
        outcome.actual = actual;
      }
    }
    outcome.black_seen = black_seen;
    if (outcome.mismatches == 0 && best < 0) best = int(index);
  }

  if (best >= 0) {
    for (size_t index = 0; index < outcomes.size(); ++index)
      if (frame_.alive[index] && outcomes[index].mismatches) frame_.alive[index] = false;
  } else {
    for (size_t index = 0; index < outcomes.size(); ++index)
      if (frame_.alive[index]) {
        best = int(index);
        break;
      }
    if (best < 0) {
      frame_.predicted = false;
      error(first, "no pose candidate left for row", v, 0);
      return;
    }
    const Outcome& outcome = outcomes[best];
    ++errors_;
    ++rows_failed;
    if (errors_ <= report_limit)
      report_error(first,
                   "%s %s mismatch frame %d row %d column %d: 0x%06X, expected 0x%06X, %d of %d pixels wrong, "
                   "n %d, host frame %d, pose tag %u",
                   eye_name(eye_), pattern ? "pattern" : "pixel", frame_.index, v, outcome.column, outcome.actual,
                   outcome.expected, outcome.mismatches, int(pixels.size()), n, host->number,
                   frame_.candidates[best].tag);
  }

  const Outcome& chosen = outcomes[best];
  record_row(v, classes, &chosen.target);
  if (pattern) {
    ++rows_pattern;
    if (chosen.mismatches == 0)
      for (int column = 0; column < int(pixels.size()); ++column)
        if (pixels[column] != 0 && classes[column / 2] != black) frame_.pattern_shown = true;
  }
  if (chosen.black_seen && !frame_.black_seen) {
    frame_.black_seen = true;
    frame_.black_time = chosen.black_time;
    report_note(chosen.black_time, "%s panel black from frame %d row %d", eye_name(eye_), frame_.index, v);
  }

  // A frame whose row 0 went out as video started in the up state. A
  // pattern row tells an up eye from a down one only where the pattern is
  // not black, so there only a row surely up counts for sure.
  if (v == 0 && chosen.mismatches == 0) {
    bool eligible = !pattern;
    for (int cycle = 0; cycle < cycles; ++cycle)
      if (enabled[cycle] != 0 && classes[cycle] != black) eligible = true;
    const bool shown = pattern ? all_exact : chosen.video_all;
    if (shown) {
      ++frames_shown_low;
      shown_hosts.insert(host->number);
    }
    if (shown || (!all_exact && eligible)) ++frames_shown_high;
  }

  // The clamp counters count the lane samples of the pixels sent while the
  // eye is up, as video or as the pattern that replaces it. Video turns
  // black at most once in a row, and a cycle whose expected pixels are both
  // black could be either. A disabled eye counts nothing.
  if (chosen.mismatches == 0) {
    const std::vector<uint32_t>& expected = chosen.target;
    int video_end = 0, black_start = cycles;
    for (int cycle = 0; cycle < cycles; ++cycle) {
      bool video = false, blank = classes[cycle] == black;
      for (int column = 2 * cycle; column < 2 * cycle + 2; ++column) {
        video = video || (pixels[column] != 0 && pixels[column] == expected[column]);
        blank = blank || (pixels[column] == 0 && expected[column] != 0);
      }
      if (video) video_end = cycle + 1;
      if (blank && black_start == cycles) black_start = cycle;
    }
    for (int column = 0; column < 2 * black_start; ++column) {
      const int cycle = column / 2;
      if (enabled[cycle] == 0) continue;
      const bool sure = column < 2 * video_end && enabled[cycle] == 1;
      const uint8_t flags = chosen.render.flags[column];
      const bool strip = flags & bridge::flag_strip && cleared_after(0, v, cycle);
      const bool image = flags & bridge::flag_image && cleared_after(1, v, cycle);
      const bool saturated = flags & bridge::flag_saturation && cleared_after(saturation_counter, v, cycle);
      if (sure)
        for (int counter : {0, 1, saturation_counter}) {
          TimedClear& clear = timed_clears_[counter];
          const uint8_t flag = counter == 0 ? bridge::flag_strip : counter == 1 ? bridge::flag_image
                                                                                 : bridge::flag_saturation;
          if (clear.frame_start >= 0 && std::llabs(clear.frame_start - frame_.frame_start) <= Time(period_ / 2) &&
              (2 + v) * timing_[0] + 34 + cycle == clear.cycle && (flags & flag))
            ++clear.met;
        }
      strip_high += strip;
      image_high += image;
      saturation_high += saturated;
      if (sure) {
        strip_low += strip;
        image_low += image;
        saturation_low += saturated;
      }
    }
  } else {
    strip_high += chosen.render.strip_clamps;
    image_high += chosen.render.image_clamps;
    saturation_high += chosen.render.offset_saturations;
  }
  // the eye is up and its receiver too while a row goes out as video, the
  // state leading the pixels by the pipeline
  if (all_exact && chosen.mismatches == 0 && (chosen.video_all || pattern)) {
    const Time end = first + Time((cycles - 100) * period_);
    harness.led_expect(eye_, first, end, true, "video row");
    harness.led_expect(2 + eye_, first, end, true, "video row");
  }

  if (all_exact && chosen.mismatches == 0) ++rows_exact;
  else if (chosen.mismatches == 0) ++rows_mixed;
}

// The words of a row as the model predicts them, black where the eye must
// be black. A row with a cycle left open leaves the frame's signature open.
void PanelChecker::record_row(int v, const std::vector<uint8_t>& classes, const std::vector<uint32_t>* expected) {
  if (!frame_.predicted) return;
  if (v != frame_.rows_predicted) {
    frame_.predicted = false;
    return;
  }
  for (int cycle = 0; cycle < int(classes.size()); ++cycle) {
    uint64_t word = 0;
    if (classes[cycle] == exact && expected)
      word = uint64_t((*expected)[2 * cycle]) | (uint64_t((*expected)[2 * cycle + 1]) << 24);
    else if (classes[cycle] != black) {
      frame_.predicted = false;
      frame_.words.clear();
      return;
    }
    frame_.words.push_back(word);
  }
  ++frame_.rows_predicted;
}

// a frame whose rows 0 to V_ACTIVE - 1 were all decoded, for the signature checks
void PanelChecker::finish_model_frame(Time now) {
  if (frame_.index < 0) return;
  ModelFrame model;
  model.frame = frame_.index;
  model.end = now;
  model.pattern = frame_.pattern;
  model.mode = frame_.mode;
  model.predicted = frame_.predicted && frame_.rows_predicted == timing_[5];
  if (model.predicted) model.signature = bridge::frame_signature(frame_.words);
  if (model.predicted && frame_.pattern && frame_.pattern_shown) ++pattern_frames;
  model_frames.push_back(model);
  frame_.words.clear();
  frame_.words.shrink_to_fit();
  frame_.predicted = false;
}

}  // namespace tb
