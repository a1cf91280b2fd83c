#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*(fakeram\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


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


def main():
    parser = argparse.ArgumentParser(description="per-flop tasks of the capture bench, from a chain report")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", default="u_net")
    parser.add_argument("--reference", default="u_ref")
    args = parser.parse_args()

    chains = read_chains(args.report)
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
