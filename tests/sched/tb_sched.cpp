#include "Vcredit_scheduler.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#ifndef GROUP
#define GROUP 0
#endif
// must match the parameters the model was built with
#ifndef SCHED_MAX_INFLIGHT
#define SCHED_MAX_INFLIGHT 2
#endif
#ifndef SCHED_PRIORITIES
#define SCHED_PRIORITIES 3
#endif

static const int GROUP_QUEUES = 342;
static const uint8_t CODE_RETRY_DROP = 0xF6;
static const uint8_t CODE_CLOSE_MARKER = 0xF9;

struct Event {
  uint16_t queue;
  uint16_t flow;
  uint16_t seq;
  uint8_t code;
  uint16_t data;
  uint64_t pack() const {
    return (uint64_t(queue & 0x3FF) << 54) | (uint64_t(flow & 0x3FFF) << 40) | (uint64_t(seq) << 24) |
           (uint64_t(code) << 16) | data;
  }
  static Event unpack(uint64_t v) {
    Event e;
    e.queue = (v >> 54) & 0x3FF;
    e.flow = (v >> 40) & 0x3FFF;
    e.seq = (v >> 24) & 0xFFFF;
    e.code = (v >> 16) & 0xFF;
    e.data = v & 0xFFFF;
    return e;
  }
};

static int queue_of(int index) { return index * 3 + GROUP; }

// ============================================================
// HARNESS STATE
struct Item {
  Event ev;
  bool dropped = false;
  bool pushed = false;
};

struct StoreEntry {
  Event ev;
  bool marker;         // the last drop marker of the open overflow
  uint32_t count;      // drops not in chunks, saturating at DROP_COUNT_MAX as in the store
  uint32_t reported;   // drops of the count in the markers of 65,535 already returned
  uint64_t counted;    // drops in any marker already returned
  bool rolled;         // the drop before rolled over, so this one is not due
  size_t first;        // item of the first drop
  size_t named;        // item whose flow and sequence number every marker carries, the first drop
};

static const uint32_t DROP_COUNT_MAX = 0xFFFFF;
static const uint32_t CHUNK_MAX = (1u << 27) - 1;
static const int CHUNK_SLOTS = 8;

struct Marker {
  Event ev;
  long after;      // last item of its flow accepted before it, -1 if none
};

struct Response {
  uint64_t at;
  Event ev;
  uint16_t weight;
};

struct Bench {
  Vcredit_scheduler *dut = nullptr;
  uint64_t cycle = 0;
  std::mt19937 rng{1};
  std::vector<std::string> errors;

  // sources, one per slice
  std::deque<Event> source[2];
  std::deque<uint64_t> offered_at[2];
  uint64_t offered[1024] = {};
  uint64_t worst_wait[1024] = {};             // longest time from offer to acceptance

  // scoreboard
  std::vector<Item> items[1024];
  size_t next_item[1024] = {};
  std::map<uint32_t, size_t> item_of[1024];   // seq -> item
  uint64_t delivered[1024] = {};
  uint64_t events_out[1024] = {}, drop_weight[1024] = {}, drop_markers[1024] = {};
  std::deque<std::pair<size_t, size_t>> marker_items[1024];   // first and named item of each drop marker popped
  uint64_t direct_seen = 0, retry_seen = 0;
  std::vector<Marker> markers[1024];          // close markers accepted, not yet out
  uint64_t markers_in = 0, markers_out = 0;

  // DPU
  uint16_t received[1024] = {}, consumed[1024] = {}, reported[1024] = {};
  int limit[1024] = {};
  bool held[1024] = {};
  uint16_t waiting[1024] = {};
  bool lose_next[1024] = {};
  int lose_target[1024] = {};
  bool pop_ready_enable = true;
  std::deque<std::pair<uint64_t, int>> consume_line;
  int consume_delay = 6;
  uint64_t consume_period[1024] = {};   // nonzero: the DPU takes one event of the queue per period
  uint64_t consume_next[1024] = {};
  int credit_period = 4;
  int refresh_pointer = 0;
  bool credits_enabled = true;
  double out_rate = 1.0;
  double out_tokens = 0;

  // retry store, which drops every push of a queue from its first drop
  // until the last drop marker is popped, as the RTL store does
  std::deque<StoreEntry> store[1024];
  uint32_t chunks[1024] = {};           // chunk table, one entry per queue with chunks
  int entries_elsewhere = 0;            // entries held by queues of the other groups
  bool overflow[1024] = {};
  uint64_t overflow_drops[1024] = {};   // drops of the open overflow, past the count limit too

  // Every drop after the first of an overflow gives its backlog entry back,
  // as the store's drop_return does a few cycles after the push.
  std::deque<std::pair<uint64_t, int>> drop_returns;
  int drop_return_delay = 4;
  uint64_t drop_returns_sent = 0;
  size_t store_room = SIZE_MAX;   // entries of all queues together
  size_t stored = 0;
  std::deque<Response> responses;
  int queue_latency[1024] = {};   // 0 uses store_latency, as pool and SRAM answers differ in the router
  bool pool_answer[1024] = {};    // answers that pass due answers of other queues, as pool answers do
  bool answers_held = false;      // the store answers nothing, so due answers pile up
  size_t answer = 0;              // response presented this cycle
  int store_latency = 1;
  double push_ready_rate = 1.0;
  uint64_t voids = 0, pops = 0, pushes = 0, drops = 0, rollovers = 0;

  // pop order record
  std::vector<int> pop_order;
  int in_flight[1024] = {};

  // forced credit message for the next cycle
  bool force_credit = false;
  uint16_t force_queue = 0, force_count = 0;

  // names of the failed checks for the FAIL line, "other" unless a check names itself
  std::vector<std::string> checks;

  void note_check(const std::string &name) {
    for (auto &c : checks) if (c == name) return;
    checks.push_back(name);
  }

  void fail(const char *fmt, ...) {
    char buf[512];
    va_list ap;
    va_start(ap, fmt);
    vsnprintf(buf, sizeof buf, fmt, ap);
    va_end(ap);
    note_check("other");
    if (errors.size() < 8) errors.push_back(std::string(buf) + " at cycle " + std::to_string(cycle));
  }

  // A simulation error of the DUT ($error) fails the running test.
  int sim_errors = Verilated::threadContextp()->errorCount();
  void check_sim_errors() {
    int count = Verilated::threadContextp()->errorCount();
    if (count != sim_errors) {
      sim_errors = count;
      fail("simulation error in the DUT");
    }
  }

  void fail_unaccounted(long missing, const std::string &text) {
    note_check("unaccounted=" + std::to_string(missing));
    if (errors.size() < 8) errors.push_back(text + " at cycle " + std::to_string(cycle));
  }

  void reset_models() {
    for (auto &s : source) s.clear();
    for (auto &s : offered_at) s.clear();
    for (int q = 0; q < 1024; q++) {
      items[q].clear();
      item_of[q].clear();
      next_item[q] = 0;
      delivered[q] = offered[q] = worst_wait[q] = 0;
      events_out[q] = drop_weight[q] = drop_markers[q] = 0;
      marker_items[q].clear();
      received[q] = consumed[q] = reported[q] = 0;
      limit[q] = 0;
      held[q] = lose_next[q] = false;
      waiting[q] = 0;
      store[q].clear();
      chunks[q] = 0;
      overflow[q] = false;
      overflow_drops[q] = 0;
      consume_period[q] = consume_next[q] = 0;
      markers[q].clear();
      in_flight[q] = 0;
      queue_latency[q] = 0;
      pool_answer[q] = false;
    }
    answers_held = false;
    drop_returns.clear();
    drop_returns_sent = 0;
    consume_line.clear();
    responses.clear();
    pop_order.clear();
    direct_seen = retry_seen = voids = pops = pushes = drops = rollovers = 0;
    entries_elsewhere = 0;
    markers_in = markers_out = 0;
    stored = 0;
    store_room = SIZE_MAX;
  }

  // ----------------------------------------------------------
  void set_inputs() {
    // slices
    for (int s = 0; s < 2; s++) {
      bool v = !source[s].empty();
      uint64_t word = v ? source[s].front().pack() : 0;
      dut->ev[2 * s] = uint32_t(word);
      dut->ev[2 * s + 1] = uint32_t(word >> 32);
      dut->ev_valid = (dut->ev_valid & ~(1u << s)) | (v ? (1u << s) : 0);
    }

    // credit channel
    dut->credit_valid = 0;
    if (force_credit) {
      dut->credit = (uint32_t(force_queue) << 16) | force_count;
      dut->credit_valid = 1;
      force_credit = false;
    } else if (credits_enabled && cycle % credit_period == 0) {
      int pick = -1;
      for (int k = 0; k < GROUP_QUEUES; k++) {
        int q = queue_of(k);
        if (reported[q] != consumed[q]) { pick = q; break; }
      }
      if (pick < 0) {
        pick = queue_of(refresh_pointer);
        refresh_pointer = (refresh_pointer + 1) % GROUP_QUEUES;
      }
      reported[pick] = consumed[pick];
      if (pick == trace) printf("    %lu credit %d%s\n", (unsigned long)cycle, consumed[pick], lose_next[pick] ? " lost" : "");
      if (lose_next[pick]) {
        if (consumed[pick] == lose_target[pick]) lose_next[pick] = false;
      } else {
        dut->credit = (uint32_t(pick) << 16) | consumed[pick];
        dut->credit_valid = 1;
      }
    }

    // retry store
    dut->push_ready = std::uniform_real_distribution<double>(0, 1)(rng) < push_ready_rate;
    dut->pop_ready = pop_ready_enable;
    dut->pop_event_valid = 0;
    // the oldest answer that is due, so one queue's answers keep their order
    answer = 0;
    while (answer < responses.size() && responses[answer].at > cycle) answer++;
    for (size_t k = answer; k < responses.size(); k++)
      if (responses[k].at <= cycle && pool_answer[responses[k].ev.queue]) { answer = k; break; }
    if (answers_held) answer = responses.size();
    if (answer < responses.size()) {
      dut->pop_event = responses[answer].ev.pack();
      dut->pop_weight = responses[answer].weight;
      dut->pop_event_valid = 1;
    }
    dut->drop_return = 0;
    if (!drop_returns.empty() && drop_returns.front().first <= cycle) {
      dut->drop_return = 1;
      dut->drop_queue = drop_returns.front().second;
      drop_returns.pop_front();
      drop_returns_sent++;
    }

    // outbound
    out_tokens = std::min(out_tokens + out_rate, 2.0);
    dut->out_ready = out_tokens >= 1.0;
  }

