#!/usr/bin/env python3
import argparse
import bisect
import collections
import contextlib
import csv
import io
import json
import math
import os
import re
import statistics
import sys
import tempfile

# ECP5 -8 FIGURES
# The figures nextpnr-ecp5 0.11 takes from its -8 timing database, in ns. Figures the report
# samples are used in their place and must agree with these, so a report from another speed
# grade or tool version stops the run instead of being read with the wrong table.
COMB_ARCS = {
    "TRELLIS_COMB": {
        **{(pin, "F"): 0.180 for pin in "ABCD"},
        **{(pin, "OFX"): 0.306 for pin in "ABCD"},
        ("M", "OFX"): 0.193, ("F1", "OFX"): 0.126, ("FXA", "OFX"): 0.179, ("FXB", "OFX"): 0.180,
    },
    "TRELLIS_COMB_CARRY0": {
        **{(pin, "F"): 0.180 for pin in "ABCD"},
        **{(pin, "FCO"): 0.355 for pin in "ABCD"},
        ("FCI", "F"): 0.328, ("FCI", "FCO"): 0.056,
    },
    "TRELLIS_COMB_CARRY1": {
        **{(pin, "F"): 0.180 for pin in "ABCD"},
        **{(pin, "FCO"): 0.355 for pin in "ABCD"},
        ("FCI", "F"): 0.293, ("FCI", "FCO"): 0.0,
    },
    "TRELLIS_RAMW": {
        ("A0", "WADO3"): 0.0, ("A1", "WDO1"): 0.0, ("B0", "WADO1"): 0.0, ("B1", "WDO3"): 0.0,
        ("C0", "WADO2"): 0.0, ("C1", "WDO0"): 0.0, ("D0", "WADO0"): 0.0, ("D1", "WDO2"): 0.0,
    },
}
CLOCK_TO_OUT = {
    ("TRELLIS_FF", "Q"): 0.395,
    ("DP16KD", "DOA"): 4.099, ("DP16KD", "DOB"): 4.263,
    ("IOLOGIC", "*"): 0.5, ("SIOLOGIC", "*"): 0.5,
}
SETUP = {
    ("TRELLIS_FF", "DI"): 0.0, ("TRELLIS_FF", "M"): 0.0, ("TRELLIS_FF", "CE"): 0.0,
    ("TRELLIS_FF", "LSR"): 0.287,
    ("TRELLIS_COMB", "WD"): 0.0, ("TRELLIS_COMB", "WAD"): 0.0, ("TRELLIS_COMB", "WRE"): 0.266,
    ("DP16KD", "ADA"): 0.202, ("DP16KD", "CEA"): 0.158, ("DP16KD", "CSA"): 0.027,
    ("DP16KD", "DIA"): 0.179, ("DP16KD", "OCEA"): 0.188, ("DP16KD", "RSTA"): 0.444,
    ("DP16KD", "WEA"): 0.129,
    ("DP16KD", "ADB"): 0.174, ("DP16KD", "CEB"): 0.256, ("DP16KD", "CSB"): 0.0,
    ("DP16KD", "DIB"): 0.129, ("DP16KD", "OCEB"): 0.196, ("DP16KD", "RSTB"): 0.449,
    ("DP16KD", "WEB"): 0.0,
    ("IOLOGIC", "*"): 0.1, ("SIOLOGIC", "*"): 0.1,
}
AGREEMENT = 0.0015

# Carry, wide-mux and carry-chain inputs are fed by dedicated wires that nextpnr times at zero.
DEDICATED_INPUTS = {"FCI", "F1", "FXA", "FXB"}
LUTRAM_WRITE = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
IOLOGIC_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
CLOCK_TREE = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS",
              "OSCG"}

DISTANCE_EDGES = (0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48, 56, 64, 80, 100,
                  130, 170, 250)


class InputError(Exception):
    pass


def bus_name(port):
    return port.rstrip("0123456789")


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: cannot read the {what} ({error.strerror})")
    except ValueError as error:
        raise InputError(f"{path}: the {what} is not complete JSON ({error})")


