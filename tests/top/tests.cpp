#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>
#include <tuple>

#include "bench.h"

namespace tb {

// TRAFFIC
// Completions fill the frame slots of the given engines in turn, one flow after another.
// Pairs of a flow's consecutive numbers, pair_distance positions apart in that flow's list,
// are swapped with the given probability, so about swap/2 of them arrive early.
struct Traffic {
  std::vector<unsigned> flows;
  std::vector<unsigned> engines = {0, 1, 2, 3, 4};
  unsigned rows = 100;          // frames per engine
  double swap = 0.7;
  unsigned pair_distance = 1;
  double row_ns = 0;            // 0 sends back to back, else one frame per row_ns
  uint8_t status = 0x01;
};

static void generate(Plan& plan, const Traffic& traffic, std::map<unsigned, unsigned>& next_seq, std::mt19937& random) {
  size_t engines = traffic.engines.size();
  size_t total = engines * traffic.rows;
  struct Slot {
    unsigned flow, seq;
  };
  std::vector<Slot> slots(total);
  std::map<unsigned, std::vector<size_t>> positions;
  for (size_t p = 0; p < total; ++p) {
    unsigned flow = traffic.flows[p % traffic.flows.size()];
    slots[p] = Slot{flow, next_seq[flow]++ & 0xFFFF};
    positions[flow].push_back(p);
  }
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  size_t d = traffic.pair_distance;
  for (auto& [flow, list] : positions)
    for (size_t block = 0; block + 2 * d <= list.size(); block += 2 * d)
      for (size_t i = block; i < block + d; ++i)
        if (unit(random) < traffic.swap) std::swap(slots[list[i]].seq, slots[list[i + d]].seq);

  double start = plan.now;
  for (size_t p = 0; p < total; ++p) {
    size_t row = p / engines;
    plan.now = start + row * traffic.row_ns;
    const Slot& slot = slots[p];
    plan.arrive(traffic.engines[p % engines], slot.flow, slot.seq, traffic.status, (slot.seq ^ slot.flow * 7) & 0xFFFF);
  }
  plan.now = start;
}

static double frames_ns(unsigned rows) { return rows * 90.0; }

// checks
static std::function<bool(Bench&, std::string&)> figure_at_most(const std::string& name, double limit) {
  return [name, limit](Bench& b, std::string& why) {
    auto found = b.figures.find(name);
    if (found == b.figures.end()) {
      why = name + " was not measured";
      return false;
    }
    if (found->second > limit) {
      why = name + " is " + std::to_string(found->second) + ", above " + std::to_string(limit);
      return false;
    }
    return true;
  };
}

static std::function<bool(Bench&, std::string&)> figure_at_least(const std::string& name, double limit) {
  return [name, limit](Bench& b, std::string& why) {
    auto found = b.figures.find(name);
    if (found == b.figures.end()) {
      why = name + " was not measured";
      return false;
    }
    if (found->second < limit) {
      why = name + " is " + std::to_string(found->second) + ", below " + std::to_string(limit);
      return false;
    }
    return true;
  };
}

static std::mt19937 random_for(const std::string& name) {
  std::seed_seq seed(name.begin(), name.end());
  return std::mt19937(seed);
}

// spread flows over queues of every group
static std::vector<unsigned> spread_flows(Plan& plan, unsigned count, unsigned first_tag, unsigned first_queue,
                                          unsigned queues, unsigned mask, unsigned limit = 64) {
  std::vector<unsigned> flows;
  for (unsigned q = 0; q < queues; ++q) plan.queue(first_queue + q, limit, q % 3, 1024);
  for (unsigned i = 0; i < count; ++i) {
    unsigned tag = first_tag + i;
    plan.preset_flow(tag, first_queue + i % queues, mask, 0);
    flows.push_back(tag);
  }
  return flows;
}

// IN-ORDER LANES
// Each flow stays on one engine, so its numbers reach the slice in order. An engine sends the
// flows of one kind in turn.
struct Lanes {
  std::array<std::vector<unsigned>, 5> flows;
  std::array<size_t, 5> next{};
};

static Lanes pin_flows(Plan& plan, unsigned count, unsigned first_tag, const std::vector<unsigned>& queues,
                       const std::vector<unsigned>& engines) {
  Lanes lanes;
  for (unsigned i = 0; i < count; ++i) {
    unsigned engine = engines[i % engines.size()];
    plan.preset_flow(first_tag + i, queues[i % queues.size()], 1u << engine, 0);
    lanes.flows[engine].push_back(first_tag + i);
  }
  return lanes;
}

// Every engine sends one frame each spacing ns for length ns from the current time. The kinds
// share the frames of an engine in the given proportions.
static void send_mix(Plan& plan, const std::vector<std::pair<Lanes*, double>>& kinds, std::map<unsigned, unsigned>& seq,
                     const std::vector<unsigned>& engines, double length, double spacing = 90) {
  double start = plan.now;
  for (unsigned e : engines) {
    std::vector<double> credit(kinds.size(), 0.0);
    for (double t = 0; t < length; t += spacing) {
      int pick = -1;
      for (size_t k = 0; k < kinds.size(); ++k) {
        if (kinds[k].first->flows[e].empty()) continue;
        credit[k] += kinds[k].second;
        if (pick < 0 || credit[k] > credit[pick]) pick = int(k);
      }
      if (pick < 0) break;
      credit[pick] -= 1;
      Lanes& lanes = *kinds[pick].first;
      const auto& list = lanes.flows[e];
      unsigned tag = list[lanes.next[e]++ % list.size()];
      unsigned n = seq[tag]++;
      plan.now = start + t;
      plan.arrive(e, tag, n & 0xFFFF, 0x01, (n ^ tag) & 0xFFFF);
    }
  }
  plan.now = start;
}

static void send_lanes(Plan& plan, Lanes& lanes, std::map<unsigned, unsigned>& seq, const std::vector<unsigned>& engines,
                       double length, double spacing = 90) {
  send_mix(plan, {{&lanes, 1.0}}, seq, engines, length, spacing);
}

// Plan time at the pins of the chosen events, keyed by flow, seq and code. The first copy counts.
using Seen = std::map<std::tuple<unsigned, unsigned, unsigned>, double>;

static std::shared_ptr<Seen> watch(Plan& plan, std::function<bool(const ref::Event&)> wanted) {
  auto seen = std::make_shared<Seen>();
  plan.watchers.push_back([seen, wanted](const ref::Event& event, double at) {
    if (wanted(event)) seen->emplace(std::make_tuple(unsigned(event.flow), unsigned(event.seq), unsigned(event.code)), at);
  });
  return seen;
}

static double seen_at(const Seen& seen, unsigned flow, unsigned seq, unsigned code) {
  auto found = seen.find(std::make_tuple(flow, seq, code));
  return found == seen.end() ? -1 : found->second;
}

// Each queue's deliveries over the rate window moved by the median latency of the clear class,
// against the completions offered to it in the window.
static std::function<bool(Bench&, std::string&)> rate_kept(std::vector<unsigned> queues, double least) {
  return [queues, least](Bench& b, std::string& why) {
    double shift = b.figures.count("latency_clear_median_ns") ? b.figures["latency_clear_median_ns"] : 600;
    double worst = 1e9;
    unsigned worst_queue = 0, measured = 0;
    for (unsigned q : queues) {
      if (!b.offered_in_window[q]) continue;
      ++measured;
      uint64_t delivered = 0;
      for (double at : b.deliveries[q])
        if (at >= b.plan.rate_from + shift && at < b.plan.rate_to + shift) ++delivered;
      double ratio = double(delivered) / double(b.offered_in_window[q]);
      if (ratio < worst) worst = ratio, worst_queue = q;
    }
    if (!measured) {
      why = "no queue was offered traffic in the rate window";
      return false;
    }
    b.figures["worst_queue_delivered_fraction"] = worst;
    if (worst < least) {
      why = "queue " + std::to_string(worst_queue) + " kept only " + std::to_string(worst) + " of its offered rate";
      return false;
    }
    return true;
  };
}

// clear-class samples delivered to queues of one group between two plan times
static unsigned samples_between(const Bench& b, unsigned group, double from, double to) {
  unsigned count = 0;
  for (const Bench::Latency& sample : b.clear_latencies) {
    double at = sample.start + sample.value;
    if (sample.queue % 3 == group && at >= from && at <= to) ++count;
  }
  return count;
}

// TESTS
static void smoke_in_order(Plan& plan, bool full) {
  plan.strict_counters = true;
  plan.check_latency = true;
  plan.expect_no_pause = true;
  for (unsigned q = 0; q < 4; ++q) plan.queue(3 + q, 64, q % 3, 256);
  // each flow stays on one engine, so every completion is in order
  for (unsigned i = 0; i < 10; ++i) plan.preset_flow(10 + i, 3 + i % 4, 0x1F, 100 * i);
  unsigned per_flow = full ? 2000 : 60;
  for (unsigned n = 0; n < per_flow; ++n)
    for (unsigned i = 0; i < 10; ++i) plan.arrive(i % 5, 10 + i, (100 * i + n) & 0xFFFF, 0x01 + (n & 3), n);
  plan.wait(frames_ns(2 * per_flow) + 1000);
}

static void spread_early(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.check_latency = true;
  plan.expect_no_pause = true;
  Traffic traffic;
  traffic.flows = spread_flows(plan, 64, 100, 10, 16, 0x1F);
  traffic.rows = full ? 6000 : 250;
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.rate_from = 2000;
  plan.rate_to = frames_ns(traffic.rows) - 500;
  plan.wait(frames_ns(traffic.rows) + 1000);
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));
}

static void hot_flow_early(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.check_latency = true;
  plan.expect_no_pause = true;
  plan.queue(600, 128, 0, 1024);
  plan.preset_flow(1, 600, 0x1F, 0);
  Traffic traffic;
  traffic.flows = {1};
  traffic.rows = full ? 6000 : 250;
  traffic.pair_distance = 1;
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.rate_from = 2000;
  plan.rate_to = frames_ns(traffic.rows) - 500;
  plan.wait(frames_ns(traffic.rows) + 1000);
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));
}

// Eight flows of slice 0 whose expected numbers are offset so that their parks at the same step
// hash to one set of table 0, sent as swapped pairs on all five engines with aligned links.
static void r1_bypass(Plan& plan, bool full) {
  plan.queue(20, 64, 0, 1024);
  plan.queue(21, 64, 1, 1024);
  std::vector<unsigned> flows;
  std::map<unsigned, unsigned> seq;
  for (unsigned i = 0; i < 8; ++i) {
    unsigned tag = 2 * (100 + i);
    plan.preset_flow(tag, 20 + i % 2, 0x1F, 1000 - i);
    flows.push_back(tag);
    seq[tag] = 1000 - i;
  }
  // h0 = (s + f) mod 512 for f below 512, so every flow's number at one step shares a set
  unsigned steps = full ? 2000 : 60;
  unsigned position = 0;
  for (unsigned step = 0; step < steps; ++step)
    for (unsigned i = 0; i < 8; ++i) {
      unsigned tag = flows[i];
      unsigned n = seq[tag];
      seq[tag] += 2;
      plan.arrive(position++ % 5, tag, (n + 1) & 0xFFFF, 0x01, n + 1);
      plan.arrive(position++ % 5, tag, n & 0xFFFF, 0x01, n);
    }
  plan.wait(frames_ns(steps * 16 / 5 + 10) + 1000);
  plan.aligned_links = true;
}

