#!/usr/bin/env bash
# Scan shift simulation

set -u

level=$1
chains=$2
macros=${3:-}
blocks=${4:-}
stage=${STAGE:-final}
netlist=${NETLIST:-build/$level/$stage.v}
out=${OUT:-build/scan/$level}
threads=${THREADS:-1}
time_limit=${TIME_LIMIT:-1800}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
root=$(pwd)

fail() {
    echo "scan-shift: $level FAIL: $*"
    exit 1
}

# Check the inputs
[ -s "$netlist" ] || fail "netlist $netlist not found"
for block in $blocks; do
    [ -s "build/$block/$stage.v" ] || fail "netlist of black box $block not found"
done
rm -rf "$out"
mkdir -p "$out"

# Make the L and SL cell models and the clock-to-output delays
python3 tests/scan/cell_variants.py --models "$models" --out "$out/cells" || fail "cell models"

# Trace the chains, and write empty modules for the black boxes
stub_args=()
for block in $blocks; do
    stub_args+=(--stub "build/$block/$stage.v")
done
# A given table checks the netlist against another trace, as the bad cases do.
if [ -n "${TABLE:-}" ]; then
    cp "$TABLE" "$out/chains.txt" || fail "table $TABLE not found"
    python3 tests/scan/trace_chains.py "$netlist" "${stub_args[@]}" --stub-out "$out/stubs.v" || fail "black boxes"
    echo "scan-shift: $level checked against $TABLE"
else
    python3 tests/scan/trace_chains.py "$netlist" --chains "$chains" --table "$out/chains.txt" \
        "${stub_args[@]}" --stub-out "$out/stubs.v" || fail "chain trace"
fi

# Collect the sources
width=$(grep -oE 'output \[[0-9]+:0\] scan_out' "$netlist" | grep -oE '[0-9]+' | head -1)
[ -n "$width" ] || fail "no scan_out bus in $netlist"
defines=(-DSCAN_WIDTH=$((width + 1)) -DDUT=$level)
grep -qE '^ *input +cfg_phase;' "$netlist" && defines+=(-DENGINE)
sources=("$root/$netlist" "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v" "$out/cells/cells_L.v" "$out/cells/cells_SL.v" "$out/stubs.v")
for macro in $macros; do
    sources+=("$root/rtl/models/$macro.v")
done

# Shift with the cells' own paths and no timing checks
echo "scan-shift: $level, chains $chains, netlist $netlist"
start=$(date +%s)
timeout "$time_limit" poppy sim "${defines[@]}" "$root/tests/scan/scan_shift_tb.sv" "${sources[@]}" \
    --top scan_shift_tb +notimingchecks -sdf "$out/cells/clock_to_output.sdf" +chains="$out/chains.txt" \
    --threads "$threads" > "$out/sim.log" 2>&1
status=$?
grep -E '^scan' "$out/sim.log"
echo "scan-shift: $level simulated in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || { grep -vE "^scan" "$out/sim.log" | tail -20; fail "simulator exit $status"; }
grep -q '^scan-shift: PASS' "$out/sim.log" || fail "no pass line in $out/sim.log"
echo "scan-shift: $level PASS"
