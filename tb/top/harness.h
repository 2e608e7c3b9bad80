#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <limits>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "bridge_model.h"

namespace tb {

using Time = int64_t;  // picoseconds

constexpr Time nanosecond = 1000;
constexpr Time microsecond = 1000 * nanosecond;
constexpr Time millisecond = 1000 * microsecond;

constexpr double host_clock_hz = 69.696e6;
constexpr double panel_clock_hz = 71.28e6;
constexpr int host_line_words = 704;
constexpr int panel_columns = 1280;
constexpr int eyes = 2;

// command codes and pins, shared with the SystemVerilog testbench
enum Command { command_wait = 0, command_spi = 1, command_reset = 2, command_finish = 3 };

enum Pin {
  pin_panel_reset_left = 0,
  pin_panel_reset_right = 1,
  pin_vsync_left = 2,
  pin_vsync_right = 3,
  pin_led = 4,
  pin_miso_float = 5,
  pin_reset = 8
};

enum Domain { domain_pix = 0, domain_rx_left = 1, domain_rx_right = 2, domain_tx_right = 3, domain_board = 4 };

// link mode bits of the serializer
constexpr int clock_running = 1;
constexpr int clock_level = 2;
constexpr int data_on = 4;

// link numbers of the serializers and decoders
constexpr int link_host_left = 0;
constexpr int link_host_right = 1;
constexpr int link_emulated_left = 2;
constexpr int link_emulated_right = 3;

// word bits
constexpr int bit_de = bridge::bit_de;
constexpr int bit_hs = bridge::bit_hs;
constexpr int bit_vs = bridge::bit_vs;
constexpr uint64_t reserved_bits = (uint64_t{1} << 48) | (uint64_t{0xF} << 52);
constexpr int clock_slots_expected = 0x63;  // 1100011, slot 0 in bit 0

// eye search: one row to find the line phase and one per tap, then up to
// four lines more while the phase is searched at other taps of pair 7
constexpr int sweep_rows = 129;
constexpr int sweep_extra_rows = 6;
constexpr int delay_taps = 128;
constexpr double delay_step_ps = 25.0;
constexpr double sampling_window_ps = 100.0;  // IDDR71B model, either side of the edge
constexpr int counter_count = 11;
constexpr int setup_bound = 360;  // row setup answer, pix_clk cycles
constexpr int setup_full_scale = 511;
// pix_clk cycles from the last word of a frame in the transmitter's input
// register to the first cycle in which FRAME_SIGNATURE holds its CRC
constexpr int signature_latency = 3;

const char* eye_name(int eye);
const char* counter_name(int index);  // from STRIP_CLAMPS

// reporting
void report_error(Time now, const char* format, ...) __attribute__((format(printf, 2, 3)));
void report_note(Time now, const char* format, ...) __attribute__((format(printf, 2, 3)));
int error_count();

// register map
namespace reg {
constexpr uint32_t id = 0x0000;
constexpr uint32_t status = 0x0001;
constexpr uint32_t control = 0x0002;
constexpr uint32_t version = 0x0003;
constexpr uint32_t global_param_status = 0x0004;
constexpr uint32_t setup_worst = 0x0005;
constexpr uint32_t h_total = 0x0010;
constexpr uint32_t h_active = 0x0011;
constexpr uint32_t h_sync_start = 0x0012;
constexpr uint32_t h_sync_end = 0x0013;
constexpr uint32_t v_total = 0x0014;
constexpr uint32_t v_active = 0x0015;
constexpr uint32_t v_sync_start = 0x0016;
constexpr uint32_t v_sync_end = 0x0017;
constexpr uint32_t host_rows = 0x0018;
constexpr uint32_t watchdog_row = 0x0019;
constexpr uint32_t watchdog_frame = 0x001A;

constexpr uint32_t eye_base(int eye) { return 0x100 * uint32_t(eye + 1); }
constexpr uint32_t pose_start = 0x00;
constexpr uint32_t pose_end = 0x04;
constexpr uint32_t pose_commit = 0x08;
constexpr uint32_t pose_status = 0x09;
constexpr uint32_t pose_frame = 0x0A;
constexpr uint32_t frame_count = 0x0B;
constexpr uint32_t render = 0x0C;
constexpr uint32_t focal_x = 0x10;
constexpr uint32_t focal_y = 0x11;
constexpr uint32_t panel_cx = 0x12;
constexpr uint32_t panel_cy = 0x13;
constexpr uint32_t source_cx = 0x14;
constexpr uint32_t source_cy = 0x15;
constexpr uint32_t row_time_step = 0x16;
constexpr uint32_t lead = 0x17;
constexpr uint32_t deskew_low = 0x18;
constexpr uint32_t deskew_high = 0x19;
constexpr uint32_t plane_red = 0x1A;
constexpr uint32_t plane_blue = 0x1B;
constexpr uint32_t eye_control = 0x1C;
constexpr uint32_t eye_status = 0x1D;
constexpr uint32_t taps_low = 0x1E;
constexpr uint32_t taps_high = 0x1F;
constexpr uint32_t color = 0x20;
constexpr uint32_t widths_low = 0x29;
constexpr uint32_t widths_high = 0x2A;
constexpr uint32_t lens_cx = 0x2B;
constexpr uint32_t lens_cy = 0x2C;
constexpr uint32_t red_scale = 0x2D;
constexpr uint32_t blue_scale = 0x2E;
constexpr uint32_t strip_clamps = 0x30;
constexpr uint32_t image_clamps = 0x31;
constexpr uint32_t crc_errors = 0x32;
constexpr uint32_t sequence_errors = 0x33;
constexpr uint32_t align_losses = 0x34;
constexpr uint32_t watchdog_trips = 0x35;
constexpr uint32_t schedule_misses = 0x36;
constexpr uint32_t link_downs = 0x37;
constexpr uint32_t frames_shown = 0x38;
constexpr uint32_t receiver_downs = 0x39;
constexpr uint32_t offset_saturations = 0x3A;
constexpr uint32_t counters_end = 0x3B;
constexpr uint32_t param_status = 0x3B;
constexpr uint32_t pattern = 0x3C;
constexpr uint32_t pattern_color = 0x3D;
constexpr uint32_t frame_signature = 0x3E;


constexpr uint32_t gamma(int eye, int channel, int index) {
  return 0x1000 + 0x1000 * uint32_t(eye) + 0x400 * uint32_t(channel) + uint32_t(index);
}

bool lookup(const std::string& name, uint32_t& address);
std::string name_of(uint32_t address);
uint32_t reset_value(uint32_t address);
bool is_counter(uint32_t address);
bool is_gamma(uint32_t address);
bool is_mapped(uint32_t address);
uint32_t read_mask(uint32_t address);
}  // namespace reg

// a register write with the window in which it reaches pix_clk
struct RegisterWrite {
  uint32_t address = 0;
  uint32_t value = 0;
  Time early = 0;
  Time late = 0;
};

// the registers as the testbench wrote them, with their history
class RegisterMirror {
 public:
  RegisterMirror();
  void write(const RegisterWrite& write);
  void reset(Time when);
  uint32_t current(uint32_t address) const;
  // value in force at a time, ambiguous when a write may land either side
  uint32_t at(uint32_t address, Time when, bool* ambiguous = nullptr) const;
  // every value that may act at some time in [from, to], when a write acts up to delay after its window
  std::set<uint32_t> between(uint32_t address, Time from, Time to, Time delay) const;
  // window ends of the writes to an address that may act after a time
  void write_edges(uint32_t address, Time from, Time delay, std::vector<Time>& edges) const;
  Time last_change(uint32_t address) const;

