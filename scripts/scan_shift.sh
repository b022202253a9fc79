#!/bin/bash
# Scan shift through every chain of a gregale netlist in Icarus
# Usage: scripts/scan_shift.sh [NETLIST [CHAIN_LIST]]
# The chain list gives, for each chain, a line "chain N SCAN_IN SCAN_OUT
# LENGTH" followed by its LENGTH flops from scan-in to scan-out, one a line.
# GREGALE_TESTS and CHECKS_DIR as in scripts/kit_models.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/kit_models.sh"

# Each verdict ends with the netlist, chain list and bench of the run.
ran_on=""

fail() {
  echo "FAIL scan-shift: $*${ran_on:+ [$ran_on]}"
  exit 1
}

flow_build=${FLOW_BUILD:-$root/build/flow}
netlist=${1:-$flow_build/6_final.v}
chain_list=${2:-$flow_build/scan_chains.txt}
bench=$(tests_dir "$root")/scan_shift_tb.sv
checks=$(checks_dir "$root")
ran_on="$(shown_path "$root" "$netlist"), $(shown_path "$root" "$chain_list"), $(shown_path "$root" "$bench")"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
[ -f "$chain_list" ] || fail "chain list $chain_list does not exist"
[ -f "$bench" ] || fail "testbench $bench does not exist"

name=$(basename "$netlist" .v)
work=$checks/scan_shift/$name
mkdir -p "$work"
models=$(kit_models "$checks/models") || fail "kit models are missing"

# Chain list against the netlist
# Each chain must run from its own ev_data bit to the same out_data bit,
# through scan flops that the netlist holds, each flop on one chain only.
python3 - "$netlist" "$chain_list" "$work/chains.hex" <<'EOF'
import re
import sys

netlist, chain_list, table = sys.argv[1:]
problems = []
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(netlist).read(), re.M):
    instances[match[2].lstrip("\\")] = match[1]

chains = []
for number, line in enumerate(open(chain_list), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        if len(fields) != 5 or not fields[4].isdigit():
            problems.append(f"line {number}: expected 'chain N SCAN_IN SCAN_OUT LENGTH'")
            continue
        chains.append({"name": fields[1], "in": fields[2], "out": fields[3], "length": int(fields[4]), "flops": []})
    elif len(fields) == 1 and chains:
        chains[-1]["flops"].append(fields[0])
    else:
        problems.append(f"line {number}: not a chain header or a flop")

if len(chains) != 8:
    problems.append(f"{len(chains)} chains listed, the specification has eight")
seen = {}
rows = []
for chain in chains:
    scan_in = re.fullmatch(r"ev_data\[([0-7])\]", chain["in"])
    scan_out = re.fullmatch(r"out_data\[([0-7])\]", chain["out"])
    if not scan_in or not scan_out or scan_in[1] != scan_out[1]:
        problems.append(f"chain {chain['name']}: runs from {chain['in']} to {chain['out']}, not ev_data[k] to out_data[k]")
        continue
    if len(chain["flops"]) != chain["length"]:
        problems.append(f"chain {chain['name']}: {len(chain['flops'])} flops listed, the header says {chain['length']}")
    for flop in chain["flops"]:
        cell = instances.get(flop)
        if cell is None:
            problems.append(f"chain {chain['name']}: {flop} is not an instance of the netlist")
        elif not cell.startswith("sg13g2_sdf"):
            problems.append(f"chain {chain['name']}: {flop} is a {cell}, not a scan flop")
        if flop in seen:
            problems.append(f"chain {chain['name']}: {flop} is also on chain {seen[flop]}")
        seen[flop] = chain["name"]
    rows.append(f"{int(scan_in[1]):02x}{int(scan_out[1]):02x}{len(chain['flops']):04x}")

scan_flops = sum(1 for cell in instances.values() if cell.startswith("sg13g2_sdf"))
print(f"chain list: {len(chains)} chains, lengths {', '.join(str(len(chain['flops'])) for chain in chains)}; "
      f"{len(seen)} flops listed, {scan_flops} scan flops in the netlist")
if scan_flops != len(seen):
    problems.append(f"{scan_flops - len(seen)} scan flops of the netlist are on no listed chain")
for problem in problems[:20]:
    print(f"  {problem}")
if len(problems) > 20:
    print(f"  and {len(problems) - 20} more")
open(table, "w").write("\n".join(rows) + "\n")
sys.exit(1 if problems else 0)
EOF
list_status=$?

# Shift
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/sim.vvp" \
  "$bench" "$netlist" $models > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }
timeout 900 vvp -n "$work/sim.vvp" "+chains=$work/chains.hex" > "$work/sim.log" 2>&1
status=$?
grep -v "\$finish called" "$work/sim.log" | tail -n 12

if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  fail "a chain does not shift as listed on $name (log $work/sim.log)"
fi
if [ $list_status -ne 0 ]; then
  fail "the chain list does not agree with $name"
fi
echo "PASS scan-shift: every chain of $name shifts as listed [$ran_on]"
