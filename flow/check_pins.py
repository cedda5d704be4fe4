#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

VCCIO = {
    "LVDS": "2.5",
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}

# first token of the bank 8 function name
FLASH_PINS = ["SN", "D0", "D1", "D2", "D3", "HOLDN"]

LVDS_OUTPUT_BANKS = [2, 3, 6, 7]

IOBUF_KEYS = {
    "IO_TYPE": None,
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DIFFRESISTOR": {"OFF", "100"},
}

CLOCK_NAME = re.compile(r"(clk|sck)$")


class PinError(Exception):
    pass


# TRELLIS DATABASE
def find_database(given):
    candidates = []
    if given:
        candidates.append(given)
    elif os.environ.get("TRELLIS_DB"):
        candidates.append(os.environ["TRELLIS_DB"])
    else:
        prefixes = []
        ecppack = shutil.which("ecppack")
        if ecppack:
            prefixes.append(os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))), "share"))
        prefixes += [os.path.join(sys.prefix, "share"), "/usr/local/share", "/usr/share", "/opt/share",
                     os.path.expanduser("~/.local/share")]
        candidates += [os.path.join(p, "trellis", "database") for p in prefixes]

    for path in candidates:
        for tail in ["", "iodb.json", os.path.join(DEVICE, "iodb.json"),
                     os.path.join("ECP5", DEVICE, "iodb.json")]:
            file = os.path.join(path, tail) if tail else path
            if os.path.isfile(file):
                return file
    raise PinError("Trellis iodb.json for %s not found (tried %s); pass --db or set TRELLIS_DB"
                   % (DEVICE, ", ".join(candidates)))


def load_balls(db_file, package):
    with open(db_file) as f:
        db = json.load(f)
    if package not in db.get("packages", {}):
        raise PinError("package %s not in %s" % (package, db_file))
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    site = {}
    for ball, pin in db["packages"][package].items():
        key = (pin["row"], pin["col"], pin["pio"])
        info = meta.get(key)
        if info is None:
            raise PinError("ball %s has no pio_metadata entry" % ball)
        balls[ball] = {
            "row": pin["row"],
            "col": pin["col"],
            "pio": pin["pio"],
            "bank": info["bank"],
            "function": info.get("function", ""),
        }
        site[key] = ball
    for ball, pin in balls.items():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
        pin["complement"] = site.get((pin["row"], pin["col"], partner))
    return balls


def clock_capable(function, differential):
    tokens = function.split("/")
    if differential:
        return any(t.startswith("PCLKT") for t in tokens)
    return any(t.startswith("PCLKT") or t.startswith("GR_PCLK") or re.fullmatch(r"\w+_GPLL\d+T_IN", t)
               for t in tokens)


