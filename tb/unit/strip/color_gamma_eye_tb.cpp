#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>

#include "Vcolor_gamma_eye.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 7;
constexpr int kLookupStage = 4;
constexpr int kQueueDepth = 16;

struct Write {
  int channel, index, data;
};

struct Model {
  std::array<std::array<int, 1024>, 3> gamma;
  std::array<int, 9> matrix;
  std::deque<Write> queue;

  Model() {
    for (auto& table : gamma)
      for (int index = 0; index < 1024; index++) table[index] = index / 4;
  }

  uint32_t pixel(uint32_t in) const {
    int level[3] = {static_cast<int>(in >> 16) & 255, static_cast<int>(in >> 8) & 255, static_cast<int>(in) & 255};
    uint32_t out = 0;
    for (int row = 0; row < 3; row++) {
      long sum = 0;
      for (int column = 0; column < 3; column++) sum += static_cast<long>(matrix[3 * row + column]) * level[column];
      long scaled = (sum + 128) >> 8;
      int index = scaled < 0 ? 0 : scaled > 1023 ? 1023 : static_cast<int>(scaled);
      out |= static_cast<uint32_t>(gamma[row][index]) << (16 - 8 * row);
    }
    return out;
  }
};

struct Lookup {
  bool valid;
  uint32_t in0, in1;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* dut = new Vcolor_gamma_eye;
  std::mt19937 random(11);
  Model model;

  // stage registers of the model follow the valid pipeline, reset included
  std::deque<Lookup> stages(kLookupStage, Lookup{false, 0, 0});
  std::deque<std::pair<uint64_t, std::pair<uint32_t, uint32_t>>> expected;
  uint64_t cycle = 0;
  long checked = 0, errors = 0, writes_done = 0, writes_requested = 0, writes_dropped = 0, writes_ignored = 0;
  long held_while_busy = 0;

  auto set_matrix = [&](const std::array<int, 9>& matrix) {
    model.matrix = matrix;
    for (int k = 0; k < 9; k++) {
      uint32_t value = static_cast<uint32_t>(matrix[k]) & 0x3FFF;
      int bit = 14 * k;
      for (int b = 0; b < 14; b++) {
        int position = bit + b;
        uint32_t& word = dut->color[position / 32];
        word = (word & ~(1u << (position % 32))) | (((value >> b) & 1u) << (position % 32));
      }
    }
  };

  // one cycle: inputs are sampled at the edge
  auto tick = [&](bool valid, uint32_t in0, uint32_t in1, bool write, Write request, bool reset) {
    dut->rst = reset;
    dut->in_valid = valid;
    dut->in_0 = in0;
    dut->in_1 = in1;
    dut->gamma_we = write;
    dut->gamma_channel = request.channel;
    dut->gamma_index = request.index;
    dut->gamma_data = request.data;

    // lookup stage of the model, then the queue as the unit sees it this cycle
    Lookup at_lookup = stages.back();
    stages.pop_back();
    size_t queued = model.queue.size();
    if (at_lookup.valid) {
      expected.push_back({cycle + kLatency - kLookupStage, {model.pixel(at_lookup.in0), model.pixel(at_lookup.in1)}});
      if (!model.queue.empty()) held_while_busy++;
    } else if (!model.queue.empty()) {
      Write done = model.queue.front();
      model.queue.pop_front();
      model.gamma[done.channel][done.index] = done.data;
      writes_done++;
    }
    if (write) {
      writes_requested++;
      if (reset || request.channel == 3) writes_ignored++;
      else if (queued >= kQueueDepth) writes_dropped++;
      else model.queue.push_back(request);
    }
    if (reset) {
      for (auto& stage : stages) stage.valid = false;
      stages.push_front({false, 0, 0});
    } else {
      stages.push_front({valid, in0, in1});
    }
    if (reset) {
      // lookups in flight behind the lookup stage are dropped as well
      while (!expected.empty() && expected.back().first > cycle) expected.pop_back();
    }

    dut->clk = 1;
    dut->eval();
    cycle++;
    if (dut->out_valid) {
      if (expected.empty()) {
        if (errors++ < 20) std::printf("cycle %llu: unexpected out_valid\n", static_cast<unsigned long long>(cycle));
      } else {
        auto [due, want] = expected.front();
        expected.pop_front();
        checked++;
        if ((due != cycle || dut->out_0 != want.first || dut->out_1 != want.second) && errors++ < 20)
          std::printf("cycle %llu (due %llu): %06x %06x, expected %06x %06x\n", static_cast<unsigned long long>(cycle),
                      static_cast<unsigned long long>(due), dut->out_0, dut->out_1, want.first, want.second);
      }
    }
    dut->clk = 0;
    dut->eval();
  };

