// Unit testbench for the reorder slice, checked against a behavioural model of the slice rules.
#include "Vtb_top.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

// FORMATS AND CODES
constexpr unsigned kSlice = 1;
constexpr unsigned kFlows = 8192;
constexpr unsigned kParked = 2048;
constexpr unsigned kClearCycles = 8192;
constexpr unsigned kSets = 512;              // pending table sets, two ways each
constexpr unsigned kLive = 4096;             // a live way is 1 to kLive - 1 items ahead of the last out
constexpr unsigned kTidyLimit = 65536;       // busy cycles before S0 leaves one empty
constexpr unsigned kBackgroundAhead = 6;     // background credits of a slice
constexpr unsigned kHoldDelay = 13;          // cycles from S5 until background_hold shows the event
constexpr unsigned kEventSlots = 4;          // event buffer of a slice
constexpr unsigned kDataDepth = 12;          // release data FIFO

enum : unsigned { kLate = 0xF1, kDuplicate = 0xF2, kGapTimeout = 0xF3, kEngineDown = 0xF4,
                  kParkFull = 0xF5, kCloseMarker = 0xF9 };
enum : unsigned { kHost = 0, kRelease = 1, kSkip = 2, kArrival = 3, kSweep = 4, kScan = 5 };
enum : unsigned { kRead = 0, kOpen = 1, kClose = 2, kTouch = 3 };
enum : unsigned { kOk = 0, kRefused = 1, kNotOpen = 2 };
enum Source : unsigned { kFirst = 0, kSecond = 1, kBuffer = 2 };
enum : unsigned { cInOrder = 1, cParked = 2, cReleased = 4, cLate = 8, cDuplicate = 16,
                  cParkFull = 32, cClosedDrop = 64, cGapTimeout = 128, cEngineDown = 256 };

struct Event {
  unsigned queue, flow, seq, code, data;
  bool operator==(const Event& o) const {
    return queue == o.queue && flow == o.flow && seq == o.seq && code == o.code && data == o.data;
  }
};

Event unpack(uint64_t v) {
  return {unsigned(v >> 54) & 0x3ff, unsigned(v >> 40) & 0x3fff, unsigned(v >> 24) & 0xffff,
          unsigned(v >> 16) & 0xff, unsigned(v) & 0xffff};
}

std::string text(const Event& e) {
  char b[96];
  snprintf(b, sizeof b, "q%u f%u s%u c%02x d%04x", e.queue, e.flow >> 1, e.seq, e.code, e.data);
  return b;
}

unsigned hash0(unsigned f, unsigned s) { return ((s & 511) + (f & 511) + ((f >> 9) << 5)) & 511; }
unsigned pending_set(unsigned f) { return (f & 511) ^ (((f >> 9) << 5) | (f >> 9)); }
unsigned hash1(unsigned f, unsigned s) {
  return ((s >> 7) & 511) ^ (((s & 127) << 2) | ((s >> 14) & 3)) ^ ((f >> 4) & 511) ^ ((f & 15) << 5);
}

struct Arrival { unsigned flow, seq, status, data, engine; };
struct HostOp { unsigned kind, flow, queue, engines, seq; };
struct Response { unsigned status, state, expected, bitmap, parked, queue, engines, gap_start; };

// BEHAVIOURAL MODEL
// Ground truth is the set of parked keys, which decides duplicates and every probe. The bitmap
// follows the rules for setting and shifting its bits, and is checked against the parked keys
// after every operation: a set bit must be parked, and the parked count must equal the parked
// keys at or ahead of expected. Each operation appends its own event to the stream of its
// class, and one slot per run number to the second-class stream, and each release fills the
// oldest open slot. A second-class router event goes to the event buffer instead, with the
// position of its flow's last holding item, and is due once that item is out. The same items
// are also kept per flow, with the releases of that flow, so that a flow's order is checked on
// its own, across the classes and the buffer, and no item may pass another of its flow. A
// flow's second-class items that hold it pending (completions, and router events that found
// the buffer full) are counted, and an operation on a flow with any of them out must take the
// second class. The pending table is kept as well, with exact positions over every second-class
// item, and gives the class that each operation must take and the position a buffered event
// waits for.
struct Model {
  struct Flow { unsigned expected = 0, bitmap = 0, parked = 0, queue = 0, engines = 0, state = 0, gap_start = 0; };
  struct Way { bool valid = false; unsigned flow = 0, seq = 0; };
  struct Item { bool slot; Event event; uint64_t cycle; bool completion = true; Source source = kSecond; };
  struct TableWay { bool valid = false, any = false; unsigned tag = 0; uint64_t position = 0; };
  struct TableWrite {
    int64_t cycle = -10;
    unsigned flow = 0, set = 0, way = 0;
    bool adds = false;
    uint64_t position = 0;
    TableWay old;
  };
  struct Buffered { Event event; unsigned flow; uint64_t position, cycle; bool left = false; };
  std::vector<Flow> flows;
  std::vector<std::array<std::array<Way, 4>, 512>> index;
  std::map<uint32_t, std::pair<unsigned, unsigned>> store;
  unsigned parked_total = 0, waiting = 0;
  std::deque<std::array<unsigned, 3>> runs;   // flow, next seq, remaining
  std::deque<std::pair<unsigned, unsigned>> skips;
  std::deque<Item> first_out;                 // first-class events, with the cycle of their S4
  std::deque<Item> second_out;                // second-class stream, slots filled in order
  std::deque<Event> release_data;             // releases not yet matched to a slot
  std::vector<std::deque<Item>> flow_out;     // both classes of one flow, in the flow's order
  std::vector<std::deque<Event>> flow_release;
  std::vector<unsigned> second_items;         // second-class items of a flow not yet out
  std::vector<unsigned> second_completions;   // and of them those that hold the flow pending
  unsigned pending_count = 0;                 // flows with second-class completions out
  std::vector<std::array<TableWay, 2>> table; // pending table, positions without wrap
  std::deque<TableWrite> last_writes;         // the operations in S4 one and two cycles earlier
  uint64_t added = 0, left = 0;               // second-class items added and out
  std::deque<uint64_t> out_cycles;            // cycles of the latest items out
  unsigned probe_runs = 0, self_errors = 0, max_pending = 0, any_made = 0;
  unsigned down_second = 0;                   // second-class engine-down events not yet out
  std::deque<Buffered> buffer;                // from the oldest event not yet out, in allocation order
  bool room = true;                           // the buffer takes the event of the operation being applied
  uint64_t position = 0;                      // and the position it waits for
  unsigned buffered = 0, fallbacks = 0;
  bool spare = true;                          // order_spare at the S4 of the operation being applied
  unsigned stored = 0;                        // in-order arrivals of pending flows written to the store
  std::vector<std::pair<unsigned, unsigned>> entry_fallbacks;   // and those that found no room there
  std::string last_error;
  bool second = false;                        // class of the operation being applied
  uint64_t now_cycle = 0;

  void reset() {
    flows.assign(kFlows, Flow{});
    index.assign(2, {});
    store.clear();
    parked_total = waiting = 0;
    runs.clear();
    skips.clear();
    first_out.clear();
    second_out.clear();
    release_data.clear();
    flow_out.assign(kFlows, {});
    flow_release.assign(kFlows, {});
    second_items.assign(kFlows, 0);
    second_completions.assign(kFlows, 0);
    pending_count = 0;
    table.assign(kSets, {});
    last_writes.clear();
    added = left = 0;
    out_cycles.clear();
    down_second = 0;
    buffer.clear();
  }

  // S3 of an operation in S4 at cycle t sees the items out up to cycle t-3
  uint64_t left_seen(uint64_t cycle) const {
    uint64_t recent = 0;
    for (uint64_t c : out_cycles) recent += c + 2 >= cycle;
    return left - recent;
  }
  static bool live(const TableWay& w, uint64_t out) { return w.valid && w.position > out; }

  // The lookup sees every table write but those of the operations in S4 one and two cycles
  // earlier, whose own flow's completions are added instead.
  bool table_pending(unsigned f, uint64_t cycle) const {
    unsigned set = pending_set(f), tag = f >> 9;
    auto ways = table[set];
    bool ahead = false;
    for (auto it = last_writes.rbegin(); it != last_writes.rend(); ++it)
      if (it->cycle + 2 >= int64_t(cycle) && it->adds) {
        if (it->set == set) ways[it->way] = it->old;
        ahead = ahead || it->flow == f;
      }
    uint64_t out = left_seen(cycle);
    bool hit = false;
    for (auto& w : ways) hit = hit || (live(w, out) && (w.any || w.tag == tag));
    return hit || ahead;
  }

  // The position a buffered event of flow f waits for: that of the youngest operation ahead of
  // the flow that added items, else the flow's own live way, else a live ANY way of its set.
  uint64_t table_position(unsigned f, uint64_t cycle) const {
    for (auto it = last_writes.rbegin(); it != last_writes.rend(); ++it)
      if (it->cycle + 2 >= int64_t(cycle) && it->adds && it->flow == f) return it->position;
    unsigned set = pending_set(f), tag = f >> 9;
    auto ways = table[set];
    for (auto it = last_writes.rbegin(); it != last_writes.rend(); ++it)
      if (it->cycle + 2 >= int64_t(cycle) && it->adds && it->set == set) ways[it->way] = it->old;
    uint64_t out = left_seen(cycle);
    for (auto& w : ways)
      if (live(w, out) && !w.any && w.tag == tag) return w.position;
    for (auto& w : ways)
      if (live(w, out) && w.any) return w.position;
    return 0;
  }

  // the event buffer is due where the second class has sent the position
  bool due(const Buffered& b) const { return !b.left && b.position <= left; }

  // An operation that added completions writes its own live way, else one not live, else a live
  // ANY way, else it turns way 0 into ANY. ANY takes the new position.
  void table_write(unsigned f, uint64_t cycle, bool adds) {
    last_writes.push_back({int64_t(cycle), f, pending_set(f), 0, adds, {}});
    while (last_writes.size() > 2) last_writes.pop_front();
    TableWrite& last_write = last_writes.back();
    if (!adds) return;
    unsigned tag = f >> 9;
    auto& ways = table[pending_set(f)];
    uint64_t out = left_seen(cycle);
    bool lv[2], own[2];
    for (int w = 0; w < 2; w++) {
      lv[w] = live(ways[w], out);
      own[w] = lv[w] && !ways[w].any && ways[w].tag == tag;
    }
    unsigned way = own[0] ? 0 : own[1] ? 1 : !lv[0] ? 0 : !lv[1] ? 1 : ways[0].any ? 0 : ways[1].any ? 1 : 0;
    bool any = lv[way] && !own[way];
    if (any && !ways[way].any) any_made++;
    last_write.way = way;
    last_write.old = ways[way];
    last_write.position = added;
    ways[way] = {true, any, tag, added};
    if (added - out >= kLive) {
      self_errors++;
      last_error = "second class beyond the live position range";
    }
  }

  void item_out(uint64_t cycle) {
    left++;
    out_cycles.push_back(cycle);
    while (out_cycles.size() > 4) out_cycles.pop_front();
  }

  unsigned pending_flows() const { return pending_count; }
  void add_second(unsigned f, const Item& item) {
    if (!item.slot && item.event.code == kEngineDown) down_second++;
    second_out.push_back(item);
    flow_out[f].push_back(item);
    second_items[f]++;
    if (item.completion && second_completions[f]++ == 0) pending_count++;
    added++;
    max_pending = std::max(max_pending, pending_count);
  }

  static uint32_t key(unsigned f, unsigned s) { return (f << 16) | (s & 0xffff); }
  bool is_parked(unsigned f, unsigned s) const { return store.count(key(f, s)) != 0; }

  std::array<Way, 4>& set_of(int t, unsigned f, unsigned s) {
    return index[t][t ? hash1(f, s) : hash0(f, s)];
  }
  static unsigned free_ways(const std::array<Way, 4>& set) {
    unsigned n = 0;
    for (auto& w : set) n += !w.valid;
    return n;
  }

  // Writes (f, s) to the store and to the index set with more free ways, table 0 on a tie. A
  // freed address reaches the free-list head three cycles after its release.
  bool store_key(unsigned f, unsigned s, unsigned status, unsigned data, int store_lag) {
    auto& s0 = set_of(0, f, s);
    auto& s1 = set_of(1, f, s);
    unsigned n0 = free_ways(s0), n1 = free_ways(s1);
    bool store_room = int(kParked) - int(parked_total) - store_lag > 0;
    if (!store_room || n0 + n1 == 0) return false;
    auto& set = n1 > n0 ? s1 : s0;
    for (auto& w : set)
      if (!w.valid) { w = {true, f, s & 0xffff}; break; }
    store[key(f, s)] = {status, data};
    parked_total++;
    return true;
  }

  struct Result {
    unsigned counters = 0;
    bool has_rsp = false;
    Response rsp{};
    bool released = false;
  };

  void self_check(unsigned f, const char* what) {
    const Flow& e = flows[f];
    if (e.state != 1) return;
    for (unsigned i = 0; i < 32; i++)
      if ((e.bitmap >> i & 1) && !is_parked(f, e.expected + 1 + i)) {
        self_errors++;
        last_error = std::string(what) + ": bit set for a number not parked";
      }
    unsigned ahead = 0;
    for (auto it = store.lower_bound(key(f, 0)); it != store.end() && (it->first >> 16) == f; ++it)
      ahead += ((it->first - e.expected) & 0xffff) < 32768;
    if (ahead != e.parked) {
      self_errors++;
      last_error = std::string(what) + ": parked count differs from the parked keys";
    }
  }

  // expected moves past the run of k parked successors, and past expected itself. A stored
  // in-order arrival heads its own run but was never counted in the flow's parked.
  void advance(unsigned f, bool top, bool include_self, unsigned now, bool stored_self = false) {
    Flow& e = flows[f];
    uint64_t successors = (uint64_t(top) << 32) | e.bitmap;
    unsigned k = 0;
    while (k < 33 && (successors >> k & 1)) k++;
    bool self = include_self || stored_self;
    unsigned count = k + self;
    unsigned start = self ? e.expected : e.expected + 1;
    if (count) runs.push_back({f, start & 0xffff, count});
    for (unsigned i = 0; i < count; i++) add_second(f, {true, {}, now_cycle});
    e.expected = (e.expected + 1 + k) & 0xffff;
    e.bitmap = unsigned(successors >> (k + 1));
    bool was_waiting = e.parked != 0;
    e.parked -= count - stored_self;
    if (e.parked != 0) e.gap_start = now;
    else if (was_waiting) waiting--;
  }

  // probe of s+33 by an operation whose number s is below the window
  void probe_below(unsigned f, unsigned s, unsigned now) {
    Flow& e = flows[f];
    unsigned n = (s + 33) & 0xffff, dp = (n - e.expected) & 0xffff;
    if (e.state != 1 || !is_parked(f, n)) return;
    if (dp == 0) {
      probe_runs++;
      advance(f, false, true, now);
    } else if (dp <= 32) {
      e.bitmap |= 1u << (dp - 1);
    }
  }

  Result apply(unsigned kind, unsigned f, unsigned s, unsigned status, unsigned data,
               const HostOp& host, unsigned down, unsigned now, unsigned timeout, int store_lag,
               unsigned sweep_engines, unsigned swept_later) {
    Result r;
    Flow& e = flows[f];
    const bool open = e.state == 1;
    const bool was_waiting = e.parked != 0;
    const unsigned tag = (f << 1) | kSlice;
    // A second-class router event goes to the event buffer while it has room, and otherwise
    // to the second class, where it holds its flow pending like a completion.
    auto emit = [&](unsigned seq, unsigned code, unsigned d, bool completion = false) {
      Item item{false, {e.queue, tag, seq & 0xffff, code, d & 0xffff}, now_cycle, completion, second ? kSecond : kFirst};
      bool router = !completion && code != kCloseMarker;
      if (second && router && room) {
        item.source = kBuffer;
        buffer.push_back({item.event, f, position, now_cycle});
        flow_out[f].push_back(item);
        if (code == kEngineDown) down_second++;
        buffered++;
      } else if (second) {
        if (router) {
          item.completion = true;
          fallbacks++;
        }
        add_second(f, item);
      } else {
        first_out.push_back(item);
        flow_out[f].push_back(item);
      }
    };
    const unsigned d = (s - e.expected) & 0xffff;
    const bool top = is_parked(f, s + 33);

    switch (kind) {
      case kArrival:
        if (!open) {
          r.counters |= cClosedDrop;
        } else if (d >= 32768) {
          emit(s, kLate, data);
          r.counters |= cLate;
          probe_below(f, s, now);
        } else if (is_parked(f, s)) {
          emit(s, kDuplicate, data);
          r.counters |= cDuplicate;
        } else if (d == 0) {
          // At the entry reserve a pending flow's in-order arrival goes through the store as
          // the head of its own run, and takes its entry only when the store has no room.
          bool at_reserve = second && !spare;
          if (at_reserve && store_key(f, s, status, data, store_lag)) {
            r.counters |= cParked;
            stored++;
            advance(f, top, false, now, true);
          } else {
            if (at_reserve) entry_fallbacks.push_back({f, s & 0xffff});
            emit(s, status, data, true);
            r.counters |= cInOrder;
            advance(f, top, false, now);
          }
        } else {
          if (store_key(f, s, status, data, store_lag)) {
            e.parked++;
            if (d <= 32) e.bitmap |= 1u << (d - 1);
            r.counters |= cParked;
            if (!was_waiting) {
              e.gap_start = now;
              waiting++;
              // engines whose sweep of this flow is still to come report themselves
              if (e.engines & down & ~swept_later) {
                emit(e.expected, kEngineDown, e.engines & down & ~swept_later);
                r.counters |= cEngineDown;
              }
            }
          } else {
            emit(s, kParkFull, data);
            r.counters |= cParkFull;
          }
        }
        break;

      case kRelease:
        if (!is_parked(f, s)) {
          self_errors++;
          last_error = "release of a number not parked";
          release_data.push_back({e.queue, tag, s & 0xffff, 0, 0});
          flow_release[f].push_back(release_data.back());
          break;
        } else {
          auto p = store[key(f, s)];
          release_data.push_back({e.queue, tag, s & 0xffff, p.first, p.second});
          flow_release[f].push_back(release_data.back());
          store.erase(key(f, s));
          for (int t = 0; t < 2; t++)
            for (auto& w : set_of(t, f, s))
              if (w.valid && w.flow == f && w.seq == (s & 0xffff)) w.valid = false;
          parked_total--;
          r.counters |= cReleased;
          r.released = true;
          probe_below(f, s, now);
        }
        break;

      case kSkip:
        if (open && d == 0 && was_waiting) {
          if (is_parked(f, s)) {
            advance(f, top, true, now);
          } else {
            emit(s, kGapTimeout, e.engines);
            r.counters |= cGapTimeout;
            bool next_set = (e.bitmap & 1) != 0;
            advance(f, top, false, now);
            if (!next_set) skips.push_back({f, (s + 1) & 0xffff});
          }
        }
        break;

      case kSweep:
        if (was_waiting && (e.engines & down & sweep_engines)) {
          emit(e.expected, kEngineDown, e.engines & down & sweep_engines);
          r.counters |= cEngineDown;
        }
        break;

      case kScan:
        if (was_waiting && ((now - e.gap_start) & 63) >= timeout) skips.push_back({f, e.expected});
        break;

      default: {
        r.has_rsp = true;
        r.rsp.status = kOk;
        if (host.kind == kOpen) {
          if (e.state != 0) {
            r.rsp.status = kRefused;
          } else {
            e.expected = host.seq & 0xffff;
            e.bitmap = 0;
            e.parked = 0;
            e.queue = host.queue;
            e.engines = host.engines;
            e.state = 1;
            e.gap_start = 0;
          }
        } else if (host.kind == kClose) {
          if (!open) {
            r.rsp.status = kNotOpen;
          } else if (was_waiting) {
            r.rsp.status = kRefused;
          } else {
            e.state = 0;
            second = true;        // a close marker always goes second class
            emit(e.expected, kCloseMarker, 0);
          }
        }
      }
    }

    self_check(f, kind == kRelease ? "release" : kind == kSkip ? "skip" : "operation");
    if (r.has_rsp)
      r.rsp = {r.rsp.status, e.state, e.expected, e.bitmap, e.parked, e.queue, e.engines, e.gap_start};
    return r;
  }

