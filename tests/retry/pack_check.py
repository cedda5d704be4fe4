#!/usr/bin/env python3
"""Checks in a packed nextpnr netlist that the SRAM and QSPI pin registers sit in the I/O cells."""

import json
import re
import sys

# EXPECTED CELLS
# port: (register set of the output register, whether the pin also has tristate and input registers)
OUTPUTS = {"sram_addr": "RESET", "sram_we_n": "SET", "sram_ce_n": "SET", "sram_oe_n": "SET"}
DATA = "sram_dq"
CLOCK = "sram_clk"
TIED = "sram_adv"
QSPI = "qspi_io"


def param(cell, name):
    value = cell.get("parameters", {}).get(name, "")
    return value.strip() if isinstance(value, str) else str(value)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pack_check.py PACKED.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = design["modules"]["top"]
    cells = top["cells"]

    # every pad by the port bit on its B pin, every I/O logic cell by its site
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = (name, cell)
    logic_at = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            site = re.sub(r"S?IOLOGIC([A-D])$", r"PIO\1", cell["attributes"].get("BEL", ""))
            logic_at[site] = (name, cell)

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    def pins(port):
        if port not in top["ports"]:
            return []
        found = []
        for index, bit in enumerate(top["ports"][port]["bits"]):
            pad = pads.get(bit)
            if pad is None:
                found.append((f"{port}[{index}]", None, None, None))
                continue
            site = pad[1]["attributes"].get("BEL", "")
            found.append((f"{port}[{index}]", site, pad[1], logic_at.get(site)))
        return found

    register_clocks = set()

    # ADDRESS AND CONTROL
    for port, regset in OUTPUTS.items():
        found = pins(port)
        bad = []
        for name, site, pad, logic in found:
            if logic is None:
                bad.append(f"{name} has no I/O logic")
                continue
            cell = logic[1]
            if (param(cell, "OUTREG.OUTREGMODE") != "FF" or param(cell, "OUTREG.REGSET") != regset
                    or param(pad, "DATAMUX_OREG") != "IOLDO"):
                bad.append(f"{name} at {site} is not an output register reset to {regset}")
            register_clocks.add(str(cell["connections"].get("CLK")))
        result(found and not bad, f"{port}: {len(found)} pins, output register in the I/O cell, "
               f"set/reset {regset}" + ("" if not bad else " (" + "; ".join(bad[:3]) + ")"))

    # DATA
    found = pins(DATA)
    bad = []
    for name, site, pad, logic in found:
        if logic is None:
            bad.append(f"{name} has no I/O logic")
            continue
        cell = logic[1]
        if (param(cell, "OUTREG.OUTREGMODE") != "FF" or param(cell, "TSREG.OUTREGMODE") != "FF"
                or param(cell, "TSREG.REGSET") != "SET" or param(cell, "FF.INREGMODE") != "FF"
                or param(pad, "DATAMUX_OREG") != "IOLDO" or param(pad, "TRIMUX_TSREG") != "IOLTO"):
            bad.append(f"{name} at {site} lacks an output, tristate or capture register")
        register_clocks.add(str(cell["connections"].get("CLK")))
    result(found and not bad, f"{DATA}: {len(found)} pins, output, tristate (set) and capture registers "
           f"in the I/O cell" + ("" if not bad else " (" + "; ".join(bad[:3]) + ")"))

    result(len(register_clocks) == 1, f"one clock net for every SRAM register cell ({len(register_clocks)} found)")

    # CLOCK PIN
    found = pins(CLOCK)
    ok = len(found) == 1 and found[0][3] is not None and \
        param(found[0][3][1], "MODE") == "IDDRX1_ODDRX1" and param(found[0][2], "DATAMUX_ODDR") == "IOLDO"
    clock_net = str(found[0][3][1]["connections"].get("CLK")) if ok else None
    result(ok and clock_net not in register_clocks,
           f"{CLOCK}: ODDRX1F in the I/O cell on a clock of its own")

    # TIED PIN
    found = pins(TIED)
    result(len(found) == 1 and found[0][3] is None, f"{TIED}: pad without a register (tied low)")

    # QSPI DATA
    # Output and release registers on the falling edge of SCK, the capture stays in the fabric.
    found = pins(QSPI)
    bad = []
    for name, site, pad, logic in found:
        if logic is None:
            bad.append(f"{name} has no I/O logic")
            continue
        cell = logic[1]
        if (param(cell, "OUTREG.OUTREGMODE") != "FF" or param(cell, "OUTREG.REGSET") != "RESET"
                or param(cell, "TSREG.OUTREGMODE") != "FF" or param(cell, "TSREG.REGSET") != "SET"
                or param(cell, "CLKOMUX") != "INV"
                or param(pad, "DATAMUX_OREG") != "IOLDO" or param(pad, "TRIMUX_TSREG") != "IOLTO"):
            bad.append(f"{name} at {site} lacks a falling-edge output or release register")
    result(len(found) == 4 and not bad, f"{QSPI}: {len(found)} pins, output and release registers in the I/O cell "
           f"on the falling edge" + ("" if not bad else " (" + "; ".join(bad[:3]) + ")"))

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
