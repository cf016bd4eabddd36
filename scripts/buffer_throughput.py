#!/usr/bin/env python3
# Flit rate after a full receive buffer

import argparse
import gzip
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

DESIGN = "designs/rxl_link.json"
SRAM_MODEL = "sim/fakeram7_64x256.sv"
KIT_SEQ_LIB = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
FIGURE = "full_buffer_flits_per_cycle"
LCLK_NS = 0.941

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                      "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


PREFIX = "buffer_throughput"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def tail(path, count=15):
    with open(path, errors="replace") as source:
        for line in source.read().splitlines()[-count:]:
            print(f"  {line}", flush=True)


# Kit cells in the RTL, modelled from their Liberty entries
def kit_cells(files):
    cells = set()
    for path in files:
        with open(path) as source:
            cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", source.read(), re.M))
    return sorted(cells)


def liberty_cell(text, cell):
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text)
    if start is None:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    return None


def write_cell_models(cells, liberty, path):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as source:
        text = source.read()
    lines = [f"// Kit cell models written by scripts/buffer_throughput.py from {os.path.basename(liberty)}", ""]
    for cell in cells:
        body = liberty_cell(text, cell)
        if body is None:
            fail(f"cell {cell} is not in {liberty}")
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if kind is None or kind.group(1) != "latch_posedge_precontrol":
            fail(f"cell {cell} is not a latch-based clock gate with test control in {liberty}, no model for it")
        roles = {}
        for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if re.search(rf"\b{role}\s*:\s*true", pin_body):
                    roles[role] = pin
        if len(roles) != 4:
            fail(f"cell {cell} in {liberty} lacks clock gate pin roles: found {sorted(roles)}")
        clock, enable, test, gated = (roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"],
                                      roles["clock_gate_test_pin"], roles["clock_gate_out_pin"])
        lines += [
            f"module {cell} (output wire {gated}, input wire {clock}, input wire {enable}, input wire {test});",
            "  reg enable_latch;",
            f"  always_latch if (!{clock}) enable_latch = {enable} | {test};",
            f"  assign {gated} = {clock} & enable_latch;",
            "endmodule",
            "",
        ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def run_logged(command, log, timeout):
    with open(log + ".cmd", "w") as out:
        out.write(" ".join(command) + "\n")
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build_bench(out, threads, testbench=None, build_timeout=1800):
    """Verilate and compile the partition bench in out, and return the binary's path."""
    # Check the tools and inputs
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not os.path.exists(DESIGN):
        fail(f"{DESIGN} is missing")
    with open(DESIGN) as source:
        design = json.load(source)
    bench = design.get("bench")
    if not bench or "top" not in bench or "files" not in bench:
        fail(f"{DESIGN} has no bench section with a top and files")
    liberty_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    liberty = os.path.join(liberty_folder, KIT_SEQ_LIB)
    if not os.path.exists(liberty) and os.path.exists(liberty + ".gz"):
        liberty = liberty + ".gz"
    if not os.path.exists(liberty):
        fail(f"the kit's Liberty {liberty} is missing")
    bench_files = list(bench["files"])
    if testbench:
        replaced = [index for index, path in enumerate(bench_files) if path.endswith("_tb.sv")]
        if len(replaced) != 1:
            fail(f"cannot tell which bench file of {DESIGN} {testbench} replaces")
        bench_files[replaced[0]] = os.path.abspath(testbench)
        say(f"bench file {bench['files'][replaced[0]]} replaced by {testbench}")
    for path in [SRAM_MODEL] + design["files"] + bench_files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(out, exist_ok=True)
    say(f"{bench['top']} with {len(design['files'])} RTL files from {DESIGN}, work folder {out}")

    # Model the kit cells that the RTL places
    # The kit's own Verilog models rest on UDP tables, which some Verilator releases reject, so each clock gate is
    # written from its Liberty entry instead.
    cells = kit_cells(design["files"])
    models = os.path.join(out, "cell_models.sv")
    write_cell_models(cells, liberty, models)
    say(f"kit cells {', '.join(cells) or 'none'} modelled from {liberty}")
    sources = [models, SRAM_MODEL] + design["files"] + bench_files
    for name in ("run.log", "run.log.cmd"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # Verilate the bench
    obj = os.path.join(out, "obj")
    binary = os.path.join(obj, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    includes = sorted({os.path.dirname(path) for path in design["files"] + bench_files if os.path.dirname(path)})
    command = (["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps")] + VERILATOR_WARNINGS
               + ["--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"],
                  "-o", "bench", "--x-initial", "unique", "--x-assign", "unique"]
               + [f"-I{path}" for path in includes] + sources)
    started = time.time()
    say("verilating the bench")
    status = run_logged(command, os.path.join(out, "build.log"), build_timeout)
    if status != 0:
        tail(os.path.join(out, "build.log"))
        fail("Verilator " + ("timed out" if status is None else f"failed with status {status}")
             + f" (see {out}/build.log)")

    # Compile the model
    say(f"compiling with {threads} jobs")
    status = run_logged(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1",
                         "OPT_GLOBAL=-O1"], os.path.join(out, "compile.log"), build_timeout)
    if status != 0 or not os.path.exists(binary):
        tail(os.path.join(out, "compile.log"))
        fail("the C++ compile " + ("timed out" if status is None else f"failed with status {status}")
             + f" (see {out}/compile.log)")
    say(f"bench built in {time.time() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Build the partition bench and measure the flit rate after the "
                                                 "receive buffer has filled.")
    parser.add_argument("--out", default="build/checks/buffer_throughput", help="work folder")
    parser.add_argument("--test", default="full_buffer_rate", help="bench test to run")
    parser.add_argument("--seed", type=int, help="bench seed (default: the bench's own)")
    parser.add_argument("--testbench", help="bench file in place of the design's own, for trial copies")
    parser.add_argument("--minimum", type=float, default=1.99, help="lowest passing rate in flits per cycle")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    out = os.path.abspath(args.out)
    binary = build_bench(out, args.threads, args.testbench, args.build_timeout)

    # Run the test, showing its phases as they come
    plusargs = [f"+test={args.test}"] + ([f"+seed={args.seed}"] if args.seed is not None else [])
    command = [binary, "+verilator+seed+1"] + plusargs + [f"+period_ns={LCLK_NS}"]
    say(f"running {' '.join(plusargs)}, time-out {args.timeout} s")
    log = os.path.join(out, "run.log")
    with open(log + ".cmd", "w") as cmd:
        cmd.write(" ".join(command) + "\n")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace", start_new_session=True)
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(args.timeout, stop)
    timer.start()
    lines = []
    with open(log, "w") as out_log:
        for line in process.stdout:
            out_log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("setup:", "phase:", "state:", "FIGURE", "BENCH")):
                print(f"  {line.rstrip()}", flush=True)
    status = process.wait()
    timer.cancel()
    if timed_out.is_set():
        fail(f"the simulation timed out after {args.timeout} s (see {args.out}/run.log)")

    # Judge the figure and the bench's verdict
    figures = [re.match(rf"FIGURE {FIGURE} (\S+)$", line) for line in lines]
    figures = [match.group(1) for match in figures if match]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if status != 0:
        fail(f"the simulation ended with status {status} (see {args.out}/run.log)")
    if len(figures) != 1:
        fail(f"{len(figures)} lines FIGURE {FIGURE} in {args.out}/run.log, expected one")
    try:
        rate = float(figures[0])
    except ValueError:
        fail(f"cannot read the figure {figures[0]} in {args.out}/run.log")
    if rate < args.minimum:
        fail(f"{rate:.3f} flits per cycle after a full buffer, at least {args.minimum} required")
    if failures:
        fail(f"{failures[0]} (see {args.out}/run.log)")
    if "BENCH PASS" not in lines:
        fail(f"no BENCH PASS line in {args.out}/run.log")
    say(f"PASS {rate:.3f} flits per cycle after a full buffer, at least {args.minimum} required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