  // A due drop (65,535 or more drops in the count) adds a chunk of 65,535 to its queue's entry
  // of the chunk table, or takes a free entry, and the count goes on from 1 above what is left.
  // With every entry held elsewhere, or once markers of 65,535 have begun to leave from the count
  // at drain, the drop is counted like any other. The drop after a rollover is never due, so a
  // count far above 65,535 comes back at every second drop, as in the store.
  int entries_held() const {
    int n = entries_elsewhere;
    for (int q = 0; q < 1024; q++) n += chunks[q] != 0;
    return n;
  }

  void count_drop(const Event &e) {
    auto &list = store[e.queue];
    StoreEntry &last = list.back();
    bool due = last.count >= 0xFFFF && !last.rolled;
    bool room = chunks[e.queue] ? chunks[e.queue] < CHUNK_MAX : entries_held() < CHUNK_SLOTS;
    last.rolled = false;
    if (!due || last.reported || !room) {
      if (last.count < DROP_COUNT_MAX) last.count++;
      return;
    }
    chunks[e.queue]++;
    last.count = last.count - 0xFFFF + 1;
    last.rolled = true;
    rollovers++;
  }

  // entries that hold a backlog entry in the scheduler
  size_t backlog_entries(int q) const { return store[q].size(); }

  // sample handshakes before the clock edge
  void sample() {
    bool in_reset = dut->rst;

    // slices
    for (int s = 0; s < 2; s++) {
      if ((dut->ev_ready >> s) & 1) {
        if (!((dut->ev_valid >> s) & 1)) { fail("ev_ready without valid"); continue; }
        if (in_reset) fail("event accepted in reset");
        Event e = source[s].front();
        source[s].pop_front();
        worst_wait[e.queue] = std::max(worst_wait[e.queue], cycle - offered_at[s].front());
        offered_at[s].pop_front();
        if (e.queue == trace) printf("    %lu accept seq %d\n", (unsigned long)cycle, e.seq);
        if (e.code == CODE_CLOSE_MARKER) {
          long after = -1;
          for (long i = long(items[e.queue].size()) - 1; i >= 0; i--)
            if (items[e.queue][i].ev.flow == e.flow) { after = i; break; }
          markers[e.queue].push_back(Marker{e, after});
          markers_in++;
          continue;
        }
        Item it;
        it.ev = e;
        item_of[e.queue][e.seq] = items[e.queue].size();
        items[e.queue].push_back(it);
      }
    }

    // pushes
    if (dut->push_valid && dut->push_ready) {
      Event e = Event::unpack(dut->push_event);
      bool drop = dut->push_drop || overflow[e.queue] || stored >= store_room;
      pushes++;
      if (e.queue == trace) printf("    %lu push seq %d drop %d\n", (unsigned long)cycle, e.seq, drop);
      if (e.code == CODE_CLOSE_MARKER) fail("close marker q%d seq%d pushed to the store", e.queue, e.seq);
      auto f = item_of[e.queue].find(e.seq);
      size_t index = SIZE_MAX;
      if (f == item_of[e.queue].end()) fail("push of unknown event q%d seq%d", e.queue, e.seq);
      else {
        index = f->second;
        Item &it = items[e.queue][f->second];
        if (it.pushed) fail("event pushed twice q%d seq%d", e.queue, e.seq);
        it.pushed = true;
        it.dropped = drop;
      }
      if (drop) {
        drops++;
        overflow_drops[e.queue]++;
        if (overflow[e.queue]) {
          count_drop(e);
          drop_returns.push_back({cycle + drop_return_delay, e.queue});
        } else {
          StoreEntry m{e, true, 1, 0, 0, false, index, index};
          m.ev.code = CODE_RETRY_DROP;
          m.ev.data = 1;
          store[e.queue].push_back(m);
          stored++;
          overflow[e.queue] = true;
        }
      } else {
        store[e.queue].push_back(StoreEntry{e, false, 1, 0, 0, false, index, index});
        stored++;
      }
    }

    // pops
    if (dut->pop_valid && dut->pop_ready) {
      int q = dut->pop_queue;
      pops++;
      if (q == trace) printf("    %lu pop (store %zu)\n", (unsigned long)cycle, store[q].size());
      if (++in_flight[q] > SCHED_MAX_INFLIGHT) fail("q%d has %d pops in flight", q, in_flight[q]);
      pop_order.push_back(q);
      Response r;
      r.at = cycle + (queue_latency[q] ? queue_latency[q] : store_latency);
      if (store[q].empty()) {
        r.ev = Event{uint16_t(q), 0, 0, 0, 0};
        r.weight = 0;
        voids++;
      } else if (store[q].front().marker && chunks[q]) {
        // chunk markers leave first, and the queue keeps dropping
        StoreEntry &en = store[q].front();
        marker_items[q].push_back({en.first + en.counted, en.named});
        chunks[q]--;
        r.ev = en.ev;
        r.ev.data = 0xFFFF;
        r.weight = 0;
        en.counted += 0xFFFF;
      } else if (store[q].front().marker) {
        // A count above 65,535 leaves in markers of 65,535, and the queue
        // keeps dropping until the last of them.
        StoreEntry &en = store[q].front();
        // Only the last marker returns a backlog entry, that of the first drop.
        uint32_t left = en.count - en.reported;
        uint16_t count = left > 0xFFFF ? 0xFFFF : left;
        marker_items[q].push_back({en.first + en.counted, en.named});
        r.ev = en.ev;
        r.ev.data = count;
        r.weight = left <= 0xFFFF;
        en.reported += count;
        en.counted += count;
        if (left <= 0xFFFF) {
          overflow[q] = false;
          overflow_drops[q] = 0;
          store[q].pop_front();
          stored--;
        }
      } else {
        r.ev = store[q].front().ev;
        r.weight = 1;
        store[q].pop_front();
        stored--;
      }
      responses.push_back(r);
    }
    if (dut->pop_event_valid) {
      in_flight[responses[answer].ev.queue]--;
      responses.erase(responses.begin() + answer);
    }

    // outbound
    if (dut->out_valid && dut->out_ready) {
      out_tokens -= 1.0;
      Event e = Event::unpack(dut->out_event);
      bool marker = dut->out_marker;
      if (marker != (e.code == CODE_CLOSE_MARKER)) fail("out_marker wrong");
      deliver(e);
    }

    // DPU consumption
    while (!consume_line.empty() && consume_line.front().first <= cycle) {
      int q = consume_line.front().second;
      consume_line.pop_front();
      if (held[q] || consume_period[q]) waiting[q]++;
      else consumed[q]++;
    }
    for (int q = GROUP; q < 1024; q += 3) {
      if (held[q] || !waiting[q]) continue;
      if (!consume_period[q]) {
        consumed[q] += waiting[q];
        waiting[q] = 0;
      } else if (cycle >= consume_next[q]) {
        consumed[q]++;
        waiting[q]--;
        consume_next[q] = cycle + consume_period[q];
      }
    }
  }

  int trace = getenv("TB_TRACE") ? atoi(getenv("TB_TRACE")) : -1;
  void deliver(const Event &e) {
    int q = e.queue;
    if (q == trace) printf("    %lu out seq %d code %02x recv %d cons %d\n", (unsigned long)cycle, e.seq, e.code, received[q] + 1, consumed[q]);
    if (q % 3 != GROUP) { fail("event of another group q%d", q); return; }
    received[q]++;
    int outstanding = uint16_t(received[q] - consumed[q]);
    if (outstanding > limit[q]) fail("credit exceeded on q%d: %d > %d", q, outstanding, limit[q]);
    consume_line.push_back({cycle + consume_delay, q});
    delivered[q]++;

    auto &list = items[q];
    size_t &n = next_item[q];
    if (e.code == CODE_CLOSE_MARKER) {
      auto &pending = markers[q];
      auto m = std::find_if(pending.begin(), pending.end(),
                            [&](const Marker &k) { return k.ev.flow == e.flow && k.ev.seq == e.seq; });
      if (m == pending.end()) { fail("close marker q%d seq%d not pending (lost order or sent twice)", q, e.seq); return; }
      if (long(n) <= m->after) fail("close marker q%d seq%d ahead of an earlier event of its flow", q, e.seq);
      if (m->ev.data != e.data) fail("close marker q%d seq%d changed", q, e.seq);
      pending.erase(m);
      markers_out++;
      return;
    }
    if (e.code == CODE_RETRY_DROP) {
      int k = e.data;
      drop_weight[q] += k;
      drop_markers[q]++;
      if (marker_items[q].empty()) fail("drop marker q%d seq%d was never popped", q, e.seq);
      else {
        size_t first = marker_items[q].front().first, named = marker_items[q].front().second;
        marker_items[q].pop_front();
        if (first != n) fail("drop marker q%d seq%d counts from item %zu, expected %zu", q, e.seq, n, first);
        if (named >= list.size() || !list[named].dropped || list[named].ev.flow != e.flow ||
            list[named].ev.seq != e.seq)
          fail("drop marker q%d seq%d does not name its drop", q, e.seq);
      }
      for (int i = 0; i < k; i++) {
        if (n >= list.size() || !list[n].dropped) { fail("drop marker q%d covers %d, not all dropped", q, k); return; }
        n++;
      }
      return;
    }
    if (n >= list.size()) { fail("unexpected event q%d seq%d", q, e.seq); return; }
    const Item &it = list[n];
    if (it.dropped) { fail("event q%d seq%d before the marker of a drop", q, e.seq); return; }
    if (it.ev.flow != e.flow || it.ev.seq != e.seq || it.ev.data != e.data || it.ev.code != e.code) {
      fail("order on q%d: got seq%d, expected seq%d", q, e.seq, it.ev.seq);
      return;
    }
    if (!it.pushed) direct_seen++; else retry_seen++;
    events_out[q]++;
    n++;
  }

