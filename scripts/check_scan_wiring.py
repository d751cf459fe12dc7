#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import read_settings  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
CHAIN_LINE = re.compile(r"chain (\d+) \((\d+) flops\)")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    """Cell sizes, pin directions and the centre of each pin's shapes."""
    sizes, directions, centres = {}, defaultdict(dict), defaultdict(dict)
    for path in paths:
        macro = pin = None
        in_port = False
        box = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and pin is None and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, box = words[1], None
            elif pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if box is None:
                    box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                else:
                    box = [min(box[0], x1, x2), min(box[1], y1, y2), max(box[2], x1, x2), max(box[3], y1, y2)]
            elif pin and words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif pin and words[:2] == ["END", pin]:
                if box:
                    centres[macro][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, directions, centres


def place_point(x, y, width, height, orient, px, py):
    return {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px), "E": (x + py, y + width - px),
        "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
    }[orient]


# DEF
def sections(path):
    """The COMPONENTS, PINS and NETS statements of a DEF, as token lists."""
    wanted = {"COMPONENTS", "PINS", "NETS"}
    current = None
    statement = []
    found = defaultdict(list)
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in wanted and len(words) > 1:
                    current = words[0]
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            for word in words:
                if word == ";":
                    if statement:
                        found[current].append(statement)
                    statement = []
                elif word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    found[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    if units is None:
        raise ValueError("%s: no UNITS DISTANCE MICRONS" % path)
    return units, found


def read_design(path, sizes, centres):
    units, found = sections(path)
    places = {}
    masters = {}
    for words in found["COMPONENTS"]:
        name, master = unescape(words[1]), words[2]
        masters[name] = master
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                places[name] = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
    ports = {}
    for words in found["PINS"]:
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                ports[name] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                break

    def pin_point(inst, pin):
        if inst == "PIN":
            return ports.get(pin)
        if inst not in places:
            return None
        master = masters[inst]
        x, y, orient = places[inst]
        centre = centres.get(master, {}).get(pin)
        if centre is None or master not in sizes:
            return None
        return place_point(x, y, sizes[master][0], sizes[master][1], orient, *centre)

    nets = {}
    for words in found["NETS"]:
        name = unescape(words[1])
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        use = "SIGNAL"
        paths = []
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "USE":
                    use = words[index + 2]
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = read_wires(words, index + 2, units, paths)
                    continue
            index += 1
        nets[name] = {"terms": terms, "use": use, "paths": paths}
    return masters, nets, pin_point


def read_wires(words, index, units, paths):
    """Wire paths from a ROUTED statement: lists of points (microns), each path on one layer."""
    path = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            break
        if word == "NEW":
            if path:
                paths.append(path)
            path, last = [], None
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            last = (x, y)
            path.append(last)
            index = close + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            if path:
                paths.append(path)
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (float(values[0]) / units, float(values[1]) / units)
            path = [last]
            index = close + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        index += 1
    if path:
        paths.append(path)
    return index


# ROUTED WIRES
def wire_graph(paths):
    """Segments split where another path ends on them, as an adjacency map of points."""
    segments = []
    for path in paths:
        for start, end in zip(path, path[1:]):
            if start != end:
                segments.append((start, end))
    points = {point for path in paths for point in path}
    graph = defaultdict(dict)
    for start, end in segments:
        inner = [point for point in points if point not in (start, end) and on_segment(point, start, end)]
        chain = sorted([start, end] + inner, key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        for first, second in zip(chain, chain[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            graph[first][second] = length
            graph[second][first] = length
    for point in points:
        graph.setdefault(point, {})
    return graph


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]) and
            (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))


def nearest(graph, point):
    return min(graph, key=lambda node: abs(node[0] - point[0]) + abs(node[1] - point[1]))


def private_branch(graph, start, stops):
    """Wire that serves only the pin at start: up to the first junction or another pin."""
    length = 0.0
    previous, current = None, start
    while True:
        onward = [node for node in graph[current] if node != previous]
        if current in stops or len(onward) != 1:
            return length
        length += graph[current][onward[0]]
        previous, current = current, onward[0]


def routed_length(paths):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for path in paths for a, b in zip(path, path[1:]))


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# SCAN LINKS
def scan_loads(masters, nets, directions):
    """Each net's chain loads, and the nets that serve the chains alone (through buffers on the scan path)."""
    def is_output(inst, pin):
        return inst != "PIN" and directions.get(masters.get(inst), {}).get(pin) == "OUTPUT"

    driver_net = {}
    for name, net in nets.items():
        for inst, pin in net["terms"]:
            if is_output(inst, pin):
                driver_net[inst] = name

    def chain_load(inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_out[")
        master = masters.get(inst, "")
        return (pin == "SCD" and SCAN_FLOP.match(master)) or (master == LOCKUP_LATCH and pin == "D")

    scan_only = set()
    changed = True
    while changed:
        changed = False
        for name, net in nets.items():
            if name in scan_only:
                continue
            loads = [(inst, pin) for inst, pin in net["terms"]
                     if not is_output(inst, pin) and not (inst == "PIN" and pin.startswith("scan_in["))]
            if loads and all(chain_load(inst, pin) or (BUFFER.match(masters.get(inst, "")) and driver_net.get(inst) in scan_only)
                             for inst, pin in loads):
                scan_only.add(name)
                changed = True
    links = {}
    for name, net in nets.items():
        if name in scan_only:
            continue
        loads = [(inst, pin) for inst, pin in net["terms"] if not is_output(inst, pin)
                 and (chain_load(inst, pin) or (BUFFER.match(masters.get(inst, "")) and driver_net.get(inst) in scan_only))]
        if loads:
            links[name] = loads
    return scan_only, links


def chain_lengths(layout_script, def_file, settings):
    """Chain lengths as the layout check traces them."""
    with tempfile.NamedTemporaryFile(suffix=".json") as figures:
        result = subprocess.run([sys.executable, layout_script, "--def", def_file, "--settings", settings,
                                 "--json", figures.name], capture_output=True, text=True)
    lengths = {}
    for line in result.stdout.splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout; a placed one gives an estimate")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--wiring-limit", type=float, default=5.0, help="percent of the routed signal wirelength")
    parser.add_argument("--balance-limit", type=float, default=1.0, help="percent of the longest chain")
    parser.add_argument("--layout-check", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_layout.py"))
    parser.add_argument("--reach", type=float, default=3.0, help="microns from a pin's centre to its wire")
    parser.add_argument("--check", choices=["balance", "wiring", "both"], default="both")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    failed = 0
    figures = {}

    try:
        settings = read_settings(args.settings)
        chains = int(settings["scan_chains"])
        sizes, directions, centres = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
        masters, nets, pin_point = read_design(args.def_file, sizes, centres)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("FAIL  scan wiring could not read its inputs: %s" % error)
        return 1

    try:
        if args.check in ("balance", "both"):
            failed += check_balance(args, chains, figures)
        if args.check in ("wiring", "both"):
            failed += check_wiring(args, masters, nets, pin_point, directions, figures)
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print("FAIL  the layout could not be measured: %s" % error)
        failed += 1
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1)
    print("%s: %s" % ({"balance": "chain balance", "wiring": "scan wiring", "both": "chain balance and scan wiring"}[args.check],
                      "FAIL" if failed else "PASS"))
    return 1 if failed else 0


def check_balance(args, chains, figures):
    failed = 0
    lengths = chain_lengths(args.layout_check, args.def_file, args.settings)
    figures["chain_lengths"] = [lengths[chain] for chain in sorted(lengths)]
    if len(lengths) != chains:
        print("FAIL  %d of %d chains traced from scan_in to scan_out" % (len(lengths), chains))
        failed += 1
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = 100.0 * (longest - shortest) / longest
        figures["chain_spread_pct"] = round(spread, 3)
        good = spread <= args.balance_limit
        print("%s  chain lengths %d to %d differ by %.2f%% of the longest (limit %.1f%%)"
              % ("PASS" if good else "FAIL", shortest, longest, spread, args.balance_limit))
        failed += not good
    return failed


def check_wiring(args, masters, nets, pin_point, directions, figures):
    failed = 0

    # WIRELENGTH
    # Nets that only the chains use count whole. On a routed net shared with logic, a chain load counts the
    # wire that serves it alone, its branch up to the first junction or other pin.
    signal_nets = {name: net for name, net in nets.items() if net["use"] not in ("POWER", "GROUND")}
    routed = [name for name, net in signal_nets.items() if net["paths"]]
    scan_only, links = scan_loads(masters, signal_nets, directions)
    unplaced = 0
    if routed:
        mode = "routed"
        open_nets = [name for name, net in signal_nets.items() if not net["paths"] and len(net["terms"]) > 1]
        if open_nets:
            print("FAIL  %d nets with two or more pins carry no wire, such as %s" % (len(open_nets), open_nets[0]))
            failed += 1
        total = sum(routed_length(net["paths"]) for net in signal_nets.values())
        scan = sum(routed_length(signal_nets[name]["paths"]) for name in scan_only)
        unreached = []
        for name, loads in links.items():
            net = signal_nets[name]
            if not net["paths"]:
                continue
            graph = wire_graph(net["paths"])
            attach = {}
            for term in net["terms"]:
                point = pin_point(*term)
                if point is None:
                    unplaced += 1
                    continue
                attach[term] = nearest(graph, point)
            for load in loads:
                if load not in attach:
                    continue
                point, node = pin_point(*load), attach[load]
                if abs(point[0] - node[0]) + abs(point[1] - node[1]) > args.reach:
                    unreached.append("%s %s" % load)
                    continue
                stops = {node for term, node in attach.items() if term != load}
                scan += private_branch(graph, attach[load], stops)
        if unreached:
            print("FAIL  %d chain loads lie over %.1f um from their net's wires, such as %s" % (len(unreached), args.reach, unreached[0]))
            failed += 1
    else:
        # A placed layout has no wires: each net counts its half-perimeter, and a shared net gives the chains
        # what its half-perimeter grows by with their loads. The distance from each chain load to the nearest
        # other pin is printed as an upper bound.
        mode = "placed, estimated by half-perimeter"
        total = 0.0
        scan = 0.0
        bound = 0.0
        for name, net in signal_nets.items():
            points = {}
            for term in net["terms"]:
                point = pin_point(*term)
                if point is None:
                    unplaced += 1
                else:
                    points[term] = point
            length = hpwl(list(points.values()))
            total += length
            if name in scan_only:
                scan += length
                bound += length
            elif name in links:
                scan += length - hpwl([point for term, point in points.items() if term not in links[name]])
                for load in links[name]:
                    others = [point for term, point in points.items() if term != load]
                    if load in points and others:
                        here = points[load]
                        bound += min(abs(here[0] - other[0]) + abs(here[1] - other[1]) for other in others)
        if total > 0.0:
            print("scan wiring bound from the nearest other pin: %.0f um, %.2f%%" % (bound, 100.0 * bound / total))
    if unplaced:
        print("FAIL  %d net pins could not be placed from the DEF and LEF" % unplaced)
        failed += 1
    if total <= 0.0:
        print("FAIL  no signal wirelength found in %s" % args.def_file)
        return failed + 1
    share = 100.0 * scan / total
    figures.update({"mode": mode, "scan_wire_um": round(scan), "signal_wire_um": round(total), "scan_wire_pct": round(share, 3),
                    "scan_only_nets": len(scan_only), "shared_nets": len(links)})
    good = share < args.wiring_limit
    print("%s  scan wiring %.0f um of %.0f um signal wire, %.2f%% (limit %.1f%%, %s; %d chain-only nets, %d shared)"
          % ("PASS" if good else "FAIL", scan, total, share, args.wiring_limit, mode, len(scan_only), len(links)))
    failed += not good
    return failed


if __name__ == "__main__":
    sys.exit(main())
