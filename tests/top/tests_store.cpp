#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <unordered_map>
#include <vector>

#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "svdpi.h"

// The SRAM faults are set through tb_top, whose scope is named at time zero.
static svScope store_scope = nullptr;
extern "C" void tb_store_scope() { store_scope = svGetScope(); }

namespace tb {

std::function<bool()> reload_barrier(Bench& b);

namespace store {

// REGISTERS OF THE SERVICE FEATURES
enum : uint32_t {
  REG_FLOW_EXPECTED = 0x023,
  REG_FLOW_ENTRY = 0x025,
  REG_QCFG_RDATA_LO = 0x034,
  REG_QCFG_RDATA_HI = 0x035,
  REG_MAINT_CTRL = 0x0A0,
  REG_MAINT_STATUS = 0x0A1,
  REG_MAINT_QUIET = 0x0A2,
  REG_MARCH_CTRL = 0x0B0,
  REG_MARCH_LAST = 0x0B1,
  REG_MARCH_STATUS = 0x0B2,
  REG_MARCH_FAIL_ADDR = 0x0B3,
  REG_MARCH_FAIL_LO = 0x0B4,
  REG_MARCH_FAIL_HI = 0x0B5,
  REG_ECC_INJECT = 0x0B8,
  REG_ECC_QUEUE = 0x0B9,
  REG_ECC_QUEUE_ERRORS = 0x0BA,
};

enum : unsigned { SERVICE = 0, PAUSING = 1, DRAINING = 2, EMPTY = 3, LEAVING = 4 };
enum : uint32_t { MARCH_RUNNING = 1, MARCH_DONE = 2, MARCH_PASS = 4, MARCH_WALK_FAILED = 8 };
constexpr uint32_t ECC_ARMED = 1u << 31, ECC_SECOND = 1u << 22;
constexpr uint32_t MARCH_LAST_RESET = 0x7FFFF, MAINT_QUIET_RESET = 9000;
constexpr unsigned SRAM_BLOCKS = 4032;
constexpr uint64_t WORD = (uint64_t(1) << 36) - 1;

static unsigned state_of(uint32_t status) { return status & 7; }
static unsigned held_of(uint32_t status) { return status >> 12; }

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

static std::string us(double ns) {
  char text[32];
  std::snprintf(text, sizeof text, "%.1f us", ns / 1000);
  return text;
}

// SRAM FAULTS
struct SramFault {
  int kind = 0;       // 0 none, 1 stuck cell, 2 address pin first follows pin second
  int first = 0, second = 0, level = 0;
};

static void set_fault(const SramFault& fault) {
  if (!store_scope) {
    bench->fail("tb_top gave no scope for the SRAM faults");
    return;
  }
  svSetScope(store_scope);
  tb_sram_fault(fault.kind, fault.first, fault.second, fault.level);
}

// HOST SEQUENCES
struct Reading {
  double issued, answered;  // plan time
  uint32_t value;
};
using Log = std::vector<Reading>;

// Holds the commands until a read of addr satisfies done, one read every gap_ns. When none does
// within limit_ns the test fails and the commands go on.
static void wait_for(Plan& plan, uint32_t addr, std::function<bool(uint32_t)> done, const std::string& what,
                     double limit_ns, std::shared_ptr<Log> log = nullptr, double gap_ns = 0) {
  plan.call([=] {
    Bench& b = *bench;
    auto reading = std::make_shared<bool>(false);
    auto finished = std::make_shared<bool>(false);
    auto next = std::make_shared<double>(0);
    double start = now_ns();
    b.barrier = [=, &b] {
      if (*finished) return true;
      if (now_ns() - start > limit_ns) {
        b.fail(what + " not seen within " + us(limit_ns));
        return true;
      }
      if (!*reading && now_ns() >= *next) {
        *reading = true;
        double issued = b.plan_time();
        b.read(addr, [=, &b](uint32_t value) {
          *reading = false;
          *next = now_ns() + gap_ns;
          if (log) log->push_back(Reading{issued, b.plan_time(), value});
          if (done(value)) *finished = true;
        });
      }
      return false;
    };
  });
}

// Reads addr back to back while *active holds.
static void poll(Bench& b, uint32_t addr, std::shared_ptr<Log> log, std::shared_ptr<bool> active) {
  double issued = b.plan_time();
  b.read(addr, [&b, addr, log, active, issued](uint32_t value) {
    log->push_back(Reading{issued, b.plan_time(), value});
    if (*active) poll(b, addr, log, active);
  });
}

// A read that the board controller starts in the first SCK cycle after the next reset of domain ends
void read_after_reset(Plan& plan, unsigned domain, uint32_t addr, std::function<void(uint32_t, int)> done) {
  plan.call([=] {
    Bench& b = *bench;
    Access access;
    access.op = 2;
    access.addr = addr;
    access.after_reset = int(domain);
    access.after_count = b.reset_count[domain] + (b.in_reset[domain] ? 0 : 1);
    access.done = done;
    b.host.push_back(access);
  });
}

// Resets a domain without telling the model, for a domain whose reset must lose nothing here
static void quiet_reset(Plan& plan, unsigned domain) {
  plan.call([domain] { bench->write(REG_DOMAIN_RESET, 1u << domain); });
}

using Values = std::map<uint32_t, uint32_t>;

static void read_into(Plan& plan, std::shared_ptr<Values> values, std::vector<uint32_t> addresses) {
  plan.call([values, addresses] {
    for (uint32_t addr : addresses) bench->read(addr, [values, addr](uint32_t value) { (*values)[addr] = value; });
  });
}

static void write_status(Plan& plan, uint32_t addr, uint32_t data, std::shared_ptr<std::vector<int>> answers) {
  plan.call([addr, data, answers] { bench->write(addr, data, [answers](int status) { answers->push_back(status); }); });
}

static void expect_value(Bench& b, const Values& values, uint32_t addr, uint32_t want, const std::string& what) {
  auto found = values.find(addr);
  if (found == values.end()) b.fail(what + ": " + hex(addr) + " was not read");
  else if (found->second != want) b.fail(what + ": " + hex(addr) + " reads " + hex(found->second) + ", expected " + hex(want));
}

static void enter_empty(Plan& plan, std::shared_ptr<Log> log = nullptr) {
  plan.call([] { bench->write(REG_MAINT_CTRL, 1); });
  wait_for(plan, REG_MAINT_STATUS, [](uint32_t value) { return state_of(value) == EMPTY; }, "MAINT_STATUS empty (3)",
           200000, log);
}

static void leave_maintenance(Plan& plan, std::shared_ptr<Log> log = nullptr) {
  plan.call([] { bench->write(REG_MAINT_CTRL, 0); });
  wait_for(plan, REG_MAINT_STATUS, [](uint32_t value) { return state_of(value) == SERVICE; },
           "MAINT_STATUS back in service (0)", 100000, log);
}

// TRAFFIC
// Every engine sends a frame each 90 ns. Each frame goes to a stream by its share, and round robin
// over that stream's flows. An early stream sends a flow's numbers in swapped pairs on neighbouring
// engines of a row, so the higher number arrives first and parks.
struct Stream {
  std::vector<unsigned> flows;
  double share;
  bool early = false;
};

static void send_rows(Plan& plan, std::vector<Stream> streams, std::map<unsigned, unsigned>& seq, double length) {
  double start = plan.now;
  std::vector<double> credit(streams.size(), 0.0);
  std::vector<size_t> turn(streams.size(), 0);
  bool carry = false;
  unsigned carry_flow = 0, carry_seq = 0;
  unsigned rows = unsigned(length / 90);
  for (unsigned row = 0; row <= rows; ++row)
    for (unsigned engine = 0; engine < 5; ++engine) {
      plan.now = start + row * 90.0;
      unsigned flow, number;
      if (carry) {
        flow = carry_flow;
        number = carry_seq;
        carry = false;
      } else if (row == rows) {
        break;
      } else {
        size_t pick = 0;
        for (size_t k = 0; k < streams.size(); ++k) {
          credit[k] += streams[k].share;
          if (credit[k] > credit[pick]) pick = k;
        }
        credit[pick] -= 1;
        const Stream& stream = streams[pick];
        flow = stream.flows[turn[pick]++ % stream.flows.size()];
        number = seq[flow]++;
        if (stream.early) {
          carry = true;
          carry_flow = flow;
          carry_seq = number;
          number = seq[flow]++;
        }
      }
      plan.arrive(engine, flow, number & 0xFFFF, 0x01, (number ^ flow) & 0xFFFF);
    }
  plan.now = start;
}

static std::vector<unsigned> open_flows(Plan& plan, unsigned count, unsigned first_tag, unsigned first_queue,
                                        unsigned queues) {
  std::vector<unsigned> flows;
  for (unsigned q = 0; q < queues; ++q) plan.queue(first_queue + q, 64, q % 4, 1024);
  for (unsigned i = 0; i < count; ++i) {
    plan.preset_flow(first_tag + i, first_queue + i % queues, 0x1F, 0);
    flows.push_back(first_tag + i);
  }
  return flows;
}

// A held queue takes its credit, the spill pool and then SRAM blocks, and is released.
static void spill_through_sram(Plan& plan, unsigned queue, const std::vector<unsigned>& flows,
                               std::map<unsigned, unsigned>& seq, unsigned events) {
  plan.hold(queue);
  send_rows(plan, {{flows, 1.0}}, seq, events / 5.0 * 90);
  plan.wait(events / 5.0 * 90 + 3000);
  plan.unhold(queue);
  plan.wait(30000);
}

static std::vector<unsigned> held_flows(Plan& plan, unsigned count, unsigned first_tag, unsigned queue, unsigned limit) {
  plan.queue(queue, limit, 1, 8192);
  std::vector<unsigned> flows;
  for (unsigned i = 0; i < count; ++i) {
    plan.preset_flow(first_tag + i, queue, 0x1F, 0);
    flows.push_back(first_tag + i);
  }
  return flows;
}

static std::function<bool(Bench&, std::string&)> sram_used(std::shared_ptr<uint64_t> writes_before) {
  return [writes_before](Bench& b, std::string& why) {
    uint64_t written = b.sram_writes - *writes_before;
    b.figures["sram_words_after_service_returned"] = double(written);
    if (written < 128) why = "only " + std::to_string(written) + " SRAM words written after the return to service";
    return why.empty();
  };
}

static void mark_sram(Plan& plan, std::shared_ptr<uint64_t> writes) {
  plan.call([writes] { *writes = bench->sram_writes; });
}

// MAINTENANCE WITH TRAFFIC AND BACKLOGS
// Queue 220 is held while it takes about 1,200 events and queue 221 about 75, so their backlogs
// fill the spill pool and take SRAM blocks. Open traffic at full rate, part of it early, runs on
// until after the request, so each engine still has jobs when its pause line rises. The held
// queues keep the router draining until their credit returns at 100 us.
struct MaintRun {
  std::shared_ptr<Log> log = std::make_shared<Log>();
  std::shared_ptr<bool> polling = std::make_shared<bool>(false);
  double request_done = -1, first_empty = -1, leave_issued = -1, back = -1;
  std::vector<double> arrivals, events;
  std::array<uint64_t, ENGINES> sent_in_maintenance{};  // new jobs after the rise of each line
  std::vector<uint64_t> backlog;  // events of the held queues inside the router at each answer
  bool tables_read = false, reading_tables = false;
  Values flows, queues;
};

static const std::vector<unsigned> table_flows = {7200, 7231, 7300, 7310};
static const std::vector<unsigned> table_queues = {200, 203, 206, 220, 221};

static void read_tables(Bench& b, std::shared_ptr<MaintRun> run) {
  for (unsigned flow : table_flows) {
    b.write(REG_FLOW_CMD, flow & 0x3FFF);
    for (uint32_t addr : {uint32_t(REG_FLOW_STATUS), uint32_t(REG_FLOW_EXPECTED), uint32_t(REG_FLOW_ENTRY)})
      b.read(addr, [run, flow, addr](uint32_t value) { run->flows[flow << 8 | addr] = value; });
  }
  for (unsigned queue : table_queues) {
    b.write(REG_QCFG_QUEUE, queue);
    b.write(REG_QCFG_CMD, 2);
    for (uint32_t addr : {uint32_t(REG_QCFG_RDATA_LO), uint32_t(REG_QCFG_RDATA_HI)})
      b.read(addr, [run, queue, addr](uint32_t value) { run->queues[queue << 8 | addr] = value; });
  }
  b.read(REG_ID, [run](uint32_t) { run->tables_read = true; });
}

static int lines_at(const Bench& b, double t) {
  int lines = 0;
  for (auto& [at, value] : b.pause_log) {
    if (at > t) break;
    lines = value;
  }
  return lines;
}

static void check_walk(Bench& b, MaintRun& run) {
  // states in the order read, from the request to the return
  std::vector<unsigned> order;
  double first_draining = -1, last_pausing_issued = -1;
  for (const Reading& reading : *run.log) {
    unsigned state = state_of(reading.value);
    if (order.empty() || order.back() != state) order.push_back(state);
    if (state == DRAINING && first_draining < 0) first_draining = reading.answered;
    if (state == PAUSING) last_pausing_issued = reading.issued;
  }
  std::string walk;
  for (unsigned state : order) walk += std::to_string(state);
  b.notes.push_back("MAINT_STATUS states read in order: " + walk);
  bool shape = walk == "12340" || walk == "1230";
  if (!shape) b.fail("MAINT_STATUS walked " + walk + ", expected 1, 2, 3, then 4 and 0 after the leave");
  b.figures["maint_leaving_seen"] = walk.find('4') != std::string::npos;

  // pausing ends MAINT_QUIET (900 core cycles, 10 us) after the last completion at the pins
  double quiet = 900 * 1000.0 / 90;
  double last_arrival = -1;
  for (double at : run.arrivals)
    if (first_draining < 0 || at < first_draining) last_arrival = std::max(last_arrival, at);
  b.figures["maint_last_completion_to_draining_ns"] = first_draining - last_arrival;
  if (first_draining >= 0 && first_draining < last_arrival + quiet - 200)
    b.fail("draining read " + us(first_draining - last_arrival) + " after the last completion, before MAINT_QUIET ended");
  if (last_pausing_issued > last_arrival + quiet + 1500)
    b.fail("still pausing in a read issued " + us(last_pausing_issued - last_arrival) + " after the last completion");
}

static void maint_drain(Plan& plan, bool) {
  // no gap may time out in the run, because skips wait during maintenance
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.registers.push_back({REG_MAINT_QUIET, 900});
  std::vector<unsigned> open = open_flows(plan, 40, 7200, 200, 12);
  std::vector<unsigned> backlog = held_flows(plan, 5, 7300, 220, 32);
  std::vector<unsigned> small = held_flows(plan, 2, 7310, 221, 16);
  std::vector<unsigned> in_order(open.begin(), open.begin() + 30), early(open.begin() + 30, open.end());
  std::map<unsigned, unsigned> seq;
  auto run = std::make_shared<MaintRun>();
  const double unhold_at = 100000;

  plan.arrival_watchers.push_back([run](unsigned, unsigned, double at) { run->arrivals.push_back(at); });
  plan.watchers.push_back([run](const ref::Event&, double at) { run->events.push_back(at); });

  plan.hold(220);
  plan.hold(221);
  send_rows(plan, {{backlog, 0.8}, {small, 0.05}, {in_order, 0.1}, {early, 0.05, true}}, seq, 27000);
  plan.wait(27000);
  send_rows(plan, {{in_order, 0.7}, {early, 0.3, true}}, seq, 53000);
  plan.wait(13000);

  plan.call([run] {
    Bench& b = *bench;
    b.write(REG_MAINT_CTRL, 1, [run, &b](int status) {
      if (status != QSPI_DONE) b.fail("MAINT_CTRL write answered " + std::to_string(status));
      run->request_done = b.plan_time();
      *run->polling = true;
      poll(b, REG_MAINT_STATUS, run->log, run->polling);
    });
  });

  // leave 30 us into the empty state, stop reading once back in service, then read the tables
  plan.monitor = [run](Bench& b) {
    b.scan_model();
    while (run->backlog.size() < run->log->size())
      run->backlog.push_back(b.queue_emitted[220] + b.queue_emitted[221] - b.dpu[220].delivered - b.dpu[221].delivered);
    for (const Reading& reading : *run->log)
      if (state_of(reading.value) == EMPTY && run->first_empty < 0) run->first_empty = reading.answered;
    double now = b.plan_time();
    if (run->first_empty >= 0 && run->leave_issued < 0 && now - run->first_empty > 30000) {
      run->leave_issued = now;
      for (const EngineLink& link : b.engines) run->sent_in_maintenance[link.id] = link.paused ? link.since_rise : 999;
      b.write(REG_MAINT_CTRL, 0);
    }
    if (run->leave_issued >= 0 && run->back < 0 && !run->log->empty() &&
        state_of(run->log->back().value) == SERVICE && run->log->back().issued > run->leave_issued) {
      run->back = now;
      *run->polling = false;
    }
    bool engines_idle = true;
    for (const EngineLink& link : b.engines) engines_idle = engines_idle && link.pending.empty();
    if (run->back >= 0 && !run->reading_tables && engines_idle && now - (b.last_event_time - b.t0) > 5000) {
      run->reading_tables = true;
      read_tables(b, run);
    }
  };

  plan.now = unhold_at;
  plan.unhold(220);
  plan.unhold(221);
  plan.wait(10000);
  plan.call([run] {
    Bench& b = *bench;
    double start = now_ns();
    b.barrier = [run, start, &b] {
      if (run->tables_read) return true;
      if (now_ns() - start > 400000) {
        *run->polling = false;
        b.fail("the maintenance sequence did not finish, stopped at MAINT_STATUS " +
               (run->log->empty() ? std::string("unread") : hex(run->log->back().value)));
        return true;
      }
      return false;
    };
  });

  plan.checks.push_back([run, unhold_at](Bench& b, std::string& why) {
    b.scan_model();
    check_walk(b, *run);
    if (run->request_done < 0 || run->first_empty < 0 || run->leave_issued < 0 || run->back < 0) {
      why = "the maintenance sequence stopped early";
      return false;
    }

    // every pause line high from the request to the leave
    int lines = lines_at(b, run->request_done + 500);
    for (auto& [at, value] : b.pause_log)
      if (at > run->request_done + 500 && at < run->leave_issued) lines &= value;
    if (lines != 0x1F) b.fail("pause lines " + hex(unsigned(lines)) + " were not all high from the request to the leave");

    // the engines' accepted jobs, and no more
    for (unsigned e = 0; e < ENGINES; ++e) {
      uint64_t sent = run->sent_in_maintenance[e];
      b.figures["maint_engine" + std::to_string(e) + "_jobs_after_rise"] = double(sent);
      if (sent > 64 || sent == 0)
        b.fail("engine " + std::to_string(e) + " sent " + std::to_string(sent) + " new jobs after its pause line rose for " +
               "maintenance, expected 1 to 64 (999: the line was low at the leave)");
    }

    // draining while the held queues have no credit, with their events counted
    double draining_from = -1;
    const Reading* last_held = nullptr;
    uint64_t backlog = 0;
    for (size_t i = 0; i < run->log->size(); ++i) {
      const Reading& reading = (*run->log)[i];
      unsigned state = state_of(reading.value);
      if (state == DRAINING && draining_from < 0) draining_from = reading.answered;
      if (reading.issued < unhold_at && state == EMPTY) b.fail("MAINT_STATUS empty while queues 220 and 221 were held");
      if (reading.answered < unhold_at && state == DRAINING && i < run->backlog.size()) {
        last_held = &reading;
        backlog = run->backlog[i];
      }
    }
    b.figures["maint_draining_held_ns"] = unhold_at - draining_from;
    b.figures["maint_backlog_expected"] = double(backlog);
    if (!last_held || draining_from < 0 || unhold_at - draining_from < 20000) {
      b.fail("the held queues did not keep the router draining for 20 us before their credit returned");
    } else {
      b.figures["maint_status_held_events"] = held_of(last_held->value);
      if (held_of(last_held->value) != backlog)
        b.fail("MAINT_STATUS shows " + std::to_string(held_of(last_held->value)) + " events held in the retry store, " +
               std::to_string(backlog) + " expected");
      if (last_held->value >> 6 & 1) b.fail("MAINT_STATUS bit 6 (retry store empty) set with a backlog held");
      if (!(last_held->value >> 3 & 1)) b.fail("MAINT_STATUS bit 3 (no completion for MAINT_QUIET) clear in draining");
    }
    for (const Reading& reading : *run->log)
      if (state_of(reading.value) == EMPTY && (reading.value & 0xFFFFF0F8) != 0x78)
        b.fail("MAINT_STATUS " + hex(reading.value) + " in the empty state, expected bits 3 to 6 set and no events held");

    // nothing leaves while the router is empty
    double empty_from = run->first_empty;
    std::vector<double> seen = run->events;
    if (b.plant == "maint_late") {
      auto last = std::find_if(seen.rbegin(), seen.rend(), [empty_from](double at) { return at < empty_from; });
      if (last != seen.rend()) *last = empty_from + 1000;
    }
    unsigned leaked = 0;
    for (double at : seen)
      if (at >= empty_from && at < run->leave_issued) ++leaked;
    b.figures["maint_empty_ns"] = run->leave_issued - empty_from;
    if (leaked) b.fail(std::to_string(leaked) + " events left the pins while MAINT_STATUS showed empty");

    // every table kept
    b.model_to_now();
    for (unsigned flow : table_flows) {
      ref::FlowView want = b.model->read(flow);
      uint32_t entry = run->flows[flow << 8 | REG_FLOW_ENTRY], expected = run->flows[flow << 8 | REG_FLOW_EXPECTED];
      if (!(run->flows[flow << 8 | REG_FLOW_STATUS] & 1)) b.fail("flow " + std::to_string(flow) + " read got no answer after the return");
      else if ((entry & 0x3FF) != want.queue || (entry >> 10 & 0x1F) != want.engines || (expected & 0xFFFF) != want.expected)
        b.fail("flow " + std::to_string(flow) + " reads entry " + hex(entry) + " expected " + hex(expected) +
               " after the return, the model has queue " + std::to_string(want.queue) + " engines " +
               hex(want.engines) + " expected " + std::to_string(want.expected));
    }
    for (unsigned queue : table_queues) {
      uint32_t low = run->queues[queue << 8 | REG_QCFG_RDATA_LO], high = run->queues[queue << 8 | REG_QCFG_RDATA_HI];
      unsigned priority = queue >= 220 ? 1 : (queue - 200) % 4;
      const DpuQueue& dpu = b.dpu[queue];
      bool kept = (low >> 10 & 3) == priority && (low >> 9 & 1) && (low >> 16) == 0 &&
                  (high >> 16) == (dpu.delivered & 0xFFFF) && (high & 0xFFFF) == dpu.consumed;
      if (!kept)
        b.fail("queue " + std::to_string(queue) + " reads " + hex(high) + " " + hex(low) + " after the return, expected priority " +
               std::to_string(priority) + ", credit, no backlog, sent " + std::to_string(dpu.delivered & 0xFFFF) +
               " and consumed " + std::to_string(dpu.consumed));
    }
    if (b.sram_writes < 128) b.fail("the backlogs wrote only " + std::to_string(b.sram_writes) + " SRAM words");
    return true;
  });
}

// SRAM MARCH
// The address walk and March C- as the specification orders them, on a part with the given fault
struct MarchOutcome {
  unsigned mismatches = 0;
  bool walk_failed = false;
  uint32_t first_address = 0;
  uint64_t first_bits = 0;
  uint64_t reads = 0, writes = 0;
};

static MarchOutcome march_model(unsigned last, const SramFault& fault, bool march_only = false) {
  MarchOutcome out;
  std::unordered_map<uint32_t, uint64_t> memory;
  auto physical = [&](uint32_t address) {
    if (fault.kind == 2)
      address = (address & ~(1u << fault.first)) | ((address >> fault.second & 1) << fault.first);
    return address;
  };
  auto write = [&](uint32_t address, uint64_t value) {
    memory[physical(address)] = value & WORD;
    ++out.writes;
  };
  bool walking = false;
  auto read = [&](uint32_t address, uint64_t want) {
    ++out.reads;
    uint32_t at = physical(address);
    auto found = memory.find(at);
    uint64_t value = found == memory.end() ? 0 : found->second;
    if (fault.kind == 1 && at == uint32_t(fault.first))
      value = (value & ~(uint64_t(1) << fault.second)) | (uint64_t(fault.level != 0) << fault.second);
    if (value == (want & WORD)) return;
    if (!out.mismatches) {
      out.first_address = address;
      out.first_bits = value ^ (want & WORD);
    }
    ++out.mismatches;
    out.walk_failed = out.walk_failed || walking;
  };

  // the walk writes zeros at 0, and at 2^i ones with the line number in bits 4 to 0
  auto line_word = [](unsigned i) { return (WORD & ~uint64_t(0x1F)) | i; };
  if (!march_only) {
    walking = true;
    write(0, 0);
    for (unsigned i = 0; i < 19; ++i) {
      write(1u << i, line_word(i));
      read(0, 0);
      for (unsigned j = 0; j < i; ++j) read(1u << j, line_word(j));
    }
    walking = false;
  }
  const uint64_t zeros = 0, ones = WORD;
  for (uint32_t a = 0; a <= last; ++a) write(a, zeros);
  for (uint32_t a = 0; a <= last; ++a) read(a, zeros), write(a, ones);
  for (uint32_t a = 0; a <= last; ++a) read(a, ones), write(a, zeros);
  for (uint32_t a = last + 1; a-- > 0;) read(a, zeros), write(a, ones);
  for (uint32_t a = last + 1; a-- > 0;) read(a, ones), write(a, zeros);
  for (uint32_t a = 0; a <= last; ++a) read(a, zeros);
  return out;
}

struct MarchRun {
  Values before, result;
  std::shared_ptr<std::vector<int>> start = std::make_shared<std::vector<int>>();
  uint64_t reads0 = 0, writes0 = 0, reads1 = 0, writes1 = 0;
};

static void march_check(Bench& b, const MarchRun& run, unsigned last, const SramFault& fault) {
  MarchOutcome want = march_model(last, fault), march_alone = march_model(last, fault, true);
  b.figures["march_expected_mismatches"] = want.mismatches;
  b.figures["march_c_alone_mismatches"] = march_alone.mismatches;
  b.figures["march_expected_reads"] = double(want.reads);
  b.figures["march_expected_writes"] = double(want.writes);

  expect_value(b, run.before, REG_MARCH_LAST, MARCH_LAST_RESET, "MARCH_LAST after reset");
  expect_value(b, run.before, REG_MARCH_STATUS, 0, "MARCH_STATUS before the first march");
  if (run.start->size() != 1 || (*run.start)[0] != QSPI_DONE) b.fail("MARCH_CTRL write in the empty state was not done");
  expect_value(b, run.result, REG_MARCH_LAST, last, "MARCH_LAST written");

  auto got = run.result.find(REG_MARCH_STATUS);
  if (got == run.result.end()) return b.fail("MARCH_STATUS was not read after the march");
  uint32_t status = got->second;
  b.figures["march_status"] = status;
  uint32_t expected_status = MARCH_DONE | (want.mismatches ? 0 : MARCH_PASS) | (want.walk_failed ? MARCH_WALK_FAILED : 0) |
                             std::min(255u, want.mismatches) << 8;
  if ((status & 0xFF0F) != expected_status)
    b.fail("MARCH_STATUS " + hex(status) + ", expected " + hex(expected_status) + " (done, pass " +
           std::to_string(!want.mismatches) + ", walk failed " + std::to_string(want.walk_failed) + ", " +
           std::to_string(want.mismatches) + " mismatching reads)");
  expect_value(b, run.result, REG_MARCH_FAIL_ADDR, want.mismatches ? want.first_address : 0, "MARCH_FAIL_ADDR");
  expect_value(b, run.result, REG_MARCH_FAIL_LO, want.mismatches ? uint32_t(want.first_bits) : 0, "MARCH_FAIL_LO");
  expect_value(b, run.result, REG_MARCH_FAIL_HI, want.mismatches ? uint32_t(want.first_bits >> 32) : 0, "MARCH_FAIL_HI");

  uint64_t reads = run.reads1 - run.reads0, writes = run.writes1 - run.writes0;
  b.figures["march_sram_reads"] = double(reads);
  b.figures["march_sram_writes"] = double(writes);
  if (reads != want.reads || writes != want.writes)
    b.fail("the march made " + std::to_string(reads) + " reads and " + std::to_string(writes) + " writes at the SRAM pins, " +
           std::to_string(want.reads) + " and " + std::to_string(want.writes) + " expected");
}

// Five in-order flows, one per engine, on queue 230, and one held queue for the spill afterwards
static std::vector<unsigned> quiet_setup(Plan& plan, unsigned first_tag, unsigned queue) {
  plan.tick_cycles = 4096;
  plan.gap_timeout = 31;
  plan.registers.push_back({REG_MAINT_QUIET, 90});
  plan.queue(queue, 64, 0, 8192);
  std::vector<unsigned> flows;
  for (unsigned e = 0; e < ENGINES; ++e) {
    plan.preset_flow(first_tag + e, queue, 1u << e, 0);
    flows.push_back(first_tag + e);
  }
  return flows;
}

// In-order frames of flow first_tag + e on engine e, one each spacing ns
static void send_lanes(Plan& plan, const std::vector<unsigned>& flows, std::map<unsigned, unsigned>& seq, double length,
                       double spacing = 90) {
  double start = plan.now;
  for (double t = 0; t < length; t += spacing)
    for (unsigned e = 0; e < ENGINES; ++e) {
      plan.now = start + t;
      unsigned n = seq[flows[e]]++;
      plan.arrive(e, flows[e], n & 0xFFFF, 0x01, (n ^ flows[e]) & 0xFFFF);
    }
  plan.now = start;
}

static void march_case(Plan& plan, bool full, SramFault fault) {
  std::vector<unsigned> flows = quiet_setup(plan, 7400, 230);
  std::map<unsigned, unsigned> seq;
  unsigned last = full ? MARCH_LAST_RESET : 2047;
  auto run = std::make_shared<MarchRun>();
  double accesses = 10.0 * (last + 1) + 210;

  send_lanes(plan, flows, seq, 5000, 450);
  read_into(plan, std::shared_ptr<Values>(run, &run->before), {REG_MARCH_LAST, REG_MARCH_STATUS});
  plan.wait(8000);
  enter_empty(plan);
  plan.call([fault] {
    SramFault placed = fault;
    if (bench->plant == "march_wrong_bit" && placed.kind == 1) placed.second ^= 1;
    set_fault(placed);
  });
  if (!full) plan.call([last] { bench->write(REG_MARCH_LAST, last); });
  plan.call([run] {
    run->reads0 = bench->sram_reads;
    run->writes0 = bench->sram_writes;
  });
  write_status(plan, REG_MARCH_CTRL, 1, run->start);
  // each access takes at least one 7.5 ns cycle, with room for a turn after each
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_DONE; }, "MARCH_STATUS done",
           accesses * 7.5 * 3 + 50000, nullptr, full ? 20000 : 0);
  plan.call([run] {
    run->reads1 = bench->sram_reads;
    run->writes1 = bench->sram_writes;
  });
  read_into(plan, std::shared_ptr<Values>(run, &run->result),
            {REG_MARCH_STATUS, REG_MARCH_LAST, REG_MARCH_FAIL_ADDR, REG_MARCH_FAIL_LO, REG_MARCH_FAIL_HI});
  plan.call([] { set_fault(SramFault{}); });
  leave_maintenance(plan);
  send_lanes(plan, flows, seq, 5000, 450);
  plan.wait(8000);
  plan.checks.push_back([run, last, fault](Bench& b, std::string&) {
    march_check(b, *run, last, fault);
    return true;
  });
}

