#!/usr/bin/env python3
# Repeat check of two build folders

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile

RESULTS = (".stamp", ".v", ".odb", ".def", ".spef", ".lef", ".lib", ".gds", ".rules", ".tcl")
LISTS = ("banned.txt", "scan_chains.txt", "eco_changes.txt", "eco_changes_cells.txt")
GDS_DATED = (0x0102, 0x0502)
LAYOUT_SCRIPT = """read_db $::env(REPEAT_DB)
write_def $::env(REPEAT_OUT).def
if {[catch {write_guides $::env(REPEAT_OUT).guide} message]} {
    set file [open $::env(REPEAT_OUT).guide w]
    puts $file "no guides: $message"
    close $file
}
"""


def say(text):
    print(f"repeat: {text}", flush=True)


def spef_digest(path):
    """Digest of a SPEF without its *DATE line, which holds the time of writing."""
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for line in source:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    """Digest of a GDS with the dates of its library and structure records cleared."""
    with open(path, "rb") as source:
        data = bytearray(source.read())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if kind in GDS_DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(bytes(data)).hexdigest()


def digest(path):
    if path.endswith(".spef"):
        return spef_digest(path)
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def layout_digest(path, work):
    """Digest of the DEF and route guides that OpenROAD writes from a database."""
    script = os.path.join(work, "layout.tcl")
    with open(script, "w") as target:
        target.write(LAYOUT_SCRIPT)
    out = os.path.join(work, "layout")
    environment = dict(os.environ, REPEAT_DB=path, REPEAT_OUT=out)
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(out + ".def"):
        raise RuntimeError(f"openroad could not write the layout of {path}: {run.stdout[-400:]}{run.stderr[-400:]}")
    digest = hashlib.sha256()
    for suffix in (".def", ".guide"):
        with open(out + suffix, "rb") as source:
            digest.update(source.read())
    return digest.hexdigest()


def stamp_inputs(path):
    """{input: digest} of a stage's stamp."""
    inputs = {}
    with open(path) as source:
        for line in source:
            value, _, item = line.rstrip("\n").partition("  ")
            inputs[item] = value
    return inputs


def stamps_agree(first, second, agreed):
    """Two stamps agree where every input that differs was found the same above, in layout or but for its date."""
    one, two = stamp_inputs(first), stamp_inputs(second)
    if one.keys() != two.keys():
        return False
    for item in one:
        if one[item] != two[item] and item.removeprefix("build/") not in agreed:
            return False
    return True


def results(root, level):
    """Result files of one level, relative to the build folder, oldest first."""
    found = []
    top = os.path.join(root, level)
    for folder in (top, os.path.join(top, "views")):
        if not os.path.isdir(folder):
            continue
        for name in os.listdir(folder):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and (name.endswith(RESULTS) or name in LISTS):
                found.append((os.path.getmtime(path), os.path.relpath(path, root)))
    return [name for _, name in sorted(found)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="first build folder")
    parser.add_argument("repeat", help="second build folder, built from an empty one on the same commit")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    # Compare each level's results in the order that the reference build wrote them
    # A database whose bytes differ is compared again by the DEF and route guides written from it, since the global
    # route stage numbers a few instances' pin access patterns differently from run to run (run repeat-1).
    compared = 0
    differ = []
    layout_only = []
    agreed = set()
    work = tempfile.mkdtemp(prefix="repeat_")
    for level in args.levels:
        names = results(args.reference, level)
        if not names:
            say(f"FAIL {args.reference}/{level} holds no results")
            return 1
        extra = sorted(set(results(args.repeat, level)) - set(names))
        for name in names + extra:
            first = os.path.join(args.reference, name)
            second = os.path.join(args.repeat, name)
            if not os.path.isfile(first) or not os.path.isfile(second):
                say(f"missing  {name} (in {args.reference if not os.path.isfile(first) else args.repeat})")
                differ.append(name)
                continue
            one, two = digest(first), digest(second)
            compared += 1
            if one == two:
                say(f"same     {name} {one[:16]}")
                agreed.add(name)
            elif name.endswith(".stamp") and stamps_agree(first, second, agreed):
                say(f"inputs   {name}: the same but for databases that agree in layout and dated files")
            elif name.endswith(".odb") and layout_digest(first, work) == layout_digest(second, work):
                say(f"layout   {name}: DEF and guides the same, database bytes {one[:16]} against {two[:16]}")
                layout_only.append(name)
                agreed.add(name)
            else:
                say(f"DIFFERS  {name} {one[:16]} against {two[:16]}")
                differ.append(name)

    # Verdict
    if differ:
        say(f"FAIL {len(differ)} results differ or are missing, the first in the reference's order being {differ[0]}")
        return 1
    if layout_only:
        say(f"note: {len(layout_only)} databases agree in DEF and guides but not byte for byte: {' '.join(layout_only)}")
    say(f"PASS {compared} results of {' '.join(args.levels)} are the same in both builds "
        "(SPEF without its date line, GDS without its record dates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
