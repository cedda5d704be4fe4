#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>
#include <string>

#include "bench.h"

namespace tb {

std::function<bool()> reload_barrier(Bench& b);

namespace reg {
enum : uint32_t {
  VERSION = 0x001,
  LINK_TEST = 0x052,
  LANE = 0x060,
  LANE_ERRORS = 0x080,
  MAINT_CTRL = 0x0A0,
  MAINT_STATUS = 0x0A1,
  MAINT_QUIET = 0x0A2,
  EVL_TEST = 0x0A3,
  LINE_RAW = 0x0A4,
  LINE_FORCE = 0x0A5,
  BUILD_COMMIT = 0x0F0,
  BUILD_FLAGS = 0x0F5,
};
}

constexpr uint32_t FORCE = 1u << 31;
constexpr unsigned MAINT_EMPTY = 3;

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// HOST STEPS
using Values = std::map<uint32_t, uint32_t>;

static void read_into(Plan& plan, const std::vector<uint32_t>& addresses, std::shared_ptr<Values> values) {
  plan.call([addresses, values] {
    for (uint32_t addr : addresses) bench->read(addr, [values, addr](uint32_t value) { (*values)[addr] = value; });
  });
}

// A write whose verdict must be refused (or done when refused is false).
static void write_expect(Plan& plan, uint32_t addr, uint32_t value, bool refused, const std::string& what) {
  plan.call([addr, value, refused, what] {
    bench->write(addr, value, [refused, what, addr, value](int status) {
      if ((status == QSPI_REFUSED) != refused)
        bench->fail(what + ": write of " + hex(value) + " to " + hex(addr) + " answered " + std::to_string(status) +
                    (refused ? ", not refused" : ""));
    });
  });
}

// Holds the plan until a read of addr gives a value that until accepts, reading back to back.
// The plan time and value of that read are kept.
struct Seen {
  double at = -1;
  uint32_t value = 0;
};

static std::shared_ptr<Seen> wait_for(Plan& plan, uint32_t addr, std::function<bool(uint32_t)> until, double limit,
                                      const std::string& what) {
  auto seen = std::make_shared<Seen>();
  plan.call([=] {
    Bench& b = *bench;
    auto busy = std::make_shared<bool>(false);
    double start = now_ns();
    b.barrier = [&b, busy, seen, start, addr, until, limit, what] {
      if (seen->at >= 0) return true;
      if (now_ns() - start > limit) {
        b.fail(what + " not seen within " + std::to_string(int(limit / 1000)) + " us");
        return true;
      }
      if (!*busy) {
        *busy = true;
        b.read(addr, [&b, busy, seen, until](uint32_t value) {
          *busy = false;
          if (until(value)) seen->at = b.plan_time(), seen->value = value;
        });
      }
      return false;
    };
  });
  return seen;
}

// Holds the plan until the bench's condition holds.
void wait_bench(Plan& plan, std::function<bool(Bench&)> until, double limit, const std::string& what) {
  plan.call([=] {
    Bench& b = *bench;
    double start = now_ns();
    b.barrier = [&b, start, until, limit, what] {
      if (until(b)) return true;
      if (now_ns() - start > limit) {
        b.fail(what + " not seen within " + std::to_string(int(limit / 1000)) + " us");
        return true;
      }
      return false;
    };
  });
}

static void wait_links(Plan& plan, unsigned mask) {
  wait_for(plan, REG_STATUS, [mask](uint32_t value) { return (value & mask) == mask; }, 250000,
           "engine links " + hex(mask) + " up");
}

// MAINTENANCE
// MAINT_QUIET is cut to 10 us, so pausing ends soon after the traffic.
static void maintenance_setup(Plan& plan) { plan.registers.push_back({reg::MAINT_QUIET, 900}); }

static std::shared_ptr<Seen> enter_maintenance(Plan& plan) {
  plan.call([] { bench->write(reg::MAINT_CTRL, 1); });
  return wait_for(plan, reg::MAINT_STATUS, [](uint32_t value) { return (value & 7) == MAINT_EMPTY; }, 200000,
                  "maintenance state empty");
}

static void leave_maintenance(Plan& plan) {
  plan.call([] { bench->write(reg::MAINT_CTRL, 0); });
  wait_for(plan, reg::MAINT_STATUS, [](uint32_t value) { return (value & 7) == 0; }, 2000000,
           "service state after maintenance");
}

// In the empty state every condition of the output path holds and nothing is held.
static bool empty_status(const Seen& seen, std::string& why) {
  if (seen.at < 0) why = "the router never reached the empty state";
  else if ((seen.value & 0x78) != 0x78 || seen.value >> 12)
    why = "MAINT_STATUS reads " + hex(seen.value) + " in the empty state";
  return why.empty();
}

// TRAFFIC
// In-order flows, one engine each, two flows an engine on queues of every group.
struct Lanes {
  std::array<std::vector<unsigned>, ENGINES> flows;
  std::map<unsigned, unsigned> next;
};

static Lanes in_order_flows(Plan& plan, unsigned first_tag, unsigned first_queue) {
  Lanes lanes;
  for (unsigned q = 0; q < 6; ++q) plan.queue(first_queue + q, 64, q % 3, 1024);
  for (unsigned i = 0; i < 2 * ENGINES; ++i) {
    unsigned engine = i % ENGINES;
    plan.preset_flow(first_tag + i, first_queue + i % 6, 1u << engine, 0);
    lanes.flows[engine].push_back(first_tag + i);
  }
  return lanes;
}

// One completion every spacing ns on each engine of mask for length ns, plan time unchanged.
static void traffic(Plan& plan, Lanes& lanes, unsigned mask, double length, double spacing = 180) {
  double start = plan.now;
  for (unsigned row = 0; row * spacing < length; ++row) {
    plan.now = start + row * spacing;
    for (unsigned engine = 0; engine < ENGINES; ++engine) {
      if (!(mask >> engine & 1)) continue;
      unsigned tag = lanes.flows[engine][row % lanes.flows[engine].size()];
      unsigned number = lanes.next[tag]++;
      plan.arrive(engine, tag, number & 0xFFFF, 0x01, (number * 3 + tag) & 0xFFFF);
    }
  }
  plan.now = start;
}

// RESETS
// A reset through DOMAIN_RESET that the model does not see, for a link that the model already
// has down. The bench's own reset command tells the model of every other case.
static void reset_quietly(Plan& plan, unsigned domain) {
  plan.call([domain] {
    Access access;
    access.op = 1;
    access.addr = REG_DOMAIN_RESET;
    access.wdata = 1u << domain;
    bench->host.push_back(access);
  });
}

// A read that goes out in the first SCK cycle after the next reset of the domain ends.
struct Answer {
  int status = -1;
  uint32_t value = 0;
  double at = -1;   // plan time of the answer
};

static std::shared_ptr<Answer> first_read_after(Plan& plan, unsigned domain, uint32_t addr) {
  auto answer = std::make_shared<Answer>();
  plan.call([answer, domain, addr] {
    Bench& b = *bench;
    Access access;
    access.op = 2;
    access.addr = addr;
    access.after_reset = int(domain);
    access.after_count = b.reset_count[domain] + (b.in_reset[domain] ? 0 : 1);
    access.done = [answer](uint32_t value, int status) {
      answer->status = status;
      answer->value = value;
      answer->at = bench->plan_time();
    };
    b.host.push_back(access);
  });
  return answer;
}

static bool answered(const Answer& answer, const std::string& what, uint32_t mask, uint32_t want, std::string& why) {
  if (answer.status < 0) why = "the first access after the " + what + " was not answered";
  else if (answer.status != QSPI_DONE)
    why = "the first access after the " + what + " answered " + std::to_string(answer.status);
  else if ((answer.value & mask) != want)
    why = "the first access after the " + what + " read " + hex(answer.value) + ", not " + hex(want);
  return why.empty();
}

// Core reset with the tables loaded again and every link up before the plan goes on. Traffic
// after it belongs to the next segment.
static std::shared_ptr<Answer> core_reset(Plan& plan, uint32_t first_addr) {
  plan.reset(D_CORE);
  plan.wait(500);
  auto answer = first_read_after(plan, D_CORE, first_addr);
  plan.call([] { bench->barrier = reload_barrier(*bench); });
  plan.wait(1000);
  plan.segment = 1;
  return answer;
}

// EYE SCAN
// Link k of the eye scan runs at the clock delay N and lane skews below, and its clock at a
// duty cycle of 46/54, so each failing band between two eyes is eight taps wide. +full sweeps
// every tap, one step for all four lanes at a time.
constexpr double TAP_PS = 25;         // DELAYF model of sim/ecp5
constexpr double SETUP_PS = 305;      // IDDRX1F model of sim/ecp5
constexpr double HOLD_PS = 197;
constexpr double BIT_PS = 2500;
constexpr double GUARD_PS = 8;        // drift and rounding of the bench's half periods
constexpr int TAPS = 128;

struct EyeTiming {
  int clock_ps = 1100;
  std::array<int, 4> lane_ps{};
  double duty = 0.46;
};

// Expected result of each tap: 1 passes, 0 fails, -1 too close to an edge to say. The sample
// of a DDR edge is clean while data is stable from SETUP before the edge to HOLD after it, and
// the shorter half period bounds it, so the eyes are [2500 j - m/2 + HOLD, 2500 j + m/2 - SETUP]
// in the lane's data delay against its clock, with m the shorter half period.
static std::array<int, TAPS> predict(const EyeTiming& timing, int lane, int shift_taps) {
  std::array<int, TAPS> result{};
  double half = std::min(timing.duty, 1 - timing.duty) * 2 * BIT_PS / 2;
  for (int tap = 0; tap < TAPS; ++tap) {
    double skew = timing.lane_ps[lane] - timing.clock_ps + (tap + shift_taps) * TAP_PS;
    double eye = std::round(skew / BIT_PS) * BIT_PS;
    double inside = std::min(skew - (eye - half + HOLD_PS), (eye + half - SETUP_PS) - skew);
    result[tap] = inside > GUARD_PS ? 1 : inside < -GUARD_PS ? 0 : -1;
  }
  return result;
}

// First tap and length of the longest run of passing taps.
static std::pair<int, int> longest_run(const std::array<int, TAPS>& taps) {
  std::pair<int, int> best{-1, 0};
  for (int tap = 0; tap < TAPS;) {
    int end = tap;
    while (end < TAPS && taps[end] == 1) ++end;
    if (end - tap > best.second) best = {tap, end - tap};
    tap = std::max(end, tap + 1);
  }
  return best;
}

// Taps of a coarse scan for one lane: the centre of its longest passing run, then the last
// passing and first failing tap at each edge of the predicted windows.
static std::vector<int> coarse_taps(const std::array<int, TAPS>& expected) {
  auto [start, length] = longest_run(expected);
  std::vector<int> taps = {start + length / 2};
  for (int tap = 0; tap + 1 < TAPS && taps.size() < 5; ++tap) {
    int next = tap + 1;
    while (next < TAPS && expected[next] == -1) ++next;
    if (next >= TAPS || expected[tap] == -1 || expected[tap] == expected[next]) continue;
    int inside = expected[tap] == 1 ? tap : next, outside = expected[tap] == 1 ? next : tap;
    taps.push_back(inside);
    taps.push_back(outside);
  }
  return taps;
}

struct ScanStep {
  std::array<int, 4> taps{};
  double dwell = 0;
  std::array<uint32_t, 4> read{};   // LANE_ERRORS at the end of the dwell
  double written = -1, cleared = -1, reading = -1;
  bool errors_injected = false;
};

struct Scan {
  unsigned link = 2;
  EyeTiming timing;
  std::array<std::array<int, TAPS>, 4> expected{};
  std::vector<ScanStep> steps;
  int error_lane = 1;
  unsigned error_period = 1000;    // bits between flips, 2.5 us
};

// One step: the four taps written, bit 16 + k waited for, the dwell, the four counts read.
static void scan_step(Plan& plan, std::shared_ptr<Scan> scan, size_t index, Lanes& lanes, unsigned traffic_mask) {
  unsigned link = scan->link;
  plan.call([scan, index, link] {
    ScanStep& step = scan->steps[index];
    EngineLink& engine = bench->engines[link];
    // the eye_lane plant puts the errors on the next lane, where the check does not expect them
    int lane = bench->plant == "eye_lane" ? (scan->error_lane + 1) % 4 : scan->error_lane;
    engine.error_lane = step.errors_injected ? lane : -1;
    engine.error_period = step.errors_injected ? scan->error_period : 0;
    step.written = bench->plan_time();
    for (int lane = 0; lane < 4; ++lane) bench->write(reg::LANE + 4 * link + lane, unsigned(step.taps[lane]));
  });
  auto settled = wait_for(plan, reg::LINK_TEST, [link](uint32_t value) { return !(value >> (16 + link) & 1); }, 100000,
                          "LINK_TEST bit " + std::to_string(16 + link) + " clear after a tap write");
  plan.call([scan, index, settled] { scan->steps[index].cleared = settled->at; });
  traffic(plan, lanes, traffic_mask, scan->steps[index].dwell + 6000);
  plan.wait(scan->steps[index].dwell);
  plan.call([scan, index, link] {
    ScanStep& step = scan->steps[index];
    step.reading = bench->plan_time();
    for (int lane = 0; lane < 4; ++lane)
      bench->read(reg::LANE_ERRORS + 4 * link + lane, [scan, index, lane](uint32_t value) {
        scan->steps[index].read[lane] = value;
      });
  });
  plan.wait(6000);
}

// Flips counted by the checker, three mismatches each, lie between the write of the taps and the
// answer, and include every flip from the clear seen to 1 us before the read.
static bool injected_counted(Bench& b, const Scan& scan, const ScanStep& step, std::string& why) {
  const EngineLink& engine = b.engines[scan.link];
  unsigned least = 0, most = 0;
  for (double at : engine.flips) {
    double t = at - b.t0;
    if (t > step.cleared && t < step.reading - 1000) ++least;
    if (t > step.written && t < step.reading + 3000) ++most;
  }
  unsigned count = step.read[scan.error_lane] & 0xFFFF;
  b.figures["eye_injected_flips"] = most;
  b.figures["eye_injected_count"] = count;
  char text[200];
  if (count == 0 || count < 3 * least || count > 3 * most) {
    std::snprintf(text, sizeof text, "lane %d with bit errors injected counts %u, expected %u to %u (three a flip)",
                  scan.error_lane, count, 3 * least, 3 * most);
    why = text;
    return false;
  }
  for (int lane = 0; lane < 4; ++lane)
    if (lane != scan.error_lane && (step.read[lane] & 0xFFFF)) {
      std::snprintf(text, sizeof text, "lane %d counts %u errors while only lane %d had errors injected", lane,
                    step.read[lane] & 0xFFFF, scan.error_lane);
      why = text;
      return false;
    }
  return true;
}

// Every tap read against its prediction. A passing tap counts nothing and is in sync, a
// failing tap counts. The window found is the run of passing taps around the predicted centre.
static bool taps_match(Bench& b, const Scan& scan, std::string& why) {
  // the eye_window plant makes the bench expect every window four taps off
  auto expected = scan.expected;
  if (b.plant == "eye_window")
    for (int lane = 0; lane < 4; ++lane) expected[lane] = predict(scan.timing, lane, 4);
  unsigned checked = 0, mismatched = 0;
  std::string first;
  for (const ScanStep& step : scan.steps) {
    if (step.errors_injected) continue;
    for (int lane = 0; lane < 4; ++lane) {
      int tap = step.taps[lane], want = expected[lane][tap];
      uint32_t value = step.read[lane];
      bool passed = (value & 0xFFFF) == 0 && value >> 31;
      if (want < 0) continue;
      ++checked;
      if (passed == bool(want)) continue;
      if (!mismatched++) {
        char text[200];
        std::snprintf(text, sizeof text, "lane %d at tap %d reads %s (%u errors) where the skews give a %s tap", lane,
                      tap, value >> 31 ? "in sync" : "out of sync", value & 0xFFFF, want ? "passing" : "failing");
        first = text;
      }
    }
  }
  b.figures["eye_taps_checked"] = checked;
  b.figures["eye_taps_mismatched"] = mismatched;
  if (!checked) why = "no tap of the eye scan was checked";
  else if (mismatched) why = first + ", " + std::to_string(mismatched) + " of " + std::to_string(checked) + " taps";
  return why.empty();
}

// Windows found in a full sweep, as first and last passing tap of each lane's longest run.
static void window_figures(Bench& b, const Scan& scan) {
  if (scan.steps.size() <= TAPS) return;
  for (int lane = 0; lane < 4; ++lane) {
    std::array<int, TAPS> found;
    found.fill(-1);
    for (const ScanStep& step : scan.steps)
      if (!step.errors_injected)
        found[step.taps[lane]] = (step.read[lane] & 0xFFFF) == 0 && step.read[lane] >> 31;
    std::string key = "eye_lane" + std::to_string(lane);
    auto [start, length] = longest_run(found);
    auto [expected_start, expected_length] = longest_run(scan.expected[lane]);
    b.figures[key + "_found_first_tap"] = start;
    b.figures[key + "_found_taps"] = length;
    b.figures[key + "_expected_first_tap"] = expected_start;
    b.figures[key + "_expected_taps"] = expected_length;
  }
}

// Link k goes into test mode with 20 flows waiting on it and the other four links carrying
// in-order traffic. The model takes the link down at the write. Its flows must get their
// engine-down events within 50 us, the scan must find the windows of the lane skews, and a
// lane with injected bit errors must count them. Clearing LINK_TEST trains the link, and the
// waiting flows and the link's own flows then carry traffic through it again.
void link_eye_scan(Plan& plan, bool full) {
  auto scan = std::make_shared<Scan>();
  unsigned k = scan->link, others = 0x1F & ~(1u << k);
  std::mt19937 random(7);
  std::uniform_int_distribution<int> skew(0, 833);
  for (int lane = 0; lane < 4; ++lane) scan->timing.lane_ps[lane] = lane == 3 ? 1250 : skew(random);
  for (int lane = 0; lane < 4; ++lane) scan->expected[lane] = predict(scan->timing, lane, 0);
  plan.prepare = [scan, k](Bench& b) {
    b.engines[k].clock_delay_ps = scan->timing.clock_ps;
    b.engines[k].lane_delay_ps = scan->timing.lane_ps;
    b.engines[k].clock.duty = scan->timing.duty;
  };

  // gap ticks of 222 us keep the waiting flows from timing out through the test
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  plan.check_latency = true;
  Lanes lanes = in_order_flows(plan, 3000, 130);
  plan.queue(136, 64, 0, 1024);
  plan.queue(137, 64, 1, 1024);
  for (unsigned i = 0; i < 20; ++i) plan.preset_flow(3100 + i, 136 + i % 2, 1u << k | 1, 0);

  auto trained = std::make_shared<Values>();
  read_into(plan, {reg::LANE + 4 * k, reg::LANE + 4 * k + 1, reg::LANE + 4 * k + 2, reg::LANE + 4 * k + 3}, trained);
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(1000);
  for (unsigned i = 0; i < 20; ++i) plan.arrive(0, 3100 + i, 1, 0x01, 1);
  plan.wait(12000);

  // test mode
  auto requests = std::make_shared<uint64_t>(0);
  plan.call([k, requests] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_down(k);
    b.down_time[k] = now_ns();
    b.down_last_event[k] = 0;
    *requests = b.engines[k].requests;
    b.write(reg::LINK_TEST, 1u << k);
  });
  traffic(plan, lanes, others, 20000);
  auto answer = wait_for(plan, reg::LINK_TEST, [k](uint32_t value) { return (value >> (8 + k) & 1) != 0; }, 100000,
                           "LINK_TEST showing that engine " + std::to_string(k) + " answered the test request");
  auto during = std::make_shared<Values>();
  read_into(plan, {reg::LINK_TEST, REG_STATUS}, during);

