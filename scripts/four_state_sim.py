#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

DESIGNS = {"rxl_link": "designs/rxl_link.json", "agung_rxl": "design.json"}
SRAM_MODEL = "sim/fakeram7_64x256.sv"
KIT_SEQ = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
LCLK_PS = 941
RCLK_PS = 8000
RESET_CYCLES = 4
RESET_END_CYCLES = 8
LCTRL_RESET = 0x003F1F01

# Control outputs of each level, checked from the end of reset on
CONTROL = {
    "rxl_link": ["phy_lock", "vs_valid", "sts_state", "sts_flit_lock", "sts_retry_pending", "sts_flit_offset",
                 "sts_lane_lock", "err_lane", "err_crc", "ret_tokens", "ret_rrp", "ret_accept", "ret_retry",
                 "ret_train"],
    "agung_rxl": ["phy_lock", "vs_valid", "tk_valid", "tk_link", "tk_tokens", "tk_rrp", "tk_retry", "tk_train"],
}
PARTITION_BOUNDARY = ["rst_n", "cfg_enable", "cfg_retrain", "cfg_retry_timeout", "cfg_train_timeout",
                      "cfg_train_taken", "sts_state", "sts_flit_lock", "sts_retry_pending", "sts_flit_offset",
                      "sts_lane_lock", "err_lane", "err_crc", "ret_tokens", "ret_rrp", "ret_accept", "ret_retry",
                      "ret_train"]


def say(text):
    print(f"four_state_sim: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Icarus lacks two constructs of the RTL: constant arrays as parameters, and a variable select into two packed
# dimensions at once. Each is rewritten into an equal plain-vector form in a copy of the file, and every rewrite is
# listed, so that a change of the RTL that defeats one shows at once.

def flatten_array_parameters(text, notes, name):
    pattern = re.compile(r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{(.*?)\};", re.S)
    for match in list(pattern.finditer(text)):
        high, array, count, body = match.groups()
        width = int(high) + 1
        values = [value.strip() for value in body.split(",") if value.strip()]
        if len(values) != int(count):
            fail(f"{name}: {array} has {len(values)} values for {count} entries")
        flat = f"localparam logic [{width * len(values) - 1}:0] {array} = {{{', '.join(reversed(values))}}};"
        text = text.replace(match.group(0), flat)
        uses = len(re.findall(rf"\b{array}\[", text))
        text = re.sub(rf"\b{array}\[([^\[\]]+)\]", rf"{array}[(\1)*{width} +: {width}]", text)
        notes.append(f"{name}: constant array {array} as one {width * len(values)}-bit vector ({uses} selects)")
    return text


def flatten_double_selects(text, notes, name):
    declared = re.findall(r"^\s*logic\s+\[(\d+):0\]\s*\[(\d+):0\]\s+(\w+)\s*;", text, re.M)
    for _, inner, signal in declared:
        width = int(inner) + 1
        selects = re.compile(rf"\b{signal}\[([^\[\]]*[A-Za-z_][^\[\]]*)\]\[([^\[\]]+)\]")
        count = len(selects.findall(text))
        if not count:
            continue
        text = selects.sub(rf"{signal}_bits[{width}*(\1) + (\2)]", text)
        declaration = re.search(rf"^\s*logic\s+\[\d+:0\]\s*\[\d+:0\]\s+{signal}\s*;\n", text, re.M)
        alias = f"  logic [$bits({signal})-1:0] {signal}_bits;\n  assign {signal}_bits = {signal};\n"
        text = text[:declaration.end()] + alias + text[declaration.end():]
        notes.append(f"{name}: {count} variable selects into {signal} through a flat copy")
    return text


def prepare_sources(files, work):
    prepared = []
    rewritten = []
    notes = []
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as source:
            original = source.read()
        text = flatten_array_parameters(original, notes, path)
        text = flatten_double_selects(text, notes, path)
        if text == original:
            prepared.append(path)
            continue
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(text)
        prepared.append(copy)
        rewritten.append((path, copy))
    return prepared, rewritten, notes


def module_names(files):
    names = {}
    for path in files:
        with open(path) as source:
            for name in re.findall(r"^\s*module\s+(\w+)", source.read(), re.M):
                names[name] = path
    return names


def prove_equal(module, files, prepared, work):
    """Prove the rewritten sources equal to the RTL under one module with Yosys."""
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    kit_lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM",
                           "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")

    # The clock gates and the SRAM stay black boxes, with their pins known to both sides
    views = [f"read_liberty -lib {kit_lib}", f"read_verilog -sv -lib {SRAM_MODEL}"]
    lines = []
    for label, sources in (("gold", files), ("gate", prepared)):
        lines += views + [
            f"read_slang --top {module} --ignore-assertions --blackboxed-module fakeram7_64x256 {' '.join(sources)}",
            "flatten",
            "opt_clean",
            f"rename {module} {label}",
            f"design -stash {label}",
        ]
    lines += views + ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                      "equiv_make gold gate equiv", "equiv_simple", "equiv_induct", "equiv_status -assert"]
    script = os.path.join(work, f"equal_{module}.ys")
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    log = os.path.join(work, f"equal_{module}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"proving the rewritten {module} timed out (see {log})")
    with open(log) as source:
        proven = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", source.read())
    if result.returncode != 0 or not proven:
        fail(f"the rewritten {module} is not proven equal to the RTL (see {log})")
    say(f"rewritten {module} proven equal to the RTL ({proven[-1][0]} signals)")


def module_ports(path, module):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, re.S)
    if match is None:
        fail(f"no module {module} in {path}")
    ports = []
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", match.group(0)):
        ports.append((name, direction, int(high) - int(low) + 1 if high else 1))
    if not ports:
        fail(f"no ports found for {module} in {path}")
    return ports


