#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "checker.h"
#include "codec.h"
#include "model.h"

namespace tb {

constexpr int ENGINES = 5;
constexpr int LINKS = 3;
constexpr int QUEUES = 1024;

// REGISTER MAP
enum : uint32_t {
  REG_ID = 0x000,
  REG_STATUS = 0x002,
  REG_PARKED = 0x003,
  REG_MARKERS = 0x004,
  REG_ALERT_ENABLE = 0x008,
  REG_ALERT_STATUS = 0x009,
  REG_DOMAIN_RESET = 0x00A,
  REG_SCRATCH = 0x00B,
  REG_TICK_CYCLES = 0x010,
  REG_GAP_TIMEOUT = 0x011,
  REG_WAITING_BOUND = 0x012,
  REG_PARKED_BOUND = 0x013,
  REG_OUTBOUND_LIMIT = 0x014,
  REG_ENGINE_ENABLE = 0x015,
  REG_SECOND_LIMIT = 0x016,
  REG_DOWN_WAITING_BOUND = 0x017,
  REG_DOWN_PARKED_BOUND = 0x018,
  REG_DOWN_EVENT_AGE = 0x019,
  REG_FLOW_DATA = 0x020,
  REG_FLOW_CMD = 0x021,
  REG_FLOW_STATUS = 0x022,
  REG_QCFG_QUEUE = 0x030,
  REG_QCFG_LIMITS = 0x031,
  REG_QCFG_PRIORITY = 0x032,
  REG_QCFG_CMD = 0x033,
  REG_LINK_TRAIN = 0x050,
  REG_LINK_CRC_LIMIT = 0x051,
  REG_LANE_BASE = 0x060,
  REG_COUNTER_BASE = 0x100,
};

// STATUS bits of the down bounds and the age rule, and the alert bit of the down bounds
enum : uint32_t { STATUS_PAUSE = 1u << 8, STATUS_DOWN_BOUNDS = 1u << 10, STATUS_AGE_HOLD = 1u << 11,
                  ALERT_DOWN_BOUNDS = 1u << 17 };

enum : uint32_t { REG_FLOW_ERRORS = 0x026, COUNT_READ = 4, COUNT_READ_CLEAR = 5, COUNT_VALID = 0x80000000u };

// counter indices of router_top
enum : unsigned {
  CNT_FRAME = 0,
  CNT_CRC_ERROR = 5,
  CNT_SYNC_LOSS = 10,
  CNT_LINK_DOWN = 15,
  CNT_SLICE = 20,  // in_order, parked, released, late, duplicate, park_full, closed_drop, gap_timeout, engine_down
  CNT_SCHED_DIRECT = 38,  // one per scheduler group
  CNT_SCHED_RETRY = 41,
  CNT_SCHED_REPLAY = 44,
  CNT_RETRY_DROP = 56,
  CNT_ECC_CORRECTED = 57,
  CNT_ECC_UNCORRECTED = 58,
  CNT_RETRY_LOST = 59,
  CNT_SLOT = 60,
  CNT_RESEND = 61,
};

enum QspiStatus { QSPI_DONE = 0, QSPI_REFUSED = 1, QSPI_TIMEOUT = 2, QSPI_BUSY = 3 };

// domains in domain_reset_req order
enum Domain { D_ENG0 = 0, D_TX = 5, D_SRAM = 6, D_CREDIT0 = 7, D_HOST = 10, D_CORE = 11, DOMAINS = 12 };

double now_ns();

// DRIFTING CLOCK
// Half periods in whole picoseconds with the rounding error carried, so drift accumulates exactly.
struct Clock {
  double period_ps = 10000;
  double duty = 0.5;       // high fraction
  double ppm = 0;          // drift amplitude
  double drift_ns = 40000; // drift period
  double phase = 0;
  double offset_ppm = 0;
  double residue = 0;
  bool high = false;       // level after the next edge