// f expects n with n+1..n+3 parked; n and n+4 come together on two engines while the run is out.
static void r2_run_vs_arrival(Plan& plan, bool full) {
  plan.queue(22, 64, 0, 1024);
  unsigned count = full ? 400 : 40;
  for (unsigned i = 0; i < count; ++i) plan.preset_flow(400 + 2 * i, 22, 0x1F, 100);
  for (unsigned i = 0; i < count; ++i) {
    unsigned tag = 400 + 2 * i;
    plan.arrive(0, tag, 101, 0x01, 101);
    plan.arrive(1, tag, 102, 0x01, 102);
    plan.arrive(2, tag, 103, 0x01, 103);
    plan.wait(200);
    unsigned first = i % 2 ? 3 : 4, second = i % 2 ? 4 : 3;
    plan.arrive(first, tag, 100, 0x01, 100);
    plan.arrive(second, tag, 104, 0x01, 104);
    if (i % 3 == 0) plan.arrive(second, tag, 105, 0x01, 105);
    plan.wait(180 + 10 * (i % 4));
  }
  plan.wait(2000);
  plan.aligned_links = true;
}

// Numbers held back a microsecond park past the bitmap, and a lost frame is skipped by timeout
// with the chain behind it released through the bitmap and the index.
static void r4_far_early(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 8;
  plan.queue(601, 256, 0, 2048);
  plan.preset_flow(3, 601, 0x1F, 0);
  // phase A: 40, 140 and 240 come 12 frames late on their own engine
  std::array<std::vector<unsigned>, 5> lanes;
  for (unsigned n = 0; n < 300; ++n) lanes[n % 5].push_back(n);
  for (auto& lane : lanes)
    for (size_t i = 0; i < lane.size(); ++i)
      if (lane[i] == 40 || lane[i] == 140 || lane[i] == 240) {
        unsigned value = lane[i];
        lane.erase(lane.begin() + i);
        lane.insert(lane.begin() + std::min(lane.size(), i + 12), value);
        break;
      }
  for (unsigned e = 0; e < 5; ++e)
    for (unsigned n : lanes[e]) plan.arrive(e, 3, n, 0x01, n);
  plan.wait(frames_ns(80));
  // phase B: 310 is lost, 311 to 399 park behind it
  for (unsigned n = 300; n < 400; ++n) {
    if (n == 310) plan.corrupt(n % 5);
    plan.arrive(n % 5, 3, n, 0x01, n);
  }
  plan.wait(frames_ns(20) + 45000);
  // phase C: after the timeout window
  for (unsigned n = 400; n < 450; ++n) plan.arrive(n % 5, 3, n, 0x01, n);
  plan.wait(3000);
  plan.expect(601, 3, 39, 0x01);
  plan.expect(601, 3, 40, 0x01);
  plan.expect(601, 3, 310, 0xF3);
  plan.expect(601, 3, 311, 0x01);
  plan.expect(601, 3, 399, 0x01);
  plan.expect(601, 3, 449, 0x01);
}

// Waiting flows on engine 4 when it fails, with engines 0 to 3 at full rate in order.
static void r5_engine_down_share(Plan& plan, bool full) {
  plan.tick_cycles = 180;
  plan.gap_timeout = 31;
  unsigned waiting = full ? 600 : 200;
  plan.registers.push_back({REG_WAITING_BOUND, 4000});
  plan.queue(30, 64, 0, 1024);
  plan.queue(31, 64, 1, 1024);
  plan.queue(32, 64, 2, 1024);
  for (unsigned i = 0; i < waiting; ++i) plan.preset_flow(1000 + i, 30 + i % 3, 0x1F, 0);
  for (unsigned i = 0; i < 8; ++i) plan.preset_flow(2000 + i, 30 + i % 3, 0x0F, 0);
  // each waiting flow parks number 1
  for (unsigned i = 0; i < waiting; ++i) plan.arrive(i % 4, 1000 + i, 1, 0x01, 1);
  plan.wait(frames_ns(waiting / 4) + 2000);
  plan.down(4);
  // healthy in-order traffic, each flow on one engine
  unsigned rows = full ? 600 : 200;
  for (unsigned n = 0; n < rows; ++n)
    for (unsigned i = 0; i < 8; ++i) plan.arrive(i % 4, 2000 + i, n, 0x01, n);
  plan.check_latency = true;
  double walk = 4000 + 44.5 * waiting + 1000;
  plan.wait(std::max(frames_ns(2 * rows), walk) + 1000);
  for (unsigned i = 0; i < waiting; ++i) plan.arrive(i % 4, 1000 + i, 0, 0x01, 0);
  plan.wait(frames_ns(waiting / 4) + 2000);
  plan.up(4);
  plan.wait(12000);
  plan.checks.push_back(figure_at_most("engine4_down_to_last_error_ns", 50000));
}

static void pause_waiting_bound(Plan& plan, bool) {
  plan.tick_cycles = 180;
  plan.gap_timeout = 31;
  const unsigned bound = 48, flows = 96;
  plan.registers.push_back({REG_WAITING_BOUND, bound});
  plan.queue(33, 64, 0, 1024);
  plan.queue(34, 64, 1, 1024);
  for (unsigned i = 0; i < flows; ++i) plan.preset_flow(3000 + i, 33 + i % 2, 0x1F, 0);
  // one more waiting flow every 250 ns
  for (unsigned i = 0; i < flows; ++i) {
    plan.arrive(i % 4, 3000 + i, 1, 0x01, 1);
    plan.wait(250);
  }
  plan.wait(2000);
  for (unsigned i = 0; i < flows; ++i) plan.arrive(i % 4, 3000 + i, 0, 0x01, 0);
  plan.wait(4000);
  for (unsigned n = 2; n < 40; ++n)
    for (unsigned i = 0; i < flows; i += 8) plan.arrive(i % 5, 3000 + i, n, 0x01, n);
  plan.wait(8000);

  // pause must follow the waiting count with some slack for the pipeline
  auto rose_at = std::make_shared<double>(-1);
  auto fell = std::make_shared<bool>(false);
  plan.monitor = [bound, rose_at, fell](Bench& b) {
    unsigned waiting = b.model->waiting(0) + b.model->waiting(1);
    static double high_since = -1, low_since = -1;
    double now = b.plan_time();
    if (b.pause_lines && *rose_at < 0) {
      *rose_at = now;
      if (waiting + 8 < bound || waiting > bound + 16)
        b.fail("pause rose with " + std::to_string(waiting) + " flows waiting, bound " + std::to_string(bound));
    }
    if (*rose_at >= 0 && !b.pause_lines) *fell = true;
    if (waiting >= bound + 4) {
      if (high_since < 0) high_since = now;
      if (!b.pause_lines && now - high_since > 2000) b.fail("pause low with " + std::to_string(waiting) + " flows waiting");
    } else {
      high_since = -1;
    }
    if (waiting + 4 < bound) {
      if (low_since < 0) low_since = now;
      if (b.pause_lines && now - low_since > 2000) b.fail("pause high with " + std::to_string(waiting) + " flows waiting");
    } else {
      low_since = -1;
    }
  };
  plan.checks.push_back([rose_at, fell](Bench&, std::string& why) {
    if (*rose_at < 0) why = "pause never rose";
    else if (!*fell) why = "pause never fell";
    return *rose_at >= 0 && *fell;
  });
}

static void pause_parked(Plan& plan, bool) {
  plan.tick_cycles = 180;
  plan.gap_timeout = 31;
  const unsigned bound = 200;
  plan.registers.push_back({REG_PARKED_BOUND, bound});
  plan.queue(602, 256, 0, 2048);
  plan.preset_flow(5, 602, 0x1F, 0);
  // number 0 is engine 0's hundredth job, so it leaves inside the allowance after pause
  std::array<std::vector<unsigned>, 5> lanes;
  for (unsigned n = 1; n <= 1000; ++n) lanes[(n - 1) % 5].push_back(n);
  lanes[0].insert(lanes[0].begin() + 100, 0);
  for (unsigned e = 0; e < 5; ++e)
    for (unsigned n : lanes[e]) plan.arrive(e, 5, n, 0x01, n);
  plan.wait(frames_ns(260) + 4000);

  auto rose = std::make_shared<int>(-1);
  auto fell = std::make_shared<bool>(false);
  plan.monitor = [bound, rose, fell](Bench& b) {
    int parked = int(b.model->parked(1));
    if (b.pause_lines && *rose < 0) {
      *rose = parked;
      b.figures["parked_at_pause"] = parked;
      if (parked + 8 < int(bound) || parked > int(bound) + 120)
        b.fail("pause rose with " + std::to_string(parked) + " parked, bound " + std::to_string(bound));
    }
    if (*rose >= 0 && !b.pause_lines) *fell = true;
  };
  plan.checks.push_back([rose, fell](Bench&, std::string& why) {
    if (*rose < 0) why = "pause never rose";
    else if (!*fell) why = "pause never fell";
    return *rose >= 0 && *fell;
  });
}

// The one message with the new count of queue 36 is lost, so its credit comes back only with
// the cyclic refresh, at most 342 messages later.
static void lost_credit_refresh(Plan& plan, bool) {
  plan.queue(36, 16, 0, 1024);
  plan.preset_flow(300, 36, 0x1F, 0);
  plan.hold(36);
  for (unsigned n = 0; n < 16; ++n) plan.arrive(n % 5, 300, n, 0x01, n);
  plan.wait(3000);
  auto unhold_at = std::make_shared<double>(0);
  auto seventeenth = std::make_shared<double>(-1);
  plan.call([unhold_at, seventeenth] {
    Bench& b = *bench;
    b.dpu[36].drop_next = 1;
    *unhold_at = now_ns();
    b.on_event = [seventeenth](const ref::Event& event, double at) {
      if (event.flow == 300 && event.seq == 16 && *seventeenth < 0) *seventeenth = at;
    };
  });
  plan.unhold(36);
  plan.wait(1000);
  for (unsigned n = 16; n < 40; ++n) plan.arrive(n % 5, 300, n, 0x01, n);
  plan.wait(35000);
  plan.checks.push_back([unhold_at, seventeenth](Bench& b, std::string& why) {
    if (*seventeenth < 0) {
      why = "event 16 of flow 300 never arrived";
      return false;
    }
    double stall = *seventeenth - *unhold_at;
    b.figures["credit_stall_ns"] = stall;
    if (stall > 27400 + 3000) {
      why = "credit came back " + std::to_string(int(stall)) + " ns after the lost message";
      return false;
    }
    if (b.dpu[36].drop_next != 0) {
      why = "no credit message was dropped";
      return false;
    }
    return true;
  });
}

