#include <algorithm>
#include <array>
#include <deque>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <set>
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

// HELD CLOSE MARKERS
// Five queues of one group are held with a backlog each, and their twenty flows are closed.
// The register bus must refuse a close while 14 or more markers are inside (MARKERS emitted
// less departed), and only then. Queue 150 of the same group stays open and takes 300
// in-order completions during the hold, each of which must leave within 1.5 us. Refused closes
// are repeated after the release.
struct Closes {
  std::vector<unsigned> flows;
  std::deque<unsigned> to_close;
  std::vector<unsigned> refused;
  unsigned accepted = 0, attempts = 0, refusals = 0;
  unsigned most_inside = 0, rounds = 0;
  bool repeat = false, finished = false;
  std::vector<std::string> faults;
};

static unsigned inside(uint32_t markers) { return (markers - (markers >> 16)) & 0xFFFF; }

static void close_next(std::shared_ptr<Closes> state) {
  Bench& b = *bench;
  // refused again after the release, tried once more each round
  if (state->to_close.empty() && state->repeat && !state->refused.empty() && ++state->rounds < 20) {
    state->to_close.assign(state->refused.begin(), state->refused.end());
    state->refused.clear();
  }
  if (state->to_close.empty()) {
    state->finished = true;
    return;
  }
  unsigned flow = state->to_close.front();
  state->to_close.pop_front();
  b.read(REG_MARKERS, [state, flow](uint32_t before) {
    Bench& b = *bench;
    unsigned before_inside = inside(before);
    state->most_inside = std::max(state->most_inside, before_inside);
    ++state->attempts;
    b.flow_op(2, flow, 0, 0, 0, [state, flow, before_inside](int bus, int status, int) {
      Bench& b = *bench;
      if (bus != QSPI_REFUSED && status == 0) {
        ++state->accepted;
        b.model_to_now();
        if (b.model->close(flow) != ref::HostStatus::ok) b.fail("the model refused the close of flow " + std::to_string(flow));
        if (before_inside >= 14)
          state->faults.push_back("close of flow " + std::to_string(flow) + " accepted while MARKERS showed " +
                                  std::to_string(before_inside) + " markers inside");
        close_next(state);
        return;
      }
      ++state->refusals;
      b.read(REG_MARKERS, [state, flow](uint32_t after) {
        unsigned now_inside = inside(after);
        if (now_inside < 14)
          state->faults.push_back("close of flow " + std::to_string(flow) + " refused while MARKERS showed only " +
                                  std::to_string(now_inside) + " markers inside");
        state->refused.push_back(flow);
        close_next(state);
      });
    });
  });
}

static void close_all(Plan& plan, std::shared_ptr<Closes> state, bool repeat) {
  plan.call([state, repeat] {
    state->finished = false;
    state->repeat = repeat;
    if (repeat) {
      state->to_close.assign(state->refused.begin(), state->refused.end());
      state->refused.clear();
    } else {
      state->to_close.assign(state->flows.begin(), state->flows.end());
    }
    close_next(state);
  });
  wait_bench(plan, [state](Bench&) { return state->finished; }, 300000, repeat ? "the repeated closes" : "the twenty closes");
}

void markers_held_open_queue(Plan& plan, bool) {
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  const std::vector<unsigned> held = {120, 123, 126, 129, 132};
  const unsigned open_queue = 150;
  for (unsigned q : held) plan.queue(q, 4, 0, 256);
  plan.queue(open_queue, 300, 0, 1024);

  auto state = std::make_shared<Closes>();
  for (unsigned i = 0; i < 20; ++i) {
    plan.preset_flow(6000 + i, held[i / 4], 1u << (i % ENGINES), 0);
    state->flows.push_back(6000 + i);
  }
  std::vector<unsigned> steady;
  for (unsigned i = 0; i < 6; ++i) {
    plan.preset_flow(6100 + i, open_queue, 1u << (i % ENGINES), 0);
    steady.push_back(6100 + i);
  }

  // backlogs of the held queues
  for (unsigned q : held) plan.hold(q);
  for (unsigned n = 0; n < 3; ++n)
    for (unsigned i = 0; i < 20; ++i) {
      plan.now = (n * 20 + i) * 100.0;
      plan.arrive(i % ENGINES, state->flows[i], n, 0x01, (n << 8 | i) & 0xFFFF);
    }
  plan.now = 8000;
  close_all(plan, state, false);

  // 300 in-order completions to queue 150 at 20 M/s, the five queues held for 20 us
  plan.wait(500);
  std::map<unsigned, unsigned> next;
  double start = plan.now;
  for (unsigned k = 0; k < 300; ++k) {
    plan.now = start + 50.0 * k;
    unsigned i = k % 6;
    plan.arrive(i % ENGINES, steady[i], next[steady[i]]++, 0x01, (k * 3) & 0xFFFF);
  }
  plan.now = start + 20000;
  for (unsigned q : held) plan.unhold(q);
  plan.wait(10000);
  close_all(plan, state, true);
  plan.wait(10000);
  auto markers = std::make_shared<int64_t>(-1);
  plan.call([markers] { bench->read(REG_MARKERS, [markers](uint32_t value) { *markers = value; }); });
  plan.wait(3000);
  plan.check_latency = true;

  plan.checks.push_back([state, markers, open_queue](Bench& b, std::string& why) {
    double worst = 0;
    unsigned measured = 0, over = 0;
    for (const Bench::Latency& sample : b.latencies)
      if (sample.queue == open_queue) {
        ++measured;
        worst = std::max(worst, sample.value);
        over += sample.value > 1500;
      }
    b.figures["queue150_measured"] = measured;
    b.figures["queue150_latency_max_ns"] = worst;
    b.figures["queue150_over_1500ns"] = over;
    b.figures["close_attempts"] = state->attempts;
    b.figures["close_refusals"] = state->refusals;
    b.figures["closes_accepted"] = state->accepted;
    b.figures["markers_inside_most"] = state->most_inside;
    unsigned emitted = unsigned(*markers) & 0xFFFF, departed = unsigned(*markers) >> 16 & 0xFFFF;
    if (!state->faults.empty()) why = state->faults.front();
    else if (over) why = std::to_string(over) + " of queue 150's in-order completions took over 1.5 us, worst " +
                         std::to_string(int(worst)) + " ns";
    else if (measured != 300) why = std::to_string(measured) + " of queue 150's 300 completions were measured";
    else if (state->accepted != 20 || !state->refused.empty())
      why = std::to_string(state->accepted) + " of the twenty closes were accepted in the end";
    else if (*markers < 0) why = "MARKERS was not read at the end";
    else if (emitted != 20 || departed != 20)
      why = "MARKERS shows " + std::to_string(emitted) + " emitted and " + std::to_string(departed) + " departed at the end";
    for (size_t i = 1; i < state->faults.size() && i < 6; ++i) b.notes.push_back(state->faults[i]);
    return why.empty();
  });
}

// RETRY DROPS PAST 65,535
// One flow in order at 55.6 M/s on all five engines to queue 160 (limit 16, backlog 20), held
// while its completions arrive and then released. Numbers wrap, so the accounting is per
// arrival: completions delivered, events F1 to F5 of the flow and the weights of F6 and F8 of the
// queue must add up to the arrivals at the engine pins.
struct Counted {
  bool lost;               // F8, else F6
  unsigned seq, weight;
};

