#!/usr/bin/env bash
# Whole sign-off of every level
#
# make signoff builds every level to GDS, then runs this script in three
# phases:
#
# 1. The slice's and the scheduler's whole runs, beside the late change and
#    its proofs, then the changed slice's whole run.
# 2. The top's whole run, with the checks that read layouts alone beside it,
#    then the IR checks that read its report.
# 3. The top's run on the changed slice, with the scheduler's run at the
#    release bars beside it, then the checks that read its report and the
#    hand-off sets.
#
# Every step runs whatever failed before it, so one pass lists every miss; the
# exit status is 1 when any step failed. Each step's start and end stand in
# this script's output with the time of day. The script runs make for the
# checks itself, so that 'make -n signoff' prints this command and runs nothing.

set -u
signoff_threads=${SIGNOFF_THREADS:-13}
slice_threads=${SLICE_THREADS:-6}
scheduler_threads=${SCHEDULER_THREADS:-4}
late_threads=${LATE_THREADS:-5}
lane_threads=${LANE_THREADS:-4}
signoff_args=${SIGNOFF_ARGS:---record}
threads=${THREADS:-4}
status=0

say() {
    echo "signoff: $* $(date -u +%H:%M:%S)"
}

# Memory ledger
# The machine has no swap, and a tool that the kernel kills fails its check,
# so every step reserves the peak resident size that record E6 measured for
# it, in GB, and waits until that fits beside the reservations of the steps
# already running, with SPARE_GB of the memory available at the start left
# over. The two top-level runs take 29.5 GB each and never fit side by side
# on 47 GB.
top_gb=${TOP_GB:-29.5}
slice_gb=${SLICE_GB:-14.5}
scheduler_gb=${SCHEDULER_GB:-10.8}
partition_tail_gb=${PARTITION_TAIL_GB:-8.8}
late_gb=${LATE_GB:-4}
lane_gb=${LANE_GB:-7}
ir_gb=${IR_GB:-5.5}
spare_gb=${SPARE_GB:-6}
ledger=build/signoff-memory
rm -rf "$ledger"
mkdir -p "$ledger"

# Keep the ledger in MB
mb() {
    awk -v size="$1" 'BEGIN { printf "%d", size * 1024 + 0.5 }'
}

gb() {
    awk -v size="$1" 'BEGIN { printf "%.1f", size / 1024 }'
}

available_mb=$(awk '/^MemAvailable:/ { printf "%d", $2 / 1024 }' /proc/meminfo)
budget_mb=$((available_mb - $(mb "$spare_gb")))
say "memory: $(gb $available_mb) GB available, $(gb $budget_mb) GB to share out"