  int half();
  double period_now() const;
};

// ENGINE LINK
struct Job {
  double time;            // earliest start, absolute ns
  uint16_t flow, seq;
  uint8_t status;
  uint16_t data;
  bool corrupt = false;
  bool probe = false;     // not given to the model, must never reach the pins
  bool started = false;   // job accepted before any pause, its completion is never held back
};

class Bench;

// PRBS-31
// x^31 + x^28 + 1, so each bit is the XOR of the bits 28 and 31 before it. history bit 0 is
// the newest bit.
struct Prbs31 {
  uint32_t history = 0x7FFFFFFF;
  bool next() {
    bool bit = ((history >> 30) ^ (history >> 27)) & 1;
    history = (history << 1 | bit) & 0x7FFFFFFF;
    return bit;
  }
};

// One event lane compared bit for bit with PRBS-31 from its own state 2^31 - 1 - l.
struct LaneCheck {
  Prbs31 sequence;
  uint64_t checked = 0, errors = 0;
  int64_t first_error = -1;   // bit after the latest start
  double first_error_at = 0;  // pin time in ns
  bool expected = false, received = false;
};

struct EngineLink {
  int id = 0;
  Clock clock;
  bool clock_on = true;
  std::deque<Job> pending;
  std::array<uint8_t, 36> symbols{};
  int index = 36;
  bool paused = false;
  int allowance = 0;       // completions still allowed after pause rose
  bool restart = false;    // start a new frame at the next half period
  bool probe_next = false;
  uint16_t probe_seq = 0;
  uint16_t probe_flow = 0;
  double probe_until = -1; // probe frames instead of idle until then
  int probes_after = 0;    // probe frames still to send after a reset ends
  uint64_t sent = 0, idle = 0, probes = 0;
  uint64_t line_rises = 0;       // rises of this engine's own pause line
  unsigned since_rise = 0;       // new jobs sent since the latest rise, line still high
  unsigned most_since_rise = 0;  // largest since_rise of the run
  double first_sent = -1, last_sent = -1;
  double last_start = 0;   // pin time of the latest frame start
  double lag = 0;          // added to every job time, keeps the rows in engine order

  // pause line and retrain requests
  bool line = false;           // pause line at the last half period
  double line_since = 0;       // time of its last change
  bool pause_level = false;    // the line after it held one level for 300 ns
  int short_highs = 0;         // high pulses under 300 ns in a row, with lows under 300 ns between
  std::vector<double> pulse_highs, pulse_lows;  // lengths in the run, for the format check
  bool request = false;        // a retrain request is being received
  int training_left = 0;       // training frames still to send
  int settle_left = 0;         // idle frames still to send after the training
  static constexpr int IDLE_AFTER_TRAINING = 128;
  uint64_t requests = 0, training_frames = 0;
  double request_end = -1, training_end = -1;

  // capture timing at the router's pins
  int clock_delay_ps = 0;
  std::array<int, 4> lane_delay_ps{};

  // link test mode, after a request of twelve pulses until the next request
  bool prbs = false;
  std::array<Prbs31, 4> prbs_lanes;
  uint64_t test_requests = 0, prbs_symbols = 0;
  int error_lane = -1;                 // one bit of this lane flipped every error_period bits
  unsigned error_period = 0, error_phase = 0;
  std::vector<double> flips;           // pin time of every flipped bit
  int prbs_symbol(Bench& bench, double at);

  void half(Bench& bench, bool pause, int& symbol, int& to_change, int& to_edge, bool& run);
  void start_frame(Bench& bench, double start);
  std::deque<Job>::iterator next_job(double start);
  void watch_line(Bench& bench, bool pause);
};

// CREDIT SENDER
struct CreditSender {
  int id = 0;
  Clock clock;
  std::array<uint8_t, 8> symbols{};
  int index = 8;
  bool restart = false;
  uint64_t messages = 0;
  int clock_delay_ps = 0, data_delay_ps = 0;
  int static_levels = -1;  // [3:0] data lines and [4] clock held at these levels, -1 runs

  void half(Bench& bench, int& symbol, int& to_change, int& to_edge);
};

// EVENT LINK RECEIVER
struct EventReceiver {
  int id = 0;
  unsigned __int128 shift = 0;
  int position = 0;
  bool locked = false;
  int lock_position = 0;
  std::array<int, 18> runs{};
  int bad_run = 0;
  uint64_t frames = 0, bad = 0, locks = 0, unlocks = 0;

  // service modes: frames, PRBS-31 checked on every lane, or pins ignored (forced levels)
  enum Mode { FRAMES, PRBS, IGNORED } mode = FRAMES;
  uint64_t ignored = 0, ignored_nonzero = 0;   // symbols while ignored, and those not all zeros

