#include <cmath>
#include <limits>

#include "harness.h"

namespace tb {

namespace {

constexpr double pi = 3.14159265358979323846;
constexpr Time open_end = std::numeric_limits<Time>::max() / 4;

uint32_t mix(uint64_t value) {
  value ^= value >> 33;
  value *= 0xFF51AFD7ED558CCDull;
  value ^= value >> 33;
  value *= 0xC4CEB9FE1A85EC53ull;
  value ^= value >> 33;
  return uint32_t(value);
}

}  // namespace

HostLink::HostLink(int eye) : eye_(eye) {}

void HostLink::configure(int rows, int lines, const DriftSettings& drift, uint32_t seed) {
  rows_ = rows;
  lines_ = lines;
  drift_ = drift;
  seed_ = seed;
}

double HostLink::period_at(Time now) const {
  const double ppm =
      drift_.base_ppm + drift_.swing_ppm * std::sin(2 * pi * double(now) / (drift_.period_ms * 1e9) + drift_.phase);
  return 1e12 / (host_clock_hz * (1 + ppm * 1e-6));
}

double HostLink::line_time() const { return host_line_words * 1e12 / host_clock_hz; }

std::shared_ptr<bridge::SourceFrame> HostLink::make_source(int number) const {
  // noise in every channel, so a one-pixel or 1/64 shift changes the output
  auto source = std::make_shared<bridge::SourceFrame>(rows_);
  const uint64_t key = (uint64_t(seed_) << 44) ^ (uint64_t(eye_) << 40) ^ (uint64_t(uint32_t(number)) << 22);
  for (int row = 0; row < rows_; ++row)
    for (int column = 0; column < bridge::source_columns; ++column)
      source->set(row, column, mix(key ^ (uint64_t(row) << 11) ^ uint64_t(column)) & 0xFFFFFF);
  return source;
}

void HostLink::start(Time now, int line) {
  restart_line_ = line;
  started_ = true;
  disturbances_.push_back({"host start", 0, 0, now + Time(3 * line_time()), now});
}

void HostLink::link_off(Time now) {
  clock_ = false;
  clock_high_ = false;
  data_ = false;
  disturbances_.push_back({"link pulled", now, now, open_end, open_end});
  open_outage_ = int(disturbances_.size()) - 1;
}

void HostLink::link_on(Time now, int line) {
  clock_ = true;
  data_ = true;
  restart_line_ = line;
  if (open_outage_ >= 0) {
    disturbances_[open_outage_].clear = now + Time(3 * line_time());
    disturbances_[open_outage_].hard_end = now;
  }
  open_outage_ = -1;
}

void HostLink::clock_off(Time now) {
  clock_ = false;
  clock_high_ = true;
  disturbances_.push_back({"forwarded clock stopped", now, now, open_end, open_end});
  open_outage_ = int(disturbances_.size()) - 1;
}

void HostLink::clock_on(Time now, int line) { link_on(now, line); }

void HostLink::rows_off(Time) {
  rows_enabled_ = false;
  rows_gap_ = -1;
}

void HostLink::rows_on(Time now) {
  rows_enabled_ = true;
  if (rows_gap_ >= 0) {
    disturbances_[rows_gap_].clear = now + Time(3 * line_time());
    disturbances_[rows_gap_].hard_end = now;
  }
  rows_gap_ = -1;
}

void HostLink::receiver_reset(Time start, Time end) {
  disturbances_.push_back({"receiver reset", start, start, end + Time(3 * line_time()), end});
}

void HostLink::begin_frame() {
  HostFrame frame;
  frame.number = frame_number_;
  frame.frame_bit = (frame_number_ & 1) != 0;
  frame.render = render_;
  frame.source = make_source(frame_number_);
  frames_[frame_number_] = frame;
  while (!frames_.empty() && frames_.begin()->first < frame_number_ - 6) frames_.erase(frames_.begin());
}

void HostLink::begin_line(Time now) {
  line_row_ = -1;
  line_vsync_ = false;
  line_out_of_sequence_ = false;

  if (restart_pending_) {
    restart_pending_ = false;
    restart_line_ = 0;
    // a restart is a new frame for sure, only the frame it cuts short is lost
    if (restart_cuts_frame_)
      disturbances_.push_back({"frame restarted", now - 1, now, now - Time(2 * line_time()), now - 1});
  }
  if (restart_line_ >= 0) {
    // a new host frame, entered part way through
    if (begun_) ++frame_number_;
    begun_ = true;
    line_ = restart_line_;
    inserted_ = 0;
    restart_line_ = -1;
    begin_frame();
  }
  if (!begun_) return;

  const int row = line_ - inserted_;
  line_vsync_ = row >= rows_ + 2 && row < rows_ + 5;

  auto late = late_rows_.find({frame_number_, row});
  if (late != late_rows_.end() && late->second > 0) {
    if (late_open_ < 0) {
      const double period = period_at(now);
      disturbances_.push_back({"late row", now - Time(line_time() / 2), now + Time(bridge::row_payload_words * period),
                               open_end});
      late_open_ = int(disturbances_.size()) - 1;
    }
    --late->second;
    ++inserted_;
    return;
  }

  if (row >= rows_) return;

  if (!rows_enabled_) {
    if (rows_gap_ < 0) {
      const double period = period_at(now);
      disturbances_.push_back(
          {"rows stopped", now, now + Time(bridge::row_payload_words * period), open_end, open_end});
      rows_gap_ = int(disturbances_.size()) - 1;
    }
    return;
  }

  const HostFrame& frame = frames_.at(frame_number_);
  int index = row;
  auto misplaced = sent_indexes_.find({frame_number_, row});
  if (misplaced != sent_indexes_.end()) {
    // another row of the same frame in this row's place, its header and CRC intact
    index = misplaced->second;
    line_out_of_sequence_ = true;
    disturbances_.push_back({"row index out of sequence", now, now, now - Time(line_time()), -1});
  }
  row_words_ = bridge::host_row_words(*frame.source, index, frame.frame_bit, frame.render);
  if (crc_errors_.count({frame_number_, row})) row_words_.back() ^= 1;
  line_row_ = row;
  if (restarts_.count({frame_number_, row})) {
    restart_pending_ = true;
    restart_cuts_frame_ = row < rows_ - 1;
  }
}

void HostLink::next_word(Time now, uint64_t& word, int& mode, double& period) {
  period = period_at(now);

  // idle words before the first line, to set the host's phase against the panel
  if (hold_words_ > 0 && started_ && !begun_) {
    --hold_words_;
    word = 0;
    mode = clock_running | data_on;
    if (keep_words_) recent_words_.push_back({now, 0});
    return;
  }
  if (word_ == 0) begin_line(now);

  const int count = int(row_words_.size());
  if (line_row_ >= 0 && word_ < count) {
    word = row_words_[word_];
  } else {
    const bool hsync = word_ >= 680 && word_ < 692;
    word = (uint64_t(hsync) << bit_hs) | (uint64_t(line_vsync_) << bit_vs);
  }

  // a row counts as sent when the whole of it went out with the clock running
  if (line_row_ >= 0) {
    if (word_ == 0) {
      current_row_ = SentRow();
      current_row_.frame = frame_number_;
      current_row_.row = line_row_;
      current_row_.start = now;
      current_row_.corrupt = crc_errors_.count({frame_number_, line_row_}) != 0;
      current_row_.out_of_sequence = line_out_of_sequence_;
      row_open_ = true;
    }
    if (!(clock_ && data_)) row_open_ = false;
    if (word_ == count - 1 && row_open_) {
      current_row_.end = now + Time(period);
      record_row(current_row_);
    }
  }

  mode = (clock_ ? clock_running : 0) | (clock_high_ ? clock_level : 0) | (data_ ? data_on : 0);
  if (keep_words_) recent_words_.push_back({now, data_ ? word : 0});

  if (++word_ == host_line_words) {
    word_ = 0;
    if (begun_) {
      ++line_;
      if (line_ - inserted_ >= lines_) {
        line_ = 0;
        inserted_ = 0;
        ++frame_number_;
        begin_frame();
      }
    }
  }
}

void HostLink::record_row(const SentRow& row) {
  sent_.push_back(row);
  // two full-size frames, so rows_complete sees every row of the current one
  while (sent_.size() > 2400) sent_.pop_front();

  if (row.corrupt) disturbances_.push_back({"CRC error", row.start, row.end, row.end});
  if (late_open_ >= 0) {
    disturbances_[late_open_].clear = row.end;
    late_open_ = -1;
  }

  if (row.row == 0) {
    HostFrame& frame = frames_.at(row.frame);
    frame.row0_start = row.start;
    frame.row0_end = row.corrupt ? -1 : row.end;
  }
}

const HostFrame* HostLink::frame(int number) const {
  auto found = frames_.find(number);
  return found == frames_.end() ? nullptr : &found->second;
}

const HostFrame* HostLink::latest_row0_before(Time when) const {
  const HostFrame* best = nullptr;
  for (const auto& [number, frame] : frames_)
    if (frame.row0_end >= 0 && frame.row0_end <= when && (!best || frame.row0_end > best->row0_end)) best = &frame;
  return best;
}

int HostLink::rows_complete(int frame, Time when) const {
  int count = 0;
  for (const SentRow& row : sent_) {
    if (row.frame != frame || row.end > when) continue;
    if (row.row != count || row.corrupt || row.out_of_sequence) break;
    ++count;
  }
  return count;
}

Time HostLink::row_end(int frame, int row) const {
  for (const SentRow& sent : sent_)
    if (sent.frame == frame && sent.row == row) return sent.end;
  return -1;
}

}  // namespace tb
