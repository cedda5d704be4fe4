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

// Completion 2 of flow 2 (queue 10) has an uncorrectable SRAM record. Its ECC error event must
// come in its place, and any other position, a missing or a second marker, or the completion
// itself fails.
static bool ecc_case(int marker_at, bool keep_completion, int markers = 1) {
  Router model;
  double time = 0;
  traffic(model, time);
  model.ecc_replace(2, 2);
  std::vector<uint64_t> seen;
  int position = 0;
  for (const Event& event : model.events()) {
    if (event.flow != 2) {
      seen.push_back(event.word());
      continue;
    }
    if (position++ == marker_at)
      for (int i = 0; i < markers; ++i) seen.push_back(Event{10, 0, 0, CODE_ECC_ERROR, 7}.word());
    if (event.seq != 2 || keep_completion) seen.push_back(event.word());
  }
  return compare(model, seen);
}

TEST(checker_ecc_error_in_place) { CHECK(ecc_case(2, false)); }

TEST(checker_ecc_error_early) { CHECK(!ecc_case(1, false)); }

TEST(checker_ecc_error_late) { CHECK(!ecc_case(4, false)); }

TEST(checker_ecc_error_missing) { CHECK(!ecc_case(-1, false)); }

TEST(checker_ecc_error_twice) { CHECK(!ecc_case(2, false, 2)); }

TEST(checker_ecc_replaced_completion_delivered) { CHECK(!ecc_case(2, true)); }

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

// ENGINE-DOWN GROUPS
namespace {

Timing long_timeout() {
  Timing timing;
  timing.gap_timeout = 31;
  return timing;
}

// The run ends with the flow still waiting, so its last events are the engine-down reports
bool compare_waiting(const Router& model, const std::vector<uint64_t>& seen) {
  Checker checker(model);
  for (uint64_t word : seen) checker.observe(word);
  std::ostringstream log;
  return checker.finish(log);
}

// Flow 4 waits with mask 1F while engines 2 and 3 fail 0.5 us apart, and its gap fills when
// filled. The pins show engine-down events naming each of reports, then numbers 0 and 1.
bool two_failures(const std::vector<unsigned>& reports, bool filled = true) {
  Router model(long_timeout());
  model.preset(4, 12, 0x1F, 0);
  model.advance_to(200);
  model.arrive(0, 4, 1, 1, 1);
  model.advance_to(5000);
  model.engine_down(2);
  model.advance_to(5500);
  model.engine_down(3);
  std::vector<uint64_t> seen;
  for (unsigned engines : reports) seen.push_back(Event{12, 4, 0, CODE_ENGINE_DOWN, uint16_t(engines)}.word());
  if (!filled) return compare_waiting(model, seen);
  model.advance_to(20000);
  model.arrive(0, 4, 0, 1, 0);
  for (unsigned seq = 0; seq < 2; ++seq) seen.push_back(Event{12, 4, uint16_t(seq), 1, uint16_t(seq)}.word());
  return compare(model, seen);
}

}  // namespace

TEST(checker_engine_reports_split_as_the_model) { CHECK(two_failures({0x04, 0x08})); }

TEST(checker_engine_reports_joined) { CHECK(two_failures({0x0C})); }

TEST(checker_engine_reports_in_other_order) { CHECK(two_failures({0x08, 0x04})); }

TEST(checker_engine_reported_twice) { CHECK(!two_failures({0x0C, 0x04})); }

TEST(checker_engine_report_missing) { CHECK(!two_failures({0x04})); }

TEST(checker_engine_report_extra_engine) { CHECK(!two_failures({0x0C, 0x01})); }

TEST(checker_engine_report_names_none) { CHECK(!two_failures({0x0C, 0x00})); }

TEST(checker_engine_reports_at_the_end) { CHECK(two_failures({0x0C}, false)); }

TEST(checker_engine_report_missing_at_the_end) { CHECK(!two_failures({0x08}, false)); }

// RUNS BEING RELEASED AT A FAILURE
namespace {

// Flow 6 parks 1 to 100 (and 102 when still_waiting), number 0 fills the gap, and engine 4 fails
// 1 us later while the slice releases the run
void failure_in_run(Router& model, bool still_waiting) {
  double time = 0;
  model.preset(6, 13, 0x1F, 0);
  for (unsigned seq = 1; seq <= 100; ++seq) {
    model.advance_to(time += 90);
    model.arrive(seq % 4, 6, seq, 1, seq);
  }
  if (still_waiting) model.arrive(0, 6, 102, 1, 102);
  model.advance_to(time += 2000);
  model.arrive(0, 6, 0, 1, 0);
  model.advance_to(time += 1000);
  model.engine_down(4);
}

// The run with the engine-down event right before number at, or none when at is zero
std::vector<uint64_t> run_with_report(unsigned at, unsigned last) {
  std::vector<uint64_t> list;
  for (unsigned seq = 0; seq <= last; ++seq) {
    if (at && seq == at) list.push_back(Event{13, 6, uint16_t(seq), CODE_ENGINE_DOWN, 0x10}.word());
    list.push_back(Event{13, 6, uint16_t(seq), 1, uint16_t(seq)}.word());
  }
  return list;
}

}  // namespace