  // PRBS start
  // The symbols are held from the request until the start is found in a window after the
  // anchor, the end of the EVL_TEST write on the bus or of a transmit reset. The first bit
  // leaves 16 tx cycles after the bit reaches the transmitter. Behind the register bus crossing
  // and execution, the core register and the crossing into tx_clk it was seen 236 ns after the
  // write as the bench sees its end (CS high and one SCK period later), and 206 ns after a
  // transmit reset ends. The windows hold the phase of each crossing and the clock drift.
  static constexpr double AFTER_WRITE_MIN_NS = 210, AFTER_WRITE_MAX_NS = 265;
  static constexpr double AFTER_RESET_MIN_NS = 190, AFTER_RESET_MAX_NS = 225;
  static constexpr double HELD_AFTER_NS = 500;
  std::string anchor_name;
  double anchor = -1;                     // -1 until the anchor has passed
  double first_min = 0, first_max = 0;    // window of the first bit after the anchor
  std::vector<uint8_t> held;
  std::vector<double> held_at;
  bool started = false;
  double start_after = -1;                // pin time of the first bit less the anchor
  int start_lanes = 0;                    // lanes that followed their state in the held symbols
  uint64_t since_start = 0;
  bool planted = false;                   // the evl_bit plant has flipped a bit since the start
  std::array<LaneCheck, 4> lanes;
  void prbs_restart(const std::string& name, double earliest, double latest);
  void prbs_start();
  void take_prbs(Bench& bench, uint8_t value);
  void compare(Bench& bench, uint8_t value, double at);

  void symbol(Bench& bench, uint8_t value);
};

// DPU
struct DpuQueue {
  unsigned credit_limit = 0;
  bool held = false;
  bool scheduled = false;
  std::deque<double> buffer;
  uint16_t consumed = 0;
  bool dirty = false;
  double service_ns = 0;   // time between consumptions
  double delay_ns = 100;   // delivery to consumption
  double next_free = 0;
  uint64_t delivered = 0;
  int drop_next = 0;       // credit messages with a new count to lose
  int corrupt_next = 0;
};

// HOST (board controller over QSPI)
struct Access {
  int op;                  // 1 write, 2 read, 3 status
  uint32_t addr = 0, wdata = 0;
  std::function<void(uint32_t value, int status)> done;
  std::function<void()> sent;   // the access has left the bus, its status not yet read
  int tries = 0;
  int poll_stage = 0;      // 0 issue, 1 in flight, 2 poll, 3 poll in flight
  bool no_poll = false;    // the access resets the port, so its status is not read
  int after_reset = -1;    // wait until a reset of this domain has begun and ended
  int after_count = 0;
  uint32_t value = 0;
};

// MEASUREMENTS
struct Window {
  double start = -1, end = -1;
};

// PLAN
// Timed commands, in the scenario file format plus a few testbench-only ones.
enum class Kind { preset, queue, rtl_flow, open, close, arrive, down, up, hold, unhold, reset, call };

struct Command {
  double time = 0;
  unsigned order = 0;
  unsigned line = 0;
  Kind kind = Kind::call;
  std::array<unsigned, 5> value{};
  bool corrupt = false;
  bool started = false;
  std::function<void()> action;
  int segment = 0;
};

struct Expect {
  unsigned line, queue, flow, seq, code;
};

struct Plan {
  std::string name;
  unsigned tick_cycles = 90, gap_timeout = 8;
  std::vector<std::pair<uint32_t, uint32_t>> registers;  // extra register writes at setup
  std::vector<Command> setup, commands;
  std::vector<Expect> expects;
  double now = 0;
  double tail_ns = 3000;
  double limit_ns = 400000;   // hard stop after the last command
  double setup_ns = 400000;   // boot and table load
  bool strict_counters = false;
  bool check_latency = false;
  bool measure_rate = false;
  bool expect_no_pause = false;
  bool ecc_expected = false;    // the test flips SRAM bits and checks the ECC counters itself
  double rate_from = 0, rate_to = 0;  // steady window for rates, plan time
  unsigned order = 0;
  std::vector<std::function<bool(Bench&, std::string&)>> checks;
  std::array<bool, 5> corrupt_next{};
  int segment = 0;              // traffic after a core reset belongs to the next segment
  bool aligned_links = false;   // engine links start in phase, for cycle-level collisions
  std::function<void(Bench&)> monitor;
  std::vector<std::function<void(const ref::Event&, double)>> watchers;  // every event at the pins, plan time
  std::vector<std::function<void(unsigned flow, unsigned seq, double)>> park_watchers;  // arrivals the model parks
  std::vector<std::function<void(unsigned flow, unsigned seq, double)>> arrival_watchers;  // every completion at the pins
  std::vector<std::function<void(unsigned waiting, const std::array<unsigned, 2>& held, double)>> count_watchers;
  bool accepted_times = false;        // keep the start of every completion accepted in the rate window
  std::function<void(Bench&)> prepare;              // pin timing, before the reset is released
  std::map<std::string, std::string> options;       // +name=value arguments of the run

