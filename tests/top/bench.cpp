#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <cstdlib>

namespace tb {

Bench* bench = nullptr;

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%03x", value);
  return text;
}

// CLOCK
double Clock::period_now() const {
  double t = now_ns();
  double drift = offset_ppm + ppm * std::sin(2 * M_PI * t / drift_ns + phase);
  return period_ps * (1 + drift * 1e-6);
}

int Clock::half() {
  double period = period_now();
  double length = (high ? duty : 1 - duty) * period + residue;
  int whole = int(std::lround(length));
  residue = length - whole;
  high = !high;
  return whole;
}

// PLAN
void Plan::push(Command command) {
  command.order = order++;
  command.segment = segment;
  commands.push_back(std::move(command));
}

void Plan::preset_flow(unsigned flow, unsigned queue, unsigned mask, unsigned seq) {
  Command command;
  command.kind = Kind::preset;
  command.value = {flow, queue, mask, seq, 0};
  setup.push_back(command);
}

void Plan::rtl_flow(unsigned flow, unsigned queue, unsigned mask, unsigned seq) {
  Command command;
  command.kind = Kind::rtl_flow;
  command.value = {flow, queue, mask, seq, 0};
  setup.push_back(command);
}

void Plan::queue(unsigned queue, unsigned limit, unsigned priority, unsigned backlog) {
  Command command;
  command.kind = Kind::queue;
  command.value = {queue, limit, priority, backlog, 0};
  setup.push_back(command);
}

void Plan::arrive(unsigned engine, unsigned flow, unsigned seq, unsigned status, unsigned data, bool started) {
  Command command;
  command.time = now;
  command.kind = Kind::arrive;
  command.value = {engine, flow, seq, status, data};
  command.started = started;
  command.corrupt = corrupt_next[engine];
  corrupt_next[engine] = false;
  push(command);
}

void Plan::open(unsigned flow, unsigned queue, unsigned mask, unsigned seq) {
  Command command;
  command.time = now;
  command.kind = Kind::open;
  command.value = {flow, queue, mask, seq, 0};
  push(command);
}

void Plan::close(unsigned flow) {
  Command command;
  command.time = now;
  command.kind = Kind::close;
  command.value = {flow, 0, 0, 0, 0};
  push(command);
}

static void simple(Plan& plan, Kind kind, unsigned value) {
  Command command;
  command.time = plan.now;
  command.kind = kind;
  command.value = {value, 0, 0, 0, 0};
  plan.push(command);
}

void Plan::down(unsigned engine) { simple(*this, Kind::down, engine); }
void Plan::up(unsigned engine) { simple(*this, Kind::up, engine); }
void Plan::hold(unsigned queue) { simple(*this, Kind::hold, queue); }
void Plan::unhold(unsigned queue) { simple(*this, Kind::unhold, queue); }
void Plan::reset(unsigned domain) { simple(*this, Kind::reset, domain); }

void Plan::call(std::function<void()> action) {
  Command command;
  command.time = now;
  command.kind = Kind::call;
  command.action = std::move(action);
  push(command);
}

// SCENARIO FILES
static bool number(const std::string& text, bool hex, unsigned& value) {
  std::string digits = text;
  int base = hex ? 16 : 10;
  if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) {
    digits = digits.substr(2);
    base = 16;
  }
  if (digits.empty()) return false;
  char* end = nullptr;
  unsigned long parsed = std::strtoul(digits.c_str(), &end, base);
  if (*end != '\0' || parsed > 0xFFFFFFFFul) return false;
  value = unsigned(parsed);
  return true;
}

static bool domain_of(const std::string& name, unsigned& domain) {
  static const std::map<std::string, unsigned> names = {
      {"eng0", 0}, {"eng1", 1}, {"eng2", 2}, {"eng3", 3}, {"eng4", 4}, {"tx", D_TX},
      {"sram", D_SRAM}, {"credit0", 7}, {"credit1", 8}, {"credit2", 9}, {"host", D_HOST}, {"core", D_CORE}};
  auto found = names.find(name);
  if (found == names.end()) return false;
  domain = found->second;
  return true;
}

bool Plan::parse(const std::string& path, std::string& error) {
  std::ifstream input(path);
  if (!input) {
    error = path + ": cannot open";
    return false;
  }
  bool traffic = false;
  std::string text;
  for (unsigned line = 1; std::getline(input, text); ++line) {
    text = text.substr(0, text.find('#'));
    std::istringstream fields(text);
    std::vector<std::string> word;
    for (std::string item; fields >> item;) word.push_back(item);
    if (word.empty()) continue;

    auto fail = [&](const std::string& why) {
      error = path + ":" + std::to_string(line) + ": " + why;
      return false;
    };
    std::array<unsigned, 5> v{};
    auto values = [&](size_t first, const std::string& layout) {
      if (word.size() != first + layout.size()) return false;
      for (size_t i = 0; i < layout.size(); ++i)
        if (!number(word[first + i], layout[i] == 'h', v[i])) return false;
      return true;
    };
    size_t before = commands.size();
    const std::string& command = word[0];

    if (command == "config" && word.size() >= 2 && word[1] == "flow") {
      if (!values(2, "ddhd") || v[0] >= 16384 || v[1] >= 1024 || v[2] > 0x1F || v[3] > 0xFFFF)
        return fail("config flow <flow> <queue> <engine_mask_hex> <expected_seq>");
      if (traffic) open(v[0], v[1], v[2], v[3]);
      else preset_flow(v[0], v[1], v[2], v[3]);
    } else if (command == "config" && word.size() >= 2 && word[1] == "queue") {
      if (!values(2, "dddd") || v[0] >= 1024) return fail("config queue <queue> <credit_limit> <priority> <backlog_limit>");
      if (traffic) {
        Command item;
        item.time = now;
        item.kind = Kind::queue;
        item.value = v;
        push(item);
      } else {
        queue(v[0], v[1], v[2], v[3]);
      }
    } else if (command == "config" && word.size() >= 2 && word[1] == "timing") {
      if (traffic) return fail("config timing must come before any traffic");
      if (!values(2, "dd") || v[0] == 0 || v[1] < 1 || v[1] > 31) return fail("config timing <tick_cycles> <gap_timeout>");
      tick_cycles = v[0];
      gap_timeout = v[1];
    } else if (command == "expect") {
      if (!values(1, "dddh")) return fail("expect <queue> <flow> <seq> <code_hex>");
      expects.push_back(Expect{line, v[0], v[1], v[2], v[3]});
    } else {
      traffic = true;
      if (command == "arrive") {
        if (!values(1, "dddhh") || v[0] >= 5 || v[1] >= 16384 || v[2] > 0xFFFF || v[3] > 0xFF || v[4] > 0xFFFF)
          return fail("arrive <engine> <flow> <seq> <status_hex> <data_hex>");
        if (v[3] >= 0xF0) return fail("status F0 to FF is reserved for router events");
        arrive(v[0], v[1], v[2], v[3], v[4]);
      } else if (command == "corrupt" || command == "engine_down" || command == "engine_up") {
        if (!values(1, "d") || v[0] >= 5) return fail(command + " <engine 0 to 4>");
        if (command == "corrupt") corrupt(v[0]);
        else if (command == "engine_down") down(v[0]);
        else up(v[0]);
      } else if (command == "hold" || command == "unhold") {
        if (!values(1, "d") || v[0] >= 1024) return fail(command + " <queue>");
        if (command == "hold") hold(v[0]);
        else unhold(v[0]);
      } else if (command == "reset") {
        unsigned domain;
        if (word.size() != 2 || !domain_of(word[1], domain)) return fail("reset <domain>");
        reset(domain);
      } else if (command == "wait") {
        if (!values(1, "d")) return fail("wait <ns>");
        wait(v[0]);
      } else if (command == "open") {
        if (!values(1, "ddhd") || v[0] >= 16384 || v[1] >= 1024 || v[2] > 0x1F) return fail("open <flow> <queue> <mask> <seq>");
        open(v[0], v[1], v[2], v[3]);
      } else if (command == "close") {
        if (!values(1, "d") || v[0] >= 16384) return fail("close <flow>");
        close(v[0]);
      } else {
        return fail("unknown command '" + command + "'");
      }
    }
    for (size_t i = before; i < commands.size(); ++i) commands[i].line = line;
  }
  for (int engine = 0; engine < 5; ++engine)
    if (corrupt_next[engine]) {
      error = path + ": corrupt " + std::to_string(engine) + " has no frame after it";
      return false;
    }
  return true;
}

