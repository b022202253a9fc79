#!/bin/bash
# Four-state reset simulation of gregale in Icarus: RTL, or the netlist given
# Usage: scripts/four_state_reset.sh [NETLIST]
# GREGALE_DESIGN, GREGALE_TESTS and CHECKS_DIR as in scripts/kit_models.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/kit_models.sh"

# Each verdict ends with the sources and bench of the run, once known.
ran_on=""

fail() {
  echo "FAIL four-state: $*${ran_on:+ [$ran_on]}"
  exit 1
}

netlist=${1:-}
bench=$(tests_dir "$root")/four_state_tb.sv
checks=$(checks_dir "$root")
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# Sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist does not exist"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  name=$(basename "$netlist" .v)
  sources=$netlist
  ran_on="$(shown_path "$root" "$netlist"), $(shown_path "$root" "$bench")"
else
  name=rtl
  ran_on="$(shown_path "$root" "$(design_file "$root")"), $(shown_path "$root" "$bench")"
  sources=$(design_files "$root") || fail "cannot read the design file"
fi
[ -f "$bench" ] || fail "testbench $bench does not exist"
work=$checks/four_state/$name
mkdir -p "$work"
models=$(kit_models "$checks/models") || fail "kit models are missing"

# Build and run
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/sim.vvp" \
  "$bench" $sources $models > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/compile.log" | head -20; fail "compilation failed, see $work/compile.log"; }
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v "^VCD\|\$finish called" "$work/sim.log" | tail -n 16

if [ $status -ne 0 ]; then
  fail "simulation exited with $status"
fi
if grep -q "FOUR-STATE FAIL" "$work/sim.log" || ! grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  fail "an output is unknown after reset on $name (log $work/sim.log)"
fi
echo "PASS four-state: no control output is X or Z after reset on $name [$ran_on]"