  void tick() {
    set_inputs();
    dut->clk = 0;
    dut->eval();
    sample();
    dut->clk = 1;
    dut->eval();
    check_sim_errors();
    cycle++;
  }

  // ----------------------------------------------------------
  void reset(int cycles = 4) {
    dut->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    dut->rst = 0;
  }

  void wait_ready(int bound = 2000) {
    for (int i = 0; i < bound; i++) {
      if (config_idle_probe()) return;
      tick();
    }
    fail("scheduler never left its clear");
  }

  // The scheduler is ready when it takes a configuration read.
  bool config_idle_probe() { return false; }

  uint64_t config(int q, bool write, int credit_limit, int priority, int backlog_limit, int bound = 4000) {
    dut->qcfg_valid = 1;
    dut->qcfg_write = write;
    dut->qcfg_queue = q;
    dut->qcfg_credit_limit = credit_limit;
    dut->qcfg_priority = priority;
    dut->qcfg_backlog_limit = backlog_limit;
    for (int i = 0; i < bound; i++) {
      set_inputs();
      dut->clk = 0;
      dut->eval();
      bool done = dut->qcfg_ready;
      uint64_t data = dut->qcfg_rdata;
      sample();
      dut->clk = 1;
      dut->eval();
      check_sim_errors();
      cycle++;
      if (done) {
        dut->qcfg_valid = 0;
        if (write) limit[q] = credit_limit;
        return data;
      }
    }
    dut->qcfg_valid = 0;
    fail("configuration access to q%d never completed", q);
    return 0;
  }

  void run(int cycles) { for (int i = 0; i < cycles; i++) tick(); }

  bool drained() {
    if (!source[0].empty() || !source[1].empty() || !responses.empty() || !drop_returns.empty()) return false;
    for (int q = GROUP; q < 1024; q += 3)
      if (next_item[q] != items[q].size() || !markers[q].empty()) return false;
    return true;
  }

  void drain(int bound) {
    for (int i = 0; i < bound && !drained(); i++) tick();
    if (!drained()) {
      for (int q = GROUP; q < 1024; q += 3)
        if (next_item[q] != items[q].size()) {
          fail("q%d has %zu of %zu events delivered", q, next_item[q], items[q].size());
          break;
        } else if (!markers[q].empty()) {
          fail("q%d has %zu close markers not delivered", q, markers[q].size());
          break;
        }
      if (!source[0].empty() || !source[1].empty()) fail("sources not drained");
    }
  }

  uint16_t seq_next[1024] = {};
  void offer(int slice, int q, uint8_t code = 0) {
    Event e{uint16_t(q), uint16_t((q * 2 + slice) & 0x3FFF), seq_next[q]++, code, uint16_t(rng())};
    source[slice].push_back(e);
    offered_at[slice].push_back(cycle);
    offered[q]++;
  }

  uint16_t backlog_of(uint64_t rdata) { return (rdata >> 16) & 0xFFFF; }
  int inflight_of(uint64_t rdata) { return (rdata >> 12) & 15; }
};

// ============================================================
// TESTS
typedef std::function<void(Bench &)> TestBody;

static void start(Bench &b) {
  b.reset_models();
  b.reset();
  // Refused until the clear is over, then the first access completes.
  b.config(queue_of(0), false, 0, 0, 0);
}

static void test_direct(Bench &b) {
  start(b);
  for (int k = 0; k < 8; k++) b.config(queue_of(k), true, 64, 0, 1000);
  for (int i = 0; i < 400; i++) {
    b.offer(i & 1, queue_of((i * 7) % 8), i == 100 ? CODE_CLOSE_MARKER : 0);
    b.tick();
  }
  b.drain(3000);
  if (b.retry_seen || b.pushes) b.fail("direct path used the retry store (%lu pushes)", (unsigned long)b.pushes);
  if (b.direct_seen != 399 || b.markers_out != 1)
    b.fail("%lu of 399 events and %lu of 1 marker direct", (unsigned long)b.direct_seen, (unsigned long)b.markers_out);
}

static void test_exhaust_replay(Bench &b) {
  start(b);
  int q = queue_of(5);
  b.config(q, true, 8, 0, 1000);
  b.held[q] = true;
  for (int i = 0; i < 40; i++) { b.offer(0, q); b.tick(); }
  b.run(200);
  uint64_t r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 32) b.fail("backlog %d, expected 32", b.backlog_of(r));
  if (b.delivered[q] != 8) b.fail("%lu delivered while held, expected 8", (unsigned long)b.delivered[q]);
  b.held[q] = false;
  b.drain(5000);
  if (b.retry_seen != 32) b.fail("%lu replayed, expected 32", (unsigned long)b.retry_seen);
  b.run(100);
  r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 0 || b.inflight_of(r) != 0) b.fail("backlog %d in flight %d left", b.backlog_of(r), b.inflight_of(r));
  uint64_t before = b.direct_seen;
  for (int i = 0; i < 4; i++) { b.offer(1, q); b.tick(); }
  b.drain(1000);
  if (b.direct_seen != before + 4) b.fail("queue did not return to the direct path");
}

// One queue held without credit, the others keep their rate.
static void test_held_queue(Bench &b) {
  start(b);
  int hot = queue_of(0);
  b.config(hot, true, 16, 0, 200);
  for (int k = 1; k <= 8; k++) b.config(queue_of(k), true, 64, k % 3, 1000);
  b.held[hot] = true;
  b.out_rate = 0.74;
  std::uniform_real_distribution<double> u(0, 1);
  uint64_t start_cycle = b.cycle;
  int cycles = 20000;
  for (int i = 0; i < cycles; i++) {
    if (u(b.rng) < 0.30) b.offer(0, hot);
    if (u(b.rng) < 0.35) b.offer(1, queue_of(1 + int(u(b.rng) * 8)));
    b.tick();
    if (getenv("TB_DEBUG") && i % 1000 == 0)
      printf("    cycle %d pushes %lu pops %lu voids %lu direct %lu src %zu/%zu ready %d valid %d\n", i,
             (unsigned long)b.pushes, (unsigned long)b.pops, (unsigned long)b.voids, (unsigned long)b.direct_seen,
             b.source[0].size(), b.source[1].size(), b.dut->ev_ready, b.dut->ev_valid);
  }
  uint64_t offered = 0, delivered = 0;
  for (int k = 1; k <= 8; k++) { offered += b.offered[queue_of(k)]; delivered += b.delivered[queue_of(k)]; }
  double ratio = double(delivered) / double(offered);
  printf("  held queue: others delivered %lu of %lu offered (%.3f) in %lu cycles, %lu drops on the held queue\n",
         (unsigned long)delivered, (unsigned long)offered, ratio, (unsigned long)(b.cycle - start_cycle),
         (unsigned long)b.drops);
  if (ratio < 0.95) b.fail("other queues got %.3f of their offered rate", ratio);
  b.held[hot] = false;
  b.drain(40000);
}

static void test_lost_credit(Bench &b) {
  start(b);
  int q = queue_of(9);
  b.config(q, true, 4, 0, 1000);
  for (int i = 0; i < 4; i++) { b.offer(0, q); b.tick(); }
  b.lose_next[q] = true;       // every message up to the count of 4 is lost
  b.lose_target[q] = 4;
  b.refresh_pointer = 10;      // and its refresh comes a whole cycle later
  b.run(60);
  for (int i = 0; i < 4; i++) { b.offer(0, q); b.tick(); }
  b.run(200);
  if (b.delivered[q] != 4) b.fail("%lu delivered before the refresh, expected 4", (unsigned long)b.delivered[q]);
  uint64_t t0 = b.cycle;
  b.drain(2 * GROUP_QUEUES * b.credit_period + 500);
  printf("  lost credit: recovered after %lu cycles (refresh cycle %d)\n", (unsigned long)(b.cycle - t0),
         GROUP_QUEUES * b.credit_period);
}

static void test_stale_credit(Bench &b) {
  start(b);
  int q = queue_of(11);
  b.config(q, true, 2, 0, 1000);
  b.credits_enabled = false;
  for (int i = 0; i < 2; i++) { b.offer(0, q); b.tick(); }
  b.run(50);
  uint64_t r0 = b.config(q, false, 0, 0, 0);
  // ahead of what was sent, then far behind
  b.force_credit = true; b.force_queue = q; b.force_count = 9;
  b.tick();
  b.force_credit = true; b.force_queue = q; b.force_count = 0xFF00;
  b.tick();
  for (int i = 0; i < 3; i++) { b.offer(0, q); b.tick(); }
  b.run(100);
  uint64_t r1 = b.config(q, false, 0, 0, 0);
  int stale = int(r1 & 0x7F) - int(r0 & 0x7F);
  if (stale != 2) b.fail("stale count moved by %d, expected 2", stale);
  if (((r1 >> 32) & 0xFFFF) != 0) b.fail("consumed moved to %d", int((r1 >> 32) & 0xFFFF));
  if (b.delivered[q] != 2) b.fail("stale credit released events (%lu delivered)", (unsigned long)b.delivered[q]);
  b.credits_enabled = true;
  b.drain(4000);
}

