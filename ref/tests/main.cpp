#include "check.h"

int main() {
  int passed = 0, failed = 0;
  for (const check::Case& item : check::cases()) {
    int before = check::failures();
    item.body();
    if (check::failures() == before) {
      ++passed;
    } else {
      ++failed;
      std::printf("FAIL %s\n", item.name);
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