static void engine_down_late_waiter(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  plan.queue(37, 64, 0, 256);
  plan.queue(38, 64, 1, 256);
  plan.preset_flow(80, 37, 0x04, 0);
  plan.preset_flow(82, 38, 0x03, 0);
  plan.preset_flow(84, 37, 0x05, 0);
  plan.arrive(0, 84, 0, 0x01, 0);
  plan.wait(2000);
  plan.down(2);
  plan.wait(6000);
  plan.arrive(0, 80, 5, 0x01, 5);
  plan.arrive(1, 82, 3, 0x01, 3);
  plan.arrive(3, 84, 2, 0x01, 2);
  plan.wait(2000);
  plan.up(2);
  plan.wait(12000);
  for (unsigned n = 0; n < 5; ++n) plan.arrive(2, 80, n, 0x01, n);
  for (unsigned n = 0; n < 3; ++n) plan.arrive(0, 82, n, 0x01, n);
  plan.arrive(4, 84, 1, 0x01, 1);
  plan.wait(3000);
  plan.expect(37, 80, 0, 0xF4);
  plan.expect(37, 80, 0, 0x01);
  plan.expect(37, 80, 5, 0x01);
  plan.expect(38, 82, 0, 0x01);
  plan.expect(38, 82, 3, 0x01);
  plan.expect(37, 84, 1, 0xF4);
  plan.expect(37, 84, 2, 0x01);
}

static void crc_error(Plan& plan, bool) {
  plan.tick_cycles = 45;
  plan.gap_timeout = 8;
  plan.queue(39, 64, 0, 256);
  plan.queue(40, 64, 1, 256);
  for (unsigned i = 0; i < 10; ++i) plan.preset_flow(500 + i, 39 + i % 2, 0x1F, 0);
  // flow i stays on engine i % 5, and its number 10 is lost
  for (unsigned n = 0; n < 20; ++n)
    for (unsigned i = 0; i < 10; ++i) {
      if (n == 10) plan.corrupt(i % 5);
      plan.arrive(i % 5, 500 + i, n, 0x01, n);
    }
  plan.wait(frames_ns(40) + 30000);
  for (unsigned n = 20; n < 30; ++n)
    for (unsigned i = 0; i < 10; ++i) plan.arrive(i % 5, 500 + i, n, 0x01, n);
  plan.wait(3000);
  for (unsigned i = 0; i < 10; ++i) {
    plan.expect(39 + i % 2, 500 + i, 10, 0xF3);
    plan.expect(39 + i % 2, 500 + i, 11, 0x01);
    plan.expect(39 + i % 2, 500 + i, 29, 0x01);
  }
}

static void loss_of_clock_rejoin(Plan& plan, bool) {
  plan.tick_cycles = 180;
  plan.gap_timeout = 31;
  plan.queue(41, 64, 0, 256);
  plan.queue(42, 64, 1, 256);
  for (unsigned i = 0; i < 20; ++i) plan.preset_flow(600 + i, 41 + i % 2, 0x1F, 0);
  for (unsigned i = 0; i < 5; ++i) plan.preset_flow(700 + i, 41 + i % 2, 0x1F, 0);
  for (unsigned i = 0; i < 20; ++i) plan.arrive(i % 3, 600 + i, 1, 0x01, 1);
  for (unsigned n = 0; n < 30; ++n)
    for (unsigned i = 0; i < 5; ++i) plan.arrive(i, 700 + i, n, 0x01, n);
  plan.wait(5000);
  plan.down(3);
  for (unsigned n = 30; n < 80; ++n)
    for (unsigned i = 0; i < 5; ++i)
      if (i != 3) plan.arrive(i, 700 + i, n, 0x01, n);
  plan.wait(10000);
  plan.up(3);
  plan.wait(15000);
  auto rejoined = std::make_shared<bool>(false);
  plan.call([rejoined] {
    bench->read(REG_STATUS, [rejoined](uint32_t value) { *rejoined = value >> 3 & 1; });
  });
  for (unsigned i = 0; i < 20; ++i) plan.arrive(3, 600 + i, 0, 0x01, 0);
  for (unsigned n = 30; n < 60; ++n) plan.arrive(3, 703, n, 0x01, n);
  plan.wait(5000);
  for (unsigned i = 0; i < 20; ++i) plan.expect(41 + i % 2, 600 + i, 0, 0xF4);
  plan.checks.push_back(figure_at_most("engine3_down_to_last_error_ns", 50000));
  plan.checks.push_back([rejoined](Bench& b, std::string& why) {
    if (!*rejoined) why = "engine link 3 did not report link up after its clock came back";
    if (b.reset_count[D_CORE] != 1) why = "the core was reset";
    return why.empty();
  });
}

// Queue 10 is never consumed while 47 other queues carry full-rate traffic with a third early.
static void queue_held_full(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  Traffic traffic;
  traffic.flows = spread_flows(plan, 96, 800, 10, 48, 0x1F);
  traffic.rows = full ? 6000 : 500;
  plan.hold(10);
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.rate_from = 3000;
  plan.rate_to = frames_ns(traffic.rows) - 1000;
  plan.wait(frames_ns(traffic.rows) + 500);
  plan.unhold(10);
  plan.wait(2000);
  plan.check_latency = true;
  plan.checks.push_back([](Bench& b, std::string& why) {
    double worst = 1e9;
    unsigned worst_queue = 0;
    // deliveries are counted over the offered window moved by the clear class median latency
    double shift = b.figures.count("latency_clear_median_ns") ? b.figures["latency_clear_median_ns"] : 600;
    for (unsigned q = 11; q < 58; ++q) {
      if (!b.offered_in_window[q]) continue;
      uint64_t delivered = 0;
      for (double at : b.deliveries[q])
        if (at >= b.plan.rate_from + shift && at < b.plan.rate_to + shift) ++delivered;
      double ratio = double(delivered) / double(b.offered_in_window[q]);
      if (ratio < worst) worst = ratio, worst_queue = q;
    }
    b.figures["worst_queue_delivered_fraction"] = worst;
    if (worst < 0.95) {
      why = "queue " + std::to_string(worst_queue) + " kept only " + std::to_string(worst) + " of its offered rate";
      return false;
    }
    return true;
  });
}

// A hot queue full for 1 us recovers through the spill pool and returns to the direct path.
// The credit limit is just above the rate times the credit round trip, so the hold pushes
// events to the retry store.
static void hot_queue_recovery(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.queue(603, 80, 0, 4096);
  plan.preset_flow(7, 603, 0x1F, 0);
  Traffic traffic;
  traffic.flows = {7};
  traffic.rows = full ? 4000 : 400;
  traffic.swap = 0;
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.wait(5000);
  plan.hold(603);
  plan.wait(1000);
  plan.unhold(603);
  plan.wait(frames_ns(traffic.rows) - 6000 + 1000);
  plan.checks.push_back([](Bench& b, std::string& why) {
    double worst = 0;
    unsigned count = 0;
    // the flow is hot, so its own earlier completions are always inside: every completion that
    // came at its expected number is measured here
    for (const Bench::Latency& sample : b.expected_latencies)
      if (sample.queue == 603 && sample.start > 20000) {
        worst = std::max(worst, sample.value);
        ++count;
      }
    b.figures["recovered_latency_max_ns"] = worst;
    b.figures["queue_603_retried"] = b.counters[CNT_SCHED_RETRY];
    if (!b.counters[CNT_SCHED_RETRY]) why = "queue 603 never went to the retry store";
    else if (!count) why = "no in-order completion measured after the recovery";
    else if (worst > 1500) why = "queue 603 still at " + std::to_string(int(worst)) + " ns 14 us after the full period";
    return why.empty();
  });
}

static void r8_close_reopen(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  plan.queue(40, 8, 0, 256);
  plan.queue(41, 64, 0, 256);
  plan.preset_flow(70, 40, 0x1F, 0);
  plan.hold(40);
  for (unsigned n = 0; n < 10; ++n) plan.arrive(n % 5, 70, n, 0x01, n);
  plan.wait(3000);
  plan.close(70);
  plan.wait(7000);
  auto refused = std::make_shared<int>(-1);
  auto markers = std::make_shared<uint32_t>(0);
  // testbench-only: the bus must refuse an open while the marker is inside
  plan.call([refused, markers] {
    bench->read(REG_MARKERS, [markers](uint32_t value) { *markers = value; });
    bench->flow_op(1, 70, 41, 0x1F, 10, [refused](int bus, int, int) { *refused = bus; });
  });
  plan.wait(3000);
  plan.unhold(40);
  plan.wait(25000);
  plan.open(70, 41, 0x1F, 10);
  plan.wait(7000);
  for (unsigned n = 10; n < 20; ++n) plan.arrive(n % 5, 70, n, 0x01, n);
  plan.wait(3000);
  for (unsigned n = 0; n < 10; ++n) plan.expect(40, 70, n, 0x01);
  plan.expect(40, 70, 10, 0xF9);
  for (unsigned n = 10; n < 20; ++n) plan.expect(41, 70, n, 0x01);
  plan.checks.push_back([refused, markers](Bench&, std::string& why) {
    unsigned emitted = *markers & 0xFFFF, departed = *markers >> 16;
    if (*refused != QSPI_REFUSED) why = "open with a marker inside was not refused by the bus";
    else if (emitted != departed + 1)
      why = "marker counters " + std::to_string(emitted) + " emitted, " + std::to_string(departed) + " departed";
    return why.empty();
  });
}

// Queue 10 takes about a seventh of the completions and is never consumed, so its events use up
// its credit and go to the retry store while 47 other queues carry full-rate traffic, a third early.
static void queue_held_full_retry(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  Traffic traffic;
  traffic.flows = spread_flows(plan, 96, 800, 10, 48, 0x1F);
  for (unsigned i = 0; i < 14; ++i) {
    plan.preset_flow(1100 + i, 10, 0x1F, 0);
    traffic.flows.push_back(1100 + i);
  }
  traffic.rows = full ? 6000 : 500;
  plan.hold(10);
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.rate_from = 3000;
  plan.rate_to = frames_ns(traffic.rows) - 1000;
  plan.wait(frames_ns(traffic.rows) + 500);
  plan.unhold(10);
  plan.wait(2000);
  plan.check_latency = true;
  std::vector<unsigned> others;
  for (unsigned q = 11; q < 58; ++q) others.push_back(q);
  plan.checks.push_back(rate_kept(others, 0.95));
  plan.checks.push_back([](Bench& b, std::string& why) {
    double retried = b.counters[CNT_SCHED_RETRY + 10 % 3];
    b.figures["queue_10_retried"] = retried;
    if (retried < 200) why = "only " + std::to_string(int(retried)) + " events of queue 10 went to the retry store";
    return why.empty();
  });
}