struct Tally {
  unsigned first = 0;      // first number of the flow that the tally counts
  uint64_t arrivals = 0, delivered = 0, named = 0, dropped = 0, lost = 0, markers = 0, lost_events = 0, widest = 0;
  double released = -1, last_arrival = -1, last_marker = -1;
  std::vector<Counted> counts;     // F6 and F8 of the queue in their order
  std::vector<unsigned> leading;   // numbers of the first 64 completions delivered
  int first_drop = -1;             // first number of the flow not delivered
};

static void tally_event(Tally& tally, unsigned flow, unsigned queue, const ref::Event& event, double at) {
  if (event.flow == flow && event.code < ref::CODE_ROUTER_BASE) {
    unsigned due = unsigned(tally.first + tally.delivered) & 0xFFFF;
    if (tally.first_drop < 0 && event.seq != due) tally.first_drop = int(due);
    if (tally.leading.size() < 64) tally.leading.push_back(event.seq);
    ++tally.delivered;
  } else if (event.flow == flow && event.code >= ref::CODE_LATE && event.code <= ref::CODE_PARK_FULL) {
    ++tally.named;
  } else if (event.queue == queue && event.code == ref::CODE_RETRY_DROP) {
    tally.dropped += event.data;
    ++tally.markers;
    tally.widest = std::max<uint64_t>(tally.widest, event.data);
    tally.counts.push_back(Counted{false, unsigned(event.seq), unsigned(event.data)});
    tally.last_marker = at;
  } else if (event.queue == queue && event.code == ref::CODE_RETRY_LOST) {
    tally.lost += event.data;
    ++tally.lost_events;
    tally.counts.push_back(Counted{true, 0, unsigned(event.data)});
  }
}

static void tally_figures(Bench& b, const Tally& tally, const std::string& prefix) {
  uint64_t accounted = tally.delivered + tally.named + tally.dropped + tally.lost;
  b.figures[prefix + "arrivals"] = double(tally.arrivals);
  b.figures[prefix + "delivered"] = double(tally.delivered);
  b.figures[prefix + "named_f1_to_f5"] = double(tally.named);
  b.figures[prefix + "retry_drop_events"] = double(tally.markers);
  b.figures[prefix + "retry_drop_weight"] = double(tally.dropped);
  b.figures[prefix + "retry_drop_widest"] = double(tally.widest);
  b.figures[prefix + "retry_lost_events"] = double(tally.lost_events);
  b.figures[prefix + "retry_lost_weight"] = double(tally.lost);
  b.figures[prefix + "unaccounted"] = double(tally.arrivals) - double(accounted);
  unsigned k = 0;
  for (const Counted& item : tally.counts)
    if (!item.lost) std::printf("%sretry_drop_event %u seq %u weight %u\n", prefix.c_str(), k++, item.seq, item.weight);
}

// Every F6 of the overflow names its first drop, the flow's first number not delivered.
static std::string f6_naming(const Tally& tally) {
  unsigned expected = tally.first_drop < 0 ? unsigned(tally.first + tally.delivered) & 0xFFFF : unsigned(tally.first_drop);
  unsigned k = 0;
  for (const Counted& item : tally.counts) {
    if (!item.lost && item.seq != expected)
      return "F6 " + std::to_string(k) + " of the overflow names number " + std::to_string(item.seq) +
             ", the overflow's first drop is " + std::to_string(expected);
    k += !item.lost;
  }
  return "";
}

// Every one of count numbers delivered or counted exactly once, with enough F6 at 65,535 an event
static std::string tally_fault(const Tally& tally, uint64_t count) {
  uint64_t accounted = tally.delivered + tally.named + tally.dropped + tally.lost;
  std::string parts = std::to_string(tally.delivered) + " delivered, " + std::to_string(tally.named) + " named, " +
                      std::to_string(tally.dropped) + " in " + std::to_string(tally.markers) + " F6, " +
                      std::to_string(tally.lost) + " in " + std::to_string(tally.lost_events) + " F8";
  if (tally.arrivals != count)
    return std::to_string(tally.arrivals) + " of the " + std::to_string(count) + " completions reached the engine pins";
  if (accounted < count)
    return std::to_string(count - accounted) + " of " + std::to_string(count) + " numbers neither delivered nor counted (" +
           parts + ")";
  if (accounted > count)
    return std::to_string(accounted - count) + " counts more than the " + std::to_string(count) + " numbers, so some " +
           "were counted twice (" + parts + ")";
  if (tally.markers < (tally.dropped + 65534) / 65535)
    return std::to_string(tally.dropped) + " drops counted by only " + std::to_string(tally.markers) + " F6";
  return "";
}

// One flow's numbers in order, each to the engine whose next frame starts first, about three
// frames ahead of the pins. The link clocks drift apart by up to 10 ppm, so over 19.8 ms engines
// taken in turn would put the numbers out of order at the pins. Each batch starts at its plan
// time and goes on from the last number of the batch before.
struct NumberFeed {
  unsigned flow = 0, next = 0;
  std::deque<std::pair<double, unsigned>> batches;  // plan time and end number
};

static std::shared_ptr<NumberFeed> feed_numbers(Plan& plan, unsigned flow, unsigned count) {
  auto state = std::make_shared<NumberFeed>();
  state->flow = flow;
  state->batches.push_back({plan.now, count});
  plan.bounded = true;
  plan.feed = [state](Bench& b) {
    double now = now_ns();
    while (!state->batches.empty()) {
      auto [start, end] = state->batches.front();
      if (now < b.t_command + start - 1000) return true;
      while (state->next < end) {
        EngineLink* pick = nullptr;
        double pick_start = 0;
        for (EngineLink& link : b.engines) {
          double at = link.last_start + 90.0 * double(link.pending.size() + 1);
          if (!pick || at < pick_start) pick = &link, pick_start = at;
        }
        if (pick_start > now + 300) return true;
        unsigned n = state->next++;
        pick->pending.push_back(Job{b.t_command + start, uint16_t(state->flow), uint16_t(n & 0xFFFF), 0x01,
                                    uint16_t((n * 7) & 0xFFFF)});
      }
      state->batches.pop_front();
    }
    return false;
  };
  return state;
}

static void feed_more(Plan& plan, std::shared_ptr<NumberFeed> state, unsigned count) {
  unsigned end = state->batches.empty() ? count : state->batches.back().second + count;
  state->batches.push_back({plan.now, end});
}