# PORTS
def load_ports_netlist(path, top):
    with open(path) as f:
        netlist = json.load(f)
    modules = netlist.get("modules", {})
    if top is None:
        tops = [n for n, m in modules.items() if int(str(m.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise PinError("%s: cannot tell the top module (found %s), pass --top" % (path, tops or "none"))
        top = tops[0]
    if top not in modules:
        raise PinError("%s: no module %s" % (path, top))
    direction = {"input": "in", "output": "out", "inout": "inout"}
    return {name: (direction[p["direction"]], len(p["bits"])) for name, p in modules[top]["ports"].items()}


def load_ports_list(path):
    ports = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit():
                raise PinError("%s:%d: expected 'name in|out|inout width'" % (path, number))
            ports[fields[0]] = (fields[1], int(fields[2]))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            for i in range(width):
                bits["%s[%d]" % (name, i)] = direction
    return bits


# LPF
def parse_lpf(path):
    with open(path) as f:
        text = f.read()
    lines = []
    for line in text.splitlines():
        line = re.sub(r"(#|//).*", "", line)
        lines.append(line)
    text = "\n".join(lines)

    lpf = {"locate": [], "iobuf": [], "frequency": [], "bank": [], "ignored": [], "unparsed": []}
    for statement in text.split(";"):
        words = re.findall(r'"[^"]*"|\S+', statement)
        if not words:
            continue
        plain = [w.strip('"') for w in words]
        verb = plain[0].upper()
        if verb == "LOCATE" and len(plain) == 5 and plain[1].upper() == "COMP" and plain[3].upper() == "SITE":
            lpf["locate"].append((plain[2], plain[4]))
        elif verb == "IOBUF" and len(plain) >= 3 and plain[1].upper() == "PORT":
            attrs = {}
            good = True
            for item in plain[3:]:
                if "=" not in item:
                    good = False
                    break
                key, value = item.split("=", 1)
                attrs[key.upper()] = value.upper()
            if good:
                lpf["iobuf"].append((plain[2], attrs))
            else:
                lpf["unparsed"].append(" ".join(words))
        elif verb == "FREQUENCY" and len(plain) == 5 and plain[1].upper() in ("PORT", "NET") \
                and plain[4].upper() in ("MHZ", "KHZ", "HZ"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[plain[4].upper()]
            try:
                lpf["frequency"].append((plain[1].upper(), plain[2], float(plain[3]) * scale))
            except ValueError:
                lpf["unparsed"].append(" ".join(words))
        elif verb == "BANK" and len(plain) == 5 and plain[2].upper() == "VCCIO" and plain[4].upper() == "V":
            lpf["bank"].append((plain[1], plain[3]))
        elif verb in ("SYSCONFIG", "BLOCK"):
            lpf["ignored"].append(" ".join(words))
        else:
            lpf["unparsed"].append(" ".join(words))
    return lpf


# CHECKS
def run_checks(lpf, balls, bits, reserved_names, output_banks):
    results = []

    def report(name, problems):
        results.append((name, problems))

    report("every LPF statement parsed", ["cannot parse: " + s for s in lpf["unparsed"]])

    # locations
    located = {}
    problems = []
    for port, ball in lpf["locate"]:
        if port not in bits:
            problems.append("LOCATE for %s, which is not a top-level port bit" % port)
        located.setdefault(port, []).append(ball)
    for port in bits:
        count = len(located.get(port, []))
        if count != 1:
            problems.append("%s has %d LOCATE constraints" % (port, count))
    report("every port bit has exactly one LOCATE", problems)

    iobuf = {}
    problems = []
    for port, attrs in lpf["iobuf"]:
        if port not in bits:
            problems.append("IOBUF for %s, which is not a top-level port bit" % port)
        if port in iobuf:
            problems.append("%s has more than one IOBUF" % port)
        iobuf[port] = attrs
    for port in bits:
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard is None:
            problems.append("%s has no IO_TYPE" % port)
        elif standard not in VCCIO:
            problems.append("%s has unknown IO_TYPE %s" % (port, standard))
    report("every port bit has an IO_TYPE", problems)

    problems = []
    for port, attrs in iobuf.items():
        direction = bits.get(port)
        standard = attrs.get("IO_TYPE")
        for key, value in attrs.items():
            if key not in IOBUF_KEYS:
                problems.append("%s: unknown IOBUF key %s" % (port, key))
            elif IOBUF_KEYS[key] is not None and value not in IOBUF_KEYS[key]:
                problems.append("%s: %s=%s is not allowed" % (port, key, value))
        if direction == "in" and ("DRIVE" in attrs or "SLEWRATE" in attrs):
            problems.append("%s: DRIVE or SLEWRATE on an input" % port)
        if standard == "LVDS" and ("DRIVE" in attrs or "SLEWRATE" in attrs or "PULLMODE" in attrs):
            problems.append("%s: DRIVE, SLEWRATE or PULLMODE on LVDS" % port)
        if "DIFFRESISTOR" in attrs and (standard != "LVDS" or direction != "in"):
            problems.append("%s: DIFFRESISTOR is only for LVDS inputs" % port)
    report("IOBUF attributes fit the standard and direction", problems)

    # balls
    problems = []
    for port, ball in lpf["locate"]:
        if ball not in balls:
            problems.append("%s on %s, which is not a %s ball" % (port, ball, PACKAGE))
    report("every ball exists in the package", problems)

    placed = {p: located[p][0] for p in bits if len(located.get(p, [])) == 1 and located[p][0] in balls}
    owner = {}
    problems = []
    for port, ball in sorted(placed.items()):
        taken = [ball]
        if iobuf.get(port, {}).get("IO_TYPE") == "LVDS" and balls[ball]["complement"]:
            taken.append(balls[ball]["complement"])
        for b in taken:
            if b in owner:
                problems.append("%s used by %s and %s" % (b, owner[b], port))
            owner[b] = port
    for port, ball in lpf["locate"]:
        if port not in bits and ball in owner:
            problems.append("%s used by %s and by the stray LOCATE of %s" % (ball, owner[ball], port))
    report("no ball is used twice", problems)

    # banks
    bank_levels = {}
    for port, ball in placed.items():
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard in VCCIO:
            bank_levels.setdefault(balls[ball]["bank"], {}).setdefault(VCCIO[standard], []).append(port)
    declared = {}
    problems = []
    for bank, level in lpf["bank"]:
        if not bank.isdigit():
            problems.append("BANK %s is not a bank number" % bank)
            continue
        bank = int(bank)
        if bank in declared and declared[bank] != level:
            problems.append("bank %d declared at %s V and %s V" % (bank, declared[bank], level))
        declared[bank] = level
    for bank, levels in sorted(bank_levels.items()):
        if len(levels) > 1:
            problems.append("bank %d mixes %s" % (bank, ", ".join(
                "%s V (%s)" % (level, ", ".join(sorted(ports)[:3])) for level, ports in sorted(levels.items()))))
        for level in levels:
            if bank in declared and declared[bank] != level:
                problems.append("bank %d declared %s V but holds %s V ports" % (bank, declared[bank], level))
    report("each bank holds one VCCIO", problems)

    # differential pairs
    problems = []
    for port, ball in sorted(placed.items()):
        if iobuf.get(port, {}).get("IO_TYPE") != "LVDS":
            continue
        pin = balls[ball]
        if pin["pio"] not in ("A", "C"):
            problems.append("%s on %s, the complement side (%s) of its pair" % (port, ball, pin["pio"]))
        elif pin["complement"] is None:
            problems.append("%s on %s, whose complement is not bonded out" % (port, ball))
    report("LVDS ports on the true pin of a bonded pair", problems)

    problems = []
    for port, ball in sorted(placed.items()):
        if iobuf.get(port, {}).get("IO_TYPE") != "LVDS" or bits[port] == "in":
            continue
        pin = balls[ball]
        if pin["bank"] not in output_banks or pin["pio"] != "A":
            problems.append("%s on %s (bank %d, %s) is not on an A/B pair of banks %s"
                            % (port, ball, pin["bank"], pin["pio"], ", ".join(map(str, output_banks))))
    report("LVDS outputs on A/B pairs of the left and right banks", problems)

    # configuration flash
    reserved = sorted(b for b, p in balls.items() if p["bank"] == 8 and p["function"].split("/")[0] in reserved_names)
    problems = ["%s (%s) is reserved for the configuration flash but used by %s"
                % (b, balls[b]["function"], owner[b]) for b in reserved if b in owner]
    if not reserved:
        problems.append("no configuration flash pins found in bank 8")
    report("configuration flash pins are free", problems)

    # clocks
    problems = []
    clocks = {}
    for kind, name, mhz in lpf["frequency"]:
        if kind != "PORT":
            continue
        if name not in bits:
            problems.append("FREQUENCY on %s, which is not a top-level port bit" % name)
        elif bits[name] != "in":
            problems.append("FREQUENCY on %s, which is not an input" % name)
        clocks[name] = mhz
    for port, direction in bits.items():
        base = port.split("[")[0]
        if direction == "in" and CLOCK_NAME.search(base) and port not in clocks:
            problems.append("clock input %s has no FREQUENCY" % port)
    for port in sorted(clocks):
        if port in placed:
            differential = iobuf.get(port, {}).get("IO_TYPE") == "LVDS"
            function = balls[placed[port]]["function"]
            if not clock_capable(function, differential):
                problems.append("clock %s on %s (%s) is not a %s pin" % (
                    port, placed[port], function or "no clock function",
                    "PCLKT" if differential else "PCLKT, GR_PCLK or PLL input"))
    report("clocks constrained and on clock-capable pins", problems)

    return results, placed, iobuf, clocks, reserved


def bank_summary(balls, placed, iobuf, reserved):
    rows = []
    used = {}
    for port, ball in placed.items():
        used[ball] = port
        if iobuf.get(port, {}).get("IO_TYPE") == "LVDS" and balls[ball]["complement"]:
            used[balls[ball]["complement"]] = port
    for bank in sorted({p["bank"] for p in balls.values()}):
        members = sorted(b for b, p in balls.items() if p["bank"] == bank)
        standards = sorted({iobuf.get(used[b], {}).get("IO_TYPE", "?") for b in members if b in used})
        levels = sorted({VCCIO.get(s, "?") for s in standards})
        free = [b for b in members if b not in used and b not in reserved]
        rows.append({
            "bank": bank,
            "vccio": "/".join(levels) if levels else "-",
            "standards": standards,
            "total": len(members),
            "used": sum(1 for b in members if b in used),
            "reserved": sum(1 for b in members if b in reserved),
            "free": free,
            "ports": sorted({re.sub(r"\[\d+\]$", "", used[b]) for b in members if b in used}),
        })
    return rows


def load_inputs(args):
    db_file = find_database(args.db)
    balls = load_balls(db_file, args.package)
    if args.netlist:
        ports = load_ports_netlist(args.netlist, args.top)
    else:
        ports = load_ports_list(args.ports)
    lpf = parse_lpf(args.lpf)
    return db_file, balls, port_bits(ports), lpf


def add_arguments(parser):
    parser.add_argument("--lpf", required=True, help="constraint file")
    parser.add_argument("--db", help="Trellis iodb.json or database folder (default TRELLIS_DB, then installed)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Yosys JSON netlist holding the top module")
    source.add_argument("--ports", help="port list, one 'name in|out|inout width' a line")
    parser.add_argument("--top", help="top module in the netlist")
    parser.add_argument("--package", default=PACKAGE)


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the ECP5 package and the top-level ports.")
    add_arguments(parser)
    args = parser.parse_args()

    try:
        db_file, balls, bits, lpf = load_inputs(args)
    except (PinError, OSError, ValueError, KeyError) as error:
        print("check_pins: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results, placed, iobuf, clocks, reserved = run_checks(lpf, balls, bits, FLASH_PINS, LVDS_OUTPUT_BANKS)

    print("database %s, package %s" % (os.path.basename(os.path.dirname(db_file)), args.package))
    print("%d port bits, %d LOCATE, %d IOBUF, %d FREQUENCY" % (
        len(bits), len(lpf["locate"]), len(lpf["iobuf"]), len(lpf["frequency"])))
    print()
    print("bank  VCCIO    standard         used  reserved  free  total  free balls")
    for row in bank_summary(balls, placed, iobuf, reserved):
        print("%4d  %-7s  %-15s  %4d  %8d  %4d  %5d  %s" % (
            row["bank"], row["vccio"], ",".join(row["standards"]) or "-", row["used"], row["reserved"],
            len(row["free"]), row["total"], " ".join(row["free"])))
    print()

    passed = failed = 0
    for name, problems in results:
        if problems:
            failed += 1
            print("FAIL %s" % name)
            for problem in problems[:20]:
                print("     %s" % problem)
            if len(problems) > 20:
                print("     and %d more" % (len(problems) - 20))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