static void test_priority(Bench &b) {
  start(b);
  // backlogs built while every limit is zero
  int a = queue_of(20), p = queue_of(21), c = queue_of(40), d = queue_of(60);
  b.config(a, true, 0, 0, 1000);
  b.config(p, true, 0, 1, 1000);
  b.config(c, true, 0, 1, 1000);
  b.config(d, true, 0, 2, 1000);
  for (int i = 0; i < 40; i++) {
    b.offer(0, d); b.offer(1, c); b.tick(); b.tick();
    b.offer(0, p); b.offer(1, a); b.tick(); b.tick();
  }
  b.run(100);
  b.store_latency = 1;
  b.pop_ready_enable = false;
  b.config(d, true, 1000, 2, 1000);
  b.config(c, true, 1000, 1, 1000);
  b.config(p, true, 1000, 1, 1000);
  b.config(a, true, 1000, 0, 1000);
  b.run(40);
  b.pop_order.clear();
  b.pop_ready_enable = true;
  b.drain(5000);
  // the pop that waited for pop_ready was chosen before every queue had credit
  if (!b.pop_order.empty()) b.pop_order.erase(b.pop_order.begin());
  // a, the only level 0 queue, must finish before b and c, which interleave, and d goes last
  std::vector<int> &o = b.pop_order;
  int last_a = -1, first_pc = -1, last_pc = -1, first_d_after = -1;
  for (int i = 0; i < int(o.size()); i++) {
    if (o[i] == a) last_a = i;
    if ((o[i] == p || o[i] == c) && first_pc < 0) first_pc = i;
    if (o[i] == p || o[i] == c) last_pc = i;
  }
  for (int i = 0; i < int(o.size()); i++) if (o[i] == d && i > first_pc && first_d_after < 0) first_d_after = i;
  // d may have started before a was configured, so only its pops after level 1 began count
  int count_p = 0, count_c = 0, worst = 0;
  for (int i = first_pc; i >= 0 && i <= last_pc; i++) {
    if (o[i] == p) count_p++;
    if (o[i] == c) count_c++;
    if (count_p < 40 && count_c < 40) worst = std::max(worst, std::abs(count_p - count_c));
  }
  if (getenv("TB_DEBUG")) {
    for (int i = 0; i < int(o.size()); i++) printf("%c", o[i] == a ? 'A' : o[i] == p ? 'P' : o[i] == c ? 'C' : 'D');
    printf("\n");
  }
  printf("  priority: %zu pops, last level 0 at %d, level 1 from %d to %d, level 2 resumes at %d, worst level 1 skew %d\n",
         o.size(), last_a, first_pc, last_pc, first_d_after, worst);
  if (first_pc >= 0 && last_a > first_pc) b.fail("level 1 replayed before level 0 was done");
  if (first_d_after >= 0 && first_d_after < last_pc) b.fail("level 2 replayed while level 1 had backlog");
  if (worst > 10) b.fail("round robin skew %d within level 1", worst);
}


// Every level in turn, two queues on each, with level changes of queues
// that are waiting to replay.
static void test_priority_levels(Bench &b) {
  start(b);
  const int levels = SCHED_PRIORITIES, per_level = 2, depth = 24;
  std::vector<int> queue, level_of(1024, -1);
  for (int l = 0; l < levels; l++)
    for (int k = 0; k < per_level; k++) {
      int q = queue_of(150 + 37 * (l * per_level + k) % 190);
      queue.push_back(q);
      level_of[q] = levels - 1 - l;     // written in reverse, then moved below
      b.config(q, true, 0, levels - 1 - l, 1000);
    }
  for (int i = 0; i < depth; i++)
    for (size_t k = 0; k < queue.size(); k++) { b.offer(k & 1, queue[k]); if (k & 1) b.tick(); }
  while (!b.source[0].empty() || !b.source[1].empty()) b.tick();
  b.run(100);
  // credit first, then the final levels while the queues are eligible
  b.pop_ready_enable = false;
  for (size_t k = 0; k < queue.size(); k++) b.config(queue[k], true, 1000, level_of[queue[k]], 1000);
  for (size_t k = 0; k < queue.size(); k++) {
    level_of[queue[k]] = int(k) / per_level;
    b.config(queue[k], true, 1000, level_of[queue[k]], 1000);
  }
  b.run(40);
  b.pop_order.clear();
  b.pop_ready_enable = true;
  b.drain(20000);
  std::vector<int> &o = b.pop_order;
  if (!o.empty()) o.erase(o.begin());
  // a level may start while the one above still issues its last few pops
  std::vector<int> first(levels, -1), last(levels, -1);
  for (int i = 0; i < int(o.size()); i++) {
    int l = level_of[o[i]];
    if (l < 0) continue;
    if (first[l] < 0) first[l] = i;
    last[l] = i;
  }
  std::string text;
  for (int l = 0; l < levels; l++) text += " " + std::to_string(first[l]) + "-" + std::to_string(last[l]);
  printf("  levels: %zu pops, level spans%s\n", o.size(), text.c_str());
  for (int l = 0; l + 1 < levels; l++)
    if (first[l + 1] >= 0 && last[l] >= 0 && first[l + 1] < last[l] - 8)
      b.fail("level %d began at pop %d, level %d ended at %d", l + 1, first[l + 1], l, last[l]);
  for (int l = 0; l < levels; l++)
    if (first[l] < 0 || last[l] - first[l] + 2 < per_level * depth)
      b.fail("level %d has pops %d to %d, expected %d", l, first[l], last[l], per_level * depth);
}

static void test_backlog_limit(Bench &b) {
  start(b);
  int q = queue_of(30);
  b.config(q, true, 0, 0, 5);
  for (int i = 0; i < 20; i++) { b.offer(i & 1, q); b.tick(); }
  b.run(100);
  uint64_t r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 6) b.fail("backlog %d, expected 5 stored and 1 for the overflow", b.backlog_of(r));
  if (b.drops != 15) b.fail("%lu drops, expected 15", (unsigned long)b.drops);
  if (b.drop_returns_sent != 14) b.fail("%lu drop returns, expected 14", (unsigned long)b.drop_returns_sent);
  if (!((r >> 8) & 1)) b.fail("backlog limit flag not set");
  b.config(q, true, 100, 0, 5);
  b.drain(3000);
  b.run(50);
  r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 0) b.fail("backlog %d after the marker", b.backlog_of(r));
  if (b.delivered[q] != 6) b.fail("%lu delivered, expected 5 events and one marker", (unsigned long)b.delivered[q]);
  uint64_t before = b.direct_seen;
  b.offer(0, q);
  b.drain(500);
  if (b.direct_seen != before + 1) b.fail("queue did not return to the direct path after the marker");
}

// Offers events of q on slice 0 at the given rate until it has had the given number.
static void feed(Bench &b, int q, uint64_t events, double rate) {
  double acc = 0;
  while (b.offered[q] < events) {
    acc += rate;
    if (acc >= 1.0) { acc -= 1.0; b.offer(0, q); }
    b.tick();
  }
  while (!b.source[0].empty()) b.tick();
}

// Waits until every event of q has left or been counted in a drop marker, or
// until the store has nothing left for q. Events that no marker counts are
// reported, and then written off so that later checks of the queue can go on.
static void account(Bench &b, int q, const char *label, uint64_t bound = 100000) {
  uint64_t quiet = 0, last = 0;
  for (uint64_t i = 0; i < bound; i++) {
    uint64_t accounted = b.events_out[q] + b.drop_weight[q];
    if (accounted == b.offered[q]) break;
    if (accounted != last) { last = accounted; quiet = 0; }
    if (b.store[q].empty() && ++quiet > 20000) break;
    b.tick();
  }
  b.run(200);
  uint64_t accounted = b.events_out[q] + b.drop_weight[q];
  printf("  %s: %lu offered, %lu delivered, %lu in drop markers, %ld not accounted for\n", label,
         (unsigned long)b.offered[q], (unsigned long)b.events_out[q], (unsigned long)b.drop_weight[q],
         long(b.offered[q]) - long(accounted));
  if (accounted == b.offered[q]) return;
  char text[200];
  snprintf(text, sizeof text, "q%d: %lu events offered, %lu delivered and %lu in drop markers", q,
           (unsigned long)b.offered[q], (unsigned long)b.events_out[q], (unsigned long)b.drop_weight[q]);
  b.fail_unaccounted(long(b.offered[q]) - long(accounted), text);
  for (size_t &n = b.next_item[q]; n < b.items[q].size(); n++)
    if (!b.items[q][n].dropped) {
      b.fail("q%d seq%d was not dropped and never left", q, b.items[q][n].ev.seq);
      break;
    }
}

// The backlog is back to zero and the next event goes direct.
static void check_direct_again(Bench &b, int q) {
  b.drain(2000);
  b.run(50);
  uint64_t r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 0) b.fail("backlog %d after the drop markers", b.backlog_of(r));
  uint64_t before = b.direct_seen;
  b.offer(0, q);
  b.drain(500);
  if (b.direct_seen != before + 1) b.fail("queue did not return to the direct path after the markers");
}

// One queue with credit limit 16 and backlog limit 20 is held by the DPU while
// its events arrive, far beyond the backlog limit, and is then given credit.
// Every event offered must leave or be counted in a drop marker. While the
// queue is held its backlog is the stored events and one entry for the overflow.
static void held_backlog_round(Bench &b, int q, uint64_t events, double rate) {
  b.config(q, true, 16, 0, 20);
  b.held[q] = true;
  feed(b, q, events, rate);
  b.run(100);
  uint64_t r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != b.backlog_entries(q))
    b.fail("backlog read %d, expected %zu stored and 1 for the overflow", b.backlog_of(r), b.backlog_entries(q) - 1);
  b.held[q] = false;
  std::string label = "held for " + std::to_string(events);
  account(b, q, label.c_str());
}

static void test_held_past_16_bits(Bench &b) {
  start(b);
  int q = queue_of(150);
  held_backlog_round(b, q, 70000, 55.6 / 90.0);
  if (!b.errors.empty()) return;
  check_direct_again(b, q);
}

// A queue without credit and with backlog limit 65,535 stores 65,535 events
// and drops the next, so its backlog passes 16 bits and the read saturates.
static void test_backlog_past_16_bits(Bench &b) {
  start(b);
  int q = queue_of(157);
  b.config(q, true, 0, 0, 0xFFFF);
  feed(b, q, 0xFFFF + 4, 1.0);
  b.run(100);
  uint64_t r = b.config(q, false, 0, 0, 0);
  if (b.store[q].size() != 0x10000) b.fail("the store holds %zu entries of q%d, expected 65,536", b.store[q].size(), q);
  if (b.backlog_of(r) != 0xFFFF) b.fail("backlog read %d, expected the saturated 65535", b.backlog_of(r));
  b.config(q, true, 64, 0, 0xFFFF);
  b.drain(400000);
  check_direct_again(b, q);
}