// BENCH
Bench::Bench(Plan& plan_, unsigned seed) : plan(plan_), random(seed) {
  trace_latency = std::getenv("TB_TRACE_LATENCY") != nullptr;
  trace_events = std::getenv("TB_TRACE_EVENTS") != nullptr;
  timing.tick_cycles = plan.tick_cycles;
  timing.gap_timeout = plan.gap_timeout;
  model = std::make_unique<ref::Router>(timing);
  checker = std::make_unique<ref::Checker>(*model);

  std::uniform_real_distribution<double> unit(0.0, 1.0);
  osc.period_ps = 10000;
  osc.ppm = 20;
  osc.offset_ppm = (unit(random) - 0.5) * 40;
  osc.drift_ns = 150000;
  osc.phase = unit(random) * 6.28;

  // Each link gets its own offset, drift and duty cycle within 45/55.
  for (int k = 0; k < ENGINES; ++k) {
    EngineLink& link = engines[k];
    link.id = k;
    link.clock.period_ps = 5000;
    link.clock.offset_ppm = (unit(random) - 0.5) * 10;
    link.clock.ppm = 200;
    link.clock.drift_ns = 20000 + 9000 * k;
    link.clock.phase = unit(random) * 6.28;
    link.clock.duty = 0.45 + 0.1 * unit(random);
    // Frames start a fifth of a frame apart in engine order, so a row of completions reaches
    // the pins in engine order while the periods drift.
    link.clock.residue = 18000.0 * k + (unit(random) - 0.5) * 2000;
    link.probe_flow = 12345;
    if (plan.aligned_links) link.clock.residue = unit(random) * 200;
  }
  monitor = plan.monitor;
  watchers = plan.watchers;
  std::stable_sort(plan.commands.begin(), plan.commands.end(),
                   [](const Command& a, const Command& b) { return a.time < b.time; });
  last_command_time = std::max(plan.now, plan.commands.empty() ? 0.0 : plan.commands.back().time);
  for (int k = 0; k < LINKS; ++k) {
    CreditSender& sender = credits[k];
    sender.id = k;
    sender.clock.period_ps = 20000;
    sender.clock.offset_ppm = (unit(random) - 0.5) * 200;
    sender.clock.ppm = 100;
    sender.clock.drift_ns = 30000 + 7000 * k;
    sender.clock.phase = unit(random) * 6.28;
    sender.clock.duty = 0.45 + 0.1 * unit(random);
    sender.clock.residue = unit(random) * 20000;
    receivers[k].id = k;
    refresh[k] = 0;
  }
  if (plan.prepare) plan.prepare(*this);
}

void Bench::fail(const std::string& text) {
  if (failures.size() < 50) failures.push_back(text);
  if (failures.size() == 1) std::printf("%.1f ns: %s\n", now_ns(), text.c_str());
}

void Bench::model_to_now() {
  double t = now_ns() - t0;
  if (phase >= Phase::run && t > model->now()) model->advance_to(t);
}

// CLOCKS
void Bench::clock_half(int id, int& delay) {
  (void)id;
  delay = osc.half();
}

// ENGINE LINKS
// While the pause line is high a job accepted before it still goes, ahead of new jobs.
std::deque<Job>::iterator EngineLink::next_job(double start) {
  if (!pending.empty() && pending.front().time <= start && (!paused || allowance > 0)) return pending.begin();
  if (!paused) return pending.end();
  return std::find_if(pending.begin(), pending.end(), [start](const Job& job) { return job.started && job.time <= start; });
}

// Training frame, one bit a symbol on all four lanes: the marker 1,1,1,1,0,0, then 1,0 repeated.
static std::array<uint8_t, 36> training_symbols() {
  std::array<uint8_t, 36> symbols{};
  for (int i = 0; i < 36; ++i) {
    bool bit = i < 4 || (i >= 6 && i % 2 == 0);
    symbols[i] = bit ? 0xF : 0x0;
  }
  return symbols;
}