  // FULL-LENGTH RUNS
  double full_ms = 36;                // traffic length of a full-length run, +full_ms= sets it
  bool bounded = false;               // fold per-event records as the run goes
  std::function<bool(Bench&)> feed;   // tops up the engines' jobs, false once it has no more

  void preset_flow(unsigned flow, unsigned queue, unsigned mask, unsigned seq);
  void rtl_flow(unsigned flow, unsigned queue, unsigned mask, unsigned seq);
  void queue(unsigned queue, unsigned limit, unsigned priority, unsigned backlog);
  void arrive(unsigned engine, unsigned flow, unsigned seq, unsigned status, unsigned data, bool started = false);
  void corrupt(unsigned engine) { corrupt_next[engine] = true; }
  void open(unsigned flow, unsigned queue, unsigned mask, unsigned seq);
  void close(unsigned flow);
  void down(unsigned engine);
  void up(unsigned engine);
  void hold(unsigned queue);
  void unhold(unsigned queue);
  void reset(unsigned domain);
  void call(std::function<void()> action);
  void wait(double ns) { now += ns; }
  void expect(unsigned queue, unsigned flow, unsigned seq, unsigned code) {
    expects.push_back(Expect{0, queue, flow, seq, code});
  }
  bool parse(const std::string& path, std::string& error);
  void push(Command command);
};

// BENCH
class Bench {
 public:
  Bench(Plan& plan, unsigned seed);

  // DPI entry points
  void clock_half(int id, int& delay);
  void engine_half(int link, bool paused, int& symbol, int& to_change, int& to_edge, bool& run);
  void credit_half(int channel, int& symbol, int& to_change, int& to_edge);
  void evl_symbol(int link, int symbol);
  void qspi_fetch(int& op, int& addr, int& wdata, int& gap);
  void qspi_done(int op, uint32_t rdata);
  void reset_edge(int domain, bool level);
  void pause_change(int lines);
  void engine_delay(int link, int& clock_ps, std::array<int, 4>& lanes_ps);
  void credit_delay(int channel, int& clock_ps, int& data_ps);
  void alert_change(bool level) { alert_level = level; }
  void sram_access(bool write);
  void retry_state(int waiting, bool saturated);
  void counts_change(int waiting, int held0, int held1);

  // called from the main loop after every time step
  void step();
  bool finished() const { return done; }
  bool passed() const { return done && failures.empty(); }
  void fail(const std::string& text);
  void report();

  // host helpers
  void write(uint32_t addr, uint32_t data, std::function<void(int)> done = nullptr,
             std::function<void()> sent = nullptr);
  void read(uint32_t addr, std::function<void(uint32_t)> done);
  void flow_op(unsigned kind, unsigned tag, unsigned queue, unsigned mask, unsigned seq,
               std::function<void(int bus, int status, int state)> done);
  void queue_config(unsigned queue, unsigned limit, unsigned priority, unsigned backlog);
  bool host_idle() const { return host.empty() && !host_active; }

  // DPU side
  void deliver(const ref::Event& event, double at);
  void next_credit(int channel, uint32_t& message);

  double plan_time() const { return now_ns() - t0; }
  void model_to_now();

  Plan& plan;
  std::mt19937 random;
  ref::Timing timing;
  std::unique_ptr<ref::Router> model;
  std::unique_ptr<ref::Checker> checker;
  std::vector<std::unique_ptr<ref::Router>> old_models;
  std::vector<std::unique_ptr<ref::Checker>> old_checkers;