TEST(checker_report_inside_a_run) {
  Router model(long_timeout());
  failure_in_run(model, false);
  const Router::Floating* run = model.floating(model.emitted() - 1);
  if (!run) {
    CHECK(run != nullptr);
    return;
  }
  CHECK_EQ(unsigned(run->first), 1u);
  CHECK(run->optional);
  CHECK(model.problems().empty());
  CHECK(compare_waiting(model, run_with_report(34, 100)));
  CHECK(compare_waiting(model, run_with_report(100, 100)));
}

TEST(checker_report_after_its_run_ended) {
  Router model(long_timeout());
  failure_in_run(model, false);
  CHECK(compare_waiting(model, run_with_report(0, 100)));
}

// The run of a flow that ends its wait, as in run_with_report, with one more report inserted
bool with_extra_report(unsigned at, size_t position, unsigned number) {
  Router model(long_timeout());
  failure_in_run(model, false);
  std::vector<uint64_t> seen = run_with_report(at, 100);
  seen.insert(seen.begin() + long(position), Event{13, 6, uint16_t(number), CODE_ENGINE_DOWN, 0x10}.word());
  return compare_waiting(model, seen);
}

TEST(checker_report_with_a_wrong_number) { CHECK(!with_extra_report(0, 40, 41)); }

TEST(checker_report_before_the_fill) { CHECK(!with_extra_report(0, 0, 0)); }

TEST(checker_report_of_a_run_twice) { CHECK(!with_extra_report(34, 70, 68)); }

TEST(checker_report_of_a_flow_still_waiting) {
  Router model(long_timeout());
  failure_in_run(model, true);
  const Router::Floating* run = model.floating(model.emitted() - 1);
  if (!run) {
    CHECK(run != nullptr);
    return;
  }
  CHECK(!run->optional);
  CHECK(compare_waiting(model, run_with_report(67, 100)));
  std::vector<uint64_t> after = run_with_report(0, 100);
  after.push_back(Event{13, 6, 101, CODE_ENGINE_DOWN, 0x10}.word());
  CHECK(compare_waiting(model, after));
  CHECK(!compare_waiting(model, run_with_report(0, 100)));
}

// ORDER AROUND ROUTER EVENTS
namespace {

// Flow 2 on queue 10 takes number 0, two late copies of it with other data, then numbers 1 and 2,
// so its events are completion 0, two router events and completions 1 and 2. The pins show them
// in the order given by positions, and the checker's log is returned.
std::string around_router_event(const std::vector<unsigned>& positions) {
  Router model;
  model.preset(2, 10, 0x1F, 0);
  double time = 0;
  const std::vector<std::pair<unsigned, unsigned>> arrivals = {{0, 0}, {0, 0x100}, {0, 0x200}, {1, 1}, {2, 2}};
  for (auto [seq, data] : arrivals) {
    model.advance_to(time += 200);
    model.arrive(0, 2, seq, 1, data);
  }
  std::vector<uint64_t> events = words(model), seen;
  if (events.size() != 5 || Event::from_word(events[1]).code < CODE_ROUTER_BASE ||
      Event::from_word(events[2]).code < CODE_ROUTER_BASE)
    return "unexpected model events";
  for (unsigned at : positions) seen.push_back(events[at]);

  Checker checker(model);
  for (uint64_t word : seen) checker.observe(word);
  model.finish();
  std::ostringstream log;
  return checker.finish(log) ? "" : log.str();
}

bool says(const std::string& log, const std::string& text) { return log.find(text) != std::string::npos; }

}  // namespace

TEST(checker_router_events_in_order) { CHECK_EQ(around_router_event({0, 1, 2, 3, 4}).size(), 0u); }

TEST(checker_completion_passes_router_event) {
  for (auto positions : {std::vector<unsigned>{0, 3, 1, 2, 4}, std::vector<unsigned>{0, 1, 3, 2, 4},
                         std::vector<unsigned>{0, 3, 4, 1, 2}}) {
    std::string log = around_router_event(positions);
    CHECK(says(log, "flow 2 mismatch after ") && says(log, " code f1 ") && says(log, ", seen ") &&
          says(log, " seq 1 code 01 "));
  }
}

TEST(checker_router_event_passes_router_event) {
  std::string log = around_router_event({0, 2, 1, 3, 4});
  CHECK(says(log, "flow 2 mismatch after 1 matched: expected ") && says(log, " code f1 data 0100, seen ") &&
        says(log, " code f1 data 0200"));
}

TEST(checker_completion_passes_completion) {
  std::string log = around_router_event({0, 1, 2, 4, 3});
  CHECK(says(log, "flow 2 mismatch after 3 matched: expected ") && says(log, " seq 1 code 01 data 0001, seen "));
}

TEST(checker_router_event_passes_completion) {
  std::string log = around_router_event({1, 0, 2, 3, 4});
  CHECK(says(log, "flow 2 mismatch after 0 matched: expected ") && says(log, " seq 0 code 01 data 0000, seen ") &&
        says(log, " code f1 "));
}

TEST(checker_router_event_missing) {
  std::string log = around_router_event({0, 1, 3, 4});
  CHECK(says(log, "flow 2 mismatch after 2 matched: expected ") && says(log, " code f1 data 0200, seen "));
}

TEST(checker_router_event_missing_at_the_end) {
  std::string log = around_router_event({0, 1});
  CHECK(says(log, "flow 2 missing ") && says(log, " code f1 data 0200") && says(log, "compare: 2 matched"));
}