// Expected 0, number 1 parked in the bitmap and 34 in the index only. Number 0 moves expected
// to 2, so 33 and 34 enter the window together, and the release of 1 must probe 34. Then 2 to
// 33 and 35 to 40 arrive one a microsecond on engine 0.
static void r10_window_probe(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned flow = 8000;
  plan.queue(400, 64, 0, 256);
  plan.preset_flow(flow, 400, 0x1F, 0);
  plan.check_latency = true;
  plan.arrive(1, flow, 1, 0x01, 1);
  plan.arrive(2, flow, 34, 0x01, 34);
  plan.wait(2000);
  plan.arrive(0, flow, 0, 0x01, 0);
  for (unsigned n = 2; n <= 40; ++n) {
    if (n == 34) continue;
    plan.wait(1000);
    plan.arrive(0, flow, n, 0x01, n);
  }
  plan.wait(3000);
  for (unsigned n = 0; n <= 40; ++n) plan.expect(400, flow, n, 0x01);
  auto seen = watch(plan, [flow](const ref::Event& event) { return event.flow == flow; });
  plan.checks.push_back([seen, flow](Bench& b, std::string& why) {
    for (auto& [key, at] : *seen)
      if (std::get<2>(key) == ref::CODE_GAP_TIMEOUT) {
        why = "gap-timeout event for number " + std::to_string(std::get<1>(key)) + " of flow " + std::to_string(flow);
        return false;
      }
    double t33 = seen_at(*seen, flow, 33, 0x01), t34 = seen_at(*seen, flow, 34, 0x01);
    if (t33 < 0 || t34 < 0) {
      why = "number 33 or 34 of flow " + std::to_string(flow) + " never left";
      return false;
    }
    b.figures["release_34_after_33_ns"] = t34 - t33;
    if (t34 - t33 > 1000)
      why = "number 34 left " + std::to_string(int(t34 - t33)) + " ns after 33, not as the run behind it";
    return why.empty();
  });
}

// A hot flow loses 40 numbers in a row to CRC errors and parks the next 120, all beyond the
// bitmap. One timeout must skip the 40 and release the 120, while 60 other flows carry
// in-order traffic. Each lost frame is followed by a good one on its engine, so no link
// loses its lock.
static void r10_long_loss(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 16;
  const unsigned flow = 8002, other = 8004;
  plan.queue(401, 256, 0, 1024);
  plan.queue(402, 64, 0, 256);
  plan.preset_flow(flow, 401, 0x1F, 0);
  plan.preset_flow(other, 402, 0x1F, 0);
  std::vector<unsigned> queues;
  for (unsigned q = 403; q < 409; ++q) {
    plan.queue(q, 64, 0, 256);
    queues.push_back(q);
  }
  Lanes background = pin_flows(plan, 60, 8100, queues, {0, 1, 2, 3, 4});

  // 0 to 39 in order, 40 to 79 lost between frames of the other flow, 80 to 199 parked
  std::array<std::vector<std::pair<unsigned, unsigned>>, 5> lanes;  // flow, number, lost when flow is ours in 40..79
  for (unsigned n = 0; n < 40; ++n) lanes[n % 5].push_back({flow, n});
  for (unsigned n = 40; n < 80; ++n) {
    lanes[n % 5].push_back({flow, n});
    lanes[n % 5].push_back({other, n - 40});
  }
  for (unsigned n = 80; n < 200; ++n) lanes[n % 5].push_back({flow, n});
  for (unsigned e = 0; e < 5; ++e)
    for (size_t i = 0; i < lanes[e].size(); ++i) {
      auto [tag, n] = lanes[e][i];
      plan.now = i * 90.0;
      if (tag == flow && n >= 40 && n < 80) plan.corrupt(e);
      plan.arrive(e, tag, n, 0x01, n);
    }
  double first_park = 24 * 90.0;
  plan.now = 48 * 90.0 + 500;

  std::map<unsigned, unsigned> seq;
  send_lanes(plan, background, seq, {0, 1, 2, 3, 4}, 60000, 150);
  plan.wait(60000);
  for (unsigned n = 200; n < 240; ++n) plan.arrive(n % 5, flow, n, 0x01, n);
  plan.wait(3000);
  plan.check_latency = true;
  plan.expect(401, flow, 39, 0x01);
  plan.expect(401, flow, 40, 0xF3);
  plan.expect(401, flow, 79, 0xF3);
  plan.expect(401, flow, 80, 0x01);
  plan.expect(401, flow, 199, 0x01);
  plan.expect(401, flow, 239, 0x01);

  auto seen = watch(plan, [flow](const ref::Event& event) { return event.flow == flow; });
  plan.checks.push_back([seen, flow, first_park](Bench& b, std::string& why) {
    double first = 1e18, last = -1;
    unsigned count = 0;
    for (unsigned n = 40; n < 200; ++n) {
      double at = seen_at(*seen, flow, n, n < 80 ? ref::CODE_GAP_TIMEOUT : 0x01);
      if (at < 0) continue;
      ++count;
      first = std::min(first, at);
      last = std::max(last, at);
    }
    if (count != 160) {
      why = std::to_string(count) + " of the 40 skips and 120 releases left";
      return false;
    }
    b.figures["skip_and_run_span_ns"] = last - first;
    b.figures["first_park_to_last_release_ns"] = last - first_park;
    double shortest = b.timing.timeout_min_ns();
    double longest = b.timing.timeout_max_ns() + 160 * b.timing.op_ns + 2000;
    if (last - first >= shortest)
      why = "the skips and releases took " + std::to_string(int(last - first)) + " ns, more than one timeout";
    else if (last - first_park > longest)
      why = "the last release left " + std::to_string(int(last - first_park)) + " ns after the first park";
    return why.empty();
  });
}

// Flow 5000 loses 1000 and parks 1001 to 1300 on engines 0 to 2. After the gap timeout its run
// of 300 leaves while 120 other flows, a third of them in the same scheduler, carry 55.6 M/s in
// order. The timeout fires 12.5 to 31 us after the first park.
static void r11_long_run(Plan& plan, bool) {
  plan.tick_cycles = 45;
  plan.gap_timeout = 28;
  const unsigned flow = 5000;
  // The run's queue carries nothing else and has credit for the whole run, so no other flow
  // waits in that queue.
  plan.queue(102, 512, 0, 1024);
  plan.preset_flow(flow, 102, 0x07, 1000);
  std::vector<unsigned> queues;
  for (unsigned q = 100; q < 131; ++q)
    if (q != 102) {
      plan.queue(q, 64, 0, 1024);
      queues.push_back(q);
    }
  Lanes lanes = pin_flows(plan, 120, 5100, queues, {0, 1, 2, 3, 4});

  for (unsigned n = 1000; n <= 1300; ++n) {
    plan.now = (n - 1000) / 3 * 90.0;
    if (n == 1000) plan.corrupt(0);
    plan.arrive((n - 1000) % 3, flow, n, 0x01, n);
  }
  plan.now = 0;
  std::map<unsigned, unsigned> seq;
  const double end = 80000, parking = 101 * 90.0 + 200;
  send_lanes(plan, lanes, seq, {3, 4}, end);
  plan.now = parking;
  send_lanes(plan, lanes, seq, {0, 1, 2}, end - parking);
  plan.now = end + 2000;
  for (unsigned n = 1301; n <= 1330; ++n) {
    plan.now = end + 2000 + (n - 1301) / 3 * 90.0;
    plan.arrive((n - 1301) % 3, flow, n, 0x01, n);
  }
  plan.now = end + 2000;
  plan.wait(6000);
  plan.check_latency = true;
  plan.expect(102, flow, 1000, 0xF3);
  plan.expect(102, flow, 1001, 0x01);
  plan.expect(102, flow, 1300, 0x01);
  plan.expect(102, flow, 1330, 0x01);

  auto seen = watch(plan, [flow](const ref::Event& event) { return event.flow == flow; });
  plan.checks.push_back([seen, flow, end](Bench& b, std::string& why) {
    double first = seen_at(*seen, flow, 1001, 0x01), last = seen_at(*seen, flow, 1300, 0x01);
    if (first < 0 || last < 0) {
      why = "the run of flow " + std::to_string(flow) + " never left";
      return false;
    }
    unsigned during = samples_between(b, 102 % 3, first, last);
    b.figures["run_first_ns"] = first;
    b.figures["run_last_ns"] = last;
    b.figures["in_order_same_group_during_run"] = during;
    if (last > end) why = "the run ended after the in-order traffic";
    return why.empty();
  });
}

// Queue 4 (group 1) is held while 2,500 events fill its credit, the spill pool and part of the
// SRAM. It then replays while group 0 takes 40 M/s in order, queue 4 10 M/s and group 2 5.6 M/s.
static void r12_group_replay(Plan& plan, bool full) {
  const unsigned replayed = 4;
  plan.queue(replayed, 64, 0, 8192);
  std::vector<unsigned> group0, group2, measured;
  for (unsigned q = 30; q < 60; q += 3) group0.push_back(q);
  for (unsigned q = 32; q < 41; q += 3) group2.push_back(q);
  for (unsigned q : group0) plan.queue(q, 64, 0, 1024);
  for (unsigned q : group2) plan.queue(q, 64, 0, 1024);
  measured = group0;
  measured.insert(measured.end(), group2.begin(), group2.end());
  Lanes backlog = pin_flows(plan, 10, 6000, {replayed}, {0, 1, 2, 3, 4});
  Lanes first = pin_flows(plan, 100, 6100, group0, {0, 1, 2, 3, 4});
  Lanes third = pin_flows(plan, 10, 6300, group2, {0, 1, 2, 3, 4});

  std::map<unsigned, unsigned> seq;
  plan.hold(replayed);
  send_lanes(plan, backlog, seq, {0, 1, 2, 3, 4}, 45000);
  plan.wait(45000);
  plan.unhold(replayed);
  double load = full ? 200000 : 40000;
  plan.rate_from = plan.now + 2000;
  plan.rate_to = plan.now + load - 1000;
  send_mix(plan, {{&first, 0.72}, {&backlog, 0.18}, {&third, 0.10}}, seq, {0, 1, 2, 3, 4}, load);
  plan.wait(load + 2000);
  plan.check_latency = true;
  plan.checks.push_back(rate_kept(measured, 0.95));
  plan.checks.push_back([replayed](Bench& b, std::string& why) {
    unsigned during = 0;
    for (double at : b.deliveries[replayed])
      if (at >= b.plan.rate_from && at < b.plan.rate_to) ++during;
    b.figures["queue_4_delivered_under_load"] = during;
    b.figures["queue_4_replayed"] = b.counters[CNT_SCHED_REPLAY + replayed % 3];
    if (b.sram_writes == 0) why = "the backlog never reached the SRAM";
    else if (during < 100) why = "queue 4 delivered only " + std::to_string(during) + " events while group 0 was loaded";
    return why.empty();
  });
}