// A high pulse and the low before it both under 300 ns continue a run of short pulses, and four
// in a row are a retrain request. The request ends when the line then holds one level for
// 200 ns, twice its pulse and gap. Any level held for 300 ns is the pause level.
void EngineLink::watch_line(Bench& b, bool pause) {
  double now = now_ns();
  if (pause != line) {
    double length = now - line_since;
    if (line) short_highs = length < 300 ? short_highs + 1 : 0;
    else if (length >= 300) short_highs = 0;

    // An ordinary high level is held for 64 core cycles (711 ns) at least. A request is eight
    // pulses of 8 core cycles (89 ns) with 8 cycles between them, checked at its end.
    if (line && length >= 300 && length < 700) {
      char text[120];
      std::snprintf(text, sizeof text, "pause line %d held %s for only %.0f ns", id, line ? "high" : "low", length);
      b.fail(text);
    }
    if (length >= 300) {
      pulse_highs.clear();
      pulse_lows.clear();
    } else if (line) {
      pulse_highs.push_back(length);
    } else if (!pulse_highs.empty()) {
      pulse_lows.push_back(length);
    }
    line = pause;
    line_since = now;
    if (short_highs >= 4 && !request) {
      request = true;
      ++requests;
      if (b.trace_events) std::printf("%.1f engine %d retrain request\n", now - b.t0, id);
    }
  }
  if (request && now - line_since >= 200) {
    // twelve pulses ask for the PRBS test instead of training
    size_t pulses = pulse_highs.size();
    bool test = pulses == 12;
    bool shaped = (pulses == 8 || test) && (pulse_lows.size() == pulses - 1 || pulse_lows.size() == pulses);
    for (double length : pulse_highs) shaped = shaped && length > 75 && length < 103;
    for (double length : pulse_lows) shaped = shaped && length > 75 && length < 103;
    if (!shaped)
      b.fail("retrain request on pause line " + std::to_string(id) + " has " + std::to_string(pulse_highs.size()) +
             " pulses, or a pulse or gap other than 8 core cycles");
    pulse_highs.clear();
    pulse_lows.clear();
    request = false;
    short_highs = 0;
    prbs = test;
    training_left = test ? 0 : 1024;
    settle_left = 0;
    request_end = now;
    if (test) ++test_requests;
  }
  if (now - line_since >= 300) pause_level = line;
}

void EngineLink::start_frame(Bench& b, double start) {
  ref::CplFrame frame;
  if (training_left > 0 || settle_left > 0 || request) {
    // A request that is still arriving holds back every job, because the router is not
    // taking frames by then. After the training the router hunts its frame offset on idle frames.
    if (training_left > 0) {
      symbols = training_symbols();
      ++training_frames;
      if (--training_left == 0) settle_left = IDLE_AFTER_TRAINING;
    } else if (settle_left > 0 && !request) {
      symbols = ref::to_symbols(ref::cpl_idle());
      ++idle;
      if (--settle_left == 0) training_end = start + 90;
    } else {
      symbols = ref::to_symbols(ref::cpl_idle());
      ++idle;
    }
    last_start = start;
    index = 0;
    return;
  }
  if (probe_next || probes_after > 0 || start < probe_until) {
    probe_next = false;
    if (probes_after > 0) --probes_after;
    ref::Completion cpl{probe_flow, probe_seq++, 0x01, 0xDEAD};
    frame = ref::cpl_pack(cpl);
    ++probes;
  } else if (auto pick = next_job(start); pick != pending.end()) {
    Job job = *pick;
    pending.erase(pick);
    if (paused && !job.started) {
      --allowance;
      most_since_rise = std::max(most_since_rise, ++since_rise);
    }
    ref::Completion cpl{job.flow, job.seq, job.status, job.data};
    frame = ref::cpl_pack(cpl);
    if (job.corrupt) frame[17] ^= 0x01;
    ++sent;
    if (first_sent < 0) first_sent = start;
    last_sent = start;

    if (b.trace_events) std::printf("%.1f arrive engine %d flow %u seq %u%s\n", start - b.t0, id, job.flow, job.seq, job.corrupt ? " lost" : "");
    if (!job.probe && b.phase >= Bench::Phase::run) {
      b.model_to_now();
      b.scan_model();
      unsigned slice = job.flow & 1;
      uint64_t before = b.model->counters(slice).in_order;
      uint64_t parked = b.model->counters(slice).parked;
      double t = start - b.t0;
      if (job.corrupt) {
        b.model->lost(unsigned(id));
      } else {
        for (auto& watch : b.plan.arrival_watchers) watch(job.flow, job.seq, t);
        bool clear = b.flow_delivered[job.flow] >= b.flow_emitted[job.flow];
        b.model->arrive(unsigned(id), job.flow, job.seq, job.status, job.data);
        if (b.model->counters(slice).in_order != before) b.classify_arrival(job.flow, job.seq, start, clear);
        if (b.model->counters(slice).parked != parked)
          for (auto& watch : b.plan.park_watchers) watch(job.flow, job.seq, t);
        b.scan_model();
      }
      if (t >= b.plan.rate_from && t < b.plan.rate_to) {
        ++b.accepted_in_window;
        if (b.plan.accepted_times) b.accepted_at.push_back(t);
        ++b.offered_in_window[b.model->read(job.flow).queue];
      }
    }
  } else {
    frame = ref::cpl_idle();
    ++idle;
  }
  last_start = start;
  symbols = ref::to_symbols(frame);
  index = 0;
}

void EngineLink::half(Bench& b, bool pause, int& symbol, int& to_change, int& to_edge, bool& run) {
  watch_line(b, pause);
  if (pause_level && !paused) {
    allowance = 64;
    ++line_rises;
    since_rise = 0;
  }
  paused = pause_level;
  run = clock_on;
  int length;
  if (clock_on) {
    length = clock.half();
  } else {
    // no edges while the clock is stopped, only time passes
    length = 2500;
  }
  to_change = length / 2;
  to_edge = length - to_change;
  if (!clock_on) {
    symbol = index < 36 ? symbols[index] : 0;
    return;
  }
  // the PRBS follows the frame in progress, and goes on while a request comes in
  if (prbs && index >= 36) {
    symbol = prbs_symbol(b, now_ns() + to_change / 1000.0);
    return;
  }
  if (restart) {
    restart = false;
    index = 36;
  }
  if (index >= 36) start_frame(b, now_ns() + to_change / 1000.0);
  symbol = symbols[index++];
}

void Bench::engine_half(int link, bool paused, int& symbol, int& to_change, int& to_edge, bool& run) {
  engines[link].half(*this, paused, symbol, to_change, to_edge, run);
}

// A transport delay cannot be negative.
void Bench::engine_delay(int link, int& clock_ps, std::array<int, 4>& lanes_ps) {
  clock_ps = engines[link].clock_delay_ps;
  lanes_ps = engines[link].lane_delay_ps;
  if (clock_ps < 0 || *std::min_element(lanes_ps.begin(), lanes_ps.end()) < 0) {
    fail("engine link " + std::to_string(link) + " has a negative pin delay");
    clock_ps = 0;
    lanes_ps.fill(0);
  }
}

// CREDIT SENDERS
void Bench::credit_delay(int channel, int& clock_ps, int& data_ps) {
  clock_ps = credits[channel].clock_delay_ps;
  data_ps = credits[channel].data_delay_ps;
  if (clock_ps < 0 || data_ps < 0) {
    fail("credit channel " + std::to_string(channel) + " has a negative pin delay");
    clock_ps = data_ps = 0;
  }
}

