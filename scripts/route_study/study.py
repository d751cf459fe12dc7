#!/usr/bin/env python3
"""Figures of the spine-cut study (record 033), from a stage written by scripts/route_study/export.tcl.

    study.py regions EXPORT congestion.rpt   overflow (GRT-9010 tracks) summed by region of the floorplan
    study.py cuts EXPORT GUIDES              nets that cross vertical cuts of the top band, by height
    study.py lines EXPORT GUIDES             vertical wires across the middle line of each spine, by column and layer
    study.py nets EXPORT                     nets whose pins lie on both sides of each spine's middle line
    study.py bands EXPORT                    greedy moves of band cells between bands that cut nets across a spine
    study.py refine EXPORT OUT               FM passes over the band cells, written as cell and band in OUT
    study.py hypergraph EXPORT DIR           the band cells' hypergraph (DIR/band.hgr, .fixed, .vertices)
    study.py labels EXPORT DIR PART          nets joining two bands under each labelling of a free partition PART
    study.py assign EXPORT DIR PART OUT      a three-way partition PART of that hypergraph, as cell and band in OUT

The floorplan's bands, columns and spines are read from the bank macros in EXPORT, so each variant is measured
on its own outline. Guides are the global router's, one box a gcell or a run of gcells on one layer; a box that
spans a line or cut counts as one crossing of its net on that layer.
"""
import collections
import heapq
import itertools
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


def band_graph(plan, max_degree=40):
    """Band cells and fixed band terminals, and the nets among them with column members left out."""
    where, area, fixed = {}, {}, {}
    for name, (master, size, x, y, status) in plan.cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        band = plan.band(x, y)
        if band is None:
            continue
        if status in ("FIRM", "FIXED", "LOCKED"):
            fixed[name] = band
        else:
            where[name], area[name] = band, size
    for name in plan.macros:
        found = BANK.match(name)
        bank = int(found.group(1)) if found else None
        fixed[name] = {0: 2, 1: 1, 2: 1, 3: 0}.get(bank, 2 if "_map/" in name else 0 if "u_bufmgr/" in name else None)
    for name, (x, y) in plan.pins.items():
        fixed[name] = plan.band(x, y - 40 if y > plan.core[3] else y + 40 if y < plan.core[1] else y)
    edges = []
    for net, members in plan.nets:
        if not 2 <= len(members) <= max_degree:
            continue
        kept = []
        for member in members:
            key = member if member in where else member.replace("\\", "")
            if key in where or fixed.get(key) is not None:
                kept.append(key)
        kept = sorted(set(kept))
        if len(kept) >= 2 and any(member in where for member in kept):
            edges.append((net, kept))
    return where, area, fixed, edges


def joining(edges, band_of):
    """Nets joining two bands, and spine crossings summed over nets."""
    nets = crossings = 0
    for net, members in edges:
        present = {band_of(member) for member in members}
        if len(present) > 1:
            nets += 1
            crossings += max(present) - min(present)
    return nets, crossings


def hypergraph(plan, folder):
    """Writes the band cells' hypergraph in hMETIS form, with its fixed terminals, for a three-way partitioner."""
    where, area, fixed, edges = band_graph(plan)
    vertices = sorted(where) + sorted({member for net, members in edges for member in members if member not in where})
    index = {name: number for number, name in enumerate(vertices)}
    with open(folder + "/band.hgr", "w") as out:
        out.write("%d %d 10\n" % (len(edges), len(vertices)))
        for net, members in edges:
            out.write(" ".join(str(index[member] + 1) for member in members) + "\n")
        for name in vertices:
            out.write("%d\n" % (max(1, round(area[name] * 100)) if name in where else 1))
    with open(folder + "/band.fixed", "w") as out:
        for name in vertices:
            out.write("%d\n" % (fixed[name] if name not in where else -1))
    with open(folder + "/band.vertices", "w") as out:
        out.write("\n".join(vertices) + "\n")
    band_area = [0.0, 0.0, 0.0]
    for name, band in where.items():
        band_area[band] += area[name]
    total = sum(band_area)
    nets, crossings = joining(edges, lambda member: where.get(member, fixed.get(member)))
    print("band cells %d, terminals %d, nets %d, joining two bands %d (spine crossings %d)"
          % (len(where), len(vertices) - len(where), len(edges), nets, crossings))
    print("band area um2 (bottom, middle, top): %s; base balance %s"
          % (" ".join("%.0f" % value for value in band_area), " ".join("%.4f" % (value / total) for value in band_area)))


def assign(plan, folder, solution, out_path):
    """Reads a partition of band.vertices and writes each moved band cell with its band."""
    where, area, fixed, edges = band_graph(plan)
    vertices = open(folder + "/band.vertices").read().split()
    parts = [int(line) for line in open(solution).read().split()]
    if len(parts) != len(vertices):
        sys.exit("study.py: %s has %d parts for %d vertices" % (solution, len(parts), len(vertices)))
    new = dict(zip(vertices, parts))
    for name, band in fixed.items():
        if name in new and band is not None and new[name] != band:
            sys.exit("study.py: fixed terminal %s moved from band %d to %d" % (name, band, new[name]))
    before = joining(edges, lambda member: where.get(member, fixed.get(member)))
    after = joining(edges, lambda member: new[member])
    band_area = [0.0, 0.0, 0.0]
    moved = 0
    with open(out_path, "w") as out:
        for name in sorted(where):
            band_area[new[name]] += area[name]
            moved += new[name] != where[name]
            out.write("%s %d\n" % (name, new[name]))
    print("nets joining two bands %d -> %d, spine crossings %d -> %d, cells changing band %d of %d"
          % (before[0], after[0], before[1], after[1], moved, len(where)))
    print("band area um2 (bottom, middle, top): %s" % " ".join("%.0f" % value for value in band_area))