// A queue without credit stores 20 events and then drops 65,545, so its
// overflow leaves in a marker of 65,535 and a last marker. Credit is then
// given by a configuration write with no credit messages, and the store answers
// late, so nothing but the recheck after the first marker brings the queue
// back to the issue lane.
// The sent count must equal the events at the DPU afterwards.
static void test_marker_recheck(Bench &b) {
  start(b);
  int q = queue_of(158);
  b.config(q, true, 0, 0, 20);
  feed(b, q, 20 + 0xFFFF + 10, 1.0);
  b.run(100);
  b.credits_enabled = false;
  b.store_latency = 40;
  b.config(q, true, 1000, 0, 20);
  b.drain(5000);
  b.run(50);
  uint64_t r = b.config(q, false, 0, 0, 0);
  uint16_t sent = r >> 48;
  printf("  marker recheck: %lu drops in markers, sent count %d, DPU received %d\n", (unsigned long)b.drop_weight[q],
         sent, b.received[q]);
  if (sent != b.received[q]) b.fail("q%d sent count %d, DPU received %d", q, sent, b.received[q]);
  if (b.backlog_of(r) != 0) b.fail("backlog %d after the drop markers", b.backlog_of(r));
  b.credits_enabled = true;
}

// 990,000 and 1,000,000 events at 55.6 M/s
static void test_held_990000(Bench &b) {
  start(b);
  int q = queue_of(154);
  held_backlog_round(b, q, 990000, 55.6 / 90.0);
  check_direct_again(b, q);
}

static void test_held_1000000(Bench &b) {
  start(b);
  int q = queue_of(155);
  held_backlog_round(b, q, 1000000, 55.6 / 90.0);
  check_direct_again(b, q);
}

// 1,100,000 events at 55.6 M/s, so the queue goes 19.8 ms without credit and
// its overflow has 1,099,964 drops, more than a 20-bit count holds.
static void test_held_1100000(Bench &b) {
  start(b);
  int q = queue_of(159);
  held_backlog_round(b, q, 1100000, 55.6 / 90.0);
  check_direct_again(b, q);
}

// The 16 direct and 20 stored events and then exactly 2^20 - 1 drops, all of
// which the store counts.
static void test_held_to_store_limit(Bench &b) {
  start(b);
  int q = queue_of(156);
  held_backlog_round(b, q, 36 + DROP_COUNT_MAX, 1.0);
  if (b.drops != DROP_COUNT_MAX) b.fail("%lu drops, expected %u", (unsigned long)b.drops, DROP_COUNT_MAX);
  check_direct_again(b, q);
}

// The overflow has 3,965 drops more than a 20-bit count holds, and the chunk
// markers of 65,535 must count them all.
static void test_held_past_cap(Bench &b) {
  start(b);
  int q = queue_of(151);
  held_backlog_round(b, q, (1u << 20) + 4000, 1.0);
  check_direct_again(b, q);
}

// A held queue overflows, and then the DPU returns one credit a millisecond
// while the queue's events keep arriving at 55.6 M/s, so its chunk markers of
// 65,535 leave while the overflow goes on. The overflow has 1,000 drops more
// than 2^20 - 1. The backlog must return to zero, so a close marker of the
// queue leaves and the queue goes direct again.
static void test_held_slow_markers(Bench &b) {
  start(b);
  int q = queue_of(153);
  const uint64_t millisecond = 90000, kept = 17, past = 1000;
  double rate = 55.6 / 90.0;
  b.config(q, true, 16, 0, 1);
  b.held[q] = true;
  feed(b, q, 800000, rate);
  b.held[q] = false;
  b.consume_period[q] = millisecond;
  uint64_t slow_start = b.cycle;
  feed(b, q, kept + DROP_COUNT_MAX + past, rate);
  uint64_t during = b.drop_weight[q];
  printf("  slow markers: %.1f ms of traffic after the first credit, %lu drops counted in markers meanwhile\n",
         double(b.cycle - slow_start) / millisecond, (unsigned long)during);
  if (during < 2 * 0xFFFF) b.fail("only %lu drops returned in markers while events arrived", (unsigned long)during);
  for (uint64_t i = 0; i < 20 * millisecond && !b.store[q].empty(); i++) b.tick();
  if (b.drops != DROP_COUNT_MAX + past) b.fail("%lu drops, expected %lu", (unsigned long)b.drops,
                                               (unsigned long)(DROP_COUNT_MAX + past));
  printf("  slow markers: the last marker popped %.1f ms after the first credit\n",
         double(b.cycle - slow_start) / millisecond);
  b.consume_period[q] = 0;
  account(b, q, "slow markers");
  b.offer(0, q, CODE_CLOSE_MARKER);
  b.drain(2000);
  if (b.markers_out != 1) b.fail("the close marker of q%d did not leave", q);
  check_direct_again(b, q);
}

// Queues of the other groups hold every entry of the chunk table, so a queue
// held past 65,535 drops cannot roll over and its count passes 65,535. Once an
// entry comes free, its next due drops roll over, one at every second drop. A
// third queue then overflows with the table full and is given credit while it
// stays full, so its count leaves from the head in markers of 65,535.
static void test_held_table_full(Bench &b) {
  start(b);
  int deferred = queue_of(175), split = queue_of(176);
  b.entries_elsewhere = CHUNK_SLOTS;

  // rollovers refused while the table is full
  b.config(deferred, true, 0, 0, 1000);
  feed(b, deferred, 140000, 1.0);
  b.run(100);
  uint32_t count = b.store[deferred].back().count;
  if (b.rollovers || count <= 0xFFFF) b.fail("%lu rollovers with the table full, count %u", (unsigned long)b.rollovers, count);
  b.entries_elsewhere = CHUNK_SLOTS - 1;
  feed(b, deferred, 140010, 1.0);
  b.run(100);
  printf("  table full: count %u without an entry, %lu rollovers once an entry was free\n", count,
         (unsigned long)b.rollovers);
  if (b.rollovers != 2) b.fail("%lu rollovers once an entry was free, expected 2", (unsigned long)b.rollovers);
  b.config(deferred, true, 64, 0, 1000);
  account(b, deferred, "deferred rollovers");
  check_direct_again(b, deferred);

  // markers of 65,535 from the head
  b.entries_elsewhere = CHUNK_SLOTS;
  uint64_t rollovers = b.rollovers;
  b.config(split, true, 0, 0, 1000);
  feed(b, split, 70000, 1.0);
  b.run(100);
  b.config(split, true, 64, 0, 1000);
  account(b, split, "split at the head");
  printf("  table full: %lu drop markers of the split queue\n", (unsigned long)b.drop_markers[split]);
  if (b.rollovers != rollovers || b.drop_markers[split] != 2)
    b.fail("%lu rollovers and %lu markers for the split queue, expected 0 and 2",
           (unsigned long)(b.rollovers - rollovers), (unsigned long)b.drop_markers[split]);
  b.entries_elsewhere = 0;
  check_direct_again(b, split);
}

// Twelve held queues overflow together with their events interleaved, so
// that nearly every drop return is for another queue than the one before,
// while a queue with a deep backlog replays every cycle. Then one held queue
// drops alone, so that its returns are summed. The drop returns take only the
// cycles that the replays leave, and the drop return FIFO must not overflow.
static void test_overflow_together(Bench &b) {
  start(b);
  int replaying = queue_of(160);
  std::vector<int> held;
  for (int k = 161; k < 173; k++) held.push_back(queue_of(k));
  b.store_latency = 1;
  b.config(replaying, true, 0, 0, 60000);
  for (int i = 0; i < 40000; i++) { b.offer(i & 1, replaying); b.tick(); }
  while (!b.source[0].empty() || !b.source[1].empty()) b.tick();
  for (int q : held) {
    b.config(q, true, 2, 1, 2);
    b.held[q] = true;
  }
  b.config(replaying, true, 8000, 0, 60000);
  b.run(300);

  std::uniform_real_distribution<double> u(0, 1);
  struct Window { uint64_t cycles, replays, returns; };
  auto measure = [&](const char *name, double out_rate, int cycles, int sources, double rate) {
    b.out_rate = out_rate;
    b.run(500);
    Window w{uint64_t(cycles), b.delivered[replaying], b.drop_returns_sent};
    int next = 0;
    for (int i = 0; i < cycles; i++) {
      for (int s = 0; s < 2; s++)
        if (sources && u(b.rng) < rate) b.offer(s, held[next++ % sources]);
      b.tick();
    }
    w.replays = b.delivered[replaying] - w.replays;
    w.returns = b.drop_returns_sent - w.returns;
    printf("  overflow together, %s: %.3f replays a cycle, %lu drop returns in %lu cycles\n", name,
           double(w.replays) / w.cycles, (unsigned long)w.returns, (unsigned long)w.cycles);
    return w;
  };

  // The return lane is busy with replays, so each drop return that is not
  // summed takes a cycle from them. Together they must fill the lane.
  measure("alone", 1.0, 3000, 0, 0);
  Window together = measure("twelve held queues", 1.0, 8000, int(held.size()), 0.3);
  if (together.replays + together.returns < 0.95 * together.cycles)
    b.fail("replays and drop returns took %lu of %lu return lane cycles", (unsigned long)(together.replays + together.returns),
           (unsigned long)together.cycles);
  measure("one held queue", 1.0, 4000, 1, 0.3);

  // At the 22.2 M/s of an event link, with the rest of 55.6 M/s dropped
  const double link = 22.2 / 90.0;
  Window link_alone = measure("alone at the link rate", link, 4000, 0, 0);
  Window link_together = measure("twelve held queues at the link rate", link, 8000, int(held.size()), (55.6 - 22.2) / 90.0 / 2);
  if (link_together.replays < 0.95 * link_alone.replays * link_together.cycles / link_alone.cycles)
    b.fail("the replaying queue kept %lu of %lu replays", (unsigned long)link_together.replays,
           (unsigned long)(link_alone.replays * link_together.cycles / link_alone.cycles));
  if (b.store[replaying].empty()) b.fail("the replaying queue ran out of backlog");
  b.out_rate = 1.0;
  for (int q : held) b.held[q] = false;
  b.config(replaying, true, 8000, 0, 60000);
  b.drain(200000);
  b.run(100);
  for (int q : held) {
    uint64_t r = b.config(q, false, 0, 0, 0);
    if (b.backlog_of(r) != 0) b.fail("q%d backlog %d left", q, b.backlog_of(r));
  }
}

