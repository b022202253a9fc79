#!/usr/bin/env python3
"""Short excerpt of one sign-off run for runs/, from its report.json.

    scripts/signoff_excerpt.py build/signoff/NAME/report.json > runs/signoff-N.txt

Prints one line a check (status, name, items passed, seconds), each failed
or open item and each N/A reason cut at 200 characters, the figures on one
line and the verdict. Used where two runs shared one console (make -j2
signoff), so that their lines can't be told apart in the log. Fails on a
report without a verdict or checks. The path of the locked limits outside
the checkout, which sign-off names in the lock check's reason in a clone,
is written as "lock folder beside the checkout", since the project names
no folder outside itself.
"""
import json
import re
import sys

CUT = 200


def cut(text):
    text = " ".join(str(text).split())
    text = re.sub(r"\.\./[^ ,]+/lock\b", "lock folder beside the checkout", text)
    return text if len(text) <= CUT else text[:CUT]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_excerpt.py REPORT.json")
    with open(sys.argv[1]) as file:
        report = json.load(file)
    for key in ("version", "name", "top", "verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"FAIL signoff_excerpt: {sys.argv[1]} has no '{key}'")
    checks = report["checks"]
    if not checks:
        sys.exit(f"FAIL signoff_excerpt: {sys.argv[1]} lists no check")
    print(f"signoff {report['version']}: {report['name']} (top {report['top']}), "
          f"from report.json")
    counts = {}
    for name, check in checks.items():
        status = check.get("status")
        if status is None:
            sys.exit(f"FAIL signoff_excerpt: check {name} has no status")
        counts.setdefault(status, []).append(name)
        items = check.get("items", [])
        seconds = check.get("seconds", 0.0)
        if status == "n/a":
            reason = "; ".join(check.get("notes", [])) or "no reason given"
            print(f"N/A   {name:<12} {cut(reason)}")
            continue
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed, {seconds:.0f} s")
        for item in items:
            if item.get("status") != "pass":
                print(f"        {item.get('status')} {item.get('name')}: {cut(item.get('text', ''))}")
    figures = []
    for name, figure in report["figures"].items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        figures.append(f"{name}={value:.5g}" if isinstance(value, float) else f"{name}={value}")
    print("figures: " + " ".join(figures))
    summary = "; ".join(f"{status}: {len(names)}" for status, names in sorted(counts.items()))
    print(f"verdict in report.json: {report['verdict']} ({summary})")


if __name__ == "__main__":
    main()
