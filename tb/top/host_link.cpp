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

// a receiver that was aligned falls, and hunts once it is back
void HostLink::receiver_lost(Time now) {
  if (ledger_.aligned) ledger_.add(now, reg::receiver_downs, true);
  ledger_.aligned = false;
  ledger_.hunting = true;
  ledger_.recovered = open_end;
}

// The eye search takes the sync words of sweep_rows rows, after finding the
// line phase in up to four lines, before the kept taps are loaded.
void HostLink::sweep(Time now, bool was_aligned) {
  if (sweep_open_ >= 0) return;
  if (was_aligned && ledger_.aligned) ledger_.add(now, reg::receiver_downs, true);
  ledger_.aligned = false;
  ledger_.hunting = true;
  disturbances_.push_back({"eye search", now, now, open_end, open_end});
  sweep_open_ = int(disturbances_.size()) - 1;
  sweep_rows_left_ = sweep_rows + sweep_extra_rows;
}

void HostLink::cancel_sweep(Time now) {
  if (sweep_open_ < 0) return;
  disturbances_[sweep_open_].hard_end = now;
  disturbances_[sweep_open_].clear = now;
  sweep_open_ = -1;
}

void HostLink::link_off(Time now) {
  receiver_lost(now);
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
  ledger_.recovered = now;
  if (open_outage_ >= 0) {
    disturbances_[open_outage_].clear = now + Time(3 * line_time());
    disturbances_[open_outage_].hard_end = now;
  }
  open_outage_ = -1;
}

void HostLink::clock_off(Time now) {
  receiver_lost(now);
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
  receiver_lost(start);
  ledger_.recovered = end;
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
  line_sync_broken_ = false;
  line_start_ = now;
  line_words_ = host_line_words;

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

  auto dropped = line_restarts_.find({frame_number_, row});
  if (dropped != line_restarts_.end() && dropped->second == 0) {
    // a restart at word 0: the next line takes this line's place and its row
    // is never sent, so the receiver sees the next row out of sequence
    report_note(now, "%s host restarts its line timing at word 0 of line %d", eye_name(eye_), line_);
    disturbances_.push_back({"line dropped", now, now, now});
    if (++line_ - inserted_ >= lines_) {
      line_ = 0;
      inserted_ = 0;
      ++frame_number_;
      begin_frame();
    }
    begin_line(now);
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
  if (sync_errors_.count({frame_number_, row})) {
    // slot 0 of pair 2, so the header flag on pair 7 still marks the word
    row_words_.front() ^= uint64_t{1} << 14;
    line_sync_broken_ = true;
    const double period = period_at(now);
    disturbances_.push_back({"sync word broken", now, now + Time(period), now + Time(line_time()),
                             now + Time(bridge::row_payload_words * period)});
  }
  line_row_ = row;
  auto line_restart = line_restarts_.find({frame_number_, row});
  if (line_restart != line_restarts_.end()) line_words_ = line_restart->second;

  // rows seen by a sweep in progress
  if (sweep_open_ >= 0 && clock_ && data_) {
    --sweep_rows_left_;
    if (sweep_rows_left_ == sweep_extra_rows) disturbances_[sweep_open_].hard_end = now;
    if (sweep_rows_left_ <= 0) {
      disturbances_[sweep_open_].clear = now + Time(3 * line_time());
      ledger_.recovered = now;
      sweep_open_ = -1;
    }
  }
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
      current_row_.sync_broken = line_sync_broken_;
      current_row_.unseen = !previous_idle_;
      current_row_.index = int(row_words_[1] & 0x7FF);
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
  previous_idle_ = !(clock_ && data_) || !(((word >> bit_de) & 1) || ((word >> bridge::bit_hdr) & 1));

  // line timing restarted, the row in progress ends at this word
  if (word_ + 1 == line_words_ && line_words_ < host_line_words) {
    report_note(now, "%s host restarts its line timing at word %d of line %d", eye_name(eye_), line_words_, line_);
    if (line_row_ >= 0 && word_ < count - 1 && row_open_) {
      current_row_.cut = true;
      current_row_.cut_at_index = word_ == 0;
      current_row_.end = now + Time(period);
      record_row(current_row_);
    }
  }

  if (++word_ == line_words_) {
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

// The receiver's row checks (Display bridge specification, Receiver): in hunt
// only an intact row 0 is taken, otherwise every row must be the next one.
void HostLink::receive_row(const SentRow& row) {
  ReceiverLedger& ledger = ledger_;
  const Harness& harness = Harness::get();
  const bool enabled = (harness.mirror.at(reg::control, row.start) >> eye_) & 1;

  // a row starts only at a header word that follows an idle word
  if (row.unseen) return;
  if (!enabled || sweep_open_ >= 0 || ledger.recovered == open_end) {
    ledger.hunting = true;
    return;
  }

  // the input delays reload and the link aligns at a sync word after a recovery
  const double since = double(row.start - ledger.recovered);
  if (since < 0) return;
  if (since < 6e6) {
    ledger.unsure = ledger.unsure || row.index == 0;
    ledger.hunting = true;
    return;
  }
  if (row.sync_broken) {
    if (ledger.aligned) {
      ledger.add(row.start, reg::align_losses, true);
      ledger.add(row.start, reg::receiver_downs, true);
    }
    ledger.aligned = false;
    ledger.hunting = true;
    return;
  }
  ledger.aligned = true;

  // a row cut right after its sync word has the next line's first word, a
  // sync word or an idle word, in the place of its index word, which breaks
  // the row unless the receiver is hunting
  if (row.cut_at_index) {
    if (ledger.hunting) return;
    ledger.add(row.end, reg::crc_errors, !ledger.unsure);
    ledger.hunting = true;
    return;
  }

  const bool frame_bit = (row.frame & 1) != 0;
  const bool expected = row.index == ledger.expected_row && frame_bit == ledger.expected_frame_bit;
  if (ledger.hunting && row.index != 0) return;
  if (!ledger.hunting && !expected) {
    ledger.add(row.start, reg::sequence_errors, !ledger.unsure);
    if (row.index != 0) {
      ledger.hunting = true;
      return;
    }
  }
  if (row.corrupt || row.cut) {
    ledger.add(row.end, reg::crc_errors, !ledger.unsure);
    ledger.hunting = true;
    return;
  }
  ledger.hunting = false;
  ledger.unsure = false;
  ledger.expected_row = row.index + 1;
  ledger.expected_frame_bit = frame_bit;
  if (ledger.expected_row >= int(harness.mirror.at(reg::host_rows, row.start))) {
    ledger.expected_row = 0;
    ledger.expected_frame_bit = !frame_bit;
  }
}

void HostLink::record_row(const SentRow& row) {
  receive_row(row);
  sent_.push_back(row);
  // two full-size frames, so rows_complete sees every row of the current one
  while (sent_.size() > 2400) sent_.pop_front();

  if (row.corrupt) disturbances_.push_back({"CRC error", row.start, row.end, row.end});
  if (row.cut) disturbances_.push_back({"row cut", row.end, row.end, row.end});
  if (row.unseen) disturbances_.push_back({"row start missed", row.start, row.end, row.end});
  if (late_open_ >= 0) {
    disturbances_[late_open_].clear = row.end;
    late_open_ = -1;
  }

  if (row.row == 0) {
    HostFrame& frame = frames_.at(row.frame);
    frame.row0_start = row.start;
    frame.row0_end = row.corrupt || row.sync_broken || row.cut || row.unseen ? -1 : row.end;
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
    if (row.row != count || row.corrupt || row.out_of_sequence || row.sync_broken || row.cut || row.unseen) break;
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