 private:
  std::map<uint32_t, uint32_t> values_;
  std::map<uint32_t, std::vector<RegisterWrite>> history_;
  std::vector<Time> resets_;
};

// a period in which the eye may react, after which it must be black
struct Disturbance {
  std::string what;
  Time start = 0;      // earliest reaction
  Time loss = 0;       // black is required two panel lines later
  Time clear = 0;      // a row 0 after this is taken for sure
  Time hard_end = -1;  // a row 0 before this is never taken, start when negative
};

// one host row as it went over the wire
struct SentRow {
  int frame = 0;
  int row = 0;
  Time start = 0;
  Time end = 0;
  bool corrupt = false;
  bool out_of_sequence = false;
  bool sync_broken = false;
  bool cut = false;     // the host started its next line inside the row
  bool cut_at_index = false;  // ... right after its sync word, so no index word came
  bool unseen = false;  // the sync word did not follow an idle word
  int index = 0;
};

// one increment that the host's rows imply for a counter, sure or possible
struct CounterEvent {
  Time when = 0;
  int counter = 0;  // offset from STRIP_CLAMPS
  bool sure = true;
};

// the receiver's row checks as the host sent the rows, for the error counters
struct ReceiverLedger {
  bool hunting = true;
  bool unsure = false;  // a row 0 close to a recovery may or may not have been taken
  bool aligned = false;
  int expected_row = 0;
  bool expected_frame_bit = false;
  Time recovered = 0;
  std::vector<CounterEvent> events;
  void add(Time when, uint32_t counter, bool sure) { events.push_back({when, int(counter - reg::strip_clamps), sure}); }
};

struct HostFrame {
  int number = 0;
  bool frame_bit = false;
  bridge::Quat render;
  std::shared_ptr<bridge::SourceFrame> source;
  Time row0_start = -1;
  Time row0_end = -1;
  bool row0_good = false;
};

struct DriftSettings {
  double base_ppm = 0;
  double swing_ppm = 0;
  double period_ms = 1;
  double phase = 0;
};

struct TimedWord {
  Time start = 0;
  uint64_t word = 0;
};

// host link generator of one eye
class HostLink {
 public:
  explicit HostLink(int eye);

