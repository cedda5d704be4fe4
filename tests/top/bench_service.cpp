#include "bench.h"
#include "svdpi.h"

namespace tb {

// ENGINE LINK TEST MODE
// Each lane runs its own generator. One lane can have a bit flipped every error_period bits.
int EngineLink::prbs_symbol(Bench&, double at) {
  int value = 0;
  for (int lane = 0; lane < 4; ++lane) {
    bool bit = prbs_lanes[lane].next();
    if (lane == error_lane && error_period && ++error_phase >= error_period) {
      error_phase = 0;
      bit = !bit;
      flips.push_back(at);
    }
    value |= int(bit) << lane;
  }
  ++prbs_symbols;
  return value;
}

// EVENT LINK PRBS CHECK
// The evl_bit plant flips the 1,000th checked bit of lane 2 once on every link.
void EventReceiver::take_prbs(Bench& b, uint8_t value) {
  for (int lane = 0; lane < 4; ++lane) {
    bool bit = value >> lane & 1;
    if (lane == 2 && b.plant == "evl_bit" && !planted_at && checks[lane].checked == 1000) {
      planted_at = checks[lane].checked;
      bit = !bit;
    }
    checks[lane].take(bit);
  }
}

void Bench::evl_mode(int link, EventReceiver::Mode mode) {
  EventReceiver& receiver = receivers[link];
  if (mode == EventReceiver::PRBS) {
    receiver.checks = {};
    receiver.planted_at = 0;
  }
  receiver.mode = mode;
  receiver.ignored = receiver.ignored_nonzero = 0;
  receiver.locked = false;
  receiver.runs.fill(0);
  receiver.bad_run = 0;
}

// LINE LEVELS
static svScope line_scope = nullptr;
extern "C" int tb_line_pins();
extern "C" void tb_line_scope() { line_scope = svGetScope(); }

int Bench::line_pins() const {
  if (!line_scope) return -1;
  svSetScope(line_scope);
  return tb_line_pins();
}

int Bench::credit_clock(int channel) const {
  int levels = credits[channel].static_levels;
  return levels < 0 ? -1 : levels >> 4 & 1;
}

extern "C" int tb_credit_clock(int channel) { return bench->credit_clock(channel); }

// BUILD IDENTITY
// The parameters tb_top passes to router_top, commit bits [159:128] first.
extern "C" void tb_build_identity(int word0, int word1, int word2, int word3, int word4, int flags) {
  bench->build_commit = {uint32_t(word0), uint32_t(word1), uint32_t(word2), uint32_t(word3), uint32_t(word4)};
  bench->build_flags = flags;
}

}  // namespace tb
