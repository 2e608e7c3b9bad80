#include "harness.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <limits>
#include <sstream>

namespace tb {

namespace {

int errors = 0;
int printed_errors = 0;
constexpr int printed_error_limit = 60;
constexpr Time forever = std::numeric_limits<Time>::max() / 4;
constexpr double pi = 3.14159265358979323846;

void print_time(Time now) { std::printf("%10.3f us  ", double(now) / microsecond); }

// left rows that must start in the same pix_clk cycle as the same right row
int together_expected = 0;

}  // namespace

const char* eye_name(int eye) { return eye == 0 ? "left" : "right"; }

void report_error(Time now, const char* format, ...) {
  ++errors;
  if (++printed_errors > printed_error_limit) return;
  print_time(now);
  std::printf("ERROR ");
  va_list arguments;
  va_start(arguments, format);
  std::vprintf(format, arguments);
  va_end(arguments);
  std::printf("\n");
  std::fflush(stdout);
}

void report_note(Time now, const char* format, ...) {
  print_time(now);
  va_list arguments;
  va_start(arguments, format);
  std::vprintf(format, arguments);
  va_end(arguments);
  std::printf("\n");
  std::fflush(stdout);
}

int error_count() { return errors; }

std::vector<std::string> split_words(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream stream(line.substr(0, line.find('#')));
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

Harness& Harness::get() {
  static Harness harness;
  return harness;
}

// case file

namespace {

bool parse_number(const std::string& text, double& value) {
  char* end = nullptr;
  if (text.rfind("0x", 0) == 0 || text.rfind("-0x", 0) == 0) value = double(std::strtoll(text.c_str(), &end, 16));
  else value = std::strtod(text.c_str(), &end);
  return end && *end == '\0' && !text.empty();
}

bool parse_time(const std::string& number, const std::string& unit, Time& value) {
  double amount = 0;
  if (!parse_number(number, amount)) return false;
  const std::map<std::string, double> units{{"ps", 1}, {"ns", 1e3}, {"us", 1e6}, {"ms", 1e9}};
  auto found = units.find(unit);
  if (found == units.end()) return false;
  value = Time(std::llround(amount * found->second));
  return true;
}

int parse_eye(const std::string& text) {
  if (text == "left") return 0;
  if (text == "right") return 1;
  return -1;
}

bridge::QuatD turn(double pitch, double yaw, double roll, double seconds) {
  const double x = pitch * pi / 180, y = yaw * pi / 180, z = roll * pi / 180;
  const double speed = std::sqrt(x * x + y * y + z * z);
  if (speed == 0) return bridge::QuatD();
  const double half = speed * seconds / 2;
  const double s = std::sin(half) / speed;
  return {std::cos(half), x * s, y * s, z * s};
}

// quaternion forms: identity, axis X Y Z DEGREES, raw W X Y Z, turn PITCH YAW ROLL MS
bool parse_quat(const std::vector<std::string>& words, size_t& at, bridge::Quat& out) {
  if (at >= words.size()) return false;
  const std::string form = words[at++];
  std::vector<double> values;
  const size_t count = form == "identity" ? 0 : 4;
  for (size_t index = 0; index < count; ++index) {
    double value = 0;
    if (at >= words.size() || !parse_number(words[at++], value)) return false;
    values.push_back(value);
  }
  if (form == "identity") {
    out = bridge::Quat();
  } else if (form == "raw") {
    out = {int32_t(int64_t(values[0])), int32_t(int64_t(values[1])), int32_t(int64_t(values[2])),
           int32_t(int64_t(values[3]))};
  } else if (form == "axis") {
    const double norm = std::sqrt(values[0] * values[0] + values[1] * values[1] + values[2] * values[2]);
    if (norm == 0) return false;
    const double half = values[3] * pi / 360;
    out = bridge::quantize({std::cos(half), values[0] / norm * std::sin(half), values[1] / norm * std::sin(half),
                            values[2] / norm * std::sin(half)});
  } else if (form == "turn") {
    out = bridge::quantize(turn(values[0], values[1], values[2], values[3] * 1e-3));
  } else {
    return false;
  }
  return true;
}

}  // namespace

bool Harness::load_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    report_error(0, "cannot open case file %s", path.c_str());
    return false;
  }
  case_name_ = path.substr(path.find_last_of('/') + 1);
  std::string text;
  int line_number = 0;
  bool good = true;
  while (std::getline(file, text)) {
    ++line_number;
    const std::vector<std::string> words = split_words(text);
    if (words.empty()) continue;
    if (!parse_line(words, line_number)) {
      report_error(0, "%s line %d: cannot use \"%s\"", case_name_.c_str(), line_number, text.c_str());
      good = false;
    }
  }
  if (steps_.empty() || steps_.back().words[0] != "end") {
    report_error(0, "%s: the script must finish with end", case_name_.c_str());
    good = false;
  }
  return good;
}

// settings act at once, every other line becomes a script step
bool Harness::parse_line(const std::vector<std::string>& all_words, int line_number) {
  // a step marked dut runs against the bridge only, the loopback emulator has no answer for it
  const bool dut_only = all_words[0] == "dut";
  if (dut_only && all_words.size() < 2) return false;
  const std::vector<std::string> words(all_words.begin() + (dut_only ? 1 : 0), all_words.end());
  if (dut_only && loopback) return words[0] == "read";
  const std::string& verb = words[0];
  const size_t size = words.size();

  if (verb == "host" && size >= 3 && words[2] == "rows") {
    const int eye = parse_eye(words[1]);
    if (eye < 0) return false;
    int rows = 88, lines = 96;
    DriftSettings drift;
    uint32_t seed = 1;
    int hold = 0;
    for (size_t at = 2; at + 1 < size; at += 2) {
      double value = 0;
      if (!parse_number(words[at + 1], value)) return false;
      if (words[at] == "rows") rows = int(value);
      else if (words[at] == "lines") lines = int(value);
      else if (words[at] == "drift") drift.base_ppm = value;
      else if (words[at] == "swing") drift.swing_ppm = value;
      else if (words[at] == "period") drift.period_ms = value;
      else if (words[at] == "phase") drift.phase = value;
      else if (words[at] == "seed") seed = uint32_t(value);
      else if (words[at] == "hold") hold = int(value);
      else return false;
    }
    if (rows < 2 || rows > 2047 || lines < rows || drift.period_ms <= 0) return false;
    hosts[eye]->configure(rows, lines, drift, seed);
    hosts[eye]->hold_words(hold);
    return true;
  }
  if (verb == "limit" && size == 3) return parse_time(words[1], words[2], limit_);
  if (verb == "spi" && size == 3 && words[2] == "MHz") {
    double rate = 0;
    if (!parse_number(words[1], rate) || rate <= 0 || rate > 25) return false;
    spi_half_ = Time(std::llround(1e6 / rate / 2));
    return true;
  }
  if (verb == "relax_lead" && size == 2) {
    const int eye = parse_eye(words[1]);
    if (eye < 0) return false;
    panels[eye]->relax_lead = true;
    return true;
  }
  if (verb == "expect_strip" && size == 3) {
    const int eye = parse_eye(words[1]);
    if (eye < 0 || (words[2] != "zero" && words[2] != "nonzero")) return false;
    expect_strip_[eye] = words[2] == "zero" ? 1 : 2;
    return true;
  }
  if (verb == "expect_together" && size == 2) {
    double rows = 0;
    if (!parse_number(words[1], rows) || rows < 1) return false;
    together_expected = int(rows);
    return true;
  }
  if (verb == "expect_video" && size == 3) {
    const int eye = parse_eye(words[1]);
    double frames = 0;
    if (eye < 0 || !parse_number(words[2], frames)) return false;
    expect_video_[eye] = int(frames);
    return true;
  }
  if (verb == "expect_pattern" && size == 3) {
    const int eye = parse_eye(words[1]);
    double frames = 0;
    if (eye < 0 || !parse_number(words[2], frames)) return false;
    expect_pattern_[eye] = int(frames);
    return true;
  }
  if (verb == "expect_shown" && size == 4 && words[2] == "host") {
    const int eye = parse_eye(words[1]);
    double frame = 0;
    if (eye < 0 || !parse_number(words[3], frame)) return false;
    expect_shown_[eye].push_back(int(frame));
    return true;
  }
  if (verb == "expect_mailbox" && size >= 3) {
    // expect_mailbox EYE STATE [fault KIND] [count_after K]
    static const std::map<std::string, int> states{{"any", -1}, {"down", 0}, {"armed", 1}, {"up", 2}};
    static const std::map<std::string, int> faults{
        {"none", 0}, {"receiver", 1}, {"event", 2}, {"watchdog", 4}, {"schedule", 8}};
    MailboxExpect expect;
    expect.eye = parse_eye(words[1]);
    if (expect.eye < 0 || !states.count(words[2])) return false;
    expect.state = states.at(words[2]);
    for (size_t at = 3; at < size; at += 2) {
      if (at + 1 >= size) return false;
      double value = 0;
      if (words[at] == "fault" && faults.count(words[at + 1])) expect.fault = faults.at(words[at + 1]);
      else if (words[at] == "count_after" && parse_number(words[at + 1], value)) expect.count_after = int(value);
      else return false;
    }
    mailbox_expects_.push_back(expect);
    return true;
  }
  if (verb == "expect_snapshot" && size == 4 && words[2] == "count_after") {
    const int eye = parse_eye(words[1]);
    double cycles = 0;
    if (eye < 0 || !parse_number(words[3], cycles)) return false;
    snapshot_expects_.push_back({eye, int(cycles)});
    return true;
  }
  if (verb == "flip" && size == 10) {
    const int eye = parse_eye(words[1]);
    double frame = 0, row = 0, column = 0, value = 0;
    if (eye < 0 || words[2] != "frame" || words[4] != "row" || words[6] != "column" || words[8] != "xor") return false;
    if (!parse_number(words[3], frame) || !parse_number(words[5], row) || !parse_number(words[7], column) ||
        !parse_number(words[9], value))
      return false;
    flips[{eye, int(frame), int(row), int(column)}] = uint32_t(value);
    return true;
  }
  if (verb == "plant" && size >= 2) {
    // plant led BIT, plant miso, plant counter EYE NAME, plant frame_count|pose_frame|taps EYE
    double value = 0;
    if (words[1] == "led" && size == 3 && parse_number(words[2], value) && value >= 0 && value < 4) {
      plants.led_bit = int(value);
      return true;
    }
    if (words[1] == "miso" && size == 2) {
      plants.miso = true;
      return true;
    }
    if (words[1] == "setup_worst" && size == 2) {
      plants.setup_worst = true;
      return true;
    }
    if (words[1] == "setup_bound" && size == 3 && parse_number(words[2], value) && value > 0) {
      plants.setup_bound = int(value);
      return true;
    }
    if (words[1] == "param_status" && size == 4) {
      const int owner = words[2] == "global" ? -1 : parse_eye(words[2]);
      if ((owner < 0 && words[2] != "global") || !parse_number(words[3], value) || value < 0 || value > 8) return false;
      plants.param_status.insert({owner, int(value)});
      return true;
    }
    const int eye = size >= 3 ? parse_eye(words[2]) : -1;
    if (eye < 0) return false;
    if (words[1] == "counter" && size == 4) {
      uint32_t address = 0;
      if (!reg::lookup(std::string(eye_name(eye)) + "." + words[3], address) || !reg::is_counter(address)) return false;
      plants.counters.insert({eye, address});
      return true;
    }
    if (size != 3) return false;
    if (words[1] == "signature") plants.signature[eye] = true;
    else if (words[1] == "model_signature") plants.model_signature[eye] = true;
    else if (words[1] == "frame_count") plants.frame_count[eye] = true;
    else if (words[1] == "pose_frame") plants.pose_frame[eye] = true;
    else if (words[1] == "taps") plants.taps[eye] = true;
    else return false;
    return true;
  }
  if (verb == "emulate" && size == 4 && words[1] == "fault_delay" && words[3] == "lines") {
    double lines = 0;
    if (!parse_number(words[2], lines)) return false;
    emulated_fault_delay = lines;
    return true;
  }
  if (verb == "tamper" && size == 10) {
    Tamper tamper;
    tamper.eye = parse_eye(words[1]);
    double frame = 0, line = 0, clock = 0, value = 0;
    if (tamper.eye < 0 || words[2] != "frame" || words[4] != "line" || words[6] != "clock") return false;
    if (!parse_number(words[3], frame) || !parse_number(words[5], line) || !parse_number(words[7], clock) ||
        words[8] != "xor" || !parse_number(words[9], value))
      return false;
    tamper.frame = int(frame);
    tamper.line = int(line);
    tamper.clock = int(clock);
    tamper.mask = uint64_t(value);
    tampers_.push_back(tamper);
    return true;
  }

  // script steps, checked for form here so that a bad case fails before it runs
  static const std::map<std::string, std::pair<size_t, size_t>> forms{
      {"reset", {4, 4}},     {"wait", {2, 6}},         {"wait_ready", {1, 1}},  {"write", {3, 1100}},
      {"read", {4, 40}},     {"gamma", {5, 5}},        {"color", {11, 11}},     {"pose", {4, 20}},
      {"commit", {3, 3}},    {"commit_at", {4, 4}},    {"limit_pose", {9, 9}},  {"link", {3, 5}},
      {"clock", {3, 5}},     {"rows", {3, 3}},         {"crc_error", {6, 6}},   {"late_row", {8, 8}},
      {"wrong_index", {8, 8}}, {"restart", {6, 6}},      {"line_restart", {8, 8}},
      {"render", {3, 8}},    {"ignore", {2, 2}},       {"care", {2, 2}},        {"check", {1, 1}},
      {"clear_counters", {1, 1}}, {"counters", {1, 1}}, {"end", {1, 1}},        {"start", {4, 4}},
      {"note", {2, 40}},     {"align", {3, 3}},        {"skew", {12, 12}},      {"sync_error", {6, 6}},
      {"write_at", {5, 5}},  {"write_at_record", {3, 3}}, {"read_at_release", {5, 40}}};
  auto form = forms.find(verb);
  if (form == forms.end() || size < form->second.first || size > form->second.second) return false;

  // the forms that name an eye
  static const char* eye_verbs[] = {"gamma",     "color",    "pose",      "commit",   "commit_at", "limit_pose",
                                    "link",      "clock",    "rows",      "crc_error", "late_row", "render", "start", "align",
                                    "wrong_index", "restart", "skew", "sync_error", "write_at", "line_restart"};
  for (const char* name : eye_verbs)
    if (verb == name && parse_eye(words[1]) < 0) return false;
  if (verb == "pose") {
    size_t at = 2;
    bridge::Quat quat;
    if (words[at++] != "start" || !parse_quat(words, at, quat)) return false;
    if (at >= size || words[at++] != "end" || !parse_quat(words, at, quat)) return false;
    if (at != size && !(at + 2 == size && words[at] == "commit")) return false;
  }
  if (verb == "render") {
    size_t at = 2;
    bridge::Quat quat;
    if (!parse_quat(words, at, quat) || at != size) return false;
  }
  if (verb == "skew") {
    // skew EYE D0 .. D7 clock C, in picoseconds
    for (size_t at = 2; at < size; ++at) {
      double value = 0;
      if (at == 10) {
        if (words[at] != "clock") return false;
        continue;
      }
      if (!parse_number(words[at], value) || value < 0 || value > 30000) return false;
    }
  }
  if (verb == "write" || verb == "read") {
    uint32_t address = 0;
    if (!reg::lookup(words[1], address)) return false;
  }
  if (verb == "line_restart") {
    // word 0 drops the line, word 1 restarts right after its sync word
    double frame = 0, row = 0, word = 0;
    if (words[2] != "frame" || words[4] != "row" || words[6] != "word" || !parse_number(words[3], frame) ||
        !parse_number(words[5], row) || !parse_number(words[7], word) || word < 0 || word >= host_line_words ||
        word != std::floor(word))
      return false;
  }
  if (verb == "write_at") {
    uint32_t address = 0;
    double cycle = 0, value = 0;
    if (!parse_number(words[2], cycle) || !reg::lookup(words[3], address) || !parse_number(words[4], value))
      return false;
  }
  if (verb == "read_at_release") {
    uint32_t address = 0;
    double cycle = 0;
    if (!parse_number(words[1], cycle) || !reg::lookup(words[2], address) || words[3] != "expect") return false;
  }
  if (verb == "write_at_record") {
    uint32_t address = 0;
    double value = 0;
    if (!reg::lookup(words[1], address) || !parse_number(words[2], value)) return false;
  }
  if (verb == "reset") {
    static const std::map<std::string, int> domains{
        {"pix", domain_pix}, {"rx_left", domain_rx_left}, {"rx_right", domain_rx_right},
        {"tx_right", domain_tx_right}, {"board", domain_board}};
    Time length = 0;
    if (!domains.count(words[1]) || !parse_time(words[2], words[3], length)) return false;
  }
  steps_.push_back({words, line_number});
  return true;
}