// A held queue takes 2^20 - 2^16 - 1 - 4,000 events. Events keep coming at
// 55.6 M/s once credit is given, and the store keeps dropping until its last
// marker. Every event must be accounted for and the backlog must return to zero.
static void test_held_to_cap_then_traffic(Bench &b) {
  start(b);
  int q = queue_of(152);
  b.config(q, true, 16, 0, 20);
  b.held[q] = true;
  while (b.offered[q] < 0xEFFFFu - 4000) { b.offer(0, q); b.tick(); }
  while (!b.source[0].empty()) b.tick();
  b.run(100);
  b.held[q] = false;
  double acc = 0;
  for (int i = 0; i < 3000; i++) {
    acc += 55.6 / 90.0;
    if (acc >= 1.0) { acc -= 1.0; b.offer(0, q); }
    b.tick();
  }
  b.run(20000);
  uint64_t r = b.config(q, false, 0, 0, 0);
  uint64_t accounted = b.events_out[q] + b.drop_weight[q];
  printf("  held to the cap, then traffic: %lu offered, %lu delivered, %lu in drop markers, backlog %d left\n",
         (unsigned long)b.offered[q], (unsigned long)b.events_out[q], (unsigned long)b.drop_weight[q],
         b.backlog_of(r));
  if (b.backlog_of(r) != 0) b.fail("backlog %d left after the drop markers", b.backlog_of(r));
  if (accounted != b.offered[q])
    b.fail("q%d: %lu events offered, %lu delivered and %lu in drop markers", q, (unsigned long)b.offered[q],
           (unsigned long)b.events_out[q], (unsigned long)b.drop_weight[q]);
}

// R3: the hot queue goes into retry for 1 us and must come back to the direct path.
static void test_hot_recovery(Bench &b) {
  start(b);
  int q = queue_of(100);
  b.config(q, true, 32, 0, 4000);
  b.out_rate = 0.74;
  b.store_latency = getenv("TB_STORE_LATENCY") ? atoi(getenv("TB_STORE_LATENCY")) : 1;
  double rate = 55.6 / 90.0, acc = 0;
  int phase_cycles = 90;       // 1 us full report
  uint64_t recovered_at = 0, full_start = 0;
  uint64_t direct_before = 0;
  for (int i = 0; i < 12000; i++) {
    acc += rate;
    if (acc >= 1.0) { acc -= 1.0; b.offer(0, q); }
    if (i == 2000) { b.held[q] = true; full_start = b.cycle; direct_before = b.direct_seen; }
    if (i == 2000 + phase_cycles) b.held[q] = false;
    b.tick();
    if (getenv("TB_DEBUG") && i % 500 == 0)
      printf("    cycle %d pushes %lu pops %lu voids %lu delivered %lu\n", i, (unsigned long)b.pushes,
             (unsigned long)b.pops, (unsigned long)b.voids, (unsigned long)b.delivered[q]);
    if (i > 2000 + phase_cycles && !recovered_at && b.pushes > 0 && b.direct_seen > direct_before + 32) {
      recovered_at = b.cycle;
    }
  }
  printf("  hot queue: %lu pushed to retry, back on the direct path %ld cycles after the full report began\n",
         (unsigned long)b.pushes, recovered_at ? long(recovered_at - full_start) : -1L);
  if (b.pushes == 0) b.fail("the full report sent nothing to retry");
  if (!recovered_at) b.fail("hot queue never returned to the direct path");
  b.drain(20000);
  // back in retry for good shows as pushes among the last events
  size_t late_pushed = 0, total = b.items[q].size();
  for (size_t i = total > 2000 ? total - 2000 : 0; i < total; i++) late_pushed += b.items[q][i].pushed;
  if (late_pushed) b.fail("%zu of the last 2000 events of the hot queue went to retry", late_pushed);
}

// Reset in mid traffic, an event offered in the first cycle after reset.
static void test_reset(Bench &b) {
  start(b);
  for (int k = 0; k < 6; k++) b.config(queue_of(k), true, 8, 0, 1000);
  b.held[queue_of(2)] = true;
  for (int i = 0; i < 300; i++) { b.offer(i & 1, queue_of(i % 6)); b.tick(); }
  b.dut->rst = 1;
  for (int i = 0; i < 5; i++) {
    b.tick();
    if (b.dut->ev_ready) b.fail("ev_ready in reset");
  }
  b.reset_models();
  b.dut->rst = 0;
  int q = queue_of(3);
  b.offer(0, q);
  int waited = 0;
  while (!b.source[0].empty() && waited < 2000) {
    b.set_inputs();
    b.dut->clk = 0;
    b.dut->eval();
    if (b.dut->push_valid || b.dut->pop_valid || b.dut->out_valid || b.dut->qcfg_ready)
      b.fail("port active during the clear");
    b.sample();
    b.dut->clk = 1;
    b.dut->eval();
    b.check_sim_errors();
    b.cycle++;
    waited++;
  }
  printf("  reset: first event taken %d cycles after reset\n", waited);
  if (waited < GROUP_QUEUES) b.fail("event taken after %d cycles, before the clear ended", waited);
  // limits are zero after reset, so the event goes to retry until configured
  b.run(30);
  if (b.pushes != 1) b.fail("event after reset was not sent to retry (no credit)");
  uint64_t r = b.config(q, false, 0, 0, 0);
  if ((r >> 32) != 0 || ((r >> 16) & 0xFFFF) != 1) b.fail("state not cleared by reset: %016lx", (unsigned long)r);
  b.config(q, true, 8, 0, 1000);
  b.drain(3000);
}

// Random traffic with holds, drops, a slow store and a slow link.
static void random_round(Bench &b, int round) {
  start(b);
  b.rng.seed(100 + round);
  std::uniform_real_distribution<double> u(0, 1);
  const int queues = 24;
  for (int k = 0; k < queues; k++)
    b.config(queue_of(k * 13 % GROUP_QUEUES), true, 4 + k % 20, k % 3, 6 + k % 30);
  b.store_latency = 1 + round;
  b.drop_return_delay = 2 + 5 * round;
  b.push_ready_rate = 0.6 + 0.15 * round;
  b.out_rate = 0.5 + 0.2 * round;
  b.credit_period = 1 + 2 * round;   // back-to-back messages of one queue in round 0
  int traffic = getenv("TB_TRAFFIC") ? atoi(getenv("TB_TRAFFIC")) : 20000;
  for (int i = 0; i < traffic; i++) {
    for (int s = 0; s < 2; s++)
      if (u(b.rng) < 0.3) b.offer(s, queue_of(int(u(b.rng) * queues) * 13 % GROUP_QUEUES));
    if (i % 700 == 0) {
      int k = int(u(b.rng) * queues);
      int q = queue_of(k * 13 % GROUP_QUEUES);
      b.held[q] = !b.held[q];
    }
    // new levels for queues that may be replaying, where messages leave room
    if (round > 0 && i % 61 == 0) {
      int k = int(u(b.rng) * queues);
      b.config(queue_of(k * 13 % GROUP_QUEUES), true, 4 + k % 20, int(u(b.rng) * SCHED_PRIORITIES), 6 + k % 30);
    }
    b.tick();
  }
  for (int q = 0; q < 1024; q++) b.held[q] = false;
  b.credit_period = 4;         // a configuration access needs a cycle without a message
  b.drain(200000);
  printf("  random %d: %lu pushes, %lu drops, %lu pops, %lu empty pops, %lu direct, %lu replayed\n", round,
         (unsigned long)b.pushes, (unsigned long)b.drops, (unsigned long)b.pops, (unsigned long)b.voids,
         (unsigned long)b.direct_seen, (unsigned long)b.retry_seen);
  if (b.voids == 0) b.fail("no empty pop was exercised");
  // every credit taken for an empty pop must come back
  b.run(3000);
  for (int k = 0; k < queues; k++) {
    int q = queue_of(k * 13 % GROUP_QUEUES);
    uint64_t r = b.config(q, false, 0, 0, 0);
    uint16_t sent = r >> 48;
    if (sent != b.received[q]) b.fail("q%d sent count %d, DPU received %d", q, sent, b.received[q]);
    if (b.backlog_of(r) != 0) b.fail("q%d backlog %d left", q, b.backlog_of(r));
  }
}

static void test_random(Bench &b) {
  for (int round = 0; round < 3 && b.errors.empty(); round++) random_round(b, round);
}


// A close marker behind an overflow of its queue, first by the backlog
// limit and then by a store without room, must leave once, after the drop
// marker that stands for the earlier events of its flow.
static void marker_overflow_round(Bench &b, bool store_full) {
  start(b);
  int q = queue_of(33);
  b.config(q, true, 0, 0, store_full ? 1000 : 5);
  if (store_full) b.store_room = 4;
  for (int i = 0; i < 8; i++) { b.offer(0, q); b.tick(); }
  b.offer(0, q, CODE_CLOSE_MARKER);
  for (int i = 0; i < 6; i++) { b.offer(1, q); b.tick(); b.tick(); }
  b.run(300);
  if (b.markers_out) b.fail("marker left while its queue had no credit");
  if (!b.drops) b.fail("the queue did not overflow");
  uint64_t r = b.config(q, false, 0, 0, 0);
  int backlog = b.backlog_of(r);
  b.config(q, true, 100, 0, store_full ? 1000 : 5);
  b.drain(5000);
  printf("  marker %s: %lu drops, backlog %d at the release, %lu of %lu markers out\n",
         store_full ? "behind a full store" : "behind the backlog limit", (unsigned long)b.drops, backlog,
         (unsigned long)b.markers_out, (unsigned long)b.markers_in);
  if (b.markers_out != 1) b.fail("%lu markers left, expected 1", (unsigned long)b.markers_out);
  b.run(50);
  r = b.config(q, false, 0, 0, 0);
  if (b.backlog_of(r) != 0) b.fail("backlog %d after the markers", b.backlog_of(r));
}

