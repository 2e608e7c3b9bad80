#include "harness.h"

namespace tb {

namespace {

bool read_only(uint32_t address) {
  if (address == reg::id || address == reg::status) return true;
  if (address < 0x100 || address >= 0x300) return false;
  const uint32_t offset = address & 0xFF;
  return (offset >= reg::pose_status && offset <= reg::render + 3) || offset == reg::frame_signature;
}

}  // namespace

uint32_t Harness::stub_register(uint32_t address) const {
  auto found = stub_registers_.find(address);
  return found == stub_registers_.end() ? reg::reset_value(address) : found->second;
}

int Harness::stub_status() {
  int status = 0;
  for (int eye = 0; eye < eyes; ++eye)
    if (emulators[eye]->state() == 2) status |= 1 << eye;
  return status;
}

uint32_t Harness::stub_read(uint32_t address, Time now) {
  stub_land(now);
  if (address == reg::status) {
    uint32_t value = 0;
    for (int eye = 0; eye < eyes; ++eye) value |= uint32_t(emulators[eye]->state()) << (2 * eye);
    return value;
  }
  if (address >= 0x100 && address < 0x300) {
    const int eye = int(address >> 8) - 1;
    const uint32_t offset = address & 0xFF;
    if (offset == reg::pose_status)
      return stub_pose_[eye].taken_tag | (uint32_t(stub_pose_[eye].pending) << 16);
    if (offset >= reg::strip_clamps && offset < reg::counters_end)
      return uint32_t(stub_counters[eye][offset - reg::strip_clamps]);
  }
  if (!reg::is_mapped(address) || reg::is_gamma(address)) return 0;
  return stub_register(address) & reg::read_mask(address);
}

// writes reach the emulated registers three pix_clk cycles after their last bit
void Harness::stub_write(uint32_t address, uint32_t value, Time now) {
  const Time delay = 3 * Time(1e12 / panel_clock_hz);
  stub_pending_.push_back({address, value, now + delay, now + delay});
}

void Harness::stub_land(Time now) {
  while (!stub_pending_.empty() && stub_pending_.front().late <= now) {
    const RegisterWrite write = stub_pending_.front();
    stub_pending_.pop_front();
    const uint32_t address = write.address;

    if (reg::is_gamma(address)) {
      const int eye = int((address - 0x1000) >> 12);
      stub_gamma[eye][(address >> 10) & 3][address & 0x3FF] = uint8_t(write.value);
      continue;
    }
    if (!reg::is_mapped(address) || read_only(address)) continue;
    if (address >= 0x100 && address < 0x300) {
      const int eye = int(address >> 8) - 1;
      const uint32_t offset = address & 0xFF;
      const uint32_t base = reg::eye_base(eye);
      if (offset == reg::pose_commit) {
        EmulatedPose& pose = stub_pose_[eye];
        auto quat = [&](uint32_t at) {
          return bridge::Quat{int32_t(stub_register(base + at)), int32_t(stub_register(base + at + 1)),
                              int32_t(stub_register(base + at + 2)), int32_t(stub_register(base + at + 3))};
        };
        pose.committed_start = quat(reg::pose_start);
        pose.committed_end = quat(reg::pose_end);
        pose.committed_tag = uint16_t(write.value);
        pose.pending = true;
        continue;
      }
      if (offset >= reg::strip_clamps && offset < reg::counters_end) {
        stub_counters[eye][offset - reg::strip_clamps] = 0;
        continue;
      }
    }
    stub_registers_[address] = write.value & reg::read_mask(address);
  }
}

void Harness::emulated_frame_start(int eye, Time) {
  EmulatedPose& pose = stub_pose_[eye];
  if (pose.pending) {
    pose.active_start = pose.committed_start;
    pose.active_end = pose.committed_end;
    pose.taken_tag = pose.committed_tag;
    pose.pending = false;
  }
  const uint32_t base = reg::eye_base(eye);
  FrameParams& params = emulated_params_[eye];
  params.params.start = pose.active_start;
  params.params.end = pose.active_end;
  params.params.focal_x = stub_register(base + reg::focal_x);
  params.params.focal_y = stub_register(base + reg::focal_y);
  params.params.panel_cx = stub_register(base + reg::panel_cx);
  params.params.panel_cy = stub_register(base + reg::panel_cy);
  params.params.source_cx = stub_register(base + reg::source_cx);
  params.params.source_cy = stub_register(base + reg::source_cy);
  params.params.row_time_step = stub_register(base + reg::row_time_step);
  for (int index = 0; index < 9; ++index)
    params.params.color[index] = bridge::color_from_register(stub_register(base + reg::color + index));
  params.params.plane_red = stub_register(base + reg::plane_red);
  params.params.plane_blue = stub_register(base + reg::plane_blue);
  params.chroma.enabled = true;
  params.chroma.lens_cx = stub_register(base + reg::lens_cx);
  params.chroma.lens_cy = stub_register(base + reg::lens_cy);
  params.chroma.red_scale = int32_t(stub_register(base + reg::red_scale));
  params.chroma.blue_scale = int32_t(stub_register(base + reg::blue_scale));
  params.tag = pose.taken_tag;
}

void Harness::render_emulated(int eye, const FrameParams& candidate, const HostFrame& host, int v, int n,
                              bridge::RenderResult& result) const {
  bridge::EyeFrameParams params = candidate.params;
  params.gamma = stub_gamma[eye];
  const bridge::Reciprocals reciprocals = bridge::frame_reciprocals(params.focal_x, params.focal_y);
  result = bridge::render_row(params, reciprocals, *host.source, v, n, int(stub_register(reg::host_rows)),
                              int(stub_register(reg::h_active)), true, candidate.chroma);
}

// planted faults in the emulated output, to show that the checks catch them
void Harness::emulator_tamper(int eye, int frame, int line, int clock, uint64_t& word) const {
  for (const Tamper& tamper : tampers_)
    if (tamper.eye == eye && tamper.frame == frame && tamper.line == line && tamper.clock == clock) word ^= tamper.mask;
}

}  // namespace tb
