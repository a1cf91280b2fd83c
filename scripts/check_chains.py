#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in patterns)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


class Library:
    def __init__(self):
        self.size = {}
        self.pins = {}
        self.blocks = set()

    def read(self, path):
        macro = None
        pin = None
        in_port = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and len(words) > 1 and words[1] == "BLOCK":
                self.blocks.add(macro)
            elif key == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "at": None}
            elif key == "DIRECTION" and pin is not None:
                self.pins[macro][pin]["direction"] = words[1]
            elif key == "PORT" and pin is not None:
                in_port = True
            elif key == "RECT" and in_port and self.pins[macro][pin]["at"] is None:
                values = [float(value) for value in words[1:5] if value != ";"]
                self.pins[macro][pin]["at"] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == macro:
                    macro = None
                    pin = None
            elif key == "END" and in_port:
                in_port = False


def place(origin, orient, size, point):
    width, height = size
    x, y = point
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]
    return (origin[0] + local[0], origin[1] + local[1])


class Design:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        text = read_text(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.scale = float(units.group(1)) if units else 1000.0
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        found = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
        if not found:
            raise SystemExit("check_chains: no %s section in the DEF" % name)
        return [entry.split() for entry in found.group(1).split(";") if entry.strip()]

    def read_components(self, entries):
        for words in entries:
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            origin, orient = (0.0, 0.0), "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    origin = (float(words[i + 2]) / self.scale, float(words[i + 3]) / self.scale)
                    orient = words[i + 5]
            if master not in self.library.size:
                raise SystemExit("check_chains: no LEF view of %s (%s)" % (master, unescape(name)))
            self.cells[name] = {"master": master, "origin": origin, "orient": orient}

    def read_pins(self, entries):
        for words in entries:
            if words[0] != "-":
                continue
            name = words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            at = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED") and at is None:
                    at = (float(words[i + 2]) / self.scale, float(words[i + 3]) / self.scale)
            self.ports[name] = {"direction": direction, "at": at}

    def read_nets(self, entries):
        for words in entries:
            if words[0] != "-":
                continue
            name = words[1]
            members = []
            i = 2
            while i < len(words) and words[i] != "+":
                if words[i] == "(":
                    members.append((words[i + 1], unescape(words[i + 2])))
                    i += 4
                else:
                    i += 1
            self.nets[name] = members
            for member in members:
                self.pin_net[member] = name

    def master(self, cell):
        return self.cells[cell]["master"]

    def center(self, cell):
        entry = self.cells[cell]
        size = self.library.size[entry["master"]]
        return place(entry["origin"], entry["orient"], size, (size[0] / 2, size[1] / 2))

    def pin_at(self, cell, pin):
        entry = self.cells[cell]
        size = self.library.size[entry["master"]]
        at = self.library.pins[entry["master"]].get(pin, {}).get("at") or (size[0] / 2, size[1] / 2)
        return place(entry["origin"], entry["orient"], size, at)

    def direction(self, cell, pin):
        if cell == "PIN":
            return "OUTPUT" if self.ports[pin]["direction"] == "INPUT" else "INPUT"
        return self.library.pins[self.master(cell)].get(pin, {}).get("direction", "INPUT")


def kind_of(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


class Tracer:
    def __init__(self, design, args):
        self.design = design
        self.args = args
        self.roots = {}

    def clock_root(self, net):
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = "?"
        root = "?"
        for cell, pin in self.design.nets.get(net, []):
            if self.design.direction(cell, pin) != "OUTPUT":
                continue
            if cell == "PIN":
                root = unescape(pin)
                break
            kind = kind_of(self.design.master(cell))
            source = {"buffer": "A", "inverter": "A", "gate": "CLK"}.get(kind)
            upstream = self.design.pin_net.get((cell, source)) if source else None
            root = self.clock_root(upstream) if upstream else "?"
            break
        self.roots[net] = root
        return root

    def domain(self, cell):
        net = self.design.pin_net.get((cell, "CLK"))
        return self.clock_root(net) if net else "?"

    def loads(self, net):
        # scan inputs reached from a net through buffers and inverters
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.design.nets.get(current, []):
                if cell == "PIN":
                    if self.design.ports[pin]["direction"] == "OUTPUT" and pin.startswith(self.args.scan_out + "["):
                        found.append(("port", pin))
                    continue
                if self.design.direction(cell, pin) != "INPUT":
                    continue
                master = self.design.master(cell)
                kind = kind_of(master)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", cell))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", cell))
                elif master in self.design.library.blocks and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", (cell, pin)))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.design.pin_net.get((cell, "Y"))
                    if output:
                        pending.append(output)
        return found

    def d_drivers(self, net):
        # nearest flops whose D is reached through at most three gates, as a synchronous clear puts one
        # between the stages of a synchronizer
        found = set()
        nets = {net}
        for depth in range(4):
            following = set()
            for current in nets:
                for cell, pin in self.design.nets.get(current, []):
                    if cell == "PIN" or self.design.direction(cell, pin) != "INPUT":
                        continue
                    master = self.design.master(cell)
                    if kind_of(master) == "flop":
                        if pin == "D":
                            found.add(cell)
                    elif depth < 3 and master not in self.design.library.blocks \
                            and not master.startswith(("DFF", "DLL", "DHL", "ICG")):
                        for output, direction in self.design.library.pins[master].items():
                            if direction["direction"] == "OUTPUT" and (cell, output) in self.design.pin_net:
                                following.add(self.design.pin_net[(cell, output)])
            if found:
                break
            nets = following
        return found

    def trace(self, index, problems):
        # elements of a chain as (name, kind, place, clock)
        design = self.design
        start = "%s[%d]" % (self.args.scan_in, index)
        if start not in design.ports:
            problems.append("chain %d: no port %s" % (index, start))
            return None
        elements = [(start, "port", design.ports[start]["at"], None)]
        net = design.pin_net.get(("PIN", start))
        visited = set()
        while True:
            if net is None:
                problems.append("chain %d: broken after %s, its output is open" % (index, unescape(elements[-1][0])))
                return None
            loads = self.loads(net)
            if len(loads) != 1:
                what = "no scan input" if not loads else "%d scan inputs" % len(loads)
                problems.append("chain %d: broken after %s, which reaches %s" % (index, unescape(elements[-1][0]), what))
                return None
            kind, target = loads[0]
            if kind == "port":
                expected = "%s[%d]" % (self.args.scan_out, index)
                if target != expected:
                    problems.append("chain %d: ends at %s, not %s" % (index, target, expected))
                    return None
                elements.append((target, "port", design.ports[target]["at"], None))
                return elements
            if kind == "block":
                cell, pin = target
                elements.append(("%s/%s" % (cell, pin), "block", design.pin_at(cell, pin), None))
                net = design.pin_net.get((cell, pin.replace("scan_in", "scan_out")))
                continue
            if target in visited:
                problems.append("chain %d: loops back to %s" % (index, unescape(target)))
                return None
            visited.add(target)
            elements.append((target, kind, design.center(target), self.domain(target)))
            net = design.pin_net.get((target, "QN" if kind == "flop" else "Q"))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_report(path):
    chains = {}
    facts = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            facts[int(words[1])] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "order":
            current = int(words[1])
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            domain = words[4] if len(words) > 4 else None
            chains[current].append((words[0], words[1], (float(words[2]), float(words[3])), domain))
    return chains, facts


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a placed DEF or of a chain report.")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, once for each")
    parser.add_argument("--report", help="chain report of the stitching, used when no DEF is given")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hop-limit", type=float, default=40.0)
    parser.add_argument("--balance", type=float, default=2.0, help="largest length difference, percent of the shortest")
    parser.add_argument("--partition", action="store_true", help="the level is a hardened block: chains leave through a latch")
    parser.add_argument("--block", action="append", default=[], metavar="PATTERN=REPORT",
                        help="chain report of the block instances that match PATTERN")
    parser.add_argument("--sync-first", action="append", default=[], help="synchronizer first stages")
    parser.add_argument("--plain", action="append", default=[], help="flip-flops that stay out of the chains")
    parser.add_argument("--plain-clock", action="append", default=[], help="clocks whose flip-flops stay out")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()
    if not args.sync_first:
        args.sync_first = ["*_sync.meta*"]

    problems = []
    blocks = []
    for entry in args.block:
        pattern, _, path = entry.partition("=")
        blocks.append((pattern, read_report(path)[1]))

    tracer = None
    if args.def_file:
        library = Library()
        for path in args.lef:
            library.read(path)
        design = Design(args.def_file, library)
        tracer = Tracer(design, args)
        chains = {index: tracer.trace(index, problems) for index in range(args.chains)}
    elif args.report:
        chains, _ = read_report(args.report)
        for index in range(args.chains):
            chains.setdefault(index, None)
            if chains[index] is None:
                problems.append("chain %d: not in the report" % index)
    else:
        parser.error("give --def with --lef, or --report")

    lengths = {}
    longest_hop = 0.0
    latch_count = 0
    on_chain = set()
    for index in range(args.chains):
        elements = chains[index]
        if not elements:
            continue
        length = 0
        previous = None
        last_flop = None
        latch_since_flop = False
        for position, (name, kind, at, domain) in enumerate(elements):
            if kind == "flop":
                length += 1
                on_chain.add(name)
                if last_flop is not None and domain != last_flop[1] and not latch_since_flop:
                    problems.append("chain %d: %s (%s) to %s (%s) changes clock without a lockup latch"
                                    % (index, unescape(last_flop[0]), last_flop[1], unescape(name), domain))
                if last_flop is not None and matches(last_flop[0], args.sync_first):
                    if previous[1] != "flop" or (tracer and name not in tracer.d_drivers(
                            tracer.design.pin_net.get((last_flop[0], "QN")))):
                        problems.append("chain %d: synchronizer first stage %s is followed by %s, not its second stage"
                                        % (index, unescape(last_flop[0]), unescape(name)))
                last_flop = (name, domain)
                latch_since_flop = False
            elif kind == "latch":
                latch_count += 1
                latch_since_flop = True
                if last_flop is not None and domain != last_flop[1]:
                    problems.append("chain %d: lockup latch %s is clocked by %s, not by the %s of %s"
                                    % (index, unescape(name), domain, last_flop[1], unescape(last_flop[0])))
            elif kind in ("block", "port") and position > 0:
                leaves = kind == "block" or (args.partition and position == len(elements) - 1)
                if leaves and previous[1] != "latch":
                    problems.append("chain %d: leaves the level at %s without a lockup latch" % (index, unescape(name)))
                if last_flop is not None and matches(last_flop[0], args.sync_first):
                    problems.append("chain %d: ends on synchronizer first stage %s" % (index, unescape(last_flop[0])))
            if kind == "block":
                cell = name.split("/")[0]
                pin_index = int(re.search(r"\[(\d+)\]", name).group(1))
                report = next((facts for pattern, facts in blocks if fnmatch.fnmatchcase(unescape(cell), pattern)), None)
                if report is None or pin_index not in report:
                    problems.append("chain %d: no chain report for %s" % (index, unescape(name)))
                else:
                    length += int(report[pin_index]["length"])
                    hop = distance(previous[2], at) + float(report[pin_index]["entry_um"])
                    longest_hop = max(longest_hop, hop)
                    if hop > args.hop_limit:
                        problems.append("chain %d: hop of %.1f um from %s into %s" % (index, hop, unescape(previous[0]), unescape(name)))
                last_flop = None
            if kind in ("flop", "latch") and previous is not None and previous[1] in ("flop", "latch"):
                hop = distance(previous[2], at)
                longest_hop = max(longest_hop, hop)
                if hop > args.hop_limit:
                    problems.append("chain %d: hop of %.1f um from %s to %s" % (index, hop, unescape(previous[0]), unescape(name)))
            previous = (name, kind, at, domain)
        lengths[index] = length

    # every flip-flop on a chain, but those left out on purpose
    if tracer:
        design = tracer.design
        for cell, entry in design.cells.items():
            kind = kind_of(entry["master"])
            if kind == "flop" and cell not in on_chain:
                problems.append("scan flop %s is on no chain" % unescape(cell))
            elif entry["master"].startswith("DFF") and not matches(cell, args.plain) \
                    and tracer.domain(cell) not in args.plain_clock:
                problems.append("flip-flop %s (%s) has no scan" % (unescape(cell), entry["master"]))

    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        spread = 100.0 * (longest - shortest) / max(1, shortest)
        if spread > args.balance:
            problems.append("chain lengths %d to %d differ by %.2f%%, over %.1f%%" % (shortest, longest, spread, args.balance))
        print("chains %d, lengths %d to %d (%.2f%% apart), %d lockup latches, longest hop %.1f um"
              % (len(lengths), shortest, longest, spread, latch_count, longest_hop))
    for index in sorted(lengths):
        print("chain %d length %d" % (index, lengths[index]))
    for problem in problems[:50]:
        print("FAIL " + problem)
    if len(problems) > 50:
        print("FAIL and %d more" % (len(problems) - 50))
    if problems or len(lengths) != args.chains:
        print("check_chains: FAIL")
        return 1
    print("check_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