  // a flow whose expected number is parked with nothing queued that could start its run
  bool stuck(unsigned f) const {
    const Flow& e = flows[f];
    return e.state == 1 && is_parked(f, e.expected) && runs.empty() && skips.empty();
  }
};

// BENCH
struct Bench {
  Vtb_top* top = nullptr;
  Model model;
  uint64_t cycle = 0;
  int errors = 0;

  std::deque<Arrival> offer_arrivals;
  std::deque<HostOp> offer_host;
  std::deque<Arrival> accepted_arrivals;
  std::deque<HostOp> accepted_host;
  std::vector<Event> seen;
  std::vector<bool> seen_first;
  std::vector<bool> seen_buffered;
  std::vector<uint64_t> seen_cycle;
  std::vector<std::pair<uint64_t, unsigned>> s4_log;   // cycle, kind
  std::vector<uint64_t> arrival_accept_cycles;
  std::vector<uint64_t> arrival_offer_cycles;  // first cycle each accepted arrival was offered
  int64_t offered_at = -1;
  std::vector<uint64_t> issue_cycles;
  std::vector<Response> responses;
  std::array<unsigned, 9> counted{};
  unsigned max_order = 0, max_data = 0, max_tail = 0, max_queued = 0;

  std::function<bool(uint64_t)> ready = [](uint64_t) { return true; };
  std::function<bool(uint64_t)> busy = [](uint64_t) { return false; };
  std::function<bool(uint64_t)> second = [](uint64_t) { return false; };
  // half_hold lies below background_hold at the top level, so it is high whenever that is
  std::function<bool(uint64_t)> half = [this](uint64_t c) { return busy(c); };
  std::vector<bool> busy_log;              // background_hold as driven in each cycle
  std::vector<bool> second_log;            // second_hold as driven in each cycle
  std::vector<bool> half_log;              // entry FIFO more than half full in each cycle
  std::vector<bool> half_hold_log;         // half_hold as driven in each cycle
  unsigned first_events = 0, second_events = 0, buffer_events = 0, max_first = 0, class_checks = 0;
  unsigned max_buffer = 0, buffer_check = 0, buffer_flow = 0;
  unsigned engine_down = 0, down_model = 0, now_tick = 0, gap_timeout = 31, down_event_age = 0;
  bool reset_pin = false;
  bool armed = false;                      // checks start after the first reset

  std::vector<uint64_t> tidy_cycles;       // cycles in which S0 left a slot for the table
  bool tidy_previous = false;

  // background operations by the cycle of their S4 and the cycle their credit comes back
  std::deque<std::pair<uint64_t, uint64_t>> background_held;
  unsigned max_background_ahead = 0;

  unsigned pending_counters = 0;
  bool pending_rsp = false;
  Response pending_response{};
  bool previous_release = false, earlier_release = false;
  unsigned model_errors_seen = 0;
  unsigned lag_waiting = 0, lag_parked = 0;
  bool pending_marker = false;
  unsigned markers_decided = 0, max_held = 0;
  std::deque<unsigned> parked_history, data_history, down_window;   // model values at the end of recent cycles
  std::deque<bool> refused_window;            // output refused for 32 cycles in a row
  unsigned refused_run = 0;

  explicit Bench(Vtb_top* t) : top(t) { model.reset(); }

