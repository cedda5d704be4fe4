#!/usr/bin/env bash
# usage: check_pin_lines.sh [LPF] [RELEASE_COMMIT]
set -u
cd "$(dirname "$0")/.."

lpf=${1:-constraints/router.lpf}
release=${2:-05e3937}

# PIN LINES
# Sites, I/O standards and bank voltages. Clock FREQUENCY lines may change between releases.
pin_lines() {
  grep -E '^[[:space:]]*(LOCATE|IOBUF|BANK)[[:space:]]' | sed 's/[[:space:]]*$//' | sort
}

if ! frozen=$(git show "$release:constraints/router.lpf" 2>/dev/null); then
  echo "FAIL pin lines: release $release is not in this repository's history"
  exit 1
fi
if [[ ! -f $lpf ]]; then
  echo "FAIL pin lines: $lpf not found"
  exit 1
fi

count=$(echo "$frozen" | pin_lines | wc -l)
if (( count == 0 )); then
  echo "FAIL pin lines: no pin lines read from release $release"
  exit 1
fi
if difference=$(diff <(echo "$frozen" | pin_lines) <(pin_lines < "$lpf")); then
  echo "PASS pin lines: $count lines identical to release $release"
else
  echo "$difference"
  echo "FAIL pin lines: $lpf differs from release $release"
  exit 1
fi
