#!/usr/bin/env python3
"""Antenna ratios of the final GDS, counting a diode or driver only from the
metal that joins it.

Run with: python3 scripts/antenna_strict.py [GDS [TOPCELL]]
(default build/flow/6_final.gds and gregale; CHECKS_DIR sets the work
folder, default build/checks; ANTENNA_THREADS the deck's threads, default 4;
PDK_ROOT the kits' folder, default /opt/pdk, as in flow/flow.mk)

The kit's KLayout antenna deck flags a net as protected when a diode of
over 0.16 um2 is on it anywhere, so it passes a gate whose lower metals
reach a driver only through a higher one. Each cumulative ratio is measured here on the connectivity up
to its own layer: where diffusion of over 0.16 um2 (a diode or a driver)
is joined at that layer, the ratio counts zero, and otherwise the metal
area counts against the deck's limit without a diode (Ant.b, 200; Ant.d
for the vias). The GDS holds the metal and gates inside the SRAMs and the
pads, which check_antennas does not see.

The deck is copied at run time into the work folder with four edits, each
of which must match once, else the check fails:
  - the diode flag is always 0, so every gate is held to the limits
    without a diode;
  - the diode layer is evaluated with each layer's ratio;
  - each layer's ratio is 0 where that layer joins a diode of over 0.16 um2;
  - the deck's own folder is given, for its rule values.
Every marker in the report fails the check; a missing or unreadable report,
a deck that does not end, or a category of the ratio rules missing from the
report fails it too.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 3 * 3600

# Each edit: pattern, replacement; each must match exactly once.
EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Categories that the deck writes for the ratio rules, present even when empty
REQUIRED = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                           "TopMetal1", "TopMetal2")]


def fail(text):
    print(f"FAIL antenna-strict: {text}")
    sys.exit(1)


def strict_deck(deck_dir, target):
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement in EDITS:
        count = len(re.findall(pattern, text))
        if count != 1:
            fail(f"the deck has {count} matches of {pattern!r}, where one was expected")
        text = re.sub(pattern, lambda _match, value=replacement: value, text)
    pattern = r"(?m)^( *)script_dir = .*$"
    count = len(re.findall(pattern, text))
    if count != 1:
        fail(f"the deck has {count} script_dir lines, where one was expected")
    text = re.sub(pattern, lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", text)
    target.write_text(text)


def read_report(report):
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    root = tree.getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


# The cumulative ratio that each metal's rule reads
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def marker_line(category, values):
    """Rule, the gate's lower left corner and the ratio that the rule reads."""
    place = ""
    ratio = ""
    key = RATIO_KEYS.get(category.split("_", 1)[-1]) if category.startswith("Ant.b_") else None
    for value in values:
        match = re.match(r"polygon: \(([-0-9.e]+),([-0-9.e]+)", value)
        if match and not place:
            place = f" gate at ({match.group(1)}, {match.group(2)}) um"
        match = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
        if match and key and match.group(1) == key:
            ratio = f", ratio {float(match.group(2)):.1f}"
    if not place:
        place = " " + " ".join(values)[:200]
    return f"{category}:{place}{ratio}"


def main():
    gds = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/flow/6_final.gds"
    top = sys.argv[2] if len(sys.argv) > 2 else "gregale"
    work = Path(os.environ.get("CHECKS_DIR", ROOT / "build/checks")) / "antenna"
    threads = os.environ.get("ANTENNA_THREADS", "4")
    pdk_root = os.environ.get("PDK_ROOT") or "/opt/pdk"
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    deck_dir = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict.drc"
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    report.unlink(missing_ok=True)
    strict_deck(deck_dir, deck)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {TIMEOUT_S} s")
    except OSError as error:
        fail(f"klayout did not start: {error}")
    (work / "klayout.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"klayout exited with {result.returncode}: {' | '.join(tail)}")
    if not report.is_file():
        fail(f"klayout wrote no report at {report}")
    categories, items = read_report(report)
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        fail(f"report {report} lacks the categories {', '.join(missing)}")
    counts = {}
    for category, _values in items:
        counts[category] = counts.get(category, 0) + 1
    for category, values in items[:40]:
        print(f"  {marker_line(category, values)}")
    shown = f"{gds}, top {top}"
    if items:
        summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        print(f"FAIL antenna-strict: {len(items)} markers ({summary}) [{shown}]")
        sys.exit(1)
    print(f"PASS antenna-strict: 0 markers in {len(categories)} categories [{shown}]")


if __name__ == "__main__":
    main()
