#!/usr/bin/env python3
"""Holds the port arcs that the top reads from the views to the block's own timing of the same ports."""
import argparse
import sys

KINDS = ["setup", "hold", "output_max", "output_min"]


def read_arcs(path):
    arcs, bounds = {}, set()
    for line in open(path):
        words = line.split()
        if len(words) >= 5:
            arcs[tuple(words[:4])] = float(words[4])
            if words[5:] == ["path_delay"]:
                bounds.add(tuple(words[:4]))
    return arcs, bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="MODE:CORNER:DIR")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--floor-ps", type=float, default=1.0)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # An arc differs when view and block are apart by more than either limit, or when one side has an arc
    # that the other lacks. Two per cent of a margin near zero is less than the two timers agree to, so the
    # relative limit never goes below the floor. An input whose only bound is the block's own maximum delay,
    # which leaves the clock latency out, has no port arc to compare, and the view must give it none.
    rows, faults = [], []
    with open(args.table, "w") as table:
        table.write("mode\tcorner\tkind\tport\tclock\tedge\tblock_ns\tview_ns\tdifference_ps\tverdict\n")
        for run in args.run:
            mode, corner, folder = run.split(":", 2)
            try:
                block, bounds = read_arcs("%s/block_arcs.txt" % folder)
                view, _ = read_arcs("%s/top_arcs.txt" % folder)
            except OSError as error:
                print("FAIL  %s %s: %s" % (mode, corner, error))
                faults.append((mode, corner, "missing", str(error)))
                continue
            if not block or not view:
                print("FAIL  %s %s: no arcs read (block %d, view %d)" % (mode, corner, len(block), len(view)))
                faults.append((mode, corner, "missing", "no arcs"))
                continue
            summary = {kind: [0, 0.0, None, 0] for kind in KINDS}
            for key in sorted(set(block) | set(view)):
                kind = key[0]
                ours, theirs = block.get(key), view.get(key)
                if key in bounds and theirs is None:
                    table.write("%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t\t\tblock bound only\n" % (mode, corner, *key, ours))
                    continue
                if ours is None or theirs is None:
                    verdict = "only in block" if theirs is None else "only in view"
                    difference = None
                else:
                    difference = (theirs - ours) * 1000.0
                    limit = min(args.limit_ps, max(abs(ours) * args.limit_pct * 10.0, args.floor_ps))
                    verdict = "over" if abs(difference) > limit else "ok"
                entry = summary[kind]
                entry[0] += 1
                if difference is not None and abs(difference) >= abs(entry[1]):
                    entry[1], entry[2] = difference, key
                if verdict != "ok":
                    entry[3] += 1
                    faults.append((mode, corner, verdict, " ".join(key)))
                table.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                    mode, corner, *key, "" if ours is None else "%.4f" % ours,
                    "" if theirs is None else "%.4f" % theirs,
                    "" if difference is None else "%.1f" % difference, verdict))
            for kind in KINDS:
                count, worst, where, bad = summary[kind]
                rows.append((mode, corner, kind, count, worst, where, bad))
                print("%-8s %-5s %-10s %4d arcs  largest %+7.1f ps%s  %d over the limit" % (
                    mode, corner, kind, count, worst, "" if where is None else " (%s %s %s)" % where[1:],
                    bad))

    for mode, corner, verdict, what in faults[:20]:
        print("FAIL  %s %s %s: %s" % (mode, corner, verdict, what))
    if len(faults) > 20:
        print("FAIL  and %d more, in %s" % (len(faults) - 20, args.table))
    if faults:
        print("views-readback: FAIL, %d arcs differ by more than %g ps or %g%% or stand on one side only"
              % (len(faults), args.limit_ps, args.limit_pct))
        sys.exit(1)
    print("views-readback: PASS, every arc within %g ps or %g%% in %d mode and corner runs"
          % (args.limit_ps, args.limit_pct, len(args.run)))


if __name__ == "__main__":
    main()
