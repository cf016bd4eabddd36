#!/usr/bin/env python3
# Random seeds of the partition bench

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import buffer_throughput as bench

LCLK_NS = 0.941


def run_seed(binary, out, test, seed, timeout):
    """Run one seed and tell its verdict line, or why there is none."""
    log = os.path.join(out, f"{test}_{seed}.log")
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={LCLK_NS}"]
    status = bench.run_logged(command, log, timeout)
    if status is None:
        return seed, f"timed out after {timeout} s"
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return seed, f"ended with status {status}" + (f": {verdicts[0]}" if verdicts else "")
    if verdicts != ["BENCH PASS"]:
        return seed, verdicts[0] if verdicts else "no BENCH line"
    return seed, None


def main():
    parser = argparse.ArgumentParser(description="Build the partition bench and run one test over a range of seeds.")
    parser.add_argument("--out", default="build/checks/bench_seeds", help="work folder")
    parser.add_argument("--test", default="random", help="bench test to run")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=150)
    parser.add_argument("--testbench", help="bench file in place of the design's own, for trial copies")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs and simulations at a time")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each simulation")
    args = parser.parse_args()

    bench.PREFIX = "bench_seeds"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    out = os.path.abspath(args.out)
    binary = bench.build_bench(out, args.threads, args.testbench, args.build_timeout)

    # Run the seeds
    seeds = range(args.first, args.last + 1)
    bench.say(f"running +test={args.test} for seeds {args.first} to {args.last}, {args.threads} at a time")
    failed = []
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for seed, problem in pool.map(lambda seed: run_seed(binary, out, args.test, seed, args.timeout), seeds):
            if problem:
                failed.append((seed, problem))
                bench.say(f"seed {seed}: {problem}")

    # Judge the sweep
    if failed:
        bench.fail(f"{len(failed)} of {len(seeds)} seeds failed, first seed {failed[0][0]} "
                   f"(see {args.out}/{args.test}_{failed[0][0]}.log)")
    bench.say(f"PASS {len(seeds)} seeds of +test={args.test}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