void CreditSender::half(Bench& b, int& symbol, int& to_change, int& to_edge) {
  int length = clock.half();
  to_change = length / 2;
  to_edge = length - to_change;
  if (static_levels >= 0) {
    symbol = static_levels & 0xF;
    restart = true;
    return;
  }
  if (restart) {
    restart = false;
    index = 8;
  }
  if (index >= 8) {
    uint32_t message;
    b.next_credit(id, message);
    symbols = ref::credit_symbols(message);
    index = 0;
    ++messages;
  }
  symbol = symbols[index++];
}

void Bench::credit_half(int channel, int& symbol, int& to_change, int& to_edge) {
  credits[channel].half(*this, symbol, to_change, to_edge);
}

// A queue with a new count goes first. Otherwise every queue of the channel is repeated in turn.
void Bench::next_credit(int channel, uint32_t& message) {
  while (!dirty[channel].empty()) {
    unsigned q = dirty[channel].front();
    dirty[channel].pop_front();
    DpuQueue& queue = dpu[q];
    queue.dirty = false;
    if (queue.drop_next > 0) {
      --queue.drop_next;
      continue;
    }
    message = ref::credit_pack(uint16_t(q), queue.consumed);
    if (queue.corrupt_next > 0) {
      --queue.corrupt_next;
      message ^= 0x80;
    }
    return;
  }
  unsigned count = (QUEUES - unsigned(channel) + 2) / 3;
  unsigned q = unsigned(channel) + 3 * refresh[channel];
  refresh[channel] = (refresh[channel] + 1) % count;
  message = ref::credit_pack(uint16_t(q), dpu[q].consumed);
}

// EVENT LINK RECEIVERS
// Each of the 18 symbol offsets keeps its own run of good frames; four in a row lock.
static bool frame_good(unsigned __int128 bits, uint8_t& kind, uint8_t& slot, uint64_t& event) {
  kind = uint8_t(bits >> 70 & 3);
  slot = uint8_t(bits >> 65 & 31);
  event = uint64_t(bits);
  int ones = __builtin_popcountll(uint64_t(bits)) + __builtin_popcountll(uint64_t(bits >> 64) & 0xFF);
  if (ones & 1) return false;
  if (kind == ref::EVL_EVENT) return true;
  if (kind == ref::EVL_FILLER) return event == 0;
  if (kind == ref::EVL_IDLE) return event == 0 && slot == 0;
  return false;
}

void EventReceiver::symbol(Bench& b, uint8_t value) {
  using u128 = unsigned __int128;
  const u128 mask = (u128(1) << 72) - 1;
  if (mode != FRAMES) {
    if (mode == PRBS) take_prbs(b, value);
    ignored += mode == IGNORED;
    ignored_nonzero += mode == IGNORED && (value & 0xF);
    return;
  }
  shift = ((shift << 4) | (value & 0xF)) & mask;
  position = (position + 1) % 18;
  uint8_t kind, slot;
  uint64_t event;
  if (locked) {
    if (position != lock_position) return;
    ++frames;
    if (!frame_good(shift, kind, slot, event)) {
      if (b.whole_frames && shift != 0) b.reject_frame(id, shift, "a bad kind or parity");
      ++bad;
      if (++bad_run >= 4) {
        locked = false;
        runs.fill(0);
        ++unlocks;
        // partial slots are dropped with the alignment
        for (auto& frames : b.slot_frames) frames.clear();
        if (b.plant == "slot_forget") b.have_last = false;
      }
      return;
    }
    bad_run = 0;
    if (kind != ref::EVL_IDLE) {
      b.slot_frames[id].push_back(Bench::SlotFrame{kind, slot, event, now_ns()});
      b.process_slot_public();
    }
  } else {
    bool good = frame_good(shift, kind, slot, event);
    runs[position] = good ? runs[position] + 1 : 0;
    if (runs[position] >= 4) {
      locked = true;
      lock_position = position;
      bad_run = 0;
      ++locks;
    }
  }
}

void Bench::evl_symbol(int link, int symbol) {
  double now = now_ns();
  if (whole_frames && phase >= Phase::run && evl_last_edge[link] > 0)
    evl_longest_gap[link] = std::max(evl_longest_gap[link], now - evl_last_edge[link]);
  evl_last_edge[link] = now;
  receivers[link].symbol(*this, uint8_t(symbol));
}

// WHOLE FRAMES
void Bench::await_model_events() {
  model_to_now();
  if (awaited_model != model.get()) {
    // the rest of the model that a core reset retired
    for (const auto& old : old_models)
      if (old.get() == awaited_model)
        for (size_t i = awaited_seen; i < old->events().size(); ++i) ++awaited[old->events()[i].word()];
    awaited_model = model.get();
    awaited_seen = 0;
  }
  const std::vector<ref::Event>& events = model->events();
  for (; awaited_seen < events.size(); ++awaited_seen) ++awaited[events[awaited_seen].word()];
}

void Bench::reject_frame(int link, unsigned __int128 bits, const std::string& why) {
  char text[200];
  std::snprintf(text, sizeof text, "event link %d took frame %02llx%016llx at %.1f ns, neither whole nor all zeros (%s)",
                link, (unsigned long long)(bits >> 64) & 0xFF, (unsigned long long)bits, now_ns() - t0, why.c_str());
  if (++frames_rejected <= 8) fail(text);
}