  // scan steps
  if (full) {
    for (int tap = 0; tap < TAPS; ++tap) {
      ScanStep step;
      step.taps.fill(tap);
      step.dwell = 10000;
      scan->steps.push_back(step);
    }
  } else {
    std::array<std::vector<int>, 4> taps;
    size_t count = 0;
    for (int lane = 0; lane < 4; ++lane) {
      taps[lane] = coarse_taps(scan->expected[lane]);
      count = std::max(count, taps[lane].size());
    }
    for (size_t i = 0; i < count; ++i) {
      ScanStep step;
      for (int lane = 0; lane < 4; ++lane) step.taps[lane] = i < taps[lane].size() ? taps[lane][i] : taps[lane][0];
      step.dwell = 4000;
      scan->steps.push_back(step);
    }
  }
  ScanStep injected;
  for (int lane = 0; lane < 4; ++lane) injected.taps[lane] = coarse_taps(scan->expected[lane])[0];
  injected.dwell = 12000;
  injected.errors_injected = true;
  scan->steps.push_back(injected);
  for (size_t i = 0; i < scan->steps.size(); ++i) scan_step(plan, scan, i, lanes, others);

  // back to service
  auto rejoin = std::make_shared<double>(-1);
  auto trained_from = std::make_shared<uint64_t>(0);
  plan.call([k, rejoin, trained_from] {
    Bench& b = *bench;
    b.engines[k].error_period = 0;
    *trained_from = b.engines[k].requests - b.engines[k].test_requests;
    b.write(reg::LINK_TEST, 0);
    b.model_to_now();
    b.model->engine_up(k);
    *rejoin = b.plan_time();
  });
  traffic(plan, lanes, others, 20000);
  wait_links(plan, 0x1F);
  // the model takes the link as locked 100 us after the write
  wait_bench(plan, [rejoin](Bench& b) { return b.plan_time() > *rejoin + 102000; }, 200000, "the model's rejoin");
  auto after = std::make_shared<Values>();
  read_into(plan, {reg::LINK_TEST}, after);
  for (unsigned i = 0; i < 20; ++i) plan.arrive(k, 3100 + i, 0, 0x01, 0);
  traffic(plan, lanes, 0x1F, 10000);
  plan.wait(12000);