static void retry_drop(Plan& plan, unsigned count, bool fed) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned flow = 6200, queue = 160;
  plan.queue(queue, 16, 0, 20);
  plan.preset_flow(flow, queue, 0x1F, 0);
  plan.limit_ns = 2000000;

  auto tally = std::make_shared<Tally>();
  plan.arrival_watchers.push_back([tally, flow](unsigned tag, unsigned, double at) {
    if (tag != flow) return;
    ++tally->arrivals;
    tally->last_arrival = at;
  });
  plan.watchers.push_back(
      [tally, flow, queue](const ref::Event& event, double at) { tally_event(*tally, flow, queue, event, at); });

  // Jobs given at once, or fed a few frames ahead, keep each engine sending back to back at its
  // own rate. Jobs given one frame time apart drift off their frames.
  plan.hold(queue);
  if (fed) {
    feed_numbers(plan, flow, count);
  } else {
    for (unsigned n = 0; n < count; ++n) plan.arrive(n % ENGINES, flow, n & 0xFFFF, 0x01, (n * 7) & 0xFFFF);
  }

  // Pauses can stretch the arrivals, so the release waits for the last one at the pins.
  plan.now = (count / ENGINES) * 90.0;
  wait_bench(plan, [tally, count](Bench&) { return tally->arrivals >= count; }, 3000000, "the last arrival");
  plan.wait(500);
  plan.call([tally] { tally->released = bench->plan_time(); });
  plan.unhold(queue);
  plan.wait(20000);

  plan.checks.push_back([tally, count](Bench& b, std::string& why) {
    tally_figures(b, *tally, "");
    b.figures["last_arrival_ns"] = tally->last_arrival;
    b.figures["released_ns"] = tally->released;
    b.figures["last_drop_event_after_release_ns"] = tally->last_marker < 0 ? -1 : tally->last_marker - tally->released;
    why = tally_fault(*tally, count);
    if (why.empty()) why = f6_naming(*tally);
    return why.empty();
  });
}

void retry_drop_wide(Plan& plan, bool) { retry_drop(plan, 70000, false); }

// Numbers 0 to 1,099,999 take 19.8 ms, past the 2^20 - 1 drops that one overflow counts without
// drop chunks. +numbers= sets another count for a shorter look.
void retry_drop_1100000(Plan& plan, bool) {
  unsigned count = 1100000;
  if (plan.options.count("numbers")) count = unsigned(std::stoul(plan.options["numbers"]));
  retry_drop(plan, count, true);
}

// SRAM RESET DURING A LONG OVERFLOW
// Queue 170 (credit and backlog limit 16) is held while flow 6300 sends it numbers 0 to count - 1,
// so 16 leave on credit, 16 fill one pool block and the rest are dropped in one overflow that
// passes 65,535 drops. The SRAM alone is reset 20 us after the last arrival, and the
// queue is released 250 us later. It is then held again for the next 5,000 numbers and released
// once they have arrived, and that hold must end as if there had been no reset.
static void reset_during_overflow(Plan& plan, unsigned count) {
  if (plan.options.count("numbers")) count = unsigned(std::stoul(plan.options["numbers"]));
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned flow = 6300, queue = 170, again = 5000;
  plan.queue(queue, 16, 0, 16);
  plan.preset_flow(flow, queue, 0x1F, 0);
  plan.limit_ns = 2000000;

  auto holds = std::make_shared<std::array<Tally, 2>>();
  (*holds)[1].first = count;
  auto hold = std::make_shared<unsigned>(0);
  auto written = std::make_shared<uint64_t>(0);
  plan.arrival_watchers.push_back([holds, hold, flow](unsigned tag, unsigned, double at) {
    if (tag != flow) return;
    Tally& tally = (*holds)[*hold];
    ++tally.arrivals;
    tally.last_arrival = at;
  });
  plan.watchers.push_back([holds, hold, flow, queue](const ref::Event& event, double at) {
    tally_event((*holds)[*hold], flow, queue, event, at);
  });

  // first hold and the SRAM reset
  plan.hold(queue);
  auto feed = feed_numbers(plan, flow, count);
  plan.now = (count / ENGINES) * 90.0;
  wait_bench(plan, [holds, count](Bench&) { return (*holds)[0].arrivals >= count; }, 3000000, "the last arrival");
  plan.wait(20000);
  plan.call([written] { *written = bench->sram_writes; });
  plan.reset(D_SRAM);
  plan.wait(250000);
  plan.call([holds] { (*holds)[0].released = bench->plan_time(); });
  plan.unhold(queue);
  plan.wait(30000);

  // second hold
  plan.call([hold] { *hold = 1; });
  plan.hold(queue);
  feed_more(plan, feed, again);
  plan.wait((again / ENGINES) * 90.0);
  wait_bench(plan, [holds, again](Bench&) { return (*holds)[1].arrivals >= again; }, 1000000,
             "the last arrival of the second hold");
  plan.wait(500);
  plan.call([holds] { (*holds)[1].released = bench->plan_time(); });
  plan.unhold(queue);
  plan.wait(20000);

  plan.checks.push_back([holds, count, again, written](Bench& b, std::string& why) {
    const unsigned numbers[2] = {count, again};
    for (unsigned h = 0; h < 2; ++h) {
      const Tally& tally = (*holds)[h];
      std::string label = "hold " + std::to_string(h + 1) + ": ";
      tally_figures(b, tally, "hold" + std::to_string(h + 1) + "_");
      b.figures["hold" + std::to_string(h + 1) + "_released_ns"] = tally.released;
      std::string fault = tally_fault(tally, numbers[h]);

      // 16 on credit and 16 replayed from the pool block, in order
      unsigned in_order = 0;
      while (in_order < tally.leading.size() && tally.leading[in_order] == ((tally.first + in_order) & 0xFFFF)) ++in_order;
      if (fault.empty() && tally.delivered != 32)
        fault = std::to_string(tally.delivered) + " numbers delivered, not 32";
      else if (fault.empty() && in_order < 32)
        fault = "its first 32 numbers were not delivered in order, number " + std::to_string(in_order) +
                " of the hold came as " + std::to_string(tally.leading[in_order]);
      else if (fault.empty() && h == 1 && (tally.markers != 1 || tally.lost_events))
        fault = std::to_string(tally.dropped) + " drops in " + std::to_string(tally.markers) + " F6 and " +
                std::to_string(tally.lost) + " in " + std::to_string(tally.lost_events) + " F8, not one F6 of " +
                std::to_string(numbers[h] - 32) + " as with no reset";
      if (fault.empty()) fault = f6_naming(tally);
      if (!fault.empty()) b.fail(label + fault);
    }
    if (b.reset_count[D_SRAM] < 2) why = "the SRAM domain was never reset";
    b.figures["sram_words_before_reset"] = double(*written);
    return why.empty();
  });
}

// One chunk of 65,535 drops, and 32 drops past the one that takes it
void sram_reset_overflow(Plan& plan, bool) { reset_during_overflow(plan, 65600); }

// Three chunks
void sram_reset_overflow_200000(Plan& plan, bool) { reset_during_overflow(plan, 200000); }

// IN-ORDER COMPLETIONS BEHIND ROUTER EVENTS
// Queues a completion on one engine now, behind any job already waiting there.
static void send_now(Bench& b, unsigned engine, unsigned flow, unsigned seq) {
  EngineLink& link = b.engines[engine];
  double at = now_ns() + link.lag;
  if (!link.pending.empty()) at = std::max(at, link.pending.back().time);
  link.pending.push_back(Job{at, uint16_t(flow), uint16_t(seq), 0x01, uint16_t((seq ^ flow) & 0xFFFF)});
}