  void configure(int rows, int lines, const DriftSettings& drift, uint32_t seed);
  void start(Time now, int line);
  void link_off(Time now);
  void link_on(Time now, int line);
  void clock_off(Time now);
  void clock_on(Time now, int line);
  void rows_off(Time now);
  void rows_on(Time now);
  void receiver_reset(Time start, Time end);
  void set_render(const bridge::Quat& render) { render_ = render; }
  void corrupt_crc(int frame, int row) { crc_errors_[{frame, row}] = true; }
  void corrupt_sync(int frame, int row) { sync_errors_[{frame, row}] = true; }
  void set_skew(const std::array<int, 9>& skew) {
    skew_ = skew;
    ++skew_version_;
  }
  int skew(int pair) const { return pair >= 0 && pair < 9 ? skew_[pair] : 0; }
  int skew_version() const { return skew_version_; }
  void sweep(Time now, bool was_aligned);
  void cancel_sweep(Time now);
  bool sweeping() const { return sweep_open_ >= 0; }
  void delay_row(int frame, int row, int lines) { late_rows_[{frame, row}] = lines; }
  void send_index(int frame, int row, int index) { sent_indexes_[{frame, row}] = index; }
  void restart_after(int frame, int row) { restarts_[{frame, row}] = true; }
  void restart_line(int frame, int row, int word) { line_restarts_[{frame, row}] = word; }
  void hold_words(int words) { hold_words_ = words; }
  void keep_words() { keep_words_ = true; }
  bool planted_crc(int row) const {
    for (const auto& [key, flag] : crc_errors_)
      if (key.second == row) return true;
    return false;
  }
  bool planted_cut(int row) const {
    for (const auto& [key, word] : line_restarts_)
      if (key.second == row && word < bridge::row_payload_words) return true;
    return false;
  }

  // next word of the serializer
  void next_word(Time now, uint64_t& word, int& mode, double& period);

  double period_at(Time now) const;
  double line_time() const;
  const HostFrame* frame(int number) const;
  const HostFrame* latest_row0_before(Time when) const;
  int rows_complete(int frame, Time when) const;
  Time row_end(int frame, int row) const;
  std::vector<Disturbance>& disturbances() { return disturbances_; }
  const std::vector<Disturbance>& disturbances() const { return disturbances_; }
  int rows() const { return rows_; }
  int lines() const { return lines_; }
  const DriftSettings& drift() const { return drift_; }
  int frame_number() const { return frame_number_; }
  bool started() const { return started_; }
  std::deque<TimedWord>& recent_words() { return recent_words_; }
  ReceiverLedger& ledger() { return ledger_; }

 private:
  void begin_line(Time now);
  void begin_frame();
  void record_row(const SentRow& row);
  std::shared_ptr<bridge::SourceFrame> make_source(int number) const;

  int eye_;
  int rows_ = 88;
  int lines_ = 96;
  DriftSettings drift_;
  uint32_t seed_ = 1;
  bridge::Quat render_;

  bool started_ = false;
  bool begun_ = false;
  int restart_line_ = -1;
  bool clock_ = true;
  bool clock_high_ = false;
  bool data_ = true;
  bool rows_enabled_ = true;

  int frame_number_ = 0;
  int line_ = 0;
  int inserted_ = 0;
  int word_ = 0;
  int line_words_ = host_line_words;
  bool previous_idle_ = true;
  int line_row_ = -1;
  bool line_vsync_ = false;
  std::vector<uint64_t> row_words_;
  SentRow current_row_;
  bool row_open_ = false;

  int open_outage_ = -1;
  int rows_gap_ = -1;
  int late_open_ = -1;
  bool restart_pending_ = false;
  bool restart_cuts_frame_ = false;
  int hold_words_ = 0;
  bool line_out_of_sequence_ = false;

  void receive_row(const SentRow& row);
  void receiver_lost(Time now);