static void march_pass(Plan& plan, bool full) { march_case(plan, full, SramFault{}); }

// Bit 33 of word 1234 reads 1, so March C- fails first where it reads 0 there
static void march_stuck_bit(Plan& plan, bool full) { march_case(plan, full, SramFault{1, 1234, 33, 1}); }

// Address pin 17 of the part takes the level of pin 3. Below 2^17 every address still reaches a
// word of its own, so March C- over a small range passes, and only the walk sees the short.
static void march_address_short(Plan& plan, bool full) { march_case(plan, full, SramFault{2, 17, 3, 0}); }

// MARCH REFUSED AND STOPPED
// MARCH_CTRL is refused in service and while pausing, and while a march runs. Leaving
// maintenance in a whole-part march stops it with done set and pass clear, and the store then
// carries a backlog through the SRAM, whose free list was rebuilt.
static void march_refused_stopped(Plan& plan, bool) {
  std::vector<unsigned> flows = quiet_setup(plan, 7500, 250);
  plan.registers.back().second = 900;
  std::vector<unsigned> spill = held_flows(plan, 5, 7510, 251, 16);
  std::map<unsigned, unsigned> seq;
  auto refused = std::make_shared<std::vector<int>>();
  auto started = std::make_shared<std::vector<int>>();
  auto values = std::make_shared<std::map<std::string, uint32_t>>();
  auto writes = std::make_shared<uint64_t>(0);
  auto take = [&plan, values](const std::string& name, uint32_t addr) {
    plan.call([values, name, addr] { bench->read(addr, [values, name](uint32_t value) { (*values)[name] = value; }); });
  };

  send_lanes(plan, flows, seq, 20000);
  plan.wait(2000);
  write_status(plan, REG_MARCH_CTRL, 1, refused);
  take("service", REG_MARCH_STATUS);
  plan.wait(3000);
  plan.call([] { bench->write(REG_MAINT_CTRL, 1); });
  take("request", REG_MAINT_STATUS);
  write_status(plan, REG_MARCH_CTRL, 1, refused);
  take("pausing", REG_MARCH_STATUS);
  wait_for(plan, REG_MAINT_STATUS, [](uint32_t value) { return state_of(value) == EMPTY; }, "MAINT_STATUS empty (3)",
           200000);
  write_status(plan, REG_MARCH_CTRL, 1, started);
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_RUNNING; }, "MARCH_STATUS running", 20000);
  write_status(plan, REG_MARCH_CTRL, 1, refused);
  plan.wait(20000);
  take("running", REG_MARCH_STATUS);
  leave_maintenance(plan);
  take("stopped", REG_MARCH_STATUS);
  plan.wait(1000);
  mark_sram(plan, writes);
  spill_through_sram(plan, 251, spill, seq, 1250);
  plan.checks.push_back(sram_used(writes));
  plan.checks.push_back([refused, started, values](Bench& b, std::string&) {
    if (refused->size() != 3) b.fail("not every refused MARCH_CTRL write was answered");
    for (size_t i = 0; i < refused->size(); ++i)
      if ((*refused)[i] != QSPI_REFUSED)
        b.fail(std::string("MARCH_CTRL write ") + (i == 0 ? "in service" : i == 1 ? "while pausing" : "while a march ran") +
               " answered " + std::to_string((*refused)[i]) + ", expected refused");
    if (started->size() != 1 || (*started)[0] != QSPI_DONE) b.fail("MARCH_CTRL write in the empty state was not done");
    auto value = [&](const std::string& name) { return values->count(name) ? (*values)[name] : 0xFFFFFFFFu; };
    if (state_of(value("request")) != PAUSING) b.fail("MAINT_STATUS " + hex(value("request")) + " right after the request");
    if (value("service") & 0xFF) b.fail("MARCH_STATUS " + hex(value("service")) + " after a refused start in service");
    if (value("pausing") & 0xFF) b.fail("MARCH_STATUS " + hex(value("pausing")) + " after a refused start while pausing");
    if ((value("running") & 7) != MARCH_RUNNING)
      b.fail("MARCH_STATUS " + hex(value("running")) + " 20 us into a whole-part march, expected running only");
    if ((value("stopped") & 7) != MARCH_DONE)
      b.fail("MARCH_STATUS " + hex(value("stopped")) + " after leaving in a march, expected done with pass clear");
    return true;
  });
}

