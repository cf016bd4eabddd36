#!/usr/bin/env python3
# Registers behind asynchronous clears

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# A synchronizer's first flop is the one register that may take a value that an asynchronous clear changes.
# rxl_sync names it sync_stage1, and rxl_reset_sync retimes its output through hold_stage1.
FIRST_STAGES = ("sync_stage1", "hold_stage1")
KIT_LIBS = "platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVORS = ("LVT", "RVT", "SLVT")
KIT_MACROS = ("platforms/asap7/lib/NLDM/fakeram7_64x256.lib",)
WRITE_NETLIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
LISTED = 40


def say(text):
    print(f"async_clear: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.clocks = set()
        self.clears = set()


def read_liberty(path, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    cells = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        cell = Cell(start.group(1))
        pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^)\"]+?)\"?\s*\)\s*\{", body))
        for number, pin in enumerate(pins):
            name = pin.group(2).strip()
            if "[" in name:
                continue
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():stop])
            if direction is not None:
                cell.directions[name] = direction.group(1)
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                "clock_gating_integrated_cell" in body or macro:
            cell.sequential = True
        for attribute in re.finditer(r"\b(clocked_on|enable|clock_gate_clock_pin)\s*:\s*\"([^\"]+)\"", body):
            cell.clocks.update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
        for attribute in re.finditer(r"\b(clear|preset)\s*:\s*\"([^\"]+)\"", body):
            cell.clears.update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bclock_gate_clock_pin\s*:\s*true",
                               body):
            cell.clocks.add(pin.group(1))
        if not cell.directions:
            fail(f"{path}: cell {cell.name} has no pin with a direction")
        cells[cell.name] = cell
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def read_module_ports(path):
    with open(path) as source:
        text = strip_comments(source.read())
    header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        fail(f"{path} has no module header")
    cell = Cell(header.group(1))
    cell.sequential = True
    direction = None
    for port in header.group(2).split(","):
        found = re.match(r"\s*(input|output|inout)?\b.*?(\w+)\s*$", port, re.S)
        if found is None:
            fail(f"cannot read the port '{port.strip()}' of {path}")
        direction = found.group(1) or direction
        if direction is None:
            fail(f"port '{port.strip()}' of {path} has no direction")
        cell.directions[found.group(2)] = direction
    return {cell.name: cell}


# Netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[{}\[\]:,]|\S)")