# REPORT
class Report:
    def __init__(self, path, clock):
        data = load_json(path, "report")
        if not isinstance(data, dict):
            raise InputError(f"{path}: not a nextpnr report")
        for section in ("fmax", "critical_paths", "detailed_net_timings"):
            if not data.get(section):
                hint = " (nextpnr needs --detailed-timing-report)" if "detailed" in section else ""
                raise InputError(f"{path}: the report has no {section} section{hint}")
        if clock not in data["fmax"]:
            raise InputError(f"{path}: clock {clock} is not in the report (clocks: "
                             f"{', '.join(sorted(data['fmax']))})")
        self.path = path
        self.clock = clock
        self.event = f"posedge {clock}"
        self.fmax = data["fmax"][clock]["achieved"]
        self.target = data["fmax"][clock]["constraint"]
        self.paths = data["critical_paths"]
        self.nets = data["detailed_net_timings"]

    def critical_path(self, required=True):
        for path in self.paths:
            if path.get("from") == self.event and path.get("to") == self.event:
                return path["path"]
        if required:
            raise InputError(f"{self.path}: no critical path for {self.clock} in the report")
        return None

    def endpoints(self):
        # The report names the launch clock once per net. An endpoint with several arrivals for
        # this capture clock keeps the latest when they share one launch clock, and stops the run
        # when they do not, because the arrivals cannot then be told apart.
        entries = collections.defaultdict(list)
        for net in self.nets:
            for end in net.get("endpoints", []):
                if end.get("event") == self.event:
                    entries[(end["cell"], end["port"])].append((net, end))
        found = {}
        crossing = 0
        for key, seen in entries.items():
            launches = {net.get("event") for net, _ in seen}
            if len(launches) > 1:
                raise InputError(f"{self.path}: endpoint {key[0]}.{key[1]} has {len(seen)} arrivals "
                                 f"for {self.clock} from {len(launches)} launch clocks, so they "
                                 f"cannot be told apart")
            net, end = max(seen, key=lambda item: item[1]["delay"][1])
            if net.get("event") != self.event:
                crossing += 1
                continue
            found[key] = {"arrival": end["delay"][1], "net": net["net"]}
        if not found:
            raise InputError(f"{self.path}: no endpoint of {self.clock} in the detailed net timings")
        return found, crossing


# PACKED NETLIST
class Netlist:
    def __init__(self, packed_path, placement_path):
        data = load_json(packed_path, "packed netlist")
        modules = data.get("modules", {}) if isinstance(data, dict) else {}
        if len(modules) != 1:
            raise InputError(f"{packed_path}: expected one flattened module from nextpnr --write")
        top = next(iter(modules.values()))
        bit_net = {}
        self.scopes = set()
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                bit_net[bit] = name
            scope = net.get("attributes", {}).get("hdlname", "").split(" ")[:-1]
            for depth in range(1, len(scope) + 1):
                self.scopes.add(".".join(scope[:depth]))

        self.cells = {}
        self.driver = {}
        for name, cell in top.get("cells", {}).items():
            ports = {}
            for port, bits in cell.get("connections", {}).items():
                if len(bits) != 1 or isinstance(bits[0], str):
                    continue
                net = bit_net.get(bits[0])
                if net is None:
                    raise InputError(f"{packed_path}: bit {bits[0]} of {name}.{port} has no net name")
                direction = cell["port_directions"][port]
                ports[port] = (direction, net)
                if direction == "output":
                    self.driver[net] = (name, port)
            self.cells[name] = {"type": cell["type"], "params": cell.get("parameters", {}),
                                "ports": ports}
            if cell["type"] == "DP16KD" and {cell["parameters"].get("REGMODE_A", "NOREG"),
                                             cell["parameters"].get("REGMODE_B", "NOREG")} != {"NOREG"}:
                raise InputError(f"{packed_path}: block RAM {name} uses an output register, for "
                                 f"which this tool has no figures")

        self.location = {}
        try:
            with open(placement_path) as handle:
                for row in csv.DictReader(handle):
                    self.location[row["cell"]] = (int(row["x"]), int(row["y"]))
        except (OSError, KeyError, ValueError) as error:
            raise InputError(f"{placement_path}: cannot read the placement ({error})")
        missing = [name for name in self.cells if name not in self.location and
                   self.cells[name]["type"] not in CLOCK_TREE]
        if missing:
            raise InputError(f"{placement_path}: {len(missing)} cells of the packed netlist are not "
                             f"placed, e.g. {missing[0]}; the placement is of another netlist")

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f"cell {name} of the report is not in the packed netlist; the "
                             f"netlist is not the one this run placed")
        return self.cells[name]

    def net_of(self, name, port):
        entry = self.cell(name)["ports"].get(port)
        return entry[1] if entry else None

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.location[first], self.location[second]
        return abs(x0 - x1) + abs(y0 - y1)

    def group(self, name, depth):
        parts = name.split(".")
        best = "(top)"
        for count in range(1, len(parts)):
            prefix = ".".join(parts[:count])
            if prefix in self.scopes:
                best = prefix
        if depth and best != "(top)":
            best = ".".join(best.split(".")[:depth])
        return best


