#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
PASS_THROUGH = {re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$"): ("A", "X", 0),
                re.compile(r"sg13g2_inv_\d+$"): ("A", "Y", 1)}
MACRO = re.compile(r"RM_IHPSG13_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|'[bhd]\w+|\d+|[(){}.,;=\[\]:]")


class Verdict:
    def __init__(self):
        self.failed = 0

    def judge(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.failed += 1


def read_netlist(path, top):
    """Instances (master, pins) and net aliases from a flat netlist."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise ValueError("%s: no module %s" % (path, top))
    body = text[start.end():text.index("endmodule", start.end())]
    tokens = TOKEN.findall(body)
    instances = {}
    aliases = {}
    index = 0
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word in declarations:
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word == "assign":
            end = tokens.index(";", index)
            left, right = tokens[index + 1:end][0], tokens[index + 1:end][-1]
            aliases[net_name(left)] = net_name(right)
            index = end + 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            master, name = word, net_name(tokens[index + 1])
            end = tokens.index(";", index)
            pins = {}
            position = index + 3
            while position < end:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    close = position + 3
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                        close += 1
                    inner = tokens[position + 3:close - 1]
                    pins[tokens[position + 1]] = net_name(inner[0]) if len(inner) == 1 else None
                    position = close
                else:
                    position += 1
            instances[name] = (master, pins)
            index = end + 1
        else:
            index += 1
    return instances, aliases


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_chains(instances, aliases, chains):
    """Each chain's flops from scan_in[c] to scan_out[c], with the inversions met on the way."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads[resolve(net, aliases)].append((name, pin))
    port_of = defaultdict(set)
    for port, net in aliases.items():
        if port.startswith("scan_out["):
            port_of[resolve(net, aliases)].add(port)

    def step(net, chain):
        """Chain elements fed by a net through buffers and inverters, and whether it reaches scan_out."""
        found, at_port, seen, todo = [], None, set(), [(net, 0)]
        while todo:
            current, inverts = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == "scan_out[%d]" % chain or "scan_out[%d]" % chain in port_of.get(current, ()):
                at_port = inverts
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append((name, inverts, True))
                elif master == LOCKUP_LATCH and pin == "D":
                    found.append((name, inverts, False))
                else:
                    for pattern, (input_pin, output_pin, inverting) in PASS_THROUGH.items():
                        output = instances[name][1].get(output_pin)
                        if pattern.match(master) and pin == input_pin and output is not None:
                            todo.append((resolve(output, aliases), inverts ^ inverting))
        return found, at_port

    results = []
    for chain in range(chains):
        net = resolve("scan_in[%d]" % chain, aliases)
        flops, inversions, problem = [], 0, None
        for _ in range(200000):
            following, at_port = step(net, chain)
            if at_port is not None and not following:
                inversions ^= at_port
                break
            if len(following) != 1:
                problem = "net %s feeds %d chain elements" % (net, len(following))
                break
            name, inverts, counted = following[0]
            if counted:
                flops.append(name)
            inversions ^= inverts
            net = instances[name][1].get("Q")
            if net is None:
                problem = "%s drives no net" % name
                break
            net = resolve(net, aliases)
        results.append((flops, inversions, problem))
    return results


CHAIN_LINE = re.compile(r"chain (\d+) in (\S+) out (\S+) flops (\d+)( inverted)?$")
ELEMENT_LINE = re.compile(r"(\d+|lockup) (\S+)( inverted)?$")


def read_chains(path):
    """The chain description: per chain its ports, flop count, port inversion and elements in shift order.
    Each element is (name, flop position or None for a lockup latch, inverted)."""
    chains = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError("%s: no header stating the format" % path)
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        chain = CHAIN_LINE.match(line)
        element = ELEMENT_LINE.match(line)
        if chain:
            if int(chain.group(1)) != len(chains):
                raise ValueError("%s:%d: chain %s out of order" % (path, number, chain.group(1)))
            chains.append({"in": chain.group(2), "out": chain.group(3), "flops": int(chain.group(4)),
                           "inverted": chain.group(5) is not None, "elements": []})
        elif element and chains:
            elements = chains[-1]["elements"]
            position = None if element.group(1) == "lockup" else int(element.group(1))
            if position is not None and position != sum(1 for item in elements if item[1] is not None):
                raise ValueError("%s:%d: flop %d out of order" % (path, number, position))
            elements.append((element.group(2), position, element.group(3) is not None))
        else:
            raise ValueError("%s:%d: not a line of the format: %s" % (path, number, line[:60]))
    for index, chain in enumerate(chains):
        counted = sum(1 for item in chain["elements"] if item[1] is not None)
        if counted != chain["flops"]:
            raise ValueError("%s: chain %d lists %d flops, its line says %d" % (path, index, counted, chain["flops"]))
    return chains


def shift_plan(chains):
    """Fill, load and total pattern cycles: the fill and the load each cover the longest chain, and the
    unload gives back every chain's whole load."""
    longest = max(chain["flops"] for chain in chains)
    return longest + 8, longest, 2 * longest + 16


def predicted_stream(applied, length, inverted):
    """scan_out before each rising edge: the fill (0) for the first length cycles, then the pattern
    delayed by the chain's length."""
    flip = "1" if inverted else "0"
    stream = [flip] * min(length, len(applied))
    stream += ["1" if bit != flip else "0" for bit in applied[:max(0, len(applied) - length)]]
    return "".join(stream)


def predicted_contents(applied, load, chain):
    """Each element after load pattern cycles. A lockup latch is open while tck is low, so it shows the
    flop ahead of it."""
    values = []
    position = 0
    for name, flop, inverted in chain["elements"]:
        if flop is not None:
            position = flop
        bit = applied[load - 1 - position]
        values.append(str(int(bit) ^ int(inverted)))
    return "".join(values)


def escaped(name):
    return "\\%s " % name


def write_watch(args):
    chains = read_chains(args.chains_file)
    lines = ["// Written from %s." % args.chains_file, "module epr_chain_watch;", ""]
    for index, chain in enumerate(chains):
        lines.append("  logic [0:%d] chain_%d;" % (len(chain["elements"]) - 1, index))
    lines += ["", "  always @(chert_epr_netlist_tb.chains_loaded) begin"]
    for index, chain in enumerate(chains):
        for slot, (name, flop, inverted) in enumerate(chain["elements"]):
            lines.append("    chain_%d[%d] = chert_epr_netlist_tb.dut.%s.Q;" % (index, slot, escaped(name)))
        lines.append('    $display("WATCH %d %%b", chain_%d);' % (index, index))
    lines += ["  end", "", "endmodule", "", "bind chert_epr_netlist_tb epr_chain_watch u_chain_watch ();", ""]
    open(args.out, "w").write("\n".join(lines))
    return 0


def first_differences(seen, wanted, limit=3):
    return [index for index, (got, expected) in enumerate(zip(seen, wanted)) if got != expected][:limit]


def check_scan(args):
    verdict = Verdict()
    chains = read_chains(args.chains_file)
    verdict.judge(len(chains) == args.chains, "%d chains in the description, %d planned" % (len(chains), args.chains))
    instances, aliases = read_netlist(args.netlist, args.top)
    scan_flops = sum(1 for master, pins in instances.values() if SCAN_FLOP.match(master))
    described = sum(chain["flops"] for chain in chains)
    verdict.judge(described == scan_flops, "%s of %s scan flops of the netlist are in the description"
                  % (format(described, ","), format(scan_flops, ",")))
    latches = sum(1 for master, pins in instances.values() if master == LOCKUP_LATCH)
    lockups = sum(1 for chain in chains for item in chain["elements"] if item[1] is None)
    verdict.judge(lockups == latches, "%d of %d lockup latches of the netlist are in the description" % (lockups, latches))

    streams = {}
    watched = {}
    done = None
    for line in open(args.log):
        words = line.split()
        if len(words) == 3 and words[0] in ("SCAN_IN", "SCAN_OUT"):
            streams[(words[0], int(words[1]))] = words[2]
        elif len(words) == 3 and words[0] == "WATCH":
            watched[int(words[1])] = words[2]
        elif words[:1] == ["SCAN_DONE"]:
            done = dict(zip(words[1::2], words[2::2]))
    if done is None:
        verdict.judge(False, "the simulation ran to its end (no SCAN_DONE line in %s)" % args.log)
        return verdict
    verdict.judge(int(done["tap_errors"]) == 0, "TAP set TEST_MODE (%s TAP errors)" % done["tap_errors"])
    fill, load, cycles = (int(done[key]) for key in ("fill", "load", "cycles"))
    verdict.judge((fill, load, cycles) == shift_plan(chains),
                  "fill %d, load %d and %d pattern cycles, as the description asks" % (fill, load, cycles))

    for index, chain in enumerate(chains):
        applied = streams.get(("SCAN_IN", index))
        seen = streams.get(("SCAN_OUT", index))
        if applied is None or seen is None or len(applied) != cycles or len(seen) != cycles:
            verdict.judge(False, "chain %d: streams of %d cycles in the log" % (index, cycles))
            continue
        wanted = predicted_stream(applied, chain["flops"], chain["inverted"])
        wrong = first_differences(seen, wanted)
        count = sum(1 for got, expected in zip(seen, wanted) if got != expected)
        verdict.judge(count == 0, "chain %d: %d of %d unloaded bits as the description predicts (%d flops%s%s)"
                      % (index, cycles - count, cycles, chain["flops"], ", inverted" if chain["inverted"] else "",
                         ", first differences at cycles %s" % ", ".join(map(str, wrong)) if wrong else ""))
        contents = watched.get(index)
        wanted = predicted_contents(applied, load, chain)
        if contents is None or len(contents) != len(wanted):
            verdict.judge(False, "chain %d: the watch reported %s elements, the description lists %d"
                          % (index, "no" if contents is None else len(contents), len(wanted)))
            continue
        wrong = first_differences(contents, wanted)
        lockups = sum(1 for item in chain["elements"] if item[1] is None)
        verdict.judge(not wrong, "chain %d: %d flops and %d lockup latch%s hold the loaded pattern in the described order%s"
                      % (index, chain["flops"], lockups, "" if lockups == 1 else "es",
                         "" if not wrong else "; not so at %s" % ", ".join(chain["elements"][slot][0] for slot in wrong)))
    return verdict


def check_mbist(args):
    verdict = Verdict()
    instances, aliases = read_netlist(args.netlist, args.top)
    macros = sorted(name for name, (master, pins) in instances.items() if MACRO.match(master))
    status = None
    watched = {}
    for line in open(args.log):
        words = line.split()
        if words[:1] == ["MBIST_STATUS"]:
            status = dict(zip(words[1::2], words[2::2]))
        elif words[:1] == ["MACRO"] and len(words) == 8:
            path = words[1].split(".", 2)[2].rsplit(".u_watch", 1)[0]
            watched[path] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
    if status is None:
        verdict.judge(False, "the simulation ran to its end (no MBIST_STATUS line in %s)" % args.log)
        return verdict
    verdict.judge(int(status["tap_errors"]) == 0, "TAP scans (%s errors)" % status["tap_errors"])
    verdict.judge(status["done"] == "1" and status["busy"] == "0",
                  "MBIST done after %s core cycles (busy %s, done %s)" % (status["cycles"], status["busy"], status["done"]))
    verdict.judge(re.fullmatch(r"0+", status["fail"]) is not None, "no fail flag (flags %s)" % status["fail"])
    verdict.judge(len(macros) == args.macros, "%d macros in the netlist, %d planned" % (len(macros), args.macros))
    verdict.judge(len(watched) == len(macros), "%d macros watched in the simulation" % len(watched))
    for name in macros:
        key = name.replace("/", ".")
        figures = watched.get(key) or watched.get(name)
        if figures is None:
            verdict.judge(False, "%s: not seen in the simulation" % name)
            continue
        wanted = 10 * figures["words"]
        verdict.judge(figures["rose"] == 1 and figures["accesses"] >= wanted,
                      "%s: A_BIST_EN rose %s, %d BIST accesses (March C- needs %d)"
                      % (name, "yes" if figures["rose"] else "no", figures["accesses"], wanted))
    return verdict


def check_mbist_fault(args):
    verdict = Verdict()
    status = None
    fault = None
    for line in open(args.log):
        words = line.split()
        if words[:1] == ["MBIST_STATUS"]:
            status = dict(zip(words[1::2], words[2::2]))
        elif words[:1] == ["FAULT"]:
            fault = " ".join(words[1:])
    verdict.judge(fault is not None, "a fault was injected (%s)" % (fault or "no FAULT line"))
    if status is None:
        verdict.judge(False, "the simulation ran to its end (no MBIST_STATUS line in %s)" % args.log)
        return verdict
    wanted = "%05x" % (1 << args.fault_flag)
    verdict.judge(int(status["tap_errors"]) == 0, "TAP scans (%s errors)" % status["tap_errors"])
    verdict.judge(status["done"] == "1" and status["busy"] == "0",
                  "MBIST done after %s core cycles (busy %s, done %s)" % (status["cycles"], status["busy"], status["done"]))
    verdict.judge(status["fail"].lower() == wanted, "fail flags %s, expected %s (flag %d alone)"
                  % (status["fail"], wanted, args.fault_flag))
    return verdict


def shift_cycles(args):
    print(*shift_plan(read_chains(args.chains_file)))
    return 0


def svf_program(items):
    """Files of the program with the TDO compares that each holds."""
    files = []
    for item in items:
        if item == "core_reset":
            continue
        text = re.sub(r"(!|//).*", "", open(item).read())
        compares = sum(1 for statement in text.split(";") if re.match(r"\s*S[ID]R\b.*\bTDO\b", statement, re.S))
        files.append((item, compares))
    return files


def read_svf_log(path):
    played = {}
    mismatches = []
    done = None
    fault = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SVF_FILE"]:
            played[words[1]] = dict(zip(words[2::2], (int(word) for word in words[3::2])))
        elif words[:1] == ["SVF_MISMATCH"]:
            mismatches.append(line.strip())
        elif words[:1] == ["SVF_ERROR"]:
            print("      " + line.strip())
        elif words[:1] == ["SVF_DONE"]:
            done = dict(zip(words[1::2], (int(word) for word in words[2::2])))
        elif words[:1] == ["FAULT"]:
            fault = " ".join(words[1:])
    return played, mismatches, done, fault


def judge_played(verdict, files, played, done, log):
    if done is None:
        verdict.judge(False, "the simulation ran to its end (no SVF_DONE line in %s)" % log)
        return False
    for path, compares in files:
        figures = played.get(path)
        if figures is None:
            verdict.judge(False, "%s: not played" % path)
            continue
        verdict.judge(figures["compares"] == compares and figures["errors"] == 0,
                      "%s: %d of %d TDO compares played, %d statements not played"
                      % (path, figures["compares"], compares, figures["errors"]))
    verdict.judge(done["files"] == len(files) and done["errors"] == 0,
                  "%d of %d files played, %d errors" % (done["files"], len(files), done["errors"]))
    return True


def check_generated(verdict, files, generated):
    if not generated:
        return
    for path, compares in files:
        fresh = os.path.join(generated, os.path.basename(path))
        same = os.path.exists(fresh) and open(fresh).read() == open(path).read()
        verdict.judge(same, "%s is the generator's output" % path)


def check_svf(args):
    verdict = Verdict()
    files = svf_program(args.program)
    check_generated(verdict, files, args.generated)
    played, mismatches, done, fault = read_svf_log(args.log)
    verdict.judge(fault is None, "no fault injected (%s)" % (fault or "none"))
    if judge_played(verdict, files, played, done, args.log):
        for line in mismatches:
            print("      " + line)
        verdict.judge(not mismatches, "%d of %d TDO compares match" % (done["compares"] - len(mismatches), done["compares"]))
    return verdict


def check_svf_fault(args):
    verdict = Verdict()
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import write_svf
    tap = write_svf.read_tap(args.tap)
    flags = write_svf.read_flags(args.units)
    files = svf_program(args.program)
    played, mismatches, done, fault = read_svf_log(args.log)
    verdict.judge(fault is not None, "a fault was injected (%s)" % (fault or "no FAULT line"))
    if not judge_played(verdict, files, played, done, args.log):
        return verdict
    for line in mismatches:
        print("      " + line)
    verdict.judge(len(mismatches) == 1, "exactly one TDO mismatch (%d)" % len(mismatches))
    length = tap["lengths"]["MBIST_STATUS"]
    bit = tap["status"]["fail"][0] + args.fault_flag
    for line in mismatches:
        found = re.search(r"SVF_MISMATCH (\S+): SDR (\d+) expected (\w+) got (\w+) mask (\w+)", line)
        if not found or int(found.group(2)) != length or "X" in found.group(4).upper():
            verdict.judge(False, "a mismatch on the %d-bit status read: %s" % (length, line))
            continue
        where, expected, got, mask = found.group(1), *(int(found.group(index), 16) for index in (3, 4, 5))
        differing = [index for index in range(length) if ((expected ^ got) & mask) >> index & 1]
        verdict.judge(differing == [bit],
                      "%s: the status read differs in bit %s, where bit %d alone was expected, fail flag %d (%s)"
                      % (where, ", ".join(str(index) for index in differing) or "none", bit, args.fault_flag,
                         flags.get(args.fault_flag, "unnamed")))
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "mbist", "mbist-fault", "svf", "svf-fault", "cycles", "watch"])
    parser.add_argument("--netlist")
    parser.add_argument("--log")
    parser.add_argument("--chains-file", help="the chain description")
    parser.add_argument("--out", help="the chain watch to write")
    parser.add_argument("--program", nargs="*", default=[], help="SVF files and core_reset, in the order played")
    parser.add_argument("--generated", help="folder of the generator's fresh SVF files")
    parser.add_argument("--tap", default="rtl/epr_tap.sv")
    parser.add_argument("--units", default="doc/units.rst")
    parser.add_argument("--top", default="chert_epr")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--macros", type=int, default=17)
    parser.add_argument("--fault-flag", type=int, default=6, help="the fail flag that the injected fault must raise")
    args = parser.parse_args()
    checks = {"scan": check_scan, "mbist": check_mbist, "mbist-fault": check_mbist_fault, "svf": check_svf,
              "svf-fault": check_svf_fault}
    try:
        if args.check == "cycles":
            return shift_cycles(args)
        if args.check == "watch":
            return write_watch(args)
        verdict = checks[args.check](args)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print("FAIL  %s check could not read its inputs: %s" % (args.check, error))
        return 1
    names = {"scan": "scan shift", "mbist": "MBIST", "mbist-fault": "MBIST with a fault", "svf": "SVF program",
             "svf-fault": "SVF program with a fault"}
    print("%s: %s" % (names[args.check], "FAIL" if verdict.failed else "PASS"))
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
