#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <random>
#include <set>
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

// The ANY and class figures come from the RTL monitor, which the netlist does not have.
static bool classes_watched(Bench& b, std::string& why) {
  if (!b.class_monitor) why = "the pending-table monitor is missing, so ANY ways were not counted";
  return why.empty();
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
      uint64_t delivered = b.delivered_between(q, b.plan.rate_from + shift, b.plan.rate_to + shift);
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

// FULL-LENGTH TRAFFIC
// A full-length run makes the traffic of generate a block at a time while the run goes, so it
// never holds millions of jobs. A block holds 2 x pair_distance completions of every flow, so
// each swapped pair falls inside one block, as it does in generate. The completions go to the
// engines in the order in which their frames start, not in turn. The link clocks differ by up to
// 10 ppm, which over 36 ms moves one link four frames against another, and engines taken in turn
// would then deliver the hot flow with about two thirds early instead of a third.
static unsigned full_rows(const Plan& plan) { return unsigned(plan.full_ms * 1e6 / 90.0 + 0.5); }

struct Stream {
  Traffic traffic;
  std::map<unsigned, unsigned> next_seq;
  std::mt19937 random;
  size_t total = 0, made = 0, block = 0;
  double start = 0;
  std::deque<std::pair<unsigned, unsigned>> ready;  // flow, seq
};

static void make_block(Stream& state) {
  const Traffic& traffic = state.traffic;
  size_t flows = traffic.flows.size(), d = traffic.pair_distance;
  size_t length = std::min(state.block, state.total - state.made);
  std::vector<unsigned> seqs(length);
  for (size_t i = 0; i < length; ++i) seqs[i] = state.next_seq[traffic.flows[i % flows]]++ & 0xFFFF;
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  for (size_t f = 0; f < flows; ++f) {
    size_t count = (length + flows - 1 - f) / flows;
    for (size_t first = 0; first + 2 * d <= count; first += 2 * d)
      for (size_t i = first; i < first + d; ++i)
        if (unit(state.random) < traffic.swap) std::swap(seqs[f + i * flows], seqs[f + (i + d) * flows]);
  }
  for (size_t i = 0; i < length; ++i) state.ready.push_back({traffic.flows[i % flows], seqs[i]});
  state.made += length;
}

// Each engine is kept about three frames ahead. The next completion goes to the engine whose
// next unfilled frame starts first, which is its latest frame start plus one frame for each job
// it holds and one more.
static void stream(Plan& plan, const Traffic& traffic, std::map<unsigned, unsigned>& next_seq, std::mt19937& random) {
  auto state = std::make_shared<Stream>();
  state->traffic = traffic;
  state->next_seq = next_seq;
  state->random = random;
  state->total = traffic.engines.size() * traffic.rows;
  state->start = plan.now;
  size_t pairs = 2 * traffic.pair_distance * traffic.flows.size();
  state->block = pairs * ((1000 + pairs - 1) / pairs);
  for (size_t i = 0; i < traffic.flows.size(); ++i)
    next_seq[traffic.flows[i]] += unsigned(state->total / traffic.flows.size() + (i < state->total % traffic.flows.size()));
  plan.bounded = true;

  plan.feed = [state](Bench& b) {
    double now = now_ns();
    if (now < b.t_command + state->start - 1000) return true;
    for (;;) {
      if (state->ready.empty() && state->made < state->total) make_block(*state);
      if (state->ready.empty()) break;
      EngineLink* next = nullptr;
      double next_start = 0;
      for (unsigned e : state->traffic.engines) {
        EngineLink& link = b.engines[e];
        double start = link.last_start + 90.0 * double(link.pending.size() + 1);
        if (!next || start < next_start) next = &link, next_start = start;
      }
      if (next_start > now + 300) break;
      auto [flow, seq] = state->ready.front();
      state->ready.pop_front();
      next->pending.push_back(Job{b.t_command + state->start, uint16_t(flow), uint16_t(seq), state->traffic.status,
                                  uint16_t((seq ^ flow * 7) & 0xFFFF)});
    }
    return !state->ready.empty() || state->made < state->total;
  };
}

static void send(Plan& plan, const Traffic& traffic, std::map<unsigned, unsigned>& next_seq, std::mt19937& random,
                 bool full) {
  if (full) stream(plan, traffic, next_seq, random);
  else generate(plan, traffic, next_seq, random);
}

// Each flow's first number is set so that it wraps between a quarter and three quarters of the
// way through its share of a full-length run, at a different time for each flow.
static void wrap_midway(Plan& plan, const std::vector<unsigned>& flows, unsigned rows,
                        std::map<unsigned, unsigned>& next_seq) {
  uint64_t share = std::min<uint64_t>(5ull * rows / flows.size(), 0x10000);
  for (size_t i = 0; i < flows.size(); ++i) {
    unsigned first = unsigned(0x10000 - share / 4 - share / 2 * i / flows.size()) & 0xFFFF;
    next_seq[flows[i]] = first;
    for (Command& item : plan.setup)
      if (item.kind == Kind::preset && item.value[0] == flows[i]) item.value[3] = first;
  }
}

// Wraps of each listed flow's number at the pins, against the count that its traffic gives. The
// numbers start below 2^16, and after holds each flow's next number without the wrap.
static void check_wraps(Plan& plan, const std::vector<unsigned>& flows, const std::map<unsigned, unsigned>& after) {
  auto last = std::make_shared<std::vector<int>>(ref::FLOWS, -1);
  auto wraps = std::make_shared<std::vector<unsigned>>(ref::FLOWS, 0);
  plan.watchers.push_back([last, wraps](const ref::Event& event, double) {
    if (event.code >= ref::CODE_ROUTER_BASE) return;
    int& previous = (*last)[event.flow];
    if (previous >= 0 && event.seq < previous) ++(*wraps)[event.flow];
    previous = event.seq;
  });
  std::map<unsigned, unsigned> expected;
  for (unsigned flow : flows) expected[flow] = (after.at(flow) - 1) >> 16;
  plan.checks.push_back([wraps, expected](Bench& b, std::string& why) {
    unsigned total = 0, most = 0, wanted = 0;
    for (auto& [flow, count] : expected) {
      unsigned seen = (*wraps)[flow];
      total += seen;
      wanted += count;
      most = std::max(most, seen);
      if (seen != count && why.empty())
        why = "flow " + std::to_string(flow) + " wrapped " + std::to_string(seen) + " times at the pins, its traffic " +
              std::to_string(count);
    }
    b.figures["sequence_wraps"] = total;
    b.figures["sequence_wraps_expected"] = wanted;
    b.figures["sequence_wraps_most"] = most;
    return why.empty();
  });
}

// RETRY WINDOWS
// A full-length retry run is cut into 1 ms windows from the start of its traffic. Each window
// gets the largest SRAM backlog sampled in it (records written and not yet read, every 100 ns),
// the backlog at its end, the SRAM words moved, the time with a pause line up, the completions
// accepted and the records written.
struct RetryWindow {
  double backlog_max = 0, backlog_end = 0, words = 0, pause_ns = 0, accepted = 0, written = 0;
};

struct RetryWindows {
  double start = 0, length = 1e6;
  std::vector<RetryWindow> list;
  size_t closed = 0;
  uint64_t writes = 0, reads = 0, accepted = 0;  // at the start of the open window
  size_t pause_seen = 0;
  bool pause_high = false;
  double pause_since = 0;
};

static uint64_t accepted_so_far(const Bench& b) {
  uint64_t sent = 0;
  for (const EngineLink& link : b.engines) sent += link.sent;
  return sent;
}

static void add_pause(RetryWindows& windows, double from, double to) {
  while (from < to) {
    double index = std::floor((from - windows.start) / windows.length);
    double end = std::min(to, windows.start + (index + 1) * windows.length);
    if (index >= 0 && index < double(windows.list.size())) windows.list[size_t(index)].pause_ns += end - from;
    from = end;
  }
}

static void sample_windows(RetryWindows& windows, Bench& b) {
  double now = b.plan_time();
  for (; windows.pause_seen < b.pause_log.size(); ++windows.pause_seen) {
    auto [at, lines] = b.pause_log[windows.pause_seen];
    if (lines && !windows.pause_high) windows.pause_since = at;
    if (!lines && windows.pause_high) add_pause(windows, windows.pause_since, at);
    windows.pause_high = lines != 0;
  }
  if (now < windows.start) {
    windows.writes = b.sram_writes;
    windows.reads = b.sram_reads;
    windows.accepted = accepted_so_far(b);
    return;
  }
  double backlog = (double(b.sram_writes) - double(b.sram_reads)) / 2;
  size_t index = size_t((now - windows.start) / windows.length);
  for (; windows.closed < windows.list.size() && windows.closed < index; ++windows.closed) {
    RetryWindow& window = windows.list[windows.closed];
    window.backlog_end = backlog;
    window.words = double(b.sram_writes + b.sram_reads - windows.writes - windows.reads);
    window.written = double(b.sram_writes - windows.writes) / 2;
    window.accepted = double(accepted_so_far(b) - windows.accepted);
    windows.writes = b.sram_writes;
    windows.reads = b.sram_reads;
    windows.accepted = accepted_so_far(b);
  }
  if (index < windows.list.size()) windows.list[index].backlog_max = std::max(windows.list[index].backlog_max, backlog);
}

// GROWTH CHECK
// A least-squares line through the second half of a series of per-window figures. The series
// grows when that line rises over the half by more than a tenth of the half's mean plus floor.
struct Growth {
  double rise = 0, limit = 0, mean = 0;
  size_t points = 0;
};

static Growth growth(const std::vector<double>& series, double floor) {
  Growth result;
  size_t first = series.size() / 2;
  result.points = series.size() - first;
  if (result.points < 5) return result;
  double n = double(result.points), x_mean = (n - 1) / 2, y_mean = 0;
  for (size_t i = first; i < series.size(); ++i) y_mean += series[i] / n;
  double sxy = 0, sxx = 0;
  for (size_t i = first; i < series.size(); ++i) {
    double x = double(i - first) - x_mean;
    sxy += x * (series[i] - y_mean);
    sxx += x * x;
  }
  result.mean = y_mean;
  result.rise = sxy / sxx * (n - 1);
  result.limit = 0.1 * y_mean + floor;
  return result;
}

// The growth check on each series, one line per window in the log. +plant=sram_growth adds a
// ramp of 100 records and 5 us of pause per window to the series, which must fail both checks.
static std::function<bool(Bench&, std::string&)> retry_windows_check(std::shared_ptr<RetryWindows> windows) {
  return [windows](Bench& b, std::string& why) {
    if (windows->pause_high) add_pause(*windows, windows->pause_since, b.plan_time());
    std::vector<double> backlog, pause;
    for (size_t i = 0; i < windows->closed; ++i) {
      const RetryWindow& window = windows->list[i];
      double ramp = b.plant == "sram_growth" ? double(i) : 0;
      backlog.push_back(window.backlog_max + 100 * ramp);
      pause.push_back(window.pause_ns + 5000 * ramp);
      std::printf("retry_window %zu start_ms %.0f backlog_max %.0f backlog_end %.0f sram_Mwords_per_s %.2f pause_us %.2f "
                  "accepted %.0f sram_fraction %.4f\n",
                  i, (windows->start + i * windows->length) * 1e-6, backlog.back(), window.backlog_end,
                  window.words / windows->length * 1e3, pause.back() * 1e-3, window.accepted,
                  window.accepted ? window.written / window.accepted : 0);
    }
    Growth stored = growth(backlog, 64), paused = growth(pause, 1000);
    b.figures["retry_windows"] = double(windows->closed);
    b.figures["backlog_second_half_mean"] = stored.mean;
    b.figures["backlog_second_half_rise"] = stored.rise;
    b.figures["backlog_rise_limit"] = stored.limit;
    b.figures["pause_second_half_mean_ns"] = paused.mean;
    b.figures["pause_second_half_rise_ns"] = paused.rise;
    b.figures["pause_rise_limit_ns"] = paused.limit;
    if (windows->closed != windows->list.size())
      why = std::to_string(windows->closed) + " of " + std::to_string(windows->list.size()) + " retry windows closed";
    else if (stored.points < 5)
      why = "only " + std::to_string(stored.points) + " retry windows in the second half, the growth check needs 5";
    if (!why.empty()) return false;
    if (stored.rise > stored.limit)
      why = "the SRAM backlog still grows over the second half: the fitted line rises by " +
            std::to_string(int(stored.rise)) + " records, limit " + std::to_string(int(stored.limit));
    if (paused.rise > paused.limit)
      why += std::string(why.empty() ? "" : ", and ") + "the pause time still grows over the second half: the fitted line rises by " +
             std::to_string(int(paused.rise)) + " ns, limit " + std::to_string(int(paused.limit));
    return why.empty();
  };
}
static void wait_links_up(Plan& plan, unsigned mask, std::shared_ptr<double> seen = nullptr);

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
  plan.checks.push_back(classes_watched);
  traffic.rows = full ? full_rows(plan) : 250;
  std::map<unsigned, unsigned> seq;
  if (full) wrap_midway(plan, traffic.flows, traffic.rows, seq);
  send(plan, traffic, seq, random, full);
  if (full) check_wraps(plan, traffic.flows, seq);
  plan.rate_from = 2000;
  plan.rate_to = frames_ns(traffic.rows) - 500;
  plan.wait(frames_ns(traffic.rows) + 1000);
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));
  if (full) plan.checks.push_back(figure_at_most("early_fraction", 0.37));
}

// HOT FLOW LATENCY
// Each completion of the flow must leave within 1.5 us of the later of its arrival and the
// departure of the flow's event before it.
struct HotLatency {
  unsigned flow = 0;
  std::map<unsigned, double> arrived;  // seq -> pin time of the frame
  double last_departure = -1;
  uint64_t measured = 0, over = 0, unmatched = 0;
  double worst = 0;
  unsigned worst_seq = 0;
  bool worst_behind = false;           // the worst one was timed from its predecessor
};

static void hot_latency(Plan& plan, unsigned flow) {
  auto hot = std::make_shared<HotLatency>();
  hot->flow = flow;
  plan.arrival_watchers.push_back([hot](unsigned tag, unsigned seq, double t) {
    if (tag == hot->flow) hot->arrived[seq] = t;
  });
  plan.watchers.push_back([hot](const ref::Event& event, double at) {
    if (event.flow != hot->flow) return;
    double previous = hot->last_departure;
    hot->last_departure = at;
    if (event.code >= ref::CODE_ROUTER_BASE) return;
    auto found = hot->arrived.find(event.seq);
    if (found == hot->arrived.end()) {
      ++hot->unmatched;
      return;
    }
    double from = std::max(found->second, previous), latency = at - from;
    hot->arrived.erase(found);
    ++hot->measured;
    if (latency > 1500) ++hot->over;
    if (latency > hot->worst) {
      hot->worst = latency;
      hot->worst_seq = event.seq;
      hot->worst_behind = previous > found->second;
    }
  });
  plan.checks.push_back([hot](Bench& b, std::string& why) {
    b.figures["hot_flow_measured"] = double(hot->measured);
    b.figures["hot_flow_latency_max_ns"] = hot->worst;
    b.figures["hot_flow_over_1500ns"] = double(hot->over);
    if (!hot->measured) why = "no completion of the hot flow was measured";
    else if (hot->unmatched)
      why = std::to_string(hot->unmatched) + " completions of the hot flow left with no arrival seen";
    else if (hot->over)
      why = "hot flow completion " + std::to_string(hot->worst_seq) + " left " + std::to_string(int(hot->worst)) +
            " ns after its " + (hot->worst_behind ? "predecessor left" : "arrival") + ", above 1500 ns (" +
            std::to_string(hot->over) + " of " + std::to_string(hot->measured) + " above)";
    return why.empty();
  });
}

