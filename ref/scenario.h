#pragma once

#include <array>
#include <istream>
#include <string>
#include <vector>

#include "model.h"

namespace ref {

struct Expect {
  unsigned line;
  unsigned queue, flow, seq, code;
};

struct HostResult {
  unsigned line;
  std::string text;
};

// A scenario file turned into timed records. Arrivals on one engine take
// back-to-back frame slots from the current time, every other record takes
// effect at the current time, and the records reach the model in time order.
class Scenario {
 public:
  bool parse(std::istream& input, std::string& error);
  bool load(const std::string& path, std::string& error);

  const Timing& timing() const { return timing_; }
  const std::vector<Expect>& expects() const { return expects_; }

  // Drives every record into the model and lets the run drain
  std::vector<HostResult> run(Router& model) const;
  std::vector<std::string> check_expects(const Router& model) const;

 private:
  enum class Kind { preset, queue, open, close, arrive, lost, down, up, hold, unhold, reset };
  struct Record {
    double time;
    unsigned order;
    unsigned line;
    Kind kind;
    std::array<unsigned, 5> value;
  };

  Timing timing_;
  std::vector<Record> setup_, records_;
  std::vector<Expect> expects_;
};

}  // namespace ref