// Pin times of one completion and of the router event that it follows in its flow
struct Behind {
  unsigned flow = 0, seq = 0;
  double arrived = -1, left = -1;
  double event_left = -1;
  unsigned event_code = 0;
};

// Flow A (queue 5) and B1 to B4 (queue 6) of slice 0 park A's 1 and 1 to 55 of each B while six
// flows on queues 9 to 11 load engines 1 to 4 with 1,000 completions at 40 M/s. B1's 0, A's 0
// and B2 to B4's 0 then come 100 ns apart on engine 0 and a second copy of A's 0 after them, so A's run of one
// is second class behind B1's run, and the copy's router event waits in the slice's event buffer
// for A's 1 while the runs of B2 to B4 are still queued. A's 2 is sent as soon as A's 1 is out, so
// A's 2 is in order. The router event must leave ahead of it, and A's 2 within 1.5 us.
void in_order_behind_event(Plan& plan, bool) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 8;
  plan.registers.push_back({REG_PARKED_BOUND, 1500});
  plan.check_latency = true;
  const unsigned flow = 6300, parked = 55, load_count = 1000;
  const std::vector<unsigned> runs = {6302, 6304, 6306, 6308};
  plan.queue(5, 300, 0, 1024);
  plan.queue(6, 600, 0, 1024);
  for (unsigned q = 9; q <= 11; ++q) plan.queue(q, 300, 0, 1024);
  plan.preset_flow(flow, 5, 0x1F, 0);
  for (unsigned tag : runs) plan.preset_flow(tag, 6, 0x1F, 0);
  std::array<std::vector<unsigned>, 4> load;  // flows of engines 1 to 4
  for (unsigned i = 0; i < 6; ++i) {
    load[i % 4].push_back(6320 + 2 * i);
    plan.preset_flow(6320 + 2 * i, 9 + i % 3, 0x1F, 0);
  }

  // parks
  unsigned position = 0;
  plan.arrive(position++ % ENGINES, flow, 1, 0x01, 1);
  for (unsigned seq = 1; seq <= parked; ++seq)
    for (unsigned tag : runs) plan.arrive(position++ % ENGINES, tag, seq, 0x01, (seq ^ tag) & 0xFFFF);
  plan.wait(90.0 * (position / ENGINES + 1) + 2000);

  // 40 M/s in order on engines 1 to 4, each flow on one engine
  double start = plan.now;
  std::map<unsigned, unsigned> next;
  for (unsigned k = 0; k < load_count; ++k) {
    plan.now = start + 100.0 * (k / 4);
    const std::vector<unsigned>& flows = load[k % 4];
    unsigned tag = flows[k / 4 % flows.size()];
    plan.arrive(1 + k % 4, tag, next[tag]++, 0x01, k & 0xFFFF);
  }

  // The second copy comes 1.2 us after the first, because the model cannot tell the order of a
  // late arrival and the release of its flow's run closer than its settle time.
  plan.now = start + 3000;
  for (unsigned tag : {runs[0], flow, runs[1], runs[2], runs[3]}) {
    plan.arrive(0, tag, 0, 0x01, tag & 0xFFFF);
    plan.wait(100);
  }
  plan.wait(800);
  plan.arrive(0, flow, 0, 0x01, flow & 0xFFFF);

  auto behind = std::make_shared<Behind>();
  behind->flow = flow;
  behind->seq = 2;
  plan.arrival_watchers.push_back([behind](unsigned tag, unsigned seq, double t) {
    if (tag == behind->flow && seq == behind->seq) behind->arrived = t;
  });
  plan.watchers.push_back([behind](const ref::Event& event, double at) {
    if (event.flow != behind->flow) return;
    if (event.code >= ref::CODE_ROUTER_BASE) {
      behind->event_left = at;
      behind->event_code = event.code;
    } else if (event.seq == 1) {
      send_now(*bench, 0, behind->flow, behind->seq);
    } else if (event.seq == behind->seq) {
      behind->left = at;
    }
  });
  plan.now = start + 100.0 * (load_count / 4) + 20000;

  plan.checks.push_back([behind](Bench& b, std::string& why) {
    double latency = behind->left - behind->arrived;
    b.figures["flow_a2_latency_ns"] = latency;
    b.figures["flow_a_event_code"] = behind->event_code;
    b.figures["flow_a_event_after_a2_arrival_ns"] = behind->event_left - behind->arrived;
    if (behind->arrived < 0 || behind->left < 0) why = "number 2 of flow A was not sent or did not leave";
    else if (behind->event_left < 0 || behind->event_left > behind->left)
      why = "the router event of the second copy did not leave ahead of number 2 of flow A";
    else if (latency > 1500)
      why = "number 2 of flow A left " + std::to_string(int(latency)) + " ns after its arrival, behind the router event " +
            "of its flow, above 1500 ns";
    return why.empty();
  });
}

// Holds the plan until STATUS shows every engine link of the mask up.
static void wait_links_up(Plan& plan, unsigned mask) {
  plan.call([mask] {
    Bench& b = *bench;
    auto reading = std::make_shared<bool>(false);
    auto up = std::make_shared<bool>(false);
    double start = now_ns();
    b.barrier = [&b, reading, up, mask, start] {
      if (*up) return true;
      if (now_ns() - start > 200000) {
        b.fail("engine links " + hex(mask) + " not all up 200 us after their rejoin began");
        return true;
      }
      if (!*reading) {
        *reading = true;
        b.read(REG_STATUS, [reading, up, mask](uint32_t value) {
          *reading = false;
          *up = (value & mask) == mask;
        });
      }
      return false;
    };
  });
}

// RELEASES AHEAD OF ARRIVALS
// Thirty flows of slice 1 wait while engine 1 fails and rejoins. Then SECOND_LIMIT is 0, so the
// second class moves only while nothing is queued ahead of the links, and DOWN_EVENT_AGE is 200.
// Flow H (queue 0) parks 2 to 59 and 61 to 69 from engine 0, and thirty new flows send 2,500
// completions in order at 33 M/s on engines 1 to 3. Fifteen of the waiting flows get their one
// gap filled, and fifteen get two of their three filled, the second while the run behind the
// first is still in the slice, so its event is second class. 3 us into the load H's 0 and 1 come on
// engine 0, which queues H's run of 58 second class, and 1 us later engine 4 loses its clock.
// The engine-down events of the sixteen flows still waiting go second class behind their
// runs and take the entry FIFO past half, so the second class drains on background_hold alone.
// Every in-order completion must still leave within 1.5 us.
//
// In down_event_order each waiting flow's last gap is filled instead as soon as its run of four
// has left the pins, but not before its engine-down event is settled in the model. Its
// engine-down event can then still wait in the second class behind H's run, and the fill, which
// is in order, must not leave ahead of it.
struct Fills {
  double earliest = -1;                         // pin time
  std::map<unsigned, unsigned> engine;          // waiting flow -> engine of its fill
  std::set<unsigned> ready, sent;
  std::map<unsigned, double> fill_left, event_left;
};

static void send_fill(Bench& b, Fills& fills, unsigned tag, unsigned seq) {
  if (!fills.sent.insert(tag).second) return;
  send_now(b, fills.engine[tag], tag, seq);
}