  std::map<std::pair<int, int>, bool> crc_errors_;
  std::map<std::pair<int, int>, bool> sync_errors_;
  std::array<int, 9> skew_{};
  int skew_version_ = 0;
  int sweep_open_ = -1;
  int sweep_rows_left_ = 0;
  bool line_sync_broken_ = false;
  Time line_start_ = 0;
  ReceiverLedger ledger_;
  std::map<std::pair<int, int>, int> late_rows_;
  std::map<std::pair<int, int>, int> sent_indexes_;
  std::map<std::pair<int, int>, bool> restarts_;
  std::map<std::pair<int, int>, int> line_restarts_;
  std::map<int, HostFrame> frames_;
  std::deque<SentRow> sent_;
  std::vector<Disturbance> disturbances_;
  std::deque<TimedWord> recent_words_;
  bool keep_words_ = false;
};

// frame parameters of one eye as copied at a frame start, one per pose history
struct FrameParams {
  bridge::EyeFrameParams params;
  bridge::ChromaOptions chroma;
  uint16_t tag = 0;
  int branch = 0;
};

// one possible history of the pose buffers, split where a commit may land either side of a copy
struct PoseBranch {
  int id = 0;
  bridge::Quat active_start, active_end;
  bridge::Quat committed_start, committed_end;
  uint16_t active_tag = 0;
  uint16_t committed_tag = 0;
  int committed_index = -1;
  bool pending = false;
  std::vector<int> deferred;
  std::map<int, int> taken_at;  // commit index to frame-start count
};

struct CommitRecord {
  int eye = 0;
  uint16_t tag = 0;
  Time last_rise = 0;
  Time early = 0;
  Time late = 0;
  bool processed = false;
  bool swept = false;
  Time predicted_copy = -1;
  bridge::Quat start, end;
};

struct RowProbe {
  Time when = 0;
  int index = 0;
  int n = 0;
};

enum FrameMode { mode_black = 0, mode_maybe = 1, mode_video = 2 };

struct PanelFrame {
  int index = -1;
  Time row0 = 0;
  Time frame_start = -1;  // strobe of the copy that the frame runs on
  int mode = mode_black;
  int host_frame = -1;
  std::vector<FrameParams> candidates;
  std::vector<bool> alive;
  bool black_seen = false;
  Time black_time = -1;
  Time transition_end = -1;

  // the panel test copy that the frame runs on
  int pattern = 0;
  uint32_t pattern_color = 0xFFFFFF;
  int lens_column = 0;
  int lens_line = 0;
  bool pattern_shown = false;

  // the words that the model gives for the frame, while every row so far is predicted
  std::vector<uint64_t> words;
  int rows_predicted = 0;
  bool predicted = true;
};

// the panel test registers as one frame start copy takes them
struct PatternCopy {
  int pattern = 0;
  uint32_t color = 0xFFFFFF;
  uint32_t lens_cx = 0x27F800;
  uint32_t lens_cy = 0x1FF800;
};

// a complete panel frame as the decoder saw it, with the model's signature where it predicts every word
struct ModelFrame {
  int frame = -1;
  Time end = 0;  // decoded end of the last active row
  bool predicted = false;
  uint32_t signature = 0;
  int pattern = 0;
  int mode = 0;
};

// a frame signed at the transmitter's input, from the word and signature probes
struct SignedFrame {
  Time first_word = 0;
  Time last_word = 0;  // probe edge that ends the cycle of the frame's last word
  Time due = 0;        // probe edge that ends the first cycle with the new register value
  uint32_t crc = 0;
  uint32_t latched = 0;
  bool judged = false;
  bool matched = false;  // to a model frame
  bool predicted = false;
};

// the testbench's own signature of the words entering the transmitter of one eye
struct SignatureProbe {
  bool bound = false;
  bool previous_de = false;
  bool previous_reset = false;
  int line = 0;
  uint32_t crc = 0xFFFFFFFFu;
  bool unsure = false;  // V_ACTIVE written since the frame boundary
  Time last_de = -1;
  Time first_de = -1;
  uint32_t expected = 0;
  bool expected_known = true;
  int quiet_cycles = 0;  // cycles after a reset edge in which the register may still hold its old value
  uint32_t register_value = 0;
  bool reported = false;  // a mismatch of the expected value, reported once until it changes
  std::deque<SignedFrame> pending;
  std::vector<SignedFrame> frames;
  int64_t words = 0;
  int64_t checked = 0;
  int64_t model_checked = 0;
  int64_t open = 0;
  int64_t failed = 0;
  int64_t stray_changes = 0;
  Time first_stray = -1;
  Time frame_strobe = -1;  // last frame start strobe, until the frame's first word with DE set
  int64_t latency_checked = 0;
  int64_t latency_failed = 0;
};

// decoded panel stream of one eye and its checks
class PanelChecker {
 public:
  explicit PanelChecker(int eye);
  void word(Time now, uint64_t word, int clock_slots, Time period, bool valid);
  void row_load(Time now, int index, int n);
  void frame_start(Time now);
  void resync(Time now, const char* reason);
  void dont_care(Time start, Time end) { dont_care_.push_back({start, end}); }
  void close_frame();

