#!/usr/bin/env python3
"""Turns the buffer that drives the out_valid port of a netlist into an inverter, in place.

out_valid is low while link_rst_n is low, whatever the registers hold, so the change shows at the port at
once and needs no relation between the two designs' registers to be found.
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"^(\s*)BUFx\w+?_ASAP7_75t_(\w+)(\s+[^\s(]+\s*\((?:[^;]*?)\.Y\(out_valid\)\);)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"{path}: no buffer drives out_valid")
text = text[:match.start()] + f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}" + text[match.end():]
open(path, "w").write(text)
print(f"{path}: the driver of out_valid is now INVx2_ASAP7_75t_{match.group(2)}")