// Engine 4 fails with 1,000 flows waiting on it while queue 301 starts to replay about 1,000
// events from the spill pool. Engines 0 to 3 carry 44.4 M/s in order throughout.
static void r13_engine_fail_replay(Plan& plan, bool) {
  plan.tick_cycles = 360;
  plan.gap_timeout = 31;
  const unsigned waiting = 1000, replayed = 301;
  plan.registers.push_back({REG_WAITING_BOUND, 4000});
  plan.setup_ns = 2000000;
  std::vector<unsigned> queues;
  for (unsigned q = 200; q < 230; ++q) {
    plan.queue(q, 64, q % 3, 1024);
    queues.push_back(q);
  }
  plan.queue(replayed, 64, 0, 4096);
  // Consecutive flows take different queues, so that neither the walk nor the gap fills send a
  // burst to one queue beyond its credit. The table load takes them queue by queue, which
  // writes FLOW_DATA once a queue.
  for (unsigned q = 0; q < queues.size(); ++q)
    for (unsigned i = q; i < waiting; i += unsigned(queues.size())) plan.preset_flow(7000 + i, queues[q], 0x1F, 0);
  Lanes healthy = pin_flows(plan, 100, 8200, queues, {0, 1, 2, 3});
  Lanes backlog = pin_flows(plan, 5, 8400, {replayed}, {0, 1, 2, 3, 4});

  // every waiting flow parks number 1 while engine 4 fills queue 301, then all five engines do
  std::map<unsigned, unsigned> seq;
  plan.hold(replayed);
  for (unsigned i = 0; i < waiting; ++i) {
    plan.now = i / 4 * 90.0;
    plan.arrive(i % 4, 7000 + i, 1, 0x01, 1);
  }
  plan.now = 0;
  double parking = waiting / 4 * 90.0;
  send_lanes(plan, backlog, seq, {4}, parking);
  plan.now = parking;
  send_lanes(plan, backlog, seq, {0, 1, 2, 3, 4}, 14000);
  plan.now = parking + 14000 + 2300;

  auto at_failure = std::make_shared<double>(-1);
  plan.call([at_failure, replayed] {
    Bench& b = *bench;
    b.model_to_now();
    b.scan_model();
    *at_failure = double(b.queue_emitted[replayed]) - double(b.queue_accounted[replayed]);
  });
  plan.unhold(replayed);
  plan.down(4);
  send_lanes(plan, healthy, seq, {0, 1, 2, 3}, 50000);
  plan.wait(51000);
  double filling = plan.now;
  for (unsigned i = 0; i < waiting; ++i) {
    plan.now = filling + i / 4 * 90.0;
    plan.arrive(i % 4, 7000 + i, 0, 0x01, 0);
  }
  plan.now = filling + parking;
  plan.wait(3000);
  plan.up(4);
  plan.wait(12000);

  plan.check_latency = true;
  plan.checks.push_back(figure_at_most("engine4_down_to_last_error_ns", 50000));
  auto reported = watch(plan, [](const ref::Event& event) {
    return event.code == ref::CODE_ENGINE_DOWN && event.flow >= 7000 && event.flow < 8000;
  });
  plan.checks.push_back([reported, at_failure, waiting](Bench& b, std::string& why) {
    std::set<unsigned> flows;
    for (auto& [key, at] : *reported) flows.insert(std::get<0>(key));
    b.figures["queue_301_backlog_at_failure"] = *at_failure;
    b.figures["flows_reported_down"] = double(flows.size());
    if (flows.size() != waiting)
      why = std::to_string(flows.size()) + " of " + std::to_string(waiting) + " waiting flows got an engine-down event";
    else if (*at_failure < 900)
      why = "queue 301 held only " + std::to_string(int(*at_failure)) + " events when engine 4 failed";
    return why.empty();
  });
}

// Queue 410 (credit 8, backlog limit 16) is held while flow 8010 sends 40 events, so the last
// 16 are dropped. The flow is then closed, and its marker meets the overflowing queue. After
// the queue drains the flow reopens on queue 411, which the bus must accept.
static void close_marker_overflow(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned flow = 8010, full = 410, next = 411;
  plan.queue(full, 8, 0, 16);
  plan.queue(next, 64, 0, 256);
  plan.queue(412, 64, 0, 256);
  plan.preset_flow(flow, full, 0x1F, 0);
  Lanes background = pin_flows(plan, 20, 8020, {412}, {0, 1, 2, 3, 4});
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, background, seq, {0, 1, 2, 3, 4}, 50000, 450);

  plan.hold(full);
  for (unsigned n = 0; n < 40; ++n) plan.arrive(n % 5, flow, n, 0x01, n);
  plan.wait(4000);
  plan.close(flow);
  plan.wait(6000);
  plan.unhold(full);
  plan.wait(25000);
  auto markers = std::make_shared<int64_t>(-1);
  plan.call([markers] { bench->read(REG_MARKERS, [markers](uint32_t value) { *markers = value; }); });
  plan.wait(2000);
  plan.open(flow, next, 0x1F, 40);
  plan.wait(8000);
  for (unsigned n = 40; n < 50; ++n) plan.arrive(n % 5, flow, n, 0x01, n);
  plan.wait(3000);
  plan.check_latency = true;
  plan.expect(full, flow, 0, 0x01);
  plan.expect(full, flow, 40, 0xF9);
  for (unsigned n = 40; n < 50; ++n) plan.expect(next, flow, n, 0x01);

  auto seen = watch(plan, [flow](const ref::Event& event) { return event.flow == flow; });
  plan.checks.push_back([seen, markers, flow, full](Bench& b, std::string& why) {
    unsigned emitted = unsigned(*markers) & 0xFFFF, departed = unsigned(*markers) >> 16;
    b.figures["markers_emitted"] = emitted;
    b.figures["markers_departed"] = departed;
    b.figures["drop_markers"] = double(b.router_drop_markers);
    if (b.router_drop_markers == 0) why = "queue " + std::to_string(full) + " never overflowed";
    else if (seen_at(*seen, flow, 40, ref::CODE_CLOSE_MARKER) < 0) why = "the close marker of flow " + std::to_string(flow) + " never left";
    else if (*markers < 0) why = "MARKERS was not read";
    else if (emitted == 0 || emitted != departed)
      why = "marker counters " + std::to_string(emitted) + " emitted, " + std::to_string(departed) + " departed before the reopen";
    return why.empty();
  });
}

// Queue 700 is held while 1,200 events arrive, which fills the spill pool and puts the rest in
// the SRAM, and is then released. Eight flows on two open queues carry sparse in-order traffic.
static void smoke_sram(Plan& plan, bool) {
  const unsigned held = 700;
  plan.queue(held, 64, 0, 4096);
  plan.queue(701, 64, 0, 256);
  plan.queue(702, 64, 0, 256);
  Lanes backlog = pin_flows(plan, 5, 9000, {held}, {0, 1, 2, 3, 4});
  Lanes sparse = pin_flows(plan, 10, 9100, {701, 702}, {0, 1, 2, 3, 4});
  std::map<unsigned, unsigned> seq;
  plan.hold(held);
  send_mix(plan, {{&backlog, 0.93}, {&sparse, 0.07}}, seq, {0, 1, 2, 3, 4}, 1200 / 0.93 / 5 * 90.0);
  plan.wait(1200 / 0.93 / 5 * 90.0 + 1000);
  plan.unhold(held);
  send_lanes(plan, sparse, seq, {0, 1, 2, 3, 4}, 15000, 1000);
  plan.wait(16000);
  plan.check_latency = true;
  plan.checks.push_back([](Bench& b, std::string& why) {
    if (b.sram_writes < 128) why = "only " + std::to_string(b.sram_writes) + " words were written to the SRAM";
    else if (b.sram_reads < b.sram_writes)
      why = std::to_string(b.sram_reads) + " SRAM words read back of " + std::to_string(b.sram_writes) + " written";
    return why.empty();
  });
}

