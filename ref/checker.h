#pragma once

#include <cstdint>
#include <deque>
#include <ostream>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "model.h"

namespace ref {

// Compares the events seen at the pins with the model, flow by flow.
class Checker {
 public:
  explicit Checker(const Router& model) : model_(model) {}

  void observe(uint64_t word);  // every event at the pins, in slot order
  bool check_counters(unsigned slice, const Counters& seen);
  bool finish(std::ostream& log);  // after the run and Router::finish

  uint64_t matched() const { return matched_; }
  uint64_t observed() const { return observed_; }

  // For long runs: every model event taken so far, and the model's list shortened by count.
  size_t taken() {
    pull();
    return pulled_;
  }
  void forgotten(size_t count) { pulled_ -= count; }
  const std::vector<std::string>& errors() const { return errors_; }

 private:
  struct FlowTrack {
    std::deque<Event> expected, seen;
    bool failed = false;
    bool floating = false;    // moving may still go to a number of its run
    Router::Floating run;
    Event moving;
  };
  struct QueueTrack {
    bool markers = false;
    uint64_t missing = 0;
    uint64_t accounted = 0;
    std::set<std::pair<unsigned, unsigned>> missing_keys;
    std::vector<Event> drop_markers;
  };

  // Leading engine-down events of a list at one place (queue, flow, number)
  struct Reports {
    size_t count = 0;
    unsigned engines = 0;
    bool repeated = false;  // an engine named twice, or an event that names none
    bool closed = false;    // another event follows, so no more can join
  };
  static Reports reports_at(const std::deque<Event>& list);
  static bool router_event(const Event& event) { return event.code >= CODE_ROUTER_BASE; }

  void pull();
  void match(unsigned flow);
  bool replaced(const Event& event) const {
    return event.code < CODE_ROUTER_BASE && model_.ecc_replaced().count({event.flow, event.seq}) &&
           !replaced_.count({event.flow, event.seq});
  }
  bool take_replacement(const Event& marker);
  bool may_drop(unsigned queue) const { return model_.queue_may_drop(queue) || queues_[queue].markers; }
  void error(const std::string& text);

  const Router& model_;
  size_t pulled_ = 0;
  std::vector<FlowTrack> flows_ = std::vector<FlowTrack>(FLOWS);
  std::vector<QueueTrack> queues_ = std::vector<QueueTrack>(QUEUES);
  std::set<std::pair<unsigned, unsigned>> replaced_;  // replaced events whose ECC error event came
  uint64_t matched_ = 0, observed_ = 0;
  bool finished_ = false;
  std::vector<std::string> errors_;
};

}  // namespace ref
