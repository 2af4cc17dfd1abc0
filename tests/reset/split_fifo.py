#!/usr/bin/env python3
"""Give each clocked block of the link FIFO its own copy of its side's reset."""

import argparse
import re
import sys

RESETS = {"clk": "rst_n", "link_clk": "link_rst_n"}

WIRE = re.compile(r"^\s*(?:wire\s+(\[[^\]]+\]\s*)?|assign\s+)(\w+)\s*=\s*(.*);\s*(//.*)?$")
ALWAYS = re.compile(r"^\s*always\s*@\(posedge\s+(\w+)\)\s*(begin)?\s*$")
TARGET = re.compile(r"^\s*(\w+)\s*(?:\[.*\])?\s*<=")
WORD = re.compile(r"\b[A-Za-z_]\w*\b")


def fail(message):
    sys.exit("split_fifo: " + message)


def read_wires(lines):
    wires = {}
    for number, line in enumerate(lines):
        match = WIRE.match(line)
        if match:
            width, name, expression = match.group(1) or "", match.group(2), match.group(3)
            wires[name] = {"line": number, "width": width.strip(), "expression": expression,
                           "declared": line.lstrip().startswith("wire")}
    return wires


def read_widths(lines):
    widths = {}
    for line in lines:
        match = re.match(r"^\s*(?:input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]+\])?\s*(\w+)", line)
        if match:
            widths[match.group(2)] = match.group(1) or ""
    return widths


def read_blocks(lines):
    blocks = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if re.match(r"^\s*always\b", line):
            match = ALWAYS.match(line)
            if not match or not match.group(2):
                fail("line %d: only 'always @(posedge CLK) begin' blocks are handled" % (number + 1))
            depth = 0
            end = number
            while end < len(lines):
                words = re.findall(r"\b(begin|end)\b", re.sub(r"//.*", "", lines[end]))
                for word in words:
                    depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
                end += 1
            if depth != 0:
                fail("line %d: block has no end" % (number + 1))
            targets = [TARGET.match(text).group(1) for text in lines[number:end + 1] if TARGET.match(text)]
            if not targets:
                fail("line %d: block assigns nothing" % (number + 1))
            blocks.append({"first": number, "last": end, "clock": match.group(1), "name": targets[0],
                           "targets": list(dict.fromkeys(targets))})
            number = end
        number += 1
    return blocks


def split_registers(lines):
    """One block for each register of a block that assigns several, the others' assignments left out."""
    result = []
    taken = 0
    for block in read_blocks(lines):
        if len(block["targets"]) < 2:
            continue
        result.extend(lines[taken:block["first"]])
        body = lines[block["first"]:block["last"] + 1]
        for target in block["targets"]:
            result.extend(line for line in body if not TARGET.match(line) or TARGET.match(line).group(1) == target)
            result.append("")
        result.pop()
        taken = block["last"] + 1
    result.extend(lines[taken:])
    return result


def words(text):
    return set(WORD.findall(re.sub(r"//.*", "", text)))


def depends(wires, reset):
    """Wires whose value follows the reset, directly or through other wires."""
    found = set()
    changed = True
    while changed:
        changed = False
        for name, wire in wires.items():
            if name not in found and words(wire["expression"]) & (found | {reset}):
                found.add(name)
                changed = True
    return found


def cone(wires, names):
    """Wires that the given names read, directly or through other wires."""
    found = set()
    pending = [name for name in names if name in wires]
    while pending:
        name = pending.pop()
        if name not in found:
            found.add(name)
            pending.extend(word for word in words(wires[name]["expression"]) if word in wires)
    return found


def ordered(wires, names):
    """Names with every wire after those it reads."""
    done = []

    def visit(name, path):
        if name in done:
            return
        if name in path:
            fail("wire %s reads itself" % name)
        for word in sorted(words(wires[name]["expression"]) & names):
            visit(word, path | {name})
        done.append(name)

    for name in sorted(names, key=lambda name: wires[name]["line"]):
        visit(name, set())
    return done


def rename(text, table):
    return WORD.sub(lambda match: table.get(match.group(0), match.group(0)), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl")
    parser.add_argument("out")
    parser.add_argument("header", help="include file with the number of blocks on each side")
    parser.add_argument("--registers", action="store_true", help="split blocks that assign several registers")
    args = parser.parse_args()

    with open(args.rtl) as source:
        lines = source.read().split("\n")
    if args.registers:
        lines = split_registers(lines)

    wires = read_wires(lines)
    for name, width in read_widths(lines).items():
        if name in wires and not wires[name]["declared"]:
            wires[name]["width"] = width
    blocks = read_blocks(lines)
    following = {reset: depends(wires, reset) for reset in RESETS.values()}

    # each block's own reset and its own copy of every wire between that reset and the block
    counts = {reset: 0 for reset in RESETS.values()}
    inserts = {}
    listing = []
    for block in blocks:
        if block["clock"] not in RESETS:
            fail("line %d: clock %s has no known reset" % (block["first"] + 1, block["clock"]))
        reset = RESETS[block["clock"]]
        body = "\n".join(lines[block["first"]:block["last"] + 1])
        used = words(body)
        reached = cone(wires, used)
        copied = reached & following[reset]
        direct = used & set(wires)

        if reset not in used and not copied:
            table = {}
        else:
            bit = counts[reset]
            counts[reset] += 1
            table = {reset: "%s_block[%d]" % (reset, bit)}
            table.update({name: "%s__%s" % (name, block["name"]) for name in copied})
            listing.append("%s[%d] %s" % (reset, bit, block["name"]))

        # copies, in the order of the source, and a view of every wire the block reads
        text = []
        for name in ordered(wires, reached):
            wire = wires[name]
            width = wire["width"] + " " if wire["width"] else ""
            if name in copied:
                text.append("  wire %s%s = %s;" % (width, table[name], rename(wire["expression"], table)))
            elif name in direct:
                text.append("  wire %s%s__%s = %s;" % (width, name, block["name"], name))
        # the same views under the name of every other register of the block
        for target in block["targets"][1:]:
            for name in ordered(wires, direct):
                wire = wires[name]
                width = wire["width"] + " " if wire["width"] else ""
                text.append("  wire %s%s__%s = %s__%s;" % (width, name, target, name, block["name"]))
        inserts[block["first"]] = text
        for number in range(block["first"], block["last"] + 1):
            lines[number] = rename(lines[number], table)

    # ports, widened to one bit per block
    header_at = next(number for number, line in enumerate(lines) if re.match(r"^\s*module\b", line))
    ports = []
    for reset, count in counts.items():
        if count:
            ports.append("  input  [%d:0] %s_block," % (count - 1, reset))
    if not all(counts.values()):
        fail("a side has no block that reads its reset")

    output = []
    for number, line in enumerate(lines):
        if number in inserts and inserts[number]:
            output.extend(inserts[number])
            output.append("")
        output.append(line)
        if number == header_at:
            output.extend(ports)

    with open(args.out, "w") as result:
        result.write("\n".join(output))
    with open(args.header, "w") as header:
        header.write("`define CORE_BLOCKS %d\n`define LINK_BLOCKS %d\n"
                     % (counts["rst_n"], counts["link_rst_n"]))
    for entry in listing:
        print("split_fifo: " + entry)


if __name__ == "__main__":
    main()