// A third of all events through the SRAM tier. Queue 960 is held for the whole run with about
// 1,150 events, so the spill pool stays full and every other backlog takes SRAM blocks. Twelve
// queues carry 52% of the completions and are held in turn, each released for a third of every
// 120 us period to replay its backlog, so the holds alone send 35% through the SRAM. Every link
// runs at full rate with a third early.
static void sram_third(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.check_latency = true;
  const unsigned filler = 960, rotating = 12, released = 4;
  const double period = 120000;

  // pool filler
  plan.queue(filler, 16, 0, 4096);
  Traffic fill;
  for (unsigned i = 0; i < 5; ++i) {
    plan.preset_flow(10200 + i, filler, 0x1F, 0);
    fill.flows.push_back(10200 + i);
  }
  fill.rows = 230;
  fill.swap = 0;
  std::map<unsigned, unsigned> seq;
  plan.hold(filler);
  generate(plan, fill, seq, random);
  plan.wait(frames_ns(fill.rows));

  // rotating queues 900 to 911 with five flows each, 24 open queues with 56 flows
  Traffic traffic;
  for (unsigned q = 0; q < rotating; ++q) plan.queue(900 + q, 24, q % 3, 8192);
  for (unsigned i = 0; i < 5 * rotating; ++i) {
    plan.preset_flow(10000 + i, 900 + i % rotating, 0x1F, 0);
    traffic.flows.push_back(10000 + i);
  }
  std::vector<unsigned> direct = spread_flows(plan, 56, 10100, 920, 24, 0x1F);
  traffic.flows.insert(traffic.flows.end(), direct.begin(), direct.end());
  std::shuffle(traffic.flows.begin(), traffic.flows.end(), random);
  traffic.rows = full ? 9000 : 5000;
  double start = plan.now, length = frames_ns(traffic.rows);
  generate(plan, traffic, seq, random);

  // queue i is released from i/12 of each period for a third of it
  std::array<bool, rotating> held{};
  for (unsigned q = 0; q < rotating; ++q) {
    plan.hold(900 + q);
    held[q] = true;
  }
  std::vector<std::tuple<double, unsigned, bool>> changes;
  for (double base = start; base < start + length; base += period)
    for (unsigned q = 0; q < rotating; ++q) {
      double open = base + q * period / rotating, close = open + period * released / rotating;
      if (open < start + length) changes.push_back({open, q, false});
      if (close < start + length) changes.push_back({close, q, true});
    }
  std::sort(changes.begin(), changes.end());
  for (auto& [at, q, hold] : changes) {
    plan.now = at + 1;
    if (hold) plan.hold(900 + q);
    else plan.unhold(900 + q);
    held[q] = hold;
  }
  plan.now = start + length + 500;
  for (unsigned q = 0; q < rotating; ++q)
    if (held[q]) plan.unhold(900 + q);
  plan.unhold(filler);
  plan.wait(3000);
  plan.limit_ns = 600000;

  // Whole periods after the first, so that a steady store holds the same backlog at both ends.
  unsigned periods = unsigned((length - 1000) / period) - 1;
  plan.rate_from = start + period;
  plan.rate_to = plan.rate_from + periods * period;
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));

  // SRAM records written and not yet read, at both ends of the window
  auto stored = std::make_shared<std::array<double, 2>>();
  stored->fill(-1);
  plan.monitor = [stored](Bench& b) {
    double t = b.plan_time(), now = (double(b.sram_writes) - double(b.sram_reads)) / 2;
    if ((*stored)[0] < 0 && t >= b.plan.rate_from) (*stored)[0] = now;
    if ((*stored)[1] < 0 && t >= b.plan.rate_to) (*stored)[1] = now;
  };

  plan.checks.push_back([stored](Bench& b, std::string& why) {
    double seconds = (b.plan.rate_to - b.plan.rate_from) * 1e-9;
    double accepted = double(b.accepted_in_window);
    double written = b.sram_writes_in_window / 2.0, read = b.sram_reads_in_window / 2.0;
    double words = (b.sram_writes_in_window + b.sram_reads_in_window) / seconds * 1e-6;
    b.figures["sram_window_us"] = seconds * 1e6;
    b.figures["sram_write_fraction"] = accepted ? written / accepted : 0;
    b.figures["sram_read_fraction"] = accepted ? read / accepted : 0;
    b.figures["sram_words_Mps"] = words;
    b.figures["sram_stored_window_start"] = (*stored)[0];
    b.figures["sram_stored_window_end"] = (*stored)[1];

    // the rotating queue that fell furthest behind its offered rate over the window
    double worst = 1e9;
    unsigned worst_queue = 0;
    for (unsigned q = 900; q < 912; ++q) {
      uint64_t delivered = 0;
      for (double at : b.deliveries[q])
        if (at >= b.plan.rate_from && at < b.plan.rate_to) ++delivered;
      double ratio = b.offered_in_window[q] ? double(delivered) / double(b.offered_in_window[q]) : 0;
      if (ratio < worst) worst = ratio, worst_queue = q;
    }
    b.figures["rotating_worst_delivered_fraction"] = worst;
    b.figures["rotating_worst_queue"] = worst_queue;

    if (!accepted) why = "no completion was accepted in the window";
    else if (written < accepted / 3)
      why = "only " + std::to_string(written / accepted) + " of the completions were written to the SRAM";
    else if (read < accepted / 3)
      why = "only " + std::to_string(read / accepted) + " of the completions were read back from the SRAM";
    else if (words < 74)
      why = "the SRAM moved " + std::to_string(words) + " M words/s, below 74";
    else if ((*stored)[0] < 0 || (*stored)[1] < 0)
      why = "the SRAM backlog was not sampled at both ends of the window";
    // Replays must keep up with the writes, so the backlog may not grow by more than 2% of
    // the records written in the window.
    else if ((*stored)[1] - (*stored)[0] > 0.02 * written)
      why = "the SRAM backlog grew from " + std::to_string(int((*stored)[0])) + " to " +
            std::to_string(int((*stored)[1])) + " records over the window";
    return why.empty();
  });
}

// RESETS
// Mid-traffic: flows of mask 1b carry early completions on engines 0, 1, 3 and 4, flows of
// mask 04 carry in-order completions on engine 2.
static void reset_traffic(Plan& plan, unsigned rows, std::map<unsigned, unsigned>& seq, std::mt19937& random) {
  Traffic spread;
  for (unsigned i = 0; i < 30; ++i) spread.flows.push_back(900 + i);
  spread.engines = {0, 1, 3, 4};
  spread.rows = rows;
  spread.row_ns = 135;
  generate(plan, spread, seq, random);
  for (unsigned r = 0; r < rows; r += 2) {
    unsigned tag = 950 + (r / 2) % 4;
    plan.now += 270;
    plan.arrive(2, tag, seq[tag]++ & 0xFFFF, 0x01, r);
  }
  plan.now -= 270 * ((rows + 1) / 2);
}

static void reset_setup(Plan& plan) {
  plan.tick_cycles = 180;
  plan.gap_timeout = 31;
  for (unsigned q = 0; q < 12; ++q) plan.queue(60 + q, 64, q % 3, 4096);
  for (unsigned i = 0; i < 30; ++i) plan.preset_flow(900 + i, 60 + i % 12, 0x1B, 0);
  for (unsigned i = 0; i < 4; ++i) plan.preset_flow(950 + i, 60 + i, 0x04, 0);
}

static void reset_common(Plan& plan, unsigned domain, bool full) {
  auto random = random_for(plan.name);
  reset_setup(plan);
  std::map<unsigned, unsigned> seq;
  unsigned rows = full ? 1000 : 200;
  reset_traffic(plan, rows, seq, random);
  plan.wait(rows * 135.0 / 2);
  plan.reset(domain);
  plan.wait(rows * 135.0 / 2 + 3000);
}

static void reset_eng2(Plan& plan, bool) {
  auto random = random_for(plan.name);
  reset_setup(plan);
  plan.rtl_flow(12345, 999, 0x04, 0);
  plan.queue(999, 64, 0, 256);
  std::map<unsigned, unsigned> seq;
  // engine 2 goes quiet around its reset and comes back after the rejoin window
  Traffic spread;
  for (unsigned i = 0; i < 30; ++i) spread.flows.push_back(900 + i);
  spread.engines = {0, 1, 3, 4};
  spread.rows = 300;
  spread.row_ns = 135;
  generate(plan, spread, seq, random);
  for (unsigned n = 0; n < 40; ++n) plan.arrive(2, 950 + n % 4, seq[950 + n % 4]++, 0x01, n);
  plan.wait(12000);
  plan.call([] { bench->probe_at_reset = true; });
  plan.reset(2);
  plan.wait(16000);
  for (unsigned n = 0; n < 40; ++n) plan.arrive(2, 950 + n % 4, seq[950 + n % 4]++, 0x01, n);
  plan.wait(300 * 135.0 - 28000 + 3000);
  plan.checks.push_back([](Bench& b, std::string& why) {
    if (b.reset_count[2] < 2) why = "engine 2 was never reset";
    else if (b.engines[2].probes == 0) why = "no frame was sent during the reset";
    b.figures["probe_frames"] = double(b.engines[2].probes);
    return why.empty();
  });
}

static void reset_tx(Plan& plan, bool full) {
  reset_common(plan, D_TX, full);
  plan.checks.push_back([](Bench& b, std::string& why) {
    bool relocked = true;
    for (const EventReceiver& receiver : b.receivers) relocked = relocked && receiver.unlocks >= 1 && receiver.locked;
    if (b.reset_count[D_TX] < 2) why = "the transmit domain was never reset";
    else if (!relocked) why = "the event links did not drop and regain alignment";
    return why.empty();
  });
}

static void reset_sram(Plan& plan, bool full) {
  reset_setup(plan);
  plan.queue(72, 256, 0, 8192);
  plan.preset_flow(9, 72, 0x1F, 0);
  // a hot flow into a held queue fills the spill pool and then the SRAM
  plan.hold(72);
  unsigned rows = full ? 800 : 320;
  for (unsigned n = 0; n < rows * 5; ++n) plan.arrive(n % 5, 9, n, 0x01, n);
  plan.wait(frames_ns(rows) - 2000);
  plan.reset(D_SRAM);
  plan.wait(2000 + 3000);
  plan.unhold(72);
  plan.wait(25000);
  plan.checks.push_back([](Bench& b, std::string& why) {
    if (b.reset_count[D_SRAM] < 2) why = "the SRAM domain was never reset";
    b.figures["retry_lost_counter"] = b.counters[CNT_RETRY_LOST];
    b.figures["drop_markers"] = double(b.router_drop_markers);
    return why.empty();
  });
}

static void reset_credit1(Plan& plan, bool full) {
  reset_common(plan, D_CREDIT0 + 1, full);
  plan.checks.push_back([](Bench& b, std::string& why) {
    if (b.reset_count[D_CREDIT0 + 1] < 2) why = "credit domain 1 was never reset";
    return why.empty();
  });
}

static void reset_host(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  reset_setup(plan);
  plan.registers.push_back({REG_SCRATCH, 0x5A5A1234});
  std::map<unsigned, unsigned> seq;
  unsigned rows = full ? 1000 : 200;
  reset_traffic(plan, rows, seq, random);
  plan.wait(rows * 135.0 / 2);
  plan.reset(D_HOST);
  auto scratch = std::make_shared<uint32_t>(0);
  // the first access goes in the first SCK cycle after the host reset ends
  plan.call([scratch] {
    Access access;
    access.op = 2;
    access.addr = REG_SCRATCH;
    access.after_reset = D_HOST;
    access.after_count = bench->reset_count[D_HOST] + 1;
    access.done = [scratch](uint32_t value, int status) {
      if (status != QSPI_DONE) bench->fail("first read after the host reset answered " + std::to_string(status));
      *scratch = value;
    };
    bench->host.push_back(access);
  });
  plan.wait(rows * 135.0 / 2 + 3000);
  plan.checks.push_back([scratch](Bench& b, std::string& why) {
    if (b.reset_count[D_HOST] < 2) why = "the host domain was never reset";
    else if (*scratch != 0x5A5A1234) why = "scratch register reads " + std::to_string(*scratch) + " after the host reset";
    return why.empty();
  });
}

// The commands wait until the tables are loaded again after a core reset and the links are up.
static std::function<bool()> reload_barrier(Bench& b) {
  auto ready = std::make_shared<bool>(false);
  return [ready, &b] {
    if (b.switch_at >= 0 || b.in_reset[D_CORE]) return false;
    // the slices refuse flow commands until their clearing walk ends
    if (!*ready && b.host_idle()) {
      *ready = true;
      b.phase_start = now_ns();
      b.wait_tables([&b] {
        b.configure_tables(true);
        b.read(REG_ID, [&b](uint32_t) {
          b.phase_start = now_ns();
          b.wait_links([&b] { b.link_status_ok = true; });
        });
      });
    }
    return b.link_status_ok;
  };
}