static void drain_with_failure(Plan& plan, bool fill_in_drain) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.check_latency = true;
  const unsigned hot = 6401, failing = 4, load_count = 2500;
  for (unsigned q = 0; q <= 5; ++q) plan.queue(q, 300, 0, 1024);
  plan.preset_flow(hot, 0, 0x1F, 0);
  std::vector<unsigned> filled, waiting, load;
  for (unsigned i = 0; i < 15; ++i) {
    filled.push_back(6411 + 2 * i);
    waiting.push_back(6441 + 2 * i);
  }
  for (unsigned i = 0; i < 30; ++i) load.push_back(6501 + 2 * i);
  for (unsigned i = 0; i < 15; ++i) {
    plan.preset_flow(filled[i], 1 + i % 5, 0x1F, 0);
    plan.preset_flow(waiting[i], 1 + i % 5, 0x1F, 0);
  }
  for (unsigned i = 0; i < 30; ++i) plan.preset_flow(load[i], 1 + i % 5, 0x1F, 0);

  // Thirty waiting flows, with gaps at 0 for the first fifteen and at 0, 5 and 10 for the others.
  // The runs of four behind the first two gaps give the second class more to drain at one a
  // cycle. All parks together stay below PARKED_BOUND.
  unsigned position = 0;
  auto park = [&](unsigned tag, unsigned seq) { plan.arrive(position++ % 4, tag, seq, 0x01, (seq ^ tag) & 0xFFFF); };
  const unsigned second_gap = 5, last_gap = 10;
  for (unsigned tag : filled)
    for (unsigned seq : {1u, 2u}) park(tag, seq);
  for (unsigned tag : waiting)
    for (unsigned seq = 1; seq <= 12; ++seq)
      if (seq != second_gap && seq != last_gap) park(tag, seq);
  plan.wait(90.0 * (position / 4 + 1) + 2000);

  // Engine 1 fails and rejoins while they wait. The model names an engine once in one wait of a
  // flow, so the engine that fails later must be another.
  plan.down(1);
  plan.wait(10000);
  plan.up(1);
  wait_links_up(plan, 0x1F);
  plan.wait(5000);
  plan.call([] {
    bench->write(REG_SECOND_LIMIT, 0);
    bench->write(REG_DOWN_EVENT_AGE, 200);
  });
  plan.wait(2000);

  // H parks on engine 0
  for (unsigned seq = 2; seq <= 69; ++seq)
    if (seq != 60) plan.arrive(0, hot, seq, 0x01, (seq ^ hot) & 0xFFFF);
  plan.wait(90.0 * 68 + 1000);

  // 33 M/s in order on engines 1 to 3, ten flows an engine
  double start = plan.now;
  std::map<unsigned, unsigned> next;
  for (unsigned k = 0; k < load_count; ++k) {
    plan.now = start + 90.0 * (k / 3);
    unsigned tag = load[(k / 3 % 10) * 3 + k % 3];
    plan.arrive(1 + k % 3, tag, next[tag]++, 0x01, k & 0xFFFF);
  }

  // The fills come on engines 4 and 0, the second of each flow on engine 0 after its first, and
  // the last frame of engine 4 ends over a microsecond before its failure.
  plan.now = start;
  for (unsigned tag : waiting) plan.arrive(failing, tag, 0, 0x01, tag & 0xFFFF);
  for (unsigned tag : filled) plan.arrive(failing, tag, 0, 0x01, tag & 0xFFFF);
  plan.now = start + 1500;
  for (unsigned tag : waiting) plan.arrive(0, tag, second_gap, 0x01, (second_gap ^ tag) & 0xFFFF);
  plan.now = start + 3000;
  plan.arrive(0, hot, 0, 0x01, hot & 0xFFFF);
  plan.arrive(0, hot, 1, 0x01, (1 ^ hot) & 0xFFFF);
  plan.now = start + 4000;
  plan.down(failing);

  // the last gaps are filled after the load, so that no gap is left to time out
  double after_load = start + 90.0 * (load_count / 3) + 5000;
  if (!fill_in_drain) {
    plan.now = after_load;
    plan.arrive(0, hot, 60, 0x01, (60 ^ hot) & 0xFFFF);
    for (unsigned i = 0; i < 15; ++i) plan.arrive(i % 4, waiting[i], last_gap, 0x01, (last_gap ^ waiting[i]) & 0xFFFF);
    plan.wait(20000);
    return;
  }

  // The model settles the walk 4 us after the failure, plus one operation for each waiting flow
  // and its settle time, so no fill may reach the pins in the first 7.5 us.
  auto fills = std::make_shared<Fills>();
  for (unsigned i = 0; i < 15; ++i) fills->engine[waiting[i]] = i % 4;
  plan.watchers.push_back([fills, last_gap](const ref::Event& event, double at) {
    if (!fills->engine.count(event.flow)) return;
    if (event.code == ref::CODE_ENGINE_DOWN && event.seq == last_gap) {
      fills->event_left[event.flow] = at;
    } else if (event.code < ref::CODE_ROUTER_BASE && event.seq == last_gap) {
      fills->fill_left[event.flow] = at;
    } else if (event.code < ref::CODE_ROUTER_BASE && event.seq == last_gap - 1) {
      fills->ready.insert(event.flow);
      if (fills->earliest >= 0) send_fill(*bench, *fills, event.flow, last_gap);
    }
  });
  plan.now = start + 4000 + 7500;
  plan.call([fills, last_gap] {
    fills->earliest = now_ns();
    for (unsigned tag : fills->ready) send_fill(*bench, *fills, tag, last_gap);
  });
  plan.now = after_load;
  plan.arrive(0, hot, 60, 0x01, (60 ^ hot) & 0xFFFF);
  plan.call([fills, last_gap] {
    for (auto& [tag, engine] : fills->engine) send_fill(*bench, *fills, tag, last_gap);
  });
  plan.wait(20000);

  plan.checks.push_back([fills, last_gap](Bench& b, std::string& why) {
    unsigned passed = 0, events = 0;
    double worst = 0;
    unsigned worst_flow = 0;
    for (auto& [tag, left] : fills->event_left) {
      ++events;
      auto fill = fills->fill_left.find(tag);
      if (fill == fills->fill_left.end() || fill->second > left) continue;
      ++passed;
      if (left - fill->second > worst) worst = left - fill->second, worst_flow = tag;
    }
    b.figures["down_events_at_last_gap"] = events;
    b.figures["fills_sent_in_drain"] = double(fills->sent.size());
    b.figures["down_events_passed"] = passed;
    b.figures["down_event_passed_by_ns"] = worst;
    if (events == 0) why = "no waiting flow got an engine-down event at number " + std::to_string(last_gap);
    else if (passed)
      why = std::to_string(passed) + " engine-down events left after the number they name, flow " +
            std::to_string(worst_flow) + "'s " + std::to_string(int(worst)) + " ns after it";
    return why.empty();
  });
}

void releases_ahead_of_arrivals(Plan& plan, bool) { drain_with_failure(plan, false); }
void down_event_order(Plan& plan, bool) { drain_with_failure(plan, true); }

