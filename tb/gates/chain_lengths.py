#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) .*\blength (\d+)\b(?:.*\bblock (\S+)/scan_in\[(\d+)\])?")


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = CHAIN.match(line)
            if match:
                number, length, block, block_chain = match.groups()
                chains[int(number)] = (int(length), block, None if block_chain is None else int(block_chain))
    if not chains:
        sys.exit("chain_lengths: no chain lines in %s" % path)
    return chains


def main():
    parser = argparse.ArgumentParser(description="simulator plusargs +lengthN=L from chain reports")
    parser.add_argument("report")
    parser.add_argument("--block", help="report of the block whose chains the top chains pass through")
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    chains = read_chains(args.report)
    block = read_chains(args.block) if args.block else {}
    if sorted(chains) != list(range(args.chains)):
        sys.exit("chain_lengths: %s lists chains %s, not 0 to %d" % (args.report, sorted(chains), args.chains - 1))

    words = []
    for number in range(args.chains):
        length, instance, block_chain = chains[number]
        if args.block:
            if block_chain is None:
                sys.exit("chain_lengths: chain %d enters no block" % number)
            length += block[block_chain][0]
        words.append("+length%d=%d" % (number, length))
    print(" ".join(words))


if __name__ == "__main__":
    main()
