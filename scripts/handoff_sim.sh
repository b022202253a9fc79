#!/bin/bash
# MBIST and TAP simulations of the hand-off netlist in Icarus, without
# delays and with the SDF at slow and fast
# Usage: scripts/handoff_sim.sh VIEWS_DIR OUT_DIR
# GREGALE_TESTS and CHECKS_DIR as in scripts/kit_models.sh, the latter for the
# run without delays
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/kit_models.sh"

fail() {
  echo "FAIL handoff-sim: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/handoff_sim.sh VIEWS_DIR OUT_DIR"
views=$(cd "$1" 2> /dev/null && pwd) || fail "views folder $1 does not exist"
out=$2
netlist=$views/gregale.v
corners="slow_1p08V_125C fast_1p32V_m40C"
tests=$(tests_dir "$root")
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
for bench in mbist_tap_tb mbist_reset_tb; do
  [ -f "$tests/$bench.sv" ] || fail "testbench $tests/$bench.sv does not exist"
done
for corner in $corners; do
  [ -f "$views/gregale_$corner.sdf" ] || fail "SDF $views/gregale_$corner.sdf does not exist"
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out/logs"
work=$(cd "$out" && pwd)/work
mkdir -p "$work"
ref=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Kit models that keep their delay paths
# The standard cells and the macro drop their timing checks and ifnone
# paths, which Icarus rejects, and their edge-sensitive paths become plain
# ones, which Icarus does annotate. The delayed_* and *_DELAY copies of the
# inputs, driven only by the timing checks, are tied to their pins. The
# macro's timed branch is the one without FUNCTIONAL.
timed_models() {
  local dir=$1
  local checks='/^[[:space:]]*\$\(setuphold\|recrem\|width\|setup\|hold\|recovery\|removal\|period\|skew\|nochange\)/d'
  mkdir -p "$dir" || return 1
  sed -e '/^[[:space:]]*ifnone/{N;d}' -e "$checks" \
    -e '/^[[:space:]]*wire delayed_/s/delayed_\([A-Z_]*\)/delayed_\1 = \1/g' \
    -e 's/(\(posedge\|negedge\) \([A-Za-z_0-9]*\) => (\([A-Za-z_0-9]*\) *:[^)]*))/(\2 => \3)/' \
    "$ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$dir/sg13g2_stdcell.v" || return 1
  sed -e "$checks" \
    -e 's/^\([[:space:]]*wire \(\[[0-9:]*\] \)\{0,1\}\)\([A-Z_]*\)_DELAY;/\1\3_DELAY = \3;/' \
    -e 's/(posedge \([A-Z_]*\) \*> (\([A-Z_]*\) *:[^)]*))/(\1 *> \2)/' \
    "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" > "$dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" || return 1
  grep -q 'A_CLK_DELAY = A_CLK;' "$dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" && grep -q '(A_CLK \*> A_DOUT)' "$dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    || { echo "the macro model's timed branch is not as expected" >&2; return 1; }
  [ "$(grep -c ifnone "$dir/sg13g2_stdcell.v")" = 0 ] || { echo "ifnone paths left in the cell models" >&2; return 1; }
  echo 'module bondpad_70x70 (inout pad); endmodule' > "$dir/bondpad.v"
  echo "$dir/sg13g2_stdcell.v"
  echo "$dir/bondpad.v"
  echo "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$ref/sg13g2_io/verilog/sg13g2_io.v"
  echo "$dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

# Without delays: IDCODE, BYPASS, a clean MBIST and a planted fault, as the
# own check runs them, on the hand-off netlist
"$root/scripts/netlist_sim.sh" "$netlist" > "$out/logs/zero_delay_tap.log" 2>&1
zero_status=$?
cat "$out/logs/zero_delay_tap.log"
sim_work=$(checks_dir "$root")/netlist_sim/$(basename "$netlist" .v)
for run in clean fault; do
  [ -f "$sim_work/$run.log" ] && cp "$sim_work/$run.log" "$out/logs/zero_delay_tap_$run.log"
done
faulty=$sim_work/SRAM_2P_behavioral_bm_bist_fault.v
[ -f "$faulty" ] || fail "netlist_sim.sh left no faulty macro model ($faulty)"
fault_bank=$(sed -n 's/^fault_bank=//p' "$root/scripts/netlist_sim.sh")
[ -n "$fault_bank" ] || fail "cannot read the planted fault's macro from scripts/netlist_sim.sh"

# Builds
models=$(kit_models "$work/models") || fail "kit models are missing"
timed=$(timed_models "$work/timed") || fail "cannot make the timed kit models"

# The planted fault finds its macro by the instance path, which in the
# timed runs has plain names (g_bank_5_ for g_bank[5]).
timed_faulty=$work/timed/SRAM_2P_behavioral_bm_bist_fault.v
sed 's/"g_bank\[\([0-9]*\)\]"/"g_bank_\1_"/' "$faulty" > "$timed_faulty"
grep -q "\"g_bank_${fault_bank}_\"" "$timed_faulty" || fail "cannot rename the planted fault's macro in $timed_faulty"
core_model=$(echo "$timed" | grep core_behavioral)
timed_fault=$(echo "$timed" | sed "s|$core_model|$timed_faulty|")

compile() {
  local name=$1
  shift
  iverilog -g2012 "$@" -o "$work/$name.vvp" > "$work/$name.compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$work/$name.compile.log" | head -20; fail "compilation of $name failed, see $work/$name.compile.log"; }
}

compile reset_zero -DFUNCTIONAL -s mbist_reset_tb "$tests/mbist_reset_tb.sv" "$netlist" $models
runs="reset_zero"
for corner in $corners; do
  python3 "$root/scripts/icarus_sdf.py" "$netlist" "$views/gregale_$corner.sdf" "$work/$corner" || fail "cannot rename for $corner"
  for bench in mbist_tap_tb mbist_reset_tb; do
    echo "module sdf_annotation; initial \$sdf_annotate(\"$work/$corner/gregale_$corner.sdf\", $bench.dut); endmodule" \
      > "$work/$corner/annotate_$bench.v"
  done
  timed_sources="-gspecify -ginterconnect -s sdf_annotation $work/$corner/gregale.v"
  compile "tap_$corner" -s mbist_tap_tb $timed_sources "$work/$corner/annotate_mbist_tap_tb.v" \
    "$tests/mbist_tap_tb.sv" $timed
  compile "fault_$corner" -s mbist_tap_tb $timed_sources "$work/$corner/annotate_mbist_tap_tb.v" \
    "$tests/mbist_tap_tb.sv" $timed_fault
  compile "reset_$corner" -s mbist_reset_tb $timed_sources "$work/$corner/annotate_mbist_reset_tb.v" \
    "$tests/mbist_reset_tb.sv" $timed
  runs="$runs tap_$corner fault_$corner reset_$corner"
done

# Runs, two at a time
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  plusargs=""
  [[ $run == fault_* ]] && plusargs="+fault_bank=$fault_bank"
  # vvp does not stop on SIGTERM
  (
    start=$(date +%s)
    timeout -s KILL 3600 vvp -n "$work/$run.vvp" $plusargs > "$out/logs/$run.log" 2>&1
    echo "$? $(($(date +%s) - start))" > "$work/$run.status"
  ) &
done
wait

# Results
# A timed run must read its SDF without an error. What Icarus leaves out
# is stated, not judged.
cat <<EOF

What the timed runs leave out
Icarus applies the SDF's cell delays and the wire delays between cells, taking
the typical field, which holds the mean of the corner's early and late delays.
It applies no timing check, so these runs cannot show a setup or hold
violation: the kit models' checks are removed and the SDF's are left out.
It takes no conditional path, so each cell's unconditional delay applies, and no
bit of a bus, so the SRAM read data gets one delay, its slowest bit's.
It finds each wire by a search through all the nets, which took more than 15
minutes for the 103,000 wires of the full SDF, so only wires of 20 ps or more
are kept (scripts/icarus_sdf.py gives the counts above); the cell models round
to 10 ps in any case. It cannot annotate a wire that starts at a port, so the
input ports' wires to their pads are left out too.

EOF
result=0
for run in $runs; do
  log=$out/logs/$run.log
  pass_line="MBIST-TAP PASS"
  [[ $run == reset_* ]] && pass_line="MBIST-RESET PASS"
  read -r status seconds < "$work/$run.status" || status=missing
  echo "-- $run (exit $status, ${seconds:-?} s)"
  grep -v -e "\$finish called" -e "^SDF " -e "^ERROR: NULL handle" "$log" | tail -n 14
  if [[ $run != reset_zero ]]; then
    sdf_errors=$(grep -c "^SDF ERROR" "$log")
    sdf_warnings=$(grep -c "^SDF WARNING" "$log")
    echo "SDF: $sdf_errors errors, $sdf_warnings warnings"
    grep "^SDF \(ERROR\|WARNING\)" "$log" | sed -e 's/^\(SDF [A-Z]*\): [^:]*:[0-9]*: /\1: /' \
      -e 's/Submodule .* in port path/Submodule in port path/' | sort | uniq -c | sort -rn | head -8
    if [ "$sdf_errors" -ne 0 ] || grep -q "Unable to open SDF" "$log"; then
      echo "the SDF was not read in full"
      result=1
    fi
  fi
  if [ "$status" != 0 ] || ! grep -q "^$pass_line" "$log"; then
    result=1
  fi
done
rm -f "$work"/*.vvp

if [ $zero_status -ne 0 ] || [ $result -ne 0 ]; then
  fail "a TAP, MBIST or reset run failed (logs in $out/logs)"
fi
echo "PASS handoff-sim: IDCODE, BYPASS, MBIST, the planted fault in macro $fault_bank and rst_n in a run, without delays and with the SDF at ${corners// / and } [$(shown_path "$root" "$views"), $(shown_path "$root" "$tests")]"
