#!/usr/bin/env python3
"""Core latency from input-FIFO read to output-FIFO write, at most 12 cycles.

Runs tests/latency_tb.sv on the RTL in Icarus and reads its trace, or reads
the trace given with --trace. A word's latency counts the cycle of its pop
and the cycle of its write, so the ten stages F0 to F9 give 10.

GREGALE_DESIGN, GREGALE_TESTS and CHECKS_DIR select another design file,
testbench folder and work folder, as in scripts/kit_models.sh.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

LIMIT = 12
ROOT = Path(__file__).resolve().parent.parent

# Each verdict ends with what the run read, once known.
ran_on = ""


def fail(text):
    print(f"FAIL latency: {text}" + (f" [{ran_on}]" if ran_on else ""))
    sys.exit(1)


def setting(name, default):
    """A path from the environment, taken from the project root when relative."""
    return ROOT / (os.environ.get(name) or default)


def shown(path):
    """A path as a log names it, from the project root where it lies below it."""
    text = str(path)
    return text[len(str(ROOT)) + 1:] if text.startswith(f"{ROOT}/") else text


def simulate(design_path, bench, checks):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not design_path.is_file():
        fail(f"design file {design_path} does not exist")
    if not bench.is_file():
        fail(f"testbench {bench} does not exist")
    work = checks / "latency"
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(design_path.read_text())
    models = subprocess.run(["bash", "-c", f'source "{ROOT}/scripts/kit_models.sh" && kit_models "{checks}/models"'],
                            capture_output=True, text=True)
    if models.returncode != 0:
        fail(f"kit models are missing: {models.stderr.strip()}")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "latency_tb", "-o", str(work / "sim.vvp"),
               str(bench)] + [str(ROOT / name) for name in design["files"]] + models.stdout.split()
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"compilation failed, see {work / 'compile.log'}")
    run = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True, timeout=600)
    trace = work / "trace.txt"
    trace.write_text(run.stdout)
    if run.returncode != 0:
        fail(f"simulation exited with {run.returncode}, see {trace}")
    return trace


def is_event(word):
    return not (word >> 29) & 1


def is_read(word):
    return (word >> 28) & 3 == 3


def produced(popped, written):
    """Whether an output word is the result of this popped word."""
    if is_event(popped):
        return written & ((1 << 30) - 1) == popped
    if is_read(popped):
        return written >> 30 == 3 and (written >> 16) & 0xFFF == (popped >> 16) & 0xFFF
    return False


def main():
    global ran_on
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trace", type=Path, help="judge this trace instead of simulating")
    arguments = parser.parse_args()

    if arguments.trace:
        ran_on = shown(arguments.trace)
        if not arguments.trace.is_file():
            fail(f"trace {arguments.trace} does not exist")
        trace = arguments.trace
    else:
        design = setting("GREGALE_DESIGN", "design.json")
        bench = setting("GREGALE_TESTS", "tests") / "latency_tb.sv"
        ran_on = f"{shown(design)}, {shown(bench)}"
        trace = simulate(design, bench, setting("CHECKS_DIR", "build/checks"))

    # Match writes to pops
    # Words leave in order, so each write belongs to the oldest pending pop
    # that it matches. Pops passed over gave no output (configuration writes,
    # dropped events, words discarded in the map clear).
    pending = []
    latencies = []
    silent = 0
    stray = []
    ended = False
    for line in trace.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end":
            ended = True
        if len(fields) != 3 or fields[0] not in ("pop", "write"):
            continue
        kind, cycle, word = fields[0], int(fields[1]), int(fields[2], 16)
        if kind == "pop":
            pending.append((cycle, word))
            continue
        for index, (popped_cycle, popped) in enumerate(pending):
            if produced(popped, word):
                silent += index
                latencies.append((cycle - popped_cycle + 1, popped_cycle, popped))
                del pending[:index + 1]
                break
        else:
            stray.append((cycle, word))

    if not ended:
        fail(f"the trace {trace} has no end line")
    if not latencies:
        fail("no word went from the input FIFO to the output FIFO")
    worst = max(latencies)
    counts = {}
    for latency, _, _ in latencies:
        counts[latency] = counts.get(latency, 0) + 1
    print(f"words measured {len(latencies)}, popped without output {silent}, still in flight at the end {len(pending)}")
    print("latency in core cycles: " + ", ".join(f"{latency}: {count} words" for latency, count in sorted(counts.items())))
    print(f"worst {worst[0]} cycles, word {worst[2]:08x} popped in cycle {worst[1]}")
    if stray:
        fail(f"{len(stray)} output words match no popped word, the first {stray[0][1]:08x} in cycle {stray[0][0]}")
    if worst[0] > LIMIT:
        late = sum(1 for latency, _, _ in latencies if latency > LIMIT)
        fail(f"{late} words take more than {LIMIT} cycles, the worst {worst[0]}")
    print(f"PASS latency: every word within {LIMIT} core cycles, the worst {worst[0]} [{ran_on}]")


if __name__ == "__main__":
    main()
