#include <algorithm>
#include <cmath>
#include <cstdio>
#include <iostream>
#include <regex>
#include <sstream>

#include "bench.h"
#include "svdpi.h"

namespace tb {

static const char* status_name(int status) {
  static const char* names[] = {"ok", "refused", "not_open", "?"};
  return names[status & 3];
}

static std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// The counter RAM read through tb_top, or -1 where the RAM is not visible. tb_top names its
// own scope at time zero through a context import.
static svScope count_scope = nullptr;
extern "C" int tb_count_peek(int tag);
extern "C" void tb_count_scope() { count_scope = svGetScope(); }

static int count_peek(unsigned tag) {
  if (!count_scope) return -1;
  svSetScope(count_scope);
  return tb_count_peek(int(tag));
}

static int model_status(ref::HostStatus status) {
  return status == ref::HostStatus::ok ? 0 : status == ref::HostStatus::refused ? 1 : 2;
}

// CONFIGURATION
// Every table is loaded through QSPI. Flow opens go back to back without a FLOW_STATUS read,
// because a FLOW_CMD write waits for the operation before it. A write is acknowledged when its
// operation starts, so an open abandoned by the watchdog (a slice still clearing its tables)
// shows only in ALERT_STATUS bit 16, which is cleared first and read at the end.
void Bench::configure_tables(bool model_too) {
  flow_data_cache = 0xFFFFFFFF;
  write(REG_ALERT_STATUS, 1u << 16);
  write(REG_TICK_CYCLES, plan.tick_cycles);
  write(REG_GAP_TIMEOUT, plan.gap_timeout);
  for (auto& [addr, value] : plan.registers) write(addr, value);

  for (const Command& item : plan.setup)
    if (item.kind == Kind::queue) {
      const auto& v = item.value;
      queue_config(v[0], v[1], v[2], v[3]);
      if (model_too) model->config_queue(v[0], v[1], v[2], v[3]);
    }

  size_t flows = 0;
  for (const Command& item : plan.setup) {
    if (item.kind != Kind::preset && item.kind != Kind::rtl_flow) continue;
    const auto& v = item.value;
    uint32_t data = v[3] << 16 | (v[2] & 0x1F) << 10 | (v[1] & 0x3FF);
    if (data != flow_data_cache) {
      write(REG_FLOW_DATA, data);
      flow_data_cache = data;
    }
    unsigned flow = v[0];
    write(REG_FLOW_CMD, 1u << 16 | (flow & 0x3FFF), [this, flow](int status) {
      if (status != QSPI_DONE) fail("open of flow " + std::to_string(flow) + " answered " + std::to_string(status));
    });
    ++flows;
    if (model_too && item.kind == Kind::preset) model->preset(v[0], v[1], v[2], v[3]);
  }

  if (flows)
    read(REG_FLOW_STATUS, [this](uint32_t value) {
      if ((value & 0x37) != 0x01) {
        char text[128];
        std::snprintf(text, sizeof text, "last flow open of the setup: FLOW_STATUS %02x (answered %u, abandoned %u, %s)",
                      value & 0xFF, value & 1, value >> 2 & 1, status_name(value >> 4));
        fail(text);
      }
    });
  read(REG_ALERT_STATUS, [this](uint32_t value) {
    if (value >> 16 & 1) fail("a flow or queue command of the setup was abandoned (ALERT_STATUS bit 16)");
  });
}

// The slices clear their tables for 8,192 core cycles after a core reset and take no flow
// command until then. A flow read is repeated until the slice answers it.
void Bench::wait_tables(std::function<void()> then) {
  write(REG_FLOW_CMD, 0);
  read(REG_FLOW_STATUS, [this, then](uint32_t value) {
    if (value & 1) {
      then();
    } else if (now_ns() - phase_start > 300000) {
      fail("the slices answer no flow command 300 us after reset");
      phase = Phase::done;
      done = true;
    } else {
      wait_tables(then);
    }
  });
}

// Polls the status register until every engine link and credit channel is up and every
// event link receiver is locked.
void Bench::wait_links(std::function<void()> then) {
  read(REG_STATUS, [this, then](uint32_t value) {
    bool links = (value & 0x1F) == 0x1F && (value >> 5 & 7) == 7;
    bool receivers_locked = receivers[0].locked && receivers[1].locked && receivers[2].locked;
    // a link may lock on the idle frames after its training, before its engine takes jobs again
    bool engines_ready = true;
    for (const EngineLink& link : engines)
      engines_ready = engines_ready && link.clock_on && link.training_left == 0 && link.settle_left == 0 && !link.request;
    if (links && receivers_locked && engines_ready) {
      then();
    } else if (now_ns() - phase_start > 250000) {
      char text[160];
      std::snprintf(text, sizeof text, "links not up after 250 us: link_up %02x credit_locked %x, receivers %d%d%d",
                    value & 0x1F, value >> 5 & 7, receivers[0].locked, receivers[1].locked, receivers[2].locked);
      fail(text);
      phase = Phase::done;
      done = true;
    } else {
      wait_links(then);
    }
  });
}

void Bench::boot_step() {
  double now = now_ns();
  if (phase == Phase::boot) {
    reset_pin = now > 200;
    if (reset_pin && reset_count[D_CORE] >= 1 && !in_reset[D_CORE] && !in_reset[D_HOST]) {
      phase = Phase::configure;
      phase_start = now;
      read(REG_ID, [this](uint32_t value) {
        if (value != 0x43525452) fail("identity register reads " + std::to_string(value));
      });
      wait_tables([this] { configure_tables(true); });
    }
  } else if (phase == Phase::configure) {
    if (host_idle() && now - phase_start > 1000) {
      phase = Phase::settle;
      phase_start = now;
      wait_links([this] {
        phase = Phase::run;
        t0 = now_ns();
        align_rows();
        t_command = t0;
        phase_start = t0;
        pause_log.clear();
      });
    }
  }
}

// Each job waits for its engine's frame of the same row, so a row of completions queued
// for one time leaves in engine order.
void Bench::align_rows() {
  double now = now_ns();
  double base = engines[0].last_start;
  while (base < now) base += 90;
  for (EngineLink& link : engines) {
    double boundary = link.last_start;
    while (boundary < base - 9) boundary += 90;
    link.lag = std::max(0.0, boundary - now - 1);
    if (trace_events) std::printf("engine %d lag %.1f last start %.1f\n", link.id, link.lag, link.last_start - now);
  }
}

// COMMANDS
void Bench::execute(const Command& command) {
  const auto& v = command.value;
  switch (command.kind) {
    case Kind::preset:
    case Kind::rtl_flow:
      break;
    case Kind::queue:
      model_to_now();
      model->config_queue(v[0], v[1], v[2], v[3]);
      queue_config(v[0], v[1], v[2], v[3]);
      break;
    case Kind::arrive: {
      Job job{t_command + command.time + engines[v[0]].lag, uint16_t(v[1]), uint16_t(v[2]), uint8_t(v[3]), uint16_t(v[4])};
      job.corrupt = command.corrupt;
      job.started = command.started;
      engines[v[0]].pending.push_back(job);
      break;
    }
    case Kind::open:
    case Kind::close: {
      model_to_now();
      bool open = command.kind == Kind::open;
      int want = model_status(open ? model->open(v[0], v[1], v[2], v[3]) : model->close(v[0]));
      unsigned line = command.line, flow = v[0];
      flow_op(open ? 1 : 2, v[0], v[1], v[2], v[3], [this, want, line, flow, open](int bus, int status, int) {
        int seen = bus == QSPI_REFUSED ? 1 : status;
        if (seen != want) {
          char text[160];
          std::snprintf(text, sizeof text, "line %u: %s of flow %u answered %s, model %s", line, open ? "open" : "close",
                        flow, status_name(seen), status_name(want));
          fail(text);
        }
      });
      break;
    }
    case Kind::down:
      model_to_now();
      engines[v[0]].clock_on = false;
      model->engine_down(v[0]);
      down_time[v[0]] = now_ns();
      down_last_event[v[0]] = 0;
      break;
    case Kind::up:
      model_to_now();
      engines[v[0]].clock_on = true;
      model->engine_up(v[0]);
      break;
    case Kind::hold:
      model_to_now();
      dpu[v[0]].held = true;
      model->hold(v[0]);
      ++hold_epoch[v[0]];
      break;
    case Kind::unhold: {
      model_to_now();
      DpuQueue& queue = dpu[v[0]];
      queue.held = false;
      if (!queue.buffer.empty() && !queue.scheduled) {
        queue.scheduled = true;
        consume.push({std::max(now_ns(), queue.next_free), v[0]});
      }
      model->unhold(v[0]);
      scan_model();
      reopen_target[v[0]] = queue_emitted[v[0]];
      break;
    }
    case Kind::reset: {
      model_to_now();
      unsigned domain = v[0];
      if (domain < 5) model->reset(ref::Domain::engine, domain);
      else if (domain == D_TX) model->reset(ref::Domain::tx);
      else if (domain == D_SRAM) model->reset(ref::Domain::sram);
      else if (domain < D_HOST) model->reset(ref::Domain::credit, domain - D_CREDIT0);
      else if (domain == D_HOST) model->reset(ref::Domain::host);
      else if (domain != D_CORE) fail("unknown reset domain");
      Access access;
      access.op = 1;
      access.addr = REG_DOMAIN_RESET;
      access.wdata = 1u << domain;
      access.no_poll = domain == D_HOST || domain == D_CORE;
      host.push_back(access);
      break;
    }
    case Kind::call:
      if (command.action) command.action();
      break;
  }
}

void Bench::run_commands() {
  double now = now_ns();
  if (barrier) {
    if (!barrier()) return;
    barrier = nullptr;
    t_command += now - (t_command + barrier_time);
  }
  const auto& list = plan.commands;
  while (next_command < list.size() && t_command + list[next_command].time <= now) {
    const Command& command = list[next_command++];
    // traffic of a segment that a core reset ended is never sent
    if (command.kind == Kind::arrive && command.segment < segment) continue;
    barrier_time = command.time;
    execute(command);
    if (barrier) return;
  }
  if (next_command >= list.size() && now >= t_command + last_command_time + plan.tail_ns) {
    phase = Phase::drain;
    phase_start = now;
  }
}

// A core reset clears every table. The events of the old tables are checked as a prefix of the
// old model's lists, and a new model takes the traffic after the reset. The DPU keeps its slot
// number and counts until the board controller's notice, since old slots can still leave.
void Bench::core_reset_started() {
  switch_at = now_ns() + 2000;
  for (EngineLink& link : engines) link.pending.clear();
  in_order_start.clear();
  clear_start.clear();
  expected_start.clear();
  second_class.clear();
}

// The board controller tells the DPU of a core reset once the reset has ended and before it
// opens a flow. The bench gives the notice as the reset ends, the earliest point the rule allows.
void Bench::core_reset_notice() {
  numbering_restarts = true;
  for (DpuQueue& queue : dpu) {
    queue.buffer.clear();
    queue.consumed = 0;
    queue.dirty = false;
    queue.scheduled = false;
  }
  for (auto& list : dirty) list.clear();
}

static void switch_segment(Bench& b) {
  b.model_to_now();
  b.old_models.push_back(std::move(b.model));
  b.old_checkers.push_back(std::move(b.checker));
  b.model = std::make_unique<ref::Router>(b.timing);
  b.model->advance_to(b.plan_time());
  b.checker = std::make_unique<ref::Checker>(*b.model);
  ++b.segment;
  b.model_events_seen = 0;
  std::fill(b.flow_emitted.begin(), b.flow_emitted.end(), 0);
  std::fill(b.flow_delivered.begin(), b.flow_delivered.end(), 0);
  std::fill(b.flow_down_emitted.begin(), b.flow_down_emitted.end(), 0);
  std::fill(b.flow_down_seen.begin(), b.flow_down_seen.end(), 0);
  b.queue_emitted.fill(0);
  b.queue_accounted.fill(0);
  b.reopen_target.fill(0);
  b.outside.clear();
  std::fill(b.flow_outside.begin(), b.flow_outside.end(), 0);
}

// STEP
void Bench::step() {
  dpu_consume();
  pause_filter();
  double now = now_ns();
  if (switch_at >= 0 && now >= switch_at) {
    switch_at = -1;
    switch_segment(*this);
  }
  if (plan.bounded && events_seen >= next_fold) {
    fold();
    next_fold = events_seen + 65536;
  }
  if (monitor && (phase == Phase::run || phase == Phase::drain) && now >= next_monitor) {
    next_monitor = now + 100;
    monitor(*this);
  }
  switch (phase) {
    case Phase::boot:
    case Phase::configure:
    case Phase::settle:
      boot_step();
      if (now > plan.setup_ns && phase != Phase::run) {
        fail("setup did not finish in " + std::to_string(int(plan.setup_ns / 1000)) + " us");
        phase = Phase::done;
        done = true;
      }
      break;
    case Phase::run:
      run_commands();
      if (plan.feed && feeding) feeding = plan.feed(*this);
      break;
    case Phase::drain: {
      if (plan.feed && feeding) feeding = plan.feed(*this);
      model_to_now();
      unsigned waiting = model->waiting(0) + model->waiting(1);
      double quiet = now - std::max(last_event_time, phase_start);
      // Events that the model emits only now, such as timeouts at the end of their window, may
      // already have left the pins, so the checker takes them before the count is compared.
      checker->taken();
      bool all = checker->matched() >= model->emitted();
      for (const EngineLink& link : engines)
        if (!link.pending.empty()) all = false, quiet = 0;
      if (plan.feed && feeding) all = false, quiet = 0;
      double longest = std::max(20000.0, timing.timeout_max_ns() + 5000);
      if ((waiting == 0 && quiet > 3000 && all) || quiet > longest) {
        phase = Phase::final_reads;
        phase_start = now;
        read_counters();
      } else if (now - phase_start > plan.limit_ns) {
        size_t pending = 0;
        for (const EngineLink& link : engines) pending += link.pending.size();
        char text[200];
        std::snprintf(text, sizeof text, "the run did not drain (%zu jobs still in the engines, pause lines %02x, %u flows"
                      " waiting in the model, %llu of %llu model events matched, %.0f us quiet)", pending, pause_lines,
                      waiting, (unsigned long long)checker->matched(), (unsigned long long)model->emitted(), quiet / 1000);
        fail(text);
        phase = Phase::final_reads;
        read_counters();
      }
      break;
    }
    case Phase::final_reads:
      if (host_idle()) {
        final_checks();
        phase = Phase::done;
        done = true;
      }
      break;
    case Phase::done:
      done = true;
      break;
  }
}

void Bench::read_counters() {
  std::vector<unsigned> wanted;
  for (unsigned i = 0; i < 18; ++i) wanted.push_back(CNT_SLICE + i);
  for (unsigned e = 0; e < 5; ++e) wanted.push_back(CNT_CRC_ERROR + e);
  for (unsigned g = 0; g < 3; ++g) {
    wanted.push_back(CNT_SCHED_DIRECT + g);
    wanted.push_back(CNT_SCHED_RETRY + g);
    wanted.push_back(CNT_SCHED_REPLAY + g);
  }
  wanted.push_back(CNT_SLOT);
  wanted.push_back(CNT_RETRY_DROP);
  wanted.push_back(CNT_ECC_CORRECTED);
  wanted.push_back(CNT_ECC_UNCORRECTED);
  wanted.push_back(CNT_RETRY_LOST);
  wanted.push_back(CNT_RESEND);
  for (unsigned index : wanted)
    read(REG_COUNTER_BASE + 2 * index, [this, index](uint32_t value) { counters[index] = value; });
  counters_read = true;
  read_error_counts();
}

// FINAL CHECKS
void Bench::final_checks() {
  if (plan.bounded) fold();
  if (plan.bounded && !plan.expects.empty()) fail("expect lines need the whole event list, which a long run drops");
  model->finish();
  std::ostringstream log;
  if (!checker->finish(log)) {
    std::istringstream lines(log.str());
    for (std::string line; std::getline(lines, line);)
      if (line.rfind("mismatch: ", 0) == 0) fail(line.substr(10));
  }
  std::printf("%s", log.str().c_str());
  check_error_counts();

  // segments ended by a core reset may only miss their tail
  for (size_t i = 0; i < old_checkers.size(); ++i) {
    old_models[i]->finish();
    std::ostringstream old_log;
    old_checkers[i]->finish(old_log);
    unsigned missing = 0;
    for (const std::string& text : old_checkers[i]->errors()) {
      if (text.find(" missing ") != std::string::npos || text.rfind("model cannot decide: core reset", 0) == 0 ||
          text.find(" lost ") != std::string::npos) {
        ++missing;
        continue;
      }
      fail("before the core reset: " + text);
    }
    std::printf("segment %zu: %llu matched, %u flows cut by the core reset\n", i,
                (unsigned long long)old_checkers[i]->matched(), missing);
  }

  // expect lines, in each flow's order
  std::map<unsigned, std::vector<ref::Event>> lists;
  for (const ref::Event& event : model->events()) lists[event.flow].push_back(event);
  std::map<unsigned, size_t> position;
  for (const Expect& want : plan.expects) {
    const auto& list = lists[want.flow];
    size_t at = position[want.flow];
    while (at < list.size() && !(list[at].queue == want.queue && list[at].seq == want.seq && list[at].code == want.code))
      ++at;
    if (at == list.size()) {
      char text[128];
      std::snprintf(text, sizeof text, "line %u: expect %u %u %u %02x not in the model's order", want.line, want.queue,
                    want.flow, want.seq, want.code);
      fail(text);
    } else {
      position[want.flow] = at + 1;
    }
  }

  // slice counters
  for (unsigned slice = 0; slice < 2; ++slice) {
    const ref::Counters& want = model->counters(slice);
    auto seen = [&](unsigned field) { return uint64_t(counters[CNT_SLICE + 2 * field + slice]); };
    ref::Counters got;
    got.in_order = seen(0);
    got.parked = seen(1);
    got.released = seen(2);
    got.late = seen(3);
    got.duplicate = seen(4);
    got.park_full = seen(5);
    got.closed_drop = seen(6);
    got.gap_timeout = seen(7);
    got.engine_down = seen(8);
    figures["router_slice" + std::to_string(slice) + "_in_order"] = double(got.in_order);
    figures["router_slice" + std::to_string(slice) + "_parked"] = double(got.parked);
    // The grouping of engine-down events is free, so their count only has to lie in the model's range.
    auto [places, names] = model->engine_down_range(slice);
    bool down_ok = got.engine_down >= places && got.engine_down <= names;
    figures["router_slice" + std::to_string(slice) + "_engine_down"] = double(got.engine_down);
    bool same;
    if (plan.strict_counters) {
      ref::Counters grouped = want;
      grouped.engine_down = got.engine_down;
      same = down_ok && grouped == got;
    } else {
      // Arrivals of one flow from two engines inside a few cycles may park in the other order.
      same = want.in_order + want.parked == got.in_order + got.parked &&
             want.parked - want.released == got.parked - got.released && want.late == got.late &&
             want.duplicate == got.duplicate && want.park_full == got.park_full &&
             want.closed_drop == got.closed_drop && want.gap_timeout == got.gap_timeout && down_ok;
    }
    if (!same)
      fail("slice " + std::to_string(slice) + " counters: model " + want.text() + " (engine_down " +
           std::to_string(places) + " to " + std::to_string(names) + "), router " + got.text());
  }
  bool links_changed = false;
  for (const Command& command : plan.commands)
    if (command.kind == Kind::down || command.kind == Kind::reset) links_changed = true;
  if (!links_changed)
    for (unsigned e = 0; e < 5; ++e)
      if (counters[CNT_CRC_ERROR + e] != model->crc_errors(e))
        fail("engine " + std::to_string(e) + " CRC error counter " + std::to_string(counters[CNT_CRC_ERROR + e]) +
             ", model " + std::to_string(model->crc_errors(e)));

  // The SRAM model never corrupts a word, so an ECC error is the router's own.
  if (!plan.ecc_expected && (counters[CNT_ECC_CORRECTED] || counters[CNT_ECC_UNCORRECTED]))
    fail("SRAM ECC counters: " + std::to_string(counters[CNT_ECC_CORRECTED]) + " corrected, " +
         std::to_string(counters[CNT_ECC_UNCORRECTED]) + " uncorrected");

  // event links
  bool tx_reset = reset_count[D_TX] > 1 || reset_count[D_CORE] > 1;
  for (const EventReceiver& receiver : receivers)
    if (receiver.unlocks && !tx_reset)
      fail("event link " + std::to_string(receiver.id) + " lost its alignment without a transmit reset");
  if (slots_duplicate && !tx_reset) fail("duplicate slots without a transmit reset");
  // Each line counts on its own, because one engine's line can stay high while another rises again.
  for (const EngineLink& link : engines) {
    figures["pause_line" + std::to_string(link.id) + "_rises"] = double(link.line_rises);
    if (link.most_since_rise > 64)
      fail("engine model sent too many completions after pause: engine " + std::to_string(link.id) + " sent " +
           std::to_string(link.most_since_rise) + " new jobs after one rise of its line");
  }

  // latency of in-order completions
  auto spread = [this](const std::vector<Latency>& samples, const std::string& name) {
    std::vector<double> values;
    for (const Latency& sample : samples) values.push_back(sample.value);
    std::sort(values.begin(), values.end());
    if (values.empty()) return values;
    figures[name + "max_ns"] = values.back();
    figures[name + "p999_ns"] = values[size_t(0.999 * (values.size() - 1))];
    figures[name + "median_ns"] = values[values.size() / 2];
    return values;
  };
  std::vector<double> values = spread(latencies, "latency_");
  spread(clear_latencies, "latency_clear_");
  double worst = values.empty() ? 0 : values.back();
  size_t measured = values.size(), clear_measured = clear_latencies.size();
  if (plan.bounded) {
    bounded_figures();
    measured = in_order_histogram.count;
    clear_measured = clear_histogram.count;
    worst = in_order_histogram.max;
  }
  figures["in_order_measured"] = double(measured);
  figures["latency_over_1500ns"] = double(in_order_over_limit);
  if (class_monitor) {
    figures["any_ways_formed"] = double(any_ways_formed);
    figures["slice_in_order_second_class"] = double(slice_second);
    figures["slice_in_order_by_any"] = double(slice_any);
    figures["in_order_second_class"] = double(in_order_second);
    figures["in_order_reclassified_by_any"] = double(in_order_any);
    figures["in_order_reclassified_latency_max_ns"] = in_order_any_max;
  }
  figures["clear_measured"] = double(clear_measured);
  std::printf("in-order completions measured: %zu in order, %zu clear, of %llu at the expected number\n",
              measured, clear_measured, (unsigned long long)in_order_candidates);

  // the same for every completion that came at its expected number, for comparison only
  double expected_worst = 0;
  for (const Latency& sample : expected_latencies)
    if (sample.open) expected_worst = std::max(expected_worst, sample.value);
  if (!expected_latencies.empty()) figures["latency_expected_max_ns"] = expected_worst;
  report_breakdown();
  if (measured && figures["stage_samples"] != double(measured))
    notes.push_back("latency breakdown covers " + std::to_string(int(figures["stage_samples"])) + " of " +
                    std::to_string(measured) + " completions");
  if (plan.check_latency) {
    if (!measured) fail("no in-order completion to an open queue was measured");
    else if (worst > 1500) fail("in-order latency " + std::to_string(int(worst)) + " ns is above 1500 ns");
  }

  if (plan.rate_to > plan.rate_from) {
    double seconds = (plan.rate_to - plan.rate_from) * 1e-9;
    figures["accepted_rate_Mps"] = accepted_in_window / seconds * 1e-6;
  }
  for (unsigned e = 0; e < 5; ++e)
    if (down_time.count(e)) figures["engine" + std::to_string(e) + "_down_to_last_error_ns"] = down_last_event[e];

  const ref::Counters total = model->total();
  if (total.in_order + total.parked)
    figures["early_fraction"] = double(total.parked) / double(total.in_order + total.parked);
  figures["in_order_candidates"] = double(in_order_candidates);
  figures["in_order_behind_outside"] = double(in_order_behind);
  figures["in_order_queue_not_open"] = double(in_order_closed);
  figures["in_order_held_again"] = double(in_order_rehold);
  figures["clear_behind_own_flow"] = double(clear_behind);
  figures["clear_queue_not_open"] = double(clear_closed);
  figures["clear_held_again"] = double(clear_rehold);
  figures["events"] = double(events_seen);
  figures["matched"] = double(checker->matched());
  figures["resend_counter"] = counters[CNT_RESEND];
  double direct = 0, retried = 0, replayed = 0;
  for (unsigned g = 0; g < 3; ++g) {
    direct += counters[CNT_SCHED_DIRECT + g];
    retried += counters[CNT_SCHED_RETRY + g];
    replayed += counters[CNT_SCHED_REPLAY + g];
  }
  figures["scheduler_direct"] = direct;
  figures["scheduler_retry"] = retried;
  figures["scheduler_replay"] = replayed;
  if (counters[CNT_SLOT]) figures["events_per_slot"] = (direct + replayed) / counters[CNT_SLOT];
  figures["slots_duplicate"] = double(slots_duplicate);
  if (reset_count[D_CORE] > 1) figures["slots_in_core_reset"] = double(slots_in_core_reset);
  figures["sram_write_words"] = double(sram_writes);
  figures["sram_read_words"] = double(sram_reads);
  figures["retry_push_wait_cycles"] = double(retry_push_waits);
  figures["retry_saturated_cycles"] = double(retry_saturated_cycles);
  figures["pause_rises"] = double(pause_rises);

  for (auto& check : plan.checks) {
    std::string why;
    if (!check(*this, why)) fail(why);
  }
}

// Median, 99.9th percentile and maximum of each stage, and the mean of each stage over the
// slowest 0.1% of completions, which shows where the tail is spent.
void Bench::report_breakdown() {
  static const char* names[STAGES - 1] = {"1_receiver", "2_merge", "3_slice", "4_scheduler", "5_slot_build", "6_transmit"};
  std::vector<const Breakdown*> kept;
  for (const Breakdown& sample : breakdowns) kept.push_back(&sample);
  if (kept.empty()) return;
  figures["stage_samples"] = double(kept.size());
  auto total = [](const Breakdown* sample) {
    double sum = 0;
    for (double span : sample->spans) sum += span;
    return sum;
  };
  std::sort(kept.begin(), kept.end(), [&](const Breakdown* a, const Breakdown* b) { return total(a) < total(b); });
  size_t tail = std::max<size_t>(1, kept.size() / 1000);
  for (int i = 0; i + 1 < STAGES; ++i) {
    std::vector<double> spans;
    for (const Breakdown* sample : kept) spans.push_back(sample->spans[i]);
    double tail_sum = 0;
    for (size_t j = kept.size() - tail; j < kept.size(); ++j) tail_sum += kept[j]->spans[i];
    std::sort(spans.begin(), spans.end());
    std::string name = std::string("stage") + names[i];
    figures[name + "_median_ns"] = spans[spans.size() / 2];
    figures[name + "_p999_ns"] = spans[size_t(0.999 * (spans.size() - 1))];
    figures[name + "_max_ns"] = spans.back();
    figures[name + "_tail_ns"] = tail_sum / double(tail);
  }
}

// PER-FLOW ERROR COUNTS
void Bench::count_access(unsigned kind, unsigned tag, std::function<void(uint32_t)> done) {
  write(REG_FLOW_CMD, kind << 16 | (tag & 0x3FFF));
  read(REG_FLOW_ERRORS, std::move(done));
}

int Bench::count_ram(unsigned tag) const { return count_peek(tag); }

// Flows opened at setup and flows that the current segment's commands name
std::set<unsigned> Bench::touched_flows() const {
  std::set<unsigned> flows;
  for (const Command& item : plan.setup)
    if (item.kind == Kind::preset || item.kind == Kind::rtl_flow) flows.insert(item.value[0] & 0x3FFF);
  for (const Command& item : plan.commands) {
    if (item.segment != segment) continue;
    if (item.kind == Kind::arrive) flows.insert(item.value[1] & 0x3FFF);
    if (item.kind == Kind::open || item.kind == Kind::close) flows.insert(item.value[0] & 0x3FFF);
  }
  for (unsigned flow : watched_counts) flows.insert(flow);
  return flows;
}

// The netlist has no counter RAM by name, so there every touched flow is read over QSPI.
void Bench::read_error_counts() {
  counts_by_backdoor = count_peek(0) >= 0;
  std::set<unsigned> flows = touched_flows();
  std::vector<unsigned> chosen;
  if (!counts_by_backdoor) {
    if (flows.size() > 64) {
      fail(std::to_string(flows.size()) + " flows to compare counts of, and no backdoor to read them by");
      return;
    }
    chosen.assign(flows.begin(), flows.end());
  } else {
    model_to_now();
    std::vector<unsigned> with_errors;
    for (unsigned flow : flows)
      if (model->error_count(flow)) with_errors.push_back(flow);
    size_t stride = std::max<size_t>(1, (with_errors.size() + 7) / 8);
    for (size_t i = 0; i < with_errors.size() && chosen.size() < 8; i += stride) chosen.push_back(with_errors[i]);
  }
  for (unsigned flow : chosen)
    count_access(COUNT_READ, flow, [this, flow](uint32_t value) {
      counts_by_bus[flow] = plant == "count_bus" ? value ^ 1 : value;
    });
}

// A flow's count holds the engine-down events that the router sent, which may be joined or split
// against the model's.
unsigned Bench::counted_errors(unsigned flow) const {
  unsigned want = model->error_count(flow);
  if (want >= ref::ERROR_COUNT_MAX) return want;
  return std::min<unsigned>(ref::ERROR_COUNT_MAX, want - flow_down_emitted[flow] + flow_down_seen[flow]);
}

void Bench::check_error_counts() {
  scan_model();
  std::set<unsigned> flows = touched_flows();
  unsigned compared = 0, with_errors = 0, mismatched = 0;
  auto mismatch = [&](const std::string& text) {
    if (++mismatched <= 5) fail(text);
  };
  bool planted_count = plant == "count";
  for (unsigned flow : flows) {
    unsigned want = counted_errors(flow);
    with_errors += want != 0;
    if (counts_by_backdoor) {
      int seen = count_peek(flow);
      if (planted_count && want) seen += 1, planted_count = false;
      ++compared;
      if (seen != int(want))
        mismatch("error count of flow " + std::to_string(flow) + ": counter RAM " + std::to_string(seen) + ", model " +
                 std::to_string(want));
    }
  }
  for (auto& [flow, value] : counts_by_bus) {
    unsigned want = counted_errors(flow);
    if (value != (COUNT_VALID | want))
      mismatch("error count of flow " + std::to_string(flow) + ": FLOW_ERRORS " + hex32(value) + ", model " +
               std::to_string(want));
    if (counts_by_backdoor && int(value & 0x1FF) != count_peek(flow))
      mismatch("error count of flow " + std::to_string(flow) + ": FLOW_ERRORS and the counter RAM disagree");
  }
  if (!counts_by_backdoor && counts_by_bus.size() != flows.size())
    fail("only " + std::to_string(counts_by_bus.size()) + " of " + std::to_string(flows.size()) +
         " error counts were read over QSPI");
  if (mismatched > 5) fail(std::to_string(mismatched) + " error count mismatches in all");
  figures["error_count_flows"] = double(flows.size());
  figures["error_count_flows_with_errors"] = double(with_errors);
  figures["error_count_backdoor_reads"] = double(compared);
  figures["error_count_bus_reads"] = double(counts_by_bus.size());
}

void Bench::count_op(int slice, unsigned local, bool error, unsigned command, uint64_t cycle) {
  unsigned flow = local << 1 | unsigned(slice);
  if (!watched_counts.count(flow)) return;
  if (error) error_cycles[flow].push_back(cycle);
  if (command == 2) clear_cycles[flow].push_back(cycle);
}

// A listed miss waives one check of a test by the name given here, up to its listed figure, so
// only the exact text of the 1.5 us check is named latency, and a text not in this table is other.
// A check of one hold of a queue carries the hold in its name.
static std::string check_name(const std::string& text) {
  static const std::regex latency("in-order latency ([0-9]+) ns is above 1500 ns");
  static const std::regex hold("hold ([0-9]+): (.*)");
  static const std::regex uncounted("([0-9]+) of [0-9]+ numbers neither delivered nor counted.*");
  static const std::regex twice("([0-9]+) counts more than the [0-9]+ numbers.*");
  static const std::regex queue_lost("queue [0-9]+ lost ([0-9]+) events, markers account for ([0-9]+)");
  std::smatch match;
  if (std::regex_match(text, match, latency)) return "latency=" + match[1].str();
  if (std::regex_match(text, match, hold)) return "hold" + match[1].str() + "_" + check_name(match[2].str());
  if (std::regex_match(text, match, uncounted)) return "uncounted=" + match[1].str();
  if (std::regex_match(text, match, twice)) return "counted_twice=" + match[1].str();
  if (std::regex_match(text, match, queue_lost)) {
    long long lost = std::stoll(match[1].str()), accounted = std::stoll(match[2].str());
    if (lost > accounted) return "queue_uncounted=" + std::to_string(lost - accounted);
    return "queue_overcounted=" + std::to_string(accounted - lost);
  }
  if (text.find(" mismatch after ") != std::string::npos) return "order";
  if (text.rfind("wall-clock limit reached", 0) == 0) return "wall";
  if (text == "the simulation ran out of events") return "events";
  return "other";
}

void Bench::report() {
  // whole counts in full, so a million drops is not rounded to six digits
  for (auto& [name, value] : figures) {
    if (value == std::floor(value) && std::fabs(value) < 1e15) std::printf("figure %s %.0f\n", name.c_str(), value);
    else std::printf("figure %s %.6g\n", name.c_str(), value);
  }
  for (const std::string& text : notes) std::printf("note %s\n", text.c_str());
  for (const std::string& text : failures) std::printf("error %s\n", text.c_str());
  if (failures.empty() && done) {
    std::printf("PASS %s\n", plan.name.c_str());
    return;
  }

  // every failed check by name, then the first failure
  std::vector<std::string> checks;
  if (!done) checks.push_back("finish");
  for (const std::string& text : failures) {
    std::string name = check_name(text);
    if (std::find(checks.begin(), checks.end(), name) == checks.end()) checks.push_back(name);
  }
  std::string list;
  for (const std::string& name : checks) list += (list.empty() ? "" : ",") + name;
  std::printf("FAIL %s [%s] (%s)\n", plan.name.c_str(), list.c_str(),
              failures.empty() ? "did not finish" : failures[0].c_str());
}

}  // namespace tb