  void fail(const std::string& what) {
    if (errors < 12) printf("    cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
    errors++;
  }

  // The output stage says what it sends. A buffered event must be the oldest due one. Any other
  // event must be the head of its class's stream, and must not pass a buffered event that has
  // been due for a cycle, nor, in the second class, a first-class event that has had time to
  // reach its FIFO (three cycles after its S4), nor go while second_hold was high a cycle
  // earlier, unless the entry FIFO was more than half full and half_hold was low. Every
  // event must be the head of its flow's own stream.
  void check_event(const Event& got, Source source) {
    unsigned f = got.flow >> 1;
    if (f >= kFlows || (got.flow & 1) != kSlice) {
      fail("event " + text(got) + " of another slice");
      return;
    }
    if (source == kBuffer) {
      auto at = model.buffer.begin();
      while (at != model.buffer.end() && !model.due(*at)) at++;
      if (at == model.buffer.end()) {
        fail("buffered event " + text(got) + " with none due");
        return;
      }
      if (!(got == at->event)) fail("buffered event " + text(got) + ", model " + text(at->event));
      if (at->event.code == kEngineDown) model.down_second--;
      at->left = true;
      while (!model.buffer.empty() && model.buffer.front().left) model.buffer.pop_front();
    } else {
      for (auto& b : model.buffer)
        if (model.due(b) && b.cycle + 2 <= cycle) {
          fail("event " + text(got) + " ahead of due router event " + text(b.event));
          break;
        }
      bool first = source == kFirst;
      auto& want = first ? model.first_out : model.second_out;
      if (want.empty()) {
        fail(std::string("unexpected ") + (first ? "first" : "second") + "-class event " + text(got));
        return;
      }
      Model::Item item = want.front();
      if (!first && !item.slot && item.event.code == kEngineDown) model.down_second--;
      if (item.slot) {
        if (model.release_data.empty()) {
          fail("event " + text(got) + " ahead of the release that should supply it");
          return;
        }
        item.event = model.release_data.front();
        model.release_data.pop_front();
      }
      want.pop_front();
      if (!(got == item.event))
        fail(std::string(first ? "first" : "second") + "-class event " + text(got) + ", model " + text(item.event));

      if (!first) {
        if (!model.first_out.empty() && model.first_out.front().cycle + 3 <= cycle)
          fail("second-class event " + text(got) + " ahead of first-class " + text(model.first_out.front().event));
        if (cycle >= 1 && second_log[cycle - 1] && !(half_log[cycle - 1] && !half_hold_log[cycle - 1]))
          fail("second-class event " + text(got) + " sent while second_hold was high");
        if (model.second_items[f] == 0) {
          fail("second-class event " + text(got) + " of a flow with none counted");
        } else {
          model.second_items[f]--;
        }
        if (item.completion) {
          if (model.second_completions[f] == 0)
            fail("second-class completion " + text(got) + " of a flow with none counted");
          else if (--model.second_completions[f] == 0)
            model.pending_count--;
        }
        model.item_out(cycle);
      }
    }

    // the flow's oldest item, from the same source
    auto& own = model.flow_out[f];
    if (own.empty()) {
      fail("event " + text(got) + " beyond its flow's stream");
      return;
    }
    Model::Item mine = own.front();
    if (mine.source != source) {
      fail("flow order: event " + text(got) + " ahead of " + (mine.slot ? "a released completion" : text(mine.event)));
      return;
    }
    own.pop_front();
    if (mine.slot) {
      if (model.flow_release[f].empty()) {
        fail("event " + text(got) + " ahead of its flow's release");
        return;
      }
      mine.event = model.flow_release[f].front();
      model.flow_release[f].pop_front();
    }
    if (!(got == mine.event)) fail("flow order: event " + text(got) + ", flow expects " + text(mine.event));
  }

  void step() {
    top->clk = 0;
    top->rst = reset_pin;
    if (!offer_arrivals.empty()) {
      auto& a = offer_arrivals.front();
      if (offered_at < 0) offered_at = int64_t(cycle);
      top->arr_valid = 1;
      top->arr_flow = a.flow;
      top->arr_seq = a.seq & 0xffff;
      top->arr_status = a.status;
      top->arr_data = a.data;
      top->arr_engine = a.engine;
    } else {
      top->arr_valid = 0;
      offered_at = -1;
    }
    if (!offer_host.empty()) {
      auto& h = offer_host.front();
      top->host_valid = 1;
      top->host_kind = h.kind;
      top->host_flow = h.flow;
      top->host_queue = h.queue;
      top->host_engines = h.engines;
      top->host_seq = h.seq & 0xffff;
    } else {
      top->host_valid = 0;
    }
    top->ev_ready = ready(cycle);
    top->engine_down = engine_down;
    top->now_tick = now_tick & 63;
    top->gap_timeout = gap_timeout;
    top->background_hold = busy(cycle);
    top->second_hold = second(cycle);
    top->half_hold = half(cycle);
    top->down_event_age = down_event_age;
    busy_log.push_back(top->background_hold);
    second_log.push_back(top->second_hold);
    half_log.push_back(top->order_count > 16);
    half_hold_log.push_back(top->half_hold);
    top->eval();

    if (!armed || reset_pin) {
      top->clk = 1;
      top->eval();
      down_model = reset_pin ? 0 : engine_down;
      if (reset_pin) forget();
      cycle++;
      return;
    }

    // OUTCOMES OF THE PREVIOUS S4
    if (top->counters != pending_counters) {
      char b[80];
      snprintf(b, sizeof b, "counters %03x, model %03x", top->counters, pending_counters);
      fail(b);
    }
    for (unsigned i = 0; i < 9; i++) counted[i] += top->counters >> i & 1;
    if (top->host_rsp_valid != pending_rsp) fail("host response valid differs");
    if (top->host_rsp_valid && pending_rsp) {
      Response got{top->rsp_status, top->rsp_state, top->rsp_expected, top->rsp_bitmap,
                   top->rsp_parked, top->rsp_queue, top->rsp_engines, top->rsp_gap_start};
      const Response& w = pending_response;
      if (got.status != w.status || got.state != w.state || got.expected != w.expected ||
          got.bitmap != w.bitmap || got.parked != w.parked || got.queue != w.queue ||
          got.engines != w.engines || got.gap_start != w.gap_start) {
        char b[200];
        snprintf(b, sizeof b, "response st%u/%u e%u b%08x p%u, model st%u/%u e%u b%08x p%u",
                 got.status, got.state, got.expected, got.bitmap, got.parked, w.status, w.state,
                 w.expected, w.bitmap, w.parked);
        fail(b);
      }
      responses.push_back(got);
    }
    // the slice counts follow the counter pulses by one cycle
    if (top->waiting_count != lag_waiting) fail("waiting_count " + std::to_string(top->waiting_count) + " model " + std::to_string(lag_waiting));
    if (top->parked_count != lag_parked) fail("parked_count " + std::to_string(top->parked_count) + " model " + std::to_string(lag_parked));
    lag_waiting = model.waiting;
    lag_parked = model.parked_total;

    // PAUSE COUNT AND MARKERS
    // held_count is the parked count plus the release data credits in use. It shows a park
    // three cycles after its S4 and an item out two cycles after it leaves, and counts each
    // release from its S0 until its store entry is freed, so it may read up to six above.
    if (parked_history.size() == 3) {
      unsigned low = parked_history.front() + data_history[1];
      unsigned high = low + 6;
      if (top->held_count < low || top->held_count > high)
        fail("held_count " + std::to_string(top->held_count) + ", model " + std::to_string(low) + " to " +
             std::to_string(high));
      bool some = false, none = false;
      for (unsigned d : down_window) (d ? some : none) = true;
      for (bool r : refused_window) none = none || r;
      if (top->down_second ? !some : !none)
        fail(std::string("down_second ") + (top->down_second ? "high" : "low") + " with " +
             std::to_string(down_window.back()) + " engine-down events in the model's second class");
    }
    max_held = std::max(max_held, unsigned(top->held_count));
    if (bool(top->marker_decided) != pending_marker) fail("close marker counted apart from its close response");
    markers_decided += top->marker_decided;

    // QUEUE LEVELS
    if (top->first_count > 32) fail("first-class FIFO over its depth");
    if (top->order_count > 32) fail("event FIFO over its depth");
    if (top->data_count > kDataDepth) fail("release data FIFO over its depth");
    if (top->release_queued > model.parked_total) fail("more runs queued than completions parked");
    max_order = std::max(max_order, unsigned(top->order_count));
    max_first = std::max(max_first, unsigned(top->first_count));
    max_data = std::max(max_data, unsigned(top->data_count));
    max_tail = std::max(max_tail, unsigned(top->tail_count));
    max_queued = std::max(max_queued, unsigned(top->release_queued));

    // OPERATION IN S4
    pending_counters = 0;
    pending_rsp = false;
    pending_marker = false;
    bool release_now = false;
    if (top->s4_valid) {
      unsigned kind = top->s4_kind, f = top->s4_flow, s = top->s4_seq;
      HostOp h{};
      s4_log.push_back({cycle, kind});
      if (kind == kArrival) {
        if (accepted_arrivals.empty()) {
          fail("arrival in S4 that was never accepted");
        } else {
          auto a = accepted_arrivals.front();
          accepted_arrivals.pop_front();
          if (a.flow != f || (a.seq & 0xffff) != s || a.status != top->s4_status || a.data != top->s4_data)
            fail("arrival in S4 differs from the accepted one");
        }
      } else if (kind == kHost) {
        if (accepted_host.empty()) {
          fail("host operation in S4 that was never accepted");
        } else {
          h = accepted_host.front();
          accepted_host.pop_front();
          if (h.kind != top->s4_host_kind || h.flow != f) fail("host operation differs");
        }
      } else if (kind == kRelease) {
        if (model.runs.empty()) {
          fail("release with no run queued, f" + std::to_string(f) + " s" + std::to_string(s));
        } else {
          auto& run = model.runs.front();
          if (run[0] != f || (run[1] & 0xffff) != s)
            fail("release f" + std::to_string(f) + " s" + std::to_string(s) + ", model f" +
                 std::to_string(run[0]) + " s" + std::to_string(run[1] & 0xffff));
          run[1]++;
          if (--run[2] == 0) model.runs.pop_front();
        }
      } else if (kind == kSkip) {
        if (model.skips.empty()) {
          fail("skip with no skip queued");
        } else {
          auto sk = model.skips.front();
          model.skips.pop_front();
          if (sk.first != f || (sk.second & 0xffff) != s) fail("skip differs from the model");
        }
      } else if (kind != kSweep && kind != kScan) {
        fail("unknown operation kind");
      }
      // S0 was four cycles back and saw background_hold through one register
      if ((kind == kSkip || kind == kSweep || kind == kScan) && cycle >= 5 && busy_log[cycle - 5])
        fail("background operation issued while background_hold was high");
      model.now_cycle = cycle;
      // an accepted close sends its marker second class whatever the table says
      bool closes = kind == kHost && h.kind == kClose && model.flows[f].state == 1 && model.flows[f].parked == 0;
      model.second = model.table_pending(f, cycle) || closes;
      class_checks++;
      if (model.second_completions[f] != 0 && !top->s4_second)
        fail("operation on flow " + std::to_string(f) + " classed first with " +
             std::to_string(model.second_completions[f]) + " completions out");
      if (bool(top->s4_second) != model.second)
        fail(std::string("operation on flow ") + std::to_string(f) + " classed " +
             (top->s4_second ? "second" : "first") + ", table model " + (model.second ? "second" : "first") +
             " with " + std::to_string(model.second_completions[f]) + " completions and " +
             std::to_string(model.second_items[f]) + " items out");
      unsigned completions_before = model.second_completions[f];
      unsigned buffered_before = model.buffered, fallbacks_before = model.fallbacks;
      model.room = top->s4_event_room;
      model.spare = top->s4_order_spare;
      model.position = model.table_position(f, cycle);
      auto r = model.apply(kind, f, s, top->s4_status, top->s4_data, h, down_model, now_tick & 63,
                           gap_timeout, int(previous_release) + int(earlier_release),
                           top->s4_sweep_engines, top->s4_swept_later);
      model.table_write(f, cycle, model.second_completions[f] != completions_before);

      // A buffered event carries its flow's last holding position. The buffer takes any free
      // slot, so a router event goes to the entry FIFO exactly while four buffered events are
      // not yet out. The count is judged once this cycle's event out has been taken, as the
      // slice judges it.
      if (model.buffered != buffered_before && (model.position & 0xfff) != top->s4_position)
        fail("buffered event of flow " + std::to_string(f) + " waits for position " +
             std::to_string(top->s4_position) + ", model " + std::to_string(model.position & 0xfff));
      buffer_check = model.buffered != buffered_before ? 1 : model.fallbacks != fallbacks_before ? 2 : 0;
      buffer_flow = f;
      pending_counters = r.counters;
      pending_rsp = r.has_rsp;
      pending_response = r.rsp;
      pending_marker = kind == kHost && h.kind == kClose && r.rsp.status == kOk;
      release_now = r.released;

      // S0 issued a background operation four cycles back only while fewer than
      // kBackgroundAhead earlier ones held their credit. A credit comes back at S5, or
      // kHoldDelay cycles after S5 when the operation made an event.
      if (kind == kSkip || kind == kSweep || kind == kScan) {
        uint64_t issued = cycle - 4;
        unsigned ahead = 1;
        for (auto& held : background_held) ahead += held.second >= issued;
        max_background_ahead = std::max(max_background_ahead, ahead);
        if (ahead > kBackgroundAhead)
          fail("background operation issued with " + std::to_string(ahead - 1) + " others holding a credit");
        bool made_event = (r.counters & (cEngineDown | cGapTimeout)) != 0;
        background_held.push_back({cycle, cycle + 1 + (made_event ? kHoldDelay : 0)});
        while (background_held.front().second + 8 < cycle) background_held.pop_front();
      }
      if (model.self_errors != model_errors_seen) {
        model_errors_seen = model.self_errors;
        fail("model: " + model.last_error);
      }
    }
    earlier_release = previous_release;
    previous_release = release_now;

    // HANDSHAKES
    if (top->arr_valid && top->arr_ready) {
      accepted_arrivals.push_back(offer_arrivals.front());
      offer_arrivals.pop_front();
      arrival_accept_cycles.push_back(cycle);
      arrival_offer_cycles.push_back(uint64_t(offered_at));
      offered_at = -1;
    }
    if (top->host_valid && top->host_ready) {
      accepted_host.push_back(offer_host.front());
      offer_host.pop_front();
    }
    if (top->ev_valid && top->ev_ready) {
      Event got = unpack(top->ev);
      Source source = top->ev_buffered ? kBuffer : top->ev_first ? kFirst : kSecond;
      seen.push_back(got);
      seen_first.push_back(source == kFirst);
      seen_buffered.push_back(source == kBuffer);
      seen_cycle.push_back(cycle);
      (source == kBuffer ? buffer_events : source == kFirst ? first_events : second_events)++;
      check_event(got, source);
    }
    unsigned waiting = 0;
    for (auto& buffered : model.buffer) waiting += !buffered.left;
    if (buffer_check == 1 && waiting > kEventSlots)
      fail("more events buffered than the buffer has slots");
    if (buffer_check == 2 && waiting < kEventSlots)
      fail("router event of flow " + std::to_string(buffer_flow) + " in the entry FIFO with " +
           std::to_string(waiting) + " buffered");
    max_buffer = std::max(max_buffer, waiting);
    buffer_check = 0;
    if (top->s1_valid) issue_cycles.push_back(cycle - 1);
    // S0 issues nothing in a cycle with tidy_due, so S1 is empty a cycle later
    if (tidy_previous && top->s1_valid) fail("S0 issued in a cycle with tidy_due");
    if (top->tidy_due) tidy_cycles.push_back(cycle);
    tidy_previous = top->tidy_due;
    parked_history.push_back(model.parked_total);
    data_history.push_back(unsigned(model.release_data.size()));
    down_window.push_back(model.down_second);
    refused_run = top->ev_valid && !top->ev_ready ? std::min(refused_run + 1, 32u) : 0;
    refused_window.push_back(refused_run >= 31);
    while (refused_window.size() > 6) refused_window.pop_front();
    while (parked_history.size() > 3) parked_history.pop_front();
    while (data_history.size() > 3) data_history.pop_front();
    while (down_window.size() > 6) down_window.pop_front();

    top->clk = 1;
    top->eval();
    down_model = engine_down;
    cycle++;
  }

  // a reset drops the model state and everything accepted but not yet decided
  void forget() {
    model.reset();
    accepted_arrivals.clear();
    accepted_host.clear();
    pending_counters = 0;
    pending_rsp = false;
    pending_marker = false;
    previous_release = earlier_release = false;
    lag_waiting = lag_parked = 0;
    parked_history.clear();
    data_history.clear();
    down_window.clear();
    refused_window.clear();
    refused_run = 0;
    background_held.clear();
  }

  void run(unsigned n) { for (unsigned i = 0; i < n; i++) step(); }

  bool idle() const {
    return offer_arrivals.empty() && offer_host.empty() && accepted_arrivals.empty() &&
           accepted_host.empty() && model.first_out.empty() && model.second_out.empty() &&
           model.buffer.empty() && model.runs.empty() && model.skips.empty();
  }

  void drain(unsigned limit = 20000) {
    unsigned quiet = 0;
    for (unsigned i = 0; i < limit && quiet < 16; i++) {
      step();
      quiet = idle() ? quiet + 1 : 0;
    }
    if (!idle()) {
      fail("did not drain: " + std::to_string(model.first_out.size() + model.second_out.size() + model.buffer.size()) +
           " events and " +
           std::to_string(model.runs.size()) + " runs outstanding");
      return;
    }
    for (unsigned f = 0; f < kFlows; f++)
      if (model.stuck(f)) fail("flow " + std::to_string(f) + " stuck with its expected number parked");
    if (model.pending_flows() != 0) fail("pending flows left after draining");
    if (top->held_count != model.parked_total)
      fail("held_count " + std::to_string(top->held_count) + " after draining, parked " +
           std::to_string(model.parked_total));
    auto [valid, live] = table_ways();
    if (live != 0) fail("pending table ways still live after draining: " + std::to_string(live));
  }

  // ways of the pending table that hold a flow or ANY, and those still live
  std::pair<unsigned, unsigned> table_ways() {
    top->count_ways = 1;
    step();
    top->count_ways = 0;
    return {unsigned(top->valid_ways), unsigned(top->live_ways)};
  }

  void reset() {
    reset_pin = true;
    run(3);
    reset_pin = false;
    armed = true;
    run(kClearCycles + 8);
  }

  void host(unsigned kind, unsigned flow, unsigned queue = 0, unsigned engines = 0, unsigned seq = 0) {
    offer_host.push_back({kind, flow, queue, engines, seq});
  }
  void open(unsigned flow, unsigned queue, unsigned engines, unsigned expected_seq) {
    host(kOpen, flow, queue, engines, expected_seq);
  }
  void arrive(unsigned flow, unsigned seq, unsigned status = 0, unsigned data = 0, unsigned engine = 0) {
    offer_arrivals.push_back({flow, seq & 0xffff, status, data, engine});
  }

  std::vector<Event> events_of(unsigned flow) const {
    std::vector<Event> out;
    for (auto& e : seen)
      if (e.flow == ((flow << 1) | kSlice)) out.push_back(e);
    return out;
  }

  // classes of a flow's events, in order, true for first class
  std::vector<bool> classes_of(unsigned flow) const {
    std::vector<bool> out;
    for (size_t i = 0; i < seen.size(); i++)
      if (seen[i].flow == ((flow << 1) | kSlice)) out.push_back(seen_first[i]);
    return out;
  }

  // the same, true for an event sent from the event buffer
  std::vector<bool> buffered_of(unsigned flow) const {
    std::vector<bool> out;
    for (size_t i = 0; i < seen.size(); i++)
      if (seen[i].flow == ((flow << 1) | kSlice)) out.push_back(seen_buffered[i]);
    return out;
  }

  // position of an event in the whole output, or the output's length when it never left
  size_t seen_at(unsigned flow, unsigned seq, unsigned code) const {
    for (size_t i = 0; i < seen.size(); i++)
      if (seen[i].flow == ((flow << 1) | kSlice) && seen[i].seq == (seq & 0xffff) && seen[i].code == code) return i;
    return seen.size();
  }

  void check(bool ok, const std::string& what) {
    if (!ok) fail("check failed: " + what);
  }

  // events of one flow, in order, with the given codes (status for normal events)
  void expect_sequence(unsigned flow, const std::vector<std::pair<unsigned, unsigned>>& want) {
    auto got = events_of(flow);
    bool ok = got.size() == want.size();
    for (size_t i = 0; ok && i < want.size(); i++)
      ok = got[i].seq == (want[i].first & 0xffff) && got[i].code == want[i].second;
    if (!ok) {
      std::string g;
      for (auto& e : got) g += " " + std::to_string(e.seq) + "/" + std::to_string(e.code);
      fail("flow " + std::to_string(flow) + " events:" + g);
    }
  }

  // every number from first to last exactly once and in order, ignoring router events
  bool complete(unsigned flow, unsigned first, unsigned count) const {
    unsigned want = first;
    for (auto& e : events_of(flow)) {
      if (e.code >= 0xF0) continue;
      if (e.seq != (want & 0xffff)) return false;
      want++;
    }
    return want == first + count;
  }
};

// TESTS
using Test = std::function<void(Bench&)>;

void test_in_order(Bench& b) {
  for (unsigned f = 0; f < 8; f++) b.open(f * 1000 + 3, f, 1, 500 * f);
  b.drain();
  for (unsigned n = 0; n < 200; n++)
    for (unsigned f = 0; f < 8; f++) b.arrive(f * 1000 + 3, 500 * f + n, n & 0x7f, n * 7 + f);
  b.drain();
  for (unsigned f = 0; f < 8; f++) {
    std::vector<std::pair<unsigned, unsigned>> want;
    for (unsigned n = 0; n < 200; n++) want.push_back({500 * f + n, n & 0x7f});
    b.expect_sequence(f * 1000 + 3, want);
  }
  auto& c = b.arrival_accept_cycles;
  b.check(c.size() == 1600 && c.back() - c.front() == 1599, "in-order arrivals accepted every cycle");
}

void test_hot_flow(Bench& b) {
  const unsigned f = 4321, n = 3000;
  b.open(f, 77, 3, 0);
  b.drain();
  b.issue_cycles.clear();
  b.arrival_accept_cycles.clear();
  b.counted = {};
  for (unsigned g = 0; g < n / 3; g++) {
    b.arrive(f, 3 * g, 1, g);
    b.arrive(f, 3 * g + 2, 2, g);
    b.arrive(f, 3 * g + 1, 3, g);
  }
  b.drain();
  b.check(b.complete(f, 0, n) && b.events_of(f).size() == n, "hot flow emitted in order");
  auto& c = b.arrival_accept_cycles;
  double span = double(c.back() - c.front() + 1);
  printf("    hot flow: %u arrivals in %.0f cycles, %.3f arrivals a cycle, %u parked\n", n, span,
         n / span, b.counted[1]);
  unsigned gaps = 0;
  for (size_t i = 1; i < b.issue_cycles.size(); i++)
    if (b.issue_cycles[i] <= c.back() && b.issue_cycles[i] != b.issue_cycles[i - 1] + 1) gaps++;
  b.check(gaps == 0, "one operation every cycle while arrivals wait");
  b.check(b.counted[1] == n / 3, "only the early third parked");
  b.check(n / span >= 0.62, "sustained arrival rate of 0.62 a cycle");

  // a chain of 40 released back to back after its head arrives
  b.s4_log.clear();
  for (unsigned i = 1; i <= 40; i++) b.arrive(f, n + i, 4, i);
  b.arrive(f, n, 5, 0);
  b.drain();
  std::vector<uint64_t> rel;
  for (auto& [cyc, kind] : b.s4_log)
    if (kind == kRelease) rel.push_back(cyc);
  b.check(rel.size() == 40, "40 releases");
  unsigned run = 1, longest = 1;
  for (size_t i = 1; i < rel.size(); i++) {
    run = rel[i] == rel[i - 1] + 1 ? run + 1 : 1;
    longest = std::max(longest, run);
  }
  printf("    chain of 40: longest back-to-back release run %u\n", longest);
  b.check(longest >= 33, "first run of 33 releases back to back");
  b.check(b.complete(f, 0, n + 41), "chain emitted in order");
}

void test_probe_restart(Bench& b) {
  const unsigned f = 600;
  b.open(f, 6, 1, 1000);
  b.drain();
  for (unsigned s = 1001; s <= 1040; s++) b.arrive(f, s, 2, s);
  b.drain();
  unsigned before = b.model.probe_runs;
  b.s4_log.clear();
  b.arrive(f, 1000, 1, 0);
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want{{1000, 1}};
  for (unsigned s = 1001; s <= 1040; s++) want.push_back({s, 2});
  b.expect_sequence(f, want);
  // 1034 to 1040 were parked far, so each waits for the release that probes it
  b.check(b.model.probe_runs - before == 7, "seven runs started by release probes");
  unsigned arrivals = 0, releases = 0;
  for (auto& [cyc, kind] : b.s4_log) {
    arrivals += kind == kArrival;
    releases += kind == kRelease;
  }
  b.check(arrivals == 1 && releases == 40, "one arrival and 40 releases");
  b.host(kRead, f);
  b.drain();
  b.check(!b.responses.empty() && b.responses.back().expected == 1041 && b.responses.back().parked == 0 &&
          b.responses.back().bitmap == 0, "flow drained to 1041");
}

// With the output refused, in-order arrivals of pending flow p fill the entry FIFO down to
// the eight entries kept for arrivals. A read of q still issues and answers at once, because
// it makes no event. A close of q makes a marker, so it waits until the entries come back.
void test_read_at_reserve(Bench& b) {
  const unsigned p = 4200, q = 4210;
  b.open(p, 30, 1, 0);
  b.open(q, 31, 1, 7);
  b.drain();
  for (unsigned s = 1; s <= 3; s++) b.arrive(p, s, 2, s);
  b.drain();

  // p's in-order arrivals take entries up to the reserve and go through the store beyond it,
  // so late copies of its 0 fill the event buffer and then the entry FIFO
  bool hold = true;
  b.ready = [&hold](uint64_t) { return !hold; };
  b.arrive(p, 0, 1, 0);
  for (unsigned s = 4; s < 28; s++) b.arrive(p, s, 4, s);
  for (unsigned k = 0; k < 8; k++) b.arrive(p, 0, 5, k);
  b.run(100);
  printf("    held: entry FIFO %u, %u of p's stored, arrivals waiting %zu\n", unsigned(b.top->order_count),
         b.model.stored, b.offer_arrivals.size());
  b.check(b.top->order_count >= 24 && b.offer_arrivals.empty(), "p's events hold the entry FIFO past the reserve");

  size_t answered = b.responses.size();
  b.host(kRead, q);
  b.run(20);
  b.check(b.responses.size() == answered + 1 && b.responses.back().status == kOk &&
          b.responses.back().expected == 7, "the read of q answered with the entry FIFO at the reserve");
  b.host(kClose, q);
  b.run(100);
  b.check(b.responses.size() == answered + 1 && !b.offer_host.empty(), "the close of q waits for entry room");

  hold = false;
  b.drain();
  b.check(b.responses.size() == answered + 2 && b.responses.back().status == kOk, "the close accepted once the output runs");
  std::vector<std::pair<unsigned, unsigned>> want{{0, 1}, {1, 2}, {2, 2}, {3, 2}};
  for (unsigned s = 4; s < 28; s++) want.push_back({s, 4});
  for (unsigned k = 0; k < 8; k++) want.push_back({0, kLate});
  b.expect_sequence(p, want);
  b.ready = [](uint64_t) { return true; };
}

void test_duplicate_expected(Bench& b) {
  const unsigned f = 700;
  b.open(f, 7, 1, 1000);
  b.drain();
  for (unsigned s = 1001; s <= 1034; s++) b.arrive(f, s, 2, s);
  b.drain();
  // 1034 is parked at expected while its probe is still queued behind the run
  b.arrive(f, 1000, 1, 0);
  b.arrive(f, 1034, 9, 0x99);
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want{{1000, 1}};
  for (unsigned s = 1001; s <= 1033; s++) want.push_back({s, 2});
  want.push_back({1034, kDuplicate});
  want.push_back({1034, 2});
  b.expect_sequence(f, want);
  auto ev = b.events_of(f);
  b.check(ev.size() == want.size() && ev[34].data == 0x99 && ev[35].data == 1034,
          "duplicate carries the dropped data, the parked one its own");
}

void test_release_reserve(Bench& b) {
  // four flows with 66 parked each: 1 to 32 in the window, 33 to 66 in the index only
  std::vector<unsigned> chains, fillers;
  for (unsigned i = 0; i < 4; i++) chains.push_back(40 + 97 * i);
  for (unsigned i = 0; i < 8; i++) fillers.push_back(3000 + 11 * i);
  for (unsigned x : chains) b.open(x, 1, 1, 0);
  for (unsigned x : fillers) b.open(x, 2, 1, 0);
  b.drain();
  for (unsigned x : chains)
    for (unsigned s = 1; s <= 66; s++) b.arrive(x, s, 3, s);
  for (unsigned x : fillers) b.arrive(x, 1, 4, 1);
  b.drain();

  // With the output held, each head starts a run of 33 whose releases each start a run of
  // one at expected. Each filler's 0 starts a run of one, so the filler flows are pending.
  // Their later in-order events take the second-class entry FIFO up to the reserve and go
  // through the store beyond it, and late copies of their 1 fill the event buffer and then
  // the rest of the entry FIFO, while the release data FIFO is full.
  unsigned before = b.model.probe_runs;
  bool hold = true;
  b.ready = [&hold](uint64_t) { return !hold; };
  for (unsigned x : chains) b.arrive(x, 0, 1, 0);
  for (unsigned x : fillers) b.arrive(x, 0, 4, 0);
  for (unsigned s = 2; s < 12; s++)
    for (unsigned x : fillers) b.arrive(x, s, 4, s);
  for (unsigned k = 0; k < 3; k++)
    for (unsigned x : fillers) b.arrive(x, 1, 5, k);
  b.run(600);
  printf("    held: first-class FIFO %u, entry FIFO %u, release data %u, tail %u, arrivals waiting %zu\n",
         unsigned(b.top->first_count), unsigned(b.top->order_count), unsigned(b.top->data_count),
         unsigned(b.top->tail_count), b.offer_arrivals.size());
  b.check(b.top->order_count >= 30 && b.top->data_count == kDataDepth, "both FIFOs full while held");
  b.check(!b.offer_arrivals.empty(), "arrivals held back by the event FIFO");
  hold = false;
  b.drain();
  for (unsigned x : chains) b.check(b.complete(x, 0, 67), "chain flow " + std::to_string(x) + " complete");
  for (unsigned x : fillers) b.check(b.complete(x, 0, 12), "filler flow " + std::to_string(x) + " complete");
  printf("    %u runs started by release probes, largest tail count %u\n", b.model.probe_runs - before,
         b.max_tail);
  b.check(b.model.probe_runs - before == 4 * 33, "every far number started by a release probe");

  // the same with the output stalling at random
  std::mt19937 rng(5);
  b.ready = [&rng](uint64_t) { return (rng() % 3) == 0; };
  for (unsigned x : chains)
    for (unsigned s = 68; s <= 140; s++) b.arrive(x, s, 5, s);
  b.drain(40000);
  for (unsigned x : chains) b.arrive(x, 67, 6, 0);
  for (unsigned s = 12; s < 40; s++)
    for (unsigned x : fillers) b.arrive(x, s, 4, s);
  b.drain(40000);
  for (unsigned x : chains) b.check(b.complete(x, 0, 141), "chain flow " + std::to_string(x) + " after random stalls");
  b.ready = [](uint64_t) { return true; };
}

void test_probe(Bench& b) {
  const unsigned f = 17;
  b.open(f, 5, 1, 1000);
  b.drain();
  b.arrive(f, 1040, 9, 0xabc);
  b.drain();
  for (unsigned i = 0; i < 40; i++) b.arrive(f, 1000 + i, 1, i);
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want;
  for (unsigned i = 0; i < 40; i++) want.push_back({1000 + i, 1});
  want.push_back({1040, 9});
  b.expect_sequence(f, want);
  b.host(kRead, f);
  b.drain();
  b.check(!b.responses.empty() && b.responses.back().parked == 0 && b.responses.back().expected == 1041,
          "probe flow drained");
}

void test_r1(Bench& b) {
  const unsigned f = 100, g = 200;
  b.open(f, 1, 1, 100);
  b.open(g, 2, 1, 7);
  b.drain();
  b.arrival_accept_cycles.clear();
  b.arrive(f, 100);
  b.arrive(g, 7);
  b.arrive(g, 8);
  b.arrive(f, 101);
  b.drain();
  auto& c = b.arrival_accept_cycles;
  b.check(c.size() == 4 && c[3] - c[0] == 3, "four arrivals on consecutive cycles");
  b.expect_sequence(f, {{100, 0}, {101, 0}});
  b.expect_sequence(g, {{7, 0}, {8, 0}});

  // parks of different flows to one set on consecutive cycles
  std::vector<std::pair<unsigned, unsigned>> keys;
  unsigned target = hash0(300, 310);
  for (unsigned fl = 300; fl < 340 && keys.size() < 6; fl++)
    for (unsigned s = 301; s < 340; s++)
      if (hash0(fl, s) == target) { keys.push_back({fl, s}); break; }
  b.check(keys.size() == 6, "six keys on one set");
  for (auto& [fl, s] : keys) b.open(fl, 3, 1, 300);
  b.drain();
  b.arrival_accept_cycles.clear();
  for (auto& [fl, s] : keys) b.arrive(fl, s, 6, fl);
  b.drain();
  b.check(c.size() == 6 && c[5] - c[0] == 5, "six parks on consecutive cycles");
  b.check(b.model.parked_total == 6, "all six parked");
  for (auto& [fl, s] : keys)
    for (unsigned q = 300; q < s; q++) b.arrive(fl, q, 1, q);
  b.drain();
  for (auto& [fl, s] : keys) {
    std::vector<std::pair<unsigned, unsigned>> want;
    for (unsigned q = 300; q <= s; q++) want.push_back({q, q == s ? 6u : 1u});
    b.expect_sequence(fl, want);
  }
}

void test_r2(Bench& b) {
  const unsigned f = 55;
  b.open(f, 9, 1, 100);
  b.drain();
  for (unsigned s = 101; s <= 103; s++) b.arrive(f, s, 2, s);
  b.drain();
  b.counted = {};
  b.arrive(f, 100, 1, 0);
  b.arrive(56, 1, 0, 0);          // closed flow, fills the slot between
  b.arrive(f, 104, 3, 0);
  b.drain();
  b.expect_sequence(f, {{100, 1}, {101, 2}, {102, 2}, {103, 2}, {104, 3}});
  b.check(b.counted[0] == 2 && b.counted[1] == 0 && b.counted[2] == 3, "104 in order behind the run");
}

void test_late_duplicate(Bench& b) {
  const unsigned f = 77;
  b.open(f, 4, 1, 10);
  b.drain();
  b.arrive(f, 12, 1, 1);
  b.arrive(f, 60, 1, 2);
  b.arrive(f, 12, 1, 3);    // duplicate in the bitmap
  b.arrive(f, 60, 1, 4);    // duplicate in the index only
  b.arrive(f, 9, 1, 5);     // late
  b.arrive(f, 10, 1, 6);
  b.arrive(f, 10, 1, 7);    // late now
  b.arrive(f, 11, 1, 8);
  b.drain();
  b.expect_sequence(f, {{12, kDuplicate}, {60, kDuplicate}, {9, kLate}, {10, 1}, {10, kLate},
                        {11, 1}, {12, 1}});

  // keys of one flow on one table-0 set, told apart by the seven sequence bits a way keeps
  const unsigned g = 78;
  b.check(hash0(g, 88) == hash0(g, 600) && hash0(g, 600) == hash0(g, 1112), "three keys on one set");
  b.open(g, 5, 1, 0);
  b.drain();
  b.arrive(g, 600, 1, 1);
  b.arrive(g, 1112, 1, 2);
  b.arrive(g, 1112, 1, 3);
  b.arrive(g, 600, 1, 4);
  b.arrive(g, 88, 1, 5);
  b.drain();
  for (unsigned s = 0; s < 1112; s++)
    if (s != 88 && s != 600) b.arrive(g, s, 2, s);
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want{{1112, kDuplicate}, {600, kDuplicate}};
  for (unsigned s = 0; s <= 1112; s++) want.push_back({s, s == 88 || s == 600 || s == 1112 ? 1u : 2u});
  b.expect_sequence(g, want);
}

void test_park_full(Bench& b) {
  // one set full in both tables
  std::vector<std::pair<unsigned, unsigned>> keys;
  const unsigned t0 = hash0(1, 50), t1 = hash1(1, 50);
  for (unsigned fl = 1; fl < kFlows && keys.size() < 9; fl++)
    for (unsigned s = 1; s < 30000; s++)
      if (hash0(fl, s) == t0 && hash1(fl, s) == t1) { keys.push_back({fl, s}); break; }
  b.check(keys.size() == 9, "nine keys on one set pair");
  for (auto& [fl, s] : keys) b.open(fl, 1, 1, 0);
  b.drain();
  for (auto& [fl, s] : keys) b.arrive(fl, s, 1, fl);
  b.drain();
  b.expect_sequence(keys[8].first, {{keys[8].second, kParkFull}});
  b.check(b.model.parked_total == 8, "eight parked, ninth refused");

  // store full
  b.reset();
  b.seen.clear();
  b.seen_first.clear();
  b.seen_buffered.clear();
  b.seen_cycle.clear();
  std::mt19937 rng(99);
  std::vector<unsigned> fl;
  for (unsigned i = 0; i < 700; i++) fl.push_back((i * 2731 + 17) % kFlows);
  for (unsigned x : fl) b.open(x, 2, 1, 0);
  b.drain();
  b.arrive(fl[0], 1, 1, 0);
  for (unsigned k = 0; k < 3; k++)
    for (unsigned x : fl) b.arrive(x, 2 + k * 9000 + rng() % 8000, 1, k);
  b.drain(60000);
  unsigned full = 0;
  for (auto& e : b.seen) full += e.code == kParkFull;
  printf("    store: %u parked, %u refused\n", b.model.parked_total, full);
  b.check(b.model.parked_total == kParked && b.top->parked_count == kParked, "store filled");
  b.check(full > 0, "park full once the store is full");
  unsigned before = full;
  b.arrive(fl[0], 30000, 1, 0);
  b.drain();
  full = 0;
  for (auto& e : b.seen) full += e.code == kParkFull;
  b.check(full == before + 1, "early arrival to a full store refused");
  // a release frees one entry, then a park succeeds again
  b.arrive(fl[0], 0, 1, 0);
  b.drain();
  b.check(b.model.parked_total == kParked - 1, "one entry released");
  b.arrive(fl[1], 30001, 1, 0);
  b.drain();
  b.check(b.model.parked_total == kParked, "store accepts again");
}

void test_gap_timeout(Bench& b) {
  const unsigned f = 900;
  b.gap_timeout = 3;
  b.open(f, 12, 0x5, 20);
  b.drain();
  b.arrive(f, 25, 1, 0);
  b.arrive(f, 26, 2, 0);
  b.arrive(f, 60, 3, 0);
  b.drain();
  b.check(b.model.waiting == 1, "flow waiting");
  for (unsigned t = 0; t < 10 && b.events_of(f).size() < 5; t++) {
    b.now_tick++;
    b.run(400);
  }
  b.drain();
  // the skip stops at 25, releases 25 and 26, then times out again up to 60
  for (unsigned t = 0; t < 10 && b.model.waiting; t++) {
    b.now_tick++;
    b.run(400);
  }
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want;
  for (unsigned s = 20; s < 25; s++) want.push_back({s, kGapTimeout});
  want.push_back({25, 1});
  want.push_back({26, 2});
  for (unsigned s = 27; s < 60; s++) want.push_back({s, kGapTimeout});
  want.push_back({60, 3});
  b.expect_sequence(f, want);
  auto ev = b.events_of(f);
  b.check(!ev.empty() && ev[0].data == 0x5, "gap timeout carries the engine mask");
  b.arrive(f, 22, 1, 0);
  b.drain();
  b.check(b.events_of(f).back().code == kLate, "skipped number arriving later is late");
  b.gap_timeout = 31;
}

void test_engine_down(Bench& b) {
  std::vector<unsigned> with, without;
  for (unsigned i = 0; i < 40; i++) {
    unsigned fl = 37 * i + 11;
    unsigned mask = (i % 3 == 0) ? 0x01 : 0x06;
    b.open(fl, i, mask, 0);
    (mask & 0x04 ? with : without).push_back(fl);
  }
  b.drain();
  for (unsigned i = 0; i < 40; i++) b.arrive(37 * i + 11, 3, 1, 0);
  b.drain();
  b.engine_down = 0x04;
  b.run(2000);
  b.drain();
  for (unsigned fl : with) {
    auto ev = b.events_of(fl);
    b.check(ev.size() == 1 && ev[0].code == kEngineDown && ev[0].seq == 0 && ev[0].data == 0x04,
            "engine down event for flow " + std::to_string(fl));
  }
  for (unsigned fl : without) b.check(b.events_of(fl).empty(), "no event for flow " + std::to_string(fl));
  // a flow that starts waiting after the walk
  b.open(5000, 3, 0x04, 0);
  b.drain();
  b.arrive(5000, 2, 1, 0);
  b.drain();
  b.expect_sequence(5000, {{0, kEngineDown}});
  // flows keep waiting and drain when their numbers come
  for (unsigned i = 0; i < 40; i++)
    for (unsigned s = 0; s < 3; s++) b.arrive(37 * i + 11, s, 1, 0);
  b.drain();
  b.check(b.model.waiting == 1, "only the late flow still waits");
  b.engine_down = 0;
  b.run(20);
}

void test_host_race(Bench& b) {
  const unsigned f = 333;
  b.open(f, 40, 1, 5);
  b.drain();
  // close and an arrival offered in one cycle, the close goes first
  b.host(kClose, f);
  b.arrive(f, 5, 1, 0);
  b.drain();
  // open and an arrival in one cycle, the arrival sees the new expected number
  b.host(kOpen, f, 41, 1, 900);
  b.arrive(f, 900, 2, 0);
  b.drain();
  // a read ahead of the arrival that fills the gap, a touch behind it
  b.arrive(f, 902, 3, 0);
  b.run(1);
  b.host(kRead, f);
  b.arrive(f, 901, 4, 0);
  b.drain();
  b.host(kTouch, f);
  b.drain();
  b.check(b.responses.size() >= 2, "two responses");
  if (b.responses.size() >= 2) {
    auto& read = b.responses[b.responses.size() - 2];
    auto& touch = b.responses.back();
    b.check(read.expected == 901 && read.bitmap == 1 && read.parked == 1, "read before the arrival");
    b.check(touch.expected == 903 && touch.bitmap == 0 && touch.parked == 0, "touch after the release");
  }
  // a close racing the arrival that empties the flow is refused
  b.arrive(f, 904, 5, 0);
  b.run(1);
  b.host(kClose, f);
  b.arrive(f, 903, 6, 0);
  b.drain();
  b.check(b.responses.back().status == kRefused, "close with a completion parked refused");
  b.host(kOpen, f, 1, 1, 0);
  b.drain();
  b.check(b.responses.back().status == kRefused, "open on an open flow refused");
  b.host(kClose, f);
  b.arrive(f, 905, 7, 0);
  b.drain();
  b.check(b.responses.back().status == kOk, "close accepted");
  b.host(kClose, f);
  b.drain();
  b.check(b.responses.back().status == kNotOpen, "close on a closed flow");
  b.expect_sequence(f, {{5, kCloseMarker}, {900, 2}, {901, 4}, {902, 3}, {903, 6}, {904, 5},
                        {905, kCloseMarker}});
  auto ev = b.events_of(f);
  b.check(ev.size() == 7 && ev[0].queue == 40 && ev[1].queue == 41 && ev[0].data == 0 && ev[6].data == 0,
          "queues and marker data");
}

void test_reset(Bench& b) {
  const unsigned f = 1234;
  b.open(f, 8, 1, 0);
  b.open(f + 1, 9, 1, 0);
  b.drain();
  for (unsigned s = 0; s < 400; s++) {
    b.arrive(f, s ^ 1, 1, s);
    b.arrive(f + 1, s, 1, s);
  }
  b.run(150);
  b.reset_pin = true;
  b.run(2);
  b.reset_pin = false;
  b.offer_arrivals.clear();
  b.offer_host.clear();
  b.arrive(f, 7, 1, 0);
  b.host(kRead, f);
  uint64_t start = b.cycle;
  unsigned refused = 0;
  while (!b.offer_arrivals.empty() && b.cycle - start < kClearCycles + 100) {
    if (b.top->arr_ready || b.top->host_ready) break;
    b.step();
    refused++;
  }
  // the host read has priority, so the arrival goes one cycle later
  b.run(4);
  printf("    after reset: refused for %u cycles\n", refused);
  b.check(refused >= kClearCycles, "arrival refused while clearing");
  b.check(b.offer_arrivals.empty() && b.offer_host.empty(), "arrival and read accepted after clearing");
  b.drain();
  b.check(b.responses.size() >= 1 && b.responses.back().state == 0, "table cleared");
  b.seen.clear();
  b.seen_first.clear();
  b.seen_buffered.clear();
  b.seen_cycle.clear();
  b.open(f, 8, 1, 0);
  b.drain();
  for (unsigned s = 0; s < 50; s++) b.arrive(f, s ^ 1, 1, s);
  b.drain();
  auto ev = b.events_of(f);
  bool ok = ev.size() == 50;
  for (unsigned i = 0; ok && i < 50; i++) ok = ev[i].seq == i;
  b.check(ok, "traffic after reset");
}

void test_random(Bench& b) {
  std::mt19937 rng(12345);
  const unsigned nflows = 24;
  std::vector<unsigned> flows, next(nflows, 0);
  for (unsigned i = 0; i < nflows; i++) {
    flows.push_back((i * 331 + 7) % kFlows);
    b.open(flows[i], i, 1u << (i % 5), 0);
  }
  b.drain();
  b.ready = [&rng](uint64_t) { return (rng() % 8) != 0; };
  b.busy = [](uint64_t c) { return c % 97 < 30; };
  b.gap_timeout = 20;
  // each flow gets a shuffled window of 48 numbers at a time, with some duplicates
  for (unsigned round = 0; round < 25; round++) {
    for (unsigned i = 0; i < nflows; i++) {
      std::vector<unsigned> w;
      for (unsigned k = 0; k < 48; k++) w.push_back(next[i] + k);
      std::shuffle(w.begin(), w.end(), rng);
      for (unsigned k = 0; k < 48; k++) {
        b.arrive(flows[i], w[k], rng() & 0x7f, rng() & 0xffff);
        if (rng() % 40 == 0) b.arrive(flows[i], w[rng() % 48], 0x11, 0);
      }
      next[i] += 48;
    }
    if (round % 5 == 2) b.host(kRead, flows[round % nflows]);
    if (round == 12) b.engine_down = 0x02;
    if (round == 18) b.engine_down = 0;
    b.now_tick++;
    b.run(300);
  }
  b.drain(100000);
  for (unsigned i = 0; i < nflows; i++) {
    unsigned expect = 0;
    bool ok = true;
    for (auto& e : b.events_of(flows[i])) {
      if (e.code >= 0xF0) continue;
      ok = ok && e.seq == expect;
      expect++;
    }
    b.check(ok && expect == next[i], "random flow " + std::to_string(i) + " complete and in order");
  }
  b.ready = [](uint64_t) { return true; };
  b.busy = [](uint64_t) { return false; };
  b.gap_timeout = 31;
}

void test_advance_classes(Bench& b) {
  printf("    %u class mismatches over every distance and advance\n", unsigned(b.top->class_mismatches));
  b.check(b.top->class_mismatches == 0, "classes from the advance equal the classes of the moved distance");
}

void test_outbound_busy(Bench& b) {
  std::vector<unsigned> waiting;
  for (unsigned i = 0; i < 20; i++) waiting.push_back(53 * i + 400);
  const unsigned hot = 7000, chained = 7100;
  for (unsigned fl : waiting) b.open(fl, 3, 0x04, 0);
  b.open(hot, 4, 0x01, 0);
  b.open(chained, 5, 0x01, 0);
  b.drain();
  for (unsigned fl : waiting) b.arrive(fl, 3, 1, 0);
  b.arrive(chained, 10, 1, 0);
  b.drain();

  // engine down and a timed-out gap while busy, in-order traffic still every cycle
  bool hold = true;
  b.busy = [&hold](uint64_t) { return hold; };
  b.gap_timeout = 2;
  b.engine_down = 0x04;
  b.now_tick += 3;
  b.arrival_accept_cycles.clear();
  b.s4_log.clear();
  for (unsigned s = 0; s < 400; s++) b.arrive(hot, s, 1, s);
  b.run(900);
  auto& c = b.arrival_accept_cycles;
  b.check(c.size() == 400 && c.back() - c.front() == 399, "arrivals every cycle while busy");
  unsigned background = 0;
  for (auto& [cyc, kind] : b.s4_log) background += kind == kSweep || kind == kScan || kind == kSkip;
  b.check(background == 0, "no sweep, scan or skip while busy");
  for (unsigned fl : waiting) b.check(b.events_of(fl).empty(), "no engine down event while busy");

  // released, the sweeps go first and then the timed-out gaps
  hold = false;
  b.run(2000);
  b.drain();
  for (unsigned fl : waiting)
    b.expect_sequence(fl, {{0, kEngineDown}, {0, kGapTimeout}, {1, kGapTimeout}, {2, kGapTimeout}, {3, 1}});
  std::vector<std::pair<unsigned, unsigned>> want;
  for (unsigned s = 0; s < 10; s++) want.push_back({s, kGapTimeout});
  want.push_back({10, 1});
  b.expect_sequence(chained, want);

  // busy toggling in the middle of a skip chain
  b.arrive(chained, 60, 2, 0);
  b.drain();
  b.busy = [](uint64_t cyc) { return cyc % 11 < 6; };
  b.now_tick += 3;
  b.run(3000);
  b.drain();
  auto ev = b.events_of(chained);
  b.check(ev.size() == 61 && ev.back().seq == 60 && ev.back().code == 2, "chain finished");
  b.busy = [](uint64_t) { return false; };
  b.engine_down = 0;
  b.gap_timeout = 31;
  b.run(20);
}

// background_hold holds only background work, and second_hold holds the second class: a run
// waits while other flows' in-order events and an error event keep leaving,
// and the run's own flow sends its next arrival, a late arrival and a duplicate behind the run.
// The flow is first class again once the run has left.
void test_second_hold(Bench& b) {
  const unsigned loose = 2050, held = 2100, watch = 2400;
  std::vector<unsigned> other;
  for (unsigned i = 0; i < 8; i++) other.push_back(2200 + 13 * i);
  b.open(loose, 19, 1, 100);
  b.open(held, 20, 1, 100);
  for (unsigned i = 0; i < 8; i++) b.open(other[i], 21 + i, 1, 0);
  b.open(watch, 30, 1, 0);
  b.drain();
  for (unsigned s = 101; s <= 110; s++) {
    b.arrive(loose, s, 2, s);
    b.arrive(held, s, 2, s);
  }
  b.arrive(held, 200, 3, 200);
  b.arrive(watch, 5, 1, 0);
  b.drain();

  unsigned second_before = b.second_events;
  b.busy = [](uint64_t) { return true; };
  b.arrive(loose, 100, 1, 0);
  b.drain();
  b.check(b.complete(loose, 100, 11) && b.second_events == second_before + 10,
          "a run leaves while background_hold is high");
  b.busy = [](uint64_t) { return false; };

  bool hold = true;
  b.busy = [&hold](uint64_t) { return hold; };
  b.second = [&hold](uint64_t) { return hold; };
  second_before = b.second_events;
  b.arrive(held, 100, 1, 0);
  for (unsigned n = 0; n < 250; n++) {
    for (unsigned x : other) b.arrive(x, n, 1, n);
    if (n == 100) b.arrive(held, 111, 4, 0);
    if (n == 150) b.arrive(held, 50, 5, 0);
    if (n == 200) b.arrive(held, 200, 6, 0);
    if (n == 220) b.arrive(watch, 5, 7, 0);
  }
  b.run(3000);
  b.check(b.offer_arrivals.empty(), "every arrival accepted while the run waits");
  b.check(b.second_events == second_before, "no second-class event while second_hold is high");
  for (unsigned x : other) b.check(b.complete(x, 0, 250), "flow " + std::to_string(x) + " sent while the run waits");
  b.expect_sequence(held, {{100, 1}});
  b.expect_sequence(watch, {{5, kDuplicate}});
  printf("    held for %u cycles: %u first-class events, run of 10 and 3 events waiting\n", 3000u,
         b.first_events);

  hold = false;
  b.drain();
  std::vector<std::pair<unsigned, unsigned>> want{{100, 1}};
  for (unsigned s = 101; s <= 110; s++) want.push_back({s, 2});
  want.push_back({111, 4});
  want.push_back({50, kLate});
  want.push_back({200, kDuplicate});
  b.expect_sequence(held, want);
  auto cls = b.classes_of(held);
  bool ok = cls.size() == 14 && cls[0];
  for (size_t i = 1; ok && i < cls.size(); i++) ok = !cls[i];
  b.check(ok, "the in-order event first class, its run and the flow's later events second class");

  // the run has left, so the flow is first class again though it still waits on 200
  b.arrive(held, 112, 8, 0);
  b.drain();
  cls = b.classes_of(held);
  b.check(cls.size() == 15 && cls.back(), "the flow first class again after its run left");
  b.busy = [](uint64_t) { return false; };
  b.second = [](uint64_t) { return false; };
  b.run(20);
}

// second_hold high and background_hold low: a pending flow's events fill the entry FIFO past
// half and then leave on the half-full rule, so its arrivals never wait on a full FIFO. With
// the arrivals in flight the entries reach the reserve, so some arrivals go through the store.
// Those do not count in the entry FIFO level, and a few of them wait behind the last 16 entries
// until second_hold falls.
void test_half_full(Bench& b) {
  const unsigned fl = 2600;
  b.open(fl, 22, 1, 0);
  b.drain();
  b.arrive(fl, 1, 2, 1);
  b.drain();
  b.second = [](uint64_t) { return true; };
  b.arrive(fl, 0, 1, 0);
  for (unsigned s = 2; s < 202; s++) b.arrive(fl, s, 1, s);
  b.max_order = 0;
  b.run(1000);
  // the flag passes a register, so the FIFO may pass 16 by a few entries
  b.check(b.offer_arrivals.empty(), "every arrival accepted while second_hold is high");
  b.check(b.max_order <= 22, "entry FIFO held near half full, at most " + std::to_string(b.max_order));
  size_t sent = b.events_of(fl).size();
  printf("    %zu of 202 events sent while second_hold is high, entry FIFO at most %u and %u at the end, %u stored\n",
         sent, b.max_order, unsigned(b.top->order_count), b.model.stored);
  b.check(b.top->order_count <= 16 && sent >= 202 - 32, "the flow's events sent on the half-full rule");
  b.second = [](uint64_t) { return false; };
  b.drain();
  b.check(b.complete(fl, 0, 202), "the flow complete and in order");
}

// As half_full, with half_hold high as well: nothing of the second class leaves, the entry FIFO
// fills up to the reserve and the later arrivals go through the store. Once half_hold falls the
// entries leave on the half-full rule down to 16, and the rest waits for second_hold.
void test_half_hold(Bench& b) {
  const unsigned fl = 2650;
  b.open(fl, 23, 1, 0);
  b.drain();
  b.arrive(fl, 1, 2, 1);
  b.drain();
  bool hold = true;
  b.second = [](uint64_t) { return true; };
  b.half = [&hold](uint64_t) { return hold; };
  b.arrive(fl, 0, 1, 0);
  for (unsigned s = 2; s < 202; s++) b.arrive(fl, s, 1, s);
  b.run(1000);
  size_t sent = b.events_of(fl).size();
  printf("    half_hold high: %zu of 202 events sent, entry FIFO %u, %u stored, %zu arrivals waiting\n", sent,
         unsigned(b.top->order_count), b.model.stored, b.offer_arrivals.size());
  b.check(sent == 1 && b.offer_arrivals.empty(), "only the first-class 0 out, every arrival accepted");
  b.check(b.top->order_count <= 24 + 4 && b.model.stored > 0, "the entry FIFO at the reserve, the later arrivals stored");

  hold = false;
  unsigned entries = b.top->order_count;
  b.run(1000);
  sent = b.events_of(fl).size();
  printf("    half_hold low: %zu of 202 events sent, entry FIFO %u\n", sent, unsigned(b.top->order_count));
  b.check(b.top->order_count <= 16 && sent > 1 + entries - 16, "the entries sent on the half-full rule once half_hold falls");
  b.second = [](uint64_t) { return false; };
  b.half = [&b](uint64_t c) { return b.busy(c); };
  b.drain();
  b.check(b.complete(fl, 0, 202), "the flow complete and in order");
}

// Every flow's own order across the two classes, with second_hold toggling in blocks of
// random length and background_hold on a pattern of its own.
void test_random_classes(Bench& b) {
  std::mt19937 rng(777);
  const unsigned nflows = 32;
  std::vector<unsigned> flows, next(nflows, 0);
  for (unsigned i = 0; i < nflows; i++) {
    flows.push_back((i * 257 + 91) % kFlows);
    b.open(flows[i], i, 1u << (i % 5), 0);
  }
  b.drain();
  std::vector<bool> pattern;
  while (pattern.size() < 400000) {
    bool level = rng() % 2;
    unsigned length = 1 + rng() % 60;
    for (unsigned k = 0; k < length; k++) pattern.push_back(level);
  }
  b.second = [&pattern](uint64_t c) { return bool(pattern[c % pattern.size()]); };
  b.busy = [](uint64_t c) { return c % 211 < 50; };
  b.ready = [&rng](uint64_t) { return (rng() % 6) != 0; };
  b.gap_timeout = 20;
  unsigned first_before = b.first_events, second_before = b.second_events;
  for (unsigned round = 0; round < 20; round++) {
    for (unsigned i = 0; i < nflows; i++) {
      std::vector<unsigned> w;
      for (unsigned k = 0; k < 40; k++) w.push_back(next[i] + k);
      std::shuffle(w.begin(), w.end(), rng);
      for (unsigned k = 0; k < 40; k++) {
        b.arrive(flows[i], w[k], rng() & 0x7f, rng() & 0xffff);
        if (rng() % 50 == 0) b.arrive(flows[i], w[rng() % 40], 0x12, 0);
      }
      next[i] += 40;
    }
    if (round == 8) b.engine_down = 0x08;
    if (round == 14) b.engine_down = 0;
    b.now_tick++;
    b.run(400);
  }
  b.drain(200000);
  for (unsigned i = 0; i < nflows; i++)
    b.check(b.complete(flows[i], 0, next[i]), "flow " + std::to_string(i) + " complete and in order");
  printf("    %u first-class and %u second-class events, %u buffered, at most %u flows pending, %u ANY ways made\n",
         b.first_events - first_before, b.second_events - second_before, b.model.buffered, b.model.max_pending,
         b.model.any_made);
  b.check(b.first_events > first_before && b.second_events > second_before, "both classes used");
  b.ready = [](uint64_t) { return true; };
  b.busy = [](uint64_t) { return false; };
  b.second = [](uint64_t) { return false; };
  b.gap_timeout = 31;
}

// More than 1,000 flows become pending at once while both holds keep the second class back.
// The table takes 1,024 flows that fill every set without a slot, so S0 issues an operation
// every cycle while arrivals wait. 176 more then turn ways into ANY, which puts the in-order
// events of eight other flows of those sets in the second class, and every flow still keeps its
// order.
void test_many_pending(Bench& b) {
  std::vector<unsigned> fl, extra, behind;
  for (unsigned i = 0; i < 1024; i++) fl.push_back(3072 + i);
  for (unsigned i = 0; i < 176; i++) extra.push_back(4096 + i);
  for (unsigned i = 0; i < 8; i++) behind.push_back(4608 + i);
  for (unsigned x : fl) b.open(x, x & 0x3ff, 1, 0);
  for (unsigned x : extra) b.open(x, x & 0x3ff, 1, 0);
  for (unsigned x : behind) b.open(x, x & 0x3ff, 1, 0);
  b.drain();
  for (unsigned x : fl) b.arrive(x, 1, 2, 1);
  for (unsigned x : extra) b.arrive(x, 1, 2, 1);
  b.drain();

  bool hold = true;
  b.busy = [&hold](uint64_t) { return hold; };
  b.second = [&hold](uint64_t) { return hold; };
  b.issue_cycles.clear();
  b.arrival_accept_cycles.clear();
  unsigned any_before = b.model.any_made;
  for (unsigned x : fl) b.arrive(x, 0, 1, 0);
  b.run(1300);
  auto& c = b.arrival_accept_cycles;
  unsigned gaps = 0;
  for (size_t i = 1; i < b.issue_cycles.size(); i++)
    if (b.issue_cycles[i] <= c.back() && b.issue_cycles[i] != b.issue_cycles[i - 1] + 1) gaps++;
  unsigned pending = b.model.pending_flows();
  printf("    second class held: %u flows pending, %zu arrivals accepted in %llu cycles, S0 idle %u cycles, "
         "%u ANY ways made\n", pending, c.size(), (unsigned long long)(c.back() - c.front() + 1), gaps,
         b.model.any_made - any_before);
  b.check(c.size() == fl.size() && b.offer_arrivals.empty(), "every arrival accepted");
  b.check(pending == fl.size(), "every flow pending at once");
  b.check(gaps == 0, "one operation every cycle while arrivals wait");
  b.check(b.model.any_made == any_before, "no ANY while every set holds two flows");

  // the flows' next events go second class behind their runs, then more flows than ways
  unsigned stored_before = b.model.stored;
  for (unsigned i = 0; i < 20; i++) b.arrive(fl[i * 50], 2, 3, 2);
  for (unsigned x : extra) b.arrive(x, 0, 1, 0);
  for (unsigned x : behind) b.arrive(x, 0, 1, 0);
  b.run(400);
  printf("    %zu more: %u flows pending, %u ANY ways made, entry FIFO %u, %u stored, %zu arrivals waiting\n",
         extra.size(), b.model.pending_flows(), b.model.any_made - any_before, unsigned(b.top->order_count),
         b.model.stored - stored_before, b.offer_arrivals.size());
  b.check(b.model.any_made == any_before + extra.size(), "every further flow turned a way into ANY");
  unsigned stored = b.model.stored - stored_before;
  b.check(b.offer_arrivals.empty() && stored > 0 && b.top->order_count + stored == 28,
          "next events and events behind ANY in the entry FIFO up to the reserve, the rest stored");
  hold = false;
  b.drain();
  for (unsigned i = 0; i < fl.size(); i++)
    b.check(b.complete(fl[i], 0, i % 50 == 0 && i / 50 < 20 ? 3 : 2), "flow " + std::to_string(fl[i]) + " complete");
  for (unsigned x : extra) b.check(b.complete(x, 0, 2), "flow " + std::to_string(x) + " complete");
  for (unsigned x : behind)
    b.check(b.complete(x, 0, 1) && !b.classes_of(x).back(), "in-order event of flow " + std::to_string(x) + " behind ANY");
  for (unsigned i = 0; i < 20; i++) {
    auto cls = b.classes_of(fl[i * 50]);
    b.check(cls.size() == 3 && cls[0] && !cls[1] && !cls[2], "in-order event first, run and next event second");
  }

  // every position has been passed, so all of them are first class again
  for (unsigned i = 0; i < 100; i++) b.arrive(fl[i], 2 + (i % 50 == 0), 4, 0);
  for (unsigned x : extra) b.arrive(x, 2, 4, 0);
  for (unsigned x : behind) b.arrive(x, 1, 4, 0);
  b.drain();
  for (unsigned i = 0; i < 100; i++) b.check(b.classes_of(fl[i]).back(), "first class after the positions passed");
  for (unsigned x : extra) b.check(b.classes_of(x).back(), "first class after the positions passed");
  for (unsigned x : behind) b.check(b.classes_of(x).back(), "first class after the positions passed");
  b.busy = [](uint64_t) { return false; };
  b.second = [](uint64_t) { return false; };
}

// Three flows of one set pending at once turn a way into ANY. A fourth flow of the set with
// nothing out is then second class too, every flow keeps its order, and once the ANY position
// has been passed the set's flows are first class again.
void test_any_set(Bench& b) {
  std::vector<unsigned> fl{5000};
  for (unsigned f = 5001; f < kFlows && fl.size() < 4; f++)
    if (pending_set(f) == pending_set(fl[0])) fl.push_back(f);
  b.check(fl.size() == 4, "four flows of one set");
  const unsigned a = fl[0], bb = fl[1], c = fl[2], d = fl[3];
  for (unsigned x : fl) b.open(x, 7, 1, 0);
  b.drain();
  for (unsigned x : {a, bb, c}) b.arrive(x, 1, 2, 1);
  b.drain();

  bool hold = true;
  b.busy = [&hold](uint64_t) { return hold; };
  b.second = [&hold](uint64_t) { return hold; };
  unsigned any_before = unsigned(b.top->any_made);
  b.arrive(a, 0, 1, 0);
  b.arrive(bb, 0, 1, 0);
  b.arrive(c, 0, 1, 0);
  b.run(40);
  b.check(unsigned(b.top->any_made) == any_before + 1, "the third flow turned a way into ANY");
  b.arrive(d, 0, 1, 0);
  for (unsigned x : {a, bb, c}) b.arrive(x, 2, 3, 2);
  b.run(40);
  b.check(b.classes_of(d).empty(), "the fourth flow held behind ANY");
  hold = false;
  b.drain();
  for (unsigned x : {a, bb, c}) {
    b.expect_sequence(x, {{0, 1}, {1, 2}, {2, 3}});
    auto cls = b.classes_of(x);
    b.check(cls.size() == 3 && cls[0] && !cls[1] && !cls[2], "flow " + std::to_string(x) + " classes");
  }
  b.expect_sequence(d, {{0, 1}});
  b.check(!b.classes_of(d).back(), "the fourth flow second class through ANY");

  // the ANY position has been passed
  b.arrive(d, 1, 4, 0);
  b.arrive(a, 3, 4, 0);
  b.drain();
  b.check(b.classes_of(d).back() && b.classes_of(a).back(), "first class once ANY has been passed");
  printf("    ANY ways made: %u, model %u\n", unsigned(b.top->any_made), b.model.any_made);
  b.check(unsigned(b.top->any_made) == b.model.any_made, "ANY count equals the model's");
  b.busy = [](uint64_t) { return false; };
  b.second = [](uint64_t) { return false; };
}

// Empty cycles clear the ways that are no longer live, and after 65,536 busy cycles S0 leaves
// one cycle empty for that.
// Sweeps with background_hold low run on their credits alone: six at a time, each held from
// issue until 13 cycles after its S5, 19 cycles in all.
void test_background_ahead(Bench& b) {
  std::vector<unsigned> flows;
  for (unsigned i = 0; i < 150; i++) flows.push_back(53 * i + 17);
  for (unsigned i = 0; i < 150; i++) b.open(flows[i], i % 16, 0x04, 0);
  b.drain();
  for (unsigned fl : flows) b.arrive(fl, 2, 1, 0);
  b.drain();
  b.s4_log.clear();
  b.max_background_ahead = 0;
  b.engine_down = 0x04;
  b.run(2000);
  b.drain();
  std::vector<uint64_t> sweeps;
  for (auto& [cyc, kind] : b.s4_log)
    if (kind == kSweep) sweeps.push_back(cyc);
  b.check(sweeps.size() == 150, "one sweep for each waiting flow");
  b.check(b.max_background_ahead == kBackgroundAhead, "every credit in use");
  if (!sweeps.empty()) {
    uint64_t span = sweeps.back() - sweeps.front();
    printf("    150 sweeps in %llu cycles, at most %u background operations ahead of the hold\n",
           (unsigned long long)span, b.max_background_ahead);
    b.check(span <= 150 / kBackgroundAhead * 19 + 19, "six sweeps in every 19 cycles");
  }
  for (unsigned fl : flows) b.expect_sequence(fl, {{0, kEngineDown}});
  b.engine_down = 0;
  b.run(20);
}

// The pause count takes a run from its parks until its last completion has left the slice,
// through a full release data FIFO, and an engine-down event behind the run raises
// down_second until it leaves.
void test_held_count(Bench& b) {
  const unsigned f = 3100, g = 3203;
  b.open(f, 31, 0x02, 0);
  b.open(g, 32, 0x02, 0);
  b.drain();
  for (unsigned s = 1; s <= 100; s++) b.arrive(f, s, 2, s);
  b.arrive(f, 150, 2, 150);
  b.arrive(g, 5, 2, 5);
  b.drain();
  printf("    parked: held_count %u, parked_count %u\n", unsigned(b.top->held_count), unsigned(b.top->parked_count));
  b.check(b.top->held_count == 102 && b.top->parked_count == 102, "held_count rises with the parks");

  // the gap fills while the second class is held
  bool hold = true;
  b.second = [&hold](uint64_t) { return hold; };
  b.arrive(f, 0, 1, 0);
  b.run(300);
  unsigned store_held = b.top->parked_count;
  printf("    run held: held_count %u, parked_count %u, release data %u\n", unsigned(b.top->held_count),
         store_held, unsigned(b.top->data_count));
  b.check(b.top->held_count == 102, "held_count keeps the run while it waits");
  b.check(b.top->data_count == kDataDepth && store_held == 102 - kDataDepth, "the run released up to a full release data FIFO");
  b.check(!b.top->down_second, "down_second low with no engine down");

  // f waits on 150 behind its own run, g waits first class
  b.engine_down = 0x02;
  b.run(800);
  b.engine_down = 0;
  printf("    engine down: held_count %u, down_second %u\n", unsigned(b.top->held_count), unsigned(b.top->down_second));
  b.check(b.top->held_count == 102, "held_count unchanged by the error events");
  b.check(b.top->down_second, "down_second high while f's engine-down event waits behind its run");
  b.expect_sequence(g, {{0, kEngineDown}});

  // a scheduler that refuses the slice for 32 cycles in a row may be waiting for replays
  b.ready = [](uint64_t) { return false; };
  hold = false;
  b.run(40);
  b.check(!b.top->down_second, "down_second dropped while the output is refused");
  b.ready = [](uint64_t) { return true; };
  b.run(3);
  b.check(b.top->down_second, "down_second back once the output runs");
  b.drain();
  printf("    run out: held_count %u, down_second %u\n", unsigned(b.top->held_count), unsigned(b.top->down_second));
  b.check(b.top->held_count == 2 && !b.top->down_second, "held_count falls as the run leaves");
  // the run stalls on the full release data FIFO, so the event carries the number it reached
  auto ev = b.events_of(f);
  size_t down_at = ev.size();
  for (size_t i = 0; i < ev.size(); i++)
    if (ev[i].code == kEngineDown) down_at = i;
  b.check(b.complete(f, 0, 101) && ev.size() == 102 && down_at < ev.size() &&
          ev[down_at].seq == down_at && !b.classes_of(f)[down_at], "the engine-down event second class in its flow's order");

  for (unsigned s = 101; s < 150; s++) b.arrive(f, s, 3, s);
  for (unsigned s = 0; s < 5; s++) b.arrive(g, s, 3, s);
  b.drain();
  b.check(b.top->held_count == 0 && b.complete(f, 0, 151) && b.complete(g, 0, 6), "held_count back to zero");

  // a close decided behind a stalled output is counted at its response
  const unsigned markers = b.markers_decided;
  b.ready = [](uint64_t) { return false; };
  b.host(kClose, g);
  b.run(100);
  size_t seen = b.seen.size();
  b.check(b.markers_decided == markers + 1, "marker counted while the output is stalled");
  b.ready = [](uint64_t) { return true; };
  b.drain();
  b.check(b.seen.size() == seen + 1 && b.seen.back().code == kCloseMarker, "the marker leaves once the output runs");
  b.second = [](uint64_t) { return false; };
}

void test_tidy(Bench& b) {
  std::vector<unsigned> fl;
  for (unsigned i = 0; i < 600; i++) fl.push_back(6000 + i);
  for (unsigned x : fl) b.open(x, 9, 1, 0);
  b.drain();
  for (unsigned x : fl) b.arrive(x, 1, 2, 1);
  for (unsigned x : fl) b.arrive(x, 0, 1, 0);
  b.drain();
  auto [valid, live] = b.table_ways();
  b.run(1100);
  auto [valid_after, live_after] = b.table_ways();
  printf("    ways holding a flow: %u after draining, %u after 1,100 empty cycles\n", valid, valid_after);
  b.check(valid > 100 && live == 0, "stale ways left after draining");
  b.check(valid_after == 0, "every stale way cleared");

  // one flow, a third early, offered every cycle for more than 65,536 cycles
  const unsigned f = 4321, n = 54000;
  b.open(f, 77, 3, 0);
  b.drain();
  b.issue_cycles.clear();
  b.arrival_accept_cycles.clear();
  b.tidy_cycles.clear();
  for (unsigned g = 0; g < n / 3; g++) {
    b.arrive(f, 3 * g, 1, g);
    b.arrive(f, 3 * g + 2, 2, g);
    b.arrive(f, 3 * g + 1, 3, g);
  }
  b.drain(100000);
  b.check(b.complete(f, 0, n), "hot flow emitted in order");
  auto& c = b.arrival_accept_cycles;
  std::vector<uint64_t> gaps;
  for (size_t i = 1; i < b.issue_cycles.size(); i++)
    if (b.issue_cycles[i] <= c.back() && b.issue_cycles[i] != b.issue_cycles[i - 1] + 1)
      for (uint64_t g = b.issue_cycles[i - 1] + 1; g < b.issue_cycles[i]; g++) gaps.push_back(g);
  std::vector<uint64_t> due;
  for (uint64_t t : b.tidy_cycles)
    if (t <= c.back()) due.push_back(t);
  printf("    %zu arrivals in %llu cycles, S0 left %zu cycles empty, tidy_due in %zu\n", c.size(),
         (unsigned long long)(c.back() - c.front() + 1), gaps.size(), due.size());
  b.check(c.back() - c.front() > kTidyLimit + 100, "more than 65,536 busy cycles");
  b.check(due.size() == 1 && gaps == due, "exactly one empty cycle, the one with tidy_due");
  b.check(!due.empty() && due[0] - b.issue_cycles.front() <= kTidyLimit + 2, "the empty cycle within 65,536 busy cycles");
}


// Flow f parks the given numbers and a filler flow parks 1 to 30. With second_hold high, f's 0
// goes first class, f's run, the filler's run of 30 and then a late copy of f's 0 second class.
void fill_behind_filler(Bench& b, bool& hold, unsigned f, unsigned filler, const std::vector<unsigned>& parks) {
  b.open(f, 5, 1, 0);
  b.open(filler, 6, 1, 0);
  b.drain();
  for (unsigned s : parks) b.arrive(f, s, 2, s);
  for (unsigned s = 1; s <= 30; s++) b.arrive(filler, s, 2, s);
  b.drain();
  hold = true;
  b.second = [&hold](uint64_t) { return hold; };
  b.arrive(f, 0, 1, 0);
  b.arrive(filler, 0, 1, 0);
  b.arrive(f, 0, 3, 0x33);
}

// second_hold falls until f's run of 1 has left and rises again, so the filler's run and
// the late copy of f's 0 stay in the second class
void let_first_run_out(Bench& b, bool& hold, unsigned f) {
  hold = false;
  for (unsigned n = 0; n < 200 && b.events_of(f).size() < 2; n++) b.step();
  hold = true;
  b.run(40);
}

// A flow whose only second-class item is a router event is not pending. The event waits in
// the event buffer for the flow's run alone, and leaves ahead of the flow's next in-order
// arrival, which goes first class while the filler's run is still held.
void test_error_not_pending(Bench& b) {
  const unsigned a = 2700, filler = 2702;
  bool hold = true;
  fill_behind_filler(b, hold, a, filler, {1});
  b.run(100);
  b.expect_sequence(a, {{0, 1}});
  b.check(b.top->event_used == 1, "a's late copy in the event buffer");
  let_first_run_out(b, hold, a);
  b.expect_sequence(a, {{0, 1}, {1, 2}, {0, kLate}});
  b.check(b.top->order_count == 0 && b.events_of(filler).size() == 1,
          "the late copy out behind a's run, the filler's run still held");
  b.arrive(a, 2, 4, 2);
  b.run(40);
  b.expect_sequence(a, {{0, 1}, {1, 2}, {0, kLate}, {2, 4}});
  b.check(b.classes_of(a).size() == 4 && b.classes_of(a)[3], "the in-order arrival first class behind the late copy");

  hold = false;
  b.drain();
  auto cls = b.classes_of(a);
  auto buf = b.buffered_of(a);
  b.check(cls.size() == 4 && cls[0] && !cls[1] && buf[2] && cls[3], "classes first, second, buffered, first");
  b.check(b.complete(filler, 0, 31), "filler complete");
  b.second = [](uint64_t) { return false; };
}

// A second-class completion keeps its flow pending, also where an error event of the flow
// waits between it and the arrival. Every later event of the flow then goes second class.
void test_completion_pending(Bench& b) {
  const unsigned d = 2800, filler = 2802;
  bool hold = true;
  fill_behind_filler(b, hold, d, filler, {1, 3});
  b.arrive(d, 2, 4, 2);          // in order behind the late copy, with its own run of 3
  b.run(100);
  b.expect_sequence(d, {{0, 1}});

  // 1 and the late copy behind it leave, 2 and 3 stay held
  let_first_run_out(b, hold, d);
  b.check(b.events_of(d).size() == 3, "d's first run and the late copy out");
  b.arrive(d, 0, 6, 0x66);       // late again, buffered behind 3
  b.arrive(d, 4, 5, 4);
  b.run(40);
  b.check(b.events_of(d).size() == 3, "d's later arrivals held behind its completions");

  hold = false;
  b.drain();
  b.expect_sequence(d, {{0, 1}, {1, 2}, {0, kLate}, {2, 4}, {3, 2}, {0, kLate}, {4, 5}});
  auto cls = b.classes_of(d);
  bool ok = cls.size() == 7 && cls[0];
  for (size_t i = 1; ok && i < cls.size(); i++) ok = !cls[i];
  b.check(ok, "every event after the first second class");
  auto buf = b.buffered_of(d);
  b.check(buf.size() == 7 && buf[2] && buf[5] && !buf[3], "both late copies buffered");
  b.second = [](uint64_t) { return false; };
}

// Error events of every kind, decided while the flow has completions in the second class, leave
// behind those completions, with the output stalling at random.
void test_error_behind_completion(Bench& b) {
  const unsigned e = 2900;
  b.open(e, 9, 0x02, 0);
  b.drain();
  for (unsigned s = 1; s <= 20; s++) b.arrive(e, s, 2, s);
  b.arrive(e, 40, 2, 40);
  b.drain();

  bool hold = true;
  std::mt19937 rng(31);
  b.second = [&hold](uint64_t) { return hold; };
  b.ready = [&rng](uint64_t) { return (rng() % 3) != 0; };
  b.arrive(e, 0, 1, 0);          // 0 first class, 1 to 20 second
  b.arrive(e, 0, 3, 0x30);       // late
  b.arrive(e, 40, 3, 0x31);      // duplicate
  b.run(60);
  b.engine_down = 0x02;          // the sweep finds e waiting on 21
  b.run(400);
  b.engine_down = 0;
  b.expect_sequence(e, {{0, 1}});
  hold = false;
  b.drain();

  std::vector<std::pair<unsigned, unsigned>> want{{0, 1}};
  for (unsigned s = 1; s <= 20; s++) want.push_back({s, 2});
  want.push_back({0, kLate});
  want.push_back({40, kDuplicate});
  want.push_back({21, kEngineDown});
  b.expect_sequence(e, want);
  auto cls = b.classes_of(e);
  bool ok = cls.size() == want.size() && cls[0];
  for (size_t i = 1; ok && i < cls.size(); i++) ok = !cls[i];
  b.check(ok, "the error events second class behind the run");
  for (unsigned s = 21; s < 40; s++) b.arrive(e, s, 4, s);
  b.drain();
  b.check(b.complete(e, 0, 41), "e complete");
  b.ready = [](uint64_t) { return true; };
  b.second = [](uint64_t) { return false; };
}

// Flow r parks 1 to 200 and eight other flows open, then r's 0 starts the run. background_hold
// stays high, because r waits on its far parks and its scans would otherwise take turns of
// their own at S0. The S4 and arrival logs start with r's 0.
std::vector<unsigned> start_long_run(Bench& b, unsigned r, unsigned queue) {
  std::vector<unsigned> others;
  for (unsigned i = 0; i < 8; i++) others.push_back(r + 10 + 3 * i);
  b.open(r, queue, 1, 0);
  for (unsigned x : others) b.open(x, queue + 1, 1, 0);
  b.drain();
  for (unsigned s = 1; s <= 200; s++) b.arrive(r, s, 2, s);
  b.drain();

  b.s4_log.clear();
  b.arrival_accept_cycles.clear();
  b.arrival_offer_cycles.clear();
  b.busy = [](uint64_t) { return true; };
  b.arrive(r, 0, 1, 0);
  return others;
}

// S0 cycles of the releases in the S4 log
std::vector<uint64_t> release_cycles(const Bench& b) {
  std::vector<uint64_t> releases;
  for (auto& [cycle, kind] : b.s4_log)
    if (kind == kRelease) releases.push_back(cycle - 4);
  return releases;
}

// releases that S0 took while accepted arrival k was at the head of the input
unsigned releases_waited(const Bench& b, const std::vector<uint64_t>& releases, size_t k) {
  auto from = std::lower_bound(releases.begin(), releases.end(), b.arrival_offer_cycles[k]);
  auto to = std::lower_bound(releases.begin(), releases.end(), b.arrival_accept_cycles[k]);
  return unsigned(to - from);
}

// A run of 200 releases while in-order arrivals of other flows are offered every cycle. S0
// alternates, so no arrival waits behind more than one release, and the run still drains.
void test_release_turns(Bench& b) {
  const unsigned r = 3300;
  auto others = start_long_run(b, r, 10);
  for (unsigned n = 0; n < 60; n++)
    for (unsigned x : others) b.arrive(x, n, 1, n);
  b.drain();
  b.busy = [](uint64_t) { return false; };

  auto releases = release_cycles(b);
  unsigned longest = 0, waited = 0;
  for (size_t k = 0; k < b.arrival_accept_cycles.size(); k++) {
    unsigned n = releases_waited(b, releases, k);
    longest = std::max(longest, n);
    waited += n > 0;
  }
  auto& c = b.arrival_accept_cycles;
  printf("    %zu releases, %zu arrivals in %llu cycles, %u waited for a release, at most %u releases\n",
         releases.size(), c.size(), (unsigned long long)(c.back() - c.front() + 1), waited, longest);
  b.check(releases.size() == 200, "the whole run released");
  b.check(c.size() == 481 && longest <= 1, "no arrival waits behind more than one release");
  b.check(b.complete(r, 0, 201), "the run's flow complete");
  for (unsigned x : others) b.check(b.complete(x, 0, 60), "flow " + std::to_string(x) + " complete");
}

// A late copy of c's 0 waits in the event buffer while c's own run is held, and leaves once the
// run has left. The host then closes c, which is not pending. The close marker still goes second
// class behind the filler's run, and the flow reopens on another queue once it has left.
void test_close_after_router_event(Bench& b) {
  const unsigned c = 3400, filler = 3402;
  bool hold = true;
  fill_behind_filler(b, hold, c, filler, {1});
  b.run(100);
  let_first_run_out(b, hold, c);
  b.check(b.events_of(c).size() == 3 && b.top->order_count == 0, "c's run and its late copy out");

  b.host(kClose, c);
  b.run(40);
  b.check(!b.responses.empty() && b.responses.back().status == kOk && b.responses.back().state == 0,
          "close accepted with the filler's run held");
  b.check(b.events_of(c).size() == 3 && b.top->order_count == 1, "the marker held behind the filler's run");

  hold = false;
  b.drain();
  b.expect_sequence(c, {{0, 1}, {1, 2}, {0, kLate}, {2, kCloseMarker}});
  auto cls = b.classes_of(c);
  auto buf = b.buffered_of(c);
  b.check(cls.size() == 4 && cls[0] && !cls[1] && buf[2] && !cls[3] && !buf[3], "classes first, second, buffered, second");
  b.check(b.complete(filler, 0, 31), "filler complete");

  b.open(c, 7, 1, 2);
  b.arrive(c, 2, 4, 2);
  b.drain();
  b.check(b.responses.back().status == kOk, "reopen accepted after the marker");
  b.expect_sequence(c, {{0, 1}, {1, 2}, {0, kLate}, {2, kCloseMarker}, {2, 4}});
  auto ev = b.events_of(c);
  cls = b.classes_of(c);
  b.check(ev.size() == 5 && ev[3].queue == 5 && ev[4].queue == 7 && cls[4],
          "the marker on the old queue, the reopened flow first class on the new one");
  b.second = [](uint64_t) { return false; };
}

// A run of 200 releases while the input holds the run's own next completion and behind it
// in-order arrivals of other flows, with two more of the run's own among them. Each own arrival
// lets at most four releases go first, and one more because S0 compares the flows a cycle
// late, so no arrival waits behind more than five releases.
void test_own_flow_release_bound(Bench& b) {
  const unsigned r = 3500;
  auto others = start_long_run(b, r, 12);
  auto released = [&b] { return !release_cycles(b).empty(); };
  for (unsigned n = 0; n < 100 && !released(); n++) b.step();
  b.check(released(), "the run releasing before the next arrivals");

  std::vector<unsigned> flow_order{r};
  b.arrive(r, 201, 1, 201);
  for (unsigned n = 0; n < 60; n++) {
    if (n == 20 || n == 40) {
      b.arrive(r, 201 + n / 20, 1, 201 + n / 20);
      flow_order.push_back(r);
    }
    for (unsigned x : others) {
      b.arrive(x, n, 1, n);
      flow_order.push_back(x);
    }
  }
  b.drain();
  b.busy = [](uint64_t) { return false; };

  auto releases = release_cycles(b);
  auto& c = b.arrival_accept_cycles;
  unsigned longest_own = 0, longest_other = 0;
  bool counted = c.size() == flow_order.size() + 1;
  for (size_t k = 1; counted && k < c.size(); k++) {
    unsigned& longest = flow_order[k - 1] == r ? longest_own : longest_other;
    longest = std::max(longest, releases_waited(b, releases, k));
  }
  printf("    %zu releases, %zu arrivals in %llu cycles, at most %u releases ahead of an own arrival, %u of another\n",
         releases.size(), c.size() - 1, (unsigned long long)(c.back() - c[1] + 1), longest_own, longest_other);
  b.check(counted, "every arrival accepted");
  b.check(releases.size() >= 200, "the whole run released");
  b.check(longest_own <= 5 && longest_other <= 5, "no arrival waits behind more than five releases");
  b.check(b.complete(r, 0, 204), "the run's flow complete");
  for (unsigned x : others) b.check(b.complete(x, 0, 60), "flow " + std::to_string(x) + " complete");
}

// arrivals of first to last on flow f, which park when the flow waits below first
void park_numbers(Bench& b, unsigned f, unsigned first, unsigned last) {
  for (unsigned s = first; s <= last; s++) b.arrive(f, s, 2, s);
}

// second_hold follows hold, which starts high
void hold_second(Bench& b, bool& hold) {
  hold = true;
  b.second = [&hold](uint64_t) { return hold; };
}

// Review R29 at unit size: f's run of 30 and g's run of 200 wait in the second class, and a late
// copy of f's 95 is decided behind both. Once f's run has left, the late copy is due and leaves
// while g's run is still held. f's next in-order arrival then goes first class behind it and
// does not wait for g's run.
void test_r29_event_order(Bench& b) {
  const unsigned f = 3600, g = 3700;
  b.open(f, 14, 1, 100);
  b.open(g, 15, 1, 0);
  b.drain();
  park_numbers(b, f, 101, 130);
  park_numbers(b, g, 1, 200);
  b.drain();

  bool hold;
  hold_second(b, hold);
  b.arrive(f, 100, 1, 100);
  b.arrive(g, 0, 1, 0);
  b.arrive(f, 95, 3, 0x95);
  b.run(100);
  b.check(b.top->event_used == 1, "the late copy in the event buffer");

  hold = false;
  for (unsigned n = 0; n < 1000 && b.events_of(f).size() < 31; n++) b.step();
  hold = true;
  b.run(40);
  std::vector<std::pair<unsigned, unsigned>> want{{100, 1}};
  for (unsigned s = 101; s <= 130; s++) want.push_back({s, 2});
  want.push_back({95, kLate});
  b.expect_sequence(f, want);
  size_t g_out = b.events_of(g).size();
  b.check(g_out <= 2, "g's run held, " + std::to_string(g_out) + " of g's events out");

  b.arrival_accept_cycles.clear();
  b.arrive(f, 131, 4, 131);
  b.run(40);
  want.push_back({131, 4});
  b.expect_sequence(f, want);
  size_t at = b.seen_at(f, 131, 4);
  uint64_t took = at < b.seen.size() && !b.arrival_accept_cycles.empty()
                      ? b.seen_cycle[at] - b.arrival_accept_cycles.front() : 9999;
  printf("    late copy out behind f's run with %zu of g's events out, 131 out %llu cycles after its acceptance\n",
         g_out, (unsigned long long)took);
  b.check(b.classes_of(f).back() && took <= 12, "131 first class and out within 12 cycles");
  b.check(b.events_of(g).size() == g_out, "g's run still held");

  hold = false;
  b.drain();
  b.check(b.complete(g, 0, 201), "g complete");
  auto buf = b.buffered_of(f);
  b.check(buf.size() == 33 && buf[31], "the late copy sent from the event buffer");
  b.second = [](uint64_t) { return false; };
}

// Two router events of f wait for the position of f's last run completion and leave together, in
// the order they were decided, ahead of h's run. h's late copy was decided first and waits for
// h's run, so the buffer's slots leave out of order.
void test_events_due_together(Bench& b) {
  const unsigned f = 3800, h = 3900;
  b.open(f, 16, 1, 0);
  b.open(h, 17, 1, 0);
  b.drain();
  park_numbers(b, f, 1, 10);
  park_numbers(b, f, 20, 20);
  park_numbers(b, h, 1, 5);
  b.drain();

  bool hold;
  hold_second(b, hold);
  b.arrive(f, 0, 1, 0);
  b.arrive(h, 0, 1, 0);
  b.arrive(h, 0, 3, 0x30);
  b.arrive(f, 0, 3, 0x31);
  b.arrive(f, 20, 3, 0x32);
  b.run(100);
  b.check(b.top->event_used == 3, "three events buffered");
  hold = false;
  b.drain();

  std::vector<std::pair<unsigned, unsigned>> want{{0, 1}};
  for (unsigned s = 1; s <= 10; s++) want.push_back({s, 2});
  want.push_back({0, kLate});
  want.push_back({20, kDuplicate});
  b.expect_sequence(f, want);
  b.expect_sequence(h, {{0, 1}, {1, 2}, {2, 2}, {3, 2}, {4, 2}, {5, 2}, {0, kLate}});
  size_t f_late = b.seen_at(f, 0, kLate), f_duplicate = b.seen_at(f, 20, kDuplicate);
  size_t h_first = b.seen_at(h, 1, 2), h_late = b.seen_at(h, 0, kLate);
  b.check(f_late + 1 == f_duplicate && f_duplicate + 1 == h_first, "f's two events together, ahead of h's run");
  b.check(h_late == b.seen_at(h, 5, 2) + 1, "h's late copy right behind h's run");
  auto fb = b.buffered_of(f), hb = b.buffered_of(h);
  b.check(fb.size() == 13 && fb[11] && fb[12] && hb.size() == 7 && hb[6], "all three sent from the event buffer");
  for (unsigned s = 11; s < 20; s++) b.arrive(f, s, 4, s);
  b.drain();
  b.check(b.complete(f, 0, 21), "f complete");
  b.second = [](uint64_t) { return false; };
}

// Two more pending flows than the event buffer has slots each decide a late copy while their
// runs are held. The buffer takes the first ones, and the last two go to the entry FIFO, where
// they hold their flows pending. Once the first flow's run and late copy have left, a slot is
// free, and a second late copy of the first flow that fell back waits there for its first. That
// flow's next in-order arrival goes second class behind them, which is the limit of a full
// buffer.
void test_buffer_full(Bench& b) {
  std::vector<unsigned> fl;
  for (unsigned i = 0; i < kEventSlots + 2; i++) fl.push_back(4000 + 7 * i);
  const unsigned spill = fl[kEventSlots];
  for (unsigned x : fl) b.open(x, 18, 1, 0);
  b.drain();
  for (unsigned x : fl) park_numbers(b, x, 1, 3);
  b.drain();

  bool hold;
  hold_second(b, hold);
  unsigned fallbacks = b.model.fallbacks;
  for (unsigned x : fl) b.arrive(x, 0, 1, 0);
  for (unsigned i = 0; i < fl.size(); i++) b.arrive(fl[i], 0, 3, 0x40 + i);
  b.run(100);
  printf("    %zu late copies: %u buffered, %u in the entry FIFO\n", fl.size(), unsigned(b.top->event_used),
         unsigned(b.top->order_count));
  b.check(b.top->event_used == kEventSlots && b.top->order_count == 2 && b.model.fallbacks == fallbacks + 2,
          "the buffer full of late copies, two in the entry FIFO");

  hold = false;
  for (unsigned n = 0; n < 200 && b.events_of(fl[0]).size() < 4; n++) b.step();
  hold = true;
  b.run(40);
  b.check(b.events_of(fl[0]).size() == 5 && b.buffered_of(fl[0]).back(), "the first flow's late copy out");
  b.check(b.top->event_used == kEventSlots - 1, "its slot free again");
  b.arrive(spill, 0, 3, 0x50);
  b.arrive(spill, 4, 4, 4);
  b.run(40);
  b.check(b.top->event_used == kEventSlots && b.top->order_count == 3, "the second late copy buffered, 4 in the entry FIFO");

  hold = false;
  b.drain();
  b.expect_sequence(spill, {{0, 1}, {1, 2}, {2, 2}, {3, 2}, {0, kLate}, {0, kLate}, {4, 4}});
  auto cls = b.classes_of(spill), buf = b.buffered_of(spill);
  auto ev = b.events_of(spill);
  b.check(ev.size() == 7 && ev[4].data == 0x40 + kEventSlots && ev[5].data == 0x50, "the late copies in the order decided");
  b.check(cls.size() == 7 && cls[0] && !cls[4] && !buf[4] && buf[5] && !cls[6] && !buf[6],
          "the first late copy in the entry FIFO, the second buffered, 4 second class");
  for (unsigned x : fl) b.check(b.complete(x, 0, x == spill ? 5 : 4), "flow " + std::to_string(x) + " complete");
  b.second = [](uint64_t) { return false; };
}

// The oldest slot waits behind h's long run while x, y and z decide late copies behind short
// runs that leave first. Their slots come free while h's stays taken, and late copies of a and
// b, pending behind h's run, must still find slots. Once h's event has left, a's second late
// copy takes h's slot, below a's first, and the two leave in the order they were decided.
void test_oldest_slot_waits(Bench& b) {
  const unsigned h = 4100, x = 4110, y = 4120, z = 4130, a = 4140, c = 4150;
  const std::vector<unsigned> flows{x, y, z, h, a, c};
  for (unsigned i = 0; i < flows.size(); i++) b.open(flows[i], 20 + i, 1, 0);
  b.drain();
  for (unsigned f : flows) park_numbers(b, f, 1, f == h ? 30 : f == a || f == c ? 12 : 3);
  b.drain();

  bool hold;
  hold_second(b, hold);
  for (unsigned f : flows) b.arrive(f, 0, 1, 0);
  b.arrive(h, 0, 3, 0x10);
  b.arrive(x, 0, 3, 0x11);
  b.arrive(y, 0, 3, 0x12);
  b.arrive(z, 0, 3, 0x13);
  b.run(100);
  b.check(b.top->event_used == kEventSlots, "h, x, y and z buffered");

  hold = false;
  for (unsigned n = 0; n < 1000 && b.events_of(z).size() < 5; n++) b.step();
  hold = true;
  b.run(40);
  b.check(b.events_of(z).size() == 5 && b.events_of(h).size() < 32, "x, y and z out, h's run still held");
  b.check(b.top->event_used == 1, "h's slot alone taken");

  unsigned fallbacks = b.model.fallbacks;
  unsigned entries = b.top->order_count;
  b.arrive(a, 0, 3, 0x14);
  b.arrive(c, 0, 3, 0x15);
  b.run(40);
  printf("    h waits with %u of its events out, a and c decided: %u buffered, %u in the entry FIFO\n",
         unsigned(b.events_of(h).size()), unsigned(b.top->event_used), unsigned(b.top->order_count));
  b.check(b.top->event_used == 3 && b.model.fallbacks == fallbacks && b.top->order_count == entries,
          "a's and c's late copies buffered beside h's");

  hold = false;
  for (unsigned n = 0; n < 1000 && b.events_of(h).size() < 32; n++) b.step();
  hold = true;
  b.run(40);
  b.check(b.events_of(h).size() == 32 && b.events_of(a).size() < 14, "h out, a's run still held");
  b.arrive(a, 2, 3, 0x16);
  b.run(40);
  b.check(b.top->event_used == 3 && b.model.fallbacks == fallbacks, "a's second late copy buffered");

  hold = false;
  b.drain();
  for (unsigned f : flows) {
    std::vector<std::pair<unsigned, unsigned>> want{{0, 1}};
    unsigned last = f == h ? 30 : f == a || f == c ? 12 : 3;
    for (unsigned s = 1; s <= last; s++) want.push_back({s, 2});
    want.push_back({0, kLate});
    if (f == a) want.push_back({2, kLate});
    b.expect_sequence(f, want);
    auto buf = b.buffered_of(f);
    b.check(buf.size() == want.size() && buf[last + 1] && buf.back(), "flow " + std::to_string(f) + "'s late copies buffered");
  }
  b.check(b.seen_at(a, 0, kLate) + 1 == b.seen_at(a, 2, kLate), "a's two events together, in order");
  b.second = [](uint64_t) { return false; };
}

// S4 cycle of the next engine-down event, whose count pulse the bench sees a cycle later
uint64_t down_event_sent(Bench& b) {
  unsigned before = b.counted[8];
  for (unsigned n = 0; n < 1000; n++) {
    b.step();
    if (b.counted[8] != before) return b.cycle - 2;
  }
  return 0;
}

// cycle in which down_aged rises, from the present cycle, or 0 if it stays low
uint64_t aged_rise(Bench& b, unsigned limit) {
  for (unsigned n = 0; n < limit; n++) {
    if (b.top->down_aged) return b.cycle;
    b.step();
  }
  return 0;
}

// An engine-down event that waits in the event buffer counts like one in the entry FIFO. It
// raises down_second and down_busy, and down_aged once it has waited down_event_age cycles.
// With the buffer full, the next sweep waits at S0 until a slot is free, and its event then
// leaves from the buffer.
void test_buffer_engine_down(Bench& b) {
  const unsigned f = 4200, g = 4300, age = 300;
  std::vector<unsigned> pending;
  for (unsigned i = 0; i < kEventSlots; i++) pending.push_back(4400 + 5 * i);
  b.open(f, 19, 0x02, 0);
  b.open(g, 20, 0x04, 0);
  for (unsigned x : pending) b.open(x, 21, 1, 0);
  b.drain();
  park_numbers(b, f, 1, 20);
  park_numbers(b, f, 40, 40);
  park_numbers(b, g, 1, 3);
  park_numbers(b, g, 10, 10);
  for (unsigned x : pending) park_numbers(b, x, 1, 1);
  b.drain();
  b.down_event_age = age;

  // f's engine fails while f's run is held
  bool hold;
  hold_second(b, hold);
  b.arrive(f, 0, 1, 0);
  b.run(60);
  b.engine_down = 0x02;
  uint64_t swept = down_event_sent(b);
  b.run(280);
  printf("    buffered engine-down event: down_second %u, down_busy %u, down_aged %u after %llu cycles\n",
         unsigned(b.top->down_second), unsigned(b.top->down_busy), unsigned(b.top->down_aged),
         (unsigned long long)(b.cycle - swept));
  b.check(swept != 0 && b.top->event_used == 1 && b.top->order_count == 0, "f's engine-down event buffered");
  b.check(b.top->down_second && b.top->down_busy && !b.top->down_aged, "down_second and down_busy high");
  uint64_t rise = aged_rise(b, 100);
  printf("    down_aged %llu cycles after the sweep's S4\n", (unsigned long long)(rise - swept));
  b.check(rise >= swept + age && rise <= swept + age + 8, "down_aged once the event has waited down_event_age");
  hold = false;
  b.drain();
  b.check(!b.top->down_aged && !b.top->down_second && !b.top->down_busy, "all three low once it has left");
  std::vector<std::pair<unsigned, unsigned>> want{{0, 1}};
  for (unsigned s = 1; s <= 20; s++) want.push_back({s, 2});
  want.push_back({21, kEngineDown});
  b.expect_sequence(f, want);
  b.check(b.buffered_of(f).back(), "f's engine-down event sent from the buffer");

  // late copies fill the buffer, so g's sweep waits for a slot
  hold = true;
  b.arrive(g, 0, 1, 0);
  for (unsigned x : pending) b.arrive(x, 0, 1, 0);
  for (unsigned x : pending) b.arrive(x, 0, 3, 0x60);
  b.run(60);
  b.check(b.top->event_used == kEventSlots, "buffer full");
  b.engine_down = 0x06;
  swept = down_event_sent(b);
  printf("    buffer full: engine-down event %s within 1,000 cycles, entry FIFO %u\n",
         swept ? "sent" : "not sent", unsigned(b.top->order_count));
  b.check(swept == 0 && b.top->order_count == 0 && b.top->down_busy, "g's sweep waits while the buffer is full");
  hold = false;
  b.drain();
  b.check(!b.top->down_aged && !b.top->down_second, "down_aged and down_second low once it has left");
  b.expect_sequence(g, {{0, 1}, {1, 2}, {2, 2}, {3, 2}, {4, kEngineDown}});
  for (unsigned s = 4; s < 10; s++) b.arrive(g, s, 3, s);
  for (unsigned s = 21; s < 40; s++) b.arrive(f, s, 3, s);
  b.drain();
  b.check(b.complete(f, 0, 41) && b.complete(g, 0, 11), "f and g complete");
  b.engine_down = 0;
  b.down_event_age = 0;
  b.run(20);
  b.second = [](uint64_t) { return false; };
}

// A gap-timeout skip of a pending flow starts a run. Its F3 waits in the event buffer for the
// flow's earlier run, its own run goes to the tail count, and the F3 leaves ahead of that run.
void test_skip_with_run(Bench& b) {
  const unsigned f = 4500;
  b.gap_timeout = 3;
  b.open(f, 22, 1, 0);
  b.drain();
  park_numbers(b, f, 1, 3);
  park_numbers(b, f, 5, 7);
  b.drain();

  bool hold;
  hold_second(b, hold);
  unsigned skipped = b.counted[7];
  b.arrive(f, 0, 1, 0);
  b.run(60);
  for (unsigned t = 0; t < 10 && b.counted[7] == skipped; t++) {
    b.now_tick++;
    b.run(400);
  }
  b.check(b.counted[7] == skipped + 1 && b.top->event_used == 1 && b.events_of(f).size() == 1,
          "the skip's F3 buffered behind the held run");
  hold = false;
  b.drain();
  b.expect_sequence(f, {{0, 1}, {1, 2}, {2, 2}, {3, 2}, {4, kGapTimeout}, {5, 2}, {6, 2}, {7, 2}});
  auto buf = b.buffered_of(f);
  b.check(buf.size() == 8 && buf[4] && !buf[5], "the F3 sent from the buffer, its run from the second class");
  b.gap_timeout = 31;
  b.second = [](uint64_t) { return false; };
}

// The engine-down event waits in the entry FIFO with the buffer full of late copies: down_second
// is high, down_aged rises once it has waited down_event_age, and both fall once it has left.
void check_down_entry(Bench& b, unsigned f, uint64_t decided, unsigned age, bool& hold) {
  b.run(40);
  printf("    flow %u: engine-down event in the entry FIFO, %u buffered, %u entries, down_second %u, down_aged %u\n", f,
         unsigned(b.top->event_used), unsigned(b.top->order_count), unsigned(b.top->down_second),
         unsigned(b.top->down_aged));
  b.check(decided != 0 && b.top->event_used == kEventSlots && b.top->order_count == 1,
          "flow " + std::to_string(f) + "'s engine-down event in the entry FIFO");
  b.check(b.top->down_second && !b.top->down_aged, "down_second high for the entry FIFO's event");
  b.run(age - 60);
  uint64_t rise = aged_rise(b, 100);
  if (rise != 0) printf("    down_aged %llu cycles after its S4\n", (unsigned long long)(rise - decided));
  b.check(rise >= decided + age && rise <= decided + age + 8, "down_aged once the entry has waited down_event_age");
  hold = false;
  b.drain();
  b.check(!b.top->down_second && !b.top->down_aged, "down_second and down_aged low once it has left");
  b.check(!b.buffered_of(f).back() && !b.classes_of(f).back(), "flow " + std::to_string(f) + "'s event sent second class");
}

// A sweep of g issues while late copies of four pending flows are between S0 and S5. They take
// every buffer entry ahead of it, so g's engine-down event goes to the entry FIFO. background_hold
// keeps the sweep offered until the copies have issued. Then h, pending behind its own run,
// parks a number while the buffer is full again, and the engine-down event of that park takes
// the entry FIFO as well.
void test_down_entry(Bench& b) {
  const unsigned g = 4600, h = 4650, age = 300;
  std::vector<unsigned> late;
  for (unsigned i = 0; i < kEventSlots; i++) late.push_back(4700 + 5 * i);
  b.open(g, 23, 0x04, 0);
  b.open(h, 25, 0x04, 0);
  for (unsigned x : late) b.open(x, 24, 0x01, 0);
  b.drain();
  park_numbers(b, g, 1, 3);
  park_numbers(b, g, 10, 10);
  for (unsigned x : late) park_numbers(b, x, 1, 1);
  b.drain();
  b.down_event_age = age;

  // g waits behind its held run and its sweep waits for background_hold
  bool hold, busy = true;
  hold_second(b, hold);
  b.busy = [&busy](uint64_t) { return busy; };
  b.arrive(g, 0, 1, 0);
  for (unsigned x : late) b.arrive(x, 0, 1, 0);
  b.run(60);
  b.engine_down = 0x04;
  b.run(300);
  b.check(b.counted[8] == 0, "no engine-down event while background_hold is high");

  // the copies issue first, then the sweep
  unsigned fallbacks = b.model.fallbacks;
  for (unsigned i = 0; i < late.size(); i++) b.arrive(late[i], 0, 3, 0x70 + i);
  b.run(4);
  busy = false;
  uint64_t swept = down_event_sent(b);
  b.check(b.model.fallbacks == fallbacks + 1, "one router event in the entry FIFO");
  check_down_entry(b, g, swept, age, hold);
  b.expect_sequence(g, {{0, 1}, {1, 2}, {2, 2}, {3, 2}, {4, kEngineDown}});

  // h's first wait is reported first class, and the park that starts its next wait reports the
  // engine again, with the buffer full
  park_numbers(b, h, 1, 3);
  b.drain();
  hold = true;
  b.arrive(h, 0, 1, 0);
  for (unsigned x : late) b.arrive(x, 3, 2, 3);
  for (unsigned x : late) b.arrive(x, 2, 1, 2);
  b.run(60);
  for (unsigned i = 0; i < late.size(); i++) b.arrive(late[i], 0, 3, 0x80 + i);
  b.run(60);
  b.check(b.top->event_used == kEventSlots, "buffer full of late copies");
  fallbacks = b.model.fallbacks;
  b.arrive(h, 6, 2, 6);
  uint64_t parked = down_event_sent(b);
  b.check(b.model.fallbacks == fallbacks + 1, "the park's router event in the entry FIFO");
  check_down_entry(b, h, parked, age, hold);
  b.expect_sequence(h, {{0, kEngineDown}, {0, 1}, {1, 2}, {2, 2}, {3, 2}, {4, kEngineDown}});

  for (unsigned s = 4; s < 10; s++) b.arrive(g, s, 3, s);
  for (unsigned s = 4; s < 6; s++) b.arrive(h, s, 3, s);
  b.drain();
  b.check(b.complete(h, 0, 7), "h complete");
  b.check(b.complete(g, 0, 11), "g complete");
  b.engine_down = 0;
  b.down_event_age = 0;
  b.run(20);
  b.busy = [](uint64_t) { return false; };
  b.second = [](uint64_t) { return false; };
}

// Review R36 at unit size. f's 0 fills its gap and queues its run of 30 at once, and the second
// class then leaves only in one cycle of eight while the output takes events in three cycles of
// four. f keeps sending in order behind its run, one number every four cycles, each ahead of
// in-order arrivals of two other flows. From the reserve on, f's arrivals go through the store
// as runs of their own, so the entry FIFO holds no more than the reserve leaves and the arrivals
// already in flight, and the other flows' arrivals keep issuing.
void test_own_run_arrivals(Bench& b) {
  const unsigned f = 5000, run = 30, rounds = 150;
  const std::array<unsigned, 2> others = {5010, 5020};
  b.open(f, 40, 1, 0);
  for (unsigned i = 0; i < others.size(); i++) b.open(others[i], 41 + i, 1, 0);
  b.drain();
  park_numbers(b, f, 1, run);
  b.drain();

  std::mt19937 rng(36);
  b.ready = [&rng](uint64_t) { return rng() % 4 != 0; };
  b.second = [](uint64_t c) { return c % 8 != 0; };
  b.half = b.second;
  b.max_order = 0;
  b.max_held = 0;
  auto counted = b.counted;
  size_t first = b.arrival_accept_cycles.size();
  std::vector<unsigned> flow_order{f};
  b.arrive(f, 0, 1, 0);
  for (unsigned n = 1; n <= rounds; n++) {
    b.arrive(f, run + n, 3, n);
    flow_order.push_back(f);
    for (unsigned x : others) {
      b.arrive(x, n - 1, 1, (x + n) & 0xffff);
      flow_order.push_back(x);
    }
    b.run(4);
  }
  b.run(40);

  // waits at the head of the input, from the first cycle offered to the accept
  unsigned own_wait = 0, other_wait = 0;
  size_t accepted = b.arrival_accept_cycles.size() - first;
  for (size_t k = 0; k < accepted && k < flow_order.size(); k++) {
    unsigned wait = unsigned(b.arrival_accept_cycles[first + k] - b.arrival_offer_cycles[first + k]);
    unsigned& longest = flow_order[k] == f ? own_wait : other_wait;
    longest = std::max(longest, wait);
  }
  unsigned stored = b.model.stored, in_order = b.counted[0] - counted[0], parked = b.counted[1] - counted[1];
  printf("    %zu of %zu arrivals accepted, %u of f's stored, entry FIFO at most %u, held_count at most %u\n",
         accepted, flow_order.size(), stored, b.max_order, b.max_held);
  printf("    head wait at most %u cycles for f and %u for the other flows, %zu of f's %u events out\n", own_wait,
         other_wait, b.events_of(f).size(), 1 + run + rounds);
  b.check(accepted == flow_order.size(), "every arrival accepted while f's run drains");
  b.check(b.max_order <= 24 + 4, "entry FIFO at most 24 entries and four arrivals in flight");
  b.check(other_wait <= 11, "the other flows' arrivals wait at most 11 cycles at the head");
  b.check(stored > 0 && b.model.entry_fallbacks.empty(), "f's arrivals at the reserve stored, none took an entry");
  b.check(parked == stored && in_order == flow_order.size() - stored,
          "stored arrivals counted as parked, the others in order");
  b.check(b.max_held >= stored, "held_count holds the stored arrivals");
  for (unsigned x : others) {
    auto cls = b.classes_of(x);
    bool first_class = cls.size() == rounds;
    for (bool c : cls) first_class = first_class && c;
    b.check(first_class, "flow " + std::to_string(x) + " all out, first class, while f's run waits");
  }

  b.ready = [](uint64_t) { return true; };
  b.second = [](uint64_t) { return false; };
  b.half = [&b](uint64_t c) { return b.busy(c); };
  b.drain();
  auto cls = b.classes_of(f);
  bool classes = cls.size() == 1 + run + rounds && cls[0];
  for (size_t i = 1; classes && i < cls.size(); i++) classes = !cls[i];
  b.check(classes, "f's 0 first class, its run and every later number second class");
  b.check(b.complete(f, 0, 1 + run + rounds), "f complete and in order");
  for (unsigned x : others) b.check(b.complete(x, 0, rounds), "flow " + std::to_string(x) + " complete");
  auto ev = b.events_of(f);
  bool data = ev.size() == 1 + run + rounds;
  for (unsigned n = 1; data && n <= rounds; n++) data = ev[run + n].code == 3 && ev[run + n].data == n;
  b.check(data, "f's later numbers carry their own status and data");
}

// The store is full when f's in-order arrivals behind its held run reach the reserve, so they
// take their entries as before, up to 28 of the 32.
void test_stored_store_full(Bench& b) {
  const unsigned f = 5100;
  std::vector<unsigned> fillers;
  b.open(f, 45, 1, 0);
  for (unsigned i = 0; i < 140; i++) {
    fillers.push_back(5200 + 7 * i);
    b.open(fillers.back(), 46, 1, 0);
  }
  b.drain();
  park_numbers(b, f, 1, 10);
  b.drain();

  bool hold;
  hold_second(b, hold);
  b.half = b.second;
  b.arrive(f, 0, 1, 0);
  b.run(40);
  for (unsigned x : fillers) park_numbers(b, x, 1, 15);
  for (unsigned i = 0; i < 5000 && !b.offer_arrivals.empty(); i++) b.step();
  b.run(50);
  unsigned refused = 0;
  for (auto& e : b.seen) refused += e.code == kParkFull;
  printf("    store: %u parked, %u refused\n", b.model.parked_total, refused);
  b.check(b.model.parked_total == kParked && refused > 0, "store full");

  for (unsigned s = 11; s <= 38; s++) b.arrive(f, s, 3, s);
  b.run(200);
  printf("    entry FIFO %u, %u stored, %zu took their entries at the reserve\n", unsigned(b.top->order_count),
         b.model.stored, b.model.entry_fallbacks.size());
  b.check(b.offer_arrivals.empty() && b.top->order_count == 28, "f's 28 arrivals in the entry FIFO");
  b.check(b.model.stored == 0 && b.model.entry_fallbacks.size() >= 3, "the arrivals at the reserve took entries");

  hold = false;
  b.drain();
  b.check(b.complete(f, 0, 39), "f complete and in order");
  b.second = [](uint64_t) { return false; };
  b.half = [&b](uint64_t c) { return b.busy(c); };
}

// Both index sets of f's number 41 are full of other flows' parks. f's arrivals behind its held
// run go through the store once the entry FIFO is at the reserve, except 41, which takes its
// entry. The numbers after it are stored again, and f leaves complete and in order.
void test_stored_sets_full(Bench& b) {
  const unsigned f = 5400, target = 41;
  std::vector<std::pair<unsigned, unsigned>> keys;
  const unsigned t0 = hash0(f, target), t1 = hash1(f, target);
  for (unsigned fl = 1; fl < kFlows && keys.size() < 8; fl++)
    for (unsigned s = 1; fl != f && s < 30000; s++)
      if (hash0(fl, s) == t0 && hash1(fl, s) == t1) {
        keys.push_back({fl, s});
        break;
      }
  b.check(keys.size() == 8, "eight keys on the set pair of f's 41");
  b.open(f, 47, 1, 0);
  for (auto& [fl, s] : keys) b.open(fl, 48, 1, 0);
  b.drain();
  for (auto& [fl, s] : keys) b.arrive(fl, s, 2, s);
  park_numbers(b, f, 1, 10);
  b.drain();
  b.check(Model::free_ways(b.model.set_of(0, f, target)) == 0 && Model::free_ways(b.model.set_of(1, f, target)) == 0,
          "both sets of f's 41 full");

  bool hold;
  hold_second(b, hold);
  b.half = b.second;
  b.arrive(f, 0, 1, 0);
  for (unsigned s = 11; s <= target + 3; s++) b.arrive(f, s, 3, s);
  b.run(200);
  auto& fell = b.model.entry_fallbacks;
  printf("    entry FIFO %u, %u stored, fallbacks:", unsigned(b.top->order_count), b.model.stored);
  for (auto& [fl, s] : fell) printf(" f%u s%u", fl, s);
  printf("\n");
  b.check(fell.size() == 1 && fell[0].first == f && fell[0].second == target, "only f's 41 took its entry at the reserve");
  b.check(b.model.stored >= 4, "the numbers around it stored");

  hold = false;
  b.drain();
  b.check(b.complete(f, 0, target + 4), "f complete and in order");
  b.second = [](uint64_t) { return false; };
  b.half = [&b](uint64_t c) { return b.busy(c); };
}
}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);
  std::vector<std::pair<std::string, Test>> tests = {
      {"in_order", test_in_order},
      {"hot_flow", test_hot_flow},
      {"probe", test_probe},
      {"probe_restart", test_probe_restart},
      {"duplicate_expected", test_duplicate_expected},
      {"release_reserve", test_release_reserve},
      {"read_at_reserve", test_read_at_reserve},
      {"r1_bypass", test_r1},
      {"r2_run", test_r2},
      {"late_duplicate", test_late_duplicate},
      {"park_full", test_park_full},
      {"gap_timeout", test_gap_timeout},
      {"engine_down", test_engine_down},
      {"host_race", test_host_race},
      {"reset", test_reset},
      {"advance_classes", test_advance_classes},
      {"outbound_busy", test_outbound_busy},
      {"random", test_random},
      {"second_hold", test_second_hold},
      {"half_full", test_half_full},
      {"half_hold", test_half_hold},
      {"random_classes", test_random_classes},
      {"many_pending", test_many_pending},
      {"any_set", test_any_set},
      {"tidy", test_tidy},
      {"background_ahead", test_background_ahead},
      {"held_count", test_held_count},
      {"error_not_pending", test_error_not_pending},
      {"completion_pending", test_completion_pending},
      {"error_behind_completion", test_error_behind_completion},
      {"release_turns", test_release_turns},
      {"close_after_router_event", test_close_after_router_event},
      {"own_flow_release_bound", test_own_flow_release_bound},
      {"r29_event_order", test_r29_event_order},
      {"events_due_together", test_events_due_together},
      {"buffer_full", test_buffer_full},
      {"oldest_slot_waits", test_oldest_slot_waits},
      {"buffer_engine_down", test_buffer_engine_down},
      {"skip_with_run", test_skip_with_run},
      {"own_run_arrivals", test_own_run_arrivals},
      {"stored_store_full", test_stored_store_full},
      {"stored_sets_full", test_stored_sets_full},
      {"down_entry", test_down_entry},
  };
  std::string only = argc > 1 && argv[argc - 1][0] != '+' ? argv[argc - 1] : "";
  int passed = 0, failed = 0;
  for (auto& [name, fn] : tests) {
    if (!only.empty() && only != name) continue;
    auto* top = new Vtb_top;
    Bench b(top);
    b.reset();
    fn(b);
    b.drain();
    b.check(top->group_mismatches == 0, "every event leaves with the link group of its queue");
    bool ok = b.errors == 0;
    printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
    (ok ? passed : failed)++;
    top->final();
    delete top;
  }
  if (passed + failed == 0) failed = 1;   // no test selected
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
