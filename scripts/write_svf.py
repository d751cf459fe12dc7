#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

GENERATOR = "scripts/write_svf.py"
FILES = ("idcode", "mbist", "scan_entry", "scan_exit")


def need(pattern, text, what, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise ValueError("%s not found" % what)
    return found


def read_tap(path):
    """Instruction codes, register lengths and field positions from the TAP's RTL."""
    text = Path(path).read_text()
    tap = {"idcode": int(need(r"parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)", text,
                              "IDCODE parameter").group(1).replace("_", ""), 16)}

    codes = re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s*INSTR_(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)", text)
    if not codes:
        raise ValueError("no INSTR_ localparams")
    tap["ir_length"] = int(codes[0][0]) + 1
    tap["codes"] = {name: int(value, 16) for width, name, value in codes}
    capture = need(r"if\s*\(capture_ir\)\s*ir_shift\s*<=\s*\d+'b([01]+)", text, "Capture-IR value")
    tap["ir_capture"] = int(capture.group(1), 2)

    tap["lengths"] = {name: int(top) + 1 for name, top in
                      re.findall(r"INSTR_(\w+):\s*begin\s*dr_top\s*=\s*\d+'d(\d+);", text)}
    tap["lengths"]["BYPASS"] = int(need(r"default:\s*begin\s*dr_top\s*=\s*\d+'d(\d+);", text, "BYPASS length").group(1)) + 1

    # Status register, least significant field last in the synchronizer's input
    widths = {name: int(high) - int(low) + 1 for high, low, name in
              re.findall(r"input\s+logic\s*\[(\d+):(\d+)\]\s*(\w+)", text)}
    fields = need(r"u_status_sync\s*\(.*?\.d\s*\(\{([^}]*)\}\)", text, "status synchronizer input", re.S).group(1)
    position = 0
    tap["status"] = {}
    for name in reversed([field.strip() for field in fields.split(",")]):
        width = widths.get(name, 1)
        tap["status"][name.replace("mbist_", "")] = (position, width)
        position += width

    start = need(r"instruction\s*==\s*INSTR_MBIST_CTRL\s*&&\s*dr_shift\[(\d+)\]", text, "MBIST start bit")
    groups = need(r"mbist_groups\s*<=\s*dr_shift\[(\d+):(\d+)\]", text, "MBIST group bits")
    tap["start_bit"] = int(start.group(1))
    tap["group_bits"] = (int(groups.group(2)), int(groups.group(1)) - int(groups.group(2)) + 1)
    return tap


def check_interface(tap, path):
    """The Interface note's TAP table must give the RTL's codes, lengths and status fields."""
    text = Path(path).read_text()
    rows = re.findall(r"^0x([0-9A-Fa-f]+)\s+``(\w+)``\s+(\d+) bits?(.*)$", text, re.M)
    if not rows:
        raise ValueError("%s: no TAP register table" % path)
    problems = []
    for code, name, length, fields in rows:
        if name == "BYPASS":
            if int(code, 16) in tap["codes"].values():
                problems.append("BYPASS code 0x%s is a defined instruction" % code)
        elif tap["codes"].get(name) != int(code, 16):
            problems.append("%s code 0x%s, RTL %s" % (name, code, tap["codes"].get(name)))
        if tap["lengths"].get(name) != int(length):
            problems.append("%s length %s, RTL %s" % (name, length, tap["lengths"].get(name)))
        if name == "MBIST_STATUS":
            for field in ("busy", "done"):
                bit = re.search(r"bit (\d+) %s" % field, fields)
                if not bit or tap["status"][field] != (int(bit.group(1)), 1):
                    problems.append("status %s bit differs from the RTL" % field)
            flags = re.search(r"bits (\d+):(\d+) a fail flag", fields)
            low, width = tap["status"]["fail"]
            if not flags or (int(flags.group(1)), int(flags.group(2))) != (low + width - 1, low):
                problems.append("status fail flags differ from the RTL")
    if problems:
        raise ValueError("the Interface note and the TAP's RTL disagree: " + "; ".join(problems))
    bypass = [int(code, 16) for code, name, length, fields in rows if name == "BYPASS"]
    return bypass[0] if bypass else (1 << tap["ir_length"]) - 1


def read_flags(path):
    """Fail-flag numbering from the Unit interfaces note's table."""
    text = Path(path).read_text()
    table = need(r"fail flags are numbered.*?\n=+.*?\n.*?\n=+.*?\n(.*?)\n=+", text, "fail flag table", re.S).group(1)
    flags = {}
    for line in table.splitlines():
        for bit, name in re.findall(r"(\d+)\s{2,}(.+?)(?=\s{2,}\d+\s{2,}|\s*$)", line):
            flags[int(bit)] = name.strip()
    return flags


def read_mbist_wait(spec_path, design_path):
    """The specification's MBIST limit in core cycles, and the same time in tck cycles."""
    text = Path(spec_path).read_text()
    limit = int(need(r"``mbist_cycles``\s+under\s+([\d,]+)", text, "mbist_cycles limit").group(1).replace(",", ""))
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(Path(design_path).read_text())["clocks"]}
    seconds = limit * clocks["core_clk"] * 1e-9
    return limit, clocks["core_clk"], clocks["tck"], math.ceil(limit * clocks["core_clk"] / clocks["tck"]), seconds


