#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_netlist_sim import trace_chains  # noqa: E402


def unescape(name):
    return name.replace("\\", "")


class Def:
    """A DEF whose PINS and NETS statements can be edited; everything else is kept as it was."""

    def __init__(self, path):
        self.parts = []
        self.sections = {}
        current = None
        statement = []
        for line in open(path):
            words = line.split()
            if current is None:
                self.parts.append(line)
                if words and words[0] in ("PINS", "NETS") and len(words) > 1:
                    current = words[0]
                    self.sections[current] = []
                    self.parts.append(current)
                continue
            if words[:2] == ["END", current]:
                self.parts.append(line)
                current = None
                continue
            for word in words:
                if word == ";":
                    self.sections[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
        self.nets = {unescape(words[1]): words for words in self.sections["NETS"]}
        self.pins = {unescape(words[1]): words for words in self.sections["PINS"]}
        self.masters = {}
        for line in self.parts:
            match = re.match(r"\s*- (\S+) (\S+) \+", line) if isinstance(line, str) else None
            if match:
                self.masters[unescape(match.group(1))] = match.group(2)

    def terms(self, net):
        words = self.nets[net]
        found = []
        index = 2
        while index < len(words) and words[index] == "(":
            found.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        return found

    def move_term(self, term, source, target):
        words = self.nets[source]
        for index in range(2, len(words) - 3, 4):
            if words[index] == "(" and (unescape(words[index + 1]), words[index + 2]) == term:
                raw = words[index:index + 4]
                del words[index:index + 4]
                self.nets[target][2:2] = raw
                break
        else:
            raise ValueError("%s %s is not on net %s" % (term[0], term[1], source))
        if term[0] == "PIN":
            pin = self.pins[term[1]]
            pin[pin.index("NET") + 1] = self.nets[target][1]

    def drop_wires(self):
        for words in self.sections["NETS"]:
            for index in range(len(words) - 1):
                if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    del words[index:]
                    break

    def netlist(self):
        """The connections in the form that the chain tracer reads."""
        instances, aliases = {}, {}
        for net in self.nets:
            for inst, pin in self.terms(net):
                if inst == "PIN":
                    aliases[pin] = net
                else:
                    instances.setdefault(inst, (self.masters.get(inst, ""), {}))[1][pin] = net
        return instances, aliases

    def write(self, path):
        with open(path, "w") as handle:
            for part in self.parts:
                if part in self.sections:
                    for words in self.sections[part]:
                        handle.write("    " + " ".join(words) + " ;\n")
                else:
                    handle.write(part)


def chain_links(design, chains):
    """For each chain, its flops and the net that feeds each flop's scan input."""
    instances, aliases = design.netlist()
    traced = trace_chains(instances, aliases, chains)
    result = []
    for chain, (flops, inverted, problem) in enumerate(traced):
        if problem:
            raise ValueError("chain %d: %s" % (chain, problem))
        result.append([(flop, instances[flop][1]["SCD"]) for flop in flops])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["hold-renamed", "macro-hold-renamed", "chain-tail-moved", "chain-far-links"])
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # Every buffer that timing repair added takes a hold-repair name, or the name of the ECO's delay cells
    # before the macro inputs. The leading 0 keeps the new names apart from those already in the layout.
    renames = {"hold-renamed": r"hold0\1", "macro-hold-renamed": r"macro_hold_0\1"}
    if args.edit in renames:
        text = open(args.def_file).read()
        text, count = re.subn(r"\brebuffer(\d+)\b", renames[args.edit], text)
        open(args.output, "w").write(text)
        print("%s: %d names changed in %s" % (args.edit, count, args.output))
        return 0

    design = Def(args.def_file)
    chains = chain_links(design, 16)
    if args.edit == "chain-tail-moved":
        # The last 20 flops of chain 3 move to the end of chain 12.
        instances, aliases = design.netlist()
        losing, gaining = chains[3], chains[12]
        first_moved, first_net = losing[-20]
        output = {flop: instances[flop][1]["Q"] for flop in (losing[-21][0], losing[-1][0], gaining[-1][0])}
        design.move_term(("PIN", "scan_out[3]"), aliases["scan_out[3]"], output[losing[-21][0]])
        design.move_term(("PIN", "scan_out[12]"), aliases["scan_out[12]"], output[losing[-1][0]])
        design.move_term((first_moved, "SCD"), first_net, output[gaining[-1][0]])
        print("chain-tail-moved: chain 3 loses %s and the 19 flops after it to chain 12" % first_moved)
    else:
        # Chains 0 and 15 trade the stretch between positions 20k and 20k + 10, forty times, so that every
        # trade adds two links across the die. The wires are dropped, since they no longer fit the links, and
        # the check estimates from the placement.
        design.drop_wires()
        near, far = chains[0], chains[15]
        for start in range(0, 800, 20):
            for position in (start, start + 10):
                flop_near, net_near = near[position]
                flop_far, net_far = far[position]
                design.move_term((flop_near, "SCD"), net_near, net_far)
                design.move_term((flop_far, "SCD"), net_far, net_near)
        print("chain-far-links: chains 0 and 15 cross 80 times")
    design.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
