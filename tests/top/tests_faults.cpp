#include <algorithm>
#include <array>
#include <deque>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

std::function<bool()> reload_barrier(Bench& b);
void wait_bench(Plan& plan, std::function<bool(Bench&)> until, double limit, const std::string& what);
namespace store {
void read_after_reset(Plan& plan, unsigned domain, uint32_t addr, std::function<void(uint32_t, int)> done);
}

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// IN-ORDER LOAD
// Two flows an engine, each on one engine and its own queue of limit 64, so every completion
// arrives in order. One completion every spacing ns on each of the five engines.
struct Load {
  std::array<std::vector<unsigned>, ENGINES> flows;
  std::map<unsigned, unsigned> next;
};

static Load load_flows(Plan& plan, unsigned first_tag, unsigned first_queue) {
  Load load;
  for (unsigned i = 0; i < 2 * ENGINES; ++i) {
    unsigned engine = i % ENGINES;
    plan.queue(first_queue + i, 64, i % 4, 1024);
    plan.preset_flow(first_tag + i, first_queue + i, 1u << engine, 0);
    load.flows[engine].push_back(first_tag + i);
  }
  return load;
}

static void send_load(Plan& plan, Load& load, double length, double spacing) {
  double start = plan.now;
  for (unsigned row = 0; row * spacing < length; ++row) {
    plan.now = start + row * spacing;
    for (unsigned engine = 0; engine < ENGINES; ++engine) {
      unsigned tag = load.flows[engine][row % 2];
      unsigned number = load.next[tag]++;
      plan.arrive(engine, tag, number & 0xFFFF, 0x01, (number * 5 + tag) & 0xFFFF);
    }
  }
  plan.now = start;
}

// The first read after a reset
struct FirstRead {
  int status = -1;
  uint32_t value = 0;
};

// RESETS IN TRAFFIC
// Ten in-order flows at 50 M/s (one completion every 100 ns on each engine) fill most slots on
// the three links, and the reset comes 12 us into the traffic. A core or board reset ends the
// segment, the tables are loaded again and every flow starts over from number 0.
// The DPU takes a frame at its alignment only when it is all zeros or whole: a known kind with
// even parity, zeros in a filler or idle frame, and in a slot taken as new only events that the
// model has emitted and no earlier slot has taken, word for word. A cut frame, whose tail repeats
// one byte, fails this unless its bits happen to form an awaited event, and a second copy of an
// event always fails it. The forwarded clocks must run through the reset.
enum class Cut { transmit, core, board };

static void evl_reset(Plan& plan, Cut kind) {
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  plan.registers.push_back({REG_SCRATCH, 0x5A5A0001});
  plan.call([] { bench->whole_frames = true; });
  Load load = load_flows(plan, 7000, 220);
  const double spacing = 100;

  send_load(plan, load, 24000, spacing);
  plan.wait(12000);
  auto first = std::make_shared<FirstRead>();
  auto take = [first](uint32_t value, int status) {
    first->status = status;
    first->value = value;
  };
  if (kind == Cut::transmit) {
    plan.reset(D_TX);
    plan.wait(12000 + 4000);
  } else {
    if (kind == Cut::core) {
      plan.reset(D_CORE);
      plan.wait(500);
      store::read_after_reset(plan, D_CORE, REG_ID, take);
    } else {
      plan.call([] { bench->reset_pin = false; });
      plan.wait(200);
      plan.call([] { bench->reset_pin = true; });
      store::read_after_reset(plan, D_CORE, REG_SCRATCH, take);
    }
    plan.call([] { bench->barrier = reload_barrier(*bench); });
    plan.wait(1000);
    plan.segment = 1;
    for (auto& [tag, next] : load.next) next = 0;
    send_load(plan, load, 12000, spacing);
    plan.wait(12000 + 4000);
  }

  plan.checks.push_back([kind, first](Bench& b, std::string& why) {
    for (int k = 0; k < LINKS; ++k) b.figures["evl_clock" + std::to_string(k) + "_longest_gap_ns"] = b.evl_longest_gap[k];
    b.figures["frames_rejected"] = double(b.frames_rejected);
    bool relocked = true;
    for (const EventReceiver& receiver : b.receivers) relocked = relocked && receiver.unlocks >= 1 && receiver.locked;
    double gap = *std::max_element(b.evl_longest_gap.begin(), b.evl_longest_gap.end());
    if (kind == Cut::transmit && b.reset_count[D_TX] < 2) why = "the transmit domain was never reset";
    else if (kind != Cut::transmit && b.reset_count[D_CORE] < 2) why = "the core was never reset";
    else if (!relocked) why = "the event links did not drop and regain their alignment";
    else if (gap > 10)
      why = "a forwarded event-link clock stopped for " + std::to_string(int(gap)) + " ns around the reset";
    else if (kind != Cut::transmit && b.old_checkers.empty()) why = "no traffic segment before the reset";
    else if (kind == Cut::core && (first->status != QSPI_DONE || first->value != 0x43525452))
      why = "the first read after the core reset gave " + hex(first->value) + ", status " + std::to_string(first->status);
    else if (kind == Cut::board && (first->status != QSPI_DONE || first->value != 0))
      why = "SCRATCH reads " + hex(first->value) + " after the board reset, status " + std::to_string(first->status);
    return why.empty();
  });
}

void evl_reset_tx(Plan& plan, bool) { evl_reset(plan, Cut::transmit); }
void evl_reset_core(Plan& plan, bool) { evl_reset(plan, Cut::core); }
void evl_reset_board(Plan& plan, bool) { evl_reset(plan, Cut::board); }

}  // namespace tb