// ARRIVALS DURING A WALK
// 200 flows of both slices (queues 0 to 15, mask 1F) park 3 and 1 on the four engines other than
// e, then get their 0 on all five engines, last flows first, so each has a run of one in the
// second class and waits at 2. 64 other flows of slice 0 (queues 16 to 31, without e in their
// mask) then send in order at 44.4 M/s on those four engines for 55 us, and engine e loses its
// clock 1.5 us after the last 0. The walk's engine-down events queue second class behind the
// runs, and slice 0's entry FIFO fills while its second class drains on background_hold alone.
// No in-order arrival may wait at S0 for it. The 2s come after the load, so that no gap is left
// to time out.
//
// The load is all in slice 0 because its output then has the least room for the second class.
// With the load spread over both slices the entry FIFOs stayed at 24 entries or fewer.
static void walk_arrivals(Plan& plan, unsigned failing) {
  plan.setup_ns = 2000000;
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.check_latency = true;
  for (unsigned q = 0; q < 32; ++q) plan.queue(q, 400, 0, 1024);
  std::vector<unsigned> engines;
  for (unsigned e = 0; e < ENGINES; ++e)
    if (e != failing) engines.push_back(e);
  std::vector<unsigned> waiting, load;
  for (unsigned i = 0; i < 200; ++i) waiting.push_back(7000 + i);
  for (unsigned i = 0; i < 64; ++i) load.push_back(7400 + 2 * i);

  // table load grouped by queue, which saves FLOW_DATA writes
  for (unsigned q = 0; q < 16; ++q) {
    for (unsigned i = q; i < 200; i += 16) plan.preset_flow(waiting[i], q, 0x1F, 0);
    for (unsigned i = q; i < 64; i += 16) plan.preset_flow(load[i], 16 + q, 0x1F & ~(1u << failing), 0);
  }

  // parks, four engines at the full rate
  unsigned position = 0;
  for (unsigned tag : waiting)
    for (unsigned seq : {3u, 1u}) {
      plan.now = 90.0 * (position / 4);
      plan.arrive(engines[position++ % 4], tag, seq, 0x01, (seq ^ tag) & 0xFFFF);
    }
  plan.now = 90.0 * (position / 4) + 2000;

  // the 0s, five every 90 ns
  double fills = plan.now;
  for (unsigned k = 0; k < 200; ++k) {
    plan.now = fills + 90.0 * (k / 5);
    unsigned tag = waiting[199 - k];
    plan.arrive(k % 5, tag, 0, 0x01, tag & 0xFFFF);
  }
  double last_fill = plan.now;
  double start = last_fill + 90;

  // 44.4 M/s in order for 55 us, sixteen flows an engine
  std::map<unsigned, unsigned> next;
  unsigned rows = unsigned(55000 / 90);
  for (unsigned row = 0; row < rows; ++row)
    for (unsigned k = 0; k < 4; ++k) {
      plan.now = start + 90.0 * row;
      unsigned tag = load[(row % 16) * 4 + k];
      plan.arrive(engines[k], tag, next[tag]++, 0x01, (row * 4 + k) & 0xFFFF);
    }

  plan.now = last_fill + 1500;
  plan.down(failing);

  plan.now = start + 90.0 * rows + 5000;
  for (unsigned k = 0; k < 200; ++k) {
    plan.now = start + 90.0 * rows + 5000 + 90.0 * (k / 4);
    plan.arrive(engines[k % 4], waiting[k], 2, 0x01, (2 ^ waiting[k]) & 0xFFFF);
  }
  plan.wait(20000);

  plan.checks.push_back([failing](Bench& b, std::string& why) {
    b.figures["failed_engine"] = failing;
    b.figures["engine_down_events"] = double(b.counters[CNT_SLICE + 16] + b.counters[CNT_SLICE + 17]);
    if (!b.down_time.count(failing)) why = "engine " + std::to_string(failing) + " never failed";
    return why.empty();
  });
}

void walk_arrivals_e2(Plan& plan, bool) { walk_arrivals(plan, 2); }
void walk_arrivals_e4(Plan& plan, bool) { walk_arrivals(plan, 4); }

// OWN-FLOW ARRIVALS DURING A RUN (R28)
// Flow F of slice 0 sends 10 M/s to queue 60, which the DPU holds full after four events of
// another flow, and parks 1 to 200 behind its 0. The 0 comes on engine 0 2 us later, and one
// frame after it F's next numbers on engine 1 and in-order completions of G1 and G2 (open
// queues 61 and 62) on engines 2 and 3, each every 100 ns for 4 us. The run goes to the retry
// store, so nothing holds it at the slice output and a release can take S0 in every cycle.
// Each arrival of F lets at most four releases go first, so G1 and G2 never wait for the whole
// run and must leave within 1.5 us.
void r28_own_flow_turn(Plan& plan, bool) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.check_latency = true;
  const unsigned flow = 8600, filler = 8606, held = 60, run = 200;
  const std::array<unsigned, 2> others = {8602, 8604};
  plan.queue(held, 4, 0, 1024);
  plan.queue(61, 64, 0, 1024);
  plan.queue(62, 64, 0, 1024);
  plan.preset_flow(flow, held, 0x1F, 0);
  plan.preset_flow(filler, held, 0x1F, 0);
  plan.preset_flow(others[0], 61, 0x1F, 0);
  plan.preset_flow(others[1], 62, 0x1F, 0);
  plan.hold(held);
  for (unsigned seq = 0; seq < 4; ++seq) plan.arrive(seq, filler, seq, 0x01, seq);

  for (unsigned seq = 1; seq <= run; ++seq) {
    plan.now = 100.0 * seq;
    plan.arrive(1 + seq % 4, flow, seq, 0x01, (seq ^ flow) & 0xFFFF);
  }
  plan.now = 100.0 * run + 2000;
  double start = plan.now;
  plan.arrive(0, flow, 0, 0x01, flow & 0xFFFF);
  for (unsigned k = 0; k < 40; ++k) {
    plan.now = start + 90 + 100.0 * k;
    plan.arrive(1, flow, run + 1 + k, 0x01, (run + 1 + k) & 0xFFFF);
    plan.arrive(2, others[0], k, 0x01, k);
    plan.arrive(3, others[1], k, 0x01, k ^ 0xFF);
  }
  plan.now = start + 10000;
  plan.unhold(held);
  plan.wait(20000);

  plan.checks.push_back([held](Bench& b, std::string& why) {
    double worst = 0;
    unsigned measured = 0;
    for (const Bench::Latency& sample : b.latencies)
      if (sample.queue != held) {
        ++measured;
        worst = std::max(worst, sample.value);
      }
    b.figures["open_queues_measured"] = measured;
    b.figures["open_queues_latency_max_ns"] = worst;
    b.figures["held_queue_retried"] = b.counters[CNT_SCHED_RETRY + held % 3];
    if (measured != 80) why = std::to_string(measured) + " of the 80 in-order completions to queues 61 and 62 measured";
    else if (b.counters[CNT_SCHED_RETRY + held % 3] < 200) why = "the run of queue 60 did not go to the retry store";
    return why.empty();
  });
}

