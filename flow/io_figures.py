#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

from check_pins import PACKAGE, PinError, find_database, load_balls, parse_lpf


class FigureError(Exception):
    pass


# PORT GROUPS
Group = collections.namedtuple("Group", "name kind clock ports bit")


def port_groups():
    groups = []
    for link in range(5):
        lanes = [f"eng_data[{4 * link + lane}]" for lane in range(4)]
        groups.append(Group(f"engine link {link}", "capture", f"eng_clk[{link}]", lanes, 2.5))
    for link in range(3):
        lanes = [f"evl_data[{4 * link + lane}]" for lane in range(4)]
        groups.append(Group(f"event link {link}", "launch", f"evl_clk[{link}]", lanes, 2.5))
    for channel in range(3):
        lines = [f"credit_clk[{channel}]"] + [f"credit_data[{4 * channel + line}]" for line in range(4)]
        groups.append(Group(f"credit channel {channel}", "sampled", None, lines, 2.5))
    sram = [f"sram_addr[{bit}]" for bit in range(19)] + ["sram_we_n", "sram_ce_n", "sram_oe_n"]
    sram += [f"sram_dq[{bit}]" for bit in range(36)] + ["sram_adv"]
    groups.append(Group("SRAM", "sram", "sram_clk", sram, None))
    groups.append(Group("pause and alert", "fabric", None, [f"pause[{line}]" for line in range(5)] + ["alert"],
                        None))
    groups.append(Group("QSPI", "fabric", "qspi_sck", ["qspi_cs_n"] + [f"qspi_io[{line}]" for line in range(4)],
                        None))
    groups.append(Group("reset", "fabric", None, ["reset_n"], None))
    groups.append(Group("oscillator", "reference", "osc_clk", [], None))
    return groups


