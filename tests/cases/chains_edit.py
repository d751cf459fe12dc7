#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"(\d+) (\S+)( inverted)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["flops-swapped"])
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()
    lines = open(args.chains).read().splitlines()

    # Two flops two places apart in the middle of a chain trade places. The flush pattern gives them
    # opposite bits, and the chain's length and stream stay as they were.
    start = lines.index(next(line for line in lines if line.startswith("chain %d " % args.chain)))
    count = int(re.search(r"flops (\d+)", lines[start]).group(1))
    rows = {}
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("chain "):
            break
        found = FLOP.match(lines[index])
        if found:
            rows[int(found.group(1))] = index
    first, second = count // 2, count // 2 + 2
    names = {}
    for position in (first, second):
        found = FLOP.match(lines[rows[position]])
        names[position] = (found.group(2), found.group(3) or "")
    lines[rows[first]] = "%d %s%s" % (first, names[second][0], names[first][1])
    lines[rows[second]] = "%d %s%s" % (second, names[first][0], names[second][1])

    open(args.output, "w").write("\n".join(lines) + "\n")
    print("%s: chain %d flops %d and %d (%s, %s) in %s" % (args.edit, args.chain, first, second, names[first][0],
                                                         names[second][0], args.output))


if __name__ == "__main__":
    sys.exit(main())
