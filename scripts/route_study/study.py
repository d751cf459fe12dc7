#!/usr/bin/env python3
"""Figures of the spine-cut study (record 033), from a stage written by scripts/route_study/export.tcl.

    study.py regions EXPORT congestion.rpt   overflow (GRT-9010 tracks) summed by region of the floorplan
    study.py cuts EXPORT GUIDES              nets that cross vertical cuts of the top band, by height
    study.py lines EXPORT GUIDES             vertical wires across the middle line of each spine, by column and layer
    study.py nets EXPORT                     nets whose pins lie on both sides of each spine's middle line
    study.py bands EXPORT                    greedy moves of band cells between bands that cut nets across a spine

The floorplan's bands, columns and spines are read from the bank macros in EXPORT, so each variant is measured
on its own outline. Guides are the global router's, one box a gcell or a run of gcells on one layer; a box that
spans a line or cut counts as one crossing of its net on that layer.
"""
import collections
import heapq
import re
import sys

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
VERTICAL = {"Metal2", "Metal4"}
BANK = re.compile(r"^u_bank(\d)/(u_data_lo|u_check|u_data_hi)/")


class Floorplan:
    def __init__(self, path):
        self.cells, self.pins, self.nets, self.macros = {}, {}, [], {}
        core = [None, None, None, None]
        for line in open(path):
            words = line.split()
            if words[0] == "I":
                name, master, area = words[1], words[2], float(words[3])
                box = tuple(float(value) for value in words[4:8])
                if words[9] == "1":
                    self.macros[name.replace("\\", "")] = box
                else:
                    self.cells[name] = (master, area, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, words[8])
            elif words[0] == "P":
                self.pins["PIN:" + words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "N":
                self.nets.append((words[1], words[2:]))
        rows = collections.defaultdict(list)
        for name, box in self.macros.items():
            found = BANK.match(name)
            if found:
                rows[int(found.group(1))].append(box)
        if sorted(rows) != [0, 1, 2, 3]:
            sys.exit("study.py: %s does not hold the four bank rows" % path)
        self.west = min(box[0] for boxes in rows.values() for box in boxes)
        self.east = max(box[2] for boxes in rows.values() for box in boxes)
        bottom = {bank: min(box[1] for box in boxes) for bank, boxes in rows.items()}
        top = {bank: max(box[3] for box in boxes) for bank, boxes in rows.items()}
        self.upper_spine = (bottom[1], top[0])
        self.lower_spine = (bottom[3], top[2])
        self.lines = {"upper": (top[1] + bottom[0]) / 2, "lower": (top[3] + bottom[2]) / 2}
        self.core = (30.24, 30.24, 2537.28, 1916.46)

    def region(self, x, y):
        """Band, column, spine or die margin of a point."""
        core = self.core
        if x < core[0] or x > core[2] or y < core[1] or y > core[3]:
            return "margin"
        if self.west <= x <= self.east:
            if y >= self.upper_spine[1]:
                return "top band"
            if y >= self.upper_spine[0]:
                return "upper spine"
            if y >= self.lower_spine[1]:
                return "middle band"
            if y >= self.lower_spine[0]:
                return "lower spine"
            return "bottom band"
        return "west column" if x < self.west else "east column"

    def band(self, x, y):
        """0 bottom, 1 middle, 2 top band; None elsewhere."""
        return {"bottom band": 0, "middle band": 1, "top band": 2}.get(self.region(x, y))


def guides(path):
    """Yields (net, x0, y0, x1, y1, layer) for each guide box."""
    net = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "(" or words[0] == ")":
            continue
        if len(words) == 1:
            net = words[0]
            continue
        x0, y0, x1, y1 = (int(value) / 1000 for value in words[:4])
        yield net, x0, y0, x1, y1, words[4]


def regions(plan, report):
    text = open(report).read()
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(-?\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text, re.S)
    if not entries:
        sys.exit("study.py: no congestion entries read from %s" % report)
    total = collections.Counter()
    for kind, amount, x0, y0, x1, y1 in entries:
        where = plan.region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        total[(where, kind)] += int(amount)
    print("overflow by region, tracks over the adjusted capacity (horizontal, vertical)")
    names = sorted({where for where, kind in total}, key=lambda name: -(total[(name, "Horizontal")]
                                                                       + total[(name, "Vertical")]))
    for name in names:
        print("  %-12s %6d  %6d  %6d" % (name, total[(name, "Horizontal")] + total[(name, "Vertical")],
                                         total[(name, "Horizontal")], total[(name, "Vertical")]))
    print("  %-12s %6d" % ("all", sum(total.values())))


def cuts(plan, guide_path):
    low = plan.upper_spine[1]
    xs = [x for x in range(int(plan.west) + 20, int(plan.east), 100)] + [int(plan.east) - 10]
    count = collections.defaultdict(set)
    for net, x0, y0, x1, y1, layer in guides(guide_path):
        if layer in HORIZONTAL and y1 > low and x1 - x0 > 7.3:
            for x in xs:
                if x0 < x < x1:
                    count[x].add(net)
    print("nets crossing vertical cuts of the top band (y above %.2f um, die margin included)" % low)
    for x in xs:
        print("  x = %4d um  %4d" % (x, len(count[x])))


def lines(plan, guide_path):
    use = collections.Counter()
    for net, x0, y0, x1, y1, layer in guides(guide_path):
        if layer not in VERTICAL or y1 - y0 <= 7.3:
            continue
        for name, y in plan.lines.items():
            if y0 < y < y1:
                centre = (x0 + x1) / 2
                part = "west column" if centre < plan.west else "east column" if centre > plan.east else "spine"
                use[(name, part, layer)] += 1
    for name, y in plan.lines.items():
        print("%s spine's middle line, y = %.2f um: vertical guide boxes that cross it" % (name, y))
        for part in ("west column", "spine", "east column"):
            print("  %-12s Metal2 %5d  Metal4 %5d" % (part, use[(name, part, "Metal2")], use[(name, part, "Metal4")]))


def nets(plan):
    points = dict(plan.pins)
    for name, (master, area, x, y, status) in plan.cells.items():
        points[name] = (x, y)
    for name, box in plan.macros.items():
        points[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    short = {"top band": "T", "middle band": "M", "bottom band": "B", "west column": "W", "east column": "E",
             "upper spine": "S", "lower spine": "S", "margin": "P"}
    for line_name, y_line in plan.lines.items():
        kinds = collections.Counter()
        for net, members in plan.nets:
            found = [points[member.replace("\\", "")] if member.replace("\\", "") in points else points.get(member)
                     for member in members]
            found = [point for point in found if point]
            if len(found) < 2 or not min(p[1] for p in found) < y_line < max(p[1] for p in found):
                continue
            above = "".join(sorted({short[plan.region(*p)] for p in found if p[1] > y_line}))
            below = "".join(sorted({short[plan.region(*p)] for p in found if p[1] <= y_line}))
            kinds[(above, below)] += 1
        print("%s spine's middle line: %d nets have pins on both sides (above, below; T M B bands, W E columns)"
              % (line_name, sum(kinds.values())))
        for (above, below), number in kinds.most_common(8):
            print("  %5d  %-3s %-3s" % (number, above, below))


def bands(plan, slack=0.015, max_degree=40):
    """Moves band cells to the next band while that cuts nets joining two bands, within slack of each band's area."""
    where, area, fixed = {}, {}, {}
    for name, (master, size, x, y, status) in plan.cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        band = plan.band(x, y)
        if band is None or status in ("FIRM", "FIXED", "LOCKED"):
            fixed[name] = band
        else:
            where[name], area[name] = band, size
    for name in plan.macros:
        found = BANK.match(name)
        bank = int(found.group(1)) if found else None
        fixed[name] = {0: 2, 1: 1, 2: 1, 3: 0}.get(bank, 2 if "_map/" in name else 0 if "u_bufmgr/" in name else None)
    for name, (x, y) in plan.pins.items():
        fixed[name] = plan.band(x, y - 40 if y > plan.core[3] else y + 40 if y < plan.core[1] else y)
    net_members, cell_nets, counts = [], collections.defaultdict(list), []
    for net, members in plan.nets:
        if not 2 <= len(members) <= max_degree:
            continue
        count = [0, 0, 0]
        for member in members:
            band = where.get(member, fixed.get(member.replace("\\", ""), fixed.get(member)))
            if band is not None:
                count[band] += 1
            if member in where:
                cell_nets[member].append(len(counts))
        counts.append(count)
        net_members.append(members)

    def cost(count):
        present = [band for band in range(3) if count[band]]
        return max(present) - min(present) if present else 0

    def gain(cell, to):
        total = 0
        for index in cell_nets[cell]:
            count = counts[index]
            after = list(count)
            after[where[cell]] -= 1
            after[to] += 1
            total += cost(count) - cost(after)
        return total

    band_area = [0.0, 0.0, 0.0]
    for cell, band in where.items():
        band_area[band] += area[cell]
    start = list(band_area)
    print("band cells %d, nets of 2 to %d pins %d, nets joining two bands %d (spine crossings %d)"
          % (len(where), max_degree, len(counts), sum(1 for c in counts if cost(c)), sum(cost(c) for c in counts)))
    moved = set()
    for sweep in range(10):
        heap = [(-gain(cell, to), cell, to) for cell, band in where.items() for to in (band - 1, band + 1)
                if 0 <= to <= 2]
        heap = [item for item in heap if item[0] < 0]
        heapq.heapify(heap)
        moves = 0
        while heap:
            negative, cell, to = heapq.heappop(heap)
            frm = where[cell]
            if abs(to - frm) != 1:
                continue
            now = gain(cell, to)
            if now <= 0:
                continue
            if now < -negative:
                heapq.heappush(heap, (-now, cell, to))
                continue
            if band_area[to] + area[cell] > start[to] * (1 + slack) or \
                    band_area[frm] - area[cell] < start[frm] * (1 - slack):
                continue
            for index in cell_nets[cell]:
                counts[index][frm] -= 1
                counts[index][to] += 1
            where[cell] = to
            band_area[frm] -= area[cell]
            band_area[to] += area[cell]
            moves += 1
            moved.add(cell)
        print("sweep %d: %d moves, nets joining two bands %d (spine crossings %d)"
              % (sweep, moves, sum(1 for c in counts if cost(c)), sum(cost(c) for c in counts)))
        if not moves:
            break
    print("cells moved: %d" % len(moved))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    plan = Floorplan(sys.argv[2])
    command = sys.argv[1]
    if command == "regions" and len(sys.argv) == 4:
        regions(plan, sys.argv[3])
    elif command == "cuts" and len(sys.argv) == 4:
        cuts(plan, sys.argv[3])
    elif command == "lines" and len(sys.argv) == 4:
        lines(plan, sys.argv[3])
    elif command == "nets":
        nets(plan)
    elif command == "bands":
        bands(plan)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
