#include "checker.h"

#include <cstdio>

namespace ref {

void Checker::error(const std::string& text) {
  if (errors_.size() < 100) errors_.push_back(text);
}

void Checker::pull() {
  const std::vector<Event>& events = model_.events();
  for (; pulled_ < events.size(); ++pulled_) {
    const Event& event = events[pulled_];
    FlowTrack& track = flows_[event.flow];
    track.expected.push_back(event);
    if (const Router::Floating* run = model_.floating(model_.emitted() - events.size() + pulled_)) {
      track.floating = true;
      track.run = *run;
      track.moving = event;
    }
    match(event.flow);
  }
}

// An ECC error event of a queue with a replaced completion must come exactly where that
// completion would have, so every earlier event of its flow has come and no later one.
bool Checker::take_replacement(const Event& marker) {
  bool pending = false;
  for (const auto& [flow, seq] : model_.ecc_replaced()) {
    if (replaced_.count({flow, seq}) || model_.read(flow).queue != marker.queue) continue;
    pending = true;
    FlowTrack& track = flows_[flow];
    if (track.failed || track.expected.empty() || !track.seen.empty()) continue;
    const Event& want = track.expected.front();
    if (want.seq == seq && !router_event(want)) {
      replaced_.insert({flow, seq});
      track.expected.pop_front();
      ++matched_;
      match(flow);
      return true;
    }
  }
  if (pending)
    error("ECC error event of queue " + std::to_string(marker.queue) + " not in the place of a replaced event: " +
          marker.text());
  return pending;
}

// Drop, loss and ECC markers stand for missing events of their queue, so they
// take no place in a flow's order.
void Checker::observe(uint64_t word) {
  pull();
  ++observed_;
  Event event = Event::from_word(word);
  if (event.code == CODE_ECC_ERROR && take_replacement(event)) return;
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

Checker::Reports Checker::reports_at(const std::deque<Event>& list) {
  Reports reports;
  const Event& first = list.front();
  for (const Event& event : list) {
    if (event.code != CODE_ENGINE_DOWN || event.queue != first.queue || event.seq != first.seq) {
      reports.closed = true;
      break;
    }
    if (event.data == 0 || (reports.engines & event.data)) reports.repeated = true;
    reports.engines |= event.data;
    ++reports.count;
  }
  return reports;
}

// Every event of a flow, router events included, comes in the model's order. Engine-down events
// of a flow at one number are compared as the union of the engines they name, each engine named
// once, because engines that fail close together may be reported in one event or in several.
// Every other event is compared one for one.
void Checker::match(unsigned flow) {
  FlowTrack& track = flows_[flow];
  while (!track.failed && !track.expected.empty()) {
    // an optional report that no number of its run took was never sent
    if (track.floating && track.run.optional && track.expected.front() == track.moving) {
      track.expected.pop_front();
      track.floating = false;
      ++matched_;
      continue;
    }
    if (track.seen.empty()) break;
    const Event& want = track.expected.front();
    const Event& got = track.seen.front();
    if (replaced(want)) {
      error("flow " + std::to_string(flow) + " mismatch after " + std::to_string(matched_) + " matched: expected an ECC " +
            "error event in place of " + want.text() + ", seen " + got.text());
      track.failed = true;
      break;
    }

    // a report sent inside its run moves up to the number it carries
    uint16_t back = uint16_t(track.moving.seq - track.run.first);
    if (track.floating && got.code == CODE_ENGINE_DOWN && got.queue == track.moving.queue &&
        uint16_t(got.seq - track.run.first) < back && !router_event(want) && want.queue == got.queue &&
        want.seq == got.seq) {
      for (auto at = track.expected.begin(); at != track.expected.end(); ++at)
        if (*at == track.moving) {
          track.expected.erase(at);
          break;
        }
      Event moved = track.moving;
      moved.seq = got.seq;
      track.expected.push_front(moved);
      track.floating = false;
      continue;
    }

    if (want.code == CODE_ENGINE_DOWN && got.code == CODE_ENGINE_DOWN && want.queue == got.queue &&
        want.seq == got.seq) {
      Reports wanted = reports_at(track.expected), found = reports_at(track.seen);
      char text[160];
      if (found.repeated) {
        std::snprintf(text, sizeof text, " an engine-down event at number %u names no engine or one named before",
                      want.seq);
      } else if (found.engines == wanted.engines) {
        track.expected.erase(track.expected.begin(), track.expected.begin() + long(wanted.count));
        track.seen.erase(track.seen.begin(), track.seen.begin() + long(found.count));
        matched_ += wanted.count;
        continue;
      } else if (!finished_ && !(wanted.closed && found.closed)) {
        return;
      } else {
        std::snprintf(text, sizeof text, " engine-down events at number %u name engines %02x, expected %02x", want.seq,
                      found.engines, wanted.engines);
      }
      error("flow " + std::to_string(flow) + " mismatch after " + std::to_string(matched_) + " matched:" + text);
      track.failed = true;
    } else if (want == got) {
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
  finished_ = true;
  for (unsigned flow = 0; flow < FLOWS; ++flow) match(flow);
  for (const std::string& text : model_.problems()) error("model cannot decide: " + text);
  for (unsigned flow = 0; flow < FLOWS; ++flow) {
    FlowTrack& track = flows_[flow];
    if (track.failed) continue;
    for (const Event& want : track.expected) {
      if (replaced(want)) {
        error("no ECC error event took the place of " + want.text());
        break;
      }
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