// start and DPI entry

int Harness::start(bool loopback_mode, const std::string& case_path) {
  loopback = loopback_mode;
  for (int eye = 0; eye < eyes; ++eye) {
    hosts[eye] = std::make_unique<HostLink>(eye);
    panels[eye] = std::make_unique<PanelChecker>(eye);
    emulators[eye] = std::make_unique<Emulator>(eye);
    branches[eye].assign(1, PoseBranch());
    branches[eye][0].id = next_branch_++;
    for (auto& table : gamma[eye])
      for (int index = 0; index < 1024; ++index) table[index] = uint8_t(index / 4);
    stub_gamma[eye] = gamma[eye];
    if (loopback) hosts[eye]->keep_words();
  }
  if (!load_case(case_path)) return 1;
  report_note(0, "case %s, %s, %zu steps, time limit %.1f ms", case_name_.c_str(),
              loopback ? "loopback harness" : "bridge_top", steps_.size(), double(limit_) / millisecond);
  return 0;
}

double Harness::line_time() const {
  return double(mirror.current(reg::h_total)) * 1e12 / panel_clock_hz;
}

int Harness::lead(int eye) const { return int(mirror.current(reg::eye_base(eye) + reg::lead)); }

void Harness::render_expected(int eye, const FrameParams& candidate, const HostFrame& host, int v, int n, Time when,
                              bridge::RenderResult& result) const {
  bridge::EyeFrameParams params = candidate.params;
  params.gamma = gamma[eye];
  const bridge::Reciprocals reciprocals = bridge::frame_reciprocals(params.focal_x, params.focal_y);
  const int host_rows = int(mirror.at(reg::host_rows, when));
  const int active = int(mirror.at(reg::h_active, when));
  result = bridge::render_row(params, reciprocals, *host.source, v, n, host_rows, active, true, candidate.chroma);
}

void Harness::apply_flips(int eye, int frame, int row, std::vector<uint32_t>& pixels) {
  for (auto& [key, value] : flips) {
    const auto& [flip_eye, flip_frame, flip_row, flip_column] = key;
    if (flip_eye != eye || flip_frame != frame || flip_row != row) continue;
    if (flip_column < 0 || flip_column >= int(pixels.size())) continue;
    pixels[flip_column] ^= value;
    flips_applied_.insert(key);
  }
}

// frame start copy and the pose branches

bridge::EyeFrameParams Harness::params_at(int eye, Time when, bridge::ChromaOptions* chroma) {
  const uint32_t base = reg::eye_base(eye);
  bool unsure = false;
  auto value = [&](uint32_t offset) {
    bool ambiguous = false;
    const uint32_t result = mirror.at(base + offset, when, &ambiguous);
    unsure = unsure || ambiguous;
    return result;
  };
  bridge::EyeFrameParams params;
  params.focal_x = value(reg::focal_x);
  params.focal_y = value(reg::focal_y);
  params.panel_cx = value(reg::panel_cx);
  params.panel_cy = value(reg::panel_cy);
  params.source_cx = value(reg::source_cx);
  params.source_cy = value(reg::source_cy);
  params.row_time_step = value(reg::row_time_step);
  for (int index = 0; index < 9; ++index) params.color[index] = bridge::color_from_register(value(reg::color + index));
  params.plane_red = value(reg::plane_red);
  params.plane_blue = value(reg::plane_blue);
  if (chroma) {
    chroma->enabled = true;
    chroma->lens_cx = value(reg::lens_cx);
    chroma->lens_cy = value(reg::lens_cy);
    chroma->red_scale = int32_t(value(reg::red_scale));
    chroma->blue_scale = int32_t(value(reg::blue_scale));
  }
  if (unsure && ambiguous_reported_++ < 4)
    report_error(when, "%s frame parameters written across a frame start, the case cannot tell which apply",
                 eye_name(eye));
  return params;
}

// the strobe is high in the copy cycle, and the copy takes effect on the edge that ends it
void Harness::frame_start(int eye, Time strobe) {
  panels[eye]->frame_start(strobe);
  signatures_[eye].frame_strobe = strobe;
  const int count = int(frame_candidates[eye].size());
  const Time now = strobe + pix_period;

  // commits that may have landed by this copy
  std::vector<PoseBranch> next;
  for (size_t index = 0; index < commits.size(); ++index) {
    CommitRecord& commit = commits[index];
    if (commit.eye != eye || commit.processed || commit.early > now) continue;
    commit.processed = true;
    const bool surely = commit.late <= now;
    std::vector<PoseBranch> split;
    for (PoseBranch branch : branches[eye]) {
      PoseBranch later = branch;
      branch.committed_start = commit.start;
      branch.committed_end = commit.end;
      branch.committed_tag = commit.tag;
      branch.committed_index = int(index);
      branch.pending = true;
      split.push_back(branch);
      if (!surely) {
        later.id = next_branch_++;
        later.deferred.push_back(int(index));
        split.push_back(later);
      }
    }
    branches[eye] = split;
  }

  // the copy itself, then commits that land just after it
  for (PoseBranch& branch : branches[eye]) {
    if (branch.pending) {
      branch.active_start = branch.committed_start;
      branch.active_end = branch.committed_end;
      branch.active_tag = branch.committed_tag;
      branch.pending = false;
      if (branch.committed_index >= 0) branch.taken_at[branch.committed_index] = count;
    }
    for (int index : branch.deferred) {
      const CommitRecord& commit = commits[index];
      branch.committed_start = commit.start;
      branch.committed_end = commit.end;
      branch.committed_tag = commit.tag;
      branch.committed_index = index;
      branch.pending = true;
    }
    branch.deferred.clear();
  }

  bridge::ChromaOptions chroma;
  const bridge::EyeFrameParams params = params_at(eye, now, &chroma);
  std::vector<FrameParams> candidates;
  for (const PoseBranch& branch : branches[eye]) {
    FrameParams candidate;
    candidate.params = params;
    candidate.chroma = chroma;
    candidate.params.start = branch.active_start;
    candidate.params.end = branch.active_end;
    candidate.tag = branch.active_tag;
    candidate.branch = branch.id;
    candidates.push_back(candidate);
  }
  frame_candidates[eye].push_back(candidates);

  PatternCopy copy;
  bool unsure = false;
  copy.pattern = int(mirror.at(reg::eye_base(eye) + reg::pattern, now, &unsure));
  bool color_unsure = false;
  copy.color = mirror.at(reg::eye_base(eye) + reg::pattern_color, now, &color_unsure);
  copy.lens_cx = chroma.lens_cx;
  copy.lens_cy = chroma.lens_cy;
  pattern_copies[eye].push_back(copy);
  if ((unsure || color_unsure) && ambiguous_reported_++ < 4)
    report_error(now, "%s PATTERN or PATTERN_COLOR written across a frame start, the case cannot tell which apply",
                 eye_name(eye));
  if (branches[eye].size() > 1)
    report_note(now, "%s frame start %d: %zu pose candidates", eye_name(eye), count, branches[eye].size());

}

