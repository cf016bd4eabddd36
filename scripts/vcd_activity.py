#!/usr/bin/env python3
# Signal activity from a VCD

import argparse
import re
import sys

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
SKIPPED = {"$date", "$version", "$comment"}


def say(text):
    print(f"vcd_activity: {text}", flush=True)


class VcdError(Exception):
    pass


class Signal:
    """One VCD code: its value as a mask of ones, and per bit the transitions and the time at 1."""

    def __init__(self, width):
        self.width = width
        self.ones = None
        self.toggles = [0] * width
        self.high = [0] * width
        self.since = [0] * width


def header_tokens(source, state):
    for line in source:
        state["line"] += 1
        yield from line.split()


def read_header(source, scope, state):
    """Return the signals under the scope, as code to a list of (name, width, msb, lsb), every code, and ns per tick."""
    tokens = header_tokens(source, state)
    path = []
    variables = {}
    codes = set()
    tick_ns = None
    for token in tokens:
        if token in SKIPPED:
            for word in tokens:
                if word == "$end":
                    break
        elif token == "$timescale":
            words = []
            for word in tokens:
                if word == "$end":
                    break
                words.append(word)
            match = re.fullmatch(r"(1|10|100)\s*([munpf]?s)", " ".join(words))
            if match is None:
                raise VcdError(f"line {state['line']}: timescale '{' '.join(words)}' is not understood")
            tick_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif token == "$scope":
            words = [next(tokens, "$end") for _ in range(3)]
            if words[2] != "$end":
                raise VcdError(f"line {state['line']}: malformed $scope")
            path.append(words[1])
        elif token == "$upscope":
            if next(tokens, None) != "$end" or not path:
                raise VcdError(f"line {state['line']}: malformed $upscope")
            path.pop()
        elif token == "$var":
            words = []
            for word in tokens:
                if word == "$end":
                    break
                words.append(word)
            if len(words) not in (4, 5) or not words[1].isdigit():
                raise VcdError(f"line {state['line']}: malformed $var {' '.join(words)}")
            kind, width, code, name = words[0], int(words[1]), words[2], words[3]
            msb = lsb = None
            if len(words) == 5:
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[4])
                if bounds is None:
                    raise VcdError(f"line {state['line']}: malformed range {words[4]}")
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2) or bounds.group(1))
            codes.add(code)
            if kind in ("real", "realtime", "event", "string"):
                continue
            full = ".".join(path + [name])
            if full.startswith(scope + "."):
                variables.setdefault(code, []).append((full[len(scope) + 1:], width, msb, lsb))
        elif token == "$enddefinitions":
            if next(tokens, None) != "$end":
                raise VcdError(f"line {state['line']}: malformed $enddefinitions")
            if tick_ns is None:
                raise VcdError("the VCD has no $timescale")
            return variables, codes, tick_ns
        else:
            raise VcdError(f"line {state['line']}: unexpected '{token}' in the header")
    raise VcdError("the VCD ends before $enddefinitions")


def settle(signal, ones, time, low, high):
    """Take a new value of one code at a time in ticks, counting the transitions inside the window."""
    if signal.ones is None:
        signal.ones = ones
        signal.since = [time] * signal.width
        return
    changed = signal.ones ^ ones
    counted = low < time <= high
    clipped = min(max(time, low), high)
    while changed:
        lowest = changed & -changed
        bit = lowest.bit_length() - 1
        changed ^= lowest
        if counted:
            signal.toggles[bit] += 1
        if signal.ones & lowest:
            signal.high[bit] += clipped - min(max(signal.since[bit], low), high)
        signal.since[bit] = time
    signal.ones = ones


ONES = str.maketrans("01xXzZ", "010000")
UNKNOWN = str.maketrans("01xXzZ", "001111")


def vector_value(text, width, old):
    """Ones of a vector value, with x and z bits keeping their old value."""
    if len(text) < width:
        text = ("x" if text[0] in "xXzZ" else "0") * (width - len(text)) + text
    elif len(text) > width:
        text = text[-width:]
    ones = int(text.translate(ONES), 2)
    if text.isdigit():
        return ones
    return ones | ((old or 0) & int(text.translate(UNKNOWN), 2))


