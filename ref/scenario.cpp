#include "scenario.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

namespace ref {

namespace {

bool number(const std::string& text, bool hex, unsigned& value) {
  std::string digits = text;
  int base = hex ? 16 : 10;
  if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) {
    digits = digits.substr(2);
    base = 16;
  }
  if (digits.empty()) return false;
  char* end = nullptr;
  unsigned long parsed = std::strtoul(digits.c_str(), &end, base);
  if (*end != '\0' || parsed > 0xFFFFFFFFul) return false;
  value = unsigned(parsed);
  return true;
}

bool domain_of(const std::string& name, Domain& domain, unsigned& index) {
  static const std::map<std::string, std::pair<Domain, unsigned>> names = {
      {"eng0", {Domain::engine, 0}}, {"eng1", {Domain::engine, 1}}, {"eng2", {Domain::engine, 2}},
      {"eng3", {Domain::engine, 3}}, {"eng4", {Domain::engine, 4}}, {"tx", {Domain::tx, 0}},
      {"sram", {Domain::sram, 0}},   {"credit0", {Domain::credit, 0}}, {"credit1", {Domain::credit, 1}},
      {"credit2", {Domain::credit, 2}}, {"host", {Domain::host, 0}},  {"core", {Domain::core, 0}}};
  auto found = names.find(name);
  if (found == names.end()) return false;
  domain = found->second.first;
  index = found->second.second;
  return true;
}

}  // namespace

bool Scenario::load(const std::string& path, std::string& error) {
  std::ifstream input(path);
  if (!input) {
    error = path + ": cannot open";
    return false;
  }
  if (!parse(input, error)) {
    error = path + ":" + error;
    return false;
  }
  return true;
}

bool Scenario::parse(std::istream& input, std::string& error) {
  double now = 0;
  std::array<double, ENGINES> link_free{}, bad_end{};
  std::array<unsigned, ENGINES> bad_run{};
  std::array<bool, ENGINES> corrupt{};
  bool traffic = false;
  unsigned order = 0;
  std::string text;

  for (unsigned line = 1; std::getline(input, text); ++line) {
    text = text.substr(0, text.find('#'));
    std::istringstream fields(text);
    std::vector<std::string> word;
    for (std::string item; fields >> item;) word.push_back(item);
    if (word.empty()) continue;

    auto fail = [&](const std::string& why) {
      error = std::to_string(line) + ": " + why;
      return false;
    };
    // argument layout per command, 'h' marks a hex field
    auto values = [&](size_t first, const std::string& layout, std::array<unsigned, 5>& out) {
      if (word.size() != first + layout.size()) return false;
      for (size_t i = 0; i < layout.size(); ++i)
        if (!number(word[first + i], layout[i] == 'h', out[i])) return false;
      return true;
    };
    auto record = [&](Kind kind, const std::array<unsigned, 5>& value, double time) {
      records_.push_back(Record{time, order++, line, kind, value});
    };

    std::array<unsigned, 5> value{};
    const std::string& command = word[0];
    bool setup = !traffic;

    if (command == "config" && word.size() >= 2 && word[1] == "flow") {
      if (!values(2, "ddhd", value)) return fail("config flow <flow> <queue> <engine_mask_hex> <expected_seq>");
      if (value[0] >= FLOWS || value[1] >= QUEUES || value[2] > 0x1F || value[3] > 0xFFFF)
        return fail("field out of range");
      if (setup)
        setup_.push_back(Record{0, order++, line, Kind::preset, value});
      else
        record(Kind::open, value, now);
    } else if (command == "config" && word.size() >= 2 && word[1] == "queue") {
      if (!values(2, "dddd", value)) return fail("config queue <queue> <credit_limit> <priority> <backlog_limit>");
      if (value[0] >= QUEUES) return fail("queue out of range");
      if (setup)
        setup_.push_back(Record{0, order++, line, Kind::queue, value});
      else
        record(Kind::queue, value, now);
    } else if (command == "config" && word.size() >= 2 && word[1] == "timing") {
      if (traffic) return fail("config timing must come before any traffic");
      if (!values(2, "dd", value) || value[0] == 0 || value[1] < 1 || value[1] > 31)
        return fail("config timing <tick_cycles> <gap_timeout 1 to 31>");
      timing_.tick_cycles = value[0];
      timing_.gap_timeout = value[1];
    } else if (command == "expect") {
      if (!values(1, "dddh", value)) return fail("expect <queue> <flow> <seq> <code_hex>");
      expects_.push_back(Expect{line, value[0], value[1], value[2], value[3]});
    } else {
      traffic = true;
      if (command == "arrive") {
        if (!values(1, "dddhh", value)) return fail("arrive <engine> <flow> <seq> <status_hex> <data_hex>");
        if (value[0] >= ENGINES || value[1] >= FLOWS || value[2] > 0xFFFF || value[3] > 0xFF || value[4] > 0xFFFF)
          return fail("field out of range");
        if (value[3] >= CODE_ROUTER_BASE) return fail("status F0 to FF is reserved for router events");
        unsigned engine = value[0];
        double start = std::max(now, link_free[engine]);
        link_free[engine] = start + timing_.frame_ns;
        if (corrupt[engine]) {
          corrupt[engine] = false;
          bad_run[engine] = (bad_run[engine] && bad_end[engine] == start) ? bad_run[engine] + 1 : 1;
          bad_end[engine] = link_free[engine];
          if (bad_run[engine] >= 4) return fail("four bad frames in a row take the link down");
          record(Kind::lost, value, start);
        } else {
          bad_run[engine] = 0;
          record(Kind::arrive, value, start);
        }
      } else if (command == "corrupt" || command == "engine_down" || command == "engine_up") {
        if (!values(1, "d", value) || value[0] >= ENGINES) return fail(command + " <engine 0 to 4>");
        if (command == "corrupt")
          corrupt[value[0]] = true;
        else
          record(command == "engine_down" ? Kind::down : Kind::up, value, now);
      } else if (command == "hold" || command == "unhold") {
        if (!values(1, "d", value) || value[0] >= QUEUES) return fail(command + " <queue>");
        record(command == "hold" ? Kind::hold : Kind::unhold, value, now);
      } else if (command == "reset") {
        Domain domain;
        if (word.size() != 2 || !domain_of(word[1], domain, value[1]))
          return fail("reset eng0..eng4, tx, sram, credit0..credit2, host or core");
        value[0] = unsigned(domain);
        record(Kind::reset, value, now);
      } else if (command == "wait") {
        if (!values(1, "d", value)) return fail("wait <ns>");
        now += value[0];
      } else if (command == "open") {
        if (!values(1, "ddhd", value)) return fail("open <flow> <queue> <engine_mask_hex> <expected_seq>");
        if (value[0] >= FLOWS || value[1] >= QUEUES || value[2] > 0x1F || value[3] > 0xFFFF)
          return fail("field out of range");
        record(Kind::open, value, now);
      } else if (command == "close") {
        if (!values(1, "d", value) || value[0] >= FLOWS) return fail("close <flow>");
        record(Kind::close, value, now);
      } else {
        return fail("unknown command '" + command + "'");
      }
    }
  }
  for (unsigned engine = 0; engine < ENGINES; ++engine)
    if (corrupt[engine]) {
      error = "corrupt " + std::to_string(engine) + " has no frame after it";
      return false;
    }

  std::stable_sort(records_.begin(), records_.end(),
                   [](const Record& a, const Record& b) { return a.time < b.time; });
  return true;
}

