#!/usr/bin/env python3
"""Copy of a placed netlist in which one scan chain is broken."""

import argparse
import importlib.util
import os
import re
import sys

sys.dont_write_bytecode = True
REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(REPO, "scripts", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("chains", help="written: the chains of the intact netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--donor", type=int, default=4, help="chain whose flop output the broken scan input takes")
    args = parser.parse_args()

    instances, drivers = scan_shift.read_netlist(args.netlist)
    chains = [scan_shift.trace_chain(chain, instances, drivers) for chain in range(scan_shift.CHAINS)]
    with open(args.chains, "w") as handle:
        for chain, result in enumerate(chains):
            if result["error"]:
                sys.exit("chain %d of the intact netlist: trace %s" % (chain, result["error"]))
            handle.write("%d %d %d\n" % (chain, result["length"], result["invert"]))

    # the middle flop of one chain takes its scan input from the middle of another
    victim = chains[args.chain]["members"][len(chains[args.chain]["members"]) // 2]
    donor = chains[args.donor]["members"][len(chains[args.donor]["members"]) // 2]
    wrong_net = instances[donor][1]["QN"]
    old_net = instances[victim][1]["SI"]

    with open(args.netlist) as handle:
        text = handle.read()
    start = text.index(" %s " % victim)
    end = text.index(";", start)
    statement = text[start:end]
    # an escaped name ends at a space, so the new net keeps one before the parenthesis
    new_net = wrong_net + " " if wrong_net.startswith("\\") else wrong_net
    fixed, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda match: ".SI(%s)" % new_net, statement, count=1)
    if count != 1 or old_net.strip() not in statement:
        sys.exit("scan input of %s not found" % victim)
    with open(args.broken, "w") as handle:
        handle.write(text[:start] + fixed + text[end:])
    print("chain %d broken at %s: SI now on %s" % (args.chain, victim.lstrip("\\"), wrong_net.lstrip("\\")))


if __name__ == "__main__":
    main()
