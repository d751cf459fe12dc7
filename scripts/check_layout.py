#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["die_area", "core_area", "keepout_area", "signal_layers", "scan_chains", "tech_lef", "cell_lef",
            "macro_lefs", "controller_pin_layer", "edge_pin_layer", "taps_per_edge"]
MAX_DENSITY = 0.70
MIN_BORDER_UM = 100.0
CHAIN_SPREAD = 0.01
NORTH = ("po_", "core_clk", "core_rst_n")
SOUTH = ("link_clk", "link_rst_n", "tck", "tms", "tdi", "tdo", "trst_n", "scan_")
ROW_FACING = {"u_bank0": "FS", "u_bank1": "N", "u_bank2": "FS", "u_bank3": "N",
              "u_ph_map": "N", "u_hu_map": "N", "u_bufmgr": "FS"}
MACRO_PARTS = ["u_bank%d/%s" % (bank, part) for bank in range(4) for part in ("u_data_lo", "u_check", "u_data_hi")] + \
              ["u_ph_map/u_table", "u_hu_map/u_table", "u_bufmgr/u_queue_p2h", "u_bufmgr/u_queue_h2p",
               "u_bufmgr/u_links"]


def read_settings(path):
    script = "source %s\nputs [list %s]\n" % (path, " ".join("[set %s]" % name for name in SETTINGS))
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    words = tcl_list(text.strip())
    return {name: tcl_list(value) if " " in value.strip() else value for name, value in zip(SETTINGS, words)}