  for (unsigned i = 0; i < 20; ++i) {
    plan.expect(136 + i % 2, 3100 + i, 0, 0xF4);
    plan.expect(136 + i % 2, 3100 + i, 0, 0x01);
    plan.expect(136 + i % 2, 3100 + i, 1, 0x01);
  }
  plan.checks.push_back([=](Bench& b, std::string& why) {
    const EngineLink& engine = b.engines[k];
    std::string down = "engine" + std::to_string(k) + "_down_to_last_error_ns";
    b.figures["eye_steps"] = double(scan->steps.size());
    b.figures["eye_test_requests"] = double(engine.test_requests);
    b.figures["eye_prbs_symbols"] = double(engine.prbs_symbols);
    b.figures["link_test_during"] = (*during)[reg::LINK_TEST];
    window_figures(b, *scan);
    // the training's own window at reset, for comparison with the prediction
    for (uint32_t lane = 0; lane < 4; ++lane) {
      uint32_t value = (*trained)[reg::LANE + 4 * k + lane];
      b.figures["eye_lane" + std::to_string(lane) + "_trained_tap"] = value & 0x7F;
      b.figures["eye_lane" + std::to_string(lane) + "_trained_width"] = value >> 16 & 0x7F;
    }
    if (!b.figures.count(down) || b.figures[down] <= 0) why = "no engine-down event named engine " + std::to_string(k);
    else if (b.figures[down] > 50000) why = down + " is " + std::to_string(int(b.figures[down])) + ", above 50 us";
    else if (engine.test_requests == 0) why = "engine " + std::to_string(k) + " never got a test request of twelve pulses";
    else if (answer->at < 0) why = "LINK_TEST never showed the engine's answer";
    else if (((*during)[reg::LINK_TEST] & 0x1F) != 1u << k)
      why = "LINK_TEST reads " + hex((*during)[reg::LINK_TEST]) + " with link " + std::to_string(k) + " in test mode";
    else if ((*during)[REG_STATUS] >> k & 1) why = "STATUS shows link " + std::to_string(k) + " up in test mode";
    else if (engine.requests - engine.test_requests == *trained_from)
      why = "engine " + std::to_string(k) + " was not asked to train after LINK_TEST was cleared";
    else if (engine.prbs) why = "engine " + std::to_string(k) + " still sends PRBS after the link test";
    else if ((*after)[reg::LINK_TEST] & 0x1F001F) why = "LINK_TEST reads " + hex((*after)[reg::LINK_TEST]) + " after the test";
    if (!why.empty()) return false;
    return injected_counted(b, *scan, scan->steps.back(), why) && taps_match(b, *scan, why);
  });
}

