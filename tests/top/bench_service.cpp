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
// A restart drops the held symbols and the start, and waits for its anchor.
void EventReceiver::prbs_restart(const std::string& name, double earliest, double latest) {
  anchor_name = name;
  anchor = -1;
  first_min = earliest;
  first_max = latest;
  held.clear();
  held_at.clear();
  started = false;
  start_after = -1;
  start_lanes = 0;
}

// The start is the held symbol in the window from which most lanes follow their own sequence,
// the earliest of equals, because every lane of a link starts in the same tx cycle. A lane that
// carries the sequence of another lane's state a bit or two apart therefore fails from there.
void EventReceiver::prbs_start() {
  auto follows = [this](int lane, size_t from) {
    Prbs31 sequence;
    sequence.history = 0x7FFFFFFFu - uint32_t(lane);
    for (size_t i = from; i < held.size(); ++i)
      if (bool(held[i] >> lane & 1) != sequence.next()) return false;
    return true;
  };

  size_t start = held.size();
  int most = -1;
  for (size_t i = 0; i < held.size(); ++i) {
    if (held_at[i] < anchor + first_min) continue;
    if (held_at[i] > anchor + first_max) break;
    int following = 0;
    for (int lane = 0; lane < 4; ++lane) following += follows(lane, i);
    if (following > most) {
      most = following;
      start = i;
    }
  }
  if (start == held.size()) return;

  started = true;
  start_after = held_at[start] - anchor;
  start_lanes = most;
  since_start = 0;
  planted = false;
  for (int lane = 0; lane < 4; ++lane) lanes[lane].sequence.history = 0x7FFFFFFFu - uint32_t(lane);
  held.erase(held.begin(), held.begin() + std::ptrdiff_t(start));
  held_at.erase(held_at.begin(), held_at.begin() + std::ptrdiff_t(start));
}

void EventReceiver::take_prbs(Bench& b, uint8_t value) {
  if (started) {
    compare(b, value, now_ns());
    return;
  }

  held.push_back(value);
  held_at.push_back(now_ns());
  if (anchor < 0 || now_ns() < anchor + first_max + HELD_AFTER_NS) return;
  prbs_start();
  if (started)
    for (size_t i = 0; i < held.size(); ++i) compare(b, held[i], held_at[i]);
  held.clear();
  held_at.clear();
}

// The evl_bit plant flips the 1,000th bit of lane 2 after every start on every link.
void EventReceiver::compare(Bench& b, uint8_t value, double at) {
  for (int lane = 0; lane < 4; ++lane) {
    LaneCheck& check = lanes[lane];
    bool bit = value >> lane & 1;
    if (lane == 2 && b.plant == "evl_bit" && !planted && since_start == 1000) {
      planted = true;
      bit = !bit;
    }
    bool expected = check.sequence.next();
    if (bit != expected) {
      if (check.first_error < 0) {
        check.first_error = int64_t(since_start);
        check.first_error_at = at;
        check.expected = expected;
        check.received = bit;
      }
      ++check.errors;
    }
    ++check.checked;
  }
  ++since_start;
}

void Bench::evl_mode(int link, EventReceiver::Mode mode) {
  EventReceiver& receiver = receivers[link];
  if (mode == EventReceiver::PRBS) {
    receiver.lanes = {};
    receiver.prbs_restart("write of EVL_TEST", EventReceiver::AFTER_WRITE_MIN_NS,
                          EventReceiver::AFTER_WRITE_MAX_NS);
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