def read_changes(source, signals, state, low, high):
    """Read the value changes, and return the last time in ticks.

    A code's value counts once time moves on, so that a pulse of no width within one time step makes no transition.
    """
    time = 0
    pending = {}
    for line in source:
        state["line"] += 1
        line = line.strip()
        if not line:
            continue
        first = line[0]
        if first == "#":
            if not line[1:].isdigit():
                raise VcdError(f"line {state['line']}: bad time '{line}'")
            now = int(line[1:])
            if now < time:
                raise VcdError(f"line {state['line']}: time goes back from {time} to {now}")
            for code, ones in pending.items():
                settle(signals[code], ones, time, low, high)
            pending.clear()
            time = now
        elif first in "01xXzZ":
            code = line[1:]
            if code not in state["codes"]:
                raise VcdError(f"line {state['line']}: unknown code '{code}'")
            if code in signals:
                old = pending.get(code, signals[code].ones) or 0
                pending[code] = 1 if first == "1" else 0 if first == "0" else old
        elif first in "bB":
            parts = line[1:].split()
            if len(parts) != 2 or not re.fullmatch(r"[01xXzZ]+", parts[0]):
                raise VcdError(f"line {state['line']}: malformed vector change '{line[:60]}'")
            code = parts[1]
            if code not in state["codes"]:
                raise VcdError(f"line {state['line']}: unknown code '{code}'")
            if code in signals:
                pending[code] = vector_value(parts[0], signals[code].width, pending.get(code, signals[code].ones))
        elif first in "rR":
            parts = line[1:].split()
            if len(parts) != 2 or parts[1] not in state["codes"]:
                raise VcdError(f"line {state['line']}: malformed real change '{line[:60]}'")
        elif first == "$":
            if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                raise VcdError(f"line {state['line']}: unexpected '{line[:60]}'")
        else:
            raise VcdError(f"line {state['line']}: cannot read '{line[:60]}'")
    for code, ones in pending.items():
        settle(signals[code], ones, time, low, high)
    return time


def main():
    parser = argparse.ArgumentParser(description="Transition density and duty of every signal bit under a scope.")
    parser.add_argument("vcd")
    parser.add_argument("out", help="table of signal, transitions per ns and duty")
    parser.add_argument("--scope", required=True, help="dotted path of the design's scope, e.g. rxl_link_tb.dut")
    parser.add_argument("--from-ns", type=float, help="start of the window (default: the start of the run)")
    parser.add_argument("--to-ns", type=float, help="end of the window (default: the end of the run)")
    args = parser.parse_args()

    state = {"line": 0}
    try:
        with open(args.vcd, errors="strict") as source:
            # Read the declarations under the scope
            variables, codes, tick_ns = read_header(source, args.scope, state)
            if not variables:
                raise VcdError(f"no signal under the scope {args.scope}")
            say(f"{len(variables)} codes under {args.scope}, {tick_ns * 1000:g} ps a tick")

            # Read the changes, keeping counts for the codes under the scope
            state["codes"] = codes
            signals = {code: Signal(max(width for _, width, _, _ in names)) for code, names in variables.items()}
            low = 0 if args.from_ns is None else round(args.from_ns / tick_ns)
            high = float("inf") if args.to_ns is None else round(args.to_ns / tick_ns)
            end = read_changes(source, signals, state, low, high)
    except (OSError, UnicodeDecodeError) as error:
        say(f"FAIL cannot read {args.vcd}: {error}")
        return 1
    except VcdError as error:
        say(f"FAIL {args.vcd}: {error}")
        return 1

    # Close every bit's last interval at the window's end
    high = min(high, end)
    if high <= low:
        say(f"FAIL the window {low * tick_ns:.3f} to {high * tick_ns:.3f} ns is empty")
        return 1
    span_ns = (high - low) * tick_ns
    rows = []
    for code, names in variables.items():
        signal = signals[code]
        for bit in range(signal.width):
            if signal.ones is not None and signal.ones >> bit & 1:
                signal.high[bit] += high - min(max(signal.since[bit], low), high)
        for name, width, msb, lsb in names:
            for bit in range(width):
                # A single bit keeps its bare name, as synthesis names a one-bit register
                if msb is None or width == 1:
                    label = name
                else:
                    label = f"{name}[{lsb + bit if msb >= lsb else lsb - bit}]"
                rows.append((label, signal.toggles[bit] / span_ns, signal.high[bit] * tick_ns / span_ns))
    rows.sort()

    with open(args.out, "w") as out:
        out.write(f"# window_ns {low * tick_ns:.3f} {high * tick_ns:.3f}\n")
        out.write("signal\tdensity_per_ns\tduty\n")
        for label, density, duty in rows:
            out.write(f"{label}\t{density:.6g}\t{duty:.6g}\n")
    say(f"{len(rows)} signal bits over {span_ns:.1f} ns written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
