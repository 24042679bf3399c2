#!/usr/bin/env bash
# Four-state reset check

set -u

level=$1
out=${OUT:-build/reset/$level}
time_limit=${TIME_LIMIT:-900}
root=$(pwd)
rtl=${RTL:-$root/rtl}

fail() {
    echo "reset-x: $level FAIL: $*"
    exit 1
}

case $level in
    impairment_engine) define=() ;;
    impairment_slice) define=(-DSLICE) ;;
    release_scheduler) define=(-DSCHEDULER) ;;
    *) fail "unknown level" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Simulate the RTL in four states from X
echo "reset-x: $level, RTL in $rtl"
start=$(date +%s)
timeout "$time_limit" poppy sim "${define[@]}" "$root/tests/reset/reset_x_tb.sv" "$rtl"/*.v "$rtl"/models/*.v \
    "$root/tb/models/ICGx1_ASAP7_75t_R.v" --top reset_x_tb --threads "${THREADS:-1}" > "$out/sim.log" 2>&1
status=$?
grep -E '^reset-x' "$out/sim.log"
echo "reset-x: $level simulated in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || { grep -vE "^reset-x" "$out/sim.log" | tail -20; fail "simulator exit $status"; }
grep -q "^reset-x: $level PASS" "$out/sim.log" || fail "no pass line in $out/sim.log"
echo "reset-x: $level PASS"