// The gate acts on the transmitter's input word, which the decoder sees
// some cycles later, so a write within that reach of a pixel may have
// met it either way.
int Harness::enable_state(int eye, Time when) const {
  const Time reach = 48 * pix_period;
  bool on = false, off = false;
  for (uint32_t value : mirror.between(reg::control, when - reach, when, 0)) {
    if ((value >> eye) & 1) on = true;
    else off = true;
  }
  return on && off ? -1 : on ? 1 : 0;
}

bool Harness::pix_reset_between(Time from, Time to) const {
  for (const auto& [start, end] : pix_resets_)
    if (end >= from && start <= to) return true;
  return false;
}

void Harness::kill_branch(int eye, int id) {
  auto& list = branches[eye];
  if (list.size() <= 1) return;
  list.erase(std::remove_if(list.begin(), list.end(), [id](const PoseBranch& branch) { return branch.id == id; }),
             list.end());
}

// SPI

void Harness::queue_transfer(bool read, uint32_t address, const std::vector<uint32_t>& values, int words) {
  transfer_ = Transfer();
  transfer_.read = read;
  transfer_.address = address;
  transfer_.mosi.push_back(uint8_t((read ? 0x80 : 0) | ((address >> 8) & 0x7F)));
  transfer_.mosi.push_back(uint8_t(address & 0xFF));
  if (read) {
    transfer_.mosi.push_back(0);
    transfer_.mosi.resize(3 + 4 * size_t(words), 0);
  } else {
    for (uint32_t value : values)
      for (int shift = 24; shift >= 0; shift -= 8) transfer_.mosi.push_back(uint8_t(value >> shift));
  }
  transfer_.miso.assign(transfer_.mosi.size(), 0);
  transfer_.rises.assign(transfer_.mosi.size(), 0);
  transfer_active_ = true;
}

int Harness::spi_mosi(int index) {
  return index >= 0 && index < int(transfer_.mosi.size()) ? transfer_.mosi[index] : 0;
}

// a write word is entered at its last rising sck edge, before any pix_clk edge can take it
void Harness::spi_miso(int index, int value, Time last_rise) {
  if (index < 0 || index >= int(transfer_.miso.size())) return;
  transfer_.miso[index] = uint8_t(value);
  transfer_.rises[index] = last_rise;
  if (transfer_.read || index < 2 || (index - 2) % 4 != 3) return;
  const int word = (index - 2) / 4;
  uint32_t data = 0;
  for (int byte = 0; byte < 4; ++byte) data = (data << 8) | transfer_.mosi[2 + 4 * word + byte];
  land_write(transfer_.address + uint32_t(word), data, last_rise);
}

bool Harness::pix_reset_overlaps(Time early, Time late, bool& inside) const {
  inside = false;
  for (const auto& [start, end] : pix_resets_) {
    const Time finish = end + 4 * pix_period;
    if (late < start || early > finish) continue;
    inside = early >= start && late <= finish;
    return true;
  }
  return false;
}

void Harness::land_write(uint32_t address, uint32_t value, Time last_rise) {
  // the interface puts the write 2 to 4 pix_clk cycles after the last rising sck edge
  RegisterWrite write{address, value, last_rise + 2 * pix_period, last_rise + 4 * pix_period};

  // A timed write is entered in the middle of the cycle that its case names,
  // so the copy takes it or not without a second history. The strobe probe
  // then has to confirm that cycle.
  const TimedWrite* timed_match = nullptr;
  for (TimedWrite& timed : timed_writes_) {
    if (timed.last_rise >= 0 || timed.address != address || timed.value != value) continue;
    timed.last_rise = last_rise;
    write.early = write.late = timed.strobe + Time((timed.cycle + 0.5) * double(pix_period));
    timed_match = &timed;
    break;
  }
  bool inside = false;
  if (pix_reset_overlaps(write.early, write.late, inside)) {
    if (!inside) report_error(last_rise, "write to %s lands at a pix_clk reset edge", reg::name_of(address).c_str());
    report_note(last_rise, "write to %s dropped, pix_clk in reset", reg::name_of(address).c_str());
    return;
  }
  const uint32_t before = mirror.current(address);
  mirror.write(write);

  if (reg::is_gamma(address)) {
    const int eye = int((address - 0x1000) >> 12);
    const int channel = int((address >> 10) & 3);
    gamma[eye][channel][address & 0x3FF] = uint8_t(value);
    return;
  }
  if (address >= reg::h_total && address <= reg::watchdog_frame) timing_settle_ = std::max(timing_settle_, write.late);
  if (address == reg::setup_worst) setup_writes_.push_back({write.early, write.late});
  if (address == reg::control) {
    for (int eye = 0; eye < eyes; ++eye) {
      const bool was = (before >> eye) & 1, now = (value >> eye) & 1;
      if (was && !now) {
        hosts[eye]->disturbances().push_back({"disabled", write.early, write.late, forever, forever});
        open_disable_[eye] = int(hosts[eye]->disturbances().size()) - 1;
        hosts[eye]->cancel_sweep(write.early);
      } else if (!was && now) {
        if (open_disable_[eye] >= 0) {
          Disturbance& disturbance = hosts[eye]->disturbances()[open_disable_[eye]];
          disturbance.hard_end = write.early;
          disturbance.clear = write.late + Time(2 * line_time());
          open_disable_[eye] = -1;
        }
        // an enable starts a sweep unless the DESKEW taps are in use
        if (!(mirror.current(reg::eye_base(eye) + reg::eye_control) & 1)) hosts[eye]->sweep(write.late, false);
      }
    }
  }
  if (address >= 0x100 && address < 0x300) {
    const int eye = int(address >> 8) - 1;
    const uint32_t offset = address & 0xFF;
    if (offset == reg::pose_commit) {
      CommitRecord commit;
      commit.eye = eye;
      commit.tag = uint16_t(value);
      commit.last_rise = last_rise;
      commit.early = write.early;
      commit.late = write.late;
      const uint32_t base = reg::eye_base(eye);
      auto quat = [&](uint32_t at) {
        return bridge::Quat{int32_t(mirror.current(base + at)), int32_t(mirror.current(base + at + 1)),
                            int32_t(mirror.current(base + at + 2)), int32_t(mirror.current(base + at + 3))};
      };
      commit.start = quat(reg::pose_start);
      commit.end = quat(reg::pose_end);
      if (pending_sweep_.active) {
        commit.swept = true;
        commit.predicted_copy = pending_sweep_.predicted;
        pending_sweep_.active = false;
      }
      commits.push_back(commit);
    }
    if (offset == reg::eye_control && (value & 2) && !(value & 1) && ((mirror.current(reg::control) >> eye) & 1))
      hosts[eye]->sweep(write.late, true);
    if (offset == reg::eye_control && (value & 1)) hosts[eye]->cancel_sweep(write.early);
    if (reg::is_counter(address)) counter_cleared_[eye][offset - reg::strip_clamps] = write.early;
    if (offset == reg::strip_clamps) {
      panels[eye]->strip_low = panels[eye]->strip_high = 0;
    }
    if (offset == reg::image_clamps) {
      panels[eye]->image_low = panels[eye]->image_high = 0;
    }
    if (offset == reg::strip_clamps + 8) {
      panels[eye]->frames_shown_low = panels[eye]->frames_shown_high = 0;
    }
    if (offset == reg::offset_saturations) {
      panels[eye]->saturation_low = panels[eye]->saturation_high = 0;
    }
    if (timed_match && !timed_match->record &&
        (offset == reg::strip_clamps || offset == reg::image_clamps || offset == reg::offset_saturations))
      panels[eye]->clear_at(int(offset - reg::strip_clamps), timed_match->strobe, timed_match->cycle);
    if (offset == reg::param_status) status_clears_[eye].push_back({write.early, write.late});
  }
}

void Harness::finish_transfer() {
  transfer_active_ = false;
  const Transfer& transfer = transfer_;
  const Time first_rise = transfer.rises.empty() ? 0 : transfer.rises[0];
  const uint8_t status = transfer.miso.empty() ? 0 : transfer.miso[0];
  last_status_ = status;

  bool in_reset = false;
  for (const auto& [start, end] : pix_resets_)
    if (first_rise >= start && first_rise <= end) in_reset = true;
  if (!in_reset && (status & 0x80) && ready_seen_)
    report_error(first_rise, "status byte 0x%02X reports not ready outside a pix_clk reset", status);
  if (in_reset && !(status & 0x80) && !loopback)
    report_error(first_rise, "status byte 0x%02X does not report not ready in a pix_clk reset", status);
  if (transfer.miso.size() > 1 && transfer.miso[1] != 0)
    report_error(first_rise, "second MISO byte 0x%02X, expected 0", transfer.miso[1]);

  if (!transfer.read) return;

  const int words = int((transfer.mosi.size() - 3) / 4);
  if (words >= 3) transfer_sample_ = transfer.rises[7] - 14 * spi_half_ + 3 * pix_period;
  read_values_.clear();
  for (int word = 0; word < words; ++word) {
    uint32_t value = 0;
    for (int byte = 0; byte < 4; ++byte) value = (value << 8) | transfer.miso[3 + 4 * word + byte];
    read_values_.push_back(value);
  }
  if (transfer.miso.size() > 2 && transfer.miso[2] != 0)
    report_error(first_rise, "dummy byte returned 0x%02X, expected 0", transfer.miso[2]);
}

// script

namespace {

bool number_at(const std::vector<std::string>& words, size_t at, double& value) {
  return at < words.size() && parse_number(words[at], value);
}

}  // namespace

Time Harness::wait_target(const std::vector<std::string>& words, Time now, bool& ready) {
  ready = false;
  const int eye = parse_eye(words[1]);
  PanelChecker& panel = *panels[eye];
  if (words[2] == "blank") {
    if (wait_frame_ < 0) wait_frame_ = std::max(panel.frames_seen() - 1, 0);
    if (panel.last_active_frame() >= wait_frame_ && panel.last_active_end() >= 0) {
      ready = true;
      return now;
    }
    return now + microsecond;
  }
  if (words[2] == "vsync") {
    if (wait_frame_ < 0) wait_frame_ = panel.vsync_count();
    if (panel.vsync_count() > wait_frame_) {
      ready = true;
      return now;
    }
    return now + 200 * nanosecond;
  }
  // frame N or +K, optional line L
  if (wait_frame_ < 0) {
    double number = 0;
    if (words[3][0] == '+') {
      parse_number(words[3].substr(1), number);
      wait_frame_ = std::max(panel.frames_seen() - 1, 0) + int(number);
    } else {
      parse_number(words[3], number);
      wait_frame_ = int(number);
    }
  }
  const Time row0 = panel.row0_time(wait_frame_);
  if (row0 < 0) return now + 2 * microsecond;
  double line = 0;
  if (words.size() == 6 && words[4] == "line") parse_number(words[5], line);
  const Time target = row0 + Time(line * line_time());
  ready = target <= now;
  return target;
}