# TIMING ROLES
def timing_type(name, cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB" and cell["params"].get("MODE") == "CCU2":
        if name.endswith("$CCU2_COMB0"):
            return "TRELLIS_COMB_CARRY0"
        if name.endswith("$CCU2_COMB1"):
            return "TRELLIS_COMB_CARRY1"
        raise InputError(f"carry cell {name} is neither half of a CCU2")
    return kind


def clock_to_out_key(cell, port):
    kind = cell["type"]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return (kind, "*")
    if kind == "DP16KD":
        return (kind, bus_name(port))
    return (kind, port)


def setup_key(cell, port):
    kind = cell["type"]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return (kind, "*")
    if kind == "TRELLIS_COMB" and port.startswith("WAD"):
        return (kind, "WAD")
    if kind == "DP16KD":
        return (kind, bus_name(port))
    return (kind, port)


def register_clock(cell, port):
    # clock port and rising edge of a register pin, None for any other pin
    kind, params = cell["type"], cell["params"]
    if kind == "TRELLIS_FF" and port in ("DI", "CE", "LSR", "M", "Q"):
        return "CLK", params.get("CLKMUX", "CLK") != "INV"
    if kind == "TRELLIS_COMB" and port in LUTRAM_WRITE:
        return "WCK", params.get("WCKMUX", "WCK") != "INV"
    if kind == "DP16KD" and port not in ("CLKA", "CLKB"):
        half = "CLKA" if bus_name(port).endswith("A") else "CLKB"
        # a RAM in 36-bit mode reads on CLKB and writes on CLKA
        if int(params.get("DATA_WIDTH_A", "0"), 2) == 36:
            read = cell["ports"][port][0] == "output" or port in ("OCEB", "CEB") or \
                re.fullmatch(r"ADB([5-9]|1[0-3])", port)
            half = "CLKB" if read else "CLKA"
        return half, params.get(f"{half}MUX", half) != "INV"
    if kind in ("IOLOGIC", "SIOLOGIC") and port not in IOLOGIC_IGNORED | {"CLK", "ECLK"}:
        return "CLK", True
    return None


def output_kind(name, cell, port):
    if register_clock(cell, port) is not None:
        return "register"
    if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        return "comb"
    if cell["type"] in CLOCK_TREE or cell["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "none"
    raise InputError(f"cell {name} of type {cell['type']} has no timing rule here")


class Arcs:
    def __init__(self, report, netlist):
        self.comb = {kind: dict(arcs) for kind, arcs in COMB_ARCS.items()}
        self.clock_to_out = dict(CLOCK_TO_OUT)
        self.setup = dict(SETUP)
        self.sampled = set()
        self.used = set()
        for path in report.paths:
            for step in path["path"]:
                self._sample(step, netlist)

    def _agree(self, table, key, value, label):
        if key not in table:
            raise InputError(f"the report times {label} at {value:.3f} ns, which the -8 table lacks")
        if abs(table[key] - value) > AGREEMENT:
            raise InputError(f"the report times {label} at {value:.3f} ns against {table[key]:.3f} ns "
                             f"in the -8 table; another speed grade or nextpnr version?")
        table[key] = value

    def _sample(self, step, netlist):
        kind, value = step["type"], step["delay"]
        start, end = step["from"], step["to"]
        if kind == "logic":
            cell = netlist.cell(start["cell"])
            key = timing_type(start["cell"], cell)
            self._agree(self.comb.setdefault(key, {}), (start["port"], end["port"]), value,
                        f"{key} {start['port']}->{end['port']}")
            self.sampled.add(("arc", key, start["port"], end["port"]))
        elif kind == "clk-to-q":
            key = clock_to_out_key(netlist.cell(start["cell"]), start["port"])
            self._agree(self.clock_to_out, key, value, f"{key[0]} clock to {key[1]}")
            self.sampled.add(("clock-to-out",) + key)
        elif kind == "setup":
            key = setup_key(netlist.cell(end["cell"]), end["port"])
            self._agree(self.setup, key, value, f"{key[0]} setup of {key[1]}")
            self.sampled.add(("setup",) + key)

    def comb_arcs(self, name, cell, output):
        table = self.comb.get(timing_type(name, cell))
        if table is None:
            raise InputError(f"no arc table for {cell['type']} (cell {name})")
        for (source, sink), value in table.items():
            if sink == output and source in cell["ports"]:
                yield source, value, (timing_type(name, cell), source, sink)

    def setup_of(self, cell, port):
        key = setup_key(cell, port)
        if key not in self.setup:
            raise InputError(f"no setup figure for {key[0]} pin {port}")
        self.used.add(("setup",) + key)
        return self.setup[key]

    def clock_to_out_of(self, cell, port):
        key = clock_to_out_key(cell, port)
        if key not in self.clock_to_out:
            raise InputError(f"no clock-to-out figure for {key[0]} pin {port}")
        self.used.add(("clock-to-out",) + key)
        return self.clock_to_out[key]

    def figures(self):
        lines = []
        for entry in sorted(self.used):
            if entry[0] == "arc":
                value = self.comb[entry[1]][(entry[2], entry[3])]
                label = f"{entry[1]} {entry[2]}->{entry[3]}"
            elif entry[0] == "setup":
                value = self.setup[entry[1:]]
                label = f"{entry[1]} setup {entry[2]}"
            else:
                value = self.clock_to_out[entry[1:]]
                label = f"{entry[1]} clock to {entry[2]}"
            source = "report" if entry in self.sampled else "-8 table"
            lines.append(f"  {label:36s} {value:6.3f}  {source}")
        return lines


# ROUTE DELAYS
def sink_class(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        if port in DEDICATED_INPUTS:
            return "dedicated"
        return "lutram" if port in LUTRAM_WRITE else "lut"
    if kind == "TRELLIS_RAMW":
        return "lut"
    if kind == "TRELLIS_FF":
        return {"CE": "ce", "LSR": "lsr"}.get(port, "data")
    if kind == "DP16KD":
        return "ebr"
    return "io"


def fit_curve(points):
    bins = collections.defaultdict(list)
    for distance, delay in points:
        bins[bisect.bisect_right(DISTANCE_EDGES, distance) - 1].append((distance, delay))
    xs, ys = [], []
    for index in sorted(bins):
        if len(bins[index]) >= 5:
            xs.append(statistics.median(point[0] for point in bins[index]))
            ys.append(max(statistics.median(point[1] for point in bins[index]), ys[-1] if ys else 0.0))
    if len(xs) < 2:
        raise InputError("too few exact route delays in the report to calibrate the route estimate")
    return xs, ys


def on_curve(curve, distance):
    xs, ys = curve
    if distance <= xs[0]:
        return ys[0]
    if distance >= xs[-1]:
        slope = max((ys[-1] - ys[-2]) / max(xs[-1] - xs[-2], 1e-9), 0.0)
        return ys[-1] + (distance - xs[-1]) * slope
    index = bisect.bisect_right(xs, distance)
    x0, x1, y0, y1 = xs[index - 1], xs[index], ys[index - 1], ys[index]
    return y0 + (distance - x0) * (y1 - y0) / max(x1 - x0, 1e-9)


def read_sdf(path):
    # route delay of every sink pin, from the INTERCONNECT lines nextpnr --sdf writes in ps
    pattern = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.e]+):[-\d.e]+:([-\d.e]+)\) "
                         r"\(([-\d.e]+):[-\d.e]+:([-\d.e]+)\)\)")
    delays = {}
    try:
        with open(path) as handle:
            for line in handle:
                if "(INTERCONNECT" not in line:
                    continue
                match = pattern.search(line)
                if not match:
                    raise InputError(f"{path}: cannot read the line {line.strip()[:80]}")
                sink = re.sub(r"\\(.)", r"\1", match.group(2)).rsplit("/", 1)
                delays[tuple(sink)] = max(float(match.group(4)), float(match.group(6))) / 1000.0
    except OSError as error:
        raise InputError(f"{path}: cannot read the SDF file ({error.strerror})")
    if not delays:
        raise InputError(f"{path}: no INTERCONNECT delays in the SDF file")
    return delays


