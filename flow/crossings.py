#!/usr/bin/env python3
"""Checks every routed clock-to-clock path of a nextpnr log against the shorter of the two periods."""

import re
import sys

# PERIODS
# ns, by the clock net name that nextpnr reports once its $glbnet$ and pad suffixes are removed
PERIODS = {
    "clk": 1000 / 90,
    "tx_clk": 10.0,
    "tx_eclk": 5.0,
    "sram_core_clk": 7.5,
    "sram_rd_clk": 7.5,
    "osc_clk": 10.0,
    "qspi_sck": 20.0,
    "qspi_cs_n": 20.0,
}
for index in range(5):
    PERIODS[f"eng_clk[{index}]"] = 5.0
for index in range(3):
    PERIODS[f"credit_clk[{index}]"] = 20.0

PATH = re.compile(r"^Info: Max delay (posedge|negedge|<async>)\s*(\S*)\s*-> (posedge|negedge|<async>)\s*(\S*?)\s*: ([\d.]+) ns")


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossings.py NEXTPNR.log")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # the last report in the log is the routed one
    routed = {}
    for line in lines:
        match = PATH.match(line)
        if match:
            source_edge, source, target_edge, target, delay = match.groups()
            routed[(source_edge, clean(source), target_edge, clean(target))] = float(delay)
    if not routed:
        print("FAIL crossings (no clock-to-clock path in the log)")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for (source_edge, source, target_edge, target), delay in sorted(routed.items()):
        name = f"{source_edge} {source or ''} -> {target_edge} {target or ''}".replace("  ", " ")
        if source_edge == "<async>" or target_edge == "<async>":
            print(f"     {name}: {delay:.2f} ns (pad path, timed by the interface budget)")
            continue
        if source not in PERIODS or target not in PERIODS:
            print(f"FAIL {name}: {delay:.2f} ns (clock without a period in this script)")
            failed += 1
            continue
        bound = min(PERIODS[source], PERIODS[target])
        if source_edge != target_edge:
            bound /= 2
        if delay < bound:
            print(f"PASS {name}: {delay:.2f} ns < {bound:.2f} ns")
            passed += 1
        else:
            print(f"FAIL {name}: {delay:.2f} ns >= {bound:.2f} ns")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
