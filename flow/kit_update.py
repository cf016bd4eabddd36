#!/usr/bin/env python3
# Kit update: banned cells and raised wire capacitance

import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys

# The update as the kit states it
CAP_SCALE = 1.1
RAISED_LAYERS = [f"M{index}" for index in range(1, 8)]
BANNED_CLOCK_INVERTERS = 2
CORNERS = ["SS", "TT", "FF"]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def flow_settings(kit_tcl):
    """Threshold voltages, Liberty file names and dont_use patterns, as flow/kit.tcl sets them."""
    with open(kit_tcl) as source:
        text = source.read()
    vts = re.search(r"set vt_list \{([^}]*)\}", text).group(1).split()
    libs = re.findall(r"\$lib_dir/(asap7sc7p5t_\w+?)_\$\{vt\}_SS_(nldm_\w+\.lib(?:\.gz)?)", text)
    dont_use = re.search(r"set dont_use \{([^}]*)\}", text).group(1).split()
    if not vts or not libs or not dont_use:
        sys.exit(f"kit_update: cannot read the flavors, libraries or dont_use list from {kit_tcl}")
    return vts, libs, dont_use


# Liberty

def read_liberty(path):
    """Cells of a Liberty file: {name: {area, inputs, outputs {pin: function}, max_cap {pin: fF}, ff, latch}}."""
    cells = {}
    cell = None
    pin = None
    group = None
    depth = 0
    with open_text(path) as source:
        for line in source:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            text = line.strip()
            match = re.match(r"(cell|pin|pg_pin|ff|latch|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if match:
                kind, name = match.groups()
                if kind == "cell" and depth == 1:
                    cell = {"area": None, "inputs": [], "outputs": {}, "max_cap": {}, "ff": None, "latch": None}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and depth == 2:
                    pin = {"name": name, "direction": None, "function": None, "depth": depth + 1}
                elif kind in ("ff", "latch") and cell is not None:
                    group = {"kind": kind, "depth": depth + 1}
                    cell[kind] = group
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if pin is not None and depth == pin["depth"]:
                    if key in ("direction", "function"):
                        pin[key] = value.strip()
                    elif key == "max_capacitance":
                        cell["max_cap"][pin["name"]] = float(value)
                elif group is not None and depth == group["depth"]:
                    group[key] = value.strip()
                elif key == "area" and depth == 2:
                    cell["area"] = float(value)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin["depth"]:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if group is not None and depth < group["depth"]:
                group = None
            if depth <= 1:
                cell = None
    return cells


def parse_function(text):
    """A Liberty function as a Python callable of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            right = term()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            right = xor_term()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    return expression()


def truth_table(function, pins):
    evaluate = parse_function(function)
    return tuple(bool(evaluate(dict(zip(pins, bits)))) for bits in itertools.product((False, True), repeat=len(pins)))


def set_partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for partition in set_partitions(rest):
        yield [[first]] + partition
        for index in range(len(partition)):
            yield partition[:index] + [[first] + partition[index]] + partition[index + 1:]


def and_or_form(function, pins):
    """("AOI" or "OAI", groups) where the function is a one-level and-or-invert or or-and-invert of all its inputs."""
    table = truth_table(function, pins)
    for partition in set_partitions(list(pins)):
        if len(partition) < 2 or max(len(group) for group in partition) < 2:
            continue
        aoi = []
        oai = []
        for bits in itertools.product((False, True), repeat=len(pins)):
            values = dict(zip(pins, bits))
            aoi.append(not any(all(values[pin] for pin in group) for group in partition))
            oai.append(not all(any(values[pin] for pin in group) for group in partition))
        ordered = sorted(partition, key=lambda group: (-len(group), group))
        if tuple(aoi) == table:
            return "AOI", ordered
        if tuple(oai) == table:
            return "OAI", ordered
    return None, None


def drive(name):
    """Drive strength as the kit's cell name gives it: x1, xp5 (0.5), x5p33 (5.33), x12f (12)."""
    match = re.search(r"x(\d*)(?:p(\d+))?f?(?:DC)?_ASAP7", name)
    if not match:
        return None
    whole, fraction = match.groups()
    return float(f"{whole or 0}.{fraction or 0}")


def flop_signature(cell):
    """A flop's function without its name: clock, next state, clear, preset and outputs over its own pins."""
    ff = cell["ff"]
    pins = sorted(cell["inputs"])
    parts = [",".join(pins)]
    for key in ("clocked_on", "next_state", "clear", "preset"):
        if key in ff:
            parts.append(f"{key}={truth_table(ff[key], pins)}")
    for pin, function in sorted(cell["outputs"].items()):
        parts.append(f"{pin}={function}")
    return "|".join(parts)


# Banned cells

def find_banned(cells, flavors, dont_use):
    """The banned cells by rule, the replacement recipes, and the three-level gates that stay allowed."""
    banned = {}
    kept = []

    # Four-input AOI and OAI gates in every flavor
    forms = {}
    for name, cell in sorted(cells.items()):
        if len(cell["outputs"]) != 1 or cell["ff"] or cell["latch"]:
            continue
        function = next(iter(cell["outputs"].values()))
        if not function or len(cell["inputs"]) not in (3, 4):
            continue
        kind, groups = and_or_form(function, cell["inputs"])
        if kind:
            forms[name] = (kind, groups)
            if len(cell["inputs"]) == 4:
                label = kind + "".join(str(len(group)) for group in groups)
                banned[name] = f"four-input {kind} ({label}: {' '.join('(' + ' '.join(g) + ')' for g in groups)})"
        elif len(cell["inputs"]) == 4 and re.match(r"(A\d?O\d?A|O\d?A\d?O)", name):
            kept.append(name)

    # Smallest-drive SLVT flop of each function
    families = {}
    for name, cell in cells.items():
        if cell["ff"] and name.endswith("_ASAP7_75t_SL"):
            families.setdefault(flop_signature(cell), []).append(name)
    for members in families.values():
        members.sort(key=lambda name: (drive(name), name))
        smallest = members[0]
        sizes = ", ".join(f"{drive(member):g}" for member in members)
        banned[smallest] = f"smallest-drive SLVT flop of its function (drives {sizes})"

    # Two smallest clock inverters in every flavor
    # The kit marks no cell as a clock cell in Liberty; its clock inverters are the CKINV cells, inverters by function.
    for flavor in flavors:
        inverters = [name for name, cell in cells.items()
                     if name.startswith("CKINV") and name.endswith(f"_ASAP7_75t_{flavor}")
                     and len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == [f"!{cell['inputs'][0]}"]]
        inverters.sort(key=lambda name: (drive(name), name))
        for name in inverters[:BANNED_CLOCK_INVERTERS]:
            banned[name] = f"clock inverter, drive {drive(name):g}, {inverters.index(name) + 1} of {len(inverters)}"
    return banned, forms, kept


def allowed(name, banned, dont_use):
    return name not in banned and not any(fnmatch.fnmatch(name, pattern) for pattern in dont_use)


def flavor_of(name):
    return name.rsplit("_", 1)[1]


def pick(candidates, floor):
    """The smallest drive not below the floor, or else the largest there is."""
    candidates = sorted(candidates, key=lambda name: (drive(name), name))
    for name in candidates:
        if drive(name) >= floor:
            return name
    return candidates[-1] if candidates else None


def check_split(name, cell, core, core_map, partner, partner_map):
    """Refuse a split whose two gates differ from the banned cell in any input state."""
    pins = cell["inputs"]
    original = parse_function(next(iter(cell["outputs"].values())))
    core_function = parse_function(next(iter(core["outputs"].values())))
    partner_function = parse_function(next(iter(partner["outputs"].values())))
    for bits in itertools.product((False, True), repeat=len(pins)):
        values = dict(zip(pins, bits))
        middle = partner_function({pin: values[source] for pin, source in partner_map.items()})
        result = core_function({pin: middle if source == "@" else values[source] for pin, source in core_map.items()})
        if bool(result) != bool(original(values)):
            sys.exit(f"kit_update: the split of {name} differs from it at {values}")


def recipes(cells, banned, forms, dont_use, flavors):
    """Replacement of each banned cell: {banned: (kind, detail)}."""
    result = {}
    for name in sorted(banned):
        flavor = flavor_of(name)
        cell = cells[name]

        # A four-input gate becomes a three-input gate of its kind fed by a two-input gate
        # AOI22 = AOI21 (A1, A2, AND2 (B1, B2)), AOI211 = AOI21 (A1, A2, OR2 (B, C)), AOI31 = AOI21 (AND2 (A1, A2), A3, B),
        # and the OAI gates alike with AND and OR exchanged.
        if name in forms:
            kind, groups = forms[name]
            cores = [other for other, (other_kind, other_groups) in forms.items()
                     if other_kind == kind and sorted(len(g) for g in other_groups) == [1, 2]
                     and flavor_of(other) == flavor and allowed(other, banned, dont_use)]
            core = pick(cores, drive(name))
            core_groups = forms[core][1]
            sizes = sorted(len(group) for group in groups)
            if sizes == [2, 2]:
                partner_function = "AND" if kind == "AOI" else "OR"
                direct, merged = groups[0], groups[1]
                core_map = {core_groups[0][0]: direct[0], core_groups[0][1]: direct[1], core_groups[1][0]: "@"}
            elif sizes == [1, 1, 2]:
                partner_function = "OR" if kind == "AOI" else "AND"
                direct, merged = groups[0], [groups[1][0], groups[2][0]]
                core_map = {core_groups[0][0]: direct[0], core_groups[0][1]: direct[1], core_groups[1][0]: "@"}
            elif sizes == [1, 3]:
                partner_function = "AND" if kind == "AOI" else "OR"
                merged, rest = groups[0][:2], groups[0][2]
                core_map = {core_groups[0][0]: "@", core_groups[0][1]: rest, core_groups[1][0]: groups[1][0]}
            else:
                sys.exit(f"kit_update: no recipe for {name} with groups {groups}")
            partners = [other for other, other_cell in cells.items()
                       if flavor_of(other) == flavor and len(other_cell["inputs"]) == 2
                       and not other_cell["ff"] and not other_cell["latch"]
                       and len(other_cell["outputs"]) == 1 and allowed(other, banned, dont_use)
                       and truth_table(next(iter(other_cell["outputs"].values())), other_cell["inputs"])
                       == truth_table(f"{other_cell['inputs'][0]} {'*' if partner_function == 'AND' else '+'} "
                                      f"{other_cell['inputs'][1]}", other_cell["inputs"])]
            partner = pick(partners, 0)
            partner_cell = cells[partner]
            partner_map = dict(zip(partner_cell["inputs"], merged))
            check_split(name, cell, cells[core], core_map, partner_cell, partner_map)
            result[name] = ("split", {
                "core": core, "core_pins": core_map, "core_output": next(iter(cells[core]["outputs"])),
                "partner": partner, "partner_pins": partner_map, "partner_output": next(iter(partner_cell["outputs"])),
                "output": next(iter(cell["outputs"])), "swappable": sizes == [2, 2],
            })
            continue

        # A flop or clock inverter takes the next drive of its function in its flavor, else the same drive in the
        # next flavor
        if cell["ff"]:
            same = [other for other, other_cell in cells.items()
                    if other_cell["ff"] and flop_signature(other_cell) == flop_signature(cell)]
        else:
            same = [other for other, other_cell in cells.items()
                    if other.startswith("CKINV") and other_cell["outputs"] == cell["outputs"]]
        larger = [other for other in same
                  if flavor_of(other) == flavor and drive(other) > drive(name) and other not in banned]
        if larger:
            target = pick(larger, drive(name))
        else:
            order = [VT_TAGS[vt] for vt in flavors]
            others = [other for other in same if other not in banned and drive(other) == drive(name)]
            others.sort(key=lambda other: order.index(flavor_of(other)))
            target = others[0] if others else None
        if target is None:
            sys.exit(f"kit_update: no allowed replacement for {name}")
        result[name] = ("swap", {"target": target})
    return result


# Physical views

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            name = None
            for line in source:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
                    name = None
    return sizes


# Raised capacitance

def raise_layer_rc(source_path, target_path):
    rows = []
    lines = [f"# Generated by flow/kit_update.py from {source_path}: capacitance of {RAISED_LAYERS[0]} to "
             f"{RAISED_LAYERS[-1]} and of the average wires times {CAP_SCALE}\n"]
    with open(source_path) as source:
        for line in source:
            match = re.match(r"(set_(?:layer|wire)_rc\s+(?:-layer\s+(\S+)|(-signal|-clock))\s.*-capacitance\s+)(\S+)(.*)",
                             line)
            if match and (match.group(2) in RAISED_LAYERS or match.group(3)):
                before = float(match.group(4))
                after = before * CAP_SCALE
                rows.append((match.group(2) or match.group(3), before, after))
                line = f"{match.group(1)}{after:.6E}{match.group(5)}\n"
            lines.append(line)
    if {row[0] for row in rows} < set(RAISED_LAYERS):
        sys.exit(f"kit_update: {source_path} lacks some of {RAISED_LAYERS}")
    with open(target_path, "w") as target:
        target.writelines(lines)
    return rows


def raise_rcx_rules(source_path, target_path):
    """Scale the coupling and fringe columns of every capacitance table of the raised layers."""
    raised = {int(layer[1:]) for layer in RAISED_LAYERS}
    lines = []
    metal = None
    table = None
    in_rows = False
    changed = 0
    first_rows = {}
    with open(source_path) as source:
        for line in source:
            header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if header:
                metal = int(header.group(1))
                table = header.group(2)
                in_rows = False
                key = (metal, line.split()[2:])
            elif line.startswith("DIST"):
                in_rows = True
            elif line.startswith("END DIST"):
                in_rows = False
            elif in_rows and metal in raised and table != "RESOVER":
                values = line.split()
                if len(values) != 4:
                    sys.exit(f"kit_update: unexpected row in {source_path}: {line.strip()}")
                before = float(values[1]) + float(values[2])
                values[1] = f"{float(values[1]) * CAP_SCALE:g}"
                values[2] = f"{float(values[2]) * CAP_SCALE:g}"
                line = " ".join(values) + "\n"
                changed += 1
                if table == "OVER" and key[1] == ["OVER", "0"] and metal not in first_rows:
                    first_rows[metal] = (float(values[0]), before, float(values[1]) + float(values[2]))
            lines.append(line)
    if not changed:
        sys.exit(f"kit_update: no capacitance rows found in {source_path}")
    with open(target_path, "w") as target:
        target.writelines(lines)
    note_path = target_path + ".txt"
    with open(note_path, "w") as note:
        note.write(f"# Generated by flow/kit_update.py: {target_path} is {source_path} with the coupling and fringe "
                   f"capacitance of Metal {min(raised)} to {max(raised)} times {CAP_SCALE}\n")
    return changed, first_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--settings", default="flow/kit.tcl")
    parser.add_argument("--out", default="build/kit_update")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the Liberty of every corner and flavor that the flow uses
    vts, libs, dont_use = flow_settings(args.settings)
    flavors = [VT_TAGS[vt] for vt in vts]
    by_corner = {}
    for corner in CORNERS:
        cells = {}
        for vt in vts:
            for prefix, suffix in libs:
                path = os.path.join(args.kit, "lib", "NLDM", f"{prefix}_{vt}_{corner}_{suffix}")
                if not os.path.exists(path):
                    sys.exit(f"kit_update: {path} is missing")
                cells.update(read_liberty(path))
        by_corner[corner] = cells
        print(f"kit_update: {corner}: {len(cells)} cells in {len(vts) * len(libs)} Liberty files of {' '.join(vts)}")

    # Find the banned cells at each corner, which must agree
    found = {}
    for corner, cells in by_corner.items():
        found[corner] = find_banned(cells, flavors, dont_use)
    banned, forms, kept = found["TT"]
    for corner in CORNERS:
        if set(found[corner][0]) != set(banned):
            sys.exit(f"kit_update: the banned cells at {corner} differ from those at TT")
    cells = by_corner["TT"]
    plan = recipes(cells, banned, forms, dont_use, vts)

    # Check the physical views of the banned cells and their replacements
    lefs = sorted(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs = [path for path in lefs if re.search(r"_28_(" + "|".join(flavors) + r")_1x_", path)]
    sizes = lef_sizes(lefs)
    used = set(banned)
    for kind, detail in plan.values():
        used.update([detail["target"]] if kind == "swap" else [detail["core"], detail["partner"]])
    missing = sorted(name for name in used if name not in sizes)
    if missing:
        sys.exit(f"kit_update: no LEF macro for {' '.join(missing)}")

    # Write the banned list and the replacements
    with open(os.path.join(args.out, "banned.txt"), "w") as listing:
        listing.write("# Generated by flow/kit_update.py: cells that the kit update bans, with the rule that bans each\n")
        for name in sorted(banned):
            listing.write(f"{name}  {banned[name]}\n")
    with open(os.path.join(args.out, "kit_update.tcl"), "w") as script:
        script.write("# Generated by flow/kit_update.py: the kit update's banned cells and their replacements\n")
        script.write("set kit_banned {\n" + "".join(f"    {name}\n" for name in sorted(banned)) + "}\n")
        script.write("set kit_swaps {\n")
        for name, (kind, detail) in sorted(plan.items()):
            if kind == "swap":
                script.write(f"    {name} {detail['target']}\n")
        script.write("}\n")
        script.write("set kit_splits {\n")
        for name, (kind, detail) in sorted(plan.items()):
            if kind == "split":
                pins = lambda mapping: " ".join(f"{key} {value}" for key, value in mapping.items())
                script.write(f"    {name} {{core {detail['core']} core_pins {{{pins(detail['core_pins'])}}} "
                             f"core_output {detail['core_output']} partner {detail['partner']} "
                             f"partner_pins {{{pins(detail['partner_pins'])}}} partner_output {detail['partner_output']} "
                             f"output {detail['output']} swappable {int(detail['swappable'])}}}\n")
        script.write("}\n")
    print(f"kit_update: {len(banned)} banned cells, in {args.out}/banned.txt")
    for name in sorted(banned, key=lambda name: (banned[name].split()[0], name)):
        kind, detail = plan[name]
        if kind == "swap":
            action = f"-> {detail['target']}"
        else:
            action = f"-> {detail['core']} + {detail['partner']}"
        print(f"kit_update: banned {name:28s} {sizes[name][0]:5.3f} um  {banned[name]}  {action}")
    for name in sorted(kept):
        print(f"kit_update: allowed {name}: four inputs in three levels, not a one-level AOI or OAI")

    # Raise the capacitance of the flow's RC settings
    rows = raise_layer_rc(os.path.join(args.kit, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))
    print(f"kit_update: {args.out}/setRC.tcl, capacitance in fF/um")
    for layer, before, after in rows:
        print(f"kit_update: setRC {layer:8s} {before:.6E} -> {after:.6E}")

    # Raise the capacitance of the extraction rules
    changed, first_rows = raise_rcx_rules(os.path.join(args.kit, "rcx_patterns.rules"),
                                          os.path.join(args.out, "rcx_patterns.rules"))
    print(f"kit_update: {args.out}/rcx_patterns.rules, {changed} capacitance rows scaled by {CAP_SCALE}")
    for metal, (spacing, before, after) in sorted(first_rows.items()):
        print(f"kit_update: rcx M{metal} over substrate at {spacing:g} um spacing, coupling + fringe "
              f"{before:.4e} -> {after:.4e} pF/um")


if __name__ == "__main__":
    main()
