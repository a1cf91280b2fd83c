#!/usr/bin/env python3
import argparse
import re
import sys

# ports on other clocks than the core clock; the rest of the timed ports run on clk
PORT_CLOCKS = (("reg_", "reg_clk"), ("tms", "tck"), ("tdi", "tck"), ("tdo", "tck"))
CLOCKS = ("clk", "reg_clk", "tck")
RESETS = ("rst_n", "reg_rst_n", "trst_n")


def fail(text):
    sys.exit("ports: " + text)


def port_clock(name):
    for prefix, clock in PORT_CLOCKS:
        if name.startswith(prefix):
            return clock
    return "clk"


def read_lef_edges(path, layers=None):
    size = None
    edges = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SIZE" and size is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                pin = None
            elif fields[0] == "RECT" and pin is not None and pin not in edges and size is not None:
                if layers is not None:
                    layers[pin] = layer
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                gaps = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
                edge = min(gaps, key=gaps.get)
                edges[pin] = (edge, (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2)
    if size is None or not edges:
        fail("no macro size or pins in %s" % path)
    return edges


# pins of the model with a setup check (inputs) or a clock-to-output arc (outputs) against a clock
def read_lib_arcs(path):
    arcs = {}
    pin = None
    direction = None
    related = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            if pin is None:
                continue
            match = re.match(r"\s*direction : (\w+);", line)
            if match:
                direction = match.group(1)
            match = re.match(r'\s*related_pin : "([^"]+)";', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type : (\w+);", line)
            if match and related in CLOCKS:
                kind = match.group(1)
                if (direction == "input" and kind in ("setup_rising", "setup_falling")) or \
                        (direction == "output" and kind in ("rising_edge", "falling_edge")):
                    arcs.setdefault(pin, (direction, set()))[1].add(related)
    if not arcs:
        fail("no timing arcs against a clock in %s" % path)
    return arcs


def sample(args):
    edges = read_lef_edges(args.lef)
    arcs = read_lib_arcs(args.lib)
    chosen = []
    for edge in ("west", "north", "south", "east"):
        for direction in ("input", "output"):
            ports = sorted((position, name) for name, (side, position) in edges.items()
                           if side == edge and name in arcs and arcs[name][0] == direction
                           and name not in CLOCKS + RESETS and not name.startswith("scan_"))
            if not ports:
                continue
            count = min(args.per_edge, len(ports))
            picks = sorted({round(index * (len(ports) - 1) / max(count - 1, 1)) for index in range(count)})
            for index in picks:
                name = ports[index][1]
                if port_clock(name) not in arcs[name][1]:
                    fail("%s is timed against %s in the model, not %s" % (name, " ".join(sorted(arcs[name][1])),
                                                                          port_clock(name)))
                chosen.append((name, direction, edge, port_clock(name)))
    for edge in ("west", "north", "south"):
        if not any(item[2] == edge for item in chosen):
            fail("no timed port on the %s edge" % edge)
    for item in chosen:
        print(" ".join(item))


# pins by edge, grouped by bus, with layer and span along the edge in um
def pins(args):
    layers = {}
    edges = read_lef_edges(args.lef, layers)
    groups = {}
    for name, (edge, position) in edges.items():
        bus = name.split("[")[0]
        group = groups.setdefault((edge, bus), {"count": 0, "layers": set(), "low": position, "high": position})
        group["count"] += 1
        group["layers"].add(layers[name])
        group["low"] = min(group["low"], position)
        group["high"] = max(group["high"], position)
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    print("%-6s %-14s %5s  %-8s %s" % ("edge", "port", "pins", "layers", "span_um"))
    for (edge, bus), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1]["low"])):
        print("%-6s %-14s %5d  %-8s %.2f to %.2f" % (edge, bus, group["count"], ",".join(sorted(group["layers"])),
                                                      group["low"], group["high"]))
    for edge in sorted(order, key=order.get):
        print("edge %s pins %d" % (edge, sum(1 for side, _ in edges.values() if side == edge)))


def wrapper(args):
    header = []
    ports = None
    with open(args.netlist) as netlist:
        inside = False
        for line in netlist:
            if re.match(r"^module %s\b" % re.escape(args.top), line):
                inside = True
                ports = []
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s+)?(\S+);", line)
            if match:
                header.append(line.strip())
                ports.append(match.group(3))
            elif ports and re.match(r"^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()", line) and header:
                break
    if not ports:
        fail("no ports of %s in %s" % (args.top, args.netlist))
    print("module %s (%s);" % (args.name, ", ".join(ports)))
    for line in header:
        print("  " + line)
    print("  %s u_model (%s);" % (args.top, ", ".join(".%s(%s)" % (port, port) for port in ports)))
    print("endmodule")


def read_slacks(path):
    slacks = {}
    finished = False
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields == ["end"]:
                finished = True
            elif len(fields) >= 6 and fields[0] == "port":
                name, direction, edge, clock, slack = fields[1:6]
                try:
                    value = float(slack)
                except ValueError:
                    fail("%s: %s has no path (%s)" % (path, name, slack))
                slacks[name] = (direction, edge, clock, value, " ".join(fields[6:]))
    if not finished:
        fail("%s did not finish" % path)
    if not slacks:
        fail("%s holds no port" % path)
    return slacks


def judge(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    if sorted(flat) != sorted(model):
        fail("the two runs timed different ports: %s" % " ".join(sorted(set(flat) ^ set(model))))
    worst = 0.0
    misses = []
    print("%-16s %-6s %-6s %-8s %10s %10s %8s  %s" % ("port", "dir", "edge", "clock", "flat_ps", "model_ps", "gap_ps",
                                                        "register"))
    for name in sorted(flat, key=lambda port: (flat[port][1], flat[port][0], port)):
        direction, edge, clock, flat_slack, register = flat[name]
        gap = model[name][3] - flat_slack
        worst = max(worst, abs(gap))
        print("%-16s %-6s %-6s %-8s %10.1f %10.1f %8.1f  %s" % (name, direction, edge, clock, flat_slack, model[name][3],
                                                                gap, register))
        if args.limit is not None and abs(gap) > args.limit:
            misses.append("%s %+.1f ps" % (name, gap))
    print("ports %d, largest gap %.1f ps, %s" % (len(flat), worst,
                                                 "limit %.1f ps" % args.limit if args.limit is not None else "not judged"))
    if misses:
        fail("the model is off the flat timer by more than %.1f ps at %s" % (args.limit, ", ".join(misses)))


def main():
    parser = argparse.ArgumentParser(description="port paths of a block's timing model against its netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("sample", help="timed ports spread along each edge")
    pick.add_argument("--lef", required=True)
    pick.add_argument("--lib", required=True)
    pick.add_argument("--per-edge", type=int, default=4)
    listing = commands.add_parser("pins", help="pin map of an abstract by edge")
    listing.add_argument("--lef", required=True)
    harness = commands.add_parser("wrapper", help="a netlist that holds the model as its one cell")
    harness.add_argument("netlist")
    harness.add_argument("--top", required=True)
    harness.add_argument("--name", required=True)
    verdict = commands.add_parser("judge", help="slack of each port in both runs, and the gap")
    verdict.add_argument("flat")
    verdict.add_argument("model")
    verdict.add_argument("--limit", type=float, help="largest gap allowed; without it the gaps are only listed")
    args = parser.parse_args()
    {"sample": sample, "pins": pins, "wrapper": wrapper, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