int Harness::command(Time now, int64_t& first, int64_t& second) {
  if (transfer_active_) finish_transfer();
  if (now > limit_) {
    report_error(now, "time limit reached in step at line %d", step_ < steps_.size() ? steps_[step_].line : 0);
    return command_finish;
  }

  while (step_ < steps_.size()) {
    const Step& step = steps_[step_];
    const std::vector<std::string>& words = step.words;
    const std::string& verb = words[0];
    const int eye = words.size() > 1 ? parse_eye(words[1]) : -1;
    int code = -1;
    bool done = true;

    if (verb == "end") {
      return command_finish;
    } else if (verb == "note") {
      std::string text;
      for (size_t index = 1; index < words.size(); ++index) text += (index > 1 ? " " : "") + words[index];
      report_note(now, "%s", text.c_str());
    } else if (verb == "check") {
      check_from_ = now;
      report_note(now, "checking starts");
    } else if (verb == "ignore" || verb == "care") {
      for (int index = 0; index < eyes; ++index) {
        if (words[1] != "both" && parse_eye(words[1]) != index) continue;
        if (verb == "ignore") ignore_from_[index] = now;
        else if (ignore_from_[index] >= 0) {
          panels[index]->dont_care(ignore_from_[index], now);
          report_note(now, "%s panel not checked for %.1f us", eye_name(index),
                      double(now - ignore_from_[index]) / microsecond);
          ignore_from_[index] = -1;
        }
      }
    } else if (verb == "wait" && words.size() == 2 && words[1] == "released") {
      // until the last reset has been released
      const Time end = last_reset_end_;
      if (end > now) {
        first = end - now;
        return command_wait;
      }
    } else if (verb == "align") {
      // until CYCLES pix_clk cycles before the frame start predicted from the last vsync
      double cycles = 0;
      number_at(words, 2, cycles);
      const PanelChecker& panel = *panels[eye];
      if (panel.last_vsync_rise() < 0 || panel.vsync_to_frame_start() <= 0) {
        report_error(now, "line %d: align needs a vsync and a frame start seen before it", step.line);
        return command_finish;
      }
      const Time target = panel.last_vsync_rise() + panel.vsync_to_frame_start() - Time(cycles * double(pix_period));
      if (phase_ == 0) {
        if (target <= now) {
          report_error(now, "line %d: align is %.1f us late", step.line, double(now - target) / microsecond);
          return command_finish;
        }
        phase_ = 1;
        first = target - now;
        return command_wait;
      }
    } else if (verb == "wait" && words.size() == 3 && eye < 0) {
      Time length = 0;
      parse_time(words[1], words[2], length);
      if (phase_ == 0) {
        phase_ = 1;
        first = length;
        return command_wait;
      }
    } else if (verb == "wait") {
      bool ready = false;
      const Time target = wait_target(words, now, ready);
      if (!ready) {
        first = std::max<Time>(target - now, 1);
        return command_wait;
      }
      wait_frame_ = -1;
    } else if (verb == "wait_ready") {
      // poll until the status byte leaves not ready and ID reads back
      if (phase_ % 2 == 1) {
        const bool ready = !(last_status_ & 0x80) && read_values_.size() == 1 &&
                           read_values_[0] == reg::reset_value(reg::id);
        if (!ready && phase_ > 400) {
          report_error(now, "bridge never became ready, status 0x%02X", last_status_);
          return command_finish;
        }
        if (!ready) {
          ++phase_;
          first = 10 * microsecond;
          return command_wait;
        }
        ready_seen_ = true;
        report_note(now, "bridge ready");
      } else {
        queue_transfer(true, reg::id, {}, 1);
        ++phase_;
        first = int64_t(transfer_.mosi.size());
        second = spi_half_;
        return command_spi;
      }
    } else if (verb == "write" || verb == "read" || verb == "gamma" || verb == "color" || verb == "pose" ||
               verb == "commit" || verb == "clear_counters") {
      code = spi_step(words, now, done);
    } else if (verb == "commit_at") {
      code = commit_at_step(words, now, done, first);
      if (code == command_wait) return code;
    } else if (verb == "write_at") {
      code = write_at_step(words, now, done, first);
      if (code == command_wait) return code;
    } else if (verb == "write_at_record") {
      code = write_at_record_step(words, now, done, first);
      if (code == command_wait) return code;
    } else if (verb == "read_at_release") {
      code = read_at_release_step(words, now, done, first);
      if (code == command_wait) return code;
    } else if (verb == "limit_pose") {
      code = limit_pose_step(words, now, done);
    } else if (verb == "counters") {
      code = counters_step(now, done, first);
      if (code == command_wait) return code;
    } else if (verb == "reset") {
      code = reset_step(words, now, first, second);
      ++step_;
      phase_ = 0;
      return code;
    } else if (verb == "start") {
      double line = 0;
      number_at(words, 3, line);
      hosts[eye]->start(now, int(line));
      report_note(now, "%s host starts at line %d", eye_name(eye), int(line));
    } else if (verb == "link" || verb == "clock") {
      double line = 0;
      const bool on = words[2] == "on";
      if (on && !(words.size() == 5 && words[3] == "line" && number_at(words, 4, line))) {
        report_error(now, "line %d: %s on needs a restart line", step.line, verb.c_str());
        return command_finish;
      }
      if (verb == "link") on ? hosts[eye]->link_on(now, int(line)) : hosts[eye]->link_off(now);
      else on ? hosts[eye]->clock_on(now, int(line)) : hosts[eye]->clock_off(now);
      report_note(now, "%s host %s %s", eye_name(eye), verb == "link" ? "link" : "forwarded clock", on ? "restored" : "stopped");
    } else if (verb == "rows") {
      words[2] == "on" ? hosts[eye]->rows_on(now) : hosts[eye]->rows_off(now);
      report_note(now, "%s host rows %s", eye_name(eye), words[2].c_str());
    } else if (verb == "skew") {
      std::array<int, 9> skew{};
      for (int pair = 0; pair < 9; ++pair) {
        double value = 0;
        number_at(words, pair < 8 ? 2 + pair : 11, value);
        skew[pair] = int(value);
      }
      hosts[eye]->set_skew(skew);
      report_note(now, "%s host pair delays %d %d %d %d %d %d %d %d ps, clock %d ps", eye_name(eye), skew[0], skew[1],
                  skew[2], skew[3], skew[4], skew[5], skew[6], skew[7], skew[8]);
    } else if (verb == "sync_error") {
      double frame = 0, row = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      hosts[eye]->corrupt_sync(int(frame), int(row));
    } else if (verb == "crc_error") {
      double frame = 0, row = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      hosts[eye]->corrupt_crc(int(frame), int(row));
    } else if (verb == "late_row") {
      double frame = 0, row = 0, lines = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      number_at(words, 7, lines);
      hosts[eye]->delay_row(int(frame), int(row), int(lines));
    } else if (verb == "wrong_index") {
      double frame = 0, row = 0, index = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      number_at(words, 7, index);
      hosts[eye]->send_index(int(frame), int(row), int(index));
    } else if (verb == "restart") {
      double frame = 0, row = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      hosts[eye]->restart_after(int(frame), int(row));
    } else if (verb == "line_restart") {
      double frame = 0, row = 0, word = 0;
      number_at(words, 3, frame);
      number_at(words, 5, row);
      number_at(words, 7, word);
      hosts[eye]->restart_line(int(frame), int(row), int(word));
    } else if (verb == "render") {
      size_t at = 2;
      bridge::Quat quat;
      parse_quat(words, at, quat);
      hosts[eye]->set_render(quat);
    } else {
      report_error(now, "line %d: step %s not handled", step.line, verb.c_str());
      return command_finish;
    }

    if (code >= 0 && code != command_wait) {
      if (code == command_spi) {
        first = int64_t(transfer_.mosi.size());
        second = spi_half_;
      }
      if (done) {
        ++step_;
        phase_ = 0;
      }
      return code;
    }
    if (done) {
      ++step_;
      phase_ = 0;
    }
  }
  return command_finish;
}

int Harness::reset_step(const std::vector<std::string>& words, Time now, int64_t& first, int64_t& second) {
  static const std::map<std::string, int> domains{{"pix", domain_pix},
                                                  {"rx_left", domain_rx_left},
                                                  {"rx_right", domain_rx_right},
                                                  {"tx_right", domain_tx_right},
                                                  {"board", domain_board}};
  const int domain = domains.at(words[1]);
  Time length = 0;
  parse_time(words[2], words[3], length);
  const Time end = now + length;
  last_reset_end_ = end;
  report_note(now, "%s reset for %.3f us", words[1].c_str(), double(length) / microsecond);

  if (domain == domain_pix || domain == domain_board) {
    pix_resets_.push_back({now, end});
    mirror.reset(now);
    for (int eye = 0; eye < eyes; ++eye) {
      hosts[eye]->disturbances().push_back({"pix_clk reset", now, now, end + Time(2 * line_time()), end});
      branches[eye].assign(1, PoseBranch());
      branches[eye][0].id = next_branch_++;
      open_disable_[eye] = -1;
      panels[eye]->strip_low = panels[eye]->strip_high = 0;
      panels[eye]->image_low = panels[eye]->image_high = 0;
      panels[eye]->frames_shown_low = panels[eye]->frames_shown_high = 0;
      panels[eye]->saturation_low = panels[eye]->saturation_high = 0;
      counter_cleared_[eye].fill(now);
      setup_requests_[eye].clear();
      status_clears_[eye].push_back({now, end + 4 * pix_period});
      // CONTROL comes out of reset enabled and EYE_CONTROL without the override
      hosts[eye]->cancel_sweep(now);
      hosts[eye]->sweep(end, true);
    }
    for (CommitRecord& commit : commits) commit.processed = true;
    timing_settle_ = std::max(timing_settle_, end + 8 * pix_period);
    setup_clears_.push_back(now);
    setup_writes_.push_back({now, end + 4 * pix_period});
  }
  if (domain == domain_rx_left || domain == domain_rx_right) hosts[domain - domain_rx_left]->receiver_reset(now, end);
  if (domain == domain_tx_right) panels[1]->dont_care(now, end + Time(2 * line_time()));
  if (domain == domain_board) ready_seen_ = false;

  first = domain;
  second = length;
  return command_reset;
}

