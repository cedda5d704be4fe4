#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a JSON netlist of router_top with one LUT4 table inverted.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", required=True,
                        help="regular expression for the name of the net that the LUT drives")
    parser.add_argument("--pick", type=int, default=0, help="which match, in name order")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get("router_top")
    if module is None:
        sys.exit("no router_top in " + args.netlist)

    # NETS BY BIT
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    # MATCHING LUTS
    pattern = re.compile(args.net)
    matches = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "LUT4":
            continue
        output = cell["connections"]["Z"][0]
        hits = [name for name in names.get(output, []) if pattern.search(name)]
        if hits:
            matches.append((cell_name, min(hits)))
    matches.sort(key=lambda match: match[1])
    if args.pick >= len(matches):
        sys.exit(f"{len(matches)} LUT4 cells drive a net matching {args.net!r}, none picked")
    cell_name, net_name = matches[args.pick]

    # INVERT ITS TABLE
    # JSON parameters hold the INIT bits as a string, most significant first.
    cell = module["cells"][cell_name]
    before = cell["parameters"]["INIT"]
    after = "".join("1" if bit == "0" else "0" for bit in before)
    cell["parameters"]["INIT"] = after
    print(f"{cell_name} drives {net_name}: INIT {int(before, 2):04x} -> {int(after, 2):04x}")

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
