#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>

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
    // deliveries are counted over the offered window moved by the median latency
    double shift = b.figures.count("latency_median_ns") ? b.figures["latency_median_ns"] : 600;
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
    for (const Bench::Latency& sample : b.latencies)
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
    auto ready = std::make_shared<bool>(false);
    b.barrier = [ready, &b] {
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
    {"reset_eng2", reset_eng2},
    {"reset_tx", reset_tx},
    {"reset_sram", reset_sram},
    {"reset_credit1", reset_credit1},
    {"reset_host", reset_host},
    {"reset_core", reset_core},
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