  Clock osc;
  std::array<EngineLink, ENGINES> engines;
  std::array<CreditSender, LINKS> credits;
  std::array<EventReceiver, LINKS> receivers;
  std::array<DpuQueue, QUEUES> dpu;
  std::array<std::deque<unsigned>, LINKS> dirty;
  std::array<unsigned, LINKS> refresh{};
  std::priority_queue<std::pair<double, unsigned>, std::vector<std::pair<double, unsigned>>,
                      std::greater<std::pair<double, unsigned>>> consume;

  // bonded merge
  struct SlotFrame {
    uint8_t kind, slot;
    uint64_t event;
    double at;
  };
  std::array<std::deque<SlotFrame>, LINKS> slot_frames;
  bool have_last = false;
  uint8_t last_slot = 0;
  bool numbering_restarts = false;     // the next slot is new whatever its number
  uint64_t slots_in_core_reset = 0;    // taken while the core was in reset
  std::array<std::array<uint64_t, 3>, 32> slot_content{};
  std::array<std::array<uint8_t, 3>, 32> slot_kinds{};
  uint64_t slots_accepted = 0, slots_duplicate = 0;

  // host
  std::deque<Access> host;
  bool host_active = false;
  Access current;
  int status_polls = 0;
  uint32_t flow_data_cache = 0xFFFFFFFF;
  uint64_t host_accesses = 0;

  // state
  std::array<bool, DOMAINS> in_reset{};
  std::array<double, DOMAINS> reset_end{};
  std::array<int, DOMAINS> reset_count{};
  int pause_lines = 0;          // each line after it held one level for 300 ns
  int pause_raw = 0;
  std::array<double, ENGINES> pause_raw_since{};
  bool alert_level = false;
  double pause_rose = -1;
  std::vector<std::pair<double, int>> pause_log;
  uint64_t pause_rises = 0;

  enum class Phase { boot, configure, settle, run, drain, final_reads, done } phase = Phase::boot;
  double t0 = 0;
  double phase_start = 0;
  size_t next_command = 0;
  double last_command_time = 0;
  double last_event_time = 0;
  double last_model_event = 0;
  size_t model_events_seen = 0;
  bool done = false;
  std::vector<std::string> failures;
  std::vector<std::string> notes;
  std::map<std::string, double> figures;

  // IN-ORDER CLASSIFICATION
  // A completion is in order when the model takes it at its flow's expected number, its queue
  // is open, and every earlier completion of its flow that has not yet left the pins is itself
  // in order. Every other completion that the model emits is outside the class until it leaves,
  // and holds back the later completions of its flow. The narrower clear class asks instead
  // that every earlier completion of the flow has left. A queue is open while the DPU model
  // does not hold it and everything the model sent to it up to the end of its last hold has
  // left the pins (drop markers count for their weight).
  struct InOrder {
    double start;            // pin time of the frame
    unsigned epoch;          // holds of its queue so far
  };
  using Key = std::pair<unsigned, unsigned>;                // (flow, seq)
  std::map<Key, InOrder> in_order_start;                    // in order, the 1.5 us rule
  std::map<Key, InOrder> clear_start;                       // clear class, reported only
  std::map<Key, std::pair<double, bool>> expected_start;    // every expected-number arrival
  std::set<Key> outside;                                    // emitted outside the class, not yet out
  std::vector<unsigned> flow_outside = std::vector<unsigned>(ref::FLOWS);
  bool arrival_in_order = false;
  Key arrival_key{};
  std::vector<uint64_t> flow_emitted = std::vector<uint64_t>(ref::FLOWS);    // completions, model
  std::vector<uint64_t> flow_delivered = std::vector<uint64_t>(ref::FLOWS);  // completions, pins
  std::vector<unsigned> flow_down_emitted = std::vector<unsigned>(ref::FLOWS);  // engine-down events, model
  std::vector<unsigned> flow_down_seen = std::vector<unsigned>(ref::FLOWS);     // and at the pins
  std::array<uint64_t, QUEUES> queue_emitted{}, queue_accounted{}, reopen_target{};
  std::array<unsigned, QUEUES> hold_epoch{};
  uint64_t in_order_candidates = 0;
  uint64_t in_order_behind = 0, in_order_closed = 0, in_order_rehold = 0;   // left out of the class
  uint64_t clear_behind = 0, clear_closed = 0, clear_rehold = 0;
  uint64_t in_order_over_limit = 0;                         // measured above 1,500 ns
  void scan_model();
  void classify_arrival(unsigned flow, unsigned seq, double start, bool clear);
  bool queue_open(unsigned queue) const {
    return !dpu[queue].held && queue_accounted[queue] >= reopen_target[queue];
  }