// ECC INJECTION
// Queue 260 is held while it takes 1,300 events, so its backlog fills the spill pool and takes
// SRAM blocks. With the SRAM writes over, one flip is armed and one completion of flow 7601 is
// sent, then two flips and one completion of flow 7602, so each is the next SRAM write of the
// queue. Queue 261, open and never spilling, keeps an armed injection meanwhile.
struct EccRun {
  Values armed_open, still_open, disarmed, armed_one, after_one, armed_two, after_two, counts;
  std::vector<ref::Event> markers;
};

static void wait_sram_quiet(Plan& plan) {
  plan.call([] {
    Bench& b = *bench;
    auto last = std::make_shared<std::pair<uint64_t, double>>(b.sram_writes, now_ns());
    b.barrier = [last, &b] {
      if (b.sram_writes != last->first) *last = {b.sram_writes, now_ns()};
      return now_ns() - last->second > 3000 && b.host_idle();
    };
  });
}

static void ecc_inject(Plan& plan, bool) {
  const unsigned held = 260, open = 261;
  plan.ecc_expected = true;
  std::vector<unsigned> flows = held_flows(plan, 5, 7600, held, 16);
  std::vector<unsigned> others = quiet_setup(plan, 7610, open);
  std::map<unsigned, unsigned> seq;
  auto run = std::make_shared<EccRun>();
  auto part = [run](Values EccRun::*member) { return std::shared_ptr<Values>(run, &(run.get()->*member)); };
  const uint32_t on_open = ECC_ARMED | open | 3u << 10;
  const uint32_t one = ECC_ARMED | held | 5u << 10;
  const uint32_t two = ECC_ARMED | held | 7u << 10 | 29u << 16 | ECC_SECOND;

  plan.watchers.push_back([run](const ref::Event& event, double) {
    if (event.code == ref::CODE_ECC_ERROR) run->markers.push_back(event);
  });
  plan.hold(held);
  plan.call([on_open] { bench->write(REG_ECC_INJECT, on_open); });
  read_into(plan, part(&EccRun::armed_open), {REG_ECC_INJECT});
  send_rows(plan, {{flows, 0.9}, {others, 0.1}}, seq, 1300 / 0.9 / 5 * 90);
  plan.wait(1300 / 0.9 / 5 * 90 + 2000);
  read_into(plan, part(&EccRun::still_open), {REG_ECC_INJECT});
  plan.call([on_open] { bench->write(REG_ECC_INJECT, on_open & ~ECC_ARMED); });
  read_into(plan, part(&EccRun::disarmed), {REG_ECC_INJECT});
  wait_sram_quiet(plan);

  // one flip, then the completion that takes it
  plan.call([one] { bench->write(REG_ECC_INJECT, one); });
  read_into(plan, part(&EccRun::armed_one), {REG_ECC_INJECT});
  wait_sram_quiet(plan);
  plan.arrive(1, 7601, seq[7601]++, 0x01, 0x1111);
  wait_for(plan, REG_ECC_INJECT, [](uint32_t value) { return !(value & ECC_ARMED); }, "ECC_INJECT bit 31 clear", 20000);
  read_into(plan, part(&EccRun::after_one), {REG_ECC_INJECT});

  // two flips, then the completion that the ECC error event replaces
  plan.call([two] { bench->write(REG_ECC_INJECT, two); });
  read_into(plan, part(&EccRun::armed_two), {REG_ECC_INJECT});
  wait_sram_quiet(plan);
  unsigned replaced = seq[7602]++;
  plan.call([replaced] {
    unsigned told = bench->plant == "ecc_place" ? replaced + 1 : replaced;
    bench->model->ecc_replace(7602, told);
  });
  plan.arrive(2, 7602, replaced, 0x01, 0x2222);
  wait_for(plan, REG_ECC_INJECT, [](uint32_t value) { return !(value & ECC_ARMED); }, "ECC_INJECT bit 31 clear", 20000);
  read_into(plan, part(&EccRun::after_two), {REG_ECC_INJECT});

  // more of the queue behind them, then its credit
  send_rows(plan, {{flows, 0.5}, {others, 0.5}}, seq, 2000);
  plan.wait(5000);
  plan.unhold(held);

  // the counts are read once the ECC error event has left, near the end of the replay
  plan.call([run] {
    Bench& b = *bench;
    double start = now_ns();
    auto seen = std::make_shared<double>(-1);
    b.barrier = [run, start, seen, &b] {
      if (*seen < 0 && !run->markers.empty()) *seen = now_ns();
      if (*seen >= 0) return now_ns() - *seen > 3000;
      if (now_ns() - start < 200000) return false;
      b.fail("no ECC error event at the pins 200 us after queue 260 got its credit");
      return true;
    };
  });
  plan.call([held] { bench->write(REG_ECC_QUEUE, held); });
  read_into(plan, part(&EccRun::counts), {REG_ECC_QUEUE, REG_ECC_QUEUE_ERRORS});
  plan.call([run, held] {
    Bench& b = *bench;
    b.write(REG_ECC_QUEUE_ERRORS, 0);
    b.read(REG_ECC_QUEUE_ERRORS, [run](uint32_t value) { run->counts[1] = value; });
    b.write(REG_ECC_QUEUE, held + 1);
    b.read(REG_ECC_QUEUE_ERRORS, [run](uint32_t value) { run->counts[2] = value; });
  });
  plan.wait(5000);

  plan.checks.push_back([run, on_open, one, two](Bench& b, std::string&) {
    expect_value(b, run->armed_open, REG_ECC_INJECT, on_open, "ECC_INJECT armed for queue 261");
    expect_value(b, run->still_open, REG_ECC_INJECT, on_open, "ECC_INJECT on a queue that never spilled");
    expect_value(b, run->disarmed, REG_ECC_INJECT, on_open & ~ECC_ARMED, "ECC_INJECT after a write with bit 31 clear");
    expect_value(b, run->armed_one, REG_ECC_INJECT, one, "ECC_INJECT armed for one flip");
    expect_value(b, run->after_one, REG_ECC_INJECT, one & ~ECC_ARMED, "ECC_INJECT after the flipped write");
    expect_value(b, run->armed_two, REG_ECC_INJECT, two, "ECC_INJECT armed for two flips");
    expect_value(b, run->after_two, REG_ECC_INJECT, two & ~ECC_ARMED, "ECC_INJECT after the flipped write");
    expect_value(b, run->counts, REG_ECC_QUEUE, 260, "ECC_QUEUE");
    expect_value(b, run->counts, REG_ECC_QUEUE_ERRORS, 1, "ECC_QUEUE_ERRORS of queue 260");
    expect_value(b, run->counts, 1, 0, "ECC_QUEUE_ERRORS of queue 260 after its clear");
    expect_value(b, run->counts, 2, 0, "ECC_QUEUE_ERRORS of queue 261");
    b.figures["ecc_corrected"] = b.counters[CNT_ECC_CORRECTED];
    b.figures["ecc_uncorrected"] = b.counters[CNT_ECC_UNCORRECTED];
    if (b.counters[CNT_ECC_CORRECTED] != 1 || b.counters[CNT_ECC_UNCORRECTED] != 1)
      b.fail("ECC counters " + std::to_string(b.counters[CNT_ECC_CORRECTED]) + " corrected and " +
             std::to_string(b.counters[CNT_ECC_UNCORRECTED]) + " uncorrected, expected one each");
    if (run->markers.size() != 1) b.fail(std::to_string(run->markers.size()) + " ECC error events at the pins, expected one");
    for (const ref::Event& marker : run->markers)
      if (marker.queue != 260 || marker.flow || marker.seq || marker.data >= SRAM_BLOCKS)
        b.fail("ECC error event " + marker.text() + " is not queue 260's with an SRAM block number");
    if (b.sram_writes < 128) b.fail("queue 260 wrote only " + std::to_string(b.sram_writes) + " SRAM words");
    return true;
  });
}

