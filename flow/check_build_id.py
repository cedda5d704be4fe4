#!/usr/bin/env python3
"""Reads BUILD_COMMIT and BUILD_FLAGS back from a synthesized router netlist and compares them
with the checkout, or with a commit and flags given on the command line."""

import itertools
import json
import subprocess
import sys

# The host read multiplexer is evaluated for each register of a read, in three values, from the
# flip-flops that hold the decode to the D inputs of the upper page's read register.
FIXED = {"host.bus_write": 0, "host.page_hit": 0, "host.upper_hit": 1, "host.counter_hit": 0,
         "host.march_hit": 0, "host.errors_hit": 0}
VALUE = "host.upper_read"


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: check_build_id.py NETLIST.json [COMMIT FLAGS]")
    if len(sys.argv) == 4:
        commit, flags = sys.argv[2], int(sys.argv[3])
    else:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout
        flags = int(changes != "")

    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"]["router_top"]
    nets = module["netnames"]
    driver, flop_input = {}, {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_input[cell["connections"]["Q"][0]] = cell["connections"]["DI"][0]
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell

    missing = [name for name in list(FIXED) + ["host.reg_select", VALUE] if name not in nets]
    if missing:
        print(f"FAIL build identity (netlist has no {', '.join(missing)})")
        return 1

    def read(register):
        fixed = {}
        for name, number in list(FIXED.items()) + [("host.reg_select", register)]:
            for index, bit in enumerate(nets[name]["bits"]):
                fixed[bit] = number >> index & 1
        memo = {}

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            if bit in fixed:
                return fixed[bit]
            if bit not in memo:
                memo[bit] = None
                cell = driver.get(bit)
                if cell is not None and cell["type"] == "LUT4":
                    table = int(cell["parameters"]["INIT"], 2)
                    inputs = [value(cell["connections"][pin][0]) for pin in "ABCD"]
                    open_pins = [pin for pin, level in enumerate(inputs) if level is None]
                    outputs = set()
                    for levels in itertools.product((0, 1), repeat=len(open_pins)):
                        for pin, level in zip(open_pins, levels):
                            inputs[pin] = level
                        outputs.add(table >> (inputs[0] + 2 * inputs[1] + 4 * inputs[2] + 8 * inputs[3]) & 1)
                    for pin in open_pins:
                        inputs[pin] = None
                    memo[bit] = outputs.pop() if len(outputs) == 1 else None
            return memo[bit]

        word = 0
        for index, bit in enumerate(nets[VALUE]["bits"]):
            level = value(flop_input[bit]) if bit in flop_input else value(bit) if bit in ("0", "1") else None
            if level is None:
                return None
            word |= level << index
        return word

    words = [read(0x70 + index) for index in range(6)]
    if None in words:
        print("FAIL build identity (a register bit is not decided by the netlist)")
        return 1
    seen_commit = "".join(f"{word:08x}" for word in words[:5])
    print(f"netlist: commit {seen_commit}, flags {words[5]}")
    print(f"wanted:  commit {commit}, flags {flags}")
    if seen_commit != commit or words[5] != flags:
        print("FAIL build identity")
        return 1
    print("PASS build identity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