static void reset_core(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  reset_setup(plan);
  std::map<unsigned, unsigned> seq;
  unsigned rows = full ? 600 : 160;
  reset_traffic(plan, rows, seq, random);
  plan.wait(rows * 135.0 / 2);
  plan.reset(D_CORE);
  auto identity = std::make_shared<uint32_t>(0);
  plan.wait(500);
  // after the reset the tables are loaded again and the traffic starts over
  plan.call([identity, &plan] {
    Bench& b = *bench;
    Access access;
    access.op = 2;
    access.addr = REG_ID;
    access.after_reset = D_CORE;
    access.after_count = b.reset_count[D_CORE] + (b.in_reset[D_CORE] ? 0 : 1);
    access.done = [identity](uint32_t value, int) { *identity = value; };
    b.host.push_back(access);
    b.barrier = reload_barrier(b);
  });
  plan.wait(1000);
  plan.segment = 1;
  for (auto& [flow, next] : seq) next = 0;
  reset_traffic(plan, rows, seq, random);
  plan.wait(rows * 135.0 + 3000);
  plan.checks.push_back([identity](Bench& b, std::string& why) {
    if (b.reset_count[D_CORE] < 2) why = "the core was never reset";
    else if (*identity != 0x43525452) why = "the first read after the core reset returned " + std::to_string(*identity);
    else if (b.old_checkers.empty()) why = "no traffic segment before the reset";
    return why.empty();
  });
}

// PER-FLOW ERROR COUNTS
// Every late or duplicate completion of a burst carries the same number and data, so their
// error events are alike and the order in which the slice takes them does not matter.
static void count_timing(Plan& plan) {
  plan.tick_cycles = 900;
  plan.gap_timeout = 31;
}

static void late_burst(Plan& plan, unsigned flow, unsigned count) {
  for (unsigned n = 0; n < count; ++n) plan.arrive(n % 5, flow, 500, 0x01, 0x5A5A);
}

// A flow that expects 1000 on a queue of its own, and its first late completions
static void count_flow(Plan& plan, unsigned flow, unsigned queue, unsigned lates) {
  count_timing(plan);
  plan.queue(queue, 256, 0, 4096);
  plan.preset_flow(flow, queue, 0x1F, 1000);
  late_burst(plan, flow, lates);
}

// An access at a quiet point, answered with the model's count. want < 0 takes any count.
static void count_expect(Plan& plan, unsigned kind, unsigned tag, int want) {
  plan.call([kind, tag, want] {
    Bench& b = *bench;
    b.model_to_now();
    unsigned model = b.model->count_read(tag, kind == COUNT_READ_CLEAR);
    std::string name = "count access kind " + std::to_string(kind) + " of flow " + std::to_string(tag);
    if (want >= 0 && model != unsigned(want))
      b.fail(name + ": model count " + std::to_string(model) + ", the test expects " + std::to_string(want));
    b.count_access(kind, tag, [name, model](uint32_t value) {
      if (value != (COUNT_VALID | model))
        bench->fail(name + ": FLOW_ERRORS " + std::to_string(value) + ", model " + std::to_string(model));
    });
  });
}

// A read and clear that meets the flow's errors. The model takes the router's answer out.
static void count_clear_inside(Plan& plan, unsigned tag, std::shared_ptr<std::vector<uint32_t>> answers) {
  plan.call([tag, answers] {
    bench->count_access(COUNT_READ_CLEAR, tag, [tag, answers](uint32_t value) {
      Bench& b = *bench;
      b.model_to_now();
      answers->push_back(value);
      b.model->count_taken(tag, value & 0x1FF);
    });
  });
}

// The clears' answers and the count left at the end add up to the errors sent. Each clear and
// the rest must be nonzero, or the clears did not fall inside the burst.
static std::function<bool(Bench&, std::string&)> counts_conserved(unsigned tag, unsigned sent, unsigned clears,
                                                                  std::shared_ptr<std::vector<uint32_t>> answers) {
  return [tag, sent, clears, answers](Bench& b, std::string& why) {
    int rest = b.count_ram(tag);
    unsigned taken = 0;
    for (uint32_t value : *answers) {
      unsigned count = value & 0x1FF;
      taken += count;
      if (!(value & COUNT_VALID)) why = "a read and clear of flow " + std::to_string(tag) + " came back without bit 31";
      else if (count == 0 || count > sent) why = "a read and clear of flow " + std::to_string(tag) + " returned " +
                                                  std::to_string(count) + " of " + std::to_string(sent) + " errors";
    }
    b.figures["count_cleared"] = taken;
    b.figures["count_left"] = rest;
    if (!why.empty()) return false;
    if (answers->size() != clears) why = std::to_string(answers->size()) + " of " + std::to_string(clears) + " clears answered";
    else if (rest <= 0 || unsigned(rest) > sent) why = "the count left at the end is " + std::to_string(rest);
    else if (taken + unsigned(rest) != sent)
      why = "clears returned " + std::to_string(taken) + " and " + std::to_string(rest) + " are left, against " +
            std::to_string(sent) + " errors sent";
    return why.empty();
  };
}

// One flow takes 600 late completions. The count stops at 511, a read and clear returns 511,
// and the count then starts again from zero.
static void counter_saturate(Plan& plan, bool) {
  const unsigned flow = 2000;
  count_flow(plan, flow, 500, 600);
  plan.wait(frames_ns(120) + 3000);
  count_expect(plan, COUNT_READ, flow, 511);
  plan.wait(4000);
  count_expect(plan, COUNT_READ_CLEAR, flow, 511);
  plan.wait(4000);
  count_expect(plan, COUNT_READ, flow, 0);
  plan.wait(4000);
  late_burst(plan, flow, 7);
  plan.wait(3000);
  count_expect(plan, COUNT_READ, flow, 7);
  plan.wait(4000);

  // any other flow command clears FLOW_ERRORS when it starts
  plan.call([flow] {
    bench->flow_op(0, flow, 0, 0, 0, nullptr);
    bench->read(REG_FLOW_ERRORS, [](uint32_t value) {
      if (value) bench->fail("FLOW_ERRORS reads " + std::to_string(value) + " after a flow read");
    });
  });
  plan.wait(4000);
}

// A read and clear issued 2 us into 400 late completions of one flow on all five engines.
static void counter_clear_burst(Plan& plan, bool) {
  const unsigned flow = 2002, sent = 400;
  count_flow(plan, flow, 501, sent);
  auto answers = std::make_shared<std::vector<uint32_t>>();
  plan.wait(2000);
  count_clear_inside(plan, flow, answers);
  plan.wait(frames_ns(sent / 5) + 3000);
  count_expect(plan, COUNT_READ, flow, -1);
  plan.wait(4000);
  plan.checks.push_back(counts_conserved(flow, sent, 1, answers));
}

// The hot flow parks 1 to 5 and then gets 1,000 duplicates of 3, all five engines back to
// back with the links in phase, so that the slice takes them in runs of consecutive cycles.
// Three reads and clears fall inside the burst, and number 0 ends it.
static void r19_hot_duplicates(Plan& plan, bool) {
  count_timing(plan);
  plan.aligned_links = true;
  const unsigned flow = 2004, sent = 1000;
  plan.queue(502, 256, 0, 4096);
  plan.preset_flow(flow, 502, 0x1F, 0);
  plan.call([flow] { bench->watched_counts.insert(flow); });
  for (unsigned n = 1; n <= 5; ++n) plan.arrive(0, flow, n, 0x01, n);
  plan.wait(3000);
  double start = plan.now;
  for (unsigned n = 0; n < sent; ++n) plan.arrive(n % 5, flow, 3, 0x01, 3);
  auto answers = std::make_shared<std::vector<uint32_t>>();
  for (unsigned k = 1; k <= 3; ++k) {
    plan.now = start + 4000.0 * k;
    count_clear_inside(plan, flow, answers);
  }
  plan.now = start + frames_ns(sent / 5) + 3000;
  plan.arrive(0, flow, 0, 0x01, 0);
  plan.wait(3000);
  count_expect(plan, COUNT_READ, flow, -1);
  plan.wait(4000);
  for (unsigned n = 0; n <= 5; ++n) plan.expect(502, flow, n, 0x01);
  plan.checks.push_back(counts_conserved(flow, sent, 3, answers));

  // error rate at the slice, in core cycles
  plan.checks.push_back([flow, sent](Bench& b, std::string& why) {
    const std::vector<uint64_t>& cycles = b.error_cycles[flow];
    if (cycles.size() != sent) {
      why = std::to_string(cycles.size()) + " errors of flow " + std::to_string(flow) + " reached the counts, not " +
            std::to_string(sent);
      return false;
    }
    uint64_t run = 1, longest = 1, runs_of_three = 0;
    std::array<uint64_t, 4> spacing{};
    for (size_t i = 1; i < cycles.size(); ++i) {
      uint64_t gap = cycles[i] - cycles[i - 1];
      if (gap < spacing.size()) ++spacing[gap];
      run = gap == 1 ? run + 1 : 1;
      if (run == 3) ++runs_of_three;
      longest = std::max(longest, run);
    }
    // the clears' distances to the nearest error of the flow in the counter pipeline
    double nearest = 1e9;
    for (uint64_t clear : b.clear_cycles[flow]) {
      auto after = std::lower_bound(cycles.begin(), cycles.end(), clear);
      if (after != cycles.end()) nearest = std::min(nearest, double(*after - clear));
      if (after != cycles.begin()) nearest = std::min(nearest, double(clear - *(after - 1)));
    }
    b.figures["r19_clear_to_nearest_error_cycles"] = nearest;
    double span = double(cycles.back() - cycles.front() + 1);
    b.figures["r19_errors_per_cycle"] = double(cycles.size()) / span;
    b.figures["r19_span_cycles"] = span;
    b.figures["r19_longest_run_cycles"] = double(longest);
    b.figures["r19_runs_of_three"] = double(runs_of_three);
    b.figures["r19_spacing_1"] = double(spacing[1]);
    b.figures["r19_spacing_2"] = double(spacing[2]);
    b.figures["r19_spacing_3"] = double(spacing[3]);
    if (longest < 3) why = "no three errors of the hot flow in consecutive cycles";
    return why.empty();
  });
}

