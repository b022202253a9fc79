#!/usr/bin/env python3
"""Static IR drop at the slow corner against the 2% limit at 1.25 times the power.

Usage: scripts/ir_report.py [REPORT_JSON]  (default build/signoff/gregale/report.json)

The limit holds at 1.25 times the full-rate, dense-neighbourhood workload's
power. Static drop is proportional to the current, and so to the power at
one supply, so 2% at 1.25 times the power is 2% / 1.25 = 1.6% at the
workload's own power, which is what sign-off measures.
"""

import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_AT_SCALED_PCT = 2.0
POWER_SCALE = 1.25
LIMIT_PCT = LIMIT_AT_SCALED_PCT / POWER_SCALE

# Each verdict ends with the report that it read.
ran_on = ""


def fail(text):
    print(f"FAIL ir: {text}" + (f" [{ran_on}]" if ran_on else ""))
    sys.exit(1)


def slow_corners():
    path = ROOT / "signoff/gregale.limits.toml"
    if not path.is_file():
        fail(f"{path} does not exist, so the slow corner is not known")
    limits = tomllib.loads(path.read_text())
    return {corner["name"] for corner in limits.get("corner", []) if corner.get("role") == "slow"}


def main():
    global ran_on
    path = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/signoff/gregale/report.json"
    ran_on = str(path).removeprefix(f"{ROOT}/")
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")

    checks = report.get("checks", {})
    ir = checks.get("ir")
    if ir is None:
        fail(f"{path} has no ir check" + (" (it was not run)" if "ir" in report.get("not_run", []) else ""))
    for item in ir.get("items", []):
        print(f"  {item.get('name')}: {item.get('status')}, {item.get('text')}")
    for note in ir.get("notes", []):
        print(f"  note: {note}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        fail(f"the report has no ir_drop_pct figure (ir check status {ir.get('status')})")

    # Corner of the power that the drop rests on
    total = next((item for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"), None)
    match = re.search(r"\bcorner (\S+)", total.get("text", "")) if total else None
    if not match:
        fail("the report does not say at which corner the power was taken")
    corner = match[1]
    slow = slow_corners()
    millivolts = report.get("figures", {}).get("ir_drop_mv")
    print(f"corner {corner}, worst static drop {figure:.3f}%"
          + (f" ({millivolts:.1f} mV)" if isinstance(millivolts, (int, float)) else "")
          + f" at the workload's power, {figure * POWER_SCALE:.3f}% at {POWER_SCALE} times it")
    if corner not in slow:
        fail(f"the drop was taken at {corner}, not at the slow corner ({', '.join(sorted(slow)) or 'none in the limits'})")
    if figure > LIMIT_PCT:
        fail(f"{figure:.3f}% is above {LIMIT_PCT:.1f}% ({LIMIT_AT_SCALED_PCT:.0f}% at {POWER_SCALE} times the power)")
    print(f"PASS ir: {figure:.3f}% at {corner}, within {LIMIT_PCT:.1f}% ({LIMIT_AT_SCALED_PCT:.0f}% at {POWER_SCALE} times the power) [{ran_on}]")


if __name__ == "__main__":
    main()
