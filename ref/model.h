#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <limits>
#include <map>
#include <queue>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "event.h"

namespace ref {

constexpr unsigned ENGINES = 5;
constexpr unsigned FLOWS = 16384;
constexpr unsigned SLICE_FLOWS = 8192;
constexpr unsigned QUEUES = 1024;
constexpr unsigned PARKED = 2048;
constexpr unsigned ERROR_COUNT_MAX = 511;
constexpr unsigned INDEX_SETS = 512;
constexpr unsigned INDEX_WAYS = 4;

// TIMING
// Figures that decide when two records may reach a slice in either order.
struct Timing {
  double core_mhz = 90.0;
  unsigned tick_cycles = 90;     // cfg.tick_cycles
  unsigned gap_timeout = 8;      // cfg.gap_timeout, ticks
  double frame_ns = 90.0;        // one completion frame on an engine link
  double settle_ns = 1000.0;     // spread of pin-to-slice latency between sources
  double op_ns = 44.5;           // one queued release or skip, four core cycles
  double host_ns = 5000.0;       // register access until the slice has done it
  double down_ns = 4000.0;       // link loss until the waiting-map walk has ended
  double up_ns = 100000.0;       // clock back until the link is locked again after its training
  double drain_ns = 20000.0;     // unhold until a queue's backlog has left

  double tick_ns() const { return tick_cycles * 1000.0 / core_mhz; }
  // The gap is measured in whole ticks and the scan visits a waiting flow
  // within 32 ticks, so the timeout fires somewhere in this window.
  double timeout_min_ns() const { return (double(gap_timeout) - 1) * tick_ns() - settle_ns; }
  double timeout_max_ns() const { return (double(gap_timeout) + 32) * tick_ns() + settle_ns; }
};

enum class HostStatus { ok, refused, not_open };
const char* host_status_name(HostStatus status);

enum class Domain { engine, tx, sram, credit, host, core };

// COUNTERS
struct Counters {
  uint64_t in_order = 0;
  uint64_t parked = 0;
  uint64_t released = 0;
  uint64_t late = 0;
  uint64_t duplicate = 0;
  uint64_t park_full = 0;
  uint64_t closed_drop = 0;
  uint64_t gap_timeout = 0;
  uint64_t engine_down = 0;

  Counters& operator+=(const Counters& other);
  bool operator==(const Counters& other) const;
  std::string text() const;
};

struct FlowView {
  bool open = false;
  uint16_t expected = 0;
  uint32_t bitmap = 0;
  unsigned parked = 0;
  uint16_t queue = 0;
  uint8_t engines = 0;
};

// PARKED INDEX
// Two tables of 512 sets with four ways, keyed by slice-local flow and sequence.
class ParkedIndex {
 public:
  static unsigned hash0(unsigned flow, unsigned seq);
  static unsigned hash1(unsigned flow, unsigned seq);

  int find(unsigned flow, unsigned seq) const;  // store address, or -1
  bool insert(unsigned flow, unsigned seq, unsigned address);
  int erase(unsigned flow, unsigned seq);  // table * 512 + set, or -1
  unsigned free_ways(unsigned table, unsigned set) const;
  unsigned used() const { return used_; }

  struct Way {
    bool valid = false;
    uint16_t flow = 0;
    uint16_t seq = 0;
    uint16_t address = 0;
  };
  const Way& way(unsigned table, unsigned set, unsigned index) const { return ways_[table][set][index]; }

 private:
  unsigned set_of(unsigned table, unsigned flow, unsigned seq) const {
    return table == 0 ? hash0(flow, seq) : hash1(flow, seq);
  }
  Way ways_[2][INDEX_SETS][INDEX_WAYS];
  unsigned used_ = 0;
};

// ROUTER
class Router {
 public:
  explicit Router(const Timing& timing = Timing());

  // Time in ns at the engine pins. Records must come in time order.
  void advance_to(double ns);
  double now() const { return now_; }
  const Timing& timing() const { return timing_; }