// BONDED MERGE
// The links start frames on the same cycle, so slot s shows on all three together.
void Bench::process_slot() {
  for (int k = 0; k < LINKS; ++k)
    if (slot_frames[k].size() > 16) {
      fail("event link " + std::to_string(k) + " runs ahead of the others by " +
           std::to_string(slot_frames[k].size()) + " slots");
      for (auto& frames : slot_frames) frames.clear();
      return;
    }
  while (!slot_frames[0].empty() && !slot_frames[1].empty() && !slot_frames[2].empty()) {
    SlotFrame a = slot_frames[0].front(), c1 = slot_frames[1].front(), c2 = slot_frames[2].front();
    if (a.slot != c1.slot || a.slot != c2.slot) {
      // A link that lost alignment in a transmit reset misses a slot the others kept. The DPU
      // drops the heads that are behind, and the resend or the compare settles the rest.
      std::array<uint8_t, 3> slots = {a.slot, c1.slot, c2.slot};
      uint8_t newest = slots[0];
      for (uint8_t s : slots)
        if (((s - newest) & 31) >= 1 && ((s - newest) & 31) <= 15) newest = s;
      for (int k = 0; k < LINKS; ++k)
        if (slots[k] != newest) slot_frames[k].pop_front();
      char text[128];
      std::snprintf(text, sizeof text, "event links out of step: slots %u %u %u", a.slot, c1.slot, c2.slot);
      double since_reset = std::min(now_ns() - reset_end[D_TX], now_ns() - reset_end[D_CORE]);
      if (whole_frames) fail(text);
      else if (since_reset < 10000 || in_reset[D_TX] || in_reset[D_CORE]) notes.push_back(text);
      else fail(text);
      continue;
    }
    for (auto& frames : slot_frames) frames.pop_front();
    std::array<SlotFrame, 3> frame = {a, c1, c2};
    uint8_t s = a.slot;
    if (in_reset[D_CORE]) ++slots_in_core_reset;
    if (numbering_restarts) {
      if (s != 0) fail("the first slot after a core reset is " + std::to_string(s) + ", not 0");
      numbering_restarts = false;
      have_last = false;
    }
    unsigned distance = unsigned(s - last_slot) & 31;
    if (!have_last || (distance >= 1 && distance <= 15)) {
      have_last = true;
      last_slot = s;
      ++slots_accepted;
      double at = std::max({a.at, c1.at, c2.at});
      for (int k = 0; k < LINKS; ++k) {
        slot_content[s][k] = frame[k].event;
        slot_kinds[s][k] = frame[k].kind;
      }
      if (whole_frames) {
        await_model_events();
        for (int k = 0; k < LINKS; ++k) {
          if (frame[k].kind != ref::EVL_EVENT) continue;
          auto found = awaited.find(frame[k].event);
          unsigned __int128 bits = (unsigned __int128)(frame[k].kind << 6 | s << 1) << 64 | frame[k].event;
          if (found == awaited.end()) {
            reject_frame(k, bits, "slot " + std::to_string(s) + " carries an event that is not awaited");
          } else if (--found->second == 0) {
            awaited.erase(found);
          }
        }
      }
      for (int k = 0; k < LINKS; ++k)
        if (frame[k].kind == ref::EVL_EVENT) deliver(ref::Event::from_word(frame[k].event), at);
    } else {
      ++slots_duplicate;
      for (int k = 0; k < LINKS; ++k)
        if (slot_content[s][k] != frame[k].event || slot_kinds[s][k] != frame[k].kind) {
          fail("slot " + std::to_string(s) + " was resent with other content");
          break;
        }
    }
  }
}

// STAGE MONITORS
// Only in-order completions are followed, from the pin time of their frame. A stage keeps its
// first report, so a slot resent after a transmit reset does not move it.
void Bench::stage(int stage, unsigned flow, unsigned seq, unsigned code) {
  if (stage_watch && phase >= Phase::run) stage_watch(stage, flow, seq, code);
  if (stage < 1 || stage >= STAGES - 1 || code >= ref::CODE_ROUTER_BASE || phase < Phase::run) return;
  std::pair<unsigned, unsigned> key{flow, seq};
  if (stage == 1) {
    auto found = in_order_start.find(key);
    if (found == in_order_start.end()) return;
    auto& times = stage_times[key];
    times.fill(0);
    times[0] = found->second.start;
    times[1] = now_ns();
    return;
  }
  auto times = stage_times.find(key);
  if (times != stage_times.end() && times->second[stage] <= 0) times->second[stage] = now_ns();
}

// IN-ORDER CLASSIFICATION
// Called for an arrival that the model took at its flow's expected number, before the model's
// events of that arrival are scanned. clear says that every earlier completion of the flow had
// left the pins.
void Bench::classify_arrival(unsigned flow, unsigned seq, double start, bool clear) {
  unsigned queue = model->read(flow).queue;
  bool open = queue_open(queue);
  Key key{flow, seq};
  expected_start[key] = {start, open};
  ++in_order_candidates;

  if (flow_outside[flow]) ++in_order_behind;
  else if (!open) ++in_order_closed;
  else in_order_start[key] = InOrder{start, hold_epoch[queue]};
  arrival_in_order = !flow_outside[flow] && open;
  arrival_key = key;

  if (!clear) ++clear_behind;
  else if (!open) ++clear_closed;
  else clear_start[key] = InOrder{start, hold_epoch[queue]};
}

// An engine-down event weighs the engines it names, so the model's events of a queue and those
// at the pins add up alike however the router groups them.
static unsigned weight(const ref::Event& event) {
  return event.code == ref::CODE_ENGINE_DOWN ? unsigned(__builtin_popcount(event.data & 0x1F)) : 1;
}

// Every completion that the model emits, other than the arrival just classified in order,
// is outside the class until it leaves the pins.
void Bench::scan_model() {
  const std::vector<ref::Event>& events = model->events();
  for (; model_events_seen < events.size(); ++model_events_seen) {
    const ref::Event& event = events[model_events_seen];
    queue_emitted[event.queue] += weight(event);
    if (event.code == ref::CODE_ENGINE_DOWN) ++flow_down_emitted[event.flow];
    if (event.code >= ref::CODE_ROUTER_BASE) continue;
    ++flow_emitted[event.flow];
    Key key{event.flow, event.seq};
    if (arrival_in_order && key == arrival_key) {
      arrival_in_order = false;
    } else if (outside.insert(key).second) {
      ++flow_outside[event.flow];
    }
  }
  arrival_in_order = false;
}

void Bench::class_seen(unsigned flow, unsigned seq, bool second, bool any_hit) {
  if (phase < Phase::run) return;
  flow &= ref::FLOWS - 1;
  bool by_any = second && (any_hit || any_chain[flow]);
  any_chain[flow] = by_any;
  if (!second) return;
  ++slice_second;
  if (by_any) ++slice_any;
  second_class[{flow, seq & 0xFFFF}] = by_any;
}

