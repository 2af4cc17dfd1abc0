#!/usr/bin/env python3
"""Check in a flattened netlist that each reset of the link FIFO comes from its own retiming register."""

import argparse
import json
import os
import sys

SIDES = [("rst_n", "clk"), ("link_rst_n", "link_clk")]


def instances(module, name):
    """Flattened instances of a module, from the scope cells that flatten leaves."""
    found = []
    for cell, content in module["cells"].items():
        if content["type"] != "$scopeinfo":
            continue
        attributes = content.get("attributes", {})
        if name in (attributes.get("module"), attributes.get("module_hdlname")):
            found.append(cell)
    return sorted(found)


def drivers(module):
    """Every driver of each net bit: cells by output port, and the top's inputs."""
    found = {}
    for cell, content in module["cells"].items():
        directions = content.get("port_directions", {})
        for port, bits in content["connections"].items():
            if directions.get(port) in ("output", "inout"):
                for bit in bits:
                    found.setdefault(bit, []).append((cell, content["type"], port))
    for port, content in module["ports"].items():
        if content["direction"] in ("input", "inout"):
            for bit in content["bits"]:
                found.setdefault(bit, []).append((port, "input port", port))
    return found


def names(module, bit):
    """Net names of a bit, shortest first, without the generated ones."""
    found = [name for name, net in module["netnames"].items() if net["bits"] == [bit] and not name.startswith("$")]
    return sorted(found, key=lambda name: (name.count("."), len(name), name))


def net(module, name):
    if name not in module["netnames"]:
        return None
    bits = module["netnames"][name]["bits"]
    return bits[0] if len(bits) == 1 else None


def check_side(module, driven, fifo, synchronizers, reset, clock):
    pin = "%s.%s" % (fifo, reset)
    clock_bit = net(module, "%s.%s" % (fifo, clock))
    reset_bit = net(module, pin)
    if reset_bit is None or clock_bit is None:
        return False, "%s or %s.%s is missing or not one bit" % (pin, fifo, clock)
    if isinstance(reset_bit, str):
        return False, "%s is tied to %s" % (pin, reset_bit)

    sources = driven.get(reset_bit, [])
    if len(sources) != 1:
        listed = ", ".join("%s (%s)" % (cell, kind) for cell, kind, _ in sources) or "nothing"
        return False, "%s is driven by %s, not by exactly one flip-flop" % (pin, listed)
    cell, kind, port = sources[0]
    if kind != "$dff" or port != "Q":
        where = os.path.basename(module["cells"].get(cell, {}).get("attributes", {}).get("src", cell))
        driver = (names(module, reset_bit) or [pin])[0]
        return False, "%s is driven by %s, the output of %s (%s), not by a flip-flop without reset" % (
            pin, driver, kind, where)
    flop = module["cells"][cell]
    flop_name = (names(module, reset_bit) or [cell])[0]

    if int(str(flop["parameters"]["CLK_POLARITY"]), 2) != 1 or flop["connections"]["CLK"] != [clock_bit]:
        clocks = ", ".join(names(module, flop["connections"]["CLK"][0])[:1]) or "another net"
        return False, "%s is driven by %s, which is not clocked on the rising edge of %s.%s but by %s" % (
            pin, flop_name, fifo, clock, clocks)

    # the synchronizer of this side is the one on the same clock
    own = [name for name in synchronizers if net(module, name + ".clk") == clock_bit]
    if len(own) != 1:
        return False, "%d reset synchronizers run on %s.%s, not one" % (len(own), fifo, clock)
    data = flop["connections"]["D"]
    if data != [net(module, own[0] + ".rst_n_out")]:
        source = ", ".join(names(module, data[0])[:1]) or str(data[0])
        return False, "%s takes %s, not %s.rst_n_out" % (flop_name, source, own[0])
    return True, "%s <- %s on %s <- %s.rst_n_out" % (pin, flop_name, names(module, clock_bit)[0], own[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="netlist written by write_json after proc and flatten")
    parser.add_argument("--top", default="leech_dsc")
    args = parser.parse_args()

    with open(args.json) as source:
        module = json.load(source)["modules"][args.top]

    fifos = instances(module, "link_fifo")
    synchronizers = instances(module, "reset_sync")
    if len(fifos) != 1:
        print("fifo resets: %d instances of link_fifo, not one" % len(fifos))
        return 1

    driven = drivers(module)
    failed = False
    for reset, clock in SIDES:
        ok, message = check_side(module, driven, fifos[0], synchronizers, reset, clock)
        failed |= not ok
        print("fifo resets: %s %s" % ("ok" if ok else "FAIL", message))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
