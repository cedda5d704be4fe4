#!/usr/bin/env python3
"""Fails when the packed design needs more of any resource than the device has."""
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")

def main(path):
    rows = []
    in_table = False
    for line in open(path):
        if "Device utilisation:" in line:
            in_table = True
            rows = []
            continue
        if in_table:
            match = LINE.match(line.strip("\n").replace("\t", " "))
            if match:
                rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif rows:
                in_table = False
    if not rows:
        print(f"FAIL fill: no utilisation table in {path}")
        return 1
    over = [(name, used, total) for name, used, total in rows if used > total]
    for name, used, total in rows:
        if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "TRELLIS_IO"):
            print(f"{name} {used} of {total} ({100.0 * used / total:.1f}%)")
    for name, used, total in over:
        print(f"FAIL fill: {name} needs {used} of {total}")
    if over:
        return 1
    print("PASS fill: every resource within the device")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
