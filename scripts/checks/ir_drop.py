#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


def load_toml(path):
    if not os.path.exists(path):
        raise ValueError("no configuration %s" % path)
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def slice_figures(report_path):
    """Power and drop of the slice's own sign-off run."""
    if not os.path.exists(report_path):
        raise ValueError("no sign-off report of the slice %s" % report_path)
    with open(report_path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as problem:
            raise ValueError("%s: %s" % (report_path, problem))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise ValueError("%s has no figure power_mw" % report_path)
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError("%s gives no drop of %s" % (report_path, ", ".join(missing)))
    return float(power), drops, report_path


def setup(args):
    power = load_toml(args.toml).get("power", {}).get("sources", {})
    os.makedirs(args.out, exist_ok=True)
    for rail in RAILS:
        points = power.get(rail)
        if not points:
            raise ValueError("%s lists no %s bumps under [power] sources" % (args.toml, rail))
        volts = args.supply if rail == "VDD" else 0.0
        with open(os.path.join(args.out, rail + ".vsrc"), "w") as stream:
            for point in points:
                _, x, y = point
                stream.write("%.4f, %.4f, %.4f, %.4f\n" % (x, y, args.bump, volts))
    milliwatts, drops, origin = slice_figures(args.slice_report)
    with open(os.path.join(args.out, "slice.txt"), "w") as stream:
        stream.write("partition_mw %.3f\n" % milliwatts)
        for rail in RAILS:
            stream.write("slice_drop_pct %s %.4f\n" % (rail, drops[rail]))
        stream.write("origin %s\n" % origin)
    print("bumps from %s: %s; slice %.3f mW, own drop %s from %s" % (
        args.toml, ", ".join("%d %s" % (len(power[rail]), rail) for rail in RAILS), milliwatts,
        " / ".join("%.2f%%" % drops[rail] for rail in RAILS), origin))
    return 0


def read_facts(path):
    if not os.path.exists(path):
        raise ValueError("no drop result %s" % path)
    facts = {"partition": {}, "rails": {rail: {} for rail in RAILS}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "partition" and len(words) == 6:
                    facts["partition"][words[1]] = tuple(float(word) for word in words[2:])
                elif words[0] in RAILS and len(words) == 3:
                    facts["rails"][words[0]][words[1]] = float(words[2])
                elif words[0] == "activity":
                    facts["activity"] = " ".join(words[1:])
                elif words[0] == "parasitics" and len(words) == 2:
                    facts["parasitics"] = words[1]
                elif len(words) == 2:
                    facts[words[0]] = float(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError("%s line %d: %s" % (path, number, line.strip()))
    if facts.get("complete") != 1.0:
        raise ValueError("%s: the drop session did not finish" % path)
    for rail in RAILS:
        if "worst_drop_v" not in facts["rails"][rail]:
            raise ValueError("%s has no worst drop of %s" % (path, rail))
    if not facts["partition"]:
        raise ValueError("%s names no slice instance" % path)
    return facts


def worst_pins(path, rail, partitions):
    """The pin of the worst drop, and the worst among the slices' supply pins."""
    if not os.path.exists(path):
        raise ValueError("no voltage file %s" % path)
    worst = None
    worst_slice = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError("%s: unreadable row %s" % (path, row))
            level = -volts if rail == "VDD" else volts
            entry = (level, row["Instance"], place, volts)
            if worst is None or level > worst[0]:
                worst = entry
            if row["Instance"] in partitions and (worst_slice is None or level > worst_slice[0]):
                worst_slice = entry
    if worst is None:
        raise ValueError("%s holds no pin voltages" % path)
    if worst_slice is None:
        raise ValueError("%s holds no voltage of a slice's supply pin" % path)
    return worst, worst_slice


def pin_share(path, partitions):
    """Share of current times length that runs in M6 inside the slice outlines."""
    if not os.path.exists(path):
        raise ValueError("no current file %s" % path)
    total = 0.0
    on_pins = 0.0
    with open(path) as stream:
        for row in csv.reader(stream):
            if not row or row[0].startswith("Node0"):
                continue
            try:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except (IndexError, ValueError):
                raise ValueError("%s: unreadable row %s" % (path, ",".join(row)))
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            total += amps * length
            if row[0] == "M6" and row[3] == "M6" and any(
                    box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                    for box in partitions.values() for point in (first, second)):
                on_pins += amps * length
    return 100.0 * on_pins / total if total else 0.0


def read_peaks(paths):
    """Largest tile power, slice copy power and power of the top's own cells over the measured runs."""
    tile = 0.0
    copy = 0.0
    own = 0.0
    for path in paths:
        if not os.path.exists(path):
            raise ValueError("no power result %s" % path)
        values = {}
        copies = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] in ("power_mw", "complete"):
                    values[words[0]] = float(words[1])
                elif len(words) == 3 and words[0] == "partition_mw":
                    copies.append(float(words[2]))
        if values.get("complete") != 1.0 or "power_mw" not in values or not copies:
            raise ValueError("%s: the power session did not finish" % path)
        rest = values["power_mw"] - sum(copies)
        print("peak candidate %s: tile %.1f mW, largest slice copy %.1f mW, top's own cells %.1f mW" % (
            path, values["power_mw"], max(copies), rest))
        tile = max(tile, values["power_mw"])
        copy = max(copy, max(copies))
        own = max(own, rest)
    return tile, copy, own


def judge(args):
    failures = []
    try:
        facts = read_facts(os.path.join(args.result, "ir_drop.txt"))
        slice_facts = {}
        with open(os.path.join(args.result, "slice.txt")) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "slice_drop_pct":
                    slice_facts[words[1]] = float(words[2])
        limits = load_toml(args.limits).get("limits", {})
        if "ir_drop_pct" not in limits:
            raise ValueError("%s has no ir_drop_pct" % args.limits)
        top_limit = float(limits["ir_drop_pct"])
        supply = facts["rails"]["VDD"].get("supply_v")
        if not supply:
            raise ValueError("no supply voltage in the result")
        if facts.get("parasitics") != "extracted":
            failures.append("the cells were powered without extracted parasitics")
        pins = facts.get("annotated_pins", 0.0) + facts.get("unannotated_pins", 0.0)
        if not facts.get("activity", "").startswith("uniform"):
            share = 100.0 * facts.get("annotated_pins", 0.0) / pins if pins else 0.0
            if share < args.annotated:
                failures.append("activity on %.1f%% of pins, at least %.0f%%" % (share, args.annotated))

        # Drop is linear in the currents, so the peak figure scales the drop of the workload.
        # Each of the tile, a slice copy and the top's own cells may peak in another run, so the largest of
        # their ratios scales the top.
        partitions = facts["partition"]
        tile_mw = facts["power_mw"]
        slice_mw = facts["partition_mw"]
        own_mw = tile_mw - slice_mw * len(partitions)
        peak_tile, peak_slice, peak_own = read_peaks(args.peak) if args.peak else (0.0, 0.0, 0.0)
        ratio = max(1.0, peak_tile / tile_mw, peak_slice / slice_mw, peak_own / own_mw)
        scale = args.margin * ratio
        print("workload: tile %.1f mW, each slice %.1f mW, top's own cells %.1f mW, activity %s" % (
            tile_mw, slice_mw, own_mw, facts.get("activity")))
        print("peak: %.3f times the workload, checked at %.3f times" % (ratio, scale))
        for rail in RAILS:
            # The report rounds the worst drop to three digits, so the worst pin of the voltage file is read too.
            worst, worst_slice = worst_pins(os.path.join(args.result, rail + ".voltage.csv"), rail, partitions)
            level = supply if rail == "VDD" else 0.0
            worst_v = max(facts["rails"][rail]["worst_drop_v"], abs(level - worst[3]))
            drop_pct = max(100.0 * worst_v / supply, facts["rails"][rail].get("drop_pct", 0.0))
            slice_pin_pct = 100.0 * abs(level - worst_slice[3]) / supply
            share = pin_share(os.path.join(args.result, rail + ".current.csv"), partitions) if args.pin_share else None
            print("%s: top %.3f%% (%.1f mV) at %s (%.3f, %.3f); at the slice pins %.3f%% (%s)%s" % (
                rail, drop_pct, 1000.0 * worst_v, worst[1], worst[2][0], worst[2][1],
                slice_pin_pct, worst_slice[1],
                "" if share is None else "; %.1f%% of current times length on the slices' M6" % share))
            if drop_pct > top_limit:
                failures.append("%s drop %.2f%% is over %.1f%% for the top (at %s)" % (rail, drop_pct, top_limit, worst[1]))
            if rail not in slice_facts:
                raise ValueError("no slice drop of %s" % rail)
            own = slice_facts[rail] * args.margin * max(1.0, peak_slice / slice_mw)
            tile = drop_pct * scale + own
            print("%s: tile at %.2f times peak %.3f%% (top %.3f%% + slice %.3f%%), at most %.1f%%" % (
                rail, args.margin, tile, drop_pct * scale, own, args.tile_limit))
            if tile > args.tile_limit:
                failures.append("%s tile drop %.2f%% at %.2f times peak is over %.1f%%" % (
                    rail, tile, args.margin, args.tile_limit))
    except (KeyError, OSError, ValueError) as problem:
        failures.append(str(problem))
    for failure in failures:
        print("FAIL  " + failure)
    print("ir_drop: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top with the slices drawn over their pins.")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("setup", help="bump files and the slice's power for the drop session")
    prepare.add_argument("--toml", required=True, help="sign-off configuration with the [power] sources")
    prepare.add_argument("--supply", type=float, required=True, help="VDD in volts")
    prepare.add_argument("--bump", type=float, required=True, help="side of a bump's landing, um")
    prepare.add_argument("--slice-report", required=True)
    prepare.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="compare the drop with the limits")
    check.add_argument("result", help="folder of the drop session")
    check.add_argument("--limits", required=True, help="locked limits of the top")
    check.add_argument("--tile-limit", type=float, required=True, help="drop of the tile, percent")
    check.add_argument("--margin", type=float, required=True, help="times peak power for the tile figure")
    check.add_argument("--peak", nargs="*", default=[], help="power results of the runs that may set the peak")
    check.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity, percent")
    check.add_argument("--pin-share", action="store_true", help="also report the current on the slices' M6")
    args = parser.parse_args()
    try:
        return setup(args) if args.command == "setup" else judge(args)
    except (OSError, ValueError) as problem:
        print("FAIL  " + str(problem))
        print("ir_drop: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