static void hot_flow_early(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.check_latency = true;
  plan.expect_no_pause = true;
  plan.queue(600, 128, 0, 1024);
  plan.preset_flow(1, 600, 0x1F, 0);
  hot_latency(plan, 1);
  plan.checks.push_back(classes_watched);
  Traffic traffic;
  traffic.flows = {1};
  traffic.rows = full ? full_rows(plan) : 250;
  traffic.pair_distance = 1;
  std::map<unsigned, unsigned> seq;
  send(plan, traffic, seq, random, full);
  if (full) check_wraps(plan, traffic.flows, seq);
  plan.rate_from = 2000;
  plan.rate_to = frames_ns(traffic.rows) - 500;
  plan.wait(frames_ns(traffic.rows) + 1000);
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));
  if (full) plan.checks.push_back(figure_at_most("early_fraction", 0.37));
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
  plan.tick_cycles = 540;   // gap timeouts well after the training of the rejoin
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
  wait_links_up(plan, 0x1F);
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
  plan.tick_cycles = 540;   // gap timeouts well after the training of the rejoin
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
  wait_links_up(plan, 0x1F);
  plan.wait(12000);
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
  plan.checks.push_back(classes_watched);
  traffic.rows = full ? full_rows(plan) : 500;
  plan.hold(10);
  std::map<unsigned, unsigned> seq;
  if (full) wrap_midway(plan, traffic.flows, traffic.rows, seq);
  send(plan, traffic, seq, random, full);
  // queue 10 overflows at full length, and the wraps of its flows are lost with the drops
  std::vector<unsigned> open_flows;
  for (size_t i = 0; i < traffic.flows.size(); ++i)
    if (i % 48) open_flows.push_back(traffic.flows[i]);
  if (full) check_wraps(plan, open_flows, seq);
  plan.rate_from = 3000;
  plan.rate_to = frames_ns(traffic.rows) - 1000;
  plan.wait(frames_ns(traffic.rows) + 500);
  plan.unhold(10);
  plan.wait(2000);
  plan.check_latency = true;
  if (full) {
    plan.checks.push_back(figure_at_least("early_fraction", 0.30));
    plan.checks.push_back(figure_at_most("early_fraction", 0.37));
  }
  plan.checks.push_back([](Bench& b, std::string& why) {
    double worst = 1e9;
    unsigned worst_queue = 0;
    // deliveries are counted over the offered window moved by the clear class median latency
    double shift = b.figures.count("latency_clear_median_ns") ? b.figures["latency_clear_median_ns"] : 600;
    for (unsigned q = 11; q < 58; ++q) {
      if (!b.offered_in_window[q]) continue;
      uint64_t delivered = b.delivered_between(q, b.plan.rate_from + shift, b.plan.rate_to + shift);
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
  // eight losses on each link would otherwise take every link down for a retrain
  plan.registers.push_back({REG_LINK_CRC_LIMIT, 0});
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

// MANY WAITING FLOWS
// Queues 200 to 229 of all groups and count flows of the mask (1F unless given) from first_tag,
// with a timeout of at least 119 us and the waiting bound raised so that pause does not limit the
// waiting flows.
// Consecutive flows take different queues, so that neither the walk nor the gap fills send a
// burst to one queue beyond its credit. The table load takes them queue by queue, which writes
// FLOW_DATA once a queue.
static std::vector<unsigned> many_waiting(Plan& plan, unsigned count, unsigned first_tag, unsigned mask = 0x1F) {
  plan.tick_cycles = 360;
  plan.gap_timeout = 31;
  plan.setup_ns = 2000000;
  plan.registers.push_back({REG_WAITING_BOUND, 4000});
  std::vector<unsigned> queues;
  for (unsigned q = 200; q < 230; ++q) {
    plan.queue(q, 64, q % 3, 1024);
    queues.push_back(q);
  }
  for (unsigned q = 0; q < queues.size(); ++q)
    for (unsigned i = q; i < count; i += unsigned(queues.size())) plan.preset_flow(first_tag + i, queues[q], mask, 0);
  return queues;
}

// Engine 4 fails with 1,000 flows waiting on it while queue 301 starts to replay about 1,000
// events from the spill pool. Engines 0 to 3 carry 44.4 M/s in order throughout.
static void r13_engine_fail_replay(Plan& plan, bool) {
  const unsigned waiting = 1000, replayed = 301;
  std::vector<unsigned> queues = many_waiting(plan, waiting, 7000);
  plan.registers.push_back({REG_PARKED_BOUND, 4095});
  plan.queue(replayed, 64, 0, 4096);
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
// runs at full rate with a third early. The queues are released one after another (sram_third)
// or a scheduler group at a time (sram_third_rotate). At full length each release is longer, so
// that the holds and the drains after them send a third of the completions to the SRAM.
static void retry_third(Plan& plan, bool full, bool by_group) {
  auto random = random_for(plan.name);
  plan.check_latency = true;
  plan.checks.push_back(classes_watched);
  const unsigned filler = 960, rotating = 12, released = 4;
  const double period = 120000;
  double release = period * released / rotating;
  // set from 3 ms runs, where 40 us gave 36.6% one after another and 48 us gave 41.4% by group
  if (full) release = by_group ? 62250 : 46000;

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
  traffic.rows = full ? full_rows(plan) : 5000;
  double start = plan.now, length = frames_ns(traffic.rows);
  if (full) wrap_midway(plan, traffic.flows, traffic.rows, seq);
  send(plan, traffic, seq, random, full);
  if (full) check_wraps(plan, traffic.flows, seq);

  // queue i is released from i/12 of each period, or group g from g/3 of it
  std::array<bool, rotating> held{};
  for (unsigned q = 0; q < rotating; ++q) {
    plan.hold(900 + q);
    held[q] = true;
  }
  std::vector<std::tuple<double, unsigned, bool>> changes;
  for (double base = start; base < start + length; base += period)
    for (unsigned q = 0; q < rotating; ++q) {
      double open = base + (by_group ? q % 3 * period / 3 : q * period / rotating), close = open + release;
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
      uint64_t delivered = b.delivered_between(q, b.plan.rate_from, b.plan.rate_to);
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

  // A full-length run also keeps the SRAM at no more than 0.7 points above a third, and its
  // backlog and pause time must stop growing.
  if (!full) return;
  plan.checks.push_back(figure_at_most("early_fraction", 0.37));
  plan.checks.push_back([](Bench& b, std::string& why) {
    double accepted = double(b.accepted_in_window), most = 1.0 / 3 + 0.007;
    double written = b.sram_writes_in_window / 2.0, read = b.sram_reads_in_window / 2.0;
    if (written > most * accepted || read > most * accepted)
      why = "the SRAM took " + std::to_string(written / accepted) + " of the completions written and " +
            std::to_string(read / accepted) + " read, above " + std::to_string(most);
    return why.empty();
  });
  auto windows = std::make_shared<RetryWindows>();
  windows->start = start;
  windows->list.resize(size_t(length / windows->length + 1e-6));
  auto ends = plan.monitor;
  plan.monitor = [ends, windows](Bench& b) {
    ends(b);
    sample_windows(*windows, b);
  };
  plan.checks.push_back(retry_windows_check(windows));
}

static void sram_third(Plan& plan, bool full) { retry_third(plan, full, false); }

static void sram_third_rotate(Plan& plan, bool full) { retry_third(plan, full, true); }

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
std::function<bool()> reload_barrier(Bench& b) {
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

// LATENCY AND ERROR-EVENT GUARANTEES

// Queues a completion on one engine from a monitor or a call, delay ns from now, behind any job
// already waiting there.
static void send_now(Bench& b, unsigned engine, unsigned flow, unsigned seq, double delay, bool started = false) {
  EngineLink& link = b.engines[engine];
  double at = now_ns() + delay + link.lag;
  if (!link.pending.empty()) at = std::max(at, link.pending.back().time);
  Job job{at, uint16_t(flow), uint16_t(seq & 0xFFFF), 0x01, uint16_t((seq ^ flow) & 0xFFFF)};
  job.started = started;
  link.pending.push_back(job);
}

// Parks of the given flows that a pause line kept back are taken out of their engines, and sent
// again as accepted jobs when the test sends the missing numbers, so that none of them arrives
// close to the engine failure.
using Held = std::vector<std::pair<unsigned, Job>>;

static std::shared_ptr<Held> hold_back(Plan& plan, unsigned first, unsigned count) {
  auto held = std::make_shared<Held>();
  plan.call([held, first, count] {
    for (EngineLink& link : bench->engines)
      for (auto job = link.pending.begin(); job != link.pending.end();) {
        if (job->started || job->flow < first || job->flow >= first + count) {
          ++job;
          continue;
        }
        held->push_back({unsigned(link.id), *job});
        job = link.pending.erase(job);
      }
  });
  return held;
}

// Parks held back from an engine that is down by then go to the other three of engines 0 to 3.
static void send_held(Plan& plan, std::shared_ptr<Held> held, unsigned down = ENGINES) {
  plan.call([held, down] {
    unsigned moved = 0;
    for (auto& [engine, job] : *held) {
      unsigned to = engine == down ? (down + 1 + moved++ % 3) % 4 : engine;
      send_now(*bench, to, job.flow, job.seq, 0, true);
    }
    bench->figures["parks_held_back"] = double(held->size());
  });
}

// Engine failure that keeps the flows the model reports in its waiting-map walk, and the pin
// time of each one's first CODE_ENGINE_DOWN event.
struct Sweep {
  unsigned engine = 0;
  double down = -1;                      // plan time of the failure
  std::map<unsigned, double> reported;   // flow -> plan time at the pins, -1 until seen
};

static std::shared_ptr<Sweep> fail_engine(Plan& plan, unsigned engine) {
  auto sweep = std::make_shared<Sweep>();
  sweep->engine = engine;
  auto before = std::make_shared<size_t>(0);
  plan.call([before] {
    bench->model_to_now();
    *before = bench->model->events().size();
  });
  plan.down(engine);
  plan.call([sweep, before, engine] {
    Bench& b = *bench;
    sweep->down = b.plan_time();
    const auto& events = b.model->events();
    for (size_t i = *before; i < events.size(); ++i)
      if (events[i].code == ref::CODE_ENGINE_DOWN && (events[i].data >> engine & 1)) sweep->reported[events[i].flow] = -1;
  });
  plan.watchers.push_back([sweep, engine](const ref::Event& event, double at) {
    if (event.code != ref::CODE_ENGINE_DOWN || !(event.data >> engine & 1)) return;
    auto found = sweep->reported.find(event.flow);
    if (found != sweep->reported.end() && found->second < 0) found->second = at;
  });
  return sweep;
}

// Every flow of the walk has its event within limit ns of the failure.
static std::function<bool(Bench&, std::string&)> sweep_within(std::shared_ptr<Sweep> sweep, double limit,
                                                              const std::string& name = "sweep") {
  return [sweep, limit, name](Bench& b, std::string& why) {
    double worst = 0;
    unsigned missing = 0, late = 0, worst_flow = 0;
    for (auto& [flow, at] : sweep->reported) {
      if (at < 0) {
        ++missing;
        continue;
      }
      if (at - sweep->down > limit) ++late;
      if (at - sweep->down > worst) worst = at - sweep->down, worst_flow = flow;
    }
    b.figures[name + "_flows"] = double(sweep->reported.size());
    b.figures[name + "_last_error_ns"] = worst;
    b.figures[name + "_late_flows"] = late;
    if (sweep->down < 0) why = "the engine never failed";
    else if (sweep->reported.empty()) why = "no flow was waiting on the engine when it failed";
    else if (missing) why = std::to_string(missing) + " flows of the walk never got their engine-down event";
    else if (late)
      why = std::to_string(late) + " of " + std::to_string(sweep->reported.size()) + " engine-down events later than " +
            std::to_string(int(limit)) + " ns, the last (flow " + std::to_string(worst_flow) + ") at " +
            std::to_string(int(worst)) + " ns";
    return why.empty();
  };
}

// Queue 450 is held while four flows put 100 events into it, so 68 wait in the retry store, and
// is then consumed one event every 150 ns, so each replay waits for a credit. Three times, when
// its backlog is down to 14, the four flows send it 40 M/s for 3 us. Flow 8402 sends to open
// queue 453 of the same group, in order, every 200 ns throughout.
static void r22_drain_hold(Plan& plan, bool) {
  plan.tick_cycles = 90;
  plan.gap_timeout = 31;
  const unsigned drained = 450, open = 453, measured = 8402;
  const std::array<unsigned, 4> hot = {8400, 8404, 8408, 8412};
  const double length = 90000;
  plan.queue(drained, 32, 0, 4096);
  plan.queue(open, 64, 0, 1024);
  for (unsigned flow : hot) plan.preset_flow(flow, drained, 0x1F, 0);
  plan.preset_flow(measured, open, 0x1F, 0);

  plan.hold(drained);
  for (unsigned n = 0; n < 25; ++n)
    for (unsigned e = 0; e < 4; ++e) {
      plan.now = n * 200.0;
      plan.arrive(e, hot[e], n, 0x01, n ^ hot[e]);
    }
  for (unsigned n = 0; n < unsigned(length / 200); ++n) {
    plan.now = n * 200.0;
    plan.arrive(4, measured, n, 0x01, n ^ measured);
  }
  plan.now = 6000;
  plan.call([drained] { bench->dpu[drained].service_ns = 150; });
  plan.unhold(drained);

  // bursts start from the monitor, when the model counts 14 events of the queue inside
  struct Bursts {
    std::array<unsigned, 4> next{25, 25, 25, 25};
    double last = -1;
    std::vector<double> starts, backlog;
  };
  auto bursts = std::make_shared<Bursts>();
  plan.monitor = [bursts, hot, drained, length](Bench& b) {
    double t = b.plan_time();
    if (bursts->starts.size() >= 3 || t < 6500 || t > length - 10000) return;
    if (bursts->last >= 0 && t < bursts->last + 5000) return;
    b.model_to_now();
    b.scan_model();
    double inside = double(b.queue_emitted[drained]) - double(b.queue_accounted[drained]);
    if (inside > 14) return;
    for (unsigned e = 0; e < 4; ++e)
      for (unsigned i = 0; i < 30; ++i) send_now(b, e, hot[e], bursts->next[e]++, 100.0 * i);
    bursts->starts.push_back(t);
    bursts->backlog.push_back(inside);
    bursts->last = t;
  };
  plan.now = length;
  plan.call([drained] { bench->dpu[drained].service_ns = 0; });
  plan.wait(3000);

  plan.checks.push_back([bursts, open, drained](Bench& b, std::string& why) {
    double worst = 0, hot_worst = 0;
    unsigned count = 0;
    for (const Bench::Latency& sample : b.latencies)
      if (sample.queue == open) {
        worst = std::max(worst, sample.value);
        ++count;
      }
    for (const Bench::Latency& sample : b.expected_latencies)
      if (sample.queue == drained) hot_worst = std::max(hot_worst, sample.value);
    b.figures["open_queue_measured"] = count;
    b.figures["open_queue_latency_max_ns"] = worst;
    b.figures["drained_queue_expected_latency_max_ns"] = hot_worst;
    b.figures["bursts"] = double(bursts->starts.size());
    for (size_t i = 0; i < bursts->starts.size(); ++i) {
      b.figures["burst" + std::to_string(i) + "_start_ns"] = bursts->starts[i];
      b.figures["burst" + std::to_string(i) + "_inside"] = bursts->backlog[i];
    }
    b.figures["group0_retried"] = b.counters[CNT_SCHED_RETRY];
    b.figures["group0_replayed"] = b.counters[CNT_SCHED_REPLAY];
    if (bursts->starts.size() < 3) why = "only " + std::to_string(bursts->starts.size()) + " of 3 bursts met a backlog of 14";
    else if (b.counters[CNT_SCHED_RETRY] < 68) why = "queue " + std::to_string(drained) + " never built its backlog";
    else if (count < 300) why = "only " + std::to_string(count) + " in-order completions of queue " + std::to_string(open) + " measured";
    else if (worst > 1500)
      why = "in-order latency " + std::to_string(int(worst)) + " ns on queue " + std::to_string(open) + " is above 1500 ns";
    return why.empty();
  });
}

// PAUSE LOG
// Time in [from, to) in which any line of mask is high, from the bench's filtered levels.
static double lines_high_ns(const Bench& b, int mask, double from, double to) {
  double high = 0, rose = -1;
  auto add = [&](double end) { high += std::max(0.0, std::min(end, to) - std::max(rose, from)); };
  for (auto& [at, lines] : b.pause_log) {
    if ((lines & mask) && rose < 0) rose = at;
    if (!(lines & mask) && rose >= 0) add(at), rose = -1;
  }
  if (rose >= 0) add(to);
  return high;
}

// Infinity when a line of mask is high at time t, otherwise the time at which they last went all
// low, or -1 when none was high before t.
static double lines_low_since(const Bench& b, int mask, double t) {
  double since = -1;
  bool high = false;
  for (auto& [at, lines] : b.pause_log) {
    if (at > t) break;
    if (high && !(lines & mask)) since = at;
    high = lines & mask;
  }
  return high ? INFINITY : since;
}

static double walk_last_event(const Sweep& sweep) {
  double last = sweep.down;
  for (auto& [flow, at] : sweep.reported) last = std::max(last, at);
  return last;
}

// The lines of mask must be low 3 us after the last event of the walk. Returns the later of
// their fall and that event, or a negative time with why set.
static double lines_fall_after_walk(const Bench& b, const Sweep& sweep, int mask, std::string& why) {
  double last = walk_last_event(sweep);
  double since = lines_low_since(b, mask, last + 3000);
  if (std::isinf(since)) {
    char text[160];
    std::snprintf(text, sizeof text, "pause lines %02x still high 3 us after the last engine-down event of the walk"
                  " of engine %u (%.1f us after its failure)", mask, sweep.engine, (last - sweep.down) / 1000);
    why = text;
    return -1;
  }
  return std::max(since, last);
}

// Flows of mask 1F park 3 and then 1, flow after flow, on engines 0 to 3 at full rate, so that
// the flows that park before the pause stops them have parked both. Number 0 of every flow
// follows in one burst on all five engines, the flows that parked last in it, and
// engine 4 fails 1.5 us after the burst. Each flow that parked both then waits on 2 with its run
// of 1 still in the second class. Engines 0 to 3 carry 64 flows of mask 0F, a third early, from
// the end of the burst for 55 us.
struct FailRuns {
  unsigned first = 12000, waiting = 0;
  double filled = 0;                     // plan time at which the fills have been sent
  std::shared_ptr<Held> held;
  std::shared_ptr<Sweep> sweep;
  std::shared_ptr<unsigned> runs_inside = std::make_shared<unsigned>(0);
  std::shared_ptr<unsigned> both_parked = std::make_shared<unsigned>(0);
  std::shared_ptr<uint64_t> rises = std::make_shared<uint64_t>(0);
};

static FailRuns fail_with_runs(Plan& plan, unsigned waiting, const std::string& seed) {
  FailRuns runs;
  runs.waiting = waiting;
  const unsigned first = runs.first;
  auto random = random_for(seed);
  many_waiting(plan, waiting, first);
  plan.tick_cycles = 720;
  Traffic background;
  background.flows = spread_flows(plan, 64, 11000, 240, 16, 0x0F);
  background.engines = {0, 1, 2, 3};

  // parks, two a flow
  unsigned job = 0;
  for (unsigned i = 0; i < waiting; ++i)
    for (unsigned number : {3u, 1u}) {
      plan.now = job / 4 * 90.0;
      plan.arrive(job % 4, first + i, number, 0x01, number ^ (first + i));
      ++job;
    }
  double parked = job / 4 * 90.0 + 2000;
  plan.now = parked;
  runs.held = hold_back(plan, first, waiting);

  // A fill completes a job that its engine accepted before the parks, so a pause line does
  // not hold it back. Reverse order puts the flows that parked at the end of the burst.
  for (unsigned i = 0; i < waiting; ++i) {
    unsigned flow = first + waiting - 1 - i;
    plan.now = parked + i / 5 * 90.0;
    plan.arrive(i % 5, flow, 0, 0x01, flow, true);
  }
  runs.filled = parked + (waiting + 4) / 5 * 90.0;

  // engine 4 fails 1.5 us after its last frame while engines 0 to 3 keep full rate
  plan.now = runs.filled;
  background.rows = unsigned(55000 / 90);
  std::map<unsigned, unsigned> seq;
  generate(plan, background, seq, random);
  plan.now = runs.filled + 1500;

  // A run is inside when numbers 1 and 3 both parked, the model has taken number 0 and sent 1 on,
  // and 1 has not left the pins.
  auto parks = std::make_shared<std::vector<uint8_t>>(waiting);
  plan.park_watchers.push_back([parks, first, waiting](unsigned flow, unsigned number, double) {
    if (flow >= first && flow < first + waiting && (number == 1 || number == 3)) (*parks)[flow - first] |= number == 1 ? 1 : 2;
  });
  auto released = std::make_shared<std::set<unsigned>>();
  plan.watchers.push_back([released, first, waiting](const ref::Event& event, double) {
    if (event.flow >= first && event.flow < first + waiting && event.seq == 1 && event.code < ref::CODE_ROUTER_BASE)
      released->insert(event.flow);
  });
  plan.call([runs, parks, released] {
    bench->model_to_now();
    for (unsigned i = 0; i < runs.waiting; ++i)
      if ((*parks)[i] == 3) {
        ++*runs.both_parked;
        unsigned flow = runs.first + i;
        if (bench->model->read(flow).expected >= 2 && !released->count(flow)) ++*runs.runs_inside;
      }
    *runs.rises = bench->pause_rises;
  });
  runs.sweep = fail_engine(plan, 4);
  return runs;
}

// At least 100 runs inside at the failure, counting only flows that parked 1 and 3.
static bool runs_at_failure(Bench& b, const FailRuns& runs, std::string& why) {
  b.figures["flows_parked_1_and_3"] = *runs.both_parked;
  b.figures["runs_inside_at_failure"] = *runs.runs_inside;
  b.figures["pause_rises_before_failure"] = double(*runs.rises);
  if (*runs.runs_inside < 100)
    why = "only " + std::to_string(*runs.runs_inside) + " waiting flows had their run inside at the failure";
  return why.empty();
}

// The held parks of each flow and then its number 2 go back to back to one engine of the list,
// so that they reach the slice as 1, 3, 2 whatever the other engines send. Plan time stands
// until every engine of the list has sent them.
static void send_missing(Plan& plan, const FailRuns& runs, const std::vector<unsigned>& engines) {
  plan.call([runs, engines] {
    std::map<unsigned, std::vector<unsigned>> numbers;
    for (auto& [engine, job] : *runs.held) numbers[job.flow].push_back(job.seq);
    for (unsigned i = 0; i < runs.waiting; ++i) {
      unsigned flow = runs.first + i, engine = engines[i % engines.size()];
      std::vector<unsigned>& list = numbers[flow];
      std::sort(list.begin(), list.end());
      list.push_back(2);
      for (unsigned number : list) send_now(*bench, engine, flow, number, 0, true);
    }
    bench->figures["parks_held_back"] = double(runs.held->size());

    double start = now_ns();
    bench->barrier = [engines, start] {
      if (now_ns() - start > 200000) {
        bench->fail("the missing numbers are still in their engines after 200 us");
        return true;
      }
      for (unsigned engine : engines)
        if (!bench->engines[engine].pending.empty()) return false;
      return true;
    };
  });
}

// The held parks and number 2 of each flow come 55.5 us after the failure.
static void engine_fail_runs(Plan& plan, unsigned waiting, bool rate_checked) {
  FailRuns runs = fail_with_runs(plan, waiting, plan.name);
  plan.rate_from = plan.now;
  plan.rate_to = plan.now + 50000;
  plan.accepted_times = true;

  // number 2 of each waiting flow releases its 3
  plan.now = runs.filled + 57000;
  send_missing(plan, runs, {0, 1, 2, 3});
  plan.wait(3000);
  plan.up(4);
  plan.wait(12000);

  plan.checks.push_back(sweep_within(runs.sweep, 50000));
  plan.checks.push_back([runs, rate_checked](Bench& b, std::string& why) {
    const int healthy = 0x0F;
    const double offered = 4 * 1e3 / 90.0;
    double from = b.plan.rate_from, to = b.plan.rate_to;
    b.figures["offered_rate_Mps"] = offered;
    b.figures["healthy_rate_fraction"] = b.accepted_in_window / ((to - from) * 1e-3) / offered;
    b.figures["pause_ns_in_window"] = lines_high_ns(b, healthy, from, to);
    if (!runs_at_failure(b, runs, why)) return false;

    // rate from the later of the pause fall and the walk's last event to the end of the window
    double start = lines_fall_after_walk(b, *runs.sweep, healthy, why);
    if (start < 0) return false;
    double fell = lines_low_since(b, healthy, start);
    b.figures["pause_fall_ns"] = fell < 0 ? -1 : fell - from;
    uint64_t accepted = 0;
    for (double at : b.accepted_at) accepted += at >= start && at < to;
    b.figures["walk_last_event_ns"] = walk_last_event(*runs.sweep) - from;
    b.figures["rate_start_ns"] = start - from;
    if (to - start < 1000) {
      why = "less than 1 us of the 50 us window left after the walk and the pause lines";
      return false;
    }
    double fraction = accepted / ((to - start) * 1e-3) / offered;
    b.figures["healthy_rate_fraction_after_walk"] = fraction;
    if (fraction < 0.95)
      why = "engines 0 to 3 accepted " + std::to_string(int(100 * fraction)) + "% of their offered rate from " +
            std::to_string(int((start - from) / 1000)) + " us to the end of the 50 us after the failure";
    else if (rate_checked && *runs.rises)
      why = "the pause lines rose before the failure, so the healthy links' rate is not measured";
    else if (rate_checked && b.figures["healthy_rate_fraction"] < 0.95)
      why = "the healthy links accepted " + std::to_string(int(100 * b.figures["healthy_rate_fraction"])) +
            "% of their offered rate in the 50 us after the failure";
    return why.empty();
  });
}

// 960 flows, more than the parked bound lets park, so the pause lines rise during the parks and
// must be low again 3 us after the walk.
static void r18_engine_fail_runs(Plan& plan, bool) { engine_fail_runs(plan, 960, false); }

// Within the bounds the pause lines stay low, and the healthy links must keep 95% of their rate
// through the 50 us after the failure.
static void r18_runs_in_bounds(Plan& plan, bool) { engine_fail_runs(plan, 200, true); }

// A first group of 52 flows (mask 1B) parks numbers 1 to 8 each, 208 a slice, below parked_bound,
// and engine 4 fails and walks them. While the down bounds apply, 460 flows of mask 0F park number
// 1 each, so that the held counts sum to 876, more than 2 x parked_bound + 320. Engine 4 rejoins,
// and engine 2 fails 5 us after link 4 is up, with every line still low under the down bounds. 2 us
// later the fills of the first group bring the counts below the normal bounds inside engine 2's
// walk, and every line must stay high until the walk is done. Engine 2 does not walk the first
// group, so the model can place its fills inside that walk. Gap ticks of 16 us keep every gap from
// timing out.
static void r18_engine_returns(Plan& plan, bool) {
  constexpr unsigned waiting_bound = 4000, parked_bound = 256, budget = 2 * parked_bound + 320;
  const unsigned first = 12000, firsts = 52, run = 8, second_first = 13000, seconds = 460;
  many_waiting(plan, seconds, second_first, 0x0F);
  plan.tick_cycles = 1440;

  // The first group's eight queues are held until engine 2's walk is over, each with a credit of
  // exactly the engine-down events of its flows in engine 4's walk. Their fills then go to the
  // retry store and take no link slot from engine 2's walk, which the released runs would
  // otherwise delay.
  std::vector<unsigned> holding;
  for (unsigned q = 0; q < 8; ++q) {
    plan.queue(300 + q, (firsts + 7 - q) / 8, q % 3, 4096);
    holding.push_back(300 + q);
  }
  for (unsigned i = 0; i < firsts; ++i) plan.preset_flow(first + i, holding[i % 8], 0x1B, 0);
  auto random = random_for("r18_engine_fail_runs");
  Traffic background;
  background.flows = spread_flows(plan, 64, 11000, 240, 16, 0x0F);
  background.engines = {0, 1, 2, 3};

  // first group, each flow's numbers back to back on one of engines 0, 1 and 3
  for (unsigned queue : holding) plan.hold(queue);
  const std::array<unsigned, 3> parking = {0, 1, 3};
  for (unsigned i = 0; i < firsts; ++i)
    for (unsigned number = 1; number <= run; ++number) {
      plan.now = (i / 3 * run + number - 1) * 90.0;
      plan.arrive(parking[i % 3], first + i, number, 0x01, number ^ (first + i));
    }
  plan.now = (firsts + 2) / 3 * run * 90.0 + 2000;
  background.rows = unsigned(55000 / 90);
  std::map<unsigned, unsigned> seq;
  generate(plan, background, seq, random);
  plan.now += 1500;

  // Counts are kept at every crossing of a normal bound or of the budget, at most once a
  // microsecond otherwise, and the latest at every change.
  struct Counts {
    using Sample = std::tuple<double, unsigned, unsigned, unsigned>;  // time, waiting, held of each slice
    std::vector<Sample> samples;
    Sample latest{-1, 0, 0, 0}, at_failure{-1, 0, 0, 0};
    int state = -1;
    double sampled = -1;
  };
  auto counts = std::make_shared<Counts>();
  plan.count_watchers.push_back([counts](unsigned waiting, const std::array<unsigned, 2>& held, double at) {
    counts->latest = {at, waiting, held[0], held[1]};
    int state = (waiting >= waiting_bound) | (held[0] >= parked_bound) << 1 | (held[1] >= parked_bound) << 2 |
                (held[0] + held[1] >= budget) << 3 | (waiting >= waiting_bound + 320) << 4;
    if (state == counts->state && at < counts->sampled + 1000) return;
    counts->state = state;
    counts->sampled = at;
    counts->samples.push_back(counts->latest);
  });

  // engine 4 down, back 20 us later, the second group parked from 58 us after its failure
  auto sweep = fail_engine(plan, 4);
  double failure = plan.now;
  plan.now = failure + 20000;
  plan.up(4);
  for (unsigned i = 0; i < seconds; ++i) {
    plan.now = failure + 58000 + i / 4 * 90.0;
    plan.arrive(i % 4, second_first + i, 1, 0x01, 1 ^ (second_first + i));
  }
  auto rejoined = std::make_shared<double>(-1);
  wait_links_up(plan, 0x10, rejoined);
  plan.wait(5000);
  plan.call([counts] { counts->at_failure = counts->latest; });
  auto second = fail_engine(plan, 2);

  // Number 0 of the first group on engines 0, 1, 3 and 4 releases each run of 8. The queues are
  // released and the second group's number 0 follows once the model's walk of engine 2 is over,
  // 6 us and 44.5 ns a waiting flow, and engine 2 comes back 10 us after the last of them. The
  // model clears the engine's down state at the rejoin and the slices only when its link is up
  // again, so no park may come in between.
  double failed = plan.now;
  const std::array<unsigned, 4> filling = {0, 1, 3, 4};
  for (unsigned i = 0; i < firsts; ++i) {
    plan.now = failed + 2000 + i / 4 * 90.0;
    plan.arrive(filling[i % 4], first + i, 0, 0x01, first + i, true);
  }
  double walked = std::max(failed + 6000 + 44.5 * (firsts + seconds), plan.now + 1000);
  plan.now = walked;
  for (unsigned queue : holding) plan.unhold(queue);
  for (unsigned i = 0; i < seconds; ++i) {
    plan.now = walked + i / 3 * 90.0;
    plan.arrive(parking[i % 3], second_first + i, 0, 0x01, second_first + i, true);
  }
  plan.wait(10000);
  plan.up(2);
  wait_links_up(plan, 0x1F);
  plan.wait(5000);

  plan.checks.push_back(sweep_within(sweep, 50000, "sweep4"));
  plan.checks.push_back(sweep_within(second, 50000, "sweep2"));
  plan.checks.push_back([sweep, second, counts, rejoined](Bench& b, std::string& why) {
    const Sweep& walk4 = *sweep;
    const Sweep& walk2 = *second;
    double end = b.plan_time(), last = walk_last_event(walk2);
    for (int k = 0; k < ENGINES; ++k) {
      std::string line = "line" + std::to_string(k);
      b.figures[line + "_pause_ns"] = lines_high_ns(b, 1 << k, walk4.down, end);
      double since = lines_low_since(b, 1 << k, last + 3000);
      b.figures[line + "_fell_after_sweep2_ns"] = std::isinf(since) ? -1 : since - walk2.down;
    }
    b.figures["sweep4_last_at_ns"] = walk_last_event(walk4) - walk4.down;
    b.figures["sweep2_last_at_ns"] = last - walk2.down;
    b.figures["engine2_down_at_ns"] = walk2.down - walk4.down;
    b.figures["link4_up_at_ns"] = *rejoined - walk4.down;
    b.figures["count_samples"] = double(counts->samples.size());
    if (!b.count_samples) {
      why = "the bench saw no waiting or held count, so the pause lines cannot be judged";
      return false;
    }
    if (*rejoined < 0) {
      why = "link 4 never reported up after its rejoin";
      return false;
    }

    // held sum from engine 2's failure until the first fill, and the first fall below the normal bounds
    auto [seen, waiting, held0, held1] = counts->at_failure;
    unsigned least = held0 + held1;
    double below = -1;
    for (auto& [at, waiting_now, held0_now, held1_now] : counts->samples) {
      if (at <= walk2.down) continue;
      if (at <= walk2.down + 2000) least = std::min(least, held0_now + held1_now);
      if (below < 0 && waiting_now < waiting_bound && held0_now < parked_bound && held1_now < parked_bound) below = at;
    }
    b.figures["waiting_at_engine2_failure"] = waiting;
    b.figures["held0_at_engine2_failure"] = held0;
    b.figures["held1_at_engine2_failure"] = held1;
    b.figures["held_sum_at_engine2_failure"] = held0 + held1;
    b.figures["held_sum_least_to_first_fill"] = least;
    if (seen < 0 || least <= budget) {
      why = "the held counts summed to " + std::to_string(least) + " between engine 2's failure and the first fill," +
            " not more than " + std::to_string(budget);
      return false;
    }

    // Once the slices are done the walk's events can still wait in the first-class FIFOs and the
    // outbound FIFOs, 2 x 32 + 42 events at 66.7 M/s, so the lines are judged until that long
    // before the last event, and the counts must fall at least 1 us earlier.
    double judged = last - 106 * 15.0;
    if (below < 0) {
      why = "the waiting flows and held counts never fell below the normal bounds after engine 2 failed";
      return false;
    }
    b.figures["below_normal_at_ns"] = below - walk2.down;
    if (below > judged - 1000) {
      char text[200];
      std::snprintf(text, sizeof text, "the counts fell below the normal bounds %.1f us after engine 2's failure, not"
                    " at least 1 us before the line check ends at %.1f us", (below - walk2.down) / 1000,
                    (judged - walk2.down) / 1000);
      why = text;
      return false;
    }

    // every line low from link 4 up to engine 2's failure, then high through its walk
    // The lines are low at the failure, and the router takes engine 2 down only after its
    // loss-of-clock watchdog, up to 1.5 us. The filter shows a level 300 ns late, so each window
    // is judged from 300 ns after its start, and the walk from 1.8 us after the failure.
    double detected = walk2.down + 1500 + 300;
    for (int k = 0; k < ENGINES; ++k) {
      double up = *rejoined + 300;
      double high_up = lines_high_ns(b, 1 << k, up, walk2.down);
      double low_walk = judged - detected - lines_high_ns(b, 1 << k, detected, judged);
      b.figures["line" + std::to_string(k) + "_high_link4_up_to_engine2_ns"] = high_up;
      for (auto& [at, lines] : b.pause_log)
        if (at >= walk2.down && (lines >> k & 1)) {
          b.figures["line" + std::to_string(k) + "_rose_after_engine2_ns"] = at - walk2.down;
          break;
        }
      char text[240];
      if (high_up > 1)
        std::snprintf(text, sizeof text, "pause line %d was high for %.0f ns between link 4 up and engine 2's failure,"
                      " while the down bounds still apply", k, high_up);
      else if (low_walk > 1)
        std::snprintf(text, sizeof text, "pause line %d was low for %.0f ns of engine 2's walk from 1.8 us to %.1f us"
                      " after the failure, after the counts fell below the normal bounds at %.1f us", k, low_walk,
                      (judged - walk2.down) / 1000, (below - walk2.down) / 1000);
      else
        continue;
      why = text;
      return false;
    }

    // engines 0, 1 and 3 after engine 4's walk, and 0, 1, 3 and 4 after engine 2's
    double fell = lines_fall_after_walk(b, walk4, 0x0B, why);
    if (fell < 0) return false;
    b.figures["lines_013_low_after_sweep4_ns"] = fell - walk4.down;
    return lines_fall_after_walk(b, walk2, 0x1B, why) >= 0;
  });
}

// What was parked at the fill of the long runs, the pause rises until then, and the flows that
// the failure is meant to find waiting. When the parked bound stopped the parks short, the test
// says so and asks for the pause rise that the specification gives instead.
struct Fill {
  std::array<std::string, 2> names;
  std::array<unsigned, 2> parked{};
  unsigned wanted = 0, waiting = 0;
  uint64_t rises = 0;
};

static std::function<bool(Bench&, std::string&)> parks_or_pause(std::shared_ptr<Fill> fill) {
  return [fill](Bench& b, std::string& why) {
    for (unsigned i = 0; i < 2; ++i) b.figures[fill->names[i] + "_parked_at_fill"] = fill->parked[i];
    b.figures["pause_rises_before_fill"] = double(fill->rises);
    unsigned fewest = std::min(fill->parked[0], fill->parked[1]);
    if (fewest < fill->wanted) {
      b.notes.push_back("the parked bound stopped the parks at " + std::to_string(fill->parked[0]) + " and " +
                        std::to_string(fill->parked[1]) + " of " + std::to_string(fill->wanted));
      if (fill->rises == 0) why = "the parks stopped at " + std::to_string(fewest) + " with no pause rise";
    }
    if (why.empty() && b.figures["sweep_flows"] < fill->waiting)
      why = "only " + std::to_string(int(b.figures["sweep_flows"])) + " flows were waiting on engine 4 at the failure";
    return why.empty();
  };
}

// Queues 470 to 481 of all groups, and 40 flows that send in order on engines 0 to 3 to them.
static std::vector<unsigned> run_queues(Plan& plan, Lanes& others) {
  std::vector<unsigned> queues;
  for (unsigned q = 470; q < 482; ++q) {
    plan.queue(q, 64, q % 3, 4096);
    queues.push_back(q);
  }
  others = pin_flows(plan, 40, 8600, queues, {0, 1, 2, 3});
  return queues;
}

// Engine 4 fails, and after hold_ns the missing number of each waiting flow follows, a quarter
// frame apart on engines 0 to 3, then engine 4 comes back. The missing numbers belong to jobs
// accepted before the parks, so a pause line does not hold them back.
static void fail_and_fill(Plan& plan, double hold_ns, unsigned first, unsigned count, unsigned number,
                          std::shared_ptr<Fill> fill, std::shared_ptr<Held> held = nullptr) {
  auto sweep = fail_engine(plan, 4);
  plan.wait(hold_ns);
  if (held) send_held(plan, held);
  for (unsigned i = 0; i < count; ++i) {
    plan.now += 90.0 / 4;
    plan.arrive(i % 4, first + i, number, 0x01, number ^ (first + i), true);
  }
  plan.wait(4000);
  plan.up(4);
  plan.wait(12000);
  plan.checks.push_back(sweep_within(sweep, 50000));
  plan.checks.push_back(parks_or_pause(fill));
}

// Flows 8500 (slice 0) and 8501 (slice 1), on queues 460 and 463 of group 0, park 1 to 1,550
// from engines 0 to 3 while number 0 of each is late on engine 3, and 96 flows of mask 1F park
// number 1, so each slice holds 1,598. Both gaps fill, and engine 4 fails 1.5 us later while the
// runs are being released and the 40 flows go on in order at 33 M/s. The slice moves expected in
// steps as the releases probe, so each long flow's engine-down event lands inside its run with
// the number reached at the sweep, which the model leaves free.
static void r20_two_long_runs(Plan& plan, bool) {
  plan.tick_cycles = 720;
  plan.gap_timeout = 31;
  const std::array<unsigned, 2> flows = {8500, 8501};
  const unsigned run = 1550, waiting = 96, first_waiting = 8700;
  plan.queue(460, 256, 0, 4096);
  plan.queue(463, 256, 0, 4096);
  plan.preset_flow(flows[0], 460, 0x1F, 0);
  plan.preset_flow(flows[1], 463, 0x1F, 0);
  Lanes others;
  std::vector<unsigned> queues = run_queues(plan, others);
  for (unsigned i = 0; i < waiting; ++i) plan.preset_flow(first_waiting + i, queues[i % queues.size()], 0x1F, 0);

  unsigned job = 0;
  for (unsigned i = 0; i < waiting; ++i, ++job) {
    plan.now = job / 4 * 90.0;
    plan.arrive(job % 4, first_waiting + i, 1, 0x01, 1 ^ (first_waiting + i));
  }
  for (unsigned n = 1; n <= run; ++n)
    for (unsigned flow : flows) {
      plan.now = job / 4 * 90.0;
      plan.arrive(job % 4, flow, n, 0x01, n ^ flow);
      ++job;
    }

  plan.now = (job + 3) / 4 * 90.0 + 1000;
  auto fill = std::make_shared<Fill>(Fill{{"flow8500", "flow8501"}, {}, run, waiting});
  plan.call([fill, flows] {
    bench->model_to_now();
    for (unsigned i = 0; i < 2; ++i) fill->parked[i] = bench->model->read(flows[i]).parked;
    fill->rises = bench->pause_rises;
  });
  for (unsigned flow : flows) plan.arrive(3, flow, 0, 0x01, flow, true);

  // The parks that the pause kept in the engines are dropped, so the two flows end with their
  // runs and start no new wait while engine 4 is down.
  hold_back(plan, flows[0], 2);
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, others, seq, {0, 1, 2, 3}, 70000, 120);
  plan.wait(1500);

  // each long flow's event comes inside its run, the walk's 50 us applies to it too
  auto inside = watch(plan, [flows](const ref::Event& event) {
    return event.code == ref::CODE_ENGINE_DOWN && (event.flow == flows[0] || event.flow == flows[1]);
  });
  plan.checks.push_back([inside, fill, flows](Bench& b, std::string& why) {
    for (unsigned i = 0; i < 2; ++i) {
      std::string name = fill->names[i];
      unsigned seen = 0;
      for (auto& [key, at] : *inside)
        if (std::get<0>(key) == flows[i]) {
          ++seen;
          unsigned number = std::get<1>(key);
          b.figures[name + "_reported_at_number"] = number;
          b.figures[name + "_reported_at_ns"] = at - b.down_time.begin()->second + b.t0;
          if (number < 1 || number > fill->parked[i])
            why = name + " got its engine-down event at number " + std::to_string(number) + ", outside its run of " +
                  std::to_string(fill->parked[i]);
        }
      if (seen != 1 && why.empty())
        why = name + " got " + std::to_string(seen) + " engine-down events while its run was released";
    }
    return why.empty();
  });
  fail_and_fill(plan, 65000, first_waiting, waiting, 0, fill);
}

// The same second-class backlog built from runs that the model can place: 96 flows of mask 1F
// on queues 470 to 481 each park 1 to 32 and 34 from engines 0 to 3, 1,584 a slice. Number 0 of
// each comes late on engine 4, so each fill queues a run of 32 in one operation and leaves its
// flow waiting on 33 behind that run. Engine 4 fails 4 us after its last fill while the 40 flows
// go on in order at 33 M/s for 70 us. Number 33 comes 150 us after the failure, so that a late
// engine-down event still finds its flow waiting.
static void r20_filled_runs(Plan& plan, bool) {
  plan.tick_cycles = 720;
  plan.gap_timeout = 31;
  const unsigned flows = 96, first = 8800;
  Lanes others;
  std::vector<unsigned> queues = run_queues(plan, others);
  for (unsigned i = 0; i < flows; ++i) plan.preset_flow(first + i, queues[i % queues.size()], 0x1F, 0);

  // 34 first, so that every flow waits however far the parks get
  std::vector<unsigned> numbers = {34};
  for (unsigned n = 1; n <= 32; ++n) numbers.push_back(n);
  unsigned job = 0;
  for (unsigned n : numbers)
    for (unsigned i = 0; i < flows; ++i, ++job) {
      plan.now = job / 4 * 90.0;
      plan.arrive(job % 4, first + i, n, 0x01, n ^ (first + i));
    }

  double start = (job + 3) / 4 * 90.0 + 1000;
  plan.now = start;
  auto fill = std::make_shared<Fill>(Fill{{"slice0", "slice1"}, {}, 1584, flows});
  plan.call([fill] {
    bench->model_to_now();
    for (unsigned slice = 0; slice < 2; ++slice) fill->parked[slice] = bench->model->parked(slice);
    fill->rises = bench->pause_rises;
  });
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, others, seq, {0, 1, 2, 3}, 70000, 120);
  for (unsigned i = 0; i < flows; ++i) {
    plan.now = start + i * 90.0;
    plan.arrive(4, first + i, 0, 0x01, first + i, true);
  }
  plan.now = start + 2000;
  auto held = hold_back(plan, first, flows);
  plan.now = start + flows * 90.0 + 4000;
  fail_and_fill(plan, 150000, first, flows, 33, fill, held);
}

// The close of flow 8200 (queue 420, group 0) reaches slice 0 while slice 0 cannot emit: a
// transmit reset stops the links, and 30 in-order flows of slice 0 fill group 0's path and then
// the first-class FIFO. Open attempts on queue 421 (group 1) follow back to back until one is
// taken, and the flow then sends again on its new queue.
static void close_marker_stall(Plan& plan, bool) {
  const unsigned flow = 8200, old_queue = 420, new_queue = 421;
  plan.queue(old_queue, 64, 0, 256);
  plan.queue(new_queue, 64, 1, 256);
  const std::vector<unsigned> load_queues = {423, 426, 429, 432, 435, 438};
  for (unsigned q : load_queues) plan.queue(q, 128, 0, 1024);
  plan.preset_flow(flow, old_queue, 0x1F, 0);
  std::vector<unsigned> load;
  for (unsigned i = 0; i < 30; ++i) {
    plan.preset_flow(8300 + 2 * i, load_queues[i % load_queues.size()], 0x1F, 0);
    load.push_back(8300 + 2 * i);
  }
  for (unsigned n = 0; n < 20; ++n) {
    plan.now = n * 200.0;
    plan.arrive(0, flow, n, 0x01, n ^ flow);
  }

  struct Attempt {
    double at;
    bool refused;
  };
  struct Stall {
    int stage = 0;
    double reset = -1, close = -1, answered = -1, accepted = -1, open_at = -1;
    double slice_out = -1, pins = -1, last_out = 0;
    uint64_t taken = 0, left = 0;
    int close_status = -1, open_status = -1, resets = 0, reset_base = 0;
    std::vector<Attempt> attempts;
    std::map<unsigned, unsigned> next;
  };
  auto stall = std::make_shared<Stall>();
  plan.now = 0;
  plan.call([stall, flow] {
    bench->stage_watch = [stall, flow](int stage, unsigned tag, unsigned, unsigned code) {
      if (tag & 1) return;
      if (stage == 2) ++stall->taken;
      if (stage != 3) return;
      ++stall->left;
      stall->last_out = bench->plan_time();
      if (tag == flow && code == ref::CODE_CLOSE_MARKER && stall->slice_out < 0) stall->slice_out = stall->last_out;
    };
  });
  plan.watchers.push_back([stall, flow](const ref::Event& event, double at) {
    if (event.flow == flow && event.code == ref::CODE_CLOSE_MARKER && stall->pins < 0) stall->pins = at;
  });

  // Each refused attempt starts the next one at once.
  auto attempt = std::make_shared<std::function<void()>>();
  *attempt = [stall, attempt, flow, new_queue] {
    bench->flow_op(1, flow, new_queue, 0x1F, 20, [stall, attempt](int bus, int status, int) {
      Bench& b = *bench;
      bool refused = bus == QSPI_REFUSED;
      stall->attempts.push_back(Attempt{b.plan_time(), refused});
      if (refused && stall->attempts.size() < 200) {
        (*attempt)();
      } else if (!refused) {
        stall->accepted = b.plan_time();
        stall->open_status = status;
        // The model takes no open while it still counts a marker inside, up to 6 us after the
        // close, and no arrival of the flow until 6 us after the open.
        stall->open_at = std::max(stall->accepted, stall->close + 6200);
      }
    });
  };

  plan.now = 5000;
  plan.monitor = [stall, attempt, flow, new_queue, load](Bench& b) {
    double t = b.plan_time();
    // Six transmit resets, each requested once the one before has ended, keep the links idle,
    // because a link sends no slot until 64 frame times after its reset.
    if (stall->stage >= 1 && stall->resets < 6 && !b.in_reset[D_TX] &&
        b.reset_count[D_TX] == stall->reset_base + stall->resets) {
      Access access;
      access.op = 1;
      access.addr = REG_DOMAIN_RESET;
      access.wdata = 1u << D_TX;
      b.host.push_back(access);
      ++stall->resets;
    }
    if (stall->stage == 0 && t >= 5000) {
      stall->reset_base = b.reset_count[D_TX];
      stall->stage = 1;
    } else if (stall->stage == 1 && b.in_reset[D_TX]) {
      stall->reset = t;
      // 2 us at full rate on all five engines, then one completion every 800 ns
      for (unsigned row = 0; row < 22; ++row)
        for (unsigned e = 0; e < 5; ++e) {
          unsigned tag = load[(row * 5 + e) % load.size()];
          send_now(b, tag / 2 % 5, tag, stall->next[tag]++, row * 90.0);
        }
      for (unsigned i = 0; i < 25; ++i) {
        unsigned tag = load[i % load.size()];
        send_now(b, tag / 2 % 5, tag, stall->next[tag]++, 2000 + 800.0 * i);
      }
      stall->stage = 2;
    } else if (stall->stage == 2) {
      if (t > stall->reset + 8000) {
        b.fail("slice 0 did not stall within 8 us of the transmit reset");
        stall->stage = 9;
      } else if (t > stall->last_out + 400 && stall->taken - stall->left >= 4 && t > stall->reset + 1000) {
        b.model_to_now();
        stall->close = t;
        ref::HostStatus want = b.model->close(flow);
        if (want != ref::HostStatus::ok) b.fail("the model refused the close of flow " + std::to_string(flow));
        b.flow_op(2, flow, 0, 0, 0, [stall, attempt](int bus, int status, int) {
          stall->close_status = bus == QSPI_DONE ? status : 1;
          stall->answered = bench->plan_time();
          (*attempt)();
        });
        stall->stage = 3;
      }
    } else if (stall->stage == 3 && stall->open_at >= 0 && t >= stall->open_at) {
      b.model_to_now();
      if (b.model->open(flow, new_queue, 0x1F, 20) != ref::HostStatus::ok) b.fail("the model refused the reopen");
      for (unsigned n = 20; n < 30; ++n) send_now(b, 1, flow, n, 6200 + 100.0 * (n - 20));
      stall->stage = 4;
    }
  };
  plan.now = 60000;
  for (unsigned n = 0; n < 20; ++n) plan.expect(old_queue, flow, n, 0x01);
  plan.expect(old_queue, flow, 20, ref::CODE_CLOSE_MARKER);
  for (unsigned n = 20; n < 30; ++n) plan.expect(new_queue, flow, n, 0x01);

  plan.checks.push_back([stall](Bench& b, std::string& why) {
    unsigned refused = 0, early = 0;
    for (const Attempt& item : stall->attempts) {
      if (item.refused) ++refused;
      if (!item.refused && stall->pins >= 0 && item.at < stall->pins) ++early;
    }
    b.figures["close_ns"] = stall->close;
    b.figures["marker_slice_out_ns"] = stall->slice_out;
    b.figures["marker_pins_ns"] = stall->pins;
    b.figures["open_attempts"] = double(stall->attempts.size());
    b.figures["open_refused"] = refused;
    b.figures["open_accepted_ns"] = stall->accepted;
    if (stall->reset < 0) why = "the transmit reset was never seen";
    else if (stall->close < 0) why = "slice 0 never stalled, so the close was not sent";
    else if (stall->close_status != 0) why = "the close answered " + std::to_string(stall->close_status);
    else if (stall->attempts.empty()) why = "no open attempt was made";
    else if (stall->slice_out < 0 || stall->pins < 0) why = "the close marker never left";
    else if (stall->slice_out < stall->attempts.front().at)
      why = "the marker left the slice at " + std::to_string(int(stall->slice_out)) +
            " ns, before the first open attempt was answered";
    else if (early)
      why = "open accepted at " + std::to_string(int(stall->accepted)) + " ns while the close marker was inside (left the slice at " +
            std::to_string(int(stall->slice_out)) + " ns, the pins at " + std::to_string(int(stall->pins)) + " ns)";
    else if (stall->accepted < 0) why = "no open was accepted after the marker left";
    else if (stall->open_status != 0) why = "the slice answered the reopen with status " + std::to_string(stall->open_status);
    return why.empty();
  });
}

// SECOND CLASS SEEN FROM OUTSIDE THE SLICE
// The bench cannot see an event's class, so it uses two signs of it. Within a class a slice
// sends in the order in which the arrivals entered it, and a first-class event goes ahead of
// every second-class one, so an in-order completion that a later arrival of its slice overtakes
// at the slice output went second class. Not every such completion is overtaken, so the bench
// also keeps the pending table of the specification as it sees it: the model's events of each
// arrival, taken when the arrival enters its slice, and the events leaving the slice. There an
// arrival's own event is second class when its flow has a live way or its set a live ANY way,
// and every released completion is second class. Its positions follow the order in which the
// arrivals enter the slice, which is the order of S5 up to a few cycles.
struct ClassWatch {
  using Key = std::pair<unsigned, unsigned>;
  struct Way {
    bool valid = false, any = false;
    unsigned tag = 0;
    uint64_t position = 0;
  };
  struct Side {
    std::array<std::array<Way, 2>, 512> sets{};
    uint64_t added = 0, left = 0, entered = 0;
    std::map<std::tuple<unsigned, unsigned, unsigned>, uint64_t> items;
    std::map<uint64_t, Key> in_order;           // entry number -> in-order completion not yet out
  };
  std::array<Side, 2> sides;
  std::map<unsigned, std::deque<ref::Event>> model_events;  // per flow, not yet matched to an arrival
  std::set<Key> parked;
  std::map<Key, uint64_t> entry;
  size_t seen = 0;
  uint64_t any_made = 0;
  std::map<Key, double> start;                  // in-order completions, frame pin time
  std::set<Key> table_second, overtaken;
  std::vector<double> second_latency, other_latency;

  static unsigned set_of(unsigned local) {
    unsigned high = local >> 9 & 0xF;
    return (local & 0x1FF) ^ (high << 5 | high);
  }
  static bool live(const Side& side, const Way& way) {
    return way.valid && way.position > side.left && way.position - side.left < 4096;
  }

  void arrival(Bench& b, unsigned tag, unsigned seq) {
    b.model_to_now();
    const auto& events = b.model->events();
    for (; seen < events.size(); ++seen) model_events[events[seen].flow].push_back(events[seen]);

    Side& side = sides[tag & 1];
    Key key{tag, seq};
    entry[key] = ++side.entered;
    unsigned local = tag >> 1;
    auto& list = model_events[tag];
    auto& ways = side.sets[set_of(local)];
    bool pending = false;
    for (const Way& way : ways)
      if (live(side, way) && (way.any || way.tag == local)) pending = true;

    std::vector<ref::Event> second;
    if (list.empty() || list.front().seq != seq) {
      parked.insert(key);
    } else {
      if (pending) second.push_back(list.front());
      list.pop_front();
      auto found = b.in_order_start.find(key);
      if (found != b.in_order_start.end()) {
        start[key] = found->second.start;
        side.in_order[side.entered] = key;
        if (pending) table_second.insert(key);
      }
      while (!list.empty() && parked.erase({tag, list.front().seq})) {
        second.push_back(list.front());
        list.pop_front();
      }
    }
    if (second.empty()) return;

    for (const ref::Event& event : second)
      side.items[std::make_tuple(unsigned(event.flow), unsigned(event.seq), unsigned(event.code))] = ++side.added;
    Way* chosen = nullptr;
    for (Way& way : ways)
      if (live(side, way) && !way.any && way.tag == local) chosen = &way;
    for (Way& way : ways)
      if (!chosen && !live(side, way)) chosen = &way;
    for (Way& way : ways)
      if (!chosen && live(side, way) && way.any) chosen = &way;
    if (!chosen) {
      chosen = &ways[0];
      chosen->any = true;
      ++any_made;
    } else if (!live(side, *chosen)) {
      chosen->any = false;
      chosen->tag = local;
    }
    chosen->valid = true;
    chosen->position = side.added;
  }

  void departure(unsigned tag, unsigned seq, unsigned code) {
    Side& side = sides[tag & 1];
    auto item = side.items.find(std::make_tuple(tag, seq, code));
    if (item != side.items.end()) {
      side.left = std::max(side.left, item->second);
      side.items.erase(item);
    }
    auto found = entry.find({tag, seq});
    if (code >= ref::CODE_ROUTER_BASE || found == entry.end()) return;
    for (auto& [number, key] : side.in_order)
      if (number < found->second) overtaken.insert(key);
    side.in_order.erase(found->second);
    entry.erase(found);
  }
};

// 128 flows, eight to each of eight pending-table sets of each slice, over 32 queues of all
// groups, every link at full rate, a third early.
static void any_ways(Plan& plan, bool full) {
  auto random = random_for(plan.name);
  plan.expect_no_pause = true;
  std::vector<unsigned> queues;
  for (unsigned q = 480; q < 512; ++q) {
    plan.queue(q, 64, q % 3, 1024);
    queues.push_back(q);
  }
  Traffic traffic;
  for (unsigned k = 0; k < 8; ++k)
    for (unsigned set = 0; set < 8; ++set)
      for (unsigned slice = 0; slice < 2; ++slice) {
        unsigned chosen = 37 * set + 11;
        unsigned local = k << 9 | (chosen ^ (k << 5 | k));
        unsigned tag = local << 1 | slice;
        plan.preset_flow(tag, queues[traffic.flows.size() % queues.size()], 0x1F, 0);
        traffic.flows.push_back(tag);
      }
  std::shuffle(traffic.flows.begin(), traffic.flows.end(), random);
  traffic.rows = full ? 6000 : 400;
  std::map<unsigned, unsigned> seq;
  generate(plan, traffic, seq, random);
  plan.rate_from = 2000;
  plan.rate_to = frames_ns(traffic.rows) - 500;
  plan.wait(frames_ns(traffic.rows) + 1000);

  auto classes = std::make_shared<ClassWatch>();
  plan.now = 0;
  plan.call([classes] {
    bench->stage_watch = [classes](int stage, unsigned tag, unsigned seq, unsigned code) {
      if (stage == 2) classes->arrival(*bench, tag, seq);
      if (stage == 3) classes->departure(tag, seq, code);
    };
  });
  plan.watchers.push_back([classes](const ref::Event& event, double at) {
    auto found = classes->start.find({event.flow, event.seq});
    if (found == classes->start.end() || event.code >= ref::CODE_ROUTER_BASE) return;
    double latency = at + bench->t0 - found->second;
    bool second = classes->table_second.count(found->first) || classes->overtaken.count(found->first);
    (second ? classes->second_latency : classes->other_latency).push_back(latency);
    classes->start.erase(found);
  });
  plan.checks.push_back(figure_at_least("accepted_rate_Mps", 55.5));
  plan.checks.push_back(figure_at_least("early_fraction", 0.30));
  plan.checks.push_back([classes](Bench& b, std::string& why) {
    auto worst = [](const std::vector<double>& values) {
      return values.empty() ? 0.0 : *std::max_element(values.begin(), values.end());
    };
    b.figures["any_ways_made"] = double(classes->any_made);
    b.figures["any_reclassified"] = double(classes->second_latency.size());
    b.figures["any_reclassified_overtaken"] = double(classes->overtaken.size());
    b.figures["any_reclassified_by_table"] = double(classes->table_second.size());
    b.figures["any_reclassified_latency_max_ns"] = worst(classes->second_latency);
    b.figures["other_in_order_measured"] = double(classes->other_latency.size());
    b.figures["other_in_order_latency_max_ns"] = worst(classes->other_latency);
    if (!b.class_monitor) why = "the pending-table monitor is missing";
    else if (classes->any_made == 0) why = "no ANY way was made";
    else if (b.any_ways_formed == 0) why = "the bench made ANY ways but the slices counted none";
    else if (b.in_order_any == 0) why = "the slices reported no in-order completion reclassified by ANY";
    else if (classes->other_latency.empty()) why = "no other in-order completion was measured";
    else if (worst(classes->other_latency) > 1500)
      why = "in-order latency " + std::to_string(int(worst(classes->other_latency))) +
            " ns outside the ANY reclassification is above 1500 ns";
    return why.empty();
  });
}

// LINK TRAINING AND CREDIT CAPTURE
// Engine link k runs at the clock insertion delay of its sweep point, and its lanes have skews
// of up to a third of a bit, with lane k mod 4 half a bit late. +link_delay=<ps> puts every
// link at one point and +lane_skew=0 removes the skews.
constexpr double TAP_NS = 0.025;   // DELAYF tap, assumed
constexpr double BIT_NS = 2.5;
static const std::array<int, 5> sweep_ps = {0, 600, 1100, 1600, 2200};

struct PinTiming {
  std::array<int, 5> clock_ps{};
  std::array<std::array<int, 4>, 5> lane_ps{};
};

static std::shared_ptr<PinTiming> sweep_timing(Plan& plan) {
  auto timing = std::make_shared<PinTiming>();
  auto random = random_for(plan.name);
  std::uniform_int_distribution<int> skew(0, 833);
  bool skews = !plan.options.count("lane_skew") || plan.options["lane_skew"] != "0";
  for (int k = 0; k < 5; ++k) {
    timing->clock_ps[k] = plan.options.count("link_delay") ? std::stoi(plan.options["link_delay"]) : sweep_ps[k];
    for (int lane = 0; lane < 4; ++lane) timing->lane_ps[k][lane] = skews ? skew(random) : 0;
    if (skews) timing->lane_ps[k][k % 4] = 1250;
  }
  plan.prepare = [timing](Bench& b) {
    for (int k = 0; k < 5; ++k) {
      b.engines[k].clock_delay_ps = timing->clock_ps[k];
      b.engines[k].lane_delay_ps = timing->lane_ps[k];
    }
  };
  return timing;
}

using Registers = std::map<uint32_t, uint32_t>;

static void read_registers(Plan& plan, const std::vector<uint32_t>& addresses, std::shared_ptr<Registers> values) {
  plan.call([addresses, values] {
    for (uint32_t addr : addresses) bench->read(addr, [values, addr](uint32_t value) { (*values)[addr] = value; });
  });
}

static std::vector<uint32_t> lane_registers() {
  std::vector<uint32_t> list;
  for (uint32_t i = 0; i < 20; ++i) list.push_back(REG_LANE_BASE + i);
  return list;
}

// Holds the plan until the status register shows every link of the mask up.
// When seen is given, it takes the plan time at which the read that first showed the links up
// was issued.
static void wait_links_up(Plan& plan, unsigned mask, std::shared_ptr<double> seen) {
  plan.call([mask, seen] {
    Bench& b = *bench;
    auto reading = std::make_shared<bool>(false);
    auto up = std::make_shared<bool>(false);
    double start = now_ns();
    b.barrier = [&b, reading, up, mask, start, seen] {
      if (*up) return true;
      if (now_ns() - start > 200000) {
        b.fail("engine links " + std::to_string(mask) + " not all up 200 us after their rejoin began");
        return true;
      }
      if (!*reading) {
        *reading = true;
        double issued = b.plan_time();
        b.read(REG_STATUS, [reading, up, mask, seen, issued](uint32_t value) {
          *reading = false;
          *up = (value & mask) == mask;
          if (*up && seen) *seen = issued;
        });
      }
      return false;
    };
  });
}

// A lane is sensible when it is trained, its window is at least the minimum width of 32 taps and
// at most a bit, and its tap puts the sample within 0.45 ns of the bit centre, from the pin
// timing that the bench applied. A lane whose sample then lies b whole bits late must be slipped
// so that b + slip is the same on every lane of its link (b - slip if the slip counts the other
// way, the same way on every link).
static bool lanes_sensible(Bench& b, const PinTiming& timing, const Registers& values, const std::string& when,
                           std::string& why) {
  double worst = 0;
  unsigned narrowest = 127;
  std::array<std::array<std::set<int>, 5>, 2> aligned;
  for (int k = 0; k < 5; ++k)
    for (int lane = 0; lane < 4; ++lane) {
      uint32_t addr = REG_LANE_BASE + 4 * k + lane;
      auto found = values.find(addr);
      std::string name = when + ": link " + std::to_string(k) + " lane " + std::to_string(lane);
      if (found == values.end()) {
        why = name + " register was not read";
        return false;
      }
      uint32_t value = found->second;
      unsigned tap = value & 0x7F, slip = value >> 8 & 3, width = value >> 16 & 0x7F;
      if (!(value >> 31)) {
        why = name + " is not trained";
        return false;
      }
      if (width < 32 || width > 100) {
        why = name + " reports a passing window of " + std::to_string(width) + " taps";
        return false;
      }
      double skew = (timing.lane_ps[k][lane] - timing.clock_ps[k]) / 1000.0 + tap * TAP_NS;
      int late = int(std::lround(skew / BIT_NS));
      double error = std::fabs(skew - late * BIT_NS);
      if (error > 0.45) {
        char text[200];
        std::snprintf(text, sizeof text, "%s: tap %u samples %.2f ns from the bit centre", name.c_str(), tap, error);
        why = text;
        return false;
      }
      worst = std::max(worst, error);
      narrowest = std::min(narrowest, width);
      aligned[0][k].insert(late + int(slip));
      aligned[1][k].insert(late - int(slip));
    }
  bool plus = true, minus = true;
  for (int k = 0; k < 5; ++k) {
    plus = plus && aligned[0][k].size() == 1;
    minus = minus && aligned[1][k].size() == 1;
  }
  b.figures[when + "_centre_error_max_ns"] = worst;
  b.figures[when + "_window_min_taps"] = narrowest;
  if (!plus && !minus) why = when + ": the bit slips do not line up the lanes of every link";
  return why.empty();
}

// Every link trains at reset, carries traffic, loses its clock in turn, trains again, rejoins
// and carries traffic again.
static void link_train_sweep(Plan& plan, bool) {
  auto timing = sweep_timing(plan);
  plan.check_latency = true;
  std::vector<unsigned> queues;
  for (unsigned q = 0; q < 6; ++q) {
    plan.queue(100 + q, 64, q % 3, 1024);
    queues.push_back(100 + q);
  }
  Lanes lanes = pin_flows(plan, 20, 1200, queues, {0, 1, 2, 3, 4});
  std::map<unsigned, unsigned> seq;
  auto before = std::make_shared<Registers>();
  auto after = std::make_shared<Registers>();
  auto requests = std::make_shared<std::array<uint64_t, 5>>();
  plan.call([requests] {
    for (int k = 0; k < 5; ++k) (*requests)[k] = bench->engines[k].requests;
  });
  std::vector<uint32_t> first = lane_registers();
  first.push_back(REG_LINK_TRAIN);
  first.push_back(REG_LINK_CRC_LIMIT);
  read_registers(plan, first, before);
  send_lanes(plan, lanes, seq, {0, 1, 2, 3, 4}, 10000);
  plan.wait(12000);

  // one link at a time, so the model's link changes never overlap
  for (unsigned k = 0; k < 5; ++k) {
    plan.down(k);
    plan.wait(3000);
    plan.up(k);
    plan.wait(12000);
  }
  wait_links_up(plan, 0x1F);
  plan.wait(1000);
  send_lanes(plan, lanes, seq, {0, 1, 2, 3, 4}, 10000);
  plan.wait(12000);
  std::vector<uint32_t> last = lane_registers();
  last.push_back(REG_LINK_TRAIN);
  for (uint32_t k = 0; k < 5; ++k) last.push_back(REG_COUNTER_BASE + 2 * (CNT_LINK_DOWN + k));
  read_registers(plan, last, after);

  // +lane_check=0 leaves the registers out, for a copy of the RTL whose training is forced off
  if (plan.options.count("lane_check") && plan.options["lane_check"] == "0") return;
  plan.checks.push_back([timing, before, after, requests](Bench& b, std::string& why) {
    for (int k = 0; k < 5; ++k) {
      const EngineLink& link = b.engines[k];
      b.figures["engine" + std::to_string(k) + "_requests"] = double(link.requests);
      b.figures["engine" + std::to_string(k) + "_training_frames"] = double(link.training_frames);
      if ((*requests)[k] == 0) why = "engine " + std::to_string(k) + " got no retrain request at reset";
      else if (link.requests == (*requests)[k]) why = "engine " + std::to_string(k) + " got no retrain request at its rejoin";
      else if ((*after)[REG_COUNTER_BASE + 2 * (CNT_LINK_DOWN + k)] == 0)
        why = "link " + std::to_string(k) + " never counted a link-down";
      if (!why.empty()) return false;
    }
    uint32_t trained = (*after)[REG_LINK_TRAIN];
    b.figures["link_train_after"] = trained;
    if ((*before)[REG_LINK_CRC_LIMIT] != 8) why = "LINK_CRC_LIMIT reads " + std::to_string((*before)[REG_LINK_CRC_LIMIT]) + " after reset";
    else if ((trained & 0x1F) != 0 || (trained >> 8 & 0x1F) != 0x1F)
      why = "LINK_TRAIN reads " + std::to_string(trained) + " after every link retrained";
    if (!why.empty()) return false;
    return lanes_sensible(b, *timing, *before, "lanes_at_reset", why) && lanes_sensible(b, *timing, *after, "lanes_at_rejoin", why);
  });
}

// Link 2 counts eight CRC errors in 1.3 us and must go down, send the engine-down events of its
// waiting flows, train again and rejoin, while links 0, 1, 3 and 4 carry full-rate traffic.
static void link_retrain_crc(Plan& plan, bool) {
  plan.tick_cycles = 450;   // gap timeouts well after the rejoin
  plan.gap_timeout = 31;
  plan.check_latency = true;
  std::vector<unsigned> healthy_queues;
  for (unsigned q = 0; q < 6; ++q) {
    plan.queue(110 + q, 64, q % 3, 1024);
    if (q < 4) healthy_queues.push_back(110 + q);
  }
  Lanes healthy = pin_flows(plan, 16, 1300, healthy_queues, {0, 1, 3, 4});
  Lanes own = pin_flows(plan, 4, 1320, {114, 115}, {2});
  for (unsigned i = 0; i < 20; ++i) plan.preset_flow(1340 + i, 114 + i % 2, 0x04, 0);
  plan.preset_flow(1398, 115, 0x04, 0);
  std::map<unsigned, unsigned> seq;
  // +crc_limit=<n> sets LINK_CRC_LIMIT, which shows the checks fail when the link stays up
  unsigned crc_limit = 8;
  if (plan.options.count("crc_limit")) {
    crc_limit = unsigned(std::stoul(plan.options["crc_limit"]));
    plan.registers.push_back({REG_LINK_CRC_LIMIT, crc_limit});
  }

  auto requests = std::make_shared<std::array<uint64_t, 5>>();
  auto limit = std::make_shared<Registers>();
  plan.call([requests] {
    for (int k = 0; k < 5; ++k) (*requests)[k] = bench->engines[k].requests;
  });
  read_registers(plan, {REG_LINK_CRC_LIMIT}, limit);
  send_lanes(plan, healthy, seq, {0, 1, 3, 4}, 150000);
  send_lanes(plan, own, seq, {2}, 8000);
  plan.wait(9000);
  for (unsigned i = 0; i < 20; ++i) plan.arrive(2, 1340 + i, 1, 0x01, 1);
  plan.wait(3000);

  // eight bad frames, each followed by an idle frame, so the link keeps its lock
  double errors = plan.now;
  for (unsigned n = 0; n < 8; ++n) {
    plan.corrupt(2);
    plan.arrive(2, 1398, n, 0x01, n);
    plan.wait(180);
  }
  plan.wait(2000);
  plan.call([errors] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_down(2);
  });

  // status and LINK_TRAIN are polled from the errors on until the link is back
  struct Watch {
    double down = -1, training = -1, up = -1;
    uint32_t trained = 0;
  };
  auto seen = std::make_shared<Watch>();
  plan.now = errors;
  plan.call([seen] {
    // the link-down counts from the eighth error, before the events can leave
    bench->down_time[2] = now_ns() + 7 * 180;
    bench->down_last_event[2] = 0;
    auto poll = std::make_shared<std::function<void()>>();
    *poll = [seen, poll] {
      bench->read(REG_STATUS, [seen, poll](uint32_t status) {
        bench->read(REG_LINK_TRAIN, [seen, poll, status](uint32_t train) {
          double t = bench->plan_time();
          if (!(status >> 2 & 1) && seen->down < 0) seen->down = t;
          if ((train >> 2 & 1) && seen->training < 0) seen->training = t;
          if (seen->down >= 0 && (status >> 2 & 1)) {
            seen->up = t;
            seen->trained = train;
          } else if (t < 200000) {
            (*poll)();
          }
        });
      });
    };
    (*poll)();
  });
  plan.now = errors + 8 * 180 + 2000;
  plan.rate_from = errors - 1000;
  plan.rate_to = errors + 110000;

  // The model's rejoin starts once the walk is over, and it takes the link as locked again after
  // the training time of its timing.
  plan.wait(8000);
  plan.call([] {
    Bench& b = *bench;
    b.model_to_now();
    b.model->engine_up(2);
  });
  plan.wait(121000);
  for (unsigned i = 0; i < 20; ++i) plan.arrive(2, 1340 + i, 0, 0x01, 0);
  for (unsigned n = 0; n < 8; ++n) plan.arrive(2, 1398, n, 0x01, n);
  send_lanes(plan, own, seq, {2}, 8000);
  plan.wait(12000);

  for (unsigned i = 0; i < 20; ++i) {
    plan.expect(114 + i % 2, 1340 + i, 0, 0xF4);
    plan.expect(114 + i % 2, 1340 + i, 0, 0x01);
    plan.expect(114 + i % 2, 1340 + i, 1, 0x01);
  }
  plan.checks.push_back(figure_at_most("engine2_down_to_last_error_ns", 50000));
  plan.checks.push_back(figure_at_least("engine2_down_to_last_error_ns", 1));
  plan.checks.push_back(rate_kept(healthy_queues, 0.95));
  plan.checks.push_back([seen, requests, limit, errors, crc_limit](Bench& b, std::string& why) {
    b.figures["link2_down_after_errors_ns"] = seen->down - errors;
    b.figures["link2_up_after_errors_ns"] = seen->up - errors;
    if ((*limit)[REG_LINK_CRC_LIMIT] != crc_limit)
      why = "LINK_CRC_LIMIT reads " + std::to_string((*limit)[REG_LINK_CRC_LIMIT]) + ", not " + std::to_string(crc_limit);
    else if (seen->down < 0) why = "link 2 never went down after eight CRC errors";
    else if (seen->training < 0) why = "LINK_TRAIN never showed link 2 training";
    else if (seen->up < 0) why = "link 2 did not come back up";
    else if (!(seen->trained >> 10 & 1)) why = "LINK_TRAIN does not show link 2 trained after its rejoin";
    else if (seen->up > errors + 118000) why = "link 2 came back up only " + std::to_string(int(seen->up - errors)) + " ns after the errors";
    if (!why.empty()) return false;
    for (int k = 0; k < 5; ++k) {
      uint64_t asked = b.engines[k].requests - (*requests)[k];
      if (k == 2 && asked == 0) why = "engine 2 got no retrain request";
      if (k != 2 && asked != 0) why = "engine " + std::to_string(k) + " was asked to retrain";
    }
    return why.empty();
  });
}

// Completions that wait in engine 4 while it trains after a rejoin leave right behind its
// 1,024th training frame, which the interface allows, and must all reach the pins.
static void link_jobs_after_training(Plan& plan, bool) {
  plan.queue(116, 64, 0, 1024);
  plan.queue(117, 64, 1, 1024);
  Lanes lanes = pin_flows(plan, 8, 1360, {116, 117}, {4});
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, lanes, seq, {4}, 3000);
  plan.wait(5000);
  plan.down(4);
  plan.wait(3000);
  plan.up(4);
  plan.wait(12000);
  send_lanes(plan, lanes, seq, {4}, 3000);
  plan.wait(3000);
  plan.checks.push_back([](Bench& b, std::string& why) {
    const EngineLink& link = b.engines[4];
    b.figures["engine4_training_end_us"] = (link.training_end - b.t0) / 1000;
    b.figures["engine4_last_sent_us"] = (link.last_sent - b.t0) / 1000;
    if (link.training_end < b.t0 || link.last_sent < link.training_end)
      why = "the completions of engine 4 did not wait for its training";
    return why.empty();
  });
}

// Credit channel k runs at the clock insertion delay of its point, 3, 5 or 7 ns unless
// +credit_delay=<ps>,<ps>,<ps> gives others. With the oversampled capture the credit clock line
// is sampled like a data line, so the delay moves the whole channel against the sampling clock.
// The queues then take exactly their credit while the DPU holds them, which they can only if
// the last count of every queue came back.
static void credit_sweep(Plan& plan, bool) {
  auto points = std::make_shared<std::array<int, 3>>(std::array<int, 3>{3000, 5000, 7000});
  auto skews = std::make_shared<std::array<int, 3>>();
  if (plan.options.count("credit_delay"))
    std::sscanf(plan.options["credit_delay"].c_str(), "%d,%d,%d", &(*points)[0], &(*points)[1], &(*points)[2]);
  // +credit_skew=<ps>,<ps>,<ps> delays the clock lines alone on top, as N did while the credit
  // clock was the capture clock
  if (plan.options.count("credit_skew"))
    std::sscanf(plan.options["credit_skew"].c_str(), "%d,%d,%d", &(*skews)[0], &(*skews)[1], &(*skews)[2]);
  plan.prepare = [points, skews](Bench& b) {
    for (int k = 0; k < 3; ++k) {
      b.credits[k].data_delay_ps = (*points)[k];
      b.credits[k].clock_delay_ps = (*points)[k] + (*skews)[k];
    }
  };
  plan.check_latency = true;
  const unsigned limit = 8;
  std::vector<unsigned> queues;
  for (unsigned q = 0; q < 12; ++q) {
    plan.queue(120 + q, limit, q % 3, 1024);
    queues.push_back(120 + q);
  }
  Lanes lanes = pin_flows(plan, 24, 1400, queues, {0, 1, 2, 3, 4});
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, lanes, seq, {0, 1, 2, 3, 4}, 40000);
  plan.wait(43000);

  for (unsigned q : queues) plan.hold(q);
  for (unsigned i = 0; i < 24 * limit / 2; ++i) {
    unsigned tag = 1400 + i % 24;
    unsigned n = seq[tag]++;
    plan.arrive(tag % 5, tag, n & 0xFFFF, 0x01, n);
  }
  plan.wait(5000);
  auto buffered = std::make_shared<std::vector<size_t>>();
  plan.call([buffered, queues] {
    for (unsigned q : queues) buffered->push_back(bench->dpu[q].buffer.size());
  });
  for (unsigned q : queues) plan.unhold(q);
  plan.wait(5000);

  plan.checks.push_back([buffered, queues, limit](Bench& b, std::string& why) {
    for (size_t i = 0; i < queues.size(); ++i)
      if (i >= buffered->size() || (*buffered)[i] != limit)
        why = "queue " + std::to_string(queues[i]) + " took " +
              std::to_string(i < buffered->size() ? (*buffered)[i] : 0) + " events of its credit of " + std::to_string(limit);
    if (why.empty() && b.figures["scheduler_retry"] != 0)
      why = std::to_string(int(b.figures["scheduler_retry"])) + " events went to the retry store for want of credit";
    for (int k = 0; k < 3; ++k) b.figures["credit" + std::to_string(k) + "_messages"] = double(b.credits[k].messages);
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

// ENGINE-DOWN CORNERS
// Queues 200 to 229 of all groups, with the bounds raised so that pause does not hold back the
// parks that build each case. Flows of slice 0 take even tags from first.
static void down_queues(Plan& plan) {
  plan.setup_ns = 2000000;
  plan.registers.push_back({REG_WAITING_BOUND, 4000});
  plan.registers.push_back({REG_PARKED_BOUND, 4095});
  for (unsigned q = 200; q < 230; ++q) plan.queue(q, 64, q % 3, 1024);
}

static std::vector<unsigned> slice_flows(Plan& plan, unsigned count, unsigned first, unsigned mask) {
  std::vector<unsigned> flows;
  for (unsigned i = 0; i < count; ++i) {
    plan.preset_flow(first + 2 * i, 200 + i % 30, mask, 0);
    flows.push_back(first + 2 * i);
  }
  return flows;
}

// Number of each flow, one a frame on each of the engines, from now. Plan time moves to the end.
static void send_number(Plan& plan, const std::vector<unsigned>& flows, unsigned number,
                        const std::vector<unsigned>& engines, bool started = false) {
  double start = plan.now;
  for (size_t i = 0; i < flows.size(); ++i) {
    plan.now = start + double(i / engines.size()) * 90.0;
    plan.arrive(engines[i % engines.size()], flows[i], number, 0x01, number ^ flows[i], started);
  }
  plan.now = start + double((flows.size() + engines.size() - 1) / engines.size()) * 90.0;
}

// Engine-down events of the chosen flows at the pins, the engines named by each
struct Reports {
  std::map<unsigned, std::vector<unsigned>> named;
  unsigned several = 0, twice = 0;
};

static std::shared_ptr<Reports> watch_reports(Plan& plan, const std::vector<unsigned>& flows) {
  auto reports = std::make_shared<Reports>();
  std::set<unsigned> chosen(flows.begin(), flows.end());
  plan.watchers.push_back([reports, chosen](const ref::Event& event, double) {
    if (event.code == ref::CODE_ENGINE_DOWN && chosen.count(event.flow)) reports->named[event.flow].push_back(event.data);
  });
  return reports;
}

// Every flow has the engines of mask named once. Flows with several events are counted.
static bool reports_once(Bench& b, Reports& reports, size_t flows, unsigned mask, std::string& why) {
  unsigned events = 0, wrong = 0;
  reports.several = reports.twice = 0;
  for (auto& [flow, list] : reports.named) {
    unsigned named = 0;
    bool twice = false;
    for (unsigned engines : list) {
      twice |= (named & engines) != 0;
      named |= engines;
    }
    events += unsigned(list.size());
    reports.several += list.size() > 1;
    reports.twice += twice;
    wrong += named != mask;
  }
  b.figures["engine_down_events"] = events;
  b.figures["flows_reported"] = double(reports.named.size());
  b.figures["flows_with_several_events"] = reports.several;
  b.figures["flows_with_an_engine_named_twice"] = reports.twice;
  if (reports.named.size() != flows)
    why = std::to_string(reports.named.size()) + " of " + std::to_string(flows) + " flows got an engine-down event";
  else if (reports.twice)
    why = std::to_string(reports.twice) + " flows had an engine named twice in one wait";
  else if (wrong)
    why = std::to_string(wrong) + " flows did not get every failed engine named";
  return why.empty();
}

// 575 flows of slice 0 with mask 1F park number 1, engines 2, 3 and 4 fail apart ns one after
// the other, and the gaps fill on engines 0 and 1 once the model's walk of the last failure is
// over (6 us and 44.5 ns a flow). Each engine's walk must reach every flow within 50 us.
struct ThreeFailures {
  std::vector<unsigned> flows;
  std::shared_ptr<Reports> reports;
};

static ThreeFailures three_failures(Plan& plan, double apart) {
  ThreeFailures failures;
  plan.tick_cycles = 360;
  plan.gap_timeout = 31;
  down_queues(plan);
  failures.flows = slice_flows(plan, 575, 4000, 0x1F);
  send_number(plan, failures.flows, 1, {0, 1, 2, 3});
  plan.wait(3000);
  failures.reports = watch_reports(plan, failures.flows);
  for (unsigned engine = 2; engine <= 4; ++engine) {
    plan.checks.push_back(sweep_within(fail_engine(plan, engine), 50000, "sweep" + std::to_string(engine)));
    if (engine < 4) plan.wait(apart);
  }
  plan.wait(32000);
  send_number(plan, failures.flows, 0, {0, 1});
  plan.wait(3000);
  return failures;
}

// Failures 20 us apart. A walk of 575 flows takes about 20.2 us at 28.4 M/s, so a walk that
// started again at each failure would leave the first failure's last flows to the third walk,
// about 61.7 us after the first failure.
static void walk_restart(Plan& plan, bool) {
  ThreeFailures failures = three_failures(plan, 20000);
  plan.checks.push_back([failures](Bench& b, std::string& why) {
    return reports_once(b, *failures.reports, failures.flows.size(), 0x1C, why);
  });
}

// Failures 0.5 us apart (R23). A sweep names every failed engine not yet named to its flow, so
// only the flows swept between the first and the last detection can get more than one event.
// Detection takes up to 1.5 us, so the detections lie within 2.5 us, 71 flows at 28.4 M/s, and
// six more for the background credits in flight.
static void links_together(Plan& plan, bool) {
  ThreeFailures failures = three_failures(plan, 500);
  plan.checks.push_back([failures](Bench& b, std::string& why) {
    const unsigned allowed = 77;
    if (!reports_once(b, *failures.reports, failures.flows.size(), 0x1C, why)) return false;
    if (failures.reports->several > allowed)
      why = std::to_string(failures.reports->several) + " flows got more than one engine-down event, more than the " +
            std::to_string(allowed) + " that the walk can sweep between the failures";
    return why.empty();
  });
}

// Holds the plan until the first gap-timeout skip of the flows reaches the pins, and keeps its
// plan time.
static void wait_first_skip(Plan& plan, const std::vector<unsigned>& flows, std::shared_ptr<double> seen) {
  std::set<unsigned> chosen(flows.begin(), flows.end());
  plan.watchers.push_back([seen, chosen](const ref::Event& event, double at) {
    if (*seen < 0 && event.code == ref::CODE_GAP_TIMEOUT && chosen.count(event.flow)) *seen = at;
  });
  plan.call([seen] {
    double start = now_ns();
    bench->barrier = [seen, start] {
      if (*seen >= 0) return true;
      if (now_ns() - start > 100000) {
        bench->fail("no gap-timeout skip reached the pins within 100 us of the expected timeout");
        return true;
      }
      return false;
    };
  });
}

// Twelve flows of slice 0 (mask 01) lost numbers 0 to 99 and park 100, and 90 us later 300 flows
// of slice 0 park number 1. Engine 4 fails when the first skip of the twelve reaches the pins,
// so 1,200 skips (42.3 us at 28.4 M/s) are queued in the slice whose walk has 300 flows to
// sweep. Gap ticks of 6 us time the twelve out at about 186 us and keep the 300 waiting until
// their fills. Sweeps behind the skips would end about 54.4 us after the failure.
static void skip_backlog(Plan& plan, bool) {
  plan.tick_cycles = 540;
  plan.gap_timeout = 31;
  down_queues(plan);
  std::vector<unsigned> lossy = slice_flows(plan, 12, 6000, 0x01);
  std::vector<unsigned> flows = slice_flows(plan, 300, 4000, 0x1F);
  std::vector<unsigned> queues;
  for (unsigned q = 470; q < 482; ++q) {
    plan.queue(q, 64, q % 3, 4096);
    queues.push_back(q);
  }
  Lanes others = pin_flows(plan, 40, 8600, queues, {0, 1, 2, 3});
  send_number(plan, lossy, 100, {0});
  plan.now = 90000;
  send_number(plan, flows, 1, {0, 1, 2, 3});

  // engines 0 to 3 at full rate in order from 10 us before the expected timeouts
  plan.now = 166000;
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, others, seq, {0, 1, 2, 3}, 90000);
  plan.now = 176000;
  auto skipped = std::make_shared<double>(-1);
  wait_first_skip(plan, lossy, skipped);
  auto sweep = fail_engine(plan, 4);
  auto last_skip = std::make_shared<double>(-1);
  std::set<unsigned> chosen(lossy.begin(), lossy.end());
  plan.watchers.push_back([last_skip, chosen](const ref::Event& event, double at) {
    if (event.code == ref::CODE_GAP_TIMEOUT && chosen.count(event.flow)) *last_skip = at;
  });
  plan.wait(62000);
  send_number(plan, flows, 0, {0, 1, 2, 3});
  plan.wait(3000);
  plan.checks.push_back(sweep_within(sweep, 50000));
  plan.checks.push_back([skipped, last_skip, sweep](Bench& b, std::string&) {
    b.figures["first_skip_at_ns"] = *skipped;
    b.figures["failure_after_first_skip_ns"] = sweep->down - *skipped;
    b.figures["last_skip_after_failure_ns"] = *last_skip - sweep->down;
    return true;
  });
}

// LATE WAITERS
// Flow F (4900, slice 0, mask 1F) and run flows of mask 0F park numbers 1 to 32 each with the
// parked bound raised, held completions a slice with F's own. The bound goes back to 256 and
// engine 4 fails, so the down bounds apply, and 40 flows send in order on engines 0 to 3 at full
// rate from then on. At fill_at every run flow and F get number 0 in one burst, which moves every
// run into the second class at once, and 3.5 us later F parks 34. That park starts a new wait
// while engine 4 is down, and its event must follow every run queued before it. Lossy flows
// (mask 1F) park 100 90 us before the runs, and the fills wait for their first skip.
struct LateWaiter {
  unsigned flow = 4900;
  std::vector<unsigned> runs;    // every flow with a run, F too
  double park = -1, event = -1;  // plan time at the pins
  double items_ahead = -1;       // run completions emitted and not yet at the pins at the park
  std::array<unsigned, 2> held{};
  int pause_at_park = -1;
  bool age_hold = false;         // STATUS bit 11 seen between the park and the event
  double first_skip = -1;
};

static std::shared_ptr<LateWaiter> late_waiter(Plan& plan, unsigned held, double fill_at,
                                               const std::vector<unsigned>& lossy) {
  auto waiter = std::make_shared<LateWaiter>();
  const unsigned flow = waiter->flow, run = 32;
  plan.tick_cycles = 540;
  plan.gap_timeout = 31;
  down_queues(plan);
  std::vector<unsigned> queues;
  for (unsigned q = 470; q < 482; ++q) {
    plan.queue(q, 64, q % 3, 4096);
    queues.push_back(q);
  }
  Lanes others = pin_flows(plan, 40, 8600, queues, {0, 1, 2, 3});

  // F first in slice 0, then the run flows of both slices
  plan.preset_flow(flow, 200, 0x1F, 0);
  waiter->runs.push_back(flow);
  // Slice-local indices 33 apart keep each number of one flow off the index sets of the others.
  for (unsigned i = 1; i < held / run; ++i) {
    plan.preset_flow(flow + 66 * i, 200 + i % 30, 0x0F, 0);
    waiter->runs.push_back(flow + 66 * i);
  }
  for (unsigned i = 0; i < held / run; ++i) {
    plan.preset_flow(flow + 1 + 66 * i, 215 + i % 15, 0x0F, 0);
    waiter->runs.push_back(flow + 1 + 66 * i);
  }

  if (!lossy.empty()) send_number(plan, lossy, 100, {0, 1, 2, 3});
  plan.now = lossy.empty() ? 0 : 90000;
  for (unsigned number = 1; number <= run; ++number) send_number(plan, waiter->runs, number, {0, 1, 2, 3});
  plan.wait(2000);
  plan.call([] { bench->write(REG_PARKED_BOUND, 256); });
  plan.wait(2000);
  double failed = plan.now;
  fail_engine(plan, 4);
  std::map<unsigned, unsigned> seq;
  send_lanes(plan, others, seq, {0, 1, 2, 3}, std::max(fill_at, failed + 10000) - failed + 80000);

  plan.now = std::max(fill_at, failed + 10000);
  if (!lossy.empty()) {
    auto skipped = std::make_shared<double>(-1);
    wait_first_skip(plan, lossy, skipped);
    plan.call([waiter, skipped] { waiter->first_skip = *skipped; });
  }
  // F's fill comes last, so its own run is queued behind every other run
  std::vector<unsigned> fills(waiter->runs.begin() + 1, waiter->runs.end());
  fills.push_back(flow);
  send_number(plan, fills, 0, {0, 1, 2, 3}, true);
  plan.wait(2500);

  // the park, what is ahead of it, and STATUS until the event has left
  auto counts = std::make_shared<std::array<unsigned, 2>>();
  plan.count_watchers.push_back([counts](unsigned, const std::array<unsigned, 2>& held_now, double) { *counts = held_now; });
  plan.park_watchers.push_back([waiter, counts](unsigned parked, unsigned number, double at) {
    if (parked != waiter->flow || number != 34 || waiter->park >= 0) return;
    Bench& b = *bench;
    waiter->park = at;
    waiter->held = *counts;
    waiter->pause_at_park = b.pause_lines & 0x0F;
    double ahead = 0;
    for (unsigned tag : waiter->runs) ahead += double(b.flow_emitted[tag]) - double(b.flow_delivered[tag]);
    waiter->items_ahead = ahead;
    auto poll = std::make_shared<std::function<void()>>();
    *poll = [waiter, poll] {
      bench->read(REG_STATUS, [waiter, poll](uint32_t status) {
        if (status & STATUS_AGE_HOLD) waiter->age_hold = true;
        if (waiter->event < 0 && bench->plan_time() < waiter->park + 80000) (*poll)();
      });
    };
    (*poll)();
  });
  plan.watchers.push_back([waiter](const ref::Event& event, double at) {
    if (event.flow == waiter->flow && event.code == ref::CODE_ENGINE_DOWN && event.seq == 33 && waiter->event < 0)
      waiter->event = at;
  });
  plan.arrive(0, flow, 34, 0x01, 34 ^ flow, true);
  plan.wait(70000);
  plan.arrive(1, flow, 33, 0x01, 33 ^ flow, true);
  plan.wait(3000);

  plan.checks.push_back([waiter](Bench& b, std::string& why) {
    b.figures["late_waiter_items_ahead_at_park"] = waiter->items_ahead;
    b.figures["late_waiter_held0_at_park"] = waiter->held[0];
    b.figures["late_waiter_held1_at_park"] = waiter->held[1];
    b.figures["late_waiter_pause_at_park"] = waiter->pause_at_park;
    b.figures["late_waiter_age_hold_seen"] = waiter->age_hold;
    if (waiter->first_skip >= 0) b.figures["late_waiter_first_skip_to_park_ns"] = waiter->park - waiter->first_skip;
    if (waiter->park < 0) why = "flow " + std::to_string(waiter->flow) + " never parked 34";
    else if (waiter->event < 0) why = "flow " + std::to_string(waiter->flow) + " never got its engine-down event at 33";
    if (!why.empty()) return false;
    double after = waiter->event - waiter->park;
    b.figures["late_waiter_event_after_park_ns"] = after;
    if (after > 50000)
      why = "the engine-down event of flow " + std::to_string(waiter->flow) + " left " + std::to_string(int(after)) +
            " ns after its park, behind " + std::to_string(int(waiter->items_ahead)) + " run completions";
    return why.empty();
  });
  return waiter;
}

// Both slices hold 2 x 384 = 768 completions, the most that down_parked_bound (608) and the
// engines' 64 each after a rise leave, so F's event is behind about 1,536 run completions and
// the FIFOs' 106 (1,642 at most). The lines are high until the slices are back under 608.
static void late_waiter_worst(Plan& plan, bool) { late_waiter(plan, 768, 0, {}); }

// Each slice holds 576 run completions, under down_parked_bound, so the lines stay low, and
// twelve flows of slice 0 that lost numbers 0 to 99 on engine 4 time out together as the runs
// fill. Their 1,200 skips are first class and take the link that the in-order traffic leaves
// (R24). The age rule must show in STATUS bit 11.
static void late_waiter_skips(Plan& plan, bool) {
  std::vector<unsigned> lossy;
  for (unsigned i = 0; i < 12; ++i) {
    plan.preset_flow(7000 + 2 * i, 200 + i, 0x1F, 0);
    lossy.push_back(7000 + 2 * i);
  }
  auto waiter = late_waiter(plan, 576, 176000, lossy);
  plan.checks.push_back([waiter](Bench&, std::string& why) {
    if (!waiter->age_hold) why = "STATUS bit 11 was never seen set while the engine-down event of flow 4900 waited";
    return why.empty();
  });
}

// HOST STATUS OF THE DOWN BOUNDS
// DOWN_EVENT_AGE is written and the core is reset, and the read of it in the first SCK cycle
// after the reset must give the default of 1,350. After the tables are loaded again, 40 flows of
// slice 0 park numbers 1 to 8 with the parked bound raised, and the bound goes back to 256, so the
// counts are past the normal bounds while every engine is up. Engine 4 fails, the gaps fill, and
// engine 4 rejoins. STATUS is read back to back: bit 10 must be clear before the failure, set
// from 3 us after it until the clock of engine 4 is back, and clear at the latest 5 us after the
// status read that shows link 4 up again, because the counts are then within the normal bounds. Alert bit 17, the only one enabled and cleared
// once the links are up, must stay clear until the failure, then be set with the alert pin high,
// and a write of 1 clears both.
static void down_status(Plan& plan, bool) {
  constexpr uint32_t age_default = 1350;
  plan.tick_cycles = 360;
  plan.gap_timeout = 31;
  down_queues(plan);
  plan.registers.push_back({REG_ALERT_ENABLE, ALERT_DOWN_BOUNDS});
  std::vector<unsigned> flows = slice_flows(plan, 40, 4000, 0x1F);
  auto pin = std::make_shared<std::array<bool, 3>>();  // alert pin with bit 17 set, cleared, and before

  // default, written value, and the default again in the first SCK cycle after a core reset
  auto boot = std::make_shared<Registers>();
  read_registers(plan, {REG_DOWN_EVENT_AGE, REG_ALERT_STATUS}, boot);
  plan.call([] { bench->write(REG_DOWN_EVENT_AGE, 2000); });
  auto written = std::make_shared<Registers>();
  read_registers(plan, {REG_DOWN_EVENT_AGE}, written);
  plan.wait(10000);
  plan.reset(D_CORE);
  plan.wait(500);
  auto first = std::make_shared<std::pair<int, uint32_t>>(-1, 0);
  plan.call([first] {
    Bench& b = *bench;
    Access access;
    access.op = 2;
    access.addr = REG_DOWN_EVENT_AGE;
    access.after_reset = D_CORE;
    access.after_count = b.reset_count[D_CORE] + (b.in_reset[D_CORE] ? 0 : 1);
    access.done = [first](uint32_t value, int status) { *first = {status, value}; };
    b.host.push_back(access);
    b.barrier = reload_barrier(b);
  });
  plan.wait(1000);
  plan.segment = 1;

  // The links start down at every reset, so alert bit 17 may already be set, and is cleared here.
  plan.call([] { bench->write(REG_ALERT_STATUS, ALERT_DOWN_BOUNDS); });
  for (unsigned number = 1; number <= 8; ++number) send_number(plan, flows, number, {0, 1, 2, 3});
  plan.wait(2000);
  plan.call([] { bench->write(REG_PARKED_BOUND, 256); });
  plan.wait(3000);
  auto before = std::make_shared<Registers>();
  read_registers(plan, {REG_STATUS, REG_ALERT_STATUS}, before);
  plan.call([pin] { (*pin)[2] = bench->alert_level; });

  // STATUS back to back from here to the end, with the plan time of each read's answer
  auto samples = std::make_shared<std::vector<std::pair<double, uint32_t>>>();
  plan.call([samples] {
    auto poll = std::make_shared<std::function<void()>>();
    *poll = [samples, poll] {
      bench->read(REG_STATUS, [samples, poll](uint32_t status) {
        samples->push_back({bench->plan_time(), status});
        if (bench->phase == Bench::Phase::run) (*poll)();
      });
    };
    (*poll)();
  });
  plan.wait(3000);

  // The reload after the core reset moved the plan, so times are taken as the commands run.
  auto sweep = fail_engine(plan, 4);
  plan.wait(24000);
  auto during = std::make_shared<Registers>();
  read_registers(plan, {REG_ALERT_STATUS}, during);
  plan.call([pin] { (*pin)[0] = bench->alert_level; });
  plan.wait(2000);
  send_number(plan, flows, 0, {0, 1, 2, 3});
  plan.wait(5000);
  auto back = std::make_shared<double>(-1);
  plan.call([back] { *back = bench->plan_time(); });
  plan.up(4);
  auto rejoined = std::make_shared<double>(-1);
  wait_links_up(plan, 0x1F, rejoined);
  plan.wait(10000);
  plan.call([] { bench->write(REG_ALERT_STATUS, ALERT_DOWN_BOUNDS); });
  auto cleared = std::make_shared<Registers>();
  read_registers(plan, {REG_ALERT_STATUS}, cleared);
  plan.wait(3000);
  plan.call([pin] { (*pin)[1] = bench->alert_level; });
  plan.wait(2000);

  plan.checks.push_back([=](Bench& b, std::string& why) {
    char text[200];
    uint32_t age = (*boot)[REG_DOWN_EVENT_AGE];
    b.figures["down_event_age_default"] = age;
    b.figures["alert17_after_boot"] = ((*boot)[REG_ALERT_STATUS] & ALERT_DOWN_BOUNDS) != 0;
    b.figures["down_event_age_after_core_reset"] = first->second;
    if (age != age_default) why = "DOWN_EVENT_AGE reads " + std::to_string(age) + " after reset, not 1350";
    else if ((*written)[REG_DOWN_EVENT_AGE] != 2000) why = "DOWN_EVENT_AGE does not keep a written 2000";
    else if (first->first != QSPI_DONE || first->second != age_default)
      why = "the read of DOWN_EVENT_AGE in the first SCK cycle after the core reset answered " +
            std::to_string(first->first) + " with " + std::to_string(first->second);
    else if ((*before)[REG_STATUS] & (STATUS_DOWN_BOUNDS | STATUS_AGE_HOLD))
      why = "STATUS bits 10 or 11 set before any engine failed, with every link up";
    else if ((*before)[REG_ALERT_STATUS] & ALERT_DOWN_BOUNDS) why = "alert bit 17 set again before any engine failed";
    else if ((*pin)[2]) why = "the alert pin was high before any engine failed";
    if (!why.empty()) return false;

    // bit 10 by the time of each answer
    double set_from = -1, clear_from = -1, up = *rejoined, failed = sweep->down;
    bool pause_before = ((*before)[REG_STATUS] & STATUS_PAUSE) != 0;
    for (auto& [at, status] : *samples) {
      bool down = status & STATUS_DOWN_BOUNDS;
      if (status & STATUS_AGE_HOLD) {
        std::snprintf(text, sizeof text, "STATUS bit 11 set at %.1f us, with no engine-down event in a second class", at / 1000);
        why = text;
      } else if (at < failed && down) {
        std::snprintf(text, sizeof text, "STATUS bit 10 set %.1f us before the failure, with every engine up", (failed - at) / 1000);
        why = text;
      } else if (at > failed + 3000 && at < *back && !down) {
        std::snprintf(text, sizeof text, "STATUS bit 10 clear %.1f us after the failure, with engine 4 still down",
                      (at - failed) / 1000);
        why = text;
      } else if (at > up + 5000 && down) {
        std::snprintf(text, sizeof text, "STATUS bit 10 still set %.1f us after link 4 was up again with the counts"
                      " within the normal bounds", (at - up) / 1000);
        why = text;
      }
      if (!why.empty()) return false;
      if (down && set_from < 0) set_from = at;
      if (at > *back && !down && clear_from < 0) clear_from = at;
    }
    b.figures["status_reads"] = double(samples->size());
    b.figures["down_bounds_set_after_failure_ns"] = set_from < 0 ? -1 : set_from - failed;
    b.figures["link4_up_after_failure_ns"] = up - failed;
    b.figures["clock4_back_after_failure_ns"] = *back - failed;
    b.figures["down_bounds_clear_after_failure_ns"] = clear_from < 0 ? -1 : clear_from - failed;
    b.figures["pause_before_failure"] = pause_before;
    b.figures["status_before_failure"] = (*before)[REG_STATUS];
    if (*rejoined < 0) why = "link 4 never reported up after its rejoin";
    else if (set_from < 0) why = "STATUS bit 10 never set after the failure";
    else if (clear_from < 0) why = "STATUS bit 10 never cleared after engine 4 came back";
    else if (!pause_before) why = "the pause was not up before the failure, so the counts were not past the normal bounds";
    else if (!((*during)[REG_ALERT_STATUS] & ALERT_DOWN_BOUNDS)) why = "alert bit 17 not set after the failure";
    else if (!(*pin)[0]) why = "the alert pin was low with alert bit 17 set and enabled";
    else if ((*cleared)[REG_ALERT_STATUS] & ALERT_DOWN_BOUNDS) why = "alert bit 17 still set after a write of 1";
    else if ((*pin)[1]) why = "the alert pin stayed high after alert bit 17 was cleared";
    return why.empty();
  });
}

// OWN-RUN ARRIVALS AT THE ENTRY RESERVE (R36)
// Every link loaded, all in slice 0. Flow F (queue 500) takes nine frames in ten of engine 0,
// 10 M/s, and thirteen other flows send in order on the rest, 45.6 M/s.
//
// Part A is the review's case. 10 us in, F's next number is held back 20 us, so F parks about 200
// behind it, under PARKED_BOUND, and then comes on engine 1 and fills the gap. The fill queues at
// most 33 of the run, and each later release moves expected by one, so F's next numbers park
// until the releases catch up with them, and the entry FIFO does not fill.
//
// Part B gives F's arrivals the long backlog that part A cannot. Eight flows of slice 0 (queues
// 507 to 510) park 1 to 25 each on engines 1 to 4, in half of their frames for 9 us. F's next
// number is then held back 2 us, so F parks about 18, all inside its bitmap. The eight 0s come
// together and F's number 500 ns later on engine 0, which queues 200 run completions of other
// flows and then F's whole run in nine operations. F goes on sending in order behind them for
// 20 us, and those arrivals are second class. No other flow's in-order completion may wait for
// them at S0.
static void r36_own_run_arrivals(Plan& plan, bool) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.check_latency = true;
  const unsigned flow = 8800, queue = 500, run_length = 25;
  plan.queue(queue, 256, 0, 1024);
  for (unsigned q = 1; q <= 6; ++q) plan.queue(queue + q, 64, q % 3, 1024);
  for (unsigned q = 7; q <= 10; ++q) plan.queue(queue + q, 256, q % 3, 1024);
  plan.preset_flow(flow, queue, 0x1F, 0);
  Lanes own, load, runs;
  own.flows[0].push_back(flow);
  for (unsigned i = 0; i < 13; ++i) {
    unsigned tag = flow + 2 + 2 * i, engine = i == 0 ? 0 : 1 + (i - 1) % 4;
    plan.preset_flow(tag, queue + 1 + i % 6, 1u << engine, 0);
    load.flows[engine].push_back(tag);
  }
  std::map<unsigned, unsigned> seq;
  std::vector<unsigned> run_flows;
  for (unsigned i = 0; i < 8; ++i) {
    unsigned tag = flow + 40 + 2 * i, engine = 1 + i % 4;
    plan.preset_flow(tag, queue + 7 + i % 4, 0x1F, 0);
    runs.flows[engine].push_back(tag);
    run_flows.push_back(tag);
    seq[tag] = 1;
  }

  // part A
  const std::vector<unsigned> engines = {0, 1, 2, 3, 4};
  const std::vector<std::pair<Lanes*, double>> mix = {{&own, 0.9}, {&load, 0.1}};
  send_mix(plan, mix, seq, engines, 10000);
  plan.wait(10000);
  unsigned late = seq[flow]++;
  send_mix(plan, mix, seq, engines, 20000);
  plan.wait(20000);
  double fill_a = plan.now;
  plan.arrive(1, flow, late, 0x01, (late ^ flow) & 0xFFFF);
  send_mix(plan, mix, seq, engines, 25000);
  plan.wait(25000);
  double part_b = plan.now;

  // part B
  send_mix(plan, {{&own, 0.9}, {&load, 0.1}, {&runs, 0.1}}, seq, engines, 90.0 * 4 * run_length);
  plan.wait(90.0 * 4 * run_length);
  late = seq[flow]++;
  send_mix(plan, mix, seq, engines, 2000);
  plan.wait(1500);
  for (unsigned i = 0; i < run_flows.size(); ++i) plan.arrive(1 + i % 4, run_flows[i], 0, 0x01, run_flows[i] & 0xFFFF);
  plan.wait(500);
  double fill_b = plan.now;
  plan.arrive(0, flow, late, 0x01, (late ^ flow) & 0xFFFF);
  send_mix(plan, mix, seq, engines, 20000);
  plan.wait(25000);

  // F's parks before each fill, and the held count of slice 0
  auto parked = std::make_shared<std::array<unsigned, 2>>();
  auto held = std::make_shared<unsigned>(0);
  plan.park_watchers.push_back([parked, flow, fill_a, part_b, fill_b](unsigned tag, unsigned, double at) {
    if (tag == flow && at < fill_a) ++(*parked)[0];
    if (tag == flow && at >= part_b && at < fill_b) ++(*parked)[1];
  });
  plan.count_watchers.push_back([held](unsigned, const std::array<unsigned, 2>& counts, double) {
    *held = std::max(*held, counts[0]);
  });

  plan.checks.push_back([parked, held, queue, part_b](Bench& b, std::string& why) {
    std::array<double, 2> worst{};
    std::array<unsigned, 2> measured{};
    for (const Bench::Latency& sample : b.latencies)
      if (sample.queue != queue) {
        int part = sample.start >= part_b;
        ++measured[part];
        worst[part] = std::max(worst[part], sample.value);
      }
    for (int part = 0; part < 2; ++part) {
      std::string name = part ? "_b" : "_a";
      b.figures["own_flow_parked_before_fill" + name] = (*parked)[part];
      b.figures["other_flows_measured" + name] = measured[part];
      b.figures["other_flows_latency_max_ns" + name] = worst[part];
    }
    b.figures["slice0_held_max"] = *held;
    if ((*parked)[0] < 180) why = "flow F parked only " + std::to_string((*parked)[0]) + " behind its first late number";
    else if ((*parked)[1] < 15 || (*parked)[1] > 32)
      why = "flow F parked " + std::to_string((*parked)[1]) + " behind its second late number, not 15 to 32";
    else if (measured[0] < 2000 || measured[1] < 1000)
      why = "only " + std::to_string(measured[0]) + " and " + std::to_string(measured[1]) +
            " in-order completions of the other flows measured";
    return why.empty();
  });
}

// release 3.0 link and line tests, in tests_links.cpp
void link_eye_scan(Plan& plan, bool full);
void link_test_refused(Plan& plan, bool full);
void evl_prbs(Plan& plan, bool full);
void line_continuity(Plan& plan, bool full);
void build_identity(Plan& plan, bool full);
void link_test_resets(Plan& plan, bool full);
void evl_prbs_resets(Plan& plan, bool full);
void line_force_resets(Plan& plan, bool full);

// faults found in the router, in tests_faults.cpp
void evl_reset_tx(Plan& plan, bool full);
void evl_reset_core(Plan& plan, bool full);
void evl_reset_board(Plan& plan, bool full);
void markers_held_open_queue(Plan& plan, bool full);
void retry_drop_wide(Plan& plan, bool full);
void retry_drop_1100000(Plan& plan, bool full);
void sram_reset_overflow(Plan& plan, bool full);
void sram_reset_overflow_200000(Plan& plan, bool full);
void in_order_behind_event(Plan& plan, bool full);
void releases_ahead_of_arrivals(Plan& plan, bool full);
void down_event_order(Plan& plan, bool full);
void walk_arrivals_e2(Plan& plan, bool full);
void walk_arrivals_e4(Plan& plan, bool full);
void r28_own_flow_turn(Plan& plan, bool full);
void r30_close_behind_event(Plan& plan, bool full);
void event_buffer_full(Plan& plan, bool full);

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
    {"sram_third_rotate", sram_third_rotate},
    {"reset_eng2", reset_eng2},
    {"reset_tx", reset_tx},
    {"reset_sram", reset_sram},
    {"reset_credit1", reset_credit1},
    {"reset_host", reset_host},
    {"reset_core", reset_core},
    {"r22_drain_hold", r22_drain_hold},
    {"r18_engine_fail_runs", r18_engine_fail_runs},
    {"r18_runs_in_bounds", r18_runs_in_bounds},
    {"r18_engine_returns", r18_engine_returns},
    {"r20_two_long_runs", r20_two_long_runs},
    {"r20_filled_runs", r20_filled_runs},
    {"walk_restart", walk_restart},
    {"links_together", links_together},
    {"skip_backlog", skip_backlog},
    {"late_waiter_worst", late_waiter_worst},
    {"late_waiter_skips", late_waiter_skips},
    {"down_status", down_status},
    {"close_marker_stall", close_marker_stall},
    {"any_ways", any_ways},
    {"link_train_sweep", link_train_sweep},
    {"link_retrain_crc", link_retrain_crc},
    {"link_jobs_after_training", link_jobs_after_training},
    {"credit_sweep", credit_sweep},
    // per-flow error counts and four replay priorities
    {"counter_saturate", counter_saturate},
    {"counter_clear_burst", counter_clear_burst},
    {"r19_hot_duplicates", r19_hot_duplicates},
    {"counter_after_reset", counter_after_reset},
    {"priority_four_levels", priority_four_levels},
    // link test mode, event link PRBS, line continuity and build identity
    {"link_eye_scan", link_eye_scan},
    {"link_test_refused", link_test_refused},
    {"evl_prbs", evl_prbs},
    {"line_continuity", line_continuity},
    {"build_identity", build_identity},
    {"link_test_resets", link_test_resets},
    {"evl_prbs_resets", evl_prbs_resets},
    {"line_force_resets", line_force_resets},
    // faults found in the router
    {"evl_reset_tx", evl_reset_tx},
    {"evl_reset_core", evl_reset_core},
    {"evl_reset_board", evl_reset_board},
    {"markers_held_open_queue", markers_held_open_queue},
    {"retry_drop_wide", retry_drop_wide},
    {"retry_drop_1100000", retry_drop_1100000},
    {"sram_reset_overflow", sram_reset_overflow},
    {"sram_reset_overflow_200000", sram_reset_overflow_200000},
    {"in_order_behind_event", in_order_behind_event},
    {"releases_ahead_of_arrivals", releases_ahead_of_arrivals},
    {"down_event_order", down_event_order},
    {"walk_arrivals_e2", walk_arrivals_e2},
    {"walk_arrivals_e4", walk_arrivals_e4},
    {"r28_own_flow_turn", r28_own_flow_turn},
    {"r30_close_behind_event", r30_close_behind_event},
    {"event_buffer_full", event_buffer_full},
    {"r36_own_run_arrivals", r36_own_run_arrivals},
};

bool build_store_plan(const std::string& name, bool full, Plan& plan);
void list_store_tests();

// tests that have no CI length
static const std::set<std::string> full_only = {"retry_drop_1100000", "sram_reset_overflow_200000"};

bool build_plan(const std::string& name, bool full, Plan& plan, std::string& error) {
  if (build_store_plan(name, full, plan)) return true;
  for (auto& [test, builder] : tests)
    if (name == test) {
      if (!full && full_only.count(name)) {
        error = "runs at full length only, with +full";
        return false;
      }
      plan.name = name;
      builder(plan, full);
      return true;
    }
  error = "no test named '" + name + "'";
  return false;
}

void list_tests() {
  for (auto& [test, builder] : tests) std::printf("%s\n", test);
  list_store_tests();
}

}  // namespace tb