  // CONFIGURATION AND HOST OPERATIONS
  void config_queue(unsigned queue, unsigned credit_limit, unsigned priority, unsigned backlog_limit);
  void preset(unsigned flow, unsigned queue, unsigned engines, unsigned seq);  // table load before traffic
  HostStatus open(unsigned flow, unsigned queue, unsigned engines, unsigned seq);
  HostStatus close(unsigned flow);
  FlowView read(unsigned flow) const;
  unsigned count_read(unsigned flow, bool clear);  // per-flow error count, saturating at ERROR_COUNT_MAX
  void count_taken(unsigned flow, unsigned value);  // a clear that met the flow's errors returned value

  // STIMULUS
  void arrive(unsigned engine, unsigned flow, unsigned seq, unsigned status, unsigned data);
  void lost(unsigned engine);  // frame with a bad CRC
  void engine_down(unsigned engine);
  void engine_up(unsigned engine);
  void hold(unsigned queue);
  void unhold(unsigned queue);
  void reset(Domain domain, unsigned index = 0);
  void finish();  // the run goes on until every waiting flow has timed out
  void allow_retry_loss() { retry_loss_ = true; }  // the testbench injects SRAM errors
  // The testbench made the SRAM record of this completion uncorrectable, so an ECC error event of
  // its queue takes its place at the pins.
  void ecc_replace(unsigned flow, unsigned seq) { ecc_replaced_.insert({flow & (FLOWS - 1), seq & 0xFFFF}); }
  const std::set<std::pair<unsigned, unsigned>>& ecc_replaced() const { return ecc_replaced_; }

  // RESULTS
  const std::vector<Event>& events() const { return events_; }
  uint64_t emitted() const { return forgotten_ + events_.size(); }
  void forget_events(size_t count);  // drops the oldest events once every reader has taken them
  std::vector<Event> flow_events(unsigned flow) const;
  std::vector<Event> queue_events(unsigned queue) const;
  const Counters& counters(unsigned slice) const { return slices_[slice].counters; }
  // The router may join or split the engine-down events of one flow at one number, so its count
  // of them lies between the places reported and the engines named.
  std::pair<uint64_t, uint64_t> engine_down_range(unsigned slice) const {
    return {slices_[slice].down_places, slices_[slice].down_names};
  }
  Counters total() const;
  uint64_t crc_errors(unsigned engine) const { return crc_errors_[engine]; }
  unsigned error_count(unsigned flow) const { return slices_[flow & 1].flows[flow >> 1 & 0x1FFF].errors; }
  static bool counted_error(unsigned code) { return code >= CODE_LATE && code <= CODE_PARK_FULL; }
  unsigned waiting(unsigned slice) const { return unsigned(slices_[slice].waiting.size()); }
  unsigned parked(unsigned slice) const { return slices_[slice].index.used(); }
  const ParkedIndex& index(unsigned slice) const { return slices_[slice].index; }
  bool queue_may_drop(unsigned queue) const { return queues_[queue].may_overflow || retry_loss_; }

  // An engine-down event that a sweep sent while its flow's run was still being released. The
  // slice moves expected in steps as the releases probe, so the event may come right before any
  // number of the run from first on, with that number, or not at all when optional (the run left
  // the flow with nothing parked, and the router may have ended its wait before the sweep).
  struct Floating {
    uint16_t first = 0;
    bool optional = false;
  };
  const Floating* floating(uint64_t index) const {
    auto found = floating_.find(index);
    return found == floating_.end() ? nullptr : &found->second;
  }

  // Records whose outcome depends on timing that the model does not predict
  const std::vector<std::string>& problems() const { return problems_; }
  bool check_invariants(std::string& error) const;

 private:
  enum { SOURCE_HOST = ENGINES, SOURCE_INTERNAL, SOURCE_TIMER, SOURCES };
  static constexpr unsigned STORE = 2 * INDEX_SETS;
  static constexpr double NEVER = -std::numeric_limits<double>::infinity();
  static constexpr double FOREVER = std::numeric_limits<double>::infinity();

  struct Flow {
    bool open = false;
    uint16_t expected = 0;
    uint32_t bitmap = 0;
    unsigned parked = 0;
    uint16_t queue = 0;
    uint8_t engines = 0;
    double gap_start = 0;     // latest time the current gap may have begun
    double gap_earliest = 0;  // earliest time it may have begun
    unsigned generation = 0;
    unsigned errors = 0;      // F1 to F5 events, saturating
    uint8_t reported = 0;     // engines named in engine-down events of the present wait
    uint16_t reported_at = 0; // expected number of the latest of them
    uint16_t run_first = 0;   // first number of the latest run that an arrival released
    double run_end = NEVER;   // time by which that run has been released
  };

