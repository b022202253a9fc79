#!/usr/bin/env python3
"""Hand-off IR report: sign-off's static drop on each core rail at the slow corner.

Usage: scripts/ir_handoff.py SIGNOFF_DIR [RUN]

SIGNOFF_DIR is sign-off's folder of the design (build/signoff/gregale),
with report.json and the ir/ folder of the run. The verdict against the
limit and the corner come from scripts/ir_report.py; this adds each rail's
drop, power and worst points.
"""

import csv
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORST_POINTS = 10


def fail(text):
    print(f"FAIL ir-handoff: {text}")
    sys.exit(1)


def rail_log(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    figures = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("volts", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst_v", r"Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} has no '{pattern.split(chr(92))[0]}'")
        figures[key] = float(match[1])
    return figures


# Worst points of a rail: the lowest voltage on VDD, the highest on VSS,
# one per instance
def worst_points(path, ground, volts):
    if not path.is_file():
        fail(f"{path} does not exist")
    by_instance = {}
    with path.open() as file:
        rows = csv.DictReader(file)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                point = (float(row["X location"]), float(row["Y location"]))
            except ValueError:
                fail(f"{path}: unparsable row {row}")
            drop = voltage if ground else volts - voltage
            name = row["Instance"].replace("\\", "")
            if name not in by_instance or drop > by_instance[name][0]:
                by_instance[name] = (drop, point, row["Layer"])
    if not by_instance:
        fail(f"{path} has no points")
    return sorted(by_instance.items(), key=lambda item: -item[1][0])[:WORST_POINTS]


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: ir_handoff.py SIGNOFF_DIR [RUN]")
    folder = Path(sys.argv[1])
    run = sys.argv[2] if len(sys.argv) == 3 else "unnamed"
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} does not exist")

    # Verdict, corner and the 1.25 times figure, as the own check gives them
    check = subprocess.run([sys.executable, str(ROOT / "scripts/ir_report.py"), str(report_path)],
                           capture_output=True, text=True)
    verdict = check.stdout.rstrip().splitlines()
    if not verdict or not verdict[-1].startswith(("PASS ir", "FAIL ir")):
        fail(f"scripts/ir_report.py gave no verdict: {check.stdout}{check.stderr}")

    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON ({error})")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        figures = re.match(r"([\d.]+) %.*?([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item.get("text", ""))
        if match and figures:
            rails[match[1]] = figures.groups()
        elif match:
            fail(f"cannot read the ir item {item}")
    if set(rails) != {"VDD", "VSS"}:
        fail(f"the report's ir check has rails {sorted(rails)}, not VDD and VSS")
    corner = re.search(r"^corner (\S+),", check.stdout, re.MULTILINE)
    if not corner:
        fail(f"scripts/ir_report.py named no corner: {check.stdout}")

    print(f"IR drop of gregale, run {run}")
    print(f"sign-off report: {report_path} ({report.get('name')}, verdict {report.get('verdict')})")
    print()
    print("Static drop at the slow corner against the 2% limit at 1.25 times the workload's power.")
    print("Static drop is proportional to the current, so 2% at 1.25 times the power is")
    print("2% / 1.25 = 1.6% at the workload's own power, which sign-off measures.")
    print(f"Corner of the power and the drop: {corner[1]}")
    print()
    print(f"{'Rail':<6}{'Core (mW)':>12}{'Drop (mV)':>11}{'Drop (%)':>10}{'At 1.25x (%)':>14}{'Limit (%)':>11}  Worst point")
    for rail in ("VDD", "VSS"):
        percent, millivolts, instance, x, y = rails[rail]
        log = rail_log(folder / "ir" / f"{rail}.log")
        print(f"{rail:<6}{log['power_w'] * 1000:>12.1f}{float(millivolts):>11.2f}{float(percent):>10.3f}"
              f"{float(percent) * 1.25:>14.3f}{2.0:>11.1f}  {instance} ({x}, {y}) um")
    for rail in ("VDD", "VSS"):
        log = rail_log(folder / "ir" / f"{rail}.log")
        print()
        print(f"Worst {WORST_POINTS} points on {rail} ({log['volts']:.2f} V supply), one per instance")
        print(f"{'Instance':<52}{'Layer':<8}{'X (um)':>10}{'Y (um)':>10}{'Drop (mV)':>11}")
        for name, (drop, (x, y), layer) in worst_points(folder / "ir" / f"{rail}.voltage.csv", rail == "VSS", log["volts"]):
            print(f"{name:<52}{layer:<8}{x:>10.1f}{y:>10.1f}{drop * 1000:>11.2f}")
    print()
    print("scripts/ir_report.py:")
    print("\n".join("  " + line for line in verdict))
    if check.returncode != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