int Harness::spi_step(const std::vector<std::string>& words, Time now, bool& done) {
  const std::string& verb = words[0];
  const int eye = words.size() > 1 ? parse_eye(words[1]) : -1;
  done = true;

  if (verb == "write") {
    uint32_t address = 0;
    reg::lookup(words[1], address);
    std::vector<uint32_t> values;
    for (size_t index = 2; index < words.size(); ++index) {
      double value = 0;
      parse_number(words[index], value);
      values.push_back(uint32_t(int64_t(value)));
    }
    queue_transfer(false, address, values, 0);
    return command_spi;
  }

  if (verb == "read") {
    uint32_t address = 0;
    reg::lookup(words[1], address);
    // read NAME expect ... or read NAME count N expect ...
    size_t at = 2;
    int count = 1;
    if (words[at] == "count") {
      double value = 0;
      number_at(words, at + 1, value);
      count = int(value);
      at += 2;
    }
    if (phase_ == 0) {
      queue_transfer(true, address, {}, count);
      phase_ = 1;
      done = false;
      return command_spi;
    }
    check_read(words, at, address, count, now);
    return -1;
  }

  if (verb == "gamma") {
    // gamma EYE CHANNEL power EXPONENT, CHANNEL red, green, blue or all
    static const std::map<std::string, int> channels{{"red", 0}, {"green", 1}, {"blue", 2}, {"all", 3}};
    auto channel = channels.find(words[2]);
    double exponent = 1;
    if (channel == channels.end() || words[3] != "power" || !parse_number(words[4], exponent)) {
      report_error(now, "gamma needs a channel and a power");
      return -1;
    }
    const int first_channel = channel->second == 3 ? 0 : channel->second;
    const int last_channel = channel->second == 3 ? 2 : channel->second;
    const int current = first_channel + phase_;
    std::vector<uint32_t> table(1024);
    for (int index = 0; index < 1024; ++index) {
      // a slight per-channel offset keeps the three tables apart
      const double level = std::pow(index / 1023.0, exponent * (1 + 0.07 * current)) * 255;
      table[index] = uint32_t(std::min(255L, std::lround(level)));
    }
    queue_transfer(false, reg::gamma(eye, current, 0), table, 0);
    if (current < last_channel) {
      ++phase_;
      done = false;
    }
    return command_spi;
  }

  if (verb == "color") {
    std::vector<uint32_t> values;
    for (size_t index = 2; index < 11; ++index) {
      double value = 0;
      parse_number(words[index], value);
      values.push_back(uint32_t(std::lround(value * 1024)) & 0x3FFF);
    }
    queue_transfer(false, reg::eye_base(eye) + reg::color, values, 0);
    return command_spi;
  }

  if (verb == "pose") {
    size_t at = 3;
    bridge::Quat start, end;
    parse_quat(words, at, start);
    ++at;
    parse_quat(words, at, end);
    const bool commit = at + 2 == words.size();
    if (phase_ == 0) {
      queue_transfer(false, reg::eye_base(eye) + reg::pose_start,
                     {uint32_t(start.w), uint32_t(start.x), uint32_t(start.y), uint32_t(start.z), uint32_t(end.w),
                      uint32_t(end.x), uint32_t(end.y), uint32_t(end.z)},
                     0);
      if (commit) {
        phase_ = 1;
        done = false;
      }
      return command_spi;
    }
    double tag = 0;
    number_at(words, at + 1, tag);
    queue_transfer(false, reg::eye_base(eye) + reg::pose_commit, {uint32_t(tag)}, 0);
    return command_spi;
  }

  if (verb == "commit") {
    double tag = 0;
    number_at(words, 2, tag);
    queue_transfer(false, reg::eye_base(eye) + reg::pose_commit, {uint32_t(tag)}, 0);
    return command_spi;
  }

  // clear_counters: every counter and the sticky bit of both eyes, then SETUP_WORST
  if (phase_ < eyes) {
    queue_transfer(false, reg::eye_base(phase_) + reg::strip_clamps, std::vector<uint32_t>(counter_count + 1, 0), 0);
    ++phase_;
    done = false;
    return command_spi;
  }
  queue_transfer(false, reg::setup_worst, {0}, 0);
  done = true;
  return command_spi;
}

void Harness::check_read(const std::vector<std::string>& words, size_t at, uint32_t address, int count, Time now) {
  if (at >= words.size() || words[at] != "expect") {
    report_error(now, "read of %s has no expectation", reg::name_of(address).c_str());
    return;
  }
  ++at;

  // taps D or widths D: every pair within D taps of the window the eye search should find
  if (at + 1 < words.size() && (words[at] == "taps" || words[at] == "widths")) {
    double distance = 0;
    const bool taps = words[at] == "taps";
    if (!parse_number(words[at + 1], distance)) {
      report_error(now, "cannot read expectation %s %s", words[at].c_str(), words[at + 1].c_str());
      return;
    }
    const int eye = int(address >> 8) - 1;
    const uint32_t low = reg::eye_base(eye) + (taps ? reg::taps_low : reg::widths_low);
    for (int word = 0; word < count; ++word) {
      const uint32_t where = address + uint32_t(word);
      const uint32_t actual = word < int(read_values_.size()) ? read_values_[word] : 0xDEADBEEF;
      if (eye < 0 || eye >= eyes || (where != low && where != low + 1)) {
        report_error(now, "read %s cannot be judged as %s", reg::name_of(where).c_str(), words[at].c_str());
        continue;
      }
      std::string fields;
      bool good = true;
      for (int field = 0; field < 4; ++field) {
        const int pair = 4 * int(where - low) + field;
        int centre = 0, width = 0;
        expected_window(eye, pair, centre, width);
        if (taps && pair == 0 && plants.taps[eye]) centre += int(distance) + 2;
        const int expected = taps ? centre : width;
        const int value = int((actual >> (8 * field)) & 0x7F);
        // The expected window leaves out the taps inside the cells' random
        // sampling window at each edge, and any of those may pass, so a
        // measured width can exceed it by that many taps on both sides.
        const int random_taps = taps ? 0 : 2 * int(std::ceil(sampling_window_ps / delay_step_ps));
        good = good && expected >= 0 && value >= expected - int(distance) &&
               value <= expected + random_taps + int(distance);
        char text[48];
        std::snprintf(text, sizeof text, " pair %d %d (%d)", pair, value, expected);
        fields += text;
      }
      if (good)
        report_note(now, "read %s = 0x%08X, within %d taps:%s", reg::name_of(where).c_str(), actual, int(distance),
                    fields.c_str());
      else
        report_error(now, "read %s = 0x%08X, not within %d taps of the expected window:%s",
                     reg::name_of(where).c_str(), actual, int(distance), fields.c_str());
    }
    return;
  }

  for (int word = 0; word < count; ++word) {
    const uint32_t where = address + uint32_t(word);
    const uint32_t actual = word < int(read_values_.size()) ? read_values_[word] : 0xDEADBEEF;
    // one expectation per word, the last one standing for the rest
    const std::string form = words[std::min(at, words.size() - 1)];
    ++at;
    uint32_t expected = 0;
    if (form == "reset") {
      expected = reg::reset_value(where);
    } else if (form == "written") {
      expected = mirror.current(where);
    } else if (form == "zero") {
      expected = 0;
    } else if (form == "any") {
      report_note(now, "read %s = 0x%08X", reg::name_of(where).c_str(), actual);
      continue;
    } else if (form == "nonzero") {
      if (actual == 0) report_error(now, "read %s = 0, expected a non-zero value", reg::name_of(where).c_str());
      else report_note(now, "read %s = 0x%08X, non-zero", reg::name_of(where).c_str(), actual);
      continue;
    } else if (form == "model") {
      Time early = 0, late = 0;
      read_window(word, early, late);
      const int eye = int(where >> 8) - 1;
      if (where < 0x100 || where >= 0x300 || (where & 0xFF) != reg::frame_signature)
        report_error(now, "read %s cannot be judged against the model", reg::name_of(where).c_str());
      else
        judge_signature_read(eye, actual, early, late, now);
      continue;
    } else if (form == "computed") {
      // values that the testbench forms from the writes and the row setup probes
      Time early = 0, late = 0;
      read_window(word, early, late);
      const bool eye_status = where >= 0x100 && where < 0x300 && (where & 0xFF) == reg::param_status;
      if (where == reg::setup_worst) judge_setup_worst(actual, early, late, now);
      else if (where == reg::global_param_status) judge_param_status(-1, actual, early, late, now);
      else if (eye_status) judge_param_status(int(where >> 8) - 1, actual, early, late, now);
      else report_error(now, "read %s cannot be judged as computed", reg::name_of(where).c_str());
      continue;
    } else {
      double value = 0;
      if (!parse_number(form, value)) {
        report_error(now, "cannot read expectation %s", form.c_str());
        return;
      }
      expected = uint32_t(int64_t(value));
    }
    if (actual != expected)
      report_error(now, "read %s = 0x%08X, expected 0x%08X", reg::name_of(where).c_str(), actual, expected);
    else
      report_note(now, "read %s = 0x%08X", reg::name_of(where).c_str(), actual);
  }
}

int Harness::counters_step(Time now, bool& done, int64_t& first) {
  // per eye: wait for its vertical blanking, read the counters and PARAM_STATUS, then the frame registers
  done = false;
  const int eye = phase_ / 4;
  if (eye >= eyes) {
    // then the global rule bits and the worst answer
    if (loopback) {
      done = true;
      return -1;
    }
    if (phase_ == 4 * eyes) {
      queue_transfer(true, reg::global_param_status, {}, 2);
      ++phase_;
      return command_spi;
    }
    Time early = 0, late = 0;
    read_window(0, early, late);
    judge_param_status(-1, read_values_.size() > 0 ? read_values_[0] : 0xDEADBEEF, early, late, now);
    read_window(1, early, late);
    judge_setup_worst(read_values_.size() > 1 ? read_values_[1] : 0xDEADBEEF, early, late, now);
    done = true;
    return -1;
  }
  if (phase_ % 4 == 0) {
    const std::vector<std::string> words{"wait", eye_name(eye), "blank"};
    bool ready = false;
    const Time target = wait_target(words, now, ready);
    if (!ready) {
      first = std::max<Time>(target - now, 1);
      return command_wait;
    }
    wait_frame_ = -1;
    queue_transfer(true, reg::eye_base(eye) + reg::strip_clamps, {}, counter_count + 1);
    ++phase_;
    return command_spi;
  }
  if (phase_ % 4 == 1) {
    if (!loopback) {
      judge_counters(eye, now);
      Time early = 0, late = 0;
      read_window(counter_count, early, late);
      judge_param_status(eye, read_values_.size() > size_t(counter_count) ? read_values_[counter_count] : 0xDEADBEEF,
                         early, late, now);
    } else {
      // the loopback target keeps only the clamp, saturation and frame counts
      const PanelChecker& panel = *panels[eye];
      const int64_t values[4] = {read_values_.size() > 0 ? int64_t(read_values_[0]) : -1,
                                 read_values_.size() > 1 ? int64_t(read_values_[1]) : -1,
                                 read_values_.size() > 8 ? int64_t(read_values_[8]) : -1,
                                 read_values_.size() > 10 ? int64_t(read_values_[10]) : -1};
      const int64_t lows[4] = {panel.strip_low, panel.image_low, panel.frames_shown_low, panel.saturation_low};
      const int64_t highs[4] = {panel.strip_high, panel.image_high, panel.frames_shown_high, panel.saturation_high};
      static const char* names[4] = {"STRIP_CLAMPS", "IMAGE_CLAMPS", "FRAMES_SHOWN", "OFFSET_SATURATIONS"};
      for (int index = 0; index < 4; ++index)
        if (values[index] < lows[index] || values[index] > highs[index])
          report_error(now, "%s %s = %lld, model %lld to %lld over the rows shown", eye_name(eye), names[index],
                       (long long)values[index], (long long)lows[index], (long long)highs[index]);
    }
    counters_read_[eye] = true;
    ++phase_;
    if (loopback) {
      phase_ += 2;
      if (phase_ / 4 >= eyes) done = true;
      return -1;
    }
    queue_transfer(true, reg::eye_base(eye) + reg::pose_status, {}, 3);
    ++phase_;
    return command_spi;
  }
  judge_frame_registers(eye, now);
  ++phase_;
  return -1;
}

int Harness::commit_at_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first) {
  // commit_at EYE CYCLES TAG: the commit's last sck edge CYCLES pix_clk cycles before the predicted copy
  const int eye = parse_eye(words[1]);
  double cycles = 0, tag = 0;
  number_at(words, 2, cycles);
  number_at(words, 3, tag);
  const PanelChecker& panel = *panels[eye];
  done = false;

  if (phase_ == 0) {
    // the copy follows vsync by a fixed time within a locked frame
    const Time vsync = panel.last_vsync_rise();
    const Time lag = panel.vsync_to_frame_start();
    if (vsync < 0 || lag <= 0) {
      report_error(now, "commit_at needs a vsync and a frame start seen before it");
      done = true;
      return -1;
    }
    pix_period = Time(std::llround(panel.word_period()));
    const Time copy = vsync + lag;
    const Time rise = copy - Time(cycles * double(pix_period)) - pix_period / 2;
    const Time start = rise - 95 * spi_half_;
    if (start <= now) {
      report_error(now, "commit_at is %.1f us too late to meet the frame start", double(now - start) / microsecond);
      done = true;
      return -1;
    }
    pending_sweep_ = {true, copy};
    report_note(now, "%s commit tag %d timed %.0f cycles before the frame start strobe predicted at %.3f us",
                eye_name(eye), int(tag), cycles, double(copy) / microsecond);
    phase_ = 1;
    first = start - now;
    return command_wait;
  }
  queue_transfer(false, reg::eye_base(eye) + reg::pose_commit, {uint32_t(tag)}, 0);
  done = true;
  return command_spi;
}

