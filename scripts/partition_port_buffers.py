#!/usr/bin/env python3
# Port buffers of the partition and the top's pass-through ports

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PARTITION = "rxl_link"
TOP = "agung_rxl"
COPIES = 8
CLOCK = "lclk"
BUFFERS = ("BUF", "HB")
EXTRA_LOAD = "BUFx2_ASAP7_75t_R"
SHOWN = 10


def say(text):
    print(f"port_buffers: {text}", flush=True)


class Missing(Exception):
    pass


def bit_order(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index.rstrip("]").isdigit() else -1


# Measured inside OpenROAD

def open_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def signal_bterms(block):
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            yield bterm, net


def pins_of(net):
    return [[iterm.getInst().getName(), iterm.getInst().getMaster().getName(), iterm.getMTerm().getName(),
             iterm.getIoType(), iterm.getInst().getMaster().isBlock()] for iterm in net.getITerms()]


def measure(path):
    """Every signal port of a database with what its net meets, and the blocks it holds."""
    _, block = open_block(path)
    ports = {}
    for bterm, net in signal_bterms(block):
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "pins": pins_of(net),
                                  "ports": sorted(other.getName() for other in net.getBTerms())}
    blocks = [[inst.getName(), inst.getMaster().getName()] for inst in block.getInsts() if inst.getMaster().isBlock()]
    abstract = {}
    master = block.getDataBase().findMaster(PARTITION)
    if master is not None:
        abstract = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                    if mterm.getSigType() not in ("POWER", "GROUND")}
    return {"ports": ports, "blocks": blocks, "abstract": abstract}


def add_load(path, out, name):
    """A second load on the net of one top port."""
    import odb

    database, block = open_block(path)
    net = block.findBTerm(name).getNet()
    net.setDoNotTouch(False)
    buffer = odb.dbInst_create(block, database.findMaster(EXTRA_LOAD), "port_buffers_extra_load")
    buffer.findITerm("A").connect(net)
    odb.write_db(database, out)
    return f"{EXTRA_LOAD} port_buffers_extra_load/A added to the net of {name}"


def add_series_buffer(path, out, name):
    """A buffer in the top between one port and its partition pin."""
    import odb

    database, block = open_block(path)
    net = block.findBTerm(name).getNet()
    net.setDoNotTouch(False)
    pin = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()][0]
    between = odb.dbNet_create(block, "port_buffers_between")
    pin.disconnect()
    pin.connect(between)
    buffer = odb.dbInst_create(block, database.findMaster(EXTRA_LOAD), "port_buffers_series")
    if pin.getIoType() == "INPUT":
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(between)
    else:
        buffer.findITerm("A").connect(between)
        buffer.findITerm("Y").connect(net)
    odb.write_db(database, out)
    return f"{EXTRA_LOAD} port_buffers_series between {name} and {pin.getInst().getName()}/{pin.getMTerm().getName()}"


def remove_input_buffer(path, out, prefixes):
    """Take out the port buffer of the first input whose loads then are not a single buffer."""
    import odb

    database, block = open_block(path)
    for bterm, net in sorted(signal_bterms(block), key=lambda pair: bit_order(pair[0].getName())):
        if not bterm.getName().startswith(prefixes) or bterm.getIoType() != "INPUT":
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1:
            continue
        buffer = iterms[0].getInst()
        output = buffer.findITerm("Y")
        loads = [iterm for iterm in output.getNet().getITerms() if iterm.getInst() != buffer]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(BUFFERS):
            continue
        change = (f"{buffer.getMaster().getName()} {buffer.getName()} behind {bterm.getName()} removed, "
                  f"its {len(loads)} load{'s' if len(loads) != 1 else ''} moved onto the port's net")
        behind = output.getNet()
        for touched in (net, behind):
            touched.setDoNotTouch(False)
        buffer.setDoNotTouch(False)
        for load in loads:
            load.disconnect()
            load.connect(net)
        odb.dbInst_destroy(buffer)
        odb.dbNet_destroy(behind)
        odb.write_db(database, out)
        return bterm.getName(), change
    raise RuntimeError("no input port buffer to remove")