std::vector<HostResult> Scenario::run(Router& model) const {
  std::vector<HostResult> results;
  for (const Record& item : setup_) {
    const auto& v = item.value;
    if (item.kind == Kind::preset)
      model.preset(v[0], v[1], v[2], v[3]);
    else
      model.config_queue(v[0], v[1], v[2], v[3]);
  }

  for (const Record& item : records_) {
    model.advance_to(item.time);
    const auto& v = item.value;
    switch (item.kind) {
      case Kind::preset: break;
      case Kind::queue: model.config_queue(v[0], v[1], v[2], v[3]); break;
      case Kind::open:
        results.push_back({item.line, "open flow " + std::to_string(v[0]) + " queue " + std::to_string(v[1]) + ": " +
                                          host_status_name(model.open(v[0], v[1], v[2], v[3]))});
        break;
      case Kind::close:
        results.push_back({item.line, "close flow " + std::to_string(v[0]) + ": " + host_status_name(model.close(v[0]))});
        break;
      case Kind::arrive: model.arrive(v[0], v[1], v[2], v[3], v[4]); break;
      case Kind::lost: model.lost(v[0]); break;
      case Kind::down: model.engine_down(v[0]); break;
      case Kind::up: model.engine_up(v[0]); break;
      case Kind::hold: model.hold(v[0]); break;
      case Kind::unhold: model.unhold(v[0]); break;
      case Kind::reset: model.reset(Domain(v[0]), v[1]); break;
    }
  }
  model.finish();
  return results;
}

// The expects of one flow must appear in its event list in file order
std::vector<std::string> Scenario::check_expects(const Router& model) const {
  std::vector<std::string> failures;
  std::map<unsigned, std::vector<Event>> lists;
  std::map<unsigned, size_t> position;
  for (const Event& event : model.events()) lists[event.flow].push_back(event);

  for (const Expect& want : expects_) {
    const std::vector<Event>& list = lists[want.flow];
    size_t at = position[want.flow];
    while (at < list.size() &&
           !(list[at].queue == want.queue && list[at].seq == want.seq && list[at].code == want.code))
      ++at;
    if (at == list.size()) {
      char text[128];
      std::snprintf(text, sizeof text, "line %u: expect %u %u %u %02x not found in flow order", want.line, want.queue,
                    want.flow, want.seq, want.code);
      failures.push_back(text);
    } else {
      position[want.flow] = at + 1;
    }
  }
  return failures;
}

}  // namespace ref
