#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    if not os.path.exists(path):
        raise ValueError("no netlist %s" % path)
    with open(path) as stream:
        text = stream.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise ValueError("%s holds no instances" % path)
    return instances


def register_name(instance):
    """The register's own name, without the suffix that synthesis gives its flop."""
    return re.sub(r"\$_\w+_$", "", instance)


def matches(pattern, name):
    """A name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def offset_entries(config):
    entries = config.get("timing", {}).get("offset", [])
    if not entries:
        raise ValueError("the configuration has no [[timing.offset]]")
    names = []
    for entry in entries:
        names.extend(entry.get("name", []))
    return names


def late_registers(instances, buffer_prefix):
    nets = {pins.get("Y") for name, (cell, pins) in instances.items() if name.startswith(buffer_prefix)}
    nets.discard(None)
    if not nets:
        raise ValueError("no clock buffer named %s* in the netlist" % buffer_prefix)
    return {name for name, (cell, pins) in instances.items()
            if pins.get("CLK") in nets and not name.startswith(buffer_prefix)}


def group_names(moved, registers):
    """One pattern for a register whose every bit moved (bus[* or name$*), instance names elsewhere."""
    bases = {}
    for name in registers:
        bit = BIT.match(register_name(name))
        base = bit.group(1) + "[*" if bit else register_name(name) + "$*"
        bases.setdefault(base, set()).add(name)
    names = set()
    for name in moved:
        bit = BIT.match(register_name(name))
        base = bit.group(1) + "[*" if bit else register_name(name) + "$*"
        members = {other for other in registers if matches(base, other)}
        names.add(base if members <= moved else name)
    return sorted(names)


def offset(args):
    instances = read_netlist(args.netlist)
    registers = {name for name, (cell, pins) in instances.items() if "CLK" in pins}
    moved = late_registers(instances, args.buffer)
    if args.write:
        names = group_names(moved, registers)
        print("name = [")
        for name in names:
            print('    "%s",' % name)
        print("]")
        print("# %d registers behind %s* buffers" % (len(moved), args.buffer), file=sys.stderr)
        return 0
    names = offset_entries(load_toml(args.toml))
    listed = set()
    for pattern in names:
        found = {name for name in registers if matches(pattern, name)}
        if not found:
            raise ValueError("offset name %s matches no register" % pattern)
        listed |= found
    extra = sorted(listed - moved)
    missing = sorted(moved - listed)
    for name in extra[:20]:
        print("FAIL  %s is listed as an offset register but is clocked from its leaf" % register_name(name))
    for name in missing[:20]:
        print("FAIL  %s is clocked behind a late buffer but not listed" % register_name(name))
    print("offset registers: %d listed, %d behind %s* buffers, %d listed on their leaf, %d not listed" % (
        len(listed), len(moved), args.buffer, len(extra), len(missing)))
    return 1 if extra or missing else 0


def tied_bits(instances, port):
    """Bits of an output port that a tie cell drives, directly or through buffers."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "H", "L"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    tied = set()
    seen = set()
    for net in drivers:
        bit = BIT.match(net)
        if not bit or bit.group(1) != port:
            continue
        seen.add(int(bit.group(2)))
        current = net
        for _ in range(8):
            cell, pins = drivers.get(current, (None, {}))
            if cell is None:
                break
            if cell.startswith("TIE"):
                tied.add(int(bit.group(2)))
                break
            if not cell.startswith("BUF") or "A" not in pins:
                break
            current = pins["A"]
    if not seen:
        raise ValueError("the netlist drives no bit of %s" % port)
    return tied


def constant(args):
    instances = read_netlist(args.netlist)
    tied = tied_bits(instances, args.port)
    config = load_toml(args.toml)
    waived = set()
    for entry in config.get("crossing", []):
        for name in entry.get("from", []):
            if not fnmatch.fnmatchcase(name.split("[")[0], args.instance + "." + args.port):
                continue
            bit = BIT.match(name)
            if not bit:
                print("FAIL  crossing %s waives every bit of %s" % (name, args.port))
                return 1
            waived.add(int(bit.group(2)))
    if not waived:
        raise ValueError("no [[crossing]] names %s.%s" % (args.instance, args.port))
    extra = sorted(waived - tied)
    missing = sorted(tied - waived)
    for number in extra:
        print("FAIL  crossing waives %s[%d], which no tie cell drives" % (args.port, number))
    print("%s: %d bits tied (%s), %d waived, %d waived but not tied, %d tied but not waived" % (
        args.port, len(tied), span(tied), len(waived), len(extra), len(missing)))
    return 1 if extra else 0


def span(bits):
    return "%d to %d" % (min(bits), max(bits)) if bits else "none"


def load_toml(path):
    if not os.path.exists(path):
        raise ValueError("no configuration %s" % path)
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def main():
    parser = argparse.ArgumentParser(description="timing offsets and crossings of a sign-off configuration "
                                     "against the final netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    late = commands.add_parser("offset", help="offset registers against those behind the late clock buffers")
    late.add_argument("--netlist", required=True)
    late.add_argument("--toml", required=True)
    late.add_argument("--buffer", default="clkbuf_late_")
    late.add_argument("--write", action="store_true", help="print the list from the netlist")
    tie = commands.add_parser("constant", help="waived crossing bits against the tied bits of a block's port")
    tie.add_argument("--netlist", required=True, help="the block's own netlist")
    tie.add_argument("--toml", required=True)
    tie.add_argument("--instance", required=True, help="instance pattern of the block in the top")
    tie.add_argument("--port", required=True)
    args = parser.parse_args()
    try:
        status = offset(args) if args.command == "offset" else constant(args)
    except ValueError as problem:
        print("FAIL  %s" % problem)
        status = 1
    print("exceptions: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
