#!/usr/bin/env python3
import argparse
import csv
import os
import sys


class Unreadable(Exception):
    pass


def read_summary(folder, mode, corner):
    path = os.path.join(folder, "%s_%s.summary" % (mode, corner))
    if not os.path.exists(path):
        raise Unreadable("no timing session for %s at %s (%s)" % (mode, corner, path))
    facts = {"clock_slew_limit_ps": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "clock_slew_limit_ps" and len(words) == 3:
                facts["clock_slew_limit_ps"][words[1]] = float(words[2])
            elif len(words) == 2:
                facts[words[0]] = words[1]
            else:
                raise Unreadable("%s line %d: %s" % (path, number, line.strip()))
    if facts.get("complete") != "1":
        raise Unreadable("%s: the session did not finish" % path)
    return facts


def read_table(folder, mode, corner, kind, columns):
    path = os.path.join(folder, "%s_%s.%s.tsv" % (mode, corner, kind))
    if not os.path.exists(path):
        raise Unreadable("no %s table for %s at %s (%s)" % (kind, mode, corner, path))
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise Unreadable("%s: columns %s expected" % (path, ", ".join(columns)))
        for number, row in enumerate(reader, 2):
            try:
                for column in columns:
                    if column.endswith("_ps"):
                        row[column] = float(row[column])
            except (TypeError, ValueError):
                raise Unreadable("%s line %d is not a number where one belongs" % (path, number))
            rows.append(row)
    return rows


def check_slack(args):
    failures = []
    print("%-8s %-5s %12s %14s %12s %14s %14s %14s" % ("mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps",
                                                      "hold TNS ps", "across setup", "across hold"))
    for mode in args.modes:
        for corner in args.corners:
            facts = read_summary(args.folder, mode, corner)
            if facts.get("parasitics") != "extracted":
                failures.append("%s at %s was timed without extracted parasitics" % (mode, corner))
            elif facts.get("unannotated_loaded_drivers") != "0":
                failures.append("%s at %s: %s loaded drivers without parasitics"
                                % (mode, corner, facts.get("unannotated_loaded_drivers", "an unknown number of")))
            try:
                figures = [float(facts[key]) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                                                         "boundary_setup_wns_ps", "boundary_hold_wns_ps")]
            except (KeyError, ValueError):
                raise Unreadable("%s at %s: slack figures missing" % (mode, corner))
            print("%-8s %-5s %12.1f %14.1f %12.1f %14.1f %14.1f %14.1f" % (mode, corner, *figures))
            if figures[0] < 0:
                failures.append("%s at %s: setup WNS %.1f ps" % (mode, corner, figures[0]))
            if figures[2] < 0:
                failures.append("%s at %s: hold WNS %.1f ps" % (mode, corner, figures[2]))
    return failures


def spread(values):
    return max(values) - min(values) if values else 0.0


def check_clocks(args):
    failures = []
    columns = ("pin", "owner", "kind", "port", "late_ps", "early_ps")
    print("%-8s %9s %7s %9s %9s %9s %9s" % ("mode", "insertion", "sinks", "in slice", "registers", "slices", "spine"))
    for mode in args.modes:
        facts = read_summary(args.folder, mode, args.slow)
        sinks = read_table(args.folder, mode, args.slow, "sinks", columns)
        if not sinks:
            failures.append("%s: no clock sinks of the core clock" % mode)
            continue

        # insertion at every sink, from the clock port
        worst = max(sinks, key=lambda row: row["late_ps"])
        if worst["late_ps"] > args.insertion:
            over = sum(1 for row in sinks if row["late_ps"] > args.insertion)
            failures.append("%s: insertion %.1f ps at %s, %d sinks over %.0f ps"
                            % (mode, worst["late_ps"], worst["pin"], over, args.insertion))

        # skew within each slice copy, across the copies, and between spine and slice port registers
        owners = sorted({row["owner"] for row in sinks if row["owner"] != "top"})
        if len(owners) != int(facts.get("partitions", -1)):
            failures.append("%s: sinks in %d slice copies, %s in the design" % (mode, len(owners), facts.get("partitions")))
        inner = 0.0
        registers = 0.0
        for owner in owners:
            value = spread([row["late_ps"] for row in sinks if row["owner"] == owner])
            inner = max(inner, value)
            registers = max(registers, spread([row["late_ps"] for row in sinks
                                               if row["owner"] == owner and row["kind"] != "macro"]))
            if value > args.slice_skew:
                failures.append("%s: skew within %s %.1f ps, limit %.0f" % (mode, owner, value, args.slice_skew))
        across = spread([row["late_ps"] for row in sinks if row["owner"] != "top"])
        if across > args.cross_skew:
            failures.append("%s: skew across the slices %.1f ps, limit %.0f" % (mode, across, args.cross_skew))
        spine = [row["late_ps"] for row in sinks if row["port"] == "spine"]
        ports = [row["late_ps"] for row in sinks if row["port"] == "slice"]
        if not spine or not ports:
            failures.append("%s: no port registers found on one side of the slice ports" % mode)
            between = 0.0
        else:
            between = max(max(spine) - min(ports), max(ports) - min(spine))
            if between > args.cross_skew:
                failures.append("%s: spine to slice port registers %.1f ps apart, limit %.0f" % (mode, between, args.cross_skew))
        print("%-8s %9.1f %7d %9.1f %9.1f %9.1f %9.1f"
              % (mode, worst["late_ps"], len(sinks), inner, registers, across, between))

    # slew on the clock network wherever the constraints limit it
    judged = 0
    for mode in args.modes:
        for corner in args.corners:
            facts = read_summary(args.folder, mode, corner)
            limits = facts["clock_slew_limit_ps"]
            tree = read_table(args.folder, mode, corner, "tree", ("pin", "clocks", "slew_ps"))
            if not limits:
                continue
            for clock, limit in sorted(limits.items()):
                pins = [row for row in tree if clock in row["clocks"].split(",")]
                if not pins:
                    failures.append("%s at %s: the slew limit names %s, which reaches no pin" % (mode, corner, clock))
                    continue
                judged += 1
                worst = max(pins, key=lambda row: row["slew_ps"])
                over = [row for row in pins if row["slew_ps"] > limit]
                print("%s at %s: clock %s, %d pins, worst slew %.1f ps at %s, limit %.1f ps"
                      % (mode, corner, clock, len(pins), worst["slew_ps"], worst["pin"], limit))
                for row in over[:10]:
                    failures.append("%s at %s: slew %.1f ps at %s, limit %.1f" % (mode, corner, row["slew_ps"], row["pin"], limit))
                if len(over) > 10:
                    failures.append("%s at %s: and %d more pins of %s over %.1f ps" % (mode, corner, len(over) - 10, clock, limit))
    if judged == 0:
        print("note: the constraints set no clock-path slew limit, so clock slew is not judged")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the top with its slice copies.")
    parser.add_argument("check", choices=("slack", "clocks"))
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slow", default="slow", help="corner of the insertion and skew limits")
    parser.add_argument("--insertion", type=float, default=650.0)
    parser.add_argument("--slice-skew", type=float, default=60.0)
    parser.add_argument("--cross-skew", type=float, default=120.0)
    args = parser.parse_args()
    name = "flat_" + args.check
    try:
        failures = check_slack(args) if args.check == "slack" else check_clocks(args)
    except Unreadable as problem:
        failures = [str(problem)]
    for failure in failures:
        print("FAIL  " + failure)
    print("%s: %s" % (name, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
