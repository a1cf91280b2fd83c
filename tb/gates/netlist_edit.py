#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def strip_ports(header, ports):
    opening = header.index("(")
    closing = header.rindex(")")
    names = [name.strip() for name in header[opening + 1:closing].split(",")]
    kept = [name for name in names if name and name not in ports]
    return header[:opening + 1] + ",\n    ".join(kept) + header[closing:]


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist with a few edits")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--internal", action="append", default=[], metavar="PORT",
                        help="the port becomes a wire of the top module")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INST", "PIN", "VALUE"),
                        help="connect the pin of every instance matching INST (or named in the file @INST) to a constant")
    parser.add_argument("--cell", nargs=2, action="append", default=[], metavar=("INST", "CELL"),
                        help="give one instance another cell with the same pins")
    parser.add_argument("--drop", action="append", default=[], metavar="CELL",
                        help="leave out every instance of a cell matching CELL (physical cells)")
    parser.add_argument("--rename", help="a new name for the top module")
    parser.add_argument("--note", help="a comment line put first")
    args = parser.parse_args()

    ties = []
    for pattern, pin, value in args.tie:
        if pattern.startswith("@"):
            with open(pattern[1:]) as names:
                ties += [(name.strip(), pin, value) for name in names if name.strip()]
        else:
            ties.append((pattern, pin, value))
    internal = set(args.internal)
    cells = dict(args.cell)
    made_internal = set()
    changed = set()
    tied = 0
    matched = set()
    dropped = 0
    dropping = False

    in_top = False
    header = None
    instance = None
    with open(args.netlist) as source, open(args.output, "w") as target:
        if args.note:
            target.write("// %s\n" % args.note)
        for line in source:
            if line.startswith("module "):
                in_top = re.match(r"module\s+([\w$]+)", line).group(1) == args.top
                if in_top and args.rename:
                    line = line.replace(args.top, args.rename, 1)
                if in_top and internal:
                    header = ""
            if header is not None:
                header += line
                if ");" in line:
                    target.write(strip_ports(header, internal))
                    header = None
                continue
            if not in_top:
                target.write(line)
                continue

            if dropping:
                dropping = ";" not in line
                continue
            declaration = DECLARATION.match(line)
            if declaration and declaration.group(3) in internal:
                line = "  wire %s %s;\n" % (declaration.group(2) or "", declaration.group(3))
                made_internal.add(declaration.group(3))
            start = INSTANCE.match(line)
            if start and start.group(1) not in KEYWORDS:
                if any(fnmatch.fnmatchcase(start.group(1), pattern) for pattern in args.drop):
                    dropped += 1
                    dropping = ";" not in line
                    continue
                instance = start.group(2)
                if instance in cells:
                    line = line.replace(start.group(1), cells[instance], 1)
                    changed.add(instance)
            if instance is not None:
                for pattern, pin, value in ties:
                    if instance == pattern or fnmatch.fnmatchcase(instance, pattern):
                        opening = re.search(r"\.%s\s*\(" % re.escape(pin), line)
                        if opening:
                            head = line[:opening.start()] + ".%s(%s" % (pin, value)
                            rest, depth = line[opening.end():], 1
                            while True:
                                for index, character in enumerate(rest):
                                    depth += {"(": 1, ")": -1}.get(character, 0)
                                    if depth == 0:
                                        break
                                if depth == 0:
                                    line = head + rest[index:]
                                    break
                                rest = next(source)
                            tied += 1
                            matched.add(pattern)
                if ";" in line:
                    instance = None
            target.write(line)

    if internal - made_internal:
        sys.exit("netlist_edit: no port %s in %s" % (", ".join(sorted(internal - made_internal)), args.top))
    if set(cells) - changed:
        sys.exit("netlist_edit: no instance %s" % ", ".join(sorted(set(cells) - changed)))
    unmatched = sorted(set(pattern for pattern, pin, value in ties) - matched)
    if unmatched:
        sys.exit("netlist_edit: no pin to tie on %s" % ", ".join(unmatched))
    print("netlist_edit: %d ports made internal, %d pins tied, %d cells changed, %d instances left out"
          % (len(made_internal), tied, len(changed), dropped))


if __name__ == "__main__":
    main()
