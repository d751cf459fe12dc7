#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Adds a delay to every clock-to-output table of one pin.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    out, pin, table, edited = [], None, False, 0
    for line in open(args.source).read().splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if match:
            pin = match.group(1)
        if pin == args.pin and re.match(r"cell_(rise|fall)\(", stripped):
            table = True
            edited += 1
        if table:
            line = re.sub(r'"([^"]*)"', lambda found: '"%s"' % ",".join(
                "%.5f" % (float(value) + args.add_ns) for value in found.group(1).split(",")), line)
            if stripped == "}":
                table = False
        out.append(line)
    if not edited:
        raise SystemExit("no clock-to-output table on %s" % args.pin)
    with open(args.target, "w") as file:
        file.write("\n".join(out) + "\n")
    print("%s: %d tables of %s moved by %+g ns" % (args.target, edited, args.pin, args.add_ns))


if __name__ == "__main__":
    main()
