# Run by nextpnr after routing: writes the routed path of every PLL reference and of every DCCA
# fed by a PLL, for the clock path check of flow/io_figures.py, and for every global clock net
# the number of its sinks that no routed wire reaches, for flow/global_sinks.py.
import os


def wire_name(wire):
    return str(wire)


def dump(out, label, cell, port):
    net = cell.ports[port].net
    if net is None:
        out.write(f"open\t{label}\t{cell.name}\t{port}\n")
        return
    driver = net.driver
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    sink = ctx.getBelPinWire(cell.bel, port)
    out.write(f"net\t{label}\t{cell.name}\t{port}\t{net.name}\t{driver.cell.name}\t{driver.cell.type}\t"
              f"{driver.port}\t{wire_name(source)}\t{wire_name(sink)}\n")
    users = list(net.users)
    out.write(f"users\t{label}\t{len(users)}\n")
    for user in users[:16]:
        out.write(f"user\t{label}\t{user.cell.name}\t{user.cell.type}\t{user.port}\n")
    # A wire bound without a pip is the source, or a global spine wire that nextpnr binds whole.
    for wire, binding in net.wires:
        if binding.pip is not None:
            out.write(f"pip\t{label}\t{wire_name(ctx.getPipSrcWire(binding.pip))}\t{wire_name(wire)}\n")
        else:
            out.write(f"bound\t{label}\t{wire_name(wire)}\n")
    out.write(f"end\t{label}\n")


with open(os.environ["CLOCK_ROUTES"], "w") as out:
    for name, cell in ctx.cells:
        if cell.type == "EHXPLLL":
            out.write(f"pll\t{name}\t{cell.bel}\n")
            dump(out, f"{name}.CLKI", cell, "CLKI")
    # the global buffers that feed a PLL or are fed by one
    feeding = set()
    for name, cell in ctx.cells:
        if cell.type == "EHXPLLL" and cell.ports["CLKI"].net is not None:
            driver = cell.ports["CLKI"].net.driver
            if driver.cell is not None and driver.cell.type == "DCCA":
                feeding.add(driver.cell.name)
    for name, cell in ctx.cells:
        if cell.type == "DCCA" and cell.ports["CLKI"].net is not None:
            driver = cell.ports["CLKI"].net.driver
            if name in feeding or (driver.cell is not None and driver.cell.type == "EHXPLLL"):
                dump(out, f"{name}.CLKI", cell, "CLKI")

    # nextpnr 0.11 routes a global that drives a non-clock pin (a block RAM clock, a PLL input) only
    # on one of globals 0 to 7, and when those are taken it skips the net without a message.
    for name, cell in ctx.cells:
        if cell.type != "DCCA" or cell.ports["CLKO"].net is None:
            continue
        net = cell.ports["CLKO"].net
        users = list(net.users)
        missing = 0
        for user in users:
            bound = ctx.getBoundWireNet(ctx.getBelPinWire(user.cell.bel, user.port))
            if bound is None or bound.name != net.name:
                missing += 1
        out.write(f"global\t{net.name}\t{len(users)}\t{missing}\n")
