#!/usr/bin/env bash
# Flat timing in every mode and corner

set -u
top=${TOP:-impairment_engine}
out=${OUT:-build/flat_timing}
jobs=${JOBS:-2}
threads=${THREADS:-4}
mkdir -p "$out"

# Run one session a mode and corner
# Each session reads one corner, because corners loaded together mix their
# clock latencies.
run() {
    local name=$1_$2
    rm -f "$out/$name.status"
    echo "flat_timing: $top $1 $2 started, log $out/$name.log"
    TOP=$top MODE=$1 CORNER=$2 OUT=$out sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
        > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
    echo "flat_timing: $top $1 $2 ended with exit $(cat "$out/$name.status")"
}

# Start the sessions a few at a time
runs="func:SS func:TT func:FF shift:SS shift:TT shift:FF"
for entry in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run "${entry%:*}" "${entry#*:}" &
done
wait

# Collect the summaries
status=0
: > "$out/summary.txt"
for entry in $runs; do
    name=${entry%:*}_${entry#*:}
    if [ -s "$out/$name.summary" ]; then
        cat "$out/$name.summary" >> "$out/summary.txt"
    else
        echo "flat_timing $top ${entry%:*} ${entry#*:}: no summary, see $out/$name.log" >> "$out/summary.txt"
        tail -5 "$out/$name.log"
        status=1
    fi
    if [ "$(cat "$out/$name.status" 2>/dev/null)" != 0 ]; then
        grep -E '^(FAIL|Error)' "$out/$name.log" | head -20
        status=1
    fi
done
cat "$out/summary.txt"
if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL"
else
    echo "flat_timing: every mode and corner passes"
fi
exit $status