// Flow 2006 counts five late completions and the core is reset. A read and clear of it goes out
// in the first SCK cycle after the reset ends, then a read of flow 2007 in the other slice.
// Both come during the clearing walk, so the register bus answers them with a zero count.
// After the walk flow 2006 counts again from zero.
static void counter_after_reset(Plan& plan, bool) {
  const unsigned flow = 2006;
  count_flow(plan, flow, 503, 5);
  plan.preset_flow(flow + 1, 503, 0x1F, 1000);
  late_burst(plan, flow + 1, 3);
  plan.wait(3000);
  count_expect(plan, COUNT_READ, flow, 5);
  count_expect(plan, COUNT_READ, flow + 1, 3);
  plan.wait(5000);
  plan.reset(D_CORE);
  plan.wait(500);

  struct Seen {
    int command = -1;
    uint32_t errors = 0, status = 0;
    double at = -1;
  };
  auto seen = std::make_shared<std::array<Seen, 2>>();
  plan.call([flow, seen] {
    Bench& b = *bench;
    for (unsigned i = 0; i < 2; ++i) {
      Access command;
      command.op = 1;
      command.addr = REG_FLOW_CMD;
      command.wdata = (i == 0 ? COUNT_READ_CLEAR : COUNT_READ) << 16 | (flow + i);
      if (i == 0) {
        command.after_reset = D_CORE;
        command.after_count = b.reset_count[D_CORE] + (b.in_reset[D_CORE] ? 0 : 1);
      }
      command.done = [seen, i](uint32_t, int status) {
        (*seen)[i].command = status;
        (*seen)[i].at = now_ns() - bench->reset_end[D_CORE];
      };
      b.host.push_back(command);
      b.read(REG_FLOW_ERRORS, [seen, i](uint32_t value) { (*seen)[i].errors = value; });
      b.read(REG_FLOW_STATUS, [seen, i](uint32_t value) { (*seen)[i].status = value; });
    }
    b.barrier = reload_barrier(b);
  });
  plan.wait(1000);
  plan.segment = 1;
  late_burst(plan, flow, 4);
  plan.wait(3000);
  count_expect(plan, COUNT_READ, flow, 4);
  count_expect(plan, COUNT_READ, flow + 1, 0);
  plan.wait(4000);
  plan.checks.push_back([seen](Bench& b, std::string& why) {
    const double walk_ns = 8192 / 0.09;
    for (unsigned i = 0; i < 2; ++i) {
      const Seen& access = (*seen)[i];
      std::string name = std::string(i == 0 ? "read and clear" : "read") + " after the core reset";
      if (access.command != QSPI_DONE) why = name + ": FLOW_CMD answered " + std::to_string(access.command);
      else if (access.errors != COUNT_VALID) why = name + ": FLOW_ERRORS " + std::to_string(access.errors);
      else if (access.status & 0x07) why = name + ": FLOW_STATUS " + std::to_string(access.status & 0xFF);
      else if (access.at < 0 || access.at > walk_ns) why = name + " ended " + std::to_string(access.at) + " ns after the reset";
      if (!why.empty()) return false;
    }
    b.figures["count_access_after_reset_ns"] = (*seen)[0].at;
    if (b.reset_count[D_CORE] < 2) why = "the core was never reset";
    return why.empty();
  });
}

// REPLAY PRIORITY
// Expected order of one group's replays, replayed in pop order: at each pop the level must be
// the first level among the queues whose credit reached the scheduler credit_delay cycles
// before and that still have backlog. A pop of a lower level is allowed for up to lag pops
// after the expected level changed, the picker's lag at a switch. Within a level, while two
// queues can replay, one queue pops at most burst + lag times in a row.
struct ReplayOrder {
  std::map<unsigned, unsigned> level;
  unsigned backlog = 0;
  uint64_t credit_delay = 12;
  unsigned lag = 8, burst = 4;
  bool inverted = false;   // the planted fault: levels expected the wrong way round
};

static bool replay_order_kept(Bench& b, const ReplayOrder& order, unsigned group, const std::vector<unsigned>& pins,
                              std::string& why) {
  std::map<unsigned, uint64_t> credited;
  std::map<unsigned, unsigned> remaining;
  std::vector<std::pair<unsigned, uint64_t>> pops;
  for (const Bench::Replay& record : b.replays[group]) {
    if (record.pop) pops.push_back({record.queue, record.cycle});
    else if (record.count && !credited.count(record.queue)) credited[record.queue] = record.cycle;
  }
  auto level = [&](unsigned queue) { return order.inverted ? 3 - order.level.at(queue) : order.level.at(queue); };
  std::string name = "group " + std::to_string(group) + " replay order: ";
  unsigned wanted = 0;
  for (auto& [queue, value] : order.level)
    if (queue % 3 == group) remaining[queue] = order.backlog, wanted += order.backlog;
  std::vector<unsigned> popped;
  for (auto& [queue, cycle] : pops) popped.push_back(queue);
  if (pops.size() != wanted || pins != popped) {
    why = name + std::to_string(pops.size()) + " pops and " + std::to_string(pins.size()) + " replays at the pins of " +
          std::to_string(wanted) + ", or not in the same order";
    return false;
  }

  int expected_before = -1;
  unsigned since_change = 0, switches = 0, late_pops = 0, longest = 0;
  std::map<unsigned, std::pair<unsigned, unsigned>> runs;  // level -> queue, run length
  for (size_t i = 0; i < pops.size(); ++i) {
    auto [queue, cycle] = pops[i];
    if (!credited.count(queue) || credited[queue] > cycle) {
      why = name + "queue " + std::to_string(queue) + " popped before its credit arrived";
      return false;
    }
    int expected = -1;
    unsigned ready = 0;
    for (auto& [other, left] : remaining)
      if (left && credited.count(other) && credited[other] + order.credit_delay <= cycle) {
        if (expected < 0 || int(level(other)) < expected) expected = int(level(other)), ready = 0;
        ready += int(level(other)) == expected;
      }
    if (expected != expected_before) since_change = 0, ++switches, expected_before = expected;
    int actual = int(level(queue));
    if (expected >= 0 && actual > expected) {
      ++late_pops;
      if (since_change >= order.lag) {
        why = name + "pop " + std::to_string(i) + " of queue " + std::to_string(queue) + " at level " +
              std::to_string(actual) + " while level " + std::to_string(expected) + " could replay for " +
              std::to_string(since_change) + " pops";
        return false;
      }
    }
    auto& run = runs[unsigned(actual)];
    run = run.first == queue ? std::make_pair(queue, run.second + 1) : std::make_pair(queue, 1u);
    if (actual == expected && ready >= 2) {
      longest = std::max(longest, run.second);
      if (run.second > order.burst + order.lag) {
        why = name + "queue " + std::to_string(queue) + " popped " + std::to_string(run.second) +
              " times in a row while another queue of level " + std::to_string(actual) + " could replay";
        return false;
      }
    }
    ++since_change;
    --remaining[queue];
  }
  std::string prefix = "group" + std::to_string(group) + "_";
  b.figures[prefix + "replay_pops"] = double(pops.size());
  b.figures[prefix + "expected_level_changes"] = double(switches);
  b.figures[prefix + "pops_of_a_lower_level_in_lag"] = double(late_pops);
  b.figures[prefix + "longest_run_within_level"] = double(longest);
  return true;
}

// Eight queues of group 0, two a level, and four of group 1, one a level, are held by the DPU
// while one flow each sends 80 events into the credit and 64 more into the spill pool. All
// twelve are then released at once. The DPU returns each queue's whole credit in one message,
// queue by queue in ascending number, so group 0 gets the credit of level 3 first and of level 0
// last, and group 1 the other way round.
static void priority_four_levels(Plan& plan, bool) {
  const unsigned limit = 80;
  auto order = std::make_shared<ReplayOrder>();
  order->backlog = 64;
  for (unsigned i = 0; i < 8; ++i) order->level[702 + 3 * i] = 3 - i / 2;
  for (unsigned i = 0; i < 4; ++i) order->level[703 + 3 * i] = i;
  std::vector<unsigned> tags;
  for (auto& [queue, level] : order->level) {
    unsigned tag = 3000 + unsigned(tags.size());
    plan.queue(queue, limit, level, 4096);
    plan.preset_flow(tag, queue, 1u << (tags.size() % 5), 0);
    tags.push_back(tag);
    plan.hold(queue);
  }
  plan.call([order] {
    for (auto& [queue, level] : order->level) bench->replay_queues.insert(queue);
    order->inverted = bench->plant == "priority_order";
  });
  for (unsigned n = 0; n < limit + order->backlog; ++n)
    for (size_t k = 0; k < tags.size(); ++k) plan.arrive(unsigned(k % 5), tags[k], n, 0x01, n);
  plan.wait(frames_ns(3 * (limit + order->backlog)) + 3000);

  // replays at the pins are every event of a queue after its first limit events
  auto pins = std::make_shared<std::array<std::vector<unsigned>, 2>>();
  plan.watchers.push_back([order, pins, limit](const ref::Event& event, double) {
    static std::map<unsigned, unsigned> seen;
    if (order->level.count(event.queue) && ++seen[event.queue] > limit) (*pins)[event.queue % 3].push_back(event.queue);
  });
  for (auto& [queue, level] : order->level) plan.unhold(queue);
  plan.wait(15000);
  plan.checks.push_back([order, pins](Bench& b, std::string& why) {
    return replay_order_kept(b, *order, 0, (*pins)[0], why) && replay_order_kept(b, *order, 1, (*pins)[1], why);
  });
}

// REGISTRY
using Builder = void (*)(Plan&, bool);
static const std::vector<std::pair<const char*, Builder>> tests = {
    {"smoke_in_order", smoke_in_order},
    {"spread_early", spread_early},
    {"hot_flow_early", hot_flow_early},
    {"r1_bypass", r1_bypass},
    {"r2_run_vs_arrival", r2_run_vs_arrival},
    {"r4_far_early", r4_far_early},
    {"r5_engine_down_share", r5_engine_down_share},
    {"pause_waiting_bound", pause_waiting_bound},
    {"pause_parked", pause_parked},
    {"lost_credit_refresh", lost_credit_refresh},
    {"engine_down_late_waiter", engine_down_late_waiter},
    {"crc_error", crc_error},
    {"loss_of_clock_rejoin", loss_of_clock_rejoin},
    {"queue_held_full", queue_held_full},
    {"hot_queue_recovery", hot_queue_recovery},
    {"r8_close_reopen", r8_close_reopen},
    {"queue_held_full_retry", queue_held_full_retry},
    {"r10_window_probe", r10_window_probe},
    {"r10_long_loss", r10_long_loss},
    {"r11_long_run", r11_long_run},
    {"r12_group_replay", r12_group_replay},
    {"r13_engine_fail_replay", r13_engine_fail_replay},
    {"close_marker_overflow", close_marker_overflow},
    {"smoke_sram", smoke_sram},
    {"sram_third", sram_third},
    {"reset_eng2", reset_eng2},
    {"reset_tx", reset_tx},
    {"reset_sram", reset_sram},
    {"reset_credit1", reset_credit1},
    {"reset_host", reset_host},
    {"reset_core", reset_core},
    // per-flow error counts and four replay priorities
    {"counter_saturate", counter_saturate},
    {"counter_clear_burst", counter_clear_burst},
    {"r19_hot_duplicates", r19_hot_duplicates},
    {"counter_after_reset", counter_after_reset},
    {"priority_four_levels", priority_four_levels},
};

bool build_plan(const std::string& name, bool full, Plan& plan, std::string& error) {
  for (auto& [test, builder] : tests)
    if (name == test) {
      plan.name = name;
      builder(plan, full);
      return true;
    }
  error = "no test named '" + name + "'";
  return false;
}

void list_tests() {
  for (auto& [test, builder] : tests) std::printf("%s\n", test);
}

}  // namespace tb