  // SECOND CLASS OF IN-ORDER ARRIVALS
  // The slices report the class of every in-order arrival at S5 and whether its pending-table
  // lookup hit a live ANY way. An arrival that is second class only because an earlier one of
  // its flow was sent second class by ANY is counted against ANY too.
  bool class_monitor = false;               // the RTL monitor is there (not in the netlist)
  std::map<Key, bool> second_class;         // second class, not yet at the pins -> by ANY
  std::vector<uint8_t> any_chain = std::vector<uint8_t>(ref::FLOWS);
  uint64_t any_ways_formed = 0;
  uint64_t slice_second = 0, slice_any = 0;           // in-order arrivals at S5
  uint64_t in_order_second = 0, in_order_any = 0;     // of the measured in-order completions
  double in_order_any_max = 0;
  void class_seen(unsigned flow, unsigned seq, bool second, bool any_hit);

  // measurement
  struct Latency {
    double start, value;
    unsigned queue;
    bool open = true;   // queue open at the arrival
  };
  std::vector<Latency> latencies;           // in order, the 1.5 us rule
  std::vector<Latency> clear_latencies;     // clear class
  std::vector<Latency> expected_latencies;  // every completion that came at its expected number

  // latency breakdown: pin time, completion FIFO, merge, slice, outbound FIFO, slot FIFO, pins
  static constexpr int STAGES = 7;
  std::map<std::pair<unsigned, unsigned>, std::array<double, STAGES>> stage_times;
  struct Breakdown {
    unsigned queue;
    std::array<double, STAGES - 1> spans;
  };
  std::vector<Breakdown> breakdowns;
  void stage(int stage, unsigned flow, unsigned seq, unsigned code);
  void report_breakdown();
  std::array<uint64_t, QUEUES> delivered_in_window{};
  std::array<std::vector<double>, QUEUES> deliveries;  // plan time of every event at the pins
  std::array<uint64_t, QUEUES> offered_in_window{};
  uint64_t accepted_in_window = 0;
  std::vector<double> accepted_at;           // plan time, only when the plan asks for it
  uint64_t count_samples = 0;                // changes of the waiting and held counts seen
  std::map<unsigned, double> down_time;      // engine -> pin time of failure
  std::map<unsigned, double> down_last_event;
  uint64_t events_seen = 0;
  uint64_t router_drop_markers = 0;
  std::vector<uint64_t> observed_words;      // for the reset split
  std::function<void(const ref::Event&, double)> on_event;
  std::vector<std::function<void(const ref::Event&, double)>> watchers;
  uint64_t sram_writes = 0, sram_reads = 0;  // command cycles at the SRAM pins
  uint64_t sram_writes_in_window = 0, sram_reads_in_window = 0;
  uint64_t retry_push_waits = 0, retry_saturated_cycles = 0;  // core cycles, run phase
  std::array<uint32_t, 64> counters{};
  bool counters_read = false;

 private:
  void start_access();
  void finish_access(uint32_t rdata);
  void run_commands();
  void execute(const Command& command);
  void boot_step();
  void final_checks();
  void read_counters();
  void process_slot();
  void dpu_consume();
  void core_reset_started();
  void core_reset_notice();
  void pause_filter();
  void pause_level_change(int lines);

 public:
  void process_slot_public() { process_slot(); }
  bool probe_at_reset = false;
  bool trace_latency = false, trace_events = false;
  std::string plant;
  ref::Event planted;
  double switch_at = -1;
  int segment = 0;
  bool reset_pin = false;
  bool link_status_ok = false;
  double t_command = 0;
  double barrier_time = 0;
  std::function<bool()> barrier;
  std::function<void(Bench&)> monitor;
  double next_monitor = 0;
  void configure_tables(bool model_too);
  void wait_links(std::function<void()> then);
  void wait_tables(std::function<void()> then);
  void align_rows();
  std::vector<std::string> segment_errors;

