#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    for statement in re.finditer(r"\bsg13g2_inv_1\s+(\S+)\s*\(([^;]*)\);", text):
        driven = re.search(r"\.Y\(\s*((\w+)(?:\[\d+\])?)", statement.group(2))
        if driven and driven.group(2) in ports:
            break
    else:
        print("no inverter drives an output port")
        return 1

    # The inverter becomes a buffer, so the port shows the complement in every state.
    changed = statement.group(0).replace("sg13g2_inv_1", "sg13g2_buf_1", 1).replace(".Y(", ".X(", 1)
    text = text[:statement.start()] + changed + text[statement.end():]
    open(args.output, "w").write(text)
    print("inverter %s that drives %s turned into a buffer in %s" % (statement.group(1), driven.group(1), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
