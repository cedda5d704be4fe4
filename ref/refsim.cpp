#include <cstdio>
#include <cstring>
#include <iostream>
#include <string>

#include "scenario.h"

// Runs one scenario file. Returns 0 when it parses, the model can decide every
// record and every expect line is found.
static int run_file(const std::string& path, bool quiet) {
  ref::Scenario scenario;
  std::string error;
  if (!scenario.load(path, error)) {
    std::printf("%s\nFAIL %s\n", error.c_str(), path.c_str());
    return 1;
  }

  ref::Router model(scenario.timing());
  std::vector<ref::HostResult> host = scenario.run(model);

  if (!quiet) {
    for (const ref::Event& event : model.events()) std::printf("event %s\n", event.text().c_str());
    for (const ref::HostResult& result : host) std::printf("host line %u: %s\n", result.line, result.text.c_str());
    for (unsigned slice = 0; slice < 2; ++slice)
      std::printf("count slice %u %s\n", slice, model.counters(slice).text().c_str());
    for (unsigned engine = 0; engine < ref::ENGINES; ++engine)
      if (model.crc_errors(engine)) std::printf("count engine %u crc_error %llu\n", engine,
                                                (unsigned long long)model.crc_errors(engine));
  }

  for (const std::string& text : model.problems()) std::printf("undecided: %s\n", text.c_str());
  std::vector<std::string> failures = scenario.check_expects(model);
  for (const std::string& text : failures) std::printf("mismatch: %s\n", text.c_str());
  std::string invariant;
  bool consistent = model.check_invariants(invariant);
  if (!consistent) std::printf("model invariant broken: %s\n", invariant.c_str());

  bool pass = failures.empty() && model.problems().empty() && consistent;
  std::printf("%s %s: %zu events, %zu expects, %zu failed\n", pass ? "PASS" : "FAIL", path.c_str(),
              model.events().size(), scenario.expects().size(), failures.size());
  return pass ? 0 : 1;
}

int main(int argc, char** argv) {
  bool quiet = false;
  int files = 0, failed = 0;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "-q") == 0) {
      quiet = true;
      continue;
    }
    ++files;
    failed += run_file(argv[i], quiet);
  }
  if (files == 0) {
    std::fprintf(stderr, "usage: refsim [-q] scenario.scn ...\n");
    return 2;
  }
  return failed ? 1 : 0;
}
