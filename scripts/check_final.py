#!/usr/bin/env python3
"""Judge the log of check_final.tcl: constraints, macros, supplies, routing, router DRC and slack."""
import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, level, check, item):
    for key in keys:
        parts = key.split(":")
        if not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 1 or parts[1] == "*":
            return True
        if parts[1] != check:
            continue
        if len(parts) == 2 or parts[2] == "*" or parts[2].split("/")[0] == item:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expected", nargs="*", default=[],
                        help="ports and pins that may stand unconstrained, as patterns")
    args = parser.parse_args()

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    keys = pending_keys(args.pending)
    failures = []
    figures = {}
    section = None
    warning = None
    warnings = []
    for line in lines:
        if line in ("sdc begin", "setup begin"):
            section = line.split()[0]
            continue
        if line in ("sdc end", "setup end"):
            figures[line.split()[0]] = True
            section = None
            continue
        if section == "sdc" and re.search(r"\[(WARNING|ERROR) ", line):
            failures.append("constraint: " + line.strip())
        if section == "setup" and line.startswith("Warning:"):
            warning = line.strip()
            warnings.append([warning, 0])
            if not re.search(r"There are \d+ ", line):
                failures.append("unconstrained: " + warning)
            continue
        if section == "setup" and warning and line.startswith("  ") and line.strip():
            name = line.strip()
            warnings[-1][1] += 1
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.expected):
                failures.append(f"unconstrained: {name} ({warning})")
            continue
        if line.startswith("illegal macro "):
            failures.append(line.strip())
        match = re.match(r"(macros|unconnected supply pins|unrouted nets|router drc) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line == "router drc missing":
            failures.append("no router DRC result in the database")
        match = re.match(r"(setup|hold) (wns|tns) (-?[0-9.]+) ps$", line)
        if match:
            figures[match.group(1) + " " + match.group(2)] = float(match.group(3))
        if line == "check_final end":
            figures["end"] = True

    for warning, count in warnings:
        match = re.search(r"There are (\d+) ", warning)
        if match and int(match.group(1)) != count:
            failures.append(f"unconstrained: {warning} names {count}")
    for name in ("sdc", "setup", "macros", "unconnected supply pins", "unrouted nets", "router drc",
                 "setup wns", "hold wns", "end"):
        if name not in figures:
            failures.append(f"no result for '{name}' in the log")
    for name in ("unconnected supply pins", "unrouted nets", "router drc"):
        if figures.get(name, 0) > 0:
            failures.append(f"{name}: {figures[name]}")
    for kind in ("setup", "hold"):
        slack = figures.get(kind + " wns")
        if slack is not None and slack < 0:
            if listed(keys, args.level, "slack", kind):
                print(f"listed  {kind} slack {slack} ps, pending in {args.pending}")
            else:
                failures.append(f"{kind} slack {slack} ps, not listed in {args.pending}")

    for name, value in figures.items():
        if value is not True:
            print(f"{name}: {value}")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"check_final: {len(failures)} failed")
        return 1
    print("check_final: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