def hexa(value, length):
    return "%0*X" % (max(1, (length + 3) // 4), value)


class Program:
    def __init__(self, tap, bypass, tck_ns):
        self.tap = tap
        self.bypass = bypass
        self.tck_ns = tck_ns
        self.lines = []

    def comment(self, text=""):
        self.lines.append(("! " + text).rstrip())

    def statement(self, text):
        self.lines.append(text + ";")

    def header(self, purpose):
        self.lines.append("! Generated by %s from the TAP's RTL and the design notes; do not edit by hand." % GENERATOR)
        self.comment(purpose)
        self.lines.append("")
        self.statement("FREQUENCY %.2E HZ" % (1e9 / self.tck_ns))
        for register in ("HDR", "HIR", "TDR", "TIR"):
            self.statement("%s 0" % register)
        self.statement("ENDIR IDLE")
        self.statement("ENDDR IDLE")
        self.lines.append("")

    def reset(self):
        self.comment("TAP RESET")
        self.comment("trst_n is released through a two-flop synchronizer on tck, so tms stays at 1 for three edges.")
        self.statement("TRST ON")
        self.statement("RUNTEST RESET 4 TCK ENDSTATE RESET")
        self.statement("TRST OFF")
        self.statement("RUNTEST RESET 3 TCK ENDSTATE RESET")
        self.statement("STATE IDLE")
        self.lines.append("")

    def instruction(self, name):
        length = self.tap["ir_length"]
        code = self.bypass if name == "BYPASS" else self.tap["codes"][name]
        self.statement("SIR %d TDI (%s) TDO (%s) MASK (%s)" % (length, hexa(code, length),
                                                               hexa(self.tap["ir_capture"], length),
                                                               hexa((1 << length) - 1, length)))

    def data(self, length, tdi, tdo=None, mask=None):
        text = "SDR %d TDI (%s)" % (length, hexa(tdi, length))
        if tdo is not None:
            text += " TDO (%s) MASK (%s)" % (hexa(tdo, length), hexa((1 << length) - 1 if mask is None else mask, length))
        self.statement(text)

    def text(self):
        return "\n".join(self.lines) + "\n"


def write_idcode(tap, bypass, tck_ns):
    program = Program(tap, bypass, tck_ns)
    length = tap["lengths"]["IDCODE"]
    program.header("TAP reset, IDCODE and BYPASS.")
    program.reset()
    program.comment("IDCODE SELECTED BY THE RESET")
    program.data(length, 0, tap["idcode"])
    program.lines.append("")
    program.comment("IDCODE BY INSTRUCTION")
    program.instruction("IDCODE")
    program.data(length, 0, tap["idcode"])
    program.lines.append("")
    program.comment("BYPASS")
    program.comment("A 1 shifted in comes out one cycle later, behind the captured 0.")
    program.instruction("BYPASS")
    program.data(tap["lengths"]["BYPASS"] + 1, 1, 2)
    return program.text()


def write_mbist(tap, bypass, tck_ns, wait, flags):
    limit, core_ns, tck_period, cycles, seconds = wait
    program = Program(tap, bypass, tck_ns)
    status_length = tap["lengths"]["MBIST_STATUS"]
    busy, done, fail = (tap["status"][field] for field in ("busy", "done", "fail"))
    group_low, group_width = tap["group_bits"]
    start = (1 << tap["start_bit"]) | (((1 << group_width) - 1) << group_low)

    program.header("MBIST of every group, March C- on all %d macros." % fail[1])
    program.comment("core_clk must run and core_rst_n be released before the file starts. MBIST overwrites every")
    program.comment("memory and sets the test lock, so a core reset must follow before functional use.")
    program.lines.append("")
    program.reset()
    program.comment("START OF ALL GROUPS")
    program.instruction("MBIST_CTRL")
    program.data(tap["lengths"]["MBIST_CTRL"], start)
    program.lines.append("")
    program.comment("BUSY SEEN")
    program.instruction("MBIST_STATUS")
    program.data(status_length, 0, 1 << busy[0], (1 << busy[0]) | (1 << done[0]))
    program.lines.append("")
    program.comment("WAIT")
    program.comment("The specification's limit of %s core cycles at %g ns, in tck cycles at %g ns."
                    % (format(limit, ","), core_ns, tck_period))
    program.statement("RUNTEST IDLE %d TCK %.2E SEC ENDSTATE IDLE" % (cycles, seconds))
    program.lines.append("")
    program.comment("STATUS")
    program.comment("Expected done, not busy and no fail flag. Status bit %d + m is the fail flag of macro m:" % fail[0])
    for bit in sorted(flags):
        program.comment("  bit %2d  %s" % (fail[0] + bit, flags[bit]))
    program.data(status_length, 0, 1 << done[0], (1 << status_length) - 1)
    return program.text()


def write_scan_entry(tap, bypass, tck_ns):
    program = Program(tap, bypass, tck_ns)
    program.header("Entry to scan mode.")
    program.reset()
    program.comment("TEST_MODE")
    program.instruction("TEST_MODE")
    program.data(tap["lengths"]["TEST_MODE"], 1, 0)
    program.data(tap["lengths"]["TEST_MODE"], 1, 1)
    program.lines.append("")
    program.comment("Both clock trees now run from tck. Pulse core_rst_n before the first scan load, because")
    program.comment("the clock muxes are not glitch-free and the core and link state is undefined.")
    return program.text()


def write_scan_exit(tap, bypass, tck_ns):
    program = Program(tap, bypass, tck_ns)
    program.header("Exit from scan mode, from Run-Test/Idle after the scan patterns.")
    program.statement("STATE IDLE")
    program.lines.append("")
    program.comment("TEST_MODE")
    program.instruction("TEST_MODE")
    program.data(tap["lengths"]["TEST_MODE"], 0, 1)
    program.data(tap["lengths"]["TEST_MODE"], 0, 0)
    program.statement("STATE RESET")
    program.lines.append("")
    program.comment("The clocks are back on core_clk and link_clk. Pulse core_rst_n before functional use.")
    return program.text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="scripts", help="folder of the .svf files")
    parser.add_argument("--tap", default="rtl/epr_tap.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--units", default="doc/units.rst")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default="chert_epr")
    args = parser.parse_args()
    try:
        tap = read_tap(args.tap)
        bypass = check_interface(tap, args.interface)
        flags = read_flags(args.units)
        wait = read_mbist_wait(args.spec, args.design)
    except (OSError, ValueError, KeyError) as error:
        print("write_svf: %s" % error, file=sys.stderr)
        return 1
    if len(flags) != tap["status"]["fail"][1]:
        print("write_svf: %d fail flags named, %d in the status register" % (len(flags), tap["status"]["fail"][1]),
              file=sys.stderr)
        return 1

    tck_ns = wait[2]
    texts = {"idcode": write_idcode(tap, bypass, tck_ns),
             "mbist": write_mbist(tap, bypass, tck_ns, wait, flags),
             "scan_entry": write_scan_entry(tap, bypass, tck_ns),
             "scan_exit": write_scan_exit(tap, bypass, tck_ns)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        path = out / ("%s_%s.svf" % (args.top, name))
        path.write_text(texts[name])
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
