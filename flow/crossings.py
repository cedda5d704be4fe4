#!/usr/bin/env python3
"""Lists every routed clock-to-clock path of a nextpnr log, checks it against the crossings of the
specification, and bounds it by the shorter period of its two clocks."""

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
    "sample_clk": 5.0,
    "qspi_sck": 20.0,
    "qspi_cs_n": 20.0,
}
# the engine lane clocks are named after the outputs of their own buffers
for index in range(5):
    PERIODS[f"g_rx[{index}].lane_clk"] = 5.0

# CROSSINGS
# Clock pairs with a crossing in the specification's table (crossings section). A routed path
# between any other pair of clocks is a crossing that nobody designed, and fails.
ENGINES = [f"g_rx[{index}].lane_clk" for index in range(5)]
LISTED = set()
for clock in ENGINES + ["sample_clk", "tx_clk", "sram_core_clk", "qspi_sck"]:
    LISTED |= {("clk", clock), (clock, "clk")}
for clock in ENGINES + ["tx_clk", "sram_core_clk", "qspi_sck", "qspi_cs_n"]:
    LISTED.add(("sample_clk", clock))       # domain resets, released in the receiving domain
LISTED.add(("qspi_cs_n", "qspi_sck"))       # chip select clears the QSPI frame state

PATH = re.compile(r"^Info: Max delay (posedge|negedge|<async>)\s*(\S*)\s*-> (posedge|negedge|<async>)\s*(\S*?)\s*: ([\d.]+) ns")


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossings.py NEXTPNR.log")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # The log reports the placed estimate first and the routed paths after the router's time.
    finished = [index for index, line in enumerate(lines) if re.match(r"Info: Router[12] time", line)]
    if not finished:
        print("FAIL crossings (the log has no finished routing)")
        print("0 passed, 1 failed")
        return 1
    routed = {}
    for line in lines[finished[-1]:]:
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
        if (source, target) not in LISTED:
            print(f"FAIL {name}: {delay:.2f} ns (no such crossing in the specification)")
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

    # Every crossing of the design must show up; one that is missing was optimized away or cut.
    seen = {(source, target) for _, source, _, target in routed}
    for source, target in sorted(LISTED - seen):
        print(f"FAIL {source} -> {target}: listed crossing without a routed path")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
