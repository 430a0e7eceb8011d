#!/usr/bin/env bash
# ============================================================================
# reset_check.sh : four-state reset check of the synthesized netlist
# ============================================================================
#
# Usage: scripts/reset_check.sh [netlist] [scratch folder]

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/pme/synth/1_2_yosys.v}
work=${2:-build/reset_check/run}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
bench=tb/pme_reset_check_tb.v

fail() {
  echo "FAIL reset_check: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist (make synth)"
command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.v "$work"/sim.vvp "$work"/*.log

# ---- netlist ----------------------------------------------------------------
# The kit has behavioural models for RVT cells only. LVT cells have the same
# functions, so the copy is mapped onto the RVT names.
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"

scan_width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$work/netlist.v" | head -n 1)
[ -n "$scan_width" ] || fail "no scan_in port in $netlist"
scan_width=$((scan_width + 1))

# ---- cell models --------------------------------------------------------------
# Flop outputs get 20 ps. Flops behind a clock gate see their edge a few delta
# cycles late in a zero-delay run and would otherwise sample new data.
cells=()
for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v; do
  copy="$work/$(basename "$file")"
  sed -E 's/^([[:space:]]*)buf \((QN?), /\1buf #0.02 (\2, /' "$file" > "$copy" || fail "cannot copy $file"
  cells+=("$copy")
done
[ ${#cells[@]} -eq 5 ] || fail "expected five cell model files in $kit/stdcell"
grep -q 'buf #0.02 (QN, int_fwire_IQN)' "$work"/asap7sc7p5t_SEQ_*.v || fail "flop output delay not applied"

# ---- macro models -----------------------------------------------------------
# Specify blocks are removed, and writes replace the word (the kit's model ORs
# the new data into the old word).
macros=()
for macro in $(grep -oE '^ *fakeram[0-9a-z_]+ ' "$work/netlist.v" | sort -u); do
  copy="$work/$macro.v"
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$macro.v" > "$copy" || fail "no model for $macro"
  grep -q 'mem\[addr_in\] <= wd_in;' "$copy" || fail "write fix not applied to $macro"
  ! grep -q specify "$copy" || fail "specify block left in $macro"
  macros+=("$copy")
done
[ ${#macros[@]} -gt 0 ] || fail "no macros found in $netlist"

# ---- compile and run --------------------------------------------------------
iverilog -g2012 -o "$work/sim.vvp" -s pme_reset_check_tb \
  -P pme_reset_check_tb.SCAN_WIDTH="$scan_width" \
  "$bench" "${macros[@]}" "$work/netlist.v" "${cells[@]}" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?

result=$(grep -E '^(PASS|FAIL) reset_check' "$work/sim.log" | tail -n 1)
[ -n "$result" ] || fail "simulation ended without a result (vvp status $status), see $work/sim.log"
[ $status -eq 0 ] || fail "vvp status $status, see $work/sim.log"

echo "$result"
[[ $result == PASS* ]]