// In-order load on engines 1 to 4, a frame every 90 ns on each, the flows of an engine in turn
static void full_rate_load(Plan& plan, const std::array<std::vector<unsigned>, 4>& load, unsigned rows) {
  double start = plan.now;
  std::map<unsigned, unsigned> next;
  for (unsigned row = 0; row < rows; ++row)
    for (unsigned k = 0; k < 4; ++k) {
      plan.now = start + 90.0 * row;
      const std::vector<unsigned>& flows = load[k];
      unsigned tag = flows[row % flows.size()];
      plan.arrive(1 + k, tag, next[tag]++, 0x01, (row * 4 + k) & 0xFFFF);
    }
}

// CLOSE BEHIND A ROUTER EVENT (R30)
// Flow F (queue 40) of slice 0 parks its 1, and 32 filler flows (queue 42) park 1 to 32 each,
// so each filler's run takes its positions in one operation. Six flows load engines 1 to 4 in
// order at 44.4 M/s, so the second class gets about a third of the links. 3 us into the load the
// 0s of eight fillers, F's 0 and the 0s of the other 24 fillers come on engine 0, and a late copy
// of F's 0 3 us after F's. F's run of one waits behind 256 run completions, and the late event
// waits in the slice's event buffer for F's 1. The host closes F 1.5 us after the late copy, while
// both still wait, so the close marker goes second class behind the fillers' runs. The host then
// waits until MARKERS shows every marker departed, reopens F on queue 41 at number 2 and sends its
// 2 and 3. The late event must leave before the marker, and the marker before F's first event on
// queue 41.
struct Reopen {
  int stage = 0;                     // 0 run inside, 1 closing, 2 polling MARKERS, 3 opening, 4 open, 5 sent
  double closed = -1, reopened = -1;  // pin time of the flow commands
  bool reading = false;
  double run_left = -1, late_left = -1, marker_left = -1, new_queue_left = -1;  // plan time
};

void r30_close_behind_event(Plan& plan, bool) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.registers.push_back({REG_PARKED_BOUND, 1500});
  plan.check_latency = true;
  const unsigned flow = 8700, old_queue = 40, new_queue = 41, run = 32;
  std::vector<unsigned> fillers;
  for (unsigned i = 0; i < 32; ++i) fillers.push_back(8800 + 2 * i);
  plan.queue(old_queue, 64, 0, 1024);
  plan.queue(new_queue, 64, 0, 1024);
  plan.queue(42, 300, 0, 1024);
  for (unsigned q = 50; q <= 52; ++q) plan.queue(q, 300, 0, 1024);
  plan.preset_flow(flow, old_queue, 0x1F, 0);
  for (unsigned tag : fillers) plan.preset_flow(tag, 42, 0x1F, 0);
  std::array<std::vector<unsigned>, 4> load;
  for (unsigned i = 0; i < 6; ++i) {
    load[i % 4].push_back(8720 + 2 * i);
    plan.preset_flow(8720 + 2 * i, 50 + i % 3, 0x1F, 0);
  }

  // The parks come on one engine, because some index sets fill, and the model cannot order
  // parks of two engines into a nearly full set.
  plan.arrive(0, flow, 1, 0x01, 1);
  for (unsigned seq = 1; seq <= run; ++seq)
    for (unsigned tag : fillers) plan.arrive(0, tag, seq, 0x01, (seq ^ tag) & 0xFFFF);
  plan.now = 90.0 * (run * fillers.size() + 1) + 2000;

  // 44.4 M/s in order on engines 1 to 4 for 80 us
  double start = plan.now;
  const unsigned rows = 80000 / 90;
  full_rate_load(plan, load, rows);

  plan.now = start + 3000;
  for (unsigned i = 0; i <= fillers.size(); ++i) {
    if (i == 8) plan.arrive(0, flow, 0, 0x01, flow & 0xFFFF);
    else plan.arrive(0, fillers[i - (i > 8)], 0, 0x01, fillers[i - (i > 8)] & 0xFFFF);
    plan.wait(90);
  }
  plan.now = start + 3000 + 8 * 90 + 3000;
  plan.arrive(0, flow, 0, 0x01, 0x5A5A);
  const double late_at = plan.now;

  auto reopen = std::make_shared<Reopen>();
  plan.watchers.push_back([reopen, flow, new_queue](const ref::Event& event, double at) {
    if (event.flow != flow) return;
    if (event.code == ref::CODE_LATE) reopen->late_left = at;
    else if (event.code == ref::CODE_CLOSE_MARKER) reopen->marker_left = at;
    else if (event.queue == new_queue && reopen->new_queue_left < 0) reopen->new_queue_left = at;
    else if (event.seq == 1 && event.code < ref::CODE_ROUTER_BASE) reopen->run_left = at;
  });

  // The model takes a marker as inside for 6 us after its close and an open as unsettled for
  // 6 us after it, so the reopen and the arrivals behind it keep those distances.
  plan.monitor = [reopen, flow, new_queue, late_at](Bench& b) {
    double now = now_ns();
    if (reopen->stage == 0 && now - b.t0 > late_at + 1500) {
      reopen->stage = 1;
      reopen->closed = now;
      b.model_to_now();
      if (b.model->close(flow) != ref::HostStatus::ok) b.fail("the model refused the close of flow F");
      b.flow_op(2, flow, 0, 0, 0, [&b, reopen](int bus, int status, int) {
        if (bus != QSPI_DONE || status != 0) b.fail("the close of flow F was not accepted");
        reopen->stage = 2;
      });
    } else if (reopen->stage == 2 && now > reopen->closed + 6500 && !reopen->reading) {
      reopen->reading = true;
      b.read(REG_MARKERS, [reopen](uint32_t value) {
        reopen->reading = false;
        if ((value & 0xFFFF) == (value >> 16)) reopen->stage = 3;
      });
    } else if (reopen->stage == 3) {
      reopen->stage = 4;
      reopen->reopened = now;
      b.model_to_now();
      if (b.model->open(flow, new_queue, 0x1F, 2) != ref::HostStatus::ok) b.fail("the model refused the reopen of flow F");
      b.flow_op(1, flow, new_queue, 0x1F, 2, [&b](int bus, int status, int) {
        if (bus != QSPI_DONE || status != 0) b.fail("the reopen of flow F was not accepted");
      });
    } else if (reopen->stage == 4 && now > reopen->reopened + 6500) {
      reopen->stage = 5;
      send_now(b, 0, flow, 2);
      send_now(b, 0, flow, 3);
    }
  };
  plan.now = start + 90.0 * rows;
  wait_bench(plan, [reopen](Bench&) { return reopen->stage == 5; }, 200000, "the reopen of flow F");
  plan.wait(5000);

  plan.checks.push_back([reopen](Bench& b, std::string& why) {
    b.figures["run_left_ns"] = reopen->run_left;
    b.figures["close_ns"] = reopen->closed < 0 ? -1 : reopen->closed - b.t0;
    b.figures["late_event_left_ns"] = reopen->late_left;
    b.figures["marker_left_ns"] = reopen->marker_left;
    b.figures["reopen_ns"] = reopen->reopened < 0 ? -1 : reopen->reopened - b.t0;
    b.figures["new_queue_first_left_ns"] = reopen->new_queue_left;
    if (reopen->late_left < 0 || reopen->marker_left < 0 || reopen->new_queue_left < 0)
      why = "the late event, the close marker or F's first event on queue 41 never left";
    else if (reopen->late_left < reopen->closed - b.t0)
      why = "the late event left before the close, so the case was not driven";
    else if (reopen->marker_left < reopen->late_left)
      why = "the close marker left " + std::to_string(int(reopen->late_left - reopen->marker_left)) +
            " ns ahead of the late event of its flow";
    else if (reopen->new_queue_left < reopen->late_left)
      why = "F's first event on queue 41 left " + std::to_string(int(reopen->late_left - reopen->new_queue_left)) +
            " ns ahead of its late event on queue 40";
    return why.empty();
  });
}