  // SERVICE MODES
  // The event receiver's mode follows what the bench writes to EVL_TEST and LINE_FORCE. A change
  // drops the frame alignment without counting it as lost, and a return to frames hunts again.
  void evl_mode(int link, EventReceiver::Mode mode);
  int line_pins() const;                // [11:0] evl_data, [14:12] evl_clk, [19:15] pause, at the pins
  int credit_clock(int channel) const;  // -1 toggles, 0 or 1 holds the credit clock line
  std::array<uint32_t, 5> build_commit{};  // the parameters tb_top was built with
  int build_flags = -1;

  // WHOLE FRAMES
  // In this mode the DPU fails the test on any frame at its alignment that is not all zeros and
  // not whole. A whole frame has a known kind and even parity, a filler or idle frame carries
  // zeros, and a slot taken as new carries only events that a model has emitted and no slot has
  // taken yet, word for word. A resent slot must repeat what was taken. The links must stay in
  // step, and the longest gap between edges of each forwarded clock is kept.
  bool whole_frames = false;
  std::map<uint64_t, unsigned> awaited;      // event words emitted and not yet taken
  const ref::Router* awaited_model = nullptr;
  size_t awaited_seen = 0;
  uint64_t frames_rejected = 0;
  std::array<double, LINKS> evl_last_edge{};
  std::array<double, LINKS> evl_longest_gap{};
  void await_model_events();
  void reject_frame(int link, unsigned __int128 bits, const std::string& why);

  // STAGE WATCH
  // Sees every record at each stage monitor, before the in-order filter: stage 2 an arrival
  // taken by its slice (full flow tag), stage 3 an event leaving its slice.
  std::function<void(int stage, unsigned flow, unsigned seq, unsigned code)> stage_watch;

  // BOUNDED RECORDS
  // A long run keeps latency histograms, the slowest breakdowns and a band of delivery times at
  // each end of the rate window, and drops the model events that every reader has taken.
  struct Histogram {
    std::vector<uint32_t> bins;  // 1 ns each up to 200 us, the last one open
    uint64_t count = 0;
    double max = 0;
    void add(double value);
    double quantile(double fraction) const;
  };
  static constexpr double BAND_NS = 20000;
  static constexpr size_t SLOWEST = 4096;
  bool feeding = true;
  uint64_t next_fold = 0;
  Histogram in_order_histogram, clear_histogram;
  std::array<Histogram, STAGES - 1> stage_histograms;
  double expected_open_max = -1;
  std::vector<std::pair<double, Breakdown>> slowest;  // min-heap on the total
  std::array<uint64_t, QUEUES> delivered_middle{};
  void fold();
  void bounded_figures();
  uint64_t delivered_between(unsigned queue, double from, double to);

  // PER-FLOW ERROR COUNTS
  // Every flow of the current segment is compared with the model at the end, from the counter
  // RAMs by backdoor, and up to eight flows with errors also over QSPI.
  void count_access(unsigned kind, unsigned tag, std::function<void(uint32_t)> done);
  int count_ram(unsigned tag) const;
  std::set<unsigned> touched_flows() const;
  void read_error_counts();
  void check_error_counts();
  unsigned counted_errors(unsigned flow) const;
  std::map<unsigned, uint32_t> counts_by_bus;
  bool counts_by_backdoor = true;
  void count_op(int slice, unsigned local, bool error, unsigned command, uint64_t cycle);
  std::map<unsigned, std::vector<uint64_t>> error_cycles;  // core cycle of every counted error, watched flows
  std::map<unsigned, std::vector<uint64_t>> clear_cycles;  // and of every read and clear
  std::set<unsigned> watched_counts;

  // REPLAY ORDER
  struct Replay {
    bool pop;
    unsigned queue, count;   // count of a credit message
    uint64_t cycle;
  };
  std::array<std::vector<Replay>, LINKS> replays;  // per scheduler group, watched queues only
  std::set<unsigned> replay_queues;
  void replay_seen(int group, bool pop, unsigned queue, unsigned count, uint64_t cycle) {
    if (replay_queues.count(queue)) replays[group].push_back(Replay{pop, queue, count, cycle});
  }
};

extern Bench* bench;

}  // namespace tb
