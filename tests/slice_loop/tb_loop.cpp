// The slice unit testbench is compiled into this file for its model and checks, with its own
// main renamed, so that both benches always judge the slice by the same rules.
#define main slice_unit_main
#include "tb_slice.cpp"
#undef main

#include <algorithm>

namespace {

// STIMULUS
// Arrivals of one flow in blocks: in-order runs, shuffled windows of up to eight numbers,
// numbers beyond the 32-number window sent ahead of the window they skip, late numbers,
// duplicates of numbers sent early, and now and then a lost number that only the gap timeout
// skips. Numbers start near the top of the 16-bit range, so they wrap during the run.
struct Stimulus {
  std::mt19937 rng{2024};
  unsigned next = 61000;
  std::vector<unsigned> order;
  std::vector<unsigned> lost;
  unsigned since_loss = 0;

  unsigned pick(unsigned range) { return unsigned(rng() % range); }
  void send(unsigned seq) { order.push_back(seq & 0xffff); }

  void block() {
    unsigned choice = pick(100);
    if (choice < 30) {
      for (unsigned k = 1 + pick(8); k; k--) send(next++);
    } else if (choice < 60) {
      std::vector<unsigned> window;
      for (unsigned k = 2 + pick(7); k; k--) window.push_back(next++);
      std::shuffle(window.begin(), window.end(), rng);
      for (size_t i = 0; i < window.size(); i++) {
        send(window[i]);
        if (i + 1 < window.size() && pick(4) == 0) send(window[pick(unsigned(i + 1))]);
      }
    } else if (choice < 75) {
      unsigned far = 1 + pick(8), base = next;
      for (unsigned k = 0; k < far; k++) send(base + 33 + k);
      if (pick(2)) send(base + 33 + pick(far));
      std::vector<unsigned> window;
      for (unsigned k = 1; k <= 32; k++) window.push_back(base + k);
      if (pick(2)) {
        std::shuffle(window.begin(), window.end(), rng);
        for (unsigned s : window) send(s);
        send(base);
      } else {
        send(base);
        for (unsigned s : window) send(s);
      }
      next = base + 33 + far;
    } else if (choice < 90) {
      if (next > 61400) {
        unsigned seq = next - 60 - pick(300);
        if (std::find(lost.begin(), lost.end(), seq & 0xffff) == lost.end()) send(seq);
      }
    } else if (since_loss > 1500) {
      lost.push_back(next & 0xffff);
      next++;
      since_loss = 0;
    }
  }