# Clock cells that nextpnr passes a clock through without an arc of its own in the SDF file.
PASS_THROUGH = {
    "DCCA": ("CLKI", "CLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "CLKDIVF": ("CLKI", "CDIVX"),
}
IO_CELLS = ("IOLOGIC", "SIOLOGIC")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_of(text):
    instance, _, pin = unescape(text).rpartition("/")
    return instance, pin


def show(pin):
    return f"{pin[0]}/{pin[1]}"


# SDF
# Every line nextpnr writes has one of these forms. Any other line stops the run, because a
# skipped INTERCONNECT or IOPATH line would silently shorten a path.
TRIPLE = r"\(([-\d.eE]+):([-\d.eE]+):([-\d.eE]+)\)"
SDF_LINES = {
    "(INTERCONNECT": ("interconnect", re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")),
    "(IOPATH": ("iopath", re.compile(rf"\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")),
    "(SETUPHOLD": ("check", re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                                      rf"{TRIPLE} {TRIPLE}\)$")),
    "(CELLTYPE": ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    "(INSTANCE": ("instance", re.compile(r"\(INSTANCE ?(\S*)\)$")),
    "(TIMESCALE": ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    "(SDFVERSION": ("header", re.compile(r'\(SDFVERSION "[^"]*"\)$')),
    "(DESIGN": ("header", re.compile(r'\(DESIGN "[^"]*"\)$')),
    "(VENDOR": ("header", re.compile(r'\(VENDOR "[^"]*"\)$')),
    "(PROGRAM": ("header", re.compile(r'\(PROGRAM "[^"]*"\)$')),
    "(DIVIDER": ("header", re.compile(r"\(DIVIDER /\)$")),
    "(DELAYFILE": ("open", re.compile(r"\((DELAYFILE)$")),
    "(CELL": ("open", re.compile(r"\((CELL)$")),
    "(DELAY": ("open", re.compile(r"\((DELAY)$")),
    "(ABSOLUTE": ("open", re.compile(r"\((ABSOLUTE)$")),
    "(TIMINGCHECK": ("open", re.compile(r"\((TIMINGCHECK)$")),
    ")": ("close", re.compile(r"\)$")),
}


def span(groups):
    values = [float(value) / 1000.0 for value in groups]
    return min(values), max(values)


class Sdf:
    def __init__(self, path):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.arcs = collections.defaultdict(list)
        self.forward = collections.defaultdict(list)
        self.clock_out = {}
        self.checks = {}
        self.clock_pins = set()
        self.clock_edge = {}
        try:
            handle = open(path)
        except OSError as error:
            raise FigureError(f"{path}: cannot read the SDF file ({error.strerror})")
        depth = 0
        closed = False
        cell = None
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                form, pattern = SDF_LINES.get(line.split(" ", 1)[0], (None, None))
                match = pattern.match(line) if pattern else None
                if match is None:
                    raise FigureError(f"{path}:{number}: cannot read the line '{line[:100]}'")
                if closed:
                    raise FigureError(f"{path}:{number}: text after the end of the delay file")
                if form == "open":
                    depth += 1
                    if match.group(1) == "CELL":
                        cell = {"type": None, "instance": None, "paths": [], "checks": [], "edges": set()}
                elif form == "close":
                    depth -= 1
                    if depth == 1 and cell is not None:
                        self._add_cell(cell, path, number)
                        cell = None
                    if depth == 0:
                        closed = True
                elif form == "interconnect":
                    source, sink = pin_of(match.group(1)), pin_of(match.group(2))
                    delay = span(match.groups()[2:])
                    if sink in self.driver:
                        raise FigureError(f"{path}:{number}: {show(sink)} has two drivers")
                    self.driver[sink] = (source, delay)
                    self.loads[source].append((sink, delay))
                elif form == "iopath":
                    cell["paths"].append((match.group(1), match.group(2), span(match.groups()[2:])))
                elif form == "check":
                    setup = float(match.group(6)) / 1000.0
                    hold = float(match.group(9)) / 1000.0
                    cell["checks"].append((match.group(1), match.group(3), setup, hold))
                    cell["edges"].add((match.group(3), match.group(2)))
                elif form == "celltype":
                    cell["type"] = match.group(1)
                elif form == "instance":
                    cell["instance"] = unescape(match.group(1))
                elif form == "timescale" and match.group(1) != "1ps":
                    raise FigureError(f"{path}:{number}: timescale {match.group(1)}, expected 1ps")
        if not closed or depth != 0:
            raise FigureError(f"{path}: the SDF file ends inside an open group; it is truncated")
        if not self.driver:
            raise FigureError(f"{path}: no INTERCONNECT delays in the SDF file")

    def _add_cell(self, cell, path, number):
        if cell["type"] is None or cell["instance"] is None:
            raise FigureError(f"{path}:{number}: a CELL without CELLTYPE or INSTANCE")
        name = cell["instance"]
        if not name:
            if cell["paths"] or cell["checks"]:
                raise FigureError(f"{path}:{number}: cell arcs on the top level")
            return
        self.kind[name] = cell["type"]
        clocks = {clock for _, clock, _, _ in cell["checks"]}
        for data, clock, setup, hold in cell["checks"]:
            previous = self.checks.get((name, data), (clock, 0.0, 0.0))
            self.checks[(name, data)] = (clock, max(setup, previous[1]), max(hold, previous[2]))
            self.clock_pins.add((name, clock))
        for clock, edge in cell["edges"]:
            previous = self.clock_edge.get((name, clock), edge)
            self.clock_edge[(name, clock)] = edge if previous == edge else "both"
        for source, sink, delay in cell["paths"]:
            if source in clocks or source == "CLK":
                self.clock_out[(name, sink)] = (source, delay)
                self.clock_pins.add((name, source))
            else:
                self.arcs[(name, sink)].append((source, delay))
                self.forward[(name, source)].append((sink, delay))

    # FORWARD FROM A PAD
    # Longest and shortest arrival at every pin reached through nets and combinational arcs.
    def fan_out(self, start):
        reached = {}
        order = []
        stack = [(start, False)]
        while stack:
            pin, done = stack.pop()
            if done:
                order.append(pin)
                continue
            if pin in reached:
                continue
            reached[pin] = None
            stack.append((pin, True))
            for sink, _ in self.loads.get(pin, []):
                stack.append((sink, False))
            for output, _ in self.forward.get(pin, []):
                stack.append(((pin[0], output), False))
        arrival = {start: (0.0, 0.0)}
        for pin in reversed(order):
            if pin not in arrival:
                continue
            low, high = arrival[pin]
            steps = [(sink, delay) for sink, delay in self.loads.get(pin, [])]
            steps += [((pin[0], output), delay) for output, delay in self.forward.get(pin, [])]
            for target, delay in steps:
                old = arrival.get(target)
                new = (low + delay[0], high + delay[1])
                arrival[target] = new if old is None else (min(old[0], new[0]), max(old[1], new[1]))
        return arrival

    # BACKWARD TO REGISTERS
    # Latest and earliest arrival at a sink pin from the clock pins of the registers behind it.
    def fan_in(self, sink):
        memo = {}

        def output(pin):
            if pin in memo:
                return memo[pin]
            memo[pin] = {}
            starts = {}
            if pin in self.clock_out:
                clock, delay = self.clock_out[pin]
                starts[(pin[0], clock)] = delay
            elif pin in self.arcs:
                for source, delay in self.arcs[pin]:
                    for start, (low, high) in arrive((pin[0], source)).items():
                        old = starts.get(start)
                        new = (low + delay[0], high + delay[1])
                        starts[start] = new if old is None else (min(old[0], new[0]), max(old[1], new[1]))
            else:
                starts[pin] = (0.0, 0.0)
            memo[pin] = starts
            return starts

        def arrive(pin):
            if pin not in self.driver:
                return {}
            source, delay = self.driver[pin]
            return {start: (low + delay[0], high + delay[1]) for start, (low, high) in output(source).items()}

        return arrive(sink)

    # CLOCK TREE
    # The chain of clock cells from a clock pin back to a pad, a PLL output or a divider.
    def clock_chain(self, pin):
        steps = []
        total = [0.0, 0.0]
        untimed = []
        current = pin
        for _ in range(16):
            if current not in self.driver:
                raise FigureError(f"{show(current)} has no driver in the SDF file")
            source, delay = self.driver[current]
            steps.append(("route", source, current, delay))
            total = [total[0] + delay[0], total[1] + delay[1]]
            kind = self.kind.get(source[0])
            if kind in PASS_THROUGH and source[1] == PASS_THROUGH[kind][1] and \
                    (source[0], PASS_THROUGH[kind][0]) in self.driver:
                arcs = self.arcs.get(source)
                delay = arcs[0][1] if arcs else (0.0, 0.0)
                if not arcs:
                    untimed.append(kind)
                steps.append(("cell", source, kind, delay, bool(arcs)))
                total = [total[0] + delay[0], total[1] + delay[1]]
                current = (source[0], PASS_THROUGH[kind][0])
                continue
            return {"origin": source, "kind": kind, "delay": tuple(total), "steps": steps, "untimed": untimed}
        raise FigureError(f"the clock of {show(pin)} passes more than 16 cells")


# PLACEMENT FROM THE LOG
BEL_LINE = re.compile(r"Info: pin '(.+)' constrained to Bel '(X(\d+)/Y(\d+)/PIO([A-D]))'\.$")


def read_bels(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise FigureError(f"{path}: cannot read the nextpnr log ({error.strerror})")
    cells = {}
    for line in text.splitlines():
        if "constrained to Bel" not in line:
            continue
        match = BEL_LINE.match(line.strip())
        if not match:
            raise FigureError(f"{path}: cannot read the line '{line.strip()[:100]}'")
        cells[(int(match.group(3)), int(match.group(4)), match.group(5))] = match.group(1)
    if not cells:
        raise FigureError(f"{path}: no 'constrained to Bel' lines; is this the log of the run?")
    return cells


# BITSTREAM CONFIGURATION
def read_config(path):
    tiles = {}
    try:
        handle = open(path)
    except OSError as error:
        raise FigureError(f"{path}: cannot read the configuration ({error.strerror})")
    tile = None
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("."):
                word = line.split()[0]
                tile = None
                if word == ".tile":
                    tile = tiles.setdefault(line.split()[1], {})
                elif word not in (".device", ".comment", ".sysconfig", ".bram_init", ".tile_group"):
                    raise FigureError(f"{path}:{number}: unknown section '{line[:60]}'")
                continue
            if tile is None:
                continue
            fields = line.split()
            if fields[0] in ("word:", "enum:") and len(fields) == 3:
                tile[fields[1]] = fields[2]
            elif fields[0] not in ("arc:", "unknown:"):
                raise FigureError(f"{path}:{number}: cannot read the line '{line[:100]}'")
    if not tiles:
        raise FigureError(f"{path}: no tiles in the configuration")
    return tiles


# Tile types that hold the I/O logic of a pin, by edge and pin letter, as nextpnr-ecp5 writes them.
PIC_TILES = {
    ("top", "A"): {"PICT0"}, ("top", "B"): {"PICT1"},
    ("bottom", "A"): {"PICB0", "EFB0_PICB0", "EFB2_PICB0"}, ("bottom", "B"): {"PICB1", "EFB1_PICB1", "EFB3_PICB1"},
    ("left", "A"): {"PICL0", "PICL0_DQS2"}, ("left", "C"): {"PICL2", "PICL2_DQS1", "MIB_CIB_LR"},
    ("right", "A"): {"PICR0", "PICR0_DQS2"}, ("right", "C"): {"PICR2", "PICR2_DQS1", "MIB_CIB_LR_A"},
}


def io_tile(tiles, column, row, pio, top_row, bottom_row):
    # Left and right pins keep A and B in the tile of their own row and C and D two rows down.
    # Top and bottom pins keep A in their own column and B one column to the right.
    if row == top_row:
        edge, place = "top", (1, column + (pio == "B"))
    elif row == bottom_row:
        edge, place = "bottom", (row, column + (pio == "B"))
    else:
        edge = "left" if column == 0 else "right"
        place = (row + (2 if pio in "CD" else 0), column)
    kinds = PIC_TILES.get((edge, pio if edge in ("top", "bottom") else "AACC"["ABCD".index(pio)]))
    if kinds is None:
        raise FigureError(f"no I/O logic tile for pin {pio} on the {edge} edge")
    prefix = f"_R{place[0]}C{place[1]}:"
    found = [name for name in tiles if prefix in name and name.split(":")[1] in kinds]
    if len(found) != 1:
        raise FigureError(f"no single {' or '.join(sorted(kinds))} tile at R{place[0]}C{place[1]} in the "
                          f"configuration (found {found or 'none'})")
    return found[0], tiles[found[0]]


# TIMING DATABASE
# nextpnr writes no clock-to-output arc for an I/O cell register, so it comes from the speed-8 cells.
def read_timing(database, given):
    path = given or os.path.join(os.path.dirname(os.path.dirname(database)), "timing", "speed_8", "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except OSError as error:
        raise FigureError(f"{path}: cannot read the timing database ({error.strerror})")
    except ValueError as error:
        raise FigureError(f"{path}: cannot read the timing database ({error})")
    return cells


def io_register_timing(cells, mode, output, data):
    entries = cells.get(f"IOLOGIC:MODE={mode}")
    if entries is None:
        raise FigureError(f"timing database: no IOLOGIC cell in mode {mode}")
    arcs = [entry for entry in entries if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
            and entry.get("to_pin") == output]
    checks = [entry for entry in entries if entry.get("type") == "SetupHold" and entry.get("pin") == data]
    if len(arcs) != 1 or len(checks) != 1:
        raise FigureError(f"timing database: IOLOGIC {mode} has no single CLK to {output} arc and {data} check")
    clock_to_out = max(arcs[0]["rising"] + arcs[0]["falling"]) / 1000.0
    return clock_to_out, max(checks[0]["setup"]) / 1000.0


# PORTS
class Design:
    def __init__(self, run, lpf_path, database, timing=None):
        self.timing = read_timing(database, timing)
        lpf = parse_lpf(lpf_path)
        if lpf["unparsed"]:
            raise FigureError(f"{lpf_path}: cannot read '{lpf['unparsed'][0]}'")
        self.site = dict(lpf["locate"])
        self.iotype = {port: attrs.get("IO_TYPE", "?") for port, attrs in lpf["iobuf"]}
        balls = load_balls(database, PACKAGE)
        bels = read_bels(os.path.join(run, "nextpnr.log"))
        self.sdf = Sdf(os.path.join(run, "routed.sdf"))
        self.tiles = read_config(os.path.join(run, "router.config"))
        rows = [ball["row"] for ball in balls.values()]
        self.top_row, self.bottom_row = min(rows), max(rows)
        self.ball = {}
        self.cell = {}
        for port, site in self.site.items():
            if site not in balls:
                raise FigureError(f"{lpf_path}: ball {site} of {port} is not in {PACKAGE}")
            ball = balls[site]
            key = (ball["col"], ball["row"], ball["pio"])
            if key not in bels:
                raise FigureError(f"{port}: no cell was placed on ball {site} (X{key[0]}/Y{key[1]}/PIO{key[2]})")
            cell = bels[key]
            if self.sdf.kind.get(cell) != "TRELLIS_IO":
                raise FigureError(f"{port}: cell {cell} on ball {site} is not an I/O buffer in the SDF file")
            self.ball[port] = ball | {"name": site}
            self.cell[port] = cell

    def io_settings(self, port, site="IOLOGIC"):
        ball = self.ball[port]
        name, tile = io_tile(self.tiles, ball["col"], ball["row"], ball["pio"], self.top_row, self.bottom_row)
        prefix = f"{site}{ball['pio']}."
        return name, {key[len(prefix):]: value for key, value in tile.items() if key.startswith(prefix)}

    def io_mode(self, port):
        name, settings = self.io_settings(port)
        return {"tile": name, "mode": settings.get("MODE", "NONE"),
                "delay": int(settings.get("DELAY.DEL_VALUE", "0"), 2),
                "outdel": settings.get("DELAY.OUTDEL", "DISABLED")}

    def pad_out(self, port):
        return (self.cell[port], "O")

    def io_cell_on(self, port, pin):
        # I/O register cell that drives the pad pin, or that the pad output feeds
        sdf = self.sdf
        if pin == "PADDI":
            for sink, delay in sdf.loads.get(self.pad_out(port), []):
                if sdf.kind.get(sink[0]) in IO_CELLS and sink[1] == "PADDI":
                    return sink[0], delay
            return None, None
        entry = sdf.driver.get((self.cell[port], pin))
        if entry and sdf.kind.get(entry[0][0]) in IO_CELLS:
            return entry[0][0], entry[1]
        return None, None


def describe_origin(design, chain):
    origin = chain["origin"]
    for port, cell in design.cell.items():
        if origin == (cell, "O"):
            return f"pad {port}"
    return f"{chain['kind'] or 'cell'} {show(origin)}"


def chain_text(chain):
    parts = []
    for step in chain["steps"]:
        if step[0] == "route":
            parts.append(f"{step[3][1]:.3f}")
        else:
            parts.append(f"{step[2]} {step[3][1]:.3f}" + ("" if step[4] else " (no arc)"))
    return " + ".join(reversed(parts))


def wrap(value, bit):
    return (value + bit / 2) % bit - bit / 2


# GROUP FIGURES
def ddr_input(design, group, pin):
    # pad to IDDRX1F route and the clock chain of that cell
    cell, data = design.io_cell_on(pin, "PADDI")
    if cell is None:
        raise FigureError(f"{group.name}: {pin} has no I/O register cell on its pad")
    if (cell, "RXDATA0") not in design.sdf.clock_out or (cell, "RXDATA1") not in design.sdf.clock_out:
        raise FigureError(f"{group.name}: the I/O cell of {pin} has no DDR outputs RXDATA0 and RXDATA1")
    return data, design.sdf.clock_chain((cell, "CLK"))


def capture_group(design, group, out):
    clock_pad = design.pad_out(group.clock)
    out.append(f"  clock {group.clock} on {design.ball[group.clock]['name']} ({design.iotype[group.clock]}), "
               f"bit time {group.bit:.2f} ns")
    out.append(f"  {'lane':18s} {'ball':5s} {'cell mode':14s} {'clock at cell':>13s} {'data at cell':>12s} "
               f"{'D':>6s} {'p':>6s}")
    figures = []
    chain_seen = None
    for lane in group.ports:
        data, chain = ddr_input(design, group, lane)
        if chain["origin"] != clock_pad:
            raise FigureError(f"{group.name}: the I/O cell of {lane} is clocked from "
                              f"{describe_origin(design, chain)}, not from pad {group.clock}")
        mode = design.io_mode(lane)["mode"]
        clock = chain["delay"][1]
        skew = clock - data[1]
        figures.append(skew)
        chain_seen = chain
        out.append(f"  {lane:18s} {design.ball[lane]['name']:5s} {mode:14s} {clock:13.3f} {data[1]:12.3f} "
                   f"{skew:6.3f} {wrap(skew, group.bit):6.3f}")
    out.append(f"  clock path (ns): {chain_text(chain_seen)}, from {describe_origin(design, chain_seen)}")
    if chain_seen["untimed"]:
        out.append(f"  cells without an arc in the SDF file, taken as 0: {', '.join(chain_seen['untimed'])}")
    out.append(f"  D over the lanes: {min(figures):.3f} to {max(figures):.3f} ns, "
               f"spread {max(figures) - min(figures):.3f} ns")
    return figures


def sampled_group(design, group, out):
    # Clock line and data lines are all sampled by IDDRX1F on one internal clock, so only the
    # differences between the five cells count, not the insertion delay itself.
    out.append(f"  sample spacing {group.bit:.2f} ns")
    out.append(f"  {'line':18s} {'ball':5s} {'cell mode':14s} {'clock at cell':>13s} {'pad to cell':>11s}")
    origins = set()
    clocks = []
    pads = []
    for line in group.ports:
        data, chain = ddr_input(design, group, line)
        origins.add(describe_origin(design, chain))
        mode = design.io_mode(line)["mode"]
        clocks.append(chain["delay"][1])
        pads.append(data[1])
        out.append(f"  {line:18s} {design.ball[line]['name']:5s} {mode:14s} {chain['delay'][1]:13.3f} {data[1]:11.3f}")
    if len(origins) != 1:
        raise FigureError(f"{group.name}: the five I/O cells do not share one sampling clock ({sorted(origins)})")
    out.append(f"  sampling clock from {origins.pop()}, path (ns): {chain_text(chain)}")
    out.append(f"  spread over the five cells: clock {max(clocks) - min(clocks):.3f} ns, "
               f"pad to cell {max(pads) - min(pads):.3f} ns")


def launch_group(design, group, out):
    sdf = design.sdf
    out.append(f"  {'pin':18s} {'ball':5s} {'cell mode':10s} {'delay':>5s} {'outdel':8s} {'edge clock':>10s} "
               f"{'cell to pad':>11s} {'sum':>6s}")
    sums = []
    origins = set()
    delays = {}
    for pin in [group.clock] + group.ports:
        cell, route = design.io_cell_on(pin, "IOLDO")
        if cell is None:
            raise FigureError(f"{group.name}: {pin} has no output I/O cell on its pad")
        edge = sdf.clock_chain((cell, "ECLK"))
        slow = sdf.clock_chain((cell, "CLK"))
        origins.add((describe_origin(design, edge), describe_origin(design, slow)))
        mode = design.io_mode(pin)
        delays[pin] = mode
        total = edge["delay"][1] + route[1]
        sums.append(total)
        out.append(f"  {pin:18s} {design.ball[pin]['name']:5s} {mode['mode']:10s} {mode['delay']:5d} "
                   f"{mode['outdel']:8s} {edge['delay'][1]:10.3f} {route[1]:11.3f} {total:6.3f}")
    if len(origins) != 1:
        raise FigureError(f"{group.name}: the cells of the link do not share one edge clock and one divided "
                          f"clock ({sorted(origins)})")
    edge_origin, slow_origin = origins.pop()
    out.append(f"  edge clock from {edge_origin}, divided clock from {slow_origin}")
    out.append(f"  edge clock path (ns): {chain_text(edge)}")
    out.append(f"  edge clock to pad over the link: spread {max(sums) - min(sums):.3f} ns")
    clock = delays[group.clock]
    verdict = "present" if clock["delay"] > 0 and clock["outdel"] == "ENABLED" else "MISSING"
    out.append(f"  output delay in the clock cell ({clock['tile']}): {verdict}, "
               f"DEL_VALUE {clock['delay']}, OUTDEL {clock['outdel']}")
    for lane in group.ports:
        if delays[lane]["delay"] or delays[lane]["outdel"] != "DISABLED":
            out.append(f"  note: lane {lane} also has an output delay ({delays[lane]['delay']} taps)")
    return verdict == "present"


def sram_group(design, group, out):
    sdf = design.sdf
    cells = collections.defaultdict(list)
    missing = []
    out.append(f"  {'pin':14s} {'ball':5s} {'cell mode':14s} {'registers in the I/O cell':26s} "
               f"{'clock at cell':>13s} {'out to pad':>10s} {'enable to pad':>13s} {'pad to in':>9s}")
    for pin in [group.clock] + group.ports:
        found = []
        routes = {}
        clock = None
        for pad_pin, label in (("IOLDO", "out"), ("IOLTO", "tristate"), ("PADDI", "in")):
            cell, delay = design.io_cell_on(pin, pad_pin)
            if cell is None:
                continue
            found.append(label)
            routes[pad_pin] = f"{delay[1]:.3f}"
            chain = sdf.clock_chain((cell, "CLK"))
            cells[describe_origin(design, chain)].append((pin, chain["delay"][1]))
            clock = chain["delay"][1]
        mode = design.io_mode(pin)["mode"]
        if not found:
            starts = sdf.fan_in((design.cell[pin], "I"))
            text = ", ".join(sorted(show(start) for start in starts)) or "nothing"
            out.append(f"  {pin:14s} {design.ball[pin]['name']:5s} {mode:14s} none, driven by {text}")
            if not starts or any(sdf.kind.get(start[0]) != "TRELLIS_COMB" or start in sdf.clock_pins
                                 for start in starts):
                missing.append(pin)
            continue
        out.append(f"  {pin:14s} {design.ball[pin]['name']:5s} {mode:14s} {', '.join(found):26s} {clock:13.3f} "
                   f"{routes.get('IOLDO', '-'):>10s} {routes.get('IOLTO', '-'):>13s} {routes.get('PADDI', '-'):>9s}")
    if not cells:
        raise FigureError("SRAM: no pin has an I/O register cell")
    for origin, entries in sorted(cells.items()):
        values = [value for _, value in entries]
        out.append(f"  clock from {origin}: {len(entries)} I/O cell registers, arrival {min(values):.3f} to "
                   f"{max(values):.3f} ns, spread {max(values) - min(values):.3f} ns")
    return missing


def register_clock(design, register):
    chain = design.sdf.clock_chain(register)
    return describe_origin(design, chain), chain["delay"]


def fabric_port(design, port, out):
    sdf = design.sdf
    lines = 0
    pad = design.pad_out(port)
    if sdf.loads.get(pad):
        arrival = sdf.fan_out(pad)
        ends = [(pin, times) for pin, times in arrival.items()
                if pin in sdf.checks or (sdf.kind.get(pin[0]) in IO_CELLS and pin[1] == "PADDI")]
        clocks = [(pin, times) for pin, times in arrival.items() if pin in sdf.clock_pins]
        untimed = [pin for pin, _ in arrival.items()
                   if pin != pad and pin not in sdf.loads and pin not in sdf.forward and pin not in sdf.checks
                   and pin not in sdf.clock_pins and sdf.kind.get(pin[0]) not in IO_CELLS]
        if ends:
            worst = max(ends, key=lambda item: item[1][1] + sdf.checks.get(item[0], (None, 0.0))[1])
            best = min(ends, key=lambda item: item[1][0])
            setup = sdf.checks.get(worst[0], (None, 0.0))[1]
            clock_origin, insertion = register_clock(design, (worst[0][0], sdf.checks[worst[0]][0])) \
                if worst[0] in sdf.checks else ("I/O cell", (0.0, 0.0))
            out.append(f"  {port}: pad to register, {len(ends)} endpoints, latest {worst[1][1]:.3f} ns "
                       f"+ setup {setup:.3f} at {show(worst[0])} (clock from {clock_origin}, "
                       f"insertion {insertion[1]:.3f} ns), earliest {best[1][0]:.3f} ns at {show(best[0])}")
            lines += 1
        if clocks:
            values = [times[1] for _, times in clocks]
            out.append(f"  {port}: pad to clock pins, {len(clocks)} pins, {min(values):.3f} to "
                       f"{max(values):.3f} ns")
            lines += 1
        for pin in untimed:
            out.append(f"  {port}: pad reaches {show(pin)} ({sdf.kind.get(pin[0])}), "
                       f"{arrival[pin][1]:.3f} ns, no further arc")
            lines += 1
    for pad_pin, label in (("I", "register to pad"), ("T", "register to output enable")):
        sink = (design.cell[port], pad_pin)
        if sink not in sdf.driver:
            continue
        starts = sdf.fan_in(sink)
        if not starts:
            raise FigureError(f"{port}: {label}, no register or constant drives pad pin {pad_pin}")
        registers = {start: times for start, times in starts.items() if start in sdf.clock_pins}
        others = [start for start in starts if start not in sdf.clock_pins]
        if registers:
            start, times = max(registers.items(), key=lambda item: item[1][1])
            origin, insertion = register_clock(design, start)
            out.append(f"  {port}: {label}, {len(registers)} registers, latest {times[1]:.3f} ns from "
                       f"{start[0]} (clock from {origin}, insertion {insertion[1]:.3f} ns), earliest "
                       f"{min(value[0] for value in registers.values()):.3f} ns")
            lines += 1
        for start in others:
            out.append(f"  {port}: {label} also from {show(start)} ({sdf.kind.get(start[0])}), "
                       f"{starts[start][1]:.3f} ns")
            lines += 1
    tile, pio = design.io_settings(port, "PIO")
    for pad_pin, (_, _, _, label, selector) in IO_REGISTERS.items():
        if (design.cell[port], pad_pin) in sdf.driver:
            io_register(design, port, pad_pin, out)
            lines += 1
        elif pio.get(selector) == pad_pin:
            raise FigureError(f"{port}: {tile} takes the pad from {pad_pin} ({selector}), but the SDF file has no "
                              f"route from the {label}")
    if not lines:
        raise FigureError(f"{port}: no path between its pad and any register")


# I/O CELL REGISTERS OF FABRIC PORTS
# The pad pin, the register in the configuration, its mode in the timing database, its data input
# and the pad setting that selects it.
IO_REGISTERS = {
    "IOLDO": ("OUTREG", "OREG", "TXDATA0", "output register", "DATAMUX_OREG"),
    "IOLTO": ("TSREG", "TSREG", "TSDATA0", "release register", "TRIMUX_TSREG"),
}


def io_register(design, port, pad_pin, out):
    sdf = design.sdf
    register, mode, data, label, _ = IO_REGISTERS[pad_pin]
    cell, route = design.io_cell_on(port, pad_pin)
    if cell is None:
        raise FigureError(f"{port}: pad pin {pad_pin} is driven from outside an I/O cell")
    tile, settings = design.io_settings(port)
    if settings.get(f"{register}.OUTREGMODE") != "FF":
        raise FigureError(f"{port}: the I/O cell in {tile} drives {pad_pin} but has no {register} flip-flop "
                          f"({register}.OUTREGMODE {settings.get(f'{register}.OUTREGMODE', 'not set')})")
    clock_mux = settings.get("CLKOMUX")
    if clock_mux not in ("CLK", "INV"):
        raise FigureError(f"{port}: CLKOMUX of the I/O cell in {tile} is {clock_mux or 'not set'}")

    # The SDF file gives every I/O cell check on the rising edge, so the edge comes from CLKOMUX.
    edge = "falling" if clock_mux == "INV" else "rising"
    chain = sdf.clock_chain((cell, "CLK"))
    clock_to_out, setup = io_register_timing(design.timing, mode, pad_pin, data)
    insertion = chain["delay"][1]
    out.append(f"  {port}: {label} in the I/O cell ({tile}, {register} {settings.get(f'{register}.REGSET', '?')}), "
               f"{cell}, clock from {describe_origin(design, chain)} on its {edge} edge")
    out.append(f"  {port}: {label}, insertion {insertion:.3f} + clock to output {clock_to_out:.3f} (timing "
               f"database) + I/O tile to pad {route[1]:.3f} = {insertion + clock_to_out + route[1]:.3f} ns, "
               f"clock path {chain_text(chain)}")

    # fabric path into the register
    starts = sdf.fan_in((cell, data))
    if not starts:
        raise FigureError(f"{port}: nothing drives {data} of the {label}")
    registers = {start: times for start, times in starts.items() if start in sdf.clock_pins}
    if registers:
        start, times = max(registers.items(), key=lambda item: item[1][1])
        origin, source_insertion = register_clock(design, start)
        source_edge = {"posedge": "rising", "negedge": "falling"}.get(sdf.clock_edge.get(start), "unknown")
        out.append(f"  {port}: into {data}, {len(registers)} registers, latest {times[1]:.3f} ns + setup "
                   f"{setup:.3f} (timing database) from {start[0]} (clock from {origin} on its {source_edge} "
                   f"edge, insertion {source_insertion[1]:.3f} ns)")
    for start in starts:
        if start not in registers:
            out.append(f"  {port}: into {data} also from {show(start)} ({sdf.kind.get(start[0])}), "
                       f"{starts[start][1]:.3f} ns")


def reference_group(design, group, out):
    arrival = design.sdf.fan_out(design.pad_out(group.clock))
    plls = [(pin, times) for pin, times in arrival.items() if design.sdf.kind.get(pin[0]) == "EHXPLLL"]
    if not plls:
        raise FigureError(f"{group.name}: {group.clock} reaches no PLL")
    for pin, times in sorted(plls):
        out.append(f"  {group.clock} pad to {show(pin)}: {times[1]:.3f} ns")


# PLL REFERENCE PATHS
# The routed wires of every PLL reference, from flow/clock_routes.py. A span wire (H00 to V06) or
# a clock entry from the fabric (PCLKCIB) is general routing.
GENERAL = re.compile(r"^([HV]0\d[NSEWLRTB]\d{4}|.*PCLKCIB.*)$")
Route = collections.namedtuple("Route", "label pin net driver kind port source sink users pips bound")


def read_routes(path):
    plls = {}
    routes = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise FigureError(f"{path}: cannot read the clock routes ({error.strerror})")
    with handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "pll" and len(fields) == 3:
                plls[fields[1]] = fields[2]
            elif kind == "net" and len(fields) == 10:
                current = Route(fields[1], fields[2], fields[4], fields[5], fields[6], fields[7], fields[8],
                                fields[9], [0], {}, set())
                routes[(fields[2], fields[3])] = current
            elif kind == "users" and current is not None and len(fields) == 3:
                current.users[0] = int(fields[2])
            elif kind == "user" and current is not None and len(fields) == 5:
                continue
            elif kind == "pip" and current is not None and len(fields) == 4:
                current.pips[fields[3]] = fields[2]
            elif kind == "bound" and current is not None and len(fields) == 3:
                current.bound.add(fields[2])
            elif kind == "end" and current is not None:
                current = None
            elif kind == "global" and len(fields) == 4:
                pass  # the sink counts of flow/global_sinks.py
            else:
                raise FigureError(f"{path}:{number}: cannot read the line '{raw.strip()[:100]}'")
    if current is not None:
        raise FigureError(f"{path}: the last route has no end line; the file is truncated")
    return plls, routes


def local(wire):
    return wire.rsplit("/", 1)[-1]


def trace(route):
    # Back from the sink to the source, or to the global spine wire where the path joins a clock
    # network. Every wire of the net is checked, because a global net is one tree.
    wires = [route.sink]
    while wires[-1] != route.source:
        if wires[-1] in route.bound and local(wires[-1]).startswith(("G_", "L_")):
            break
        if wires[-1] not in route.pips or len(wires) > 200:
            raise FigureError(f"{route.label}: no routed path from {route.source} to {route.sink}")
        wires.append(route.pips[wires[-1]])
    joined = wires[-1] != route.source
    wires.reverse()
    every = set(route.pips) | set(route.pips.values()) | route.bound
    general = sorted(wire for wire in every if GENERAL.match(local(wire)))
    text = " > ".join(local(wire) for wire in wires)
    return ("clock network " + text if joined else text), joined, general


def reference_paths(path, out):
    plls, routes = read_routes(path)
    missed = []
    if not plls:
        raise FigureError(f"{path}: no PLL in the clock routes")
    for pll, bel in sorted(plls.items()):
        route = routes.get((pll, "CLKI"))
        if route is None:
            raise FigureError(f"{path}: no route into {pll} CLKI")
        out.append(f"  {pll} at {bel}")
        wires, joined, general = trace(route)
        if route.kind == "TRELLIS_IO":
            out.append(f"  {pll} CLKI from pad buffer {route.driver}, {route.users[0]} load(s): {wires}")
            if route.users[0] != 1 or joined:
                missed.append(f"{pll}: the reference pad net has {route.users[0]} loads, not the PLL alone")
        elif route.kind == "DCCA":
            feed = routes.get((route.driver, "CLKI"))
            if feed is None:
                raise FigureError(f"{path}: no route into {route.driver}, which drives {pll} CLKI")
            feed_wires, _, feed_general = trace(feed)
            out.append(f"  {pll} CLKI over the clock network from {route.driver}: {wires}")
            out.append(f"  {route.driver} CLKI from {feed.driver}/{feed.port} ({feed.kind}): {feed_wires}")
            general += feed_general
            if feed.kind != "EHXPLLL":
                missed.append(f"{pll}: its clock network is fed from {feed.driver} ({feed.kind}), not a PLL output")
        else:
            missed.append(f"{pll}: CLKI driven by {route.driver} ({route.kind}), neither a pad nor a DCCA")
        if general:
            missed.append(f"{pll}: general routing on the reference path ({', '.join(general)})")
    return missed


# REPORT
def report(run, lpf_path, database, timing=None):
    design = Design(run, lpf_path, database, timing)
    groups = port_groups()
    grouped = [port for group in groups for port in ([group.clock] if group.clock else []) + group.ports]
    for port in grouped:
        if port not in design.site:
            raise FigureError(f"{lpf_path}: port {port} has no LOCATE")
    for port in design.site:
        if port not in grouped:
            raise FigureError(f"{lpf_path}: port {port} belongs to no port group of this script")

    out = [f"routed I/O figures of {os.path.basename(os.path.normpath(run))}, ns, latest of nextpnr's "
           f"min:max unless marked"]
    globals_zero = [(sink, delay) for sink, (source, delay) in design.sdf.driver.items()
                    if design.sdf.kind.get(source[0]) == "DCCA"]
    timed = [entry for entry in globals_zero if entry[1][1] > 0]
    out.append(f"global clock nets: {len(globals_zero)} DCCA to pin routes, {len(timed)} of them with a "
               f"nonzero delay")
    out.append("I/O buffers: no arc in the SDF file, every pad pin is taken at the buffer's fabric side")
    out.append("I/O cell registers: no arc in the SDF file, clock to output from the speed-8 timing database")
    missed = []
    for group in groups:
        out.append("")
        out.append(group.name.upper())
        if group.kind == "capture":
            capture_group(design, group, out)
        elif group.kind == "sampled":
            sampled_group(design, group, out)
        elif group.kind == "launch":
            if not launch_group(design, group, out):
                missed.append(f"{group.name}: no output delay in the forwarded clock cell")
        elif group.kind == "sram":
            for pin in sram_group(design, group, out):
                missed.append(f"SRAM: {pin} has no register in its I/O cell and is not tied to a constant")
        elif group.kind == "reference":
            reference_group(design, group, out)
            missed += reference_paths(os.path.join(run, "clock_routes.txt"), out)
        else:
            if group.clock:
                chains = [design.sdf.clock_chain(pin) for pin, _ in
                          design.sdf.fan_out(design.pad_out(group.clock)).items() if pin in design.sdf.clock_pins]
                if not chains:
                    raise FigureError(f"{group.name}: {group.clock} clocks no register")
                values = [chain["delay"][1] for chain in chains]
                out.append(f"  {group.clock} pad to {len(chains)} register clock pins: {min(values):.3f} to "
                           f"{max(values):.3f} ns")
            for port in group.ports:
                fabric_port(design, port, out)
    out.append("")
    for line in missed:
        out.append(f"MISSED {line}")
    return out, missed


def main():
    options = argparse.ArgumentParser(description="Routed figures of every external port group of the router.")
    options.add_argument("run", help="folder of one routed seed: routed.sdf, nextpnr.log, router.config")
    options.add_argument("--lpf", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                       "constraints", "router.lpf"))
    options.add_argument("--db", help="Trellis iodb.json or database folder (default TRELLIS_DB, then installed)")
    options.add_argument("--timing", help="speed-8 cells.json of the Trellis timing database (default beside the "
                                          "database of --db)")
    options.add_argument("--clock-paths", action="store_true",
                         help="check only the PLL reference paths of clock_routes.txt in the run folder")
    arguments = options.parse_args()
    if arguments.clock_paths:
        lines = [f"PLL reference paths of {os.path.basename(os.path.normpath(arguments.run))}"]
        try:
            missed = reference_paths(os.path.join(arguments.run, "clock_routes.txt"), lines)
        except FigureError as error:
            print(f"io_figures: {error}", file=sys.stderr)
            return 2
        print("\n".join(lines + [f"MISSED {line}" for line in missed]))
        return 1 if missed else 0
    try:
        database = find_database(arguments.db)
        lines, missed = report(arguments.run, arguments.lpf, database, arguments.timing)
    except (FigureError, PinError) as error:
        print(f"io_figures: {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"io_figures: {error.filename}: {error.strerror}", file=sys.stderr)
        return 2
    print("\n".join(lines))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