static void test_marker_overflow(Bench &b) {
  marker_overflow_round(b, false);
  if (b.errors.empty()) marker_overflow_round(b, true);
}

// Many close markers on held queues at once, more than the marker FIFO
// holds, with traffic on other queues.
static void test_marker_flood(Bench &b) {
  start(b);
  std::uniform_real_distribution<double> u(0, 1);
  for (int k = 0; k < 12; k++) b.config(queue_of(40 + k), true, 2 + k % 3, k % 3, 3 + k % 4);
  for (int k = 0; k < 6; k++) b.held[queue_of(40 + k)] = true;
  int sent = 0;
  for (int i = 0; i < 6000; i++) {
    for (int s = 0; s < 2; s++)
      if (u(b.rng) < 0.3) {
        int q = queue_of(40 + int(u(b.rng) * 12));
        bool marker = u(b.rng) < 0.08;
        b.offer(s, q, marker ? CODE_CLOSE_MARKER : 0);
        sent += marker;
      }
    if (i == 4000)
      for (int k = 0; k < 6; k++) b.held[queue_of(40 + k)] = false;
    b.tick();
  }
  b.drain(40000);
  printf("  marker flood: %d markers offered, %lu taken, %lu out, %lu drops\n", sent, (unsigned long)b.markers_in,
         (unsigned long)b.markers_out, (unsigned long)b.drops);
  if (b.markers_out != b.markers_in || b.markers_in != uint64_t(sent)) b.fail("markers lost");
}

// Replays start only while second_hold is low, and out_level counts the
// outbound and hold FIFO entries.
static void test_second_hold(Bench &b) {
  start(b);
  int q = queue_of(70);
  b.config(q, true, 0, 0, 1000);
  for (int i = 0; i < 30; i++) { b.offer(0, q); b.tick(); }
  b.run(50);
  b.dut->second_hold = 1;
  b.config(q, true, 100, 0, 1000);
  uint64_t pops0 = b.pops;
  b.run(300);
  if (b.pops != pops0) b.fail("%lu pops while second_hold was high", (unsigned long)(b.pops - pops0));
  b.dut->second_hold = 0;
  b.run(12);
  if (b.pops == pops0) b.fail("no pop after second_hold fell");
  // high again in mid replay, at most two more pops get through the registers
  b.dut->second_hold = 1;
  b.run(3);
  uint64_t pops1 = b.pops;
  b.run(200);
  if (b.pops != pops1) b.fail("%lu pops later than 3 cycles after second_hold rose", (unsigned long)(b.pops - pops1));
  b.dut->second_hold = 0;
  b.drain(3000);

  // out_level with the link stopped
  int d = queue_of(71);
  b.config(d, true, 64, 0, 1000);
  b.out_rate = 0;
  b.out_tokens = 0;
  for (int i = 0; i < 20; i++) { b.offer(i & 1, d); b.tick(); }
  b.run(30);
  int level = b.dut->out_level;
  printf("  second hold: out_level %d with 20 events waiting\n", level);
  if (level != 20) b.fail("out_level %d, expected 20", level);
  b.out_rate = 1.0;
  b.drain(2000);
  b.run(5);
  if (b.dut->out_level != 0) b.fail("out_level %d after the drain", int(b.dut->out_level));
}

// No event of a queue passes a replay of that queue, in either direction:
// direct events arrive while the queue replays, and a direct event waits in
// the hold FIFO while the return lane fills the outbound port and a later
// event of its queue is replayed.
static void test_replay_order(Bench &b) {
  start(b);
  int q = queue_of(80);
  b.store_latency = 3;
  b.config(q, true, 6, 0, 1000);
  b.held[q] = true;
  for (int i = 0; i < 30; i++) { b.offer(i & 1, q); b.tick(); }
  b.held[q] = false;
  for (int i = 0; i < 400; i++) { b.offer(i & 1, q); b.tick(); }
  b.drain(5000);
  printf("  replay order, one queue: %lu direct, %lu replayed\n", (unsigned long)b.direct_seen,
         (unsigned long)b.retry_seen);
  if (!b.retry_seen || !b.direct_seen) b.fail("the queue did not mix direct and replayed events");

  // Two queues on level 1 replay, one of them with a longer store latency,
  // and keep the return lane busy. The tested queue, on level 0 with a
  // short latency, sends one event direct with its last credit and the next
  // to the retry store, and then gets the credit of the earlier events back,
  // so its replay can return while the direct event waits in the hold FIFO.
  start(b);
  int busy_queue = queue_of(90), fast_queue = queue_of(91), t = queue_of(120);
  b.queue_latency[busy_queue] = 12;
  b.store_latency = 1;
  b.config(busy_queue, true, 0, 1, 8000);
  b.config(fast_queue, true, 0, 1, 8000);
  for (int i = 0; i < 2000; i++) { b.offer(0, busy_queue); b.offer(1, fast_queue); b.tick(); }
  while (!b.source[0].empty() || !b.source[1].empty()) b.tick();
  b.config(t, true, 2, 0, 1000);
  b.credits_enabled = false;
  b.config(busy_queue, true, 8000, 1, 8000);
  b.config(fast_queue, true, 8000, 1, 8000);
  b.run(100);
  int rounds = 0;
  uint64_t busy = 0, window = 0;
  while (rounds < 30 && !b.store[busy_queue].empty()) {
    uint16_t before = b.received[t];
    b.offer(0, t);
    for (int i = 0; i < 200 && b.consumed[t] == before; i++) b.tick();
    uint16_t sent = b.received[t];
    b.offer(0, t);                 // direct with the last credit
    b.offer(1, t);                 // retry
    for (int i = 0; i < 6; i++) { busy += b.dut->pop_event_valid; window++; b.tick(); }
    b.force_credit = true;         // the credit of the events before the last two
    b.force_queue = t;
    b.force_count = sent;
    for (int i = 0; i < 60; i++) { busy += b.dut->pop_event_valid; window++; b.tick(); }
    b.force_credit = true;
    b.force_queue = t;
    b.force_count = b.consumed[t];
    b.run(10);
    rounds++;
  }
  b.credits_enabled = true;
  b.drain(100000);
  printf("  replay order, hold FIFO: %d rounds, return lane busy in %lu of %lu cycles\n", rounds,
         (unsigned long)busy, (unsigned long)window);
  if (rounds < 10) b.fail("only %d rounds while the busy queue replayed", rounds);
}


// Review case T3. A direct event of queue t waits in the hold FIFO while
// returns take the outbound port in every cycle, and the next event of t goes
// to the retry store and gets its credit at once. Eight level-1 queues replay
// from the SRAM, whose answers are held for 40 cycles and then come due
// together, and t's answers come from the pool and pass them, as pool answers
// pass SRAM answers of other queues in the router. t's replay must not leave
// ahead of its direct event.
static void test_hold_fifo_pass(Bench &b) {
  start(b);
  std::vector<int> busy;
  for (int k = 130; k < 138; k++) busy.push_back(queue_of(k));
  int t = queue_of(140);
  b.credits_enabled = false;
  b.store_latency = 1;
  b.pool_answer[t] = true;
  for (int q : busy) b.config(q, true, 0, 1, 8000);
  for (int i = 0; i < 2400; i++) {
    b.offer(0, busy[i % 8]);
    b.offer(1, busy[(i + 4) % 8]);
    b.tick();
  }
  while (!b.source[0].empty() || !b.source[1].empty()) b.tick();
  b.config(t, true, 2, 0, 1000);
  for (int q : busy) b.config(q, true, 8000, 1, 8000);
  b.run(100);

  int rounds = 0, formed = 0;
  for (; rounds < 24 && b.errors.empty(); rounds++) {
    size_t left = SIZE_MAX;
    for (int q : busy) left = std::min(left, b.store[q].size());
    if (left < 20) { b.fail("the busy queues ran out of backlog after %d rounds", rounds); break; }

    // one event of t taken and consumed, so t has one credit left
    uint16_t before = b.consumed[t];
    b.offer(0, t);
    for (int i = 0; i < 300 && b.consumed[t] == before; i++) b.tick();
    uint16_t sent = b.received[t];

    // answers pile up, then come due together
    b.answers_held = true;
    b.run(40);
    b.answers_held = false;
    b.run(rounds % 6);

    size_t first = b.items[t].size();
    b.offer(0, t);                 // direct with the last credit
    b.offer(0, t);                 // retry
    bool returns_every_cycle = true;
    for (int i = 0; i < 40; i++) {
      if (b.items[t].size() == first + 2 && b.items[t][first + 1].pushed) break;
      b.tick();
      returns_every_cycle = returns_every_cycle && b.dut->pop_event_valid;
    }
    if (b.items[t].size() != first + 2 || !b.items[t][first + 1].pushed || b.items[t][first].pushed) {
      b.fail("round %d: the two events of q%d did not go direct and to retry", rounds, t);
      break;
    }
    b.force_credit = true;         // the credit of the event before the last two
    b.force_queue = t;
    b.force_count = sent;
    if (returns_every_cycle && b.next_item[t] == first) formed++;

    for (int i = 0; i < 400 && (b.next_item[t] != b.items[t].size() || b.consumed[t] != b.received[t]); i++) b.tick();
    b.force_credit = true;
    b.force_queue = t;
    b.force_count = b.consumed[t];
    b.run(10);
  }
  b.credits_enabled = true;
  b.drain(100000);
  printf("  hold FIFO pass: %d rounds, %d with the credit returned while the direct event waited behind returns\n",
         rounds, formed);
  if (formed < rounds / 2) b.fail("only %d of %d rounds formed the case", formed, rounds);
}