  void make(unsigned count) {
    while (order.size() < count) {
      size_t before = order.size();
      block();
      since_loss += unsigned(order.size() - before);
    }
  }
};

// Host operations are offered one at a time with random gaps: a flow read, a touch, or an
// open of the open flow with another queue, which the slice must refuse.
void test_hot_loop(Bench& b) {
  const unsigned flow = 2345, queue = 17, engines = 0x06;
  const unsigned tick = 96;
  b.gap_timeout = 2;
  b.open(flow, queue, engines, 61000);
  b.drain();

  Stimulus stimulus;
  stimulus.make(12000);
  for (unsigned seq : stimulus.order) b.arrive(flow, seq, 1 + (seq & 0x3f), (seq * 3) & 0xffff);

  b.issue_cycles.clear();
  b.arrival_accept_cycles.clear();
  b.s4_log.clear();
  b.counted = {};
  std::mt19937 rng(99);
  uint64_t next_host = b.cycle + 20;
  unsigned host_ops = 0, refused_opens = 0, not_ready = 0, idle_s4 = 0, max_first = 0, max_order = 0;
  std::array<unsigned, 4> arrival_class{};  // in order, 1 to 32 ahead, beyond 32, late
  uint64_t first = b.cycle;

  while (!b.offer_arrivals.empty()) {
    if (b.cycle >= next_host && b.offer_host.empty()) {
      unsigned kind = rng() % 4;
      if (kind == 0 || kind == 1) b.host(kRead, flow);
      else if (kind == 2) b.host(kTouch, flow);
      else {
        b.host(kOpen, flow, (queue + 1 + rng() % 900) & 0x3ff, 0x1f, rng() & 0xffff);
        refused_opens++;
      }
      host_ops++;
      next_host = b.cycle + 20 + rng() % 60;
    }
    if (b.cycle % tick == 0) b.now_tick++;

    // the slice and the model as they stand before this cycle's S4 is applied
    Vtb_top* top = b.top;
    if (!top->host_ready) not_ready++;
    if (b.cycle > first + 5 && !top->s4_valid) idle_s4++;
    if (top->s4_valid && top->s4_kind == kArrival) {
      unsigned distance = (top->s4_seq - b.model.flows[flow].expected) & 0xffff;
      arrival_class[distance == 0 ? 0 : distance <= 32 ? 1 : distance < 32768 ? 2 : 3]++;
    }
    max_first = std::max(max_first, unsigned(top->first_count));
    max_order = std::max(max_order, unsigned(top->order_count));
    b.step();
  }
  uint64_t last = b.cycle;
  b.drain(60000);

  std::map<unsigned, unsigned> kinds;
  for (auto& [cycle, kind] : b.s4_log)
    if (cycle <= last) kinds[kind]++;
  auto& accepted = b.arrival_accept_cycles;
  unsigned gaps = 0;
  for (size_t i = 1; i < b.issue_cycles.size(); i++)
    if (b.issue_cycles[i] <= accepted.back() && b.issue_cycles[i] != b.issue_cycles[i - 1] + 1) gaps++;

  printf("    %llu cycles, %zu arrivals, %u host operations, %u releases, %u skips, %u scans\n",
         (unsigned long long)(last - first), accepted.size(), host_ops, kinds[kRelease], kinds[kSkip], kinds[kScan]);
  printf("    arrivals: %u in order, %u early within 32, %u early beyond 32, %u late\n", arrival_class[0],
         arrival_class[1], arrival_class[2], arrival_class[3]);
  printf("    outcomes: %u in order, %u parked, %u released, %u late, %u duplicate, %u gap timeout, %u park full\n",
         b.counted[0], b.counted[1], b.counted[2], b.counted[3], b.counted[4], b.counted[7], b.counted[5]);
  printf("    S0 idle %u cycles, host_ready low %u cycles, S4 empty %u cycles, largest first-class FIFO %u, "
         "entry FIFO %u, event buffer %u\n", gaps, not_ready, idle_s4, max_first, max_order, b.max_buffer);

  b.check(last - first >= 10000, "at least 10,000 cycles of traffic");
  b.check(gaps == 0 && idle_s4 == 0, "one operation issued every cycle");
  b.check(not_ready == 0, "the slice never refuses an operation for want of output room");
  // every number once, in order, as a completion or as the gap-timeout event that skipped it
  unsigned want = 61000, skipped = 0;
  bool whole = true;
  for (auto& event : b.events_of(flow)) {
    if (event.code >= 0xF0 && event.code != kGapTimeout) continue;
    whole = whole && event.seq == (want & 0xffff);
    skipped += event.code == kGapTimeout;
    want++;
  }
  printf("    %u numbers skipped by gap timeout, %zu of them lost on purpose\n", skipped, stimulus.lost.size());
  b.check(whole && want == stimulus.next, "every number once and in order");
  b.check(arrival_class[0] > 1000 && arrival_class[1] > 1000 && arrival_class[2] > 100 && arrival_class[3] > 100,
          "every arrival class used");
  b.check(b.counted[4] > 100 && b.counted[7] >= stimulus.lost.size() && !stimulus.lost.empty(),
          "duplicates and gap-timeout skips seen");
  b.check(b.counted[5] == 0, "no park refused");
  b.check(host_ops > 100 && refused_opens > 10, "host operations in the traffic");
  unsigned refused = 0;
  for (auto& response : b.responses) refused += response.status == kRefused;
  b.check(refused == refused_opens, "every open of the open flow refused");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);
  auto* top = new Vtb_top;
  Bench b(top);
  b.reset();
  test_hot_loop(b);
  b.drain();
  bool ok = b.errors == 0;
  printf("%s hot_loop\n", ok ? "PASS" : "FAIL");
  printf("%d passed, %d failed\n", ok ? 1 : 0, ok ? 0 : 1);
  top->final();
  delete top;
  return ok ? 0 : 1;
}
