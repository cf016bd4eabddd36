#!/usr/bin/env python3
"""Write derated setup and hold margins into a partition's timing view, and the input slew limit that they assume.

Usage: view_margins.py VIEW.lib MARGINS.tsv CLOCK

MARGINS.tsv comes from flow/view_margins.tcl in the session that wrote the view: port, edge, check, margin and input
slew in ps. Each scalar setup or hold constraint of the view becomes the larger of the model's value and the margin,
and each data input with a margin gets its slew as max_transition, so that the top's timing holds the partition's
inputs to the slew at which the margins were taken. The view is rewritten in place; a summary goes to standard output.
Fails when the table is empty or has an unparsed line, or when a margin that it gives has no arc in the view.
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


PIN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{\s*$')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^(\s*)capacitance\s*:")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(setup|hold)_rising\s*;")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(scalar\)\s*\{")
VALUES = re.compile(r'^(\s*values\(")([-0-9.eE+]+)("\);.*)$')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view, table, clock = sys.argv[1:]
    margins, slews = read_margins(table)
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
    with open(view, "w") as target:
        target.write("\n".join(out))
    print(f"view_margins: {view}: {raised} constraints raised to the derated margins, {kept} kept from the model; "
          f"largest rise {largest[0]:.1f} ps ({largest[1]}); max_transition on {limits} inputs")


if __name__ == "__main__":
    main()