def inside_openroad():
    with open(os.environ["PORT_BUFFERS_REQUEST"]) as source:
        request = json.load(source)
    if request["action"] == "measure":
        result = {"partition": measure(request["partition"]), "top": measure(request["top"])}
    else:
        bad = request["bad"]
        result = {"load": add_load(request["top"], bad["load"], request["top_port"])}
        if request["series_port"]:
            result["series"] = add_series_buffer(request["top"], bad["series"], request["series_port"])
        result["removed_port"], result["removed"] = remove_input_buffer(request["partition"], bad["removed"],
                                                                         tuple(request["partition_prefixes"]))
    with open(os.environ["PORT_BUFFERS_RESULT"], "w") as out:
        json.dump(result, out)


def run_openroad(request, work):
    """Run one request through this script in OpenROAD and return its result."""
    os.makedirs(work, exist_ok=True)
    request_path = os.path.join(work, f"{request['action']}_request.json")
    result_path = os.path.join(work, f"{request['action']}_result.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(request_path, "w") as out:
        json.dump(request, out)
    env = dict(os.environ, PORT_BUFFERS_INSIDE="1", PORT_BUFFERS_REQUEST=request_path, PORT_BUFFERS_RESULT=result_path)
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)], env=env,
                             timeout=900, capture_output=True, text=True)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"cannot run openroad: {error}")
    if run.returncode != 0 or not os.path.exists(result_path):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise Missing(f"openroad failed on the {request['action']} request")
    with open(result_path) as source:
        return json.load(source)


# Judged outside

def report_ports(path):
    """Count and named ports of the sign-off report's port_buffers row."""
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        raise Missing(f"cannot read {path}: {error}")
    if report.get("top") != TOP:
        raise Missing(f"{path} is the report of {report.get('top')}, not {TOP}")
    check = report.get("checks", {}).get("electrical")
    if check is None or "electrical" in report.get("not_run", []):
        raise Missing(f"{path} has no electrical check")
    items = [item for item in check.get("items", []) if item.get("name") == "port_buffers"]
    if len(items) != 1:
        raise Missing(f"{path} has no port_buffers row")
    item = items[0]
    if item.get("status") == "pass":
        return 0, []

    # "4256 ports meet logic with no buffer or pad between: a, b, c, d, e and 4251 more"
    text = item.get("text", "")
    match = re.fullmatch(r"(\d+) ports? meets? logic with no buffer or pad between: (.+?)(?: and (\d+) more)?", text)
    if item.get("status") != "fail" or match is None:
        raise Missing(f"{path}: unparsed port_buffers row ({item.get('status')}: {text})")
    count = int(match.group(1))
    names = [name.strip() for name in match.group(2).split(",")]
    if len(names) + int(match.group(3) or 0) != count:
        raise Missing(f"{path}: the port_buffers row names {len(names)} ports and counts {count}")
    return count, names


def judge_partition(ports):
    """Ports of the partition with exactly one buffer behind the pin, or in front of an output."""
    buffered = {}
    unread = []
    unbuffered = []
    for name, port in sorted(ports.items(), key=lambda pair: bit_order(pair[0])):
        if name == CLOCK:
            continue
        pins = port["pins"]
        if not pins and port["direction"] == "INPUT":
            unread.append(name)
            continue
        side = "INPUT" if port["direction"] == "INPUT" else "OUTPUT"
        if (len(pins) == 1 and len(port["ports"]) == 1 and pins[0][1].startswith(BUFFERS) and pins[0][3] == side):
            buffered[name] = port["direction"]
        else:
            unbuffered.append([name, pins])
    return buffered, unread, unbuffered


def describe(pins):
    if not pins:
        return "nothing"
    shown = ", ".join(f"{inst}/{mterm} ({master})" for inst, master, mterm, *_ in pins[:4])
    return shown + (f" and {len(pins) - 4} more" if len(pins) > 4 else "")


