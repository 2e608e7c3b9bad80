#include "harness.h"

namespace tb {

namespace {

enum EyeState { state_down = 0, state_armed = 1, state_up = 2 };

}  // namespace

Emulator::Emulator(int eye) : eye_(eye) {}

uint32_t Emulator::reg(uint32_t address) const { return Harness::get().stub_register(address); }

void Emulator::fault(Time now, const char* reason) {
  if (state_ != state_down) report_note(now, "emulated %s eye down: %s", eye_name(eye_), reason);
  state_ = state_down;
  video_row_ = false;
}

void Emulator::begin_line(Time now) {
  Harness& harness = Harness::get();
  const int v_total = int(reg(reg::v_total));
  const int v_active = int(reg(reg::v_active));
  const int lead = int(reg(reg::eye_base(eye_) + reg::lead));

  if (line_ == v_total - 2) {
    harness.emulated_frame_start(eye_, now);
    harness.frame_start(eye_, now);
  }
  if (line_ == 0) ++frame_;
  if (line_ == 0 && state_ == state_armed) state_ = state_up;
  if (line_ == 0 && state_ == state_up) harness.stub_count(eye_, 8, 1);

  video_row_ = false;
  if (line_ >= v_active) return;

  const HostLink& host = *harness.hosts[eye_];
  const int n = mailbox_frame_ >= 0 ? host.rows_complete(mailbox_frame_, now) : 0;
  harness.row_load(eye_, now, line_, n);
  // a slowed fault path is slowed everywhere, so only the late blanking is seen
  if (state_ == state_up && n < line_ + lead - 1 && harness.emulated_fault_delay == 0) fault(now, "schedule");
  if (state_ != state_up) return;

  const HostFrame* frame = host.frame(mailbox_frame_);
  if (!frame) {
    fault(now, "host frame gone");
    return;
  }
  FrameParams params = harness.emulated_params(eye_);
  params.params.render = frame->render;
  bridge::RenderResult result;
  harness.render_emulated(eye_, params, *frame, line_, n, result);
  pixels_ = result.pixels;
  flags_ = result.flags;
  video_row_ = true;
}

void Emulator::next_word(Time now, uint64_t& word, int& mode, double& period) {
  Harness& harness = Harness::get();
  period = 1e12 / panel_clock_hz;
  mode = clock_running | data_on;
  harness.stub_land(now);

  const int h_total = int(reg(reg::h_total));
  const int h_active = int(reg(reg::h_active));
  const int v_total = int(reg(reg::v_total));
  const int v_active = int(reg(reg::v_active));
  const bool enabled = (reg(reg::control) >> eye_) & 1;
  const int lead = int(reg(reg::eye_base(eye_) + reg::lead));

  // faults in force
  const std::vector<Disturbance>& list = harness.hosts[eye_]->disturbances();
  if (handled_.size() < list.size()) handled_.resize(list.size(), false);
  const Time delay = Time(harness.emulated_fault_delay * harness.line_time());
  for (size_t index = 0; index < list.size(); ++index) {
    if (handled_[index] || list[index].loss + delay > now) continue;
    handled_[index] = true;
    fault(now, list[index].what.c_str());
  }
  if (!enabled) fault(now, "disabled");

  // host row 0 arrival
  const HostFrame* latest = harness.hosts[eye_]->latest_row0_before(now);
  if (latest && latest->number != mailbox_frame_ && enabled) {
    mailbox_frame_ = latest->number;
    load_pending_ = true;
    if (state_ == state_down) state_ = state_armed;
  }

  if (h_ == 0) begin_line(now);

  const bool de = line_ < v_active && h_ < h_active;
  const bool hs = h_ >= int(reg(reg::h_sync_start)) && h_ < int(reg(reg::h_sync_end));
  const bool vs = line_ >= int(reg(reg::v_sync_start)) && line_ < int(reg(reg::v_sync_end));
  word = (uint64_t(de) << bit_de) | (uint64_t(hs) << bit_hs) | (uint64_t(vs) << bit_vs);
  if (de && video_row_ && state_ == state_up && 2 * h_ + 1 < int(pixels_.size())) {
    word |= uint64_t(pixels_[2 * h_]) | (uint64_t(pixels_[2 * h_ + 1]) << 24);

    // the clamp counters count the lane samples of the pixels sent as video
    for (int column = 2 * h_; column < 2 * h_ + 2 && column < int(flags_.size()); ++column) {
      harness.stub_count(eye_, 0, flags_[column] & bridge::flag_strip ? 1 : 0);
      harness.stub_count(eye_, 1, flags_[column] & bridge::flag_image ? 1 : 0);
      harness.stub_count(eye_, int(reg::offset_saturations - reg::strip_clamps),
                         flags_[column] & bridge::flag_saturation ? 1 : 0);
    }
  }
  harness.emulator_tamper(eye_, frame_, line_, h_, word);

  if (++h_ >= h_total) {
    h_ = 0;
    if (load_pending_) {
      line_ = v_total - lead + 1;
      load_pending_ = false;
    } else if (++line_ >= v_total) {
      line_ = 0;
    }
  }
}

}  // namespace tb