int Harness::write_at_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first) {
  // write_at EYE CYCLE REGISTER VALUE: one word whose strobe falls in CYCLE of the frame start strobe
  const int eye = parse_eye(words[1]);
  double cycle = 0, value = 0;
  uint32_t address = 0;
  number_at(words, 2, cycle);
  reg::lookup(words[3], address);
  number_at(words, 4, value);
  const uint32_t word = uint32_t(int64_t(value));
  const PanelChecker& panel = *panels[eye];
  done = false;

  if (phase_ == 0) {
    const Time vsync = panel.last_vsync_rise();
    const Time lag = panel.vsync_to_frame_start();
    if (vsync < 0 || lag <= 0) {
      report_error(now, "write_at needs a vsync and a frame start seen before it");
      done = true;
      return -1;
    }
    pix_period = Time(std::llround(panel.word_period()));
    const Time strobe = vsync + lag;

    // Put the last sck edge one and a half cycles before the named cycle. The
    // request passes two synchronizer flops and an edge detector, so the
    // strobe then falls in that cycle with half a cycle to spare either way.
    const Time rise = strobe + Time((cycle - 1.5) * double(pix_period));
    const Time start = rise - 95 * spi_half_;
    if (start <= now) {
      report_error(now, "write_at is %.1f us too late to meet the frame start", double(now - start) / microsecond);
      done = true;
      return -1;
    }
    TimedWrite timed;
    timed.eye = eye;
    timed.address = address;
    timed.value = word;
    timed.cycle = int(cycle);
    timed.strobe = strobe;
    timed_writes_.push_back(timed);
    report_note(now, "%s write timed for cycle %d of the %s frame start strobe predicted at %.3f us",
                reg::name_of(address).c_str(), int(cycle), eye_name(eye), double(strobe) / microsecond);
    phase_ = 1;
    first = start - now;
    return command_wait;
  }
  queue_transfer(false, address, {word}, 0);
  done = true;
  return command_spi;
}

int Harness::write_at_record_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first) {
  // write_at_record REGISTER VALUE: one word whose strobe falls in the cycle of a row setup record
  uint32_t address = 0;
  double value = 0;
  reg::lookup(words[1], address);
  number_at(words, 2, value);
  const uint32_t word = uint32_t(int64_t(value));
  done = false;

  if (phase_ == 0) {
    done = true;
    if (!setup_probe_) {
      report_error(now, "write_at_record needs the row setup probes");
      return -1;
    }

    // Each eye's records of consecutive rows come one line apart while the
    // answers stay the same. The eye with the longer answer is met, so that
    // a lost record shows in SETUP_WORST.
    int eye = -1;
    const SetupRecord* last = nullptr;
    Time line = 0;
    for (int candidate = 0; candidate < eyes; ++candidate) {
      const SetupRecord* newest = nullptr;
      const SetupRecord* before = nullptr;
      for (auto record = setup_records_.rbegin(); record != setup_records_.rend(); ++record) {
        if (record->eye != candidate) continue;
        if (!newest) newest = &*record;
        else {
          before = &*record;
          break;
        }
      }
      if (!newest || !before || before->row + 1 != newest->row || before->answer != newest->answer) continue;
      if (!last || newest->answer > last->answer) {
        eye = candidate;
        last = newest;
        line = newest->when - before->when;
      }
    }
    if (!last) {
      report_error(now, "write_at_record: no eye with steady row setup answers on consecutive rows");
      return -1;
    }
    const int rows = int(mirror.current(reg::v_active));
    Time record = -1;
    int row = last->row;
    for (int lines = 1; last->row + lines < rows; ++lines) {
      const Time predicted = last->when + lines * line;
      const Time start = predicted - pix_period - Time(1.5 * double(pix_period)) - 95 * spi_half_;
      if (start > now && last->row + lines >= 2) {
        record = predicted;
        row = last->row + lines;
        break;
      }
    }
    if (record < 0) {
      report_error(now, "write_at_record: no %s record of this frame left to meet", eye_name(eye));
      return -1;
    }

    // the record's probe edge ends its cycle, and the strobe must fall in that cycle
    TimedWrite timed;
    timed.eye = eye;
    timed.address = address;
    timed.value = word;
    timed.cycle = 0;
    timed.strobe = record - pix_period;
    timed.record = true;
    timed_writes_.push_back(timed);
    timed_record_ = record;
    report_note(now, "%s write timed for the %s record of row %d predicted at %.3f us (%d cycles)",
                reg::name_of(address).c_str(), eye_name(eye), row, double(record) / microsecond, last->answer);
    done = false;
    phase_ = 1;
    first = timed.strobe - Time(1.5 * double(pix_period)) - 95 * spi_half_ - now;
    return command_wait;
  }
  queue_transfer(false, address, {word}, 0);
  done = true;
  return command_spi;
}

int Harness::read_at_release_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first) {
  // read_at_release CYCLE REGISTER expect E: one word, its request in cycle CYCLE after the last reset
  double cycle = 0;
  uint32_t address = 0;
  number_at(words, 1, cycle);
  reg::lookup(words[2], address);
  done = false;

  if (phase_ == 0) {
    done = true;
    if (last_edge_ < 0 || pix_resets_.empty() || pix_resets_.back().second < now) {
      report_error(now, "read_at_release needs a pix_clk edge from the probes and a reset still running");
      return -1;
    }

    // pix_rst leaves reset on the second edge after the release, which the
    // panel reset pins show. The request lands in the cycle named as a
    // write_at strobe does, 1.5 cycles after the last address edge.
    const Time end = pix_resets_.back().second;
    const Time after = last_edge_ + ((end - last_edge_) / pix_period + 1) * pix_period;
    const Time release = after + pix_period;
    const Time rise = release + Time((cycle - 1.5) * double(pix_period));
    const Time start = rise - 31 * spi_half_;
    if (start <= now) {
      report_error(now, "read_at_release is %.1f us too late", double(now - start) / microsecond);
      return -1;
    }
    release_edges_.push_back(release);
    report_note(now, "read of %s timed for cycle %d after pix_clk leaves reset, predicted at %.3f us",
                reg::name_of(address).c_str(), int(cycle), double(release) / microsecond);
    done = false;
    phase_ = 1;
    first = start - now;
    return command_wait;
  }
  if (phase_ == 1) {
    queue_transfer(true, address, {}, 1);
    phase_ = 2;
    return command_spi;
  }
  check_read(words, 3, address, 1, now);
  done = true;
  return -1;
}

// the strobe cycle of every timed write, from the register write probe
void Harness::judge_timed_writes(Time now) {
  for (const TimedWrite& timed : timed_writes_) {
    const std::string name = reg::name_of(timed.address);
    if (timed.record) {
      judge_record_write(timed, now);
      continue;
    }
    const PanelChecker& panel = *panels[timed.eye];
    Time strobe = -1;
    for (int count = 0; count < panel.frame_starts(); ++count)
      if (std::llabs(panel.frame_start_time(count) - timed.strobe) <= pix_period / 2) strobe = panel.frame_start_time(count);
    if (timed.last_rise < 0) {
      report_error(now, "timed write to %s was never sent", name.c_str());
      continue;
    }
    if (strobe < 0) {
      report_error(now, "timed write to %s: no %s frame start where one was predicted", name.c_str(),
                   eye_name(timed.eye));
      continue;
    }
    if (timed.landed < 0) {
      report_error(now, "timed write to %s: the register write probe never saw its strobe", name.c_str());
      continue;
    }
    const int cycle = int(std::llround(double(timed.landed - strobe) / double(pix_period))) - 1;
    const double before = double(strobe + pix_period - timed.last_rise) / double(pix_period);
    report_note(now,
                "timed write to %s: last sck edge %.1f pix_clk cycles before the copy edge, write strobe in cycle %d "
                "of the %s frame start strobe, %s",
                name.c_str(), before, cycle, eye_name(timed.eye),
                timed.cycle <= 0 ? "to be taken by that copy" : "to be left for the next copy");
    if (cycle != timed.cycle)
      report_error(now, "timed write to %s reached pix_clk in cycle %d of the frame start strobe, the case needs %d",
                   name.c_str(), cycle, timed.cycle);
  }
}

int Harness::limit_pose_step(const std::vector<std::string>& words, Time now, bool& done) {
  // limit_pose EYE rank K scale S at start|end tag T
  const int eye = parse_eye(words[1]);
  double rank = 0, scale = 1, tag = 0;
  if (words[2] != "rank" || !number_at(words, 3, rank) || words[4] != "scale" || !number_at(words, 5, scale) ||
      (words[6] != "start" && words[6] != "end") || words[7] != "tag" || !number_at(words, 8, tag)) {
    report_error(now, "limit_pose EYE rank K scale S start|end tag T");
    done = true;
    return -1;
  }
  done = phase_ == 1;
  if (phase_ == 0) {
    const LimitPose pose = limit_pose(eye, int(rank), scale, words[6] == "end", now);
    queue_transfer(false, reg::eye_base(eye) + reg::pose_start,
                   {uint32_t(pose.start.w), uint32_t(pose.start.x), uint32_t(pose.start.y), uint32_t(pose.start.z),
                    uint32_t(pose.end.w), uint32_t(pose.end.x), uint32_t(pose.end.y), uint32_t(pose.end.z)},
                   0);
    phase_ = 1;
    return command_spi;
  }
  queue_transfer(false, reg::eye_base(eye) + reg::pose_commit, {uint32_t(tag)}, 0);
  return command_spi;
}