// DPU
void Bench::deliver(const ref::Event& original, double at) {
  model_to_now();
  // planted faults show that the compare catches each kind of error
  ref::Event event = original;
  if (!plant.empty() && events_seen == 10) {
    if (plant == "event") event.data ^= 1;
    if (plant == "drop") {
      ++events_seen;
      return;
    }
    if (plant == "duplicate") checker->observe(event.word());
    if (plant == "order") {
      planted = event;
      ++events_seen;
      return;
    }
  }
  if (plant == "order" && events_seen > 10 && planted.flow == event.flow && planted.word()) {
    checker->observe(event.word());
    event = planted;
    planted = ref::Event();
  }
  if (plant == "latency") at += 2000;
  if (plant == "no_marker" && event.code == ref::CODE_CLOSE_MARKER) return;
  ++events_seen;
  last_event_time = at;
  observed_words.push_back(event.word());
  if (trace_events) std::printf("%.1f event %s\n", at - t0, event.text().c_str());
  checker->observe(event.word());
  if (event.code == ref::CODE_RETRY_DROP || event.code == ref::CODE_RETRY_LOST || event.code == ref::CODE_ECC_ERROR)
    ++router_drop_markers;

  DpuQueue& queue = dpu[event.queue];
  queue.buffer.push_back(at);
  ++queue.delivered;
  if (queue.credit_limit && queue.buffer.size() > queue.credit_limit)
    fail("queue " + std::to_string(event.queue) + " holds " + std::to_string(queue.buffer.size()) +
         " unconsumed events, above its credit limit of " + std::to_string(queue.credit_limit));
  if (!queue.held && !queue.scheduled) {
    queue.scheduled = true;
    consume.push({std::max(at + queue.delay_ns, queue.next_free), event.queue});
  }

  // from here on the time is for measurement only
  if (plant == "late" && event.seq % 17 == 0) at += 60000;

  if (event.code == ref::CODE_RETRY_DROP || event.code == ref::CODE_RETRY_LOST) queue_accounted[event.queue] += event.data;
  else queue_accounted[event.queue] += weight(event);
  if (event.code == ref::CODE_ENGINE_DOWN) ++flow_down_seen[event.flow];
  if (event.code < ref::CODE_ROUTER_BASE) ++flow_delivered[event.flow];

  if (event.code < ref::CODE_ROUTER_BASE) {
    Key key{event.flow, event.seq};
    if (outside.erase(key)) --flow_outside[event.flow];
    auto expected = expected_start.find(key);
    if (expected != expected_start.end()) {
      double start = expected->second.first;
      expected_latencies.push_back(Latency{start - t0, at - start, event.queue, expected->second.second});
      expected_start.erase(expected);
    }
    // a hold of its queue after the arrival takes the completion out of the measurement
    auto clear = clear_start.find(key);
    if (clear != clear_start.end()) {
      if (clear->second.epoch != hold_epoch[event.queue]) ++clear_rehold;
      else clear_latencies.push_back(Latency{clear->second.start - t0, at - clear->second.start, event.queue});
      clear_start.erase(clear);
    }
    auto found = in_order_start.find(key);
    if (found != in_order_start.end() && found->second.epoch != hold_epoch[event.queue]) {
      ++in_order_rehold;
      stage_times.erase(found->first);
      in_order_start.erase(found);
      found = in_order_start.end();
    }
    auto second = second_class.find(key);
    if (found != in_order_start.end()) {
      double start = found->second.start;
      latencies.push_back(Latency{start - t0, at - start, event.queue});
      if (at - start > 1500) ++in_order_over_limit;
      if (second != second_class.end()) {
        ++in_order_second;
        if (second->second) {
          ++in_order_any;
          in_order_any_max = std::max(in_order_any_max, at - start);
        }
      }
      auto times = stage_times.find({event.flow, event.seq});
      if (times != stage_times.end()) {
        times->second[STAGES - 1] = at;
        Breakdown sample{event.queue, {}};
        bool whole = true;
        for (int i = 0; i + 1 < STAGES; ++i) {
          sample.spans[i] = times->second[i + 1] - times->second[i];
          if (times->second[i + 1] <= 0) whole = false;
        }
        if (whole) breakdowns.push_back(sample);
        if (trace_latency && whole)
          std::printf("stages %.1f queue %u flow %u seq %u: %.0f %.0f %.0f %.0f %.0f %.0f\n", start - t0,
                      event.queue, event.flow, event.seq, sample.spans[0], sample.spans[1], sample.spans[2],
                      sample.spans[3], sample.spans[4], sample.spans[5]);
        stage_times.erase(times);
      }
      if (trace_latency) std::printf("latency %.1f %.1f queue %u seq %u\n", start - t0, at - start, event.queue, event.seq);
      in_order_start.erase(found);
    }
    if (second != second_class.end()) second_class.erase(second);
  }
  if (event.code == ref::CODE_ENGINE_DOWN)
    for (auto& [engine, time] : down_time)
      if (event.data >> engine & 1) down_last_event[engine] = std::max(down_last_event[engine], at - time);

  double t = at - t0;
  if (phase >= Phase::run && t >= plan.rate_from && t < plan.rate_to) ++delivered_in_window[event.queue];
  if (phase >= Phase::run) deliveries[event.queue].push_back(t);
  if (on_event) on_event(event, at);
  if (!watchers.empty()) {
    ref::Event shown = event;
    if (plant == "timeout_event" && shown.seq % 17 == 0 && shown.code < ref::CODE_ROUTER_BASE)
      shown.code = ref::CODE_GAP_TIMEOUT;
    if (plant == "f6_name" && shown.code == ref::CODE_RETRY_DROP) shown.seq = uint16_t(shown.seq + 1);
    std::vector<ref::Event> list{shown};
    bool completion = shown.code < ref::CODE_ROUTER_BASE;
    if (plant == "f6_twice" && shown.code == ref::CODE_RETRY_DROP) list.push_back(shown);
    if (plant == "f6_split" && shown.code == ref::CODE_RETRY_DROP && shown.data > 1) {
      list[0].data = uint16_t(shown.data / 2);
      list.push_back(shown);
      list[1].seq = uint16_t(shown.seq + shown.data / 2);
      list[1].data = uint16_t(shown.data - shown.data / 2);
    }
    if (plant == "completion_as_f6" && completion && shown.seq % 16 == 0) {
      list[0].code = ref::CODE_RETRY_DROP;
      list[0].data = 1;
    }

    // each even number is held back and shown after the odd one that follows it
    if (plant == "completion_swap" && completion) {
      if (shown.seq % 2 == 0) {
        planted = shown;
        list.clear();
      } else if (planted.word()) {
        list.push_back(planted);
        planted = ref::Event();
      }
    }
    for (const ref::Event& item : list)
      for (auto& watch : watchers) watch(item, at - t0);
  }
}

// SRAM pins, one call per command cycle
void Bench::sram_access(bool write) {
  if (phase < Phase::run || plant == "no_sram") return;
  if (write) ++sram_writes;
  else ++sram_reads;
  double t = plan_time();
  if (t >= plan.rate_from && t < plan.rate_to) ++(write ? sram_writes_in_window : sram_reads_in_window);
}

void Bench::retry_state(int waiting, bool saturated) {
  if (phase < Phase::run) return;
  if (waiting) ++retry_push_waits;
  if (saturated) ++retry_saturated_cycles;
}

void Bench::counts_change(int waiting, int held0, int held1) {
  if (phase < Phase::run) return;
  ++count_samples;
  std::array<unsigned, 2> held{unsigned(held0), unsigned(held1)};
  for (auto& watch : plan.count_watchers) watch(unsigned(waiting), held, plan_time());
}