def judge_top(top, buffered, partition_ports):
    """Top ports wired to partition pins, and what is wrong with each."""
    through = {}
    failed = {}
    for name, port in sorted(top["ports"].items(), key=lambda pair: bit_order(pair[0])):
        pins = port["pins"]
        blocks = [pin for pin in pins if pin[4]]
        if not blocks or name == CLOCK:
            continue
        through[name] = blocks[0][0]
        problems = []
        others = [other for other in port["ports"] if other != name]
        if others:
            problems.append(f"shares its net with {', '.join(others[:4])}")
        if len(pins) != 1:
            problems.append(f"meets {len(pins)} pins: {describe(pins)}")
        for inst, master, mterm, direction, _ in blocks:
            if master != PARTITION:
                problems.append(f"meets {inst} of {master}")
            elif mterm not in partition_ports:
                problems.append(f"{inst}/{mterm} is no port of the partition's database")
            elif mterm not in buffered:
                problems.append(f"{inst}/{mterm} has no single port buffer inside {PARTITION}")
            elif direction != port["direction"]:
                problems.append(f"{port['direction'].lower()} port on the {direction.lower()} pin {inst}/{mterm}")
        if problems:
            failed[name] = problems
    return through, failed


def check(partition_path, top_path, report_path, work):
    """Judge both databases; the number of failures, and counts for the last line."""
    for label, path in ((PARTITION, partition_path), (TOP, top_path)):
        if not os.path.exists(path):
            raise Missing(f"{label}: {path} is missing")
        say(f"{label} from {path}")
    measured = run_openroad({"action": "measure", "partition": partition_path, "top": top_path}, work)
    failures = 0

    # Partition ports
    partition = measured["partition"]
    if not partition["ports"]:
        raise Missing(f"{partition_path} has no signal port")
    buffered, unread, unbuffered = judge_partition(partition["ports"])
    ports = len(partition["ports"]) - (CLOCK in partition["ports"])
    say(f"{PARTITION}: {ports} signal ports besides {CLOCK}, {len(buffered)} with exactly one buffer, "
        f"{len(unbuffered)} without, inputs meeting no cell: {', '.join(unread) or 'none'}")
    for name, pins in unbuffered[:SHOWN]:
        say(f"{PARTITION} unbuffered {name}: meets {describe(pins)}")
    failures += len(unbuffered)

    # The top's abstract of the partition against the partition's own ports
    top = measured["top"]
    partitions = [inst for inst, master in top["blocks"] if master == PARTITION]
    if len(partitions) != COPIES:
        say(f"{TOP}: FAIL holds {len(partitions)} copies of {PARTITION}, not {COPIES}")
        failures += 1
    own = {name: port["direction"] for name, port in partition["ports"].items()}
    differ = sorted(set(own.items()) ^ set(top["abstract"].items()))
    if differ:
        say(f"{TOP}: FAIL its abstract of {PARTITION} and the partition's database differ in {len(differ)} pins "
            f"({', '.join(name for name, _ in differ[:4])})")
        failures += 1

    # Top ports wired to partition pins
    through, failed = judge_top(top, buffered, own)
    say(f"{TOP}: {len(top['ports'])} signal ports, {len(through)} besides {CLOCK} reach a partition pin")
    for inst in partitions:
        count = sum(1 for reached in through.values() if reached == inst)
        say(f"{TOP}: {inst} takes {count} of them")
    for name in sorted(failed, key=bit_order)[:SHOWN]:
        say(f"{TOP} port {name}: {'; '.join(failed[name])}")
    if len(failed) > SHOWN:
        say(f"{TOP}: and {len(failed) - SHOWN} more ports")
    failures += len(failed)

    # Ports of the sign-off row
    report_differs = False
    if report_path:
        count, named = report_ports(report_path)
        outside = [name for name in named if name not in through]
        say(f"report: the port_buffers row of {report_path} counts {count} ports and names {len(named)}")
        if count != len(through):
            say(f"report: FAIL the row counts {count} ports, the database wires {len(through)} to partition pins")
            report_differs = True
            failures += 1
        if outside:
            say(f"report: FAIL the row names {len(outside)} ports that reach no partition pin: {', '.join(outside[:4])}")
            report_differs = True
            failures += 1
    else:
        say("report: none given, so the ports are those whose net reaches a partition pin")
    return failures, {"top": len(through), "top_failed": sorted(failed, key=bit_order), "partition": ports,
                      "buffered": len(buffered), "unbuffered": [name for name, _ in unbuffered],
                      "report_differs": report_differs}


