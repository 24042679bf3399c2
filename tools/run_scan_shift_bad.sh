#!/usr/bin/env bash
# Bad cases of the scan shift check

set -u

level=$1
fault=$2
chains=$3
macros=${4:-}
blocks=${5:-}
work=build/scan/bad_${level}_$fault

# Break a copy of the netlist
rm -rf "$work"
mkdir -p "$work"
python3 tests/cases/scan_bad_netlist.py "build/$level/final.v" "$work/final.v" --fault "$fault" || exit 1

expect_failure() {
    local log=$1 pattern=$2
    shift 2
    if "$@" > "$log" 2>&1; then
        cat "$log"
        echo "scan-shift-bad: $level $fault passed the check"
        exit 1
    fi
    grep -E '^(trace|scan|FAIL)' "$log" | grep -v ' of .* cycles$'
    grep -qE "$pattern" "$log" || { echo "scan-shift-bad: $level $fault failed for another reason"; exit 1; }
}

# A cut link must stop the trace, and fail the shift against the intact netlist's trace
if [ "$fault" = cut ]; then
    expect_failure "$work/trace.log" 'FAIL: chain [0-9]+: trace stops' \
        env NETLIST="$work/final.v" OUT="$work/traced" tools/run_scan_shift.sh "$level" "$chains" "$macros" "$blocks"
    python3 tests/scan/trace_chains.py "build/$level/final.v" --chains "$chains" --table "$work/intact.txt" > /dev/null || exit 1
    expect_failure "$work/shift.log" 'FAIL \(mismatch\)' \
        env NETLIST="$work/final.v" TABLE="$work/intact.txt" OUT="$work/shift" tools/run_scan_shift.sh "$level" "$chains" "$macros" "$blocks"
fi

# A clock gate held off in shift leaves the trace intact, and must fail the shift
if [ "$fault" = gate ]; then
    expect_failure "$work/shift.log" 'FAIL \((mismatch|never toggles)\)' \
        env NETLIST="$work/final.v" OUT="$work/shift" tools/run_scan_shift.sh "$level" "$chains" "$macros" "$blocks"
fi
echo "scan-shift-bad: $level $fault fails as it should"