// RESETS IN THE SERVICE MODES
struct ResetRun {
  std::map<std::string, std::pair<uint32_t, int>> first;  // first access after each reset
  Values values;
  std::shared_ptr<Log> log = std::make_shared<Log>();
};

static void first_read(Plan& plan, std::shared_ptr<ResetRun> run, unsigned domain, uint32_t addr, const std::string& name) {
  read_after_reset(plan, domain, addr, [run, name](uint32_t value, int status) { run->first[name] = {value, status}; });
}

static void expect_first(Bench& b, ResetRun& run, const std::string& name, std::function<bool(uint32_t)> good,
                         const std::string& want) {
  auto found = run.first.find(name);
  if (found == run.first.end()) return b.fail("no access after the " + name + " reset");
  if (found->second.second != QSPI_DONE)
    return b.fail("the first access after the " + name + " reset answered " + std::to_string(found->second.second));
  b.figures["first_after_" + name] = found->second.first;
  if (!good(found->second.first))
    b.fail("the first access after the " + name + " reset read " + hex(found->second.first) + ", expected " + want);
}

// In the empty state with flows waiting on engine 2: a host reset and a transmit reset leave the
// state, an engine 2 reset during a march forms engine-down events, which leave on the free links
// while the state goes back to draining and the march runs on, and an SRAM reset stops a second
// march with done set and pass clear.
static void maint_resets(Plan& plan, bool) {
  std::vector<unsigned> flows = quiet_setup(plan, 7700, 240);
  std::vector<unsigned> spill = held_flows(plan, 5, 7730, 241, 16);
  plan.queue(242, 64, 0, 1024);
  for (unsigned i = 0; i < 8; ++i) plan.preset_flow(7720 + i, 242, 0x1F, 0);
  std::map<unsigned, unsigned> seq;
  auto run = std::make_shared<ResetRun>();
  auto march = std::make_shared<Log>();
  auto after_engine = std::make_shared<Log>();
  auto down_events = std::make_shared<std::vector<double>>();
  auto writes = std::make_shared<uint64_t>(0);
  plan.watchers.push_back([down_events](const ref::Event& event, double at) {
    if (event.code == ref::CODE_ENGINE_DOWN) down_events->push_back(at);
  });

  send_lanes(plan, flows, seq, 8000, 180);
  for (unsigned i = 0; i < 8; ++i) {
    plan.now = 1000 + 100 * i;
    plan.arrive(i % 2 ? 3 : 0, 7720 + i, 1, 0x01, i);
  }
  plan.now = 10000;
  enter_empty(plan);

  plan.reset(D_HOST);
  first_read(plan, run, D_HOST, REG_MAINT_STATUS, "host");
  plan.wait(5000);
  plan.reset(D_TX);
  first_read(plan, run, D_TX, REG_MAINT_STATUS, "transmit");
  plan.wait(20000);
  read_into(plan, std::shared_ptr<Values>(run, &run->values), {REG_MAINT_STATUS, REG_MAINT_CTRL});

  // engine 2 during a march
  plan.call([] { bench->write(REG_MARCH_LAST, 511); });
  plan.call([] { bench->write(REG_MARCH_CTRL, 1); });
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_RUNNING; }, "MARCH_STATUS running", 20000);
  plan.reset(2);
  first_read(plan, run, 2, REG_MAINT_STATUS, "engine2");
  wait_for(plan, REG_MAINT_STATUS, [](uint32_t value) { return state_of(value) == DRAINING; },
           "MAINT_STATUS draining with engine-down events held by the march", 30000, after_engine);
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_DONE; }, "MARCH_STATUS done", 200000, march);
  wait_for(plan, REG_MAINT_STATUS, [](uint32_t value) { return state_of(value) == EMPTY; },
           "MAINT_STATUS empty after the engine-down events left", 30000, after_engine);

  // SRAM during a march
  plan.call([] { bench->write(REG_MARCH_CTRL, 1); });
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_RUNNING; }, "MARCH_STATUS running", 20000);
  quiet_reset(plan, D_SRAM);
  first_read(plan, run, D_SRAM, REG_MARCH_STATUS, "sram");
  // the store walks its lists after an SRAM reset, up to 193 us with its ports closed
  plan.wait(200000);
  leave_maintenance(plan);

  // engine 2 trains, its flows get their missing numbers, and a backlog goes through the SRAM
  wait_for(plan, REG_STATUS, [](uint32_t value) { return (value & 0x1F) == 0x1F; }, "link 2 up again", 250000, nullptr, 1000);
  plan.wait(10000);
  for (unsigned i = 0; i < 8; ++i) plan.arrive(2, 7720 + i, 0, 0x01, 0x100 + i);
  mark_sram(plan, writes);
  spill_through_sram(plan, 241, spill, seq, 1250);
  plan.checks.push_back(sram_used(writes));

  plan.checks.push_back([run, march, after_engine, down_events](Bench& b, std::string&) {
    auto state_is = [](unsigned state) { return [state](uint32_t value) { return state_of(value) == state; }; };
    expect_first(b, *run, "host", state_is(EMPTY), "the empty state");
    expect_first(b, *run, "transmit", state_is(EMPTY), "the empty state");
    expect_first(b, *run, "engine2", [](uint32_t value) { return state_of(value) == EMPTY || state_of(value) == DRAINING; },
                 "empty or draining");
    expect_first(b, *run, "sram", [](uint32_t value) { return (value & 7) == MARCH_DONE; }, "done with pass clear");
      if ((run->values[REG_MAINT_STATUS] & 0xFFFFF0FF) != 0x7B)
      b.fail("MAINT_STATUS " + hex(run->values[REG_MAINT_STATUS]) + " 20 us after the transmit reset, expected empty");
    expect_value(b, run->values, REG_MAINT_CTRL, 1, "MAINT_CTRL after the host reset");

    // the engine-down events take the state back to draining and the march runs on
    double done_at = -1, draining_at = -1, empty_again = -1;
    uint32_t result = 0;
    for (const Reading& reading : *march)
      if ((reading.value & MARCH_DONE) && done_at < 0) done_at = reading.answered, result = reading.value;
    for (const Reading& reading : *after_engine) {
      if (state_of(reading.value) == DRAINING && draining_at < 0) draining_at = reading.answered;
      if (state_of(reading.value) == EMPTY && draining_at >= 0 && empty_again < 0) empty_again = reading.answered;
    }
    double last_event = down_events->empty() ? -1 : *std::max_element(down_events->begin(), down_events->end());
    b.figures["engine_down_events"] = double(down_events->size());
    b.figures["engine_down_last_to_march_done_ns"] = done_at - last_event;
    b.figures["march_status_after_engine_reset"] = result;
    if (down_events->size() < 8) b.fail(std::to_string(down_events->size()) + " engine-down events for 8 waiting flows");
    if (empty_again < 0) b.fail("MAINT_STATUS not empty again after the engine-down events left");
    if (draining_at < 0 || (done_at >= 0 && draining_at > done_at))
      b.fail("MAINT_STATUS did not show draining while the engine-down events formed in the march");
    if ((result & 0xFF07) != (MARCH_DONE | MARCH_PASS))
      b.fail("MARCH_STATUS " + hex(result) + " at the end of the march that the engine reset met, expected done and pass");
    return true;
  });
}

