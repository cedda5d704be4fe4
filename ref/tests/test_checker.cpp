#include <sstream>

#include "check.h"
#include "checker.h"

using namespace ref;

namespace {

// Two flows on two queues, five in-order events each, spaced apart
void traffic(Router& model, double& time) {
  model.preset(2, 10, 0x1F, 0);
  model.preset(3, 11, 0x1F, 0);
  for (unsigned seq = 0; seq < 5; ++seq) {
    model.advance_to(time += 200);
    model.arrive(0, 2, seq, 1, seq);
    model.arrive(1, 3, seq, 1, seq);
  }
}

bool compare(Router& model, const std::vector<uint64_t>& seen) {
  Checker checker(model);
  for (uint64_t word : seen) checker.observe(word);
  model.finish();
  std::ostringstream log;
  return checker.finish(log);
}

std::vector<uint64_t> words(const Router& model) {
  std::vector<uint64_t> list;
  for (const Event& event : model.events()) list.push_back(event.word());
  return list;
}

}  // namespace

TEST(checker_exact_match) {
  Router model;
  double time = 0;
  traffic(model, time);
  CHECK(compare(model, words(model)));
}

TEST(checker_order_across_flows_is_free) {
  Router model;
  double time = 0;
  traffic(model, time);
  std::vector<uint64_t> seen;
  for (const Event& event : model.events())
    if (event.flow == 3) seen.push_back(event.word());
  for (const Event& event : model.events())
    if (event.flow == 2) seen.push_back(event.word());
  CHECK(compare(model, seen));
}

TEST(checker_catches_swap_inside_flow) {
  Router model;
  double time = 0;
  traffic(model, time);
  std::vector<uint64_t> seen = words(model);
  std::swap(seen[0], seen[2]);  // flow 2, seq 0 and 1
  CHECK(!compare(model, seen));
}

TEST(checker_catches_missing_extra_and_changed) {
  {
    Router model;
    double time = 0;
    traffic(model, time);
    std::vector<uint64_t> seen = words(model);
    seen.pop_back();
    CHECK(!compare(model, seen));
  }
  {
    Router model;
    double time = 0;
    traffic(model, time);
    std::vector<uint64_t> seen = words(model);
    seen.push_back(seen.back());
    CHECK(!compare(model, seen));
  }
  {
    Router model;
    double time = 0;
    traffic(model, time);
    std::vector<uint64_t> seen = words(model);
    seen[3] ^= 1;  // data bit
    CHECK(!compare(model, seen));
  }
}

TEST(checker_refuses_drop_marker_on_queue_that_cannot_overflow) {
  Router model;
  double time = 0;
  traffic(model, time);
  std::vector<uint64_t> seen = words(model);
  Event last = Event::from_word(seen.back());
  seen.pop_back();
  seen.push_back(Event{last.queue, last.flow, last.seq, CODE_RETRY_DROP, 1}.word());
  CHECK(!compare(model, seen));
}

// Queue 10 is held with a backlog limit of 2, so it may drop, and the drop
// marker must account for every missing event.
TEST(checker_drop_accounting) {
  for (unsigned count : {3u, 2u}) {
    Router model;
    model.config_queue(10, 4, 0, 2);
    double time = 0;
    model.advance_to(time += 100);
    model.hold(10);
    traffic(model, time);
    CHECK(model.queue_may_drop(10));
    CHECK(!model.queue_may_drop(11));

    std::vector<uint64_t> seen;
    unsigned kept = 0;
    for (const Event& event : model.events()) {
      if (event.flow == 2 && kept++ >= 2) continue;
      seen.push_back(event.word());
    }
    seen.push_back(Event{10, 2, 2, CODE_RETRY_DROP, uint16_t(count)}.word());
    CHECK_EQ(compare(model, seen), count == 3);
  }
}

TEST(checker_counters_and_model_problems) {
  Router model;
  double time = 0;
  traffic(model, time);
  Checker checker(model);
  CHECK(checker.check_counters(0, model.counters(0)));
  Counters wrong = model.counters(1);
  ++wrong.late;
  CHECK(!checker.check_counters(1, wrong));

  Router undecided;
  undecided.preset(4, 1, 0x1F, 0);
  undecided.advance_to(100);
  undecided.arrive(0, 4, 0, 1, 0);
  undecided.arrive(1, 4, 0, 1, 0);  // late or in order, by timing
  CHECK(!compare(undecided, words(undecided)));
}
