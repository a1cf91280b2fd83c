#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) in (\S+) out (\S+) length (\d+)\b(?:.*\bblock (\S+)/scan_in\[(\d+)\])?")
BEGIN = ".. chain tables, generated"
END = ".. end of the chain tables"


def fail(text):
    sys.exit("chain_table: " + text)


def unescape(name):
    return name.replace("\\", "")


def read_report(path):
    chains = {}
    orders = {}
    current = None
    with open(path) as report:
        for line in report:
            match = CHAIN.match(line)
            if match:
                number, scan_in, scan_out, length, block, block_chain = match.groups()
                chains[int(number)] = {"in": scan_in, "out": scan_out, "length": int(length), "block": block,
                                       "block_chain": None if block_chain is None else int(block_chain)}
                continue
            match = re.match(r"^order (\d+)$", line.strip())
            if match:
                current = orders.setdefault(int(match.group(1)), [])
                continue
            fields = line.split()
            if current is not None and len(fields) >= 4 and line.startswith("  "):
                current.append({"name": unescape(fields[0]), "kind": fields[1],
                                "clock": fields[4] if len(fields) > 4 else None})
    if not chains:
        fail("no chain lines in %s" % path)
    if sorted(chains) != sorted(orders) or sorted(chains) != list(range(len(chains))):
        fail("%s lists chains %s but orders %s" % (path, sorted(chains), sorted(orders)))
    return chains, orders


def read_latches(path):
    latches = {}
    scale = None
    with open(path) as layout:
        for line in layout:
            if scale is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            match = re.match(r"^\s*- (scan_lockup_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                latches[name] = (master, int(x) / scale, int(y) / scale)
    if scale is None:
        fail("%s has no UNITS line" % path)
    return latches


# each latch with the clocks on either side of it, and what follows it
def latch_roles(number, order, latches, level):
    roles = []
    flops = [item for item in order if item["kind"] == "flop"]
    if not flops:
        fail("%s chain %d has no flops" % (level, number))
    for index, item in enumerate(order):
        if item["kind"] != "latch":
            continue
        if item["name"] not in latches:
            fail("%s chain %d: lockup latch %s is not in the final DEF" % (level, number, item["name"]))
        following = next((later for later in order[index + 1:] if later["kind"] != "latch"), None)
        if following is None or following["kind"] in ("port", "block"):
            role = "exit"
        else:
            role = "domain"
        previous = next((earlier for earlier in reversed(order[:index]) if earlier["kind"] == "flop"), None)
        roles.append((item, role, previous["clock"] if previous else None,
                      following["clock"] if following and following["kind"] == "flop" else None,
                      following["name"] if following and following["kind"] == "block" else None))
    for earlier, later in zip(order, order[1:]):
        if earlier["kind"] == "flop" and later["kind"] == "flop" and earlier["clock"] != later["clock"]:
            fail("%s chain %d changes from %s to %s at %s without a lockup latch"
                 % (level, number, earlier["clock"], later["clock"], later["name"]))
    if order[-1]["kind"] != "port" or all(role != "exit" for _, role, *_ in roles):
        fail("%s chain %d does not leave through a lockup latch" % (level, number))
    return roles


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def literal(name):
    return "``%s``" % name


def main():
    parser = argparse.ArgumentParser(description="chain tables of the test note from the chain reports and DEFs")
    parser.add_argument("--slice", nargs=2, metavar=("REPORT", "DEF"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("REPORT", "DEF"))
    parser.add_argument("--update", help="document whose generated section is replaced")
    args = parser.parse_args()

    slice_chains, slice_orders = read_report(args.slice[0])
    slice_latches = read_latches(args.slice[1])
    out = []
    latch_rows = []

    slice_rows = []
    for number in sorted(slice_chains):
        chain = slice_chains[number]
        roles = latch_roles(number, slice_orders[number], slice_latches, "slice")
        exits = [item["name"] for item, role, *_ in roles if role == "exit"]
        slice_rows.append((number, literal(chain["in"]), literal(chain["out"]), chain["length"], literal(exits[-1])))
        for item, role, before, after, block in roles:
            master, x, y = slice_latches[item["name"]]
            where = "slice chain %d to %s" % (number, literal(chain["out"])) if role == "exit" \
                else "%s to %s" % (before, after)
            latch_rows.append(("slice", literal(item["name"]), master, "%.1f, %.1f" % (x, y), item["clock"], where))

    if args.top:
        top_chains, top_orders = read_report(args.top[0])
        top_latches = read_latches(args.top[1])
        top_rows = []
        top_latch_rows = []
        for number in sorted(top_chains):
            chain = top_chains[number]
            if chain["block"] is None or chain["block_chain"] not in slice_chains:
                fail("top chain %d enters no slice chain of the slice report" % number)
            roles = latch_roles(number, top_orders[number], top_latches, "top")
            slice_length = slice_chains[chain["block_chain"]]["length"]
            changes = sum(1 for _, role, *_ in roles if role == "domain")
            top_rows.append((number, literal(chain["in"]), literal(chain["out"]), chain["length"],
                             "%s chain %d" % (literal(chain["block"]), chain["block_chain"]), slice_length,
                             chain["length"] + slice_length, changes))
            for item, role, before, after, block in roles:
                master, x, y = top_latches[item["name"]]
                where = "top segment to %s" % literal(block) if role == "exit" else "%s to %s" % (before, after)
                top_latch_rows.append(("top", literal(item["name"]), master, "%.1f, %.1f" % (x, y), item["clock"], where))
        lengths = [row[6] for row in top_rows]
        out.append("Each top chain and the slice chain that it enters. Its shift cycles are the flops of both.")
        out.append("")
        out += table(("Chain", "Scan in", "Scan out", "Top flops", "Slice chain", "Slice flops", "Shift cycles",
                      "Clock changes"), top_rows)
        out.append("")
        out.append("The top chains take %d to %d shift cycles, %.1f%% apart." % (
            min(lengths), max(lengths), 100.0 * (max(lengths) - min(lengths)) / min(lengths)))
        out.append("")
        latch_rows = top_latch_rows + latch_rows

    out.append("The slice chains, the same in every slice copy, at the pins of ``vmap_slice``.")
    out.append("")
    out += table(("Chain", "Scan in", "Scan out", "Flops", "Exit latch"), slice_rows)
    out.append("")
    out.append("The lockup latches, at their cells' origins in the final DEF of their level (um).")
    out.append("")
    out += table(("Level", "Latch", "Cell", "Position", "Clock", "Between"), latch_rows)

    text = "\n".join(out) + "\n"
    if not args.update:
        sys.stdout.write(text)
        return
    with open(args.update) as document:
        content = document.read()
    start = content.find(BEGIN)
    stop = content.find(END)
    if start < 0 or stop < start:
        fail("%s has no section between '%s' and '%s'" % (args.update, BEGIN, END))
    start = content.index("\n", start) + 1
    with open(args.update, "w") as document:
        document.write(content[:start] + "\n" + text + "\n" + content[stop:])


if __name__ == "__main__":
    main()
