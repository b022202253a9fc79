#!/bin/bash
# TAP and MBIST simulations of a gregale netlist in Icarus: a clean run, and
# a run with one stuck bit planted in one macro's model
# Usage: scripts/netlist_sim.sh [NETLIST | rtl]
# GREGALE_DESIGN, GREGALE_TESTS and CHECKS_DIR as in scripts/kit_models.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/kit_models.sh"

# Each verdict ends with the sources and bench of the run, once known.
ran_on=""

fail() {
  echo "FAIL netlist-sim: $*${ran_on:+ [$ran_on]}"
  exit 1
}

# Planted fault: bit 17 of word 300 of macro 5 stuck at 0
fault_bank=5
fault_address=300
fault_bit=17

netlist=${1:-}
if [ -z "$netlist" ]; then
  flow_build=${FLOW_BUILD:-$root/build/flow}
  netlist=$flow_build/6_final.v
  [ -f "$netlist" ] || netlist=$flow_build/1_synth.v
fi
bench=$(tests_dir "$root")/mbist_tap_tb.sv
checks=$(checks_dir "$root")
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

if [ "$netlist" = rtl ]; then
  name=rtl
  ran_on="$(shown_path "$root" "$(design_file "$root")"), $(shown_path "$root" "$bench")"
  sources=$(design_files "$root") || fail "cannot read the design file"
else
  [ -f "$netlist" ] || fail "netlist $netlist does not exist"
  name=$(basename "$netlist" .v)
  sources=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  ran_on="$(shown_path "$root" "$sources"), $(shown_path "$root" "$bench")"
fi
[ -f "$bench" ] || fail "testbench $bench does not exist"
work=$checks/netlist_sim/$name
mkdir -p "$work"
models=$(kit_models "$checks/models") || fail "kit models are missing"
core_model=$(echo "$models" | grep core_behavioral)

# Faulty copy of the macro's core model
# Every write to the array goes through stuck(), which clears the bit in the
# one macro whose instance path names its bank.
faulty=$work/SRAM_2P_behavioral_bm_bist_fault.v
cat > "$work/fault.v" <<EOF
// planted fault
bit fault_here;
initial begin : find_fault
  string path;
  path = \$sformatf("%m");
  fault_here = 1'b0;
  for (int i = 0; i + 9 <= path.len(); i++) begin
    if (path.substr(i, i + 8) == "g_bank[$fault_bank]") begin
      fault_here = 1'b1;
    end
  end
end
function [P_DATA_WIDTH-1:0] stuck(input [P_DATA_WIDTH-1:0] word, input [P_ADDR_WIDTH-1:0] address);
  stuck = word;
  if (fault_here && address == $fault_address) begin
    stuck[$fault_bit] = 1'b0;
  end
endfunction
EOF
sed -e "/^reg \[P_DATA_WIDTH-1:0\] *mem_arr /r $work/fault.v" \
  -e 's/^\([[:space:]]*mem_arr\[\([AB]\)_ADDR_MUX\] <= \)\(.*\);/\1stuck(\3, \2_ADDR_MUX);/' \
  "$core_model" > "$faulty"
[ "$(grep -c 'mem_arr\[[AB]_ADDR_MUX\] <= stuck(' "$faulty")" = 2 ] && grep -q "fault_here = 1'b1" "$faulty" \
  || fail "could not plant the fault in a copy of $core_model"
fault_models=$(echo "$models" | sed "s|$core_model|$faulty|")

# Build both, then run them side by side
iverilog -g2012 -DFUNCTIONAL -s mbist_tap_tb -o "$work/clean.vvp" \
  "$bench" $sources $models > "$work/compile_clean.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/compile_clean.log" | head -20; fail "compilation failed, see $work/compile_clean.log"; }
iverilog -g2012 -DFUNCTIONAL -s mbist_tap_tb -o "$work/fault.vvp" \
  "$bench" $sources $fault_models > "$work/compile_fault.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/compile_fault.log" | head -20; fail "compilation failed, see $work/compile_fault.log"; }

timeout 900 vvp -n "$work/clean.vvp" > "$work/clean.log" 2>&1 &
clean_pid=$!
timeout 900 vvp -n "$work/fault.vvp" "+fault_bank=$fault_bank" > "$work/fault.log" 2>&1 &
fault_pid=$!
wait $clean_pid
clean_status=$?
wait $fault_pid
fault_status=$?

result=0
for run in clean fault; do
  echo "-- $run run on $name"
  grep -v "\$finish called" "$work/$run.log" | tail -n 14
  status_var=${run}_status
  if [ "${!status_var}" -ne 0 ] || ! grep -q "^MBIST-TAP PASS" "$work/$run.log"; then
    result=1
  fi
done

if [ $result -ne 0 ]; then
  fail "TAP or MBIST check failed on $name (logs in $work)"
fi
echo "PASS netlist-sim: IDCODE, BYPASS and MBIST pass on $name, and MBIST reports macro $fault_bank with its planted fault [$ran_on]"