void Bench::dpu_consume() {
  double now = now_ns();
  while (!consume.empty() && consume.top().first <= now) {
    unsigned q = consume.top().second;
    consume.pop();
    DpuQueue& queue = dpu[q];
    queue.scheduled = false;
    if (queue.held || queue.buffer.empty()) continue;
    queue.buffer.pop_front();
    ++queue.consumed;
    queue.next_free = now + queue.service_ns;
    if (!queue.dirty) {
      queue.dirty = true;
      dirty[q % 3].push_back(q);
    }
    if (!queue.buffer.empty()) {
      queue.scheduled = true;
      consume.push({std::max(queue.buffer.front() + queue.delay_ns, queue.next_free), q});
    }
  }
}

// HOST
void Bench::write(uint32_t addr, uint32_t data, std::function<void(int)> done, std::function<void()> sent) {
  Access access;
  access.op = 1;
  access.addr = addr;
  access.wdata = data;
  access.sent = sent;
  access.done = [this, addr, done](uint32_t, int status) {
    if (done) done(status);
    else if (status != QSPI_DONE) fail("register write " + hex(addr) + " answered " + std::to_string(status));
  };
  host.push_back(access);
}

void Bench::read(uint32_t addr, std::function<void(uint32_t)> done) {
  Access access;
  access.op = 2;
  access.addr = addr;
  access.done = [this, addr, done](uint32_t value, int status) {
    if (status != QSPI_DONE) fail("register read " + hex(addr) + " answered " + std::to_string(status));
    done(value);
  };
  host.push_back(access);
}

// A flow command is FLOW_DATA (when it changes), FLOW_CMD, then FLOW_STATUS, which waits for the slice.
void Bench::flow_op(unsigned kind, unsigned tag, unsigned queue, unsigned mask, unsigned seq,
                    std::function<void(int bus, int status, int state)> done) {
  uint32_t data = seq << 16 | (mask & 0x1F) << 10 | (queue & 0x3FF);
  if (kind == 1 && data != flow_data_cache) {
    write(REG_FLOW_DATA, data);
    flow_data_cache = data;
  }
  auto bus = std::make_shared<int>(QSPI_DONE);
  write(REG_FLOW_CMD, kind << 16 | (tag & 0x3FFF), [bus](int status) { *bus = status; });
  read(REG_FLOW_STATUS, [this, bus, done, tag](uint32_t value) {
    int responded = value & 1, refused = value >> 1 & 1, timeout = value >> 2 & 1;
    if (timeout) fail("flow command on flow " + std::to_string(tag) + " was abandoned by the register bus");
    if (!done) return;
    if (*bus == QSPI_DONE && !responded) fail("flow command on flow " + std::to_string(tag) + " got no response");
    if ((*bus == QSPI_REFUSED) != bool(refused)) fail("flow status refused bit disagrees with the bus answer");
    if (done) done(*bus, int(value >> 4 & 3), int(value >> 6 & 3));
  });
}

void Bench::queue_config(unsigned queue, unsigned limit, unsigned priority, unsigned backlog) {
  write(REG_QCFG_QUEUE, queue);
  write(REG_QCFG_LIMITS, (backlog & 0xFFFF) << 16 | (limit & 0xFFFF));
  write(REG_QCFG_PRIORITY, priority);
  write(REG_QCFG_CMD, 1);
  dpu[queue].credit_limit = limit;
}

void Bench::qspi_fetch(int& op, int& addr, int& wdata, int& gap) {
  op = 0;
  gap = 20000;
  if (!host_active) {
    if (host.empty()) return;
    const Access& next = host.front();
    bool waiting = in_reset[D_HOST] || in_reset[D_CORE];
    if (next.after_reset >= 0 && (reset_count[next.after_reset] < next.after_count || in_reset[next.after_reset]))
      waiting = true;
    if (waiting) {
      gap = 1000;
      return;
    }
    current = host.front();
    host.pop_front();
    host_active = true;
    status_polls = 0;
    current.tries = 0;
    current.poll_stage = 0;
  }
  if (current.poll_stage == 0) {
    op = current.op;
    addr = int(current.addr);
    wdata = int(current.wdata);
    current.poll_stage = 1;
    ++host_accesses;
  } else if (current.poll_stage == 2) {
    op = 3;
    current.poll_stage = 3;
  } else {
    gap = 1000;
  }
}

void Bench::qspi_done(int op, uint32_t rdata) {
  if (!host_active) return;
  if (op != 3) {
    if (current.sent) current.sent();
    current.value = rdata;
    current.poll_stage = current.no_poll ? 4 : 2;
    if (current.no_poll) {
      host_active = false;
      if (current.done) current.done(0, QSPI_DONE);
    }
    return;
  }
  int status = int(rdata & 3);
  uint32_t last_addr = rdata >> 8;
  if (std::getenv("TB_TRACE_HOST"))
    std::printf("%.1f host op %d addr %03x data %08x status %d (raw %08x)\n", now_ns(), current.op, current.addr,
                current.op == 1 ? current.wdata : current.value, status, rdata);
  if (status == QSPI_BUSY) {
    if (++status_polls > 400) {
      fail("register access " + hex(current.addr) + " stays busy");
      host_active = false;
      return;
    }
    current.poll_stage = 2;
    return;
  }
  if (last_addr != (current.addr & 0xFFFFFF)) {
    fail("QSPI status names address " + std::to_string(last_addr) + " after an access to " +
         std::to_string(current.addr));
  }
  if (status == QSPI_TIMEOUT) {
    if (++current.tries > 60) {
      fail("register access " + hex(current.addr) + " keeps timing out");
      host_active = false;
      return;
    }
    current.poll_stage = 0;
    return;
  }
  host_active = false;
  Access finished = current;
  if (finished.done) finished.done(finished.value, status);
}

// RESETS AND PINS
void Bench::reset_edge(int domain, bool level) {
  if (std::getenv("TB_TRACE_HOST")) std::printf("%.1f reset domain %d level %d\n", now_ns(), domain, level);
  if (domain < 0 || domain >= DOMAINS) return;
  in_reset[domain] = level;
  // every PRBS generator starts again from its state after a transmit reset
  if (domain == D_TX)
    for (EventReceiver& receiver : receivers) {
      if (receiver.mode != EventReceiver::PRBS) continue;
      if (level)
        receiver.prbs_restart("transmit reset", EventReceiver::AFTER_RESET_MIN_NS, EventReceiver::AFTER_RESET_MAX_NS);
      else
        receiver.anchor = now_ns();
    }
  if (level) {
    ++reset_count[domain];
    if (domain == D_CORE && phase >= Phase::run) core_reset_started();
    if (domain < 5 && phase >= Phase::run && probe_at_reset) engines[domain].probe_until = 1e18;
    return;
  }
  reset_end[domain] = now_ns();
  if (domain == D_CORE && phase >= Phase::run) core_reset_notice();
  // first cycle after the reset: each port sees an access at once
  if (domain < 5 && phase >= Phase::run) {
    engines[domain].restart = true;
    if (probe_at_reset) {
      engines[domain].probe_until = -1;
      engines[domain].probes_after = 3;
    }
  }
  if (domain >= D_CREDIT0 && domain < D_CREDIT0 + 3) credits[domain - D_CREDIT0].restart = true;
}