class Routes:
    # Exact route delays come from nets whose driver is a register, where the endpoint arrival
    # less the clock-to-out is the route. The rest are estimated from the placement distance on
    # curves fitted to those and to the critical-path routes. Routes of the critical paths are
    # shown but not used to choose a path, because beside the estimates, which run high, they
    # would steer the trace away from the paths they lie on.
    def __init__(self, report, netlist, arcs, sdf=None):
        self.netlist = netlist
        self.sdf = sdf
        self.exact = {}
        self.reported = {}
        samples = collections.defaultdict(list)
        for path in report.paths:
            for step in path["path"]:
                if step["type"] != "routing":
                    continue
                sink = step["to"]["cell"]
                cell = netlist.cell(sink)
                distance = netlist.distance(step["from"]["cell"], sink)
                samples[sink_class(cell, step["to"]["port"])].append((distance, step["delay"]))
                self.reported[(step["net"], sink)] = step["delay"]
        for net in report.nets:
            driver, port = net["driver"], net["port"]
            cell = netlist.cell(driver)
            if cell["ports"].get(port, ("",))[0] != "output" or register_clock(cell, port) is None:
                continue
            launch = arcs.clock_to_out.get(clock_to_out_key(cell, port))
            if launch is None:
                continue
            for end in net["endpoints"]:
                delay = end["delay"][1] - launch
                self.exact[(net["net"], end["cell"], end["port"])] = delay
                sink = netlist.cell(end["cell"])
                distance = netlist.distance(driver, end["cell"])
                samples[sink_class(sink, end["port"])].append((distance, delay))
        samples.pop("dedicated", None)
        self.pooled = fit_curve([point for points in samples.values() for point in points])
        self.curves = {}
        self.offsets = {}
        for name, points in samples.items():
            if len(points) >= 200:
                self.curves[name] = fit_curve(points)
            elif len(points) >= 20:
                self.offsets[name] = statistics.median(delay - on_curve(self.pooled, distance)
                                                       for distance, delay in points)

    def delay(self, net, driver, sink, port):
        if self.sdf is not None:
            if (sink, port) not in self.sdf:
                raise InputError(f"the SDF file has no route delay for {sink}.{port}")
            return self.sdf[(sink, port)], True
        if (net, sink, port) in self.exact:
            return self.exact[(net, sink, port)], True
        cell = self.netlist.cells[sink]
        name = sink_class(cell, port)
        if name == "dedicated":
            return 0.0, False
        distance = self.netlist.distance(driver, sink)
        if name in self.curves:
            return max(on_curve(self.curves[name], distance), 0.0), False
        return max(on_curve(self.pooled, distance) + self.offsets.get(name, 0.0), 0.0), False