  int frames_seen() const { return frame_count_; }
  Time row0_time(int frame) const;
  Time last_active_end() const { return last_active_end_; }
  int last_active_frame() const { return last_active_frame_; }
  Time last_vsync_rise() const { return last_vsync_rise_; }
  int vsync_count() const { return vsync_count_; }
  Time vsync_to_frame_start() const { return vsync_lag_; }
  double word_period() const { return period_; }
  Time frame_start_time(int count) const;
  int frame_starts() const { return int(frame_starts_.size()); }

  int64_t strip_low = 0, strip_high = 0, image_low = 0, image_high = 0;
  int64_t saturation_low = 0, saturation_high = 0;
  // a counter clear timed into one cycle, which drops the samples of that frame counted up to that cycle
  void clear_at(int counter, Time frame_start, int cycle);
  void judge_timed_clears(Time now);
  int64_t frames_shown_low = 0, frames_shown_high = 0;
  int64_t video_frames = 0, maybe_frames = 0;
  int64_t rows_exact = 0, rows_black = 0, rows_mixed = 0, rows_skipped = 0, rows_failed = 0;
  int64_t rows_pattern = 0, pattern_frames = 0;
  int64_t words_decoded = 0;
  bool relax_lead = false;
  std::set<int> shown_hosts;  // host frames whose row 0 went out as video
  std::vector<ModelFrame> model_frames;

 private:
  void load_timing(Time now);
  void new_frame(Time now, int64_t index, int h_total, int v_total);
  void check_row(int v, Time first, const std::vector<uint32_t>& pixels);
  void row_load_count(Time now, int index, int n);
  int classify(Time when, Time* transition) const;
  int row0_mode(const HostFrame& frame) const;
  const RowProbe* probe_for(int v, Time first) const;
  bool in_dont_care(Time when) const;
  void error(Time now, const char* text, long long value, long long expected);
  void timing_error(Time now, const char* text, long long value, long long expected);
  bool cleared_after(int counter, int v, int cycle) const;
  void record_row(int v, const std::vector<uint8_t>& classes, const std::vector<uint32_t>* expected);
  void finish_model_frame(Time now);

  struct TimedClear {
    Time frame_start = -1;
    int cycle = 0;
    int met = 0;  // samples counted in the cycle of the clear
  };
  std::array<TimedClear, counter_count> timed_clears_{};

  int eye_;
  double period_ = 1e12 / panel_clock_hz;
  std::array<int, 8> timing_{};
  int errors_ = 0;

  bool previous_de_ = false, previous_hs_ = false, previous_vs_ = false;
  bool line_locked_ = false;
  bool frame_locked_ = false;
  int64_t word_index_ = 0;
  int64_t last_hs_index_ = -1;
  int64_t vs_rise_index_ = -1;
  int64_t last_row0_index_ = -1;
  int rows_since_vs_ = 0;

  bool in_row_ = false;
  Time row_first_ = 0;
  int row_words_ = 0;
  std::vector<uint32_t> row_pixels_;

  int frame_count_ = 0;
  std::vector<Time> row0_times_;
  PanelFrame frame_;
  bool last_frame_video_ = false;
  Time last_active_end_ = -1;
  int last_active_frame_ = -1;
  Time last_vsync_rise_ = -1;
  Time vsync_lag_ = -1;
  int vsync_count_ = 0;

  bool ignoring_ = false;  // from an unchecked window to the next vertical sync
  PanelFrame held_;
  int held_row_ = -1;

  std::deque<RowProbe> probes_;
  std::vector<Time> frame_starts_;
  std::vector<std::pair<Time, Time>> dont_care_;
};

// pin-level stand-in of the bridge for the loopback harness
class Emulator {
 public:
  explicit Emulator(int eye);
  void next_word(Time now, uint64_t& word, int& mode, double& period);
  int state() const { return state_; }

 private:
  void begin_line(Time now);
  void fault(Time now, const char* reason);
  uint32_t reg(uint32_t address) const;