# Testbenches

def declare(ports):
    lines = []
    for name, direction, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    return lines


def checker(label, expression, start, clock="lclk", condition=None):
    guard = f"{start}" + (f" && {condition}" if condition else "")
    return [
        f"  always @(negedge {clock}) begin",
        f"    if ({guard} && ((^{expression}) === 1'bx)) begin",
        f"      $display(\"unknown {label} %b at %0t ps\", {expression}, $time);",
        "    end",
        "  end",
    ]


def bench_partition(level, ports, cycles):
    inputs = {name for name, direction, _ in ports if direction == "input"}
    lines = ["// Four-state reset testbench", "", "`timescale 1ps/1ps", "", "module four_state_tb;", ""]
    lines += declare(ports)
    lines += ["  reg checking;", "  integer cycle;", ""]
    lines += [f"  {level} dut (", ",\n".join(f"    .{name}({name})" for name, _, _ in ports), "  );", ""]
    lines += [f"  always #{LCLK_PS // 2} lclk = ~lclk;", ""]

    # Drive every input, then reset for the minimum length
    lines.append("  initial begin")
    for name in sorted(inputs - {"lclk"}):
        lines.append(f"    {name} = '0;")
    lines += [
        "    lclk = 1'b0;",
        "    checking = 1'b0;",
        "    rst_n = 1'b1;",
        "    cfg_enable = 1'b1;",
        f"    cfg_retry_timeout = 8'h{(LCTRL_RESET >> 8) & 0xFF:02x};",
        f"    cfg_train_timeout = 8'h{(LCTRL_RESET >> 16) & 0xFF:02x};",
        "    repeat (4) @(negedge lclk);",
        "    $display(\"reset asserted at %0t ps\", $time);",
        "    rst_n = 1'b0;",
        f"    repeat ({RESET_CYCLES}) @(negedge lclk);",
        "    rst_n = 1'b1;",
        "    $display(\"reset released at %0t ps\", $time);",
        "    @(negedge lclk);",
        "    checking = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) @(negedge lclk);",
        "    $display(\"done at %0t ps\", $time);",
        "    $finish;",
        "  end",
        "",
        "  // Take each train request two cycles later, as the top does",
        "  reg [1:0] taken_delay = 2'b00;",
        "  always @(posedge lclk) begin",
        "    taken_delay <= {taken_delay[0], ret_train === 1'b1};",
        "    cfg_train_taken <= taken_delay[1];",
        "  end",
        "",
    ]
    lines += [
        "  // Report the link state as it changes",
        "  always @(sts_state) begin",
        "    if (checking) $display(\"state %b at %0t ps\", sts_state, $time);",
        "  end",
        "",
    ]
    for name in CONTROL[level]:
        lines += checker(name, name, "checking")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def bench_top(level, ports, cycles):
    inputs = {name for name, direction, _ in ports if direction == "input"}
    lines = ["// Four-state reset testbench", "", "`timescale 1ps/1ps", "", "module four_state_tb;", ""]
    lines += declare(ports)
    lines += ["  reg link_checking;", "  reg register_checking;", "  reg [31:0] read_value;", "  integer cycle;",
              "  integer wait_cycles;", ""]
    lines += [f"  {level} dut (", ",\n".join(f"    .{name}({name})" for name, _, _ in ports), "  );", ""]
    lines += [f"  always #{LCLK_PS // 2} lclk = ~lclk;", f"  always #{RCLK_PS // 2} rclk = ~rclk;", ""]

    # Drive every input, then reset both domains for their minimum lengths
    lines.append("  initial begin")
    for name in sorted(inputs - {"lclk", "rclk"}):
        lines.append(f"    {name} = '0;")
    lines += [
        "    lclk = 1'b0;",
        "    rclk = 1'b0;",
        "    link_checking = 1'b0;",
        "    register_checking = 1'b0;",
        "    lrst_n = 1'b1;",
        "    rrst_n = 1'b1;",
        "    tk_ready = 1'b1;",
        "    repeat (4) @(negedge rclk);",
        "    fork",
        "      begin",
        "        @(negedge lclk);",
        "        $display(\"lrst_n asserted at %0t ps\", $time);",
        "        lrst_n = 1'b0;",
        f"        repeat ({RESET_CYCLES}) @(negedge lclk);",
        "        lrst_n = 1'b1;",
        "        $display(\"lrst_n released at %0t ps\", $time);",
        f"        repeat ({RESET_END_CYCLES}) @(negedge lclk);",
        "        link_checking = 1'b1;",
        "      end",
        "      begin",
        "        $display(\"rrst_n asserted at %0t ps\", $time);",
        "        rrst_n = 1'b0;",
        f"        repeat ({RESET_CYCLES}) @(negedge rclk);",
        "        rrst_n = 1'b1;",
        "        $display(\"rrst_n released at %0t ps\", $time);",
        f"        repeat ({RESET_END_CYCLES}) @(negedge rclk);",
        "        register_checking = 1'b1;",
        "      end",
        "    join",
        "",
        "    // Read the ID and link 0's status over the register port",
        "    register_read(16'h0000);",
        "    register_read(16'h0101);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) @(negedge lclk);",
        "    $display(\"done at %0t ps\", $time);",
        "    $finish;",
        "  end",
        "",
        "  task register_read(input [15:0] address);",
        "    begin",
        "      @(negedge rclk);",
        "      rp_addr = address;",
        "      rp_we = 1'b0;",
        "      rp_req = 1'b1;",
        "      wait_cycles = 0;",
        "      while (rp_ack !== 1'b1 && wait_cycles < 64) begin",
        "        @(negedge rclk);",
        "        wait_cycles = wait_cycles + 1;",
        "      end",
        "      read_value = rp_rdata;",
        "      $display(\"read %h: %h after %0d cycles, ack %b\", address, read_value, wait_cycles, rp_ack);",
        "      if (rp_ack !== 1'b1) begin",
        "        $display(\"stuck read of %h not acknowledged at %0t ps\", address, $time);",
        "      end",
        "      rp_req = 1'b0;",
        "      wait_cycles = 0;",
        "      while (rp_ack !== 1'b0 && wait_cycles < 64) begin",
        "        @(negedge rclk);",
        "        wait_cycles = wait_cycles + 1;",
        "      end",
        "      if (rp_ack !== 1'b0) begin",
        "        $display(\"stuck read of %h still acknowledged at %0t ps\", address, $time);",
        "      end",
        "    end",
        "  endtask",
        "",
    ]
    lines += [
        "  // Report each token return message and the links' states as they change",
        "  always @(posedge lclk) begin",
        "    if (link_checking && tk_valid === 1'b1 && tk_ready === 1'b1) begin",
        "      $display(\"message link %0d tokens %0d rrp %h retry %b train %b at %0t ps\", tk_link, tk_tokens, tk_rrp,",
        "               tk_retry, tk_train, $time);",
        "    end",
        "  end",
        "",
        "  always @(dut.u_link0.sts_state or dut.u_link7.sts_state) begin",
        "    if (link_checking) $display(\"state link 0 %b link 7 %b at %0t ps\", dut.u_link0.sts_state,",
        "                                dut.u_link7.sts_state, $time);",
        "  end",
        "",
    ]
    for name in CONTROL[level]:
        lines += checker(name, name, "link_checking")
    lines += checker("rp_ack", "rp_ack", "register_checking", clock="rclk")
    lines += checker("rp_rdata", "rp_rdata", "register_checking", clock="rclk", condition="rp_ack === 1'b1")
    for link in range(8):
        for name in PARTITION_BOUNDARY:
            lines += checker(f"u_link{link}.{name}", f"dut.u_link{link}.{name}", "link_checking")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError as error:
        fail(f"{command[0]} is not installed: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (see {log})")
    with open(log) as source:
        text = source.read()
    if result.returncode != 0 or re.search(r"^.*\berror\b", text, re.M | re.I):
        print("\n".join(line for line in text.splitlines() if "error" in line.lower())[:4000])
        fail(f"{command[0]} failed (see {log})")
    return text


