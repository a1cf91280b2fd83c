#!/usr/bin/env python3
import argparse
import json
import os
import sys


def read_measured(path):
    if not os.path.exists(path):
        raise ValueError("no power result %s" % path)
    facts = {"partition_mw": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "partition_mw" and len(words) == 3:
                    facts["partition_mw"][words[1]] = float(words[2])
                elif len(words) == 2 and words[0] == "parasitics":
                    facts["parasitics"] = words[1]
                elif len(words) == 2:
                    facts[words[0]] = float(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError("%s line %d: %s" % (path, number, line.strip()))
    if facts.get("complete") != 1.0:
        raise ValueError("%s: the power session did not finish" % path)
    return facts


def read_signed_off(path, figure):
    if not os.path.exists(path):
        raise ValueError("no sign-off report %s" % path)
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as problem:
            raise ValueError("%s: %s" % (path, problem))
    value = report.get("figures", {}).get(figure)
    if not isinstance(value, (int, float)):
        raise ValueError("%s has no figure %s" % (path, figure))
    return float(value), report.get("verdict", "unknown")


def main():
    parser = argparse.ArgumentParser(description="Compare the power of the memory test run with the signed-off power.")
    parser.add_argument("measured", help="result of the power session on the memory test run")
    parser.add_argument("report", help="sign-off report.json of the level")
    parser.add_argument("--level", choices=("top", "slice"), required=True)
    parser.add_argument("--figure", default="power_mw")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity, percent")
    args = parser.parse_args()

    failures = []
    try:
        measured = read_measured(args.measured)
        signed_off, verdict = read_signed_off(args.report, args.figure)
        pins = measured["annotated_pins"] + measured["unannotated_pins"]
        share = 100.0 * measured["annotated_pins"] / pins if pins else 0.0
        if measured.get("parasitics") != "extracted":
            failures.append("the memory test run was powered without extracted parasitics")
        if share < args.annotated:
            failures.append("activity on %.1f%% of pins, at least %.0f%%" % (share, args.annotated))
        if args.level == "top":
            name, bist = "tile", measured["power_mw"]
        else:
            copies = measured["partition_mw"]
            if not copies:
                raise ValueError("%s has no slice copies" % args.measured)
            name = max(copies, key=copies.get)
            bist = copies[name]
        print("memory test run: %s %.2f mW, activity on %.1f%% of pins" % (name, bist, share))
        print("signed off (%s, %s): %s %.2f mW" % (args.report, verdict, args.figure, signed_off))
        if bist > signed_off:
            failures.append("%s memory test power %.2f mW is over the signed-off %.2f mW, so the workload does not bound it"
                            % (name, bist, signed_off))
        else:
            print("margin %.2f mW (%.1f%%)" % (signed_off - bist, 100.0 * (signed_off - bist) / signed_off))
    except (KeyError, ValueError) as problem:
        failures.append(str(problem))
    for failure in failures:
        print("FAIL  " + failure)
    print("bist_power: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