  int eye_;
  int h_ = 0;
  int line_ = 0;
  int frame_ = 0;
  int state_ = 0;
  int mailbox_frame_ = -1;
  bool load_pending_ = false;
  bool video_row_ = false;
  std::vector<uint32_t> pixels_;
  std::vector<uint8_t> flags_;
  std::vector<bool> handled_;
};

struct LimitPose {
  bridge::Quat start, end;
};

struct Tamper {
  int eye = 0;
  int frame = 0;
  int line = 0;
  int clock = 0;
  uint64_t mask = 0;
};

struct RowCheck {
  bool active = false;
  int words = 0;
  int index = 0;
  uint32_t crc = 0;
};

struct EmulatedPose {
  bridge::Quat active_start, active_end, committed_start, committed_end;
  uint16_t committed_tag = 0;
  uint16_t taken_tag = 0;
  bool pending = false;
};

// the case, its script and every unit above
class Harness {
 public:
  static Harness& get();

  int start(bool loopback, const std::string& case_path);
  int command(Time now, int64_t& first, int64_t& second);
  int spi_mosi(int index);
  void spi_miso(int index, int value, Time last_rise);
  void link_word(int link, Time now, uint64_t& word, int& mode, double& period);
  void link_decoded(int link, Time now, uint64_t word, int clock_slots, Time period, bool valid);
  void row_load(int eye, Time now, int index, int n);
  void frame_start(int eye, Time now);
  void mailbox_taken(int eye, Time now, int state, int faults, int toggle, int idle);
  void count_seen(int eye, Time now);
  void register_written(Time now, uint32_t address, uint32_t value);
  void setup_request(int eye, Time now, int row);
  void setup_record(int eye, Time now, int row);
  void setup_probe_bound() { setup_probe_ = true; }
  void event_probe_bound() { event_probe_ = true; }
  void signature_probe_bound(int eye) { signatures_[eye].bound = true; }
  void sent_word(int eye, Time now, uint64_t word, uint32_t signature, bool reset);
  void pin(int pin, Time now, int value);
  int finish(Time now);

  // state shared with the checkers
  bool loopback = false;
  RegisterMirror mirror;
  std::array<std::unique_ptr<HostLink>, eyes> hosts;
  std::array<std::unique_ptr<PanelChecker>, eyes> panels;
  std::array<std::unique_ptr<Emulator>, eyes> emulators;
  std::array<std::vector<PoseBranch>, eyes> branches;
  std::array<std::vector<std::vector<FrameParams>>, eyes> frame_candidates;
  std::array<std::vector<PatternCopy>, eyes> pattern_copies;
  std::array<std::array<std::array<uint8_t, 1024>, 3>, eyes> gamma;
  std::vector<CommitRecord> commits;
  std::map<std::tuple<int, int, int, int>, uint32_t> flips;  // eye, frame, row, column
  Time pix_period = Time(1e12 / panel_clock_hz);

  double line_time() const;
  int lead(int eye) const;
  bool in_startup(Time now) const { return now < check_from_; }
  Time timing_settled() const { return timing_settle_; }
  void render_expected(int eye, const FrameParams& candidate, const HostFrame& host, int v, int n, Time when,
                       bridge::RenderResult& result) const;
  void led_expect(int bit, Time start, Time end, bool value, const char* reason);
  // the window of passing taps that the eye search should pick for a pair
  void expected_window(int eye, int pair, int& centre, int& width) const;
  void apply_flips(int eye, int frame, int row, std::vector<uint32_t>& pixels);
  void kill_branch(int eye, int id);
  // CONTROL bit of an eye as the pixels decoded at a time met it: 0 or 1, or -1 when a write may be landing
  int enable_state(int eye, Time when) const;
  bool pix_reset_between(Time from, Time to) const;

  // planted errors in the checks, each of which must then fail once
  struct Plants {
    int led_bit = -1;
    bool miso = false;
    std::set<std::pair<int, uint32_t>> counters;
    std::array<bool, eyes> frame_count{}, pose_frame{}, taps{};
    std::set<std::pair<int, int>> param_status;  // eye, or -1 for the global register, and the bit inverted
    bool setup_worst = false;
    int setup_bound = tb::setup_bound;
    std::array<bool, eyes> signature{}, model_signature{};
  };
  Plants plants;