def tcl_list(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_lef(paths):
    sizes, pins, classes = {}, defaultdict(dict), {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[unescape(name)] = (master, float(place.group(2)) / units, float(place.group(3)) / units,
                                          place.group(4), place.group(1))
        else:
            components[unescape(name)] = (master, None, None, None, "UNPLACED")
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        for (layer, x1, y1, x2, y2), (x, y, orient) in zip(layers, places):
            pins.setdefault(unescape(name), []).append((layer, float(x) / units, float(y) / units, unescape(net)))
    nets = {}
    for match in re.finditer(r"- (\S+)(.*?);", section("NETS"), re.S):
        name, rest = match.groups()
        body = rest.split("+ ROUTED")[0]
        wires = re.findall(r"(?:ROUTED|NEW) (\S+)", rest)
        nets[unescape(name)] = ([(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)], set(wires))
    blockages = {"placement": [], "layers": defaultdict(list)}
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)(.*?);", section("BLOCKAGES"), re.S):
        rects = [tuple(float(value) / units for value in rect)
                 for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(3))]
        if match.group(2):
            blockages["layers"][match.group(2)].extend(rects)
        else:
            blockages["placement"].extend(rects)
    special = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section("SPECIALNETS")):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = float(width) / 2
        xs = sorted([float(x1), float(x2)])
        ys = sorted([float(y1), float(y2)])
        if ys[0] == ys[1]:
            ys = [ys[0] - half, ys[1] + half]
        else:
            xs = [xs[0] - half, xs[1] + half]
        special.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    return die, components, pins, nets, blockages, special


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covers(rects, box):
    return any(rect[0] <= box[0] + 1e-3 and rect[1] <= box[1] + 1e-3 and rect[2] >= box[2] - 1e-3 and rect[3] >= box[3] - 1e-3
               for rect in rects)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def expect(self, condition, what):
        print(("PASS  " if condition else "FAIL  ") + what)
        if condition:
            self.passed += 1
        else:
            self.failures.append(what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed",
                        help="the density limits hold for the placed design, where utilization starts; on a routed "
                             "one, with the tree and repairs in, densities are printed as figures only")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_pins, classes = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    die, components, pins, nets, blockages, special = read_def(args.def_file)
    check = Checker()
    figures = {}
    core = [float(value) for value in settings["core_area"]]
    keepout = [float(value) for value in settings["keepout_area"]]

    def box(name):
        master, x, y, orient, status = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # MACROS
    macros = {name: value for name, value in components.items() if classes.get(value[0]) == "BLOCK"}
    found = {}
    for part in MACRO_PARTS:
        matches = [name for name in macros if name.startswith(part + "/")]
        check.expect(len(matches) == 1, "macro %s is present once" % part)
        if matches:
            found[part] = matches[0]
    check.expect(len(macros) == len(MACRO_PARTS), "%d macros, as planned" % len(macros))
    for part, name in sorted(found.items()):
        master, x, y, orient, status = components[name]
        unit = part.split("/")[0]
        check.expect(orient in ("N", "FS"), "%s is in R0 or MX (%s)" % (part, orient))
        check.expect(orient == ROW_FACING[unit], "%s faces its logic band (%s)" % (part, orient))
        check.expect(status in ("FIXED", "FIRM"), "%s is fixed" % part)
        inside = box(name)
        check.expect(core[0] <= inside[0] and core[1] <= inside[1] and inside[2] <= core[2] + 1e-3
                     and inside[3] <= core[3] + 1e-3, "%s lies in the core" % part)
        check.expect(overlap(inside, keepout) == 0, "%s stays out of the PLL keep-out" % part)

    # BANDS AND COLUMNS
    rows = {bank: box(found["u_bank%d/u_data_lo" % bank]) for bank in range(4) if "u_bank%d/u_data_lo" % bank in found}
    if len(rows) == 4:
        west = min(box(found["u_bank%d/%s" % (bank, part)])[0] for bank in range(4) for part in ("u_data_lo",))
        east = max(box(found["u_bank%d/u_data_hi" % bank])[2] for bank in range(4))
        low_spine = (rows[3][1], rows[2][3])
        high_spine = (rows[1][1], rows[0][3])
        regions = {
            "west column": [(core[0], keepout[3], west, core[3])],
            "east column": [(east, core[1], core[2], core[3])],
            "bottom band": [(west, core[1], east, low_spine[0]), (keepout[2], core[1], west, keepout[3])],
            "middle band": [(west, low_spine[1], east, high_spine[0])],
            "top band": [(west, high_spine[1], east, core[3])],
        }
        for name, rects in regions.items():
            height = max(rect[3] for rect in rects) - min(rect[1] for rect in rects)
            width = max(rect[2] for rect in rects) - min(rect[0] for rect in rects)
            figures["%s_um" % name.replace(" ", "_")] = [round(width, 1), round(height, 1)]
        border = low_spine[0] - keepout[3]
        figures["west_bottom_border_um"] = round(border, 1)
        check.expect(border >= MIN_BORDER_UM, "bottom band borders the west column over %.1f um (at least %.0f)" % (border, MIN_BORDER_UM))

        # DENSITY BY REGION
        cell_area = defaultdict(float)
        total_cells = 0.0
        for name, (master, x, y, orient, status) in components.items():
            if classes.get(master) == "BLOCK" or x is None or master not in sizes:
                continue
            if classes.get(master) not in ("CORE", None) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = sizes[master]
            area = width * height
            total_cells += area
            centre = (x + width / 2, y + height / 2)
            for region, rects in regions.items():
                if any(rect[0] <= centre[0] < rect[2] and rect[1] <= centre[1] < rect[3] for rect in rects):
                    cell_area[region] += area
                    break
        macro_boxes = [box(name) for name in macros]
        for region, rects in regions.items():
            free = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) - sum(overlap(rect, macro) for macro in macro_boxes)
                       - overlap(rect, keepout) for rect in rects)
            density = cell_area[region] / free
            figures["density_%s" % region.replace(" ", "_")] = round(density, 3)
            if args.stage == "placed":
                check.expect(density <= MAX_DENSITY, "%s holds cells at %.1f%% of its free area (at most %.0f%%)"
                             % (region, 100 * density, 100 * MAX_DENSITY))
            else:
                print("NOTE  %s holds cells at %.1f%% of its free area (the limit holds at placement)"
                      % (region, 100 * density))
        core_free = (core[2] - core[0]) * (core[3] - core[1]) - sum(overlap(core, macro) for macro in macro_boxes) \
            - overlap(core, keepout)
        figures["utilization"] = round(total_cells / core_free, 3)
        if args.stage == "placed":
            check.expect(total_cells / core_free <= MAX_DENSITY, "cells fill %.1f%% of the free core" % (100 * total_cells / core_free))
        else:
            print("NOTE  cells fill %.1f%% of the free core (the limit holds at placement)" % (100 * total_cells / core_free))

    # KEEP-OUT
    unplaced = [name for name, value in components.items() if value[1] is None]
    check.expect(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))
    inside = [name for name, value in components.items() if value[1] is not None and value[0] in sizes
              and overlap(box(name), keepout) > 0]
    check.expect(not inside, "no instance in the PLL keep-out (%d found)" % len(inside))
    check.expect(covers(blockages["placement"], keepout), "placement blockage covers the keep-out")
    routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for layer in routing_layers:
        check.expect(covers(blockages["layers"].get(layer, []), keepout), "%s blockage covers the keep-out" % layer)
    grid = [shape for shape in special if overlap(shape[1:], keepout) > 0]
    check.expect(not grid, "no supply shape in the keep-out (%d found)" % len(grid))

    # PINS
    tolerance = 1.0
    for name, shapes in sorted(pins.items()):
        for layer, x, y, net in shapes:
            if name in ("VDD", "VSS"):
                continue
            edge = "W" if x < tolerance else "E" if x > die[2] - tolerance else "S" if y < tolerance else \
                "N" if y > die[3] - tolerance else "inside"
            if name.startswith("ph_"):
                want = ("W", settings["controller_pin_layer"])
            elif name.startswith("hu_"):
                want = ("E", settings["controller_pin_layer"])
            elif name.startswith(NORTH):
                want = ("N", settings["edge_pin_layer"])
            elif name.startswith(SOUTH):
                want = ("S", settings["edge_pin_layer"])
            else:
                want = ("?", "?")
            good = (edge, layer) == want and not (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3])
            if not good:
                check.expect(False, "pin %s on %s %s, wanted %s %s" % (name, edge, layer, *want))
    signal_pins = [name for name in pins if name not in ("VDD", "VSS")]
    check.expect(len(signal_pins) > 0, "%d signal pins checked for edge and layer" % len(signal_pins))
    taps = int(settings["taps_per_edge"])
    for supply in ("VDD", "VSS"):
        shapes = pins.get(supply, [])
        north = [shape for shape in shapes if shape[2] > core[3]]
        south = [shape for shape in shapes if shape[2] < core[1]]
        check.expect(len(north) == taps and len(south) == taps and all(shape[0] == "TopMetal1" for shape in shapes),
                     "%s has %d taps on TopMetal1 at the north edge and %d at the south" % (supply, len(north), len(south)))

    # ROUTING LAYERS
    check.expect(settings["signal_layers"] == ["Metal1", "Metal5"], "signal layers are Metal1 to Metal5")
    high = sorted({net for net, (terms, wires) in nets.items() if wires & {"TopMetal1", "TopMetal2"}})
    check.expect(not high, "no signal wire above Metal5 (%d nets)" % len(high))

    # SCAN CHAINS
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, (terms, wires) in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = lef_pins.get(components.get(inst, ("",))[0], {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK")) or net_of.get((inst, "GATE_N"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            master = components[source][0]
            if master == "sg13g2_mux2_2":
                return source
            if master == "sg13g2_slgcp_1":
                net = net_of.get((source, "CLK"))
            elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def chain_step(net, chain):
        """The chain elements that a net feeds, through buffers and delay cells, and whether it reaches scan_out."""
        found, at_port, seen, todo = [], False, set(), [net]
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if ("PIN", "scan_out[%d]" % chain) in nets.get(current, ([], None))[0]:
                at_port = True
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if pin == "SCD" or (master == "sg13g2_dllrq_1" and pin == "D"):
                    found.append(inst)
                elif re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master) and pin == "A":
                    todo.append(net_of.get((inst, "X")))
                elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                    todo.append(net_of.get((inst, "Y")))
        return found, at_port

    scan_flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdf")}
    lengths = []
    on_chain = set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        flops = []
        root = None
        crossings = 0
        unguarded = 0
        steps = 0
        while net is not None and steps < 200000:
            steps += 1
            following, at_port = chain_step(net, chain)
            if at_port and not following:
                break
            if len(following) != 1:
                flops = None
                break
            inst = following[0]
            if components[inst][0] == "sg13g2_dllrq_1":
                crossings += 1
                net = net_of.get((inst, "Q"))
                continue
            this_root = clock_root(inst)
            if root is not None and this_root != root and crossings == 0:
                unguarded += 1
            crossings = 0
            root = this_root
            flops.append(inst)
            net = net_of.get((inst, "Q"))
        if flops is None or not flops:
            check.expect(False, "chain %d runs from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
            continue
        lengths.append(len(flops))
        on_chain.update(flops)
        check.expect(unguarded == 0, "chain %d (%d flops) has a lockup latch at every change of clock tree" % (chain, len(flops)))
        last_loads = [components[inst][0] for inst, pin in loads.get(net_of.get((flops[-1], "Q")), [])]
        check.expect(any(not master.startswith("sg13g2_sdf") for master in last_loads),
                     "chain %d ends on a flop that drives logic, not a synchronizer's first stage" % chain)
        tap = [inst for inst in flops if inst.startswith("u_tap/")]
        check.expect(not tap, "chain %d holds no TAP flop" % chain)
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        figures["chain_lengths"] = [min(lengths), max(lengths)]
        check.expect(len(lengths) == chains, "%d chains stitched" % len(lengths))
        check.expect(spread <= CHAIN_SPREAD, "chain lengths %d to %d lie within 1%%" % (min(lengths), max(lengths)))
        check.expect(on_chain == scan_flops, "all %d scan flops are on exactly the chains (%d on chains)"
                     % (len(scan_flops), len(on_chain)))
    tap_scan = [name for name in scan_flops if name.startswith("u_tap/")]
    check.expect(not tap_scan, "TAP flops are no scan flops (%d found)" % len(tap_scan))

    print(json.dumps(figures))
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1)
    print("%d passed, %d failed" % (check.passed, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
