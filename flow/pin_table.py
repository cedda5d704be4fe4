#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pins  # noqa: E402

SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}


def bit_order(bits, ports_file):
    order = []
    with open(ports_file) as f:
        for line in f:
            fields = line.split("#")[0].split()
            if fields:
                order.append(fields[0])
    rank = {name: i for i, name in enumerate(order)}

    def key(bit):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit)
        return (rank.get(match.group(1), len(rank)), match.group(1), int(match.group(2) or 0))

    return sorted(bits, key=key)


def pin_rows(bits, order, placed, iobuf, balls):
    rows = []
    for bit in order:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit)
        ball = placed[bit]
        pin = balls[ball]
        standard = iobuf[bit]["IO_TYPE"]
        side = pin["pio"]
        if standard == "LVDS":
            side = "%s, complement %s" % (pin["pio"], pin["complement"])
        rows.append([match.group(1), match.group(2) or "", ball, str(pin["bank"]), side, standard,
                     pin["function"] or ""])
    return rows


def csv_table(header, rows, widths):
    lines = [".. csv-table::", "   :header: %s" % ", ".join('"%s"' % h for h in header),
             "   :widths: %s" % ", ".join(map(str, widths)), ""]
    for row in rows:
        lines.append("   " + ", ".join('"%s"' % cell for cell in row))
    return lines


def generate(args):
    db_file, balls, bits, lpf = check_pins.load_inputs(args)
    results, placed, iobuf, clocks, reserved = check_pins.run_checks(
        lpf, balls, bits, check_pins.FLASH_PINS, check_pins.LVDS_OUTPUT_BANKS)
    failing = [name for name, problems in results if problems]
    if failing:
        raise check_pins.PinError("the LPF fails check_pins (%s)" % ", ".join(failing))

    banks = check_pins.bank_summary(balls, placed, iobuf, reserved)
    bank_rows = [[str(b["bank"]), SIDE.get(b["bank"], ""), b["vccio"] + " V" if b["used"] else "free",
                  ", ".join(b["standards"]), str(b["used"]), str(b["reserved"]), str(len(b["free"])),
                  ", ".join(b["ports"])] for b in banks]
    bank_lines = csv_table(["Bank", "Side", "VCCIO", "Standard", "Used", "Reserved", "Free", "Ports"],
                           bank_rows, [5, 7, 7, 10, 5, 8, 5, 40])

    order = bit_order(bits, args.ports) if args.ports else sorted(bits)
    pin_lines = csv_table(["Port", "Bit", "Ball", "Bank", "Pair side", "Standard", "Function"],
                          pin_rows(bits, order, placed, iobuf, balls), [14, 4, 6, 5, 16, 10, 20])
    return bank_lines, pin_lines


def splice(text, name, lines):
    begin = ".. begin %s, written by flow/pin_table.py" % name
    end = ".. end %s" % name
    pattern = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(end), re.S)
    if not pattern.search(text):
        raise check_pins.PinError("markers for the %s are missing" % name)
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    parser = argparse.ArgumentParser(description="Write the bank and pin tables of the pin plan from the LPF.")
    check_pins.add_arguments(parser)
    parser.add_argument("--doc", required=True, help="reStructuredText file with the table markers")
    parser.add_argument("--check", action="store_true", help="fail if the document is out of date")
    args = parser.parse_args()

    try:
        bank_lines, pin_lines = generate(args)
        with open(args.doc) as f:
            text = f.read()
        updated = splice(splice(text, "bank table", bank_lines), "pin table", pin_lines)
    except (check_pins.PinError, OSError, ValueError, KeyError) as error:
        print("pin_table: %s" % error)
        return 1

    if args.check:
        if updated != text:
            print("pin_table: %s is out of date, run flow/pin_table.py" % args.doc)
            return 1
        print("pin_table: %s is up to date" % args.doc)
        return 0

    with open(args.doc, "w") as f:
        f.write(updated)
    print("pin_table: wrote %s" % args.doc)
    return 0


if __name__ == "__main__":
    sys.exit(main())
