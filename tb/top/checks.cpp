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
  const bool probes = event_probe_ || !mailboxes_[eye].empty() || !count_history_[eye].empty();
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

const char* counter_name(int index) {
  static const char* names[counter_count] = {"STRIP_CLAMPS",    "IMAGE_CLAMPS",   "CRC_ERRORS",     "SEQUENCE_ERRORS",
                                             "ALIGN_LOSSES",    "WATCHDOG_TRIPS", "SCHEDULE_MISSES", "LINK_DOWNS",
                                             "FRAMES_SHOWN",    "RECEIVER_DOWNS", "OFFSET_SATURATIONS"};
  return index >= 0 && index < counter_count ? names[index] : "counter";
}

void Harness::judge_counters(int eye, Time now) {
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
  low[10] = panel.saturation_low;
  high[10] = panel.saturation_high;

  for (int index = 0; index < counter_count; ++index) {
    const uint32_t address = reg::eye_base(eye) + reg::strip_clamps + uint32_t(index);
    const int64_t value = index < int(read_values_.size()) ? int64_t(read_values_[index]) : -1;
    const int64_t planted = plants.counters.count({eye, address}) ? 1 : 0;
    const bool state_counter = index == 5 || index == 6 || index == 7;
    if (state_counter && !judged) {
      report_error(now, "%s %s = %lld cannot be judged without the mailbox and count probes", eye_name(eye),
                   counter_name(index), (long long)value);
      continue;
    }
    if (value < low[index] + planted || value > high[index] + planted)
      report_error(now, "%s %s = %lld, expected %lld to %lld", eye_name(eye), counter_name(index), (long long)value,
                   (long long)(low[index] + planted), (long long)(high[index] + planted));
    else
      report_note(now, "%s %s = %lld, expected %lld to %lld", eye_name(eye), counter_name(index), (long long)value,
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

// field status

// a word is sampled 2 to 4 cycles after the last address bit, or after the first bit of the word before it
void Harness::read_window(int word, Time& early, Time& late) const {
  const size_t byte = word == 0 ? 1 : size_t(3 + 4 * (word - 1));
  Time rise = byte < transfer_.rises.size() ? transfer_.rises[byte] : 0;
  if (word > 0) rise -= 14 * spi_half_;
  early = rise + 2 * pix_period;
  late = rise + 4 * pix_period;
}

namespace {

// registers of the value rules, the eye's LEAD and CONTROL last
uint32_t rule_address(int eye, int index) {
  static const uint32_t globals[6] = {reg::h_total,    reg::v_total,    reg::v_active,
                                      reg::v_sync_start, reg::v_sync_end, reg::host_rows};
  if (index == 6) return reg::eye_base(eye) + reg::lead;
  return index == 7 ? reg::control : globals[index];
}

}  // namespace

// bits 5:0 of an eye's PARAM_STATUS (Display bridge specification, Value rules)
uint32_t Harness::rule_bits(const std::array<uint32_t, 8>& values) const {
  const int64_t h_total = values[0], v_total = values[1], v_active = values[2], v_sync_start = values[3];
  const int64_t v_sync_end = values[4], host_rows = values[5], lead_lines = values[6];
  uint32_t bits = 0;
  if (lead_lines < 48 || lead_lines > 51) bits |= 1;
  if (v_active + lead_lines + 1 >= host_rows) bits |= 2;
  if (v_active > v_total - lead_lines + 1) bits |= 4;
  if (v_sync_start < v_total - lead_lines + 1) bits |= 8;
  if (h_total < 360) bits |= 16;
  if (v_sync_end <= v_sync_start) bits |= 32;
  return bits;
}

// Every combination of the values that the registers may hold in a span,
// as enabled (bit 8) and rule bits. Live bits follow a write within 4
// cycles of its strobe, and the enable is given as long.
std::set<uint32_t> Harness::live_rules(int eye, Time from, Time to) const {
  const Time delay = 4 * pix_period;
  std::array<std::vector<uint32_t>, 8> choices;
  for (int index = 0; index < 8; ++index) {
    const uint32_t address = rule_address(eye, index);
    const std::set<uint32_t> values = mirror.between(address, from, to, delay);
    choices[index].assign(values.begin(), values.end());
  }
  std::set<uint32_t> result;
  std::array<size_t, 8> pick{};
  for (int combinations = 0; combinations < 1 << 14; ++combinations) {
    std::array<uint32_t, 8> values{};
    for (int index = 0; index < 8; ++index) values[index] = choices[index][pick[index]];
    result.insert(rule_bits(values) | (((values[7] >> eye) & 1) << 8));
    int index = 0;
    while (index < 8 && ++pick[index] == choices[index].size()) pick[index++] = 0;
    if (index == 8) break;
  }
  return result;
}

// PARAM_STATUS of an eye as a read between early and late may find it
std::set<uint32_t> Harness::expected_param_status(int eye, Time early, Time late) const {
  std::set<uint32_t> live;
  for (uint32_t value : live_rules(eye, early, late)) live.insert(value & 0x3F);

  // The sticky bit is set in a cycle in which the eye is enabled with a rule
  // broken, after the last write to the register or reset. A write in the
  // sampling window may clear it or not.
  std::pair<Time, Time> clear{-1, -1};
  bool clear_open = false;
  for (const auto& [start, end] : status_clears_[eye]) {
    if (end + pix_period <= early) clear = {start, end};
    else if (start <= late) clear_open = true;
  }
  const Time from = clear.first < 0 ? 0 : clear.first - pix_period;
  std::vector<Time> edges{from, late};
  if (clear.second >= 0) edges.push_back(clear.second);
  for (int index = 0; index < 8; ++index) mirror.write_edges(rule_address(eye, index), from, 4 * pix_period, edges);
  std::sort(edges.begin(), edges.end());
  edges.erase(std::unique(edges.begin(), edges.end()), edges.end());

  bool sure = false, possible = false;
  for (size_t index = 0; index + 1 < edges.size(); ++index) {
    const Time start = edges[index], end = edges[index + 1];
    if (start < from || end > late || end <= start) continue;
    bool all = true, any = false;
    for (uint32_t value : live_rules(eye, start + 1, end - 1)) {
      const bool broken = (value & 0x100) && (value & 0x3F);
      all = all && broken;
      any = any || broken;
    }
    possible = possible || any;
    const Time after = std::max(start, clear.second);
    if (all && std::min(end, early - pix_period) - after >= pix_period) sure = true;
  }
  if (clear_open) sure = false;

  std::set<uint32_t> result;
  for (uint32_t bits : live) {
    if (possible) result.insert(bits | 0x100);
    if (!sure) result.insert(bits);
  }
  return result;
}

bool Harness::judge_param_status(int eye, uint32_t value, Time early, Time late, Time now) {
  std::set<uint32_t> expected;
  if (eye < 0) {
    // G0 and G1 in bits 0 and 1, the eye's bits 4 and 5
    for (uint32_t value : live_rules(0, early, late)) expected.insert((value >> 4) & 3);
  } else {
    expected = expected_param_status(eye, early, late);
  }
  std::set<uint32_t> planted;
  for (uint32_t bits : expected) {
    uint32_t flipped = bits;
    for (const auto& [owner, bit] : plants.param_status)
      if (owner == eye) flipped ^= 1u << bit;
    planted.insert(flipped);
  }
  std::string list;
  for (uint32_t bits : planted) {
    char text[16];
    std::snprintf(text, sizeof text, "%s0x%03X", list.empty() ? "" : " or ", bits);
    list += text;
  }
  const std::string name = eye < 0 ? "global PARAM_STATUS" : std::string(eye_name(eye)) + " PARAM_STATUS";
  if (!planted.count(value)) {
    report_error(now, "%s = 0x%03X, expected %s", name.c_str(), value, list.c_str());
    return false;
  }
  report_note(now, "%s = 0x%03X, expected %s", name.c_str(), value, list.c_str());
  return true;
}

// row setup answers, from the request and record probes

void Harness::setup_request(int eye, Time now, int row) {
  last_edge_ = now;
  setup_requests_[eye].push_back({now, row});
}

// A record answers the earliest waiting request of its eye and every later
// one up to the request for its row, because a request that comes while the
// eye's earlier one waits for its grant replaces its row.
void Harness::setup_record(int eye, Time now, int row) {
  last_edge_ = now;
  std::deque<SetupRequest>& waiting = setup_requests_[eye];
  SetupLedger& ledger = setup_ledger_[eye];
  int match = -1;
  for (int index = 0; index < int(waiting.size()); ++index)
    if (waiting[index].when < now - pix_period / 2 && waiting[index].row == row) match = index;
  if (match < 0) {
    if (ledger.unmatched++ == 0) ledger.first_unmatched = {now, eye, row, 0};
    return;
  }
  const Time first = waiting.front().when;
  waiting.erase(waiting.begin(), waiting.begin() + match + 1);
  const int64_t cycles = std::llround(double(now - first) / double(pix_period));
  const SetupRecord record{now, eye, row, int(std::min<int64_t>(cycles, setup_full_scale))};
  setup_records_.push_back(record);
  ++ledger.records;
  if (record.answer > ledger.longest.answer) ledger.longest = record;

  // the bound holds while H_TOTAL is 360 or more, through the whole wait
  bool rule_held = true;
  for (uint32_t h_total : mirror.between(reg::h_total, first - setup_full_scale * pix_period, now, 4 * pix_period))
    rule_held = rule_held && h_total >= 360;
  if (!rule_held) return;
  ++ledger.judged;
  if (cycles > plants.setup_bound) {
    if (ledger.over++ == 0 || record.answer > ledger.worst_over.answer) ledger.worst_over = record;
  }
}

// SETUP_WORST as a read sampling at a time finds it. A record in the cycle
// of a clearing write is lost, unless record_wins asks for the other outcome.
int64_t Harness::setup_worst_at(Time sample, bool record_wins) const {
  Time clear = -1;
  for (Time when : setup_clears_)
    if (when < sample && when > clear) clear = when;
  const Time after = clear < 0 ? -1 : clear + (record_wins ? -pix_period / 2 : pix_period / 2);
  int64_t worst = 0;
  for (const SetupRecord& record : setup_records_)
    if (record.when > after && record.when < sample) worst = std::max<int64_t>(worst, record.answer);
  return worst;
}

bool Harness::judge_setup_worst(uint32_t value, Time early, Time late, Time now) {
  const int64_t planted = plants.setup_worst ? 1 : 0;
  int64_t low = 0, high = 0;
  if (setup_probe_) {
    // sampling times at the ends of the window and on each side of every event inside it
    std::vector<Time> samples{early, late};
    for (const SetupRecord& record : setup_records_)
      if (record.when >= early - pix_period && record.when <= late + pix_period)
        for (Time side : {record.when - 1, record.when + 1}) samples.push_back(side);
    for (Time when : setup_clears_)
      if (when >= early - pix_period && when <= late + pix_period)
        for (Time side : {when - 1, when + 1}) samples.push_back(side);
    low = std::numeric_limits<int64_t>::max();
    for (Time sample : samples) {
      if (sample < early || sample > late) continue;
      const int64_t worst = setup_worst_at(sample, false);
      low = std::min(low, worst);
      high = std::max(high, worst);
    }

    // a clear timed into a record's cycle must change what this read shows
    Time clear = -1;
    for (Time when : setup_clears_)
      if (when < early && when > clear) clear = when;
    if (timed_record_ >= 0 && clear >= 0 && std::llabs(clear - timed_record_) <= pix_period / 2) {
      const int64_t other = setup_worst_at(early, true);
      if (other >= low && other <= high)
        report_error(now, "SETUP_WORST read cannot tell a lost record from a kept one (%lld either way)",
                     (long long)other);
      else
        report_note(now, "SETUP_WORST would read %lld had the record won over the clear", (long long)other);
      timed_record_ = -1;
    }
  } else {
    // Without the probes only the bound is known, and at least one record
    // must have come when the last clear is more than two lines back.
    std::pair<Time, Time> clear{0, 0};
    for (const auto& [start, end] : setup_writes_)
      if (start <= late) clear = {start, end};
    for (uint32_t h_total : mirror.between(reg::h_total, clear.first, late, 4 * pix_period))
      if (h_total < 360) {
        report_error(now, "SETUP_WORST = %u cannot be judged without the row setup probes while H_TOTAL is %u",
                     value, h_total);
        return false;
      }
    low = double(early - clear.second) > 2 * line_time() ? 1 : 0;
    high = plants.setup_bound;
  }
  if (int64_t(value) < low + planted || int64_t(value) > high + planted) {
    report_error(now, "SETUP_WORST = %u, expected %lld to %lld%s", value, (long long)(low + planted),
                 (long long)(high + planted), setup_probe_ ? "" : " without the row setup probes");
    return false;
  }
  report_note(now, "SETUP_WORST = %u, expected %lld to %lld%s", value, (long long)low, (long long)high,
              setup_probe_ ? "" : " without the row setup probes");
  return true;
}

void Harness::judge_setup(Time now) {
  if (!setup_probe_) {
    report_note(now, "row setup answers not measured, the build has no row setup probes");
    return;
  }
  for (int eye = 0; eye < eyes; ++eye) {
    const SetupLedger& ledger = setup_ledger_[eye];
    report_note(now, "%s row setup: %lld records, %lld judged against %d cycles, longest %d cycles for row %d at %.3f us",
                eye_name(eye), (long long)ledger.records, (long long)ledger.judged, plants.setup_bound,
                ledger.longest.answer, ledger.longest.row, double(ledger.longest.when) / microsecond);
    if (ledger.records == 0) report_error(now, "%s row setup: no record seen", eye_name(eye));
    if (ledger.over)
      report_error(ledger.worst_over.when,
                   "%s row setup answered %lld of %lld requests in more than %d cycles while H_TOTAL was 360 or more, "
                   "the longest %d cycles for row %d",
                   eye_name(eye), (long long)ledger.over, (long long)ledger.judged, plants.setup_bound,
                   ledger.worst_over.answer, ledger.worst_over.row);
    if (ledger.unmatched)
      report_error(ledger.first_unmatched.when,
                   "%s row setup record of row %d answers no waiting request of its eye (%lld such records)",
                   eye_name(eye), ledger.first_unmatched.row, (long long)ledger.unmatched);
    int64_t late_requests = 0;
    for (const SetupRequest& request : setup_requests_[eye])
      if (now - request.when > 2 * setup_full_scale * pix_period && late_requests++ == 0)
        report_error(request.when, "%s row setup request for row %d was never answered", eye_name(eye), request.row);
  }
}

// a write timed into the cycle of a record must have its strobe there
void Harness::judge_record_write(const TimedWrite& timed, Time now) {
  const std::string name = reg::name_of(timed.address);
  if (timed.last_rise < 0 || timed.landed < 0) {
    report_error(now, "timed write to %s: %s", name.c_str(),
                 timed.last_rise < 0 ? "never sent" : "the register write probe never saw its strobe");
    return;
  }
  const SetupRecord* met = nullptr;
  for (const SetupRecord& record : setup_records_)
    if (record.eye == timed.eye && std::llabs(record.when - timed.landed) <= pix_period / 2) met = &record;
  if (!met) {
    report_error(now, "timed write to %s: its strobe at %.3f us met no %s row setup record", name.c_str(),
                 double(timed.landed) / microsecond, eye_name(timed.eye));
    return;
  }
  report_note(now, "timed write to %s: write strobe in the cycle of the %s record of row %d (%d cycles)",
              name.c_str(), eye_name(timed.eye), met->row, met->answer);
}

}  // namespace tb
