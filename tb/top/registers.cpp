#include <cstdlib>

#include "harness.h"

namespace tb {
namespace reg {

namespace {

struct Entry {
  const char* name;
  uint32_t offset;
  uint32_t reset;
  uint32_t mask;
};

const Entry global_registers[] = {
    {"ID", id, 0x42524447, 0xFFFFFFFF},
    {"STATUS", status, 0, 0x0000030F},
    {"CONTROL", control, 3, 0x3},
    {"VERSION", version, 0x02030003, 0xFFFFFFFF},
    {"PARAM_STATUS", global_param_status, 0, 0x3},
    {"SETUP_WORST", setup_worst, 0, 0x1FF},
    {"H_TOTAL", h_total, 720, 0xFFF},
    {"H_ACTIVE", h_active, 640, 0xFFF},
    {"H_SYNC_START", h_sync_start, 660, 0xFFF},
    {"H_SYNC_END", h_sync_end, 680, 0xFFF},
    {"V_TOTAL", v_total, 1100, 0xFFF},
    {"V_ACTIVE", v_active, 1024, 0xFFF},
    {"V_SYNC_START", v_sync_start, 1080, 0xFFF},
    {"V_SYNC_END", v_sync_end, 1084, 0xFFF},
    {"HOST_ROWS", host_rows, 1088, 0xFFF},
    {"WATCHDOG_ROW", watchdog_row, 900, 0xFFFF},
    {"WATCHDOG_FRAME", watchdog_frame, 9540, 0xFFFF},
};

const Entry eye_registers[] = {
    {"POSE_START_W", 0x00, 0x40000000, 0xFFFFFFFF},
    {"POSE_START_X", 0x01, 0, 0xFFFFFFFF},
    {"POSE_START_Y", 0x02, 0, 0xFFFFFFFF},
    {"POSE_START_Z", 0x03, 0, 0xFFFFFFFF},
    {"POSE_END_W", 0x04, 0x40000000, 0xFFFFFFFF},
    {"POSE_END_X", 0x05, 0, 0xFFFFFFFF},
    {"POSE_END_Y", 0x06, 0, 0xFFFFFFFF},
    {"POSE_END_Z", 0x07, 0, 0xFFFFFFFF},
    {"POSE_COMMIT", 0x08, 0, 0},
    {"POSE_STATUS", 0x09, 0, 0x1FFFF},
    {"POSE_FRAME", 0x0A, 0, 0xFFFFFFFF},
    {"FRAME_COUNT", 0x0B, 0, 0xFFFFFFFF},
    {"RENDER_W", 0x0C, 0, 0xFFFFFFFF},
    {"RENDER_X", 0x0D, 0, 0xFFFFFFFF},
    {"RENDER_Y", 0x0E, 0, 0xFFFFFFFF},
    {"RENDER_Z", 0x0F, 0, 0xFFFFFFFF},
    {"FOCAL_X", 0x10, 0x280000, 0xFFFFFF},
    {"FOCAL_Y", 0x11, 0x1D5296, 0xFFFFFF},
    {"PANEL_CX", 0x12, 0x27F800, 0xFFFFFF},
    {"PANEL_CY", 0x13, 0x1FF800, 0xFFFFFF},
    {"SOURCE_CX", 0x14, 0x29F800, 0xFFFFFF},
    {"SOURCE_CY", 0x15, 0x21F800, 0xFFFFFF},
    {"ROW_TIME_STEP", 0x16, 0x4000, 0xFFFFFF},
    {"LEAD", 0x17, 50, 0xFFF},
    {"DESKEW_LOW", 0x18, 0x29292929, 0x7F7F7F7F},
    {"DESKEW_HIGH", 0x19, 0x29292929, 0x7F7F7F7F},
    {"PLANE_RED", 0x1A, 0, 0x01FF01FF},
    {"PLANE_BLUE", 0x1B, 0, 0x01FF01FF},
    {"EYE_CONTROL", 0x1C, 0, 0x1},
    {"EYE_STATUS", 0x1D, 0, 0x00FFFF03},
    {"TAPS_LOW", 0x1E, 0x29292929, 0x7F7F7F7F},
    {"TAPS_HIGH", 0x1F, 0x29292929, 0x7F7F7F7F},
    {"COLOR_00", 0x20, 0x400, 0x3FFF},
    {"COLOR_01", 0x21, 0, 0x3FFF},
    {"COLOR_02", 0x22, 0, 0x3FFF},
    {"COLOR_10", 0x23, 0, 0x3FFF},
    {"COLOR_11", 0x24, 0x400, 0x3FFF},
    {"COLOR_12", 0x25, 0, 0x3FFF},
    {"COLOR_20", 0x26, 0, 0x3FFF},
    {"COLOR_21", 0x27, 0, 0x3FFF},
    {"COLOR_22", 0x28, 0x400, 0x3FFF},
    {"WIDTHS_LOW", 0x29, 0, 0x7F7F7F7F},
    {"WIDTHS_HIGH", 0x2A, 0, 0x7F7F7F7F},
    {"LENS_CX", 0x2B, 0x27F800, 0xFFFFFF},
    {"LENS_CY", 0x2C, 0x1FF800, 0xFFFFFF},
    {"RED_SCALE", 0x2D, 0, 0x3FFF},
    {"BLUE_SCALE", 0x2E, 0, 0x3FFF},
    {"STRIP_CLAMPS", 0x30, 0, 0xFFFFFFFF},
    {"IMAGE_CLAMPS", 0x31, 0, 0xFFFFFFFF},
    {"CRC_ERRORS", 0x32, 0, 0xFFFFFFFF},
    {"SEQUENCE_ERRORS", 0x33, 0, 0xFFFFFFFF},
    {"ALIGN_LOSSES", 0x34, 0, 0xFFFFFFFF},
    {"WATCHDOG_TRIPS", 0x35, 0, 0xFFFFFFFF},
    {"SCHEDULE_MISSES", 0x36, 0, 0xFFFFFFFF},
    {"LINK_DOWNS", 0x37, 0, 0xFFFFFFFF},
    {"FRAMES_SHOWN", 0x38, 0, 0xFFFFFFFF},
    {"RECEIVER_DOWNS", 0x39, 0, 0xFFFFFFFF},
    {"OFFSET_SATURATIONS", 0x3A, 0, 0xFFFFFFFF},
    {"PARAM_STATUS", 0x3B, 0, 0x13F},
    {"PATTERN", 0x3C, 0, 0x7},
    {"PATTERN_COLOR", 0x3D, 0xFFFFFF, 0xFFFFFF},
    {"FRAME_SIGNATURE", 0x3E, 0, 0xFFFFFFFF},
};

const Entry* find(uint32_t address) {
  if (address < 0x100) {
    for (const Entry& entry : global_registers)
      if (entry.offset == address) return &entry;
    return nullptr;
  }
  if (address >= 0x100 && address < 0x300) {
    const uint32_t offset = address & 0xFF;
    for (const Entry& entry : eye_registers)
      if (entry.offset == offset) return &entry;
  }
  return nullptr;
}

}  // namespace

bool lookup(const std::string& name, uint32_t& address) {
  if (name.rfind("0x", 0) == 0) {
    address = uint32_t(std::strtoul(name.c_str(), nullptr, 16));
    return true;
  }
  for (const Entry& entry : global_registers)
    if (name == entry.name) {
      address = entry.offset;
      return true;
    }
  for (int eye = 0; eye < eyes; ++eye) {
    const std::string prefix = std::string(eye_name(eye)) + ".";
    if (name.rfind(prefix, 0) != 0) continue;
    const std::string rest = name.substr(prefix.size());
    for (const Entry& entry : eye_registers)
      if (rest == entry.name) {
        address = eye_base(eye) + entry.offset;
        return true;
      }
  }
  return false;
}

std::string name_of(uint32_t address) {
  const Entry* entry = find(address);
  char text[64];
  if (!entry) {
    std::snprintf(text, sizeof text, "0x%04X", address);
    return text;
  }
  if (address < 0x100) return entry->name;
  std::snprintf(text, sizeof text, "%s.%s", eye_name(int(address >> 8) - 1), entry->name);
  return text;
}

uint32_t reset_value(uint32_t address) {
  const Entry* entry = find(address);
  return entry ? entry->reset : 0;
}

bool is_counter(uint32_t address) {
  if (address < 0x100 || address >= 0x300) return false;
  const uint32_t offset = address & 0xFF;
  return offset >= strip_clamps && offset < counters_end;
}

bool is_gamma(uint32_t address) { return address >= 0x1000 && address < 0x3000 && (address & 0xFFF) < 0xC00; }

bool is_mapped(uint32_t address) { return find(address) != nullptr || is_gamma(address); }

uint32_t read_mask(uint32_t address) {
  const Entry* entry = find(address);
  return entry ? entry->mask : 0;
}

}  // namespace reg

RegisterMirror::RegisterMirror() = default;

void RegisterMirror::write(const RegisterWrite& write) {
  if (reg::is_counter(write.address) || reg::is_gamma(write.address)) return;
  if (write.address >= 0x100 && (write.address & 0xFF) == reg::pose_commit) return;
  // status registers keep no written value
  if (write.address == reg::version || write.address == reg::global_param_status ||
      write.address == reg::setup_worst)
    return;
  if (write.address >= 0x100 && write.address < 0x300 &&
      ((write.address & 0xFF) == reg::param_status || (write.address & 0xFF) == reg::frame_signature))
    return;
  history_[write.address].push_back(write);
  values_[write.address] = write.value & reg::read_mask(write.address);
}

void RegisterMirror::reset(Time when) {
  values_.clear();
  resets_.push_back(when);
}

uint32_t RegisterMirror::current(uint32_t address) const {
  auto found = values_.find(address);
  return found == values_.end() ? reg::reset_value(address) : found->second;
}

uint32_t RegisterMirror::at(uint32_t address, Time when, bool* ambiguous) const {
  Time reset = -1;
  for (Time time : resets_)
    if (time <= when && time > reset) reset = time;

  uint32_t value = reg::reset_value(address);
  bool unsure = false;
  auto found = history_.find(address);
  if (found != history_.end()) {
    for (const RegisterWrite& write : found->second) {
      if (write.early < reset) continue;
      if (write.late <= when) {
        value = write.value & reg::read_mask(address);
        unsure = false;
      } else if (write.early <= when) {
        unsure = true;
      }
    }
  }
  if (ambiguous) *ambiguous = unsure;
  return value;
}

std::set<uint32_t> RegisterMirror::between(uint32_t address, Time from, Time to, Time delay) const {
  Time reset = -1;
  for (Time time : resets_)
    if (time <= from && time > reset) reset = time;

  uint32_t settled = reg::reset_value(address);
  std::set<uint32_t> values;
  for (Time time : resets_)
    if (time > from && time <= to) values.insert(settled);
  auto found = history_.find(address);
  if (found != history_.end()) {
    for (const RegisterWrite& write : found->second) {
      if (write.early < reset) continue;
      const uint32_t value = write.value & reg::read_mask(address);
      if (write.late + delay <= from) {
        settled = value;
        values.clear();
      } else if (write.early <= to) {
        values.insert(value);
      }
    }
  }
  values.insert(settled);
  return values;
}

void RegisterMirror::write_edges(uint32_t address, Time from, Time delay, std::vector<Time>& edges) const {
  auto found = history_.find(address);
  if (found == history_.end()) return;
  for (const RegisterWrite& write : found->second) {
    if (write.late + delay < from) continue;
    edges.push_back(write.early);
    edges.push_back(write.late + delay);
  }
}

Time RegisterMirror::last_change(uint32_t address) const {
  Time latest = resets_.empty() ? -1 : resets_.back();
  auto found = history_.find(address);
  if (found != history_.end())
    for (const RegisterWrite& write : found->second)
      if (write.late > latest) latest = write.late;
  return latest;
}

}  // namespace tb