// A core reset during a whole-part march in the empty state takes every register back to its
// reset value without the leaving state, and the store carries a backlog after the reload.
static void maint_reset_core(Plan& plan, bool) {
  std::vector<unsigned> flows = quiet_setup(plan, 7800, 270);
  std::vector<unsigned> spill = held_flows(plan, 5, 7810, 271, 16);
  std::map<unsigned, unsigned> seq;
  auto run = std::make_shared<ResetRun>();
  auto writes = std::make_shared<uint64_t>(0);
  auto active = std::make_shared<bool>(true);

  send_lanes(plan, flows, seq, 5000, 450);
  plan.wait(8000);
  enter_empty(plan);
  plan.call([] { bench->write(REG_MARCH_CTRL, 1); });
  wait_for(plan, REG_MARCH_STATUS, [](uint32_t value) { return value & MARCH_RUNNING; }, "MARCH_STATUS running", 20000);
  plan.reset(D_CORE);
  first_read(plan, run, D_CORE, REG_MAINT_STATUS, "core");
  read_into(plan, std::shared_ptr<Values>(run, &run->values),
            {REG_MAINT_CTRL, REG_MARCH_STATUS, REG_MARCH_LAST, REG_MAINT_QUIET, REG_ECC_INJECT});
  plan.call([run, active] { poll(*bench, REG_MAINT_STATUS, run->log, active); });
  plan.wait(20000);
  plan.call([active] {
    *active = false;
    bench->barrier = reload_barrier(*bench);
  });
  plan.wait(1000);
  plan.segment = 1;
  for (auto& [flow, next] : seq) next = 0;
  send_lanes(plan, flows, seq, 5000, 450);
  plan.wait(6000);
  mark_sram(plan, writes);
  spill_through_sram(plan, 271, spill, seq, 1250);
  plan.checks.push_back(sram_used(writes));
  plan.checks.push_back([run](Bench& b, std::string&) {
    expect_first(b, *run, "core", [](uint32_t value) { return state_of(value) == SERVICE; }, "service");
    expect_value(b, run->values, REG_MAINT_CTRL, 0, "after the core reset");
    expect_value(b, run->values, REG_MARCH_STATUS, 0, "after the core reset");
    expect_value(b, run->values, REG_MARCH_LAST, MARCH_LAST_RESET, "after the core reset");
    expect_value(b, run->values, REG_MAINT_QUIET, MAINT_QUIET_RESET, "after the core reset");
    expect_value(b, run->values, REG_ECC_INJECT, 0, "after the core reset");
    for (const Reading& reading : *run->log)
      if (state_of(reading.value) != SERVICE) b.fail("MAINT_STATUS " + hex(reading.value) + " after the core reset");
    b.figures["maint_status_reads_after_core_reset"] = double(run->log->size());
    if (b.old_checkers.empty()) b.fail("no traffic segment before the core reset");
    return true;
  });
}