// Writes that the link test refuses: a second link, a lane tap outside test mode or on a link
// not in test, and a link that ENGINE_ENABLE disables. None of them may change LINK_TEST.
void link_test_refused(Plan& plan, bool) {
  Lanes lanes = in_order_flows(plan, 3200, 140);
  traffic(plan, lanes, 0x1F, 5000);
  plan.wait(7000);

  write_expect(plan, reg::LANE + 4 * 1 + 0, 40, true, "lane tap outside test mode");
  plan.call([] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_down(1);
    b.write(reg::LINK_TEST, 1u << 1);
  });
  wait_for(plan, reg::LINK_TEST, [](uint32_t value) { return (value >> 9 & 1) != 0; }, 100000,
           "engine 1 answering the test request");
  // the refusal plant writes the present link's bit again, which must be accepted and fail the check
  plan.call([] {
    uint32_t value = bench->plant == "refusal" ? 1u << 1 : (1u << 1 | 1u << 3);
    bench->write(reg::LINK_TEST, value, [value](int status) {
      if (status != QSPI_REFUSED)
        bench->fail("a second link in test mode: write of " + hex(value) + " to LINK_TEST answered " +
                    std::to_string(status) + ", not refused");
    });
  });
  write_expect(plan, reg::LANE + 4 * 3 + 0, 40, true, "lane tap of a link not in test mode");
  write_expect(plan, reg::LANE + 4 * 1 + 2, 40, false, "lane tap of the link in test mode");
  auto second = std::make_shared<Values>();
  read_into(plan, {reg::LINK_TEST}, second);
  plan.call([] {
    Bench& b = *bench;
    b.write(reg::LINK_TEST, 0);
    b.model_to_now();
    b.model->engine_up(1);
  });
  plan.wait(3000);
  write_expect(plan, reg::LANE + 4 * 1 + 0, 40, true, "lane tap after the test");

  // a disabled link
  plan.call([] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_down(4);
    b.write(REG_ENGINE_ENABLE, 0x0F);
  });
  plan.wait(3000);
  write_expect(plan, reg::LINK_TEST, 1u << 4, true, "a disabled link in test mode");
  auto disabled = std::make_shared<Values>();
  read_into(plan, {reg::LINK_TEST}, disabled);
  plan.call([] {
    Bench& b = *bench;
    b.write(REG_ENGINE_ENABLE, 0x1F);
    b.model_to_now();
    b.model->engine_up(4);
  });
  auto back = std::make_shared<double>(0);
  plan.call([back] { *back = bench->plan_time(); });
  wait_links(plan, 0x1F);
  wait_bench(plan, [back](Bench& b) { return b.plan_time() > *back + 102000; }, 200000, "the model's rejoin");
  traffic(plan, lanes, 0x1F, 5000);
  plan.wait(7000);

  plan.checks.push_back([second, disabled](Bench& b, std::string& why) {
    b.figures["link_test_after_second"] = (*second)[reg::LINK_TEST];
    b.figures["link_test_after_disabled"] = (*disabled)[reg::LINK_TEST];
    if (((*second)[reg::LINK_TEST] & 0x1F) != 1u << 1)
      why = "LINK_TEST reads " + hex((*second)[reg::LINK_TEST]) + " after the refused writes, not link 1 alone";
    else if ((*disabled)[reg::LINK_TEST] & 0x1F)
      why = "LINK_TEST reads " + hex((*disabled)[reg::LINK_TEST]) + " after the write for a disabled link";
    else if (b.engines[1].test_requests != 1) why = "engine 1 got " + std::to_string(b.engines[1].test_requests) + " test requests";
    else if (b.engines[3].test_requests || b.engines[4].test_requests) why = "a refused link got a test request";
    return why.empty();
  });
}

