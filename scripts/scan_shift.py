#!/usr/bin/env python3
"""Shift test of the stitched scan chains in the placed netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 8
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_DIR = os.path.join(REPO, "tb", "models")
BENCH = os.path.join(REPO, "tests", "scan", "scan_shift_tb.sv")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^ ([A-Za-z]\w*) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers[net] = (name, pin)
    return instances, drivers


def trace_chain(chain, instances, drivers):
    """Walk back from scan_out through scan flops, lockup latches, buffers and inverters."""
    net = "scan_out[%d]" % chain
    flops = 0
    lockups = 0
    invert = 0
    members = []
    seen = set()
    while True:
        if net == "scan_in[%d]" % chain:
            return {"length": flops, "invert": invert, "lockups": lockups,
                    "members": members[::-1], "error": None}
        if net in seen:
            return {"members": members[::-1], "error": "loops at net %s" % net}
        seen.add(net)
        if net.startswith("scan_in["):
            return {"members": members[::-1],
                    "error": "reaches %s instead of scan_in[%d] after %d flops" % (net, chain, flops)}
        if net not in drivers:
            return {"members": members[::-1],
                    "error": "reaches %s, which no cell drives, after %d flops" % (net, flops)}
        name, _ = drivers[net]
        cell, pins = instances[name]
        base = cell.split("_ASAP7")[0]
        if base.startswith("SDF"):
            flops += 1
            invert ^= 1
            members.append(name)
            net = pins["SI"]
        elif base.startswith("DLL"):
            lockups += 1
            net = pins["D"]
        elif base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith(("INV", "CKINV")):
            invert ^= 1
            net = pins["A"]
        else:
            return {"members": members[::-1],
                    "error": "reaches %s (%s) after %d flops" % (name.lstrip("\\"), cell, flops)}


def trace(instances, drivers):
    chains = [trace_chain(chain, instances, drivers) for chain in range(CHAINS)]
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    on_chains = set()
    for result in chains:
        if result["error"] is None:
            on_chains.update(result["members"])
    return chains, len(scan_flops), len(scan_flops - on_chains)


def write_cell_models(kit_dir, folder):
    """Copies of the kit's RVT models under the L and SL names of the netlist."""
    ours = set()
    for path in glob.glob(os.path.join(MODEL_DIR, "*.v")):
        with open(path) as handle:
            ours.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    paths = []
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()

        # a register output settles 10 ps after its clock edge. In zero-delay simulation a flop behind a clock gate
        # sees its clock a few delta cycles late and could otherwise take the new value of the flop before it.
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)

        for vt in ("L", "SL"):
            renamed = text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + vt)
            for module in ours:
                renamed = re.sub(r"^module %s\b.*?^endmodule\n" % module, "", renamed, flags=re.M | re.S)
            path = os.path.join(folder, name.replace("_RVT_", "_%sVT_" % vt))
            with open(path, "w") as handle:
                handle.write(renamed)
            paths.append(path)
    return paths


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            chain, length, invert = line.split()
            expected[int(chain)] = (int(length), int(invert))
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder", help="build folder of the run")
    parser.add_argument("--sim", required=True, help="simulator command that reads FOLDER/files.f")
    parser.add_argument("--chains", help="expected lengths and inversions, one 'chain length invert' a line "
                        "(default: traced from the netlist)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    args = parser.parse_args()
    args.folder = os.path.abspath(args.folder)
    os.makedirs(args.folder, exist_ok=True)

    # trace
    instances, drivers = read_netlist(args.netlist)
    chains, flop_count, off_chain = trace(instances, drivers)
    failures = 0
    traced = {}
    for chain, result in enumerate(chains):
        if result["error"]:
            print("SCAN FAIL chain %d: trace %s" % (chain, result["error"]))
            failures += 1
            continue
        traced[chain] = (result["length"], result["invert"])
        print("chain %d: %d flops, %s, lockup latches: %d" % (
            chain, result["length"], "inverting" if result["invert"] else "non-inverting", result["lockups"]))
    if off_chain:
        print("SCAN FAIL %d of %d scan flops are on no intact chain" % (off_chain, flop_count))
        failures += 1
    with open(os.path.join(args.folder, "chains.txt"), "w") as handle:
        for chain, (length, invert) in sorted(traced.items()):
            handle.write("%d %d %d\n" % (chain, length, invert))

    expected = read_expected(args.chains) if args.chains else traced
    if not expected:
        print("SCAN FAIL no chain to shift")
        return 1

    # simulation
    lines = ["+length%d=%d" % (chain, length) for chain, (length, _) in sorted(expected.items())]
    lines += ["+invert%d=%d" % (chain, invert) for chain, (_, invert) in sorted(expected.items())]
    lines += write_cell_models(args.kit, args.folder)
    lines += sorted(glob.glob(os.path.join(MODEL_DIR, "*.v")))
    lines += [os.path.abspath(args.netlist), BENCH]
    with open(os.path.join(args.folder, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log_path = os.path.join(args.folder, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.call(args.sim, shell=True, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        verdicts = [line.rstrip() for line in log if line.startswith(("SCAN ", "shift "))]
    for line in verdicts:
        print(line)
    if status != 0 or "shift pass" not in "\n".join(verdicts):
        if not verdicts:
            print("SCAN FAIL the simulation gave no verdict (exit %d), see %s" % (status, log_path))
        failures += 1

    if failures:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS: %d chains, %d scan flops" % (len(expected), flop_count))
    return 0

if __name__ == "__main__":
    sys.exit(main())