// An injection armed on a queue that never spills stays armed through host, transmit and SRAM
// resets, and a core reset drops it. The queue then spills through the SRAM with no flip.
static void ecc_resets(Plan& plan, bool) {
  const unsigned queue = 280;
  std::vector<unsigned> flows = quiet_setup(plan, 7900, queue);
  std::map<unsigned, unsigned> seq;
  auto run = std::make_shared<ResetRun>();
  auto writes = std::make_shared<uint64_t>(0);
  const uint32_t armed = ECC_ARMED | queue | 4u << 10 | 9u << 16 | ECC_SECOND;

  send_lanes(plan, flows, seq, 5000, 450);
  plan.wait(2000);
  plan.call([armed] { bench->write(REG_ECC_INJECT, armed); });
  plan.wait(6000);
  plan.reset(D_HOST);
  first_read(plan, run, D_HOST, REG_ECC_INJECT, "host");
  plan.wait(5000);
  plan.reset(D_TX);
  first_read(plan, run, D_TX, REG_ECC_INJECT, "transmit");
  plan.wait(15000);
  quiet_reset(plan, D_SRAM);
  first_read(plan, run, D_SRAM, REG_ECC_INJECT, "sram");
  plan.wait(5000);
  plan.reset(D_CORE);
  first_read(plan, run, D_CORE, REG_ECC_INJECT, "core");
  read_into(plan, std::shared_ptr<Values>(run, &run->values), {REG_ECC_QUEUE, REG_MAINT_STATUS});
  plan.wait(500);
  plan.call([] { bench->barrier = reload_barrier(*bench); });
  plan.wait(1000);
  plan.segment = 1;
  for (auto& [flow, next] : seq) next = 0;
  mark_sram(plan, writes);
  spill_through_sram(plan, queue, flows, seq, 1250);
  plan.checks.push_back(sram_used(writes));
  plan.checks.push_back([run, armed](Bench& b, std::string&) {
    auto is = [](uint32_t want) { return [want](uint32_t value) { return value == want; }; };
    expect_first(b, *run, "host", is(armed), hex(armed));
    expect_first(b, *run, "transmit", is(armed), hex(armed));
    expect_first(b, *run, "sram", is(armed), hex(armed));
    expect_first(b, *run, "core", is(0), "0");
    expect_value(b, run->values, REG_ECC_QUEUE, 0, "after the core reset");
    uint32_t status = run->values.count(REG_MAINT_STATUS) ? run->values[REG_MAINT_STATUS] : 0xFFFFFFFFu;
    if (state_of(status) != SERVICE || held_of(status))
      b.fail("MAINT_STATUS " + hex(status) + " after the core reset, expected service with nothing held");
    return true;
  });
}

}  // namespace store

using Builder = void (*)(Plan&, bool);
static const std::vector<std::pair<const char*, Builder>> store_tests = {
    {"maint_drain", store::maint_drain},
    {"maint_resets", store::maint_resets},
    {"maint_reset_core", store::maint_reset_core},
    {"march_pass", store::march_pass},
    {"march_stuck_bit", store::march_stuck_bit},
    {"march_address_short", store::march_address_short},
    {"march_refused_stopped", store::march_refused_stopped},
    {"ecc_inject", store::ecc_inject},
    {"ecc_resets", store::ecc_resets},
};

bool build_store_plan(const std::string& name, bool full, Plan& plan) {
  for (auto& [test, builder] : store_tests)
    if (name == test) {
      plan.name = name;
      builder(plan, full);
      return true;
    }
  return false;
}

void list_store_tests() {
  for (auto& [test, builder] : store_tests) std::printf("%s\n", test);
}

}  // namespace tb
