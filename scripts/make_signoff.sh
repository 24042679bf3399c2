#!/usr/bin/env bash
# Every level's whole sign-off, the project's own checks, the late change with
# its own sign-off configurations, and the hand-off sets
#
# make signoff builds every level to GDS first, then runs this script in three
# phases, so that the cores stay busy without two top-level runs at once (one
# peaks at 27 GB alone, 41 GB with the lane of checks beside it):
#
# 1. The slice's and the scheduler's whole runs, side by side with the late
#    change: its patched sources, its build (make late-change, at the flow's
#    pinned THREADS), its proofs (make late-change-checks, whose synthesis of
#    the patched RTL is the changed slice's files.synth), then the changed
#    slice's whole run. Cores: SLICE_THREADS, SCHEDULER_THREADS and
#    LATE_THREADS.
# 2. Once both partitions' runs have ended, the top's whole run at
#    SIGNOFF_THREADS, and beside it, at LANE_THREADS, the checks that read
#    layouts alone: flat timing before and after the late change,
#    scan shift, the reset check, the SLVT share and the floorplan check, each
#    with its bad case. Then the IR checks, which read the runs' reports.
# 3. Once the changed slice's run and the lane have ended, the top's run on
#    the changed slice, with the lane's cores added, and the checks that read
#    its report, then the hand-off sets.
#
# Every step runs whatever failed before it, so one pass lists every miss; the
# exit status is 1 when any step failed. Each step's start and end stand in
# this script's output with the time of day.
#
# The script runs make for the checks itself, so that 'make -n signoff'
# prints this command and runs nothing.

set -u
signoff_threads=${SIGNOFF_THREADS:-13}
slice_threads=${SLICE_THREADS:-6}
scheduler_threads=${SCHEDULER_THREADS:-4}
late_threads=${LATE_THREADS:-5}
lane_threads=${LANE_THREADS:-2}
signoff_args=${SIGNOFF_ARGS:---record}
threads=${THREADS:-4}
lane_checks="flat-timing flat-timing-bad scan-shift scan-shift-bad reset-x reset-x-bad
             vt-share check-floorplan-final flat-timing-eco"
report_checks="ir-sum ir-sum-bad ir-spread ir-spread-bad"
final_checks="ir-spread-eco views views-eco"
status=0

say() {
    echo "signoff: $* $(date -u +%H:%M:%S)"
}

check() {
    say "$1 started"
    if ! make --no-print-directory THREADS="${2:-$threads}" "$1"; then
        say "$1 FAILED"
        return 1
    fi
    say "$1 ended"
}

# A level's whole run at the given cores; its status is the run's
whole_run() {
    say "$1 started at $2 cores"
    signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$2" $signoff_args \
        > "build/signoff-$1.log" 2>&1
    local run=$?
    say "$1 ended: $(tail -1 "build/signoff-$1.log")"
    return $run
}

rm -f build/signoff-late-change.built
check bump-sources || status=1

# Phase 1: both partitions' runs, beside the late change and its slice's run
whole_run impairment_slice "$slice_threads" &
slice_pid=$!
whole_run release_scheduler "$scheduler_threads" &
scheduler_pid=$!
(
    late=0
    check eco-sources && check late-change || late=1
    check late-change-checks "$late_threads" || late=1
    touch build/signoff-late-change.built
    whole_run impairment_slice_eco "$late_threads" || late=1
    exit $late
) &
late_pid=$!
wait "$slice_pid" || status=1
wait "$scheduler_pid" || status=1

# Phase 2: the top's run, beside the checks that read layouts alone. The lane
# waits for the late change's build and proofs, which phase 1 started, so that
# two makes never build the same files.
(
    lane=0
    while [ ! -e build/signoff-late-change.built ] && kill -0 "$late_pid" 2>/dev/null; do
        sleep 30
    done
    for name in $lane_checks; do
        check "$name" "$lane_threads" || lane=1
    done
    say "lane ended with status $lane"
    exit $lane
) > build/signoff-lane.log 2>&1 &
lane_pid=$!
whole_run impairment_engine "$signoff_threads" || status=1
for name in $report_checks; do
    check "$name" || status=1
done

# Phase 3: the top's run on the changed slice
wait "$late_pid" || status=1
wait "$lane_pid" || status=1
say "the checks' lane, from build/signoff-lane.log"
cat build/signoff-lane.log
whole_run impairment_engine_eco "$((signoff_threads + lane_threads))" || status=1
for name in $final_checks; do
    check "$name" || status=1
done

say "ended with status $status"
exit $status