// ARRIVALS' EVENTS FILL THE EVENT BUFFER (R29)
// Slice 0 at full in-order load: six flows send 44.4 M/s on engines 1 to 4 (queues 9 to 11).
// Sixteen G flows park 1 to 32 (queue 6), so the 0 of each queues its whole run in one
// operation, and F1 to F5 park 1 to 10 (queue 5). The 0s then come on engine 0, those of eight
// G flows, F1 to F5 and the other eight G flows, so each F flow has a run in the second class
// behind 256 completions of other flows' runs and ahead of 256 more. Late copies of the F flows'
// 0s follow. The first four router events fill the slice's event buffer, and the fifth goes to
// the entry FIFO behind the last G runs and holds F5 pending. Each F flow's 11 is sent as soon as
// its 10 has left the pins, so it is in order. F1 to F4's 11s go first class behind their
// buffered events, and F5's 11 goes second class behind the last G runs. Every late event must
// leave ahead of its flow's 11, and every in-order completion within 1.5 us.
struct BufferFull {
  std::vector<unsigned> flows;
  std::map<unsigned, double> late_left, arrived, left;
  std::map<unsigned, bool> second;   // class of the 11 at S5, from the pending-table monitor
  bool is_flow(unsigned tag) const { return std::find(flows.begin(), flows.end(), tag) != flows.end(); }
};

void event_buffer_full(Plan& plan, bool) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.registers.push_back({REG_PARKED_BOUND, 1500});
  plan.check_latency = true;
  const unsigned long_run = 32, run = 10, next = run + 1;
  auto state = std::make_shared<BufferFull>();

  // Tags 64 apart give each pending flow its own pending-table set, so no ANY way forms, and
  // spread the parks over the index sets.
  std::vector<unsigned> others;
  for (unsigned i = 0; i < 16; ++i) others.push_back(10000 + 64 * i);
  for (unsigned i = 0; i < 5; ++i) state->flows.push_back(11056 + 64 * i);
  plan.queue(5, 300, 0, 1024);
  plan.queue(6, 600, 0, 1024);
  for (unsigned q = 9; q <= 11; ++q) plan.queue(q, 300, 0, 1024);
  for (unsigned tag : others) plan.preset_flow(tag, 6, 0x1F, 0);
  for (unsigned tag : state->flows) plan.preset_flow(tag, 5, 0x1F, 0);
  std::array<std::vector<unsigned>, 4> load;  // flows of engines 1 to 4
  for (unsigned i = 0; i < 6; ++i) {
    load[i % 4].push_back(9800 + 2 * i);
    plan.preset_flow(9800 + 2 * i, 9 + i % 3, 0x1F, 0);
  }

  // parks
  unsigned position = 0;
  auto park = [&](unsigned tag, unsigned count) {
    for (unsigned seq = 1; seq <= count; ++seq) plan.arrive(position++ % ENGINES, tag, seq, 0x01, (seq ^ tag) & 0xFFFF);
  };
  for (unsigned tag : others) park(tag, long_run);
  for (unsigned tag : state->flows) park(tag, run);
  plan.wait(90.0 * (position / ENGINES + 1) + 2000);

  // 44.4 M/s in order on engines 1 to 4 for 50 us
  double start = plan.now;
  const unsigned rows = 50000 / 90;
  full_rate_load(plan, load, rows);

  // the 0s, then the late copies a settle time after the last run
  plan.now = start + 3000;
  std::vector<unsigned> fills(others.begin(), others.begin() + 8);
  fills.insert(fills.end(), state->flows.begin(), state->flows.end());
  fills.insert(fills.end(), others.begin() + 8, others.end());
  for (unsigned tag : fills) {
    plan.arrive(0, tag, 0, 0x01, tag & 0xFFFF);
    plan.wait(100);
  }
  plan.wait(1500);
  for (unsigned tag : state->flows) {
    plan.arrive(0, tag, 0, 0x01, 0x5A5A);
    plan.wait(100);
  }

  plan.arrival_watchers.push_back([state, next](unsigned tag, unsigned seq, double t) {
    if (seq == next && state->is_flow(tag)) state->arrived[tag] = t;
  });
  plan.watchers.push_back([state, run, next](const ref::Event& event, double at) {
    if (!state->is_flow(event.flow)) return;
    if (event.code == ref::CODE_LATE) state->late_left[event.flow] = at;
    else if (event.code >= ref::CODE_ROUTER_BASE) return;
    else if (event.seq == run) send_now(*bench, 0, event.flow, next);
    else if (event.seq == next) state->left[event.flow] = at;
  });
  plan.now = 0;
  plan.call([state, next] {
    bench->stage_watch = [state, next](int stage, unsigned tag, unsigned seq, unsigned code) {
      if (stage != 3 || seq != next || code >= ref::CODE_ROUTER_BASE || !state->is_flow(tag)) return;
      state->second[tag] = bench->second_class.count({tag, seq}) != 0;
    };
  });
  plan.now = start + 90.0 * rows + 5000;

  plan.checks.push_back([state](Bench& b, std::string& why) {
    unsigned second = 0, passed = 0;
    for (unsigned i = 0; i < state->flows.size(); ++i) {
      unsigned tag = state->flows[i];
      std::string name = "flow_f" + std::to_string(i + 1);
      bool out = state->arrived.count(tag) && state->left.count(tag);
      b.figures[name + "_next_latency_ns"] = out ? state->left[tag] - state->arrived[tag] : -1;
      b.figures[name + "_next_second_class"] = state->second.count(tag) ? state->second[tag] : -1;
      b.figures[name + "_late_ahead_ns"] =
          out && state->late_left.count(tag) ? state->left[tag] - state->late_left[tag] : -1;
      if (state->second.count(tag) && state->second[tag]) ++second;
      if (!out || !state->late_left.count(tag) || state->late_left[tag] > state->left[tag]) continue;
      ++passed;
    }
    b.figures["next_in_second_class"] = second;
    if (passed != state->flows.size())
      why = "a late event left after its flow's 11, or a late event or an 11 never left (" + std::to_string(passed) +
            " of " + std::to_string(state->flows.size()) + " in order)";
    else if (b.class_monitor && !state->second[state->flows.back()])
      why = "the fifth flow's 11 went first class, so its late event did not find the event buffer full";
    return why.empty();
  });
}

}  // namespace tb