// The bench takes a pause line's level after it has held for 300 ns, so the pulses of a retrain
// request are not counted as pauses.
void Bench::pause_change(int lines) {
  for (int k = 0; k < ENGINES; ++k)
    if ((lines ^ pause_raw) >> k & 1) pause_raw_since[k] = now_ns();
  pause_raw = lines;
}

void Bench::pause_filter() {
  int lines = pause_lines;
  for (int k = 0; k < ENGINES; ++k)
    if (now_ns() - pause_raw_since[k] >= 300) lines = (lines & ~(1 << k)) | (pause_raw & (1 << k));
  if (lines != pause_lines) pause_level_change(lines);
}

void Bench::pause_level_change(int lines) {
  int before = pause_lines;
  pause_lines = lines;
  if (phase < Phase::run) return;
  pause_log.push_back({now_ns() - t0, lines});
  if (trace_events) std::printf("%.1f pause %02x\n", now_ns() - t0, lines);
  if (lines && !before) {
    ++pause_rises;
    pause_rose = now_ns();
    if (plan.expect_no_pause && pause_rises == 1) fail("pause rose in a test that must not need it");
  }
}

// BOUNDED RECORDS
void Bench::Histogram::add(double value) {
  if (bins.empty()) bins.resize(200000);
  size_t bin = value <= 0 ? 0 : std::min(bins.size() - 1, size_t(value));
  ++bins[bin];
  ++count;
  max = std::max(max, value);
}

// The sample of rank fraction x (count - 1), as the sorted lists give it, to within a bin.
double Bench::Histogram::quantile(double fraction) const {
  if (!count) return 0;
  uint64_t rank = uint64_t(fraction * double(count - 1)), seen = 0;
  for (size_t bin = 0; bin < bins.size(); ++bin) {
    seen += bins[bin];
    if (seen > rank) return std::min(max, bin + 0.5);
  }
  return max;
}

void Bench::fold() {
  for (const Latency& sample : latencies) in_order_histogram.add(sample.value);
  for (const Latency& sample : clear_latencies) clear_histogram.add(sample.value);
  for (const Latency& sample : expected_latencies)
    if (sample.open) expected_open_max = std::max(expected_open_max, sample.value);
  latencies.clear();
  clear_latencies.clear();
  expected_latencies.clear();
  observed_words.clear();

  auto faster = [](const std::pair<double, Breakdown>& a, const std::pair<double, Breakdown>& b) {
    return a.first > b.first;
  };
  for (const Breakdown& sample : breakdowns) {
    double total = 0;
    for (int i = 0; i + 1 < STAGES; ++i) {
      stage_histograms[i].add(sample.spans[i]);
      total += sample.spans[i];
    }
    if (slowest.size() < SLOWEST || total > slowest.front().first) {
      slowest.push_back({total, sample});
      std::push_heap(slowest.begin(), slowest.end(), faster);
      if (slowest.size() > SLOWEST) {
        std::pop_heap(slowest.begin(), slowest.end(), faster);
        slowest.pop_back();
      }
    }
  }
  breakdowns.clear();

  // deliveries inside the window and clear of both bands are only counted
  if (plan.rate_to - plan.rate_from > 2 * BAND_NS) {
    double middle_from = plan.rate_from + BAND_NS;
    for (unsigned q = 0; q < QUEUES; ++q) {
      auto& list = deliveries[q];
      auto kept = std::remove_if(list.begin(), list.end(), [&](double at) {
        if (at >= middle_from && at < plan.rate_to) ++delivered_middle[q];
        bool band = (at >= plan.rate_from && at < middle_from) || (at >= plan.rate_to && at < plan.rate_to + BAND_NS);
        return !band;
      });
      list.erase(kept, list.end());
    }
  }

  scan_model();
  size_t count = std::min(checker->taken(), model_events_seen);
  model->forget_events(count);
  checker->forgotten(count);
  model_events_seen -= count;
}

uint64_t Bench::delivered_between(unsigned queue, double from, double to) {
  uint64_t count = 0;
  for (double at : deliveries[queue])
    if (at >= from && at < to) ++count;
  if (!plan.bounded || plan.rate_to - plan.rate_from <= 2 * BAND_NS) return count;
  if (from < plan.rate_from || from > plan.rate_from + BAND_NS || to < plan.rate_to || to > plan.rate_to + BAND_NS)
    fail("deliveries counted from " + std::to_string(from) + " to " + std::to_string(to) +
         " ns, outside the bands that a long run keeps");
  return count + delivered_middle[queue];
}

// The figures that final_checks and report_breakdown take from the lists, from the histograms.
void Bench::bounded_figures() {
  auto spread = [this](const Histogram& histogram, const std::string& name) {
    if (!histogram.count) return;
    figures[name + "max_ns"] = histogram.max;
    figures[name + "p999_ns"] = histogram.quantile(0.999);
    figures[name + "p95_ns"] = histogram.quantile(0.95);
    figures[name + "median_ns"] = histogram.quantile(0.5);
  };
  spread(in_order_histogram, "latency_");
  spread(clear_histogram, "latency_clear_");
  if (expected_open_max >= 0) figures["latency_expected_max_ns"] = expected_open_max;

  static const char* names[STAGES - 1] = {"1_receiver", "2_merge", "3_slice", "4_scheduler", "5_slot_build", "6_transmit"};
  uint64_t samples = stage_histograms[0].count;
  if (!samples) return;
  figures["stage_samples"] = double(samples);
  std::sort(slowest.begin(), slowest.end(), [](const auto& a, const auto& b) { return a.first > b.first; });
  size_t tail = std::min(slowest.size(), std::max<size_t>(1, samples / 1000));
  for (int i = 0; i + 1 < STAGES; ++i) {
    std::string name = std::string("stage") + names[i];
    double tail_sum = 0;
    for (size_t j = 0; j < tail; ++j) tail_sum += slowest[j].second.spans[i];
    figures[name + "_median_ns"] = stage_histograms[i].quantile(0.5);
    figures[name + "_p999_ns"] = stage_histograms[i].quantile(0.999);
    figures[name + "_max_ns"] = stage_histograms[i].max;
    figures[name + "_tail_ns"] = tail_sum / double(tail);
  }
}

}  // namespace tb
