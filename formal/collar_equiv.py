#!/usr/bin/env python3
"""Prove with SymbiYosys that a changed copy of the BIST collar equals the RTL.

Usage: formal/collar_equiv.py CHANGE

CHANGE names how the copy differs from rtl/gregale_bist_collar.sv:
  mutant18  port_b_data never reset (sign-off's mutant 18, which survives
            the bench); the proof shows that no stream at the collar's
            pins can tell it from the RTL
  faulty    port_b_data never reset and loaded only in a BIST cycle: a
            bad input, on which the proof must fail

The copy is made from the RTL at run time, so the proof follows the RTL;
a change that no longer matches the RTL's text fails. The miter
(formal/collar_miter.sv) drives both with the same inputs, holds rst_n low
until the first clock edge and asserts that every output agrees at every
half cycle, with rst_n free after that (its comment gives the model).
k-induction then proves it for any length of stream. Scratch goes to
build/formal/CHANGE. Prints PASS or FAIL collar-equiv and exits 0 only on
a proof.
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl/gregale_bist_collar.sv"
MITER = ROOT / "formal/collar_miter.sv"
DEPTH = 14
TIMEOUT_S = 600

# The RTL's port B capture register, and each change's replacement
CAPTURE = re.compile(
    r"always_ff @\(posedge clk or negedge rst_n\) begin\s*"
    r"if \(!rst_n\) begin\s*port_b_data <= '0;\s*"
    r"end else begin\s*port_b_data <= port_b_dout;\s*end\s*end")
CHANGES = {
    "mutant18": "always_ff @(posedge clk) begin\n"
                "    port_b_data <= port_b_dout;\n"
                "  end",
    "faulty": "always_ff @(posedge clk) begin\n"
              "    if (bist_valid) port_b_data <= port_b_dout;\n"
              "  end",
}


def fail(change, text):
    print(f"FAIL collar-equiv {change}: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in CHANGES:
        print(__doc__)
        print("FAIL collar-equiv: give one of " + ", ".join(CHANGES))
        sys.exit(1)
    change = sys.argv[1]
    if shutil.which("sby") is None:
        fail(change, "sby not found")

    source = RTL.read_text()
    changed, count = CAPTURE.subn(CHANGES[change], source)
    if count != 1:
        fail(change, f"{RTL.name} has {count} port B capture blocks of the expected form, not 1")
    changed, count = re.subn(r"\bmodule gregale_bist_collar\b", "module gregale_bist_collar_changed", changed)
    if count != 1:
        fail(change, f"{RTL.name} declares gregale_bist_collar {count} times, not once")

    work = ROOT / "build/formal" / change
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "changed.sv").write_text(f"// {RTL.name} with change '{change}', written by formal/collar_equiv.py\n" + changed)
    (work / "collar.sby").write_text(f"""[options]
mode prove
depth {DEPTH}
multiclock on

[engines]
smtbmc yices

[script]
read -formal {RTL.name}
read -formal changed.sv
read -formal {MITER.name}
prep -top collar_miter

[files]
{RTL}
{work / 'changed.sv'}
{MITER}
""")

    try:
        result = subprocess.run(["sby", "-f", "collar.sby"], cwd=work, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(change, f"sby did not finish in {TIMEOUT_S} s")
    log = result.stdout + result.stderr
    (work / "sby.log").write_text(log)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        fail(change, f"sby printed no DONE line (exit {result.returncode}); log in {work / 'sby.log'}")
    status, _ = done[-1]
    if status == "PASS" and result.returncode == 0:
        if "successful proof by k-induction" not in log:
            fail(change, f"sby passed without a k-induction proof; log in {work / 'sby.log'}")
        print(f"PASS collar-equiv {change}: every output agrees at every half clock period "
              f"after the first reset (k-induction, depth {DEPTH} half periods)")
        return
    trace = re.search(r"counterexample trace \[basecase\]: (\S+)", log)
    step = re.search(r"failed assertion .* step (\d+)", log)
    where = ""
    if trace:
        where = f"; outputs differ at step {step.group(1) if step else '?'} from reset, trace {work / trace.group(1)}"
    fail(change, f"sby {status} (exit {result.returncode}){where}")


if __name__ == "__main__":
    main()