  auto random_pixel = [&]() { return static_cast<uint32_t>(random()) & 0xFFFFFF; };
  auto random_write = [&]() {
    return Write{static_cast<int>(random() % 4), static_cast<int>(random() % 1024), static_cast<int>(random() % 256)};
  };
  const Write no_write{0, 0, 0};

  set_matrix({1024, 0, 0, 0, 1024, 0, 0, 0, 1024});
  for (int i = 0; i < 4; i++) tick(false, 0, 0, false, no_write, true);

  // identity at configuration contents, then random matrices with saturation
  for (int i = 0; i < 2000; i++) tick(true, random_pixel(), random_pixel(), false, no_write, false);
  for (int round = 0; round < 40; round++) {
    std::array<int, 9> matrix;
    for (int& value : matrix) {
      int pick = static_cast<int>(random() % 6);
      value = pick == 0 ? -8192 : pick == 1 ? 8191 : static_cast<int>(random() % 16384) - 8192;
    }
    if (round % 4 == 0) matrix = {1024, 200, -100, -50, 900, 80, 0, -300, 1200};
    for (int i = 0; i < kLatency + 2; i++) tick(false, 0, 0, false, no_write, false);
    set_matrix(matrix);
    for (int i = 0; i < 500; i++) tick(random() % 5 != 0, random_pixel(), random_pixel(), false, no_write, false);
  }

  // lines with gamma writes at the bus rate, including writes held through active pixels
  for (int i = 0; i < kLatency + 2; i++) tick(false, 0, 0, false, no_write, false);
  set_matrix({1024, 0, 0, 0, 1024, 0, 0, 0, 1024});
  long dropped_before_lines = writes_dropped;
  for (int line = 0; line < 200; line++) {
    for (int h = 0; h < 720; h++) {
      bool active = h < 640;
      bool write = (h + 37 * line) % 91 == 0;
      tick(active, random_pixel(), random_pixel(), write, random_write(), false);
    }
  }

  bool line_rate_kept = writes_dropped == dropped_before_lines;

  // a flood that overflows the queue, then random traffic with resets
  for (int i = 0; i < 100; i++) tick(true, random_pixel(), random_pixel(), true, random_write(), false);
  for (int i = 0; i < 40; i++) tick(false, 0, 0, false, no_write, false);
  for (int i = 0; i < 100000; i++) {
    bool reset = random() % 500 == 0;
    tick(random() % 3 != 0, random_pixel(), random_pixel(), random() % 40 == 0, random_write(), reset);
  }

  // after each reset a lookup in the first cycle
  for (int i = 0; i < 3; i++) tick(true, random_pixel(), random_pixel(), false, no_write, true);
  tick(true, 0x102030, 0xFFFFFF, false, no_write, false);
  for (int i = 0; i < 200; i++) tick(false, 0, 0, false, no_write, false);

  // every table entry read back through both lanes, index = 4 * red + green
  for (int i = 0; i < kLatency + 2; i++) tick(false, 0, 0, false, no_write, false);
  set_matrix({1024, 256, 0, 1024, 256, 0, 1024, 256, 0});
  for (int index = 0; index < 1024; index++) {
    int reverse = 1023 - index;
    uint32_t in0 = static_cast<uint32_t>((index >> 2) << 16 | (index & 3) << 8);
    uint32_t in1 = static_cast<uint32_t>((reverse >> 2) << 16 | (reverse & 3) << 8);
    tick(true, in0, in1, false, no_write, false);
  }
  for (int i = 0; i < kLatency + 2; i++) tick(false, 0, 0, false, no_write, false);

  if (!expected.empty()) {
    std::printf("%zu lookups never came out\n", expected.size());
    errors++;
  }
  std::printf("%ld lookups checked, %ld errors; gamma writes: %ld requested, %ld done, %ld dropped when full, "
              "%ld ignored, %ld lookups while a write was held\n",
              checked, errors, writes_requested, writes_done, writes_dropped, writes_ignored, held_while_busy);
  if (!line_rate_kept) std::printf("gamma writes dropped at the bus rate\n");
  bool pass = errors == 0 && line_rate_kept && checked > 0 && writes_done > 1000 && writes_dropped > 0 && held_while_busy > 0;
  std::printf("%s\n", pass ? "PASS" : "FAIL");
  delete dut;
  return pass ? 0 : 1;
}