// EVENT LINK PRBS
// PRBS results of one link over a part of the run, from the previous take.
struct LinkPrbs {
  uint64_t ignored = 0, ignored_nonzero = 0;
  bool taken = false, started = false;
  std::string anchor_name;
  double start_after = -1;
  int start_lanes = 0;
  std::array<LaneCheck, 4> lanes{};
};
using PrbsResults = std::map<std::string, std::array<LinkPrbs, LINKS>>;

// A link whose bit the write sets starts from its states in the window after the write leaves
// the bus. A link already under test keeps its sequence and its check. The others are
// ignored until the write is answered, by which time the core has taken it, and are then
// watched for the zeros they must send.
static void evl_start(Plan& plan, unsigned mask) {
  plan.call([mask] {
    unsigned fresh = 0;
    for (int link = 0; link < LINKS; ++link) {
      if (!(mask >> link & 1)) {
        bench->evl_mode(link, EventReceiver::IGNORED);
      } else if (bench->receivers[link].mode != EventReceiver::PRBS) {
        bench->evl_mode(link, EventReceiver::PRBS);
        fresh |= 1u << link;
      }
    }
    auto sent = [fresh] {
      for (int link = 0; link < LINKS; ++link)
        if (fresh >> link & 1 && !bench->receivers[link].started) bench->receivers[link].anchor = now_ns();
    };
    bench->write(reg::EVL_TEST, mask, [mask](int status) {
      if (status != QSPI_DONE) bench->fail("EVL_TEST write of " + hex(mask) + " answered " + std::to_string(status));
      for (int link = 0; link < LINKS; ++link)
        if (!(mask >> link & 1)) bench->evl_mode(link, EventReceiver::IGNORED);
    }, sent);
  });
}

static void evl_take(Plan& plan, std::shared_ptr<PrbsResults> results, const std::string& name) {
  plan.call([results, name] {
    for (int link = 0; link < LINKS; ++link) {
      EventReceiver& receiver = bench->receivers[link];
      LinkPrbs& result = (*results)[name][link];
      result.taken = receiver.mode == EventReceiver::PRBS;
      result.ignored = receiver.ignored;
      result.ignored_nonzero = receiver.ignored_nonzero;
      result.started = receiver.started;
      result.anchor_name = receiver.anchor_name;
      result.start_after = receiver.start_after;
      result.start_lanes = receiver.start_lanes;
      for (int lane = 0; lane < 4; ++lane) {
        LaneCheck& check = receiver.lanes[lane];
        result.lanes[lane] = check;
        check.checked = check.errors = 0;
        check.first_error = -1;
      }
    }
  });
}

// Every lane of every link under test started in the window after its anchor, and followed
// the sequence of its own state with no error over at least least bits. Every failing lane is
// reported.
static bool prbs_clean(Bench& b, const PrbsResults& results, uint64_t least, std::string& why) {
  std::vector<std::string> faults;
  char text[300];
  for (auto& [name, links] : results)
    for (int link = 0; link < LINKS; ++link) {
      const LinkPrbs& result = links[link];
      if (!result.taken) continue;
      std::string key = name + "_link" + std::to_string(link);
      if (!result.started) {
        std::snprintf(text, sizeof text, "%s: event link %d: no symbol in the window of the first PRBS bit after "
                      "the %s", name.c_str(), link, result.anchor_name.c_str());
        faults.push_back(text);
        continue;
      }
      b.figures[key + "_start_ns"] = result.start_after;
      b.figures[key + "_start_lanes"] = result.start_lanes;
      for (int lane = 0; lane < 4; ++lane) {
        const LaneCheck& check = result.lanes[lane];
        b.figures[key + "_lane" + std::to_string(lane) + "_bits"] = double(check.checked);
        if (check.errors)
          std::snprintf(text, sizeof text, "%s: event link %d lane %d: the PRBS checker counted %llu errors in %llu "
                        "bits from state 2^31 - 1 - %d, the first at bit %lld after its start, %.1f ns (expected %d, "
                        "received %d)", name.c_str(), link, lane, (unsigned long long)check.errors,
                        (unsigned long long)check.checked, lane, (long long)check.first_error, check.first_error_at,
                        int(check.expected), int(check.received));
        else if (check.checked < least)
          std::snprintf(text, sizeof text, "%s: event link %d lane %d checked only %llu bits", name.c_str(), link,
                        lane, (unsigned long long)check.checked);
        else
          continue;
        faults.push_back(text);
      }
    }
  if (faults.empty()) return true;
  why = faults.front();
  for (size_t i = 1; i < faults.size(); ++i) b.fail(faults[i]);
  return false;
}

static void evl_to_frames(Plan& plan) {
  plan.call([] {
    for (int link = 0; link < LINKS; ++link) bench->evl_mode(link, EventReceiver::FRAMES);
  });
}

static void wait_receivers(Plan& plan) {
  wait_bench(plan, [](Bench& b) { return b.receivers[0].locked && b.receivers[1].locked && b.receivers[2].locked; },
             20000, "every event link receiver locked again");
}

// Traffic, then maintenance. In the empty state all three links send PRBS-31 for 20 us, then
// link 1 alone, which keeps its sequence because its bit stays set, while the others send zeros.
// The DPU locks again after EVL_TEST is cleared, and the traffic after maintenance must arrive
// exactly once and in order.
void evl_prbs(Plan& plan, bool) {
  maintenance_setup(plan);
  Lanes lanes = in_order_flows(plan, 3300, 150);
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(9000);
  write_expect(plan, reg::EVL_TEST, 0x7, true, "EVL_TEST in service");
  auto service = std::make_shared<Values>();
  read_into(plan, {reg::EVL_TEST}, service);
  auto empty = enter_maintenance(plan);

  auto results = std::make_shared<PrbsResults>();
  evl_start(plan, 0x7);
  plan.wait(20000);
  evl_take(plan, results, "evl_all");
  auto readback = std::make_shared<Values>();
  read_into(plan, {reg::EVL_TEST, reg::MAINT_STATUS}, readback);
  evl_start(plan, 0x2);
  plan.wait(12000);
  evl_take(plan, results, "evl_link1");
  evl_to_frames(plan);
  plan.call([] { bench->write(reg::EVL_TEST, 0); });
  wait_receivers(plan);
  leave_maintenance(plan);
  traffic(plan, lanes, 0x1F, 10000);
  plan.wait(12000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    if ((*service)[reg::EVL_TEST]) why = "EVL_TEST reads " + hex((*service)[reg::EVL_TEST]) + " after a refused write";
    else if (!empty_status(*empty, why)) return false;
    else if (((*readback)[reg::EVL_TEST] & 7) != 7) why = "EVL_TEST reads " + hex((*readback)[reg::EVL_TEST]);
    else if (((*readback)[reg::MAINT_STATUS] & 7) != MAINT_EMPTY)
      why = "MAINT_STATUS reads " + hex((*readback)[reg::MAINT_STATUS]) + " during the event link test";
    if (!why.empty()) return false;
    // links 0 and 2 send zeros while link 1 alone is under test
    for (int link : {0, 2}) {
      const LinkPrbs& result = (*results)["evl_link1"][link];
      b.figures["evl_link1_link" + std::to_string(link) + "_symbols"] = double(result.ignored);
      if (result.ignored < 2000 || result.ignored_nonzero)
        why = "event link " + std::to_string(link) + " sends " + std::to_string(result.ignored_nonzero) + " of " +
              std::to_string(result.ignored) + " symbols other than zero while link 1 alone is under test";
    }
    if (!why.empty()) return false;
    return prbs_clean(b, *results, 3000, why);
  });
}

