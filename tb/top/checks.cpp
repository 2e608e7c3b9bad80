#include <algorithm>
#include <cmath>

#include "harness.h"

namespace tb {

namespace {

const char* led_names[4] = {"left up", "right up", "left receiver up", "right receiver up"};

enum FaultKind { fault_receiver, fault_event, fault_watchdog, fault_schedule, fault_disable };

struct EyeEvent {
  Time when = 0;
  int kind = 0;  // below
  int v = 0;
  int n = 0;
  int fault = 0;
};

enum EventKind { event_reset, event_mailbox, event_row, event_count, event_fault };

}  // namespace

Time Harness::last_pix_reset(Time when) const {
  Time last = -1;
  for (const auto& [start, end] : pix_resets_)
    if (start <= when) last = start;
  return last;
}

// Tap t delays the data by t steps, so the ECLK edge samples the bit whose
// edge came (skew + t * step) mod bit earlier, and the sample is random within
// the cell's window of an edge. A run of good taps on one bit counts when it
// neither starts at tap 0 nor reaches tap 127, and the widest run wins.
void Harness::expected_window(int eye, int pair, int& centre, int& width) const {
  const HostLink& host = *hosts[eye];
  const double bit = 1e12 / (host_clock_hz * (1 + host.drift().base_ppm * 1e-6)) / 7;
  const double skew = double(host.skew(pair) - host.skew(8));
  int best_start = -1, best_width = 0, run_start = -1;
  double run_position = 0;
  bool run_bounded = false;
  for (int tap = 0; tap < delay_taps; ++tap) {
    const double phase = -(skew + delay_step_ps * tap);
    const double position = std::floor(phase / bit);
    const double since = phase - bit * position;
    const bool pass = since >= sampling_window_ps && since <= bit - sampling_window_ps;
    if (pass && run_start >= 0 && position == run_position) continue;
    if (run_start >= 0 && run_bounded && tap - run_start > best_width) {
      best_start = run_start;
      best_width = tap - run_start;
    }
    run_start = pass ? tap : -1;
    run_position = position;
    run_bounded = tap != 0;
  }
  width = best_width;
  centre = best_width > 0 ? best_start + (best_width - 1) / 2 : -1;
}

// led windows

void Harness::led_expect(int bit, Time start, Time end, bool value, const char* reason) {
  if (loopback || end <= start) return;
  led_expects_.push_back({bit, start, end, value != (plants.led_bit == bit), reason});
}

void Harness::check_leds(Time now) {
  if (loopback) return;

  // the eye and receiver states that the host's outages and the enables imply
  for (int eye = 0; eye < eyes; ++eye)
    for (const Disturbance& disturbance : hosts[eye]->disturbances()) {
      const Time hard_end = disturbance.hard_end < 0 ? disturbance.start : std::min(disturbance.hard_end, now);
      const Time settled = disturbance.start + 2 * microsecond;
      if (disturbance.what == "link pulled" || disturbance.what == "forwarded clock stopped" ||
          disturbance.what == "receiver reset" || disturbance.what == "eye search")
        led_expect(2 + eye, settled, hard_end, false, disturbance.what.c_str());
      if (disturbance.what == "disabled") led_expect(eye, settled, hard_end, false, "eye disabled");
    }

  // pin level at a time, from the recorded changes
  auto level = [&](int bit, Time when) {
    int value = 0;
    for (const auto& [time, pins] : led_changes_) {
      if (time > when) break;
      value = (pins >> bit) & 1;
    }
    return value;
  };
  std::array<int, 4> failed{}, checked{};
  std::array<Time, 4> first_failure{};
  std::array<std::string, 4> first_reason;
  for (const LedExpect& expect : led_expects_) {
    bool good = level(expect.bit, expect.start) == int(expect.value);
    for (const auto& [time, pins] : led_changes_)
      if (time > expect.start && time <= expect.end && ((pins >> expect.bit) & 1) != int(expect.value)) good = false;
    ++checked[expect.bit];
    if (!good && failed[expect.bit]++ == 0) {
      first_failure[expect.bit] = expect.start;
      first_reason[expect.bit] = expect.reason;
    }
  }
  for (int bit = 0; bit < 4; ++bit) {
    report_note(now, "led[%d] (%s) checked in %d windows", bit, led_names[bit], checked[bit]);
    if (failed[bit])
      report_error(first_failure[bit], "led[%d] (%s) wrong in %d of %d windows, first in a window of %s", bit,
                   led_names[bit], failed[bit], checked[bit], first_reason[bit].c_str());
  }
  if (checked[0] + checked[1] == 0 && (expect_video_[0] > 0 || expect_video_[1] > 0))
    report_error(now, "the led outputs were never checked");
}

// eye state from the mailbox, row and count probes and the faults that the
// host's rows imply (Display bridge specification, Eye state)
void Harness::expected_faults(int eye, std::array<int64_t, counter_count>& low,
                              std::array<int64_t, counter_count>& high, bool& judged) {
  const Time window = 40 * pix_period;
  const Time margin = 400 * nanosecond;
  std::vector<EyeEvent> events;

  for (const auto& [start, end] : pix_resets_) events.push_back({start, event_reset});
  for (const MailboxProbe& mailbox : mailboxes_[eye]) events.push_back({mailbox.when, event_mailbox});
  for (const RowProbe& probe : row_history_[eye]) events.push_back({probe.when, event_row, probe.index, probe.n});
  for (Time when : count_history_[eye]) events.push_back({when, event_count});
  // an alignment loss also takes the receiver down, which stands for both
  for (const CounterEvent& counted : hosts[eye]->ledger().events) {
    const uint32_t offset = reg::strip_clamps + uint32_t(counted.counter);
    if (offset == reg::receiver_downs)
      events.push_back({counted.when + margin / 2, event_fault, 0, 0, fault_receiver});
    else if (offset == reg::crc_errors || offset == reg::sequence_errors)
      events.push_back({counted.when + margin / 2, event_fault, 0, 0, fault_event});
  }
  for (const Disturbance& disturbance : hosts[eye]->disturbances())
    if (disturbance.what == "disabled") events.push_back({disturbance.loss, event_fault, 0, 0, fault_disable});
  std::stable_sort(events.begin(), events.end(), [](const EyeEvent& a, const EyeEvent& b) { return a.when < b.when; });

  // without the mailbox and count probes only a case without faults is judged
  const bool probes = !mailboxes_[eye].empty() || !count_history_[eye].empty();
  bool faults = false;
  for (const EyeEvent& event : events)
    if (event.kind == event_fault) faults = true;
  judged = probes || !faults;
  if (!probes) return;

  enum { down, armed, up };
  int state = down;
  Time idle_start = 0;
  Time taken = -1;
  int rows = 0;
  Time down_at = -millisecond * 1000;
  int down_kind = -1;

  auto counted = [&](uint32_t offset, Time when, bool sure) {
    const int index = int(offset - reg::strip_clamps);
    if (when < counter_cleared_[eye][index]) return;
    ++high[index];
    if (sure) ++low[index];
  };
  auto fault_at = [&](Time when, int kind) {
    const uint32_t offset = kind == fault_watchdog ? reg::watchdog_trips : reg::schedule_misses;
    const bool timed = kind == fault_watchdog || kind == fault_schedule;
    if (state == down) {
      // a fault close to the one that took the eye down may have come first
      if (timed && when - down_at <= window + margin && down_kind != kind) counted(offset, when, false);
      return;
    }
    counted(reg::link_downs, when, true);
    if (timed) counted(offset, when, true);
    state = down;
    down_at = when;
    down_kind = kind;
  };

  for (size_t index = 0; index < events.size(); ++index) {
    const EyeEvent& event = events[index];

    // The row watchdog, while the eye is not down. The idle count is zero
    // after the edge of a count change or a mailbox and trips in the cycle
    // in which it reaches the limit, which ends limit + 1 cycles later.
    if (state != down) {
      const bool frame_done = rows >= int(mirror.at(reg::host_rows, event.when));
      const Time limit = Time(mirror.at(frame_done ? reg::watchdog_frame : reg::watchdog_row, event.when));
      const Time trip = idle_start + (limit + 1) * pix_period;
      if (trip <= event.when + pix_period / 2) fault_at(trip, fault_watchdog);
    }

    switch (event.kind) {
      case event_reset:
        state = down;
        rows = 0;
        break;
      case event_mailbox: {
        // a mailbox in the cycle of a fault still arms the eye
        if (state == down || event.when - down_at <= pix_period) state = armed;
        idle_start = event.when;
        taken = event.when;
        rows = 0;
        // a count that arrived just before the mailbox is already the frame's row 0
        for (Time when : count_history_[eye])
          if (when <= event.when && event.when - when <= 4 * pix_period) rows = 1;
        break;
      }
      case event_count:
        if (taken >= 0 && event.when > taken) ++rows;
        idle_start = event.when;
        break;
      case event_row: {
        const int lead_lines = int(mirror.at(reg::eye_base(eye) + reg::lead, event.when));
        const bool short_rows = event.n + 1 < event.v + lead_lines;
        const bool long_rows = event.n > event.v + lead_lines + 1;
        const bool checked = state == up || (state == armed && event.v == 0);
        if ((short_rows || long_rows) && checked) {
          // a receiver fault just before the row may have taken the eye down first
          bool racing = false;
          for (size_t later = index + 1; later < events.size() && events[later].when <= event.when + margin; ++later)
            if (events[later].kind == event_fault && events[later].fault != fault_disable) racing = true;
          if (racing) {
            counted(reg::schedule_misses, event.when, false);
            counted(reg::link_downs, event.when, true);
            state = down;
            down_at = event.when;
            down_kind = fault_schedule;
          } else {
            fault_at(event.when, fault_schedule);
          }
        } else if (event.v == 0 && state != down) {
          state = up;
        }
        break;
      }
      case event_fault:
        if (state == down && down_kind == fault_schedule && event.when - down_at <= margin &&
            event.fault != fault_disable) {
          // the fault may have been the first after all, which changes only the schedule count
          break;
        }
        fault_at(event.when, event.fault);
        break;
      default:
        break;
    }
  }
}

void Harness::judge_counters(int eye, Time now) {
  static const char* names[counter_count] = {"STRIP_CLAMPS",  "IMAGE_CLAMPS",    "CRC_ERRORS", "SEQUENCE_ERRORS",
                                             "ALIGN_LOSSES",  "WATCHDOG_TRIPS",  "SCHEDULE_MISSES",
                                             "LINK_DOWNS",    "FRAMES_SHOWN",    "RECEIVER_DOWNS"};
  const PanelChecker& panel = *panels[eye];
  std::array<int64_t, counter_count> low{}, high{};

  low[0] = panel.strip_low;
  high[0] = panel.strip_high;
  low[1] = panel.image_low;
  high[1] = panel.image_high;

  // counts that the host's rows imply, from each counter's clear
  for (const CounterEvent& counted : hosts[eye]->ledger().events) {
    if (counted.when < counter_cleared_[eye][counted.counter]) continue;
    ++high[counted.counter];
    if (counted.sure) ++low[counted.counter];
  }

  bool judged = true;
  std::array<int64_t, counter_count> state_low{}, state_high{};
  expected_faults(eye, state_low, state_high, judged);
  for (uint32_t offset : {reg::watchdog_trips, reg::schedule_misses, reg::link_downs}) {
    const int index = int(offset - reg::strip_clamps);
    low[index] = state_low[index];
    high[index] = state_high[index];
  }
  low[8] = panel.frames_shown_low;
  high[8] = panel.frames_shown_high;

  for (int index = 0; index < counter_count; ++index) {
    const uint32_t address = reg::eye_base(eye) + reg::strip_clamps + uint32_t(index);
    const int64_t value = index < int(read_values_.size()) ? int64_t(read_values_[index]) : -1;
    const int64_t planted = plants.counters.count({eye, address}) ? 1 : 0;
    const bool state_counter = index == 5 || index == 6 || index == 7;
    if (state_counter && !judged) {
      report_error(now, "%s %s = %lld cannot be judged without the mailbox and count probes", eye_name(eye),
                   names[index], (long long)value);
      continue;
    }
    if (value < low[index] + planted || value > high[index] + planted)
      report_error(now, "%s %s = %lld, expected %lld to %lld", eye_name(eye), names[index], (long long)value,
                   (long long)(low[index] + planted), (long long)(high[index] + planted));
    else
      report_note(now, "%s %s = %lld, expected %lld to %lld", eye_name(eye), names[index], (long long)value,
                  (long long)low[index], (long long)high[index]);
  }
}

// POSE_STATUS, POSE_FRAME and FRAME_COUNT against the frame starts and the pose histories
void Harness::judge_frame_registers(int eye, Time now) {
  const PanelChecker& panel = *panels[eye];
  const Time sample = transfer_sample_;
  const Time reset = last_pix_reset(sample);
  Time reset_end = -1;
  for (const auto& [start, end] : pix_resets_)
    if (start == reset) reset_end = end;

  // frame starts since the reset, the copy counting on the edge after the strobe
  int64_t before_reset = 0, sure = 0, possible = 0;
  for (int index = 0; index < panel.frame_starts(); ++index) {
    const Time strobe = panel.frame_start_time(index);
    if (strobe <= reset_end) {
      ++before_reset;
      continue;
    }
    const Time copy = strobe + pix_period;
    if (copy + 6 * pix_period < sample) ++sure;
    else if (copy - 6 * pix_period < sample) ++possible;
  }

  const uint32_t status = read_values_.size() > 0 ? read_values_[0] : 0xDEADBEEF;
  const int64_t pose_frame = read_values_.size() > 1 ? int64_t(read_values_[1]) : -1;
  const int64_t frame_count = read_values_.size() > 2 ? int64_t(read_values_[2]) : -1;

  const int64_t count_plant = plants.frame_count[eye] ? 1 : 0;
  if (frame_count < sure + count_plant || frame_count > sure + possible + count_plant)
    report_error(now, "%s FRAME_COUNT = %lld, expected %lld to %lld frame starts since the pix_clk reset",
                 eye_name(eye), (long long)frame_count, (long long)(sure + count_plant),
                 (long long)(sure + possible + count_plant));
  else
    report_note(now, "%s FRAME_COUNT = %lld, expected %lld to %lld", eye_name(eye), (long long)frame_count,
                (long long)sure, (long long)(sure + possible));

  // every pose history still alive gives one answer
  bool matched = false;
  std::string expected;
  for (const PoseBranch& branch : branches[eye]) {
    int64_t frame = 0;
    int latest = -1;
    for (const auto& [commit, count] : branch.taken_at)
      if (count >= before_reset && count > latest) latest = count;
    if (latest >= 0) frame = latest - before_reset + 1;
    frame += plants.pose_frame[eye] ? 1 : 0;

    bool pending = branch.pending;
    bool pending_unsure = false;
    for (const CommitRecord& commit : commits) {
      if (commit.eye != eye || commit.processed || commit.early > sample) continue;
      if (commit.late <= sample) pending = true;
      else pending_unsure = true;
    }
    const uint32_t tag = latest >= 0 ? branch.active_tag : 0;
    const bool status_good = (status & 0xFFFF) == tag && (pending_unsure || ((status >> 16) & 1) == uint32_t(pending));
    char text[96];
    std::snprintf(text, sizeof text, " %lld with tag %u%s", (long long)frame, tag, pending ? " pending" : "");
    expected += text;
    if (pose_frame == frame && status_good && (status >> 17) == 0) matched = true;
  }
  if (!matched)
    report_error(now, "%s POSE_FRAME = %lld and POSE_STATUS = 0x%08X, expected frame%s", eye_name(eye),
                 (long long)pose_frame, status, expected.c_str());
  else
    report_note(now, "%s POSE_FRAME = %lld, POSE_STATUS = 0x%08X, expected frame%s", eye_name(eye),
                (long long)pose_frame, status, expected.c_str());
}

}  // namespace tb
