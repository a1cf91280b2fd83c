#!/usr/bin/env python3
"""Writes the [power] sources of the top's sign-off configuration: the bumps of both rails as feed points.

Bumps stand on a 50 um grid, VSS offset by 25 um from VDD in both directions, the first VSS bump 5 um from the
die's west edge and 12.5 um from its south edge, each over an M9 strap of its net that runs north to south.
Each bump's pad is taken to contact its strap along PAD um of the strap's length, and is given as POINTS feed
points spread evenly over that length on the strap's centre line. A single point per bump would put the whole
bump's current through one 1.6 um square of M9. Usage: bump_sources.py [--pad 16] [--points 5]; the output
replaces the sources lines of signoff/vmap_top.toml by hand.
"""
import argparse

DIE = (460.0, 326.0)
PITCH = 50.0
FIRST = {"VDD": (30.0, 37.5), "VSS": (5.0, 12.5)}


def columns(start, end):
    value = start
    while value < end:
        yield value
        value += PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pad", type=float, default=16.0, help="contact length of a pad along its strap, um")
    parser.add_argument("--points", type=int, default=5, help="feed points a bump")
    args = parser.parse_args()
    step = args.pad / (args.points - 1) if args.points > 1 else 0.0
    print("# written by scripts/bump_sources.py --pad %g --points %d" % (args.pad, args.points))
    for rail in ("VDD", "VSS"):
        x0, y0 = FIRST[rail]
        print("sources.%s = [" % rail)
        for y in columns(y0, DIE[1]):
            for x in columns(x0, DIE[0]):
                points = []
                for index in range(args.points):
                    offset = -args.pad / 2 + index * step if args.points > 1 else 0.0
                    points.append('["M9", %g, %g]' % (x, y + offset))
                print("    " + ", ".join(points) + ",")
        print("]")


if __name__ == "__main__":
    main()