// the model's worst-case trajectories, ranked by their margin in the strip window at the rows shown
LimitPose Harness::limit_pose(int eye, int rank, double scale, bool at_end, Time now) {
  const double line = host_line_words / host_clock_hz;
  const double mid_scan = 512 * line;
  const int v_active = int(mirror.current(reg::v_active));
  const int step = int(mirror.current(reg::eye_base(eye) + reg::row_time_step));
  const int lead_lines = lead(eye);
  const double span = step > 0 ? double(1 << 24) / step : 1024;
  const double first_row = at_end ? 1024 - span : 0;

  // frame parameters, lens center and scales as the next copy will take them
  bridge::ChromaOptions chroma;
  bridge::EyeFrameParams params = params_at(eye, now, &chroma);
  const bridge::Reciprocals reciprocals = bridge::frame_reciprocals(params.focal_x, params.focal_y);
  const bridge::PlaneOffsets fixed = bridge::plane_offsets(params);

  struct Candidate {
    LimitPose pose;
    int margin = 0;
    int low_offset = 0;
    int high_offset = 0;
    std::string label;
  };
  std::vector<Candidate> list;
  const double limit_rates[3] = {40 * scale, 80 * scale, 30 * scale};
  for (int signs = 0; signs < 8; ++signs)
    for (double error : {-2e-3, 0.0, 2e-3}) {
      const double pitch = signs & 1 ? -limit_rates[0] : limit_rates[0];
      const double yaw = signs & 2 ? -limit_rates[1] : limit_rates[1];
      const double roll = signs & 4 ? -limit_rates[2] : limit_rates[2];
      auto pose = [&](double rows) { return bridge::quantize(turn(pitch, yaw, roll, rows * line - mid_scan + error)); };
      Candidate candidate;
      candidate.pose.start = pose(first_row);
      candidate.pose.end = pose(first_row + span);
      params.start = candidate.pose.start;
      params.end = candidate.pose.end;

      // Each plane's rows move by its vertical offset, which the lanes form
      // per sample from the static offset and the chromatic accumulator.
      int margin = 1 << 20;
      for (int v = 0; v < v_active; ++v) {
        const bridge::RowSetupDetail detail = bridge::row_setup_detail(params, reciprocals, v);
        bridge::RowRecord record = detail.record;
        record.spare = bridge::chroma_row_setup(detail, params, chroma).spare;
        const int n = v + lead_lines;
        for (int k = 0; k < 640; k = k == 637 ? 639 : k + 7)
          for (int lane = 0; lane < 2; ++lane) {
            const bridge::Position position = bridge::reproject(record, lane, k, params.source_cx, params.source_cy);
            const bridge::PlaneOffsets offsets = bridge::lane_offsets(record, fixed, lane, k);
            const int low_offset = std::min({0, offsets.red_y, offsets.blue_y});
            const int high_offset = std::max({0, offsets.red_y, offsets.blue_y});
            candidate.low_offset = std::min(candidate.low_offset, low_offset);
            candidate.high_offset = std::max(candidate.high_offset, high_offset);
            const int low_row = (position.y6 + low_offset) >> 6;
            const int high_row = (position.y6 + high_offset) >> 6;
            margin = std::min({margin, low_row - (n - bridge::window_rows), (n - 2) - high_row});
          }
      }
      candidate.margin = margin;
      char text[96];
      std::snprintf(text, sizeof text, "rates %+.0f %+.0f %+.0f deg/s, error %+.0f ms", pitch, yaw, roll, error * 1e3);
      candidate.label = text;
      list.push_back(candidate);
    }
  std::stable_sort(list.begin(), list.end(),
                   [](const Candidate& a, const Candidate& b) { return a.margin < b.margin; });
  const Candidate& chosen = list[std::min<size_t>(size_t(rank), list.size() - 1)];
  report_note(now, "%s limit pose rank %d, %s, %s rows, window margin %d rows, vertical plane offsets %d to %d/64",
              eye_name(eye), rank, chosen.label.c_str(), at_end ? "last" : "first", chosen.margin,
              chosen.low_offset, chosen.high_offset);
  return chosen.pose;
}

// DUT and loopback events

void Harness::row_load(int eye, Time now, int index, int n) {
  panels[eye]->row_load(now, index, n);
  row_history_[eye].push_back({now, index, n});
  last_snapshot_[eye] = now;

  // a count seen on this very edge was paired with the previous snapshot, it belongs to this one
  auto& [when, gap] = last_gap_[eye];
  if (gap > 0 && std::llabs(when - now) <= pix_period / 2) {
    if (--snapshot_gaps_[eye][gap] == 0) snapshot_gaps_[eye].erase(gap);
    ++snapshot_gaps_[eye][1];
    gap = 0;
  }
}

void Harness::mailbox_taken(int eye, Time now, int state, int faults, int toggle, int idle) {
  static const char* states[] = {"down", "armed", "up", "invalid"};
  std::string causes;
  static const char* names[] = {"receiver not up", "receiver event", "watchdog", "schedule"};
  for (int bit = 0; bit < 4; ++bit)
    if (faults & (1 << bit)) causes += std::string(causes.empty() ? "" : ", ") + names[bit];
  report_note(now, "%s mailbox taken in state %s, toggle %d, watchdog idle %d cycles, fault %s", eye_name(eye),
              states[state & 3], toggle, idle, causes.empty() ? "none" : causes.c_str());
  mailboxes_[eye].push_back({now, state, faults, toggle, idle, -1});

  // every mailbox belongs to a host row 0 that has just completed, never to an earlier one
  const HostFrame* host = hosts[eye]->latest_row0_before(now);
  if (!host || double(now - host->row0_end) > 0.25 * line_time())
    report_error(now, "%s mailbox taken with no host row 0 completed in the quarter line before it", eye_name(eye));
}

void Harness::count_seen(int eye, Time now) {
  count_history_[eye].push_back(now);
  // the snapshot register takes the count one cycle after the probe sees it
  last_gap_[eye] = {now, 0};
  if (last_snapshot_[eye] >= 0 && double(now - last_snapshot_[eye]) < line_time() + double(pix_period)) {
    const int gap = int(std::llround(double(now - last_snapshot_[eye]) / double(pix_period))) + 1;
    ++snapshot_gaps_[eye][gap];
    last_gap_[eye] = {now, gap};
  }
  for (MailboxProbe& mailbox : mailboxes_[eye]) {
    if (mailbox.count_after >= 0) continue;
    mailbox.count_after = int(std::llround(double(now - mailbox.when) / double(pix_period)));
    report_note(now, "%s count seen %d pix_clk cycles after the mailbox", eye_name(eye), mailbox.count_after);
  }
}

// the probe runs on the pix_clk edge that ends the strobe cycle
void Harness::register_written(Time now, uint32_t address, uint32_t value) {
  last_edge_ = now;
  if (address == reg::setup_worst) setup_clears_.push_back(now);
  for (TimedWrite& timed : timed_writes_) {
    if (timed.last_rise < 0 || timed.landed >= 0 || timed.address != address || timed.value != value) continue;
    if (now <= timed.last_rise) continue;
    timed.landed = now;
    break;
  }
}

void Harness::pin(int number, Time now, int value) {
  if (number >= pin_reset) return;
  if (number == pin_led) {
    led_changes_.push_back({now, value});
    return;
  }
  if (number == pin_miso_float) {
    // the pin must follow the testbench's weak driver both ways while chip select is high
    ++miso_checks_;
    if (bool(value) == plants.miso && miso_failures_++ == 0)
      miso_first_failure_ = now;
    return;
  }
  if (number == pin_panel_reset_left || number == pin_panel_reset_right) {
    const int eye = number - pin_panel_reset_left;
    panel_reset_changes_[eye].push_back({now, value});
  }
  if (number == pin_vsync_left || number == pin_vsync_right) {
    const int eye = number - pin_vsync_left;
    if (value) {
      vsync_rise_[eye] = now;
    } else if (vsync_rise_[eye] > 0 && !in_startup(now)) {
      // the pin carries the panel's own vertical sync
      const double width = double(now - vsync_rise_[eye]) / double(pix_period);
      const double expected = double(mirror.at(reg::h_total, now)) *
                              double(int(mirror.at(reg::v_sync_end, now)) - int(mirror.at(reg::v_sync_start, now)));
      bool quiet = true;
      for (const auto& [start, end] : pix_resets_)
        if (now >= start && vsync_rise_[eye] <= end + 8 * pix_period) quiet = false;
      if (quiet && std::fabs(width - expected) > 1.5)
        report_error(now, "host_vsync_%c pulse %.1f pix_clk cycles, expected %.0f", eye ? 'r' : 'l', width, expected);
    }
  }
}

void Harness::check_pins(Time now) {
  // the panel reset output follows the pix_clk reset and nothing else
  if (loopback) return;
  for (int eye = 0; eye < eyes; ++eye) {
    for (const auto& [when, value] : panel_reset_changes_[eye]) {
      if (when < check_from_) continue;
      bool explained = false;
      for (const auto& [start, end] : pix_resets_) {
        if (!value && when >= start && when <= start + 4 * pix_period) explained = true;
        if (value && when >= end && when <= end + 8 * pix_period) explained = true;
      }
      if (!explained)
        report_error(when, "panel_%c_reset_n went %s outside a pix_clk reset", eye ? 'r' : 'l', value ? "high" : "low");
    }
    for (const auto& [start, end] : pix_resets_) {
      if (start < check_from_) continue;
      bool fell = false;
      for (const auto& [when, value] : panel_reset_changes_[eye])
        if (!value && when >= start && when <= start + 4 * pix_period) fell = true;
      if (!fell) report_error(start, "panel_%c_reset_n did not go low in the pix_clk reset", eye ? 'r' : 'l');
    }
  }
  (void)now;
}

void Harness::link_word(int link, Time now, uint64_t& word, int& mode, double& period) {
  if (link == link_host_left || link == link_host_right) {
    hosts[link]->next_word(now, word, mode, period);
    return;
  }
  emulators[link - link_emulated_left]->next_word(now, word, mode, period);
}

void Harness::link_decoded(int link, Time now, uint64_t word, int clock_slots, Time period, bool valid) {
  if (link < eyes) {
    panels[link]->word(now, word, clock_slots, period, valid);
    return;
  }

  // loopback: the host words must come back exactly
  const int eye = link - eyes;
  std::deque<TimedWord>& sent = hosts[eye]->recent_words();
  if (!valid) {
    row_checks_[eye].active = false;
    return;
  }
  if (clock_slots != clock_slots_expected) {
    report_error(now, "%s host echo: clock pattern 0x%02X", eye_name(eye), clock_slots);
    return;
  }
  // the word ends two bit times after the edge that completes it
  const double bit = double(period) / 7;
  const Time start = now + Time(2 * bit) - period;
  while (!sent.empty() && double(sent.front().start) < double(start) - 3 * bit) sent.pop_front();
  if (sent.empty() || std::fabs(double(sent.front().start - start)) > 3 * bit) {
    report_error(now, "%s host echo: no word sent near %.3f us", eye_name(eye), double(start) / microsecond);
    return;
  }
  const uint64_t expected = sent.front().word & ((uint64_t{1} << 56) - 1);
  sent.pop_front();
  ++echo_words_[eye];
  if (word != expected && echo_errors_[eye]++ < 8)
    report_error(now, "%s host echo: word 0x%014llX, sent 0x%014llX", eye_name(eye), (unsigned long long)word,
                 (unsigned long long)expected);
  if (!in_startup(now)) check_row_builder(eye, word, now);
}

// the model's row builder against the link format, rebuilt here from the specification
void Harness::check_row_builder(int eye, uint64_t word, Time now) {
  RowCheck& check = row_checks_[eye];
  const bool header = (word >> bridge::bit_hdr) & 1;
  const bool de = (word >> bit_de) & 1;
  if (word == bridge::sync_word()) {
    if (check.active && !hosts[eye]->planted_cut(check.index))
      report_error(now, "%s row %d ends without its CRC word", eye_name(eye), check.index);
    check = RowCheck();
    check.active = true;
    check.crc = 0xFFFFFFFFu;
    return;
  }
  if (!check.active) return;
  if (!header && !de) {
    if (!hosts[eye]->planted_cut(check.index))
      report_error(now, "%s row %d ends without its CRC word", eye_name(eye), check.index);
    check.active = false;
    return;
  }
  const uint64_t payload = word & ((uint64_t{1} << 48) - 1);
  if (header && check.words == 4 + 672) {
    const bool planted = uint32_t(payload) == (~check.crc ^ 1u) && hosts[eye]->planted_crc(check.index);
    if ((uint32_t(payload) != ~check.crc && !planted) || (payload >> 32) != 0)
      report_error(now, "%s row %d CRC word 0x%012llX, specification gives 0x%08X", eye_name(eye), check.index,
                   (unsigned long long)payload, ~check.crc);
    ++rows_verified_[eye];
    check.active = false;
    return;
  }
  if (check.words == 0) check.index = int(payload & 0x7FF);
  if ((check.words < 4 && !header) || (check.words >= 4 && !de) || (word >> 53) != 0 || ((word >> 48) & 1))
    report_error(now, "%s row %d word %d flags 0x%02llX", eye_name(eye), check.index, check.words + 1,
                 (unsigned long long)(word >> 48));
  for (int byte = 0; byte < 6; ++byte) {
    check.crc ^= uint32_t((payload >> (8 * byte)) & 0xFF);
    for (int bit = 0; bit < 8; ++bit) check.crc = (check.crc >> 1) ^ ((check.crc & 1) ? 0xEDB88320u : 0);
  }
  ++check.words;
}

