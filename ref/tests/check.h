#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace check {

struct Case {
  const char* name;
  std::function<void()> body;
};

inline std::vector<Case>& cases() {
  static std::vector<Case> list;
  return list;
}

inline int& failures() {
  static int count = 0;
  return count;
}

struct Register {
  Register(const char* name, std::function<void()> body) { cases().push_back({name, body}); }
};

inline void fail(const char* file, int line, const std::string& what) {
  std::printf("  %s:%d: %s\n", file, line, what.c_str());
  ++failures();
}

}  // namespace check

#define CHECK_JOIN2(a, b) a##b
#define CHECK_JOIN(a, b) CHECK_JOIN2(a, b)
#define TEST(name)                                                             \
  static void name();                                                          \
  static check::Register CHECK_JOIN(register_, name)(#name, name);             \
  static void name()

#define CHECK(condition)                                                       \
  do {                                                                         \
    if (!(condition)) check::fail(__FILE__, __LINE__, "CHECK(" #condition ")"); \
  } while (0)

#define CHECK_EQ(actual, wanted)                                                         \
  do {                                                                                   \
    auto actual_value = (actual);                                                        \
    auto wanted_value = (wanted);                                                        \
    if ((long long)actual_value != (long long)wanted_value)                               \
      check::fail(__FILE__, __LINE__,                                                    \
                  std::string(#actual " is ") + std::to_string((long long)actual_value) + \
                      ", wanted " + std::to_string((long long)wanted_value));            \
  } while (0)

// Stops the case, for checks that later lines index on
#define REQUIRE_EQ(actual, wanted)                                             \
  do {                                                                         \
    int before_require = check::failures();                                   \
    CHECK_EQ(actual, wanted);                                                  \
    if (check::failures() != before_require) return;                          \
  } while (0)