// LINE CONTINUITY
// Patterns for n lines: none, all, alternate ones, and one pattern for each bit of the line's
// number plus one, so that every line differs from every other in at least one pattern.
static std::vector<uint32_t> line_patterns(unsigned lines) {
  uint32_t all = (1u << lines) - 1;
  std::vector<uint32_t> patterns = {0, all, 0x55555555u & all, 0xAAAAAAAAu & all};
  for (unsigned bit = 0; (1u << bit) <= lines; ++bit) {
    uint32_t pattern = 0;
    for (unsigned line = 0; line < lines; ++line) pattern |= ((line + 1) >> bit & 1) << line;
    patterns.push_back(pattern);
  }
  return patterns;
}

// The pins in LINE_FORCE order: [4:0] pause, then for each event link its lanes and clock.
static uint32_t pins_in_force_order(int pins) {
  uint32_t value = uint32_t(pins) >> 15 & 0x1F;
  for (int link = 0; link < LINKS; ++link) {
    value |= (uint32_t(pins) >> (4 * link) & 0xF) << (5 + 5 * link);
    value |= (uint32_t(pins) >> (12 + link) & 1) << (9 + 5 * link);
  }
  return value;
}

struct LineRecord {
  uint32_t want = 0, raw = 0, pins = 0, readback = 0;
};
using LineLog = std::vector<LineRecord>;

// Credit lines held static, channel c on bits [5c + 4 : 5c]. The line_swap plant crosses data
// lines 1 and 2 of channel 1 at the bench's pins, which LINE_RAW must show.
static void hold_credit_lines(Bench& b, uint32_t pattern) {
  for (int channel = 0; channel < LINKS; ++channel) {
    int levels = int(pattern >> (5 * channel) & 0x1F);
    if (channel == 1 && b.plant == "line_swap") levels = (levels & ~0x6) | (levels & 2) << 1 | (levels & 4) >> 1;
    b.credits[channel].static_levels = levels;
  }
}

static void credit_patterns(Plan& plan, std::shared_ptr<LineLog> log, std::shared_ptr<Values> held) {
  for (uint32_t pattern : line_patterns(15)) {
    plan.call([pattern] { hold_credit_lines(*bench, pattern); });
    plan.wait(1500);
    plan.call([log, pattern] {
      size_t index = log->size();
      log->push_back(LineRecord{pattern});
      bench->read(reg::LINE_RAW, [log, index](uint32_t value) { (*log)[index].raw = value; });
    });
    plan.wait(2000);
  }
  // the credit channels have lost their lock by now, which shows that the lines were held
  read_into(plan, {REG_STATUS}, held);
  plan.wait(2000);
  plan.call([] {
    for (CreditSender& sender : bench->credits) sender.static_levels = -1;
  });
}

static void force_patterns(Plan& plan, std::shared_ptr<LineLog> log) {
  for (uint32_t pattern : line_patterns(20)) {
    plan.call([pattern] { bench->write(reg::LINE_FORCE, FORCE | pattern); });
    plan.wait(2500);
    plan.call([log, pattern] {
      size_t index = log->size();
      log->push_back(LineRecord{pattern, 0, pins_in_force_order(bench->line_pins())});
      bench->read(reg::LINE_RAW, [log, index](uint32_t value) { (*log)[index].raw = value; });
      bench->read(reg::LINE_FORCE, [log, index](uint32_t value) { (*log)[index].readback = value; });
    });
    plan.wait(3000);
  }
}

static bool lines_match(Bench& b, const LineLog& credit, const LineLog& forced, std::string& why) {
  char text[200];
  for (const LineRecord& record : credit) {
    uint32_t raw = (record.raw & 0x1F) | (record.raw >> 5 & 0x1F) << 5 | (record.raw >> 10 & 0x1F) << 10;
    if (raw != record.want || (record.raw >> 16 & 0x1F) != 0x1F) {
      std::snprintf(text, sizeof text, "LINE_RAW reads 0x%08x with the credit lines at 0x%04x and every pause line high",
                    record.raw, record.want);
      why = text;
      return false;
    }
  }
  for (const LineRecord& record : forced) {
    if (record.pins != record.want) std::snprintf(text, sizeof text, "LINE_FORCE 0x%05x shows 0x%05x at the pins",
                                                  record.want, record.pins);
    else if ((record.raw >> 16 & 0x1F) != (record.want & 0x1F))
      std::snprintf(text, sizeof text, "LINE_RAW reads pause lines 0x%02x with 0x%02x forced", record.raw >> 16 & 0x1F,
                    record.want & 0x1F);
    else if (record.readback != (FORCE | record.want))
      std::snprintf(text, sizeof text, "LINE_FORCE reads 0x%08x after a write of 0x%08x", record.readback,
                    FORCE | record.want);
    else continue;
    why = text;
    return false;
  }
  b.figures["credit_patterns"] = double(credit.size());
  b.figures["force_patterns"] = double(forced.size());
  if (credit.empty() || forced.empty()) why = "no line pattern was checked";
  return why.empty();
}

// LINE_RAW with the credit lines held static, and LINE_FORCE on the pause lines and event
// lanes and clocks, in the empty state. A forced write in service is refused.
void line_continuity(Plan& plan, bool) {
  maintenance_setup(plan);
  Lanes lanes = in_order_flows(plan, 3400, 160);
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(9000);
  write_expect(plan, reg::LINE_FORCE, FORCE | 0x1F, true, "LINE_FORCE in service");
  auto service = std::make_shared<Values>();
  read_into(plan, {reg::LINE_FORCE, reg::LINE_RAW}, service);
  auto empty = enter_maintenance(plan);

  auto credit = std::make_shared<LineLog>(), forced = std::make_shared<LineLog>();
  auto held = std::make_shared<Values>();
  credit_patterns(plan, credit, held);
  plan.call([] {
    for (int link = 0; link < LINKS; ++link) bench->evl_mode(link, EventReceiver::IGNORED);
  });
  force_patterns(plan, forced);
  plan.call([] { bench->write(reg::LINE_FORCE, 0); });
  evl_to_frames(plan);
  auto released = std::make_shared<Values>();
  plan.wait(2000);
  read_into(plan, {reg::LINE_FORCE, reg::LINE_RAW}, released);
  wait_receivers(plan);
  wait_for(plan, REG_STATUS, [](uint32_t value) { return (value >> 5 & 7) == 7; }, 20000, "credit channels locked");
  leave_maintenance(plan);
  traffic(plan, lanes, 0x1F, 10000);
  plan.wait(12000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    if ((*service)[reg::LINE_FORCE]) why = "LINE_FORCE reads " + hex((*service)[reg::LINE_FORCE]) + " after a refused write";
    else if ((*service)[reg::LINE_RAW] >> 16 & 0x1F)
      why = "LINE_RAW shows pause lines " + hex((*service)[reg::LINE_RAW]) + " in service with no pause";
    else if (!empty_status(*empty, why)) return false;
    else if ((*held)[REG_STATUS] >> 5 & 7)
      why = "STATUS reads " + hex((*held)[REG_STATUS]) + " with every credit line held static, a channel still locked";
    else if ((*released)[reg::LINE_FORCE]) why = "LINE_FORCE reads " + hex((*released)[reg::LINE_FORCE]) + " after a write of 0";
    else if (((*released)[reg::LINE_RAW] >> 16 & 0x1F) != 0x1F)
      why = "LINE_RAW shows pause lines " + hex((*released)[reg::LINE_RAW]) + " in maintenance after the force";
    if (!why.empty()) return false;
    return lines_match(b, *credit, *forced, why);
  });
}