int Harness::finish(Time now) {
  if (transfer_active_) finish_transfer();
  for (int eye = 0; eye < eyes; ++eye) panels[eye]->close_frame();
  check_pins(now);
  check_leds(now);
  report_note(now, "spi_miso released while spi_cs_n is high: %d of %d checks", miso_checks_ - miso_failures_,
              miso_checks_);
  if (miso_failures_)
    report_error(miso_first_failure_, "spi_miso %s while spi_cs_n is high in %d of %d checks",
                 plants.miso ? "released (the case expects it driven)" : "driven", miso_failures_, miso_checks_);
  if (miso_checks_ == 0) report_error(now, "spi_miso was never checked");

  for (const auto& [key, value] : flips)
    if (!flips_applied_.count(key))
      report_error(now, "planted error at %s frame %d row %d column %d was never compared", eye_name(std::get<0>(key)),
                   std::get<1>(key), std::get<2>(key), std::get<3>(key));

  judge_timed_writes(now);
  judge_setup(now);
  for (Time release : release_edges_) {
    bool seen = false;
    for (const auto& [when, value] : panel_reset_changes_[0])
      if (value && std::llabs(when - release) <= pix_period / 2) seen = true;
    if (!seen)
      report_error(release, "panel_l_reset_n did not rise at %.3f us, where a timed read expected pix_clk out of reset",
                   double(release) / microsecond);
  }
  for (int eye = 0; eye < eyes; ++eye) panels[eye]->judge_timed_clears(now);
  judge_signatures(now);

  // timed commits against the interface window
  for (size_t index = 0; index < commits.size(); ++index) {
    const CommitRecord& commit = commits[index];
    if (!commit.swept) continue;
    if (branches[commit.eye].size() != 1) {
      report_error(now, "%s: %zu pose histories still fit the pixels", eye_name(commit.eye),
                   branches[commit.eye].size());
      continue;
    }
    const PanelChecker& panel = *panels[commit.eye];
    int predicted = -1;
    for (int count = 0; count < panel.frame_starts(); ++count)
      if (std::llabs(panel.frame_start_time(count) - commit.predicted_copy) <= pix_period / 2) predicted = count;
    if (predicted < 0) {
      report_error(now, "%s commit tag %u: no frame start where one was predicted", eye_name(commit.eye), commit.tag);
      continue;
    }
    // a commit not taken by its copy may be overwritten by the next one before it steers a frame
    const PoseBranch& branch = branches[commit.eye][0];
    auto taken = branch.taken_at.find(int(index));
    const bool at_copy = taken != branch.taken_at.end() && taken->second == predicted;
    const Time copy = panel.frame_start_time(predicted) + pix_period;
    const double before = double(copy - commit.last_rise) / double(pix_period);
    report_note(now, "%s commit tag %u: last sck edge %.1f pix_clk cycles before the copy edge, %s",
                eye_name(commit.eye), commit.tag, before, at_copy ? "taken by that copy" : "left for a later copy");
    if (commit.late <= copy && !at_copy)
      report_error(now, "%s commit tag %u reached pix_clk before the copy but was not taken", eye_name(commit.eye),
                   commit.tag);
    if (commit.early > copy && at_copy)
      report_error(now, "%s commit tag %u was taken before it could reach pix_clk", eye_name(commit.eye), commit.tag);
  }

  for (int eye = 0; eye < eyes; ++eye) {
    PanelChecker& panel = *panels[eye];
    report_note(now,
                "%s panel: %d frames, %lld with video, %lld video or black, rows %lld exact, %lld partly black, "
                "%lld black, %lld not checked, %lld wrong, %lld words",
                eye_name(eye), panel.frames_seen(), (long long)panel.video_frames, (long long)panel.maybe_frames,
                (long long)panel.rows_exact,
                (long long)panel.rows_mixed, (long long)panel.rows_black, (long long)panel.rows_skipped,
                (long long)panel.rows_failed, (long long)panel.words_decoded);
    report_note(now, "%s panel: %lld rows compared with a pattern, %lld pattern frames predicted whole",
                eye_name(eye), (long long)panel.rows_pattern, (long long)panel.pattern_frames);
    if (panel.pattern_frames < expect_pattern_[eye])
      report_error(now, "%s panel showed %lld pattern frames, the case needs %d", eye_name(eye),
                   (long long)panel.pattern_frames, expect_pattern_[eye]);
    if (panel.video_frames < expect_video_[eye] || (expect_video_[eye] > 0 && panel.rows_exact == 0))
      report_error(now, "%s panel showed %lld video frames, the case needs %d", eye_name(eye),
                   (long long)panel.video_frames, expect_video_[eye]);
    for (int frame : expect_shown_[eye])
      if (!panel.shown_hosts.count(frame))
        report_error(now, "%s panel never showed host frame %d from its row 0", eye_name(eye), frame);
    if (expect_strip_[eye] == 1 && panel.strip_high != 0)
      report_error(now, "%s: the model clamps %lld samples where the case expects none", eye_name(eye),
                   (long long)panel.strip_high);
    if (expect_strip_[eye] == 2 && panel.strip_low == 0)
      report_error(now, "%s: the model clamps no samples where the case expects some", eye_name(eye));
    if (expect_strip_[eye] && !counters_read_[eye])
      report_error(now, "%s: clamp counters were never read", eye_name(eye));
    if (loopback) {
      report_note(now, "%s host echo: %lld words compared, %lld rows checked against the link format",
                  eye_name(eye), (long long)echo_words_[eye], (long long)rows_verified_[eye]);
      if (echo_words_[eye] < 1000 || rows_verified_[eye] == 0)
        report_error(now, "%s host echo compared too little", eye_name(eye));
    }
  }

  // rows started together on both eyes
  if (together_expected > 0) {
    const std::vector<RowProbe>& right = row_history_[1];
    int rows = 0, together = 0;
    size_t next = 0;
    for (const RowProbe& row : row_history_[0]) {
      if (row.when < check_from_) continue;
      ++rows;
      while (next < right.size() && right[next].when < row.when - pix_period / 2) ++next;
      if (next < right.size() && std::llabs(right[next].when - row.when) <= pix_period / 2 &&
          right[next].index == row.index)
        ++together;
    }
    report_note(now, "%d of %d left rows started in the same pix_clk cycle as the same right row", together, rows);
    if (together < together_expected)
      report_error(now, "%d left rows started together with the right eye, the case needs %d", together,
                   together_expected);
  }

  static const char* state_names[] = {"down", "armed", "up"};
  for (const MailboxExpect& expect : mailbox_expects_) {
    bool found = false;
    for (const MailboxProbe& mailbox : mailboxes_[expect.eye]) {
      if (expect.state >= 0 && mailbox.state != expect.state) continue;
      if (expect.fault == 0 && mailbox.faults != 0) continue;
      if (expect.fault > 0 && !(mailbox.faults & expect.fault)) continue;
      if (expect.count_after >= 0 && mailbox.count_after != expect.count_after) continue;
      found = true;
    }
    if (!found)
      report_error(now, "%s: no mailbox taken in state %s with fault mask %d and the count seen %d cycles later",
                   eye_name(expect.eye), expect.state < 0 ? "any" : state_names[expect.state], expect.fault,
                   expect.count_after);
  }

  for (int eye = 0; eye < eyes; ++eye) {
    if (snapshot_gaps_[eye].empty()) continue;
    std::string closest;
    int listed = 0;
    for (const auto& [cycles, rows] : snapshot_gaps_[eye]) {
      if (listed++ == 8) break;
      closest += " " + std::to_string(cycles) + " (" + std::to_string(rows) + ")";
    }
    report_note(now, "%s: cycles from a row snapshot to the count it missed, closest (rows):%s", eye_name(eye),
                closest.c_str());
  }
  for (const auto& [eye, cycles] : snapshot_expects_)
    if (!snapshot_gaps_[eye].count(cycles))
      report_error(now, "%s: no row snapshot missed a count by exactly %d pix_clk cycles", eye_name(eye), cycles);

  const int total = error_count();
  std::printf("%s: %s, %d errors, %.3f ms simulated\n", case_name_.c_str(), total ? "FAIL" : "PASS", total,
              double(now) / millisecond);
  std::fflush(stdout);
  return total;
}

}  // namespace tb

// DPI

extern "C" {

int tb_start(int loopback, const char* case_path) {
  return tb::Harness::get().start(loopback != 0, case_path ? case_path : "");
}

int tb_command(long long now, long long* first, long long* second) {
  int64_t a = 0, b = 0;
  const int code = tb::Harness::get().command(now, a, b);
  *first = a;
  *second = b;
  return code;
}

int tb_spi_mosi(int index) { return tb::Harness::get().spi_mosi(index); }

void tb_spi_miso(int index, int value, long long last_rise) { tb::Harness::get().spi_miso(index, value, last_rise); }

void tb_row_load(int eye, long long now, int index, int count) {
  tb::Harness::get().row_load(eye, now, index, count);
}

void tb_frame_start(int eye, long long now) { tb::Harness::get().frame_start(eye, now); }

void tb_mailbox(int eye, long long now, int state, int faults, int toggle, int idle) {
  tb::Harness::get().mailbox_taken(eye, now, state, faults, toggle, idle);
}

void tb_count(int eye, long long now) { tb::Harness::get().count_seen(eye, now); }

void tb_register_write(int address, int data, long long now) {
  tb::Harness::get().register_written(now, uint32_t(address), uint32_t(data));
}

void tb_pin(int pin, long long now, int value) { tb::Harness::get().pin(pin, now, value); }

void tb_setup_probe() { tb::Harness::get().setup_probe_bound(); }

void tb_event_probe() { tb::Harness::get().event_probe_bound(); }

void tb_setup_request(int eye, long long now, int row) { tb::Harness::get().setup_request(eye, now, row); }

void tb_setup_record(int eye, long long now, int row) { tb::Harness::get().setup_record(eye, now, row); }

void tb_signature_probe(int eye) { tb::Harness::get().signature_probe_bound(eye); }

void tb_sent_word(int eye, long long now, long long word, int signature, int reset) {
  tb::Harness::get().sent_word(eye, now, uint64_t(word), uint32_t(signature), reset != 0);
}

int tb_finish(long long now) { return tb::Harness::get().finish(now); }

void tb_link_word(int link, long long now, long long* word, int* mode, double* period, int* skew_version) {
  uint64_t value = 0;
  tb::Harness& harness = tb::Harness::get();
  harness.link_word(link, now, value, *mode, *period);
  *word = (long long)value;
  *skew_version = link < tb::eyes ? harness.hosts[link]->skew_version() : 0;
}

int tb_link_skew(int link, int pair) { return link < tb::eyes ? tb::Harness::get().hosts[link]->skew(pair) : 0; }

void tb_link_decoded(int link, long long now, long long word, int clock_slots, long long period, int valid) {
  tb::Harness::get().link_decoded(link, now, uint64_t(word), clock_slots, period, valid != 0);
}

int tb_stub_status() { return tb::Harness::get().stub_status(); }

int tb_stub_read(int address, long long now) { return int(tb::Harness::get().stub_read(uint32_t(address), now)); }

void tb_stub_write(int address, int data, long long now) {
  tb::Harness::get().stub_write(uint32_t(address), uint32_t(data), now);
}
}