# ARRIVAL ESTIMATE
class Estimate:
    def __init__(self, report, netlist, arcs, routes):
        self.netlist, self.arcs, self.routes, self.clock = netlist, arcs, routes, report.clock
        self.memo = {}

    def _dependencies(self, node):
        name, port = node
        cell = self.netlist.cell(name)
        direction, net = cell["ports"][port]
        if direction != "output":
            source = self.netlist.driver.get(net)
            return [] if source is None else [source]
        if output_kind(name, cell, port) != "comb":
            return []
        return [(name, source) for source, _, _ in self.arcs.comb_arcs(name, cell, port)]

    def _value(self, node):
        name, port = node
        cell = self.netlist.cells[name]
        direction, net = cell["ports"][port]
        if direction != "output":
            source = self.netlist.driver.get(net)
            if source is None or self.memo[source][0] is None:
                return None, None, None
            route, exact = self.routes.delay(net, source[0], name, port)
            return self.memo[source][0] + route, source, ("route", net, route, exact)
        kind = output_kind(name, cell, port)
        if kind == "register":
            clock_port, rising = register_clock(cell, port)
            if rising and self.netlist.net_of(name, clock_port) == self.clock:
                launch = self.arcs.clock_to_out_of(cell, port)
                return launch, None, ("launch", launch)
            return None, None, None
        if kind == "none":
            return None, None, None
        best = (None, None, None)
        for source, value, key in self.arcs.comb_arcs(name, cell, port):
            upstream = self.memo[(name, source)][0]
            if upstream is not None and (best[0] is None or upstream + value > best[0]):
                best = (upstream + value, (name, source), ("arc", key, value))
        if best[2] is not None:
            self.arcs.used.add(("arc",) + best[2][1])
        return best

    def arrival(self, node):
        if node in self.memo:
            return self.memo[node][0]
        stack = [(node, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                active.discard(current)
                self.memo[current] = self._value(current)
                continue
            if current in active:
                raise InputError(f"combinational loop through {current[0]}.{current[1]}")
            active.add(current)
            stack.append((current, True))
            for dependency in self._dependencies(current):
                if dependency in active:
                    raise InputError(f"combinational loop through {dependency[0]}.{dependency[1]}")
                if dependency not in self.memo:
                    stack.append((dependency, False))
        return self.memo[node][0]

    def path(self, node):
        self.arrival(node)
        steps = []
        while node is not None:
            value, previous, how = self.memo[node]
            if how is None:
                break
            steps.append((node, how, value))
            node = previous
        return list(reversed(steps))


# RANKING
def rank(report, netlist, arcs, period, depth):
    endpoints, crossing = report.endpoints()
    rows = []
    for (name, port), entry in endpoints.items():
        cell = netlist.cell(name)
        if netlist.net_of(name, port) != entry["net"]:
            raise InputError(f"endpoint {name}.{port} is on net {entry['net']} in the report but "
                             f"not in the packed netlist")
        setup = arcs.setup_of(cell, port)
        rows.append({"cell": name, "port": port, "arrival": entry["arrival"], "setup": setup,
                     "slack": period - entry["arrival"] - setup, "net": entry["net"],
                     "group": netlist.group(name, depth)})
    worst = max(row["arrival"] + row["setup"] for row in rows)
    if abs(1000.0 / worst - report.fmax) > 0.001 * report.fmax:
        raise InputError(f"the worst endpoint gives {1000.0 / worst:.2f} MHz but the report states "
                         f"{report.fmax:.2f} MHz for {report.clock}; the endpoint list is incomplete")
    return rows, crossing


def traced_steps(estimate, row):
    steps = []
    for (name, port), how, _ in estimate.path((row["cell"], row["port"])):
        if how[0] == "launch":
            steps.append((how[1], False, f"{name}.{port} (clock to out)"))
        elif how[0] == "route":
            reported = estimate.routes.reported.get((how[1], name))
            if reported is not None:
                steps.append((reported, False, f"  net {how[1]}"))
            else:
                steps.append((how[2], not how[3], f"  net {how[1]}"))
        else:
            steps.append((how[2], False, f"{name} {how[1][1]}->{how[1][2]}"))
    steps.append((row["setup"], False, f"{row['cell']}.{row['port']} (setup)"))
    return steps


def reported_steps(path):
    steps = []
    for segment in path:
        start, end = segment["from"], segment["to"]
        if segment["type"] == "routing":
            steps.append((segment["delay"], False, f"  net {segment['net']}"))
        elif segment["type"] == "logic":
            steps.append((segment["delay"], False, f"{start['cell']} {start['port']}->{end['port']}"))
        elif segment["type"] == "setup":
            steps.append((segment["delay"], False, f"{end['cell']}.{end['port']} (setup)"))
        else:
            steps.append((segment["delay"], False, f"{start['cell']}.{start['port']} (clock to out)"))
    return steps


def print_steps(steps):
    total = 0.0
    print("     delay   total")
    for delay, estimated, label in steps:
        total += delay
        print(f"   {'~' if estimated else ' '}{delay:6.3f} {total:7.3f}  {label}")
    return total


def path_sum(steps):
    return sum(how[1] if how[0] == "launch" else how[2] for _, how, _ in steps)


def path_cells(steps):
    cells = [name for (name, _), how, _ in steps if how[0] != "route"]
    if steps:
        cells.append(steps[-1][0][0])
    return [name for index, name in enumerate(cells) if index == 0 or cells[index - 1] != name]


# CHECK AGAINST NEXTPNR
def read_log_path(log_path, clock):
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{log_path}: cannot read the log ({error.strerror})")
    header = f"Critical path report for clock '{clock}' (posedge -> posedge):"
    start = text.rfind(header)
    if start < 0:
        raise InputError(f"{log_path}: no critical path report for {clock}")
    total, source, sink = None, None, None
    for line in text[start:].splitlines()[2:]:
        match = re.match(r"Info:\s+(clk-to-q|source|logic|routing|setup)\s+[\d.]+\s+([\d.]+)\s+"
                         r"Source (\S+)", line)
        if match and source is None:
            source = match.group(3)
        if match and match.group(1) == "setup":
            total, sink = float(match.group(2)), match.group(3)
            break
        if not line.startswith("Info:  "):
            break
    if total is None:
        raise InputError(f"{log_path}: the critical path report for {clock} has no setup line")
    return total, source, sink


def check(report, netlist, arcs, rows, log_path, sdf):
    failures = []
    path = report.critical_path()
    total = sum(step["delay"] for step in path)
    sink = f"{path[-1]['to']['cell']}.{path[-1]['to']['port']}"
    source = f"{path[0]['from']['cell']}.{path[0]['from']['port']}"
    worst = max(rows, key=lambda row: row["arrival"] + row["setup"])
    ours = worst["arrival"] + worst["setup"]
    print(f"check: nextpnr critical path {total:.3f} ns, {source} -> {sink}")
    print(f"check: worst endpoint here     {ours:.3f} ns, {worst['cell']}.{worst['port']} "
          f"({100.0 * (ours - total) / total:+.2f}%)")
    same_sink = f"{worst['cell']}.{worst['port']}" == sink or any(
        f"{row['cell']}.{row['port']}" == sink and abs(row["arrival"] + row["setup"] - ours) < 0.001
        for row in rows)
    if not same_sink or abs(ours - total) > 0.001 * total:
        failures.append("worst endpoint differs from the critical path of the report")
    if log_path:
        logged, log_source, log_sink = read_log_path(log_path, report.clock)
        print(f"check: log critical path        {logged:.2f} ns, {log_source} -> {log_sink}")
        if abs(logged - ours) > 0.011 or log_sink != sink or log_source != source:
            failures.append("worst endpoint differs from the critical path in the log")

    # The same endpoint traced from the route delays alone. With the SDF file it must give the
    # critical path exactly; from the placement estimate the difference is only reported.
    routes = Routes(report, netlist, arcs, sdf=sdf)
    estimate = Estimate(report, netlist, arcs, routes)
    end = path[-1]["to"]
    steps = estimate.path((end["cell"], end["port"]))
    setup = arcs.setup_of(netlist.cell(end["cell"]), end["port"])
    traced = path_sum(steps) + setup if steps else float("nan")
    theirs = [path[0]["from"]["cell"]] + [step["to"]["cell"] for step in path
                                          if step["type"] == "routing"]
    mine = path_cells(steps)
    matched = sum(1 for cell in mine if cell in theirs)
    print(f"check: {'recomputed' if sdf else 'estimated'} path          {traced:.3f} ns "
          f"({100.0 * (traced - total) / total:+.1f}%), {matched} of its {len(mine)} cells on the "
          f"nextpnr path of {len(theirs)} cells")
    if sdf and (not math.isfinite(traced) or abs(traced - total) > 0.001 * total or mine != theirs):
        failures.append("the recomputed path is not the critical path")
    for failure in failures:
        print(f"check failed: {failure}")
    return not failures


# OUTPUT
def run(arguments):
    report = Report(arguments.report, arguments.clock)
    netlist = Netlist(arguments.packed, arguments.placement)
    arcs = Arcs(report, netlist)
    if arguments.period:
        period = arguments.period
    elif arguments.mhz:
        period = 1000.0 / arguments.mhz
    else:
        period = 1000.0 / report.target
    rows, crossing = rank(report, netlist, arcs, period, arguments.depth)
    failing = sorted((row for row in rows if row["slack"] < 0), key=lambda row: row["slack"])

    sdf = read_sdf(arguments.sdf) if arguments.sdf else None
    routes = Routes(report, netlist, arcs, sdf=sdf)
    estimate = Estimate(report, netlist, arcs, routes)
    errors = []
    for row in rows:
        value = estimate.arrival((row["cell"], row["port"]))
        if value is not None:
            errors.append(value - row["arrival"])

    groups = collections.OrderedDict()
    for row in failing:
        groups.setdefault(row["group"], []).append(row)

    print(f"clock {report.clock} at {1000.0 / period:.2f} MHz (period {period:.3f} ns), "
          f"nextpnr reached {report.fmax:.2f} MHz")
    print(f"{len(rows)} endpoints on the clock, {len(failing)} failing in {len(groups)} groups; "
          f"{crossing} endpoints launched from other clocks are not ranked")
    print()
    print(f"{'group':56s} {'failing':>7s} {'worst slack':>11s}  worst endpoint")
    for name, members in groups.items():
        first = members[0]
        short = first["cell"][len(name) + 1:] if first["cell"].startswith(name + ".") else first["cell"]
        print(f"{name:56s} {len(members):7d} {first['slack']:11.3f}  {short}.{first['port']}")

    # nextpnr's own path is shown for the endpoint it reported, a traced one for the others
    critical = report.critical_path(required=False)
    for name, members in groups.items():
        row = members[0]
        exact = critical and (critical[-1]["to"]["cell"], critical[-1]["to"]["port"]) == \
            (row["cell"], row["port"])
        print()
        print(f"{name}: slack {row['slack']:.3f} ns, arrival and setup "
              f"{row['arrival'] + row['setup']:.3f} ns; "
              f"{'the critical path of the report' if exact else 'traced worst path'}")
        if exact:
            print_steps(reported_steps(critical))
        elif estimate.arrival((row["cell"], row["port"])) is None:
            print(f"    no source on {report.clock} reaches this endpoint in the packed netlist")
        else:
            print_steps(traced_steps(estimate, row))
        if arguments.endpoints:
            for member in members:
                print(f"    endpoint {member['cell']}.{member['port']} slack {member['slack']:.3f}")

    print()
    absolute = sorted(abs(error) for error in errors) or [math.inf]
    unreached = len(rows) - len(errors)
    if sdf:
        print(f"route delays: all {len(sdf)} from the SDF file")
        print(f"recomputed against nextpnr arrival over {len(errors)} endpoints: worst difference "
              f"{absolute[-1]:.3f} ns; {unreached} endpoints not reached")
    else:
        print("route delays: '~' marks an estimate from the placement distance; exact delays: "
              f"{len(routes.exact)} register-driven endpoint arcs and {len(routes.reported)} "
              f"critical-path routes")
        print(f"estimate against nextpnr arrival over {len(errors)} endpoints: median "
              f"{statistics.median(errors or [math.nan]):+.3f} ns, 95% within "
              f"{absolute[int(0.95 * (len(absolute) - 1))]:.3f} ns; {unreached} endpoints not reached")
    print("cell figures used (ns):")
    print("\n".join(arcs.figures()))

    if arguments.check:
        good = check(report, netlist, arcs, rows, arguments.log, sdf)
        if sdf and (unreached or absolute[-1] > 0.002):
            print("check failed: the recomputed arrivals differ from nextpnr's")
            good = False
        if not good:
            return 1
    return 0


# SELF TEST
def self_test(cases):
    report = os.path.join(cases, "path_rank_report.json")
    packed = os.path.join(cases, "path_rank_packed.json")
    placement = os.path.join(cases, "path_rank_placement.csv")
    passed = failed = 0

    def outcome(name, good, detail):
        nonlocal passed, failed
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        passed, failed = passed + good, failed + (not good)

    def attempt(report_path, *extra):
        arguments = parser().parse_args([report_path, "--packed", packed, "--placement", placement,
                                         "--mhz", "500", *extra])
        text = io.StringIO()
        try:
            with contextlib.redirect_stdout(text):
                status = run(arguments)
            return status, text.getvalue()
        except InputError as error:
            return None, str(error)

    # the case at 500 MHz: group v fails by 0.295 ns, five endpoints of group w by up to 0.095 ns
    status, text = attempt(report, "--check")
    expected = [r"\nv +1 +-0\.295 +hold_TRELLIS_FF_Q\.DI", r"\nw +5 +-0\.095 +late_TRELLIS_FF_Q_5\.DI",
                r"6 failing in 2 groups"]
    good = status == 0 and all(re.search(pattern, text) for pattern in expected)
    missing = [pattern for pattern in expected if not re.search(pattern, text)]
    outcome("path_rank_case", good, "ranked as expected" if good else
            f"status {status}, missing {missing}" if status is not None else text)

    # with the SDF file every arrival must be recomputed exactly
    sdf = os.path.join(cases, "path_rank_routed.sdf")
    status, text = attempt(report, "--check", "--sdf", sdf)
    good = status == 0 and "worst difference 0.000 ns; 0 endpoints not reached" in text
    outcome("path_rank_sdf", good, "recomputed exactly" if good else text.strip().splitlines()[-1])

    with open(report) as handle:
        original = handle.read()
    variants = {"path_rank_truncated": original[: len(original) // 2]}
    data = json.loads(original)
    del data["detailed_net_timings"]
    variants["path_rank_no_net_timings"] = json.dumps(data)
    data = json.loads(original)
    data["critical_paths"][0]["path"][2]["delay"] = 0.25
    variants["path_rank_wrong_arc"] = json.dumps(data)
    data = json.loads(original)
    data["fmax"]["$glbnet$clk"]["achieved"] = 450.0
    variants["path_rank_wrong_fmax"] = json.dumps(data)
    data = json.loads(original)
    data["detailed_net_timings"][2]["endpoints"][0]["delay"] = [1.5, 2.2]
    data["fmax"]["$glbnet$clk"]["achieved"] = 1000.0 / 2.2
    variants["path_rank_other_critical"] = json.dumps(data)
    data = json.loads(original)
    other = dict(data["detailed_net_timings"][0], event="posedge $glbnet$sram_core_clk",
                 endpoints=[dict(data["detailed_net_timings"][0]["endpoints"][0])])
    data["detailed_net_timings"].append(other)
    variants["path_rank_two_launches"] = json.dumps(data)
    with tempfile.TemporaryDirectory() as folder:
        for name, content in variants.items():
            path = os.path.join(folder, name + ".json")
            with open(path, "w") as handle:
                handle.write(content)
            status, text = attempt(path, "--check")
            detail = text.strip().splitlines()[-1].replace(folder + os.sep, "")
            outcome(name, status != 0, f"rejected, {detail}" if status != 0 else "accepted")

        # Two arrivals of one launch clock at one endpoint, as nextpnr reports for a net that
        # reaches the endpoint twice, keep the later one. An earlier copy goes first, so taking
        # the first would differ from the SDF.
        data = json.loads(original)
        net = data["detailed_net_timings"][0]
        net["endpoints"].insert(0, dict(net["endpoints"][0], delay=[1.0, 1.0]))
        path = os.path.join(folder, "path_rank_two_arrivals.json")
        with open(path, "w") as handle:
            handle.write(json.dumps(data))
        status, text = attempt(path, "--check", "--sdf", sdf)
        good = status == 0 and "worst difference 0.000 ns; 0 endpoints not reached" in text
        outcome("path_rank_two_arrivals", good, "the later arrival kept" if good else
                f"status {status}, {text.strip().splitlines()[-1] if text.strip() else ''}")

        # a route 50 ps longer than nextpnr timed it
        with open(sdf) as handle:
            routed = handle.read().replace("v.hold_TRELLIS_FF_Q/DI (700:700:700)",
                                           "v.hold_TRELLIS_FF_Q/DI (750:750:750)")
        path = os.path.join(folder, "path_rank_routed_wrong.sdf")
        with open(path, "w") as handle:
            handle.write(routed)
        status, text = attempt(report, "--check", "--sdf", path)
        detail = text.strip().splitlines()[-1]
        outcome("path_rank_sdf_wrong", status != 0, f"rejected, {detail}" if status != 0 else "accepted")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def parser():
    options = argparse.ArgumentParser(
        description="Rank every failing endpoint of one clock of a routed nextpnr-ecp5 run.")
    options.add_argument("report", nargs="?", help="report.json written with --detailed-timing-report")
    options.add_argument("--packed",
                         help="packed netlist: nextpnr-ecp5 --pack-only --write on the run's netlist")
    options.add_argument("--placement", help="placement.csv of the run")
    options.add_argument("--clock", default="$glbnet$clk")
    options.add_argument("--mhz", type=float, help="target frequency, default the clock's constraint")
    options.add_argument("--period", type=float, help="target period in ns")
    options.add_argument("--depth", type=int, default=0, help="cut group names to this many levels")
    options.add_argument("--endpoints", action="store_true", help="list every failing endpoint")
    options.add_argument("--sdf", help="SDF file of the run (nextpnr --sdf), for exact route delays")
    options.add_argument("--log", help="nextpnr.log of the run, for --check")
    options.add_argument("--check", action="store_true",
                         help="compare the worst endpoint and its path with nextpnr's critical path")
    options.add_argument("--self-test", metavar="CASES", help="run the fixture cases in this folder")
    return options


def main():
    arguments = parser().parse_args()
    if arguments.self_test:
        return self_test(arguments.self_test)
    if not (arguments.report and arguments.packed and arguments.placement):
        parser().error("a report, --packed and --placement are needed")
    try:
        return run(arguments)
    except InputError as error:
        print(f"path_rank: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
