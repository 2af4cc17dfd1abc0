#!/usr/bin/env python3
"""Print a counterexample of the link FIFO check as a list of clock edges."""

import argparse
import sys

# inputs, shown at the edges of their own clock
SAMPLED = [
    ("rst_n", "fifo_check.rst_n", "clk"),
    ("lrst_n", "fifo_check.link_rst_n", "link"),
]

# registers as the edge finds them
COLUMNS = [
    ("wr_st", "fifo_check.u_fifo.wr_state"),
    ("wr_req", "fifo_check.u_fifo.wr_req"),
    ("wr_pnd", "fifo_check.u_fifo.wr_pend"),
    ("wr_ack", "fifo_check.u_fifo.wr_ack"),
    ("rd_st", "fifo_check.u_fifo.rd_state"),
    ("rd_req", "fifo_check.u_fifo.rd_req"),
    ("rd_pnd", "fifo_check.u_fifo.rd_pend"),
    ("rd_ack", "fifo_check.u_fifo.rd_ack"),
    ("rd_st>w", "fifo_check.u_fifo.rd_state_seen"),
    ("rd_req>w", "fifo_check.u_fifo.rd_req_seen"),
    ("rd_ack>w", "fifo_check.u_fifo.rd_ack_seen"),
    ("wr_st>r", "fifo_check.u_fifo.wr_state_seen"),
    ("wr_req>r", "fifo_check.u_fifo.wr_req_seen"),
    ("wr_ack>r", "fifo_check.u_fifo.wr_ack_seen"),
    ("wr_ptr", "fifo_check.u_fifo.wr_ptr"),
    ("rd_ptr", "fifo_check.u_fifo.rd_ptr"),
    ("held", "fifo_check.held"),
]

STATES = {0: "RUN", 1: "STOP", 3: "CLR", 2: "WAIT"}
STATE_COLUMNS = {"wr_st", "rd_st", "rd_st>w", "wr_st>r"}

# what each edge does
EVENTS = [
    ("push", "fifo_check.push", "clk"),
    ("wr_clear", "fifo_check.u_fifo.wr_clear", "clk"),
    ("pop", "fifo_check.pop", "link"),
    ("rd_clear", "fifo_check.u_fifo.rd_clear", "link"),
]


def read_vcd(path):
    names = {}
    scope = []
    changes = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                time = int(words[0][1:])
                changes[time] = {}
            elif time is not None:
                if words[0][0] == "b":
                    value, ident = words[0][1:], words[1]
                else:
                    value, ident = words[0][0], words[0][1:]
                for name in names.get(ident, []):
                    changes[time][name] = value
    # the solver's steps are ten time units apart, with its own clock event between them
    values = {}
    current = {}
    for time in sorted(changes):
        current.update(changes[time])
        if time % 10 == 0:
            values[time // 10] = dict(current)
    return values


def number(text):
    try:
        return int(text, 2)
    except (TypeError, ValueError):
        return None


def show(column, text):
    value = number(text)
    if value is None:
        return "?"
    if column in STATE_COLUMNS:
        return STATES[value]
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--all", action="store_true", help="every step, also those without an edge")
    args = parser.parse_args()

    values = read_vcd(args.vcd)
    steps = sorted(values)
    if not steps:
        sys.exit("no steps in " + args.vcd)

    entry = number(values[steps[0]].get("fifo_check.entry"))
    if entry is not None:
        print("entry followed by the shadow: %d" % entry)

    header = ["step", "edge"] + [column[0] for column in SAMPLED + COLUMNS] + ["events"]
    rows = [header]
    count = {"clk": 0, "link": 0}
    for step in steps:
        now = values[step]
        edge = {"clk": now.get("fifo_check.clk") == "1", "link": now.get("fifo_check.link_clk") == "1"}
        labels = []
        for domain, letter in (("clk", "c"), ("link", "l")):
            if edge[domain]:
                count[domain] += 1
                labels.append("%s%d" % (letter, count[domain]))
        if not labels and not args.all:
            continue
        sampled = [show(title, now.get(name)) if edge[domain] else "." for title, name, domain in SAMPLED]
        events = [title for title, name, domain in EVENTS if edge[domain] and now.get(name) == "1"]
        rows.append([str(step), "+".join(labels) or "-"] + sampled
                    + [show(title, now.get(name)) for title, name in COLUMNS] + [",".join(events)])

    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