// A queue's eligible bit is set again while the picker is looking at its
// stale word flag. The queue shares its word with a replaying queue of a
// lower level, so the word stays occupied. The new event is offered at
// every delay after the queue's last replay was issued, and it must still
// be replayed without any other write to the queue.
static void test_flag_race(Bench &b) {
  start(b);
  int tested = queue_of(200), other = queue_of(201);
  b.credits_enabled = false;
  b.queue_latency[other] = 30;
  b.config(other, true, 0, SCHED_PRIORITIES - 1, 8000);
  for (int i = 0; i < 3000; i++) { b.offer(1, other); b.tick(); }
  while (!b.source[1].empty()) b.tick();
  b.config(other, true, 8000, SCHED_PRIORITIES - 1, 8000);
  int late = 0;
  for (int delay = 0; delay < 40 && b.errors.empty(); delay++) {
    b.config(tested, true, 0, 1, 1000);
    uint16_t before = b.received[tested];
    b.offer(0, tested);
    while (!b.source[0].empty()) b.tick();
    b.run(8);
    b.config(tested, true, 1000, 1, 1000);    // replays the first event
    for (int i = 0; i < delay; i++) {
      if (uint16_t(b.received[tested] - before) == 0 && i == delay - 1 && delay > 30)
        b.fail("first event of q%d not replayed %d cycles after its credit", tested, delay);
      b.tick();
    }
    b.offer(0, tested);                       // pushed with credit while the first is in flight
    int waited = 0;
    while (uint16_t(b.received[tested] - before) < 2 && waited < 2000) { b.tick(); waited++; }
    if (waited >= 2000) b.fail("second event of q%d not replayed with delay %d", tested, delay);
    late = std::max(late, waited);
  }
  printf("  flag race: the second event left at most %d cycles after its offer\n", late);
  if (b.store[other].empty()) b.fail("the other queue ran out of backlog");
  b.credits_enabled = true;
  b.drain(200000);
}

// A backlog at the lowest level replays from a slow store while eight
// queues of level 0 run direct well inside their limits, so nearly every
// credit message is for a level-0 queue with nothing to replay. Those
// messages must not take the issue lane from the backlog.
static void test_lower_level_replay(Bench &b) {
  start(b);
  const int depth = 240, latency = 20;
  int low = queue_of(96);
  std::vector<int> direct;
  for (int k = 97; k < 105; k++) {
    direct.push_back(queue_of(k));
    b.config(direct.back(), true, 64, 0, 1000);
  }
  b.config(low, true, 0, SCHED_PRIORITIES - 1, 1000);
  for (int i = 0; i < depth; i++) { b.offer(0, low); b.tick(); }
  while (!b.source[0].empty()) b.tick();
  b.store_latency = latency;
  std::uniform_real_distribution<double> u(0, 1);
  b.config(low, true, 1000, SCHED_PRIORITIES - 1, 1000);
  uint64_t begin = b.cycle, done = 0, direct_before = b.direct_seen;
  for (int i = 0; i < 40000 && !done; i++) {
    if (u(b.rng) < 0.3) b.offer(1, direct[i % direct.size()]);
    b.tick();
    if (b.delivered[low] >= uint64_t(depth)) done = b.cycle;
  }
  // one queue replays MAX_INFLIGHT events in a loop of 1 + latency cycles
  double alone = double(depth) * (1 + latency) / SCHED_MAX_INFLIGHT;
  printf("  lower level: %d replays in %ld cycles (%.0f for the queue alone), %lu direct events meanwhile\n",
         depth, done ? long(done - begin) : -1L, alone, (unsigned long)(b.direct_seen - direct_before));
  if (!done) b.fail("the level %d backlog did not replay", SCHED_PRIORITIES - 1);
  else if (double(done - begin) > 1.25 * alone)
    b.fail("the level %d backlog took %lu cycles, more than 1.25 x %.0f", SCHED_PRIORITIES - 1,
           (unsigned long)(done - begin), alone);
  b.drain(20000);
}

// A queue drains while its store answers slowly, and events of other queues
// follow its events on the same input. They must not wait for the drain,
// and the drained queue must be direct again afterwards.
// A backlog of two without credit, then credit, with the store answering the queue late
static void short_backlog(Bench &b, int q, int latency) {
  b.config(q, true, 0, 0, 1000);
  for (int i = 0; i < 2; i++) { b.offer(0, q); b.tick(); }
  while (!b.source[0].empty()) b.tick();
  b.run(20);
  b.queue_latency[q] = latency;
  b.config(q, true, 64, 0, 1000);
}

static void test_drain_input(Bench &b) {
  start(b);
  int hot = queue_of(60);
  std::vector<int> other = {queue_of(61), queue_of(62), queue_of(63)};
  for (int q : other) b.config(q, true, 64, 0, 1000);
  short_backlog(b, hot, 40);
  for (int i = 0; i < 1200; i++) {
    if (i % 6 == 0) b.offer(0, i % 12 ? other[(i / 12) % 3] : hot);
    b.tick();
  }
  b.drain(20000);
  uint64_t worst = 0;
  for (int q : other) worst = std::max(worst, b.worst_wait[q]);
  size_t pushed = 0;
  for (const Item &it : b.items[hot]) pushed += it.pushed;
  printf("  drain: other queues waited at most %lu cycles at the input, %zu of %zu events of the drained queue pushed\n",
         (unsigned long)worst, pushed, b.items[hot].size());
  if (worst > 16) b.fail("events of other queues waited %lu cycles behind a drain", (unsigned long)worst);
  if (b.items[hot].empty() || b.items[hot].back().pushed) b.fail("the drained queue did not return to the direct path");
}

// A draining queue's event that finds the park FIFO full, and an open queue's event behind it on
// the same input. The store answers the drained queue late, so the drain cannot complete. The
// open queue's event is offered as soon as the draining queue's events pile up at the input,
// and its wait is counted from its offer.
static const uint64_t HELD_DRAIN_BOUND = 12;

static void test_drain_held(Bench &b) {
  start(b);
  int draining = queue_of(80), open = queue_of(81);
  b.config(open, true, 64, 0, 1000);
  short_backlog(b, draining, 160);
  int held = 0;
  for (int round = 0; round < 2; round++) {
    for (int i = 0; i < 64 && b.source[0].size() < 3; i++) { b.offer(0, draining); b.tick(); }
    if (b.source[0].size() >= 3) held++;
    b.offer(0, open);
    b.run(300);
  }
  b.drain(40000);
  printf("  held drain: %d of 2 rounds held the input, the open queue's event waited at most %lu cycles\n", held,
         (unsigned long)b.worst_wait[open]);
  if (!held) b.fail("the draining queue's events never filled the park FIFO");
  if (b.worst_wait[open] > HELD_DRAIN_BOUND)
    b.fail("an open queue's event waited %lu cycles behind a draining queue's event, bound %lu",
           (unsigned long)b.worst_wait[open], (unsigned long)HELD_DRAIN_BOUND);
}

// ============================================================
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  // An $error would stop the whole run. It is counted instead and fails the test that raised it.
  Verilated::threadContextp()->fatalOnError(false);
  const char *only = nullptr;
  unsigned shard = 0, shards = 1;
  for (int i = 1; i < argc; i++) {
    if (!strncmp(argv[i], "+test=", 6)) only = argv[i] + 6;
    if (!strncmp(argv[i], "+shard=", 7) && sscanf(argv[i] + 7, "%u/%u", &shard, &shards) != 2) shards = 1;
  }

  std::vector<std::pair<std::string, TestBody>> tests = {
      {"direct_path", test_direct},
      {"exhaust_and_replay", test_exhaust_replay},
      {"held_queue_rate", test_held_queue},
      {"lost_credit_refresh", test_lost_credit},
      {"stale_credit", test_stale_credit},
      {"priority_round_robin", test_priority},
      {"priority_levels", test_priority_levels},
      {"flag_race", test_flag_race},
      {"lower_level_replay", test_lower_level_replay},
      {"backlog_limit_marker", test_backlog_limit},
      {"held_past_16_bits", test_held_past_16_bits},
      {"backlog_past_16_bits", test_backlog_past_16_bits},
      {"held_to_store_limit", test_held_to_store_limit},
      {"marker_recheck", test_marker_recheck},
      {"held_past_cap", test_held_past_cap},
      {"held_990000", test_held_990000},
      {"held_1000000", test_held_1000000},
      {"held_1100000", test_held_1100000},
      {"held_slow_markers", test_held_slow_markers},
      {"held_table_full", test_held_table_full},
      {"overflow_together", test_overflow_together},
      {"held_to_cap_then_traffic", test_held_to_cap_then_traffic},
      {"hot_queue_recovery", test_hot_recovery},
      {"drain_input", test_drain_input},
      {"drain_held", test_drain_held},
      {"reset_mid_traffic", test_reset},
      {"random_traffic", test_random},
      {"marker_overflow", test_marker_overflow},
      {"marker_flood", test_marker_flood},
      {"second_hold_yield", test_second_hold},
      {"replay_order", test_replay_order},
      {"hold_fifo_pass", test_hold_fifo_pass},
  };

  // shard k of n takes every n-th test, so that run.sh can spread the long ones over cores
  int passed = 0, failed = 0;
  for (size_t index = 0; index < tests.size(); index++) {
    auto &t = tests[index];
    if (only && t.first != only) continue;
    if (!only && shards > 1 && index % shards != shard) continue;
    Bench b;
    b.dut = new Vcredit_scheduler;
    b.dut->clk = 0;
    b.dut->rst = 1;
    b.dut->second_hold = 0;
    b.dut->eval();
    t.second(b);
    if (b.errors.empty()) {
      printf("PASS %s\n", t.first.c_str());
      passed++;
    } else {
      std::string names;
      for (auto &c : b.checks) names += (names.empty() ? "" : ",") + c;
      printf("FAIL %s [%s] (%s)\n", t.first.c_str(), names.c_str(), b.errors[0].c_str());
      for (size_t i = 1; i < b.errors.size(); i++) printf("     %s\n", b.errors[i].c_str());
      failed++;
    }
    b.dut->final();
    delete b.dut;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