def refine(plan, out_path, slack=0.015, passes=8, pass_moves=20000):
    """Fiduccia-Mattheyses passes over the band cells: each pass moves every cell at most once to a neighbouring
    band, the best first, negative gains included, and keeps the best prefix of its moves."""
    where, area, fixed, edges = band_graph(plan)
    start_where = dict(where)
    cell_nets = collections.defaultdict(list)
    counts = []
    for index, (net, members) in enumerate(edges):
        count = [0, 0, 0]
        for member in members:
            count[where.get(member, fixed.get(member))] += 1
            if member in where:
                cell_nets[member].append(index)
        counts.append(count)

    def span(count):
        present = [band for band in range(3) if count[band]]
        return max(present) - min(present)

    def gain(cell, to):
        total = 0
        for index in cell_nets[cell]:
            count = counts[index]
            after = list(count)
            after[where[cell]] -= 1
            after[to] += 1
            total += span(count) - span(after)
        return total

    def move(cell, to):
        for index in cell_nets[cell]:
            counts[index][where[cell]] -= 1
            counts[index][to] += 1
        band_area[where[cell]] -= area[cell]
        band_area[to] += area[cell]
        where[cell] = to

    band_area = [0.0, 0.0, 0.0]
    for cell, band in where.items():
        band_area[band] += area[cell]
    low = [value * (1 - slack) for value in band_area]
    high = [value * (1 + slack) for value in band_area]
    total = sum(span(count) for count in counts)
    print("start: nets joining two bands %d, spine crossings %d" % (sum(1 for c in counts if span(c)), total))
    for number in range(passes):
        locked, history, running, best, best_at = set(), [], 0, 0, 0
        heap = [(-gain(cell, to), cell, to) for cell, band in where.items() if cell_nets[cell]
                for to in (band - 1, band + 1) if 0 <= to <= 2]
        heapq.heapify(heap)
        while heap and len(history) < pass_moves:
            negative, cell, to = heapq.heappop(heap)
            frm = where[cell]
            if cell in locked or abs(to - frm) != 1:
                continue
            now = gain(cell, to)
            if now != -negative:
                heapq.heappush(heap, (-now, cell, to))
                continue
            if band_area[to] + area[cell] > high[to] or band_area[frm] - area[cell] < low[frm]:
                continue
            move(cell, to)
            locked.add(cell)
            history.append((cell, frm))
            running += now
            if running > best:
                best, best_at = running, len(history)
            for index in cell_nets[cell]:
                for member in edges[index][1]:
                    if member in where and member not in locked:
                        band = where[member]
                        for side in (band - 1, band + 1):
                            if 0 <= side <= 2:
                                heapq.heappush(heap, (-gain(member, side), member, side))
        for cell, frm in reversed(history[best_at:]):
            move(cell, frm)
        total -= best
        print("pass %d: %d moves tried, %d kept, gain %d, nets joining two bands %d, spine crossings %d"
              % (number, len(history), best_at, best, sum(1 for c in counts if span(c)), total))
        if best <= 0:
            break
    moved = sum(1 for cell in where if where[cell] != start_where[cell])
    print("cells changing band %d of %d; band area um2 (bottom, middle, top): %s"
          % (moved, len(where), " ".join("%.0f" % value for value in band_area)))
    with open(out_path, "w") as out:
        for cell in sorted(where):
            out.write("%s %d\n" % (cell, where[cell]))


def labels(plan, folder, solution):
    """Nets joining two bands under each of the six ways to give a free three-way partition's parts the bands."""
    where, area, fixed, edges = band_graph(plan)
    vertices = open(folder + "/band.vertices").read().split()
    parts = [int(line) for line in open(solution).read().split()]
    if len(parts) != len(vertices):
        sys.exit("study.py: %s has %d parts for %d vertices" % (solution, len(parts), len(vertices)))
    part = dict(zip(vertices, parts))
    print("placement: nets joining two bands %d, spine crossings %d"
          % joining(edges, lambda member: where.get(member, fixed.get(member))))
    for order in itertools.permutations(range(3)):
        band_of = lambda member: order[part[member]] if member in where else fixed[member]
        print("parts to bands %s: nets joining two bands %d, spine crossings %d, cells in their placed band %d of %d"
              % ((order,) + joining(edges, band_of) + (sum(1 for cell in where if band_of(cell) == where[cell]),
                                                       len(where))))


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
    elif command == "refine" and len(sys.argv) == 4:
        refine(plan, sys.argv[3])
    elif command == "hypergraph" and len(sys.argv) == 4:
        hypergraph(plan, sys.argv[3])
    elif command == "labels" and len(sys.argv) == 5:
        labels(plan, sys.argv[3], sys.argv[4])
    elif command == "assign" and len(sys.argv) == 6:
        assign(plan, sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
