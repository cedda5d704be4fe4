#!/bin/sh
# Packs the synthesized router and checks that the SRAM and QSPI pin registers sit in the I/O cells.
# BUILD is the folder that make synth or make pack used.
root=$(cd "$(dirname "$0")/../.." && pwd)
synth="${BUILD:-$root/build}/synth"
if [ ! -s "$synth/router_top.json" ]; then
  echo "FAIL no synthesized router at $synth/router_top.json (run make synth first)"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$synth/router_top.json" \
    --lpf "$root/constraints/router.lpf" --pack-only --write "$synth/packed.json" \
    --log "$synth/pack_check.log" > /dev/null 2>&1; then
  grep -E '^ERROR' "$synth/pack_check.log"
  echo "FAIL nextpnr pack"
  echo "0 passed, 1 failed"
  exit 1
fi
python3 "$root/tests/retry/pack_check.py" "$synth/packed.json"
