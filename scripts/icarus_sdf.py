#!/usr/bin/env python3
"""Copies of a netlist and its SDF that Icarus can annotate.

Usage: scripts/icarus_sdf.py NETLIST SDF OUT_DIR

Icarus's SDF reader splits an instance name at every escaped dot, so it
finds none of the flattened netlist's escaped instances (u_core.u_tap...),
and it stops reading at the first COND with a single '&'. Each escaped
identifier is renamed to a plain one, the same in both files, and the SDF
loses its conditional paths and timing checks, which Icarus does not apply
in any case. Every conditional path here has an unconditional one beside it.
Icarus takes no bit of a bus in an IOPATH either, so the macro's paths to
each bit of its read data become one path to the bus, with the largest
delays of its bits.

Icarus finds each INTERCONNECT by a search through the design's nets, at
about 9 ms each here, so the 103,000 wires of the full SDF took more than
15 minutes before a run started. Only the wires of WIRE_MIN_NS or more are
kept (about 3,500 at slow); the cells' own timescale rounds to 10 ps in any
case. Wires from an input port are left out as well, since Icarus cannot
annotate a wire that starts at a port of the annotated scope.
"""

import re
import sys
from pathlib import Path

ESCAPED_VERILOG = re.compile(r"\\(\S+)(?=\s)")
PLAIN_VERILOG = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SDF_NAME = re.compile(r"(?:[A-Za-z0-9_$]|\\.)+")
WIRE_MIN_NS = 0.02


def fail(text):
    print(f"FAIL icarus-sdf: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: icarus_sdf.py NETLIST SDF OUT_DIR")
    netlist, sdf, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    for path in (netlist, sdf):
        if not path.is_file():
            fail(f"{path} does not exist")
    verilog = netlist.read_text()
    timing = sdf.read_text()
    if not timing.lstrip().startswith("(DELAYFILE"):
        fail(f"{sdf} is not SDF")

    # New names, kept clear of every plain identifier already in use
    taken = set(PLAIN_VERILOG.findall(ESCAPED_VERILOG.sub(" ", verilog)))
    renamed = {}
    for name in sorted(set(ESCAPED_VERILOG.findall(verilog))):
        plain = re.sub(r"[^A-Za-z0-9_]", "_", name)
        if not re.match(r"[A-Za-z_]", plain):
            plain = "n" + plain
        while plain in taken:
            plain += "_"
        taken.add(plain)
        renamed[name] = plain
    if not renamed:
        fail(f"{netlist} has no escaped names, so it is not the netlist these copies are for")
    verilog = ESCAPED_VERILOG.sub(lambda match: renamed[match[1]], verilog)

    # The SDF's escaped names must all be the netlist's
    unknown = set()

    def plain_name(match):
        text = match[0]
        if "\\" not in text:
            return text
        name = re.sub(r"\\(.)", r"\1", text)
        if name in renamed:
            return renamed[name]
        if PLAIN_VERILOG.fullmatch(name) and name in taken:
            return name
        unknown.add(name)
        return text

    timing = SDF_NAME.sub(plain_name, timing)
    if unknown:
        fail(f"{len(unknown)} SDF names are not in {netlist.name}, e.g. {sorted(unknown)[0]}")

    # Conditional paths and timing checks, each one whole expression that
    # opens on a line of its own. A cell whose conditional path has no
    # unconditional one beside it would lose that delay.
    for cell in timing.split("(CELL")[1:]:
        lines = cell.splitlines()
        paths = {True: set(), False: set()}
        for before, line in zip([""] + lines, lines):
            match = re.match(r"\s*\(IOPATH (\S+) (\S+)", line)
            if match:
                paths[before.lstrip().startswith("(COND")].add(match.groups())
        if paths[True] - paths[False]:
            fail(f"a conditional path in {sdf} has no unconditional one: {cell.split(')')[0].strip()} "
                 f"{sorted(paths[True] - paths[False])[0]}")
    kept = []
    dropped = {"COND": 0, "TIMINGCHECK": 0}
    depth = 0
    for line in timing.splitlines(keepends=True):
        if depth == 0:
            head = line.lstrip()
            kind = next((key for key in dropped if head.startswith(f"({key}")), None)
            if kind is None:
                kept.append(line)
                continue
            dropped[kind] += 1
        depth += line.count("(") - line.count(")")
        if depth < 0:
            fail(f"unbalanced parentheses in {sdf} near: {line.strip()}")
    if depth != 0:
        fail(f"{sdf} ends inside an expression")
    timing = "".join(kept)

    # The header's voltage and temperature carry no typical value, which
    # Icarus reports as an error, so the first value is copied in.
    timing = re.sub(r"\((VOLTAGE|TEMPERATURE) ([-\d.]+)::([-\d.]+)\)", r"(\1 \2:\2:\3)", timing, count=2)

    # Wires
    wires = {"kept": 0, "short": 0, "port": 0}

    def wire(match):
        start = match[1]
        values = [float(value) for value in re.findall(r"[-\d.]+", match[2])]
        if "/" not in start:
            wires["port"] += 1
            return ""
        if not values or max(values) < WIRE_MIN_NS:
            wires["short"] += 1
            return ""
        wires["kept"] += 1
        return match[0]

    timing = re.sub(r"^\s*\(INTERCONNECT (\S+) \S+ (.*)\)\s*\n", wire, timing, flags=re.MULTILINE)

    # Paths to bus bits, one per bus
    merged = 0

    def bus_paths(match):
        nonlocal merged
        by_bus = {}
        for line in match[0].splitlines(keepends=True):
            path = re.match(r"(\s*)\(IOPATH (\S+?)(?:\[\d+\])? (\S+?)\[\d+\] (.*)\)\s*$", line)
            if not path:
                fail(f"unexpected line among bus paths in {sdf}: {line.strip()}")
            indent, start, bus, values = path.groups()
            triples = re.findall(r"\(([^()]*)\)", values)
            numbers = [[float(value) if value else None for value in triple.split(":")] for triple in triples]
            key = (indent, start, bus)
            if key in by_bus:
                merged += 1
                by_bus[key] = [[max(a, b) if a is not None and b is not None else None for a, b in zip(old, new)]
                               for old, new in zip(by_bus[key], numbers)]
            else:
                by_bus[key] = numbers
        lines = []
        for (indent, start, bus), numbers in by_bus.items():
            text = " ".join("(" + ":".join("" if value is None else f"{value:.3f}" for value in triple) + ")"
                            for triple in numbers)
            lines.append(f"{indent}(IOPATH {start} {bus} {text})\n")
        return "".join(lines)

    timing = re.sub(r"(?:^\s*\(IOPATH \S+ \S+\[\d+\] .*\n)+", bus_paths, timing, flags=re.MULTILINE)

    out.mkdir(parents=True, exist_ok=True)
    (out / netlist.name).write_text(verilog)
    (out / sdf.name).write_text(timing)
    print(f"icarus-sdf: {len(renamed)} escaped names made plain, {dropped['COND']} conditional paths "
          f"and {dropped['TIMINGCHECK']} timing-check blocks left out of {sdf.name}, "
          f"{merged} paths to bus bits merged, {wires['kept']} wires kept, {wires['short']} under "
          f"{WIRE_MIN_NS * 1000:.0f} ps and {wires['port']} from ports left out")


if __name__ == "__main__":
    main()
