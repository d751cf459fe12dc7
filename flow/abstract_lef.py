#!/usr/bin/env python3
"""Finishes the block's abstract: obstructions around the keep-out and antenna figures from the kit's cells."""
import argparse
import subprocess
import sys

SETTINGS = ["die_area", "keepout_area", "cell_lef", "strap_layer"]


def read_settings(path):
    script = "source %s\nforeach name {%s} { puts [set $name] }\n" % (path, " ".join(SETTINGS))
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return dict(zip(SETTINGS, lines))


# The gate and diffusion areas of every cell pin, summed over the layers that the kit lists them on.
def read_cell_antennas(path):
    gates, diffusions = {}, {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "ANTENNAGATEAREA":
            gates[macro, pin] = gates.get((macro, pin), 0.0) + float(words[1])
        elif pin and words[0] == "ANTENNADIFFAREA":
            diffusions[macro, pin] = diffusions.get((macro, pin), 0.0) + float(words[1])
    return gates, diffusions


# Each port's figure: the gates of every input on its net, or the diffusion of its driver.
def port_antennas(path, gates, diffusions):
    figures, missing = {}, []
    for line in open(path):
        words = line.split()
        port, direction, pins = words[0], words[1], [word.split("/") for word in words[2:]]
        if direction == "INPUT":
            areas = [gates[master, pin] for master, pin, kind in pins if kind == "INPUT" and (master, pin) in gates]
            keyword = "ANTENNAGATEAREA"
        else:
            areas = [diffusions[master, pin] for master, pin, kind in pins
                     if kind == "OUTPUT" and (master, pin) in diffusions]
            keyword = "ANTENNADIFFAREA"
        if not areas:
            missing.append(port)
            continue
        figures[port] = (keyword, sum(areas))
    return figures, missing


def obstruction(layers, die, keepout):
    die_x, die_y = die[2], die[3]
    keep_x, keep_y = keepout[2], keepout[3]
    lines = ["  OBS"]
    for layer in layers:
        lines.append("    LAYER %s ;" % layer)
        lines.append("     RECT  %g 0 %g %g ;" % (keep_x, die_x, die_y))
        lines.append("     RECT  0 %g %g %g ;" % (keep_y, keep_x, die_y))
    lines.append("  END")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--ports", required=True, help="cell pins on each port's net")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die = [float(value) for value in settings["die_area"].split()]
    keepout = [float(value) for value in settings["keepout_area"].split()]
    if keepout[0] != die[0] or keepout[1] != die[1]:
        sys.exit("FAIL  the cut-out assumes the keep-out at the die's southwest corner")
    gates, diffusions = read_cell_antennas(settings["cell_lef"])
    figures, missing = port_antennas(args.ports, gates, diffusions)
    if missing:
        sys.exit("FAIL  no gate or driver with kit antenna figures on %d ports: %s" % (len(missing), " ".join(missing)))

    # The writer's own antenna lines give way to the kit's figures, and its obstruction, which covers every
    # layer over the whole die because the keep-out's routing blockages reach TopMetal2, gives way to one
    # that leaves the keep-out and the layers above the grid free.
    out, layers, pin, written = [], [], None, 0
    lines = iter(open(args.raw).read().splitlines())
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        if pin and words and words[0].startswith("ANTENNA"):
            continue
        if words[:1] == ["OBS"]:
            for line in lines:
                words = line.split()
                if words[:1] == ["END"]:
                    break
                if words[:1] == ["LAYER"]:
                    layers.append(words[1])
            if settings["strap_layer"] not in layers:
                sys.exit("FAIL  the abstract obstructs no %s" % settings["strap_layer"])
            out.extend(obstruction(layers[:layers.index(settings["strap_layer"]) + 1], die, keepout))
            continue
        out.append(line)
        if pin in figures and words == ["USE", "SIGNAL", ";"]:
            keyword, area = figures[pin]
            if keyword == "ANTENNAGATEAREA":
                out.append("    ANTENNAMODEL OXIDE1 ;")
            out.append("    %s %.4f ;" % (keyword, area))
            written += 1
    if written != len(figures):
        sys.exit("FAIL  antenna figures for %d ports, %d written" % (len(figures), written))
    if not layers:
        sys.exit("FAIL  the abstract has no obstruction")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print("abstract: %d pins with antenna figures, obstruction on %s around the keep-out"
          % (written, " ".join(layers[:layers.index(settings["strap_layer"]) + 1])))


if __name__ == "__main__":
    main()