def main():
    parser = argparse.ArgumentParser(description="Look for unknown control outputs after reset in the RTL.")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--design", help="design JSON with the RTL file list (default: the level's)")
    parser.add_argument("--cycles", type=int, default=1500, help="link clock cycles simulated after reset")
    parser.add_argument("--out", default="build/checks/four_state", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design_path = args.design or DESIGNS[args.level]
    if not os.path.exists(design_path):
        fail(f"{design_path} is missing")
    with open(design_path) as source:
        design = json.load(source)
    if design.get("top") != args.level:
        fail(f"{design_path} has top {design.get('top')}, not {args.level}")
    work = os.path.join(args.out, args.level)
    os.makedirs(work, exist_ok=True)
    kit_seq = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell", KIT_SEQ)
    if not os.path.exists(kit_seq):
        fail(f"the kit's sequential cell models {kit_seq} are missing")
    say(f"{args.level}: {len(design['files'])} RTL files from {design_path}, work folder {work}")

    # Prepare the sources and the bench
    sources, rewritten, notes = prepare_sources(design["files"], work)
    for note in notes:
        say(f"rewritten for Icarus: {note}")
    modules = module_names(design["files"])
    for original, _ in rewritten:
        module = next(name for name, path in modules.items() if path == original)
        prove_equal(module, design["files"], sources, work)
    top_file = modules.get(args.level)
    if top_file is None:
        fail(f"no RTL file of {design_path} holds module {args.level}")
    ports = module_ports(top_file, args.level)
    names = {name for name, _, _ in ports}
    missing = [name for name in CONTROL[args.level] if name not in names]
    if missing:
        fail(f"control outputs {', '.join(missing)} are not ports of {args.level}")
    say(f"control outputs: {', '.join(CONTROL[args.level])}")
    if args.level == "agung_rxl":
        say("also rp_ack, rp_rdata while rp_ack is 1, and each partition's rst_n, cfg_, sts_, err_ and ret_ pins")
        bench = bench_top(args.level, ports, args.cycles)
    else:
        bench = bench_partition(args.level, ports, args.cycles)
    bench_path = os.path.join(work, "four_state_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench)

    # Compile and run
    binary = os.path.join(work, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", bench_path] + sources + [SRAM_MODEL, kit_seq],
        os.path.join(work, "iverilog.log"), args.timeout)
    say(f"compiled with Icarus Verilog; reset for {RESET_CYCLES} cycles, {args.cycles} cycles after it")
    text = run(["vvp", "-n", binary], os.path.join(work, "vvp.log"), args.timeout)
    for line in text.splitlines():
        if line.startswith(("reset", "lrst_n", "rrst_n", "read", "done", "state", "message")):
            say(line)
    if "done at" not in text:
        fail(f"the simulation did not run to its end (see {work}/vvp.log)")

    # Collect the unknowns
    unknown = {}
    stuck = [line for line in text.splitlines() if line.startswith("stuck")]
    for line in text.splitlines():
        match = re.match(r"unknown (\S+) (\S+) at (\d+) ps", line)
        if match:
            name, value, time = match.groups()
            first = unknown.setdefault(name, [0, value, int(time)])
            first[0] += 1
        elif line.startswith("unknown"):
            fail(f"cannot read this line of {work}/vvp.log: {line}")
    for name, (count, value, time) in sorted(unknown.items(), key=lambda item: item[1][2]):
        say(f"unknown {name}: {count} cycles, first {value} at {time} ps")
    for line in stuck:
        say(f"FAIL {line}")
    if unknown or stuck:
        say(f"{args.level}: FAIL unknown after reset: {', '.join(sorted(unknown)) or 'none'}; "
            f"register reads stuck: {len(stuck)}")
        return 1
    say(f"{args.level}: PASS no control output is X or Z after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
