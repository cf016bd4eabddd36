#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import json
import os
import re
import sys

LEVELS = ("rxl_link", "agung_rxl")
BUDGET_PCT = {"rxl_link": 1.0, "agung_rxl": 2.0}
LIMIT_PCT = 3.0


def say(text):
    print(f"ir_sum: {text}", flush=True)


class Missing(Exception):
    pass


def report_path(given, root, level):
    path = given or os.path.join(root, level)
    return path if path.endswith(".json") else os.path.join(path, "report.json")


def drops(path, level):
    """The drop of each supply net, in percent of the supply, from one level's report."""
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        raise Missing(f"cannot read {path}: {error}")
    if report.get("top") != level:
        raise Missing(f"{path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise Missing(f"{path} has no ir check; run signoff with the layout group")

    # One item per net: "0.8 % (at most 1), 5.6 mV at INSTANCE (x, y)"
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or match is None:
            raise Missing(f"{path}: no drop for {net} ({item.get('text', '')})")
        found[net] = (float(match.group(1)), item.get("text", ""))
    if not found:
        raise Missing(f"{path}: the ir check has no drop per net (status {check.get('status')}, "
                      f"notes: {'; '.join(check.get('notes', [])) or 'none'})")

    # The check's own figure is the worst net
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise Missing(f"{path}: the figure ir_drop_pct is missing")
    worst = max(value for value, _ in found.values())
    if abs(worst - figure) > 1e-3 * max(1.0, abs(figure)):
        raise Missing(f"{path}: ir_drop_pct {figure} is not the worst net's {worst}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Sum each rail's static drop over the partition and the top.")
    parser.add_argument("--out", default="build/signoff", help="folder holding LEVEL/report.json for each level")
    for level in LEVELS:
        parser.add_argument(f"--{level}", help=f"report.json of {level}, or its folder")
    args = parser.parse_args()

    per_level = {}
    for level in LEVELS:
        path = report_path(getattr(args, level), args.out, level)
        try:
            per_level[level] = drops(path, level)
        except Missing as error:
            say(f"FAIL {level}: {error}")
            return 1
        say(f"{level}: {len(per_level[level])} rails from {path}")

    nets = set(per_level[LEVELS[0]])
    if any(set(found) != nets for found in per_level.values()):
        say("FAIL the levels report different rails: "
            + "; ".join(f"{level} {sorted(found)}" for level, found in per_level.items()))
        return 1

    failures = 0
    say(f"{'rail':<8} " + " ".join(f"{level + f' ({BUDGET_PCT[level]:g}%)':>18}" for level in LEVELS)
        + f" {'sum':>8} {'limit':>6}")
    for net in sorted(nets):
        values = [per_level[level][net][0] for level in LEVELS]
        total = sum(values)
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        say(f"{net:<8} " + " ".join(f"{value:>17.3f}%" for value in values) + f" {total:>7.3f}% {LIMIT_PCT:>5g}%  "
            f"{verdict}")
        for level in LEVELS:
            if per_level[level][net][0] > BUDGET_PCT[level]:
                say(f"note: {level} {net} is over its share of {BUDGET_PCT[level]:g}%: {per_level[level][net][1]}")
        if total > LIMIT_PCT:
            failures += 1
    if failures:
        say(f"FAIL {failures} rails drop more than {LIMIT_PCT:g}% over the levels")
        return 1
    say(f"PASS every rail drops at most {LIMIT_PCT:g}% over the levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