// BUILD IDENTITY
// The commit and changes of the tree this file was compiled from, by git.
static bool git_output(const std::string& command, std::string& text) {
  std::string file = __FILE__;
  std::string root = file.substr(0, file.rfind('/')) + "/../..";
  FILE* pipe = popen(("git -C '" + root + "' " + command + " 2> /dev/null").c_str(), "r");
  if (!pipe) return false;
  char buffer[256];
  text.clear();
  while (std::fgets(buffer, sizeof buffer, pipe)) text += buffer;
  return pclose(pipe) == 0;
}

// BUILD_COMMIT(0) to (4) and BUILD_FLAGS against git, and VERSION. The tests/top Makefile sets
// the parameters, and a build that could not read the commit fails here.
void build_identity(Plan& plan, bool) {
  plan.wait(1000);
  std::vector<uint32_t> addresses = {reg::VERSION, reg::BUILD_FLAGS};
  for (uint32_t i = 0; i < 5; ++i) addresses.push_back(reg::BUILD_COMMIT + i);
  auto values = std::make_shared<Values>();
  read_into(plan, addresses, values);
  write_expect(plan, reg::BUILD_COMMIT, 0, true, "BUILD_COMMIT is read only");
  plan.wait(2000);

  plan.checks.push_back([values](Bench& b, std::string& why) {
    std::string commit, changes;
    bool read = git_output("rev-parse HEAD", commit) && git_output("status --porcelain", changes);
    commit = commit.substr(0, commit.find('\n'));
    if (b.plant == "build_commit") (*values)[reg::BUILD_COMMIT + 4] ^= 1;
    b.figures["version"] = (*values)[reg::VERSION];
    b.figures["build_flags"] = (*values)[reg::BUILD_FLAGS];
    if (!read || commit.size() != 40) {
      why = "git gives no commit for the tree under test";
      return false;
    }
    int flags = changes.empty() ? 0 : 1;
    std::array<uint32_t, 5> words{};
    for (int i = 0; i < 5; ++i) words[i] = uint32_t(std::stoul(commit.substr(8 * i, 8), nullptr, 16));
    if (b.build_flags < 0 || b.build_flags & 2 || b.build_commit == std::array<uint32_t, 5>{})
      why = "the testbench Makefile could not read the commit (BUILD_FLAGS " + std::to_string(b.build_flags) + ")";
    else if (b.build_commit != words || b.build_flags != flags)
      why = "the simulation was built from another state of the tree than git gives now";
    else if ((*values)[reg::VERSION] != 0x00400300) why = "VERSION reads " + hex((*values)[reg::VERSION]);
    else if ((*values)[reg::BUILD_FLAGS] != uint32_t(flags))
      why = "BUILD_FLAGS reads " + hex((*values)[reg::BUILD_FLAGS]) + ", git gives " + std::to_string(flags);
    for (int i = 0; i < 5 && why.empty(); ++i)
      if ((*values)[reg::BUILD_COMMIT + i] != words[i])
        why = "BUILD_COMMIT(" + std::to_string(i) + ") reads " + hex((*values)[reg::BUILD_COMMIT + i]) + ", git gives " +
              hex(words[i]);
    return why.empty();
  });
}

// RESETS IN THE SERVICE MODES
// Link 3 in test mode with lane 0 counting injected errors, while the other links carry
// traffic. A host and a transmit reset leave the mode. A reset of engine 3 clears the counts and
// the link asks for the test again after its rejoin. A core reset ends the mode, and the link
// then trains and carries traffic.
void link_test_resets(Plan& plan, bool) {
  unsigned k = 3, others = 0x1F & ~(1u << k);
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  Lanes lanes = in_order_flows(plan, 3500, 170);
  traffic(plan, lanes, 0x1F, 6000);
  plan.wait(8000);
  plan.call([k] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_down(k);
    b.write(reg::LINK_TEST, 1u << k);
  });
  traffic(plan, lanes, others, 20000);
  wait_for(plan, reg::LINK_TEST, [k](uint32_t value) { return (value >> (8 + k) & 1) != 0; }, 100000,
           "LINK_TEST showing that engine 3 answered");
  traffic(plan, lanes, others, 30000);
  plan.call([k] {
    bench->engines[k].error_lane = 0;
    bench->engines[k].error_period = 400;
  });
  plan.wait(4000);
  auto counted = std::make_shared<Values>();
  read_into(plan, {reg::LANE_ERRORS + 4 * k}, counted);
  plan.wait(2000);

  // host and transmit resets leave the mode
  plan.reset(D_HOST);
  auto host = first_read_after(plan, D_HOST, reg::LINK_TEST);
  plan.wait(6000);
  traffic(plan, lanes, others, 20000);
  plan.reset(D_TX);
  auto transmit = first_read_after(plan, D_TX, reg::LINK_TEST);
  plan.wait(8000);

  // engine reset clears the counts, and the test request follows the rejoin
  auto requests = std::make_shared<uint64_t>(0);
  plan.call([k, requests] {
    bench->engines[k].error_period = 0;
    *requests = bench->engines[k].test_requests;
  });
  traffic(plan, lanes, others, 8000);
  plan.wait(1000);
  reset_quietly(plan, k);
  auto engine = first_read_after(plan, k, reg::LINK_TEST);
  wait_bench(plan, [k, requests](Bench& b) { return b.engines[k].test_requests > *requests; }, 100000,
             "a test request on pause line 3 after the engine reset");
  plan.wait(5000);
  auto cleared = std::make_shared<Values>();
  std::vector<uint32_t> lanes_read;
  for (uint32_t lane = 0; lane < 4; ++lane) lanes_read.push_back(reg::LANE_ERRORS + 4 * k + lane);
  lanes_read.push_back(reg::LINK_TEST);
  read_into(plan, lanes_read, cleared);
  plan.wait(8000);

  // core reset ends the mode, and the link trains
  auto trained_from = std::make_shared<uint64_t>(0);
  plan.call([k, trained_from] { *trained_from = bench->engines[k].requests - bench->engines[k].test_requests; });
  auto core = core_reset(plan, reg::LINK_TEST);
  for (auto& [tag, next] : lanes.next) next = 0;
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(10000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    const EngineLink& link = b.engines[k];
    uint32_t in_test = 1u << k;
    b.figures["lane0_count_before_resets"] = (*counted)[reg::LANE_ERRORS + 4 * k] & 0xFFFF;
    b.figures["test_requests"] = double(link.test_requests);
    if (!((*counted)[reg::LANE_ERRORS + 4 * k] & 0xFFFF)) why = "lane 0 of link 3 counted no injected error";
    else if (!answered(*host, "host reset", 0x1F, in_test, why)) return false;
    else if (!answered(*transmit, "transmit reset", 0x1F, in_test, why)) return false;
    else if (!answered(*engine, "reset of engine 3", 0x1F, in_test, why)) return false;
    else if (((*cleared)[reg::LINK_TEST] & 0x1F) != in_test) why = "link 3 left test mode in its engine reset";
    else if (!answered(*core, "core reset", 0xFFFFFFFF, 0, why)) return false;
    else if (link.requests - link.test_requests == *trained_from) why = "engine 3 was not asked to train after the core reset";
    else if (link.prbs) why = "engine 3 still sends PRBS after the core reset";
    if (!why.empty()) return false;
    for (uint32_t lane = 0; lane < 4; ++lane) {
      uint32_t value = (*cleared)[reg::LANE_ERRORS + 4 * k + lane];
      if ((value & 0xFFFF) || !(value >> 31))
        why = "LANE_ERRORS(3, " + std::to_string(lane) + ") reads " + hex(value) + " after the engine reset";
    }
    return why.empty();
  });
}