  struct StoreEntry {
    uint16_t seq = 0;
    uint8_t status = 0;
    uint16_t data = 0;
    uint8_t engine = 0;
  };

  // Activity of one source over the time it may take effect at the slice
  struct Activity {
    double start, end;
    int source;
    int after;  // source whose record triggered it, or -1
    std::string what;
    uint64_t error = 0;  // error event word, which an identical one may pass
  };

  struct Watch {
    std::array<double, SOURCES> normal_end;
    std::vector<Activity> sensitive;
    Watch() { normal_end.fill(NEVER); }
  };

  struct Slice {
    std::vector<Flow> flows = std::vector<Flow>(SLICE_FLOWS);
    ParkedIndex index;
    std::array<StoreEntry, PARKED> store{};
    std::vector<uint16_t> free_list;
    std::set<unsigned> waiting;
    uint8_t down = 0;
    Counters counters;
    uint64_t down_places = 0, down_names = 0;
    std::vector<Watch> index_watch = std::vector<Watch>(2 * INDEX_SETS + 1);  // sets, then the store
    std::vector<unsigned> freed;  // index sets freed by the current operation
  };

  struct Queue {
    bool configured = false;
    unsigned credit_limit = 0, priority = 0, backlog_limit = 0;
    bool held = false;
    uint64_t held_events = 0;
    bool may_overflow = false;
    double marker_clear = NEVER;  // time after which its close markers have left
  };

  struct Deadline {
    double time;
    unsigned slice, flow, generation;
    bool operator>(const Deadline& other) const { return time > other.time; }
  };

  // slice work
  void emit(Slice& slice, unsigned flow, unsigned seq, unsigned code, unsigned data);
  unsigned report_down(Slice& slice, unsigned flow, bool optional = false);
  bool step(Slice& slice, unsigned flow);
  unsigned release_run(Slice& slice, unsigned flow, bool next);
  unsigned skip_to_parked(Slice& slice, unsigned flow);
  void settle_waiting(Slice& slice, unsigned flow, bool was_waiting, double earliest, double latest);
  void fire_timeout(const Deadline& deadline);
  void clear_slices();

  // timing checks
  void note(Watch& watch, const Activity& activity, bool sensitive);
  void note_flow(unsigned tag, double start, double end, int source, int after, bool sensitive,
                 const std::string& what, uint64_t error = 0);
  void note_index(unsigned slice, unsigned set, double start, double end, int source, bool sensitive,
                  const std::string& what);
  void note_freed(unsigned slice, double start, double end, const std::string& what);
  void check_timeout_window(unsigned tag, const char* what);
  void check_engine_windows(unsigned tag, const char* what);
  void problem(const std::string& text);
  static bool ordered(const Activity& later, int earlier_source);

  Timing timing_;
  double now_ = 0;
  std::array<Slice, 2> slices_;
  std::vector<Queue> queues_ = std::vector<Queue>(QUEUES);
  std::vector<Watch> watches_ = std::vector<Watch>(FLOWS);
  std::priority_queue<Deadline, std::vector<Deadline>, std::greater<Deadline>> deadlines_;
  std::vector<Event> events_;
  uint64_t forgotten_ = 0;
  std::map<uint64_t, Floating> floating_;  // by index in emitted()
  std::array<uint64_t, ENGINES> crc_errors_{};
  std::array<bool, ENGINES> link_down_{};
  std::array<double, ENGINES> link_change_end_;   // window after a down or up
  std::array<double, ENGINES> link_up_at_;        // link locked again
  std::array<double, ENGINES> last_frame_;
  double last_activity_end_ = NEVER;
  bool retry_loss_ = false;
  std::set<std::pair<unsigned, unsigned>> ecc_replaced_;  // (flow, seq)
  bool broken_ = false;  // the model's own tables disagree
  std::vector<std::string> problems_;
};

}  // namespace ref