reserved_mb() {
    cat "$ledger"/*.mb 2>/dev/null | awk '{ sum += $1 } END { print sum + 0 }'
}

reserve() {
    local name=$1 size=$(mb "$2") waited=0
    if [ "$size" -gt "$budget_mb" ]; then
        say "$name needs $2 GB, more than the $(gb $budget_mb) GB to share out"
        return 1
    fi
    while true; do
        if (
            flock 9
            [ $(($(reserved_mb) + size)) -le "$budget_mb" ] || exit 1
            echo "$size" > "$ledger/$name.mb"
        ) 9> "$ledger/lock"; then
            break
        fi
        [ $waited -eq 0 ] && say "$name waits for $2 GB ($(gb $(reserved_mb)) of $(gb $budget_mb) GB reserved)"
        waited=1
        sleep 20
    done
    say "$name holds $2 GB ($(gb $(reserved_mb)) of $(gb $budget_mb) GB reserved)"
}

unreserve() {
    rm -f "$ledger/$1.mb"
}

# A make target at the given cores, within its memory
check() {
    local name=$1 cores=${2:-$threads} size=${3:-}
    if [ -n "$size" ]; then
        reserve "$name" "$size" || { say "$name FAILED"; return 1; }
    fi
    say "$name started"
    make --no-print-directory THREADS="$cores" "$name"
    local result=$?
    unreserve "$name"
    if [ $result -ne 0 ]; then
        say "$name FAILED"
        return 1
    fi
    say "$name ended"
}

# A level's whole run into build/signoff/OUT (NAME unless given), with extra
# arguments; its status is the run's
# Once every check named in TAIL_AFTER has printed its verdict, the run's
# reservation falls to TAIL_GB, its peak over the checks still running.
whole_run() {
    local config=$1 cores=$2 size=$3 tail_size=$4 tail_after=$5 extra=$6 out=${7:-$1}
    local log=build/signoff-$out.log
    reserve "$out" "$size" || { say "$out FAILED"; return 1; }
    say "$out started at $cores cores: signoff run signoff/$config.toml $extra"
    signoff run "signoff/$config.toml" --out "build/signoff/$out" -j "$cores" $extra > "$log" 2>&1 &
    local pid=$! name left
    while [ -n "$tail_after" ] && kill -0 $pid 2>/dev/null; do
        left=
        for name in $tail_after; do
            grep -qE "^(PASS|FAIL|OPEN|N/A) +$name " "$log" || left="$left $name"
        done
        if [ -z "$left" ]; then
            (flock 9; echo "$(mb "$tail_size")" > "$ledger/$out.mb") 9> "$ledger/lock"
            say "$out past$(printf ' %s' $tail_after), holds $tail_size GB ($(gb $(reserved_mb)) of $(gb $budget_mb) GB reserved)"
            break
        fi
        sleep 30
    done
    wait $pid
    local run=$?
    unreserve "$out"
    say "$out ended: $(tail -1 "$log")"
    return $run
}

check bump-sources || status=1
rm -f build/signoff-late-change.built

# Phase 1: both partitions and the late change
# The slice and the changed slice are judged at the release bars, which
# their runs can meet. A release run takes no --record: it holds its figures
# to those in runs/signoff.csv instead. The scheduler's plain run is the one
# that the top's levels check reads, and it records its figures: at the
# release bars its own port bench does not count and the run fails on its
# mutant draw, so phase 3 adds that run in a folder of its own. The changed
# slice's run starts once the late change's proofs have written its netlist
# and its memory fits.
partition_tail="routing slack clocks"
whole_run impairment_slice "$slice_threads" "$slice_gb" "$partition_tail_gb" "$partition_tail" \
    "--release" &
slice_pid=$!
whole_run release_scheduler "$scheduler_threads" "$scheduler_gb" "$partition_tail_gb" "$partition_tail" \
    "$signoff_args" &
scheduler_pid=$!
(
    late=0
    check eco-sources && check late-change "$threads" "$late_gb" || late=1
    check late-change-checks "$late_threads" "$late_gb" || late=1
    touch build/signoff-late-change.built
    whole_run impairment_slice_eco "$late_threads" "$slice_gb" "$partition_tail_gb" "$partition_tail" \
        "--release" || late=1
    exit $late
) &
late_pid=$!
wait "$slice_pid" || status=1
wait "$scheduler_pid" || status=1

# Phase 2: the top, with the checks that read layouts alone
# The top starts once the changed slice's run holds its memory: the two fit
# side by side only once that run is past its heaviest checks, and the top on
# the changed slice waits for it. The lane starts once the top holds its
# memory, so that it never delays the top. It runs one check at a time within
# its own reservation, flat timing one session at a time (6.6 GB each, and
# two do not fit beside a top), and waits for the late change's build and
# proofs, so that two makes never build the same files.
while [ ! -e "$ledger/impairment_slice_eco.mb" ] && kill -0 "$late_pid" 2>/dev/null; do
    sleep 10
done
whole_run impairment_engine "$signoff_threads" "$top_gb" 0 "" "$signoff_args" &
top_pid=$!
while [ ! -e "$ledger/impairment_engine.mb" ] && kill -0 "$top_pid" 2>/dev/null; do
    sleep 10
done
(
    lane=0
    export FLAT_TIMING_JOBS=1
    while [ ! -e build/signoff-late-change.built ] && kill -0 "$late_pid" 2>/dev/null; do
        sleep 30
    done
    for name in flat-timing flat-timing-bad scan-shift scan-shift-bad reset-x reset-x-bad \
                vt-share check-floorplan-final flat-timing-eco late-change-top-bad check-abstract-bad \
                check-view-constraints check-view-constraints-bad; do
        check "$name" "$lane_threads" "$lane_gb" || lane=1
    done
    say "lane ended with status $lane"
    exit $lane
) > build/signoff-lane.log 2>&1 &
lane_pid=$!

# Phase 3: the top on the changed slice
# It starts once the changed slice's run has ended and its memory fits, which
# on 47 GB is when the first top has ended: that run holds 17 to 29.5 GB from
# its tenth minute to its end. The scheduler's run at the release bars starts
# once the second top holds its memory, and records nothing. It writes to a
# folder of its own, and both tops name the plain run's report for their
# levels check: without that name, the top on the changed slice read the
# latest run of the scheduler, this failing one (run E8).
wait "$late_pid" || status=1
whole_run impairment_engine_eco "$signoff_threads" "$top_gb" 0 "" "$signoff_args" &
top_eco_pid=$!
while [ ! -e "$ledger/impairment_engine_eco.mb" ] && kill -0 "$top_eco_pid" 2>/dev/null; do
    sleep 10
done
whole_run release_scheduler "$scheduler_threads" "$scheduler_gb" "$partition_tail_gb" "$partition_tail" \
    "--release" release_scheduler-release &
scheduler_release_pid=$!

# Checks that read each top's report
wait "$top_pid" || status=1
for name in ir-sum ir-sum-bad ir-spread ir-spread-bad; do
    check "$name" "$threads" "$ir_gb" || status=1
done
wait "$top_eco_pid" || status=1
check ir-spread-eco "$threads" "$ir_gb" || status=1
for name in views views-eco check-abstract; do
    check "$name" || status=1
done
wait "$lane_pid" || status=1
say "the checks' lane, from build/signoff-lane.log"
cat build/signoff-lane.log
wait "$scheduler_release_pid" || status=1

say "ended with status $status"
exit $status