  // loopback register target and emulated bridge
  double emulated_fault_delay = 0;  // lines, to show that a slow blanking fails
  int stub_status();
  uint32_t stub_read(uint32_t address, Time now);
  void stub_write(uint32_t address, uint32_t value, Time now);
  void stub_land(Time now);
  uint32_t stub_register(uint32_t address) const;
  void stub_count(int eye, int which, int64_t amount) { stub_counters[eye][which] += amount; }
  void emulated_frame_start(int eye, Time now);
  FrameParams emulated_params(int eye) const { return emulated_params_[eye]; }
  void render_emulated(int eye, const FrameParams& params, const HostFrame& host, int v, int n,
                       bridge::RenderResult& result) const;
  void emulator_tamper(int eye, int frame, int line, int clock, uint64_t& word) const;

 private:
  Harness() = default;
  bool load_case(const std::string& path);
  bool parse_line(const std::vector<std::string>& words, int line_number);
  Time wait_target(const std::vector<std::string>& words, Time now, bool& ready);
  int reset_step(const std::vector<std::string>& words, Time now, int64_t& first, int64_t& second);
  int spi_step(const std::vector<std::string>& words, Time now, bool& done);
  int counters_step(Time now, bool& done, int64_t& first);
  int commit_at_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first);
  int write_at_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first);
  int write_at_record_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first);
  int read_at_release_step(const std::vector<std::string>& words, Time now, bool& done, int64_t& first);
  void judge_timed_writes(Time now);
  int limit_pose_step(const std::vector<std::string>& words, Time now, bool& done);
  LimitPose limit_pose(int eye, int rank, double scale, bool at_end, Time now);
  void check_read(const std::vector<std::string>& words, size_t at, uint32_t address, int count, Time now);
  void queue_transfer(bool read, uint32_t address, const std::vector<uint32_t>& values, int words);
  void finish_transfer();
  void land_write(uint32_t address, uint32_t value, Time last_rise);
  bool pix_reset_overlaps(Time early, Time late, bool& inside) const;
  bridge::EyeFrameParams params_at(int eye, Time when, bridge::ChromaOptions* chroma = nullptr);
  void check_pins(Time now);
  void check_leds(Time now);
  void judge_counters(int eye, Time now);
  void read_window(int word, Time& early, Time& late) const;
  uint32_t rule_bits(const std::array<uint32_t, 8>& values) const;
  std::set<uint32_t> live_rules(int eye, Time from, Time to) const;
  std::set<uint32_t> expected_param_status(int eye, Time early, Time late) const;
  bool judge_param_status(int eye, uint32_t value, Time early, Time late, Time now);
  bool judge_setup_worst(uint32_t value, Time early, Time late, Time now);
  int64_t setup_worst_at(Time sample, bool record_wins) const;
  void judge_setup(Time now);
  void signature_due(int eye, Time now);
  void judge_signatures(Time now);
  bool judge_signature_read(int eye, uint32_t value, Time early, Time late, Time now);
  bool disabled_pattern(int eye, const SignedFrame& frame, uint32_t& signature) const;
  void judge_frame_registers(int eye, Time now);
  void expected_faults(int eye, std::array<int64_t, counter_count>& low, std::array<int64_t, counter_count>& high,
                       bool& judged);
  Time last_pix_reset(Time when) const;
  void check_row_builder(int eye, uint64_t word, Time now);

  struct Step {
    std::vector<std::string> words;
    int line = 0;
  };
  std::vector<Step> steps_;
  size_t step_ = 0;
  int phase_ = 0;
  std::string case_name_;
  Time limit_ = 20 * millisecond;
  Time spi_half_ = 20 * nanosecond;
  Time check_from_ = std::numeric_limits<Time>::max();
  Time timing_settle_ = 0;
  Time last_reset_end_ = 0;

  struct Transfer {
    bool read = false;
    uint32_t address = 0;
    std::vector<uint8_t> mosi;
    std::vector<uint8_t> miso;
    std::vector<Time> rises;
  };
  Transfer transfer_;
  bool transfer_active_ = false;
  std::vector<uint32_t> read_values_;
  Time transfer_sample_ = 0;  // when the third word of the last read was sampled
  uint8_t last_status_ = 0;
  bool ready_seen_ = false;

  struct Sweep {
    bool active = false;
    Time predicted = -1;
  };
  Sweep pending_sweep_;

  // writes timed into one pix_clk cycle around a frame start, and where the strobe probe saw them
  struct TimedWrite {
    int eye = 0;
    uint32_t address = 0;
    uint32_t value = 0;
    int cycle = 0;
    Time strobe = -1;  // predicted frame start strobe, or the start of the record cycle
    Time last_rise = -1;
    Time landed = -1;
    bool record = false;  // meets a row setup record instead of a frame start
  };
  std::vector<TimedWrite> timed_writes_;
  void judge_record_write(const TimedWrite& timed, Time now);

  // row setup requests and records from the probes, and the writes and resets that clear SETUP_WORST
  struct SetupRequest {
    Time when = 0;
    int row = 0;
  };
  struct SetupRecord {
    Time when = 0;
    int eye = 0;
    int row = 0;
    int answer = 0;
  };
  struct SetupLedger {
    int64_t records = 0;
    int64_t judged = 0;
    int64_t over = 0;
    int64_t unmatched = 0;
    SetupRecord longest, worst_over, first_unmatched;
  };
  bool setup_probe_ = false;
  bool event_probe_ = false;  // the mailbox and count probes are bound, so an eye without either saw none
  std::array<std::deque<SetupRequest>, eyes> setup_requests_;
  std::vector<SetupRecord> setup_records_;
  std::vector<Time> setup_clears_;  // strobe edges, from the register write probe, and pix_clk reset starts
  std::vector<std::pair<Time, Time>> setup_writes_;  // SETUP_WORST writes, for the netlist build
  std::array<SetupLedger, eyes> setup_ledger_{};
  Time timed_record_ = -1;  // predicted edge of the record that a timed write meets
  Time last_edge_ = -1;     // a pix_clk edge, from the probes that run on it
  std::vector<Time> release_edges_;  // pix_clk edges at which timed reads expect the end of a reset
  std::array<std::vector<std::pair<Time, Time>>, eyes> status_clears_;  // PARAM_STATUS writes and pix_clk resets
  int wait_frame_ = -1;
  int next_branch_ = 0;
  int ambiguous_reported_ = 0;

  std::array<Time, eyes> ignore_from_{-1, -1};
  std::array<int, eyes> open_disable_{-1, -1};
  std::array<int, eyes> expect_strip_{};
  std::array<int, eyes> expect_video_{1, 1};
  std::array<int, eyes> expect_pattern_{};
  std::array<SignatureProbe, eyes> signatures_;
  std::array<bool, eyes> model_planted_{};
  std::array<std::vector<int>, eyes> expect_shown_;

  // mailboxes taken by the eye, from the probe, and the conditions a case requires of one
  struct MailboxProbe {
    Time when = 0;
    int state = 0;
    int faults = 0;
    int toggle = 0;
    int idle = 0;
    int count_after = -1;
  };
  struct MailboxExpect {
    int eye = 0;
    int state = -1;
    int fault = -1;
    int count_after = -1;
  };
  std::array<std::vector<MailboxProbe>, eyes> mailboxes_;

  // cycles from each row snapshot of n to the next count change reaching the snapshot register
  std::array<Time, eyes> last_snapshot_{-1, -1};
  std::array<std::pair<Time, int>, eyes> last_gap_{};
  std::array<std::map<int, int>, eyes> snapshot_gaps_;
  std::vector<std::pair<int, int>> snapshot_expects_;
  std::vector<MailboxExpect> mailbox_expects_;
  std::array<bool, eyes> counters_read_{};

  // histories for the counter and pin checks
  std::array<std::vector<RowProbe>, eyes> row_history_;
  std::array<std::vector<Time>, eyes> count_history_;
  std::array<std::array<Time, counter_count>, eyes> counter_cleared_{};
  std::vector<std::pair<Time, int>> led_changes_;
  struct LedExpect {
    int bit = 0;
    Time start = 0, end = 0;
    bool value = false;
    std::string reason;
  };
  std::vector<LedExpect> led_expects_;
  int miso_checks_ = 0;
  int miso_failures_ = 0;
  Time miso_first_failure_ = 0;
  std::array<Time, eyes> vsync_rise_{};
  std::array<std::vector<std::pair<Time, int>>, eyes> panel_reset_changes_;
  std::vector<std::pair<Time, Time>> pix_resets_;
  std::set<std::tuple<int, int, int, int>> flips_applied_;
  std::vector<Tamper> tampers_;

  std::array<int64_t, eyes> echo_words_{};
  std::array<int64_t, eyes> echo_errors_{};
  std::array<int64_t, eyes> rows_verified_{};
  std::array<RowCheck, eyes> row_checks_{};

  std::map<uint32_t, uint32_t> stub_registers_;
  std::deque<RegisterWrite> stub_pending_;
  std::array<std::array<int64_t, counter_count>, eyes> stub_counters{};
  std::array<std::array<std::array<uint8_t, 1024>, 3>, eyes> stub_gamma;
  std::array<EmulatedPose, eyes> stub_pose_{};
  std::array<FrameParams, eyes> emulated_params_{};
};

std::vector<std::string> split_words(const std::string& line);

}  // namespace tb
