#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

LEVELS = ("rxl_link", "agung_rxl")
PARTITION = "rxl_link"
PARTITIONS_AT_TOP = 8
CHAINS_PER_PARTITION = 8
SHIFT_PERIOD_NS = 10
FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
RESET_PORTS = ("lrst_n", "rrst_n", "rst_n")
CLOCK_PORTS = ("lclk", "rclk")
WRITE_NETLIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")


def say(text):
    print(f"scan_shift_sim: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Netlists from the databases

def write_netlist(database, netlist):
    if not os.path.exists(database):
        fail(f"{database} is missing")
    log = netlist + ".log"
    env = dict(os.environ, CHECK_ODB=database, CHECK_NETLIST=netlist, CHECK_SPEF="")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", WRITE_NETLIST], env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot write the netlist of {database}: {error}")
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write {netlist} (see {log})")
    say(f"wrote {netlist} from {database}")


def module_ports(netlist, module):
    """Ports of a netlist's module: [(name, direction, width)]."""
    with open(netlist) as source:
        text = source.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        fail(f"{netlist} has no module {module}")
    ports = []
    for line in match.group(2).splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            ports.append((name, direction, width))
    if not ports:
        fail(f"no ports found for {module} in {netlist}")
    return ports


def cell_types(netlist):
    types = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    with open(netlist) as source:
        for kind, _ in pattern.findall(source.read()):
            if kind not in ("module", "input", "output", "inout", "wire"):
                types.add(kind)
    return types


# Cell models

def kit_modules(kit_dir):
    """Module name to (port order, declarations, whether it is a flop) for every cell of the kit's Verilog."""
    modules = {}
    for name in KIT_FILES:
        path = os.path.join(kit_dir, name)
        if not os.path.exists(path):
            fail(f"the kit's Verilog {path} is missing")
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, order, body = match.groups()
            order = [port.strip() for port in (order or "").split(",") if port.strip()]
            declarations = re.findall(r"^\s*((?:input|output)\s+[^;]+;)", body, re.M)
            modules[name] = (order, declarations, re.search(r"^\s*altos_dff\w*\s*\(", body, re.M) is not None)
    return modules


def rvt_twin(kind, kit):
    base = next((kind[:-len(flavor)] for flavor in FLAVORS if kind.endswith(flavor)), None)
    twin = f"{base}_ASAP7_75t_R" if base else None
    return twin if twin in kit else None


def write_cell_models(types, kit, known, path):
    """Models for the cells the kit's Verilog lacks, and a delayed copy of each flop. Returns the flops' new names."""
    lines = ["// Cell models for the scan simulation", "", "`timescale 1ns/1ps", ""]
    missing = []
    delayed = {}
    for kind in sorted(types - known):
        twin = rvt_twin(kind, kit)
        if twin is None:
            missing.append(kind)
            continue
        order, declarations, flop = kit[twin]
        if kind in kit and not flop:
            continue

        # Map an LVT or SLVT cell onto its RVT twin, since the kit's Verilog holds the RVT cells only
        name = f"{kind}_with_delay" if flop else kind
        lines.append(f"module {name} ({', '.join(order)});" if order else f"module {name};")
        lines += [f"  {declaration}" for declaration in declarations]
        if not flop:
            lines.append(f"  {twin} model ({', '.join(f'.{port}({port})' for port in order)});")
            lines += ["endmodule", ""]
            continue

        # Give each flop 10 ps from clock to output. The clock tree runs without delays, so a flop on a deeper branch
        # of it could otherwise take its neighbour's new value in the same edge.
        outputs = [port for declaration in declarations if declaration.startswith("output")
                   for port in re.split(r"[\s,;]+", declaration[len("output"):]) if port]
        lines += [f"  wire {port}_undelayed;" for port in outputs]
        connections = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})" for port in order)
        lines.append(f"  {twin} model ({connections});")
        lines += [f"  assign #0.01 {port} = {port}_undelayed;" for port in outputs]
        lines += ["endmodule", ""]
        delayed[kind] = name
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return delayed


def point_to_delayed_flops(netlist, delayed, copy):
    with open(netlist) as source:
        text = source.read()
    for kind, name in delayed.items():
        text = re.sub(rf"^(\s*){re.escape(kind)}(\s)", rf"\g<1>{name}\2", text, flags=re.M)
    with open(copy, "w") as out:
        out.write(text)


def write_blackbox(ports, path):
    lines = [f"// {PARTITION} black box", "", f"module {PARTITION} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  assign {name} = {width}'b0;")
    lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Chains

