#pragma once

#include <cstdint>
#include <cstdio>
#include <string>

namespace ref {

// EVENT CODES
enum : uint8_t {
  CODE_ROUTER_BASE = 0xF0,
  CODE_LATE = 0xF1,
  CODE_DUPLICATE = 0xF2,
  CODE_GAP_TIMEOUT = 0xF3,
  CODE_ENGINE_DOWN = 0xF4,
  CODE_PARK_FULL = 0xF5,
  CODE_RETRY_DROP = 0xF6,
  CODE_ECC_ERROR = 0xF7,
  CODE_RETRY_LOST = 0xF8,
  CODE_CLOSE_MARKER = 0xF9,
};

// EVENT
// queue [63:54], flow [53:40], seq [39:24], code [23:16], data [15:0]
struct Event {
  uint16_t queue = 0;
  uint16_t flow = 0;
  uint16_t seq = 0;
  uint8_t code = 0;
  uint16_t data = 0;

  uint64_t word() const {
    return (uint64_t(queue & 0x3FF) << 54) | (uint64_t(flow & 0x3FFF) << 40) |
           (uint64_t(seq) << 24) | (uint64_t(code) << 16) | data;
  }

  static Event from_word(uint64_t word) {
    Event e;
    e.queue = uint16_t(word >> 54 & 0x3FF);
    e.flow = uint16_t(word >> 40 & 0x3FFF);
    e.seq = uint16_t(word >> 24);
    e.code = uint8_t(word >> 16);
    e.data = uint16_t(word);
    return e;
  }

  bool operator==(const Event& other) const { return word() == other.word(); }
  bool operator!=(const Event& other) const { return !(*this == other); }

  std::string text() const {
    char line[96];
    std::snprintf(line, sizeof line, "%016llx queue %u flow %u seq %u code %02x data %04x",
                  (unsigned long long)word(), queue, flow, seq, code, data);
    return line;
  }
};

}  // namespace ref
