#include "checker.h"

namespace ref {

void Checker::error(const std::string& text) {
  if (errors_.size() < 100) errors_.push_back(text);
}

void Checker::pull() {
  const std::vector<Event>& events = model_.events();
  for (; pulled_ < events.size(); ++pulled_) {
    const Event& event = events[pulled_];
    flows_[event.flow].expected.push_back(event);
    match(event.flow);
  }
}

// Drop, loss and ECC markers stand for missing events of their queue, so they
// take no place in a flow's order.
void Checker::observe(uint64_t word) {
  pull();
  ++observed_;
  Event event = Event::from_word(word);
  if (event.code == CODE_RETRY_DROP || event.code == CODE_RETRY_LOST || event.code == CODE_ECC_ERROR) {
    QueueTrack& queue = queues_[event.queue];
    queue.markers = true;
    queue.accounted += event.code == CODE_ECC_ERROR ? 1 : event.data;
    if (event.code == CODE_RETRY_DROP) queue.drop_markers.push_back(event);
    if (!model_.queue_may_drop(event.queue))
      error("queue " + std::to_string(event.queue) + " dropped events that the test must not drop: " + event.text());
    return;
  }
  flows_[event.flow].seen.push_back(event);
  match(event.flow);
}

void Checker::match(unsigned flow) {
  FlowTrack& track = flows_[flow];
  while (!track.failed && !track.expected.empty() && !track.seen.empty()) {
    const Event& want = track.expected.front();
    const Event& got = track.seen.front();
    if (want == got) {
      track.expected.pop_front();
      track.seen.pop_front();
      ++matched_;
    } else if (may_drop(want.queue)) {
      QueueTrack& queue = queues_[want.queue];
      ++queue.missing;
      queue.missing_keys.insert({want.flow, want.seq});
      track.expected.pop_front();
    } else {
      error("flow " + std::to_string(flow) + " mismatch after " + std::to_string(matched_) + " matched: expected " +
            want.text() + ", seen " + got.text());
      track.failed = true;
    }
  }
}

bool Checker::check_counters(unsigned slice, const Counters& seen) {
  const Counters& want = model_.counters(slice);
  if (want == seen) return true;
  error("slice " + std::to_string(slice) + " counters: expected " + want.text() + ", seen " + seen.text());
  return false;
}

bool Checker::finish(std::ostream& log) {
  pull();
  for (const std::string& text : model_.problems()) error("model cannot decide: " + text);
  for (unsigned flow = 0; flow < FLOWS; ++flow) {
    FlowTrack& track = flows_[flow];
    if (track.failed) continue;
    for (const Event& want : track.expected) {
      if (may_drop(want.queue)) {
        ++queues_[want.queue].missing;
        queues_[want.queue].missing_keys.insert({want.flow, want.seq});
      } else {
        error("flow " + std::to_string(flow) + " missing " + want.text());
        break;
      }
    }
    if (!track.seen.empty()) error("flow " + std::to_string(flow) + " unexpected " + track.seen.front().text());
  }

  for (unsigned q = 0; q < QUEUES; ++q) {
    const QueueTrack& queue = queues_[q];
    if (queue.missing != queue.accounted)
      error("queue " + std::to_string(q) + " lost " + std::to_string(queue.missing) + " events, markers account for " +
            std::to_string(queue.accounted));
    for (const Event& marker : queue.drop_markers)
      if (!queue.missing_keys.count({marker.flow, marker.seq}))
        error("queue " + std::to_string(q) + " drop marker names an event that was not dropped: " + marker.text());
  }

  for (const std::string& text : errors_) log << "mismatch: " << text << "\n";
  log << "compare: " << matched_ << " matched, " << observed_ << " observed, " << errors_.size() << " errors\n";
  return errors_.empty();
}

}  // namespace ref
