#!/usr/bin/env python3
import argparse
import re
import sys


def netlist_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain


def main():
    parser = argparse.ArgumentParser(description="netlist name of the flop at a place in a scan chain")
    parser.add_argument("report")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int, help="flops counted from the scan input, the first being 0")
    parser.add_argument("--count", type=int, default=1, help="this many flops from there on, one a line")
    args = parser.parse_args()

    chain = None
    position = 0
    with open(args.report) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["order"]:
                chain = int(words[1])
                position = 0
            elif chain == args.chain and len(words) >= 2 and words[1] == "flop":
                if args.position <= position < args.position + args.count:
                    print(netlist_name(words[0]))
                    if position == args.position + args.count - 1:
                        return
                position += 1
    sys.exit("chain_flop.py: chain %d has no flop %d" % (args.chain, args.position))


if __name__ == "__main__":
    main()
