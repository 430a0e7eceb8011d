#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan shift simulation of the final netlist
# ============================================================================

set -euo pipefail

netlist=${1:?usage: scan_flush.sh NETLIST WORK_DIR}
work=${2:?usage: scan_flush.sh NETLIST WORK_DIR}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
here=$(dirname "$0")

[[ -s $netlist ]] || { echo "scan_flush: no netlist at $netlist"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# ---- cell models --------------------------------------------------------------
# The kit models only the RVT cells, so each Vt gets a copy under its own
# names. Flop outputs get 1 ns of delay, because the clock tree buffers have
# none and a flop on a shorter branch would otherwise change before a flop on
# a longer one has sampled it.
for vt in R L SL; do
    for model in "$models"/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
        name=$(basename "$model")
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #1 (\2,/' \
            "$model" > "$work/${name/RVT/${vt}VT}"
    done
done

# The SRAM models OR each write into the old word. Shifting never writes
# them, but they are corrected as in every other simulation of the design.
# Their specify blocks, which Icarus cannot read, go.
for macro in fakeram7_64x21 fakeram7_256x32 fakeram7_256x256; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^\s*specify/,/^\s*endspecify/d' \
        "$models/$macro.v" > "$work/$macro.v"
done

# ---- chains and flops ---------------------------------------------------------
chains=$(sed -n 's/^\s*input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist")
[[ -n $chains ]] || { echo "scan_flush: no scan_in port in $netlist"; exit 1; }
chains=$((chains + 1))
flops=$(grep -c '^\s*SDFH' "$netlist")

# ---- simulation ---------------------------------------------------------------
iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb \
    -P scan_flush_tb.CHAINS="$chains" -P scan_flush_tb.FLOPS="$flops" \
    "$here/scan_flush_tb.sv" "$netlist" "$work"/*.v 2>&1 |
    grep -v 'sorry: ifnone with an edge-sensitive path' || true
[[ -s $work/flush.vvp ]] || { echo "scan_flush: compilation failed"; exit 1; }

vvp -n "$work/flush.vvp" | grep -v '^warning: ce_in=1' | tee "$work/flush.log"
grep -q '^scan flush: PASS' "$work/flush.log"
