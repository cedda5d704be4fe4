#!/usr/bin/env python3
"""Fails when a global clock net of a route dump has a sink that no routed wire reaches."""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: global_sinks.py CLOCK_ROUTES")
    nets = failed = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "global":
                continue
            if len(fields) != 4:
                print(f"FAIL unparsed line: {line.strip()}")
                return 1
            name, users, missing = fields[1], int(fields[2]), int(fields[3])
            nets += 1
            if missing:
                print(f"FAIL clock net {name}: {missing} of {users} sinks without a route")
                failed += 1
    if nets == 0:
        print("FAIL no global clock net in the route dump")
        return 1
    if failed:
        return 1
    print(f"PASS {nets} global clock nets, every sink routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
