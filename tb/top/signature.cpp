#include <algorithm>
#include <cmath>

#include "harness.h"

namespace tb {

namespace {

constexpr uint64_t pixel_bits = (uint64_t{1} << 48) - 1;
constexpr int report_limit = 6;

// the host link's row CRC over bits 47:0 of a word, bit 0 first
uint32_t crc_word(uint32_t state, uint64_t word) {
  for (int bit = 0; bit < 48; ++bit) {
    const uint32_t data = uint32_t((word >> bit) & 1);
    state = (state >> 1) ^ (((state ^ data) & 1) ? 0xEDB88320u : 0);
  }
  return state;
}

}  // namespace

// The word and signature probes run on the pix_clk edge that ends the cycle,
// so they see the values held in that cycle.
void Harness::sent_word(int eye, Time now, uint64_t word, uint32_t signature, bool reset) {
  SignatureProbe& probe = signatures_[eye];
  last_edge_ = now;
  const uint32_t before = probe.register_value;
  probe.register_value = signature;

  // a synchronous clear shows one cycle into the reset
  if (reset) {
    probe.line = 0;
    probe.crc = 0xFFFFFFFFu;
    probe.unsure = false;
    probe.previous_de = false;
    probe.frame_strobe = -1;
    probe.pending.clear();
    probe.quiet_cycles = 2;
    probe.previous_reset = true;
    return;
  }
  if (probe.previous_reset) {
    probe.previous_reset = false;
    if (signature != 0 && probe.failed++ < report_limit)
      report_error(now, "%s FRAME_SIGNATURE = 0x%08X after a pix_clk reset, expected 0", eye_name(eye), signature);
  }

  // the register may change only in the due cycle of a frame
  bool due = false;
  while (!probe.pending.empty() && probe.pending.front().due <= now + pix_period / 2) {
    SignedFrame frame = probe.pending.front();
    probe.pending.pop_front();
    due = true;
    frame.latched = signature;
    frame.judged = true;
    uint32_t expected = frame.crc;
    if (plants.signature[eye] && probe.checked + probe.failed == 0) expected ^= 1;
    if (signature != expected) {
      if (probe.failed++ < report_limit)
        report_error(now, "%s FRAME_SIGNATURE = 0x%08X %d cycles after the last word of a frame, the testbench's CRC "
                     "of its words is 0x%08X",
                     eye_name(eye), signature, signature_latency, expected);
    } else {
      ++probe.checked;
    }
    probe.frames.push_back(frame);
  }
  if (signature != before && !due) {
    if (probe.quiet_cycles > 0 || probe.unsure) {
    } else if (probe.stray_changes++ == 0) {
      probe.first_stray = now;
    }
  }
  if (probe.quiet_cycles > 0) --probe.quiet_cycles;

  // frames of the words with DE set, bounded by VS and by the end of line V_ACTIVE - 1
  ++probe.words;
  const bool de = (word >> bit_de) & 1;
  const bool vs = (word >> bit_vs) & 1;
  if (vs) {
    probe.line = 0;
    probe.crc = 0xFFFFFFFFu;
    probe.unsure = false;
  }
  // Pose to pixel: the first word of row 0 is in the transmitter's input
  // register, the last register before the pins, 2 x H_TOTAL + 35 cycles
  // after the frame start strobe (Display bridge interface, Pose timing).
  if (de && !probe.previous_de && probe.frame_strobe >= 0) {
    bool ambiguous = false;
    const int64_t expected = 2 * int64_t(mirror.at(reg::h_total, now, &ambiguous)) + 35;
    const int64_t cycles = std::llround(double(now - pix_period - probe.frame_strobe) / double(pix_period));
    if (!ambiguous) {
      if (cycles == expected) {
        ++probe.latency_checked;
      } else if (probe.latency_failed++ < report_limit) {
        report_error(now, "%s first word of a frame %lld cycles after its frame start, expected %lld",
                     eye_name(eye), (long long)cycles, (long long)expected);
      }
    }
    probe.frame_strobe = -1;
  }
  if (de) {
    if (!probe.previous_de && probe.line == 0) probe.first_de = now;
    probe.crc = crc_word(probe.crc, word & pixel_bits);
    probe.last_de = now;
  }
  if (!de && probe.previous_de) {
    bool ambiguous = false;
    const int v_active = int(mirror.at(reg::v_active, now, &ambiguous));
    probe.unsure = probe.unsure || ambiguous;
    if (++probe.line == v_active) {
      if (!probe.unsure) {
        SignedFrame frame;
        frame.first_word = probe.first_de;
        frame.last_word = probe.last_de;
        frame.due = probe.last_de + signature_latency * pix_period;
        frame.crc = ~probe.crc;
        probe.pending.push_back(frame);
      } else {
        ++probe.open;
      }
      probe.line = 0;
      probe.crc = 0xFFFFFFFFu;
      probe.unsure = false;
    }
  }
  probe.previous_de = de;
}

// FRAME_SIGNATURE read over SPI: the latest complete frame decoded before the sample, which the model must predict
bool Harness::judge_signature_read(int eye, uint32_t value, Time early, Time late, Time now) {
  const PanelChecker& panel = *panels[eye];
  // The register takes a frame's CRC a few cycles before the decoder sees
  // the frame end, the right eye's up to its clock crossing earlier.
  const Time before = 16 * pix_period, after = 100 * pix_period;
  const Time reset = last_pix_reset(late);
  const ModelFrame* latest = nullptr;
  for (const ModelFrame& frame : panel.model_frames) {
    if (frame.end >= early - before && frame.end <= late + after) {
      report_error(now, "%s FRAME_SIGNATURE read too close to a frame end, the case cannot tell which frame",
                   eye_name(eye));
      return false;
    }
    if (frame.end < early && frame.end > reset) latest = &frame;
  }
  Time reset_end = reset;
  for (const auto& [start, end] : pix_resets_)
    if (start == reset) reset_end = end;
  const double frame_time = double(mirror.at(reg::v_total, late)) * double(mirror.at(reg::h_total, late)) *
                            double(pix_period);
  if (reset >= 0 && !latest && double(late - reset_end) < frame_time) {
    if (value != 0) {
      report_error(now, "%s FRAME_SIGNATURE = 0x%08X with no complete frame since the pix_clk reset, expected 0",
                   eye_name(eye), value);
      return false;
    }
    report_note(now, "%s FRAME_SIGNATURE = 0 with no complete frame since the pix_clk reset", eye_name(eye));
    return true;
  }
  if (!latest || !latest->predicted) {
    report_error(now, "%s FRAME_SIGNATURE = 0x%08X cannot be judged, the model predicts no frame before the read",
                 eye_name(eye), value);
    return false;
  }
  uint32_t expected = latest->signature;
  if (plants.model_signature[eye] && !model_planted_[eye]) {
    expected ^= 1;
    model_planted_[eye] = true;
  }
  if (value != expected) {
    report_error(now, "%s FRAME_SIGNATURE = 0x%08X, the model gives 0x%08X for panel frame %d", eye_name(eye), value,
                 expected, latest->frame);
    return false;
  }
  report_note(now, "%s FRAME_SIGNATURE = 0x%08X, as the model gives for panel frame %d", eye_name(eye), value,
              latest->frame);
  return true;
}

bool Harness::disabled_pattern(int eye, const SignedFrame& frame, uint32_t& signature) const {
  const PanelChecker& panel = *panels[eye];
  int count = -1;
  for (int index = 0; index < panel.frame_starts(); ++index)
    if (panel.frame_start_time(index) < frame.first_word) count = index;
  if (count < 0 || count >= int(pattern_copies[eye].size())) return false;
  const Time strobe = panel.frame_start_time(count);
  if (pix_reset_between(strobe, frame.last_word) || frame.first_word - strobe > Time(4 * line_time())) return false;
  const PatternCopy& copy = pattern_copies[eye][count];
  if (copy.pattern == 0) return false;
  for (uint32_t value : mirror.between(reg::control, strobe, frame.last_word, 4 * pix_period))
    if ((value >> eye) & 1) return false;
  bool unsure = false, h_unsure = false;
  const int v_active = int(mirror.at(reg::v_active, frame.last_word, &unsure));
  const int h_active = int(mirror.at(reg::h_active, frame.last_word, &h_unsure));
  if (unsure || h_unsure || mirror.last_change(reg::h_active) > strobe || mirror.last_change(reg::v_active) > strobe)
    return false;
  signature = bridge::frame_signature(
      bridge::pattern_frame_words(copy.pattern, copy.color, copy.lens_cx, copy.lens_cy, h_active, v_active));
  return true;
}

// every signed frame against the model frame decoded at its end
void Harness::judge_signatures(Time now) {
  for (int eye = 0; eye < eyes; ++eye) {
    SignatureProbe& probe = signatures_[eye];
    const PanelChecker& panel = *panels[eye];
    if (!probe.bound) {
      report_note(now, "%s signature: no transmitter probe in this build, %zu frames predicted by the model",
                  eye_name(eye), panel.model_frames.size());
      continue;
    }

    // The decoder sees a frame end some cycles after its last word enters
    // the transmitter, the right eye later by its clock crossing.
    const Time window = 100 * pix_period;
    int model_failed = 0;
    for (const ModelFrame& model : panel.model_frames) {
      SignedFrame* signed_frame = nullptr;
      for (SignedFrame& frame : probe.frames)
        if (frame.last_word <= model.end && frame.last_word >= model.end - window) signed_frame = &frame;
      if (!signed_frame) {
        if (model.predicted && model.end >= check_from_) {
          ++model_failed;
          report_error(model.end, "%s panel frame %d: the model predicts its signature, but the transmitter probe "
                       "saw no complete frame end before it", eye_name(eye), model.frame);
        }
        continue;
      }
      signed_frame->matched = true;
      if (!model.predicted) continue;
      signed_frame->predicted = true;
      uint32_t expected = model.signature;
      if (plants.model_signature[eye] && !model_planted_[eye]) {
        expected ^= 1;
        model_planted_[eye] = true;
      }
      if (signed_frame->latched != expected) {
        if (model_failed++ < report_limit)
          report_error(signed_frame->due,
                       "%s FRAME_SIGNATURE = 0x%08X for panel frame %d (%s), the model gives 0x%08X, the testbench's "
                       "CRC 0x%08X",
                       eye_name(eye), signed_frame->latched, model.frame,
                       model.pattern ? "pattern" : model.mode == mode_black ? "black" : "video", expected,
                       signed_frame->crc);
      } else {
        ++probe.model_checked;
      }
    }
    // A frame that the decoder could not follow is still predicted when the
    // eye was disabled throughout it, as a pattern of its frame start copy.
    for (SignedFrame& frame : probe.frames) {
      if (frame.predicted) continue;
      uint32_t expected = 0;
      if (!disabled_pattern(eye, frame, expected)) {
        ++probe.open;
        continue;
      }
      if (frame.latched != expected) {
        if (model_failed++ < report_limit)
          report_error(frame.due,
                       "%s FRAME_SIGNATURE = 0x%08X for a disabled eye's pattern frame, the model gives 0x%08X",
                       eye_name(eye), frame.latched, expected);
      } else {
        ++probe.model_checked;
      }
    }

    report_note(now,
                "%s signature: %zu frames signed, %lld latched as the testbench's CRC, %lld of them as the model "
                "predicts, %lld open to the model, %lld wrong",
                eye_name(eye), probe.frames.size(), (long long)probe.checked, (long long)probe.model_checked,
                (long long)probe.open, (long long)(probe.failed + model_failed));
    if (probe.stray_changes)
      report_error(probe.first_stray, "%s FRAME_SIGNATURE changed %lld times outside the latch cycle of a frame",
                   eye_name(eye), (long long)probe.stray_changes);
    if (probe.failed > report_limit)
      report_error(now, "%s FRAME_SIGNATURE wrong in %lld frames", eye_name(eye), (long long)probe.failed);

    // a case that ran a whole frame past its check must have signed one
    bool complete = false;
    for (const ModelFrame& model : panel.model_frames)
      if (model.end >= check_from_) complete = true;
    if (complete && probe.checked == 0)
      report_error(now, "%s signature: no frame signature checked in a case that decoded a whole frame",
                   eye_name(eye));

    report_note(now, "%s pose to pixel: %lld frames at 2 lines and 35 cycles, %lld not", eye_name(eye),
                (long long)probe.latency_checked, (long long)probe.latency_failed);
    if (complete && probe.latency_checked == 0)
      report_error(now, "%s pose to pixel: no frame start measured in a case that decoded a whole frame",
                   eye_name(eye));
  }
}

}  // namespace tb
