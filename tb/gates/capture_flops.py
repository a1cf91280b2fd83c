#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*(fakeram\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["chain"]:
                chains[int(words[1])] = []
            elif words[:1] == ["order"]:
                current = chains[int(words[1])]
            elif current is not None and len(words) >= 2 and words[1] == "flop":
                current.append(plain(words[0]))
    if not chains or any(not flops for flops in chains.values()):
        sys.exit("capture_flops.py: no chain order in %s" % path)
    return [chains[number] for number in sorted(chains)]


def read_macros(path):
    macros = []
    with open(path) as netlist:
        for line in netlist:
            match = MACRO.match(line)
            if match:
                macros.append(plain(match.group(2)))
    return macros


# Chains as the netlist has them, from each scan input through buffers, scan flops and lockup latches to the scan
# output. The chain report is written when the chains are stitched and again when they are ordered anew, so it
# need not match a netlist written from an earlier stage.
def trace_chains(path, count):
    with open(path) as netlist:
        text = netlist.read()
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source.strip(), []).append((None, target.strip()))

    def followers(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                if name is None:
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("port", pin, inversions))
                    else:
                        pending.append((pin, inversions))
                    continue
                cell, pins = cells[name]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", name, inversions))
                elif pin == "D" and cell.startswith("DLL"):
                    found.append(("latch", name, inversions))
                elif pin == "A" and set(pins) == {"A", "Y"} and re.match(r"(BUF|HB|INV|CKINV)", cell):
                    pending.append((pins["Y"], inversions + (1 if "INV" in cell else 0)))
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inversions))
        return found

    chains = []
    for number in range(count):
        flops = []
        net = "scan_in[%d]" % number
        while True:
            found = followers(net)
            if len(found) != 1:
                sys.exit("capture_flops.py: chain %d after %d flops leads to %s" % (number, len(flops), found or "nothing"))
            kind, name, inversions = found[0]
            if inversions % 2:
                sys.exit("capture_flops.py: chain %d inverts on its way to %s" % (number, name))
            if kind == "port":
                break
            if kind == "flop":
                flops.append(plain(name))
                net = cells[name][1]["QN"]
            else:
                net = cells[name][1]["Q"]
        chains.append(flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description="per-flop tasks of the capture bench, from a chain report")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", default="u_net")
    parser.add_argument("--reference", default="u_ref")
    args = parser.parse_args()

    reported = read_chains(args.report)
    chains = trace_chains(args.netlist, len(reported))
    for number, (flops, listed) in enumerate(zip(chains, reported)):
        if len(flops) != len(listed) or set(flops) != set(listed):
            sys.exit("capture_flops.py: chain %d holds %d flops in the netlist and %d in the report"
                     % (number, len(flops), len(listed)))
        if flops != listed:
            print("capture_flops.py: chain %d is ordered otherwise than in the report" % number)
    macros = read_macros(args.netlist)
    lengths = [len(flops) for flops in chains]

    lines = []
    lines.append("// written by tb/gates/capture_flops.py from %s" % args.report)
    lines.append("localparam int CHAINS = %d;" % len(chains))
    lines.append("localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths))
    lines.append("localparam int LONGEST = %d;" % max(lengths))
    lines.append("localparam int FLOPS = %d;" % sum(lengths))
    lines.append("localparam int MACROS = %d;" % len(macros))
    lines.append("")

    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("  case (chain)")
    for number, flops in enumerate(chains):
        lines.append("    %d: case (position)" % number)
        for position, name in enumerate(flops):
            lines.append('      %d: return "%s";' % (position, name.replace("\\", "\\\\")))
        lines.append("    endcase")
    lines.append("  endcase")
    lines.append('  return "?";')
    lines.append("endfunction")
    lines.append("")

    # each flop's state is the complement of its QN pin
    lines.append("task automatic read_netlist(ref logic state [CHAINS][LONGEST]);")
    for number, flops in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append("  state[%d][%d] = ~%s.%s.QN;" % (number, position, args.net, netlist_name(name)))
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic read_reference(ref logic state [CHAINS][LONGEST]);")
    for number, flops in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append("  state[%d][%d] = ~%s.%s.QN;" % (number, position, args.reference, netlist_name(name)))
    lines.append("endtask")
    lines.append("")

    # the reference holds plain flops, whose cell models keep the complement of the state in IQN
    lines.append("task automatic copy_to_reference(ref logic state [CHAINS][LONGEST]);")
    for number, flops in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append("  %s.%s.IQN = ~state[%d][%d];" % (args.reference, netlist_name(name), number, position))
    lines.append("endtask")
    lines.append("")

    lines.append("logic [127:0] macro_data [MACROS];")
    lines.append("")
    lines.append("task automatic force_macros();")
    for index, name in enumerate(macros):
        lines.append("  force %s.%s.rd_out = macro_data[%d];" % (args.net, netlist_name(name), index))
        lines.append("  force %s.%s.rd_out = macro_data[%d];" % (args.reference, netlist_name(name), index))
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic release_macros();")
    for name in macros:
        lines.append("  release %s.%s.rd_out;" % (args.net, netlist_name(name)))
        lines.append("  release %s.%s.rd_out;" % (args.reference, netlist_name(name)))
    lines.append("endtask")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("capture_flops.py: %d chains, %d flops, %d macros" % (len(chains), sum(lengths), len(macros)))


if __name__ == "__main__":
    main()
