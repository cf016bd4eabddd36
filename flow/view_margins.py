#!/usr/bin/env python3
"""Write derated setup and hold margins into a partition's timing view, and the input slew limit that they assume.

Usage: view_margins.py VIEW.lib MARGINS.tsv CLOCK [SHIFTS.tsv]

MARGINS.tsv comes from flow/view_margins.tcl in the session that wrote the view: port, edge, check, margin and input
slew in ps. Each scalar setup or hold constraint of the view becomes the larger of the model's value and the margin,
and each data input with a margin gets its slew as max_transition, so that the top's timing holds the partition's
inputs to the slew at which the margins were taken. With SHIFTS.tsv (from view_output_shifts, for a fast view), each
output's clock-to-output arcs move by the earliest arrival less the latest. The view is rewritten in place; a summary
goes to standard output. Fails when a table is empty or has an unparsed line, or when a margin or shift that it gives
has no arc in the view.
"""

import re
import sys


def read_margins(path):
    margins = {}
    slews = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"view_margins: unparsed line in {path}: {line.rstrip()}")
            port, edge, check, value, slew = fields
            if edge not in ("rise", "fall") or check not in ("setup", "hold"):
                sys.exit(f"view_margins: unparsed line in {path}: {line.rstrip()}")
            margins[(port, check, edge)] = float(value)
            slews[port] = float(slew)
    if not margins:
        sys.exit(f"view_margins: no margins in {path}")
    return margins, slews


def read_shifts(path):
    shifts = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("rise", "fall"):
                sys.exit(f"view_margins: unparsed line in {path}: {line.rstrip()}")
            value = float(fields[2])
            if value > 0:
                sys.exit(f"view_margins: an earliest arrival after the latest in {path}: {line.rstrip()}")
            shifts[(fields[0], fields[1])] = value
    if not shifts:
        sys.exit(f"view_margins: no shifts in {path}")
    return shifts


PIN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{\s*$')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^(\s*)capacitance\s*:")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(setup|hold)_rising\s*;")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(scalar\)\s*\{")
VALUES = re.compile(r'^(\s*values\(")([-0-9.eE+]+)("\);.*)$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
EDGE_TYPE = re.compile(r"^\s*timing_type\s*:\s*rising_edge\s*;")
DELAY = re.compile(r"^\s*cell_(rise|fall)\(")
TABLE = re.compile(r'^(\s*values\(")([-0-9.eE+, ]+)("\);.*)$')


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    view, table, clock = sys.argv[1:4]
    margins, slews = read_margins(table)
    shifts = read_shifts(sys.argv[4]) if len(sys.argv) == 5 else {}
    related = None
    clocked = False
    delay_edge = None
    shifted = set()
    lines = open(view).read().split("\n")

    out = []
    pin = None
    direction = None
    check = None
    edge = None
    seen = set()
    raised = kept = limits = 0
    largest = (0.0, "")
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, direction, check, edge = match.group(2), None, None, None
            related, clocked, delay_edge = None, False, None
            out.append(line)
            continue
        match = RELATED.match(line)
        if match:
            related, clocked, delay_edge = match.group(1), False, None
        if EDGE_TYPE.match(line):
            clocked = True
        match = DELAY.match(line)
        if match:
            delay_edge = match.group(1)
        match = TABLE.match(line)
        if shifts and delay_edge and line.strip().startswith("values(") and not match:
            sys.exit(f"view_margins: unparsed delay table in {view}: {line.strip()}")
        if match and shifts and direction == "output" and related == clock and clocked and delay_edge:
            key = (pin, delay_edge)
            if key not in shifts:
                sys.exit(f"view_margins: no shift for the {delay_edge} arc of output {pin}")
            values = [float(value) + shifts[key] for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            shifted.add(key)
            delay_edge = None
            out.append(line)
            continue
        match = DIRECTION.match(line)
        if match and pin is not None:
            direction = match.group(1)
        match = CAPACITANCE.match(line)
        if match and pin is not None and direction == "input" and pin != clock and pin in slews:
            out.append(line)
            out.append(f"{match.group(1)}max_transition : {slews[pin]:.5f};")
            limits += 1
            continue
        match = TIMING_TYPE.match(line)
        if match:
            check = match.group(1)
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(1)
        match = VALUES.match(line)
        if match and pin is not None and check is not None and edge is not None:
            key = (pin, check, edge)
            model = float(match.group(2))
            if key in margins:
                seen.add(key)
                value = margins[key]
                if value > model:
                    raised += 1
                    if value - model > largest[0]:
                        largest = (value - model, f"{check} {edge} at {pin}")
                    line = f"{match.group(1)}{value:.5f}{match.group(3)}"
                else:
                    kept += 1
            else:
                kept += 1
            edge = None
        out.append(line)

    missing = sorted(set(margins) - seen)
    if missing:
        names = ", ".join(f"{c} {e} at {p}" for p, c, e in missing[:5])
        sys.exit(f"view_margins: {len(missing)} margins have no arc in {view}: {names}")
    unused = sorted(set(shifts) - shifted)
    if unused:
        names = ", ".join(f"{e} at {p}" for p, e in unused[:5])
        sys.exit(f"view_margins: {len(unused)} shifts have no arc in {view}: {names}")
    with open(view, "w") as target:
        target.write("\n".join(out))
    print(f"view_margins: {view}: {raised} constraints raised to the derated margins, {kept} kept from the model; "
          f"largest rise {largest[0]:.1f} ps ({largest[1]}); max_transition on {limits} inputs")
    if shifts:
        earliest = min(shifts.values())
        print(f"view_margins: {view}: {len(shifted)} output arcs moved to their earliest paths, "
              f"by {-max(shifts.values()):.1f} to {-earliest:.1f} ps")


if __name__ == "__main__":
    main()
