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
// while 70,000 completions arrive and then released. Numbers wrap, so the accounting is per
// arrival: completions delivered, events F1 to F5 of the flow and the weights of F6 and F8 of the
// queue must add up to the arrivals at the engine pins.
struct Tally {
  uint64_t arrivals = 0, delivered = 0, named = 0, dropped = 0, lost = 0, markers = 0, widest = 0;
  double released = -1;
};

void retry_drop_wide(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned flow = 6200, queue = 160, count = 70000;
  plan.queue(queue, 16, 0, 20);
  plan.preset_flow(flow, queue, 0x1F, 0);
  plan.limit_ns = 2000000;

  auto tally = std::make_shared<Tally>();
  plan.arrival_watchers.push_back([tally, flow](unsigned tag, unsigned, double) { tally->arrivals += tag == flow; });
  plan.watchers.push_back([tally, flow, queue](const ref::Event& event, double) {
    if (event.flow == flow && event.code < ref::CODE_ROUTER_BASE) ++tally->delivered;
    else if (event.flow == flow && event.code >= ref::CODE_LATE && event.code <= ref::CODE_PARK_FULL) ++tally->named;
    else if (event.queue == queue && event.code == ref::CODE_RETRY_DROP) {
      tally->dropped += event.data;
      ++tally->markers;
      tally->widest = std::max<uint64_t>(tally->widest, event.data);
    } else if (event.queue == queue && event.code == ref::CODE_RETRY_LOST) {
      tally->lost += event.data;
    }
  });

  // Every job is queued at once, so each engine sends back to back at its own rate and the
  // five links stay in number order. Jobs given one frame time apart drift off their frames.
  plan.hold(queue);
  for (unsigned n = 0; n < count; ++n) plan.arrive(n % ENGINES, flow, n & 0xFFFF, 0x01, (n * 7) & 0xFFFF);

  // Pauses can stretch the arrivals, so the release waits for the last one at the pins.
  plan.now = (count / ENGINES) * 90.0;
  wait_bench(plan, [tally, count](Bench&) { return tally->arrivals >= count; }, 3000000, "the last arrival");
  plan.wait(500);
  plan.call([tally] { tally->released = bench->plan_time(); });
  plan.unhold(queue);
  plan.wait(20000);

  plan.checks.push_back([tally, count](Bench& b, std::string& why) {
    uint64_t accounted = tally->delivered + tally->named + tally->dropped + tally->lost;
    b.figures["arrivals"] = double(tally->arrivals);
    b.figures["delivered"] = double(tally->delivered);
    b.figures["named_f1_to_f5"] = double(tally->named);
    b.figures["retry_drop_events"] = double(tally->markers);
    b.figures["retry_drop_weight"] = double(tally->dropped);
    b.figures["retry_drop_widest"] = double(tally->widest);
    b.figures["retry_lost_weight"] = double(tally->lost);
    b.figures["unaccounted"] = double(tally->arrivals) - double(accounted);
    b.figures["released_ns"] = tally->released;
    if (tally->arrivals != count)
      why = std::to_string(tally->arrivals) + " of the " + std::to_string(count) + " completions reached the engine pins";
    else if (accounted != tally->arrivals)
      why = std::to_string(tally->arrivals) + " arrivals, but " + std::to_string(accounted) + " accounted for (" +
            std::to_string(tally->delivered) + " delivered, " + std::to_string(tally->named) + " named, " +
            std::to_string(tally->dropped) + " in " + std::to_string(tally->markers) + " retry drop events, " +
            std::to_string(tally->lost) + " lost)";
    else if (tally->dropped > 65535 && tally->markers < 2)
      why = std::to_string(tally->dropped) + " drops counted by one retry drop event";
    return why.empty();
  });
}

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
void releases_ahead_of_arrivals(Plan& plan, bool) {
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
  plan.now = start + 90.0 * (load_count / 3) + 5000;
  plan.arrive(0, hot, 60, 0x01, (60 ^ hot) & 0xFFFF);
  for (unsigned i = 0; i < 15; ++i) plan.arrive(i % 4, waiting[i], last_gap, 0x01, (last_gap ^ waiting[i]) & 0xFFFF);
  plan.wait(20000);
}

}  // namespace tb
