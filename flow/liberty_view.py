#!/usr/bin/env python3
"""Finishes a timing view: derated output arcs, measured check tables and no arcs for dropped exceptions."""
import argparse
import fnmatch
import re
import sys

def read_derates(path):
    derates = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["set_timing_derate"] and len(words) == 4:
            derates[words[1].lstrip("-"), words[2].lstrip("-")] = float(words[3])
    for edge in ("early", "late"):
        cell, net = derates.get((edge, "cell_delay")), derates.get((edge, "net_delay"))
        if cell is None or cell != net:
            sys.exit("FAIL  %s derates on cells and nets must be given and equal in %s" % (edge, path))
    return derates["early", "cell_delay"], derates["late", "cell_delay"]


def scale_values(lines, factor):
    scaled, inside = [], False
    for line in lines:
        inside = inside or "values(" in line
        if inside:
            line = re.sub(r'"([^"]*)"', lambda match: '"%s"' % ",".join(
                "%.5f" % (float(value) * factor) for value in match.group(1).split(",")), line)
            inside = ");" not in line
        scaled.append(line)
    return scaled


def read_checks(path):
    checks = {}
    for line in open(path):
        words = line.split()
        checks[tuple(words[:4])] = words[4:]
    return checks


def replace_constraints(group, rows, counts):
    out, block = [], None
    for line in group:
        stripped = line.strip()
        match = re.match(r"(rise|fall)_constraint\(", stripped)
        if match:
            block = match.group(1)
            out.append(line)
            first, second, table = rows[block][0], rows[block][1], rows[block][2:]
            if len(table) != len(first.split(",")) or any(len(row.split(",")) != len(second.split(",")) for row in table):
                sys.exit("FAIL  measured table does not fit its own indices")
            out.append(' index_1("%s");' % first)
            out.append(' index_2("%s");' % second)
            out.append(" values(" + ",\\\n ".join('"%s"' % row for row in table) + ");")
            continue
        if block is not None:
            if "values(" in stripped or stripped.startswith('"'):
                continue
            if stripped == "}":
                block = None
                counts["measured"] += 1
        out.append(line)
    return out


def finish_group(group, pin, drops, checks, early, late, counts):
    text = "\n".join(group)
    related = re.search(r'related_pin : "([^"]+)"', text)
    kind = re.search(r"timing_type : (\w+)", text)
    related = related.group(1) if related else ""
    for pattern, clocks in drops:
        if fnmatch.fnmatchcase(pin, pattern) and any(fnmatch.fnmatchcase(related, clock) for clock in clocks):
            counts["dropped"] += 1
            return []
    if kind and kind.group(1) in ("setup_rising", "hold_rising"):
        check = kind.group(1).split("_")[0]
        if (pin, related, check, "rise") in checks:
            return replace_constraints(group, {edge: checks[pin, related, check, edge] for edge in ("rise", "fall")},
                                       counts)
    if kind and kind.group(1) in ("rising_edge", "falling_edge"):
        factor = early if "sdf_cond" in text else late
        out, block = [], None
        for line in group:
            stripped = line.strip()
            if re.match(r"cell_(rise|fall)\(", stripped):
                block = []
            if block is not None:
                block.append(line)
                if stripped == "}":
                    out.extend(scale_values(block, factor))
                    block = None
                continue
            out.append(line)
        counts["derated"] += 1
        return out
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="view as the layout tool wrote it")
    parser.add_argument("--derates", required=True, help="SDC that sets the block's derates")
    parser.add_argument("--drop", action="append", default=[], metavar="PINS:CLOCKS",
                        help="leave out arcs of pins matching PINS related to any of the comma-separated CLOCKS")
    parser.add_argument("--checks", help="check tables measured again, one line for each pin, clock, check and edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late = read_derates(args.derates)
    checks = read_checks(args.checks) if args.checks else {}
    drops = []
    for rule in args.drop:
        pins, _, clocks = rule.partition(":")
        for pattern in pins.split(","):
            drops.append((pattern, clocks.split(",")))

    # The writer gives the output arcs without the derates that the block's own timing applies, early times
    # in the groups with an sdf_cond and late ones in the others. Both are scaled here, since every cell and
    # net on those paths carries the same derate. The check arcs already hold the derates.
    counts = {"dropped": 0, "derated": 0, "measured": 0}
    out, group, depth, pin = [], None, 0, None
    for line in open(args.raw).read().splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if match and group is None:
            pin = match.group(1)
        if group is None and stripped.startswith("timing()"):
            group, depth = [], 0
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.extend(finish_group(group, pin, drops, checks, early, late, counts))
                group = None
            continue
        out.append(line)
    if group is not None:
        sys.exit("FAIL  %s ends inside a timing group" % args.raw)
    if drops and not counts["dropped"]:
        sys.exit("FAIL  no arc matched %s" % " ".join(args.drop))
    if counts["measured"] != len(checks):
        sys.exit("FAIL  %d measured tables, %d put in" % (len(checks), counts["measured"]))
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print("liberty: %d output arcs derated by %g and %g, %d arcs left out, %d check tables measured again"
          % (counts["derated"], early, late, counts["dropped"], counts["measured"]))


if __name__ == "__main__":
    main()