def tokens(expression):
    found = []
    position = 0
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if match is None:
            break
        found.append(match.group(1))
        position = match.end()
    return found


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if any(char in "xXzZ" for char in digits):
        return ["CONST"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"CONST{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, expression, context):
        items = tokens(expression)
        bits, position = self.parse_items(items, 0, context)
        if position != len(items):
            fail(f"cannot read '{expression.strip()}' in {context}")
        return bits

    def parse_items(self, items, position, context):
        if position < len(items) and items[position] == "{":
            bits = []
            position += 1
            while True:
                part, position = self.parse_items(items, position, context)
                bits += part
                if position < len(items) and items[position] == ",":
                    position += 1
                    continue
                if position < len(items) and items[position] == "}":
                    return bits, position + 1
                fail(f"unclosed concatenation in {context}")
        if position >= len(items):
            return [], position
        token = items[position]
        if "'" in token:
            return constant_bits(token), position + 1
        name = self.name(token)
        position += 1
        if position < len(items) and items[position] == "[":
            first = int(items[position + 1])
            if items[position + 2] == ":":
                last = int(items[position + 3])
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 5
            return [f"{name}[{first}]"], position + 3
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position
        return [name], position


def read_netlist(path, top):
    with open(path) as source:
        text = strip_comments(source.read())
    match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    body = body[body.index(";") + 1:]
    netlist = Netlist()
    statements = split_statements(body)
    declaration = re.compile(r"^(input|output|inout|wire|reg)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    for statement in statements:
        found = declaration.match(statement)
        if found is None:
            continue
        kind, first, last, names = found.groups()
        for token in re.split(r"\s*,\s*", names.strip()):
            if not token:
                continue
            name = netlist.name(token.strip())
            if first is not None:
                netlist.ranges[name] = (int(first), int(last))
            if kind == "input":
                netlist.inputs.add(name)
            elif kind == "output":
                netlist.outputs.add(name)
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in statements:
        if not statement or declaration.match(statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = netlist.bits(left, statement)
            right_bits = netlist.bits(right, statement)
            if len(left_bits) != len(right_bits):
                fail(f"widths differ in '{statement}'")
            netlist.aliases += list(zip(left_bits, right_bits))
            continue
        found = instance.match(statement)
        if found is None:
            fail(f"cannot read the statement '{statement[:120]}'")
        cell_type, name, connections = found.groups()
        name = netlist.name(name)
        pins = {}
        for pin in re.finditer(r"\.\s*(\\\S+|\w+)\s*\(", connections):
            depth = 1
            position = pin.end()
            while depth and position < len(connections):
                if connections[position] == "(":
                    depth += 1
                elif connections[position] == ")":
                    depth -= 1
                position += 1
            expression = connections[pin.end():position - 1]
            pins[netlist.name(pin.group(1))] = netlist.bits(expression, name) if expression.strip() else []
        netlist.instances[name] = (netlist.name(cell_type), pins)
    expanded = set()
    for name in netlist.inputs:
        if name in netlist.ranges:
            first, last = netlist.ranges[name]
            expanded.update(f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1))
        else:
            expanded.add(name)
    netlist.inputs = expanded
    return netlist


# Nets joined by assigns

class Roots:
    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.join(left, right)

    def find(self, bit):
        if bit.startswith("CONST"):
            return "CONST"
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root == right_root:
            return
        if right_root == "CONST":
            left_root, right_root = right_root, left_root
        self.parent[right_root] = left_root


def register_name(instance):
    name = instance.split("$", 1)[0]
    name = name.rsplit(".", 1)[-1]
    return re.sub(r"\[\d+\]$", "", name)


def check(netlist, cells, roots):
    drivers = {}
    sinks = defaultdict(list)
    unknown = defaultdict(int)
    physical = 0
    for name, (cell_type, pins) in netlist.instances.items():
        cell = cells.get(cell_type)
        if cell is None and not any(pins.values()):
            physical += 1
            continue
        if cell is None:
            unknown[cell_type] += 1
            continue
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                fail(f"{name} ({cell_type}) has pin {pin}, which its Liberty lacks")
            for bit in bits:
                root = roots.find(bit)
                if direction == "output":
                    drivers[root] = (name, pin)
                else:
                    sinks[root].append((name, pin))
    if unknown:
        fail("cells without Liberty: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))
    say(f"{physical} cells without signal pins (fill, decap and tap) left out")

    # Find the origins of a net: ports, registers and macros behind its logic
    origin_memo = {}

    def origins(root):
        if root in origin_memo:
            return origin_memo[root]
        found = set()
        seen = {root}
        queue = deque([root])
        while queue:
            net = queue.popleft()
            if net == "CONST":
                continue
            driver = drivers.get(net)
            if driver is None:
                found.add(net if net in netlist.inputs else f"undriven {net}")
                continue
            instance, _ = driver
            cell_type, pins = netlist.instances[instance]
            cell = cells[cell_type]
            if cell_type.startswith(("TIEHI", "TIELO")):
                continue
            if cell.sequential:
                found.add(instance)
                continue
            for pin, bits in pins.items():
                if cell.directions[pin] != "output":
                    for bit in bits:
                        upstream = roots.find(bit)
                        if upstream not in seen:
                            seen.add(upstream)
                            queue.append(upstream)
        origin_memo[root] = frozenset(found)
        return origin_memo[root]

    # Collect the registers with a live asynchronous clear or preset
    clears_of = {}
    for name, (cell_type, pins) in netlist.instances.items():
        cell = cells.get(cell_type)
        if cell is None or not cell.sequential or not cell.clears:
            continue
        live = set()
        for pin in cell.clears:
            for bit in pins.get(pin, []):
                live |= origins(roots.find(bit))
        if live:
            clears_of[name] = frozenset(live)
    say(f"{len(clears_of)} registers with an asynchronous clear or preset")
    for name in sorted(clears_of):
        say(f"  cleared asynchronously: {name} by {', '.join(sorted(clears_of[name]))}")

    # Follow each cleared output through logic to the registers that take it
    violations = []
    allowed = defaultdict(int)
    for source, clear in sorted(clears_of.items()):
        cell_type, pins = netlist.instances[source]
        cell = cells[cell_type]
        queue = deque()
        seen = set()
        for pin, bits in pins.items():
            if cell.directions[pin] == "output":
                for bit in bits:
                    root = roots.find(bit)
                    if root not in seen and root != "CONST":
                        seen.add(root)
                        queue.append(root)
        while queue:
            net = queue.popleft()
            for instance, pin in sinks.get(net, []):
                sink_type, sink_pins = netlist.instances[instance]
                sink = cells[sink_type]
                if not sink.sequential:
                    for out_pin, bits in sink_pins.items():
                        if sink.directions[out_pin] == "output":
                            for bit in bits:
                                root = roots.find(bit)
                                if root not in seen and root != "CONST":
                                    seen.add(root)
                                    queue.append(root)
                    continue
                if pin in sink.clears:
                    allowed["clear of a register"] += 1
                elif pin in sink.clocks:
                    violations.append((source, instance, pin, "clock pin"))
                elif clears_of.get(instance) == clear:
                    allowed["register cleared with its source"] += 1
                elif register_name(instance) in FIRST_STAGES:
                    allowed["first flop of a synchronizer"] += 1
                else:
                    violations.append((source, instance, pin, "data"))
    for kind, count in sorted(allowed.items()):
        say(f"  pins reached that are the {kind}: {count}")
    return violations


def write_netlist(database, netlist):
    if not os.path.exists(database):
        fail(f"{database} is missing")
    log = netlist + ".log"
    environment = dict(os.environ, CHECK_ODB=database, CHECK_NETLIST=netlist, CHECK_SPEF="")
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", WRITE_NETLIST],
                                env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write {netlist} (see {log})")
    say(f"wrote {netlist} from {database}")


def main():
    parser = argparse.ArgumentParser(description="No register but a synchronizer's first flop may take, through "
                                                 "logic, an output that an asynchronous clear changes.")
    parser.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro or partition")
    parser.add_argument("--macro-rtl", action="append", default=[], help="RTL of a partition kept as a black box")
    parser.add_argument("--out", default="build/checks/async_clear")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    libraries = []
    for group in KIT_GROUPS:
        for flavor in KIT_FLAVORS:
            found = sorted(glob.glob(os.path.join(flow_home, KIT_LIBS.format(group=group, vt=flavor))))
            if not found:
                fail(f"no Liberty for {group} {flavor} under {flow_home}")
            libraries.append(found[-1])
    cells = {}
    for path in libraries:
        cells.update(read_liberty(path, macro=False))
    for path in [os.path.join(flow_home, macro) for macro in KIT_MACROS] + args.macro_lib:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        cells.update(read_liberty(path, macro=True))
    for path in args.macro_rtl:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        cells.update(read_module_ports(path))
    say(f"read {len(cells)} cells from {len(libraries) + len(KIT_MACROS) + len(args.macro_lib)} Liberty files and "
        f"{len(args.macro_rtl)} RTL headers")

    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist
    if args.odb:
        netlist_path = os.path.join(args.out, f"{args.top}.v")
        write_netlist(args.odb, netlist_path)
    if not netlist_path or not os.path.exists(netlist_path):
        fail(f"netlist {netlist_path} is missing")
    netlist = read_netlist(netlist_path, args.top)
    say(f"read {netlist_path}: {len(netlist.instances)} instances")
    if not any(cells[cell_type].sequential for cell_type, _ in netlist.instances.values() if cell_type in cells):
        fail(f"{netlist_path} has no register")

    violations = check(netlist, cells, Roots(netlist.aliases))
    if violations:
        for source, instance, pin, kind in violations[:LISTED]:
            say(f"  {instance} pin {pin} ({kind}) takes {source} through logic")
        if len(violations) > LISTED:
            say(f"  and {len(violations) - LISTED} more")
        registers = len({instance for _, instance, _, _ in violations})
        fail(f"registers that take an output that an asynchronous clear changes, none of them the first flop of a "
             f"synchronizer: {registers} ({netlist_path})")
    say(f"PASS no register but a synchronizer's first flop takes an asynchronously cleared output ({netlist_path})")


if __name__ == "__main__":
    main()
