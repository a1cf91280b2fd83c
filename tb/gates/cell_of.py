#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="name of an instance in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--cell", action="append", default=[], help="cells to consider (fnmatch, repeated)")
    parser.add_argument("--drives", help="the instance whose output pin Y is on this net")
    args = parser.parse_args()

    current = None
    with open(args.netlist) as netlist:
        for line in netlist:
            start = INSTANCE.match(line)
            if start and start.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells = args.cell or ["*"]
                current = start if any(fnmatch.fnmatchcase(start.group(1), cell) for cell in cells) else None
                if current and args.drives is None:
                    print(current.group(2))
                    return
            if current and args.drives and re.search(r"\.Y\(\s*%s\s*\)" % re.escape(args.drives), line):
                print(current.group(2))
                return
    sys.exit("cell_of.py: no %s instance%s in %s" % (" or ".join(args.cell or ["*"]), " driving " + args.drives if args.drives else "", args.netlist))


if __name__ == "__main__":
    main()
