#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_netlist_sim import read_netlist, trace_chains  # noqa: E402


def tie_pin(text, instance, pin, value):
    """Ties one pin of one instance to a constant."""
    name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    found = re.search(r" %s\s*\(" % re.escape(name), text)
    if not found:
        raise ValueError("instance %s not found" % instance)
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.%s\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), ".%s(%s)" % (pin, value), text[start:end], count=1)
    if count != 1:
        raise ValueError("%s has no pin %s" % (instance, pin))
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["scan-enable-stuck", "macro-bist-off", "fail-flag-stuck", "test-mode-stuck"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.edit == "scan-enable-stuck":
        # A flop in the middle of chain 5 loses its scan enable, so the chain captures there instead of shifting.
        instances, aliases = read_netlist(args.netlist, "chert_epr")
        flops = trace_chains(instances, aliases, 16)[5][0]
        victim = flops[len(flops) // 2]
        text = tie_pin(text, victim, "SCE", "1'b0")
    elif args.edit == "macro-bist-off":
        # One check-bit macro never enters BIST mode.
        victim = "u_bank2/u_check/g_macro.u_macro"
        text = tie_pin(text, victim, "A_BIST_EN", "1'b0")
    else:
        # Bank 2 data_lo's fail flag never sets, or the TAP's TEST_MODE bit never sets.
        net = "u_bank2/u_data_lo/bist_fail" if args.edit == "fail-flag-stuck" else "u_tap/test_mode"
        instances, aliases = read_netlist(args.netlist, "chert_epr")
        found = [name for name, (master, pins) in instances.items() if pins.get("Q") == net]
        if len(found) != 1:
            raise ValueError("%d flops drive %s" % (len(found), net))
        victim = found[0]
        text = tie_pin(text, victim, "D", "1'b0")

    open(args.output, "w").write(text)
    print("%s: %s in %s" % (args.edit, victim, args.output))


if __name__ == "__main__":
    sys.exit(main())