def verdict(failures, counts):
    if failures:
        other = failures - len(counts["top_failed"]) - len(counts["unbuffered"])
        say(f"FAIL {len(counts['top_failed'])} of {counts['top']} top ports wired to a partition pin, "
            f"{len(counts['unbuffered'])} of {counts['partition']} partition ports and {other} other findings")
        return 1
    say(f"PASS each of the {counts['top']} top ports wired to a partition pin meets only that pin, which has its own "
        f"buffer inside {PARTITION} ({counts['buffered']} of {counts['partition']} partition ports buffered)")
    return 0


def negative(partition_path, top_path, report_path, work):
    """Spoil copies of the databases and expect the check to fail on each, for the spoiled port."""
    bad_folder = os.path.join(work, "bad")
    if os.path.isdir(bad_folder):
        shutil.rmtree(bad_folder)
    os.makedirs(bad_folder)
    bad = {case: os.path.join(bad_folder, f"{case}.odb") for case in ("load", "series", "removed")}
    loaded = "vs_credit[0]"
    request = {"action": "spoil", "partition": partition_path, "top": top_path, "bad": bad, "top_port": loaded,
               "series_port": "vs_flit[7]" if report_path else None, "partition_prefixes": ["phy_rxd", "vs_credit"]}
    say(f"spoiling copies in {bad_folder}")
    spoiled = run_openroad(request, work)
    removed = spoiled["removed_port"]

    # Each case and what its failure must name
    cases = [("extra load", spoiled["load"], partition_path, bad["load"],
              lambda counts: counts["top_failed"] == [loaded]),
             ("buffer removed", spoiled["removed"], bad["removed"], top_path,
              lambda counts: removed in counts["unbuffered"] and len(counts["top_failed"]) == COPIES)]
    if report_path:
        cases.append(("buffer in series", spoiled["series"], partition_path, bad["series"],
                      lambda counts: counts["report_differs"] and not counts["top_failed"]))
    else:
        say("bad input 'buffer in series' not run: it needs a sign-off report")

    caught = 0
    for label, change, partition, top, expected in cases:
        say(f"bad input '{label}': {change}")
        try:
            failures, counts = check(partition, top, report_path, os.path.join(work, label.replace(" ", "_")))
        except Missing as error:
            say(f"FAIL {error}")
            say(f"bad input '{label}': the check could not run, which proves nothing")
            continue
        verdict(failures, counts)
        if failures and expected(counts):
            caught += 1
            say(f"bad input '{label}': failed as expected")
        else:
            say(f"bad input '{label}': not the expected failure")
    if caught != len(cases):
        say(f"FAIL the check missed {len(cases) - caught} of {len(cases)} bad inputs")
        return 1
    say(f"PASS the check failed as expected on each of the {len(cases)} bad inputs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the partition's port buffers and the top's pass-through ports.")
    parser.add_argument("--stage", default="final", help="database of each level: place or final")
    parser.add_argument("--build", default="build", help="folder holding LEVEL/STAGE.odb")
    parser.add_argument(f"--{PARTITION}", dest="partition", help="the partition's database")
    parser.add_argument(f"--{TOP}", dest="top", help="the top's database")
    parser.add_argument("--report", help="the top's sign-off report.json, whose port_buffers row names the ports")
    parser.add_argument("--negative", action="store_true", help="expect failure on spoiled copies of the databases")
    parser.add_argument("--out", default="build/checks/port_buffers", help="work folder")
    args = parser.parse_args()

    partition_path = args.partition or os.path.join(args.build, PARTITION, f"{args.stage}.odb")
    top_path = args.top or os.path.join(args.build, TOP, f"{args.stage}.odb")
    try:
        if args.negative:
            return negative(partition_path, top_path, args.report, args.out)
        failures, counts = check(partition_path, top_path, args.report, args.out)
    except Missing as error:
        say(f"FAIL {error}")
        return 1
    return verdict(failures, counts)


if __name__ == "__main__":
    if os.environ.get("PORT_BUFFERS_INSIDE") == "1":
        inside_openroad()
    else:
        sys.exit(main())