def read_chain_lengths(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    lengths = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                lengths[int(words[0])] = (words[1], int(words[2]))
            elif words and words[0] not in ("chain", "total"):
                fail(f"cannot read this line of {path}: {line.strip()}")
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def check_flop_count(netlist, chain_list):
    """The chain list must belong to the netlist: a flow run between the two would mix them."""
    with open(netlist) as source:
        flops = len(re.findall(r"^\s*SDF\w+\s", source.read(), re.M))
    listed = sum(length for _, length in read_chain_lengths(chain_list).values())
    if flops != listed:
        fail(f"{netlist} has {flops} scan flops and {chain_list} lists {listed}: the database and the chain list "
             f"are from different runs")


def expected_chains(level, blackbox, own_list, partition_list):
    own = read_chain_lengths(own_list)
    if level == PARTITION or blackbox:
        return own
    chains = dict(own)
    inner = read_chain_lengths(partition_list)
    for link in range(PARTITIONS_AT_TOP):
        for chain, (clock, length) in inner.items():
            chains[link * CHAINS_PER_PARTITION + chain] = (clock, length)
    return chains


# Testbench

def write_testbench(level, ports, width, cycles, path, stimulus, trace):
    lines = ["// Scan shift testbench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, direction, size in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{size - 1}:0] ' if size > 1 else ''}{name};")
    lines += ["", f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer trace;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  {level} dut (", connections, "  );", ""]

    # Hold the test inputs, release the resets and tie the rest low
    lines.append("  initial begin")
    for name, direction, size in ports:
        if direction != "input" or name in CLOCK_PORTS or name == "scan_in":
            continue
        value = 1 if name in ("scan_en", "test_mode") or name in RESET_PORTS else 0
        lines.append(f"    {name} = {size}'d{value};" if value == 0 else f"    {name} = {{{size}{{1'b1}}}};")
    for clock in CLOCK_PORTS:
        if any(name == clock for name, _, _ in ports):
            lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")
    half = SHIFT_PERIOD_NS / 2
    for clock in CLOCK_PORTS:
        if any(name == clock for name, _, _ in ports):
            lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += [
        "",
        "  // Drive one pattern bit per chain each cycle and record scan_out before the rising edge",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", pattern);",
        f"    trace = $fopen(\"{trace}\", \"w\");",
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      $fdisplay(trace, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError as error:
        fail(f"{command[0]} is not installed: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        with open(log) as source:
            tail = source.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} failed (see {log})")


# Check of each chain

def returned_after(sent, seen, start_search, stop_search):
    """The delay and inversion at which seen repeats sent from that delay on, or None."""
    for delay in range(start_search, stop_search):
        for invert in (0, 1):
            if all(seen[t] == str(int(sent[t - delay]) ^ invert) for t in range(delay, len(seen))):
                return delay, invert
    return None


def check_chains(chains, width, sent_rows, seen_rows):
    failures = 0
    for index in sorted(chains):
        clock, length = chains[index]
        column = width - 1 - index
        sent = [row[column] for row in sent_rows]
        seen = [row[column] for row in seen_rows]
        invert = length % 2
        window = seen[length:]
        expected = [str(int(bit) ^ invert) for bit in sent[:len(sent) - length]]
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for got, want in zip(window, expected) if got != want)
        polarity = "inverted" if invert else "as sent"
        if window and wrong == 0:
            say(f"ok   chain {index} ({clock}) returns {len(window)} bits {polarity} after {length} cycles")
            continue
        failures += 1
        found = returned_after(sent, seen, 1, len(seen) - 16)
        if found:
            delay, flipped = found
            detail = f"the pattern returns after {delay} cycles{' inverted' if flipped else ''}"
        else:
            detail = "the pattern never returns"
        say(f"FAIL chain {index} ({clock}, {length} flops): {wrong} of {len(window)} bits wrong, {unknown} unknown; "
            f"{detail}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--stage", default="place", help="database to write the netlists from: place or final")
    parser.add_argument("--odb", help="the level's database (default build/LEVEL/STAGE.odb)")
    parser.add_argument("--partition-odb", help="the partition's database for the top (default build/rxl_link/STAGE.odb)")
    parser.add_argument("--netlist", help="use this netlist of the level instead of writing one")
    parser.add_argument("--partition-netlist", help="use this netlist of the partition instead of writing one")
    parser.add_argument("--chains", help="chain list of the level (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-chains", help="chain list of the partition for the top")
    parser.add_argument("--blackbox", action="store_true", help="at the top, stub the partitions and check the top's chains")
    parser.add_argument("--extra-cycles", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--out", default="build/checks/scan", help="work folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = os.path.join(args.out, f"{args.level}_{args.stage}{'_blackbox' if args.blackbox else ''}")
    os.makedirs(work, exist_ok=True)
    origin = f"netlist {args.netlist}" if args.netlist else f"the {args.stage} database"
    say(f"{args.level} from {origin}{', partitions as black boxes' if args.blackbox else ''}, work folder {work}")

    # Write the netlists
    netlist = args.netlist
    if netlist is None:
        netlist = os.path.join(work, f"{args.level}.v")
        write_netlist(args.odb or f"build/{args.level}/{args.stage}.odb", netlist)
    elif not os.path.exists(netlist):
        fail(f"{netlist} is missing")
    sources = [netlist]
    if args.level != PARTITION:
        partition_netlist = args.partition_netlist
        if partition_netlist is None:
            partition_netlist = os.path.join(work, f"{PARTITION}.v")
            write_netlist(args.partition_odb or f"build/{PARTITION}/{args.stage}.odb", partition_netlist)
        elif not os.path.exists(partition_netlist):
            fail(f"{partition_netlist} is missing")
        if args.blackbox:
            stub = os.path.join(work, f"{PARTITION}_blackbox.v")
            write_blackbox(module_ports(partition_netlist, PARTITION), stub)
            sources.append(stub)
        else:
            sources.append(partition_netlist)
    sources.append("sim/fakeram7_64x256.sv")

    # Chain lists of the same runs
    own_list = args.chains or f"build/{args.level}/scan_chains.txt"
    partition_list = args.partition_chains or f"build/{PARTITION}/scan_chains.txt"
    check_flop_count(netlist, own_list)
    if args.level != PARTITION and not args.blackbox:
        check_flop_count(sources[1], partition_list)

    # Models for every cell
    types = set()
    for source in sources[:-1]:
        types |= cell_types(source)
    kit = kit_modules(kit_dir)
    models = os.path.join(work, "cell_models.v")
    delayed = write_cell_models(types, kit, {PARTITION, "fakeram7_64x256", args.level}, models)
    simulated = []
    for source in sources[:-1]:
        copy = os.path.join(work, os.path.basename(source).replace(".v", "_sim.v"))
        point_to_delayed_flops(source, delayed, copy)
        simulated.append(copy)
    sources = simulated + sources[-1:]
    say(f"{len(types)} cell types, {len(delayed)} of them flops, on the kit's models from {kit_dir}")

    # Pattern
    chains = expected_chains(args.level, args.blackbox, own_list, partition_list)
    ports = module_ports(netlist, args.level)
    width = dict((name, size) for name, _, size in ports).get("scan_in")
    if width is None or width != dict((name, size) for name, _, size in ports).get("scan_out"):
        fail("scan_in and scan_out are missing or of different widths")
    if max(chains) >= width:
        fail(f"chain {max(chains)} is beyond scan_in[{width - 1}:0]")
    cycles = max(length for _, length in chains.values()) + args.extra_cycles
    generator = random.Random(941)
    sent_rows = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    stimulus = os.path.join(work, "pattern.txt")
    with open(stimulus, "w") as out:
        out.write("\n".join(sent_rows) + "\n")
    trace = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    bench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(args.level, ports, width, cycles, bench, os.path.abspath(stimulus), os.path.abspath(trace))
    say(f"{len(chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, scan_en and test_mode at 1")

    # Compile and shift
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models]
        + sources + [os.path.join(kit_dir, name) for name in KIT_FILES], os.path.join(work, "iverilog.log"),
        args.timeout)
    say("compiled with Icarus Verilog")
    run(["vvp", "-n", binary], os.path.join(work, "vvp.log"), args.timeout)
    if not os.path.exists(trace):
        fail(f"the simulation wrote no {trace}")
    with open(trace) as source:
        seen_rows = [line.strip() for line in source if line.strip()]
    if len(seen_rows) != cycles or any(len(row) != width for row in seen_rows):
        fail(f"{trace} has {len(seen_rows)} rows of the {cycles} expected")

    failures = check_chains(chains, width, sent_rows, seen_rows)
    if failures:
        say(f"{args.level}: FAIL {failures} of {len(chains)} chains do not return the pattern")
        return 1
    say(f"{args.level}: PASS {len(chains)} chains return the pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