// The three event links send PRBS-31 in the empty state. A host reset and a reset of engine 2
// leave the mode, a transmit reset stops the PRBS until it ends and every lane then starts again
// from its state, and a core reset ends the mode and maintenance.
void evl_prbs_resets(Plan& plan, bool) {
  maintenance_setup(plan);
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  Lanes lanes = in_order_flows(plan, 3600, 180);
  traffic(plan, lanes, 0x1F, 6000);
  plan.wait(8000);
  enter_maintenance(plan);
  auto results = std::make_shared<PrbsResults>();
  evl_start(plan, 0x7);
  plan.wait(3000);

  plan.reset(D_HOST);
  auto host = first_read_after(plan, D_HOST, reg::EVL_TEST);
  plan.wait(6000);
  plan.reset(2);
  auto engine = first_read_after(plan, 2, reg::EVL_TEST);
  plan.wait(6000);
  evl_take(plan, results, "before_tx_reset");

  // Every generator starts again from its state after the transmit reset, and the receivers
  // look for the start in the window after the reset ends.
  plan.reset(D_TX);
  auto transmit = first_read_after(plan, D_TX, reg::EVL_TEST);
  wait_bench(plan, [](Bench& b) { return !b.in_reset[D_TX] && b.reset_count[D_TX] >= 2; }, 20000,
             "the end of the transmit reset");
  plan.wait(11000);
  evl_take(plan, results, "after_tx_reset");
  auto status = std::make_shared<Values>();
  read_into(plan, {reg::MAINT_STATUS, reg::EVL_TEST}, status);
  plan.wait(3000);

  evl_to_frames(plan);
  auto core = core_reset(plan, reg::EVL_TEST);
  for (auto& [tag, next] : lanes.next) next = 0;
  auto after_core = std::make_shared<Values>();
  read_into(plan, {reg::MAINT_STATUS, reg::MAINT_CTRL}, after_core);
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(10000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    if (!answered(*host, "host reset", 7, 7, why) || !answered(*engine, "reset of engine 2", 7, 7, why) ||
        !answered(*transmit, "transmit reset", 7, 7, why) || !answered(*core, "core reset", 0xFFFFFFFF, 0, why))
      return false;
    if (((*status)[reg::MAINT_STATUS] & 7) != MAINT_EMPTY)
      why = "MAINT_STATUS reads " + hex((*status)[reg::MAINT_STATUS]) + " after the transmit reset";
    else if (((*after_core)[reg::MAINT_STATUS] & 7) || ((*after_core)[reg::MAINT_CTRL] & 1))
      why = "maintenance stays after the core reset (MAINT_STATUS " + hex((*after_core)[reg::MAINT_STATUS]) + ")";
    if (!why.empty()) return false;
    return prbs_clean(b, *results, 2000, why);
  });
}

// LINE_FORCE holds a pattern in the empty state. A host reset and a reset of engine 2 leave
// the forced levels, which a transmit reset stops until it ends, and a core reset ends the force
// and maintenance.
void line_force_resets(Plan& plan, bool) {
  maintenance_setup(plan);
  plan.tick_cycles = 20000;
  plan.gap_timeout = 31;
  Lanes lanes = in_order_flows(plan, 3700, 190);
  traffic(plan, lanes, 0x1F, 6000);
  plan.wait(8000);
  enter_maintenance(plan);
  const uint32_t pattern = 0xA5A5A & 0xFFFFF;
  plan.call([pattern] {
    for (int link = 0; link < LINKS; ++link) bench->evl_mode(link, EventReceiver::IGNORED);
    bench->write(reg::LINE_FORCE, FORCE | pattern);
  });
  plan.wait(3000);

  auto pins = std::make_shared<std::map<std::string, uint32_t>>();
  auto sample = [&plan, pins](const std::string& name) {
    plan.call([pins, name] { (*pins)[name] = pins_in_force_order(bench->line_pins()); });
  };
  sample("before_resets");
  plan.reset(D_HOST);
  auto host = first_read_after(plan, D_HOST, reg::LINE_FORCE);
  plan.wait(6000);
  sample("after_host_reset");
  plan.reset(2);
  auto engine = first_read_after(plan, 2, reg::LINE_FORCE);
  plan.wait(6000);
  sample("after_engine_reset");
  plan.reset(D_TX);
  auto transmit = first_read_after(plan, D_TX, reg::LINE_FORCE);
  wait_bench(plan, [](Bench& b) { return !b.in_reset[D_TX] && b.reset_count[D_TX] >= 2; }, 20000,
             "the end of the transmit reset");
  plan.wait(2000);
  sample("after_tx_reset");

  evl_to_frames(plan);
  auto core = core_reset(plan, reg::LINE_FORCE);
  for (auto& [tag, next] : lanes.next) next = 0;
  auto after_core = std::make_shared<Values>();
  read_into(plan, {reg::MAINT_STATUS, reg::LINE_FORCE}, after_core);
  traffic(plan, lanes, 0x1F, 8000);
  plan.wait(10000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    uint32_t forced = FORCE | pattern;
    if (!answered(*host, "host reset", 0xFFFFFFFF, forced, why) ||
        !answered(*engine, "reset of engine 2", 0xFFFFFFFF, forced, why) ||
        !answered(*transmit, "transmit reset", 0xFFFFFFFF, forced, why) ||
        !answered(*core, "core reset", 0xFFFFFFFF, 0, why))
      return false;
    for (auto& [name, value] : *pins) {
      b.figures["pins_" + name] = value;
      if (value != pattern) why = "the pins show " + hex(value) + " " + name + " with " + hex(pattern) + " forced";
    }
    if (!why.empty()) return false;
    if (((*after_core)[reg::MAINT_STATUS] & 7) || (*after_core)[reg::LINE_FORCE])
      why = "maintenance or the force stays after the core reset (MAINT_STATUS " +
            hex((*after_core)[reg::MAINT_STATUS]) + ", LINE_FORCE " + hex((*after_core)[reg::LINE_FORCE]) + ")";
    return why.empty();
  });
}

}  // namespace tb
